# Saker-IRC

Saker-IRC is the four-antenna SC-FDMA uplink MMSE-IRC re-equalizer of an LTE
small-cell baseband, built as one flat ASAP7 hard macro, `saker_irc`, with a
1.125 GHz core clock and six SRAM macros. For every RB-slot it accumulates the
covariance of the residual r - h s over 72 tones, inverts the loaded
covariance by LDL^H, computes per-subcarrier weights, gain and SINR, and
re-equalizes each stored tone, which leaves exactly 400 cycles after it
entered. The AHB-Lite register file runs on its own 250 MHz clock.

![Placed layout](runs/trial_place_1.png)

The picture is the placed trial netlist of run `trial_place_1`. The design is
**not signed off**: it has been taken through placement, and the clock tree,
routing and sign-off stages are open.

## Targets and results

The table gives each target of the specification against the figure measured
at commit FIGURES_COMMIT, with the run that gave it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 889 ps at SS, 5% OCV | placed WNS WNS_PLACED ps, TNS TNS_PLACED ns | PLACE_RUN |
| Throughput | at most 3 cycles a tone | 2 cycles a tone | bench `workload` |
| Latency | at most 250 tones | 200 tones (400 cycles, every tone) | bench `workload` |
| Both carriers' 400 RB-slots | at most 112,486 cycles | 58,059 cycles | bench `workload` |
| Bit-exactness | every output equals the model | 12 of 12 bench runs bit-exact | `signoff run --only bench` |
| Coverage | 90% of lines and branches | passed | `signoff run --only coverage` |
| Mutants | 26 of 30, 14 of 20 in control | passed | `signoff run --only mutants` |
| Synthesized cells | planned 45,000, ceiling 100,000 | SYNTH_CELLS | PLACE_RUN |
| Placed cells | about 50,000 | PLACED_CELLS | PLACE_RUN |
| Outline | 2:1, 54% starting utilization | CORE_SIZE, UTIL | PLACE_RUN |
| SLVT share | at most 35% of cells | not measured (no repair run) | |
| Setup and hold in both modes | met at SS and FF | not run (no routed database) | |
| Static IR drop | 3% per rail | not run | |
| DRC and LVS | clean | not run | |
| Slice check after routing | no displaced register | held after placement only | `make check-slices` |

## Status

Closed:
- Specification, interface specification and review table (`doc/`).
- Bit-exact reference model (`model/`) and the case generator with its cases
  (`tests/`).
- The full RTL of every unit at `CPT` = 2, each unit bit-exact with the model
  in its own unit test (`tests/unit/`).
- The self-checking top-level testbench, twelve runs, passing on the RTL and on
  the synthesized netlist, with coverage and mutants passing.
- Constraints of both modes, and the flow through placement with the
  floorplan generator, power grid, scan stitching and slice placement.

Open:
- Size: the synthesized netlist is about 2.5 times the planned size, and over
  the limit of 100,000 cells. `CPT` = 3 saves 10% but does not yet work for
  every allowed input (`runs/cpt_choice.rst`).
- Setup at 889 ps after placement (`runs/`).
- Clock tree, routing, GDS and every sign-off check that needs them.
- The scan shift simulation through every chain and the SLVT share check.

Items that fail are listed in `signoff/pending`.

## Tests

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts, Yosys, Verilator and Icarus Verilog. The test command,
which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/saker_irc.toml --only lock,design,bench,coverage,mutants`,
the four-state simulation and its fault case, the flow through placement with
its checks (`make ci-flow`), and `signoff run --early` on the placed database.
`make bench`, `make cases`, `make synth` and `make place` run the parts alone.
