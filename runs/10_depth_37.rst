Replay depth 37
===============

The first synthesis at ``REPLAY_DEPTH`` 32 gave 45,292 cells and a trial at 48 gave
54,282, about 560 cells an entry, so the depth was set to 37. Synthesis then gave
48,043 cells (6,373 flops), the nearest to the 48,000-cell estimate that a whole
entry allows. ``make outline`` sized the L again from that netlist:

.. code-block:: text

   size_outline: L core area = (6511.5 + 8426.9) / 0.52 = 28727.7 um2
   size_outline: box 207.36 x 190.08 um, notch 108.00 x 90.72 um (24.9% of the box)
   size_outline: L core area 28763.4 um2, utilization 51.9%

The four figures went into ``flow/config.mk``, and ``make ci-flow timing`` ran on a
copy of the tree with its own build folder, from synthesis, with 4 threads. Every
flow check, the floorplan check and the early sign-off run passed:

.. code-block:: text

   check_floorplan: cells 6387.0 um2, macros 8426.9 um2, L core 28763.4 um2, utilization 51.50%
   check_floorplan: 6373 scan flops, 0 other flops
   check_floorplan: 4502 of 45765 cells SLVT (9.8%)
   check_floorplan: all checks passed
   PASS  placement    2 of 2 items passed, 11 s
   PASS  exceptions   3 of 3 items passed, 105 s
   PASS  constrained  19 of 19 items passed, 106 s
   PASS  sdc          21 of 21 items passed, 107 s

Placed timing at the slow corner, with scan flops, clock gates, derates and
uncertainty in and the clocks still ideal:

.. code-block:: text

   worst slack max 60.4
   tns max 0.0
   worst slack min -1.1

The worst endpoints are still the line-port hold flags behind ``line_fill_valid``
(+60.4 ps), and the worst path between registers runs from
``u_issue.p2_valid[2]`` into the replay staging register (+120.2 ps).

.. list-table::
   :header-rows: 1

   * - figure
     - depth 32 (run 10)
     - depth 37 (run 11)
   * - cells after synthesis
     - 45,292
     - 48,043
   * - utilization over the L, placed
     - 51.6%
     - 51.5%
   * - WNS at SS, placed (ns)
     - +0.066
     - +0.060
   * - SLVT share, placed
     - 18.4%
     - 9.8%

Global placement ended its routability passes at a weighted congestion of 1.06
(minimum seen 1.09 before reverting), short of its target. Routing has not been
tried, so whether the rule-bank channels and the elbow route is still open.
