# Top level smem: synthesis (ORFS), then the team's own floorplan and placement stages

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TOP_BUILD ?= $(TOP_ROOT)/build/top
TOP_THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    FLOW_HOME=$(FLOW_HOME) \
    DESIGN_CONFIG=$(TOP_ROOT)/flow/smem/config.mk \
    WORK_HOME=$(TOP_BUILD)

# Inputs of the own stages
# The bank's final views replace the ones written from its placed database as
# soon as all of them exist. The bank abstract gets a run-time copy with
# antenna values on each pin (flow/smem/bank_lef.py), because OpenROAD's
# abstract has none: the cells behind each pin, and on an input pin a gate
# area that leaves room for the controller's own wires on its net.
TOP_SYNTH_NETLIST := $(TOP_BUILD)/results/sky130hd/smem/base/1_2_yosys.v
TOP_NETLIST ?= $(TOP_SYNTH_NETLIST)
TOP_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
TOP_BANK_FINAL := $(TOP_ROOT)/build/bank/views
TOP_BANK_VIEWS ?= $(if $(filter 4,$(words $(wildcard $(TOP_BANK_FINAL)/smem_bank.lef \
    $(foreach corner,$(TOP_CORNERS),$(TOP_BANK_FINAL)/smem_bank_$(corner).lib)))),$(TOP_BANK_FINAL),$(TOP_BUILD)/views)
TOP_BANK_LEF ?= $(TOP_BUILD)/bank/smem_bank.lef
TOP_BANK_GDS ?= $(TOP_ROOT)/build/bank/6_final.gds
TOP_BANK_ODB ?= $(lastword $(sort $(wildcard $(TOP_ROOT)/build/bank/[0-9]*.odb)))
TOP_PLACED_VIEWS := $(TOP_BUILD)/views/smem_bank.lef \
    $(foreach corner,$(TOP_CORNERS),$(TOP_BUILD)/views/smem_bank_$(corner).lib)

# Every own stage reads these through setup.tcl
TOP_SETUP := flow/smem/setup.tcl constraints/smem.sdc

TOP_BANK_CLOCK := $(TOP_BUILD)/bank/smem_bank_clock.tsv
TOP_RUN = env TMPDIR=/tmp \
    TOP_ROOT=$(TOP_ROOT) TOP_BUILD=$(TOP_BUILD) TOP_NETLIST=$(TOP_NETLIST) TOP_BANK_CLOCK=$(TOP_BANK_CLOCK) \
    TOP_BANK_LEF=$(TOP_BANK_LEF) TOP_BANK_VIEWS=$(TOP_BANK_VIEWS) \
    PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd \
    /usr/bin/time -f "%C: %e s elapsed, %M KB peak" \
    openroad -no_init -no_splash -exit -threads $(TOP_THREADS)

.PHONY: top top-synth top-views top-bank-lef top-floorplan top-place top-cts top-grt top-route top-final

top: top-synth top-final
top-synth: $(TOP_BUILD)/1_synth.v
top-views: $(TOP_PLACED_VIEWS)
top-bank-lef: $(TOP_BANK_LEF)
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-place: $(TOP_BUILD)/3_place.odb
top-cts: $(TOP_BUILD)/4_cts.odb
top-grt: $(TOP_BUILD)/5_1_grt.odb
top-route: $(TOP_BUILD)/5_route.odb
top-final: $(TOP_BUILD)/6_final.gds

# ORFS does not track changes to the configuration, so its synthesis results
# are cleared and each run starts afresh.
$(TOP_BUILD)/1_synth.v $(TOP_SYNTH_NETLIST) &: $(call stamp,top_synth,$(wildcard rtl/*.sv) \
	    flow/smem/config.mk flow/smem/synth_canonicalize.tcl constraints/smem.sdc)
	mkdir -p $(TOP_BUILD)/logs
	rm -f $(TOP_BUILD)/results/sky130hd/smem/base/1_*
	TMPDIR=/tmp /usr/bin/time -f "synthesis: %e s elapsed, %M KB peak" \
	    $(TOP_ORFS) $(TOP_BUILD)/results/sky130hd/smem/base/1_2_yosys.v \
	    > $(TOP_BUILD)/logs/1_synth.log 2>&1; \
	    status=$$?; tail -n 5 $(TOP_BUILD)/logs/1_synth.log; exit $$status
	cp $(TOP_NETLIST) $(TOP_BUILD)/1_synth.v

# Bank abstract and timing views, one openroad session per corner
# TOP_BANK_ODB is the bank's latest database, so a bank stage that finishes
# makes these views, and the top stages that read them, out of date.
$(TOP_PLACED_VIEWS) &: $(TOP_BANK_ODB) \
	    $(call stamp,top_views,flow/smem/bank_views.tcl flow/common/rc.tcl constraints/smem_bank.sdc)
	mkdir -p $(TOP_BUILD)/views $(TOP_BUILD)/logs
	for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do \
	    env TOP_CORNER=$$corner TOP_BANK_ODB=$(TOP_BANK_ODB) $(TOP_RUN) \
	        $(TOP_ROOT)/flow/smem/bank_views.tcl > $(TOP_BUILD)/logs/views_$$corner.log 2>&1 \
	        || { tail -n 25 $(TOP_BUILD)/logs/views_$$corner.log; exit 1; }; \
	done

$(TOP_BANK_LEF): $(TOP_BANK_VIEWS)/smem_bank.lef $(TOP_BANK_ODB) \
	    $(call stamp,top_bank_lef,flow/smem/bank_pins.tcl flow/smem/bank_lef.py)
	mkdir -p $(dir $(TOP_BANK_LEF)) $(TOP_BUILD)/logs
	@echo "bank views from $(TOP_BANK_VIEWS), cells on the pins from $(TOP_BANK_ODB)"
	env TOP_BANK_ODB=$(TOP_BANK_ODB) TOP_BANK_PINS=$(TOP_BUILD)/bank/smem_bank_pins.tsv \
	    TOP_BANK_WIRES=$(TOP_BUILD)/bank/smem_bank_wires.tsv $(TOP_RUN) \
	    $(TOP_ROOT)/flow/smem/bank_pins.tcl > $(TOP_BUILD)/logs/bank_pins.log 2>&1 \
	    || { tail -n 10 $(TOP_BUILD)/logs/bank_pins.log; exit 1; }
	python3 $(TOP_ROOT)/flow/smem/bank_lef.py $(TOP_BANK_VIEWS)/smem_bank.lef \
	    $(TOP_BUILD)/bank/smem_bank_pins.tsv $(TOP_BUILD)/bank/smem_bank_wires.tsv \
	    $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(TOP_BANK_LEF) \
	    $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

$(TOP_BUILD)/2_floorplan.odb: $(TOP_NETLIST) $(TOP_BANK_LEF) \
	    $(foreach corner,$(TOP_CORNERS),$(TOP_BANK_VIEWS)/smem_bank_$(corner).lib) \
	    $(call stamp,top_floorplan,$(TOP_SETUP) flow/smem/floorplan.tcl flow/smem/pdn.tcl \
	        flow/smem_bank/scan_replace.tcl)
	mkdir -p $(TOP_BUILD)/logs
	$(TOP_RUN) $(TOP_ROOT)/flow/smem/floorplan.tcl > $(TOP_BUILD)/logs/2_floorplan.log 2>&1; \
	    status=$$?; tail -n 25 $(TOP_BUILD)/logs/2_floorplan.log; exit $$status

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/2_floorplan.odb \
	    $(call stamp,top_place,$(TOP_SETUP) flow/smem/place.tcl flow/smem/scan_stitch.tcl flow/common/spares.tcl \
	        flow/smem/layout_image.py)
	mkdir -p $(TOP_BUILD)/logs
	$(TOP_RUN) $(TOP_ROOT)/flow/smem/place.tcl > $(TOP_BUILD)/logs/3_place.log 2>&1; \
	    status=$$?; tail -n 25 $(TOP_BUILD)/logs/3_place.log; exit $$status
	klayout -zz -r $(TOP_ROOT)/flow/smem/layout_image.py \
	    -rd design=$(TOP_BUILD)/3_place.def -rd out=$(TOP_BUILD)/3_place.png \
	    -rd lyp=$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyp \
	    -rd lefs="$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	        $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(TOP_BANK_LEF)"

# Mean clock arrival at the controller's registers, which its budgets count from
$(TOP_BANK_CLOCK): $(TOP_BANK_ODB) $(foreach corner,$(TOP_CORNERS),$(TOP_BANK_VIEWS)/smem_bank_$(corner).lib) \
	    $(call stamp,top_bank_clock,flow/smem/bank_clock.tcl constraints/smem_bank.sdc)
	mkdir -p $(dir $@) $(TOP_BUILD)/logs
	rm -f $@
	for corner in ss_100C_1v60 ff_n40C_1v95; do \
	    env TOP_CORNER=$$corner TOP_BANK_ODB=$(TOP_BANK_ODB) $(TOP_RUN) \
	        $(TOP_ROOT)/flow/smem/bank_clock.tcl > $(TOP_BUILD)/logs/bank_clock_$$corner.log 2>&1 \
	        || { tail -n 15 $(TOP_BUILD)/logs/bank_clock_$$corner.log; rm -f $@; exit 1; }; \
	done
	cat $@

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/3_place.odb $(TOP_BANK_CLOCK) $(call stamp,top_cts,$(TOP_SETUP) flow/smem/cts.tcl flow/smem/capture_hold.tcl)
	$(TOP_RUN) $(TOP_ROOT)/flow/smem/cts.tcl > $(TOP_BUILD)/logs/4_cts.log 2>&1; \
	    status=$$?; tail -n 25 $(TOP_BUILD)/logs/4_cts.log; exit $$status

# Global routing ends in its own database, so that congestion and timing can be
# judged before detailed routing.
$(TOP_BUILD)/5_1_grt.odb: $(TOP_BUILD)/4_cts.odb \
	    $(call stamp,top_grt,$(TOP_SETUP) flow/smem/global_route.tcl flow/smem/capture_hold.tcl)
	$(TOP_RUN) $(TOP_ROOT)/flow/smem/global_route.tcl > $(TOP_BUILD)/logs/5_1_grt.log 2>&1; \
	    status=$$?; tail -n 25 $(TOP_BUILD)/logs/5_1_grt.log; exit $$status

$(TOP_BUILD)/5_route.odb: $(TOP_BUILD)/5_1_grt.odb $(call stamp,top_route,$(TOP_SETUP) flow/smem/route.tcl flow/common/decap.tcl)
	$(TOP_RUN) $(TOP_ROOT)/flow/smem/route.tcl > $(TOP_BUILD)/logs/5_route.log 2>&1; \
	    status=$$?; tail -n 25 $(TOP_BUILD)/logs/5_route.log; exit $$status

# ECO on the routed database
$(TOP_BUILD)/5_2_eco.odb: $(TOP_BUILD)/5_route.odb \
	    $(call stamp,top_eco,$(TOP_SETUP) flow/smem/eco_extract.tcl flow/smem/eco.tcl flow/smem/eco_procs.tcl flow/common/decap.tcl)
	$(TOP_RUN) $(TOP_ROOT)/flow/smem/eco_extract.tcl > $(TOP_BUILD)/logs/5_2_eco_extract.log 2>&1; \
	    status=$$?; tail -n 5 $(TOP_BUILD)/logs/5_2_eco_extract.log; exit $$status
	$(TOP_RUN) $(TOP_ROOT)/flow/smem/eco.tcl > $(TOP_BUILD)/logs/5_2_eco.log 2>&1; \
	    status=$$?; tail -n 25 $(TOP_BUILD)/logs/5_2_eco.log; exit $$status

# Antenna rounds after the ECO, in a stage of their own
$(TOP_BUILD)/5_3_antenna.odb: $(TOP_BUILD)/5_2_eco.odb \
	    $(call stamp,top_antenna,$(TOP_SETUP) flow/smem/eco_antenna.tcl flow/smem/eco_procs.tcl flow/common/decap.tcl)
	$(TOP_RUN) $(TOP_ROOT)/flow/smem/eco_antenna.tcl > $(TOP_BUILD)/logs/5_3_antenna.log 2>&1; \
	    status=$$?; tail -n 25 $(TOP_BUILD)/logs/5_3_antenna.log; exit $$status

# Final database
# The stamp carries TOP_FINAL_FROM, so that a final view taken from another
# stage's database is not mistaken for a current one.
TOP_FINAL_FROM ?= 5_3_antenna
$(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v &: $(TOP_BUILD)/$(TOP_FINAL_FROM).odb \
	    $(call stamp,top_final,$(TOP_SETUP) flow/smem/final.tcl,TOP_FINAL_FROM=$(TOP_FINAL_FROM))
	TOP_FINAL_FROM=$(TOP_FINAL_FROM) $(TOP_RUN) $(TOP_ROOT)/flow/smem/final.tcl > $(TOP_BUILD)/logs/6_final.log 2>&1; \
	    status=$$?; tail -n 25 $(TOP_BUILD)/logs/6_final.log; exit $$status

# GDS with the bank's and the cells' layouts merged in
# The bank's GDS already holds the SRAM layout, which a second read would
# duplicate. The LEF paths of the KLayout technology count from the DEF's folder.
$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.def $(TOP_BANK_LEF) $(TOP_BANK_GDS)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt --output $(TOP_BUILD)/smem.lyt \
	    --lef-files $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	        $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(TOP_BANK_LEF) \
	    --reference-dir $(TOP_BUILD)
	/usr/bin/time -f "gds: %e s elapsed, %M KB peak" klayout -zz -rd design_name=smem \
	    -rd in_def=$(TOP_BUILD)/6_final.def \
	    -rd in_files="$(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds $(TOP_BANK_GDS)" \
	    -rd seal_file= -rd out_file=$(TOP_BUILD)/6_final.gds \
	    -rd tech_file=$(TOP_BUILD)/smem.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py > $(TOP_BUILD)/logs/6_gds.log 2>&1; \
	    status=$$?; tail -n 15 $(TOP_BUILD)/logs/6_gds.log; exit $$status

# Vertical wire demand and supply across the center column
# flow/smem/column_cuts.py counts the vertical wires on met2 and met4 that cross
# each horizontal cut of the column, by what they carry, and the column's
# vertical supply, from the routed top (or any database with route guides).
TOP_CUTS_DB ?= $(TOP_BUILD)/6_final.odb
TOP_CUTS_OUT ?= $(TOP_BUILD)/reports/column_cuts.txt
.PHONY: top-column-cuts top-column-cuts-fault top-congestion-map
top-column-cuts:
	mkdir -p $(dir $(TOP_CUTS_OUT))
	openroad -python -no_splash -exit $(TOP_ROOT)/flow/smem/column_cuts.py -- $(TOP_CUTS_DB) $(TOP_CUTS_OUT) \
	    --adjust-from $(TOP_ROOT)/flow/smem/global_route.tcl

# The script must stop on a database without the controllers (here the placed
# controller itself) and on a route script without the adjustments.
top-column-cuts-fault: $(TOP_ROOT)/build/bank/3_place.odb
	mkdir -p $(TOP_ROOT)/build/checks
	if openroad -python -no_splash -exit $(TOP_ROOT)/flow/smem/column_cuts.py -- $< \
	        $(TOP_ROOT)/build/checks/column_cuts_fault.txt --adjust-from $(TOP_ROOT)/flow/smem/global_route.tcl; then \
	    echo "column_cuts.py passed a database without the controllers"; exit 1; fi
	if openroad -python -no_splash -exit $(TOP_ROOT)/flow/smem/column_cuts.py -- $(TOP_CUTS_DB) \
	        $(TOP_ROOT)/build/checks/column_cuts_fault.txt --adjust-from $(TOP_ROOT)/flow/smem/place.tcl; then \
	    echo "column_cuts.py passed a route script without the adjustments"; exit 1; fi
	echo "column_cuts.py stopped on both bad inputs"

# Congestion map of the global route (flow/smem/congestion_map.py)
top-congestion-map:
	mkdir -p $(TOP_BUILD)/reports
	openroad -python -no_splash -exit $(TOP_ROOT)/flow/smem/congestion_map.py -- $(TOP_BUILD)/5_1_grt.odb \
	    $(TOP_BUILD)/reports/congestion.png
