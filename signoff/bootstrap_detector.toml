# Sign-off of the bootstrap detector block
include = "signoff/bootstrap_detector.limits.toml"
design = "design.json"
patience = 4

# The flow's build folder; a trial run in another folder is judged with -D build=FOLDER
[vars]
build = "build/flow"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# Kit SRAMs with the bench's own models and antenna-annotated LEF copies
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/platform/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/platform/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# Modes
[[mode]]
name = "func"
sdc = ["flow/sdc/bootstrap_detector_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/bootstrap_detector_shift.sdc"]

# Scan is stitched after placement
[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# Scan ports in functional mode: 40% of the chain's clock period each way
[[timing.port]]
name = ["scan_in[8]", "scan_out[8]"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan shift at 50 ns: scan ports at 40% of the period, functional ports at their functional budgets
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 4.6]

[[timing.port]]
name = ["dec_*", "wake*"]
modes = ["shift"]
output_ns = [0.0, 5.8]

[[timing.port]]
name = ["ahb_*", "fabric_rst_n"]
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# SRAM address and mask pins
[[timing.macro_pin]]
name = ["u_capture/u_c*/u_macro/addr0*", "u_capture/u_c*/u_macro/addr1*", "u_capture/u_c*/u_macro/wmask0*",
        "u_w*/u_macro/addr0*", "u_w*/u_macro/addr1*", "u_w*/u_macro/wmask0*",
        "u_p*/u_macro/addr0*", "u_p*/u_macro/addr1*", "u_p*/u_macro/wmask0*"]
reason = "the kit's Liberty limits these pins to 0.04 ns, which no sky130hd cell meets at ss; the flow's copy of the SRAM Liberty holds every SRAM input to 0.2 ns instead, which a driver or repair buffer beside the pin meets, and scripts/sram_pin_slew.tcl checks every SRAM input against 0.2 ns on the sign-off extraction"

# Configuration and status handshakes between the fabric and core clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_register_file/config_request*", "u_register_file/status_acknowledge*"]
reason = "fabric-side request and acknowledge, each taken into the core through a two-stage synchronizer in core_link"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_link/config_acknowledge*", "u_core_link/config_need*", "u_core_link/status_request*"]
reason = "core-side acknowledge, configuration request and status request, each taken into the fabric through a two-stage synchronizer in register_file"

[[crossing]]
scheme = "qualified"
from = ["u_register_file/config_data*"]
reason = "the configuration set is held while its request is up, and core_link takes it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core_link/status_data*"]
reason = "the status set is held while its request is up, and register_file takes it only on the synchronized request"

# Core reset
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through reset_sync"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses reset_sync so that the tester drives the core reset directly, and the reset stays high while the chains shift"

# Inputs left unread
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave tells an active transfer by HTRANS[1] alone, since NONSEQ and SEQ are handled alike and IDLE and BUSY both get the zero-wait OKAY"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]",
         "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the widest register field is VOTE_THRESHOLD[19:0], so no register stores write data above bit 19"
