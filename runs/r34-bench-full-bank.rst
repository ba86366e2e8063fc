r34: the patched bench frees lines from a full bank
===================================================

Hand-made mutants that clear bit 0 of ``order_q[K]`` in
``sb_line_match``'s removal compare survived every run of release 1.1's
bench for K = 23, 27, 28 and 29 (run r31). The mutated compare matters
only when a line leaves while place K lies inside the count and is not
the last valid place. With the L2 stopped, the two oldest lines wait in
the drain and leave first, so ``free_young_end`` freed lines of a full
bank from place 26 at most, and its index layout never put an odd line,
or the line above an even one, at place 23.

The change
----------

The testbench patch adds ``free_full_bank`` to ``age_reuse`` on every
bank, after ``free_young_end``. Each of its five rounds starts from 25
lines with the L2 stopped, writes a watermark of 0 so that the two oldest
lines enter the drain, writes 25 again, and stores a second sector to
each of those lines, so that their sweeps end without freeing them. It
then fills the bank to 30 lines and fences the marked line, at place 23,
28, 27, 28 and 27. Once the L2 takes data the marked line leaves first,
with all 30 lines valid. Each round checks the order of seven transfers,
that the fence does not complete while the L2 is stopped, and STATUS at
30 and then 25 lines. A line freed from place 20 after the first round
makes the next fill take six lines, so that the marked lines at places
27 and 28 have an odd index in one round and an even one in another. The
lines left are drained by age at the end, and the bank must end empty.
No existing check changed.

Results
-------

Hand-made mutant copies of the patched RTL, with the RTL's assertions
removed, on ``+test=holds +seed=5``:

.. list-table::
   :header-rows: 1

   * - mutant
     - bench before
     - this bench
   * - bit 0 of ``order_q[20]`` to ``[22]``, ``[24]`` to ``[26]``
     - caught
     - caught
   * - bit 0 of ``order_q[23]``
     - survives
     - caught: the final drain stops at 17 of 25 transfers, watchdog
   * - bit 0 of ``order_q[27]``
     - survives
     - caught: 24 of 25 transfers, watchdog
   * - bit 0 of ``order_q[28]``
     - survives
     - caught: 17 of 25 transfers, watchdog
   * - bit 0 of ``order_q[29]``
     - survives
     - survives
   * - ``remove_position[24]`` stuck at 1
     - caught
     - caught

Bit 0 of ``order_q[29]`` is taken as an equivalent mutant. It differs only
when an odd line leaves place 29 of a full bank, and place 29 is then the
last valid place, so leaving the list unshifted gives the same valid
entries. A scratch copy of the bench with a shadow list kept by the
original compare saw the mutation fire at place 29 with 30 lines five
times a bank, with no valid place ever differing.

The unmutated patched RTL passes all twelve bench runs of both design
descriptions. ``test=holds`` grows from 59,217 to 88,767 cycles, 35.7 to
37.7 s at -O0 on a machine under a load of about 5 (23.3 to 27.6 s
before), and 10.6 s in the sign-off command's own build.
``make eco-bench-release`` still stops on the watchdog at cycle 2451
inside ``watermark_hold`` on release 1.0's RTL.

The sign-off command on the new bench, each run with a fresh patched copy
mounted over ``build/eco/source`` for that process alone (``unshare -m``),
since the build's copy held the previous patch:

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``signoff run signoff/sortie_sb-eco.toml --only lock,design,bench``
     - lock, design (14) and bench (16) pass
   * - ``signoff run signoff/sortie_sb-eco.toml --only mutants``
     - 27 of 30 and 16 of 20, as before
   * - ``signoff run signoff/sb_bank-eco.toml --only lock,design,bench``
     - lock, design (14) and bench (16) pass
   * - ``signoff run signoff/sb_bank-eco.toml --only mutants``
     - 29 of 30 and 19 of 20, as before

The command's draw holds none of these mutants, so its counts do not move.

Not done
--------

* Release 1.1's sign-off and hand-off (run r33, commit 7867216) ran on the
  bench before this change. No full sign-off has run on this bench yet.
* The mutant copies and the shadow-list bench were scratch files and were
  not kept.
