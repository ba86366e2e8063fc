r22: the mutant survivors of r17 and r18
========================================

The sign-off runs of r17 (bank) and r18 (top) passed the mutant bars with
survivors: 6 of the bank's 50 mutants and 9 of the top's. The bank's
configuration draws its mutants in ``sb_bank`` and runs the top's
testbench with every copy mutated, and the top's draws each mutant in one
copy. A draw follows each expression's own text, and the RTL is unchanged
since the freeze, so both levels draw the same 50 mutants again (the
change column of each ``mutants.csv`` matches its r17 or r18 one line for
line).

Each survivor was first run against its mutated RTL as the sign-off drew
it: the draw's ``mutated.v``, built with the testbench into a build folder
and selected by ``+signoff_mutant=N``, from a start of all ones as the check
runs it. No file under ``rtl/`` was changed. A survivor that a test
following the specification can expose got a sharper test. The others
stay, each with its reason below. The failing lines quoted come from the
sign-off runs at the end of this record, which ran the final testbench.

Outcome of each survivor
------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - mutant
     - change
     - outcome
   * - bank 17
     - old owner's device scope-dirty bit of line 28 lost at a conflict
     - Caught by case ``record_owners`` (``test=sharing``). Line 28 gets a
       device-scope owner in the rounds whose lines sit at indices 15 to
       29, and that owner's system fence never completes:
       ``record_owners round 3 on bank 2: fence of source 14 not done 376
       cycles after it was sent``.
   * - bank 23
     - device held bit of record 2 lost for source 11
     - Caught by ``record_owners``. In round 19 record 2 holds the device
       counts of source 11 alone: ``record_owners round 19 on bank 2: fence
       of source 11 done while its record waited``, after the scoreboard's
       ``fence #7000 port 1 source 11 scope 2 ... completed while the
       earlier store #6958 port 0 source 11 scope 1 ... was not in the
       L2``.
   * - bank 94
     - the core side of the CONTROL handshake copies the held word while
       the handshake is idle
     - Caught by ``reset_before_core_edge`` (``test=resets``). After a
       ring reset the core took back the watermark of 3 from before the
       reset for a few ring cycles and drained the 6 stores that arrived
       during the reset: ``ring reset at phase 0 left node 6 STATUS at
       00000803, expected 00000809``.
   * - bank 109
     - bit 1 of the refused-cycle count forced high
     - Caught by case ``drain_wait_period`` (``test=polling``):
       ``sectors 0 and 1 of the line reached the L2 4 cycles apart,
       expected 9``.
   * - top 28
     - age-order entry 27 of bank 1 written with bit 1 inverted
     - Caught by ``age_reuse`` (``test=holds``). The entry changes every
       cycle, so a free that follows the previous one by an odd number of
       cycles moves a wrong line number up the list. The full bank of
       single-sector lines freed a line every 2 cycles and hid it. Lines
       of one to four sectors expose it, and the bank drained a line that
       was not valid: ``bank 1 drained sector 7ffffffe4 byte 0 as ff ...,
       which no current store wrote``.
   * - top 110
     - in-drain bits of line 4 of bank 3 not reset
     - Caught by the scoreboard's check of repeated copies and by case
       ``power_on_lines`` (``test=latency``). From a start of all ones, the
       second store to line 4 marked its sector rewritten, and the sector
       was sent twice. The sign-off run reports it caught in
       ``test=model``: ``bank 3 drained sector 4bed71c6d again at cycle 377
       with no store since its earlier drains``. Run alone in
       ``test=latency``, it fails in ``power_on_lines`` as well: ``bank 3
       made 51 transfers, expected 50``. Before, the scoreboard took any
       second copy of a sector, and no directed case stored twice to that
       line before its first drain.
   * - bank 5
     - record 6 reads the source of record 14 for the system-scope held bit
       of source 7
     - Stays. No fence reads system-scope counts. The only port that shows
       the bit is the drained bit of the bank's STATUS, an AND over all 16
       sources read through the ring, and only while record 6 is the one
       system-scope record that holds. A test for every record and source
       pair needs a ring read for each of 256 states with the L2 stopped,
       far beyond the bench's time.
   * - bank 92, top 102
     - rewritten bits of one line reset to ones, or not reset
     - Stays. The rewritten bits are read only when the L2 accepts a
       sector of a valid line, and allocating a line clears them, so their
       value before the first allocation never reaches a port.
   * - top 111
     - sector-valid bits of line 22 of bank 6 not reset
     - Stays. They are read only for a valid line, and allocating a line
       writes them.
   * - top 95
     - read enable of data macro 0 of bank 6 stuck at 1
     - Stays. The macro is then read in every cycle, but the drain skid and
       the response registers load read data only in the cycle after a
       read that the design makes anyway, so only the macro's power
       changes.
   * - top 98
     - first stage of bank 5's CONTROL acknowledge synchronizer inverted
     - Stays. The handshake then repeats every ring cycle instead of every
       four, and CONTROL reaches the core sooner. The interface bounds that
       time only from above (8 ring cycles) and leaves the point among the
       requests free.
   * - top 13
     - first stage of bank 6's ring reset synchronizer never reset
     - Stays, for the reason of r06: bank 6's ring logic leaves reset one
       ring edge early, before any packet may be sent.
   * - top 24, 32
     - drain pick rotation inside the conflict group (last pick loses bit 4
       in bank 3, or bit 2 of the index is inverted in the compare in bank
       4)
     - Stay, for the reason of r06: the order of different lines is free.
       Only the progress rule could expose them, as a conflict line that
       never drains while other lines keep conflicting. A trial of
       ``conflict_rotation`` with six lines in conflict instead of three
       did not starve the waiting line (its fence completed 19 to 20
       cycles after it was sent, with the mutant as without), because the
       lines drain at one sector a cycle and are freed between stores, so
       the trial was dropped.

New and sharper tests
---------------------

* The scoreboard takes a second copy of a sector only after a store that
  the earlier copy had not read. It finds the latest store whose value the
  earlier copy carries in a byte that no earlier store and no older copy
  held. Beats that a core reset settles skip this check.
* ``power_on_lines`` runs first in ``test=latency``. It stores twice to
  every line index of every bank before any drain, the five highest
  behind 25 lines of another source.
* ``record_owners`` runs on bank 2 at the end of ``test=sharing``. In 32
  rounds record *r* holds the counts of source (*r* + *n*) mod 16 alone,
  for each *n* at workgroup and device scope, with the lines at indices 0
  to 15 or at 15 to 29 and 0. ``every_record`` now splits its 16 records
  between a workgroup owner and a device owner, with a device and a system
  fence.
* ``drain_wait_period`` runs on every bank in ``test=polling``.
* ``reset_before_core_edge`` sends the 6 stores of each ring round during
  the reset.
* ``age_reuse`` drains its last full bank with lines of one to four
  sectors and checks the order of lines by their first transfers.
* The eight-fence step of ``test=latency`` waited until the run had
  accepted 200 operations in all. It now counts from its own start, since
  ``power_on_lines`` comes before it.

Catch rates
-----------

``signoff run signoff/sb_bank.toml --only mutants -j 2 --out
build/mut-bank`` (461 s) and ``signoff run signoff/sortie_sb.toml --only
mutants -j 2 --out build/mut-top`` (2,103 s):

.. code-block:: text

   sb_bank    96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
              95 % (at least 70), 19 of 20 caught (2 others proved equivalent)
   sortie_sb  90 % (at least 85), 27 of 30 caught (3 others proved equivalent)
              80 % (at least 70), 16 of 20 caught (3 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - before (r17, r18)
     - after
   * - ``sb_bank``
     - all modules
     - 27 of 30 (90%)
     - 29 of 30 (96.7%)
   * - ``sb_bank``
     - control logic
     - 17 of 20 (85%)
     - 19 of 20 (95%)
   * - ``sortie_sb``
     - all modules
     - 26 of 30 (86.7%)
     - 27 of 30 (90%)
   * - ``sortie_sb``
     - control logic
     - 15 of 20 (75%)
     - 16 of 20 (80%)

Three mutants of the top's draw that hung in ``test=latency`` in r18 (1, 2
and 106) are now reported as caught in ``test=model``, where the bench's
watchdog stops them. Every other verdict is as in r17 and r18.

Testbench time
--------------

``signoff run signoff/sortie_sb.toml --only design,bench,coverage -j 2
--out build/bench-after`` passed all twelve runs, and coverage is as in r18
(99.848% of lines, 99.597% of branches, the one branch of
``sb_scope_count.sv:98`` left). The twelve runs took 16.3 s together in that
check and 16.6 s with the testbench of r18 (``--out build/bench-before``),
on a shared machine whose load moves such figures by about a second. The
CI step that runs the bench, mutants and coverage repeats these runs for
every mutant, so its simulation time grows by at most the 4.9% of cycles
below, less the two survivors of the top that no longer run all twelve.

The runs take 4.9% more core cycles, 227,744 against 217,034, counted at
the end of each run on the RTL:

.. list-table::
   :header-rows: 1

   * - run
     - cycles before
     - cycles after
   * - ``test=latency``
     - 2,117
     - 4,007
   * - ``test=sharing``
     - 29,327
     - 35,137
   * - ``test=holds``
     - 33,277
     - 33,717
   * - ``test=polling``
     - 2,347
     - 5,077
   * - ``test=resets``
     - 45,867
     - 45,707
   * - the other seven runs
     - 104,099
     - 104,099

What was not run
----------------

* The gate-level runs (``gatesim``) were not run with the new testbench,
  since no final netlist of the top was at hand, and neither was ``make
  ci``. The CI time is judged from the bench check and the cycles above.
* No test was written for bank mutant 5 (see its reason above).
* The mutant checks at ``-j 2`` have no earlier time at ``-j 2`` to compare
  with. The r17 and r18 checks ran inside whole sign-off runs at 4 and 12
  threads.
