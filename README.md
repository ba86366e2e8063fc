# Sortie-SB

Sortie-SB is the release-consistency store buffer of one GPU memory partition,
built in ASAP7 at 1.0 GHz. It takes weak stores, load probes and release
fences from the GPU crossbar on two credit-based request ports, keeps store
data in eight bank partitions (`sb_bank`, 30 lines of 128 bytes and five
128x64 register files each) and drains it to the L2 slices below, one 32-byte
sector a cycle per bank. The top level (`sortie_sb`) holds the request and
response ports, the dispatch crossbar, the fence sequencer and the register
ring's top node.

![Top level as routed in run r18](runs/images/sortie_sb_r18.png)

The design is **not signed off** at the top. The RTL is frozen at commit
d034095. The bank's layout and sign-off are those of run r17 (its scripts
and constraints of commit 603d8fe, its sign-off configuration of 9010c83):
**SIGNOFF PASS** (27 checks). Run r18 wrote the bank's timing views again,
now with the clock arc of `zero_out[0]` that the view writer had dropped,
and built the top again from its floorplan with the scripts of commit
0275c7e (`runs/r18-budgets-met.rst`; the top's rows below come from it).
The top now meets **every partition budget in all eight contexts** (25
port groups missed in r17), and flat timing meets setup in both modes and
hold at FF, but it misses hold by 4.9 ps at SS on four of the top's input
registers. The top's sign-off ended **SIGNOFF FAIL** on slack alone: one
ring input into bank 0 misses hold at FF by 0.77 ps in both modes. That
miss is now listed in `signoff/pending`, and a slack-only run then read
it as open; setup, slew, routing, DRC, LVS, equivalence and the bank
level pass, and the static IR figure stays open against the
tool as in r17 (2.65% VDD, 2.11% VSS against 2.0%; the project's own
check reads 1.04% and 1.00%). Run r17 had ended SIGNOFF OPEN, on the IR
figure alone, with the budgets missing. CI (`.ci/run` on a fresh clone of
commit 654a02b, which records r18) passed all 14 steps in 1,554 s.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| Sustained throughput | >= 64 GB/s | 64.0 GB/s | bench test=workload |
| Probe latency, port to port | <= 13 cycles, equal at every bank | 8 cycles at all 16 bank and port pairs, spread 0 | `make check-latency`, r18 |
| Fence completion after the last count reaches zero | <= 7 cycles | 5 cycles | `make check-latency`, r18 |
| Drain rate | one sector a cycle | 1.000 (88 sectors in 88 cycles) | runs/r05 |
| Bank cells (synthesis) | about 24,000 (limit 48,000) | 24,080 | r14 |
| Top's own cells (synthesis) | about 15,000 (limit 30,000) | 20,232 | r14 |
| Bank setup, sign-off | WNS >= 0 at SS, TT and FF | met: func +6.6, +51.9, +67.8 ps; shift +214.0, +404.1, +507.0 ps (the chain feedthrough takes 122 ps of its 150 ps) | r17 |
| Bank hold, sign-off | >= 0 at SS, TT and FF | met in both modes at every corner (+21.9, +15.1, +11.6 ps) | r17 |
| Top setup and hold in func, sign-off | met at SS, TT and FF | setup met: +33.7, +181.5, +252.5 ps; hold +15.4, +8.5 ps, **-0.77 ps at FF** (`ring_in_addr[0]` into `u_bank0`, 1 endpoint); r17 met all (hold +14.8, +7.7, +2.8 ps) | r18 |
| Top hold and removal in shift, sign-off | met | hold +15.4 ps SS, +8.5 ps TT, **-0.77 ps FF** (the same ring input); setup at least +1,600 ps; removal met | r18 |
| Skew at the eight partitions' clock pins | balanced | core 15.6 ps SS, 10.9 ps FF (r17: 11.0 and 7.2 ps); ring 6.3 and 6.2 ps; top registers +28.6 ps SS and -16.0 ps FF from the banks' (r17: +15.0 and -23.6 ps), in the flow's final timing | r18 |
| Routing | 0 markers | 0 at both levels (bank M1 to M5, top M2 to M7) | r17, r18 |
| LVS and equivalence | pass | pass at both levels | r17, r18 |
| DRC | no class of marker beyond a stock block's | pass at both levels (bank 36 of 120 windows in r17, top 240 of 1,200 in r18) | r17, r18 |
| Utilization in each partition | 54% (the floorplan check allows 54 +- 2 once placed) | 51.4% at the floorplan, 57.3% placed, 60.4% routed; the check fails. A core sized for the measured growth placed at 53.9% and missed setup by 36.3 ps (trial r19, not adopted) | r17 |
| SLVT share | <= 25% of cells | bank 10.85%, top 0.66% | r18 |
| Channels between partitions | <= 12 um | 11.976 um | r17 |
| Outline | strip about 5:1 | bank 70.584 x 142.020 um (10,024 um2); strip 748.536 x 153.630 um (115,000 um2, 4.87:1) | r17 |
| Mutants | 26 of 30, and 14 of 20 in control logic | 26 of 30, 15 of 20 (runs/r06); the r17 sign-off draws caught 90% (85% in control logic) at the bank, and the r18 draws 86.7% (75%) at the top, as in r17 | r17, r18 |
| Coverage | 90% of lines and branches | 99.8% lines, 99.6% branches | runs/r06 |
| Static IR drop | <= 3% per rail (0.5% bank, 2.5% top) | bank 0.37% (2.61 mV, r17); top 1.95% VDD (13.7 mV) and 2.17% VSS (15.2 mV) in the sign-off command with the grid of trial r21 on r18's routed top (r18's grid: 2.65% and 2.11%); 1.06% VDD (7.39 mV) and 0.99% VSS (6.96 mV) in `make check-ir-spread` | r18, r21 |
| Scan shift through every chain | every chain flushes | pass, 4 bank chains and 8 top chains | r18 |
| Four-state reset check | no unknown control output | pass | r18 |
| Flat timing across both levels | met | **fails** on func hold at SS: -4.9 ps on four top input registers (`req1_addr[25]` to `u_req1.input_addr[20]` the worst); func setup +6.6 ps SS, +238.4 ps FF, hold +5.1 ps FF; shift hold +20.5 ps SS, +5.1 ps FF. r17 met all | r18 |
| Partition budgets in all eight contexts | met | met in all four sessions; the least margin +0.5 ps (a lane into `u_bank4` early at FF); r17: 25 port groups missed | r18 |
| `signoff` at both levels | SIGNOFF PASS | bank SIGNOFF PASS (27 checks, r17); top SIGNOFF FAIL on slack (hold -0.77 ps at FF), ir open against the tool, every other check passing (r18); r17's top was SIGNOFF OPEN on ir alone | r17, r18 |

## Using the repository

You need the tools installed on this machine's image: `signoff` (the project's
sign-off command), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. The protocol models need Debian's `rumur`, which `make model`
installs.

| command | what it does |
|---|---|
| `make ci` | the test command: bench with mutants and coverage, reset check, bank placement, scan shift through the placed bank, the own checks' failing cases, and early constraint checks of both levels |
| `make model` | the two Murphi models and the reference model's tests (outside CI, about 9 minutes) |
| `make final-sb_bank views-sb_bank` | the bank from synthesis to routed GDS, extraction and its views, into `build/sb_bank/` |
| `make final-sortie_sb` | the top from synthesis to its final database, into `build/sortie_sb/`; with `SORTIE_SB_ECO=0` the routed database passes to the final stage without the timing ECO |
| `make signoff` | every level from a clean checkout to GDS, `signoff` at both levels and every own check (hours); this is the flow of run r18 |
| `make handoff` | copies the hand-off views into `build/handoff/` with their checksums |
| `make check-floorplan-sb_bank` | holds the placed bank to the floorplan and scan targets (in `make signoff`, not in CI, while the bank's utilization misses its target) |
| `make check-reset` | four-state reset simulation of the top in Icarus |
| `make check-scan-shift` | shifts a pattern through every chain of both levels' netlists |
| `make check-flat-timing check-budgets` | flat timing across both levels in sta, and the bank budgets in its eight contexts |
| `make check-latency check-layout-figures` | latency at every bank from the bench, SLVT share, utilization and channels |
| `make check-ir-spread` | static IR drop of the routed top with each bank's current spread along its supply pins, in OpenROAD's solver |
| `make check-bump-points` | compares the bump feed points in `signoff/sortie_sb.toml` with those that `scripts/bump_points.py` gives for the built floorplan's strip; `make bump-points` writes them |

`build/` may be a link to a folder under `/var/cache`. Each stage is redone
when the content of its inputs changes, and so is each stage that a check
target reads, so run the checks with the same `THREADS` and `SORTIE_SB_ECO`
as the build. Each own check has a `-bad` target
that shows it failing on a bad input from `tests/cases/`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface specification, design review, integration notes |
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
review or a failing test. Coverage is in CI from the freeze on. The bank
outline (70.584 x 142.020 um, from 54% utilization) and the strip it gives
(748.536 x 153.630 um) are fixed with it.

## Open items

Closed: the specification, interface and design review (with the review of
the two-sweep drain), both protocol models, the RTL at both levels, the
testbench with all twelve runs passing, mutants and coverage above their bars,
the drain at one sector a cycle, both levels routed clean to GDS with LVS and
equivalence passing, the H-trees, both levels' scan chains, the reset check,
the bank's sign-off (SIGNOFF PASS in run r17), the partition budgets in all
eight contexts (run r18), the top's setup and slew in both modes, reset
removal and M6 width rule, both levels' timing ECOs, and the sign-off
record (`runs/signoff.csv`).

The bank's sign-off reads its functional constraints, whose chain inputs
arrive at 70 ps so that each chain input to its output has the 150 ps that
the interface states. Its flow reads them followed by
`constraints/sb_bank.flow.sdc`, which keeps the chain inputs at 100 ps, so
that place, route and the ECO hold the feedthrough to 120 ps and keep 30 ps
of it in hand.

Open, in the order they will be taken:

* The top's hold at FF: `ring_in_addr[0]` into `u_bank0` misses by
  0.77 ps in both modes (sign-off, r18), a port buffer and its wire alone;
  the flow's own final timing read -0.8 ps on the same inputs. It wants a
  scripted hold ECO on the routed database, which the flow does not have
  yet.
* Flat timing: func hold at SS misses by 4.9 ps on four of the top's input
  registers (`make check-flat-timing`, r18). The flat run counts the
  ports' input delay from the banks' registers, and the top's registers
  are now clocked 28.6 ps after them at SS (15.0 ps in r17), after the
  ECO's delay step. The top's own sign-off, whose constraints count them
  from one of the top's registers, meets them by at least 15.4 ps.
* The ECO's detailed route that keeps the routed wires stopped three times
  with DRT-1231 on pins of flops that no edit had touched; the flow now
  routes such a pin's net again, up to six attempts, and in r18 the fourth
  attempt (run by hand with the rule's command) routed clean. Routing
  every net from the guides, the fallback, left an M5 spacing marker by a
  south pin once the clock wires were kept.
* Top IR drop in the sign-off command: the grid of trial r21 (2 um M8
  straps over the bank row, three stacks on each bank pin next to the
  banks' mid-height) reads 1.95% on VDD and 2.17% on VSS against 2.5% on
  r18's routed top with its grid rebuilt (r18: 2.65% and 2.11%), and the
  pending rows are gone. The top has not been routed with this grid yet, so
  the next build's sign-off confirms it with routing and DRC.
* The bank's utilization: 57.3% once placed, against 54 +- 2. Its core
  was sized for 9% growth after the scan swap, and the cells grew 18%,
  most of it the 2,363 port buffers and the taps. The floorplan check
  fails on it, so it runs in `make signoff` and not in CI. A core sized
  for the measured growth (72.600 x 146.070 um) placed at 53.92% but
  missed setup by 36.3 ps at SS on the lane paths to the tap registers
  (trial r19, `runs/r19-bank-outline-trial.rst`); it would also widen the
  strip to about 764.7 um and move the bump columns.
* The bank's 84-load lane-match net (one BUFx8) still takes about 94 ps of
  wire to its far load; it meets timing, but wants a buffer tree at
  placement.
* Four mutant survivors, three of which the specification cannot expose
  (runs/r06).
