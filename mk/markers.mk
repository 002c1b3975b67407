PYTHON ?= python3

# ROUTER CHECKER MARKERS
# The finish stage's markers after fill, by type, layer and cause. The GCell step is the
# floorplan's (GCELLGRID in 6_final.def).
MARKERS_REPORT ?= $(BUILD_ROOT)/1/reports/6_final_drc.rpt
MARKERS_GCELL ?= 0.57

.PHONY: markers markers-test

markers:
	$(PYTHON) tests/analysis/markers/classify.py $(MARKERS_REPORT) --gcell $(MARKERS_GCELL)

markers-test:
	bash tests/analysis/markers/test_classify.sh $(MARKERS_REPORT)
