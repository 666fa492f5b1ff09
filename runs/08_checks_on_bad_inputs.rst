Checks on bad inputs
====================

Floorplan check on a misplaced pin group
----------------------------------------

To see the floorplan check fail, the floorplan was built once more under
``build/`` from a synthesized netlist of the RTL (6,019 flops), with a copy of the pin script that
puts the lane 2 result pins (``rsp2_*``) on the south edge instead of the west
edge. The build ran the ORFS floorplan steps with ``FLOW_VARIANT=bad_pins`` and
``IO_CONSTRAINTS`` pointing at the copy, and the check then read its
``2_floorplan.odb``:

.. code-block:: text

   check_floorplan: 81 lane 1 pins in their span of the west edge
   check_floorplan: 57 lane 2 pins in their span of the west edge
   check_floorplan: FAIL 24 lane 2 pins are off their span of the west edge: rsp2_fault {rsp2_id[0]} {rsp2_id[1]} {rsp2_id[2]} {rsp2_id[3]} {rsp2_id[4]}
   check_floorplan: 139 line fill pins in their span of the notch's west face
   check_floorplan: 1 failures

The check exited with status 1 and ``make`` with status 2. Every other check
passed on that database, so the failure points at the moved group alone. The
same check passes on the flow's own placed database (see the placed run record).

Flow check on a misspelled port
-------------------------------

A copy of the functional constraints under ``build/`` named
``line_evict_tag_ready`` for ``line_evict_tags_ready`` in the line-tag input
delays. The flow check read it on the placed database of the placed run record:

.. code-block:: text

   flow_checks: reading /work/main/build/bad_sdc/tcu_func.sdc
   flow_checks: FAIL /work/main/build/bad_sdc/tcu_func.sdc: [WARNING STA-0366] port 'line_evict_tag_ready' not found.
   flow_checks: 1 failures with /work/main/build/bad_sdc/tcu_func.sdc

The check exited with status 1. The earlier failures of the same check on real
faults are in the records of the scan swap, the reset inputs and the shift mode.

Scan shift simulation on a cut chain
------------------------------------

A copy of the clock-tree netlist under ``build/`` had the SI pin of chain 3's
400th flop tied low (a one-line ``sed`` edit), and ``tests/scan_shift.sh`` ran on
it with the chain listing of the stitch stage:

.. code-block:: text

   scan_shift: chain 3 FAIL: 3153 wrong flop states, first wrong at position 400 (u_rule_cache.row_buffer[41]$_SDFFE_PP0P_)
   scan_shift: chain 3 FAIL: scan_out[3] wrong at 386 of 786 shifts, first after shift 789
   SCAN SHIFT FAIL: 1 of 9 chains, 6373 flops

The script exited with status 1. Copies with two SI nets swapped in chain 5, with
two neighbours swapped in the listing, and with a flop dropped, renamed or added
in the listing failed as well, as did a run cut short by its time limit. The same
script passes all nine chains on the clock-tree netlist (run 13) and on the final
netlist (run 13).

Target scripts on bad databases
-------------------------------

Scratch copies of the placed and clock-tree databases under ``build/`` were
edited by small scripts: every third logic cell removed, 13,750 cells swapped to
SLVT, and the eight SRAM clock pins disconnected. Each script of
``tests/targets.sh`` failed on its own bad input, and on a missing final
database:

.. code-block:: text

   check_utilization: FAIL placed utilization 44.10% is outside 52.0 +- 2.0%
   check_vt: FAIL SLVT share 39.88% of 45765 cells is above 28%
   report_clock_tree: FAIL 8 clock pins have no propagated clock, such as u_rule_cache.u_bank0.u_ram/clk
   check_utilization: FAIL final utilization not measured: .../6_final.odb cannot be read

With all three bad inputs the wrapper printed ``targets: 0 passed, 4 failed`` and
exited with status 1.

Abstract check on the stock abstract
------------------------------------

The scratch-top check of ``make views`` read the abstract that
``write_abstract_lef -bloat_occupied_layers`` writes, which obstructs the whole
bounding box, notch included. It failed its obstruction test on all ten routing
layers and then stopped in global routing (GRT-0116). A LEF with no obstructions
gave 12 failures, among them wires crossing both arms. The abstract that
``make views`` writes passed on the routed database of run 13.
