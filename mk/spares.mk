SPARE_STAGES := 3_scan 4_place 5_groute 6_cts 7_groute 7_route 6_final
SPARE_ECO ?= 0
SPARE_FAULT_DB ?= $(BUILD_DIR)/2_floorplan.odb
SPARE_FAULT_DIR ?= $(BUILD_DIR)/spare_faults

.PHONY: spares spares-faults

# SPARE CELL CHECK
# The floorplan's table is the reference for every later stage. Set SPARE_ECO=1 after an ECO has
# used spares, so that they are listed instead of failed.
SPARE_CHECK = mkdir -p $(LOG_DIR) && \
    SPARE_DB=$(BUILD_DIR)/$(1).odb SPARE_REPORT=$(BUILD_DIR)/reports/spares_$(1).txt \
    SPARE_TABLE=$(BUILD_DIR)/reports/spares_$(1).tsv SPARE_ECO=$(SPARE_ECO) \
    $(if $(filter-out 2_floorplan,$(1)),SPARE_REFERENCE=$(BUILD_DIR)/reports/spares_2_floorplan.tsv) \
    $(OPENROAD) -exit -no_init -no_splash -threads 4 flow/spare_check.tcl > $(LOG_DIR)/spares_$(1).log 2>&1 \
    && echo "$(1): $$(tail -1 $(BUILD_DIR)/reports/spares_$(1).txt)" \
    || { grep '^FAIL\|^Error' $(LOG_DIR)/spares_$(1).log | head -20; echo "$(1): spare check did not pass"; false; }

# Every later stage whose database exists is checked, and the target fails if any one fails.
spares:
	$(call SPARE_CHECK,2_floorplan)
	@status=0; for stage in $(SPARE_STAGES); do \
	    if [ -f $(BUILD_DIR)/$$stage.odb ]; then $(call SPARE_CHECK,$$stage) || status=1; fi; \
	done; exit $$status

# CHECK ON BAD COPIES
spares-faults:
	SPARE_FAULT_DB=$(SPARE_FAULT_DB) SPARE_FAULT_OUT=$(SPARE_FAULT_DIR) \
	    $(OPENROAD) -exit -no_init -no_splash -threads 4 tests/spares/faults.tcl
