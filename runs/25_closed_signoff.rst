Closed sign-off of the mended RTL
=================================

Runs 46 and 47 lay the mended RTL out from the clock stage that puts one buffer
at each input that its hold repair left meeting logic (commit e06aa83, run
record 24). Both ran ``make signoff`` in a clone of the project beside its
checkout, with ``build`` linked to the build folder of runs 43 to 45, so every
stage before the clock stage was taken from there unchanged.

Run 46
------

Run 46 started at 11:09 UTC on 2026-12-25 at e06aa83. Its global route ended and
its detailed route was in the first pass (5,877 violations at 50%, 15 minutes
in) when the session ended and stopped it. It wrote no routed database.

Run 47: closed flow
-------------------

Run 47 is ``make signoff`` at 94119fc, which differs from e06aa83 only in
documents and run records. It started at 12:23 UTC. The stamps of every stage
to the global route read "unchanged", so the route began from run 46's global
route (no overflow on any layer, 564,684 um of global wire).

- Detailed route on 12 threads: clean after six passes, with 23,822 / 4,812 /
  3,875 / 156 / 17 / 0 violations. The router took 3 h 49 min 22 s and the stage
  3 h 54 min 47 s, with a peak of 25.3 GB. Run 43's route took 3 h 50 min 13 s
  over eight passes (24,142 / 4,790 / 3,772 / 130 / 8 / 1 / 1 / 0).
- Setup ECO (flow/eco_setup.tcl): worst setup slack +14.5 ps and hold +7.6 ps by
  its own estimate before and after; 0 cells swapped.
- Input buffer stage (``make ports``): "0 ports meet logic with no buffer", so
  it wrote the design unchanged, with no route.
- Fill, final report and GDS ended at 16:25 UTC: 50,570 standard cells, 468,567
  um of wire and 644,909 vias.

Run 47: kit-update ECO
----------------------

The recipe started the kit-update ECO at 16:25 UTC beside the closed sign-off.
Its extraction and replacement ran; its route began at 16:43 and was at 60% of
its first pass, with 15,763 violations, when it was stopped at 17:11 UTC. At the
rate of release 1.1's ECO route (1 h 45 min) it could not have ended and been
signed off within the session, and stopping it gave the closed database's
second sign-off the machine's cores. No ECO'd database of the mended RTL has
been written.

Closed sign-off
---------------

The recipe's sign-off of the closed database, on 4 jobs beside the ECO, failed
on the slack check alone, which found nothing failing under the four hold rows
that run 44 had left in signoff/pending:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 945 s
   FAIL  slack        36 of 40 items passed, 953 s
           fail pending/hold/func/FF: nothing fails under the pending row tcu:slack:hold/func/FF: remove the row

It was stopped at 17:11 UTC with the ECO, before its DRC and mutant checks had
ended. The rows were removed (b137cde) and ``make signoff-closed`` ran again at
b137cde on 12 jobs, from 17:12 UTC, on the same database:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 174 s
   PASS  slack        36 of 36 items passed, 178 s
   PASS  drc          3 of 3 items passed, 932 s
   PASS  mutants      2 of 2 items passed, 959 s
   figures: bench_checks_per_cycle=3 bench_latency_cycles=6 synth_cells=47770 die_area_um2=39415 core_area_um2=38561 cell_area_um2=7017.3 wire_length_um=4.6857e+05 power_mw=64.445 period_ns=1.111 setup_slack_ns=0.014534 hold_slack_ns=0.007593 timed_endpoints=34348 exceptions=13 excepted_endpoints=1080 max_delays_ns=1.111
   SIGNOFF PASS tcu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The sign-off wrote its figures to runs/signoff.csv. The record check is not
applicable outside the project's checkout, so they were not compared with the
earlier row. The recipe's scripts then gave:

.. code-block:: text

   targets: 4 passed, 0 failed
   scan_shift: 9 passed, 0 failed
   four_state: PASS
   hold_margins: PASS

``scan_shift`` shifted 784 or 785 flops on each ``clk`` chain and 96 on the
``pclk`` chain. ``hold_margins`` applies no floor to the closed database.
``make pin-order`` on the final database wrote doc/pin_order.txt unchanged (774
pins).

Figures of the closed database, from the sign-off's report and from
``tests/hold_margins.py`` and ``tests/targets.sh`` in the recipe:

.. list-table::
   :header-rows: 1

   * - figure
     - run 47, closed
     - run 43, closed
   * - worst setup slack, SS, functional mode
     - +14.5 ps
     - +15.2 ps
   * - worst hold slack, FF / TT / SS, both modes
     - +7.6 / +22.3 / +37.3 ps (inside the block)
     - +6.7 ps at FF
   * - hold at FF, functional mode: lanes, line, policy, APB, scan
     - 21.93, 16.05, 25.90, 23.68, 28.82 ps
     - 21.79, 16.37, 26.12, 23.46, 29.59 ps
   * - hold at FF, shift mode, ``scan_en``
     - 36.07 ps
     - not recorded
   * - mean ``clk`` arrival at port registers, SS / TT / FF
     - 304.3 / 222.3 / 176.8 ps
     - 303.7 / 221.8 / 176.5 ps
   * - mean ``pclk`` arrival at port registers, SS / TT / FF
     - 86.9 / 63.0 / 49.7 ps
     - 86.9 / 62.8 / 49.6 ps
   * - power, workload at TT
     - 64.45 mW
     - 64.45 mW
   * - static drop, VDD
     - 2.23%
     - 2.23%
   * - clock skew, port skew, clock-pin slew
     - 46.4 ps, 28.0 ps, 55.6 ps
     - 46.0 ps, 28.5 ps, 57.2 ps
   * - standard cells in the final database
     - 50,570
     - 50,569
   * - SLVT share, utilization placed and routed
     - 9.42%, 51.41% and 53.69%
     - 9.42%, 51.41% and 53.69%
   * - coverage
     - 100% lines, 99.69% branches
     - 100% lines, 99.7% branches

The worst hold path at FF runs from ``u_rule_cache.own_write`` to the write
enable of rule bank 1's SRAM, whose fakeram view asks for 50 ps of hold.

Against release 1.1's floors, which ``make signoff-eco`` applies to the ECO'd
database (design review, RR-10), the closed database keeps the request lanes,
APB and scan margins but not the line-tag port (16.05 against 17.80 ps) or the
policy link (25.90 against 28.39 ps), and its ``clk`` arrival at SS is 24.1 ps
below 1.1's 328.4 ps. In release 1.1 the ECO moved the arrival by about 11 ps
(runs 28 and 31), so the ECO'd database of run 47 can be expected to miss the
arrival floor. That has not been measured.

CI
--

``.ci/run`` in a clean clone of fb27976 with an empty HOME passed in 1,035 s,
with no other run on the machine: lock not applicable outside the project's
checkout, design 14, bench 16, coverage 3 and mutants 2 on the bench's patched
copy, the capture copy's design and bench, four-state PASS on both RTL copies,
and the flow checks to placement.

Not run or not checked
----------------------

- The kit-update ECO's route, fix and sign-off, with release 1.1's hold floors.
- ``make views`` on run 47's closed database.
- The record check of the sign-off, which needs the project's own checkout.
- The cause of the route's length (about twice release 1.1's).
