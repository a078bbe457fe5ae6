// Self-checking top-level testbench of smem
`timescale 1ns/1ps

module smem_tb;
  import smem_tb_pkg::*;

  localparam int QUEUE_DEPTH = smem_pkg::QUEUE_DEPTH;

  // Clocks and resets
  real  period_ns = 13.333;
  real  reg_period_ns = 50.0;
  real  reg_phase_ns = 7.3;
  real  last_reg_rise = -1.0;
  logic clk = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_n = 1'b1;
  logic rst_reg_n = 1'b1;

  // Test and scan pins, held in functional mode
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  // Requester ports in index order cpu0, cpu1, dma, net
  logic        req_valid [PORTS];
  logic        req_ready [PORTS];
  logic        req_write [PORTS];
  logic [10:0] req_addr  [PORTS];
  logic [63:0] req_wdata [PORTS];
  logic [3:0]  req_id    [PORTS];
  logic        rsp_valid [PORTS];
  logic [3:0]  rsp_id    [PORTS];
  logic [63:0] rsp_rdata [PORTS];

  // Register port
  logic        reg_req = 1'b0;
  logic        reg_ack;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;

  smem dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .clk_reg        (clk_reg),
    .rst_reg_n      (rst_reg_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .cpu0_req_valid (req_valid[0]),
    .cpu0_req_ready (req_ready[0]),
    .cpu0_req_write (req_write[0]),
    .cpu0_req_addr  (req_addr[0]),
    .cpu0_req_wdata (req_wdata[0]),
    .cpu0_req_id    (req_id[0]),
    .cpu0_rsp_valid (rsp_valid[0]),
    .cpu0_rsp_id    (rsp_id[0]),
    .cpu0_rsp_rdata (rsp_rdata[0]),
    .cpu1_req_valid (req_valid[1]),
    .cpu1_req_ready (req_ready[1]),
    .cpu1_req_write (req_write[1]),
    .cpu1_req_addr  (req_addr[1]),
    .cpu1_req_wdata (req_wdata[1]),
    .cpu1_req_id    (req_id[1]),
    .cpu1_rsp_valid (rsp_valid[1]),
    .cpu1_rsp_id    (rsp_id[1]),
    .cpu1_rsp_rdata (rsp_rdata[1]),
    .dma_req_valid  (req_valid[2]),
    .dma_req_ready  (req_ready[2]),
    .dma_req_write  (req_write[2]),
    .dma_req_addr   (req_addr[2]),
    .dma_req_wdata  (req_wdata[2]),
    .dma_req_id     (req_id[2]),
    .dma_rsp_valid  (rsp_valid[2]),
    .dma_rsp_id     (rsp_id[2]),
    .dma_rsp_rdata  (rsp_rdata[2]),
    .net_req_valid  (req_valid[3]),
    .net_req_ready  (req_ready[3]),
    .net_req_write  (req_write[3]),
    .net_req_addr   (req_addr[3]),
    .net_req_wdata  (req_wdata[3]),
    .net_req_id     (req_id[3]),
    .net_rsp_valid  (rsp_valid[3]),
    .net_rsp_id     (rsp_id[3]),
    .net_rsp_rdata  (rsp_rdata[3]),
    .reg_req        (reg_req),
    .reg_ack        (reg_ack),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata)
  );

  // Run control
  string       test_name;
  int          seed;
  int unsigned random_state;
  int          errors;
  int          edge_count;
  bit          checks_on;
  bit          reg_checks_on;
  bit          driver_on;
  bit          model_on;

  // Stimulus, one queue per port
  stimulus_t   stimulus [PORTS][$];
  stimulus_t   current [PORTS];
  bit          have_item [PORTS];
  int          gap_left [PORTS];
  bit          offering [PORTS];
  bit          ready_seen [PORTS];
  bit          noise [PORTS];
  logic [3:0]  current_id [PORTS];
  logic [3:0]  next_id [PORTS];

  // Background traffic
  bit          traffic_on [PORTS];
  logic [3:0]  traffic_banks [PORTS];
  int          traffic_rows;
  int          traffic_write_percent;
  int          traffic_gap_percent;
  int          traffic_gap_max;
  int          traffic_max_latency;

  // Scoreboard
  request_t    requests [$];
  int          pending [PORTS][$];
  bit          modelled [$];
  int          accepted_total;
  int          accepted_port [PORTS];
  int          responses_port [PORTS];
  int          ready_falls [PORTS];
  int          ready_rises [PORTS];
  int          latency_samples [$];
  int          latency_max;

  // Reference memory, without the planted faults
  logic [63:0] memory_value [WORDS];
  bit          memory_known [WORDS];
  logic [63:0] memory_alternatives [WORDS][$];
  fault_t      faults [$];
  bit          bist_window [BANKS];
  int          bist_window_start [BANKS];

  // Scheduling model
  int          unit_queue [PORTS][$];
  int          bank_queue [BANKS][PORTS][$];
  int          order_list [PORTS][$];
  int          pointer [BANKS];

  // Core reset tracking
  bit          core_reset_low;
  real         core_reset_fall;
  real         core_reset_rise;
  int          edges_since_fall;
  int          edges_since_rise;
  bit          awaiting_ready;
  int          ready_release_edges;

  // Register port master and monitor
  bit          master_abort;
  real         reg_req_time;
  real         reg_ack_time;
  real         reg_release_time;
  real         reg_ack_fall_time;
  bit          reg_after_reset;
  bit          reg_ack_prev;
  logic [31:0] reg_rdata_prev;
  logic [31:0] background_value;

  // Random numbers
  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % unsigned'(limit));
  endfunction

  function automatic logic [63:0] random64();
    return {random32(), random32()};
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL at %0.3f ns, edge %0d: %s", $realtime, edge_count, message);
  endfunction

  function automatic string port_name(input int port);
    case (port)
      0: return "cpu0";
      1: return "cpu1";
      2: return "dma";
      default: return "net";
    endcase
  endfunction

  // Minimum reset lengths at the running clocks
  function automatic real longest(input real a, input real b, input real c);
    real result = a;
    if (b > result)
      result = b;
    if (c > result)
      result = c;
    return result;
  endfunction

  function automatic real core_reset_min();
    return longest(200.0, 15.0 * period_ns, 4.0 * reg_period_ns);
  endfunction

  function automatic real reg_reset_min();
    return longest(200.0, 4.0 * reg_period_ns, 5.0 * period_ns);
  endfunction

  function automatic real both_reset_min();
    return longest(core_reset_min(), reg_reset_min(), 0.0);
  endfunction

  // Reference memory
  function automatic logic [63:0] with_faults(input logic [10:0] addr, input logic [63:0] value);
    foreach (faults[f])
      if (faults[f].bank == int'(addr[1:0]) && faults[f].row == int'(addr[10:2]))
        value[32 * faults[f].macro + faults[f].bit_index] = faults[f].value;
    return value;
  endfunction

  function automatic void forget_bank(input int bank);
    for (int addr = bank; addr < WORDS; addr += BANKS) begin
      memory_known[addr] = 1'b0;
      memory_alternatives[addr].delete();
    end
  endfunction

  function automatic void apply_write(input int tag);
    logic [10:0] addr = requests[tag].addr;
    memory_value[addr] = requests[tag].wdata;
    memory_known[addr] = 1'b1;
    memory_alternatives[addr].delete();
  endfunction

  function automatic void check_read(input int tag);
    request_t    r = requests[tag];
    int          bank = int'(r.addr[1:0]);
    logic [63:0] expected;

    if (r.expect_data && r.rdata !== r.expected)
      fail($sformatf("%s read of %03h returned %016h, the test expects %016h",
                     port_name(r.port), r.addr, r.rdata, r.expected));
    if (bist_window[bank] && r.issue_edge >= bist_window_start[bank])
      return;
    if (!memory_known[r.addr])
      return;

    expected = with_faults(r.addr, memory_value[r.addr]);
    if (r.rdata === expected) begin
      memory_alternatives[r.addr].delete();
      return;
    end
    for (int k = 0; k < memory_alternatives[r.addr].size(); k++)
      if (r.rdata === with_faults(r.addr, memory_alternatives[r.addr][k])) begin
        memory_value[r.addr] = memory_alternatives[r.addr][k];
        memory_alternatives[r.addr].delete();
        return;
      end
    fail($sformatf("%s read of %03h (id %0d, issued at edge %0d) returned %016h, expected %016h",
                   port_name(r.port), r.addr, r.id, r.issue_edge, r.rdata, expected));
  endfunction

  // Scheduling model
  function automatic void model_reset();
    for (int p = 0; p < PORTS; p++) begin
      unit_queue[p].delete();
      order_list[p].delete();
      for (int b = 0; b < BANKS; b++)
        bank_queue[b][p].delete();
    end
    for (int b = 0; b < BANKS; b++)
      pointer[b] = 0;
  endfunction

  function automatic void model_stop();
    model_on = 1'b0;
    model_reset();
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < pending[p].size(); k++)
        if (requests[pending[p][k]].predicted_issue < 0)
          modelled[pending[p][k]] = 1'b0;
  endfunction

  function automatic void schedule_step();
    int candidate [PORTS];
    int candidate_bank [PORTS];
    bit queued [PORTS];
    bit issued_direct [PORTS];
    int occupancy [BANKS][PORTS];

    for (int b = 0; b < BANKS; b++)
      for (int p = 0; p < PORTS; p++)
        occupancy[b][p] = bank_queue[b][p].size();

    for (int p = 0; p < PORTS; p++) begin
      candidate[p] = -1;
      candidate_bank[p] = -1;
      queued[p] = 1'b0;
      issued_direct[p] = 1'b0;
      if (unit_queue[p].size() > 2)
        fail($sformatf("%s accepted a third request while its two-entry port buffer was full",
                       port_name(p)));
      if (order_list[p].size() > 0) begin
        candidate_bank[p] = order_list[p][0];
        candidate[p] = bank_queue[candidate_bank[p]][p][0];
        queued[p] = 1'b1;
      end else if (unit_queue[p].size() > 0) begin
        candidate[p] = unit_queue[p][0];
        candidate_bank[p] = int'(requests[candidate[p]].addr[1:0]);
      end
    end

    // Round robin per bank
    for (int b = 0; b < BANKS; b++) begin
      int granted = 0;
      bit write_granted = 1'b0;
      int first = -1;
      for (int i = 0; i < PORTS; i++) begin
        int p = (pointer[b] + i) % PORTS;
        bit write;
        if (candidate[p] < 0 || candidate_bank[p] != b)
          continue;
        write = requests[candidate[p]].write;
        if (granted >= 2 || (write && write_granted))
          continue;
        granted++;
        if (write)
          write_granted = 1'b1;
        if (first < 0)
          first = p;
        requests[candidate[p]].predicted_issue = edge_count + 1;
        if (queued[p]) begin
          void'(bank_queue[b][p].pop_front());
          void'(order_list[p].pop_front());
        end else begin
          void'(unit_queue[p].pop_front());
          issued_direct[p] = 1'b1;
        end
      end
      if (first >= 0)
        pointer[b] = (first + 1) % PORTS;
    end

    // Push the heads that did not issue
    for (int p = 0; p < PORTS; p++) begin
      int head;
      int bank;
      if (issued_direct[p] || unit_queue[p].size() == 0)
        continue;
      head = unit_queue[p][0];
      bank = int'(requests[head].addr[1:0]);
      if (occupancy[bank][p] < QUEUE_DEPTH) begin
        bank_queue[bank][p].push_back(head);
        order_list[p].push_back(bank);
        void'(unit_queue[p].pop_front());
      end
    end
  endfunction

  // Transfers and responses
  function automatic void accept(input int port);
    request_t r;
    int tag;
    r.port = port;
    r.write = current[port].write;
    r.addr = current[port].addr;
    r.wdata = current[port].wdata;
    r.id = current_id[port];
    r.exact = current[port].exact;
    r.max_latency = current[port].max_latency;
    r.measure = current[port].measure;
    r.expect_data = current[port].expect_data;
    r.expected = current[port].expected;
    r.accept_edge = edge_count;
    r.predicted_issue = -1;
    r.issue_edge = -1;
    r.latency = -1;
    r.droppable = core_reset_low;
    r.responded = 1'b0;
    r.rdata = '0;
    requests.push_back(r);
    tag = requests.size() - 1;
    modelled.push_back(model_on);
    pending[port].push_back(tag);
    if (model_on)
      unit_queue[port].push_back(tag);
    accepted_total++;
    accepted_port[port]++;
    have_item[port] = 1'b0;
    offering[port] = 1'b0;
  endfunction

  // A response sampled at edge e was issued at edge e - 7, whatever it waited. Writes of one edge
  // are applied before its reads, so a read issued with a write to its word expects the new data.
  function automatic void check_responses();
    int writes [$];
    int reads [$];
    int issue = edge_count + 1 - ISSUE_TO_RESPONSE;
    int bank_accesses [BANKS];
    int bank_writes [BANKS];

    for (int b = 0; b < BANKS; b++) begin
      bank_accesses[b] = 0;
      bank_writes[b] = 0;
    end

    for (int p = 0; p < PORTS; p++) begin
      int tag;
      if (!checks_on)
        continue;

      if (rsp_valid[p] !== 1'b1) begin
        if (rsp_id[p] !== '0 || rsp_rdata[p] !== '0)
          fail($sformatf("%s idle response carries id %h data %h", port_name(p), rsp_id[p],
                         rsp_rdata[p]));
        if (pending[p].size() > 0) begin
          tag = pending[p][0];
          if (!requests[tag].droppable && requests[tag].predicted_issue >= 0
              && requests[tag].predicted_issue + ISSUE_TO_RESPONSE <= edge_count + 1) begin
            fail($sformatf("%s response for id %0d (%s %03h, issued at edge %0d) is missing",
                           port_name(p), requests[tag].id, requests[tag].write ? "write" : "read",
                           requests[tag].addr, requests[tag].predicted_issue));
            void'(pending[p].pop_front());
          end
        end
        continue;
      end

      responses_port[p]++;
      if (core_reset_low && edges_since_fall >= 7) begin
        fail($sformatf("%s response %0d cycles into a core reset", port_name(p), edges_since_fall));
        continue;
      end
      if (pending[p].size() == 0) begin
        fail($sformatf("%s response (id %0d) with no request outstanding", port_name(p), rsp_id[p]));
        continue;
      end

      tag = pending[p].pop_front();
      requests[tag].responded = 1'b1;
      requests[tag].rdata = rsp_rdata[p];
      requests[tag].issue_edge = issue;
      requests[tag].latency = edge_count + 1 - requests[tag].accept_edge;

      if (rsp_id[p] !== requests[tag].id)
        fail($sformatf("%s response id %0d, expected %0d (%s %03h accepted at edge %0d)",
                       port_name(p), rsp_id[p], requests[tag].id,
                       requests[tag].write ? "write" : "read", requests[tag].addr,
                       requests[tag].accept_edge));
      if (requests[tag].latency < READ_LATENCY)
        fail($sformatf("%s id %0d answered after %0d cycles, below the pipeline length",
                       port_name(p), requests[tag].id, requests[tag].latency));
      if (requests[tag].exact && requests[tag].latency != READ_LATENCY)
        fail($sformatf("%s uncontended %s of %03h took %0d cycles", port_name(p),
                       requests[tag].write ? "write" : "read", requests[tag].addr,
                       requests[tag].latency));
      if (requests[tag].max_latency > 0 && requests[tag].latency > requests[tag].max_latency)
        fail($sformatf("%s %s of %03h took %0d cycles, bound %0d", port_name(p),
                       requests[tag].write ? "write" : "read", requests[tag].addr,
                       requests[tag].latency, requests[tag].max_latency));
      if (modelled[tag] && requests[tag].predicted_issue != issue)
        fail($sformatf("%s %s of %03h (id %0d, accepted at edge %0d) issued at edge %0d, the scheduling rules give %0d",
                       port_name(p), requests[tag].write ? "write" : "read", requests[tag].addr,
                       requests[tag].id, requests[tag].accept_edge, issue,
                       requests[tag].predicted_issue));
      if (requests[tag].latency > latency_max)
        latency_max = requests[tag].latency;
      if (requests[tag].measure)
        latency_samples.push_back(requests[tag].latency);

      bank_accesses[requests[tag].addr[1:0]]++;
      if (requests[tag].write) begin
        bank_writes[requests[tag].addr[1:0]]++;
        if (rsp_rdata[p] !== '0)
          fail($sformatf("%s write acknowledge carries data %016h", port_name(p), rsp_rdata[p]));
        writes.push_back(tag);
      end else begin
        reads.push_back(tag);
      end
    end

    for (int b = 0; b < BANKS; b++)
      if (bank_accesses[b] > 2 || bank_writes[b] > 1)
        fail($sformatf("bank %0d issued %0d accesses (%0d writes) at edge %0d", b,
                       bank_accesses[b], bank_writes[b], issue));

    foreach (writes[k])
      apply_write(writes[k]);
    foreach (reads[k])
      check_read(reads[k]);
  endfunction

  function automatic void check_ready();
    bit any_ready = 1'b0;
    for (int p = 0; p < PORTS; p++)
      any_ready |= (req_ready[p] === 1'b1);

    if (core_reset_low && edges_since_fall >= 6 && any_ready)
      fail($sformatf("req_ready still high %0d cycles after rst_n fell", edges_since_fall));

    if (awaiting_ready) begin
      if (any_ready) begin
        awaiting_ready = 1'b0;
        ready_release_edges = edges_since_rise;
        if (edges_since_rise < 5 || edges_since_rise > 8)
          fail($sformatf("req_ready rose %0d cycles after rst_n rose", edges_since_rise));
        for (int p = 0; p < PORTS; p++)
          if (req_ready[p] !== 1'b1)
            fail($sformatf("%s req_ready did not rise with the other ports after reset",
                           port_name(p)));
      end else if (edges_since_rise > 8) begin
        awaiting_ready = 1'b0;
        fail("req_ready still low 8 cycles after rst_n rose");
      end
    end
  endfunction

  // Drivers
  function automatic stimulus_t make_request(input bit write, input int bank, input int row);
    stimulus_t s;
    s.write = write;
    s.addr = {row[8:0], bank[1:0]};
    s.wdata = write ? random64() : '0;
    s.gap = 0;
    s.exact = 1'b0;
    s.max_latency = 0;
    s.measure = 1'b0;
    s.expect_data = 1'b0;
    s.expected = '0;
    return s;
  endfunction

  function automatic void add_traffic(input int port);
    int banks [$];
    stimulus_t s;
    for (int b = 0; b < BANKS; b++)
      if (traffic_banks[port][b])
        banks.push_back(b);
    if (banks.size() == 0)
      return;
    s = make_request(random_below(100) < traffic_write_percent, banks[random_below(banks.size())],
                     random_below(traffic_rows));
    if (random_below(100) < traffic_gap_percent)
      s.gap = 1 + random_below(traffic_gap_max);
    s.max_latency = traffic_max_latency;
    stimulus[port].push_back(s);
  endfunction

  function automatic void drive_idle(input int port);
    req_valid[port] = 1'b0;
    if (noise[port]) begin
      req_write[port] = random32() % 2 == 0;
      req_addr[port] = 11'(random32());
      req_wdata[port] = random64();
      req_id[port] = 4'(random32());
    end
  endfunction

  function automatic void drive();
    if (!driver_on)
      return;
    for (int p = 0; p < PORTS; p++) begin
      if (traffic_on[p] && stimulus[p].size() < 2)
        add_traffic(p);
      if (!have_item[p] && stimulus[p].size() > 0) begin
        current[p] = stimulus[p].pop_front();
        have_item[p] = 1'b1;
        gap_left[p] = current[p].gap;
        current_id[p] = next_id[p];
        next_id[p] = next_id[p] + 4'd1;
      end

      offering[p] = 1'b0;
      if (have_item[p] && gap_left[p] > 0) begin
        gap_left[p]--;
        drive_idle(p);
      end else if (have_item[p] && (ready_seen[p] || !noise[p])) begin
        req_valid[p] = 1'b1;
        req_write[p] = current[p].write;
        req_addr[p] = current[p].addr;
        req_wdata[p] = current[p].wdata;
        req_id[p] = current_id[p];
        offering[p] = 1'b1;
      end else if (have_item[p]) begin
        // A stalled request may be withdrawn or changed, since ready is low for this edge.
        drive_idle(p);
        req_valid[p] = random32() % 2 == 0;
      end else begin
        drive_idle(p);
      end
    end
  endfunction

  function automatic void core_tick();
    edge_count++;
    if (core_reset_low)
      edges_since_fall++;
    if (awaiting_ready)
      edges_since_rise++;

    for (int p = 0; p < PORTS; p++)
      if (offering[p] && ready_seen[p])
        accept(p);

    check_responses();
    if (model_on)
      schedule_step();
    if (checks_on)
      check_ready();

    for (int p = 0; p < PORTS; p++) begin
      bit ready_now = (req_ready[p] === 1'b1);
      if (checks_on && ready_seen[p] && !ready_now)
        ready_falls[p]++;
      if (checks_on && !ready_seen[p] && ready_now)
        ready_rises[p]++;
      ready_seen[p] = ready_now;
    end

    drive();
  endfunction

  // Everything in the core domain is sampled 1 ns after the rising edge, and tests act at 2 ns.
  always @(posedge clk) begin
    #1;
    core_tick();
  end

  // Register port monitor
  function automatic bit core_reset_excuse();
    return core_reset_low || (core_reset_rise >= 0.0 && $realtime - core_reset_rise < 20 * reg_period_ns);
  endfunction

  function automatic void reg_tick();
    bit ack_now = (reg_ack === 1'b1);
    if (reg_checks_on && rst_reg_n === 1'b1) begin
      if (ack_now && !reg_ack_prev && reg_req !== 1'b1)
        fail("reg_ack rose while reg_req was low");
      if (!ack_now && reg_ack_prev && reg_req === 1'b1 && !core_reset_excuse())
        fail("reg_ack fell while reg_req was still high");
      if (ack_now && reg_ack_prev && reg_rdata !== reg_rdata_prev)
        fail($sformatf("reg_rdata changed from %08h to %08h while reg_ack was high",
                       reg_rdata_prev, reg_rdata));
      if (core_reset_low && $realtime - core_reset_fall > 3 * reg_period_ns + 3 * period_ns && ack_now)
        fail("reg_ack high more than 3 clk_reg cycles and 3 clk cycles into a core reset");
    end
    if (!ack_now && reg_ack_prev)
      reg_ack_fall_time = last_reg_rise;
    reg_ack_prev = ack_now;
    reg_rdata_prev = reg_rdata;
  endfunction

  always @(posedge clk_reg) begin
    #1;
    reg_tick();
  end

  // Resets seen by the register port
  always @(negedge rst_n or negedge rst_reg_n)
    reg_after_reset = 1'b1;

  always @(posedge rst_n or posedge rst_reg_n)
    reg_release_time = $realtime + 3 * reg_period_ns;

  always @(reg_ack or reg_rdata)
    if (reg_checks_on && rst_reg_n === 1'b1 && $realtime != last_reg_rise)
      fail($sformatf("reg_ack or reg_rdata changed %0.3f ns after a clk_reg rising edge",
                     $realtime - last_reg_rise));

  // Core domain waits
  task automatic cycles(input int count);
    repeat (count) begin
      @(posedge clk);
      #2;
    end
  endtask

  function automatic bit traffic_idle();
    for (int p = 0; p < PORTS; p++)
      if (stimulus[p].size() > 0 || have_item[p] || pending[p].size() > 0)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_idle(input int timeout = 2000);
    int waited = 0;
    while (!traffic_idle()) begin
      cycles(1);
      if (++waited > timeout) begin
        for (int p = 0; p < PORTS; p++)
          if (pending[p].size() > 0 || stimulus[p].size() > 0 || have_item[p])
            fail($sformatf("%s still has %0d responses outstanding and %0d requests unsent",
                           port_name(p), pending[p].size(), stimulus[p].size() + have_item[p]));
        for (int p = 0; p < PORTS; p++) begin
          pending[p].delete();
          stimulus[p].delete();
          have_item[p] = 1'b0;
        end
        return;
      end
    end
  endtask

  task automatic traffic_stop(input int timeout = 3000);
    for (int p = 0; p < PORTS; p++)
      traffic_on[p] = 1'b0;
    wait_idle(timeout);
  endtask

  task automatic traffic_start(input int rows, input int write_percent, input int gap_percent,
                               input int max_latency);
    traffic_rows = rows;
    traffic_write_percent = write_percent;
    traffic_gap_percent = gap_percent;
    traffic_gap_max = 3;
    traffic_max_latency = max_latency;
    for (int p = 0; p < PORTS; p++) begin
      traffic_banks[p] = 4'hF;
      traffic_on[p] = 1'b1;
    end
  endtask

  // Core reset
  task automatic core_reset_assert();
    rst_n = 1'b0;
    core_reset_low = 1'b1;
    core_reset_fall = $realtime;
    edges_since_fall = 0;
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < pending[p].size(); k++)
        requests[pending[p][k]].droppable = 1'b1;
    fork
      begin
        #(3 * reg_period_ns + 3 * period_ns + 0.5);
        if (reg_checks_on && reg_ack !== 1'b0)
          fail("reg_ack still high 3 clk_reg cycles and 3 clk cycles after rst_n fell");
      end
    join_none
  endtask

  // Requests still outstanding are dropped, and a write among them may or may not have landed.
  function automatic void core_reset_release();
    rst_n = 1'b1;
    core_reset_low = 1'b0;
    core_reset_rise = $realtime;
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < pending[p].size(); k++) begin
        request_t r = requests[pending[p][k]];
        if (r.write && memory_known[r.addr])
          memory_alternatives[r.addr].push_back(r.wdata);
      end
      pending[p].delete();
    end
    for (int b = 0; b < BANKS; b++)
      if (bist_window[b]) begin
        bist_window[b] = 1'b0;
        forget_bank(b);
      end
    // The reset leaves the scheduler in a known state, also after an aborted BIST run.
    model_reset();
    model_on = checks_on;
    edges_since_rise = 0;
    awaiting_ready = checks_on;
  endfunction

  task automatic core_reset_pulse(input real length_ns);
    core_reset_assert();
    #(length_ns);
    core_reset_release();
  endtask

  // Register port master
  task automatic reg_sync();
    @(posedge clk_reg);
    #2;
  endtask

  task automatic reg_begin(input bit write, input logic [7:0] address, input logic [31:0] data);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    reg_req_time = $realtime;
  endtask

  // Handshake length
  // An acknowledge seen while a reset is low belongs to an access done before it, so it is not
  // timed. The register-port domain is taken to leave reset 3 clk_reg cycles after the later
  // release. An access raised soon after the last reg_ack fell also waits for that handshake
  // to clear.
  function automatic void check_ack_time();
    real   from = reg_req_time;
    real   limit = 5 * reg_period_ns + 4 * period_ns;
    string first = "";
    string detail;

    if (rst_n !== 1'b1 || rst_reg_n !== 1'b1)
      return;
    if (reg_release_time > from)
      from = reg_release_time;
    if (reg_after_reset) begin
      limit += 3 * reg_period_ns + 4 * period_ns;
      first = ", first access after a reset";
    end
    if (reg_ack_fall_time >= 0.0 && reg_req_time - reg_ack_fall_time < 4 * period_ns + 3 * reg_period_ns)
      limit += 4 * period_ns + 3 * reg_period_ns;
    detail = $sformatf("reg_req rose %0.1f ns after the last reg_ack fell%s",
                       reg_req_time - reg_ack_fall_time, first);
    if (last_reg_rise - from > limit + 0.01)
      fail($sformatf("reg_ack for register %02h rose %0.1f ns after reg_req or the release, limit %0.1f ns (%s)",
                     reg_addr, last_reg_rise - from, limit, detail));
    reg_after_reset = 1'b0;
  endfunction

  task automatic reg_complete(output logic [31:0] rdata, output bit acked, input int hold = 0,
                              input int timeout = 80);
    int waited = 0;
    acked = 1'b0;
    rdata = '0;
    while (!acked) begin
      reg_sync();
      if (master_abort)
        return;
      if (reg_ack === 1'b1) begin
        acked = 1'b1;
        rdata = reg_rdata;
        reg_ack_time = $realtime;
        check_ack_time();
      end else if (++waited > timeout) begin
        fail($sformatf("no reg_ack for register %02h", reg_addr));
        reg_req = 1'b0;
        return;
      end
    end
    repeat (hold) begin
      reg_sync();
      if (master_abort)
        return;
    end

    // Payload is free once reg_req is low
    reg_req = 1'b0;
    reg_write = random32() % 2 == 0;
    reg_addr = 8'(random32());
    reg_wdata = random32();
    waited = 0;
    while (1) begin
      reg_sync();
      if (master_abort || reg_ack === 1'b0)
        return;
      if (++waited > timeout) begin
        fail("reg_ack stayed high after reg_req fell");
        return;
      end
    end
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    bit acked;
    reg_sync();
    reg_begin(1'b0, address, random32());
    reg_complete(data, acked, random_below(3));
  endtask

  task automatic reg_write_word(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit acked;
    reg_sync();
    reg_begin(1'b1, address, data);
    reg_complete(unused, acked, random_below(3));
    if (address == REG_BIST_BACKGROUND && acked)
      background_value = data;
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] mask,
                            input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register %02h reads %08h, expected %08h (mask %08h)", what, address,
                     data, expected, mask));
  endtask

  task automatic check_reset_registers(input string what);
    reg_expect(REG_ID, '1, ID_VALUE, what);
    reg_expect(REG_BIST_CTRL, BIST_CTRL_MASK, BIST_CTRL_RESET, what);
    reg_expect(REG_BIST_STATUS, '1, '0, what);
    reg_expect(REG_BIST_CYCLES, '1, '0, what);
    reg_expect(REG_BIST_BACKGROUND, '1, '0, what);
    for (int e = 0; e < 8; e++)
      reg_expect(REG_MARCH_ELEMENT + 8'(e), MARCH_MASK, 32'(MARCH_C_MINUS[e]), what);
    reg_expect(REG_FAIL_LOG, '1, '0, what);
    reg_expect(REG_FAIL_LOG + 8'd15, '1, '0, what);
    background_value = '0;
  endtask

  // BIST
  logic [3:0] bist_banks;
  int         bist_accepted_at_start;
  bit         bist_model_was_idle;

  task automatic load_program(input logic [11:0] words [8]);
    for (int e = 0; e < 8; e++)
      reg_write_word(REG_MARCH_ELEMENT + 8'(e), 32'(words[e]));
  endtask

  task automatic bist_start(input logic [3:0] banks);
    reg_write_word(REG_BIST_CTRL, {24'd0, banks, 4'd0});
    bist_banks = banks;
    bist_model_was_idle = traffic_idle();
    bist_accepted_at_start = accepted_total;
    model_stop();
    for (int b = 0; b < BANKS; b++)
      if (banks[b]) begin
        bist_window[b] = 1'b1;
        bist_window_start[b] = edge_count;
      end
    reg_write_word(REG_BIST_CTRL, {24'd0, banks, 4'd1});
  endtask

  // Contents of the tested banks are undefined afterwards. With no traffic during the run the
  // scheduler state is unchanged, so the cycle model can take over again. The time-out is given
  // for the nominal clk and grows with a slower one.
  task automatic bist_wait(output logic [31:0] status, input real timeout_ns,
                           input real poll_ns = 2000.0);
    real started = $realtime;
    timeout_ns *= longest(1.0, period_ns / 13.333, 0.0);
    do begin
      #(poll_ns);
      reg_read(REG_BIST_STATUS, status);
      if ($realtime - started > timeout_ns) begin
        fail($sformatf("BIST not done after %0.0f ns, status %08h", timeout_ns, status));
        break;
      end
    end while (!status[STATUS_DONE] || status[STATUS_BUSY]);
    for (int b = 0; b < BANKS; b++)
      if (bist_banks[b] && bist_window[b]) begin
        bist_window[b] = 1'b0;
        forget_bank(b);
      end
    if (bist_model_was_idle && accepted_total == bist_accepted_at_start && traffic_idle())
      model_on = 1'b1;
  endtask

  task automatic read_fail_log(output logic [31:0] log_words [FAIL_LOG_DEPTH]);
    for (int k = 0; k < FAIL_LOG_DEPTH; k++)
      reg_read(REG_FAIL_LOG + 8'(k), log_words[k]);
  endtask

  task automatic check_fail_log(input logic [11:0] program_words [8], input logic [31:0] background,
                                input logic [3:0] banks, input logic [31:0] status,
                                input string what);
    fail_record_t records [$];
    logic [7:0]   macro_fail;
    logic [31:0]  log_words [FAIL_LOG_DEPTH];
    int           stored;

    expected_fail_log(program_words, background, banks, faults, records, macro_fail);
    stored = records.size() > FAIL_LOG_DEPTH ? FAIL_LOG_DEPTH : records.size();
    $display("%s: %0d failing reads expected, status %08h", what, records.size(), status);

    if (status[STATUS_FAIL] !== (records.size() > 0))
      fail($sformatf("%s: FAIL is %0d with %0d failing reads", what, status[STATUS_FAIL],
                     records.size()));
    if (int'(status[12:8]) != stored)
      fail($sformatf("%s: FAIL_COUNT %0d, expected %0d", what, status[12:8], stored));
    if (status[STATUS_OVERFLOW] !== (records.size() > FAIL_LOG_DEPTH))
      fail($sformatf("%s: OVERFLOW %0d with %0d failing reads", what, status[STATUS_OVERFLOW],
                     records.size()));
    if (status[23:16] !== macro_fail)
      fail($sformatf("%s: MACRO_FAIL %08b, expected %08b", what, status[23:16], macro_fail));

    read_fail_log(log_words);
    for (int k = 0; k < FAIL_LOG_DEPTH; k++) begin
      logic [31:0] expected = (k < stored) ? fail_log_word(records[k]) : '0;
      if (log_words[k] !== expected)
        fail($sformatf("%s: FAIL_LOG%0d reads %08h (%s), expected %08h (%s)", what, k,
                       log_words[k], fail_record_text(log_words[k]), expected,
                       fail_record_text(expected)));
    end
  endtask

  // Start-up
  function automatic void read_faults();
    string prefix;
    string path;
    int    row;
    int    bit_index;
    int    value;
    for (int k = 0; k < 4; k++) begin
      fault_t fault;
      prefix = (k == 0) ? "stuck" : $sformatf("stuck%0d", k);
      if (!$value$plusargs({prefix, "_path=%s"}, path))
        continue;
      row = 0;
      bit_index = 0;
      value = 0;
      void'($value$plusargs({prefix, "_row=%d"}, row));
      void'($value$plusargs({prefix, "_bit=%d"}, bit_index));
      void'($value$plusargs({prefix, "_value=%d"}, value));
      fault.bank = -1;
      fault.macro = -1;
      for (int i = 0; i + 6 < path.len(); i++)
        if (path.substr(i, i + 5) == "u_bank")
          fault.bank = int'(path[i + 6]) - 48;
      for (int i = 0; i + 6 < path.len(); i++)
        if (path.substr(i, i + 5) == "u_sram")
          fault.macro = int'(path[i + 6]) - 48;
      if (fault.bank < 0 || fault.bank > 3 || fault.macro < 0 || fault.macro > 1) begin
        fail($sformatf("cannot place the fault path %s", path));
        continue;
      end
      fault.row = row;
      fault.bit_index = bit_index;
      fault.value = value[0];
      faults.push_back(fault);
      $display("planted fault: bank %0d macro %0d row %0d bit %0d stuck at %0d", fault.bank,
               fault.macro, fault.row, fault.bit_index, fault.value);
    end
  endfunction

  function automatic void init_bench();
    errors = 0;
    edge_count = 0;
    checks_on = 1'b0;
    reg_checks_on = 1'b0;
    driver_on = 1'b0;
    model_on = 1'b0;
    accepted_total = 0;
    latency_max = 0;
    traffic_rows = 64;
    traffic_write_percent = 50;
    traffic_gap_percent = 0;
    traffic_gap_max = 3;
    traffic_max_latency = 0;
    core_reset_low = 1'b0;
    core_reset_fall = -1.0;
    core_reset_rise = -1.0;
    edges_since_fall = 0;
    edges_since_rise = 0;
    awaiting_ready = 1'b0;
    ready_release_edges = 0;
    master_abort = 1'b0;
    reg_req_time = 0.0;
    reg_ack_time = 0.0;
    reg_release_time = 0.0;
    reg_ack_fall_time = -1.0;
    reg_after_reset = 1'b0;
    reg_ack_prev = 1'b0;
    reg_rdata_prev = '0;
    background_value = '0;
    bist_banks = '0;
    for (int p = 0; p < PORTS; p++) begin
      have_item[p] = 1'b0;
      gap_left[p] = 0;
      offering[p] = 1'b0;
      ready_seen[p] = 1'b0;
      noise[p] = 1'b0;
      current_id[p] = '0;
      next_id[p] = '0;
      traffic_on[p] = 1'b0;
      traffic_banks[p] = 4'hF;
      accepted_port[p] = 0;
      responses_port[p] = 0;
      ready_falls[p] = 0;
      ready_rises[p] = 0;
      req_valid[p] = 1'b0;
      req_write[p] = 1'b0;
      req_addr[p] = '0;
      req_wdata[p] = '0;
      req_id[p] = '0;
    end
    for (int a = 0; a < WORDS; a++) begin
      memory_known[a] = 1'b0;
      memory_value[a] = '0;
    end
    for (int b = 0; b < BANKS; b++) begin
      bist_window[b] = 1'b0;
      bist_window_start[b] = 0;
    end
    model_reset();
  endfunction

  // The pins start high for a moment, so that flops with an asynchronous reset see a falling edge.
  task automatic power_on_reset(input real length_ns = 250.0);
    if (length_ns < both_reset_min())
      length_ns = both_reset_min();
    #(1.0);
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    core_reset_low = 1'b1;
    core_reset_fall = $realtime;
    edges_since_fall = 0;
    #(length_ns);
    rst_reg_n = 1'b1;
    core_reset_release();
    bring_up();
  endtask

  // Outputs are judged only once the reset has acted, because a netlist starts from random state.
  task automatic bring_up();
    int waited = 0;
    cycles(1);
    while (!(req_ready[0] === 1'b1 && req_ready[1] === 1'b1 && req_ready[2] === 1'b1
             && req_ready[3] === 1'b1)) begin
      cycles(1);
      if (++waited > 20) begin
        fail("req_ready low 20 cycles after reset");
        break;
      end
    end
    checks_on = 1'b1;
    driver_on = 1'b1;
    model_on = 1'b1;
    model_reset();
    sram_model_pkg::select_check_on = 1'b1;
    repeat (4) reg_sync();
    if (reg_ack !== 1'b0 || reg_rdata !== '0)
      fail($sformatf("register port after reset: reg_ack %b, reg_rdata %08h", reg_ack, reg_rdata));
    reg_ack_prev = 1'b0;
    reg_rdata_prev = reg_rdata;
    reg_checks_on = 1'b1;
  endtask

  task automatic finish_run();
    $display("FIGURE cycles %0d", edge_count);
    $display("%0d requests accepted, %0d errors", accepted_total, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  `include "smem_tb_tests.svh"

  initial begin
    real watchdog_ns;

    init_bench();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 13.333;
    if (!$value$plusargs("reg_period_ns=%f", reg_period_ns))
      reg_period_ns = 50.0;
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 32'h1234_5678;
    read_faults();

    // clk_reg runs free of clk, with a seed-dependent phase that is no multiple of either period
    if (!$value$plusargs("reg_phase_ns=%f", reg_phase_ns))
      reg_phase_ns = 3.71 + 4.13 * real'(seed % 11);
    $display("test %s, seed %0d, clk %0.3f ns, clk_reg %0.1f ns from %0.2f ns", test_name, seed,
             period_ns, reg_period_ns, reg_phase_ns);

    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(reg_phase_ns);
        forever begin
          clk_reg = 1'b1;
          last_reg_rise = $realtime;
          #(reg_period_ns / 2.0);
          clk_reg = 1'b0;
          #(reg_period_ns / 2.0);
        end
      end
    join_none

    case (test_name)
      "march":       watchdog_ns = 900_000.0;
      "march_fault": watchdog_ns = 1_500_000.0;
      "reset_transfer": watchdog_ns = 900_000.0;
      default:       watchdog_ns = 400_000.0;
    endcase
    watchdog_ns *= longest(1.0, period_ns / 13.333, reg_period_ns / 50.0);
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: %s still running after %0.0f ns", test_name, watchdog_ns));
        finish_run();
      end
    join_none

    if (test_name != "reset_both")
      power_on_reset();

    case (test_name)
      "workload":     test_workload();
      "latency":      test_latency();
      "contention":   test_contention();
      "fairness":     test_fairness();
      "same_row":     test_same_row();
      "regs":         test_regs();
      "march":        test_march();
      "march_fault":  test_march_fault();
      "bist_traffic": test_bist_traffic();
      "reset_core":   test_reset_core();
      "reset_reg":    test_reset_reg();
      "reset_both":   test_reset_both();
      "meet":         test_meet();
      "reset_transfer": test_reset_transfer();
      "reset_ack":    test_reset_ack();
      "reset_reg_cut": test_reset_reg_cut();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    wait_idle(500);
    finish_run();
  end

endmodule
