Release 1.3 rebuilt from its patch
==================================

Once the checkout became release 2.0, release 1.3 was rebuilt like the
earlier releases. ``releases/release_1.3.patch`` turns a copy of the
checkout into the sources of commit fc7265d in ``build/release_1.3/src``,
and ``releases/release_1.2.patch`` now turns that copy into release 1.2, so
only the release 1.3 patch changes with the checkout. The copy is held to
``releases/release_1.3.sha256``, which also lists ``tools/synth.tcl``,
``tools/synth_like.tcl``, ``tools/eqcheck.yaml``,
``tools/repair_timing.tcl`` and ``tools/view_timing.tcl`` as release 1.3 was
built with them. ``signoff/release_1.3.toml`` now reads the copy through
``releases/release_1.3.json``, the layout in ``build/release_1.3`` and the
views in ``views/1.3``, and gives its functional mode the 1.125 GHz grade,
since the checkout exports ``SPEED_GRADE=1g25``.

Layout
------

``make release-1.3-finish LAYOUT_THREADS=4 SYNTH_THREADS=4`` ran at commit
fc92000, held to four cores, in 4.9 minutes of stages (synthesis 10 s,
placement 28 s, clock trees 124 s, routing 39 s, ECO 49 s, final 41 s).
Every stage's result equals the one recorded for release 1.3 in
``trial_1g25.rst``::

   8a4cc1ad885eaee87015fdb9d2164ac6  build/release_1.3/synth/flycatcher_dpd.v
   f22817ab2ad5c90315320f1158005988  build/release_1.3/place/placed.def
   1fc3a2ea8748cbde891736f8c5df2e02  build/release_1.3/route/routed.def
   5ce779a249521de9dcc715ed346263bf  build/release_1.3/final/flycatcher_dpd.def

``make release-1.3-views`` at commit b2c6683 found every stage unchanged
and wrote the 11 text views, each byte for byte equal to its file in
``views/1.3``. ``signoff run signoff/release_1.3.toml --only rebuilt``
passed 11 of 11 items on them.

Checks run
----------

The first four runs were made in a clean clone of commit fc92000, and the
release 2.0 bench in one of commit b2c6683.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Run
     - Result
   * - ``make ci-1.3`` (lock, design and bench on the copy)
     - PASS, 19 of 19 bench items at 0.888889 ns, drive latency 9 cycles,
       87 s
   * - ``make ci-1.2``, ``make ci-1.0``, ``make ci-1.1``
     - PASS each, 76 s, 58 s and 55 s, the release 1.2 copy now made from
       the release 1.3 copy
   * - ``make release-patch-fails``
     - PASS, each of the 1.3, 1.2 and 1.0 copies refused with a changed
       line that its patch needs (one hunk failed) and with a line added to
       ``constraints/crossings.sdc``, which the list check named
   * - ``signoff run signoff/release_2.0.toml --only lock,design,bench``
     - PASS, 19 of 19 bench items at 0.8 ns, drive latency 10 cycles

A first ``make release-1.3-views`` in a clone of commit fa0dddf was refused
by the list check, because commits dd28bf3 to fa0dddf had moved the latency
cases and added ``tb/cases.mk`` after the patch was written. The patch was
written again (b2c6683) and the copy then passed. Until then the refused
copy had replaced ``build/release_1.3/src``, which every later copy
restores, while the built stages stayed in place.

Continuous integration
----------------------

A clean clone of commit 2517631, with an empty home folder and held to
eight cores, ran ``.ci/run`` once, which ended ``7 passed, 3 failed`` in
12.6 minutes. The three failures come from release 2.0 work in progress or
from the grade's period, not from the release steps:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Step
     - Result
   * - ``ci-signoff``
     - PASS on ``signoff/release_2.0.toml``: lock, design, bench (19 of 19),
       coverage, and mutants in 204 s
   * - ``ci-bench``
     - FAIL. The 11 runs, the enable check's three failing slaves, the
       latency cases and the hazard cases passed, but
       ``response-check-fails`` did not: at 0.8 ns the looped run on the
       lone-ERROR slave passes. The same binary at 0.888889 ns fails with
       ``host_loop: second ERROR cycle after hreadyout 0, hresp 0``, so at
       the grade's period the looped run no longer reaches the fault.
   * - ``ci-gates``
     - FAIL. The gate check's register group check fails the workload,
       ``train_line`` and ``host_errors`` runs with
       ``u_trainer.first_square changed without a load at the edge`` on the
       trainer RTL in progress, whose load edges are not yet those that the
       check holds it to.
   * - ``ci-flow``
     - FAIL at the floorplan check, ``utilization 56.49% is over 54%`` (the
       new flops). A run with ``make -k ci-flow`` afterwards found the other
       checks and their failing cases passing and the placed netlist proved
       equal to the RTL, in 51 s on the built stages.
   * - ``early``, ``release-patch-fails``, ``ci-1.3``, ``ci-1.2``,
       ``ci-1.0``, ``ci-1.1``
     - PASS each

With the rest of ``ci-flow`` the whole run would take about 13.5 minutes.

Not run: ``make signoff-1.3`` and any whole sign-off of release 1.3 or
release 2.0. The sign-off figures of this layout are therefore those of the
release 1.3 records, whose DEF it equals.

Sign-off from the release 2.0 checkout
--------------------------------------

A clean clone of commit c3395a4, run with an empty environment and home
folder and ``LAYOUT_THREADS=6 SYNTH_THREADS=6``, ran ``make signoff-1.3`` in
43.5 minutes. It built the copy and its layout from the patch, and the
final DEF equals release 1.3's (``5ce779a249521de9dcc715ed346263bf``). The
sign-off ended::

   SIGNOFF PASS release_1.3: 30 passed; not applicable: frozen, antenna, levels, faults

with the record's 20 items within 2% of ``runs/signoff.csv`` (setup
+42.1 ps, hold +18.5 ps, 78.03 mW, 6,536.5 um2, drive latency 9 cycles),
and the run ended ``signoff-1.3: every check passed`` after the release 1.3
project checks in the copy: the synthesis proof, insertion, skew, Gray
buses, clock slew and cells, the model comparison, the power split, the
margins with their floors, both looped unknown-value runs, the scan shift
on the routed netlist, both timed sweeps, the hold buffer census and the
gate check on the netlist.
