Release 1.2 run
===============

Release 1.2 was made from a clean clone of commit f429ae8. In it, ``make
signoff SIGNOFF_FLAGS=--release`` synthesized the frozen RTL, built the
layout with the frozen floorplan and stage scripts, wrote the views, ran the
sign-off command on ``signoff/release_1.2.toml`` with the release bars and
then every project check on the final layout. It took 36.5 minutes.

The final DEF and the synthesized netlist came out byte for byte equal to
those of the recorded run at commit 4c2df21, and the hold-buffer report to
the one committed in ``runs/``. The run left the checkout unchanged.

The sign-off run ended::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      11 of 11 items passed, 1 s
   PASS  crossings    10 of 10 items passed, 100 s
   PASS  equiv        6 of 6 items passed, 163 s
   PASS  bench        19 of 19 items passed, 163 s
   PASS  slack        42 of 42 items passed, 175 s
   PASS  coverage     6 of 6 items passed, 200 s
   PASS  lvs          7 of 7 items passed, 228 s
   PASS  gatesim      22 of 22 items passed, 483 s
   PASS  drc          3 of 3 items passed, 491 s
   PASS  mutants      2 of 2 items passed, 507 s
   PASS  ir           2 of 2 items passed, 591 s
   PASS  rtl          7 of 7 items passed, 890 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS release_1.2: 30 passed; not applicable: frozen, antenna, levels, faults

and the project's checks::

   make equivalence-synth: passed     (synthesis against the RTL; the checker's line is quoted in tools/log_excerpts.rst)
   check_insertion: core_clk 6213 sinks, insertion 316.3 to 336.2 ps, mean 324.2 ps, window 300 to 350 ps
   check_skew: PASS
   check_gray: PASS
   check_clock_slew: PASS
   check_cells: 49219 standard cells, 8968 SLVT (18.2%, limit 25%)
   compare_model: FAIL func_slow hwdata[15] hold: model 12.09 ps, routed block 26.64 ps, difference -14.55 ps beyond 10.0
   compare_model: FAIL shift_slow hwdata[15] hold: model 12.09 ps, routed block 26.64 ps, difference -14.55 ps beyond 10.0
   power_split: all           361357 instances,    69.78 mW
   margins: Fabric domain, AHB inputs, AHB outputs, Bounded hresetn paths (700 ps) meet the setup floor of 33.1 ps
   margins: Fabric domain, AHB inputs, AHB outputs, Bounded hresetn paths (700 ps) meet the hold floor of 15.0 ps
   XCHECK PASS    (RTL, hready looped)
   XCHECK PASS    (final netlist, hready looped)
   SCAN PASS
   scan-check: passed, 16 chain shifts
   timed-sweep: PASS, 4404 points, no wrong register and no payload inside its window at a request edge
   hold_buffers: wrote build/hold_buffers/hold_buffers.rst
   signoff: FAILED check-model

The margins table also printed that two classes outside the floors read
under them, core register to register setup at +32.8 ps and SRAM input hold
at +14.8 ps, which the floors do not bind.

The one failing check is the model comparison on ``hwdata[15]``, which
``tb/pending`` lists with its cause (``runs/respin_1.2.rst``). The other
open row of ``tb/pending`` belongs to release 1.1. ``signoff/pending`` does
not exist.

A first release run, from commit 1a916be, ended the same way, but its
margins table ran without floors: ``flow/backend.mk`` gives
``MARGIN_FLOORS`` and ``MARGIN_FLOOR_CLASSES`` an empty default with ``?=``
ahead of the Makefile's own defaults. Commit f429ae8 gives the floors of
``make signoff`` names of their own, and the run above is the release run.

``make ci`` on a clean clone of f429ae8, with an empty home folder and
environment, passed 7 of 7 steps in 8.8 minutes,
run beside the release run.
