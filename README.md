# Treviso-ADE

Treviso-ADE is the actor message dispatch engine of one cluster of a dataflow
inference accelerator. It takes operand messages on two ports, matches them
against frame headers in four banks, each with a 64x64 header memory and a
256x64 operand memory, gathers each complete frame and dispatches it to one of
eight cores over a 4x8 crossbar. A register port on its own clock gives
counters, dispatch hold, single step and backdoor access to the memories. The
block is closed flat on ASAP7 with the metal stack cut to M7, at 850 MHz.

<img src="runs/ade_layout.png" width="280" alt="Routed layout of ade">

**Release 1.2 (revision B).** Revision B adds the holding register bits 19:16
of `STATUS` and the `REVISION` register at 0x3F (interface note, Registers). It
is a metal-only change of release 1.1's routed layout: every cell, its place and
its Vt are as released, and only M1 to M5 and V1 to V4 change. `make signoff`
from a clean checkout of commit 26f8db9 rebuilt release 1.1's layout,
equal to the release run's DEF byte for byte, made revision B on it, and gave
SIGNOFF PASS for both configurations under the release bars: 30 checks for
release 1.1 and 31 for revision B, every fault of the project planted and
caught, nothing pending and the record compared. The own checks of both layouts
and the hand-off checks pass (run T, 70 min, `runs/make_signoff_release.txt`).
The RTL of release 1.1 is frozen at commit 32fbceb,
and the outline with it: a die of 127.98 x 165.78 um (21,217 um2). Figures
that rest on the SRAMs' abstract, typical-only views (timing through the
memories, power and IR drop) are estimates.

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

Release 1.1 was a new layout of the release 1.0 RTL (commit f72b699): scan
chains along the clock tree, the header memories clocked early, setup repair
towards the 150 ps target, leakage recovery and 74 groups of spare gates
(`runs/area_power_recovery.rst`).

## Targets and results

Figures come from run S in `runs/runs.rst` (`make signoff-record` on a clean
checkout of commit 6ba8de5, both configurations) and from run T, the
`make signoff` above, as the last column says. The records are
`runs/revision_b_eco.rst` and `runs/area_power_recovery.rst`.

| Target | Limit | Release 1.1 | Revision B | Run |
|---|---|---|---|---|
| Clock `clk_core` | 1.176 ns | met | met | sign-off, run S |
| Clock `clk_cfg` | 5.0 ns, asynchronous | met in both modes | met in both modes | sign-off, run S |
| Setup margin at SS | at least 150 ps | +156.8 ps | +156.8 ps | sign-off, run S |
| Hold margin at FF | at least 5 ps, both modes | +7.6 ps | +7.9 ps | sign-off, run S |
| Messages per cycle, workload | at least 1.98 | 2.000 | 2.000 | bench `workload` |
| Frames per cycle, workload | at least 0.495 | 0.500 | 0.500 | bench `workload` |
| Latency, last operand to first beat, counted as in the interface note | at most 13 | 12 (10 for a lone last operand) | 12 | bench `latency` |
| Size at first synthesis | about 48,000 planned | 37,601 cells (see the specification, Size) | 37,912 cells | synthesis |
| SLVT share | at most 35% | 0.8% of 44,869 cells | the same cells | own check `vt-mix`, run T |
| Static IR drop | at most 2.5% per rail | 2.11% VDD, 2.14% VSS | 2.11% VDD, 2.14% VSS | sign-off, run S (estimate: macro power from abstract models) |
| Workload power (TT) | stated | 61.146 mW | 61.146 mW | sign-off, run S |
| Standard-cell area with spares | unchanged in revision B | 7,725.0 um2 | 7,725.0 um2 | sign-off, run S |
| Layers above M7 in the GDS | none | none | none | own check `gds-layers`, run T |
| Spare cells | about 1% of standard-cell area | 74 groups, 70.1 um2, 0.95% | 28 gates of 13 groups in use, the other 712 tied and open | own check `spare-cells`, run T |
| Revision B: cells added, removed, moved, resized | 0 | | 0, 0, 0, 0 | sign-off `frozen`, run S |
| Revision B: M6, M7, V5, V6 | unchanged | | unchanged | sign-off `frozen`, own check `gds-compare`, run T |
| Revision B: nets routed again | the patch's 56 | | 56 | sign-off `frozen`, run S |

## Hand-off

`make handoff` (part of `make signoff`) builds these from revision B's layout
into `build/handoff/` and checks them against it. The integration notes
([doc/integration.rst](doc/integration.rst)) describe each item.

| Item | Files |
|---|---|
| Routed layout | `ade.gds` |
| Abstract, pins and obstructions on M1 to M7 | `ade.lef` |
| Timing views at SS and FF, each written with its corner alone | `ade_ss.lib`, `ade_ff.lib` |
| Netlist | `ade.v` |
| Parasitics for each corner | `ade_ss.spef`, `ade_ff.spef` |
| Constraints for the function and shift modes | `ade_func.sdc`, `ade_shift.sdc` |
| Technology set-up (M8, M9, V7 and V8 removed from the kit) | `platform/setup_m7.tcl` |

## What is closed and what is open

| Item | State |
|---|---|
| Specification, interface note, review table | written; every review finding names its covering test or run, DR15 to DR19 for revision B |
| RTL, all units at full size, `ASM_BUFFERS` = 3 | release 1.1: passes all 12 bench runs; coverage 100% of lines, 99.5% of branches; mutants 30 of 30 and 19 of 20 caught |
| Revision B RTL, bench and model | patches in `eco/`; the patched copy passes all 12 bench runs, with the same coverage and mutant figures (run T) |
| Murphi models | pass (9.0 and 9.5 million states); each broken rule fails |
| Flow to routed GDS on M2 to M7 | no overflow, no router violations, timing met at both corners in both modes |
| Release 1.1 layout | `make final` builds it again equal to the release run's DEF (`make release-1.1-check`) |
| Revision B layout | `make revb-eco`: 28 spare gates, 56 nets routed on M2 to M5, M6, M7, V5 and V6 unchanged, no cell added, removed, moved or resized |
| Whole sign-off, release bars | SIGNOFF PASS for both configurations (run T); both pending lists are empty |
| Project faults | 8 in `signoff/ade.toml`, and the same 8 and an M6 jog in `signoff/ade_revb.toml`, each planted in what its configuration reads and caught |
| Own checks | scan shift through 16 chains, four-state reset (RTL, synthesis, final), SLVT share, GDS layers, clock tree, spare cells on both layouts, and the layer comparison of revision B: all pass (run T) |
| RTL freeze and outline | frozen at commit 32fbceb; die 127.98 x 165.78 um, set in `flow/config.mk` and held by the locked limits |
| Testbench lock | the released testbench, reference model, memory and clock-gate models are locked; the project's copies equal them and sign-off's lock check passes for both configurations |
| Hand-off views | built by `make handoff` from revision B's layout and checked against it; every port arc of both timing views within 1% or 0.5 ps of sign-off's timing (runs U) |

Open or estimated:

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
- The hand-off constraints of shift mode refer their port delays to other
  registers than sign-off's shift timing does (integration notes, Check of the
  views). Those of function mode refer to sign-off's. The 7 ps of extra clock
  to output in run T's views came from the via resistance that a database read
  from the DEF lacks, and is gone (runs U).
- The flow's own extraction reads hold up to 2.9 ps better than sign-off's. The
  post-route repair aims 4 ps over the flow's margin to cover it.

## Running it

The tools needed are the sign-off command `signoff`, Yosys, OpenROAD with
OpenROAD-flow-scripts, KLayout, Verilator and the four tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step. `build/` is the build folder.

| Command | What it does |
|---|---|
| `make ci` | The test command of CI: sign-off's lock, design, bench, coverage and mutants checks of release 1.1, lock, design and bench of revision B's patched copy, the flow through placement with its checks, equivalence of the placed netlist with the RTL, the early sign-off run on the placed design, and the four-state reset checks |
| `make final` | Release 1.1: synthesis to the routed GDS, DEF and netlist in `build/final` |
| `make revb-eco` | Revision B: the patched copy, its synthesis, and the metal-only change of `build/final` into `build/revb/final` |
| `make signoff` | Both layouts, the whole sign-off run of each configuration under the release bars, the own checks of each, the workload power by group and the hand-off views of revision B |
| `make signoff-record` | A whole sign-off run of each configuration that writes its figures to `runs/signoff.csv` |
| `make revb-drc-seeds`, `make revb-drc-windows` | Sign-off's drc on revision B with other seeds, and the windows of the patch that each clean run drew |
| `make reports`, `make port-timing`, `make power-groups` | Timing and cell figures of each routed stage, hold buffers by kind, scan links by clock path, port slack from sign-off's parasitics, and workload power by group |
| `make model` | The Murphi models of the frame protocol and the bank pipeline (not in CI) |

## Documents

- [doc/specification.rst](doc/specification.rst): the design, floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, registers and ordering rules
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [doc/constraints.rst](doc/constraints.rst), [doc/power_grid.rst](doc/power_grid.rst), [doc/models.rst](doc/models.rst)
- [runs/](runs/): run records and report excerpts
