Interface hold of the ECO'd database
====================================

Run 48's kit-update ECO'd database of the mended RTL missed five of the figures
that the top was given with release 1.1 (run record 26): the line-tag port and
policy link hold at FF, and the mean ``clk`` arrival at the port registers at
every corner. Runs 49 and 50 take both kinds of miss on in the ECO's fix stage
(flow/eco/kit_fix.tcl), by threshold swaps alone, which keep every footprint
and wire, so the route of run 48 was kept. Both ran ``make signoff-eco`` in the
clone of runs 43 to 48. The stamps of every stage through the kit route read
"unchanged", so each run redid only the routed extraction, the fix stage, fill,
GDS and the sign-off.

Cause
-----

The worst line-tag path, from the sign-off's FF timing of run 48:

.. code-block:: text

   171.0496 v input external delay
   192.1370 v input104/Y (BUFx2_ASAP7_75t_L)
   216.3672 v _68879_/Y (AO21x1_ASAP7_75t_R)
   188.6647 ^ u_line_port.fill_tags[117]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
    15.2246   slack (MET)

The input delay counts from the reference register at the mean arrival, and the
capturing flop sits on a leaf 17.6 ps later than that register. Only five
endpoints were below 1.1's figures: ``line_fill_tags[117]`` and
``pol_fill_data[53,47,14,55]``. Each path runs through an LVT input buffer,
whose RVT flavour has the same footprint and pins.

The ``clk`` pin drives two trees: one through ``clkbuf_regs_0_clk`` to the
ungated registers, and one through ``clkbuf_0_clk`` to the clock gates and the
SRAMs' delay buffers. Every buffer of the first three stages below the pin is a
``BUFx12_ASAP7_75t_L``.

Trial on the sign-off's parasitics
----------------------------------

Run 48's sign-off database and SPEF were read into OpenROAD with the sign-off's
own constraints at each corner (a scratch script, not kept), the swaps were
made in memory and the paths timed again:

.. list-table::
   :header-rows: 1

   * - change
     - line-tag / policy hold, FF
     - mean ``clk`` arrival, SS / TT / FF
     - least hold, FF
     - worst setup, SS
   * - none (run 48)
     - 15.22 / 26.52 ps
     - 316.0 / 230.3 / 183.3 ps
     - 7.01 ps
     - +10.35 ps
   * - the six LVT cells on those paths in RVT
     - 18.88 / 29.37 ps
     - unchanged
     - 7.01 ps
     - +10.35 ps
   * - as above, and stage 3 below the pin in RVT (15 buffers)
     - 18.36 / 28.90 ps
     - 326.7 / 237.1 / 187.5 ps
     - 6.49 ps
     - +7.42 ps

Stage 3 took the hold at ``u_rule_cache.u_bank1.u_ram/we_in`` down to 6.49 ps,
because its buffers carry different loads in the two trees.

Run 49: a clock stage and the port swaps
----------------------------------------

At a68855d the fix stage first tried each of the first three buffer stages
below the ``clk`` pin in RVT, kept the one nearest release 1.1's slow and fast
means that did not lower the least hold, and then ran the setup swaps and the
port swaps:

.. code-block:: text

   kit_fix: mean clk arrival -12.4 ps slow, -6.0 ps fast from release 1.1's, least hold 7.01 ps
   kit_fix: stage 1 below the clk pin in RVT, 2 buffers
   kit_fix: mean clk arrival +6.2 ps slow, +0.4 ps fast from release 1.1's, least hold 7.01 ps
   kit_fix: stage 2 below the clk pin in RVT, 3 buffers
   kit_fix: mean clk arrival -1.9 ps slow, -2.8 ps fast from release 1.1's, least hold 7.06 ps
   kit_fix: stage 3 below the clk pin in RVT, 15 buffers
   kit_fix: mean clk arrival -1.7 ps slow, -1.8 ps fast from release 1.1's, least hold 6.49 ps
   kit_fix: clk tree with stage 2 in RVT

The sign-off failed on its frozen check:

.. code-block:: text

   FAIL  frozen       7 of 8 items passed, 361 s
           fail clock_tree: 3 changes: clkbuf_0_clk_regs (was BUFx12_ASAP7_75t_L ..., is BUFx12_ASAP7_75t_R ...), ...
   SIGNOFF FAIL tcu_eco (not signed off): 28 passed; failed: frozen

The ECO's configuration keeps the closed database's clock tree, so no stage of
the ECO may change a clock buffer, and the freeze was kept. ``hold_margins``
on run 49 met the ``clk`` arrival (-1.9 / -3.2 / -2.8 ps), the line-tag port
(18.50 ps) and the policy link (28.98 ps), but the scan inputs fell to 23.98
ps against 25.59, since the clock stage moved their flops later than the mean.
The run was stopped in its scripts.

Run 50: the port swaps alone
----------------------------

At ea2beb7 the clock stage was taken out. After the setup swaps, which repeated
run 48's 81 swaps in ten rounds, each port path whose hold is below release
1.1's figure plus the 10 ps fix margin had its logic cells slowed by one
flavour, unless the cell's setup fell under the margin. The margin covers the
fix stage's own extraction, which reads port hold about 2 ps above sign-off
even with the flow's extra 4 ps at the data inputs.

.. code-block:: text

   kit_fix: req ports, round 1, 65 paths under 31.12 ps, worst 23.7 ps, 46 cells swapped
   kit_fix: line_ ports, round 1, 50 paths under 27.80 ps, worst 16.7 ps, 50 cells swapped
   kit_fix: pol_ ports, round 1, 63 paths under 38.39 ps, worst 28.0 ps, 63 cells swapped
   kit_fix: apb_ ports, round 1, 52 paths under 33.12 ps, worst 18.4 ps, 52 cells swapped
   kit_fix: scan_in ports, round 1, 5 paths under 35.59 ps, worst 21.4 ps, 2 cells swapped
   kit_fix: 213 cells swapped for interface hold

All 213 are input or wire buffers, from LVT to RVT, and no swap was taken back
for setup. The second round of each group found nothing more to slow.

.. code-block:: text

   SIGNOFF PASS tcu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   targets: 4 passed, 0 failed
   scan_shift: 9 passed, 0 failed
   check_banned: PASS
   check_frozen_grid: PASS 67611 lines equal
   check_moved: 46965 cells in place with their footprint, 7772 listed cells moved or resized
   hold_margins: line-tag port 18.88 ps at FF, at least 17.80 ps
   hold_margins: policy link 29.37 ps at FF, at least 28.39 ps
   hold_margins: clk arrives 316.0 ps at SS, -12.4 ps from 328.4 ps
   hold_margins: clk arrives 230.3 ps at TT, -9.0 ps from 239.3 ps
   hold_margins: clk arrives 183.3 ps at FF, -6.0 ps from 189.3 ps
   hold_margins: FAIL 3 margins missed

.. list-table::
   :header-rows: 1

   * - figure
     - run 48
     - run 49
     - run 50
     - release 1.1
   * - hold at FF: lanes, line, policy, APB, scan
     - 22.26, 15.23, 26.52, 23.64, 25.92 ps
     - 24.25, 18.50, 28.98, 25.49, 23.98 ps
     - 24.64, 18.88, 29.37, 25.49, 25.92 ps
     - 21.12, 17.80, 28.39, 23.12, 25.59 ps
   * - hold inside the block, both modes
     - 7.01 ps
     - 7.06 ps
     - 7.01 ps
     - 10.82 ps
   * - mean ``clk`` arrival, SS / TT / FF
     - 316.0 / 230.3 / 183.3 ps
     - 326.5 / 236.1 / 186.5 ps
     - 316.0 / 230.3 / 183.3 ps
     - 328.4 / 239.3 / 189.3 ps
   * - worst setup, SS
     - +10.4 ps
     - +10.6 ps
     - +10.4 ps
     - +11.2 ps
   * - power, workload at TT
     - 64.84 mW
     - not recorded
     - 64.84 mW
     - 64.91 mW
   * - sign-off
     - PASS
     - FAIL (frozen)
     - PASS
     - PASS

The ``clk`` arrival is the one miss left, listed in signoff/pending. Under the
frozen tree the ECO can't move it, so it has to be set where the tree is
built, in the closed flow's clock stage. That means a new closed layout and a
new ECO route, whose detailed routes alone took 8 h 28 min in runs 47 and 48,
and it was not started.

Bench
-----

Mutant 18 of the bench's draw (rtl/tcu_store_buffer.sv:155, ``bank_q[0]``
inverted in ``drain_candidate``) had survived, although release 1.2's capture
bench caught the same fault with its forwarding loop. At 9a99024 the loop is in
tb/added_checks.patch, in ``test=forwarding``, and eco/capture/bench.patch no
longer carries its own copy. ``signoff run signoff/tcu.toml --only
lock,design,bench,coverage,mutants`` on 4 jobs took 5 min 52 s:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 93 s
   PASS  mutants      2 of 2 items passed, 350 s
           note: survivor 7 (all): rtl/tcu_resolve.sv:120: '~miss_outstanding' stuck at 1, in the logic of u_policy_link.miss_send
           note: survivor 103 (control): rtl/tcu_apb_regs.sv:60: u_apb_regs.raise stuck at 1 as the condition of 'if (raise) begin', in the logic of u_apb_regs.protection

The draw caught 29 of 30 mutants (96.7%) and 19 of 20 in control (95.0%).
Mutant 18 failed ``test=forwarding`` with four wrong result tags, all in the
bank 2 passes. The capture copy's bench passed 16 of 16.

The two survivors were read against the RTL, not proved:

- 7 matters only if a miss is sent while one is outstanding. The outstanding
  flag is set by a send and cleared by the answer as the replay leaves its
  wait state, so it is high only in that state, where the lanes issue nothing
  and the rewind has killed every replayed check in stages 2 to 4.
- 103 reloads the APB payload register on every ``pclk`` edge instead of the
  request's. The ``clk`` side reads it once, two or three ``clk`` cycles after
  the request edge, before the next ``pclk`` edge, and ``apb_pprot`` is stable
  through the access. It would show only with ``clk`` below about a third of
  ``pclk``.

Run 51: both databases signed off again
---------------------------------------

At 9a99024 ``make signoff-closed`` and ``make signoff-eco`` ran side by side,
6 sign-off jobs each, with ``make views-eco`` on 3 threads beside them, on the
same build folder. The stamps kept both databases, so only the patched bench was
new. Both gave SIGNOFF PASS, the closed one with 28 checks and the ECO'd one with
29, each in about 37 min. The gate-level runs of ``test=forwarding`` printed the
eight new cases on the ECO'd netlist. Coverage stayed at 100% of lines and
99.7% of branches, and each draw caught 96.7% of its mutants and 95.0% in
control, with survivors 7 and 103. The layout figures equal run 47's and run
50's, and runs/signoff.csv holds run 51's rows.

.. code-block:: text

   SIGNOFF PASS tcu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   targets: 4 passed, 0 failed
   scan_shift: 9 passed, 0 failed
   four_state: PASS
   hold_margins: PASS
   SIGNOFF PASS tcu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   targets: 4 passed, 0 failed
   scan_shift: 9 passed, 0 failed
   check_banned: PASS
   check_frozen_grid: PASS 67611 lines equal
   check_moved: PASS
   hold_margins: FAIL 3 margins missed

``make views-eco`` wrote the ECO'd database's views again. Its LEF passed the
scratch-top check ("18 nets routed with 0 violations, 62 wire shapes in the
notch"), and each timing model has 774 pins, 454 setup checks and 312
clock-to-output arcs. ``make picture-eco`` drew runs/tcu_eco_final.png byte for
byte as from run 48's database, since no swap changes a shape.

Clock stage estimates
---------------------

For a clock stage in the closed flow, run 47's clock-tree and global-route
databases were read into the flow's own timing (a scratch script, not kept),
with the flow's constraints and the stage's estimated parasitics, and each of
the first three buffer stages below the ``clk`` pin was put in RVT alone:

.. list-table::
   :header-rows: 1

   * - mean ``clk`` arrival, slow / fast
     - after the clock stage
     - after global route
     - routed sign-off, SS / FF
   * - as built
     - 374.6 / 236.8 ps
     - 359.7 / 203.9 ps
     - 304.3 / 176.8 ps (run 47)
   * - stage 1 in RVT
     - +24.4 / +9.7 ps
     - +23.5 / +7.8 ps
     - not timed
   * - stage 2 in RVT
     - +10.3 / +3.6 ps
     - +11.5 / +3.5 ps
     - +10.5 / +3.2 ps (run 49, ECO'd)
   * - stage 3 in RVT
     - +12.7 / +5.6 ps
     - +11.6 / +4.6 ps
     - +10.7 / +4.2 ps (trial above, ECO'd)

The estimates stand 55 to 70 ps above the routed arrival, so a clock stage
can't aim at release 1.1's figure itself, only at the change that it needs
(13.0 ps at SS from run 47's closed database to release 1.1's). The changes
agree with the routed ones within about 2 ps for stages 2 and 3.

CI
--

``.ci/run`` in a clean clone of b6f02d7 with an empty HOME passed in 1,011 s,
with the bench's patched copy (mutant 18 caught), the capture copy, four-state
on both RTL copies and the flow checks to placement. The two timing probes
above ran beside it for about ten minutes. CI at 37e1632, before this work,
had passed as well.

Not run or not checked
----------------------

- A clock stage that aims the closed tree at release 1.1's insertion delay.
- Timing of a top with the new views.
- The fix stage's two extraction figures (the 2 ps above) were read from runs 48
  and 50 alone.
