Chip integration
================

Each cluster of the chip holds one Treviso-ADE engine, placed as the hardened block ``ade``. The block is 127.98 um wide
and 165.78 um tall, uses M1 to M7 of the reduced ASAP7 stack and leaves no routing space over it. The layout to hand
over is revision B's, which adds the holding register bits of ``STATUS`` and the ``REVISION`` register to release 1.1
(see Revision B). It is laid out from its RTL with release 1.1's flow, for a bump array of both rails at a 30 um
pitch (see Power), and signed off in run Z4; it is not yet released. The clock arrival and power figures below are
run Z4's, the port timing is that layout's (run Z5), and its hand-off views passed every check of ``make handoff``
(run Z4). The comparison of old and new views under Timing of the views is that of release 1.6's layouts (runs T and
U), in which revision B was a metal-only change of release 1.1. The pins, pin order,
port budgets and outline are release 1.0's (run H). It hands off copies of the sequential libraries for shift mode,
and shift constraints that refer to sign-off's registers (see Shift mode and the sequential libraries).

Pins
----

The obstructions of the abstract cover the whole die on M1 to M7, so the chip's wires meet each pin at the edge and
never cross the block. The east and west edges alternate M4 and M6 from pin to pin. M4 and M5 pins are 0.024 um wide
and reach 0.084 um into the die, M6 pins are 0.032 um wide and reach 0.070 um. Positions are pin centres in um from the
lower left corner of the die, read from the DEF of run H.

.. list-table:: Signal pins, run H layout
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Order
   * - West
     - M4, M6
     - ``msg0_*``, ``msg1_*`` (170)
     - Port 0 upward from y = 83.39 and port 1 downward from y = 82.38, at a mean pitch of 0.144 um. Each port runs
       ``valid``, ``ready``, ``type``, ``frame``, ``slot``, ``gen``, ``operand``, with bit 0 first.
   * - East
     - M4, M6
     - ``dsp0_*`` to ``dsp7_*``, ``core_credit[7:0]`` (1368)
     - Core order from north to south, each core in its own eighth of the edge (table below). From the north end of
       its eighth a core runs ``valid``, ``last``, ``data[0]`` to ``data[167]`` and then its credit bit.
   * - North
     - M5
     - ``clk_core``, ``rst_core_n``, ``clk_cfg``, ``rst_cfg_n``, ``cfg_*`` (77)
     - ``rst_core_n`` at x = 39.32 and ``clk_core`` at 40.28, west of the macro spine. The register port from x =
       90.06 to 100.72 at a 0.144 um pitch: ``clk_cfg``, ``rst_cfg_n``, ``cfg_req``, ``cfg_write``, ``cfg_addr``,
       ``cfg_wdata``, ``cfg_ack``, ``cfg_rdata``.
   * - South
     - M5
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]`` (33)
     - ``scan_en`` at x = 40.28, ``scan_in`` from 3.08 to 37.93, ``scan_out`` from 87.71 to 122.56, bit 0 first.

The dispatch ports leave in core order, so the chip must run the cores' channels along the east edge in the same
order, core 0 at the north end. Each channel takes its ``dspN_*`` pins and its ``core_credit[N]`` pin within its own
span.

.. list-table:: East-edge spans, run H layout
   :header-rows: 1

   * - Core
     - Pins
     - From y (``dspN_valid``)
     - To y (``core_credit[N]``)
   * - 0
     - 171
     - 164.22
     - 144.88
   * - 1
     - 171
     - 143.77
     - 124.43
   * - 2
     - 171
     - 123.28
     - 103.98
   * - 3
     - 171
     - 102.83
     - 83.48
   * - 4
     - 171
     - 82.38
     - 63.04
   * - 5
     - 171
     - 61.93
     - 42.59
   * - 6
     - 171
     - 41.48
     - 22.14
   * - 7
     - 171
     - 21.04
     - 1.69

Clocks
------

``clk_core`` (850 MHz) and ``clk_cfg`` (200 MHz) are asynchronous to each other. Each drives its own tree inside the
block. The port budgets count from the mean clock arrival at the block's port registers, which each SDC takes as the
reference pin of its port delays. The chip's tree must therefore reach each clock pin of the block earlier than the
chip's registers on the other side of the ports, by the insertion delay below. In the chip's clock tree synthesis the
two pins are sinks with that insertion delay, not plain register pins, and the balance must be checked at both
corners because the insertion differs by more than 100 ps between them.

.. list-table:: Clock arrival at the port registers, run Z4, both modes
   :header-rows: 1

   * - Clock
     - Port registers
     - Mean insertion, SS (ps)
     - Mean insertion, FF (ps)
     - Spread, SS / FF (ps)
   * - ``clk_core``
     - 1733
     - 265.8
     - 150.5
     - 17.5 / 10.3
   * - ``clk_cfg``
     - 73
     - 98.3
     - 53.8
     - 2.2 / 3.7

The insertion figures are the ``clock_arrival_*`` figures of the sign-off report, and the spread is the largest
distance of a port register from that mean (sign-off ``clocks`` check).

Resets
------

``rst_core_n`` and ``rst_cfg_n`` are asynchronous and active low. Each enters a two-flop synchronizer in its own domain
and must be held low for at least 4 cycles of its own clock while that clock runs. Inside the block the path from
each reset pin to its synchronizer is bounded to one ``clk_core`` period (1176 ps) with no hold check, so the chip has
to meet only the minimum length. The rules are in the interface note (Clocks and resets, Credits). In short:

- ``rst_core_n`` alone clears every register of the ``clk_core`` domain and gives each core back its one credit. The
  banks then sweep their headers, and the message ports stay not ready until the sweep is done, at most 72 cycles
  after ``rst_core_n`` rises. The register port acknowledges nothing while the ``clk_core`` domain is in reset.
- ``rst_cfg_n`` alone clears only the ``clk_cfg`` front end of the register port. Every programmer-visible register
  keeps its value. An access already passed to ``clk_core`` is made there, but its acknowledge is lost. Recovery
  from a reset of one domain alone is specified at 850 and 200 MHz (interface note, Register port).
- The cores must be reset together with the engine. A core that keeps running across a reset of ``clk_core`` would
  return a credit that the engine has already restored, and could then receive two frames whose beats collide at its
  port.

Port timing
-----------

The budgets are those of ``constraints/ade_func.sdc`` (see Timing constraints, Ports): the share of the period that the
chip may use outside the block, counted from the mean clock arrival above. Minimum delays are 0 ps, inputs are driven
by ``BUFx4_ASAP7_75t_R`` and outputs drive 4 fF.

The slacks below are the block's own, at the registers next to each group of ports. ``make port-timing`` takes them
from the final DEF with the libraries of one corner in each OpenROAD session, sign-off's parasitics of that corner and
``constraints/ade_func.sdc``, as the worst path from each group of inputs and to each group of outputs
(``flow/report_ports.tcl``). The figures are those of revision B's layout of run Z4 with that run's parasitics (run
Z5).

.. list-table:: Port slack in function mode, revision B, run Z5 (ps)
   :header-rows: 1

   * - Ports
     - Budget
     - Setup, SS
     - Setup, FF
     - Hold, SS
     - Hold, FF
   * - ``msg0_*``, ``msg1_*`` in
     - 470
     - 169.2
     - 423.1
     - 40.4
     - 9.0
   * - ``msg0_ready``, ``msg1_ready``
     - 470
     - 376.8
     - 516.1
     - 145.1
     - 60.8
   * - ``core_credit``
     - 530
     - 395.5
     - 502.0
     - 41.3
     - 11.0
   * - ``dsp*``
     - 590
     - 303.3
     - 442.6
     - 114.6
     - 51.8
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - 2000
     - 2761.2
     - 2861.5
     - 30.1
     - 9.4
   * - ``cfg_ack``, ``cfg_rdata``
     - 2000
     - 2787.4
     - 2873.9
     - 102.4
     - 44.3
   * - ``scan_in``
     - 470.4, chain 15 2000
     - 321.5
     - 505.6
     - 34.6
     - 11.7
   * - ``scan_out``
     - 470.4, chain 15 2000
     - 255.5
     - 476.0
     - 124.7
     - 56.5
   * - ``rst_core_n``, ``rst_cfg_n``
     - bounded to 1176
     - 1113.7
     - 1144.7
     - not checked
     - not checked

The worst setup at SS is ``msg0_valid`` into the enable of the ingress head entry's clock gate. The worst hold at a
port is ``msg0_operand[25]`` into the ingress second entry, 9.0 ps at FF; the worst hold of the block is 7.8 ps at FF
(sign-off, run Z4, both modes). The post-route repair holds every end to at least the flow's hold margin of 5 ps at
sign-off, so that chip-level flat timing, which reads hold inside a block a few ps worse than the block alone, keeps a
margin. A hold miss in the chip's flat run at an input port can be mended with delay on the chip's side of the pin,
since the budgets assume a minimum input delay of 0 ps. An internal path can only be mended in the block.

Modes and scan shift
--------------------

- Function mode (``constraints/ade_func.sdc``) holds ``scan_en`` low and runs the clocks at 1176 and 5000 ps.
- Shift mode (``constraints/ade_shift.sdc``) holds ``scan_en`` high and runs both clocks at 10000 ps (100 MHz). Every
  port takes 40% of that period (4000 ps) on the clock of the registers behind it: the message, credit, dispatch and
  chain 0 to 14 ports on ``clk_core``, the register port and chain 15 on ``clk_cfg``.
- The 16 chains hold 79 to 805 flops each (own check ``scan-shift``, run P), in the order of the clock tree
  (specification, Scan chain order). No chain mixes the clocks, and the chip
  must keep ``scan_in[15]`` and ``scan_out[15]`` on ``clk_cfg``.
- The timing views are written from function mode and have no ``scan_en`` arc. Scan shift is therefore timed flat at
  the chip, from ``ade.v``, the parasitics and ``ade_shift.sdc``. Run O had 912.3 ps of setup slack at SS and 7.6 ps
  of hold slack at FF in shift mode.
- Both modes hold ``scan_en`` constant, so neither times a change of ``scan_en``. The chip's own test timing must
  cover it.
- Shift mode must be timed with the shift copies of the sequential libraries (see Shift mode and the sequential
  libraries). With the kit's files, OpenSTA passes no rising clock edge through a clock gate held open by
  ``scan_en``, and only 401 of the 12,145 scan inputs (413 on the grade) get a hold check.

Power
-----

VDD and VSS are the block's M7 straps, 22 for each rail in run Z4, each 0.544 um wide and running from y = 1.07 to
164.71. The chip feeds them from bumps on M7, which land through the pad via V9. The derivation is in the power grid
note (Power grid).

- The bumps of both rails form one array at a 30 um pitch. Bump columns step 15 um from the die's vertical centre
  line (x = 63.99), VDD first to the west and VSS to the east, then alternating. Bump rows step 30 um and are centred
  on the core, six rows from y = 7.89 to 157.89.
- The rails take turns by row: VDD on the VDD columns in the rows at y = 7.89, 67.89 and 127.89, VSS on the VSS
  columns in the rows at y = 37.89, 97.89 and 157.89. Each rail has 12 bumps, and no two bumps stand closer than
  30 um.
- The spine bundles (VDD at 56.5 um, VSS at 71.5 um) have eight straps at a 0.704 um step, four centred on the column
  and four away from the centre line. The next two columns carry bundles of four straps, and the outer columns a
  single strap.
- Eight straps of each rail continue the other rail's spine bundle toward the centre line, over the header macros.
  No bump lands on them.

.. list-table:: M7 straps, run Z4 layout (x in um)
   :header-rows: 1

   * - Rail
     - Under bump columns
     - Over the header macros
   * - VDD
     - 26.24 to 26.78, bundle 52.35 to 57.82, bundle 85.18 to 87.84, 116.22 to 116.77
     - 64.51 to 69.98
   * - VSS
     - 11.20 to 11.74, bundle 40.19 to 42.85, bundle 70.14 to 75.62, 101.25 to 101.79
     - 57.98 to 63.46

The chip's bump map must keep this plan over the block: the bump centres are the ``# bump`` lines of
``signoff/ade_bumps.toml``.

The block's own static drop was taken by sign-off with ideal supplies at 42 points of each rail, one on each strap
under a bump of that rail. The chip's drop up to those points adds to it, so the block's figure is its share of the
chip's 2.5% budget.

.. list-table:: Static IR drop and power, run Z4 (workload, 0.7 V, TT)
   :header-rows: 1

   * - Figure
     - Value
     - Left to the chip
   * - Drop on VDD
     - 14.8 mV (2.11%), at the header macro of bank 1
     - 2.7 mV (0.39%)
   * - Drop on VSS
     - 15.0 mV (2.14%), at the header macro of bank 2
     - 2.5 mV (0.36%)
   * - Power of the sustained workload
     - 61.284 mW, of which 52.72 mW in the eight memories
     -

The workload is the bench run ``workload`` (two messages per cycle, spread over the banks), with activity from a run
without cell delays, so glitch power is left out. The drop figures are from the sign-off report and
``build/signoff/ade/ir/``.

Spare cells
-----------

The block carries 74 groups of spare gates for metal-only changes, 814 cells and 70.1 um2: 2-input NAND and NOR,
AOI21, AOI22, AO22 (a 2:1 mux with one of the group's inverters), inverters, a buffer and a tie cell in each. Ten
groups sit beside each bank's match unit and frame assembler, the allocator and the crossbar, and 64 on a grid over
the core. They are named ``spare_gNN_*``, their inputs are tied low through the group's tie cell, their outputs are
open, and they stay in every view: the netlist ``ade.v`` holds them as unconnected cells. The specification's Spare
cells section lists the groups and their places, and ``make spare-cells`` counts them on the final layout (run P).

Revision B
----------

Revision B adds the register at 0x3F, by which the chip can tell the revisions apart (0x0000_0002 in revision B, zero
before), and bits 19:16 of ``STATUS``, which show a bank whose holding register holds a frame (interface note,
Registers). Its layout is made from its RTL with release 1.1's flow and settings (``make revb-final``, run Z4), so its
cells, placement, trees and routing are its own, and all 74 groups of spare gates are unused. In release 1.6 revision
B was a metal-only change of release 1.1 on 28 spare gates (``eco/revb_patch.tsv``, run record
``revision_b_eco.rst``). That patch fits only release 1.1's released routing and runs at commit 60fa6fb.

1.0 GHz grade
-------------

The 1.0 GHz grade (release 1.3) is a second layout of revision B's function that drops into the same place. Its die,
pins, pin shapes, edges and order are release 1.1's (sign-off's frozen check against release 1.1's DEF, and
``make abstract-compare`` of its abstract against revision B's, run V6), and so is its bump plan. Its M7 supply
straps, 30 for each rail, lie under the same bump columns, with spine bundles of twelve straps against eight and four
more straps at each outer spine column toward the centre line (strap centres VSS 43.28 to 45.39 um and VDD 82.64 to
84.75 um), all within 7.5 um of their bumps. Inside the outline the cells, placement, clock trees, grid below M7 and
routing are its own. Its views are
built by ``make handoff-1g`` into ``build/handoff_1g/`` with the same names and checks as revision B's.

What differs for the chip:

.. list-table::
   :header-rows: 1

   * - Item
     - 850 MHz (release 1.1, revision B)
     - 1.0 GHz grade
   * - ``clk_core`` period
     - 1,176 ps
     - 1,000 ps
   * - Message inputs and ready outputs, credit returns, dispatch ports
     - 470, 530, 590 ps
     - 400, 450, 500 ps
   * - Crossings and reset inputs, ``set_max_delay``
     - 1,176 ps
     - 1,000 ps
   * - ``rst_core_n`` low, at least 4 cycles
     - 4.7 ns
     - 4.0 ns
   * - Header sweep done after ``rst_core_n`` rises, at most 72 cycles
     - 84.7 ns
     - 72.0 ns
   * - Workload power (TT)
     - 61.284 mW (revision B, run Z4)
     - 71.782 mW (run Z6)
   * - Drop on VDD, left to the chip
     - 14.8 mV (2.12%), 2.7 mV (run Z4)
     - 12.6 mV (1.80%), 4.9 mV (run Z6)
   * - Drop on VSS, left to the chip
     - 15.0 mV (2.14%), 2.5 mV (run Z4)
     - 12.8 mV (1.83%), 4.7 mV (run Z6)

The chip's own drop up to the bumps carries the grade's 17% more current, about 3.2 mV on VDD and 2.9 mV on VSS. The
grade's share leaves room for it on both rails. The grade's grid has M6 pairs at 1.8 um, a third of the platform's
pitch, spine bundles of twelve M7 straps against the product's eight, and the four straps above at the outer spine
columns. The bumps are the product's.

The grade's trees are built to revision B's clock arrival at the port registers, so the chip's tree balanced for the
850 MHz product serves the grade too (sign-off's ``clock_arrival`` figures, runs Z4 and Z6):

.. list-table::
   :header-rows: 1

   * - Clock
     - Revision B, SS / FF (ps)
     - Grade, SS / FF (ps)
   * - ``clk_core``
     - 265.8 / 150.5
     - 270.9 / 151.3
   * - ``clk_cfg``
     - 98.3 / 53.8
     - 90.7 / 53.0

``make grade-clock-arrival`` holds each within 10 ps at SS and 5 ps at FF in ``make signoff``. The register port, the
modes, scan shift through 16 chains, the spare cells (74 groups, placed by the same plan) and the estimates below are
as for the 850 MHz product. The bench's ``reset_core`` run fails at 1.0 GHz on its own bound of a register acknowledge
(specification, 1.0 GHz grade), and the grade's sign-off lists it as pending.

Derivative W
------------

Derivative W (release 1.5) is revision B's block laid out anew for a cluster that puts its eight cores in one row
under the engine and the router above it. Its die is 214.110 um wide and 99.090 um tall (21,216.2 um2, the product's
area), with release 1.1's 1.08 um core margins. Function, clocks, modes, ports, port budgets and the register map are
revision B's; the outline, pins, grid, placement, trees and routing are its own. Its views are built by ``make
handoff-wide`` into ``build/handoff_wide/`` with the same names and checks as revision B's, except that its abstract is
checked against its own layout only, since it has a footprint of its own.

Pin map by edge (pin centres on the die edge, 0.144 um pitch along each edge):

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins, in order
   * - North
     - M5
     - from 94.8 to 119.4 um: ``msg0_*`` (``operand``, ``gen``, ``slot``, ``frame``, ``type``, ``ready``, ``valid``,
       highest index first, from the west), ``clk_core``, ``rst_core_n``, then ``msg1_*`` (``valid``, ``ready``,
       ``type``, ``frame``, ``slot``, ``gen``, ``operand``, lowest index first)
   * - South
     - M5
     - port N's ``dspN_valid``, ``dspN_last``, ``dspN_data[0]`` to ``[167]`` and ``core_credit[N]`` from the west,
       centred in the eighth of the edge from N x 26.764 to (N + 1) x 26.764 um, port 0 at the west end
   * - West
     - M4 and M6 in turn
     - from 51.5 um north: ``clk_cfg``, ``rst_cfg_n``, ``cfg_req``, ``cfg_write``, ``cfg_addr``,
       ``cfg_wdata``, ``cfg_ack``, ``cfg_rdata``; from 47.5 um south: ``scan_en``, ``scan_in[0]`` to ``[15]``,
       ``scan_out[0]`` to ``[15]``
   * - East
     - none
     -

The exact shapes are in the abstract, ``ade.lef``.

Clock arrival at the port registers, which the next chip balances its trees to (W's own figures, not the product's;
sign-off's ``clock_arrival`` figures of run Z4):

.. list-table::
   :header-rows: 1

   * - Clock
     - W, SS / TT / FF (ps)
     - Revision B, SS / FF (ps)
   * - ``clk_core``
     - 255.4 / 180.1 / 138.9
     - 265.8 / 150.5
   * - ``clk_cfg``
     - 88.9 / 63.2 / 49.0
     - 98.3 / 53.8

The spread of ``clk_core`` over the 1,738 port registers is 13.0 ps at SS, and the skew over all registers 38.4 ps
(revision B: 17.5 and 35.2 ps, run Z4). The clock enters at the north centre and reaches the ends of the 214 um die
through the tree that the flow builds.

Power and drop (run Z4):

.. list-table::
   :header-rows: 1

   * - Item
     - W
     - Revision B
   * - Workload power (TT)
     - 61.457 mW
     - 61.284 mW
   * - Drop on VDD, left to the chip of 17.5 mV
     - 13.6 mV (1.94%) at an SRAM clock buffer at (181.6, 95.9 um), 3.9 mV
     - 14.8 mV (2.12%), 2.7 mV
   * - Drop on VSS, left to the chip of 17.5 mV
     - 14.3 mV (2.05%) at bank 0's header macro, 3.2 mV
     - 15.0 mV (2.14%), 2.5 mV
   * - Bumps
     - one array of both rails on M7 at a 30 um pitch, columns 15 um apart, rows at 4.5, 34.5, 64.5 and 94.5 um
       taking turns between the rails, 14 bumps a rail (``signoff/ade_wide_bumps.toml``)
     - the same pitch and plan, 12 bumps a rail

W's grid keeps release 1.1's stack (M1 and M2 rails, M5 and M6 straps, M7 straps under the bump columns). The bump
columns over and beside each header macro carry bundles of six M7 straps, M7 straps of the other rail cover the rest
of each header, and M6 pairs at a third of the pitch lie over the macro row. The chip's own drop up to the bumps is
revision B's, since the power is the same within 0.5%.

Derivative M
------------

Derivative M (release 1.6) is revision B's block with each bank's operand memory in two ``fakeram7_256x32`` macros, as
a drop-in for the 850 MHz product. Its outline, signal pins, pin order, bumps, ports, port budgets and register
map are release 1.1's, and its abstract equals revision B's in outline and signal pins (``make handoff-mem`` runs
``abstract-compare``). Its views are built by ``make handoff-mem`` into ``build/handoff_mem/`` with the same names and
checks as revision B's.

What changes for the chip:

.. list-table::
   :header-rows: 1

   * - Item
     - M
     - Release 1.1
   * - Memory macros
     - 12: four ``fakeregfile_64x64`` and eight ``fakeram7_256x32`` (351 um2 each, the same macro area)
     - 8: four ``fakeregfile_64x64`` and four ``fakeram_256x64``
   * - Workload power (TT)
     - 73.191 mW (run Z5)
     - 61.284 mW (revision B)
   * - Drop on VDD, left to the chip of 17.5 mV
     - 12.4 mV (1.76%) at bank 1's header macro, 5.1 mV
     - 14.8 mV (2.12%), 2.7 mV
   * - Drop on VSS, left to the chip of 17.5 mV
     - 12.6 mV (1.80%) at bank 2's header macro, 4.9 mV
     - 15.0 mV (2.14%), 2.5 mV
   * - Obstruction in the abstract
     - the operand rows of the spine are 38.6 um wide (x 44.5 to 83.1 um), 5 um wider than release 1.1's, with a 4.6 um
       channel on the centre line that holds wires only
     - the spine, 33.6 um wide (x 47.1 to 80.7 um)

The block draws about 19% more current than release 1.1 in sign-off's terms: each 256x32 half has the same Liberty
power as a 256x64 macro (1.345 pJ per clock edge and 128.9 uW of leakage) plus the specification's 2.0 mW estimate.
The chip's own drop up to the bumps rises with it, from 2.7 and 2.5 mV to about 3.2 and 3.0 mV, which the share
above still covers. M's grid has the grade's M6 pairs at 1.8 um and spine bundles of twelve M7 straps, and the drop
figures above are run Z5's.

Clock arrival at the port registers (sign-off's ``clock_arrival`` figures, run Z5), which ``make
mem-clock-arrival`` holds within 10 ps at SS and 5 ps at FF of revision B's, so that the chip's trees balanced to the
product serve M. M's ``clk_core`` tree has one level more than revision B's on most paths, and its first buffer stands
in line below the ``clk_core`` pin, so that the port's wire runs straight:

.. list-table::
   :header-rows: 1

   * - Clock
     - M, SS / FF (ps)
     - Revision B, SS / FF (ps)
   * - ``clk_core``
     - 273.1 / 148.9
     - 265.8 / 150.5
   * - ``clk_cfg``
     - 90.6 / 52.1
     - 98.3 / 53.8

Pins, bumps (``signoff/ade_mem_bumps.toml``, the product's 12 bumps a rail, with 54 source points a rail on M's
bundles), port budgets, modes, scan (16
chains) and the spare cells (74 groups) are the product's. The estimates below hold for the new macro as for the old
one: its views are an abstract and one typical Liberty view, derated by 10% each way.

Estimates
---------

The SRAM macros (``fakeram_256x64`` and ``fakeregfile_64x64``) come with abstract views only: a LEF, and one typical
Liberty view that stands in for every corner with a 10% derate each way. The figures that rest on them are estimates:

- every slack of a path through a memory. The port slacks above start or end at registers and clock gates next to
  the pins and pass through no memory.
- the power of the memories, and with it the workload power and the IR drop. Sign-off's power figure adds the
  specification's estimate (3.5 mW for each 256x64 and 2.5 mW for each 64x64 macro, 24.0 mW in all) on top of each
  memory's Liberty power (28.71 mW in all). The IR analysis charges each memory with both, 5.95 mW for an operand
  macro and 7.22 mW for a header macro (run O).
- DRC and LVS inside the memories. The GDS holds no layout in them, and sign-off took them as their LEF pins.

Hand-off items
--------------

``make handoff`` builds the views into ``build/handoff/`` from revision B's layout (``build/revb/final``, with the
database read from its DEF) and then checks them (see below). It does not run the layout flow, so ``make revb-eco``
must have run before. It works on copies of the final files, taken
into ``build/handoff/inputs/``, and refuses a copy that the flow rewrote while it was taken.

The same rules build the views of another layout, with the same file names, into a folder of its own. These
variables choose the layout and its constraints:

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``HANDOFF_DIR``
     - ``build/handoff``
     - folder of the views, their inputs, logs and check reports
   * - ``HANDOFF_FINAL_DIR``
     - ``build/revb/final``
     - folder holding the layout's ``ade.gds``, ``ade.v``, ``ade.def`` and ``6_final.odb``
   * - ``HANDOFF_FUNC_SDC``
     - ``constraints/ade_func.sdc``
     - function mode, the source of the timing views and of ``ade_func.sdc``
   * - ``HANDOFF_SHIFT_SDC``
     - ``constraints/ade_shift.sdc``
     - shift mode, the source of ``ade_shift.sdc``
   * - ``HANDOFF_SIGNOFF_PARASITICS``
     - ``build/signoff/ade_revb/parasitics``
     - sign-off's ``SS.spef`` and ``FF.spef`` of the same layout, which the check times the block with
   * - ``HANDOFF_SIGNOFF_TIMING``
     - ``build/signoff/ade_revb/timing``
     - sign-off's timing folder of the same layout, whose effective constraints the mode files are held to

For the 1.0 GHz grade::

    make handoff HANDOFF_DIR=build/handoff_1g HANDOFF_FINAL_DIR=build/ade_1g/final \
        HANDOFF_FUNC_SDC=constraints/ade_1g_func.sdc HANDOFF_SHIFT_SDC=constraints/ade_1g_shift.sdc \
        HANDOFF_SIGNOFF_PARASITICS=build/signoff/ade_1g/parasitics HANDOFF_SIGNOFF_TIMING=build/signoff/ade_1g/timing
    make abstract-compare HANDOFF_DIR=build/handoff_1g

``make abstract-compare`` holds the abstract ``ABSTRACT_CHECKED`` (default ``$(HANDOFF_DIR)/ade.lef``) to
``ABSTRACT_REFERENCE`` (default revision B's ``build/handoff/ade.lef``). It fails on any difference in the outline
(``SIZE``, ``ORIGIN``, ``CLASS``, ``FOREIGN``) or in the name, direction, layer or rectangles of a signal pin, and
ignores supply pins and obstructions. A grade must take revision B's place in the chip, so its abstract must pass.

.. list-table::
   :header-rows: 1

   * - Item
     - File
     - Contents
   * - Layout
     - ``ade.gds``
     - Revision B's GDS, streamed from its DEF. No shape on M8, M9, V7 or V8 (own check ``gds-layers``, run T).
   * - Abstract
     - ``ade.lef``
     - Macro ``ade`` of class BLOCK, the size of the die, 1648 signal pins, VDD and VSS as their M7 straps, and
       obstructions over the whole die on M1 to M7 only
   * - Timing, slow
     - ``ade_ss.lib``
     - Cell ``ade`` in library ``ade_ss`` (SS, 0.63 V, 100 C)
   * - Timing, fast
     - ``ade_ff.lib``
     - Cell ``ade`` in library ``ade_ff`` (FF, 0.77 V, 0 C)
   * - Netlist
     - ``ade.v``
     - The final netlist without tap, filler and decap cells
   * - Parasitics
     - ``ade_ss.spef``, ``ade_ff.spef``
     - Extracted RC of every routed net, one file for each corner
   * - Constraints
     - ``ade_func.sdc``, ``ade_shift.sdc``
     - Function and shift mode, resolved against the routed clock tree
   * - Shift-mode libraries
     - ``shift_lib/asap7sc7p5t_SEQ_{RVT,LVT,SLVT}_{SS,FF}_nldm_220123.lib``
     - The kit's sequential libraries with the clock gates' shift condition removed, an input of ``ade_shift.sdc``
   * - Technology set-up
     - ``platform/setup_m7.tcl``, with ``platform/check_m7.tcl``
     - Derives the reduced platform from the chip's own installation of the kit (see below)

Each timing view is written in a session of its own with only its corner's libraries loaded, from the routed database
and the hand-off parasitics. With both corners loaded, a fast view can take the slow corner's clock-to-output and hide
hold misses at the chip. The constraints are the function mode's without ``set_driving_cell``, because a driver on the
clock port would be counted into every arc.

The views contain:

- setup and hold arcs of every timed input against its own clock, and the clock-to-output of every output
- the clock tree path (insertion delay) of both clocks, their minimum period and minimum pulse width
- pin capacitances, and the transition and capacitance limits of the outputs
- the 5% derate in the setup and hold arcs. The clock-to-output arcs hold none, so the chip's timing must apply the
  block's 5% cell derate (``set_timing_derate -early 0.95 -late 1.05 -cell_delay``) to the views, as the check below
  does.

They leave out:

- the driver of each input and the 4 fF load of each output, which the chip's own netlist supplies
- the bounds between ``clk_core`` and ``clk_cfg``, because the writer drops exceptions with ``-to``. Every port's arcs
  refer to one clock only, so no port arc is affected.
- shift mode, and the ``scan_en`` arcs

The SPEF files are extracted by OpenROAD from the DEF with the platform's rules and the layer and via values of
``setRC.tcl``, which is how sign-off extracts. For both layouts the file equals sign-off's own ``SS.spef`` but for its
date line. ASAP7's rules hold a single RC model, so the two files carry the same values. They serve flat timing of the
block inside the chip, read with ``read_spef -path`` for the instance. The SDC files are the committed constraints of each
mode, read by OpenROAD against the routed tree on the SS parasitics, with the shift-mode libraries, and written out
in full. Their port delays refer
to the register clock pin nearest the mean clock arrival (``-reference_pin``), so they apply to flat timing with
``ade.v`` and need no helper script. With the timing views, the chip's own constraints apply.

Timing of the views
-------------------

Revision B's views of run T were written from a database read from its DEF and gave 7 ps more clock-to-output than
release 1.1's, which were written from the flow's own database. We read release 1.1's flow database and a database
made from its DEF with the view stage's LEFs, and extracted both with the router and the platform's rules (runs U):

- The technology LEF gives no resistance or capacitance. The flow's database holds the values of ``setRC.tcl``, which
  ``set_layer_rc`` wrote into its technology layers in the post-route stage: 17.2 ohm for a cut of V1 to V3, 11.8 ohm
  for V4 and V5, 8.2 ohm for V6, and for example 0.832 ohm per square on M2. The database from the DEF reads 0 on
  every layer, and the router guessed the via resistances from their sizes, about 28 ohm a cut.
- Wire resistance comes from the extraction rules, and it was the same in both, as was every capacitance.
- The clock nets kept their rule ``CTS_NDR_0`` (the default widths at twice the spacing) and their wire lengths, in
  both databases, on every clock net of the table below.

.. list-table:: Extracted nets of release 1.1, runs U (capacitance in fF, resistance in ohm)
   :header-rows: 1

   * - Net
     - C, router
     - R, flow database
     - R, database from the DEF
     - C, sign-off
     - R, sign-off
   * - ``clk_core``
     - 14.18
     - 1474.9
     - 1563.5
     - 14.12
     - 1479.7
   * - ``clknet_0_clk_core``
     - 29.32
     - 3217.0
     - 3556.7
     - 27.53
     - 3236.8
   * - ``clknet_2_2__f_clk_core``
     - 10.73
     - 1658.0
     - 2066.1
     - 10.74
     - 1680.4
   * - ``clknet_leaf_13_clk_core``
     - 11.05
     - 2425.3
     - 3218.0
     - 10.70
     - 2472.3
   * - ``clknet_leaf_57_clk_core`` (clock of the ``dsp0_valid`` flop)
     - 4.81
     - 1334.0
     - 1702.4
     - 4.87
     - 1356.9
   * - ``dsp0_valid``
     - 2.16
     - 681.5
     - 713.2
     - 2.01
     - 683.2
   * - all 44,915 nets
     - 82.4 pF
     - 17,960 k
     - 23,295 k
     - 72.4 pF
     - 18,273 k

The DEF read therefore loses the layer and via values that the flow's session had set, and the higher via resistance
gives the 7 ps. With ``setRC.tcl`` sourced after the DEF read, the router's extraction equalled the flow database's and
its view gave 446.8 ps at SS, as release 1.1's did. Neither matched sign-off. OpenROAD, given the same rules and
``setRC.tcl``, writes sign-off's file byte for byte, and it reads 12% less capacitance than the router: flat timing put
``dsp0_valid`` at 468.7 ps on the router's parasitics and 463.3 ps on sign-off's.

The view stage now has OpenROAD extract the DEF after sourcing ``setRC.tcl`` (``flow/view_parasitics.tcl``). Its
file equals sign-off's for both layouts but for the date line. The router writes each timing view from that file and
the layout's database. For release 1.1, the flow's database and one read from the DEF gave byte-equal timing views,
and abstracts that differ only in the order of their pins.

The router's timer also takes the inputs of a gate that share one net as switching together, which sign-off's does
not. The ``AO32x1`` gate ``_50410_`` has A2 and A3 on the same input net, and on the hold path of ``msg1_operand[10]``
at SS it fell in 20.5 ps where sign-off reads 34.0 ps. Views written so asked up to 8.8 ps more hold of the
``msg1_*`` inputs at SS and up to 1.9 ps more setup of some message inputs at FF. The view session therefore times
such inputs one by one, as sign-off does.

The check ``view_ports`` (``checks/block_ports.tcl``, ``checks/view_ports.tcl``) times every port of the flat block on
sign-off's parasitics of that corner, and the view in a wrapper with the same clocks, uncertainty, derates and output
load. Both put every port at 0 ps from its clock port, and each output's latest and earliest arrival and each input's
setup and hold must agree within 1% or 0.5 ps, whichever is larger. Clocks, resets and ``scan_en`` are not compared.

.. list-table:: Revision B's views against sign-off's timing of its layout, runs U (ps)
   :header-rows: 1

   * - Figure
     - Views of run T
     - New views
     - Sign-off's parasitics
   * - ``clk_core`` to ``dsp0_valid``, view arc at SS
     - 454.5
     - 441.8
     -
   * - the same with the block's 5% derate, SS
     - 477.2
     - 463.9
     - 463.4
   * - the same with the block's 5% derate, FF
     - not run
     - 252.4
     - 252.0
   * - outputs, latest arrival, largest difference at SS / FF
     - +37.7 / not run
     - +0.61 / +0.58
     -
   * - outputs, earliest arrival, largest difference at SS / FF
     - +32.5 / not run
     - -0.36 / -0.18
     -
   * - inputs, setup, largest difference at SS / FF
     - +27.0 / not run
     - -0.12 / -0.08
     -
   * - inputs, hold, largest difference at SS / FF
     - -20.7 / not run
     - -0.26 / +0.14
     -
   * - figures outside 1% or 0.5 ps at SS / FF
     - 3268 of 3286 / not run
     - none of 3286 / none
     -

The old view of run T fails the check, with ``dsp0_valid`` at 477.2 ps against 463.4 ps, and so did views written
with the gates' shared inputs switching together (63 figures at SS and 38 at FF, all on the message inputs). The
largest difference left is on outputs, where 1% allows 2 to 5 ps.

Shift mode and the sequential libraries
--------------------------------------

The kit's clock gates (``ICGx1`` to ``ICGx8DC`` in each Vt) give their ``CLK`` to ``GCLK`` fall arc the condition
``when : "(ENA) + (!ENA * SE)"``. In shift, ``scan_en`` holds ``SE`` at 1, and OpenSTA then passes no rising clock
edge through the gate, so no flop behind a gate is clocked. Sign-off times from copies of the nine sequential
libraries in which that one line is blank, ten lines a library. ``make shift-libs`` derives the same copies from the
kit's files into ``build/platform/asap7_m7_shift/lib``, beside the flow's platform, which stays as it is. They are equal
byte for byte to sign-off's copies. The SS and FF copies are handed off in ``shift_lib/`` as an input of
``ade_shift.sdc``.

The chip's timing of the block in shift must read these copies in place of the kit's
``asap7sc7p5t_SEQ_*_nldm_220123.lib`` files, or drop the same condition in its own. Lifting the case analysis
instead times shift with ``scan_en`` free, which mixes in the function paths. In function mode the copies change
nothing, since ``scan_en`` is 0 there and the condition reduces to ``ENA``. A session is right when every scan input
has a hold check:

.. list-table:: Scan inputs with a hold check in shift, of 12,145 (runs W2, and sign-off's timing tables)
   :header-rows: 1

   * - Layout
     - Own session, shift copies, SS / FF
     - Own session, kit's files, SS / FF
     - Sign-off, SS / FF
   * - Release 1.1
     - 12,145 / 12,145
     - 401 / 401
     - 12,145 / 12,145 (run V2)
   * - Revision B
     - 12,145 / 12,145
     - 401 / 401
     - 12,145 / 12,145 (run W0)
   * - 1.0 GHz grade
     - 12,145 / 12,145
     - 413 / 413
     - 12,145 / 12,145 (run V5)

The own sessions are the check ``make scan-hold`` (in every own-check list), on sign-off's parasitics of each layout.
Sign-off's figure counts the scan inputs with a hold row in its ``timing/shift/CORNER/sta.tsv``, one row for each
endpoint.

With the shift copies, the hand-off's constraints of both modes refer every port delay to the same clock and
register as sign-off's effective constraints at SS (runs W3):

.. list-table:: Reference registers of the constraints at SS, both modes
   :header-rows: 1

   * - Layout
     - ``clk_core``
     - ``clk_cfg``
   * - Revision B
     - ``g_bank[3].u_bank.u_assembler.g_buffer[1].gen_stored[4]``
     - ``u_reg_port.request_wdata[0]``
   * - 1.0 GHz grade
     - ``g_bank[1].u_bank.u_assembler.g_buffer[0].g_slot[0].stored[17]``
     - ``u_reg_port.request_wdata[1]``

Both are behind clock gates. Resolved with the kit's files, the shift constraints referred to registers outside
them, ``u_allocator.reserve_cores[6]`` and ``u_sync_cfg_reset.second_stage`` for revision B and
``g_bank[2].u_bank.u_assembler.busy[1]`` and ``u_reg_port.cfg_ack`` for the grade. The function constraints are the
same with either set of files.

At FF sign-off picks the register nearest the mean arrival again. The hand-off keeps the SS register, so at FF its
port budgets count from a clock edge that differs from sign-off's by the arrival difference below (the same in both
modes, report ``work/reference_budget_ff_MODE.txt`` of ``make handoff``). The port arcs of the views are held to the
flat block at FF by ``view_ports``, so no file per corner is handed off.

.. list-table:: Sign-off's reference at FF, runs W3
   :header-rows: 1

   * - Layout
     - Clock
     - Sign-off's register at FF
     - Hand-off register minus sign-off's, FF arrival
   * - Revision B
     - ``clk_core``
     - ``g_bank[0].u_bank.u_assembler.g_buffer[0].handler_stored[2]``
     - 156.6 - 159.9 = -3.3 ps
   * - Revision B
     - ``clk_cfg``
     - ``u_reg_port.cfg_rdata[31]``
     - 47.5 - 48.0 = -0.5 ps
   * - 1.0 GHz grade
     - ``clk_core``
     - ``g_bank[1].u_bank.u_operand_store.g_entry[1].stored[26]``
     - 161.4 - 160.2 = +1.2 ps
   * - 1.0 GHz grade
     - ``clk_cfg``
     - ``u_reg_port.request_wdata[25]``
     - 50.5 - 52.0 = -1.6 ps

A negative difference means that the chip's FF timing with the hand-off file expects inputs and requires outputs
that much earlier than sign-off does.

A shift file whose reference registers sit behind clock gates has no clock on them with the kit's files, and OpenSTA
then leaves the ports of both clocks untimed without an error. Read with the kit's SS files (runs W3):

.. list-table:: What the kit's files lose in shift at SS
   :header-rows: 1

   * - File
     - Reference pins without their clock
     - Untimed ports of 1,646
     - Untimed scan inputs, scan outputs
     - Unconstrained endpoints
   * - Revision B, hand-off file
     - 2 of 2
     - 1,622 (232 inputs, 1,390 outputs)
     - 16 of 16, 14 of 16
     - 13,476
   * - Grade, hand-off file
     - 2 of 2
     - 1,623 (232 inputs, 1,391 outputs)
     - 16 of 16, 15 of 16
     - 13,476
   * - Either, with the shift copies, SS and FF
     - 0
     - 0
     - 0, 0
     - 0

The 1,646 ports are all but the two clocks. ``scan_en`` is held constant and not counted.

Two checks in ``make handoff`` cover this. ``mode_references_func`` and ``mode_references_shift``
(``checks/mode_references.py``) compare every port delay of the hand-off file (``-min`` and ``-max``, rise and fall)
with sign-off's ``timing/MODE/SS/effective.sdc`` and fail on any other clock or reference pin, on a port with a delay
in one file only, and on a missing, empty or unreadable file. Delay values are not compared. ``shift_constraints_ss``
and ``shift_constraints_ff`` (``checks/shift_constraints.tcl``) read ``ade.v``, the parasitics and ``ade_shift.sdc``
with the handed-off copies and fail on a reference pin that its clock's rising edge does not reach, a port without a
delay, an output that ``check_setup -unconstrained_endpoints`` lists, or an input from which no constrained path starts.
Each was seen to fail once:

::

    FAIL mode_references_shift: 1644 of 1646 ports differ from sign-off at SS in clock or reference pin; cfg_ack
      set_output_delay -max: hand-off clk_cfg u_reg_port.cfg_ack$_SDFFE_PP0P_/CLK, sign-off clk_cfg
      u_reg_port.request_wdata[1]$_DFF_P_/CLK; ...
    FAIL shift_constraints_ss: 2 reference pins without their clock's rising edge (...), 1644 ports on them;
      1623 of 1646 ports untimed (232 inputs with 16 of 16 scan inputs, 1391 outputs with 15 scan outputs);
      13476 unconstrained endpoints in all, held constant: scan_en

The first is release 1.3's shift file of the grade, resolved with the kit's files. The second is the new one read
with the kit's SS files.

Technology set-up
-----------------

The chip must be built on the same reduced platform as the block, so that its technology LEF, RC settings and GDS layer
map agree with the block's. ``platform/setup_m7.tcl`` derives that platform from an installed ASAP7 kit. It sources
``platform/check_m7.tcl`` from its own directory and needs Tcl with tcllib's ``sha1`` package. Chip integration runs it
against its own installation, where ``KIT_DIR`` is the ``platforms/asap7`` directory of OpenROAD-flow-scripts::

    tclsh platform/setup_m7.tcl KIT_DIR OUT_DIR

From the block's repository, ``make platform PLATFORM_KIT=KIT_DIR PLATFORM_DIR=OUT_DIR`` does the same, and
``make platform-check`` with the same settings then fails on any rewritten file that still names a removed layer. The
script writes ``OUT_DIR`` again only when its inputs have changed (stamp ``inputs.sha1``). It writes the files below
and links every other file of the kit unchanged, so Liberty, cell LEFs, GDS and the DRC deck stay the kit's own.

.. list-table::
   :header-rows: 1

   * - File in ``OUT_DIR``
     - Change from the kit
   * - ``lef/asap7_tech_1x_201209_m7.lef``
     - The technology LEF without the layers V7, M8, V8 and M9, the vias ``VIA78`` and ``VIA89`` and the via rules
       ``M8_M7`` and ``M9_M8``. The pad via ``VIA9Pad`` and its rule keep their shapes and take M7 as their bottom
       layer in place of M9, and the rule is renamed ``Pad_M7``.
   * - ``setRC.tcl``
     - Without the via resistances of V7 and V8. The kit's file sets no wire RC for M8 or M9.
   * - ``openRoad/make_tracks.tcl``
     - Without the M8 and M9 tracks
   * - ``KLayout/asap7.lyt``
     - The GDS layer map without M8 and M9 (drawing, label, pin) and V7 and V8, and without the connections and symbols
       that name them, including the connection of M9 through V9 to Pad. The base path and LEF file point into
       ``OUT_DIR``.
   * - ``KLayout/asap7.lyp``
     - Without the 16 display entries of those layers
   * - ``config.mk``
     - Names the new technology LEF. The script stops if the kit's file no longer routes to M7.

No other layer is removed, and M1 to M7 keep the kit's values. We compared the derived platform with the installed
kit, and it differs only as listed. The ``.lyt`` holds absolute paths into ``OUT_DIR``, so the platform must
be derived where it is used rather than copied there.

Check of the views
------------------

``make handoff-check`` holds the views to the final layout. It reads both timing views with OpenSTA's
``read_liberty`` and fails on any fault, and also when it cannot run. ``make handoff`` on revision B's layout of run
Z4 gave:

.. list-table:: Hand-off check, run Z4
   :header-rows: 1

   * - Check
     - Rule
     - Result
   * - ``abstract_size``
     - LEF size equals the die of the DEF
     - 127.98 x 165.78 um, pass
   * - ``abstract_layers``
     - pins and obstructions on M1 to M7 only
     - pass
   * - ``abstract_pins``
     - every signal port a LEF pin with the layout's direction, layer, edge and shape, on its floorplan edge
     - 1648 pins (688 east M4, 680 east M6, 77 north M5, 33 south M5, 86 west M4, 84 west M6), pass
   * - ``abstract_supplies``
     - VDD and VSS as the layout's M7 straps
     - 22 and 22, pass
   * - ``liberty_read_ss``, ``liberty_read_ff``
     - each view read by OpenSTA
     - pass
   * - ``liberty_ports_ss``, ``liberty_ports_ff``
     - every port with the layout's direction, and no other port
     - 1648 ports, pass
   * - ``corners``
     - ``dsp0_valid`` clock-to-output larger at SS than at FF
     - 432.8 ps against 232.0 ps, pass (release 1.6's views in run T: 454.5 and 249.6 ps)
   * - ``view_ports_ss``, ``view_ports_ff``
     - every port of the views within 1% or 0.5 ps of sign-off's parasitics
     - 3286 figures each, worst ``scan_out[10]`` +0.93 ps at SS and ``scan_out[14]`` +0.49 ps at FF, pass

Since runs U, ``make handoff-check`` also runs ``view_ports`` at SS and then at FF (see Timing of the views). It
reads sign-off's parasitics of the same layout from ``HANDOFF_SIGNOFF_PARASITICS`` and fails when they are missing.
A copy of revision B's abstract with ``msg0_valid`` moved up by 0.144 um failed ``abstract_compare``, and the abstract
of run T passed it against the new one (runs U).

Before run F the check was run once on bad inputs. An abstract with an added M8 obstruction failed ``abstract_layers``,
a fast view written from the slow corner failed ``corners``, and a missing fast view failed ``liberty_read_ff`` and
``corners`` as unable to run.

Not checked here:

- the GDS against the abstract, and the parasitics beyond their being written. The constraints files are held to
  sign-off's clocks and reference registers at SS, but their delay values are not compared with sign-off's.
- whether the chip's router reaches the pins through the block's obstructions, since there is no chip-level run yet
- whether the port arcs contain the clock uncertainty
