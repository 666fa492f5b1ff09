Scan chains, clock tree and routing
===================================

Run 13 took the placed design of run 11 through scan stitching, the clock tree
and global routing into detailed routing, with 4 threads up to the scan stage and
8 from the clock tree on. Run 12 was its first attempt and was stopped in the
clock tree's timing repair.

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
with the platform's grid passes both nets in the same build. The cause is not
found yet. The routed database's LVS, which traces the GDS's metal and vias to
every supply pin, will show whether the VSS stacks are open in the layout.

Detailed route
--------------

Detailed routing is slow to converge. The first three passes took 40, 58 and 39
minutes on 8 threads at up to 24 GB:

.. list-table::
   :header-rows: 1

   * - pass
     - violations after the pass
   * - 0
     - 19,941
   * - 1
     - 3,343
   * - 2
     - 2,762

After pass 2, M2 end-of-line keep-out (810), M3 spacing (480) and M1 spacing
(138) lead. The router has not written its marker file yet, so the places are
not known.
