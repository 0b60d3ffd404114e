Trial of the 1.25 GHz grade
===========================

The 1.25 GHz grade runs the release 1.3 RTL with core_clk at 800 ps, each
rx_clk at 1,599.68 ps and hclk at 2,500 ps, on the outline, floorplan, pin
order and grid of release 1.3. The trial built it with the release 1.3 stage
scripts through clock trees and global routes (``make route-global
SPEED_GRADE=1g25``, into ``build/grade_1g25``), and ``make trial-report``
measured it at commit 255d8b2. The input hashes of every trial stage, from
synthesis to the global routes, equal those of that commit's files.

Every trial figure in this record is a global-route estimate, with SRAM
timing from the kit's typical-only views. Every release 1.3 figure comes
from its sign-off on extracted wires (``release_1.3.rst``,
``margins_1.3.rst``, ``hold_buffers_1.3.rst``).

Result
------

On the estimate the trial meets the release 1.3 setup floor everywhere. No
endpoint of any class, in either mode, is under +32.8 ps at SS, and the
worst is +34.9 ps in the trainer's update multiplier. No endpoint is under
0 in setup or in hold. Hold at FF misses the +14.8 ps floor only at the
write data of the profile memory, which reaches +4.2 ps with 151 pins under
the floor.

The trial pays for that setup in threshold voltage. 30.4% of its cells are
SLVT, against the specification's 25% and 15.3% in release 1.3. The
synthesis at 800 ps already takes 36.2%. Of the 13,690 SLVT cells, 7,321
feed only the drive FIR's first multiplier stage. The core clock also
lands at 322.1 to 355.2 ps on the estimate, over the 350 ps window, with no
ECO to re-centre it. Taken on through detailed routing and the ECO stage,
the same flow reaches +41.7 ps setup and +18.5 ps hold in the sign-off's
timing, with the tree back in its window, but keeps 29.9% SLVT and leaves
one pin over the slew limit. The release 1.3 RTL therefore does not close
800 ps within the specification, and the changes proposed at the end aim at
the SLVT share and the setup margin, not at negative slack.

::

   trial: commit 255d8b2, layout build/grade_1g25/route_global/global.def
   trial_report: core_clk 13339 endpoints, worst 34.9 ps, 0 under 0, 0 under 32.8
   trial_report: core_clk 6213 sinks, 322.1 to 355.2 ps, skew 33.1 ps
   trial_report: Trial: 44962 cells, 6681.2 um2, SLVT 30.4% of cells and 23.4% of area, 761 hold buffers

The grade variable
------------------

The flow and the functional constraints take the grade from ``SPEED_GRADE``
(``1g125`` by default, ``1g25`` for this grade), and
``constraints/periods.sdc`` holds the periods of both. Each grade builds in
its own folder, and the grade is hashed into every stage's inputs. With the
default grade the synthesis netlist and the DEF of every stage, placement to
final, came out byte for byte those of release 1.3, after the variable was
introduced (commit 732e382) and again after the grade joined the hashes
(commit 2af16dc). The final DEF equals that of release 1.3's recorded
sign-off run::

   8a4cc1ad885eaee87015fdb9d2164ac6  build/synth/flycatcher_dpd.v
   f22817ab2ad5c90315320f1158005988  build/place/placed.def
   1fc3a2ea8748cbde891736f8c5df2e02  build/route/routed.def
   5ce779a249521de9dcc715ed346263bf  build/final/flycatcher_dpd.def

A clean clone of commit 8df4276 then ran ``make signoff`` with the default
grade, an empty environment and an empty home folder, in 39.3 minutes. It
rebuilt the same final DEF, the sign-off run ended SIGNOFF PASS release_1.3
with 30 checks, record included, and every project check passed::

   figures: ... synth_cells=39341 cell_area_um2=6536.5 power_mw=78.034 period_ns=0.88889 setup_slack_ns=0.042101 hold_slack_ns=0.018457 ...
   SIGNOFF PASS release_1.3: 30 passed; not applicable: frozen, antenna, levels, faults
   check_insertion: core_clk 6213 sinks, insertion 312.8 to 340.6 ps, mean 326.3 ps, window 300 to 350 ps
   check_cells: 43804 standard cells, 6712 SLVT (15.3%, limit 25%)
   margins: every class meets the setup floor of 32.8 ps
   timed-sweep: PASS, 4404 points, no wrong register and no payload inside its window at a request edge
   timed-sweep-read: PASS, 13212 points, every read ended as required with its data, no register changed
   hold_buffers: 1939 hold buffers in the final layout, 130.6 um2
   signoff: every check passed

How it was measured
-------------------

``make trial-report`` (``scripts/trial.mk``) reads the trial's stages as
they stand, rebuilds none of them and fails when one is missing. It runs 13
OpenROAD sessions of 4 threads, three at a time, in 4 minutes:

* ``scripts/trial_timing.tcl`` once per mode and corner. func reads
  ``constraints/grade_1g25.sdc`` and shift ``constraints/shift.sdc``, each
  on the propagated tree with ``::clock_tree_built`` set. Setup is timed at
  SS on ``global_slow.spef`` and hold at FF on ``global_fast.spef``
  (``global_shift_fast.spef`` in shift). The three SPEF files are the same
  estimate byte for byte. The path classes are the filters of the margins
  report.
* ``scripts/measure_clocks.tcl`` in func at SS, for insertion and skew.
* ``scripts/hold_buffers.tcl`` on the clock-tree and global-route stages and
  in each mode and corner, then ``scripts/hold_buffers.py``.
* ``scripts/trial_synth_paths.tcl`` on both synthesized netlists.

``scripts/trial_report.py`` writes the tables that this record quotes to
``build/grade_1g25/trial/trial_report.rst``, and the census goes to
``build/grade_1g25/trial/hold_buffers/hold_buffers.rst``.

The routing stage's own timer wrote the same ends into
``global_setup_ends.txt`` and ``global_hold_ends.txt``. They give +34.8 ps
setup, +4.1 ps hold and 152 hold ends under +14.8 ps, within 0.1 ps and one
end of the figures here.

Path classes
------------

The table gives the worst slack of each class of the margins report. Setup
in shift mode is +304.7 ps or more in every class, and the total negative
slack is 0 in every class, mode and check.

.. list-table:: Worst slack by class in ps, trial on the estimate against release 1.3 extracted
   :header-rows: 1

   * - Class
     - func setup SS, trial
     - release 1.3
     - func hold FF, trial
     - release 1.3
     - shift hold FF, trial
     - release 1.3
   * - Core register to register
     - 34.9
     - 42.1
     - 15.6
     - 18.5
     - 17.1
     - 18.5
   * - SRAM reads
     - 295.6
     - 347.2
     - 158.5
     - 170.3
     - no path
     - no path
   * - SRAM inputs
     - 122.7
     - 115.1
     - **4.2** (151 under 14.8)
     - 22.6
     - 16.5
     - 25.4
   * - Clock-gate enables
     - 54.3
     - 131.9
     - 90.5
     - 90.1
     - 90.5
     - 90.1
   * - Lane domains
     - 723.7
     - 879.7
     - 20.6
     - 20.6
     - 20.6
     - 20.6
   * - Fabric domain
     - 1774.7
     - 1887.8
     - 17.5
     - 18.9
     - 17.5
     - 18.9
   * - Bounded crossings (700 ps)
     - 311.2
     - 399.3
     - cut
     - cut
     - cut
     - cut
   * - Bounded hresetn paths (700 ps)
     - 304.6
     - 342.4
     - cut
     - cut
     - cut
     - cut
   * - Sequencer inputs
     - 154.6
     - 223.6
     - 18.8
     - 32.9
     - 19.1
     - 33.6
   * - DAC outputs
     - 151.6
     - 261.5
     - 72.6
     - 72.0
     - 72.3
     - 71.3
   * - Lane data inputs
     - 550.5
     - 712.5
     - 26.3
     - 30.4
     - 58.2
     - 58.5
   * - AHB inputs
     - 743.4
     - 659.9
     - 17.3
     - 19.2
     - 17.3
     - 19.2
   * - AHB outputs
     - 836.4
     - 849.1
     - 55.4
     - 56.2
     - 55.4
     - 56.2
   * - Scan inputs
     - held in func
     - held in func
     - held in func
     - held in func
     - 20.1
     - 29.1
   * - Scan outputs
     - gated in func
     - gated in func
     - gated in func
     - gated in func
     - 82.7
     - 68.2

SRAM reads have no path in shift mode, because every SRAM read port sits
behind a clock gate whose test enable is held at 1.

Units
-----

Each endpoint counts under the unit of its own instance name, with its
worst path of any class. Host holds ``u_ahb_slave``, ``u_regs`` (which
holds the request synchronizer) and ``u_host_reset``, with the AHB outputs.
Other holds ``u_core_reset`` and the scan output gates. No unit has an
endpoint under +32.8 ps setup or under 0 hold.

.. list-table:: Worst slack by unit in ps, trial on the estimate
   :header-rows: 1

   * - Unit
     - Endpoints
     - func setup SS
     - func hold FF
     - Hold under 14.8
     - shift hold FF
     - Untimed in shift
   * - Drive FIR (``u_drive_fir``)
     - 5,483
     - 36.1
     - 17.2
     - 0
     - 17.2
     - 1,024
   * - Trainer (``u_trainer``)
     - 4,385
     - 34.9
     - 15.6
     - 0
     - 18.5
     - 1,964
   * - Recorder (``u_recorder``)
     - 1,114
     - 73.1
     - 15.8
     - 0
     - 18.4
     - 592
   * - Profile store (``u_profile_store``)
     - 285
     - 115.8
     - **4.2**
     - 151
     - 25.1
     - 264
   * - Deskew (``u_deskew``)
     - 215
     - 198.8
     - 19.8
     - 0
     - 21.8
     - 192
   * - Lanes (``g_lane[*]``)
     - 1,548
     - 54.3
     - 16.5
     - 0
     - 16.5
     - 24
   * - Host
     - 1,266
     - 62.8
     - 17.1
     - 0
     - 17.1
     - 512
   * - Other
     - 21
     - 508.0
     - 21.4
     - 0
     - 21.4
     - 0

Untimed endpoints are counted, not taken as met. In shift mode 4,572
endpoints get no clock edge in this timer, because every register and SRAM
behind a clock gate sees the gate's test enable held at 1 (last column). In
func mode 8 setup and 90 hold endpoints have no check. They are the scan
output gates that ``scan_mode`` holds, and for hold also the synchronizer
inputs and reset pins whose hold is cut and the reset bypass gates on
bounded reset paths. In shift mode 137 setup and 213 hold endpoints have
none, most of them fed only by registers behind the gates (96 are the
recorder's group word, fed by the deskew group word). Pins held constant by
case analysis, such as every scan enable in func, are no endpoints.

Core clock setup slack
----------------------

The 13,339 endpoints that core_clk captures in func mode, bounded crossings
left out, are spread as follows at SS. None is under 0 or under +32.8 ps,
and 299 are under +50 ps.

.. list-table:: Endpoints by setup slack in ps
   :header-rows: 1

   * - Slack
     - 30 to 40
     - 40 to 50
     - 50 to 60
     - 60 to 70
     - 70 to 80
     - 80 to 90
     - 90 to 100
     - 100 to 110
     - 110 to 120
     - 120 to 130
     - 130 to 140
     - 140 to 150
     - 150 and over
   * - Endpoints
     - 13
     - 286
     - 322
     - 347
     - 202
     - 148
     - 161
     - 135
     - 158
     - 202
     - 102
     - 142
     - 11,121

Worst setup paths
-----------------

The 20 worst pairs of start and end register groups are all the first
stage of a two-stage multiplier: the drive FIR's byte products (edge 4) and
the trainer's update, filter, error square and gain multipliers. Each runs
14 to 23 cells, 4 to 7 of them adders, over 673 to 699 ps of data path, and
wire makes 0.5 to 2.0% of it. Every launch is 40 to 56 ps after its
capture, counted before the common path credit, so most of that is the
on-chip variation of the tree rather than skew. No pair has an endpoint
under the floor.

.. list-table:: Worst setup paths in func mode at SS, distinct by register group
   :header-rows: 1
   :widths: 4 24 24 7 6 6 7 22

   * - Rank
     - Start
     - End
     - Slack (ps)
     - Cells
     - Wire share
     - Data path (ps)
     - Cause
   * - 1
     - ``u_trainer.update_input_im``
     - ``u_trainer.update_multiplier.re_high``
     - 34.9
     - 17
     - 0.5%
     - 673
     - update multiplier partial products, 5 adders
   * - 2
     - ``u_drive_fir.operand_q``
     - ``u_drive_fir.imag_low``
     - 36.1
     - 19
     - 1.3%
     - 699
     - byte product tree, 6 adders
   * - 3
     - ``u_drive_fir.coef_q``
     - ``u_drive_fir.real_low``
     - 37.9
     - 23
     - 0.6%
     - 689
     - byte product tree, 7 adders
   * - 4
     - ``u_trainer.update_input_re``
     - ``u_trainer.update_multiplier.re_low``
     - 38.2
     - 19
     - 1.1%
     - 690
     - update multiplier partial products, 5 adders
   * - 5
     - ``u_trainer.error_im``
     - ``u_trainer.square_multiplier.high_product``
     - 38.8
     - 14
     - 0.8%
     - 691
     - error square partial products, 4 adders
   * - 6
     - ``u_trainer.update_input_re``
     - ``u_trainer.update_multiplier.im_high``
     - 39.1
     - 19
     - 1.1%
     - 675
     - update multiplier partial products, 4 adders
   * - 7
     - ``u_trainer.filter_input_re``
     - ``u_trainer.filter_multiplier.im_high``
     - 39.4
     - 20
     - 0.9%
     - 693
     - filter multiplier partial products, 4 adders
   * - 8
     - ``u_drive_fir.coef_q``
     - ``u_drive_fir.imag_low``
     - 40.1
     - 19
     - 0.9%
     - 683
     - byte product tree, 6 adders
   * - 9
     - ``u_trainer.update_input_re``
     - ``u_trainer.update_multiplier.im_low``
     - 40.6
     - 18
     - 1.1%
     - 673
     - update multiplier partial products, 5 adders
   * - 10
     - ``u_drive_fir.coef_i``
     - ``u_drive_fir.real_high``
     - 40.7
     - 20
     - 1.0%
     - 689
     - byte product tree, 5 adders
   * - 11
     - ``u_drive_fir.coef_i``
     - ``u_drive_fir.real_low``
     - 40.8
     - 17
     - 1.3%
     - 688
     - byte product tree, 6 adders
   * - 12
     - ``u_trainer.filter_input_im``
     - ``u_trainer.filter_multiplier.im_high``
     - 40.8
     - 16
     - 1.0%
     - 692
     - filter multiplier partial products, 4 adders
   * - 13
     - ``u_trainer.filter_weight_re``
     - ``u_trainer.filter_multiplier.im_low``
     - 40.8
     - 19
     - 0.9%
     - 688
     - filter multiplier partial products, 4 adders
   * - 14
     - ``u_drive_fir.operand_i``
     - ``u_drive_fir.imag_low``
     - 40.9
     - 17
     - 0.7%
     - 692
     - byte product tree, 6 adders
   * - 15
     - ``u_trainer.filter_input_im``
     - ``u_trainer.filter_multiplier.re_low``
     - 41.0
     - 19
     - 1.0%
     - 686
     - filter multiplier partial products, 6 adders
   * - 16
     - ``u_drive_fir.operand_i``
     - ``u_drive_fir.real_high``
     - 41.3
     - 17
     - 2.0%
     - 688
     - byte product tree, 6 adders
   * - 17
     - ``u_drive_fir.coef_i``
     - ``u_drive_fir.imag_low``
     - 41.6
     - 16
     - 0.9%
     - 696
     - byte product tree, 5 adders
   * - 18
     - ``u_trainer.filter_input_im``
     - ``u_trainer.filter_multiplier.re_high``
     - 41.6
     - 16
     - 1.5%
     - 692
     - filter multiplier partial products, 4 adders
   * - 19
     - ``u_trainer.update_input_im``
     - ``u_trainer.update_multiplier.re_low``
     - 42.3
     - 19
     - 0.7%
     - 682
     - update multiplier partial products, 5 adders
   * - 20
     - ``u_trainer.step_reciprocal.reciprocal``
     - ``u_trainer.gain_multiplier_re.high_product``
     - 42.4
     - 21
     - 0.7%
     - 679
     - gain multiplier partial products, 6 adders

Group names drop the bit indices. Cells count every cell after the launch
register. The data path runs from the launch clock pin, with the
clock-to-output, and the wire share is its wire delay over it. The next
stages of the drive FIR stay close behind, with the byte joins at +45.1 ps,
the group sums at +53.4 ps, the tap chain at +48.7 ps and the phase sums at
+50.6 ps. The trainer's single-cycle weight accumulate
(``phases[*].taps[*].value_re``) is at +46.8 ps.

SRAM inputs
-----------

A port is the set of inputs that one clock pin checks, so each elastic
buffer has a read port (``rclk``, core_clk) and a write port (``wclk``,
rx_clk). Slacks are the worst at the port's pins in func mode. Every
core-clock port is untimed in shift mode, behind its gate. The hold buffers
are those whose chain reaches the port, and none of them sits on a path
under +32.8 ps setup. The least setup slack through any of them is
+308.3 ps. The last column is the port's clock arrival minus the mean
arrival of the registers that feed it, midway between early and late at SS.

.. list-table:: SRAM inputs in ps, trial on the estimate
   :header-rows: 1
   :widths: 26 5 6 6 6 6 6 6 7 8

   * - SRAM
     - Port
     - Address setup
     - Address hold
     - Data setup
     - Data hold
     - Enables setup
     - Enables hold
     - Hold buffers
     - Clock minus feeders
   * - ``g_lane[0].u_buffer.memory``
     - rclk
     - 412.6
     - 32.5
     - 
     - 
     - 182.7
     - 27.1
     - 5
     - -4.3
   * - ``g_lane[0].u_buffer.memory``
     - wclk
     - 1166.4
     - 27.0
     - 1247.8
     - 18.6
     - 776.5
     - 30.4
     - 40
     - +10.7
   * - ``g_lane[1].u_buffer.memory``
     - rclk
     - 405.3
     - 34.2
     - 
     - 
     - 170.5
     - 28.6
     - 5
     - -13.4
   * - ``g_lane[1].u_buffer.memory``
     - wclk
     - 1227.4
     - 22.9
     - 1247.0
     - 16.5
     - 783.6
     - 28.5
     - 40
     - +9.6
   * - ``g_lane[2].u_buffer.memory``
     - rclk
     - 438.4
     - 27.3
     - 
     - 
     - 206.5
     - 47.9
     - 1
     - -13.9
   * - ``g_lane[2].u_buffer.memory``
     - wclk
     - 1223.2
     - 26.3
     - 1231.9
     - 21.4
     - 799.4
     - 24.2
     - 38
     - +10.9
   * - ``g_lane[3].u_buffer.memory``
     - rclk
     - 401.9
     - 36.8
     - 
     - 
     - 178.8
     - 29.4
     - 5
     - -12.3
   * - ``g_lane[3].u_buffer.memory``
     - wclk
     - 1228.8
     - 24.8
     - 1257.2
     - 18.3
     - 805.6
     - 23.4
     - 39
     - +10.2
   * - ``u_profile_store.memory.memory``
     - clk
     - 127.8
     - 31.6
     - 160.7
     - **4.2**
     - 187.5
     - 37.6
     - 14
     - -16.7
   * - ``u_recorder.banks[0].capture_bank.memory``
     - clk
     - 122.7
     - 45.4
     - 330.7
     - 28.9
     - 229.9
     - 60.7
     - 43
     - -19.6
   * - ``u_recorder.banks[0].reference_bank.memory``
     - clk
     - 248.3
     - 32.2
     - 308.3
     - 25.2
     - 290.4
     - 31.4
     - 4
     - -11.4
   * - ``u_recorder.banks[1].capture_bank.memory``
     - clk
     - 125.2
     - 45.6
     - 346.6
     - 25.8
     - 228.4
     - 53.8
     - 30
     - -19.2
   * - ``u_recorder.banks[1].reference_bank.memory``
     - clk
     - 164.5
     - 41.6
     - 310.1
     - 15.8
     - 257.0
     - 50.2
     - 2
     - -15.0
   * - ``u_recorder.banks[2].capture_bank.memory``
     - clk
     - 125.6
     - 43.2
     - 274.7
     - 18.4
     - 198.6
     - 64.2
     - 14
     - -23.8
   * - ``u_recorder.banks[2].reference_bank.memory``
     - clk
     - 154.8
     - 33.6
     - 333.0
     - 21.8
     - 187.0
     - 64.6
     - 3
     - -12.1
   * - ``u_recorder.banks[3].capture_bank.memory``
     - clk
     - 205.7
     - 40.5
     - 313.0
     - 22.1
     - 222.6
     - 60.4
     - 0
     - -18.3
   * - ``u_recorder.banks[3].reference_bank.memory``
     - clk
     - 139.5
     - 40.4
     - 328.3
     - 26.2
     - 218.9
     - 64.0
     - 37
     - -26.1

The SRAM inputs keep +122.7 ps of setup at 800 ps, so setup and hold do not
meet there on the estimate. Every core-clock SRAM pin lands 4 to 26 ps
before the registers that feed it, which helps its hold. The profile
memory's data pins reach +4.2 ps at FF because the routing stage repaired
hold to +15.3 ps on its own timer, and the slew repair, legalization and
final global-route update after it took the worst end back to +4.1 ps.
Release 1.3's routing stage ended at +1.9 ps on its own global-route
estimate, and its ECO stage added the buffers that the extracted wires
called for.

Cells, hold buffers and clocks
------------------------------

.. list-table:: Trial on the estimate against release 1.3 extracted
   :header-rows: 1

   * - Figure
     - Trial
     - Release 1.3
   * - Standard cells (without fill, taps, decap)
     - 44,962
     - 43,804
   * - Cell area
     - 6,681.2 um2
     - 6,536.5 um2
   * - SLVT cells (limit 25%)
     - **13,690 (30.4%)**
     - 6,712 (15.3%)
   * - SLVT area
     - 1,563.8 um2 (23.4%)
     - 637.2 um2 (9.7%), from ``build/final``
   * - Hold buffers, tree and routing stages
     - 761 (57.4 um2)
     - 1,256
   * - Hold buffers, final layout
     - not built
     - 1,939 (130.6 um2)
   * - core_clk insertion, 6,213 sinks
     - **322.1 to 355.2 ps**, mean 346.0 ps
     - 312.8 to 340.6 ps, mean 326.3 ps
   * - core_clk skew
     - 33.1 ps
     - 27.8 ps
   * - core_clk SRAM pins
     - 322.1 to 341.4 ps
     - 312.8 to 340.4 ps
   * - rx_clk0 to rx_clk3 skew
     - 29.9, 27.6, 32.6 and 19.9 ps
     - at most 36.0 ps
   * - rx_clk0 to rx_clk3 insertion
     - 57.0 to 92.8 ps
     - not recorded
   * - hclk insertion and skew
     - 76.1 to 78.9 ps, 2.8 ps
     - skew 1.9 ps

The SLVT area of release 1.3 is counted here on its final layout, since its
records give the cell share alone. The clock-tree stage's own estimate put
core_clk at 312.9 to 338.8 ps (mean 324.5 ps), 21.5 ps earlier on the mean
than the global-route estimate. In release 1.3 the ECO stage re-centres the
root pads on the extracted wires, and the trial stops before it.

.. list-table:: Hold buffers by class, census of ``scripts/hold_buffers.py``
   :header-rows: 1

   * - Class
     - Trial, tree and routing stages
     - Release 1.3, tree and routing stages
     - Release 1.3, final layout
   * - SRAM inputs
     - 308
     - 802
     - 1,243
   * - Lane data inputs
     - 289
     - 293
     - 295
   * - Sequencer inputs
     - 109
     - 119
     - 133
   * - Core register to register
     - 39
     - 31
     - 236
   * - SRAM inputs with lane domains
     - 6
     - 4
     - 4
   * - Scan inputs
     - 6
     - 4
     - 6
   * - Lane domains
     - 2
     - 0
     - 4
   * - AHB inputs
     - 1
     - 1
     - 14
   * - Others
     - 1
     - 2
     - 4
   * - All
     - 761
     - 1,256
     - 1,939

The release 1.3 columns count the buffers of its final layout by the stage
that added them, so the middle column leaves out the 683 of its ECO stage.
By clock gate, 168 trial buffers serve gated endpoints (87 behind the
capture bank gates, 40 behind the reference bank gates, 16 behind the read
gates, 14 behind the profile memory's gate) and 593 ungated ones. By lane,
66 to 81 buffers sit on each lane's data inputs and 38 to 40 on its write
pins, 105 to 119 a lane together, against 124 to 150 in release 1.3.

Threshold voltage by unit
~~~~~~~~~~~~~~~~~~~~~~~~~

Logic cells are given the unit of the endpoints that they reach. Most SLVT
cells sit on paths within 60 ps of the floor, so a swap back to LVT alone
cannot recover the 2,450 SLVT cells that the limit asks for at this count.

.. list-table:: Logic cells of the trial by unit, registers and tree cells left out
   :header-rows: 1

   * - Unit
     - Cells
     - SLVT
     - LVT
     - RVT
     - SLVT under +60 ps
   * - Drive FIR
     - 19,110
     - 9,334
     - 5,559
     - 4,217
     - 4,101
   * - Trainer
     - 12,582
     - 3,980
     - 4,516
     - 4,086
     - 2,229
   * - Recorder
     - 972
     - 83
     - 88
     - 801
     - 0
   * - Profile store
     - 328
     - 11
     - 249
     - 68
     - 0
   * - Lanes
     - 2,159
     - 87
     - 187
     - 1,885
     - 4
   * - Host
     - 1,600
     - 126
     - 149
     - 1,325
     - 0
   * - Deskew, other, several units or none
     - 1,350
     - 69
     - 326
     - 955
     - 2

Of the SLVT cells 12,928 lie on paths with under +100 ps of setup, and
7,321 reach only the drive FIR's byte product registers (2,067 to
``real_low``, 2,044 to ``imag_low``, 1,638 to ``imag_high`` and 1,572 to
``real_high``). The first stages of the trainer's multipliers hold 2,329 more.

Synthesis at the two periods
----------------------------

``build/synth`` is the 888.9 ps synthesis and ``build/grade_1g25/synth``
the 800 ps one. The latest path into each unit comes from a session on each
netlist under ``constraints/grade_1g25.sdc`` with ideal clocks and no wires.

.. list-table:: Synthesized netlists
   :header-rows: 1

   * - Figure
     - 888.9 ps
     - 800 ps
   * - Cells
     - 39,354
     - 42,015
   * - Registers
     - 6,576
     - 6,576
   * - Standard-cell area
     - 5,711.6 um2
     - 5,926.7 um2
   * - SLVT cells
     - 9,199 (23.4%)
     - 15,217 (36.2%)
   * - LVT cells
     - 9,325 (23.7%)
     - 7,555 (18.0%)
   * - RVT cells
     - 20,817 (52.9%)
     - 19,230 (45.8%)
   * - Drive FIR, slack at 800 ps
     - -19.1 ps, 23 cells
     - +30.8 ps, 23 cells
   * - Trainer, slack at 800 ps
     - -39.6 ps, 22 cells
     - +48.9 ps, 21 cells
   * - Lanes, slack at 800 ps
     - +71.0 ps, 15 cells
     - +100.9 ps, 17 cells
   * - Host, slack at 800 ps
     - +76.5 ps, 16 cells
     - +130.9 ps, 14 cells
   * - Recorder, slack at 800 ps
     - +189.1 ps, 6 cells
     - +222.0 ps, 5 cells
   * - Profile store, slack at 800 ps
     - +189.0 ps, 11 cells
     - +293.3 ps, 6 cells
   * - Deskew, slack at 800 ps
     - +340.0 ps, 10 cells
     - +355.7 ps, 9 cells

The 800 ps synthesis keeps the depth of the drive FIR and trainer paths and
gains their 50 to 89 ps by cell choice, with 6,018 more SLVT cells and
2,661 more cells in all.

Early sign-off
--------------

The sign-off command judged the trial's placed layout on the grade's
configuration (``make early SPEED_GRADE=1g25``, which runs ``signoff run
signoff/flycatcher_dpd_1g25.toml --early build/grade_1g25/place/placed.def``,
in 1.4 minutes). Its constraints and taps pass at 800 ps, and CI repeats it
in ``make ci-grade``::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 6 s
   PASS  constrained  19 of 19 items passed, 82 s
   PASS  exceptions   3 of 3 items passed, 82 s
   PASS  sdc          27 of 27 items passed, 82 s
   figures: timed_endpoints=28628 exceptions=19 excepted_endpoints=872 max_delays_ns=0.7
   SIGNOFF PARTIAL flycatcher_dpd_1g25 (not signed off): 5 passed

The trial routed in detail
--------------------------

Because the trial met the setup floor on its estimate, the same checkout was
also taken through the remaining release 1.3 stages at 800 ps (``make
finish SPEED_GRADE=1g25``: detailed routing, the ECO stage on extracted
wires, fill and GDS, about 3 minutes on 8 threads), to see whether the
estimate holds. The stage scripts are those of commit 732e382, unchanged
since. The sign-off command then judged the routed layout with
``signoff run signoff/flycatcher_dpd_1g25.toml --only
corners,parasitics,slack,clocks,electrical`` (8 minutes), and ``make
margins``, ``make signoff-scripts`` and ``make hold-buffers`` ran on it with
``SPEED_GRADE=1g25`` and the flow's own extraction.

::

   PASS  slack        42 of 42 items passed, 157 s
   PASS  clocks       40 of 40 items passed, 493 s
   FAIL  electrical   11 of 13 items passed, 157 s
           fail slew/func/SS: 1 pins over; worst _48298_/Y 0.3427 ns (at most 0.32)
   figures: period_ns=0.8 setup_slack_ns=0.041725 hold_slack_ns=0.018509
   check_cells: 45767 standard cells, 13693 SLVT (29.9%, limit 25%)
   check_insertion: core_clk 6213 sinks, insertion 310.5 to 338.6 ps, mean 325.9 ps, window 300 to 350 ps
   margins: every class meets the setup floor of 32.8 ps
   margins: every class meets the hold floor of 14.8 ps

On extracted wires the release 1.3 RTL and flow meet 800 ps with the
release 1.3 floors in every class and both modes, by the sign-off's own
timing. The ECO stage mended the profile memory's hold (SRAM inputs +21.6 ps
at FF) and re-centred the core tree inside the window. Two faults remain.
The SLVT share stays over the specification's limit, and one
``OAI22xp33`` in the trainer's coefficient words drives its net at
342.7 ps against Liberty's 320 ps at SS, a cell that the routing stage's
downsizing took to its smallest size and that the ECO stage's slew repair
left alone.

.. list-table:: Trial routed in detail against release 1.3, both extracted
   :header-rows: 1

   * - Figure
     - Trial routed
     - Release 1.3
   * - Setup at SS, worst (sign-off)
     - +41.7 ps
     - +42.1 ps
   * - Hold at FF, worst (sign-off)
     - +18.5 ps
     - +18.5 ps
   * - Worst class setup at SS, core register to register
     - +41.7 ps
     - +42.1 ps
   * - Worst class hold at FF, core register to register
     - +18.5 ps
     - +18.5 ps
   * - SRAM inputs, setup SS and hold FF
     - +74.6 and +21.6 ps
     - +115.1 and +22.6 ps
   * - Standard cells
     - 45,767
     - 43,804
   * - SLVT cells (limit 25%)
     - **13,693 (29.9%)**
     - 6,712 (15.3%)
   * - Hold buffers, final layout
     - 1,566
     - 1,939
   * - of which on SRAM inputs
     - 848
     - 1,243
   * - core_clk insertion and skew at SS
     - 310.5 to 338.6 ps, 28.0 ps
     - 312.8 to 340.6 ps, 27.8 ps
   * - Pins over the slew limit
     - **1**
     - 0

The ECO stage added 805 of the 1,566 hold buffers, 540 of them on SRAM
inputs, so the estimate's hold tail at the SRAMs is as wide at 800 ps as at
888.9 ps. The SRAM inputs lost 40.5 ps of setup against release 1.3, close
to the 88.9 ps of period less the delay that the faster cells gained, and
still keep +74.6 ps, so setup and hold do not meet there at 800 ps either.
Power, IR drop, DRC, LVS and the function checks were not run on this
layout, which is no release and is not signed off.

What would close 800 ps
-----------------------

The estimate's known error comes from ``make estimate-error`` on release
1.3 (``scripts/compare_estimates.py``, rerun by ``make trial-report``).
Extracted minus estimated setup slack is +12.2 ps at the median and -6.5 ps
at worst, and hold -0.7 ps at the median, -3.4 ps at the 5th percentile and
-23.6 ps at worst. A layout on global routes must therefore show at least
+39.3 ps of setup (the floor and 6.5 ps), and the ECO stage mends the hold
tail on extracted wires, as in release 1.3. On the trial's cell count, the
SLVT limit allows at most 11,240 SLVT cells.

A class that already meets the floors on the estimate with that margin
needs no change. The lanes (+54.3 ps), host (+62.8 ps), recorder (+73.1 ps),
profile store (+115.8 ps) and deskew (+198.8 ps) meet it in setup, and so
does every class but core register to register in func mode. None of the
changes below is made now.

Drive FIR
   The byte product stage (edge 4) is the deepest in the block, at
   +36.1 ps over 16 to 23 cells, and it holds 7,321 SLVT cells. The spare
   latency cycle can split it. Edge 4 then multiplies each sample by the
   four 4-bit parts of each coefficient, edge 5 joins them into the byte
   products of today, edge 6 joins the bytes, the tap sums move to edges 7
   and 8, rounding to 9 and the DAC port register to 10. The latency
   becomes 10 cycles, at the limit and the same for every profile and TAPS,
   and the specification's pipeline table, the interface's edge counts and
   the bench's latency figure change with it. The profile read, staging and
   coefficient load at edges 1 to 3 stay as they are, and the boundary and
   fill pipelines grow by one stage. The cost is about 1,150 flops (144
   bits for each of the 8 sample and tap pairs), about 420 um2 as scan
   flops. The joins and sums keep +45.1 to +53.4 ps, above +39.3 ps.
Trainer
   The first stages of the update (+34.9 ps), error square (+38.8 ps),
   filter (+39.4 ps) and gain (+42.4 ps) multipliers are under or near
   +39.3 ps. At TAPS = 4 the filter, error and gain of sample n fill the 11
   cycles of its period exactly (taps issued at phases 0 to 3, accumulated
   at 3 to 6, error at 7, gain at 10). The update of sample n runs in the
   next period and writes tap k at phase k + 3, while the next filter of
   the same phase reads tap k at phase k of the period after, 8 cycles
   later. A third stage in the filter and gain multipliers lands the gain
   two phases later, and one in the update multiplier delays each write by
   one more. The update is then issued at phases 2 to 5 and writes tap k at
   phase k + 6, still 5 cycles before its next read, and the reference read
   moves two phases later with the error stage. The error square lies off
   the loop and takes a third stage with its power sum one cycle later. The
   rate stays 11 cycles per sample, and each weight accumulate stays a
   single-cycle read-modify-write (+46.8 ps, untouched). The cost is about
   400 flops, about 150 um2.
Recorder
   No change. Setup is +73.1 ps and the bank inputs +122.7 ps or more. Hold
   is +15.8 ps at the reference bank 1 data pins, inside the hold error, so
   the ECO stage will buffer it as in release 1.3.
Profile store
   No RTL change. The +4.2 ps at the write data comes from the routing
   stage's repairs after its hold repair, and the ECO stage on extracted
   wires mends it, as it mended release 1.3's +1.9 ps on the estimate. On
   the routed trial the SRAM inputs hold +21.6 ps at FF.
Deskew, lanes and host
   No change. The lanes' worst is the read gate enable from the write
   pointer synchronizer (+54.3 ps, 10 cells), and the host's the staging
   gate enables (+62.8 ps). Hold is +16.5 ps at the elastic buffer write
   data and +17.3 ps at the AHB inputs.
Clocks
   No change to the tree's structure. The spread of 33.1 ps fits the 50 ps
   window, and on the routed trial the ECO stage's pad re-centring brought
   the core tree to 310.5 to 338.6 ps (mean 325.9 ps) on extracted wires.
Floorplan
   No change. The worst paths carry 2% of wire or less, and the SRAM reads
   keep +295.6 ps. The two RTL changes add about 570 um2, which takes the
   utilization from 54.1% to about 56% on the fixed outline.

Flow
   The routed trial shows one more fault that no RTL change removes: the
   routing stage's downsizing can leave a smallest-size cell on a wire that
   detailed routing lengthens past the slew limit. The ECO stage's slew
   repair must then size it back up. Its margin of a tenth of the limit
   was enough at 888.9 ps and missed one pin at 800 ps.

With both RTL changes, the 9,650 SLVT cells that reach only the drive FIR's
byte products or the trainer's multiplier first stages should mostly no
longer need SLVT, nearly four times the 2,450 that the limit asks for. That
is an expectation from the depth, and only a new trial can measure it.

Not run, and weaknesses
-----------------------

* The trial stops at global routes, and every figure outside the section
  on the routed trial is an estimate, whose error was measured on release
  1.3 at 888.9 ps, not on this layout. The routed trial had only the
  sign-off's timing, clock and electrical checks. Power, IR drop, DRC,
  LVS, equivalence and the function checks were not run on it.
* Setup is tabulated at SS and hold at FF alone. Both corners read the
  same wire estimate, so they differ only in the cell views.
* In shift mode, 4,572 endpoints behind the clock gates are untimed in this
  timer on the estimate. The sign-off's timing check timed them on the
  routed trial only.
* The skew of the worst paths is counted before the common path credit.
* A logic cell is given a unit by the endpoints that it reaches, which is
  a guide rather than an ownership.
* ``build/synth`` now gives 39,354 cells, where release 1.3's record gives
  39,341 for its synthesis. It was rebuilt from the current checkout.
* The trainer schedule above is read from the RTL and was not simulated.
  The effect of both changes on SLVT, setup and hold is an expectation.
* The census report calls the global-route layout the final layout, in the
  census script's own words.
