Placed RTL
==========

``make ci-flow`` ran on the committed RTL (45,292 cells after synthesis, 6,068
flops) with the outline of the outline record. A run of every stage, synthesis
included, took 20 minutes 1 second on the shared machine.
After the M8 straps were brought closer (see the drop estimate record), the same
command reran the flow from the power grid on:

.. list-table::
   :header-rows: 1

   * - stage
     - clean run
     - rerun from the grid
   * - synthesis
     - 4:24
     -
   * - floorplan, scan swap and pins
     - 1:02
     -
   * - macros and taps
     - 1:01
     -
   * - power grid
     - 0:38
     - 0:47
   * - placement (global, then detailed)
     - 8:54 (7:28, 1:04)
     - 10:21 (8:29, 1:26)
   * - flow checks in both modes
     - 2:01
     - 2:03
   * - floorplan check and early sign-off
     - 2:00
     - 2:34
   * - all
     - 20:01
     - 15:45

Global placement spends most of its time in the routability passes (17 of them in
the rerun), which ended at a routing overflow of 66.9. The machine was shared with
other work in both runs.

The flow checks passed in both modes, the floorplan check passed, and the early
sign-off run found nothing to fail:

.. code-block:: text

   flow_checks: passed with /work/main/constraints/tcu_func.sdc
   flow_checks: passed with /work/main/constraints/tcu_shift.sdc
   check_floorplan: cells 6002.1 um2, macros 8426.9 um2, L core 27951.6 um2, utilization 51.62%
   check_floorplan: 6068 scan flops, 0 other flops
   check_floorplan: scan chains are not stitched yet; every scan input takes its own flop's output
   check_floorplan: 7916 of 43059 cells SLVT (18.4%)
   check_floorplan: all checks passed
   PASS  placement    2 of 2 items passed, 14 s
   PASS  exceptions   3 of 3 items passed, 132 s
   PASS  constrained  19 of 19 items passed, 132 s
           note: timed by set_max_delay alone, with no port budget: presetn, rst_n
   PASS  sdc          21 of 21 items passed, 134 s
   SIGNOFF PARTIAL tcu (not signed off): 5 passed; not run: ...

An earlier early run had failed ``sdc`` on ``driver/func``, because no port entry
of the limits names the clock and reset pins in the functional mode while the
constraints give them a driving cell. ``signoff/tcu.toml`` now names them with the
same driver and load as every other port.

Timing
------

``make timing`` reads the placed database with the functional constraints, with
the scan flops, clock gates, derates and uncertainty in, and estimates the wires
from placement. Clocks are still ideal. At the slow corner:

.. code-block:: text

   worst slack max 65.8
   tns max 0.0
   worst slack min -6.9

The worst paths run from the ``line_fill_valid`` input, with its 500 ps budget, to
the enables of the 128 ``u_line_port.fill_tags`` registers, through a buffer tree
that fans out to them:

.. code-block:: text

   500.0  500.0 ^ input external delay
    16.4  516.4 ^ line_fill_valid (in)
    46.8  594.0 ^ place8265/Y (BUFx3_ASAP7_75t_L)
    72.8  666.8 ^ _51869_/Y (AND2x2_ASAP7_75t_SL)
   119.3  858.1 ^ place6925/Y (BUFx10_ASAP7_75t_L)
    39.1  988.9 v _65026_/Y (AO21x1_ASAP7_75t_R)
          988.9   data arrival time
         1054.8   data required time
           65.8   slack (MET)

The worst path between registers runs from ``u_replay_queue.state_q[3]`` to
``u_replay_queue.staging_check_q[0][93]``, with 130.6 ps of slack. Both figures
rest on the fakeram's typical-only view, and so are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - WNS (ps)
     - TNS (ps)
     - worst hold, ideal clocks (ps)
   * - placement record
     - 6,055 flops
     - +59.5
     - 0
     - -1.5
   * - before the grid change
     - 6,068 flops
     - +101.2
     - 0
     - -6.8
   * - this run
     - 6,068 flops
     - +65.8
     - 0
     - -6.9

The two runs of one netlist differ by 35 ps on the ``line_fill_valid`` paths alone,
which shows how much the placement of that buffer tree varies. The worst path
between registers moved by 4 ps.

Not run or not checked: clock tree, routing, DRC of the grid and scan stitching.
The layout picture ``tcu_placed.png`` shows this database.
