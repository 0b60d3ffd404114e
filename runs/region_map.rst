Density and congestion of the drive FIR region
==============================================

Release 2.0 adds a third product stage to the drive FIR and the trainer.
The floorplan has no fences, so the drive FIR's region is wherever its
cells are placed, and row R52 of the design review asks that its
routability be judged from that region's own cell density and congestion
on the first global route of the new RTL. ``make region-map`` measures both
on a global-route layout. This record compares the 800 ps trial of the
release 1.3 RTL with the first global route of the release 2.0 RTL.

On this evidence the drive FIR region stays routable. Its cells spread
over 23 more bins instead of packing tighter, its density rises by 2.5
points to 53.7% with no bin over 73.1%, and its mean bin congestion rises
from 31.5% to 34.0%, with no gcell of the region over 100%. The
router's own global route of both layouts ends without overflow. The
busiest places of the die are the same in both layouts and lie outside the
FIR: the register block's bins just east of the profile memory, and the
capture banks' top edges.

Layouts
-------

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Layout
     - Built from
     - How the commit was checked
   * - Before
     - Release 1.3 RTL and stage scripts at 800 ps, commit 255d8b2
       (``build/grade_1g25/route_global``, the trial of
       ``trial_1g25.rst``)
     - The routing stage's input hash equals that of the commit's stage
       files and clock-tree layout.
   * - After
     - Release 2.0 RTL with the products split in three parts, commit
       c50bff1 (``build/rtl20/route_global``, setup repaired to +36.0 ps)
     - The synthesis and routing-stage input hashes equal those of the
       commit's files.

Both layouts (DEF and database) were copied to ``build/region_map/old`` and
``build/region_map/new`` before they were read, because ``build/rtl20`` is
rebuilt with later commits. It was rebuilt at commit abf0811 during this
work. The first route of the release 2.0 RTL, with the products in four
parts (commit 7dfeb5a), was no longer on disk and was not mapped.

Each map was made at commit 259b5d2 with::

   make -f Makefile -f scripts/region.mk region-map LAYOUT_THREADS=4 \
       REGION_LAYOUT=build/region_map/new/global REGION_OUT=build/region_map/new_map \
       REGION_TITLE='Release 2.0 RTL, commit c50bff1'

and the same for ``old``. The Makefile does not include
``scripts/region.mk`` at that commit, so it was given to make with ``-f``.
The global route for the guides took 7 to 10 s on 4 threads, the map 10 to
13 s, and each run about 20 s. ``make region-map-fails`` took 27 s and
failed each of its four bad inputs with its own message.

How the map counts
------------------

Bins are 5 um, from the lower left corner of the rows. A bin counts when at
least a quarter of it is row area, which 681 of 1,050 bins are. Density is
standard-cell area (taps, fill, decap and SRAMs left out) over the row area
less the taps. A bin belongs to the unit with the largest share of its
cell area. Synthesis keeps the hierarchy only in register and SRAM names,
so 8,277 of the 48,600 cells of release 2.0 take their unit from their
name, 39,375 take that of the nearest named cell they feed through data
pins, and 213 that of their driver.

Congestion is the wire demand of a gcell (0.57 um) on a layer over its
tracks. A guide that runs over k gcells along its layer counts as a wire
from the centre of its first gcell to the centre of its last, which gives
the router's own demand of k - 1 gcell edges. Summed per layer it matches
the router's demand within 0.2% on M2 to M4. On M5 to M7 the router counts
1% to 7% more, probably for the clock trunk's wide, double-spaced wires.
Tracks are the layout's own track grid, less those that power wires and
SRAM obstructions block, times one less the routing stage's layer
adjustment. They come to 10% to 30% more than the router's own resources,
because power-grid vias and the router's own capacity model are left out,
so every ratio here reads low by about that much. These are estimates, not
the router's measure.

Results
-------

.. image:: region_map_trial_1g25.png
   :width: 700
   :alt: Density and congestion maps of the release 1.3 RTL at 800 ps

.. image:: region_map_2.0.png
   :width: 700
   :alt: Density and congestion maps of the release 2.0 RTL

::

   region_map: u_drive_fir        3,224.8 um2  bins  272  density  51.2%  p95  65.2%  largest  69.4%  congestion mean  31.5% largest  67.6%
   region_map: u_drive_fir        3,645.2 um2  bins  295  density  53.7%  p95  65.1%  largest  73.1%  congestion mean  34.0% largest  70.0%

.. list-table:: Drive FIR region, before and after
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Before (255d8b2)
     - After (c50bff1)
   * - Cell area of the unit
     - 3,224.8 um2
     - 3,645.2 um2
   * - Bins owned
     - 272
     - 295
   * - Density of the region (cell area over row area)
     - 51.2%
     - 53.7%
   * - Mean bin density
     - 48.6%
     - 52.1%
   * - 95th percentile bin density
     - 65.2%
     - 65.1%
   * - Largest bin density
     - 69.4%
     - 73.1%
   * - Bins over 90% and over 100%
     - 0 and 0
     - 0 and 0
   * - Mean bin congestion
     - 31.5%
     - 34.0%
   * - Largest bin congestion
     - 67.6%
     - 70.0%
   * - Largest gcell in its bins
     - 92.3%
     - 96.2%
   * - Demand over tracks in its bins, M2 to M7
     - 17.7, 28.3, 30.3, 12.3, 19.6, 12.1%
     - 17.7, 27.4, 33.5, 11.6, 21.4, 10.7%

.. list-table:: Other units and the core, before and after
   :header-rows: 1
   :widths: 22 26 26 26

   * - Unit
     - Cell area (um2)
     - Region density, largest bin
     - Congestion mean, largest bin
   * - Trainer
     - 2,240.9 and 2,537.5
     - 52.8% and 52.3%, 88.1% and 79.8%
     - 36.1% and 34.6%, 80.2% and 70.9%
   * - Register block
     - 331.2 and 330.1
     - 53.2% and 52.4%, 69.9% and 81.0%
     - 53.4% and 52.2%, 84.8% and 81.1%
   * - Whole core
     - 6,681.2 and 7,437.1
     - 42.0% and 46.8%, 88.7% and 85.8%
     - 28.3% and 30.7%, 84.8% and 81.1%

The drive FIR grew by 420.4 um2, which placement absorbed mostly by taking
23 more bins (575 um2 of area) at the same upper density: the 95th
percentile stayed at 65%. M4 is the busiest layer in the FIR's bins and
gained most (30.3% to 33.5%). Allowing for the 10% by which the tracks
overstate the router's M4 resources, that is still under 40%, against 100%
at which the router overflows. The trainer grew by 296.6 um2 and spread
over 28 more bins, and its largest bins fell. The register block's bins
just east of the profile memory carry the highest bin congestion of the
die in both layouts (84.8% before and 81.1% after).

Over the whole die 74 gcells before and 73 after are over 100%, every one
within one gcell of an SRAM edge, where wires reach the SRAMs' M4 pins over
an obstruction that the estimate takes as whole. The router's global route
of the same layouts, run for the guides, ended with no overflow and 17.64%
and 18.35% of its resources used. The routing stage's first global route,
before its repairs, had ended with 2 tracks over on M2 for the trial and
none for release 2.0.

The route of commit abf0811 (setup repaired to +40.0 ps) gave the same
figures for the FIR within 1.1 points, and its global route for the guides
ended with one track over on M3.

Not checked
-----------

No layout of the release 2.0 RTL was routed in detail for this record, so
the map does not show whether detailed routing closes in the FIR region.
The router gives no per-gcell congestion of its own in batch mode, so the
map's capacity model was compared with it only by layer totals. The units
of unnamed logic follow a rule of nearest register, and logic between two
units is counted with the one it feeds. Bins with under a quarter of row
area (near SRAMs and at the core's edges) are left out of every table.
