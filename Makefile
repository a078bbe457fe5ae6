# Haskovo-SMEM build, test and sign-off

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
export FLOW_HOME ?= /opt/orfs/flow
export PYTHON_EXE ?= /opt/eda/bin/python

.PHONY: all test ci sim model pytest signoff clean prove-port-head

all: test

include flow/stamps.mk
include flow/bank.mk
include flow/top.mk
include flow/checks/gate.mk
-include formal/model.mk
-include signoff/scripts/checks.mk
include flow/handoff.mk

# Testbench runs on the RTL, outside the sign-off tool
sim:
	bash tb/run_bench.sh

# Proof that the surviving top mutant leaves the port unit's outputs alone
prove-port-head:
	bash tb/prove_port_head.sh build/formal/port_head

# Reference model tests
pytest:
	python3 -m pytest -q tests

# The landing checks (the README's test command)
test ci:
	bash .ci/checks.sh

# Release sign-off, outside CI: both levels to GDS, the sign-off command on
# each with the release bars (nothing may stand open, and the figures must
# agree with runs/signoff.csv), the project's own checks, then the hand-off
# views. The sign-off command writes that record only in a run of its own
# (signoff run CONFIG --record). The top is a make of its own, so that it
# reads the controller's final views, which don't exist when this one starts.
# The controller's sign-off runs beside the top's flow (6 and 8 threads), and
# the own checks beside the hand-off views; the top's sign-off reads the
# controller's report, so it waits for it.
signoff:
	$(MAKE) bank
	status=0; \
	signoff run signoff/smem_bank.toml --release -j 6 > build/signoff_smem_bank.log 2>&1 & bank=$$!; \
	$(MAKE) top || status=1; \
	wait $$bank || status=1; \
	cat build/signoff_smem_bank.log; \
	signoff run signoff/smem.toml --release -j 8 || status=1; \
	$(MAKE) -k own-checks > build/own_checks.log 2>&1 & checks=$$!; \
	$(MAKE) handoff || status=1; \
	wait $$checks || status=1; \
	cat build/own_checks.log; \
	exit $$status

clean:
	rm -rf build/*
