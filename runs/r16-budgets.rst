r16: bank budgets for the top's wires, lane repeaters clear of the pads
=======================================================================

Both levels were built again from their floorplans at 8 threads: the bank
with ``make final-sb_bank views-sb_bank`` (flow scripts and constraints of
commit cff77e9, with the ECO's cell lookup of 45d07a3), then the top with
``make final-sortie_sb`` (scripts of 45d07a3 up to the route stage, and of
1305d01 from the ECO on). Since r15:

* the bank's ring budgets are 4.25 ns, and in shift mode its scan budgets
  4.5 ns and its drain budgets 4.15 ns, which leaves the top's port buffer
  and wire room beyond the top's own budgets; ring and scan outputs hold
  30 and 60 ps past the bank's early mean clock, and ``drain_ready`` may
  change 20 ps before it;
* the bank's sign-off configuration gives the scan ports functional-mode
  budgets of their own (the default entry judged them at 100 ps);
* the bank's ECO resizes the cells of paths that still miss setup, holding
  the cells of every net with over 32 loads and the port buffers;
* the top's lane repeaters keep their whole row, and half a row of
  legalization, clear of the M6 pads of the supply stacks, and stay fixed
  on rows and sites; the first stop moved from 3 to 4 um off the inner bank;
* at the top's clock stage, a 75 ps minimum delay on the D pins of the 1,264
  registers that capture the chains of banks 3 and 4 stands in for their
  hold check while repair runs;
* the top's ECO gives the 64 bank pins that a port buffer drives 10 ps more
  hold in the same way.

Trials before this run
----------------------

Top placement on r15's bank views, 4 threads (``build/top_exp``): counted
with the whole cell row, 1,315 lane repeaters of r15's placement lay within
72 nm of an M6 pad (in y, and within 2 um in x). The
first version of the fix left 57, all at the first stop, which legalizing
had moved back under the pads; fixed on rows, 332 of them then overlapped
the centre rows' end caps, since the first stop's outer columns began
0.3 um before the rows. With the stop 4 um off the bank, none lies within
72 nm of a pad and placement is legal.

Top clock stage on that placement, with the capture registers held 75 ps
longer:

.. list-table::
   :header-rows: 1

   * - how
     - hold buffers
     - utilization
   * - none (r15's clock stage, on r15's placement)
     - 1,366
     - 75.83%
   * - 83 ps hold uncertainty on the registers' clock pins
     - 5,197
     - 76.16%
   * - 75 ps minimum delay on their D pins
     - 2,680
     - 75.94%

The uncertainty on the clock pins also held the scan inputs of those
registers, since OpenSTA keeps the SI hold check with ``scan_en`` held at
0, and the worst endpoint it repaired was an SI pin.

Flat timing of r15 showed why the top's view-based hold read better than
flat timing on the chains: the bank's view carries one clock-to-output
arc, its longest. At SS, ``u_bank3/rsp_out1_data[208]`` took 366.9 ps from
the bank's clock pin in the view (derated) against 338.8 ps in flat timing,
so the top read +23.9 ps where flat timing read -3.3 ps.

A further bank build with the chain inputs at 70 ps (150 ps for the
feedthrough, the specification's combinational budget with the
uncertainty outside it) placed at 56.19% and routed at -13.7 ps in the
flow, but its ECO stopped in slew repair, which tried to put a buffer in
front of a held port buffer:

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'output5269/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net drain_addr[3]2177

That build was set aside and this run kept the 100 ps chain input budget.
After this run, the same ECO was tried on that build's routed database
with the port nets held instead of the port buffers, so that slew repair
may buffer ahead of a port buffer (a scratch copy of the ECO script, not
committed). It got through: 140 slew misses repaired and sizing to +2.2 ps
on estimated wires, 175 nets routed again with 0 markers. Extracted after
routing, the bank read -117.6 ps at SS (TNS -9.0 ns) on paths from the
lane inputs, the worst ending at ``tap_data[209]``, so the 70 ps budget needs a better ECO
before it can replace the 100 ps one.

The bank
--------

.. image:: images/sb_bank_r16.png
   :width: 300

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - setup WNS at SS
     - notes
   * - place
     - 27,103
     - -9.4 ps
     - 57.34% utilization
   * - clock
     - 28,969
     - -8.9 ps
     - 985 hold buffers (976 in r14 and r15)
   * - route
     - 29,035
     - -22.0 ps
     - 0 markers, 1,851 s
   * - ECO, on the extracted route
     - 29,040
     - -31.9 ps before, -7.6 ps after
     - 54 HB4 hold cells made BUFx2, 4 slew buffers, 1 hold buffer, 22 cells resized, none on a net of over 32 loads; 160 nets routed again, 0 markers, 690 s

Sign-off (``signoff run signoff/sb_bank.toml -j 4 --record --out
build/signoff-bank-r16``, 39 minutes):

.. code-block:: text

   OPEN  slack        41 of 42 items passed, 180 s
           fail output_setup/func/SS: -0.007588 ns (at least 0), rsp_in1_mask[21] to rsp_out1_mask[21]; 17 of 1008 endpoints miss, by 0.04613 ns in all
   SIGNOFF OPEN sb_bank (not signed off): 26 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF
     - hold SS / TT / FF
   * - func
     - -7.6 / +21.9 / +37.8 ps
     - +21.9 / +15.1 / +11.6 ps
   * - shift
     - +214.0 / +404.1 / +507.0 ps
     - +21.9 / +15.1 / +11.6 ps

While this sign-off ran, the bank's functional constraints were changed in
the working tree for about two minutes, for the trial build above, and put
back before the constraint checks (sdc, exceptions, constrained) reported;
the timing checks had reported before the change.

Registers meet setup at every corner. The outputs that miss are the
response and count-zero chains that cross the bank: 122 ps from
``rsp_in1_mask[21]`` through the input buffer, an inverter, a buffer, the
NAND2 of the OR, two buffers and the output buffer, against 120 ps. Sizing
in the ECO brought the other paths from -31.9 ps to at least -7.6 ps but
could not shorten this one. IR 0.37% (2.61 mV), DRC clean in the judged
classes, mutants 90%.

The top
-------

.. image:: images/sortie_sb_r16.png
   :width: 1000

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - setup WNS at SS
     - hold SS / FF
     - notes
   * - place
     - 30,389
     - +73.9 ps (ideal clocks)
     -
     - 75.38% utilization, banks counted
   * - clock
     - 35,243
     - +1.4 ps
     - +14.5 / +5.0 ps
     - 2,686 hold buffers
   * - global route
     - 35,243, then 35,271 after repair
     - +14.8 ps before repair (r15: -138.9 ps)
     - +5.0 ps after
     - total wire overflow 64 (r15: 70)
   * - detailed route
     - 35,271
     -
     -
     - 0 markers, 2,500 s for the whole stage
   * - ECO, on the extracted route
     - 35,546
     -
     -
     - 2 core and 1 ring delay steps on the trunks (top registers +27.3 ps and +7.3 ps from the banks' on the mean of SS and FF); 113 hold buffers in func and 156 in shift; pin skew 6.5 ps SS and 5.3 ps FF; 466 nets routed again keeping the other wires, 0 markers, 1,234 s
   * - final, extracted in the flow
     - 35,546
     - func +21.5 ps (FF +234.6 ps), shift +1,643.3 ps
     - func +17.9 / +5.1 ps, shift +34.9 / +5.4 ps
     -

With the repeaters clear of the pads, global routing no longer sent lane
hops round the banks, and setup before repair went from -138.9 ps to
+14.8 ps.

The first ECO of this run (scripts of 45d07a3) left ``ring_in_addr[6]``
into ``u_bank0`` at -0.8 ps of hold at FF in the flow's final timing: the
path is the port buffer and its wire alone, and it had kept +5.1 ps in the
ECO. The ECO was run again with the bank pins that a port buffer drives
held 10 ps longer (1305d01), and that is the database signed off below. It
put no buffer on the ring inputs, whose slack in the ECO already covered
the margin. After routing the pin read +8.8 ps, because the top's ring
reference register was clocked 7.4 ps later than in the first ECO. The same
step also took in the scan inputs, which have no clock in the functional
mode, so the minimum delay counted the bank's whole clock latency against
them. Repair hung about 1 ns of hold buffers on the scan inputs of
``u_bank0`` and ``u_bank4``, which shift setup absorbs (+1,223.6 ps flat)
but the bank's 4.5 ns shift budget does not (see the budgets below). A
third ECO that took only clocked inputs (kept as ``build/top_r16c_trial``)
put no buffer on any port-fed pin, and its flow timing read -0.8 ps at FF
on ``ring_in_addr[6]`` again, so it was not signed off.

Sign-off (``signoff run signoff/sortie_sb.toml -j 10 --record --out
build/signoff-top-r16``, 48 minutes):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 568 s
   PASS  slack        36 of 36 items passed, 571 s
   OPEN  ir           0 of 2 items passed, 1039 s
           fail drop/VDD: 2.6497 % (at most 2), 18.5 mV at u_bank1 (122.532, 77.49)
           fail drop/VSS: 2.1119 % (at most 2), 14.8 mV at u_bank6 (626.196, 77.49)
   PASS  drc          3 of 3 items passed, 2776 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail sb_bank: /var/cache/sortie-build/signoff-bank-r16/report.json says OPEN
   SIGNOFF OPEN sortie_sb (not signed off): 27 passed; open: ir, levels; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF
     - hold SS / TT / FF
   * - func
     - +21.5 / +158.7 / +234.7 ps
     - +17.9 / +10.6 / +5.1 ps
   * - shift
     - +1,643.3 / +1,734.5 / +1,783.8 ps
     - +17.9 / +10.6 / +5.1 ps

Slew is met everywhere (r15: three pins over). The ir items are pending
against the tool as in r15, and levels waits on the bank. DRC found no
marker beyond the stock blocks' classes in 240 of 1,200 windows, LVS,
equivalence, crossings, the bench and gate-level simulation passed, and
mutants caught 86.7% (75% in control logic). Power 216.3 mW, pin skew
13.2 ps, utilization 75.95% with the banks counted.

Own checks
----------

Run with ``make`` on the signed-off databases (``build/own_r16``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-flat-timing``
     - PASS: func setup +6.6 ps SS, +219.6 ps FF, hold +13.6 ps SS, +5.1 ps FF; shift setup +1,223.6 ps SS, hold +21.0 ps SS, +5.4 ps FF (r15: func hold -3.3 ps SS)
   * - ``check-budgets``
     - FAIL: 17 port groups miss (r15: 68)
   * - ``check-ir-spread``
     - PASS: VDD 8.53 mV (1.22%), VSS 7.52 mV (1.07%); at most 3.96 mV on a bank's VDD pins and 4.82 mV on its VSS pins
   * - ``check-scan-shift``
     - PASS: 4 bank chains and 8 top chains
   * - ``check-reset``
     - PASS
   * - ``check-latency``
     - PASS: probe 8 cycles at all 16 bank and port pairs, fence 5 cycles
   * - ``check-layout-figures``
     - PASS: SLVT 10.85% bank, 0.72% top; channels 11.976 um
   * - ``check-floorplan-sb_bank``
     - FAIL: 57.34% placed against 54 +- 2; the other 31 items pass

The budget misses (worst port of each group):

.. code-block:: text

   func SS      u_bank0   lane*                      late        -38.8  lane1_mask[2]  MISS
   func SS      u_bank3   hold_out*                  early       -74.1  hold_out[3]  MISS
   func SS      u_bank3   ring_out_*                 early       -14.5  ring_out_node[0]  MISS
   func SS      u_bank3   rsp_out*                   early       -94.6  rsp_out1_mask[9]  MISS
   func SS      u_bank3   zero_out*                  early       -48.8  zero_out[7]  MISS
   func SS      u_bank4   hold_out*                  early       -76.2  hold_out[5]  MISS
   func SS      u_bank4   rsp_out*                   early       -32.6  rsp_out0_data[46]  MISS
   func SS      u_bank4   zero_out*                  early       -59.8  zero_out[0]  MISS
   func SS      u_bank7   lane*                      late         -8.7  lane0_data[248]  MISS
   func FF      u_bank3   rsp_out*                   early       -24.8  rsp_out1_mask[9]  MISS
   shift SS     u_bank4   scan_in*                   late      -1053.0  scan_in[3]  MISS
   ...

The ring, scan and drain budgets of r15's misses hold with the new bank
budgets, and the lanes into ``u_bank0`` went from -107.0 to -38.8 ps with
the hops no longer sent round the banks. Three groups are new: the scan
inputs of ``u_bank0`` and ``u_bank4`` in shift mode, behind the ECO's hold
buffers described above. The chain outputs of banks 3 and 4 still miss
their early side. Their capture registers got 75 ps more hold at the clock
stage, but repair judged that against the bank view's clock-to-output,
which already covered it: ``rsp_out1_mask[9]`` reaches its register with
72.4 ps of flat hold slack at FF and no buffer, while the budget asks the
top's own wire to cover the gap between the capture register's late clock
and the bank's early mean (38 ps at FF, about 95 ps at SS).

What was not run or stays open
------------------------------

* The bank misses its chain output budgets by 7.6 ps, so neither level is
  signed off. A budget of 70 ps on the chain inputs would give the
  feedthrough the specification's 150 ps; its trial build is described
  above and stopped in the ECO.
* The bank's ECO stops (RSZ-3006) when slew repair wants a buffer in front
  of a held port buffer. It did not arise in this run's bank.
* The top's ECO adds hold delay to the scan inputs that a port buffer
  drives (three budget groups, up to 1,053 ps late in shift mode).
* The chain outputs of banks 3 and 4 miss their early budgets at the
  capture registers; the delay wants to be counted from the bank pin.
* The lanes into ``u_bank0`` and ``u_bank7`` arrive 38.8 and 8.7 ps late
  at SS.
* The IR items stay pending against the tool; ``make check-ir-spread``
  stands in.
* The bank's utilization once placed (57.34%).
* The protocol models (``make model``) were not run in this run. CI
  (``.ci/run`` on a fresh clone of commit 054dae1) passed all 14 steps.
