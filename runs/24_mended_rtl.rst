Layout with the mended RTL
==========================

Run 43 laid the block out again from the RTL that mends two faults of release
1.1 (design review, Defects of release 1.1), with ``make signoff`` on an empty
build folder. The repository was cloned at 95bb49e into a folder beside the
project's checkout and ``build`` was linked to a new, empty folder under
/var/cache. The run started at 23:27:08 UTC.

Before the closed database's sign-off began, the clone was moved forward to
b911a9a, which adds the bench's added checks (tb/added_checks.patch) and names
the patched copy in signoff/tcu.toml and signoff/tcu_eco.toml. Between the two
commits no file that a stage hash reads changed (rtl/, constraints/,
flow/config.mk, the flow and ECO scripts), and the stamps of the closed stages
read "unchanged" when the sign-off and the ECO started, so the databases are
those of 95bb49e and the sign-offs run the checks of b911a9a.

RTL mends
---------

The response registers of ``tcu_regs`` (``read_data`` and ``error``) lose their
reset, and their clock gate is enabled by ``serve`` alone. ``tcu_rule_cache``
counts the fills held when the last FLUSH write takes effect (``flush_write``,
now a port of ``tcu_regs``), less those taken since, and loads that count into
``pending_fills`` when it takes the request. The shift mode's constraints keep
their hold exceptions between ``clk`` and ``pclk``, now on the reason that
capture pulses the two clocks in separate tester cycles.

The added checks, on 4 jobs with ``--only bench`` in scratch copies:

.. list-table::
   :header-rows: 1

   * - RTL
     - test=core_reset
     - test=rules
   * - 5dc2422, before the mends
     - fails: unmapped read with ``rst_n`` 25 ns after its setup completes with
       pslverr 0, data 0; STATUS write without pslverr; CTRL read returns 0
     - fails: the handler holds 2 fill credits in the second clear, and the
       fill received after the last request misses
   * - 95bb49e
     - passes; CTRL reads fail up to 24 ns and return 3 from 25 ns
     - passes; FLUSH reads 0 549 cycles after the first request in all six
       trials

A copy with a register that queues a second request behind a waiting one (three
clears for three writes) fails test=rules with "the requests made during one
clear were not carried out as one clear" (801 cycles). The locked bench alone
passes 16 of 16 on 95bb49e. On the synthesized netlist of run 43 every run of
the patched bench passes from three random starts and all ones (gatesim, synth
items only; the final netlist did not yet exist).

Closed flow
-----------

Stage times from the stamps and the tools' own lines:

.. list-table::
   :header-rows: 1

   * - stage
     - ended (UTC)
     - result
   * - synthesis
     - 23:30:45
     - 2 min 53 s for Yosys
   * - floorplan, macros, grid
     - 23:32:50
     -
   * - placement, scan stitching
     - 23:40:33
     -
   * - clock tree
     - 23:44:33
     -
   * - global route
     - 23:52:16
     - no overflow on any layer, 564,683 um
   * - detailed route
     - 03:42:39
     - 3 h 50 min 13 s, peak 26.1 GB; clean after the eighth pass
   * - setup ECO, fill, final
     - 03:51
     - worst setup +15.2 ps, worst hold +6.7 ps before final

Violations after each pass of the detailed route, against release 1.1's closed
route (runs 32 and 38):

.. list-table::
   :header-rows: 1

   * - pass
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - run 43
     - 24,142
     - 4,790
     - 3,772
     - 130
     - 8
     - 1
     - 1
     - 0
     -
   * - release 1.1
     - 24,779
     - 5,250
     - 4,078
     - 358
     - 102
     - 12
     - 3
     - 3
     - 0
   * - run 43, minutes
     - 41.6
     - 63.8
     - 51.7
     - 36.6
     - 14.5
     - 4.2
     - 2.5
     - 10.8
     -

The route ended one pass earlier than 1.1's with fewer violations in every
pass, but took 3 h 45 min 51 s in the router against 1 h 48 min 39 s in run 38,
on the same 12 threads (1,064% of one core over the stage). The cause of the
longer passes was not found. The last violation from the sixth to the
seventh pass was a metal spacing between the replay queue's ruled clock net
``clknet_2_3_0_u_replay_queue.g_entry[7].u_gate.gated_clk`` and VDD on M4 at
(71.72, 59.14) um, in the ruled clock cluster where run 41's route also left
its last violations (run record 23).

``make pin-order`` on the closed database wrote doc/pin_order.txt unchanged
(774 pins), so the pins and their order are release 1.1's.

Closed sign-off
---------------

The closed database's sign-off ran on 4 jobs beside the kit-update ECO, with the
bench's added checks (16 runs on RTL, 24 netlist items in gatesim):

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 708 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
   PASS  gatesim      24 of 24 items passed, 2497 s
   PASS  drc          3 of 3 items passed, 3650 s
   PASS  mutants      2 of 2 items passed, 3815 s
   figures: synth_cells=47770 power_mw=64.45 setup_slack_ns=0.01522 hold_slack_ns=0.006692
   SIGNOFF FAIL tcu (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ``scan_en`` port net drives a hold buffer (``hold11755``) and the scan
enables of three APB address flops (``u_apb_regs.address[0]``, ``[1]`` and
``[4]``). At placement the port drives all 6,426 scan enables, and the net has
its final form from the clock stage on (``4_1_cts.odb``), so the hold repair of
flow/cts_post.tcl left the three pins on the port when it put the buffer in. In
release 1.1 the same check passed. The item stands in signoff/pending. The fix
planned is a scripted stage on the routed database that puts one buffer between
the port and its loads and routes the changed nets, so that the route need not
be run again.

Figures read by ``tests/hold_margins.py`` and ``tests/targets.sh`` from the
sign-off's timing, run by hand in the project's checkout on the same build
folder while the recipe went on:

.. list-table::
   :header-rows: 1

   * - figure
     - run 43, closed
     - release 1.1, closed (run 32)
   * - worst setup slack, SS, both modes
     - +15.2 ps
     - +13.5 ps
   * - worst hold slack, FF, both modes
     - +6.7 ps (inside the block)
     - +12.7 ps
   * - hold at FF, functional mode: lanes, line, policy, APB, scan
     - 21.79, 16.37, 26.12, 23.46, 29.59 ps
     - 22.64, 18.61, 28.96, 23.29, 17.38 ps
   * - mean ``clk`` arrival at port registers, SS / TT / FF
     - 303.7 / 221.8 / 176.5 ps
     - 317.3 / 231.4 / 183.4 ps
   * - mean ``pclk`` arrival at port registers, SS / TT / FF
     - 86.9 / 62.8 / 49.6 ps
     - 85.3 / 61.8 / 48.8 ps
   * - power, workload at TT
     - 64.45 mW
     - 64.49 mW
   * - cells at synthesis, placed standard cells
     - 47,770, 50,569
     - 48,035
   * - SLVT share, utilization placed and routed
     - 9.42%, 51.41% and 53.69%
     - 9.28%, 51.51% and 53.93%
   * - static drop, VDD
     - 2.23%
     - 2.23%

The mean ``clk`` arrival is 13.6 ps (SS) and 6.9 ps (FF) earlier than 1.1's
closed database. In release 1.1 the ECO added about 11 ps of arrival to the
closed one (runs 28 and 31), so run 43's ECO'd database can be expected to miss
an arrival floor of release 1.0's or 1.1's (329.7 and 328.4 ps at SS, within
5 ps). That has not been measured.

Run 43's kit-update ECO
-----------------------

The ECO started at 03:51 UTC and its route at about 04:00, on its 14 threads.
The route was in its second pass at 05:02 when the session ended and stopped
it, so no ECO'd database of run 43 was written.

Input buffers on the routed design (run 44)
-------------------------------------------

Run 44 is ``make signoff`` at 3c038ff on run 43's build folder. The commit adds
a stage after the setup ECO (``make ports``, flow/port_buffers.tcl), which
puts one ``BUFx2_ASAP7_75t_R`` between each signal input that meets logic
directly and all of that input's loads, legalizes it alone, routes the changed
nets and fails unless every signal input then drives one buffer. The setup ECO
now writes ``5_2_route_setup.odb``, which the stage reads. The stamps of every
stage up to the setup ECO read "unchanged", so the databases before the new
stage are run 43's.

Before the insertion the stage listed one port, ``scan_en``, the item that
failed run 43's sign-off. It put ``port_buffer_scan_en13147`` at (9.450,
1.080) um, beside ``hold11755``, and no other cell moved. A first trial that
routed only the two changed nets was stopped in the router's first pass with 719
violations at 50%: each ruled clock net read back from the database is checked
at its rule's spacing where the router had tapered it (run record 18), as in the
kit update's route. The stage therefore routes through the kit update's steps,
now shared in flow/reroute.tcl: it took the wires off 8 nets with a stale pin
contact and 327 nets with a non-default rule, and routed 337 nets around the
rest.

.. list-table::
   :header-rows: 1

   * - pass
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - violations
     - 3,832
     - 644
     - 424
     - 33
     - 1
     - 0
   * - minutes
     - 44.3
     - 60.7
     - 22.7
     - 20.1
     - 16.8
     - 9.7

The router took 2 h 54 min 17 s (peak 27.6 GB, 12 threads) and the stage
3 h 4 min 29 s, from 06:06:29 to 09:10:58 UTC. The violations after the first
pass were metal spacings between the replay queue's ruled clock nets and signal
nets on M3 and M6. Fill and the final report ended at 09:16:29.

The closed sign-off then ran on 4 jobs beside the kit-update ECO. Its first
groups gave:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 356 s
           fail pending/port_buffers: nothing fails under the pending row tcu:electrical:port_buffers: remove the row
   FAIL  slack        32 of 36 items passed, 363 s
           fail hold/func/FF: -0.03389 ns (at least 0), u_replay_queue.write_request_q[0][0]$_DFF_P_/QN to u_replay_queue.g_entry[8].entry[0]$_DFF_P_/D; 20 of 13643 endpoints miss, by 0.1161 ns in all

The same path missed hold at TT by 17.6 ps, and the shift mode gave the same
misses. The port buffer item passed. On the capture side of the worst path,
``clkbuf_leaf_3_clk`` arrives 65.3 ps after its driver and the replay queue's
gated clock adds 60.2 ps more on one trunk net. The trunk net that feeds
``clkbuf_leaf_3_clk`` (``clknet_1_0__leaf_clk``) had 143.59 um of wire in the
closed route (M4 48.00, M5 53.14, M6 41.14 um) and 187.93 um after the stage
(M4 22.61, M5 55.60, M6 71.62, M7 37.07 um): routed again around the existing
wires, the trunks took detours. In release 1.1 the kit update's route, which
routes the same nets again, moved the mean ``clk`` arrival at the port registers
by 11.1 ps at SS (runs 28 and 31), which fits the same cause. The sign-off and
the ECO were stopped at 09:35 UTC, with gatesim, drc, mutants and the ECO's
route not ended.

Ruled nets kept (run 45)
------------------------

Every non-default rule of the tree (``TCU_CLOCK_TRUNK`` and the clock stage's
``CTS_NDR_*``) keeps the default width on every layer and doubles the spacing,
so a ruled net's wire is legal under the default rule. At d5f1352,
flow/reroute.tcl lifted the rules of the routed ruled nets while the router ran,
to give them back after it and list each ruled net whose wire the router
changed, and the kit update's route took the same procedure. Run 45 is ``make
final`` at d5f1352 on the same build folder, which runs the input buffer stage
again from the setup ECO's database. It lifted the rules of 327 nets, took the
wires off the same 8 nets with a stale pin contact, and routed 10 nets. The
router began its first pass at 09:40 UTC and had 727 violations at 30% of it,
about as many as the first trial, which had routed the two changed nets alone
and kept the rules (719 at 50%). The ruled nets' tapers are therefore not the
main source of the first pass's violations.

The router's own check on the setup ECO's database, which the closed route left
clean and the sign-off's DRC passed in run 43, finds violations where nothing has
been changed. ``drt::check_drc`` over the replay queue from (15, 40) to (45,
80) um of ``5_2_route_setup.odb``, on 2 threads:

.. code-block:: text

   47 Lef58EolKeepOut
   12 Corner Spacing
   12 Metal Spacing (most between shapes of one net)
    6 Lef58SpacingEndOfLine
    4 Min Width

That box holds 3% of the core, so a route that reads the routed design back
starts from a few thousand violations that are the router's reading of its own
wires. This fits the 3,832 violations after run 44's first pass and the long
passes of every kit-update route. What the read loses was not found.

Run 45's first pass ended at 10:19 UTC with 1,781 violations after 38.9 min,
and its second at 11:00 with 1,765 after 40.5 min. Of those 1,765, 1,763 are
metal spacings on a clock net, on M1 (897) and M2 (866); 1,076 are against VDD
or VSS and 487 are between shapes of one net. The router still checks the kept
wires at the rule's spacing with the net's rule lifted, so the run could not
converge and was stopped at 11:01 UTC. flow/reroute.tcl takes the ruled nets'
wires off again, as at 3c038ff, so that the kit update's route is the one that
converged in release 1.1, and run 45 left no database.

The input buffer fault comes from the clock stage's hold repair, and every
route on the routed design costs hours and moves the clock trunks, so the fix
is made at the source (e06aa83): flow/cts_post.tcl ends by putting one buffer at
each input that its hold repair left meeting logic, with the procedures of
flow/input_buffers.tcl, which the routed-design stage shares. That stage writes
a design that needs no buffer unchanged, without a route.

Clock stage with the input buffers (run 46)
-------------------------------------------

``make cts`` at the content of e06aa83, on the same build folder, ended at
11:06:34 UTC. The clock stage listed ``scan_en`` alone, put
``port_buffer_scan_en13032`` between it and its four loads, and ended with a
worst hold slack of +14.42 ps and worst setup slack of +18.26 ps by its own
estimate. Run 46 is ``make signoff`` at e06aa83 on that build, started at 11:09
UTC; its stamps read "unchanged" up to the clock stage and the global route
began. Run 46 and run 47, which routed that design and signed it off, are in
run record 25.

Not run or not checked
----------------------

- In run 43 the recipe's scripts after the closed sign-off passed: ``targets: 4
  passed, 0 failed``, ``scan_shift: 9 passed, 0 failed`` (784 to 785 flops on
  each ``clk`` chain and 96 on the ``pclk`` chain, 6,375 in all, two more than
  1.1 for the new fill count), ``four_state: PASS`` and ``hold_margins: PASS``,
  which for the closed database applies no floor. ``make signoff-closed``
  therefore ended with an error on the sign-off's verdict alone. Run 44's
  sign-off was stopped before those scripts ran.
- CI (``.ci/run`` in a clean clone with an empty HOME) passed at 3c038ff in
  1,389 s, beside run 44's route: lock not applicable outside the project's
  checkout, design 14, bench 16, coverage 3, mutants 2 (survivors 7, 18 and
  103, as before), four-state PASS on both RTL copies, and the capture copy's
  design and bench. CI passed again at d608204 in 1,306 s, beside run 46's
  route, with the same results.
- The cause of the longer route passes, and what the router's read of a routed
  database loses, were not found.
- The kit-update ECO has not been run to its end on a database with the input
  buffers, so the hold floors of release 1.1 have not been measured on the
  mended RTL.
