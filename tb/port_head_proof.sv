// Equivalence of the port unit with and without the extra head load, at its outputs
module sky130_fd_sc_hd__sdlclkp_4 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);
  logic open;
  always_latch
    if (!CLK)
      open = GATE || SCE;
  assign GCLK = CLK && open;
endmodule

module port_head_proof
  import smem_pkg::*;
(
  input logic                 rst_n,
  input logic                 req_valid,
  input logic                 req_write,
  input logic [ADDR_BITS-1:0] req_addr,
  input logic [DATA_BITS-1:0] req_wdata,
  input logic [ID_BITS-1:0]   req_id,
  input logic                 pop_wanted,
  input logic                 sel_valid,
  input logic [ID_BITS-1:0]   sel_id,
  input logic [DATA_BITS-1:0] sel_rdata
);

  (* gclk *) logic global_clock;
  logic clk = 1'b0;
  logic started = 1'b0;

  always_ff @(posedge global_clock) begin
    clk <= !clk;
  end

  // Inputs are registered at the falling clock edge, so they are stable at every rising edge
  logic                 rst_q = 1'b0;
  logic                 valid_q;
  logic                 write_q;
  logic [ADDR_BITS-1:0] addr_q;
  logic [DATA_BITS-1:0] wdata_q;
  logic [ID_BITS-1:0]   id_q;
  logic                 pop_q;
  logic                 sel_valid_q;
  logic [ID_BITS-1:0]   sel_id_q;
  logic [DATA_BITS-1:0] sel_rdata_q;

  always_ff @(posedge global_clock) begin
    if (clk) begin
      rst_q <= rst_n;
      valid_q <= req_valid;
      write_q <= req_write;
      addr_q <= req_addr;
      wdata_q <= req_wdata;
      id_q <= req_id;
      pop_q <= pop_wanted;
      sel_valid_q <= sel_valid;
      sel_id_q <= sel_id;
      sel_rdata_q <= sel_rdata;
    end
  end

  logic                 ready [2];
  logic                 rsp_valid [2];
  logic [ID_BITS-1:0]   rsp_id [2];
  logic [DATA_BITS-1:0] rsp_rdata [2];
  logic                 head_valid [2];
  logic                 head_write [2];
  logic [ADDR_BITS-1:0] head_addr [2];
  logic [DATA_BITS-1:0] head_wdata [2];
  logic [ID_BITS-1:0]   head_id [2];
  logic                 head_pop;

  // The scheduler pops only a valid head
  assign head_pop = pop_q && head_valid[0];

  smem_port u_original (
    .clk (clk), .rst_n (rst_q), .scan_en (1'b0),
    .req_valid (valid_q), .req_ready (ready[0]), .req_write (write_q), .req_addr (addr_q),
    .req_wdata (wdata_q), .req_id (id_q),
    .rsp_valid (rsp_valid[0]), .rsp_id (rsp_id[0]), .rsp_rdata (rsp_rdata[0]),
    .head_valid (head_valid[0]), .head_write (head_write[0]), .head_addr (head_addr[0]),
    .head_wdata (head_wdata[0]), .head_id (head_id[0]), .head_pop (head_pop),
    .sel_valid (sel_valid_q), .sel_id (sel_id_q), .sel_rdata (sel_rdata_q)
  );

  smem_port_mutant u_mutant (
    .clk (clk), .rst_n (rst_q), .scan_en (1'b0),
    .req_valid (valid_q), .req_ready (ready[1]), .req_write (write_q), .req_addr (addr_q),
    .req_wdata (wdata_q), .req_id (id_q),
    .rsp_valid (rsp_valid[1]), .rsp_id (rsp_id[1]), .rsp_rdata (rsp_rdata[1]),
    .head_valid (head_valid[1]), .head_write (head_write[1]), .head_addr (head_addr[1]),
    .head_wdata (head_wdata[1]), .head_id (head_id[1]), .head_pop (head_pop),
    .sel_valid (sel_valid_q), .sel_id (sel_id_q), .sel_rdata (sel_rdata_q)
  );

  // Checks start half a cycle after the first rising edge in reset
  always_ff @(posedge global_clock) begin
    if (clk && !rst_q)
      started <= 1'b1;
  end

  // Outputs after the first reset edge; head fields only where the scheduler reads them
  always_ff @(posedge global_clock) begin
    if (started) begin
      assert (ready[0] == ready[1]);
      assert (rsp_valid[0] == rsp_valid[1]);
      assert (rsp_id[0] == rsp_id[1]);
      assert (rsp_rdata[0] == rsp_rdata[1]);
      assert (head_valid[0] == head_valid[1]);
      if (head_valid[0]) begin
        assert (head_write[0] == head_write[1]);
        assert (head_addr[0] == head_addr[1]);
        assert (head_wdata[0] == head_wdata[1]);
        assert (head_id[0] == head_id[1]);
      end
    end
  end

endmodule
