// BIST interface of one bank.
// The test bus is registered here and an operation drives the BIST leg of the
// macro drive multiplexer. Data is inverted on rows where row[3] ^ row[0] is 1,
// so a solid logical background lands as a physical checkerboard. All four
// capture registers are compared with the mapped expected data, and the one
// named by the compare part gives the fail record.
module smem_bank_bist
  import smem_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   owned,
  input  logic [TBUS_BITS-1:0]   tbus,
  input  logic [2*DATA_BITS-1:0] capture,
  output logic [1:0]             rw_select_n,
  output logic                   rw_write_n,
  output logic [ROW_BITS-1:0]    addr,
  output logic [DATA_BITS/2-1:0] wdata,
  output logic [1:0]             r_select_n,
  output logic [FAIL_BITS-1:0]   fail_rec
);

  localparam int WORD_BITS = DATA_BITS / 2;

  logic                 op_clk;
  logic                 op_valid;
  logic                 op_write;
  logic                 op_macro;
  logic                 op_port;
  logic [ROW_BITS-1:0]  op_row;
  logic [WORD_BITS-1:0] op_data;
  logic                 compare_clk;
  logic                 cmp_valid;
  logic                 cmp_macro;
  logic                 cmp_port;
  logic [WORD_BITS-1:0] cmp_expected;
  logic [ROW_BITS-1:0]  read_row_c;
  logic [ROW_BITS-1:0]  read_row_d;
  logic [WORD_BITS-1:0] expected;
  logic [3:0][3:0]      byte_mismatch;
  logic [3:0]           selected_mismatch;
  logic                 failure;
  logic                 fail_valid;
  logic                 fail_macro;
  logic                 fail_port;
  logic [ROW_BITS-1:0]  fail_row;
  logic [3:0]           fail_lanes;

  // Test bus register, valid bits
  // A bank that the engine does not own ignores the broadcast, so it neither
  // drives its macros nor reports records for another bank's run.
  always_ff @(posedge clk) begin
    if (reset) begin
      op_valid <= 1'b0;
      cmp_valid <= 1'b0;
    end else begin
      op_valid <= tbus[TB_OP_VALID] && owned;
      cmp_valid <= tbus[TB_CMP_VALID] && owned;
    end
  end

  // Test bus register, operation part
  smem_clock_gate u_op_gate (
    .clk         (clk),
    .enable      (tbus[TB_OP_VALID]),
    .test_enable (scan_en),
    .gated_clk   (op_clk)
  );

  always_ff @(posedge op_clk) begin
    op_write <= tbus[TB_OP_WRITE];
    op_macro <= tbus[TB_OP_MACRO];
    op_port <= tbus[TB_OP_PORT];
    op_row <= tbus[TB_OP_ROW +: ROW_BITS];
    op_data <= tbus[TB_OP_DATA +: WORD_BITS];
  end

  // Test bus register, compare part
  smem_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (tbus[TB_CMP_VALID]),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    cmp_macro <= tbus[TB_CMP_MACRO];
    cmp_port <= tbus[TB_CMP_PORT];
    cmp_expected <= tbus[TB_CMP_EXPECTED +: WORD_BITS];
  end

  // Macro drive, BIST leg
  for (genvar macro = 0; macro < 2; macro++) begin : g_macro
    assign rw_select_n[macro] = !(op_valid && op_macro == 1'(macro) && (op_write || !op_port));
    assign r_select_n[macro] = !(op_valid && op_macro == 1'(macro) && !op_write && op_port);
  end

  assign rw_write_n = !op_write;
  assign addr = op_row;
  assign wdata = op_data ^ {WORD_BITS{op_row[3] ^ op_row[0]}};

  // Row of the read, up to the compare
  always_ff @(posedge clk) begin
    read_row_c <= op_row;
    read_row_d <= read_row_c;
  end

  // Comparators, one per macro port
  assign expected = cmp_expected ^ {WORD_BITS{read_row_d[3] ^ read_row_d[0]}};

  for (genvar index = 0; index < 4; index++) begin : g_compare
    for (genvar lane = 0; lane < 4; lane++) begin : g_byte
      assign byte_mismatch[index][lane] = |(capture[WORD_BITS*index + 8*lane +: 8] ^ expected[8*lane +: 8]);
    end
  end

  assign selected_mismatch = byte_mismatch[{cmp_macro, cmp_port}];
  assign failure = cmp_valid && selected_mismatch != '0;

  // Fail record
  always_ff @(posedge clk) begin
    if (reset) begin
      fail_valid <= 1'b0;
    end else begin
      fail_valid <= failure;
    end
  end

  always_ff @(posedge clk) begin
    fail_macro <= failure && cmp_macro;
    fail_port <= failure && cmp_port;
    fail_row <= failure ? read_row_d : '0;
    fail_lanes <= failure ? selected_mismatch : '0;
  end

  assign fail_rec[FR_VALID] = fail_valid;
  assign fail_rec[FR_MACRO] = fail_macro;
  assign fail_rec[FR_PORT] = fail_port;
  assign fail_rec[FR_ROW +: ROW_BITS] = fail_row;
  assign fail_rec[FR_LANES +: 4] = fail_lanes;

endmodule
