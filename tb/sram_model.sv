// Simulation model of the OpenRAM 512x32 macro, with planted stuck-at bits
`timescale 1ns/1ps

// Select checks across the two macros of a bank, switched on by the testbenches
package sram_model_pkg;
  bit         select_check_on = 1'b0;
  bit         idle_required = 1'b0;
  logic [2:0] select_pins [string];
  int         select_cycle [string];
endpackage

module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
  inout  vccd1,
  inout  vssd1,
`endif
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [8:0]  addr0,
  input  [31:0] din0,
  output reg [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [8:0]  addr1,
  output reg [31:0] dout1
);

  localparam real READ_DELAY_NS = 3.0;
  localparam real HOLD_NS       = 0.1;
  localparam int  MAX_FAULTS    = 4;

  reg [31:0] memory [0:511];

  reg        csb0_q;
  reg        web0_q;
  reg [3:0]  wmask0_q;
  reg [8:0]  addr0_q;
  reg [31:0] din0_q;
  reg        csb1_q;
  reg [8:0]  addr1_q;
  reg [31:0] read1_value;

  // Planted faults
  int  fault_count = 0;
  int  fault_row [MAX_FAULTS];
  int  fault_bit [MAX_FAULTS];
  bit  fault_value [MAX_FAULTS];

  // Escaped names in a netlist may carry a backslash, a trailing blank or '/' separators.
  function automatic string normalise(input string text);
    string result = "";
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == "/")
        result = {result, "."};
      else if (text[i] != "\\" && text[i] != " ")
        result = {result, text.substr(i, i)};
    end
    return result;
  endfunction

  // A flattened netlist renames instances (u_sram1 may become u_u_sram1.u_macro),
  // so each dotted part of the pattern is searched for in turn along the path.
  function automatic bit contains_in_order(input string text, input string pattern);
    string part = "";
    int from = 0;
    string rest;
    if (pattern.len() == 0)
      return 0;
    for (int i = 0; i <= pattern.len(); i++) begin
      if (i == pattern.len() || pattern[i] == ".") begin
        if (part.len() > 0) begin
          bit found = 0;
          rest = text.substr(from, text.len() - 1);
          for (int j = 0; j + part.len() <= rest.len(); j++)
            if (rest.substr(j, j + part.len() - 1) == part) begin
              from = from + j + part.len();
              found = 1;
              break;
            end
          if (!found)
            return 0;
        end
        part = "";
      end else begin
        part = {part, pattern.substr(i, i)};
      end
    end
    return 1;
  endfunction

  initial begin
    string path;
    string prefix;
    string pattern;
    int row;
    int bit_index;
    int value;

    path = normalise($sformatf("%m"));
    for (int k = 0; k < MAX_FAULTS; k++) begin
      prefix = (k == 0) ? "stuck" : $sformatf("stuck%0d", k);
      if ($value$plusargs({prefix, "_path=%s"}, pattern)
          && contains_in_order(path, normalise(pattern))) begin
        row = 0;
        bit_index = 0;
        value = 0;
        void'($value$plusargs({prefix, "_row=%d"}, row));
        void'($value$plusargs({prefix, "_bit=%d"}, bit_index));
        void'($value$plusargs({prefix, "_value=%d"}, value));
        fault_row[fault_count] = row;
        fault_bit[fault_count] = bit_index;
        fault_value[fault_count] = value[0];
        fault_count++;
      end
    end
  end

  function automatic [31:0] stored(input [8:0] address);
    reg [31:0] word;
    word = memory[address];
    for (int k = 0; k < fault_count; k++)
      if (fault_row[k] == int'(address))
        word[fault_bit[k]] = fault_value[k];
    return word;
  endfunction

  // Port 0, read-write
  always @(posedge clk0) begin
    csb0_q   <= csb0;
    web0_q   <= web0;
    wmask0_q <= wmask0;
    addr0_q  <= addr0;
    din0_q   <= din0;
  end

  // Until the access time, dout carries the inverse of the word, so an early capture is caught.
  always @(posedge clk0) begin
    #(HOLD_NS);
    dout0 = ~stored(addr0_q);
  end

  always @(negedge clk0) begin
    if (!csb0_q && !web0_q) begin
      if (wmask0_q[0]) memory[addr0_q][7:0]   = din0_q[7:0];
      if (wmask0_q[1]) memory[addr0_q][15:8]  = din0_q[15:8];
      if (wmask0_q[2]) memory[addr0_q][23:16] = din0_q[23:16];
      if (wmask0_q[3]) memory[addr0_q][31:24] = din0_q[31:24];
    end
    if (!csb0_q && web0_q) begin
      #(READ_DELAY_NS);
      dout0 = stored(addr0_q);
    end
  end

  // Port 1, read only
  // The word is taken before this cycle's port 0 write lands, so a same-row read returns the old data.
  always @(posedge clk1) begin
    csb1_q  <= csb1;
    addr1_q <= addr1;
    #(HOLD_NS);
    read1_value = stored(addr1_q);
    dout1 = ~read1_value;
  end

  always @(negedge clk1) begin
    if (!csb1_q) begin
      #(READ_DELAY_NS);
      dout1 = read1_value;
    end
  end

  // Select rules
  // A functional access covers the whole 64-bit word, so both macros of a bank
  // see the same selects, and a BIST operation uses exactly one port of one
  // macro. Any other pattern selects a port that no access asked for.
  string bank_key = "";
  string bank_path = "";
  int    macro_index = -1;
  int    cycle_count = 0;

  initial begin
    string path = normalise($sformatf("%m"));
    for (int i = 0; i + 4 < path.len(); i++)
      if (path.substr(i, i + 3) == "sram" && (path[i + 4] == "0" || path[i + 4] == "1")) begin
        bank_key = path.substr(0, i - 1);
        macro_index = int'(path[i + 4]) - 48;
      end
    for (int i = 0; i < bank_key.len(); i++)
      if (bank_key[i] == ".")
        bank_path = bank_key.substr(0, i - 1);
  end

  function automatic string pins_text(input logic [2:0] pins);
    string rw_text = "write";
    string r_text = "read";
    if (pins[2])
      rw_text = "idle";
    else if (pins[1])
      rw_text = "read";
    if (pins[0])
      r_text = "idle";
    return {"RW ", rw_text, ", R ", r_text};
  endfunction

  always @(negedge clk0) begin
    logic [2:0] own_pins;
    logic [2:0] other_pins;
    string      other_key;
    int         selected;

    cycle_count++;
    own_pins = {csb0_q, web0_q || csb0_q, csb1_q};
    if (sram_model_pkg::select_check_on && sram_model_pkg::idle_required && own_pins != 3'b111)
      $error("macro %0d of %s: %s in the cycle before or after an ownership change", macro_index,
             bank_path, pins_text(own_pins));
    if (macro_index >= 0) begin
      sram_model_pkg::select_pins[$sformatf("%s%0d", bank_key, macro_index)] = own_pins;
      sram_model_pkg::select_cycle[$sformatf("%s%0d", bank_key, macro_index)] = cycle_count;
    end

    // Both macros have recorded this edge half a nanosecond later
    #(0.5);
    other_key = $sformatf("%s%0d", bank_key, 1 - macro_index);
    if (sram_model_pkg::select_check_on && macro_index == 1
        && sram_model_pkg::select_cycle.exists(other_key)
        && sram_model_pkg::select_cycle[other_key] == cycle_count) begin
      other_pins = sram_model_pkg::select_pins[other_key];
      selected = int'(!own_pins[2]) + int'(!own_pins[0]) + int'(!other_pins[2]) + int'(!other_pins[0]);
      if (own_pins != other_pins && selected != 1)
        $error("%s: macro 0 %s, macro 1 %s in one cycle", bank_path, pins_text(other_pins),
               pins_text(own_pins));
    end
  end

endmodule
