r06: mutants and coverage
=========================

The first mutant run (r03) caught 19 of 30. Most survivors sat in one bank
copy, because the directed cases ran on a few banks. The bench now repeats
its directed cases on every bank, counts every transfer, checks that each
sector reaches the L2 exactly once, checks each fence's exact latency and
every bank's STATUS and CONTROL after each case, and checks the drain order
after lines are freed across the age list.

All runs used ``signoff run signoff/sortie_sb.toml --only
design,bench,mutants,coverage`` at 3 or 4 cores (about 30 minutes).

.. list-table::
   :header-rows: 1

   * - RTL
     - bench
     - full draw (bar 26 of 30)
     - control draw (bar 14 of 20)
     - coverage (lines, branches)
   * - 30df5bf
     - first landing
     - 19
     - pass
     - not run
   * - ea22a0b
     - cases on every bank
     - 28
     - 17
     - 99.85%, 99.19%
   * - d034095 (new draw after the RTL change)
     - the same
     - 24
     - pass
     - pass
   * - d034095
     - with ``age_reuse``
     - 26
     - 15
     - 99.8%, 99.6%

The four survivors of the last run, and why each stays:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - reason it survives
   * - 13
     - first stage of bank 6's ring reset synchronizer never reset
     - Bank 6's ring logic leaves reset one ring edge early. A packet may be
       sent from the fourth ring edge after the release and reaches bank 6
       at the eleventh at the earliest, when both designs agree. The
       interface bounds STATUS only as at most 8 ring cycles old.
   * - 24, 32
     - drain pick rotation inside the conflict group or the fence group
     - The interface leaves the order of different lines at the drain port
       free, and the specification only requires that conflict and
       fence-marked lines take turns.
   * - 28
     - one age-list entry flips while 28 or more lines are valid
     - A last step of ``age_reuse`` that fills all 30 lines and drains them
       by age aims at it. It passed the bench, but no mutant run has
       measured it yet.

Coverage leaves one branch, the case in the scope counter where an
increment and a conflict decrement meet the same counter. With the held
vector both come from one store, whose source differs from the earlier
owner's, so no input reaches it. It is not excluded, and the bar passes with
it.

The bank's own configuration (``signoff/sb_bank.toml``) caught 27 of 30 and
17 of 20 on the RTL of ea22a0b; it has not been run on d034095.
