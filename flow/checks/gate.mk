# Stage gate on the placed bank, and its deliberate failure

.PHONY: bank-gate bank-gate-fault

bank-gate: build/bank/3_place.odb
	mkdir -p build/checks
	STAGE_DB=build/bank/3_place.odb STAGE_SDC=constraints/smem_bank.sdc \
		openroad -no_init -exit flow/checks/stage_gate.tcl > build/checks/stage_gate.log 2>&1 \
		|| { grep 'stage gate' build/checks/stage_gate.log; exit 1; }
	grep 'stage gate' build/checks/stage_gate.log

# The gate must stop a constraint that matches nothing
bank-gate-fault: build/bank/3_place.odb
	mkdir -p build/checks
	cp constraints/smem_bank.sdc build/checks/unmatched.sdc
	printf '\n# deliberate test fault\nset_false_path -hold -from [get_pins no_such_register/Q]\n' >> build/checks/unmatched.sdc
	if STAGE_DB=build/bank/3_place.odb STAGE_SDC=build/checks/unmatched.sdc \
		openroad -no_init -exit flow/checks/stage_gate.tcl > build/checks/stage_gate_fault.log 2>&1; then \
		echo "stage gate passed a constraint that matches nothing"; exit 1; fi
	grep -q 'FAIL func: .* match nothing' build/checks/stage_gate_fault.log
	echo "stage gate: stopped the unmatched constraint, as it must"
