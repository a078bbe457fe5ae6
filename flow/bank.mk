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

$(BANK_VIEWS) &: flow/common/macro_views.py
	$(PYTHON_EXE) flow/common/macro_views.py $(BANK_BUILD)/views

$(BANK_BUILD)/1_synth.odb: $(BANK_RTL) $(BANK_VIEWS) $(BANK_FLOW)/config.mk constraints/smem_bank.sdc
	TMPDIR=/tmp $(BANK_TIME) $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(BANK_CONFIG) \
		WORK_HOME=$(abspath $(BANK_BUILD)) FLOW_VARIANT=base synth
	cp $(BANK_ORFS)/1_2_yosys.v $(BANK_BUILD)/1_synth.v
	cp $(BANK_ORFS)/1_synth.odb $@

$(BANK_BUILD)/2_floorplan.odb: $(BANK_BUILD)/1_synth.odb $(BANK_COMMON) \
		$(BANK_FLOW)/floorplan.tcl $(BANK_FLOW)/scan_replace.tcl $(BANK_FLOW)/pdn.tcl
	$(BANK_TIME) $(BANK_OPENROAD) $(BANK_FLOW)/floorplan.tcl > $(BANK_BUILD)/2_floorplan.log 2>&1 \
		|| (tail -20 $(BANK_BUILD)/2_floorplan.log; exit 1)

$(BANK_BUILD)/3_place.odb: $(BANK_BUILD)/2_floorplan.odb $(BANK_COMMON) \
		$(BANK_FLOW)/place.tcl $(BANK_FLOW)/scan_stitch.tcl $(BANK_FLOW)/report.tcl $(BANK_FLOW)/image.tcl
	$(BANK_TIME) $(BANK_OPENROAD) $(BANK_FLOW)/place.tcl > $(BANK_BUILD)/3_place.log 2>&1 \
		|| (tail -20 $(BANK_BUILD)/3_place.log; exit 1)
	for mode in func bist shift; do \
		SIGNOFF_MODE=$$mode BANK_DB=$@ $(BANK_OPENROAD) $(BANK_FLOW)/report.tcl \
			> $(BANK_BUILD)/3_place_$$mode.log 2>&1 || { tail -20 $(BANK_BUILD)/3_place_$$mode.log; exit 1; }; \
	done
	BANK_DB=$@ BANK_IMAGE=$(BANK_BUILD)/3_place.png QT_QPA_PLATFORM=offscreen \
		$(BANK_OPENROAD) $(BANK_FLOW)/image.tcl > $(BANK_BUILD)/3_place_image.log 2>&1
