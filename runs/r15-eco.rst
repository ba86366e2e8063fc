r15: the bank's ECO without setup repair, the top rebuilt on it
===============================================================

The bank was built again from its routed r14 database (the place, clock and
route stages were unchanged and stood), and the top was built from its
floorplan on the new bank views, both at 8 threads: the bank with
``make final-sb_bank views-sb_bank`` (flow scripts of commit 9295b65), then
the top with ``make final-sortie_sb`` (flow scripts of commit ed15550).
Since r14:

* the bank's ECO no longer repairs setup, and turns needless hold cells on
  lane-match paths into plain buffers;
* the bank's ECO counts slew misses again: the count read the report's
  return value, which is empty, so r14's ECO ran only because setup missed;
* each level's ECO routes only the nets it changed and keeps every other
  wire, and routes from its guides only if that fails;
* the top's ECO repairs shift hold with 15 ps in hand (5 before);
* flat timing leaves the scan flops' D pins out of shift mode, and the
  budget check counts late margins from the registers' late mean and early
  margins from their early mean.

The bank's ECO
--------------

Three ECO variants were routed and extracted on the same routed bank. The
figures are the flow's own final timing at SS (its extraction holds one
corner's rules):

.. list-table::
   :header-rows: 1

   * - ECO
     - worst setup
     - where
   * - none (routed database)
     - -37.1 ps
     - lane0_bank[1] to tap_data[254]
   * - r14: slew, setup and hold repair, every net routed again from the guides
     - -53.5 ps
     - same path
   * - the same repair, only the 778 changed nets routed again
     - -70.3 ps
     - same path
   * - slew and hold repair, 32 hold cells made BUFx2, 67 nets routed again
     - -7.0 ps
     - rsp_in0_mask[25] to rsp_out0_mask[25]

Setup repair upsized loads of the 84-load lane-match net (one BUFx8,
``place3071``), whose wire had to be routed again and came out longer than
the repair had assumed: its far load went from 88 to 145 ps of wire delay.
The routed paths also carried an HB4 hold cell of 85 ps at SS, put in at the
clock stage on estimated wires, where the extracted routing kept 51 ps or
more of hold at FF with the cell in. With each such cell a BUFx2, the worst
lane-match path gained about 70 ps; hold at the bank stayed above 10 ps at
every corner.

.. code-block:: text

   32 hold buffers to make plain buffers
   Setup -37.1 ps, hold 10.7 ps, 48 slew, capacitance or fanout violations
   [INFO RSZ-0034] Found 3 slew violations.
   [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
   [INFO RSZ-0033] No hold violations found.
   Unrouted 67 changed nets
   incremental detailed route: 0 violations        (688 s)

.. image:: images/sb_bank_r15.png
   :width: 300

Sign-off (``signoff run signoff/sb_bank.toml -j 4 --record --out
build/signoff-bank-r15``, 31 minutes) passed 26 checks, among them
electrical (slew met again), equivalence, LVS, routing, DRC, the bench,
gate-level simulation, mutants (90%) and IR (0.37%, 2.61 mV). Slack failed
on the stale pending row for register setup, which no longer fails, and on
the output budgets:

.. code-block:: text

   fail output_setup/func/SS: -0.006967 ns (at least 0), rsp_in0_mask[25] to rsp_out0_mask[25]; 19 of 1008 endpoints miss

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF
     - hold SS / TT / FF
   * - func
     - -7.0 / +24.4 / +41.3 ps
     - +23.6 / +16.0 / +11.0 ps
   * - shift
     - +216.8 / +406.9 / +510.3 ps
     - +23.6 / +16.0 / +11.0 ps

In r14 the bank read -40.2 ps on registers and -18.8 ps on the outputs
(55 endpoints). The outputs that still miss are the response and
count-zero chains that cross the bank, with 120 ps between the 100 ps input
and the 750 ps output budget after the 30 ps uncertainty.

A second full run with the register row taken off the pending list
(``signoff run signoff/sb_bank.toml -j 4 --out build/signoff-bank-r15b``)
ended:

.. code-block:: text

   SIGNOFF OPEN sb_bank (not signed off): 27 passed; open: slack

The top
-------

.. image:: images/sortie_sb_r15.png
   :width: 1000

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - setup WNS at SS
     - hold SS / FF
     - notes
   * - place
     - 30,315
     - +81.6 ps (ideal clocks)
     -
     - 75.38% utilization, banks counted
   * - clock
     - 34,022
     - +0.6 ps
     - +13.5 / +5.1 ps
     -
   * - global route
     - 34,022, then 34,213 after repair
     - -138.9 ps before repair, +23.2 ps after
     - +5.1 / +5.1 ps after
     - total wire overflow 70 (CUGR)
   * - detailed route
     - 34,213
     -
     -
     - 0 markers, 1,563 s for the whole stage
   * - ECO, on the extracted route
     - 34,436
     -
     -
     - 4 slew buffers, 15 hold buffers in func and 204 in shift (15 ps margin); pin skew 12.6 ps SS and 10.1 ps FF, top registers +58.2 ps from the banks' at SS and +0.7 ps at FF; 432 nets unrouted
   * - ECO route, keeping the other wires
     - 34,436
     -
     -
     - 0 markers, 871 s
   * - final, extracted
     - 34,436
     - func +27.7 ps (FF +241.2 ps), shift +1,640.4 ps
     - func +19.8 / +5.1 ps, shift +37.5 / +12.8 ps
     -

The first ECO of this run put hold buffers on three input port nets
(``scan_in[4]``, ``ring_in_addr[2]``, ``ring_in_node[1]``), and routing only
the changed nets then stopped in post-processing:

.. code-block:: text

   Error: checkConnectivity break, net scan_in[4]
   [ERROR DRT-0206] checkConnectivity error.

The fallback route from the guides was stopped, since it had left spacing
markers in r14, and the ECO now holds the port nets and port buffers
(commit da8d990). The second ECO routed clean in 871 s.

Sign-off (``signoff run signoff/sortie_sb.toml -j 12 --record --out
build/signoff-top-r15``, 36 minutes) passed 25 checks, among them routing,
DRC (no marker beyond the stock blocks' classes in 240 of 1,200 windows),
LVS, equivalence, crossings, the bench, gate-level simulation and mutants.
Slack failed only on the pending row for shift hold, which no longer fails:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF
     - hold SS / TT / FF
   * - func
     - +27.7 / +167.0 / +241.9 ps
     - +19.8 / +11.1 / +5.1 ps
   * - shift
     - +1,640.4 / +1,720.0 / +1,763.6 ps
     - +19.8 / +11.1 / +5.1 ps

.. code-block:: text

   OPEN  electrical   slew/func/SS: 3 pins over; worst lane_east_192_1/A 0.3817 ns (at most 0.32), lane_west_192_1/A 0.3638 ns
   OPEN  ir           drop/VDD: 2.6496 % (at most 2), 18.5 mV at u_bank1 (122.532, 77.49)
                      drop/VSS: 2.1117 % (at most 2), 14.8 mV at u_bank6 (626.196, 77.49)
   OPEN  levels       sb_bank: .../signoff-bank-r15b/report.json says OPEN
   SIGNOFF FAIL sortie_sb (not signed off): 25 passed; failed: slack; open: ir, electrical, levels

With that row taken off the pending list, a second full run
(``signoff run signoff/sortie_sb.toml -j 10 --out build/signoff-top-r15b``,
41 minutes) ended:

.. code-block:: text

   SIGNOFF OPEN sortie_sb (not signed off): 27 passed; open: ir, electrical, levels

In r14 the worst slew was 0.431 ns on lane_west_237_2/A. The three hops
that still miss are driven by repeaters whose output pins overlap the M6
pads of the supply stacks: lane_east_192_1 and lane_west_192_1 have their
pin at y = 48.897 to 49.113 um against a pad at 48.959 to 49.559 um, and
lane_west_237_2's driver has its pin at 58.077 to 58.293 um against one at
58.118 to 58.718 um. Placement keeps the repeater's origin, not its pin, a
track clear of the pads. Power came to 215.9 mW.

Own checks
----------

Run on the final databases of this run (``build/own_r15/run.sh``, not
committed, in the order of ``make signoff``'s checks):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-flat-timing``
     - FAIL: func hold -3.3 ps at SS on u_rsp1.west_data_q[208] from u_bank3; func setup +3.5 ps SS, +226.7 ps FF; FF hold +5.1 ps; shift hold +20.4 ps SS, +5.1 ps FF
   * - ``make check-budgets``
     - FAIL: 68 port groups miss
   * - ``make check-ir-spread``
     - PASS: VDD 7.46 mV (1.07%) at a filler by lane_west_564, VSS 7.43 mV (1.06%) at output5197; at most 4.0 mV (VDD, u_bank2) and 4.8 mV (VSS, u_bank3) on a bank's pins
   * - ``make check-scan-shift``
     - PASS: 4 bank chains and 8 top chains
   * - ``make check-reset``
     - PASS
   * - ``make check-latency``
     - PASS: probe 8 cycles at all 16 ports and banks, fence 5 cycles
   * - ``make check-layout-figures``
     - PASS: SLVT 10.85% bank, 0.80% top; channels 11.976 um

The floorplan check was not run again, since the bank's placement is r14's
(it failed on utilization alone there).

The flat hold miss is new. The top's centre registers are clocked through a
chain of BUFx4f delay cells that the ECO sets on the mean of SS and FF; in
this run they came 58.2 ps after the banks' registers at SS (49.1 ps in
r14), so the chain outputs of bank 3, which sign-off with the bank's timing
views passed, fall 3.3 ps short in flat timing.

Flat timing and the budget check changed in this run: flat timing leaves
the scan flops' D pins out of shift mode, since each takes SI while SE is
held at 1 (run r14 had failed shift hold there by up to 44.1 ps at FF), and
the budget check counts late margins from the registers' late mean and
early margins from their early mean, as the constraints count a port's
delay from the reference pin's late and early arrival. On r14's layout the
new budget measure gives 66 groups (109 before). A first version of the
flat change read the library's conditional arcs in shift mode, which also
dropped most paths (18,850 bank ports went unjudged); it was replaced
before this run.

The own IR check was seen to fail on a grid fed from its two end bump
columns alone (``make check-ir-spread-bad``, on r14's top: 842 mV), and
with each bank's current put back on one node per pin it read 17.9 mV on
VDD and 14.2 mV on VSS on r14's top, within 0.6 mV of the sign-off command.
``make check-budgets-bad`` still fails as it must after the budget change.

CI (``.ci/run`` on a fresh clone of commit da8d990, empty home folder)
passed all 14 steps.
