STA ?= sta
VIEWS_DIR ?= build/views
VIEWS_COMMITTED := views
VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func shift
VIEWS_THREADS := 4
VIEWS_TOLERANCE ?= 5

# The views read the one-lane build's final files as they stand. They name them by absolute path,
# which no flow rule matches, so that asking for views never restarts a stage.
VIEWS_SOURCE := $(BUILD_ROOT)/1
VIEWS_DB := $(abspath $(VIEWS_SOURCE)/6_final.odb)
VIEWS_LOG := $(VIEWS_DIR)/logs

export VIEWS_DIR VIEWS_SOURCE VIEWS_TOLERANCE
export VIEWS_CORNERS := $(VIEWS_CORNERS)

RUN_VIEWS = $(OPENROAD) -exit -no_init -no_splash -threads $(VIEWS_THREADS)
RUN_STA = $(STA) -exit -no_init -no_splash -threads $(VIEWS_THREADS)
VIEWS_STEP = > $(VIEWS_LOG)/$(1).log 2>&1 || { tail -20 $(VIEWS_LOG)/$(1).log; exit 1; }

VIEWS_TEXT := $(VIEWS_DIR)/leman_fpu.lef $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/leman_fpu_$(mode).sdc) \
    $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/leman_fpu_$(corner).lib)

.PHONY: views views-check views-update
.NOTINTERMEDIATE: $(VIEWS_DIR)/timing/%/block.txt $(VIEWS_DIR)/leman_fpu_%.lib

views: $(VIEWS_TEXT) $(VIEWS_DIR)/leman_fpu.gds $(VIEWS_DIR)/leman_fpu.spef $(VIEWS_DIR)/leman_fpu_physical.v \
    $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/work/leman_fpu_$(mode).checked) \
    $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/timing/$(corner)/block.txt)

# COPIES
$(VIEWS_DIR)/leman_fpu.gds: $(abspath $(VIEWS_SOURCE)/6_final.gds)
	@mkdir -p $(VIEWS_LOG)
	cp $< $@

$(VIEWS_DIR)/leman_fpu.spef: $(abspath $(VIEWS_SOURCE)/6_final.spef)
	@mkdir -p $(VIEWS_LOG)
	cp $< $@

# ABSTRACT AND NETLISTS
$(VIEWS_DIR)/leman_fpu.lef $(VIEWS_DIR)/leman_fpu.v $(VIEWS_DIR)/leman_fpu_physical.v &: $(VIEWS_DB) \
    flow/views/abstract.tcl flow/views/common.tcl
	@mkdir -p $(VIEWS_LOG)
	$(RUN_VIEWS) flow/views/abstract.tcl $(call VIEWS_STEP,abstract)

# FLAT SDC
$(VIEWS_DIR)/leman_fpu_%.sdc: $(VIEWS_DB) $(abspath $(VIEWS_SOURCE)/6_final.spef) $(SDC) \
    flow/views/sdc.tcl flow/views/common.tcl | $(LIBS)
	@mkdir -p $(VIEWS_LOG)
	VIEWS_MODE=$* $(RUN_VIEWS) flow/views/sdc.tcl $(call VIEWS_STEP,sdc_$*)

$(VIEWS_DIR)/work/leman_fpu_%.checked: $(VIEWS_DIR)/leman_fpu_%.sdc $(VIEWS_DIR)/leman_fpu.v \
    $(VIEWS_DIR)/leman_fpu.spef flow/views/sdc_check.tcl | $(LIBS)
	VIEWS_MODE=$* $(RUN_STA) flow/views/sdc_check.tcl $(call VIEWS_STEP,sdc_check_$*)
	tail -1 $(VIEWS_LOG)/sdc_check_$*.log
	touch $@

# TIMING MODELS
# The block's own timing at each corner comes first: it gives the model its input slews, and the
# check its figures.
$(VIEWS_DIR)/timing/%/block.txt: $(VIEWS_DIR)/leman_fpu_func.sdc $(VIEWS_DIR)/leman_fpu.v $(VIEWS_DIR)/leman_fpu.spef \
    flow/views/block_timing.tcl flow/views/common.tcl | $(LIBS)
	VIEWS_CORNER=$* $(RUN_STA) flow/views/block_timing.tcl $(call VIEWS_STEP,block_$*)

$(VIEWS_DIR)/leman_fpu_%.lib: $(VIEWS_DIR)/timing/%/block.txt $(VIEWS_DB) flow/views/model.tcl \
    flow/views/model_clock.tcl flow/views/common.tcl | $(LIBS)
	VIEWS_CORNER=$* $(RUN_VIEWS) flow/views/model.tcl $(call VIEWS_STEP,model_$*)
	VIEWS_CORNER=$* $(RUN_STA) flow/views/model_clock.tcl $(call VIEWS_STEP,model_clock_$*)

# MODEL CHECK
# VIEWS_MODEL_CORNER puts another corner's model against each block corner, which must fail.
views-check: $(foreach corner,$(VIEWS_CORNERS),views-check-$(corner))

views-check-%: $(VIEWS_DIR)/timing/%/block.txt $(VIEWS_DIR)/leman_fpu_$(or $(VIEWS_MODEL_CORNER),%).lib \
    flow/views/check_model.tcl
	VIEWS_CORNER=$* VIEWS_MODEL=$(VIEWS_DIR)/leman_fpu_$(or $(VIEWS_MODEL_CORNER),$*).lib \
	    $(RUN_STA) flow/views/check_model.tcl > $(VIEWS_LOG)/check_$*.log 2>&1; status=$$?; \
	if grep -q '^Model ' $(VIEWS_LOG)/check_$*.log; then sed -n '/^Model /,$$p' $(VIEWS_LOG)/check_$*.log; \
	else tail -20 $(VIEWS_LOG)/check_$*.log; fi; exit $$status

# COMMITTED VIEWS
views-update: views
	@mkdir -p $(VIEWS_COMMITTED)
	cp $(VIEWS_TEXT) $(VIEWS_COMMITTED)/
