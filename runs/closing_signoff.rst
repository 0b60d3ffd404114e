Closing sign-off
================

The closing layout was made by the flow of commit a4424a8 on the frozen RTL
(49272d7, ``TAPS`` = 4) and judged by a whole run of the sign-off command
with ``--record``, followed by ``make signoff-scripts``, ``make
check-model``, ``make power-split``, ``make margins``, ``make scan-check``
and ``make xcheck`` on the routed netlist. Its views, picture and
``runs/signoff.csv`` were committed in fdf4fac. The run ended::

   PASS  rebuilt      11 of 11 items passed, 2 s
   PASS  slack        42 of 42 items passed
   PASS  clocks       40 of 40 items passed, 642 s
   PASS  electrical   13 of 13 items passed
   SIGNOFF PASS flycatcher_dpd: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures: ... die_area_um2=28060 ... setup_slack_ns=0.033096 hold_slack_ns=0.015011 ...

What changed
------------

The outline joined the locked limits as a die-area goal of 28,060 to
28,061 um2. The floorplan script now sets the 218.7 by 121.5 um core and the
2.16 um margin as numbers, derived once in the specification, instead of
sizing the core from the netlist.

Both modes now limit the clock transition to 80 ps at every clock pin
(``set_max_transition -clock_path``). The clock-slew script reads every
clock pin of the final layout at both corners and in both modes, names the
worst tree cell, clock gate, register and SRAM clock pin, and fails where
the constraints set no limit.

Every stage reads one wire model and one set of routing layers
(``flow/wires.tcl``): clocks on M5 to M7, estimated on M5. Placement had
routed clocks on M4 to M7.

The tree stage used to aim the root pads 12 ps under the 325 ps mean,
because the extracted tree had read about 10 ps later than its estimate.
That offset was removed. The figures below show why a fixed offset could
not serve. The in-session estimate of the tree stage read 12 ps earlier
than the same estimate on the saved database in a new session, and the
router's own extraction read the tree 15 ps later than the sign-off's,
because it gives the trunk's wide wires about 1.75 times the capacitance
(18.3 against 10.5 fF on the root net). The flow now extracts the routed
and the final layout with OpenROAD, whose figures equal the sign-off's,
and the ECO stage swaps the root pads among smaller cells and Vt until the
middle of the earliest and latest sink lies near 325 ps on those wires.
On this layout that was not needed (0.3 ps to go).

.. list-table:: core_clk insertion at SS, minimum, mean and maximum (ps)
   :header-rows: 1
   :widths: 52 16 16 16

   * - Stage and wires
     - Minimum
     - Mean
     - Maximum
   * - Tree stage, its own placement estimate
     - 309.6
     - 316.2
     - 327.9
   * - Saved tree, placement estimate in a new session
     - 322.2
     - 328.0
     - 342.0
   * - Routed layout, router's extraction
     - 325.1
     - 334.6
     - 348.3
   * - Routed layout, OpenROAD's extraction (ECO input)
     - 313.6
     - 319.9
     - 335.8
   * - Final layout, OpenROAD's extraction (``make signoff-scripts``)
     - 313.7
     - 320.0
     - 335.8

Hold was within 10 ps of zero on the first signed-off layout (+9.5 ps at
the AHB address inputs, +10.0 ps on a scan hop in the trainer and +10.5 ps
at a reference bank's data input). The tree, routing and ECO stages now
repair hold to 15 ps, and the ECO reads the OpenROAD extraction, on which
the routed layout showed +7.2 ps at SRAM data inputs before its repair.
Hold at FF is now +15.0 ps.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - First sign-off (8769356)
     - Closing (a4424a8)
   * - Setup slack, ``func``, SS
     - +22.4 ps
     - +33.1 ps
   * - Hold slack, FF
     - +9.5 ps
     - +15.0 ps
   * - Setup slack, ``shift``, SS
     - +212.9 ps
     - +287.8 ps
   * - core_clk insertion at SS
     - 308.6 to 330.7 ps, mean 320.4 ps
     - 313.7 to 335.8 ps, mean 320.0 ps
   * - Core skew at SS
     - 22.1 ps
     - 22.2 ps
   * - Worst clock transition at SS
     - not judged, no limit
     - 53.1 ps, limit 80 ps
   * - Gray buses, worst bit and skew
     - 146.3 ps, 32.3 ps
     - 132.9 ps, 12.7 ps
   * - Placed cells
     - 48,108
     - 49,533
   * - SLVT share
     - 20.9%
     - 19.8%
   * - Cell area
     - 6,960 um2
     - 7,103 um2
   * - Die area
     - 28,060.4 um2
     - 28,060.4 um2 (locked goal)
   * - Coverage, lines and branches
     - 99.4%, 98.9%
     - 100% and 100% of reachable points
   * - Mutants
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - Power at TT
     - 112.9 mW (estimate)
     - 113.5 mW (estimate)
   * - Static IR drop
     - 0.64% (estimate)
     - 0.65% (estimate)

Most of the 1,425 added cells are hold buffers. With the 15 ps margin the
tree stage inserted 1,928, routing 455 and the ECO 1,185, where 68
endpoints lay under 15 ps on the extracted wires. The counts of the first
signed-off layout's stages were not kept, so the share that the margin
added is not known. The ECO's count is high for 68 endpoints, and the
cause was not looked into.

Margins by class
----------------

``make margins`` times each path class of the final layout with the
sign-off's parasitics, one corner a session. Slacks are in ps.

.. list-table:: Worst slack in ps
   :header-rows: 1

   * - Class
     - func setup SS
     - func setup FF
     - func hold SS
     - func hold FF
     - shift setup SS
     - shift setup FF
     - shift hold SS
     - shift hold FF
   * - Core register to register
     - 33.1
     - 399.8
     - 49.8
     - 18.0
     - 9144.2
     - 9510.9
     - 52.9
     - 18.0
   * - SRAM reads
     - 344.0
     - 466.5
     - 157.4
     - 174.1
     - 9455.1
     - 9577.6
     - 196.7
     - 189.5
   * - SRAM inputs
     - 158.0
     - 473.4
     - 86.1
     - 15.0
     - 9269.1
     - 9584.5
     - 86.1
     - 15.0
   * - Lane domains
     - 920.0
     - 1334.5
     - 55.6
     - 18.5
     - 9142.5
     - 9557.1
     - 55.6
     - 18.5
   * - Fabric domain
     - 1657.7
     - 2061.3
     - 55.4
     - 18.5
     - 9157.7
     - 9561.3
     - 55.4
     - 18.5
   * - Bounded crossings (700 ps)
     - 287.8
     - 496.8
     - no path
     - no path
     - 287.8
     - 496.8
     - no path
     - no path
   * - Sequencer inputs
     - 276.2
     - 414.5
     - 71.7
     - 25.1
     - 4709.5
     - 4844.9
     - 73.1
     - 25.3
   * - DAC outputs
     - 296.9
     - 406.8
     - 139.0
     - 61.8
     - 4760.9
     - 4873.6
     - 137.7
     - 61.5
   * - Lane data inputs
     - 706.1
     - 837.3
     - 93.3
     - 32.4
     - 4636.0
     - 4805.0
     - 156.9
     - 70.4
   * - AHB inputs
     - 715.8
     - 888.6
     - 47.9
     - 17.3
     - 4590.8
     - 4763.6
     - 47.9
     - 17.3
   * - AHB outputs
     - 844.9
     - 956.2
     - 121.0
     - 53.8
     - 4719.9
     - 4831.2
     - 121.0
     - 53.8
   * - Scan inputs
     - no path
     - no path
     - no path
     - no path
     - 4650.2
     - 4806.5
     - 52.7
     - 18.1
   * - Scan outputs
     - no path
     - no path
     - no path
     - no path
     - 4641.2
     - 4798.7
     - 155.2
     - 70.5
   * - All classes
     - 33.1
     - 399.8
     - 47.9
     - 15.0
     - 287.8
     - 496.8
     - 47.9
     - 15.0

Crossings have no hold check, because hold is cut on every bounded
crossing, and the scan ports have no path in ``func``, where they are held
or gated. No class lies within 10 ps of zero. The worst setup path runs
through the trainer's update multiplier (``update_input_im[2]`` to
``update_multiplier.im_low[25]``, 20 cells and 683 ps). The tightest hold
is 15.0 ps at an elastic buffer's data input at FF, against the SRAM view's
50 ps hold time, and the next are scan hops between neighbouring flops
(18.0 to 18.5 ps), where the flow repairs hold to 15 ps.

The worst path of each class in ``func`` mode follows, as ``make margins``
writes it. The same target also writes the worst paths of ``shift`` mode.

.. list-table:: Worst path of each class in func mode, at the corner where it is worst
   :header-rows: 1
   :widths: 14 8 7 25 25 21

   * - Class
     - Check
     - Slack (ps)
     - Startpoint
     - Endpoint
     - Limited by
   * - Core register to register
     - setup SS
     - 33.1
     - ``u_trainer.update_input_im[2]$_DFFE_PP_/QN``
     - ``u_trainer.update_multiplier.im_low[25]$_DFF_P_/D``
     - logic depth, 20 cells and 683 ps, with launch 43 ps after capture
   * - Core register to register
     - hold FF
     - 18.0
     - ``u_trainer.state[0]$_SDFFE_PP0P_/QN``
     - ``u_trainer.error_power[22]$_SDFFE_PP0P_/SI``
     - clock skew, capture 26 ps after launch, against 34 ps of path
   * - SRAM reads
     - setup SS
     - 344.0
     - ``u_recorder.banks[0].capture_bank.memory/rd_out[16]``
     - ``u_recorder.cap_rd_data[16]$_SDFFE_PP0P_/D``
     - SRAM access time 240 ps, then 198 ps over 3 cells
   * - SRAM reads
     - hold SS
     - 157.4
     - ``u_profile_store.memory.memory/rd_out[48]``
     - ``u_drive_fir.staged_slot[0][1][16]$_DFF_P_/D``
     - SRAM access time 196 ps, then 1 ps over 0 cells
   * - SRAM inputs
     - setup SS
     - 158.0
     - ``u_drive_fir.input_profile[0]$_DFF_P_/QN``
     - ``u_profile_store.memory.memory/we_in``
     - buffer chain, 637 ps over 13 cells of which 7 are buffers or inverters
   * - SRAM inputs
     - hold FF
     - 15.0
     - ``g_lane[1].u_lane_rx.port_word[24]$_DFF_P_/QN``
     - ``g_lane[1].u_buffer.memory/wdata_in[24]``
     - hold time 50 ps at the pin, against 80 ps of path
   * - Lane domains
     - setup SS
     - 920.0
     - ``g_lane[1].u_lane_rx.read_pointer_sync.q[5]$_DFF_P_/QN``
     - ``g_lane[1].u_lane_rx.write_pointer[2]$_DFFE_PP_/D``
     - logic depth, 12 cells and 670 ps
   * - Lane domains
     - hold FF
     - 18.5
     - ``g_lane[0].u_lane_rx.port_word[12]$_DFF_P_/QN``
     - ``g_lane[0].u_lane_rx.port_word[13]$_DFF_P_/SI``
     - short path, 0 cells and 36 ps from the clock
   * - Fabric domain
     - setup SS
     - 1657.7
     - ``u_host_reset.timed_pair[1]$_DFF_P_/QN``
     - ``u_ahb_slave.request_wdata[7]$_DFFE_PP_/D``
     - buffer chain, 728 ps over 8 cells of which 5 are buffers or inverters
   * - Fabric domain
     - hold FF
     - 18.5
     - ``u_ahb_slave.u_core_reset_sync.q$_DFF_P_/QN``
     - ``u_ahb_slave.issued$_DFFE_PP_/SI``
     - short path, 0 cells and 34 ps from the clock
   * - Bounded crossings (700 ps)
     - setup SS
     - 287.8
     - ``u_core_reset.timed_pair[1]$_DFF_P_/QN``
     - ``g_lane[3].u_lane_rx.core_reset_sync.capture$_DFF_P_/D``
     - buffer chain, 364 ps over 5 cells of which 5 are buffers or inverters
   * - Sequencer inputs
     - setup SS
     - 276.2
     - ``seq_data[19]``
     - ``u_drive_fir.input_data[19]$_DFF_P_/D``
     - port budget, 320 ps outside and 194 ps over 5 cells inside
   * - Sequencer inputs
     - hold FF
     - 25.1
     - ``seq_data[44]``
     - ``u_drive_fir.input_data[44]$_DFF_P_/D``
     - port hold against 0 ps outside, 62 ps over 4 cells inside
   * - DAC outputs
     - setup SS
     - 296.9
     - ``u_drive_fir.dac_data[31]$_SDFF_PP0_/QN``
     - ``dac_data[31]``
     - port budget, 355 ps outside and 212 ps inside
   * - DAC outputs
     - hold FF
     - 61.8
     - ``u_drive_fir.dac_data[23]$_SDFF_PP0_/QN``
     - ``dac_data[23]``
     - port hold against 0 ps outside, 70 ps over 2 cells inside
   * - Lane data inputs
     - setup SS
     - 706.1
     - ``rx_data0[21]``
     - ``g_lane[0].u_lane_rx.port_word[21]$_DFF_P_/D``
     - port budget, 800 ps outside and 276 ps over 8 cells inside
   * - Lane data inputs
     - hold FF
     - 32.4
     - ``rx_data2[1]``
     - ``g_lane[2].u_lane_rx.port_word[1]$_DFF_P_/D``
     - port hold against 0 ps outside, 87 ps over 6 cells inside
   * - AHB inputs
     - setup SS
     - 715.8
     - ``hready``
     - ``u_ahb_slave.hresp$_DFFE_PP_/D``
     - port budget, 1375 ps outside and 295 ps over 7 cells inside
   * - AHB inputs
     - hold FF
     - 17.3
     - ``hwdata[6]``
     - ``u_ahb_slave.request_wdata[6]$_DFFE_PP_/D``
     - port hold against 0 ps outside, 33 ps over 2 cells inside
   * - AHB outputs
     - setup SS
     - 844.9
     - ``u_ahb_slave.hresp$_DFFE_PP_/QN``
     - ``hresp``
     - port budget, 1375 ps outside and 205 ps inside
   * - AHB outputs
     - hold FF
     - 53.8
     - ``u_ahb_slave.hrdata[20]$_DFFE_PP_/QN``
     - ``hrdata[20]``
     - port hold against 0 ps outside, 62 ps over 2 cells inside

Power
-----

``make power-split`` splits the sign-off run's per-instance power at TT.
The sign-off's total adds the specification's SRAM powers for the IR
analysis (43.0 mW) to the 70.5 mW that it computes from the Liberty views,
in which the SRAMs' own views already give 47.2 mW. The integration notes
had put about 90 mW of 113 mW in the SRAMs, which counted both; they now
give the split.

.. list-table::
   :header-rows: 1

   * - Part
     - Instances
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
   * - SRAMs
     - 13
     - 45.46
     - 0.04
     - 1.68
     - 47.18
   * - clock trees
     - 399
     - 1.39
     - 2.40
     - 0.00
     - 3.79
   * - registers
     - 6,575
     - 8.51
     - 1.04
     - 0.00
     - 9.55
   * - other logic
     - 354,482
     - 4.09
     - 5.83
     - 0.09
     - 10.00
   * - all
     - 361,469
     - 59.45
     - 9.30
     - 1.76
     - 70.52

What was not checked
--------------------

The sign-off's DRC deck ran on 60 of the die's 299 windows. The project's
margin and model scripts time ``shift`` mode without the 1,458 registers
behind clock gates whose test enable is held at 1, which the sign-off
times.
