// March sequencer and test bus driver.
// A run takes the enabled banks through test_req/test_gnt, then walks the
// program once per (macro, port) pass with one operation per cycle, broadcast
// to all banks. A read's compare part follows its operation two cycles later,
// when the read data sits in the bank's capture register.
module smem_bist_engine
  import smem_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Set-up
  input  logic                 start,
  input  logic [BANKS-1:0]     start_banks,
  input  logic [BANKS-1:0]     bist_banks,
  input  logic [31:0]          background,
  input  logic [7:0][11:0]     march,

  // Ownership
  output logic [BANKS-1:0]     test_req,
  input  logic [BANKS-1:0]     test_gnt,

  // Test bus and fail capture alignment
  output logic [TBUS_BITS-1:0] tbus,
  output logic [2:0]           fail_element,

  // Status
  output logic                 busy,
  output logic                 done,
  output logic [15:0]          cycles
);

  typedef enum logic [2:0] {
    IDLE,
    GRANT,
    RUN,
    DRAIN,
    RELEASE
  } state_t;

  // Last operation at the engine register (e), its fail record is stored at e+5
  localparam logic [2:0] DRAIN_LAST = 3'd4;

  state_t     state;
  logic [1:0] pass;
  logic [2:0] element;
  logic [8:0] row;
  logic [1:0] operation;
  logic [2:0] drain_count;

  // Current element and operation
  logic        element_down;
  logic [1:0]  element_last_op;
  logic [1:0]  op_code;
  logic        next_enabled;
  logic        first_down;
  logic        last_op;
  logic        last_row;
  logic        granted;
  logic        released;
  logic        fire;
  logic        finish;

  assign element_down    = march[element][1];
  assign element_last_op = march[element][3:2];
  assign op_code         = march[element][4 + 2*operation +: 2];
  assign next_enabled    = element != 3'd7 && march[element + 3'd1][0];
  assign first_down      = march[0][1];
  assign last_op         = operation == element_last_op;
  assign last_row        = element_down ? row == 9'd0 : row == 9'd511;
  assign granted         = (test_gnt & bist_banks) == bist_banks;
  assign released        = (test_gnt & bist_banks) == '0;

  assign fire   = state == RUN || (state == GRANT && granted && march[0][0]);
  assign finish = fire && last_op && last_row && !next_enabled && pass == 2'd3;

  // Sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      pass        <= '0;
      element     <= '0;
      row         <= '0;
      operation   <= '0;
      drain_count <= '0;
      test_req    <= '0;
      busy        <= 1'b0;
      done        <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            pass      <= '0;
            element   <= '0;
            row       <= first_down ? 9'd511 : 9'd0;
            operation <= '0;
            if (start_banks == '0) begin
              done <= 1'b1;
            end else begin
              done     <= 1'b0;
              busy     <= 1'b1;
              test_req <= start_banks;
              state    <= GRANT;
            end
          end
        end

        GRANT: begin
          if (granted && !march[0][0]) begin
            drain_count <= '0;
            state       <= DRAIN;
          end else if (granted) begin
            state <= RUN;
          end
        end

        DRAIN: begin
          drain_count <= drain_count + 3'd1;
          if (drain_count == DRAIN_LAST) begin
            test_req <= '0;
            state    <= RELEASE;
          end
        end

        RELEASE: begin
          if (released) begin
            busy  <= 1'b0;
            done  <= 1'b1;
            state <= IDLE;
          end
        end

        default: begin
        end
      endcase

      // Walk the program
      if (fire) begin
        if (!last_op) begin
          operation <= operation + 2'd1;
        end else begin
          operation <= '0;
          if (!last_row) begin
            row <= element_down ? row - 9'd1 : row + 9'd1;
          end else if (next_enabled) begin
            element <= element + 3'd1;
            row     <= march[element + 3'd1][1] ? 9'd511 : 9'd0;
          end else begin
            pass    <= pass + 2'd1;
            element <= '0;
            row     <= first_down ? 9'd511 : 9'd0;
          end
        end
      end

      if (finish) begin
        drain_count <= '0;
        state       <= DRAIN;
      end
    end
  end

  // Run length, from START to DONE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycles <= '0;
    end else if (start) begin
      cycles <= '0;
    end else if (busy && cycles != 16'hFFFF) begin
      cycles <= cycles + 16'd1;
    end
  end

  // Operation register (e)
  // A write always goes to the RW port, a read to the pass's port.
  logic        op_valid;
  logic        op_write;
  logic        op_macro;
  logic        op_port;
  logic [8:0]  op_row;
  logic [31:0] op_data;
  logic [2:0]  op_element;
  logic        op_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= fire;
    end
  end

  smem_clock_gate u_op_gate (
    .clk         (clk),
    .enable      (fire),
    .test_enable (scan_en),
    .gated_clk   (op_clk)
  );

  always_ff @(posedge op_clk) begin
    op_write   <= op_code[1];
    op_macro   <= pass[1];
    op_port    <= pass[0] && !op_code[1];
    op_row     <= row;
    op_data    <= op_code[0] ? ~background : background;
    op_element <= element;
  end

  // Compare part, two cycles behind its read (e+2)
  logic        compare_valid_1;
  logic        compare_valid_2;
  logic        compare_macro_1;
  logic        compare_macro_2;
  logic        compare_port_1;
  logic        compare_port_2;
  logic [31:0] expected_1;
  logic [31:0] expected_2;
  logic [2:0]  element_1;
  logic [2:0]  element_2;
  logic [2:0]  element_3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid_1 <= 1'b0;
      compare_valid_2 <= 1'b0;
    end else begin
      compare_valid_1 <= op_valid && !op_write;
      compare_valid_2 <= compare_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    compare_macro_1 <= op_macro;
    compare_port_1  <= op_port;
    expected_1      <= op_data;
    compare_macro_2 <= compare_macro_1;
    compare_port_2  <= compare_port_1;
    expected_2      <= expected_1;
  end

  // Element number for the fail records of e+4
  always_ff @(posedge clk) begin
    element_1    <= op_element;
    element_2    <= element_1;
    element_3    <= element_2;
    fail_element <= element_3;
  end

  // Test bus
  always_comb begin
    tbus                                      = '0;
    tbus[TB_OP_VALID]                         = op_valid;
    tbus[TB_OP_WRITE]                         = op_write;
    tbus[TB_OP_MACRO]                         = op_macro;
    tbus[TB_OP_PORT]                          = op_port;
    tbus[TB_OP_ROW +: ROW_BITS]               = op_row;
    tbus[TB_OP_DATA +: 32]                    = op_data;
    tbus[TB_CMP_VALID]                        = compare_valid_2;
    tbus[TB_CMP_MACRO]                        = compare_macro_2;
    tbus[TB_CMP_PORT]                         = compare_port_2;
    tbus[TB_CMP_EXPECTED +: 32]               = expected_2;
  end

endmodule
