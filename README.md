# Treviso-ADE

Treviso-ADE is the actor message dispatch engine of one cluster of a dataflow
inference accelerator. It takes operand messages on two ports, matches them
against frame headers in four banks, each with a 64x64 header memory and a
256x64 operand memory, gathers each complete frame and dispatches it to one of
eight cores over a 4x8 crossbar. A register port on its own clock gives
counters, dispatch hold, single step and backdoor access to the memories. The
block is closed flat on ASAP7 with the metal stack cut to M7, at 850 MHz.

<img src="runs/ade_layout.png" width="280" alt="Routed layout of ade">

**Release 1.0.** `make signoff` from a clean checkout of commit f72b699
rebuilt the block and gave SIGNOFF PASS under the release bars (every fault of
the project planted and caught, nothing pending), and the project's own checks
and the hand-off view checks pass (run I, `runs/make_signoff_release.txt`).
The RTL is frozen at commit 32fbceb, and the outline with it: a die of
127.98 x 165.78 um (21,217 um2). Figures that rest on the SRAMs' abstract,
typical-only views (timing through the memories, power and IR drop) are
estimates.

## Targets and results

Figures come from run I in `runs/runs.rst`, the `make signoff` above, run as the last column says.

| Target | Limit | Result | Run |
|---|---|---|---|
| Clock `clk_core` | 1.176 ns | setup slack +166 ps at SS, hold slack +7.6 ps at FF, both modes | sign-off |
| Clock `clk_cfg` | 5.0 ns, asynchronous | met in both modes | sign-off |
| Messages per cycle, workload | at least 1.98 | 2.000 | bench `workload` |
| Frames per cycle, workload | at least 0.495 | 0.500 | bench `workload` |
| Latency, last operand to first beat, counted as in the interface note | at most 13 | 12 for four operands two per cycle, 10 for a lone last operand | bench `latency` |
| Size at first synthesis | about 48,000 planned | 37,609 instances (see the specification, Size) | synthesis |
| SLVT share | at most 35% | 2.5% of 46,792 cells | own check `vt-mix` |
| Starting utilization | 48% | 48% at the floorplan, 57% routed with taps | placed-design checks |
| Static IR drop | at most 2.5% per rail | 2.11% VDD, 2.14% VSS (estimate: macro power from abstract models) | sign-off |
| Layers above M7 in the GDS | none | none | own check `gds-layers` |

## Hand-off

`make handoff` (part of `make signoff`) builds these from the final layout into
`build/handoff/` and checks them against it. The integration notes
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
| Specification, interface note, review table | written; every review finding names its covering test or run |
| RTL, all units at full size, `ASM_BUFFERS` = 3 | passes all 12 bench runs; coverage 100% of lines, 99.5% of branches; mutants 30 of 30 and 19 of 20 caught |
| Murphi models | pass (9.0 and 9.5 million states); each broken rule fails |
| Flow to routed GDS on M2 to M7 | no overflow, no router violations, timing met at both corners in both modes |
| Post-route repair | `flow/eco.tcl` in `make final`: 67 hold buffers on the routed layout, hold at FF from +1.7 to +7.6 ps (`runs/post_route_repair.rst`) |
| Whole sign-off, release bars | SIGNOFF PASS under the release bars: 30 checks pass (faults 8 of 8, record 18 of 18), 4 not applicable; the pending list is empty |
| Project faults | 8 listed in `signoff/ade.toml` (4 bench, 4 own checks), each planted by sign-off and caught |
| Own checks | scan shift through 16 chains, four-state reset (RTL, synthesis, final), SLVT share, GDS layers, clock tree (20 ps skew, 299 ps mean insertion at SS): all pass |
| RTL freeze and outline | frozen at commit 32fbceb; die 127.98 x 165.78 um, set in `flow/config.mk` and held by the locked limits |
| Hand-off views | built by `make handoff` from the repaired layout and checked against it |

Open or estimated:

- Timing and IR figures of paths through the SRAMs rest on their abstract,
  typical-only views and are estimates.
- Sign-off adds the specification's macro power (3.5 and 2.5 mW) to each
  memory's own Liberty power, so the 61.2 mW of the workload and the IR drop
  count the memories twice. The drop limit is met with that margin.
- Signoff's `mutants` check leaves one survivor, mutant 101 (the reset term in
  the clear of bank 2's pass-over count in the allocator). A legal reset clears
  that count through the empty ready queue, so only an illegal one-edge reset
  can show it (design review, Mutant survivor).
- 2,362 of the 3,446 hold buffers sit on scan links between flops on different
  clock leaves (`runs/post_route_repair.rst`). They are left for the area and
  power work after this release.
- The flow's own extraction reads hold up to 2.9 ps better than sign-off's. The
  post-route repair aims 4 ps over the flow's margin to cover it.

## Running it

The tools needed are the sign-off command `signoff`, Yosys, OpenROAD with
OpenROAD-flow-scripts, KLayout, Verilator and the four tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step. `build/` is the build folder.

| Command | What it does |
|---|---|
| `make ci` | The test command of CI: sign-off's lock, design, bench, coverage and mutants checks, the flow through placement with its checks, equivalence of the placed netlist with the RTL, the early sign-off run on the placed design, and the four-state reset checks |
| `make final` | Synthesis to the routed GDS, DEF and netlist in `build/final` |
| `make signoff` | The whole flow, the whole sign-off run under the release bars, the project's own checks and the hand-off views |
| `make signoff-record` | A whole sign-off run that writes its figures to `runs/signoff.csv` |
| `make reports`, `make port-timing` | Timing and cell figures of each routed stage, hold buffers by kind, and port slack from sign-off's parasitics |
| `make model` | The Murphi models of the frame protocol and the bank pipeline (not in CI) |

## Documents

- [doc/specification.rst](doc/specification.rst): the design, floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, registers and ordering rules
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [doc/constraints.rst](doc/constraints.rst), [doc/power_grid.rst](doc/power_grid.rst), [doc/models.rst](doc/models.rst)
- [runs/](runs/): run records and report excerpts
