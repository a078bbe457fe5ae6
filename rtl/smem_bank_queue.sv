// Request queue of one port at one bank, and the issue selection of that port.
// Entries form a circular buffer, each written through its own clock gate and
// read through an AND-OR multiplexer. An issue takes the queue head when the
// queue holds a request and the lane otherwise, and a valid lane that does not
// issue directly is pushed (also in the cycle the head is popped).
module smem_bank_queue
  import smem_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 lane_valid,
  input  logic                 lane_issue,
  input  logic                 lane_write,
  input  logic [ROW_BITS-1:0]  lane_row,
  input  logic [DATA_BITS-1:0] lane_wdata,
  input  logic [ID_BITS-1:0]   lane_id,
  output logic                 issue_write,
  output logic [ROW_BITS-1:0]  issue_row,
  output logic [DATA_BITS-1:0] issue_wdata,
  output logic [ID_BITS-1:0]   issue_id
);

  localparam int ENTRY_BITS = 1 + ROW_BITS + DATA_BITS + ID_BITS;

  logic [QUEUE_DEPTH-1:0] read_select;
  logic [QUEUE_DEPTH-1:0] write_select;
  logic [COUNT_BITS-1:0]  count;
  logic                   empty;
  logic                   push;
  logic                   pop;
  logic [ENTRY_BITS-1:0]  lane_entry;
  logic [ENTRY_BITS-1:0]  head;
  logic [QUEUE_DEPTH-1:0][ENTRY_BITS-1:0] entries;

  // Push and pop
  assign empty = count == '0;
  assign pop = lane_issue && !empty;
  assign push = lane_valid && !(lane_issue && empty);

  // Pointers and occupancy
  // One-hot pointers, so each select bit drives only its own entry. A binary
  // read pointer would fan out to every entry bit on the path to the macro.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_select <= QUEUE_DEPTH'(1);
      write_select <= QUEUE_DEPTH'(1);
      count <= '0;
    end else begin
      if (pop) begin
        read_select <= {read_select[QUEUE_DEPTH-2:0], read_select[QUEUE_DEPTH-1]};
      end

      if (push) begin
        write_select <= {write_select[QUEUE_DEPTH-2:0], write_select[QUEUE_DEPTH-1]};
      end

      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // Entry storage
  assign lane_entry = {lane_write, lane_row, lane_id, lane_wdata};

  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] value;

    smem_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_select[index]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= lane_entry;
    end

    assign entries[index] = value;
  end

  // Issue selection
  always_comb begin
    head = '0;

    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      head |= {ENTRY_BITS{read_select[index]}} & entries[index];
    end
  end

  assign {issue_write, issue_row, issue_id, issue_wdata} = empty ? lane_entry : head;

endmodule
