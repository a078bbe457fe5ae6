// Port rule and functional macro drive of one bank.
// A write takes the RW port and a lone read the R port. With two reads, the
// lower-numbered port reads on R and the other on RW. A read on R of the row
// written on RW in the same cycle is flagged for forwarding.
module smem_bank_issue
  import smem_pkg::*;
(
  input  logic [PORTS-1:0]           issue,
  input  logic [PORTS-1:0]           issue_write,
  input  logic [PORTS*ROW_BITS-1:0]  issue_row,
  input  logic [PORTS*DATA_BITS-1:0] issue_wdata,
  input  logic [PORTS*ID_BITS-1:0]   issue_id,
  output logic                       rw_select_n,
  output logic                       rw_write_n,
  output logic [ROW_BITS-1:0]        rw_addr,
  output logic [DATA_BITS-1:0]       rw_wdata,
  output logic                       r_select_n,
  output logic [ROW_BITS-1:0]        r_addr,
  output logic                       rw_valid,
  output logic                       rw_write,
  output logic [ID_BITS-1:0]         rw_id,
  output logic                       r_valid,
  output logic [ID_BITS-1:0]         r_id,
  output logic                       forward
);

  logic [PORTS-1:0] read;
  logic [PORTS-1:0] lower_read;
  logic [PORTS-1:0] rw_pick;
  logic [PORTS-1:0] r_pick;
  logic [PORTS-1:0] write_pick;

  // Port rule per lane
  for (genvar port = 0; port < PORTS; port++) begin : g_lane
    assign read[port] = issue[port] && !issue_write[port];

    if (port == 0) begin : g_first
      assign lower_read[port] = 1'b0;
    end else begin : g_other
      assign lower_read[port] = |read[port-1:0];
    end

    assign write_pick[port] = issue[port] && issue_write[port];
    assign rw_pick[port] = write_pick[port] || (read[port] && lower_read[port]);
    assign r_pick[port] = read[port] && !lower_read[port];
  end

  // Lane select onto the macro ports
  always_comb begin
    rw_addr = '0;
    rw_wdata = '0;
    rw_id = '0;
    r_addr = '0;
    r_id = '0;

    for (int port = 0; port < PORTS; port++) begin
      rw_addr |= {ROW_BITS{rw_pick[port]}} & issue_row[ROW_BITS*port +: ROW_BITS];
      rw_wdata |= {DATA_BITS{write_pick[port]}} & issue_wdata[DATA_BITS*port +: DATA_BITS];
      rw_id |= {ID_BITS{rw_pick[port]}} & issue_id[ID_BITS*port +: ID_BITS];
      r_addr |= {ROW_BITS{r_pick[port]}} & issue_row[ROW_BITS*port +: ROW_BITS];
      r_id |= {ID_BITS{r_pick[port]}} & issue_id[ID_BITS*port +: ID_BITS];
    end
  end

  // Macro controls
  assign rw_valid = |rw_pick;
  assign rw_write = |write_pick;
  assign r_valid = |r_pick;
  assign rw_select_n = !rw_valid;
  assign rw_write_n = !rw_write;
  assign r_select_n = !r_valid;

  // Same-row write and read
  // Rows are compared lane against lane, in parallel with the port rule.
  always_comb begin
    forward = 1'b0;

    for (int first = 0; first < PORTS; first++) begin
      for (int second = 0; second < PORTS; second++) begin
        if (second > first && issue_row[ROW_BITS*first +: ROW_BITS] == issue_row[ROW_BITS*second +: ROW_BITS]) begin
          forward |= (write_pick[first] && r_pick[second]) || (write_pick[second] && r_pick[first]);
        end
      end
    end
  end

endmodule
