Flycatcher-DPD integration notes
================================

Flycatcher-DPD is delivered as one hard block, ``flycatcher_dpd``, for the
32 drive lines of the control chip. This note tells you what you get, how the
views fit together at the top level, and what the top must provide. The
ports, registers and budgets are in the Flycatcher-DPD interface document.
The current release is 1.1, the host bus ECO on the layout of release 1.0.
The ECO changed seven cells and eighteen nets of the AHB slave and no clock,
pin or placement, so the clock, Gray, power and outline figures below,
measured on the release 1.0 layout, hold for release 1.1 as well, and the
run records in ``runs/host_bus_eco.rst`` give the figures that the ECO
moved. Each figure names the run that made it. Figures that rest on the
SRAMs' abstract or typical-only views are marked as estimates.

Hand-off views
--------------

``make eco-views`` builds every view of release 1.1 from the ECO layout into
``build/bus_eco/views``, running both flows first if needed, and the small
text views are committed in ``views/1.1/``. ``make views`` builds those of
release 1.0 from its layout into ``build/views``, and their text views stay
committed in ``views/``. The sign-off of each release proves its committed
views equal to the ones just built. The table names the files of both.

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
release layout the worst differences were these.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Mode and corner
     - Setup (ps)
     - Hold (ps)
     - Ports compared
   * - ``func`` slow
     - -0.97 (``hready``)
     - -0.66 (``hwdata[30]``)
     - 656 port checks
   * - ``func`` fast
     - -2.18 (``htrans[1]``)
     - -0.29 (``hwdata[30]``)
     - 656 port checks
   * - ``shift`` slow
     - -0.97 (``hready``)
     - -0.66 (``hwdata[30]``)
     - 686 port checks
   * - ``shift`` fast
     - -2.18 (``htrans[1]``)
     - -0.29 (``hwdata[30]``)
     - 686 port checks

A negative difference means that the model reads less slack than the
block. Clock ports, ports held constant in the mode, the three unread AHB
inputs and the six reset ports are not compared. In ``shift`` mode
``scan_in[1]`` is not compared either, because the timer passes no clock
through a clock gate whose test enable is held at 1, so the registers that
it feeds have no clock there. The sign-off times those registers.

Clocks
------

``core_clk`` enters at the mid east pin. Its tree reaches every flop and all
13 SRAM clock pins within the window of 300 to 350 ps at SS, and the port
budgets of ``seq_*`` and ``dac_*`` count from the mean arrival. Drive the
sequencer's and the DAC serializer's port registers from the chip tree with
the same latency as the block's mean, so that the budgets hold as counted.
The lane clocks and ``hclk`` have small local trees.

The table gives the insertion delay of each clock to its register and SRAM
clock pins on the release layout, midway between early and late arrival,
from ``make signoff-scripts`` with the sign-off's extraction rules. The
SRAM clock pins are timed from their typical-only views, so their arrival is
an estimate like the rest.

.. list-table::
   :header-rows: 1
   :widths: 16 12 36 36

   * - Clock
     - Sinks
     - SS: minimum, mean, maximum (ps)
     - FF: minimum, mean, maximum (ps)
   * - ``core_clk``
     - 6,213
     - 313.7, 320.0, 335.8
     - 184.2, 190.8, 204.4
   * - ``rx_clk0``
     - 66
     - 81.1, 84.8, 85.3
     - 47.8, 50.6, 51.3
   * - ``rx_clk1``
     - 66
     - 85.4, 86.1, 87.4
     - 50.2, 51.0, 51.7
   * - ``rx_clk2``
     - 66
     - 68.3, 69.4, 70.2
     - 40.0, 41.2, 42.1
   * - ``rx_clk3``
     - 66
     - 64.2, 64.6, 65.1
     - 38.2, 38.7, 39.1
   * - ``hclk``
     - 111
     - 71.8, 72.3, 72.8
     - 42.7, 43.2, 43.9

Every clock pin sees at most 80 ps of transition at both corners and in
both modes. The worst on the release layout is 53.1 ps at SS.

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
have only an inverted output, so every chain inverts.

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
     - 109
     - ``scan_in[7]``, ``scan_out[7]``

``make scan-check`` shifts a pattern through every chain of the routed
netlist.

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
measured on the release layout at SS in the functional mode.

.. list-table::
   :header-rows: 1
   :widths: 50 18 16 16

   * - Bus
     - Crossing
     - Latest bit (ps)
     - Skew (ps)
   * - ``g_lane[0].u_lane_read.write_pointer_sync.capture``
     - rx_clk0 to core_clk
     - 114.5
     - 3.2
   * - ``g_lane[0].u_lane_rx.read_pointer_sync.capture``
     - core_clk to rx_clk0
     - 121.4
     - 10.1
   * - ``g_lane[1].u_lane_read.write_pointer_sync.capture``
     - rx_clk1 to core_clk
     - 116.2
     - 3.5
   * - ``g_lane[1].u_lane_rx.read_pointer_sync.capture``
     - core_clk to rx_clk1
     - 118.2
     - 7.9
   * - ``g_lane[2].u_lane_read.write_pointer_sync.capture``
     - rx_clk2 to core_clk
     - 111.0
     - 2.0
   * - ``g_lane[2].u_lane_rx.read_pointer_sync.capture``
     - core_clk to rx_clk2
     - 121.9
     - 11.4
   * - ``g_lane[3].u_lane_read.write_pointer_sync.capture``
     - rx_clk3 to core_clk
     - 116.8
     - 7.4
   * - ``g_lane[3].u_lane_rx.read_pointer_sync.capture``
     - core_clk to rx_clk3
     - 132.9
     - 12.7

Each bit must arrive within 700 ps and the bits of a bus within 100 ps of
each other. ``views/flycatcher_dpd_gray_skew.rst`` gives the earliest bit
too.

Power
-----

The supply pins are the M9 straps, 20 for VDD and 21 for VSS, every 10.8 um
across the block. Connect each strap to the chip grid. The block is one
level, so its static drop is its whole share of the 3% budget. Fed at these
pins, the drop is 0.65% (4.5 mV) at the workload's activity, which is an estimate
because the SRAM views are abstract. The chip grid's drop adds to it.

The sign-off puts the block's power at the typical corner at 113.5 mW, an
estimate. It computes 70.5 mW from the Liberty views at the activity of the
sustained workload, 47.2 mW of it in the SRAMs' own views, and adds the
SRAM powers that the specification gives for the IR analysis (43.0 mW in
all). The SRAMs are therefore counted twice, once from each source, and
their true share lies between 43 and 90 mW. The standard cells take
23.3 mW. ``make power-split`` gives the split below from the sign-off run's
per-instance report.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Part
     - Power (mW)
     - Basis
   * - SRAMs, from their views
     - 47.2
     - Liberty internal power at the workload's activity, estimate
   * - SRAMs, as specified
     - 43.0
     - The specification's SRAM powers, estimate
   * - Clock trees and gates
     - 3.8
     - Liberty at the workload's activity
   * - Registers
     - 9.6
     - Liberty at the workload's activity
   * - Other logic
     - 10.0
     - Liberty at the workload's activity
   * - Total
     - 113.5
     - Estimate
