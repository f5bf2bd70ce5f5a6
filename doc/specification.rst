Treviso-ADE specification
=========================

Treviso-ADE is the actor message dispatch engine of one cluster of a dataflow
inference accelerator. The chip has 32 clusters of eight cores, with one
engine per cluster. The engine takes operand messages from the cluster router
on two ports, matches them against frame headers in four banks, gathers each
complete frame and dispatches it to one of the eight cores over a 4x8
crossbar. A register port on its own clock gives counters, dispatch hold,
single step and backdoor access to the memories.

The block is closed flat on ASAP7 with the metal stack cut to M7, at 850 MHz.
Its ports and registers are specified in the interface note (Treviso-ADE
interface); this note gives the design behind them.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - ``clk_core``
     - 850 MHz (1.176 ns). Setup at SS, 0.63 V, 100 C with 5% OCV; hold at SS
       and FF. Uncertainty 35 ps setup, 8 ps hold
   * - ``clk_cfg``
     - 200 MHz (5.0 ns), asynchronous to ``clk_core``
   * - Modes
     - ``func``, and ``shift`` (scan shift at 100 MHz on both clocks)
   * - Scan
     - Full scan in 16 chains, clock gating throughout
   * - Port budgets
     - Messages in 470 ps, ``msgN_ready`` out 470 ps, credits in 530 ps,
       dispatch out 590 ps, register port 2.0 ns in and out, scan 40% of the
       period. Inputs driven by ``BUFx4_ASAP7_75t_R``, outputs load 4 fF
   * - Throughput
     - Two messages per cycle and one four-operand frame every two cycles,
       traffic spread over the banks
   * - Latency
     - At most 13 cycles from the last operand's transfer to the first beat,
       without contention, counted as in the interface note (Throughput and
       latency)
   * - Vt mix
     - SLVT at most 35% of instances
   * - Size
     - About 38,000 instances at first synthesis plus eight SRAM macros
       (planned at 48,000; see Size)
   * - Utilization
     - 48% at the floorplan
   * - Hold margin
     - At least 5 ps of hold slack at FF in both modes at sign-off, since the
       chip's flat timing reads hold inside the block a few ps worse
   * - Setup margin
     - At least 150 ps of setup slack at SS in both modes at sign-off
   * - Spare cells
     - About 1% of the standard-cell area in small groups of gates for
       metal-only changes, spread over the core and beside the banks' match
       and assembly logic, the allocator and the crossbar
   * - Power grid
     - Static IR drop at most 2.5% per rail, fed from bumps on M7 at a 30 um
       pitch. Macro power for the analysis is 3.5 mW per 256x64 and 2.5 mW per
       64x64 memory, both estimates from abstract models

Technology
----------

M8, M9, V7 and V8 are removed from this product. A set-up script derives the
reduced technology from the installed kit at build time. The technology LEF,
the RC settings, the routing tracks and the GDS layer map lose those layers,
with the vias and via rules between them, and nothing else. The pad via keeps
its shapes and lands on M7 in place of M9 (integration notes, Technology
set-up). Signals and the power grid share M1 to M7, and every flow step and the
sign-off use the reduced files.

Block diagram
-------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Copies
     - Job
   * - ``ingress``
     - 2
     - Two-entry skid buffer at the west pins, so that ready comes from a flop
   * - ``bank_router``
     - 1
     - Steers each message to its bank queue by ``frame[1:0]``. Both ports can
       write one queue in the same cycle, port 0 first
   * - ``bank_queue``
     - 4
     - Four entries, two write ports, one read port
   * - ``match_unit``
     - 4
     - Read-modify-write of the header, hazard bypass, message checks,
       completion, header sweep, backdoor header accesses
   * - ``operand_store``
     - 4
     - In-order queue of operations on the operand memory, a holding register
       for an assemble operation that waits for a buffer, and the backdoor
       operand register
   * - ``frame_assembler``
     - 4
     - ``ASM_BUFFERS`` frame buffers, filled from memory reads and the
       forwarded last operand
   * - ``ready_queue``
     - 4
     - Complete buffer indices in age order, with their affinity
   * - ``dispatch_allocator``
     - 1
     - Core credits and affinity, one grant per cycle, round-robin over banks
       and then over cores, the beat-bus interlock and the reservation
   * - ``dispatch_crossbar``
     - 1
     - Eight registered output ports, each a 4:1 select of the banks' beat
       buses
   * - ``reg_port``
     - 1
     - ``clk_cfg`` front end of the register port
   * - ``reg_core``
     - 1
     - Registers, counters, dispatch hold, single step and the backdoor engine
       in ``clk_core``
   * - ``header_ram``
     - 4
     - 64x64 1R1W memory (``fakeregfile_64x64``)
   * - ``operand_ram``
     - 4
     - 256x64 single-port memory (``fakeram_256x64``)
   * - ``clock_gate``, ``sync_2ff``
     - many
     - Wrappers of the clock gate cell and of the two-flop synchronizer

``ASM_BUFFERS`` sets the assembly buffers per bank, and 1 to 3 are accepted.
With one buffer, filling and dispatch of a bank no longer overlap, so a bank
sends at most one frame every five cycles. It is set to 3 (see Size).

Size
----

The plan estimated 48,000 instances at first synthesis with two assembly
buffers, and set ``ASM_BUFFERS`` within 1 to 3 to come nearest to that count.
The first synthesis gave 28,739, 34,331 and 37,609 instances for 1, 2 and 3
buffers, so ``ASM_BUFFERS`` is 3. The count is still about 22% below the
estimate at the end of the range, so the planned size is corrected to about
38,000 first-synthesis instances, with 6,127 um2 of cells and 3,669 um2 of
macros. Repair, clock tree and hold cells come on top at layout and are
reported apart.

Bank pipeline
-------------

Cycles are numbered by the latency count of the interface note (Throughput
and latency). Cycle 0 ends at the edge that transfers the last operand of a
frame at a west port, and cycle n ends n edges later.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - Transferred into the ingress skid buffer
   * - 1
     - The router writes the bank queue. An empty queue passes the message
       straight to issue
   * - 2
     - Issue: header read address to the macro. The frame compares against the
       messages in the next two stages are registered
   * - 3
     - Match: header read data, bypass select, generation and slot checks,
       presence update, all-present test
   * - 4
     - Write back: the header is written from a register. An operand that does
       not complete its frame goes to the operand memory, straight to the macro
       when the operand queue is empty. A completing operand starts an assemble
       operation that carries the forwarded operand and the header fields
   * - 5 to 7
     - Assemble: up to three operand reads, one per cycle, into a free buffer.
       The buffer index is pushed into the ready queue with the last read
   * - 8
     - Allocator grant
   * - 9
     - The bank drives beat 0 on its beat bus, and the crossbar port register
       loads it
   * - 10
     - First beat at the dispatch port

A lone last operand of a four-operand frame takes 10 cycles against the limit
of 13. The worst uncontended case is a frame whose four operands arrive two per
cycle, because its own first operands are still being written when the last
one completes. With the write bypass into the macro it takes 12 cycles. The
cluster scheduler wakes the target core 13 cycles ahead, so no register stage
may be added on this path.

Hazards
-------

- A message in the match stage whose frame was updated by the message one
  cycle ahead takes that message's registered header instead of the macro
  data. The header write of the message two cycles ahead lands on the same
  edge as this read, and the 1R1W macro then gives undefined data, so that
  header is bypassed too. Both selects are computed at issue from registered
  frame indices, so the match cycle holds only the macro read, a 3:1 select,
  the checks and the all-present test.
- The operand memory is served in queue order, so a completing frame's
  assemble reads come before any write of the next generation to the same
  frame. The holding register is the one exception, and one compare against
  its frame keeps the order there.
- Issue reserves an operand queue entry for the issued message and stalls when
  none is free. The reservation is released when a dropped message or a set-up
  leaves the match stage, and otherwise when its entry retires. Nothing after
  issue ever stalls, so no operand can meet a full queue.
- An assemble operation that finds no free buffer moves to the holding
  register, so writes behind it go on. Only a write to the held frame waits.
- A backdoor header access takes the next issue slot of its bank and never
  enters the operand queue. A backdoor operand access uses its own register
  and an idle macro cycle. Neither starts before the header sweep is done.

Dispatch
--------

The allocator makes at most one grant per cycle. It takes the banks
round-robin, and in a bank the oldest ready frame whose affinity has a core
with credit. Cores are then chosen round-robin among those the frame allows.
A bank is not granted again until both beats of its last frame have left its
beat bus, so beats of two frames never meet on one bus.

Round-robin alone can starve a frame tied to one core: when credits return in
a fixed order, the same other bank can take that core's credit every time.
A ready frame that has been passed over by 8 grants therefore reserves the
cores of its affinity until it is dispatched. One frame holds a reservation
at a time.

Each core has one credit, restored by ``rst_core_n``. Cores must be reset
together with the engine and must return each credit without waiting for a
new dispatch. A frame whose affinity names only cores without credit holds
its buffer. When every buffer of a bank holds such a frame, the next frame
that completes there waits in the holding register, and a further one at the
head of the bank's operand queue. Once operands for other frames have filled
that queue, the bank takes no more messages, and neither does any message
port whose next message is for that bank.

Throughput
----------

Spread traffic gives each bank 0.5 messages per cycle against its capacity of
one. Per four-operand frame the single-port operand memory does three writes
and three reads, 0.75 of its cycles at that load. The allocator can grant one
frame per cycle and each bank sends one every two cycles, against the 0.5
frames per cycle needed.

The rate of two messages per cycle is stated for four-operand frames. A
smaller arity needs more frames per message. One grant per cycle caps
dispatch at one frame per cycle, so arity 1 runs at one message per cycle.
The sustained rate for each arity is in the interface note (Throughput and
latency).

Clocks and resets
-----------------

- ``clk_core`` clocks everything but the ``clk_cfg`` front end of the register
  port.
- Each reset passes a two-flop synchronizer in its own domain, and every flop
  resets synchronously, because ASAP7's scan flops have no asynchronous reset.
  A reset must be held for at least 4 cycles of its own clock: 2 to pass the
  synchronizer and at least one full cycle of internal reset for every flop.
- A register access crosses with a four-phase level handshake. Request and
  acknowledge each pass a ``sync_2ff``, and address and data are held stable
  while the request is up. This recovers from a reset of either side alone.
  All programmer-visible state lives in ``clk_core``.
- After ``rst_core_n`` each bank writes all 64 headers invalid, one per cycle.
  The ingress ports stay not ready and backdoor accesses wait until that
  sweep is done, which a status bit shows. The operand memory needs no
  clearing because presence guards it.
- Clock gates sit in front of each bank queue entry, pipeline register group,
  assembly buffer, crossbar port register and counter group. Macro enables are
  held off while ``scan_en`` is high.
- Full scan in 16 chains. No chain mixes the two clocks, so no lockup latch is
  needed, and the ``clk_cfg`` flops make one shorter chain. No chain ends on a
  synchronizer's first stage.

Scan chain order
~~~~~~~~~~~~~~~~

The chains are stitched twice. After the first global placement they are
stitched by place, in bands walked in 2 um columns, and the placed design's
checks read that order. Once the clock tree is built they are stitched again
along the tree. Each clock's flops are taken in the order of a depth-first walk
of its tree from the clock port, through buffers and clock gates. The flops of
one leaf buffer come together, in a short path by place from where the walk
stands, and the walk then goes to the nearest net below the same parent. A
chain therefore moves to another leaf only when a leaf is used up, and then to
the leaf with the longest common clock path. The 12,066 ``clk_core`` flops
are cut into 15 chains of 804 or 805 in that order, and the 79 ``clk_cfg``
flops make chain 15. The scan ports and their buffers stay where the first
stitch put them.

We stitch after the tree rather than by clock-gate group before it. The tree
builder splits a gate's registers over several leaves by place, and it
balances gated against free branches only coarsely, so a link between two
leaves of one gate group can still part high in the tree. Only the built tree
tells which flops share a leaf. With the chains stitched by place, nearly every
link joined flops whose clocks part at the root or the first level, and the
fast corner needed 2,362 hold buffers on scan links in release 1.0. Along the
tree, 7 links miss the hold margin before the repair after the tree. The cost
is scan wire: links are about 2.3 times as long, because a leaf's flops are
spread over a cluster rather than a 2 um column.

Floorplan
---------

- The outline is a rectangle 1.3 times taller than it is wide. The core area
  is (standard cells + macros) / 0.48 at the floorplan, from the synthesized
  netlist. The outline is fixed at RTL freeze.
- The RTL was frozen at commit 32fbceb, after the first whole sign-off run
  called for no RTL change. The outline is then fixed: the die is 127.98 um
  wide and 165.78 um tall (21,217 um2), and the core is inset by 1.08 um on
  every side (125.82 x 163.62 um, 20,587 um2, height 1.30 times the width).
  A later RTL change needs a reason from a report, a review or a failing
  test.
- The macros form a spine down the middle of the die in two pairs, banks 0 and
  1 in the north half and banks 2 and 3 in the south half. Each pair stands
  back to back, the west bank's macros in R0 with pins facing west and the east
  bank's in MY with pins facing east. Each bank's operand and header macros
  are stacked, flush with the north or south core edge. The gap between the
  pairs carries rows and signals across the die.
- West of the spine are the ingress, router and bank queues at the west
  centre, and the logic of banks 0 and 2. East of it are banks 1 and 3, then
  the crossbar registers, the credit flops and the allocator along the east
  edge. The register port logic sits at the north edge.
- All four beat buses (672 wires) run the full height of the east edge,
  because every port can take any bank. That needs about 40 um of vertical M5
  and M7 tracks between the spine and the east edge.
- Pins: messages at the west centre, port 0 above port 1. Dispatch ports in
  core order from north to south on M4 and M6, each port's pins and its credit
  bit within its own eighth of the edge. ``cfg_*``, clocks and resets on the
  north edge and scan on the south edge, on M5.

Spare cells
~~~~~~~~~~~

Spare gates are placed for later metal-only fixes. The place stage adds them
after the first global placement, once the scan chains are stitched
(``flow/spare_cells.tcl``), and detailed placement legalizes them with the
rest of the design. The gates stand in 74 small groups. Ten of them sit beside
the units where we expect fixes, and 64 are spread evenly over the core.

.. list-table::
   :header-rows: 1

   * - Groups
     - Place
   * - ``spare_g00``, ``spare_g01``
     - Bank 0, beside ``u_match`` and ``u_assembler``
   * - ``spare_g02``, ``spare_g03``
     - Bank 1, beside ``u_match`` and ``u_assembler``
   * - ``spare_g04``, ``spare_g05``
     - Bank 2, beside ``u_match`` and ``u_assembler``
   * - ``spare_g06``, ``spare_g07``
     - Bank 3, beside ``u_match`` and ``u_assembler``
   * - ``spare_g08``
     - Beside ``u_allocator``
   * - ``spare_g09``
     - Beside ``u_crossbar``
   * - ``spare_g10`` to ``spare_g73``
     - On a grid of 8 columns by 10 rows over the core (pitch 15.7 x 16.4 um),
       numbered west to east and south to north

A group beside a unit is placed at the centre of the unit's placed cells
(those named under ``g_bank[i].u_bank.u_match`` and so on). Where that centre
lies on a macro or in its 2 um halo, the nearest place with free rows is taken
instead. The header macros and their halos make the spine 21 um wide there, so
such a group can stand up to 12 um from the centre of its unit. The 16 grid points that fall on the
spine are left out.

Every group contains the same cells, all RVT and of size x1 or x2:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``TIELOx1``
     - 1
     - Holds every input of the group low
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     -
   * - ``AOI21x1``, ``AOI22x1``
     - 1 each
     -
   * - ``INVx1``
     - 2
     - One of them gives the inverted select of the mux
   * - ``BUFx2``
     - 1
     -
   * - ``AO22x1``
     - 1
     - 2:1 mux, because the library has no mux cell. The select goes to B2
       and, through the inverter, to A2. The data go to B1 (select high) and
       A1 (select low)

The cells of a group add up to 3.51 um of row, placed in two rows about 2 um
long, and cover 0.95 um2. The 74 groups hold 814 cells and 70.1 um2, which
is 0.95% of the 7,398 um2 of standard cells at the global placement. We aim at about 1% of the standard-cell
area, and the place stage prints the share at every run.

Spare cells follow these rules:

- The name prefix ``spare_`` is reserved for them. A gate is named
  ``spare_gNN_KIND_I`` (``spare_g07_nand2_0``), the tie cell
  ``spare_gNN_tie`` and its net ``spare_gNN_low``. A net and a cell of one
  name would break the netlist for Verilog readers.
- Every input is on the tie net of its own group, and every output is left
  open.
- Every spare cell, the tie cell and the tie net are don't-touch. Timing and
  design repair, buffer removal and dead-logic removal therefore keep them,
  and the tie net is never buffered.

The don't-touch flag lives in the database and is lost in a DEF. The layout
tools refuse to connect or disconnect a pin of a don't-touch cell, so a fix
must clear the flag of every spare it takes.

No spare flops are placed. Every flop of the block must be a scan flop on one
of the 16 chains, which the scan swap, the stitch and the floorplan target
check hold. A spare flop would also need a clock in every mode that sign-off
times, and a don't-touch flop stops the clock tree builder. A fix that needs
a new register is therefore not a metal-only fix.

The own check ``make spare-cells`` reads the final DEF and prints a line for
each group. It fails when a group is missing or lacks one of its cells, when a
spare output reaches any pin or port, when a spare input is not on its
group's tie net, when a tie net has any other load, or when a group beside a
unit lies more than 15 um from the centre of that unit. The check holds its
own list of the groups and their contents. A metal-only change passes it the
gates of its patch table (``SPARE_PATCH``). Each of those must then have left
its tie net and drive a net, and every other spare is held to the rules above.
A moved cell of any kind is left to sign-off's frozen placement.

Revision B
~~~~~~~~~~

Revision B adds the holding register bits 19:16 of ``STATUS`` and the
``REVISION`` register at 0x3F (interface note, Registers). The sources of
release 1.1 stay as they are, so ``make final`` still builds release 1.1's
layout.

- ``eco/revb_rtl.patch`` and ``eco/revb_bench.patch`` change the RTL, the
  bench and the reference model. ``make revb-sources`` applies them to a copy
  in ``build/revb``, and ``make revb-synth`` synthesizes that copy with the
  release's script.
- ``make revb-final`` lays the copy out with release 1.1's flow, settings and
  constraints in ``build/revb``, and ``make revb-check`` holds its DEF to the
  one signed off.
- ``signoff/ade_revb.toml`` signs off revision B with the same limits.

Up to release 1.6 revision B was a metal-only change of release 1.1's routed
layout on its spare gates: ``eco/revb_patch.tsv`` lists the nets that it taps,
with their layers in release 1.1, the spare gates that it uses and the read
data flops whose ``D`` pins move, and ``make revb-eco`` applies it and routes
its nets on M2 to M5 while every other net keeps its wires. The table fits
only release 1.1's released routing, so the patch and its drc window targets
run at commit 60fa6fb, and revision B's configuration no longer holds its
layout to release 1.1's.

1.0 GHz grade
~~~~~~~~~~~~~

The 1.0 GHz grade is a second product of revision B's function, built as a new
layout that drops into the 850 MHz product's place in the cluster. Its RTL,
bench and reference model are revision B's patched copy, unchanged. Its die,
ports, pin shapes, edges and order and its bump grid are release 1.1's, and
sign-off's frozen check holds the ports, pins, pin order and outline to
release 1.1's final DEF. Cells, placement, macro places, power grid, clock
tree and routing inside the outline are the grade's own.

.. list-table::
   :header-rows: 1

   * - Item
     - 850 MHz
     - 1.0 GHz
   * - ``clk_core`` period
     - 1,176 ps
     - 1,000 ps
   * - Messages in, ready out (40% of the period)
     - 470 ps
     - 400 ps
   * - Credit returns (45%)
     - 530 ps
     - 450 ps
   * - Dispatch ports (50%)
     - 590 ps
     - 500 ps
   * - Crossings and reset inputs, ``set_max_delay``
     - 1,176 ps
     - 1,000 ps
   * - ``rst_core_n`` low, at least 4 cycles
     - 4.7 ns
     - 4.0 ns
   * - ``rst_cfg_n`` low, at least 4 cycles of ``clk_cfg``
     - 20 ns
     - 20 ns
   * - Header sweep done after ``rst_core_n`` rises, at most 72 cycles
     - 84.7 ns
     - 72.0 ns
   * - Memory power estimate for IR, 256x64 and 64x64
     - 3.5 and 2.5 mW
     - 4.12 and 2.94 mW

``clk_cfg`` stays at 200 MHz, the register port at 2.0 ns, scan shift at
100 MHz, and every other target of the Targets section holds. The grade's
constraints are ``constraints/ade_1g_func.sdc`` and
``constraints/ade_1g_shift.sdc``, and its flow settings
``flow/config_1g.mk``. Make writes its design file from revision B's with
``clk_core`` at 1.0 ns, so the bench and sign-off's power check run at the
grade's period.

The core side of the register port starts no access for 15 cycles after
its reset, and each access then crosses ``clk_cfg`` twice, about 35 ns at
200 MHz. At 1.0 GHz a backdoor command written after the release of
``rst_core_n`` and a backdoor register written as soon as the port allows
after it are both made at the core inside the header sweep, the register 52.7
to 57.7 ns after the release with the command still waiting. The requester
samples the register's acknowledge at most 72.5 ns after the command's request
(67.5 or 72.5 ns), and 68.7 to 73.7 ns after the release, with the phase of
``clk_cfg`` (run Z0). The bench's ``reset_core`` run requires that acknowledge
within the sweep (65 ns after the release at 1.0 GHz), which no stimulus
within the interface note meets, so its run fails its own timing condition at
1.0 GHz and the grade's configuration lists that as a pending item. The
engine's behaviour is the same at both grades.

The chip balances its clock tree to the product's (revision B's) mean arrival
at the port registers, so the grade's trees are built to it: ``clk_cfg`` gets
a flat tree with one buffer beside its port and a buffer at its root, a clock
gate of that tree with more than 32 registers is copied, each copy taking an
equal share of them, and ``clk_core`` gets a BUFx4f at its root
(``flow/cts_1g.tcl``). The grade's grid sets the M6 pairs at 1.8 um, a third
of the platform's pitch, its spine bundles have twelve M7 straps, and the two
outer spine columns four more toward the centre line (``flow/pdn_1g.tcl``,
``flow/bump_sources.tcl``), to keep the chip's share of the drop at 1.0 GHz.
The run record of the grade gives the paths, the changes and the figures.

Derivative W
~~~~~~~~~~~~

Derivative W (release 1.5) is revision B's block laid out anew for a cluster
whose eight cores stand in one row under the engine, with the router above it.
Its RTL, bench, reference model, clocks, modes, ports and port budgets are
revision B's; its outline, pins and floorplan replace those of the Floorplan
section above, and are checked by their own targets (``make
wide-floorplan-targets``).

- Outline: 214.110 um wide by 99.090 um tall (21,216.2 um2, inside the
  product's area window of 21,216 to 21,217 um2), core inset by 1.08 um: 359
  rows of 3,925 sites. With release 1.1's cell area it is 48.1% full at the
  floorplan.
- Macros: a row flush with the north core edge, banks 0 to 3 from west to
  east, two bank groups on each side of a 40 um gap at the centre of the
  north edge. In each group the header macro (MY, pins east) and the operand
  macro (R0, pins west) face each other across a 13 um channel for the bank's
  match unit. The places are computed in ``flow/wide_plan.tcl``, which the
  macro placement, the grid and the target check read.
- Pins: messages, ``clk_core`` and ``rst_core_n`` at the north centre on M5,
  port 0 west of port 1 with the clock and reset between them; each dispatch
  port's pins and credit bit centred in its own eighth of the south edge on
  M5, port 0 at the west end; ``cfg_*``, ``clk_cfg`` and ``rst_cfg_n`` north
  of the west edge's middle and the scan pins south of it, on M4 and M6; none
  on the east edge.
- Grid: release 1.1's stack and bump plan, the bump array centred on the
  die, bundles of six M7 straps under the bump columns over and beside each
  header macro, the other rail's M7 straps over the rest of each header, and
  M6 pairs at a third of the pitch over the macro row. W's target for the
  static drop is the product's drop, 14.8 mV on VDD and 15.0 mV on VSS.
- Spare cells: release 1.1's 74 groups; the grid of spare groups is 15 by 6,
  since release 1.1's 8 by 10 leaves only 54 points clear of the macro row.
- The plan places each bank queue under its own group and ``reg_core`` by the
  allocator at the south centre. No unit is fenced, and the placer puts the
  queues between the ingress and their banks and ``reg_core`` at the west
  (record of derivative W); that part of the plan is open.

Derivative M
~~~~~~~~~~~~

Derivative M (release 1.6) is revision B's block with each bank's operand memory
in two ``fakeram7_256x32`` macros (8.36 by 42 um, pins on one long edge on M4,
M1 to M4 obstructed), as a drop-in for the 850 MHz product. Its function,
bench, reference model, clocks, modes, ports, port budgets, outline, signal
pins and bumps are the product's; its macros, grid, placement, trees and
routing are its own, and are checked by their own targets (``make
mem-floorplan-targets``).

- RTL: revision B's copy and one more patch to the ``operand_ram`` wrapper
  alone. The two halves take the same address, chip enable and write enable;
  the low half (``u_macro_lo``) holds bits 31:0 and the high half
  (``u_macro_hi``) bits 63:32, and the read data is the two halves side by
  side.
- Macros: release 1.1's spine. Each bank's two halves stand side by side where
  its 256x64 macro stood, flush with the north or south core edge: the outer
  half (low) faces out as before (west R0, east MY), the inner half (high)
  faces the pin channel on the centre line. The channel is 4.6 um wide, as many
  M3 and M5 tracks as the inner halves' 150 pins need at three quarters of
  their capacity (4.1 um), and holds no rows. The header macros stay at release
  1.1's places. The places are computed in ``flow/mem_plan.tcl``.
- Pins: placed by name at release 1.1's places from its final DEF
  (``flow/pins_release_1_1.tsv``). The outer halves stand at least 4.2 um from
  the nearest north and south edge pin (``clk_core`` and ``scan_en``).
- Grid: the product's stack and bumps, with the M6 pairs at 1.8 um and spine
  bundles of twelve M7 straps, as in the 1.0 GHz grade, but without the
  grade's four more straps at the outer spine columns. M's target for the
  static drop is 14.3 mV on VDD and 14.5 mV on VSS, since the block draws
  about 73 mW in sign-off's terms.
- Clocks: the two halves of a bank share one clock buffer on the outer half's
  side and are clocked about 20 ps before their registers. The register port's
  clock gets a flat tree, a root trim and the copied request gate, as in the
  grade, and the first buffer of ``clk_core``'s tree stands in line below the
  ``clk_core`` pin, so that the mean arrival at the port registers stays
  within 10 ps at SS and 5 ps at FF of revision B's (``make
  mem-clock-arrival``).

Power grid
----------

M1 and M2 rails, M5 vertical and M6 horizontal straps, M7 vertical straps
under the bump columns. The bumps of both rails form one array on M7 at a
30 um pitch: columns step 15 um and alternate between the rails, rows step
30 um with one within 15 um of the north and south edges, and the rails take
turns by row, so each rail has 12 bumps and no two bumps stand closer than
30 um. The M6 pairs stand at 2.7 um, half the platform's pitch. The macros'
power pins on M4 are strapped from M5. M7 straps are bundled over the spine
and at the next columns, and M7 straps of the other rail cover the header
macros. The grid is described in the power grid note.

Timing closure
--------------

Setup is repaired at both corners with a margin of 10 ps at the floorplan and
after placement, and of 60 ps after the clock tree and after global routing.
The last repair, on the routed wires, aims at 162 ps: the 150 ps target at SS
plus 12 ps by which the flow read setup worse than sign-off in release 1.0.
Aiming at the target on estimated wires overshot it by 50 to 120 ps at
sign-off, with more cells upsized and moved to a faster Vt than the target
needs. Hold is repaired at the fast corner after the tree and after global
routing with a margin of 5 ps, and those repairs mend only the ends under the
margin. Without that limit the layout tool's hold repair also pads ends that
already meet it, which took 890 buffers for 6 failing ends after global
routing in one trial.

Those repairs run on estimated wires, and detailed routing moves hold at the
worst ends by up to 3 ps. A last repair therefore runs on the extracted routed
wires, in rounds that route only what changed. It aims at 9 ps of hold at FF:
the 5 ps margin, up to 2.9 ps by which the flow's extraction reads
near-critical ends better than sign-off's, and about 1 ps for the register
that the port budgets count from, which a session with both corners loaded
picks a little off the fast corner's mean. The constraints are read again
after each extraction, so that this register is picked on the routed wires.
The run records of the post-route repair and of the area and power recovery
give the measurements.

After the last repair, data cells move to a higher threshold voltage, SLVT to
LVT and LVT to RVT, in batches ranked by slack, as far as every end keeps
150 ps of setup at SS and 9 ps of hold at FF in the flow's timing and no
slew, capacitance or fanout limit is newly broken. Cells of the clock network,
flops and spare cells keep their Vt. The cells share one footprint, so the
swap needs no new routing.

The header memories take their write data straight from registers and need
50 ps of hold at every corner, while their inputs have over 400 ps of setup at
SS. Their clock is therefore taken from a net higher in the tree, the one that
comes nearest to 60 ps before their registers at SS. The operand memories'
inputs have far less setup to spare, and they stay level with their registers.

The own check ``make clock-tree`` judges the built tree from the final DEF and
sign-off's parasitics at SS and FF, in function and in shift mode, with one
OpenSTA session for each corner and mode. For each clock it bounds the skew
over all flops to 60 ps and the insertion delay to 400 ps. The slew at the
clock pins of flops and macros is bounded to 60 ps, the target the tree is
built to. The slew at the clock pins of clock gates is reported and left to
Liberty's limits in sign-off's electrical check. A missing SPEF, library list
or constraints file fails the check, and so does a clock net that the SPEF
leaves without parasitics.
In shift the scan enable holds the clock gates open. The kit's gates give
their ``CLK`` to ``GCLK`` fall arc the condition ``(ENA) + (!ENA * SE)``, and
OpenSTA then passes no rising edge through a gate under that constant. Shift
sessions therefore read copies of the kit's sequential libraries without that
condition (``make shift-libs``), as sign-off does, and keep the mode's
constants. A flop that gets no rising clock edge fails the check. The own
check ``make scan-hold`` requires a hold check in shift on every scan input at
SS and FF.

Verification
------------

- A SystemVerilog reference model of the interface note feeds the
  testbench's scoreboard.
- Two small Murphi models check the frame protocol and the bank pipeline
  (models note).
- The self-checking testbench prints ``FIGURE msgs_per_cycle`` and
  ``FIGURE frames_per_cycle`` from the workload run, and
  ``FIGURE latency_cycles`` from the uncontended latency run, as the largest
  latency it measured there. The goals are at least 1.98, at least 0.495 and
  at most 13.
- The sign-off is the project's ``signoff`` command. Scan shift, the
  four-state reset check, utilization, skew, insertion delay, the Vt mix and
  the GDS layers are checked by the project's own scripts.
