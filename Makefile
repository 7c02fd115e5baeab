# Kinabalu-L2C build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD := build
PYTHON ?= python3
THREADS ?= 8
BUFFER_ENTRIES ?= 6

.PHONY: all help kit check signoff lef-same-as-fails signoff-early floorplan-check model bench clean ir-map ir-map-fails \
        tag-queue-proof tag-queue-proof-fails view-checks view-checks-fails gds-check gds-check-fails \
        lef-check lef-check-fails netlist-check netlist-check-fails spef-check spef-check-fails \
        liberty-check liberty-check-fails pin-table dma-queue-equiv dma-queue-equiv-fails \
        keepout-check keepout-check-fails

all: views

help:
	@echo "make kit          graded run-time copy of the kit under build/kit"
	@echo "make synth        synthesized netlist build/synth/l2c.v"
	@echo "make place        floorplan, grid, scan and global placement"
	@echo "make groute       global route and congestion map"
	@echo "make views        GDS, LEF, Liberty, netlist, SPEF and SDC under build/views"
	@echo "make view-checks  checks of the hand-off views, and view-checks-fails on bad inputs"
	@echo "make bench        every testbench run in the simulator"
	@echo "make model        the protocol and pipeline models (outside CI)"
	@echo "make reset-x      four-state simulation: no control output unknown after reset"
	@echo "make tag-queue-proof  proof that the tag write queue never overflows"
	@echo "make dma-queue-equiv  proof that a change to a free DMA queue entry is not seen at the ports"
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

# Checks of the hand-off views
# The checks of a second layout's views work beside its views folder, since the flat figures are
# kept between runs. Its sign-off configuration names the GDS that its views must equal.
VIEW_CHECK_DIR ?= $(dir $(VIEWS_DIR))view-checks
VIEW_SIGNOFF_CONFIG ?= signoff/l2c.toml
STA ?= sta

view-checks: gds-check lef-check netlist-check spef-check liberty-check
	$(MAKE) equiv EQUIV_NETLIST=$(VIEWS_DIR)/l2c.v EQUIV_REGISTERS=paired

view-checks-fails: gds-check-fails lef-check-fails lef-same-as-fails netlist-check-fails spef-check-fails liberty-check-fails

# Run a check on a bad input, which must fail with exit 1 and name its faults
# (1: check name, 2: command, 3: lines that the output must hold, one per fault)
define must_fail
	@echo "$(1)-fails: checking a bad input, which must fail"
	@mkdir -p $(VIEW_CHECK_DIR)
	@status=0; $(2) > $(VIEW_CHECK_DIR)/$(1)_bad.log 2>&1 || status=$$?; \
	cat $(VIEW_CHECK_DIR)/$(1)_bad.log; \
	if [ $$status -ne 1 ]; then echo "$(1)-fails: exit $$status, expected 1"; exit 1; fi; \
	for fault in $(3); do \
	    grep -q "FAIL  $$fault" $(VIEW_CHECK_DIR)/$(1)_bad.log \
	        || { echo "$(1)-fails: the fault '$$fault' was not reported"; exit 1; }; \
	done; \
	echo "$(1)-fails: failed as it must"
endef

# GDS equal to the one that sign-off judged
gds-check: $(VIEWS_DIR)/l2c.gds
	$(PYTHON) scripts/check_gds.py --view $< --digest $<.sha256 --config $(VIEW_SIGNOFF_CONFIG)

gds-check-fails:
	$(call must_fail,gds-check,$(PYTHON) scripts/check_gds.py --view tests/cases/gds_bad.bin \
	    --digest tests/cases/gds_bad.sha256 --config tests/cases/gds_config.toml,"tests/cases/gds_bad.bin.differs")

# Abstract against the frozen outline, the keep-out, the pin edges and the clocks of both modes
LEF_CHECK_CLOCKS := --sdc constraints/func.sdc --sdc constraints/shift.sdc

# A later release keeps the outline, pins and keep-out of the abstract named by LEF_SAME_AS.
LEF_SAME_AS ?=

lef-check: $(VIEWS_DIR)/l2c.lef
	$(PYTHON) scripts/check_lef.py --lef $< --settings flow/settings.tcl --tech-lef $(FLOW_TECH_LEF) $(LEF_CHECK_CLOCKS) \
	    $(if $(LEF_SAME_AS),--same-as $(LEF_SAME_AS))

lef-check-fails:
	$(call must_fail,lef-check,$(PYTHON) scripts/check_lef.py --lef tests/cases/lef_bad.lef --settings flow/settings.tcl \
	    $(LEF_CHECK_CLOCKS),"size" "every.signal.pin.on.the.edge" "every.clock.port.has.USE.CLOCK" "no.obstruction.in.the.keep-out")

# The comparison with an earlier abstract must fail against the bad abstract
lef-same-as-fails: $(VIEWS_DIR)/l2c.lef
	$(call must_fail,lef-check,$(PYTHON) scripts/check_lef.py --lef $< --settings flow/settings.tcl $(LEF_CHECK_CLOCKS) \
	    --same-as tests/cases/lef_bad.lef,"size.equal.to" "pins.equal.to" "keep-out.equal.to")

# Pin table of the integration notes, from the abstract
pin-table: $(VIEWS_DIR)/l2c.lef
	$(PYTHON) scripts/pin_table.py --lef $< --out doc/pin_table.rst

# Netlist with the macros and without fill
netlist-check: $(VIEWS_DIR)/l2c.v $(VIEW_DEF)
	$(PYTHON) scripts/check_netlist.py --netlist $< --settings flow/settings.tcl --def $(VIEW_DEF)

netlist-check-fails:
	$(call must_fail,netlist-check,$(PYTHON) scripts/check_netlist.py --netlist tests/cases/netlist_bad.v \
	    --settings flow/settings.tcl,"no.fill.cells" "8.data.and.2.tag.macros")

# Parasitics of every corner, which come from the largest capacitance to the smallest
spef-check: $(VIEWS_DIR)/l2c.v $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/l2c_$(corner).spef)
	$(PYTHON) scripts/check_spef.py --netlist $< $(foreach corner,$(VIEW_CORNERS),--spef $(corner)=$(VIEWS_DIR)/l2c_$(corner).spef)

spef-check-fails:
	$(call must_fail,spef-check,$(PYTHON) scripts/check_spef.py --netlist tests/cases/netlist_bad.v \
	    --spef max=tests/cases/spef_bad.spef --spef nom=tests/cases/spef_bad.spef,"max.design" "capacitance.falls")

# Timing models against flat timing of the routed block
# A model slack may lie above the flat slack by LIBERTY_OPTIMISM and below it by LIBERTY_PESSIMISM.
# The model's checks and clock-to-output arcs carry the block's derates of cells and nets, and the
# model session keeps the model cell out of the derates of the constraints, so what is left is
# the interpolation of the model's tables: within 12 ps on every output. The largest difference is
# 30 ps of pessimism on the hold check of dma_awvalid at the slow corner, as in release 1.0.
LIBERTY_OPTIMISM ?= 0.010
LIBERTY_PESSIMISM ?= 0.050
CORNER_LIBS_ss_100C_1v60 = $(FLOW_LIBS)
CORNER_LIBS_tt_025C_1v80 = $(TYPICAL_LIBS)
CORNER_LIBS_ff_n40C_1v95 = $(FAST_LIBS)

# Run the Liberty check in one of its sessions (1: flat or model, 2: corner, 3: model file)
define liberty_session
	CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_MODEL=$(3) CHECK_TOLERANCE="$(LIBERTY_OPTIMISM) $(LIBERTY_PESSIMISM)" \
	    CHECK_LIBS="$(CORNER_LIBS_$(2))" CHECK_NETLIST=$(VIEWS_DIR)/l2c.v CHECK_SPEF=$(VIEWS_DIR)/l2c_$(2).spef \
	    CHECK_SDC=$(FLOW_DIR)/l2c_model_$(2).sdc CHECK_FIGURES=$(VIEW_CHECK_DIR)/flat_$(2).tcl \
	    $(STA) -no_init -no_splash -exit scripts/check_liberty.tcl
endef

$(VIEW_CHECK_DIR)/flat_%.tcl: $(call src,scripts/check_liberty.tcl) $(VIEWS_DIR)/l2c.v $(VIEWS_DIR)/l2c_%.spef $(VIEWS_DIR)/l2c_%.lib
	@mkdir -p $(@D)
	@echo "liberty-check: flat timing of $* started"
	start=$$(date +%s); \
	$(call liberty_session,flat,$*,none) > $(VIEW_CHECK_DIR)/flat_$*.log 2>&1 || { tail -20 $(VIEW_CHECK_DIR)/flat_$*.log; exit 1; }; \
	grep '^check_liberty' $(VIEW_CHECK_DIR)/flat_$*.log; \
	echo "liberty-check: flat timing of $* done in $$(( $$(date +%s) - start )) s"

# Compare each corner's model on its own, so that make -j runs the corners side by side
# The log holds every port, and only what is not ok is shown.
LIBERTY_CHECKS := $(addprefix liberty-check-,$(VIEW_CORNERS))
.PHONY: $(LIBERTY_CHECKS)

liberty-check: $(LIBERTY_CHECKS)

$(LIBERTY_CHECKS): liberty-check-%: $(VIEW_CHECK_DIR)/flat_%.tcl
	@echo "liberty-check: comparing the $* model with flat timing"
	@status=0; \
	$(call liberty_session,model,$*,$(VIEWS_DIR)/l2c_$*.lib) > $(VIEW_CHECK_DIR)/model_$*.log 2>&1 || status=$$?; \
	grep -v ' ok$$' $(VIEW_CHECK_DIR)/model_$*.log; \
	exit $$status

# Break one check, the clock-to-output arcs of one output and one pin of the slow model
liberty-check-fails: $(VIEW_CHECK_DIR)/flat_ss_100C_1v60.tcl
	@mkdir -p $(VIEW_CHECK_DIR)/bad
	sed -f tests/cases/liberty_scaled.sed $(VIEWS_DIR)/l2c_ss_100C_1v60.lib > $(VIEW_CHECK_DIR)/bad/l2c_ss_100C_1v60.lib
	if cmp -s $(VIEWS_DIR)/l2c_ss_100C_1v60.lib $(VIEW_CHECK_DIR)/bad/l2c_ss_100C_1v60.lib; then \
	    echo "liberty-check-fails: the sed script changed nothing"; exit 1; \
	fi
	$(call must_fail,liberty-check,$(call liberty_session,model,ss_100C_1v60,$(VIEW_CHECK_DIR)/bad/l2c_ss_100C_1v60.lib),\
	    "core0_req_valid.setup.slack.differs" "core0_rsp_valid.max.slack.differs" "core_irq.of.the.block.is.missing")

# Refresh the stamps before any rule runs
$(shell $(PYTHON) scripts/stamp.py $(STAMPS) $(sort $(STAMPED)))

# Floorplan and scan targets of the placed design
floorplan-check: $(BUILD)/flow/l2c_placed.def
	$(PYTHON) scripts/check_floorplan.py --def $< --settings flow/settings.tcl

# Keep-out of a layout, by default the finished one, with every cell, pin, wire and via
# that the flow added after placement
KEEPOUT_DEF ?= $(BUILD)/flow/l2c_final.def
KEEPOUT_LEFS = --tech-lef $(FLOW_TECH_LEF) --lef $(FLOW_CELL_LEF) $(addprefix --lef ,$(FLOW_MACRO_LEFS))

keepout-check: $(KEEPOUT_DEF) $(FLOW_CELL_LEF)
	$(PYTHON) scripts/check_keepout.py --def $(KEEPOUT_DEF) --settings flow/settings.tcl $(KEEPOUT_LEFS)

# The keep-out check must fail on tests/cases/keepout_bad.def with exactly one cell and one
# trunk segment inside, and must stop on a copy that holds a wire style, which it cannot read.
# Exit 1 is its verdict, exit 2 a layout it could not read.
KEEPOUT_BAD_FIGURES := inside: 1 of 4 components, 0 of 2 pins, 1 of 5 wire segments, 0 of 1 vias, \
    0 of 3 supply wire shapes, 0 of 1 supply vias, 0 of 0 fill shapes
KEEPOUT_BAD_DIR := $(BUILD)/keepout_bad

keepout-check-fails: $(FLOW_CELL_LEF)
	@mkdir -p $(KEEPOUT_BAD_DIR)
	@echo "keepout-check-fails: checking tests/cases/keepout_bad.def, which must fail"
	status=0; $(PYTHON) scripts/check_keepout.py --def tests/cases/keepout_bad.def --settings flow/settings.tcl \
	    --tech-lef $(FLOW_TECH_LEF) --lef $(FLOW_CELL_LEF) > $(KEEPOUT_BAD_DIR)/bad.log || status=$$?; \
	cat $(KEEPOUT_BAD_DIR)/bad.log; \
	if [ $$status -ne 1 ]; then echo "keepout-check-fails: exit $$status, expected 1"; exit 1; fi; \
	grep -qFx "check_keepout: $(KEEPOUT_BAD_FIGURES)" $(KEEPOUT_BAD_DIR)/bad.log \
	    || { echo "keepout-check-fails: the figures are not $(KEEPOUT_BAD_FIGURES)"; exit 1; }
	@echo "keepout-check-fails: checking a copy with a wire style, which must stop the check"
	sed 's/+ USE CLOCK + NONDEFAULTRULE/+ USE CLOCK + STYLE 1 + NONDEFAULTRULE/' tests/cases/keepout_bad.def \
	    > $(KEEPOUT_BAD_DIR)/style.def
	if cmp -s tests/cases/keepout_bad.def $(KEEPOUT_BAD_DIR)/style.def; then \
	    echo "keepout-check-fails: the sed script changed nothing"; exit 1; \
	fi
	status=0; $(PYTHON) scripts/check_keepout.py --def $(KEEPOUT_BAD_DIR)/style.def --settings flow/settings.tcl \
	    --tech-lef $(FLOW_TECH_LEF) --lef $(FLOW_CELL_LEF) || status=$$?; \
	if [ $$status -ne 2 ]; then echo "keepout-check-fails: exit $$status, expected 2"; exit 1; fi
	@echo "keepout-check-fails: both failed as they must"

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

# Free entries of the DMA bank queue
# A copy of the DMA slave whose push to entry 0 inverts the write flag of entry 1 is proved equal
# to the design at its ports. The same check must fail on the copy that inverts entry 0 instead.
DMA_PROOF_DIR := $(PROOF_DIR)/dma_queue
DMA_PROOF_SOURCES := tests/dma_queue_equiv.sby tests/dma_queue_miter.sv tests/clock_gate_formal.sv \
                     rtl/l2c_dma_slave.sv

$(DMA_PROOF_DIR)/l2c_dma_slave_%.sv: rtl/l2c_dma_slave.sv tests/cases/dma_queue_%.patch
	rm -rf $(DMA_PROOF_DIR)/$*
	mkdir -p $(DMA_PROOF_DIR)/$*/rtl
	cp rtl/l2c_dma_slave.sv $(DMA_PROOF_DIR)/$*/rtl/
	patch -s -p1 -d $(DMA_PROOF_DIR)/$* < tests/cases/dma_queue_$*.patch
	sed 's/^module l2c_dma_slave (/module l2c_dma_slave_changed (/' $(DMA_PROOF_DIR)/$*/rtl/l2c_dma_slave.sv > $@

dma-queue-equiv: $(DMA_PROOF_SOURCES) $(DMA_PROOF_DIR)/l2c_dma_slave_entry1.sv
	echo "dma-queue-equiv: proving the copy that inverts free entry 1 equal at the ports"
	sby -f tests/dma_queue_equiv.sby equiv -d $(DMA_PROOF_DIR)/equiv > $(DMA_PROOF_DIR)/equiv.log 2>&1 || true
	grep -h 'DONE' $(DMA_PROOF_DIR)/equiv.log | sed 's/^.*\] *//'
	grep -q 'DONE (PASS' $(DMA_PROOF_DIR)/equiv.log

dma-queue-equiv-fails: $(DMA_PROOF_SOURCES) $(DMA_PROOF_DIR)/l2c_dma_slave_entry0.sv
	echo "dma-queue-equiv-fails: searching for a difference on the copy that inverts entry 0"
	sby -f tests/dma_queue_equiv.sby fails -d $(DMA_PROOF_DIR)/fails > $(DMA_PROOF_DIR)/fails.log 2>&1 || true
	grep -h 'Assert failed\|DONE' $(DMA_PROOF_DIR)/fails.log | sed 's/^.*\] *//'
	if grep -q 'DONE (FAIL' $(DMA_PROOF_DIR)/fails.log && grep -q 'Assert failed' $(DMA_PROOF_DIR)/fails.log; then \
	    echo "dma-queue-equiv-fails: the copy that inverts entry 0 differs at the ports, as it must"; \
	else \
	    echo "dma-queue-equiv-fails: no counterexample on the copy that inverts entry 0"; exit 1; \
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
	$(MAKE) keepout-check-fails
	$(MAKE) equiv EQUIV_NETLIST=$(BUILD)/flow/l2c_placed.v
	$(MAKE) signoff-early
	$(MAKE) reset-x
	$(MAKE) tag-queue-proof
	$(MAKE) tag-queue-proof-fails
	$(MAKE) dma-queue-equiv
	$(MAKE) dma-queue-equiv-fails
	$(MAKE) scan-sim SCAN_NETLIST=$(BUILD)/flow/l2c_placed.v
	$(MAKE) scan-sim-fails SCAN_NETLIST=$(BUILD)/flow/l2c_placed.v
	$(MAKE) lef-check-fails gds-check-fails netlist-check-fails spef-check-fails

# Whole sign-off from a clean build
# SIGNOFF_FLAGS passes --record, which renews runs/signoff.csv, or --release to the command.
SIGNOFF_FLAGS ?=
signoff:
	$(MAKE) views
	status=0; \
	signoff run signoff/l2c.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k floorplan-check keepout-check trunk-check clock-check scan-sim gate-workload reset-x ir-map tag-queue-proof \
	    view-checks || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/*

# Static drop map from the sign-off's per-pin voltages
IR_DIR ?= $(BUILD)/signoff/l2c/ir
IR_PNG ?= $(BUILD)/ir_map.png
IR_SUPPLY_V := 1.8

ir-map:
	$(PYTHON) scripts/ir_map.py --power $(IR_DIR)/VDD.voltage.csv --ground $(IR_DIR)/VSS.voltage.csv \
	    --supply $(IR_SUPPLY_V) --png $(IR_PNG)

# Show that the map fails a supply rail that drops 5.6%
ir-map-fails:
	if $(PYTHON) scripts/ir_map.py --power tests/cases/ir_voltage_bad.csv --ground $(IR_DIR)/VSS.voltage.csv \
	    --supply $(IR_SUPPLY_V) --png $(BUILD)/ir_map_bad.png; then \
	    echo "ir-map-fails: the map passed a rail over its limit"; exit 1; \
	else \
	    echo "ir-map-fails: the map failed the bad rail, as it must"; \
	fi
