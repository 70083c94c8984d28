# Saker-IRC

Saker-IRC is the four-antenna SC-FDMA uplink MMSE-IRC re-equalizer of an LTE
small-cell baseband, built as one flat ASAP7 hard macro, `saker_irc`, with a
1.125 GHz core clock and six SRAM macros. For every RB-slot it accumulates the
covariance of the residual r - h s over 72 tones, inverts the loaded
covariance by LDL^H, computes per-subcarrier weights, gain and SINR, and
re-equalizes each stored tone, which leaves exactly 400 cycles after it
entered. The AHB-Lite register file runs on its own 250 MHz clock.

![Floorplan by unit](runs/release_1_2_floorplan.png)

The picture shows the placed cells of run `release_1_2` coloured by unit,
with the six SRAM macros along the north edge and the three bit-ordered
slices outlined (`make floorplan-image`); `runs/release_1_2.png` shows its
routed metal. Run `release_1_2` is release 1.2: one `make signoff` in a
fresh clone of commit 63fcb43, whose views and record were then committed
in the clone (52171ca, 4740e90). It is **signed off** (SIGNOFF PASS, 29
passed, with `signoff/pending` empty): setup is met by +23.6 ps at SS and
hold by +11.5 ps at FF, in both modes at every corner, with 3,016 hold
cells and 15,758 um2 of cells; the static drop is 1.89% (VSS) and 2.22%
(VDD) against 3%. Its release bars passed in a run of their own (section
Release 1.2).
The figures in this README come
from run `release_1_2`, whose sign-off ran at commit 52171ca, unless a row
names another run.

## Release 1.2

Release 1.2 keeps release 1.1's sign-off with at most 4,000 hold cells and
15,900 um2 of cells, against 11,628 and 16,631 um2. Run `hold_spread`
(`runs/hold_spread.rst`) timed every hold endpoint of release 1.1 at each
step of the flow against sign-off: before routing the estimate puts the
clock 12 to 32 ps later than the extracted tree, by a different amount on
each gated branch, while after detailed routing the flow's own extraction,
read for each corner, equals sign-off within 0.0005 ps. The flow therefore
repairs hold at 0 ps before routing and at 13 ps on the extracted routed
layout, keeping 20 ps of setup, in an ECO stage of two rounds (design
specification, section 5):

- Each round extracts its routed input in a session of its own
  (`flow/extract.tcl`): `extract_parasitics` rewrites every routed wire in
  place, and the ECO routes of databases written after it crashed (run
  `eco_extract`, `runs/eco_extract.rst`).
- The ECO route rebuilds the wires over the new cells, clock nets among
  them, and moved hold at sign-off to +4.4 ps with one round (variant
  `r12_single`); a second round repairs what the first round's route moved.
- `repair_timing` leaves every net that it touched on the placement
  estimate, which hid a macro pin at +7.2 ps behind an estimated +17.8 ps
  (variant `r12_round2b`, signed off at +6.7 ps); each fallback round of
  HB1 cells now reads the extraction again (63fcb43).

Run `release_1_2` (`runs/release_1_2.rst`) built the same databases as run
`hold_eco` up to the first detailed route, byte for byte. Its first ECO
round put 1,851 new or resized cells on 1,893 endpoints under 13 ps and
routed them to 0 violations in five iterations (66 min); the second read
+9.0 ps on that route, repaired 138 endpoints with 138 cells and routed in
four iterations (54 min). Its own checks passed on the final database
(slices 480 of 480, scan shift of 16 chains and 12,726 flops, SLVT 0.49%,
floorplan, four-state), and `signoff run -D variant=base --record` at
52171ca ended in SIGNOFF PASS, 29 passed, with `goals` 9 of 9
(`runs/release_1_2_signoff.txt`, `runs/signoff.csv` of 4740e90). Against
release 1.1: hold cells 3,016 against 11,628 (2,899 HB, 117 BUFx2; 1,549 on
scan links only), cell area 15,758 against 16,631 um2, setup +23.6 against
+22.8 ps, hold +11.5 against +13.3 ps, power 101.24 against 102.12 mW
(hold cells 0.29 against 1.23 mW), wire 528,760 against 537,510 um.
`make views-check` passed on the committed views. The release bars had a
run of their own at 4740e90, `signoff run signoff/saker_irc.toml -D
variant=base --release --out build/signoff/release`, which ended in
SIGNOFF PASS, 30 passed and 4 not applicable (frozen, antenna, levels,
faults), with `record` 19 of 19 against `runs/signoff.csv`
(`runs/release_1_2_bars.txt`).

The hand-off findings of the release 1.1 review are fixed. The views' SDC
is plain SDC, one file for each mode and corner, with the mean clock
arrival written in, and each corner has an early Liberty model beside the
late one (section Views). CI runs its parts side by side and stops the
flow at global placement (section Tests). `make signoff` stops before
`signoff run` when a rebuilt view differs from the committed one, which it
did once in the release run, as it should, before the views were
committed.

## Closure layout

Run `eco_r3` (`runs/eco_r3.rst`) is
`SAKER_ECO_HOLD=LIST make eco-copy ECO_FROM=release FLOW_VARIANT=eco_r3`
on the routed database of run `release`, with the list now committed as
`flow/eco_hold.txt`: an HB1xp67 delay cell in front of the worst hold
endpoint of the release sign-off (+10.8 ps) and of one more register under
15 ps. The ECO route converged to 0 violations in four iterations
(41 min 52 s at 12 threads). The own checks and views passed on its final
database, the views were committed (2dc8080), and
`signoff run signoff/saker_irc.toml -D variant=eco_r3 --record` ended in
SIGNOFF PASS, 29 passed and 5 not applicable (frozen, antenna, levels,
faults, record), with `signoff/pending` empty (`runs/eco_r3_signoff.txt`,
`runs/signoff.csv`). The committed views under `views/` are those of
run `eco_r3`.

At release 1.1's commit the flow applies `flow/eco_hold.txt` in its ECO
stage and pins 12 threads (commit 9dd92c8), so `make signoff` in a fresh
clone of that commit builds the release layout and then this ECO. Main
has since dropped that list and the 25 ps margin for release 1.2's
repair on the routed layout (section Release 1.2). Run `repro` (`runs/repro.rst`) is that
`make signoff SIGNOFF_ARGS=--record` in a fresh clone of 9dd92c8 with an
empty `build/`, started at 10:32 UTC on 2026-12-26. It built every stage in
3 h 54 min at 12 threads. Its routed database equals run `release`'s
checksum for checksum, and its final database, DEF and netlist equal run
`eco_r3`'s. It ended in SIGNOFF PASS, 29 passed and 5 not applicable, and
wrote a `runs/signoff.csv` equal to the committed one (`runs/repro_signoff.txt`).
The clone was fast-forwarded to 12502c6 during its detailed route, which
added only the views, records and documents of run `eco_r3`, so that
`rebuilt` compared its views with the committed ones (3 of 3 equal).

Release 1.1 is commit a178176, the views and record of run `eco_r3`. Its
release bars had a run of their own,
`signoff run signoff/saker_irc.toml -D variant=eco_r3 --release --out build/signoff/release_eco`,
which ended in SIGNOFF PASS, 30 passed and 4 not applicable (frozen,
antenna, levels, faults), with `record` comparing every figure with
`runs/signoff.csv` (`runs/eco_r3_bars.txt`).

## Release 1.0

Release 1.0 is commit bf4e3a2. Its layout is run `release`: `make signoff`
in a fresh clone of commit bc0c112 with an empty `build/`, 12 threads,
started at 02:56 UTC on 2026-12-26 (`runs/release.rst`). The first
`make signoff` stopped at `signoff run`, which refuses `--release` together
with `--record`. The run's views were then committed (7aa55f8) and
`make signoff SIGNOFF_ARGS=--record` was started again, with every stage up
to date. Its sign-off ended in SIGNOFF PASS, 29 checks passed and 5 not
applicable (frozen, antenna, levels, faults, record), with the lock
compared and `signoff/pending` empty. The release bars had a run of their
own at bf4e3a2,
`signoff run signoff/saker_irc.toml -D variant=base --release --out build/signoff/release`,
which ended in SIGNOFF PASS, 30 checks passed and 4 not applicable (frozen,
antenna, levels, faults), with `record` comparing every figure with the run
before. The excerpts are `runs/release_signoff.txt` and
`runs/release_bars.txt`, the figures `runs/signoff.csv`.

Commits 7aa55f8 and bf4e3a2 add only the committed views and
`runs/signoff.csv` to bc0c112. The commits on main after the release add
the ECO tooling with its hold list, the views and records of run `eco_r3`,
and documents, so `make signoff` on main builds the release layout and then
the ECO of run `eco_r3` (section Closure layout).

## RTL freeze

The RTL is frozen at commit 2c648b8. An RTL change from then on needs a
reason from a report, a review finding or a failing test, and is listed in
the specification (section 7.3, RTL changes after the freeze) with that
reason. One change has been made: the inverter's pair writes of `block_q`
are held to positions 0 to 9. The outline is fixed on the synthesized
netlist of the frozen RTL: die 263.52 x 133.92 um (35,290.6 um2), core
259.20 x 129.60 um, twice as wide as tall, at 0.544 starting utilization.

## Targets and results

The table gives each target of the specification against the figure
measured, with the run that gave it. Run records are in `runs/`, and
`runs/runs.csv` lists every run. The figures come from run `release_1_2`
(section Release 1.2), release 1.2.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed, 5 not applicable | `release_1_2`, `runs/release_1_2_signoff.txt` |
| Release bars | SIGNOFF PASS with `--release` | SIGNOFF PASS, 30 passed, 4 not applicable, record 19 of 19 (release 1.2; releases 1.0 and 1.1 also passed) | `release_1_2`, `runs/release_1_2_bars.txt` |
| Core clock, setup, extracted | 889 ps at SS, 5% OCV, 27 ps uncertainty | met, worst slack +23.6 ps at SS | `release_1_2`, signoff slack |
| Hold, extracted, both modes | met at every corner | met, worst +11.5 ps (FF, `u_weights/g_lane[5].u_lane/product_sum_q[29]`) | `release_1_2`, signoff slack |
| Shift mode at 100 MHz | met | met, setup +6.059 ns (SS) and hold +11.9 ps (FF) at the worst corner | `release_1_2`, signoff slack |
| Routing | no overflow, no DRC | no global-route overflow; detailed route 0 violations after 7 iterations (1 h 13 min at 12 threads); ECO routes 0 violations after 5 and 4 iterations (66 and 54 min); 528,760 um of wire; signoff routing passes | `release_1_2` |
| Power | reported | 101.24 mW on the workload | `release_1_2`, signoff power |
| DRC and LVS | clean | DRC passes every judged item on signoff's sample of windows; LVS (connectivity) passes | `release_1_2`, signoff drc, lvs |
| Static IR drop | 3% per rail | VSS 1.89%, VDD 2.22% | `release_1_2`, signoff ir |
| Clock tree | clock-pin slew at most 60 ps at TT | every clocks item passes | `release_1_2`, signoff clocks |
| Electrical | Liberty and SDC limits | every item passes | `release_1_2`, signoff electrical |
| Throughput | at most 3 cycles a tone | 2 cycles a tone (`CPT` = 2) | bench `workload` |
| Latency | at most 250 tones | 200 tones, 400 cycles for every tone | bench `workload` |
| Both carriers' 400 RB-slots | at most 112,486 cycles | 58,059 cycles | bench `workload` |
| Bit-exactness | every output equals the model | 12 of 12 bench runs bit-exact; gate-level bench passes on the synthesized and final netlists | `release_1_2`, signoff bench, gatesim |
| Coverage | 90% of lines and branches | 99.1% of lines, 98.5% of branches | `eco_r3`, signoff coverage (passes in `release_1_2`) |
| Mutants | 26 of 30, 14 of 20 in control | 93.3% of all, 85.0% in control; five survivors (`runs/mutants.rst`) | `eco_r3`, signoff mutants (passes in `release_1_2`) |
| Netlist checks | rtl, equiv, structure, crossings | pass | `release_1_2` |
| Size | planned 112,000 cells (signoff bars 1.5 times) | 112,727 synthesized cells by signoff's count; 114,100 logic cells in the final database by `scripts/power_groups.py`'s groups | `release_1_2`, signoff size |
| Outline | die 263.52 x 133.92 um, 2:1, 54% starting utilization | as frozen; 0.544 at the floorplan, 0.540 placed | `release_1_2`, signoff goals, `make check-floorplan` |
| SLVT share | at most 35% of cells | 0.49% on the final database | `release_1_2`, `make vt-share` |
| Scan | full scan, 16 chains | 16 chains, all 12,726 scan flops; shift simulation passes on the final netlist | `release_1_2`, `make scan-shift` |
| Bit-ordered slices | no displaced register after routing | 480 of 480 in place on the final database | `release_1_2`, `make check-slices` |
| Hold cells (release 1.2) | at most 4,000 in the final database | 3,016 (2,899 HB, 117 BUFx2; 1,549 scan link only, 83 scan link and logic, 1,384 functional), against 11,628 in release 1.1; the check at 63fcb43 printed 3,014, missing two cells named under `u_tone_buffer` | `release_1_2`, `make hold-cells` |
| Cell area (release 1.2) | at most 15,900 um2 | 15,758 um2 (release 1.1: 16,631 um2) | `release_1_2`, signoff goals |
| Setup, hold and power (release 1.2) | setup +17.3 ps, hold +10.0 ps, at most release 1.1's 102.12 mW | +23.65 ps, +11.47 ps, 101.24 mW (release 1.1: +22.8 ps, +13.3 ps, 102.12 mW) | `release_1_2`, signoff goals |

## Size

Run `release` synthesized 112,733 cells and placed 113,552 (15,065 um2),
against the customer's estimate of about 50,000 placed cells. The gap lies
in the logic and not in the flow: with their multipliers and pipeline
registers, six of the eight planned units synthesize to 1.7 to 4.2 times
their figures in the first plan, which gave 45,000 cells in all (the weight
generator 37,631 against 9,000 in run `full_pass_2`). The limits take the
synthesized count of the frozen RTL, 112,000, as the planned size, and the
specification gives the cells of every unit with their causes (section 7,
RTL freeze and outline). `CPT` = 3 would save about 10% but does not yet
work for every allowed input (`runs/cpt_choice.rst`). The final database
of run `release` holds 122,713 cells, of which 11,231 are HB hold cells
and 395 hold buffers, and run `eco_r3` adds two HB1xp67. The hold repair
margin of 25 ps (design specification, section 5) took 3,068 more hold
cells than the 20 ps of run `closure`. Release 1.2 repairs hold on the
routed layout instead, and its final database holds 114,100 logic cells,
3,016 of them hold cells (run `release_1_2`).

## Views

`make views FLOW_VARIANT=NAME` writes the hand-off views of a finished
layout to `build/flow/views/NAME/`: the GDS, a LEF abstract, late and early
Liberty models at SS and FF in the functional mode, netlists with and
without physical cells, SPEF, and plain SDC for each mode and corner with
the layout's mean clock arrival written into the port delays. `make
signoff` builds them before `signoff run`, and stops before it when a
rebuilt view differs from the committed one. The LEF and the four Liberty
files of run `release_1_2` are committed under `views/`, and sign-off's
`rebuilt` check found them equal to the rebuilt ones (5 of 5, in the
record run at 52171ca). The early models hold the early clock-to-output,
251 to 279 ps at FF against 278 to 308 ps late at the east outputs.

`make views-check` reads the views back as integration would. On the
views of run `release_1_2` OpenROAD placed the abstract in a 400 x 250 um
die and routed its 282 nets with no violation, and OpenSTA met the port
budgets on each corner's pair of models with the plain SDC and no sign-off
helper in the session (worst hold +56.9 ps at SS and +24.6 ps at FF,
worst setup +124.8 ps at SS; hold at the east outputs on the early models
+96.4 ps at SS and +41.2 ps at FF). `make views-check-fault` failed the
check on an abstract without `tone_valid`, on an SDC file that sources the
helper and on an early model that is the late one renamed, as it should
(on the views of runs `eco_r3` and `release_1_2`). The integration notes
(`doc/integration.rst`) tell how to use the views. Their data tables are
generated from run `release_1_2` by `make integration-tables`
(`scripts/integration_tables.py`), and the slice report of the release run
is excerpted in `runs/release_slices.txt` (`make check-slices`,
`scripts/check_slices.py`).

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
- Closure: SIGNOFF PASS of runs `eco_r3` and `repro` (before the goals of
  release 1.2 were added, which its cell area and hold cells miss), the second one
  `make signoff` in a fresh clone that built the same layout (section
  Closure layout), with
  setup +22.8 ps at SS and hold +13.3 ps at FF against the +17.3 ps and
  +11.1 ps of run `full_pass_2` that closure was to keep, every own check
  passing and `signoff/pending` empty. The hold target took three
  attempts: the 20 ps repair margin of run `closure` (+5.6 ps), the 25 ps
  margin with 35 ps behind input ports of run `release` (+10.8 ps), and
  the ECO delay cells of run `eco_r3` (+13.3 ps).
- ECO route: the ECO stage's detailed route converged on a routed database
  (run `eco_r3`, 0 violations after four iterations, `runs/eco_r3.rst`).
  It repeated the edit of run `eco_release`, whose markers had stayed from
  one iteration to the next until it was stopped. They are metal spacing
  between clock wires and the rails, none on the edit, and the fourth
  iteration cleared them. The markers of run `eco_demo` were never
  reported, and its DRT-1231 restart did not occur in run `eco_r3`.
- Release 1.1, the layout of run `eco_r3`, with its release bars passing
  in a run of their own (section Closure layout).
- Release 1.0 (section Release 1.0): SIGNOFF PASS of run `release`, whose
  layout, own checks and views came from one `make signoff` in a fresh
  clone, with the release bars in a run of their own.
- Own checks on the final database: slice check 480 of 480, scan shift of
  all 16 chains and 12,726 flops, SLVT share 0.47%, floorplan check (0.544),
  four-state simulation; each seen to fail on a bad input.
- Hand-off views built by `make views`, committed from run `release_1_2`
  and equal under sign-off's `rebuilt` check; integration notes with data
  tables generated from run `release_1_2`. The views' SDC is plain SDC, one file
  for each mode and corner, and reads without the sign-off helper; each
  corner has an early and a late Liberty model, and `make views-check`
  times hold at the outputs on the early one (design review H1, H2).
- The spread of the flow's hold estimate against sign-off, by stage and
  class of path (run `hold_spread`), and the own check `make hold-cells`
  that counts hold cells by kind and role, with its fault case.
- The crash of the ECO route after a hold repair (run `eco_extract`):
  `extract_parasitics` rewrites every routed wire, so the ECO stage
  extracts in a session of its own.
- Release 1.2 (section Release 1.2): run `release_1_2`, one `make signoff`
  in a fresh clone of 63fcb43, SIGNOFF PASS with every goal met and
  `signoff/pending` empty: 3,016 hold cells, 15,758 um2, setup +23.6 ps,
  hold +11.5 ps, 101.24 mW. Hold is repaired on the extracted routed
  layout in two ECO rounds, and each fallback round reads the extraction
  again; the views of the run are committed and equal under `rebuilt`
  (design review C4, H4).

Open:
- No CI replay ran after the release 1.2 commits; the last replay was of
  e605089 (`ci: 6 passed`). The later commits change the flow's ECO and
  sign-off targets, flow scripts, `scripts/hold_cells.py`, the views and
  documents, none of which `make ci` runs.
- Sign-off's record of release 1.2 was written at 52171ca, the commit
  after the layout's (63fcb43) that holds its views; the layout itself
  came from one commit start to end. The global-route database of the
  current flow (runs `r13` and `release_1_2`, equal) differs from run
  `hold_eco`'s in 60 KB, and the detailed route built from either is the
  same file; which table differs was not found.
- `repair_timing -hold` ends with RSZ-0064 and leaves endpoints under the
  margin; the HB1 fallback rounds mend them. In run `release_1_2` five
  scan input paths took four HB1 cells each, because the second reading of
  the extraction puts the nets to new cells low (20 cells, about 2 um2).
- CI takes about 25 minutes against the aim of 20 (section Tests, design
  review H3).
- Sign-off's `ir` check cannot run on a placed database: with signoff 1.6d
  on run `release`'s placement (`--only ir -D stage=3_place`) it stopped
  again with "extraction found no routed net", since its power analysis
  extracts the routed nets. The grid was judged before routing with
  sign-off's IR script of full pass 2 on regridded copies.
- The `rtl` check rests 78 of its 39,364 compare points on 20,000 random
  cycles rather than a proof.
- The DRC deck runs on the sample of windows that signoff draws.
- The input setup and hold arcs of the Liberty models carry no OCV
  derate (integration notes, section 10), and the settling time of
  `scan_en` before a clock edge is not measured. No flat timing of the
  block inside a parent has been run.
- Mutants: the bars pass (93.3% of all, 85.0% of the control mutants), and
  five drawn mutants survive: 7 and 13 of all (`core_reset` at
  `tone_valid_q`, bit 0 of the SINR's rounding sum) and 99, 106 and 107 of
  the control ones (a synchronizer reset, a term of the covariance unit's
  clock enable, the inverter's `start` in `enable_q`). No input that the
  interface specification allows was found to make any of them change an
  output, so no test was added; the arguments are in `runs/mutants.rst`,
  and sign-off's prover left all five undecided.
- Size: 112,727 synthesized cells against the customer's estimate of
  about 50,000 placed cells (section Size).

## Tests

The project needs the installed `signoff` command (the project's sign-off;
only its SIGNOFF PASS signs the design off), OpenROAD-flow-scripts, Yosys,
Verilator, Icarus Verilog and KLayout. The test command, which CI runs
through `.ci/run`, is:

    make ci

Its six parts run side by side, each with a fixed number of threads, and
the parts that run at the same time need at most 15 cores. They are listed
in the following table.

| Target | Checks | Threads |
|---|---|---|
| `ci-signoff` | `signoff run signoff/saker_irc.toml --only lock,design,bench,coverage,mutants` | 6 |
| `four-state` | four-state simulation and its fault case | 1 |
| `elaboration` | elaboration check of the multiplier counts | 1 |
| `inverter-block` | inverter unit bench, its block-write check and that check's fault case | 2 |
| `ci-flow` | synthesis, floorplan and global placement, then the constraint, macro and supply check, the floorplan check and its fault case, the slice check and its fault case, and the placement estimate of the `scan_en` tree's slew | 5 for the flow, 1 or 2 a check |
| `ci-early` | `signoff run --early` on the global placement | 6 |

The flow in CI stops at global placement (`3_3_place_gp`), before resizing
and detailed placement, and writes the flow variant `ci`. The release
variants, their stage results and their pinned 12 threads are never touched
by CI. Global placement leaves cells off the rows and inside the macro
keep-outs, and the buffers that it adds get their supply pins only in
detailed placement (`flow/post_detail_place.tcl`). For this reason the
constraint, macro and supply check and the floorplan check with its fault
case read a copy that `tests/flow/legalize.tcl` legalizes and connects as
detailed placement does, without resizing. The slice check, its fault case,
the slew estimate and `signoff run --early` read the global placement
itself.

A clean clone of 1cd634b ran `.ci/run` with an empty HOME to
`ci: 6 passed, 0 failed` in 1,471 s (24 min 31 s), where the serial run
through detailed placement had taken 2,432 s (`runs/ci_parallel.rst`). A
12-thread detailed route of another variant ran beside it for its first
seven minutes. Synthesis (8 minutes) and global placement (10 minutes) take
most of it, so CI stays above the aim of 20 minutes. The commits after
1cd634b change records, documents and `signoff/pending` only.

`make signoff FLOW_VARIANT=NAME` builds the layout to its GDS (each stage
only where the content of its inputs changed, with the ECO step `make eco`
after detailed routing), runs the own checks on the final database (slice
check, scan shift simulation, SLVT share, hold cell count, floorplan check,
four-state simulation), builds the views and then runs every check of
`signoff run` in both modes at every corner; `SIGNOFF_ARGS=--record` renews
`runs/signoff.csv`. The release bars need a run of their own:
`signoff run signoff/saker_irc.toml -D variant=NAME --release --out build/signoff/release`.
The stages alone are `make synth floorplan place cts grt route eco finish
gds`. The ECO stage extracts the routed layout, repairs hold on it and
routes the changed nets again. It can also put a delay cell in front of
each register pin of a list that `SAKER_ECO_HOLD` names, and an ECO on a
copy of a routed variant is
`SAKER_ECO_HOLD=LIST make eco-copy ECO_FROM=NAME FLOW_VARIANT=NEW`, where
`scripts/eco_hold_list.py` writes the list of register pins under a hold
margin from a sign-off run. `make hold-cells CHECK_ODB=DB` counts the hold
cells of a database by kind and role and fails above 4,000
(`scripts/hold_cells.py`, fault case `make hold-cells-fault`).
`make flow-report`, `make flow-images`,
`make floorplan-image`, `make congestion-map`, `make scan-enable-slew` and
`make integration-tables` give the reports, pictures and the tables of the
integration notes. `make bench` and `make cases` run the bench and
regenerate its cases.
