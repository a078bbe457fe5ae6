// Self-checking testbench of one bank controller, every output in every cycle
`timescale 1ns/1ps

module smem_bank_tb;
  import smem_pkg::*;

  localparam int WORD_BITS = DATA_BITS / 2;
  localparam int ROWS = 1 << ROW_BITS;

  // A sample taken by the bank input register at edge E leaves the response
  // register at edge E+3, and a compare taken at edge E gives its record at E+1.
  localparam int RESPONSE_EDGES = 3;

  real  period_ns = 13.333;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [3:0] scan_in = '0;

  // Bank inputs
  logic [PORTS-1:0]           req_valid = '0;
  logic [PORTS-1:0]           req_write = '0;
  logic [PORTS*ROW_BITS-1:0]  req_row = '0;
  logic [PORTS*DATA_BITS-1:0] req_wdata = '0;
  logic [PORTS*ID_BITS-1:0]   req_id = '0;
  logic [PORTS-1:0]           req_issue = '0;
  logic                       bist_own = 1'b0;
  logic [TBUS_BITS-1:0]       tbus = '0;

  // Bank outputs
  logic                 rsp_rw_valid;
  logic [ID_BITS-1:0]   rsp_rw_id;
  logic [DATA_BITS-1:0] rsp_rw_rdata;
  logic                 rsp_r_valid;
  logic [ID_BITS-1:0]   rsp_r_id;
  logic [DATA_BITS-1:0] rsp_r_rdata;
  logic [FAIL_BITS-1:0] fail_rec;
  logic [3:0]           scan_out;

  smem_bank dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .req_valid    (req_valid),
    .req_write    (req_write),
    .req_row      (req_row),
    .req_wdata    (req_wdata),
    .req_id       (req_id),
    .req_issue    (req_issue),
    .bist_own     (bist_own),
    .tbus         (tbus),
    .rsp_rw_valid (rsp_rw_valid),
    .rsp_rw_id    (rsp_rw_id),
    .rsp_rw_rdata (rsp_rw_rdata),
    .rsp_r_valid  (rsp_r_valid),
    .rsp_r_id     (rsp_r_id),
    .rsp_r_rdata  (rsp_r_rdata),
    .fail_rec     (fail_rec),
    .scan_out     (scan_out)
  );

  typedef struct {
    bit                   write;
    logic [ROW_BITS-1:0]  row;
    logic [DATA_BITS-1:0] wdata;
    logic [ID_BITS-1:0]   id;
  } request_t;

  typedef struct {
    bit                   valid;
    logic [ID_BITS-1:0]   id;
    logic [DATA_BITS-1:0] rdata;
    bit                   any_data;
  } lane_t;

  // A loose cycle checks only the valid bits (first edge of a reset)
  typedef struct {
    lane_t                rw;
    lane_t                r;
    logic [FAIL_BITS-1:0] fail;
    bit                   loose;
  } outputs_t;

  typedef struct {
    bit                   macro;
    bit                   port;
    logic [ROW_BITS-1:0]  row;
    logic [WORD_BITS-1:0] value;
  } bist_read_t;

  // Reference model, memory per macro as the macros hold it
  request_t             queue [PORTS][$];
  logic [WORD_BITS-1:0] memory [2][ROWS];
  bit                   memory_known [2][ROWS];
  outputs_t             expected [int];
  bist_read_t           bist_reads [int];
  logic [ROW_BITS-1:0]  written_rows [int][$];
  bit                   owned;
  int                   own_change_edge = -10;
  bit                   reset_before;
  bit                   rst_n_sampled;
  int                   edge_count;
  bit                   checks_on;

  // Stimulus policy, applied to the pins by plan_inputs
  bit          hold_reset = 1'b1;
  bit          mode_test;
  bit          own_bank;
  bit          filling;
  int          fill_row;
  bit          functional;
  bit          draining;
  int          push_percent;
  int          issue_percent;
  int          write_percent;
  int          hot_rows;
  bit          two_reads;
  bit          noise;
  bit          bist_ops;
  int          op_percent;
  int          corrupt_percent;
  logic [ROW_BITS-1:0] bist_rows [$];

  // Run statistics
  int          errors;
  int          responses;
  int          forwards;
  int          full_queues;
  int          records;
  int          resets;
  int unsigned random_state;
  string       test_name;
  int          seed;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % unsigned'(limit));
  endfunction

  function automatic bit chance(input int percent);
    return random_below(100) < percent;
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30)
      $display("BENCH FAIL at %0.3f ns, edge %0d: %s", $realtime, edge_count, message);
  endfunction

  function automatic logic [WORD_BITS-1:0] row_mask(input logic [ROW_BITS-1:0] row);
    return {WORD_BITS{row[3] ^ row[0]}};
  endfunction

  function automatic logic [3:0] byte_lanes(input logic [WORD_BITS-1:0] difference);
    logic [3:0] lanes;
    for (int k = 0; k < 4; k++)
      lanes[k] = |difference[8*k +: 8];
    return lanes;
  endfunction

  function automatic outputs_t idle_outputs();
    outputs_t outputs;
    outputs.rw = '{valid: 1'b0, id: '0, rdata: '0, any_data: 1'b0};
    outputs.r = outputs.rw;
    outputs.fail = '0;
    outputs.loose = 1'b0;
    return outputs;
  endfunction

  function automatic outputs_t expected_at(input int edge_number);
    if (!expected.exists(edge_number))
      expected[edge_number] = idle_outputs();
    return expected[edge_number];
  endfunction

  function automatic bit row_known(input logic [ROW_BITS-1:0] row);
    return memory_known[0][row] && memory_known[1][row];
  endfunction

  function automatic logic [DATA_BITS-1:0] word_at(input logic [ROW_BITS-1:0] row);
    return {memory[1][row], memory[0][row]};
  endfunction

  function automatic void store_word(input logic [ROW_BITS-1:0] row, input logic [DATA_BITS-1:0] data);
    memory[0][row] = data[WORD_BITS-1:0];
    memory[1][row] = data[DATA_BITS-1:WORD_BITS];
    memory_known[0][row] = 1'b1;
    memory_known[1][row] = 1'b1;
  endfunction

  function automatic lane_t read_lane(input request_t request);
    lane_t lane;
    lane.valid = 1'b1;
    lane.id = request.id;
    lane.rdata = word_at(request.row);
    lane.any_data = !row_known(request.row);
    return lane;
  endfunction

  function automatic lane_t write_lane(input request_t request);
    lane_t lane;
    lane.valid = 1'b1;
    lane.id = request.id;
    lane.rdata = '0;
    lane.any_data = 1'b0;
    return lane;
  endfunction

  // Port rule and memory update for the accesses issued at one edge
  function automatic void issue_accesses(input int edge_number, input int ports [$], input request_t accesses [$]);
    outputs_t outputs = expected_at(edge_number + RESPONSE_EDGES);
    int write_index = -1;
    int reads [$];

    foreach (accesses[k]) begin
      if (accesses[k].write)
        write_index = k;
      else
        reads.push_back(k);
    end
    if (accesses.size() > 2 || reads.size() + (write_index >= 0) != accesses.size())
      fail("bench issued more than two accesses or two writes");

    if (write_index >= 0)
      outputs.rw = write_lane(accesses[write_index]);
    if (reads.size() == 2) begin
      // The lower-numbered port reads on R
      int lower = ports[reads[0]] < ports[reads[1]] ? reads[0] : reads[1];
      int upper = lower == reads[0] ? reads[1] : reads[0];
      outputs.r = read_lane(accesses[lower]);
      outputs.rw = read_lane(accesses[upper]);
    end else if (reads.size() == 1) begin
      outputs.r = read_lane(accesses[reads[0]]);
      if (write_index >= 0 && accesses[write_index].row == accesses[reads[0]].row) begin
        outputs.r.rdata = accesses[write_index].wdata;
        outputs.r.any_data = 1'b0;
        forwards++;
      end
    end
    expected[edge_number + RESPONSE_EDGES] = outputs;

    if (write_index >= 0) begin
      store_word(accesses[write_index].row, accesses[write_index].wdata);
      written_rows[edge_number].push_back(accesses[write_index].row);
    end
  endfunction

  // Reset at one edge: the sample is dropped, everything in flight loses its
  // response, and a write that was on its way may or may not have landed.
  function automatic void apply_reset(input int edge_number);
    outputs_t first = idle_outputs();
    first.loose = !reset_before;
    expected[edge_number] = first;
    for (int k = 1; k < RESPONSE_EDGES; k++)
      expected[edge_number + k] = idle_outputs();
    for (int p = 0; p < PORTS; p++)
      queue[p].delete();
    for (int k = edge_number - 2; k < edge_number; k++)
      if (written_rows.exists(k))
        foreach (written_rows[k][n]) begin
          memory_known[0][written_rows[k][n]] = 1'b0;
          memory_known[1][written_rows[k][n]] = 1'b0;
        end
    bist_reads.delete();
    owned = 1'b0;
  endfunction

  // Output check, 1 ns after each rising edge
  function automatic bit lane_matches(input lane_t lane, input logic valid, input logic [ID_BITS-1:0] id,
                                      input logic [DATA_BITS-1:0] rdata);
    return valid === lane.valid && id === lane.id && (lane.any_data || rdata === lane.rdata);
  endfunction

  function automatic void check_outputs();
    outputs_t want = expected_at(edge_count);
    expected.delete(edge_count);
    bist_reads.delete(edge_count - 4);
    written_rows.delete(edge_count - 4);
    if (!checks_on)
      return;

    if (want.loose) begin
      // Data registers have no reset, so only the valid bits are cleared at the first reset edge
      if (rsp_rw_valid !== 1'b0 || rsp_r_valid !== 1'b0 || fail_rec[FR_VALID] !== 1'b0)
        fail($sformatf("valid bits rw %b r %b fail %b at the first reset edge", rsp_rw_valid,
                       rsp_r_valid, fail_rec[FR_VALID]));
    end else begin
      if (!lane_matches(want.rw, rsp_rw_valid, rsp_rw_id, rsp_rw_rdata))
        fail($sformatf("RW lane valid %b id %h rdata %h, expected %b %h %h%s", rsp_rw_valid, rsp_rw_id,
                       rsp_rw_rdata, want.rw.valid, want.rw.id, want.rw.rdata,
                       want.rw.any_data ? " (any data)" : ""));
      if (!lane_matches(want.r, rsp_r_valid, rsp_r_id, rsp_r_rdata))
        fail($sformatf("R lane valid %b id %h rdata %h, expected %b %h %h%s", rsp_r_valid, rsp_r_id,
                       rsp_r_rdata, want.r.valid, want.r.id, want.r.rdata,
                       want.r.any_data ? " (any data)" : ""));
      if (fail_rec !== want.fail)
        fail($sformatf("fail_rec %h, expected %h", fail_rec, want.fail));
    end
    if (scan_out !== '0)
      fail($sformatf("scan_out %h", scan_out));
    responses += int'(rsp_rw_valid === 1'b1) + int'(rsp_r_valid === 1'b1);
    records += int'(fail_rec[FR_VALID] === 1'b1);
  endfunction

  // Functional stimulus for one sample, as the scheduler would send it
  function automatic logic [ROW_BITS-1:0] pick_row();
    if (hot_rows > 0 && chance(70))
      return ROW_BITS'(random_below(hot_rows));
    return ROW_BITS'(random32());
  endfunction

  function automatic void plan_functional(input int edge_number);
    request_t lane [PORTS];
    bit       lane_valid [PORTS];
    int       order [$];
    int       ports [$];
    request_t accesses [$];
    int       writes = 0;

    for (int p = 0; p < PORTS; p++) begin
      lane[p].write = chance(write_percent);
      lane[p].row = pick_row();
      lane[p].wdata = {random32(), random32()};
      lane[p].id = ID_BITS'(random32());
      lane_valid[p] = functional && queue[p].size() < QUEUE_DEPTH && chance(push_percent);
      if (two_reads)
        lane[p].write = 1'b0;
      if (queue[p].size() == QUEUE_DEPTH)
        full_queues++;
    end

    if (filling) begin
      int p = random_below(PORTS);
      lane[p] = '{write: 1'b1, row: ROW_BITS'(fill_row), wdata: {random32(), random32()}, id: ID_BITS'(random32())};
      for (int k = 0; k < PORTS; k++)
        lane_valid[k] = k == p;
      fill_row++;
    end

    // Candidates in random order, at most two granted and at most one write
    for (int p = 0; p < PORTS; p++)
      order.insert(random_below(order.size() + 1), p);
    foreach (order[k]) begin
      int p = order[k];
      request_t head;
      if (queue[p].size() > 0)
        head = queue[p][0];
      else if (lane_valid[p])
        head = lane[p];
      else
        continue;
      if (!(functional || draining || filling) || ports.size() == 2 || (head.write && writes > 0))
        continue;
      if (!two_reads && !filling && !chance(issue_percent))
        continue;
      ports.push_back(p);
      writes += int'(head.write);
    end

    for (int p = 0; p < PORTS; p++) begin
      bit issue = 1'b0;
      foreach (ports[k])
        if (ports[k] == p)
          issue = 1'b1;
      req_valid[p] = lane_valid[p];
      req_write[p] = lane[p].write;
      req_row[ROW_BITS*p +: ROW_BITS] = lane[p].row;
      req_wdata[DATA_BITS*p +: DATA_BITS] = lane[p].wdata;
      req_id[ID_BITS*p +: ID_BITS] = lane[p].id;
      req_issue[p] = issue;
    end

    // Queue model, pop and push in one step
    ports.sort();
    foreach (ports[k]) begin
      int p = ports[k];
      if (queue[p].size() > 0) begin
        accesses.push_back(queue[p].pop_front());
      end else begin
        accesses.push_back(lane[p]);
        lane_valid[p] = 1'b0;
      end
    end
    for (int p = 0; p < PORTS; p++)
      if (lane_valid[p])
        queue[p].push_back(lane[p]);
    if (ports.size() > 0)
      issue_accesses(edge_number, ports, accesses);
  endfunction

  // Test bus stimulus, as the engine would send it. The bank takes an operation
  // or compare only when its bist_own_q was already 1, so owned is that register.
  function automatic void plan_tbus(input int edge_number);
    logic [TBUS_BITS-1:0] bus = '0;

    if (bist_ops && chance(op_percent)) begin
      bit macro = random32() % 2 == 1;
      bit write = chance(40);
      logic [ROW_BITS-1:0] row = bist_rows.size() > 0 ? bist_rows[random_below(bist_rows.size())]
                                                     : ROW_BITS'(random32());
      if (!memory_known[macro][row])
        write = 1'b1;
      bus[TB_OP_VALID] = 1'b1;
      bus[TB_OP_WRITE] = write;
      bus[TB_OP_MACRO] = macro;
      bus[TB_OP_PORT] = random32() % 2 == 1;
      bus[TB_OP_ROW +: ROW_BITS] = row;
      bus[TB_OP_DATA +: WORD_BITS] = random32();
    end else if (noise && !owned) begin
      bus = {random32(), random32(), random32()};
    end

    // Compare part of the read two samples back
    if (bist_reads.exists(edge_number - 2) && owned) begin
      bist_read_t read = bist_reads[edge_number - 2];
      logic [WORD_BITS-1:0] value = read.value ^ row_mask(read.row);
      logic [WORD_BITS-1:0] flips = '0;
      if (chance(corrupt_percent))
        flips = WORD_BITS'(1) << random_below(WORD_BITS) | (chance(50) ? random32() & random32() : '0);
      bus[TB_CMP_VALID] = 1'b1;
      bus[TB_CMP_MACRO] = read.macro;
      bus[TB_CMP_PORT] = read.port;
      bus[TB_CMP_EXPECTED +: WORD_BITS] = value ^ flips;
      if (flips != '0) begin
        outputs_t outputs = expected_at(edge_number + 1);
        outputs.fail[FR_VALID] = 1'b1;
        outputs.fail[FR_MACRO] = read.macro;
        outputs.fail[FR_PORT] = read.port;
        outputs.fail[FR_ROW +: ROW_BITS] = read.row;
        outputs.fail[FR_LANES +: 4] = byte_lanes(flips);
        expected[edge_number + 1] = outputs;
      end
    end else if (!owned && noise) begin
      bus[TB_CMP_VALID] = random32() % 2 == 1;
    end else begin
      bus[TB_CMP_VALID] = 1'b0;
    end
    tbus = bus;

    // Operation taken by an owned bank
    if (bus[TB_OP_VALID] && owned) begin
      bit macro = bus[TB_OP_MACRO];
      logic [ROW_BITS-1:0] row = bus[TB_OP_ROW +: ROW_BITS];
      if (bus[TB_OP_WRITE]) begin
        memory[macro][row] = bus[TB_OP_DATA +: WORD_BITS] ^ row_mask(row);
        memory_known[macro][row] = 1'b1;
        written_rows[edge_number].push_back(row);
      end else begin
        bist_reads[edge_number] = '{macro: macro, port: bus[TB_OP_PORT], row: row, value: memory[macro][row]};
      end
    end
  endfunction

  // One sample: the pins for edge edge_number, and the model at that edge
  function automatic void plan_inputs(input int edge_number);
    bit reset_now;

    rst_n = !hold_reset;
    test_mode = mode_test;
    bist_own = own_bank;
    scan_in = 4'(random32());

    // In test mode the bank takes its reset from the pin, otherwise one edge later
    reset_now = test_mode ? !rst_n : !rst_n_sampled;

    // The macros must be idle at the edge where bist_own_q changes and at the
    // next one. The model checks the pins of an edge half a cycle after it,
    // while the flag set here is up, so the flag covers edge edge_number - 1.
    sram_model_pkg::idle_required = !reset_now && (edge_number == own_change_edge + 1
                                                   || edge_number == own_change_edge + 2);
    if (reset_now) begin
      apply_reset(edge_number);
      req_valid = '0;
      req_issue = '0;
      tbus = noise ? {random32(), random32(), random32()} : '0;
      resets += int'(!reset_before);
    end else begin
      plan_functional(edge_number);
      plan_tbus(edge_number);
      if (bist_own != owned)
        own_change_edge = edge_number;
      owned = bist_own;
    end
    reset_before = reset_now;
    rst_n_sampled = rst_n;
  endfunction

  // One clock cycle
  task automatic step();
    @(posedge clk);
    edge_count++;
    #1;
    check_outputs();
    #1;
    plan_inputs(edge_count + 1);
  endtask

  task automatic run_cycles(input int count);
    repeat (count)
      step();
  endtask

  function automatic bit queues_empty();
    for (int p = 0; p < PORTS; p++)
      if (queue[p].size() > 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // Ownership exchange: drain, two samples without issue, grant, operations, release
  task automatic take_bank();
    functional = 1'b0;
    draining = 1'b1;
    while (!queues_empty())
      step();
    draining = 1'b0;
    step();
    own_bank = 1'b1;
    step();
    bist_ops = 1'b1;
  endtask

  task automatic give_bank();
    bist_ops = 1'b0;
    run_cycles(4);
    own_bank = 1'b0;
    step();
    functional = 1'b1;
  endtask

  // The scheduler clears bist_own and the engine goes idle in the same reset
  task automatic reset_pulse(input int length);
    hold_reset = 1'b1;
    bist_ops = 1'b0;
    run_cycles(length);
    own_bank = 1'b0;
    draining = 1'b0;
    hold_reset = 1'b0;
  endtask

  // Every row written once, so that reads have known data
  task automatic fill_memory();
    filling = 1'b1;
    fill_row = 0;
    while (fill_row < ROWS)
      step();
    filling = 1'b0;
  endtask

  // Tests
  task automatic set_traffic(input int push, input int issue, input int writes, input int rows);
    functional = 1'b1;
    push_percent = push;
    issue_percent = issue;
    write_percent = writes;
    hot_rows = rows;
  endtask

  task automatic test_traffic();
    noise = 1'b1;
    set_traffic(60, 70, 50, 16);
    run_cycles(1500);

    // Queues fill to their depth, then drain
    set_traffic(90, 15, 40, 8);
    run_cycles(600);
    set_traffic(20, 95, 40, 8);
    run_cycles(400);

    // Same-row writes and reads for forwarding
    set_traffic(80, 90, 50, 2);
    run_cycles(800);

    // Two reads every cycle
    set_traffic(100, 100, 0, 32);
    two_reads = 1'b1;
    run_cycles(300);
    two_reads = 1'b0;

    set_traffic(50, 60, 30, 0);
    run_cycles(800);
    set_traffic(0, 100, 0, 0);
    run_cycles(100);
  endtask

  task automatic test_bist();
    noise = 1'b1;
    set_traffic(60, 70, 70, 24);
    run_cycles(600);

    for (int window = 0; window < 8; window++) begin
      bist_rows.delete();
      for (int k = 0; k < 6; k++)
        bist_rows.push_back(ROW_BITS'(window < 4 ? random_below(24) : random32()));
      op_percent = window % 2 == 0 ? 100 : 60;
      corrupt_percent = window == 0 ? 0 : 25;
      take_bank();
      run_cycles(200 + random_below(100));
      give_bank();

      // Functional reads see the physical data the BIST wrote
      set_traffic(70, 80, 30, 24);
      run_cycles(300);
    end
    set_traffic(0, 100, 0, 0);
    run_cycles(100);
  endtask

  task automatic test_reset();
    noise = 1'b1;
    for (int pulse = 0; pulse < 12; pulse++) begin
      mode_test = pulse % 4 == 3;
      set_traffic(80, 90, 40, 16);
      run_cycles(150 + random_below(50));
      two_reads = pulse % 2 == 0;
      run_cycles(6 + random_below(4));
      reset_pulse(2 + random_below(6));
      two_reads = 1'b0;
    end
    mode_test = 1'b0;

    // Reset in the middle of a BIST window
    for (int pulse = 0; pulse < 3; pulse++) begin
      set_traffic(70, 80, 50, 16);
      run_cycles(200);
      bist_rows.delete();
      for (int k = 0; k < 6; k++)
        bist_rows.push_back(ROW_BITS'(random_below(16)));
      op_percent = 90;
      corrupt_percent = 30;
      take_bank();
      run_cycles(40 + random_below(40));
      reset_pulse(3 + random_below(4));
      functional = 1'b1;
    end

    set_traffic(60, 70, 40, 16);
    run_cycles(400);
    set_traffic(0, 100, 0, 0);
    run_cycles(100);
  endtask

  initial begin
    int watchdog_cycles;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "traffic";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 13.333;
    random_state = 32'h6A09_E667 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 32'h1234_5678;
    $display("test %s, seed %0d, clk %0.3f ns", test_name, seed, period_ns);

    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
    join_none

    watchdog_cycles = 40_000;
    fork
      begin
        #(watchdog_cycles * period_ns);
        fail($sformatf("watchdog: %s still running after %0d cycles", test_name, watchdog_cycles));
        finish_run();
      end
    join_none

    // Power-on reset, checked once it has cleared the pipeline
    rst_n_sampled = 1'b0;
    reset_before = 1'b1;
    run_cycles(4);
    checks_on = 1'b1;
    sram_model_pkg::select_check_on = 1'b1;
    run_cycles(4);
    hold_reset = 1'b0;
    run_cycles(3);
    fill_memory();

    case (test_name)
      "traffic": test_traffic();
      "bist":    test_bist();
      "reset":   test_reset();
      default:   fail($sformatf("unknown test %s", test_name));
    endcase

    run_cycles(8);
    finish_run();
  end

  task automatic finish_run();
    $display("%0d cycles, %0d responses, %0d forwarded reads, %0d full queue cycles, %0d fail records, %0d resets",
             edge_count, responses, forwards, full_queues, records, resets);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

endmodule
