Release 1.0 run
===============

Release 1.0 was made from a clean clone of commit 946b933. In it, ``make
signoff SIGNOFF_FLAGS=--record`` ran the whole flow from synthesis to GDS,
the views, the sign-off command and every project check, and
``signoff run signoff/flycatcher_dpd.toml --release`` then judged the same
layout against the release bars. Both ended SIGNOFF PASS. The flow rebuilt
the closing layout exactly (its final DEF equals that of the working build
byte for byte), ``--record`` left ``runs/signoff.csv`` unchanged, and the
margins and power tables equal those of ``runs/closing_signoff.rst``.

``make signoff`` ended::

   PASS  rebuilt      11 of 11 items passed, 2 s
   SIGNOFF PASS flycatcher_dpd: 29 passed; not applicable: frozen, antenna, levels, faults, record
   check_insertion: core_clk 6213 sinks, insertion 313.7 to 335.8 ps, mean 320.0 ps, window 300 to 350 ps
   check_skew: PASS
   check_gray: PASS
   check_clock_slew: PASS
   check_cells: PASS
   compare_model: PASS
   power_split: all           361469 instances,    70.52 mW
   margins: wrote build/checks/margins.rst
   XCHECK PASS
   XCHECK PASS
   SCAN PASS
   scan-check: passed, 16 chain shifts

The release run ended::

   PASS  rebuilt      11 of 11 items passed, 2 s
   PASS  slack        42 of 42 items passed, 204 s
   PASS  gatesim      14 of 14 items passed, 565 s
   PASS  rtl          7 of 7 items passed, 931 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... die_area_um2=28060 ... setup_slack_ns=0.033096 hold_slack_ns=0.015011 ...
   SIGNOFF PASS flycatcher_dpd: 30 passed; not applicable: frozen, antenna, levels, faults

No item was open and ``signoff/pending`` does not exist. ``make ci`` on
another clean clone of 946b933, with an empty home folder, passed its three
steps (sign-off groups, flow to placement with its checks and the
equivalence proof, and the early sign-off) in about 7 minutes.
