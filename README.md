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

**Status: not signed off at the pinned thread counts.** The RTL is frozen
([runs/rtl_freeze.rst](runs/rtl_freeze.rst)). The third routed layout passed
a whole sign-off run in both modes ([runs/signoff_third.rst](runs/signoff_third.rst)),
and again after the ECO stage repaired its hold ([runs/be_eco.rst](runs/be_eco.rst)),
but it was not built by the committed flow at the pinned thread counts. The
first clean build from an empty build folder ([runs/signoff_clean.rst](runs/signoff_clean.rst))
met hold at every corner and failed routing, DRC and LVS through a fault of
the ECO stage of its commit, which is now mended. Release 1.0 waits for a
clean build that passes. Power, IR drop and every SRAM path rest on the
macros' abstract, typical-only models, so those figures are estimates.

## Targets and results

Each figure comes from the run named in the last column. Figures on paths
that start or end at an SRAM, power and IR drop rest on the macros' abstract,
typical-only models and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 800 MHz (1.25 ns) at SS with OCV | setup +11.2 ps at SS (target +20), +139.3 at TT, +200.9 at FF | [signoff_clean](runs/signoff_clean.rst), first build |
| hold inside the block | at least +10 ps at every corner, both modes | +22.7 / +21.4 / +11.0 ps at SS / TT / FF | signoff_clean, first build |
| setup / hold uncertainty | 35 / 8 ps | in the SDC, `sdc` passes | signoff_clean, first build |
| port budgets | ingress 560 ps, router 810 ps, APB 4 ns | in the SDC, `sdc` passes; port registers within 21.2 ps of the mean | signoff_clean, first build |
| throughput | 1 point per cycle | 1.0000 (bench `workload`), and at B = 8 and 16 (`scripts/batch_lines.py`) | signoff_clean, first build |
| placed cells | about 50,000 | 54,562 placed instances in sign-off's count, 7,550 um2 of cells | signoff_clean, first build |
| outline | about 1.6:1 | die 203.850 x 127.440 um (25,979 um2), 1.600 | signoff_clean, first build |
| SLVT share | at most 32% | 17.3% (`scripts/slvt_share.py`) | signoff_clean, first build |
| grid on M6 / M7 tracks | at most 30% | 10.8% / 10.0% (`scripts/check_layers.py`) | signoff_third |
| static IR drop | at most 3% per rail | 0.92% (6.41 mV), estimate | signoff_clean, first build |
| power | (reported) | 97.0 mW at TT on the workload, estimate | signoff_clean, first build |
| DRC, LVS, routing | clean | fail on the first clean build (9 shapes missing from the GDS, 15,350 V1 enclosure markers), from the ECO stage's extraction; pass on the third layout | signoff_clean, signoff_third |
| clock slew | at most 60 ps at TT | 46.4 ps | signoff_clean, first build |
| scan | 16 chains, shift through every chain | passes on the final netlist (`scripts/scan_shift.py`) | signoff_clean, first build |
| coverage | 90% lines and branches | pass | signoff_clean, first build |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20; the survivors proved equal or argued ([doc/verification.rst](doc/verification.rst)) | signoff_third |

## What is closed and what is open

Closed: every stage rebuilds by content; the hold margin of at least 10 ps
at every corner; the ECO stage, which repaired and routed the third layout
to a passing sign-off run; the hand-off views, each with its own check
(`make views-check`); the componentwise accuracy check; proofs for three of
the four mutant survivors.

Open:

- Sign-off of the clean build at the pinned thread counts, and with it the
  figures of the table above and release 1.0. Setup at SS on the first
  clean build was +11.2 ps against the 20 ps target, and the ECO round that
  repairs it had not yet routed clean on that build.
- The ECO stage's incremental route is not quick: it runs the router's
  whole-die passes (63 minutes on four threads on the third layout), and it
  has stopped on DRT-1231 at SE pins of untouched flops. A route started
  again in the same session after a failed one is not to be trusted.
- The timing models carry no OCV on their check values and only the late
  delay in their tables, so a top that times the block from them must add
  margin (`views/README.rst`).
- The forward stage gate-reset mutant is proved for stages 7 and 8 only.
- `signoff/pending` is empty: the failing checks above belong to a build,
  not to a committed state that sign-off has judged.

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
