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

**Status: signed off.** The RTL is frozen ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)).
A clean checkout built with the committed flow at 8 threads, through the ECO
round that repaired its last setup and hold, passed a whole sign-off run in
both modes at SS, TT and FF (`SIGNOFF PASS`, nothing pending), recorded from
commit 42ae050 ([runs/signoff_clean.rst](runs/signoff_clean.rst)). **Release
1.0** is that layout: `signoff run --release` passed on it (31 passed,
nothing pending, [runs/release_1.0.rst](runs/release_1.0.rst)), and its
release commit is d2e55df ([doc/releases.rst](doc/releases.rst) lists every
release with its commits and checksums). A fresh clone of d2e55df with an
empty build folder
rebuilt the same layout (DEF and netlist equal byte for byte, the views
equal to the committed ones) and passed `make signoff
SIGNOFF_FLAGS=--release` in 3 hours 34 minutes with the same figures
([runs/release_reproduction.rst](runs/release_reproduction.rst)).
**Release 1.0.1** (commit cd5c97d) keeps that layout and replaces the timing
models with a late and an early model a corner, fitted to the block's own
timing, so that a top reading them with the hand-off SDC is never more than
0.004 ps off any port figure. A fresh clone of cd5c97d with an empty build
folder passed `make signoff SIGNOFF_FLAGS=--release` in 3 hours 29 minutes
with the same DEF and netlist as 1.0, byte for byte
([runs/release_1.0.1.rst](runs/release_1.0.1.rst)). Power, IR drop and every
SRAM path rest on the macros' abstract, typical-only models, so those
figures are estimates.

The flow after cd5c97d is the clock tree work of release 1.1 and is not
signed off. Its trials are in
[runs/clock_tree_trials.rst](runs/clock_tree_trials.rst), and its first
full build from an empty folder ([runs/build_1.1_first.rst](runs/build_1.1_first.rst))
was routed clean but stopped in the ECO round's incremental route (1,652
router markers after a DRT-1231 retry), so it has no sign-off. On its
extracted wires it needed 2,189 hold cells against 1.0's 3,921, read setup
+41.0 ps at SS against 11.2 ps, and missed the ECO round's hold trigger at
FF (+2.6 ps, 11 chain hops under 12 ps). A release is rebuilt from its own commit, as
[doc/releases.rst](doc/releases.rst) describes: release 1.0 from a fresh
clone of d2e55df with an empty build folder by `make signoff
SIGNOFF_FLAGS=--release`, as [runs/release_reproduction.rst](runs/release_reproduction.rst)
records.

## Targets and results

Each figure comes from the run named in the last column. Figures on paths
that start or end at an SRAM, power and IR drop rest on the macros' abstract,
typical-only models and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 800 MHz (1.25 ns) at SS with OCV | setup +33.9 ps at SS, +148.9 at TT, +209.1 at FF | [signoff_clean](runs/signoff_clean.rst) |
| hold inside the block | at least +10 ps at every corner, both modes | +23.6 / +22.2 / +12.4 ps at SS / TT / FF | signoff_clean |
| setup margin at SS | at least +20 ps | +33.9 ps | signoff_clean |
| setup / hold uncertainty | 35 / 8 ps | in the SDC, `sdc` passes | signoff_clean |
| port budgets | ingress 560 ps, router 810 ps, APB 4 ns | in the SDC, `sdc` passes; port registers within 21.1 ps of the mean | signoff_clean |
| throughput | 1 point per cycle | 1.0000 (bench `workload`), and at B = 8 and 16 (`scripts/batch_lines.py`) | signoff_clean |
| placed cells | about 50,000 | 54,582 placed instances, 7,551.6 um2 of cells, utilization 53.1% | signoff_clean |
| outline | about 1.6:1 | die 203.850 x 127.440 um (25,979 um2), 1.600 | signoff_clean |
| SLVT share | at most 32% | 17.3% (`scripts/slvt_share.py`) | signoff_clean |
| grid on M6 / M7 tracks | at most 30% | 10.8% / 10.0% (`scripts/check_layers.py`) | signoff_clean |
| nothing above M7 | no shape, pin or via | none in the GDS and DEF | signoff_clean |
| static IR drop | at most 3% per rail | 0.92% (6.41 mV), estimate | signoff_clean |
| power | (reported) | 97.01 mW at TT on the workload, 78.67 mW of it in the macros, estimate | signoff_clean |
| DRC, LVS, routing | clean | pass | signoff_clean |
| clock slew | at most 60 ps at TT | 46.4 ps | signoff_clean |
| scan | 16 chains, shift through every chain | 7,273 flops shifted on the final netlist (`scripts/scan_shift.py`) | signoff_clean |
| hand-off views | GDS, LEF, Liberty, SDC | each passes its own check (`make views-check`); a top reading the late and early models reads every port figure within 0.004 ps; the committed ones equal the built ones (`rebuilt`) | [release_1.0.1](runs/release_1.0.1.rst) |
| sign-off, both modes | SIGNOFF PASS | SIGNOFF PASS, 30 passed | signoff_clean |
| coverage | 90% lines and branches | 99.5% lines, 99.3% branches | signoff_clean |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20; the survivor proved equal ([doc/verification.rst](doc/verification.rst)) | signoff_clean |

## What is closed and what is open

Closed: the clean build's sign-off at the pinned thread counts; stages
rebuilt by content; at least 10 ps of hold inside the block at every
corner; the ECO stage in the chain; the hand-off views, each with its own
check; the ECO stage's own checks, each seen to fail on a bad input
(`tests/eco/run.sh`); the componentwise accuracy check; equivalence proofs
for the four mutant survivors, the forward stage gate reset at every stage
of the pipe (`make equiv`).

Open:

- The ECO stage's incremental route is not quick: it runs the router's
  whole-die passes (32.6 minutes on 8 threads for 253 nets on the clean
  build). DRT-1231 at SE pins of untouched flops stopped three earlier
  routes, and its cause is not understood. On the first 1.1 build it
  stopped at an SI pin, and the round's second route in the same session
  stalled with 1,652 markers, while the same database routed clean in a new
  session ([runs/build_1.1_first.rst](runs/build_1.1_first.rst)).
- Release 1.1 (the clock tree, hold cells, skew and power goals) is not
  done: the 1.1 flow has not been signed off.
- The timing models are fitted at the hand-off SDC's drive and load; away
  from them they follow the raw model's load tables and their check values
  do not move with the input slew (`views/README.rst`).

Estimates: power, IR drop and every path that starts or ends at an SRAM.

## Tools

The project needs the installed EDA tools: Yosys (with `read_slang`),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Icarus Verilog,
SymbiYosys with ABC and Yices (the equivalence proofs), KLayout's Python module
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
stamps, layout picture, flow-log check, the model's accuracy check, the
ECO stage's checks (`tests/eco/run.sh`, 12 cases), the GDS digest
(`tests/gds/run.sh`), the four-state reset check, the BATCH_LINES workload script, and the flow through stitched global
placement with `scripts/check_floorplan.py` and `signoff run --early` on the
result.

## Building

Every OpenROAD stage and the sign-off run use 8 threads (`NUM_CORES`). A
stage runs again only when the content of one of its inputs changes (its
scripts, the SDC, the platform, the database before it, its command or the
tool's version), so a new checkout over a kept build folder reruns nothing.

| command | result |
|---|---|
| `make platform` | `build/platform/asap7_m7`, the ASAP7 platform trimmed to M1 to M7 (`tech/make_platform.py`) |
| `make synth` | ORFS synthesis, `build/flow/results/1_synth.v` |
| `make place` | scan swap, floorplan, macros, pins, grid, global placement, stitching, detailed placement |
| `make cts route` | clock tree, shift repair, global and detailed routing, fill |
| `make eco` | the ECO rounds on the filled database (functional, then shift), also in the chain to the final files |
| `make final` | final database, DEF, netlist, SPEF, GDS and timing reports |
| `make views` | hand-off views under `build/views/`: GDS, M1-to-M7 LEF abstract, Liberty at SS, TT and FF (one session a corner), netlist, SPEF and an SDC a mode and corner that reads alone |
| `make views-check` | each hand-off SDC read back alone, the abstract and the timing models checked |
| `make final-picture` | `build/flow/final.png` of the routed layout |
| `make signoff` | everything from a clean checkout to GDS and the views, the project's own checks, then the whole `signoff` run (`SIGNOFF_FLAGS=--release` for the release) |
| `make equiv` | the equivalence proofs of the mutants that no test can catch (about 30 minutes with four proofs at a time; make runs eight) |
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
- [doc/releases.rst](doc/releases.rst): releases, their commits, verdicts and checksums
- [runs/README.rst](runs/README.rst): the table of runs and their records
