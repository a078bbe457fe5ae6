// Scheduler: picks each port's oldest unissued request and arbitrates it per bank.
// A shadow of every bank queue (occupancy and write bit per entry) and an order
// list of bank numbers per port tell us which request each port must issue next.
// Per bank the candidates are taken round-robin from the bank's pointer, with at
// most two accesses and one write per cycle. The head pop back to the port units
// depends only on registered state, never on the arbitration, to keep that path short.
module smem_sched
  import smem_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // Port heads
  input  logic [PORTS-1:0]                    head_valid,
  input  logic [PORTS-1:0]                    head_write,
  input  logic [PORTS-1:0][ADDR_BITS-1:0]     head_addr,
  input  logic [PORTS-1:0][DATA_BITS-1:0]     head_wdata,
  input  logic [PORTS-1:0][ID_BITS-1:0]       head_id,
  output logic [PORTS-1:0]                    head_pop,

  // Bank request lanes
  output logic [BANKS-1:0][PORTS-1:0]         lane_valid,
  output logic [BANKS-1:0][PORTS-1:0]         lane_issue,
  output logic [PORTS-1:0]                    lane_write,
  output logic [PORTS-1:0][ROW_BITS-1:0]      lane_row,
  output logic [PORTS-1:0][DATA_BITS-1:0]     lane_wdata,
  output logic [PORTS-1:0][ID_BITS-1:0]       lane_id,
  output logic [BANKS-1:0]                    bist_own,

  // BIST ownership
  input  logic [BANKS-1:0]                    test_req,
  output logic [BANKS-1:0]                    test_gnt,

  // Response tags at the bank response stage
  output logic [PORTS-1:0]                    tag_valid,
  output logic [PORTS-1:0][1:0]               tag_bank,
  output logic [PORTS-1:0]                    tag_lane
);

  localparam int BANK_BITS   = $clog2(BANKS);
  localparam int ORDER_DEPTH = BANKS * QUEUE_DEPTH;
  localparam int ORDER_BITS  = $clog2(ORDER_DEPTH + 1);
  localparam int TAG_STAGES  = 5;

  // Scheduler state
  logic [PORTS-1:0][ORDER_DEPTH-1:0][BANK_BITS-1:0]  order;
  logic [PORTS-1:0][ORDER_BITS-1:0]                  order_count;
  logic [BANKS-1:0][PORTS-1:0][COUNT_BITS-1:0]       occupancy;
  logic [BANKS-1:0][PORTS-1:0][QUEUE_DEPTH-1:0]      shadow_write;
  logic [BANKS-1:0][BANK_BITS-1:0]                   pointer;
  logic [BANKS-1:0]                                  owned;
  logic [BANKS-1:0]                                  issued_last;

  // Candidates and grants
  logic [PORTS-1:0][BANK_BITS-1:0] head_bank;
  logic [PORTS-1:0]                queued;
  logic [PORTS-1:0]                cand_valid;
  logic [PORTS-1:0][BANK_BITS-1:0] cand_bank;
  logic [PORTS-1:0]                cand_write;
  logic [BANKS-1:0][PORTS-1:0]     full;
  logic [BANKS-1:0]                blocked;
  logic [BANKS-1:0][PORTS-1:0]     grant;
  logic [BANKS-1:0][BANK_BITS-1:0] pointer_next;
  logic [PORTS-1:0]                issue;
  logic [PORTS-1:0]                on_read_lane;
  logic [PORTS-1:0]                push;
  logic [PORTS-1:0]                pop;
  logic [BANKS-1:0][PORTS-1:0]     shadow_push;
  logic [BANKS-1:0][PORTS-1:0]     shadow_pop;

  // Bank status
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      blocked[b] = test_req[b] | owned[b];
      for (int p = 0; p < PORTS; p++) begin
        full[b][p] = occupancy[b][p] == COUNT_BITS'(QUEUE_DEPTH);
      end
    end
  end

  // Head pop and candidates
  // With an empty order list every queue of the port is empty, so the head
  // always leaves unless its bank is full or taken by the BIST engine.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      head_bank[p]  = head_addr[p][BANK_BITS-1:0];
      queued[p]     = order_count[p] != '0;
      head_pop[p]   = head_valid[p] && !full[head_bank[p]][p] && !blocked[head_bank[p]];
      cand_bank[p]  = queued[p] ? order[p][0] : head_bank[p];
      cand_write[p] = queued[p] ? shadow_write[order[p][0]][p][0] : head_write[p];
      cand_valid[p] = queued[p] || (head_valid[p] && !blocked[head_bank[p]]);
    end
  end

  // Round-robin arbitration per bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [1:0]           slots;
      logic                 write_taken;
      logic                 first_found;
      logic [BANK_BITS-1:0] port;

      slots           = 2'd0;
      write_taken     = 1'b0;
      first_found     = 1'b0;
      pointer_next[b] = pointer[b];
      grant[b]        = '0;
      for (int k = 0; k < PORTS; k++) begin
        port = pointer[b] + BANK_BITS'(k);
        if (cand_valid[port] && cand_bank[port] == BANK_BITS'(b) && slots != 2'd2 &&
            !(cand_write[port] && write_taken)) begin
          grant[b][port] = 1'b1;
          slots          = slots + 2'd1;
          write_taken    = write_taken | cand_write[port];
          if (!first_found) begin
            first_found     = 1'b1;
            pointer_next[b] = port + BANK_BITS'(1);
          end
        end
      end
    end
  end

  // Issue, push and response lane per port
  // A read takes the R lane unless a lower-numbered port's read won the same bank.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic lower_read;

      lower_read = 1'b0;
      for (int q = 0; q < p; q++) begin
        lower_read = lower_read | (grant[cand_bank[p]][q] & ~cand_write[q]);
      end
      issue[p]        = grant[cand_bank[p]][p];
      on_read_lane[p] = !cand_write[p] && !lower_read;
      pop[p]          = issue[p] && queued[p];
      push[p]         = head_pop[p] && !(issue[p] && !queued[p]);
    end

    for (int b = 0; b < BANKS; b++) begin
      for (int p = 0; p < PORTS; p++) begin
        shadow_push[b][p] = push[p] && head_bank[p] == BANK_BITS'(b);
        shadow_pop[b][p]  = grant[b][p] && queued[p];
      end
    end
  end

  // Lane valid and issue bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
      lane_issue <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        for (int p = 0; p < PORTS; p++) begin
          lane_valid[b][p] <= head_pop[p] && head_bank[p] == BANK_BITS'(b);
        end
      end
      lane_issue <= grant;
    end
  end

  // Lane payload, one register per port shared by the four banks
  for (genvar p = 0; p < PORTS; p++) begin : g_lane
    logic                 lane_clk;
    logic                 write_q;
    logic [ROW_BITS-1:0]  row_q;
    logic [DATA_BITS-1:0] wdata_q;
    logic [ID_BITS-1:0]   id_q;

    smem_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (head_pop[p]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      write_q <= head_write[p];
      row_q   <= head_addr[p][ADDR_BITS-1:BANK_BITS];
      wdata_q <= head_wdata[p];
      id_q    <= head_id[p];
    end

    assign lane_write[p] = write_q;
    assign lane_row[p]   = row_q;
    assign lane_wdata[p] = wdata_q;
    assign lane_id[p]    = id_q;
  end

  // Shadow occupancy and pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
      pointer   <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        for (int p = 0; p < PORTS; p++) begin
          occupancy[b][p] <= occupancy[b][p] + COUNT_BITS'(shadow_push[b][p]) - COUNT_BITS'(shadow_pop[b][p]);
        end
      end
      pointer <= pointer_next;
    end
  end

  // Shadow write bits, head at entry 0
  for (genvar b = 0; b < BANKS; b++) begin : g_shadow
    logic                                shadow_clk;
    logic [PORTS-1:0][QUEUE_DEPTH-1:0]   shadow_next;
    logic [PORTS-1:0][QUEUE_DEPTH-1:0]   shadow_q;

    always_comb begin
      for (int p = 0; p < PORTS; p++) begin
        logic [COUNT_BITS-1:0] tail;

        tail = occupancy[b][p] - COUNT_BITS'(shadow_pop[b][p]);
        for (int i = 0; i < QUEUE_DEPTH; i++) begin
          if (shadow_push[b][p] && tail == COUNT_BITS'(i)) begin
            shadow_next[p][i] = head_write[p];
          end else if (shadow_pop[b][p] && i < QUEUE_DEPTH - 1) begin
            shadow_next[p][i] = shadow_write[b][p][i + 1];
          end else begin
            shadow_next[p][i] = shadow_write[b][p][i];
          end
        end
      end
    end

    smem_clock_gate u_shadow_gate (
      .clk         (clk),
      .enable      (|shadow_push[b] || |shadow_pop[b]),
      .test_enable (scan_en),
      .gated_clk   (shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
      shadow_q <= shadow_next;
    end

    assign shadow_write[b] = shadow_q;
  end

  // Order lists, oldest bank number at entry 0
  for (genvar p = 0; p < PORTS; p++) begin : g_order
    logic                                  order_clk;
    logic [ORDER_BITS-1:0]                 tail;
    logic [ORDER_DEPTH-1:0][BANK_BITS-1:0] order_next;
    logic [ORDER_DEPTH-1:0][BANK_BITS-1:0] order_q;
    logic [ORDER_BITS-1:0]                 count_q;

    assign tail = count_q - ORDER_BITS'(pop[p]);

    always_comb begin
      for (int i = 0; i < ORDER_DEPTH; i++) begin
        if (push[p] && tail == ORDER_BITS'(i)) begin
          order_next[i] = head_bank[p];
        end else if (pop[p] && i < ORDER_DEPTH - 1) begin
          order_next[i] = order_q[i + 1];
        end else begin
          order_next[i] = order_q[i];
        end
      end
    end

    smem_clock_gate u_order_gate (
      .clk         (clk),
      .enable      (push[p] || pop[p]),
      .test_enable (scan_en),
      .gated_clk   (order_clk)
    );

    always_ff @(posedge order_clk) begin
      order_q <= order_next;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count_q <= '0;
      end else begin
        count_q <= count_q + ORDER_BITS'(push[p]) - ORDER_BITS'(pop[p]);
      end
    end

    assign order[p]       = order_q;
    assign order_count[p] = count_q;
  end

  // BIST ownership
  // The grant also waits for a cycle without issue before it, so the bank's
  // macros are deselected in the cycle before its bist_own_q rises.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owned       <= '0;
      issued_last <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (test_req[b] && !owned[b] && occupancy[b] == '0 && !(|grant[b]) && !issued_last[b]) begin
          owned[b] <= 1'b1;
        end else if (!test_req[b] && owned[b]) begin
          owned[b] <= 1'b0;
        end
        issued_last[b] <= |grant[b];
      end
    end
  end

  assign test_gnt = owned;
  assign bist_own = owned;

  // Response tag pipeline, issue to bank response register
  logic [TAG_STAGES-1:0][PORTS-1:0]                valid_pipe;
  logic [TAG_STAGES-1:0][PORTS-1:0][BANK_BITS-1:0] bank_pipe;
  logic [TAG_STAGES-1:0][PORTS-1:0]                lane_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[TAG_STAGES-2:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    bank_pipe <= {bank_pipe[TAG_STAGES-2:0], cand_bank};
    lane_pipe <= {lane_pipe[TAG_STAGES-2:0], on_read_lane};
  end

  assign tag_valid = valid_pipe[TAG_STAGES-1];
  assign tag_bank  = bank_pipe[TAG_STAGES-1];
  assign tag_lane  = lane_pipe[TAG_STAGES-1];

endmodule
