include = ["signoff/azurite_bdm.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4
related_clocks = [["clk_core", "clk_smp"]]

[vars]
final = "build/backend/6_final"

[files]
synth = "build/flow/results/1_synth.v"
odb = "$final.odb"
gds = "$final.gds"

# hand-off views committed for chip integration, against those that make views writes
[[rebuilt]]
committed = "handoff/azurite_bdm.lef"
built = "build/handoff/azurite_bdm.lef"

[[rebuilt]]
committed = "handoff/azurite_bdm_*.lib"
built = "build/handoff/azurite_bdm_*.lib"

[[rebuilt]]
committed = "handoff/azurite_bdm_*.sdc"
built = "build/handoff/azurite_bdm_*.sdc"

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
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, and the byte offset within a word is not decoded"

[[allow]]
what = "unread_input"
names = ["apb_pstrb[3]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has a writable bit above bit 23 (FRAME_LAST is the widest at 24 bits), so byte lane 3 is never written"

[[allow]]
what = "latch"
names = ["scan_chain*_lockup*"]
reason = "lockup latches where a scan chain passes from one clock domain to the next"

# sram address and mask pins
[[timing.macro_pin]]
name = ["u_sram_s*_b*/u_macro/addr0*", "u_sram_s*_b*/u_macro/addr1*", "u_sram_s*_b*/u_macro/wmask0*"]
reason = "the SRAM's typical-only view limits these pins to a 0.04 ns transition, which no sky130hd cell meets at ss (buf_12 gives 0.042 ns into the bare pin); the flow times a run-time copy of the view without that limit, and the SDC holds them to 0.5 ns, the view's limit on its other pins"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.destination_acknowledge_q", "u_config_sync.source_request_q", "u_status_sync.destination_acknowledge_q", "u_status_sync.source_request_q"]
reason = "request and acknowledge levels of the configuration and status handshakes between clk_apb and clk_core, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_result_fifo.read_gray_q", "u_result_fifo.write_gray_q"]
reason = "Gray-coded pointers of the per-burst result FIFO, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.source_hold_q", "u_status_sync.source_hold_q"]
to = ["u_config_sync.destination_data", "u_status_sync.destination_data"]
reason = "held words of the handshakes, taken when the synchronized request changes and stable until it is acknowledged"

[[crossing]]
scheme = "qualified"
from = ["u_result_fifo.storage_q"]
to = ["u_apb_regs.apb_prdata"]
reason = "FIFO words written in clk_core and read in clk_apb only below the synchronized write pointer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_smp_n", "rst_fwd_n", "apb_presetn"]
modes = ["func"]
reason = "each domain's reset port reaches only its own two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_rst_apb_sync.stage2_q", "u_rst_core_sync.stage2_q"]
modes = ["func"]
reason = "a reset of either the core or the apb domain clears both halves of each crossing, released in the other domain through a two-flop synchronizer"
