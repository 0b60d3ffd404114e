Design review
=============

The plan of Flycatcher-DPD was checked against its requirements by working
concrete cases through it: ordinary operation, limits, errors, mode changes,
and the area, timing, clock and power budgets. Each row below is a case in
which the plan as first written fails. Rows R1 to R9 came from that review,
and rows R10 to R15 from a further reading of the corrected plan. Row R16
came from the four-state reset check of the design, and rows R17 and R18
from the alignment protocol model, which also reproduced R1. Rows R19 to R23
came from the review of the release 1.1 host bus ECO, which removes the
restriction of R16. Row R24 came from a reading of the release 1.1 slave,
and rows R25 to R32 from a review of the release 1.2 plan against the
release 1.1 RTL, interface, make files and sign-off configurations. Rows R33
to R39 came from a review of the release 1.3 plan against the SRAM wrappers
and models, the SRAM views, the clock-tree stage script and the release 1.2
records. Rows R40 to R48 came from the groundwork of the 1.25 GHz grade: the
testbenches run at that grade's clocks, and the trial of the release 1.3
RTL and flow at 800 ps. Rows R49 to R53 came from a review of the release
2.0 plan, which works the trainer schedule phase by phase over three sample
periods and recomputes the latency, SLVT, power, area and utilization
figures. Rows R54 to R58 came from a review of the release 2.1 plan (spare
cells in the base layers), which recomputes the group area, the reach of the
placement grid against the core and SRAM outlines, the chain lengths, the
insertion window and the power. That review found the power goal of 88.0 mW reachable, since the
SRAM gates save about 32.6 mW and leave about 80.2 mW.
Rows R59 to R66 came from two readings of the release 2.2 plan (output
clipping status, a metal-only change) against the release 2.1 RTL of the
drive FIR and the registers, the register map, the rules for metal-only
changes, the spare map and the release 2.1 final layout, which work the bit
from the saturation stage to ``irq``. A row whose run has not yet been made
on release 2.2 says so as open. Rows R67 and R68 record two faults found in
the signed-off release 2.2, each with its failing case, which release 2.3
mends. Release 1.3 keeps
floors on every path class at the release 1.2 figures (+32.8 ps setup at SS
and +14.8 ps hold at FF), unlike R29, because it spends slack and must show
that it spent none below them. The fixes are part of the Flycatcher-DPD
specification. Testbench runs are named by their ``+test`` argument. From
release 1.2 on the testbench holds the release 1.1 runs.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Lane 3 trails the other lanes by 12 words and the search starts 5
       words after their marker. Lane 3 catches that marker and waits while
       the others search 59 words on for the next one. Lane 3 needs 52
       entries of 32 and overflows, or pairs group g with g+1 under matching
       sequence numbers. This affects 12 of the 64 start positions and any
       long lane reset.
     - serious
     - A lane drops its marker when it holds 20 words, and held markers are
       dropped after 48 core cycles without all four lanes holding one.
     - The alignment protocol model under ``make model``, and testbench run
       ``deskew_sweep``.
   * - R2
     - The profile SRAM has no write mask, so eight 32-bit host writes to
       one profile each rewrite all 256 bits and only the last slot
       survives.
     - serious
     - The host fills a 256-bit staging register and posts one store of the
       whole word.
     - Testbench run ``profile_ops`` (slot-by-slot write played back and
       compared tap by tap).
   * - R3
     - With one-cycle pulses of alternating profiles, each cycle is a
       boundary read. A host write then gets no SRAM cycle, and
       ``hreadyout`` stays low for the whole train.
     - serious
     - Profile loads and stores are posted with a pending bit, a second
       command while one is pending gets ERROR, and each host access has a
       fixed worst-case length.
     - Testbench run ``profile_ops`` (store during a pulse train, bus stall
       measured, store seen after the train).
   * - R4
     - ``hresetn`` shortly after a request clears the held address and data
       while the core samples them, so the core writes a mixture to a
       register the host did not address. A core reset just after an
       acknowledge clears the held read data, and the slave returns OKAY
       with wrong data.
     - serious
     - Payload registers have no reset and load only while the handshake is
       idle, the slave raises no request after a reset until its
       synchronized acknowledge is low, and the minimum reset lengths cover
       the whole handshake.
     - Testbench run ``resets`` (each reset in each cycle of a host access,
       next access checked).
   * - R5
     - The farthest core sinks lie about 276 um from the mid east clock
       pin. An RVT tree over that length reaches about 365 ps, above the
       300 to 350 ps window.
     - serious
     - LVT clock cells, a trunk on M5 to M7 with double width and spacing,
       and padding of near sinks to a 325 ps mean.
     - The insertion-delay report on the first clock tree.
   * - R6
     - The lanes slip a word against the core clock every few microseconds
       at 200 ppm, so the capture start, and with it the best alignment
       delay, moves by up to 4 samples between recordings.
     - minor
     - The host searches the delay over at least 4 samples either side of
       nominal on each recording, using the trainer's error power.
     - Testbench run ``train_line`` (search at several lane clock phases).
   * - R7
     - The kit's 256x64 and 32x46 simulation models OR each write into the
       old word, the two-clock model does not compile, and the 64x256 model
       is an empty stub.
     - minor
     - The project writes a model of each SRAM, checked against the
       Liberty pins and the one-cycle read.
     - The SRAM wrapper testbench (``make sram-check``), with write over
       write and read after write on each wrapper.
   * - R8
     - A trained weight between 2 - 2\ :sup:`-15` and 2 rounds to 0x8000,
       which Q2.14 reads as -2.
     - minor
     - The rounded coefficient is saturated and the saturation is flagged.
     - Testbench run ``train_line`` (line with 6 dB loss drives a tap to
       the limit).
   * - R9
     - Choosing ``TAPS`` after the outline is fixed starts placement near
       56% (4 taps) or 50% (2 taps) instead of 53%. SRAM hold buffers and
       tree and repair buffers also add several thousand cells to the
       synthesized count.
     - minor
     - ``TAPS`` is chosen on the placed count first, and the outline is
       then fixed from that netlist.
     - The first synthesis and placement record in ``runs/``, with the
       count for each ``TAPS`` tried.
   * - R10
     - A reset synchronizer asserts asynchronously into synchronous reset
       logic, so a core reset can reach a profile SRAM address flop before
       an edge and its write enable after it, and write the staging word
       into the wrong profile.
     - serious
     - Two plain flops follow each reset synchronizer, so assertion and
       release are both clocked and timed. The minimum reset lengths
       include them.
     - Testbench run ``resets`` (core reset in each cycle of a posted
       store, profiles checked afterwards).
   * - R11
     - Choosing the delay by error power alone lets trained profiles differ
       in latency by whole samples. With a nearly ideal line, three
       neighbouring delays fit with almost no error and put the peak on
       taps 0, 1 and 2.
     - serious
     - Each profile has its main tap at ``MAIN_TAP``. The host accepts only
       a delay whose peak tap is ``MAIN_TAP`` in both phases, then takes
       the least error.
     - Testbench run ``train_line``.
   * - R12
     - Loss of lane alignment during a recording splices the capture block,
       and a stopped lane clock leaves the recorder busy for good.
     - serious
     - The recording ends with an error status on any alignment loss, or if
       deskew is not aligned when the capture must start. Training refuses
       such blocks, and an abort is accepted while armed or running.
     - Testbench run ``host_errors`` (recording error on alignment loss,
       abort).
   * - R13
     - An AHB transfer in the first cycles after ``hresetn`` rises, while
       the slave's synchronized reset is still asserted, is lost and
       answered with OKAY.
     - serious
     - The address phase is captured in registers without reset and served
       after the reset ends, with ``hreadyout`` low meanwhile. From release
       1.1 on, a transfer sampled at the first two edges gets ERROR (R20).
     - Testbench runs ``host_errors`` and ``resets`` (transfer during and
       right after ``hresetn``).
   * - R14
     - ``dac_valid`` is undefined for filter tails and input gaps.
     - minor
     - ``dac_valid`` is 1 from the end of the pipeline fill after a core
       reset until the next core reset, and the serializer and the recorder
       take each cycle.
     - Testbench runs ``workload`` and ``resets`` (``dac_valid`` checked in
       each cycle).
   * - R15
     - The trainer reads captured samples beyond the end of the block, which
       wraps or pads the regressor.
     - minor
     - Training and error sums run only over samples whose regressor indices
       all lie in 0 to 2047, a start is refused otherwise, and the host
       compares delays over one common range.
     - Testbench runs ``host_errors`` (range refusal) and ``train_line``.
   * - R16
     - With ``hready`` tied to the slave's own ``hreadyout``, a data-phase
       flag that powers up at 1 holds ``hreadyout`` low for good. The flag
       has no reset because it must keep a transfer captured while the
       synchronized reset is still asserted.
     - serious
     - Release 1.0: ``hready`` must come from the interconnect, which drives
       it high in reset. Release 1.1 supports the looped connection by the
       fixes of R19 to R23: the synchronizer's second stage, which
       ``hresetn`` clears at once, ends a waiting data phase with ERROR and
       then forces the response idle, so ``hreadyout`` is 1 from the second
       edge of ``hresetn`` whatever the power-up state.
     - Release 1.0: the four-state reset check (``make xcheck``) with a
       default slave driving ``hready``. Release 1.1: ``make eco-xcheck``
       with ``hready`` looped on the patched RTL and the ECO netlist, and
       testbench run ``host_loop``. The looped four-state check fails on the
       release 1.0 RTL (1,435 unknown ``hreadyout`` samples).
   * - R17
     - A lane whose clock stopped just after a marker holds that stale
       marker until the other lanes reach their next one. The sequence
       numbers match, so a group of samples from two marker periods is
       delivered.
     - serious
     - Held markers are dropped after a wait of 48 core cycles, as derived
       in the Flycatcher-DPD specification (Sizes and margins).
     - The alignment protocol model, and testbench run ``lane_faults``.
   * - R18
     - A lane is not ready for a single cycle while a stopped lane holds a
       stale marker. Deskew searches again, and the stale marker is paired
       with fresh markers.
     - serious
     - Deskew flushes whenever a lane is not ready or alignment is lost, and
       each lane discards the words it held on entry before the search
       resumes.
     - The alignment protocol model, and testbench run ``lane_faults``.
   * - R19
     - Holding ``hreadyout`` at 1 in reset contradicts serving a transfer
       held over ``hresetn``. With ``hready`` looped, the state of a write
       queued as ``hresetn`` falls (data phase pending, ``hreadyout`` 0) is
       also a power-up state with the same inputs, so no design can both
       hold it and leave it.
     - serious
     - While the synchronized ``hresetn`` is low, a waiting data phase ends
       with the two-cycle ERROR and no transfer is taken into the core. The
       release 1.0 runs that expected a held transfer to be served now
       expect ERROR, with the specification.
     - Testbench runs ``resets`` and ``host_errors`` on the patched RTL, and
       run ``host_loop`` started from that state.
   * - R20
     - With ``hresetn`` rising just before an edge, the slave takes a
       transfer while its reset is still asserted, which gives the same
       state as the stuck power-up one. Only the metastable first
       synchronizer stage could tell them apart.
     - serious
     - The edge counts start from the synchronizer's second stage. A
       transfer sampled once it is high is served, an earlier one gets
       ERROR, and the interface (Reset of the host interface) gives the
       counts and the 700 ps window.
     - Testbench run ``host_loop`` (an access at each of the first edges
       after ``hresetn`` rises, and a rise within 700 ps of an edge), which
       the sign-off's gate simulation repeats on both netlists.
   * - R21
     - A write to IRQ_ENABLE is sampled, ``hresetn`` falls 0.3 ns later and
       the master drives zero write data. The slave's reset asserts two
       edges later, so it raises the request with data 0 and the core
       writes 0. Release 1.0's bench master kept ``hwdata`` in reset.
     - serious
     - No request is raised and no payload is loaded once the synchronizer's
       second stage is low. Only a fall less than 700 ps before an edge can
       still raise a request at that edge, and the interface asks the master
       to keep ``hwdata`` that long.
     - Testbench run ``host_loop`` (``hresetn`` in each cycle of a write, with
       a master that drives zero data in reset, then a read of the
       register).
   * - R22
     - The routed layout has no free sites, only fillers, since the routing
       and the timing ECO stages fill every free site.
     - minor
     - The ECO removes fillers where it places its cells and lists them
       under the frozen exceptions of the release 1.1 sign-off
       configuration, with the reason.
     - The frozen check of the release 1.1 sign-off run.
   * - R23
     - The reset synchronizer's timed pair has no reset, so the slave's
       timed reset is unknown for two edges after power-up, and a random
       waiting state could raise a request with a random address while the
       core is out of reset.
     - minor
     - The gate of R21 covers it, since the second stage is low while
       ``hresetn`` is.
     - Testbench run ``host_loop`` from random register states, with every
       reset low at power-up. The case with ``core_rst_n`` already high is
       not tested, because the core's own random state then hides a stray
       access at the ports.
   * - R24
     - A write waits for its request and ``hresetn`` falls 200 ps before
       the next ``hclk`` edge, while the master's reset drives ``hwdata``
       to 0. In release 1.1 one net, gated by the asynchronous early reset
       view, sets the request and enables the 47 payload flops through
       separate enable logic, so the request can rise while some payload
       flops keep the previous address or take 0, and the core writes the
       wrong register or value.
     - serious
     - Release 1.2 loads the payload at one edge and raises the request at
       the next, each only with the early view low (R25, R26).
     - The enable check of every testbench run, which fails on the release
       1.1 slave (``make enable-check-fails-1.1``). ``make
       timed-sweep-fails``: the sweep of the fall across the edge on the
       routed release 1.1 netlist with its delays finds zeroed and mixed
       words.
   * - R25
     - A design that keeps the release 1.1 load condition and adds a stage
       flag loads the payload at E1 and again, with the same values, at E2,
       where the request rises. A check on values passes, but a fall
       300 ps before E2 lets some ``request_wdata`` flops take the master's
       0 as the request rises.
     - serious
     - The interface states the rule in enables: the load needs the loaded
       flag clear, so no payload register is enabled at the request edge.
       The bench master clears ``hwdata`` at the fall of ``hresetn``.
     - The enable check, which fails on such a slave (``make
       enable-check-fails-reload``, tests/cases/enable_bad), and the
       mutants that join the two edges (``make enable-check-fails-joined``).
   * - R26
     - A payload is loaded at E1, ``hresetn`` falls just after and the
       master gets ERROR. After the reset a read of ID is taken, and a
       loaded flag that survived the reset raises a request with the old
       write's payload, so IRQ_ENABLE is written by a transfer that got
       ERROR.
     - serious
     - The loaded flag lasts one edge, the request rises only at the edge
       after the load in the same data phase, and a new transfer and the
       early view clear the flag and ``issued``.
     - The enable check's clause on stale payloads, and the ``hresetn``
       cases of run ``host_loop`` in each cycle of a write followed by a
       read.
   * - R27
     - A read finishes at edge F while ``hresetn`` falls inside F's setup
       window. ``hresp`` takes the reset arm (1) and ``hreadyout`` the
       normal arm (1), so the master sees an ERROR without its first
       cycle. This is present in release 1.1.
     - serious
     - A data phase that finishes at the first edge of a reset completes
       with its normal response, and wherever the reset and normal arms of
       the response pair differ, ``hreadyout`` is 0 in both.
     - The response check of every run (an ERROR second cycle follows a
       cycle with ``hreadyout`` 0 and ``hresp`` 1), seen failing with
       ``make response-check-fails``, and the register table of the
       Flycatcher-DPD specification (Host access).
   * - R28
     - Once ``rtl/`` holds release 1.2, the release 1.1 patch no longer
       applies, the ECO stage would edit the release 1.2 database, and the
       release 1.0 and 1.1 configurations would judge release 1.2.
     - serious
     - A committed patch from the current sources back to release 1.0
       (``releases/``), each earlier release built in its own folder, both
       configurations pointed there once, and their views in ``views/1.0``
       and ``views/1.1``.
     - ``make signoff-1.0`` and ``make signoff-1.1``, and the earlier
       releases' bench in CI.
   * - R29
     - The release 1.1 floor of +33.1 ps setup is the trainer's worst path,
       which the change does not touch, so a respin that meets every target
       can still miss it.
     - serious
     - The floors stay on the classes that the change touches (fabric
       domain, AHB inputs and outputs, bounded ``hresetn`` paths), and the
       margins table gives every class before and after.
     - ``make margins`` of the release 1.2 layout.
   * - R30
     - An ERROR from the core behind another access takes 9 + 2 + 1 = 12
       cycles in release 1.1, the bound itself, and one more edge in the
       access exceeds it.
     - minor
     - The interface restates the bound as 16 cycles, a margin of 3 over
       the longest data phase of 13.
     - The data-phase length checks of runs ``host_errors`` and
       ``resets`` against the stated lengths.
   * - R31
     - With ``scan_mode`` at 1 a read at edge 3 after ``hresetn`` rises saves
       a cycle in release 1.1, and with a load before and a request after
       the timed reset it saves none.
     - minor
     - The interface fixes the counts with ``scan_mode`` at 0: a transfer
       sampled at edge 3 or later raises its request two edges later, and
       the changed count at edge 4 is listed as a change of the
       interface.
     - Run ``resets`` and run ``host_loop`` (accesses at each of the first
       edges after ``hresetn`` rises).
   * - R32
     - The plan named only the request and the response pair as reached by
       the early reset view, but it also reaches the payload, the loaded
       flag and ``issued``.
     - minor
     - The specification (Host access) lists every register that the early
       view reaches without a clock and why each mixed outcome is harmless.
     - The crossing entry of the release 1.2 sign-off configuration names
       the same registers.
   * - R33
     - The profile memory's ``clk`` is fed by a gate in its wrapper. The
       clock-tree stage takes each SRAM clock pin off before the tree and
       hangs it back by walking only buffers and inverters, so behind a gate
       it puts the pin back bare on the gate's output, a single-sink net
       that the tree builder skips. An ICGx1 driving the 25 fF pin at SS
       takes about 170 ps with about 330 ps of transition, so the pin lands
       near 490 ps, outside the window of 300 to 350 ps and over the clock
       transition limit of 80 ps.
     - serious
     - Each SRAM gate is sized to ICGx8DC and placed at its SRAM. The
       clock-tree stage hangs it on the tree through a tap buffer at a tree
       net and schedules its clock pin early by the gate's measured delay,
       aiming the SRAM pin at 312 ps at SS. On the extracted release 1.3
       layout the 13 pins land at 312.8 to 340.4 ps with at most 62.2 ps of
       transition at a gate.
     - The insertion and clock transition checks of ``make
       signoff-scripts`` (``check_insertion``, ``check_clock_slew``), which
       list every SRAM clock pin and every gate clock pin. The insertion
       check fails on a gated SRAM pin at 490 ps
       (``insertion_gated_fails`` of ``make signoff-scripts-fail``).
   * - R34
     - In lane 0 the path from ``g_lane[0].u_lane_rx.port_word[23]`` to
       ``g_lane[0].u_buffer.memory/wdata_in[23]`` is already the worst hold
       path (+14.8 ps). Clocking only the port registers earlier takes that
       much off this path, and a gate on the write port adds its delay to
       ``wclk``, so the 677 hold buffers on the lane inputs reappear on the
       128 write-data pins, and a large shift breaks the lane skew limit.
     - serious
     - The write ports stay ungated. Each lane's ``rx_clk`` tree is cut to
       one level, two root buffers from the port, each driving one half of
       the port registers and the write pin together. Far sinks, such as
       the core reset's synchronizer in the lane clock, get a buffer of
       their own.
     - The By lane table of the hold census (``make hold-buffers``), which
       sets each lane's buffers at the ports beside those on its write
       pins.
   * - R35
     - In release 1.2, 654 of the 1,295 core register hold buffers serve the
       gated groups (trainer weights 338, coefficients 210, ``g_stage`` 63,
       ``staged_slot`` 43), because every sink behind a gate clocks late.
       New register and SRAM gates would repeat this.
     - serious
     - The tree builder balances through every gate, the existing ones
       included, and new register groups are chosen with their hold cost
       counted. The clock-tree stage stitches the scan chains again along
       the built tree, so that shift paths stay under one leaf buffer.
     - The By clock gate table of the hold census, and the insertion of
       the sinks behind each gate in the insertion check.
   * - R36
     - Removing every core-side SRAM input hold buffer (about 915) and every
       lane input hold buffer (677) from the 3,564 of release 1.2 leaves
       1,972, against a target of 2,000, and R34 and R35 add buffers back.
       About 2,400 to 2,700 is realistic, and an area target of
       6,950 um\ :sup:`2` needs the 2,000.
     - serious
     - The targets are at most 2,500 hold buffers and 7,000 um\ :sup:`2` of
       standard cells. Hold is repaired with the kit's delay cells
       (HB1xp67 to HB4xp67), one of which stands in for a chain of two to
       four buffers, and only on global-route estimates and extracted
       wires.
     - The hold census with ``HOLD_BUFFER_LIMIT=2500``, and the
       ``cell_area_um2`` goal of signoff/release_1.3.toml.
   * - R37
     - ``models/`` holds a simulation model of ICGx1 only, so a netlist with
       a larger gate cell cannot be simulated.
     - minor
     - ``models/`` holds a model of each gate cell used.
     - The sign-off's gatesim, and the project's netlist runs.
   * - R38
     - With the SRAM gates' test enable on ``scan_en``, the project's timer
       gives the SRAM pins behind them no edge in ``shift`` mode, because it
       passes no edge through a gate whose test enable is held at 1 (876
       endpoints were untimed that way in release 1.2).
     - minor
     - Every gate's test enable is ``scan_en``, so in ``shift`` mode every
       gate passes every edge, the registers behind register-group gates
       shift, and the SRAMs see a free-running clock as in release 1.2. The
       sign-off's timing check times the SRAM pins behind gates in that
       mode. The margins table and the hold census leave 13 SRAM clock pins
       and the registers behind gates untimed there, and their reports say
       so.
     - The sign-off's timing check in ``shift`` mode, and the untimed
       counts in the reports of ``make margins`` and ``make hold-buffers``.
   * - R39
     - The Gray buses show about 550 ps of slack against their 700 ps bound,
       but their skew (38.4 of 100 ps) is not a slack, so downsizing on
       slack can widen it unseen.
     - minor
     - The Gray pointer nets are left out of any sizing, and the Gray report
       is read on the final layout after sizing.
     - The Gray report of ``make views`` (``check_gray``).
   * - R40
     - The testbench fixed each lane's nominal period at 1/0.5625 ns, so at
       ``+period_ns=0.8`` the lanes ran at 562.5 MHz under a 1.25 GHz core,
       slower than the core reads them. Its counts of one clock against
       another (data phase lengths, alignment and time-out limits, pulse
       trains, reset offsets) were fixed at the 1.125 GHz ratios. At 0.8 ns
       7 of 11 runs failed, the first host read landing on the second
       ``hclk`` edge of the ``hresetn`` rise, which the interface answers
       with ERROR.
     - serious
     - Each lane's period is twice the core period at the same ±200 ppm,
       and every such count is derived from the periods in the testbench
       and stated for both grades in the specification and the interface.
     - The sign-off's bench check on ``signoff/flycatcher_dpd_1g25.toml``
       and ``make bench-sim-1g25`` in CI (``make ci-grade``), beside the
       same runs at 0.888889 ns.
   * - R41
     - The testbench expected a drive latency of exactly 9 cycles, where the
       specification allows at most 10, the same for every pulse and
       profile. A design that spends the spare cycle fails every run, and
       the rule itself was not checked.
     - serious
     - The drive checker measures the latency of every pulse, fails over 10
       cycles or where pulses differ, and the reference model, the
       recorder's expected data and the impulse checks take the measured
       value.
     - ``make latency-cases`` in CI: a copy with 11 cycles and one whose
       latency depends on the profile fail with their own messages. From
       release 2.0 the design itself has 10 cycles, and the case that passes
       every run at 10 cycles is the unchanged RTL.
   * - R42
     - The timed read sweep fixed 16 ``hclk`` cycles to 45 core cycles,
       true at 1.125 GHz only, and the four-state, reset and SRAM wrapper
       benches fixed the core and lane periods.
     - minor
     - Each bench takes the core period from ``+period_ns`` and derives the
       lane period and the phase ratio from it (8 ``hclk`` cycles at
       800 ps).
     - ``make xcheck``, the RTL reset sweeps and the SRAM wrapper check at
       both periods, and the timed sweeps on the release 1.3 layout with
       their point counts unchanged (``runs/bench_1g25.rst``).
   * - R43
     - The failing case of the four-state check stopped at elaboration, as
       its top no longer had the ``TAPS`` parameter, so it failed for a
       reason other than the one it shows.
     - minor
     - The case takes the define back, and the bad top is caught with its
       unknown outputs.
     - ``make xcheck-bad``.
   * - R44
     - The specification gave the reset chain of an access in flight as 10
       edges while listing 7, since the core reset's own 3 edges were
       missing.
     - minor
     - The chains are listed edge by edge for both grades. The 40 ns
       minimum reset still covers the longest chain (15 ``hclk`` edges,
       37.5 ns) at 1.25 GHz.
     - Run ``resets`` and the four-state reset check at both periods.
   * - R45
     - The plan expected the SRAM inputs (1,243 of 1,939 hold buffers,
       +115 ps of setup at 888.9 ps) to become the class where setup and
       hold meet at 800 ps. They keep +122.7 ps of setup on the trial's
       global routes and +74.6 ps routed, and no hold buffer there sits on
       a path under the +32.8 ps floor.
     - minor
     - No change for the SRAM inputs. The gated SRAM pins land 4 to 26 ps
       before their feeding registers, which helps their hold.
     - The SRAM section of ``make trial-report`` (``runs/trial_1g25.rst``).
   * - R46
     - The release 1.3 RTL meets the release 1.3 floors at 800 ps only with
       30.4% of its cells in SLVT on global routes (29.9% routed), over the
       specification's 25%. The synthesis at 800 ps already takes 36.2%,
       7,321 SLVT cells feed only the drive FIR's byte products and 2,329
       the trainer multipliers' first stages.
     - serious
     - Proposed for the speed work, not made: the drive FIR spends its
       spare latency cycle on a third product stage (10 cycles), and the
       trainer's filter, gain, update and error square multipliers take a
       third stage inside the 11-cycle sample period, with each weight
       accumulate a single-cycle read-modify-write.
     - The trial record's last section, to be measured by a new trial.
   * - R47
     - The routing stage's downsizing took an ``OAI22xp33`` in the
       trainer's coefficient words to its smallest size, and detailed
       routing at 800 ps lengthened its net to 342.7 ps of slew against
       Liberty's 320 ps at SS. The ECO stage's slew repair, with a tenth of
       the limit in hand, left it.
     - minor
     - Proposed: the ECO stage sizes up any driver whose extracted slew is
       within its margin of the limit.
     - The sign-off's electrical check on the routed trial.
   * - R48
     - The stage hashes held the design and ``TAPS`` but not the grade, so
       a stage built at one grade was taken as current at the other in a
       shared build folder.
     - minor
     - Each grade builds in its own folder, and the grade is hashed into
       every stage's inputs.
     - The release 1.3 stages rebuild byte for byte after the change
       (``runs/trial_1g25.rst``).
   * - R49
     - With a third stage only in the filter multiplier ahead of the error,
       the filter sum and the error land one phase later. A reference read
       moved two phases would give ref(n) to phase 9 and ref(n - 1) to the
       error, and an error moved two phases would put the gain where the
       update of the sample before is issued. Every update would be wrong.
     - serious
     - The reference read moves one phase with the error, and the
       specification gives the schedule phase by phase (Trainer, Schedule).
     - The locked testbench's trained-profile and error-power comparisons
       with the reference model, bit for bit, in every run at 800 ps
       (``make bench-sim-1g25`` and the sign-off's bench).
   * - R50
     - The last update of a pass writes w(p,2) and w(p,3) at phases 8 and 9,
       three cycles later than in release 1.3. An end of pass moved by one
       cycle would commit two weights without their last update, and the
       last error square of one pass could reach the next pass's sum.
     - serious
     - The end of a pass (error power, passes count, commit, done and
       interrupt) falls at the update period's last phase, after the last
       weight write, and both squares of a sample enter the sum within its
       own update period.
     - ``make hazard-cases`` in CI, against the workload's first training,
       a directed pass of one loud sample from zero weights.
       ``tests/cases/hazard_early_end`` ends the run and the pass at phase
       TAPS + 3, and ``tests/cases/hazard_late_write`` holds every weight
       write back five cycles, onto its next same-phase read; the bench
       fails both on a TRAIN_COEF word of that pass.
       ``tests/cases/hazard_late_square`` latches the error power before the
       pass's last error square and carries that square into the next
       pass's sum, and the bench fails on that pass's TRAIN_ERROR, which
       reads 0 against 10,744 (0x29f8). Each message names the failing check
       without its values. The four hazard cases are fault entries of the release
       2.1 and 2.2 sign-offs.
   * - R51
     - The swap back to LVT after the slew repair tested only the floor. An
       SLVT driver on a long routed net whose slew sits just outside the
       sizing margin is left alone by the repair, then swapped, and an LVT
       cell of the same size drives a slower edge, past 320 ps at SS, as the
       trial's ``OAI22xp33`` at 342.7 ps did.
     - serious
     - The ECO stage sizes up every driver within 10% of the slew limit,
       allows a swap only where the driver's nets stay outside that margin
       and the paths keep +40 ps of setup and the hold margin, and checks
       the slew and sizes again after the last swap. Clock-tree cells and
       the Gray pointer drivers are left out of both.
     - The sign-off's electrical check and ``make signoff-scripts`` (clock
       slew) on the release 2.0 layout. On the trial's routed database the
       changed stage took SLVT from 29.9% to 9.5% with no pin over the
       limit (worst 276.3 ps). On the release 2.0 layout it left 5.2% SLVT
       and no driver within the margin, and the electrical check passed
       13 of 13 items (``runs/release_2.0.rst``).
   * - R52
     - The final utilization was about 56.0%, not near release 1.2's 55.3%,
       and the new flops all land in the drive FIR's region, so a
       die-wide figure can hide a crowded region.
     - minor
     - The plan states 56.0%, and routability is judged from the drive
       FIR region's own density and congestion on the first global route.
     - ``make region-map`` on the first global route of the release 2.0
       RTL (``runs/region_map.rst``): the FIR region's density rises from
       51.2% to 53.7% with no bin over 73.1%, its mean congestion from
       31.5% to 34.0% with no gcell over 100%, and the router ends without
       overflow. The release 2.0 layout finishes at 56.6%.
   * - R53
     - Edge 3 registers each sample with its own pulse's coefficients, so
       stages 4 to 10 carry finished products. A profile tag carried past
       edge 3 would change no output bit, and would add unloaded flops and
       surviving mutants.
     - minor
     - No profile tag runs past edge 3. Only the output-valid and
       pulse-start pipelines grow by one stage with the data.
     - ``make hazard-cases``: ``tests/cases/hazard_short_valid`` shortens
       the output-valid pipeline by one stage, and the drive checker fails
       the workload on its ``dac_valid`` rule (``dac_valid`` rose at edge 14
       after the reset, with a drive latency of 10 cycles). The sign-off's
       mutants on the release 2.0 RTL of commit c50bff1 caught 30 of 30
       and 20 of 20, none surviving.
   * - R54
     - On a square grid of pitch 20 um the centre of each square is 20 um
       from all four points, before the group's 7 um of cells and
       legalization. The edge strips, the flanks of the 64x256 SRAM and the
       south end of the 42 um bank channel lie 21 to 41 um from a group, and
       removing an interior group leaves its square's centre at 20 um, so a
       planted fault would pass.
     - serious
     - Core groups stand on a staggered lattice (rows 15 um apart, 30 um
       along a row, alternate rows offset by 15 um), whose worst Manhattan
       distance is 15 um, and the spare stage adds groups until every
       sampled row site lies within 18.5 um of one: 37 on the lattice and 9
       on the edges and SRAM flanks (Spare cells).
     - ``make check-spare-reach`` in CI on the placed design and
       ``make check-spare-reach-final`` in ``make signoff``: on the layout
       of commit f560771 the worst cell lies 18.60 um from a core group,
       17.69 um from an ``hclk`` group and 16.36 um from its lane group.
       ``make check-spare-reach-fails`` drops edge group 02, which alone
       covers 184 cells by the script's own report, and the check fails
       on them.
   * - R55
     - A lane status bit (a word with both marker and fill set) must be held
       in an ``rx_clkK`` flop, and the plan had none; a core spare flop
       taking two foreign signals breaks the synchronizer scheme. The one
       ``hclk`` group had no neighbour for a larger change.
     - serious
     - A lane group beside each elastic buffer holds two scan flops on its
       lane clock and a tie-low cell, and two ``hclk`` groups stand beside
       the AHB slave. The chains grow to 66 flops (3 to 6) and 114 (7).
     - The spare map in ``views/2.1`` and the scan chain list: chains 3 to
       6 hold 66 flops each and chain 7 holds 114 on the layout of commit
       f560771. The scan shift simulation of ``make signoff``
       (``signoff-scan-check``) shifts through all eight chains at these
       lengths.
   * - R56
     - AOI22 and OAI22 at x1 are 0.54 um wide, so a group is 6.97 um of row
       and 1.88 um2, and about 70 groups would exceed a 100 um2 budget and
       pass a 7,600 um2 goal by nothing.
     - minor
     - The budget is the group count times 1.881 um2 with room, at most
       150 um2, reported apart from the logic; the logic stays within
       7,500 um2 and the whole standard-cell area goal is 7,650 um2.
     - The release 2.1 configuration's cell-area goal of 7,650 um2 and the
       spare report (``make spare-report``): 48 full groups and four lane
       groups take 93.4 um2.
   * - R57
     - The spares were to go in after global placement, while the floorplan
       figure and CI's flow stop there, so the 58% bound never saw them.
     - minor
     - The groups are placed and fixed after the power grid and before scan
       insertion and global placement.
     - CI's floorplan and cell checks (``make ci-flow``) count the spares:
       55.68% at the floorplan on the frozen core of 26,572 um2 (55.33%
       for release 2.0), and the placed netlist's equivalence proof passes
       with them.
   * - R58
     - The rule that every spare input is tied and every output open does
       not hold for the spare flops' scan and clock pins, and the ``hclk``
       group had been given the core insertion window.
     - minor
     - Gate inputs are tied within their group and outputs open; a flop's
       data input is tied low and its clock, scan input and enable follow
       its domain. Core spare flops keep the 300 to 350 ps window, lane and
       ``hclk`` spare flops their trees' 80 ps skew.
     - ``make check-spare-connections`` in CI and
       ``check-spare-connections-final`` in ``make signoff``, and
       ``make check-spare-connections-fails``, which moves one spare input
       onto another group's tie cell. The insertion and skew scripts
       (``make signoff-scripts``) count every spare flop: core insertion
       307.0 to 341.8 ps, skew at most 13.6 ps in the lane and ``hclk``
       domains.
   * - R59
     - The plan spoke of four clip conditions, but the rounding clips with
       two compares per part (rounded value above 8191, below -8192),
       eight in all, and no register holds them. ``result_i`` reads 8191
       both for a rounded 8191, which is no clip, and for a rounded 9000.
       Synthesis may keep each compare as a net or fold it into the gates
       of every result bit, and the ECO stage would then stop where the
       base differs, with nothing planned.
     - serious
     - The compares are found in the release 2.1 final netlist and each is
       proved against its RTL expression before the budget is fixed. A
       missing one is rebuilt from the rounded sum's top bits, and the taps
       and groups follow from what is found (specification, Output
       clipping status).
     - ``make release-2.2-taps`` on the release 2.1 netlist proved 12 nets
       over all 262,144 values of the sum's bits 30 to 13, each part's
       above compare in both polarities and its below compare inverted,
       and the ECO stage checks the driver of each tap (commit 90aaff8).
       ``make release-2.2-taps-fails`` shows the proof stopping on a
       renamed sum register. The patched testbench clips each part at both
       rails and leaves the bit clear at exactly 8191 and -8192. The
       sign-off's equiv check proves the ECO layout against the resynthesis
       of the patched RTL with every point decided, and its rtl check
       proves it against the patched RTL (``runs/release_2.2.rst``).
   * - R60
     - A release 2.1 driver that polls for IRQ_STATUS other than 0 returns
       early once a pulse clips (0x20), and one that writes all ones to
       IRQ_ENABLE now enables ``dac_clip``, so a handler that clears only
       bits 0 to 4 leaves ``irq`` high while pulses clip. The plan said
       software would see no change.
     - serious
     - The change is listed as visible to software. Software must mask
       IRQ_STATUS to the bits that it handles and write 0 to IRQ_ENABLE
       bit 5 unless it handles ``dac_clip``.
     - The interface (Output clipping status) and the integration notes
       (What changes against release 2.1) state the rule. The patched
       testbench reads both registers before and after a clip with bit 5
       disabled and writes all ones to IRQ_ENABLE (``host_errors`` run).
   * - R61
     - The spare flops have only ``QN``, so with every tap in true polarity
       the change takes about 21 gates, not 14, and fills two register
       groups.
     - minor
     - The budget is counted from the taps and their polarity, with three
       to four core groups near the registers.
     - The ECO stage's report of the spares used by group: 26 cells, 6
       flops and 20 gates, in groups 12 and 31 by the output stage and 05,
       09, 15 and 16 by the registers. The flop count is higher than the
       budget because each part needs a flag flop of its own behind one
       NAND2. The spare map that ``make release-2.2-views`` wrote marks the
       26 cells in its ``used`` column.
   * - R62
     - The groups nearest the result registers lie 60 to 90 um from those
       nearest the interrupt registers, far beyond the 20 um of the timing
       budget, and the net is driven by a spare x1 gate or BUFx2 that
       cannot be resized. Driven by a flop's ``QN``, it would also carry
       that flop's scan hop.
     - minor
     - The net is driven by a spare buffer, repeated through the buffers of
       groups on its way where its extracted slew needs it, and timed
       against both floors. A group used this way counts as used.
     - The link is the BUFx2 of group 12 with 90.9 um of wire to group 16
       and no repeater. ``eco/2.2/time_change.tcl`` on the flow's own
       extraction of the ECO layout reads 94.4 ps of slew at its far pin at
       SS. The sign-off's electrical check passed, and the margins by class
       of release 2.2 meet both floors in both modes (``make signoff``,
       ``runs/release_2.2.rst``).
   * - R63
     - ``irq`` leaves through the ``hclk`` synchronizer of ``irq_level``,
       and ``core_clk`` and ``hclk`` are asynchronous, so one core edge
       reaches ``irq`` at one of two ``hclk`` edges. A testbench that
       expects one edge fails at some phases or covers only one.
     - minor
     - The set edge of the bit is given in core edges (edge 10, with
       ``dac_data``) and ``irq`` as a bound of one core cycle plus 3
       ``hclk`` cycles, as for bits 0 to 4.
     - The specification and the interface (Output clipping status). The
       patched testbench checks that bound at 16 clock phases: ``irq`` rose
       5.9 to 8.2 ns after the set edge (bound 8.3 ns).
   * - R64
     - In release 2.1 every spare flop captures 0 from its tie-low cell. In
       release 2.2 the used spare flops, ``irq_level`` and response bit 5
       capture new functions in the same chain order and length, so
       release 2.1 patterns fail on good release 2.2 parts.
     - minor
     - Scan patterns must be generated from the release 2.2 netlist.
     - The integration notes (What changes against release 2.1, and Scan).
       The scan shift simulation passed through all 8 chains on the
       release 2.2 netlist (``signoff-scan-check`` in ``make signoff``,
       ``runs/release_2.2.rst``).
   * - R65
     - A core reset lasts at least 50 core cycles, and zeros reach the sum
       registers about 11 edges into it, so a clip ANDed with the fill
       condition equals the clip for every legal reset and the flags' reset
       value is never seen. Mutants that remove either term survive every
       legal test, while each term adds a gate level and a short hold path
       on the edge-9 nets.
     - minor
     - No fill term and no reset on the clip flags, with the pipeline flush
       stated in the specification beside the minimum reset length. The
       taps are taken where the compare nets have slack, with at most one
       gate level in front of the first spare flop.
     - The specification (Output clipping status) and the ECO stage, which
       puts one NAND2 in front of each flag flop. The patched testbench's
       reset cases keep the bit at 0 from the reset until the first
       clipping sample, the sign-off's mutants of the patched RTL were all
       caught (30 of 30), and the margins by class meet both floors
       (``runs/release_2.2.rst``).
   * - R66
     - Feeding ``irq_level`` from six enabled bits and adding bit 5 to the
       read data moves the data inputs of two base registers onto nets
       driven by spares. The release 2.1 rule allowed only ``spare_`` cells
       to be connected, and the frozen table did not keep the netlist, so
       the change would either fail the spare connection check or leave
       these moves unchecked.
     - minor
     - The rule is amended: a change may also move input pins of base cells
       onto nets driven by spares, naming each. The frozen table keeps the
       netlist with the used spares and the two moved pins as its only
       exceptions, each with its reason.
     - The integration notes (Metal-only changes) name the two pins, the
       ECO stage's log moves exactly those two, and
       ``signoff/release_2.2.toml`` lists them under the frozen table's
       exceptions. The frozen check of release 2.2 passed 8 of 8 with those
       28 exceptions (``runs/release_2.2.rst``).
   * - R67
     - TAPS = 4, two trainings of one pass and no commit, the first ending
       with peak taps (2, 2) and the second with (0, 1). While the second
       is still busy, a TRAIN_STATUS read returns (0, 2). The peak registers
       hold the running arg-max of the search over the rounded weights and
       feed the read data directly, so they step (2, 2), (0, 2), (0, 0),
       (0, 1) on consecutive core edges. The interface allows only the
       previous or the new pair.
     - major
     - Release 2.3 keeps the search in the base registers and adds one
       register per field that loads at the search's last stage, made from
       spare cells in the metal layers. The phase 1 registers take the
       search's next value, since the last stage may still change phase 1.
     - ``+test=peak_taps`` times one read onto each core edge around the
       end of a training, at 4 and 2 taps. It fails on release 2.2 and
       passes on release 2.3 (``make release-2.3-peak-check`` and
       ``make release-2.3-peak-check-fails``, ``runs/release_2.3.rst``).
   * - R68
     - A metal-only change joins the slave's early reset view to the next
       state of ``hrdata``. The crossing entry of scheme other for
       ``hresetn`` into the slave takes ``u_ahb_slave.*``, so it accepts the
       new unclocked path to a bus output under a reason that names only
       the request flop, the payload registers, ``loaded``, ``issued``,
       ``hreadyout`` and ``hresp``.
     - minor
     - The entry names those eight registers and no pattern, in release
       2.3's configuration and in the 1.25 GHz grade's. The configurations
       of the earlier releases keep the entry that they were signed off
       with.
     - The crossing check of ``signoff/flycatcher_dpd_1g25.toml`` on the
       release 2.1 layout gave the same table of crossings before and after,
       52 crossings onto the eight registers and none unlisted, and the
       release 2.3 sign-off runs it on the ECO layout
       (``runs/release_2.3.rst``).
