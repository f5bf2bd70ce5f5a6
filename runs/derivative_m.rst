Derivative M
============

Derivative M is revision B's block with each bank's operand memory in two
``fakeram7_256x32`` macros, as a drop-in for the 850 MHz product: release
1.1's die, signal pins, pin order, bump points and mean clock arrival at the
port registers. Its RTL is revision B's patched copy with one more patch,
``eco/mem_rtl.patch``, to the ``operand_ram`` wrapper alone, and the new
macro's model comes from ``eco/mem_model``. It is built by ``make mem-final``
into ``build/mem`` with its own floorplan scripts (``flow/mem_plan.tcl``,
``flow/pins_mem.tcl``, ``flow/macros_mem.tcl``) and flow settings
(``flow/config_mem.mk``), and signed off by ``signoff/ade_mem.toml``. The
grid and bump scripts are the 1.0 GHz grade's. The runs are Y0 to Y15 of the
run record, and the sign-off excerpt is ``runs/mem_signoff.txt``.

Synthesis
---------

M's copy, synthesized at 1,176 ps with release 1.1's script and constraints
into ``build/mem/synth``, has 38,077 cells and 6,149.5 um2 (38,089 instances
with the 12 macros; 1.8% LVT, 0.8% SLVT), against revision B's 37,912 cells
and 6,143.5 um2. Each address and enable bit now drives two macros, and
the synthesis sizes those drivers up. With the macros (3,669.2
um2, the same area as revision B's) that is 48.1% of the core at the
floorplan (target 48% +/- 1%). The spare cells are release 1.1's 74 groups.

The constraints derate every memory by 10% for its typical-only view. The
masters are taken from the design's memory instances, a query that synthesis
reads as the timer does; a library-cell query that the timer knows is unknown
to synthesis, which dropped the derate with a warning and wrote another
netlist for release 1.1. With the instance query all four released DEFs
rebuild equal (``make release-1.1-check revb-check grade-check wide-check``
on clean clones of commits 1606420, 8aff697, 9305a8d, cf844af and ddaacda, the last
with every change of the tree step).

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Place
   * - Outline and pins
     - release 1.1's: die 127.980 x 165.780 um, core 1.080 to 126.900 by
       1.080 to 164.700 um; the 1,648 signal pins placed by name from release
       1.1's final DEF (``flow/pins_release_1_1.tsv``, written by
       ``flow/pin_table.py``, checked by ``make mem-pins-check``)
   * - Operand halves
     - flush with the north (banks 0 and 1) and south (banks 2 and 3) core
       edges; outer halves (low, R0 west and MY east) at x = 44.496 and
       74.736 um, inner halves (high, MY west and R0 east) at 53.136 and
       66.096 um
   * - Pin channel
     - 4.600 um between the inner halves (x 61.496 to 66.096 um), 42 um long,
       no rows, a placement blockage
   * - Header macros
     - release 1.1's places, back to back on the centre line (x = 55.296 and
       63.936 um, y = 94.608 and 43.200 um)

The channel is sized before placement from the inner halves' 150 pins (75
each: 8 address, 32 write data, 32 read data, chip enable, write enable and
clock) and the vertical tracks that hold them, M3 at 0.036 um and M5 at
0.048 um, of which the global router uses three quarters: 150 / (48.6 tracks
per um x 0.75) = 4.1 um, rounded out to the placement step.

The headers stay at release 1.1's places. The channel then ends at the
headers, and the inner halves' wires leave it upward and over the halves on
M5 and M6, which the macros leave free. Headers moved apart by the channel
would move the M7 straps over them and the bump columns with them (DR36),
and the global route showed no overflow in the channel (below), so the
alternative of a channel through the header rows was not built.

The widened operand rows come closer to the north and south pins near the
spine than release 1.1's 256x64 macros did:

.. list-table::
   :header-rows: 1

   * - Pin
     - Clearance to the nearest operand half, M
     - Release 1.1
   * - ``clk_core`` (north), ``scan_en`` (south)
     - 4.200 um
     - 6.792 um
   * - ``scan_out[0]`` (south)
     - 4.600 um
     - 7.040 um
   * - ``rst_core_n`` (north)
     - 5.160 um
     - 7.752 um

Each is at least 2.2 um beyond the 2 um macro halo.

``make mem-floorplan-targets`` checks M's own targets (``FLOORPLAN_TARGETS =
mem`` in the flow settings): utilization, outline and rows, the 12 macros at
the places and orientations of ``flow/mem_plan.tcl``, the pin channel's width
(at least 4.114 um) with no cell in it, every signal pin at its place in
release 1.1's table, each north and south pin's clearance to the operand
halves (at least the halo), release 1.1's pin sides, legality, keep-outs,
scan and routing layers. On a copy of M's placed DEF with bank 0's inner half
moved 2 um east (``tests/cases/faults/shift_macro.py``) it fails with ``FAIL
macro_places: bank 0 inner half is 2.00 um off its place``, the fault
``macro_off_place`` of M's configuration. Release 1.1's and W's targets
still pass on their placed DEFs.

First placement against release 1.1's
--------------------------------------

The paths are timed after the first global placement, before any repair, at
SS with ideal clocks (``make mem-first-paths``; release 1.1's from its own
flow database with the same script). Two classes are defined by their ends:
into the operand macros' ``addr_in``, ``ce_in``, ``we_in`` and ``wd_in``, and
from their ``rd_out``, each split by inner and outer half. They are judged
ahead of the unit classes, which had filed release 1.1's 296 operand inputs
under ``other``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - M, run Y0
     - M, final flow (Y12)
   * - Placement wire length (after detailed placement)
     - 358,821 um
     - 372,048 um
     - 371,901 um
   * - Into operand memory, inner / outer half
     - +262.1 ps (one macro)
     - +202.6 / +199.1 ps
     - +254.4 / +309.1 ps
   * - From operand memory, inner / outer half
     - +616.8 ps (one macro)
     - +662.1 / +623.6 ps
     - +702.9 / +666.6 ps
   * - Ingress to bank queue
     - +298.5 ps
     - +198.1 ps
     - +268.4 ps
   * - Queue to match
     - +449.8 ps
     - +251.2 ps
     - +231.6 ps
   * - Match to assembler
     - +290.5 ps
     - +249.8 ps
     - +271.2 ps
   * - Bank to port through the crossbar
     - +186.1 ps
     - +158.5 ps
     - +229.1 ps
   * - Port registers to pins
     - +180.6 ps
     - +178.9 ps
     - +177.6 ps
   * - Register port
     - +151.1 ps
     - +62.9 ps
     - +161.8 ps
   * - Any other end
     - +142.1 ps (allocator)
     - +55.8 ps (allocator)
     - +119.3 ps (allocator)
   * - Setup at SS / hold at FF after the tree, global route (flow)
     - +138.3 / +6.6 ps
     - +58.9 / +4.5 ps
     - +178.1 / +5.5 ps
   * - Global route wire length
     - 555,822 um
     - 582,403 um
     - 579,751 um
   * - Gcell edges over the adjusted capacity after repair (none short of
       tracks)
     - 25
     - 85
     - 78
   * - Congested gcells in the map
     - 18
     - 77
     - 50

Run Y0's placement left a strip of rows half a micron wide in each channel,
which the detailed placer filled with endcaps and small cells; the final
flow cuts the rows there. The placements differ, and the register port and
allocator classes moved by 90 ps and more between them before any repair.
The paths of the final flow and release 1.1's classes are in
``runs/mem_first_paths.txt``.

Channel track use in the routed layout (``flow/channel_use.py`` on run Y12's
DEF): 247 nets have a wire in the north channel and 258 in the south; of the
95 M5 tracks, 85 and 87 hold a wire, of the 127 M3 tracks 14 and 24, of the
71 M7 tracks 8 and 8. The inner halves' pins reach M5 in the channel and
leave on M6 over the halves. The congestion map (``runs/ade_mem_maps.png``)
shows the gcells over capacity along the header macros' inner edges and in
the gap between the pairs, not in the channels.

The inner halves' clocks
------------------------

In run Y0 each half had its own clock buffer, placed beside its pins. The
inner half's pins face the channel, so its buffer was legalized up to 25 um
away on the far side of the other pair, and its clock came late. Each
half's inputs then took three to five hold buffers, 130 to 240 ps at SS, and
19 ends under 150 ps at global route were all operand inputs, the worst
+58.9 ps (bank 1's inner half, ``we_in``). The final flow hangs the inner
half on the outer half's buffer (``SRAM_CLOCK_SIBLINGS``), a BUFx24 for the
two 25 fF clock pins (``SRAM_CLOCK_SIBLING_BUFFER``; a BUFx12f left the inner
half's clock slew at 68 ps at SS in run Y4's own checks), and clocks the
halves 20 ps before their registers (``SRAM_CLOCK_ADVANCE``), as release
1.1's operand macros came out of its tree (1 to 20 ps before). At global
route the worst end is then in the assembler (run Y1: +117.4 ps).

Clock tree and arrival
----------------------

The chip balances its tree to release 1.1's mean arrival at the port
registers, 285.2 / 159.9 ps for ``clk_core`` and 86.2 / 48.0 ps for
``clk_cfg`` at SS / FF, and ``make mem-clock-arrival`` holds M's within 10 ps
at SS and 5 ps at FF of them. The own clock tree check bounds the clock slew
at every register and macro clock pin to 60 ps at SS.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - ``clk_core`` SS / FF (ps)
     - ``clk_cfg`` SS / FF (ps)
     - Worst clock pin slew at SS
   * - Y2
     - the flow's own tree
     - 254.8 / 141.0
     - 115.4 / 61.1
     - not run
   * - Y4
     - the grade's flat ``clk_cfg`` tree and root trims (BUFx8, BUFx6f)
     - 280.2 / 154.0
     - 89.1 / 50.2
     - 68 ps, bank 3's inner half (one BUFx12f for two 25 fF pins)
   * - Y5
     - trial trims BUFx4 and BUFx8 with BUFx4 (``clocks`` only)
     - 283.4 / 155.3 and 310.3 / 170.2
     - 89.4 / 50.4 and 89.6 / 50.5
     - not run
   * - Y7
     - BUFx4 trim, BUFx24 shared by the halves
     - 282.6 / 155.0
     - 89.3 / 50.4
     - not run
   * - Y9
     - and the tree's first buffer a BUFx24
     - 286.2 / 158.4
     - 89.7 / 50.7
     - 62 ps, a flop behind a clock gate and the header macros' clock pins
   * - Y11
     - trials: tree built to 55 and 50 ps, BUFx16f at each header (``clocks``
       and the own check only)
     - 324.2 / 181.2 and 299.5 / 163.2
     - 88.5 / 50.2 and 88.5 / 50.1
     - 56 and 51 ps
   * - Y13
     - tree built to 50 ps, BUFx10 trim
     - 293.5 / 160.3
     - 88.5 / 50.1
     - 52 ps, bank 3's inner half

Each change at the root moves every sink alike, so the trims were chosen by
timing the arrival at the tree's first level on the layout with each
candidate swapped in. A trim moves the fast corner about half as much as the
slow one, while M's tree arrives relatively earlier at FF than release 1.1's,
so the choice lies between the two bounds rather than at their middle. The
tree built to 50 ps of slew is 14 ps longer at SS than the one built to 60 ps,
and the BUFx10 trim takes back what it adds.

Sign-off
--------

Run Y13 is the whole sign-off of run Y12's layout (DEF f8b63900...267ce) with
``--record``: SIGNOFF PASS, 30 checks (the faults that apply only at a release
were not planted; ``runs/signoff.csv`` has M's rows). Run Y14 is M's own
checks, power groups, bump and pin tables, clock arrival and hand-off on its
output, all passing.

.. list-table::
   :header-rows: 1

   * - Figure
     - M (Y13, Y14)
     - Release 1.1
   * - Setup at SS, func / shift
     - +156.2 / +971.6 ps
     - +156.8 ps
   * - Hold at FF, both modes
     - +7.7 ps
     - +7.6 ps
   * - Static drop VDD / VSS (target 14.3 / 14.5 mV)
     - 10.5 mV (1.50%) at bank 1's header / 10.5 mV (1.50%) at bank 2's header
     - 14.8 / 15.0 mV
   * - Workload power (TT), memories with the estimate
     - 73.099 mW, 64.408 mW
     - 61.146 mW
   * - Standard-cell area with spares
     - 7,786.7 um2
     - 7,725.0 um2
   * - Signal wire
     - 467,143 um
     - 447,392 um
   * - SLVT, LVT, RVT share
     - 0.6%, 2.0%, 97.4% of 45,797 cells
     - 0.8%, 2.3%, 96.9% of 44,869 cells
   * - Hold buffers: message, credit, other inputs, internal
     - 506: 266, 0, 16, 224
     - 431: 318, 0, 2, 111
   * - ``clk_core`` insertion at SS, mean / min / max (own check)
     - 318 / 308 / 337 ps
     - 310 / 298 / 322 ps
   * - Clock skew at SS, all registers; port registers of ``clk_core``, ``clk_cfg`` (sign-off)
     - 41.0; 16.9, 29.8 ps
     - 22.5; 10.8, 2.3 ps
   * - Mean arrival at the port registers, SS / FF
     - ``clk_core`` 293.5 / 160.3 ps, ``clk_cfg`` 88.5 / 50.1 ps
     - 285.2 / 159.9 ps, 86.2 / 48.0 ps
   * - Channel tracks holding a wire (M5, north / south)
     - 85 / 87 of 95
     - no channel

The first grid, release 1.1's with the grade's M6 pairs at 2.7 um, met M's
drop target from the first routed layout (run Y2: 10.5 mV on each rail), so
no other grid was tried. The setup margin is 6.2 ps over the 150 ps target
and its worst path is in ``u_reg_core``, as in release 1.1. The own checks
(run Y14): scan shift through 16 chains, four-state reset of RTL, synthesis
and layout, Vt mix, GDS layers (none above M7), clock tree at SS and FF in both
modes (worst clock pin slew 52 ps at bank 3's inner half), shift hold on
12,145 of 12,145 scan inputs and the spare cells. The hand-off views pass
every check of revision B's, with port arcs within 1% or 0.5 ps of sign-off's
(worst +1.08 ps at SS on ``scan_out[1]``, within 1%) and the abstract equal to
revision B's in outline and signal pins.

Run Y15, release 1.6's ``make signoff`` on a clean checkout of commit
9cecaef, rebuilt M's DEF equal to run Y13's and signed it off under the
release bars: SIGNOFF PASS, 30 checks, with the same figures as run Y13
(record 18 of 18). Sign-off planted M's nine faults for the first time there
and each was caught: ``skid_valid_unreset`` by an unknown ``msg0_ready``,
``scan_chain_broken`` by the scan shift check (1 of 16 chains), ``macro_off_place``
by M's floorplan targets (bank 0's inner half 2 um off its place),
``gds_m8_strap`` by the GDS layer check, the four bench faults of release 1.1
by the bench, and M's own ``mem_halves_swapped`` by the ``workload`` run in its
first frame (operands read back with their words exchanged). M's own checks,
clock arrival, power groups and hand-off passed again in that run.

What failed or was not run
--------------------------

- ``clk_core`` arrives 8.2 ps after release 1.1's at SS, 1.8 ps inside the
  bound, and 0.4 ps after it at FF. The trims were chosen on trial layouts
  and hold for this tree only; any change ahead of the tree needs them chosen
  again (``make mem-clock-arrival`` fails on drift).
- M has 75 more hold buffers than release 1.1, most on internal paths and
  the memory inputs that two halves now share.
- The alternative floorplan of the plan (a channel through the header rows,
  or between a bank's own halves) was not built, since the chosen channel
  routed without overflow and met every target.
- The plan's 2.0 mW per 256x32 macro is an estimate, and sign-off adds it to
  the macro's own Liberty power.
