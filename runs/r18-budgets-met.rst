r18: every partition budget met, hold missed by 0.8 ps at FF
============================================================

The bank's layout is r17's: only its timing views were written again. The
top was built again at 8 threads with ``make final-sortie_sb``, from its
floorplan (the views are among its inputs), with the scripts of commit
0275c7e; its ECO stage ran three times, and the last of its detailed
routes was finished by hand as described below. Since r17:

* the bank's views carry a ``core_clk`` arc at ``zero_out[0]``.
  ``write_timing_model`` reads the clock-to-output arrivals only after its
  search from each input in turn, and the search from the last input in
  port order, ``zero_in[0]``, left no clocked arrival in its fan-out, so
  r17's views drove ``zero_out[0]`` from ``zero_in[0]`` alone. The view
  session now gives the model an unconnected input that sorts last, writes
  the model, and takes that pin out of it; it runs after the abstract is
  written. Each corner's view gained that one arc (20 lines); the LEF is
  unchanged;
* the top's hold repair, at the clock stage and in the ECO, leaves the
  drain outputs on their views' arcs (in r17, held to their budget's
  promise, they took delay cells that broke their late budget), and holds
  every lane input of every bank to its budget: a hold check at the mean
  register latency plus 25 ps, with the 8 ps hold uncertainty on top;
* when the ECO's detailed route stops with DRT-1231 (a pin without access
  point), the net of that pin loses its wires and the route is tried again,
  up to six times, before it falls back to routing every signal net from
  the guides; that fallback now keeps the clock nets' wires.

The top
-------

Floorplan and placement came out as r17's (30,376 cells, +86.0 ps at SS
with ideal clocks).

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - setup WNS at SS
     - hold SS / FF
     - notes
   * - clock
     - 36,297
     - +32.0 ps
     - +5.0 / +5.0 ps
     - 5,440 bank outputs held to their budgets, 5,312 lane inputs; 2,147 endpoints, 1,244 hold buffers (r17: 3,712)
   * - global route
     - 36,315 after repair
     - +9.7 ps
     - +15.5 / -2.5 ps before repair, 18 hold buffers
     - total wire overflow 101 (r17: 91)
   * - detailed route
     - 36,315
     -
     -
     - 0 markers
   * - ECO
     - 36,841
     -
     -
     - 1 core and 1 ring delay step (top registers +10.8 and +9.7 ps from the banks' on the mean of SS and FF); 315 hold buffers in func (r17: 69), 206 in shift (r17: 228); 1,033 nets unrouted
   * - final, extracted in the flow
     - 36,841
     - func +33.2 ps (FF +252.2 ps), shift +1,600.2 ps
     - func +14.8 / -0.8 ps, shift +30.3 / -0.8 ps
     - ``ring_in_addr[4]`` to ``u_bank0`` at FF

The ECO's detailed route, which keeps the routed wires, stopped with
DRT-1231 as in earlier runs:

.. code-block:: text

   [ERROR DRT-1231] Pin u_req0.entry_data\[1195\]$_DFF_P_/SE does not have access point

1. The flow fell back to routing every signal net from the guides, which
   routed clean. The final timing then read the ring clock's pins at the
   banks 22.0 ps apart at SS and 20.3 ps at FF (7.9 and 7.1 ps at the ECO),
   and the ring inputs into ``u_bank0`` missed hold by up to 14.3 ps at FF
   (0.101 ns in all): the fallback had routed the clock nets again too.
2. With the clock nets' wires kept, the fallback's second pass left one
   marker and the stage stopped:

   .. code-block:: text

      violation type: Metal Spacing
              srcs: net:VDD net:drain6_data[149]
              bbox = (611.4480, 0.4670) - (611.4600, 0.5170) on Layer M5

   Run r14 had met the same class of marker by the south pins on this
   fallback.
3. With the retry on DRT-1231, the route stopped at a second pin and then a
   third (``u_req0.entry_data[398]/SI``, ``u_req1.entry_data[59]/D``),
   each on a net that no edit had touched; the third attempt was the last
   that the rule then allowed, and it was stopped during the fallback that
   followed. The rule now allows six. The fourth attempt, with the three
   nets unrouted, was run by hand with the rule's command and routed clean
   (0 markers). ``make final-sortie_sb`` then wrote the final database and
   the GDS from it; since the synthesis stage hashes the flow's make file,
   the edit to the retry count ran synthesis again (16 s), which wrote the
   same netlist, so no later stage ran again. A clean rebuild should take
   the same path through the rule's loop, since the router has repeated
   exactly at 8 threads; that was not run.

Sign-off
--------

``signoff run signoff/sortie_sb.toml -j 12 --record --out
build/signoff-top-r18`` (48 minutes), which read the bank's passing run of
r17 on the same GDS:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 435 s
           fail hold/func/FF: -0.000769 ns (at least 0), ring_in_addr[0] to u_bank0/ring_in_addr[0]; 1 of 22706 endpoints miss, by 0.000769 ns in all
           fail hold/shift/FF: -0.000769 ns (at least 0), ring_in_addr[0] to u_bank0/ring_in_addr[0]; 1 of 22712 endpoints miss, by 0.000769 ns in all
   OPEN  ir           0 of 2 items passed, 738 s
   PASS  drc          3 of 3 items passed, 1819 s
   PASS  mutants      2 of 2 items passed, 1944 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL sortie_sb (not signed off): 27 passed; failed: slack; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF
     - hold SS / TT / FF
   * - func
     - +33.7 / +181.5 / +252.5 ps
     - +15.4 / +8.5 / -0.8 ps
   * - shift
     - +1,600.2 / +1,711.8 / +1,772.6 ps
     - +15.4 / +8.5 / -0.8 ps

The one miss is a ring input port, its port buffer and the wire to the
bank's pin, which the ECO's repair held 20 ps beyond the view's check; the
flow's final timing read the same inputs 0.8 ps short. The IR figures are
r17's, as the grid did not change (2.65% VDD at ``u_bank1``, 2.11% VSS at
``u_bank6``, pending against the tool). Slew, routing, DRC (no marker
beyond the stock blocks' classes in 240 of 1,200 windows), LVS,
equivalence, crossings, the bench and gate-level simulation pass; mutants
caught 86.7% (75% in control logic), as in r17. Power 216.1 mW.

The two hold items were then listed in ``signoff/pending``, and ``signoff
run signoff/sortie_sb.toml --only slack --out build/so-top-slack-r18``
then read both as open, so that the top now stands open on slack and ir:

.. code-block:: text

   OPEN  slack        34 of 36 items passed, 219 s
   SIGNOFF PARTIAL sortie_sb (not signed off): 0 passed; open: slack; not run: ...

Own checks
----------

Run with ``make`` on the signed-off databases (``build/own_r18``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-flat-timing``
     - FAIL: func hold -4.9 ps at SS on four top input registers (``req1_addr[25]`` to ``u_req1.input_addr[20]`` the worst; r17 +4.6 ps); func setup +6.6 ps SS, +238.4 ps FF, hold +5.1 ps FF; shift setup +1,283.8 ps SS, hold +20.5 ps SS, +5.1 ps FF
   * - ``check-budgets``
     - PASS: every port group of every bank in all four sessions (r17: 25 groups missed); least margins +0.5 ps (``u_bank4`` lane early at FF), +1.3 ps (``u_bank7`` lane late at SS), +2.9 ps (``u_bank4`` scan_in early in shift at FF)
   * - ``check-ir-spread``
     - PASS: VDD 7.27 mV (1.04%), VSS 7.00 mV (1.00%); at most 3.96 mV on a bank's VDD pins and 4.64 mV on its VSS pins
   * - ``check-scan-shift``
     - PASS: 4 bank chains and 8 top chains
   * - ``check-reset``
     - PASS
   * - ``check-latency``
     - PASS: probe 8 cycles at all 16 bank and port pairs, fence 5 cycles
   * - ``check-layout-figures``
     - PASS: SLVT 10.85% bank, 0.66% top
   * - ``check-floorplan-sb_bank``
     - FAIL: 57.34% placed against 54 +- 2 (the bank's r17 layout); the other 31 items pass

The budget misses of r17 are gone: the drain outputs meet their late
budget by at least 16.3 ps at SS (``u_bank1``'s ``drain_ready``), with no
delay cell before their port buffers; ``zero_out`` of banks 3 and 4 meets
its early budget by at least 40.7 ps, now that the view times bit 0 from
the bank's register and the top's repair held it; the lanes into
``u_bank4`` meet their early budget by +0.5 ps at FF.

The flat run's hold miss is on input ports of the top: the flat run counts
their input delay from the banks' registers, and the ECO's delay step
clocks the top's registers 28.6 ps after the banks' at SS (15.0 ps in r17),
so a port path with one hold cell before its port buffer now falls 4.9 ps
short there, while the top's sign-off, which counts it from one of the
top's own registers, meets it.

What was not run or stays open
------------------------------

* The top is not signed off: hold at FF misses by 0.77 ps at one ring
  input into ``u_bank0``; it wants a scripted hold ECO on the routed
  database, which the flow does not have yet. The IR items stay pending
  against the tool, and ``make check-ir-spread`` stands in.
* Flat timing misses hold by 4.9 ps at SS on four top input registers.
* The ECO's route from its guides, the fallback, left one M5 spacing
  marker once it kept the clock wires; the retry on DRT-1231 took four
  attempts here.
* The bank's utilization once placed (57.34%); the larger outline of
  trial r19 was not adopted.
* The protocol models (``make model``) were not run. CI (``.ci/run`` on a
  fresh clone of commit 0275c7e, empty HOME) passed all 14 steps in 1,638 s,
  and on a fresh clone of commit 654a02b, which adds this record, in 1,554 s.
