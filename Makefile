# Haskovo-SMEM build, test and sign-off

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
export FLOW_HOME ?= /opt/orfs/flow
export PYTHON_EXE ?= /opt/eda/bin/python

.PHONY: all test ci sim model pytest signoff-quick early clean

all: test

include flow/stamps.mk
include flow/bank.mk
include flow/top.mk
include flow/checks/gate.mk
-include formal/model.mk
-include signoff/scripts/checks.mk

# Testbench runs on the RTL, outside the sign-off tool
sim:
	bash tb/run_bench.sh

# Reference model tests
pytest:
	python3 -m pytest -q tests

# The landing checks (the README's test command)
test ci:
	bash .ci/checks.sh

clean:
	rm -rf build/*
