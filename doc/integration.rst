=============================
Sortie-SB integration notes
=============================

Sortie-SB is a strip of 764.664 x 157.680 um that sits between the GPU
crossbar to the north and the row of eight L2 slices to the south, one block
per HBM3E memory partition. Its eight banks are instances of one hardened
partition, ``sb_bank``, and stand in one row, four on each side of the top's
center, each directly above the L2 slice that it drains to. The request and
response ports face the crossbar at the middle of the north edge, each drain
port faces its L2 slice on the south edge, and the register ring enters at the
west end and leaves at the east end. The ports and their protocols are given
in the Sortie-SB interface specification, and the floorplan, clock trees and
power grid in the Sortie-SB specification, sections Floorplan, Clock
distribution and Power.

The first part of these notes is for you if you place the block in the chip.
The second is for you if you integrate or re-time the ``sb_bank`` abstract.
Each figure names the run that made it. Run r28, the release 1.0 build,
built both levels from an empty build folder at commit 9781ddd. It
repeated run r24's floorplans and placements and the bank's abstract and
timing views byte for byte, so the tables that name run r24 hold for the
release; the clock latency and the budget margins come from run r28 itself.
Figures that rest on the bank's
abstract or on the register file's typical-only model are marked as
estimates.

Release 1.1 changes only the bank's CONTROL register, which stores a
watermark above 25 as 25 (the interface specification, section Bank
CONTROL). The change is an ECO on release 1.0's routed bank (run r35):
nine cells of saturation, then the removal of the three registers of the
watermark's bit 5, which no stored value sets, with their loads on three
tie cells. Bank chain 1 is one flop shorter, and now inverts, and chain 3
is two flops shorter. The bank's abstract is byte for byte release 1.0's, so its
outline, pins and blockages are the same, and the top's layout is release
1.0's. In the bank's timing models at SS the setup arcs of
``ring_in_data[0]`` to ``[5]`` grow by up to 126 ps, through the new
cells, and those of ``ring_in_addr[0]`` to ``[7]`` shrink by up to 18 ps,
with the removed registers, against the ring's 10 ns period. Every other
value moves by less than 3 ps, from the wires that the ECO's router
touched up, and the clock latency files are unchanged. Flat timing and the budgets in all eight contexts pass with the
edited bank (least margin +4.3 ps, against +4.2 ps in release 1.0), so the
figures of these notes hold for release 1.1.

Placing the block
=================

Outline
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Die
     - 764.664 x 157.680 um (120,572 um\ :sup:`2`, 4.85:1), fixed at RTL
       freeze
   * - Core rows
     - 582 rows of 270 nm from y = 0.270 to 157.410 um, so one row height
       at each long edge holds no cells
   * - South band
     - y = 0 to 6.480 um, the drain port buffers and the ring clock
   * - Bank row
     - y = 6.480 to 152.550 um, banks of 72.600 x 146.070 um
   * - North band
     - y = 152.550 to 157.680 um, the port pins and their buffers and the
       core clock's trunks
   * - West and east margins
     - 6 um each, the ring and scan pins
   * - Channels between banks
     - 11.976 um
   * - Center
     - x = 332.328 to 432.336 um (100.008 um), center line at
       x = 382.332 um
   * - Routing layers
     - M2 to M7 at the top, M1 to M5 inside each bank
   * - Power layers
     - M8 and M9, power only

Run r24's floorplan report gives the die, the core rows and the bank
positions, which the drain port table lists. The floorplan derives the strip
from the bank's abstract and stops if a bank pin falls off the top's tracks
or the north pins leave the center.

Pins
----

Every pin is 0.4 um long from the die edge. Pins on M4 and M5 are 24 nm wide,
and pins on M7 32 nm. The positions below are pin centers read from run
r24's floorplan database, 4,012 signal pins in all.

.. list-table:: Pins by edge (run r24)
   :header-rows: 1
   :widths: 12 16 72

   * - Edge
     - Pins
     - Placement
   * - North
     - 1,300
     - Request and response ports, ``core_rst_n`` and ``core_clk``, from
       x = 338.268 to 426.384 um on M5 (611) and M7 (689)
   * - South
     - 2,600
     - The eight drain ports, 325 pins each, on M5 under their banks
   * - West
     - 58
     - Ring input, ring clock and reset, scan inputs and test controls, on
       M4 from y = 1.012 to 6.484 um
   * - East
     - 54
     - Ring output and scan outputs, on M4 from y = 1.012 to 6.100 um

North edge
   The north pins take every third M5 track (x = 0.012 + 0.144 *k* um) and
   every second M7 track (x = 0.016 + 0.128 *k* um), merged into one row of
   slots in x order, about 14.8 pins a micron. ``core_clk`` is on the M7
   track nearest the center line. The other pins fill the slots outward
   from it, ``core_rst_n`` and port 0 to the west and port 1 to the east.

   .. list-table::
      :header-rows: 1
      :widths: 22 14 64

      * - Pins
        - Count
        - x (um)
      * - ``req0_*``
        - 338
        - 338.268 to 361.104
      * - ``rsp0_*``
        - 311
        - 361.164 to 382.188
      * - ``core_rst_n``
        - 1
        - 382.224, M7
      * - ``core_clk``
        - 1
        - 382.352, M7
      * - ``req1_*``
        - 338
        - 382.476 to 405.264
      * - ``rsp1_*``
        - 311
        - 405.372 to 426.384

   Within a port the fields run west to east in the order below, and every
   bus is in bit order with bit 0 at its west end.

   .. list-table::
      :header-rows: 1
      :widths: 16 84

      * - Port
        - Fields, west to east
      * - ``reqP``
        - ``valid``, ``kind[1:0]``, ``addr[39:0]``, ``data[255:0]``,
          ``mask[31:0]``, ``source[3:0]``, ``scope[1:0]``, ``credit``
      * - ``rspP``
        - ``valid``, ``kind``, ``source[3:0]``, ``data[255:0]``,
          ``mask[31:0]``, ``fence_done[15:0]``, ``credit``

South edge
   Each drain pin stands on the M5 track under the bank's own drain pin, so
   its wire to the bank is 6.48 um long. The bank places its drain pins in
   the order below, counted from the bank's outer edge, which is its west
   edge for banks 0 to 3 and its east edge for the mirrored banks 4 to 7.
   Under banks 4 to 7 the same order therefore runs from east to west. An
   L2 slice under banks 4 to 7 should be mirrored in the same way, or its
   routing must cross the bus over.

   .. list-table:: Drain pins from the bank's outer edge
      :header-rows: 1
      :widths: 60 40

      * - Pins
        - Distance (um)
      * - ``data[127:0]`` and ``mask[15:0]``, byte 0 first, each byte
          followed by its mask bit
        - 1.068 to 27.084
      * - ``valid``, ``ready``
        - 27.276, 27.468
      * - ``addr[34:17]``, bit 34 first
        - 27.612 to 30.732
      * - none (the bank's ring and scan pins stand above this gap)
        - 30.8 to 41.8
      * - ``addr[16:0]``, bit 16 first
        - 41.868 to 44.796
      * - ``data[255:128]`` and ``mask[31:16]``, byte 16 first, each byte
          followed by its mask bit
        - 45.660 to 71.532

   .. list-table:: Drain ports (run r24)
      :header-rows: 1
      :widths: 16 14 14 18 38

      * - Port
        - Bank
        - Orientation
        - Bank x (um)
        - Pins x (um)
      * - ``drain0_*``
        - ``u_bank0``
        - R0
        - 6.000
        - 7.068 to 77.532
      * - ``drain1_*``
        - ``u_bank1``
        - R0
        - 90.576
        - 91.644 to 162.108
      * - ``drain2_*``
        - ``u_bank2``
        - R0
        - 175.152
        - 176.220 to 246.684
      * - ``drain3_*``
        - ``u_bank3``
        - R0
        - 259.728
        - 260.796 to 331.260
      * - ``drain4_*``
        - ``u_bank4``
        - MY
        - 432.336
        - 433.404 to 503.868
      * - ``drain5_*``
        - ``u_bank5``
        - MY
        - 516.912
        - 517.980 to 588.444
      * - ``drain6_*``
        - ``u_bank6``
        - MY
        - 601.488
        - 602.556 to 673.020
      * - ``drain7_*``
        - ``u_bank7``
        - MY
        - 686.064
        - 687.132 to 757.596

West and east edges
   The pins stand on M4 every 96 nm from y = 1.012 um, beside the south band
   where the ring clock runs.

   .. list-table::
      :header-rows: 1
      :widths: 12 88

      * - Edge
        - Pins, from south to north
      * - West
        - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_write``,
          ``ring_in_node[3:0]``, ``ring_in_addr[7:0]``,
          ``ring_in_data[31:0]``, ``scan_in[7:0]``, ``scan_en``,
          ``test_mode``
      * - East
        - ``ring_out_valid``, ``ring_out_write``, ``ring_out_node[3:0]``,
          ``ring_out_addr[7:0]``, ``ring_out_data[31:0]``, ``scan_out[7:0]``

   You can chain blocks on one ring by joining one block's east ring pins to
   the next block's west ring pins. A packet takes 9 ``ring_clk`` cycles
   through each block.

Power
-----

The block's ``VDD`` and ``VSS`` pins are its M9 straps, 132 of ``VDD`` and
134 of ``VSS`` in run r24's floorplan, 1.8 um wide and the full height of
the core, at a step of 2.857 um (40 / 14) from x = 3.761 um. Power enters at 16 um square bump pads on M9, three to a
column, at y = 38.840, 78.840 and 118.840 um, which is the strip's
mid-height and 40 um above and below it. Each pad sits on six M9 straps of
its own rail.

.. list-table:: Bump columns (``scripts/bump_points.py --die 764.664 157.680 --columns``)
   :header-rows: 1
   :widths: 10 60 15 15

   * - Rail
     - Column centers (x, um)
     - Columns
     - Pads
   * - VDD
     - 10.903, and 82.332 + 80 *i* for *i* = 0 to 8
     - 10
     - 30
   * - VSS
     - 42.332 + 80 *i* for *i* = 0 to 8, and 753.761
     - 10
     - 30

The main columns stand 40 um apart, symmetric about the center line with a
VDD column 20 um east of it. The end columns stand 11 M9 strap steps
(31.429 um) beyond the outer main columns, so that banks 0 and 7 also have
pads of both rails over both halves. The script places the columns from the
die size, and the grid script and the top's sign-off configuration take them
from it. The configuration's ``[power]`` table feeds each pad on its six
straps at 8 points 1.8 um apart, 360 pad straps in all, and
``make check-bump-points`` compares its lists with the script's for the
built floorplan.

The static IR-drop limit of 3% a rail is shared out as 0.5% inside each bank
and 2.5% at the top, because the drops of the two levels add. The analysis
assumes 3 mW for each of the 40 SRAM macros and counts each bank at 23.4 mW.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Pin
     - Place
     - What you provide
   * - ``core_clk``
     - north, x = 382.352 um, M7
     - 1.0 GHz in function, 100 MHz in scan shift. The block balances its
       own H-tree to the eight banks and clocks its own registers at the
       banks' mean register arrival.
   * - ``ring_clk``
     - west, y = 1.012 um, M4
     - 100 MHz, asynchronous to ``core_clk``. It must run whenever either
       reset is applied, and may stop otherwise (interface specification,
       Clocks, resets, scan and test).
   * - ``core_rst_n``
     - north, x = 382.224 um, M7
     - Active low, asserted asynchronously, at least 40 ns low with both
       clocks running.
   * - ``ring_rst_n``
     - west, y = 1.108 um, M4
     - Active low, asserted asynchronously, at least 40 ns low with both
       clocks running.

The two clocks are asynchronous in function. Every path between them is a
handshake on held data, bounded to one ``core_clk`` period with no hold
check. In function each reset is bounded to 1 ns at its synchronizers and
has no hold check, since the block releases it through its own
synchronizers. In shift mode both clocks run at 10 ns and the paths between
them are timed as synchronous.

The port budgets count from the mean clock arrival at the block's registers,
with 30 ps setup and 8 ps hold uncertainty and 5% OCV (10% on the register
files, whose only view is typical). Every input is driven by a
``BUFx2_ASAP7_75t_R`` in the constraints.

.. list-table:: Port timing at the top pins
   :header-rows: 1
   :widths: 36 20 18 26

   * - Ports
     - Input and output delay (min, max)
     - Clock
     - Output load
   * - Request and response, func
     - 0, 500 ps
     - ``core_clk``
     - 10 fF
   * - Drain, func
     - 0, 350 ps
     - ``core_clk``
     - 5 fF
   * - Ring, func and shift
     - 0, 4 ns
     - ``ring_clk``
     - 10 fF
   * - Scan, func
     - bounded at 4 ns
     - none
     - 10 fF
   * - Every ``core_clk`` port, shift
     - 0, 4 ns
     - ``core_clk`` at 10 ns
     - 10 fF

The latency from each clock pin to the registers, which you need to balance
the block into the chip's tree, was read in run r28's final timing
(``clock_pins_func.rpt``). It rests on the bank's timing views, so it is an
estimate.

.. list-table:: Clock latency from the top pin (run r28, estimate)
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - SS
     - FF
   * - ``core_clk`` at the eight bank pins
     - 253.3 to 261.9 ps
     - 158.6 to 163.8 ps
   * - ``core_clk``, mean at the banks' registers
     - 496.1 ps
     - 308.8 ps
   * - ``core_clk``, mean at the top's registers
     - 496.8 ps
     - 308.2 ps
   * - ``ring_clk`` at the eight bank pins
     - 461.6 to 478.8 ps
     - 298.5 to 312.4 ps
   * - ``ring_clk``, mean at the banks' registers
     - 524.2 ps
     - 340.3 ps
   * - ``ring_clk``, mean at the top's registers
     - 518.2 ps
     - 341.5 ps

What you must provide
---------------------

The block ties its own straps. Each bank's ``bank_id`` is tied inside the
top, and so are the inputs of the outer banks' response, count-zero and hold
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
   Chains 0 to 2 and 4 to 6 hold about 5,700 flops each and stay on
   ``core_clk``. Chain 3 holds about 4,600 and chain 7 about 4,500, and each
   of them changes once between ``ring_clk`` and ``core_clk`` flops.

Integrating the bank partition
==============================

Outline
-------

``sb_bank`` is 72.600 x 146.070 um, with its core of 70.416 x 143.910 um at
1.080 um from each edge. Its five register files stand in a row from
y = 8.640 to 42.240 um in run r24's floorplan. It routes signals on M2 to
M5, and its abstract blocks M1 to M5 over the whole outline, so the top
crosses it on M6 and M7 alone. The width is 24 nm past a multiple of 96 nm,
so that MY keeps every M5 pin on track. Place the bank with R0 or MY only,
with its origin on a 48 nm grid across and a 2,160 nm grid up, and every pin
stays on the top's tracks.

Pins
----

.. list-table:: Bank pins by edge (run r24's abstract)
   :header-rows: 1
   :widths: 10 10 80

   * - Edge
     - Pins
     - Placement
   * - North
     - 666
     - M5. ``lane0_*`` and ``lane1_*`` (332 each), each data and mask bit of
       lane 0 beside the same bit of lane 1. Bytes 0 to 15 with their mask
       bits run from x = 1.068 um, the lane control fields and
       ``lane0_tag`` and ``lane1_tag`` stand about the center, and bytes 16
       to 31 end at 71.532 um. ``core_rst_n`` is at x = 36.156 um and
       ``core_clk`` at 36.300 um, the center.
   * - South
     - 432
     - M5. The drain port as listed for the top's south edge. Between its
       two address groups stand ``ring_clk`` at the center
       (x = 36.300 um) and the ring and scan pins in pairs symmetric about
       it from x = 31.404 to 41.196 um, each input at the mirror place of
       its output (``scan_en`` with ``test_mode``). ``ring_rst_n`` and
       ``bank_id[2:0]`` stand from x = 44.940 to 45.516 um.
   * - West
     - 634
     - M4 and M2 in turn, from y = 144.972 down to 45.405 um, above the
       register files: ``hold_in[7:0]``, ``zero_in[47:0]``, then the two
       response lanes bit by bit, ``rsp_in0_*`` on M4 and ``rsp_in1_*``
       on M2.
   * - East
     - 634
     - The chain outputs, each at the same height as its input, so a chain
       runs straight across the bank and on into the next.

Under MY a pin at x moves to 72.600 - x, so ``core_clk`` and ``ring_clk``
keep their place and each ring and scan input takes the place of its
output. The chain outputs of every bank, mirrored or not, face the center,
so each chain runs from the outer bank toward it.

Power
-----

The bank's ``VDD`` and ``VSS`` pins are M5 straps 0.12 um wide, as run
r24's abstract gives them. Thirteen of each run from y = 1.06 to 145.01 um, ``VSS`` at x = 1.380 + 5.4 *k* um and
``VDD`` 0.192 um east of each (*k* = 0 to 12), and one more pair stands at
x = 69.420 (``VDD``) and 69.612 um (``VSS``) from y = 7.27 to 43.76 um. The
top joins each pin to every M8 strap that crosses it through a stack on M6
and M7, and adds two more stacks on each pin at each of the two M8 straps of
its rail nearest the bank's mid-height (the Sortie-SB specification, section
Power). The bank's own share of the IR-drop limit is 0.5%.

Clocks and resets
-----------------

``core_clk`` enters at the north edge and ``ring_clk`` at the south edge,
both at the bank's center, so that the H-trees reach mirrored and unmirrored
banks alike. ``core_rst_n`` enters beside ``core_clk`` and ``ring_rst_n`` on
the south edge. The bank synchronizes both resets itself, so you route each
reset as a plain net to every bank.

The bank's views carry the latency of its own trees. The mean latency to the
core registers is written beside the views
(``sb_bank_insertion_{SS,TT,FF}_ps.txt``), and the top clocks its own
registers at the bank pins' arrival plus that figure. The Liberty models give
the earliest and latest arrival at the bank's clocked pins as clock tree path
arcs of each clock pin (rising edge).

.. list-table:: Bank clock latency from its pins (run r24)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - SS
     - TT
     - FF
   * - ``core_clk``, mean at the core registers
     - 238.6 ps
     - 179.9 ps
     - 147.7 ps
   * - ``core_clk``, earliest and latest
     - 136.7, 267.2 ps
     - 110.2, 204.6 ps
     - 96.1, 170.3 ps
   * - ``ring_clk``, earliest and latest
     - 49.3, 58.2 ps
     - 37.9, 44.8 ps
     - 31.4, 37.8 ps

Port budgets
------------

The top places the bank in eight contexts, and every budget below holds in
the worst of them. Each budget is an input or output delay against the bank's
mean register arrival of its clock. A negative minimum output delay is a hold
time, how long after that mean the output stays unchanged. The inputs are
driven by a ``BUFx2_ASAP7_75t_R`` (BUFx2 in the tables), and the drivers and
loads are those of the bank's sign-off configuration.

.. list-table:: Functional mode
   :header-rows: 1
   :widths: 24 10 10 10 46

   * - Ports
     - Min
     - Max
     - Driver or load
     - Reason
   * - ``lane*`` in
     - 25 ps
     - 550 ps
     - BUFx2
     - The maximum covers the top's lane register and its repeaters out to
       the outer banks. The top's lane registers are clocked at the banks'
       mean arrival, and their clock-to-output and wire took at least 34 ps
       to any bank at FF in the placed top, which leaves 9 ps of the
       minimum for the top's clock skew.
   * - ``rsp_in*``, ``zero_in*``, ``hold_in*`` in
     - 0
     - 70 ps
     - BUFx2
     - An outer bank's tie or a neighbour's output can change at the clock.
       The 30 ps setup uncertainty is taken once, at the top's center
       register, so the feedthrough to the output keeps its whole 150 ps.
   * - ``rsp_out*``, ``zero_out*``, ``hold_out*`` out
     - 0
     - 750 ps
     - 10 fF
     - The bank's own register is budgeted for the outer context, out by
       250 ps, and each later bank adds its feedthrough and a channel.
   * - ``drain_ready`` in
     - -20 ps
     - 410 ps
     - BUFx2
     - The specification's 350 ps at the top pins plus about 60 ps for the
       top's port buffer and wire. The buffer is on the top's tree, which
       can run a few ps ahead of the bank's at FF.
   * - ``drain_*`` out
     - 0
     - 410 ps
     - 5 fF
     - As ``drain_ready``.
   * - ``ring_in_*`` in
     - 0
     - 4.25 ns
     - BUFx2
     - The top's 4 ns plus 250 ps for its port buffer and the wire along
       the strip to an end bank.
   * - ``ring_out_*`` out
     - -30 ps
     - 4.25 ns
     - 10 fF
     - As ``ring_in_*``. The next bank's ring stage is clocked late by up to
       the tree's spread.
   * - ``scan_in[2:0]`` in
     - 0
     - 500 ps
     - BUFx2
     - The chains shift only in shift mode. Chain 3 counts from
       ``ring_clk``, with 4.25 ns.
   * - ``scan_out[2:0]`` out
     - -60 ps
     - 500 ps
     - 5 fF
     - The next register of a chain is in the neighbouring bank or the
       top, whose late clock at SS runs up to 70 ps behind this bank's
       early mean. ``scan_out[3]`` counts from ``ring_clk``, with 4.25 ns.

.. list-table:: Shift mode (both clocks at 10 ns)
   :header-rows: 1
   :widths: 24 10 10 10 46

   * - Ports
     - Min
     - Max
     - Driver or load
     - Reason
   * - ``lane*`` in
     - 25 ps
     - 4 ns
     - BUFx2
     - The tester's 100 MHz budget. The lanes keep the functional minimum,
       since the top's lane registers shift on the same tree.
   * - Chain inputs and outputs
     - 0
     - 4 ns
     - BUFx2, 5 fF
     - The tester's budget.
   * - ``scan_in*`` in
     - 0
     - 4.5 ns
     - BUFx2
     - 500 ps for the top's port buffers and its wires from the west edge
       to the inner banks.
   * - ``scan_out*`` out
     - -60 ps
     - 4.5 ns
     - 5 fF
     - As ``scan_in*``, and held as in the functional mode.
   * - ``drain_ready`` in, ``drain_*`` out
     - -20 ps, 0
     - 4.15 ns
     - BUFx2, 5 fF
     - 150 ps for the top's port buffer and wire.
   * - ``ring_in_*`` in, ``ring_out_*`` out
     - 0, -30 ps
     - 4.25 ns
     - BUFx2, 10 fF
     - As in the functional mode.

``bank_id`` is a strap tied at the top to each bank's number. The bank's
constraints bound it to one ``core_clk`` period and check no hold on it, so
that it is timed with any value. The resets are bounded to one ``core_clk``
period at their synchronizers, with no hold check. ``scan_en`` and
``test_mode`` take the default entry, 25 to 70 ps in function and 25 ps to
4 ns in shift.

The bank's own flow reads its functional constraints with two margins that
sign-off does not read. The chain inputs arrive 30 ps later, at 100 ps, so
that place, route and the ECO keep 30 ps of the 150 ps feedthrough in hand.
Every net is held to 24 loads.

Budget margins in the placed contexts
-------------------------------------

``make check-budgets`` times the flat design, the top's netlist with the
bank's netlist in each of the eight instances and both levels' extracted
wires, in functional and shift modes at SS and FF. For each bank and each
port group it reads the worst path through the bank's pins in its context
and compares it with the group's budget. ``scripts/budgets.py report``
gathers the least margin of each group, bank, side and session, and fails on
any miss.

In run r28 every budget held in all four sessions and all eight contexts.
The least margin of each context came in functional mode on the early
side, at FF in all but ``u_bank3``. The lanes keep at least +19.7 ps on
the late side (``lane0_mask[28]`` into ``u_bank7`` at SS).

.. list-table:: Least budget margin of each context (run r28)
   :header-rows: 1
   :widths: 20 14 66

   * - Context
     - Margin
     - Where
   * - ``u_bank0``
     - +12.8 ps
     - ``drain_data[122]``, early, func at FF
   * - ``u_bank1``
     - +12.8 ps
     - ``drain_addr[24]``, early, func at FF
   * - ``u_bank2``
     - +17.0 ps
     - ``drain_data[109]``, early, func at FF
   * - ``u_bank3``
     - +4.2 ps
     - ``ring_out_addr[1]``, early, func at SS
   * - ``u_bank4``
     - +14.4 ps
     - ``rsp_out0_data[177]``, early, func at FF
   * - ``u_bank5``
     - +17.0 ps
     - ``drain_addr[33]``, early, func at FF
   * - ``u_bank6``
     - +12.8 ps
     - ``drain_data[110]``, early, func at FF
   * - ``u_bank7``
     - +12.6 ps
     - ``drain_data[15]``, early, func at FF

Timing views
------------

The bank flow writes the views from the routed bank, one Liberty model a
corner (``sb_bank_SS.lib``, ``sb_bank_TT.lib`` and ``sb_bank_FF.lib``) and
the abstract ``sb_bank.lef`` with ``sb_bank.gds``. The arcs are the same at
the three corners. Any timing of the top that uses the views in place of the
bank's netlist is an estimate. The flat timing and the budget check above
use the netlist.

.. list-table:: Arcs of the views (run r24)
   :header-rows: 1
   :widths: 40 60

   * - Pins
     - Arcs
   * - ``core_clk``, ``ring_clk``
     - Clock pins, with the earliest and latest clock tree path.
   * - ``lane*`` (664)
     - Setup and hold on ``core_clk``.
   * - ``drain_ready``
     - Setup and hold on ``core_clk``.
   * - ``drain_valid``, ``drain_addr``, ``drain_data``, ``drain_mask``
     - Clock to output from ``core_clk``.
   * - ``rsp_out*``, ``zero_out*``, ``hold_out*`` (634)
     - Clock to output from ``core_clk``, and a combinational arc from the
       same bit of ``rsp_in*``, ``zero_in*`` or ``hold_in*``.
   * - ``rsp_in*``, ``zero_in*``, ``hold_in*``
     - No check of their own. They reach only their outputs.
   * - ``ring_in_*``
     - Setup and hold on ``ring_clk``.
   * - ``ring_out_*``
     - Clock to output from ``ring_clk``.
   * - ``scan_in[2:0]``, ``scan_out[2:0]``
     - Setup and hold, and clock to output, on ``core_clk``.
   * - ``scan_in[3]``, ``scan_out[3]``
     - Setup and hold, and clock to output, on ``ring_clk``.
   * - ``scan_en``
     - Setup and hold on both clocks.
   * - ``core_rst_n``, ``ring_rst_n``
     - Setup on its own clock, the recovery at its synchronizer. No hold.
   * - ``bank_id``
     - Setup on both clocks. No hold.
   * - ``test_mode``
     - None.

The views are written from the functional constraints, read with the
variable ``writing_views`` set, with the corner's extracted wires and the
clock tree in place, so the models carry the tree's latency as the clock
tree path arcs. Two things differ from sign-off's reading:

* No port and no clock pin has a driving cell, because the model would count
  the driver into every arc, and the top drives the pins itself.
* ``scan_en`` is left free rather than held at 0, so that one model serves
  both modes. The scan arcs and ``scan_en``'s own arcs come from this.

``test_mode`` stays held at 0, since the tester holds both resets steady
while it shifts, so it has no arc. The shift mode at the top uses the same
models with both clocks at 10 ns. Inside the bank, paths that pass a register
file rest on that macro's typical-only model, which the constraints derate
by 10% in place of 5%.

Hand-off views
==============

``make signoff`` builds both levels and their views. ``make handoff
HANDOFF_RUN=r28 SIGNOFF_OUT=build/signoff_release`` then copies the views below from that build into
``build/handoff/``, one folder for each level, and fails if a view or a
level's sign-off verdict is missing. ``MANIFEST.txt`` names the run, the
commit and each level's verdict and lists every file with its size,
``MANIFEST.sha256`` lets you check a copy with ``sha256sum -c``, and the
folder's ``README.rst`` marks the views that rest on the register file's
typical-only model or on an abstract as estimates.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Content
   * - GDS
     - The top with the eight banks merged, and ``sb_bank`` alone. The kit
       has no layout of ``fakeregfile_128x64``, so each register file is an
       empty cell that your flow must fill.
   * - LEF
     - The abstracts of the top and of ``sb_bank``, with their pins and
       blockages.
   * - Liberty
     - Timing models of the top and of ``sb_bank`` at SS, TT and FF, each
       written in a session of its corner alone, and the bank's mean clock
       latency at each corner. The top's models hold ``scan_en`` and
       ``test_mode`` at 0, so they serve the functional mode only.
   * - Netlist
     - Verilog netlists of the top and of ``sb_bank`` after routing and scan
       stitching.
   * - SPEF
     - Extracted parasitics of both levels at SS, TT and FF.
   * - SDC
     - The sign-off constraints of both levels in the ``func`` and ``shift``
       modes. The bank flow's margins are not handed off.
