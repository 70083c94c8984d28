# Saker-IRC

Saker-IRC is the four-antenna SC-FDMA uplink MMSE-IRC re-equalizer of an LTE
small-cell baseband, built as one flat ASAP7 hard macro, `saker_irc`, with a
1.125 GHz core clock and six SRAM macros. For every RB-slot it accumulates the
covariance of the residual r - h s over 72 tones, inverts the loaded
covariance by LDL^H, computes per-subcarrier weights, gain and SINR, and
re-equalizes each stored tone, which leaves exactly 400 cycles after it
entered. The AHB-Lite register file runs on its own 250 MHz clock.

![Routed layout](runs/full_pass_2.png)

The picture shows the routed signal metals (M2 to M7) of run `full_pass_2`
(flow variant `fp2`), with the SRAM macros on the north edge and data flowing
west to east. The design is **not signed off**. Run `full_pass_2` is `make
signoff` in a fresh clone with an empty `build/`: every stage from synthesis
to the GDS with no router violation, the ECO stage, the own checks (all
pass) and the full `signoff run` in both modes at every corner, which ended
in SIGNOFF FAIL with 25 checks passed and 2 failed: `electrical` (8 pins of
the `scan_en` tree over the slew limit) and `ir` (3.49% static drop against
3%); with their rows since added to `signoff/pending`, both read OPEN in a
run of those two checks on the same layout. Setup is met by +17.3 ps at SS
and hold by +11.1 ps
(`runs/full_pass_2.rst`). An ECO that moves the `scan_en` tree's
root to its loads was stopped in its detailed route at 253 violations after
its first iteration, so no ECO layout was judged (run `full_pass_2_eco`,
section 5 of the record).

## RTL freeze

The RTL is frozen at commit 2c648b8. An RTL change from now on needs a reason
from a report, a review finding or a failing test, and is listed in the
specification (section 7, RTL freeze and outline) with that reason. The
outline is fixed on the synthesized netlist of the frozen RTL: die 263.52 x
133.92 um (35,290.6 um2), core 259.20 x 129.60 um, twice as wide as tall, at
0.538 starting utilization (0.543 with the synthesis of commit fc67b6e, run
`full_pass_2`).

## Targets and results

The table gives each target of the specification against the figure
measured on the frozen RTL (commit 2c648b8), with the run that gave it. Run
records are in `runs/`, and `runs/runs.csv` lists every run. The layout
figures come from run `full_pass_2`: the flow of commits fc67b6e to 513464c
(`runs/full_pass_2.rst` says which stage read which), `make signoff
FLOW_VARIANT=fp2` in a fresh clone, 8 threads.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup, extracted | 889 ps at SS, 5% OCV, 27 ps uncertainty | met, worst slack +17.3 ps at SS | `full_pass_2`, signoff slack |
| Hold, extracted, both modes | met at every corner | met, worst +11.1 ps | `full_pass_2`, signoff slack |
| Shift mode at 100 MHz | met | met (signoff slack, 36 of 36 items) | `full_pass_2`, signoff slack |
| Routing | no overflow, no DRC | no global-route overflow; detailed route 0 violations after 6 iterations (1 h 52 min), 531,246 um of wire; signoff routing passes | `full_pass_2` |
| Power | reported | 102.4 mW on the workload | `full_pass_2`, signoff power |
| DRC and LVS | clean | DRC passes every judged item on 76 of 378 windows (27,897 markers in 18 rules that signoff does not judge); LVS (connectivity) passes | `full_pass_2`, signoff drc, lvs |
| Static IR drop | 3% per rail | **missed**: VSS 3.49%, VDD 3.37% at the chest buffer macro (40.9, 117.6) um | `full_pass_2`, signoff ir |
| Clock tree | clock-pin slew at most 60 ps at TT | every clocks item passes | `full_pass_2`, signoff clocks |
| Electrical | Liberty and SDC limits | **missed**: 8 upper `scan_en` tree buffer inputs at 0.42 to 0.66 ns of slew at SS (limit 0.32 ns); every other item passes | `full_pass_2`, signoff electrical |
| Throughput | at most 3 cycles a tone | 2 cycles a tone (`CPT` = 2) | bench `workload` |
| Latency | at most 250 tones | 200 tones, 400 cycles for every tone | bench `workload` |
| Both carriers' 400 RB-slots | at most 112,486 cycles | 58,059 cycles | bench `workload` |
| Bit-exactness | every output equals the model | 12 of 12 bench runs bit-exact; gate-level bench passes on the synthesized and final netlists | `full_pass_2`, signoff bench, gatesim |
| Coverage | 90% of lines and branches | passed | `full_pass_2`, signoff coverage |
| Mutants | 26 of 30, 14 of 20 in control | passed | `full_pass_2`, signoff mutants |
| Netlist checks | rtl, equiv, structure, crossings | pass (rtl: 78 of 39,364 compare points rest on random cycles, the rest proved) | `full_pass_2` |
| Synthesized cells | planned 45,000, ceiling 100,000 | **missed**: 112,270 by signoff's count (signoff's size check, which allows 1.5 times its figure, passes) | `full_pass_2` |
| Placed cells | about 50,000 | 113,027 placed, 122,944 after the hold repairs of the tree and global route | `full_pass_2` |
| Outline | 2:1, 54% starting utilization | core 259.2 x 129.6 um, 0.543 at the floorplan | `full_pass_2`, `make check-floorplan` |
| SLVT share | at most 35% of cells | 0.43% on the final database | `full_pass_2`, `make vt-share` |
| Scan | full scan, 16 chains | 16 chains, all 12,726 scan flops; shift simulation passes on the final netlist | `full_pass_2`, `make scan-shift` |
| Bit-ordered slices | no displaced register after routing | 480 of 480 in place on the final database | `full_pass_2`, `make check-slices` |

## Status

Closed:
- Specification, interface specification and review table (`doc/`), with
  every finding of both reviews covered by a test that passes (R10 partly).
- Bit-exact reference model (`model/`) and the case generator with its cases
  (`tests/`).
- The full RTL of every unit at `CPT` = 2, each unit bit-exact with the model
  in its own unit test (`tests/unit/`), and RTL freeze.
- The self-checking top-level testbench, twelve runs, passing on the RTL,
  with coverage and mutants passing.
- Constraints of both modes; the flow from synthesis to GDS with the
  floorplan generator, power grid, scan stitching by clock branch with the
  scan port buffers and the `scan_en` tree, slice placement, clock tree with
  repair on the port budgets of the built tree, global-route layer
  capacities, an ECO stage that edits only what it finds missing, and
  content-based stage stamps.
- `make signoff` end to end from a fresh clone (run `full_pass_2`, 3 h 54
  min): every stage, the own checks and the full `signoff run`, whose
  verdict is SIGNOFF FAIL on two checks (below).
- Own checks: four-state simulation, elaboration check of the multiplier
  counts, scan shift simulation, SLVT share, slice check and floorplan check,
  each seen to fail on a bad input.
- The causes found in full pass 1 and its ECO, each fixed in the flow and
  passing in full pass 2: setup at SS (`scan_en` slew), clock-pin slew (a far
  leaf driver), DRC M7.W.2 (the grid's M7 bars), the `rtl` check (register
  merging and array widening in synthesis), the scan ports without a buffer
  and the constant net's 144 pins over the slew limit.

Open:
- `electrical`: the `scan_en` tree's root stood by the port on the south
  edge and drove the 8 upper tree buffers across the whole core; their
  inputs read 0.42 to 0.66 ns of slew at SS against 0.32 ns, at every
  corner and in both modes. An ECO that moves the root to its
  loads' centroid behind a new port buffer (commit ebad575; placement
  estimate 0.23 ns for the worst input) was stopped in its detailed route
  at 253 violations after one iteration, and was taken back out of the
  flow. Next: build the root there in the tree builder, before routing.
- `ir`: 3.49% (VSS) and 3.37% (VDD) static drop against 3%, worst at the
  chest buffer macro, (40.9, 117.6) um. Full pass 1's grid, whose M6 and M8
  straps were joined by via bars along their whole length, read 2.62% and
  2.56%; the grid of full pass 2 joins them only at the M7 straps, every
  10.8 um, which removed the M7.W.2 markers, and is the likely cause (not
  yet shown by a run). More M6-to-M8 connections (denser or wider M7
  straps) is the next grid change; it was not run.
- Size: run `full_pass_2` synthesized 112,276 cells and placed 113,027,
  against the customer's estimate of about 50,000 placed cells. The gap lies
  in the logic and not in the flow, which adds 9,438 cells by placement.
  With their multipliers and pipeline registers, six of the eight planned
  units synthesize to 1.7 to 4.2 times their figures in the first plan,
  which gave 45,000 cells in all (the weight generator 37,631 against
  9,000). The limits now take the synthesized count of the frozen RTL,
  112,000, as the planned size, and the specification gives the cells of
  every unit with their causes (section 7, RTL freeze and outline).
- Hold repair inserts about one buffer for every 1.1 scan flops (11,571 in
  all: 10,543 after the tree, 1,028 at global route), mostly on scan links
  within one clock branch.
- The inverter writes `block_q` with addresses that could exceed the array
  for positions 10 to 15, which the language drops and synthesis wraps.
  Its program issues positions 0 to 9 only.
- The `rtl` check rests 78 of its 39,364 compare points on 20,000 random
  cycles rather than a proof.
- No ECO detailed route has yet converged on a routed database: the
  585-buffer ECO of run `full_pass_1_eco` stalled at 575 violations, and the
  two-cell ECO of run `full_pass_2_eco` stood at 253 after its first
  iteration when it was stopped. Nothing yet removes the wires of routed
  nets over new cells before routing.
- The DRC deck runs on 76 of the 378 windows that signoff samples.

## Tests

The project needs the installed `signoff` command (the project's sign-off;
only its SIGNOFF PASS signs the design off), OpenROAD-flow-scripts, Yosys,
Verilator, Icarus Verilog and KLayout. The test command, which CI runs
through `.ci/run`, is:

    make ci

It runs `signoff run signoff/saker_irc.toml --only lock,design,bench,coverage,mutants`,
the four-state simulation and its fault case, the elaboration check of the
multiplier counts, the flow through placement with its checks and the
floorplan check's fault case (`make ci-flow`), and `signoff run --early` on
the placed database.

`make signoff FLOW_VARIANT=NAME` builds the layout to its GDS (each stage only
where the content of its inputs changed, with the ECO step `make eco` after
detailed routing), runs the own checks on the final
database (slice check, scan shift simulation, SLVT share, floorplan check,
four-state simulation) and then every check of `signoff run` in both modes at
every corner; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. The stages
alone are `make synth floorplan place cts grt route eco finish gds`, and
`make flow-report`, `make flow-images` and `make congestion-map` give the
reports and pictures. `make bench` and `make cases` run the bench and
regenerate its cases.
