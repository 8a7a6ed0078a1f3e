include = "signoff/weipa_demod.limits.toml"
design = "design.json"

# about 100,000 placed cells and a 2.1 x 3.2 mm die, so every tool gets four times its usual time
patience = 4

[files]
synth = "build/weipa_demod/1_synth.v"
odb = "build/weipa_demod/6_close.odb"
gds = "build/weipa_demod/6_close.gds"

# port budgets the specification leaves to the implementation
[[timing.port]]
name = "bb_ready"
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "bb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "fab_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# link fifos
[[crossing]]
scheme = "synchroniser"
from = [
  "u_fabric_if.inbound_fifo.write_gray",
  "u_fabric_if.inbound_fifo.read_gray",
  "u_fabric_if.outbound_fifo.write_gray",
  "u_fabric_if.outbound_fifo.read_gray",
  "u_fabric_if.inbound_fifo.read_binary[3]",
  "u_fabric_if.outbound_fifo.read_binary[3]",
  "u_fabric_if.inbound_fifo.write_binary[3]",
  "u_fabric_if.outbound_fifo.write_binary[3]",
]
reason = "Gray pointers of the link fifos, each through a synchronizer of four flops into the core domain and three into the fabric domain, deeper than the other port reset's path; synthesis keeps the top bit of each pointer once, under its binary name"

[[crossing]]
scheme = "qualified"
from = ["u_fabric_if.inbound_fifo.entries", "u_fabric_if.outbound_fifo.entries"]
reason = "fifo words, the in-packet flag among them, read only once their write pointer has been synchronized"

# resets
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "fabric_rst_n"]
to = ["u_fabric_if.core_reset_sync.first_stage", "u_fabric_if.fabric_reset_sync.first_stage"]
modes = ["func"]
reason = "each port reset enters the other domain as data through a two-flop synchronizer, which clears that side of the link"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "port resets assert asynchronously and are released through the reset synchronizers"

[[crossing]]
scheme = "static"
from = ["scan_mode", "scan_enable"]
reason = "test controls, held by the tester in each mode"

# test logic that the rtl leaves out
[[inserted]]
hold = { scan_enable = 0 }
stage = "synthesis"
reason = "synthesis gives the test enable of its leaf clock gates to scan_enable, which the rtl gives only to the unit gates"

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# lockup latches in the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each chain that holds fabric registers hands over to its core registers through a lockup latch, open while the fabric clock is low"

# coverage
[[coverage.exclude]]
module = "transform_engine"
text = ["if (scaled > 18'sd32767) begin", "end else if (scaled < -18'sd32768) begin"]
reason = "chips are at most 181 in magnitude, so a dechirped point is at most 23,172, and no stage raises that bound because the sum is halved and the difference is halved by a twiddle of magnitude below one; a difference output therefore stays within 23,172 plus rounding and never reaches the saturation at 32,767"

[[coverage.exclude]]
module = "transform_engine"
text = ["end else if (read_wait != '0) begin", "if (stage_lead < 12'(REREAD_GAP)) begin"]
reason = "the first read of a stage is held back by 8 + h - N/2 cycles, which is never positive for the 32 to 4,096 points that the three-bit SF code can name, so the stall is never loaded"

# the outline fixed at RTL freeze, 1.5:1 at 53% of the frozen netlist with its scan flops
[[goal]]
figure = "die_width_um"
min = 2128.79
max = 2128.81

[[goal]]
figure = "die_height_um"
min = 3186.53
max = 3186.55

# the power run; make power sets it to the partial and idle runs too
[vars]
power_run = "test=workload"

[power]
workload = "$power_run"
