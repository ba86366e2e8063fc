r28: release 1.0, both levels from an empty build folder in one make signoff
============================================================================

Run r28 is the release run. It started from an empty ``build/`` in a fresh
checkout of commit 9781ddd, at 8 threads, with one command:

::

   make THREADS=8 signoff SIGNOFF_OUT=build/signoff_release SIGNOFF_ARGS=--record

It built the bank to GDS and its views, then the top beside the bank's
sign-off, then ran the top's sign-off beside every own check. It started at
09:39 and ended at 13:41 (4 hours 2 minutes) with ``signoff: PASS``. ``signoff run --release``
then ran at both levels on the same build, each with a folder of its own
(``--out build/signoff_rel/NAME``), and compared its figures with the
record.

Against run r26, the commit adds the hold ECO's levelling of the top's
registers with the banks' (trial r27), the shared writer of the timing
models and the shared changed-net list of the ECOs, which change no output
(the bank's FF model and the top's FF model written by the new scripts
from run r26's databases were byte for byte the same), two entries of the
bank's sign-off configuration brought to its SDC, and make rules for the
bank's final extractions and view files, without which ``make signoff``
from an empty folder stopped at once with ``No rule to make target
'build/sb_bank/final.odb'``.

.. image:: images/sortie_sb_r28.png
   :width: 700

The bank's layout is run r24's (``images/sb_bank_r24.png``), which this
run repeated.

The bank
--------

The bank repeated run r24 figure for figure: its synthesised netlist and
placement report are the same, and its views (LEF, Liberty at SS, TT and
FF, and the clock latency files) are byte for byte those of run r24. Its
ECO route again stopped once with DRT-1231 at
``line_valid[22]$_SDFF_PN0_/SI`` and routed at the second attempt, unattended
(1,014 s). The bank took 71 minutes from synthesis to its views.

::

   SIGNOFF PASS sb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   slack setup/func/SS 0.00052 ns (at least 0), lane0_bank[0] to tap_data[204]$_DFF_P_/D
   slack hold/func/FF 0.012371 ns (at least 0), u_drain.read_pending_q[1]$_SDFF_PP0_/QN to u_drain.read_pending_q[0]$_SDFF_PP0_/SI
   ir drop/VDD 0.37229 % (at most 0.5), 2.61 mV at u_bank_data.g_data[0].u_sram.u_macro (6.286, 25.584)
   ir drop/VSS 0.39514 % (at most 0.5), 2.77 mV at u_bank_data.g_data[1].u_sram.u_macro (23.782, 25.2)

The release run (``signoff run signoff/sb_bank.toml -j 6 --release --out
build/signoff_rel/sb_bank``) compared the 21 recorded figures and ended:

::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS sb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: Bank sign-off by mode and corner (ps; TNS is 0 wherever WNS is met)
   :header-rows: 1

   * - check
     - SS
     - TT
     - FF
   * - func setup (worst of register and output checks)
     - +0.52
     - +57.2
     - +73.7
   * - func hold
     - +21.0
     - +19.2
     - +12.4
   * - shift setup
     - +252.2
     - +432.7
     - +531.5
   * - shift hold
     - +21.0
     - +19.2
     - +12.4

Outline 72.600 x 146.070 um (10,604.7 um2), 28,994 placed cells,
utilization 48.47% at the floorplan, 53.41% placed and 56.27% routed, SLVT
10.71%, power 50.95 mW, DRC 0 beyond the stock blocks' 12 rules in 36 of
120 windows, routing 0 markers, LVS and equivalence pass, mutants 96.7% (29
of 30) and 95% (19 of 20).

The top
-------

The top's synthesis, floorplan and placement repeated run r24's (the same
netlist and the same reports), and its route and timing ECO repeated the
ECO that runs r24 to r26 used. The hold ECO then levelled the core clock
as in trial r27, with the same figures:

::

   core_clk: top registers +15.2 ps from the banks' on the mean of the corners, 1 delay steps
   ring_clk: top registers -2.4 ps from the banks' on the mean of the corners, 0 delay steps
   14 delay cells buffered
   func after the ECO hold: SS 17.14, FF 5.01 ps
   shift after the ECO hold: SS 36.47, FF 13.93 ps
   16 cells added, 32 nets changed

Both ECO routes kept every other wire and ended with no marker at the
first attempt (timing ECO 1,281 s, hold ECO 1,273 s), so no route fell
back to the guides. The top took 2 hours 1 minute from synthesis to its
views (route 2,494 s, clock 886 s).

Clock, from the flow's final timing (``clock_pins_func.rpt``), the same
file as trial r27's:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - ``core_clk`` skew at the eight bank pins
     - 8.6 ps
     - 5.2 ps
   * - ``core_clk`` insertion at the bank pins, mean
     - 257.5 ps
     - 161.1 ps
   * - ``core_clk`` mean at the banks' registers
     - 496.1 ps
     - 308.8 ps
   * - top's core registers from the banks' (r26: +18.2 / +9.4)
     - +0.8 ps
     - -0.6 ps
   * - skew between the top's core registers
     - 34.8 ps
     - 33.1 ps
   * - ``ring_clk`` skew at the eight bank pins
     - 17.2 ps
     - 14.0 ps
   * - ``ring_clk`` insertion at the bank pins, mean
     - 470.5 ps
     - 305.7 ps
   * - top's ring registers from the banks'
     - -6.1 ps
     - +1.2 ps

Flat timing (``make check-flat-timing``, the top's netlist with the bank's
in all eight instances and both levels' SPEF, the sign-off SDC files):

::

   session      parasitics  setup WNS   setup TNS  hold WNS  hold TNS  failing endpoints
   func SS      spef              5.2         0.0      17.1       0.0  none
   func FF      spef            240.9         0.0       5.0       0.0  none
   shift SS     spef           1263.2         0.0      17.1       0.0  none
   shift FF     spef           1518.4         0.0       5.0       0.0  none
   flat timing: PASS

The budgets (``make check-budgets``) held in all four sessions and all
eight contexts. The least margin of each context:

.. list-table::
   :header-rows: 1

   * - context
     - margin
     - where
   * - ``u_bank0``
     - +12.8 ps
     - ``drain_data[122]``, early, func FF
   * - ``u_bank1``
     - +12.8 ps
     - ``drain_addr[24]``, early, func FF
   * - ``u_bank2``
     - +17.0 ps
     - ``drain_data[109]``, early, func FF
   * - ``u_bank3``
     - +4.2 ps
     - ``ring_out_addr[1]``, early, func SS
   * - ``u_bank4``
     - +14.4 ps
     - ``rsp_out0_data[177]``, early, func FF
   * - ``u_bank5``
     - +17.0 ps
     - ``drain_addr[33]``, early, func FF
   * - ``u_bank6``
     - +12.8 ps
     - ``drain_data[110]``, early, func FF
   * - ``u_bank7``
     - +12.6 ps
     - ``drain_data[15]``, early, func FF

The lanes keep at least +19.7 ps late (``lane0_mask[28]`` into
``u_bank7``, func SS).

Sign-off of the top (``signoff run signoff/sortie_sb.toml -j 10
--record``, from ``make signoff``, 50 minutes beside the own checks):

::

   PASS  electrical   13 of 13 items passed, 586 s
   PASS  slack        36 of 36 items passed, 590 s
   PASS  ir           2 of 2 items passed, 1441 s
   PASS  routing      6 of 6 items passed, 1769 s
   PASS  drc          3 of 3 items passed, 2974 s
   SIGNOFF PASS sortie_sb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   slack setup/func/SS 0.018874 ns (at least 0), u_req0.read_slot[3]$_SDFFE_PN0P_/QN to u_dispatch.dispatch_count[1][5]$_SDFFCE_PN0P_/D
   slack hold/func/FF 0.005009 ns (at least 0), u_req1.entry_data[1228]$_DFF_P_/QN to u_req1.entry_data[1231]$_DFF_P_/SI
   ir drop/VDD 1.8501 % (at most 2.5), 13 mV at u_bank1 (127.08, 76.126)
   ir drop/VSS 2.0726 % (at most 2.5), 14.5 mV at u_bank6 (637.748, 76.114)
   electrical slew/func/SS 0 pins over; worst place7215/Y 0.2767 ns (at most 0.32)

.. list-table:: Top sign-off by mode and corner (ps; TNS is 0 wherever WNS is met)
   :header-rows: 1

   * - check
     - SS
     - TT
     - FF
   * - func setup (worst of register and output checks)
     - +18.9
     - +171.0
     - +242.2
   * - func hold
     - +17.1
     - +10.1
     - +5.0
   * - shift setup (worst of register and output checks)
     - +1,653.4
     - +1,747.5
     - +1,800.5
   * - shift hold
     - +17.1
     - +10.1
     - +5.0

Outline 764.664 x 157.680 um (120,572 um2, 4.85:1, against the ceiling of
120,700 um2), 36,699 placed cells of the top's own, 197,037 cells in all
levels, SLVT 0.68% (249 cells), power 216.3 mW, DRC 0 beyond the stock
blocks' 17 rules in 247 of 1,232 windows, routing 0 markers, LVS and
equivalence pass, mutants 90% (27 of 30) and 80% (16 of 20), clock skew
between the top's registers 34.8 ps. The record moved three figures within
their bounds: the cell area (6,632.57 to 6,632.81 um2, the two delay
buffers), the power (216.316 to 216.32 mW) and the setup slack (0.018873
to 0.018874 ns).

Own checks
----------

Every own check in ``make signoff`` passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-floorplan-sb_bank``
     - PASS, 32 of 32 (53.41% placed; 4,357 of 4,357 scan flops on the chains)
   * - ``check-flat-timing``
     - PASS in all four sessions (above)
   * - ``check-budgets``
     - PASS, all eight contexts, least +4.2 ps
   * - ``check-ir-spread``
     - PASS, VDD 6.47 mV (0.92%), VSS 7.56 mV (1.08%)
   * - ``check-bump-points``
     - PASS, the committed lists match the script's 360 pad straps
   * - ``check-scan-shift``
     - PASS, the bank's 4 chains and the top's 8 (8,483 of 8,483 own scan flops)
   * - ``check-reset``
     - PASS, 11,880 output samples checked, 0 unknown
   * - ``check-latency``
     - PASS, probe 8 cycles at all 16 bank and port pairs, fence at most 5 cycles over 15 cases
   * - ``check-layout-figures``
     - PASS, SLVT bank 10.71% and top 0.68%; bank utilization 48.47% at the floorplan and 56.27% routed

Release runs
------------

Both release runs ran every check at the release bars, with nothing open,
and compared their figures with the record in ``runs/signoff.csv``, all 21
within their bounds:

::

   signoff run signoff/sb_bank.toml -j 6 --release --out build/signoff_rel/sb_bank      (11:20 to 11:50)
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS sb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/sortie_sb.toml -j 5 --release --out build/signoff_rel/sortie_sb  (12:52 to 14:18)
   PASS  drc          3 of 3 items passed, 5208 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS sortie_sb: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's release run ran beside the top's sign-off and own checks of
``make signoff`` at 5 jobs, so it took longer than the first.

Hand-off
--------

``make handoff HANDOFF_RUN=r28 SIGNOFF_OUT=build/signoff_release`` copied
27 files (651 MB) from this build into ``build/handoff``, with both levels'
SIGNOFF PASS verdicts and the 13 steps of ``make signoff`` in its manifest
(commit 9781ddd, tree clean), and ``sha256sum -c`` on ``MANIFEST.sha256``
passed. Its largest files are the top's GDS with the banks merged
(179.0 MB), the top's SPEF at each corner (88.4 MB each), the bank's SPEF
at each corner (53.5 MB each) and the bank's GDS (48.6 MB). The manifest
was written before the record of this run was copied back into the
checkout, so that the tree it names is the one the build came from.

What stays open
---------------

None of these is a sign-off check, and ``signoff/pending`` is empty:

* The bank's worst setup path keeps +0.52 ps (``lane0_bank[0]`` to
  ``tap_data[204]`` at SS).
* The ring clock's pins spread 17.2 ps at SS and 14.0 ps at FF.
* DRC ran on sampled windows (36 of 120 at the bank, 247 of 1,232 at the
  top); no full-die run was made.
* The register file's typical-only model and its assumed 3 mW make the
  paths and the IR figures through it estimates, and the kit's single set
  of RC rules gives the same parasitics at every corner.
* Mutant survivors: 2 of the bank's 50 and 7 of the top's, with the
  reasons in ``runs/r22-mutant-survivors.rst``.
