// Register port, clk_reg side of the crossing.
// A request on the pins is held in registers without reset and passed to the
// core as a level. The core's acknowledge comes back through two flops, reg_rdata
// is loaded from the core's read-data register and reg_ack is raised. The
// crossing is idle again once the master has dropped reg_req and the core its ack.
module smem_reg_if (
  input  logic        clk_reg,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  output logic        req_to_core,
  output logic        hold_write,
  output logic [7:0]  hold_addr,
  output logic [31:0] hold_wdata,
  input  logic        ack_to_reg,
  input  logic [31:0] read_data
);

  logic ack_seen;
  logic idle;
  logic start;
  logic finish;
  logic hold_clk;
  logic rdata_clk;

  smem_sync u_ack_sync (
    .clk (clk_reg),
    .d   (ack_to_reg),
    .q   (ack_seen)
  );

  assign idle   = !req_to_core && !reg_ack && !ack_seen;
  assign finish = req_to_core && ack_seen && !reg_ack;

  // The hold registers have no reset, so they must not load during reset.
  assign start = idle && reg_req && rst_n;

  // Handshake
  always_ff @(posedge clk_reg or negedge rst_n) begin
    if (!rst_n) begin
      req_to_core <= 1'b0;
      reg_ack     <= 1'b0;
    end else if (start) begin
      req_to_core <= 1'b1;
    end else if (finish) begin
      reg_ack <= 1'b1;
    end else if (reg_ack && !reg_req) begin
      req_to_core <= 1'b0;
      reg_ack     <= 1'b0;
    end
  end

  // Hold registers
  smem_clock_gate u_hold_gate (
    .clk         (clk_reg),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_write <= reg_write;
    hold_addr  <= reg_addr;
    hold_wdata <= reg_wdata;
  end

  // Read data, stable in the core register while its ack is high
  // The gate is also open during reset, so that the clear is seen even when the
  // reset was already low at power-up and never showed a falling edge.
  smem_clock_gate u_rdata_gate (
    .clk         (clk_reg),
    .enable      (finish || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= read_data;
    end
  end

endmodule
