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
