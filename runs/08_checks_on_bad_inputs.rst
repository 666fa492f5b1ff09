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
