r07: first routed bank
======================

The bank was built from synthesis on the frozen RTL (d034095, ``LINES`` = 30)
with ``make final-sb_bank views-sb_bank THREADS=8``.

Routing first stopped at the register file pins:

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net
     u_bank_data.g_data\[2\].u_sram.read_data\[48\] in worker of routeBox ...

An M5 track crossed the pin edge of register files 2 and 3. The floorplan
now steps each macro east until no M5 track does. Routing then stalled at
about 4,600 markers, all at the register file pins (M5 end-of-line keep-out
1,092, M4 spacing 874, M4 rect-only 856, M4 end-of-line 696). The macro row
stood 12 nm off the M4 grid, so every M4 track ran along the pins' lower
edges instead of their centres. The floorplan now puts the macro origin on a
multiple of 48 nm (row at 8.64 um).

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - utilization
     - setup WNS / TNS at SS
     - hold SS / FF
   * - synthesis
     - 24,085 (4,357 scan flops)
     -
     -
     -
   * - clock
     - 26,306
     - 55.3%
     - -0.4 ps / 0
     - +4.5 ps / not reported
   * - global route, before repair
     - 26,862
     - 55.8%
     - -66.7 ps / -14.06 ns
     - -1.7 ps / -49.8 ps
   * - global route, after repair
     - 27,227 (931 SLVT, 3.4%)
     - 56.1%
     - -29.3 ps / -0.60 ns
     - +5.3 ps / +5.0 ps

Global routing had no overflow (M2 to M4 53% used, M5 29%). Repair at global
route added 312 hold buffers and made 1,073 resizes, 813 of them Vt swaps. The
worst setup paths start at the conflict table's armed bits and the lane tap's
scope and source registers.

Detailed routing went from 9,541 markers to 1,575, 111, 71 and 2, and then
held one or two markers from the 6th to the 57th iteration. It ended with one
short between ``u_bank_data.g_data[0].u_sram.read_data[57]`` and register file
0's M4 obstruction. The route stage now stops the search at 20 iterations and
then unroutes and routes again the nets at any marker left. That pass was run
as a scratch step on the failed database (the same commands as the stage),
and it left 0 markers after five iterations.
