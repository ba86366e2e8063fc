r20 and r21: the bank at 54% utilization
========================================

The bank's core is now sized for the growth that run r17 measured, 1.18
from the cells after the scan swap to the cells and taps as placed, in
place of the assumed 1.09. Trial r19 had tried the same outline and missed
setup by 36.3 ps at SS on the lane paths to the tap registers. This run
found the cause of that miss, fixed it at placement and in the ECO, and
built the bank from its floorplan at 8 threads with
``make final-sb_bank views-sb_bank`` (run r20). Run r21 repeated the ECO
with a larger sizing margin, from the same routed database.

.. image:: images/sb_bank_r21.png
   :width: 350

Cause of the step in trial r19
------------------------------

The tap registers capture the lane data when the lane's bank field matches
the bank. In trial r19 the match went through one BUFx24 to 145 AO21
select inputs packed in three rows under the north pins, 29 um across. The
placement's estimate of that net was 56 ps of wire delay; routed, it took
459 um of M2 among 680 um of wire, 3.4 times the estimate, and 177.5 ps
with a 534 ps slew at the far load. The ECO then split the net for slew
and timed the split without any wire, since the resizer had no source of
estimates once the routed wires were read: it saw 66 fF and a 52 ps slew
and put the worst path through the split at +85 ps. Final extraction gave
85 fF and 366 ps, and the path -44.4 ps.

::

   r19 route.spef   place2985/Y (BUFx24)  144 loads  99.5 fF  wire 177.5 ps  slew 533.9 ps
   r19 ECO's view   wire7673/Y  (BUFx24)  120 loads  65.8 fF  slew  51.6 ps   slack +85.1 ps
   r19 final        wire7673/Y  (BUFx24)  120 loads  84.7 fF  slew 365.7 ps   slack -44.4 ps

Fixes
-----

* Every net is limited to 24 loads in the flow's constraints, so that each
  repair builds a wide net as a tree of buffers with short branches. The
  widest net after placement now has 24 loads (r19: 145, 112, 89, ...).
* The ECO estimates the wires of every net that it changes from the
  placement, and keeps the extracted wires of the others.
* The ECO, the final stage and the timing reports read the constraints
  after the extracted wires, so that the register nearest the mean clock
  arrival is picked as sign-off picks it.
* The ECO's route retries a pin without an access point (DRT-1231) by
  routing its net again, rather than routing the whole bank again from
  the guides. Run r20's first attempt stopped so at
  ``line_valid[22]$_SDFF_PN0_/SI`` within a minute, and the second routed
  clean.
* Run r21: the ECO's sizing aims 6 ps over, since run r20's bank, aimed
  2 ps over, missed setup at sign-off by 1.1 ps on one lane path
  (``lane0_bank[0]`` to ``tap_data[204]``).

Figures
-------

Timing at SS in the flow, functional mode (the flow's constraints hold the
chain inputs 30 ps tighter than sign-off):

.. list-table::
   :header-rows: 1

   * - stage
     - trial r19
     - r20 / r21
   * - place
     - -6.3 ps
     - -5.1 ps
   * - clock
     - -4.4 ps
     - -2.0 ps
   * - global route, repaired
     - -57.7 ps (``tap_data[100]``)
     - -9.3 ps (``tap_data[94]``)
   * - ECO's own figure
     - -8.7 ps
     - -3.0 ps (``rsp_out1_mask[24]``, the chain margin)
   * - final, extracted
     - -44.4 ps (``tap_mask[0]``)
     - -3.0 ps (the same chain output)
   * - final, sign-off's constraints
     - -36.3 ps
     - r20 +0.2 ps, r21 +0.3 ps

.. list-table::
   :header-rows: 1

   * -
     - r17 (previous outline)
     - r20 / r21
   * - die
     - 70.584 x 142.020 um (10,024 um2)
     - 72.600 x 146.070 um (10,604.7 um2, ceiling 10,650)
   * - utilization at the floorplan
     - 51.36%
     - 48.47%
   * - placed (floorplan check, 54 +- 2)
     - 57.34%, fails
     - 53.41%, passes
   * - routed, final
     - 60.39%
     - 56.27%
   * - cells, final
     - 29,040
     - 28,994
   * - SLVT share
     - 10.85%
     - 10.71%

The ECO's sizing pass in run r21 stopped on the chain outputs that the
flow's margin holds 3 ps short, with 89 endpoints still under its 6 ps aim,
so the lane paths gained little: the worst setup at sign-off is +0.52 ps
(r20: -1.1 ps). That margin is thin.

Sign-off of run r21
-------------------

``signoff run signoff/sb_bank.toml -j 4 --record``, with the testbench of
run r22: **SIGNOFF PASS**, 28 checks passed; frozen, antenna, rebuilt,
levels, faults and record not applicable. An earlier full run with the
testbench before run r22 had also ended SIGNOFF PASS.

::

   figures: ... die_area_um2=10605 cell_area_um2=4238.8 power_mw=50.954
            setup_slack_ns=0.00052 hold_slack_ns=0.012371
   SIGNOFF PASS sb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - func setup
     - +0.52 ps
     - +57.2 ps
     - +73.7 ps
   * - func and shift hold
     - +21.0 ps
     - +19.2 ps
     - +12.4 ps
   * - shift setup
     - +252.2 ps
     - +432.7 ps
     - +531.5 ps

IR 0.37% on VDD and 0.40% on VSS against the partition's 0.5%. DRC found no
marker beyond the stock blocks' classes in 36 of 120 windows. Mutants 29 of
30 and 19 of 20 in control logic. Power 50.95 mW. The floorplan check
passes every item, with 53.41% placed, and the layout figures give 10.71%
SLVT.

Not checked here
----------------

The outline review in the design review estimated the lanes, chains and
drains at the new strip before the top was built on it; the top's own
record gives the measured figures.
