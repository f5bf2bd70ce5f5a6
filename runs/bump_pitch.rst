Bump pitch
==========

The requirement feeds each rail from bump points on M7 at a 30 um pitch. The bump plan up to release 1.6 gave each
rail its own 30 um array and offset the VSS columns 15 um from VDD, so bumps of the two rails stood 15 um apart along
every row: 48 bumps on the 127.98 x 165.78 um die, 24 a rail. A 30 um array shared by both rails gives about half.

The plan now takes turns by row. A row holds the bumps of one rail on that rail's columns, 30 um apart, and the next
row the other rail's, 15 um along, so neighbouring bumps of the two rails stand 33.5 um apart. The columns and their
straps are unchanged, and each rail has 12 bumps, fed every 60 um along its columns. ``make bump-pitch`` fails on two
bumps of any net closer than 30 um. On the present plan (``flow/bump_sources.tcl`` with every row feeding both rails,
the points of release 1.1's committed sources) it printed::

    FAIL bump_pitch: build/bumps/present.toml, 48 bumps (24 VDD, 24 VSS), closest 15.00 um (VDD at 56.49 7.89, VSS at 71.49 7.89), 42 pairs closer than 30 um

and on the committed sources of release 1.6, which carry no bump centres, ``FAIL bump_pitch: cannot read
signoff/ade_bumps.toml: no bump lines for VDD``.

The released layouts with the new sources
-----------------------------------------

Run Z1 is sign-off's power and IR checks (``--only power,ir``) of the five released layouts, rebuilt equal to their
release DEFs, with sources written by the new plan from each DEF. Revision B's ran at commit 60fa6fb in a checkout of
its own, since its patch needs release 1.1's released layout.

.. list-table:: Static drop with 12 bumps a rail (run Z1), against 24 (release runs)
   :header-rows: 1

   * - Layout
     - VDD (mV)
     - VSS (mV)
     - Limit, own target (mV)
     - With 24 bumps (mV)
   * - Release 1.1 (485af0d5...f379247)
     - 23.2 (3.31%)
     - 22.8 (3.25%)
     - 17.5
     - 14.8, 15.0
   * - Revision B (28f81769...92f6be)
     - 23.2 (3.31%)
     - 22.8 (3.25%)
     - 17.5
     - 14.8, 15.0
   * - Grade (3a7f5d95...1c49ee)
     - 20.8 (2.98%)
     - 20.6 (2.94%)
     - 17.5; 14.3 VDD, 14.6 VSS
     - 11.8, 11.9
   * - W (27a90396...cf6e12)
     - 15.2 (2.18%)
     - 15.6 (2.23%)
     - 17.5; 14.8 VDD, 15.0 VSS
     - 7.55, 11.4
   * - M (f8b63900...267ce)
     - 18.6 (2.66%)
     - 18.2 (2.60%)
     - 17.5; 14.3 VDD, 14.5 VSS
     - 10.5, 10.5

Every layout misses its limit or its own target, so each was laid out again with a new grid. As before, the worst
point of release 1.1, the grade and M is the header macro under the spine bundle of the other rail. It now draws its
current up to 19 um along the spine bundles from the nearest bump of its rail, against 4 um before, and each spine
bundle is fed every 60 um.

Grid trials
-----------

Runs Z2 are ``make grid-trial`` on release 1.1's released layout (commit 60fa6fb's DEF, with the power of run Z1):
OpenROAD's static IR analysis with the grid built again by ``flow/pdn_1g.tcl`` under the settings below and fed at
the new plan's points. The signal wires stay, so these grids are not legal layouts, only a comparison.

.. list-table:: Release 1.1's layout, 61.15 mW (runs Z2)
   :header-rows: 1

   * - Grid
     - VDD (mV)
     - VSS (mV)
   * - As released (M6 pairs at 5.4 um, spine bundles of 4)
     - 22.6
     - 22.6
   * - M6 pairs at 2.7 um
     - 17.4
     - 17.4
   * - Spine bundles of 8 (4 more away from the centre line)
     - 19.6
     - 20.0
   * - Both, the grid chosen
     - 14.5
     - 14.8
   * - M6 pairs at 2.7 um and spine bundles of 12
     - 13.7
     - 14.0

``make grid-trial`` read the layout of run Z3 below, with that run's power, at 14.5 mV on VDD and 14.8 mV on VSS,
0.3 and 0.2 mV under sign-off.

- Halving the pitch of the M6 pairs takes 5 mV off at the headers, since the current crosses 11 um of M6 from the
  spine bundle to the straps over the header.
- Four more straps in each spine bundle take another 3 mV once M6 is dense, because the bundle now carries the header's
  current up to 19 um to a bump. They go away from the centre line, where the straps of the other rail over the
  headers leave no room, and stay within 7.5 um of the column's centre, under the bump pad.
- Eight more straps gain only 0.8 mV, so release 1.1 keeps four. The derivatives, which must leave the chip a
  smaller share, take eight.

New grids
---------

.. list-table::
   :header-rows: 1

   * - Configuration
     - M6 pairs
     - Spine bundles
     - Other M7
   * - Release 1.1, revision B
     - 2.7 um (was 5.4)
     - 8 straps (was 4)
     - as before
   * - Grade
     - 1.8 um (was 2.7)
     - 12 straps (was 4)
     - as before
   * - W
     - as before (a third of the pitch over the macro row)
     - bundles of 6 under the columns over and beside the headers (was 4)
     - as before
   * - M
     - 1.8 um (was 2.7)
     - 12 straps (was 4)
     - as before

Every configuration keeps its bump columns, so the chip's bump map is one for the four configurations in the product's
outline. W keeps its own map.

Revision B was a metal-only change of release 1.1's routed layout. Its patch table names the layers of every tapped net
in that layout, and on release 1.1's new layout ``make revb-eco`` stops at its first check (``FAIL layers: _15737_
has M1 M2, the table says M1 M2 M3``, and five more nets). Revision B is therefore laid out from its own RTL with release 1.1's
flow (``make revb-final``, in ``build/revb``). The patch, its scripts and the drc window targets stay in the tree and
run at commit 60fa6fb. Sign-off's ``frozen`` check, the goals of zero cells added, removed, moved or resized, the 56
nets routed again and the ``held_layer_jog`` fault belonged to the patch and are left out of revision B's
configuration.

Layouts and sign-off
--------------------

Run Z3 is the layout of each configuration with these grids (commit 08e8d7d) and a whole sign-off of each with
``--record``. Release 1.1 (14.8 and 15.0 mV), revision B (14.8 and 15.0 mV) and W (13.6 and 14.3 mV) passed, and M
passed with 12.4 and 12.6 mV. Three targets outside sign-off were missed:

- The own clock tree check read 62 ps of slew at SS at 25 of release 1.1's flop clock pins and 65 ps on W (bound
  60 ps). The trees had been built to 60 ps on estimated wires, and the denser M6 pairs add load to the routed clock
  nets. Release 1.1, revision B, W and the grade now build their trees to 50 ps, as M already did.
- M's ``clk_core`` arrived 35 ps and the grade's 18 ps after revision B's at SS. Both had a trim buffer at the root of
  ``clk_core``, chosen for the earlier grid. On trial layouts timed by sign-off's ``clocks`` check, M without its
  BUFx10 trim arrived 9.0 ps late at SS and 7.6 ps at FF, and with a BUFx4f trim 28.7 and 16.1 ps late. The grade with
  M6 pairs at 1.35 um arrived 44 ps late. The grade and M now have no ``clk_core`` trim and M no larger first tree
  buffer.
- The grade's VSS drop was 14.8 mV against its 14.6 mV, at an SRAM clock buffer west of the VDD spine bundle, midway
  between two VSS bump rows. ``make grade-grid-trial`` on that layout read 13.7 and 14.6 mV as built (13.8 and 14.8 at
  sign-off), 12.4 and 13.9 mV with M6 pairs at 1.35 um and no change with two straps in every outer column. The denser
  M6 slowed the clock tree too much, so the grade keeps 1.8 um.

Run Z4 is the layout of each configuration with those trees and trims (commit 4732e3d) and a whole sign-off of each
with ``--record``. The pictures of its layouts are ``ade_revb_layout.png``, ``ade_1g_layout_z4.png``,
``ade_wide_layout_z4.png`` and ``ade_mem_layout_z4.png`` beside this file, each the flow's picture of its final DEF
(``flow/picture.tcl``), and ``signoff_bump_pitch.txt`` holds excerpts of the five sign-offs.

.. list-table:: Run Z4, whole sign-off with ``--record`` (SS setup and FF hold in ps, drop in mV)
   :header-rows: 1

   * - Layout
     - Verdict
     - Setup, hold
     - VDD, VSS drop
     - Own target
     - ``clk_core`` arrival SS / FF, from revision B's
   * - Release 1.1 (8d9a90d5...1da85)
     - SIGNOFF PASS, 29 checks
     - +158.5, +8.5
     - 14.8, 15.0
     - 17.5 (2.5%)
     - 258.6 / 142.5 ps (its own)
   * - Revision B (30051b58...d6257b)
     - SIGNOFF PASS, 29 checks
     - +157.2, +7.8
     - 14.8, 15.0
     - 17.5 (2.5%)
     - 265.8 / 150.5 ps, the reference
   * - Grade (94036915...75ce04e)
     - SIGNOFF OPEN on its pending rows only, 26 passed
     - +26.8, +6.6
     - 13.8, 14.7
     - 14.3, 14.6
     - +7.4 / +1.3 ps
   * - W (d9522e3c...f49973)
     - SIGNOFF PASS, 29 checks
     - +155.0, +7.4
     - 13.6, 14.3
     - 14.8, 15.0
     - 255.4 / 138.9 ps (its own)
   * - M (6442749a...79458b)
     - SIGNOFF PASS, 30 checks
     - +155.1, +8.6
     - 12.4, 12.6
     - 14.3, 14.5
     - +16.5 / +1.7 ps

Every layout meets 2.5% a rail. Revision B leaves the chip 2.7 mV on VDD and 2.5 mV on VSS, the shares of release
1.6, so the derivatives' own targets are those of release 1.6. The grade misses its VSS target by 0.1 mV, at the SRAM
clock buffer west of the VDD spine bundle where run Z3 read 14.8 mV: that spot lies 11 um from the nearest VSS
column and 30 um along it from the nearest VSS bump. M6 pairs at 1.35 um would meet it (run Z3's trial) but slow the
grade's tree beyond its root trims. The grade's miss stays open.

Own checks on run Z4's output (``make own-checks`` and its per-configuration targets): scan shift, the four-state
checks, Vt mix, GDS layers, the clock tree (flop and macro clock pins at most 60 ps at SS), scan hold and spare cells
passed on release 1.1, revision B and W, and on the grade all but the clock tree. On M all passed but the clock tree,
where one flop clock pin of ``clk_core`` reaches 63 ps at SS and 39 flops of ``clk_cfg`` up to 72 ps. Revision B's
``four-state-final`` first failed with no verdict, because release 1.1's own checks wrote the same simulation folder at
the same time, and passed when run alone. ``make handoff`` passed every check on revision B's layout (view ports
within 1% or 0.5 ps, worst ``scan_out[10]`` +0.93 ps at SS).

The grade's own clock tree check failed on ``clk_cfg``: its flat tree, one BUFx16f for 79 flops, reaches 64 ps of slew
at SS at 39 of them over the denser M6 (bound 60 ps; sign-off's slew check at TT passed). The 39 are the registers of
the register port's request gate, which drives them without buffers; M's are the same. M's ``clk_core`` arrives
16.5 ps after revision B's at SS (bound 10 ps): revision B's tree, built to 50 ps, arrives 9 ps earlier than in run
Z3, and M's trial without its trim had been judged against run Z3's. Both stay open, and so does the grade's VSS
drop. ``make handoff-wide`` and ``make handoff-1g`` passed every check on W's and the grade's layouts, the grade's
abstract equal to revision B's in outline and signal pins, and ``make power-groups`` passed on release 1.1, revision B,
W and the grade.

Runs Z5 and Z6: the grade's VSS drop and the trees of the grade and M
---------------------------------------------------------------------

Three targets were left open by run Z4: the grade's VSS drop (14.7 mV against 14.6), the own clock tree check on the
grade and M (the register port's request gate drives 39 registers with no buffer, 64 and 72 ps of slew at SS, and one
of M's ``clk_core`` flops at 63 ps), and M's ``clk_core`` arrival (16.5 ps after revision B's at SS, bound 10).

- VSS drop. Sign-off's map of run Z4 puts the grade's VSS peak under the VDD spine bundle at the VDD bump
  (56.49, 67.89), 30 um from the VSS bump rows, where the VSS current crosses 10 um of M6 to the VSS column at
  41.49 um (four straps, 40.46 to 42.58 um). ``make grade-grid-trial`` on run Z4's layout with its power (67.58 mW in
  the trial's terms) read 12.94 and 14.01 mV as built, 11.76 and 12.04 mV with four more straps on each outer spine
  column toward the centre line (VSS to 45.39 um, VDD from 82.64 um), and 10.92 and 11.06 mV with eight. The grade takes
  four (``GRID_SPINE_INNER_STRAPS``); each stays within 7.5 um of its bump, and the bump centres are unchanged.
- Register port clock. A clock gate of a flat tree that drives more than ``CLOCK_FLAT_GATE_SINKS`` (32) registers is
  copied: each copy takes the clock, enable and test enable of the gate and an equal share of the registers, west to
  east, and stands at their centre (``flow/cts_1g.tcl``). Sign-off's ``equiv`` proves the copies as enables. The
  request gate becomes two gates of 19 and 20 registers in the grade and M.
- M's ``clk_core``. M's tree has one level more than revision B's on most paths (path depth 5 to 7 against 5 to 6,
  twelve buffers at a fourth level against two), and the extra stage's cell delay grows at SS, so M came out late at
  SS and on time at FF. Trial layouts with a tighter slew aim
  (40 ps: 34 ps later at SS; 45 ps: the tree builder gave the port two first buffers) or the first buffer beside the
  port (the port's 80 um wire then hangs on the buffer's output, 15 ps earlier at SS but 8 ps later at FF) did not
  close it. With the first buffer in line below the ``clk_core`` pin (``CLOCK_ROOT_PLACE``), the port's wire runs
  straight, and M arrives 7.3 ps after revision B's at SS and 1.6 ps before it at FF.

Run Z5 is the layout of the grade and M with these changes (the grade's and M's flow settings of this commit but for
the grade's ``clk_core`` trim), each signed off with ``--record``; ``make release-1.1-check``, ``revb-check`` and
``wide-check`` rebuilt the other three layouts equal to run Z4's after the change to ``flow/bump_sources.tcl``, and
``make mem-check`` rebuilt M's equal to run Z5's. M passed every target: SIGNOFF PASS (30 checks, setup +154.7 ps,
hold +6.9 ps, drop 12.4 and 12.6 mV), the own checks (clock tree 59 ps at its worst flop, ``clk_cfg`` within 60 ps),
``make mem-clock-arrival`` (+7.3 / -1.6 ps on ``clk_core``, -7.7 / -1.7 ps on ``clk_cfg``), ``make power-groups-mem``
and ``make handoff-mem`` (every check, view ports within 1% or 0.5 ps, the abstract equal to revision B's in outline
and signal pins). The grade read 12.6 mV on VDD and 12.8 mV on VSS, but its ``clk_core`` arrived 8.7 ps before
revision B's at SS and 5.2 ps at FF, 0.2 ps over the bound: the new grid moved its placement and its tree.

``make grade-clock-trial`` (``flow/clock_trial.tcl``) times the port registers of a routed layout with sign-off's
parasitics (``signoff run --only parasitics``), for comparing trial layouts; its means differ from sign-off's by an
offset, so only differences count. On the grade's layouts, against run Z5's layout (282.1 ps at SS, 162.3 ps at FF):

.. list-table:: Grade, ``clk_core`` trials (run Z6), mean arrival at the port registers against run Z5's layout (ps)
   :header-rows: 1

   * - Root of ``clk_core``
     - SS
     - FF
     - Expected against revision B, SS / FF
   * - BUFx24 as the first tree buffer (``CLOCK_ROOT_CELL``)
     - -2.7
     - -0.2
     - -11.4 / -5.4
   * - BUFx24 and a BUFx6f trim
     - +19.5
     - +11.2
     - +10.8 / +6.0
   * - BUFx24 and a BUFx4f trim
     - +19.1
     - +9.7
     - +10.4 / +4.5
   * - BUFx4f trim (``CLOCK_ROOT_TRIM``), chosen
     - +14.5
     - +5.6
     - +5.8 / +0.4

The first row was timed by an earlier form of the same script with the flow's constraints, and its layout was not kept.
Run Z6 is the grade's layout with the BUFx4f trim (commit 008cfe6), the same DEF as its trial, signed off with
``--record``: SIGNOFF OPEN on its pending rows only (26 passed), setup +25.1 ps, hold +7.7 ps, drop 12.6 mV on VDD
(1.80%) and 12.8 mV on VSS (1.83%) at the header macros of banks 1 and 2, against the grade's 14.3 and 14.6 mV, and
``clk_core`` 5.1 ps after revision B's at SS and 0.8 ps at FF (``clk_cfg`` 7.6 and 0.8 ps before).
On its output the own checks passed (clock tree: worst flop 51 ps and macro 60 ps at SS, ``clk_cfg`` 56 ps), and so
did ``make grade-clock-arrival``, ``make power-groups-1g`` and ``make handoff-1g`` (every check, view ports within 1%
or 0.5 ps, worst ``scan_out[11]`` +1.29 ps at SS, the abstract equal to revision B's in outline and signal pins).
``signoff_z5_z6.txt`` beside this file holds excerpts of the three sign-offs, and ``ade_mem_layout_z5.png`` and
``ade_1g_layout_z6.png`` are the flow's pictures of M's and the grade's final DEFs.

Run Z5 also took the port figures of revision B's layout of run Z4 (``make port-timing`` with that run's parasitics),
which the integration notes now give: the worst setup at SS is ``msg0_valid`` at 169.2 ps, and the worst port hold
``msg0_operand[25]`` at 9.0 ps at FF.

Release run
-----------

Run Z7 is ``make signoff`` on a clean checkout of commit 023a4cb, release 1.7 (run record Runs, excerpt
``make_signoff_release.txt``). It rebuilt the DEFs of runs Z4 (release 1.1, revision B, W), Z5 (M) and Z6 (the grade)
byte for byte and gave the same sign-off figures under the release bars: SIGNOFF PASS for release 1.1, revision B, W
and M, SIGNOFF OPEN for the grade on its pending rows only. The bump pitch check, the own checks, clock arrival, power
groups and hand-offs passed.

Not run
-------

- The port figures of the layouts of release 1.1, the grade, W and M (revision B's are run Z5's).
- A third grid for any configuration: each met 2.5% a rail with the grids above.
