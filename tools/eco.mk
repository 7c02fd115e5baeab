# Functional ECO replay_age on the routed release 1.0 database

ECO_DIR := $(BUILD)/eco/replay_age
ECO_SRC := $(ECO_DIR)/src
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_LOCATE_DIR := $(ECO_DIR)/locate
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_LIBS := $(GRADED_LIBS)

.PHONY: eco-source eco-synth eco-cells eco eco-gds

# Marker cells, built alone at the block's clock for the ECO stage
eco-cells: $(ECO_LOCATE_DIR)/l2c_replay_marker.v
$(ECO_LOCATE_DIR)/l2c_replay_marker.v: $(call src,eco/replay_age/l2c_replay_marker.sv tools/eco.mk) $(BUILD)/kit/.done
	@mkdir -p $(@D)
	gatesyn --top l2c_replay_marker $(addprefix --lib ,$(ECO_LIBS)) --lef $(FLOW_TECH_LEF) --threads $(THREADS) \
	    --dont-use 'sky130_fd_sc_hd__probe*' --dont-use '*lpflow*' --dont-use 'sky130_fd_sc_hd__sdf*' \
	    --dont-use 'sky130_fd_sc_hd__sedf*' --dont-use 'sky130_fd_sc_hd__edf*' --same-polarity --period 12800 \
	    -o $@ eco/replay_age/l2c_replay_marker.sv 2>&1 | tee $(ECO_LOCATE_DIR)/marker_synth.log | grep 'FLOW-040'

# Bit-level reference of the release RTL, in which the search simulates named RTL signals
$(ECO_LOCATE_DIR)/reference.json: $(call src,$(RTL_FILES) eco/replay_age/boxes.v tools/eco.mk) $(BUILD)/kit/.done
	@mkdir -p $(@D)
	gatesyn ref --top l2c $(addprefix --lib ,$(ECO_LIBS)) -G BUFFER_ENTRIES=$(BUFFER_ENTRIES) \
	    -o $(ECO_LOCATE_DIR)/reference.v $(RTL_FILES) > $(ECO_LOCATE_DIR)/reference.log 2>&1
	yosys -q -p "read_verilog eco/replay_age/boxes.v; read_verilog -icells $(ECO_LOCATE_DIR)/reference.v; \
	    hierarchy -top l2c; proc; flatten; techmap; opt_clean; write_json $@"
	@echo "eco: reference of the release RTL written"

# Synthesis of the patched RTL, which the equivalence check compares the ECO netlist with
eco-synth: $(ECO_SRC)/.done
	$(MAKE) synth RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_DIR)/synth NETLIST=$(ECO_DIR)/synth/l2c.v

# ECO stage on the release database: marker cells, repairs, routes and fill
eco: $(ECO_FLOW_DIR)/l2c_final.def
$(ECO_FLOW_DIR)/l2c_final.def $(ECO_FLOW_DIR)/11_finish.odb &: $(call src,flow/eco_replay_age.tcl) $(call src,$(FLOW_COMMON)) \
        $(call src,$(BACKEND_CONSTRAINTS)) $(BUILD)/flow/11_finish.odb $(ECO_LOCATE_DIR)/connections.tsv
	@mkdir -p $(ECO_FLOW_DIR)/logs $(ECO_FLOW_DIR)/reports
	@echo "flow: eco_replay_age started"
	@start=$$(date +%s); \
	$(BACKEND_ENV) FLOW_DIR=$(ECO_FLOW_DIR) ECO_START=$(BUILD)/flow/11_finish.odb PYTHON=$(PYTHON) \
	    ECO_CONNECTIONS=$(ECO_LOCATE_DIR)/connections.tsv \
	    $(PNR) -exit flow/eco_replay_age.tcl \
	    > $(ECO_FLOW_DIR)/logs/eco_replay_age.log 2>&1 \
	    || { tail -40 $(ECO_FLOW_DIR)/logs/eco_replay_age.log; echo "flow: eco_replay_age failed"; exit 1; }; \
	grep -hE '^[a-z_]+: ' $(ECO_FLOW_DIR)/logs/eco_replay_age.log || true; \
	echo "flow: eco_replay_age done in $$(( $$(date +%s) - start )) s"

# GDS of the ECO layout
eco-gds: $(ECO_FLOW_DIR)/l2c.gds
$(ECO_FLOW_DIR)/l2c.gds: $(call src,scripts/merge_gds.py) $(ECO_FLOW_DIR)/l2c_final.def
	@echo "flow: merging the ECO GDS"
	$(PYTHON_EXE) scripts/merge_gds.py --def $(ECO_FLOW_DIR)/l2c_final.def \
	    --tech-lef $(FLOW_TECH_LEF) --lef $(FLOW_CELL_LEF) $(addprefix --lef ,$(FLOW_MACRO_LEFS)) \
	    --gds $(CELL_GDS) $(addprefix --macro-gds ,$(SRAM_GDS)) \
	    --work $(ECO_DIR)/gds --out $@
