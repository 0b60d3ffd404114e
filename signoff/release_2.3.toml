# Flycatcher-DPD release 2.3 sign-off configuration: peak taps shown once per training, in the metal layers of release 2.2
# The patched copy in build/release_2.3/src is the design, its resynthesis
# the synthesized netlist, and the ECO layout on the release 2.2 ECO
# database the layout. The limits, constraints and goals are release 2.1's.
include = "signoff/flycatcher_dpd_1g25.limits.toml"
design = "releases/release_2.3.json"
# The rtl check's first attempt on the release 2.2 RTL passed in 30 minutes
# once and gave up after 43 to 46 minutes in four of five runs, so every
# time-out is given twice release 2.1's.
patience = 12

# power and area of the grade, spare cells included
# The change adds no cell, so the cell area is release 2.1's.
[[goal]]
figure = "power_mw"
max = 95.0

[[goal]]
figure = "cell_area_um2"
max = 7650.0

# A metal-only change
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# recorded, not bounded
[[goal]]
figure = "nets_rerouted"

[files]
synth = "build/release_2.3/synth/flycatcher_dpd.v"
def = "build/release_2.3/final/flycatcher_dpd.def"
gds = "build/release_2.3/final/flycatcher_dpd.gds"

# the masks of release 2.2 below the metal stay as they are
[frozen]
start = "build/release_2.2/final/flycatcher_dpd.def"
keep = ["base_layers", "clock_tree", "netlist", "ports", "pins", "pin_order", "outline"]
# The netlist differs in the spare cells that the change connects, named
# by the ECO stage's report, and in the read data gates whose peak tap
# inputs move from the walk's registers onto the new registers. Every other
# connection is release 2.2's.
except = [
    "_052614_",
    "_052644_",
    "rebuffer2894",
    "rebuffer2897",
    "spare_g14_dff_1",
    "spare_g14_inv_0",
    "spare_g14_nand2_1",
    "spare_g14_nor2_1",
    "spare_g14_oai22_0",
    "spare_g15_inv_0",
    "spare_g21_dff_1",
    "spare_g21_inv_0",
    "spare_g21_nand2_0",
    "spare_g21_nand2_1",
    "spare_g21_nor2_1",
    "spare_g21_oai22_0",
    "spare_g27_aoi22_0",
    "spare_g27_buf_0",
    "spare_g27_dff_0",
    "spare_g27_inv_0",
    "spare_g27_inv_1",
    "spare_g27_nand2_0",
    "spare_g27_nand2_1",
    "spare_g27_nor2_0",
    "spare_g27_nor2_1",
    "spare_g27_oai22_0",
    "spare_g33_inv_0",
    "spare_g33_inv_1",
    "spare_g33_nand2_0",
    "spare_g33_nand2_1",
    "spare_g41_aoi22_0",
    "spare_g41_dff_0",
    "spare_g41_inv_0",
    "spare_g41_inv_1",
    "spare_g41_nand2_0",
    "spare_g41_nand2_1",
    "spare_g41_nor2_0",
    "spare_g41_nor2_1",
    "spare_g41_oai22_0",
    "spare_g45_inv_1",
    "spare_g45_nand2_1"
]
reason = "release 2.3 is made in the metal and via layers of the release 2.2 layout, whose other masks are fixed; the spare cells listed are connected by the change, and the read data cells listed take the peak taps from the spare registers instead of the walk's"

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

# hand-off views of release 2.3, written by make release-2.3-views from the ECO layout
# The netlist joins them, since scan patterns must come from it.
[[rebuilt]]
committed = "views/2.3/*.lef"
built = "build/release_2.3/views/*.lef"

[[rebuilt]]
committed = "views/2.3/*.lib"
built = "build/release_2.3/views/*.lib"

[[rebuilt]]
committed = "views/2.3/*.sdc"
built = "build/release_2.3/views/*.sdc"

[[rebuilt]]
committed = "views/2.3/*.csv"
built = "build/release_2.3/views/*.csv"

[[rebuilt]]
committed = "views/2.3/*.rst"
built = "build/release_2.3/views/*.rst"

[[rebuilt]]
committed = "views/2.3/*.v"
built = "build/release_2.3/views/*.v"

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
# Each patch changes the checkout's RTL, which the copy is then made from.
[[fault]]
name = "hazard_late_write"
patch = "tests/cases/hazard_late_write/trainer.patch"
build = "make release-2.3-sources"
fails = "bench"

[[fault]]
name = "hazard_early_end"
patch = "tests/cases/hazard_early_end/trainer.patch"
build = "make release-2.3-sources"
fails = "bench"

[[fault]]
name = "hazard_short_valid"
patch = "tests/cases/hazard_short_valid/drive_fir.patch"
build = "make release-2.3-sources"
fails = "bench"

[[fault]]
name = "hazard_late_square"
patch = "tests/cases/hazard_late_square/trainer.patch"
build = "make release-2.3-sources"
fails = "bench"
