# Elara-ADI

Elara-ADI is the line-sweep engine of an alternating-direction-implicit solver.
It takes the coefficients of batches of tridiagonal systems (16 lines of up to
32 points a batch), solves every line by the Thomas algorithm in FP32, and
sends the solutions to the NoC router transposed, one point per cycle at
800 MHz. It is a flat block on ASAP7 with the metal stack trimmed to M1 to M7:
about 50,000 placed cells, four line-buffer and eight corner-turn SRAM macros.

![routed layout](runs/final.png)

*Routed layout of the repaired RTL (run [function_repair](runs/function_repair.rst)),
drawn from its GDS by `flow/route_image.py`: signal routing on M3 to M7 in
blue, macros green, M6 straps purple, M7 straps red.*

**Status: release 1.2, the repaired RTL with its layout, is signed off.**
The RTL carries the repair of three faults in the flush handshake and the
two resets ([runs/function_repair.rst](runs/function_repair.rst);
`doc/design_review.rst`, FR-1 to FR-6), the one RTL change since the
freeze ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)). Its layout was built
at 8 threads and closed through the ECO stage, which now routes the whole
die again in a round that repairs and swaps the Vt of any driver left over
a slew limit. `signoff run signoff/elara_adi.toml -j 8 --record` gave
`SIGNOFF PASS` in both modes at SS, TT and FF, 30 checks passed, with
nothing pending, and `--release` then passed on the same build
([runs/release_1.2.rst](runs/release_1.2.rst); [doc/releases.rst](doc/releases.rst)
gives its commit, `ad7573c`, and checksums; the commits after it add test
cases of the ECO checks and records only). The hand-off views and `runs/signoff.csv`
are that build's. Against release 1.1 it reads setup +36.7 ps at SS in
place of +40.0 ps and the same +13.0 ps of hold at FF, with 2,914
hold-repair cells in place of 2,208 (712 of them from the functional ECO
round), and its clock arrives 5.1 to 11.1 ps earlier at the hand-off SDCs'
reference registers, so a top balanced to 1.1 balances again to these
figures ([views/README.rst](views/README.rst)).

**Release 1.1**, the release before, is the clock tree and hold
repair of [runs/clock_tree_trials.rst](runs/clock_tree_trials.rst), built in
one empty build folder at 8 threads (its ECO stage run from a later commit
that changed only that stage) and closed through the ECO round, with
`SIGNOFF PASS` in both modes at SS, TT and FF and nothing pending, recorded
and then passed with `signoff run --release` on the same build
([runs/release_1.1.rst](runs/release_1.1.rst); [doc/releases.rst](doc/releases.rst)
gives its commit and checksums). Its RTL has the three faults that 1.2
repairs, and [doc/releases.rst](doc/releases.rst) (Known faults) says what
software and the chip can do about each. Against 1.0 it needs 2,208 hold-repair cells in
place of 3,941, has 1,378 fewer placed cells, reads setup +40.0 ps at SS in
place of +33.9 ps and a `core_clk` skew of 43.7 ps in place of 52.3 ps. Its
clock arrives 3.5 to 7.9 ps earlier at the hand-off SDCs' reference
registers, so a top balanced to 1.0 balances again to 1.1's figures
([views/README.rst](views/README.rst)).

Since 1.1 the flow also places spare groups in the base layers for a later
metal-only change ([doc/plan.rst](doc/plan.rst), Spare cells, held by
`scripts/check_spares.py` in CI and in `make signoff`), compares the flow's
parasitic estimates with the extraction
([runs/estimates_1.1.rst](runs/estimates_1.1.rst)), and writes timing models
that follow the input transition. The first build with spares
([runs/build_1.2_first.rst](runs/build_1.2_first.rst), on the RTL before the
repair) passed every sign-off check of the layout with 1,910 spare cells in
44 groups (213.8 um2) beside 53,250 placed cells of the function; it was
not recorded or released, and the spares are not part of the "about 50,000"
figure below.

Four goals of release 1.1 beyond the specification are listed with their
best figures in [runs/release_1.1.rst](runs/release_1.1.rst). One is met:
hold-repair cells at most 2,600 (2,208). Three are missed: the main flow
still needs the ECO round (best 11.2 ps of hold at FF against the 12 ps
trigger, on the build of [runs/build_1.1_hop_margin.rst](runs/build_1.1_hop_margin.rst);
the released layout read 2.6 ps), the skew is 43.7 ps against 35 ps, and
the power is 96.30 mW against 96.1 mW (3.9% less outside the macros, not 5%).

Earlier releases: **1.0** (commit d2e55df, [runs/release_1.0.rst](runs/release_1.0.rst))
and **1.0.1** (commit cd5c97d, the 1.0 layout with late and early timing
models, [runs/release_1.0.1.rst](runs/release_1.0.1.rst)). A release is
rebuilt from its own commit in an empty build folder by `make signoff
SIGNOFF_FLAGS=--release`, as [doc/releases.rst](doc/releases.rst) describes:
release 1.0 from a fresh clone of d2e55df, which
[runs/release_reproduction.rst](runs/release_reproduction.rst) records
(DEF and netlist equal byte for byte, 3 hours 34 minutes). Power, IR drop
and every SRAM path rest on the macros' abstract, typical-only models, so
those figures are estimates.

## Targets and results

Each figure comes from the run named in the last column. Figures on paths
that start or end at an SRAM, power and IR drop rest on the macros' abstract,
typical-only models and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 800 MHz (1.25 ns) at SS with OCV | setup +36.7 ps at SS, +146.0 at TT, +206.9 at FF | [function_repair](runs/function_repair.rst) |
| hold inside the block | at least +10 ps at every corner, both modes | +33.6 / +23.3 / +13.0 ps at SS / TT / FF | function_repair |
| setup margin at SS | at least +20 ps | +36.7 ps | function_repair |
| setup / hold uncertainty | 35 / 8 ps | in the SDC, `sdc` passes | function_repair |
| port budgets | ingress 560 ps, router 810 ps, APB 4 ns | in the SDC, `sdc` passes; port registers within 21.2 ps of the mean | function_repair |
| throughput | 1 point per cycle | 1.0000 (bench `workload`), and at B = 8 and 16 (`scripts/batch_lines.py`) | function_repair |
| placed cells | about 50,000 | 55,662 standard cells, 1,822 of them spares, so 53,840 of the function; 7,641.6 um2 of cells, utilization 53.4% | function_repair |
| outline | about 1.6:1 | die 203.850 x 127.440 um (25,979 um2), 1.600 | function_repair |
| SLVT share | at most 32% | 16.3% (`scripts/slvt_share.py`) | function_repair |
| grid on M6 / M7 tracks | at most 30% | 10.8% / 10.0% (`scripts/check_layers.py`) | function_repair |
| nothing above M7 | no shape, pin or via | none in the GDS and DEF | function_repair |
| static IR drop | at most 3% per rail | 0.92% (6.41 mV), estimate | function_repair |
| power | (reported) | 96.33 mW at TT on the workload, 78.67 mW of it in the macros, estimate | function_repair |
| DRC, LVS, routing | clean | pass | function_repair |
| clock slew | at most 60 ps at TT | 46.4 ps | function_repair |
| clock latency | (reported) | 303.3 ps mean latency of the `core_clk` port registers at SS (this sign-off version reports no skew figure; release 1.1: 43.7 ps) | function_repair |
| hold-repair cells | (1.1 goal: at most 2,600) | 2,914 (`scripts/hold_cells.py`): 2,202 HB4xp67 from the main flow, 712 BUFx2 from the functional ECO round | function_repair |
| scan | 16 chains, shift through every chain | 7,276 flops shifted on the final netlist (`scripts/scan_shift.py`) | function_repair |
| hand-off views | GDS, LEF, Liberty, SDC | each passes its own check (`make views-check`); the late and early models read every figure within +0.007 ps optimistic and 5.2 ps pessimistic; the committed ones equal the built ones (`rebuilt`) | function_repair |
| sign-off, both modes | SIGNOFF PASS | SIGNOFF PASS, 30 passed with `--record`, 31 with `--release` | [release_1.2](runs/release_1.2.rst) |
| coverage | 90% lines and branches | 99.5% lines, 99.3% branches | function_repair |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20; the survivor proved equal ([doc/verification.rst](doc/verification.rst)) | function_repair |

## What is closed and what is open

Closed: the repaired RTL's layout, signed off in both modes with nothing
pending (`--record`) and released as 1.2 (`--release`); release 1.1's sign-off and release run at the pinned
thread counts; stages rebuilt by content; at least 10 ps of hold inside the
block at every corner; the ECO stage in the chain, its route in an OpenROAD
session of its own; the hand-off views, each with its own check; the ECO
stage's own checks, each seen to fail on a bad input (`tests/eco/run.sh`);
the componentwise accuracy check; equivalence proofs for the four mutant
survivors, the forward stage gate reset at every stage of the pipe (`make
equiv`); on the repaired RTL, the testbench, coverage (99.49% of lines,
99.29% of branches) and mutants (29 of 30, 20 of 20 in control).

Open:

- The main flow does not clear the ECO stage's triggers: hold at the SRAM
  inputs and at the chain hops between clock domains loses up to 27.0 and
  18.9 ps from the global-route estimate to the extracted wires
  ([runs/build_1.1_hop_margin.rst](runs/build_1.1_hop_margin.rst)). The
  guides are longer than the routed wires and the platform's layer RC is
  high, so data paths read slow ([runs/estimates_1.1.rst](runs/estimates_1.1.rst)).
  Wire RC fitted to the 1.1 extraction (`flow/estimate_rc.tcl`) cuts, on
  the first 1.2 build, a layout it was not fitted to, the largest listed
  loss from 26.6 to 8.9 ps and the tree's per-domain clock error from 41.8
  to 8.8 ps, against goals of 5 and 3 ps
  ([runs/estimates_1.2_first.rst](runs/estimates_1.2_first.rst)). The flow
  does not use it: one length ratio for every net leaves long nets fast and
  short ones slow, so a trial needed more setup margin and 2,653 hold cells
  (`doc/design_review.rst`, ER-1 to ER-10). The first 1.2 build, on the
  platform's values, read 11.7 ps of hold at FF against the ECO stage's 12 ps
  trigger; every build so far needed the functional ECO round.
- OpenROAD's detailed router cannot route this layout incrementally: given
  the routed database unchanged in a new session, it stops on DRT-1231 in
  its first pass (`spare_g24_flop_2/SI`), and destroying the named nets'
  wires only moves the stop. A round of the ECO stage that repairs
  therefore routes the whole die again from its guides (about 20 minutes
  at 8 threads), which moves every wire after the repair: on the signed-off
  build FF hold went from the repair's 16 ps to 13.0 ps, and the two
  earlier whole-die routes lost 2.6 and 1.4 ps. The stage repairs hold to
  16 ps to cover that, which cost 712 hold buffers, plain BUFx2 where the
  earlier stages use HB delay cells.
- A route can leave a net over its slew limit that global route's 10%
  margin had covered (`_15315_` after the main route, `net3779` after a
  whole-die ECO route, both on earlier runs of this RTL). The ECO stage now
  repairs slew with the same margin on the extracted wires and swaps the Vt
  of any driver still over a limit after its route; on the signed-off
  build no pin was over (worst 303.3 ps against 320 ps at SS).
- Release 1.1's `core_clk` skew (43.7 ps) missed its 35 ps goal: the tree
  is balanced on placement estimates, and routing moved the domain means by
  15 to 41 ps unevenly. Its power (96.30 mW) missed the 96.1 mW goal by
  0.2 mW. The sign-off version of the repaired RTL's run reports no skew
  figure, so the skew of the signed-off layout is not known.
- The timing models of release 1.1 are fitted at the hand-off SDC's drive
  and load, and their check values do not move with the input slew. The
  model writer now gives checks, clock-to-output and input-to-output arcs
  as tables over the clock's and the data's transition, judged by
  `scripts/check_liberty.py` at half and twice each input's transition: on
  the release 1.1 final files every figure lies within 0.005 ps optimistic
  and 5.9 ps pessimistic at SS, TT and FF, where the 1.1 models read up to
  21.2 ps optimistic (`views/README.rst`, `doc/integration.rst`). The
  committed views are now the repaired RTL's, from this writer: on that
  layout's final files every figure lies within 0.007 ps optimistic and
  5.2 ps pessimistic. A top that still reads release 1.1's views carries
  their error.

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
ECO stage's checks (`tests/eco/run.sh`, 15 cases), the GDS digest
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
