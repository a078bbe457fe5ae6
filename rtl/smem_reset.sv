// Reset synchronisers and the core reset pipeline
module smem_reset (
  input  logic clk,
  input  logic clk_reg,
  input  logic rst_n,
  input  logic rst_reg_n,
  input  logic test_mode,
  output logic bank_rst_n,
  output logic core_rst_n,
  output logic reg_rst_n
);

  logic sync_n;
  logic stage_a_n;
  logic stage_b_n;
  logic reg_sync_n;

  // Core synchroniser, assertion and release both on clk
  smem_sync u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (sync_n)
  );

  // Stage A drives the banks, which register it once more (stage B)
  always_ff @(posedge clk) begin
    stage_a_n <= sync_n;
    stage_b_n <= stage_a_n;
  end

  // clk_reg domain
  // rst_reg_n clears this pair at once and the synchronised core reset is
  // shifted in on clk_reg, so reg_ack only moves on clk_reg edges unless
  // rst_reg_n itself is asserted.
  smem_sync_clear u_reg_sync (
    .clk     (clk_reg),
    .clear_n (rst_reg_n),
    .d       (sync_n),
    .q       (reg_sync_n)
  );

  // Scan bypass
  assign bank_rst_n = test_mode ? rst_n : stage_a_n;
  assign core_rst_n = test_mode ? rst_n : stage_b_n;
  assign reg_rst_n  = test_mode ? rst_reg_n : reg_sync_n;

endmodule
