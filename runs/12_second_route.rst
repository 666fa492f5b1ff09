Clock leaves, feed points and the second route
==============================================

Run 15 rebuilt the design from synthesis on a fresh build folder, with the fixed
grid of run 14, the 20% repair margin at global route, the clock tree changes
below and the bump feed points below, and took it through detailed routing, fill,
GDS and the whole sign-off. Synthesis and placement ran on 4 threads and the
stages from the clock tree on ran on 12.

Clock tree
----------

Run 13 read 17 register clock pins over the 60 ps clock-slew limit at TT, on
leaves of the store buffer's gated clocks, and the two rule-cache banks sat on
register leaves 41 and 56 um from their clock pins. With placement parasitics at
TT, the tree of this run read 104 and 90 ps at those two macro pins and up to
64 ps on the store buffer leaves before the changes below.

``flow/cts_post.tcl`` now gives a macro more than 20 um from its leaf a buffer of
its own beside the pin. It also cuts each leaf whose sink count times sink spread
exceeds 450 um in two, with a copy of the leaf buffer for one half. On this tree
that made 2 macro buffers and 22 splits:

.. code-block:: text

   cts_post: u_rule_cache.u_bank3.u_ram on clknet_leaf_217_clk_regs, driver 55.4 um away
   cts_post: 2 macro clock buffers
   cts_post: split clknet_3_2__leaf_u_store_buffer.g_entry\[5\].u_gate.gated_clk, 12 sinks over 60.3 um
   cts_post: 22 leaves split
   [INFO RSZ-0032] Inserted 8590 hold buffers.

The worst clock-pin slew at TT with placement parasitics fell to 43 ps. Global
route parasitics, from a separate global route of the same tree, read up to
55 ps at TT, on a store buffer leaf of 8 sinks over 55 um that the rule had left
whole. That leaf's buffer drove a 17 ps edge, so the wire added the rest.

Feed points
-----------

Run 13 fed each rail at one point a bump, so each bump's current entered its M9
strap through one via stack. A bump's 16 um pad covers 16 um of the strap below
it, and ``signoff/tcu.toml`` now feeds each strap at five points, 4 um apart,
under each of the 12 bumps of its rail. The integration notes state this
assumption.

Detailed route
--------------

Global routing ended with no overflow, and its repair added 452 hold buffers and
20 slew buffers. Detailed routing took 2 hours 38 minutes on 12 threads at up to
27 GB and ended with no violation. Passes 4 and 5 worked on one slow region with
few threads busy and left the same 14 violations, which pass 6 cleared:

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
     - 19,765
     - 3,245
     - 2,720
     - 80
     - 14
     - 14
     - 0
   * - minutes
     - 26.8
     - 33.7
     - 31.3
     - 18.1
     - 24.4
     - 11.2
     - 12.1

Sign-off
--------

``make signoff`` ran the whole sign-off with ``-j 12`` and ``--record``
(runs/signoff.csv), then the target scripts, the scan shift simulation and the
four-state run. The verdict was SIGNOFF FAIL. Grid, lvs, ir, drc, clocks and
electrical failed only because their pending rows had nothing left to hold, and
the rows are removed. Slack failed on one endpoint at SS in the functional mode:

.. code-block:: text

   figures: setup_slack_ns=-0.010438 hold_slack_ns=0.005037 power_mw=64.656 ir_drop_pct=2.2267
            clock_slew_ps=49.832 clock_skew_ns=0.05924 port_skew_ns=0.02619 drc_violations=0
            router_violations=0 wire_length_um=4.4953e+05
   fail setup/func/SS: -0.010438 ns (at least 0), u_store_buffer.state_q[0][4]$_SDFFCE_PP0P_/QN
        to u_tag_banks.u_bank1.u_ram/wd_in[39]; 1 of 13645 endpoints miss, by 0.01044 ns in all
   SIGNOFF FAIL tcu (not signed off): 21 passed; failed: grid, ir, drc, lvs, slack, clocks, electrical

The drop run read 2.23% on VDD (15.6 mV) and 1.46% on VSS, against 2.5%.

The failing path leaves a store buffer state register, fans out through a
35-load buffer and ends at a tag bank's write data pin after six hold buffers
(about 200 ps), which repair added for the SRAM's 50 ps input hold at the fast
corner. Setup repair at global route ended at +7.4 ps in the flow's own
estimate, on pins of the same bank, and hold repair then added 452 buffers. The
extracted sign-off timing found this endpoint 10.4 ps short. It is listed under
``tcu:slack`` and is to be fixed by an ECO on the routed database.

``tests/targets.sh`` passed: utilization 55.35% over the L (51.51% placed), SLVT
8.31% of 57,075 cells, core register latency 304.1 to 367.3 ps at SS (skew
63.2 ps) and the SRAMs 346.4 to 412.5 ps. ``tests/scan_shift.sh`` passed all
nine chains of the final netlist, and ``tests/four_state.sh`` passed.

.. list-table::
   :header-rows: 1

   * - figure
     - run 13
     - run 15
   * - setup slack, worst corner (ns)
     - +0.024 (SS)
     - -0.010 (SS, one endpoint)
   * - hold slack, worst corner (ns)
     - +0.005 (FF)
     - +0.005 (FF)
   * - static drop, VDD and VSS
     - 2.62%, VSS open
     - 2.23%, 1.46%
   * - deck markers (drc)
     - 199
     - 0
   * - signal pins over the slew limit at SS
     - 65
     - 0
   * - worst clock-pin slew at TT (ps)
     - 101.7
     - 49.8
   * - standard cells
     - 56,736
     - 57,075
   * - utilization over the L
     - 55.25%
     - 55.35%
   * - power at TT, workload (mW)
     - 64.7
     - 64.7
   * - detailed routing
     - 3 h 3 min, 8 threads
     - 2 h 38 min, 12 threads

Setup ECO (run 16)
------------------

``flow/eco_setup.tcl`` runs as its own stage (``make eco``) on the router's
result, which the route stage now keeps as ``5_2_route_drt.odb``. It extracts the
routed wires with the kit's rules and reads the SPEF into each corner, then
swaps the logic cells of the worst path to SLVT until every path clears a 10 ps
margin. A swap keeps the cell's footprint and pins, and the script stops if any
cell moved, changed width or was added. Its extraction read the same worst
setup slack as sign-off:

.. code-block:: text

   eco_setup: before the swaps
   worst slack max -10.4
   worst slack min 4.1
   eco_setup: round 1, worst slack -10.4 ps, 8 cells swapped
   eco_setup: after the swaps
   worst slack max 23.3
   worst slack min 4.1
   eco_setup: _51403_ OR3x4_ASAP7_75t_R -> OR3x4_ASAP7_75t_SL
   eco_setup: 8 cells swapped, none moved

The eight cells are the two buffers and six gates of the failing path. The
hold buffers in front of the SRAM keep their threshold.

Run 16 then took the ECO's database through fill, GDS and sign-off. Slack,
clocks, electrical, gatesim, power, constrained, exceptions and sdc passed, and
the sign-off run was stopped after them. LVS failed on wires that the database
had and the GDS lacked:

.. code-block:: text

   fail gds/wires: 10 wires, vias or pins of the database are missing from the GDS: on M2 at
        9.114 36.603 um, on M2 at 70.674 40.077 um, ... and 5 more

The ECO had extracted the parasitics in the session that wrote the database, and
extraction drops the router's patches. ``make eco`` now extracts the SPEF in a
session of its own (``flow/views/extract.tcl`` on the router's database) and
the ECO session only reads it. The rerun read the same slack before and after
the swaps and swapped the same eight cells.

Sign-off after the ECO (run 17)
-------------------------------

Run 17 took the database of the two-session ECO through fill and GDS, and ran
the whole sign-off with ``-j 12`` and ``--record``, with the target scripts, the
scan shift simulation and the four-state run beside it. A first sign-off run of
this database failed only on the LVS row of signoff/pending, which had nothing
left to hold, and was stopped. With the row removed, the second run gave:

.. code-block:: text

   figures: setup_slack_ns=0.023251 hold_slack_ns=0.005037 power_mw=64.656 ir_drop_pct=2.2267
            clock_slew_ps=49.832 clock_skew_ns=0.05924 port_skew_ns=0.02619 drc_violations=0
            router_violations=0
   SIGNOFF PASS tcu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``tests/targets.sh`` passed with an SLVT share of 8.33% of 57,075 cells, and
``tests/scan_shift.sh`` and ``tests/four_state.sh`` passed.
