PYTHON ?= python3
ECO_BASE ?= build/flow/1/6_final.odb
ECO_CHANGES ?=
ECO_OUT ?= build/eco_metal
ECO_DEF := $(ECO_OUT)/6_final.def
ECO_GDS := $(ECO_OUT)/6_final.gds
ECO_LOG_DIR := $(ECO_OUT)/logs

.PHONY: eco-metal eco-metal-sim

# METAL-ONLY ECO
# The base database is not a prerequisite, because the flow's rule for it would restart the stages.
# Final files of an earlier run are removed first, so that a failed run leaves none behind, and
# ECO_OUT is kept out of the flow's build tree for that reason.
eco-metal: $(ECO_OUT)/klayout.lyt | $(LIBS)
	@test -n "$(ECO_CHANGES)" || { echo "eco-metal: set ECO_CHANGES to a change file"; exit 1; }
	@test -z "$(filter $(abspath $(BUILD_ROOT))/%,$(abspath $(ECO_OUT))/)" || { echo "eco-metal: ECO_OUT lies in $(BUILD_ROOT)"; exit 1; }
	@test -f $(ECO_BASE) || { echo "eco-metal: no base database $(ECO_BASE)"; exit 1; }
	@mkdir -p $(ECO_LOG_DIR)
	rm -f $(ECO_OUT)/6_final.* $(ECO_OUT)/eco_metal_failed.odb
	ECO_BASE=$(ECO_BASE) ECO_CHANGES=$(ECO_CHANGES) ECO_OUT=$(ECO_OUT) $(RUN_OPENROAD) flow/stages/eco_metal.tcl \
	    > $(ECO_LOG_DIR)/eco_metal.log 2>&1 || { tail -20 $(ECO_LOG_DIR)/eco_metal.log; exit 1; }
	$(ECO_STREAM_GDS)

$(ECO_OUT)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(ECO_OUT)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(KIT_LEFS) --reference-dir $(ECO_OUT)

ECO_STREAM_GDS = GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(KLAYOUT) -zz -rd design_name=$(GDS_TOP) \
	-rd in_def=$(ECO_DEF) -rd in_files="$(KIT_GDS)" -rd seal_file= \
	-rd out_file=$(ECO_GDS) -rd tech_file=$(ECO_OUT)/klayout.lyt -rd layer_map= \
	-rd flow_script=$(FLOW_HOME)/util/def2stream.py -r flow/stream_gds.py > $(ECO_LOG_DIR)/6_final_gds.log 2>&1 || { tail -20 $(ECO_LOG_DIR)/6_final_gds.log; exit 1; }

# ID READ ON THE NETLIST
# ECO_ID is the value that the change should leave in the ID register, for example 0x4C4D0101.
ECO_ID ?=
ECO_SIM_NETLIST ?= $(ECO_OUT)/6_final.v

eco-metal-sim:
	@test -n "$(ECO_ID)" || { echo "eco-metal-sim: set ECO_ID to the expected ID value"; exit 1; }
	$(PYTHON) tests/eco/run_id_read.py --netlist $(ECO_SIM_NETLIST) --expect $(ECO_ID) --out $(ECO_OUT)/id_sim
