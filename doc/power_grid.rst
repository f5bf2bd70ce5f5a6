Power grid
==========

The block is fed from bumps on M7, the top metal of the reduced stack. The bumps of both rails form one array at a
30 um pitch, so no two bumps stand closer than 30 um, and the limit is a static drop of 2.5% per rail. The grid is
built by ``flow/pdn.tcl`` with pdngen. Every position in it is derived from the die and core of the floorplan by query,
so the script needs no change when the outline moves.

Bump plan
---------

The bump array is anchored on the vertical centre line of the die, which is also the axis of the macro spine.

- Bump columns step 15 um. The first column west of the centre line carries VDD and the first east of it VSS, and the
  nets alternate from there, so each net has a column every 30 um.
- Bump rows step 30 um and are centred on the core. The number of rows is the smallest that leaves each core edge within
  15 um of a row. On a core 165.8 um high this gives six rows, 8 um from the north and south edges.
- The rails take turns by row. The southmost row holds a VDD bump on every VDD column, the next a VSS bump on every VSS
  column, and so on. Bumps in a row stand 30 um apart and bumps of neighbouring rows 33.5 um apart (15 um across and
  30 um up), so each rail is fed every 60 um along its columns.
- A column is used only if its straps fit inside the core. On a core 127.9 um wide this gives eight columns and four
  bumps a row, 24 bumps in all and 12 a rail.
- The four columns nearest the centre line carry bundles of straps. The two beside the centre line lie over the macro
  spine (VDD at 56.5 um, VSS at 71.5 um), and the next two (VSS at 41.5 um, VDD at 86.5 um) take part of the spine's
  current. The other columns have a single strap.

``flow/bump_sources.tcl`` holds this plan. The grid script reads it to place the M7 straps, and it also writes the
source points for the sign-off IR check, so the two always agree (see below). ``make bump-pitch`` holds the bumps of
every configuration at least 30 um apart.

Layers
------

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54 (rows)
     - rails on the cell rows
   * - M5
     - vertical
     - 0.12
     - 5.4 a pair
     - platform straps, joined to M2 by via stacks
   * - M6
     - horizontal
     - 0.288
     - 2.7 a pair
     - half the platform's pitch, the same everywhere
   * - M7, regular column
     - vertical
     - 0.544
     - one strap under each bump column
     - carries each bump's current north and south
   * - M7, bundle
     - vertical
     - 4 x 0.544 on a 0.704 step (2.18 um of metal)
     - the two columns next to the spine columns
     - takes part of the spine's current
   * - M7, spine bundle
     - vertical
     - 8 x 0.544 on a 0.704 step (4.35 um of metal)
     - the two columns beside the centre line, four straps centred on the column and four more away from the
       centre line
     - feeds the SRAM spine
   * - M7, other rail over the headers
     - vertical
     - 8 x 0.544 on a 0.704 step
     - beside each spine bundle, toward the centre line
     - no bump, gathers current from every M6 strap along the spine
   * - M5 over header macros
     - vertical
     - 0.12
     - 0.54 a pair
     - joins the macro rails on M4 to M6
   * - M5 over operand macros
     - vertical
     - 0.12
     - 1.08 a pair
     - joins the macro rails on M4 to M6

The M7 straps are pins of the block (``define_pdn_grid -pins M7``), so the abstract shows where the bumps land. The
straps over the headers are pins too, although no bump lands on them.

Derivation
----------

Sign-off charges each macro its Liberty power plus the estimate of the specification, so a header macro draws 7.2 mW
and an operand macro 5.9 mW, and the eight macros take 52.7 mW of the 61 mW of the workload. At 0.7 V each rail draws
about 87 mA, about 7 mA from each of its 12 bumps. The drop budget is 17.5 mV (2.5% of 0.7 V).

- A rail is fed every 60 um along each of its columns, and the columns of one rail stand 30 um apart, all fed in the
  same rows. Current over the logic therefore runs up to 30 um along the M7 straps and the M5 pairs to a bump row, and
  up to 37 um past the last row of a rail to the core edge.
- Most of the drop arises at the header macros. Each lies under the spine bundle of one rail and 11 um from the spine
  bundle of the other, which it reaches only over M6. The bumps nearest a header stand 11 to 19 um along the spine
  bundles from its middle.
- Eight M7 straps of the other rail therefore continue each spine bundle toward the centre line, over the header
  macros. They join every M6 strap of their rail along the spine, so the current reaches a header over many M6 straps
  in parallel. Together the two sets fill the M7 between the spine bundles, where almost no signal wires ran.
- The spine bundles carry the spine's current up to 30 um to a bump. Four more straps on the side away from the centre
  line halve their resistance, and they lie over the operand macros and the spine's logic, within 7.5 um of the
  column's centre and so under the bump pad.
- M6 pairs at 2.7 um, half the platform's pitch, carry the current across to the header and to the columns of each
  rail. They take 21% of M6.
- The bundles at the next columns take part of the spine's current, so less of it runs along the spine bundles.
- The deck allows M7 no wider than 0.64 um (M7.W.2), so a wide strap is a bundle. pdngen drops a strap of the bundle
  that stands nearer than 0.16 um to its neighbour, so the bundle uses a 0.704 um step, which is 11 M7 tracks.

Each regular column costs 11 M7 tracks, each next-column bundle 41 and each spine bundle 85. East of the spine, where
the bank buses run north and south, one bundle and two regular columns take 63 of the 722 M7 tracks (9%). The spine
bundles and the straps over the headers lie over the spine and take no track from that region.

Vias
----

- pdngen's default arrays between M6 and M7 put the V6 cuts 34 nm apart, and the deck requires 45 nm (V6.S.1-2-3). Every
  M6 to M7 connection, in the core grid and in the macro grid, therefore has ``-cut_pitch {0.078 0.078}``.
- Without the cut pitch the KLayout deck reported 52 V6.S.1-2-3 markers on a test floorplan of the planned size with a stand-in
  netlist, and none with it.
- With it, the M5 to M7 part of the deck reports only via-width markers under wide straps (V4.M5.AUX.2, V5.M6.AUX.2,
  V6.M7.AUX.2). Sign-off counts these classes among those that a stock ASAP7 block shows.
- A single 2 um M7 strap in place of the bundle gave 8 M7.W.2 markers in the same test.

SRAM macros
-----------

The fakeram and fakeregfile macros have their supply rails on M4 across their full width. Two macro grids, found by
master name, put M5 straps over each macro and connect M4 to M5, M5 to M6 and M6 to M7. The few M5 to M6 vias over a
macro carry all of its current, so denser M5 gives more V4 and V5 cuts where they are needed.

- Over the operand macros (``fakeram*``) the pairs of straps step 1.08 um from an offset of 0.19 um.
- Over the header macros (``fakeregfile*``), which draw the most current for their area, they step 0.54 um from an
  offset of 0.28 um. This took about 1 mV off the drop at the headers.
- At these offsets every strap lies wholly on the rails or off their ends, in R0 and MY alike. At other offsets
  pdngen left a strap at the rail ends without vias (PDN-0110).
- The grids have a halo of 0.1 um in x. The two macros of a pair stand 0.13 to 0.28 um apart across the centre line,
  and with the 2 um halo of the rows their grids overlapped, so pdngen left out the two pairs of straps nearest the
  centre line on every macro. The halo in y stays that of the rows.

The grid script also ran inside the stock flow on the platform's small test design, with the reduced platform, through
to GDS. The flow's KLayout deck then reported only marker classes of a stock block, and the GDS held no shape above M7.

Sources for the IR check
------------------------

The sign-off IR check takes its feed points from ``power.sources``. ``flow/bump_sources.tcl`` writes them as a TOML
fragment, with one point on each M7 strap under each bump. A bump pad at a 30 um pitch is taken to reach 7.5 um from
its centre, so it covers the whole bundle::

    tclsh flow/bump_sources.tcl FLOORPLAN.def signoff/ade_bumps.toml
    tclsh flow/bump_sources.tcl DIE_WIDTH DIE_HEIGHT CORE_MARGIN signoff/ade_bumps.toml

The first form takes the die from ``DIEAREA`` and the core from the rows of the DEF (``make bumps``, checked by
``make bumps-check``). The straps over the headers carry no source. The file says in its first line that it is
generated, and it must be written again after any change of the outline or of the bump plan. Its comment lines
``# bump NET X Y`` give each bump's centre, and ``make bump-pitch`` (``checks/bump_pitch.py``) fails on two bumps of
any net closer than 30 um, on a source point farther than 7.5 um from a bump of its net, and on a bump without one.

The solver drops a source whose square holds none of its nodes. The nodes on a strap lie about 0.64 um apart, so a
0.544 um square can miss them. The sign-off check stretches such a source along its strap to the nearest node.

Sign-off figures
----------------

The sign-off IR check uses the workload's own power on the routed block, with the bump points of
``signoff/ade_bumps.toml`` as sources and the kit's resistances. Each macro draws its Liberty power plus the estimate
of the specification (3.5 mW for each 256x64 macro, 2.5 mW for each 64x64 macro). The figures below come from run Z4,
the whole sign-off of revision B's layout with this grid.

.. list-table:: Static drop, workload power 61.28 mW, supply 0.7 V
   :header-rows: 1

   * - Rail
     - Worst drop
     - Limit
     - Worst instance
   * - VDD
     - 14.8 mV (2.11%)
     - 17.5 mV (2.5%)
     - header macro of bank 1
   * - VSS
     - 15.0 mV (2.14%)
     - 17.5 mV (2.5%)
     - header macro of bank 2

The worst point of each rail is the header macro under the spine bundle of the other rail. ``make grid-trial``
(``flow/grid_trial.tcl``) builds a routed layout's grid again with other settings and solves the drop with OpenROAD's
static IR analysis, fed at the plan's points and with each instance's power from a sign-off power run. It read
release 1.1's and the grade's layouts of run Z3 within 0.3 mV of sign-off and was used to choose the grids (run record,
Bump pitch).

1.0 GHz grade
-------------

At 1.0 GHz every dynamic term rises by about 18%. The chip's own drop up to the bumps rises by the same share, so the
grade keeps the chip's share only below 14.3 mV on VDD and 14.6 mV on VSS (the product leaves the chip 2.7 and
2.5 mV). The grade's grid (``flow/pdn_1g.tcl``) keeps the bump plan and the M7 columns of this one. Its M6 pairs stand
at 1.8 um, a third of the platform's pitch, and its spine bundles have twelve straps, eight of them away from the
centre line. Derivative M uses these settings but not the straps below. With them alone the VSS drop peaks under the
VDD spine bundle at the VDD bump, 30 um from the VSS bump rows and 10 um across M6 from the VSS column at 41.5 um, so
the grade's two outer spine
columns (VSS at 41.5 um, VDD at 86.5 um) carry four more straps each, toward the centre line
(``GRID_SPINE_INNER_STRAPS``). In a grid trial on the grade's earlier layout they took 2.0 mV off VSS and 1.2 mV off
VDD (run record, Bump pitch).

.. list-table:: Grade, sign-off figures at 1.0 GHz power (run Z6)
   :header-rows: 1

   * - Rail
     - Worst drop
     - Grade's target
     - Worst instance
   * - VDD
     - 12.6 mV (1.80%)
     - 14.3 mV (2.04%)
     - header macro of bank 1
   * - VSS
     - 12.8 mV (1.83%)
     - 14.6 mV (2.08%)
     - header macro of bank 2

``make grade-bumps`` writes the grade's sources (``signoff/ade_1g_bumps.toml``) from its DEF with
``flow/bump_plan_1g.tcl``, and ``make grade-bumps-check`` holds the committed file to it and its bumps to the
product's.
