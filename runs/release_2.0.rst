Release 2.0, the 1.25 GHz grade
===============================

Release 2.0 runs the block at 800 ps on the release 1.3 outline, floorplan,
pins, grid and clock structure. The trial of the release 1.3 RTL at 800 ps
(``trial_1g25.rst``) met the floors only with 29.9% of its cells in SLVT,
most of them on the first stage of two-stage multipliers, so the RTL was
reopened for a third multiplier stage in the drive FIR and the trainer,
and the ECO stage was given a slew sizing and an SLVT recovery.

RTL
---

Commit 7dfeb5a split each product on four parts of its second operand. The
bench passed every run at 800 ps (drive latency 10, training rate 11.00
cycles per sample), but its first global route came to 7,745.8 um2 of
standard cells before the ECO stage, over the area goal of 7,500 um2. The
1,761 added flops account for 636 um2 and the rest is logic: four parts
give 12 Booth digits per 16-bit coefficient where release 1.3 had 9, and
every part needs its own carry-propagate adder.

Commit c50bff1 splits each product on three parts (the drive FIR's
coefficient as bits 15 to 10 signed and 9 to 5 and 4 to 0 unsigned), joins
the upper two at the second stage and carries the lowest. That gives 9
Booth digits again and 1,396 added flops. The error square's operand is
registered, because its select had been the worst path of the 800 ps
synthesis (-61.9 ps on the synthesis estimate). The RTL is frozen at
c50bff1. On it the sign-off's bench passed 19 of 19 items, coverage 100% of
887 lines and 370 branches, and mutants 30 of 30 and 20 of 20
(``signoff run signoff/release_2.0.toml --only lock,design,bench,coverage,mutants``).

.. list-table:: Synthesis at 800 ps
   :header-rows: 1

   * - Figure
     - Release 1.3 RTL (trial)
     - Four parts, 7dfeb5a
     - Three parts, c50bff1
   * - Cells
     - 42,015
     - 47,351
     - 45,056
   * - Registers
     - 6,576
     - 8,337
     - 7,972
   * - Standard-cell area
     - 5,926.7 um2
     - 6,819.9 um2
     - 6,538.8 um2

Global routes
-------------

Each new netlist was taken to global routes in a build folder of its own
(``make route-global``) and read with ``make trial-report``. The route
stage's setup repair aimed at +36.0 ps, and on the three-part RTL the
trainer's update multiplier stopped at +38.1 ps on the estimate, under the
+39.3 ps (floor and the estimate's worst error) that routing in detail
asks. The margin became +40.0 ps (abf0811), and the size-down threshold
of the routing stage went from 130 ps to 100 ps of slack (b05c562) for
15.6 um2 of area.

.. list-table:: Global routes of the release 2.0 RTL
   :header-rows: 1

   * - Figure
     - Four parts, 7dfeb5a
     - Three parts, c50bff1
     - Route margin +40 ps, abf0811
     - Release 2.0, b05c562 on
   * - Cells
     - 50,536
     - 48,600
     - 48,600
     - 48,605
   * - Standard-cell area
     - 7,745.8 um2
     - 7,437.1 um2
     - 7,437.4 um2
     - 7,421.8 um2
   * - SLVT cells
     - 15.1%
     - 16.0%
     - 16.2%
     - 16.2%
   * - Core register to register, setup
     - +32.3 ps
     - +38.1 ps
     - +40.2 ps
     - +41.1 ps
   * - SRAM inputs, setup
     - +44.7 ps
     - +15.9 ps
     - +15.2 ps
     - +14.1 ps
   * - Hold buffers
     - 951
     - 1,040
     - 1,040
     - 1,044
   * - core_clk insertion on the estimate
     - 328.2 to 364.8 ps
     - 323.7 to 361.9 ps
     - 323.7 to 361.9 ps
     - 323.7 to 361.9 ps

The table below is the trial's, made again by ``make trial-report`` on the
release 2.0 global routes and set beside the trial of the release 1.3 RTL.

.. list-table:: Worst slack by class in ps on global routes, release 2.0 against the trial of the release 1.3 RTL
   :header-rows: 1

   * - Class
     - func setup SS, release 2.0
     - trial
     - func hold FF, release 2.0
     - trial
     - shift hold FF, release 2.0
     - trial
   * - Core register to register
     - 41.1
     - 34.9
     - 15.2
     - 15.6
     - 15.4
     - 17.1
   * - SRAM reads
     - 261.5
     - 295.6
     - 158.8
     - 158.5
     - no path
     - no path
   * - SRAM inputs
     - 14.1
     - 122.7
     - 0.1
     - **4.2** (151 under 14.8)
     - 17.4
     - 16.5
   * - Clock-gate enables
     - 53.3
     - 54.3
     - 108.3
     - 90.5
     - 108.3
     - 90.5
   * - Lane domains
     - 720.6
     - 723.7
     - 15.3
     - 20.6
     - 15.3
     - 20.6
   * - Fabric domain
     - 1803.7
     - 1774.7
     - 18.1
     - 17.5
     - 18.1
     - 17.5
   * - Bounded crossings (700 ps)
     - 302.8
     - 311.2
     - cut
     - cut
     - cut
     - cut
   * - Bounded hresetn paths (700 ps)
     - 301.2
     - 304.6
     - cut
     - cut
     - cut
     - cut
   * - Sequencer inputs
     - 184.3
     - 154.6
     - 13.6
     - 18.8
     - 14.5
     - 19.1
   * - DAC outputs
     - 178.1
     - 151.6
     - 68.0
     - 72.6
     - 67.1
     - 72.3
   * - Lane data inputs
     - 545.4
     - 550.5
     - 25.6
     - 26.3
     - 58.0
     - 58.2
   * - AHB inputs
     - 678.1
     - 743.4
     - 15.4
     - 17.3
     - 15.4
     - 17.3
   * - AHB outputs
     - 826.2
     - 836.4
     - 54.2
     - 55.4
     - 54.2
     - 55.4
   * - Scan inputs
     - held in func
     - held in func
     - held in func
     - held in func
     - 16.8
     - 20.1
   * - Scan outputs
     - gated in func
     - gated in func
     - gated in func
     - gated in func
     - 66.5
     - 82.7

Every class but one meets +39.3 ps of setup on the estimate. The SRAM
inputs fall short at one of 247 endpoints of the profile memory's write
data, which starts at ``u_profile_store.command_pending`` and runs through
its 256-way select tree, an ``OAI22xp33`` that the routing stage's size-down
pass left at its smallest size, and an ``HB4xp67`` that the same stage's
hold repair put behind it (656 ps of data path, 14.1 ps of slack). Hold at
those pins is +0.1 ps on the estimate, so the route stage's hold repair and
the estimate meet there, and the ECO stage repairs both on extracted wires.
The layout was therefore routed in detail with this one endpoint under the
rule, and the extracted result decided it: the class has +48.6 ps of setup
and +20.0 ps of hold at sign-off (Routed layout below). The shift-mode hold
on the estimate (+15.3 ps in the lanes, +15.4 ps in the core) also stays
within what the ECO stage mends.

The drive FIR region's own density and congestion were read on the
three-part RTL's first global route by ``make region-map``
(``region_map.rst``). Its density rose from 51.2% to 53.7% with no bin over
73.1%, its mean congestion from 31.5% to 34.0% with no global-route cell
over 100%, and the router ended without overflow, so the region was judged
routable.

Routed layout
-------------

``make finish`` at commit 956ccdf built the layout in 5.5 minutes on six
threads. The ECO stage's recovery first ran at the repair margin of
+34.0 ps (dbfbf51): it left 4.4% SLVT and the worst path at +34.0 ps on the
router's extraction, 1.2 ps over the floor. With a recovery margin of
+40.0 ps it returned 5,337 of 7,879 SLVT cells and left 2,563 (5.2%), worst
setup +40.0 ps and hold +18.2 ps on its own extraction, and no driver
within 10% of the slew limit. The ECO stage's log gives the share by unit,
each logic cell counted under the unit of what it drives::

   eco: SLVT by unit, as routed          eco: SLVT by unit, after the ECO
   u_drive_fir   23898   5384   22.5%    u_drive_fir   24104   1987    8.2%
   u_trainer     16391   2162   13.2%    u_trainer     16432    569    3.5%
   u_recorder     1310     99    7.6%    u_recorder     1449      0    0.0%
   u_regs         1906     98    5.1%    u_regs         1910      4    0.2%
   g_lane         3136     62    2.0%    g_lane         3234      0    0.0%
   total         48605   7879   16.2%    total         49371   2563    5.2%

Sign-off
--------

A clean clone of commit 37ceee1, run with an empty environment and home
folder, ran ``make signoff SIGNOFF_FLAGS=--record``. It rebuilt the layout
byte for byte (final DEF ``813c45fbdb3cffd7ccec7955d62e005a``) and ran
every check. The sign-off ended::

   SIGNOFF FAIL release_2.0 (not signed off): 29 passed; failed: rtl; not applicable: frozen, antenna, levels, record
   FAIL  rtl          5 of 6 items passed, 2640 s
           fail registers: 72 of 4769 registers' next states differ from the RTL: u_drive_fir.sum_im[0][13], ...
           note: 3216 registers of the RTL have no partner: u_drive_fir.chain_re[1][60], ...

The rtl check spent 26 minutes on its first reading of the RTL and then
moved to a second reading, whose names for the drive FIR's
multi-dimensional registers do not pair with the netlist's. Every
difference came through those unpaired registers, and the project's own
proof of the synthesis against the RTL (``make equivalence-synth``) ended
EQUIVALENT in the same run, as did the sign-off's equiv check of the layout
against the synthesis. The release 1.3 run had stayed on the first reading
and passed. With a patience of 6 instead of 3, ``signoff run --only rtl`` on
the same layout passed in 39 minutes::

   PASS  rtl          7 of 7 items passed, 2330 s
           note: not a full proof: 1102 of 25826 compare points rest on 20000 random cycles (u_trainer.filter_multiplier.im_part[0][10], ...)

and commit 1dd5452 sets that patience. The other 29 checks passed, the
three hazard faults among them (each caught by the bench), and so did every
project check of the run: insertion 312.2 to 342.4 ps, core skew 30.2 ps,
Gray buses at most 143.7 ps and 20.7 ps of skew, clock slew 55.2 ps, cells
5.2% SLVT, the model comparison, the power split, the margins with their
floors, both looped four-state runs, the scan shift through 8 chains, both
timed sweeps, 1,810 hold buffers and the gate check on the netlist. The run
took 83 minutes, 44 of them in the rtl check.

.. list-table:: Release 2.0 against release 1.3, sign-off figures
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 1.3
   * - Period
     - 800 ps
     - 888.9 ps
   * - Setup at SS, hold at FF
     - +39.8 ps, +18.2 ps
     - +42.1 ps, +18.5 ps
   * - Power at TT (goal)
     - 91.00 mW (95.0)
     - 78.03 mW (88.0)
   * - Standard-cell area (goal)
     - 7,466 um2 (7,500)
     - 6,536.5 um2 (7,000)
   * - Synthesized cells
     - 45,043
     - 39,341
   * - SLVT cells
     - 5.2%
     - 15.3%
   * - Hold buffers
     - 1,810
     - 1,939
   * - Static IR drop
     - 0.53%
     - 0.48%

Release run
-----------

A clean clone of commit 1dd5452, which sets the patience of 6, ran ``make
signoff SIGNOFF_FLAGS=--release`` with an empty environment and home folder
in 77 minutes on eight threads. It rebuilt the same layout (final DEF
``813c45fbdb3cffd7ccec7955d62e005a``), and the sign-off ended::

   PASS  rtl          7 of 7 items passed, 2380 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       3 of 3 items passed, 100 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS release_2.0: 31 passed; not applicable: frozen, antenna, levels

followed by ``signoff: every check passed`` after the project checks: the
synthesis proof, insertion, skew, Gray buses, clock slew and cells, the
model comparison, the power split, the margins with their floors, both
looped four-state runs, the scan shift on the routed netlist, both timed
sweeps, the hold census and the gate check on the netlist. Release 2.0 is
commit 1dd5452.

Power
-----

The plan expected about 89 mW: the fixed SRAM power rising with the clock
from 43.0 to 47.8 mW, the other 35.0 mW of release 1.3 scaled to 38.9 mW,
and about 2.5 mW for the new flops. The run gives 91.00 mW, of which
43.22 mW come from the Liberty views at the workload's activity and the
rest is the specification's fixed SRAM power. ``make power-units`` on the
run splits it by unit (``power_units_2.0.rst``, against
``power_units_1.3.rst``):

.. list-table:: Power at TT in mW by unit, release 2.0 against release 1.3
   :header-rows: 1

   * - Unit
     - Release 2.0
     - Release 1.3
     - Registers, 2.0 and 1.3
     - Other logic, 2.0 and 1.3
   * - Elastic buffers
     - 20.73
     - 18.69
     - 0.00, 0.00
     - 0.04, 0.02
   * - Capture and reference banks
     - 37.21
     - 33.59
     - 0.00, 0.00
     - 0.00, 0.00
   * - Drive FIR
     - 15.39
     - 11.37
     - 7.78, 5.10
     - 7.58, 6.23
   * - Profile store
     - 5.94
     - 5.36
     - 0.01, 0.01
     - 0.00, 0.00
   * - Trainer
     - 4.33
     - 3.02
     - 3.09, 1.96
     - 1.23, 1.03
   * - Core clock tree
     - 3.93
     - 2.82
     - 0.00, 0.00
     - 0.00, 0.00
   * - Other units
     - 3.47
     - 3.20
     - 2.09, 1.87
     - 1.10, 1.09
   * - All
     - 91.00
     - 78.05
     - 12.97, 8.94
     - 9.95, 8.37

The SRAMs follow the clock, as planned. The drive FIR and the trainer
account for 5.33 mW more, 2.5 mW of it planned for the new flops and the
rest the scaling of their logic and the flops' share of the 800 ps clock.
Their registers alone draw 3.81 mW more, because the product stages run in
every cycle.

Not run, and weaknesses
-----------------------

* The global-route gate of +39.3 ps was missed at one SRAM-input endpoint
  (+14.1 ps), and the layout was routed in detail anyway, as described
  above. The routed class has +48.6 ps.
* The route stage's size-down pass still chooses barred ``xp`` sizes (about
  2,100 cells), as in release 1.3. Barring them would cost area against the
  goal of 7,500 um2, where release 2.0 has 34 um2 left.
* The ECO stage times the nets it routes again with the router's own
  extraction. The sign-off's worst setup came out 0.2 ps under the stage's
  +40.0 ps.
* The rtl check rests 1,102 compare points on random cycles, most of them
  in the trainer's multiplier parts.
* Power, IR drop and the timing of paths through the SRAMs rest on the
  SRAMs' abstract and typical-only views, and are estimates.
