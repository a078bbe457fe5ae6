# ORFS settings for the synthesis of smem_bank

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
BANK_VIEWS = $(PROJECT_ROOT)/build/bank/views
SRAM = sky130_sram_2kbyte_1rw1r_32x512_8

export DESIGN_NAME = smem_bank
export DESIGN_NICKNAME = smem_bank
export PLATFORM = sky130hd

# Sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/smem_pkg.sv \
                       $(PROJECT_ROOT)/rtl/smem_sram.sv \
                       $(PROJECT_ROOT)/rtl/smem_clock_gate.sv \
                       $(PROJECT_ROOT)/rtl/smem_sync.sv \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/smem_bank*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/smem_bank.sdc
export ABC_CLOCK_PERIOD_IN_PS = 13333

# SRAM views, run-time copies made by flow/common/macro_views.py
export ADDITIONAL_LEFS = $(BANK_VIEWS)/$(SRAM).lef
export ADDITIONAL_LIBS = $(BANK_VIEWS)/$(SRAM)_TT_1p8V_25C.lib
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds

# Synthesis
# One ABC pass only, with the script that maps for delay (ABC_AREA), and the
# adders left to it instead of the adder map.
export SYNTH_HIERARCHICAL = 1
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ADDER_MAP_FILE :=

# The enable flop's scan twin (sedfxtp) is slow, and every enabled register
# bank already sits behind a clock gate.
export DONT_USE_CELLS += sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1

export NUM_CORES = 8
