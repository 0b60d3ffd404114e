Release 1.2: respin with the host bus change in the RTL
=======================================================

Release 1.2 rebuilds the layout from synthesis, with the release 1.1 change
to the host slave folded into ``rtl/`` and ``tb/`` and a race of that slave
fixed at its cause. In release 1.1 one net, ``raise``, gated by the
asynchronous early view of ``hresetn``, set the request and enabled every
payload register. A fall of ``hresetn`` within a setup window of an ``hclk``
edge could then raise the request while some payload flops kept the previous
transfer's address or took the master's reset data (design review R24). The
slave now loads the payload at one edge and raises the request at the next,
each only with the early view low, and the early view changes only ``hresp``
where ``hreadyout`` is 0 either way (R25 to R27). The interface (Reset of the
host interface) and the specification (Host access) give the rule and the
new counts.

The change
----------

The RTL was frozen again at commit 96d5a3e. The slave gains the one-edge
flag ``loaded``, the payload enable ``load`` and a response block without
the reset arms of release 1.1, and ``issued`` now clears on the early view.
Synthesis gives 43,189 cells, against 43,296 for release 1.1's edited
synthesis.

The layout was rebuilt with the frozen floorplan, outline, pin order and
stage scripts. No report of this respin called for a changed setting, so
none was changed, and the flow ran once from synthesis to the final layout
in 2 minutes 42 seconds. Two runs of it gave byte-identical DEFs.

Sign-off
--------

The first whole run of ``signoff/release_1.2.toml`` on this layout passed 28
checks and failed two. The crossing check failed because the configuration
listed the slave's ``hresetn`` entry after the reset entry, which takes
every crossing from ``hresetn`` first, and because the first copy of the
configuration carried a second reset entry. Moving the slave's entry ahead
and dropping the copy made the check pass (10 of 10). The record check
failed because ``runs/signoff.csv`` had no row yet. That run's other
figures are those of the release run.

The recorded run, ``make signoff SIGNOFF_FLAGS=--record`` on the working
checkout at commit 4c2df21, ended::

   PASS  crossings    10 of 10 items passed, 99 s
   PASS  equiv        6 of 6 items passed, 158 s
   PASS  bench        19 of 19 items passed, 166 s
   PASS  slack        42 of 42 items passed, 178 s
   PASS  coverage     6 of 6 items passed, 184 s
   PASS  lvs          7 of 7 items passed, 230 s
   PASS  gatesim      22 of 22 items passed, 541 s
   PASS  drc          3 of 3 items passed, 563 s
   PASS  mutants      2 of 2 items passed, 569 s
   PASS  rtl          7 of 7 items passed, 768 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=43189 ... cell_area_um2=7101.2 ... power_mw=112.78 period_ns=0.88889 setup_slack_ns=0.032771 hold_slack_ns=0.0148 ...
   SIGNOFF PASS release_1.2: 29 passed; not applicable: frozen, antenna, levels, faults, record

Of the project's checks after it, the proof of the synthesis against the
RTL, clock insertion (316.3 to 336.2 ps), skew (19.8 ps at SS), clock
transition (69.1 ps), Gray buses (148.6 ps per bit, 38.4 ps of skew) and
cells (18.2% SLVT) passed, and the model comparison failed (below), which
stopped that chain.

The model comparison failed in two ways. On ``hwdata[15]`` the model reads
the hold slack at SS 14.55 ps lower than the routed block (12.09 against
26.64 ps), beyond the 10 ps allowed to a pessimistic model. Both timers
read the same netlist and SPEF, but the model writer takes the falling arc
from A2 of the AO32x1 ``_66839_`` on that path at 20.4 ps and the checking
timer at 33.9 ps. The library's four falling arcs from A2 of that cell
read 34 to 47 ps at 10 to 20 ps of input slew and its smallest load index
(0.72 fF, above the 0.47 fF of this net), so the checking timer agrees with
the library and the model writer's figure lies below every arc. The model
is therefore pessimistic, which is safe at the top, and the miss stands in
``tb/pending``. In the shift mode ``scan_out[1]`` had no arc in the routed
block, because the timer of the project's scripts passes no clock edge
through a clock gate whose scan enable is held at 1, and the last flop of
chain 1 now sits behind one. The script left such inputs out but not
outputs; it now follows an output back to its registers and leaves it out
when they are unclocked.

Before and after
----------------

Figures of the release 1.1 sign-off (``runs/signoff.csv``) against the
release 1.2 run. Setup slack is at SS and hold slack at FF, both modes.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.1
     - Release 1.2
     - Target
   * - Worst setup slack (ps)
     - +33.1
     - +32.8
     - 0 or more
   * - Worst hold slack (ps)
     - +15.0
     - +14.8
     - 0 or more
   * - Synthesized cells
     - 43,296
     - 43,189
     -
   * - Standard-cell area (um2)
     - 7,103.5
     - 7,101.2
     -
   * - Wire length (um)
     - 306,223
     - 305,907
     -
   * - Power at TT (mW)
     - 113.52
     - 112.78
     -
   * - Timed endpoints
     - 28,578
     - 28,582
     -
   * - Excepted endpoints
     - 868
     - 872
     -
   * - Static IR drop
     - 0.64%
     - 0.68%
     -
   * - Sign-off DRC violations
     - 0
     - 0
     - 0

The worst paths, from ``make margins`` on the sign-off's parasitics:

.. list-table::
   :header-rows: 1
   :widths: 18 10 8 27 37

   * - Class
     - Check
     - Slack (ps)
     - Path
     - Limited by
   * - Core register to register
     - setup SS
     - 32.8
     - ``u_trainer.filter_input_im[8]`` to
       ``u_trainer.filter_multiplier.re_high[19]``
     - logic depth, 20 cells and 676 ps
   * - SRAM inputs
     - hold FF
     - 14.8
     - ``g_lane[0].u_lane_rx.port_word[23]`` to
       ``g_lane[0].u_buffer.memory/wdata_in[23]``
     - 50 ps hold time at the SRAM pin, against 80 ps of path
   * - Fabric domain
     - hold FF
     - 19.2
     - ``u_ahb_slave.request_wdata[14]`` to ``request_wdata[13]/SI``
     - scan hop, 36 ps from the clock
   * - Bounded hresetn paths
     - setup SS
     - 337.3
     - ``hresetn`` to ``u_ahb_slave.hresp/D``
     - 329 ps over 10 cells of the 700 ps bound

The worst setup path is the trainer's multiplier, as in releases 1.0 and
1.1. The worst hold path is an SRAM input, 0.2 ps under the flow's repair
margin of 15 ps, because the ECO stage judges hold with the router's
extraction, which reads that path 0.2 ps later than the sign-off. The
bounded ``hresetn`` paths gained 255 ps over release 1.1, whose ECO cells
sat between the synchronizer and the slave's flops.

Margins by class
----------------

``make margins`` read the layout with the sign-off's parasitics. The floors
of release 1.1 (+33.1 ps setup at SS, +15.0 ps hold at FF) bind the classes
that the host change touches, and the other classes are reported with them.
The hresetn paths bounded to 700 ps now form a class of their own, so release
1.1 was measured again for this table. Slacks are in ps in the functional
mode.

.. list-table::
   :header-rows: 1
   :widths: 32 14 14 14 14 12

   * - Class
     - Setup SS, 1.1
     - Setup SS, 1.2
     - Hold FF, 1.1
     - Hold FF, 1.2
     - Floors
   * - Core register to register
     - 33.1
     - 32.8
     - 18.0
     - 17.4
     - no
   * - SRAM reads
     - 344.0
     - 353.9
     - 174.1
     - 173.3
     - no
   * - SRAM inputs
     - 158.0
     - 134.9
     - 15.0
     - 14.8
     - no
   * - Lane domains
     - 920.0
     - 930.3
     - 18.5
     - 19.0
     - no
   * - Fabric domain
     - 1,629.6
     - 1,843.9
     - 18.5
     - 19.2
     - yes
   * - Bounded crossings (700 ps)
     - 287.8
     - 375.4
     - no path
     - no path
     - no
   * - Bounded hresetn paths (700 ps)
     - 81.9
     - 337.3
     - no path
     - no path
     - yes
   * - Sequencer inputs
     - 276.2
     - 271.8
     - 25.1
     - 23.4
     - no
   * - DAC outputs
     - 296.9
     - 268.3
     - 61.8
     - 65.0
     - no
   * - Lane data inputs
     - 706.1
     - 732.4
     - 32.4
     - 24.9
     - no
   * - AHB inputs
     - 620.1
     - 720.2
     - 17.3
     - 18.9
     - yes
   * - AHB outputs
     - 821.8
     - 832.5
     - 53.8
     - 54.2
     - yes

In the shift mode the worst setup is a bounded crossing (+287.8 ps in release
1.1, +337.4 ps in release 1.2), and the worst hold is the same SRAM input as
in the functional mode (+15.0 and +14.8 ps). The table was made by
``make margins`` with ``MARGINS_BEFORE`` naming the release 1.1 tables.

Two classes outside the floors read under them: core register to register
setup at +32.8 ps and SRAM input hold at +14.8 ps. Neither path touches the
host slave.

Reset sweep with delays
-----------------------

``make timed-sweep`` runs the routed netlist in the simulator with the
delays of the sign-off's parasitics at SS and FF. A write waits for its
request, and ``hresetn`` falls at an offset from 800 ps before to 300 ps
after the first or second data-phase edge, in 1 ps steps, while the master
clears ``hwdata`` and drives IDLE at the same instant. After the reset the
bench reads back every staging register.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Layout
     - Points
     - Result
   * - Release 1.1 (``make timed-sweep-fails``)
     - 4,404
     - 328 wrong registers (zeroed or mixed words at SS from 228 to 4 ps
       and at FF from 96 ps before to 6 ps after the request edge), 34
       points with a payload flop in its setup window at the request edge
   * - Release 1.2 (``make timed-sweep``)
     - 4,404
     - no wrong register, and no payload flop inside its window at a
       request edge

On release 1.2, falls from 70 to 17 ps before the load edge at SS put up to
30 payload flops in their windows, but the request never rose at the next
edge, and the registers kept their old words. The SS, FF and TT parasitics
are equal, since the kit has one set of extraction rules, so the corners
differ only in their cell delays, and the SRAMs' delays are typical only.

Testbench
---------

Every run now checks the enables at every ``hclk`` edge: the request rises
only at the edge after a load of the same data phase, no payload enable is
active there, the early view was low at both edges, the payload equals the
transfer's address, direction and load-edge data, and no payload loaded
before a new transfer or a reset is sent. Every run also checks that an
ERROR second cycle follows a first one. The bench master clears ``hwdata``
at the fall of ``hresetn``. The looped run ``host_loop`` starts from the
random power-up states of seeds 31, 13, 11 and 16, and the sign-off's bench
runs all four.

The enable check probes the slave's nets, and the sign-off's bench also runs
on netlists, so the check runs in ``make bench``, in the four-state
``make bench-sim`` and in CI. Each of its failing cases is a make target.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Target
     - First failure
   * - ``enable-check-fails-1.1``
     - request rose 0 edges after the last payload load, payload enabled
       at the request edge
   * - ``enable-check-fails-reload``
     - payload enabled twice in one data phase, payload enabled at the
       request edge
   * - ``enable-check-fails-joined``
     - request rose with another payload than its load edge's, and request
       rose 0 edges after the load
   * - ``response-check-fails``
     - second ERROR cycle after ``hreadyout`` 0, ``hresp`` 0

The runs' expectations of release 1.1 change with the specification where
its counts changed. This is a change of specified behaviour, and every other
check of those runs is kept.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - Release 1.1 expected
     - Release 1.2 expects
   * - Waiting data phase at edge 1 after ``hresetn`` falls
     - first ERROR cycle
     - first ERROR cycle, or the core's response if its acknowledge
       arrives at edge 1
   * - Data-phase limit of an access, the first access after a reset and
       an access cut by a core reset
     - 12 cycles
     - OKAY at most 10, ERROR from the core at most 11, 2 more behind
       another access, ERROR from the slave alone at most 3
   * - Any data phase, judged at the master
     - not checked
     - at most 16 cycles
   * - Transfer sampled at edge 3 or 4 after ``hresetn`` rises
     - served, request at edge 5
     - served, request two edges after its address phase (edge 5 or 6)
   * - Transfer sampled at edge 1 or 2 after the rise
     - ERROR, length not checked
     - ERROR within 3 cycles
   * - Cycles saved by ``scan_mode`` on a read at edge 3
     - 1
     - 0
   * - ``hwdata`` after ``hresetn`` falls, at the master
     - kept for 700 ps
     - cleared at the fall
   * - Stuck-bus watchdog
     - 16 low cycles against a 12-cycle bound
     - 16 low cycles against a 16-cycle bound

The longest data phases measured in the runs are OKAY 10 cycles
(``workload``, ``resets``) and ERROR 10 cycles (``host_loop``). A read at
edge 3 after ``hresetn`` took 8 cycles with ``scan_mode`` at 0 and at 1.

Equivalence
-----------

The sign-off's equiv proves the layout against this synthesis (6 of 6 items).
The project's own proof of the synthesized netlist against the RTL (``make
equivalence-synth``) proved them equal in 37 s, and that of the placed
netlist (``make equivalence``, in CI) did as well. The equivalence
item of release 1.1 stays open for release 1.1 in ``tb/pending``. As in the
earlier releases, the sign-off's rtl check rests 988 of 21,694 compare
points, in the trainer's products, on random cycles.

Hold buffers
------------

``make hold-buffers`` lists every hold buffer of the final layout by the
stage that added it and follows each chain to its endpoints
(``runs/hold_buffers_1.2.rst`` and ``runs/hold_buffers_1.2.tsv``). Every
repair ran in the functional mode at SS and FF and in the shift mode at FF.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - Buffers
     - Area (um2)
     - Release 1.0 buffers
     - Repair margin
   * - Clock trees
     - 1,999
     - 169.8
     - 1,928
     - 15 ps on placement estimates
   * - Global routing
     - 538
     - 42.8
     - 455
     - 15 ps on global-route estimates
   * - Timing ECO
     - 1,027
     - 74.9
     - 1,185
     - 15 ps on extracted wires
   * - All
     - 3,564
     - 287.5
     - 3,568
     -

The 3,564 buffers form 2,234 chains that serve 2,432 endpoints: 1,295
buffers serve core register paths (worst endpoint hold +21.8 ps at FF), 1,230
SRAM inputs (+14.8 ps), 677 lane data inputs (+24.9 ps), 214 sequencer
inputs (+23.4 ps) and 53 AHB inputs (+18.9 ps). 1,518 chains have one
buffer, 435 two and 36 six. The longest chains feed lane data input ports,
with 33 to 35 ps of hold slack at FF and about 735 ps of setup slack, so
they are the first candidates.

This is the starting point for power and area recovery, which was not
started here.

Not checked
-----------

* The timer of the project's scripts leaves 876 of the 2,432 endpoints that
  hold buffers serve untimed in the shift mode, behind clock gates whose
  test enable is held at 1. The sign-off times them.
* The zero-delay bench takes each side of the 700 ps window one way only.
  The timed sweep covers falls near the load and request edges of a write,
  not a read that finishes at the edge of the fall (R27), which only the
  response check and the register table cover.
* The rtl check is not a full proof (above).
