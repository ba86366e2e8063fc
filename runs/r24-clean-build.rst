r24: both levels from an empty build folder, with the grid of trial r23
=======================================================================

Both levels were built from an empty ``build/`` at 8 threads on a new
machine, with the scripts of commit 4636bab: ``make THREADS=8
final-sb_bank`` from 03:11, then ``make THREADS=8 signoff`` from 04:15,
which found the bank's stages up to date, built its views and the top, and
ran the bank's sign-off beside the top's build and the own checks beside
the top's sign-off. Three changes to the top came with it: the grid of
trial r23 (bank-row M8 straps of 2 um at a 3 um pitch, two more stacks on
every bank pin beside the mid-height), bump columns and M9 straps placed
from the die by ``scripts/bump_points.py``, and a feed of the core's upper
rail that reads which net owns that rail. The run ended ``signoff: FAIL``
on the top's sign-off and the budget check.

.. image:: images/sortie_sb_r24.png
   :width: 700

The bank
--------

The bank repeated run r21 figure for figure, so the flow repeats at a
pinned thread count on a new machine. Its ECO route again stopped once
with DRT-1231 at ``line_valid[22]$_SDFF_PN0_/SI`` and routed at the second
attempt (901 s), unattended.

::

   SIGNOFF PASS sb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   setup/func/SS   0.00052 ns (at least 0), lane0_bank[0] to tap_data[204]$_DFF_P_/D
   hold/func/FF    0.012371 ns (at least 0), u_drain.read_pending_q[1]$_SDFF_PP0_/QN to u_drain.read_pending_q[0]$_SDFF_PP0_/SI
   drop/VSS        0.39514 % (at most 0.5), 2.77 mV

A ``signoff run signoff/sb_bank.toml --release`` on the same database
(``build/signoff-release/sb_bank``) also ended in SIGNOFF PASS.

The top
-------

The floorplan log reads ``Top row's VSS rail fed by 16 M3 straps`` and
``Added 832 stacks beside the banks' mid-height``. The static IR drop now
passes on both rails in the sign-off command, and the run failed only on
the VSS row that the pending list still held:

.. list-table::
   :header-rows: 1

   * - figure
     - r21
     - r24
   * - sign-off ir, VDD
     - 2.41% (16.9 mV)
     - 1.85% (13.0 mV at ``u_bank1``)
   * - sign-off ir, VSS
     - 2.905% (20.3 mV, north rail)
     - 2.07% (14.5 mV at ``u_bank6``)
   * - ``make check-ir-spread``, VDD / VSS
     - 1.22% / 1.64%
     - 0.92% / 1.08%
   * - setup func SS / TT / FF (ps)
     - +44.9 / +177.6 / +247.8
     - +18.9 / +171.1 / +242.1
   * - hold func SS / TT / FF (ps)
     - +17.8 / +10.2 / +5.0
     - +17.1 / +10.1 / +5.0
   * - top registers from the banks', core clock SS / FF
     - +3.7 / +4.8 ps
     - +19.9 / +10.5 ps
   * - least lane budget margin (flat, func SS)
     - +30.5 ps
     - -0.5 ps (``lane0_mask[28]`` into ``u_bank7``)

Two items failed:

::

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 11 pins over; worst hold11265/Y 0.3775 ns (at most 0.32), hold11207/Y 0.3619 ns (at most 0.32)
   FAIL  record       20 of 21 items passed
         fail setup_slack_ns: 0.018874, recorded as 0.044939 (within 0.02)
   budgets: FAIL
   func SS      u_bank7   lane*                      late         -0.5  lane0_mask[28]  MISS

Cause
-----

All eleven slew misses are HB4xp67 delay cells that the ECO's hold repair
put on lanes into ``u_bank3``, beside the lanes' repeaters in the centre
(x = 338 um), so that each drove up to 76 um of wire to its bank pin. The
ECO's own slew repair runs before its hold repair, and the hold ECO stage
had found hold met and changed nothing.

The late lane and the lower setup figure have one cause. The ECO's report
of the clock pins, on the routed and extracted database, had the top's
registers +1.9 ps from the banks' at SS. After the ECO's detailed route
they were +19.9 ps, with every tree cell in place: the copy of the bank
pin's branch that feeds the top's registers kept its buffers, but its three
wires came out longer (the loads of ``core_clock_top_1`` to ``_3`` rose from
20.7, 18.5 and 8.0 fF to 27.2, 21.8 and 10.2 fF), which adds 18 ps on the
way to every top register. The lanes leave top registers, so they left
18 ps later than the ECO had timed them.

Fix
---

The hold ECO stage (``flow/sortie_sb/eco_hold.tcl``), which reads the
ECO's routed wires as sign-off does, now moves each delay cell whose output
slew exceeds 90% of the limit next to its load, holds the lanes to their
setup budgets on the clock as routed and repairs them, and routes its
edits whenever a net changed. On this run's database it moved 14 delay
cells, swapped the threshold voltage of one cell on the late lane, whose
budget check read -3.8 ps in the flow's timing (the least lane margin then
read +12.9 ps), and added no hold cell. Run r25 is that change.

Not fixed: the top's registers stay about 20 ps (SS) and 10 ps (FF) late
against the banks', since the hold ECO stage does not touch the clock.
Flat timing meets hold with them (+2.5 ps at FF on ``req0_source[2]`` into
``arrive_source[2]``, an input port timed from the banks' registers).

Own checks
----------

Every own check but the budgets passed: flat timing (func setup +5.2 ps SS
and +250.3 ps FF, hold +17.1 and +2.5 ps; shift hold +17.1 and +5.0 ps),
``check-ir-spread``, ``check-bump-points``, scan shift through the bank's 4
and the top's 8 chains, the four-state reset, latency (probe 8 cycles at
all 16 pairs, fence 5) and the layout figures. The bank's floorplan check
passed at 53.41% placed.
