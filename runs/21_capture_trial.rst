Fault capture ECO, first trial
==============================

Release 1.2 adds three fault capture registers by a functional ECO. The capture
is its own module, ``tcu_fault_capture``, synthesized alone on nets tapped from
registers of the netlist, inserted with one OR gate in front of each read data
flop and one AND gate in front of the error flop, placed, stitched into the scan
chains, clocked through a gate of its own and repaired (``flow/capture/``). Run
35 took it onto release 1.1's kit-update ECO'd database, the one that the chip
top places, and routed it with the kit route's script. This record covers the
choices that the trial forced and the time that it took.

Synthesis and taps
------------------

The capture's 255 input bits come from 253 registers. Where a register's
inverted output feeds an inverter or a buffer tree, the net nearest the centre
of the sources is tapped, with its polarity, and a generated wrapper inverts the
inputs that need it, so that synthesis absorbs the inversions. Synthesis of the
wrapper alone, without the kit update's banned cells, gave 743 cells, 75 of them
flops. An area-driven script gave 847, with 201 SLVT NAND3 cells, and was not
used.

Clock tap
---------

The first insertion put the capture's clock gate on the nearest leaf net named
like a leaf of the core clock and a buffer under the gate, as the tree builder
does under the block's other gates. The field flops then clocked 117 ps after
the registers that feed them, and hold repair added 307 buffers. The gate's
branch (gate and buffer) measured 72.1 ps at SS, and the capture's sources
clocked at 348.2 ps on average. The gate now takes the buffered net of the core
clock's tree, within 60 um, whose arrival plus the branch comes nearest that
mean: ``clknet_3_0_0_clk_regs``, 1.5 ps from the wanted arrival. The field flops
then clocked at 347.9 ps.

.. list-table::
   :header-rows: 1

   * - insertion
     - worst hold before repair
     - hold endpoints
     - hold buffers
     - cells added
   * - gate on the nearest leaf, flops joined to the nearest chain hop
     - -117.0 ps
     - 93
     - 307
     - 1,106
   * - gate balanced on the tree, flops joined to the nearest chain hop
     - -21.6 ps
     - 92
     - 163
     - 962
   * - gate balanced, flops in one run for each chain
     - -19.7 ps
     - 13
     - 21
     - 820

With the gate balanced, every remaining hold buffer sat on a scan input: 61 on
existing flops after a new one, 31 on new flops. Joined one by one to the
nearest hop, the 75 flops made 14 groups in five chains, each with hops across
clock branches. They are now ordered along a nearest-neighbour path and cut
into eight runs of nine or ten, one for each ``clk`` chain, each entered at the
chain hop nearest to it and at least 32 flops from either end of the chain, so
that no chain port's path changes (RR-10). Each chain grows from 784 or 785 to
793 to 795 flops.

Global routing
--------------

The kit route's script keeps every wire that the ECO did not take off. With the
capture packed around its sources, global routing found one track too few in
11 gcells of M2 to M7 and, after 30 rounds, began to drop the non-default rule
of the replay queue's gated clock nets to make room (``GRT-0273``). The
overflow sat among the capture's own nets and those clock nets:

.. code-block:: text

   violation type: Horizontal congestion
       srcs: net:clknet_0_u_replay_queue.g_entry\[15\].u_gate.gated_clk net:u_regs.u_fault_capture._0014_ ...
       comment: capacity:9 usage:10 overflow:1

The route was stopped. Two probes of global routing on the insertion followed:

.. list-table::
   :header-rows: 1

   * - change
     - nets to route
     - overflow
     - clock rules dropped
   * - none
     - 1,504
     - 11, then stopped
     - 4 before it was stopped
   * - two free sites on either side of each new cell
     - about 1,500
     - 15 after 2 rounds
     - 73 (with ``-allow_congestion``)
   * - padding, and wires taken off the nets with a pin in the capture's area
     - 7,737
     - 0
     - 0

The padding stays, and the insertion now takes the wires off every net with a
pin inside the box of the capture's cells (less the 5% furthest out on each
side, widened by 2 um): 6,349 nets in (50.4, 38.8) to (81.0, 75.2) um.

Detailed routing and the release plan
-------------------------------------

The detailed route of the chained capture started at 19:44:10 UTC on 12
threads, beside nothing but short checks, and had 7,737 nets to route:

.. code-block:: text

   kit_route: wires taken off 0 nets with a stale pin contact
   kit_route: wires taken off 248 nets with a non-default rule
   kit_route: 7737 nets to route
   [INFO DRT-0199]   Number of violations = 18117.
   [INFO DRT-0199]   Number of violations = 2594.
   [INFO DRT-0199]   Number of violations = 1669.
   [INFO DRT-0199]   Number of violations = 622.
   [INFO DRT-0199]   Number of violations = 306.
   [INFO DRT-0199]   Number of violations = 225.
   [INFO DRT-0199]   Number of violations = 197.

It was stopped at 22:31:57 UTC in its eighth pass, after 2 h 47 min at up to
29.5 GB. Of the 197 violations after the seventh pass, 167 lay in (55, 50) to
(80, 65) um, the capture's area: metal spacing (66), end-of-line keep-out
(59) and shorts (44), among the capture's nets, the supply rails and the replay
queue's gated clock nets. The new cells there carried two free sites on either
side; they now carry three.

The release run must rebuild the closed database, the kit update and the
capture and sign all off within 5 h 30 min. Release 1.1's run took 3 h 55 min
to the end of the kit-update ECO, so a capture chained after the kit route
leaves about 1 h 35 min for the capture's stages, its route included, and the
sign-off. The chained capture route alone ran past 2 h 47 min without ending, so the
chained run could not fit. So the capture is now inserted in the kit-update ECO's
session, on its replaced database and before its route, so that one route
serves both, and both ECOs are held against the closed database ([frozen] start
and ``tests/eco/check_moved.sh``). The kit-update ECO'd database without the
capture is release 1.1's. ``make eco-final`` still builds it and ``make
signoff-eco`` judges it, but the release run does not.

On the kit-replaced database (run 36) the insertion added 806 cells with 22
hold buffers and took the wires off 3,140 nets of the capture's area, and a
probe of global routing on it had 30,153 nets to route (1.1's kit route:
26,183), no overflow and no clock rule dropped. Run 37 repeated the insertion with the parser fixed (below) and three free
sites on either side of each new cell: 806 cells added, 21 hold buffers, wires
taken off 3,367 nets of the area, and the route of both ECOs then had 30,370
nets to route. That route started at 22:37 UTC on 14 threads and had 31,921
violations after its first pass (release 1.1's kit route in run 31: 29,031). It had
not ended when this record was written, and its time and result are not
recorded.

A fault of the flow was found on the way. The parser of the capture's netlist
took a declaration line for the start of an instance and so skipped the first
cell after the wire declarations, the inverter of the reset, leaving its net
undriven in runs 35 and 36. The sign-off command's structure check found it
(``fail undriven: ... u_regs.u_fault_capture._0716_.A``). The parser now reads
an instance only from a line that names a master and an instance and connects
by name, and stops when the count of cells that it read differs from the count
that the netlist instantiates; on a copy of the netlist with one connection
broken it stopped with ``read 743 cells of the 744``. After the fix the
insertion creates 744 cells and the structure check passes (run 37).

Not done
--------

- No detailed route of the combined ECO (kit update and capture in one route)
  has been run. The release plan rests on release 1.1's kit route time and on
  the global routing probe.
- Run 35's database has the undriven reset net of the parser fault, and its
  route was stopped, so it was neither finished nor signed off.
- The sign-off command's logic checks ran on run 37's inserted, unrouted
  database with the patched RTL, its bench and the resynthesized patched RTL
  (``--only structure,equiv,rtl,crossings,gatesim``): structure 7 of 7, equiv
  6 of 6, crossings 9 of 9, rtl 6 of 6 and gatesim 24 of 24 passed. The
  function checks of ``signoff/tcu_capture.toml`` (lock, design, bench,
  coverage, mutants) passed on the patched RTL: the twelve runs of the patched
  bench, which keep every check of the locked bench (RR-7), coverage 3 of 3,
  and mutants 28 of 30 and 19 of 20 in control with a later bench. No layout,
  timing or power check has been run on a capture-ECO'd database.
- Survivors of the patched RTL's draw: 8 and 103 change nothing at the ports
  (8 needs a miss to resolve while one is outstanding, which the replay state
  machine rules out; 103 reloads the APB protection bit between ``pclk``
  edges that the core side never samples). Survivor 19 is visible: when store
  buffer entries 0 and 7 both wait on tag bank 2 with entry 0 older, both drain
  in one cycle and both stores' tags are lost. No test reaches that state yet,
  since the urgent drain starts at six entries with the oldest. It is the same
  mutant as release 1.1's survivor 18, whose reasoning in the release 1.1
  notes was wrong.
