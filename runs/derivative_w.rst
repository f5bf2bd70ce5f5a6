Derivative W
============

Derivative W is revision B's block laid out anew in the strip that the next
chip's cluster gives the engine: 214.110 um wide by 99.090 um tall, the
product's area, with the eight cores in one row under it and the router above
it. It runs at 850 MHz with revision B's RTL, bench and constraints, and is
built by ``make wide-final`` into ``build/wide`` with its own floorplan
scripts (``flow/wide_plan.tcl``, ``flow/pins_wide.tcl``,
``flow/macros_wide.tcl``, ``flow/pdn_wide.tcl``, ``flow/bump_plan_wide.tcl``)
and flow settings (``flow/config_wide.mk``), and signed off by
``signoff/ade_wide.toml``. The rest of the flow is release 1.1's. This record
covers the floorplan, the first placement against release 1.1's, the grid and
the sign-off figures. The runs are X0 to X6 of the run record.

Synthesis
---------

Revision B's patched copy, synthesized at 1,176 ps with release 1.1's script
and constraints into ``build/wide/synth``, has 37,912 cells and 6,143.5 um2
(37,920 instances with the macros; 1.9% LVT, 0.8% SLVT), against release
1.1's 37,601 cells and 6,127.1 um2: revision B's holding register bits and
``REVISION`` register add 311 cells and 16.4 um2. With the macros that is
48.1% of W's core at the floorplan (target 48% +/- 1%). The spare cells are
placed as in release 1.1: ten groups beside the match and assembly logic of
each bank, the allocator and the crossbar, and the rest on a grid clear of the
macros. Release 1.1's grid of 8 by 10 points leaves 54 points clear of W's
macro row, so W's grid is 15 by 6 (``SPARE_GRID``), which leaves 64: 74 groups
of 814 cells, 70.1 um2, 0.95% of the standard-cell area, as in release 1.1.

Floorplan
---------

The floorplan follows the data flow: messages in at the north centre, banks
across the middle with the macros in a row along the north edge, the eight
dispatch ports along the south edge in core order, the register port and scan
on the west edge.

.. list-table::
   :header-rows: 1

   * - Item
     - Place
   * - Outline
     - die 214.110 x 99.090 um (21,216.2 um2, 2.16 times as wide as tall),
       core 1.080 to 213.030 by 1.080 to 98.010 um: 359 rows of 3,925 sites
   * - Macro row
     - flush with the north core edge, banks 0 to 3 from west to east, headers
       (MY, pins east) at x = 6.048, 48.384, 127.440, 169.776 um and operand
       macros (R0, pins west) at 27.648, 69.984, 149.040, 191.376 um; 13.2 um
       match channel in each group, 4 um between the groups of a side, 40.7 um
       gap at the centre
   * - North edge, M5
     - ``msg0_*``, ``clk_core``, ``rst_core_n``, ``msg1_*`` from west to
       east, 172 pins at a 0.144 um pitch from 94.8 to 119.4 um
   * - South edge, M5
     - each port's 170 pins and its credit bit centred in its own eighth of
       the edge (26.76 um), port 0 at the west end, 0.144 um pitch
   * - West edge, M4 and M6
     - ``clk_cfg``, ``rst_cfg_n`` and ``cfg_*`` north of the core's middle
       (75 pins), ``scan_en``, ``scan_in``, ``scan_out`` south of it (33)
   * - East edge
     - no pin

``make wide-floorplan-targets`` checks these (``FLOORPLAN_TARGETS = wide`` in
the flow settings): utilization, outline and rows, macros, their orientation,
their places in the row, legality, keep-outs, the pins of each edge in their
order and layers, scan flops and chains, and the routing layers. Release
1.1's targets (aspect 1.3, spine, pin sides) stay as they are for the
released layouts. On a copy of W's placed DEF with bank 0's header moved 2 um
west (``tests/cases/faults/shift_macro.py``) the check fails with ``FAIL
macro_row: bank 0 header is 2.00 um off its place in the row``, which is the
fault ``macro_off_row`` of W's configuration.

First placement against release 1.1's
--------------------------------------

Run X0 is W's first layout through global route: the floorplan above with
the first grid (a bundle of four M7 straps only under the bump column over
each header) and release 1.1's spare grid, judged by ``make
wide-first-paths``, the stage reports and ``make wide-file
FILE=build/wide/flow/maps.png``. Release 1.1's figures are from its own flow
database of release 1.1 (``make first-paths``, same script). The paths are
timed after the first global placement, before any repair, at SS with the
scan flops, clock gates, derates and uncertainty of the constraints and ideal
clocks; each end is classed by the units of its own worst path.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - W, run X0
     - W, final flow
   * - Placement wire length (after detailed placement)
     - 358,821 um
     - 372,683 um
     - 372,796 um
   * - Global route wire length (after the tree and repair)
     - 555,822 um
     - 589,690 um
     - 597,048 um
   * - Worst setup, ingress to bank queue
     - +298.5 ps
     - +230.5 ps
     - +235.4 ps
   * - Worst setup, queue to match
     - +449.8 ps
     - +275.6 ps
     - +274.2 ps
   * - Worst setup, match to assembler
     - +290.5 ps
     - +303.3 ps
     - +302.1 ps
   * - Worst setup, bank to port through the crossbar
     - +186.1 ps
     - +134.3 ps
     - +134.9 ps
   * - Worst setup, port registers to pins
     - +180.6 ps
     - +51.8 ps
     - +62.9 ps
   * - Worst setup, register port
     - +151.1 ps
     - +107.7 ps
     - +106.8 ps
   * - Worst setup, any other end
     - +142.1 ps (allocator)
     - +35.7 ps (``scan_out[0]`` from port 7's registers)
     - +38.7 ps (``scan_out[1]``, the same)
   * - Setup at SS / hold at FF after the tree, global route (flow)
     - +138.3 / +6.6 ps
     - +164.6 / +5.2 ps
     - +153.5 / +5.1 ps
   * - Gcell edges over the adjusted capacity after repair (none short of
       tracks)
     - 18
     - 102 (107 edges)
     - 58 edges
   * - Share of the die above 100% of what detailed routing can fill
     - 1.6%
     - 4.1% (tightest at 86.6, 10.3 um, 111%)
     - 0.9% (tightest at 83.2, 51.3 um, 106%)
   * - Static drop VDD / VSS (sign-off, first routed layout)
     - 14.8 / 15.0 mV
     - 14.3 / 20.6 mV (run X1)
     - 7.55 / 11.4 mV (run X3)

The final flow's paths and those of release 1.1 are in
``runs/wide_first_paths.txt``. Release 1.1's column is its own RTL, W's
revision B's.

What the outline lengthened, and what was done:

- Port registers to pins. Each port's registers are placed in their own
  eighth by the flow's timing-driven placement: in the placed DEF the
  Manhattan distance from a port register to its pin has a median of 9.8 um
  and a maximum of 34.9 um, and 339 of the 1,360 registers lie over 14 um
  from their pins. At the first placement, before any buffer, the worst end
  kept +51.8 ps; the repair in placement and after the tree buffers those
  wires, and sign-off reads the dispatch ports well inside their budget. No
  region or fence was set, since the class met timing without one.
- Scan outputs. The chains are stitched along the clock tree as in release
  1.1, so a chain can end at the far east while its ``scan_out`` pin is on
  the west edge. ``scan_out[0]`` from port 7's registers was the worst end at
  the first placement (+35.7 ps against the 40% budget of the function mode);
  the repair buffers it.
- Bank to port. The four beat buses run the width of the die. The worst end
  lost 52 ps against release 1.1 at the first placement and kept +134.3 ps.
- Congestion. The gcells over the adjusted capacity lie in the south band
  (y under 20 um, x from 60 to 160 um, where every east-west beat wire
  crosses the middle) and along the west edge of bank 1's operand macro, whose
  pins face the channel. Global route left none short of tracks, and
  detailed routing ended with 0 violations. The final flow, whose placement
  differs through the spare grid and the grid, left 58 edges over the
  adjusted capacity and 0.9% of the die above 100%.
- Density. No 2 um bin outside the macros is over 90% cell cover in more
  than 25 of 5,400 bins. The placer leaves the east end beyond bank 3's
  operand macro and the south-west corner thinly used.

The maps are ``runs/ade_wide_maps.png`` (W, final flow) and
``runs/ade_maps.png`` (release 1.1): the top panel is the cell cover of each
2 um bin (black empty, white full) with the macros in blue, the bottom panel
the gcells left over their adjusted capacity in red. The placed layout is
``runs/ade_wide_placed.png``.

Where the units landed
----------------------

The plan puts each bank queue under its own bank group and ``reg_core`` by
the allocator at the south centre. No unit is fenced, and the placer chose
otherwise. Centroids and the middle 80% of each unit's cells in x, from W's
final DEF (um):

.. list-table::
   :header-rows: 1

   * - Unit
     - Centroid x, y
     - x, 10th to 90th percentile
   * - Ingress 0 and 1, router
     - 99.7, 90.7; 112.1, 91.1; 100.8, 82.9
     - 94.8 to 118.2
   * - Bank queues 0, 1, 2, 3
     - 85.8, 65.6; 86.7, 77.1; 115.3, 78.4; 115.6, 58.8
     - 63.8 to 104.6 (banks 0, 1), 108.1 to 122.3 (banks 2, 3)
   * - Match units 0 to 3
     - 47.1; 75.4; 133.1; 168.5 (y 56 to 69)
     - 19.1 to 182.7
   * - Assemblers 0 to 3
     - 60.5; 77.8; 148.2; 171.1 (y 23 to 31)
     - 32.9 to 193.8
   * - Allocator
     - 162.9, 11.8
     - 104.1 to 181.8
   * - Crossbar (port registers and multiplexers)
     - 107.3, 6.3
     - 30.3 to 187.5
   * - ``reg_core``
     - 21.8, 44.9
     - 5.9 to 62.3
   * - ``reg_port``
     - 3.0, 57.4
     - 1.8 to 4.6

The queues sit between the ingress and their banks, pulled towards the
message pins, and ``reg_core`` sits nearer the register port than the
allocator. Both departures from the plan met timing (run X4), and the plan's
items stay open in the README rather than being forced without a measured
need.

Grid
----

W's target for the static drop is release 1.1's, 14.8 mV on VDD and 15.0 mV on
VSS, so that the next chip keeps its 2.7 and 2.5 mV; the locked bar is 2.5%
(17.5 mV) per rail. Sign-off's ``ir`` needs routed wires, so each grid was
judged on a routed layout of the whole flow.

.. list-table::
   :header-rows: 1

   * - Run
     - Grid
     - VDD
     - VSS
   * - X1
     - bump bundles (four M7 straps) only under the column over each header
       macro, M7 straps of both rails in turn over the rest of each header,
       M6 pairs at half the pitch over the macro row
     - 14.3 mV (2.05%) at bank 3's header
     - 20.6 mV (2.95%) at bank 0's header: fails
   * - X2
     - bundles also under the columns of the other rail beside each header
     - 10.1 mV (1.44%) at bank 3's header
     - 15.7 mV (2.25%) at bank 0's header: over W's target
   * - X3
     - as X2, with the other rail's M7 straps over the rest of each header
       and M6 pairs at a third of the pitch over the macro row
     - 7.55 mV (1.08%) at bank 3's header
     - 11.4 mV (1.63%) at bank 0's header

The worst node of VSS is bank 0's header at the die's west end: its only VSS
column lies 14 um east (the next one west would lie outside the die), so its
current crosses M6 from the east alone. In run X2 the standard cells west of
that header read 14 to 15 mV as well, and cells under the VSS column itself 5
to 7 mV. Bundles under that column, VSS straps over the whole rest of the
header and denser M6 over the row each shorten that path. The M6 pairs over
the macro row cost global route nothing that showed: M6 over the row carries
few signal wires, and the final flow's congested edges lie elsewhere.

Sign-off
--------

Run X4 is the whole sign-off of the final layout with ``--record`` (DEF
27a90396...cf6e12, ``make wide-check``). It gave SIGNOFF PASS with 29 checks (frozen,
antenna, rebuilt, levels and record not applicable; the seven faults that
apply only at a release were planted in the release run). The figures against
release 1.1's (run S, or as named):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - W, run X4
   * - Setup at SS, ``func`` (worst path)
     - +156.8 ps
     - +155.2 ps (``reg_core`` event to counter, as in release 1.1)
   * - Hold at FF, both modes
     - +7.6 ps
     - +6.7 ps
   * - Static drop VDD / VSS
     - 14.8 / 15.0 mV (2.11%, 2.14%)
     - 7.55 / 11.4 mV (1.08%, 1.63%)
   * - SLVT share (own check ``vt-mix``)
     - 0.8%
     - 0.7% (316 of 44,944 cells)
   * - Workload power (TT)
     - 61.146 mW
     - 61.465 mW
   * - Standard-cell area with spares
     - 7,725.0 um2
     - 7,758.7 um2
   * - Signal wire
     - 447,392 um
     - 476,105 um (+6.4%)
   * - Hold buffers: message inputs, credit inputs, other inputs, internal
       (``make reports``)
     - 318, 0, 2, 111 (431)
     - 222, 1, 5, 254 (482)
   * - Hold buffers by their ends: scan links, SRAM inputs, function paths
     - 18, 0, 413
     - 26, 7, 449
   * - ``clk_core`` insertion at SS, mean / min / max (own check ``clock-tree``)
     - 310 / 298 / 322 ps (run W2)
     - 279 / 267 / 305 ps (run X5)
   * - Clock skew, all registers / port registers, SS
     - 22.5 / 10.8 ps (run V2)
     - 37.2 / 25.3 ps
   * - Mean ``clk_core`` arrival at the port registers, SS / FF
     - 285.2 / 159.9 ps (run V2)
     - 256.4 / 140.3 ps
   * - Mean ``clk_cfg`` arrival at the port registers, SS / FF
     - 86.2 / 48.0 ps (run V2)
     - 86.4 / 47.2 ps

W's setup margin is 5.2 ps over the target; its worst paths are the register
core's counters, as in release 1.1, not a path that the outline lengthened.
Its hold buffers on the message inputs fall from 318 to 222, since the ingress
registers now sit under the message pins, and the internal ones rise from 111
to 254, most of them on the longer scan links and crossbar paths of the
strip.

Hand-off
--------

Run X5 is ``make own-checks-wide``, ``make handoff-wide`` and ``make
power-groups-wide`` on the layout and sign-off output of run X4 (commit
a8d689c for the hand-off). Every own check passed: scan shift through 16
chains of 79 to 805 flops, four-state reset at RTL, synthesis and final
netlist, SLVT 316 of 44,944 cells (0.7%), no shape on M8, M9, V7 or V8, the
clock tree at SS and FF in both modes (``clk_core`` insertion 279 ps mean,
skew 38 ps, register clock-pin slew 59 ps at a header macro's clock against
60 ps), a hold check in shift on 12,145 of 12,145 scan inputs at SS and FF,
and 74 spare groups.

``make handoff-wide`` builds W's views into ``build/handoff_wide`` and checks
them as revision B's are checked, with the abstract's pins held to W's pin
sides (``HANDOFF_PIN_PLAN=wide``; the check with W's sides fails on revision
B's abstract, 1,646 faults). All passed:

- abstract: 214.11 x 99.09 um, equal to the die; pins and obstructions on M1
  to M7 only; 1,648 signal pins at the layout's shapes (172 north on M5,
  1,368 south on M5, 55 west on M4, 53 west on M6); VDD and VSS as their M7
  straps (39 and 35);
- timing views: 3,286 figures within 1% or 0.5 ps of the flat block on
  sign-off's parasitics at SS (worst ``scan_out[10]`` +0.85 ps) and at FF
  (worst ``scan_out[2]`` +0.52 ps);
- constraints: all 1,646 ports of both modes on the same clocks and reference
  registers as sign-off's at SS (``clk_core`` at
  ``g_bank[3].u_bank.u_operand_store.g_entry[3].stored[109]``, ``clk_cfg``
  at ``u_reg_port.cfg_rdata[22]``); the shift constraints read with the
  handed-off sequential libraries time every port at SS and FF, with 0
  unconstrained endpoints;
- at FF sign-off picks other reference registers, whose arrival differs by
  -1.1 ps (``clk_core``) and +0.7 ps (``clk_cfg``) from the hand-off's
  (report, not a check).

Workload power by group (``make power-groups-wide``): memories 28.7 mW of the
instances' 37.5 mW, registers 3.1 mW, combinational logic 2.8 mW, clock tree
and gates 2.1 mW, hold and repair buffers 0.76 mW.
