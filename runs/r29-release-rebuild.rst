r29: release 1.0 rebuilt from an empty build folder on a new machine
=====================================================================

Run r29 built release 1.0 again, from an empty ``build/`` in a fresh
checkout of commit d2f6408 on a machine that held no earlier build, with
the release's one command:

::

   make THREADS=8 signoff SIGNOFF_OUT=build/signoff_r29 SIGNOFF_ARGS=--record

It started at 22:07 and ended at 02:03 with ``signoff: FAIL``, on one step
alone: the top's sign-off was stopped by the kernel at 01:32, when the
machine ran out of memory (``Out of memory: Killed process 22498
(python3)``, 8.6 GB resident) while the watermark ECO's own checks and a
co-simulation ran beside it. Every other step passed. The top's sign-off
then ran again on the same build, alone beside the ECO's bank sign-off
(``signoff run signoff/sortie_sb.toml -j 6 --record``).

.. image:: images/sortie_sb_r29.png
   :width: 700

How long each level took
------------------------

.. list-table::
   :header-rows: 1

   * - step
     - from
     - to
     - time
   * - bank, synthesis to views
     - 22:07:08
     - 23:21:02
     - 1 h 14 min
   * - bank sign-off (beside the top's build)
     - 23:21:02
     - 23:47:18
     - 26 min
   * - top, synthesis to views
     - 23:21:02
     - 01:20:47
     - 2 h 0 min
   * - own checks (beside the top's sign-off)
     - 01:20:47
     - 02:03:22
     - 43 min

Run r28 took 71 minutes for the bank and 2 hours 1 minute for the top on
its machine, so this machine is as fast.

Results
-------

The bank repeated run r28: its ECO route again stopped once with
DRT-1231 at ``line_valid[22]$_SDFF_PN0_/SI`` and routed at the second
attempt, its sign-off ended ``SIGNOFF PASS sb_bank: 28 passed``, and
``--record`` wrote every figure of ``runs/signoff.csv`` unchanged.

Every own check passed with run r28's figures:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-floorplan-sb_bank``
     - PASS
   * - ``check-flat-timing``
     - PASS: func setup +5.2 ps SS, +240.9 ps FF; hold +17.1 ps SS,
       +5.0 ps FF; shift setup +1,263.2 and +1,518.4 ps
   * - ``check-budgets``
     - PASS, least margin +4.2 ps (``ring_out_addr[1]`` of ``u_bank3``,
       early, func SS); +12.8, +12.8, +17.0, +4.2, +14.4, +17.0, +12.8 and
       +12.6 ps in ``u_bank0`` to ``u_bank7``
   * - ``check-ir-spread``, ``check-bump-points``, ``check-scan-shift``,
       ``check-reset``, ``check-latency``, ``check-layout-figures``
     - PASS

The top's sign-off, run again alone from 01:40 to 02:57 (``signoff run
signoff/sortie_sb.toml -j 6 --record``), ended as run r28's, and its
``--record`` left ``runs/signoff.csv`` unchanged:

::

   PASS  drc          3 of 3 items passed, 3986 s
   SIGNOFF PASS sortie_sb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both levels are therefore SIGNOFF PASS again with run r28's figures: bank
setup +0.52 ps and hold +12.4 ps at FF, top setup +18.9 ps at SS and hold
+5.0 ps at FF.

What failed
-----------

The top's sign-off within ``make signoff`` was killed for memory, not
judged. Its second run is above.
