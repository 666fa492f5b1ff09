Cells in the notch after global placement
=========================================

The floorplan check on the globally placed RTL design found 21 cells inside the
notch, all of them port buffers and registers of the line-tag port and the
output buffers along the notch's south face:

.. code-block:: text

   check_floorplan: FAIL instance _67191_ lies in the notch
   check_floorplan: FAIL instance output621 lies in the notch
   check_floorplan: FAIL instance u_line_port.fill_tags\[73\]$_DFFE_PP_ lies in the notch

The notch has no rows, and it carries a hard placement blockage and the
blockages that the L outline itself makes, but the global placer spreads cells
by density and lets the pins on the notch faces pull their cells across the
edge. The deepest cell lay 5.9 um inside the notch's west face and 0.5 um inside
its south face.

``make place`` now runs on through detailed placement, which moves every cell onto
a row, and the checks and the early sign-off run read that database. The ORFS
resizer and detailed placement steps took 2 minutes 26 seconds together. The
resizer found nothing to repair after timing-driven global placement (52,892
instances before and after), so the Makefile now passes its database on
unchanged. It does the same for the two steps before global placement, since
every pin is placed at the floorplan.

.. list-table::
   :header-rows: 1

   * - database
     - cells in the notch
   * - after global placement
     - 21
   * - after detailed placement
     - 0
