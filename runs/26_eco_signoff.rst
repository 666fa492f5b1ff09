Kit-update ECO of the mended RTL
================================

Run 48 takes the kit-update ECO (flow/eco.mk) on run 47's closed database to its
end and signs the result off. It ran ``make eco-final`` and then ``make
signoff-eco`` in the clone of runs 43 to 47, pulled to e1b51fe, which differs
from 94119fc only in documents and run records. The stamps of every stage
through the ECO's replacement read "unchanged", so the route began from the
replacement that run 47 had written before it was stopped.

Replacement
-----------

From the ECO's replacement log (written in run 47, 16:26 to 16:29 UTC):

.. code-block:: text

   kit_replace: closed design with the raised capacitance
   worst slack max -25.7
   kit_replace: 7770 cells decomposed into 15978, 3865 swapped
   kit_replace: 0 hold buffers added by repair
   kit_replace: after repair and legalization
   worst slack max 16.5
   worst slack min 9.6
   kit_replace: 16010 cells new or changed, wires taken off 17041 nets

Release 1.1's ECO (run 31) decomposed 7,869 cells into 16,211 and swapped 3,759.

Route
-----

The kit route started at 18:27 UTC on 2026-12-25 on 14 threads. The stale-contact
rule took 4 nets (4 contacts cut from every access point of their pin), and the
route took the wires off those and the 327 nets with a non-default rule, then
routed 25,610 nets. It ended clean after eight passes:

.. code-block:: text

   28260 / 2546 / 1509 / 188 / 17 / 14 / 14 / 0 violations
   [INFO DRT-0267] cpu time = 50:30:40, elapsed time = 04:38:19, memory = 23894.63 (MB), peak = 28894.27 (MB)

The report after pass 5 lists 14 violations: 12 metal and cut spacing
violations on M2 to V4 on ``clknet_leaf_0_clk`` and ``clknet_leaf_3_clk`` near
(47, 57) um, one on a replay queue gated clock net against VDD on M6, and one on
a signal net against VDD on M3. Pass 6 left 14, and the stubborn-tile pass
ended with none. Release 1.1's ECO route took 1 h 45 min 29 s; the cause of the
longer route was not looked for.

Setup fix
---------

The fix stage read the routed ECO's own extraction and swapped 81 cells in ten
rounds, from -29.5 ps to a worst setup slack of +10.4 ps by its own estimate
(hold +7.0 ps). Fill, final report and GDS ended at 23:22 UTC.

Sign-off
--------

``make signoff-eco`` at e1b51fe on 12 jobs:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 348 s
   PASS  slack        36 of 36 items passed, 245 s
   PASS  drc          3 of 3 items passed, 1121 s
   figures: bench_checks_per_cycle=3 bench_latency_cycles=6 synth_cells=47770 die_area_um2=39415 core_area_um2=38561 cell_area_um2=7497.4 wire_length_um=4.7471e+05 power_mw=64.844 period_ns=1.111 setup_slack_ns=0.010354 hold_slack_ns=0.007012 timed_endpoints=34348 exceptions=13 excepted_endpoints=1080 max_delays_ns=1.111 moved_unchanged_cells=-3918
   SIGNOFF PASS tcu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The figures were written to runs/signoff.csv and not compared with the earlier
row, since the record check needs the project's own checkout. The recipe's
scripts then gave:

.. code-block:: text

   targets: 4 passed, 0 failed
   scan_shift: 9 passed, 0 failed
   check_banned: PASS
   check_frozen_grid: PASS 67611 lines equal
   check_moved: 46965 cells in place with their footprint, 7772 listed cells moved or resized
   check_moved: PASS
   hold_margins: line-tag port hold 15.23 ps at FF is below 17.80 ps
   hold_margins: policy link hold 26.52 ps at FF is below 28.39 ps
   hold_margins: clk arrives 316.0 ps at SS, -12.4 ps from 328.4 ps
   hold_margins: clk arrives 230.3 ps at TT, -9.0 ps from 239.3 ps
   hold_margins: clk arrives 183.3 ps at FF, -6.0 ps from 189.3 ps
   hold_margins: FAIL 5 margins missed

``hold_margins`` holds the ECO'd database to release 1.1's figures (design
review, RR-10). The request lanes (22.26 ps), APB (23.64 ps), scan inputs
(25.92 ps), the inside of the block (7.01 ps) and the ``pclk`` arrival (within
1.9 ps) meet them. The five misses are listed in signoff/pending.

Diagnosis of the misses. The mended RTL was laid out again from synthesis, so
its clock tree and its input paths are new builds; no stage of the flow aims at a
given insertion delay or at a given interface slack. The closed database already
stood below 1.1's figures (run record 25), and the ECO moved the ``clk`` arrival
up by 11.7 ps at SS and 6.5 ps at FF (release 1.1's ECO: 11.1 and 5.9 ps). In the top's terms an
earlier capture clock gives an input more hold: with the arrival 6.0 ps earlier
at FF, the line-tag port's 15.23 ps counted from the mean arrival would be about
21 ps counted from release 1.1's arrival. That sum was not measured by a run,
and the earlier arrival costs the inputs setup and the outputs hold at the top,
so the top has to be timed again with this database's views.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 48, ECO'd
     - run 47, closed
     - run 32, ECO'd 1.1
   * - worst setup slack, SS
     - +10.4 ps
     - +14.5 ps
     - +11.2 ps
   * - worst hold slack, FF
     - +7.0 ps
     - +7.6 ps
     - +10.8 ps
   * - hold at FF: lanes, line, policy, APB, scan
     - 22.26, 15.23, 26.52, 23.64, 25.92 ps
     - 21.93, 16.05, 25.90, 23.68, 28.82 ps
     - 21.12, 17.80, 28.39, 23.12, 25.59 ps
   * - hold at FF, shift mode, ``scan_en``
     - 37.02 ps
     - 36.07 ps
     - not recorded
   * - mean ``clk`` arrival, SS / TT / FF
     - 316.0 / 230.3 / 183.3 ps
     - 304.3 / 222.3 / 176.8 ps
     - 328.4 / 239.3 / 189.3 ps
   * - mean ``pclk`` arrival, SS / TT / FF
     - 89.7 / 64.7 / 51.0 ps
     - 86.9 / 63.0 / 49.7 ps
     - 87.8 / 63.4 / 49.8 ps
   * - power, workload at TT
     - 64.84 mW
     - 64.45 mW
     - 64.91 mW
   * - static drop, VDD
     - 2.23%
     - 2.23%
     - 2.23%
   * - clock skew, port skew, clock-pin slew
     - 43.7 ps, 25.2 ps, 56.7 ps
     - 46.4 ps, 28.0 ps, 55.6 ps
     - not recorded here
   * - standard cells in the final database
     - 58,808
     - 50,570
     - 59,780
   * - SLVT share, routed utilization
     - 2.05%, 55.36%
     - 9.42%, 53.69%
     - 2.15%, 55.64%

The layout picture runs/tcu_eco_final.png is run 48's ECO'd database (``make
picture-eco``).

Views
-----

``make views-closed`` and ``make views-eco``, each on 3 threads, wrote both sets
from run 47's closed and run 48's ECO'd databases. Each LEF passed the
scratch-top check ("18 nets routed with 0 violations, 62 wire shapes in the
notch"), and each timing model has 774 pins, 454 setup checks and 312
clock-to-output arcs. The views were not compared with release 1.1's.

``make hold-report`` on run 47's closed database, with its sign-off's FF
parasitics, counted 2,788 hold buffers in 2,055 chains (release 1.1's closed
database: 3,324). It was not run on the ECO'd database.

CI
--

``.ci/run`` in a clean clone of fa1b030 with an empty HOME passed: design 14,
bench 16, coverage 3 and mutants 2 on the bench's patched copy, the capture
copy's design and bench, four-state PASS on both RTL copies, and the flow
checks to placement. It ran from 23:48 to 00:05 UTC, about 1,050 s, with
``make hold-report`` (4 threads) beside it until 23:51.

Not run or not checked
----------------------

- A stage that raises the line-tag and policy link hold or sets the ``clk``
  insertion delay to release 1.1's figure.
- Timing of a top with the new views.
- The record check of the sign-off, which needs the project's own checkout.
- The cause of the route's length.
