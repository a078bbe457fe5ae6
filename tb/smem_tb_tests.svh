// Test sequences of smem_tb, one task per +test name

  // Sustained workload
  task automatic test_workload();
    int  start_accepted;
    int  start_edge;
    int  falls_before;
    int  falls_after;
    int  window;
    int  accepted;
    real rate;

    // Port p takes bank (p + k) mod 4 in its k-th cycle, so no two ports ever meet at a bank.
    for (int k = 0; k < 3000; k++)
      for (int p = 0; p < PORTS; p++) begin
        stimulus_t s = make_request(random_below(2) == 0, (p + k) % BANKS, random_below(128));
        s.exact = 1'b1;
        stimulus[p].push_back(s);
      end

    cycles(100);
    start_accepted = accepted_total;
    start_edge = edge_count;
    falls_before = 0;
    for (int p = 0; p < PORTS; p++)
      falls_before += ready_falls[p];

    cycles(2500);
    window = edge_count - start_edge;
    accepted = accepted_total - start_accepted;
    falls_after = 0;
    for (int p = 0; p < PORTS; p++)
      falls_after += ready_falls[p];

    rate = real'(accepted) / real'(window);
    $display("FIGURE accesses_per_cycle %0.2f", rate);
    if (accepted != PORTS * window)
      fail($sformatf("%0d requests accepted in %0d cycles, expected %0d", accepted, window,
                     PORTS * window));
    if (falls_after != falls_before)
      fail("req_ready fell during the sustained workload");
    wait_idle(1000);
  endtask

  // Uncontended latency on every bank and both macro ports
  task automatic test_latency();
    int lowest;
    int highest;

    // Seed words, each write alone
    for (int b = 0; b < BANKS; b++)
      for (int p = 0; p < PORTS; p++) begin
        stimulus_t s = make_request(1'b1, b, 16 * p + b + 1);
        s.exact = 1'b1;
        stimulus[p].push_back(s);
        wait_idle();
      end

    // A lone read goes to the R port
    for (int b = 0; b < BANKS; b++)
      for (int p = 0; p < PORTS; p++) begin
        stimulus_t s = make_request(1'b0, b, 16 * ((p + 1) % PORTS) + b + 1);
        s.exact = 1'b1;
        s.measure = 1'b1;
        stimulus[p].push_back(s);
        wait_idle();
      end

    // Two reads at one bank in one cycle: the higher-numbered port goes to the RW port
    for (int b = 0; b < BANKS; b++)
      for (int p = 0; p < PORTS; p++)
        for (int q = p + 1; q < PORTS; q++) begin
          stimulus_t first = make_request(1'b0, b, 16 * q + b + 1);
          stimulus_t second = make_request(1'b0, b, 16 * p + b + 1);
          first.exact = 1'b1;
          first.measure = 1'b1;
          second.exact = 1'b1;
          second.measure = 1'b1;
          stimulus[p].push_back(first);
          stimulus[q].push_back(second);
          wait_idle();
        end

    // A write and a read at one bank in one cycle
    for (int b = 0; b < BANKS; b++)
      for (int p = 0; p < PORTS; p++) begin
        int q = (p + 1 + b % 3) % PORTS;
        stimulus_t write = make_request(1'b1, b, 16 * p + b + 1);
        stimulus_t read = make_request(1'b0, b, 16 * q + b + 1);
        write.exact = 1'b1;
        read.exact = 1'b1;
        read.measure = 1'b1;
        stimulus[p].push_back(write);
        stimulus[q].push_back(read);
        wait_idle();
      end

    if (latency_samples.size() == 0) begin
      fail("no latency measured");
      return;
    end
    lowest = latency_samples[0];
    highest = latency_samples[0];
    foreach (latency_samples[k]) begin
      if (latency_samples[k] < lowest)
        lowest = latency_samples[k];
      if (latency_samples[k] > highest)
        highest = latency_samples[k];
    end
    $display("%0d uncontended reads measured", latency_samples.size());
    $display("FIGURE read_latency_cycles %0d", highest);
    $display("FIGURE read_latency_spread_cycles %0d", highest - lowest);
  endtask

  // Bank conflicts, full queues and random gaps
  task automatic test_contention();
    int bound = READ_LATENCY + 4 * (4 * QUEUE_DEPTH + 2);

    for (int p = 0; p < PORTS; p++)
      noise[p] = 1'b1;

    traffic_start(16, 40, 30, bound);
    cycles(1200);
    traffic_stop();

    // Bursts to one bank fill its queues
    for (int p = 0; p < PORTS; p++)
      repeat (40) begin
        stimulus_t s = make_request(1'b1, 0, random_below(16));
        s.max_latency = bound;
        stimulus[p].push_back(s);
      end
    wait_idle();
    for (int p = 0; p < PORTS; p++)
      repeat (40) begin
        stimulus_t s = make_request(1'b0, 1, random_below(16));
        s.max_latency = bound;
        stimulus[p].push_back(s);
      end
    wait_idle();
    for (int p = 0; p < PORTS; p++)
      repeat (60) begin
        int bank = random_below(4) == 0 ? random_below(BANKS) : 2;
        stimulus_t s = make_request(random_below(2) == 0, bank, random_below(16));
        s.max_latency = bound;
        stimulus[p].push_back(s);
      end
    wait_idle();

    for (int p = 0; p < PORTS; p++)
      if (ready_falls[p] == 0 || ready_rises[p] == 0)
        fail($sformatf("%s req_ready never fell and rose again (%0d falls, %0d rises)",
                       port_name(p), ready_falls[p], ready_rises[p]));

    // Hot spot on two banks
    traffic_start(16, 50, 20, bound);
    for (int p = 0; p < PORTS; p++)
      traffic_banks[p] = 4'b0011;
    cycles(800);
    traffic_stop();
    $display("contention: longest latency %0d cycles, bound %0d", latency_max, bound);
  endtask

  // Queued requests are not overtaken, and a waiting writer is not starved
  task automatic test_fairness();
    int pairs [4][2] = '{'{0, 1}, '{1, 2}, '{2, 3}, '{0, 3}};

    // Two writes meet at bank 0; then both ports stream reads to banks 1 to 3.
    foreach (pairs[k]) begin
      int a = pairs[k][0];
      int b = pairs[k][1];
      stimulus_t write_a = make_request(1'b1, 0, 20 + k);
      stimulus_t write_b = make_request(1'b1, 0, 40 + k);
      write_a.max_latency = READ_LATENCY + 3;
      write_b.max_latency = READ_LATENCY + 3;
      stimulus[a].push_back(write_a);
      stimulus[b].push_back(write_b);
      for (int i = 0; i < 24; i++) begin
        stimulus_t read_a = make_request(1'b0, 1 + i % 3, random_below(64));
        stimulus_t read_b = make_request(1'b0, 1 + (i + 1) % 3, random_below(64));
        read_a.max_latency = READ_LATENCY + 3;
        read_b.max_latency = READ_LATENCY + 3;
        stimulus[a].push_back(read_a);
        stimulus[b].push_back(read_b);
      end
      wait_idle();
    end

    // cpu0 streams writes and dma streams reads to bank 0; cpu1 then offers one write there.
    for (int offset = 8; offset < 14; offset++) begin
      stimulus_t lone;
      for (int i = 0; i < 40; i++) begin
        stimulus[0].push_back(make_request(1'b1, 0, random_below(64)));
        stimulus[2].push_back(make_request(1'b0, 0, random_below(64)));
      end
      cycles(offset);
      lone = make_request(1'b1, 0, 100 + offset);
      lone.max_latency = READ_LATENCY + 3;
      stimulus[1].push_back(lone);
      wait_idle();
    end

    // The same with net also reading bank 0, so that three ports keep the bank busy
    for (int offset = 8; offset < 12; offset++) begin
      stimulus_t lone;
      for (int i = 0; i < 40; i++) begin
        stimulus[0].push_back(make_request(1'b1, 0, random_below(64)));
        stimulus[2].push_back(make_request(1'b0, 0, random_below(64)));
        stimulus[3].push_back(make_request(1'b0, 0, random_below(64)));
      end
      cycles(offset);
      lone = make_request(1'b1, 0, 120 + offset);
      lone.max_latency = READ_LATENCY + 12;
      stimulus[1].push_back(lone);
      wait_idle();
    end
  endtask

  // Accesses that meet on one word
  task automatic test_same_row();
    // A write and a read of one word in one cycle: the read returns the new data
    for (int b = 0; b < BANKS; b++)
      for (int w = 0; w < PORTS; w++) begin
        int r = (w + 1 + b % 3) % PORTS;
        int row = 100 + 4 * b + w;
        stimulus_t write = make_request(1'b1, b, row);
        stimulus_t read = make_request(1'b0, b, row);
        write.exact = 1'b1;
        read.exact = 1'b1;
        read.expect_data = 1'b1;
        read.expected = write.wdata;
        stimulus[w].push_back(write);
        stimulus[r].push_back(read);
        wait_idle();
      end

    // One write and two reads of one word in one cycle. Only two of the three issue together, so
    // which read sees the new data depends on the pointer; the reference memory decides.
    for (int b = 0; b < BANKS; b++) begin
      int row = 200 + b;
      stimulus_t write = make_request(1'b1, b, row);
      stimulus_t read = make_request(1'b0, b, row);
      stimulus[(b + 3) % PORTS].push_back(make_request(1'b1, b, row));
      wait_idle();
      stimulus[b].push_back(write);
      stimulus[(b + 1) % PORTS].push_back(read);
      stimulus[(b + 2) % PORTS].push_back(read);
      wait_idle();
    end

    // Two writes of one word in one cycle, each port reading it back at once
    for (int k = 0; k < 6; k++) begin
      int pairs [6][2] = '{'{0, 1}, '{1, 2}, '{2, 3}, '{3, 0}, '{0, 2}, '{1, 3}};
      int p = pairs[k][0];
      int q = pairs[k][1];
      int bank = k % BANKS;
      int row = 300 + k;
      logic [10:0] addr = {9'(row), 2'(bank)};
      stimulus_t write_p = make_request(1'b1, bank, row);
      stimulus_t write_q = make_request(1'b1, bank, row);
      stimulus_t read = make_request(1'b0, bank, row);
      stimulus[p].push_back(write_p);
      stimulus[p].push_back(read);
      stimulus[q].push_back(write_q);
      stimulus[q].push_back(read);
      wait_idle();
      if (!memory_known[addr]
          || (memory_value[addr] !== write_p.wdata && memory_value[addr] !== write_q.wdata))
        fail($sformatf("word %03h holds neither of the two writes", addr));
      read.expect_data = 1'b1;
      read.expected = memory_value[addr];
      stimulus[p].push_back(read);
      stimulus[q].push_back(read);
      wait_idle();
    end

    // Read after write on one port, back to back
    for (int p = 0; p < PORTS; p++) begin
      int bank = (p + 1) % BANKS;
      int row = 400 + p;
      stimulus_t first = make_request(1'b1, bank, row);
      stimulus_t second = make_request(1'b1, bank, row);
      stimulus_t read = make_request(1'b0, bank, row);
      read.exact = 1'b1;
      read.expect_data = 1'b1;
      stimulus[p].push_back(first);
      read.expected = first.wdata;
      stimulus[p].push_back(read);
      stimulus[p].push_back(second);
      read.expected = second.wdata;
      stimulus[p].push_back(read);
      stimulus[p].push_back(read);
      wait_idle();
    end

    // Read on another port one cycle after the write
    for (int p = 0; p < PORTS; p++) begin
      int q = (p + 3) % PORTS;
      int row = 450 + p;
      stimulus_t write = make_request(1'b1, p, row);
      stimulus_t read = make_request(1'b0, p, row);
      read.gap = 1;
      read.exact = 1'b1;
      read.expect_data = 1'b1;
      read.expected = write.wdata;
      stimulus[p].push_back(write);
      stimulus[q].push_back(read);
      wait_idle();
    end
  endtask

  // Register port
  task automatic test_regs();
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] cycles_value;
    logic [31:0] patterns [5] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0};
    logic [7:0]  unmapped [10] = '{8'h05, 8'h06, 8'h07, 8'h20, 8'h21, 8'h3F, 8'h40, 8'h80, 8'hC3, 8'hFF};
    logic [11:0] march_values [8];
    logic [11:0] short_program [8] = '{12'h023, 12'h001, 12'h0, 12'h0, 12'h0, 12'h0, 12'h0, 12'h0};
    logic [11:0] empty_program [8] = '{12'h0, 12'h021, 12'h0, 12'h0, 12'h0, 12'h0, 12'h0, 12'h0};
    real         reg_period_saved;

    check_reset_registers("after reset");
    for (int k = 0; k < FAIL_LOG_DEPTH; k++)
      reg_expect(REG_FAIL_LOG + 8'(k), '1, '0, "fail log after reset");
    foreach (unmapped[k])
      reg_expect(unmapped[k], '1, '0, "unmapped read");

    // Read-write registers
    patterns[4] = random32();
    foreach (patterns[k]) begin
      reg_write_word(REG_BIST_BACKGROUND, patterns[k]);
      reg_expect(REG_BIST_BACKGROUND, '1, patterns[k], "BIST_BACKGROUND");
    end
    for (int e = 0; e < 8; e++) begin
      march_values[e] = 12'(random32());
      reg_write_word(REG_MARCH_ELEMENT + 8'(e), {20'(random32()), march_values[e]});
    end
    for (int e = 0; e < 8; e++)
      reg_expect(REG_MARCH_ELEMENT + 8'(e), MARCH_MASK, 32'(march_values[e]), "MARCH_ELEMENT");
    reg_write_word(REG_BIST_CTRL, 32'h0000_0050);
    reg_expect(REG_BIST_CTRL, BIST_CTRL_MASK, 32'h0000_0050, "BIST_CTRL");
    reg_write_word(REG_BIST_CTRL, 32'h0000_00A0);
    reg_expect(REG_BIST_CTRL, BIST_CTRL_MASK, 32'h0000_00A0, "BIST_CTRL");

    // Read-only and unmapped writes are ignored
    reg_write_word(REG_ID, 32'h0);
    reg_write_word(REG_BIST_STATUS, 32'hFFFF_FFFF);
    reg_write_word(REG_BIST_CYCLES, 32'hFFFF_FFFF);
    reg_write_word(REG_FAIL_LOG, 32'hFFFF_FFFF);
    reg_write_word(REG_FAIL_LOG + 8'd9, 32'hFFFF_FFFF);
    foreach (unmapped[k])
      reg_write_word(unmapped[k], 32'hFFFF_FFFF);
    reg_expect(REG_ID, '1, ID_VALUE, "ID after a write");
    reg_expect(REG_BIST_STATUS, '1, '0, "BIST_STATUS after a write");
    reg_expect(REG_BIST_CYCLES, '1, '0, "BIST_CYCLES after a write");
    reg_expect(REG_FAIL_LOG, '1, '0, "FAIL_LOG0 after a write");
    reg_expect(REG_FAIL_LOG + 8'd9, '1, '0, "FAIL_LOG9 after a write");
    foreach (unmapped[k])
      reg_expect(unmapped[k], '1, '0, "unmapped after a write");
    reg_expect(REG_BIST_BACKGROUND, '1, patterns[4], "BIST_BACKGROUND after other writes");
    for (int e = 0; e < 8; e++)
      reg_expect(REG_MARCH_ELEMENT + 8'(e), MARCH_MASK, 32'(march_values[e]),
                 "MARCH_ELEMENT after other writes");
    reg_expect(REG_BIST_CTRL, BIST_CTRL_MASK, 32'h0000_00A0, "BIST_CTRL after other writes");

    // Handshake with reg_req held after reg_ack, and back to back
    for (int hold = 0; hold < 4; hold++) begin
      bit acked;
      reg_sync();
      reg_begin(1'b0, REG_ID, random32());
      reg_complete(data, acked, hold);
      if (data !== ID_VALUE)
        fail($sformatf("ID read with a hold of %0d reads %08h", hold, data));
    end
    for (int k = 0; k < 4; k++) begin
      bit acked;
      logic [31:0] value = random32();
      reg_begin(1'b1, REG_BIST_BACKGROUND, value);
      reg_complete(data, acked);
      reg_begin(1'b0, REG_BIST_BACKGROUND, ~value);
      reg_complete(data, acked);
      if (data !== value)
        fail($sformatf("back-to-back BIST_BACKGROUND access reads %08h, wrote %08h", data, value));
      background_value = value;
    end

    // Fields changed after the capture edge
    // The core takes a request two or three clk cycles after the capture edge, which can be
    // before the next clk_reg edge, so clk_reg runs at 20 ns here. The crossing does not depend
    // on the clock ratio, and a reload of the hold registers during the access then reaches the
    // core. The crossing must be idle when reg_req rises, so that the access is taken at the
    // next edge, and it clears up to 3 clk cycles and 3 clk_reg cycles after reg_ack falls.
    reg_period_saved = reg_period_ns;
    reg_period_ns = 20.0;
    for (int k = 0; k < 2; k++) begin
      bit acked;
      logic [31:0] value = random32();
      repeat (5 + 3 * int'($ceil(period_ns / reg_period_ns))) reg_sync();
      if (k == 0)
        reg_begin(1'b1, REG_BIST_BACKGROUND, value);
      else
        reg_begin(1'b0, REG_ID, value);
      reg_sync();
      reg_write = k == 0;
      reg_addr = REG_MARCH_ELEMENT + 8'd7;
      reg_wdata = ~value;
      reg_complete(data, acked);
      if (k == 0 && data !== background_value)
        fail($sformatf("BIST_BACKGROUND write with fields changed after capture returns %08h, expected %08h",
                       data, background_value));
      if (k == 1 && data !== ID_VALUE)
        fail($sformatf("ID read with fields changed after capture returns %08h", data));
      if (k == 0)
        background_value = value;
    end
    reg_period_ns = reg_period_saved;
    repeat (4) reg_sync();
    reg_expect(REG_BIST_BACKGROUND, '1, background_value, "BIST_BACKGROUND written with fields changed after capture");
    reg_expect(REG_MARCH_ELEMENT + 8'd7, MARCH_MASK, 32'(march_values[7]),
               "MARCH_ELEMENT7 after accesses whose fields changed after capture");

    // BANKS = 0 ends the run at once
    reg_write_word(REG_BIST_CTRL, 32'h0000_0000);
    reg_write_word(REG_BIST_CTRL, 32'h0000_0001);
    reg_read(REG_BIST_STATUS, status);
    if (status[STATUS_BUSY] || !status[STATUS_DONE] || status[STATUS_FAIL] || status[23:8] != '0)
      fail($sformatf("BIST_STATUS %08h after a run with no banks", status));
    reg_expect(REG_BIST_CTRL, BIST_CTRL_MASK, 32'h0, "BIST_CTRL after a run with no banks");

    // Writes are ignored while BUSY, during a run that starts with a down element
    load_program(short_program);
    reg_write_word(REG_BIST_BACKGROUND, 32'h0F0F_0F0F);
    bist_start(4'b0010);
    reg_read(REG_BIST_STATUS, status);
    if (!status[STATUS_BUSY] || status[STATUS_DONE])
      fail($sformatf("BIST_STATUS %08h right after START", status));
    reg_write_word(REG_BIST_CTRL, 32'h0000_00F1);
    reg_write_word(REG_BIST_BACKGROUND, 32'hFFFF_0000);
    for (int e = 0; e < 8; e++)
      reg_write_word(REG_MARCH_ELEMENT + 8'(e), 32'h0000_0FFF);
    reg_expect(REG_BIST_CTRL, BIST_CTRL_MASK, 32'h0000_0020, "BIST_CTRL written while BUSY");
    reg_expect(REG_BIST_BACKGROUND, '1, 32'h0F0F_0F0F, "BIST_BACKGROUND written while BUSY");
    for (int e = 0; e < 8; e++)
      reg_expect(REG_MARCH_ELEMENT + 8'(e), MARCH_MASK, 32'(short_program[e]),
                 "MARCH_ELEMENT written while BUSY");
    reg_read(REG_BIST_STATUS, status);
    if (!status[STATUS_BUSY])
      fail("the short BIST run ended before the ignored writes were checked");
    background_value = 32'h0F0F_0F0F;

    bist_wait(status, 200_000.0);
    if (status[STATUS_FAIL] || status[23:8] != '0)
      fail($sformatf("BIST_STATUS %08h after a run with no fault", status));
    reg_read(REG_BIST_CYCLES, cycles_value);
    $display("short BIST run: %0d cycles for %0d operations", cycles_value,
             program_operations(short_program));
    if (cycles_value < program_operations(short_program)
        || cycles_value > program_operations(short_program) + 4096)
      fail($sformatf("BIST_CYCLES %0d for %0d operations", cycles_value,
                     program_operations(short_program)));
    reg_expect(REG_BIST_BACKGROUND, '1, 32'h0F0F_0F0F, "BIST_BACKGROUND after the run");
    reg_expect(REG_BIST_CTRL, BIST_CTRL_MASK, 32'h0000_0020, "BIST_CTRL after the run");
    reg_expect(REG_FAIL_LOG, '1, '0, "FAIL_LOG0 after a run with no fault");

    // A program whose first element is disabled tests nothing
    load_program(empty_program);
    bist_start(4'b0001);
    bist_wait(status, 20_000.0, 500.0);
    reg_read(REG_BIST_CYCLES, cycles_value);
    if (status[STATUS_FAIL] || status[23:8] != '0 || cycles_value >= 4096)
      fail($sformatf("empty program: BIST_STATUS %08h, BIST_CYCLES %0d", status, cycles_value));

    // The bank is usable again
    for (int p = 0; p < PORTS; p++) begin
      stimulus_t write = make_request(1'b1, 1, 10 + p);
      stimulus_t read = make_request(1'b0, 1, 10 + p);
      read.expect_data = 1'b1;
      read.expected = write.wdata;
      stimulus[p].push_back(write);
      stimulus[p].push_back(read);
    end
    wait_idle();
  endtask

  // March C- over every bank
  task automatic test_march();
    logic [31:0] status;
    logic [31:0] cycles_value;
    logic [31:0] log_words [FAIL_LOG_DEPTH];

    traffic_start(64, 50, 0, 0);
    cycles(100);
    traffic_stop();

    bist_start(4'hF);
    bist_wait(status, 600_000.0, 4000.0);
    if (!status[STATUS_DONE] || status[STATUS_BUSY] || status[STATUS_FAIL] || status[23:8] != '0)
      fail($sformatf("BIST_STATUS %08h after March C- with no fault", status));
    reg_read(REG_BIST_CYCLES, cycles_value);
    $display("FIGURE march_cycles %0d", cycles_value[15:0]);
    if (cycles_value < 20480 || cycles_value > 24576)
      fail($sformatf("BIST_CYCLES %0d outside 20480 to 24576", cycles_value));
    read_fail_log(log_words);
    foreach (log_words[k])
      if (log_words[k] !== '0)
        fail($sformatf("FAIL_LOG%0d reads %08h after a clean run", k, log_words[k]));

    traffic_start(64, 50, 0, 0);
    cycles(100);
    traffic_stop();
  endtask

  // March with planted stuck-at bits
  task automatic test_march_fault();
    logic [31:0] status;
    logic [31:0] cycles_value;
    logic [11:0] four_reads [8] = '{12'h021, 12'h00D, 12'h0, 12'h0, 12'h0, 12'h0, 12'h0, 12'h0};

    if (faults.size() == 0) begin
      fail("march_fault needs a fault, for example +stuck_path=u_bank2.u_sram1");
      return;
    end

    bist_start(4'hF);
    bist_wait(status, 600_000.0, 4000.0);
    check_fail_log(MARCH_C_MINUS, 32'h0, 4'hF, status, "March C-");
    reg_read(REG_BIST_CYCLES, cycles_value);
    if (cycles_value < 20480 || cycles_value > 24576)
      fail($sformatf("BIST_CYCLES %0d outside 20480 to 24576", cycles_value));

    // Write 0, then read it four times, on an inverted background
    reg_write_word(REG_BIST_BACKGROUND, 32'hFFFF_FFFF);
    load_program(four_reads);
    bist_start(4'hF);
    bist_wait(status, 400_000.0, 4000.0);
    check_fail_log(four_reads, 32'hFFFF_FFFF, 4'hF, status, "four reads");
    reg_read(REG_BIST_CYCLES, cycles_value);
    if (cycles_value < program_operations(four_reads)
        || cycles_value > program_operations(four_reads) + 4096)
      fail($sformatf("BIST_CYCLES %0d for %0d operations", cycles_value,
                     program_operations(four_reads)));
  endtask

  // BIST while every port streams traffic
  task automatic bist_under_traffic(input logic [3:0] banks, input string what);
    logic [31:0] status;
    int start_edge;
    int first_busy_edge = -1;
    int last_busy_edge = -1;
    int first_request;
    int owned_issues = 0;
    int stalled = 0;
    int served_before [PORTS];
    int served_during [PORTS];
    real started;

    first_request = requests.size();
    start_edge = edge_count;
    bist_start(banks);
    started = $realtime;
    do begin
      #(1500.0);
      reg_read(REG_BIST_STATUS, status);
      if (status[STATUS_BUSY]) begin
        if (first_busy_edge < 0) begin
          first_busy_edge = edge_count;
          for (int p = 0; p < PORTS; p++)
            served_before[p] = responses_port[p];
        end
        last_busy_edge = edge_count;
        for (int p = 0; p < PORTS; p++)
          served_during[p] = responses_port[p] - served_before[p];
      end
      if ($realtime - started > 300_000.0) begin
        fail($sformatf("%s: BIST not done, status %08h", what, status));
        break;
      end
    end while (!status[STATUS_DONE] || status[STATUS_BUSY]);

    if (status[STATUS_FAIL] || status[23:8] != '0)
      fail($sformatf("%s: BIST_STATUS %08h with no fault", what, status));
    for (int b = 0; b < BANKS; b++)
      if (banks[b] && bist_window[b]) begin
        bist_window[b] = 1'b0;
        forget_bank(b);
      end

    // No functional access may reach an owned bank between the drain and the release.
    cycles(40);
    for (int t = first_request; t < requests.size(); t++) begin
      request_t r = requests[t];
      if (!r.responded || !banks[r.addr[1:0]])
        continue;
      if (r.issue_edge > start_edge + 200 && r.issue_edge < last_busy_edge - 40)
        owned_issues++;
      if (r.latency > 2000)
        stalled++;
    end
    if (owned_issues > 0)
      fail($sformatf("%s: %0d functional accesses issued to banks %b while BIST owned them", what,
                     owned_issues, banks));
    if (stalled == 0)
      fail($sformatf("%s: no request waited for the BIST run", what));
    $display("%s: %0d requests waited for the run, served during it: %0d %0d %0d %0d", what,
             stalled, served_during[0], served_during[1], served_during[2], served_during[3]);
    for (int p = 0; p < PORTS; p++)
      if (traffic_banks[p] != 4'hF && (traffic_banks[p] & banks) == 0 && served_during[p] < 200)
        fail($sformatf("%s: %s, which avoids the tested banks, was served only %0d times", what,
                       port_name(p), served_during[p]));
  endtask

  task automatic test_bist_traffic();
    logic [11:0] short_program [8] = '{12'h021, 12'h001, 12'h0, 12'h0, 12'h0, 12'h0, 12'h0, 12'h0};

    load_program(short_program);
    for (int p = 0; p < PORTS; p++)
      noise[p] = 1'b1;

    traffic_start(32, 50, 20, 0);
    cycles(200);
    bist_under_traffic(4'hF, "all banks");
    cycles(300);

    // cpu1 and net keep to banks 1 and 3 while banks 0 and 2 are tested
    traffic_banks[1] = 4'b1010;
    traffic_banks[3] = 4'b1010;
    cycles(50);
    bist_under_traffic(4'b0101, "banks 0 and 2");
    for (int p = 0; p < PORTS; p++)
      traffic_banks[p] = 4'hF;
    cycles(300);
    traffic_stop();
  endtask

  // Core reset alone
  task automatic set_registers_away_from_reset();
    reg_write_word(REG_BIST_CTRL, 32'h0000_0030);
    reg_write_word(REG_BIST_BACKGROUND, 32'hC3C3_3C3C);
    reg_write_word(REG_MARCH_ELEMENT + 8'd2, 32'h0000_00AB);
    reg_write_word(REG_MARCH_ELEMENT + 8'd7, 32'h0000_0111);
  endtask

  task automatic core_reset_in_traffic(input real length_ns, input string what);
    int accepted_before [PORTS];
    int release_edge;
    cycles(150);
    core_reset_pulse(length_ns);
    release_edge = edge_count;
    for (int p = 0; p < PORTS; p++)
      accepted_before[p] = accepted_port[p];

    // Every port offers in every cycle, so each must transfer at the first edge with ready high.
    while (awaiting_ready)
      cycles(1);
    cycles(1);
    for (int p = 0; p < PORTS; p++)
      if (accepted_port[p] == accepted_before[p])
        fail($sformatf("%s: %s did not transfer in the first cycle req_ready was high", what,
                       port_name(p)));
    $display("%s: req_ready rose %0d cycles after rst_n", what, ready_release_edges);
    cycles(40);
    check_reset_registers(what);
  endtask

  task automatic test_reset_core();
    logic [11:0] short_program [8] = '{12'h021, 12'h001, 12'h0, 12'h0, 12'h0, 12'h0, 12'h0, 12'h0};
    logic [31:0] status;
    logic [31:0] data;

    for (int p = 0; p < PORTS; p++)
      noise[p] = 1'b1;

    // Minimum length and longer, in mid-traffic
    set_registers_away_from_reset();
    traffic_start(32, 50, 0, 0);
    core_reset_in_traffic(core_reset_min(), $sformatf("core reset of %0.1f ns", core_reset_min()));
    set_registers_away_from_reset();
    core_reset_in_traffic(core_reset_min() + 500.0,
                          $sformatf("core reset of %0.1f ns", core_reset_min() + 500.0));
    traffic_stop();

    // A failing result is cleared
    if (faults.size() > 0) begin
      load_program(short_program);
      bist_start(4'hF);
      bist_wait(status, 200_000.0);
      if (!status[STATUS_FAIL])
        fail($sformatf("BIST_STATUS %08h, the planted fault was not found", status));
      cycles(5);
      core_reset_pulse(core_reset_min());
      while (awaiting_ready)
        cycles(1);
      check_reset_registers("core reset after a failing run");
      for (int k = 0; k < FAIL_LOG_DEPTH; k++)
        reg_expect(REG_FAIL_LOG + 8'(k), '1, '0, "fail log after a core reset");
    end

    // Reset in the middle of a BIST run; the banks must come back to the requesters
    load_program(short_program);
    bist_start(4'hF);
    #(15_000.0);
    traffic_start(32, 50, 0, 0);
    cycles(100);
    core_reset_pulse(core_reset_min());
    while (awaiting_ready)
      cycles(1);
    cycles(200);
    reg_expect(REG_BIST_STATUS, '1, '0, "BIST_STATUS after a reset in mid-run");
    traffic_stop();
    reg_expect(REG_BIST_STATUS, '1, '0, "BIST_STATUS after a reset in mid-run");

    // Core reset in each phase of a register write and read
    traffic_start(32, 50, 20, 0);
    for (int read = 0; read < 2; read++)
      for (int k = 0; k < 8; k++) begin
        logic [31:0] value = random32();
        logic [31:0] expected;
        bit acked;
        reg_sync();
        reg_begin(read == 0, read == 0 ? REG_BIST_BACKGROUND : REG_ID, value);
        fork
          reg_complete(data, acked, 0, 200);
          begin
            repeat (k) reg_sync();
            #((0.1 + 0.1 * k) * reg_period_ns);
            core_reset_pulse(core_reset_min());
          end
        join
        if (!acked)
          fail("register access lost across a core reset");
        if (read == 1 && data !== ID_VALUE)
          fail($sformatf("ID read across a core reset returned %08h", data));
        while (awaiting_ready)
          cycles(1);
        // The write survives only when its access ran after the reset.
        expected = (read == 0 && reg_ack_time > core_reset_rise) ? value : 32'h0;
        reg_expect(REG_BIST_BACKGROUND, '1, expected,
                   $sformatf("BIST_BACKGROUND after a core reset %0d clk_reg cycles into the access", k));
      end
    traffic_stop();
  endtask

  // Register-port reset alone
  task automatic test_reset_reg();
    logic [11:0] short_program [8] = '{12'h021, 12'h001, 12'h0, 12'h0, 12'h0, 12'h0, 12'h0, 12'h0};
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] readback;

    for (int p = 0; p < PORTS; p++)
      noise[p] = 1'b1;
    traffic_start(32, 50, 20, 0);
    reg_write_word(REG_BIST_BACKGROUND, random32());

    for (int read = 0; read < 2; read++)
      for (int k = 0; k < 9; k++)
        for (int half = 0; half < 2; half++) begin
          logic [31:0] old = background_value;
          logic [31:0] value = random32();
          real length = (k % 3 == 2) ? 2.0 * reg_reset_min() : reg_reset_min();
          bit acked;
          reg_sync();
          reg_begin(read == 0, REG_BIST_BACKGROUND, value);
          master_abort = 1'b0;
          fork
            reg_complete(data, acked, 0, 200);
            begin
              repeat (k) reg_sync();
              #(((half != 0) ? 0.48 : 0.18) * reg_period_ns);
              rst_reg_n = 1'b0;
              master_abort = 1'b1;
              reg_req = 1'b0;
              #(0.5);
              if (reg_ack !== 1'b0 || reg_rdata !== '0)
                fail($sformatf("rst_reg_n: reg_ack %b reg_rdata %08h right after assertion",
                               reg_ack, reg_rdata));
              #(length - 0.5);
              rst_reg_n = 1'b1;
            end
          join
          master_abort = 1'b0;

          // First access after the reset
          reg_read(REG_BIST_BACKGROUND, readback);
          if (read == 1) begin
            if (acked && data !== old)
              fail($sformatf("BIST_BACKGROUND read across rst_reg_n returned %08h, holds %08h",
                             data, old));
            if (readback !== old)
              fail($sformatf("BIST_BACKGROUND reads %08h after a read was reset, holds %08h",
                             readback, old));
          end else if (acked) begin
            if (readback !== value)
              fail($sformatf("acknowledged write of %08h reads back %08h after rst_reg_n", value,
                             readback));
          end else if (readback !== old && readback !== value) begin
            fail($sformatf("interrupted write of %08h over %08h reads back %08h", value, old,
                           readback));
          end
          background_value = readback;
        end

    // BIST keeps running through a register-port reset
    traffic_stop();
    load_program(short_program);
    bist_start(4'hF);
    #(10_000.0);
    rst_reg_n = 1'b0;
    #(reg_reset_min());
    rst_reg_n = 1'b1;
    bist_wait(status, 200_000.0);
    if (!status[STATUS_DONE] || status[STATUS_FAIL])
      fail($sformatf("BIST_STATUS %08h after a register-port reset in mid-run", status));
    reg_read(REG_BIST_CYCLES, data);
    if (data < program_operations(short_program))
      fail($sformatf("BIST_CYCLES %0d, the run was cut short", data));
  endtask

  // Both resets
  task automatic test_reset_both();
    logic [31:0] data;

    // Random start: no reset yet, random requests and register strobes
    for (int k = 0; k < 40; k++) begin
      @(posedge clk);
      #2;
      for (int p = 0; p < PORTS; p++) begin
        req_valid[p] = random32() % 2 == 0;
        req_write[p] = random32() % 2 == 0;
        req_addr[p] = 11'(random32());
        req_wdata[p] = random64();
        req_id[p] = 4'(random32());
      end
      if (k % 4 == 0) begin
        reg_req = random32() % 2 == 0;
        reg_write = random32() % 2 == 0;
        reg_addr = 8'(random32());
        reg_wdata = random32();
      end
    end

    // Both at the minimum length
    reg_req = 1'b0;
    for (int p = 0; p < PORTS; p++)
      req_valid[p] = 1'b0;
    power_on_reset(both_reset_min());
    check_reset_registers("after both resets from a random start");

    // Full function
    for (int b = 0; b < BANKS; b++)
      for (int p = 0; p < PORTS; p++) begin
        stimulus_t write = make_request(1'b1, b, 500 + p);
        stimulus_t read = make_request(1'b0, b, 500 + p);
        write.exact = 1'b1;
        read.exact = 1'b1;
        read.expect_data = 1'b1;
        read.expected = write.wdata;
        stimulus[p].push_back(write);
        stimulus[p].push_back(read);
        wait_idle();
      end
    for (int p = 0; p < PORTS; p++)
      noise[p] = 1'b1;
    traffic_start(32, 50, 20, 0);
    cycles(300);
    reg_write_word(REG_BIST_CTRL, 32'h0000_0001);
    reg_read(REG_BIST_STATUS, data);
    if (data[STATUS_BUSY] || !data[STATUS_DONE])
      fail($sformatf("BIST_STATUS %08h after a run with no banks", data));

    // Both resets in each clk_reg cycle of a register write, at four points of the cycle
    for (int k = 0; k < 6 + int'($ceil(3.0 * period_ns / reg_period_ns)); k++)
      for (int step = 0; step < 4; step++) begin
        logic [31:0] value = random32();
        bit acked;
        reg_sync();
        reg_begin(1'b1, REG_BIST_BACKGROUND, value);
        master_abort = 1'b0;
        fork
          reg_complete(data, acked, 0, 200);
          begin
            repeat (k) reg_sync();
            #(step * reg_period_ns / 4.0);
            rst_reg_n = 1'b0;
            master_abort = 1'b1;
            reg_req = 1'b0;
            core_reset_assert();
            #(both_reset_min());
            rst_reg_n = 1'b1;
            core_reset_release();
          end
        join
        master_abort = 1'b0;
        reg_expect(REG_BIST_BACKGROUND, '1, '0,
                   $sformatf("BIST_BACKGROUND after both resets at %0d.%0d clk_reg cycles", k, step));
        reg_write_word(REG_BIST_BACKGROUND, value);
        reg_expect(REG_BIST_BACKGROUND, '1, value, "BIST_BACKGROUND written after both resets");
      end
    traffic_stop();
  endtask

  // Requests that meet on one word, and register accesses during a run
  task automatic test_meet();
    logic [11:0] short_program [8] = '{12'h021, 12'h001, 12'h0, 12'h0, 12'h0, 12'h0, 12'h0, 12'h0};
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] first_cycles;
    logic [31:0] first_log;
    logic [31:0] expected_log;
    fail_record_t records [$];
    logic [7:0]  macro_fail;
    bit          seen_busy_fail = 1'b0;
    int          polls = 0;

    // Two reads of one word in one cycle, for every pair of ports on every bank
    for (int b = 0; b < BANKS; b++)
      for (int p = 0; p < PORTS; p++)
        for (int q = p + 1; q < PORTS; q++) begin
          int row = 60 + 8 * b + 2 * p + q;
          stimulus_t write = make_request(1'b1, b, row);
          stimulus_t read = make_request(1'b0, b, row);
          stimulus[(p + q) % PORTS].push_back(write);
          wait_idle();
          read.exact = 1'b1;
          read.expect_data = 1'b1;
          read.expected = write.wdata;
          stimulus[p].push_back(read);
          stimulus[q].push_back(read);
          wait_idle();
        end

    // Register accesses while a run is busy
    if (faults.size() == 0) begin
      fail("meet needs a fault, for example +stuck_path=u_bank1.u_sram0");
      return;
    end
    load_program(short_program);
    reg_write_word(REG_BIST_BACKGROUND, 32'h0000_0000);
    bist_start(4'b0110);
    reg_expect(REG_ID, '1, ID_VALUE, "ID read while BUSY");
    reg_read(REG_BIST_CYCLES, first_cycles);

    // The log fills as failures arrive, while BUSY is still 1
    expected_fail_log(short_program, 32'h0, 4'b0110, faults, records, macro_fail);
    expected_log = records.size() > 0 ? fail_log_word(records[0]) : '0;
    do begin
      reg_read(REG_BIST_STATUS, status);
      reg_read(REG_FAIL_LOG, first_log);
      if (status[STATUS_BUSY] && status[STATUS_FAIL] && first_log[31])
        seen_busy_fail = 1'b1;
      polls++;
    end while (!seen_busy_fail && status[STATUS_BUSY] && polls < 200);
    if (!seen_busy_fail)
      fail($sformatf("no failure visible while BUSY, status %08h", status));
    else if (first_log !== expected_log)
      fail($sformatf("FAIL_LOG0 while BUSY reads %08h (%s), expected %08h (%s)", first_log,
                     fail_record_text(first_log), expected_log, fail_record_text(expected_log)));

    // BIST_CYCLES counts up during the run
    reg_read(REG_BIST_CYCLES, data);
    if (data <= first_cycles)
      fail($sformatf("BIST_CYCLES %0d after %0d, not counting while BUSY", data, first_cycles));

    // START and set-up writes are ignored while BUSY
    reg_write_word(REG_BIST_CTRL, 32'h0000_00F1);
    reg_write_word(REG_BIST_BACKGROUND, 32'hFFFF_FFFF);
    reg_expect(REG_BIST_CTRL, BIST_CTRL_MASK, 32'h0000_0060, "BIST_CTRL written while BUSY");
    reg_expect(REG_BIST_BACKGROUND, '1, 32'h0, "BIST_BACKGROUND written while BUSY");
    background_value = '0;

    bist_wait(status, 200_000.0, 1000.0);
    check_fail_log(short_program, 32'h0, 4'b0110, status, "run with register accesses");
    reg_read(REG_BIST_CYCLES, data);
    if (data != program_operations(short_program) + 8)
      fail($sformatf("BIST_CYCLES %0d, expected %0d for one run of idle banks", data,
                     program_operations(short_program) + 8));
  endtask

  // A reset (0 core, 1 register port, 2 both) offset_ns after reg_req rises. The master keeps
  // reg_req through a core reset alone and drops it when rst_reg_n falls.
  task automatic reset_in_access(input int kind, input bit read, input real offset_ns);
    logic [31:0] old = background_value;
    logic [31:0] value = random32();
    logic [31:0] data;
    logic [31:0] readback;
    logic [31:0] expected;
    bit          acked;
    bit          after_reset;
    string       what = $sformatf("%s reset %0.1f ns into a register %s",
                                  kind == 0 ? "core" : (kind == 1 ? "register-port" : "double"),
                                  offset_ns, read ? "read" : "write");

    reg_sync();
    reg_begin(!read, REG_BIST_BACKGROUND, value);
    master_abort = 1'b0;
    fork
      reg_complete(data, acked, 0, 200);
      begin
        int accepted_before [PORTS];
        #(offset_ns);
        if (kind != 0) begin
          rst_reg_n = 1'b0;
          master_abort = 1'b1;
          reg_req = 1'b0;
        end
        if (kind != 1)
          core_reset_assert();
        #(kind == 0 ? core_reset_min() : (kind == 1 ? reg_reset_min() : both_reset_min()));
        rst_reg_n = 1'b1;
        if (kind != 1) begin
          core_reset_release();
          for (int p = 0; p < PORTS; p++)
            accepted_before[p] = accepted_port[p];

          // Every port offers in every cycle, so each transfers at the first edge with ready high
          while (awaiting_ready)
            cycles(1);
          cycles(1);
          for (int p = 0; p < PORTS; p++)
            if (accepted_port[p] == accepted_before[p])
              fail($sformatf("%s: %s did not transfer in the first cycle req_ready was high", what,
                             port_name(p)));
        end
      end
    join
    master_abort = 1'b0;
    after_reset = acked && core_reset_rise > 0.0 && reg_ack_time > core_reset_rise;

    // Outcome of the interrupted access
    if (kind == 0 && !acked)
      fail($sformatf("%s: the access did not restart after the reset", what));
    if (acked && read) begin
      expected = (kind == 0 && after_reset) ? '0 : old;
      if (data !== expected)
        fail($sformatf("%s: read returned %08h, expected %08h", what, data, expected));
    end

    // First access after the reset, in the first clk_reg cycle
    reg_read(REG_BIST_BACKGROUND, readback);
    case (kind)
      0: expected = (!read && after_reset) ? value : '0;
      2: expected = '0;
      default: expected = read ? old : (acked ? value : readback);
    endcase
    if (kind == 1 && !read && !acked && readback !== old && readback !== value)
      fail($sformatf("%s: BIST_BACKGROUND reads %08h, neither %08h nor %08h", what, readback, old,
                     value));
    if (readback !== expected)
      fail($sformatf("%s: BIST_BACKGROUND reads %08h, expected %08h", what, readback, expected));
    background_value = readback;
  endtask

  // Each reset at its minimum length in each clk cycle of a register access, from the rise of
  // reg_req to the fall of reg_ack
  // With clk slower than clk_reg the step is a quarter of a clk_reg cycle instead.
  task automatic test_reset_transfer();
    real step_ns = (period_ns < reg_period_ns) ? period_ns : reg_period_ns / 4.0;
    int  steps = int'((8.0 * reg_period_ns + 10.0 * period_ns) / step_ns);

    traffic_start(32, 50, 0, 0);
    for (int kind = 0; kind < 3; kind++)
      for (int read = 0; read < 2; read++)
        for (int step = 0; step < steps; step++)
          reset_in_access(kind, read[0], 1.0 + step * step_ns);
    traffic_stop();
  endtask

  // clk_reg edges from the edge that takes an access to the rise of reg_ack
  task automatic crossing_edges(input bit read, input int settle, output int edges);
    logic [31:0] data;
    real         take;
    bit          acked;

    repeat (settle) reg_sync();
    reg_begin(!read, read ? REG_MARCH_ELEMENT + 8'd4 : REG_BIST_BACKGROUND, random32());
    take = last_reg_rise + reg_period_ns;
    reg_complete(data, acked);
    edges = int'((reg_ack_time - 2.0 - take) / reg_period_ns);
  endtask

  // A core reset at the minimum length, offset_ns into a clk_reg cycle of an acknowledge crossing.
  // The master keeps reg_req until reg_ack, so an access whose acknowledge is lost restarts after
  // the reset.
  task automatic reset_in_crossing(input bit read, input int cycle, input real offset_ns,
                                   input int settle, inout int outcomes [3]);
    logic [7:0]  address = read ? REG_MARCH_ELEMENT + 8'd4 : REG_BIST_BACKGROUND;
    logic [31:0] mask = read ? MARCH_MASK : '1;
    logic [31:0] reset_value = read ? 32'(MARCH_C_MINUS[4]) : '0;
    logic [31:0] held = random32() & mask;
    logic [31:0] value = random32();
    logic [31:0] data;
    logic [31:0] readback;
    logic [31:0] expected;
    real         take;
    bit          acked;
    bit          restarted;
    string       operation = read ? "read" : "write";
    string       what = $sformatf("core reset %0.1f ns into clk_reg cycle %0d of a %s of register %02h",
                                  offset_ns, cycle, operation, address);

    if (held == reset_value)
      held = ~held & mask;
    reg_write_word(address, held);
    repeat (settle) reg_sync();

    reg_begin(!read, address, value);
    take = last_reg_rise + reg_period_ns;
    fork
      reg_complete(data, acked, 0, 400);
      begin
        #(take + cycle * reg_period_ns + offset_ns - $realtime);
        core_reset_pulse(core_reset_min());
      end
    join
    while (awaiting_ready)
      cycles(1);

    // An acknowledge before the release belongs to the access done before the reset, and a later
    // one to the access restarted after it.
    restarted = acked && reg_ack_time > core_reset_rise;
    outcomes[restarted ? 2 : (reg_ack_time > core_reset_fall ? 1 : 0)]++;
    if (acked) begin
      expected = restarted ? reset_value : held;
      if (data !== expected)
        fail($sformatf("%s: reg_rdata %08h at reg_ack %0.1f ns after the take edge, expected %08h",
                       what, data, reg_ack_time - 2.0 - take, expected));
    end

    reg_read(address, readback);
    expected = (!read && restarted) ? value : reset_value;
    if (readback !== expected)
      fail($sformatf("%s: register reads %08h after the reset, expected %08h", what, readback,
                     expected));
    if (!read)
      background_value = readback;
  endtask

  // A core reset in each clk_reg cycle of the acknowledge crossing, from the edge that takes the
  // access to one cycle after reg_ack rises, at points no more than a clk cycle apart
  task automatic test_reset_ack();
    int settle = 3 + int'($ceil(3.0 * period_ns / reg_period_ns));
    int steps = int'($ceil(reg_period_ns / period_ns));

    if (steps < 2)
      steps = 2;
    for (int read = 0; read < 2; read++) begin
      int    crossing = 0;
      int    outcomes [3] = '{0, 0, 0};
      string operation = read ? "read" : "write";
      for (int k = 0; k < 4; k++) begin
        int edges;
        crossing_edges(read[0], settle, edges);
        if (edges > crossing)
          crossing = edges;
      end
      $display("%s: reg_ack rises up to %0d clk_reg edges after the take edge, %0d resets a cycle",
               operation, crossing, steps);
      for (int cycle = 0; cycle <= crossing + 1; cycle++)
        for (int step = 0; step < steps; step++)
          reset_in_crossing(read[0], cycle, (step + 0.5) * reg_period_ns / steps, settle, outcomes);
      $display("%s: %0d acknowledged before the reset, %0d during it and %0d after it", operation,
               outcomes[0], outcomes[1], outcomes[2]);
    end
  endtask

  // A register-port reset that cuts a read of MARCH_ELEMENT4 short, falling offset_ns after the
  // edge that takes it, then a read or write of BIST_BACKGROUND raised at the release. Either is
  // acknowledged with the value BIST_BACKGROUND held before.
  task automatic reset_cut_read(input bit write, input real offset_ns, input real length_ns,
                                input int settle, inout int acked_before);
    logic [7:0]  cut_address = REG_MARCH_ELEMENT + 8'd4;
    logic [31:0] cut_value = random32() & MARCH_MASK;
    logic [31:0] held = random32();
    logic [31:0] value = random32();
    logic [31:0] data;
    logic [31:0] readback;
    real         take;
    bit          acked;
    string       operation = write ? "write" : "read";
    string       what = $sformatf("%s of register %02h at the release of a %0.1f ns rst_reg_n that fell %0.1f ns after the take edge of a read of %02h",
                                  operation, REG_BIST_BACKGROUND, length_ns, offset_ns, cut_address);

    // MARCH_ELEMENT4 holds 12 bits, so the two other words get higher bits set to stay distinct.
    while (held[31:12] == '0)
      held = random32();
    while (value == held || value[31:12] == '0)
      value = random32();

    repeat (settle) reg_sync();
    reg_write_word(cut_address, cut_value);
    reg_write_word(REG_BIST_BACKGROUND, held);
    repeat (settle) reg_sync();

    // Read cut short, next access at the release
    reg_begin(1'b0, cut_address, random32());
    take = last_reg_rise + reg_period_ns;
    master_abort = 1'b0;
    fork
      reg_complete(data, acked, 0, 400);
      begin
        #(take + offset_ns - $realtime);
        rst_reg_n = 1'b0;
        master_abort = 1'b1;
        reg_req = 1'b0;
        #(length_ns);
        reg_begin(write, REG_BIST_BACKGROUND, value);
        rst_reg_n = 1'b1;
      end
    join
    master_abort = 1'b0;
    if (acked) begin
      acked_before++;
      if (data !== cut_value)
        fail($sformatf("read of %02h acknowledged before rst_reg_n fell %0.1f ns after its take edge returned %08h, expected %08h",
                       cut_address, offset_ns, data, cut_value));
    end

    reg_complete(data, acked, 0, 400);
    if (acked && data !== held)
      fail($sformatf("%s: reg_rdata %08h%s, expected %08h", what, data,
                     data === cut_value ? " (the word of the cut read)" : "", held));

    // Both registers, read back at once
    // A write acknowledged before it was done lets this read overtake it and return the old word.
    // Another read once the crossing has settled tells a late write from a lost one.
    reg_read(REG_BIST_BACKGROUND, readback);
    if (readback !== (write ? value : held)) begin
      logic [31:0] later;
      repeat (settle) reg_sync();
      reg_read(REG_BIST_BACKGROUND, later);
      fail($sformatf("%s: BIST_BACKGROUND reads back %08h%s, expected %08h, and %08h %0d clk_reg cycles later",
                     what, readback, (write && readback === held) ? " (the word before the write)" : "",
                     write ? value : held, later, settle));
      readback = later;
    end
    background_value = readback;
    reg_read(cut_address, readback);
    if (readback !== cut_value)
      fail($sformatf("%s: register %02h reads back %08h, expected %08h", what, cut_address,
                     readback, cut_value));
  endtask

  // rst_reg_n falling at points from half a clk_reg cycle before the edge that takes a read to
  // 4 clk and 3 clk_reg cycles after it. +reg_reset_ns sets a length other than the minimum.
  // Below the minimum, with clk slower than clk_reg, the core can acknowledge the cut read after
  // the next access was taken, and that access then gets the cut read's word.
  task automatic test_reset_reg_cut();
    real length_ns;
    real step_ns = longest(period_ns, reg_period_ns, 0.0) / 8.0;
    real first_ns = -0.5 * reg_period_ns;
    int  steps = int'($ceil((4.0 * period_ns + 3.5 * reg_period_ns) / step_ns));
    int  settle = 3 + int'($ceil(3.0 * period_ns / reg_period_ns));
    int  errors_before;

    if (!$value$plusargs("reg_reset_ns=%f", length_ns))
      length_ns = reg_reset_min();
    $display("rst_reg_n held %0.1f ns (minimum %0.1f ns), falling %0d times from %0.1f ns in steps of %0.2f ns",
             length_ns, reg_reset_min(), steps + 1, first_ns, step_ns);

    for (int write = 0; write < 2; write++) begin
      int    acked_before = 0;
      string operation = write ? "write" : "read";
      errors_before = errors;
      for (int step = 0; step <= steps; step++)
        reset_cut_read(write[0], first_ns + step * step_ns, length_ns, settle, acked_before);
      $display("%s after the reset: %0d of %0d cut reads acknowledged before the fall, %0d errors",
               operation, acked_before, steps + 1, errors - errors_before);
    end
  endtask
