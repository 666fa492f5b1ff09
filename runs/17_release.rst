Release 1.0 run
===============

Release 1.0 is one ``make signoff RELEASE=1`` of a clean checkout on an empty
build folder. Run 23 is that run: a clone of the repository at commit e1a2179
in a folder of its own, with ``build`` a link to a new, empty folder. It builds the closed database from the RTL, takes the
kit update on it by ECO, and then signs both off with the release bars, runs the
target scripts and scan shift simulation on both, the four-state run, and the
own checks of the update.

The flow
--------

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

The ECO
-------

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

Sign-off
--------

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

Release 1.0 is commit be97fdc. From an empty build folder the run took
5 h 42 min in all: 3 h 10 min to the closed GDS, 1 h 43 min for the ECO and
46 min for the sign-offs and scripts, with a 3-minute stop between the two
calls.
