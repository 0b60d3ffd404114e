Choice of TAPS
==============

The FIR length per phase is chosen from the placed cell count, so that the
count with scan, repair and tree buffers comes nearest the planned 50,000
cells. Both lengths were taken from the current RTL through synthesis, the
floorplan at 53% and placement with repair (``make place TAPS=3`` in its own
build folder and ``make place TAPS=4``). TAPS = 2 was not run on the final
RTL: an earlier run with simplified lane units gave 31,285 placed cells,
which is further from 50,000 than either length below.

.. list-table::
   :header-rows: 1

   * - TAPS
     - Synthesized cells
     - Registers
     - Placed cells
     - Placed WNS at SS
     - Core area
   * - 3
     - 35,188
     - 5,747
     - 37,644
     - +54.9 ps
     - 24,508 um2
   * - 4
     - 43,302
     - 6,575
     - 45,665
     - +31.7 ps
     - 26,572 um2

Placed cells leave out taps and the 13 SRAMs. The clock trees and hold
repair add about 2,300 cells at TAPS = 4 (the routed design of the first
full pass), which brings it to about 48,000. TAPS = 4 is therefore chosen,
and the outline is fixed from its netlist: a core of 218.7 x 121.5 um
(1.8:1) inside a die of 223.02 x 125.82 um, at 53.0% utilization.

Each added tap costs about 8,000 cells, most of them in the eight 12x16
multipliers of the drive FIR, and about 23 ps of placed slack.
