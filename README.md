# Elara-ADI

Elara-ADI is the line-sweep engine of an alternating-direction-implicit solver.
It takes the coefficients of batches of tridiagonal systems (16 lines of up to
32 points a batch), solves every line by the Thomas algorithm in FP32, and
sends the solutions to the NoC router transposed, one point per cycle at
800 MHz. It is a flat block on ASAP7 with the metal stack trimmed to M1 to M7:
about 50,000 placed cells, four line-buffer and eight corner-turn SRAM macros.

**Status: signed off.** The RTL is frozen ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)).
The third routed layout went through a whole sign-off run in both modes at
SS, TT and FF, which gave `SIGNOFF PASS` with nothing pending
([runs/signoff_third.rst](runs/signoff_third.rst)), and the project's own
checks passed on it. Power, IR drop and every SRAM path rest on the macros'
abstract, typical-only models, so those figures are estimates.

![placed layout](runs/place.png)

*Placed layout at BATCH_LINES = 16 (run [trial 5](runs/place.rst)): cells
grey, macros green, M6 straps purple, M7 straps red.*

## Targets and results

Each figure names the run that made it. Figures on paths that start or end at
an SRAM, power and IR drop are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 800 MHz (1.25 ns) at SS with OCV | setup +28.3 ps at SS, +136.0 at TT, +197.0 at FF; hold +24.4 / +13.0 / +5.6 ps, both modes | [signoff_third](runs/signoff_third.rst) |
| setup / hold uncertainty | 35 / 8 ps | in the SDC, `sdc` passes | signoff_third |
| port budgets | ingress 560 ps, router 810 ps, APB 4 ns | in the SDC, `sdc` passes; port registers within 21.3 ps of the mean | signoff_third |
| throughput | 1 point per cycle | 1.0000 (bench `workload`), and at B = 8 and 16 (`scripts/batch_lines.py`) | signoff_third |
| placed cells | about 50,000 | 53,162 routed (49,019 placed) | signoff_third, trial 5 |
| starting utilization | 50% | 50.01% | trial 5 |
| outline | about 1.6:1 | die 203.850 x 127.440 um (25,979 um2), 1.600 | signoff_third |
| SLVT share | at most 32% | 17.8% (`scripts/slvt_share.py`) | signoff_third |
| grid on M6 / M7 tracks | at most 30% | 10.8% / 10.0% (`scripts/check_layers.py`) | signoff_third |
| nothing above M7 | no shape, pin or via | none in the GDS and DEF | signoff_third |
| static IR drop | at most 3% per rail | 0.92% (6.42 mV), estimate | signoff_third |
| power | (reported) | 96.85 mW at TT on the workload, estimate | signoff_third |
| DRC, LVS, routing | clean | pass (0 markers judged, 0 shorts, 0 opens) | signoff_third |
| clock slew | at most 60 ps at TT | 47.7 ps | signoff_third |
| scan | 16 chains, shift through every chain | passes on the final netlist (`scripts/scan_shift.py`) | signoff_third |
| sign-off, both modes | SIGNOFF PASS | SIGNOFF PASS | signoff_third |
| coverage | 90% lines and branches | 99.5% lines, 99.3% branches | signoff_third |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | signoff_third |

## Tools

The project needs the installed EDA tools: Yosys (with `read_slang`),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Icarus Verilog,
KLayout's Python module (`$PYTHON_EXE`), Python 3 with NumPy, and `signoff`,
the sign-off command, which judges every check that it makes. Only its
`SIGNOFF PASS` counts as signed off.

## Test command

```sh
make ci
```

This is what `.ci/run` calls. It builds the trimmed platform, runs `signoff
run signoff/elara_adi.toml --only lock,design,bench,coverage,mutants`, the unit
tests of the FP units, corner turn, registers and technology script, the
four-state reset check, the BATCH_LINES workload script, and the flow through
stitched global placement with `scripts/check_floorplan.py` and `signoff run
--early` on the result.

## Building

| command | result |
|---|---|
| `make platform` | `build/platform/asap7_m7`, the ASAP7 platform trimmed to M1 to M7 (`tech/make_platform.py`) |
| `make synth` | ORFS synthesis, `build/flow/results/1_synth.v` |
| `make place` | floorplan, macros, pins, grid, scan swap, global placement, stitching, detailed placement |
| `make cts route final` | clock tree, routing, fill, final database, DEF, netlist, SPEF and GDS |
| `make views` | hand-off views under `build/views/`: GDS, M1-to-M7 LEF abstract, Liberty at SS, TT and FF (one session a corner), netlist, SPEF and both SDCs |
| `make signoff` | everything from a clean checkout to GDS, the project's own checks, then the whole `signoff` run |
| `make eco` | the ECO stages on the filled database (not in the chain to the final files) |
| `make final-picture` | `build/flow/final.png` of the routed layout |
| `make bench` | the testbench under `signoff` |

`build/` may be a link to a cache folder. Nothing in it is committed.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, registers, resets and ordering
- [doc/arithmetic.rst](doc/arithmetic.rst), [doc/schedule.rst](doc/schedule.rst): FP32 rules and the batch schedule
- [doc/constraints.rst](doc/constraints.rst), [doc/technology.rst](doc/technology.rst): SDC and the trimmed stack
- [doc/verification.rst](doc/verification.rst), [doc/design_review.rst](doc/design_review.rst): test plan and review
- [runs/README.rst](runs/README.rst): the table of runs and their records

## Open items

`signoff/pending` is empty. Beyond the sign-off checks:

- The ECO stage (`make eco`) reads extracted misses, but its incremental
  route does not converge (1,649,378 markers after its first pass), so it is
  not in the chain to the final files, and the last misses were fixed in the
  flow instead.
- The SDC sets no `set_max_transition -clock_path`, so the project's own
  clock-slew script does not apply. `signoff`'s clock slew (60 ps at TT)
  covers the clock pins.
- This block is one flat level, so flat timing across a hierarchy does not
  apply.
