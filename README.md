# Segura-DFE

Segura-DFE is the decision-feedback equalizer of a sixteen-channel DOCSIS 3.0 upstream receiver
(A-TDMA, QPSK to 64-QAM, 5.12 Msym/s per channel), built in IHP SG13G2 for 137 MHz at the slow
corner. Four equalizer engines (`dfe_engine`, a hardened partition placed four times) each serve
four channels, one burst slice at a time, with a 24-tap T/2 complex feedforward filter, an 8-tap
feedback filter, a slicer and sign-error LMS adaptation. The top level (`dfe_top`) buffers the
samples of every channel in eight two-port SRAMs, schedules the engines, adapts an ingress
canceller for every channel on its idle samples, and merges the soft symbols for the FEC decoder.

Release 1.2 is commit 2ddcac9, whose design files are those of 6a19662 (`runs/release_1_2.rst`). Releases 1.1
(3d236a4) and 1.0 (ccf1a41) are superseded.

![Routed top level of release 1.2 (run signoff_clean_7): the four engines, the hub in the south-west and the notch in the north-east](runs/dfe_top_routed.png)

Both levels give SIGNOFF PASS with every project check passing, from one `make signoff THREADS=8
SIGNOFF_FLAGS=--record` in a fresh clone of 6a19662 with an empty build folder (run `signoff_clean_7`, 6,873 s),
and the release runs of both levels passed at 2ddcac9 (`dfe_engine_release_5`, `dfe_top_release_3`), each judged by its own testbench alone. The kit's extra DRC rules passed on
the top's GDS (`drc_extra_top_5`). At release 1.2 `signoff/pending` was empty. The release record lists what stays open.

Release 1.2 corrects the known faults of release 1.1:

- samples dropped at the full nominal load: with all four channels of an engine at 5.12 Msym/s and their
  bursts back to back, releases 1.0 and 1.1 let a channel hold up to 120 unread samples of its 94 buffer words
  and drop some (`runs/buffer_budget_1.rst`). The engine now takes the next window straight into its prefetch
  window, has 16 sample credits and changes banks once the history has shifted, so its gap at a change of
  slice is 15 idle cycles where it was 28, and the eight forms of the testbench run `budget_worst` hold at most
  71 of 94 words (`runs/slice_gap_1.rst`, `runs/gapfix_1.rst`; engine 0 only, at 4 lanes);
- in release 1.1's RTL the sample counters of `sample_ingest` kept their start values through a reset held from
  time 0 (`runs/random_start_1.rst`); they now clear, and the testbench starts `reset_fe` and `reset_core` from
  random values.

It also adds two layout changes: the top's ECO stage routes other nets off a clock trunk pin's stack track, or
moves the cell, where the pin would keep a jog below Metal4 (`runs/clock_jog_1.rst`), and the top's clock stage
delays each engine's clock pin to the top's own registers' mean arrival, which brought the core clock skew
through the hierarchy from 0.757 ns (a clean build of 54ecb9d, `runs/signoff_clean_6.rst`) to 0.587 ns
(`runs/clock_balance_1.rst`). Release 1.0 had a further fault, corrected in 1.1: a register read of a burst buffer
word that `rst_fe_n` interrupts could return the previous word read (`runs/buffer_read_reset_1.rst`). To rebuild
an earlier release, check out its commit and run `make signoff` there (`runs/release_1_0.rst`,
`runs/release_1_1.rst`).

Open in release 1.2, with figures and causes in the release record: the core clock skew through the hierarchy
is 0.113 ns inside its limit, set by the top's own tree from its SRAM clock pins to the merge FIFO's gated
registers; the top's hold slack at sign-off, +0.059 ns into a burst buffer SRAM, is below the 0.10 ns that the
flow aims at, because sign-off's extraction makes the `clk_fe` branches slower than the flow's does; the
full-load fix was run on one engine at 4 lanes only, and the gap at a change of slice is 15 idle cycles against
the plan's 12; three mutants of the top (26, 102, 108) and two of the engine (3, 29) survive, none proved
equivalent; DRC density is not checked, and the SRAMs are black boxes to DRC and LVS.

CI passed from a clean clone of 4984c70, which holds release 1.2 and its records, in 606 s (`runs/ci_8.rst`).

## After release 1.2: not signed off

The main branch has moved on from release 1.2 and is **not signed off**; release 1.2 stays the current
release. The flow now places spare cells for metal-only fixes in both levels (46 groups, 414 cells in each
engine; 123 groups, 1,107 cells in the top), times vias with the kit's resistance in every stage, repairs hold
on the extracted routed wires of both levels to a margin derived from the measured spread
(`runs/timing_spread_1.rst`, `runs/timing_spread_2.rst`), sizes slow clock trunk drivers on the global routes,
stacks the last jogging clock pins in the ECO stage, and ends each engine scan chain beside its scan output.
The testbench gained `budget_sixteen`, the full nominal load on all sixteen channels, which drops nothing in
eight forms and both simulators (`runs/load16_1.rst`). The equivalence checker proved engine mutant 3 equal to
the design (sign-off still counts it); 29 of the engine and 26, 102 and 108 of the top stay surviving, with
their reasoning (`runs/engine_mutants_1.rst`, `runs/top_mutants_3.rst`).

Two clean builds of that flow ran, before the scan chain change. The first, at be08366
(`runs/signoff_clean_8.rst`), missed setup at the top's `scan_out[2]` by 0.417 ns in mode `func`: the engine's
chains ended far from its scan outputs. The second, at e556745 with those ports budgeted at 40% of their
period (`runs/signoff_clean_9.rst`), passed every check of both levels and every project check but sign-off's
constraint check, which takes at least 4 ns outside for such ports, so the 4.0 ns budget is back. A trial top
on engines whose chains end at the south edge then passed sign-off's slack and constraint checks with
`scan_out[2]` at +1.084 ns (`runs/scan_ends_1.rst`), and `signoff/pending` is empty again, but no clean run of
that commit was made. The hand-off check of e556745's build found the engine's timing models up to 16.9 ps
optimistic on hold at the engine's outputs at the slow and typical corners, beyond the 10 ps the check allows
(`runs/handoff_views_6.rst`). Its outlines are release 1.2's, but 184 of the top's 250 signal pins moved along their edges, by up to 399
um. The kit's extra DRC rules passed on e556745's top GDS (`runs/drc_extra_top_6.rst`). CI passed from a clean clone of a41e9e4 in 569 s (`runs/ci_9.rst`). Figures of the
clean build of e556745, which are not signed off:

| target | limit | engine | top | run |
|---|---|---|---|---|
| setup, slow corner | slack >= 0 | 0 (latches borrow); +0.327 ns flop to flop | +0.263 ns (scan ports at 40% of their period) | `signoff_clean_9` |
| hold, every corner and mode | slack >= 0; 0.08 ns aimed | +0.124 ns | +0.140 ns | `signoff_clean_9` |
| flat timing hold, slow and fast (project check) | slack >= 0 | - | +0.355, +0.134 ns | `signoff_clean_9` |
| core clock insertion, slow and fast (project check) | <= 5.1 ns | - | 2.900, 1.293 ns | `signoff_clean_9` |
| core clock skew, slow and fast (project check) | <= 0.7 ns; 0.5 ns aimed | - | 0.442, 0.253 ns | `signoff_clean_9` |
| three manufacturability rules | 0 | 0 | 0 | `signoff_clean_9` |
| utilization | 50% | 51.14% (spares 0.29 points) | 55.74% | `signoff_clean_9` |
| power, typical corner | no limit | 38.49 mW | 198.42 mW | `signoff_clean_9` |
| top setup at `scan_out[2]`, scan ports at 4.0 ns in `func` | slack >= 0 | - | -0.417 ns (chains ending north); +1.084 ns (chains ending south, trial top) | `signoff_clean_8`, `scan_ends_1` |

## Release 1.2: targets and results

Figures come from `signoff run` unless marked as the project's own checks, and from run `signoff_clean_7`
(`runs/release_1_2.rst`). Figures of the hand-off views come from `handoff_views_5` (`runs/handoff_views_5.rst`), on the same build.

| target | limit | engine (`dfe_engine`) | top (`dfe_top`) | state |
|---|---|---|---|---|
| core clock, slow corner, setup | 7.30 ns, slack >= 0 | 0 (scan lockup latches borrow; worst flop to flop +0.376 ns, `signoff_clean_6`, same engine layout) | +0.157 ns | met |
| hold, every corner and mode | 50 ps uncertainty, slack >= 0 | +0.072 ns | +0.059 ns (fast corner, both modes) | met |
| front-end 102.4 MHz, register port 50 MHz | met | - | slack check passes every mode and corner | met |
| port budgets (samples 3.9, descriptors 4.0, symbols 2.6, registers 10 ns) | from the mean clock arrival | engine budgets 55% of the period | slack, sdc, clocks and constrained checks pass; port registers in mode `shift` within 0.296 ns of their mean (limit 1.2) | met |
| flat timing across the hierarchy (project check) | slack >= 0 | - | setup 0 (latch ends) slow, +1.795 ns fast; hold +0.194 ns slow, +0.059 ns fast; port paths left to sign-off | met |
| soft-symbol throughput | >= 81.5 Msym/s | - | 81.92 Msym/s of symbol periods that arrived and were passed within 10 us (testbench workload, whose bursts carry at most 78.3 Msym/s of soft symbols) | met |
| samples at the full nominal load, bursts back to back | no drop, 94 unread words per channel | - | at most 71 unread words, no drop (`budget_worst`, eight forms, engine 0 at 4 lanes, RTL; `runs/gapfix_1.rst`) | met |
| decision loop | <= 4 cycles | assertion in every run | - | met |
| burst to burst | <= 36 idle cycles | assertion in every run | assertion in every run (at most P + 36 + 3 cycles between an engine's symbols at the port) | met |
| cells | 38,000 planned (76,000 limit) / 43,000 planned (86,000) | 38,925 (37,645 logic) | 43,088 (41,429 logic) | met |
| die area | 1,634,877 / 15,975,266 um2 | 1,634,876 um2 | 15,975,265 um2 (the whole box; the notch is blocked) | met |
| partition utilization | 50% | 50.4% | 55.6% | met |
| static IR drop | 1.5% per level | 0.131% | 0.418% | met |
| power, typical corner, workload | no limit | 38.41 mW (engine testbench) | 198.25 mW (four engines at 38.41 mW included) | reported |
| core clock insertion through the hierarchy (project check) | <= 5.1 ns | 1.55 ns inside | 3.651 ns slow, 1.538 ns fast | met |
| core clock skew through the hierarchy (project check) | <= 0.7 ns | 0.18 ns inside | 0.587 ns slow, 0.233 ns fast | met |
| neighbouring engines (project check) | <= 40 um | - | 34.56 um (engines 0 and 1, 2 and 3) | met |
| DRC | 0 | pass (with the kit's extra rules) | pass (main rules in sign-off; the kit's extra rules, 862, in `drc_extra_top_5`) | met |
| LVS | clean | pass | pass (12 of 12) | met |
| clock layers rule (project check) | 0 | 0 | 0 | met |
| padding rule (project check) | 0 | 0 | 0 | met |
| free Metal4 tracks rule (project check) | 0 | 0 | 0 | met |
| routed floorplan targets (project check) | pass | pass | pass | met |
| scan shift, four-state (project checks) | pass | scan shift pass (8 chains of 698 or 699 flops) | both pass (8 chains of 1,790 to 1,793 top flops, 4,582 to 4,589 shift cycles; 10,520 samples, 0 unknown) | met |
| coverage | 90% lines and branches | 100%, 100% (engine testbench) | 98.88%, 97.64% | met |
| mutants | 85% and 70% | 28 of 30, 20 of 20 (the engine testbench alone) | 29 of 30, 18 of 20 (survivors 26, 102, 108; none proved equivalent) | met |
| engine timing model against flat timing (project check) | no optimism beyond 10 ps | the hand-off models, which the top's layout and sign-off read, at most 7.3 ps optimistic (`handoff_views_5`) | - | met |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS; release run SIGNOFF PASS (`dfe_engine_release_5`) | SIGNOFF PASS; release run SIGNOFF PASS (`dfe_top_release_3`) | met, release 1.2 |

RTL freeze is declared at commit 3966c46. The engine outline is 1,386.24 by 1,179.36 um (die
1.635 mm2, core 1.596 mm2); the top outline is 5,652.48 by 2,826.24 um with its north-east quarter
notched (die 15.975 mm2, core 15.832 mm2).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `common/` (package, SRAM, clock gate and synchronizer wrappers), `engine/`, `top/` |
| `model/` | bit-exact reference model (SystemVerilog package) |
| `tb/` | self-checking testbenches: the top-level testbench and the engine testbench (`tb/engine/`) |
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
| `make finish views LEVEL=dfe_engine` | clock tree, routing, finish and the hand-off views of a level (the top needs the engine's timing models first: `make signoff-level LEVEL=dfe_engine handoff-models`) |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` and the project's own checks; the engine is signed off and its timing models written before the top is synthesized |
| `make drc-extra LEVEL=dfe_top` | the kit's extra DRC rules on the top's GDS, which its whole run leaves out |
| `make handoff handoff-check` | every hand-off view of both levels in `build/handoff/` with a manifest, and the view checks (see `doc/integration.rst`); needs the engine's whole sign-off run first |
| `tests/run_bench.sh` | every run of the top-level testbench in Verilator, with its time and verdict (the engine testbench runs in `make ci`) |

Results go to `build/`, which you can point at any folder (`build` may be a link).

## Sign-off

The project needs the installed `signoff` command; only `SIGNOFF PASS` from `signoff run signoff/NAME.toml` at both levels, together with the project's own
checks (flat timing, insertion delay and skew through the hierarchy, the three manufacturability
rules, scan shift, four-state reset), signs the design off. Open items stand in `signoff/pending`.
The top's configuration leaves the kit's extra DRC rules out of its whole run, as a release does, and
`make drc-extra LEVEL=dfe_top` runs them on the same GDS.
