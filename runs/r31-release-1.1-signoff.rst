r31: release 1.0 and its watermark ECO from an empty build, all four sign-offs
==============================================================================

This run built release 1.0 and the watermark ECO of release 1.1 from an
empty ``build/`` on a new machine and signed off all four configurations,
with every own check on both builds. It follows run r30, whose top ECO
missed its mutant bar on the patched bench.

How it was run
--------------

* 17:24 to 19:00: ``make THREADS=8 synth-sb_bank floorplan-sb_bank
  pdn-sb_bank place-sb_bank clock-sb_bank route-sb_bank eco-sb_bank
  final-sb_bank views-sb_bank`` at commit 6ad6083, from an empty folder,
  while the bench patch below was written. Release 1.0's bank inputs are
  the same at every commit of this run. ``eco-sb_bank`` was then also the
  name of the watermark ECO's own target, so this step built the ECO's
  bank too (see below).
* 19:00 to 22:00: ``make THREADS=8 signoff SIGNOFF_OUT=build/signoff_r31
  SIGNOFF_ARGS=--record`` at commit ccd6f83 in a clean checkout, on the same
  folder. It found the bank and the ECO's bank up to date by their inputs'
  content and ran every other step.

.. list-table:: Time of each level (8 threads)
   :header-rows: 1

   * - level
     - from, to
     - time
   * - release 1.0 bank, synthesis to views
     - 17:24 to 18:40
     - 76 min (route 40 min, ECO route 20 min)
   * - watermark ECO of the bank: edit, incremental route, final, views
     - 18:40 to 19:00
     - 19.5 min (incremental route 810 s)
   * - release 1.0 top, synthesis to views
     - 19:00 to 20:46
     - 1 h 46 min (route 34 min, ECO route 18 min, hold ECO route 20 min)
   * - watermark ECO of the top: patched synthesis, database, GDS, views
     - 20:46 to 20:50
     - 3.5 min
   * - bank sign-off, release 1.0 and ECO (side by side, -j 6 each)
     - 19:00 to 19:28
     - 25 and 28 min
   * - top sign-off, release 1.0 and ECO (side by side, -j 6 each)
     - 20:46 to 21:46 and 20:54 to 21:54
     - 59 and 60 min
   * - own checks, release 1.0 then ECO
     - 20:46 to 21:19 and 21:19 to 22:00
     - 33 and 41 min

The whole run took 4 hours 35 minutes (17:24:41 to 21:59:59), with the hand-made mutant runs and the two ECO mutant sign-offs of the bench patch beside its first hour and a half from the empty folder.

The bench patch: removals from the young end
--------------------------------------------

Run r30's top ECO caught 25 of 30 mutants against a bar of 26: mutant 16
(``u_bank2.u_line_match.remove_position[24]`` stuck at 1) and mutant 22
(bit 0 of ``order_q[24]`` stuck at 0 in ``order_q[i] == drain_line``, in
``u_bank1``) survived. Release 1.0's ``age_reuse`` freed lines from places
24 to 27 of a full bank by fences with the watermark at 63; with the
watermark at 25 the drain holds the two oldest lines first, and r30's
patched case freed no line beyond place 23.

The patched ``age_reuse`` now begins with ``free_young_end``: seven rounds,
each with the L2 stopped behind a full bank of 30 lines, free one line by a
fence of its own source: first the line at age 13, then those at ages 26,
27 and 28 twice over. Once the L2 takes data, the two oldest lines leave,
then the marked line from place 24, 25 or 26 of 28, then two more oldest
lines down to 25; each round checks that order exactly, and the lines left
finally drain by age in exactly their allocation order. With lines taking
the lowest free index, the lines freed from each of these places have an
even index in one pass and an odd one in the other.

Before it went in, hand-made copies of the two mutants and their
neighbours (``remove_position[24]`` stuck at 1, and bit 0 of ``order_q[i]``
stuck at 0 for i from 20 to 29, in every bank, assertions removed as the
command removes them) were run on ``test=holds``:

.. list-table:: Hand-made mutants, ``+test=holds +seed=5``
   :header-rows: 1

   * - mutant
     - release 1.0's bench on 1.0 RTL
     - r30's patched bench
     - this bench
   * - ``remove_position[24]`` stuck at 1
     - caught
     - survives
     - caught (watchdog)
   * - bit 0 of ``order_q[24]``
     - caught
     - survives
     - caught (watchdog)
   * - bit 0 of ``order_q[25]``, ``order_q[26]``
     - survive
     - survive
     - caught (watchdog)
   * - bit 0 of ``order_q[20]``, ``[21]``, ``[22]``
     - caught
     - caught
     - caught
   * - bit 0 of ``order_q[23]``, ``[27]``, ``[28]``, ``[29]``
     - survive
     - survive
     - survive

``test=holds`` takes 28.5 s in a Verilator build at -O0 against 13.3 s
before (the release 1.0 bench's runs are unchanged). ``signoff run
signoff/sortie_sb-eco.toml --only mutants`` on the new patch, before this
run, caught 27 of 30 and 16 of 20 (90% and 80%, release 1.0's figures),
with mutants 16 and 22 caught by ``test=holds``, and ``--only mutants`` on
the bank ECO 29 of 30 and 19 of 20. The row for the miss was taken out of
``signoff/pending``.

Sign-off
--------

Each sign-off ran inside make signoff with ``--record``, which left
``runs/signoff.csv`` unchanged: every recorded figure of both levels is
run r28's.

.. list-table:: Verdicts
   :header-rows: 1

   * - configuration
     - verdict
     - checks
   * - ``sb_bank`` (release 1.0)
     - **SIGNOFF PASS**
     - 28 passed; not applicable: frozen, antenna, rebuilt, levels,
       faults, record
   * - ``sortie_sb`` (release 1.0)
     - **SIGNOFF PASS**
     - 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   * - ``sb_bank-eco``
     - **SIGNOFF OPEN**
     - 28 passed; open: ``rtl`` (a ``tool:`` row, below)
   * - ``sortie_sb-eco``
     - **SIGNOFF OPEN**
     - 29 passed; open: ``levels``, which reads the bank ECO's OPEN

make signoff's steps for the two ECO sign-offs count as FAIL, since a step
passes only on SIGNOFF PASS, so make signoff ended ``signoff: FAIL`` with
every other step passing.

.. list-table:: Figures of the four sign-offs (ps)
   :header-rows: 1

   * - figure
     - ``sb_bank``
     - ``sb_bank-eco``
     - ``sortie_sb``
     - ``sortie_sb-eco``
   * - func setup SS / TT / FF
     - +0.52 / +57.2 / +73.7
     - +0.60 / +57.2 / +73.7
     - +18.9 / +171.0 / +242.2
     - +18.9 / +171.0 / +242.2
   * - func hold SS / TT / FF
     - +21.0 / +19.2 / +12.4
     - +21.0 / +19.2 / +12.4
     - +17.1 / +10.1 / +5.0
     - +17.1 / +10.1 / +5.0
   * - shift setup SS / TT / FF
     - +252.2 / +432.7 / +531.5
     - +251.6 / +432.2 / +531.1
     - +1,653.4 / +1,747.5 / +1,800.5
     - +1,653.4 / +1,747.5 / +1,800.5
   * - mutants, all and control
     - 29/30, 19/20
     - 29/30, 19/20
     - 27/30, 16/20
     - 27/30, 16/20
   * - IR drop, worst rail
     - 0.40%
     - 0.40%
     - 2.07%
     - 2.07%
   * - frozen: cells added, removed, resized, moved; nets rerouted
     - 
     - 9, 0, 0, 0; 41 (goals 9, 0, 0, 0; at most 45)
     - 
     - 0, 0, 0, 0; 0

The top ECO's frozen check passed all 26 items (ports, netlist, clock
tree, placement, pins and every metal and via layer), and its ``rtl``,
``equiv``, LVS and DRC passed, with the mutants at release 1.0's figures.


The bank ECO's ``rtl`` check
----------------------------

It fails as in run r30: 676 of 2,886 compared next states different, 1,589
RTL registers and 1,521 registers of the layout netlist (``_41757_`` and
on, the flops of merged register arrays) without a partner. Probes with
``--only rtl`` on this build, each with its own ``--out`` and a
configuration that was not kept:

.. list-table::
   :header-rows: 1

   * - configuration
     - RTL
     - layout
     - ``files.synth``
     - result
   * - release 1.0's
     - 1.0
     - 1.0
     - 1.0
     - PASS
   * - release 1.0's
     - 1.0
     - ECO
     - 1.0
     - FAIL, 1,521 without partner (the RTL truly differs)
   * - the ECO's
     - ECO
     - 1.0
     - ECO
     - FAIL, 1,517 without partner (the RTL truly differs)
   * - release 1.0's
     - ECO
     - ECO
     - ECO
     - FAIL, as the ECO's own run
   * - the ECO's
     - ECO
     - ECO
     - 1.0
     - FAIL, as the ECO's own run

The layout netlist keeps every register name of release 1.0's, and the
failure follows the RTL and layout, not the configuration or the
synthesis netlist, so the check's pairing of the merged arrays' flops
fails on a design that a co-simulation and formal equivalence find equal.
The row stays a ``tool:`` row. ``make eco-check-rtl-cosim-layout`` now
co-simulates the patched RTL against the ECO's layout netlist itself, with
scan held off and the scan outputs, which the RTL ties low, not compared:
8 seeds of 1,000,000 cycles without a difference in any read output, and
``make check-rtl-cosim-layout-bad`` sees it fail on release 1.0's layout
at cycle 120 (``ring_out_data rtl 'h19 netlist 'h3f``). Those two runs were
made by hand on this build at commit 46185f6, since make signoff ran at
ccd6f83.

Own checks
----------

Every own check passed, on release 1.0's build and on the ECO's:

.. list-table::
   :header-rows: 1

   * - check
     - release 1.0
     - ECO
   * - flat timing, func setup SS / FF
     - +5.2 / +240.9 ps
     - +5.2 / +240.8 ps
   * - flat timing, hold SS / FF (both modes)
     - +17.1 / +5.0 ps
     - +17.1 / +5.0 ps
   * - budgets in all eight contexts, least margin
     - +4.2 ps (``ring_out_addr[1]`` of ``u_bank3``, early, SS)
     - +4.3 ps (the same port)
   * - IR spread VDD / VSS
     - 0.92% / 1.08%
     - 0.92% / 1.08%
   * - scan shift
     - 4 bank and 8 top chains
     - 4 bank and 8 top chains
   * - four-state reset
     - pass
     - pass (11,880 output samples, none unknown)
   * - latency
     - probe 8 cycles at all 16 pairs, fence 5
     - the same
   * - layout figures
     - pass
     - pass (channels 11.976 um)
   * - floorplan of the placed bank
     - pass (32 items)
     - not run: the ECO has no placement stage
   * - co-simulation, patched RTL and the ECO's synthesis
     - 
     - pass, 8 seeds of 1,000,000 cycles; against the layout netlist (by hand, commit 46185f6) pass, 8 seeds of 1,000,000 cycles


Layout of the ECO's cells
-------------------------

.. image:: images/sb_bank_eco_r31.png
   :width: 700

The nine cells and their nets, as in run r30 (``make picture-eco
PICTURE_RUN=r31``).

The target names
----------------

``eco-sb_bank`` and ``eco-sortie_sb`` were both the flows' own ECO stages
and the watermark ECO's targets, so make merged them: the first bank
command above built the watermark ECO as well, and make signoff's ECO bank
step found nothing to do. The watermark targets are now
``watermark-sb_bank`` and ``watermark-sortie_sb`` (commit 14be830); no
stage's inputs change.

What is open
------------

* The bank ECO's ``rtl`` row, a fault of the command, keeps both ECO
  levels at SIGNOFF OPEN. ``signoff run --release`` on the two ECO
  configurations was not run, since it admits nothing open; the hand-off
  of release 1.1 and the tag wait on it.
* ``test=order``'s rounds never hold a bank (the design review, section
  Review of the watermark change, row 4).
* The floorplan check has no placement stage to read on the ECO's bank.
* The hand-made mutants of ``order_q[23]``, ``[27]``, ``[28]`` and ``[29]``
  above survive every bench; they are not in the command's draw.
* The probes of the ``rtl`` check ran with configurations that were not
  committed, and the hand-made mutants in a scratch copy of the sources
  that was not kept.
