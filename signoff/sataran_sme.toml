# Sataran-SME top level
# The power table holds the bump array of the floorplan, as feed points on
# the M9 straps, and the floorplan rewrites it whenever the outline changes.
include = ["signoff/sataran_sme.limits.toml", "signoff/sataran_sme.power.toml"]
design = "design.json"
# The top holds about eight times the partition's cells, so every tool gets
# three times its usual time.
patience = 3

# Where the flow leaves this level and the partition's views; another build
# may stand in with -D top_build=FOLDER or -D lane_views=FOLDER
[vars]
top_build = "build/sataran_sme"
lane_views = "build/sme_lane"

[files]
synth = "$top_build/synth.v"
def = "$top_build/final.def"
gds = "$top_build/final.gds"

[[mode]]
name = "func24"
sdc = ["constraints/sataran_sme.func24.sdc"]

[[mode]]
name = "func12"
sdc = ["constraints/sataran_sme.func12.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sataran_sme.shift.sdc"]

# Every other port, clocks too, driven and loaded like the named ones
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


# SRAMs with the project's own models, since the kit's model ORs writes
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

# The lane partition, hardened once and placed eight times
[[macro]]
name = "sme_lane"
lef = "$lane_views/sme_lane.lef"
gds = "$lane_views/final.gds"
lib = { slow = "$lane_views/sme_lane_slow.lib", typical = "$lane_views/sme_lane_typical.lib", fast = "$lane_views/sme_lane_fast.lib" }

# Scan flops and chains are added by the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the floorplan swaps every flop for its scan twin and placement stitches the chains"

# Asynchronous inputs
# One AXI read ID
[[allow]]
what = "constant_output"
names = ["axi_arid[*]"]
reason = "the fetch issues every read on ID 0, so its beats return in order; the interface description says so"

[[allow]]
what = "unread_input"
names = ["axi_rid[*]"]
reason = "with every read on ID 0 the beats need no ID to be matched to their read"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func24", "func12"]
reason = "core and ring resets, each asserted alone at any time while the other domains run, and released by the top's reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ring_n"]
modes = ["shift"]
reason = "in shift the reset synchronizers pass the pins straight through, and the tester holds them while it shifts"

[[crossing]]
scheme = "other"
from = ["phy*_rst_tx_n", "phy*_rst_rx_n", "phy*_rate_24g", "phy*_link_up"]
reason = "PHY resets and status pins pass straight to their partition, which synchronizes them and whose own sign-off checks that"

# Ring node and core
[[crossing]]
scheme = "synchroniser"
from = ["*.wr_published", "*.rd_gray", "*.wr_alive", "*.rd_alive", "*.wr_operate", "*.rd_operate", "*.request", "*.acknowledge"]
reason = "Gray pointers and reset handshake of the release queue, and the mailbox handshakes"

[[crossing]]
scheme = "qualified"
from = ["*.memory", "*.hold"]
reason = "release queue words and mailbox words, held until the handshake that qualifies them"

[[crossing]]
scheme = "static"
from = ["g_initiator[*].copy", "u_registers.target_address"]
reason = "ring registers that firmware writes only while no command uses them; each lane's copy of the initiator address follows its register one ring_clk cycle later"

# Scan ports
[[crossing]]
scheme = "other"
from = ["scan_in"]
reason = "scan data, used only in shift, where ring_clk clocks every domain"

