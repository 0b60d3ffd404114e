# Flycatcher-DPD release 2.1 sign-off configuration: release 2.0 with spare cells in the base layers
include = "signoff/flycatcher_dpd_1g25.limits.toml"
design = "design_1g25.json"
# The rtl check's proof of the release 2.0 RTL, which release 2.1 keeps,
# runs out of time at a patience of 3 (44 minutes) and falls back to a
# reading whose register names do not pair. At 6 it passed in 39 minutes.
patience = 6

# power and area of the grade, spare cells included
# The logic keeps release 2.0's 7,500 um2 and the spares take at most
# 150 um2; the project's spare report holds the two apart.
[[goal]]
figure = "power_mw"
max = 95.0

[[goal]]
figure = "cell_area_um2"
max = 7650.0

[files]
synth = "build/synth/flycatcher_dpd.v"
def = "build/final/flycatcher_dpd.def"
gds = "build/final/flycatcher_dpd.gds"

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

# the base is rebuilt in the place of release 2.0's
# The chip floorplan takes release 2.1 where release 2.0 stood, so its
# ports, pin shapes, pin order and outline stay those of the release 2.0
# layout, which make rebuilds from its committed patch.
[frozen]
start = "build/release_2.0/final/flycatcher_dpd.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.1 replaces release 2.0 in the chip floorplan with the same ports, pins and outline"

# Spare gates need no [[allow]]
# Their outputs carry no net, so the structure check finds no constant
# output at them, and an allow of "spare_*" that matched no finding failed
# the check (run of commit f560771).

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
to = ["u_ahb_slave.*"]
modes = ["func"]
reason = "hresetn clears the synchronizer's second stage at once, and that stage reaches, without a clock, the request flop, the payload registers (request_address, request_write, request_wdata), the loaded flag, the issued flag and the response pair (hreadyout, hresp); the payload is loaded one edge before the request rises and never at the request edge, the loaded and issued flags only block or clear, and the stage changes hresp alone where hreadyout is 0 either way, so each mixed outcome at an edge is one of the two legal ones, as the specification lists; every such path is bounded to 700 ps"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hresetn", "rx_rst_n*"]
modes = ["func"]
reason = "asynchronous reset ports, each into its domain's reset synchronizer"

# hand-off views of release 2.1, written by make views from the routed layout
[[rebuilt]]
committed = "views/2.1/*.lef"
built = "build/views/*.lef"

[[rebuilt]]
committed = "views/2.1/*.lib"
built = "build/views/*.lib"

[[rebuilt]]
committed = "views/2.1/*.sdc"
built = "build/views/*.sdc"

[[rebuilt]]
committed = "views/2.1/*.csv"
built = "build/views/*.csv"

[[rebuilt]]
committed = "views/2.1/*.rst"
built = "build/views/*.rst"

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

# hazards of the third multiplier stage, each caught by the bench
[[fault]]
name = "hazard_late_write"
patch = "tests/cases/hazard_late_write/trainer.patch"
fails = "bench"

[[fault]]
name = "hazard_early_end"
patch = "tests/cases/hazard_early_end/trainer.patch"
fails = "bench"

[[fault]]
name = "hazard_short_valid"
patch = "tests/cases/hazard_short_valid/drive_fir.patch"
fails = "bench"

[[fault]]
name = "hazard_late_square"
patch = "tests/cases/hazard_late_square/trainer.patch"
fails = "bench"
