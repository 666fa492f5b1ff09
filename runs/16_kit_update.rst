Kit update by ECO on the closed database
========================================

The kit update bans every AND-OR and OR-AND cell of four or more inputs and every
SLVT cell of the smallest drive, and raises wire capacitance by 10% on M2 to M7.
The ECO takes it on the closed database of runs 15, 17 and 18 (its
``6_final.odb``), whose RTL, constraints and flow scripts stay as they are.

Kit update inputs
-----------------

``make kit`` derives the update at build time under build/eco. The banned list
comes from the SS Liberty of the three flavours by query. A compound cell is one
whose function is a sum of products or a product of sums with at least one group
of two or more inputs, and the names confirm the reading (AO, AOI, OA, OAI,
A2O1A1I, A2O1A1O1I, O2A1O1I). Of the smallest SLVT drive, the stricter reading is
taken: the smallest drive of each family of one function at several drives,
which bans AO21x1, BUFx2 and OR2x2 in SLVT as well as every xp33 cell.

.. code-block:: text

   banned_cells: 202 RVT, 202 LVT, 202 SLVT cells
   plan_replacements: 201 masters decomposed, 45 swapped, 0 without a replacement
   plan_replacements: every decomposition was checked against the banned cell's function over all inputs
   scale_rc: rules 1845 rows scaled by 1.1

That is 246 banned masters: 201 compound cells and the smallest SLVT drive of 94
families, 49 of them counted under both rules. A compound cell is replaced by
two or three allowed cells, with one plan for each input group, so that the
group on the latest input can stay on the last stage. The most used plans:

.. list-table::
   :header-rows: 1

   * - banned master
     - instances
     - replacement (latest input on the last cell)
   * - ``OA22x2_ASAP7_75t_R``
     - 2,391
     - ``OR2x2`` and ``OA21x2``
   * - ``OA211x2_ASAP7_75t_R``
     - 2,161
     - ``AND2x2`` and ``OA21x2``, or ``OA21x2`` and ``AND2x2``
   * - ``OAI22x1_ASAP7_75t_R``
     - 1,865
     - ``OR2x2`` and ``OAI21x1``
   * - ``OA222x2_ASAP7_75t_R``
     - 340
     - ``OR2x2`` and two ``OA21x2``
   * - ``AO32x1_ASAP7_75t_R``
     - 259
     - ``AND3x1`` and ``AO21x1``
   * - ``OR2x2_ASAP7_75t_SL`` and 12 more smallest SLVT drives
     - 3,756
     - the LVT cell of the same footprint

``make kit-check`` extracts the closed database twice, with the kit's rules and
with the update's, and compares one net with wire on all six layers:

.. code-block:: text

   check_rc_scale: net _23726_
     layer segments     C kit fF     C new fF    ratio    R kit ohm    R new ohm
     M2          36       2.3519       2.5871  1.10000      377.052      377.052
     M3          51       5.2589       5.7848  1.10000      962.357      962.357
     M4          40      13.8253      15.2078  1.10000     1292.622     1292.622
     M5          20      10.0098      11.0108  1.10000     1210.487     1210.487
     M6           5       3.1076       3.4183  1.10000      187.221      187.221
     M7           1       0.0340       0.0374  1.10000        2.802        2.802
     via        160       0.0000       0.0000  1.00000     2534.200     2534.200
   check_rc_scale: PASS wire capacitance on M2 to M7 rose by a factor of 1.10, the rest is unchanged

Given the kit's rules in place of the update's, the same check fails:

.. code-block:: text

     M7: FAIL capacitance ratio 1.00000 is not 1.10 within 0.5%
     FAIL M2-M7 capacitance ratio 1.00000 is not 1.10 within 0.5%
   check_rc_scale: FAIL 14 findings

No signal wire of this block lies on M1, so the check shows that M1 has nothing
to move rather than that its rules stayed equal.

Baseline
--------

The closed database holds 11,625 banned instances of 59 masters: 7,869
compound cells of 46 masters and 3,756 smallest SLVT drives of 13 masters. The
largest are ``OA22x2_ASAP7_75t_R`` (2,391), ``OA211x2_ASAP7_75t_R`` (2,161),
``OAI22x1_ASAP7_75t_R`` (1,865) and ``OR2x2_ASAP7_75t_SL`` (1,489). No sequential
or clock master of the list is used, except the 13 ``CKINVDCx5p33`` dummy loads
of the clock tree, which are SLVT.

``make eco-baseline`` timed the closed database, unchanged, with the update's
extraction (``signoff/tcu_eco.toml`` with ``-D variant=base``, timing group
only). Wire capacitance rose from 78.93 pF to 86.82 pF, and:

.. list-table::
   :header-rows: 1

   * - figure
     - closed, kit's rules (run 18)
     - closed, update's rules
   * - setup at SS
     - +0.023 ns
     - -0.00007 ns (one endpoint, a tag bank write data pin)
   * - hold at FF
     - +0.005 ns
     - +0.007 ns
   * - slew
     - pass
     - 4 pins over the 0.32 ns limit at SS, worst 0.3365 ns
   * - shift mode
     - setup +0.352 ns, hold +0.005 ns
     - setup +0.337 ns, hold +0.007 ns

So the raised capacitance alone costs about 23 ps of setup and four slew pins,
and the rest of the ECO is the replacement of the banned cells.

Replacement and repair
----------------------

``make eco-replace`` reads the closed database with the update's extraction,
picks each decomposition by the slack of the banned cell's inputs, and replaces
the cells. It then repairs slew, load, setup at SS (15 ps margin) and hold at FF
(8 ps margin), with the banned cells and the flow's own dont-use cells barred,
and legalizes the new and resized cells with every other cell locked:

.. code-block:: text

   kit_replace: 7869 cells decomposed into 16208, 3756 swapped
   [INFO RSZ-0038] Inserted 13 buffers in 12 nets.
   [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 4 hold buffers.
   kit: legalizing 16226 cells, 49205 locked
   delta HPWL                    1 %
   kit_replace: 16226 cells new or changed, wires taken off 17714 nets

The swaps keep the footprint and the pins, so their wires stay. The repair reads
the extraction for every net. A net that the replacement changed keeps its
routed wire less the removed pin, and a net that repair adds has only its pins'
load (the resizer warns EST-0027), so the slack that this step prints is an
estimate. Two other ways of timing the repair were tried on the same replacement
and dropped. Estimates from placement for every net asked for 1,890 hold
buffers, against 4 here. The estimator
refused a mix of placement estimates and extraction (EST-0104), and the global
router gives the resizer no tree for a net that keeps its wires (RSZ-0074).

Routing
-------

The first ``make eco-route`` (run 19) routed the 26,070 open nets around the
kept wires. Detailed routing ended its first pass with 22,695 violations, close
to the 19,765 of the closed design's full route, and stopped 2 hours in, during
the third pass:

.. code-block:: text

   [ERROR DRT-1231] Pin u_regs.counter\[0\]\[164\]$_SDFF_PP0_/SI does not have access point

That pin belongs to an untouched net. Its access points came from the closed
database, found beside the old neighbours, and a new neighbour took them, so the
router stopped when it ripped the net up to clear a violation. ``kit_route.tcl``
then ran ``pin_access`` on the edited database before routing. A query after it
found every standard-cell pin with a preferred access point (the 1,624 pins
without one are the SRAM pins, which the router reaches through the macros' own
pin access). The second route (run 20) still stopped on the same pin in the
same pass, after 1 hour 50 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 23369.
   [INFO DRT-0199]   Number of violations = 1812.
       Completing 70% with 1479 violations.
   [ERROR DRT-1231] Pin u_regs.counter\[0\]\[164\]$_SDFF_PP0_/SI does not have access point

The router had found access for that pin at its start, so the step did not
address the cause, and it was taken out again. ``flow/eco.mk`` now names the pin
in ``KIT_UNROUTE_PINS``, and ``kit_route.tcl`` takes the wires off its net before
routing, so that the net is routed from the first pass.

Run 21, with that change, routed the 26,071 open nets in 2 hours 3 minutes on
14 threads, at up to 29.6 GB, and ended clean. No antenna violation was found, so
no repair round ran:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 23031.
   [INFO DRT-0199]   Number of violations = 1904.
   [INFO DRT-0199]   Number of violations = 1210.
   [INFO DRT-0199]   Number of violations = 54.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Setup fix
---------

``make eco-fix`` extracts the routed design with the update's rules in a session
of its own and swaps threshold voltage on the worst paths, keeping every
footprint, until each path clears 10 ps at SS. Routed, the design read -8.7 ps
(TNS -16.9 ps). One round swapped 13 cells and left +10.1 ps of setup and
+9.6 ps of hold in the flow's timing:

.. code-block:: text

   kit_fix: round 1, worst slack -8.7 ps, 13 cells swapped
   kit_fix: 13 cells swapped
   worst slack max 10.1
   worst slack min 9.6

That script visited each pin of the worst path, so a cell met at two of its pins
moved two flavours, from RVT to SLVT, in one round (four of the 13). It now swaps
a cell once a round. On the same routed database (run 22) one round swapped 9
cells, each one flavour, and left the same slack:

.. code-block:: text

   kit_fix: round 1, worst slack -8.7 ps, 9 cells swapped
   kit_fix: 9 cells swapped
   worst slack max 10.1
   worst slack min 9.6

The ECO's database
------------------

``make eco-final`` then filled the design and wrote its netlist, SPEF (with the
update's rules) and GDS. The project's own checks on it, and the target scripts
with the closed database's placement as the start:

.. code-block:: text

   netlist: 65439 instances in 1 modules, 246 banned masters listed
   netlist: PASS no banned instance
   check_banned: PASS
   check_frozen_grid: PASS 67611 lines equal
   check_utilization: final utilization 57.06%, reported without a limit
   check_vt: SLVT share 1.93% of 65431 cells is within 28%
   report_clock_tree: clk    registers   6277     316.5      352.9     380.3  63.8      275.3
   targets: 4 passed, 0 failed

Both own checks were seen failing before: ``check_banned.sh`` on the closed
database (11,625 banned instances of 59 masters) and ``check_frozen_grid.sh`` on
scratch copies of the closed database with one SRAM moved by one site and with
one M9 strap shortened by 1 um. The register clock arrival at SS rose from
341.3 ps to 352.9 ps (mean) with the heavier wires, and the skew stayed at 64 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - closed (run 18)
     - ECO'd (run 21)
   * - banned instances
     - 11,625
     - 0
   * - cells (netlist, without fill and taps)
     - 57,075
     - 65,431
   * - utilization over the L, routed
     - 55.35%
     - 57.06%
   * - SLVT share
     - 8.33%
     - 1.93%
   * - nets routed again
     - 
     - 26,071 open nets, then 13 cells swapped in place
   * - setup at SS, flow's extraction with the update's rules
     - -0.00007 ns (baseline)
     - +0.0101 ns after the fix
   * - hold, flow's timing
     - +0.007 ns at FF (baseline, sign-off)
     - +0.0096 ns
   * - detailed routing
     - 2 h 38 min, all nets, 12 threads
     - 2 h 3 min, open nets, 14 threads

First sign-off
--------------

``signoff run signoff/tcu_eco.toml -j 14 --record`` started on run 21's
database at the end of a session and was stopped with it. Before the stop it had
passed 25 checks, slack among them, and frozen had failed on one item only:

.. code-block:: text

   FAIL  frozen       8 of 9 items passed, 674 s
           fail listed: 13 frozen.except names that match no change: clkload119, clkload138, clkload159, clkload170, clkload224 and 8 more

The clock tree check does not count the dummy loads' change from SLVT to LVT of
the same footprint, so the exceptions were dropped from ``signoff/tcu_eco.toml``.

Sign-off (run 22)
-----------------

Run 22 is ``make signoff-eco SIGNOFF_JOBS=10`` on run 21's routed database.
It redid the setup fix with the corrected script (9 cells, above), fill and the
final files, then ran the command, the target scripts, the scan shift simulation
and both own checks, in 46 minutes in all:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 430 s
   PASS  slack        36 of 36 items passed, 308 s
   PASS  ir           2 of 2 items passed, 1025 s
   PASS  drc          3 of 3 items passed, 1555 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS tcu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   targets: 4 passed, 0 failed
   SCAN SHIFT PASS: 9 chains, 6373 flops
   check_banned: PASS
   check_frozen_grid: PASS 67611 lines equal

The command wrote its figures to runs/signoff.csv as ``tcu_eco``. Its DRC deck
ran on 84 of the die's 420 windows, as it does for every block, and found
nothing beyond the 13 rules that stock blocks break. The frozen check counts
what the ECO did against the closed database:

.. code-block:: text

   cells_added 8356   cells_removed 0   cells_resized 11631   cells_moved 7859   nets_rerouted 26485

The movement goal reads -3,772 (7,859 moved less 11,631 resized). It bounds the
count only, since the command gives no list of the moved cells. The 7,859 moved
are fewer than the 7,869 decomposed cells, each of which keeps its name on its
last stage and may move, while a swap keeps its footprint and place.

Before and after, at sign-off (the closed figures from run 18 with the kit's
rules, and from the baseline with the update's):

.. list-table::
   :header-rows: 1

   * - figure
     - closed, kit's rules (run 18)
     - closed, update's rules (baseline)
     - ECO'd (run 22)
   * - banned instances
     - 11,625
     - 11,625
     - 0
   * - cells added, removed, resized, moved
     - 
     - 
     - 8,356, 0, 11,631, 7,859
   * - nets rerouted
     - 
     - 
     - 26,485
   * - setup WNS at SS (func)
     - +0.023 ns
     - -0.00007 ns
     - +0.010 ns
   * - setup TNS at SS
     - 0
     - -0.00007 ns
     - 0
   * - setup WNS at FF (func)
     - +0.275 ns
     - 
     - +0.288 ns
   * - hold at SS, FF (func)
     - +0.011 ns, +0.005 ns
     - +0.007 ns at FF
     - +0.018 ns, +0.010 ns
   * - shift mode setup at SS, hold at FF
     - +0.352 ns, +0.005 ns
     - +0.337 ns, +0.007 ns
     - +0.284 ns, +0.010 ns
   * - wire capacitance
     - 78.93 pF
     - 86.82 pF
     - 88.22 pF
   * - power at TT, workload
     - 64.66 mW
     - 
     - 65.09 mW
   * - static drop, VDD and VSS
     - 2.23%, 1.46%
     - 
     - 2.23%, 1.47%
   * - clock-pin slew at TT, register skew
     - 49.8 ps, 59.2 ps
     - 
     - 54.0 ps, 60.0 ps
   * - mean clock arrival at the ``clk`` port registers, SS, TT, FF
     - 318.6, 232.4, 184.2 ps
     - 
     - 329.7, 240.2, 190.0 ps
   * - DRC markers judged, router violations, opens
     - 0, 0, 0
     - 
     - 0, 0, 0
   * - cells, utilization over the L, SLVT share
     - 57,075, 55.35%, 8.33%
     - 
     - 65,431, 57.06%, 1.93%
   * - run time
     - 5 h to the closed GDS (run 15), 71 min sign-off on 4 parallel checks
     - 
     - route 2 h 3 min on 14 threads (run 21), fix and final files 11 min,
       sign-off 38 min on 10 parallel checks; replacement and repair not
       timed

The 6,424 scan-enable endpoints of the shift mode, read from the run's endpoint
table (``timing/shift/*/sta.tsv``, the slack rows that start at ``scan_en``), read
setup +3.946 ns at SS and hold +0.024 ns at FF, against +3.957 ns and +0.024 ns
in the closed database (run record 14).

The hold of the ECO'd database, +10.4 ps at FF, keeps more than the closed
database's +5 ps. Its worst setup endpoint at SS is a tag bank write data pin,
as in the closed database.
