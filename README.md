# Segura-DFE

Segura-DFE is the decision-feedback equalizer of a sixteen-channel DOCSIS 3.0 upstream receiver
(A-TDMA, QPSK to 64-QAM, 5.12 Msym/s per channel), built in IHP SG13G2 for 137 MHz at the slow
corner. Four equalizer engines (`dfe_engine`, a hardened partition placed four times) each serve
four channels, one burst slice at a time, with a 24-tap T/2 complex feedforward filter, an 8-tap
feedback filter, a slicer and sign-error LMS adaptation. The top level (`dfe_top`) buffers the
samples of every channel in eight two-port SRAMs, schedules the engines, adapts an ingress
canceller for every channel on its idle samples, and merges the soft symbols for the FEC decoder.

![Routed top level: the four engines, the hub in the south-west and the notch in the north-east](runs/dfe_top_routed.png)

The design is not signed off. The engine's layout gave SIGNOFF PASS in its last whole run, and its
release run against the current limits fails only on mutants (25 of 30 caught by the top-level
testbench, 26 needed). The top was routed again at 5e17d21, which brought its clock layer rule from
14 to 0 and its setup slack from +0.002 to +0.395 ns; the groups of `signoff run` that a layout change
moves pass on it, but DRC of its merged GDS and a whole sign-off have not been run on it. Its routed
`sym_` pins stand 0.3 um inside the notch's line, which fails the project's floorplan target. The
table gives each target against the latest measured result; `signoff/pending` is empty.

Figures come from `signoff run` unless marked as the project's own checks. Engine figures are from
run `dfe_engine_signoff_3` at d465f71 (`runs/dfe_engine_signoff_3.rst`), whose layout make rebuilds
byte for byte at 5e17d21, and from its release run `dfe_engine_release_1` at 5e17d21
(`runs/dfe_engine_release_1.rst`). Top figures are from the partial run `dfe_top_checks_1` and the
project's checks on the layout built at 5e17d21 (`runs/dfe_top_closure_1.rst`); where a group was not
rerun, the figure is from the whole run `dfe_top_signoff_2` at 905cbce and says so.

| target | limit | engine (`dfe_engine`) | top (`dfe_top`) | state |
|---|---|---|---|---|
| core clock, slow corner, setup | 7.30 ns, slack >= 0 | 0 (scan lockup latches borrow; every other end meets) | +0.395 ns (worst path inside the sequencer; 0.15 ns ECO margin) | met |
| hold, every corner and mode | 50 ps uncertainty, slack >= 0 | +0.073 ns | +0.059 ns | met |
| front-end 102.4 MHz, register port 50 MHz | met | - | slack check passes every mode and corner | met |
| port budgets (samples 3.9, descriptors 4.0, symbols 2.6, registers 10 ns) | from the mean clock arrival | engine budgets 55% of the period | slack, sdc and constrained checks pass | met |
| flat timing across the hierarchy (project check) | slack >= 0 | - | setup 0 (latches), hold +0.140 ns slow, +0.061 ns fast; port paths left to sign-off | met |
| soft-symbol throughput | >= 81.5 Msym/s | - | 81.85 Msym/s (testbench workload) | met |
| decision loop | <= 4 cycles | assertion in every run | - | met |
| burst to burst | <= 36 idle cycles | assertion in every run | longest gap at the port 41 cycles (P + 36 + 3 allowed) | met |
| cells | 38,000 planned (76,000 limit) / 43,000 planned (86,000) | 38,117 (37,028 logic) | 43,096 (41,399 logic) | met |
| die area | 1,634,877 / 15,975,266 um2 | 1,634,876 um2 | 15,975,265 um2 (the whole box; the notch is blocked) | met |
| partition utilization | 50% | 49.3% | 55.4% | met |
| static IR drop | 1.5% per level | 0.11% | 0.26% (905cbce, not rerun) | met at 905cbce |
| core clock insertion through the hierarchy (project check) | <= 5.1 ns | 1.59 ns inside | 2.95 ns slow, 1.25 ns fast | met |
| core clock skew through the hierarchy (project check) | <= 0.7 ns | 0.18 ns inside | 0.445 ns slow, 0.229 ns fast | met |
| neighbouring engines (project check) | <= 40 um | - | 34.56 um (engines 0 and 1, 2 and 3) | met |
| DRC | 0 | pass (release run, without the kit's extra rules; whole run with them) | pass at 905cbce; not run on the 5e17d21 layout | top open |
| LVS | clean | pass | pass (5e17d21, checked against the engine release run's report of the rebuilt engine GDS) | met |
| clock layers rule (project check) | 0 | 0 | 0 (14 at 905cbce) | met |
| padding rule (project check) | 0 | 0 | 0 | met |
| free Metal4 tracks rule (project check) | 0 | 0 | 0 | met |
| routed floorplan targets (project check) | pass | pass | fails: 34 `sym_` pins 0.3 um inside the notch's line | top open |
| scan shift, four-state (project checks) | pass | scan shift pass | both pass (8 chains of 1,790 to 1,793 flops) | met |
| coverage | 90% lines and branches | pass with the top-level testbench alone (release run) | 99.22%, 98.15% (905cbce) | met |
| mutants | 85% and 70% | 28 of 30, 20 of 20 with the engine port testbench; 25 of 30 by the top-level testbench alone, which a release counts | 28 of 30, 16 of 20 (905cbce) | engine release open |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (whole run, d465f71); SIGNOFF FAIL at release (mutants) | whole run not repeated since 905cbce (SIGNOFF OPEN on size, now passing) | open |

RTL freeze is declared at commit 3966c46. The engine outline is 1,386.24 by 1,179.36 um (die
1.635 mm2, core 1.596 mm2); the top outline is 5,652.48 by 2,826.24 um with its north-east quarter
notched (die 15.975 mm2, core 15.832 mm2).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `common/` (package, SRAM, clock gate and synchronizer wrappers), `engine/`, `top/` |
| `model/` | bit-exact reference model (SystemVerilog package) |
| `tb/` | self-checking top-level testbench |
| `tests/` | unit tests of the units, the model's own cases, check cases (`tests/cases/`) |
| `constraints/` | SDC for each level, by clock and interface, modes `func` and `shift` |
| `flow/` | Tcl flow: a small library (`flow/lib/`) and the setup, floorplan and clock files of each level |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools (see `tools/README.rst`) |
| `scripts/` | the project's own checks (`scripts/checks/`) and generators |
| `signoff/` | sign-off configuration of each level, the locked limits and the list of open items |
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), design review, integration notes |
| `runs/` | table of runs (`runs.csv`), a record of each run that decided something, layout pictures |

## Building

You need the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts' IHP platform in `$FLOW_HOME`, the
tools listed in `tools/README.rst`, and the `signoff` command, which is the project's sign-off.

| command | what it does |
|---|---|
| `make ci` | the test command: testbench, mutants, engine flow through global placement, equivalence, early sign-off of both levels, floorplan and scan targets, check cases |
| `make synth place LEVEL=dfe_engine` | one level through placement (each stage restarts only when its inputs' content changed) |
| `make finish views LEVEL=dfe_engine` | clock tree, routing, finish and the hand-off views of a level |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` and the project's own checks |
| `tests/run_bench.sh` | every testbench run in Verilator, with its time and verdict |

Results go to `build/`, which you can point at any folder (`build` may be a link).

## Sign-off

The project needs the installed `signoff` command; only `SIGNOFF PASS` from `signoff run signoff/NAME.toml` at both levels, together with the project's own
checks (flat timing, insertion delay and skew through the hierarchy, the three manufacturability
rules, scan shift, four-state reset), signs the design off. Open items stand in `signoff/pending`.
