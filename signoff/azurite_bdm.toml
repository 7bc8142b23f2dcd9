include = "signoff/azurite_bdm.limits.toml"
design = "design.json"
patience = 4
related_clocks = [["clk_core", "clk_smp"]]

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/final/final.odb"
gds = "build/flow/final/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/sram_model/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the flow after global placement"

[[allow]]
what = "unread_input"
names = ["apb_pprot"]
reason = "the register file grants every access whatever its protection attributes"

[[allow]]
what = "latch"
names = ["scan_chain*_lockup*"]
reason = "lockup latches where a scan chain passes from one clock domain to the next"

# sram address and mask pins
[[timing.macro_pin]]
name = ["u_sram_s*_b*/u_macro/addr0*", "u_sram_s*_b*/u_macro/addr1*", "u_sram_s*_b*/u_macro/wmask0*"]
reason = "the SRAM's typical-only view limits these pins to a 0.04 ns transition, which no sky130hd cell meets at ss (buf_12 gives 0.042 ns into the bare pin); the flow times a run-time copy of the view without that limit, and the SDC holds them to 0.5 ns, the view's limit on its other pins"
