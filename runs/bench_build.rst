Bench build time
================

``make bench`` builds the top-level testbench in Verilator and runs its 11
runs from one binary. Since the testbench took every clock from the core
period, the build had taken 15 to 44 minutes, while the runs take about
9 s. It now builds in about a minute, and the whole target ends in about
two minutes.

Cause
-----

Verilator inlines every task that the testbench's main initial block calls,
so that block becomes one C++ coroutine,
``_eval_initial__TOP__Vtiming__7__1``, of 247,405 lines. It fills a 20 MB file of its own, and the other files of the model
are small. The compile jobs therefore wait on that one file, and ``-j 4``
does not help. At the default ``-Os`` it compiled for 43 minutes, and at
``-O1`` for 33 minutes. The compiler's time report at ``-O1`` puts nearly
all of it into two passes::

   tree PTA                           : 734.32 ( 37%)   3.67 ( 20%) 738.80 ( 37%)   360M ( 14%)
   tree SSA incremental               :1050.80 ( 53%)   0.02 (  0%)1050.97 ( 53%)    12M (  1%)
   TOTAL                              :1968.40         18.51       1988.25         2502M

The file was then compiled alone with other options. Each trial ran next to
other work on the shared machine, so the times are rough.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Options for the coroutine's file
     - Compile time
   * - ``-Os`` (the default)
     - 43 min, inside the build
   * - ``-O1``
     - 1,990 s
   * - ``-O1 -fno-tree-pta``, with ``-fno-early-inlining`` or alone
     - not finished after 600 s
   * - ``-O1 -fno-thread-jumps``, also with ``-fno-tree-dominator-opts``,
       and ``-Og``
     - not finished after 900 s
   * - ``-O1 -fno-tree-pta -fno-inline``
     - 176 s
   * - ``-O0``
     - 43 s

Fix
---

The bench's Verilator command now passes ``OPT_FAST=-O0`` to the model's
build, which the slave fault targets already did. The design's code is then
unoptimized too, so the runs take about six times as long, but the build
saves far more than that.

A mixed build was also tried: the files holding the initial coroutines at
``-O0`` and the rest at ``-O1``, through a make fragment that picks the
files by function name and drops the precompiled header for them. It built
in 65 s and ran the 11 runs in 27 s. It was not kept, because it depends on
the names of the generated files and functions and on a variable of the
simulator's own makefile, and a change there would bring back the slow
build without a message. ``--x-assign`` and ``--x-initial`` stay at their
defaults, because they change the values that the looped runs start from.

Before and after
----------------

Both builds used 4 compile jobs on the sources of commit fc7265d, copied
aside so that the later RTL changes did not reach them, and ran at
0.888889 ns. The before column is the bench command of that commit and the
after column that of commit 11bd91e. The last column is ``make bench`` at
commit 11bd91e on its own RTL at the default 0.8 ns.

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Step
     - Before (``-Os``)
     - After (``-O0``)
     - Commit 11bd91e, 0.8 ns
   * - Verilation
     - 17.1 s
     - 16.5 s
     - 16.6 s
   * - C++ build
     - 2,619 s
     - 47 s
     - 44 s
   * - 11 runs
     - 9.0 s
     - 54.4 s
     - 62.6 s
   * - ``deskew_sweep``, the longest run
     - 5.0 s
     - 29.7 s
     - 33.9 s
   * - Whole target
     - about 44 min
     - 119 s
     - 124 s
   * - Result
     - 11 of 11 pass
     - 11 of 11 pass
     - 11 of 11 pass

Every log of the after build equals the one of the before build, apart from
the path of the testbench in the ``$finish`` line. The FIGURE lines are the
same (2.00 samples per cycle, latency 9, 4 taps, 11.00 cycles per sample).
At commit 11bd91e the workload reports a latency of 10 cycles, that of the
third multiplier stage. The load average was about 10 on 15 cores during
the after runs, from other work.

``make bench-fails`` and ``make sram-check`` pass with the new command.
``make response-check-fails`` fails on this checkout. Its looped run
catches the lone-ERROR slave at 0.888889 ns (6 errors, the first a missing
second ERROR cycle) but passes at the default 0.8 ns, and so do the runs
from seeds 13, 11 and 16. The build option does not cause this, since that
target was already built at ``-O0``.

RTL reset sweeps
----------------

``make reset-sweeps`` runs the write sweep and the register and block read
sweeps of the host reset on the RTL in the four-state simulator, from 800 ps
before to 300 ps after each edge in 1 ps steps. On the RTL of commit
0656082 each run took under a second and the target about 3 s.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - Points
     - 0.8 ns
     - 0.888889 ns
   * - ``write``
     - 2,202
     - pass
     - pass
   * - ``read_register``
     - 3,303
     - pass
     - pass
   * - ``read_block``
     - 3,303
     - pass
     - pass

``make reset-sweeps-fails`` took 7 s at 0.8 ns. The write sweep failed once
on the slave that enables its payload again at the request edge (edge 2 at
0 ps, ``STAGE7=0x00000000``), and both read sweeps failed 1,101 times on the
lone-ERROR slave (edge -1 from 0 ps on, ``ERROR without its first cycle``).
A run that timed out or stopped early was also seen to fail the target.
The sweeps have no delays on the RTL, so a fall between two edges settles
on one side of each, and only the routed netlist shows the setup and hold
windows of the slave's flops.
