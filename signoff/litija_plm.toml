include = "signoff/litija_plm.limits.toml"
design = "$design_json"

# The top's timing audit searches from each of its 5,583 ports alone, twice
# (with the path exceptions held back, then with them), on one thread. Run
# litija_plm-signoff-9 measured about 2 s a search in each mode, so the audit
# needs some six hours, beyond what a working session leaves after the two
# hours that the run takes to reach it. The longest of the other tool runs is
# a 45-minute timing session. One and a half times every time-out leaves that
# one twice its time and stops the audit after 90 minutes, so the run ends
# with the audit's checks open under the tool row instead of never ending.
patience = 1.5

[vars]
design_json = "design.json"

[files]
synth = "build/litija_plm/synth/litija_plm.v"
def = "build/litija_plm/final/litija_plm.def"
gds = "build/litija_plm/final/litija_plm.gds"

[[mode]]
name = "func"
sdc = ["constraints/litija_plm.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/litija_plm.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

# The partition's abstract, timing views and layout come from its routed
# hand-off, which the top is placed with.
[[macro]]
name = "plm_channel"
lef = "build/plm_channel/final/plm_channel.lef"
gds = "build/plm_channel/final/plm_channel.gds"
lib = { slow = "build/plm_channel/final/plm_channel_ss.lib", typical = "build/plm_channel/final/plm_channel_tt.lib", fast = "build/plm_channel/final/plm_channel_ff.lib" }

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the raw core reset, synchronized once at the top"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["shift"]
reason = "the raw core reset, synchronized once at the top; the synchronizer is not in a chain"

[[crossing]]
scheme = "other"
from = ["ch*_rst_n"]
reason = "each channel's raw reset goes straight to its partition, which synchronizes it"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

# Drivers and loads of every port, the other ports' budgets, and each
# partition's two channel chains on its chN_clk
[[timing.port]]
name = "*"
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = [
    "scan_in[12]", "scan_out[12]", "scan_in[13]", "scan_out[13]",
    "scan_in[14]", "scan_out[14]", "scan_in[15]", "scan_out[15]",
    "scan_in[16]", "scan_out[16]", "scan_in[17]", "scan_out[17]",
    "scan_in[18]", "scan_out[18]", "scan_in[19]", "scan_out[19]",
    "scan_in[20]", "scan_out[20]", "scan_in[21]", "scan_out[21]",
    "scan_in[22]", "scan_out[22]", "scan_in[23]", "scan_out[23]",
    "scan_in[24]", "scan_out[24]", "scan_in[25]", "scan_out[25]",
    "scan_in[26]", "scan_out[26]", "scan_in[27]", "scan_out[27]",
]
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]
