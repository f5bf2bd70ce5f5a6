# Treviso-ADE

Treviso-ADE is the actor message dispatch engine of one cluster of a dataflow
inference accelerator. It takes operand messages on two ports, matches them
against frame headers in four banks, each with a 64x64 header memory and a
256x64 operand memory, gathers each complete frame and dispatches it to one of
eight cores over a 4x8 crossbar. A register port on its own clock gives
counters, dispatch hold, single step and backdoor access to the memories. The
block is closed flat on ASAP7 with the metal stack cut to M7, at 850 MHz.

The product is revision B, laid out from its RTL with release 1.1's flow. The
1.0 GHz grade drops into its place, and derivative W fills the next cluster's
214 um strip. Derivative M, revision B's block with each bank's operand memory
in two 256x32 macros, is a drop-in for the product. Every configuration is fed
from one array of bumps on M7 at a 30 um pitch shared by both rails, 12 bumps a
rail on the product's die. The [release history](doc/releases.rst) tells each
release with its commit and clean-checkout run. Release 1.7 (commit 023a4cb,
run Z7) is the latest; the commits after it change documents, run records and
two comments of M's flow settings, after which `make mem-check` rebuilt M's DEF
equal to run Z5's.

<img src="runs/ade_revb_layout.png" width="240" alt="Routed layout of ade, revision B, 850 MHz, run Z4">

## Targets and results

Figures come from run Z7 in the [run record](runs/runs.rst), release 1.7's
`make signoff` on a clean checkout of commit 023a4cb, which rebuilt each layout
equal to the DEF signed off with `--record` in runs Z4 (release 1.1, revision B
and W), Z5 (M) and Z6 (the grade) (DEFs 8d9a90d5...1da85, 30051b58...d6257b,
759a651f...bb0c20, d9522e3c...f49973 and 6265ec8f...4e2b98, held by `make
release-1.1-check`, `revb-check`, `grade-check`, `wide-check` and `mem-check`),
and from the runs named.

| Target | Limit | Release 1.1 | Revision B | Grade (1.0 GHz) | Derivative W | Derivative M | Run |
|---|---|---|---|---|---|---|---|
| Clock `clk_core` | 1.176 ns, grade 1.0 ns | met | met | met | met | met | Z7 |
| Clock `clk_cfg`, both modes | 5.0 ns, asynchronous | met | met | met | met | met | Z7 |
| Setup at SS, `func` | at least 150 ps, grade 10 ps | +158.5 ps | +157.2 ps | +25.1 ps | +155.0 ps | +154.7 ps | Z7 |
| Hold at FF, both modes | at least 5 ps | +8.5 ps | +7.8 ps | +7.7 ps | +7.4 ps | +6.9 ps | Z7 |
| Messages, frames per cycle, workload | at least 1.98, 0.495 | 2.000, 0.500 | 2.000, 0.500 | 2.000, 0.500 | 2.000, 0.500 | 2.000, 0.500 | bench `workload` |
| Latency, last operand to first beat | at most 13 | 12 (10 for a lone last operand) | 12 | 12 | 12 | 12 | bench `latency` |
| Synthesized cells, area | grade at most 6,419 um2 | 37,601, 6,127 um2 | 37,912 | 37,693, 6,160 um2 (47.7% with macros) | 37,912, 6,144 um2 (48.1% with macros) | 38,077, 6,149 um2 (48.1% with macros) | synthesis |
| SLVT, LVT, RVT share | SLVT at most 35% | 0.7%, 2.0%, 97.3% of 45,070 cells | 0.5%, 1.9%, 97.6% of 45,319 cells | 0.4%, 1.9%, 97.7% of 45,251 cells | 0.7%, 2.1%, 97.1% of 44,927 cells | 0.7%, 2.2%, 97.1% of 45,925 cells | `vt-mix`, Z7 |
| Static IR drop, from 12 bumps a rail at a 30 um pitch | at most 2.5% a rail; grade 14.3 mV VDD and 14.6 mV VSS, W 14.8 and 15.0 mV, M 14.3 and 14.5 mV | 2.12% VDD, 2.14% VSS (14.8, 15.0 mV) | 2.12% VDD, 2.14% VSS (14.8, 15.0 mV) | 1.80% VDD, 1.83% VSS (12.6, 12.8 mV) | 1.94% VDD, 2.05% VSS (13.6, 14.3 mV) | 1.76% VDD, 1.80% VSS (12.4, 12.6 mV) | Z7 (estimate) |
| Left to the chip of 17.5 mV | | 2.7 mV VDD, 2.5 mV VSS | the same | 4.9 mV VDD, 4.7 mV VSS | 3.9 mV VDD, 3.2 mV VSS | 5.1 mV VDD, 4.9 mV VSS | Z7 |
| Workload power (TT), energy per message | | 61.355 mW, 36.1 pJ | 61.284 mW, 36.0 pJ | 71.782 mW, 35.9 pJ | 61.457 mW, 36.1 pJ | 73.191 mW, 43.1 pJ | Z7 |
| Standard-cell area with spares | | 7,814.8 um2 | 7,778.8 um2 | 7,835.0 um2 | 7,774.1 um2 | 7,787.6 um2 | Z7 |
| Signal wire | | 455,697 um | 461,549 um | 453,860 um | 476,435 um | 477,464 um | Z7 |
| Mean `clk_core` arrival at port registers, SS / FF | grade and M within 10 / 5 ps of revision B | 258.6 / 142.5 ps | 265.8 / 150.5 ps | 270.9 / 151.3 ps | 255.4 / 138.9 ps (its own) | 273.1 / 148.9 ps | Z7 |
| Mean `clk_cfg` arrival, as above | as above | 68.6 / 38.4 ps | 98.3 / 53.8 ps | 90.7 / 53.0 ps | 88.9 / 49.0 ps (its own) | 90.6 / 52.1 ps | Z7 |
| Clock skew at SS: all registers; port registers of `clk_core`, `clk_cfg` | | 30.3; 14.0, 2.6 ps | 35.2; 17.5, 2.2 ps | 43.1; 10.1, 30.6 ps | 38.4; 13.0, 5.8 ps | 44.5; 16.5, 31.3 ps | Z4 to Z6; port registers Z7 |
| Layers above M7 in the GDS | none | none | none | none | none | none | `gds-layers`, Z7 |
| Spare cells | about 1% of cell area | 74 groups, 814 cells, all unused | 74 groups, 814 cells, all unused | 74 groups, 814 cells, all unused | 74 groups, 814 cells, all unused | 74 groups, 814 cells, all unused | `spare-cells`, Z7 |
| Footprint | release 1.1's ports, pins, pin order, outline | | the same PINS section as release 1.1's DEF (the sections compared on run Z7's DEFs, each DEF held by its sum) | unchanged | its own, 214.110 x 99.090 um, pins by edge | unchanged | `frozen` (M), floorplan targets, DEF sums, `make handoff` |

## What is closed and what is open

Closed:

- Specification, interface note and design review, each finding with its test or run (DR15 to DR19 for revision B, DR31 to DR34 for W, DR35 to DR39 for M).
- Release 1.1's RTL (`ASM_BUFFERS` = 3) and revision B's patched copy pass all 12 bench runs, with 100% of lines and 99.5% of branches covered and mutants 30 of 30 and 19 of 20 caught (revision B in run T). The Murphi models pass (9.0 and 9.5 million states) and fail on each broken rule.
- The bumps of every configuration stand at least 30 um apart (`make bump-pitch`, seen to fail on the earlier plan at 15 um), and the sign-off sources are the plan of each DEF (`bumps-check`, `grade-bumps-check`, `wide-bumps-check`, `mem-bumps-check`).
- Static IR drop within 2.5% a rail on all five layouts and within the grade's, W's and M's own targets, fed from 12 bumps a rail (runs Z4 to Z6 and Z7).
- Release 1.7: `make signoff` on a clean checkout of commit 023a4cb (run Z7) gave SIGNOFF PASS under the release bars, nothing pending, for release 1.1, revision B, W and M, and SIGNOFF OPEN for the grade on its pending rows only, with every other check of the run passed. Each configuration's figures equal those of its whole sign-off with `--record` (runs Z4 to Z6).
- Each layout rebuilds equal to the DEF signed off (`make release-1.1-check`, `revb-check`, `wide-check`, `mem-check`, `grade-check`; run Z7 from a clean checkout). The RTL is frozen at commit 32fbceb, and the die at 127.98 x 165.78 um but for W.
- Own checks of all five layouts (runs Z4 to Z6 and Z7), with a shift hold check on 12,145 of 12,145 scan inputs and every flop and macro clock pin within 60 ps of slew at SS. The grade's and M's mean clock arrival at the port registers lies within 10 ps at SS and 5 ps at FF of revision B's (`make grade-clock-arrival`, `mem-clock-arrival`). Hand-off views of revision B, the grade, W and M pass every check (runs Z4 to Z6 and Z7), with port arcs within 1% or 0.5 ps of sign-off's, and the grade's and M's abstracts equal revision B's in outline and signal pins. Power groups of all five passed (runs Z4 to Z6 and Z7).
- Port timing of revision B's layout in the integration notes (run Z5).

Open or estimated:

- The port figures of the layouts of release 1.1, the grade, W and M of this commit are not made.
- Revision B's metal-only patch (`eco/revb_patch.tsv`, `make revb-eco`, `revb-drc-seeds`, `revb-drc-windows`) fits only the routing of release 1.1 up to release 1.6 and runs at commit 60fa6fb. Revision B's layout has its own cells and routing, and sign-off does not hold it to release 1.1's.
- Sign-off's `frozen` no longer applies to revision B, and no check compares its pins with release 1.1's directly. They are held only through M: M's abstract equals revision B's in signal pins (`abstract_compare`), and M's pins stand at release 1.1's places (`mem-pins-check`, M's floorplan targets). The two PINS sections were compared equal on run Z7's DEFs.
- W's bank queues sit between the ingress and their banks and `reg_core` at the west, not where planned, and W's port registers lie up to 34.9 um (Manhattan) from their pins, 339 of 1,360 over the plan's 14 um (release 1.5's layout, run X4). Nothing is fenced.
- The grade is open on the locked bench's `reset_core` bound, which no stimulus within the interface note meets at 1.0 GHz. At the bench's phase of `clk_cfg` the bench passes at 1.15 ns and fails at 1.13 ns and below (run W1, `signoff/pending`), so the grade's `coverage` and `mutants` are not measured.
- The grade's `clk_core` trim and M's first tree buffer in line below its pin are chosen on trial layouts and must be chosen again after any change ahead of the tree (`make grade-clock-arrival` and `mem-clock-arrival` fail on drift). The grade's arrival moved 16 ps at SS with its grid, which the flow's own extraction did not show: trials are judged on sign-off's parasitics (`make clock-trial`). The grade's worst macro clock pin reaches the own check's 60 ps, and M's worst flop 59 ps.
- Clock gate clock pins reach 93 ps of slew at SS in release 1.1 and revision B (76 ps in the grade, 74 ps in M), which the own clock tree check reports without a bound. Sign-off bounds 60 ps at TT at register pins, and Liberty's limits at every pin.
- With the kit's libraries, shift mode keeps 401 of the 12,145 scan hold checks (413 on the grade, run W2, not run on W), and a chip loses 1,622 of 1,646 ports (integration notes, Shift mode and the sequential libraries).
- Sign-off's drc checks 45 of 221 windows a run.
- Timing and IR through the SRAMs rest on typical-only abstract views.
- Sign-off adds the specification's macro power (3.5 and 2.5 mW) to the memories' own, so the 61 mW and the IR drop count them twice.
- `mutants` leaves mutant 101, which only an illegal one-edge reset shows (design review, Mutant survivor).
- The message inputs, whose locked minimum input delay is 0 ps, carry most hold buffers. An earlier capture clock was not tried.
- The hand-off constraints refer to sign-off's SS registers, up to 3.3 ps off at FF, where `view_ports` bounds the port arcs. Their delay values are not compared with sign-off's.
- The flow's extraction reads hold up to 2.9 ps better than sign-off's, so the post-route repair aims 4 ps over its margin.

## Running it

The tools needed are the sign-off command `signoff`, Yosys, OpenROAD with
OpenROAD-flow-scripts, KLayout, Verilator and those in
[tools/README.rst](tools/README.rst) with their versions. `build/` is the build
folder.

| Command | What it does |
|---|---|
| `make ci` | The test command of CI: sign-off's lock and design checks of all five configurations, the bench of release 1.1 (with coverage and mutants) and revision B, the flow, W's and M's flows through placement with their checks, equivalence, early sign-off runs of release 1.1, the grade, W and M, the four-state reset checks and the reset probe |
| `make final`, `make revb-final` | Release 1.1 in `build/final`, and revision B from its RTL in `build/revb/final` |
| `make grade-final`, `make wide-final`, `make mem-final` | The grade, W and M from revision B's copy |
| `make signoff` | All five layouts, DEF, bump, bump pitch and pin checks, sign-offs (three and then two at a time), own checks, reset probe, clock arrival and hand-off views |

Other targets are `make signoff-record`, `handoff`, `handoff-1g`, `handoff-wide`, `handoff-mem`,
`mem-check`, `signoff-run-mem`, `own-checks-mem`, `mem-clock-arrival`, `mem-first-paths`, `mem-bumps-check`, `mem-pins-check`,
`bumps`, `bump-pitch`, `grid-trial` (and `grade-grid-trial` and so on), `reports`, `power-groups`, `port-timing`,
`shift-libs`, `reset-probe`, `reset-phase-sweep` and `model` (not in CI). `make revb-eco` and the drc window targets
belong to revision B's metal-only patch and run at commit 60fa6fb. The other documents are in [doc/](doc/) and the run
records in [runs/](runs/).
