Power grid
==========

The block is fed from bumps on M7, the top metal of the reduced stack. Each rail has a bump every 30 um in both
directions, and the limit is a static drop of 2.5% per rail. The grid is built by ``flow/pdn.tcl`` with pdngen. Every
position in it is derived from the die and core of the floorplan by query, so the script needs no change when the
outline moves.

Bump plan
---------

The bump lattice is anchored on the vertical centre line of the die, which is also the axis of the macro spine.

- Bump columns step 15 um. The first column west of the centre line carries VDD and the first east of it VSS, and the
  nets alternate from there. Each net therefore has a column every 30 um, with the VSS columns 15 um from the VDD ones.
- Bump rows step 30 um and are centred on the core. The number of rows is the smallest that leaves each core edge within
  15 um of a row. On a core 165.8 um high this gives six rows, 8 um from the north and south edges.
- A column is used only if its straps fit inside the core. On a core 127.9 um wide this gives eight columns, four a rail,
  so each rail has 24 bumps.
- The four columns nearest the centre line carry bundles of four straps. The two beside the centre line lie over the
  macro spine (VDD at 56.5 um, VSS at 71.5 um), and the next two (VSS at 41.5 um, VDD at 86.5 um) take part of the
  spine's current from the bump rows on either side. The other columns have a single strap.

``flow/bump_sources.tcl`` holds this plan. The grid script reads it to place the M7 straps, and it also writes the
source points for the sign-off IR check, so the two always agree (see below).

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
     - 5.4 a pair
     - platform straps, the same everywhere
   * - M7, regular column
     - vertical
     - 0.544
     - one strap under each bump column
     - carries each bump's current north and south
   * - M7, bundle
     - vertical
     - 4 x 0.544 on a 0.704 step (2.18 um of metal)
     - the four columns nearest the centre line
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

We first sized the grid from the current that one bump must carry. With the power assumed then (49 mW at 0.7 V) each rail
draws 70 mA, so each of the 24 bumps of a rail delivers about 3 mA. The drop budget is 17.5 mV (2.5% of 0.7 V).

- A strap under a bump column collects the current of a strip 30 um wide and is fed every 30 um along its length, so its
  worst point lies 15 um from a bump. The drop there is ``J * 30 um * r * L^2 / 8`` with L = 30 um, where J is the current
  density and r the strap's resistance per um. This is also the drop of the 15 um overhang from the last row to the core
  edge, which is why a row must lie within 15 um of each edge.
- Over the standard cells (J about 2.1 uA/um2) a single 0.544 um strap (0.74 ohm/um) loses about 5 mV, which the budget
  allows.
- Over the spine the four SRAMs of one half draw 12 mW from about 33 x 70 um, three to four times the density of the
  logic. A single strap there would lose over 15 mV on M7 alone. Four straps in parallel cut this to about 5 mV.
- The deck allows M7 no wider than 0.64 um (M7.W.2), so the wide strap of the spine is a bundle. pdngen drops a strap of
  the bundle that stands nearer than 0.16 um to its neighbour, so the bundle uses a 0.704 um step, which is 11 M7 tracks.
- The spine bundles run the full height of the core. They are therefore wide over the operand macros at the north and
  south edges, where the macros draw most.
- M6 keeps the platform's straps everywhere. Thinning it would free no vertical track.

The routed block draws more than this. Sign-off charges each macro its Liberty power plus the estimate of the
specification, so a header macro draws 7.2 mW and an operand macro 5.9 mW, and the eight macros take 52.7 mW of the
61 mW of the workload. The grid was then reworked from the drop measured on the routed block (see Sign-off figures):

- Each header macro lies under the bundle of one rail and 11 um from the bundle of the other, which it can reach only
  over M6. With the first grid, about 20 of the 30.6 mV of VDD drop arose there, on the four or five M6 straps that
  cross the header.
- Eight M7 straps of the other rail therefore continue each spine bundle toward the centre line, over the header
  macros. They join every M6 strap of their rail along the spine, so the current reaches a header over many M6 straps
  in parallel. Together the two sets fill the M7 between the spine bundles, where almost no signal wires ran.
- The bundles at the next columns take part of the spine's current, so less of it runs along the spine bundles.

Each regular column costs 11 M7 tracks and each bundle 41. East of the spine, where the bank buses run north and
south, one bundle and two regular columns take 63 of the 722 M7 tracks (9%). The straps over the headers lie over the
macros and take no track from that region.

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
fragment, with one point on each M7 strap under each bump, since a bump pad covers the whole bundle::

    tclsh flow/bump_sources.tcl FLOORPLAN.def signoff/ade_bumps.toml
    tclsh flow/bump_sources.tcl DIE_WIDTH DIE_HEIGHT CORE_MARGIN signoff/ade_bumps.toml

The first form takes the die from ``DIEAREA`` and the core from the rows of the DEF. The straps over the headers carry
no source. The file says in its first line that it is generated, and it must be written again after any change of the
outline or of the bump plan.

The solver drops a source whose square holds none of its nodes. The nodes on a strap lie about 0.64 um apart, so a
0.544 um square can miss them. The sign-off check stretches such a source along its strap to the nearest node.

Sign-off figures
----------------

The sign-off IR check uses the workload's own power on the routed block, with the bump points of
``signoff/ade_bumps.toml`` as sources and the kit's resistances. Each macro draws its Liberty power plus the estimate
of the specification (3.5 mW for each 256x64 macro, 2.5 mW for each 64x64 macro). The figures below come from the run
``signoff run signoff/ade.toml --only power,ir --out build/ir/run1`` on the grid described above.

.. list-table:: Static drop, workload power 61.15 mW, supply 0.7 V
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

- The worst point of each rail is the header macro under the bundle of the other rail. At the VSS header of bank 2
  the drop splits into up to 8 mV along the VSS bundle, 4 to 5 mV across M6 to the straps over the header, and 2 to
  3 mV through M5 and M4.
- The first grid, with single-rail spine bundles and no straps over the headers, gave 30.6 mV (4.38%) on VDD and
  31.8 mV (4.54%) on VSS at the same power.
- Standard cells drop at most 8.6 mV on VDD and 9.6 mV on VSS, against 17.6 mV on VDD with the first grid.

1.0 GHz grade
-------------

At 1.0 GHz every dynamic term rises by about 18%, and this grid drops 17.3 mV on VDD and 17.6 mV on VSS (2.51%, run
V0). The chip's own drop up to the bumps rises by the same share, so the grade keeps the chip's share only below
14.3 mV on VDD and 14.6 mV on VSS. The grade's grid (``flow/pdn_1g.tcl``) keeps the bump plan and every M7 strap of
this one and halves the pitch of the M6 pairs to 2.7 um, since most of the drop arises on M6 between the spine
bundles and the far header. Spine bundles of six straps in place of four gained only 1.2 mV on VSS.

.. list-table:: Grade, sign-off figures at 1.0 GHz power (run V5)
   :header-rows: 1

   * - Rail
     - Worst drop
     - Grade's target
     - Worst instance
   * - VDD
     - 11.8 mV (1.68%)
     - 14.3 mV (2.04%)
     - header macro of bank 1
   * - VSS
     - 11.9 mV (1.70%)
     - 14.6 mV (2.08%)
     - header macro of bank 2

The denser M6 takes 18% of M6's global-route capacity, and the routed grade has no overflow and no router violation.
``make grade-bumps`` writes the grade's sources (``signoff/ade_1g_bumps.toml``) from its DEF with
``flow/bump_plan_1g.tcl``, and ``make grade-bumps-check`` holds the committed file to it.
