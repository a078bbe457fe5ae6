// Register file, core side of the register-port crossing.
// The request level from clk_reg is synchronised and each access is done once,
// in the cycle the synchronised request is first seen. The hold registers on the
// clk_reg side are stable for the whole access, so they are read directly.
module smem_regs
  import smem_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Crossing
  input  logic                   req_to_core,
  input  logic                   hold_write,
  input  logic [7:0]             hold_addr,
  input  logic [31:0]            hold_wdata,
  output logic                   ack_to_reg,
  output logic [31:0]            read_data,

  // BIST set-up
  output logic                   start,
  output logic [BANKS-1:0]       start_banks,
  output logic [BANKS-1:0]       bist_banks,
  output logic [31:0]            background,
  output logic [7:0][11:0]       march,

  // BIST status
  input  logic                   busy,
  input  logic                   done,
  input  logic [15:0]            cycles,
  input  logic                   fail,
  input  logic                   overflow,
  input  logic [4:0]             fail_count,
  input  logic [2*BANKS-1:0]     macro_fail,
  input  logic [15:0]            log_valid,
  input  logic [15:0][19:0]      log_record
);

  logic        req_seen;
  logic        access;
  logic        write_enable;
  logic [31:0] read_value;
  logic        rdata_clk;

  smem_sync u_req_sync (
    .clk (clk),
    .d   (req_to_core),
    .q   (req_seen)
  );

  // One access per request level
  // No access while the core is in reset. ack_to_reg is held at 0 then, while a
  // request level that was seen before the reset can still be 1, and the
  // read-data register must keep the word that an acknowledge already crossing
  // brings to the clk_reg side.
  assign access = req_seen && !ack_to_reg && rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_to_reg <= 1'b0;
    end else begin
      ack_to_reg <= req_seen;
    end
  end

  // Set-up writes are ignored while a run is busy
  assign write_enable = access && hold_write && !busy;
  assign start        = write_enable && hold_addr == REG_BIST_CTRL && hold_wdata[0];
  assign start_banks  = hold_wdata[7:4];

  // Set-up registers
  // Each gate is also open during reset so that the reset values load.
  logic ctrl_clk;

  smem_clock_gate u_ctrl_gate (
    .clk         (clk),
    .enable      (!rst_n || (write_enable && hold_addr == REG_BIST_CTRL)),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) begin
      bist_banks <= '1;
    end else begin
      bist_banks <= hold_wdata[7:4];
    end
  end

  logic background_clk;

  smem_clock_gate u_background_gate (
    .clk         (clk),
    .enable      (!rst_n || (write_enable && hold_addr == REG_BACKGROUND)),
    .test_enable (scan_en),
    .gated_clk   (background_clk)
  );

  always_ff @(posedge background_clk) begin
    if (!rst_n) begin
      background <= '0;
    end else begin
      background <= hold_wdata;
    end
  end

  for (genvar e = 0; e < 8; e++) begin : g_march
    logic        march_clk;
    logic [11:0] element_q;

    smem_clock_gate u_march_gate (
      .clk         (clk),
      .enable      (!rst_n || (write_enable && hold_addr == REG_MARCH_BASE + 8'(e))),
      .test_enable (scan_en),
      .gated_clk   (march_clk)
    );

    always_ff @(posedge march_clk) begin
      if (!rst_n) begin
        element_q <= march_reset(e);
      end else begin
        element_q <= hold_wdata[11:0];
      end
    end

    assign march[e] = element_q;
  end

  // Revision straps
  // ID[7:0] comes from one tie cell a bit, so that a respin on the metal
  // layers can mark itself by moving that bit's wire from LO to HI or back.
  logic [7:0] revision;

  for (genvar b = 0; b < 8; b++) begin : g_revision
    if (ID_VALUE[b]) begin : g_high
      sky130_fd_sc_hd__conb_1 u_strap (
        .HI (revision[b]),
        .LO ()
      );
    end else begin : g_low
      sky130_fd_sc_hd__conb_1 u_strap (
        .HI (),
        .LO (revision[b])
      );
    end
  end

  // Read multiplexer
  always_comb begin
    read_value = '0;
    if (hold_addr >= REG_FAIL_LOG_BASE && hold_addr < REG_FAIL_LOG_BASE + 8'd16) begin
      if (log_valid[hold_addr[3:0]]) begin
        read_value = {1'b1, 11'd0, log_record[hold_addr[3:0]]};
      end
    end else if (hold_addr >= REG_MARCH_BASE && hold_addr < REG_MARCH_BASE + 8'd8) begin
      read_value = {20'd0, march[hold_addr[2:0]]};
    end else begin
      case (hold_addr)
        REG_ID:          read_value = {ID_VALUE[31:8], revision};
        REG_BIST_CTRL:   read_value = {24'd0, bist_banks, 4'd0};
        REG_BIST_STATUS: read_value = {8'd0, macro_fail, 2'd0, overflow, fail_count, 5'd0, fail, done, busy};
        REG_BIST_CYCLES: read_value = {16'd0, cycles};
        REG_BACKGROUND:  read_value = background;
        default:         read_value = '0;
      endcase
    end
  end

  // Read-data register, no reset
  smem_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    read_data <= read_value;
  end

endmodule
