r17: the feedthrough's own budget, the top repaired against the bank budgets
===========================================================================

Both levels were built again at 8 threads: the bank with ``make
final-sb_bank views-sb_bank`` (scripts and constraints of commit 603d8fe),
then the top with ``make final-sortie_sb`` (scripts of 5c9c4de up to the
route stage, and of 9010c83 from the ECO on), from its placement: its
floorplan stood, since the bank's views came out unchanged. Since r16:

* the bank's functional constraints give each chain input to its output
  the 0.15 ns that the interface states, with the 30 ps setup uncertainty
  outside it: chain inputs arrive at 70 ps instead of 100 ps. The flow
  reads a margins file after them (``constraints/sb_bank.flow.sdc``) that
  keeps the inputs at 100 ps, so place, route and the ECO still hold the
  feedthrough to 120 ps; sign-off reads the functional constraints alone;
* the bank's ECO frees the held port buffer of a net on which slew repair
  stops with RSZ-3006, and repairs again;
* the top's hold repair, at the clock stage and in the ECO, takes each bank
  output's clock arc at the earliest change that its budget allows (the
  view's mean register latency, 8 ps of hold uncertainty and the output's
  stated hold time, 15 ps sooner for the spread that flat timing showed),
  in place of the view's longest arc; this replaces r16's 75 ps minimum
  delay on the chains' capture registers;
* the west lanes take their heights from the stops outwards, as the east
  lanes did;
* the top's ECO gives only port-fed bank pins with a clocked hold check
  its minimum delay, now 20 ps; it frees a held port buffer where hold
  repair must buffer before it (RSZ-3009); functional hold repair keeps
  30 ps of setup slack, and shift hold repair holds the nets of functional
  paths under 60 ps.

The bank
--------

The bank's flow reads the same effective constraints as in r16, and it
came out the same: the place, clock and route reports, the ECO log, the
netlist, the LEF and the three Liberty views are identical to r16's; the
GDS differs only in its header. The layout is r16's (``images/sb_bank_r16.png``).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS, in the flow
     - notes
   * - place, clock, route
     - -9.4, -8.9, -22.0 ps
     - as r16
   * - ECO, on the extracted route
     - -31.9 ps before, -7.6 ps after
     - with the flow's 100 ps chain inputs; no RSZ-3006, no port buffer freed; 160 nets routed again, 0 markers

Sign-off was run three times on that database:

1. ``--out build/signoff-bank-r17``, stopped once slack reported: the
   output budgets now meet, and the check failed only on the pending row
   that listed them (``nothing fails under the pending row ... remove the
   row``). The row was removed.
2. The same again, to the end: SIGNOFF FAIL on sdc alone. The default port
   entry of the bank's configuration, which is meant to be the loosest of
   the entries, still asked for 0.10 ns at every input:

   .. code-block:: text

      fail input_delay/func: hold_in[0], hold_in[1], hold_in[2] and 631 more: [0, 0.07] ns against the mean clock arrival at SS (min at most 0.025, max at least 0.1)

   The default entry's input maximum became 0.07 ns (9010c83);
   ``signoff run --only sdc --out build/so-bank-sdc`` then passed 21 of 21.
3. ``signoff run signoff/sb_bank.toml -j 4 --record`` (into
   ``build/signoff/sb_bank``, where the top's levels check reads it, 36
   minutes):

   .. code-block:: text

      PASS  slack        42 of 42 items passed, 419 s
      PASS  ir           2 of 2 items passed, 1696 s
      PASS  drc          3 of 3 items passed, 1729 s
      PASS  mutants      2 of 2 items passed, 2109 s
      PASS  sdc          21 of 21 items passed, 2114 s
      SIGNOFF PASS sb_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF
     - hold SS / TT / FF
   * - func
     - +6.6 / +51.9 / +67.8 ps
     - +21.9 / +15.1 / +11.6 ps
   * - shift
     - +214.0 / +404.1 / +507.0 ps
     - +21.9 / +15.1 / +11.6 ps

The worst functional path at SS is a lane into the line-match tags
(``lane0_bank[2]`` to ``u_line_match.tag_q[1][341]``). The feedthrough
that missed in r16 keeps its 122 ps against 150 ps. IR 0.37% (2.61 mV),
0 DRC markers in the judged classes, mutants 90% (85% in control logic),
power 51.1 mW.

The top
-------

.. image:: images/sortie_sb_r17.png
   :width: 1000

Placement with the west lanes' new heights, timed on the bank's views at
placement (the worst arrival of any lane at each bank's pins, ideal
clocks):

.. list-table::
   :header-rows: 1

   * - bank
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - r16's placement
     - 736.4
     - 497.2
     - 414.3
     - 332.0
     - 249.8
     - 324.8
     - 401.5
     - 468.7
   * - this run
     - 536.4
     - 467.7
     - 389.0
     - 305.5
     - 259.3
     - 331.0
     - 407.6
     - 446.7

In r16 the bit of ``u_bank0``'s ``lane1_mask[2]`` had its repeaters at
20.25 um, the lowest height, while its pin lies 6.5 um from the bank's
west edge on the north edge: its last hop ran about 70 um across the bank
and 128 um up, and took 80 ps of wire with 243 ps of slew at the pin.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - setup WNS at SS
     - hold SS / FF
     - notes
   * - place
     - 30,376
     - +86.0 ps (ideal clocks)
     -
     - 75.38% utilization, banks counted
   * - clock
     - 38,762
     - +32.0 ps
     - +4.9 ps
     - 8,024 bank outputs held to their budgets (``zero_out[0]`` has no clock arc); 4,610 endpoints, 3,712 hold buffers (r16: 2,686); 76.24%
   * - global route
     - 38,780 after repair
     - +7.4 ps before repair
     - -2.1 ps at FF before repair
     - total wire overflow 91 (r16: 64)
   * - detailed route
     - 38,780
     -
     -
     - 0 markers after 20 iterations
   * - ECO, on the extracted route
     - 39,085
     -
     -
     - routed pin skew 13.8 ps SS and 9.3 ps FF (r16: 6.5 and 5.3); 2 core and 1 ring delay steps (top registers +21.1 ps and +11.1 ps from the banks' on the mean of SS and FF); 69 hold buffers in func and 228 in shift, 2 port buffers freed; 0 markers
   * - final, extracted in the flow
     - 39,085
     - func +38.9 ps (FF +251.2 ps), shift +1,599.0 ps
     - func +14.4 / +2.8 ps, shift +33.7 / +9.5 ps
     -

The ECO was run three times on the same routed database:

1. It stopped in functional hold repair:

   .. code-block:: text

      [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_bank1/drain_addr[2]'.

   Held to its budget, the drain output needed hold delay before the top's
   port buffer, which the ECO holds.
2. With that port buffer freed, the ECO finished, but the flow's final
   timing read -27.5 ps of setup at SS from ``req1_valid`` to the enable of
   ``u_req1.u_input_gate``: a second HB4 had gone ahead of the port buffer,
   which feeds both that clock gate and ``u_req1.arrive_valid``. This
   database is kept as ``build/top_r17a_keep``.
3. With functional setup guarded in both hold repairs (9010c83), the same
   counts of hold buffers went elsewhere, ``req1_valid`` kept its single
   hold buffer, and the routed top met timing in the flow. This is the
   database signed off below.

Sign-off (``signoff run signoff/sortie_sb.toml -j 10 --record --out
build/signoff-top-r17``, 48 minutes) read the bank's passing run and
failed only on the pending row that still listed the bank level:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 553 s
   OPEN  ir           0 of 2 items passed, 1155 s
           fail drop/VDD: 2.6496 % (at most 2), 18.5 mV at u_bank1 (122.532, 77.49) [open: tool: ...]
           fail drop/VSS: 2.1119 % (at most 2), 14.8 mV at u_bank6 (626.196, 77.49) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 2494 s
   PASS  mutants      2 of 2 items passed, 2615 s
   FAIL  levels       1 of 2 items passed, 0 s
           fail pending/sb_bank: nothing fails under the pending row sortie_sb:levels:sb_bank: remove the row
   SIGNOFF FAIL sortie_sb (not signed off): 27 passed; failed: levels; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF
     - hold SS / TT / FF
   * - func
     - +38.9 / +180.3 / +251.3 ps
     - +14.8 / +7.7 / +2.8 ps
   * - shift
     - +1,599.0 / +1,711.1 / +1,770.2 ps
     - +14.8 / +7.7 / +2.8 ps

The IR check was tried again with the tool's present version and reads as
in r16, since the grid did not change. Slew is met. DRC found no marker
beyond the stock blocks' classes in 240 of 1,200 windows; LVS, equivalence,
crossings, the bench and gate-level simulation pass; mutants caught 86.7%
(75% in control logic). Power 216.1 mW. At the final extraction the banks'
core clock pins lie within 11.0 ps at SS and 7.2 ps at FF (insertion 237.6
and 149.1 ps), and the top's registers are clocked 15.0 ps after the banks'
at SS and 23.6 ps before them at FF.

The row was removed and the top signed off again on the same database
(``signoff run signoff/sortie_sb.toml -j 14 --record --out
build/signoff-top-r17``, 41 minutes), with the same figures:

.. code-block:: text

   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN sortie_sb (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Own checks
----------

Run with ``make`` on the signed-off databases (``build/own_r17``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-flat-timing``
     - PASS: func setup +6.6 ps SS, +231.0 ps FF, hold +4.6 ps SS, +5.0 ps FF; shift setup +1,264.8 ps SS, hold +16.2 ps SS, +5.0 ps FF
   * - ``check-budgets``
     - FAIL: 25 port groups miss (r16: 17)
   * - ``check-ir-spread``
     - PASS: VDD 7.29 mV (1.04%), VSS 7.00 mV (1.00%); at most 3.96 mV on a bank's VDD pins and 4.64 mV on its VSS pins
   * - ``check-scan-shift``
     - PASS: 4 bank chains and 8 top chains
   * - ``check-reset``
     - PASS
   * - ``check-latency``
     - PASS: probe 8 cycles at all 16 bank and port pairs, fence 5 cycles
   * - ``check-layout-figures``
     - PASS: SLVT 10.85% bank, 0.62% top; channels 11.976 um
   * - ``check-floorplan-sb_bank``
     - FAIL: 57.34% placed against 54 +- 2; the other 31 items pass

The budget misses (worst port of each group; 25 groups in all):

.. code-block:: text

   func SS      u_bank0   drain_*                    late        -50.5  drain_data[9]  MISS
   func SS      u_bank2   drain_*                    late        -61.5  drain_data[124]  MISS
   func SS      u_bank3   zero_out*                  early       -37.7  zero_out[0]  MISS
   func SS      u_bank4   zero_out*                  early       -52.5  zero_out[0]  MISS
   func SS      u_bank5   drain_*                    late        -64.0  drain_data[67]  MISS
   func FF      u_bank4   lane*                      early        -8.0  lane1_data[98]  MISS
   func FF      u_bank5   drain_*                    late        -10.4  drain_data[67]  MISS
   shift SS     u_bank5   drain_*                    late         -4.3  drain_data[67]  MISS
   ...

None of r16's 17 misses remains. The chain outputs of banks 3 and 4 now
hold past their capture registers (the worst, ``rsp_out0_data[165]`` of
``u_bank4``, by +26.8 ps at SS), ring_out of ``u_bank3`` by +21.9 ps, the
lanes into ``u_bank0`` arrive with +9.5 ps at SS (r16: -38.8 ps), and the
scan inputs carry no hold buffers.

The drain misses are new and come from this run's change: the top held
the drain outputs to the budget's promise, which gives them no hold time
of their own, and the L2 slice's hold at the drain ports then took delay
cells between the bank pins and the port buffers. An HB4 that covers some
16 ps at FF takes about 80 ps at SS, beyond the 60 ps that the bank's
410 ps drain budget leaves the top. With the views' arcs, in r16, the drain
outputs met their early budget by 19.6 ps or more at FF without them.
``zero_out[0]`` has no clock-to-output arc in the bank's view, so the
top's repair kept the view's timing for it.

What was not run or stays open
------------------------------

* The top is not signed off: the IR items stay pending against the tool,
  and ``make check-ir-spread`` stands in.
* 25 budget groups: the drain outputs want to be left out of the top's
  budget-held repair, or given a hold time in the bank's budget;
  ``zero_out[0]`` wants an arc of its own; one lane into ``u_bank4`` is
  8.0 ps early at FF.
* The routed clock pins of the banks spread 11.0 ps at SS (r16: 6.2 ps).
* The bank's utilization once placed (57.34%).
* The protocol models (``make model``) were not run in this run. CI
  (``.ci/run`` on a fresh clone of commit e3920b9, empty HOME) passed all
  14 steps in 1,450 s.
