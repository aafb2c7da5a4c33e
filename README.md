# Elara-ADI

Elara-ADI is the line-sweep engine of an alternating-direction-implicit solver.
It takes the coefficients of batches of tridiagonal systems (16 lines of up to
32 points a batch), solves every line by the Thomas algorithm in FP32, and
sends the solutions to the NoC router transposed, one point per cycle at
800 MHz. It is a flat block on ASAP7 with the metal stack trimmed to M1 to M7:
about 50,000 placed cells, four line-buffer and eight corner-turn SRAM macros.

![routed layout](runs/final.png)

*Routed layout of the clean build (run [signoff_clean](runs/signoff_clean.rst)),
drawn from its GDS by `flow/route_image.py`: signal routing on M3 to M7 in
blue, macros green, M6 straps purple, M7 straps red.*

«STATUS»

## Targets and results

Each figure comes from the run named in the last column. Figures on paths
that start or end at an SRAM, power and IR drop rest on the macros' abstract,
typical-only models and are estimates.

«TABLE»

## What is closed and what is open

«OPEN»

## Tools

The project needs the installed EDA tools: Yosys (with `read_slang`),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Icarus Verilog,
SymbiYosys with ABC (the equivalence proofs), KLayout's Python module
(`$PYTHON_EXE`), Python 3 with NumPy, and `signoff`, the sign-off command,
which judges every check that it makes. Only its `SIGNOFF PASS` counts as
signed off.

## Test command

```sh
make ci
```

This is what `.ci/run` calls. It builds the trimmed platform, runs `signoff
run signoff/elara_adi.toml --only lock,design,bench,coverage,mutants`, the unit
tests of the FP units, corner turn, registers, technology script, content
stamps, layout picture, flow-log check and the model's accuracy check, the
four-state reset check, the BATCH_LINES workload script, and the flow through
stitched global placement with `scripts/check_floorplan.py` and `signoff run
--early` on the result.

## Building

Every OpenROAD stage and the sign-off run use 8 threads (`NUM_CORES`). A
stage runs again only when the content of one of its inputs changes (its
scripts, the SDC, the platform, the database before it, its command or the
tool's version), so a new checkout over a kept build folder reruns nothing.

| command | result |
|---|---|
| `make platform` | `build/platform/asap7_m7`, the ASAP7 platform trimmed to M1 to M7 (`tech/make_platform.py`) |
| `make synth` | ORFS synthesis, `build/flow/results/1_synth.v` |
| `make place` | floorplan, macros, pins, grid, scan swap, global placement, stitching, detailed placement |
| `make cts route` | clock tree, shift repair, global and detailed routing, fill |
| `make eco` | the ECO rounds on the filled database (functional, then shift), also in the chain to the final files |
| `make final` | final database, DEF, netlist, SPEF, GDS and timing reports |
| `make views` | hand-off views under `build/views/`: GDS, M1-to-M7 LEF abstract, Liberty at SS, TT and FF (one session a corner), netlist, SPEF and an SDC a mode and corner that reads alone |
| `make views-check` | each hand-off SDC read back alone, the abstract and the timing models checked |
| `make final-picture` | `build/flow/final.png` of the routed layout |
| `make signoff` | everything from a clean checkout to GDS and the views, the project's own checks, then the whole `signoff` run (`SIGNOFF_FLAGS=--release` for the release) |
| `make equiv` | the equivalence proofs of the mutants that no test can catch (about 22 minutes) |
| `make bench` | the testbench under `signoff` |

`build/` may be a link to a cache folder. Nothing in it is committed. The
committed views in `views/` and `runs/final.png` are generated from the
final layout (`views/README.rst`, `runs/final_picture.rst`).

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, registers, resets and ordering
- [doc/integration.rst](doc/integration.rst): what chip integration needs to place, connect, clock, feed and test the block
- [doc/arithmetic.rst](doc/arithmetic.rst), [doc/schedule.rst](doc/schedule.rst): FP32 rules and the batch schedule
- [doc/constraints.rst](doc/constraints.rst), [doc/technology.rst](doc/technology.rst): SDC, hold margins and the trimmed stack
- [doc/verification.rst](doc/verification.rst), [doc/design_review.rst](doc/design_review.rst): test plan, proofs and review
- [runs/README.rst](runs/README.rst): the table of runs and their records
