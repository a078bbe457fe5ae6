// Testbench types, register map and the expected BIST fail log
package smem_tb_pkg;

  localparam int PORTS = 4;
  localparam int BANKS = 4;
  localparam int ROWS  = 512;
  localparam int WORDS = 2048;

  localparam int READ_LATENCY      = 8;
  localparam int ISSUE_TO_RESPONSE = 7;
  localparam int FAIL_LOG_DEPTH    = 16;

  // Register map
  localparam logic [7:0] REG_ID              = 8'h00;
  localparam logic [7:0] REG_BIST_CTRL       = 8'h01;
  localparam logic [7:0] REG_BIST_STATUS     = 8'h02;
  localparam logic [7:0] REG_BIST_CYCLES     = 8'h03;
  localparam logic [7:0] REG_BIST_BACKGROUND = 8'h04;
  localparam logic [7:0] REG_MARCH_ELEMENT   = 8'h08;
  localparam logic [7:0] REG_FAIL_LOG        = 8'h10;

  localparam logic [31:0] ID_VALUE        = 32'h534D_0001;
  localparam logic [31:0] BIST_CTRL_RESET = 32'h0000_00F0;
  localparam logic [31:0] BIST_CTRL_MASK  = 32'h0000_00F1;
  localparam logic [31:0] MARCH_MASK      = 32'h0000_0FFF;

  localparam logic [11:0] MARCH_C_MINUS [8] = '{
    12'h021, 12'h0C5, 12'h095, 12'h0C7, 12'h097, 12'h001, 12'h000, 12'h000
  };

  // BIST_STATUS fields
  localparam int STATUS_BUSY       = 0;
  localparam int STATUS_DONE       = 1;
  localparam int STATUS_FAIL       = 2;
  localparam int STATUS_COUNT      = 8;
  localparam int STATUS_OVERFLOW   = 13;
  localparam int STATUS_MACRO_FAIL = 16;

  typedef struct {
    bit          write;
    logic [10:0] addr;
    logic [63:0] wdata;
    int          gap;
    bit          exact;
    int          max_latency;
    bit          measure;
    bit          expect_data;
    logic [63:0] expected;
  } stimulus_t;

  typedef struct {
    int          port;
    bit          write;
    logic [10:0] addr;
    logic [63:0] wdata;
    logic [3:0]  id;
    bit          exact;
    int          max_latency;
    bit          measure;
    bit          expect_data;
    logic [63:0] expected;
    int          accept_edge;
    int          predicted_issue;
    int          issue_edge;
    int          latency;
    bit          droppable;
    bit          responded;
    logic [63:0] rdata;
  } request_t;

  typedef struct {
    int bank;
    int macro;
    int row;
    int bit_index;
    bit value;
  } fault_t;

  typedef struct {
    bit         macro;
    bit         port;
    logic [8:0] row;
    logic [3:0] lanes;
    logic [1:0] bank;
    logic [2:0] element;
  } fail_record_t;

  function automatic logic [31:0] fail_log_word(input fail_record_t record);
    logic [31:0] word = '0;
    word[0]     = record.macro;
    word[1]     = record.port;
    word[10:2]  = record.row;
    word[14:11] = record.lanes;
    word[16:15] = record.bank;
    word[19:17] = record.element;
    word[31]    = 1'b1;
    return word;
  endfunction

  function automatic string fail_record_text(input logic [31:0] word);
    return $sformatf("valid %0d bank %0d macro %0d port %0d element %0d row %0d lanes %b",
                     word[31], word[16:15], word[0], word[1], word[19:17], word[10:2], word[14:11]);
  endfunction

  // Physical data is the logical data inverted on rows where row[3] ^ row[0] is 1.
  function automatic bit checker_phase(input int row);
    return row[3] ^ row[0];
  endfunction

  // Run the march program on paper and list the records that the planted faults must produce.
  function automatic void expected_fail_log(input logic [11:0] program_words [8],
                                            input logic [31:0] background,
                                            input logic [3:0]  banks,
                                            input fault_t      faults [$],
                                            ref fail_record_t  records [$],
                                            ref logic [7:0]    macro_fail);
    int elements;
    records.delete();
    macro_fail = '0;
    elements = 0;
    while (elements < 8 && program_words[elements][0])
      elements++;

    for (int pass = 0; pass < 4; pass++) begin
      int macro = pass / 2;
      int port = pass % 2;
      for (int element = 0; element < elements; element++) begin
        logic [11:0] word = program_words[element];
        bit down = word[1];
        int operations = int'(word[3:2]) + 1;
        for (int step = 0; step < ROWS; step++) begin
          int row = down ? ROWS - 1 - step : step;
          for (int operation = 0; operation < operations; operation++) begin
            logic [1:0] op = word[4 + 2 * operation +: 2];
            if (op[1])
              continue;
            for (int bank = 0; bank < BANKS; bank++) begin
              logic [3:0] lanes = '0;
              if (!banks[bank])
                continue;
              foreach (faults[f]) begin
                bit logical;
                bit physical;
                if (faults[f].bank != bank || faults[f].macro != macro || faults[f].row != row)
                  continue;
                logical = background[faults[f].bit_index] ^ op[0];
                physical = logical ^ checker_phase(row);
                if (physical != faults[f].value)
                  lanes[faults[f].bit_index / 8] = 1'b1;
              end
              if (lanes != '0) begin
                fail_record_t record;
                record.macro = macro[0];
                record.port = port[0];
                record.row = row[8:0];
                record.lanes = lanes;
                record.bank = bank[1:0];
                record.element = element[2:0];
                records.push_back(record);
                macro_fail[2 * bank + macro] = 1'b1;
              end
            end
          end
        end
      end
    end
  endfunction

  function automatic int program_operations(input logic [11:0] program_words [8]);
    int total = 0;
    for (int element = 0; element < 8; element++) begin
      if (!program_words[element][0])
        break;
      total += int'(program_words[element][3:2]) + 1;
    end
    return 4 * ROWS * total;
  endfunction

endpackage
