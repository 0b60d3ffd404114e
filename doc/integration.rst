Flycatcher-DPD integration notes
================================

Flycatcher-DPD is delivered as one hard block, ``flycatcher_dpd``, for the
32 drive lines of the control chip. This note tells you what you get, how the
views fit together at the top level, and what the top must provide. The
ports, registers and budgets are in the Flycatcher-DPD interface document.
The current release is 1.2, a full respin that carries the host bus change
of release 1.1 in the RTL and loads the payload of a host access one
``hclk`` edge before its request. Its layout was rebuilt from synthesis with
the floorplan, outline, pin order and layout scripts of release 1.0, so the
outline, the pins and the LEF are those of the earlier releases. Every clock,
Gray, scan, power and model figure below was measured on the release 1.2
layout. Each figure names the run that made it, either the recorded sign-off
run of release 1.2 at commit 4c2df21 or one of the project's checks that
``make signoff`` runs on the same layout after it. Figures that rest on the
SRAMs' abstract or typical-only views are marked as estimates.

Hand-off views
--------------

``make views`` builds every view of release 1.2 from the final layout into
``build/views``, running the flow first if needed, and the small text views
are committed in ``views/1.2/``. The views of the earlier releases are
committed in ``views/1.0/`` and ``views/1.1/``, and make rebuilds each of
those releases from committed patches in a folder of its own.
``make release-1.0-views`` builds the views of release 1.0 into
``build/release_1.0/views``, and ``make eco-views`` builds those of release
1.1, the host bus ECO on the release 1.0 layout, into
``build/release_1.1/views``. The sign-off of each release proves its
committed views equal to the ones just built, and the recorded run of
release 1.2 found all 11 committed files equal. The table names the files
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

The models were compared with the routed block by ``make check-model``,
which times every port's worst setup and hold from the model in a one-cell
wrapper and from the routed netlist with its SPEF under the same
constraints. The model may read at most 3 ps more slack than the block
(2 ps of load interpolation between table points and 1 ps of rounding) and
at most 10 ps less (one cell's arc, where the two timers differ on a
state-dependent arc), since a pessimistic model costs only margin. On the
release 1.2 layout, in the comparison that ``make signoff`` runs, the worst
differences were these.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Mode and corner
     - Setup (ps)
     - Hold (ps)
     - Ports compared
   * - ``func`` slow
     - -0.87 (``hsize[0]``)
     - -14.55 (``hwdata[15]``), then -6.84 (``hsel``)
     - 656 port checks
   * - ``func`` fast
     - -1.83 (``hwdata[15]``)
     - -7.23 (``hwdata[15]``)
     - 656 port checks
   * - ``shift`` slow
     - -0.87 (``hsize[0]``)
     - -14.55 (``hwdata[15]``), then -6.84 (``hsel``)
     - 684 port checks
   * - ``shift`` fast
     - -1.83 (``hwdata[15]``)
     - -7.23 (``hwdata[15]``)
     - 684 port checks

A negative difference means that the model reads less slack than the
block. No model reads more than 0.7 ps more slack than the block. One check
misses the bound: at SS the model reads the hold slack of ``hwdata[15]`` as
12.09 ps, where the routed block has 26.64 ps. The model writer takes the
falling arc from A2 of one AO32 cell on that path at 20.4 ps, and the
checking timer takes 33.9 ps, a different choice between the cell's
state-dependent arcs. The model is pessimistic there, so it is safe at the
top and costs 14.55 ps of hold margin on that input. The miss stays listed
as open for release 1.2.

Clock ports, ports held constant in the mode, the three unread AHB inputs
and the six reset ports are not compared. In ``shift`` mode ``scan_in[2]``
and ``scan_out[1]`` are not compared either, because the timer passes no
clock through a clock gate whose test enable is held at 1, so the registers
behind them have no clock there and the routed block has no timed path at
those ports. The sign-off times those registers.

Clocks
------

``core_clk`` enters at the mid east pin. Its tree reaches every flop and all
13 SRAM clock pins within the window of 300 to 350 ps at SS, and the port
budgets of ``seq_*`` and ``dac_*`` count from the mean arrival. Drive the
sequencer's and the DAC serializer's port registers from the chip tree with
the same latency as the block's mean, so that the budgets hold as counted.
The lane clocks and ``hclk`` have small local trees.

The table gives the insertion delay of each clock to its register and SRAM
clock pins on the release 1.2 layout, midway between early and late arrival,
from the clock checks of ``make signoff`` (``make signoff-scripts``) with the
sign-off's extraction rules. Each mean agrees within 0.1 ps with the clock
arrival of the recorded sign-off run. The SRAM clock pins are timed from
their typical-only views, so their arrival is an estimate like the rest.

.. list-table::
   :header-rows: 1
   :widths: 16 12 36 36

   * - Clock
     - Sinks
     - SS: minimum, mean, maximum (ps)
     - FF: minimum, mean, maximum (ps)
   * - ``core_clk``
     - 6,213
     - 316.3, 324.2, 336.2
     - 189.3, 198.1, 210.5
   * - ``rx_clk0``
     - 66
     - 78.8, 82.5, 83.2
     - 46.5, 49.4, 50.2
   * - ``rx_clk1``
     - 66
     - 79.7, 83.2, 84.1
     - 45.9, 49.9, 50.9
   * - ``rx_clk2``
     - 66
     - 67.9, 68.5, 69.0
     - 40.7, 41.3, 41.8
   * - ``rx_clk3``
     - 66
     - 64.0, 64.6, 65.0
     - 37.7, 38.4, 38.8
   * - ``hclk``
     - 112
     - 65.4, 66.3, 66.9
     - 38.9, 39.8, 40.5

Every clock pin sees at most 80 ps of transition at both corners and in
both modes. The worst on the release 1.2 layout, from the clock transition
check of ``make signoff``, is 69.1 ps at SS, at the input of a leaf buffer
of the core tree.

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

The flops are stitched into 8 chains after placement, each inside one clock
domain. Shift with ``scan_mode`` and ``scan_en`` at 1, the reset ports held
high and each clock at up to 100 MHz. In functional mode hold
``scan_mode``, ``scan_en`` and every ``scan_in`` at 0. The scan outputs are
gated by ``scan_mode`` and stay 0 in functional mode. ASAP7's scan flops
have only an inverted output, so each flop inverts the bit that it shifts,
and a chain with an odd number of inversions inverts as a whole. No chain of
release 1.2 inverts, while in releases 1.0 and 1.1 chain 7 (109 flops)
inverted. The table gives the chains of the release 1.2 netlist.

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
netlist, with every clock at once and with each clock alone. On the release
1.2 netlist it passed on all 8 chains.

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
measured on the release 1.2 layout at SS in the functional mode, by
``make views`` and by the Gray check of ``make signoff``, which gave the
same figures.

.. list-table::
   :header-rows: 1
   :widths: 50 18 16 16

   * - Bus
     - Crossing
     - Latest bit (ps)
     - Skew (ps)
   * - ``g_lane[0].u_lane_read.write_pointer_sync.capture``
     - rx_clk0 to core_clk
     - 115.9
     - 3.1
   * - ``g_lane[0].u_lane_rx.read_pointer_sync.capture``
     - core_clk to rx_clk0
     - 124.5
     - 8.0
   * - ``g_lane[1].u_lane_read.write_pointer_sync.capture``
     - rx_clk1 to core_clk
     - 115.6
     - 3.8
   * - ``g_lane[1].u_lane_rx.read_pointer_sync.capture``
     - core_clk to rx_clk1
     - 119.5
     - 3.5
   * - ``g_lane[2].u_lane_read.write_pointer_sync.capture``
     - rx_clk2 to core_clk
     - 148.6
     - 38.4
   * - ``g_lane[2].u_lane_rx.read_pointer_sync.capture``
     - core_clk to rx_clk2
     - 126.4
     - 9.9
   * - ``g_lane[3].u_lane_read.write_pointer_sync.capture``
     - rx_clk3 to core_clk
     - 116.4
     - 4.9
   * - ``g_lane[3].u_lane_rx.read_pointer_sync.capture``
     - core_clk to rx_clk3
     - 138.1
     - 15.6

Each bit must arrive within 700 ps and the bits of a bus within 100 ps of
each other. ``views/1.2/flycatcher_dpd_gray_skew.rst`` gives the earliest
bit too.

Power
-----

The supply pins are the M9 straps, 20 for VDD and 21 for VSS, every 10.8 um
across the block. Connect each strap to the chip grid. The block is one
level, so its static drop is its whole share of the 3% budget. Fed at these
pins, the recorded sign-off run of release 1.2 puts the drop at 0.68%
(4.8 mV) at the workload's activity, which is an estimate because the SRAM
views are abstract. The chip grid's drop adds to it.

The same run puts the block's power at the typical corner at 112.8 mW, an
estimate. It computes 69.8 mW from the Liberty views at the activity of the
sustained workload, 47.2 mW of it in the SRAMs' own views, and adds the
SRAM powers that the specification gives for the IR analysis (43.0 mW in
all). The SRAMs are therefore counted twice, once from each source, and
their true share lies between 43 and 90 mW. The standard cells take
22.6 mW. ``make power-split`` gives the split below from the sign-off run's
per-instance report.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Part
     - Power (mW)
     - Basis
   * - SRAMs, from their views
     - 47.18
     - Liberty at the workload's activity, estimate
   * - SRAMs, as specified
     - 43.00
     - The specification's SRAM powers, estimate
   * - Clock trees and gates
     - 3.28
     - Liberty at the workload's activity
   * - Registers
     - 9.46
     - Liberty at the workload's activity
   * - Other logic
     - 9.86
     - Liberty at the workload's activity
   * - Total
     - 112.78
     - Estimate
