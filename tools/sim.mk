# Four-state simulation of the outputs after reset

XCHECK_DIR := $(BUILD)/xcheck
XCHECK_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
XCHECK_TB := model/l2c_ref_pkg.sv tb/l2c_tb_pkg.sv tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv \
             tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv tests/reset_x_tb.sv
XCHECK_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Run the simulator in four states on the RTL given as $(1), in folder $(2)
define xcheck_run
mkdir -p $(2) && poppy sim -DFUNCTIONAL -DUNIT_DELAY= --top reset_x_tb --timescale 1ns/1ps --threads 1 \
    $(1) $(XCHECK_TB) -v $(XCHECK_CELLS)/primitives.v -v $(XCHECK_CELLS)/sky130_fd_sc_hd.v \
    --cache $(2)/cache 2>&1 | grep -v ': warning: ' | tee $(2)/reset_x.log
endef

.PHONY: reset-x reset-x-fails

reset-x: $(call src,$(XCHECK_RTL) $(XCHECK_TB))
	$(call xcheck_run,$(XCHECK_RTL),$(XCHECK_DIR))
	grep -q 'no control output unknown after reset' $(XCHECK_DIR)/reset_x.log

# Show that the check fails on a design whose interrupt status has no reset
reset-x-fails:
	rm -rf $(XCHECK_DIR)/bad
	mkdir -p $(XCHECK_DIR)/bad
	cp -r rtl $(XCHECK_DIR)/bad/
	patch -s -p1 -d $(XCHECK_DIR)/bad < tests/cases/reset_x_irq_unreset.patch
	if ( $(call xcheck_run,$(addprefix $(XCHECK_DIR)/bad/,$(XCHECK_RTL)),$(XCHECK_DIR)/bad) ) \
	    && grep -q 'no control output unknown' $(XCHECK_DIR)/bad/reset_x.log; then \
	    echo "reset-x-fails: the check passed a design without the interrupt reset"; exit 1; \
	else \
	    echo "reset-x-fails: the check failed on the bad design, as it must"; \
	fi

# Scan shift simulation of a netlist

SCAN_DIR := $(BUILD)/scan
SCAN_NETLIST ?= $(BUILD)/views/l2c.v
SCAN_TB := model/l2c_ref_pkg.sv tb/l2c_tb_pkg.sv tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv \
           tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv tests/scan_shift_tb.sv

# Trace the chains of netlist $(1) into a table for the testbench in folder $(2)
define scan_trace
mkdir -p $(2) && $(PYTHON) scripts/scan_chains.py --netlist $(1) --settings flow/settings.tcl \
    --include $(2)/scan_chains.svh
endef

# Shift netlist $(1) with the chain table in folder $(2)
# Every flop gets a clock-to-Q of 1 ns so that the zero-delay clock tree cannot race the scan data.
define scan_run
poppy sim -DFUNCTIONAL -DUNIT_DELAY=#1 -nospecify --top scan_shift_tb --timescale 1ns/1ps --threads 4 \
    -I $(2) $(SCAN_TB) $(1) -v $(XCHECK_CELLS)/primitives.v -v $(XCHECK_CELLS)/sky130_fd_sc_hd.v \
    --cache $(2)/cache 2>&1 | grep -v ': warning: ' | tee $(2)/scan_shift.log
endef

.PHONY: scan-sim scan-sim-fails gate-workload

scan-sim: $(SCAN_NETLIST)
	$(call scan_trace,$(SCAN_NETLIST),$(SCAN_DIR))
	$(call scan_run,$(SCAN_NETLIST),$(SCAN_DIR))
	grep -q '^scan_shift: PASS' $(SCAN_DIR)/scan_shift.log

# Show that both the trace and the simulation fail on a netlist with one chain link cut
# The simulation gets the table of the intact netlist, which is what the cut netlist should shift.
scan-sim-fails: $(SCAN_NETLIST)
	rm -rf $(SCAN_DIR)/cut
	mkdir -p $(SCAN_DIR)/cut
	sed -f tests/cases/scan_chain_cut.sed $(SCAN_NETLIST) > $(SCAN_DIR)/cut/l2c.v
	changed=$$( { diff $(SCAN_NETLIST) $(SCAN_DIR)/cut/l2c.v || true; } | grep -c '^>' || true); \
	echo "scan-sim-fails: $$changed netlist line changed"; \
	[ "$$changed" -eq 1 ]
	status=0; \
	$(PYTHON) scripts/scan_chains.py --netlist $(SCAN_DIR)/cut/l2c.v --settings flow/settings.tcl \
	    | tee $(SCAN_DIR)/cut/scan_chains.log || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q 'FAIL chain .* broken' $(SCAN_DIR)/cut/scan_chains.log; then \
	    echo "scan-sim-fails: the chain trace did not report the cut chain"; exit 1; \
	fi
	echo "scan-sim-fails: the chain trace failed on the cut chain, as it must"
	$(call scan_trace,$(SCAN_NETLIST),$(SCAN_DIR)/cut)
	( $(call scan_run,$(SCAN_DIR)/cut/l2c.v,$(SCAN_DIR)/cut) ) || true
	if grep -q '^scan_shift: PASS' $(SCAN_DIR)/cut/scan_shift.log \
	    || ! grep -q 'scan_shift: FAIL, 1 of' $(SCAN_DIR)/cut/scan_shift.log; then \
	    echo "scan-sim-fails: the shift simulation did not fail on exactly the cut chain"; exit 1; \
	fi
	echo "scan-sim-fails: the shift simulation failed on the cut chain, as it must"

# Bench workload on the routed netlist

GATE_DIR := $(BUILD)/gate
GATE_NETLIST ?= $(BUILD)/views/l2c.v
GATE_RUN := +test=workload +seed=2

# Run the bench's workload on the netlist and print its throughput figure
# The bench files come from tb/bench.mk, which is read after this file, so they appear in the recipe only.
gate-workload: $(GATE_NETLIST)
	mkdir -p $(GATE_DIR)
	@start=$$(date +%s); status=0; \
	echo "gate-workload: $(GATE_RUN) on $(GATE_NETLIST)"; \
	poppy sim -DFUNCTIONAL -DUNIT_DELAY=#1 -nospecify --top l2c_tb --timescale 1ns/1ps --threads 4 -I . \
	    $(BENCH_PKG) $(BENCH_TB) $(GATE_NETLIST) -v $(XCHECK_CELLS)/primitives.v -v $(XCHECK_CELLS)/sky130_fd_sc_hd.v \
	    --cache $(GATE_DIR)/cache $(GATE_RUN) +period_ns=$(BENCH_PERIOD_NS) > $(GATE_DIR)/workload.log 2>&1 \
	    || status=$$?; \
	grep -v ': warning: ' $(GATE_DIR)/workload.log > $(GATE_DIR)/workload.txt || true; \
	grep -A1 '^ERROR' $(GATE_DIR)/workload.txt || true; \
	grep -E '^(FIGURE|BENCH)' $(GATE_DIR)/workload.txt || true; \
	figure=$$(sed -n 's/^FIGURE bank_words_per_cycle //p' $(GATE_DIR)/workload.txt); \
	last=$$(tail -n 1 $(GATE_DIR)/workload.txt); \
	echo "gate-workload: simulator exit $$status after $$(( $$(date +%s) - start )) s, last line '$$last'"; \
	if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || [ -z "$$figure" ]; then \
	    echo "gate-workload: FAIL, bank_words_per_cycle '$$figure'"; exit 1; \
	fi; \
	echo "gate-workload: pass, bank_words_per_cycle $$figure"
