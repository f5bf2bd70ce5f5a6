Revision B as a metal-only change
=================================

Revision B adds the holding register bits 19:16 of ``STATUS`` and the
``REVISION`` register at 0x3F (interface note, Registers). It is made on
release 1.1's routed layout (commit a2e0bf7, run P) in spare gates and wires
below M6. Every cell, its place and its Vt stay as released, fill included.
This record covers the patch, its routing, its timing and the checks of the
layout. The runs are Q0 to T and R2 of the run record.

The change
----------

Synthesis of the patched RTL (``make revb-synth``) keeps every register of
release 1.1 by name. The change reaches only the D inputs of five read data
flops of the register core, which take a new value at an access:

- bit 1: old value OR (address = 0x3F);
- bit 16+N: old value OR (address = ``STATUS`` AND bank N's holding flag).

In release 1.1 these bits read zero at those addresses, so each new term is an
OR on the old read value. The holding flag is the output of the existing flop
``held_valid`` in each bank's operand store, taken inverted from its QN pin.

Patch table
-----------

``eco/revb_patch.tsv`` holds the patch. It taps ten nets, moves five flop
inputs and uses 28 spare gates of 13 groups. The tapped nets and their layers
in release 1.1's DEF:

.. list-table::
   :header-rows: 1

   * - Net
     - Signal
     - Layers
   * - ``_11865_``, ``_11867_``
     - address bits 3 and 5, inverted, at the address register
     - M1 to M3; M1 to M4
   * - ``_15739_``, ``_14929_``, ``_15723_``
     - partial decodes: bits 1 and 0 both set, bit 2, bit 4
     - M1 to M3
   * - ``_15737_``
     - address is not ``STATUS``, ahead of its buffer
     - M1 to M3
   * - ``_12018_``, ``_12034_``, ``_12050_``, ``_12066_``
     - holding flag of bank 0 to 3, inverted
     - M1 to M4; M1 to M5; M1 to M3; M1 to M3

The register output of address bit 1 (``_11863_``) and the buffered select of
``STATUS`` (``net5479``) have shapes on M6 and M7, so the patch does not tap
them. The ECO stage reads each tapped net's layers from the start DEF and stops
when one differs from the table or touches M6, M7, V5 or V6.

The gates, with their place in release 1.1 (lower left corner, um):

.. list-table::
   :header-rows: 1

   * - Gate
     - Place
     - Function
     - Why this group
   * - ``spare_g59_nor2_0``, ``nand2_0``, ``nand2_1``, ``inv_0``, ``inv_1``
     - 86.8 to 88.1, 123.4 to 124.5
     - address = 0x3F, as (a0 a1 a2) and (a3 a4 a5)
     - group 59 stands among the address register and its decodes
   * - ``spare_g59_aoi21_0``
     - 86.78, 124.20
     - NOT (revision OR old bit 1)
     - 7 um from the driver of the old bit 1
   * - ``spare_g65_inv_1``
     - 87.16, 139.86
     - new bit 1, to ``read_data[1]``
     - between the decodes and the read data flops
   * - ``spare_g65_inv_0``
     - 87.53, 140.67
     - address = ``STATUS``
     - on the way from the decode to groups 71 and 72
   * - ``spare_g63_inv_0``, ``spare_g44_buf_0``, ``spare_g47_buf_0``
     - 24.46, 140.67; 40.18, 91.26; 86.89, 91.26
     - bank 0 flag and repeaters
     - 2 um from the flag's flop, then about every 50 um through the channel
       between the north and south memories
   * - ``spare_g53_inv_0``, ``spare_g66_buf_0``
     - 87.26, 108.00; 102.98, 140.13
     - bank 1 flag and repeater
     - 10 um from the flag's flop, then halfway north
   * - ``spare_g06_inv_0``, ``spare_g38_buf_0``, ``spare_g53_buf_0``
     - 40.18, 53.46; 71.33, 75.06; 87.48, 107.73
     - bank 2 flag and repeaters
     - 13 um from the flag's flop, then through the channel
   * - ``spare_g31_inv_0``, ``spare_g48_buf_0``
     - 88.02, 58.86; 103.90, 90.99
     - bank 3 flag and repeater
     - 7 um from the flag's flop, then north along the east side
   * - ``spare_g71_aoi21_0``, ``inv_0``
     - 88.07, 156.60; 87.48, 156.60
     - new bit 16 (bank 0)
     - 8 um from the read data flops
   * - ``spare_g71_nand2_0``, ``inv_1``, ``nand2_1``
     - 86.8 to 87.9, 156.3 to 156.6
     - new bit 18 (bank 2)
     - same group
   * - ``spare_g72_aoi21_0``, ``inv_0``
     - 103.30, 156.87; 103.73, 156.87
     - new bit 17 (bank 1)
     - 6 um from the read data flops
   * - ``spare_g72_nand2_0``, ``inv_1``, ``nand2_1``
     - 101.9 to 103.6, 156.1
     - new bit 19 (bank 3)
     - same group

No tapped net lies on a path under +170 ps: the address decodes feed only the
read select, whose ends have over +260 ps, and the holding flags' other loads
are in their banks. The gates beside the read data drive only the five read
data flops. The used groups by count: g59 6, g71 5, g72 5, g65 2, g53 2,
and one each in g06, g31, g38, g44, g47, g48, g63 and g66. The other 61
groups and every other gate stay tied and open (``make spare-cells`` with
the patch table).

Routing
-------

``make revb-eco`` applies the table to release 1.1's final DEF. 56 nets change
their pins: the 28 gate outputs and their sinks, the five old read values
(which lose their flop input), the 13 tie nets of the used groups and the ten
tapped nets. 46 of them are routed whole. The ten tapped nets keep their wires,
and only a branch from one old pin (the table may name it, as for bank 0,
whose nearest pin left no room) to the new input is routed.

The router routes in a scratch DEF in which every other net, 44,903 of them, is
a special net whose wires are special wires, so it cannot move them. The patch
nets may use M2 to M5 only. In the scratch DEF a tapped net's branch is a net
of its own, so the router reports a short and a minimum area at each of the ten
branch pins: the branch meets its own net there. These 20 markers are all
it leaves. The routed wires are then spliced into the patched DEF.

From the two GDS files (``make gds-compare``, own check of revision B):

.. list-table::
   :header-rows: 1

   * - Layer
     - Changed
     - Area differing (um2)
   * - M1, V1
     - yes
     - 0.071, 0.058
   * - M2, V2
     - yes
     - 1.637, 0.085
   * - M3, V3
     - yes
     - 3.832, 0.045
   * - M4, V4
     - yes
     - 4.964, 0.050
   * - M5
     - yes
     - 8.461
   * - V5, M6, V6, M7
     - no
     - 0
   * - Cells (108,847 instances)
     - none moved, added or removed
     -

Sign-off's frozen check agrees: base layers, placement, clock tree, ports,
pins, pin order and outline unchanged, no change on M6, M7, V5 or V6,
``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` 0,
``nets_rerouted`` 56.

Timing
------

Sign-off's slack check, release 1.1 (run Q0, ``--only slack`` on release
1.1's layout with the same sign-off version) against revision B (run Q):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Revision B
   * - Worst setup at SS, func (``u_crossbar.g_port[1].select[2]``)
     - +156.8 ps
     - +156.8 ps
   * - Worst hold at FF, func and shift (``u_allocator.credit_return[3]``)
     - +7.6 ps
     - +7.9 ps
   * - Worst counter of the register core, setup at SS
     - +160.2 ps
     - +160.4 ps
   * - Read data bits 1, 16 to 19, worst setup at SS
     - +265.4 ps
     - +202.3 ps (bit 17)
   * - Read data bits 1, 16 to 19, worst hold at FF
     - +42.0 ps
     - +60.2 ps (bit 1)

The five read data inputs lost 44 to 81 ps of setup to the added gate stage,
and their worst paths still come from the address register. At FF the worst
hold into bit 17 starts at bank 1's holding flag (+76.2 ps). Of the 72 ends
under +170 ps at SS in release 1.1 (24 under +165 ps, 17 of them counters),
none lost more than 1.4 ps (``g_counter[8].value[31]``, +164.6 to +163.2 ps),
and revision B has 24 ends under +165 ps as well. Elsewhere no end lost more
than 2.2 ps (a scan input in bank 2, hold at SS). The worst hold end is the
same flop in both, 0.3 ps better in revision B although no patch wire comes
near it. We did not find the cause.

Checks
------

Run Q (sign-off of revision B without lock, coverage, mutants, drc and faults)
passed 25 checks. Run S, ``make signoff-record`` on a clean checkout of commit
6ba8de5, rebuilt release 1.1's DEF equal to run P's (SHA-256 485af0d5...379247)
and revision B's equal to run Q's, and gave SIGNOFF PASS for both
configurations: 29 checks for release 1.1 and 30 for revision B, among them
equiv and rtl against the patched synthesis and RTL, the bench, coverage,
mutants and gatesim of the patched copy, frozen, routing, lvs, drc with the
default draw, slack and IR drop.

.. list-table::
   :header-rows: 1

   * - Figure (run S)
     - Release 1.1
     - Revision B
   * - Setup at SS, hold at FF
     - +156.8 ps, +7.6 ps
     - +156.8 ps, +7.9 ps
   * - Workload power (TT)
     - 61.1455 mW
     - 61.1461 mW
   * - Wire length
     - 447,392 um
     - 448,125 um
   * - Cells at synthesis
     - 37,601
     - 37,912
   * - Standard-cell area
     - 7,724.95 um2
     - 7,724.95 um2
   * - IR drop, VDD and VSS
     - 2.11%, 2.14%
     - 2.11%, 2.14%

Revision B's synthesis has 311 more cells, because the new case item makes
synthesis restructure the read select. The equivalence check compares the
patched layout with that netlist register by register, so the difference in
structure does not matter to it.

DRC windows
-----------

Sign-off's drc divides the die into a grid of 13 by 17 windows of 9.845 by
9.752 um, starting from the die's outline, and checks 45 of the 221 in a run.
The draw follows the top's name, the seed and the wire counts, so windows with
few wires are seldom drawn. Each drawn window is written as a GDS of its own
(``drc/window*.gds`` in the run folder) that holds every shape within 0.6 um of
the window (run R2's window GDS files), and the odd row-end tap beside a macro
from further away.

``make revb-drc-windows`` (``flow/revb_drc_windows.py``) samples the patch
every micron along its wires and vias and at each of the 28 gates, 1,446 points,
and places each point in its grid window. For every window GDS of a run it
finds the grid window, and stops with an error unless the GDS holds every
standard cell placed in that grid window and keeps 99% of its cells and wires
within 1 um of it. The grid is thus checked on every window of every counted
run. A run counts only when its ``report.json`` holds the drc result for
revision B's DEF and GDS, named by their SHA-256. A failed drc would be listed
as failed, never as a clean draw. The report (``revb_drc_windows.txt``,
generated by the script) lists the clean runs that drew each grid window that
holds patch points.

The patch lies in 49 grid windows. The runs read:

.. list-table::
   :header-rows: 1

   * - Runs
     - Seeds
     - Clean, counted
     - Not counted
     - Patch windows drawn clean
   * - R
     - 1 to 20, 25 to 32
     - 28
     - seeds 21, 22, 33 and 34 (window GDS files, no report), 35 and 36 (no
       drc output)
     - 48 of 49
   * - R2
     - 37 to 48
     - 1 (seed 47)
     - seeds 37 to 46 and 48, cut off after their draw
     - window 10,16, the last one
   * - Q (drc alone, default seed)
     - default
     - none
     - its report names an earlier stream of the same DEF (GDS SHA-256
       f012e852...), not the GDS that the other runs checked (7f252ffa...)
     -

Runs R2 ran two at a time with ``-j 3``. Sign-off writes the window GDS files
within about two minutes of a run's start, so a run whose draw missed window
10,16 was stopped as soon as its draw had been read, two to three minutes in
(ten for seeds 37 and 38), and has no report. Seed 47 drew it and finished
clean:

::

    PASS  drc          3 of 3 items passed, 1142 s
            note: the deck ran on 45 of the die's 221 windows; --seed draws others
            note: 28033 markers lie in 12 rules that stock blocks break too, and are not judged

With runs R and R2 every one of the 49 windows was drawn by a clean run, and
the report ends in ``PASS drc_windows``. The windows that the earlier report
left open:

- Window 10,16 (x = 98.4 to 108.3 um, y = 156.0 to 165.8 um) holds 72 points:
  all five used gates of group 72 and their tie net ``spare_g72_low``, the
  wires of read data bits 17 and 19, the flags of banks 1 and 3 and the
  ``STATUS`` select there. Only seed 47 drew it.
- Window 6,7 holds the 11 points of ``eco_holding2_a`` at x = 59.9 um,
  y = 72.4 um, which fell between the cell boxes of the earlier report. Seeds
  2, 7, 8, 29, 32 and 47 drew it.

The seeds 2, 3, 5, 6, 7, 10 and 47 together draw all 49 windows, and are the
default list of ``make revb-drc-seeds``.

Not run
-------

- No single drc run judged the whole die. The patch's windows were judged by
  29 runs with different seeds. The windows of run T's default draw were not
  read, and run Q's drc checked an earlier stream of the GDS.
- Seeds 21, 22, 33 to 46 and 48 left no report, since they were cut off
  before their drc finished. Seeds 23 and 24 were not run.
- The patch was written by hand from the synthesized change. Equivalence and
  the RTL check prove it; no other patch was tried.
- The router's own check ran on the scratch copy only. Sign-off's routing,
  lvs and drc checks judged the spliced layout.
- The SRAM figures remain estimates, as in release 1.1.
