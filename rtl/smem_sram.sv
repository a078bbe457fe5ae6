// One 512x32 macro with both ports
module smem_sram (
  input  logic        clk,
  input  logic        rw_select_n,
  input  logic        rw_write_n,
  input  logic [3:0]  rw_mask,
  input  logic [8:0]  rw_addr,
  input  logic [31:0] rw_wdata,
  output logic [31:0] rw_rdata,
  input  logic        r_select_n,
  input  logic [8:0]  r_addr,
  output logic [31:0] r_rdata
);

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (rw_select_n),
    .web0   (rw_write_n),
    .wmask0 (rw_mask),
    .addr0  (rw_addr),
    .din0   (rw_wdata),
    .dout0  (rw_rdata),
    .clk1   (clk),
    .csb1   (r_select_n),
    .addr1  (r_addr),
    .dout1  (r_rdata)
  );

endmodule
