Outline sizing
==============

``make outline`` sizes the L from the synthesized netlist with
``flow/size_outline.tcl``. It was run on the netlist of the RTL at
``REPLAY_DEPTH`` 32 (45,292 cells after synthesis), which gave the outline now in
``flow/config.mk``:

.. code-block:: text

   size_outline: 45284 standard cells, 6068 of them flops, 6127.3 um2 with flops at scan area (flops 2211.8 um2)
   size_outline: cells by kind: 2844 inverters, 5105 buffers, 31220 logic, 1 ties, 6068 flops, 46 clock gates
   size_outline: macros 8426.9 um2
   size_outline: L core area = (6127.3 + 8426.9) / 0.52 = 27988.8 um2
   size_outline: notch width = 4 x 16.72 + 2 x 20.0 channel, on the 2.16 um grid = 108.00 um
   size_outline: south arm = 84.00 bank + 12.96 band + 2 x 1.08 margin, on the grid = 99.36 um
   size_outline: box 204.12 x 187.92 um, notch 108.00 x 88.56 um (24.9% of the box)
   size_outline: west arm 96.12 um wide, south arm 99.36 um tall
   size_outline: L core area 27951.6 um2, utilization 52.1%

The notch is as wide as the four rule banks side by side with a 20 um channel in
each pair, and the south arm as tall as a rule bank with a 12.96 um band of rows
below it and the core margin on both sides. The notch height then follows from
the area of the L at 52% and the notch's quarter of the box. The stack of tag
banks along the notch's west face (two 42 um banks and a 1.2 um gap) ends 2.16 um
above the inner corner.

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - flops
     - box (um)
     - notch (um)
     - utilization over the L
   * - RTL of the first trial synthesis
     - 50,871
     - 6,012
     - 206.28 x 190.08
     - 108.00 x 90.72
     - 52.0%
   * - current RTL
     - 45,292
     - 6,068
     - 204.12 x 187.92
     - 108.00 x 88.56
     - 52.1%

The outline moves with the RTL until RTL freeze, so ``make outline`` must be run
again then and its four figures copied into ``flow/config.mk``. The floorplan
check fails when the utilization over the L leaves 52 +- 1.5%.

A trial synthesis with ``REPLAY_DEPTH`` 48 gave 54,282 cells (7,044 flops), about
560 cells an entry, so a depth near 37 would bring the block nearest 48,000 cells.
