# Flycatcher-DPD 1.25 GHz grade sign-off configuration
# The grade runs the release 1.3 RTL with its own clocks. Its layout is a
# trial built to global routes in build/grade_1g25, so only the function
# checks and the early sign-off on the placed layout apply for now.
include = "signoff/flycatcher_dpd_1g25.limits.toml"
design = "design_1g25.json"
patience = 3

[files]
synth = "build/grade_1g25/synth/flycatcher_dpd.v"
def = "build/grade_1g25/final/flycatcher_dpd.def"
gds = "build/grade_1g25/final/flycatcher_dpd.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/grade_1g25.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAMs with the project's own simulation models
[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# scan added by the layout flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan, and scan_out is driven only then"

# AHB-Lite inputs that a word-only slave does not read
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]"]
reason = "only word transfers are served, so the byte lanes of the address are ignored, and SEQ and NONSEQ are served alike"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane_rx.write_gray", "g_lane[*].u_lane_read.read_gray"]
reason = "Gray-coded elastic buffer pointers, one bit changing per word, each bit bounded to 700 ps"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane_rx.overflow", "g_lane[*].u_lane_rx.in_reset"]
reason = "single-bit lane status levels, held for many core cycles"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.timed_pair[1]"]
reason = "the core reset level reaches each lane write side and the AHB slave through their own synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request", "u_regs.acknowledge", "u_regs.irq_level"]
reason = "four-phase request and acknowledge of the host access handshake, and the interrupt level"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.request_address", "u_ahb_slave.request_write", "u_ahb_slave.request_wdata"]
reason = "the request payload is held while the request crosses and is taken only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_data", "u_regs.response_error"]
reason = "the response is held while the acknowledge crosses and is taken only once the synchronized acknowledge is seen"

# The slave acts on the hresetn synchronizer's second stage, which the port
# clears at once, so the assertion reaches some of the slave's registers
# without a clock. This entry comes before the reset entry, which takes the
# rest.
[[crossing]]
scheme = "other"
from = ["hresetn"]
to = [
    "u_ahb_slave.request",
    "u_ahb_slave.request_address",
    "u_ahb_slave.request_write",
    "u_ahb_slave.request_wdata",
    "u_ahb_slave.loaded",
    "u_ahb_slave.issued",
    "u_ahb_slave.hreadyout",
    "u_ahb_slave.hresp"
]
modes = ["func"]
reason = "hresetn clears the synchronizer's second stage at once, and that stage reaches, without a clock, the request flop, the payload registers (request_address, request_write, request_wdata), the loaded flag, the issued flag and the response pair (hreadyout, hresp); the payload is loaded one edge before the request rises and never at the request edge, the loaded and issued flags only block or clear, and the stage changes hresp alone where hreadyout is 0 either way, so each mixed outcome at an edge is one of the two legal ones, as the specification lists; every such path is bounded to 700 ps"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hresetn", "rx_rst_n*"]
modes = ["func"]
reason = "asynchronous reset ports, each into its domain's reset synchronizer"

# unreachable branches
[[coverage.exclude]]
module = "deskew"
text = ["default: begin"]
reason = "the two-bit state register has a fourth code that neither reset nor any transition selects"

[[coverage.exclude]]
module = "trainer"
text = ["error_total[32] ? 32'hffff_ffff"]
reason = "a pass adds at most 2,048 errors of at most 2^19 each, so the 33-bit error sum never sets its top bit"

[[coverage.exclude]]
module = "regs"
text = ["if (request_seen) begin"]
reason = "a host request now stays up at least 3 hclk cycles (7.5 ns), since the early reset blocks a raise from the first edge and the timed reset clears it 2 edges later, while the core reaches its last step at most 5 core cycles (4.0 ns at 1.25 GHz) after the request rises, so the request is always seen there"
