Flycatcher-DPD integration notes
================================

Flycatcher-DPD is delivered as one hard block, ``flycatcher_dpd``, for the
32 drive lines of the control chip. The ports, registers and budgets are in
the Flycatcher-DPD interface document. The current release is 1.3, which
recovers power and area on the layout of release 1.2. Every SRAM clock pin
on ``core_clk`` and three more register groups take their clock through
clock gates, and the layout was rebuilt from synthesis with a reworked clock
tree, hold repair on routed wires and smaller cells where slack allowed. The
outline, pin order, power grid and port budgets are those of release 1.2.

Every clock, Gray, scan, power and model figure below was measured on the
release 1.3 layout of commit 5ee7cc0. Each figure names the run that made
it, either the recorded sign-off run of release 1.3 on that layout or one of
the project's checks that ``make signoff`` runs on it, by its make target.
Figures that rest on the SRAMs' abstract or typical-only views are marked as
estimates.

What the clock gates change
---------------------------

Nothing changes at the ports or in the pin order. The LEF and the pin order
of release 1.3 are byte-equal to those of release 1.2, and the ports, their
budgets, the resets and the host bus behave as before. The differences that
you see at the top are these.

* The SRAM clocks run only with their enables. Each of the 13 SRAM clock
  pins on ``core_clk`` (the nine single-port SRAMs and the read ports of the
  four elastic buffers) gets an edge only in a cycle in which that port
  reads or writes. The block's power therefore follows SRAM activity, and a
  busy phase costs more than the workload's average (Power).
* In ``shift`` mode every gate passes every edge, because the test enable
  of each gate is ``scan_en``. Shift as before, and hold ``scan_en`` at 0 in
  functional mode so that the enables alone decide.
* The timing models now agree with the routed block at every compared port
  of both modes and corners, ``hwdata[15]`` included (Timing models).
* Each gated SRAM pin is driven by its own gate placed at the SRAM, and
  still lies inside the window of 300 to 350 ps at SS (Clocks).

Hand-off views
--------------

``make views`` builds every view of release 1.3 from the final layout into
``build/views``, running the flow first if needed, and the small text views
are committed in ``views/1.3/``. The views of the earlier releases are
committed in ``views/1.0/``, ``views/1.1/`` and ``views/1.2/``, and make
rebuilds each of those releases from committed patches in a folder of its
own. ``make release-1.2-views`` builds the views of release 1.2 into
``build/release_1.2/views``, ``make release-1.0-views`` those of release 1.0
into ``build/release_1.0/views``, and ``make eco-views`` those of release
1.1, the host bus ECO on the release 1.0 layout, into
``build/release_1.1/views``. The sign-off of each release proves its
committed views equal to the ones just built, and the recorded run of
release 1.3 found all 11 committed files equal. The table names the files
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
pessimistic model costs only margin. On the release 1.3 layout, in the
comparison that ``make signoff`` runs, every compared port of every model is
within these bounds. The worst differences were these.

.. list-table::
   :header-rows: 1
   :widths: 22 22 22 34

   * - Mode and corner
     - Setup (ps)
     - Hold (ps)
     - Ports compared
   * - ``func`` slow
     - -0.51 (``dac_data[4]``)
     - -0.43 (``dac_data[24]``)
     - 656 port checks
   * - ``func`` fast
     - -0.54 (``dac_data[21]``)
     - -0.19 (``dac_data[40]``)
     - 656 port checks
   * - ``shift`` slow
     - +1.10 (``scan_out[6]``)
     - -0.47 (``scan_out[5]``)
     - 684 port checks
   * - ``shift`` fast
     - -0.54 (``dac_data[21]``)
     - -0.25 (``scan_out[5]``)
     - 684 port checks

A negative difference means that the model reads less slack than the
block. Over all four models, no port reads more than 1.1 ps more slack or
0.9 ps less than the block, and ``hwdata[15]`` differs by less than 0.05 ps.

In release 1.2 the model of ``hwdata[15]`` missed the bound. That input
drives two inputs of one AO32 cell, and the model writer let both switch at
once, which shortened the cell's falling arc to 20.4 ps where the sign-off's
timer, which switches one input at a time, takes 33.9 ps. The model read
the hold of ``hwdata[15]`` at SS 14.55 ps below the routed block. From
release 1.3 the views are written with one input switching at a time, and
the repair stages time such cells the same way, as the sign-off does. The
models in ``views/1.2/`` keep the miss, which stays open for release 1.2
only. They are pessimistic there, so a top that meets them meets the block.

Clock ports, ports held constant in the mode, the three unread AHB inputs
and the six reset ports are not compared. In ``shift`` mode ``scan_in[2]``
and ``scan_out[1]`` are not compared either. The checking timer passes no
clock through a clock gate whose test enable is held at 1, so the registers
behind them have no clock there and the routed block has no timed path at
those ports. The models carry arcs at both ports, and the sign-off times
those registers.

Clocks
------

``core_clk`` enters at the mid east pin. Its tree reaches every flop and all
13 SRAM clock pins within the window of 300 to 350 ps at SS, and the port
budgets of ``seq_*`` and ``dac_*`` count from the mean arrival. Drive the
sequencer's and the DAC serializer's port registers from the chip tree with
the same latency as the block's mean, so that the budgets hold as counted.

Each gated SRAM clock pin is driven by an ICGx8DC gate placed at the SRAM.
The clock-tree stage hangs the gate on the core tree through a tap buffer
and schedules it early by the gate's own delay, aiming the SRAM pin at about
312 ps at SS. On the extracted wires the 13 pins land at 312.8 to 340.4 ps,
with a mean of 327.7 ps, so they are spread across the window as the
registers are rather than early in it. Each lane clock drives two root
buffers from its port, which clock the port registers and the write pin of
the elastic buffer together. The first flop of the core reset's synchronizer
in each lane sits by the core, up to 85 um away, and has a buffer of its
own, so in lanes 0 to 2 it is the latest sink of the lane tree. ``hclk`` has
a small local tree.

The table gives the insertion delay of each clock to its register and SRAM
clock pins on the release 1.3 layout, midway between early and late
arrival, from the clock checks of ``make signoff`` (``make signoff-scripts``)
with the sign-off's extraction rules. Each lane count includes the write
clock pin of the lane's elastic buffer. Each mean agrees within 0.2 ps with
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
     - 6,213
     - 312.8, 326.3, 340.6
     - 183.7, 194.5, 205.8
   * - ``rx_clk0``
     - 67
     - 58.0, 60.9, 94.0
     - 32.8, 34.9, 55.8
   * - ``rx_clk1``
     - 67
     - 54.3, 62.4, 88.4
     - 30.3, 35.5, 52.4
   * - ``rx_clk2``
     - 67
     - 55.0, 59.2, 86.0
     - 31.0, 33.9, 50.1
   * - ``rx_clk3``
     - 67
     - 49.9, 53.7, 60.9
     - 28.7, 31.0, 36.3
   * - ``hclk``
     - 112
     - 64.2, 65.0, 66.2
     - 36.9, 38.1, 40.4

The skew is at most 27.8 ps on ``core_clk`` and 36.0 ps on a lane clock
(``rx_clk0``), against the limit of 80 ps. Every clock pin sees at most
80 ps of transition at both corners and in both modes. The clock transition
check of ``make signoff`` reads 7,257 pins (tree cells, clock gates,
registers and SRAMs). The worst is 62.2 ps at SS, at the output of the read
gate of lane 0, and the worst at an SRAM clock pin is 51.3 ps.

Port budgets
------------

Each budget is the part of the period that the top may use outside the
block, counted from the mean clock arrival at the block's registers of that
domain. The block meets the rest at SS with the margins of the sign-off
record.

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
a whole. No chain of release 1.3 inverts.

From release 1.3 the clock-tree stage stitches each chain again along the
built tree, so that most shift paths stay under one leaf buffer. The chains
keep their flops, lengths and ports, but the order of the flops in each
chain differs from release 1.2, so take your scan patterns from the release
1.3 netlist. The table gives the chains of that netlist.

.. list-table::
   :header-rows: 1
   :widths: 18 22 20 40

   * - Chain
     - Clock
     - Flops
     - Ports
   * - 0 to 2
     - ``core_clk``
     - 2,066 each
     - ``scan_in[0:2]``, ``scan_out[0:2]``
   * - 3 to 6
     - ``rx_clk0`` to ``rx_clk3``
     - 64 each
     - ``scan_in[3:6]``, ``scan_out[3:6]``
   * - 7
     - ``hclk``
     - 110
     - ``scan_in[7]``, ``scan_out[7]``

``make scan-check`` shifts a pattern through every chain of the routed
netlist, with every clock at once and with each clock alone. It passed on
all 8 chains of the final release 1.3 netlist in the release run of
e78c11c.

AHB-Lite
--------

From release 1.1 on, ``hready`` can come from the AHB-Lite interconnect or
be tied to this block's own ``hreadyout`` when the block is the only slave.
In both cases ``hreadyout`` is 1 from the second ``hclk`` edge after
``hresetn`` falls, from any power-up state, and stays 1 while ``hresetn`` is
low. A transfer sampled at the first two ``hclk`` edges after ``hresetn``
rises gets ERROR, so a master should wait for the third edge before its
first access. The interface (Reset of the host interface) gives the edge
counts. Release 1.0 needs ``hready`` from an interconnect that drives it
high during reset.

From release 1.2 on, the request of an access reaches the core two ``hclk``
edges after its address phase instead of one, so an access that completes
with OKAY has a data phase of up to 10 cycles, and every data phase ends
within 16 cycles. Allow for that bound in a bus timeout. A master may clear
``hwdata`` as soon as ``hresetn`` falls, which release 1.1 did not allow.

Crossings and Gray buses
------------------------

Every crossing inside the block is bounded by a maximum delay of 700 ps with
hold cut, so the top needs no exception for the block's own crossings. The
eight Gray pointer buses between the elastic buffers and the core were
measured on the release 1.3 layout at SS in the functional mode, by
``make views`` and by the Gray check of ``make signoff``, which gave the
same figures. The cells and nets of these buses were left out of the
downsizing of release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 50 18 16 16

   * - Bus
     - Crossing
     - Latest bit (ps)
     - Skew (ps)
   * - ``g_lane[0].u_lane_read.write_pointer_sync.capture``
     - rx_clk0 to core_clk
     - 121.9
     - 3.1
   * - ``g_lane[0].u_lane_rx.read_pointer_sync.capture``
     - core_clk to rx_clk0
     - 129.4
     - 31.4
   * - ``g_lane[1].u_lane_read.write_pointer_sync.capture``
     - rx_clk1 to core_clk
     - 120.1
     - 5.2
   * - ``g_lane[1].u_lane_rx.read_pointer_sync.capture``
     - core_clk to rx_clk1
     - 122.1
     - 7.1
   * - ``g_lane[2].u_lane_read.write_pointer_sync.capture``
     - rx_clk2 to core_clk
     - 124.2
     - 7.1
   * - ``g_lane[2].u_lane_rx.read_pointer_sync.capture``
     - core_clk to rx_clk2
     - 136.1
     - 14.2
   * - ``g_lane[3].u_lane_read.write_pointer_sync.capture``
     - rx_clk3 to core_clk
     - 125.7
     - 11.8
   * - ``g_lane[3].u_lane_rx.read_pointer_sync.capture``
     - core_clk to rx_clk3
     - 126.0
     - 2.0

Each bit must arrive within 700 ps and the bits of a bus within 100 ps of
each other. ``views/1.3/flycatcher_dpd_gray_skew.rst`` gives the earliest
bit too.

Power
-----

The supply pins are the M9 straps, 20 for VDD and 21 for VSS, every 10.8 um
across the block. Connect each strap to the chip grid. The block is one
level, so its static drop is its whole share of the 3% budget. Fed at these
pins, the recorded sign-off run of release 1.3 puts the drop at 0.48%
(3.37 mV) on VDD and 0.43% on VSS at the workload's activity, which is an
estimate because the SRAM views are abstract. The chip grid's drop adds to
it.

The same run puts the block's power at 78.05 mW, an estimate. Its basis is
the following.

* The typical corner (TT) in the functional mode.
* The activity of the sign-off's workload run, a testbench run of the
  sustained workload, averaged over its whole length of 22,031.6 ns (24,785
  core cycles), since the configuration sets no window.
* 35.05 mW from the Liberty views at that activity, 14.60 mW of it in the
  SRAMs' own views.
* The fixed SRAM powers that the specification gives for the IR analysis,
  43.0 mW in all, added on top.

The SRAMs are therefore counted twice, once from each source. The SRAM
views charge 1.345 pJ at every rising and every falling edge of a clock pin,
whatever the enables, which is 3.03 mW per pin at the full core rate and
1.51 mW at the lane rate. With the gates, a gated pin is charged only in the
cycles in which its port is enabled, so its share follows the port's duty.
``make power-split`` gives the split by part from the sign-off run's
per-instance report.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Part
     - Power (mW)
     - Basis
   * - SRAMs, from their views
     - 14.60
     - Liberty at the workload's activity, estimate
   * - SRAMs, as specified
     - 43.00
     - The specification's SRAM powers, estimate
   * - Clock trees and gates
     - 3.07
     - Liberty at the workload's activity
   * - Registers
     - 8.94
     - Liberty at the workload's activity
   * - Other logic
     - 8.43
     - Liberty at the workload's activity
   * - Total
     - 78.05
     - Estimate

``make power-units`` runs the workload again with a monitor of the SRAM
enables and of the workload's phases. Its run lasts 24,796 core cycles, and
its enable duties agree with the sign-off's activity within 0.2 points. The
tables give each SRAM port's share of cycles and the power of its clock pin
in the SRAM views, and each phase's share of the workload's cycles.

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
     - 0.07
   * - Capture banks 0 to 3
     - ``core_clk``
     - 2.3
     - 0.07
   * - Profile memory
     - ``core_clk``
     - 6.2
     - 0.20
   * - Elastic buffer read ports
     - ``core_clk``
     - 49.8
     - 1.51
   * - Elastic buffer write ports (not gated)
     - ``rx_clk0`` to ``rx_clk3``
     - 99.5
     - 1.52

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
     - 12.2
     - 0
     - 0
   * - Full-rate drive
     - 12.8
     - 99
     - 0
   * - Recording and read-back
     - 16.2
     - 100
     - 0
   * - Training
     - 54.0
     - 100
     - 96
   * - Playback
     - 4.5
     - 94
     - 0
   * - Whole run
     - 100.0
     - 87
     - 52

The figure is therefore an average over this workload and not full-rate
power. Full-rate drive and training keep the drive filter busy in 99 to
100% of cycles against 87% over the run, training keeps the trainer busy in
96% of cycles against 52%, and recording enables each bank in about 7% of
cycles against 2.2%, so these phases draw more than the average. A use that
enabled every gated SRAM port at every edge would pay about 32.6 mW more in
the SRAM views, as release 1.2 did for every edge.
