# Saker-IRC

Saker-IRC is the four-antenna SC-FDMA uplink MMSE-IRC re-equalizer of an LTE
small-cell baseband, built as one flat ASAP7 hard macro, `saker_irc`, with a
1.125 GHz core clock and six SRAM macros. For every RB-slot it accumulates
the covariance of the residual r - h s over 72 tones, inverts the loaded
covariance by LDL^H, computes the weights, gain and SINR of each subcarrier,
and re-equalizes each stored tone exactly 400 cycles after it entered. The
AHB-Lite register file runs on its own 250 MHz clock.

Release 1.3 adds the register `REJECT_CAUSE`, which tells why RB-slots
were rejected, as a functional ECO on release 1.2's routed database. The
RTL, testbench and scripts of release 1.2 stay frozen, and the changes of
release 1.3 are patches under `eco/rejection_causes`.

Releases 1.2 and 1.3 fail to store an estimate set that follows a
replacement within three cycles while three RB-slots are in flight, and
then reject an RB-slot of a sequence that keeps the rule of the interface
specification, section 4.3 (design review F1). They are not for use.
Release 1.4 mends this with patches 3 and 4 under `eco/rejection_causes`
(design specification, section 10), and patch 5 brings the sequencer's
unit bench to the patched sources.

Release 1.4 is signed off. Its layout is a layout run of the patched
sources (run `full_1_4b`, layout from 68c6c00, views 09a9eab), judged by
`signoff/saker_irc.toml` with release 1.4's goals of area, setup, hold
and power. `signoff run --record` read SIGNOFF PASS, 29 passed, with
setup +23.7 ps and hold +12.1 ps, and the release bars read SIGNOFF PASS, 30 passed, record 19 of 19
([record](runs/full_1_4b.rst)). The ECO route runs each attempt after a
stop on a pin without access point in a session of its own (design
review F6).

The ECO of the patched sources on release 1.2's routed database (run
`enable_spread`, layout from b6c6820, views under `views/rejection_causes`)
passed every check of its sign-off but missed its goal of 600 cells added
with 872 ([record](runs/enable_spread.rst)). Its scripts stay in the tree
outside the build and CI and run at 637c768.

![Floorplan by unit](runs/full_1_4b_floorplan.png)

The picture shows the placed cells of release 1.4 (run `full_1_4b`)
coloured by unit, with the SRAM macros along the north edge and the three
bit-ordered slices outlined (`make floorplan-image`).

Release 1.3.1 changes no layout. It writes the views of releases 1.2
and 1.3 again with Liberty models that hold the block's OCV in every arc,
adds models of the shift mode, and times the block inside a parent, flat
and on its models (integration notes, section 2, and the
[record](runs/release_1_3_1.rst)).

## 1 Targets and results

The following table gives each target of the design specification and of
the releases against the figure measured on release 1.4's layout, in run
`full_1_4b` (sign-off with `--record` at 09a9eab, own checks on the same
final database), unless a row names another run or bench. The rows of
the testbench, coverage and mutants are sign-off's on release 1.4's
patched sources in the same run.

| Target | Specification | Measured |
|---|---|---|
| Sign-off | SIGNOFF PASS | release 1.4: SIGNOFF PASS of `signoff/saker_irc.toml`, 29 passed, goals 9 of 9; releases 1.2 and 1.3 (not for use): SIGNOFF PASS in run `release_1_3_1` |
| Release bars | SIGNOFF PASS with `--release` | release 1.4: SIGNOFF PASS, 30 passed, record 19 of 19; releases 1.2 and 1.3: SIGNOFF PASS, record 19 of 19 each (run `release_1_3_1`) |
| Hand-off models against flat timing in a parent | model slack at most 0.5 ps above and 10 ps below the flat slack, every pin, corner, mode and check | 256 pins in 8 runs, every one within the bars; the planted fault is caught |
| Setup, extracted | 889 ps at SS, 5% OCV, 27 ps uncertainty | +23.7 ps |
| Hold, extracted, both modes | met at every corner | +12.1 ps at FF |
| Shift mode at 100 MHz | met | setup +6.072 ns at SS, hold +12.1 ps at FF |
| Routing | no overflow, no DRC | 0 overflow, 0 violations after the second ECO round, 527,893 um of wire |
| Power | reported | 101.65 mW (workload) |
| DRC and LVS | clean | DRC passes on signoff's sample of windows, LVS (connectivity) passes |
| Static IR drop | 3% per rail | VSS 1.88%, VDD 2.00% |
| Clock tree and electrical | clock-pin slew at most 60 ps at TT, Liberty and SDC limits | every item passes |
| Throughput and latency | at most 3 cycles a tone, at most 250 tones | 2 cycles a tone (`CPT` = 2), 200 tones (bench `workload`) |
| Both carriers' 400 RB-slots | at most 112,486 cycles | 58,059 cycles (bench `workload`) |
| Bit-exactness | every output equals the model | bench 16 of 16 and gatesim 24 of 24 items of sign-off on release 1.4; 12 of 12 bench runs of release 1.4's testbench (run `estimate_entries`) |
| Coverage | 90% of lines and branches | 99.1% of lines, 98.6% of branches |
| Mutants | 85% of all, 70% in control | 28 of 30 (93.3%), 17 of 20 in control (85.0%) |
| Netlist checks | rtl, equiv, structure, crossings, frozen | rtl, equiv, structure and crossings pass, equiv against the patched synthesized netlist; frozen not applicable, since the configuration of a layout run freezes nothing |
| Size | planned 112,000 cells, bar 1.5 times | 112,430 synthesized, 113,787 cells placed |
| Outline | die 263.52 x 133.92 um, 2:1, 54% starting utilization | as frozen |
| SLVT share | at most 35% of cells | 0.45% |
| Scan | full scan, 16 chains | 16 chains, 12,897 flops (839 or 840 on `clk`, 299 on `hclk`), shift passes on the final netlist |
| Bit-ordered slices | no displaced register after routing | 480 of 480 in place |
| Hold cells | at most 4,000 | 3,153 |
| Release 1.4 goals | setup +17.3 ps, hold +10.0 ps, 15,900 um2, 102.12 mW (layout run); the ECO layout also at most 600 cells added | layout run: +23.7 ps, +12.1 ps, 15,780 um2, 101.65 mW; ECO layout of run `enable_spread`: 872 cells added, missed |

## 2 Releases

Every release is listed in the following table. Each release layout up to
1.3.1 passed `signoff run --record`, and its release bars passed in a run
of their own, and so did release 1.4's layout run. Releases 1.2 and 1.3
are not for use (design review F1). Release 1.4's ECO layouts on release
1.2's database missed their goal of cells added, and the first (run
`entries_layout`) also failed `electrical`.

| Release | Commit | Run | What changed | Verdict |
|---|---|---|---|---|
| 1.0 | bf4e3a2, layout from bc0c112 | [`release`](runs/release.rst) | Hold margin 25 ps (35 ps behind input ports) and setup margin 5 ps | SIGNOFF PASS, bars pass, hold +10.8 ps under full pass 2's +11.1 ps |
| 1.1 | a178176 | [`eco_r3`](runs/eco_r3.rst), [`repro`](runs/repro.rst) | Two ECO delay cells (`flow/eco_hold.txt`) on the routed layout of release 1.0 | SIGNOFF PASS, bars pass, setup +22.8 ps, hold +13.3 ps |
| 1.2 | 4740e90, layout from 63fcb43, views 52171ca | [`release_1_2`](runs/release_1_2.rst) | Hold repaired on the extracted routed layout in two ECO rounds | SIGNOFF PASS, goals 9 of 9, bars pass |
| 1.3 | 4a1ab72, layout from 4aea900, views a9b8fd9 | [`release_1_3`, `rejection_causes`](runs/rejection_causes.rst) | `REJECT_CAUSE` at 0x014 and `ID` 0x49524302, a functional ECO on release 1.2 | SIGNOFF PASS of both configurations in one `make signoff`, goals 10 of 10, bars pass |
| 1.3.1 | 1b168b2, views only, layouts of releases 1.2 and 1.3 | [`release_1_3_1`, `rebuild_1_3_1`](runs/release_1_3_1.rst) | Models with the block's OCV in every arc, shift-mode models, flat timing of the block in a parent | SIGNOFF PASS of both configurations in one `make signoff`, goals 10 of 10, bars pass, every rebuilt view equal to the committed one |
| 1.4 | 6a815dc, RTL and testbench; layout from 68c6c00, views 09a9eab | [`full_1_4b`](runs/full_1_4b.rst); [`estimate_entries`](runs/estimate_entries.rst), [`full_1_4`](runs/full_1_4.rst), ECO layouts [`entries_layout`](runs/entries_layout.rst) and [`enable_spread`](runs/enable_spread.rst) | A new estimate set takes its entry three cycles after its `chest_sos`, when a replaced set's entry is free; layout run of the patched sources | SIGNOFF PASS, goals 9 of 9, setup +23.7 ps, hold +12.1 ps, bars pass (30 passed, record 19 of 19). ECO layout (run `enable_spread`): SIGNOFF OPEN, 872 cells added against 600 |

Run `repro`, one `make signoff` in a fresh clone of 9dd92c8, rebuilt the
layout of release 1.1 checksum for checksum. Release 1.2's hold repair is
derived in the design specification, section 5.

## 3 Status

The following items are closed:

- Specifications, integration notes and design review, with every finding
  covered by a passing test (R10 partly).
- Bit-exact reference model, case generator and cases.
- RTL of every unit at `CPT` = 2, bit-exact in its unit test and frozen at
  2c648b8 with one listed change (design specification, section 7.3).
- Top-level testbench of twelve runs, passing on the RTL and both netlists.
- Release 1.4, signed off (run `full_1_4b`): a layout run of the patched
  sources, every own check passing on its final database, SIGNOFF PASS of
  `signoff/saker_irc.toml` with `--record` (29 passed, goals 9 of 9) and
  SIGNOFF PASS of its release bars (30 passed, record 19 of 19). The
  second ECO round's route, which stopped on a pin without access point,
  routed clean in a second session (design review F6).
- Releases 1.0 to 1.3.1, each signed off with its release bars. Release
  1.3.1's release run (run `release_1_3_1`) is one `make signoff` in a
  fresh clone of 1b168b2, from the stages of run `rebuild_1_3_1`, which
  rebuilt release 1.2's layout from the committed files.
- Own checks on the final database (slices, scan shift, SLVT share, hold
  cells, floorplan, four-state), each seen to fail on a bad input.
- Hand-off views of release 1.4 under `views/` and of releases 1.2 and
  1.3 at 1b168b2 (design review H1, H2): the LEF
  abstract and eight Liberty models each (functional and shift mode, SS
  and FF, late and early), every arc holding the block's OCV, committed
  and equal under `rebuilt`, and plain SDC files that set the block
  cell's derates to 1.0 (integration notes, section 2).
- Flat timing of the block inside a parent of its own (`make
  parent-timing`, in `make signoff`): on release 1.4's layout all 256
  pins of the eight runs lie within the bars (run `full_1_4b`), and on
  releases 1.2 and 1.3 every one of the 2,044 pin, corner, mode and check
  pairs lies within 0.011 ps of the flat slack on the models (run
  `release_1_3_1`). The check fails
  on a planted fault and on the models of 0dffc40, up to 39.5 ps
  optimistic at the inputs and 330.5 ps at `rst_n`.
- Release 1.3 (`REJECT_CAUSE`): RTL, model and testbench patches, the
  functional ECO on release 1.2's database, its own checks and views, and
  SIGNOFF PASS of its configuration (design review E1 to E5).
- Surviving mutant 113 of release 1.3's draw, now caught by a slot of the
  `saturation` run, and planted mutant 19 (the cause bits taken outside the
  snapshot), caught by a sweep over the snapshot handshake in the
  `protocol` run since 0495997. Planted mutant 11 is proved equivalent by
  `make eco-proof` ([record](runs/mutants.rst)).
- Release 1.4's RTL and testbench (design review F1): patches 3 and 4 of
  `eco/rejection_causes`, with the failing sequence and a random stretch of
  60 RB-slots in the `protocol` run. Every bench run passes on the patched
  sources, the three runs that build the sequence fail on release 1.3's
  RTL, and sign-off's design, bench, coverage and mutants checks pass (run
  `estimate_entries`).
- The sequencer's unit bench on release 1.4's sources: patch 5 of
  `eco/rejection_causes` adds the block `irc_sequencer_causes`, the
  delay line ahead of the chest buffer, checks of every estimate write and
  of each change of `REJECT_CAUSE`, and a directed run (`entries`) of the
  sequence of design review F1 and two variants of it. Every target of its
  `make all` passes on the patched sources in `ci-eco` (40 s on this
  machine), and the `entries` run fails on release 1.3's RTL, where set C
  is dropped and `REJECT_CAUSE` reads 9.
- Interface specification: `STATUS` after both resets, the bounds of the
  clear and of the snapshots, when each counter counts, reserved bits, the
  place of `NO_SOFT`, `ENABLE` = 0, the rated clocks and a stopped `clk`,
  each derived from the RTL and compared with traces of the bench (run
  `estimate_entries`, section 4).
- The README is cut to what the requirements ask for (design review H5).
- The ECO route crash after a hold repair (run `eco_extract`).

The following items are open:

- CI meets its aim of 20 minutes only on a fast machine (design review
  H3). A replay of 001aabd, the sign-off of release 1.4, passed its eight
  parts in 1,542 s on the machine of 2026-12-30 (afternoon), with nothing
  else running, and one of c8bbb93 in 1,881 s on the machine of
  2026-12-30, beside run `full_1_4`'s detailed route. Earlier replays in clean clones with an empty HOME passed their eight parts
  in 895 s (bb9154b) and 1,165 s (ce26de9) on the machine of 2026-12-28
  morning, but took 1,361 to 1,475 s on an earlier machine and 1,535 s
  (6a815dc, beside run `rebuild_1_4`'s layout run) on the machine of
  2026-12-28 evening, which runs the flow about half as fast, and 1,447 s
  (cf4dc81, beside a sign-off run for its last 13 minutes) on the machine
  of 2026-12-29. Synthesis
  and global placement lie on the critical path.
- The functional ECO on release 1.2's database adds its new flip-flops to
  the chains of their neighbours, so in its layouts (releases 1.3 and
  run `enable_spread`) chain 0 holds 972 flip-flops and chain 1 852,
  against 828 or 829 in the other chains of `clk`, which lengthens the
  shift by 17%. Release 1.4's layout run balances its chains at 839 or
  840.
- Since release 1.4 no input sequence can set `SET_DROPPED` or give
  `NO_SET` for a dropped set, so that logic is unreachable and untested,
  and its mutants cannot be caught. The claim rests on the argument of the
  design specification, section 10, the assertion `entry_found` in every
  bench run and the generator's check of every case, not on a proof. Only
  the sequencer's unit bench reaches that logic, in its `exhaust` run,
  whose weights stub never releases an entry and so breaks the protocol.
- The sequencer's unit bench of release 1.2 (`tests/unit/irc_sequencer`)
  fails on release 1.2's own RTL (`make test SEEDS=2`: inverter and weights
  starts one cycle late). Its residual latency of 4 cycles predates
  acf6c90, which made that latency `CPT` + 3, and no make target ran the
  bench since. The frozen bench is left as it stands; patch 5 corrects it
  for release 1.4's sources. Its `entries` run exists only at `CPT` = 2,
  and its weights stub frees an entry later than the weight generator.
- The ECO's repair rounds give databases that are equal in content but not
  in bytes from run to run, because they remove wires in the order of
  OpenROAD's object handles (run record of release 1.3, section 6).
- The record of release 1.2 was written at 52171ca, one commit after the
  layout's 63fcb43. The flow's global-route database differs from run
  `hold_eco`'s in 60 KB for a reason not found, though the detailed routes
  built from both are equal. Whether the order of object handles, which
  explains the ECO's byte differences, also explains this was not checked.
- `repair_timing -hold` ends with RSZ-0064 and leaves endpoints under the
  margin for the HB1 fallback rounds, which put four cells on each of five
  scan input paths (20 cells, about 2 um2).
- Sign-off's `ir` check cannot run on a placed database, because its power
  analysis extracts the routed nets (signoff 1.6d; tried again on run
  `rebuild_1_3_1`'s placement, with the same stop). The grid was judged
  before routing with sign-off's IR script of full pass 2.
- The `rtl` check rests 78 of its 39,364 compare points on 20,000 random
  cycles, not on a proof.
- The DRC deck runs only on the sample of windows that signoff draws.
- The models are scalar in the edge at the pins: each arc is written from
  an ideal edge, so a parent driver or clock edge slower than ideal moves
  the first cells behind the pin in a way that the models do not follow
  (integration notes, section 10). The parent of the flat timing has no
  logic, drivers or wires of its own, so it does not judge these, nor
  hold between a real parent's registers and the block.
- The flat and model runs of the parent both rest on OpenSTA, in which a
  clock gate with `SE` held at 1 passes no rising edge. The shift-mode
  sessions hold the gates' `SE` at 0 with the enable free, which only
  sign-off's own timing of the block alone cross-checks.
- The layouts of run `release_1_3_1` were rebuilt on a new machine after
  the earlier build folders were lost. They are judged equal to release
  1.3's by their views, equal byte for byte, and by sign-off's record;
  their databases and GDS could not be compared with the lost ones.
- Five drawn mutants survive (7, 13, 99, 106, 107 of release 1.2, drawn
  again as 7, 13, 97, 104, 105 in release 1.3). No allowed input was found
  to make one change an output, and sign-off's prover left all five
  undecided ([record](runs/mutants.rst)).
- The design synthesizes to 112,727 cells against the customer's estimate
  of about 50,000 placed cells (design specification, section 7.1).

## 4 Tools

The project needs the installed `signoff` command, OpenROAD-flow-scripts,
Yosys with SymbiYosys and Yices, Verilator, Icarus Verilog and KLayout. The
machine's `signoff` command is the project's sign-off, and only its SIGNOFF
PASS signs the design off.

## 5 Build and test

The test command, which CI runs through `.ci/run`, is:

    make ci

It writes release 1.4's patched sources first (`make eco-tree`), and its
eight parts (`ci-signoff`, `four-state`, `elaboration`, `inverter-block`,
`ci-flow`, `ci-early`, `ci-eco`, `ci-parent`) then run side by side on at
most 15 cores. `ci-signoff` runs sign-off's lock, design, bench, coverage
and mutants checks on release 1.4's sources, and `four-state` runs on
them. `ci-eco` shows a damaged patch refused, proves planted mutant 11
equivalent and runs the sequencer's unit bench on the patched sources. `ci-parent` is the
self-test of the parent timing comparison, since the parent timing itself
needs a layout. The flow in CI
stops at global placement in its own variant `ci`. Replays in clean
clones with an empty HOME took 895 s (bb9154b) and 1,165 s (ce26de9) on
the machine of 2026-12-28 morning, 1,535 s (6a815dc) on that of
2026-12-28 evening, 1,447 s (cf4dc81, with the sequencer's unit bench in
`ci-eco`) on that of 2026-12-29, each beside a layout or sign-off run, and 1,361 to
1,475 s on an earlier machine ([run `ci_parallel`](runs/ci_parallel.rst)).

`make signoff` runs the own checks, views and parent timing of the
layout (`make signoff-checks`) and then `signoff run` of
`signoff/saker_irc.toml`, which judges release 1.4's patched sources and
the layout of variant `base`. `scripts/release_run.sh COMMIT CLONE BUILD
[SEED]` is a release run: a fresh clone of one commit, `make signoff
SIGNOFF_ARGS=--record`, the release bars in a run of their own and `make
views-check`, with content checksums of the build folder before and after
(SEED: the build folder of an earlier run whose stages it starts from).
`make signoff-release FLOW_VARIANT=NAME` builds the layout to its GDS,
rebuilding only the stages whose inputs changed, runs the own checks on
the final database, builds the views and runs every check of `signoff
run` in both modes at every corner. It stops before `signoff run` when a
rebuilt view differs from the committed one under `views/`, which holds
release 1.4's views. `SIGNOFF_ARGS=--record` renews
`runs/signoff.csv`. The release bars need a run of their own:

    signoff run signoff/saker_irc.toml -D variant=NAME --release --out build/signoff/release

The stages are `make synth floorplan place cts grt route eco finish gds`.
Synthesis reads the RTL of the patched copy that `make eco-tree` writes.
The ECO stage extracts the routed layout in a session of its own,
repairs hold on it (and setup, in its second round) and routes the
changed nets again, each route attempt after a stop on a pin without
access point in a session of its own. `make eco-copy ECO_FROM=NAME FLOW_VARIANT=NEW` runs
it on a copy of a routed variant, and `SAKER_ECO_HOLD=LIST` adds a delay
cell in front of each register pin of a list written by
`scripts/eco_hold_list.py`.

`make eco-tree` applies the patches of `eco/rejection_causes` to a copy
under `build/eco` and fails on one that does not apply exactly, `make
eco-bench` runs the patched testbench, and `make eco-proof` proves planted
mutant 11 equivalent. The functional ECO that built the layouts of
releases 1.3 and 1.4 on release 1.2's database
(`eco/rejection_causes/layout.mk`, `flow/eco_function.py`,
`flow/eco_function_repair.tcl`, `flow/eco_guides.py`, `flow/spef_drop.py`
and `signoff/saker_irc_eco.toml`) stays in the tree outside the build and
CI; it runs at 637c768, where `make eco-layout` built it, and its route
rules follow the route attempts of 1eee993.

The own checks are also make targets (`check-slices`, `scan-shift`,
`vt-share`, `hold-cells`, `check-floorplan`, `four-state`).
`make views-check` reads the views back as integration would.
`make parent-timing` times the block inside a parent of its own, flat and
on its models, and compares the two (integration notes, section 2);
`make parent-timing-fault` shows the comparison failing on a model with
moved hold arcs, and `make parent-timing-old` runs it on the models of
0dffc40, which belong to release 1.2's layout and so give meaningful
figures at 1b168b2.
`make flow-report`, `flow-images`, `floorplan-image`,
`integration-tables` and `scan-enable-settle` (the setup and hold of
`scan_en` at its pin) give the reports, pictures and tables of the
integration notes. `make bench` runs the
testbench, and `make cases` regenerates its cases.
