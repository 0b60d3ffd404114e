Release 2.2, output clipping status in the metal layers
=======================================================

Release 2.2 adds IRQ_STATUS bit 5 (``dac_clip``) and IRQ_ENABLE bit 5 to the
routed release 2.1 database by connecting spare cells in the metal and via
layers. Every run below was made on this machine from the commit named, with
``make`` at the pinned thread counts of the flow.

Release 2.1 rebuilt
-------------------

``make finish`` on a new machine rebuilt release 2.1 from its own files in
about 5 minutes, and the final DEF was ``5e375803847c88a1499269167a5da7c7``
again, byte for byte. The testbench change of this release (a directed
training pass of one loud sample in the workload run) touches no file that
the layout reads.

Clip taps
---------

``make release-2.2-taps`` (``eco/2.2/clip_taps.py``) simulated the cone of
each part's 14 result registers over all 262,144 values of bits 30 to 13 of
its sum register, in 10 seconds, and proved 12 nets of the release 2.1 final
netlist::

    clip_taps: result_i[0] above: 2 nets proved over 262144 values
    clip_taps: result_i[0] below: 1 nets proved over 262144 values
    ...
    clip_taps: wrote 12 proved nets to build/release_2.2/taps/clip_taps.tsv

Each part has its "above 8191" compare in both polarities and its "below
-8192" compare inverted, so every one of the eight conditions has a net of
its own, and none had to be rebuilt from the sum bits.

Two bad netlists were tried. ``make release-2.2-taps-fails`` renames one
register of the imaginary sum of phase 0 in a copy, and the proof stops in
13 seconds::

    clip_taps: FAIL result_q[0]: the cone reaches u_drive_fir.sum_moved[0][20]$_DFF_P_/QN, not a bit 13 to 30 of sum_im[0]
    clip_taps_fails: failed as it should

A copy in which the OAI21 that drives the below compare of ``result_q[0]``
(``_056412_``) was changed to an AOI21 by hand failed as it should (``no net
of the cone equals the below compare in either polarity``), but only after
28 minutes, against 10 seconds on the real netlist. The cause was not looked
into, and that case is not part of any make target.

ECO stage
---------

``make release-2.2-layout`` runs ``eco/2.2/clip_eco.tcl`` on the routed
release 2.1 database, then the finish stage, extraction, the GDS stream and
the picture, in 77 seconds. Its report::

    clip_eco: core reset tree of 50 nets
    clip_eco: placement legal, no antenna violation, no wiring fault
    clip_eco: cells added 0, removed 0, moved or resized 0
    clip_eco: nets rerouted 58: _001138_ _010033_ ...
    clip_eco: group 05 uses spare_g05_ao21_0
    clip_eco: group 09 uses spare_g09_ao21_0 spare_g09_aoi22_0 spare_g09_dff_1 spare_g09_inv_0 spare_g09_inv_1 spare_g09_nor2_0 spare_g09_nor2_1
    clip_eco: group 12 uses spare_g12_buf_0 spare_g12_dff_0 spare_g12_dff_1 spare_g12_nand2_0 spare_g12_nand2_1 spare_g12_nor2_1 spare_g12_oai22_0
    clip_eco: group 15 uses spare_g15_aoi22_0 spare_g15_nor2_1
    clip_eco: group 16 uses spare_g16_ao21_0 spare_g16_aoi22_0 spare_g16_dff_0 spare_g16_nor2_0
    clip_eco: group 31 uses spare_g31_dff_0 spare_g31_dff_1 spare_g31_nand2_0 spare_g31_nand2_1 spare_g31_oai22_0

It uses 26 spares (6 flops and 20 gates, 4.13 um2), changes the pins of 58
nets and reroutes those 58 alone. The final DEF is
``5b469c9152fffe27a4406358226dc32e`` on every run of the stage, on two
machines.

The first trial of the stage, before the script was committed, took its
cells in the order of the logic, from the flags to the read data. The read
data cells then stood about 30 um from the registers that they feed, and
the flow's margins failed on two classes: read data bit 5 at +12.6 ps of
hold and the clock-gate enables at +26.2 ps of setup, both under their
floors. The stage now places the read rows first, next to their taps, and
on the committed script the read path has +38.6 ps. The two long nets are
the phase 1 OR from group 31 to group 12 (60.7 um routed) and the link from
the spare buffer of group 12 to the register groups (90.9 um routed). The
link's extracted slew is 94.4 ps at SS, inside the Liberty limit of the
data pins, so no repeater was needed (``eco/2.2/time_change.tcl`` on the
flow's extraction).

Mask list
---------

``make mask-list`` compares the two GDS files layer by layer in 33 seconds:
12 layers differ (M2 to M7 and V1 to V6), all metal or via, and 30 are
equal, the base layers, M1, M8, M9, V7 and V8 among them
(``views/2.2/flycatcher_dpd_masks.rst``). ``make mask-list-fails`` adds a
1 um square of Active to a copy of the release 2.2 GDS, and the list fails
on it::

    FAIL Active 11/0 differs, and a metal-only change may alter only metal and via layers

Sign-off of the working tree
----------------------------

``make signoff`` on the working tree of commit 90aaff8 (the testbench
patches then in progress, the views of release 2.2 not yet committed) ran
the release 2.2 sign-off and every project check of release 2.1 on the ECO
layout::

    SIGNOFF FAIL release_2.2 (not signed off): 29 passed; failed: rtl, rebuilt, record; not applicable: antenna, levels

* rebuilt and record failed because ``views/2.2`` and the release 2.2 rows
  of ``runs/signoff.csv`` did not exist yet.
* The frozen check passed 8 of 8 with the 28 changes that the
  configuration allows, equiv passed 6 of 6 against the resynthesis of the
  patched RTL with every point decided, and the goals passed with 0 cells
  added, removed, resized or moved and 58 nets rerouted.
* The rtl check failed after 106 minutes, on a machine loaded with other
  runs (see below).

Figures of that run: setup +38.6 ps at SS, hold +18.0 ps at FF (+39.5 ps
and +18.0 ps in release 2.1), 91.09 mW, 7,587.5 um2, 0 DRC markers and LVS
clean. The project's checks passed but one: the margins of every class over
both floors (core register to register +38.6 ps and +18.0 ps, clock-gate
enables +42.8 ps, SRAM inputs +51.7 ps and +19.8 ps), the model comparison,
insertion, skew, clock slew, Gray buses, SLVT and the 58% bound, the X
checks, the scan shift through all 8 chains on the release 2.2 netlist, the
timed sweeps, the gate check on the netlist, the spare connections with the
26 used cells held to their clock and chain alone, the spare reach reported
and the spare report. The hold-buffer census failed with ``getcwd() failed``
because a separate run had copied the patched sources again while it ran;
run again on its own it passed with 2,255 hold buffers (limit 2,500).

The equivalence of the resynthesis with the patched RTL (``make
equivalence-synth`` in the copy) passed, and the register lists of the
resynthesis and of the release 2.1 synthesis differ in exactly the six new
registers (``clip_i[0..1]``, ``clip_q[0..1]``, ``irq_status[5]``,
``irq_enable[5]``). No project check compares them; the comparison was
made by hand.

Equivalence of the ECO netlist with the patched RTL
---------------------------------------------------

The plan asks for the ECO layout to be proved against the patched RTL
itself too. The sign-off's rtl check of the working tree run failed::

    FAIL  rtl          5 of 6 items passed, 6364 s
            fail registers: 74 of 4765 registers' next states differ from the RTL: u_drive_fir.sum_im[0][13], ...

The 74 are bits 13 to 30 of the four sum registers, ``irq_level`` and
``read_value[5]``. The logic in front of the sum registers is that of
release 2.1 in both designs (the frozen check holds every base connection),
and the rtl check of release 2.1 on the same machine passed in 20 minutes
(1,265 of 25,940 points on random cycles). The equivalence prover of the
project, run on the ECO netlist against the patched RTL with the release 2.1
synthesis stages as hints, ended without a verdict (no relation between the
registers found), as it did for release 1.1's ECO, and that target was not
kept.

Two more runs of the rtl check alone looked for the cause, on a quieter
machine, beside one of release 2.1:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - release 2.1, ``--only rtl``
     - PASS, 7 of 7 items, 1,265 of 25,940 points on random cycles
     - 18 minutes
   * - release 2.2, ``--only rtl``
     - FAIL, the same 74 registers
     - 93 minutes
   * - release 2.2 with ``u_drive_fir.clip_i``, ``u_drive_fir.clip_q``,
       ``u_regs.irq_status[5]`` and ``u_regs.irq_enable[5]`` under
       ``[[retimed]]``, ``--only rtl``
     - FAIL, the same 74, of which the 72 sum bits were named as reached by
       no retimed register
     - 93 minutes

The check's folder shows two attempts on release 2.2: one on the RTL as
written, which ran 43 minutes and left no verdict of its own in the folder,
and one on an optimised reading of the RTL, which left 3,221 RTL registers
and 3,307 layout registers without a partner, the drive FIR's product
registers among them, and reported the 74. On release 2.1 the check ends
after its first attempt. The sum registers' next-state logic is that of
release 2.1 in both designs: the patch adds no logic in front of them, and
the frozen check holds every connection of the base cells. All three runs
shared the machine with whole sign-offs, CI runs or the project's checks.
The item was listed in ``tb/pending`` with a reason that starts with
``tool:`` (bafc87a), and the ``[[retimed]]`` entry was not kept.

Sign-off of a clean clone
-------------------------

A clean clone of bafc87a, with an empty home folder, built release 2.1,
the ECO layout, the resynthesis and the views, and ran the release 2.2
sign-off (``make release-2.2-layout release-2.2-synth release-2.2-views
release-2.2-signoff-run``, 52 minutes) while only the project's checks of
two other runs shared the machine. The rtl check passed on its first
attempt, in 32 minutes::

    PASS  rtl          7 of 7 items passed, 1892 s
            note: not a full proof: 1266 of 25953 compare points rest on 20000 random cycles (...)
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS release_2.2: 32 passed; not applicable: antenna, levels

The ECO layout (``5b469c91…``), the resynthesis and the views were the
same files as in the working tree, byte for byte, so the failures above
came from the check's first attempt not finishing, not from the design. The
``tb/pending`` row was taken out again (477d1aa).
On the same commit's sources, the project's checks of release 2.1 ran on
the ECO layout in the working tree (``make release-2.2-signoff`` without
the sign-off run, with the sign-off's parasitics of the first run) and
every one passed, the tap proof's and mask list's failing cases included.

Release runs
------------

The first release run, a clean clone of 477d1aa running ``make signoff
SIGNOFF_FLAGS=--release`` with an empty home folder and nothing else on
the machine, rebuilt both layouts byte for byte and passed every check of
the sign-off up to the IR drop, but the rtl check's first attempt gave up
after 46 minutes again, and its fallback ran on. The run was stopped there.
So the first attempt ends at about 43 to 46 minutes whatever the load, and
on release 2.2 it finished in time once in five runs. The configuration
of release 2.2 now sets patience 12, twice release 2.1's, which doubles
every time-out of the sign-off (067fc42).

The second release run, a clean clone of 067fc42 with an empty home folder,
built release 2.1 (``5e375803…``), the ECO layout (``5b469c91…``), the
resynthesis and the views (``make release-2.2-layout release-2.2-synth
release-2.2-views``) and ran ``make release-2.2-signoff-run
SIGNOFF_FLAGS=--release`` in 82 minutes. The rtl check's first attempt
finished in 63 minutes::

    PASS  rtl          7 of 7 items passed, 3800 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS release_2.2: 32 passed; not applicable: antenna, levels
    figures: ... cell_area_um2=7587.5 wire_length_um=3.2381e+05 power_mw=91.088 period_ns=0.8 setup_slack_ns=0.038618 hold_slack_ns=0.017976 ...

The project's checks were not run in that clone. They passed on the same
ECO layout and sources in the working tree of bafc87a (above), and the
configuration's change of patience does not reach them. A single ``make
signoff SIGNOFF_FLAGS=--release`` with both parts in one clean clone has
not been run.

Release 2.1 from the release 2.2 checkout
-----------------------------------------

A clean clone of commit d52462d, with an empty home folder, ran ``make
signoff-2.1 SIGNOFF_FLAGS=--release``. It rebuilt the release 2.1 final
DEF (``5e375803…``) and the release 2.0 final DEF that its frozen check
reads (``813c45fb…``) byte for byte, and the sign-off ended::

    SIGNOFF PASS release_2.1: 32 passed; not applicable: antenna, levels
    figures: ... power_mw=91.32 period_ns=0.8 setup_slack_ns=0.039483 hold_slack_ns=0.017976 ...

The rtl check passed in 26 minutes and the record check 20 of 20 items.
The power moved from 91.34 to 91.32 mW with the workload's new one-sample
training pass. Every project check of release 2.1 then passed on its layout
(``signoff: every check passed``), 97 minutes in all.

CI
--

On a clean clone with an empty home folder, ``.ci/run`` passed every step:
once on commit bcdd363 with the earlier releases' checks in a row, in 30.3
minutes, and on commits eefeef9 and 45ef953 with them four at a time, in
27.2 and 25.7 minutes. Each ran beside whole sign-offs or project checks
that kept several cores busy, so none is the time on a quiet machine, and
the 20-minute bound is not shown. The earlier
releases' checks alone took 4.1 minutes four at a time on a loaded
machine, where their bench checks in a row had added up to 12 minutes.
