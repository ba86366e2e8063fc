r21: the top on the larger bank, with a hold ECO on its extracted wires
=====================================================================

The top was built again from its floorplan on the bank of run r21
(72.600 x 146.070 um), at 8 threads, with ``make final-sortie_sb``. The
floorplan derives the strip from the bank's abstract, 764.664 x 157.680 um
(120,572 um2, ceiling 120,700), with 11.976 um channels and a 100.008 um
centre. Four changes to the top's flow came with it.

.. image:: images/sortie_sb_r21.png
   :width: 700

Why the ECO's hold and sign-off's differed on run r18
-----------------------------------------------------

Run r18's top missed hold at FF by 0.77 ps on ``ring_in_addr[0]`` into
``u_bank0``, a port buffer and its wire, in both modes. The ECO had read
the constraints before the extracted wires. The constraints pick, as they
are read, the register nearest the mean clock arrival as the reference of
every port's delay, so the ECO's ring clock reference was
``u_ring.core_alive_ring`` where sign-off's is ``ring_node[18]``. On run
r18's final database that alone reads the pin at +0.37 ps against sign-off's
-0.77 ps. The ECO also timed the nets of the cells it added without any
wire (``EST-0027 no estimated parasitics. Using wire load models``), and its
own figure for the worst hold at FF was +3.0 ps. The minimum delay of 20 ps
that stood in for the hold checks of port-fed bank pins put no cell on
this pin.

Both readings on run r18's final database at FF, in ps:

::

   constraints read before the wires   reference u_ring.core_alive_ring$_SDFF_PN0_/CLK    0.3737   slack (MET)
   constraints read after the wires    reference ring_node[18]$_DFF_P_/CLK              -0.7695   slack (VIOLATED)

Changes
-------

* The ECO reads the constraints after the extracted wires, and estimates
  the wires of the nets it changes from the placement.
* A hold ECO stage (``flow/sortie_sb/eco_hold.tcl``) extracts the ECO's
  routed database, reads it as sign-off does, repairs hold in both modes
  with 5 ps in hand behind the port buffers, and routes only its cells'
  nets. On run r18's routed database, with 3 ps in hand, it put 5 cells in
  and sign-off's slack check then read hold at +1.43 ps at FF in both modes
  (from -0.77 ps), setup unchanged at +33.7 ps at SS.
* The lanes are held to their 550 ps setup budget, counted from the late
  mean of the bank's registers, at the clock, route and ECO stages, in
  place of the views' setup checks, which gave ``lane0_mask[29]`` of
  ``u_bank7`` 190.8 ps of slack where its budget kept 1.3 ps in run r18.
  On run r18's routed top the check reads that lane 2.9 ps tighter than
  the budget check does.
* The top's registers are clocked through a copy of a bank pin's H-tree
  branch, so that their clock tracks the banks' across corners.
* The ECO's detailed route retries a pin without an access point up to
  eight times before it falls back to the guides, and routes the nets at
  any marker left once more.

The run
-------

Every stage ran unattended. The ECO's detailed route kept the routed wires
and routed clean at its first attempt (1,081 s), and the hold ECO found
hold met with its 5 ps in hand in both modes (func at FF +5.00 ps, shift at
FF +14.72 ps), so the routed database stood.

.. list-table:: Stages at SS in functional mode (flow figures)
   :header-rows: 1

   * - stage
     - setup WNS
     - hold
     - cells
     - note
   * - place
     - +83.5 ps
     - not timed
     - 30,495
     - 75.77% with the banks counted
   * - clock
     - +0.1 ps
     - +10.7 ps
     - 36,569
     - 3,913 hold buffers (run r18: 1,244)
   * - route (global, repaired)
     - +33.0 ps
     - +21.1 ps
     - 36,585
     - overflow 59 (run r18: 101), 0 markers
   * - ECO
     - 
     - 
     - 37,006
     - 155 functional and 20 shift hold buffers, 1 delay step on each clock's trunks
   * - final, extracted
     - +44.9 ps
     - +17.8 ps (FF +5.0 ps)
     - 37,006
     - 0 markers

The clock stage put in three times the hold buffers of run r18. The top's
registers now sit at the banks' mean arrival at FF too, where run r18 had
them 22.5 ps early, so the chain outputs from the banks to the centre's
registers need more delay at FF.

Clock pins and registers in the flow's final timing, in ps:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - core_clk at the eight partitions' pins
     - 264.3 to 273.5 (skew 9.1)
     - 164.3 to 169.9 (skew 5.6)
   * - ring_clk at the eight partitions' pins
     - 466.3 to 483.6 (skew 17.3)
     - 302.3 to 316.5 (skew 14.3)
   * - banks' registers, core_clk mean
     - 507.8
     - 315.0
   * - top's registers, core_clk mean
     - 511.5 (+3.7)
     - 319.8 (+4.8)
   * - banks' registers, ring_clk mean
     - 528.9
     - 344.1
   * - top's registers, ring_clk mean
     - 518.1 (-10.8)
     - 341.6 (-2.5)

Run r18 had the top's core registers at +28.6 ps at SS and -16.0 ps at FF
from the banks'. The ring's pins spread 17.3 ps at SS, against 6.3 ps in
run r18, between the west and east halves of its H-tree once routed.

Sign-off
--------

``signoff run signoff/sortie_sb.toml -j 10 --record``, 60 minutes:
**SIGNOFF OPEN**, 28 checks passed; open: ir, under the VSS row of
``signoff/pending``. The run started with the VDD row of run r18 still
listed, which nothing failed under; that row is now removed.

::

   OPEN  ir    1 of 2 items passed, 1220 s
           fail drop/VSS: 2.905 % (at most 2.5), 20.3 mV at hold8381 (389.853, 157.41)
   figures: ... die_area_um2=1.2057e+05 power_mw=216.31 setup_slack_ns=0.044939 hold_slack_ns=0.005003
   SIGNOFF OPEN sortie_sb (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - func setup
     - +44.9 ps
     - +177.6 ps
     - +247.8 ps
   * - func and shift hold
     - +17.8 ps
     - +10.2 ps
     - +5.0 ps
   * - shift setup
     - +1,681.2 ps
     - +1,756.5 ps
     - +1,797.6 ps

VDD reads 2.41% (16.9 mV) and passes. DRC found no marker beyond the stock
blocks' classes in 247 of 1,232 windows. LVS, equivalence, gate-level
simulation, clocks, electrical and levels pass. Mutants 27 of 30 and 16 of
20 in control logic. Power 216.3 mW.

Own checks (``build/own_r21``, run with ``make`` at 8 threads on this
build):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-flat-timing``
     - PASS: func setup +5.2 ps SS, +251.1 ps FF, hold +17.8 ps SS, +5.0 ps FF; shift setup +1,204.6 and +1,504.3 ps, hold +20.8 and +5.0 ps (run r18 missed func hold at SS by 4.9 ps)
   * - ``check-budgets``
     - PASS in all four sessions; least margin +9.8 ps (``ring_out_addr[1]`` of ``u_bank3``, early at SS); the lanes keep at least 30.5 ps late (``lane0_data[170]`` into ``u_bank7``), where the outline review had estimated -6 ps without the lane budget in the flow
   * - ``check-ir-spread``
     - PASS: VDD 8.54 mV (1.22%) at a pin of ``u_bank5``, VSS 11.49 mV (1.64%) on the north rail at the centre, where the grid's feed misses (below). Its first call failed, since the bump script now takes the floorplan report and the check did not pass it one; fixed and run again
   * - ``check-floorplan-sb_bank``
     - PASS, 53.41% placed
   * - ``check-layout-figures``
     - PASS: SLVT 10.71% bank, 0.71% top; channels 11.976 um
   * - ``check-scan-shift``
     - PASS, 4 bank chains and 8 top chains
   * - ``check-reset``
     - PASS, 11,880 output samples, none unknown
   * - ``check-latency``
     - PASS, probe 8 cycles at all 16 port and bank pairs, fence at most 5 cycles

Open
----

* Static IR on VSS, 2.905% against 2.5%. The larger bank gives the strip
  582 rows, where run r18 had 567, so the rail on the core's north edge is
  now VSS. The grid's feed of that rail from the rail below was written
  when it was VDD, and joined nothing (``Top row fed by 0 M3 straps``; run
  r18: 17). Away from that row VSS reads at most 14.4 mV (2.06%). The feed
  must follow whichever net the north rail is, and the top must then be
  built again from its floorplan.
* The ring clock's pin skew grew to 17.3 ps at SS.
* The bank's worst setup path keeps only +0.52 ps at sign-off.
