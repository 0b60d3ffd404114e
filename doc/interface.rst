Flycatcher-DPD interface
========================

Flycatcher-DPD is the predistortion engine of one drive line. It takes two
complex samples per core cycle from the pulse sequencer and sends two
predistorted samples per cycle to the DAC serializer. It receives the line's
loopback response on four ADC lanes, records blocks of both streams and fits
new filter coefficients from them. A host controls it over AHB-Lite. This
document gives what you see at the ports and in the registers. The internal
design, the arithmetic and the derivation of the figures below are in the
Flycatcher-DPD specification.

The top module is ``flycatcher_dpd``. Its parameter ``TAPS`` (2 to 4) sets the
number of filter taps per phase, and ``MAIN_TAP`` is ``(TAPS - 1) / 2`` rounded
down. Both can be read from the CONFIG register.


Ports
-----

Each input listed with a clock is captured by a flop of that clock at the
port, and each output listed with a clock is driven by a flop of that clock.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 10 10 52

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - east, middle
     - Core clock from the chip PLL, 1.125 GHz or 1.25 GHz by speed grade.
   * - ``core_rst_n``
     - in
     - 1
     - async
     - east
     - Core reset, active low.
   * - ``seq_valid``
     - in
     - 1
     - core_clk
     - north
     - The two samples of this cycle are valid.
   * - ``seq_profile``
     - in
     - 6
     - core_clk
     - north
     - Coefficient profile for this cycle's samples.
   * - ``seq_data``
     - in
     - 48
     - core_clk
     - north
     - Samples {Q1, I1, Q0, I0}, 12 bits each, with sample 0 earlier in time.
   * - ``dac_valid``
     - out
     - 1
     - core_clk
     - east
     - Output samples are valid (see Drive interface).
   * - ``dac_data``
     - out
     - 56
     - core_clk
     - east
     - Samples {Q1, I1, Q0, I0}, 14 bits each, with sample 0 earlier in time.
   * - ``rx_clk0`` to ``rx_clk3``
     - in
     - 1
     -
     - west
     - Recovered clock of lane K, half the core clock frequency within
       200 ppm.
   * - ``rx_rst_n0`` to ``rx_rst_n3``
     - in
     - 1
     - async
     - west
     - Reset of lane K, active low.
   * - ``rx_data0`` to ``rx_data3``
     - in
     - 32
     - rx_clkK
     - west
     - Lane word of lane K (see Lane interface).
   * - ``hclk``
     - in
     - 1
     -
     - south
     - Fabric clock, 400 MHz.
   * - ``hresetn``
     - in
     - 1
     - async
     - south
     - AHB reset, active low.
   * - ``hsel``
     - in
     - 1
     - hclk
     - south
     - Slave select.
   * - ``haddr``
     - in
     - 16
     - hclk
     - south
     - Byte address. Bits 1:0 are ignored.
   * - ``htrans``
     - in
     - 2
     - hclk
     - south
     - Transfer type. NONSEQ and SEQ start a transfer.
   * - ``hwrite``
     - in
     - 1
     - hclk
     - south
     - Write when 1.
   * - ``hsize``
     - in
     - 3
     - hclk
     - south
     - Transfer size. Only word transfers (2) are served.
   * - ``hwdata``
     - in
     - 32
     - hclk
     - south
     - Write data.
   * - ``hready``
     - in
     - 1
     - hclk
     - south
     - Previous transfer on the bus has completed.
   * - ``hreadyout``
     - out
     - 1
     - hclk
     - south
     - Transfer done. Low during wait states.
   * - ``hresp``
     - out
     - 1
     - hclk
     - south
     - Response, 0 for OKAY and 1 for ERROR.
   * - ``hrdata``
     - out
     - 32
     - hclk
     - south
     - Read data.
   * - ``irq``
     - out
     - 1
     - hclk
     - south
     - Interrupt, active high level.
   * - ``scan_mode``
     - in
     - 1
     - static
     - south
     - Scan test mode. Held at 0 in functional operation.
   * - ``scan_en``
     - in
     - 1
     - static
     - south
     - Scan shift enable. Held at 0 in functional operation.
   * - ``scan_in``
     - in
     - 8
     - chain clock
     - south
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 8
     - chain clock
     - south
     - Scan chain outputs, 0 while ``scan_mode`` is 0.

On the west edge the lanes sit in the PHY's lane order with lane 0 northmost.
The floorplan sets the order of pins within each edge and writes it into the
pin order that is handed to chip integration.


Clocks and timing budgets
-------------------------

The block comes in two speed grades. In the 1.25 GHz grade (releases 2.0
to 2.2) ``core_clk`` runs at 1.25 GHz and each lane clock at 625 MHz. In the
1.125 GHz grade (release 1.3) ``core_clk`` runs at 1.125 GHz and each lane
clock at 562.5 MHz.
Each lane clock may lie anywhere within 200 ppm of its nominal rate, and
``hclk`` runs at 400 MHz in both grades. Counts in this document hold in
both grades unless a grade is named.

The six clocks are asynchronous to each other. The core clock tree has an
insertion delay of 300 ps to 350 ps at each core flop and macro clock pin at
the slow corner. The sequencer's and the DAC serializer's port registers are
clocked with a matching insertion, so the core budgets below count from the
mean clock arrival (325 ps).

.. list-table::
   :header-rows: 1
   :widths: 16 24 12 14 14 20

   * - Interface
     - Ports
     - Clock
     - Input delay
     - Output delay
     - Counted from
   * - Sequencer
     - ``seq_*``
     - core_clk
     - 0 to 320 ps
     -
     - mean clock arrival
   * - DAC
     - ``dac_*``
     - core_clk
     -
     - 0 to 355 ps
     - mean clock arrival
   * - Lanes
     - ``rx_data0`` to ``rx_data3``
     - rx_clkK
     - 0 to 800 ps
     -
     - clock pin
   * - AHB
     - AHB ports and ``irq``
     - hclk
     - 0 to 1,375 ps
     - 0 to 1,375 ps
     - mean clock arrival
   * - Scan shift
     - all ports
     - each clock at 10 ns
     - 0 to 5 ns
     - 0 to 5 ns
     - clock pin

The budgets are the same in picoseconds in both grades. They hold at the
slow corner (SS, 0.63 V, 100 C), with hold also checked at the fast corner.
Each port is driven by a ``BUFx4_ASAP7_75t_R`` and each output drives 5 fF.
The reset ports are asynchronous inputs.


Resets
------

Each clock domain has an active-low reset port. A reset port must stay low
for at least 40 ns while all six clocks run, in both grades. This holds for
each reset alone and for any set of resets together. A reset of one domain
has the following effect at the ports.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - While asserted
     - After release
   * - ``core_rst_n``
     - ``dac_valid`` and ``dac_data`` are 0 and ``seq_*`` is ignored.
       All registers take their reset values and a recording or training in
       progress is dropped. Host accesses complete with ERROR. The lane
       write sides are reset too.
     - ``dac_valid`` rises as described in Drive interface. Deskew flushes
       and then searches on all lanes.
   * - ``rx_rst_nK``
     - Lane K's words are ignored. The core shows lane K in reset and not
       ready in LANE_STATUS. An aligned deskew counts an alignment error,
       and deskew flushes all lanes.
     - Deskew searches on all lanes once lane K is ready and the flush has
       ended.
   * - ``hresetn``
     - No request is raised and a waiting data phase ends with ERROR.
       ``hreadyout`` is 1 from the second ``hclk`` edge on, as AHB-Lite asks
       of a slave in reset, ``hresp`` is 0 from the third and ``irq`` is 0.
       An access already passed to the core completes there once.
     - A transfer sampled at the first two ``hclk`` edges gets ERROR. One
       sampled at the third or fourth edge is held and served.

The core acts on a write at most once, with the address and data that the
host presented. A write in flight when ``hresetn`` falls is either carried
out whole or not at all, and no reset makes the core write a register the
host did not address. Host interface gives the edge counts of ``hresetn``.


Drive interface
---------------

A cycle with ``seq_valid`` at 1 carries samples 2c and 2c+1 of cycle c. A
cycle with ``seq_valid`` at 0 contributes zero samples, and the output keeps
running. The samples that enter the input register at a core clock edge leave
the output register a fixed number of edges later, the drive latency. The
drive latency is at most 10 edges, and it is the same for every pulse, every
profile and every value of ``TAPS``, so pulses stay aligned across channels.
It is 10 edges in release 2.0 and was 9 edges in release 1.3.

A pulse boundary is a valid cycle whose ``seq_profile`` differs from that of
the last valid cycle, or the first valid cycle after an invalid one or after
reset. At a boundary the profile is read from the coefficient store, and the
pulse uses that profile's contents as they stand in that cycle. Each sample
is filtered with the coefficients of its own pulse, so profiles change
between consecutive cycles without a gap.

``dac_valid`` is 0 during core reset and while the pipeline fills after it.
The input register first captures ``seq_*`` at the 5th or 6th rising edge of
``core_clk`` after ``core_rst_n`` rises, because the release passes through a
synchronizer. Until then ``dac_valid`` and ``dac_data`` are 0. ``dac_valid``
rises one drive latency after that first capture, together with the output
samples of that input cycle. It then stays at 1 until the next core reset,
including invalid input cycles and filter tails. The serializer and the
recorder take each cycle.


Lane interface
--------------

Each lane delivers one 32-bit word per ``rx_clkK`` cycle. The layout is as
follows.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 31
     - marker
     - Alignment marker, set on each data word with sequence number 0.
   * - 30
     - fill
     - Fill word. The word is discarded.
   * - 29:24
     - sequence
     - Sample group number modulo 64.
   * - 23:12
     - I
     - In-phase sample, 12-bit two's complement.
   * - 11:0
     - Q
     - Quadrature sample, 12-bit two's complement.

Lane K carries sample 4g+K of group g, so the four data words with one
sequence number form one group of four consecutive samples. The block
tolerates up to 12 lane words of skew between lanes, with each lane clock
anywhere within 200 ppm of half the core clock frequency, without a sample
error.


Host interface
--------------

The slave implements AHB-Lite with wait states. It takes an address phase
when ``hsel``, ``htrans[1]`` and ``hready`` are all 1, and it ignores the
bus otherwise. It serves only word transfers. Each register access crosses
into the core clock domain, so the slave holds ``hreadyout`` low until the
core has answered. The data phase of any access, OKAY or ERROR, lasts at most
16 ``hclk`` cycles, including the time that an access waits behind the one
before it. An ERROR response takes the usual two cycles (``hresp`` at 1 with
``hreadyout`` low, then both at 1). A write that gets ERROR changes nothing,
and ``hrdata`` is defined only in the last cycle of a read that completes
with OKAY.

``hready`` can come from an interconnect or be tied to this slave's own
``hreadyout``, as on a bus with one slave. Both connections follow the same
rules, and ``hreadyout`` is a register output.

``irq`` is the OR of the IRQ_STATUS bits that are enabled in IRQ_ENABLE
(bits 0 to 4, and 0 to 5 from release 2.2). It follows a change of
IRQ_STATUS or IRQ_ENABLE within one core cycle plus 3 ``hclk`` cycles.

Within the bound of 16 cycles, the data phase lasts at most 10 cycles with
OKAY, 12 for such an OKAY behind another access, 11 with an ERROR from the
core, 13 for such an ERROR behind another access, and 3 for an ERROR that the slave decides alone (Flycatcher-DPD
specification, Host access). These counts hold in both grades. The core's
part of an access, 3 core cycles to synchronize and capture the request and
4 to answer it, takes 6.22 ns at 1.125 GHz and 5.60 ns at 1.25 GHz, within
3 ``hclk`` cycles in both. An access right behind another waits until the
slave has seen the previous acknowledge fall. The core drops it within 4
core cycles of the request's fall (3.56 ns or 3.20 ns), which costs at most
2 ``hclk`` cycles in both.

Reset of the host interface
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slave sees ``hresetn`` through a two-flop synchronizer. Its second stage,
the early reset view, is set at once when the port falls and clears two
``hclk`` edges after it rises. The slave's timed reset follows the early view
two edges later and clears the request handshake, ``hrdata`` and ``irq``.

The slave hands a transfer to the core in two steps. At the load edge, the
first edge of the data phase at which the slave can take the access, the
payload registers (address, direction and write data) are enabled, and at
the next edge of the same data phase the request rises. These are the only
edges at which either happens:

* the payload registers are enabled at exactly one edge of a data phase;
* the request rises only at the edge after the load edge, and no payload
  register is enabled there;
* neither step takes place at an edge at which the early view is high, so
  the request rises only if the early view was low at both edges;
* the flag that marks a loaded payload, and the flag that marks a raised
  request, are cleared by a new transfer and by the early view, so a payload
  loaded before a new transfer or a reset is never sent.

The early view is asserted without a clock, so an edge close to the fall of
``hresetn`` can see it at some registers and not at others. At a load edge
this can leave the payload partly loaded, but the request cannot rise at the
next edge, and the payload is never sent. At a request edge the payload was
loaded complete one edge earlier and is not enabled, so the request either
rises with that payload or does not rise. The master therefore does not have
to keep ``hwdata`` after ``hresetn`` falls. A master whose asynchronous reset
clears ``hwdata`` at the fall is served correctly.

The same applies to the response. Wherever the early view changes the next
``hreadyout`` and ``hresp``, ``hreadyout`` is 0 either way, so an edge close to
the fall gives either one more wait state or the first ERROR cycle. A data
phase whose acknowledge arrives at the first edge of the reset completes with
its normal response.

Every path from ``hresetn`` is bounded by 700 ps. In the edge counts below,
edge 1 is the first rising edge of ``hclk`` at the ports that comes at least
700 ps after ``hresetn`` changes. An edge less than 700 ps after the change
may act as edge 1 or as the edge before it. The counts hold with
``scan_mode`` at 0.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ``hresetn`` falls
     - Behaviour
   * - Edge 1
     - No payload is loaded and no request rises from here on. A data phase
       that is waiting, including one whose request is already with the
       core, takes the first ERROR cycle (``hresp`` 1, ``hreadyout`` 0),
       unless its acknowledge arrives at this edge, in which case it
       completes with the core's response.
   * - Edge 2
     - The ERROR ends (``hresp`` and ``hreadyout`` 1). If ``hready`` was
       high in the first ERROR cycle, as an interconnect in reset may drive
       it, the bus has already ended the data phase and no longer selects
       the slave, whose outputs still show the second ERROR cycle. From any
       state, including any
       power-up state, ``hreadyout`` is 1 from here on while ``hresetn`` is
       low.
   * - Edge 3
     - ``hresp`` is 0 from here on while ``hresetn`` is low.
   * - While low
     - A transfer presented in this time gets ERROR at once (``hresp`` 1
       with ``hreadyout`` 0 in its first data-phase cycle, then both 1). A
       master in reset drives IDLE, as AHB-Lite asks, so ``hreadyout`` then
       stays 1.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ``hresetn`` rises
     - Transfer whose address phase is sampled at that edge
   * - Edge 1 or 2
     - ERROR. The transfer is not carried out.
   * - Edge 3 and later
     - Served. Its payload is loaded at the next edge and its request rises
       one edge after that, so a transfer sampled at edge 3 raises its
       request at edge 5 and one sampled at edge 4 at edge 6.

Outside a reset the payload of an access is loaded at the first edge of its
data phase and its request rises at the second edge after its address
phase. An access that follows another closely waits until the slave has
seen the previous acknowledge fall, which moves both edges up to 2 edges
later in both grades.

A request that is already with the core when ``hresetn`` falls is carried
out there once, as a whole, with the payload loaded before the reset. Its
answer is lost unless it arrives at edge 1, and the master gets ERROR.

The request flop has no asynchronous clear. One that powers up set reaches
the core until the timed reset clears it at the third edge of ``hresetn``, so
at power-up ``core_rst_n`` must stay low until ``hresetn`` has been low for
three ``hclk`` edges. A core in reset answers such a request with an error
and changes nothing.

Changes of the host interface in release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 changes these counts and rules of release 1.1:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - Release 1.1
     - Release 1.2
   * - Edge at which the request of an access rises, counted from its
       address phase
     - 1
     - 2
   * - Longest data phase with OKAY, ``hclk`` cycles
     - 9
     - 10
   * - Bound on any data phase, ``hclk`` cycles
     - 12
     - 16
   * - Transfer sampled at edge 4 after ``hresetn`` rises
     - Request at edge 5
     - Request at edge 6
   * - Acknowledge arriving at edge 1 after ``hresetn`` falls
     - ERROR
     - The core's response
   * - ``hwdata`` after ``hresetn`` falls
     - Must be kept for 700 ps
     - Need not be kept

The release 1.1 interface said that the slave is idle at edge 2 when
``hready`` was high in the first ERROR cycle. The slave of both releases
shows the second ERROR cycle there, which the bus no longer selects, and is
idle from edge 3.

In release 1.0 the slave held a transfer taken while its timed reset was
asserted and served it after the reset, and the master of an access cut by
``hresetn`` got ERROR only once the slave had left reset. Release 1.0 did not
support a looped ``hready``.


Register map
------------

Offsets are byte addresses on ``haddr``. Bits not listed read 0 and ignore
writes. An address not listed gets ERROR.

.. list-table::
   :header-rows: 1
   :widths: 13 15 9 8 10 45

   * - Offset
     - Register
     - Bits
     - Access
     - Reset
     - Field and effect
   * - 0x000
     - ID
     - 31:0
     - RO
     - 0x46445044
     - Block identifier.
   * - 0x004
     - CONFIG
     - 2:0
     - RO
     - TAPS
     - Taps per phase.
   * -
     -
     - 5:4
     - RO
     - MAIN_TAP
     - Main tap of all profiles.
   * - 0x008
     - IRQ_STATUS
     - 0
     - RW1C
     - 0
     - ``record_done``, set when a recording completes.
   * -
     -
     - 1
     - RW1C
     - 0
     - ``record_error``, set when a recording ends with an error or cannot
       start.
   * -
     -
     - 2
     - RW1C
     - 0
     - ``train_done``, set when training ends, after its commit if one was
       requested.
   * -
     -
     - 3
     - RW1C
     - 0
     - ``profile_done``, set when a posted profile load or store completes.
   * -
     -
     - 4
     - RW1C
     - 0
     - ``align_error``, set when an alignment error is counted.
   * -
     -
     - 5
     - RW1C
     - 0
     - ``dac_clip``, set when the drive path clips an output sample
       (Output clipping status). Added in release 2.2.
   * - 0x00C
     - IRQ_ENABLE
     - 4:0
     - RW
     - 0
     - Enable for the IRQ_STATUS bit of the same position.
   * -
     -
     - 5
     - RW
     - 0
     - Enable for ``dac_clip``. Added in release 2.2.
   * - 0x010
     - LANE_STATUS
     - 3:0
     - RO
     - 0
     - ``lane_ready``, one bit per lane. Set while the lane is out of reset
       and not overflowed, as seen by the core. An overflow ends once the
       lane has seen its buffer empty.
   * -
     -
     - 4
     - RO
     - 0
     - ``aligned``, set while deskew delivers groups.
   * -
     -
     - 11:8
     - RO
     - 0xF
     - ``lane_reset``, one bit per lane. Set while the lane's write side is
       held in reset by ``rx_rst_nK`` or by the core reset, and for three
       lane cycles after, as seen by the core.
   * - 0x014
     - ALIGN_ERRORS
     - 15:0
     - RO
     - 0
     - Number of alignment errors, saturating at 65,535. Only a core reset
       clears it.
   * - 0x040 to 0x05C
     - STAGE0 to STAGE7
     - 31:16
     - RW
     - 0
     - Q part of staging slot j (j = 0 to 7 by offset).
   * -
     -
     - 15:0
     - RW
     - 0
     - I part of staging slot j.
   * - 0x060
     - PROFILE_CMD
     - 5:0
     - RW
     - 0
     - Profile number of the command.
   * -
     -
     - 8
     - RW
     - 0
     - 1 for a store of the staging word into the profile, 0 for a load
       of the profile into the staging word.
   * -
     -
     - 31
     - RO
     - 0
     - ``pending``, set from the write of this register until the command
       has completed. Writes to this bit are ignored.
   * - 0x080
     - REC_CMD
     - 0
     - WO
     - 0
     - ``arm``. Arms a recording.
   * -
     -
     - 1
     - WO
     - 0
     - ``abort``. Ends an armed or running recording.
   * - 0x084
     - REC_STATUS
     - 0
     - RO
     - 0
     - ``armed``, waiting for the first boundary of the recording.
   * -
     -
     - 1
     - RO
     - 0
     - ``running``, writing the blocks.
   * -
     -
     - 2
     - RO
     - 0
     - ``done``, the blocks hold a complete recording.
   * -
     -
     - 3
     - RO
     - 0
     - ``error``, the last recording ended on an alignment loss.
   * -
     -
     - 4
     - RO
     - 0
     - ``aborted``, the last recording was aborted.
   * - 0x0C0
     - TRAIN_DELAY
     - 10:0
     - RW
     - 0
     - Alignment delay D in samples.
   * - 0x0C4
     - TRAIN_RANGE
     - 10:0
     - RW
     - 0
     - First reference sample n0 of a pass.
   * -
     -
     - 26:16
     - RW
     - 0
     - Last reference sample n1 of a pass.
   * - 0x0C8
     - TRAIN_STEP
     - 2:0
     - RW
     - 0
     - Step size exponent s. The step size is 2\ :sup:`-s`.
   * - 0x0CC
     - TRAIN_EPS
     - 23:0
     - RW
     - 0
     - Regularization eps, unsigned, in units of 2\ :sup:`-22`.
   * - 0x0D0
     - TRAIN_CMD
     - 0
     - WO
     - 0
     - ``start``. Starts training. A write with this bit at 0 has no
       effect.
   * -
     -
     - 1
     - WO
     - 0
     - ``commit``. Write the result into the destination profile at the
       end.
   * -
     -
     - 13:8
     - WO
     - 0
     - Destination profile.
   * -
     -
     - 19:16
     - WO
     - 0
     - Number of passes, 1 to 15.
   * - 0x0D4
     - TRAIN_STATUS
     - 0
     - RO
     - 0
     - ``busy``, from start until the end of training and its commit.
   * -
     -
     - 1
     - RO
     - 0
     - ``done``, training has ended. Cleared by a start.
   * -
     -
     - 2
     - RO
     - 0
     - ``saturated``, a coefficient of the last completed training was
       clipped to the coefficient range.
   * -
     -
     - 9:8
     - RO
     - 0
     - Peak tap of phase 0 of the last completed training.
   * -
     -
     - 11:10
     - RO
     - 0
     - Peak tap of phase 1 of the last completed training.
   * -
     -
     - 19:16
     - RO
     - 0
     - Passes completed since the last start.
   * - 0x0D8
     - TRAIN_ERROR
     - 31:0
     - RO
     - 0
     - Error power of the last completed pass.
   * - 0x0E0 to 0x0FC
     - TRAIN_COEF0 to TRAIN_COEF7
     - 31:0
     - RO
     - 0
     - Rounded coefficient of slot j of the last completed training, {Q, I}
       16 bits each. Slots at or above TAPS of each phase read 0.
   * - 0x2000 to 0x3FFF
     - REF_BLOCK
     - 31:0
     - RO
     - none
     - Reference sample s at 0x2000 + 4s, {Q, I} 16 bits each, sign
       extended from 14 bits.
   * - 0x4000 to 0x5FFF
     - CAP_BLOCK
     - 31:0
     - RO
     - none
     - Capture sample s at 0x4000 + 4s, {Q, I} 16 bits each, sign extended
       from 12 bits.

Staging slot j holds tap k = j mod 4 of phase p = j / 4, which is the layout
of the profile word. A profile store writes all eight slots into the profile
in one SRAM write, and a load copies the whole profile word into STAGE0 to
STAGE7. REC_CMD and TRAIN_CMD are write-only and read 0.

``lane_reset`` reads 1 right after a core reset, because the core reset also
holds the lane write sides. It clears for lane K three lane cycles and a
synchronizer after both the core reset and ``rx_rst_nK`` have ended.

Writing REC_CMD with ``arm`` clears ``done``, ``error`` and ``aborted`` and
sets ``armed``. An abort clears ``armed`` and ``running`` and sets
``aborted``. A write with both ``arm`` and ``abort`` at 1 gets ERROR. A
recording that ends on an alignment loss sets ``error`` and ``record_error``.
If deskew is not aligned when the recording must start, ``error`` and
``record_error`` are set and ``running`` does not rise. An abort sets no IRQ_STATUS bit. An abort written
while no recording is armed or running completes with OKAY and changes
nothing.

Writing TRAIN_CMD with ``start`` clears ``done``, ``saturated`` and the
passes count, sets ``busy`` and clears the weights. TRAIN_ERROR and the passes
count are updated at the end of each pass. In release 2.0 the pass ends at
the last phase of the update period of its last sample, one cycle after its
last weight write, and these registers change nine core cycles later than
in release 1.3. The end of a training, its commit, ``done`` and the
interrupt keep their timing (the Flycatcher-DPD specification, Trainer,
gives the schedule).
TRAIN_COEF0 to TRAIN_COEF7,
``saturated`` and the peak taps are computed once, after the last pass, and
the peak taps keep the values of the previous training until then. Both peak
taps change at one edge, the last edge of the final rounding, which is the
edge at which ``busy`` falls when there is no commit. In release 2.2 and the
earlier releases the two fields follow the search for the largest tap in
the last 2 * TAPS core cycles of a training, so a read in those cycles can
return a pair of neither training. The
training registers TRAIN_DELAY to TRAIN_EPS must stay stable during a
training, so writes to them get ERROR while ``busy`` is set.

Output clipping status
~~~~~~~~~~~~~~~~~~~~~~

The drive path rounds each part of an output sample and clips it to the
14-bit range. From release 2.2 IRQ_STATUS bit 5, ``dac_clip``, reports each
such clip, so that you can lower the pulse amplitude or choose another
profile. A clipped pulse is no longer the inverse of the line, and training
on a recording of it fits the clipping too. In release 2.1 and the earlier
releases, the 1.125 GHz grade among them, bit 5 of both registers reads 0
and ignores writes.

``dac_clip`` is set when any of the four parts of an output cycle (I and Q
of both samples) clips, that is, when its rounded value lies above 8191 or
below -8192. A rounded value of exactly 8191 or -8192 is in range and does
not set the bit. The bit is set whatever IRQ_ENABLE holds, and it stays set
until you write 1 to it or a core reset clears it. A clip at the edge at
which a clearing write takes effect wins, as for bits 0 to 4, so no clip is
lost.

Count edge 0 at the input register edge that captures the clipping cycle's
samples. The bit reads 1 from edge 10, the edge at which the DAC port
register takes that cycle's clipped result onto ``dac_data``, so it is set
0 core edges after the port register edge of the clipped result. With IRQ_ENABLE bit 5 set, ``irq``
rises within one core cycle plus 3 ``hclk`` cycles of edge 10, the same
bound as for bits 0 to 4 (Host interface). The core registers the
interrupt level one core edge after the status bit, and the slave passes it
through its ``hclk`` synchronizer, so the ``hclk`` edge at which ``irq``
rises depends on the phase between the two clocks.

A core reset clears both bits. After the reset the bit stays 0 until a
sample taken after the reset clips. Samples that were in the drive pipeline
when the reset began never set it, provided that the reset lasts at least
its minimum of 40 ns (Resets). The first result that can set the bit is
that of the first input cycle captured after the reset, at the edge at
which ``dac_valid`` rises.

Software written for release 2.1 sees the new bit:

* IRQ_STATUS reads 0x20 once a pulse clips, even with IRQ_ENABLE at 0, so a
  driver that polls for IRQ_STATUS other than 0 stops waiting early.
* A write of all ones to IRQ_ENABLE, which release 2.1 took for bits 0 to 4
  alone, now enables ``dac_clip`` too. A handler that clears only bits 0
  to 4 then leaves ``irq`` high while pulses clip.

Mask IRQ_STATUS to the bits that you handle, and write 0 to IRQ_ENABLE bit 5
unless you handle ``dac_clip``.


Access errors
-------------

An access completes with ERROR in the following cases and has no other
effect.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Access
     - Condition for ERROR
   * - Any
     - ``hsize`` is not 2, the address is not in the map, or the core is in
       reset.
   * - Write to a register marked RO, or to REF_BLOCK or CAP_BLOCK
     - Always.
   * - STAGE0 to STAGE7, read or write
     - A profile command is pending.
   * - PROFILE_CMD write
     - A profile command is pending.
   * - REC_CMD write
     - ``arm`` and ``abort`` are both 1, or ``arm`` is 1 while a recording
       is armed or running or training is busy.
   * - REF_BLOCK or CAP_BLOCK read
     - A recording is armed or running, or training is busy.
   * - TRAIN_DELAY, TRAIN_RANGE, TRAIN_STEP or TRAIN_EPS write
     - Training is busy.
   * - TRAIN_CMD write with ``start`` at 1
     - Training is busy, a recording is armed or running, REC_STATUS
       ``done`` is 0, n0 > n1, n0 + D < TAPS - 1, n1 + D > 2047, or the
       number of passes is 0.
   * - TRAIN_COEF0 to TRAIN_COEF7 read
     - Training is busy.

Note that a write to PROFILE_CMD is refused as a whole while a command is
pending, even when only the fields would change. Reads of REF_BLOCK and
CAP_BLOCK are served after a recording that ended with an error or an
abort, and return what the banks hold.


Concurrent requests
-------------------

The table gives the outcome wherever two requests meet on one address or
resource. Where the order is free, the outcome does not depend on it.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Requests
     - Outcome
   * - Drive boundary read and a posted profile store or load in the same
       cycle
     - The boundary read takes the SRAM cycle. The command takes the next
       cycle without a boundary read. A pulse starting in that cycle uses
       the old word.
   * - Drive boundary read and the trainer's commit in the same cycle
     - As for a posted store. The boundary read wins and the commit takes
       the next free cycle.
   * - Posted command and trainer commit both waiting
     - The posted command takes the first free cycle and the commit the
       next one. With both aimed at one profile, the commit's word remains.
   * - Store or commit into the profile that is playing
     - The new word takes effect at the next boundary that selects the
       profile. A pulse already playing keeps its coefficients.
   * - Host access to STAGE0 to STAGE7 while a command is pending
     - ERROR, and the staging word is unchanged.
   * - Second PROFILE_CMD write while one is pending
     - ERROR. The first command completes as posted.
   * - Host block read against a recording or training
     - ERROR.
   * - Arm during training
     - ERROR.
   * - Training start during a recording (armed or running)
     - ERROR.
   * - Training start while a profile command is pending
     - Accepted. The commit, if any, waits behind the command.
   * - Abort that reaches the recorder in its last running cycle, when
       both blocks are full and ``done`` is not yet set
     - The abort wins. The recording ends with ``aborted`` and the blocks
       are not valid.
   * - Alignment loss in the cycle in which the last capture group is
       written
     - The recording completes with ``done``.
   * - RW1C write of IRQ_STATUS and a new event on the same bit in the same
       cycle, a clip on bit 5 included
     - The event wins and the bit stays set.
   * - AHB transfer in the first cycles after ``hresetn`` rises
     - ERROR at edges 1 and 2, held and served from edge 3, with the request
       two edges after the address phase (Reset of the host interface).
   * - Access while the core is in reset
     - ERROR.
   * - ``hresetn`` during an access that the core has taken
     - The core completes the access once, with the payload loaded before
       the reset. A master that keeps waiting gets ERROR at edges 1 and 2 of
       the reset, or the core's response if the acknowledge arrives at
       edge 1.
   * - ``hresetn`` falling close to the load or request edge of a write
     - The write is carried out whole with the master's data, or not at
       all, never with part of the payload or with data that the master
       drives in reset.
   * - ``core_rst_n`` during a pending profile command or commit
     - The command is dropped or written whole. The SRAM does not receive a
       partial word or a word at a wrong address.


Scan
----

The design has 8 scan chains, each within one clock domain. Chains 0 to 2
are on ``core_clk``, chains 3 to 6 on ``rx_clk0`` to ``rx_clk3`` and chain 7
on ``hclk``. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. To shift,
you set ``scan_mode`` and ``scan_en`` to 1, hold the reset ports high and
run each clock at up to 100 MHz. With ``scan_mode`` at 1 each reset
synchronizer bypasses its asynchronous flops, so the tester controls the
resets like any other input. Capture is timed with the
functional constraints. The chain lengths are set by the layout flow and
handed over with the netlist.
