# Segura-DFE

Segura-DFE is the decision-feedback equalizer of a sixteen-channel DOCSIS 3.0 upstream receiver
(A-TDMA, QPSK to 64-QAM, 5.12 Msym/s per channel), built in IHP SG13G2 for 137 MHz at the slow
corner. Four equalizer engines (`dfe_engine`, a hardened partition placed four times) each serve
four channels, one burst slice at a time, with a 24-tap T/2 complex feedforward filter, an 8-tap
feedback filter, a slicer and sign-error LMS adaptation. The top level (`dfe_top`) buffers the
samples of every channel in eight two-port SRAMs, schedules the engines, adapts an ingress
canceller for every channel on its idle samples, and merges the soft symbols for the FEC decoder.

Release 1.1 is commit 3d236a4, whose design files are those of 934098f (`runs/release_1_1.rst`). Release 1.0
(ccf1a41) is superseded.

![Routed top level of release 1.1 (run signoff_clean_3): the four engines, the hub in the south-west and the notch in the north-east](runs/dfe_top_routed.png)

Both levels give SIGNOFF PASS with every project check passing (run `signoff_clean_3`), and the release runs of
both levels passed at 3d236a4 (`dfe_engine_release_4`, `dfe_top_release_2`), each judged by its own testbench
alone. `signoff/pending` is empty. The run was made in a fresh clone with an empty build folder, but not as a
single `make signoff` at one commit: `make signoff` at b1c5fd2 signed the engine off and failed the top on port
skew in mode `shift`, and the top alone was then rebuilt and signed off at 934098f in the same folder, with the
engine's inputs unchanged. The release record says how, and what stays open.

Releases 1.0 and 1.1 have a known fault at the full nominal load. With all four channels of an engine at
5.12 Msym/s and their bursts back to back, a channel holds up to 120 unread samples of its 94 buffer words at
some burst ends and drops samples, and with long bursts every channel holds 100 (`runs/buffer_budget_1.rst`).
The engine's gap at a change of slice is 28 idle cycles where the design specification planned 12. The
testbench's sustained workload, with bursts a few samples apart, drops nothing, and so does the same back-to-back
traffic at 87% of the nominal rate with even arrivals (at most 53 unread); no other load was measured. The other
known faults are these:

- in release 1.1's RTL the sample counters of `sample_ingest` keep their start values through a reset held
  from time 0, so the top-level testbench fails some runs from random start values; the netlist's cells clear
  on the reset's level (`runs/random_start_1.rst`);
- release 1.0 only: a register read of a burst buffer word that `rst_fe_n` interrupts can return the previous
  word read (`runs/buffer_read_reset_1.rst`). To rebuild release 1.0, check out ccf1a41 and run
  `make signoff` there (`runs/release_1_0.rst`);
- the kit's extra DRC rules were not run on release 1.1's top (they passed on release 1.0's, and on the top
  built at ebd5c88 in 8,280 s, run `drc_extra_top_4`), and five mutants
  of the top survive, none of them proved equivalent (`runs/top_mutants_2.rst`).

The head of the repository is newer than release 1.1 and not yet released. It corrects both faults of release
1.1. A clean `make signoff` of 54ecb9d, which holds every change below, gave SIGNOFF PASS at both levels with the
three rules at 0, and failed one project check: the core clock skew through the hierarchy is 0.757 ns at the
slow corner, over its 0.7 ns limit (`runs/signoff_clean_6.rst`). The changes are these:

- the sample counters clear in a reset held from power-up (63e7360), and the testbench starts `reset_fe` and
  `reset_core` from random values (ebd5c88), which fail on release 1.1's RTL;
- the engine takes the next window straight into its prefetch window, has 16 sample credits and changes banks
  once the history has shifted, so its gap is 15 idle cycles and the eight forms of `budget_worst` drop nothing
  (a3a3172; `runs/slice_gap_1.rst`, `runs/gapfix_1.rst`). The engine signs off at 50.4% utilization;
- the top's ECO stage routes other nets off a clock trunk pin's stack track, or moves the cell, where the pin
  would keep a jog below Metal4 (54ecb9d). A clean `make signoff` of ebd5c88 gave SIGNOFF PASS at both levels
  and failed only the top's clock layer rule, on two such jogs (`runs/clock_jog_1.rst`).

CI passed from a clean clone of b9fda42 in 620 s (`runs/ci_5.rst`), and from a clean clone of 9d30b82, with every
correction above, in 654 s (`runs/ci_7.rst`).

Figures come from `signoff run` unless marked as the project's own checks, and from run `signoff_clean_3`
(`runs/release_1_1.rst`). Figures of the hand-off views come from `handoff_views_4`
(`runs/handoff_views_4.rst`), on the same build.

| target | limit | engine (`dfe_engine`) | top (`dfe_top`) | state |
|---|---|---|---|---|
| core clock, slow corner, setup | 7.30 ns, slack >= 0 | 0 (scan lockup latches borrow; worst flop to flop +0.380 ns) | +0.417 ns | met |
| hold, every corner and mode | 50 ps uncertainty, slack >= 0 | +0.073 ns | +0.109 ns (fast corner, both modes) | met |
| front-end 102.4 MHz, register port 50 MHz | met | - | slack check passes every mode and corner | met |
| port budgets (samples 3.9, descriptors 4.0, symbols 2.6, registers 10 ns) | from the mean clock arrival | engine budgets 55% of the period | slack, sdc, clocks and constrained checks pass; port registers in mode `shift` within 0.255 ns of their mean (limit 1.2) | met |
| flat timing across the hierarchy (project check) | slack >= 0 | - | setup 0 (latch ends) slow, +1.826 ns fast; hold +0.221 ns slow, +0.081 ns fast; port paths left to sign-off | met |
| soft-symbol throughput | >= 81.5 Msym/s | - | 81.85 Msym/s (testbench workload) | met |
| samples at the full nominal load, bursts back to back | no drop, 94 unread words per channel | - | up to 120 unread words and 17 samples dropped on one channel (`budget_worst`, `runs/buffer_budget_1.rst`); corrected on the head of the repository, not released | not met |
| decision loop | <= 4 cycles | assertion in every run | - | met |
| burst to burst | <= 36 idle cycles | assertion in every run | longest gap at the port 41 cycles (P + 36 + 3 allowed) | met |
| cells | 38,000 planned (76,000 limit) / 43,000 planned (86,000) | 38,117 (37,028 logic) | 43,242 (41,600 logic) | met |
| die area | 1,634,877 / 15,975,266 um2 | 1,634,876 um2 | 15,975,265 um2 (the whole box; the notch is blocked) | met |
| partition utilization | 50% | 49.3% | 55.7% | met |
| static IR drop | 1.5% per level | 0.137% | 0.403% | met |
| power, typical corner, workload | no limit | 37.08 mW (engine testbench) | 194.46 mW (four engines at 37.08 mW included) | reported |
| core clock insertion through the hierarchy (project check) | <= 5.1 ns | 1.59 ns inside | 3.614 ns slow, 1.513 ns fast | met |
| core clock skew through the hierarchy (project check) | <= 0.7 ns | 0.18 ns inside | 0.426 ns slow, 0.226 ns fast | met |
| neighbouring engines (project check) | <= 40 um | - | 34.56 um (engines 0 and 1, 2 and 3) | met |
| DRC | 0 | pass (with the kit's extra rules) | pass (main rules; the kit's extra rules not run on release 1.1) | met, extra rules open at the top |
| LVS | clean | pass | pass (12 of 12) | met |
| clock layers rule (project check) | 0 | 0 | 0 | met |
| padding rule (project check) | 0 | 0 | 0 | met |
| free Metal4 tracks rule (project check) | 0 | 0 | 0 | met |
| routed floorplan targets (project check) | pass | pass | pass | met |
| scan shift, four-state (project checks) | pass | scan shift pass (8 chains of 678 flops) | both pass (8 chains of 1,790 to 1,793 top flops, 4,502 to 4,505 shift cycles; 10,520 samples, 0 unknown) | met |
| coverage | 90% lines and branches | 100%, 100% (engine testbench) | 99.22%, 98.15% | met |
| mutants | 85% and 70% | 28 of 30, 20 of 20 (the engine testbench alone) | 28 of 30, 17 of 20 (survivors 10, 26, 101, 107, 109; none proved equivalent); release run 29 of 30, 17 of 20 | met |
| engine timing model against flat timing (project check) | no optimism beyond 10 ps | the hand-off models, which the top's layout and sign-off read, at most 5.5 ps optimistic (`handoff_views_4`) | - | met |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS; release run SIGNOFF PASS (`dfe_engine_release_4`) | SIGNOFF PASS; release run SIGNOFF PASS (`dfe_top_release_2`) | met, release 1.1 |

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
