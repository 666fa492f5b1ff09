Scan flop swap: clock pins left open
====================================

The first scan swap replaced every DFFHQN flop with its SDFH twin and carried
over only the pins whose signal type was SIGNAL. The CLK pins have type CLOCK,
so all of them were left open. Global placement ran to the end without a
complaint on the placeholder netlist, and the flow check then found every
register without a clock:

.. code-block:: text

   flow_checks: Warning: There are 4699 unclocked register/latch pins.
   flow_checks:   _64813_/CLK
   flow_checks:   acknowledge$_SDFF_PP0_/CLK

The swap now carries over every pin that is not a supply, and the floorplan check
also fails on a scan flop with CLK, D, SE, SI or QN open.

.. list-table::
   :header-rows: 1

   * - swap
     - unclocked register pins
   * - first
     - 4,699 of 4,699
   * - fixed
     - 0
