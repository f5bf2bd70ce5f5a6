Runs
====

One row for each run that decided something. Slack is in ps, setup at the
slow corner and hold at the fast corner, func mode. Figures marked sign-off
come from the ``signoff`` command on that layout; the others are the flow's
own timing with the committed constraints read against the built tree.
Area is the die area. Each run has its record beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Buffers
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - Router DRC
     - Area (um2)
     - Record
   * - Synthesis at 1, 2, 3 buffers
     - 1 to 3
     - synthesis
     - not read
     - not read
     - not read
     - not run
     - not run
     - cells 4,731 to 6,127
     - ``synthesis_size.rst``
   * - First placement
     - 2
     - detailed placement
     - +118.7
     - 0
     - +21.3
     - not run
     - not run
     - 19,850
     - ``first_route.rst`` (flow set-up)
   * - A
     - 2
     - clock tree
     - +110.5
     - 0
     - +15.0
     - not run
     - not run
     - 19,850
     - ``first_route.rst``
   * - B
     - 2
     - clock tree
     - not read
     - not read
     - not read
     - not run
     - not run
     - 19,850
     - ``first_route.rst``
   * - C
     - 2
     - routed
     - +119.4 (sign-off)
     - 0
     - +5.7 (sign-off)
     - 0
     - 0
     - 19,850
     - ``first_route.rst``
   * - D
     - 3
     - routed
     - +148.6 (sign-off)
     - 0
     - +5.7 (sign-off)
     - 0
     - 0
     - 21,217
     - ``first_route.rst``, ``signoff_partial.txt``
   * - E
     - 3
     - whole sign-off
     - +172.3 (sign-off)
     - 0
     - +4.9 (sign-off)
     - 0
     - 0
     - 21,217
     - ``signoff_whole_1.txt``

   * - F
     - 3
     - whole sign-off
     - +166.1 (sign-off)
     - 0
     - +1.7 (sign-off)
     - 0
     - 0
     - 21,217
     - ``ir_drop.rst``, ``signoff_whole_2.txt``

   * - G
     - 3
     - post-route repair, partial sign-off
     - +166.1 (sign-off)
     - 0
     - +7.6 (sign-off)
     - 0
     - 0
     - 21,217
     - ``post_route_repair.rst``

   * - H
     - 3
     - whole sign-off, record written
     - +166.1 (sign-off)
     - 0
     - +7.6 (sign-off)
     - 0
     - 0
     - 21,217
     - ``signoff_record.txt``

   * - I
     - 3
     - release 1.0, whole sign-off with the release bars
     - +166.1 (sign-off)
     - 0
     - +7.6 (sign-off)
     - 0
     - 0
     - 21,217
     - ``make_signoff_release.txt``

   * - J
     - 3
     - routed, partial sign-off
     - +273.9 (sign-off)
     - 0
     - +1.5 (sign-off)
     - 0
     - 0
     - 21,217
     - ``area_power_recovery.rst``

   * - K
     - 3
     - routed, partial sign-off
     - +270.2 (sign-off)
     - 0
     - +8.2 (sign-off)
     - 0
     - 0
     - 21,217
     - ``area_power_recovery.rst``

   * - L
     - 3
     - routed, partial sign-off
     - +204.6 (sign-off)
     - 0
     - +7.8 (sign-off)
     - 0
     - 0
     - 21,217
     - ``area_power_recovery.rst``

   * - M
     - 3
     - routed, partial sign-off
     - +159.9 (sign-off)
     - 0
     - +7.8 (sign-off)
     - 0
     - 0
     - 21,217
     - ``area_power_recovery.rst``

   * - N
     - 3
     - routed, partial sign-off
     - +156.8 (sign-off)
     - 0
     - +7.6 (sign-off)
     - 0
     - 0
     - 21,217
     - ``area_power_recovery.rst``

   * - O
     - 3
     - whole sign-off, record written
     - +156.8 (sign-off)
     - 0
     - +7.6 (sign-off)
     - 0
     - 0
     - 21,217
     - ``signoff_record.txt``

   * - P
     - 3
     - release 1.1, whole sign-off with the release bars
     - +156.8 (sign-off)
     - 0
     - +7.6 (sign-off)
     - 0
     - 0
     - 21,217
     - ``make_signoff_release.txt``
   * - Q0
     - 3
     - release 1.1, sign-off's slack check alone
     - +156.8 (sign-off)
     - 0
     - +7.6 (sign-off)
     - 0
     - 0
     - 21,217
     - ``revision_b_eco.rst``
   * - Q
     - 3
     - revision B, sign-off without drc and faults
     - +156.8 (sign-off)
     - 0
     - +7.9 (sign-off)
     - 0
     - 20 at branch pins, none in the layout
     - 21,217
     - ``revision_b_eco.rst``
   * - R
     - 3
     - revision B, sign-off's drc with seeds 1 to 20 and 25 to 32
     - not read
     - not read
     - not read
     - 0
     - 0 markers in each run
     - 21,217
     - ``revision_b_eco.rst``, ``revb_drc_windows.txt``
   * - S
     - 3
     - release 1.1 and revision B, whole sign-off with ``--record``
     - +156.8 and +156.8 (sign-off)
     - 0
     - +7.6 and +7.9 (sign-off)
     - 0
     - 0
     - 21,217
     - ``signoff_record.txt``
   * - T
     - 3
     - release 1.2, ``make signoff`` of both configurations with the release bars
     - +156.8 and +156.8 (sign-off)
     - 0
     - +7.6 and +7.9 (sign-off)
     - 0
     - 0
     - 21,217
     - ``make_signoff_release.txt``
   * - R2
     - 3
     - revision B, sign-off's drc with seeds 37 to 48, all but seed 47 cut off after their draw
     - not read
     - not read
     - not read
     - 0
     - 0 violations in seed 47, the only one finished
     - 21,217
     - ``revision_b_eco.rst``, ``revb_drc_windows.txt``
   * - V0
     - 3
     - 1.0 GHz grade, first layout with release 1.1's grid and tree settings, whole sign-off
     - +24.3 (sign-off)
     - 0
     - +9.8 (sign-off)
     - 0
     - 0
     - 21,217
     - ``speed_grade_1g.rst``
   * - V1
     - 3
     - grade, two grids, sign-off's power and IR drop
     - not read
     - not read
     - not read
     - 0
     - 0
     - 21,217
     - ``speed_grade_1g.rst``
   * - V2
     - 3
     - release 1.1, sign-off's clocks check
     - not read
     - not read
     - not read
     - not run
     - not run
     - 21,217
     - ``speed_grade_1g.rst``
   * - V3
     - 3
     - grade, four clock tree trials, the flow's extraction
     - +20.0 (flow)
     - 0
     - +9.1 (flow)
     - 0
     - 0
     - 21,217
     - ``speed_grade_1g.rst``
   * - V4
     - 3
     - grade's synthesis with release 1.1's shift constraints, early sign-off
     - not read
     - not read
     - not read
     - not run
     - not run
     - 21,217
     - ``speed_grade_1g.rst``
   * - V5
     - 3
     - grade, final layout, whole sign-off with ``--record``
     - +26.0 (sign-off)
     - 0
     - +8.5 (sign-off)
     - 0
     - 0
     - 21,217
     - ``speed_grade_1g.rst``, ``signoff.csv``
   * - V6
     - 3
     - release 1.3, ``make signoff`` of all three configurations
     - +156.8, +156.8 and +26.0 (sign-off)
     - 0
     - +7.6, +7.9 and +8.5 (sign-off)
     - 0
     - 0
     - 21,217
     - ``make_signoff_release.txt``
   * - W0
     - 3
     - revision B, sign-off's parasitics, slack and sdc (``-j 4``)
     - +156.8 (sign-off)
     - 0
     - +7.9 (sign-off)
     - 0
     - 0
     - 21,217
     - integration notes (Shift mode and the sequential libraries)
   * - W1
     - 3
     - ``make reset-probe``, revision B's RTL in the simulator
     - not read
     - not read
     - not read
     - not run
     - not run
     - not run
     - ``reset_probe.txt``, ``speed_grade_1g.rst``
   * - W2
     - 3
     - own checks ``clock-tree`` and ``scan-hold`` of all three layouts
     - not read
     - not read
     - not read
     - not run
     - not run
     - 21,217
     - integration notes (Shift mode and the sequential libraries)
   * - W3
     - 3
     - ``make handoff`` and ``make handoff-1g`` with the shift-mode checks
     - not read
     - not read
     - not read
     - not run
     - not run
     - 21,217
     - integration notes (Shift mode and the sequential libraries)
   * - W4
     - 3
     - release 1.4, ``make signoff`` of all three configurations
     - +156.8, +156.8 and +26.0 (sign-off)
     - 0
     - +7.6, +7.9 and +8.5 (sign-off)
     - 0
     - 0
     - 21,217
     - ``make_signoff_release.txt``
   * - X0
     - 3
     - W's first layout through global route (grid 1, spare grid 8 by 10)
     - +164.6 after the tree
     - 0
     - +5.2
     - 102 gcells over the adjusted capacity, none short of tracks
     - not run
     - 21,216
     - ``derivative_w.rst``
   * - X1
     - 3
     - W's first layout, whole sign-off
     - +152.8 (sign-off)
     - 0
     - +8.0 (sign-off)
     - 0
     - 0
     - 21,216
     - ``derivative_w.rst`` (Grid)
   * - X2
     - 3
     - W, grid 2 and spare grid 15 by 6: sign-off's parasitics, slack, power and ir
     - +156.6 (sign-off)
     - 0
     - +8.5 (sign-off)
     - 0
     - 0
     - 21,216
     - ``derivative_w.rst`` (Grid)
   * - X3
     - 3
     - W, grid 3: the same checks
     - +155.2 (sign-off)
     - 0
     - +6.7 (sign-off)
     - 0
     - 0
     - 21,216
     - ``derivative_w.rst`` (Grid)
   * - X4
     - 3
     - W's final layout, whole sign-off with ``--record``
     - +155.2 (sign-off)
     - 0
     - +6.7 (sign-off)
     - 0
     - 0
     - 21,216
     - ``signoff.csv``, ``derivative_w.rst``
   * - X5
     - 3
     - W's own checks, hand-off and power groups on run X4's output
     - not read
     - not read
     - not read
     - 0
     - 0
     - 21,216
     - ``derivative_w.rst`` (Hand-off)
   * - X6
     - 3
     - release 1.5, ``make signoff`` of all four configurations
     - +156.8, +156.8, +26.0 and +155.2 (sign-off)
     - 0
     - +7.6, +7.9, +8.5 and +6.7 (sign-off)
     - 0
     - 0
     - 21,217 and 21,216
     - ``make_signoff_release.txt``
   * - Y0
     - 3
     - M's first layout through global route (rows in the pin channels, a clock buffer for each half)
     - +58.9 after the tree
     - 0
     - +4.5
     - 85 gcell edges over the adjusted capacity, none short of tracks
     - not run
     - 21,217
     - ``derivative_m.rst``
   * - Y1
     - 3
     - M, channel without rows, the halves on one buffer 20 ps early: global route and the whole flow
     - +117.4 after the tree, +150.1 after the last repair
     - 0
     - +9.1
     - 83 edges
     - 0
     - 21,217
     - ``derivative_m.rst``
   * - Y2
     - 3
     - M, whole sign-off of run Y1 with ``--record``
     - +156.7 (sign-off)
     - 0
     - +8.3 (sign-off)
     - 0
     - 0
     - 21,217
     - ``derivative_m.rst``
   * - Y3
     - 3
     - M with the grade's clock trims, the whole flow
     - +175.7 after the tree, +150.1 after the last repair
     - 0
     - +9.1
     - 67 edges
     - 0
     - 21,217
     - ``derivative_m.rst``
   * - Y4
     - 3
     - M, whole sign-off of run Y3 with ``--record``, and its own checks
     - +154.8 (sign-off)
     - 0
     - +7.9 (sign-off)
     - 0
     - 0
     - 21,217
     - ``derivative_m.rst``
   * - Y5
     - 3
     - two trial layouts of M with other root trims, sign-off's ``clocks`` only
     - not read
     - 0
     - not read
     - 0
     - 0
     - 21,217
     - ``derivative_m.rst``
   * - Y6
     - 3
     - M, BUFx4 trim and a BUFx24 for each pair of halves, the whole flow
     - +175.2 after the tree, +150.1 after the last repair
     - 0
     - +9.1
     - 68 edges
     - 0
     - 21,217
     - ``derivative_m.rst``
   * - Y7
     - 3
     - M, whole sign-off of run Y6 with ``--record``
     - +157.9 (sign-off)
     - 0
     - +7.0 (sign-off)
     - 0
     - 0
     - 21,217
     - ``derivative_m.rst``
   * - Y8
     - 3
     - M, the core clock tree's first buffer a BUFx24, the whole flow
     - +150.1 after the last repair
     - 0
     - +9.0
     - not read
     - 0
     - 21,217
     - ``derivative_m.rst``
   * - Y9
     - 3
     - M, whole sign-off of run Y8 with ``--record``
     - +156.1 (sign-off)
     - 0
     - +7.8 (sign-off)
     - 0
     - 0
     - 21,217
     - ``derivative_m.rst``
   * - Y10
     - 3
     - M's own checks, power groups and hand-off on run Y9's output
     - not read
     - 0
     - not read
     - 0
     - 0
     - 21,217
     - ``derivative_m.rst``
   * - Y11
     - 3
     - two trial layouts of M with the tree built to 55 and 50 ps of slew, ``clocks`` and the own tree check only
     - not read
     - 0
     - not read
     - 0
     - 0
     - 21,217
     - ``derivative_m.rst``
   * - Y12
     - 3
     - M's final flow: tree built to 50 ps, BUFx10 trim, BUFx16f at each header
     - +150.1 after the last repair
     - 0
     - +9.3
     - 78 edges
     - 0
     - 21,217
     - ``derivative_m.rst``
   * - Y13
     - 3
     - M's final layout, whole sign-off with ``--record``
     - +156.2 (sign-off)
     - 0
     - +7.7 (sign-off)
     - 0
     - 0
     - 21,217
     - ``derivative_m.rst``
   * - Y14
     - 3
     - M's own checks, power groups, bumps, pins, clock arrival and hand-off on run Y13's output
     - not read
     - 0
     - not read
     - 0
     - 0
     - 21,217
     - ``derivative_m.rst``
   * - Y15
     - 3
     - release 1.6, ``make signoff`` of all five configurations on a clean checkout of commit 9cecaef
     - +156.8, +156.8, +26.0, +155.2 and +156.2 (sign-off)
     - 0
     - +7.6, +7.9, +8.5, +6.7 and +7.7 (sign-off)
     - 0
     - 0
     - 21,217 and 21,216
     - ``make_signoff_release.txt``
   * - Z0
     - 3
     - the ``reset_core`` probe at 1.0 GHz over the phase of ``clk_cfg`` (no layout)
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - ``reset_phase_sweep.txt``
   * - Z1
     - 3
     - sign-off's power and IR checks of the five released layouts with the sources of the shared bump array
     - not read
     - not read
     - not read
     - 0
     - 0
     - 21,217 and 21,216
     - ``bump_pitch.rst``
   * - Z2
     - 3
     - grid trials on release 1.1's released layout (``make grid-trial``)
     - not read
     - not read
     - not read
     - not read
     - not read
     - 21,217
     - ``bump_pitch.rst``
   * - Z3
     - 3
     - layouts of the five configurations with the grids of the shared bump array (commit 08e8d7d), each signed off with ``--record``
     - +155.8 (release 1.1, sign-off)
     - 0
     - +8.8 (release 1.1, sign-off)
     - 0
     - 0
     - 21,217 and 21,216
     - ``bump_pitch.rst``
   * - Z4
     - 3
     - layouts of the five configurations with trees at 50 ps of slew and the derivatives' new root trims, each signed off with ``--record``
     - +158.5, +157.2, +26.8, +155.0 and +155.1 (sign-off)
     - 0
     - +8.5, +7.8, +6.6, +7.4 and +8.6 (sign-off)
     - 0
     - 0
     - 21,217 and 21,216
     - ``bump_pitch.rst``
   * - Z5
     - 3
     - the grade and M laid out with copied flat-tree clock gates, the grade's straps at the outer spine columns and M's first tree buffer in line below its pin (commit 008cfe6 but for the grade's trim), each signed off with ``--record``; the other three rebuilt; revision B's port figures
     - +25.0 (grade), +154.7 (M) (sign-off)
     - 0
     - +7.5, +6.9 (sign-off)
     - 0
     - 0
     - 21,217
     - ``bump_pitch.rst``
   * - Z6
     - 3
     - grade trial layouts of ``clk_core``'s root timed on sign-off's parasitics, and the grade with a BUFx4f trim (commit 008cfe6), signed off with ``--record``
     - +25.1 (sign-off)
     - 0
     - +7.7 (sign-off)
     - 0
     - 0
     - 21,217
     - ``bump_pitch.rst``
   * - Z7
     - 3
     - release 1.7, ``make signoff`` of all five configurations on a clean checkout of commit 023a4cb
     - +158.5, +157.2, +25.1, +155.0 and +154.7 (sign-off)
     - 0
     - +8.5, +7.8, +7.7, +7.4 and +6.9 (sign-off)
     - 0
     - 0
     - 21,217 and 21,216
     - ``make_signoff_release.txt``

Run E is the layout of commit c1c7119: the same flow as run D with the pad
via on M7 and the header memories 72 nm from the operand memories. It failed
only the static IR drop (4.38% VDD, 4.54% VSS against 2.5%). Run F is the
layout of commit 2472e26, with the power grid of the IR record. It gave
SIGNOFF PASS, with 2.11% VDD and 2.14% VSS of drop. Hold slack at the fast
corner fell from +4.9 to +1.7 ps with the new grid (cause in
``post_route_repair.rst``). Run G is the layout of commit 5b6c7a3, the first
with the post-route repair, timed by sign-off's parasitics, slack, electrical
and clocks checks only. Run H is a whole sign-off run with ``--record`` on a
clean checkout of commit 49b9179, whose DEF and netlist are the same files as
run G's. It wrote ``signoff.csv``. Run I is ``make signoff`` on a clean
checkout of commit f72b699: the flow, the whole sign-off under the
release bars with the eight project faults planted, the own checks and the
hand-off views. A first attempt on commit ad08f6a failed only the faults
check, because ``make signoff`` built no placed DEF for the floorplan fault to
damage. Commit f72b699 builds it.

Runs J to N are the layouts of release 1.1's recovery work, each judged by
sign-off's placement, slack and power checks (run K also electrical,
structure, equiv and gatesim). Run J stitches the scan chains again along the
tree, clocks two of the four header memories early and repairs setup to
165 ps from the tree on; its post-route stage picked the register of the port
budgets on estimated wires, and sign-off read hold +1.5 ps. Run K adds the
spare cells, the early clock of all four header memories and the constraints
read again after each extraction. Runs L and M repair setup to 120 ps on
estimated wires and 162 ps on the routed ones, M with the leakage step. Run N,
the layout of commit eaac227, repairs to 60 ps on estimated wires. Run O is ``make signoff-record`` on a clean
checkout of commit eaac227. It built the same DEF as run N, byte for byte, gave
SIGNOFF PASS with 29 checks (IR drop 2.11% VDD and 2.14% VSS) and wrote
``signoff.csv``. Run P is ``make signoff`` on a clean checkout
of commit a2e0bf7, release 1.1: the same DEF as runs N and O, SIGNOFF PASS
under the release bars with the eight faults planted and the record compared,
every own check and hand-off check passing (28 min 18 s).

Runs Q0 to T belong to release 1.2, revision B as a metal-only change of
release 1.1. Run Q0 is sign-off's slack check on release 1.1's layout, so
that both releases are timed by the same sign-off version. Run Q is revision
B's layout from the ECO stages of commit ff6e1d9, judged by every sign-off
check but drc, faults and those that need the sources alone; ``make revb-eco``
built the same DEF and netlist again. Its router count is that of the scratch
copy, in which each branch of a tapped net meets its own net at its start pin.
Runs R are drc runs of revision B with other seeds (``make revb-drc-seeds``).
Run S is ``make signoff-record`` on a clean checkout of commit 6ba8de5, and run
T is ``make signoff`` on a clean checkout of the release commit.

Runs R2 are drc runs of revision B with seeds 37 to 48, two at a time, each
with its own output folder. The window report now places the patch on
sign-off's grid of 13 by 17 windows, and runs R had drawn 48 of the 49 windows
that hold it. A run whose draw missed the last one, window 10,16 at the top
edge with the five used gates of group 72, was stopped once its window GDS
files were read. Eleven seeds (37 to 46 and 48) were cut off that way. Seed 47
drew it and finished clean (1,142 s, 0 drc violations), so every window of the patch
has now been drawn by a clean run. Seeds 21, 22 and 33 to 36 of runs R have no
report and are not counted, and run Q's drc is not counted because it checked
an earlier stream of the GDS.

Runs U study the hand-off views of both layouts, on the layouts of run T.
They are sign-off's slack check of each configuration (``--only slack``,
``-j 4``), the router's and OpenROAD's extraction of release 1.1's flow
database and of a database read from its DEF, the view stage with the new
extraction on release 1.1 from each database and on revision B, and the
``view_ports`` check of each against sign-off's parasitics. Their figures are in
the integration notes (Timing of the views).

Runs V0 to V6 belong to release 1.3, the 1.0 GHz grade of revision B. Run V0
is the whole sign-off of the grade's first layout, built with release 1.1's
grid and the tree builder's trees (commit 1bbc85e's flow). It failed the IR
drop on VSS (2.51%) and the port clock skew, and its bench failed
``reset_core`` (pending in the grade's configuration). Runs V1 are sign-off's
power and IR checks on two layouts of the same flow with other grids, on four
threads. Run V2 is sign-off's clocks check on release 1.1's layout, for the
clock arrival that the chip expects. Runs V3 are four layouts with other
clock root buffers, read with the flow's own extraction. Run V4 is the
grade's early sign-off on its synthesized netlist with release 1.1's shift
constraints in place of the grade's; it failed ``sdc`` as expected
(``set_max_delay: 1.176 (at most 1)``). Run V5 is the whole sign-off of the
final layout with ``--record`` (commit 640494d's flow, DEF equal to the last
tree trial's). Its only failure was one fault, whose expected failing run is
the pending ``reset_core``; the fault now expects any bench run, and
sign-off's faults check alone was run again (run V5b, 8 of 8). Run V6 is
``make signoff`` on a clean checkout of commit 5dec1c3, release 1.3: SIGNOFF
PASS for release 1.1 and revision B under the release bars, SIGNOFF OPEN for
the grade with only its pending rows failing, and every own and hand-off
check passing (134 min).

Runs W0 to W4 belong to release 1.4, which changes no layout. Run W0 is
sign-off's parasitics, slack and sdc groups on revision B's layout, for its
effective constraints and its timing table in shift. Run W1 is ``make
reset-probe`` at commit b974b0e: the ``reset_core`` probe of backdoor writes at
850 MHz and 1.0 GHz with the released stimulus and with the command raised
during the reset, the probe's own fault with and without the probe, and a
sweep of the period. Runs W2 are the own checks ``clock-tree`` and
``scan-hold`` of the three layouts with the shift copies of the sequential
libraries (commits 55f327e and 005c4df), each also once with the kit's files,
which failed (401 of 12,145 scan inputs with a hold check, 413 on the grade).
Release 1.1's ran on the parasitics of run V2, since the cached output of its
whole run had judged an earlier DEF. Runs W3 are ``make handoff`` and ``make
handoff-1g`` with the constraints resolved with those copies and the new
checks (commits 9532b45 to 3e45086, 16 min each): both passed, and the checks
failed once on release 1.3's shift constraints of the grade and on the new
ones read with the kit's files.

Run W4 is ``make signoff`` on a clean checkout of commit c8dcea8, release 1.4
(194 min 31 s). It rebuilt the three DEFs equal to their release runs', gave
SIGNOFF PASS for release 1.1 and revision B under the release bars and SIGNOFF
OPEN for the grade with only its pending rows open, and every other check of
the run passed: the reset probe, the own checks of all three layouts with
``scan-hold``, the grade's clock arrival, the power groups, and both hand-offs
with ``mode_references`` and ``shift_constraints``.

Runs X0 to X6 belong to release 1.5, derivative W: revision B's block in a
strip 214.110 um wide by 99.090 um tall. Run X0 is W's first layout through
global route (commit 7aebdbc's flow, with release 1.1's spare grid), with the
paths by class after the first global placement of W and of release 1.1's own
flow database, the stage reports and the maps. Run X1 is the whole sign-off of
W's first routed layout (commit 7aebdbc): every check passed but ``ir`` (VSS
20.6 mV, 2.95%, at bank 0's header macro) and ``record`` (no row for W yet).
Runs X2 and X3 are sign-off's parasitics, slack, power and ir on the layouts of
the second and third grids (the third is commit b6e0aed's flow). Run X4 is the
whole sign-off of the final layout, DEF 27a90396...cf6e12, with ``--record``
(SIGNOFF PASS, 29 checks; the seven faults that apply only at a release were
not planted). Run X5 is W's own checks, hand-off and power groups on run X4's
output. Faults ``scan_chain_broken``, ``gds_m8_strap`` and ``macro_off_row``
were also planted by hand in copies of W's files, and each check printed the
configuration's expected failure.

Run X6 is ``make signoff`` on a clean checkout of commit b3aeb86 (189 min 26
s). At 22:26, while its first pair of sign-offs ran, the checkout was moved
to commit a8d689c, which changes only the hand-off check (W's pin sides), its
make setting, the hold buffer report and the tools' README; the hand-off,
own-check and power-group steps ran with those files. The hand-off check of
b3aeb86 held W's abstract to release 1.1's pin sides and would have failed
it. The run rebuilt the four DEFs equal to their release runs' (W's
27a90396...cf6e12 for the first time from a clean checkout), gave SIGNOFF
PASS under the release bars for release 1.1 (30 checks), revision B (31) and
W (30, faults 8 of 8, record 18 of 18 against run X4), SIGNOFF OPEN for the
grade with only its pending rows open, and every other check passed: the
reset probe, the own checks of the four layouts, the grade's clock arrival,
the power groups and the three hand-offs. The four sign-offs ran two at a
time on 7 cores each.

Runs Y0 to Y15 belong to derivative M, revision B's block with each bank's
operand memory in two 256x32 macros in release 1.1's outline and pins, on the
way to release 1.6. Run Y0 is M's first layout through global route with the
first-placement paths by class; Y1, Y3, Y6, Y8 and Y12 are whole flows that
changed the clock tree step (record of derivative M, Clock tree and arrival);
Y2, Y4, Y7, Y9 and Y13 are whole sign-offs of those layouts with ``--record``.
Run Y2 failed only ``frozen``, which could not read release 1.1's DEF without
the 256x64 macro's abstract (added to M's configuration after it); its clocks
arrived 30 ps early and 29 ps late. Run Y4 gave SIGNOFF PASS with ``clk_core``
5.9 ps early at FF, and its own clock tree check failed on the inner halves'
clock slew. Runs Y5 and Y11 are trial layouts in folders of their own, judged
by sign-off's ``clocks`` and the own tree check alone. Run Y10's own clock
tree check failed at 62 ps (a gated flop and the header clock pins); its
hand-off and power groups passed.

Run Y15 is release 1.6: ``make signoff`` on a clean checkout of commit 9cecaef
(252 min 41 s), with an empty home folder and no locked copy of the limits beside
it, so that ``lock`` was not applicable. The checkout was not changed while it
ran. The five sign-offs ran three at a time (release 1.1, revision B and the
grade) and then two (W and M), each on 5 cores, as ``make signoff`` does. The
run rebuilt the five DEFs equal to those signed off (M's f8b63900...267ce for
the first time from a clean checkout), passed the bump and pin tables, gave
SIGNOFF PASS under the release bars for release 1.1 (29 checks, faults 8 of 8),
revision B (30, faults 9 of 9), W (29, faults 8 of 8) and M (30, faults 9 of 9,
record 18 of 18 against run Y13), SIGNOFF OPEN for the grade with only its
pending rows open, and every other check passed: the reset probe, the own
checks of the five layouts, the grade's and M's clock arrival, the power
groups of the five and the four hand-offs.

Run Z0 is ``make reset-phase-sweep``: the ``reset_core`` probe of backdoor
writes on revision B's RTL at 1.0 GHz, with the start of ``clk_cfg`` shifted
by 0 to 0.99 ns in 0.01 ns steps and each probe's reset delayed by 0 to 4 core
cycles, so that the release of ``rst_core_n`` falls at 500 offsets over the
``clk_cfg`` period (1,500 probes). The requester samples the register's
acknowledge 67.5 or 72.5 ns after the command's request and 68.7 to 73.7 ns
after the release. Every run ends with the bench's known late-acknowledge
failure at 1.0 GHz, which the sweep does not judge.

Runs Z1 to Z4 move every configuration to one bump array of both rails at a
30 um pitch (record Bump pitch). Run Z1 is sign-off's power and IR checks of
the five released layouts with the sources of that array, 12 bumps a rail:
every layout missed 2.5% or its own target (release 1.1 and revision B
23.2 mV). Runs Z2 are grid trials (``make grid-trial``) on release 1.1's
released layout. Run Z3 is the layout of each configuration with the new
grids at commit 08e8d7d, revision B laid out from its RTL, each signed off with
``--record``; the own clock tree check and the derivatives' clock arrival
failed. Run Z4 is the layout of each configuration with trees built to 50 ps
and new root trims, each signed off with ``--record`` (sign-offs three and
then two at a time on 3 to 5 cores each), with the own checks, revision B's
hand-off and the power groups of release 1.1, revision B and W on their
output. Run Z5 lays out the grade and M again: a clock gate of a flat tree
with more than 32 registers is copied, the grade's outer spine columns carry
four more M7 straps, and M's first ``clk_core`` tree buffer stands in line
below its pin. M passed every target (sign-off, own checks, clock arrival,
power groups, hand-off); the grade met its drop targets but arrived 5.2 ps
early at FF. Run Z5 also rebuilt release 1.1, revision B and W equal to run
Z4's DEFs, and took revision B's port figures. Run Z6 chose the grade's
``clk_core`` root on trial layouts timed with sign-off's parasitics (``make
grade-clock-trial``) and signed off the grade with a BUFx4f trim, with its own
checks, power groups and hand-off.

Run Z7 is release 1.7: ``make signoff`` on a clean checkout of commit 023a4cb
(202 min 9 s), with an empty home folder and no locked copy of the limits beside
it, so that ``lock`` was not applicable. The checkout was not changed while it
ran. The five sign-offs ran three at a time (release 1.1, revision B and the
grade) and then two (W and M), each on 5 cores, as ``make signoff`` does. The
run rebuilt the five DEFs equal to those of runs Z4 to Z6, passed the bump,
bump pitch and pin checks, gave SIGNOFF PASS under the release bars for
release 1.1 (29 checks, faults 8 of 8), revision B (29, faults 8 of 8), W (29,
faults 8 of 8) and M (30, faults 9 of 9), each with record 18 of 18, and
SIGNOFF OPEN for the grade with only its pending rows open. Every figure
equals its run with ``--record``. The reset probe, the own
checks of the five layouts, the grade's and M's clock arrival, the power
groups of the five and the four hand-offs passed. The excerpt is
``make_signoff_release.txt``.
