Power grid and port buffers after the first physical sign-off
=============================================================

The first physical sign-off of the routed layout (TAPS = 4, 48,481 placed
cells) passed timing, clocks and routing, and failed four physical items:
two DRC rules in the power grid, static IR drop on VDD, and unbuffered
ports.

::

   drop/VDD fail 6.5203 % (at most 3), 45.6 mV at g_lane[0].u_buffer.memory (5.2, 114.672)
   rule/M7.W.2 fail 72 of 'Max. horizontal width of M7 : 640nm'
   rule/V6.S.1-2-3 fail 840 of 'Min. spacing between V6 : 45nm'
   port_buffers fail 62 ports meet logic with no buffer or pad between: haddr[10], ...

Cause
-----

The grid had no M7 straps. M6 reached M9 through via stacks wherever the two
crossed. The V6 arrays of those stacks used cuts 0.288 um long at a pitch of
0.322 um, which leaves 34 nm between cuts, and the M7 landing of each stack
took the full 1.6 um width of the M9 strap.

The M9 pairs stood 21.6 um apart, and the first VDD strap lay at x = 15.66 um,
so no VDD strap passed over the elastic buffers on the west edge
(x = 2.16 to 8.24 um). Each buffer draws about 6.2 mW, 4.7 mW from its
Liberty view and 1.5 mW from the limits. That current ran through 5.4 um
lengths of 0.288 um M6 (up to 3.1 mA in one segment, from the sign-off's
current file) and then along the SRAM's own M4 supply bars to the two core
M5 straps that crossed each buffer. VSS, whose first strap lay over the
buffers, read 2.86%.

The flow did not buffer its ports, and 62 inputs and outputs met logic
directly.

Fix
---

The grid now has M7 straps of 0.544 um under the M9 straps, M8 straps of
1.6 um over every M6 strap (5.4 um pitch), and M9 pairs every 10.8 um that
start 1.5 um into the core, so both nets pass over the elastic buffers. The
V6 cuts are placed at a 0.078 um pitch (46 nm apart). There are 20 VDD and
21 VSS pins on M9, against 10 and 11 before.

Each SRAM cell and orientation has its own grid: M5 straps of 0.216 um at a
1.08 um pitch over the M4 bars, kept 0.3 um clear of the signal pin edge,
and M6 straps at a 2.7 um pitch joined to the core's M7. The SRAM halo is
0.7 um. With the former 2 um halo, the halos of two elastic buffers 1.536 um
apart overlapped, and the lowest VSS bar of three buffers got no via.

Candidate grids were compared with the layout tool's own static analysis
on the first routed database, with the sign-off's instance powers. It read
the old grid at 7.55% on VDD, above sign-off's 6.52%, and the chosen grid
at 0.78% on VDD and 0.76% on VSS.

Placement now runs ``buffer_ports`` on inputs and outputs, which added 241
input and 92 output buffers. It leaves out the clock ports and the 18 scan
ports under case analysis. Those get an ``insert_buffer`` each, set
dont_touch, because the setup repair of the clock tree stage removed them
as buffers on constant nets in the first attempt.

The next check run then failed on slew:

::

   slew/func/SS fail 2 pins over; worst rebuffer229/A 0.3216 ns (at most 0.32)

The net was the scan enable tree behind the new port buffer, where setup
repair had left an INVx1 driving seven loads spread over 46 um from south
to north. The timer gives no slew to nets behind a port under case
analysis, so no repair saw it. The routing stage now frees the scan ports
for ``repair_design``, with a tenth of each slew limit in hand, and holds
them at 0 again afterwards.

Results
-------

The figures come from the sign-off run on the first routed layout and from
``signoff run --only drc,ir,electrical,routing,grid,slack,clocks`` on the
layout rebuilt with these changes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - IR drop, VDD
     - 6.52% (45.6 mV)
     - 0.64% (4.5 mV)
   * - IR drop, VSS
     - 2.86% (20.0 mV)
     - 0.57% (4.0 mV)
   * - DRC markers judged (V6.S.1-2-3, M7.W.2)
     - 912 (840, 72)
     - 0
   * - DRC markers in stock rules
     - 28,314
     - 59,818
   * - Ports without a buffer
     - 62
     - 0
   * - Worst slew at SS
     - 182 ps
     - 263 ps
   * - Setup slack, functional, SS
     - +26.6 ps
     - +21.7 ps
   * - Hold slack, functional and shift, FF
     - +8.3 ps
     - +8.6 ps
   * - Router violations
     - 0
     - 0
   * - Signal wire on M7
     - 15,459 um
     - 16,791 um

The stock-rule markers doubled with the new via arrays (V7.M8.AUX.2 and
V6.M7.AUX.2 make most of the rise). Both drops are estimates, since the
SRAM powers are those of the limits and the SRAM views are abstract.

Not checked
-----------

The DRC deck ran on 60 of the die's 299 windows in the check run, and on
another 60 drawn with a second seed (``--only drc --seed 7``), both without
a judged marker. Only the checks named above were run on the new layout.
The drop is the block's own, fed over its M9 straps, and the chip grid adds
its share above them.
