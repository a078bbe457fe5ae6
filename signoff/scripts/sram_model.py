# Four-state simulation model of the SRAM macro, written into the build tree

import argparse
import os
import re
import sys

MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
PORTS = [("input", "clk0", 1), ("input", "csb0", 1), ("input", "web0", 1), ("input", "wmask0", 4),
         ("input", "addr0", 9), ("input", "din0", 32), ("output", "dout0", 32),
         ("input", "clk1", 1), ("input", "csb1", 1), ("input", "addr1", 9), ("output", "dout1", 32)]

# The kit's behaviour (inputs taken at the rising edge, dout unknown from T_HOLD after it, write and read at
# the falling edge, data out DELAY later) with unknown controls treated pessimistically: an access that may
# or may not happen leaves the word, or with an unknown address every word, unknown.
BODY = """`timescale 1ns/1ps
module {macro} (clk0, csb0, web0, wmask0, addr0, din0, dout0, clk1, csb1, addr1, dout1);
  input clk0;
  input csb0;
  input web0;
  input [3:0] wmask0;
  input [8:0] addr0;
  input [31:0] din0;
  output reg [31:0] dout0;
  input clk1;
  input csb1;
  input [8:0] addr1;
  output reg [31:0] dout1;

  reg [31:0] mem [0:511];
  reg csb0_reg;
  reg web0_reg;
  reg [3:0] wmask0_reg;
  reg [8:0] addr0_reg;
  reg [31:0] din0_reg;
  reg csb1_reg;
  reg [8:0] addr1_reg;
  integer row;
  integer lane;

  always @(posedge clk0) begin
    csb0_reg = csb0;
    web0_reg = web0;
    wmask0_reg = wmask0;
    addr0_reg = addr0;
    din0_reg = din0;
    #({hold}) dout0 = 32'bx;
  end

  always @(posedge clk1) begin
    csb1_reg = csb1;
    addr1_reg = addr1;
    #({hold}) dout1 = 32'bx;
  end

  // Write port
  always @(negedge clk0) begin
    if (csb0_reg !== 1'b1 && web0_reg !== 1'b1) begin
      for (lane = 0; lane < 4; lane = lane + 1) begin
        if (wmask0_reg[lane] !== 1'b0) begin
          if (^addr0_reg === 1'bx) begin
            for (row = 0; row < 512; row = row + 1)
              mem[row][8 * lane +: 8] = 8'bx;
          end else if (csb0_reg === 1'b0 && web0_reg === 1'b0 && wmask0_reg[lane] === 1'b1)
            mem[addr0_reg][8 * lane +: 8] = din0_reg[8 * lane +: 8];
          else
            mem[addr0_reg][8 * lane +: 8] = 8'bx;
        end
      end
    end
  end

  // Read ports
  always @(negedge clk0) begin
    if (csb0_reg === 1'b0 && web0_reg === 1'b1)
      dout0 <= #({delay}) ((^addr0_reg === 1'bx) ? 32'bx : mem[addr0_reg]);
  end

  always @(negedge clk1) begin
    if (csb1_reg === 1'b0)
      dout1 <= #({delay}) ((^addr1_reg === 1'bx) ? 32'bx : mem[addr1_reg]);
  end
endmodule
"""


def kit_model():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise SystemExit("sram_model: PDK_ROOT is not set")
    return os.path.join(root, "sky130A/libs.ref/sky130_sram_macros/verilog", MACRO + ".v")


def write(target):
    path = kit_model()
    with open(path) as handle:
        text = handle.read()

    # The model must still match the kit's ports and parameters
    parameters = dict(re.findall(r"parameter\s+(\w+)\s*=\s*(\d+)", text))
    expected = {"NUM_WMASKS": "4", "DATA_WIDTH": "32", "ADDR_WIDTH": "9"}
    for name, value in expected.items():
        if parameters.get(name) != value:
            raise SystemExit(f"sram_model: {path} has {name} = {parameters.get(name)}, expected {value}")
    declared = re.findall(r"^\s*(input|output)\s*(?:\[[^\]]*\])?\s*(\w+)\s*;", text, re.MULTILINE)
    if sorted(declared) != sorted((direction, name) for direction, name, _ in PORTS):
        raise SystemExit(f"sram_model: the ports of {path} changed: {declared}")
    for name in ("DELAY", "T_HOLD"):
        if name not in parameters:
            raise SystemExit(f"sram_model: {path} has no {name}")

    os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
    with open(target, "w") as handle:
        handle.write(BODY.format(macro=MACRO, hold=parameters["T_HOLD"], delay=parameters["DELAY"]))
    return target


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("target")
    write(parser.parse_args().target)
    sys.exit(0)
