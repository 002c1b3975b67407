LANES ?= 1
NUM_THREADS ?= 8
BUILD_ROOT ?= build/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
FLOW_HOME ?= /opt/orfs/flow
YOSYS ?= yosys
OPENROAD ?= openroad
KLAYOUT ?= klayout
SIGNOFF ?= signoff
PYTHON_CANON ?= python3

BUILD_DIR := $(BUILD_ROOT)/$(LANES)
LIB_DIR := build/flow/lib
LOG_DIR := $(BUILD_DIR)/logs

export LANES NUM_THREADS BUILD_DIR LIB_DIR RTL_FILES FLOW_HOME OPENROAD YOSYS
export FLOW_DIR := flow
export DESIGN_DIR := flow/leman_fpu
export CONSTRAINTS_DIR := constraints
export YOSYS_MAX_THREADS := $(NUM_THREADS)

FLOW_LIB := flow/lib/platform.tcl flow/lib/stage.tcl flow/lib/reports.tcl
SDC := $(sort $(wildcard constraints/*.sdc))
STAMP := flow/stamp.sh
# A stage's recipe ends by recording the stamp that it ran against (flow/check_built.sh).
BUILT = cp $(BUILD_DIR)/$(1).hash $(BUILD_DIR)/$(1).built
RUN_OPENROAD = $(OPENROAD) -exit -no_init -no_splash -threads $(NUM_THREADS)
PICTURE = $(KLAYOUT) -zz -r flow/picture.py -rd layout_file=$(BUILD_DIR)/$(1).def -rd image_file=$(BUILD_DIR)/$(1).png \
    > $(LOG_DIR)/$(1)_picture.log 2>&1 || { tail -20 $(LOG_DIR)/$(1)_picture.log; exit 1; }

.PHONY: all synth floorplan scan place groute check early clean FORCE
.DELETE_ON_ERROR:

all: groute check

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
scan: $(BUILD_DIR)/3_scan.odb
place: $(BUILD_DIR)/4_place.odb
groute: $(BUILD_DIR)/5_groute.odb

# LIBERTY
# ABC reads only plain Liberty, so the kit's compressed files are unpacked into the build tree.
LIB_ARCHIVES := $(filter-out %_250407.lib.gz,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_*VT_[SF][SF]_nldm_*.lib.gz))
LIBS := $(patsubst %.gz,$(LIB_DIR)/%,$(notdir $(LIB_ARCHIVES)))

$(LIB_DIR)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib.gz
	@mkdir -p $(LIB_DIR)
	gunzip -c $< > $@

# SYNTHESIS
$(BUILD_DIR)/1_synth.hash: FORCE
	@$(STAMP) $@ "SYNTHESIS" $(RTL_FILES) flow/stages/1_synth.tcl flow/canon_netlist.py flow/lib/platform.tcl

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/1_synth.hash | $(LIBS)
	@mkdir -p $(LOG_DIR) $(BUILD_DIR)/reports
	$(YOSYS) -c flow/stages/1_synth.tcl > $(LOG_DIR)/1_synth.log 2>&1 || { tail -20 $(LOG_DIR)/1_synth.log; exit 1; }
	$(PYTHON_CANON) flow/canon_netlist.py $(BUILD_DIR)/1_synth_raw.v $@ >> $(LOG_DIR)/1_synth.log
	$(call BUILT,1_synth)

# FLOORPLAN
$(BUILD_DIR)/2_floorplan.hash: $(BUILD_DIR)/1_synth.v FORCE
	@$(STAMP) $@ "FLOORPLAN SPARE_CELLS POWER_GRID" $< flow/stages/2_floorplan.tcl flow/leman_fpu/floorplan.tcl \
	    flow/leman_fpu/spares.tcl flow/leman_fpu/pins.tcl flow/leman_fpu/pin_table.tcl $(FLOW_LIB) $(SDC)

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/2_floorplan.hash
	$(RUN_OPENROAD) flow/stages/2_floorplan.tcl > $(LOG_DIR)/2_floorplan.log 2>&1 || { tail -20 $(LOG_DIR)/2_floorplan.log; exit 1; }
	$(call PICTURE,2_floorplan)
	$(call SPARE_CHECK,2_floorplan)
	$(call BUILT,2_floorplan)

# SCAN FLOPS
$(BUILD_DIR)/3_scan.hash: $(BUILD_DIR)/2_floorplan.odb FORCE
	@$(STAMP) $@ "SCAN" $< flow/stages/3_scan.tcl $(FLOW_LIB)

$(BUILD_DIR)/3_scan.odb: $(BUILD_DIR)/3_scan.hash
	$(RUN_OPENROAD) flow/stages/3_scan.tcl > $(LOG_DIR)/3_scan.log 2>&1 || { tail -20 $(LOG_DIR)/3_scan.log; exit 1; }
	$(call SPARE_CHECK,3_scan)
	$(call BUILT,3_scan)

# PLACEMENT
$(BUILD_DIR)/4_place.hash: $(BUILD_DIR)/3_scan.odb FORCE
	@$(STAMP) $@ "SPARE_CELLS PLACEMENT GLOBAL_ROUTE TIMING_REPAIR REPORTS" $< flow/stages/4_place.tcl flow/scan_stitch.tcl \
	    flow/report_timing.tcl $(FLOW_LIB) $(SDC)

$(BUILD_DIR)/4_place.odb: $(BUILD_DIR)/4_place.hash
	$(RUN_OPENROAD) flow/stages/4_place.tcl > $(LOG_DIR)/4_place.log 2>&1 || { tail -20 $(LOG_DIR)/4_place.log; exit 1; }
	$(call PICTURE,4_place)
	$(call SPARE_CHECK,4_place)
	$(call BUILT,4_place)

# GLOBAL ROUTE
$(BUILD_DIR)/5_groute.hash: $(BUILD_DIR)/4_place.odb FORCE
	@$(STAMP) $@ "PLACEMENT GLOBAL_ROUTE REPORTS" $< flow/stages/5_groute.tcl flow/report_cut.tcl \
	    flow/report_timing.tcl $(FLOW_LIB) $(SDC)

$(BUILD_DIR)/5_groute.odb: $(BUILD_DIR)/5_groute.hash
	$(RUN_OPENROAD) flow/stages/5_groute.tcl > $(LOG_DIR)/5_groute.log 2>&1 || { tail -20 $(LOG_DIR)/5_groute.log; exit 1; }
	$(call SPARE_CHECK,5_groute)
	$(call BUILT,5_groute)

# CHECKS
check: $(BUILD_DIR)/4_place.odb
	$(OPENROAD) -exit -no_init -no_splash -threads $(NUM_THREADS) flow/check_floorplan.tcl

early: $(BUILD_ROOT)/1/4_place.odb
	$(SIGNOFF) run signoff/leman_fpu.toml --early $< --out build/signoff_early

clean:
	rm -rf $(BUILD_DIR)

# MORE STAGES AND CHECKS
-include mk/*.mk

FORCE:
