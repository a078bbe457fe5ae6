# smem_bank flow: ORFS synthesis, then the team's own OpenROAD stages.
# Each stage starts from the database that the previous one saved.

BANK_BUILD := build/bank
BANK_FLOW := flow/smem_bank
BANK_CONFIG := $(abspath $(BANK_FLOW)/config.mk)
BANK_ORFS := $(BANK_BUILD)/results/sky130hd/smem_bank/base
BANK_TIME := /usr/bin/time -f '%e s elapsed, %M KB peak'
BANK_OPENROAD := openroad -no_init -exit -threads 8

BANK_RTL := rtl/smem_pkg.sv rtl/smem_sram.sv rtl/smem_clock_gate.sv rtl/smem_sync.sv \
	$(sort $(wildcard rtl/smem_bank*.sv))
BANK_VIEWS := $(BANK_BUILD)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
	$(BANK_BUILD)/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
BANK_COMMON := flow/common/libraries.tcl flow/common/rc.tcl constraints/smem_bank.sdc

.PHONY: bank-synth bank-floorplan bank-place

bank-synth: $(BANK_BUILD)/1_synth.odb
bank-floorplan: $(BANK_BUILD)/2_floorplan.odb
bank-place: $(BANK_BUILD)/3_place.odb

$(BANK_VIEWS) &: $(call stamp,bank_sram_views,flow/common/macro_views.py)
	$(PYTHON_EXE) flow/common/macro_views.py $(BANK_BUILD)/views

$(BANK_BUILD)/1_synth.odb: $(BANK_VIEWS) \
		$(call stamp,bank_synth,$(BANK_RTL) $(BANK_FLOW)/config.mk constraints/smem_bank.sdc)
	TMPDIR=/tmp $(BANK_TIME) $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(BANK_CONFIG) \
		WORK_HOME=$(abspath $(BANK_BUILD)) FLOW_VARIANT=base synth
	cp $(BANK_ORFS)/1_2_yosys.v $(BANK_BUILD)/1_synth.v
	cp $(BANK_ORFS)/1_synth.odb $@

$(BANK_BUILD)/2_floorplan.odb: $(BANK_BUILD)/1_synth.odb $(call stamp,bank_floorplan,$(BANK_COMMON) \
		$(BANK_FLOW)/floorplan.tcl $(BANK_FLOW)/scan_replace.tcl $(BANK_FLOW)/pdn.tcl)
	$(BANK_TIME) $(BANK_OPENROAD) $(BANK_FLOW)/floorplan.tcl > $(BANK_BUILD)/2_floorplan.log 2>&1 \
		|| (tail -20 $(BANK_BUILD)/2_floorplan.log; exit 1)

$(BANK_BUILD)/3_place.odb: $(BANK_BUILD)/2_floorplan.odb $(call stamp,bank_place,$(BANK_COMMON) flow/common/spares.tcl \
		$(BANK_FLOW)/place.tcl $(BANK_FLOW)/scan_stitch.tcl $(BANK_FLOW)/report.tcl $(BANK_FLOW)/image.tcl)
	$(BANK_TIME) $(BANK_OPENROAD) $(BANK_FLOW)/place.tcl > $(BANK_BUILD)/3_place.log 2>&1 \
		|| (tail -20 $(BANK_BUILD)/3_place.log; exit 1)
	for mode in func bist shift; do \
		SIGNOFF_MODE=$$mode BANK_DB=$@ $(BANK_OPENROAD) $(BANK_FLOW)/report.tcl \
			> $(BANK_BUILD)/3_place_$$mode.log 2>&1 || { tail -20 $(BANK_BUILD)/3_place_$$mode.log; exit 1; }; \
	done
	BANK_DB=$@ BANK_IMAGE=$(BANK_BUILD)/3_place.png QT_QPA_PLATFORM=offscreen \
		$(BANK_OPENROAD) $(BANK_FLOW)/image.tcl > $(BANK_BUILD)/3_place_image.log 2>&1

# Clock tree, routing, final database and hand-off views

BANK_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
BANK_LIBERTY := $(foreach corner,$(BANK_CORNERS),$(BANK_BUILD)/views/smem_bank_$(corner).lib)
BANK_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds
BANK_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	$(BANK_BUILD)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef

.PHONY: bank bank-cts bank-route bank-final bank-views

bank: bank-final bank-views
bank-cts: $(BANK_BUILD)/4_cts.odb
bank-route: $(BANK_BUILD)/5_route.odb
bank-final: $(BANK_BUILD)/6_final.gds
bank-views: $(BANK_LIBERTY) $(BANK_BUILD)/views/smem_bank.lef $(BANK_BUILD)/7_clock.log

$(BANK_BUILD)/4_cts.odb: $(BANK_BUILD)/3_place.odb $(call stamp,bank_cts,$(BANK_COMMON) \
		$(BANK_FLOW)/load.tcl $(BANK_FLOW)/cts.tcl $(BANK_FLOW)/port_clock.tcl $(BANK_FLOW)/clock_report.tcl)
	BANK_DB=$< $(BANK_TIME) $(BANK_OPENROAD) $(BANK_FLOW)/cts.tcl > $(BANK_BUILD)/4_cts.log 2>&1 \
		|| (tail -20 $(BANK_BUILD)/4_cts.log; exit 1)
	BANK_DB=$@ $(BANK_OPENROAD) $(BANK_FLOW)/clock_report.tcl > $(BANK_BUILD)/4_cts_clock.log 2>&1

# Global routing is its own step, so that overflow is seen before the long detailed route
$(BANK_BUILD)/5_1_grt.odb: $(BANK_BUILD)/4_cts.odb \
		$(call stamp,bank_grt,$(BANK_COMMON) $(BANK_FLOW)/load.tcl $(BANK_FLOW)/global_route.tcl)
	BANK_DB=$< BANK_TREE=1 $(BANK_TIME) $(BANK_OPENROAD) $(BANK_FLOW)/global_route.tcl \
		> $(BANK_BUILD)/5_1_grt.log 2>&1 || (tail -20 $(BANK_BUILD)/5_1_grt.log; exit 1)

$(BANK_BUILD)/5_route.odb: $(BANK_BUILD)/5_1_grt.odb $(call stamp,bank_route,$(BANK_FLOW)/detail_route.tcl flow/common/decap.tcl)
	$(BANK_TIME) $(BANK_OPENROAD) $(BANK_FLOW)/detail_route.tcl > $(BANK_BUILD)/5_route.log 2>&1 \
		|| (tail -20 $(BANK_BUILD)/5_route.log; exit 1)

# Last repairs on the extracted routed database
$(BANK_BUILD)/5_2_eco.odb: $(BANK_BUILD)/5_route.odb \
		$(call stamp,bank_eco,$(BANK_COMMON) $(BANK_FLOW)/load.tcl $(BANK_FLOW)/eco.tcl $(BANK_FLOW)/port_clock.tcl \
		flow/common/decap.tcl)
	BANK_DB=$< BANK_TREE=1 BANK_DECAP_OUT=1 $(BANK_TIME) $(BANK_OPENROAD) $(BANK_FLOW)/eco.tcl > $(BANK_BUILD)/5_2_eco.log 2>&1 \
		|| (tail -20 $(BANK_BUILD)/5_2_eco.log; exit 1)

$(BANK_BUILD)/6_final.odb $(BANK_BUILD)/6_final.def $(BANK_BUILD)/6_final.v &: \
		$(BANK_BUILD)/5_2_eco.odb $(call stamp,bank_final,$(BANK_FLOW)/final.tcl)
	$(BANK_TIME) $(BANK_OPENROAD) $(BANK_FLOW)/final.tcl > $(BANK_BUILD)/6_final.log 2>&1 \
		|| (tail -20 $(BANK_BUILD)/6_final.log; exit 1)

# The .lyt finds its LEFs relative to the DEF's folder, so it is written for build/bank
$(BANK_BUILD)/klayout.lyt: $(BANK_LEFS)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt --output $@ \
		--lef-files $(BANK_LEFS) --reference-dir $(BANK_BUILD)

$(BANK_BUILD)/6_final.gds: $(BANK_BUILD)/6_final.def $(BANK_BUILD)/klayout.lyt
	$(BANK_TIME) klayout -zz -rd design_name=smem_bank -rd in_def=$(BANK_BUILD)/6_final.def \
		-rd in_files="$(BANK_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$@ \
		-rd tech_file=$(BANK_BUILD)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py \
		> $(BANK_BUILD)/6_gds.log 2>&1 || (tail -20 $(BANK_BUILD)/6_gds.log; exit 1)

$(BANK_BUILD)/views/smem_bank_%.lib: $(BANK_BUILD)/6_final.odb \
		$(call stamp,bank_views,$(BANK_FLOW)/views.tcl constraints/smem_bank.sdc)
	BANK_CORNER=$* $(BANK_TIME) $(BANK_OPENROAD) $(BANK_FLOW)/views.tcl > $(BANK_BUILD)/7_views_$*.log 2>&1 \
		|| (tail -20 $(BANK_BUILD)/7_views_$*.log; exit 1)

# The typical session also writes the abstract
$(BANK_BUILD)/views/smem_bank.lef: $(BANK_BUILD)/views/smem_bank_tt_025C_1v80.lib ;

$(BANK_BUILD)/7_clock.log: $(BANK_BUILD)/views/smem_bank_tt_025C_1v80.lib \
		$(call stamp,bank_clock,$(BANK_FLOW)/clock_report.tcl flow/common/rc.tcl constraints/smem_bank.sdc)
	BANK_DB=$(BANK_BUILD)/6_final.odb BANK_SPEF=$(BANK_BUILD)/views/smem_bank_tt_025C_1v80.spef \
		$(BANK_OPENROAD) $(BANK_FLOW)/clock_report.tcl > $@ 2>&1
