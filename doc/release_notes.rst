Flycatcher-DPD release notes
============================

Release 1.2
-----------

Release 1.2 is a full respin of the block with the host bus change of
release 1.1 in the RTL, so the RTL of record is ``rtl/`` again instead of a
base and a patch, and the layout is rebuilt from synthesis with the frozen
floorplan, outline, pin order and stage scripts. It also fixes a race of the
release 1.1 slave at its cause (design review R24 to R27): the slave now
loads the request payload at one ``hclk`` edge and raises the request at
the next, each only while the early view of ``hresetn`` is low, so a fall of
``hresetn`` close to an edge can no longer send a partly loaded or zeroed
payload. The interface (Reset of the host interface) states the rule in
enables and gives the counts.

The released commit is f429ae8. A clean checkout of it ran ``make signoff
SIGNOFF_FLAGS=--release``, whose sign-off run ended SIGNOFF PASS
release_1.2 with 30 checks, and every project check passed on the release
1.2 layout but the model comparison, which reads the hold of ``hwdata[15]``
at SS 14.55 ps more pessimistically than the routed block, beyond its bound
of 10 ps (``runs/release_1.2.rst``). Later commits add only the records of
that run. The equivalence of the layout to the RTL is proved in two steps,
the sign-off's equiv to the synthesis and the project's proof of the
synthesis to the RTL, which closes the gap that release 1.1 left open.

Changes at the ports
~~~~~~~~~~~~~~~~~~~~

* The request of an access rises two ``hclk`` edges after its address phase
  instead of one, so an access that completes with OKAY has a data phase of
  up to 10 cycles instead of 9.
* Every data phase ends within 16 ``hclk`` cycles instead of 12.
* A transfer sampled at edge 4 after ``hresetn`` rises raises its request
  at edge 6 instead of 5. Transfers at edges 1 and 2 still get ERROR.
* A data phase whose acknowledge arrives at the first edge of a reset
  completes with the core's response instead of ERROR.
* A master may clear ``hwdata`` as soon as ``hresetn`` falls.
* ``hready`` may still be looped to ``hreadyout``, and the minimum length of
  ``hresetn`` stays 40 ns.

Contents
~~~~~~~~

* ``rtl/`` and ``tb/`` hold release 1.2. The slave's new enable check and
  response check run in every testbench run, and ``make timed-sweep`` sweeps
  the fall of ``hresetn`` across an ``hclk`` edge on the routed netlist with
  its delays.
* ``signoff/release_1.2.toml`` signs off release 1.2 with the same limits.
* The hand-off views of release 1.2 in ``views/1.2/``, built by ``make
  views``.
* ``releases/`` holds the patch from the current sources back to release 1.0
  and the file lists of releases 1.0 and 1.1. make rebuilds each earlier
  release from it in its own folder, and ``make signoff-1.0`` and ``make
  signoff-1.1`` sign them off with their own configurations, which now read
  those folders and ``views/1.0/`` and ``views/1.1/``.

Known limits
~~~~~~~~~~~~

* Power, IR and the timing of paths that touch an SRAM rest on the SRAMs'
  abstract, typical-only views, and the sign-off's DRC deck samples
  windows of the die, as in release 1.0.
* The sign-off's rtl check rests 988 of 21,694 compare points, in the
  trainer's products, on random cycles. The project's own proof of the
  synthesis against the RTL is complete.
* The timed reset sweep covers writes near their load and request edges,
  not a read that finishes at the edge of the fall, and the SRAMs' delays
  in it are typical only.
* At power-up ``core_rst_n`` must stay low until ``hresetn`` has been low
  for three ``hclk`` edges, as in release 1.1.
* The timing model reads the hold of ``hwdata[15]`` at SS 14.55 ps lower
  than the routed block, because the model writer and the checking timer
  take different state-dependent arcs of one AO32 cell on that path. The
  model is pessimistic there, so a top that meets it meets the block.


Release 1.1
-----------

Release 1.1 is a functional ECO of release 1.0 that lets ``hready`` be tied
to the block's own ``hreadyout``, the usual connection of a lone AHB-Lite
slave (design review R16, R19 to R23). The AHB slave now acts on the second
stage of its ``hresetn`` synchronizer, which the port clears at once, and
``hreadyout`` is 1 from the second ``hclk`` edge of ``hresetn`` from any
power-up state. A transfer sampled at the first two edges after ``hresetn``
rises gets ERROR, where release 1.0 held it and served it, and a waiting
data phase ends with ERROR as ``hresetn`` falls. The interface (Reset of the
host interface) gives the edge counts and the 700 ps window.

The released commit is 2a0ffdf. A clean checkout of it ran ``make signoff
SIGNOFF_FLAGS=--release``, whose sign-off run ended SIGNOFF PASS with 31
checks, and every project check passed on the ECO layout
(``runs/release_1.1.rst``). Later commits add only the record of that run.

The RTL and testbench of release 1.0 are unchanged in ``rtl/`` and ``tb/``.
``eco/rtl.patch`` and ``eco/tb.patch`` are applied by make to a copy, and
``flow/bus_eco.tcl`` edits the routed release 1.0 database: 7 cells added
where 29 fillers stood, 18 nets rerouted, no cell moved. The configuration
``signoff/host_bus_eco.toml`` signs it off with the same limits and a frozen
table against the release 1.0 database (``runs/host_bus_eco.rst``).

Contents
~~~~~~~~

* ``eco/``: the RTL and testbench patches, the testbench's new run
  ``host_loop`` and the make rules of the ECO.
* ``flow/bus_eco.tcl``, ``flow/bus_eco_logic.tcl`` and
  ``flow/bus_eco_netlist.tcl``: the ECO stage and the same edit on the
  release 1.0 synthesis.
* The hand-off views of release 1.1 in ``views/1.1/``, built by ``make
  eco-views`` from the ECO database. The LEF, pin order, Gray report and the
  fast SDC equal those of release 1.0. The Liberty models and the slow SDC
  differ.

Changes at the ports
~~~~~~~~~~~~~~~~~~~~

* ``hready`` may be looped to ``hreadyout``.
* Transfers sampled at the first two ``hclk`` edges after ``hresetn`` rises
  get ERROR. A master should wait for the third edge.
* A master must keep ``hwdata`` for 700 ps after ``hresetn`` falls.
* The minimum length of ``hresetn`` stays 40 ns.

Known limits
~~~~~~~~~~~~

* The sign-off's equiv proves the ECO layout against the release 1.0
  synthesis with the same edit, not against a resynthesis of the patched
  RTL, which it could not decide in the drive FIR products. The rtl check
  and gate simulation tie that netlist to the patched RTL, and the project's
  own proof of it against the patched RTL ends INCONCLUSIVE.
* A ``request`` flop that powers up at 1 is seen by the core until the
  timed reset clears it, 2 to 3 ``hclk`` edges after power-up, so the core
  must be held in reset at power-up (``core_rst_n`` and ``hresetn``
  together). The looped run starts with every reset low.
* The limits of release 1.0 hold unchanged.

Release 1.0
-----------

Release 1.0 is the first signed-off release of ``flycatcher_dpd``, the
closed-loop predistortion engine of one drive line, built flat in ASAP7 at
1.125 GHz with 13 SRAMs and ``TAPS`` = 4. The released commit is 946b933.
Its layout is the one made by the flow of commit a4424a8, whose views,
picture and sign-off record were committed in fdf4fac. A clean checkout of
946b933 ran ``make signoff`` and then ``signoff run
signoff/flycatcher_dpd.toml --release``, and both ended SIGNOFF PASS, the
release run with 30 checks (``runs/release_1.0.rst``). Later commits add
only the record of that run.

Contents
~~~~~~~~

* The RTL, frozen at commit 49272d7, and its testbench with seven runs, the
  bit-exact model and the Murphi model of the lane alignment.
* Constraints for the ``func`` and ``shift`` modes.
* The flow from synthesis to GDS: scan, floorplan, power grid, placement,
  clock tree, routing, the timing ECO, wire extraction and the views.
* The sign-off configuration and the project's own checks.
* The hand-off views in ``views/`` (LEF, Liberty per mode and corner, SDC
  per mode and corner, pin order, Gray skew report), with GDS, netlist and
  SPEF built by ``make views``. The integration notes describe them.

Signed-off figures
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Setup slack, ``func``, SS
     - +33.1 ps
   * - Hold slack, every mode, FF
     - +15.0 ps
   * - Setup slack, ``shift``, SS
     - +287.8 ps
   * - core_clk insertion at SS
     - 313.7 to 335.8 ps, mean 320.0 ps
   * - Core clock skew at SS
     - 22.2 ps
   * - Worst clock transition at SS
     - 53.1 ps (limit 80 ps)
   * - Gray buses
     - worst bit 132.9 ps, worst bus skew 12.7 ps
   * - Placed cells
     - 49,533, of which 19.8% SLVT
   * - Die
     - 223.02 by 125.82 um (28,060.4 um2)
   * - DRC and LVS
     - 0 judged markers, LVS clean
   * - Coverage and mutants
     - 100% of reachable lines and branches, 30 of 30 and 20 of 20

Estimates
~~~~~~~~~

The SRAMs have abstract layouts and typical-only timing views. The power
(113.5 mW at TT), the static IR drop (0.65%) and the timing of every path
that touches an SRAM therefore rest on estimates, and the power counts the
SRAMs twice, from their views and from the powers given in the
specification. The integration notes give the split.

Known limits
~~~~~~~~~~~~

* The Murphi model of the lane alignment runs 3 lanes, since 4 lanes did
  not finish within 5 minutes.
* The sign-off's DRC deck ran on 60 of the die's 299 windows.
* The sign-off's register check rests 988 of 21,694 compare points on
  random cycles.
* The stale-marker test of the deskew has a margin of 2 to 3 lane cycles.
* The trainer's zero-power skip gives the same outcome as a normal update
  with a silent regressor, so no test can tell a fault in that branch.
* ``hready`` must come from the interconnect (design review R16).
* The router's own extraction reads the clock trunk's wide wires at about
  1.7 times the sign-off's capacitance, so the flow extracts with OpenROAD.
  The ECO stage's report after a repair still uses the router's extraction.
* The ECO can only re-aim the core tree by swapping the five root pads
  among cells of the same or a smaller footprint, which moves the tree by
  at most about 38 ps earlier or 37 ps later.
* In ``shift`` mode the timer that the project's own scripts use passes no
  clock through a clock gate whose test enable is held at 1, so those
  scripts leave 1,458 register clock pins untimed there. The sign-off times
  them.
