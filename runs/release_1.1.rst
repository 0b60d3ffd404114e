Release 1.1 run
===============

Release 1.1 was made from a clean clone of commit 2a0ffdf. In it, ``make
signoff SIGNOFF_FLAGS=--release`` rebuilt the release 1.0 layout from the
frozen scripts, applied the host bus ECO, built the edited synthesis and
the views, and ran the sign-off command on ``signoff/host_bus_eco.toml``
with the release bars, then every project check on the ECO layout. The
sign-off run of ``make signoff`` was therefore the release run. It took
45.6 minutes in all.

Both layouts came out byte for byte equal to those of the working build:
the release 1.0 final DEF, the ECO's final DEF and the edited synthesis.
The run left the checkout unchanged, ``runs/signoff.csv`` included.

The sign-off run ended::

   PASS  lock         2 of 2 items passed, 2 s
   PASS  rebuilt      11 of 11 items passed, 2 s
   PASS  crossings    10 of 10 items passed, 111 s
   PASS  equiv        6 of 6 items passed, 128 s
   PASS  bench        16 of 16 items passed, 146 s
   PASS  slack        42 of 42 items passed, 161 s
   PASS  frozen       6 of 6 items passed, 168 s
   PASS  coverage     6 of 6 items passed, 170 s
   PASS  mutants      2 of 2 items passed, 224 s
   PASS  drc          3 of 3 items passed, 536 s
   PASS  gatesim      16 of 16 items passed, 578 s
   PASS  rtl          7 of 7 items passed, 1693 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... cell_area_um2=7103.5 ... power_mw=113.52 period_ns=0.88889 setup_slack_ns=0.033096 ...
   SIGNOFF PASS host_bus_eco: 31 passed; not applicable: antenna, levels, faults

and the project's checks on the ECO layout::

   check_insertion: core_clk 6213 sinks, insertion 313.7 to 335.8 ps, mean 320.0 ps, window 300 to 350 ps
   check_skew: PASS
   check_gray: PASS
   check_clock_slew: PASS
   check_cells: PASS
   compare_model: PASS
   power_split: all           361450 instances,    70.52 mW
   margins: every class meets the setup floor of 33.1 ps
   margins: every class meets the hold floor of 15.0 ps
   XCHECK PASS    (patched RTL, hready looped)
   XCHECK PASS    (ECO netlist, hready looped)
   SCAN PASS
   scan-check: passed, 16 chain shifts

No item was open, and neither ``tb/pending`` nor ``signoff/pending`` existed
at 2a0ffdf. Commit a1f3cd4 then listed the inconclusive ``make
eco-equivalence`` in ``tb/pending`` as a project item. The same clone, moved
to a1f3cd4 with its builds kept (that commit changes no input of them), ran
``signoff run signoff/host_bus_eco.toml --release`` again, which ended
``SIGNOFF PASS host_bus_eco: 31 passed`` in 28.7 minutes, with
``rtl 7 of 7`` and ``record 20 of 20``. As in release 1.0, the rtl check
rests 988 of 21,694 compare points, in the trainer's products, on 20,000
random cycles.
``make ci`` on a clean clone of d4c1e14, with an empty home folder, passed
its four steps (the sign-off groups of release 1.0, the flow to placement
with its checks and proof, the early sign-off, and the sign-off groups of
release 1.1 on the patched copy) in 6 minutes 21 seconds. Later commits add
only records.

Not run in this clone: ``make signoff-1.0`` (run once on the rebuilt layout
in the working checkout, ``runs/host_bus_eco.rst``), ``make eco-bench-fails``
and ``make eco-equivalence``.
