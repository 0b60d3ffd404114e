Release 2.3, peak taps shown once per training, in the metal layers
===================================================================

Release 2.3 adds four peak tap registers to the routed release 2.2
database by connecting spare cells in the metal and via layers, so that
TRAIN_STATUS no longer shows the steps of the search for the largest tap.
Every run below was made on this machine from the commit named, with
``make`` at the pinned thread counts of the flow.

Base layouts rebuilt
--------------------

On a new machine ``make finish`` rebuilt release 2.1 in about 6 minutes
(final DEF ``5e375803847c88a1499269167a5da7c7``) and ``make
release-2.2-layout`` rebuilt the release 2.2 ECO layout in 58 seconds (final
DEF ``5b469c9152fffe27a4406358226dc32e``), both byte for byte.

The fault
---------

The peak registers ``peak0`` and ``peak1`` of release 2.2 are the running
arg-max of the search over the rounded weights, and the register file reads
them straight into TRAIN_STATUS. The testbench run ``+test=peak_taps``
(``eco/2.3/tb.patch``) times one TRAIN_STATUS read onto each core edge from
2 * TAPS + 2 edges before ``busy`` falls to 2 after it, over trainings whose
peak taps differ from the previous ones in both phases. On the release 2.2
RTL it fails at both filter lengths (``make release-2.3-peak-check-fails``)::

   peak_taps: read at edge -6 from the end: TRAIN_STATUS shows peak taps 0 3,
   neither the previous 3 3 nor the new 1 2        (TAPS 4)
   peak_taps: read at edge -1 from the end: TRAIN_STATUS shows peak taps 0 1,
   neither the previous 1 1 nor the new 0 0        (TAPS 2)

Over the whole sweep, 10 timed reads at 4 taps and 4 at 2 taps showed a
pair of neither training. On the release 2.3 RTL the run passes at
both lengths (``make release-2.3-peak-check``), and the whole patched bench
passes with it.

RTL change
----------

``eco/2.3/rtl.patch`` keeps the search in ``peak0`` and ``peak1``, so that the
base netlist's registers keep their names, and adds ``peak_tap0`` and
``peak_tap1``, which load at the last stage of the search. Phase 0 takes
``peak0``, and phase 1 takes ``peak1_next``, the search's next value, since
the last stage is the last tap of phase 1. The output ports of the trainer
are renamed to match.

ECO stage
---------

``make release-2.3-layout`` runs ``eco/2.3/peak_eco.tcl`` on the release 2.2
ECO database, then the finish stage, extraction, the GDS stream and the
picture. The script finds the read pins from the search's QN nets through
their trees of buffers and inverters, by the registers that each pin's cells
reach within 8 levels::

   peak_eco: _052614_/B3 reads peak0_0 (n) for u_regs.read_value\[8\]$_DFFE_PP_
   peak_eco: _052614_/B2 reads peak0_0 (n) for u_regs.read_value\[8\]$_DFFE_PP_
   peak_eco: rebuffer2894/A reads peak0_1 (p) for u_regs.read_value\[9\]$_DFFE_PP_
   peak_eco: _052644_/B3 reads peak1_0 (n) for u_regs.read_value\[10\]$_DFFE_PP_
   peak_eco: _052644_/B2 reads peak1_0 (n) for u_regs.read_value\[10\]$_DFFE_PP_
   peak_eco: rebuffer2897/A reads peak1_1 (p) for u_regs.read_value\[11\]$_DFFE_PP_
   peak_eco: cells added 0, removed 0, moved or resized 0

It uses 37 spares, 4 flops and 33 gates in core groups 14, 15, 21, 27, 33,
41 and 45, and changes the pins of 68 nets, which are the only nets routed
again. The router left no violation, and placement, antennas and wiring
passed the stage's checks. The final DEF is
``1561ad4997ed450c039163e5338a373b``. The mask list against release 2.2
names the same twelve layers as release 2.2's: M2 to M7 and V1 to V6.

The stage was judged on the sign-off's timing, electrical, frozen and
equivalence checks (``signoff run --only``), and took three versions before
it was committed:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Version
     - Setup at SS, worst
     - Cause
   * - Each register's hold mux on the search's D net, the nearest AOI22
       per bit
     - -10.8 ps, 2 endpoints
     - the D nets come late, and two muxes took spares 25 um away
   * - The AO32 of the search split so that each compare net passes one
       AOI22 and a NAND2, with compare copies and one load select for all
       four registers
     - -94.7 ps, 2 endpoints, 2 pins over the 320 ps slew limit
     - the one load select, placed 30 um away, drove six cells in five
       groups
   * - The same with a load select per register and the rows of the late
       paths placed first
     - +34.0 ps, no slew or capacitance over
     - committed

The worst setup path of the committed version is the search's own path to
``u_trainer.peak0[0]``, 4.6 ps lower than on release 2.2 (+38.6 ps),
because the compare copy loads the AO331 that drives the compare. It is above
the floor of +32.8 ps.

Crossing entry of hresetn
-------------------------

The entry of scheme other for ``hresetn`` into the slave now names the eight
registers of its reason, in ``signoff/release_2.3.toml`` and
``signoff/flycatcher_dpd_1g25.toml``. The crossing check of the 1.25 GHz
grade's configuration ran on the release 2.1 layout, whose RTL and
constraints are that grade's, before and after the change of commit 2992fae:
PASS, 10 of 10 items, and the same crossings table both times, with 52
crossings taken by ``other/hresetn`` onto those eight registers and none
unlisted.

Sign-off in the working tree
----------------------------

``make release-2.3-signoff-run SIGNOFF_FLAGS=--record`` in the working tree
of 2992fae ran the sign-off command alone in 45 minutes and wrote the 18
rows of ``runs/signoff.csv`` (commit a13d3b5)::

   PASS  rtl          7 of 7 items passed, 2560 s
   PASS  mutants      2 of 2 items passed, 833 s
   PASS  faults       4 of 4 items passed, 148 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS release_2.3: 31 passed; not applicable: antenna, levels, record

Mutants of the patched RTL: 30 of 30 caught (2 more proved equivalent) and
20 of 20 in control logic. The bench passed 20 of 20 items, the peak tap run
among them, and gatesim 24 of 24 on the netlists.

Release run
-----------

A clean clone of ee1d7ce under the work folder, with an empty home folder,
ran ``make signoff SIGNOFF_FLAGS=--release`` in 70 minutes. It rebuilt the
three layouts (final DEFs ``5e375803``, ``5b469c91`` and ``1561ad49``, each
byte for byte with the earlier runs), the resynthesis and the views, and
ran the sign-off command and every project check::

   PASS  rtl          7 of 7 items passed, 2278 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       4 of 4 items passed, 138 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS release_2.3: 32 passed; not applicable: antenna, levels
   signoff: every check passed

The rtl check's note: 1,100 of 25,940 compare points, partial products of
the multipliers, rest on 20,000 random cycles. From the project's checks of
the same run:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.3
     - Release 2.2
   * - Setup, core register to register, SS
     - +34.0 ps
     - +38.6 ps
   * - Hold, core register to register, FF
     - +18.0 ps
     - +18.0 ps
   * - Clock-gate enables, SRAM inputs (setup, hold)
     - +42.8 ps, +51.7 ps and +19.8 ps
     - the same
   * - Hold buffers
     - 2,255
     - 2,255
   * - core_clk insertion, skew at SS
     - 307.0 to 341.8 ps, 34.7 ps
     - the same
   * - Gray buses, worst bit and skew
     - 138.4 ps, 27.8 ps
     - 138.3 ps, 27.8 ps
   * - Spares used in all, area
     - 63 (release 2.2's 26 and 37 more), 8.37 um2
     - 26, 4.13 um2
   * - Whole core groups left, worst reach
     - 34, 47.95 um (4,704 cells beyond 20 um, not judged)
     - 40, 27.70 um (2,128 cells)
   * - Scan shift
     - all 8 chains, 16 shifts, SCAN PASS
     - the same

The peak tap run passed at 4 and 2 taps on release 2.3 and failed on the
release 2.2 RTL at both, and the mask list's failing case named Active as it
should.

CI
--

After the release run, with nothing else running, a clean clone of ee1d7ce
ran ``.ci/run`` with the home folder unset, in 722 seconds (12.0 minutes)::

   ci: ci-signoff passed
   ci: ci-bench passed
   ci: ci-gates passed
   ci: ci-flow passed
   ci: early passed
   ci: release-patch-fails passed
   ci: ci-releases passed
   7 passed, 0 failed

The install step found every package present, so the time includes no
package download. The earlier releases' source checks, release 2.2's now
among them, ran four at a time.
