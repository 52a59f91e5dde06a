SHELL := /bin/bash
export TMPDIR := /tmp
THREADS ?= 8
BUILD := build

RTL_FILES := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: all lint test bench unit unit-mutants model-test cases model ci early floorcheck signoff clean lockstep lockstep-bad

all: test

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME $(RTL_FILES) tb/cells/*.sv --top-module guava_ulc

bench:
	bash tb/run_bench.sh

unit:
	bash scripts/unit_tests.sh

# the mutants that the full-chip bench leaves, on copies of their units
unit-mutants:
	bash scripts/unit_mutants.sh

model-test:
	python3 -m pytest -q model/test_model.py

# the combine against its frozen version, and the same run on a planted fault, which must fail
lockstep:
	bash scripts/combine_lockstep.sh

lockstep-bad:
	if BAD=1 SEEDS=1 LOCKSTEP_BUILD=build/combine_lockstep_bad bash scripts/combine_lockstep.sh; then \
	  echo "lockstep passed a planted fault"; exit 1; fi

cases:
	python3 model/make_cases.py --out tests/cases

test: model-test unit bench

include flow/flow.mk
include scripts/own_checks.mk
-include model/murphi/model.mk
include scripts/scan.mk
include eco/eco.mk

ci:
	bash scripts/ci.sh

# the whole flow to GDS, the sign-off command and the own checks
signoff: $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.v
	bash scripts/signoff.sh

clean:
	rm -rf $(BUILD)/*
