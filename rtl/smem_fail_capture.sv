// Fail capture: first 16 records, per-macro fail bits and overflow.
// The banks' records and the element number are registered first, beside the
// die center, because the banks sit up to a millimetre away. Records that
// arrive in one cycle are then taken in bank order 0 to 3. Only the banks of
// the run count, because every bank sees the broadcast compare part.
module smem_fail_capture
  import smem_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic                            clear,
  input  logic                            capture,
  input  logic [BANKS-1:0]                banks,
  input  logic [BANKS-1:0][FAIL_BITS-1:0] fail_rec,
  input  logic [2:0]                      element,

  output logic                            fail,
  output logic                            overflow,
  output logic [4:0]                      fail_count,
  output logic [2*BANKS-1:0]              macro_fail,
  output logic [15:0]                     log_valid,
  output logic [15:0][19:0]               log_record
);

  localparam int LOG_DEPTH = 16;

  logic [BANKS-1:0]                rec_valid;
  logic [BANKS-1:0][FAIL_BITS-1:0] rec;
  logic [2:0]                      rec_element;

  logic [BANKS-1:0]             arrived;
  logic [BANKS-1:0][4:0]        slot;
  logic [BANKS-1:0]             stored;
  logic [BANKS-1:0][19:0]       record;
  logic [4:0]                   count_next;
  logic                         lost;
  logic [2*BANKS-1:0]           macro_hit;

  // Input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        rec_valid[b] <= fail_rec[b][FR_VALID];
      end
    end
  end

  always_ff @(posedge clk) begin
    rec         <= fail_rec;
    rec_element <= element;
  end

  // Slot of each record
  always_comb begin
    logic [4:0] position;

    position   = fail_count;
    lost       = 1'b0;
    macro_hit  = '0;
    for (int b = 0; b < BANKS; b++) begin
      arrived[b] = capture && banks[b] && rec_valid[b];
      slot[b]    = position;
      stored[b]  = arrived[b] && position < 5'(LOG_DEPTH);
      record[b]  = {rec_element, 2'(b), rec[b][FR_LANES +: 4], rec[b][FR_ROW +: ROW_BITS],
                    rec[b][FR_PORT], rec[b][FR_MACRO]};
      if (arrived[b]) begin
        if (position < 5'(LOG_DEPTH)) begin
          position = position + 5'd1;
        end else begin
          lost = 1'b1;
        end
        macro_hit[2*b + int'(rec[b][FR_MACRO])] = 1'b1;
      end
    end
    count_next = position;
  end

  // Summary
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      fail       <= 1'b0;
      overflow   <= 1'b0;
      fail_count <= '0;
      macro_fail <= '0;
    end else begin
      fail       <= fail | (|arrived);
      overflow   <= overflow | lost;
      fail_count <= count_next;
      macro_fail <= macro_fail | macro_hit;
    end
  end

  // Log entries
  for (genvar i = 0; i < LOG_DEPTH; i++) begin : g_log
    logic        load;
    logic [19:0] data;
    logic        entry_clk;
    logic [19:0] entry_q;

    always_comb begin
      load = 1'b0;
      data = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (stored[b] && slot[b] == 5'(i)) begin
          load = 1'b1;
          data = data | record[b];
        end
      end
    end

    smem_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= data;
    end

    assign log_record[i] = entry_q;

    assign log_valid[i] = fail_count > 5'(i);
  end

endmodule
