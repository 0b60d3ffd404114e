Runs
====

Each row is one run of the flow, named by its build folder and the commit
whose files it was made from. Slacks are at the slow corner for setup and
the fast corner for hold, in the functional mode, from the flow's own timer
up to placement and from the sign-off command after routing. Overflow is
global-route overflow in tracks, DRC counts the markers that sign-off
judges, and area is the standard-cell area without fill and taps.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - TAPS 3 placement
     - 6e6ab80
     - placement
     - +54.9
     - 0
     - not run
     - not run
     - not run
     - 5,631
     - ``taps_choice.rst``
   * - TAPS 4 placement
     - 49272d7
     - placement
     - +31.7
     - 0
     - not run
     - not run
     - not run
     - 6,717
     - ``taps_choice.rst``
   * - First full pass
     - 3115c44
     - GDS, physical sign-off
     - +26.6
     - 0
     - +8.3
     - 1
     - 912
     - 7,003
     - ``first_pass_grid.rst``
   * - Grid rebuild
     - 33ebf1c
     - GDS, whole sign-off
     - +21.7
     - 0
     - +8.6
     - 1
     - 0
     - 6,958
     - ``first_pass_grid.rst``
   * - First whole sign-off, clean clone
     - 8769356
     - GDS, whole sign-off
     - +22.4
     - 0
     - +9.5
     - 1
     - 0
     - 6,960
     - ``first_signoff.rst``
   * - Closing layout
     - a4424a8
     - GDS, whole sign-off
     - +33.1
     - 0
     - +15.0
     - 0
     - 0
     - 7,103
     - ``closing_signoff.rst``
   * - Release 1.0, clean clone
     - 946b933
     - GDS, whole sign-off, release run
     - +33.1
     - 0
     - +15.0
     - 0
     - 0
     - 7,103
     - ``release_1.0.rst``
   * - Release 1.0 configuration on the rebuilt layout
     - 65032e4
     - GDS, whole sign-off
     - +33.1
     - 0
     - +15.0
     - 0
     - 0
     - 7,103
     - ``host_bus_eco.rst``
   * - Host bus ECO
     - 093f984
     - ECO on the routed layout, whole sign-off
     - +33.1
     - 0
     - +15.0
     - not reported
     - 0
     - 7,104
     - ``host_bus_eco.rst``
   * - Release 1.1, clean clone
     - 2a0ffdf
     - ECO on the routed layout, whole sign-off, release run
     - +33.1
     - 0
     - +15.0
     - not reported
     - 0
     - 7,104
     - ``release_1.1.rst``
   * - Release 1.0 rebuilt from the release patch
     - 22f5f73
     - GDS, whole sign-off
     - +33.1
     - 0
     - +15.0
     - 0
     - 0
     - 7,103
     - ``earlier_releases.rst``
   * - Release 1.1 rebuilt from the release patch
     - 4c2df21
     - ECO on the routed layout, whole sign-off
     - +33.1
     - 0
     - +15.0
     - not reported
     - 0
     - 7,104
     - ``earlier_releases.rst``
   * - Release 1.2 respin
     - 4c2df21
     - GDS, whole sign-off
     - +32.8
     - 0
     - +14.8
     - 0
     - 0
     - 7,101
     - ``respin_1.2.rst``
   * - Release 1.2, clean clone
     - f429ae8
     - GDS, whole sign-off, release run
     - +32.8
     - 0
     - +14.8
     - 0
     - 0
     - 7,101
     - ``release_1.2.rst``
   * - Release 1.3, power and area recovery
     - 4cc0a44
     - GDS, whole sign-off
     - +42.1
     - 0
     - +18.5
     - 0
     - 0
     - 6,537
     - ``release_1.3.rst``
   * - 1.25 GHz trial, release 1.3 RTL at 800 ps
     - 255d8b2
     - global routes
     - +34.9
     - 0
     - +4.2
     - 2
     - not run
     - 6,681
     - ``trial_1g25.rst``
   * - 1.25 GHz trial routed in detail
     - 43b279c
     - GDS, sign-off timing, clock and electrical checks
     - +41.7
     - 0
     - +18.5
     - 0
     - 0
     - 6,728
     - ``trial_1g25.rst``
   * - Release 1.3 rebuilt from the release patch
     - fc92000
     - GDS and views, no sign-off
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``release_1.3_patch.rst``
   * - Release 2.0 RTL, products in four parts
     - 7dfeb5a
     - global routes
     - +32.3
     - 0
     - +3.6
     - log not kept
     - not run
     - 7,746
     - ``release_2.0.rst``
   * - Release 2.0 RTL, products in three parts
     - c50bff1
     - global routes
     - +15.9
     - 0
     - +0.1
     - 0
     - not run
     - 7,437
     - ``release_2.0.rst``
   * - Release 2.0, route margin +40 ps, ECO stage of release 1.3
     - abf0811
     - GDS, sign-off timing, clock, electrical and power checks
     - +47.0
     - 0
     - +18.2
     - 0
     - not run
     - 7,481
     - ``release_2.0.rst``
   * - Release 2.0, ECO stage recovering SLVT to +40 ps
     - 956ccdf
     - GDS and views, sign-off timing, clock, electrical and power checks
     - +39.8
     - 0
     - +18.2
     - 0
     - not run
     - 7,466
     - ``release_2.0.rst``
   * - Release 2.0 recorded sign-off, patience 3
     - 37ceee1
     - whole sign-off and project checks, rtl check out of time
     - +39.8
     - 0
     - +18.2
     - 0
     - 0
     - 7,466
     - ``release_2.0.rst``
   * - Release 2.0 release run, patience 6
     - 1dd5452
     - whole sign-off and project checks, SIGNOFF PASS
     - +39.8
     - 0
     - +18.2
     - 0
     - 0
     - 7,466
     - ``release_2.0.rst``
   * - Release 1.3 signed off from the release 2.0 checkout
     - c3395a4
     - whole sign-off and project checks
     - +42.1
     - 0
     - +18.5
     - 0
     - 0
     - 6,537
     - ``release_1.3_patch.rst``
   * - Release 2.0 rebuilt from the release patch
     - 5cc7a12
     - GDS and views, sign-off size, placement, sdc, rebuilt and faults checks
     - not run
     - not run
     - not run
     - not run
     - not run
     - 7,466
     - ``release_2.0_patch.rst``
   * - Release 2.1 layout 1 (spares, flow's extraction)
     - 98797a4
     - GDS, project margins, SRAM-input hold under the floor
     - +40.0
     - 0
     - +10.9
     - 0
     - not run
     - not read
     - ``release_2.1.rst``
   * - Release 2.1 layout 2 (ECO closing hold pass)
     - 7a073ee
     - GDS and project checks, three cells out of reach
     - +40.0
     - 0
     - +18.0
     - 0
     - not run
     - 7,578
     - ``release_2.1.rst``
   * - Release 2.1 layout 3 (hclk group lowered)
     - 08c1bdc
     - GDS and project checks, insertion window missed
     - +34.2
     - 0
     - +11.3
     - 0
     - not run
     - 7,561
     - ``release_2.1.rst``
   * - Release 2.1 layout 4, global routes
     - c785d5c
     - global routes, trial report
     - +40.4
     - 0
     - +2.4
     - 0
     - not run
     - 7,530
     - ``release_2.1.rst``
   * - Release 2.1 layout 4, sign-off with --only and --record
     - c785d5c
     - 20 sign-off checks, structure failed on an unmatched allow
     - +39.5
     - 0
     - +18.0
     - 0
     - 0
     - 7,588
     - ``release_2.1.rst``
   * - Release 2.1 first release run, out of disk in faults
     - dafe2f5
     - whole sign-off, faults not run, stopped in the project checks
     - +39.5
     - 0
     - +18.0
     - 0
     - 0
     - 7,588
     - ``release_2.1.rst``
   * - Release 2.1 release run
     - 804d3ca
     - whole sign-off and project checks, SIGNOFF PASS
     - +39.5
     - 0
     - +18.0
     - 0
     - 0
     - 7,588
     - ``release_2.1.rst``
   * - Release 2.0 signed off from the release 2.1 checkout
     - f560771
     - whole sign-off and project checks, SIGNOFF PASS
     - +39.8
     - 0
     - +18.2
     - 0
     - 0
     - 7,466
     - ``release_2.1.rst``
   * - Release 2.2 ECO layout, trial before the committed script
     - before 174e8a6
     - ECO stage and the flow's margins, read data bit 5 and clock-gate
       enables under their floors
     - +26.2 (enables)
     - not run
     - +12.6 (read bit 5)
     - 0
     - 0
     - 7,588
     - ``release_2.2.rst``
   * - Release 2.2 ECO layout, sign-off of the working tree
     - 90aaff8
     - whole sign-off and project checks, rtl failed, views and record not
       yet committed
     - +38.6
     - 0
     - +18.0
     - 0
     - 0
     - 7,588
     - ``release_2.2.rst``
   * - Release 2.2 rtl check again, once with [[retimed]], and the record
     - 90aaff8, f63bbda
     - rtl failed twice on a loaded machine; the record runs wrote 18
       figures
     - +38.6
     - 0
     - +18.0
     - 0
     - 0
     - 7,588
     - ``release_2.2.rst``
   * - Release 2.1 signed off from the release 2.2 checkout
     - d52462d
     - whole sign-off with --release and project checks, SIGNOFF PASS
     - +39.5
     - 0
     - +18.0
     - 0
     - 0
     - 7,588
     - ``release_2.2.rst``
   * - Release 2.2 sign-off of a clean clone
     - bafc87a
     - sign-off run, SIGNOFF PASS; project checks in the working tree
     - +38.6
     - 0
     - +18.0
     - 0
     - 0
     - 7,588
     - ``release_2.2.rst``
   * - Release 2.2 first release run, rtl's first attempt gave up
     - 477d1aa
     - whole sign-off with --release, stopped in the rtl check's fallback
     - +38.6
     - 0
     - +18.0
     - 0
     - 0
     - 7,588
     - ``release_2.2.rst``
   * - Release 2.2 release run, patience 12
     - 067fc42
     - sign-off with --release on a clean clone, SIGNOFF PASS
     - +38.6
     - 0
     - +18.0
     - 0
     - 0
     - 7,588
     - ``release_2.2.rst``
   * - Release 2.3 ECO, hold muxes on the search's D nets
     - none, working tree of 39dde3d
     - ECO layout, sign-off's slack, electrical, frozen and crossings
     - -10.8
     - -14.8
     - +18.0
     - not run
     - not run
     - 7,588
     - ``release_2.3.rst``
   * - Release 2.3 ECO, one load select
     - none, working tree of 020bb3c
     - ECO layout, sign-off's slack, electrical, frozen and equiv
     - -94.7
     - -162.6
     - +18.0
     - not run
     - not run
     - 7,588
     - ``release_2.3.rst``
   * - Release 2.3 ECO, a load select per register
     - 725807d
     - ECO layout, sign-off's slack, electrical, frozen and equiv
     - +34.0
     - 0
     - +18.0
     - not run
     - not run
     - 7,588
     - ``release_2.3.rst``
   * - Release 2.3 sign-off with --record
     - 2992fae
     - sign-off in the working tree, SIGNOFF PASS
     - +34.0
     - 0
     - +18.0
     - 0
     - 0
     - 7,588
     - ``release_2.3.rst``
   * - Release 2.3 release run
     - ee1d7ce
     - make signoff with --release on a clean clone, SIGNOFF PASS, every
       project check passed
     - +34.0
     - 0
     - +18.0
     - 0
     - 0
     - 7,588
     - ``release_2.3.rst``

The TAPS 3 run used the RTL of the commit named with TAPS set on the make
command line, in a build folder of its own. The 1.25 GHz trial is timed on
its global-route estimate by ``make trial-report``, not by the sign-off
command. Its routed copy was judged by the sign-off command's timing, clock
and electrical checks alone, and fails the electrical check on one pin. The
rebuilt release 1.3 and 2.0 layouts were not signed off, but the DEF of
each equals that of its release run byte for byte.

Runs that built no layout have records of their own: the testbench at both
speed grades (``bench_1g25.rst``), its build time and the RTL reset sweeps
(``bench_build.rst``), the timed read sweep
(``timed_sweep_read.rst``), the power split by unit
(``power_units_1.2.rst``, ``power_units_1.3.rst``, ``power_units_2.0.rst``),
the earlier releases' sign-off runs (``earlier_releases.rst``) and the
density and congestion map of the drive FIR region on two global routes
(``region_map.rst``).

The release 2.0 split was written again by ``make power-units`` with the
release run's power table, activity, netlist and report copied into
``build/signoff/release_2.0`` and its hold census into
``build/hold_buffers``. The workload passed again with the same phase log,
and every figure of the table is unchanged. Only the header, which had
named the run folder outside the checkout, differs.
