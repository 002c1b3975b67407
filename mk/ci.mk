# CONTINUOUS INTEGRATION
# The README's test command. Each step stops the run on failure.
PYTHON_FMA ?= /usr/bin/python3
CI_DIR := build/ci

.PHONY: ci ci-model ci-function ci-probes ci-flow ci-early ci-check

# The model, the function checks and the probes need no layout, so they run beside the flow to
# placement, which is the longest step; the early sign-off and the floorplan check follow it. Run one
# after the other, the steps took 22 minutes on this machine, over CI's 20.
CI_PROBES_JOBS ?= 4

ci:
	$(MAKE) --no-print-directory --output-sync=target -j 4 ci-model ci-function ci-probes ci-flow
	$(MAKE) --no-print-directory --output-sync=target -j 2 ci-early ci-check

ci-model:
	$(PYTHON_FMA) model/selftest.py
	$(PYTHON_FMA) model/gen_cases.py --check

ci-function:
	$(SIGNOFF) run signoff/leman_fpu.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function -j 6

ci-probes:
	$(MAKE) --no-print-directory probes PROBES_JOBS=$(CI_PROBES_JOBS)

ci-flow: $(BUILD_ROOT)/1/4_place.odb

ci-early: ci-flow
	$(SIGNOFF) run signoff/leman_fpu.toml --early $(BUILD_ROOT)/1/4_place.odb --out $(CI_DIR)/early

ci-check: ci-flow
	$(OPENROAD) -exit -no_init -no_splash -threads $(NUM_THREADS) flow/check_floorplan.tcl
