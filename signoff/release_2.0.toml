# Flycatcher-DPD release 2.0 sign-off configuration: the 1.25 GHz grade
# rtl/, flow/ and build/ now move on to release 2.1, so this configuration
# reads the release 2.0 copy that make rebuilds from
# releases/release_2.0.patch, its layout in build/release_2.0 and its views
# in views/2.0.
include = "signoff/flycatcher_dpd_1g25.limits.toml"
design = "releases/release_2.0.json"
# The rtl check's proof of the release 2.0 RTL runs out of time at a patience
# of 3 (44 minutes) and falls back to a reading whose register names do not
# pair. At 6 it passed in 39 minutes.
patience = 6

# power and area of the grade on the release 1.3 outline
[[goal]]
figure = "power_mw"
max = 95.0

[[goal]]
figure = "cell_area_um2"
max = 7500.0

[files]
synth = "build/release_2.0/synth/flycatcher_dpd.v"
def = "build/release_2.0/final/flycatcher_dpd.def"
gds = "build/release_2.0/final/flycatcher_dpd.gds"

# modes
[[mode]]
name = "func"
sdc = ["build/release_2.0/src/constraints/grade_1g25.sdc"]

[[mode]]
name = "shift"
sdc = ["build/release_2.0/src/constraints/shift.sdc"]

# SRAMs with the project's own simulation models
[[macro]]
name = "fakeregfile_32x46"
model = ["build/release_2.0/src/models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["build/release_2.0/src/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/release_2.0/src/models/fakeram7_64x256.sv"]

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
to = ["u_ahb_slave.*"]
modes = ["func"]
reason = "hresetn clears the synchronizer's second stage at once, and that stage reaches, without a clock, the request flop, the payload registers (request_address, request_write, request_wdata), the loaded flag, the issued flag and the response pair (hreadyout, hresp); the payload is loaded one edge before the request rises and never at the request edge, the loaded and issued flags only block or clear, and the stage changes hresp alone where hreadyout is 0 either way, so each mixed outcome at an edge is one of the two legal ones, as the specification lists; every such path is bounded to 700 ps"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hresetn", "rx_rst_n*"]
modes = ["func"]
reason = "asynchronous reset ports, each into its domain's reset synchronizer"

# hand-off views of release 2.0, written by make release-2.0-views
[[rebuilt]]
committed = "views/2.0/*.lef"
built = "build/release_2.0/views/*.lef"

[[rebuilt]]
committed = "views/2.0/*.lib"
built = "build/release_2.0/views/*.lib"

[[rebuilt]]
committed = "views/2.0/*.sdc"
built = "build/release_2.0/views/*.sdc"

[[rebuilt]]
committed = "views/2.0/*.csv"
built = "build/release_2.0/views/*.csv"

[[rebuilt]]
committed = "views/2.0/*.rst"
built = "build/release_2.0/views/*.rst"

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
# Each case is planted in the copy's RTL, which the bench reads, with the
# copy's own case patch, because a patch of the checkout's rtl/ would leave
# the bench of this release untouched.
[[fault]]
name = "hazard_late_write"
build = "patch -p1 -s -f --fuzz=0 -d build/release_2.0/src -i tests/cases/hazard_late_write/trainer.patch"
fails = "bench"

[[fault]]
name = "hazard_early_end"
build = "patch -p1 -s -f --fuzz=0 -d build/release_2.0/src -i tests/cases/hazard_early_end/trainer.patch"
fails = "bench"

[[fault]]
name = "hazard_short_valid"
build = "patch -p1 -s -f --fuzz=0 -d build/release_2.0/src -i tests/cases/hazard_short_valid/drive_fir.patch"
fails = "bench"
