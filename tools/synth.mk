# Synthesis and equivalence rules

SYNTH_DIR := $(BUILD)/synth
EQUIV_DIR := $(BUILD)/equiv
NETLIST ?= $(SYNTH_DIR)/l2c.v
EQUIV_NETLIST ?= $(NETLIST)

# Registers are free by default, or paired one to one by name for a routed netlist. The layout
# copies each clock gate into local gates, which free registers leave without partner (the check
# ends with no answer), while paired registers may take the copies. A paired claim is strict, so
# it takes no freedom on the reference's x values.
EQUIV_REGISTERS ?= free

# Take the RTL files in order from design.json once it exists
ifneq ($(wildcard design.json),)
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
RTL_FILES := rtl/l2c_pkg.sv $(filter-out rtl/l2c_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

GRADED_LIBS := $(BUILD)/kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
               $(BUILD)/kit/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
               $(BUILD)/kit/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

.PHONY: synth equiv FORCE

comma := ,

synth: $(SYNTH_DIR)/l2c.v

# RTL of the synthesis and of the equivalence reference
# A second netlist sets this alone, so that the rules of the release keep its own RTL.
SYNTH_RTL_FILES ?= $(RTL_FILES)

# Rebuild when the size parameter changes
$(SYNTH_DIR)/parameters.txt: FORCE
	mkdir -p $(@D)
	echo "BUFFER_ENTRIES=$(BUFFER_ENTRIES)" | cmp -s - $@ || echo "BUFFER_ENTRIES=$(BUFFER_ENTRIES)" > $@

$(SYNTH_DIR)/l2c.v: $(call src,$(SYNTH_RTL_FILES) constraints/func.sdc tools/synth.tcl) $(SYNTH_DIR)/parameters.txt $(BUILD)/kit/.done
	@echo "synth: $(words $(SYNTH_RTL_FILES)) RTL files, BUFFER_ENTRIES=$(BUFFER_ENTRIES)"
	start=$$(date +%s); \
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(BUILD)/kit $(BUFFER_ENTRIES) $(THREADS) $(SYNTH_RTL_FILES) 2>&1 | tee $(SYNTH_DIR)/synth.log; \
	echo "synth: $$(( $$(date +%s) - start )) s" | tee -a $(SYNTH_DIR)/synth.log

# Check EQUIV_NETLIST, the synthesized netlist unless given, against the RTL in functional mode
# The checker refuses inputs behind a link or in its own folder, so it runs in the real
# folder with copies one level below. The scan outputs come off both sides, and an x of the
# reference may take any value where the findings show that the RTL leaves it open.
equiv: $(EQUIV_NETLIST) $(SYNTH_DIR)/l2c.v
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	@echo "equiv: reference from $(words $(SYNTH_RTL_FILES)) RTL files"
	gatesyn ref --top l2c $(addprefix --lib ,$(GRADED_LIBS)) -G BUFFER_ENTRIES=$(BUFFER_ENTRIES) \
	    --remove-port scan_out --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(SYNTH_RTL_FILES)
	@echo "equiv: netlist $(EQUIV_NETLIST) without scan_out"
	perl -0777 -p \
	    -e 's{(module\s+l2c\s*\()([^;]*?)(\)\s*;)}{my ($$h, $$p, $$t) = ($$1, $$2, $$3); $$p =~ s/\bscan_out\s*,\s*|,\s*scan_out\b(?=\s*$$)//; "$$h$$p$$t"}se;' \
	    -e 's/^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out\s*;/$$1wire$$2 scan_out;/m;' $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/net.v
	cp $(GRADED_LIBS) $(EQUIV_DIR)/in/
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	claim=("golden_x: free"); \
	if [ "$(EQUIV_REGISTERS)" = paired ]; then \
	    claim=("registers: paired" "cloned_gates: allow"); \
	    echo "equiv: registers paired by name, copies of clock gates allowed"; \
	elif grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/in/findings.txt; then \
	    claim=("golden_x: dont_care"); \
	    echo "equiv: the RTL leaves values open, so an x of the reference may take any value:"; \
	    grep -E '^(x|undriven|full_case|parallel_case|warning) ' $(EQUIV_DIR)/in/findings.txt; \
	fi; \
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: 'l2c'" \
	    "verilog_design2_top: 'l2c'" \
	    "liberty_files: [$(subst $() ,$(comma) ,$(foreach lib,$(GRADED_LIBS),'in/$(notdir $(lib))'))]" \
	    "mode: replace" \
	    "$${claim[@]}" \
	    "coarse_cells: true" \
	    "clock: ['clk_l2', 'clk_ring']" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "hints: ['in/stages']" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: 1800" \
	    "report_json: report.json" \
	    "log_file: eqcheck.log" > $(EQUIV_DIR)/job.yaml
	@echo "equiv: checking"
	cd $$(realpath $(EQUIV_DIR)) && eqcheck --config job.yaml
	@echo "equiv: passed"
