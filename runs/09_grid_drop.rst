Power grid: static drop estimate
================================

No drop figure exists before sign-off, so the placed database was given the M8
and M9 resistances of ``flow/layer_rc.tcl`` and ``analyze_power_grid`` was run on
``VDD`` at the slow corner (0.63 V), with the flow's default activity and without
the extra macro power that sign-off adds. Without the M8 and M9 resistances the
analysis stops, as the final report would:

.. code-block:: text

   [WARNING PSM-0020] M8 has zero resistance.
   [WARNING PSM-0020] M9 has zero resistance.
   [ERROR PSM-0021] Resistance map constains invalid values.

With them, the grid of the placed run record gave:

.. code-block:: text

   Total power      : 6.54e-02 W
   Worstcase IR drop: 1.68e-02 V
   Percentage drop  : 2.66 %

The worst cells sat in the channel between rule banks 0 and 1, midway between two
M8 pairs. The core grid's M6 straps stop at the macros, so a channel is fed only by
its own two M5 straps of each net, from the M8 straps that cross it every 21.6 um.
Rebuilding the grid on the same placed database with an M8 pair in every other gap
between M6 pairs (10.8 um) gave:

.. code-block:: text

   Worstcase IR drop: 6.93e-03 V
   Percentage drop  : 1.10 %

.. list-table::
   :header-rows: 1

   * - M8 pitch
     - worst VDD drop at the slow corner
   * - 21.6 um
     - 2.66%
   * - 10.8 um
     - 1.10%

``flow/pdn.tcl`` now uses the 10.8 um pitch, and ``flow/layer_rc.tcl`` is the
flow's ``PRE_FINAL_REPORT_TCL``. On the database that the flow then placed with
that grid, the same analysis gave a worst VDD drop of 6.83 mV (1.08%). The figures are estimates: they rest on default
activity, a typical-only SRAM view and placement without a clock tree. Sign-off
measures the drop at the typical corner on the workload, with 3 mW or 5 mW added
to each macro. VSS was not analyzed.
