Flycatcher-DPD specification
============================

Flycatcher-DPD is the closed-loop predistortion engine of one XY drive line.
A control chip carries 32 copies of it. The pulse sequencer feeds the block
two complex samples per core cycle, and the block sends two predistorted
complex samples per cycle to the DAC serializer, which runs at 2.25 GS/s
(2.5 GS/s in the 1.25 GHz grade). The predistortion is a two-phase complex
FIR whose coefficients come from one of 64 stored profiles, selected per
pulse by the sequencer.

The loopback ADC returns the line's response on four lanes. The block
rebuilds the sample stream on the core clock, records 2,048-sample blocks of
what it sent and what came back, and fits an inverse of the line by
normalized LMS. The fitted coefficients are written into a spare profile,
which the sequencer then selects. A host configures the block over AHB-Lite.
The ports and registers are given in the Flycatcher-DPD interface document.

The block is built flat in ASAP7 as one level, ``flycatcher_dpd``. It
contains about 50,000 standard cells and 13 SRAM macros.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Unit
     - Clock
     - Function
   * - ``lane_rx`` (4)
     - rx_clkK
     - Input port register, header decode, fill-word deletion, write pointer
       in binary and Gray code, overflow flag.
   * - ``elastic_buffer`` (4)
     - rx_clkK and core_clk
     - Wrapper of the 32x46 two-clock SRAM, one entry per data word.
   * - ``lane_read`` (4)
     - core_clk
     - Write pointer synchronizer, read pointer, head word registers,
       backlog test, lane-ready state, counted flush.
   * - ``deskew``
     - core_clk
     - Flushing, marker search and reading of the four lanes, sequence
       check, groups of four samples.
   * - ``drive_fir``
     - core_clk
     - Input port register, boundary detection, two-phase complex FIR,
       rounding, saturation, output port register.
   * - ``profile_store``
     - core_clk
     - Wrapper and port arbiter of the 64x256 profile SRAM.
   * - ``recorder``
     - core_clk
     - Reference and capture block writers, bank mapping, read ports.
   * - ``trainer``
     - core_clk
     - NLMS fit of a per-phase inverse, error power, commit into a profile.
   * - ``regs``
     - core_clk
     - Register file and the core side of the access handshake.
   * - ``ahb_slave``
     - hclk
     - AHB-Lite slave, request side of the access handshake, ``irq``.
   * - wrappers
     -
     - ``sync_2ff``, ``reset_sync``, ``clock_gate`` and one wrapper per SRAM
       kind.


Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 17 17 16 32

   * - Clock
     - Period, 1.125 GHz grade
     - Period, 1.25 GHz grade
     - Source
     - Contents
   * - ``core_clk``
     - 888.889 ps
     - 800 ps
     - chip PLL, mid east edge
     - Drive path, lane read sides, deskew, recorder, trainer, registers.
   * - ``rx_clk0`` to ``rx_clk3``
     - 1,777.42 ps at +200 ppm (562.5 MHz nominal)
     - 1,599.68 ps at +200 ppm (625 MHz nominal)
     - lane PHY, west edge
     - Lane front end and write side of the lane's elastic buffer.
   * - ``hclk``
     - 2,500 ps
     - 2,500 ps
     - fabric, south edge
     - AHB-Lite slave and its half of the access handshake.

The same RTL serves two speed grades. Release 1.3 is the 1.125 GHz grade.
The 1.25 GHz grade is for a chip whose converters run at 2.5 GS/s, and it
keeps the function, the latency and the training rate in core cycles, and the
port budgets in picoseconds. In both grades each lane clock runs at half the
core clock within 200 ppm, so every count of lane words against core cycles
in this document (the backlog limit, the wait, the buffer depth and the
deskew catch-up) is the same in both, and a time that involves only these
two clocks is 0.9 times as long in the 1.25 GHz grade. Counts against
``hclk`` are given for both grades. The testbenches take the core period
from ``make`` as ``BENCH_PERIOD`` (0.888889 ns by default, 0.8 ns for the
1.25 GHz grade) and derive the lane periods from it. The flow and the
functional constraints take the grade from ``SPEED_GRADE`` (``1g125`` by
default, or ``1g25``), and ``constraints/periods.sdc`` holds the periods of
both grades.

All six clocks are asynchronous to each other. The design has two modes. In
``func`` both ``scan_mode`` and ``scan_en`` are 0. In ``shift`` both are 1
and all clocks run at 10 ns. Scan capture is timed in ``func``.

Setup uncertainty is 30 ps on ``core_clk``, 50 ps on the lane clocks and
75 ps on ``hclk``. Hold uncertainty is 8 ps on all clocks. Timing is signed
off at SS, 0.63 V, 100 C, with hold also at FF, with 5% on-chip variation
and a 10% derate on the SRAM macros, whose timing views exist only at the
typical corner.


Resets
------

Each domain has an active-low reset port and a ``reset_sync``. The
synchronizer asserts its first two flops asynchronously and releases them on
its clock. Two plain flops follow, so that both assertion and release of the
domain reset are clocked and timed. The domain reset is active high and is
used synchronously, because no ASAP7 scan flop has an asynchronous reset. It
asserts 2 edges after the port falls and releases 4 edges after the port
rises. In ``scan_mode`` the asynchronous pair is bypassed and the port feeds
the two plain flops directly, so the domain reset follows the port after 2
edges in both directions.

The two plain flops matter for the SRAMs. With an asynchronous assertion, a
core reset could reach a profile SRAM address flop before a clock edge and
its write enable after it, and write the staging word into the wrong profile.
With both edges of the reset clocked, an SRAM write is either issued whole or
not at all.

A reset of one domain alone behaves as follows.

``core_rst_n``
   Clears the drive path, the lane read sides, deskew, the recorder, the
   trainer and all registers. A posted profile command and a recording or
   training in progress are dropped. The SRAM contents are kept. The core
   reset reaches each lane's write side through a synchronizer in the lane's
   clock, so both pointers of each elastic buffer restart at 0 together. The
   slave sees the core in reset through a synchronizer and completes each
   access with ERROR without raising a request.

``rx_rst_nK``
   Clears lane K's write side. The core sees the lane's reset through a
   synchronizer, holds the lane's read pointer at 0 and marks the lane not
   ready, so deskew flushes all lanes and then searches again. The order of
   the lane reset is given in Lanes and deskew.

``hresetn``
   Clears the AHB slave. The slave acts on its synchronizer's second stage,
   which the port clears at once: from the first edge it raises no request,
   loads no payload and ends a waiting data phase with ERROR, so that
   ``hreadyout`` is 1 from the second edge whatever the power-up state. An
   access whose request was raised before the reset is carried out once by
   the core, and the handshake returns to idle as the timed reset clears the
   request. After the reset the slave raises no request until its
   synchronized acknowledge is low. The interface (Reset of the host
   interface) gives the edge counts.

The registers that hold a handshake's address, write data and read data have
no reset and load only while the handshake is idle. A reset on one side
therefore does not change what the other side is sampling.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

A reset must last long enough to clear each pipeline and handshake that it
reaches. The longest chain belongs to ``hresetn``, which must let an access
that the core has already taken finish and let the acknowledge fall before
the slave leaves reset. The edges of each chain are counted below at the
slowest clock (``hclk``, 2.5 ns), which bounds the core and lane edges as
well, because ``hclk`` is the slowest clock in both speed grades. The last
two columns give the time of each step with the core and lane edges taken at
their own periods, the lane clocks at -200 ppm (1,778.13 ps and 1,600.32 ps).

.. list-table::
   :header-rows: 1
   :widths: 43 9 16 16 16

   * - Step of the longest chain (``hresetn``)
     - Edges
     - Time at 2.5 ns
     - 1.125 GHz
     - 1.25 GHz
   * - Slave reset asserts (2 edges), the request flop clears (1 edge),
       and one edge of margin
     - 4
     - 10.0 ns
     - 10.0 ns
     - 10.0 ns
   * - Core sees the request fall (two-flop synchronizer and one edge for
       metastability)
     - 3
     - 7.5 ns
     - 2.67 ns
     - 2.40 ns
   * - Core finishes an access already taken (4 cycles) and drops the
       acknowledge
     - 5
     - 12.5 ns
     - 4.44 ns
     - 4.00 ns
   * - Slave sees the acknowledge fall
     - 3
     - 7.5 ns
     - 7.5 ns
     - 7.5 ns
   * - Total
     - 15
     - 37.5 ns
     - 24.6 ns
     - 23.9 ns

The other chains are shorter.

.. list-table::
   :header-rows: 1
   :widths: 43 9 16 16 16

   * - Chain
     - Edges
     - Time at 2.5 ns
     - 1.125 GHz
     - 1.25 GHz
   * - ``core_rst_n`` asserts in the core (3 core edges) and in each lane
       clock to clear the lane write sides (3 lane edges)
     - 6
     - 15.0 ns
     - 8.00 ns
     - 7.20 ns
   * - ``core_rst_n`` ends an access in flight: it asserts in the core
       (3 core edges), the slave sees the core in reset (3 ``hclk``
       edges), ends the access with ERROR and drops the request (1 edge),
       and the core's request synchronizer sees it low (3 core edges)
     - 10
     - 25.0 ns
     - 15.33 ns
     - 14.80 ns
   * - ``rx_rst_nK`` asserts in 3 lane edges, is seen by the core in 3 more,
       and clears the read side in one
     - 7
     - 17.5 ns
     - 8.89 ns
     - 8.00 ns

The minimum length is therefore set to 40 ns, which is 16 edges of the
slowest clock, for each reset port alone and together. It holds at both speed
grades, since no chain needs more than 15 ``hclk`` edges. 40 ns are 45 core
cycles at 1.125 GHz and 50 at 1.25 GHz, and 22.5 and 25 lane cycles at the
nominal lane rates (562.5 and 625 MHz), against at most 8 core and 3 lane
edges that a chain needs. It assumes that all six clocks run during the
reset.

Release 1.1 ends a waiting host data phase with ERROR at the first two edges
of ``hresetn``, inside the first step of the chain, and leaves the timed
reset and the request flop as they were. The chain and the 40 ns therefore
stand.


Data formats
------------

.. list-table::
   :header-rows: 1
   :widths: 30 14 16 40

   * - Quantity
     - Width
     - Format
     - Note
   * - Drive input sample x
     - 12 bits
     - Q1.11
     - I and Q, two's complement.
   * - Coefficient h
     - 16 bits
     - Q2.14
     - I and Q, range -2 to 2 - 2\ :sup:`-14`.
   * - Drive output sample y
     - 14 bits
     - units of 2\ :sup:`-11`
     - Same LSB weight as the input.
   * - Captured sample
     - 12 bits
     - units of 2\ :sup:`-11`
     - From the lane words.
   * - Block sample (host and trainer)
     - 32 bits
     - {Q[15:0], I[15:0]}
     - Each part sign-extended from 14 bits (reference) or 12 bits
       (capture).

A complex product is formed as ``re = hI*xI - hQ*xQ`` and
``im = hI*xQ + hQ*xI``. In the formulas below, ``>>>`` is an arithmetic shift
right (rounding toward minus infinity) and ``satN`` clips to the range of an
N-bit two's complement number.


Drive path
----------

The input register captures two samples per cycle. Cycle c carries samples
2c and 2c+1, and an invalid cycle counts as two zero samples. Output sample n
has phase p = n mod 2 and is computed from the input samples n down to
n - TAPS + 1. Each phase has its own taps, which also corrects the phase
mismatch of the serializer.

FIR arithmetic
~~~~~~~~~~~~~~

For output sample n with phase p::

   S    = sum over k = 0 .. TAPS-1 of  h_q(n-k)(p, k) * x(n-k)
   y(n) = sat14( (S + 2^13) >>> 14 )

The sum S is exact, in units of 2\ :sup:`-25`, and is evaluated per part.
The rounding is half up and the result is clipped to -8192 to 8191. q(i) is
the profile whose coefficients input sample i was multiplied with, which is
the profile word read at the boundary that started sample i's pulse. The
filter is in transposed form: each input sample is multiplied by all its
coefficients when it arrives, with the coefficients of its own pulse, so a
profile change needs no gap and older samples finish with the coefficients
they started with. Coefficient slots at or above ``TAPS`` are ignored.

A boundary is a valid cycle whose profile differs from that of the last
valid cycle, or the first valid cycle after an invalid one or after reset.
The profile word is read at the boundary cycle itself, so each SRAM write
that completed earlier is seen by that pulse.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Stage
   * - 0
     - Input port register (``seq_*``). A boundary raises the profile read
       request from this register.
   * - 1
     - Profile SRAM read at a boundary. The samples of an invalid cycle are
       set to zero.
   * - 2
     - Profile word staged, on a gated clock.
   * - 3
     - Coefficient register, on a gated clock, which loads the staged word
       for a boundary's samples. One copy of the samples per tap.
   * - 4
     - Products of each sample with three parts of each coefficient, bits
       15 to 10 taken as signed and bits 9 to 5 and 4 to 0 as unsigned.
   * - 5
     - Products of the two upper parts joined. The lowest part's product
       is carried.
   * - 6
     - Full products.
   * - 7
     - Sums of the products that reach the same output phase and delay.
   * - 8
     - Transposed tap chain and final sum.
   * - 9
     - Rounding and saturation. From release 2.2 also a clip flag per part
       (Output clipping status).
   * - 10
     - Output port register (``dac_*``).

The drive latency L must be at most 10 cycles and the same for every pulse,
profile and value of ``TAPS``. The pipeline above gives L = 10 in release
2.0, at the limit. Release 1.3 joined the products in two stages (bytes at
edge 4, full product at 5) and had L = 9. The testbench measures L on every
pulse and holds the design to the rule, not to a fixed value. The drive bus
fans out to every tap of both phases, which is why edge 3 holds one copy of
the samples per tap.

Edge 3 registers each sample together with its own pulse's coefficients, so
edges 4 to 10 carry finished products and sums and need no profile tag. Only
the output-valid pipeline (``fill_pipe``) and the pulse-start pipeline
(``boundary_pipe``) run beside the data, one stage per edge. The product and
sum stages take the free-running core clock, because the output runs in
every cycle after reset and a gate would never close.

``dac_valid`` and ``dac_data`` are 0 from the core reset until the output
cycle of the first input cycle captured after the reset is released. In that
cycle, L edges after the capture, ``dac_valid`` rises together with the
samples of that input cycle. It then stays at 1 until the next core reset,
including invalid input cycles and filter tails, so the serializer and the
recorder take each cycle. The Flycatcher-DPD interface (Drive interface) gives
the edge of the first capture.

A nominal profile has h(p, MAIN_TAP) = 1.0 (16384 in I, 0 in Q) and zeros
elsewhere. Through it, the drive path delays the signal by L cycles plus
``MAIN_TAP`` samples. ``MAIN_TAP`` is ``(TAPS - 1) / 2`` rounded down, which
is 1 for 3 or 4 taps and 0 for 2 taps.

Profile word
~~~~~~~~~~~~

One 256-bit word holds a profile. Slot j = 4p + k holds tap k of phase p as
{Q[15:0], I[15:0]} at bits 32j+31 to 32j. Staging register slot j is profile
slot j.

Profile commands and arbitration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The profile SRAM has no write mask, so the host does not write it directly.
It fills the 256-bit staging register with eight word writes and then posts a
store, or it posts a load and reads the staging register back. The command is
pending until it has used the SRAM. The SRAM port serves one access per cycle
in this order of priority:

1. drive boundary read,
2. posted host command (load or store),
3. trainer commit.

A posted command or a commit takes the first cycle without a boundary read.
``profile_store`` reports a command or a commit as done with a registered
pulse in the cycle after its SRAM access. A load's read data arrives in that
same cycle and is written into the staging register. A train of
one-cycle pulses with alternating profiles therefore delays a store without
stalling the bus, because the host access that posted the store has already
completed.


Lanes and deskew
----------------

Lane front end
~~~~~~~~~~~~~~

Each lane word enters a port register on its recovered clock. Fill words are
dropped there and each data word is written into the lane's elastic buffer.
An entry holds the 32-bit word, and bits 45 to 32 of the macro are written 0.
The buffer has 32 entries and 6-bit pointers in binary and Gray code. The
write pointer crosses to the core in Gray code, and the read pointer crosses
back the same way.

A data word that finds the buffer full sets the lane's overflow flag. Words
are dropped while the flag is set, and the flag clears when the lane sees its
buffer empty. The flag crosses to the core, which marks the lane not ready,
so deskew flushes the lane and the buffer empties.

On the core side ``lane_read`` synchronizes the write pointer, reads ahead
into a head register and one spare register, and presents the head word to
deskew. It counts the words it holds, from the synchronized write pointer to
the last word popped, and raises ``lane_backlog`` when that count reaches 20.
A lane is ready while its write side is out of reset and not overflowed, as
seen through the synchronizers.

Lane reset
~~~~~~~~~~

A lane reset, from ``rx_rst_nK`` or from the core reset seen in the lane
clock, changes several bits of both Gray pointers at once. The flag
``in_reset`` orders it so that neither side uses a pointer in transition.

1. ``in_reset`` rises two lane cycles before the write pointer returns to 0.
2. The core holds the lane's read pointer at 0 while it sees the flag.
3. ``in_reset`` falls three lane cycles after the lane's reset is released.

The lane refuses words while ``in_reset`` or its reset is asserted. The
minimum reset length covers the flag reaching the core and the zero read
pointer reaching the lane.

Alignment protocol
~~~~~~~~~~~~~~~~~~

The PHY sets the marker on each data word with sequence number 0, so markers
come every 64 data words on all lanes for the same group. Deskew takes the
four lane heads and has three states.

Flushing
   Deskew flushes after a core reset, whenever alignment is lost and whenever
   any lane is not ready. On entering the state it sends each lane a
   one-cycle ``flush`` pulse, which means "discard the words you hold now".
   Each lane then discards the number of words it held when the flush began,
   one per core cycle through the normal read path. Deskew keeps discarding
   every word that reaches a lane's head while it flushes, so no lane fills
   while another lane is held in reset. Deskew moves to searching
   once all lanes are ready and have discarded that number.

Searching
   Each lane discards words until a marker is at its head and then holds it.
   A lane drops its marker when it holds 20 words. All held markers are
   dropped when markers have been held for 48 core cycles without all four
   lanes holding one. Reading starts, and ``aligned`` is set, when all four
   lanes hold markers with equal sequence numbers. A lane that is not ready
   sends deskew back to flushing.

Reading
   A group is read whenever all four lanes hold a word, at most one group per
   core cycle. Lane K provides sample 4g+K of group g. Reading ends with an
   alignment error when a lane is not ready, when a lane holds 20 words, or
   when the four sequence numbers of a group differ. Deskew then clears
   ``aligned``, counts the error and flushes.

Only the end of reading is counted as an alignment error. Events while
flushing or searching are not counted. Deskew hands the recorder a group of
four samples {lane 3, lane 2, lane 1, lane 0}, each as {I[11:0], Q[11:0]},
with a valid flag.

The two-bit state register has a fourth code, which neither the reset nor any
transition selects. The branch that returns that code to flushing is never
reached, so the sign-off's coverage excludes it.

The read pointer does not jump while the lane is running, because a jump would
change several Gray bits at once. A flush is also counted rather than
detected. Taking a lane as flushed once it is seen empty deadlocks, because
the read pipeline is longer than the interval between words, so a running
lane does not appear empty.

The backlog limit and the wait are derived in Sizes and margins. The deskew
ports are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Port
     - Dir
     - Meaning
   * - ``lane_ready``
     - in
     - Per lane, out of reset and not overflowed.
   * - ``lane_flushed``
     - in
     - Per lane, the words held at the last flush are discarded.
   * - ``lane_backlog``
     - in
     - Per lane, the lane holds 20 words or more.
   * - ``head_valid``, ``head_word``
     - in
     - Per lane, the word at the head of the lane.
   * - ``pop``
     - out
     - Per lane, discard or consume the head word.
   * - ``flush``
     - out
     - Per lane, one-cycle pulse to discard the words held now.
   * - ``group_valid``, ``group_data``
     - out
     - A group of four samples to the recorder.
   * - ``aligned``
     - out
     - Deskew is reading.
   * - ``align_error``
     - out
     - One-cycle pulse when reading ends with an alignment error.

The lane unit testbenches give the following figures at a lane skew of up to
12 words, at 1.125 GHz. Only core and lane edges take part, and with the
lane phases scaled like the periods they come in the same order at both
speed grades, so the 1.25 GHz column is the measured time scaled by
800 / 888.889 = 0.9. It is derived and was not measured.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - 1.125 GHz, measured
     - 1.25 GHz, derived
   * - Latency from the lane clock edge at which the last lane's word appears
       on its ``rx_data`` port, one lane cycle before the port register takes
       it, to ``group_valid``
     - 8.00 to 8.89 ns
     - 7.20 to 8.00 ns
   * - Aligned after the core reset is released (192 start and skew cases)
     - within 151 ns
     - within 136 ns
   * - Aligned after a lane reset
     - within 156 ns, derived from the protocol
     - within 140 ns, derived from the protocol
   * - Words held by a lane while aligned, at 12 words of skew
     - at most 15
     - at most 15

Alignment protocol model
~~~~~~~~~~~~~~~~~~~~~~~~

A Murphi model, ``model/lane_align.m``, checks the protocol and runs under
``make model``. It holds the lane sources with their skew, the elastic
buffers, lane and core resets, lane clock stops with lost words, and the
three deskew states. It starts from each phase of the marker period. Each
core cycle is one rule, in which a lane delivers at most one data word in
two cycles, as the lane clock runs at half the core clock in both speed
grades. Words carry their true sample index, so the model can tell apart two
groups with equal sequence numbers. ``model/README.rst`` describes it in full.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Property
     - Form
   * - No group of different samples delivered
     - error in the reading rule
   * - Groups delivered in order
     - error in the reading rule
   * - Reading starts on markers of one group
     - error in the start rule
   * - No buffer holds more than the backlog limit
     - invariant
   * - No pop of an empty lane
     - assertion
   * - Steady lanes aligned within 24 cycles
     - assertion on a cycle counter
   * - Alignment reachable from each state
     - liveness

The model is scaled down to finish within five minutes. The decisions depend
only on whether all lanes or any lane meet a condition, so a fourth lane
adds no new kind of interleaving. With four lanes the check passed 40 million
states without finishing in 290 s, so the model has three lanes.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Quantity
     - Model
     - Design
   * - Lanes
     - 3
     - 4
   * - Marker period, words
     - 6
     - 64
   * - Lane skew, words
     - 1
     - 12
   * - Backlog limit, words
     - 3
     - 20
   * - Wait, core cycles
     - 4
     - 48

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Result
     - Value
   * - States
     - 4,046,457
   * - Rules fired
     - 47.9 million
   * - Time on four threads
     - about 150 s
   * - Errors
     - none

The model leaves out the synchronizer and read pipeline latency and the Gray
code sampling. The margins for the latency are derived in Sizes and margins,
and the pointers change by one step except under a lane reset, whose order is
given above. It also leaves out the overflow flag, because it shows that a
buffer does not fill while the core clock runs.

Each rule below was taken out of the model in turn, and the checker found a
counterexample. The testbench run ``deskew_sweep`` covers the trailing lane
at each start position of the marker period. The run ``lane_faults`` covers
a stale marker of a stopped lane clock, a lane held in reset, and an
overflow of every lane followed by a flush.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Rule taken out
     - Counterexample
   * - Backlog limit and wait
     - A lane holds a marker that the other lanes passed before the search
       began, and its buffer grows until their next marker. This is finding
       R1 of the Flycatcher-DPD design review.
   * - Wait
     - A lane whose clock stopped just after a marker holds that stale
       marker until the other lanes reach their next one. The sequence
       numbers match, so a group of samples from two marker periods is
       delivered.
   * - Flushing state
     - After a single cycle in which a lane is not ready, the stale marker of
       a stopped lane is paired with fresh markers.


Recorder
--------

The host arms a recording, which clears ``done``, so the blocks count as
invalid from then on. The recording starts at the first boundary whose first
output cycle is the cycle in which the arm reaches the recorder or a later
one, so a pulse that entered the input register up to one drive latency
before the arm can be recorded. ``armed`` clears and ``running`` rises at the
second core edge after the edge at which the DAC port register takes the
first recorded word. The reference block records
the output words of the 1,024 consecutive output cycles starting with the
output cycle of that boundary, whatever ``seq_valid`` was. The capture block
records the 512 deskewed groups delivered in that same first output cycle or
later. ``done`` and ``record_done`` are set at the third core edge after the
later of two edges: the edge at which the DAC port register takes the last
reference word, and the edge at which deskew delivers the 512th capture
group.

If deskew is not aligned in the first output cycle, the recording goes
straight to the error status, ``error`` and ``record_error`` are set, and
``running`` does not rise. A recording that
is running ends at once with an error status if alignment is lost before the
capture block is full. A loss after the capture block is full is ignored
while the reference block completes. The host can abort a recording that is
armed or running, which also covers a lane clock that stops during a
recording. Training is refused on blocks that did not complete.

Each block holds 2,048 samples in four 256x64 banks. Sample s is stored as
follows::

   word    w = s >> 1
   bank      = w mod 4
   address   = w >> 2
   half      = s & 1         (64-bit word = {Q(s+1), I(s+1), Q(s), I(s)})

Each field is 16 bits, sign-extended. A reference word is one output cycle.
Capture group g is samples 4g to 4g+3, which are words 2g and 2g+1, so a
group is written into two banks in one cycle. Banks not in use have their
chip enable low. The recorder has separate read ports for the trainer's
reference and capture reads and for the host, each with a fixed latency of 2
cycles.

The capture block's start moves by up to one group (4 samples) against the
reference from one recording to the next, because the lanes slip a word
against the core clock every few microseconds at 200 ppm.


Trainer
-------

The trainer fits, for each phase p, the complex weights w(p, k) that map the
captured samples onto the reference samples. Its arithmetic is defined
bit-exactly below, and the RTL and the reference model both follow it.

Inputs and registers
~~~~~~~~~~~~~~~~~~~~

cap(i) is a captured sample and ref(n) a reference sample, both complex
integers in units of 2\ :sup:`-11` (12 and 14 bits). The registers supply the
alignment delay D, the range n0 to n1, the step exponent s (step size
2\ :sup:`-s`), eps (unsigned, units of 2\ :sup:`-22`), the number of passes,
the destination profile and the commit flag. Each weight part is a 28-bit
signed integer in units of 2\ :sup:`-24`. A start clears all weights to 0.

The trainer reads its configuration from the registers throughout a training,
so the configuration must stay stable while the trainer is busy. The register
file ensures this by refusing writes to TRAIN_DELAY, TRAIN_RANGE, TRAIN_STEP
and TRAIN_EPS while training is busy. The commit flag, the destination
profile and the number of passes are taken at the start.

Algorithm
~~~~~~~~~

For each pass, for n = n0 to n1 in order, with p = n mod 2::

   1. u(k)   = cap(n + D - k)                       k = 0 .. TAPS-1
   2. wf(k)  = w(p,k) >>> 10                         18 bits, units 2^-14
      y      = sum over k of wf(k) * u(k)            exact, units 2^-25
   3. y14    = (y + 2^10) >>> 11                     per part, units 2^-14
      e      = sat18(8 * ref(n) - y14)               per part, units 2^-14
   4. E      = E + ((eI^2 + eQ^2) >> 16)             unsigned 32 bits, saturating
   5. P      = sum over k of (uI(k)^2 + uQ(k)^2)     unsigned, units 2^-22
      Pe     = P + eps
      if Pe = 0 the update is skipped
      L      = position of the leading one of Pe     (0 is the LSB)
      m      = Pe >> (L - 7)   if L >= 7
               Pe << (7 - L)   otherwise             8 bits, 128 .. 255
      r      = floor(2^22 / m)                       16448 .. 32768
   6. gm     = e * r                                 per part
      sh     = max(L + s - 9, 0)
      g      = sat20(gm >>> sh)                      per part, units 2^-16
   7. dI     = (gI*uI(k) + gQ*uQ(k)) >>> 3           units 2^-24
      dQ     = (gQ*uI(k) - gI*uQ(k)) >>> 3
      w(p,k) = sat28(w(p,k) + d)                     per part, each k

E is cleared at the start of each pass. TRAIN_ERROR and the count of
completed passes are updated after each pass, so TRAIN_ERROR holds E of the
last completed pass. A sample adds at most 2\ :sup:`19` to E, because each
error part lies within 18 bits. A pass has at most 2,048 samples, so E never
exceeds 2\ :sup:`30` and the saturation at 32 bits is never reached, so the
sign-off's coverage excludes that branch. The update of w(p) for sample n is complete before sample
n + 2, the next sample of the same phase, is filtered. The RTL may overlap
the update of sample n with the filter of sample n + 1, which uses the other
phase's weights. P and its reciprocal depend only on stored data, so they are
computed ahead of the loop.

Rate
~~~~

The trainer consumes one stored sample per TAPS + 7 core cycles. It uses one
complex multiplier for the serial filter and one for the serial update, and
each coefficient accumulate is a single-cycle read-modify-write. The loop
from a phase's filter through its error and update back to its weights is
bounded by this rate, so pipelining cannot shorten it.

Each pass begins with TAPS - 1 sample periods that only fill the regressor,
so the previous pass's last update is written before the new pass's first
filter reads the weights. Without a commit, ``busy`` is set for exactly the
following number of core cycles, from the edge at which the start takes
effect::

   (TAPS + 7) * (passes * (n1 - n0 + TAPS) + 2) + 2 * TAPS + 1

A commit adds 2 cycles and its wait for a free SRAM cycle.

Schedule
~~~~~~~~

Each sample period has TAPS + 7 phases, counted from 0. A sample is fetched
in one period, filtered in the next and updated in the one after, so each
period holds the fetch of sample n + 1, the filter of sample n and the update
of sample n - 1. Every multiplier has three register stages. The first
multiplies by three parts of the second operand, the second joins the upper
two and the third the whole product. The table gives sample n of phase p over
its filter and update periods at ``TAPS`` = 4. Each entry is registered at the
edge that ends its phase.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Phase
     - Filter period of sample n
     - Update period of sample n
   * - 0
     - w(p,0) and u(0) read into the filter multiplier. Capture read of
       sample n + 1 requested.
     - Gain multiplier product. Error square stage 2 of eI, stage 1 of eQ.
   * - 1
     - w(p,1) and u(1) read. Filter stage 1 of tap 0.
     - Gain g registered. eI squared.
   * - 2
     - w(p,2) and u(2) read. Filter stage 1 of tap 1, stage 2 of tap 0.
     - u(0) read into the update multiplier. eQ squared, eI squared kept.
   * - 3
     - w(p,3) and u(3) read. Filter stage 1 of tap 2, stage 2 of tap 1,
       product of tap 0. Capture sample of n + 1 taken.
     - u(1) read. Update stage 1 of tap 0. Increment of E formed.
   * - 4
     - Tap 0 accumulated with the rounding constant. Filter stage 1 of
       tap 3, stage 2 of tap 2, product of tap 1. Power of the capture
       sample of n + 1.
     - u(2) read. Update stage 1 of tap 1, stage 2 of tap 0.
   * - 5
     - Tap 1 accumulated. Filter stage 2 of tap 3, product of tap 2.
     - u(3) read. Update stage 1 of tap 2, stage 2 of tap 1, product of
       tap 0.
   * - 6
     - Tap 2 accumulated. Filter product of tap 3.
     - w(p,0) written. Update stage 1 of tap 3, stage 2 of tap 2, product of
       tap 1.
   * - 7
     - Tap 3 accumulated. Reference read of sample n + 1 requested.
     - w(p,1) written. Update stage 2 of tap 3, product of tap 2.
   * - 8
     - Error e formed from y and ref(n).
     - w(p,2) written. Update product of tap 3.
   * - 9
     - Gain stage 1. eI taken as the square operand.
     - w(p,3) written, the last weight write of sample n.
   * - 10
     - Gain stage 2. Square stage 1 of eI, eQ taken as the square operand.
       ref(n + 1) taken. The regressor shifts and P takes sample n + 1.
     - E updated. After the last sample of a pass, TRAIN_ERROR and the
       passes count are updated and E is cleared. After the last sample of
       the last pass, the run ends and the rounding starts.

During the update period of sample n the filter of sample n + 1 reads only
w(1 - p, k), which the update of sample n - 1 wrote at phases 6 to 9 of the
period before. The reciprocal r and the shift sh for sample n are taken at
phase 9 of its filter period and at phase 1 of its update period. P changes
at the end of phase 10, and the change reaches r and sh three edges later,
so both still belong to sample n when they are used.

The next read of each weight of phase p comes from the filter of sample
n + 2, in the period after the update period.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Weight
     - Written, update period phase
     - Next read, following period phase
     - Distance, cycles
   * - w(p,0)
     - 6
     - 0
     - 5
   * - w(p,1)
     - 7
     - 1
     - 5
   * - w(p,2)
     - 8
     - 2
     - 5
   * - w(p,3)
     - 9
     - 3
     - 5

For any ``TAPS``, tap k is read at phase k and written at phase k + 6, so
each write comes TAPS + 1 cycles before the next read of the same weight.
The last weight write of a sample is at phase TAPS + 5, three cycles later
than in release 1.3. The end of a pass and the end of a run both fall at the
period's last phase, after that write, and the squares of a sample enter E
within its own update period, so no error of one pass reaches the next
pass's E.

Start rule
~~~~~~~~~~

A start is accepted only if the blocks hold a completed recording, no
recording or training is in progress, n0 <= n1, n0 + D - (TAPS - 1) >= 0,
n1 + D <= 2047 and at least one pass is requested. All regressor indices
then lie in 0 to 2047, and the trainer does not wrap or pad a block.

Result and commit
~~~~~~~~~~~~~~~~~

After the last pass the trainer rounds its weights to coefficients::

   c(p,k) = sat16((w(p,k) + 512) >>> 10)             per part, Q2.14

TRAIN_COEF0 to TRAIN_COEF7 show c in the profile slot layout, and
``saturated`` shows whether any part was clipped. These and the peak taps are
computed once, after the last pass. Saturation matters
because an unclipped rounding between 2 - 2\ :sup:`-15` and 2 would wrap to
-2. The peak tap of a phase is the k with the largest ``|cI| + |cQ|``, the
lowest k on a tie. If the commit flag is set, c is written into the
destination profile after the last pass, with slots at or above ``TAPS``
written 0. The drive path picks it up at the next boundary that selects that
profile.

Choosing the alignment delay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The nominal delay is the loop delay d from the reference to the capture
block in samples, plus ``MAIN_TAP``. Because the capture start moves by up to
4 samples between recordings, you search D over at least 4 samples either
side of the nominal value on each recording. Use one n range for all
candidates, with n0 at least TAPS - 1 - Dmin and n1 at most 2047 - Dmax.

Error power alone does not fix the latency. With a nearly ideal line, D = d,
d + 1 and d + 2 all fit with almost no error and put the peak on taps 0, 1
and 2, so trained profiles would differ in latency by whole samples. You
therefore accept only a D whose peak tap equals ``MAIN_TAP`` in both phases,
and among those you take the D with the least error power. You then train
with the commit flag into a spare profile. All profiles then have the same
latency and pulses stay aligned across channels.


Host access
-----------

``ahb_slave`` captures each transfer's address phase into registers that
have no reset. At the first edge of the data phase it loads the request
payload (address, direction and write data), and at the next edge it raises
a four-phase request into the core domain. It holds ``hreadyout`` low until
the acknowledge returns. The core side synchronizes the request with a
two-flop synchronizer and captures the payload at the first edge that sees
it. It executes the access one edge later, loads its read data register and
raises the acknowledge 4 core cycles after the capture, for all registers.
The slave answers, lowers the request, and the core lowers the acknowledge.
The address, write data and read data stay stable across the handshake. Each
register lives in the core domain.

A block read is the longest access, with an index register, the recorder's
2-cycle read and the read data register, and the other accesses are padded
to the same length. Busy resources answer with ERROR instead of waiting, so the
access length does not depend on traffic.

.. list-table::
   :header-rows: 1
   :widths: 52 12 18 18

   * - Step of one access
     - Cycles
     - Bound, 1.125 GHz
     - Bound, 1.25 GHz
   * - Address phase to payload registers (write data captured)
     - 1 hclk
     - 2.5 ns
     - 2.5 ns
   * - Payload registers to request flop
     - 1 hclk
     - 2.5 ns
     - 2.5 ns
   * - Request synchronized into the core and payload captured
     - 3 core
     - 2.67 ns
     - 2.40 ns
   * - Core access and acknowledge flop
     - 4 core
     - 3.56 ns
     - 3.20 ns
   * - Acknowledge reaches the slave (next edge, synchronizer and one edge
       for metastability)
     - 3 hclk
     - 7.5 ns
     - 7.5 ns
   * - Response register
     - 1 hclk
     - 2.5 ns
     - 2.5 ns

The core steps take 7 core cycles, 6.22 ns at 1.125 GHz and 5.60 ns at
1.25 GHz. Both are less than three ``hclk`` cycles (7.5 ns), and a data
phase is never longer at 1.25 GHz than at 1.125 GHz, so the data phase
lengths that result, given below, hold at both speed grades. An access that
waits behind the one before it waits at most 2 more cycles, until the slave
sees the previous acknowledge fall, so the longest data phase is an ERROR
from the core behind another access, 13 cycles. The interface sets 16 ``hclk``
cycles as its bound for any data phase, which leaves a margin of 3 cycles.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Response
     - Data phase, hclk cycles
   * - OKAY
     - at most 10
   * - OKAY, behind another access
     - at most 12
   * - ERROR from the core
     - at most 11
   * - ERROR from the core, behind another access
     - at most 13
   * - ERROR decided by the slave alone (transfer size, core in reset)
     - at most 3
   * - Interface bound
     - 16

``hreadyout`` is low only in the data phase of a transfer to this slave. The
flag that marks the data phase has no reset, because it must keep a transfer
captured after the synchronizer's second stage has released and while the
timed reset is still asserted. That second stage, the early reset view,
which ``hresetn`` sets at once, drives the response instead. While it is
high, a transfer gets ERROR at once, a waiting data phase ends with ERROR in
two edges, and after three edges the response registers are forced to idle,
since no data phase can still be waiting by then. ``hreadyout`` is therefore
1 from the second edge of ``hresetn`` from any power-up state, and the forced
third edge also clears the unknown state of a four-state simulation.
``hready`` can be tied to ``hreadyout`` without a stuck bus.

The payload is loaded when the data phase waits, no request is up, the
previous acknowledge has fallen, the access is not refused and the early
view and the first timed stage are low. The flag ``loaded`` is then set for
one edge, and the request rises at that edge only if the data phase still
waits and the early view and the timed reset are low. The load also needs
``loaded`` to be clear, so no payload register is enabled at the request
edge. A new transfer and the early view clear ``loaded`` and ``issued``.

The early view reaches these registers without a clock. Because the fall of
``hresetn`` is not timed to ``hclk``, an edge close to it can act on some of
them as in reset and on others as out of reset. Each mixed outcome is
harmless:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Register
     - Outcome at an edge close to the fall of ``hresetn``
   * - Payload (``request_address``, ``request_write``, ``request_wdata``)
     - Enabled only at a load edge. Some bits may load and others keep their
       value, but the request cannot rise at the next edge, which sees the
       early view, and the next load needs a new transfer.
   * - ``loaded``
     - May be set or stay clear. Set, it only allows a request at the next
       edge, which the early view blocks and at which it clears.
   * - Request
     - At a request edge, the payload was loaded complete one edge earlier
       and is not enabled, so the request rises with that payload or does
       not rise. Either way the master gets ERROR.
   * - ``issued``
     - May be set or stay clear with the request. It only refuses a second
       request in the same data phase, which the early view ends.
   * - ``hresp``
     - May start the first ERROR cycle or keep the wait state. ``hreadyout``
       is 0 in both cases, so both are legal, and the next edge starts the
       ERROR.
   * - ``hreadyout``
     - Takes the same value in reset and out of it at any edge at which the
       early view can change, since a finishing data phase completes with
       its normal response and the forced idle acts only three edges into a
       reset.

The timed reset and the first timed stage are clocked, so they take effect
at one edge at every register. The sign-off's crossing entry for
``hresetn`` into the slave names the same registers.

``irq`` follows a change of IRQ_STATUS or IRQ_ENABLE within one core cycle
plus 3 ``hclk`` cycles. The core registers the level, and the slave passes it
through a two-flop synchronizer and an output flop.


Clock gating
------------

Each clock gate of the block is a ``clock_gate`` wrapper, which passes its
clock while ``enable`` is high and takes ``scan_en`` on its test enable. In
release 1.3 every SRAM clock pin on ``core_clk`` has a gate of its own, and
three more register groups take their clock through gates. The SRAMs'
timing views charge the same energy at every clock edge, whatever the
enables, so in release 1.2 the edges at which no SRAM port read or wrote
took 32.6 mW of the 112.78 mW at TT (Release 1.2 power by unit and part).

SRAM ports
~~~~~~~~~~

The nine single-port SRAMs and the read ports of the four elastic buffers,
13 clock pins on ``core_clk`` in all, are each clocked through a gate placed
at the SRAM. The gate is enabled by the signal that drives the port's
enable pin, so it passes exactly the core clock edges at which that pin is
active. The enable pins stay driven as before. The gates are instantiated in
``recorder`` (rtl/recorder.sv), ``profile_store`` (rtl/profile_store.sv) and
the top level (rtl/flycatcher_dpd.sv). The last column gives the share of
cycles in which the port is enabled in the release 1.2 workload run
(Release 1.2 power by unit and part).

.. list-table::
   :header-rows: 1
   :widths: 20 28 18 22 12

   * - Port
     - SRAM and clock pin
     - Gate
     - Enable
     - Enabled (%)
   * - Reference banks 0 to 3
     - ``u_recorder.banks[b].reference_bank`` (``block_ram``),
       ``fakeram_256x64`` ``clk``
     - ``reference_gate``
     - ``reference_enable`` on ``ce``, the bank's write or its select
     - 2.2
   * - Capture banks 0 to 3
     - ``u_recorder.banks[b].capture_bank`` (``block_ram``),
       ``fakeram_256x64`` ``clk``
     - ``capture_gate``
     - ``capture_enable`` on ``ce``, the bank's write or its select
     - 2.3
   * - Profile memory
     - ``u_profile_store.memory`` (``profile_ram``), ``fakeram7_64x256``
       ``clk``
     - ``memory_gate``
     - ``ram_ce`` on ``ce``
     - 6.2
   * - Elastic buffer read ports, lanes 0 to 3
     - ``g_lane[k].u_buffer`` (``elastic_buffer``), ``fakeregfile_32x46``
       ``rclk``
     - ``g_lane[k].u_read_gate``
     - ``read_enable`` on ``ren``
     - 49.8
   * - Elastic buffer write ports, lanes 0 to 3
     - ``g_lane[k].u_buffer``, ``fakeregfile_32x46`` ``wclk``
     - none
     - ``write_enable`` on ``wen``
     - 99.5 of rx_clkK cycles

A gate may remove an edge only where the SRAM would ignore it, and each
model in ``models/`` shows that it does:

* ``fakeram_256x64`` (the reference and capture banks) writes only at an
  edge with ``ce_in`` and ``we_in`` high, reads only at an edge with
  ``ce_in`` high and ``we_in`` low, and holds ``rd_out`` otherwise.
* ``fakeram7_64x256`` (the profile memory) behaves the same way.
* ``fakeregfile_32x46`` (an elastic buffer) reads at an ``rclk`` edge only
  with ``ren_in`` high and holds ``rdata_out`` otherwise. Its write port is
  not gated.

An edge with the enable low therefore gives the same contents and outputs
as no edge. ``make gate-check`` counts, in every testbench run, the edges that
reach each gated pin against the edges at which its enable is high, and
fails on any difference.

The elastic buffers' write ports are not gated. A word is written in about
99.5% of lane clock cycles, so a gate would save about 0.01 mW per lane. It
would also add its delay to ``wclk``, and the lane's hold buffers would then
move from the port registers onto the write-data pins of the buffer.

Register groups
~~~~~~~~~~~~~~~

A register group that holds its value for most of the workload takes its
clock through a gate instead of a feedback enable. The table lists every
gated group. The load share is that of the release 1.2 workload, from the
ranking in Release 1.2 power by unit and part (Register groups). That
ranking covers only registers whose clock passed no gate, so the groups
gated since release 1.0 have no figure there.

.. list-table::
   :header-rows: 1
   :widths: 30 10 30 12 18

   * - Group
     - Bits
     - Gate enable
     - Loaded (%)
     - Gated since
   * - ``u_drive_fir`` ``staged_slot`` (profile word staged)
     - 256
     - Profile read data of a boundary (``boundary_pipe[0]``)
     - not ranked
     - release 1.0
   * - ``u_drive_fir`` ``coef_i`` and ``coef_q`` (coefficient register)
     - 256
     - Reset, or the load of a boundary's coefficients
       (``boundary_pipe[1]``)
     - not ranked
     - release 1.0
   * - ``u_regs`` ``g_stage[j].word`` (staging register)
     - 8 x 32
     - Reset, a profile load, or a host write of that word
     - not ranked
     - release 1.0
   * - ``u_trainer`` ``regressor_re`` and ``regressor_im``
     - 5 x 24
     - Clear at a start, or the end of a sample period
     - not ranked
     - release 1.0
   * - ``u_trainer`` ``phases[p].taps[k]`` (weights)
     - 8 x 56
     - Clear at a start, or a write of that weight
     - not ranked
     - release 1.0
   * - ``u_trainer`` ``coefficient_words[p].taps[k].value``
     - 8 x 32
     - Reset, or the load of that word
     - 0.4
     - release 1.3, commit e0b6b98
   * - ``u_trainer`` ``first_square``
     - 36
     - ``update_sample`` at phase 2
     - 4.6
     - release 1.3, commit e0b6b98
   * - ``u_deskew`` ``group_data``
     - 96
     - ``deliver``
     - 49.5
     - release 1.3, commit 9102726

A group gets a gate when it is at least 16 bits wide and the gate saves at
least 20 uW net, after the power of the gate itself and of the hold buffers
that the gated registers are expected to draw. The narrow groups keep their
enables. Some groups of 24 to 32 bits pass that rule and still keep their
enables, because each would draw 6 to 8 hold buffers against the limit of
release 1.3. The 32-bit host and trainer groups (``u_regs.read_value``,
``u_regs.access_wdata``, ``u_regs.response_data``,
``u_trainer.error_power`` and ``u_trainer.error_sum``) are among them. A
gate would save about 0.05 mW on each and cost about 8 hold buffers. The
lanes' ``spare_word`` groups (31 bits) and ``u_regs.train_eps`` (24 bits)
are in the same position.

Gate cells
~~~~~~~~~~

``rtl/clock_gate.sv`` instantiates ``ICGx1_ASAP7_75t_R`` for every gate.
The clock-tree stage treats each SRAM gate and its SRAM as one sink. It
swaps the gate to ``ICGx8DC_ASAP7_75t_R`` and places it at the SRAM clock
pin, because a smaller gate drives the 25 fF pin with more than 80 ps of
transition at SS, over the limit given in Clock tree. The stage then hangs
the gate's clock pin on the core tree through a tap buffer placed at a tree
net, and schedules it early by the gate's own measured delay. The stage
aims each SRAM pin at 312 ps at SS on its placement estimate, so that the
clock rather than hold buffers meets more of the 50 ps hold time of the
SRAM inputs, whose setup paths have slack to spare. On the extracted wires
of release 1.3 the 13 pins land at 312.8 to 340.4 ps, inside the window of
300 to 350 ps but not early in it, and the SRAM inputs still carry most of
the hold buffers. The tree builder balances through the register-group
gates to their registers. ``models/`` holds a simulation model of each gate
cell used (``ICGx1_ASAP7_75t_R`` and ``ICGx8DC_ASAP7_75t_R``), for the
netlist runs.

Test mode
~~~~~~~~~

The test enable (SE) of every gate is ``scan_en``. In ``shift`` mode
``scan_en`` is 1, so every gate passes every edge. The registers behind
register-group gates shift, and the SRAMs see a free-running clock, as in
release 1.2. In ``func`` mode ``scan_en`` is 0 and the enables alone decide.

The sign-off's timing check times the SRAM pins behind gates in ``shift``
mode. The project's own timers, the margins table (``make margins``) and the
hold census (``make hold-buffers``), pass no edge through a gate whose test
enable is held at 1. If you time ``shift`` mode with them, they leave every
SRAM clock pin and every register behind a gate untimed, and their reports
say so.
On the release 1.3 layout with the SRAM gates alone, before commits e0b6b98
and 9102726, the margins table counted 13 SRAM clock pins and 1,458 register
clock pins untimed in ``shift`` mode.


Scan
----

Each flop except the reset synchronizers' asynchronous pairs is a scan flop.
The flops are stitched into 8 chains after placement, each inside one clock
domain: chains 0 to 2 on ``core_clk``, 3 to 6 on the lane clocks in lane
order and 7 on ``hclk``. From release 2.1 the spare flops join the chains of
their domains (Spare cells): 2,562 flops in each of chains 0 to 2, 66 in
each lane chain and 114 in chain 7. Chains are ordered by location. From release 1.3
the clock-tree stage stitches each chain again along the built tree, with
the same flops, so that most shift paths run between flops under one leaf
buffer and need no hold buffer. Release 2.2 keeps every chain of release
2.1, and its used spare flops stay in their places (Output clipping
status). The clock gates take ``scan_en`` on their
test enable so that gated registers shift (Clock gating). Each scan output
is gated with ``scan_mode``, so it is constant in ``func``.


Floorplan and clocking
----------------------

Outline
~~~~~~~

The outline is a rectangle with an aspect ratio of 1.8:1 (width to height).
Utilization is the area of the standard cells and the 13 SRAMs over the core
area, which is the die less its margin on every side. Tap, fill and decap
cells are not counted. At the floorplan it is measured once the scan flops
are in, and it starts at 53%. ``TAPS`` is chosen first, from 2 to 4,
so that the placed cell count (standard cells with scan, clock tree and
repair buffers, without fill, tap or decap cells) comes nearest 50,000.

The outline was derived once, from the netlist of the RTL freeze, and is
fixed in the floorplan script from then on. That netlist has 6,500 um2 of
standard cells (each flop counted at the size of its scan flop) and
7,583 um2 of SRAMs, 14,083 um2 in all, so 53% gives a core of 26,571 um2.
At 1.8:1 that is 218.7 um wide, or 4,050 sites of 0.054 um, and 121.5 um
high, or 450 rows of 0.27 um. The row count is even, so the core's top and
bottom rails are both ground. A margin of 2.16 um (eight rows) on every side
leaves room for the pins, so the die is 223.02 by 125.82 um (28,060.4 um2).
The sign-off holds the die area to this figure, so a later netlist changes
the utilization and never the outline. The floorplan check in CI and the
cell check of the sign-off both take utilization on this core of
26,572 um2, and each fails where a layout's core is not this one.

The 1.25 GHz grade (release 2.0) keeps this outline, so the chip's floorplan
takes either grade. The floorplan check and the cell check hold that grade
to at most 58% at the floorplan. The 1.125 GHz grade is held to at most 54%,
a point over the 53% of the first freeze, and release 1.3 starts at 51.8%.
The SRAMs take 7,583 um2 of the core (28.5%) at either grade. The release
1.3 RTL synthesized at 800 ps takes 6,405 um2 of cells at the floorplan
(52.6%), and the planned 1,550 pipeline flops add about 570 um2 (2.1
points), so the release 2.0 netlist was expected near 54.8% at the floorplan
and near 56.0% once routed ((7,310 + 7,583) / 26,572). Release 1.2 routed at
55.3% on this outline without overflow. The bound of 58% allows 7,829 um2 of
cells, about 850 um2 over that expectation, for the spread of synthesis at
the grade's period. A netlist over it would finish above 59%, because the
trial grew by 1.2 points from the floorplan to the routed layout, which is
beyond any layout routed on this outline, so the RTL or the floorplan must
then be reopened. Below the bound, routability is judged from the drive FIR
region's own cell density and congestion on the first global route. The
release 2.0 netlist of commit c50bff1 takes 7,119 um2 at the floorplan
(55.3%) and 7,465.9 um2 routed (56.6%).

Macros and pins
~~~~~~~~~~~~~~~

The macros are placed from the data flow.

* The four elastic buffers are on the west edge in lane order, lane 0
  northmost, with their pins facing east. Each ``lane_rx`` and ``lane_read``
  pair is placed beside its buffer, so the Gray buses stay within a few tens
  of micrometres.
* The four capture banks form a row along the south edge on the west half,
  and the four reference banks a row on the east half. Each bank's pins face
  a channel of at least 4 um.
* The AHB and scan pins are in the middle of the south edge between the two
  rows, with ``ahb_slave``, ``regs`` and the trainer above them.
* The profile SRAM is at the north edge left of centre, with its pins facing
  east toward the coefficient registers.
* ``drive_fir`` fills the north centre to the east, between the ``seq_*``
  pins above its input registers and the ``dac_*`` pins on the east edge near
  its output registers.

Each macro has a keep-out halo. The lane pins are on the west edge in the
PHY's lane order, ``seq_*`` on the north edge, ``dac_*``, ``core_clk`` and
``core_rst_n`` on the east edge with ``core_clk`` at mid edge, and the AHB,
``hclk``, ``hresetn``, ``irq`` and scan pins on the south edge.

Clock tree
~~~~~~~~~~

The core tree starts at the mid east pin and is a balanced trunk across the
die to all flops and all 13 macro clock pins. Each sink must lie inside 300
to 350 ps of insertion at SS, with a mean of 325 ps, because the budgets of
the sequencer and DAC ports count from the mean arrival. The farthest sinks,
the elastic buffers' read clocks on the west edge, lie about 276 um from the
pin. An RVT trunk over that length reaches about 365 ps, so the tree uses
LVT buffers and inverters, its trunk runs on M5 to M7 at the next legal width
above the minimum (0.12 um on M5, 0.16 um on M6 and M7, since the kit's width
table has no double width there) with double spacing, and near sinks are padded up to the mean. The macro clock pins join
the register tree, and an SRAM clock pin behind a gate joins it through its
gate, as given in Clock gating. A chain of buffers at the port pads the whole tree to
the 325 ps mean on the placement estimate. Once the layout is routed and
extracted, the timing ECO swaps those pads among smaller buffers and Vt so
that the middle of the earliest and latest sink lies near 325 ps. Skew is at most 80 ps in each domain. The lane and fabric
trees are local to their logic.

Every pin of every clock network (tree buffers and inverters, clock gates,
register and SRAM clock pins) must see a transition of at most 80 ps, in
both modes and at both corners. A tenth of the 888.9 ps core period
(89 ps) keeps the edge short against the cycle and the 30 ps setup
uncertainty. The flops' clock pins are characterized from 5 to 320 ps, at
5, 10, 20, 40, 80, 160 and 320 ps, so 80 ps is the last table point below
that tenth, and no clock pin is timed by interpolation across the wide
80 to 160 ps step. In the 1.25 GHz grade a tenth of the 800 ps period is
80 ps itself, so the same limit holds. The SRAMs' clock pins are
characterized only at 9 and 227 ps, and 80 ps lies well inside that range.
The lane and fabric clocks have longer periods but use the same cells, so
they take the same limit.
The constraints of both modes set it with ``set_max_transition
-clock_path``, the tree is built to meet it at SS, and the sign-off
scripts read the slew at every clock pin of the final layout at each corner
and mode.

Power grid and routing
~~~~~~~~~~~~~~~~~~~~~~

Signals route on M2 to M7, since M1 holds the cell pins and rails, and the
clock trunks on M5 to M7. M8 and M9 carry only power. The grid has rails on
M1 and M2, straps on M5 and M6 at a 5.4 um pitch, straps of 0.544 um on M7
under the M9 straps, M8 straps of 1.6 um over every M6 strap, and M9 pairs
every 10.8 um that start 1.5 um into the core, so that both nets pass over
the elastic buffers on the west edge. Each SRAM has its own grid of M5
straps (0.216 um at a 1.08 um pitch) over its M4 power bars and M6 straps
joined to the core's M7. The supply pins are the M9 straps, 20 for VDD and
21 for VSS. The vias between M6 and M7 are cut at a 0.078 um pitch, because
the default arrays break the V6 spacing rule.

Static IR drop must stay within 3% on each rail, fed from the M9 pins. The
block is one level, so the whole figure is its share, and the chip grid adds
its own drop above the pins. The analysis uses the following SRAM powers and
the standard-cell activity of the sustained workload simulation. In the
1.25 GHz grade the SRAM powers scale with the clock, by 1.25 / 1.125.

.. list-table::
   :header-rows: 1
   :widths: 28 10 16 14 18 14

   * - Macro
     - Count
     - Each, 1.125 GHz
     - Total
     - Each, 1.25 GHz
     - Total
   * - ``fakeram_256x64``
     - 8
     - 4 mW
     - 32 mW
     - 4.445 mW
     - 35.56 mW
   * - ``fakeregfile_32x46``
     - 4
     - 1.5 mW
     - 6 mW
     - 1.667 mW
     - 6.67 mW
   * - ``fakeram7_64x256``
     - 1
     - 5 mW
     - 5 mW
     - 5.556 mW
     - 5.56 mW

Threshold voltages
~~~~~~~~~~~~~~~~~~

Flops are RVT, clock cells and general logic LVT, and SLVT is used only on
paths that need it, for at most 25% of the cells.

From release 2.0 the ECO stage, on the routed wires, sizes up every driver
whose slew is within 10% of its limit, and then returns SLVT cells to LVT
wherever the paths through them keep +40 ps of setup, the hold margin, and
slews outside that 10%. It checks the slew and sizes again after the last
swap, because an LVT cell drives a slower edge than the SLVT cell of the
same size. Clock-tree cells and the Gray pointer drivers take part in
neither step.

Barred cell sizes
~~~~~~~~~~~~~~~~~

Synthesis and every repair bar the ``x1p`` and ``xp`` sizes, the flops
without a scan twin and the latches. The route stage's size-down pass alone
may take the barred ``x1p`` and ``xp`` sizes, for a logic cell whose slack
stays over 70 ps. Release 2.0 holds 2,263 such cells, routed with no
violation and passed the sign-off's DRC. Held to the list, the pass would
take at least 74.6 um2 more (each such cell at the smallest allowed size of
its kind and Vt), 7,540 um2 of logic against the 7,500 um2 goal. The
dont-use list in the flow says so beside the bar.

Spare cells
~~~~~~~~~~~

From release 2.1 the base layers hold groups of unused gates and scan
flops, so that a later functional change needs new metal and via masks only.
The groups are placed and fixed after the power grid and before scan
insertion and global placement, so that the placer, the floorplan check,
scan stitching and the clock tree all see them.

A core group suits a change such as a status bit, a mask or a corrected
select: about 2 flops and 10 gates, or two neighbouring groups for twice
that. Its 15 cells stand in one row, ties in the middle.

.. list-table::
   :header-rows: 1
   :widths: 24 10 36 14

   * - Cell
     - Count
     - Inputs held by
     - Width (um)
   * - ``SDFHx1_ASAP7_75t_R``
     - 2
     - D on tie-low; clock, scan in and enable on its domain
     - 1.350
   * - ``NAND2x1_ASAP7_75t_L``
     - 2
     - tie-high
     - 0.324
   * - ``NOR2x1_ASAP7_75t_L``
     - 2
     - tie-low
     - 0.324
   * - ``INVx1_ASAP7_75t_L``
     - 2
     - one tie-high, one tie-low
     - 0.162
   * - ``AOI22x1_ASAP7_75t_L``
     - 1
     - tie-high
     - 0.540
   * - ``OAI22x1_ASAP7_75t_L``
     - 1
     - tie-low
     - 0.540
   * - ``XOR2x1_ASAP7_75t_L``
     - 1
     - tie-low
     - 0.648
   * - ``AO21x1_ASAP7_75t_L``
     - 1
     - tie-high
     - 0.324
   * - ``BUFx2_ASAP7_75t_L``
     - 1
     - tie-high
     - 0.270
   * - ``TIEHIx1_ASAP7_75t_L``, ``TIELOx1_ASAP7_75t_L``
     - 1 each
     - (13 inputs each)
     - 0.162

A core group is 6.966 um of row, 1.881 um2. Every cell is of drive x1 or
above, none of the barred sizes. Gates are LVT like the general logic, and
flops are the design's own RVT scan flop. A lane group holds two scan flops
on its lane clock and a tie-low cell (2.862 um, 0.773 um2).

Reach. Every standard cell (tap, fill and decap cells aside) lies within
20 um, Manhattan, from its centre to the nearest point of the bounding box
of a complete core group. Every cell of the AHB slave (the ``hclk`` domain)
lies within 20 um of an ``hclk`` group, and every cell of a lane's write
side (its ``rx_clkK`` domain) within 20 um of that lane's group. On a square
grid of pitch p the centre of each square is p from all four points, so a
20 um grid leaves no room for the group's width or for legalization, and
the core edges, the SRAM flanks and the bank channel fall outside it. The
core groups therefore stand on a staggered lattice: rows 15 um apart from
7.5 um above the core's bottom, points 30 um apart along a row, alternate
rows offset by 15 um. Its points form a square lattice turned by 45
degrees, whose Manhattan cells are diamonds of radius 15 um, so no point of
an open core lies farther than 15 um from a lattice point. A lattice point
whose nearest free sites lie over 7.5 um away is inside an SRAM or its halo
and is dropped. The spare stage then samples the row sites (every 1 um along
every fourth row) and adds a group at the best place for the farthest site
until every sampled site lies within 18.5 um of a core group. A cell's
centre lies within 1.04 um of a sample, so it is within 19.6 um. On this
floorplan 37 groups stand on the lattice and 9 more on the core's edges and
the SRAM flanks, 46 in all. A project script measures the reach on the
placed design and on the final layout.

Two ``hclk`` groups stand in the bank channel that holds the AHB slave,
centred on its pins: one 5 um above the core's bottom, beside the input
buffers of its pins, and one at the channel's north mouth, 43 um up, where
the slave's status registers gather. A group of four flops on ``hclk`` takes
a change inside the host clock domain, and two groups side by side take a
larger one. Each lane group stands east of its elastic buffer at the
buffer's mid-height, beside its write side, so that a lane status bit (such
as a word with both marker and fill set) can be held in its own domain and
then cross through two core spare flops, one foreign signal to a first
stage. The place stage puts each synchronizer's first stage beside its
second where the placer left it farther than 5 um away (a lane's core reset
first stage lay 47 um from its lane's logic), which also keeps the settling
path between the two stages short.

Connections. Every input of a spare gate is on a tie cell of its own group,
never on a supply rail and never open, so that a change cuts one short tie
wire. Gate outputs are open. A spare flop takes its data input from its
group's tie-low cell, its clock from the ungated clock net of its domain
(the port net, buffered by the clock tree), its scan enable from
``scan_en`` and its scan input from its chain, so its output feeds the next
flop's scan input. The registers use synchronous resets, so the spare flops
have no reset pin, and a change builds its reset from a spare gate. Spare
gates, ties and tie nets are marked do-not-touch, and no repair or ECO step
resizes or moves a spare cell.

Names. Each spare is ``spare_gNN_KIND_N`` and each tie cell
``spare_gNN_tiehi`` or ``spare_gNN_tielo``, with ``NN`` the group number
(core groups 01 to 46, ``hclk`` groups 47 and 48, lane groups 49 to 52 for
lanes 0 to 3), so the sign-off configuration and the scripts find them by
the prefix ``spare_``. The tie nets are ``spare_gNN_hi`` and
``spare_gNN_lo``.

Scan and clocks. Core spare flops join chains 0 to 2 (2,562 flops each),
each lane's two join its chain (3 to 6, 66 flops each) and the four ``hclk``
spare flops join chain 7 (114 flops). The core spare flops lie inside the
300 to 350 ps insertion window like every other sink, and the lane and
``hclk`` spare flops within their trees' 80 ps skew, so a change needs no
clock wiring.

Budget. The logic stays within release 2.0's 7,500 um2. The spares take at
most 150 um2, the count times the group's area with room: 48 full groups of
1.881 um2 and four lane groups of 0.773 um2 come to 93.4 um2. The whole
standard-cell area is held to 7,650 um2. The spares are counted in the
placed design, so the floorplan check holds them under the 58% bound with
the logic.

Spare cell checks
~~~~~~~~~~~~~~~~~

Run ``make check-spare-reach`` to measure the reach of the spare groups on
the placed layout, and ``make check-spare-reach-final`` on the final one. A
cell's distance to a group is the Manhattan distance from the cell's centre
to the nearest point of the box around the group's cells. Every standard
cell other than tap, fill and decap cells must lie within 20 um of a
complete core group. A group is complete when it holds exactly its cells at
their listed sizes, fixed in one row over at most twice their own width,
with both flops on one ungated clock port. The cells of a core group are
not measured against the core rule.

The domain rules use the clock behind each register. A register belongs to
the clock port that its clock pin reaches through buffers, inverters and
clock gates. An SRAM input belongs to the clock of its own port (``wclk``
or ``rclk`` on the elastic buffers), so the logic that feeds a buffer's
write port is part of its lane's write side. A combinational cell belongs
to a domain when every register and SRAM input that it reaches forward is
of that domain. Each cell of the ``hclk`` domain must also lie within 20 um
of an ``hclk`` group, and each cell of ``rx_clkK`` within 20 um of lane K's
group.

Some cells are held to the core rule alone:

* Clock-tree cells (buffers, inverters and clock gates on a clock path),
  because a metal-only change does not rewire a tree.
* Cells that reach registers of several domains, such as the reset
  distribution, because no single domain's group serves them.
* Cells that reach registers only through their scan inputs (``SI`` and
  ``SE``), such as the scan-in port buffers, the scan enable tree and hold
  buffers between chain flops, because a functional change does not touch
  them.
* Cells that reach no register or SRAM, such as the output port buffers and
  the spare gates themselves.

For each group, the check prints the number of cells that it alone covers
and its place (``edge``, ``flank`` or ``channel`` within 10 um of the core
edge or an SRAM, otherwise ``interior``), and the worst distance of each
rule. It fails on every cell out of reach, on an incomplete group and on a
layout that it cannot read whole. ``make check-spare-reach-fails`` removes the
edge or channel core group that alone covers the most cells and expects
every one of those cells to be named.

``make check-spare-connections`` (and ``-final``) holds every spare gate
input on its own group's tie cell, every tie cell to its own group's pins
and every gate output open. Each spare flop takes its ``D`` from its group's tie-low cell, its clock from its
domain's port through buffers only, and ``SE`` from ``scan_en``. It must be
listed on a chain of its own clock, with ``SI`` from the previous entry of
that chain and ``QN`` feeding the next. The final layout is read with the
clock-tree stage's chain list, because that stage restitches the chains.
``make check-spare-connections-fails`` moves one NAND2 input onto another
group's tie-low cell.

``make spare-report`` writes the count, area and power of the spares by
kind and by group, apart from the logic, from the final layout and the
power table of a sign-off run. The power share is taken of the standard
cells' power in that table, since the table gives the SRAMs their Liberty
power alone. It fails when the spares take over
150 um2, when the logic takes over 7,500 um2, or when the power table is
missing, cannot be read or lacks a spare cell. ``make spare-report-fails``
feeds it a power table with an unparsed figure. ``make spare-map`` writes
one row per spare cell for the hand-off views:

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``instance``
     - Instance name, ``spare_gNN_KIND_N`` or ``spare_gNN_tiehi`` and ``spare_gNN_tielo``
   * - ``group``
     - Group number ``NN``
   * - ``kind``
     - ``dff``, ``nand2``, ``nor2``, ``inv``, ``aoi22``, ``oai22``, ``xor2``, ``ao21``, ``buf``, ``tiehi`` or ``tielo``
   * - ``cell``
     - Library cell
   * - ``x_um``, ``y_um``
     - Lower-left corner of the cell (um)
   * - ``orientation``
     - DEF orientation
   * - ``clock``
     - Clock port of a flop
   * - ``chain``, ``position``
     - Scan chain of a flop and its position from the scan input
   * - ``used``
     - ``yes`` for a cell that a metal-only change connects (from release
       2.2), empty otherwise


Output clipping status
----------------------

Release 2.2 adds IRQ_STATUS bit 5, ``dac_clip``, and IRQ_ENABLE bit 5 to
release 2.1. The change is made in the metal and via layers of the release
2.1 base alone. The base masks stay as they are, so no cell is added,
removed, moved or resized, and the new logic is built from spare cells and
the nets already in the base. The Flycatcher-DPD interface (Output clipping
status) gives the bits as software sees them. Release 2.2 exists in the
1.25 GHz grade only.

Function
~~~~~~~~

For each of the four parts of an output cycle (I and Q of both phases) the
rounding stage forms the rounded value ``r = (S + 2^13) >>> 14`` and clips
it to -8192 to 8191 (FIR arithmetic). From release 2.2 a clip flag per part
is registered at edge 9 together with the result, and it is 1 when
``r > 8191`` or ``r < -8192``. A rounded value of exactly 8191 or -8192 is
not a clip. The four flags are ORed into the clip event, and IRQ_STATUS
bit 5 takes it at edge 10, the edge at which the DAC port register takes
the clipped result. Bit 5 follows the rules of bits 0 to 4::

   status5 = 0                                 during a core reset
   status5 = (status5 and not clear5) or clip  otherwise

Here ``clear5`` is a host write of IRQ_STATUS with data bit 5 at 1, so a
clip at the edge of a clearing write wins. The bit is set whatever
IRQ_ENABLE holds. IRQ_ENABLE bit 5 loads data bit 5 at a host write of
IRQ_ENABLE, and a core reset clears it. The interrupt level register
``irq_level`` takes the OR of the six enabled bits one edge after the
status bit, and ``irq`` follows through the slave's synchronizer within one
core cycle plus 3 ``hclk`` cycles, as for bits 0 to 4 (Host access).
Because ``core_clk`` and ``hclk`` are asynchronous, the ``irq`` edge is
given as that bound and not as a fixed edge. Read data bit 5 carries
IRQ_STATUS bit 5 or IRQ_ENABLE bit 5 at their addresses.

The clip flags have neither a reset nor a qualifier from the output stage's
fill condition (``fill_pipe``), because a core reset flushes the drive
pipeline before it ends. A core reset of the minimum length (40 ns, which is
50 core cycles at 1.25 GHz, Minimum reset length) clears the coefficient
registers at its first edge and holds the input invalid. Zeros reach the sum
registers about 11 edges into the reset, so every flag is 0 long before the
reset ends. After it, no result can clip until the first sample taken after
the reset reaches the result register, which happens at the same edge at
which the fill condition rises. A fill term or a reset on the flags would
therefore give the same bit for every legal reset, no test could tell either
from its absence, and each would add a gate level and a short hold path on
the edge-9 nets. The status bit itself is held at 0 while the reset lasts.

Implementation
~~~~~~~~~~~~~~

The frozen RTL of release 2.1 does not change. ``eco/2.2/rtl.patch``
describes exactly what the spare cells build: the flags ``clip_i[0..1]``
and ``clip_q[0..1]`` in ``drive_fir``, bit 5 of ``irq_status`` and
``irq_enable`` in ``regs``, and ``irq_level`` fed from six enabled bits.
``make release-2.2-sources`` applies it to a copy in
``build/release_2.2/src``, so release 2.1 still builds from its own files.
The change itself is a stage on the routed release 2.1 database
(``eco/2.2/clip_eco.tcl``, run by ``make release-2.2-layout``), and the
finish stage, extraction and GDS stream then run on its result as for the
base.

Taps. Release 2.1 registers no compare, and synthesis may keep each as a net
or fold it into the gates of each result bit. ``eco/2.2/clip_taps.py``
(``make release-2.2-taps``) therefore proves the taps in the release 2.1
final netlist before the stage uses them. For each part it follows the
inputs of the 14 result registers back to bits 30 to 13 of the sum
register, which are the only inputs of the rounding, simulates every net of
that cone over all 2\ :sup:`18` = 262,144 values of those bits, and keeps
each net that equals the above or the below compare in either polarity. On
the release 2.1 netlist it proved 12 nets: each part has its above compare
in both polarities and its below compare inverted.

.. list-table::
   :header-rows: 1
   :widths: 19 27 27 27

   * - Part
     - Above 8191, true
     - Above 8191, inverted
     - Below -8192, inverted
   * - ``result_i[0]``
     - ``_014702_`` (INVx4)
     - ``_014701_`` (OA21x2)
     - ``_014699_`` (AO21x1)
   * - ``result_q[0]``
     - ``_014751_`` (INVx4)
     - ``_014750_`` (AO32x1)
     - ``_014748_`` (OAI21x1)
   * - ``result_i[1]``
     - ``_014792_`` (INVx4)
     - ``_014791_`` (AO31x2)
     - ``_014789_`` (OAI21x1)
   * - ``result_q[1]``
     - ``_014843_`` (INVx1)
     - ``_014842_`` (AO21x1)
     - ``_014840_`` (OAI21x1)

Each part's flag is the NAND2 of its two inverted compares, one gate level
in front of the part's spare flop, as the saturation select reaches the
result register. The ECO stage stops if a proved net is missing from the
base or has another driver.

The host-side nets are found by query from the logic of the bit 4
registers: the write strobes of IRQ_STATUS and IRQ_ENABLE, their address
selects, data bit 5 of the access in both polarities, the execute strobe
and next-state net of read data bit 5, the next-state net of ``irq_level``,
and the core reset tree (the 50 nets of buffers and inverters under the
reset synchronizer, each with its polarity). Each is checked against the
cell and polarity that the stage expects, and the stage stops where the
base differs.

Spare cells. The stage takes each cell from the free spare of its kind
nearest the cells that it joins, in the core groups only. It uses 26 cells,
6 flops and 20 gates, in six groups. Groups 12 and 31 stand by the rounding
logic of phase 0 and of phase 1, and groups 05, 09, 15 and 16 by the
interrupt registers.

.. list-table::
   :header-rows: 1
   :widths: 9 17 36 38

   * - Group
     - Place (um)
     - Cells used
     - Function
   * - 12
     - x = 194 to 200, y = 54.7
     - 2 flops, 2 NAND2, OAI22, NOR2, BUFx2
     - Clip flags of both parts of phase 0, the inverted OR of all four
       flags, and the link buffer
   * - 31
     - x = 209 to 215, y = 99.8
     - 2 flops, 2 NAND2, OAI22
     - Clip flags of both parts of phase 1 and their OR
   * - 09
     - x = 106 to 110, y = 54.7
     - flop, 2 inverters, AOI22, 2 NOR2, AO21
     - IRQ_STATUS bit 5, the true outputs of both new bits, read data
       bit 5 and the clearing write of bit 5
   * - 16
     - x = 119 to 123, y = 69.5
     - flop, AO21, AOI22, NOR2
     - IRQ_ENABLE bit 5, the next state of IRQ_STATUS bit 5 with its
       reset, and the enabled bit 5
   * - 15
     - x = 91 to 93, y = 69.5
     - AOI22, NOR2
     - Next state of IRQ_ENABLE bit 5 with its reset
   * - 05
     - x = 121, y = 39.6
     - AO21
     - Next state of ``irq_level``

The change was first budgeted at 3 or 4 flops and about 21 gates, with one
or two flops for the flags. It takes 20 gates but 6 flops. With one gate
level in front of a flag flop, the OR of the two inverted compares of a part
is one NAND2, but no spare gate forms the OR of four inverted nets, so each
part needs a flag flop of its own, and the two register bits take the other
two. The spare flops have
only ``QN``, so a flop's inverted state is taken from its scan hop net, and
two inverters give the true outputs of the register bits.

Moved pins. A new term joins the logic in front of two existing registers,
so their data inputs move: ``u_regs.irq_level$_SDFF_PP0_/D`` (the interrupt
level, now from six enabled bits) and ``u_regs.read_value[5]$_DFFE_PP_/D``
(read data register of response bit 5). Each leaves its old net for the
output of a spare AO21 that takes the old net as one input. These are the
only base pins that the change moves.

Reset. The spare flops have no reset pin, so the new registers take a
synchronous reset from the core reset through spare gates. The next-state
gates of IRQ_STATUS bit 5 (AOI22) and IRQ_ENABLE bit 5 (NOR2) force 0 while
the core reset is asserted, and the new term of ``irq_level`` is gated by
the inverted reset. Each reset input takes the branch of the core reset
tree nearest its gate.

Link. The flags of phase 1 reach the OR in group 12 over 60.7 um of wire
from the OAI22 of group 31. The inverted OR, low on a clip, leaves group 12
through its BUFx2 for the interrupt registers, over 90.9 um of wire on M5
to M7 to the AOI22 of group 16 (lengths of the routed nets in the final DEF
of the ECO stage). The buffer drives the link alone, without a repeater. On the flow's own
extraction of the ECO layout, ``eco/2.2/time_change.tcl`` reads a slew of
94.4 ps at the link's far pin at SS in ``func``, and 96.7 ps at the end of
the phase 1 net, well inside the signal slew limit.

Routing. The stage cuts the tie wires of the used inputs, connects them,
moves the two base pins and routes the 58 nets whose pins changed, tie nets
included. The router leaves no violation, and the stage checks the
placement, the antennas and the wiring and counts the cells against the
base (no cell added, removed, moved or resized, ``clip_eco.log``). The
filler and decap cells, the clock tree and every other net stay as they
are.

Timing. The compares lie on the edge-9 paths at 800 ps. Each tap adds a
gate input and wire to a net that may be critical, and a spare buffer up to
20 um away cannot take that load off the net. The taps are therefore the
inverted compares, which drive only a few gates in the base, and the flag
flop is reached through one gate. On the flow's own extraction
``eco/2.2/time_change.tcl`` reads at least +64.5 ps of setup at SS on every
pin of a tapped net. Every path class must keep the floors of +32.8 ps setup at SS and +14.8 ps
hold at FF in both modes, the new paths included. The used spare flops keep
their places in the scan chains, and their ``QN`` nets now also drive
gates, so the scan hops are timed again in ``shift``. The sign-off figures
of release 2.2 are given in the README's table of targets.

There is no new crossing. The write data and address come from the payload
of the existing qualified crossing, the read data leaves through the
response register, and ``irq`` leaves through the ``irq_level``
synchronizer.

Scan. The chains keep their order and length (Scan). The used spare flops,
``irq_level`` and read data bit 5 capture new functions, so scan patterns
must be generated from the release 2.2 netlist.

Equivalence
~~~~~~~~~~~

``make release-2.2-synth`` synthesizes the patched copy with the release's
own synthesis script. Outside the change this synthesis must match the
release 2.1 synthesis, so its registers are those of release 2.1 and six
more, ``clip_i[0..1]`` and ``clip_q[0..1]`` of ``drive_fir`` and
``irq_status[5]`` and ``irq_enable[5]`` of ``regs``. The register tables
that synthesis writes for commit 90aaff8 (``build/synth/registers.tsv``
and ``build/release_2.2/synth/registers.tsv``) differ in these six rows
alone, each register kept with its inverted output, and no project check
compares them yet. The sign-off's equiv
check then proves the ECO layout against that synthesis with every compare
point decided, and its rtl check proves the layout against the patched RTL.
Release 1.1 could not prove its ECO this way, because its patch changed a
power-up value and the resynthesis rebuilt unrelated logic. This patch is
local.


Peak tap registers
------------------

Release 2.3 adds four registers to release 2.2 that hold the peak taps of
TRAIN_STATUS, made in the metal and via layers of the release 2.2 layout
alone, so no cell is added, removed, moved or resized. Release 2.3 exists in
the 1.25 GHz grade only.

Function
~~~~~~~~

After the last pass the trainer rounds the weights of phase 0 and then of
phase 1, one tap per core cycle, and searches each phase for its peak tap
(Trainer). The search registers ``peak0`` and ``peak1`` take each larger tap
as it passes. From release 2.3 the register file reads ``peak_tap0`` and
``peak_tap1`` instead, which load once, at the search's last stage (the last
tap of phase 1), and the core reset clears them::

   peak_tap0 = peak0        at the last stage
   peak_tap1 = peak1_next   at the last stage

``peak1_next`` is the value that ``peak1`` takes at that edge, since the
last tap of phase 1 can still be the peak. Both fields therefore change at
one edge, the edge at which ``busy`` falls when there is no commit, and a
read while ``busy`` is 1 returns the previous training's pair.

Implementation
~~~~~~~~~~~~~~

``eco/2.3/rtl.patch`` describes what the spare cells build, on release 2.2's
patched sources, and ``make release-2.3-sources`` applies both releases'
patches to a copy in ``build/release_2.3/src``. The change is a stage on the
routed release 2.2 database (``eco/2.3/peak_eco.tcl``, run by ``make
release-2.3-layout``), followed by the finish stage, extraction and the GDS
stream.

Taps. The stage finds the search registers and the last-stage register by
name. Each phase 1 register's next value is an AO32 in the base, whose hold
term is an OR2 of the compare's inverse and the inverse of a valid phase 1
stage, and whose load term is the tap bit and the compare. The stage checks
each of these cells against its expected kind and takes the phase 0 taps
from the search registers' QN. The read pins are found from the QN nets
through their trees of buffers and inverters: a pin whose cells reach read
data registers within 8 gate levels, and no search register, moves onto
the new register in the polarity that it read.

Logic. A phase 0 register is a hold mux, an AOI22 or an OAI22, in front of
a spare flop, and takes the search's value ANDed with the inverted core
reset. A phase 1 register takes the AO32's function split into early and
late terms, so that each compare input passes one AOI22 and one NAND2::

   next = compare_n & a & b & sel | compare & term & sel
          | (sel ? stage_n & a & b : shown)

Here ``a`` and ``b`` are the hold term's other inputs (the search's value
and the inverted reset), ``term`` is the load term's tap bit, ``sel`` is
the last stage or the core reset, and ``shown`` is the register. Each
register has its own ``sel``, so that no select drives a long wire.

Timing. The compare reaches the search's registers late in the cycle, and
each gate input on it slows those paths. Each compare net therefore gets one
spare copy by its driver (a buffer, and an inverter on the input of the
inverter that drives the compare), which drives the new cells. The copy of
the compare adds 4.6 ps to the search's own worst path (to ``peak0[0]``),
which has +34.0 ps of setup at SS, above the floor of +32.8 ps.

Spare cells and moved pins. The stage uses 37 cells, 4 flops and 33 gates,
in core groups 14, 15, 21, 27, 33, 41 and 45, next to the trainer's compare
and between it and the read data registers. Six input pins of base cells
move onto the new registers: ``_052614_/B2`` and ``B3`` and ``_052644_/B2``
and ``B3`` (the read data of bits 8 and 10), and ``rebuffer2894/A`` and
``rebuffer2897/A`` (bits 9 and 11). There is no new crossing.

Scan. The chains keep their order and length, and the four used spare flops
capture the new functions, so scan patterns must be generated from the
release 2.3 netlist.

Equivalence
~~~~~~~~~~~

``make release-2.3-synth`` synthesizes the patched copy with the release's
own synthesis script. Its register table differs from release 2.2's in the
four new registers alone (``build/release_2.2/synth/registers.tsv`` and
``build/release_2.3/synth/registers.tsv`` of commit 0113dd5, compared by
hand), although it has 44,553 cells against 45,219, since synthesis
restructures the logic around them. The sign-off's equiv check proves the
ECO layout against that synthesis, and its rtl check proves the layout
against the patched RTL.


Crossings
---------

Each crossing path is constrained with a maximum delay that ignores clock
latency, with hold cut on the same path. No clock group or full false path
is used.

.. list-table::
   :header-rows: 1
   :widths: 14 14 36 36

   * - From
     - To
     - Signal
     - Scheme and bound
   * - rx_clkK
     - core_clk
     - Write pointer, 6-bit Gray (4 buses)
     - Two-flop synchronizer. Each bit at most 700 ps, bus skew at most
       100 ps.
   * - core_clk
     - rx_clkK
     - Read pointer, 6-bit Gray (4 buses)
     - As above.
   * - rx_clkK
     - core_clk
     - Overflow, lane in reset
     - Two-flop synchronizer, at most 700 ps.
   * - core_clk
     - rx_clkK
     - Core reset
     - Synchronizer in the lane clock, at most 700 ps.
   * - hclk
     - core_clk
     - Access request, held address and write data
     - Request through a two-flop synchronizer. The payload is stable
       before the request and sampled after it, at most 700 ps.
   * - core_clk
     - hclk
     - Acknowledge, held read data, core in reset, interrupt
     - As above.
   * - ports
     - each domain
     - Resets
     - Reset synchronizer.

The Gray source flops drive the synchronizers without logic between them. A
bus skew above 100 ps could let the destination capture a pointer from two
different source values in one edge, so the skew is measured on the routed
database and reported per bus for hand-off.


Sizes and margins
-----------------

Area
~~~~

The planned 50,000 cells take about 7,300 um\ :sup:`2` with scan flops. The
macros take 7,583 um\ :sup:`2` (8 of 702 um\ :sup:`2`, 4 of 102 um\ :sup:`2`
and one of 1,556 um\ :sup:`2`). At 53% utilization the core area is about
28,000 um\ :sup:`2`, or roughly 225 by 125 um at 1.8:1. ``TAPS`` moves the
cell count most, so the outline is fixed only after it is chosen. Hold
buffers on the SRAM inputs (about five per input pin) and the clock tree and
repair buffers add several thousand cells to the synthesized count, which is
why ``TAPS`` is chosen on the placed count.

Elastic buffer depth
~~~~~~~~~~~~~~~~~~~~

While aligned, a leading lane holds up to 12 words of skew plus the pointer
latency, and the lane unit testbench saw at most 15 words. The lanes carry
the same data rate and the PHY's fill words absorb the clock offsets, so
200 ppm adds no lasting fill. While searching, a lane holds at most 20 words
as the core counts them before it drops its marker. The core sees a buffer up
to about four words late and the lane sees the read pointer up to about five
words late, so the write side sees at most about 29 of the 32 entries in use
at both speed grades.

Backlog limit and wait
~~~~~~~~~~~~~~~~~~~~~~

For a lane skew of S words and a marker period of P words, the alignment
protocol model shows that the protocol needs a backlog limit of at least
S + 1 words and a wait of at least 2S and at most 2(P - S) + 1 core cycles.
The factor of 2 comes from the lane word rate, which is half the core clock
in both speed grades.
A smaller limit or a shorter wait keeps steady lanes from aligning, and a
longer wait lets a stale marker pair with the next markers of the other
lanes.

The write pointer synchronizer and the read pipeline add about 4 words of
latency to the skew of 12 words, so the lower bounds are taken at 16 words.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Bound
     - Chosen
   * - Backlog limit, words
     - at least 17
     - 20
   * - Wait, core cycles
     - 32 to 105
     - 48

The limit of 20 words leaves 3 words over its bound and, as shown above,
about 3 free entries in the buffer. A rate above one word in two core
cycles is left out of the model. At +200 ppm two lane words fall into
consecutive core cycles about once in 5,000 words, which costs one word of
the margin.

Deskew catch-up
~~~~~~~~~~~~~~~

Deskew reads one group per core cycle, which is twice the lane word rate.
A backlog of B words per lane therefore drains in about 2B core cycles, so
the up to 20 words left after a search drain in about 40 core cycles (36 ns
at 1.125 GHz, 32 ns at 1.25 GHz), and the read side always catches up after
a gap.

Trainer rate
~~~~~~~~~~~~

With 4 taps a sample takes 11 core cycles. The start rule allows at most
2,045 samples per pass, so a pass takes about 22,500 core cycles and a
training of 8 passes about 180,000 core cycles. That is 20.0 us and 160 us
at 1.125 GHz, and 18.0 us and 144 us at 1.25 GHz.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 49272d7, the commit that set ``TAPS``. After the
freeze an RTL change needs a reason from a report, a review or a failing
test, named in its commit. The values that depend on ``TAPS`` and the
outline were fixed from the netlist of that commit.

Release 1.2 reopened the frozen RTL for finding R24 of the design review: in
release 1.1 one net, gated by the asynchronous early view of ``hresetn``,
set the host request and enabled the payload, so a fall of ``hresetn``
close to an ``hclk`` edge could send a partly loaded or zeroed payload. The
release 1.1 change to the slave and the reset synchronizer was folded into
the RTL (commit bcd595b), the slave was changed to load the payload one edge
before the request (commit 96d5a3e), and the RTL was frozen again at commit
96d5a3e. The outline, pin order, floorplan and stage scripts of the first
freeze stand unchanged. The table gives the figures of the first freeze. In
release 1.2 synthesis gives 43,189 cells, the layout places 49,219, and scan
chain 7 holds 110 flops, one more than before for the slave's loaded flag.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Figure
     - Value
   * - ``TAPS``
     - 4
   * - Synthesized cells
     - 43,289
   * - Placed cells (first routed layout)
     - 48,108
   * - Die, width by height
     - 223.02 by 125.82 um (28,060 um2)
   * - Core, width by height
     - 218.7 by 121.5 um (26,572 um2)
   * - Utilization at the floorplan
     - 53.0%
   * - Scan chain lengths
     - 2,066 flops on each of chains 0 to 2, 64 on each of chains 3 to 6,
       109 on chain 7

Release 1.3 reopened the RTL for clock gates alone. The reason is the power
split of release 1.2, in which 32.6 mW of the 112.78 mW at TT paid for SRAM
clock edges at which no port reads or writes (Release 1.2 power by unit and
part). Commit 42558d7 added the SRAM gates, commit e0b6b98 the gates of the
trainer's coefficient words and first error square, and commit 9102726 the
gate of the deskew group word (Clock gating). The RTL is refrozen at
9102726. The outline, floorplan, pin order and power grid of the first
freeze stand unchanged.

Release 2.0 reopened the RTL for the third multiplier stage of the drive
FIR and of the trainer, because the release 1.3 RTL at 800 ps needed 29.9%
of its cells in SLVT against the 25% limit (Threshold voltages). Commit
7dfeb5a added the stages, and commit c50bff1 split each product on three
parts instead of four, which the first global route showed 308.7 um2 over
the area goal of 7,500 um2 before the ECO stage. The RTL is refrozen at
c50bff1.

Releases 2.1 and 2.2 leave the frozen RTL as it is. The RTL change of
release 2.2 is a patch in ``eco/2.2`` that make applies to a copy, and the
change is made on the routed release 2.1 database (Output clipping
status).
