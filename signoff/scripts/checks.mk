# The project's own checks beside the sign-off command, with a bad input for each

CHECKS := build/checks
CHECK_SCRIPTS := signoff/scripts
CHECK_TIME := timeout 180
# Flat timing extracts both routed levels first (about 4 minutes)
FLAT_TIME := timeout 1800
CHECK_OPENROAD := openroad -no_init -no_splash -exit -python
# The scripts import each other, and no bytecode cache belongs in the source tree
export PYTHONDONTWRITEBYTECODE := 1

# The floorplan and scan checks read the placed databases, which is as far as
# CI builds; own-checks and own-faults give them the final ones.
CHECK_STAGE ?= 3_place
BANK_CHECK_DB = build/bank/$(CHECK_STAGE).odb
TOP_CHECK_DB = $(TOP_BUILD)/$(CHECK_STAGE).odb
SCAN_NETLIST ?= $(CHECKS)/bank_$(CHECK_STAGE).v
SCAN_TOP ?= smem_bank
SCAN_CHAINS ?= 4

.PHONY: check-floorplan check-floorplan-top check-floorplan-fault scan-sim scan-sim-top scan-sim-fault \
	xcheck xcheck-fault targets targets-fault flat-timing flat-timing-fault own-checks own-faults \
	check-spares check-spares-top check-spares-placed check-spares-fault bench-runs bench-runs-fault \
	pin-antenna pin-antenna-fault

# A bad input must fail with status 1 (not a crash) and on the row named by its pattern
define expect_failure
	status=0; $(1) > $(2) 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -Eq '$(3)' $(2); then \
		tail -n 30 $(2); echo "$@: the bad input was not caught (status $$status), see $(2)"; exit 1; \
	fi; \
	echo "$@: the bad input fails as it should ($(2))"
endef

# Floorplan and scan targets
check-floorplan:
	mkdir -p $(CHECKS)
	$(CHECK_TIME) $(CHECK_OPENROAD) $(CHECK_SCRIPTS)/floorplan_check.py --level bank --db $(BANK_CHECK_DB) \
		--report $(CHECKS)/floorplan_bank.rpt

check-floorplan-top:
	mkdir -p $(CHECKS)
	$(CHECK_TIME) $(CHECK_OPENROAD) $(CHECK_SCRIPTS)/floorplan_check.py --level top --db $(TOP_CHECK_DB) \
		--report $(CHECKS)/floorplan_top.rpt

check-floorplan-fault:
	mkdir -p $(CHECKS)/faults
	$(CHECK_TIME) $(CHECK_OPENROAD) $(CHECK_SCRIPTS)/turn_macro.py $(BANK_CHECK_DB) \
		$(CHECKS)/faults/bank_macro_r0.odb
	$(call expect_failure,$(CHECK_TIME) $(CHECK_OPENROAD) $(CHECK_SCRIPTS)/floorplan_check.py \
		--db $(CHECKS)/faults/bank_macro_r0.odb,$(CHECKS)/faults/floorplan_macro.log,u_sram0/u_macro orientation +R0 .*FAIL)
	printf 'set_routing_layers -signal met1-met5\n' > $(CHECKS)/faults/routing_layers.tcl
	$(call expect_failure,$(CHECK_TIME) $(CHECK_OPENROAD) $(CHECK_SCRIPTS)/floorplan_check.py --db $(BANK_CHECK_DB) \
		--settings $(CHECKS)/faults/routing_layers.tcl,$(CHECKS)/faults/floorplan_layers.log,routing setting .* met5 .*FAIL)
	$(CHECK_TIME) $(CHECK_OPENROAD) $(CHECK_SCRIPTS)/open_scan_link.py $(BANK_CHECK_DB) \
		$(CHECKS)/faults/bank_open_link.odb --chain 1
	$(call expect_failure,$(CHECK_TIME) $(CHECK_OPENROAD) $(CHECK_SCRIPTS)/floorplan_check.py \
		--db $(CHECKS)/faults/bank_open_link.odb,$(CHECKS)/faults/floorplan_chain.log,^chain 1 +broken after [0-9]+ flops .*FAIL)

# Scan shift simulation
CHECK_NETLIST_STAMP := $(call stamp,check_netlist,$(CHECK_SCRIPTS)/write_netlist.py)

$(CHECKS)/bank_%.v: build/bank/%.odb $(CHECK_NETLIST_STAMP)
	mkdir -p $(CHECKS)
	$(CHECK_TIME) $(CHECK_OPENROAD) $(CHECK_SCRIPTS)/write_netlist.py $< $@

$(CHECKS)/top_%.v: $(TOP_BUILD)/%.odb $(CHECK_NETLIST_STAMP)
	mkdir -p $(CHECKS)
	$(CHECK_TIME) $(CHECK_OPENROAD) $(CHECK_SCRIPTS)/write_netlist.py $< $@

scan-sim: $(SCAN_NETLIST)
	$(CHECK_TIME) python3 $(CHECK_SCRIPTS)/scan_sim.py --netlist $(SCAN_NETLIST) --top $(SCAN_TOP) \
		--chains $(SCAN_CHAINS) --work $(CHECKS)/scan_sim --report $(CHECKS)/scan_sim.rpt

# The top's chains 0 to 15 pass through the banks, so the bank netlist of the same stage goes in too
scan-sim-top: $(CHECKS)/top_$(CHECK_STAGE).v $(CHECKS)/bank_$(CHECK_STAGE).v
	$(CHECK_TIME) python3 $(CHECK_SCRIPTS)/scan_sim.py --netlist $^ --top smem --chains 20 \
		--work $(CHECKS)/scan_sim_top --report $(CHECKS)/scan_sim_top.rpt

scan-sim-fault: $(CHECKS)/bank_$(CHECK_STAGE).v
	mkdir -p $(CHECKS)/faults
	python3 $(CHECK_SCRIPTS)/break_chain.py $< $(CHECKS)/faults/bank_broken_chain.v --chain 1
	$(call expect_failure,$(CHECK_TIME) python3 $(CHECK_SCRIPTS)/scan_sim.py --netlist \
		$(CHECKS)/faults/bank_broken_chain.v --chains 4 --work $(CHECKS)/faults/scan_sim,$(CHECKS)/faults/scan_sim.log,^chain 1 .* [1-9][0-9]* of [0-9]+ bits wrong.*FAIL)

# Four-state reset simulation
xcheck:
	$(CHECK_TIME) python3 $(CHECK_SCRIPTS)/xcheck.py --work $(CHECKS)/xcheck --report $(CHECKS)/xcheck.rpt

# One clock period of reset leaves the outputs unknown after the release
xcheck-fault:
	mkdir -p $(CHECKS)/faults
	$(call expect_failure,$(CHECK_TIME) python3 $(CHECK_SCRIPTS)/xcheck.py --reset-ns 13.333 \
		--work $(CHECKS)/faults/xcheck,$(CHECKS)/faults/xcheck.log,_req_ready .*unknown.*FAIL)

# Targets of the specification
targets:
	mkdir -p $(CHECKS)
	$(CHECK_TIME) $(CHECK_OPENROAD) $(CHECK_SCRIPTS)/targets.py --work $(CHECKS)/targets \
		--report $(CHECKS)/targets.rpt

targets-fault:
	mkdir -p $(CHECKS)/faults
	printf 'set_max_transition 0.05 -clock_path [all_clocks]\n' > $(CHECKS)/faults/clock_slew.sdc
	$(call expect_failure,$(CHECK_TIME) $(CHECK_OPENROAD) $(CHECK_SCRIPTS)/targets.py \
		--extra-sdc $(CHECKS)/faults/clock_slew.sdc --work $(CHECKS)/faults/targets,$(CHECKS)/faults/targets.log,clock-pin slew .*pins over.*FAIL)

# Flat timing across both levels
# Without FLAT_TOP_DB and FLAT_BANK_DB the script takes the final databases in
# build/, or the placed ones before routing
FLAT_TOP_DB ?=
FLAT_BANK_DB ?=
FLAT_VIEWS ?= build/bank/views
FLAT_JOBS ?= 2
FLAT_LABEL ?=
FLAT_INPUTS = $(if $(FLAT_TOP_DB),--top-db $(FLAT_TOP_DB)) $(if $(FLAT_BANK_DB),--bank-db $(FLAT_BANK_DB)) \
	--views $(FLAT_VIEWS) --jobs $(FLAT_JOBS)

flat-timing:
	$(FLAT_TIME) python3 $(CHECK_SCRIPTS)/flat_timing.py $(FLAT_INPUTS) --work $(CHECKS)/flat \
		$(if $(FLAT_LABEL),--label "$(FLAT_LABEL)") --report $(CHECKS)/flat_timing.rpt

# Half of the bank's nets without parasitics
flat-timing-fault:
	mkdir -p $(CHECKS)/faults/bank_spef
	$(FLAT_TIME) python3 $(CHECK_SCRIPTS)/flat_timing.py $(FLAT_INPUTS) --export-only --work $(CHECKS)/faults/flat
	for corner in ss_100C_1v60 ff_n40C_1v95; do \
		python3 $(CHECK_SCRIPTS)/cut_spef.py $(CHECKS)/faults/flat/smem_bank/$$corner.spef \
			$(CHECKS)/faults/bank_spef/$$corner.spef; \
	done
	$(call expect_failure,$(FLAT_TIME) python3 $(CHECK_SCRIPTS)/flat_timing.py --modes func --ideal-clocks \
		--views $(FLAT_VIEWS) --jobs $(FLAT_JOBS) \
		--bank-netlist $(CHECKS)/faults/flat/smem_bank.v --bank-spef-dir $(CHECKS)/faults/bank_spef \
		--top-netlist $(CHECKS)/faults/flat/smem.v --top-spef-dir $(CHECKS)/faults/flat/smem \
		--work $(CHECKS)/faults/flat,$(CHECKS)/faults/flat_timing.log,func ss_100C_1v60 parasitics .*FAIL)

# Spare cells, decap fill and revision straps
SPARE_CHECK := $(CHECK_TIME) $(CHECK_OPENROAD) $(CHECK_SCRIPTS)/spare_check.py

check-spares:
	mkdir -p $(CHECKS)
	$(SPARE_CHECK) --level bank --report $(CHECKS)/spares_bank.rpt

check-spares-top:
	mkdir -p $(CHECKS)
	$(SPARE_CHECK) --level top --report $(CHECKS)/spares_top.rpt

check-spares-placed:
	mkdir -p $(CHECKS)
	$(SPARE_CHECK) --level bank --placed-only --report $(CHECKS)/spares_bank_placed.rpt

# A limit of 10 um, which the groups can't meet
check-spares-fault:
	mkdir -p $(CHECKS)/faults
	$(call expect_failure,$(SPARE_CHECK) --level bank --placed-only --limit 10,$(CHECKS)/faults/spares.log,largest distance to a group, placed .*FAIL)

# Testbench runs of make sim, on the RTL
BENCH_TIME := timeout 1800

bench-runs:
	$(BENCH_TIME) bash tb/run_bench.sh $(CHECKS)/bench

# smem_regs taking an access during a core reset, which reloads the read data that an
# acknowledge already crossing then returns
bench-runs-fault:
	mkdir -p $(CHECKS)/faults/rtl
	cp rtl/*.sv $(CHECKS)/faults/rtl/
	sed -i 's/assign access = req_seen && !ack_to_reg && rst_n;/assign access = req_seen \&\& !ack_to_reg;/' \
		$(CHECKS)/faults/rtl/smem_regs.sv
	! cmp -s rtl/smem_regs.sv $(CHECKS)/faults/rtl/smem_regs.sv
	$(call expect_failure,$(BENCH_TIME) bash tb/run_bench.sh $(CHECKS)/faults/bench $(CHECKS)/faults/rtl,$(CHECKS)/faults/bench.log,^FAIL .*test=reset_ack .seed=17 )

# Antenna ratios at the controller pins, with the controllers' own wires and
# gates, on the routed top and controller (flow/smem/pin_nets.py and
# flow/smem/pin_ratios.py)
PIN_TECH_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
PIN_CELL_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
PIN_TOP_DB ?= $(TOP_BUILD)/6_final.odb
PIN_BANK_DB ?= build/bank/6_final.odb

pin-antenna:
	mkdir -p $(CHECKS)
	PIN_TOP_DB=$(PIN_TOP_DB) PIN_BANK_DB=$(PIN_BANK_DB) PIN_OUT=$(CHECKS)/pin_nets.json \
		$(CHECK_TIME) $(CHECK_OPENROAD) flow/smem/pin_nets.py
	$(CHECK_TIME) $(PYTHON_EXE) flow/smem/pin_ratios.py $(CHECKS)/pin_nets.json $(PIN_TECH_LEF) $(PIN_CELL_LEF) \
		| tee $(CHECKS)/pin_antenna.rpt

# The metal ratios at a tenth of the tech LEF's, which the routed nets exceed
pin-antenna-fault: pin-antenna
	mkdir -p $(CHECKS)/faults
	sed -E '/ANTENNADIFFSIDEAREARATIO PWL/s/\( ([0-9.]+) ([0-9.]+) \)/( \1 \2e-1 )/g' $(PIN_TECH_LEF) \
		> $(CHECKS)/faults/pin_tech.lef
	! cmp -s $(PIN_TECH_LEF) $(CHECKS)/faults/pin_tech.lef
	$(call expect_failure,$(CHECK_TIME) $(PYTHON_EXE) flow/smem/pin_ratios.py $(CHECKS)/pin_nets.json \
		$(CHECKS)/faults/pin_tech.lef $(PIN_CELL_LEF),$(CHECKS)/faults/pin_antenna.log,[1-9][0-9]* over the limit)

# Every check runs even when an earlier one fails
own-checks:
	$(MAKE) -k CHECK_STAGE=6_final check-floorplan check-floorplan-top check-spares check-spares-top scan-sim \
		scan-sim-top xcheck targets flat-timing bench-runs pin-antenna

own-faults:
	$(MAKE) -k CHECK_STAGE=6_final check-floorplan-fault check-spares-fault scan-sim-fault xcheck-fault \
		targets-fault flat-timing-fault bench-runs-fault pin-antenna-fault
