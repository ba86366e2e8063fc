r05: drain rate and record release
==================================

The bank's drain swept one line at a time and left two idle cycles between
lines, 64 sectors in 94 cycles with the L2 always ready, against the
specification's one sector a cycle. From commit ea22a0b the drain keeps two
sweeps in flight. A finishing sweep waits for the L2 to accept its last
sectors while the next sweep reads, and the pick stays a one-cycle decision
that skips the lines of both sweeps.

.. list-table::
   :header-rows: 1

   * - case (L2 always ready)
     - before
     - after
   * - 16 full lines, one bank
     - 64 sectors in 94 cycles
     - 64 in 64
   * - ``drain_rate`` in test=latency (22 lines at 30 lines a bank)
     - 0.676 sector a cycle, the run fails
     - 1.000
   * - lines of one valid sector
     - not measured
     - 16 in 31 cycles, one idle cycle after each line

The independent review of the change then showed a fence waiting behind the
previous line's conflict records, which left the table one per cycle. In the
directed case the fence of source 3 completed 8 cycles after the L2 accepted
its line's last sector, against 7. The same delay hit a fence waiting on the
second to fourth record of one line. From commit d034095 the conflict table
holds its records' sources and scopes in a held vector that drops when the
record's sweep ends, and the table entries free one a cycle for capacity
only.

.. list-table::
   :header-rows: 1

   * - case
     - before (3648b70)
     - after (d034095)
   * - ``record_release_order``, banks 0, 3 and 6
     - 8 cycles, the run fails
     - 5
   * - ``record_position``, record 1 to 4 of one line
     - 5, 6, 7, 8 (fails from record 2)
     - 5 each

Both changes added logic, about 460 cells for the drain and 380 for the held
vector, so ``LINES`` was chosen again (run r04). The bank pipeline model covers
both sweeps, with a variant that lets the pick name the finishing line, which
fails on ownership as it must. The model releases all of a sweep's records
at one edge, which gives the same zero bits as the held vector. It leaves out
the one-per-cycle freeing of table entries.
