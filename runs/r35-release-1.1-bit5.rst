r35: release 1.1 without the watermark's bit 5, signed off
==========================================================

Run r32 showed that the command's ``rtl`` check fails on any bank netlist
that keeps a register of bit 5 of the CONTROL watermark, which saturation
at 25 never sets, and passes where that bit has no register on either
side. This run makes release 1.1 that way and signs it off.

Change
------

* RTL patch: the ring node stores only the watermark bits that
  ``WATERMARK_MAX`` can set (``STORED_MASK``), so the bank's node keeps
  bits 4:0 and bit 5 reads 0. Saturation still compares all six written
  bits. Yosys then drops ``u_ring_node.control_ring[5]``,
  ``u_ring_node.control_held[5]`` and ``control[5]``, and nothing else
  (4,367 to 4,364 flops). The top's node is unchanged.
* ECO, second step (``eco/watermark/sb_bank_bit5.tcl``): it starts from
  the routed saturation step, which ``eco/watermark/sb_bank.tcl`` makes
  as before, removes the three registers, drives their QN loads from three
  TIEHI cells placed in their sites, closes the chains around them and
  routes the 15 changed nets incrementally.

::

   u_ring_node.control_ring\[5\]$_SDFFE_PN0P_:
     the chain goes on at u_ring_node.control_ring\[0\]$_SDFFE_PN1P_/SI, now on _02611_
   u_ring_node.control_held\[5\]$_DFFE_PP_:
     the chain goes on at u_ring_node.status_ring\[11\]$_SDFFE_PN0P_/SI, now on _00745_
   control\[5\]$_SDFFE_PN0P_:
     place4282/A buffers both the chain and logic
     the chain goes on at control\[3\]$_SDFFE_PN1P_/SI, now on _00429_
   Removed 3 registers, added 3 tie cells, moved 3 chain pins
   15 nets changed: _00429_ _00430_ _00745_ _02611_ _02982_ _03353_ _05146_ net4278 _10936_ _12814_ net660 net661 clknet_leaf_110_core_clk_regs clknet_3_5__leaf_ring_clk clknet_3_6__leaf_ring_clk

* Sign-off configuration: the bank ECO's ``[frozen]`` table keeps ports,
  pins, pin order, outline, placement and clock tree, with an ``except``
  that names the three registers, whose removal is the only change to the
  placement and the clock tree's sinks. Goals: 12 cells added, 3 removed,
  none resized or moved, at most 55 nets rerouted.
* The two pending rows (``rtl`` of the bank ECO, ``levels`` of the top ECO)
  are removed, and the layout co-simulations that stood in for ``rtl``
  leave ``make signoff``.
* The ECO's route, final, views and top database stages are now stamped by
  their scripts' content. In a fresh checkout the file dates alone had
  started the first step's route again.

How it was run
--------------

Release 1.0 was built from an empty ``build/`` in a checkout of commit
7e3b92d (bank 16:03, top 17:53, ``make THREADS=8`` of each level's
stages). Commit 2ce095b was then checked out clean on that folder, and

::

   make THREADS=8 signoff SIGNOFF_OUT=build/signoff_r35 SIGNOFF_ARGS=--release

found release 1.0's stages current by content, built both ECO steps, the
bank ECO's views and the top ECO (17:55 to 18:29), and ran the four
sign-offs under the release bars with every own check.

Results
-------

The steps of ``make signoff`` (``build/signoff_r35/steps.txt``) all
passed but one: release 1.0's bank and top SIGNOFF PASS under the release
bars (29 and 30 passed), both builds, and every own check on both builds.
The bank ECO's sign-off failed on ``record`` alone, every other check
passing, ``rtl`` among them:

::

   PASS  rtl          6 of 6 items passed, 1428 s
   FAIL  record       20 of 21 items passed, 0 s
           fail excepted_endpoints: 420, recorded as 428 (within 0.02)
   SIGNOFF FAIL sb_bank-eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The three removed registers take 8 excepted and 10 timed endpoints with
them, a change made on purpose, so the bank ECO's figures were recorded
in a run of their own (``signoff run signoff/sb_bank-eco.toml --record``,
SIGNOFF PASS, 29 passed), committed as a640da7, and the release bars were
applied again at that commit on the same build:

::

   signoff run signoff/sb_bank-eco.toml --release -j 6 --out build/signoff_rel/sb_bank-eco
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS sb_bank-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The top on the edited bank failed on ``levels`` alone in ``make signoff``
(30 passed, every figure as in run r31):

::

   FAIL  levels       0 of 1 items passed, 0 s
           fail sb_bank: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL sortie_sb-eco (not signed off): 30 passed; failed: levels; not applicable: antenna, rebuilt, faults

It failed the same way although the bank ECO's ``--record`` run had
passed on that GDS by then. Without a ``report`` in the bank's
``[[macro]]``, the check reads the bank's run under ``build/signoff`` by
the block's name, ``sb_bank``, which is release 1.0's bank with another
GDS. The same lookup, not only the bank's ``rtl`` row, had kept ``levels``
from passing in runs r31 and r33. Commit 8537567 names each top's bank
report (``bank_report`` in ``[vars]``), and ``--only levels`` then passes
at both tops. The top ECO's release run was started again at that commit
on the same build, reading the bank ECO's passing report:

::

   signoff run signoff/sortie_sb-eco.toml --release -j 6 --out build/signoff_rel/sortie_sb-eco

::

   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS sortie_sb-eco: 31 passed; not applicable: antenna, rebuilt, faults

It ran 20:39 to 21:49, with every figure as in the run inside
``make signoff``: frozen 0 of everything, func setup +18.9 / +171.0 /
+242.2 ps and hold +17.1 / +10.1 / +5.0 ps (SS/TT/FF), shift setup at
least +1,653.4 ps, IR 2.07% at worst, mutants 27 of 30 and 16 of 20.

Hand-off
--------

``make watermark-handoff HANDOFF_RUN=r35 HANDOFF_SIGNOFF_OUT=build/signoff_r35_release
HANDOFF_REPORTS=build/signoff_rel``, in a clean checkout of commit
a907a4b, copied 27 files (651 MB) into ``build/handoff_1.1/``, and
``sha256sum -c`` passes. The release runs were made outside
``make signoff``, so ``build/signoff_r35_release`` holds their two logs
and a ``commit.txt`` written by hand that names the three commits:

::

   Sortie-SB release 1.1 hand-off views, run r35
   Commit: a907a4ba2ebc59f06431c2a693c01c431d0acad4
   Tree: clean
   Sign-off run: build by make signoff at commit 2ce095be4bdae9d0b9bc28f6acf344541355d74d (0 changed paths); sb_bank-eco release run at commit a640da7faf305372256067571d4b3d96706ace16 (0 changed paths); sortie_sb-eco release run at commit 85375679208038d4e12568ade1fa08da5f4ae6c0 (0 changed paths)
     sb_bank-eco: SIGNOFF PASS sb_bank-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
     sortie_sb-eco: SIGNOFF PASS sortie_sb-eco: 31 passed; not applicable: antenna, rebuilt, faults

The top's release run read the bank ECO's report from its ``--record``
run (SIGNOFF PASS, same GDS and RTL), which was in
``build/signoff/sb_bank-eco`` when it started, and the bank's release run
wrote its own report to ``build/signoff_rel/sb_bank-eco``.

.. list-table:: Bank ECO before and after the removal
   :header-rows: 1

   * - figure
     - run r31 (saturation only)
     - run r35
   * - ``rtl``
     - fails, 676 of 2,886 next states differ
     - passes, under the release bars too
   * - cells added, removed, resized, moved
     - 9, 0, 0, 0
     - 12, 3, 0, 0
   * - nets rerouted
     - 41
     - 50
   * - func setup SS / TT / FF
     - +0.60 / +57.2 / +73.7 ps
     - +0.52 / +57.2 / +73.7 ps
   * - func hold SS / TT / FF
     - +21.0 / +19.2 / +12.4 ps
     - +21.0 / +19.2 / +12.5 ps
   * - shift setup SS / TT / FF
     - +251.6 / +432.2 / +531.1 ps
     - +251.5 / +432.2 / +532.0 ps
   * - synthesized cells, flops
     - 24,001, 4,367
     - 23,842, 4,364
   * - bank chains (flops)
     - 1,428, 1,428, 1,426, 75
     - 1,428, 1,427, 1,426, 73
   * - mutants (all, control)
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - least budget margin
     - +4.3 ps
     - +4.3 ps (``ring_out_addr[1]`` of ``u_bank3``, early at SS)
   * - flat func setup / hold, SS
     - +5.2 / +17.1 ps
     - +5.1 / +17.1 ps

The bank's abstract is byte for byte release 1.0's, and its clock
latency files are unchanged. In its SS model the setup arcs of
``ring_in_addr[0]`` to ``[7]`` fall by up to 18 ps with the removed
registers, and every value but those and ``ring_in_data``'s moves by less
than 3 ps.

.. image:: images/sb_bank_eco_r35.png
   :alt: The bank ECO's twelve cells (magenta) and their nets (blue): the saturation cells by the ring data pins at the south edge, and the three tie cells in the removed registers' sites

Not done or not checked
-----------------------

* The cells that computed the removed registers' next state stay in place
  with outputs that drive nothing, as does the first step's tie cell of
  bit 5. Equivalence and ``rtl`` pass with them.
* The removal's clock nets were routed again, three leaf nets. The bank's
  clock latency files are unchanged to 0.1 ps.
* The layout co-simulations (``make eco-check-rtl-cosim``,
  ``make eco-check-rtl-cosim-layout``) were not run on this build.
* No single ``make signoff`` gave SIGNOFF PASS at every level: inside it
  the bank ECO failed ``record`` and the top ECO ``levels``, and both
  passed in release runs of their own on the same build after commits
  a640da7 and 8537567.
* The top's timing reports and views are still made by file dates, so a
  fresh checkout writes them again (about 2 and 4 minutes).
* The tail of ``sb_bank_bit5.tcl`` (placement of the new cells, the
  incremental global route) repeats that of ``sb_bank.tcl``.
