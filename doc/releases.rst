Release history
===============

Up to release 1.6 the product layout of ``ade`` is release 1.1, and revision B is a metal-only change of it. The 1.0 GHz
grade is a new layout of revision B's function that drops into the same place, derivative W is revision B's block laid
out for another cluster, and derivative M is revision B's block with other operand memories in the product's place.
From release 1.7 every layout is fed from one bump array of both rails at a 30 um pitch, and revision B is laid out
from its RTL (run record, Bump pitch). Every release is closed by ``make signoff`` on a clean checkout of one commit, which builds each layout, compares its DEF
with the release run's and runs the whole sign-off of each configuration. The runs named here are those of the run
record (Runs). The excerpt of the latest release run is ``runs/make_signoff_release.txt``, and each earlier one is
that file at its release's record commit. The flow routes the block on M2 to M7 with no overflow and no router
violations, and timing is met at both corners in both modes.

Figures that rest on the SRAMs' abstract, typical-only views (timing through the memories, power and IR drop) are
estimates in every release.

Release 1.7, bump array at a 30 um pitch
----------------------------------------

Release 1.7 feeds every configuration from one array of bumps on M7 at a 30 um pitch shared by both rails, the rails
taking turns by row: 12 bumps a rail on the product's die and 14 on W's. Each layout was made again for it (run
record, Bump pitch): release 1.1 and revision B with M6 pairs at 2.7 um and spine bundles of eight M7 straps, W with
bundles of six, the grade and M with M6 pairs at 1.8 um and bundles of twelve, the grade's two outer spine columns
with four more straps toward the centre line. Revision B is laid out from its RTL with release 1.1's flow, settings
and constraints, and keeps release 1.1's PINS section. Clock trees are built to 50 ps of slew; in the grade and M a flat tree's
clock gate with more than 32 registers is copied, the grade's ``clk_core`` root has a BUFx4f trim and M's first ``clk_core``
tree buffer stands in line below its pin. ``make bump-pitch`` fails on two bumps closer than 30 um. The RTL, bench,
constraints, pins and outlines are those of release 1.6. Revision B's metal-only patch of release 1.1's earlier
routing stays in the tree and runs at commit 60fa6fb; no target of this release reads it.

.. image:: ../runs/ade_revb_layout.png
   :width: 240px
   :alt: Routed layout of ade, revision B

The release run is ``make signoff`` on a clean checkout of commit 023a4cb, with no locked copy of the limits beside it
and an empty home folder (run Z7, 202 min 9 s). The checkout was not changed while it ran. The sign-offs ran three at a
time on 5 cores each (release 1.1, revision B and the grade) and then two (W and M). The run rebuilt all five DEFs
equal to those signed off with ``--record`` in runs Z4 to Z6 byte for byte, and its bump, bump pitch and pin checks
passed.

.. list-table:: DEFs rebuilt in run Z7
   :header-rows: 1

   * - Layout
     - DEF
     - Signed off with ``--record``
   * - Release 1.1
     - 8d9a90d5...1da85
     - run Z4
   * - Revision B
     - 30051b58...d6257b
     - run Z4
   * - 1.0 GHz grade
     - 759a651f...bb0c20
     - run Z6
   * - W
     - d9522e3c...f49973
     - run Z4
   * - M
     - 6265ec8f...4e2b98
     - run Z5

.. list-table:: Sign-off in run Z7
   :header-rows: 1

   * - Configuration
     - Result
     - Checks
     - Setup at SS, hold at FF
     - Static drop, VDD / VSS
   * - Release 1.1
     - SIGNOFF PASS under the release bars, nothing pending
     - 29, faults 8 of 8, record 18 of 18
     - +158.5 ps, +8.5 ps
     - 14.8 / 15.0 mV (2.12%, 2.14%)
   * - Revision B
     - SIGNOFF PASS under the release bars, nothing pending
     - 29, faults 8 of 8, record 18 of 18
     - +157.2 ps, +7.8 ps
     - 14.8 / 15.0 mV (2.12%, 2.14%)
   * - 1.0 GHz grade
     - SIGNOFF OPEN, open only on its pending rows (bench, gatesim, coverage and mutants on ``reset_core``)
     - 26 passed, faults 8 of 8, record 18 of 18
     - +25.1 ps, +7.7 ps
     - 12.6 / 12.8 mV (1.80%, 1.83%)
   * - W
     - SIGNOFF PASS under the release bars, nothing pending
     - 29, faults 8 of 8, record 18 of 18
     - +155.0 ps, +7.4 ps
     - 13.6 / 14.3 mV (1.94%, 2.05%)
   * - M
     - SIGNOFF PASS under the release bars, nothing pending
     - 30, faults 9 of 9, record 18 of 18
     - +154.7 ps, +6.9 ps
     - 12.4 / 12.6 mV (1.76%, 1.80%)

``lock`` was not applicable in this run, since no locked copy stands beside a clean checkout; ``make signoff-function``
and its counterparts compare the copies with the lock in CI. Revision B's sign-off no longer holds its layout to
release 1.1's (``frozen``), so it has one check fewer than in release 1.6, and the patch's fault
``held_layer_jog`` with it: eight faults, as release 1.1's. Each configuration's figures equal those of its run with ``--record``. The reset probe, every own check of the five layouts
(scan shift, four-state reset, SLVT share, GDS layers, clock tree, shift hold on 12,145 of 12,145 scan inputs, spare
cells), the grade's and M's clock arrival (``clk_core`` +5.1 / +0.8 ps and +7.3 / -1.6 ps against revision B's at SS /
FF), the power groups of all five and the four hand-offs passed; every port arc of the hand-off views is within 1% or
0.5 ps of sign-off's, and the grade's and M's abstracts equal revision B's in outline and signal pins. The commits after
023a4cb up to the release record change documents, run records and two comments of M's flow settings, after
which ``make mem-check`` rebuilt M's DEF equal to run Z5's.

Release 1.6, derivative M
-------------------------

M is revision B's block with each bank's operand memory in two ``fakeram7_256x32`` macros (8.36 x 42 um, pins on
one long edge), as a drop-in for the 850 MHz product: release 1.1's die, signal pins and pin order, bump points and
mean clock arrival at the port registers. One patch, ``eco/mem_rtl.patch``, changes revision B's ``operand_ram``
wrapper alone: the low half stores bits 31:0 and the high half bits 63:32, with address and enables to both. The
halves of a bank stand side by side, the two inner halves of a pair facing each other across a 4.6 um pin channel
on the centre line; the header macros keep release 1.1's places. M's sign-off configuration is
``signoff/ade_mem.toml`` and its flow settings are in ``flow/config_mem.mk``. The record is Derivative M in the run
records.

.. image:: ../runs/ade_mem_layout.png
   :width: 280px
   :alt: Routed layout of ade, derivative M

``make mem-final`` builds the layout, and ``make mem-check`` holds its DEF (f8b63900...267ce, the layout of run Y13).
``make mem-bumps-check`` holds its bump file to release 1.1's points and ``make mem-pins-check`` its pin table to
release 1.1's DEF. ``make mem-floorplan-targets`` passes M's own targets (outline, pins at release 1.1's places, the 12
macros at their places and orientations, and the north and south pins' clearance to the nearest macro) and fails on
an inner half moved 2 um. ``make mem-first-paths`` gives M's paths by class after the first global placement, with
the paths into and out of the operand memories split by inner and outer half. ``make mem-clock-arrival`` holds the
mean arrival at the port registers within 10 ps at SS and 5 ps at FF of release 1.1's. ``make mem-TARGET`` runs any
flow target for M and ``make mem-file FILE=PATH`` builds any file of its folder.

The whole sign-off with ``--record`` (run Y13) gave SIGNOFF PASS with 30 checks, setup +156.2 ps at SS and hold
+7.7 ps at FF, and a static drop of 10.5 mV on each rail, within M's own target of 14.3 mV on VDD and 14.5 mV on VSS
with the first grid (release 1.1's, with the grade's M6 pairs at 2.7 um). M's own checks, clock arrival and hand-off
views passed in run Y14.

The release run is ``make signoff`` on a clean checkout of commit 9cecaef, with no locked copy of the limits beside it
and an empty home folder (run Y15, 252 min 41 s). The checkout was not changed while it ran. The sign-offs ran three at a time on
5 cores each (release 1.1, revision B and the grade) and then two (W and M), as ``make signoff`` does: with five
configurations, two at a time would have needed a third round. The run rebuilt all five DEFs equal to their release runs' byte for byte, M's for the
first time from a clean checkout, and its bump and pin tables passed.

.. list-table:: DEFs rebuilt in run Y15
   :header-rows: 1

   * - Layout
     - DEF
   * - Release 1.1
     - 485af0d5...f379247
   * - Revision B
     - 28f81769...92f6be
   * - 1.0 GHz grade
     - 3a7f5d95...1c49ee
   * - W
     - 27a90396...cf6e12
   * - M
     - f8b63900...267ce

.. list-table:: Sign-off in run Y15
   :header-rows: 1

   * - Configuration
     - Result
     - Checks
   * - Release 1.1
     - SIGNOFF PASS under the release bars, nothing pending
     - 29, faults 8 of 8, record 18 of 18
   * - Revision B
     - SIGNOFF PASS under the release bars, nothing pending
     - 30, faults 9 of 9, record 18 of 18
   * - 1.0 GHz grade
     - SIGNOFF OPEN, open only on its pending rows (bench, gatesim, coverage and mutants on ``reset_core``)
     - 26 passed, faults 8 of 8, record 18 of 18
   * - W
     - SIGNOFF PASS under the release bars, nothing pending
     - 29, faults 8 of 8, record 18 of 18
   * - M
     - SIGNOFF PASS under the release bars, nothing pending
     - 30, faults 9 of 9, record 18 of 18 against run Y13

``lock`` was not applicable in this run, since no locked copy stands beside a clean checkout; ``make signoff-function``
and its counterparts compare the copies with the lock in CI. M's nine faults were planted by sign-off for the first
time in this run and each was caught: release 1.1's eight, with the floorplan fault ``macro_off_place`` (an inner half
2 um off its place) in place of ``macro_off_spine``, and M's own ``mem_halves_swapped`` (the two halves' write data
exchanged in the patch), which the bench's ``workload`` run caught in its first frame. M's figures equal run Y13's:
setup +156.2 ps at SS, hold +7.7 ps at FF, 73.099 mW, 10.5 mV on each rail, clock arrival at the port registers
``clk_core`` 293.5 / 160.3 ps and ``clk_cfg`` 88.5 / 50.1 ps at SS / FF. The reset probe, every own check of the five
layouts, the grade's and M's clock arrival, the power groups of all five and the four hand-offs passed.

Release 1.5, derivative W
-------------------------

W is revision B's block laid out anew in the strip that the next cluster gives the engine. The die is 214.110 um wide
and 99.090 um tall (21,216.2 um2). The eight macros lie in a row along the north edge, and the messages and the core
clock enter at the north centre. Each dispatch port has its own eighth of the south edge under its core, and the
register port and scan are on the west edge. W runs at 850 MHz with revision B's RTL, bench and constraints. Its
sign-off configuration is ``signoff/ade_wide.toml`` and its flow settings are in ``flow/config_wide.mk``. The record
is Derivative W in the run records.

.. image:: ../runs/ade_wide_layout.png
   :width: 420px
   :alt: Routed layout of ade, derivative W

``make wide-final`` builds the layout: synthesis of revision B's copy to 1.176 ns, W's floorplan, grid and spare grid,
and the shared flow. ``make wide-check`` holds its DEF (27a90396...cf6e12) and ``make wide-bumps-check`` its bump
file. ``make wide-floorplan-targets`` passes W's own targets and fails on a macro moved 2 um. ``make wide-TARGET``
runs any flow target for W and ``make wide-file FILE=PATH`` builds any file of its folder. ``make wide-first-paths``
gives W's paths by class after the first global placement, and ``make wide-file FILE=build/wide/flow/maps.png`` its
density and congestion maps.

The whole sign-off with ``--record`` (run X4) gave SIGNOFF PASS with 29 checks, setup +155.2 ps at SS and hold +6.7 ps
at FF. The static drop is 7.55 mV on VDD and 11.4 mV on VSS, under W's own target of release 1.1's 14.8 and 15.0 mV,
which was reached with the third grid (runs X1 to X3). ``signoff/ade_wide.toml`` carries the project's 8 faults, W's
floorplan fault (``macro_off_row``) among them, each planted in what the configuration reads and caught. W's own
checks and its hand-off views (``make handoff-wide``) passed in run X5.

The release run is ``make signoff`` on a clean checkout of commit b3aeb86 (run X6, 189 min 26 s). The checkout was
moved to commit a8d689c while the first pair of sign-offs ran. Against b3aeb86, commit a8d689c changes only the
hand-off check (W's pin sides), the hold buffer report and the tools' README. The sign-offs ran two at a time on 7
cores each. The run rebuilt all four DEFs equal to their release runs' byte for byte.

.. list-table:: DEFs rebuilt in run X6
   :header-rows: 1

   * - Layout
     - DEF
   * - Release 1.1
     - 485af0d5...f379247
   * - Revision B
     - 28f81769...92f6be
   * - 1.0 GHz grade
     - 3a7f5d95...1c49ee
   * - W
     - 27a90396...cf6e12

.. list-table:: Sign-off in run X6
   :header-rows: 1

   * - Configuration
     - Result
     - Checks
   * - Release 1.1
     - SIGNOFF PASS under the release bars, nothing pending
     - 30
   * - Revision B
     - SIGNOFF PASS under the release bars, nothing pending
     - 31
   * - W
     - SIGNOFF PASS under the release bars, nothing pending
     - 30, faults 8 of 8 and the record among them
   * - 1.0 GHz grade
     - SIGNOFF OPEN, open only on its pending rows
     - 27 passed

The reset probe, every own check of the four layouts, the grade's clock arrival, the power groups and the three
hand-offs passed. The commits after a8d689c up to the release record (5a1f467) changed documents and run records only.

Release 1.4
-----------

Release 1.4 changes no layout. Shift mode is now timed in the project's own checks and hand-off as sign-off times it.
The kit's clock gates carry the condition ``(ENA) + (!ENA * SE)`` on their ``CLK`` to ``GCLK`` fall arc, so with
``scan_en`` high OpenSTA passes no rising clock edge through them. Copies of the kit's sequential libraries without
that condition (``make shift-libs``, equal to sign-off's copies) give every one of the 12,145 scan inputs a hold check
at SS and FF on all three layouts (runs W2, ``make scan-hold``). With the kit's files only 401 have one (413 on the
grade). The clock tree check, the scan hold check, the stage reports and the hand-off read the copies and keep the
mode's constants.

The hand-off's constraints of both modes refer to sign-off's registers at SS, and ``make handoff`` checks both and
hands the copies off. At FF sign-off picks another register, whose clock arrives up to 3.3 ps off the SS register's
(revision B's ``clk_core``). ``view_ports`` bounds the port arcs there. Read with the handed-off libraries, the shift
constraints time all 1,646 ports (runs W3). Every port arc of both timing views is within 1% or 0.5 ps of sign-off's
timing (runs U, W3).

The grade's sign-off stays open on the locked bench's ``reset_core`` bound, whose cause is now measured. ``make
reset-probe`` (run W1) shows that the probe's write is made inside the sweep at both clocks and that its acknowledge
misses the bound at 1.0 GHz with either stimulus. The probe's own fault is caught at both clocks and passes with
the probe taken out.

With this release the own checks are scan shift through 16 chains, four-state reset (RTL, synthesis, final), SLVT
share, GDS layers, the clock tree at SS and FF in both modes with the slew at register clock pins, the hold check in
shift on every scan input, spare cells, the layer comparison of revision B and the grade's clock arrival against
release 1.1's.

The release run is ``make signoff`` on a clean checkout of commit c8dcea8 (run W4, 195 min). It rebuilt all three DEFs
equal to their release runs' byte for byte (485af0d5...f379247, 28f81769...92f6be, 3a7f5d95...1c49ee). It gave SIGNOFF
PASS under the release bars for release 1.1 (30 checks) and revision B (31), with nothing pending, and SIGNOFF OPEN
for the grade (27 checks passed, faults 8 of 8 and the record among them, open only its pending rows). The reset
probe, every own check of the three layouts, the grade's clock arrival, the power groups and both hand-offs with their
new checks passed. The commits after c8dcea8 up to the release record (c65232a) changed documents and run records
only.

Release 1.3, 1.0 GHz grade
--------------------------

The grade is a new layout of revision B's function at a ``clk_core`` period of 1,000 ps that drops into the 850 MHz
product's place. It has the same die, pins, pin order, M7 supply straps and bump grid, and the same mean clock arrival
at the port registers for ``clk_core`` within 8 ps at SS and 0.3 ps at FF. Its layout, figures and the changes that
closed it are in the record 1.0 GHz grade. Its configuration is ``signoff/ade_1g.toml``.

.. image:: ../runs/ade_1g_layout.png
   :width: 280px
   :alt: Routed layout of ade, 1.0 GHz grade

The grade changes, from revision B:

- its own constraints at 1,000 ps (``constraints/ade_1g_*.sdc``)
- its own flow settings (``flow/config_1g.mk``)
- a grid with M6 pairs at half the pitch (``flow/pdn_1g.tcl``)
- a flat tree for ``clk_cfg`` and a buffer at each clock root (``flow/cts_1g.tcl``)
- a ``[frozen]`` table that holds its ports, pins, pin order and outline to release 1.1's final DEF

``make grade-final`` builds it with synthesis to 1.0 ns, the released floorplan and the grade's grid and trees, and
``make grade-bumps-check`` holds the bump file to its DEF. ``make grade-TARGET`` runs any flow target for the grade.
``signoff/ade_1g.toml`` carries the same 8 faults as release 1.1. The grade's abstract equals revision B's in outline
and signal pins, and ``make handoff-1g`` builds its views. The 7 ps of extra clock to output in run T's views came
from the via resistance that a database read from the DEF lacks, and is gone (runs U).

The release run is ``make signoff`` on a clean checkout of commit 5dec1c3 (run V6, 134 min). It rebuilt release 1.1's
and revision B's DEFs equal to their release runs' byte for byte, built the grade, and gave SIGNOFF PASS under the
release bars for release 1.1 (30 checks) and revision B (31), with nothing pending. The grade got SIGNOFF OPEN (27
checks passed, faults 8 of 8 and the record among them). The grade's figures come from run V5, a whole sign-off with
``--record``, and equal those of runs V6 and W4. The grade's DEF has the same checksum in both (3a7f5d95...1c49ee),
and ``make grade-check`` holds it. Runs V5 and W4 pass every check but the pending ``bench`` and ``gatesim`` item
``reset_core`` and the ``coverage`` and ``mutants`` checks that need it. The faults check gave 8 of 8 in runs V5b and
W4.

The grade's sign-off is not a pass. The locked bench's ``reset_core`` run requires a backdoor register write, made
while a backdoor command waits for the header sweep, to be acknowledged at the register port within 65 ``clk_core``
cycles of the core reset. At 1.0 GHz the write is made at the core inside the sweep with the command waiting, but the
register port acknowledges it 68.7 to 73.7 ns after the reset, with the phase of ``clk_cfg`` (specification, 1.0 GHz
grade). The core side starts no access for 15 cycles after its reset, and each access crosses the 200 MHz clock twice.
No stimulus within the interface note meets the bound (a command raised during the reset came 2 ns later than the
released stimulus in run W1). That run, and ``coverage`` and ``mutants``, which need every run to pass, therefore stand
as pending rows in ``signoff/pending``, and sign-off gives the grade SIGNOFF OPEN with everything else passed. The RTL
and bench are revision B's, which pass all of them at 850 MHz.

Release 1.2, revision B
-----------------------

Revision B adds the holding register bits 19:16 of ``STATUS`` and the ``REVISION`` register at 0x3F (interface note,
Registers). It is a metal-only change of release 1.1's routed layout. Every cell, its place and its Vt are as
released, and only M1 to M5 and V1 to V4 change. ``make final`` rebuilds release 1.1's DEF and ``make revb-eco``
revision B's, each equal to its release run's DEF byte for byte (``make release-1.1-check``, ``make revb-check``).

Revision B changes, from release 1.1 (commit a2e0bf7):

- the RTL, bench and reference model, as patches in ``eco/`` that ``make`` applies to a copy in ``build/revb``, while
  ``rtl/``, ``tb/`` and ``model/`` stay as released
- the layout, by the patch table ``eco/revb_patch.tsv``: 28 spare gates of 13 groups, ten tapped nets wired on M1 to
  M5 and five moved flop inputs
- routing of the patch's 56 nets on M2 to M5 with every other wire held, so M6, M7, V5 and V6 are unchanged
- its own sign-off configuration, ``signoff/ade_revb.toml``, with the same limits and a ``[frozen]`` table that starts
  from release 1.1's final DEF

The patched copy passes all 12 bench runs with the same coverage and mutant figures as release 1.1 (run T).
``signoff/ade_revb.toml`` carries the same 8 faults as release 1.1 and an M6 jog.

Sign-off's drc checks 45 of the die's 221 windows in a run, so no single run judges the whole die. Each of the 49 grid
windows that hold revision B's patch was drawn by a clean drc run (``make revb-drc-seeds``, ``make revb-drc-windows``,
report in ``runs/revb_drc_windows.txt``). Seeds 1 to 20 and 25 to 32 (runs R) drew 48, and seed 47 (run R2) drew the
top-row window at x = 98.4 to 108.3 um with the five used gates of group 72.

The release run is ``make signoff`` on a clean checkout of the release commit 26f8db9 (run T, 70 min). It rebuilt
release 1.1's layout equal to the release run's DEF byte for byte, made revision B on it, and gave SIGNOFF PASS for
both configurations under the release bars: 30 checks for release 1.1 and 31 for revision B, every fault of the
project planted and caught, nothing pending and the record compared. The own checks of both layouts and the hand-off
checks passed. Run S (``make signoff-record`` on a clean checkout of commit 6ba8de5) gives the figures of both
configurations. The record is Revision B as a metal-only change.

Release 1.1
-----------

Release 1.1 is a new layout of the same RTL, outline, pins and port budgets as release 1.0 (commit f72b699). The RTL
is frozen at commit 32fbceb, and the outline with it: a die of 127.98 x 165.78 um (21,217 um2), set in
``flow/config.mk`` and held by the locked limits. It changes:

- the scan chains, stitched again along the clock tree, so that 94% of the links join flops of one leaf buffer (28%
  before)
- the header memories' clock, taken about 64 ps ahead of their registers
- hold repair from the tree on, which mends only the ends under the margin
- setup repair, aimed at 60 ps on estimated wires and 162 ps on the routed ones, towards the 150 ps target at SS
- leakage recovery after the post-route repair, which moves data cells to a higher Vt where slack allows
- 74 groups of spare gates for metal-only changes

.. list-table:: Release 1.0 against release 1.1
   :header-rows: 1

   * - Figure
     - Release 1.0 (run H)
     - Release 1.1 (run O)
   * - Hold buffers: scan links, SRAM inputs, function paths, mixed
     - 2,362, 430, 649, 5 (3,446)
     - 18, 0, 413, 0 (431)
   * - Standard-cell area without spares
     - 7,881.6 um2
     - 7,654.9 um2 (7,725.0 with the spares' 70.1 um2)
   * - Workload power (TT)
     - 61.153 mW
     - 61.146 mW
   * - Standard-cell leakage at SS 100 C, same workload
     - 0.238 mW
     - 0.172 mW
   * - Setup at SS, hold at FF (both modes)
     - +166.1 ps, +7.6 ps
     - +156.8 ps, +7.6 ps
   * - SLVT share
     - 2.5%
     - 0.8%

The hold buffer counts come from ``make reports`` and the power by group from ``make power-groups``, both on the
layout of runs N and O, which is the same DEF as run P's. The record is Area and power recovery.

The release run is ``make signoff`` on a clean checkout of commit a2e0bf7 (run P, 28 min 18 s). It built the same DEF
as runs N and O and gave SIGNOFF PASS under the release bars, with the eight faults planted and caught, nothing
pending and the record compared. Every own check and hand-off check passed.

Release 1.0
-----------

Release 1.0 is the first release of the block, on the RTL frozen at commit 32fbceb. ``signoff/ade.toml`` carries the
project's 8 faults.

The release run is ``make signoff`` on a clean checkout of commit f72b699 (run I). It rebuilt the block and gave
SIGNOFF PASS under the release bars, with every fault of the project planted and caught and nothing pending, and the
project's own checks and the hand-off view checks passed. A first attempt on commit ad08f6a failed only the faults
check, because ``make signoff`` built no placed DEF for the floorplan fault to damage. Commit f72b699 builds it.
