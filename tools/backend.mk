# Layout rules from the clock tree to the hand-off views

PYTHON_EXE ?= $(PYTHON)
SHIFT_SDC ?= constraints/shift.sdc
KIT_LIB := $(BUILD)/kit/lib
SRAM_LIBS := $(KIT_LIB)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
             $(KIT_LIB)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
FAST_LIBS := $(KIT_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)
TYPICAL_LIBS := $(KIT_LIB)/sky130_fd_sc_hd__tt_025C_1v80.lib $(SRAM_LIBS)
EXTRACTION_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
CELL_GDS := $(FLOW_CELL_VIEWS)/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds \
            $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds
BACKEND_CONSTRAINTS := $(FLOW_SDC) $(SHIFT_SDC)
TRUNK_CHECK_LEFS = --lef $(FLOW_TECH_LEF) --lef $(FLOW_CELL_LEF) $(addprefix --lef ,$(FLOW_MACRO_LEFS))

BACKEND_ENV = $(FLOW_ENV) THREADS=$(THREADS) SHIFT_SDC=$(SHIFT_SDC) \
              FAST_LIBERTY_FILES="$(FAST_LIBS)" TYPICAL_LIBERTY_FILES="$(TYPICAL_LIBS)" \
              EXTRACTION_RULES=$(EXTRACTION_RULES) VIEWS_DIR=$(VIEWS_DIR) ROUTE_HOOK=tools/route_hook.tcl

# Run one stage script in the router and show its summary lines
# (1: script, 2: log name, 3: more settings)
define backend_stage
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@echo "flow: $(2) started"
	@start=$$(date +%s); \
	$(BACKEND_ENV) $(3) $(PNR) -exit $(1) > $(FLOW_DIR)/logs/$(2).log 2>&1 \
	    || { tail -40 $(FLOW_DIR)/logs/$(2).log; echo "flow: $(2) failed"; exit 1; }; \
	grep -hE '^[a-z_]+: ' $(FLOW_DIR)/logs/$(2).log || true; \
	echo "flow: $(2) done in $$(( $$(date +%s) - start )) s"
endef

.PHONY: cts route eco finish gds views trunk-check clock-check backend-images \
        trunk-check-fails clock-check-fails

cts: $(FLOW_DIR)/8_cts.odb
route: $(FLOW_DIR)/9_route.odb
eco: $(FLOW_DIR)/10_eco.odb
finish: $(BUILD)/flow/l2c_final.def
gds: $(BUILD)/flow/l2c.gds

# Hand-off views of one routed layout, by default the finished one
# A second layout writes its own views with VIEW_DEF, VIEW_GDS and VIEWS_DIR on the command line.
# The finished layout is read from the database that its DEF was written from, as for release 1.0,
# because a session that reads the DEF orders the nets of the parasitics and the netlist otherwise.
VIEW_DEF ?= $(BUILD)/flow/l2c_final.def
VIEW_GDS ?= $(BUILD)/flow/l2c.gds
VIEWS_DIR ?= $(BUILD)/views
VIEW_LOG_TAG ?=
ifeq ($(VIEW_DEF),$(BUILD)/flow/l2c_final.def)
VIEW_LAYOUT ?= $(FLOW_DIR)/11_finish.odb
else
VIEW_LAYOUT ?= $(VIEW_DEF)
endif
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES := func shift
views: $(VIEWS_DIR)/l2c.v $(VIEWS_DIR)/l2c.lef $(VIEWS_DIR)/l2c.gds $(VIEWS_DIR)/l2c.gds.sha256 \
       $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/l2c_$(mode).sdc) \
       $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/l2c_$(corner).lib $(VIEWS_DIR)/l2c_$(corner).spef)
backend-images: $(FLOW_DIR)/8_cts.png $(FLOW_DIR)/l2c_final.png $(FLOW_DIR)/l2c_final_clock.png

# Clock trees, timing repair and legalisation
$(FLOW_DIR)/8_cts.odb: $(call src,flow/cts.tcl) $(call src,$(FLOW_COMMON)) $(call src,$(BACKEND_CONSTRAINTS)) $(FLOW_DIR)/6_place.odb
	$(call backend_stage,flow/cts.tcl,8_cts)

# Global route, antenna repair and detailed route
$(FLOW_DIR)/9_route.odb: $(call src,flow/route.tcl tools/route_hook.tcl) $(call src,$(FLOW_COMMON)) $(call src,$(BACKEND_CONSTRAINTS)) \
        $(FLOW_DIR)/8_cts.odb
	$(call backend_stage,flow/route.tcl,9_route)

# Last repairs on extracted wires
# The trunk check lists the nets off the rule, which the ECO routes again, so here it only reports them;
# trunk-check holds the final layout to the rule.
$(FLOW_DIR)/10_eco.odb: $(call src,flow/eco.tcl tools/route_hook.tcl scripts/check_trunks.py) $(call src,$(FLOW_COMMON)) \
        $(call src,$(BACKEND_CONSTRAINTS)) $(FLOW_DIR)/9_route.odb
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@rm -f $(FLOW_DIR)/reports/9_route_trunks.txt
	@$(PYTHON) scripts/check_trunks.py --def $(FLOW_DIR)/9_route.def $(TRUNK_CHECK_LEFS) \
	    --list $(FLOW_DIR)/reports/9_route_trunks.txt > $(FLOW_DIR)/logs/9_route_trunks.log || true
	@tail -1 $(FLOW_DIR)/logs/9_route_trunks.log
	@grep -qE '^check_trunks: [0-9]+ segments on [0-9]+ trunk nets, [0-9]+ nets off the rule$$' \
	    $(FLOW_DIR)/logs/9_route_trunks.log || { echo "flow: the trunk check of 9_route did not finish"; exit 1; }
	$(call backend_stage,flow/eco.tcl,10_eco,TRUNK_FIXES=$(FLOW_DIR)/reports/9_route_trunks.txt PYTHON=$(PYTHON))

# Fill and supply connections
$(BUILD)/flow/l2c_final.def: $(call src,flow/finish.tcl) $(call src,$(FLOW_COMMON)) $(FLOW_DIR)/10_eco.odb
	$(call backend_stage,flow/finish.tcl,11_finish)

# GDS with the cell and SRAM layouts
$(BUILD)/flow/l2c.gds: $(call src,scripts/merge_gds.py) $(BUILD)/flow/l2c_final.def
	@echo "flow: merging the GDS"
	$(PYTHON_EXE) scripts/merge_gds.py --def $(BUILD)/flow/l2c_final.def \
	    --tech-lef $(FLOW_TECH_LEF) --lef $(FLOW_CELL_LEF) $(addprefix --lef ,$(FLOW_MACRO_LEFS)) \
	    --gds $(CELL_GDS) $(addprefix --macro-gds ,$(SRAM_GDS)) \
	    --work $(BUILD)/gds --out $@

# Hand-off views, one session for each corner
$(VIEWS_DIR)/l2c.v $(VIEWS_DIR)/l2c_ss_100C_1v60.lib $(VIEWS_DIR)/l2c_ss_100C_1v60.spef &: \
        $(call src,flow/views.tcl) $(call src,$(FLOW_COMMON)) $(call src,$(BACKEND_CONSTRAINTS)) $(VIEW_DEF)
	$(call backend_stage,flow/views.tcl,12_views$(VIEW_LOG_TAG)_ss_100C_1v60,VIEW_CORNER=ss_100C_1v60 VIEW_LAYOUT=$(VIEW_LAYOUT) VIEW_SHARED=1)

$(VIEWS_DIR)/l2c_tt_025C_1v80.lib $(VIEWS_DIR)/l2c_tt_025C_1v80.spef &: $(call src,flow/views.tcl) $(call src,$(FLOW_COMMON)) \
        $(call src,$(BACKEND_CONSTRAINTS)) $(VIEW_DEF)
	$(call backend_stage,flow/views.tcl,12_views$(VIEW_LOG_TAG)_tt_025C_1v80,VIEW_CORNER=tt_025C_1v80 VIEW_LAYOUT=$(VIEW_LAYOUT))

$(VIEWS_DIR)/l2c_ff_n40C_1v95.lib $(VIEWS_DIR)/l2c_ff_n40C_1v95.spef &: $(call src,flow/views.tcl) $(call src,$(FLOW_COMMON)) \
        $(call src,$(BACKEND_CONSTRAINTS)) $(VIEW_DEF)
	$(call backend_stage,flow/views.tcl,12_views$(VIEW_LOG_TAG)_ff_n40C_1v95,VIEW_CORNER=ff_n40C_1v95 VIEW_LAYOUT=$(VIEW_LAYOUT))

# Constraints of each mode, written on the routed layout at the slow corner
$(VIEWS_DIR)/l2c_%.sdc: $(call src,flow/views_sdc.tcl constraints/func.sdc constraints/shift.sdc) $(call src,$(FLOW_COMMON)) \
        $(VIEW_DEF) $(VIEWS_DIR)/l2c_ss_100C_1v60.spef
	$(call backend_stage,flow/views_sdc.tcl,12_views$(VIEW_LOG_TAG)_$*_sdc,VIEW_MODE=$* SDC=constraints/$*.sdc VIEW_LAYOUT=$(VIEW_LAYOUT))

# Abstract from the final layout
$(VIEWS_DIR)/l2c.lef: $(call src,scripts/write_lef.py) $(VIEW_DEF)
	@mkdir -p $(VIEWS_DIR)
	$(PYTHON) scripts/write_lef.py --def $(VIEW_DEF) --tech-lef $(FLOW_TECH_LEF) \
	    --lef $(FLOW_CELL_LEF) $(addprefix --lef ,$(FLOW_MACRO_LEFS)) --out $@

# The GDS that sign-off reads, copied and compared byte for byte, with its digest beside it
$(VIEWS_DIR)/l2c.gds $(VIEWS_DIR)/l2c.gds.sha256 &: $(VIEW_GDS)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@
	cmp $< $@
	sha256sum $@ | sed 's| .*|  l2c.gds|' > $(VIEWS_DIR)/l2c.gds.sha256
	@echo "views: l2c.gds equals $<, sha256 $$(cut -c1-16 $(VIEWS_DIR)/l2c.gds.sha256)..."

# Trunk rule on the routed clock tree
trunk-check: $(VIEW_DEF) $(call src,scripts/check_trunks.py)
	$(PYTHON) scripts/check_trunks.py --def $(VIEW_DEF) $(TRUNK_CHECK_LEFS)

# Skew and insertion delay of clk_l2 at the slow corner on extracted wires
clock-check: $(VIEW_DEF) $(VIEWS_DIR)/l2c.v $(call src,scripts/check_clock.tcl)
	$(BACKEND_ENV) CHECK_DEF=$(VIEW_DEF) CHECK_SPEF=$(VIEWS_DIR)/l2c_ss_100C_1v60.spef \
	    $(VIEWER) -exit scripts/check_clock.tcl

# Both checks must fail on inputs that break their rules
trunk-check-fails: $(FLOW_CELL_LEF)
	@echo "trunk-check-fails: checking tests/cases/trunk_bad.def, which must fail"
	if $(PYTHON) scripts/check_trunks.py --def tests/cases/trunk_bad.def \
	    --lef $(FLOW_TECH_LEF) --lef $(FLOW_CELL_LEF); then \
	    echo "trunk-check-fails: the bad layout passed"; exit 1; \
	else \
	    echo "trunk-check-fails: failed as it must"; \
	fi

clock-check-fails: $(FLOW_DIR)/8_cts.def
	@echo "clock-check-fails: checking the clock tree against tests/cases/clock_limits_tight.tcl, which must fail"
	if $(BACKEND_ENV) CHECK_DEF=$(FLOW_DIR)/8_cts.def CHECK_LIMITS=tests/cases/clock_limits_tight.tcl \
	    $(VIEWER) -exit scripts/check_clock.tcl; then \
	    echo "clock-check-fails: the tree passed limits it cannot meet"; exit 1; \
	else \
	    echo "clock-check-fails: failed as it must"; \
	fi

# Pictures
$(FLOW_DIR)/8_cts.def: $(FLOW_DIR)/8_cts.odb

$(FLOW_DIR)/8_cts.png: $(call src,flow/image.tcl) $(FLOW_DIR)/8_cts.odb
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FLOW_DIR)/8_cts.def IMAGE_PNG=$@ IMAGE_RESOLUTION=2.5 \
	    $(FLOW_ENV) $(VIEWER) -exit flow/image.tcl > $(FLOW_DIR)/logs/8_cts_image.log 2>&1

$(FLOW_DIR)/l2c_final.png: $(call src,flow/image.tcl) $(BUILD)/flow/l2c_final.def
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(BUILD)/flow/l2c_final.def IMAGE_PNG=$@ IMAGE_RESOLUTION=2.5 \
	    $(FLOW_ENV) $(VIEWER) -exit flow/image.tcl > $(FLOW_DIR)/logs/final_image.log 2>&1

$(FLOW_DIR)/l2c_final_clock.png: $(call src,flow/image.tcl) $(BUILD)/flow/l2c_final.def
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(BUILD)/flow/l2c_final.def IMAGE_PNG=$@ IMAGE_RESOLUTION=2.5 IMAGE_CLOCK=1 \
	    $(FLOW_ENV) $(VIEWER) -exit flow/image.tcl > $(FLOW_DIR)/logs/final_clock_image.log 2>&1
