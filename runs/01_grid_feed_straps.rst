Power grid: M8 fed from M6
==========================

The first power grid connected the M6 straps to the M8 feed straps. pdngen
stopped at the floorplan, on the placeholder netlist that stood in for the RTL
(the planned ports and macros, 35,748 cells):

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (1.0800, 1.0710) - (191.1600, 104.3370) on M6 for nets: VDD, VSS
   [WARNING PDN-0178] Remaining channel (1.0800, 104.3370) - (84.1680, 178.2090) on M6 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

M6 and M8 both run east to west in the kit, so an M6 strap never crosses an M8
strap and no via between them can be placed. Grids without the M6 to M8
connection, or without M8 and M9, were built without an error, which located the
fault in that connection.

The feed now comes down from M8 to the M5 straps, which run north to south and
cross every M8 strap. Each M8 pair lies in the 4.7 um gap between two M6 pairs,
so that the stacked vias from M5 to M8 never pass through an M6 strap of the
other net. The fakeram supply stripes on M4 get M5 straps of their own grid,
which stop short of the macro's east end where the stripes end.

.. list-table::
   :header-rows: 1

   * - grid
     - M6 to M8
     - result
   * - first
     - connected
     - PDN-0179, no grid
   * - M6 and M8 parallel, M5 to M8 stacked
     - none
     - grid built, no shapes in the notch, supply pins on M9

The gap between the two straps of a pair was then raised from 0.4 to 1 um,
because the technology LEF asks for 1 um between parallel M8 or M9 wires wider
than 1 um. DRC of the grid has not been run, since no GDS exists before routing.
