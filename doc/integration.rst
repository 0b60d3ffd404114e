Flycatcher-DPD integration notes
================================

Flycatcher-DPD is delivered as one hard block, ``flycatcher_dpd``, for the
32 drive lines of the control chip. The ports, registers and budgets are in
the Flycatcher-DPD interface document. The current release is 2.0, the
1.25 GHz grade of the block. ``core_clk`` runs at 1.25 GHz (800 ps), each
lane clock at 625 MHz and ``hclk`` at 400 MHz. The drive FIR's products and
the trainer's multipliers take a third pipeline stage, so the drive latency
is 10 edges. The outline, pin order, power grid, clock structure and port
budgets in picoseconds are those of release 1.3, which stays the 1.125 GHz
grade. If you integrate that grade, take its views from ``views/1.3/`` and
its figures from the release notes (Release 1.3).

Every clock, Gray, scan, power and model figure below was measured on the
release 2.0 layout of commit 37ceee1, whose final DEF has the MD5 sum
``813c45fbdb3cffd7ccec7955d62e005a``. Each figure names the run that made
it, either the recorded sign-off run of release 2.0 (commit 37ceee1) or one
of the project's checks that ``make signoff`` ran on that layout in the same
run, by its make target. Figures that rest on the SRAMs' abstract or
typical-only views are marked as estimates.

What changes against release 1.3
--------------------------------

The LEF and the pin order of release 2.0 are byte-equal to those in
``views/1.3/``, so the chip floorplan takes either grade without change. The
port budgets, the resets and the host bus behave as in release 1.3. The
differences that you see at the top are these.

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
* The scan chains on ``core_clk`` hold 2,532, 2,532 and 2,530 flops
  instead of 2,066 each, because the new pipeline flops are scan flops.
  Take your scan patterns from the release 2.0 netlist (Scan).
* The Liberty models, the Gray report and the power are new (Timing models,
  Crossings and Gray buses, Power). The block draws 91.00 mW at TT on the
  workload run against 78.05 mW in release 1.3, an estimate.

Hand-off views
--------------

``make views`` builds every view of release 2.0 from the final layout into
``build/views``, running the flow first if needed, and ``make
release-views`` copies the small text views into ``views/2.0/``, where they
are committed. The earlier releases are rebuilt from committed patches, each
in a folder of its own, and their text views stay committed in
``views/1.0/`` to ``views/1.3/``. ``make release-1.3-views`` builds the
views of release 1.3 into ``build/release_1.3/views``, ``make
release-1.2-views`` those of release 1.2 into ``build/release_1.2/views``,
``make release-1.0-views`` those of release 1.0 into
``build/release_1.0/views``, and ``make eco-views`` those of release 1.1,
the host bus ECO on the release 1.0 layout, into
``build/release_1.1/views``. The sign-off of each release proves its
committed views equal to the ones just built, and the recorded sign-off run
of release 2.0 (commit 37ceee1) found all 11 files in ``views/2.0/`` equal.
The table names the files of every release.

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
pessimistic model costs only margin. On the release 2.0 layout, in the
comparison that ``make signoff`` ran, every compared port of every model is
within these bounds. The worst differences were these.

.. list-table::
   :header-rows: 1
   :widths: 22 22 22 34

   * - Mode and corner
     - Setup (ps)
     - Hold (ps)
     - Ports compared
   * - ``func`` slow
     - -0.47 (``hresp``)
     - -0.42 (``dac_data[51]``)
     - 656 port checks
   * - ``func`` fast
     - -0.55 (``dac_data[25]``)
     - -0.19 (``dac_data[52]``)
     - 656 port checks
   * - ``shift`` slow
     - +1.23 (``scan_out[4]``)
     - -0.50 (``scan_out[4]``)
     - 688 port checks
   * - ``shift`` fast
     - -0.55 (``dac_data[25]``)
     - -0.24 (``scan_out[1]``)
     - 688 port checks

A negative difference means that the model reads less slack than the
block. Over all four models, no port reads more than 1.23 ps more slack or
0.55 ps less than the block, and ``hwdata[15]`` differs by less than
0.07 ps.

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

``core_clk`` enters at the mid east pin. Its tree reaches every flop and all
13 SRAM clock pins within the window of 300 to 350 ps at SS, and the port
budgets of ``seq_*`` and ``dac_*`` count from the mean arrival. Drive the
sequencer's and the DAC serializer's port registers from the chip tree with
the same latency as the block's mean, so that the budgets hold as counted.
The sign-off's clock check finds every port register of ``seq_*`` and
``dac_*`` within 4.5 ps of that mean at SS.

Each gated SRAM clock pin is driven by an ICGx8DC gate placed at the SRAM.
The clock-tree stage hangs the gate on the core tree through a tap buffer
and schedules it early by the gate's own delay, aiming the SRAM pin at about
312 ps at SS. On the extracted wires the 13 pins land at 312.2 to 320.1 ps,
with a mean of 316.3 ps, early in the window as aimed. Each lane clock
drives two root buffers from its port, which clock the port registers and
the write pin of the elastic buffer together. The first flop of the core
reset's synchronizer in each lane sits by the core and has a buffer of its
own, and in lane 0 it is the latest sink of the lane tree. ``hclk`` has a
small local tree.

The table gives the insertion delay of each clock to its register and SRAM
clock pins on the release 2.0 layout, midway between early and late
arrival, from the clock checks of ``make signoff`` (``make signoff-scripts``)
with the sign-off's extraction rules. Each lane count includes the write
clock pin of the lane's elastic buffer. Each mean agrees within 0.1 ps with
the clock arrival of the recorded sign-off run. The SRAM clock pins are
timed from their typical-only views, so their arrival is an estimate like
the rest.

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

The skew is at most 30.2 ps on ``core_clk`` and 21.7 ps on a lane clock
(``rx_clk1``), against the limit of 80 ps. Every clock pin sees at most
80 ps of transition at both corners and in both modes. The clock transition
check of ``make signoff`` reads 8,713 pins (tree cells, clock gates,
registers and SRAMs). The worst is 55.2 ps at SS, at the output of the gate
of capture bank 1, and the worst at an SRAM clock pin is 42.1 ps.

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
a whole. No chain of release 2.0 inverts.

The clock-tree stage stitches each chain along the built tree, as in
release 1.3. The 1,396 pipeline flops of release 2.0 join the three chains
on ``core_clk``, which therefore differ from those of release 1.3 in length
and order. Take your scan patterns from the release 2.0 netlist. The table
gives the chains of that netlist. The 12 flops of the reset synchronizers'
asynchronous pairs are not scan flops.

.. list-table::
   :header-rows: 1
   :widths: 18 22 20 40

   * - Chain
     - Clock
     - Flops
     - Ports
   * - 0 and 1
     - ``core_clk``
     - 2,532 each
     - ``scan_in[0:1]``, ``scan_out[0:1]``
   * - 2
     - ``core_clk``
     - 2,530
     - ``scan_in[2]``, ``scan_out[2]``
   * - 3 to 6
     - ``rx_clk0`` to ``rx_clk3``
     - 64 each
     - ``scan_in[3:6]``, ``scan_out[3:6]``
   * - 7
     - ``hclk``
     - 110
     - ``scan_in[7]``, ``scan_out[7]``

``make scan-check`` shifts a pattern through every chain of the routed
netlist, with every clock at once and with each clock alone. In the
recorded sign-off run of release 2.0 it passed on all 8 chains of the final
netlist (``make signoff-scan-check``).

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
eight Gray pointer buses between the elastic buffers and the core were
measured on the release 2.0 layout at SS in the functional mode, by
``make views`` and by the Gray check of ``make signoff``, which gave the
same figures. The cells and nets of these buses are left out of the routing
stage's downsizing and of the ECO stage's slew sizing and SLVT recovery.

.. list-table::
   :header-rows: 1
   :widths: 50 18 16 16

   * - Bus
     - Crossing
     - Latest bit (ps)
     - Skew (ps)
   * - ``g_lane[0].u_lane_read.write_pointer_sync.capture``
     - rx_clk0 to core_clk
     - 126.2
     - 14.0
   * - ``g_lane[0].u_lane_rx.read_pointer_sync.capture``
     - core_clk to rx_clk0
     - 143.7
     - 20.7
   * - ``g_lane[1].u_lane_read.write_pointer_sync.capture``
     - rx_clk1 to core_clk
     - 117.2
     - 8.5
   * - ``g_lane[1].u_lane_rx.read_pointer_sync.capture``
     - core_clk to rx_clk1
     - 132.3
     - 11.6
   * - ``g_lane[2].u_lane_read.write_pointer_sync.capture``
     - rx_clk2 to core_clk
     - 123.8
     - 10.1
   * - ``g_lane[2].u_lane_rx.read_pointer_sync.capture``
     - core_clk to rx_clk2
     - 142.0
     - 18.7
   * - ``g_lane[3].u_lane_read.write_pointer_sync.capture``
     - rx_clk3 to core_clk
     - 119.8
     - 6.4
   * - ``g_lane[3].u_lane_rx.read_pointer_sync.capture``
     - core_clk to rx_clk3
     - 127.8
     - 5.4

Each bit must arrive within 700 ps and the bits of a bus within 100 ps of
each other. ``views/2.0/flycatcher_dpd_gray_skew.rst`` gives the earliest
bit too.

Power
-----

The supply pins are the M9 straps, 20 for VDD and 21 for VSS, every 10.8 um
across the block. Connect each strap to the chip grid. The block is one
level, so its static drop is its whole share of the 3% budget. Fed at these
pins, the recorded sign-off run of release 2.0 (commit 37ceee1) puts the
drop at 0.53% (3.73 mV) on VDD and 0.48% (3.34 mV) on VSS at the workload's
activity, which is an estimate because the SRAM views are abstract. The
chip grid's drop adds to it.

The same run puts the block's power at 91.00 mW, an estimate, against the
goal of at most 95.0 mW. Its basis is the following.

* The typical corner (TT) in the functional mode, at 800 ps.
* The activity of the sign-off's workload run, a testbench run of the
  sustained workload, averaged over its whole length of 19,960.4 ns (about
  24,950 core cycles), since the configuration sets no window.
* 43.22 mW from the Liberty views at that activity, 16.03 mW of it in the
  SRAMs' own views.
* The fixed SRAM powers that the specification gives for the IR analysis,
  scaled with the clock to 47.78 mW in all, added on top.

The SRAMs are therefore counted twice, once from each source. The SRAM
views charge 1.345 pJ at every rising and every falling edge of a clock pin,
whatever the enables, which is 3.36 mW per pin at the full core rate of
release 2.0 and 1.68 mW at the lane rate. A gated pin is charged only in the
cycles in which its port is enabled, so its share follows the port's duty.
``make power-split`` gives the split by part from the sign-off run's
per-instance report. The table sets it beside release 1.3 (the recorded
sign-off run of release 1.3, commit 5ee7cc0).

.. list-table::
   :header-rows: 1
   :widths: 34 18 18 30

   * - Part
     - Release 2.0 (mW)
     - Release 1.3 (mW)
     - Basis
   * - SRAMs, from their views
     - 16.03
     - 14.60
     - Liberty at the workload's activity, estimate
   * - SRAMs, as specified
     - 47.78
     - 43.00
     - The specification's SRAM powers at each grade's clock, estimate
   * - Clock trees and gates
     - 4.22
     - 3.07
     - Liberty at the workload's activity
   * - Registers
     - 12.97
     - 8.94
     - Liberty at the workload's activity
   * - Other logic
     - 9.99
     - 8.43
     - Liberty at the workload's activity
   * - Total
     - 91.00
     - 78.05
     - Estimate

The grade was expected to draw about 89 mW. That estimate took the
specified SRAM power up with the clock from 43.0 to 47.8 mW, scaled the
other 35.0 mW of release 1.3 with the clock to 38.9 mW, and added about
2.5 mW for the new flops. The specified SRAM power came out as planned (47.78 mW). The Liberty
part is 43.22 mW against about 41.4 mW planned, so the block draws about
1.8 mW more than expected, mostly in its registers and clock tree. ``make
power-units`` on the same sign-off run puts the drive FIR at 15.39 mW
(11.37 mW in release 1.3), the trainer at 4.33 mW (3.02 mW) and the core
clock tree at 3.93 mW (2.82 mW). The registers of the drive FIR and the
trainer alone draw 3.81 mW more than in release 1.3, because their product
stages run in every cycle.

``make power-units`` runs the workload again with a monitor of the SRAM
enables and of the workload's phases. On release 2.0 its run lasts 24,962
core cycles, and its enable duties agree with the sign-off's activity within
0.2 points. The tables give each SRAM port's share of cycles and the power
of its clock pin in the SRAM views (an estimate), and each phase's share of
the workload's cycles.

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
