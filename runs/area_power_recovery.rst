Area and power recovery
=======================

Release 1.0 signed off with 3,446 hold buffers on the repaired layout, about 7%
of the block's instances, and with no spare cells. This record covers the new
layout of the frozen RTL (32fbceb) for release 1.1: the scan chains stitched
again along the clock tree, the header memories clocked early, hold repair
without padding, setup repaired towards the 150 ps target, leakage recovery by
Vt swap, and spare gates. The RTL, the outline, the pins and the port budgets
are unchanged, and synthesis still gives 37,601 cells.

The runs of this record are J to N in ``runs.rst``. Each "after" figure below
comes from run N (the layout of commit eaac227) unless it names another run;
the release run repeats them.

Scan chain order
----------------

In release 1.0 the chains were stitched once, after the first global placement,
in south-to-north bands walked in 2 um columns. Most links joined flops whose
clock paths part near the root, so the fast corner needed a hold buffer on
nearly every such link. The chains are now stitched again once the tree is
built (``flow/scan_restitch.tcl``), in the order of a depth-first walk of each
clock's tree (specification, Scan chain order). ``make reports`` counts the
links by how many drivers of the two flops' clock paths differ
(``flow/scan_links.tcl``, on the final DEF):

.. list-table::
   :header-rows: 1

   * - Links whose clock paths differ in
     - Release 1.0
     - Run N
   * - 0 drivers (one leaf buffer)
     - 3,449
     - 11,447
   * - 1 driver
     - 332
     - 503
   * - 2 drivers
     - 6,588
     - 156
   * - 3 or 4 drivers
     - 1,757
     - 18
   * - Links in all
     - 12,126
     - 12,124
   * - Scan link length, driver pin to scan input (final DEF)
     - 15,535 um
     - 36,131 um

The links are 2.3 times as long, because a leaf's flops lie in a cluster
rather than along a column. In the tree stage the stitch logs 16,919 um before
and 38,419 um after on the placed cells. Before the repair after the tree, 7
scan links missed the 5 ps hold margin (worst -48.8 ps, in bank 2's operand
store, a link between two clock-gate branches).

We did not try stitching by clock-gate group before the tree: the tree builder
splits a gate group over several leaves and balances gated against free
branches coarsely (it reports a clock gate reached 86.9 ps before the last
register), so only the built tree shows which flops share a leaf.

Hold buffers by kind
--------------------

Counted by ``flow/hold_buffers.tcl`` on the repaired layout:

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.0 (run H)
     - Run N
     - Cause of the group and fix
   * - Scan links
     - 2,362
     - 18
     - Links between flops of different leaves. Fixed by the stitch along the
       tree.
   * - SRAM inputs
     - 430
     - 0
     - 391 on the header memories' write data, which comes straight from
       registers against a flat 50 ps hold requirement. Fixed by clocking the
       header memories from a net about 64 ps ahead of their registers at SS
       (their inputs had over 400 ps of setup). In a trial with two of the
       four memories moved, those two needed none and the other two 206.
   * - Function paths
     - 649
     - 413
     - About 320 sit on the message inputs, which the port budget gives a
       minimum input delay of 0 from the registers' mean clock arrival, against
       8 ps of hold uncertainty and the flops' hold time. About 46 sit on the
       register port's request capture and 33 on the ingress registers. The
       release 1.0 count also held padding by the hold repair after global
       routing, which is now off. Not fixed further: the budgets are locked,
       and an earlier clock for the capture flops was not tried.
   * - Mixed
     - 5
     - 0
     -
   * - In all
     - 3,446
     - 431
     -

The repair after global routing had padded ends that already met the margin:
in a trial with the new stitch, it inserted 890 buffers for 6 failing ends.
Every repair from the tree on now mends only the ends under the margin, and
the post-route stage takes what routing moves (2 rounds and 3 buffers in
run N).

Setup and leakage
-----------------

Release 1.0's +166 ps of setup at SS was an overshoot of a 10 ps repair margin.
A layout with the new stitch and that margin read +115 ps in the flow, which
sign-off reads 10 to 12 ps better, short of the 150 ps target. We tried three settings of
the setup margin from the tree on:

.. list-table::
   :header-rows: 1

   * - Run
     - Margin, estimated wires / routed
     - Setup at SS
     - Hold at FF
     - Power
     - Cell area
   * - K
     - 165 / 165
     - +270.2 ps
     - +8.2 ps
     - 61.236 mW
     - 7,794.7 um2
   * - L
     - 120 / 162
     - +204.6 ps
     - +7.8 ps
     - 61.198 mW
     - 7,754.8 um2
   * - M
     - 120 / 162, with leakage recovery
     - +159.9 ps
     - +7.8 ps
     - 61.159 mW
     - 7,754.8 um2
   * - N
     - 60 / 162, with leakage recovery
     - +156.8 ps
     - +7.6 ps
     - 61.146 mW
     - 7,725.0 um2

Figures are sign-off's (``--only placement,slack,power``; run K also
electrical, structure, equiv and gatesim, all passing). Cell area includes
the spare cells' 70.1 um2. The high margins upsized cells and moved them to
faster Vts that the target does not need. The repair after the tree resized
14,595 cells at a margin of 165 ps (run J), 10,559 at 120 ps (run L) and 4,798
at 60 ps (run N). The leakage step
(``flow/leakage_recovery.tcl``) then moves data cells to a higher Vt down to a
floor of 150 ps in the flow's timing, which read 10 to 12 ps under sign-off.

Vt mix of the standard cells, and the step's own figures in run N:

.. list-table::
   :header-rows: 1

   * - 
     - RVT
     - LVT
     - SLVT
   * - Release 1.0
     - 44,362
     - 1,276
     - 1,154
   * - Run N, before the leakage step
     - 41,425
     - 1,743
     - 1,701
   * - Run N, after it
     - 43,469
     - 1,044
     - 356

The step swapped 795 cells from SLVT to RVT, 550 from SLVT to LVT and 1,249
from LVT to RVT, and took the standard cells' leakage at SS in the flow's own
report from 254 to 166 uW, with the worst setup end at 150.0 ps and hold at
9.0 ps. Flops, clock gates and clock buffers keep their Vt.

Workload power by group
-----------------------

``make power-groups`` splits sign-off's workload power (typical corner) by group
and adds the standard cells' leakage at SS 100 C, read with the same activity
and the slow Liberty files. Release 1.0 is taken from a sign-off power run on
its layout, run N from its own. Sign-off adds the memories' estimated 24 mW on
top of their Liberty power, so the totals are 61.153 and 61.146 mW.

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.0, mW
     - Run N, mW
     - SS leakage, release 1.0, mW
     - SS leakage, run N, mW
   * - Clock tree and gates
     - 1.946
     - 2.009
     - 0.061
     - 0.050
   * - Registers
     - 3.101
     - 3.134
     - 0.055
     - 0.061
   * - Hold and repair buffers
     - 0.679
     - 0.529
     - 0.037
     - 0.010
   * - Combinational logic
     - 2.717
     - 2.761
     - 0.085
     - 0.050
   * - Spare cells
     - 0
     - 0.000
     - 0
     - 0.001
   * - Memories (Liberty)
     - 28.710
     - 28.713
     - not read
     - not read
   * - Standard cells
     - 8.443
     - 8.433
     - 0.238
     - 0.172

The clock tree draws more in run N: the spares moved the placement, and the
tree builder made 689 buffers on 5 levels where it had made 659 on 4. The
registers' switching rose by 0.024 mW with the longer scan links on their
outputs. The memories' power is their abstract views' and does not move.

Spare cells
-----------

74 groups, 814 cells, 70.1 um2 (0.95% of the 7,398 um2 of standard cells at the
global placement), placed as the specification's Spare cells section says.
``make spare-cells`` passes on the final layout of run N. The check was seen to
fail on DEFs with one spare output connected, a group deleted, a gate deleted,
an input off its tie net, a group moved 40 um from its unit and an unplaced
spare. Sign-off's structure, equivalence and gate-level simulation checks
passed with the spares in (run K). A first run K netlist named the tie cell
and its net alike, which the gate-level simulation's reader refused, so the
net is now ``spare_gNN_low``.

Standard-cell area
------------------

Sign-off's ``cell_area_um2`` is 7,725.0 um2 in run N, 7,654.9 um2 without the
spares, 226.7 um2 under release 1.0's 7,881.6 um2.

Worst paths in run N
--------------------

::

    setup SS func   +156.8 ps  g_bank[3].u_bank.u_ready_queue.affinity[1][0] -> u_crossbar.g_port[1].select[2]
    hold FF func    +7.6 ps    core_credit[3] -> u_allocator.credit_return[3]
    hold FF shift   +7.6 ps    core_credit[3] -> u_allocator.credit_return[3]
    hold FF         +8.4 ps    u_reg_core.dispatched_event[7] -> u_reg_core.g_counter[10].value[1]
    hold FF         +8.5 ps    msg0_frame[1] -> u_ingress0.second[75]

A trial of run K's stage showed the post-route repair reading hold at the
message inputs 8 ps better than sign-off (+9.4 against +1.5 ps): the port
budgets count from the register nearest the mean clock arrival, and the stage
had picked it on estimated wires before extraction. It now reads the
constraints again after each extraction.

What was not run
----------------

- IR drop, DRC, LVS and the other layout checks ran only in the whole
  sign-off runs (runs O and P), not for runs J to N.
- An earlier clock for the registers that capture the message inputs was not
  tried, so the function-path hold buffers there stay.
- The setup margin was tried at three settings only; the workload power of
  run N is 0.007 mW under release 1.0's, a margin within the run-to-run spread
  of the placement.
- Flops and clock gates keep their Vt; the 41 SLVT and 63 LVT flops of
  release 1.0 were not swapped.
