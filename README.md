# Sortie-SB

Sortie-SB is the release-consistency store buffer of one GPU memory partition,
built in ASAP7 at 1.0 GHz. It takes weak stores, load probes and release
fences from the GPU crossbar on two credit-based request ports, keeps store
data in eight bank partitions (`sb_bank`, 30 lines of 128 bytes and five
128x64 register files each) and drains it to the L2 slices below, one 32-byte
sector a cycle per bank. The top level (`sortie_sb`) holds the request and
response ports, the dispatch crossbar, the fence sequencer and the register
ring's top node.

![Top level after four detailed-route iterations](runs/images/sortie_sb_route.png)

The design is **not signed off**. The RTL is frozen at commit d034095. The
bank partition is routed clean to GDS and has had its first full `signoff`
run (SIGNOFF FAIL, misses below). The top has its H-trees and a global route
but is not routed clean, so it has no GDS and no `signoff` run yet. Figures
below come from the commit that carries this README, and each names its run.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| Sustained throughput | >= 64 GB/s | 64.0 GB/s | bench test=workload |
| Probe latency, port to port | <= 13 cycles, equal at every bank | 8 cycles at all 16 bank and port pairs, spread 0 | bench test=latency, `make check-latency` |
| Fence completion after the last count reaches zero | <= 7 cycles | 5 cycles | bench test=latency, test=fences |
| Drain rate | one sector a cycle | 1.000 (88 sectors in 88 cycles) | bench test=latency case drain_rate, runs/r05 |
| Bank cells (synthesis) | about 24,000 (limit 48,000) | 24,085 at LINES = 30 | runs/r04 |
| Top's own cells (synthesis) | about 15,000 (limit 30,000) | 20,301 | runs/r02 |
| Bank setup at SS (0.63 V, 100 C), extracted | WNS >= 0 | -12.2 ps (35 endpoints), output budget paths -23.2 ps | runs/r09 |
| Bank hold, extracted | >= 0 at SS, TT and FF | +7.9 ps SS, -6.1 ps TT, -2.2 ps FF | runs/r09 |
| Bank routing | 0 markers | 0 on M1 to M5 | runs/r07 |
| Bank LVS and equivalence | pass | pass | runs/r09 |
| Top setup at SS | WNS >= 0 | +16.5 ps at global route; -40.2 ps extracted on an unclean route | runs/r08 |
| Skew at the eight partitions' clock pins | balanced | 2.0 ps SS, 1.8 ps FF, insertion 228.5 ps SS | runs/r08 |
| Top routing | 0 markers | 7,575 after four iterations, not converged | runs/r08 |
| Utilization in each partition | 54% | 53.4% at floorplan, 56.1% routed | runs/r07 |
| SLVT share | <= 25% of cells | bank 3.4%, top 0.65% | runs/r07, runs/r08 |
| Channels between partitions | <= 12 um | 11.976 um (floorplan on the routed bank's abstract) | runs/r09 |
| Outline | strip about 5:1 | bank 70.584 x 142.020 um; strip 748.536 x 153.630 um (4.9:1) | runs/r09 |
| Mutants | 26 of 30, and 14 of 20 in control logic | 26 of 30, 15 of 20 | runs/r06 |
| Coverage | 90% of lines and branches | 99.8% lines, 99.6% branches | runs/r06 |
| Static IR drop | <= 3% per rail (1.0% bank, 2.0% top) | bank: see runs/r09; top not run | runs/r09 |
| Flat timing across both levels | met | not run on final files (the top is not routed) | |
| Partition budgets in all eight contexts | met | not run on final files | |
| `signoff` at both levels | SIGNOFF PASS | bank SIGNOFF FAIL (24 checks pass; ir, slack, electrical and record fail); top not run | runs/r09 |

## Using the repository

You need the tools installed on this machine's image: `signoff` (the project's
sign-off command), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. The protocol models need Debian's `rumur`, which `make model`
installs.

| command | what it does |
|---|---|
| `make ci` | the test command: bench with mutants and coverage, reset check, bank placement, floorplan rules, scan shift through the placed bank, the own checks' failing cases, and early constraint checks of both levels |
| `make model` | the two Murphi models and the reference model's tests (outside CI, about 9 minutes) |
| `make final-sb_bank views-sb_bank` | the bank from synthesis to routed GDS, extraction and its views, into `build/sb_bank/` |
| `make final-sortie_sb` | the top from synthesis to its final database, into `build/sortie_sb/` |
| `make signoff` | every level from a clean checkout to GDS, `signoff` at both levels and every own check (hours) |
| `make handoff` | copies the hand-off views into `build/handoff/` with their checksums |
| `make check-floorplan-sb_bank` | holds the placed bank to the floorplan and scan targets |
| `make check-reset` | four-state reset simulation of the top in Icarus |
| `make check-scan-shift` | shifts a pattern through every chain of both levels' netlists |
| `make check-flat-timing check-budgets` | flat timing across both levels in sta, and the bank budgets in its eight contexts |
| `make check-latency check-layout-figures` | latency at every bank from the bench, SLVT share, utilization and channels |

`build/` may be a link to a folder under `/var/cache`. Each stage is redone
when the content of its inputs changes. Each own check has a `-bad` target
that shows it failing on a bad input from `tests/cases/`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface specification, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the register file's simulation model |
| `tb/` | the self-checking testbench, twelve runs |
| `model/` | reference model and the Murphi protocol models |
| `constraints/` | SDC of both levels in functional and shift modes |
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
the drain at one sector a cycle, the bank routed clean with GDS, extraction,
views, LVS and equivalence, and the top's H-trees.

Open, in the order they will be taken:

* Bank timing: setup -12.2 ps at SS on register paths and -23.2 ps on the
  count-zero and response chains against their output budgets, hold at TT
  (-6.1 ps) and FF (-2.2 ps) on lane inputs, the register files' clock
  buffers' slew (0.386 ns against 0.32), and 153 ports without a buffer. The
  ECO stage exists but its reroute took too long to finish in this run.
* Top: a detailed route that converges, then the GDS merge, static IR drop
  with the bumps, and the full `signoff` run, rebuilt on the routed bank's
  views.
* Flat timing and the partition budgets on the final files of both levels.
* The top's scan shift simulation, on a netlist written after the clock
  stage's renamed nets.
* Four mutant survivors, three of which the specification cannot expose
  (runs/r06).
* The sign-off record (`runs/signoff.csv`), written by the next full run
  with `--record`.
