# Kinabalu-L2C build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD := build
PYTHON ?= python3
THREADS ?= 8
BUFFER_ENTRIES ?= 6

.PHONY: all help kit check signoff signoff-early floorplan-check model bench clean ir-map ir-map-fails \
        tag-queue-proof tag-queue-proof-fails

all: views

help:
	@echo "make kit          graded run-time copy of the kit under build/kit"
	@echo "make synth        synthesized netlist build/synth/l2c.v"
	@echo "make place        floorplan, grid, scan and global placement"
	@echo "make groute       global route and congestion map"
	@echo "make views        GDS, LEF, Liberty, netlist, SPEF and SDC under build/views"
	@echo "make bench        every testbench run in the simulator"
	@echo "make model        the protocol and pipeline models (outside CI)"
	@echo "make reset-x      four-state simulation: no control output unknown after reset"
	@echo "make tag-queue-proof  proof that the tag write queue never overflows"
	@echo "make scan-sim     scan shift through every chain of a netlist (SCAN_NETLIST)"
	@echo "make gate-workload bench workload on the routed netlist, with its throughput"
	@echo "make check        what CI runs"
	@echo "make signoff      the whole flow, every sign-off check and the own scripts"

# Content stamps of the sources
# A rule names a source through $(call src,FILE); its stamp moves only when the content changes,
# so a stage is redone on a change of content and never on a date alone.
STAMPS := $(BUILD)/stamps
STAMPED :=
src = $(eval STAMPED += $(1))$(addprefix $(STAMPS)/,$(addsuffix .sha,$(1)))

# Grade rules on a run-time copy of the kit
kit: $(BUILD)/kit/.done
$(BUILD)/kit/.done: $(call src,scripts/grade_kit.py)
	$(PYTHON) scripts/grade_kit.py --out $(BUILD)/kit
	touch $@

include tools/synth.mk
include tools/flow.mk
include tools/backend.mk
include tools/sim.mk
include tb/bench.mk
include model/model.mk

# Refresh the stamps before any rule runs
$(shell $(PYTHON) scripts/stamp.py $(STAMPS) $(sort $(STAMPED)))

# Floorplan and scan targets of the placed design
floorplan-check: $(BUILD)/flow/l2c_placed.def
	$(PYTHON) scripts/check_floorplan.py --def $< --settings flow/settings.tcl

# Bound of the tag write queue
# The tag store is proved with its sources held to their rules, and must fail once the fill's
# hold is taken out.
PROOF_DIR := $(BUILD)/proof
PROOF_SOURCES := tests/tag_queue.sby tests/tag_queue_props.sv tests/tag_macro_formal.sv \
                 rtl/l2c_pkg.sv rtl/l2c_sram_tag.sv rtl/l2c_tag_store.sv

tag-queue-proof: $(PROOF_SOURCES)
	mkdir -p $(PROOF_DIR)
	echo "tag-queue-proof: proving at most $$(sed -n 's/.*TAG_QUEUE_DEPTH *= *\([0-9]*\).*/\1/p' rtl/l2c_pkg.sv) queued or staged tag writes"
	sby -f tests/tag_queue.sby prove -d $(PROOF_DIR)/prove > $(PROOF_DIR)/prove.log 2>&1 || true
	tail -n 2 $(PROOF_DIR)/prove.log
	grep -q 'DONE (PASS' $(PROOF_DIR)/prove.log

tag-queue-proof-fails: $(PROOF_SOURCES)
	mkdir -p $(PROOF_DIR)
	sby -f tests/tag_queue.sby unheld -d $(PROOF_DIR)/unheld > $(PROOF_DIR)/unheld.log 2>&1 || true
	grep -h 'Assert failed\|DONE' $(PROOF_DIR)/unheld.log | sed 's/^.*\] *//'
	if grep -q 'DONE (FAIL' $(PROOF_DIR)/unheld.log && grep -q 'Assert failed' $(PROOF_DIR)/unheld.log; then \
	    echo "tag-queue-proof-fails: the bound failed without the fill's hold, as it must"; \
	else \
	    echo "tag-queue-proof-fails: no counterexample without the fill's hold"; exit 1; \
	fi

# Sign-off, early checks on the placed design
signoff-early: $(BUILD)/flow/l2c_placed.def
	signoff run signoff/l2c.toml --early $<

# Continuous integration
check: kit
	signoff run signoff/l2c.toml --only lock,design,bench,mutants,coverage
	$(MAKE) synth
	$(MAKE) place
	$(MAKE) floorplan-check
	$(MAKE) equiv EQUIV_NETLIST=$(BUILD)/flow/l2c_placed.v
	$(MAKE) signoff-early
	$(MAKE) reset-x
	$(MAKE) tag-queue-proof
	$(MAKE) tag-queue-proof-fails
	$(MAKE) scan-sim SCAN_NETLIST=$(BUILD)/flow/l2c_placed.v
	$(MAKE) scan-sim-fails SCAN_NETLIST=$(BUILD)/flow/l2c_placed.v

# Whole sign-off from a clean build
signoff:
	$(MAKE) views
	status=0; \
	signoff run signoff/l2c.toml || status=1; \
	$(MAKE) -k floorplan-check trunk-check clock-check scan-sim gate-workload reset-x ir-map tag-queue-proof || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/*

# Static drop map from the sign-off's per-pin voltages
IR_DIR := $(BUILD)/signoff/l2c/ir
IR_SUPPLY_V := 1.8

ir-map:
	$(PYTHON) scripts/ir_map.py --power $(IR_DIR)/VDD.voltage.csv --ground $(IR_DIR)/VSS.voltage.csv \
	    --supply $(IR_SUPPLY_V) --png $(BUILD)/ir_map.png

# Show that the map fails a supply rail that drops 5.6%
ir-map-fails:
	if $(PYTHON) scripts/ir_map.py --power tests/cases/ir_voltage_bad.csv --ground $(IR_DIR)/VSS.voltage.csv \
	    --supply $(IR_SUPPLY_V) --png $(BUILD)/ir_map_bad.png; then \
	    echo "ir-map-fails: the map passed a rail over its limit"; exit 1; \
	else \
	    echo "ir-map-fails: the map failed the bad rail, as it must"; \
	fi
