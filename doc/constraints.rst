Timing constraints
==================

The block has two clocks and two modes. ``constraints/ade_func.sdc`` describes normal operation and
``constraints/ade_shift.sdc`` scan shift. The same files serve every step of the flow and sign-off. The 1.0 GHz grade
has its own pair, ``constraints/ade_1g_func.sdc`` and ``constraints/ade_1g_shift.sdc``: ``clk_core`` at 1000 ps, the
port budgets at the same share of the period (40%, 45% and 50%) and the crossing and reset bound at one period. Every
other line is the same. Times are in ps and
loads in fF, the units of the ASAP7 libraries.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Function period (ps)
     - Shift period (ps)
   * - ``clk_core``
     - port ``clk_core``
     - 1176 (850 MHz)
     - 10000
   * - ``clk_cfg``
     - port ``clk_cfg``
     - 5000 (200 MHz)
     - 10000

Both clocks have 35 ps of setup uncertainty and 8 ps of hold uncertainty. They are asynchronous to each other in both
modes.

Every cell and net delay is derated by 5%, early and late. The SRAM macros (``fakeram_256x64`` and
``fakeregfile_64x64``) have a single typical Liberty view that stands in for every corner, so their cell delays are
derated by 10% each way instead.

Ports
-----

Every input is driven by ``BUFx4_ASAP7_75t_R``, clocks included, and every output drives 4 fF. All minimum delays are
0 ps. The port delays count from the mean clock arrival at the registers (see below).

.. list-table:: Function mode
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
   * - Message ingress
     - ``msg0_*``, ``msg1_*`` inputs
     - ``clk_core``
     - 470
     -
   * - Ready to the router
     - ``msg0_ready``, ``msg1_ready``
     - ``clk_core``
     -
     - 470
   * - Credit return
     - ``core_credit[7:0]``
     - ``clk_core``
     - 530
     -
   * - Dispatch
     - ``dsp0_*`` to ``dsp7_*``
     - ``clk_core``
     -
     - 590
   * - Register port
     - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``cfg_ack``, ``cfg_rdata``
     - ``clk_cfg``
     - 2000
     - 2000
   * - Scan, chains 0 to 14
     - ``scan_en``, ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk_core``
     - 470.4 (40%)
     - 470.4 (40%)
   * - Scan, chain 15
     - ``scan_in[15]``, ``scan_out[15]``
     - ``clk_cfg``
     - 2000 (40%)
     - 2000 (40%)
   * - Resets
     - ``rst_core_n``, ``rst_cfg_n``
     - none
     - bounded to 1176
     -

In shift mode every port takes 40% of the 10000 ps period, 4000 ps, on the clock of the registers behind it. The message,
credit, dispatch and chain 0 to 14 ports use ``clk_core``, and the register port and chain 15 use ``clk_cfg``.

The scan ports follow the chains. The ``clk_cfg`` registers form chain 15, so its two ports are timed on ``clk_cfg``.
The scan stitching must keep that assignment.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - Exception
     - Modes
     - Reason
   * - ``set_case_analysis 0`` on ``scan_en``
     - function
     - Shift is timed in its own mode. The enable holds a different value in each mode, so no value goes untimed in both.
   * - ``set_case_analysis 1`` on ``scan_en``
     - shift
     - Every scan flop takes its scan input while the chains shift.
   * - ``set_max_delay 1176 -ignore_clock_latency`` from ``rst_core_n`` and from ``rst_cfg_n``
     - both
     - The resets are asynchronous inputs that enter only two-flop synchronizers (``sync_2ff``). The bound keeps their
       wire delay to one ``clk_core`` period.
   * - ``set_false_path -hold`` from ``rst_core_n`` and from ``rst_cfg_n``
     - both
     - Hold has no meaning for an asynchronous input sampled by a synchronizer.
   * - ``set_max_delay 1176 -ignore_clock_latency`` from each clock to the other
     - both
     - Requests and acknowledges cross through synchronizers, and the register data is held stable until the handshake
       has passed them. One ``clk_core`` period bounds every such path, which is the specification's longest bound.
   * - ``set_false_path -hold`` from each clock to the other
     - both
     - Hold has no meaning between asynchronous clocks.

The crossings are written between clocks, so every crossing path is covered without naming inner pins. No clock groups
are used, because they would remove the bound.

The crossing bound has a consequence for the RTL. A ``clk_core`` register must read the register port only through a
``clk_cfg`` register, and ``cfg_rdata`` and ``cfg_ack`` must come from ``clk_cfg`` registers. A port read directly across
the clock boundary would carry its 2000 ps port delay into the 1176 ps bound and fail.

Port budgets in the flow
------------------------

The port delays follow the sign-off helper ``/opt/signoff/sdc.tcl``. ``at_mean_arrival CLOCK`` returns ``-clock CLOCK``
until the clock tree is built, and adds a ``-reference_pin`` at the register nearest the mean clock arrival once the
variable ``::clock_tree_built`` is 1. The flow must therefore:

- set ``SKIP_CTS_REPAIR_TIMING = 1``,
- in its post-CTS hook, set ``::clock_tree_built 1``, source ``constraints/ade_func.sdc`` again, then repair timing and
  legalize,
- pass the SDC path to that hook under a variable of its own, since ``SDC_FILE`` is unset by then.

Synthesis reads the same file and needs ``/opt/signoff`` on its SDC search path. An input delay that has a reference pin
cannot be replaced in the same session. The helper stops with an error in that case.

What was checked
----------------

Both files were read on a stand-in netlist that has the block's ports, the eight macros, scan chains and the
synchronizers in both directions.

- ``signoff run --early`` passed the checks ``sdc``, ``constrained`` and ``exceptions`` in both modes at the SS, TT and
  FF corners. All 18 exceptions matched paths, and each has a reason.
- With the two macro derate lines removed, the ``sdc`` check failed on the eight macros (derated 5% with a typical view
  only), so those lines are needed.
- OpenSTA's ``check_setup`` lists the first stages of the two reset synchronizers as unconstrained endpoints, although
  ``set_max_delay`` bounds them. The sign-off check counts them as timed. A flow gate that counts unconstrained
  endpoints must leave out endpoints that only a ``set_max_delay`` from a reset port reaches.
- Once the tree is built, OpenSTA warns that the two clocks have no common period (STA-1010) when it reports crossing
  paths. The ``set_max_delay`` bound still applies to those paths.

Slack, clock skew and the port budgets against the real clock arrival can only be judged on the routed block.
