r19: a bank outline sized for the measured growth (trial, not adopted)
=====================================================================

The bank's floorplan sizes its core for 54% utilization of the cells after
synthesis and the scan swap, grown by an assumed factor, plus the macros.
With the factor at 1.09, the placed bank of run r17 held 57.34% of its
core in cells, taps and macros, and the project's floorplan check fails
against 54 +- 2. The cells grew from 3,448.8 um2 after the scan swap to
4,078 um2 placed with taps, a factor of 1.18, most of it the 2,363 port
buffers and the taps. This trial sized the core for 1.18, in a separate
checkout and build folder, with the bank's scripts and constraints of
run r18 otherwise, at 8 threads: ``make final-sb_bank views-sb_bank``.

.. image:: images/sb_bank_r19_trial.png
   :width: 350

Outline and utilization
-----------------------

.. list-table::
   :header-rows: 1

   * -
     - r17 (adopted)
     - this trial
   * - core
     - 68.364 x 139.860 um
     - 70.416 x 143.910 um
   * - die
     - 70.584 x 142.020 um
     - 72.600 x 146.070 um
   * - utilization at the floorplan
     - 51.36%
     - 48.47%
   * - placed
     - 57.34%
     - 53.92%
   * - routed, final
     - 60.39%
     - 56.84%

Timing at SS in the flow (functional, the flow's constraints)
--------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - r17
     - this trial
   * - place
     - -9.4 ps
     - -6.3 ps
   * - clock
     - -8.9 ps
     - -4.4 ps
   * - global route, repaired
     - -22.0 ps
     - -57.7 ps (``tap_data[100]``)
   * - ECO
     - -7.6 ps (``rsp_out1_mask[21]``, a chain output that sign-off gives 30 ps more)
     - -8.7 ps (``tap_data[202]``, a register)
   * - final, extracted
     - -7.6 ps
     - -44.4 ps (``tap_mask[0]``), TNS -2.039 ns

Sign-off's slack check alone (``signoff run signoff/sb_bank.toml --only
slack -j 4``, into the trial's own folder) failed:

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 99 s
           fail setup/func/SS: -0.036314 ns (at least 0), lane0_bank[2] to tap_mask[0]$_DFF_P_/D; 68 of 9414 endpoints miss, by 1.317 ns in all

Diagnosis
---------

The larger core meets the utilization target once placed, and placement
and the clock tree time better than r17's. From global routing on, the
lane paths from the north-edge pins to the tap registers lose up to 45 ps:
the core is 4 um taller and 2 um wider, the lane decode (``lane0_bank`` to
the tap enables) fans out across it, and the final extraction read these
paths 36 ps slower than the ECO's own timing (-8.7 ps there, -44.4 ps at
the final stage). The cause of that step was not traced. A larger bank would also move every bank
pin and widen the strip from 748.536 to about 764.7 um, which changes the
top's bump columns, its grid and the specification's tables.

Not adopted: the bank keeps the r17 outline and its utilization item stays
open. What the next attempt needs: the tap registers' lane decode placed
or buffered toward the north pins, timed at global route before a
detailed route is started, and the top's floorplan, bump columns and
power grid derived for the wider strip.
