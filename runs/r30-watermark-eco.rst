r30: the watermark ECO on release 1.0's routed bank
===================================================

A review of release 1.0 found that a CONTROL watermark of 26 or more lets
a legal user stop both request ports (the design review, section Review of
release 1.0). Release 1.1 makes the bank's watermark field saturate at
``LINES`` - ``HOLD_MARGIN`` = 25, as an ECO on release 1.0's routed and
extracted bank. The frozen RTL, testbench, models and flow scripts are
unchanged, so ``make`` still builds release 1.0's databases, and run r29
built them again from an empty folder. This run took r29's build as the
start and added the ECO's stages to it (commits 96f41c3 to 20f252a).

The change
----------

The RTL change (``eco/watermark/rtl.patch``) gives ``sb_ring_node`` a
parameter ``WATERMARK_MAX``, which ``sb_bank`` sets to 25 and the top's
node leaves at 63. A ring write stores ``min(data[5:0], 25)`` into the ring
copy of CONTROL, in the ``ring_clk`` domain, so the core copy and the
drain's pick keep their release 1.0 logic and timing. ``make eco-source``
applies it, the testbench patch and the model patch to a copy of the
sources in ``build/eco/source``.

The ECO script (``eco/watermark/sb_bank.tcl``) reads release 1.0's
``final.odb``, finds the six watermark flops of ``u_ring_node.control_ring``
and, walking back from each flop's D pin, the one pin at which its
``ring_in_data`` bit enters the next state. It adds nine LVT cells by the
flops (the saturation decision in an OA211 and an OR2, its complement in an
inverter, bits 0 to 4 in five two-input gates, bit 5 on a tie cell),
places them in free sites with every other cell locked, and routes the
changed nets with the flow's own ECO route. The flow's final, timing and
view scripts then run on the ECO's folder.

::

   Bit 0: ring_in_data[0] enters at _27643_/A on net5107
   ...
   Added 9 cells: eco_watermark_high eco_watermark_saturate eco_watermark_saturate_n eco_watermark_bit0 ... eco_watermark_bit5
   15 nets changed: net5107 net5118 net5129 net5132 net5133 net5134 watermark_high ... watermark_written5
   incremental detailed route: 0 violations
   eco_route: 1131 s

.. image:: images/sb_bank_eco_r30.png
   :width: 700

The edit took 34 s and the incremental route 1,131 s (842 s in the first
build, with the machine less loaded). It routed at its first attempt. The
router also touched up 26 other nets by a few segments each, 11 of them
clock nets (``clknet_0_ring_clk``, ``core_clk_regs``, three
``delaynet_*_core_clk`` and the gated clocks' roots), at y = 87 to 135 um
and by the ring node. The bank's clock latency files are unchanged, and
its timing is release 1.0's to within 0.1 ps.

A first build named the new nets as the new cells, which a Verilog netlist
cannot hold: the sign-off command's netlist reader stopped on
``eco_watermark_bit0``, and the nets are now ``watermark_*``.

Sign-off of the bank
--------------------

``signoff run signoff/sb_bank-eco.toml -j 4 --record``:

::

   PASS  frozen       6 of 6 items passed, 58 s
   PASS  equiv        6 of 6 items passed, 1775 s
   OPEN  rtl          5 of 6 items passed, 2209 s
   PASS  mutants      2 of 2 items passed, 2302 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF OPEN sb_bank-eco (not signed off): 28 passed; open: rtl; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Bank ECO against release 1.0 (ps)
   :header-rows: 1

   * - check
     - release 1.0 (r28, r29)
     - ECO
   * - func setup SS / TT / FF
     - +0.52 / +57.2 / +73.7
     - +0.60 / +57.2 / +73.7
   * - func hold SS / TT / FF
     - +21.0 / +19.2 / +12.4
     - +21.0 / +19.2 / +12.4
   * - shift setup SS / TT / FF
     - +252.2 / +432.7 / +531.5
     - +251.6 / +432.2 / +531.1
   * - cells added, removed, resized, moved
     - 
     - 9, 0, 0, 0
   * - nets rerouted
     - 
     - 41 (goal at most 45)

The bench passed all 16 items on the patched copy, mutants 29 of 30 and 19
of 20 (96.7% and 95%, as release 1.0), coverage, gate-level simulation, DRC
(0 beyond the stock blocks' rules), LVS, IR (0.37% and 0.40%) and the
frozen check (ports, pins, pin order, outline, placement and clock tree
unchanged) all pass.

The ``rtl`` check stays open as a fault of the command. It reports 676 of
2,886 registers' next states different and 1,589 of the RTL's registers
without a partner, in the line match, the conflict table and the drain's
pick, none in the ring node. It reports the same when it compares the
patched RTL with Yosys's own synthesis of it, and it passes release 1.0,
and release 1.0's RTL with a comment added, against their netlists. A
Verilator co-simulation of the patched RTL against that synthesis found the
cause in the pairing: Yosys names each merged register array by chunk, so
``u_line_match.tag_q[1][0]`` holds line 16's bit 0, and the check pairs it
with the RTL's line 1. The two designs agreed at every output in 1,600,000
cycles of legal and 300,000 of random traffic, and every netlist register
equals an RTL bit. Why release 1.0, with the same names, passes is not
shown in the check's files. ``make eco-check-rtl-cosim`` now stands in: 8
seeds of 1,000,000 cycles without a difference, and
``make check-rtl-cosim-bad`` sees it fail on release 1.0's netlist at cycle
120 (``ring_out_data rtl 'h19 netlist 'h3f`` on a CONTROL read).

The top on the edited bank
--------------------------

The top's layout is release 1.0's. Its ECO database is read from release
1.0's final DEF with the edited bank's abstract, which is byte for byte
release 1.0's, since sign-off refuses a start database that is the final
one itself. Its GDS merges the edited bank's layout, and its views are
written with the edited bank's Liberty.

``signoff run signoff/sortie_sb-eco.toml -j 4 --record`` ran from 02:18
to 04:19:

::

   PASS  frozen       26 of 26 items passed, 364 s
   PASS  rtl          6 of 6 items passed, 539 s
   PASS  equiv        6 of 6 items passed, 737 s
   PASS  slack        36 of 36 items passed, 1153 s
   FAIL  mutants      1 of 2 items passed, 6773 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
   PASS  drc          3 of 3 items passed, 7193 s
   OPEN  levels       0 of 1 items passed, 0 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF FAIL sortie_sb-eco (not signed off): 28 passed; failed: mutants; open: levels; not applicable: antenna, rebuilt, faults, record

The frozen check finds the top's ports, netlist, clock tree, placement,
pins and every metal and via layer unchanged (0 cells added, removed,
resized or moved, 0 nets rerouted). Timing is release 1.0's: func setup
+18.9, +171.0 and +242.2 ps and hold +17.1, +10.1 and +5.0 ps at SS, TT
and FF, shift setup at least +1,653.4 ps. IR is 1.85% VDD and 2.07% VSS,
DRC has no marker beyond the stock blocks' rules in its 247 windows, and
LVS, equivalence and the ``rtl`` check pass. ``levels`` follows the bank
ECO's open verdict.

The mutants miss their bar on the patched bench. Of the 30 mutants that
release 1.0's bench drew at the top, the same 30 were drawn, and two that
``test=holds`` caught on release 1.0's bench survive on the patched one:
mutants 16 (``u_bank2.u_line_match.remove_position[24]`` stuck at 1) and
22 (bit 0 of ``order_q[i]`` stuck at 0 in ``order_q[i] == drain_line``).
Both break the removal of a line from inside the age order. The patched
``age_reuse`` case lets the oldest lines leave by the watermark where
release 1.0's bench freed lines inside the order by fences, so it no longer
reaches them. The case must be given such removals again, and the miss is
in ``signoff/pending`` until then. The bank's own draw (29 of 30, 19 of 20)
did not contain these two.

The failing case, on release 1.0 and on release 1.1
---------------------------------------------------

``make eco-bench-release`` runs ``+test=watermark +seed=13`` on release
1.0's RTL with the patched bench. It stops on the bench's watchdog inside
the new hold case, as it must:

::

   PROGRESS cycle 275: case watermark_hold of 26 on bank 0
   ERROR cycle 2451: no response, fence completion or drain for 2000 cycles
   WATCHDOG port 0: fence #29 port 0 source 8 scope 2 addr 20a0010faf at cycle 447 waits for completion
   WATCHDOG port 1: 1 operations wait for a response, the oldest probe #30 port 1 source 6 scope 3 addr add0483886 at cycle 447
   BENCH FAIL: watchdog stopped the run at cycle 2451
   eco bench: the watchdog stopped the run in case watermark_hold of 26 on bank 0

On release 1.1 the same case passes in the sign-off bench
(``+test=ring,watermark +seed=11``):

::

   PROGRESS cycle 31735: case watermark_hold of 26 on bank 0
   PROGRESS watermark_hold of 26 on bank 0: every fence done 21 cycles after the next store was sent
   PROGRESS watermark_hold of 63 on bank 5: every fence done 21 cycles after the next store was sent
   BENCH PASS

Own checks on the ECO's build
-----------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``eco-check-flat-timing``
     - PASS: func setup +5.2 ps SS, +240.8 ps FF; hold +17.1 ps SS,
       +5.0 ps FF; shift setup +1,263.5 and +1,518.5 ps, hold +17.1 and
       +5.0 ps
   * - ``eco-check-budgets``
     - PASS in all eight contexts, least +4.3 ps (``ring_out_addr[1]`` of
       ``u_bank3``, early, func SS); +12.8, +12.8, +17.1, +4.3, +14.4,
       +17.0, +12.8 and +12.6 ps in ``u_bank0`` to ``u_bank7``; lanes at
       least +19.7 ps late
   * - ``eco-check-scan-shift``
     - PASS, the bank's 4 chains (4,357 flops) and the top's 8 (8,483)
   * - ``eco-check-reset``
     - PASS, 11,880 samples, none unknown
   * - ``eco-check-latency``
     - PASS, probe 8 cycles at all 16 bank and port pairs, fences at most
       5 cycles
   * - ``eco-check-layout-figures``
     - PASS, bank SLVT 10.70%, top 0.68%, channels 11.976 um
   * - ``eco-check-ir-spread``
     - PASS, 0.92% VDD and 1.08% VSS, as release 1.0
   * - ``eco-check-rtl-cosim``
     - PASS, 8 seeds of 1,000,000 cycles

The floorplan check is not among them: the ECO has no placement stage, and
on the routed bank it reads 56.27% against the placement band of 54 +- 2,
as release 1.0's routed bank does. Sign-off's frozen placement check shows
that no cell of release 1.0 moved.

What is open
------------

* The bank's ``rtl`` check, a fault of the command, and the top's
  ``levels`` check, which follows the bank's verdict.
* The top's mutants on the patched bench: 25 of 30 against 26, with
  mutants 16 and 22 surviving the changed ``age_reuse`` case.
* A clean ``make signoff`` of all four configurations, ``signoff run
  --release`` on the ECO's two, the hand-off of release 1.1 and its tag.
* ``test=order``: its rounds that write a watermark of 63 never held a bank,
  in release 1.0 either. A first change that stops each round's L2 saw no
  store-hold on bank 0 in its first run and is not in the bench.
