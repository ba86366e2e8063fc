r23: the top's grid for the sign-off IR figure (trial on r18's routed top)
===========================================================================

The top's static IR limit is now 2.5% a rail (17.5 mV), and run r18 read
2.65% on VDD and 2.11% on VSS in the sign-off command. Its ir check draws
each bank's whole current at one node tied to the middle of every M5
supply pin of the bank (y = 77.49 um), so the drop at a bank is the drop of
13 parallel paths from that height: along the 0.12 um pin (3.9 ohm/um) to
the nearest stacks, up a stack of 8 cuts (about 3.5 ohm), and through the
M8 and M9 straps to the bump pads. Run r14 split r18's grid figure into
7.6 mV on the pins, 4.4 mV in the stacks and 6.6 mV in the grid (VDD at
``u_bank1``); VSS had its 0.64 um strap centred on that height and read
1.5, 7.3 and 6.0 mV at ``u_bank6``.

This trial rebuilt the grid on r18's routed top: the database's VDD and VSS
wires and pins were removed and the grid script run again on it, which
gives back r18's grid wire for wire with the scripts of r18. The ir check
then ran on each rebuilt database with r18's netlist and the bank views of
r17, at 3 threads:

.. code-block:: text

   signoff run signoff/sortie_sb.toml --only ir -D build=build/c2 \
     -D bank_views=build/sb_bank/views --out build/so-ir-2 -j 3

Changes tried
-------------

The variants were first compared in OpenROAD's ``analyze_power_grid`` on
the same database, with each bank at 23.4 mW and the top's cells at the
power that r18's sign-off gave them, which reads r18's grid exactly as the
ir check does. Worst node per rail, in mV:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - r18 (VSS strap of 0.64 um on the mid-height, VDD straps 1.64 um
       above and below it)
     - 18.53 (``u_bank1``)
     - 14.78 (``u_bank6``)
   * - bump rails alternating along each column as well (checkerboard)
     - 17.50
     - 13.72
   * - bump columns 28.57 um apart in place of 40 um
     - 17.80 (inner banks 16.46)
     - 13.92
   * - VDD strap on the mid-height, VSS straps beside it
     - 16.42
     - 17.44
   * - bank row of 2 um straps at a 3 um pitch, the mid-height in a gap
       between a VDD and a VSS strap, one stack a crossing
     - 20.80
     - 19.75
   * - the same with three stacks on each bank pin under the two straps
       next to the mid-height
     - 15.51
     - 14.14
   * - three stacks under the four straps next to the mid-height, VDD below
     - 14.89
     - 13.68
   * - the same with VSS below and VDD above (adopted)
     - 13.69
     - 15.22

With M8 at a hundredth of its resistance r18's grid read 13.0 mV on VDD,
with M9 so 15.0 mV and with V8 so 17.9 mV. Bump pitch and rail order alone
gain 1 to 2 mV, and a 28.57 um pitch would put 16 um pads 12.6 um apart.
Wide straps alone put the nearest stack 1.5 um along the pin from the
mid-height and lose 2 to 5 mV. The adopted grid takes the 2 um straps at the
1 um spacing of long M8 straps, as wide as M8 allows, and puts two more
stacks beside pdngen's, 0.68 um above and below, on every bank pin under
the two straps of each rail nearest the mid-height, so each rail has a
stack 0.82 um from it. Either order of the two straps reads 15.2 mV in the
sign-off command, on the rail whose strap lies below the mid-height, since
the solver's nodes on a stack lie 0.27 um below its centre; the grid puts
VSS below.

Sign-off figures
----------------

.. code-block:: text

   r18 grid (build/so-ir-0)
           fail drop/VDD: 2.6496 % (at most 2.5), 18.5 mV at u_bank1 (122.532, 77.49)
           (drop/VSS 2.11 %, 14.8 mV at u_bank6, passes)
   VDD below (build/so-ir-1)
   PASS  ir           2 of 2 items passed, 882 s
           drop/VDD 2.1646 % (at most 2.5), 15.2 mV at u_bank1 (122.532, 77.49)
           drop/VSS 1.9606 % (at most 2.5), 13.7 mV at u_bank6 (626.196, 77.49)
   adopted, VSS below (build/so-ir-2)
   PASS  ir           2 of 2 items passed, 844 s
           drop/VDD 1.9547 % (at most 2.5), 13.7 mV at u_bank1 (122.532, 77.49)
           drop/VSS 2.1697 % (at most 2.5), 15.2 mV at u_bank6 (626.196, 77.49)

The two ir rows were taken off ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - figure
     - r18 grid
     - this grid
   * - sign-off ir, VDD
     - 2.65% (18.5 mV)
     - 1.95% (13.7 mV)
   * - sign-off ir, VSS
     - 2.11% (14.8 mV)
     - 2.17% (15.2 mV)
   * - ``make check-ir-spread``, VDD
     - 1.04% (7.27 mV)
     - 1.06% (7.39 mV)
   * - ``make check-ir-spread``, VSS
     - 1.00% (7.00 mV)
     - 0.99% (6.96 mV)
   * - M8 straps over the bank row
     - 43 of 1.8 um and 3 of 0.64 um
     - 46 of 2 um
   * - M6 tracks of a bank blocked by stacks
     - 500 of 2,219
     - 585 of 2,219
   * - M7 tracks of a bank blocked by stacks
     - 52 of 1,102
     - 52 of 1,102

Flow and layout checks
----------------------

The flow built the top again from synthesis to its clock stage with the
grid script of this trial, ``make clock-sortie_sb THREADS=3`` on the bank
views of r17, and with r18's scripts at the same thread count as a control
(floorplan and placement). The floorplan log reads ``Added 832 stacks
beside the banks' mid-height`` and both nets pass ``check_power_grid``.

.. list-table::
   :header-rows: 1

   * - stage
     - r18's scripts, 3 threads
     - this grid, 3 threads
   * - place
     - 30,376 cells, +86.0 ps at SS (ideal clocks), as r18
     - 30,279 cells, +58.8 ps (``u_dispatch.dispatch_count[1][29]``, as in
       the control)
   * - clock
     - r18: 36,297 cells, +32.0 ps, hold +5.0 / +5.0 ps
     - 36,242 cells, +32.6 ps, hold +5.0 / +4.8 ps at SS / FF

The lane heights come from the M6 pads of the stacks (``place.tcl``), so
the placement changed with the grid; the built tree closes as in r18.
``make check-ir-spread`` on the rebuilt r18 database reads at most 3.92 mV
on a bank's VDD pins and 4.48 mV on its VSS pins (r18: 3.96 and 4.64 mV).

The kit's KLayout deck ran on the metal and via layers (M4 to M9) of
windows of the floorplan's GDS, with the bank's own GDS, and of the same
windows of r18's floorplan: a bank's mid-height, a channel, the south band,
the center's middle, the north pins and both ends of the strip. Inside the
windows the new grid shows only the classes that r18's shows there and that
stock blocks break too (``V4.M5.AUX.2``, ``V5.M6.AUX.2``, ``V7.M8.AUX.2``,
``M4.S.5``, ``M5.S.5``); the rest lie on the windows' edges, in both.
Without pdngen's M6 fill the copied stacks had broken ``M6.AUX.3`` (M6 may
not bend), so the copies take it too.

What was not run
----------------

* The top was not routed or signed off with this grid. The IR figures are
  on r18's routed database with its grid rebuilt, so the signal wires cross
  the new stacks; the ir check reads only the supply nets. The deck ran on
  windows of the floorplan, not on a routed GDS.
* The router's own check of the supply wires (``routing``) was not run.
