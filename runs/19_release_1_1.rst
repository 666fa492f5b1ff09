Release 1.1 run
===============

Release 1.1 is one ``make signoff RELEASE=1`` of a clean checkout on an empty
build folder. Run 32 is that run. The repository was cloned at commit db6b617
into a folder beside the project's own checkout, so that the sign-off command
found the lock, ``build`` was made a link to a new, empty folder, and the
command was started once, at 09:46:29 UTC, and left to finish. It built the
closed database from the RTL, signed it off on 4 jobs beside the kit-update
ECO, and then signed off the ECO'd database. Both sign-offs used the release
bars and were followed by the target scripts, the scan shift simulation and the
hold margins; the closed one also by the four-state run, the ECO'd one by the
own checks of the update. The call ended with exit 0 at 13:54:19 UTC, after
4 h 7 min 50 s.

Each result was compared byte for byte with the project's build folder, in
which run 28 built the closed database and run 31 took the kit update on it.
runs/signoff.csv holds the figures of those two databases.

Run 32: the closed flow
-----------------------

Each stage ran once, in order, on its pinned thread count (4 to placement, 12
from the clock tree). Wall times are read from the stage stamps; the router's
own time and peak memory are read from its last summary line.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - result against run 28
   * - synthesis
     - 1 min 37 s
     - ``1_2_yosys.v`` and ``1_synth.odb`` equal
   * - floorplan, macros, grid
     - 1 min 18 s
     - ``2_floorplan.odb`` and each of its steps equal
   * - placement, scan stitching
     - 4 min 23 s
     - ``3_5_place_dp.odb``, ``3_place.odb`` and ``scan_chains.txt`` equal
   * - clock tree, chains along the tree
     - 2 min 5 s
     - ``4_cts.odb`` and ``scan_chains_tree.txt`` equal
   * - global routing with the trunk's spacing rule
     - 3 min 40 s
     - ``5_1_grt.odb`` equal
   * - detailed routing
     - 1 h 42 min 43 s (router 1 h 40 min 32 s, peak 25,664 MB; run 28:
       1 h 59 min 13 s, 25,241 MB)
     - ``5_2_route_drt.odb`` equal; the same violation counts in every pass
       (24,779, 5,250, 4,078, 358, 102, 12, 3, 3, 0)
   * - setup ECO on the routed database
     - 1 min 21 s
     - the same 24 cells swapped in three rounds, -1.3 ps to +13.5 ps;
       ``5_2_route.odb`` and ``5_route.odb`` equal
   * - fill, final report, GDS
     - 2 min 26 s
     - ``6_final.odb``, ``6_final.v`` and ``6_final.def`` equal

The closed GDS was written 1 h 59 min 33 s after the start. The SPEF files
differ from run 28's only in their ``*DATE`` line. The GDS has the same
9,560,478 records, and read record by record only the library header and 195
structure headers differ, in their date fields. The SDC files written by the
stages hold the same lines as run 28's in another order (the derate lines of
the two SRAM masters); sorted line by line they are equal.

Global routing was byte for byte equal here. In the CI clone of run record 18,
``5_1_grt.odb`` differed from the project's in the pin-access class numbers of
one buffer master; this run did not repeat that difference, so the numbering is
taken to vary between runs of the same inputs. Its cause was not found.

Run 32: the ECO
---------------

The ECO started as soon as the closed GDS was written, on 14 threads, while the
closed sign-off ran beside it on 4 jobs:

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - result against run 31
   * - kit inputs, extraction of the closed database with the update's rules
     - 34 s
     - ``banned_cells.txt`` (246 masters), the scaled extraction rules, the
       replacement table and the scaled RC values equal
   * - replacement, repair, legalization
     - 1 min 30 s
     - the same counts (7,869 cells decomposed into 16,211, 3,759 swapped, 1
       hold buffer, 11,630 closed cells listed); ``5_eco_1_replace.odb`` and
       the change listing equal
   * - routing of the open nets
     - 1 h 49 min 55 s (router 1 h 45 min 29 s, peak 28,864 MB; run 31:
       2 h 0 min 18 s, 28,948 MB)
     - the stale-contact rule took no net, 365 ruled nets routed again, 26,103
       nets routed; the same violation counts (29,031, 2,612, 1,602, 406, 121,
       36, 3, 3, 0); ``5_2_route_drt.odb`` equal
   * - setup fix after routing
     - 1 min 22 s
     - the same 36 swaps in four rounds, -29.9 ps to +11.2 ps
   * - fill, final report, GDS
     - 2 min 37 s
     - ``6_final.odb``, ``6_final.v`` and ``6_final.def`` equal

The ECO took 1 h 55 min 58 s, and the ECO'd GDS was written 3 h 55 min 31 s
after the start. As in the closed flow, the SPEF files differ in their date
line only, the SDC files in line order only, and the GDS (9,919,947 records)
in the date fields of the library header and of 144 structure headers.

Both databases of release 1.1 are therefore byte for byte the ones that run 28
and run 31 signed off. The two detailed routes repeated their violation counts
pass for pass and took 19 and 15 min less than in runs 28 and 31. Run 28's
route shared the machine with another build for its first 22 min; what else
ran beside run 31's route is not recorded, so the cause of the shorter times
is not known.

Run 32: sign-off
----------------

The closed sign-off ran on 4 parallel checks beside the ECO, from 11:46:02 to
12:14:20 UTC (28 min 18 s with its scripts). The ECO'd sign-off ran after the
ECO on 12 parallel checks, from 13:42:00 to 13:54:19 UTC (12 min 19 s with its
scripts). The lock was found beside the clone and compared in both. The lines
of the log that give a result:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tcu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   targets: 4 passed, 0 failed
   SCAN SHIFT PASS: 9 chains, 6373 flops
   four_state: PASS
   hold_margins: PASS
   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tcu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   targets: 4 passed, 0 failed
   SCAN SHIFT PASS: 9 chains, 6373 flops
   check_banned: PASS
   check_frozen_grid: PASS 67611 lines equal
   check_moved: 47716 cells in place with their footprint, 7871 listed cells moved or resized
   check_moved: PASS
   hold_margins: PASS

Both reports carry ``release: true``. The record check compared their figures
with runs/signoff.csv (run 28's ``tcu`` rows, run 31's ``tcu_eco`` rows) and
passed. The 94 figures of the closed report and the 100 of the ECO'd one were
compared one by one with the reports of runs 28 and 31: each is equal but the
RTL simulation's wall time (4.7 s and 4.8 s). The lock check makes 29 checks on
``tcu`` and 30 on ``tcu_eco``, one more than runs 28 and 31, which ran in the
project's own checkout.

The hold margins, read by ``tests/hold_margins.py`` from the ECO'd sign-off's
timing, in ps:

.. code-block:: text

     mode   corner   setup         inside  request lanes  line-tag port    policy link            APB    scan inputs    scan enable
     func   FF       283.8          10.82          21.12          17.80          28.39          23.12          25.59              -
     shift  FF       695.3          10.82          21.12          17.80          28.39          23.12          25.59          29.00
     mean clock arrival at the port registers, SS: clk 328.4 ps, pclk 87.8 ps
     mean clock arrival at the port registers, TT: clk 239.3 ps, pclk 63.4 ps
     mean clock arrival at the port registers, FF: clk 189.3 ps, pclk 49.8 ps

After the call, ``flow/report_hold_buffers.tcl`` was run in the clone on each
database with its own sign-off's FF parasitics. It counts 3,325 hold buffers in
the ECO'd database (205 on scan hops, 1,682 on SRAM inputs, 91 between
registers, 1,342 on input ports, 5 on ``scan_en``) and 3,324 in the closed
one, as for runs 31 and 28. The worst hold is the SRAM input
``u_tag_banks.u_bank1.u_ram/addr_in[2]`` at +10.82 ps. Release 1.0's ECO'd
database carries 9,046.

Release 1.1 against release 1.0
-------------------------------

The ECO'd database is the one that the chip top places. The figures of the
issue's list, from this run's reports and scripts:

.. list-table::
   :header-rows: 1

   * - figure
     - bar
     - release 1.0 (run 24)
     - release 1.1 (run 32), ECO'd
     - release 1.1 (run 32), closed
   * - hold buffers (FF, sign-off parasitics)
     - at most 6,000
     - 9,046
     - 3,325
     - 3,324
   * - cells
     - at most 62,500
     - 65,431
     - 59,780
     - 51,428
   * - power at TT, workload
     - below 65.09 mW
     - 65.09 mW
     - 64.91 mW
     - 64.49 mW
   * - hold at FF by interface: lanes, line, policy, APB, scan
     - at least 1.0's ECO'd figure
     - 19.76, 16.81, 20.97, 21.92, 11.52 ps
     - 21.12, 17.80, 28.39, 23.12, 25.59 ps
     - 22.64, 18.61, 28.96, 23.29, 17.38 ps
   * - hold inside the block, both modes
     - at least 6 ps
     - 10.36 ps
     - 10.82 ps
     - 12.67 ps
   * - mean ``clk`` arrival at the port registers, SS / TT / FF
     - within 5 ps of 1.0's
     - 329.7 / 240.2 / 190.0 ps
     - 328.4 / 239.3 / 189.3 ps
     - 317.3 / 231.4 / 183.4 ps (1.0 closed: 318.6 / 232.4 / 184.2)
   * - mean ``pclk`` arrival, SS / TT / FF
     - within 5 ps of 1.0's
     - 87.4 / 63.1 / 49.6 ps
     - 87.8 / 63.4 / 49.8 ps
     - 85.3 / 61.8 / 48.8 ps
   * - setup at SS
     - slack at least 0
     - +10.1 ps
     - +11.2 ps
     - +13.5 ps
   * - detailed routing
     - reported
     - closed 2 h 16 min 43 s, ECO 1 h 34 min 42 s
     - ECO 1 h 45 min 29 s
     - 1 h 42 min 43 s
   * - release run, wall time
     - reported
     - 5 h 51 min
     - 4 h 7 min 50 s, both databases
     - (same run)

Release 1.1 is commit db6b617. From an empty build folder the one call took
4 h 7 min 50 s: 1 h 59 min 33 s to the closed GDS, 1 h 55 min 58 s for the ECO
with the closed sign-off beside it, and 12 min 19 s for the ECO'd sign-off and
its scripts. The estimate of run record 18 was about 5 h 20 min; release 1.0's
run took 5 h 51 min.

Views of the release
--------------------

``make views`` was then run in the clone. It wrote both sets in about 6 min on
4 threads, beside the hold-buffer reports, and the LEF of each passed the
scratch-top check (18 nets routed with 0 violations, 62 wire shapes in the
notch, both sets). The LEF, the netlist,
both SDC files and the Liberty views at SS, TT and FF of each set are byte for
byte equal to those built from runs 28 and 31; the GDS and SPEF copies are the
release's own, which differ in their dates as above.

Not checked
-----------

- Release 1.0's stopping pin under the stale-contact rule is not part of this
  run; it is shown on release 1.0's rebuilt database in runs 33 and 34 (run
  record 20).
- The ECO'd database's DRC markers, antennas and LVS were judged by the
  sign-off command only; no second tool was run on them.
