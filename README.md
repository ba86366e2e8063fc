# Sortie-SB

Sortie-SB is the release-consistency store buffer of one GPU memory partition,
built in ASAP7 at 1.0 GHz. It takes weak stores, load probes and release
fences from the GPU crossbar on two credit-based request ports, keeps store
data in eight bank partitions (`sb_bank`, 30 lines of 128 bytes and five
128x64 register files each) and drains it to the L2 slices below, one 32-byte
sector a cycle per bank. The top level (`sortie_sb`) holds the request and
response ports, the dispatch crossbar, the fence sequencer and the register
ring's top node.

![Top level as routed in run r29: the eight banks' outlines (blue) with their register files (orange), the top's own cells (green), and the north (orange-red) and south (purple) pin rows](runs/images/sortie_sb_r29.png)

**Release 1.0**, built from commit 9781ddd in run r28
(`runs/r28-release.rst`). The RTL is frozen at commit d034095.

Run r28 built both levels from an empty `build/` in one
`make THREADS=8 signoff SIGNOFF_ARGS=--record`, which ended
`signoff: PASS`: both levels are **SIGNOFF PASS** and every own check
passes. `signoff run --release` then ran on the same build at both levels
and ended in **SIGNOFF PASS** for the bank (29 checks) and for the top
(30 checks). The bank is 72.600 x 146.070 um and placed at 53.41%; the top
is the 764.664 x 157.680 um strip with the eight banks in one row.

Signed off: `sb_bank` and `sortie_sb`, each by the `signoff` command at
its release bars. Run r29 built release 1.0 again from an empty `build/`
on a new machine at commit d2f6408 (bank 1 h 14 min, top 2 h 0 min to
their views) and repeated run r28's figures. Its top sign-off inside
`make signoff` was killed when the machine ran out of memory, so that make
run ended `signoff: FAIL`; run again alone, it ended **SIGNOFF PASS** with
the record unchanged (`runs/r29-release-rebuild.rst`).

**Release 1.1, signed off in run r35 and handed off from commit a907a4b.**
A review of release 1.0 found that a CONTROL watermark of 26 or more lets
a legal user stop both request ports (the design review, section Review of
release 1.0). In release 1.1 the bank stores a watermark above 25 as 25,
and since no stored value then sets the field's bit 5, the bank has no
register for that bit. The change is an ECO on release 1.0's routed bank,
nine cells of saturation and then the removal of the three registers of
bit 5 with their loads on tie cells, with the RTL, testbench and model
changes as patches in `eco/` that make applies to a copy. The top's
layout is release 1.0's. Run r35 (`runs/r35-release-1.1-bit5.rst`) built
release 1.0's stages from an empty `build/`, and then `make signoff` with
`--release`, from a clean checkout of commit 2ce095b, found them current
by content, built both ECO steps and the top ECO, and ran the four
sign-offs and every own check. Release 1.0's levels are **SIGNOFF PASS**
again, and every own check passes on both builds.
Under `--release` on that build, the bank ECO is **SIGNOFF PASS** (30
passed) at commit a640da7, once its moved figures were recorded, and the
top on the edited bank is **SIGNOFF PASS** (31 passed) at commit 8537567,
which names the bank's report that its `levels` check reads.
`make watermark-handoff` wrote release 1.1's views from those databases
in a clean checkout of commit a907a4b.

## Targets and results

Figures are from run r28 (commit 9781ddd) unless the row names another run.

| target | limit | measured | run |
|---|---|---|---|
| Sustained throughput | >= 64 GB/s | 64.0 GB/s | r28 (bench test=workload, in sign-off) |
| Probe latency, port to port | <= 13 cycles, equal at every bank | 8 cycles at all 16 bank and port pairs, spread 0 | r28 (`make check-latency`; table in the latency measurements, section Probe latency) |
| Fence completion after the last count reaches zero | <= 7 cycles | 5 cycles | r28 (`make check-latency`; latency measurements, section Fence completion) |
| Drain rate | one sector a cycle | 1.000 (88 sectors in 88 cycles) | r05; 1 sector a cycle in r28's sign-off bench |
| Bank cells (synthesis) | about 24,000 (limit 48,000) | 24,080 | r28 |
| Top's own cells (synthesis) | about 15,000 (limit 30,000) | 20,232 | r28 |
| Bank setup, sign-off | WNS >= 0 at SS, TT and FF | func +0.52, +57.2, +73.7 ps; shift +252.2, +432.7, +531.5 ps | r28 |
| Bank hold, sign-off | >= 0 at SS, TT and FF | +21.0, +19.2, +12.4 ps in both modes | r28 |
| Top setup and hold in func, sign-off | met at SS, TT and FF | setup +18.9, +171.0, +242.2 ps; hold +17.1, +10.1, +5.0 ps | r28 |
| Top hold and removal in shift, sign-off | met | hold +17.1, +10.1, +5.0 ps at SS, TT, FF; setup at least +1,653.4 ps; removal met | r28 |
| Clock at the eight partitions' pins | balanced | core skew 8.6 ps SS, 5.2 ps FF; ring 17.2 and 14.0 ps; the top's core registers +0.8 ps SS and -0.6 ps FF from the banks' (r26: +18.2 and +9.4), ring -6.1 and +1.2 ps | r28 (flow's final timing) |
| Routing | 0 markers | 0 at both levels (bank M1 to M5, top M2 to M7); every ECO route reached 0 unattended | r28 |
| LVS and equivalence | pass | pass at both levels | r28 |
| DRC | no class of marker beyond a stock block's | pass at both levels, on 36 of the bank's 120 windows and 247 of the top's 1,232 | r28 |
| Utilization in each partition | 54% (the floorplan check allows 54 +- 2 once placed) | 48.5% at the floorplan, 53.41% placed, 56.3% routed | r28 |
| SLVT share | <= 25% of cells | bank 10.71%, top 0.68% | r28 |
| Channels between partitions | <= 12 um | 11.976 um | r28 |
| Outline | strip about 5:1; bank at most 10,650 um2, top at most 120,700 um2 | bank 72.600 x 146.070 um (10,604.7 um2); strip 764.664 x 157.680 um (120,572 um2, 4.85:1) | r28 |
| Mutants | 26 of 30, and 14 of 20 in control logic | bank 29 of 30 and 19 of 20 (96.7%, 95%), top 27 of 30 and 16 of 20 (90%, 80%) | r28 |
| Coverage | 90% of lines and branches | 99.8% lines, 99.6% branches | r28 |
| Static IR drop | <= 3% per rail (0.5% bank, 2.5% top) | bank 0.37% VDD, 0.40% VSS; top 1.85% VDD (13.0 mV at `u_bank1`), 2.07% VSS (14.5 mV at `u_bank6`) in the sign-off command; `make check-ir-spread` 0.92% VDD, 1.08% VSS | r28 |
| Scan shift through every chain | every chain flushes | pass, 4 bank chains and 8 top chains | r28 |
| Four-state reset check | no unknown control output | pass | r28 |
| Flat timing across both levels | met | func setup +5.2 ps SS, +240.9 ps FF, hold +17.1 ps SS, +5.0 ps FF; shift setup +1,263.2 and +1,518.4 ps, hold +17.1 and +5.0 ps | r28 |
| Partition budgets in all eight contexts | met | met in all four sessions; least margin +4.2 ps (`ring_out_addr[1]` of `u_bank3`, early at SS); the lanes keep at least +19.7 ps late | r28 |
| `signoff` at both levels | SIGNOFF PASS | bank **SIGNOFF PASS** (28 checks, and 29 with `--release`); top **SIGNOFF PASS** (29 checks, and 30 with `--release`) | r28 |
| CI | about 20 minutes | 1,447 s for `.ci/run` on a fresh clone of commit a907a4b with an empty HOME, at `CI_JOBS=8` beside a top sign-off, 19 of 19 steps passing; 1,420 s on commit 562ff90 at the default `CI_JOBS=12`, and release 1.0 alone 923 s on commit b52eef5 | CI |

### Release 1.1 watermark ECO

Figures are from run r35: `make signoff SIGNOFF_ARGS=--release` from a
clean checkout of commit 2ce095b, and the bank ECO's `--record` and
`--release` runs on that build at commit a640da7.

| target | limit | measured |
|---|---|---|
| Watermark field | a write above 25 is stored and read back as 25 | pass: `test=ring,watermark` cases `watermark_saturation` (26, 40, 63 read back 25, the bank drains to 25 lines), `watermark_values`, `watermark_in_traffic`, `watermark_handshake` |
| The stop found by the review of release 1.0 | stops release 1.0, completes on release 1.1 | release 1.0 stops on the bench's watchdog at cycle 2451 inside `watermark_hold` (`make eco-bench-release`, runs r30 and r34); release 1.1 completes it on banks 0 and 5, every fence 21 cycles after the next store |
| Bank ECO | goals: at most 12 cells added and 3 removed, none resized or moved, at most 55 nets rerouted | 12, 3, 0, 0 and 50; ports, pins, pin order and outline unchanged, placement and clock tree unchanged but for the three removed registers of bit 5 |
| Bank ECO timing, sign-off | met at SS, TT and FF | func setup +0.52, +57.2, +73.7 ps; hold +21.0, +19.2, +12.5 ps; shift setup +251.5, +432.2, +532.0 ps |
| Bank ECO `rtl` and `equiv` | pass | pass, `rtl` in 1,428 s under the release bars |
| Top on the edited bank, sign-off | met, nothing changed | frozen: ports, netlist, clock tree, placement, pins and all layers unchanged (0 cells added, moved or resized, 0 nets rerouted); func setup +18.9, +171.0, +242.2 ps and hold +17.1, +10.1, +5.0 ps at SS, TT, FF; shift setup at least +1,653.4 ps; IR 2.07% at worst (VSS); DRC, LVS, equivalence and `rtl` pass |
| Flat timing and budgets with the edited bank | met | func setup +5.1 ps SS, +240.8 ps FF; hold +17.1 ps SS, +5.0 ps FF; shift setup +1,263.5 and +1,518.6 ps; budgets met in all eight contexts, least +4.3 ps (`ring_out_addr[1]` of `u_bank3`, early at SS) |
| Own checks on the ECO's build | pass | scan shift (bank chains of 1,428, 1,427, 1,426 and 73 flops, and 8 top chains), four-state reset, latency (probe 8 cycles at all 16 pairs, fence 5), layout figures (bank SLVT 10.70%), IR spread (0.92% VDD, 1.08% VSS) |
| Mutants on the patched bench | 26 of 30, and 14 of 20 in control logic | bank 29 of 30 and 19 of 20; top 27 of 30 and 16 of 20, as release 1.0 |
| `signoff` on the ECO's levels | SIGNOFF PASS | bank **SIGNOFF PASS** under `--release` (30 passed, run at commit a640da7); top **SIGNOFF PASS** under `--release` (31 passed, run at commit 8537567); inside `make signoff` at commit 2ce095b the bank failed only `record` and the top only `levels`, which commits a640da7 and 8537567 resolve |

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
| `make signoff` | every level of release 1.0 from a clean checkout to GDS and its views, the watermark ECO on them, `signoff` on all four configurations (`sb_bank`, `sortie_sb`, `sb_bank-eco`, `sortie_sb-eco`) and every own check on both builds; the bank's sign-offs and the ECO run beside the top's build, and the own checks beside the two top sign-offs (all four took 4 hours 35 minutes at `THREADS=8` from an empty `build/` in run r31; release 1.0 alone took 4 hours 2 minutes in run r28); `SIGNOFF_ARGS=--record` records the sign-off figures in `runs/signoff.csv` |
| `make eco-source` | the patched copy of `rtl/`, `tb/`, `model/`, `tests/` and `designs/` in `build/eco/source`, from the patches in `eco/watermark/` |
| `make watermark-sb_bank watermark-sortie_sb` | the bank ECO on release 1.0's routed bank, saturation (`eco/watermark/sb_bank.tcl`) and then the removal of bit 5's registers (`eco/watermark/sb_bank_bit5.tcl`), each routed incrementally, its final database, GDS, netlist, extraction and views, and the top's database, GDS and views with the edited bank, into `build/eco/` |
| `make eco-bench-release` | the watermark hold case on release 1.0's RTL, which must stop on the bench's watchdog inside that case; `make eco-bench-release-bad` shows the verdict failing on a log that stops in another case |
| `make eco-checks` | every own check on the ECO's build (part of `make signoff`) |
| `make eco-check-rtl-cosim eco-check-rtl-cosim-layout` | co-simulations of the patched RTL against the ECO's synthesis and against its layout netlist, which stood in for the bank ECO's `rtl` check until run r35 and are kept outside `make signoff` and CI; they ran at commit 46185f6 on run r31's build, and not on run r35's; `make check-rtl-cosim-bad` and `make check-rtl-cosim-layout-bad` show them failing on release 1.0's netlists |
| `make pictures PICTURE_RUN=r35` | the README's top picture and the picture of the ECO's cells |
| `signoff run signoff/sb_bank.toml --release --out build/signoff_rel/sb_bank` (and the same for `sortie_sb`) | the release bars on a signed-off build, comparing its figures with the record; `--release` and `--record` do not go together, so the release run follows `make signoff` |
| `make views-sortie_sb` | the top's abstract and its Liberty at SS, TT and FF, one corner a session, into `build/sortie_sb/views/` (part of `make signoff`) |
| `make handoff HANDOFF_RUN=r28 SIGNOFF_OUT=build/signoff_release` | copies the hand-off views of the signed-off build into `build/handoff/`, with a manifest that names the run, the commit and each level's verdict, SHA-256 checksums and a README that marks the estimates; `make check-handoff-bad` shows it failing on a missing view |
| `make watermark-handoff HANDOFF_RUN=r35 HANDOFF_SIGNOFF_OUT=build/signoff_r35_release HANDOFF_REPORTS=build/signoff_rel` | the same for release 1.1, into `build/handoff_1.1/`: the ECO's bank views, netlist and wires, the top's GDS and views with the edited bank, and the top's netlist and wires of release 1.0, with each ECO level's verdict (run r35: 27 files, 651 MB, both levels SIGNOFF PASS) |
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
| `eco/` | the watermark ECO of release 1.1: its RTL, testbench and model patches, the bank and top ECO scripts, and their make rules and own checks |
| `scripts/` | the project's own checks and the layout pictures |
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

Closed: the specification, interface and design review, both protocol
models, the RTL at both levels, the testbench with all twelve runs passing,
mutants and coverage above their bars, the drain at one sector a cycle, the
latency measurements, both levels routed clean to GDS with LVS and
equivalence passing, the H-trees and the top's registers levelled with the
banks' after routing, both levels' scan chains, the reset check, both
levels' sign-off at their release bars, the bank at 54% utilization, the
top's static IR drop on both rails, flat timing across both levels, the
budgets in all eight contexts, every ECO routed unattended, the hand-off
views (`make handoff`), the sign-off record (`runs/signoff.csv`), and
release 1.1's watermark ECO at its release bars and its hand-off (run r35).

The bank's sign-off reads its functional constraints, whose chain inputs
arrive at 70 ps so that each chain input to its output has the 150 ps that
the interface states. Its flow reads them followed by
`constraints/sb_bank.flow.sdc`, which keeps the chain inputs at 100 ps, so
that place, route and the ECO hold the feedthrough to 120 ps and keep 30 ps
of it in hand.

Open in release 1.1 (run r35):

* No single `make signoff` gave SIGNOFF PASS at every level: inside run
  r35's, the bank ECO failed only `record` (its figures had moved with the
  removal) and the top ECO only `levels` (the report lookup), and both
  passed in release runs of their own on the same build after commits
  a640da7 and 8537567. A `make signoff` at the current commit has not run.
* The cells that computed the next state of bit 5's removed registers
  stay in place with outputs that drive nothing, as does the saturation
  step's tie cell of bit 5.
* The ECO's incremental detailed routes touched up 26 nets beside the
  saturation step's 15, 11 of them clock nets, by a few segments each, and
  the removal routed three clock leaf nets again. The bank's clock latency
  files are unchanged to 0.1 ps, and the bank ECO's goal on rerouted nets
  allows for them.
* The bank ECO's worst setup path keeps +0.52 ps at SS, as in release 1.0.
* `test=order`'s rounds that write a watermark of 63 never held a bank,
  in release 1.0 either (the design review, section Review of the
  watermark change). A first change to stop each round's L2 did not reach
  store-hold and is not in the bench.
* The floorplan check does not run on the ECO's bank, which has no
  placement stage; sign-off's frozen placement check shows that no cell
  of release 1.0 moved and that only the three registers of bit 5 left.
* Bit 0 of `order_q[29]` in the removal compare survives as a hand-made
  mutant and is taken as an equivalent mutant, since place 29 is the last
  valid place whenever it is valid (the bench's `free_full_bank`, run r34,
  catches those of `[23]`, `[27]` and `[28]`).
* The top's timing reports and views are made by file dates, so in a
  fresh checkout `make signoff` writes them again, in about 6 minutes.

Open in release 1.0, none of them a sign-off check:

* The bank's worst setup path keeps only +0.52 ps at sign-off
  (`lane0_bank[0]` to `tap_data[204]` at SS): the ECO's sizing stops on the
  chain outputs that the flow's margin holds 3 ps short. It passes, with no
  margin for a later change.
* The ring clock's pins spread 17.2 ps at SS once routed (run r18:
  6.3 ps), between the west and east halves of its H-tree. Flat timing and
  the ring budgets meet with it.
* DRC runs on sampled windows: the sign-off command's deck ran on 36 of
  the bank's 120 windows and 247 of the top's 1,232; `--seed` draws
  others, and no full-die run was made.
* Timing through the register file rests on its typical-only model,
  derated by 10%, and the top's IR analysis assumes 3 mW for each register
  file; figures that rest on either are estimates. The kit gives one set
  of RC rules, so the extracted parasitics are the same at SS, TT and FF,
  and the corners differ in their cells alone.
* Mutant survivors, each listed with its reason in
  `runs/r22-mutant-survivors.rst`: 2 of the bank's 50 mutants and 7 of
  the top's. Bank mutant 5 shows only in the drained bit of STATUS, and
  only in states that would take a ring read for each record and source.
  The top's two mutants of the drain pick's rotation could show only as a
  conflict line starved by other conflicts, which no run has produced. The
  others change nothing that a port shows.
