// Port unit: two-entry request skid buffer and the response output register.
// The head entry is offered to the scheduler every cycle and leaves when the
// scheduler returns head_pop in the same cycle. req_ready is registered and
// falls once both entries are held, so a pop arriving late never loses a request.
module smem_port
  import smem_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 req_valid,
  output logic                 req_ready,
  input  logic                 req_write,
  input  logic [ADDR_BITS-1:0] req_addr,
  input  logic [DATA_BITS-1:0] req_wdata,
  input  logic [ID_BITS-1:0]   req_id,

  output logic                 rsp_valid,
  output logic [ID_BITS-1:0]   rsp_id,
  output logic [DATA_BITS-1:0] rsp_rdata,

  output logic                 head_valid,
  output logic                 head_write,
  output logic [ADDR_BITS-1:0] head_addr,
  output logic [DATA_BITS-1:0] head_wdata,
  output logic [ID_BITS-1:0]   head_id,
  input  logic                 head_pop,

  input  logic                 sel_valid,
  input  logic [ID_BITS-1:0]   sel_id,
  input  logic [DATA_BITS-1:0] sel_rdata
);

  localparam int REQUEST_BITS = 1 + ADDR_BITS + DATA_BITS + ID_BITS;

  logic [1:0]              count;
  logic [1:0]              count_next;
  logic                    enabled;
  logic                    accept;
  logic                    head_load;
  logic                    skid_load;
  logic                    head_clk;
  logic                    skid_clk;
  logic [REQUEST_BITS-1:0] pin_request;
  logic [REQUEST_BITS-1:0] head_request;
  logic [REQUEST_BITS-1:0] skid_request;

  assign accept      = req_valid & req_ready;
  assign pin_request = {req_write, req_addr, req_wdata, req_id};

  // Occupancy
  always_comb begin
    count_next = count;
    if (accept && !head_pop) begin
      count_next = count + 2'd1;
    end else if (!accept && head_pop) begin
      count_next = count - 2'd1;
    end
  end

  // enabled holds req_ready low for one more cycle after reset, so the port
  // opens only once the banks and the scheduler are running.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count     <= 2'd0;
      enabled   <= 1'b0;
      req_ready <= 1'b0;
    end else begin
      count     <= count_next;
      enabled   <= 1'b1;
      req_ready <= enabled && count_next != 2'd2;
    end
  end

  // Entry loads
  assign head_load = (accept && (count == 2'd0 || head_pop)) || (head_pop && count == 2'd2);
  assign skid_load = accept && count == 2'd1 && !head_pop;

  smem_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  smem_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge head_clk) begin
    head_request <= (count == 2'd2) ? skid_request : pin_request;
  end

  always_ff @(posedge skid_clk) begin
    skid_request <= pin_request;
  end

  // Head to the scheduler
  assign head_valid = count != 2'd0;
  assign {head_write, head_addr, head_wdata, head_id} = head_request;

  // Response output register
  // The select register is already zero while idle, so id and rdata follow it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_id    <= '0;
      rsp_rdata <= '0;
    end else begin
      rsp_valid <= sel_valid;
      rsp_id    <= sel_id;
      rsp_rdata <= sel_rdata;
    end
  end

endmodule
