Release 1.1: host bus ECO
=========================

Release 1.1 lets ``hready`` be tied to the slave's own ``hreadyout`` by a
functional ECO on the routed database of release 1.0. The AHB slave now acts
on the second stage of its ``hresetn`` synchronizer, which the port clears at
once. From the first ``hclk`` edge of ``hresetn`` it raises no request and
loads no payload, a waiting data phase ends with the two-cycle ERROR, and
after three edges the response is forced idle, so ``hreadyout`` is 1 from
the second edge from any power-up state. The interface (Reset of the host
interface) gives the edge counts. The RTL and testbench of release 1.0 stay
as they are, and ``eco/rtl.patch`` and ``eco/tb.patch`` are applied by make
to a copy under ``build/bus_eco/src``.

The change
----------

``flow/bus_eco.tcl`` runs on ``build/final/flycatcher_dpd.odb``, the release
1.0 database that make rebuilds from the frozen scripts. It finds the nets by
query and adds seven RVT cells, each in a run of fillers nearest the cells it
connects to, between the reset synchronizer and the slave's flops.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Cell
     - Type
     - Function
   * - ``bus_eco_released``
     - INVx1
     - released, the inverse of the early reset
   * - ``bus_eco_raise``
     - AND2x2
     - drives the old raise net, so its 17 loads take raise and released
   * - ``bus_eco_unsettled``
     - OR2x2
     - the early reset has not yet lasted three edges
   * - ``bus_eco_no_error_start``
     - NAND3x1
     - no waiting data phase to end with ERROR
   * - ``bus_eco_error_cause``
     - OR2x2
     - ``hresp`` or unsettled
   * - ``bus_eco_hreadyout_next``
     - AO32x1
     - ``hreadyout``'s next state, early-reset arm or the old one
   * - ``bus_eco_hresp_next``
     - AO322x2
     - ``hresp``'s next state, early-reset arm or the old one

The frozen check of the release 1.1 configuration, against the release 1.0
DEF, reads these figures.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Figure
     - Value
     - Goal
   * - cells_added
     - 7
     - at most 7
   * - cells_removed, cells_resized, cells_moved
     - 0
     - 0
   * - nets_rerouted
     - 18
     - at most 18

Ports, pins, pin order, outline, placement and the clock tree are unchanged.
The 18 rerouted nets are the seven new ones and the eleven whose pins
changed: ``_00033_``, ``_00034_``, ``_06480_``, ``_33363_``, ``_33367_``
(raise), ``_33751_`` (take), ``_33752_``, ``_39446_`` (early reset),
``_48933_`` and ``_48939_`` (the old next states) and ``net3986``. Each is
rerouted whole, including the older long nets of take and raise.

The frozen check leaves fill out of its counts, so the fillers can be
neither figures nor exceptions there (a listed name that matches no change
fails the check). The ECO removed 29 fillers, ``FILLER_19_1984``,
``_19_1986``, ``_19_1988``, ``_20_1951`` to ``_20_1965`` (every second
number), ``_21_1980`` to ``_21_1998`` (every second number), ``_25_1949``,
``_25_1951``, ``_26_1962`` to ``_26_1966`` and ``_27_1960`` to ``_27_1964``
(every second number), and added ``BUS_ECO_FILLER_20_1951``, ``_21_1999``
and ``_25_1952`` in what was left of cut ones. No other cell moved, and the
script fails if one does.

Equivalence
-----------

No tool computes the patch, so it was proved. A resynthesis of the patched
RTL could not be proved against the layout. The patch removes the unknown
power-up value of ``hreadyout``, which in release 1.0 made synthesis rebuild
much of the logic with the equal arms of its choices, so the resynthesis
came out with other forms of the drive FIR products.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Reference netlist for the sign-off's equiv
     - Result
   * - Patched RTL synthesized with the release settings and
       ``-like`` the release 1.0 choices (90 of 122 operators alike)
     - 594 of 6,575 registers undecided after 1,962 s (592 of the drive FIR
       products, 2 of the trainer's square)
   * - The same with equal arms throughout (112 of 124 alike)
     - 2 registers undecided (``u_regs.access_address[1:0]``)
   * - Release 1.0 synthesis with the same edit
       (``flow/bus_eco_netlist.tcl``)
     - PASS, 6 of 6 items in 50 s

The release 1.1 configuration therefore takes the edited release 1.0
synthesis as its synthesized netlist. That netlist is tied to the patched
RTL by the sign-off's own rtl check, which compares the ECO layout's netlist
with the patched RTL register by register and passes as in release 1.0 (988
of 21,694 compare points, in the trainer's products, rest on random cycles
there, so it is not a full proof),
and by the testbench's gate simulation of both netlists. The project's own
proof of the edited synthesis against the patched RTL (``make
eco-equivalence``) ended INCONCLUSIVE after about 10 minutes in each run,
with the release 1.0 hints and with those of the resynthesis, so it is not a
passing check, and it stands in ``tb/pending``.

Testbench
---------

The patched testbench has eight runs. The new run ``host_loop`` ties
``hready`` to ``hreadyout`` and covers the findings R19 to R23 of the design
review. Every run also gets a monitor of the edge rules while ``hresetn`` is
low and a watchdog that fails on ``hreadyout`` held low for 16 cycles.

Seven expectations of release 1.0's runs change with the specification,
because a transfer that release 1.0 held over ``hresetn`` and served now gets
ERROR at the first two edges. This is a change of specified behaviour, and
every other check of those runs is kept.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - Release 1.0 expected
     - Release 1.1 expects
   * - resets: first read after ``hresetn`` in traffic
     - OKAY
     - the edge rules; IRQ_ENABLE read again on ERROR
   * - resets: reads cut by ``hresetn`` (72 cases)
     - OKAY
     - the edge rules; all 72 get ERROR at edge 1 or 2
   * - resets: read after ``hresetn`` with ``scan_mode`` 0
     - OKAY, 2 cycles saved by scan mode
     - ERROR at edge 2, and a read at edge 3 saves 1 cycle
   * - host_errors: write held over ``hresetn``
     - OKAY, IRQ_ENABLE written
     - ERROR, IRQ_ENABLE unchanged
   * - host_errors: read in the first cycle after ``hresetn``
     - OKAY
     - the edge rules
   * - host_errors: writes after ``hresetn`` at 4 offsets
     - OKAY each
     - the edge rules; the last served write stands
   * - host_errors: ID read after responses cut by ``hresetn``
     - read at once
     - read 3 edges later, outside edges 1 and 2

The looped power-up fails on the release 1.0 RTL, as it should. ``make
eco-bench-fails`` builds the patched testbench against ``rtl/`` of the
checkout and ended::

   host_loop      FAIL      15 ms
   host_loop: hreadyout 0, hresp 0, irq 0 after edge 2 of hresetn low, expected hreadyout 1 from edge 2, ...
   host_loop: hreadyout stuck at 0 for 16 hclk cycles
   eco-bench-fails: the looped run found hreadyout stuck on the release 1.0 RTL

The four-state reset check with ``+ready_loop`` on the release 1.0 RTL ended
with 1,435 unknown host samples and 13 access faults, and on the patched RTL
with none.

Host-domain slacks
------------------

``make eco-margins`` read the ECO layout with the sign-off run's parasitics,
and ``build/checks/margins.rst`` gives those of release 1.0. Slacks are in
ps, in the functional mode. Every other class is unchanged, and every class
stays at or above the floors of +33.1 ps setup and +15.0 ps hold.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Class
     - Check
     - Release 1.0
     - Release 1.1
   * - AHB inputs
     - setup SS
     - 715.8
     - 620.1
   * - AHB inputs
     - hold FF
     - 17.3
     - 17.3
   * - AHB outputs
     - setup SS
     - 844.9
     - 821.8
   * - Fabric domain
     - setup SS
     - 1,657.7
     - 1,629.6
   * - Fabric domain
     - hold FF
     - 18.5
     - 18.5
   * - Bounded crossings (700 ps)
     - setup SS
     - 287.8
     - 81.9

The bounded crossings fell most, because the path from ``hresetn`` now
runs through the synchronizer's clear, the raise gate and the payload's
buffer tree to ``u_ahb_slave.request_wdata[7]``. It still meets the 700 ps
bound by 81.9 ps, and that bound is the window that the interface states.
No hold buffer was needed.

Checks on the ECO layout
------------------------

The sign-off run of ``signoff/host_bus_eco.toml`` (``make eco-signoff-run``)
ended::

   PASS  crossings    10 of 10 items passed, 114 s
   PASS  equiv        6 of 6 items passed, 133 s
   PASS  bench        16 of 16 items passed, 138 s
   PASS  coverage     5 of 5 items passed, 145 s
   PASS  slack        42 of 42 items passed, 172 s
   PASS  frozen       6 of 6 items passed, 181 s
   PASS  gatesim      16 of 16 items passed, 534 s
   PASS  mutants      2 of 2 items passed, 581 s
   PASS  drc          3 of 3 items passed, 597 s
   PASS  rtl          7 of 7 items passed, 1892 s
   PASS  goals        10 of 10 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   figures: ... setup_slack_ns=0.033096 hold_slack_ns=0.015011 ... power_mw=113.52 ...
   SIGNOFF FAIL host_bus_eco (not signed off): 29 passed; failed: rebuilt, record

The two items that failed were bookkeeping of that first run. The views of
release 1.1 were committed only after it had read ``views/1.1/``, and
``runs/signoff.csv`` held no figures of this configuration yet. The
recorded run below judged both.

Once the views were committed, ``signoff run signoff/host_bus_eco.toml
--record`` judged the same layout again and wrote this configuration's
figures into ``runs/signoff.csv``. It ended::

   PASS  rebuilt      11 of 11 items passed, 2 s
   PASS  crossings    10 of 10 items passed, 123 s
   PASS  equiv        6 of 6 items passed, 147 s
   PASS  frozen       6 of 6 items passed, 184 s
   PASS  coverage     6 of 6 items passed, 185 s
   PASS  rtl          7 of 7 items passed, 1784 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS host_bus_eco: 30 passed; not applicable: antenna, levels, faults, record

The project's checks on the ECO layout (``make eco-signoff-scripts
eco-check-model eco-power-split eco-margins eco-xcheck eco-scan-check``)
all passed::

   check_insertion: core_clk 6213 sinks, insertion 313.7 to 335.8 ps, mean 320.0 ps, window 300 to 350 ps
   check_skew: sinks_func_slow.tsv      core_clk     6213     313.7     335.8    22.2
   check_gray: PASS
   check_clock_slew: PASS
   check_cells: 49540 standard cells, 9831 SLVT (19.8%, limit 25%)
   compare_model: func_fast: worst setup difference -0.55 ps at htrans[1]
   compare_model: func_slow: worst setup difference -1.19 ps at hready
   compare_model: PASS
   power_split: all           361450 instances,    70.52 mW
   margins: every class meets the setup floor of 33.1 ps
   margins: every class meets the hold floor of 15.0 ps
   XCHECK PASS    (patched RTL, hready looped)
   XCHECK PASS    (ECO netlist, hready looped)
   SCAN PASS
   scan-check: passed, 16 chain shifts

The release 1.0 configuration was run whole once on the rebuilt release 1.0
layout, in this checkout (``make signoff-1.0``), and ended::

   PASS  rebuilt      11 of 11 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 133 s
   PASS  rtl          7 of 7 items passed, 946 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS flycatcher_dpd: 30 passed; not applicable: frozen, antenna, levels, faults

and every project check passed on that layout as well.

What failed or was not run
--------------------------

* A resynthesis of the patched RTL could not be proved against the layout,
  and ``make eco-equivalence`` ends INCONCLUSIVE (Equivalence, above).
* The frozen check cannot list the removed fillers, since it does not count
  fill.
* ``make bench-fails`` does not build in the patched copy, since its
  synchronizer without the scan bypass (``tests/cases/bench_bad``) lacks the
  two new outputs. It still runs on release 1.0.
* The case of R23 with ``core_rst_n`` already high at power-up is not
  tested. A ``request`` flop that powers up set reaches the core until the
  third edge of ``hresetn``, so the interface asks for ``core_rst_n`` low
  at power-up until then.
* The ``settled`` term, which forces the response idle after three edges of
  the early reset, changes behaviour only from power-up states that the
  specification leaves open, so no two-state test can tell it from its
  absence. It is there to clear an unknown state in four-state simulation,
  and no run was made without it to show that.
* Zero-delay simulation treats an ``hresetn`` change inside the 700 ps
  window always the same way, so only one side of the window is exercised.
* The branch of ``regs`` that the ECO made unreachable is excluded from
  coverage with its reason.
