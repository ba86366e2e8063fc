=============================
Sortie-SB integration notes
=============================

Sortie-SB is a strip of about 712 x 146 um that sits between the GPU crossbar
to the north and the row of eight L2 slices to the south, one block per HBM3E
memory partition. Its eight banks stand in one row, four on each side of the
center, and each bank lies directly above the L2 slice that it drains to.
The request and response ports face the crossbar at the middle of the north
edge, each drain port faces its L2 slice on the south edge, and the register
ring enters at the west end and leaves at the east end. The ports and their
protocols are given in the Sortie-SB interface specification, and the
floorplan in the Sortie-SB specification, section Floorplan.

Outline
=======

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Outline
     - about 712 x 146 um (712.008 x 146.07 um on the track and row grid),
       fixed at RTL freeze
   * - Center line
     - x = 356 um
   * - Banks 0 to 3
     - R0, lower left corners at x = 6, 84, 162 and 240 um, y = 6 um
   * - Banks 4 to 7
     - MY, lower left corners at x = 406, 484, 562 and 640 um, y = 6 um
   * - Signal layers
     - M1 to M7. The banks use M1 to M5.
   * - Power layers
     - M8 and M9

North edge
==========

The north edge carries the request and response ports and ``core_clk`` and
``core_rst_n``, 1,300 pins, centered on the strip in the crossbar's order.
``core_clk`` is on the M7 track nearest the center line. West of it, from the
clock outward, lie ``core_rst_n``, then response port 0 and request port 0.
East of it lie request port 1 and then response port 1. Read from west to
east, the order is therefore ``req0``, ``rsp0``, ``core_rst_n``,
``core_clk``, ``req1``, ``rsp1``.

Within a port the fields follow the interface tables, and every bus is in bit
order with bit 0 at its west end.

.. list-table:: Field order of each port, west to east
   :header-rows: 1
   :widths: 20 80

   * - Port
     - Fields
   * - ``reqP``
     - ``valid``, ``kind``, ``addr[39:0]``, ``data[255:0]``, ``mask[31:0]``,
       ``source[3:0]``, ``scope[1:0]``, ``credit``
   * - ``rspP``
     - ``valid``, ``kind``, ``source[3:0]``, ``data[255:0]``, ``mask[31:0]``,
       ``fence_done[15:0]``, ``credit``

The pins use every second M5 track (96 nm) and every second M7 track
(128 nm), so the two layers interleave and each pin keeps a free track beside
it for its via. That gives about 10.4 + 7.8 = 18 pins a micron, so the 1,300
pins take about 72 um, within the 100 um center. This span is an estimate,
and the floorplan report of the top gives the placed one.

South edge
==========

Each drain port lies on the south edge under its own bank, on M5, each pin on
the track nearest the bank's own drain pin. Under banks 0 to 3 the fields run
from west to east in the order ``valid``, ``ready``, ``addr[34:0]``,
``data[255:0]``, ``mask[31:0]``, each bus from bit 0. Banks 4 to 7 are
mirrored, so under them the same order runs from east to west, with bit 0 of
each bus at its east end. An L2 slice under banks 4 to 7 should be mirrored in
the same way, or its routing must cross the bus over.

.. list-table:: Drain port positions
   :header-rows: 1
   :widths: 20 30 50

   * - Port
     - x range (um)
     - Bit order
   * - ``drain0_*``
     - 6 to 72
     - west to east
   * - ``drain1_*``
     - 84 to 150
     - west to east
   * - ``drain2_*``
     - 162 to 228
     - west to east
   * - ``drain3_*``
     - 240 to 306
     - west to east
   * - ``drain4_*``
     - 406 to 472
     - east to west
   * - ``drain5_*``
     - 484 to 550
     - east to west
   * - ``drain6_*``
     - 562 to 628
     - east to west
   * - ``drain7_*``
     - 640 to 706
     - east to west

West and east edges
===================

The short edges carry the ring, the ring clock and reset, and scan. The pins
are on M4, 96 nm apart, from about 1 um above the south edge, beside the
south band where the ring clock runs.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Pins, from south to north
   * - West
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_write``,
       ``ring_in_node[3:0]``, ``ring_in_addr[7:0]``, ``ring_in_data[31:0]``,
       ``scan_in[7:0]``, ``scan_en``, ``test_mode``
   * - East
     - ``ring_out_valid``, ``ring_out_write``, ``ring_out_node[3:0]``,
       ``ring_out_addr[7:0]``, ``ring_out_data[31:0]``, ``scan_out[7:0]``

Blocks on one ring can be chained by joining one block's east ring pins to
the next block's west ring pins. A packet takes 9 ``ring_clk`` cycles through
each block.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Pin
     - Edge
     - What you provide
   * - ``core_clk``
     - north, center
     - 1.0 GHz in function, 100 MHz in scan shift. The block balances its own
       tree to the eight banks.
   * - ``core_rst_n``
     - north, beside the clock
     - Active low, asserted asynchronously, at least 40 ns low with both
       clocks running.
   * - ``ring_clk``
     - west
     - 100 MHz, asynchronous to ``core_clk``. It must run whenever either
       reset is applied.
   * - ``ring_rst_n``
     - west
     - Active low, asserted asynchronously, at least 40 ns low with both
       clocks running.

What you must provide
=====================

The block ties its own straps. Each bank's ``bank_id`` is tied inside the top,
and so are the inputs of the outer banks' response, count-zero and hold
chains. You tie nothing else except the test pins.

Crossbar
   Your credit logic must be reset with ``core_rst_n`` and must be counting
   request credits before the block's reset is released. You start with no
   request credits and receive 6 a port, one a cycle, the first sampled at
   the fourth ``core_clk`` edge after ``core_rst_n`` rises (the fifth when
   the rise falls in the setup window of the block's reset synchronizer).
   You send response credits only after you have received the first request
   credit of that port, at least 12 and at most 32 a port, and you take every
   response in the cycle it is driven. A turnaround of 2 cycles or less keeps
   each port at full rate.

L2 slices
   Each slice takes one sector a cycle over valid/ready and writes only the
   bytes whose mask bit is set. A bank offers one sector a cycle, across the
   end of one line and the start of the next, so a slice that keeps ready high
   receives up to 32 GB/s. A line with a single valid sector is followed by one
   idle cycle. The slice must accept a transfer with an all-zero mask and the
   same sector more than once. On a core reset it forgets a transfer that was
   offered and not taken.

Register ring
   You send packets only from the fourth ``ring_clk`` edge after
   ``ring_rst_n`` rises. Hold ``ring_in_valid`` low when you send nothing.

Test
   Tie ``scan_en`` and ``test_mode`` low for functional operation, or drive
   them from the test controller. In shift mode both are 1 and both clocks
   run at 100 MHz. The 8 chains run from ``scan_in[i]`` to ``scan_out[i]``.
   Chains 0 to 2 and 4 to 6 hold about 5,900 flops each and stay on
   ``core_clk``. Chain 3 holds about 4,600 and chain 7 about 4,500, and each
   of them changes once between ``ring_clk`` and ``core_clk`` flops.

Power
   VDD and VSS come in at 16 um square bump pads on M9, three to a column,
   on the strip's mid-height and 40 um above and below it (y = 36.815,
   76.815 and 116.815 um on the 748.536 x 153.630 um strip). The columns
   alternate at a 40 um pitch, symmetric about the center line with a VDD
   column 20 um east of it, and an end column of the other rail stands as
   near each edge as its six straps fit. On the 748.536 um strip the VDD
   columns stand at x = 11.411 and 74.268 + 80 *i* um, and the VSS columns
   at x = 34.268 + 80 *i* and 737.125 um (*i* = 0 to 8), 30 pads of each
   rail. ``scripts/bump_points.py`` gives the columns and the feed points
   for the built strip. The six M9 straps under each pad are all of the
   pad's rail, and the static IR analysis feeds the grid on them under each
   pad. The block's share of the 3% static IR-drop limit is 0.5% inside
   each bank and 2.5% at the top, with 3 mW for each of the 40 SRAM macros.

Hand-off views
==============

``make handoff`` builds the views below from a clean checkout and the
installed tools.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Content
   * - GDS
     - The top with the eight placed banks, for the chip's layout.
   * - LEF
     - The abstract of the top, and of ``sb_bank`` with its pins and
       blockages.
   * - Liberty
     - Timing models of the top and of ``sb_bank`` at the SS and FF corners,
       with the partition budgets of the specification.
   * - Netlist
     - Verilog netlists of the top and of ``sb_bank`` after routing and scan
       stitching.
   * - SPEF
     - Extracted parasitics of both levels.
   * - SDC
     - The constraints of both levels in the ``func`` and ``shift`` modes,
       with the port budgets.

The block is not signed off yet. Its throughput and latency targets are
measured in RTL simulation only (the Sortie-SB specification, section
Verification).
