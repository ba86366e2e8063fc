# Sortie-SB

Sortie-SB is the release-consistency store buffer of one GPU memory partition,
built in ASAP7 at 1.0 GHz. It takes weak stores, load probes and release
fences from the GPU crossbar on two credit-based request ports, keeps store
data in eight bank partitions (`sb_bank`, 30 lines of 128 bytes and five
128x64 register files each) and drains it to the L2 slices below, one 32-byte
sector a cycle per bank. The top level (`sortie_sb`) holds the request and
response ports, the dispatch crossbar, the fence sequencer and the register
ring's top node.

![Top level as routed in run r21](runs/images/sortie_sb_r21.png)

The design is **not signed off** at the top, on one item. The RTL is frozen
at commit d034095. Runs r20 and r21 gave the bank a core sized for its
measured growth, 72.600 x 146.070 um and 53.41% placed
(`runs/r20-bank-at-54.rst`), and built the top again from its floorplan on
the strip that it gives, 764.664 x 157.680 um
(`runs/r21-top-on-new-outline.rst`), with the flow scripts of commit
13e99bd. The bank is **SIGNOFF PASS** (28 checks, run r21). The top's
sign-off ends **SIGNOFF OPEN**: it passes setup and hold in both modes at
every corner (hold +5.0 ps at FF, which run r18 missed by 0.77 ps) and 28
checks, and the one item open is the
static IR drop on VSS reads 2.905% against 2.5% on the core's north rail.
The new strip has an even number of rows, so that rail is VSS, and the
grid's feed of the north rail was written for VDD; the fix needs the top
built again from its floorplan. VDD reads 2.41% and passes. Flat timing
meets setup and hold in both modes at SS and FF, every partition budget
holds in all eight contexts with at least 9.8 ps, and the top's registers
are clocked within 4.8 ps of the banks' at SS and FF.

CI (`.ci/run` on a fresh clone of commit 0569dd8, empty HOME) passed all 15
steps in about 1,840 s, the floorplan check of the placed bank among them;
the later commits change only documents, the run records and the pending
list.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| Sustained throughput | >= 64 GB/s | 64.0 GB/s | bench test=workload |
| Probe latency, port to port | <= 13 cycles, equal at every bank | 8 cycles at all 16 bank and port pairs, spread 0 | `make check-latency` on commit 2192899 (latency measurements, section Probe latency) |
| Fence completion after the last count reaches zero | <= 7 cycles | 5 cycles | `make check-latency` on commit 2192899 (latency measurements, section Fence completion) |
| Drain rate | one sector a cycle | 1.000 (88 sectors in 88 cycles) | runs/r05 |
| Bank cells (synthesis) | about 24,000 (limit 48,000) | 24,080 | r14 |
| Top's own cells (synthesis) | about 15,000 (limit 30,000) | 20,232 | r14 |
| Bank setup, sign-off | WNS >= 0 at SS, TT and FF | met: func +0.52, +57.2, +73.7 ps; shift +252.2, +432.7, +531.5 ps | r21 |
| Bank hold, sign-off | >= 0 at SS, TT and FF | met in both modes at every corner (+21.0, +19.2, +12.4 ps) | r21 |
| Top setup and hold in func, sign-off | met at SS, TT and FF | setup +44.9, +177.6, +247.8 ps; hold +17.8, +10.2, +5.0 ps (r18 missed hold at FF by 0.77 ps) | r21 |
| Top hold and removal in shift, sign-off | met | hold +17.8 ps SS, +10.2 ps TT, +5.0 ps FF; setup at least +1,681 ps; removal met | r21 |
| Skew at the eight partitions' clock pins | balanced | core 9.1 ps SS, 5.6 ps FF; ring 17.3 and 14.3 ps (r18: 6.3 and 6.2 ps); the top's registers +3.7 ps SS and +4.8 ps FF from the banks' (r18: +28.6 and -16.0 ps), ring -10.8 and -2.5 ps, in the flow's final timing | r21 |
| Routing | 0 markers | 0 at both levels (bank M1 to M5, top M2 to M7); the top's ECO routed clean at its first attempt | r21 |
| LVS and equivalence | pass | pass at both levels | r21 |
| DRC | no class of marker beyond a stock block's | pass at both levels (bank 36 of 120 windows, top 247 of 1,232) | r21 |
| Utilization in each partition | 54% (the floorplan check allows 54 +- 2 once placed) | 48.5% at the floorplan, 53.41% placed (the check passes), 56.3% routed | r21 |
| SLVT share | <= 25% of cells | bank 10.71%, top 0.71% | r21 |
| Channels between partitions | <= 12 um | 11.976 um | r21 |
| Outline | strip about 5:1; bank at most 10,650 um2, top at most 120,700 um2 | bank 72.600 x 146.070 um (10,604.7 um2); strip 764.664 x 157.680 um (120,572 um2, 4.85:1) | r21 |
| Mutants | 26 of 30, and 14 of 20 in control logic | bank 29 of 30 and 19 of 20 (96.7%, 95%), top 27 of 30 and 16 of 20 (90%, 80%), with the sharper testbench; r17 and r18 caught 90% (85%) and 86.7% (75%) | r21, r22 |
| Coverage | 90% of lines and branches | 99.8% lines, 99.6% branches | runs/r06 |
| Static IR drop | <= 3% per rail (0.5% bank, 2.5% top) | bank 0.37% VDD, 0.40% VSS; top 2.41% VDD, **2.905% VSS** on the core's north rail, which the grid does not feed on the new strip (pending), at most 2.06% elsewhere; `make check-ir-spread` 1.22% VDD, 1.64% VSS | r21 |
| Scan shift through every chain | every chain flushes | pass, 4 bank chains and 8 top chains | r21 |
| Four-state reset check | no unknown control output | pass | r21 |
| Flat timing across both levels | met | met: func setup +5.2 ps SS, +251.1 ps FF, hold +17.8 ps SS, +5.0 ps FF; shift setup +1,204.6 and +1,504.3 ps, hold +20.8 and +5.0 ps (r18 missed func hold at SS by 4.9 ps) | r21 |
| Partition budgets in all eight contexts | met | met in all four sessions; least margin +9.8 ps (`ring_out` of `u_bank3`, early at SS); the lanes keep at least 30.5 ps late | r21 |
| `signoff` at both levels | SIGNOFF PASS | bank **SIGNOFF PASS** (28 checks); top **SIGNOFF OPEN** (28 checks pass, ir open on the VSS row of `signoff/pending`) | r21 |

## Using the repository

You need the tools installed on this machine's image: `signoff` (the project's
sign-off command), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. The protocol models need Debian's `rumur`, which `make model`
installs.

| command | what it does |
|---|---|
| `make ci` | the test command: bench with mutants and coverage, reset check, bank placement and its floorplan check, scan shift through the placed bank, the own checks' failing cases, and early constraint checks of both levels |
| `make model` | the two Murphi models and the reference model's tests (outside CI, about 9 minutes) |
| `make final-sb_bank views-sb_bank` | the bank from synthesis to routed GDS, extraction and its views, into `build/sb_bank/` |
| `make final-sortie_sb` | the top from synthesis to its final database, into `build/sortie_sb/`, through the timing ECO and the hold ECO on its extracted wires; with `SORTIE_SB_ECO=0` the routed database passes to the final stage without either |
| `make signoff` | every level from a clean checkout to GDS, `signoff` at both levels and every own check (hours); this is the flow of runs r20 and r21 |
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
and coverage above their bars, the drain at one sector a cycle, both levels
routed clean to GDS with LVS and equivalence passing, the H-trees and the
top's register feed that tracks the banks across corners, both levels' scan
chains, the reset check, the bank's sign-off (SIGNOFF PASS in run r21) at
54% utilization, the top's setup and hold in both modes at every corner,
flat timing across both levels, the partition budgets in all eight
contexts, both levels' timing ECOs and the top's hold ECO on its extracted
wires, and the sign-off record (`runs/signoff.csv`).

The bank's sign-off reads its functional constraints, whose chain inputs
arrive at 70 ps so that each chain input to its output has the 150 ps that
the interface states. Its flow reads them followed by
`constraints/sb_bank.flow.sdc`, which keeps the chain inputs at 100 ps, so
that place, route and the ECO hold the feedthrough to 120 ps and keep 30 ps
of it in hand.

Open, in the order they will be taken:

* The top's static IR drop on VSS: 2.905% against 2.5% in the sign-off
  command (run r21), on the core's north rail at the centre. The larger
  bank gives the strip 582 rows, so that rail is VSS, and the grid's feed
  of the north rail from the rail below was written when it was VDD (run
  r18's strip had 567 rows); it joined no strap. Away from that row VSS
  reads at most 2.06%, and VDD reads 2.41%. `make check-ir-spread` reads
  1.22% on VDD and 1.64% on VSS. The feed must follow whichever net the
  north rail is, and the top must then be built again from its floorplan.
* One `make signoff` from a clean checkout with `build/` empty. Runs r20
  and r21 were built stage by stage: the bank in a checkout of its own,
  whose flow matched this commit's but for the ECO route library (which
  gained a stage name and a second pass at markers, neither used by the
  bank's route), and the top from its floorplan on that bank.
* The bank's worst setup path keeps only +0.52 ps at sign-off: the ECO's
  sizing stopped on the chain outputs that the flow's margin holds 3 ps
  short, with lane paths still under its 6 ps aim.
* The ring clock's pins spread 17.3 ps at SS once routed (run r18:
  6.3 ps), between the west and east halves of its H-tree.
* The top's clock stage puts in 3,913 hold buffers (run r18: 1,244), since
  the top's registers now sit at the banks' mean arrival at FF too.
* Mutant survivors, each listed with its reason in `runs/r22-mutant-survivors.rst`:
  2 of the bank's 50 mutants and 7 of the top's. Bank mutant 5 shows
  only in the drained bit of STATUS, and only in states that would take a
  ring read for each record and source. The top's two mutants of the drain
  pick's rotation could show only as a conflict line starved by other
  conflicts, which no run has produced. The others change nothing that a
  port shows.
