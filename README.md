# Saker-IRC

Saker-IRC is the four-antenna SC-FDMA uplink MMSE-IRC re-equalizer of an LTE
small-cell baseband, built as one flat ASAP7 hard macro, `saker_irc`, with a
1.125 GHz core clock and six SRAM macros. For every RB-slot it accumulates the
covariance of the residual r - h s over 72 tones, inverts the loaded
covariance by LDL^H, computes per-subcarrier weights, gain and SINR, and
re-equalizes each stored tone, which leaves exactly 400 cycles after it
entered. The AHB-Lite register file runs on its own 250 MHz clock.

![Placed layout](runs/trial_place_3.png)

The picture is the placed netlist of run `trial_place_3`, with the SRAM
macros on the north edge and data flowing west to east. The design is
**not signed off**: it has been taken through placement, and the clock tree,
routing and sign-off stages are open.

## Targets and results

The table gives each target of the specification against the figure
measured on the RTL of commit 2c648b8, with the run that gave it. Run records
are in `runs/`, and `runs/runs.csv` lists every run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup after placement | 889 ps at SS, 5% OCV, 27 ps uncertainty | WNS -10.7 ps, TNS -0.089 ns | `trial_place_3` |
| Core clock, after the clock tree | met at SS | WNS -79.6 ps on 2 endpoints (rst_n synchronizer), hold -17.2 ps | `trial_place_3` |
| Throughput | at most 3 cycles a tone | 2 cycles a tone (`CPT` = 2) | bench `workload` |
| Latency | at most 250 tones | 200 tones, 400 cycles for every tone | bench `workload` |
| Both carriers' 400 RB-slots | at most 112,486 cycles | 58,059 cycles | bench `workload` |
| Bit-exactness | every output equals the model | 12 of 12 bench runs bit-exact | `signoff run --only bench` |
| Coverage | 90% of lines and branches | passed | `signoff run --only coverage` |
| Mutants | 26 of 30, 14 of 20 in control | passed | `signoff run --only mutants` |
| Synthesized cells | planned 45,000, ceiling 100,000 | 111,890 | `trial_place_3` |
| Placed cells | about 50,000 | 110,639 | `trial_place_3` |
| Outline | 2:1, 54% starting utilization | 259.2 x 129.6 um core, 0.538 at the floorplan, 0.530 placed | `trial_place_3` |
| SLVT share | at most 35% of cells | 0.0% after placement (no repair yet) | `make vt-share` |
| Scan | full scan, 16 chains | 16 chains, all 12,401 scan flops; shift simulation passes on the placed trial 2 | `make scan-shift` |
| Bit-ordered slices | no displaced register after routing | 480 of 480 in place after placement | `make check-slices` |
| Setup and hold in both modes, extracted | met at SS and FF | not run (not routed) | |
| Static IR drop | 3% per rail | not run | |
| DRC and LVS | clean | not run | |
## Status

Closed:
- Specification, interface specification and review table (`doc/`), with
  every finding of both reviews covered by a test that passes (R10 partly).
- Bit-exact reference model (`model/`) and the case generator with its cases
  (`tests/`).
- The full RTL of every unit at `CPT` = 2, each unit bit-exact with the model
  in its own unit test (`tests/unit/`).
- The self-checking top-level testbench, twelve runs, passing on the RTL,
  with coverage and mutants passing.
- Constraints of both modes, and the flow through placement with the
  floorplan generator, power grid, scan stitching and slice placement, placed
  within 5% of the period at SS.
- Own checks: four-state simulation, elaboration check of the multiplier
  counts, scan shift simulation, SLVT share, slice check and floorplan check,
  each seen to fail on a bad input.

Open:
- Size: 111,890 synthesized cells, over the ceiling of 100,000 and 2.5 times
  the planned size. `CPT` = 3 saves 10% but does not yet work for every
  allowed input (`runs/cpt_choice.rst`).
- Timing after the clock tree (rst_n synchronizer input and hold), and the
  13,564 hold buffers that the scan inputs take (`runs/trial_place_3.rst`).
- Routing, GDS and every sign-off check that needs them, listed in
  `signoff/pending`. `make route` and `make finish` exist but have not been
  run to the end.
- RTL freeze has not been declared.

## Tests

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts, Yosys, Verilator and Icarus Verilog. The test command,
which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/saker_irc.toml --only lock,design,bench,coverage,mutants`,
the four-state simulation and its fault case, the elaboration check of the
multiplier counts, the flow through placement with
its checks (`make ci-flow`), and `signoff run --early` on the placed database.
`make bench`, `make cases`, `make synth` and `make place` run the parts alone.
