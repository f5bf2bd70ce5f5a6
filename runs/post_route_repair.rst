Post-route repair
=================

Run F gave SIGNOFF PASS with +1.7 ps of hold slack at the fast corner, against
+4.9 ps in run E. Chip integration times the block flat, where hold inside it can
read a few ps worse, so the block is handed over with at least the flow's own
hold margin of 5 ps at sign-off.

Why hold fell from run E to run F
---------------------------------

The grid change between runs E and F moved the straps, so the flow ran again from
the floorplan: placement, the clock trees and every repair were new. We rebuilt
the layout of run E (commit c1c7119) and timed both layouts at the fast corner
with sign-off's parasitics, in the function mode. None of the ends under 5 ps
was an SRAM input:

.. list-table::
   :header-rows: 1

   * - Ends under 5 ps at FF
     - Run E
     - Run F
   * - Scan links
     - 0 (lowest +5.6)
     - 6 (lowest +1.8)
   * - Function paths
     - 1 (+4.98)
     - 2 (+1.2 and +1.3, both from ``core_credit``)
   * - SRAM inputs
     - 0 (lowest +10.5)
     - 0 (lowest +12.7)

The worst scan link of run F, from ``g_slot[2].stored[51]`` to
``g_slot[0].stored[51]`` in bank 2's assembler, joins two flops whose clock
branches part at the root buffer of the new tree. In run E the same pair shared
a longer clock path. The launch and capture arrivals moved by a few ps, but the
common-path credit fell from 19.3 to 7.0 ps::

    run E   clock reconvergence pessimism  -19.33   slack 15.35
    run F   clock reconvergence pessimism   -6.97   slack  1.76

The worst function path, ``core_credit[7]`` to the allocator's credit register,
had four hold buffers in run E (+37.9 ps) and one in run F.

Both were repaired to the 5 ps margin in the tree and global-route stages, on
estimated wires. The flow repairs hold for the last time there, and detailed
routing then took 1.0 ps from the worst end in run E and 3.3 ps in run F (flow
extraction: +5.8 to +4.9 ps, and +6.6 to +3.3 ps). Sign-off's extraction reads
the near-critical ends up to 2.9 ps worse again (0.6 ps on average over the
ends within 8 ps). The cause is therefore no change in an earlier stage but the
lack of a repair on the routed wires, which the new stage provides.

The stage
---------

``flow/eco.tcl`` runs in ``make final`` between detailed routing and the final
report:

- The routed database is read with both corners, the wires are extracted and the
  file is read once for each corner. The function constraints are read against
  the built tree, with ``scan_en`` left free, so that every scan link is timed
  as well. Shift differs from function only in its periods and port budgets, and
  its port hold bounds are the same, so one repair serves both modes.
- Slew, capacitance and fanout limits, setup at a 10 ps margin and hold at a 9 ps
  margin are repaired. The hold margin is the flow's 5 ps plus the 2.9 ps gap to
  sign-off's extraction, and 0.7 ps for the input drivers, which a session with
  both corners loaded reads better than sign-off does.
- The new cells are legalized, the changed nets are routed by an incremental
  global route and detailed routing, fillers are laid again and the wires are
  extracted again. If the router stops on a pin without access, the wires of the
  named nets and of every new or moved cell are removed and routed again.
- Rounds repeat until all margins are met, at most three. The database that the
  final report, DEF, netlist and GDS are written from is the repaired one.
- With nothing to repair the stage still extracts, reports and writes.

Results
-------

Run G is the layout of commit 5b6c7a3, timed by ``signoff --only
parasitics,slack,electrical,clocks``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run F (before)
     - Run G (after)
   * - Hold, FF, ``func`` (sign-off)
     - +1.7 ps
     - +7.6 ps
   * - Hold, FF, ``shift`` (sign-off)
     - +1.7 ps
     - +7.6 ps
   * - Hold, SS, ``func`` (sign-off)
     - +19.4 ps
     - +25.1 ps
   * - Setup, SS, ``func`` (sign-off)
     - +166.1 ps
     - +166.1 ps
   * - Hold, FF, flow extraction
     - +3.3 ps
     - +8.9 ps
   * - Ends under 9 ps, flow extraction
     - 95
     - 0
   * - Cells added
     -
     - 67 BUFx2, 28 cells resized
   * - Router violations after the repair
     -
     - 0

The stage took two rounds. The first added 67 buffers and resized 28 cells,
which left one end at 8.99 ps. The second resized one cell. Nothing failed setup
or the limits, so only hold was repaired::

    eco before: setup slow 154.28 ps, hold slow 18.92 ps, setup fast 390.65 ps, hold fast 3.29 ps
    eco before: 95 ends under the hold margin of 9 ps, 0 under the setup margin of 10 ps, 0 slew, capacitance or fanout violations
    eco round 1: setup slow 154.27 ps, hold slow 23.63 ps, setup fast 390.65 ps, hold fast 8.99 ps
    eco round 2: setup slow 154.27 ps, hold slow 23.63 ps, setup fast 390.65 ps, hold fast 9.11 ps

Of the 67 buffers, 62 sit on scan links (31 in bank 2, 17 in bank 1, 6 in bank
3, 3 in bank 0, and 5 in the crossbar, ingress, register core and the
``clk_cfg`` reset synchronizer),
3 on the ``core_credit`` inputs of the allocator and 2 on ``cfg_wdata`` inputs of
the register port. The lowest ends of run G are register-port inputs (+9.2 ps)
and scan links (+7.6 ps)::

    0.0076 g_bank[2].u_bank.u_operand_store.g_entry[3].stored[56] -> g_bank[2].u_bank.u_operand_store.g_entry[0].stored[56]
    0.0078 g_bank[0].u_bank.u_assembler.g_buffer[2].g_slot[1].stored[17] -> g_bank[1].u_bank.u_operand_store.g_entry[3].stored[82]
    0.0079 g_bank[1].u_bank.u_match.retired_header[8] -> g_bank[1].u_bank.u_match.writeback_header[8]

Hold buffers by kind
--------------------

``make reports`` counts every hold buffer of the final layout by the pins that its
chain of hold buffers ends on (``flow/hold_buffers.tcl``). Run G:

.. list-table::
   :header-rows: 1

   * - Kind
     - Hold buffers
     - Of them from the post-route repair
   * - Scan link
     - 2,362
     - 62
   * - SRAM input
     - 430
     - 0
   * - Function path
     - 649
     - 5
   * - Chains that end on more than one kind
     - 5
     - 0
   * - Total
     - 3,446
     - 67

Most scan links join flops on different clock leaves, whose skew the link
itself has to cover. They are left as they are for this release.

Not run
-------

- The router's hold repair pads ends that already meet the margin. Without
  ``-hold_missed_only`` it added 992 buffers for the 95 ends; that trial was not
  timed by sign-off.
- Run G was timed by sign-off's parasitics, slack, electrical and clocks checks
  only. The whole sign-off of the repaired layout is the release run (runs
  table).
- The flow's extraction and sign-off's were compared on run F's ends within
  8 ps only. Ends with more slack were not compared.
