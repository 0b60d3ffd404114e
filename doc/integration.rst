Flycatcher-DPD integration notes
================================

Flycatcher-DPD is delivered as one hard block, ``flycatcher_dpd``, for the
32 drive lines of the control chip. The ports, registers and budgets are in
the Flycatcher-DPD interface document. The current release is 2.3, which
mends the peak taps of TRAIN_STATUS on release 2.2 in the metal and via
layers alone. Release 2.2 adds an output clipping status bit to release 2.1
in the same way, so the base masks of both are those of release 2.1. Release 2.1 is
release 2.0, the 1.25 GHz grade of the block, with groups of spare cells in
its base layers, so that a later functional change needs new metal and via
masks only. ``core_clk`` runs at 1.25 GHz (800 ps), each lane clock at
625 MHz and ``hclk`` at 400 MHz, and the drive latency is 10 edges. The RTL,
constraints, outline, pin order, power grid and clock structure are those of
release 2.0. Release 2.0 can still be rebuilt from its committed patch, and
its views stay in ``views/2.0/``. Release 1.3 stays the 1.125 GHz grade. If
you integrate that grade, take its views from ``views/1.3/`` and its figures
from the release notes (Release 1.3).

The release 2.1 figures below were measured on the layout of commit f560771,
whose final DEF has the MD5 sum ``5e375803847c88a1499269167a5da7c7``. Later
commits leave the layout as it is. Each figure names the run that made it.
That is either the sign-off run of release 2.1 on this layout, which ran the
physical, timing and power checks of ``signoff/release_2.1.toml`` (see the
release notes, Release 2.1), or one of the project's checks run on the same
layout, named by its make target. The release run of commit 804d3ca rebuilt
this layout byte for byte and ended SIGNOFF PASS release_2.1, with every
project check passing. Where a figure has not been taken on release 2.1, the
text gives release 2.0's and says so. Those come from the recorded sign-off
run of release 2.0 on the layout of commit 37ceee1 (final DEF
``813c45fbdb3cffd7ccec7955d62e005a``) and from the checks that ``make
signoff`` ran on it. Figures that rest on the SRAMs' abstract or
typical-only views are marked as estimates.

The release 2.2 figures in these notes come from its ECO stage
(``clip_eco.log`` of ``make release-2.2-layout``, commit 90aaff8) and from
the checks named with them. The timing, power and area of release 2.2
come from its sign-off run and the project's checks of ``make signoff`` on
its layout, and the README's table of targets gives them, so they are not
repeated here. Every figure that
these notes give for release 2.1 alone holds for the base that release 2.2
keeps.

The release 2.3 figures come from its ECO stage (``peak_eco.log`` of
``make release-2.3-layout``) and from its sign-off run, as the README and
the run record give them.

What changes against release 2.2
--------------------------------

Release 2.3 changes nothing at the ports. TRAIN_STATUS bits 9:8 and 11:10
now show the peak taps of the last completed training until the new ones
are computed, and both fields change at one edge (interface, Register map).
In release 2.2 a read in the last 2 * TAPS core cycles of a training could
return a pair of neither training. Software that polls TRAIN_STATUS sees no
other change. The LEF and the pin order of release 2.3 are byte-equal to
release 2.2's, and the SDC files differ only in the reference pins that
name the mean clock arrival.

Masks. The mask list of release 2.3 compares its GDS file with release
2.2's, and the same twelve masks change again: M2 to M7 and V1 to V6. Every
other mask is release 2.1's.

Spare cells. The change uses 37 more spare cells, 4 flops and 33 gates, in
the core groups below, and moves six read data pins of base cells onto
nets driven by spares (Metal-only changes): ``_052614_/B2``,
``_052614_/B3``, ``_052644_/B2``, ``_052644_/B3``, ``rebuffer2894/A`` and
``rebuffer2897/A``, which read the peak registers of the search before.

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - Group
     - Cells used
     - Near
   * - 27
     - ``dff_0``, ``aoi22_0``, ``oai22_0``, ``buf_0``, ``inv_0``,
       ``inv_1``, ``nand2_0``, ``nand2_1``, ``nor2_0``, ``nor2_1``
     - the trainer's compare of the search, phase 1 bit 0
   * - 41
     - ``dff_0``, ``aoi22_0``, ``oai22_0``, ``inv_0``, ``inv_1``,
       ``nand2_0``, ``nand2_1``, ``nor2_0``, ``nor2_1``
     - phase 1 bit 1 and part of bit 0
   * - 14
     - ``dff_1``, ``oai22_0``, ``inv_0``, ``nand2_1``, ``nor2_1``
     - phase 0 bit 0
   * - 21
     - ``dff_1``, ``oai22_0``, ``inv_0``, ``nand2_0``, ``nand2_1``,
       ``nor2_1``
     - phase 0 bit 1 and the load of phase 1 bit 0
   * - 33
     - ``inv_0``, ``inv_1``, ``nand2_0``, ``nand2_1``
     - phase 1 bit 1
   * - 45
     - ``inv_1``, ``nand2_1``
     - phase 1 bit 1
   * - 15
     - ``inv_0``
     - read data bit 8

The spares left for a later change are 82 core flops and 453 core gates, 34
core groups that neither change touches, both ``hclk`` groups and all four
lane groups. Of the core gates 78 are NAND2, 81 NOR2, 80 inverters, 41
AOI22, 40 OAI22, 46 XOR2, 43 AO21 and 44 buffers.

Scan. The chains keep their order and length, but four more spare flops now
capture the peak taps. Generate your scan patterns from the release 2.3
netlist.

What changes against release 2.1
--------------------------------

Release 2.2 adds IRQ_STATUS bit 5, ``dac_clip``, which is set when the drive
path clips an output sample, and its enable, IRQ_ENABLE bit 5. The
interface (Output clipping status) gives the set rule, the set edge and the
``irq`` bound. Nothing else changes at the ports. The LEF and the pin order
that ``make release-2.2-views`` wrote are byte-equal to those in
``views/2.1/``, and the SDC files differ only in the reference pins that
name the mean clock arrival.

The change is visible to software written for release 2.1. IRQ_STATUS
reads 0x20 once a pulse clips, whatever IRQ_ENABLE holds, so a driver that
polls for IRQ_STATUS other than 0 stops waiting early. A write of all ones
to IRQ_ENABLE now enables ``dac_clip`` too, and a handler that clears only
bits 0 to 4 then leaves ``irq`` high while pulses clip. Software must
therefore mask IRQ_STATUS to the bits that it handles, and write 0 to
IRQ_ENABLE bit 5 unless it handles ``dac_clip``.

Masks. Only metal and via layers change, and every other mask of release
2.1 is reused. The mask list in the views (``flycatcher_dpd_masks.rst``)
names every GDS layer that differs from release 2.1, from a layer-by-layer
comparison of the two GDS files, and its script fails where any other layer
differs. Twelve masks change: M2 to M7 and V1 to V6. M1, M8, M9, V7, V8
and every base layer are those of release 2.1.

Spare cells. The change uses 26 spare cells of six core groups, 6 flops and
20 gates, and moves the data inputs of two base registers onto nets driven
by spares (Metal-only changes). The spare map of release 2.2 marks each used
cell in its ``used`` column.

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - Group
     - Cells used
     - Near
   * - 12
     - ``dff_0``, ``dff_1``, ``nand2_0``, ``nand2_1``, ``oai22_0``,
       ``nor2_1``, ``buf_0``
     - result registers of phase 0
   * - 31
     - ``dff_0``, ``dff_1``, ``nand2_0``, ``nand2_1``, ``oai22_0``
     - result registers of phase 1
   * - 09
     - ``dff_1``, ``inv_0``, ``inv_1``, ``aoi22_0``, ``nor2_0``,
       ``nor2_1``, ``ao21_0``
     - interrupt and read data registers
   * - 16
     - ``dff_0``, ``ao21_0``, ``aoi22_0``, ``nor2_0``
     - interrupt registers
   * - 15
     - ``aoi22_0``, ``nor2_1``
     - interrupt registers
   * - 05
     - ``ao21_0``
     - interrupt level register

The spares left for a later change are 86 core flops and 486 core gates, 40
core groups that the change leaves whole, both ``hclk`` groups and all four
lane groups. Of the core gates 88 are NAND2, 87 NOR2, 90 inverters, 43
AOI22, 44 OAI22, 46 XOR2, 43 AO21 and 45 buffers. The reach rule belongs to
the base, so release 2.2 reports the reach of the complete groups that
remain and does not judge it. ``make check-spare-reach-final`` on the
release 2.2 layout, given the used cells, leaves the six used groups out and
reads a worst core distance of 27.70 um, with 2,128 cells farther than
20 um from a whole core group. The ``hclk`` and lane groups are untouched,
at 17.69 um and at most 16.36 um. A change near the interrupt registers or
the drive FIR's output stage can therefore need groups farther away than
20 um, or the remaining cells of the groups used here.

Scan. The chains keep their order and length, but the used spare flops,
``irq_level`` and read data bit 5 now capture new functions. You must
generate your scan patterns from the release 2.2 netlist, because release
2.1 patterns fail on good release 2.2 parts.

What changes against release 2.0
--------------------------------

Release 2.1 changes nothing at the ports, and release 2.2 only the two
register bits above. The LEF and the pin order in ``views/2.1/`` are
byte-equal to those in ``views/2.0/``, and the sign-off's frozen check found
the ports, pin shapes, pin order and outline of the release 2.1 layout equal
to those of the release 2.0 layout (4 of 4 items). The ports, port budgets,
clocks, resets, host bus, function and drive latency are those of release
2.0. The SDC files differ from release 2.0's only in the reference pins that
name the mean clock arrival. The chip floorplan therefore takes release 2.1
in the place of release 2.0 without change.

Inside the block, 732 spare cells in 52 groups take 93.4 um2 of the
7,587.5 um2 of standard cells. Their places and the rules for using them
are given under Metal-only changes. The spare flops are scan flops on the
clock trees of their domains, so every scan chain grows.

.. list-table::
   :header-rows: 1
   :widths: 18 22 20 20 20

   * - Chain
     - Clock
     - Release 2.0
     - Release 2.1
     - Spare flops
   * - 0
     - ``core_clk``
     - 2,532
     - 2,562
     - 34
   * - 1
     - ``core_clk``
     - 2,532
     - 2,562
     - 24
   * - 2
     - ``core_clk``
     - 2,530
     - 2,562
     - 34
   * - 3 to 6
     - ``rx_clk0`` to ``rx_clk3``
     - 64 each
     - 66 each
     - 2 each
   * - 7
     - ``hclk``
     - 110
     - 114
     - 4

A scan load takes as many shift cycles as the longest chain. Each pattern of
the block therefore shifts in 2,562 cycles instead of 2,532, which is 25.62
us instead of 25.32 us at the 100 MHz shift clock. If the chip joins the
block's chains into longer ones, take their new lengths from the table. The
``core_clk`` flops are shared evenly over chains 0 to 2, so the growth of a
chain differs from its count of spare flops. Each spare flop
captures 0 from its tie-low cell and shifts like any other flop. Every chain
changes in length and order, so you must take the scan patterns from the
release 2.1 netlist.

The table sets the figures of release 2.1 beside those of release 2.0.
Power and IR drop are estimates, because they rest on the SRAMs' abstract
and typical-only views.

.. list-table::
   :header-rows: 1
   :widths: 30 22 22 26

   * - Figure
     - Release 2.0
     - Release 2.1
     - Run
   * - Setup slack, SS
     - +39.8 ps
     - +39.5 ps (floor +32.8)
     - sign-off
   * - Hold slack, FF
     - +18.2 ps
     - +18.0 ps (floor +14.8)
     - sign-off
   * - Power at TT, workload run
     - 91.00 mW
     - 91.34 mW (goal 95.0)
     - sign-off
   * - Standard-cell area
     - 7,466.0 um2
     - 7,587.5 um2 (goal 7,650)
     - sign-off
   * - Logic without the spares
     - 7,466.0 um2
     - 7,494.1 um2 (goal 7,500)
     - sign-off
   * - Placed standard cells
     - 49,371
     - 50,552
     - sign-off
   * - Hold buffers
     - 1,810 (118.9 um2)
     - 2,255 (146.2 um2), limit 2,500
     - ``make hold-buffers``
   * - SLVT cells
     - 2,563 (5.2%)
     - 3,071 (6.1%, limit 25%)
     - ``make signoff-scripts``
   * - ``core_clk`` insertion at SS
     - 312.2 to 342.4 ps
     - 307.0 to 341.8 ps (mean 321.9)
     - ``make signoff-scripts``
   * - Clock skew
     - ``core_clk`` 30.2 ps, lanes at most 21.7 ps, ``hclk`` 4.9 ps
     - ``core_clk`` 34.7 ps, lanes 11.1 to 13.6 ps, ``hclk`` 1.7 ps
     - ``make signoff-scripts``
   * - Utilization at the floorplan
     - 55.33%
     - 55.68% (bound 58%)
     - ``make signoff-scripts``
   * - Utilization of the final layout
     - 56.63%
     - 57.09%
     - ``make signoff-scripts``
   * - Static IR drop, VDD
     - 0.53%
     - 0.53% (3.73 mV)
     - sign-off
   * - Static IR drop, VSS
     - 0.48%
     - 0.48% (3.34 mV)
     - sign-off

Utilization is taken on the frozen core of 26,572 um2, with the spares
counted. The sign-off's own skew figure for release 2.1 is 26.9 ps.

What changes against release 1.3
--------------------------------

Release 2.0 brought the 1.25 GHz grade, and release 2.1 keeps it. The LEF
and the pin order of both are byte-equal to those in ``views/1.3/``, so the
chip floorplan takes either grade without change. The port budgets, the
resets and the host bus behave as in release 1.3. The differences that you
see at the top are these.

* The clocks are faster. ``core_clk`` has a period of 800 ps instead of
  888.889 ps, and each lane clock runs at 625 MHz instead of 562.5 MHz
  (1,599.68 ps at +200 ppm). ``hclk`` stays at 400 MHz. The functional SDC
  files differ from those of release 1.3 only in these periods and in the
  reference pins that name the mean clock arrival, and the shift SDC files
  only in the reference pins.
* The drive latency is 10 edges instead of 9, for every pulse and profile.
  ``dac_valid`` therefore first rises one edge later after a core reset, 10
  edges after the input register first captures ``seq_*``. Add one cycle
  wherever the sequencer or the serializer counts the latency.
* TRAIN_ERROR and the passes count change at the end of each pass, which
  is now the last phase of the update period of the pass's last sample,
  after its last weight write. That is nine core cycles later than in
  release 1.3, which updated them at the period's second phase. The end of
  a training, its commit, the done flag and the interrupt keep their
  timing. The training rate stays 11 core cycles per sample,
  and the trained profile and the error power are bit for bit those of
  release 1.3. A training of 8 passes takes about 144 us.
* The scan chains on ``core_clk`` hold 2,532, 2,532 and 2,530 flops in
  release 2.0 instead of 2,066 each, because the new pipeline flops are
  scan flops. Release 2.1 adds the spare flops (Scan).
* The Liberty models, the Gray report and the power are new (Timing models,
  Crossings and Gray buses, Power). The block draws 91.00 mW at TT on the
  workload run in release 2.0 and 91.34 mW in release 2.1, against
  78.05 mW in release 1.3, all estimates.

Hand-off views
--------------

``make release-2.2-views`` builds every view of release 2.2 from the ECO
layout into ``build/release_2.2/views``, and its small text views are
committed in ``views/2.2/``. ``make views`` builds those of release 2.1 from
the final layout into ``build/views``, running the flow first if needed,
and ``make release-views`` copies its small text views into ``views/2.1/``,
where they are committed. The earlier releases are rebuilt from committed patches, each
in a folder of its own, and their text views stay committed in
``views/1.0/`` to ``views/2.0/``. ``make release-2.0-views`` builds the
views of release 2.0 into ``build/release_2.0/views``, ``make
release-1.3-views`` those of release 1.3 into ``build/release_1.3/views``,
``make release-1.2-views`` those of release 1.2 into
``build/release_1.2/views``, ``make release-1.0-views`` those of release
1.0 into ``build/release_1.0/views``, and ``make eco-views`` those of
release 1.1, the host bus ECO on the release 1.0 layout, into
``build/release_1.1/views``. The sign-off of each release proves its
committed views equal to the ones just built. The sign-off run of release
2.1 found all 12 files in ``views/2.1/`` equal. The table names the files
of every release.

.. list-table::
   :header-rows: 1
   :widths: 38 12 50

   * - File
     - Committed
     - Contents
   * - ``flycatcher_dpd.gds``
     - no
     - Layout, with the standard cells as instances. The SRAMs are left as
       empty cells of their own names, to be merged from the kit at the top.
   * - ``flycatcher_dpd.lef``
     - yes
     - Abstract with the signal pins on M4 and M5, obstructions on M1 to M9
       and the M9 supply pins.
   * - ``flycatcher_dpd_MODE_CORNER.lib``
     - yes
     - Timing model for each mode (``func``, ``shift``) and corner
       (``slow``, ``fast``), each written in a session of its own from
       constraints without a driving cell.
   * - ``flycatcher_dpd_MODE_CORNER.sdc``
     - yes
     - Block constraints of each mode as signed off, with every port budget
       written as a number. There is one file per corner, because each
       budget counts from the mean clock arrival at that corner, which the
       file names by a reference pin.
   * - ``flycatcher_dpd.v``
     - no
     - Routed netlist, without fill and tap cells.
   * - ``flycatcher_dpd_slow.spef``, ``flycatcher_dpd_fast.spef``
     - no
     - Extracted wires of the routed layout. The kit has one set of
       extraction rules, so both files hold the same extraction.
   * - ``flycatcher_dpd_pins.csv``
     - yes
     - Pin order: edge, port, layer and place of every pin.
   * - ``flycatcher_dpd_gray_skew.rst``
     - yes
     - Per-bus Gray pointer skew of the routed layout.
   * - ``flycatcher_dpd_spares.csv``
     - yes
     - Spare map from release 2.1, with one row per spare cell giving its
       group, cell, place, clock and chain, and from release 2.2 whether the
       change uses it (Metal-only changes).
   * - ``flycatcher_dpd_masks.rst``
     - yes
     - Mask list of release 2.2: every GDS layer that differs from release
       2.1, from a layer-by-layer comparison of the two GDS files. Only
       metal and via layers may appear in it.

Two ways of timing the block at the top are supported.

* With the timing models, read the ``.lib`` of the mode and corner and the
  LEF. Each arc already holds the block's clock insertion delay, so the top
  times the block's ports against the clock at its pins. Apply the top's
  own derates to the model's delay arcs. The reset ports are bounded inside
  the block by a maximum delay that ignores clock latency, which a model
  cannot carry, so treat them as asynchronous inputs.
* For flat timing, read ``flycatcher_dpd.v`` with the SPEF of the corner and
  the block's SDC of that mode and corner. This also times the reset ports.

Timing models
-------------

``make check-model`` compares each model with the routed block. It times
every port's worst setup and hold from the model in a one-cell wrapper and
from the routed netlist with its SPEF under the same constraints. The model
may read at most 3 ps more slack than the block (2 ps of load interpolation
between table points and 1 ps of rounding) and at most 10 ps less (one
cell's arc, where the two timers differ on a state-dependent arc), since a
pessimistic model costs only margin. On the release 2.1 models it found
every compared port of every model within these bounds. The worst
differences were these.

.. list-table::
   :header-rows: 1
   :widths: 22 22 22 34

   * - Mode and corner
     - Setup (ps)
     - Hold (ps)
     - Ports compared
   * - ``func`` slow
     - -0.56 (``dac_data[41]``)
     - -0.31 (``dac_data[14]``)
     - 656 port checks
   * - ``func`` fast
     - -0.52 (``dac_data[26]``)
     - -0.19 (``dac_data[43]``)
     - 656 port checks
   * - ``shift`` slow
     - +1.16 (``scan_out[4]``)
     - -0.50 (``scan_out[5]``)
     - 688 port checks
   * - ``shift`` fast
     - +0.56 (``scan_out[4]``)
     - -0.25 (``scan_out[1]``)
     - 688 port checks

Each entry is the largest difference, positive or negative, for that model
and check. A negative difference means that the model reads less slack than
the block. Over all four models, no port reads more than 1.16 ps more slack
or 0.81 ps less than the block (``scan_out[2]``, ``shift`` slow setup), and
``hwdata[15]`` differs by less than 0.08 ps. The models of release 2.0 read
at most 1.23 ps more and 0.55 ps less.

Clock ports, ports held constant in the mode, the three unread AHB inputs
and the six reset ports are not compared. Every scan port is compared in
``shift`` mode, where release 1.3 left out ``scan_in[2]`` and
``scan_out[1]``.

The models of release 1.2 in ``views/1.2/`` read the hold of
``hwdata[15]`` at SS 14.55 ps below the routed block, beyond the bound of
10 ps. From release 1.3 the views are written with one input of a gate
switching at a time, as the sign-off times them, and the miss stays open
for release 1.2 only. Those models are pessimistic there, so a top that
meets them meets the block.

Clocks
------

``core_clk`` enters at the mid east pin. Its tree reaches every flop, the
spare flops included, and all 13 SRAM clock pins within the window of 300
to 350 ps at SS, and the port budgets of ``seq_*`` and ``dac_*`` count from
the mean arrival. Drive the sequencer's and the DAC serializer's port
registers from the chip tree with the same latency as the block's mean, so
that the budgets hold as counted. On release 2.1 the sign-off's clock check
found every port register of ``seq_*`` and ``dac_*`` within 6.7 ps of that
mean at SS, against 4.5 ps on release 2.0. The port registers of each lane
lie within 6.0 ps of their own clock's mean.

On the release 2.1 layout, ``make signoff-scripts`` puts the ``core_clk``
insertion at SS at 307.0 to 341.8 ps, with a mean of 321.9 ps, the same as
the clock latency of the sign-off run. The skew is 34.7 ps on ``core_clk``,
11.1 to 13.6 ps on the lane clocks and 1.7 ps on ``hclk``, against the limit
of 80 ps. The spare flops are sinks like any other, so the lane and ``hclk``
spare flops are held to their trees' skew and the core ones to the window.

Each gated SRAM clock pin is driven by an ICGx8DC gate placed at the SRAM.
The clock-tree stage hangs the gate on the core tree through a tap buffer
and schedules it early by the gate's own delay. From release 2.1 each round
of the stage aims the SRAM pins 13 ps under the mean that it measures at the
registers, because the tap buffers load the upper tree and move that mean.
Release 2.0 aimed them at a fixed 312 ps, and on its extracted wires the 13
pins landed at 312.2 to 320.1 ps, with a mean of 316.3 ps.

Each lane clock drives two root buffers from its port, which clock the port
registers and the write pin of the elastic buffer together. In release 2.0
the first flop of the core reset's synchronizer in each lane sat by the core
with a buffer of its own, and in lane 0 it was the latest sink of the lane
tree. From release 2.1 the place stage puts the first stage of every
synchronizer beside its second wherever the placer left it more than 5 um
away (14 flops), so the first flop of each lane's core reset synchronizer
now sits beside its second in the lane. ``hclk`` has a small local tree.

The table gives the insertion delay of each clock to its register and SRAM
clock pins on the release 2.0 layout, which has no spare flops. It has not
been written out by clock and corner for release 2.1. Each figure lies
midway between early and late arrival, from the clock checks of ``make
signoff`` (``make signoff-scripts``) with the sign-off's extraction rules.
Each lane count includes the write clock pin of the lane's elastic buffer.
Each mean agrees within 0.1 ps with the clock arrival of the recorded
sign-off run. The SRAM clock pins are timed from their typical-only views,
so their arrival is an estimate like the rest. For release 2.1 the sign-off
run gives the mean arrivals alone. At SS they are 321.9 ps on ``core_clk``,
55.2 to 56.0 ps on the lane clocks and 77.3 ps on ``hclk``.

.. list-table::
   :header-rows: 1
   :widths: 16 12 36 36

   * - Clock
     - Sinks
     - SS: minimum, mean, maximum (ps)
     - FF: minimum, mean, maximum (ps)
   * - ``core_clk``
     - 7,609
     - 312.2, 332.1, 342.4
     - 183.7, 198.3, 203.2
   * - ``rx_clk0``
     - 67
     - 51.4, 56.0, 70.2
     - 29.2, 32.2, 40.1
   * - ``rx_clk1``
     - 67
     - 51.6, 57.2, 73.3
     - 29.3, 32.9, 42.1
   * - ``rx_clk2``
     - 67
     - 51.1, 55.0, 63.7
     - 29.2, 31.6, 38.4
   * - ``rx_clk3``
     - 67
     - 49.8, 53.7, 61.3
     - 28.5, 31.0, 36.6
   * - ``hclk``
     - 112
     - 77.7, 79.7, 82.6
     - 46.6, 49.4, 51.3

In release 2.0 the skew was at most 30.2 ps on ``core_clk`` and 21.7 ps on
a lane clock (``rx_clk1``). Every clock pin sees at most 80 ps of
transition at both corners and in both modes. On release 2.1 the clock
transition check of ``make signoff-scripts`` passed with a worst of
57.1 ps at SS, at a tree cell, and the sign-off's clock slew figure is
44.7 ps. On release 2.0 the check read 8,713 pins (tree cells, clock gates,
registers and SRAMs), the worst was 55.2 ps at SS, at the output of the
gate of capture bank 1, and the worst at an SRAM clock pin was 42.1 ps.

Port budgets
------------

Each budget is the part of the period that the top may use outside the
block, counted from the mean clock arrival at the block's registers of that
domain. The budgets are the same in picoseconds as in release 1.3, so less
of the shorter core and lane periods is left inside the block. The block
meets the rest at SS with the margins of the sign-off record.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Ports
     - Clock
     - Budget outside the block
   * - ``seq_valid``, ``seq_profile``, ``seq_data``
     - ``core_clk``
     - Data valid at most 320 ps after the clock, held at least 0 ps.
   * - ``dac_valid``, ``dac_data``
     - ``core_clk``
     - The DAC register needs the data 355 ps before its clock, and holds
       it from the clock edge on (0 ps).
   * - ``rx_data0`` to ``rx_data3``
     - ``rx_clk0`` to ``rx_clk3``
     - Valid at most 800 ps after the recovered clock at the pin, held at
       least 0 ps. Lane data are timed from the clock at the pin, not from
       the block's register clock.
   * - AHB inputs and outputs
     - ``hclk``
     - 1,375 ps of the 2.5 ns period outside the block in each direction,
       held at least 0 ps.
   * - Scan ports (``shift`` mode)
     - clock of each chain
     - Half of the 10 ns shift period outside the block.

Every input is driven by the specification's ``BUFx4`` and every output
drives 5 fF.

Resets
------

Each of the six resets is asynchronous at its port and must be held low for
at least 40 ns with every clock running. The resets can be applied in any
order, alone or together, but at power-up ``core_rst_n`` must stay low until
``hresetn`` has been low for three ``hclk`` edges, because the host request
flop has no asynchronous clear. The block synchronizes each one into its own
domain, where it asserts 2 clock edges after the port falls and releases 4
edges after the port rises. With ``scan_mode`` at 1 the synchronizers are
bypassed and each domain reset follows its port after 2 edges.

Scan
----

The flops are stitched into 8 chains, each inside one clock domain. Shift
with ``scan_mode`` and ``scan_en`` at 1, the reset ports held high and each
clock at up to 100 MHz. With ``scan_en`` at 1 every clock gate is open, so
the registers behind gates shift and the SRAMs see a free-running clock. In
functional mode hold ``scan_mode``, ``scan_en`` and every ``scan_in`` at 0.
The scan outputs are gated by ``scan_mode`` and stay 0 in functional mode.
ASAP7's scan flops have only an inverted output, so each flop inverts the
bit that it shifts, and a chain with an odd number of inversions inverts as
a whole. No chain of release 2.0 or 2.1 inverts.

The clock-tree stage stitches each chain along the built tree, as in
release 1.3. In release 2.1 the 92 core spare flops join the three chains
on ``core_clk``, the two spare flops of each lane group join that lane's
chain, and the four ``hclk`` spare flops join chain 7. Every chain
therefore differs from release 2.0 in length and order, so you must take
your scan patterns from the release 2.1 netlist. Release 2.2 keeps the
chains of release 2.1, but its used spare flops, ``irq_level`` and read
data bit 5 capture new functions, so patterns for release 2.2 must be
generated from the release 2.2 netlist. The table gives the chains of both
netlists. The 12 flops of the reset synchronizers' asynchronous pairs
are not scan flops.

.. list-table::
   :header-rows: 1
   :widths: 18 22 20 40

   * - Chain
     - Clock
     - Flops
     - Ports
   * - 0 and 1
     - ``core_clk``
     - 2,562 each
     - ``scan_in[0:1]``, ``scan_out[0:1]``
   * - 2
     - ``core_clk``
     - 2,562
     - ``scan_in[2]``, ``scan_out[2]``
   * - 3 to 6
     - ``rx_clk0`` to ``rx_clk3``
     - 66 each
     - ``scan_in[3:6]``, ``scan_out[3:6]``
   * - 7
     - ``hclk``
     - 114
     - ``scan_in[7]``, ``scan_out[7]``

``make scan-check`` shifts a pattern through every chain of the routed
netlist, with every clock at once and with each clock alone. On the release
2.1 netlist ``make signoff-scan-check`` passed all 16 chain shifts, each of
the 8 chains at its length in the table once with every clock and once with
its own clock alone. It passed on the release 2.0 netlist too.

AHB-Lite
--------

``hready`` can come from the AHB-Lite interconnect or be tied to this
block's own ``hreadyout`` when the block is the only slave. In both cases
``hreadyout`` is 1 from the second ``hclk`` edge after ``hresetn`` falls,
from any power-up state, and stays 1 while ``hresetn`` is low. A transfer
sampled at the first two ``hclk`` edges after ``hresetn`` rises gets ERROR,
so a master should wait for the third edge before its first access. The
interface (Reset of the host interface) gives the edge counts. Release 1.0
needs ``hready`` from an interconnect that drives it high during reset.

The request of an access reaches the core two ``hclk`` edges after its
address phase, so an access that completes with OKAY has a data phase of up
to 10 cycles, and every data phase ends within 16 cycles. Allow for that
bound in a bus timeout. These counts are the same in both grades, because
the core's part of an access fits in 3 ``hclk`` cycles at either core
clock. A master may clear ``hwdata`` as soon as ``hresetn`` falls.

Crossings and Gray buses
------------------------

Every crossing inside the block is bounded by a maximum delay of 700 ps with
hold cut, so the top needs no exception for the block's own crossings. The
eight Gray pointer buses between the elastic buffers and the core are
measured at SS in the functional mode. The cells and nets of these buses
are left out of the routing stage's downsizing and of the ECO stage's slew
sizing and SLVT recovery. On the release 2.1 layout the Gray check of
``make signoff-scripts`` passed, and ``make views`` wrote the figures of
each bus into ``views/2.1/flycatcher_dpd_gray_skew.rst``, which the table
repeats. On release 2.0 the latest bit arrived at 143.7 ps and the widest
skew was 20.7 ps.

.. list-table::
   :header-rows: 1
   :widths: 50 18 16 16

   * - Bus
     - Crossing
     - Latest bit (ps)
     - Skew (ps)
   * - ``g_lane[0].u_lane_read.write_pointer_sync.capture``
     - rx_clk0 to core_clk
     - 127.8
     - 7.2
   * - ``g_lane[0].u_lane_rx.read_pointer_sync.capture``
     - core_clk to rx_clk0
     - 138.3
     - 27.8
   * - ``g_lane[1].u_lane_read.write_pointer_sync.capture``
     - rx_clk1 to core_clk
     - 116.9
     - 5.6
   * - ``g_lane[1].u_lane_rx.read_pointer_sync.capture``
     - core_clk to rx_clk1
     - 131.9
     - 19.6
   * - ``g_lane[2].u_lane_read.write_pointer_sync.capture``
     - rx_clk2 to core_clk
     - 125.4
     - 3.5
   * - ``g_lane[2].u_lane_rx.read_pointer_sync.capture``
     - core_clk to rx_clk2
     - 131.4
     - 7.8
   * - ``g_lane[3].u_lane_read.write_pointer_sync.capture``
     - rx_clk3 to core_clk
     - 130.8
     - 11.1
   * - ``g_lane[3].u_lane_rx.read_pointer_sync.capture``
     - core_clk to rx_clk3
     - 130.7
     - 5.0

Each bit must arrive within 700 ps and the bits of a bus within 100 ps of
each other. The Gray report of each release gives the earliest bit too.

Power
-----

The supply pins are the M9 straps, 20 for VDD and 21 for VSS, every 10.8 um
across the block. Connect each strap to the chip grid. The block is one
level, so its static drop is its whole share of the 3% budget. Fed at these
pins, the sign-off run of release 2.1 puts the drop at 0.53% (3.73 mV) on
VDD and 0.48% (3.34 mV) on VSS at the workload's activity, as in release
2.0. This is an estimate, because the SRAM views are abstract. The chip
grid's drop adds to it.

The sign-off run of release 2.1 puts the block's power at 91.34 mW, an
estimate, against the goal of at most 95.0 mW and the 91.00 mW of release
2.0. The basis is the following.

* The typical corner (TT) in the functional mode, at 800 ps.
* The activity of the sign-off's workload run, a testbench run of the
  sustained workload, averaged over its whole length of 19,960.4 ns (about
  24,950 core cycles), since the configuration sets no window.
* 43.55 mW from the Liberty views at that activity, 16.03 mW of it in the
  SRAMs' own views (43.22 mW in release 2.0).
* The fixed SRAM powers that the specification gives for the IR analysis,
  scaled with the clock to 47.78 mW in all, added on top.

The SRAMs are therefore counted twice, once from each source. The SRAM
views charge 1.345 pJ at every rising and every falling edge of a clock pin,
whatever the enables, which is 3.36 mW per pin at the full core rate and
1.68 mW at the lane rate. A gated pin is charged only in the cycles in which
its port is enabled, so its share follows the port's duty. ``make
power-split`` gives the split by part from the sign-off run's per-instance
report. The table sets release 2.1 beside release 2.0 and release 1.3 (the
recorded sign-off run of release 1.3, commit 5ee7cc0).

.. list-table::
   :header-rows: 1
   :widths: 30 13 13 13 31

   * - Part
     - Release 2.1 (mW)
     - Release 2.0 (mW)
     - Release 1.3 (mW)
     - Basis
   * - SRAMs, from their views
     - 16.03
     - 16.03
     - 14.60
     - Liberty at the workload's activity, estimate
   * - SRAMs, as specified
     - 47.78
     - 47.78
     - 43.00
     - The specification's SRAM powers at each grade's clock, estimate
   * - Clock trees and gates
     - 4.35
     - 4.22
     - 3.07
     - Liberty at the workload's activity
   * - Registers
     - 13.06
     - 12.97
     - 8.94
     - Liberty at the workload's activity
   * - Other logic
     - 10.11
     - 9.99
     - 8.43
     - Liberty at the workload's activity
   * - Total
     - 91.34
     - 91.00
     - 78.05
     - Estimate

Both SRAM parts are the same in release 2.1 as in release 2.0, so the
0.33 mW that release 2.1 adds lies in the standard cells. Of it, about
0.13 mW is in the clock trees, 0.09 mW in the registers, which include the
104 spare flops, and 0.12 mW in the other logic, which holds the 445 extra
hold buffers. The spares draw 0.148 mW of the standard cells' 27.52 mW
(0.54%, ``make spare-report``), nearly all of it in their flops.

The grade was expected to draw about 89 mW. That estimate took the
specified SRAM power up with the clock from 43.0 to 47.8 mW, scaled the
other 35.0 mW of release 1.3 with the clock to 38.9 mW, and added about
2.5 mW for the new flops. In release 2.0 the specified SRAM power came out
as planned (47.78 mW), and the Liberty part was 43.22 mW against about
41.4 mW planned, so the block drew about 1.8 mW more than expected, mostly
in its registers and clock tree. ``make power-units`` on the sign-off run
of release 2.0 puts the drive FIR at 15.39 mW (11.37 mW in release 1.3),
the trainer at 4.33 mW (3.02 mW) and the core clock tree at 3.93 mW
(2.82 mW). The registers of the drive FIR and the trainer alone draw
3.81 mW more than in release 1.3, because their product stages run in
every cycle.

``make power-units`` runs the workload again with a monitor of the SRAM
enables and of the workload's phases. It has not been run on release 2.1,
which runs the same RTL on the same workload, so the duties and phases
below are those of release 2.0. There its run lasts 24,962 core cycles, and
its enable duties agree with the sign-off's activity within 0.2 points. The
tables give each SRAM port's share of cycles and the power of its clock pin
in the SRAM views (an estimate), and each phase's share of the workload's
cycles.

.. list-table::
   :header-rows: 1
   :widths: 36 16 24 24

   * - SRAM port
     - Clock
     - Enabled (% of cycles)
     - Clock pin, each (mW)
   * - Reference banks 0 to 3
     - ``core_clk``
     - 2.2
     - 0.08
   * - Capture banks 0 to 3
     - ``core_clk``
     - 2.2 to 2.3
     - 0.08
   * - Profile memory
     - ``core_clk``
     - 6.2
     - 0.22
   * - Elastic buffer read ports
     - ``core_clk``
     - 49.7
     - 1.68
   * - Elastic buffer write ports (not gated)
     - ``rx_clk0`` to ``rx_clk3``
     - 99.5
     - 1.69

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Phase
     - Share of cycles (%)
     - Drive valid (%)
     - Trainer busy (%)
   * - Reset
     - 0.4
     - 0
     - 0
   * - Host set-up and lane alignment
     - 12.8
     - 0
     - 0
   * - Full-rate drive
     - 12.7
     - 99
     - 0
   * - Recording and read-back
     - 16.0
     - 100
     - 0
   * - Training
     - 53.2
     - 100
     - 96
   * - Playback
     - 4.9
     - 92
     - 0
   * - Whole run
     - 100.0
     - 86
     - 51

The figure is therefore an average over this workload and not full-rate
power. Full-rate drive and training keep the drive filter busy in 99 to
100% of cycles against 86% over the run, training keeps the trainer busy in
96% of cycles against 51%, and recording enables each bank in about 7% of
cycles against 2.2%, so these phases draw more than the average.

Metal-only changes
------------------

Release 2.1 is the base for functional changes in the metal and via layers
alone, and release 2.2 is the first such change on it. Its spare cells stand in 52 groups, each a cluster in one row, placed
and fixed before global placement. A core group holds two scan flops of the
design's own kind (``SDFHx1_ASAP7_75t_R``), two NAND2, two NOR2, two
inverters, one AOI22, one OAI22, one XOR2, one AO21 and one BUFx2, with a
tie-high and a tie-low cell. The gates are LVT at drive x1 or above. A lane
group holds two scan flops and a tie-low cell. The specification (Spare
cells) lists the cells and the tie that holds each input.

.. list-table::
   :header-rows: 1
   :widths: 14 12 42 16 16

   * - Groups
     - Numbers
     - Place
     - Flop clock
     - Chains
   * - 46 core
     - 01 to 46
     - 37 on a staggered lattice over the core, 9 more at the core's edges
       and the SRAM flanks
     - ``core_clk``
     - 0 to 2
   * - 2 ``hclk``
     - 47 and 48
     - In the bank channel that holds the AHB slave, group 47 at 5 um above
       the core's bottom and group 48 at the channel's north mouth, 43 um up
     - ``hclk``
     - 7
   * - 4 lane
     - 49 to 52
     - East of the elastic buffer of lanes 0 to 3, at its mid-height
     - ``rx_clk0`` to ``rx_clk3``
     - 3 to 6

Every standard cell lies within 20 um of a complete core group, measured
(Manhattan) from the cell's centre to the box around the group's cells.
Every cell of the AHB slave also lies within 20 um of an ``hclk`` group, and
every cell of a lane's write side within 20 um of that lane's group. On the
final layout the worst distances are 18.60 um, 17.69 um and 16.36 um
(lane 1), from ``make check-spare-reach-final``. One core group takes a
change of about 2 flops and 10 gates, such as a status bit, a mask or a
corrected select, and two neighbouring groups take twice that.

A metal-only change must keep to these rules.

* Connect only cells whose names begin with ``spare_``, to nets that
  already exist in the base or to new nets driven by spares. No cell is
  added, removed, moved or resized.
* Move an input pin of a base cell onto a net driven by spares only where a
  new term joins the logic in front of an existing register, and name each
  moved pin in the change's sign-off configuration, whose frozen check holds
  every other connection of the base. Release 2.1 allowed no such move.
  Release 2.2 moves two pins, each onto the output of a spare AO21 that takes
  the pin's old net as an input:

  * ``u_regs.irq_level$_SDFF_PP0_/D``, the interrupt level, now from six
    enabled bits;
  * ``u_regs.read_value[5]$_DFFE_PP_/D``, the read data register of
    response bit 5, which now also carries bit 5 of IRQ_STATUS and
    IRQ_ENABLE.
* Free a spare input by cutting its tie wire. Every input of a spare gate
  is on a tie cell of its own group (``spare_gNN_tiehi`` on net
  ``spare_gNN_hi`` or ``spare_gNN_tielo`` on net ``spare_gNN_lo``), and
  every gate output is open. Cut the short wire from the tie net to the
  input and connect the input to its new net. Inputs that the change does
  not use stay on their tie.
* Leave the filler and decap cells as they are. A change uses no free site.
* Leave the clock, scan input and scan enable of a spare flop as they are.
  The spare flops already hang on the ungated clock tree of their domain and
  sit in its scan chain, so a change needs no clock or scan wiring. Free the
  data input ``D`` from the tie-low cell like a gate input. The flop's only
  output, ``QN``, already drives the next scan input, so the change takes
  the inverted state from that net. The added load slows that scan hop, so
  time the changed block in both modes.
* Build a reset from a spare gate. The spare flops have no reset pin,
  because the design's registers use synchronous resets. A spare gate in
  front of ``D`` forces the flop's next state while the reset of the flop's
  own domain is asserted.
* Hold a lane status bit in a flop of its own lane group, on ``rx_clkK``,
  and bring it into the core through two core spare flops in series. Each
  first stage takes one signal from the lane domain, never the output of a
  gate that combines two, because two bits that cross apart can glitch or
  miss their coincidence. Combine lane bits in front of the lane flop. The
  lane groups hold no gates, so the gates of a lane change come from a core
  group within reach.
* Give a new crossing its own maximum delay of 700 ps with hold cut in the
  block's constraints, and its own crossing entry in the sign-off
  configuration, because the present ones find their synchronizers by name.

The spare map, ``views/2.1/flycatcher_dpd_spares.csv``, has one row for
each of the 732 spare cells. The map of release 2.2 in ``views/2.2/`` has
the same rows and a last column, ``used``, which holds ``yes`` for each of
the 26 cells that the change connects. ``make views`` writes it from the final layout
and the chain list of the clock-tree stage, which stitches the chains last.
A flop is named ``spare_gNN_dff_N`` and a gate ``spare_gNN_KIND_N``, with
``NN`` the group number. The columns are these.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Column
     - Content
   * - ``instance``
     - Instance name, such as ``spare_g01_nand2_0`` or ``spare_g01_tielo``
   * - ``group``
     - Group number, ``01`` to ``52``
   * - ``kind``
     - ``dff``, ``nand2``, ``nor2``, ``inv``, ``aoi22``, ``oai22``, ``xor2``,
       ``ao21``, ``buf``, ``tiehi`` or ``tielo``
   * - ``cell``
     - Library cell
   * - ``x_um``, ``y_um``
     - Lower-left corner of the cell (um)
   * - ``orientation``
     - DEF orientation
   * - ``clock``
     - Clock port of a flop, empty for the other cells
   * - ``chain``, ``position``
     - Scan chain of a flop and its place in the chain, counted from 0 at
       the scan input, empty for the other cells
   * - ``used``
     - ``yes`` for a cell that the change of release 2.2 connects, empty for
       the others (release 2.2 only)
