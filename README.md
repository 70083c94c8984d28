# Saker-IRC

Saker-IRC is the four-antenna SC-FDMA uplink MMSE-IRC re-equalizer of an LTE
small-cell baseband, built as one flat ASAP7 hard macro, `saker_irc`, with a
1.125 GHz core clock and six SRAM macros. For every RB-slot it accumulates the
covariance of the residual r - h s over 72 tones, inverts the loaded
covariance by LDL^H, computes per-subcarrier weights, gain and SINR, and
re-equalizes each stored tone, which leaves exactly 400 cycles after it
entered. The AHB-Lite register file runs on its own 250 MHz clock.

![Floorplan by unit](runs/closure_floorplan.png)

The picture shows the placed cells of run `closure` coloured by unit, with
the six SRAM macros along the north edge and the three bit-ordered slices
outlined (`make floorplan-image`); `runs/closure.png` shows its routed
metal. The design is **signed off**: run `closure`, `make signoff` in a
fresh clone with an empty `build/`, ended in SIGNOFF PASS with 27 checks
passed and 7 not applicable, and `signoff/pending` is empty. Setup is met by
+16.4 ps at SS and hold by +5.6 ps, in both modes at every corner; the
static drop is 1.89% (VSS) and 2.22% (VDD) against 3%. The run was not one
uninterrupted `make`: its ECO stage stopped on a check that took hold cells
at the ports for missing port buffers, and after that fix `make signoff`
was started again from the stages already built, with three stage stamps
rewritten by hand (`runs/closure.rst`, section 3). Its scan shift
simulation first failed for the same kind of reason and passed on the same
database after its fix. A release run from a fresh clone of the final
commit has not been made.

## RTL freeze

The RTL is frozen at commit 2c648b8. An RTL change from then on needs a
reason from a report, a review finding or a failing test, and is listed in
the specification (section 7.3, RTL changes after the freeze) with that
reason. One change has been made: the inverter's pair writes of `block_q`
are held to positions 0 to 9. The outline is fixed on the synthesized
netlist of the frozen RTL: die 263.52 x 133.92 um (35,290.6 um2), core
259.20 x 129.60 um, twice as wide as tall, at 0.544 starting utilization in
run `closure`.

## Targets and results

The table gives each target of the specification against the figure
measured, with the run that gave it. Run records are in `runs/`, and
`runs/runs.csv` lists every run. The layout figures come from run `closure`:
`make signoff FLOW_VARIANT=closure SIGNOFF_ARGS=--record` in a fresh clone
with an empty `build/`, 8 threads, started at commit b395dc4 with the later
flow commits pulled in as `runs/closure.rst` lists; the flow files are those
of commit b1d61ef.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 passed, 7 not applicable | `closure`, `runs/closure_signoff.txt` |
| Core clock, setup, extracted | 889 ps at SS, 5% OCV, 27 ps uncertainty | met, worst slack +16.4 ps at SS | `closure`, signoff slack |
| Hold, extracted, both modes | met at every corner | met, worst +5.6 ps (SS, `scan_in[10]` to a scan input) | `closure`, signoff slack |
| Shift mode at 100 MHz | met | met (signoff slack, 36 of 36 items in both modes) | `closure`, signoff slack |
| Routing | no overflow, no DRC | no global-route overflow; detailed route 0 violations after 8 iterations (2 h 21 min), 533,450 um of wire; signoff routing passes | `closure` |
| Power | reported | 101.8 mW on the workload | `closure`, signoff power |
| DRC and LVS | clean | DRC passes every judged item on signoff's sample of windows; LVS (connectivity) passes | `closure`, signoff drc, lvs |
| Static IR drop | 3% per rail | VSS 1.89%, VDD 2.22%, worst at a clock leaf buffer (178.0, 130.7) um | `closure`, signoff ir |
| Clock tree | clock-pin slew at most 60 ps at TT | every clocks item passes | `closure`, signoff clocks |
| Electrical | Liberty and SDC limits | every item passes; worst slew 0.279 ns against 0.32 ns | `closure`, signoff electrical |
| Throughput | at most 3 cycles a tone | 2 cycles a tone (`CPT` = 2) | bench `workload` |
| Latency | at most 250 tones | 200 tones, 400 cycles for every tone | bench `workload` |
| Both carriers' 400 RB-slots | at most 112,486 cycles | 58,059 cycles | bench `workload` |
| Bit-exactness | every output equals the model | 12 of 12 bench runs bit-exact; gate-level bench passes on the synthesized and final netlists | `closure`, signoff bench, gatesim |
| Coverage | 90% of lines and branches | passed | `closure`, signoff coverage |
| Mutants | 26 of 30, 14 of 20 in control | passed | `closure`, signoff mutants |
| Netlist checks | rtl, equiv, structure, crossings | pass | `closure` |
| Size | planned 112,000 cells (signoff bars 1.5 times) | 112,727 synthesized cells by signoff's count; 113,552 placed, 119,644 in the final database | `closure`, signoff size |
| Outline | die 263.52 x 133.92 um, 2:1, 54% starting utilization | as frozen; 0.544 at the floorplan, 0.540 placed | `closure`, signoff goals, `make check-floorplan` |
| SLVT share | at most 35% of cells | 0.42% on the final database | `closure`, `make vt-share` |
| Scan | full scan, 16 chains | 16 chains, all 12,726 scan flops; shift simulation passes on the final netlist (after the script fix) | `closure`, `make scan-shift` |
| Bit-ordered slices | no displaced register after routing | 480 of 480 in place on the final database | `closure`, `make check-slices` |

## Size

Run `closure` synthesized 112,733 cells and placed 113,552 (15,065 um2),
against the customer's estimate of about 50,000 placed cells. The gap lies
in the logic and not in the flow: with their multipliers and pipeline
registers, six of the eight planned units synthesize to 1.7 to 4.2 times
their figures in the first plan, which gave 45,000 cells in all (the weight
generator 37,631 against 9,000 in run `full_pass_2`). The limits take the
synthesized count of the frozen RTL, 112,000, as the planned size, and the
specification gives the cells of every unit with their causes (section 7,
RTL freeze and outline). `CPT` = 3 would save about 10% but does not yet
work for every allowed input (`runs/cpt_choice.rst`).

## Views

`make views FLOW_VARIANT=NAME` writes the hand-off views of a finished
layout to `build/flow/views/NAME/`: the GDS, a LEF abstract, Liberty models
at SS and FF in the functional mode, netlists with and without physical
cells, SPEF and the SDC of both modes. `make signoff` builds them before
`signoff run`. The LEF and both Liberty files of run `closure` are committed
under `views/`, and sign-off's `rebuilt` check compares them with the
rebuilt ones. `make views-check` reads them back as integration would
(OpenROAD places the abstract in a larger die and routes to every pin,
OpenSTA times the port budgets against each model). The integration notes
tell how to use them.

## Status

Closed:
- Specification, interface specification, integration notes and review
  table (`doc/`), with every finding of both reviews covered by a test
  that passes (R10 partly).
- Bit-exact reference model (`model/`) and the case generator with its
  cases (`tests/`).
- The full RTL of every unit at `CPT` = 2, each unit bit-exact with the
  model in its own unit test (`tests/unit/`), and RTL freeze, with one
  listed change since (the inverter's block writes).
- The self-checking top-level testbench, twelve runs, passing on the RTL
  and on both netlists, with coverage and mutants passing.
- Closure (run `closure`): SIGNOFF PASS with `signoff/pending` empty. The
  causes of full pass 2's two failures are fixed before routing: the static
  drop by dense M5 and M7 straps over every SRAM macro (3.49% to 1.89% on
  VSS; `runs/grid_study.rst`, specification section 8), the `scan_en` slew
  by the tree's root at its loads' centroid behind a port buffer (8 pins
  over the limit to none). Hold repair after the tree uses the HB delay
  cells: 8,558 hold cells against 12,903 (`runs/hold_study.rst`).
- Own checks on the final database: slice check 480 of 480, scan shift of
  all 16 chains and 12,726 flops, SLVT share 0.42%, floorplan check (0.544),
  four-state simulation; each seen to fail on a bad input.
- Hand-off views built by `make views` and compared by sign-off's
  `rebuilt` check (3 of 3 equal on run `closure`), read back by `make
  views-check`.

Open:
- Hold margin: the worst hold slack fell from +11.1 ps (run `full_pass_2`)
  to +5.6 ps on the same port-to-scan path, now at SS. Hold is met, but the
  margin of full pass 2 is not kept; the cause was not analysed.
- The closure run was not one uninterrupted `make signoff` (see above). A
  `make signoff` and `signoff run --release` from a fresh clone of the final
  commit are still to be run for release 1.0.
- No ECO detailed route has yet converged on a routed database (runs
  `full_pass_1_eco` and `full_pass_2_eco`); an ECO route covers the whole
  die in each iteration, and nothing yet removes routed wires over new
  cells.
- Sign-off's `ir` check cannot run on a placed database (its power analysis
  extracts routed nets), so the grid was judged before routing with
  sign-off's IR script of full pass 2 on regridded copies.
- The `rtl` check rests 78 of its 39,364 compare points on 20,000 random
  cycles rather than a proof (run `closure`).
- The DRC deck runs on the sample of windows that signoff draws.
- Size: 112,727 synthesized cells against the customer's estimate of about
  50,000 placed cells (section Size).

## Tests

The project needs the installed `signoff` command (the project's sign-off;
only its SIGNOFF PASS signs the design off), OpenROAD-flow-scripts, Yosys,
Verilator, Icarus Verilog and KLayout. The test command, which CI runs
through `.ci/run`, is:

    make ci

It runs `signoff run signoff/saker_irc.toml --only lock,design,bench,coverage,mutants`,
the four-state simulation and its fault case, the elaboration check of the
multiplier counts, the inverter's unit bench with its block-write check and
that check's fault case (`make inverter-block`), the flow through placement
with its checks (`make ci-flow`: constraints and supplies, the floorplan
check and its fault case, the slice check and its fault case, and the
placement estimate of the `scan_en` tree's slew), and `signoff run --early`
on the placed database.

`make signoff FLOW_VARIANT=NAME` builds the layout to its GDS (each stage
only where the content of its inputs changed, with the ECO step `make eco`
after detailed routing), runs the own checks on the final database (slice
check, scan shift simulation, SLVT share, floorplan check, four-state
simulation), builds the views and then runs every check of `signoff run` in
both modes at every corner; `SIGNOFF_ARGS=--record` renews
`runs/signoff.csv`. The stages alone are `make synth floorplan place cts grt
route eco finish gds`, and `make flow-report`, `make flow-images`, `make
floorplan-image`, `make congestion-map` and `make scan-enable-slew` give
the reports and pictures. `make bench` and `make cases` run the bench and
regenerate its cases.
