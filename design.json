{
  "top": "l2c",
  "files": [
    "rtl/l2c_pkg.sv",
    "rtl/l2c.sv",
    "rtl/l2c_bank_arbiter.sv",
    "rtl/l2c_bank_array.sv",
    "rtl/l2c_cache.sv",
    "rtl/l2c_clock_gate.sv",
    "rtl/l2c_dma_slave.sv",
    "rtl/l2c_fill_buffer.sv",
    "rtl/l2c_hb_resolve.sv",
    "rtl/l2c_issue.sv",
    "rtl/l2c_lane.sv",
    "rtl/l2c_maint.sv",
    "rtl/l2c_mem_master.sv",
    "rtl/l2c_plru.sv",
    "rtl/l2c_port.sv",
    "rtl/l2c_regfile.sv",
    "rtl/l2c_reset_sync.sv",
    "rtl/l2c_return.sv",
    "rtl/l2c_ring_node.sv",
    "rtl/l2c_ring_target.sv",
    "rtl/l2c_sram_data.sv",
    "rtl/l2c_sram_tag.sv",
    "rtl/l2c_sync.sv",
    "rtl/l2c_tag_store.sv",
    "rtl/l2c_wb_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_l2",
      "period_ns": 12.8,
      "target_ns": 12.8
    },
    {
      "port": "clk_ring",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_l2_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "l2c_tb",
    "files": [
      "model/l2c_ref_pkg.sv",
      "tb/l2c_tb_pkg.sv",
      "tb/l2c_tb.sv",
      "tb/l2c_tb_core.sv",
      "tb/l2c_tb_dma.sv",
      "tb/l2c_tb_handshake_check.sv",
      "tb/l2c_tb_memory.sv",
      "tb/l2c_tb_ring.sv",
      "tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv",
      "tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=basic +seed=1",
      "+test=workload +seed=2",
      "+test=collide +seed=3",
      "+test=random +seed=4",
      "+test=convert +seed=5",
      "+test=maint +seed=6",
      "+test=dma +seed=7",
      "+test=ring +seed=8",
      "+test=parity +seed=9",
      "+test=memerr +seed=10",
      "+test=aging +seed=11",
      "+test=reset +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/l2c_ref_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bank_words_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}