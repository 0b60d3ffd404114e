First whole sign-off
====================

The layout of commit e23095e (TAPS = 4) was built with ``make finish`` and
judged by a whole run of the sign-off command with ``--record``, followed by
the project's own checks. ``make signoff`` was then run from a clean clone
of commit 8769356, whose flow files are those of e23095e and whose bench has
the added ``lane_faults`` run. It rebuilt the layout to the same database,
and the sign-off command and every project check passed again with the same
figures (29 checks passed, with ``record`` against ``runs/signoff.csv``).
The first run ended::

   SIGNOFF PASS flycatcher_dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... setup_slack_ns=0.022393 hold_slack_ns=0.009529 power_mw=112.86 cell_area_um2=6959.6 ...

A run on the same layout before the clock tree was retargeted had passed
every check too, but the project's insertion check failed on it::

   check_insertion: core_clk 6213 sinks, insertion 327.2 to 350.4 ps, mean 339.3 ps, window 300 to 350 ps
   check_insertion: FAIL g_lane[0].u_lane_read.lane_backlog$_SDFF_PP0_/CLK at 350.3 ps

The tree was aimed 3 ps below the 325 ps mean on the placement estimate, and
the routed, extracted tree read about 10 ps later than that estimate. The
farthest sinks, the read sides of the west-edge elastic buffers, went over
the window. The tree now aims 12 ps low, which drops one root pad of 23 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - core_clk insertion at SS (ps)
     - 327.2 to 350.4
     - 308.6 to 330.7
   * - Mean insertion (ps)
     - 339.3
     - 320.4
   * - Setup slack, func, SS (ps)
     - +21.7
     - +22.4
   * - Hold slack, FF (ps)
     - +8.6
     - +9.5

Project checks on the final layout, from ``make signoff-scripts``,
``make scan-check`` and ``make xcheck`` on the routed netlist::

   check_skew: sinks_func_slow.tsv      core_clk     6213     308.6     330.7    22.1
   check_gray: g_lane[2].u_lane_rx.read_pointer_sync.capture (core_clk to rx_clk2) 6 bits, latest 146.3 ps, skew 32.3 ps
   check_cells: 48108 standard cells, 10048 SLVT (20.9%, limit 25%)
   check_cells: utilization 53.4% at the floorplan, target 53 +- 1%
   SCAN PASS
   XCHECK PASS

The Gray line is the worst of the eight buses. The clock-slew check found
no clock-path slew limit in the constraints, so it judged nothing. The
power and IR figures rest on the SRAMs' abstract views and the powers
given in the specification, so they are estimates. The sign-off DRC deck
ran on 60 of the die's 299 windows.

The worst setup path at SS runs inside the lane read side, from the
synchronized write pointer through its Gray decode and the held-word count
into the flush counter (``g_lane[0].u_lane_read.write_pointer_sync.q[4]`` to
``flush_left[5]``, 0.818 ns of data path, +22.4 ps). Registering the held
count would relieve it if a later change costs slack there.

Global routing ended with one gcell edge one track over its adjusted
capacity and free tracks beside it, and detailed routing left no violation.
The layout picture in ``doc/layout.png`` is from this layout.
