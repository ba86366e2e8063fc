r32: the bank ECO's rtl check, probed down to one register
==========================================================

Run r31 left the bank ECO at SIGNOFF OPEN on the command's ``rtl`` check,
which paired too few of the layout's registers with the patched RTL. This
run tried the check again and narrowed the cause. Every probe is
``signoff run CONFIG --only rtl`` with signoff 1.6d, on run r31's build
at commit 26da01e, each with its own ``--out``. The configurations were
copies of ``signoff/sb_bank.toml`` or ``signoff/sb_bank-eco.toml`` with
only ``design``, ``files.odb`` and ``files.synth`` changed, in a scratch
folder that was not committed.

The committed configuration first, as run r31 left it:

::

   OPEN  rtl          5 of 6 items passed, 287 s
           fail registers: 676 of 2886 registers' next states differ from the RTL: u_conflict_table.dirty_q[1][0], ...
           note: 1589 registers of the RTL have no partner: u_line_match.rewritten_q[28][2], ...
           note: 1521 registers of the final netlist have no partner: _41757_, _41758_, ...

How the probes were made
------------------------

* Layout edits: release 1.0's ``final.odb`` or the ECO's, read in
  OpenROAD, edited with the ECO script's own search for the watermark's
  data pins, and written to a new database without routing, since the
  check reads the netlist alone.
* RTL variants: the patched copy in ``build/eco/source`` with
  ``WATERMARK_MAX`` set to another limit, or with bit 5 left out of the
  ring node's ``CONTROL_MASK`` so that it is never stored.
* Own synthesis: ``flow/synth.tcl`` on the variant, as the ECO's
  synthesis runs, and the netlist linked by OpenROAD into a database of
  its own.

Results
-------

.. list-table:: ``--only rtl`` probes
   :header-rows: 1
   :widths: 30 32 12 26

   * - RTL
     - netlist
     - result
     - without a partner (RTL, netlist)
   * - release 1.0
     - release 1.0's layout with a buffer at each of the six watermark data pins
     - PASS
     - 0, 0
   * - release 1.0
     - release 1.0's layout with the ECO's nine cells and their saturation net tied low
     - PASS
     - 0, 0
   * - release 1.0
     - its own synthesis
     - PASS
     - 0, 0
   * - patched, limit 63
     - release 1.0's layout
     - PASS
     - 0, 0
   * - patched, limit 62
     - its own synthesis
     - PASS
     - 0, 0
   * - patched, limit 32
     - its own synthesis
     - PASS
     - 0, 0
   * - patched, limit 31
     - its own synthesis
     - FAIL
     - 1,569, 1,449
   * - patched, limit 26
     - its own synthesis
     - FAIL
     - 1,569, 1,449
   * - patched (limit 25)
     - its own synthesis (the ECO's ``files.synth``)
     - FAIL
     - 1,573, 1,453
   * - patched
     - the ECO's layout with bit 5's data through an AND gate instead of the tie cell
     - FAIL
     - 1,589, 1,521
   * - patched
     - the ECO's layout with ``control_ring[5]``'s D pin tied low
     - FAIL
     - 1,581, 1,513
   * - patched, bit 5 not stored, limit 63
     - its own synthesis
     - PASS
     - 0, 0
   * - patched, bit 5 not stored
     - its own synthesis
     - PASS
     - 0, 0
   * - patched, bit 5 not stored
     - the ECO's layout
     - FAIL
     - 1,585, 1,517
   * - patched, bit 5 not stored
     - the ECO's layout with ``control_ring[5]``'s D pin tied low
     - FAIL
     - 1,597, 1,529
   * - patched, bit 5 not stored
     - the ECO's layout without ``control_ring[5]``, ``control_held[5]`` and ``control[5]``, their loads on tie cells
     - PASS
     - 0, 0

A limit of 31 or less is exactly the case in which no write can set bit 5
of ``control_ring``, and the check fails on such RTL even against its own
plain synthesis, with no layout and no ECO edit involved. The ECO's cells
themselves pass once their saturation is tied off. The check passes only
where bit 5 has no register on either side, and in the layout that means
removing three registers (``control[5]`` in ``core_clk``, the other two in
``ring_clk``) and tying their loads.

The ECO does not do that. Its configuration keeps release 1.0's placement
and clock tree, and the change is to leave ``core_clk`` paths alone, since
the bank's worst setup path keeps +0.60 ps. Removing the registers would
also shorten the scan chains through them. The design is correct as
built: equivalence of the layout with the patched synthesis passes, and
the co-simulations of the patched RTL against the synthesis and against
the layout netlist (``make eco-check-rtl-cosim``,
``make eco-check-rtl-cosim-layout``) find no difference.

An entry under ``[[retimed]]`` for ``u_ring_node.control_ring[5]`` was
tried and does not help (1,585 and 1,517 without a partner); it was not
kept, since no register was retimed.

Outcome
-------

The ``rtl`` row stays in ``signoff/pending`` with a ``tool:`` reason that
now names the register and these probes. As the requirements provide for
a fault of the command, release 1.1 goes on from the ECO's routed
database and is marked as not signed off.

Not done
--------

* The probe configurations, RTL copies and databases were scratch files
  and were not kept.
* No layout in which bit 5's registers are removed was routed or signed
  off.
