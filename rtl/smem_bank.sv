// Bank controller: two 512x32 macros used as one 512x64 bank, a request queue
// per port, and the bank's share of the memory BIST. Requests issue from the
// bank input register straight to the macro pins, their read data is captured
// one edge after the macro and leaves the response register one edge later.
// The bank's own copy of bist_own switches the macro pins to the test bus.
module smem_bank
  import smem_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [3:0]                 scan_in,
  input  logic [PORTS-1:0]           req_valid,
  input  logic [PORTS-1:0]           req_write,
  input  logic [PORTS*ROW_BITS-1:0]  req_row,
  input  logic [PORTS*DATA_BITS-1:0] req_wdata,
  input  logic [PORTS*ID_BITS-1:0]   req_id,
  input  logic [PORTS-1:0]           req_issue,
  input  logic                       bist_own,
  input  logic [TBUS_BITS-1:0]       tbus,
  output logic                       rsp_rw_valid,
  output logic [ID_BITS-1:0]         rsp_rw_id,
  output logic [DATA_BITS-1:0]       rsp_rw_rdata,
  output logic                       rsp_r_valid,
  output logic [ID_BITS-1:0]         rsp_r_id,
  output logic [DATA_BITS-1:0]       rsp_r_rdata,
  output logic [FAIL_BITS-1:0]       fail_rec,
  output logic [3:0]                 scan_out
);

  localparam int WORD_BITS = DATA_BITS / 2;

  logic                       rst_q;
  logic                       reset;
  logic [PORTS-1:0]           lane_valid;
  logic [PORTS-1:0]           lane_issue;
  logic                       bist_own_q;
  logic [PORTS-1:0]           issue_write;
  logic [PORTS*ROW_BITS-1:0]  issue_row;
  logic [PORTS*DATA_BITS-1:0] issue_wdata;
  logic [PORTS*ID_BITS-1:0]   issue_id;
  logic                       func_rw_select_n;
  logic                       func_rw_write_n;
  logic [ROW_BITS-1:0]        func_rw_addr;
  logic [DATA_BITS-1:0]       func_rw_wdata;
  logic                       func_r_select_n;
  logic [ROW_BITS-1:0]        func_r_addr;
  logic                       rw_valid;
  logic                       rw_write;
  logic [ID_BITS-1:0]         rw_id;
  logic                       r_valid;
  logic [ID_BITS-1:0]         r_id;
  logic                       forward;
  logic [1:0]                 bist_rw_select_n;
  logic                       bist_rw_write_n;
  logic [ROW_BITS-1:0]        bist_addr;
  logic [WORD_BITS-1:0]       bist_wdata;
  logic [1:0]                 bist_r_select_n;
  logic [1:0]                 macro_rw_select_n;
  logic [1:0]                 macro_rw_write_n;
  logic [1:0][ROW_BITS-1:0]   macro_rw_addr;
  logic [DATA_BITS-1:0]       macro_rw_wdata;
  logic [1:0]                 macro_r_select_n;
  logic [1:0][ROW_BITS-1:0]   macro_r_addr;
  logic [DATA_BITS-1:0]       macro_rw_rdata;
  logic [DATA_BITS-1:0]       macro_r_rdata;
  logic [2*DATA_BITS-1:0]     capture;
  logic                       macros_idle;
  logic                       own_change;
  logic                       own_changed;

  // Reset
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // In test mode the reset comes from the pin, so shifting never resets a flop
  assign reset = test_mode ? !rst_n : !rst_q;

  // Input register, control
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_valid <= '0;
      lane_issue <= '0;
      bist_own_q <= 1'b0;
    end else begin
      lane_valid <= req_valid;
      lane_issue <= req_issue;
      bist_own_q <= bist_own;
    end
  end

  // Request lanes
  for (genvar port = 0; port < PORTS; port++) begin : g_lane
    logic                 lane_clk;
    logic                 write_q;
    logic [ROW_BITS-1:0]  row_q;
    logic [DATA_BITS-1:0] wdata_q;
    logic [ID_BITS-1:0]   id_q;

    smem_clock_gate u_gate (
      .clk         (clk),
      .enable      (req_valid[port]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      write_q <= req_write[port];
      row_q <= req_row[ROW_BITS*port +: ROW_BITS];
      wdata_q <= req_wdata[DATA_BITS*port +: DATA_BITS];
      id_q <= req_id[ID_BITS*port +: ID_BITS];
    end

    smem_bank_queue u_queue (
      .clk         (clk),
      .reset       (reset),
      .scan_en     (scan_en),
      .lane_valid  (lane_valid[port]),
      .lane_issue  (lane_issue[port]),
      .lane_write  (write_q),
      .lane_row    (row_q),
      .lane_wdata  (wdata_q),
      .lane_id     (id_q),
      .issue_write (issue_write[port]),
      .issue_row   (issue_row[ROW_BITS*port +: ROW_BITS]),
      .issue_wdata (issue_wdata[DATA_BITS*port +: DATA_BITS]),
      .issue_id    (issue_id[ID_BITS*port +: ID_BITS])
    );
  end

  // Port rule
  smem_bank_issue u_issue (
    .issue       (lane_issue),
    .issue_write (issue_write),
    .issue_row   (issue_row),
    .issue_wdata (issue_wdata),
    .issue_id    (issue_id),
    .rw_select_n (func_rw_select_n),
    .rw_write_n  (func_rw_write_n),
    .rw_addr     (func_rw_addr),
    .rw_wdata    (func_rw_wdata),
    .r_select_n  (func_r_select_n),
    .r_addr      (func_r_addr),
    .rw_valid    (rw_valid),
    .rw_write    (rw_write),
    .rw_id       (rw_id),
    .r_valid     (r_valid),
    .r_id        (r_id),
    .forward     (forward)
  );

  // BIST interface
  smem_bank_bist u_bist (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .owned       (bist_own_q),
    .tbus        (tbus),
    .capture     (capture),
    .rw_select_n (bist_rw_select_n),
    .rw_write_n  (bist_rw_write_n),
    .addr        (bist_addr),
    .wdata       (bist_wdata),
    .r_select_n  (bist_r_select_n),
    .fail_rec    (fail_rec)
  );

  // Macro drive, one multiplexer leg per owner
  for (genvar macro = 0; macro < 2; macro++) begin : g_drive
    assign macro_rw_select_n[macro] = (bist_own_q ? bist_rw_select_n[macro] : func_rw_select_n) || scan_en;
    assign macro_rw_write_n[macro] = bist_own_q ? bist_rw_write_n : func_rw_write_n;
    assign macro_rw_addr[macro] = bist_own_q ? bist_addr : func_rw_addr;
    assign macro_rw_wdata[WORD_BITS*macro +: WORD_BITS] = bist_own_q ? bist_wdata : func_rw_wdata[WORD_BITS*macro +: WORD_BITS];
    assign macro_r_select_n[macro] = (bist_own_q ? bist_r_select_n[macro] : func_r_select_n) || scan_en;
    assign macro_r_addr[macro] = bist_own_q ? bist_addr : func_r_addr;
  end

  // Macros
  smem_sram u_sram0 (
    .clk         (clk),
    .rw_select_n (macro_rw_select_n[0]),
    .rw_write_n  (macro_rw_write_n[0]),
    .rw_mask     (4'b1111),
    .rw_addr     (macro_rw_addr[0]),
    .rw_wdata    (macro_rw_wdata[0 +: WORD_BITS]),
    .rw_rdata    (macro_rw_rdata[0 +: WORD_BITS]),
    .r_select_n  (macro_r_select_n[0]),
    .r_addr      (macro_r_addr[0]),
    .r_rdata     (macro_r_rdata[0 +: WORD_BITS])
  );

  smem_sram u_sram1 (
    .clk         (clk),
    .rw_select_n (macro_rw_select_n[1]),
    .rw_write_n  (macro_rw_write_n[1]),
    .rw_mask     (4'b1111),
    .rw_addr     (macro_rw_addr[1]),
    .rw_wdata    (macro_rw_wdata[WORD_BITS +: WORD_BITS]),
    .rw_rdata    (macro_rw_rdata[WORD_BITS +: WORD_BITS]),
    .r_select_n  (macro_r_select_n[1]),
    .r_addr      (macro_r_addr[1]),
    .r_rdata     (macro_r_rdata[WORD_BITS +: WORD_BITS])
  );

  // Capture and response
  smem_bank_read u_read (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .rw_valid          (rw_valid),
    .rw_write          (rw_write),
    .rw_id             (rw_id),
    .r_valid           (r_valid),
    .r_id              (r_id),
    .forward           (forward),
    .forward_wdata     (func_rw_wdata),
    .macro_rw_select_n (macro_rw_select_n),
    .macro_rw_write_n  (macro_rw_write_n),
    .macro_r_select_n  (macro_r_select_n),
    .macro_rw_rdata    (macro_rw_rdata),
    .macro_r_rdata     (macro_r_rdata),
    .capture           (capture),
    .rsp_rw_valid      (rsp_rw_valid),
    .rsp_rw_id         (rsp_rw_id),
    .rsp_rw_rdata      (rsp_rw_rdata),
    .rsp_r_valid       (rsp_r_valid),
    .rsp_r_id          (rsp_r_id),
    .rsp_r_rdata       (rsp_r_rdata)
  );

  // Scan chains are inserted by the flow
  assign scan_out = '0;

  // Idle macro cycle around an ownership change
  assign macros_idle = &{macro_rw_select_n, macro_r_select_n};
  assign own_change = !reset && bist_own != bist_own_q;

  // The check starts after the first microsecond. Before the power-up reset has
  // reached the bank, a simulation that starts from random or all-ones state
  // holds states that no reset sequence leads to.
  always_ff @(posedge clk) begin
    own_changed <= own_change;

    if (own_change) begin
      assert (macros_idle || $time < 1000) else $error("smem_bank: macro selected in the cycle before bist_own_q changes");
    end

    if (own_changed && !reset) begin
      assert (macros_idle || $time < 1000) else $error("smem_bank: macro selected in the cycle after bist_own_q changes");
    end
  end

endmodule
