Route of both ECOs
==================

Run 38 built every database of release 1.2 from the committed files on an
empty build folder, with ``make signoff`` at c01e409: the patched RTL's
reference synthesis, the closed flow and its sign-off, then the kit update and
the fault capture on the kit-replaced database with one route for both (run
record 21). It started at 00:09:59 UTC.

Patched bench
-------------

Mutant 19 of the patched RTL's draw inverts bit 0 of entry 0's bank in the
store buffer's drain order for bank 2, so that an older entry 0 no longer holds
back entry 7 there and both drain in one write. No run of the bench reached
that state, since a store takes the lowest free entry and entry 0 is then the
oldest. The forwarding run of the patched bench (c01e409) now reuses entry 0
behind four stores to the bank before, takes entry 7 while loads hold the
target bank, and reads every stored word back, once with an idle slot and once
with the urgent drain, for each bank. On the patched RTL, with ``--only
bench,mutants`` on 4 jobs in a scratch clone:

.. list-table::
   :header-rows: 1

   * - bench
     - bench time, twelve runs
     - mutants
     - in control
   * - before
     - 2.40 s
     - 28 of 30 (19 survives)
     - 19 of 20
   * - c01e409
     - 2.01 s
     - 29 of 30 (19 caught by the forwarding run)
     - 19 of 20

The sequence depends on the block's cycle timing from issue to the store
buffer, which the bench cannot see, so a later change to that timing could stop
it from reaching the state while it still passes. Coverage and the gate-level
runs were not repeated with it.

Closed database
---------------

The closed flow repeated release 1.1's run. Its detailed route gave the same
violation counts pass for pass (24,779, 5,250, 4,078, 358, 102, 12, 3, 3, 0)
in 1 h 50 min 32 s (router 1 h 48 min 39 s, peak 25.5 GB; run 32: 1 h 42 min
43 s), and the closed GDS was written at 02:19 UTC. Its sign-off on 4 jobs,
beside the capture's stages, passed:

.. code-block:: text

   SIGNOFF PASS tcu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   targets: 4 passed, 0 failed
   mean clock arrival at the port registers, SS: clk 317.3 ps, pclk 85.3 ps
   mean clock arrival at the port registers, FF: clk 183.4 ps, pclk 48.8 ps
   hold_margins: PASS

runs/signoff.csv came out unchanged for ``tcu``.

Insertion
---------

The kit replacement and the capture's taps, synthesis and insertion repeated run
37: 744 capture cells, 75 of them flops, 33 merge gates, 21 hold buffers, 806
cells added and 42 cells of the replaced design listed as changed. The clock
gate took ``clknet_3_0_0_clk_regs`` 3.0 ps from the wanted arrival, and the
field flops clocked at 345.2 ps at SS against 347.2 ps for their sources. The
route had 30,370 nets to route, with the wires of 239 ruled clock nets taken
off and no stale contact found.

Detailed route
--------------

Global routing needed four extra rounds to clear its overflow and ended with
none. The detailed route started at 02:25 UTC on 14 threads, at up to 30.9 GB.

.. list-table::
   :header-rows: 1

   * - pass
     - both ECOs (run 38)
     - kit update alone (run 32)
   * - 1
     - 31,921
     - 29,031
   * - 2
     - 3,765
     - 2,612
   * - 3
     - 2,121
     - 1,602
   * - 4
     - 662
     - 406
   * - 5
     - 323
     - 121
   * - 6
     - 137
     - 36
   * - 7
     - 98
     - 3
   * - 8
     - stopped
     - 3, then 0 in the ninth

Run 38's first two passes repeated run 37's (31,921 and 3,765). The route was
stopped at 05:11:37 UTC in its eighth pass, after 2 h 46 min, so that the
session could land. Release 1.1's kit route had ended clean in 1 h 45 min.

Cause
-----

Of the 98 violations after the seventh pass, 18 lie in the capture's own area
((55, 50) to (80, 65) um). The rest sit just south of it, in (59, 39) to
(70, 66) um, mostly on M2 to M4: metal spacing (49), shorts (27) and
end-of-line keep-out (16). They are between the replay queue's gated clock nets,
which carry the double-spacing rule and are routed again from the start, logic
nets and the supply rails:

.. code-block:: text

   violation type: Short
       srcs: net:clknet_2_2_0_u_replay_queue.g_entry\[27\].u_gate.gated_clk net:clknet_2_2_0_u_replay_queue.g_entry\[17\].u_gate.gated_clk
       bbox = (61.6210, 40.5600) - (61.6670, 40.5840) on Layer M4

The cell area in each 10 um square was read from the closed database's
``5_route.odb`` and from the insertion (``5_cap_1_insert.odb``, which holds
the kit replacement as well as the capture):

.. list-table::
   :header-rows: 1

   * - square (lower left, um)
     - closed
     - after the insertion
     - of which capture cells
   * - (60, 40)
     - 61.6%
     - 79.3%
     - 12.9%
   * - (60, 50)
     - 60.6%
     - 78.6%
     - 13.9%
   * - (50, 50)
     - 56.7%
     - 74.4%
     - 12.8%
   * - (60, 60)
     - 62.0%
     - 74.5%
     - 7.3%
   * - (50, 40)
     - 63.0%
     - 69.9%
     - 3.8%

The insertion places each new cell at the mean of its pins and then on the
nearest free sites, so the capture fills the free area next to its sources
and the squares where the violations sit reach 79%. Without the capture's
own cells they would hold 66.4% and 64.7%. The replay queue's ruled trunks cross that area, and
with double spacing they find too few tracks.

Spread under a density cap
--------------------------

The insertion now puts each new cell in the nearest 10 um square whose cell
area, over its row area, stays within a cap, nearest the centre first, before
legalizing (``flow/capture/insert.tcl``). The cell area of each square was read
again after the insertion, with the same measure as the table above:

.. list-table::
   :header-rows: 1

   * - square (lower left, um)
     - run 38
     - cap 70%
     - cap 65%
   * - (60, 40)
     - 79.3%
     - 74.4%
     - 68.1%
   * - (60, 50)
     - 78.6%
     - 74.6%
     - 67.1%
   * - (60, 60)
     - 74.5%
     - 71.9%
     - 70.8%
   * - (50, 50)
     - 74.4%
     - 72.6%
     - 64.3%

At 70% the legalizer's spill and the squares' part-filled rows left the squares
above the cap, so the cap is 65%. With it, 727 of the 777 capture cells moved,
into 35 squares, 20 hold buffers were added (run 38: 21) and 805 cells in all
(806), and repair left setup at +20.4 ps and hold at +8.2 ps with the
insertion's parasitics. The wires come off 5,534 nets around the capture
(run 38: 3,367), so the route has more to do. The change has been judged at
insertion and by one global-route probe, the kit route's script stopped ahead
of its detailed route. The probe had 32,513 nets to route (run 38: 30,370) and
cleared its overflow in four extra rounds, as run 38 did, for 353,650 um of
wire (331,763 um). No detailed route has been run on it, and the release run
waits for a route of both ECOs that ends clean.

Not run: the capture's fix, fill, GDS and sign-off, ``make views-capture`` and
the picture. The capture-ECO'd database has no figures yet.
