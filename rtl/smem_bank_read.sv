// Read capture and response registers of one bank.
// Stage C records what was issued to the macros. Each capture register loads
// its macro output only in the cycle after a read on that macro port, because
// the macro does not hold its output otherwise. A read on R that met a write to
// its row in the same cycle returns the write data instead of the macro output.
module smem_bank_read
  import smem_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   rw_valid,
  input  logic                   rw_write,
  input  logic [ID_BITS-1:0]     rw_id,
  input  logic                   r_valid,
  input  logic [ID_BITS-1:0]     r_id,
  input  logic                   forward,
  input  logic [DATA_BITS-1:0]   forward_wdata,
  input  logic [1:0]             macro_rw_select_n,
  input  logic [1:0]             macro_rw_write_n,
  input  logic [1:0]             macro_r_select_n,
  input  logic [DATA_BITS-1:0]   macro_rw_rdata,
  input  logic [DATA_BITS-1:0]   macro_r_rdata,
  output logic [2*DATA_BITS-1:0] capture,
  output logic                   rsp_rw_valid,
  output logic [ID_BITS-1:0]     rsp_rw_id,
  output logic [DATA_BITS-1:0]   rsp_rw_rdata,
  output logic                   rsp_r_valid,
  output logic [ID_BITS-1:0]     rsp_r_id,
  output logic [DATA_BITS-1:0]   rsp_r_rdata
);

  localparam int WORD_BITS = DATA_BITS / 2;

  logic [3:0]                 macro_read;
  logic [3:0][WORD_BITS-1:0]  macro_rdata;
  logic                       rw_valid_c;
  logic                       rw_write_c;
  logic [ID_BITS-1:0]         rw_id_c;
  logic                       r_valid_c;
  logic [ID_BITS-1:0]         r_id_c;
  logic                       forward_c;
  logic                       forward_clk_c;
  logic [DATA_BITS-1:0]       forward_data_c;
  logic [3:0]                 capture_load_c;
  logic                       rw_valid_d;
  logic                       rw_write_d;
  logic [ID_BITS-1:0]         rw_id_d;
  logic                       r_valid_d;
  logic [ID_BITS-1:0]         r_id_d;
  logic                       forward_d;
  logic                       forward_clk_d;
  logic [DATA_BITS-1:0]       forward_data_d;
  logic [DATA_BITS-1:0]       rw_word;
  logic [DATA_BITS-1:0]       r_word;

  // Reads at the macro pins, index 2 * macro + port
  for (genvar macro = 0; macro < 2; macro++) begin : g_macro
    assign macro_read[2*macro] = !macro_rw_select_n[macro] && macro_rw_write_n[macro];
    assign macro_read[2*macro+1] = !macro_r_select_n[macro];
    assign macro_rdata[2*macro] = macro_rw_rdata[WORD_BITS*macro +: WORD_BITS];
    assign macro_rdata[2*macro+1] = macro_r_rdata[WORD_BITS*macro +: WORD_BITS];
  end

  // Stage C, control
  always_ff @(posedge clk) begin
    if (reset) begin
      rw_valid_c <= 1'b0;
      r_valid_c <= 1'b0;
      forward_c <= 1'b0;
      capture_load_c <= '0;
    end else begin
      rw_valid_c <= rw_valid;
      r_valid_c <= r_valid;
      forward_c <= forward;
      capture_load_c <= macro_read;
    end
  end

  // Stage C, metadata
  always_ff @(posedge clk) begin
    rw_write_c <= rw_write;
    rw_id_c <= rw_id;
    r_id_c <= r_id;
  end

  // Stage C, forwarded data
  smem_clock_gate u_forward_gate_c (
    .clk         (clk),
    .enable      (forward),
    .test_enable (scan_en),
    .gated_clk   (forward_clk_c)
  );

  always_ff @(posedge forward_clk_c) begin
    forward_data_c <= forward_wdata;
  end

  // Capture registers, straight from the macro outputs
  for (genvar index = 0; index < 4; index++) begin : g_capture
    logic                 capture_clk;
    logic [WORD_BITS-1:0] value;

    smem_clock_gate u_gate (
      .clk         (clk),
      .enable      (capture_load_c[index]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      value <= macro_rdata[index];
    end

    assign capture[WORD_BITS*index +: WORD_BITS] = value;
  end

  // Stage D, control
  always_ff @(posedge clk) begin
    if (reset) begin
      rw_valid_d <= 1'b0;
      r_valid_d <= 1'b0;
      forward_d <= 1'b0;
    end else begin
      rw_valid_d <= rw_valid_c;
      r_valid_d <= r_valid_c;
      forward_d <= forward_c;
    end
  end

  // Stage D, metadata
  always_ff @(posedge clk) begin
    rw_write_d <= rw_write_c;
    rw_id_d <= rw_id_c;
    r_id_d <= r_id_c;
  end

  // Stage D, forwarded data
  smem_clock_gate u_forward_gate_d (
    .clk         (clk),
    .enable      (forward_c),
    .test_enable (scan_en),
    .gated_clk   (forward_clk_d)
  );

  always_ff @(posedge forward_clk_d) begin
    forward_data_d <= forward_data_c;
  end

  // Response words, {macro 1, macro 0}
  assign rw_word = {capture[2*WORD_BITS +: WORD_BITS], capture[0 +: WORD_BITS]};
  assign r_word = {capture[3*WORD_BITS +: WORD_BITS], capture[WORD_BITS +: WORD_BITS]};

  // Response register, valid bits
  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_rw_valid <= 1'b0;
      rsp_r_valid <= 1'b0;
    end else begin
      rsp_rw_valid <= rw_valid_d;
      rsp_r_valid <= r_valid_d;
    end
  end

  // Response register, id and data
  always_ff @(posedge clk) begin
    rsp_rw_id <= rw_valid_d ? rw_id_d : '0;
    rsp_rw_rdata <= (rw_valid_d && !rw_write_d) ? rw_word : '0;
    rsp_r_id <= r_valid_d ? r_id_d : '0;

    if (!r_valid_d) begin
      rsp_r_rdata <= '0;
    end else if (forward_d) begin
      rsp_r_rdata <= forward_data_d;
    end else begin
      rsp_r_rdata <= r_word;
    end
  end

endmodule
