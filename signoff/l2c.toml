include = ["signoff/l2c.limits.toml", "signoff/l2c.power.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/l2c.v"
def = "build/flow/l2c_final.def"
gds = "build/flow/l2c.gds"

# Graded kit copies, written by scripts/grade_kit.py
[[corner]]
name = "ss_100C_1v60"
lib = "build/kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"

[[corner]]
name = "tt_025C_1v80"
lib = "build/kit/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"

[[corner]]
name = "ff_n40C_1v95"
lib = "build/kit/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The macros have a typical view only, used at every corner with its own derate
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { typical = "build/kit/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }
model = ["tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = { typical = "build/kit/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" }
model = ["tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[timing.macro_pin]]
name = ["u_cache.u_banks.g_bank*.u_data.u_macro/addr0*", "u_cache.u_banks.g_bank*.u_data.u_macro/wmask0*",
        "u_cache.u_banks.g_bank*.u_data.u_macro/addr1*", "u_cache.u_tags.g_macro*.u_tag.u_macro/addr0*",
        "u_cache.u_tags.g_macro*.u_tag.u_macro/wmask0*", "u_cache.u_tags.g_macro*.u_tag.u_macro/addr1*"]
reason = "the SRAM views limit these inputs to a 0.04 ns transition that no cell of the kit drives; they are held to the 0.75 ns of the constraints instead"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

[power]
mode = "func"
workload = "test=workload"
