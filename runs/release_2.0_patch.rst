Release 2.0 rebuilt from its patch
==================================

Before the checkout moves on to release 2.1, release 2.0 is kept like the
earlier releases. ``releases/release_2.0.patch`` turns a copy of the
checkout into the sources of the release commit 1dd5452 in
``build/release_2.0/src``, and ``releases/release_1.3.patch`` now turns
that copy into the sources of fc7265d, so only the release 2.0 patch
changes with the checkout. The copy is held to
``releases/release_2.0.sha256``, which also lists ``tools/synth.tcl``,
``tools/synth_like.tcl``, ``tools/eqcheck.yaml``,
``tools/repair_timing.tcl`` and ``tools/view_timing.tcl`` as release 2.0
was built with them. ``signoff/release_2.0.toml`` now reads the copy
through ``releases/release_2.0.json``, the layout in ``build/release_2.0``
and the views in ``views/2.0``. Its three hazard faults are planted in the
copy's RTL with the copy's own case patches, because the bench of this
configuration reads the copy and would not see a patch of ``rtl/``.

At commit 5cc7a12 the release 2.0 patch changes only the ``Makefile`` (the
release 2.0 steps of CI) and ``scripts/release_patch.sh``, and the release
1.3 patch has the same 30 files as before.

Layout
------

``make release-2.0-finish LAYOUT_THREADS=4 SYNTH_THREADS=4`` ran at commit
5cc7a12 in an empty build folder, in 5.6 minutes (synthesis 17 s, placement
20 s, clock trees 96 s, routing 35 s, ECO 120 s, final 46 s). The final DEF
equals that of the release run::

   4527a8553bbcf978a0359b308ec150f7  build/release_2.0/synth/flycatcher_dpd.v
   dff606ffc1c2036eab9a65f31c096989  build/release_2.0/place/placed.def
   a9b28914ca40c22dd7f4568a62a6936f  build/release_2.0/route/routed.def
   813c45fbdb3cffd7ccec7955d62e005a  build/release_2.0/final/flycatcher_dpd.def

``make release-2.0-views`` wrote the 11 text views in 88 s, each byte for
byte equal to its file in ``views/2.0``, and ``signoff run
signoff/release_2.0.toml --only rebuilt`` passed 11 of 11 items.

``make release-1.3-finish LAYOUT_THREADS=4 SYNTH_THREADS=4``, now from the
release 2.0 copy, rebuilt release 1.3 in 3.5 minutes with the four stage
results recorded in ``release_1.3_patch.rst``, final DEF
``5ce779a249521de9dcc715ed346263bf``.

Checks run
----------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Run
     - Result
   * - ``make ci-2.0`` (lock and design on the copy)
     - PASS, 22 s. With the bench added it passed 19 of 19 items in 96 s.
   * - ``make ci-1.3``, ``make ci-1.2``, ``make ci-1.0``, ``make ci-1.1``
     - PASS each, 94 s, 61 s, 50 s and 59 s
   * - ``make release-patch-fails``
     - PASS, each of the 2.0, 1.3, 1.2 and 1.0 copies refused with a line
       added to ``constraints/crossings.sdc``, and each with a changed line
       that its patch needs (one hunk failed)
   * - ``signoff run signoff/release_2.0.toml --only faults``
     - PASS, 3 of 3 in 188 s, each hazard caught by the workload run
   * - ``signoff run signoff/release_2.0.toml --only size,placement,sdc``
     - PASS, 45,043 synthesized cells and 7,466 um2 of cells, as recorded,
       in 8.1 minutes

The bench is left out of ``ci-2.0`` while the release 2.0 patch changes no
file of ``rtl/``, ``tb/`` or ``models/``, because ``ci-signoff`` then runs
the same bench on the same sources. The target adds it as soon as the patch
touches one of those folders.

Not run: ``make signoff-2.0`` and any other whole sign-off of release 2.0
or of the earlier releases from this commit, and ``make ci`` as a whole.
The sign-off figures of this layout are therefore those of the release run
in ``release_2.0.rst``, whose DEF it equals.
