Runs
====

Each row is one run of the flow that decided something. WNS, TNS and hold
are at the SS corner (0.63 V, 100 C) in functional mode, with the 5% derates,
30 ps setup and 8 ps hold uncertainty, scan flops and clock gates in, and
ideal clocks unless the stage is ``clock``. Overflow is the global router's
(or the placer's congestion report at placement). DRC is the detailed
router's marker count. Rows from r07 on are on the frozen RTL (d034095,
``LINES`` = 30); earlier rows are at 32 lines.

.. list-table::
   :header-rows: 1

   * - record
     - level
     - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - `r01 <r01-bank-place.rst>`_
     - sb_bank
     - place (first)
     - -0.0016
     - -0.0043
     - -0.0107
     - 0
     - not routed
     - 25,339 and 1,975 taps
     - 10,249 die
   * - `r01 <r01-bank-place.rst>`_
     - sb_bank
     - place
     - -0.0007
     - -0.0010
     - -0.0107
     - 0
     - not routed
     - 24,588 and 1,960 taps
     - 10,057 die
   * - `r01 <r01-bank-place.rst>`_
     - sb_bank
     - clock
     - +0.0003
     - 0
     - +0.0039 (FF +0.0047)
     - not run
     - not routed
     - 25,566 and 1,960 taps
     - 10,057 die
   * - `r02 <r02-top-place.rst>`_
     - sortie_sb
     - place (first)
     - -0.038
     - -0.090
     - +0.012
     - not measured
     - not routed
     - 26,299
     - 116,800 die
   * - `r02 <r02-top-place.rst>`_
     - sortie_sb
     - place
     - +0.0717
     - 0
     - +0.0113
     - not measured
     - not routed
     - 26,137
     - 115,362 die
   * - `r07 <r07-bank-route.rst>`_
     - sb_bank
     - global route, repaired
     - -0.0293
     - -0.599
     - +0.0053 (FF +0.0050)
     - 0
     - not routed
     - 27,227 and 1,957 taps
     - 10,024 die
   * - `r07 <r07-bank-route.rst>`_
     - sb_bank
     - route (57 iterations)
     - not timed
     - not timed
     - not timed
     - 0
     - 1 (short at a register file pin)
     - 27,227 and 1,957 taps
     - 10,024 die
   * - `r09 <r09-bank-signoff.rst>`_
     - sb_bank
     - final, extracted, rerouted, no ECO
     - -0.0232 (signoff -0.0122)
     - -0.483
     - +0.0079 (FF +0.0034, signoff TT -0.0061)
     - 0
     - 0
     - 27,227 and 1,957 taps
     - 10,024 die
   * - `r08 <r08-top-clock-route.rst>`_
     - sortie_sb
     - clock
     - +0.0001
     - 0
     - +0.0142 (FF +0.0051)
     - not run
     - not routed
     - 37,320
     - 115,362 die
   * - `r08 <r08-top-clock-route.rst>`_
     - sortie_sb
     - global route, repaired
     - +0.0165
     - 0
     - FF +0.0011
     - about 23k in FastRoute; CUGR not reported
     - not routed
     - 37,414
     - 115,362 die
   * - `r08 <r08-top-clock-route.rst>`_
     - sortie_sb
     - 4 detailed iterations, extracted
     - -0.0402
     - -0.318
     - -0.0693 (FF -0.0453)
     - not measured
     - 7,575
     - 37,414
     - 115,362 die
   * - `r10 <r10-top-route-trial.rst>`_
     - sortie_sb
     - place
     - +0.0523
     - 0
     - not timed
     - not reported
     - not routed
     - 31,673
     - 115,362 die
   * - `r10 <r10-top-route-trial.rst>`_
     - sortie_sb
     - clock
     - +0.0002
     - 0
     - -0.0111 at FF
     - not run
     - not routed
     - 35,345
     - 115,362 die
   * - `r10 <r10-top-route-trial.rst>`_
     - sortie_sb
     - route (26 iterations), extracted
     - -0.0051
     - not recorded
     - -0.0152 (FF -0.0007)
     - 91
     - 0
     - 35,378
     - 115,362 die
   * - `r11 <r11-top-signoff-trial.rst>`_
     - sortie_sb
     - ECO, final, extracted
     - +0.0079
     - 0
     - FF -0.0068
     - not recorded
     - 0
     - not recorded
     - 115,362 die
   * - `r13 <r13-rebuild.rst>`_
     - sb_bank
     - clock
     - -0.0089
     - -0.053
     - +0.0139
     - not run
     - not routed
     - 28,959 and 1,957 taps
     - 10,024 die
   * - `r13 <r13-rebuild.rst>`_
     - sb_bank
     - global route, repaired
     - -0.0690
     - -3.179
     - +0.0086 at FF
     - 28
     - not routed
     - 29,177 and 1,957 taps
     - 10,024 die
   * - `r13 <r13-rebuild.rst>`_
     - sb_bank
     - ECO, final, extracted
     - -0.0554 (registers +0.0005)
     - -1.356
     - +0.0111 at FF (TT +0.0200)
     - 28
     - 0
     - 29,177 and 1,957 taps
     - 10,024 die
   * - `r13 <r13-rebuild.rst>`_
     - sortie_sb
     - place
     - +0.0254
     - 0
     - +0.0109
     - not reported
     - not routed
     - 31,447
     - 115,362 die
   * - `r13 <r13-rebuild.rst>`_
     - sortie_sb
     - clock
     - -0.0003
     - -0.0003
     - +0.0045 at FF
     - not run
     - not routed
     - 34,892
     - 115,362 die
   * - `r13 <r13-rebuild.rst>`_
     - sortie_sb
     - route, final without ECO, extracted
     - -0.0084
     - -0.019
     - +0.0010 at FF
     - 105
     - 0
     - 35,067
     - 115,362 die
   * - `r14 <r14-rebuild.rst>`_
     - sb_bank
     - clock
     - -0.0089
     - -0.053
     - +0.0139
     - not run
     - not routed
     - 28,959 and 1,957 taps
     - 10,024 die
   * - `r14 <r14-rebuild.rst>`_
     - sb_bank
     - global route, repaired
     - -0.0110
     - -0.095
     - +0.0147 at FF
     - 0
     - not routed
     - 29,033 and 1,957 taps
     - 10,024 die
   * - `r14 <r14-rebuild.rst>`_
     - sb_bank
     - ECO, final, sign-off extraction
     - -0.0402 (outputs -0.0188)
     - -0.052
     - +0.0111 at FF
     - 0
     - 0
     - 29,037 and 1,957 taps
     - 10,024 die
   * - `r14 <r14-rebuild.rst>`_
     - sortie_sb
     - place
     - +0.0733
     - 0
     - not timed
     - not reported
     - not routed
     - 30,323
     - 115,362 die
   * - `r14 <r14-rebuild.rst>`_
     - sortie_sb
     - clock
     - +0.0016
     - 0
     - +0.0051 at FF
     - not run
     - not routed
     - 33,959
     - 115,362 die
   * - `r14 <r14-rebuild.rst>`_
     - sortie_sb
     - route, ECO, final, extracted
     - +0.0209
     - 0
     - +0.0051 at FF (shift +0.0012)
     - 66 (CUGR)
     - 0
     - 34,026
     - 115,362 die
   * - `r15 <r15-eco.rst>`_
     - sb_bank
     - ECO, final, sign-off extraction
     - -0.0070 (outputs; registers met)
     - -0.041
     - +0.0110 at FF
     - 0
     - 0
     - 29,036 and 1,957 taps
     - 10,024 die
   * - `r15 <r15-eco.rst>`_
     - sortie_sb
     - place
     - +0.0816
     - 0
     - not timed
     - not reported
     - not routed
     - 30,315
     - 115,362 die
   * - `r15 <r15-eco.rst>`_
     - sortie_sb
     - clock
     - +0.0006
     - 0
     - +0.0051 at FF
     - not run
     - not routed
     - 34,022
     - 115,362 die
   * - `r15 <r15-eco.rst>`_
     - sortie_sb
     - route, ECO, final, extracted
     - +0.0277
     - 0
     - +0.0051 at FF (shift +0.0128)
     - 70 (CUGR)
     - 0
     - 34,436
     - 115,362 die
   * - `r16 <r16-budgets.rst>`_
     - sb_bank
     - place
     - -0.0094
     - not reported
     - not timed
     - 0
     - not routed
     - 27,103
     - 10,024 die
   * - `r16 <r16-budgets.rst>`_
     - sb_bank
     - route, ECO, final, sign-off extraction
     - -0.0076 (outputs; registers met)
     - -0.046
     - +0.0116 at FF
     - 0
     - 0
     - 29,040
     - 10,024 die
   * - `r16 <r16-budgets.rst>`_
     - sortie_sb
     - place
     - +0.0739
     - 0
     - not timed
     - not reported
     - not routed
     - 30,389
     - 115,000 die
   * - `r16 <r16-budgets.rst>`_
     - sortie_sb
     - clock
     - +0.0014
     - 0
     - +0.0050 at FF
     - not run
     - not routed
     - 35,243
     - 115,000 die
   * - `r16 <r16-budgets.rst>`_
     - sortie_sb
     - route, ECO, final, sign-off extraction
     - +0.0215
     - 0
     - +0.0051 at FF (shift +0.0051)
     - 64 (CUGR)
     - 0
     - 35,546
     - 115,000 die
   * - `r17 <r17-budgets.rst>`_
     - sb_bank
     - route, ECO, final, sign-off extraction (databases as r16)
     - +0.0066
     - 0
     - +0.0116 at FF
     - 0
     - 0
     - 29,040
     - 10,024 die
   * - `r17 <r17-budgets.rst>`_
     - sortie_sb
     - place
     - +0.0860
     - 0
     - not timed
     - not reported
     - not routed
     - 30,376
     - 115,000 die
   * - `r17 <r17-budgets.rst>`_
     - sortie_sb
     - clock
     - +0.0320
     - 0
     - +0.0049 at FF
     - not run
     - not routed
     - 38,762
     - 115,000 die
   * - `r17 <r17-budgets.rst>`_
     - sortie_sb
     - route, ECO, final, sign-off extraction
     - +0.0389
     - 0
     - +0.0028 at FF (shift +0.0028)
     - 91 (CUGR)
     - 0
     - 39,085
     - 115,000 die
   * - `r18 <r18-budgets-met.rst>`_
     - sb_bank
     - timing views written again (layout as r17)
     - as r17
     - as r17
     - as r17
     - as r17
     - as r17
     - 29,040
     - 10,024 die
   * - `r18 <r18-budgets-met.rst>`_
     - sortie_sb
     - clock
     - +0.0320
     - 0
     - +0.0050 at FF
     - not run
     - not routed
     - 36,297
     - 115,000 die
   * - `r18 <r18-budgets-met.rst>`_
     - sortie_sb
     - route, ECO, final, sign-off extraction
     - +0.0337
     - 0
     - -0.0008 at FF (shift -0.0008)
     - 101 (CUGR)
     - 0
     - 36,841
     - 115,000 die
   * - `r19 <r19-bank-outline-trial.rst>`_
     - sb_bank
     - place (larger core, trial)
     - -0.0063
     - -0.3462
     - +0.0085
     - not reported
     - not routed
     - 27,051
     - 10,605 die
   * - `r19 <r19-bank-outline-trial.rst>`_
     - sb_bank
     - route, ECO, final, sign-off slack (trial)
     - -0.0363
     - -1.317
     - +0.0099
     - 0
     - 0
     - 28,859
     - 10,605 die
   * - `r20 <r20-bank-at-54.rst>`_
     - sb_bank
     - place (wide nets as trees)
     - -0.0051
     - -0.3015
     - +0.0086
     - not reported
     - not routed
     - 27,201
     - 10,605 die
   * - `r20 <r20-bank-at-54.rst>`_
     - sb_bank
     - route, ECO, final, sign-off slack
     - -0.0011
     - -0.0011
     - +0.0195
     - 0
     - 0
     - 28,994
     - 10,605 die
   * - `r21 <r20-bank-at-54.rst>`_
     - sb_bank
     - ECO (sizing 6 ps over), final, sign-off
     - +0.0005
     - 0
     - +0.0210
     - 0
     - 0
     - 28,994
     - 10,605 die
   * - `r21 <r21-top-on-new-outline.rst>`_
     - sortie_sb
     - route (global, repaired)
     - +0.0330
     - 0
     - +0.0211
     - 59
     - 0
     - 36,585
     - 120,572 die
   * - `r21 <r21-top-on-new-outline.rst>`_
     - sortie_sb
     - ECO, hold ECO, final, sign-off
     - +0.0449
     - 0
     - +0.0178 (FF +0.0050)
     - not run
     - 0
     - 37,006
     - 120,572 die
   * - `r23 <r23-top-grid-trial.rst>`_
     - sortie_sb
     - grid rebuilt on r18's routed top, ir only (trial)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - r18's
     - 115,000 die
   * - `r24 <r24-clean-build.rst>`_
     - sb_bank
     - empty build folder to sign-off
     - +0.0005
     - 0
     - +0.0124 (FF)
     - 0
     - 0
     - 28,994
     - 10,605 die
   * - `r24 <r24-clean-build.rst>`_
     - sortie_sb
     - empty build folder to sign-off
     - +0.0189
     - 0
     - +0.0171 (FF +0.0050)
     - 72
     - 0
     - 36,683 placed
     - 120,572 die
   * - `r25 <r26-hold-eco-buffers.rst>`_
     - sortie_sb
     - hold ECO moving delay cells, final timing (stopped)
     - +0.0189
     - 0
     - +0.0171 (FF +0.0050)
     - not run
     - 0
     - 36,683 placed
     - 120,572 die
   * - `r26 <r26-hold-eco-buffers.rst>`_
     - sortie_sb
     - hold ECO buffering delay cells, final, sign-off
     - +0.0189
     - 0
     - +0.0171 (FF +0.0050)
     - not run
     - 0
     - 36,697 placed
     - 120,572 die
   * - `r27 <r27-clock-level-trial.rst>`_
     - sortie_sb
     - hold ECO levelling the clocks, on a copy of r26's build (trial)
     - +0.0189
     - 0
     - +0.0171 (FF +0.0050)
     - not run
     - 0
     - 36,699 placed
     - 120,572 die
   * - `r28 <r28-release.rst>`_
     - sb_bank
     - release 1.0: empty build folder to sign-off and --release
     - +0.0005
     - 0
     - +0.0124 (FF)
     - 0
     - 0
     - 28,994
     - 10,605 die
   * - `r28 <r28-release.rst>`_
     - sortie_sb
     - release 1.0: empty build folder to sign-off and --release
     - +0.0189
     - 0
     - +0.0171 (FF +0.0050)
     - 72
     - 0
     - 36,699 placed
     - 120,572 die
   * - `r29 <r29-release-rebuild.rst>`_
     - sb_bank
     - release 1.0 again from an empty build folder on a new machine
     - +0.0005
     - 0
     - +0.0124 (FF)
     - 0
     - 0
     - 28,994
     - 10,605 die
   * - `r29 <r29-release-rebuild.rst>`_
     - sortie_sb
     - release 1.0 again; the sign-off inside make signoff killed for memory and run again
     - +0.0189
     - 0
     - +0.0171 (FF +0.0050)
     - 72
     - 0
     - 36,699 placed
     - 120,572 die
   * - `r30 <r30-watermark-eco.rst>`_
     - sb_bank
     - watermark ECO on r29's routed bank: 9 cells added, none moved
     - +0.0006
     - 0
     - +0.0124 (FF)
     - 0
     - 0
     - 29,003
     - 10,605 die
   * - `r30 <r30-watermark-eco.rst>`_
     - sortie_sb
     - r29's top with the ECO's bank
     - +0.0189
     - 0
     - +0.0171 (FF +0.0050)
     - 72
     - 0
     - 36,699 placed
     - 120,572 die
   * - `r31 <r31-release-1.1-signoff.rst>`_
     - sb_bank
     - release 1.0 and its watermark ECO from an empty build folder in one make signoff
     - +0.0005 (ECO +0.0006)
     - 0
     - +0.0124 (FF)
     - 0
     - 0
     - 28,994 (ECO 29,003)
     - 10,605 die
   * - `r31 <r31-release-1.1-signoff.rst>`_
     - sortie_sb
     - release 1.0's top and the top on the ECO's bank, in the same make signoff
     - +0.0189
     - 0
     - +0.0171 (FF +0.0050)
     - 72
     - 0
     - 36,699 placed
     - 120,572 die
   * - `r33 <r33-release-1.1-handoff.rst>`_
     - sb_bank
     - the bank ECO at the release bars (run r31's build): SIGNOFF FAIL on the command's rtl fault alone
     - +0.0006
     - 0
     - +0.0124 (FF)
     - 0
     - 0
     - 29,003
     - 10,605 die
   * - `r33 <r33-release-1.1-handoff.rst>`_
     - sortie_sb
     - the top on the ECO's bank at the release bars, and release 1.1's hand-off: SIGNOFF FAIL on levels alone
     - +0.0189
     - 0
     - +0.0171 (FF +0.0050)
     - 72
     - 0
     - 36,699 placed
     - 120,572 die
   * - `r35 <r35-release-1.1-bit5.rst>`_
     - sb_bank
     - ECO without the watermark's bit 5 at the release bars: SIGNOFF PASS (30 passed), after its figures were recorded
     - +0.0005
     - 0
     - +0.0210 (FF +0.0125)
     - 0
     - 0
     - 29,003 placed
     - 10,605 die
   * - `r35 <r35-release-1.1-bit5.rst>`_
     - sortie_sb
     - the top on that bank in make signoff with --release: SIGNOFF FAIL on levels alone (30 passed), from a lookup of the bank's report by name
     - +0.0189
     - 0
     - +0.0171 (FF +0.0050)
     - 72
     - 0
     - 36,699 placed
     - 120,572 die
   * - `r35 <r35-release-1.1-bit5.rst>`_
     - sortie_sb
     - the top on that bank at the release bars, with the bank's report named (commit 8537567): SIGNOFF PASS (31 passed), and release 1.1's hand-off
     - +0.0189
     - 0
     - +0.0171 (FF +0.0050)
     - 72
     - 0
     - 36,699 placed
     - 120,572 die

The mutant check's first run is recorded in `r03 <r03-mutants.rst>`_, the
choice of ``LINES`` in `r04 <r04-lines.rst>`_, the drain rate and record
release in `r05 <r05-drain-rate.rst>`_, the later mutant and coverage runs
in `r06 <r06-mutants.rst>`_, and the answers to the survivors of the r17
and r18 draws in `r22 <r22-mutant-survivors.rst>`_.

The RTL is frozen at commit d034095.

Release 1.0 is run r28, built from commit 9781ddd: both levels SIGNOFF
PASS in ``make signoff`` and again with ``signoff run --release``. Run r29
built it again from an empty folder on a new machine with the same
figures.

Release 1.1 is signed off in run r35. Its watermark ECO is run r30, on run
r29's build, and run r31 (commit ccd6f83) built release 1.0 and the ECO
from an empty folder in one ``make signoff``: release 1.0's levels are
SIGNOFF PASS, the bank ECO is SIGNOFF OPEN on its ``rtl`` row, a fault of
the command, and the top on it SIGNOFF OPEN on ``levels`` alone, behind
the bank. Run r32 (`r32 <r32-rtl-check-probes.rst>`_) narrowed the
``rtl`` fault to one register: the check fails on every probed netlist
that keeps bit 5 of the watermark, which saturation never sets, the
patched RTL's own plain synthesis included. Run r33 put both ECO levels
through ``--release`` at commit 7867216 (the bank SIGNOFF FAIL on ``rtl``
alone, the top on ``levels`` alone, every figure as in run r31) and
handed release 1.1 off from those databases, marked as not signed off.
After that commit, run r34 (`r34 <r34-bench-full-bank.rst>`_) added
``free_full_bank`` to the patched bench, which catches three hand-made
mutants of the removal compare that every earlier bench missed.

Run r35 (`r35 <r35-release-1.1-bit5.rst>`_) leaves out the bank
watermark's bit 5, which no stored value sets, in the RTL patch and in a
second ECO step that removes its three registers. The bank ECO's ``rtl``
check then passes, and the bank ECO is SIGNOFF PASS under the release
bars at commit a640da7. The top on it failed only ``levels``, which
looked for the bank's report under release 1.0's name; commit 8537567
names each top's bank report, and at that commit the top on the edited
bank is SIGNOFF PASS under the release bars. Release 1.1 is signed off
and was handed off from commit a907a4b.
