# Treviso-ADE

Treviso-ADE is the actor message dispatch engine of one cluster of a dataflow
inference accelerator. It takes operand messages on two ports, matches them
against frame headers in four banks, each with a 64x64 header memory and a
256x64 operand memory, gathers each complete frame and dispatches it to one of
eight cores over a 4x8 crossbar. A register port on its own clock gives
counters, dispatch hold, single step and backdoor access to the memories. The
block is closed flat on ASAP7 with the metal stack cut to M7, at 850 MHz.

<img src="runs/ade_layout.png" width="280" alt="Routed layout of ade, 850 MHz">
<img src="runs/ade_1g_layout.png" width="280" alt="Routed layout of ade, 1.0 GHz grade">
<img src="runs/ade_wide_layout.png" width="420" alt="Routed layout of ade, derivative W">

**Release 1.5 (derivative W).** W is revision B's block laid out anew in the
strip that the next cluster gives the engine: 214.110 um wide by 99.090 um
tall (21,216.2 um2), with the eight macros in a row along the north edge, the
messages and the core clock at the north centre, each dispatch port in its own
eighth of the south edge under its core, and the register port and scan on
the west edge. It runs at 850 MHz with revision B's RTL, bench and
constraints; its configuration is `signoff/ade_wide.toml`, its flow settings
`flow/config_wide.mk`, and its record `runs/derivative_w.rst`. Its whole
sign-off (run X4, with `--record`) gave SIGNOFF PASS with setup +155.2 ps at
SS and hold +6.7 ps at FF, and a static drop of 7.55 mV on VDD and 11.4 mV on
VSS, under its own target of release 1.1's 14.8 and 15.0 mV after three grids
(runs X1 to X3). `make signoff` on a clean checkout of commit b3aeb86,
moved to commit a8d689c while its first pair of sign-offs ran (run X6, 189 min 26 s,
`runs/make_signoff_release.txt`), rebuilt all four DEFs equal to their
release runs' byte for byte (485af0d5...f379247, 28f81769...92f6be,
3a7f5d95...1c49ee, and W's 27a90396...cf6e12), gave SIGNOFF PASS under the
release bars for release 1.1 (30 checks), revision B (31) and W (30, faults 8
of 8 and the record among them), with nothing pending, and SIGNOFF OPEN for
the grade (27 checks passed, open only its pending rows). The reset probe,
every own check of the four layouts, the grade's clock arrival, the power
groups and the three hand-offs passed. The sign-offs ran two at a time on 7
cores each. Commit a8d689c changes only the hand-off check (W's pin sides),
the hold buffer report and the tools' README against b3aeb86; later commits
change documents and run records only.


**Release 1.4** changes no layout. Shift mode is now timed in the project's
own checks and hand-off as sign-off times it: copies of the kit's sequential
libraries without the clock gates' shift condition (`make shift-libs`) give
every one of the 12,145 scan inputs a hold check at SS and FF on all three
layouts, the hand-off's constraints of both modes refer to sign-off's
registers at SS, and `make handoff` checks both and hands the copies off. The
grade's sign-off stays open on the locked bench's `reset_core` bound, whose
cause is now measured (run W1, below). `make signoff` on a clean checkout of
commit c8dcea8 (run W4, 195 min, `runs/make_signoff_release.txt`) rebuilt
all three DEFs equal to their release runs' byte for byte (485af0d5...f379247,
28f81769...92f6be, 3a7f5d95...1c49ee), gave SIGNOFF PASS under the release
bars for release 1.1 (30 checks) and revision B (31), with nothing pending,
and SIGNOFF OPEN for the grade (27 checks passed, faults 8 of 8 and the record
among them, open only its pending rows). The reset probe, every own check of
the three layouts, the grade's clock arrival, the power groups and both
hand-offs with their new checks passed. Later commits than c8dcea8 change
documents and run records only.

**Release 1.3 (1.0 GHz grade).** The grade is a new layout of revision B's
function at a `clk_core` period of 1,000 ps that drops into the 850 MHz
product's place: the same die, pins, pin order, M7 supply straps and bump grid,
and the same mean clock arrival at the port registers within 8 ps at SS and
0.3 ps at FF for `clk_core`. Its layout, figures and the changes that closed it
are in `runs/speed_grade_1g.rst`; its configuration is `signoff/ade_1g.toml`.
`make signoff` on a clean checkout of commit 5dec1c3 (run V6, 134 min,
`runs/make_signoff_release.txt`) rebuilt release 1.1's and revision B's DEFs
equal to their release runs' byte for byte, built the grade, and gave SIGNOFF
PASS under the release bars for release 1.1 (30 checks) and revision B (31),
with nothing pending, and SIGNOFF OPEN for the grade (27 checks passed, faults
8 of 8 and the record among them). The grade's figures below come from run V5
(whole sign-off with `--record`) and equal runs V6's and W4's; the grade's DEF has the
same checksum in both (3a7f5d95...1c49ee), and `make grade-check` holds it.

The grade's sign-off is not a pass. The locked bench's `reset_core` run
requires a backdoor register write, made while a backdoor command waits for
the header sweep, to be acknowledged at the register port within 65
`clk_core` cycles of the core reset. At 1.0 GHz the write is made at the core
inside the sweep (53.7 ns after the reset, the command waiting), but the
register port acknowledges it at 70.5 ns, since the core side starts no access
for 15 cycles after its reset and each access crosses the 200 MHz clock twice.
No stimulus within the interface note meets the bound (a command raised
during the reset gives 72.5 ns), so that run, and `coverage` and `mutants`,
which need every run to pass, stand as pending rows in `signoff/pending`, and
sign-off gives the grade SIGNOFF OPEN with everything else passed. The RTL and
bench are revision B's, which pass all of them at 850 MHz.

**Release 1.2 (revision B)** adds the holding register bits 19:16 of `STATUS`
and the `REVISION` register at 0x3F (interface note, Registers) as a
metal-only change of release 1.1's routed layout: every cell, its place and its
Vt are as released, and only M1 to M5 and V1 to V4 change (release commit
26f8db9, run T). `make final` rebuilds release 1.1's DEF and `make revb-eco`
revision B's, each equal to its release run's DEF byte for byte
(`make release-1.1-check`, `make revb-check`). The RTL of release 1.1 is frozen
at commit 32fbceb, and the outline with it: a die of 127.98 x 165.78 um
(21,217 um2). Figures that rest on the SRAMs' abstract, typical-only views
(timing through the memories, power and IR drop) are estimates.

Revision B changes, from release 1.1 (commit a2e0bf7):

- the RTL, bench and reference model, as patches in `eco/` that `make`
  applies to a copy in `build/revb`; `rtl/`, `tb/` and `model/` stay as
  released;
- the layout, by the patch table `eco/revb_patch.tsv`: 28 spare gates of 13
  groups, ten tapped nets wired on M1 to M5, five moved flop inputs;
- routing of the patch's 56 nets on M2 to M5 with every other wire held, so
  that M6, M7, V5 and V6 are unchanged;
- its own sign-off configuration, `signoff/ade_revb.toml`, with the same
  limits and a `[frozen]` table that starts from release 1.1's final DEF.

The grade changes, from revision B: its own constraints at 1,000 ps
(`constraints/ade_1g_*.sdc`), flow settings (`flow/config_1g.mk`), a grid with
M6 pairs at half the pitch (`flow/pdn_1g.tcl`), a flat tree for `clk_cfg` and a
buffer at each clock root (`flow/cts_1g.tcl`), and a `[frozen]` table that
holds its ports, pins, pin order and outline to release 1.1's final DEF.

## Targets and results

Figures come from runs S and T (release 1.1 and revision B), runs V5 and V6
(the grade) and run X4 (W, whole sign-off with `--record` of the layout
27a90396...cf6e12) in `runs/runs.rst`, as the last column says; W's hold
buffers and Vt shares are from the flow's reports of that layout, and its own
checks from run X5. Release 1.4 changes no layout, and run W4 (commit c8dcea8)
gave the same sign-off figures for the three earlier layouts.

| Target | Limit | Release 1.1 (850 MHz) | Revision B (850 MHz) | Grade (1.0 GHz) | W (850 MHz) | Run |
|---|---|---|---|---|---|---|
| Clock `clk_core` | 1.176 ns, grade 1.0 ns | met | met | met | met | sign-off, S, V5 and X4 |
| Clock `clk_cfg` | 5.0 ns, asynchronous | met in both modes | met in both modes | met in both modes | met in both modes | sign-off, S, V5 and X4 |
| Setup at SS, `func` | release 1.1 and W at least 150 ps, grade at least 10 ps | +156.8 ps | +156.8 ps | +26.0 ps | +155.2 ps | sign-off, S, V5 and X4 |
| Hold at FF, both modes | at least 5 ps | +7.6 ps | +7.9 ps | +8.5 ps | +6.7 ps | sign-off, S, V5 and X4 |
| Messages per cycle, workload | at least 1.98 | 2.000 | 2.000 | 2.000 | 2.000 | bench `workload` |
| Frames per cycle, workload | at least 0.495 | 0.500 | 0.500 | 0.500 | 0.500 | bench `workload` |
| Latency, last operand to first beat | at most 13 | 12 (10 for a lone last operand) | 12 | 12 | 12 | bench `latency` |
| Synthesized cells, area | at most 6,419 um2 for the grade | 37,601, 6,127 um2 | 37,912 | 37,693, 6,160 um2 (47.7% with macros) | 37,912, 6,144 um2 (48.1% with macros) | synthesis |
| SLVT, LVT, RVT share | SLVT at most 35% | 0.8%, 2.3%, 96.9% of 44,869 cells | the same cells | 0.3%, 1.7%, 97.9% of 45,252 cells | 0.7%, 2.2%, 97.1% of 44,944 cells | own check `vt-mix`, T, V5's and X4's layout |
| Hold buffers (after routing) | stated | 431 (3) | the same cells | 604 (27) | 482 (8) | `make reports` |
| Static IR drop | at most 2.5% per rail; grade 2.04% VDD, 2.08% VSS; W 14.8 mV VDD, 15.0 mV VSS | 2.11% VDD, 2.14% VSS | 2.11% VDD, 2.14% VSS | 1.68% VDD, 1.70% VSS | 1.08% VDD, 1.63% VSS (7.55, 11.4 mV) | sign-off, S, V5 and X4 (estimate) |
| Left to the chip of 17.5 mV | stated | 2.7 mV VDD, 2.5 mV VSS | the same | 5.7 mV VDD, 5.6 mV VSS | 9.9 mV VDD, 6.1 mV VSS | sign-off, O, V5 and X4 |
| Workload power (TT), energy per message | stated | 61.146 mW, 36.0 pJ | 61.146 mW | 71.695 mW, 35.8 pJ | 61.465 mW, 36.2 pJ | sign-off, S, V5 and X4 |
| Standard-cell area with spares | stated | 7,725.0 um2 | 7,725.0 um2 | 7,791.1 um2 | 7,758.7 um2 | sign-off, S, V5 and X4 |
| Signal wire | stated | 447,392 um | | 446,421 um | 476,105 um | sign-off, S, V5 and X4 |
| Mean `clk_core` arrival at port registers, SS / FF | grade within 10 / 5 ps of release 1.1 | 285.2 / 159.9 ps | unchanged tree | 293.2 / 160.2 ps | 256.4 / 140.3 ps (its own) | sign-off, V2, V5 and X4 |
| Mean `clk_cfg` arrival at port registers, SS / FF | grade within 10 / 5 ps of release 1.1 | 86.2 / 48.0 ps | unchanged tree | 90.4 / 52.2 ps | 86.4 / 47.2 ps (its own) | sign-off, V2, V5 and X4 |
| Clock skew, all registers / port registers, SS | stated | 22.5 / 10.8 ps | | 37.2 / 31.8 ps | 37.2 / 25.3 ps | sign-off, V2, V5 and X4 |
| Layers above M7 in the GDS | none | none | none | none | none | own check `gds-layers` |
| Spare cells | about 1% of standard-cell area | 74 groups, 70.1 um2, 0.95% | 28 gates in use, 712 tied and open | 74 groups, 814 cells | 74 groups, 814 cells, 0.95% | own check `spare-cells` |
| Footprint | release 1.1's ports, pins, pin order, outline | | unchanged | unchanged | its own: 214.110 x 99.090 um, pins by edge (`make wide-floorplan-targets`) | sign-off `frozen`, V5; W's floorplan targets |
| Revision B: cells added, removed, moved, resized | 0 | | 0, 0, 0, 0 |  | | sign-off `frozen`, S |
| Revision B: M6, M7, V5, V6 | unchanged | | unchanged |  | | sign-off `frozen`, `gds-compare`, T |
| Revision B: nets routed again | the patch's 56 | | 56 |  | | sign-off `frozen`, S |

## Hand-off

`make handoff` (part of `make signoff`) builds these from revision B's layout
into `build/handoff/` and checks them against it; `make handoff-1g` and `make
handoff-wide` build the same items from the grade's and W's layouts into
`build/handoff_1g/` and `build/handoff_wide/`. The integration notes
([doc/integration.rst](doc/integration.rst)) describe each item.

| Item | Files |
|---|---|
| Routed layout | `ade.gds` |
| Abstract, pins and obstructions on M1 to M7 | `ade.lef` |
| Timing views at SS and FF, each written with its corner alone | `ade_ss.lib`, `ade_ff.lib` |
| Netlist | `ade.v` |
| Parasitics for each corner | `ade_ss.spef`, `ade_ff.spef` |
| Constraints for the function and shift modes | `ade_func.sdc`, `ade_shift.sdc` |
| Sequential libraries for shift mode, at SS and FF (an input of `ade_shift.sdc`) | `shift_lib/` |
| Technology set-up (M8, M9, V7 and V8 removed from the kit) | `platform/setup_m7.tcl` |

## What is closed and what is open

| Item | State |
|---|---|
| Specification, interface note, review table | written; every review finding names its covering test or run, DR15 to DR19 for revision B, DR31 to DR34 for W |
| RTL, all units at full size, `ASM_BUFFERS` = 3 | release 1.1: passes all 12 bench runs; coverage 100% of lines, 99.5% of branches; mutants 30 of 30 and 19 of 20 caught |
| Revision B RTL, bench and model | patches in `eco/`; the patched copy passes all 12 bench runs, with the same coverage and mutant figures (run T) |
| Murphi models | pass (9.0 and 9.5 million states); each broken rule fails |
| Flow to routed GDS on M2 to M7 | no overflow, no router violations, timing met at both corners in both modes |
| Release 1.1 layout | `make final` builds it again equal to the release run's DEF (`make release-1.1-check`) |
| Revision B layout | `make revb-eco`: 28 spare gates, 56 nets routed on M2 to M5, M6, M7, V5 and V6 unchanged, no cell added, removed, moved or resized |
| Whole sign-off, release bars | SIGNOFF PASS for release 1.1 and revision B (runs T, V6, W4 and X6) and for W (run X6), with no pending row |
| Grade layout | `make grade-final`: synthesis to 1.0 ns, the released floorplan, the grade's grid and trees; `make grade-bumps-check` holds the bump file to its DEF |
| W layout | `make wide-final`: synthesis of revision B's copy to 1.176 ns, W's floorplan, grid and spare grid, the shared flow; `make wide-check` holds its DEF (27a90396...cf6e12) and `make wide-bumps-check` its bump file; `make wide-floorplan-targets` passes W's own targets and fails on a macro moved 2 um |
| W sign-off | run X4 (`--record`): SIGNOFF PASS, 29 checks, setup +155.2 ps at SS, hold +6.7 ps at FF, drop 7.55 mV VDD and 11.4 mV VSS; under the release bars, SIGNOFF PASS with 30 checks and faults 8 of 8 (run X6) |
| Grade sign-off | runs V5 and W4: every check passes but the pending `bench` and `gatesim` item `reset_core` and the `coverage` and `mutants` checks that need it (SIGNOFF OPEN); faults 8 of 8 (runs V5b and W4) |
| Project faults | 8 in `signoff/ade.toml`, the same 8 and an M6 jog in `signoff/ade_revb.toml`, and the same 8 in `signoff/ade_1g.toml` and in `signoff/ade_wide.toml` (there with W's floorplan fault, `macro_off_row`), each planted in what its configuration reads and caught |
| Own checks | scan shift through 16 chains, four-state reset (RTL, synthesis, final), SLVT share, GDS layers, clock tree at SS and FF in both modes with the slew at register clock pins, a hold check in shift on every scan input at SS and FF (12,145 of 12,145 on each layout, runs W2), spare cells on all four layouts, the layer comparison of revision B, and the grade's clock arrival against release 1.1's; W's pass in run X5 |
| Shift mode in the project's own timing | the clock tree check, the scan hold check, the stage reports and the hand-off read the shift copies of the sequential libraries (`make shift-libs`, equal to sign-off's copies) and keep the mode's constants |
| Reset probe at 1.0 GHz | `make reset-probe` (run W1): the probe's write is made inside the sweep at both clocks and its acknowledge misses the bound at 1.0 GHz with either stimulus; a fault of its own is caught at both clocks and passes with the probe taken out |
| RTL freeze and outline | frozen at commit 32fbceb; die 127.98 x 165.78 um, set in `flow/config.mk` and held by the locked limits |
| Testbench lock | the released testbench, reference model, memory and clock-gate models, revision B's bench patch, the grade's and W's limits are locked; the project's copies equal them and sign-off's lock check passes for all four configurations |
| Hand-off views | built by `make handoff` from revision B's layout and by `make handoff-1g` from the grade's, each checked against its layout; every port arc of both timing views within 1% or 0.5 ps of sign-off's timing (runs U, W3); the constraints of both modes refer to the clocks and registers of sign-off's effective constraints at SS, and the shift constraints read with the handed-off libraries time all 1,646 ports (runs W3); the grade's abstract equals revision B's in outline and signal pins; `make handoff-wide` builds and checks W's views (run X5) |

Open or estimated:

- W's floorplan departs from the plan in two places, measured in its record
  (Where the units landed): the bank queues sit between the ingress and their
  banks (banks 0 and 1 at x = 86 um, banks 2 and 3 at 115 um), not under
  their own groups, and `reg_core` sits at the west (21.8, 44.9 um), not by
  the allocator at the south centre. No unit is fenced; both met timing.
- W's port registers lie a median of 9.8 um and at most 34.9 um (Manhattan)
  from their pins, and 339 of 1,360 lie over the plan's 14 um.
- W's clock reaches the ends of the 214 um die with 37.2 ps of skew and
  25.3 ps over the port registers at SS (release 1.1: 22.5 and 10.8 ps); the
  chip balances to W's own arrival figures.
- The grade's sign-off is open on the locked bench's `reset_core` run, whose
  bound on a register acknowledge no stimulus within the interface note meets
  at 1.0 GHz; in a sweep of the period the released bench passes that run at
  1.15 ns and fails it at 1.13 ns and below (run W1, `signoff/pending`).
  `coverage` and `mutants` are therefore not measured on the grade; they are
  revision B's on the same RTL and bench. No bench patch for the grade was
  made, so none waits to be locked.
- The grade's clock root buffers were chosen from four tree trials in the
  flow's extraction; the arrival they give depends on the placement, so a
  change ahead of the tree needs the trials again (`make grade-clock-arrival`
  fails if it drifts).
- Clock gates' clock pins reach 85 ps of slew at SS in release 1.1 (the own
  clock tree check reports them; sign-off bounds 60 ps at the typical corner
  at register pins, and Liberty's limits at every pin).
- In shift mode, with `scan_en` high, the kit's clock gates pass no rising
  clock edge in OpenSTA, because their `CLK` to `GCLK` fall arc carries the
  condition `(ENA) + (!ENA * SE)`. The project's own shift timing reads copies
  of the sequential libraries without it, as sign-off does, and every one of
  the 12,145 scan inputs then has a hold check at SS and FF on all four
  layouts (runs W2, and X5 for W), against 401 (413 on the grade) with the
  kit's files on the three earlier layouts (runs W2; not run on W). A
  chip that times the block's shift mode with the kit's files loses almost
  every scan link and, with the hand-off's shift constraints, 1,622 of 1,646
  ports (integration notes, Shift mode and the sequential libraries).
- Sign-off's drc checks 45 of the die's 221 windows in a run, so no single run
  judges the whole die. Each of the 49 grid windows that hold revision B's
  patch was drawn by a clean drc run (`runs/revb_drc_windows.txt`): seeds 1 to
  20 and 25 to 32 (runs R) drew 48, and seed 47 (run R2) drew the top-row
  window at x = 98.4 to 108.3 um with the five used gates of group 72.
- Timing and IR figures of paths through the SRAMs rest on their abstract,
  typical-only views and are estimates.
- Sign-off adds the specification's macro power (3.5 and 2.5 mW) to each
  memory's own Liberty power, so the 61.1 mW of the workload and the IR drop
  count the memories twice. The drop limit is met with that margin.
- Signoff's `mutants` check leaves one survivor, mutant 101 (the reset term in
  the clear of bank 2's pass-over count in the allocator). A legal reset clears
  that count through the empty ready queue, so only an illegal one-edge reset
  can show it (design review, Mutant survivor).
- About 320 hold buffers sit on the message inputs, whose locked budget allows
  a minimum input delay of 0 ps. An earlier clock for the registers that
  capture them was not tried.
- The setup slack is 6.8 ps over the target in both releases. The scan links
  are 2.3 times as long as in release 1.0 (36,131 against 15,535 um).
- The hand-off constraints refer to sign-off's registers at SS only. At FF
  sign-off picks another register, whose clock arrives up to 3.3 ps off the SS
  register's (revision B's `clk_core`); `view_ports` bounds the port arcs
  there, and the delay values of the constraints are not compared with
  sign-off's. The 7 ps of extra clock to output in run T's views came from the
  via resistance that a database read from the DEF lacks, and is gone (runs U).
- The flow's own extraction reads hold up to 2.9 ps better than sign-off's. The
  post-route repair aims 4 ps over the flow's margin to cover it.

## Running it

The tools needed are the sign-off command `signoff`, Yosys, OpenROAD with
OpenROAD-flow-scripts, KLayout, Verilator and the four tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step. `build/` is the build folder.

| Command | What it does |
|---|---|
| `make ci` | The test command of CI: sign-off's lock, design, bench, coverage and mutants checks of release 1.1, lock, design and bench of revision B's patched copy, lock and design of the grade and its early sign-off run on its synthesized netlist, lock and design of W, the flow through placement with its checks, equivalence of the placed netlist with the RTL, the early sign-off run on the placed design, W's flow through placement with its floorplan targets and its early sign-off run, the four-state reset checks and the reset probe |
| `make final` | Release 1.1: synthesis to the routed GDS, DEF and netlist in `build/final` |
| `make revb-eco` | Revision B: the patched copy, its synthesis, and the metal-only change of `build/final` into `build/revb/final` |
| `make wide-final` | Derivative W: synthesis of revision B's copy to 1.176 ns through the routed GDS in `build/wide/final` (`make wide-TARGET` runs any flow target for W, `make wide-file FILE=PATH` any file of its folder) |
| `make wide-first-paths`, `make wide-file FILE=build/wide/flow/maps.png` | W's paths by class after the first global placement, and its density and congestion maps |
| `make handoff-wide` | W's hand-off views in `build/handoff_wide` with their checks |
| `make grade-final` | The 1.0 GHz grade: synthesis of revision B's copy to 1.0 ns through the routed GDS in `build/ade_1g/final` (`make grade-TARGET` runs any flow target for the grade) |
| `make signoff` | All four layouts and the comparison of each DEF with its release run's, the whole sign-off run of each configuration, two at a time on 7 cores each (release 1.1, revision B and W under the release bars, the grade without them while its pending rows stand), the reset probe, the own checks of each, the grade's clock arrival, the workload power by group and the hand-off views of revision B, the grade and W with their checks |
| `make signoff-record` | A whole sign-off run of each configuration that writes its figures to `runs/signoff.csv` |
| `make shift-libs`, `make scan-hold` | The shift copies of the kit's sequential libraries beside the platform, and the own check of a hold check on every scan input in shift |
| `make reset-probe` | The `reset_core` probe of backdoor writes in the simulator at 850 MHz and 1.0 GHz, with its stimulus variants, its fault and a sweep of the period |
| `make release-1.1-check`, `make revb-check`, `make grade-check`, `make wide-check` | Each layout's DEF against its release run's |
| `make revb-drc-seeds`, `make revb-drc-windows` | Sign-off's drc on revision B with other seeds, and the windows of the patch that each clean run drew |
| `make reports`, `make port-timing`, `make power-groups` | Timing and cell figures of each routed stage, hold buffers by kind, scan links by clock path, port slack from sign-off's parasitics, and workload power by group |
| `make model` | The Murphi models of the frame protocol and the bank pipeline (not in CI) |

## Documents

- [doc/specification.rst](doc/specification.rst): the design, floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, registers and ordering rules
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [doc/constraints.rst](doc/constraints.rst), [doc/power_grid.rst](doc/power_grid.rst), [doc/models.rst](doc/models.rst)
- [runs/](runs/): run records and report excerpts
