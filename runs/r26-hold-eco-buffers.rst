r26: the hold ECO buffers the slow delay cells and holds the lanes to their budgets
===================================================================================

Run r24 failed the top's sign-off on 11 lane delay cells over the slew
limit, and flat timing on one lane 0.5 ps late against its budget (see
run r24). Both came from the ECO's detailed route, after the ECO had timed
its edits. The hold ECO stage, which reads the ECO's routed wires as
sign-off does, now repairs both. Runs r25 and r26 rebuilt the top from that
stage in r24's build folder with ``make THREADS=8 signoff
SIGNOFF_ARGS=--record`` (run r26 with the scripts of commit 5e18ec9). The bank's stages were up to date, and its
sign-off ran again beside the top's build.

Run r25: moving the delay cells
-------------------------------

The first version moved each delay cell whose output slew exceeded 90% of
the 320 ps limit next to its load, and held the lanes to their setup
budgets on the routed clock. It moved 14 cells and swapped the threshold
voltage of one cell on ``lane0_mask[28]`` into ``u_bank7``, whose budget
check read -3.8 ps in the flow's timing and then met it. The flow's final
timing then read 3 other pins over the limit:

::

   lane_west_391_1/A                     320.00  349.18  -29.18 (VIOLATED)
   lane_west_403_1/A                     320.00  344.53  -24.53 (VIOLATED)
   lane_west_345_1/A                     320.00  337.71  -17.71 (VIOLATED)

A moved delay cell takes the repeater's net with it to the bank pin, so
the repeater then drives the long wire and the next repeater on one net.
The hold ECO's timer could not see this, because it keeps the extracted
wires of a net whose cell moved. The run was stopped before its sign-off.

Run r26: a buffer after the delay cell
--------------------------------------

The hold ECO now leaves the delay cell in place and puts a BUFx6f beside
it to drive the long wire. The timer estimates the nets that the new
buffer makes, so the stage sees what it changed.

::

   14 delay cells buffered
   5312 bank lane inputs meet their setup budgets
   [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
   func after the ECO hold: SS 17.14, FF 5.01 ps
   shift after the ECO hold: SS 36.47, FF 13.93 ps
   14 cells added, 33 nets changed

The stage's detailed route kept every other wire and ended with no marker
(1,299 s, first attempt). The flow's final timing reads no pin over the
slew limit, and the top's figures otherwise stand as in run r24:

.. list-table::
   :header-rows: 1

   * - figure
     - r24
     - r26
   * - pins over the slew limit at SS (sign-off)
     - 11 (0.3775 ns worst)
     - 0
   * - setup func SS / TT / FF (ps, sign-off)
     - +18.9 / +171.1 / +242.1
     - +18.9 / +171.1 / +242.4
   * - hold func SS / TT / FF (ps, sign-off)
     - +17.1 / +10.1 / +5.0
     - +17.1 / +10.1 / +5.0
   * - least lane margin, late (flat, func SS)
     - -0.5 ps (``lane0_mask[28]`` into ``u_bank7``)
     - +18.1 ps (``lane1_data[180]`` into ``u_bank0``)
   * - least budget margin in any context
     - -0.5 ps
     - +3.7 ps (``rsp_out1_mask[11]`` of ``u_bank3``, early at FF)
   * - flat timing, func setup SS / FF, hold SS / FF (ps)
     - +5.2 / +250.3, +17.1 / +2.5
     - +5.2 / +248.4, +17.1 / +2.4
   * - top registers from the banks', core clock SS / FF (ps)
     - +19.9 / +10.5
     - +18.2 / +9.4
   * - sign-off ir, VDD / VSS
     - 1.85% / 2.07%
     - 1.85% / 2.07%

Sign-off of the top (``signoff run signoff/sortie_sb.toml -j 10
--record``, from ``make signoff``):

::

   PASS  electrical   13 of 13 items passed, 496 s
   PASS  slack        36 of 36 items passed, 499 s
   PASS  ir           2 of 2 items passed, 1247 s
   PASS  routing      6 of 6 items passed, 1611 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sortie_sb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: PASS

The bank's sign-off ran again in the same ``make signoff`` at 3 jobs and
ended ``SIGNOFF PASS sb_bank: 28 passed`` with the figures of run r24.

Every own check passed: flat timing and the budgets in all four sessions,
``check-ir-spread`` (VDD 0.92%, VSS 1.08%), ``check-bump-points``, scan
shift through the bank's 4 and the top's 8 chains, the four-state reset,
latency (probe 8 cycles at all 16 pairs, fence 5), the layout figures and
the bank's floorplan check (53.41% placed).

What was not done: the top's registers still come out about 18 ps (SS) and
9 ps (FF) after the banks' registers, since the ECO's route lengthens the
wires of the branch copy that feeds them and nothing rebalances it after
the route. The run is not one ``make signoff`` from an empty folder at a
single commit: the top was redone from its hold ECO stage in run r24's
build folder.

Hand-off
--------

``make handoff HANDOFF_RUN=r26 SIGNOFF_OUT=build/signoff_run_r26`` on
commit 65c1a4b copied 27 files (651 MB) from this build into
``build/handoff``, with both levels' verdicts and the steps of ``make
signoff`` in its manifest, and ``sha256sum -c`` on ``MANIFEST.sha256``
passed. Its largest files are the top's GDS with the banks merged
(179.0 MB), the top's SPEF at each corner (88.4 MB each) and the bank's SPEF
at each corner (53.5 MB each). The views of the top (LEF and Liberty at SS,
TT and FF, one corner a session) were written by ``make signoff`` in this
run.
