# Top level smem, synthesis with the bank controllers as black boxes

SMEM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = smem
export DESIGN_NICKNAME = smem
export PLATFORM = sky130hd

# Sources
# The front end parses the bank's sources and the SRAM view, although the bank
# itself stays a black box.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(SMEM_ROOT)/rtl/smem_pkg.sv \
    $(filter-out $(SMEM_ROOT)/rtl/smem_pkg.sv, $(sort $(wildcard $(SMEM_ROOT)/rtl/smem*.sv)))
export SDC_FILE = $(SMEM_ROOT)/constraints/smem.sdc
export SYNTH_BLACKBOXES = smem_bank
export ADDITIONAL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# Synthesis
# The SDC takes its period from the mode, which the ORFS pattern can't read.
export ABC_CLOCK_PERIOD_IN_PS = 13333
export ABC_AREA = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_CANONICALIZE_TCL = $(SMEM_ROOT)/flow/smem/synth_canonicalize.tcl

