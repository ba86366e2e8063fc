# Sortie-SB

Sortie-SB is the release-consistency store buffer of one GPU memory partition,
built in ASAP7 at 1.0 GHz. It takes weak stores, load probes and release
fences from the GPU crossbar on two credit-based request ports, keeps store
data in eight bank partitions (`sb_bank`, 30 lines of 128 bytes and five
128x64 register files each) and drains it to the L2 slices below, one 32-byte
sector a cycle per bank. The top level (`sortie_sb`) holds the request and
response ports, the dispatch crossbar, the fence sequencer and the register
ring's top node.

![Top level as routed in run r24](runs/images/sortie_sb_r24.png)

The RTL is frozen at commit d034095. Run r24 built both levels from an
empty `build/` on a new machine (`runs/r24-clean-build.rst`): the bank
repeated run r21 figure for figure and is **SIGNOFF PASS** (29 checks, and
also with `--release`), 72.600 x 146.070 um and 53.41% placed. The top, on
the 764.664 x 157.680 um strip with the grid of trial r23, now meets the
static IR limit on both rails in the sign-off command (1.85% VDD, 2.07% VSS
against 2.5%), but failed on 11 lane delay cells over the slew limit and
one lane 0.5 ps late against its budget in flat timing, both from the ECO's
route. Run r25 moved those cells and left 3 repeater inputs over the slew
limit; run r26 (`runs/r26-hold-eco-buffers.rst`) buffers them instead.
Both levels are **SIGNOFF PASS** in run r26, with the scripts of commit
5e18ec9: `make THREADS=8 signoff SIGNOFF_ARGS=--record` ended
`signoff: PASS`, with the bank at 28 checks, the top at 29 (setup +18.9 ps
and hold +5.0 ps at their worst corners, static IR 1.85% VDD and 2.07% VSS),
and every own check passing: flat timing in both modes at SS and FF, the
bank's budgets in all eight contexts (least +3.7 ps), scan shift through
every chain, the four-state reset, latency, the layout figures and the
bank's floorplan check. The design is not released: the top was redone
from its hold ECO stage in run r24's build folder rather than from an
empty one, and the items below stay open.

CI (`.ci/run` on a fresh clone of commit d1ab130, empty HOME, with
`CI_JOBS=4` beside a running build) passed all 17 steps in about 2,730 s;
at the default `CI_JOBS=12` on an idle machine its lanes' step times give
about 15 minutes, which has not been run. The later commits change the
hold ECO stage, which CI does not run, and documents and records.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| Sustained throughput | >= 64 GB/s | 64.0 GB/s | bench test=workload |
| Probe latency, port to port | <= 13 cycles, equal at every bank | 8 cycles at all 16 bank and port pairs, spread 0 | `make check-latency` on commit 2192899 (latency measurements, section Probe latency) |
| Fence completion after the last count reaches zero | <= 7 cycles | 5 cycles | `make check-latency` on commit 2192899 (latency measurements, section Fence completion) |
| Drain rate | one sector a cycle | 1.000 (88 sectors in 88 cycles) | runs/r05 |
| Bank cells (synthesis) | about 24,000 (limit 48,000) | 24,080 | r14 |
| Top's own cells (synthesis) | about 15,000 (limit 30,000) | 20,232 | r14 |
| Bank setup, sign-off | WNS >= 0 at SS, TT and FF | met: func +0.52, +57.2, +73.7 ps; shift +252.2, +432.7, +531.5 ps (the same as r21) | r24, r26 |
| Bank hold, sign-off | >= 0 at SS, TT and FF | met in both modes at every corner (+21.0, +19.2, +12.4 ps) | r24, r26 |
| Top setup and hold in func, sign-off | met at SS, TT and FF | setup +18.9, +171.1, +242.4 ps; hold +17.1, +10.1, +5.0 ps | r26 |
| Top hold and removal in shift, sign-off | met | hold +17.1 ps SS, +10.1 ps TT, +5.0 ps FF; setup at least +1,653.4 ps; removal met | r26 |
| Skew at the eight partitions' clock pins | balanced | core 8.6 ps SS, 5.2 ps FF; ring 17.2 and 14.0 ps; the top's registers +18.2 ps SS and +9.4 ps FF from the banks' (r21: +3.7 and +4.8 ps), ring -6.1 and +1.2 ps, in the flow's final timing | r26 |
| Routing | 0 markers | 0 at both levels (bank M1 to M5, top M2 to M7); the ECO routes of both levels and the top's hold ECO route reached 0 unattended | r24, r26 |
| LVS and equivalence | pass | pass at both levels | r24, r26 |
| DRC | no class of marker beyond a stock block's | pass at both levels (bank 36 of 120 windows, top 247 of 1,232) | r24, r26 |
| Utilization in each partition | 54% (the floorplan check allows 54 +- 2 once placed) | 48.5% at the floorplan, 53.41% placed (the check passes), 56.3% routed | r24 |
| SLVT share | <= 25% of cells | bank 10.71%, top 0.68% | r24, r26 |
| Channels between partitions | <= 12 um | 11.976 um | r24 |
| Outline | strip about 5:1; bank at most 10,650 um2, top at most 120,700 um2 | bank 72.600 x 146.070 um (10,604.7 um2); strip 764.664 x 157.680 um (120,572 um2, 4.85:1) | r24 |
| Mutants | 26 of 30, and 14 of 20 in control logic | bank 29 of 30 and 19 of 20 (96.7%, 95%), top 27 of 30 and 16 of 20 (90%, 80%) | r24, r26 |
| Coverage | 90% of lines and branches | 99.8% lines, 99.6% branches | runs/r06 |
| Static IR drop | <= 3% per rail (0.5% bank, 2.5% top) | bank 0.37% VDD, 0.40% VSS; top 1.85% VDD, 2.07% VSS (r21: 2.41% and 2.905%) in the sign-off command; `make check-ir-spread` 0.92% VDD, 1.08% VSS | r24, r26 |
| Scan shift through every chain | every chain flushes | pass, 4 bank chains and 8 top chains | r26 |
| Four-state reset check | no unknown control output | pass | r26 |
| Flat timing across both levels | met | met: func setup +5.2 ps SS, +248.4 ps FF, hold +17.1 ps SS, +2.4 ps FF; shift setup +1,263.2 and +1,518.4 ps, hold +17.1 and +5.0 ps | r26 |
| Partition budgets in all eight contexts | met | met in all four sessions; least margin +3.7 ps (`rsp_out1_mask[11]` of `u_bank3`, early at FF); the lanes keep at least 18.1 ps late (r24 missed one lane by 0.5 ps) | r26 |
| `signoff` at both levels | SIGNOFF PASS | bank **SIGNOFF PASS** (28 checks in r26, 29 in r24); top **SIGNOFF PASS** (29 checks); `make signoff` ends `signoff: PASS` with every own check passing | r26 |

## Using the repository

You need the tools installed on this machine's image: `signoff` (the project's
sign-off command), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. The protocol models need Debian's `rumur`, which `make model`
installs.

| command | what it does |
|---|---|
| `make ci` | the test command, in three lanes side by side whose thread counts `CI_JOBS` (12) fixes: bench with mutants and coverage, reset check, bank placement and its floorplan check, scan shift through the placed bank, the own checks' failing cases, and early constraint checks of both levels |
| `make model` | the two Murphi models and the reference model's tests (outside CI, about 9 minutes) |
| `make final-sb_bank views-sb_bank` | the bank from synthesis to routed GDS, extraction and its views, into `build/sb_bank/` |
| `make final-sortie_sb` | the top from synthesis to its final database, into `build/sortie_sb/`, through the timing ECO and the hold ECO on its extracted wires; with `SORTIE_SB_ECO=0` the routed database passes to the final stage without either |
| `make signoff` | every level from a clean checkout to GDS and its views, `signoff` at both levels and every own check, with the bank's sign-off beside the top's build and the own checks beside the top's sign-off (about 3.5 hours at `THREADS=8` from an empty `build/`); `SIGNOFF_ARGS=--record` records figures that moved on purpose; this is the flow of runs r24 to r26 |
| `make views-sortie_sb` | the top's abstract and its Liberty at SS, TT and FF, one corner a session, into `build/sortie_sb/views/` (part of `make signoff`) |
| `make handoff HANDOFF_RUN=r24` | copies the hand-off views of the signed-off build into `build/handoff/`, with a manifest that names the run, the commit and each level's verdict, SHA-256 checksums and a README that marks the estimates; `make check-handoff-bad` shows it failing on a missing view |
| `make check-floorplan-sb_bank` | holds the placed bank to the floorplan and scan targets (in CI and in `make signoff`) |
| `make check-reset` | four-state reset simulation of the top in Icarus |
| `make check-scan-shift` | shifts a pattern through every chain of both levels' netlists |
| `make check-flat-timing check-budgets` | flat timing across both levels in sta, and the bank budgets in its eight contexts |
| `make check-latency check-layout-figures` | latency at every bank from the bench, SLVT share, utilization and channels |
| `make check-ir-spread` | static IR drop of the routed top with each bank's current spread along its supply pins, in OpenROAD's solver |

`build/` may be a link to a folder under `/var/cache`. Each stage is redone
when the content of its inputs changes, and so is each stage that a check
target reads, so run the checks with the same `THREADS` and `SORTIE_SB_ECO`
as the build. Each own check has a `-bad` target
that shows it failing on a bad input from `tests/cases/`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface specification, design review, integration notes, latency measurements |
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the register file's simulation model |
| `tb/` | the self-checking testbench, twelve runs |
| `model/` | reference model and the Murphi protocol models |
| `constraints/` | SDC of both levels in functional and shift modes, and the bank flow's margins (`sb_bank.flow.sdc`), which sign-off does not read |
| `flow/` | Tcl flow library and the per-level setup, floorplan, power, placement, clock, route, ECO and final scripts |
| `signoff/` | sign-off configurations, locked limits and the open items |
| `scripts/` | the project's own checks |
| `runs/` | the table of runs and a record of each |
| `tests/cases/` | inputs the project writes for its tests |

## RTL freeze

The RTL is frozen at commit d034095 (two-sweep drain, held conflict records,
`LINES` = 30). From here on an RTL change needs a reason from a report, a
review or a failing test. Coverage is in CI from the freeze on. The bank's
outline is drawn for 54% utilization of its placed cells, taps and macros,
72.600 x 146.070 um since run r20 (70.584 x 142.020 um before, which placed
at 57.3%), and the strip it gives is 764.664 x 157.680 um.

## Open items

Closed: the specification, interface and design review (with the reviews of
the two-sweep drain and of the larger bank outline), both protocol models,
the RTL at both levels, the testbench with all twelve runs passing, mutants
and coverage above their bars, the drain at one sector a cycle, the latency
measurements, both levels routed clean to GDS with LVS and equivalence
passing, the H-trees, both levels' scan chains, the reset check, the bank's
sign-off (SIGNOFF PASS in run r24, as in r21) at 54% utilization, the
top's static IR drop on both rails in the sign-off command (run r24),
the top's setup and hold in both modes at every corner, flat timing across
both levels, both levels' timing ECOs and the top's hold ECO on its
extracted wires, the hand-off views (`make handoff`), and the sign-off
record (`runs/signoff.csv`).

The bank's sign-off reads its functional constraints, whose chain inputs
arrive at 70 ps so that each chain input to its output has the 150 ps that
the interface states. Its flow reads them followed by
`constraints/sb_bank.flow.sdc`, which keeps the chain inputs at 100 ps, so
that place, route and the ECO hold the feedthrough to 120 ps and keep 30 ps
of it in hand.

Open, in the order they will be taken:

* One `make signoff` at a single commit from an empty `build/`. Run r24
  started from an empty folder at commit 4636bab, and runs r25 and r26
  redid the top from its hold ECO stage in the same folder after the hold
  ECO changed; the bank's flow did not change in between.
* The top's registers are clocked later than the banks' once the ECO's
  route is done (+18.2 ps at SS and +9.4 ps at FF in run r26, against
  +1.9 and -3.4 ps at the ECO's own report): the detailed route takes the
  wires of the copy of a bank pin's branch on longer ways. The hold ECO
  does not rebalance the clock. Flat timing meets hold with it.
* The bank's worst setup path keeps only +0.52 ps at sign-off: the ECO's
  sizing stops on the chain outputs that the flow's margin holds 3 ps
  short.
* The ring clock's pins spread 17.2 ps at SS once routed (run r18:
  6.3 ps), between the west and east halves of its H-tree.
* Release 1.0: `signoff run --release` of the top, the README and the
  run table marked 1.0, and the tag. The bank's `--release` run passed in
  run r24, and `make handoff` copied run r26's views with both levels'
  SIGNOFF PASS verdicts (`runs/r26-hold-eco-buffers.rst`).
* Two pairs of repeated code: the model writer's extra input in both
  levels' view scripts, and the changed-net test of the hold ECO and
  `flow/lib/top_eco.tcl`.
* Two entries of the bank's sign-off configuration disagree with its SDC
  (a 5 fF load on `scan_out*` against 10 fF, and a 70 ps budget default
  against `bank_id`'s 100 ps input delay, a port that the top ties).
* Mutant survivors, each listed with its reason in `runs/r22-mutant-survivors.rst`:
  2 of the bank's 50 mutants and 7 of the top's. Bank mutant 5 shows
  only in the drained bit of STATUS, and only in states that would take a
  ring read for each record and source. The top's two mutants of the drain
  pick's rotation could show only as a conflict line starved by other
  conflicts, which no run has produced. The others change nothing that a
  port shows.
