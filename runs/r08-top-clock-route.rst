r08: top clock trees and first detailed route
=============================================

The top was taken through its clock and route stages on the bank's views
from the bank's clock stage (the routed bank's views did not exist yet), at
4 threads up to the clock stage and 8 for routing.

.. image:: images/sortie_sb_route.png
   :width: 1000

Clock trees
-----------

The banks' clock pins are taken off both clocks before the tree builder
balances the top's own registers. A hand-built H-tree on each side then
feeds the eight ``core_clk`` pins, with its branch buffers in the channels,
and the ring clock gets one in the south band. The top's registers are
balanced against the banks' mean register arrival from the views' insertion
files (``build/sortie_sb/clock_pins.rpt``).

.. list-table::
   :header-rows: 1

   * - figure (plan review finding 12)
     - SS
     - FF
   * - skew at the eight ``core_clk`` pins
     - 2.0 ps
     - 1.8 ps
   * - insertion at the eight ``core_clk`` pins
     - 228.5 ps
     - 155.4 ps
   * - top registers minus bank registers, core clock
     - +10.6 ps
     - -31.6 ps
   * - skew at the eight ``ring_clk`` pins
     - 0.9 ps
     - 1.1 ps
   * - top registers minus bank registers, ring clock
     - +8.0 ps
     - -15.3 ps

The top registers arrive later than the banks' at SS and earlier at FF,
because the bank's tree scales less between corners than the top's buffers
and wires. This 42 ps swing between corners is the main hold risk across the
boundary, and only flat timing shows it.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - utilization
     - setup WNS at SS
     - hold SS / FF
   * - place
     - 31,703
     - 74.9%
     - +66 ps (ideal clocks)
     -
   * - clock
     - 37,320
     - 75.4%
     - +0.1 ps
     - +14.2 / +5.1 ps
   * - global route and repair
     - 37,414
     - 75.4%
     - +16.5 ps, TNS 0
     - not reported / +1.1 ps
   * - 4 detailed route iterations, extracted
     - 37,414
     - 75.4%
     - -40.2 ps, TNS -0.32 ns
     - -69.3 / -45.3 ps

Left to themselves, all lane bits ran in a 30 um band across the banks, and
global routing overflowed by 222k. Each lane bit now has its own height,
with a repeater at the centre's edge and one in each channel, out of the M8
strap bands, which took the overflow to about 23k. FastRoute's detours then
left the lanes to bank 0 200 ps short, and CUGR gave +16.5 ps. The clock
stage added 1,015 levelling buffers and 3,396 hold buffers, most on input
ports whose minimum input delay is 0.

Detailed routing went from 18,875 markers to 9,728, 9,745 and 7,575 in four
iterations of 11 to 15 minutes (shorts, end-of-line keep-out, spacing and
cut spacing on M2 to M7), so it was stopped there. The extracted timing of
that database is not a sign-off figure.

Not run: a clean detailed route, the GDS merge with the bank's GDS, static
IR drop, the full ``signoff`` run, flat timing on final files, and the
budgets in the eight contexts on final files. The top must be built again
from its floorplan on the routed bank's views.
