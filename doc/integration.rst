Flycatcher-DPD integration notes
================================

Flycatcher-DPD is delivered as one hard block, ``flycatcher_dpd``, for the
32 drive lines of the control chip. This note tells you what you get, how the
views fit together at the top level, and what the top must provide. The
ports, registers and budgets are in the Flycatcher-DPD interface document.

Hand-off views
--------------

``make finish`` writes every view into ``build/final``. Each is built from
the committed sources, so you can rebuild them from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Contents
   * - ``flycatcher_dpd.gds``
     - Layout, with the standard cells as instances. The SRAMs are left as
       empty cells, to be merged from the kit at the top.
   * - ``flycatcher_dpd.lef``
     - Abstract with the signal pins on M4 and M5, obstructions on M1 to M9
       and the M9 supply pins.
   * - ``flycatcher_dpd_MODE_CORNER.lib``
     - Timing model for each mode (``func``, ``shift``) and corner (``slow``,
       ``fast``), each written in a session of its own from constraints
       without a driving cell.
   * - ``flycatcher_dpd_MODE.sdc``
     - Block constraints for each mode, as signed off.
   * - ``flycatcher_dpd.v``, ``flycatcher_dpd.spef``
     - Routed netlist and extracted parasitics, for flat timing at the top.
   * - ``flycatcher_dpd_gray_skew.rst``
     - Per-bus Gray pointer skew report of the routed layout.
   * - ``build/floorplan/floorplan_pins.csv``
     - Pin order: edge, port, layer and place of every pin.

Clocks and timing
-----------------

The block expects ``core_clk`` at its mid east pin. Its tree has an
insertion delay of 300 to 350 ps at SS to every flop and SRAM clock pin,
which matches the sequencer's and DAC serializer's port registers. Drive
those registers from the chip tree with the same latency, so that the
``seq_*`` and ``dac_*`` budgets hold as they are counted, from the mean clock
arrival. The lane clocks and ``hclk`` have local trees of about 70 to 105 ps.

The timing models carry the clock-to-output and setup of the port registers
against the clock pins. For a flat check of the chip, read the routed
netlist with its SPEF instead. The lane data inputs are timed from the
recovered clock at the pin, 800 ps into the lane period.

Every crossing inside the block is bounded by a maximum delay of 700 ps with
hold cut. The top needs no exception for the block's own crossings.

Resets, scan and the bus
------------------------

Each of the six resets is asynchronous at its port and must be held low for
at least 40 ns with every clock running. The block synchronizes each one
into its own domain.

The eight scan chains run by domain: chains 0 to 2 on ``core_clk``, 3 to 6 on
``rx_clk0`` to ``rx_clk3`` and 7 on ``hclk``. Hold ``scan_mode`` and
``scan_en`` at 0 in functional mode. The scan outputs are gated by
``scan_mode`` and stay 0 in functional mode.

``hready`` must come from the AHB-Lite interconnect, which drives it high
while ``hresetn`` is low. Do not loop it back to this block's ``hreadyout``.

Power
-----

The supply pins are the M9 straps, 20 for VDD and 21 for VSS, every 10.8 um
across the block. Connect each strap to the chip grid. The block's own
static drop, fed at these pins, is 0.64% of the supply at the workload's
power (about 113 mW, of which about 90 mW is in the SRAMs). This figure is
an estimate, because the SRAM views are abstract. The chip grid's drop adds
to it, so the chip's share of the 3% budget is what remains.
