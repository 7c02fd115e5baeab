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
