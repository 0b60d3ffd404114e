Flycatcher-DPD release notes
============================

Release 2.3
-----------

Release 2.3 mends the peak taps of TRAIN_STATUS on release 2.2, in the metal
and via layers alone. In release 2.2 the two fields are the registers of
the search for the largest rounded weight, which steps through the taps in
the last 2 * TAPS core cycles of a training, so a read in those cycles can
return a pair of neither training (design review R67). Release 2.3 keeps
the search in those registers and adds one register per field, built from
37 spare cells of the routed release 2.2 database, which loads once, at the
search's last stage. The RTL change is a patch that make applies to a copy
of release 2.2's sources. The hresetn crossing entry of the sign-off now
names the eight slave registers that its reason names (R68). Release 2.2
stays buildable as the base of the change.

Changes at the ports
~~~~~~~~~~~~~~~~~~~~

* TRAIN_STATUS bits 9:8 and 11:10 keep the previous training's peak taps
  while ``busy`` is 1 and change at one edge, the last edge of the final
  rounding, which is the edge at which ``busy`` falls when there is no
  commit.
* Nothing else changes at the ports or in the register map. The LEF and the
  pin order are byte-equal to release 2.2's.
* Scan patterns must be generated from the release 2.3 netlist, since four
  more spare flops capture new functions.

Changes in the design
~~~~~~~~~~~~~~~~~~~~~

* ``eco/2.3/rtl.patch`` adds ``peak_tap0`` and ``peak_tap1`` to the
  trainer. Phase 0 takes the search's value at the last stage, and phase 1
  its next value, since the last stage is a tap of phase 1. The search keeps
  the registers ``peak0`` and ``peak1``, so the base netlist keeps its
  names.
* 37 spare cells, 4 flops and 33 gates, in core groups 14, 15, 21, 27, 33,
  41 and 45. The compare of the last stage arrives late, so each compare
  net gets a spare copy by its driver and passes one AOI22 and one NAND2 to
  the phase 1 registers, and each register has its own load select.
* Six input pins of base cells that read the search's registers into the
  read data move onto the new registers' nets, each in the polarity that it
  read before.

Changes in the flow
~~~~~~~~~~~~~~~~~~~

* ``make release-2.3-layout`` runs ``eco/2.3/peak_eco.tcl`` on the release
  2.2 ECO database. It finds the search's registers and their next-state
  AO32s by name and query, checks each cell against its expected kind,
  finds the read data pins by the registers that their cells reach, takes
  the nearest free core spares (late rows first), connects them, moves the
  read pins and routes the changed nets, then runs the finish stage,
  extraction, the GDS stream and the picture.
* ``make signoff`` now builds releases 2.1 and 2.2, makes the release 2.3
  change and signs off release 2.3 on ``signoff/release_2.3.toml``, with
  every project check and the peak tap runs. ``make release-2.2-signoff``
  keeps the sign-off of release 2.2.
* ``signoff/release_2.3.toml`` has the limits and goals of release 2.2 and a
  frozen table against the release 2.2 final DEF, with the 37 used spares
  and the four cells whose pins move as its only exceptions.
* CI checks the sources of release 2.2 beside those of the earlier releases.

Verification added
~~~~~~~~~~~~~~~~~~

* ``+test=peak_taps`` in the patched testbench trains with new settings
  each time, so that the previous and the new peak taps differ in both
  phases, and times one TRAIN_STATUS read onto each core edge from
  2 * TAPS + 2 edges before ``busy`` falls to 2 after it. Every read must
  return the previous pair or the new one, the new pair must stay once
  seen, and a read with ``busy`` 0 must show it. The run is in the
  sign-off's bench. ``make release-2.3-peak-check`` runs it at 4 and 2
  taps, and ``make release-2.3-peak-check-fails`` shows it failing on the
  release 2.2 RTL at both.
* The frozen check of release 2.3 against release 2.2, and the mask list
  against release 2.2's GDS.

Release 2.2
-----------

Release 2.2 adds an output clipping status to release 2.1, made in the metal
and via layers alone. The drive path clips a rounded output part to -8192 or
8191, and a clipped pulse is no longer the inverse of the line, so software
must see it. IRQ_STATUS bit 5, ``dac_clip``, is set on each clip, and
IRQ_ENABLE bit 5 enables it onto ``irq``. The base masks of release 2.1 are
kept, so no cell is added, removed, moved or resized. The change is built
from 26 spare cells of the release 2.1 base on its routed database, and the
RTL change is a patch that make applies to a copy. Design review rows R59 to
R66 cover the plan. Release 2.1 stays buildable and signed off beside it.

Changes at the ports
~~~~~~~~~~~~~~~~~~~~

* IRQ_STATUS bit 5, ``dac_clip`` (RW1C, reset 0), is set when any of the
  four parts of an output cycle has a rounded value above 8191 or below
  -8192, whatever IRQ_ENABLE holds. A rounded value of exactly 8191 or
  -8192 does not set it. It reads 1 from edge 10 of the clipping cycle, the
  edge at which its samples enter ``dac_data``.
* IRQ_ENABLE bit 5 (RW, reset 0) enables it, and ``irq`` is asserted when
  any of bits 0 to 5 is set and enabled, within one core cycle plus 3
  ``hclk`` cycles of the status bit.
* Software written for release 2.1 sees the change. It must mask
  IRQ_STATUS to the bits that it handles and write 0 to IRQ_ENABLE bit 5
  unless it handles ``dac_clip`` (interface, Output clipping status).
* Scan patterns must be generated from the release 2.2 netlist. The chains
  keep their order and length, but the used spare flops, ``irq_level`` and
  read data bit 5 capture new functions.
* The LEF and pin order written by ``make release-2.2-views`` are
  byte-equal to release 2.1's, and the SDC files differ only in the
  reference pins that name the mean clock arrival.

Changes in the design
~~~~~~~~~~~~~~~~~~~~~

* Four clip flags, one per part, registered at edge 9 beside the result,
  with no reset and no fill qualifier, because a core reset of the minimum
  length flushes the drive pipeline with zeros (specification, Output
  clipping status).
* IRQ_STATUS and IRQ_ENABLE bit 5 with a synchronous reset from the core
  reset, built from spare gates, since the spare flops have no reset pin.
  ``irq_level`` takes the sixth enabled pair, and read data bit 5 carries
  both new bits.
* 26 spare cells in core groups 05, 09, 12, 15, 16 and 31, 6 flops and 20
  gates. The change was first budgeted at 3 or 4 flops and about 21 gates.
  It needs a flag flop per part, because the single gate level in front of
  a flag flop joins only the two compares of one part.
* The data inputs of two base registers move onto nets driven by spare
  AO21 cells: ``u_regs.irq_level$_SDFF_PP0_/D`` and
  ``u_regs.read_value[5]$_DFFE_PP_/D``. The rule for metal-only changes in
  the integration notes is amended to allow such a move, named.
* ``eco/2.2/rtl.patch`` describes exactly what the spares build, and the
  frozen RTL of release 2.1 does not change.

Changes in the flow
~~~~~~~~~~~~~~~~~~~

* ``make release-2.2-taps`` runs ``eco/2.2/clip_taps.py`` on the release
  2.1 final netlist. It proves each net of a part's rounding cone against
  the two compares over all 262,144 values of the sum's bits 30 to 13 and
  writes the proved nets.
* ``make release-2.2-layout`` runs ``eco/2.2/clip_eco.tcl`` on the routed
  release 2.1 database. It finds the host-side nets by query from the bit 4
  registers' logic, checks each against its expected cell and polarity,
  takes the nearest free core spares, cuts their tie wires, connects them,
  moves the two base pins and routes the changed nets again, then runs the
  finish stage, extraction and GDS stream on the result. It stops where the
  base differs and where a cell was added, removed, moved or resized.
* ``make release-2.2-synth`` resynthesizes the patched copy with the
  release's own synthesis script, and ``make release-2.2-views`` writes the
  views of the ECO layout.
* ``make signoff`` now builds release 2.1, makes the release 2.2 change on
  it and signs off release 2.2 on ``signoff/release_2.2.toml`` with every
  project check of release 2.1 (commit 90aaff8). ``make signoff-2.1`` keeps
  the sign-off of release 2.1 alone.
* The spare checks, report and map take the list of used cells
  (``SPARE_USED``). The connection check holds the used cells to their
  clock and chain alone, the reach of the remaining complete groups is
  reported and not judged, and the map gains a ``used`` column.
* ``signoff/release_2.2.toml`` keeps the 1.25 GHz limits and the goals of
  95.0 mW and 7,650 um2, adds goals of no cell added, removed, resized or
  moved, and has a frozen table against the release 2.1 final DEF that keeps
  the base layers, the clock tree, the netlist, the ports, pins, pin order
  and outline, with the 26 used spares and the two moved base cells as its
  only exceptions.

Figures
~~~~~~~

The figures come from the ECO run of commit 90aaff8 (``clip_taps.log`` and
``clip_eco.log``) and from the checks named in the last column, run on its
layout. The timing, power and area of release 2.2 come from its sign-off
run and are given in the README's table of targets.

.. list-table::
   :header-rows: 1
   :widths: 40 34 26

   * - Figure
     - Release 2.2
     - Run
   * - Proved tap nets
     - 12, each part's above compare in both polarities and its below
       compare inverted
     - ``make release-2.2-taps``
   * - Cells added, removed, moved or resized
     - none
     - ECO stage
   * - Spare cells used
     - 26 (6 flops, 20 gates) in 6 core groups
     - ECO stage
   * - Nets with changed pins, routed again
     - 58, tie nets included
     - ECO stage
   * - Routing violations, antenna violations, wiring faults
     - none
     - ECO stage
   * - Link from the output stage to the interrupt registers
     - one BUFx2, 90.9 um of wire, 94.4 ps slew at its far pin at SS
     - final DEF, ``eco/2.2/time_change.tcl``
   * - Worst setup on a pin of a tapped net, SS
     - +64.5 ps
     - ``eco/2.2/time_change.tcl``
   * - Registers of the resynthesis beyond release 2.1's
     - exactly the six new ones
     - synthesis register tables
   * - Reach of the 40 whole core groups left
     - worst 27.70 um, 2,128 cells beyond 20 um (reported, not judged)
     - ``make check-spare-reach-final``
   * - LEF and pin order against release 2.1
     - byte-equal
     - ``make release-2.2-views``

``eco/2.2/time_change.tcl`` was run by hand, with the flow's own extraction
of the ECO layout, in both modes at SS and FF. It has no make target, and
its figures are not sign-off figures.

Verification added
~~~~~~~~~~~~~~~~~~

* The tap proof of ``make release-2.2-taps``, which fails where a part has
  no net equal to a compare in either polarity.
* The ECO stage's own checks: each tapped net and each host-side net
  against its expected driver and polarity, the router's violations, the
  placement, antennas and wiring, and the cell count against the base.
* The frozen check of ``signoff/release_2.2.toml`` with the used spares and
  the two moved pins as its only netlist exceptions.
* The release 2.2 configuration runs the four hazard copies of the third
  multiplier stage as faults on the patched copy.

Contents
~~~~~~~~

* ``eco/2.2/rtl.patch``, applied by ``make release-2.2-sources`` to a copy
  in ``build/release_2.2/src``.
* ``eco/2.2/clip_taps.py``, ``eco/2.2/clip_eco.tcl``,
  ``eco/2.2/time_change.tcl`` and ``eco/2.2/release.mk``.
* ``signoff/release_2.2.toml`` and ``releases/release_2.2.json``.

Verification
~~~~~~~~~~~~

The testbench and model patches (``eco/2.2/tb.patch``,
``eco/2.2/model.patch``) clip each part at both rails, check the rounded
values of exactly 8191 and -8192, a clearing write with and without a
clip, both registers before and after a clip, the ``irq`` bound at 16
clock phases and the reset cases. The bench measured the set edge at the
DAC port register edge of the clipped result, and ``irq`` 5.9 to 8.2 ns
after it (bound 8.3 ns at 0.8 ns and 2.5 ns clocks).

Open items
~~~~~~~~~~

* No project check compares the registers of the resynthesis with those of
  release 2.1. The figure above was read from the two register tables.

Known limits
~~~~~~~~~~~~

* The reach rule belongs to the base. With the six used groups left out,
  2,128 cells near the interrupt registers and the output stage lie more
  than 20 um from a whole core group, so a later change there may need the
  remaining cells of the used groups or groups farther away.
* Release 2.1's limits (power and IR estimates on abstract SRAM views, the
  DRC windows, the untimed clock pins in ``shift`` mode and the power-up
  order of the resets) hold for release 2.2 too.


Release 2.1
-----------

Release 2.1 is release 2.0 with 52 groups of spare cells in its base
layers, so that a later functional change needs new metal and via masks
only. Release 2.0 had none, and its free sites held only filler and decap
cells. The RTL, constraints, outline, pin order, power grid and clock
structure are those of release 2.0, and the base is rebuilt with the spares
placed in the flow. Design review rows R54 to R58 cover the plan. Release
2.0 stays buildable from its patch, and release 1.3 stays the 1.125 GHz
grade.

Release 2.1 is commit 804d3ca. A clean clone of it ran ``make signoff
SIGNOFF_FLAGS=--release`` with an empty environment and home folder. It
rebuilt the release layout (final DEF
``5e375803847c88a1499269167a5da7c7``, the flow of c785d5c) and the release
2.0 layout that the frozen check reads (``813c45fb``) byte for byte, ended
SIGNOFF PASS release_2.1 with 32 checks, faults and record among them, and
every project check of ``make signoff`` passed (74.8 minutes). A release
run of dafe2f5 before it, on the same layout, failed only its faults check,
which could not copy the project for want of disk space.

Before the release run, on the same layout, ``signoff run
signoff/release_2.1.toml --record`` ran with ``--only`` on 23 checks (size,
equiv, structure, crossings, placement, macros, grid, routing, antenna,
power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions, rebuilt and goals). 20 passed, and the antenna
check does not apply, since the kit has no antenna rules. The other two
failed for reasons outside the layout.

* The structure check failed only on the configuration's ``[[allow]]`` of
  constant outputs at ``spare_*``, which matched no finding. The spare gates'
  outputs carry no net, so there is nothing to allow, and commit d30e287
  removed the entry.
* The goals check failed only on the three bench figures, which that run
  did not measure. The power and area goals passed.

A second run, ``--only frozen,structure``, then passed both checks. The
frozen check found the ports, pins, pin order and outline equal to those of
the release 2.0 final DEF (``813c45fbdb3cffd7ccec7955d62e005a``), 4 of 4.
The lock, design, bench, coverage, mutants, gatesim, rtl, levels and faults
checks were not part of these runs. The RTL and the testbench are those of
release 2.0, whose release run ended SIGNOFF PASS; the release run of
release 2.1 ran them all.

Changes at the ports
~~~~~~~~~~~~~~~~~~~~

* None in function or timing. The LEF and pin order in ``views/2.1/`` are
  byte-equal to those in ``views/2.0/``, and the SDC files differ only in
  the reference pins that name the mean clock arrival.
* The spare flops join the scan chains of their domains. The chains on
  ``core_clk`` hold 2,562 flops each, the lane chains 66 and chain 7 114,
  so scan patterns must come from the release 2.1 netlist.
* A spare map joins the hand-off views (``flycatcher_dpd_spares.csv``).

Changes in the design
~~~~~~~~~~~~~~~~~~~~~

* 46 core groups, 37 on a staggered lattice and 9 at the core's edges and
  the SRAM flanks. Each holds two scan flops on ``core_clk``, eleven gates
  (two NAND2, two NOR2, two inverters, AOI22, OAI22, XOR2, AO21 and BUFx2)
  and a tie-high and a tie-low cell, 1.881 um2.
* Two groups of the same kind with their flops on ``hclk`` in the bank
  channel of the AHB slave, group 47 at 5 um above the core's bottom and
  group 48 at the channel's north mouth, 43 um up (08c1bdc).
* Four lane groups (49 to 52), each with two scan flops on its ``rx_clkK``
  and a tie-low cell, east of each elastic buffer.
* 732 cells in all, 93.4 um2. Every gate input is on a tie cell of its own
  group and every gate output is open. A spare flop takes ``D`` from its
  tie-low cell, its clock from the ungated tree of its domain and its scan
  input and enable from that domain's chain. It has no reset pin, so a
  change builds its reset from a spare gate.
* The RTL does not change. The spares are instances of the layout alone,
  named by the prefix ``spare_``.

Changes in the flow
~~~~~~~~~~~~~~~~~~~

* A new spares stage (``flow/spares.tcl``) between the power grid and scan
  insertion places and fixes the groups (1eab4ef), so that global
  placement, the floorplan check, scan stitching, the clock tree and CI's
  flow all see them. It drops the lattice points that fall in an SRAM or
  its halo, then samples the row sites (every 1 um along every fourth row)
  and adds a core group at the best place for the farthest sample until
  every sample lies within 18.5 um of a core group.
* The place stage moves the first stage of a synchronizer beside its second
  wherever the placer left it more than 5 um away (14 moved, 0f4bb2b). The
  placer had pulled the core reset's first stage 47 um from the logic of
  lane 0 and 28 um from that of lane 1, out of reach of the lane groups.
* The clock-tree stage aims the SRAM pins 13 ps under the registers' mean
  that it measures in each round (c785d5c). The tap buffers of the SRAM
  gates moved that mean from 330 to 341 ps while the SRAM pins stayed at a
  fixed 312 ps, and the routed window had spanned 292 to 358 ps.
* The ECO stage ends with a hold pass that repairs hold and routes again
  whenever its last routing left the worst hold under the margin (7a073ee).
* The route stage's size-down pass may take the barred ``x1p`` and ``xp``
  sizes, with the written reason in the dont-use list (98797a4). Held to the
  list, it would add at least 74.6 um2, 7,540 um2 of logic against the
  goal of 7,500 um2.
* The ECO and the size-down leave the spare cells alone. The spare gates,
  ties and tie nets are marked do-not-touch.
* Commit f560771 writes ``releases/release_2.0.patch`` again from the
  spare-cell flow, so that it still turns the checkout into the sources of
  1dd5452. ``make release-2.0-finish`` rebuilt the release 2.0 final DEF
  ``813c45fb`` byte for byte, and the frozen check of release 2.1 reads it.
* ``make signoff`` builds and signs off release 2.1 on
  ``signoff/release_2.1.toml``, which keeps the 1.25 GHz limits and the
  power goal of 95.0 mW and holds the standard cells to 7,650 um2 with the
  spares (e6aee4f).

Figures
~~~~~~~

Each release 2.1 figure comes from the sign-off run above or from the
project check named in the last column, run on the layout of f560771. The
release 2.0 figures come from the recorded sign-off run of release 2.0
(commit 37ceee1) and the checks that ``make signoff`` ran on it.

.. list-table::
   :header-rows: 1
   :widths: 30 22 22 26

   * - Figure
     - Release 2.0
     - Release 2.1
     - Run
   * - Power at TT, workload run
     - 91.00 mW (goal 95.0)
     - 91.34 mW (goal 95.0)
     - sign-off
   * - Standard-cell area
     - 7,466.0 um2 (goal 7,500)
     - 7,587.5 um2 (goal 7,650)
     - sign-off
   * - Logic without the spares
     - 7,466.0 um2
     - 7,494.1 um2 (goal 7,500)
     - ``make spare-report``
   * - Spare cells
     - none
     - 732 cells, 93.4 um2 (budget 150)
     - ``make spare-report``
   * - Power of the spares
     - none
     - 0.148 mW, 0.54% of the standard cells' 27.52 mW
     - ``make spare-report``
   * - Hold buffers
     - 1,810 (118.9 um2)
     - 2,255 (146.2 um2), limit 2,500
     - ``make hold-buffers``
   * - Setup slack, SS
     - +39.8 ps
     - +39.5 ps (floor +32.8)
     - sign-off
   * - Hold slack, FF
     - +18.2 ps
     - +18.0 ps (floor +14.8)
     - sign-off
   * - Placed standard cells
     - 49,371
     - 50,552
     - sign-off
   * - Wire length
     - 319,379 um
     - 323,163 um
     - sign-off
   * - SLVT cells
     - 2,563 (5.2%)
     - 3,071 (6.1%)
     - ``make signoff-scripts``
   * - Utilization at the floorplan
     - 55.33%
     - 55.68% (bound 58%)
     - ``make signoff-scripts``
   * - Utilization of the final layout
     - 56.63%
     - 57.09%
     - ``make signoff-scripts``
   * - core_clk insertion at SS
     - 312.2 to 342.4 ps
     - 307.0 to 341.8 ps
     - ``make signoff-scripts``
   * - core_clk skew
     - 30.2 ps
     - 34.7 ps (sign-off 26.9 ps)
     - ``make signoff-scripts``
   * - Worst clock transition at SS
     - 55.2 ps
     - 57.1 ps
     - ``make signoff-scripts``
   * - Gray buses
     - worst bit 143.7 ps, skew 20.7 ps
     - worst bit 138.3 ps, skew 27.8 ps
     - ``make views``
   * - Static IR drop, VDD
     - 0.53%
     - 0.53% (3.73 mV)
     - sign-off
   * - Static IR drop, VSS
     - 0.48%
     - 0.48% (3.34 mV)
     - sign-off
   * - Clock offset of the ``seq_*`` and ``dac_*`` port registers at SS
     - at most 4.5 ps
     - at most 6.7 ps
     - sign-off
   * - Model against the routed block
     - +1.23 to -0.55 ps
     - +1.16 to -0.81 ps (bounds +3 and -10)
     - ``make check-model``
   * - Scan shift
     - passed
     - passed, 16 chain shifts
     - ``make signoff-scan-check``
   * - Spare reach, worst (limit 20 um)
     - no spares
     - 18.60 um core, 17.69 um ``hclk``, 16.36 um lane
     - ``make check-spare-reach-final``

Utilization is taken on the frozen core of 26,572 um2, with the spares
counted. The power and the IR drop are estimates at TT over the whole
workload run. The 0.33 mW over release 2.0 lies in the Liberty part, since
the specification's fixed SRAM power is the same. ``make power-split`` puts
it in the clock trees (4.35 mW against 4.22 mW), the registers (13.06 mW
against 12.97 mW) and the other logic (10.11 mW against 9.99 mW), while
the SRAMs' own views read 16.03 mW in both releases.

Every path class meets both floors, +32.8 ps of setup at SS and +14.8 ps
of hold at FF, in both modes (``make margins``, on the flow's own
extraction). The worst core register paths have +39.5 ps and +18.0 ps.

Verification added
~~~~~~~~~~~~~~~~~~

* ``make check-spare-reach`` measures the reach on the placed layout in CI
  and ``make check-spare-reach-final`` on the final layout.
  ``make check-spare-reach-fails`` removes the edge or channel core group
  that alone covers the most cells and expects every one of those cells to
  be named (50878b0).
* ``make check-spare-connections`` holds each spare input to its own
  group's tie cell, each gate output open and each spare flop on its
  domain's clock and chain. ``make check-spare-connections-fails`` moves
  one NAND2 input onto another group's tie-low cell.
* ``make spare-report`` writes the count, area and power of the spares
  apart from the logic, and fails over 150 um2 of spares or 7,500 um2 of
  logic. ``make spare-report-fails`` feeds it a power table with an
  unparsed figure. The placed checks and their failing copies run in CI
  (``make ci-spares``), and ``make signoff`` runs the final ones
  (fd444c3).
* ``make hazard-cases`` and the sign-off's faults check run a fourth design
  copy, a trainer whose pass ends before its last error square (R50,
  commits b2caa83, 5a91b98 and 0b3bcba).

Contents
~~~~~~~~

* ``rtl/`` holds the RTL of release 2.0, unchanged, and ``tb/`` the locked
  testbench.
* ``flow/spares.tcl`` places the spare groups.
* ``signoff/release_2.1.toml`` signs off release 2.1.
* The hand-off views of release 2.1 in ``views/2.1/``, with the spare map,
  written by ``make release-views`` from the layout of f560771 (80a304f).
* ``releases/release_2.0.patch`` turns the checkout back into release 2.0.
  ``make signoff-2.0`` signs it off from this checkout. On a clean clone of
  f560771 it rebuilt the release 2.0 final DEF (``813c45fb``) byte for
  byte and ended SIGNOFF PASS release_2.0 with 31 checks, and every project
  check of the copy passed (79.7 minutes). Releases 1.3, 1.2, 1.0 and 1.1
  are rebuilt from that copy.

Open items
~~~~~~~~~~

* The base was routed in detail before it was judged on global routes.
  On the global routes of its flow every class meets the +39.3 ps setup
  gate, but 163 SRAM write-data pins are under the +14.8 ps hold floor
  (worst +2.4 ps), which the ECO mends on the extracted wires. Meeting the
  floor on global routes took the layout over the hold-buffer limit and
  the logic goal, and was taken back (``runs/release_2.1.rst``).
* The spare stage places the groups from row sites sampled at the
  floorplan (every 1 um along every fourth row), not from every cell. The
  project's script measures the reach itself on the placed and final
  layouts, and on the final layout every cell is within reach.
* The layout has 46 core groups, against the 55 to 70 that design review
  row R54 expected. The reach holds with them.
* The logic takes 7,494.1 um2, 5.9 um2 under its goal of 7,500 um2.
* The hold buffers rose from 1,810 to 2,255 (146.2 um2), under the limit of
  2,500.

Known limits
~~~~~~~~~~~~

* The structure check needs no allow for the spare gates, because their
  outputs carry no net. Their ties and open outputs are held by the
  project's connection check instead.
* Power, IR and the timing of paths that touch an SRAM rest on the SRAMs'
  abstract, typical-only views and are estimates. The power counts the
  SRAMs twice, as in release 2.0.
* Release 2.0's limits on the DRC windows, the untimed clock pins in
  ``shift`` mode and the power-up order of the resets hold for release 2.1
  too.


Release 2.0
-----------

Release 2.0 is the 1.25 GHz grade of the block. ``core_clk`` runs at
800 ps, the lane clocks at 625 MHz and ``hclk`` at 400 MHz, on the outline,
floorplan, pin order, power grid and clock structure of release 1.3. At
800 ps the release 1.3 RTL met the margin floors only with 29.9% of its
cells in SLVT against the limit of 25%, most of them on the first stage of
two-stage multipliers, so the RTL was reopened for a third multiplier stage
in the drive FIR and the trainer and frozen again at commit c50bff1. Design
review rows R49 to R53 cover the plan. Release 1.3 stays the 1.125 GHz
grade, and make rebuilds it from its patch.

The layout of commit 37ceee1 (final DEF ``813c45fbdb3cffd7ccec7955d62e005a``)
signs off. A clean clone of 37ceee1 ran ``make signoff
SIGNOFF_FLAGS=--record``, which rebuilt that layout and ran every check of
the sign-off and every project check in 83 minutes. Each passed but the
sign-off's rtl check, which ran out of time at a patience of 3 and fell back
to a reading of the RTL whose names for the drive FIR's registers do not
pair with the netlist's (72 of 4,769 registers differing, all through 3,216
unpaired ones). At a patience of 6 ``signoff run --only rtl`` passed 7 of 7
items on the same layout in 39 minutes, and commit 1dd5452 sets that
patience. A clean clone of the release commit, 1dd5452, then ran ``make
signoff SIGNOFF_FLAGS=--release`` in 77 minutes: the same layout byte for
byte, SIGNOFF PASS release_2.0 with 31 checks, record included, and every
project check passed (``runs/release_2.0.rst``).

Changes at the ports
~~~~~~~~~~~~~~~~~~~~

* The grade's clocks: ``core_clk`` at 1.25 GHz and each lane clock at
  625 MHz (1,599.68 ps at +200 ppm). ``hclk`` stays at 400 MHz, and the port
  budgets keep their values in picoseconds.
* The drive latency is 10 edges instead of 9, the same for every pulse and
  profile, so ``dac_valid`` first rises one edge later after a core reset.
* TRAIN_ERROR and the passes count change at the end of each pass, which
  is now the last phase of the update period of the pass's last sample,
  after its last weight write, nine core cycles later than in release 1.3.
  The end of a training, its commit, the done flag and the interrupt keep
  their timing. The rate stays 11 cycles per sample, and the trained
  profile and error power are bit for bit those of release 1.3.
* The LEF and pin order in ``views/2.0/`` are byte-equal to those in
  ``views/1.3/``. The functional SDC files differ in the clock periods and
  the reference pins, the shift SDC files in the reference pins alone.
* The scan chains on ``core_clk`` hold 2,532, 2,532 and 2,530 flops instead
  of 2,066 each, so scan patterns must come from the release 2.0 netlist.

Changes in the design
~~~~~~~~~~~~~~~~~~~~~

* The drive FIR multiplies each sample by three parts of each coefficient
  (bits 15 to 10 signed, 9 to 5 and 4 to 0 unsigned) at edge 4, joins the
  upper two at edge 5 and forms the full product at edge 6. The sums move to
  edges 7 and 8, rounding to 9 and the DAC port register to 10. Only the
  output-valid and pulse-start pipelines grow with the data, and no profile
  tag runs past edge 3 (commits 7dfeb5a and c50bff1).
* The trainer's filter, gain, update and error-square multipliers take a
  third stage the same way. The filter sum and the error land one phase
  later and the reference read moves with them (R49). The update writes tap
  k at phase k + 6, five cycles before its next read, and a pass ends after
  its last weight write (R50). The error square's operand is registered,
  because its select was the worst path of the 800 ps synthesis.
* A first split on four parts (7dfeb5a) came to 7,745.8 um2 of standard
  cells on its first global route, over the goal of 7,500 um2. The split on
  three parts (c50bff1) keeps the Booth digits of release 1.3 and adds 1,396
  flops (7,972 registers).

Changes in the flow
~~~~~~~~~~~~~~~~~~~

* The routing stage repairs setup on the global routes to +40.0 ps instead
  of +36.0 ps, the +32.8 ps floor plus the estimate's worst error (abf0811),
  and sizes down cells from 100 ps of slack instead of 130 ps (b05c562).
* The ECO stage sizes up every driver whose extracted slew is within 10% of
  its limit, and after each repair returns SLVT cells to LVT wherever the
  paths keep +40 ps of setup, the hold margin and slews outside that 10%.
  It checks the slew and sizes again after the last swap. Clock-tree cells
  and the Gray pointer drivers take part in neither step (dbfbf51 and
  956ccdf). This took SLVT from 16.2% to 5.2% of cells.
* The floorplan check and the cell check hold each grade to its own
  utilization bound on the frozen core, 58% at the floorplan for the
  1.25 GHz grade (96d2848 and 42891fa).
* The release 2.0 sign-off runs at a patience of 6 (1dd5452).
* ``make signoff`` builds and signs off release 2.0 on
  ``signoff/release_2.0.toml``. ``releases/release_1.3.patch`` turns a copy
  of the checkout back into release 1.3, which ``make signoff-1.3`` rebuilds
  and signs off in ``build/release_1.3``.

Figures
~~~~~~~

Each figure comes from the recorded sign-off run of its release, or from
the project check named in the last column, run on that release's layout.
The release 2.0 figures come from the recorded sign-off run of release 2.0
(commit 37ceee1).

.. list-table::
   :header-rows: 1
   :widths: 30 22 22 26

   * - Figure
     - Release 1.3
     - Release 2.0
     - Run
   * - Core clock period
     - 888.889 ps
     - 800 ps
     - sign-off
   * - Drive latency
     - 9 cycles
     - 10 cycles (limit 10)
     - sign-off
   * - Power at TT, workload run
     - 78.05 mW (goal 88.0)
     - 91.00 mW (goal 95.0)
     - sign-off
   * - SRAMs, from their views
     - 14.60 mW
     - 16.03 mW
     - ``make power-split``
   * - Standard-cell area
     - 6,536.5 um2 (goal 7,000)
     - 7,466.0 um2 (goal 7,500)
     - sign-off
   * - Hold buffers
     - 1,939 (130.6 um2)
     - 1,810 (118.9 um2), limit 2,500
     - ``make hold-buffers``
   * - Setup slack, SS
     - +42.1 ps
     - +39.8 ps (floor +32.8)
     - sign-off
   * - Hold slack, FF
     - +18.5 ps
     - +18.2 ps (floor +14.8)
     - sign-off
   * - Synthesized cells
     - 39,341
     - 45,043
     - sign-off
   * - Placed standard cells
     - 43,804
     - 49,371
     - sign-off
   * - SLVT cells
     - 6,712 (15.3%)
     - 2,563 (5.2%)
     - ``make signoff-scripts``
   * - Utilization at the floorplan
     - 51.8%
     - 55.3% (bound 58%)
     - ``make check-floorplan``
   * - core_clk insertion at SS
     - 312.8 to 340.6 ps
     - 312.2 to 342.4 ps
     - ``make signoff-scripts``
   * - Worst clock transition at SS
     - 62.2 ps
     - 55.2 ps
     - ``make signoff-scripts``
   * - Gray buses, worst bit and skew
     - 136.1 and 31.4 ps
     - 143.7 and 20.7 ps
     - ``make signoff-scripts``
   * - Static IR drop, VDD
     - 0.48%
     - 0.53%
     - sign-off
   * - Timing models
     - every port within 1.1 ps
     - every port within 1.23 ps
     - ``make check-model``

The power is an estimate at TT over the whole workload run, with the
specification's fixed SRAM power added to the Liberty figure (43.0 mW at
1.125 GHz, 47.78 mW at 1.25 GHz). About 89 mW was expected. The fixed part
came out as expected, and the Liberty part is 43.22 mW against about
41.4 mW, mostly because the registers of the drive FIR and the trainer draw
3.81 mW more than in release 1.3 (``make power-units``). The integration
notes give the split by part, the enable duties and the workload's phases.

Every path class meets both floors in both modes (``make
signoff-margins``). The SRAM inputs have +48.6 ps of setup at SS and
+20.0 ps of hold at FF, and the clock-gate enables +44.0 ps and +103.9 ps.

Verification added
~~~~~~~~~~~~~~~~~~

* ``make hazard-cases`` runs the bench on three copies of the RTL, whose
  weight writes land five cycles late, whose pass ends before its last
  weight write, and whose output-valid pipeline is a stage short. Each must
  fail with its own message, and the step runs in CI. The sign-off plants
  the same three copies as faults, and the recorded run caught each.
* The latency cases were rewritten for the 10-cycle FIR. A script writes
  each case's patch from exact edits of the RTL, the 11-cycle copy and the
  copy with a profile-dependent latency fail, and the design itself passes
  at the limit.
* ``make reset-sweeps`` sweeps the fall of ``hresetn`` across a waiting
  write and a finishing read on the RTL in the four-state simulator, and
  ``make reset-sweeps-fails`` shows it failing on two bad slaves. Both run
  in CI.
* The response check is shown failing on the host error run at 800 ps,
  since the looped run no longer meets the lone-ERROR slave's race at the
  grade's period.
* ``make region-map`` maps cell density and guide congestion by unit on a
  global route. On the first route of the release 2.0 RTL the drive FIR's
  region rose from 51.2% to 53.7% density and from 31.5% to 34.0% mean
  congestion, without overflow (``runs/region_map.rst``).
* The Verilator bench builds at ``-O0``, in about a minute instead of 44
  (``runs/bench_build.rst``).
* The gate check holds the first error square's register group to its new
  load phase, and CI shows the floorplan check failing over the grade's
  58%.

Contents
~~~~~~~~

* ``rtl/`` holds release 2.0. ``tb/`` is the locked testbench, unchanged,
  which runs at either grade's core period.
* ``tests/cases/`` holds the hazard and latency cases.
* ``signoff/release_2.0.toml`` signs off release 2.0 with the grade's
  locked limits, the release 1.3 margin floors, goals of at most 95.0 mW and
  7,500 um2, and the three hazard faults.
* The hand-off views of release 2.0 in ``views/2.0/``, built by ``make
  views`` and copied by ``make release-views``.
* ``releases/release_1.3.patch`` turns the checkout back into release 1.3.
  From a clean clone of c3395a4, ``make signoff-1.3`` rebuilt the release
  1.3 layout byte for byte and ended SIGNOFF PASS release_1.3 with 30 checks
  and every project check passing (``runs/release_1.3_patch.rst``).
  Releases 1.2, 1.0 and 1.1 are rebuilt from that copy.

Open items
~~~~~~~~~~

Release 2.0 has no open item in ``tb/pending``, and ``signoff/pending``
does not exist. ``runs/release_2.0.rst`` lists these weaknesses.

* The global routes missed the gate of +39.3 ps at one endpoint of the
  profile memory's write data (+14.1 ps on the estimate), and the layout
  was routed in detail anyway. On the extracted wires that class has
  +48.6 ps.
* The routing stage's size-down pass still chooses about 2,100 cells in
  ``xp`` sizes, as in release 1.3. Barring them would cost area, and 34 um2
  are left under the goal.
* The ECO stage times the nets that it routes again with the router's own
  extraction, and the sign-off's worst setup came out 0.2 ps under the
  stage's +40.0 ps.

Known limits
~~~~~~~~~~~~

* The sign-off's rtl check rests 1,102 of 25,826 compare points, most of
  them in the trainer's multiplier parts, on 20,000 random cycles. The
  project's own proof of the synthesis against the RTL is complete.
* Power, IR and the timing of paths that touch an SRAM rest on the SRAMs'
  abstract, typical-only views, and the power counts the SRAMs twice. The
  activity comes from a run without cell delays, so glitch power is left
  out.
* The sign-off's DRC deck ran on 60 of the die's 299 windows.
* The project's own timers pass no edge through a gate whose test enable is
  held at 1, so in ``shift`` mode they leave 1,846 register clock pins and
  the 13 SRAM clock pins untimed. The sign-off's timing check times them.
* The power ranking marks 19 more register groups (482 registers, about
  0.74 mW) as worth a gate. They keep their enables.
* The timed sweeps use typical SRAM delays only.
* At power-up ``core_rst_n`` must stay low until ``hresetn`` has been low
  for three ``hclk`` edges, as in release 1.1.


Release 1.3
-----------

Release 1.3 recovers power and area on the outline, floorplan, pin order
and power grid of release 1.2, without spending timing margin below the
release 1.2 figures. In release 1.2 the SRAM views charged 32.6 mW of the
112.78 mW at TT for clock edges at which no SRAM port read or wrote, so the
RTL was reopened for clock gates alone and frozen again at commit 9102726.
The layout was rebuilt from synthesis with a reworked clock-tree stage and
new hold and sizing steps. Design review rows R33 to R39 cover the plan.

The layout of commit 5ee7cc0 signs off. ``signoff run
signoff/release_1.3.toml --record`` on it ended SIGNOFF PASS release_1.3
with 29 checks in 14 minutes, the goals of at most 88.0 mW and 7,000 um2 of
cells included, and found the 11 committed views equal to those built. A
first record run on the same layout failed its rebuilt check alone, because
a model comparison rewrote ``build/views`` while it ran. The project's
checks of ``make signoff`` were then run one at a time on that layout, and
each passed (see below). The released commit is e78c11c. A clean checkout
of it ran ``make signoff SIGNOFF_FLAGS=--release`` in 40 minutes: the same
layout byte for byte, SIGNOFF PASS release_1.3 with 30 checks, record
included, and every project check passed (``runs/release_1.3.rst``).

Changes at the ports
~~~~~~~~~~~~~~~~~~~~

* None in function or timing. The LEF and pin order are byte-equal to those
  of release 1.2, and the SDC files differ only in the reference pins that
  name the mean clock arrival. The port budgets are unchanged.
* The scan chains keep their flops, lengths and ports, but the flops are in
  a new order, so scan patterns must come from the release 1.3 netlist.
* The SRAM clocks run only with their enables, so the block's power follows
  SRAM activity. In ``shift`` mode ``scan_en`` opens every gate.

Changes in the design
~~~~~~~~~~~~~~~~~~~~~

* Commit 42558d7 feeds each of the 13 SRAM clock pins on ``core_clk`` (the
  nine single-port SRAMs and the elastic buffers' read ports) through its
  own gate, enabled exactly when the port's enable pin is active. The
  elastic buffers' write ports stay ungated, since they write in 99.5% of
  lane clock cycles.
* Commits e0b6b98 and 9102726 gate the clocks of the trainer's coefficient
  words and first error square and of the deskew group word.
* The clock-tree stage sizes each SRAM gate to ICGx8DC at its SRAM, hangs
  it on the core tree through a tap buffer and schedules it early by the
  gate's own delay. The tree builder balances through every gate.
* Each lane's ``rx_clk`` tree is cut to one level, two roots from the port
  that drive the port registers and the write pin together. The far flops
  of the lane's reset synchronizers get buffers of their own.
* The scan chains are stitched again along the built tree, so that most
  shift paths stay under one leaf buffer.
* Hold is no longer repaired on placement estimates. The routing stage
  repairs it on global-route parasitics and the ECO stage on the extracted
  wires, with the kit's delay cells (HB1xp67 to HB4xp67) allowed.
* The routing stage sizes down cells with slack to spare, except those of
  the Gray pointer buses, and sweeps cells that drive nothing before
  detailed routing (commit 4cc0a44).
* The repair stages and the view sessions time a gate with two inputs on
  one net one input at a time, as the sign-off does. This removes the model
  miss of release 1.2.

Figures
~~~~~~~

Each figure comes from the recorded sign-off run of its release, or from
the project check named in the last column, run on that release's layout.

.. list-table::
   :header-rows: 1
   :widths: 30 22 22 26

   * - Figure
     - Release 1.2
     - Release 1.3
     - Run
   * - Power at TT, workload run
     - 112.78 mW
     - 78.05 mW (goal 88.0)
     - sign-off
   * - SRAMs, from their views
     - 47.18 mW
     - 14.60 mW
     - ``make power-split``
   * - Standard-cell area
     - 7,101.2 um2
     - 6,536.5 um2 (goal 7,000)
     - sign-off
   * - Hold buffers
     - 3,564 (287.5 um2)
     - 1,939 (130.6 um2), limit 2,500
     - ``make hold-buffers``
   * - Setup slack, SS
     - +32.8 ps
     - +42.1 ps (floor +32.8)
     - sign-off
   * - Hold slack, FF
     - +14.8 ps
     - +18.5 ps (floor +14.8)
     - sign-off
   * - Synthesized cells
     - 43,189
     - 39,341
     - sign-off
   * - Placed standard cells
     - 49,219
     - 43,804
     - sign-off
   * - SLVT cells
     - 8,968 (18.2%)
     - 6,712 (15.3%)
     - ``make signoff-scripts``
   * - core_clk insertion at SS
     - 316.3 to 336.2 ps
     - 312.8 to 340.6 ps
     - ``make signoff-scripts``
   * - Worst clock transition at SS
     - 69.1 ps
     - 62.2 ps
     - ``make signoff-scripts``
   * - Gray buses, worst bit and skew
     - 148.6 and 38.4 ps
     - 136.1 and 31.4 ps
     - ``make signoff-scripts``
   * - Static IR drop, VDD
     - 0.68%
     - 0.48%
     - sign-off
   * - Timing models
     - ``hwdata[15]`` hold 14.55 ps under the block
     - every port within 1.1 ps
     - ``make check-model``

The power is an estimate at TT over the whole workload run, with the
specification's fixed 43.0 mW of SRAM power added to the Liberty figure. It
is not full-rate power. Of the saving, 32.58 mW is in the SRAM views.
Registers went from 9.46 to 8.94 mW, other logic from 9.86 to 8.43 mW, and
clock trees and gates from 3.28 to 3.07 mW. The integration notes give the
basis, the enable duties and the workload's phases.

Every path class meets both floors in both modes (``make signoff-margins``).
The new class of clock-gate enables has +131.9 ps of setup at SS and
+90.1 ps of hold at FF. The hold buffers fell most on register paths and
lane inputs, and the SRAM inputs kept theirs.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Hold buffers (``make hold-buffers``)
     - Release 1.2
     - Release 1.3
   * - Added at the clock-tree stage
     - 1,999
     - 59
   * - Core register to register
     - 1,295
     - 236
   * - SRAM inputs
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

Project checks on the release 1.3 layout:

* ``make signoff-scripts`` (insertion, skew, Gray, clock transition, cells),
  ``make check-model``, ``make power-split``, ``make signoff-margins`` and
  ``make signoff-hold-buffers`` passed on the layout of 5ee7cc0 with the
  sign-off run's wires.
* ``make timed-sweep`` passed with 4,404 points and no wrong register, and
  ``make timed-sweep-read`` with 13,212 points, every read ending as
  required.
* ``make equivalence-synth`` proved the synthesis equal to the RTL, and the
  sign-off's equiv proved the layout equal to the synthesis.
* ``make gate-check`` passed in every testbench run on the RTL, ``make
  gate-check-fails-late`` and ``make gate-check-fails-groups`` show it
  failing on late and held-open gates, and ``make gate-mutants`` killed 20
  of 20 enable mutants.
* ``make signoff-scan-check`` (8 chains), ``make xcheck-loop-netlist`` and
  ``make gate-check-netlist``, where every gated SRAM pin saw exactly its
  enabled edges on the synthesized netlist, passed in the release run.

Contents
~~~~~~~~

* ``rtl/`` holds release 1.3. ``tb/`` is the release 1.2 testbench,
  unchanged, and the gate checks sit in files of their own.
* ``models/`` holds a simulation model of each gate cell that the layout
  uses (ICGx1, ICGx2, ICGx4 and ICGx8DC).
* ``signoff/release_1.3.toml`` signs off release 1.3 with the same limits,
  goals on power and cell area, and the margin floors of release 1.2.
* The hand-off views of release 1.3 in ``views/1.3/``, built by ``make
  views``.
* ``releases/release_1.2.patch`` turns the checkout back into release 1.2,
  which ``make signoff-1.2`` rebuilds and signs off in its own folder.
  Releases 1.0 and 1.1 are rebuilt from that copy as before.

Open items
~~~~~~~~~~

Release 1.3 has no open item in ``tb/pending``, and ``signoff/pending``
does not exist. The earlier releases keep theirs.

* Release 1.2: the timing models in ``views/1.2/`` read the hold of
  ``hwdata[15]`` at SS 14.55 ps below the routed block, beyond the bound of
  10 ps. On the release 1.3 checkout ``make signoff-1.2`` again passed
  every check but this one. The models are pessimistic there, so a top that
  meets them meets the block.
* Release 1.1: the project's proof of the ECO synthesis against the patched
  RTL ends without a verdict, and the sign-off proves the ECO layout against
  the edited release 1.0 synthesis instead.
* Release 1.0: none.

Known limits
~~~~~~~~~~~~

* The project's own timers (``make margins``, ``make hold-buffers`` and
  ``make check-model``) pass no edge through a gate whose test enable is
  held at 1. In ``shift`` mode they leave 1,846 register clock pins and the
  13 SRAM clock pins untimed, and only the sign-off's timing check times
  them.
* Power, IR and the timing of paths that touch an SRAM rest on the SRAMs'
  abstract, typical-only views, and the power counts the SRAMs twice, from
  their views and from the specification's fixed powers.
* The activity for power comes from a testbench run without cell delays, so
  glitch power is left out.
* The gate checks run without delays, in the functional mode only. In
  ``shift`` mode the open gates are simulated only by the scan shift check
  of the routed netlist.
* The clock-tree stage aims the gated SRAM pins at about 312 ps at SS, and
  its own estimate put them at 312.0 to 327.7 ps. On the extracted wires
  they lie at 312.8 to 340.4 ps, inside the window but not early in it.
* The SRAM input hold buffers did not fall (1,243 against 1,230), so the
  gated SRAM clocks did not take over that hold repair as planned.
* The power ranking on the release 1.3 tree marks 17 more register groups
  (476 registers, about 0.63 mW) as worth a gate. They keep their enables.
* The sign-off's rtl check rests 989 of 21,710 compare points, in the
  trainer's products, on random cycles, and its DRC deck ran on 60 of the
  die's 299 windows.
* The timed sweeps use typical SRAM delays only.
* At power-up ``core_rst_n`` must stay low until ``hresetn`` has been low
  for three ``hclk`` edges, as in release 1.1.


Release 1.2
-----------

Release 1.2 is a full respin of the block with the host bus change of
release 1.1 in the RTL, so the RTL of record is ``rtl/`` again instead of a
base and a patch, and the layout is rebuilt from synthesis with the frozen
floorplan, outline, pin order and stage scripts. It also fixes a race of the
release 1.1 slave at its cause (design review R24 to R27): the slave now
loads the request payload at one ``hclk`` edge and raises the request at
the next, each only while the early view of ``hresetn`` is low, so a fall of
``hresetn`` close to an edge can no longer send a partly loaded or zeroed
payload. The interface (Reset of the host interface) states the rule in
enables and gives the counts.

The released commit is f429ae8. A clean checkout of it ran ``make signoff
SIGNOFF_FLAGS=--release``, whose sign-off run ended SIGNOFF PASS
release_1.2 with 30 checks, and every project check passed on the release
1.2 layout but the model comparison, which reads the hold of ``hwdata[15]``
at SS 14.55 ps more pessimistically than the routed block, beyond its bound
of 10 ps (``runs/release_1.2.rst``). Later commits add only the records of
that run. The equivalence of the layout to the RTL is proved in two steps,
the sign-off's equiv to the synthesis and the project's proof of the
synthesis to the RTL, which closes the gap that release 1.1 left open.

Changes at the ports
~~~~~~~~~~~~~~~~~~~~

* The request of an access rises two ``hclk`` edges after its address phase
  instead of one, so an access that completes with OKAY has a data phase of
  up to 10 cycles instead of 9.
* Every data phase ends within 16 ``hclk`` cycles instead of 12.
* A transfer sampled at edge 4 after ``hresetn`` rises raises its request
  at edge 6 instead of 5. Transfers at edges 1 and 2 still get ERROR.
* A data phase whose acknowledge arrives at the first edge of a reset
  completes with the core's response instead of ERROR.
* A master may clear ``hwdata`` as soon as ``hresetn`` falls.
* ``hready`` may still be looped to ``hreadyout``, and the minimum length of
  ``hresetn`` stays 40 ns.

Contents
~~~~~~~~

* ``rtl/`` and ``tb/`` hold release 1.2. The slave's new enable check and
  response check run in every testbench run, and ``make timed-sweep`` sweeps
  the fall of ``hresetn`` across an ``hclk`` edge on the routed netlist with
  its delays.
* ``signoff/release_1.2.toml`` signs off release 1.2 with the same limits.
* The hand-off views of release 1.2 in ``views/1.2/``, built by ``make
  views``.
* ``releases/`` holds the patch from the current sources back to release 1.0
  and the file lists of releases 1.0 and 1.1. make rebuilds each earlier
  release from it in its own folder, and ``make signoff-1.0`` and ``make
  signoff-1.1`` sign them off with their own configurations, which now read
  those folders and ``views/1.0/`` and ``views/1.1/``.

Known limits
~~~~~~~~~~~~

* Power, IR and the timing of paths that touch an SRAM rest on the SRAMs'
  abstract, typical-only views, and the sign-off's DRC deck samples
  windows of the die, as in release 1.0.
* The sign-off's rtl check rests 988 of 21,694 compare points, in the
  trainer's products, on random cycles. The project's own proof of the
  synthesis against the RTL is complete.
* The timed reset sweep covers writes near their load and request edges,
  not a read that finishes at the edge of the fall, and the SRAMs' delays
  in it are typical only.
* At power-up ``core_rst_n`` must stay low until ``hresetn`` has been low
  for three ``hclk`` edges, as in release 1.1.
* The timing model reads the hold of ``hwdata[15]`` at SS 14.55 ps lower
  than the routed block, because the model writer and the checking timer
  take different state-dependent arcs of one AO32 cell on that path. The
  model is pessimistic there, so a top that meets it meets the block.


Release 1.1
-----------

Release 1.1 is a functional ECO of release 1.0 that lets ``hready`` be tied
to the block's own ``hreadyout``, the usual connection of a lone AHB-Lite
slave (design review R16, R19 to R23). The AHB slave now acts on the second
stage of its ``hresetn`` synchronizer, which the port clears at once, and
``hreadyout`` is 1 from the second ``hclk`` edge of ``hresetn`` from any
power-up state. A transfer sampled at the first two edges after ``hresetn``
rises gets ERROR, where release 1.0 held it and served it, and a waiting
data phase ends with ERROR as ``hresetn`` falls. The interface (Reset of the
host interface) gives the edge counts and the 700 ps window.

The released commit is 2a0ffdf. A clean checkout of it ran ``make signoff
SIGNOFF_FLAGS=--release``, whose sign-off run ended SIGNOFF PASS with 31
checks, and every project check passed on the ECO layout
(``runs/release_1.1.rst``). Later commits add only the record of that run.

The RTL and testbench of release 1.0 are unchanged in ``rtl/`` and ``tb/``.
``eco/rtl.patch`` and ``eco/tb.patch`` are applied by make to a copy, and
``flow/bus_eco.tcl`` edits the routed release 1.0 database: 7 cells added
where 29 fillers stood, 18 nets rerouted, no cell moved. The configuration
``signoff/host_bus_eco.toml`` signs it off with the same limits and a frozen
table against the release 1.0 database (``runs/host_bus_eco.rst``).

Contents
~~~~~~~~

* ``eco/``: the RTL and testbench patches, the testbench's new run
  ``host_loop`` and the make rules of the ECO.
* ``flow/bus_eco.tcl``, ``flow/bus_eco_logic.tcl`` and
  ``flow/bus_eco_netlist.tcl``: the ECO stage and the same edit on the
  release 1.0 synthesis.
* The hand-off views of release 1.1 in ``views/1.1/``, built by ``make
  eco-views`` from the ECO database. The LEF, pin order, Gray report and the
  fast SDC equal those of release 1.0. The Liberty models and the slow SDC
  differ.

Changes at the ports
~~~~~~~~~~~~~~~~~~~~

* ``hready`` may be looped to ``hreadyout``.
* Transfers sampled at the first two ``hclk`` edges after ``hresetn`` rises
  get ERROR. A master should wait for the third edge.
* A master must keep ``hwdata`` for 700 ps after ``hresetn`` falls.
* The minimum length of ``hresetn`` stays 40 ns.

Known limits
~~~~~~~~~~~~

* The sign-off's equiv proves the ECO layout against the release 1.0
  synthesis with the same edit, not against a resynthesis of the patched
  RTL, which it could not decide in the drive FIR products. The rtl check
  and gate simulation tie that netlist to the patched RTL, and the project's
  own proof of it against the patched RTL ends INCONCLUSIVE.
* A ``request`` flop that powers up at 1 is seen by the core until the
  timed reset clears it, 2 to 3 ``hclk`` edges after power-up, so the core
  must be held in reset at power-up (``core_rst_n`` and ``hresetn``
  together). The looped run starts with every reset low.
* The limits of release 1.0 hold unchanged.

Release 1.0
-----------

Release 1.0 is the first signed-off release of ``flycatcher_dpd``, the
closed-loop predistortion engine of one drive line, built flat in ASAP7 at
1.125 GHz with 13 SRAMs and ``TAPS`` = 4. The released commit is 946b933.
Its layout is the one made by the flow of commit a4424a8, whose views,
picture and sign-off record were committed in fdf4fac. A clean checkout of
946b933 ran ``make signoff`` and then ``signoff run
signoff/flycatcher_dpd.toml --release``, and both ended SIGNOFF PASS, the
release run with 30 checks (``runs/release_1.0.rst``). Later commits add
only the record of that run.

Contents
~~~~~~~~

* The RTL, frozen at commit 49272d7, and its testbench with seven runs, the
  bit-exact model and the Murphi model of the lane alignment.
* Constraints for the ``func`` and ``shift`` modes.
* The flow from synthesis to GDS: scan, floorplan, power grid, placement,
  clock tree, routing, the timing ECO, wire extraction and the views.
* The sign-off configuration and the project's own checks.
* The hand-off views in ``views/`` (LEF, Liberty per mode and corner, SDC
  per mode and corner, pin order, Gray skew report), with GDS, netlist and
  SPEF built by ``make views``. The integration notes describe them.

Signed-off figures
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Setup slack, ``func``, SS
     - +33.1 ps
   * - Hold slack, every mode, FF
     - +15.0 ps
   * - Setup slack, ``shift``, SS
     - +287.8 ps
   * - core_clk insertion at SS
     - 313.7 to 335.8 ps, mean 320.0 ps
   * - Core clock skew at SS
     - 22.2 ps
   * - Worst clock transition at SS
     - 53.1 ps (limit 80 ps)
   * - Gray buses
     - worst bit 132.9 ps, worst bus skew 12.7 ps
   * - Placed cells
     - 49,533, of which 19.8% SLVT
   * - Die
     - 223.02 by 125.82 um (28,060.4 um2)
   * - DRC and LVS
     - 0 judged markers, LVS clean
   * - Coverage and mutants
     - 100% of reachable lines and branches, 30 of 30 and 20 of 20

Estimates
~~~~~~~~~

The SRAMs have abstract layouts and typical-only timing views. The power
(113.5 mW at TT), the static IR drop (0.65%) and the timing of every path
that touches an SRAM therefore rest on estimates, and the power counts the
SRAMs twice, from their views and from the powers given in the
specification. The integration notes give the split.

Known limits
~~~~~~~~~~~~

* The Murphi model of the lane alignment runs 3 lanes, since 4 lanes did
  not finish within 5 minutes.
* The sign-off's DRC deck ran on 60 of the die's 299 windows.
* The sign-off's register check rests 988 of 21,694 compare points on
  random cycles.
* The stale-marker test of the deskew has a margin of 2 to 3 lane cycles.
* The trainer's zero-power skip gives the same outcome as a normal update
  with a silent regressor, so no test can tell a fault in that branch.
* ``hready`` must come from the interconnect (design review R16).
* The router's own extraction reads the clock trunk's wide wires at about
  1.7 times the sign-off's capacitance, so the flow extracts with OpenROAD.
  The ECO stage's report after a repair still uses the router's extraction.
* The ECO can only re-aim the core tree by swapping the five root pads
  among cells of the same or a smaller footprint, which moves the tree by
  at most about 38 ps earlier or 37 ps later.
* In ``shift`` mode the timer that the project's own scripts use passes no
  clock through a clock gate whose test enable is held at 1, so those
  scripts leave 1,458 register clock pins untimed there. The sign-off times
  them.
