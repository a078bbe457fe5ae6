// Shared sizes and field positions
package smem_pkg;

  // Sizes
  localparam int PORTS       = 4;
  localparam int BANKS       = 4;
  localparam int ROW_BITS    = 9;
  localparam int DATA_BITS   = 64;
  localparam int ID_BITS     = 4;
  localparam int ADDR_BITS   = 11;
  localparam int QUEUE_DEPTH = 12;
  localparam int COUNT_BITS  = $clog2(QUEUE_DEPTH + 1);

  // Test bus, operation part
  localparam int TB_OP_VALID  = 0;
  localparam int TB_OP_WRITE  = 1;
  localparam int TB_OP_MACRO  = 2;
  localparam int TB_OP_PORT   = 3;
  localparam int TB_OP_ROW    = 4;
  localparam int TB_OP_DATA   = 13;

  // Test bus, compare part
  localparam int TB_CMP_VALID    = 45;
  localparam int TB_CMP_MACRO    = 46;
  localparam int TB_CMP_PORT     = 47;
  localparam int TB_CMP_EXPECTED = 48;
  localparam int TBUS_BITS       = 80;

  // Fail record
  localparam int FR_VALID = 0;
  localparam int FR_MACRO = 1;
  localparam int FR_PORT  = 2;
  localparam int FR_ROW   = 3;
  localparam int FR_LANES = 12;
  localparam int FAIL_BITS = 16;

  // Register map
  localparam logic [7:0] REG_ID            = 8'h00;
  localparam logic [7:0] REG_BIST_CTRL     = 8'h01;
  localparam logic [7:0] REG_BIST_STATUS   = 8'h02;
  localparam logic [7:0] REG_BIST_CYCLES   = 8'h03;
  localparam logic [7:0] REG_BACKGROUND    = 8'h04;
  localparam logic [7:0] REG_MARCH_BASE    = 8'h08;
  localparam logic [7:0] REG_FAIL_LOG_BASE = 8'h10;
  localparam logic [31:0] ID_VALUE         = 32'h534D_0001;

  // March C-, the program after reset
  function automatic logic [11:0] march_reset(input int element);
    case (element)
      0:       return 12'h021;
      1:       return 12'h0C5;
      2:       return 12'h095;
      3:       return 12'h0C7;
      4:       return 12'h097;
      5:       return 12'h001;
      default: return 12'h000;
    endcase
  endfunction

endpackage
