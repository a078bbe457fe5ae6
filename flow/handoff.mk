# Hand-off views of smem and smem_bank, from their routed databases

HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HANDOFF_TOP_BUILD ?= $(TOP_BUILD)
HANDOFF_BANK_BUILD ?= $(BANK_BUILD)
HANDOFF_OUT ?= $(HANDOFF_ROOT)/build/handoff
HANDOFF_THREADS ?= 2

HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES := func bist shift
HANDOFF_TOP_DB := $(HANDOFF_TOP_BUILD)/6_final.odb
HANDOFF_BANK_DB := $(HANDOFF_BANK_BUILD)/6_final.odb
HANDOFF_BANK_VIEWS := $(HANDOFF_BANK_BUILD)/views

HANDOFF_TOP := $(HANDOFF_OUT)/smem
HANDOFF_BANK := $(HANDOFF_OUT)/smem_bank
HANDOFF_REPORTS := $(HANDOFF_OUT)/reports
HANDOFF_WORK := $(HANDOFF_OUT)/work

HANDOFF_RUN = env HANDOFF_ROOT=$(HANDOFF_ROOT) HANDOFF_WORK=$(HANDOFF_WORK) \
    HANDOFF_BANK_VIEWS=$(abspath $(HANDOFF_BANK_VIEWS)) \
    /usr/bin/time -f "%e s elapsed, %M KB peak" \
    openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS)

HANDOFF_TOP_LIBERTY := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/smem_$(corner).lib)
HANDOFF_TOP_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/smem_$(corner).spef)
HANDOFF_TOP_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TOP)/smem_$(mode).sdc)
HANDOFF_BANK_LIBERTY := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BANK)/smem_bank_$(corner).lib)
HANDOFF_BANK_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BANK)/smem_bank_$(corner).spef)
HANDOFF_BANK_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_BANK)/smem_bank_$(mode).sdc)
HANDOFF_TOP_SUMMARIES := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_REPORTS)/smem/$(mode)_summary.rpt)
HANDOFF_BANK_SUMMARIES := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_REPORTS)/smem_bank/$(mode)_summary.rpt)
HANDOFF_SUMMARIES := $(HANDOFF_TOP_SUMMARIES) $(HANDOFF_BANK_SUMMARIES)

HANDOFF_VIEWS := $(addprefix $(HANDOFF_TOP)/smem,.gds .v _power.v .lef) \
    $(HANDOFF_TOP_LIBERTY) $(HANDOFF_TOP_SPEF) $(HANDOFF_TOP_SDC) \
    $(addprefix $(HANDOFF_BANK)/smem_bank,.gds .v _power.v .lef) \
    $(HANDOFF_BANK_LIBERTY) $(HANDOFF_BANK_SPEF) $(HANDOFF_BANK_SDC) \
    $(HANDOFF_TOP)/pin_order_smem.csv $(HANDOFF_BANK)/pin_order_smem_bank.csv

.PHONY: handoff pin-order

handoff: $(HANDOFF_VIEWS) $(HANDOFF_SUMMARIES) $(call stamp,handoff_check,flow/handoff/check.py)
	python3 $(HANDOFF_ROOT)/flow/handoff/check.py --report $(HANDOFF_REPORTS)/views.rpt \
	    $(HANDOFF_VIEWS) $(HANDOFF_SUMMARIES)
	cat $(HANDOFF_SUMMARIES) > $(HANDOFF_REPORTS)/summary.rpt
	cat $(HANDOFF_REPORTS)/summary.rpt
	for level in smem smem_bank; do \
	    cmp -s $(HANDOFF_OUT)/$$level/pin_order_$$level.csv $(HANDOFF_ROOT)/doc/pin_order_$$level.csv \
	        || echo "handoff: doc/pin_order_$$level.csv differs from this layout, make pin-order updates it"; \
	done
	@echo "handoff: views in $(HANDOFF_OUT)"

# The committed pin order
pin-order: $(HANDOFF_TOP)/pin_order_smem.csv $(HANDOFF_BANK)/pin_order_smem_bank.csv
	cp $^ $(HANDOFF_ROOT)/doc/

# Top timing model and parasitics, one openroad session per corner
$(HANDOFF_TOP_SPEF): $(HANDOFF_TOP)/smem_%.spef: $(HANDOFF_TOP_DB) $(HANDOFF_BANK_VIEWS)/smem_bank_%.lib \
	    $(call stamp,handoff_views,flow/handoff/views.tcl constraints/smem.sdc)
	mkdir -p $(HANDOFF_TOP) $(HANDOFF_WORK)
	rm -f $(HANDOFF_TOP)/smem_$*.lib $(HANDOFF_TOP)/smem_$*.spef
	HANDOFF_CORNER=$* HANDOFF_DB=$(abspath $(HANDOFF_TOP_DB)) HANDOFF_DIR=$(HANDOFF_TOP) $(HANDOFF_RUN) \
	    $(HANDOFF_ROOT)/flow/handoff/views.tcl > $(HANDOFF_WORK)/smem_views_$*.log 2>&1 \
	    && test -s $(HANDOFF_TOP)/smem_$*.lib \
	    || { tail -n 20 $(HANDOFF_WORK)/smem_views_$*.log; rm -f $(HANDOFF_TOP)/smem_$*.*; exit 1; }

# The same session writes the model after the parasitics
$(HANDOFF_TOP_LIBERTY): $(HANDOFF_TOP)/smem_%.lib: $(HANDOFF_TOP)/smem_%.spef ;

# Top netlists and abstract
# The abstract gets antenna values on each pin, since OpenROAD's abstract has
# none: on an output the cells behind it, on an input its smallest gate. The
# room for the block's own wires that the controller's copy leaves is not
# taken here: bank_lef.py bounds it with the wires of the whole net, island
# or not, and on 33 of the top's 392 inputs (clk_reg on met4 among them) that
# bound leaves no area at all, so only the pin rows of the wire table go to
# the script.
$(HANDOFF_TOP)/smem.v $(HANDOFF_TOP)/smem_power.v $(HANDOFF_TOP)/smem.lef &: $(HANDOFF_TOP_DB) \
	    $(call stamp,handoff_layout,flow/handoff/layout.tcl) \
	    $(call stamp,handoff_antenna,flow/smem/bank_pins.tcl flow/smem/bank_lef.py)
	mkdir -p $(HANDOFF_TOP) $(HANDOFF_WORK)
	rm -f $(HANDOFF_TOP)/smem.v $(HANDOFF_TOP)/smem_power.v $(HANDOFF_TOP)/smem.lef
	HANDOFF_LEVEL=smem HANDOFF_DB=$(abspath $(HANDOFF_TOP_DB)) HANDOFF_DIR=$(HANDOFF_TOP) \
	    HANDOFF_LEF=$(HANDOFF_WORK)/smem_abstract.lef $(HANDOFF_RUN) $(HANDOFF_ROOT)/flow/handoff/layout.tcl \
	    > $(HANDOFF_WORK)/smem_layout.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/smem_layout.log; exit 1; }
	TOP_BANK_ODB=$(abspath $(HANDOFF_TOP_DB)) TOP_BANK_PINS=$(HANDOFF_WORK)/smem_pins.tsv \
	    TOP_BANK_WIRES=$(HANDOFF_WORK)/smem_wires.tsv $(HANDOFF_RUN) \
	    $(HANDOFF_ROOT)/flow/smem/bank_pins.tcl > $(HANDOFF_WORK)/smem_pins.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_WORK)/smem_pins.log; exit 1; }
	awk -F '\t' '$$2 == "pin"' $(HANDOFF_WORK)/smem_wires.tsv > $(HANDOFF_WORK)/smem_pin_layers.tsv
	python3 $(HANDOFF_ROOT)/flow/smem/bank_lef.py $(HANDOFF_WORK)/smem_abstract.lef $(HANDOFF_WORK)/smem_pins.tsv \
	    $(HANDOFF_WORK)/smem_pin_layers.tsv $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	    $(HANDOFF_TOP)/smem.lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

$(HANDOFF_TOP)/smem.gds: $(HANDOFF_TOP_BUILD)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

# Controller views
# The abstract is the top flow's copy with antenna values, and the timing
# models and parasitics are those that the top was built and signed off with.
$(HANDOFF_BANK)/smem_bank.gds: $(HANDOFF_BANK_BUILD)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_BANK)/smem_bank.lef: $(HANDOFF_TOP_BUILD)/bank/smem_bank.lef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_BANK_LIBERTY): $(HANDOFF_BANK)/smem_bank_%.lib: $(HANDOFF_BANK_VIEWS)/smem_bank_%.lib
	mkdir -p $(@D)
	cp $< $@

# Its parasitics come from the session that wrote its model
$(HANDOFF_BANK_SPEF): $(HANDOFF_BANK)/smem_bank_%.spef: $(HANDOFF_BANK_VIEWS)/smem_bank_%.lib
	mkdir -p $(@D)
	cp $(HANDOFF_BANK_VIEWS)/smem_bank_$*.spef $@

$(HANDOFF_BANK)/smem_bank.v $(HANDOFF_BANK)/smem_bank_power.v &: $(HANDOFF_BANK_DB) \
	    $(call stamp,handoff_layout,flow/handoff/layout.tcl)
	mkdir -p $(HANDOFF_BANK) $(HANDOFF_WORK)
	rm -f $(HANDOFF_BANK)/smem_bank.v $(HANDOFF_BANK)/smem_bank_power.v
	HANDOFF_LEVEL=smem_bank HANDOFF_DB=$(abspath $(HANDOFF_BANK_DB)) HANDOFF_DIR=$(HANDOFF_BANK) $(HANDOFF_RUN) \
	    $(HANDOFF_ROOT)/flow/handoff/layout.tcl > $(HANDOFF_WORK)/smem_bank_layout.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_WORK)/smem_bank_layout.log; exit 1; }

# Constraints and timing reports, one session per level and mode with every corner
HANDOFF_TIMING_STAMP := $(call stamp,handoff_timing,flow/handoff/timing.tcl constraints/smem.sdc constraints/smem_bank.sdc)

$(HANDOFF_TOP_SDC): $(HANDOFF_TOP)/smem_%.sdc: $(HANDOFF_TOP_DB) $(HANDOFF_TOP_SPEF) \
	    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BANK_VIEWS)/smem_bank_$(corner).lib) $(HANDOFF_TIMING_STAMP)
	mkdir -p $(HANDOFF_REPORTS)/smem $(HANDOFF_WORK)
	rm -f $(HANDOFF_REPORTS)/smem/$*_* $(HANDOFF_TOP)/smem_$*.sdc
	HANDOFF_LEVEL=smem HANDOFF_MODE=$* HANDOFF_DB=$(abspath $(HANDOFF_TOP_DB)) HANDOFF_DIR=$(HANDOFF_TOP) \
	    HANDOFF_REPORTS=$(HANDOFF_REPORTS)/smem $(HANDOFF_RUN) $(HANDOFF_ROOT)/flow/handoff/timing.tcl \
	    > $(HANDOFF_WORK)/smem_timing_$*.log 2>&1 && test -s $(HANDOFF_REPORTS)/smem/$*_summary.rpt \
	    || { tail -n 20 $(HANDOFF_WORK)/smem_timing_$*.log; rm -f $(HANDOFF_REPORTS)/smem/$*_* $@; exit 1; }

# The same session writes the reports after the constraints
$(HANDOFF_TOP_SUMMARIES): $(HANDOFF_REPORTS)/smem/%_summary.rpt: $(HANDOFF_TOP)/smem_%.sdc ;

$(HANDOFF_BANK_SDC): $(HANDOFF_BANK)/smem_bank_%.sdc: $(HANDOFF_BANK_DB) $(HANDOFF_BANK_SPEF) \
	    $(HANDOFF_BANK_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib $(HANDOFF_TIMING_STAMP)
	mkdir -p $(HANDOFF_REPORTS)/smem_bank $(HANDOFF_WORK)
	rm -f $(HANDOFF_REPORTS)/smem_bank/$*_* $(HANDOFF_BANK)/smem_bank_$*.sdc
	HANDOFF_LEVEL=smem_bank HANDOFF_MODE=$* HANDOFF_DB=$(abspath $(HANDOFF_BANK_DB)) HANDOFF_DIR=$(HANDOFF_BANK) \
	    HANDOFF_REPORTS=$(HANDOFF_REPORTS)/smem_bank $(HANDOFF_RUN) $(HANDOFF_ROOT)/flow/handoff/timing.tcl \
	    > $(HANDOFF_WORK)/smem_bank_timing_$*.log 2>&1 && test -s $(HANDOFF_REPORTS)/smem_bank/$*_summary.rpt \
	    || { tail -n 20 $(HANDOFF_WORK)/smem_bank_timing_$*.log; rm -f $(HANDOFF_REPORTS)/smem_bank/$*_* $@; exit 1; }

$(HANDOFF_BANK_SUMMARIES): $(HANDOFF_REPORTS)/smem_bank/%_summary.rpt: $(HANDOFF_BANK)/smem_bank_%.sdc ;

# Pin order from the routed layouts
$(HANDOFF_TOP)/pin_order_smem.csv: $(HANDOFF_TOP_DB) $(call stamp,handoff_pin_order,flow/handoff/pin_order.py)
	mkdir -p $(@D)
	openroad -no_init -no_splash -exit -python $(HANDOFF_ROOT)/flow/handoff/pin_order.py $(abspath $<) $@ \
	    || { rm -f $@; exit 1; }

$(HANDOFF_BANK)/pin_order_smem_bank.csv: $(HANDOFF_BANK_DB) $(call stamp,handoff_pin_order,flow/handoff/pin_order.py)
	mkdir -p $(@D)
	openroad -no_init -no_splash -exit -python $(HANDOFF_ROOT)/flow/handoff/pin_order.py $(abspath $<) $@ \
	    || { rm -f $@; exit 1; }
