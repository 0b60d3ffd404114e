Host read sweep with delays
===========================

The write sweep of release 1.2 drops ``hresetn`` near the load and request
edges of a waiting write. ``make timed-sweep-read`` does the same for a read
whose last edges meet the fall, the case of design review R27. It runs the
routed netlist in the simulator with the delays of the sign-off's
parasitics, the larger delays at SS and the smaller at FF.

Each point first reads an address of the kind under test, to find the edge
at which ``hreadyout`` rises (the acknowledge edge). Sixteen ``hclk`` cycles
later, at the same core phase, it reads the target and drops ``hresetn`` at
an offset from one of three edges of that read:

* edge -1, the edge before the acknowledge, where the reset can start the
  ERROR instead;
* edge 0, the acknowledge edge, where ``hrdata`` takes the core's read data;
* edge 1, where the master samples ``hreadyout`` and ``hrdata``.

The master keeps waiting through the fall, as the interface allows. Two
kinds of read are swept: STAGE5, a register, and REF_BLOCK sample 301, which
the bench writes into reference bank 2 before the read. The timing read
returns the complement of the target's word, so a stale or cleared
``hrdata`` shows in every bit. After 40 ns the bench releases ``hresetn``,
writes STAGE7 with its address phase at edge 3 of the rise, reads back every
host register that holds a value, and looks for an unknown value in the 112
flops of the slave and its reset synchronizer.

Offsets run from 800 ps before to 300 ps after each edge, in 1 ps steps.
Every path from ``hresetn`` is bounded by 700 ps, so only a fall less than
700 ps ahead of an edge can race at it. The window adds 100 ps ahead of that
and 300 ps after the edge for the hold side, as the write sweep does. A
step of 1 ps is far below the setup window of ``hresp`` (34 ps at SS and
14 ps at FF), so every order of arrival at the response flops is met. That
gives 1,101 points per edge, 13,212 for two corners, two kinds and three
edges, in about 4 minutes with 4 simulations at once.

Required response
-----------------

The outcomes come from the Flycatcher-DPD interface (Reset of the host
interface). Edge 1 of a reset is the first edge at least 700 ps after the
fall, and an edge less than 700 ps after it may act as edge 1 or as the
edge before. A waiting data phase takes the first ERROR cycle at edge 1
"unless its acknowledge arrives at this edge, in which case it completes
with the core's response". With the fall measured from the acknowledge
edge, the bench requires the following.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Fall
     - Required
   * - 3,200 ps or more before the acknowledge edge
     - ERROR, with ``hresp`` 1 and ``hreadyout`` 0 in its first cycle
   * - From 3,200 to 2,500 ps before
     - ERROR or OKAY
   * - Less than 2,500 ps before, or after
     - OKAY with the target's word, at the edge of the timing read

At every point, every ERROR must have its first cycle, ``hreadyout`` must be
1 at edge 3 and later while ``hresetn`` is low and ``hresp`` 0 at edge 4
and later, the access at edge 3 after the rise must be served, and no
register may change. A point is at risk when ``hreadyout`` or an ``hrdata``
flop is inside its setup or hold window near the fall, or ``hresp`` at the
acknowledge edge of a read that completes, since silicon can then settle on
the other side.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Layout
     - Points
     - Result
   * - Release 1.2, ``build/final`` with inputs ``eea8aa11``, sign-off
       parasitics of release 1.2 (``make timed-sweep-read``)
     - 13,212
     - PASS. Every read ended as required with its word, no register
       changed, no flop unknown, no point at risk
   * - Release 1.1 (``make timed-sweep-read-fails``)
     - 13,212
     - 3,902 wrong, 2 of them an ERROR without its first cycle, and 10 at
       risk
   * - Release 1.2 with ``hrdata[1]`` and ``hrdata[2]`` swapped
       (``make timed-sweep-read-data-fails``)
     - 24
     - All 24 wrong, with the swapped bits in every read and read-back

On release 1.2 edge -1 still acted as the edge before edge 1 for falls up to
272 ps ahead of it at SS and 122 ps at FF. From 273 to 289 ps at SS, and
from 124 to 128 ps at FF, ``hresp`` was inside its setup window at that edge
while ``hreadyout`` was 0 either way, which the interface allows. ``issued``
was inside its window at SS for falls 143 to 168 ps ahead of each swept
edge, which the specification also allows. No fall put ``hreadyout`` or
``hrdata`` inside a window. The acknowledge synchronizer's first flop was
inside its window at SS in other accesses of the edge -1 and edge 1 runs,
never in the timing read or the read under test.

::

   SS     register -1   -699 to -273     either   error   8      -                ok
   SS     register -1   -272 to 0        either   okay    8      -                ok
   SS     register 0    -800 to 300      okay     okay    8      -                ok
   timed-sweep-read: PASS, 13212 points, every read ended as required with its data, no register changed

Release 1.1 gave an ERROR without its first cycle for a fall 176 ps ahead of
the acknowledge edge at SS, for both kinds. ``hreadyout`` was inside its
window for falls from 201 to 175 ps ahead, and ``hresp`` from 175 to 174 ps. At FF the 1 ps steps did not hit
the lone ERROR, but ``hreadyout`` was inside its window from 87 to 72 ps.
The other wrong points are ERRORs for an acknowledge at edge 1, which is the
response of release 1.1's own interface, so the target counts only the lone
ERRORs.

::

   SS     register 0    -176             okay     WRONG   7      hreadyout        LONE    error where okay is required ERROR without its first cycle
   SS     register 0    -175             okay     okay    7      hreadyout hresp  RISK
   timed-sweep-read-fails: the release 1.1 read sweep found 2 points with an ERROR lacking its first cycle, as expected

The mutant comes from ``tests/cases/swap_read_bits.py`` and keeps the
layout's delays. It runs 12 points per kind at the acknowledge edge at SS,
in 100 ps steps, since every read shows the swap.

::

   SS     block    0    -800             okay     WRONG   8      -                WRONG   timing read OKAY 0x1a5ce5a5 in 8 cycles read 0xe5a31a5a for 0xe5a31a5c changed ...
   timed-sweep-read-data-fails: all 24 points of the swapped read data failed, as expected

Open points of the specification
--------------------------------

* "A data phase whose acknowledge arrives at the first edge of the reset
  completes with its normal response" does not say at which edge an
  acknowledge arrives. The bench takes the edge at which ``hreadyout``
  rises, as the interface's row for edge 1 reads. The specification's table
  of access steps (Host access) lists a response register step after the
  acknowledge reaches the slave, which could also be read as one edge
  earlier.
* The interface gives no outcome for an address phase that the master
  presents at the edge where the cut read completes. The bench drives IDLE
  there.
* "An edge less than 700 ps after the change may act as edge 1 or as the
  edge before it" leaves a fall exactly at an edge open. The bench counts
  it as less than 700 ps ahead.
* "``hreadyout`` is 1 from the second ``hclk`` edge on" is taken as the
  value after edge 2, which the master samples at edge 3.

Not covered
-----------

* One core phase only, chosen by the exact clock ratio, with ``hready``
  looped. A read whose acknowledge meets its synchronizer's window, and an
  interconnect that drives ``hready``, are not swept.
* The reference sample is written into the bank by the bench, so the
  recorder's write path is not used. The SRAM views' delays are typical
  only, and the SS and FF parasitics are equal, so the corners differ only
  in their cell delays.
* The simulation takes each flop's window one way. The risk verdict
  covers only ``hreadyout``, ``hresp`` and ``hrdata``.
* Only STAGE5 and REF_BLOCK sample 301 are read under test. The read-back
  covers STAGE0 to STAGE7, IRQ_ENABLE, the four training settings, ID,
  CONFIG, IRQ_STATUS, PROFILE_CMD, REC_STATUS, TRAIN_STATUS and the two
  reference samples, not CAP_BLOCK or TRAIN_COEF0 to TRAIN_COEF7.
* The unknown-flop check has not been seen failing. The response check
  fails on release 1.1 and the data check on the mutant.
* The rise of ``hresetn`` is placed at a falling edge of ``hclk`` only.
