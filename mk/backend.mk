PYTHON_EXE ?= python3
GDS_TOP := leman_fpu
GDS_ALLOW_EMPTY := fakeregfile_128x64
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
KIT_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: cts global-route route finish gds eco signoff metrics-groute

cts: $(BUILD_DIR)/6_cts.odb
global-route: $(BUILD_DIR)/7_groute.odb
route: $(BUILD_DIR)/7_route.odb
finish: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.gds
gds: $(BUILD_DIR)/6_final.gds

# CLOCK TREE
$(BUILD_DIR)/6_cts.hash: $(BUILD_DIR)/4_place.odb FORCE
	@$(STAMP) $@ "SPARE_CELLS PLACEMENT CORNERS CLOCK_TREE TIMING_REPAIR REPORTS" $< flow/stages/6_cts.tcl \
	    flow/scan_stitch.tcl flow/leman_fpu/clock.tcl flow/report_timing.tcl $(FLOW_LIB) $(SDC)

$(BUILD_DIR)/6_cts.odb: $(BUILD_DIR)/6_cts.hash | $(LIBS)
	@mkdir -p $(LOG_DIR) $(BUILD_DIR)/reports
	$(RUN_OPENROAD) flow/stages/6_cts.tcl > $(LOG_DIR)/6_cts.log 2>&1 || { tail -20 $(LOG_DIR)/6_cts.log; exit 1; }
	$(call SPARE_CHECK,6_cts)
	$(call BUILT,6_cts)

# GLOBAL ROUTE
# The clock tree is balanced again on the global routes here, and the stage's database is the one
# that the clock figures are judged on before detailed routing (make metrics-groute).
$(BUILD_DIR)/7_groute.hash: $(BUILD_DIR)/6_cts.odb FORCE
	@$(STAMP) $@ "PLACEMENT GLOBAL_ROUTE CLOCK_BALANCE_ON_ROUTES CLOCK_TREE CORNERS TIMING_REPAIR ROUTING REPORTS" $< \
	    flow/stages/7_groute.tcl flow/leman_fpu/clock.tcl flow/report_timing.tcl $(FLOW_LIB) $(SDC)

$(BUILD_DIR)/7_groute.odb: $(BUILD_DIR)/7_groute.hash | $(LIBS)
	$(RUN_OPENROAD) flow/stages/7_groute.tcl > $(LOG_DIR)/7_groute.log 2>&1 || { tail -20 $(LOG_DIR)/7_groute.log; exit 1; }
	$(call SPARE_CHECK,7_groute)
	$(call BUILT,7_groute)

$(BUILD_DIR)/7_groute.spef: $(BUILD_DIR)/7_groute.odb

metrics-groute: $(BUILD_DIR)/7_groute.spef | $(LIBS)
	@mkdir -p $(METRICS_DIR)
	METRICS_DB=$(BUILD_DIR)/7_groute.odb METRICS_SPEF=$(BUILD_DIR)/7_groute.spef \
	    METRICS_REPORT=$(BUILD_DIR)/reports/7_groute_metrics.txt $(OPENROAD) -exit -no_init -no_splash \
	    -threads $(METRICS_THREADS) tests/metrics/metrics.tcl

# DETAILED ROUTE
$(BUILD_DIR)/7_route.hash: $(BUILD_DIR)/7_groute.odb FORCE
	@$(STAMP) $@ "PLACEMENT CORNERS ROUTING REPORTS" $< flow/stages/7_route.tcl \
	    flow/leman_fpu/clock.tcl flow/report_timing.tcl $(FLOW_LIB) $(SDC)

$(BUILD_DIR)/7_route.odb: $(BUILD_DIR)/7_route.hash | $(LIBS)
	$(RUN_OPENROAD) flow/stages/7_route.tcl > $(LOG_DIR)/7_route.log 2>&1 || { tail -20 $(LOG_DIR)/7_route.log; exit 1; }
	$(call PICTURE,7_route)
	$(call SPARE_CHECK,7_route)
	$(call BUILT,7_route)

# FINISH
$(BUILD_DIR)/6_final.hash: $(BUILD_DIR)/7_route.odb FORCE
	@$(STAMP) $@ "PLACEMENT GLOBAL_ROUTE CORNERS ROUTING FINISH REPORTS" $< flow/stages/8_finish.tcl \
	    flow/leman_fpu/clock.tcl flow/leman_fpu/tile_edges.tcl flow/report_timing.tcl $(FLOW_LIB) $(SDC)

$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/6_final.hash | $(LIBS)
	$(RUN_OPENROAD) flow/stages/8_finish.tcl > $(LOG_DIR)/8_finish.log 2>&1 || { tail -20 $(LOG_DIR)/8_finish.log; exit 1; }
	$(call SPARE_CHECK,6_final)
	$(call BUILT,6_final)

$(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final.v $(BUILD_DIR)/6_final.spef: $(BUILD_DIR)/6_final.odb

# GDS
# The .lyt names its LEF files relative to the DEF's folder, or KLayout drops the vias with only a
# warning. The register-file macro has no layout and stays an empty cell. flow/stream_gds.py runs
# the flow's def2stream.py with the GDS dates written as zero, because KLayout otherwise stamps
# every library and cell header with the time of streaming.
$(BUILD_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(KIT_LEFS) --reference-dir $(BUILD_DIR)

STREAM_GDS = GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(KLAYOUT) -zz -rd design_name=$(GDS_TOP) \
	-rd in_def=$(BUILD_DIR)/6_final.def -rd in_files="$(KIT_GDS)" -rd seal_file= \
	-rd out_file=$(BUILD_DIR)/6_final.gds -rd tech_file=$(BUILD_DIR)/klayout.lyt -rd layer_map= \
	-rd flow_script=$(FLOW_HOME)/util/def2stream.py -r flow/stream_gds.py > $(LOG_DIR)/6_final_gds.log 2>&1 || { tail -20 $(LOG_DIR)/6_final_gds.log; exit 1; }

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.def $(BUILD_DIR)/klayout.lyt $(KIT_GDS) flow/stream_gds.py
	$(STREAM_GDS)

# ECO
# Works on the final files in place and streams the GDS again when it has changed them.
ECO_LOG = $(LOG_DIR)/9_eco$(if $(ECO_ROUND),_round$(ECO_ROUND)).log
eco: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/klayout.lyt | $(LIBS)
	ECO_ROUND=$(ECO_ROUND) $(RUN_OPENROAD) flow/stages/9_eco.tcl > $(ECO_LOG) 2>&1 || { tail -20 $(ECO_LOG); exit 1; }
	$(call SPARE_CHECK,6_final)
	if [ $(BUILD_DIR)/6_final.def -nt $(BUILD_DIR)/6_final.gds ]; then $(STREAM_GDS); fi

# SIGNOFF
# The configuration reads the one-lane build after its ECO rounds. A round on a clean database
# changes nothing, so the later rounds cost only the timing check when the first one has closed.
# Every stage of the database must have been built by this checkout's make (check_built.sh), and
# the views that sign-off compares with the committed ones are written from the same database.
# build_record.txt names the commit, the settings and each stage's stamp.
ECO_ROUNDS ?= 3
SIGNED_STAGES := 1_synth 2_floorplan 3_scan 4_place 6_cts 7_groute 7_route 6_final
RECORD_FILE := $(BUILD_ROOT)/1/build_record.txt

signoff:
	$(MAKE) --no-print-directory LANES=1 finish
	for round in $$(seq $(ECO_ROUNDS)); do $(MAKE) --no-print-directory LANES=1 ECO_ROUND=$$round eco || exit 1; done
	flow/check_built.sh $(BUILD_ROOT)/1 $(SIGNED_STAGES)
	$(MAKE) --no-print-directory LANES=1 views
	$(MAKE) --no-print-directory build-record
	$(SIGNOFF) run signoff/leman_fpu.toml

.PHONY: build-record
build-record:
	{ echo "commit $$(git rev-parse HEAD)"; \
	  echo "changed files $$(git status --porcelain --untracked-files=no | wc -l)"; \
	  echo "LANES=1 NUM_THREADS=$(NUM_THREADS) ECO_ROUNDS=$(ECO_ROUNDS)"; \
	  grep -h '^openroad \|^yosys ' $(BUILD_ROOT)/1/6_final.built; \
	  for stage in $(SIGNED_STAGES); do echo "$$stage $$(sha256sum < $(BUILD_ROOT)/1/$$stage.built | cut -c1-16)"; done; \
	  echo "6_final.odb $$(sha256sum < $(BUILD_ROOT)/1/6_final.odb | cut -c1-16)"; \
	  echo "6_final.gds $$(sha256sum < $(BUILD_ROOT)/1/6_final.gds | cut -c1-16)"; \
	} > $(RECORD_FILE)
	cat $(RECORD_FILE)
