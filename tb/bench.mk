# Testbench build and runs

BENCH_DIR := $(BUILD)/bench
BENCH_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
BENCH_RTL := rtl/l2c_pkg.sv $(filter-out rtl/l2c_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_PKG := model/l2c_ref_pkg.sv tb/l2c_tb_pkg.sv
BENCH_TB := tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv \
	tb/l2c_tb_core.sv tb/l2c_tb_dma.sv tb/l2c_tb_memory.sv tb/l2c_tb_ring.sv \
	tb/l2c_tb_handshake_check.sv tb/l2c_tb.sv
BENCH_PERIOD_NS := 12.8

# One line per run, as the sign-off configuration lists them
BENCH_RUNS := \
	"+test=basic +seed=1" \
	"+test=workload +seed=2" \
	"+test=collide +seed=3" \
	"+test=random +seed=4" \
	"+test=convert +seed=5" \
	"+test=maint +seed=6" \
	"+test=dma +seed=7" \
	"+test=ring +seed=8" \
	"+test=parity +seed=9" \
	"+test=memerr +seed=10" \
	"+test=aging +seed=11" \
	"+test=reset +seed=12"

# Build with the internal probes of tb/l2c_tb_tag_room.svh, which sign-off's own build leaves out
$(BENCH_DIR)/l2c_tb_sim: $(call src,$(BENCH_PKG) $(BENCH_RTL) $(BENCH_TB) $(sort $(wildcard tb/*.svh)))
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= -DL2C_TB_PROBES \
		--top-module l2c_tb -Mdir $(BENCH_DIR) -o l2c_tb_sim -j 4 \
		$(BENCH_PKG) $(BENCH_RTL) $(BENCH_TB) \
		$(BENCH_KIT)/primitives.v $(BENCH_KIT)/sky130_fd_sc_hd.v

# Run every case from the project root and print its last line, without the simulator's own report
bench: $(BENCH_DIR)/l2c_tb_sim
	@failed=0; \
	for run in $(BENCH_RUNS); do \
		last=$$(timeout 300 $(BENCH_DIR)/l2c_tb_sim $$run +period_ns=$(BENCH_PERIOD_NS) 2>&1 | grep -v '^- ' | tail -n 1); \
		echo "$$run: $$last"; \
		[ "$$last" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed
