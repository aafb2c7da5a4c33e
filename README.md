# Elara-ADI

Elara-ADI is the line-sweep engine of an alternating-direction-implicit solver.
It takes the coefficients of batches of tridiagonal systems (16 lines of up to
32 points a batch), solves every line by the Thomas algorithm in FP32, and
sends the solutions to the NoC router transposed, one point per cycle at
800 MHz. It is a flat block on ASAP7 with the metal stack trimmed to M1 to M7:
about 50,000 placed cells, four line-buffer and eight corner-turn SRAM macros.

![routed layout](runs/final.png)

*Routed layout of release 1.1 (run [release_1.1](runs/release_1.1.rst)),
drawn from its GDS by `flow/route_image.py`: signal routing on M3 to M7 in
blue, macros green, M6 straps purple, M7 straps red.*

**Status: release 1.1 is signed off; the repaired RTL of this commit is not
yet.** This commit's RTL carries the repair of three faults in the flush
handshake and the two resets ([runs/function_repair.rst](runs/function_repair.rst);
`doc/design_review.rst`, FR-1 to FR-6), the one RTL change since the freeze
([runs/rtl_freeze.rst](runs/rtl_freeze.rst)). Its testbench, coverage and
mutant checks pass, but its layout has not been built through sign-off:
the first build of it stopped in the ECO stage, which now routes the whole
die again when its incremental route stops on DRT-1231 and repairs slew on
the extracted wires. `signoff/pending` lists what stays open until that
layout is recorded.

**Release 1.1** is the last signed-off release: the clock tree and hold
repair of [runs/clock_tree_trials.rst](runs/clock_tree_trials.rst), built in
one empty build folder at 8 threads (its ECO stage run from a later commit
that changed only that stage) and closed through the ECO round, with
`SIGNOFF PASS` in both modes at SS, TT and FF and nothing pending, recorded
and then passed with `signoff run --release` on the same build
([runs/release_1.1.rst](runs/release_1.1.rst); [doc/releases.rst](doc/releases.rst)
gives its commit and checksums). Its RTL has the three faults, and
[doc/releases.rst](doc/releases.rst) (Known faults) says what software and
the chip can do about each. Against 1.0 it needs 2,208 hold-repair cells in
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
| core clock | 800 MHz (1.25 ns) at SS with OCV | setup +40.0 ps at SS, +145.8 at TT, +204.2 at FF | [release_1.1](runs/release_1.1.rst) |
| hold inside the block | at least +10 ps at every corner, both modes | +26.5 / +20.6 / +13.0 ps at SS / TT / FF | release_1.1 |
| setup margin at SS | at least +20 ps | +40.0 ps | release_1.1 |
| setup / hold uncertainty | 35 / 8 ps | in the SDC, `sdc` passes | release_1.1 |
| port budgets | ingress 560 ps, router 810 ps, APB 4 ns | in the SDC, `sdc` passes; port registers within 20.8 ps of the mean | release_1.1 |
| throughput | 1 point per cycle | 1.0000 (bench `workload`), and at B = 8 and 16 (`scripts/batch_lines.py`) | release_1.1 |
| placed cells | about 50,000 | 53,204 placed instances, 7,417.6 um2 of cells, utilization 52.5% | release_1.1 |
| outline | about 1.6:1 | die 203.850 x 127.440 um (25,979 um2), 1.600 | release_1.1 |
| SLVT share | at most 32% | 17.6% (`scripts/slvt_share.py`) | release_1.1 |
| grid on M6 / M7 tracks | at most 30% | 10.8% / 10.0% (`scripts/check_layers.py`) | release_1.1 |
| nothing above M7 | no shape, pin or via | none in the GDS and DEF | release_1.1 |
| static IR drop | at most 3% per rail | 0.92% (6.41 mV), estimate | release_1.1 |
| power | (reported) | 96.30 mW at TT on the workload, 78.67 mW of it in the macros, estimate | release_1.1 |
| DRC, LVS, routing | clean | pass | release_1.1 |
| clock slew | at most 60 ps at TT | 46.7 ps | release_1.1 |
| clock skew, latency | (1.1 goal: skew at most 35 ps) | 43.7 ps skew, 312.6 ps mean latency at SS | release_1.1 |
| hold-repair cells | (1.1 goal: at most 2,600) | 2,208 (`scripts/hold_cells.py`) | release_1.1 |
| scan | 16 chains, shift through every chain | 7,273 flops shifted on the final netlist (`scripts/scan_shift.py`) | release_1.1 |
| hand-off views | GDS, LEF, Liberty, SDC | each passes its own check (`make views-check`); a top reading the late and early models reads every port figure within 0.003 ps; the committed ones equal the built ones (`rebuilt`) | release_1.1 |
| sign-off, both modes | SIGNOFF PASS | SIGNOFF PASS, 31 passed with `--release` | release_1.1 |
| coverage | 90% lines and branches | 99.5% lines, 99.3% branches | release_1.1 |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20; the survivor proved equal ([doc/verification.rst](doc/verification.rst)) | release_1.1 |

## What is closed and what is open

Closed: release 1.1's sign-off and release run at the pinned thread
counts; stages rebuilt by content; at least 10 ps of hold inside the block
at every corner; the ECO stage in the chain, each route attempt in an
OpenROAD session of its own; the hand-off views, each with its own check;
the ECO stage's own checks, each seen to fail on a bad input
(`tests/eco/run.sh`); the componentwise accuracy check; equivalence proofs
for the four mutant survivors, the forward stage gate reset at every stage
of the pipe (`make equiv`); on this commit's repaired RTL, the testbench,
coverage (99.49% of lines, 99.29% of branches) and mutants (29 of 30, 20 of
20 in control).

Open:

- The layout of the repaired RTL is not signed off. `signoff/pending`
  holds `rebuilt` and `record`, since the committed views and
  `runs/signoff.csv` are release 1.1's, and any other check that its first
  whole build fails will join them.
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
- The ECO stage's incremental route stops on DRT-1231 on pins of nets it
  was not given: on both 1.1 builds at `u_forward.r0_tag[4]` `SI`, and on
  the first build of the repaired RTL in four attempts in a row, each on
  other pins. Since then one stopped attempt is followed by a route of the
  whole die from its guides (about 30 minutes at 8 threads), which changes
  every wire after the repair: on that build FF hold went from the
  repair's 13 ps to 10.4 ps.
- Global route left one net over its slew limit on the first build of the
  repaired RTL (`_15315_`, 326 ps against 320 ps at SS, extracted). The
  functional ECO round now repairs slew and capacitance on the extracted
  wires, and did so, but its whole-die route then moved the 57 loads of
  one placement buffer's net (`net3779`) over the limit, 15 of them by 0.2
  to 6.9 ps, so sign-off's electrical check is expected to fail on that
  layout. A slew repair after every ECO route and a fanout limit for the
  nets that placement buffers are the next changes
  ([runs/function_repair.rst](runs/function_repair.rst)).
- The `core_clk` skew (43.7 ps) misses the 35 ps goal: the tree is balanced
  on placement estimates, and routing moved the domain means by 15 to
  41 ps unevenly. The power (96.30 mW) misses the 96.1 mW goal by 0.2 mW.
- The timing models of release 1.1 are fitted at the hand-off SDC's drive
  and load, and their check values do not move with the input slew. The
  model writer now gives checks, clock-to-output and input-to-output arcs
  as tables over the clock's and the data's transition, judged by
  `scripts/check_liberty.py` at half and twice each input's transition: on
  the release 1.1 final files every figure lies within 0.005 ps optimistic
  and 5.9 ps pessimistic at SS, TT and FF, where the 1.1 models read up to
  21.2 ps optimistic (`views/README.rst`, `doc/integration.rst`). The
  committed views are still release 1.1's, until a layout of the repaired
  RTL is recorded.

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
