# Layout rules through global route

FLOW_DIR := $(BUILD)/flow
FLOW_SDC ?= constraints/func.sdc
PNR ?= laypnr
VIEWER ?= openroad

# Views: the graded copy of the kit, and the kit's own technology and cell LEF
FLOW_CELL_VIEWS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
FLOW_TECH_LEF := $(FLOW_CELL_VIEWS)/techlef/sky130_fd_sc_hd__nom.tlef
KIT_CELL_LEF := $(FLOW_CELL_VIEWS)/lef/sky130_fd_sc_hd.lef
FLOW_CELL_LEF := $(FLOW_DIR)/lef/sky130_fd_sc_hd.lef
ANTENNA_CELL := sky130_fd_sc_hd__diode_2
FLOW_MACRO_LEFS := $(BUILD)/kit/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
                   $(BUILD)/kit/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
FLOW_LIBS := $(BUILD)/kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
             $(BUILD)/kit/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
             $(BUILD)/kit/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

FLOW_ENV = FLOW_DIR=$(FLOW_DIR) THREADS=$(THREADS) NETLIST=$(NETLIST) SDC=$(FLOW_SDC) \
           TECH_LEF=$(FLOW_TECH_LEF) CELL_LEF=$(FLOW_CELL_LEF) \
           MACRO_LEFS="$(FLOW_MACRO_LEFS)" LIBERTY_FILES="$(FLOW_LIBS)"
FLOW_COMMON := flow/settings.tcl flow/common.tcl

# Run one stage script in the router and show its summary lines
# (1: script, 2: log name)
define flow_stage
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@echo "flow: $(2) started"
	@start=$$(date +%s); \
	$(FLOW_ENV) $(PNR) -exit $(1) > $(FLOW_DIR)/logs/$(2).log 2>&1 \
	    || { tail -40 $(FLOW_DIR)/logs/$(2).log; echo "flow: $(2) failed"; exit 1; }; \
	grep -hE '^[a-z_]+: ' $(FLOW_DIR)/logs/$(2).log || true; \
	echo "flow: $(2) done in $$(( $$(date +%s) - start )) s"
endef

.PHONY: floorplan place groute flow-images power-sources floorplan-check-fails

floorplan: $(FLOW_DIR)/5_pdn.odb
place: $(FLOW_DIR)/6_place.odb
groute: $(FLOW_DIR)/7_groute.odb $(FLOW_DIR)/7_congestion.png
flow-images: $(FLOW_DIR)/6_place.png $(FLOW_DIR)/7_congestion.png

# Cell LEF without a gate area on the diode's pin
# The kit's cell LEF gives the diode's pin a gate area as well as its diffusion area, and the
# platform LEF that sign-off reads does not, so the router read antenna ratios up to 4.4 times
# lower than sign-off on nets with a diode.
$(FLOW_CELL_LEF): $(KIT_CELL_LEF)
	@mkdir -p $(@D)
	awk '/^MACRO /{macro=$$2} !(macro == "$(ANTENNA_CELL)" && $$1 == "ANTENNAGATEAREA")' $< > $@.tmp
	@removed=$$(( $$(wc -l < $<) - $$(wc -l < $@.tmp) )); \
	echo "flow: cell LEF copied, $$removed gate area taken off $(ANTENNA_CELL)"; \
	if [ $$removed -ne 1 ]; then rm -f $@.tmp; exit 1; fi
	mv $@.tmp $@

# Floorplan stages
$(FLOW_DIR)/1_floorplan.odb: $(call src,flow/floorplan.tcl) $(call src,flow/scan.tcl) $(call src,$(FLOW_COMMON)) $(NETLIST) $(call src,$(FLOW_SDC)) $(BUILD)/kit/.done \
        $(FLOW_CELL_LEF)
	$(call flow_stage,flow/floorplan.tcl,1_floorplan)

$(FLOW_DIR)/2_macros.odb: $(call src,flow/macros.tcl) $(call src,$(FLOW_COMMON)) $(FLOW_DIR)/1_floorplan.odb
	$(call flow_stage,flow/macros.tcl,2_macros)

$(FLOW_DIR)/3_pins.odb: $(call src,flow/pins.tcl) $(call src,$(FLOW_COMMON)) $(FLOW_DIR)/2_macros.odb
	$(call flow_stage,flow/pins.tcl,3_pins)

$(FLOW_DIR)/4_taps.odb: $(call src,flow/taps.tcl) $(call src,$(FLOW_COMMON)) $(FLOW_DIR)/3_pins.odb
	$(call flow_stage,flow/taps.tcl,4_taps)

$(FLOW_DIR)/5_pdn.odb: $(call src,flow/pdn.tcl) $(call src,$(FLOW_COMMON)) $(FLOW_DIR)/4_taps.odb
	$(call flow_stage,flow/pdn.tcl,5_pdn)

# Global placement, scan stitching and legalisation, with the netlist for the
# equivalence check
$(FLOW_DIR)/6_place.odb $(FLOW_DIR)/l2c_placed.def $(FLOW_DIR)/l2c_placed.v &: $(call src,flow/place.tcl) $(call src,flow/scan.tcl) $(call src,$(FLOW_COMMON)) $(call src,$(FLOW_SDC)) \
        $(FLOW_DIR)/5_pdn.odb
	$(call flow_stage,flow/place.tcl,6_place)

# Global route, routes kept for the congestion map
$(FLOW_DIR)/7_groute.odb $(FLOW_DIR)/7_groute.segments &: $(call src,flow/groute.tcl) $(call src,$(FLOW_COMMON)) $(call src,$(FLOW_SDC)) $(FLOW_DIR)/6_place.odb
	$(call flow_stage,flow/groute.tcl,7_groute)

# Pictures
$(FLOW_DIR)/6_place.png: $(call src,flow/image.tcl) $(FLOW_DIR)/6_place.odb
	@echo "flow: picture of the placed design"
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FLOW_DIR)/6_place.def IMAGE_PNG=$@ IMAGE_RESOLUTION=2.5 \
	    $(FLOW_ENV) $(VIEWER) -exit flow/image.tcl > $(FLOW_DIR)/logs/6_place_image.log 2>&1

$(FLOW_DIR)/7_congestion.png: $(call src,scripts/congestion_map.py) $(call src,flow/settings.tcl) $(FLOW_DIR)/7_groute.segments
	$(PYTHON) scripts/congestion_map.py --def $(FLOW_DIR)/7_groute.def --settings flow/settings.tcl \
	    --segments $(FLOW_DIR)/7_groute.segments --tech-lef $(FLOW_TECH_LEF) \
	    $(addprefix --macro-lef ,$(FLOW_MACRO_LEFS)) --out $@

# Supply feed points for sign-off, from the grid
power-sources: $(FLOW_DIR)/5_pdn.odb $(call src,scripts/power_sources.py)
	$(PYTHON) scripts/power_sources.py --def $(FLOW_DIR)/5_pdn.def --settings flow/settings.tcl \
	    --out signoff/l2c.power.toml

# The floorplan check must fail on a layout that breaks the floorplan. Exit 1
# is its verdict, and any other status a fault of the check.
floorplan-check-fails:
	@echo "floorplan-check-fails: checking tests/cases/floorplan_bad.def, which must fail"
	status=0; $(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_bad.def \
	    --settings flow/settings.tcl || status=$$?; \
	if [ $$status -eq 1 ]; then echo "floorplan-check-fails: failed as it must"; \
	else echo "floorplan-check-fails: exit $$status, expected 1"; exit 1; fi
