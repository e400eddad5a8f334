include = "signoff/plm_channel.limits.toml"
design = "designs/plm_channel.json"

[files]
synth = "build/plm_channel/synth/plm_channel.v"
def = "build/plm_channel/final/plm_channel.def"
gds = "build/plm_channel/final/plm_channel.gds"

[[mode]]
name = "func"
sdc = ["constraints/plm_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/plm_channel.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

# port budgets, from the partition's constraints
[[timing.port]]
name = "*"
input_ns = [0.0, 0.15]
output_ns = [0.0, 0.37]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
against = "mean"

[[timing.port]]
name = ["ch_req_*", "ch_rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]
load_ff = 6

[[timing.port]]
name = ["ch_req_*", "ch_rsp_*"]
modes = ["shift"]
load_ff = 6

# The link's cycle is split between the levels as the design plan derives it:
# 560 ps outside for the outputs, and 540 ps for the inputs, whose edge
# registers need the other 20 ps for hold at FF.
[[timing.port]]
name = ["dn_*", "up_*", "cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.54]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["scan_in[6]", "scan_in[7]", "scan_out[6]", "scan_out[7]"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

# crossings between core_clk and ch_clk
[[crossing]]
scheme = "reset"
from = ["ch_rst_n"]
reason = "the controller's raw reset, into the channel reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_req_fifo.wr_gray*", "u_req_fifo.rd_gray*", "u_rsp_fifo.wr_gray*", "u_rsp_fifo.rd_gray*"]
reason = "Gray-coded FIFO pointers"

[[crossing]]
scheme = "synchroniser"
from = ["u_req_fifo.wr_request*", "u_req_fifo.rd_request*", "u_req_fifo.u_wr_handshake.second_stage*", "u_req_fifo.u_rd_handshake.second_stage*",
        "u_rsp_fifo.wr_request*", "u_rsp_fifo.rd_request*", "u_rsp_fifo.u_wr_handshake.second_stage*", "u_rsp_fifo.u_rd_handshake.second_stage*"]
reason = "reset handshake levels of the FIFOs, held for eight cycles of the sending clock"

[[crossing]]
scheme = "qualified"
from = ["u_req_fifo.slot_write*", "u_rsp_fifo.slot_write*"]
reason = "FIFO words, read only behind the synchronized write pointer"
