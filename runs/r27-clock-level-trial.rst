r27: the hold ECO levels the top's registers with the banks' again (trial)
==========================================================================

In run r26 the top's core clock registers came out +18.2 ps (SS) and
+9.4 ps (FF) from the banks' registers in the flow's final timing, although
the timing ECO had left them at +1.9 and -3.4 ps on the routed wires that
it read (``route_clock_pins.rpt``). The cause is in the ECO's detailed
route: the pins of the branch copy's nets were unchanged between the
routed database and the ECO's globally routed one, and every net kept its
wires into the detailed route, but the router's repair passes took the
copy's nets ``core_clock_top_1_out`` to ``_3_out`` on longer ways. Their
capacitance at SS in the extracted SPEF:

.. list-table::
   :header-rows: 1

   * - net
     - route (fF)
     - ECO (fF)
   * - ``core_clock_top_1_out``
     - 19.0
     - 25.5
   * - ``core_clock_top_2_out``
     - 16.8
     - 20.1
   * - ``core_clock_top_3_out``
     - 6.3
     - 8.5
   * - ``core_clock_root_out``
     - 29.0
     - 29.6

Of the other clock nets, the two inner H-tree branches gained 0.8 and
0.6 fF, ``ring_clock_top_2_out`` lost 1.0 fF, and none moved by more than
0.5 fF (the capacitance of every net named for a clock, ``route.spef``
against ``eco.spef``). The hold ECO, which reads
the ECO's extracted wires as sign-off does, now levels the two clocks
again with the timing ECO's own procedure (``level_top_registers`` in
``flow/lib/top_clock.tcl``, shared by both ECOs): one BUFx4f ahead of each
bank trunk, or ahead of the top's registers, for each 12.5 ps of the mean
offset over SS and FF.

The trial ran the top's hold ECO stage and everything after it on a copy
of run r26's build folder, with the scripts of commit 7d46ef5, at
``THREADS=8`` (``make THREADS=8 final-sortie_sb``). The earlier stages'
stamps were brought to the new hash by hand in that copy, since the
shared procedure moved into a file that they also read and their content
did not change; this is no build to sign off from.

::

   core_clk: bank registers 479.8 ps, top registers 499.6 ps at SS
   core_clk: bank registers 299.6 ps, top registers 310.1 ps at FF
   core_clk: top registers +15.2 ps from the banks' on the mean of the corners, 1 delay steps
   ring_clk: top registers -2.4 ps from the banks' on the mean of the corners, 0 delay steps
   14 delay cells buffered
   func after the ECO hold: SS 17.14, FF 5.01 ps
   shift after the ECO hold: SS 36.47, FF 13.93 ps
   16 cells added, 32 nets changed

The stage's detailed route kept every other wire and ended with no marker
(1,343 s, first attempt).

.. list-table::
   :header-rows: 1

   * - figure
     - r26
     - r27 (trial)
   * - top registers from the banks', core clock SS / FF (ps, flow's final timing)
     - +18.2 / +9.4
     - +0.8 / -0.6
   * - ring clock SS / FF (ps)
     - -6.1 / +1.2
     - -6.1 / +1.2
   * - core clock pin skew SS / FF (ps)
     - 8.6 / 5.2
     - 8.6 / 5.2
   * - core clock pin insertion SS / FF (ps)
     - 241.2 / 151.9
     - 257.5 / 161.1
   * - top func setup SS / FF, hold SS / FF (ps, flow's final timing)
     - +18.9 / +242.4, +17.1 / +5.0
     - +18.9 / +242.4, +17.1 / +5.0
   * - pins over the slew limit (flow's final timing)
     - 0
     - 0
   * - flat func setup SS / FF, hold SS / FF (ps)
     - +5.2 / +248.4, +17.1 / +2.4
     - +5.2 / +240.9, +17.1 / +5.0
   * - flat shift setup SS / FF, hold SS / FF (ps)
     - +1,263.2 / +1,518.4, +17.1 / +5.0
     - +1,263.2 / +1,518.4, +17.1 / +5.0
   * - least budget margin in any context (ps)
     - +3.7 (``rsp_out1_mask[11]`` of ``u_bank3``, early at FF)
     - +4.2 (``ring_out_addr[1]`` of ``u_bank3``, early at SS)
   * - least lane margin, late (ps)
     - +18.1
     - +19.7 (``lane0_mask[28]`` into ``u_bank7``, SS)

Flat timing and the budgets ran with ``make check-flat-timing
check-budgets`` on copies of the trial's netlists and SPEF, both PASS. The
least budget margin in each context: ``u_bank0`` +12.8, ``u_bank1``
+12.8, ``u_bank2`` +17.0, ``u_bank3`` +4.2, ``u_bank4`` +14.4,
``u_bank5`` +17.0, ``u_bank6`` +12.8, ``u_bank7`` +12.6 ps.

The sign-off command did not run on the trial; the change goes into the
clean build of run r28.

.. image:: images/sortie_sb_r28.png

The picture is run r28's; the trial's own picture was the same file byte for byte.
