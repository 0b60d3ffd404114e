Testbench at the 1.25 GHz grade's clocks
========================================

The top-level testbench was written for the 1.125 GHz grade. Its lane
clocks were fixed at 562.5 MHz whatever ``+period_ns`` said, several counts
compared one clock with another at the 1.125 GHz ratios, and it expected a
drive latency of exactly 9 cycles where the specification asks for at most
10, the same for every pulse and profile. The bench now takes every clock
from the core period, measures the drive latency and judges it by the rule,
and passes every run at both grades with the FIGURE lines of release 1.3.

Before the change, the release 1.3 bench at ``+period_ns=0.8`` failed 7 of
its 11 runs in bring-up, each with the same first failure::

   %Error: flycatcher_dpd_tb.sv:271: Assertion failed in flycatcher_dpd_tb.fail:
   workload: read of 0x0000 got ERROR (at 56.387 ns, core cycle 70)

The first host read waited a fixed two ``hclk`` edges after the resets rose.
At 0.8 ns the release fell 43 ps before an ``hclk`` edge, so the read was
sampled at edge 2 of the rise, which the interface answers with ERROR. The
lanes also sent at 562.5 MHz while the loopback made a group every two core
cycles, at 625 MHz, so their queues grew, and the simulator's run of the
same bench showed a capture that started 100 cycles back, over the bench's
bound of 80.

Lane clocks
-----------

Each lane clock is now twice the core period, 200 ppm fast or slow with the
same per-lane choice and start offset as before. At 0.8 ns the fast lane
runs at 1.59968 ns and the slow one at 1.60032 ns, and ``hclk`` stays at
2.5 ns. The clocks start once the periods are set, so the first core half
period is the asked one too (it was 0.444 ns at every period).

At 0.888889 ns the lane period is 1.777778 ns, 0.2 fs longer than the
1/0.5625 ns of release 1.3. Over the 656 us of ``deskew_sweep`` the lane
edges drift by about 80 ps against the core edges, so its log differs from
start position 18 on: first groups move by up to 200 groups, loop delays by
up to 2 cycles and one alignment time from 100 to 125 ns. Every other log
line of every run is the same, apart from the new lines and two
intermediate counts of compared words in ``profile_ops``, which the checker
now judges 32 cycles later.

Places fixed to the 1.125 GHz grade
-----------------------------------

Tc is the core period, Th the ``hclk`` period (2.5 ns) and Tl the nominal
lane period (2 Tc). The two last columns give the values at 1.125 GHz and at
1.25 GHz. At 1.125 GHz every count is the one of release 1.3, and a time
differs from it only in a time-out or wait limit that no passing run
reaches.

.. list-table:: Changed in ``tb/flycatcher_dpd_tb.sv``
   :header-rows: 1
   :widths: 30 40 15 15

   * - Place
     - Now
     - 1.125 GHz
     - 1.25 GHz
   * - Lane periods, 1/0.5625 ns fixed
     - Tl = 2 Tc, at +200 and -200 ppm
     - 1.7774, 1.7781 ns
     - 1.5997, 1.6003 ns
   * - Clock start before ``+period_ns`` was read
     - Clocks wait for the periods
     - 0.444 ns
     - 0.400 ns
   * - Data phase with OKAY, 10 cycles
     - 2 + ceil(7 Tc / Th) + 3 + 1 + 1 (load, request, core, acknowledge,
       response register, last cycle)
     - 10
     - 10
   * - Data phase with ERROR from the core, 11
     - the OKAY count + 1
     - 11
     - 11
   * - Wait behind another access, 2
     - ceil(4 Tc / Th), the core dropping the acknowledge
     - 2
     - 2
   * - First access of bring-up after 2 ``hclk`` edges
     - At edge 2 of the ``hresetn`` rise or later, and 5 Tc after the core
       release
     - same edge
     - one edge later
   * - ``profile_ops`` pulse train, 400
     - 140 + core cycles of 6 accesses + 57
     - 400
     - 422
   * - ``host_errors`` pulse train, 800
     - 20 + core cycles of 19 accesses + 138
     - 800
     - 871
   * - ``resets`` train before a store, 60
     - 10 + core cycles of 1 access + 16
     - 60
     - 64
   * - ``resets`` core reset offsets, 30
     - floor((OKAY + 1) Th / Tc)
     - 30
     - 34
   * - ``resets`` fabric reset offsets, 36
     - 3 (OKAY + 2)
     - 36
     - 36
   * - Responses cut by ``hresetn``, 28 offsets
     - 2 (ERROR + 3)
     - 28
     - 28
   * - Deskew alignment limit, 96 x 1.7778 + 30 ns
     - 96 Tl + (OKAY + 2) Th
     - 200.7 ns
     - 183.6 ns
   * - Deskew error wait, 2,000 ns
     - 16 marker periods
     - 1,820 ns
     - 1,638 ns
   * - Alignment time-out, 4,000 ns
     - 35 marker periods
     - 3,982 ns
     - 3,584 ns
   * - Profile command time-out, 2,000 ns
     - 2,250 Tc
     - 2,000 ns
     - 1,800 ns
   * - Recording time-out, 4,000 ns
     - 4,500 Tc
     - 4,000 ns
     - 3,600 ns
   * - Training time-out, fixed part 300 ns
     - 120 Th
     - 300 ns
     - 300 ns
   * - Second lane reset during the search, 40 ns
     - 22.5 Tl
     - 40.0 ns
     - 36.0 ns
   * - ``train_line`` lane phase steps, 0.61 and 1.23 ns
     - 0.343125 and 0.691875 Tl
     - 0.61, 1.23 ns
     - 0.55, 1.11 ns
   * - ``irq`` waits, 5 Th + 1 ns (13.5 ns)
     - Tc + 4 Th, the interface's Tc + 3 Th and one edge to read the port
     - 10.9 ns
     - 10.8 ns
   * - Stopped lane watch, deskew lane choice, lane reset ``irq`` limit
     - Tl and its fast and slow values in place of the fixed ones
     - as before
     - scaled

The bench kept these, for the reasons given.

.. list-table:: Kept
   :header-rows: 1
   :widths: 40 60

   * - Place
     - Reason
   * - Reset length 40 ns, window 0.7 ns
     - The specification's minimum, counted in ``hclk`` edges, holds at both
       grades, and 700 ps is the bound on every path from ``hresetn``.
   * - ERROR decided by the slave, 3 cycles, and every ``hresetn`` edge count,
       sweep step and check
     - Only ``hclk`` edges take part.
   * - Data phase bound of 16 in the master, stuck bus after 16 cycles
     - The interface's bound, the same at both grades.
   * - Core reset counts of the drive checker (quiet from edge 4, release
       edges 4 and 6), ``pulse_resets`` idle cycles, core cycle waits and
       traffic windows
     - Only core edges take part, or the count is already taken from Tc.
   * - Lane word counts (skews, start positions, pointer targets) and the
       capture start bound of 80 core cycles
     - The lanes follow the core, so a count of words is the same count of
       core cycles at both grades. The capture starts 32 to 34 cycles back
       at both.
   * - Waits after a core reset or an access (4, 6 and 8 ``hclk`` cycles)
       and before reading ``irq`` low (5 and 6)
     - Each covers at most 5 core cycles and a two-flop synchronizer, 4
       edges at both grades.
   * - Lane settle times (200 ns after a lane reset, 1,500 ns with a lane
       held, 100 ns before the watch, 300 ns of stopped core, lane phase
       steps of 0.2 ns)
     - Each is far above its need at both grades. The stopped core needs
       the 50-word backlog, 89 or 80 ns, and the steps stay inside one lane
       period.
   * - ``store_and_commit`` train of 6,000 cycles
     - A pass of 200 samples and six accesses leave about 3,000 cycles
       spare at both grades.
   * - Watchdog of 1 ms
     - The longest run, ``deskew_sweep``, ends at 656 us and 582 us.
   * - Training rate of TAPS + 7 cycles in the time-out
     - The specification's rate in core cycles.
   * - Start offsets of ``hclk`` (0.137 ns) and of each lane (0.05 + 0.31 K ns)
     - Kept as they were, so the 1.125 GHz runs stay as they were.

Latency rule
------------

The drive checker now measures the latency of every pulse on its first 8
words that no other pulse reaches, at each count from 1 to 20 cycles. The
first pulse with a single fit sets the run's latency, which fails over 10
cycles, and a later pulse that does not fit it fails, as does an output word
that equals the word of exactly one other input cycle. The reference model,
the dac_valid rise (5 or 6 edges after the release plus the latency, 3 plus
the latency with ``scan_mode``), the recorder's first output cycle, the loop
delay, the ADC sample times of the impulse checks and the scan-mode release
count all take the measured latency. ``FIGURE drive_latency_cycles`` prints
it, and each run prints its latency with the pulses and profiles measured
(1,414 pulses on 11 profiles in the workload).

Three patches to a copy of the drive FIR in ``tests/cases`` show the rule.
``make latency-cases`` runs them in the simulator in about 8 s, and each
target fails unless its run ends as listed. It passed at 0.888889 and at
0.8 ns. The bench was also built on each copy in Verilator once, by hand,
and ran at 0.888889 ns, with the same outcome.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - Case
     - Drive path
     - Required of the bench
   * - ``latency_11``
     - two more output stages, 11 cycles
     - workload fails first with ``drive_checker: drive latency of 11
       cycles is over the limit of 10``
   * - ``latency_profile``
     - odd profiles leave one cycle late, 10 cycles against 9
     - workload fails first with ``drive_checker: drive latency differs
       between pulses``
   * - ``latency_10``
     - one more output stage, 10 cycles
     - all 11 runs pass, and the workload prints ``FIGURE
       drive_latency_cycles 10``

In the simulator the release 1.3 bench fails ``latency_10`` in all 11 runs,
and
``latency-fails-11`` and ``latency-passes-10`` both fail when they are given
that bench. The profile case's first failure reads::

   drive_checker: drive latency differs between pulses: 10 cycles from input
   cycle 3122 with profile 5, 9 from input cycle 3120 with profile 0

Other counts that the bench could fix were checked against the
specification. The first capture at edge 5 or 6 after ``core_rst_n`` (3 with
``scan_mode``), the load and request edges of the host slave and the
``hresetn`` edge counts are fixed by the interface, so the bench keeps them.
The data phase lengths, the ``irq`` delay and the alignment time are bounds,
and the bench checks them as bounds. The bench does not fix the core's
acknowledge delay, which it sees only through the data phase bound, nor the
training cycles, which it measures and which only the sign-off's goal
bounds.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - FIGURE
     - Release 1.3, 0.888889 ns
     - Now, 0.888889 ns
     - Now, 0.8 ns
   * - ``drive_samples_per_cycle``
     - 2.00
     - 2.00
     - 2.00
   * - ``drive_latency_cycles``
     - 9
     - 9
     - 9
   * - ``fir_taps``
     - 4
     - 4
     - 4
   * - ``train_cycles_per_sample``
     - 11.00
     - 11.00
     - 11.00

The release 1.3 column is ``make bench`` at commit 91c57ce, and the other
two are ``make bench`` and ``make bench-1g25`` at commit db422dd. The
sign-off's bench gives the same four figures at both grades. The release 1.3
bench at 0.8 ns printed no FIGURE line, as its workload failed in bring-up.
The host data phases measured by ``host_loop`` are 8, 8, 9 and 3 cycles
alone (write, read, ERROR from the core, ERROR from the slave) and 10 behind
another access at 0.888889 ns, and 7, 8, 9, 3 and 10 at 0.8 ns.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Run
     - Result
   * - Release 1.3 bench, ``make bench``, 0.888889 ns and 0.8 ns
     - 11 of 11 pass; 4 of 11 pass
   * - This bench in Verilator, built with ``-O0``, 0.888889 ns and 0.8 ns
     - 11 of 11 pass at each
   * - ``signoff run signoff/release_1.3.toml --only lock,design,bench``
     - PASS, 19 of 19 bench items, the same figures
   * - ``signoff run signoff/flycatcher_dpd_1g25.toml --only
       lock,design,bench``
     - PASS, 19 of 19 bench items, the lanes applied at 1.6 ns
   * - ``signoff run signoff/release_1.3.toml --only
       lock,design,bench,coverage,mutants``
     - PASS, lines and branches 100%, mutants 30 of 30 and 20 of 20 caught
   * - ``make latency-cases``, 0.888889 ns and 0.8 ns
     - passes at each
   * - ``make bench-sim`` and ``make bench-sim-1g25``
     - 11 of 11 pass at each, the same figures
   * - ``make response-check-fails enable-check-fails-reload
       enable-check-fails-joined``
     - pass, each looped run fails with its message
   * - ``make bench`` and ``make bench-1g25``
     - 11 of 11 pass at each, the same figures

The sign-off's bench at 0.8 ns reports ``clock/rx_clk0: period_ns is
1.59968; the runs applied 1.6 ns`` for each lane. Not run: the sign-off's
gate-level benches, ``enable-check-fails-1.1`` and the release copies'
benches, whose sources come from the release 1.2 patch, which must first be
written again against this bench, and the four-state, scan, timed and
gate-check benches, which other files hold.

Other benches
-------------

The four-state reset check, the reset sweeps, the scan shift bench, the SRAM
wrapper check, the clock gate checks and the timed sweeps were read the same
way. Each now takes the core period from ``+period_ns`` (``BENCH_PERIOD`` in
make, 0.888889 ns by default) and derives the lane period from it. At
0.888889 ns each gives the same results as before, compared with runs made
before the change, apart from a new line naming the periods and the SRAM
check ending at 1 us instead of 3 us on its faster clocks.

.. list-table:: Places in the other benches
   :header-rows: 1
   :widths: 28 24 48

   * - Place
     - Fixed value
     - Now
   * - ``reset_xcheck_tb``, ``reset_sweep_tb``, ``reset_sweep_read_tb``:
       core and lane periods
     - 0.888889 ns, 1.77742 or 1.777778 ns
     - Core period from ``+period_ns``, lane period twice it (at +200 ppm
       where the bench used that)
   * - ``reset_sweep_read_tb``: phase of 16 ``hclk`` cycles for 45 core
       cycles
     - 40/45 ns core period
     - The smallest number of ``hclk`` cycles that holds a whole number of
       core cycles, 16 at 0.888889 ns and 8 at 0.8 ns, with the period
       rounded to that ratio
   * - ``sram_wrapper_tb``: clocks
     - 2.0 and 2.74 ns
     - The core and lane periods, and ``make sram-check`` passes
       ``+period_ns``
   * - Reset length 40 ns, 700 ps bounds, ``hclk`` counts and watchdogs,
       access limits, scan shift at 10 ns
     - as they were
     - Kept: each counts ``hclk`` edges or a bound of the specification,
       the same at both grades
   * - Clock gate checks and the workload phase monitor
     - none
     - No fixed time: each follows core edges
   * - ``make xcheck`` and the timed sweeps
     - no period passed
     - Pass ``+period_ns``. The sweeps' offsets (-800 to 300 ps in 1 ps
       steps) and windows count from ``hclk`` edges and are kept
   * - ``make xcheck-bad``
     - stopped at elaboration, the bad top having no ``TAPS``
     - Takes the define back, and the bad top is caught (215 unknown
       samples at 0.888889 ns, 193 at 0.8 ns)

.. list-table:: Runs of the other benches
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - 0.888889 ns
     - 0.8 ns
   * - ``make xcheck``, and with ``+ready_loop``
     - pass, log unchanged
     - pass
   * - Reset sweeps on the RTL, 10 ps steps, by hand
     - 111 and 111 write points, 333 and 333 read points, logs unchanged
     - same counts, pass
   * - ``make sram-check``
     - pass
     - pass
   * - ``make gate-check``
     - 11 of 11, tables unchanged
     - 11 of 11 after the top-level bench change, gate check passed
   * - ``make scan-check`` on the release 1.3 netlist
     - pass, 8 chains, log unchanged
     - the bench has no core period
   * - ``make timed-sweep``, ``make timed-sweep-read`` on the release 1.3
       layout
     - pass, 4,404 and 13,212 points, unchanged
     - not run, as no layout of the grade is routed for them

The reset sweeps on the RTL have no make target, and the timed sweeps run
on the routed release 1.3 netlist alone.

Notes
-----

* A pulse is measured only where at least one of its words comes from its
  own samples alone and a single latency fits. A one-cycle pulse between
  two others is never measured, and a latency change on such pulses alone
  shows as a data mismatch unless its word matches one other input cycle.
* The summary's first failure covers the bench's own checks and the drive
  checker, not the AHB master's protocol messages.
* The interface does not say when an access after ``core_rst_n`` rises is
  first served. Bring-up waits 5 core cycles and the slave's synchronizer,
  and the other runs accept ERROR or OKAY there.
* The build of ``make bench`` took 40 minutes on the shared machine, against
  15 minutes for the release 1.3 bench at the start of this work. The
  sign-off builds the same bench in under 2 minutes with its own options,
  and the simulator's bench builds in seconds.
