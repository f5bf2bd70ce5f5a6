# Treviso-ADE

Treviso-ADE is the actor message dispatch engine of one cluster of a dataflow
inference accelerator. It takes operand messages on two ports, matches them
against frame headers in four banks, each with a 64x64 header memory and a
256x64 operand memory, gathers each complete frame and dispatches it to one of
eight cores over a 4x8 crossbar. A register port on its own clock gives
counters, dispatch hold, single step and backdoor access to the memories. The
block is closed flat on ASAP7 with the metal stack cut to M7, at 850 MHz.

<img src="runs/ade_layout.png" width="280" alt="Routed layout of ade">

**Release 1.1.** `make signoff` from a clean checkout of commit a2e0bf7 rebuilt the
block and gave SIGNOFF PASS under the release bars (every fault of the project
planted and caught, nothing pending), and the project's own checks and the
hand-off view checks pass (run P, `runs/make_signoff_release.txt`). The RTL is
frozen at commit 32fbceb, and the outline with it: a die of 127.98 x 165.78 um
(21,217 um2). Figures that rest on the SRAMs' abstract, typical-only views
(timing through the memories, power and IR drop) are estimates.

Release 1.1 is a new layout of the same RTL, outline, pins and port budgets as
release 1.0 (commit f72b699). It changes:

- the scan chains, stitched again along the clock tree, so that 94% of the
  links join flops of one leaf buffer (28% before);
- the header memories' clock, taken about 64 ps ahead of their registers;
- hold repair from the tree on, which mends only the ends under the margin;
- setup repair, aimed at 60 ps on estimated wires and 162 ps on the routed
  ones, towards the 150 ps target at SS;
- leakage recovery after the post-route repair, which moves data cells to a
  higher Vt where slack allows;
- 74 groups of spare gates for metal-only changes.

| Figure | Release 1.0 (run H) | Release 1.1 (run O) |
|---|---|---|
| Hold buffers: scan links, SRAM inputs, function paths, mixed | 2,362, 430, 649, 5 (3,446) | 18, 0, 413, 0 (431) |
| Standard-cell area without spares | 7,881.6 um2 | 7,654.9 um2 (7,725.0 with the spares' 70.1 um2) |
| Workload power (TT) | 61.153 mW | 61.146 mW |
| Standard-cell leakage at SS 100 C, same workload | 0.238 mW | 0.172 mW |
| Setup at SS, hold at FF (both modes) | +166.1 ps, +7.6 ps | +156.8 ps, +7.6 ps |
| SLVT share | 2.5% | 0.8% |

The record is `runs/area_power_recovery.rst` (hold buffers by kind, Vt mix,
power by group and the worst paths). The hold buffer counts come from
`make reports` and the power by group from `make power-groups`, both on the
layout of runs N and O, which is the same DEF as run P's.

## Targets and results

Figures come from run O in `runs/runs.rst` (`make signoff-record` on a clean
checkout of commit eaac227), whose DEF run P rebuilt byte for byte, and from
run P, the `make signoff` above, as the last column says.

| Target | Limit | Result | Run |
|---|---|---|---|
| Clock `clk_core` | 1.176 ns | setup slack +156.8 ps at SS, hold slack +7.6 ps at FF, both modes | sign-off, run O |
| Clock `clk_cfg` | 5.0 ns, asynchronous | met in both modes | sign-off, run O |
| Setup margin at SS | at least 150 ps | +156.8 ps | sign-off, run O |
| Hold margin at FF | at least 5 ps, both modes | +7.6 ps | sign-off, run O |
| Messages per cycle, workload | at least 1.98 | 2.000 | bench `workload` |
| Frames per cycle, workload | at least 0.495 | 0.500 | bench `workload` |
| Latency, last operand to first beat, counted as in the interface note | at most 13 | 12 for four operands two per cycle, 10 for a lone last operand | bench `latency` |
| Size at first synthesis | about 48,000 planned | 37,601 cells (see the specification, Size) | synthesis |
| SLVT share | at most 35% | 0.8% of 44,869 cells | own check `vt-mix`, run P |
| Starting utilization | 48% | 48% at the floorplan | placed-design checks |
| Static IR drop | at most 2.5% per rail | 2.11% VDD, 2.14% VSS (estimate: macro power from abstract models) | sign-off, run O |
| Layers above M7 in the GDS | none | none | own check `gds-layers`, run P |
| Spare cells | about 1% of standard-cell area | 74 groups, 70.1 um2, 0.95% | own check `spare-cells`, run P |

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
| Post-route repair | `flow/eco.tcl` in `make final`: rounds of hold, setup and limit repair on the routed wires, then the leakage step (`runs/post_route_repair.rst`, `runs/area_power_recovery.rst`) |
| Scan chains along the clock tree | 18 scan-link hold buffers, against 2,362 in release 1.0 |
| Spare cells | 74 groups placed and checked by `make spare-cells` |
| Whole sign-off, release bars | SIGNOFF PASS under the release bars (run P); the pending list is empty |
| Project faults | 8 listed in `signoff/ade.toml` (4 bench, 4 own checks), each planted by sign-off and caught |
| Own checks | scan shift through 16 chains, four-state reset (RTL, synthesis, final), SLVT share, GDS layers, clock tree, spare cells: all pass (run P) |
| RTL freeze and outline | frozen at commit 32fbceb; die 127.98 x 165.78 um, set in `flow/config.mk` and held by the locked limits |
| Testbench lock | the released testbench, reference model, memory and clock-gate models are locked; the project's copies equal them and sign-off's lock check passes |
| Hand-off views | built by `make handoff` from the repaired layout and checked against it |

Open or estimated:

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
- The workload power is 0.007 mW under release 1.0's and the setup slack 6.8 ps
  over the target, both narrow. The scan links are 2.3 times as long as in
  release 1.0 (36,131 against 15,535 um), which costs 0.024 mW of register
  switching.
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
| `make signoff` | The whole flow, the whole sign-off run under the release bars, the project's own checks, the workload power by group and the hand-off views |
| `make signoff-record` | A whole sign-off run that writes its figures to `runs/signoff.csv` |
| `make reports`, `make port-timing`, `make power-groups` | Timing and cell figures of each routed stage, hold buffers by kind, scan links by clock path, port slack from sign-off's parasitics, and workload power by group |
| `make model` | The Murphi models of the frame protocol and the bank pipeline (not in CI) |

## Documents

- [doc/specification.rst](doc/specification.rst): the design, floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, registers and ordering rules
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [doc/constraints.rst](doc/constraints.rst), [doc/power_grid.rst](doc/power_grid.rst), [doc/models.rst](doc/models.rst)
- [runs/](runs/): run records and report excerpts
