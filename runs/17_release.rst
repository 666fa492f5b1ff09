Release 1.0 runs
================

Release 1.0 is one ``make signoff RELEASE=1`` of a clean checkout on an empty
build folder. Run 24 is that run. The repository was cloned at commit 36f2eb4
into a folder beside the project's own checkout, ``build`` was made a link to a
new, empty folder, and the command was started once and left to finish. It
builds the closed database from the RTL, takes the kit update on it by ECO, and
then signs both off with the release bars, runs the target scripts and scan
shift simulation on both, the four-state run, and the own checks of the update.
Run 23, the first attempt, needed two calls and is kept at the end.

Run 24: the flow
----------------

Each stage ran once, in order, on its pinned thread count (4 to placement, 12
from the clock tree, 14 in the ECO). Wall times are read from the stage stamps.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - result against the signed-off databases
   * - synthesis
     - 3 min 50 s
     - ``1_2_yosys.v`` and ``1_synth.odb`` byte for byte equal to those of
       runs 15 to 18
   * - floorplan, macros, grid
     - 2 min 45 s
     - ``2_floorplan.odb`` and each of its steps equal
   * - placement, scan stitching
     - 9 min 29 s
     - ``3_5_place_dp.odb`` and ``3_place.odb`` equal
   * - clock tree
     - 7 min 2 s
     - ``4_cts.odb`` equal
   * - global routing
     - 10 min 6 s
     - ``5_1_grt.odb`` equal
   * - detailed routing
     - 2 h 16 min 43 s
     - ``5_2_route_drt.odb`` and ``5_route.odb`` equal
   * - setup ECO on the routed database
     - 3 min 34 s
     - read through the final database below
   * - fill, final report, GDS
     - 7 min 28 s
     - ``6_1_fill.odb``, ``6_final.odb``, ``6_final.v`` and ``6_final.def``
       equal. The GDS has
       the same 9,555,232 records, and only the date fields of the library
       header and of the 192 structure headers differ (``6_final.gds``, read
       record by record)

The closed database reached its GDS 3 hours 1 minute after the start, 9
minutes sooner than in run 23, with CI running beside it for the first 19
minutes.

Run 24: the ECO
---------------

The ECO followed at once, on 14 threads:

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - result against run 22
   * - kit inputs, extraction of the closed database with the update's rules
     - 1 min 53 s
     - the same 246 banned masters and scaled rules
   * - replacement, repair, legalization
     - 5 min 27 s
     - ``5_eco_1_replace.odb`` equal
   * - routing of the open nets
     - 1 h 34 min 42 s
     - ``5_2_route_drt.odb`` and ``5_route.odb`` equal
   * - setup fix after routing
     - 4 min 7 s
     - the same 9 swaps, -8.7 ps to +10.1 ps
   * - fill, final report, GDS
     - 6 min 14 s
     - ``6_final.odb``, ``6_final.v`` and ``6_final.def`` equal to run 22's.
       The GDS has the same 9,934,906 records, and only the date fields of the
       library header and of 140 structure headers differ

The ECO took 1 hour 52 minutes, and both databases of the release are byte for
byte the ones that runs 18 and 22 signed off. The ECO'd GDS was written 4 hours
53 minutes after the start.

Run 24: sign-off
----------------

The sign-offs ran at once after the ECO, each with 12 parallel checks, and the
lock was found beside the clone and compared:

.. code-block:: text

   SIGNOFF PASS tcu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   targets: 4 passed, 0 failed
   SCAN SHIFT PASS: 9 chains, 6373 flops
   four_state: PASS
   SIGNOFF PASS tcu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   targets: 4 passed, 0 failed
   SCAN SHIFT PASS: 9 chains, 6373 flops
   check_banned: PASS
   check_frozen_grid: PASS 67611 lines equal
   make signoff rc=0

Both reports carry ``release: true``. The record check compared every figure
with runs/signoff.csv (run 18's ``tcu`` rows and run 22's ``tcu_eco`` rows) and
passed. Of the 94 figures of the closed report and the 100 of the ECO'd one,
each equals run 18's or run 22's, except the RTL simulation's wall time
(11.2 s and 12.1 s). The lock check passed in both (0 of 1 locked files
missing or changed), which makes 29 checks on ``tcu`` and 30 on ``tcu_eco``,
one more than in run 23.

Release 1.0 is commit 36f2eb4. From an empty build folder the one call took
5 h 51 min in all: 3 h 1 min to the closed GDS, 1 h 52 min for the ECO and
57 min for the sign-offs and scripts.

Run 23: the first attempt
-------------------------

Run 23 was the first attempt, on a clone of commit e1a2179 outside the
project's parent folder, with ``build`` a link to a new, empty folder. Its
flow and ECO built the same databases as run 24, but its sign-off took two
calls.

Each stage ran once, in order, on its pinned thread count (4 to placement, 12
from the clock tree, 14 in the ECO):

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - result against the signed-off databases
   * - synthesis
     - 3 min 50 s
     - netlist ``1_2_yosys.v`` byte for byte equal to the one of runs 15 to 18
   * - floorplan, macros, grid
     - 2 min 36 s
     - ``2_floorplan.odb`` equal
   * - placement, scan stitching
     - 10 min 30 s
     - ``3_5_place_dp.odb``, ``3_place.odb`` and the scan chain list equal
   * - clock tree
     - 10 min 11 s
     - ``4_cts.odb`` equal
   * - global routing
     - 12 min 54 s
     - ``5_1_grt.odb`` equal
   * - detailed routing
     - 2 h 21 min 41 s
     - ``5_2_route_drt.odb`` equal; the same violation counts in every pass
       (19,765, 3,245, 2,720, 80, 14, 14, 0)
   * - setup ECO, fill, final report, GDS
     - 7 min 40 s
     - the same 8 cells swapped (-10.4 ps); ``6_final.odb``, ``6_final.v`` and
       ``6_final.def`` equal. The GDS has the same size and differs in 1,158
       bytes, all inside the creation and modification dates of the library
       and structure headers (a record-by-record read)

The closed database reached its GDS 3 hours 10 minutes after the start. It is
the database that run 18 signed off, so the rebuild repeats it exactly.

Run 23: the ECO
---------------

The ECO followed at once, on 14 threads:

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - result against run 22
   * - kit inputs, extraction of the closed database with the update's rules
     - 56 s
     - the same 246 banned masters and scaled rules
   * - replacement, repair, legalization
     - 3 min 2 s
     - the same counts (7,869 decomposed into 16,208, 3,756 swapped, 13
       buffers, 4 hold buffers, 16,226 cells changed); ``5_eco_1_replace.odb``
       equal
   * - routing of the 26,071 open nets
     - 1 h 30 min 29 s
     - the same violation counts (23,031, 1,904, 1,210, 54, 1, 1, 0), no
       antenna violation; ``5_2_route_drt.odb`` equal to run 21's
   * - setup fix after routing
     - 3 min 10 s
     - the same 9 swaps, -8.7 ps to +10.1 ps
   * - fill, final report, GDS
     - 5 min 17 s
     - ``6_final.odb``, ``6_final.v`` and ``6_final.def`` equal to run 22's;
       the GDS differs in 846 bytes, all inside header dates

Both databases of the release are therefore byte for byte the ones that runs 18
and 22 signed off, and the ECO took 1 hour 43 minutes. Run 21's route of the
same nets took 2 hours 3 minutes while other jobs shared the machine.

Run 23: sign-off in two calls
-----------------------------

The first sign-off stopped at once:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

At e1a2179 ``make signoff`` passed ``--record`` with ``--release``, and the
command writes the record only in a run of its own. Commit be97fdc passes
``--release`` alone in a release run. The run was stopped during the closed
database's scan shift simulation, the clone was moved to be97fdc with ``git
pull``, and ``make signoff RELEASE=1`` was started again on the same build
folder. That commit changes the Makefile's sign-off flags, a comment and the
README only, and every stage stamp of both flows read unchanged (17 stages), so
no stage ran again and the databases are the ones built above from e1a2179.
The second call took 46 min 18 s and ended with exit 0:

.. code-block:: text

   SIGNOFF PASS tcu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   targets: 4 passed, 0 failed
   SCAN SHIFT PASS: 9 chains, 6373 flops
   four_state: PASS
   SIGNOFF PASS tcu_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   targets: 4 passed, 0 failed
   SCAN SHIFT PASS: 9 chains, 6373 flops
   check_banned: PASS
   check_frozen_grid: PASS 67611 lines equal
   make signoff rc=0

Both reports carry ``release: true``. The record check compared every figure
with runs/signoff.csv (run 18's ``tcu`` rows and run 22's ``tcu_eco`` rows) and
passed. Of the 94 figures of the closed report and the 100 of the ECO'd one,
each equals run 18's or run 22's, except the RTL simulation's wall time. The
sign-offs took 17 min and 20 min on 12 parallel checks, on an otherwise idle
machine.

The clone lay outside the project's parent folder, so the command found no
lock to compare (lock N/A in both reports). ``signoff lock`` in the project
read ``LOCK PASS`` the same day, and the clone's ``signoff/tcu.limits.toml`` is
byte for byte the project's.

Run 23 named commit be97fdc as release 1.0. From an empty build folder it took
5 h 42 min in all: 3 h 10 min to the closed GDS, 1 h 43 min for the ECO and
46 min for the sign-offs and scripts, with a 3-minute stop between the two
calls.
Run 24 repeats it in one uncut call and is the release record.
