Releases 1.0 and 1.1 rebuilt from the release patch
===================================================

Once ``rtl/`` and ``tb/`` held release 1.2, make rebuilt the earlier
releases from committed files alone. ``releases/release_1.0.patch`` turns
``rtl/``, ``tb/``, ``constraints/`` and ``models/`` of the checkout back into
release 1.0 in ``build/release_1.0/src``, and ``eco/rtl.patch`` and
``eco/tb.patch`` turn that into release 1.1 in ``build/release_1.1/src``.
Each copy is held to its release's file list, which also names the layout
scripts that the release was built by. The configurations of both releases
now read those folders and ``views/1.0/`` and ``views/1.1/``.

Rebuilt layouts
---------------

The rebuilt release 1.0 layout came out with a DEF byte for byte equal to
that of the earlier build from the release 1.0 RTL. Its GDS differs only in
the dates that the stream writer puts into each structure, and its SPEF only
in its date line. The release 1.1 ECO layout, its edited synthesis and its
11 text views came out equal to those committed, and the 11 views of release
1.0 equal those in ``views/1.0/``.

Release 1.0
-----------

``make signoff-1.0`` on the working checkout at commit 22f5f73 rebuilt the
release 1.0 layout in ``build/release_1.0``, wrote its views, ran
``signoff/flycatcher_dpd.toml`` and then every project check of release 1.0
on that layout, in 34 minutes. It ended::

   PASS  crossings    9 of 9 items passed, 123 s
   PASS  equiv        6 of 6 items passed, 152 s
   PASS  bench        15 of 15 items passed, 177 s
   PASS  gatesim      14 of 14 items passed, 537 s
   PASS  mutants      2 of 2 items passed, 562 s
   PASS  drc          3 of 3 items passed, 582 s
   PASS  rtl          7 of 7 items passed, 931 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS flycatcher_dpd: 30 passed; not applicable: frozen, antenna, levels, faults

and the project checks::

   check_insertion: core_clk 6213 sinks, insertion 313.7 to 335.8 ps, mean 320.0 ps, window 300 to 350 ps
   check_skew: PASS
   check_gray: PASS
   check_clock_slew: PASS
   check_cells: 49533 standard cells, 9831 SLVT (19.8%, limit 25%)
   compare_model: PASS
   power_split: all           361469 instances,    70.52 mW
   XCHECK PASS    (RTL, then final netlist)
   SCAN PASS
   scan-check: passed, 16 chain shifts

The figures equal those recorded for release 1.0 in ``runs/signoff.csv``.
An earlier attempt at the same command stopped in its timing ECO stage,
because a change to the checkout's make files replaced the release 1.0 copy
while the run was using it. The copy now ignores documents, records and
views, and the run above was started anew.

Release 1.1
-----------

``make signoff-1.1`` on the working checkout, started at commit 4c2df21,
rebuilt the release 1.1 sources, applied the ECO stage to the rebuilt
release 1.0 database in ``build/release_1.1``, wrote the edited synthesis
and the views, ran ``signoff/host_bus_eco.toml`` and then every project
check of release 1.1 on the ECO layout, in 47 minutes. Its project checks
ran after commits 8fcf73f and 1a916be had changed the port timing script
and ``make signoff`` of release 1.2, and neither changes a check of release
1.1. It ended::

   PASS  crossings    10 of 10 items passed, 105 s
   PASS  bench        16 of 16 items passed, 132 s
   PASS  equiv        6 of 6 items passed, 135 s
   PASS  frozen       6 of 6 items passed, 174 s
   PASS  gatesim      16 of 16 items passed, 466 s
   PASS  mutants      2 of 2 items passed, 519 s
   PASS  drc          3 of 3 items passed, 528 s
   PASS  rtl          7 of 7 items passed, 1845 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS host_bus_eco: 31 passed; not applicable: antenna, levels, faults

and the project checks::

   check_insertion: core_clk 6213 sinks, insertion 313.7 to 335.8 ps, mean 320.0 ps, window 300 to 350 ps
   check_skew: PASS
   check_gray: PASS
   check_clock_slew: PASS
   check_cells: 49540 standard cells, 9831 SLVT (19.8%, limit 25%)
   compare_model: PASS
   power_split: all           361450 instances,    70.52 mW
   margins: every class meets the setup floor of 33.1 ps
   margins: every class meets the hold floor of 15.0 ps
   XCHECK PASS    (patched RTL, then ECO netlist, hready looped)
   SCAN PASS
   scan-check: passed, 16 chain shifts

The frozen check still starts from the release 1.0 layout, now the one
rebuilt in ``build/release_1.0``. The open equivalence item of release 1.1
stays in ``tb/pending``, keyed as release 1.1's.

Releases 1.0, 1.1 and 1.2 on the release 1.3 checkout
====================================================

Release 1.3 moved ``rtl/``, ``flow/`` and the checks on, so release 1.2 is
now rebuilt like the earlier ones. ``releases/release_1.2.patch`` turns the
checkout back into release 1.2 in ``build/release_1.2/src`` (``rtl/``,
``tb/``, ``constraints/``, ``models/``, ``flow/``, ``scripts/``, ``tests/``,
``model/``, ``eco/`` and the ``Makefile``), and ``releases/release_1.0.patch``
turns that copy into release 1.0. ``signoff/release_1.2.toml`` was
re-pointed once to ``build/release_1.2`` and ``views/1.2/``. The rebuilt
release 1.2 DEF equals that of the clean-clone release run of f429ae8 byte
for byte, and its 11 views equal those in ``views/1.2/``.

A clean clone of commit 62f4c2c, with the release patch written again by
``make release-patch RELEASE_FROM=HEAD``, ran ``make signoff-1.2``, ``make
signoff-1.1`` and ``make signoff-1.0`` once each, one after the other.

.. list-table::
   :header-rows: 1

   * - Release
     - Sign-off verdict
     - Project checks
     - Time
   * - 1.2
     - SIGNOFF PASS release_1.2: 30 passed (record 20 of 20)
     - every check passed but check-model, which misses on ``hwdata[15]``
       hold at SS by the same 14.55 ps as in the release 1.2 record, still
       listed as ``release_1.2_model_hold`` in ``tb/pending``
     - 40 min
   * - 1.1
     - SIGNOFF PASS host_bus_eco: 31 passed
     - every check passed (model comparison, margins with the release 1.1
       floors, four-state check, scan shift)
     - 49 min
   * - 1.0
     - SIGNOFF PASS flycatcher_dpd: 30 passed
     - every check passed
     - 29 min

The sign-off's figures of the three runs were those of the earlier
records: 112.78, 113.52 and 113.52 mW, and 7,101.2, 7,103.5 and 7,102.7 um2
of cells for releases 1.2, 1.1 and 1.0. Release 1.2's timed reset sweep and
hold census in that run gave the recorded figures again (no wrong register,
3,564 hold buffers).
