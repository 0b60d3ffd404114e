Release 1.3: power and area recovery
====================================

Release 1.3 recovers power and area on the outline, floorplan, pin order and
power grid of release 1.2. The SRAM clocks and three register groups get
clock gates, the clock-tree stage hangs the SRAM gates early and cuts the
lane trees to one level, and hold is repaired on global routes and extracted
wires with the kit's delay cells. The layout of commit 4cc0a44 signs off at
78.05 mW and 6,536.5 um2 of cells, with no path class
under the release 1.2 figures.

Why the RTL was reopened
------------------------

``make power-units`` split the release 1.2 sign-off power by unit and part
(``runs/power_1.2.rst``). Of its 112.78 mW, 45.50 mW came from the SRAM
views, which charge 1.345 pJ at every clock-pin edge, and 32.6 mW of that
paid for edges at which the SRAM neither read nor wrote: each reference and
capture bank is enabled in 2.2 to 2.3% of core cycles, the profile memory in
6.2% and each elastic buffer's read port in 49.8%. The ranking of register
groups by power and enable duty named the trainer's coefficient words and
first error square and the deskew group word as the widest groups that hold
their value for most of the workload.

The RTL was reopened for the gates alone: 42558d7 (the 13 SRAM gates),
e0b6b98 (coefficient words and first square) and 9102726 (group word), and
frozen again at 9102726. The write ports of the elastic buffers stay
ungated, since they write in 99.5% of lane cycles. Synthesis now gives
39,341 cells against 43,189, because the gated groups lose their feedback
multiplexers.

Clock trees and hold
--------------------

The clock-tree stage (``flow/cts.tcl``) now works as follows.

* Each SRAM gate is sized ICGx8DC and placed at its SRAM's clock pin. An
  ICGx4 drove the 25 fF pin with 84 ps of transition at SS and an ICGx1 with
  305 ps, against 47 ps for the ICGx8DC (55 ps of delay).
* The gates are taken off the clock before the tree is built and fed
  afterwards through a tap buffer placed at the nearest sink of a tree net.
  Three candidate nets and five buffer sizes are timed for each gate, and
  the one that lands the SRAM pin nearest 312 ps at SS is kept. Hung on the
  tree net directly, the gates' clock pins saw up to 100 ps of transition.
* Each lane's rx_clk tree is cut to its root buffer, split in two roots
  from the port, one for each half of the lane's sinks. The core reset's
  synchronizer, up to 85 um away, gets a buffer of its own, and the reset
  flops over 12 um from the root share one.
* The scan chains are stitched again along the built tree, so that a shift
  path stays under one leaf buffer: 327 leaf changes over 8 chains. In
  release 1.2, 1,149 hold buffers sat on shift paths between branches.
* No hold repair runs on placement estimates any more. The tree stage's
  setup repair added 59 hold buffers where its sizing broke hold.

The routing stage repairs setup on failing paths alone (a repair of every
path took the SLVT share from 20% to 27%), sizes down 1,877 logic cells
with over 130 ps of slack while they keep 70 ps, with the Gray buses' 104
cells and nets left out, and then repairs hold with the delay cells
HB1xp67 to HB4xp67 freed. The ECO stage repairs both on the extracted
wires to +34.0 ps setup and +15.5 ps hold. The repair stages time gates
with two inputs on one net as the sign-off does (``tools/README.rst``).

``make estimate-error`` measured the routing stage's global-route estimate
against the extraction of the same layout::

   setup, 2240 ends under 200 ps: extracted minus estimated 12.2 ps at the
          median, -6.5 ps at worst, +5.2 ps at the 5th percentile
   hold,  8062 ends under 40 ps:  -0.7 ps at the median, -3.4 ps at the
          5th percentile, -23.6 ps at worst

so hold is repaired on the global routes to the +14.8 ps floor rounded up,
setup to the +32.8 ps floor with 3 ps more, and the ECO stage mends the ends
that the extraction puts under either floor.

Tried and left out
------------------

* The tree builder's own handling of the SRAM gates put each gate among the
  registers with a buffer behind it, and the SRAM pins landed at 343 to 350
  ps at SS on the placement estimate.
* An SRAM target of 303 ps saved 61 hold buffers but took the core tree to
  360 ps and setup to +13 ps on the router's extraction.
* The router's power recovery was taken back on its own (no area saved),
  and its slack-spending setting changed the area by 4 um2. The project's
  own downsizing loop replaced both.
* One root per lane left the far lane registers at 63.4 ps of transition at
  TT against the sign-off's 60 ps, and a root moved to the middle of its
  sinks at 71.5 ps at SS.

Sign-off
--------

``signoff run signoff/release_1.3.toml --record`` on the layout of 4cc0a44
with the views of 5ee7cc0 ended, in 14 minutes::

   PASS  rebuilt      11 of 11 items passed
   PASS  bench        19 of 19 items passed
   PASS  coverage     6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       40 of 40 items passed
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  power        8 of 8 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        7 of 7 items passed
   SIGNOFF PASS release_1.3: 29 passed; not applicable: frozen, antenna, levels, faults, record

with power_mw = 78.05, cell_area_um2 = 6,536.5, setup +42.1 ps at SS and
hold +18.5 ps at FF, which ``runs/signoff.csv`` records. A first record run
on the same layout failed its rebuilt check alone, because a model
comparison run rewrote ``build/views`` under it.

Release run
-----------

A clean clone of commit e78c11c ran ``make signoff SIGNOFF_FLAGS=--release``
in 40 minutes: synthesis to GDS, the views, the sign-off run and every
project check. Its DEF equals that of the recorded run byte for byte, and
it ended::

   SIGNOFF PASS release_1.3: 30 passed; not applicable: frozen, antenna, levels, faults

with the record check comparing its figures with ``runs/signoff.csv``, and
the project's checks::

   check_insertion: core_clk 6213 sinks, insertion 312.8 to 340.6 ps, mean 326.3 ps, window 300 to 350 ps
   check_skew: PASS
   check_gray: PASS
   check_clock_slew: PASS
   check_cells: 43804 standard cells, 6712 SLVT (15.3%, limit 25%)
   compare_model: PASS
   margins: every class meets the setup floor of 32.8 ps
   margins: every class meets the hold floor of 14.8 ps
   XCHECK PASS (RTL and final netlist, hready looped)
   SCAN PASS
   timed-sweep: PASS, 4404 points, no wrong register and no payload inside its window at a request edge
   timed-sweep-read: PASS, 13212 points, every read ended as required with its data, no register changed
   hold_buffers: 1939 hold buffers in the final layout, 130.6 um2
   hold_buffers: within the limit of 2500 hold buffers
   gate-check-netlist: passed
   signoff: every check passed

``make equivalence-synth`` proved the synthesis equal to the RTL in that run
(the checker's line is in ``tools/log_excerpts.rst``).

``make ci`` on a clean clone of commit 211495d, with an empty environment
and home folder, passed its 9 steps in 12.0 minutes. An earlier CI run at
e78c11c failed its four release steps, because the power split's failing
case wrote ``scripts/__pycache__`` into the checkout and every release copy
then refused the extra file. make now keeps compiled Python out of the
checkout and the copies leave such folders out (b2a9ae3).

Power
-----

.. list-table:: Sign-off power at TT on the workload run, in mW
   :header-rows: 1

   * - Part
     - Release 1.2
     - Release 1.3
   * - SRAM views
     - 45.50
     - 12.93
   * - Fixed SRAM power of the specification
     - 43.00
     - 43.00
   * - Clock trees and gates
     - 3.28
     - 3.07
   * - Registers
     - 9.45
     - 8.94
   * - Other logic
     - 9.79
     - 8.37
   * - Leakage
     - 1.76
     - 1.74
   * - All
     - 112.78
     - 78.05

.. list-table:: By unit, in mW
   :header-rows: 1

   * - Unit
     - Release 1.2
     - Release 1.3
   * - Reference banks
     - 28.63
     - 16.79
   * - Capture banks
     - 28.63
     - 16.80
   * - Elastic buffers
     - 24.79
     - 18.69
   * - Drive FIR
     - 12.58
     - 11.37
   * - Profile store
     - 8.19
     - 5.36
   * - Trainer
     - 3.46
     - 3.02
   * - Core clock tree
     - 3.03
     - 2.82
   * - Other units
     - 3.47
     - 3.20

The workload spends 54.0% of its 24,796 core cycles training, 16.2%
recording and reading back, 12.8% in full-rate drive, 12.2% in host set-up
and lane alignment, 4.5% in playback and 0.4% in reset, so the figure is not
full-rate power. The tables of both releases are in
``runs/power_units_1.2.rst`` and ``runs/power_units_1.3.rst``.

Hold buffers and area
---------------------

.. list-table:: Hold buffers in the final layout
   :header-rows: 1

   * - 
     - Release 1.2
     - Release 1.3
   * - All (area)
     - 3,564 (287.5 um2)
     - 1,939 (130.6 um2)
   * - Added at the tree stage
     - 1,999
     - 59
   * - Added at routing
     - 538
     - 1,197
   * - Added by the ECO
     - 1,027
     - 683
   * - Core register to register
     - 1,295
     - 236
   * - SRAM inputs (core clock)
     - 1,230
     - 1,243
   * - Lane data inputs
     - 677
     - 295
   * - Sequencer inputs
     - 214
     - 133
   * - AHB inputs
     - 53
     - 14

1,265 of the 1,939 are HB1xp67 cells. ``runs/hold_buffers_1.3.rst`` also
counts them by clock gate and by lane, ports and write pins together (124
to 150 a lane, against about 270 in release 1.2). Cell area is 6,536.5
um2 against 7,101.2 um2.

Margins and clocks
------------------

Every path class meets the floors of +32.8 ps setup at SS and +14.8 ps hold
at FF in both modes (``runs/margins_1.3.rst``, with the release 1.2 figures
beside). The worst are core register to register at +42.1 ps setup and
+18.5 ps hold. The new class of clock-gate enables has +131.9 ps setup and
+90.1 ps hold. SRAM inputs lost 19.8 ps of setup (to +115.1 ps) and gained
7.8 ps of hold at FF (to +22.6 ps).

The worst paths, from the margins report::

   setup SS +42.1 ps  u_drive_fir.coef_i[0][0][9] to u_drive_fir.real_high[0][0][19]/D,
                      logic depth, 17 cells and 671 ps, launch 45 ps after capture
   hold FF  +18.5 ps  u_trainer.square_multiplier.product[2] to u_regs.read_value[6]/SI,
                      clock skew, capture 29 ps after launch, against 35 ps of path
   hold FF  +22.6 ps  u_trainer.coefficient_words[0].taps[1].value[13] to
                      u_profile_store.memory.memory/wd_in[45], 50 ps hold time at the pin

``make signoff-scripts`` on the extracted layout: core_clk 312.8 to 340.6
ps at SS with skew 27.8 ps, the 13 gated SRAM pins at 312.8 to 340.4 ps
(the tree stage's estimate had them at 312 to 328 ps), lane clocks at most
36.0 ps of skew, clock transition at most 62.2 ps at SS, Gray buses at most
136.1 ps a bit and 31.4 ps of skew, SLVT 15.3%.

The layout picture of release 1.3 is ``doc/layout.png``, drawn in the final
stage.

Checks
------

* ``make gate-check``: every gated SRAM pin saw an edge exactly at its
  enabled edges in all 11 runs, and every gated register group loaded only
  at its load edges. ``make gate-check-fails-late`` and
  ``gate-check-fails-groups`` show the checks catching late gates and held
  open ones, and ``make gate-mutants`` kills 20 of 20 enable mutants. With
  the read gates one cycle late, the first report was::

     gate check: g_lane[0].u_buffer.memory/rclk got no edge at 56.444 ns with its enable high

  Eight of the 20 mutants pass the locked bench alone: the read gates held
  open by their enable or their test enable, the reference bank's and the
  profile memory's gates held open, the square's and the group word's gates
  held open, the group word enabled by a lane pop, and the coefficient words
  without their reset. Only the gate checks kill them.
* ``make check-model``: every compared port of both modes and corners is
  within the bounds, ``hwdata[15]`` included.
* ``make timed-sweep`` on release 1.3: 4,404 points, no wrong register.
  ``make timed-sweep-read``: 13,212 points, every read ended as required
  (release 1.2: the same, ``runs/timed_sweep_read.rst``).
* The four-state check with ``hready`` looped on the RTL and the final
  netlist, the scan shift, the gate check on the synthesized netlist and
  the proof of the synthesis against the RTL passed in the release run.

Not checked, and weaknesses
---------------------------

* The project's timers pass no edge through a gate whose test enable is held
  at 1, so in shift mode they leave 1,846 register and 13 SRAM clock pins
  untimed. The sign-off's timing check times them.
* The gated SRAM pins land up to 13 ps later on the extracted wires than the
  tree stage estimates, so they sit from early to late in the window rather
  than at 312 ps.
* On the release 1.3 tree, the power ranking marks 17 more register groups
  (476 registers, about 0.63 mW) worth a gate at no hold cost. They keep
  their enables in this release.
* The gate checks run without delays, and no run exercises the shift mode.
  ``make gate-check-verilator`` passed all 11 runs with the checks in
  Verilator too (15 minutes, most of it the build), but it is not in CI.
* The power rests on abstract SRAM views and an activity run without cell
  delays, and SRAM timing is typical only.
