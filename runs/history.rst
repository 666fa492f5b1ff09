Release history and notes
=========================

Release 1.1
-----------

.. image:: tcu_eco_final.png
   :width: 320
   :alt: routed tcu of release 1.1 after the kit update ECO (run 31, which the release run 32 repeated byte for byte), L outline with the notch at the northeast

Release 1.1 is commit db6b617 (tag ``v1.1``), signed off and handed over. Run 32
built both of its databases and signed them off with one ``make signoff
RELEASE=1`` of a clean checkout on an empty build folder, in 4 h 7 min 50 s
(run record 19). The closed database gave SIGNOFF PASS with 29 checks and the
ECO'd one with 30, and the lock was compared in both. The ECO'd database is the
one to place for release 1.1, because it carries the kit update. Release 1.1 is
a drop-in for release 1.0 (commit 36f2eb4, tag ``v1.0``, run 24, run record
17), since the RTL, the constraints, the outline, the pins and pin order, the
SRAM placement and the supply grid are unchanged.

Release 1.1 recovers most of 1.0's hold buffers. The scan chains follow the
built clock tree, so that most hops join flops on one clock leaf and need no
hold buffer, and the clock tree's trunk nets are routed at double spacing, so
that the insertion delay no longer follows the wires routed beside them (run
record 18). The ECO'd database carries 3,325 hold buffers instead of 9,046 and
59,780 cells instead of 65,431, draws 64.91 mW instead of 65.09 mW, keeps
every interface's hold at or above 1.0's, and its mean ``clk`` arrival is
within 1.3 ps of 1.0's at every corner. signoff/pending was empty at the
release.

To rebuild either release, clone the project beside this one, check out
``v1.1`` or ``v1.0``, link ``build`` to an empty folder and run ``make signoff
RELEASE=1``. These files changed from ``v1.0`` to ``v1.1``:

.. list-table::
   :header-rows: 1

   * - file
     - change
   * - flow/scan_restitch.tcl (new), flow/cts_post.tcl, flow/config.mk, Makefile
     - scan chains ordered along the clock tree, and hops within one leaf
       repaired to 12 ps (``TCU_LEAF_HOLD_MARGIN``)
   * - Makefile
     - ``make signoff`` signs off the closed database on 4 jobs beside the ECO
   * - flow/clock_ndr.tcl (new), flow/config.mk, Makefile
     - double spacing on the clock tree's trunk nets from global routing on
   * - flow/tcu_flow.sdc
     - repair asks 4 ps more hold at the data inputs and 10 ps more at the scan
       inputs
   * - flow/eco_setup.tcl
     - clears the marks that kept repair off the hops within one leaf
   * - flow/eco/kit_replace.tcl
     - lists the closed cells that the ECO changed and counts its hold buffers
   * - flow/eco/stale_contacts.tcl (new), flow/eco/kit_route.tcl, flow/eco.mk
     - the route takes wires off nets by a rule instead of one named pin, routes
       the nets with a non-default rule again from the start, and writes its
       violations after every pass
   * - tests/eco/check_moved.sh, tests/eco/check_moved.tcl,
       tests/eco/move_one_cell.tcl (new)
     - unchanged cells of the ECO in place
   * - tests/eco/stale_on_pin.tcl (new)
     - whether the stale-contact rule takes the net of one named pin
   * - tests/hold_margins.py (new)
     - hold by interface and clock arrival at the port registers
   * - tests/scan_shift.sh
     - reads the new chain listing, ``scan_chains_tree.txt``
   * - doc/, runs/, README.rst, signoff/pending, runs/signoff.csv
     - records

Closed 1.1 and ECO'd 1.0 figures
--------------------------------

The 1.1 figures come from release 1.1's run (run 32). Its databases are byte
for byte those of run 28 (closed) and run 31 (the ECO on run 28), and each of
its sign-off figures equals theirs. Release 1.0's figures come from its release
run (run 24), whose figures equal those of runs 18 and 22. The ECO'd database
of release 1.1, whose figures are in the README, is timed with the kit update's
extraction. The required column gives the bars that release 1.1 was held to.
Timing and power figures rest on the fakeram's typical-only views (with a 10%
derate on its delays), so the paths through the SRAMs, the macro power and the
drop are estimates.

.. list-table::
   :header-rows: 1

   * - target
     - required
     - closed 1.1 (run 32)
     - ECO'd 1.0 (run 24)
     - by
   * - throughput with rule hits, no bank conflict
     - 3.00 checks a cycle
     - 3.00
     - 3.00
     - sign-off bench
   * - latency without contention
     - at most 7 cycles
     - 6
     - 6
     - sign-off bench
   * - setup at SS, routed, extracted, both modes
     - slack at least 0
     - +13.5 ps
     - +10.1 ps
     - sign-off
   * - hold at every corner, both modes
     - slack at least 0
     - +12.7 ps at FF
     - +10.4 ps
     - sign-off
   * - hold at FF by interface, functional mode
     - 1.1: at least 1.0's ECO'd figure
     - lanes 22.64, line 18.61, policy 28.96, APB 23.29, scan 17.38 ps
     - 19.76, 16.81, 20.97, 21.92, 11.52 ps
     - ``tests/hold_margins.py``
   * - hold inside the block, both modes
     - 1.1: at least 6 ps
     - 12.67 ps
     - 10.36 ps
     - ``tests/hold_margins.py``
   * - mean ``clk`` arrival at the port registers, SS / TT / FF
     - 1.1: within 5 ps of 1.0's
     - 317.3 / 231.4 / 183.4 ps (1.0 closed: 318.6 / 232.4 / 184.2)
     - 329.7 / 240.2 / 190.0 ps
     - ``tests/hold_margins.py``
   * - mean ``pclk`` arrival at the port registers, SS / TT / FF
     - 1.1: within 5 ps of 1.0's
     - 85.3 / 61.8 / 48.8 ps
     - 87.4 / 63.1 / 49.6 ps
     - ``tests/hold_margins.py``
   * - hold buffers
     - 1.1: at most 6,000
     - 3,324
     - 9,046
     - ``make hold-report``
   * - cells
     - 1.1: at most 62,500
     - 51,428
     - 65,431
     - database query
   * - power, workload at TT
     - 1.1: below 65.09 mW
     - 64.49 mW
     - 65.09 mW
     - sign-off
   * - port budgets, derates, exceptions
     - the specification's
     - pass
     - pass
     - sign-off
   * - SLVT share
     - at most 28% of cells
     - 9.28%
     - 1.93%
     - ``tests/targets.sh``
   * - utilization over the L
     - 52% at the start
     - 51.51% placed, 53.93% routed
     - 57.06% routed
     - ``tests/targets.sh``
   * - clock tree
     - the sign-off command's clock checks
     - skew 57.8 ps, port skew 28.1 ps, clock-pin slew 51.4 ps
     - skew 60.0 ps, port skew 33.0 ps, clock-pin slew 54.0 ps
     - sign-off
   * - static IR drop
     - at most 2.5% per rail
     - 2.23% (VDD)
     - 2.23% (VDD)
     - sign-off
   * - outline
     - at most 39,415 um2, the L's bounding box
     - 39,414.99 um2
     - as 1.1, ports, pins and pin order unchanged
     - sign-off goal, frozen
   * - routing, antennas, DRC, LVS
     - clean, no marker beyond a stock block's
     - clean
     - clean
     - sign-off
   * - scan chains
     - full scan, eight ``clk`` chains and one ``pclk`` chain
     - 9 of 9 shift (6,373 flops)
     - 9 of 9 shift
     - ``tests/scan_shift.sh``
   * - banned cells of the kit update
     - none in the ECO'd database
     - 11,629 instances of 59 masters
     - none
     - ``tests/eco/check_banned.sh``
   * - SRAM placement and supply grid
     - equal to the closed database's
     - (reference)
     - equal
     - ``tests/eco/check_frozen_grid.sh``
   * - unchanged cells of the ECO
     - in place, every moved cell listed by a step
     - (reference)
     - not checked
     - ``tests/eco/check_moved.sh``
   * - detailed routing
     - reported
     - 1 h 42 min 43 s
     - 2 h 16 min 43 s, ECO route 1 h 34 min 42 s
     - stage logs
   * - release run, both databases, sign-offs and scripts
     - reported
     - 4 h 7 min 50 s
     - 5 h 51 min
     - run records 17 and 19
   * - coverage
     - 90% lines and branches
     - 99.8% lines, 99.4% branches
     - as 1.1
     - sign-off
   * - mutants
     - 26 of 30, 14 of 20 in control
     - 93.3%, 95.0% in control
     - as 1.1
     - sign-off
   * - size
     - about 48,000 cells
     - 48,035 cells at synthesis, ``REPLAY_DEPTH`` 37
     - as 1.1
     - sign-off

runs/signoff.csv holds the figures of the last whole sign-off run of each
configuration, written by the command's ``--record``.

CI times
--------

``make ci`` runs ``signoff run signoff/tcu.toml --only
lock,design,bench,coverage,mutants`` followed by ``tests/four_state.sh``,
beside the flow through synthesis, floorplan and placement, each on 4 threads.
The flow part then runs the flow's own checks (no unconstrained endpoint, no
constraint that matches nothing, no illegal macro and no open supply pin, in
both modes), the floorplan and scan check (``flow/check_floorplan.tcl``) and
``signoff run --early`` on the placed database.

In a clean clone with an empty HOME, ``.ci/run`` passed at these commits:

.. list-table::
   :header-rows: 1

   * - commit
     - time
     - beside it
   * - e93a32b
     - 648 s
     - the detailed route of run 37 on 14 threads
   * - 745d709
     - 528 s
     - no other run on the machine
   * - 7460972
     - 453 s
     - no other run on the machine
   * - db6b617 (release 1.1)
     - 516 s
     - the release run's synthesis to clock tree
   * - 1b33726
     - 492 s
     - no other run on the machine
   * - 1263c37
     - 477 s
     - a closed sign-off
   * - 0abe7af
     - 630 s
     - the writing of run 28's views

Release 1.0's CI passed in 1,114 s at 36f2eb4, beside the release run's
placement and clock tree.

Make targets as of release 1.1
------------------------------

The table below gives the targets as they stood at release 1.1, in more detail
than the README. ``build/`` holds every result and is rebuilt from the committed
files. It may be a link to a larger disk.

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``make synth``, ``make floorplan``, ``make place``
     - the flow up to that stage, each stage redone only when the content of its
       inputs changes
   * - ``make scan``, ``make cts``, ``make grt``, ``make route``, ``make eco``,
       ``make final``
     - scan stitching, the clock tree, global and detailed routing, the setup
       ECO on the routed design, and fill, final report and GDS, each restarting
       from the saved database of the stage before
   * - ``make signoff``
     - the closed flow to its end, then ``make signoff-closed`` on 4 jobs
       beside the ECO, then ``make signoff-eco``. With ``RELEASE=1`` the
       command applies its release bars and compares its figures with
       runs/signoff.csv instead of writing them. A run that is cut resumes from
       the stamps.
   * - ``make signoff-closed``
     - the flow to GDS, then the whole sign-off of the closed database with
       ``--record`` (``--release`` in a release run), the target scripts, the
       scan shift simulation, the four-state run and a report of the hold
       margins, in series
   * - ``make kit``, ``make eco-replace``, ``make eco-route``, ``make eco-fix``,
       ``make eco-final``
     - the kit update (its banned cells, raised layer values and extraction
       rules under build/eco), then the ECO on the closed database
       (replacement and repair, routing of the changed nets, a
       threshold-voltage fix after routing, fill and GDS), each stage
       restarting from the saved database of the stage before
   * - ``make signoff-eco``
     - the whole sign-off of the ECO'd database (``signoff/tcu_eco.toml``), its
       target scripts and scan shift simulation, the checks for banned cells,
       for the frozen SRAM placement and supply grid and for unchanged cells in
       place, and the hold margins against release 1.0's
       (``tests/hold_margins.py``)
   * - ``make eco-baseline``, ``make kit-check``
     - the closed database's banned instances and its timing under the update,
       and one net's extraction under the kit's rules and the update's
   * - ``make views`` (``make views-closed``, ``make views-eco``)
     - the hand-off views (GDS, LEF of the L, Liberty per corner, netlist,
       SPEF, SDC for each mode) of the closed database in build/views and of the
       ECO'd one, extracted with the update's rules, in build/views_eco. A set
       is written again when the content of its inputs changes.
   * - ``make hold-report``
     - the hold buffers of the closed database by class, and its worst hold
       endpoints
   * - ``make targets``, ``make scan-shift``, ``make pin-order``
     - ``tests/targets.sh``, ``tests/scan_shift.sh`` and doc/pin_order.txt on the
       routed design
   * - ``make outline``
     - the outline sizing from the synthesized netlist (52% over the L)
   * - ``make timing``
     - placed timing at the slow corner
   * - ``make model``
     - the two Murphi models (rumur) and the reference model's self-test
   * - ``tests/four_state.sh``
     - four-state Icarus run, in which no control output may be unknown after
       reset
   * - ``tests/depth_sweep.sh``
     - the workload at ``REPLAY_DEPTH`` 16 and 48

Closed up to release 1.1
------------------------

- Release 1.1 (run 32, run record 19) at db6b617, tag ``v1.1``. One ``make
  signoff RELEASE=1`` of a clean checkout on an empty build folder took
  4 h 7 min 50 s. Both databases are byte for byte those of runs 28 and 31,
  both give SIGNOFF PASS with the lock and the record compared, and every
  script passed. ``make views`` of both release databases was built, and each
  LEF passed the scratch-top check.
- Release 1.0 (run 24, run record 17) at 36f2eb4. One ``make signoff
  RELEASE=1`` of a clean checkout on an empty build folder took 5 h 51 min.
- The hold buffers of release 1.0 are traced to their cause by class (run
  record 13). In release 1.1 the scan chains follow the clock tree and the hops
  within one leaf get a margin of their own. The ECO'd database of release 1.1
  carries 3,325 hold buffers instead of 9,046, and 59,780 cells instead of
  65,431 (runs 31 and 32, run records 18 and 19).
- Both 1.1 databases of the first tree order sign off (runs 25 and 26), with
  every interface's hold at or above 1.0's, 12.3 ps of hold inside the ECO'd
  block, and power below 1.0's.
- The clock arrival is traced to coupling on the clock tree's trunk, and the
  trunk nets are routed at double spacing. Both databases of release 1.1 sign
  off. The closed one (runs 28 and 32) has its mean ``clk`` arrival at 317.3,
  231.4 and 183.4 ps (release 1.0's closed database: 318.6, 232.4 and
  184.2 ps). The ECO'd one (runs 31 and 32) has it at 328.4, 239.3 and
  189.3 ps (1.0: 329.7, 240.2 and 190.0 ps), with 10.82 ps of hold inside the
  block, 3,325 hold buffers and 64.91 mW. signoff/pending was empty.
- The kit-update ECO routes without a named pin. A rule takes the wires off
  every kept net whose pin contact lies outside all of the pin's access points
  across a gcell boundary, the condition of DRT-1231. It took one net in run 26
  and none in run 31. On a rebuild of release 1.0's replaced database it takes
  the net of the pin on which 1.0's kit route stopped,
  ``u_regs.counter[0][164]$_SDFF_PP0_/SI``, and one more, and release 1.1's
  kit route then ended clean there with no DRT-1231 (runs 33 and 34, run
  record 20).
- The kit route stalled on the double-spaced trunk (run 29, 12 violations
  after about 2 h). The router does not keep the narrowing of a ruled net at its
  pins in the database, so a kept clock contact beside a rail reads as a
  violation in the ECO session (1,165 after the second pass, run 30). The route
  now routes the 365 ruled nets again from the start and ended clean in
  2 h 0 min (run 31).
- Every closed cell that the ECO neither replaced nor resized sits where it was
  (``tests/eco/check_moved.sh``), and the check fails on a copy with one cell
  moved by one site.
- The review findings RR-1 to RR-5 each have a covering run or test (design
  review).

At release 1.1 nothing was open, and signoff/pending was empty.

Weaknesses
----------

These weaknesses remained at release 1.1:

- The ECO's setup fix after routing starts from -29.9 ps in run 31 (-46.0 ps
  in run 26, -8.7 ps in release 1.0) and swaps 36 cells to faster flavours. Its
  eight failing endpoints are tag SRAM write-data inputs, whose paths carry the
  SRAM's hold buffers (174 ps on the worst) and the kit update's decomposed
  cells. A fix at that cause, in the closed flow's repair, is not made.
- The ECO routes the clock tree's 365 ruled nets again, so the ECO'd clock
  wiring is not the closed database's, and its ECO route took 1 h 45 min in
  the release run (2 h 0 min in run 31) against 1 h 18 min in run 26.
- Detailed routing of the closed flow took 1 h 43 min in the release run
  (2 h 1 min in run 28) with the double-spaced trunk, against 1 h 10 min
  without it (run 25).
- The rule against DRT-1231 takes a net whose contact the router itself made
  on a gcell boundary (one in run 26), and on the rebuild of release 1.0's
  replaced database a second net, which 1.0's clean kit routes did not take off
  (run 33), so it routes more nets than the hazard needs.
- The clock tree stage splits leaves by a rule that left one store buffer leaf
  of run 15 whole, read at 55 ps with global route parasitics in a separate
  trial. Sign-off reads 54.2 ps at worst in the ECO'd database, within the 60 ps
  limit.
- The block is one flat level, so there is no flat-timing script.
- The global-route database of a clean rebuild is not always byte for byte
  the same. In one CI clone it numbered the pin-access classes of one buffer
  master differently (two instances, same access points, run record 18), while
  the release run's was equal and its databases were equal to the end (run
  record 19). The cause of the variation is not known.
- Three mutants survive in the draw, within the bars, and no better test has
  been found for them. Survivor 7 sticks a guard of the miss send in
  ``tcu_resolve`` that the send condition already implies. Survivor 18 changes
  which armed entry of one bank drains first, and the ports see the same tags in
  either order. (This reasoning is wrong: the same mutant, survivor 19 of the
  patched RTL's draw, loses two stores' tags when both entries drain in one
  cycle, in a state that no test of the locked bench reaches. The patched
bench of release 1.2 reaches it and catches the mutant.) Survivor 103 reloads the APB payload in every ``pclk`` cycle,
  which the core side cannot see because it samples the payload within a few
  ``clk`` cycles of the request, long before the next ``pclk`` edge. These are
  reasoned, not proved.
- Global placement ends its routability passes short of their target (weighted
  congestion 1.06). Global routing then found no overflow.

RTL freeze
----------

The RTL is frozen at commit b546e9e (``REPLAY_DEPTH`` 37). Scan stitching, the
clock tree, routing and the full sign-off runs of the routed designs (runs 13
and 15) called for no RTL change, and gatesim, equiv, rtl, structure and
crossings passed. From then on an RTL change needs a reason from a report, a
review or a failing test, given in its commit.

The outline, pins and macros are frozen with it:

.. list-table::
   :header-rows: 1

   * - item
     - frozen value
   * - die
     - the L (0, 0), (207.36, 0), (207.36, 99.36), (99.36, 99.36), (99.36, 190.08),
       (0, 190.08) um
   * - core
     - the L (1.08, 1.08), (206.28, 1.08), (206.28, 98.28), (98.28, 98.28),
       (98.28, 189.00), (1.08, 189.00) um
   * - notch
     - x 99.36 to 207.36 um, y 99.36 to 190.08 um (108.00 x 90.72 um)
   * - pins
     - 774 signal pins in doc/pin_order.txt (west 243, south 251, notch south
       face 141, notch west face 139), placed by flow/pins.tcl
   * - rule banks (256x128)
     - bank 0 at (99.360, 12.960) MY, bank 1 at (136.080, 12.960) R0, bank 2
       at (152.820, 12.960) MY, bank 3 at (189.540, 12.960) R0
   * - tag banks (256x64)
     - bank 0 at (44.820, 146.880) MY, bank 1 at (81.540, 146.880) R0, bank 2
       at (44.820, 103.680) MY, bank 3 at (81.540, 103.680) R0
   * - supply pins
     - VDD and VSS straps on M9, 1.6 um wide at a 21.6 um pitch (flow/pdn.tcl)
