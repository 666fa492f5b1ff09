Sign-off of the closed database as a hand-off
=============================================

Run 18 is ``make signoff-closed`` on run 17's database, the routing of run 15
with its setup ECO, unchanged. It was run with the locked limits that carry the
frozen outline as a goal and with ``scan_en`` timed in the shift mode (run record
14). The make target runs the sign-off command with ``--record``, then
``tests/targets.sh``, ``tests/scan_shift.sh`` and ``tests/four_state.sh`` in
series. The command ran with ``-j 4`` beside the ECO's detailed routing, and took
71 minutes.

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   figures: ... die_area_um2=39415 ... power_mw=64.656 period_ns=1.111 setup_slack_ns=0.023251 hold_slack_ns=0.005037 timed_endpoints=34338 exceptions=13 ...
   SIGNOFF PASS tcu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   targets: 4 passed, 0 failed
   scan_shift: 9 passed, 0 failed
   four_state: PASS

The outline goal reads 39,414.99 um2 against its bound of 39,415 um2. The record
in runs/signoff.csv changed in two figures, both from the shift mode's new
checks: 34,338 timed endpoints (27,914 before) and 13 exceptions (14 before).

Figures
-------

Every figure below is from run 18 on commit a9ca1ee's constraints and the
database that runs 15 and 17 built.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - setup and hold slack
     - +0.023 ns at SS, +0.005 ns at FF, both in ``func``
     - sign-off
   * - scan-enable endpoints in ``shift``
     - setup +3.957 ns at SS, hold +0.024 ns at FF
     - sign-off endpoint table
   * - clock
     - skew 59.2 ps, port skew 33.5 ps, worst clock-pin slew 49.8 ps
     - sign-off
   * - register clock arrival at SS
     - 304.1 to 367.3 ps, mean 341.3 ps (6,277 sinks)
     - ``tests/targets.sh``
   * - register clock arrival at FF
     - 176.3 to 221.8 ps, mean 196.8 ps
     - ``tests/targets.sh``
   * - utilization over the L
     - 51.51% placed, 55.35% routed
     - ``tests/targets.sh``
   * - SLVT share
     - 8.33% of 57,075 cells (4,752 SLVT)
     - ``tests/targets.sh``
   * - static IR drop
     - 2.23% (15.6 mV) on VDD
     - sign-off
   * - power, workload at TT
     - 64.66 mW
     - sign-off
   * - DRC
     - 0 markers, 34,765 stock markers
     - sign-off
   * - scan chains
     - 9 of 9 shift, 6,373 flops
     - ``tests/scan_shift.sh``
   * - coverage, mutants
     - 99.8% lines, 99.4% branches; 93.3% of mutants, 95.0% in control
     - sign-off

The clock arrival that the targets script reports is measured at every sink.
Sign-off's mean arrival at the port registers is 318.6 ps at SS and 184.2 ps at
FF.

Views
-----

``make views`` then rebuilt every view from this database, in place of the
views of run 15's unpatched database. The abstract passed its check in the
scratch top:

.. code-block:: text

   abstract_check: 18 nets routed with 0 violations, 62 wire shapes in the notch
   abstract_check: passed with /work/main/build/views/tcu.lef
   timing_model: wrote /work/main/build/views/tcu_SS.lib with 774 pins, 454 setup checks and 312 clock-to-output arcs

Not run
-------

The database was not rebuilt for this run, so the record check of the command
did not compare a rebuild with run 17. Rebuilding it takes about five hours and
belongs to the release run.
