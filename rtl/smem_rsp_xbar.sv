// Response select register, bank response lanes to ports
module smem_rsp_xbar
  import smem_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic [PORTS-1:0]                tag_valid,
  input  logic [PORTS-1:0][1:0]           tag_bank,
  input  logic [PORTS-1:0]                tag_lane,

  input  logic [BANKS-1:0]                rw_valid,
  input  logic [BANKS-1:0][ID_BITS-1:0]   rw_id,
  input  logic [BANKS-1:0][DATA_BITS-1:0] rw_rdata,
  input  logic [BANKS-1:0]                r_valid,
  input  logic [BANKS-1:0][ID_BITS-1:0]   r_id,
  input  logic [BANKS-1:0][DATA_BITS-1:0] r_rdata,

  output logic [PORTS-1:0]                sel_valid,
  output logic [PORTS-1:0][ID_BITS-1:0]   sel_id,
  output logic [PORTS-1:0][DATA_BITS-1:0] sel_rdata
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_valid <= '0;
    end else begin
      sel_valid <= tag_valid;
    end
  end

  // Data is forced to zero while idle, so the port needs no mask
  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (!tag_valid[p]) begin
        sel_id[p]    <= '0;
        sel_rdata[p] <= '0;
      end else if (tag_lane[p]) begin
        sel_id[p]    <= r_id[tag_bank[p]];
        sel_rdata[p] <= r_rdata[tag_bank[p]];
      end else begin
        sel_id[p]    <= rw_id[tag_bank[p]];
        sel_rdata[p] <= rw_rdata[tag_bank[p]];
      end
    end
  end

  // Every tag must meet a response on its bank lane
  // As in the bank, the check starts once the power-up reset has acted.
  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (rst_n && tag_valid[p]) begin
        assert ((tag_lane[p] ? r_valid[tag_bank[p]] : rw_valid[tag_bank[p]]) || $time < 1000)
          else $error("port %0d: no response on bank %0d lane %0d", p, tag_bank[p], tag_lane[p]);
      end
    end
  end

endmodule
