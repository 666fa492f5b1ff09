Scan chains, clock tree and routing
===================================

Run 13 took the placed design of run 11 through scan stitching, the clock tree,
global and detailed routing, fill and GDS, with 4 threads up to the scan stage
and 8 from the clock tree on, and then through the whole sign-off. Run 12 was its
first attempt and was stopped in the clock tree's timing repair.

Scan stitching
--------------

``flow/scan_stitch.tcl`` ordered the 6,373 scan flops along 32-row strips and
cut them into nine chains. A synchronizer first stage fell at the end of the APB
chain and was moved back one place:

.. code-block:: text

   scan_stitch: moved u_reset_sync_apb.stage\[0\]$_DFF_P_ off the end of the scan_apb_out chain
   scan_stitch: chain 0 from scan_in[0] to scan_out[0] on clk, 784 flops
   scan_stitch: chain 8 from scan_apb_in to scan_apb_out on pclk, 96 flops
   [INFO RSZ-0038] Inserted 652 buffers in 8 nets.

The 652 buffers come from the design's first ``repair_design``, most of them in
the scan enable's tree of 6,114 loads.

Scan enable budget (run 12)
---------------------------

Run 12 timed the scan enable at the core period, with the 555 ps input delay of
the functional constraints. After the tree, repair spent its effort on the
enable's fan-out, 5,193 endpoints at -94 ps:

.. code-block:: text

   870* | 170 | 340 | 110 | 61 | 0 | -0.1% | -94.049 | -8320.6 | -87039.6 | 5193 | u_apb_regs.apb_prdata\[27\]$_SDFFE_PP0P_/SE

The enable changes only between shift and capture, at the 10 ns shift period
after its 4 ns input delay, and sign-off holds it constant in both modes. The
flow's constraints (``flow/tcu_flow.sdc``) now give its tree those 6 ns by an
arrival 4,889 ps ahead of the core clock edge. Run 12 was stopped and run 13
started from the scan stage.

Clock tree
----------

The SRAM clock pins were taken off the clock net before the tree and hung on the
nearest register leaf afterwards, and the constraints were read again on the
built tree before repair:

.. code-block:: text

   cts_post: u_rule_cache.u_bank2.u_ram on clknet_leaf_196_clk_regs, driver 41.0 um away
   cts_post: u_rule_cache.u_bank3.u_ram on clknet_leaf_212_clk_regs, driver 55.8 um away
   worst slack max 11.20
   worst slack min -61.86
   [INFO RSZ-0046] Found 6081 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 8546 hold buffers.
   worst slack max 11.21
   worst slack min 20.00

Most hold endpoints are scan inputs (SI), at the 20 ps hold margin. On the
clock-tree database ``tests/targets.sh`` reported, with placement parasitics:

.. code-block:: text

   check_utilization: final: 56519 standard cells 7447.9 um2, 8 macros 8426.9 um2, core of the L 28763.4 um2
   check_vt: SLVT share 8.35% of 56519 cells is within 28%
   report_clock_tree: clk    registers   6277     375.4      402.6     448.1  72.6      329.6
   report_clock_tree: clk    macros         8     406.6      432.7     490.7  84.1      356.6
   report_clock_tree: pclk   registers     96     110.5      112.9     116.4   5.9       94.8

(the slow corner; latency minimum, mean, maximum and skew in ps). At the fast
corner the core registers' skew was 62.1 ps. The SRAMs are clocked on average
30 ps after the registers. ``tests/scan_shift.sh`` passed all nine chains on the
clock-tree netlist, in which 4,712 of the 6,373 scan inputs are behind a hold
buffer.

Global route
------------

Global routing found no overflow at 22% of the derated resources, with setup
+11.3 ps after a repair of five endpoints and 204 more hold buffers:

.. code-block:: text

   Total          3515731        784668           22.32%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 557295 um
   0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -15.479 | -8254.3 | -17.7 | 5 | u_issue.hold_fill_q\[1\]\[1\]$_DFFE_PP_/D
   final | 0 | 3 | 0 | 0 | 0 | +0.0% | 11.294 | -8238.8 | 0.0 | 0 | u_issue.buffer_check_q\[0\]\[142\]$_DFFE_PP_/D
   [INFO RSZ-0032] Inserted 204 hold buffers.

Sign-off checks on the clock-tree database
------------------------------------------

``signoff run signoff/tcu.toml -D stage=4_cts --only ...`` judged the clock-tree
database while detailed routing ran. Crossings, macros, structure (with the
reserved miss bits and the unused APB protection bits listed under
``[[allow]]``), equiv, gatesim and rtl passed. The grid check failed on two
items:

.. code-block:: text

   fail pins: 20186 supply pins are on no net of their kind (global_connect ties cells that were added late)
   fail connected/VSS: 2000 pins and shapes are cut off: PHY_EDGE_ROW_0_Left_324/VSS, ...

The first is expected before the final report, which runs ``global_connect``.
The second is OpenROAD's ``check_power_grid``: on the floorplan database it
reports every VSS rail on M1 and M2, every M3 pad and part of the M4 pads of the
stacks to M5 as unconnected, while VDD, built by the same commands with the same
via definitions, passes. With the M5 straps moved so that VSS took the places of
the VDD straps, VSS still failed and VDD still passed. The ASAP7 example design ``gcd``
with the platform's grid passes both nets in the same build. The routed design's
LVS later showed the same VSS open, and the cause is given below.

Detailed route
--------------

Detailed routing took 3 hours 3 minutes on 8 threads at up to 24 GB (6 minutes
of pin access, then seven passes), and ended with no violation:

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - violations after the pass
     - 19,941
     - 3,343
     - 2,762
     - 58
     - 2
     - 2
     - 0
   * - minutes
     - 40.4
     - 58.4
     - 39.3
     - 27.0
     - 8.8
     - 0.1
     - 1.5

Passes 0 to 2 worked mostly on end-of-line keep-out on M2 and spacing on M3. The
placed cells sit in a dense band across the west arm and along the rule banks'
channels, with much of the L empty (runs/tcu_final.png), so the routing effort
was local. The final report then stopped on the outline's own obstructions
(ODB-1111), and ``flow/final_pre.tcl`` now leaves those in place when the report
deletes obstructions.

Sign-off
--------

``make signoff`` ran the whole sign-off on the routed design with ``-j 8`` and
``--record`` (runs/signoff.csv), then the target scripts, the scan shift
simulation and the four-state run. The command's verdict was SIGNOFF FAIL, with
these checks failing only on pending rows that had nothing left to hold:
gatesim, equiv, rtl, structure, crossings, placement, macros, routing, antenna,
power, corners, parasitics, slack, constrained, exceptions and record. The rows
are removed. Lock, design, bench, coverage, mutants, size and goals passed.

.. code-block:: text

   figures: setup_slack_ns=0.02363 hold_slack_ns=0.005154 power_mw=64.663 clock_skew_ns=0.0591
            port_skew_ns=0.0232 wire_length_um=4.5373e+05 router_violations=0 drc_violations=199
   fail drop/VDD: 2.6223 % (at most 2.5), 18.4 mV at u_tag_banks.u_bank1.u_ram (89.9, 168.048)
   error drop/VSS: VSS is not in one piece; see the check grid
   fail opens: 1 of 57479 nets open: VSS (port VSS on M9 at 6.480 95.040 um does not reach _43713_/VSS)
   fail connected/VSS: 2000 pins and shapes are cut off: PHY_EDGE_ROW_0_Left_324/VSS, ...
   fail rule/M6.W.2: 162 of 'Max. vertical width of M6 : 640nm' at (44.77, 59.08) in tcu, ...
   fail rule/V7.M7.EN.1: 37 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (77.17, 123.10) in tcu, ...
   fail slew/func/SS: 65 pins over; worst _72037_/A3 0.3721 ns (at most 0.32)
   fail slew/func/TT: 101.67 ps (at most 60), u_store_buffer.g_entry[2].data[57]$_DFF_P_/CLK; 17 of 6373 pins over
   fail input_delay/func: scan_apb_in: no [[timing.port]] gives input_ns

``tests/targets.sh`` passed: utilization 55.25% over the L, SLVT 8.32% of 56,736
cells, core register latency 314.6 to 378.1 ps at SS (skew 63.5 ps) and the SRAMs
344.0 to 393.5 ps. ``tests/scan_shift.sh`` passed all nine chains of the final
netlist, and ``tests/four_state.sh`` passed.

Causes and fixes
----------------

VSS open. The M8 feed pair sat 0.7 um too low, so that each VSS M8 strap lay
over a VDD M6 strap. pdngen drops a whole stack that would cross a strap of the
other net, and dropped every stack from a core VSS M5 strap to M8: in the DEF,
VSS has 162 such stacks, all over the SRAMs, and VDD 478. The core's VSS rails
therefore had no path to the pins, which LVS and check_power_grid both found.
``flow/pdn.tcl`` now puts the pair 0.26 um clear of the M6 pairs (offset 2.1 um),
and check_power_grid then passes both nets on the floorplan.

M6.W.2. A stack from M5 to M8 had as many rows of cuts as the 1.6 um M8 strap
allows, so its M6 pad was 1.6 um tall on a horizontal layer that allows 640 nm.
The stacks are now held to eight rows, and on the floorplan no M6 pad is over
640 nm. The 37 V7 enclosure markers lie on the same stacks and are to be judged
again on the next routed run.

Signal slew. 65 pins at SS are over the Liberty's 320 ps once the routed wires
are extracted, after repair at global route had met it with the estimates. The
global route stage now repairs to a 20% slew and load margin.

Clock slew. 17 register clock pins read over 60 ps at TT, on leaves of the store
buffer's gated clocks. This is not fixed yet.

VDD drop. The worst drop is 2.62%, inside the north tag bank pair, fed from 12
bump points. The VSS fix does not change VDD. This is not fixed yet.

Scan ports. signoff/tcu.toml now gives the scan ports of the functional mode
their budgets, driver and load. ``signoff run signoff/tcu.toml --only sdc`` on
the same routed database then passed all 21 items of the check.

.. list-table::
   :header-rows: 1

   * - figure
     - placed (run 11)
     - routed (run 13)
   * - setup slack, worst corner (ns)
     - +0.060 (ideal clocks)
     - +0.024 (SS)
   * - hold slack, worst corner (ns)
     - -0.001 (ideal clocks)
     - +0.005 (FF)
   * - standard cells
     - 45,765
     - 56,736
   * - utilization over the L
     - 51.50%
     - 55.25%
   * - SLVT share
     - 9.84%
     - 8.32%
   * - power at TT, workload (mW)
     - not run
     - 64.7, of which 52.6 in the macros

Not run in this record: the hand-off views were built from this database
(``make views``), but the database is not the one to hand off, because of the
VSS open.

Rerun from the grid (run 14)
----------------------------

Run 14 took the fixed grid, the eight-row stacks and the 20% repair margin from
the power grid through global routing. ``check_power_grid`` passed both nets on
the new floorplan database:

.. code-block:: text

   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

Placement, scan stitching and the tree gave results like run 13's (setup
+20.7 ps and 8,638 hold buffers after the tree). Global routing found no
overflow (22.0% of the resources) and ended at setup +7.0 ps and hold +20.0 ps
at the margin, with 520 more hold buffers, 57,162 standard cells and 55.36% over
the L. Detailed routing was not started, since at run 13's three hours it could
not end within the working session. The routed design of run 14 and its sign-off
are the next work, with the VDD drop and the clock slew still to be fixed.
