# Top level smem: synthesis (ORFS), then the team's own floorplan and placement stages

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TOP_BUILD ?= $(TOP_ROOT)/build/top
TOP_THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    FLOW_HOME=$(FLOW_HOME) \
    DESIGN_CONFIG=$(TOP_ROOT)/flow/smem/config.mk \
    WORK_HOME=$(TOP_BUILD)

# Inputs of the own stages
TOP_NETLIST ?= $(TOP_BUILD)/results/sky130hd/smem/base/1_2_yosys.v
TOP_BANK_LEF ?= $(TOP_BUILD)/views/smem_bank.lef
TOP_BANK_LIB ?= $(wildcard $(TOP_BUILD)/views/smem_bank_ss_100C_1v60.lib)
TOP_BANK_ODB ?= $(lastword $(sort $(wildcard $(TOP_ROOT)/build/bank/[0-9]*.odb)))

TOP_RUN = env TMPDIR=/tmp \
    TOP_ROOT=$(TOP_ROOT) TOP_BUILD=$(TOP_BUILD) TOP_NETLIST=$(TOP_NETLIST) \
    TOP_BANK_LEF=$(TOP_BANK_LEF) TOP_BANK_LIB="$(TOP_BANK_LIB)" \
    PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd \
    /usr/bin/time -f "%C: %e s elapsed, %M KB peak" \
    openroad -no_init -no_splash -exit -threads $(TOP_THREADS)

.PHONY: top-synth top-views top-floorplan top-place

# Synthesis takes under a minute, so it always runs afresh: ORFS does not track
# changes to the configuration.
top-synth:
	mkdir -p $(TOP_BUILD)/logs
	rm -f $(TOP_BUILD)/results/sky130hd/smem/base/1_*
	TMPDIR=/tmp /usr/bin/time -f "synthesis: %e s elapsed, %M KB peak" \
	    $(TOP_ORFS) $(TOP_BUILD)/results/sky130hd/smem/base/1_2_yosys.v \
	    > $(TOP_BUILD)/logs/1_synth.log 2>&1; \
	    status=$$?; tail -n 5 $(TOP_BUILD)/logs/1_synth.log; exit $$status
	cp $(TOP_NETLIST) $(TOP_BUILD)/1_synth.v

# Bank abstract and timing views, one openroad session per corner
top-views:
	mkdir -p $(TOP_BUILD)/views $(TOP_BUILD)/logs
	for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do \
	    env TOP_CORNER=$$corner TOP_BANK_ODB=$(TOP_BANK_ODB) $(TOP_RUN) \
	        $(TOP_ROOT)/flow/smem/bank_views.tcl > $(TOP_BUILD)/logs/views_$$corner.log 2>&1 \
	        || { tail -n 25 $(TOP_BUILD)/logs/views_$$corner.log; exit 1; }; \
	done

top-floorplan:
	mkdir -p $(TOP_BUILD)/logs
	$(TOP_RUN) $(TOP_ROOT)/flow/smem/floorplan.tcl > $(TOP_BUILD)/logs/2_floorplan.log 2>&1; \
	    status=$$?; tail -n 25 $(TOP_BUILD)/logs/2_floorplan.log; exit $$status

top-place:
	mkdir -p $(TOP_BUILD)/logs
	$(TOP_RUN) $(TOP_ROOT)/flow/smem/place.tcl > $(TOP_BUILD)/logs/3_place.log 2>&1; \
	    status=$$?; tail -n 25 $(TOP_BUILD)/logs/3_place.log; exit $$status
	klayout -zz -r $(TOP_ROOT)/flow/smem/layout_image.py \
	    -rd design=$(TOP_BUILD)/3_place.def -rd out=$(TOP_BUILD)/3_place.png \
	    -rd lyp=$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyp \
	    -rd lefs="$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	        $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(TOP_BANK_LEF)"
