r04: lines per bank from synthesis
==================================

The drain now keeps two sweeps in flight, and the conflict table holds the
counts of its records apart. Both changes added logic to the bank, so the bank
was synthesized again at every legal ``LINES`` with the flow's synthesis
script (``flow/synth.tcl``, the bank's RTL from ``designs/sb_bank.json``, only
``LINES`` in ``rtl/sb_pkg.sv`` changed). The limit is the specification's
24,000 cells a bank, with 48,000 as the locked bar.

.. list-table::
   :header-rows: 1

   * - LINES
     - cells
     - from 24,000
   * - 28
     - 23,419
     - -581
   * - 29
     - 23,738
     - -262
   * - 30
     - 24,085
     - +85
   * - 31
     - 24,398
     - +398
   * - 32
     - 24,772
     - +772

Each line adds about 340 cells (tag, state, match and drain pick). ``LINES``
is 30 from commit d034095 on, and the testbench and the reference model use
the same value. All twelve testbench runs pass at 30 lines
(``signoff run signoff/sortie_sb.toml --only design,bench``). Fewer lines
bring store-hold on earlier, at 26 lines in use, which the directed cases of
test=holds follow through ``LINES`` in the testbench's package.

At the first landing the bank had 23,926 cells at 32 lines, before the drain
and record changes, and 32 was then the nearest.

The counts above are all cells of the synthesized netlist, as the flow's
synthesis report gives them. The sign-off command's size check counts logic
cells only, without buffers and ties, and read 22,304 for the bank at 30 lines
(run r09). By that count 32 lines would lie nearer 24,000. The choice here
follows the synthesized netlist's full cell count.
