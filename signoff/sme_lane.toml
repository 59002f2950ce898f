# Sataran-SME lane partition
include = "signoff/sme_lane.limits.toml"
design = "designs/sme_lane.json"

# Where the flow leaves this level; another build may stand in with
# -D lane_build=FOLDER
[vars]
lane_build = "build/sme_lane"

[files]
synth = "$lane_build/synth.v"
def = "$lane_build/final.def"
gds = "$lane_build/final.gds"

[[mode]]
name = "func24"
sdc = ["constraints/sme_lane.func24.sdc"]

[[mode]]
name = "func12"
sdc = ["constraints/sme_lane.func12.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sme_lane.shift.sdc"]

# Every port, clocks too, driven by the top's buffers
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Every port against its domain's shift clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Core side, registered on both sides of the boundary, half the period each
[[timing.port]]
name = "txf_*"
modes = ["func24", "func12"]
input_ns = [0.0, 0.476]
output_ns = [0.0, 0.476]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "txs_*"
modes = ["func24", "func12"]
output_ns = [0.0, 0.476]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rxf_*"
modes = ["func24", "func12"]
input_ns = [0.0, 0.476]
output_ns = [0.0, 0.476]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "lst_*"
modes = ["func24", "func12"]
input_ns = [0.0, 0.476]
output_ns = [0.0, 0.476]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "core_rst_n"
modes = ["func24", "func12"]
input_ns = [0.0, 0.476]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Ring, as at the top
[[timing.port]]
name = "ring_*"
modes = ["func24", "func12"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# PHY dwords against the clock at the partition pin: the top's budget plus
# the tx trunk (300 ps) and the south-strip buffer and wire (40 ps)
[[timing.port]]
name = "phy_rx_data*"
modes = ["func24"]
input_ns = [0.0, 0.620]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "phy_rx_data*"
modes = ["func12"]
input_ns = [0.0, 1.210]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "phy_tx_data*"
modes = ["func24"]
output_ns = [0.0, 0.920]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "phy_tx_data*"
modes = ["func12"]
output_ns = [0.0, 1.510]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Scan flops and chains are added by the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the floorplan swaps every flop for its scan twin and placement stitches the chains"

# Asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["phy_link_up", "phy_rate_24g"]
reason = "PHY status pins, each taken by two-stage synchronizers in the domains that read it"

[[crossing]]
scheme = "reset"
from = ["phy_rst_tx_n", "phy_rst_rx_n"]
modes = ["func24", "func12"]
reason = "PHY resets, each asserted alone at any time while the other domains run, and released by a reset synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["phy_rst_tx_n", "phy_rst_rx_n"]
modes = ["shift"]
reason = "in shift the reset synchronizers pass the pins straight through, and the tester holds them while it shifts"

[[crossing]]
scheme = "static"
from = ["lane_id"]
reason = "the lane number is tied at the top"

# Crossing FIFOs
[[crossing]]
scheme = "synchroniser"
from = ["*.wr_published", "*.rd_gray", "*.wr_alive", "*.rd_alive", "*.wr_operate", "*.rd_operate"]
gated_by = ["receive_up"]
reason = "Gray pointers and the reset handshake of the frame FIFOs and the elastic buffer; a receive reset or link drop clears the lane side"

[[crossing]]
scheme = "qualified"
from = ["*.memory"]
reason = "FIFO words, read only below the synchronized write pointer"

# Status and handshakes
[[crossing]]
scheme = "synchroniser"
from = ["lane_ready", "connected_flag", "u_rate_clock_mux.enable_24g", "u_rate_clock_mux.enable_12g", "u_registers.snapshot_request", "u_counters.snapshot_acknowledge", "u_registers.rx_snapshot_request", "u_rx_capture.snapshot_acknowledge"]
reason = "single-bit status, the rate mux enables and the handshakes of the counter snapshots"

[[crossing]]
scheme = "qualified"
from = ["u_counters.snapshot_value", "u_rx_capture.snapshot_value", "u_registers.snapshot_index"]
reason = "counter snapshot and its index, held from the request toggle until its acknowledge returns"

# Far side of the open connection
[[crossing]]
scheme = "synchroniser"
from = ["u_remote_mailbox.request", "u_remote_mailbox.acknowledge"]
reason = "handshake of the mailbox that carries the far address and its open flag to core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_remote_mailbox.hold"]
reason = "far address and open flag, held from the request toggle until its acknowledge returns"

# Lane settings
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.retry_limit", "u_registers.ack_timeout", "u_registers.idle_limit", "u_registers.sas_high_reg", "u_registers.sas_low_reg"]
reason = "lane settings, which a ring write or ring reset can change under traffic; each bit passes a two-stage synchronizer, and the lane_clk copy loads only when two successive samples agree, so it holds the old or the new word"

# Scan ports
[[crossing]]
scheme = "other"
from = ["scan_in"]
reason = "scan data, used only in shift, where ring_clk also reaches core_clk through the top's test mux"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["shift"]
reason = "chain ends, read on ring_clk, which also clocks every domain in shift"
