Hold buffer recovery (release 1.1)
==================================

Release 1.0's ECO'd database carries 9,046 hold buffers, 9,042 of them from the
closed flow (run record 13). This record follows the recovery: the cause in each
class of that record, the change to the closed flow, and the kit-update ECO taken
again on the new closed database. Run 25 is the closed flow and its sign-off,
run 26 the ECO and its sign-off.

Cause by class
--------------

Run record 13 classed the buffers by the endpoint of their worst hold path at FF:
5,989 on scan hops, 1,734 on SRAM inputs, 105 between registers and 1,209 on
input ports.

A scan hop has no logic, so its hold slack is the flop's clock-to-QN delay less
the SI hold time, the 8 ps uncertainty and the skew. The scan stage ordered each
chain along serpentine strips of placed flops, so only 1,417 of the 6,364 hops
joined two flops on one clock leaf. On the other hops the two clock paths part
higher in the tree, the 5% derates on the unshared part read as 25 ps of skew at
the median, and the 20 ps repair margin then asks for a buffer on nearly every
hop. A trial at the clock tree stage (scratch, on run 25's placement) showed the
second part too: with the chains ordered by leaf, the 20 ps margin still put
1,788 buffers on 1,700 hops within one leaf, and six of them sampled at
placement read 12.4 to 18.5 ps of slack without their buffer. The margin is there because timing before routing reads the skew between
distant flops 9 to 15 ps better than sign-off does (RR-1). Between two flops on
one leaf the clock paths part only on the leaf net, and CRPR credits the rest, so
that error does not arise.

An SRAM input must hold for the fakeram's 50 ps after a macro clock that arrives
27 ps after the launching flop's (nominal, median), mostly from gated subtrees
that share only the ``clk`` port with the macro's leaf. These are real hold
fixes. The same pins limit setup (the tag bank write data), so clocking the
macros earlier would move the miss to setup, and the class is left as it is
(RR-2).

An input port is checked with no delay outside, from the mean clock arrival at
the port registers, and the integration notes promise the top the hold slack of
release 1.0 at each interface (RR-4). These buffers keep those margins, and the
class is left as it is. The 105 buffers between registers lose the same derates
between subtrees (skew 24.4 ps at the median against a nominal 0.1 ps), and
are left too, being few.

Changes
-------

- ``flow/scan_restitch.tcl`` runs in the clock tree stage once the tree is
  complete, before timing repair. It cuts every scan input and stitches each
  domain's flops again in depth-first order of the built tree, sibling subtrees
  and the flops of a leaf along a Hilbert curve through their centres. The eight
  ``clk`` chains keep their ports and lengths (784 or 785 flops) and the
  ``pclk`` chain its 96 flops. A long hop that the scan stage had buffered keeps
  its buffer, so every net keeps one scan load. The listing for the shift
  simulation is now ``scan_chains_tree.txt``.
- ``flow/cts_post.tcl`` holds the scan hops within one leaf out of the 20 ps
  hold pass, then repairs them to ``TCU_LEAF_HOLD_MARGIN`` (12 ps). They stay
  marked against repair through global routing, whose repair reads the flow's
  20 ps, and the setup ECO on the routed design clears the marks.
- ``flow/tcu_flow.sdc`` asks repair for 4 ps more hold at the data inputs and
  10 ps more at the scan inputs. The scan inputs lost 15 ps between placement
  timing and sign-off in release 1.0 (5.04 ps at sign-off against a 20 ps
  margin). Sign-off reads the block's own constraints.

The hold floors stay as in 1.0: 20 ps in the closed flow outside the hops within
one leaf, and 8 ps in the kit-update ECO under the update's extraction. The
recovery comes from the skew of the scan hops, not from a smaller floor, so the
ECO has nothing to put back (RR-3).

Run 25: the closed database
---------------------------

Run 25 rebuilt the closed database from synthesis at commit 7c1f829 on an empty
build folder. Synthesis, floorplan and placement are those of release 1.0.

.. code-block:: text

   scan_restitch: 6364 hops, 1417 on a shared leaf before and 5604 after
   cts_post: 5599 scan hops within one leaf held out of the first hold pass
   [INFO RSZ-0032] Inserted 3187 hold buffers.
   cts_post: 5599 scan hops within one leaf left without a hold buffer

After repair every hop within one leaf read at least 12.9 ps at placement.
Repair at the clock tree and at global routing each warned ``RSZ-0064`` once.
Their hold passes count the 5,599 marked hops, which sit between 12.9 and 20 ps
and which they may not touch. Global routing added 177 hold buffers (452 in
release 1.0). A query of its database with its own parasitics (scratch session)
found 8 of the 856 timed SRAM inputs under the 20 ps margin, all write data of
tag bank 1 between 13.79 and 19.74 ps, where the setup margin stopped the
repair (RR-2). Sign-off reads those pins at 16.6 to 21.9 ps of hold at FF and
45.8 ps or more of setup at SS. Detailed routing ended clean
after 1 h 9 min 46 s on 12 threads at up to 26.1 GB (2 h 16 min 43 s in release
1.0). The setup ECO swapped 22 cells to SLVT in three rounds (flow timing
-8.5 ps to +24.8 ps).

``make signoff-closed`` gave SIGNOFF PASS on tcu with 28 checks, and the target
scripts (4 of 4), the scan shift simulation (9 chains, 6,373 flops) and the
four-state run passed.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 18)
     - run 25
   * - hold buffers
     - 9,042
     - 3,364
   * - cells (standard cells and macros, no tap or filler)
     - 57,075
     - 51,468
   * - cell area
     - 7,494.6 um2
     - 7,088.3 um2
   * - utilization over the L, routed
     - 55.35%
     - 53.94%
   * - SLVT share
     - 8.33%
     - 9.27%
   * - wire length
     - 449,529 um
     - 473,026 um
   * - setup at SS
     - +23.3 ps
     - +24.8 ps
   * - hold at FF
     - +5.04 ps
     - +6.48 ps
   * - power at TT, workload
     - 64.66 mW
     - 64.54 mW
   * - detailed routing
     - 2 h 16 min 43 s
     - 1 h 9 min 46 s

``make hold-report`` on run 25's sign-off parasitics classes the 3,364 buffers at
FF: 203 on scan hops (5,989 in 1.0), 1,714 on SRAM inputs (1,734), 88 between
registers (105), 1,354 on input ports (1,209) and 5 on ``scan_en``, which has no
hold path in the functional mode. The input ports gained 145 buffers from the
flow's extra 4 and 10 ps. Of the 195 scan hop chains that remain, 184 are launched by a
flop, on hops between leaves that the tree order could not avoid, and 11 by a
scan input port.

``tests/hold_margins.py`` reads the sign-off run's timing of both modes at the
three corners. Hold slack at FF in the functional mode, in ps:

.. list-table::
   :header-rows: 1

   * - from
     - release 1.0 closed
     - run 25
   * - request lanes
     - 18.16
     - 18.62
   * - line-tag port
     - 15.68
     - 20.50
   * - policy link
     - 19.73
     - 23.32
   * - APB
     - 21.98
     - 23.58
   * - scan inputs
     - 5.04
     - 16.84
   * - inside the block (both modes)
     - 10.95
     - 6.48

The worst hold inside the block is now an SRAM input,
``u_rule_cache.u_bank2.u_ram/we_in`` at +6.48 ps through four hold buffers (it
read +12.79 ps in release 1.0). The next are the same macro class (9.09 and
11.54 ps), then the scan hops within one leaf, from +13.08 ps. The mean clock
arrival at the ``clk`` port registers is 323.2, 235.5 and 186.7 ps at SS, TT and
FF, 4.6, 3.1 and 2.5 ps later than release 1.0's closed database. The ``pclk``
arrivals are within 0.1 ps.

The check was seen to fail twice on bad inputs: with an inside floor of 7 ps it
lists the two runs at FF and exits 1, and on a copy of the sign-off folder
without the shift mode it stops at the first missing file:

.. code-block:: text

   hold_margins: hold inside the block 6.48 ps in func at FF is below 7.0 ps
   hold_margins: hold inside the block 6.48 ps in shift at FF is below 7.0 ps
   hold_margins: FAIL 2 margins missed
   hold_margins: FAIL /var/cache/ana/badso/timing/shift/SS/sta.tsv is missing or empty

Run 26: the kit update on the new closed database
-------------------------------------------------

The ECO ran unchanged in intent on run 25's database, with its sign-off
configuration, [frozen] table and own checks. The replacement found 11,629
banned instances of 59 masters (11,625 in release 1.0), decomposed 7,869 cells
into 16,209 and swapped 3,760, and its hold repair added 5 buffers. The listing
of changed closed cells holds 11,630 names.

Routing no longer names a pin. The router raises DRT-1231 when a worker rips up
a net whose kept wire meets a pin inside the worker's box while every access
point of that pin lies outside it. In a search-and-repair pass the router
attaches a pin to a worker wherever an end of a kept wire lies on the pin's
shape, and a wire read back from the database may end on a pin away from the
access points that the new session computes. ``flow/eco/stale_contacts.tcl``
runs ``pin_access``, then takes the wires off every kept net that meets a pin at
a point where a gcell boundary separates it from all of that pin's access
points, since a worker covers whole gcells. Each net is then routed from the
start. Applied to three databases:

.. list-table::
   :header-rows: 1

   * - database
     - nets with wires
     - pin contacts
     - on an access point
     - cut off from every point
   * - run 25, closed
     - 52,172
     - 189,732
     - 189,730
     - 2
   * - run 26 after the replacement
     - 34,782
     - 113,203
     - 113,202
     - 1
   * - run 26, routed
     - 60,530
     - 206,456
     - 206,455
     - 1

Each cut-off contact is an M2 segment end 3 nm past the last access point,
on a gcell boundary. The routed database has one again on the same pin
(``u_issue.p2_check_q[0][64]$_DFF_P_/D``) after the router rebuilt that net,
so the router makes such contacts itself, and the rule takes more nets than
the hazard needs. Release 1.0's stopping pin
(``u_regs.counter[0][164]$_SDFF_PP0_/SI``) has such a contact in release 1.0's
replaced database, and the rule takes its net (run 33, run record 20).

The route of 25,749 open nets ended clean after 1 h 18 min 28 s on 14 threads
(1 h 34 min 42 s in release 1.0), with no DRT-1231 and no antenna violation:

.. code-block:: text

   kit_route: wires taken off 1 nets with a stale pin contact
   kit_route: 25749 nets to route
   [INFO DRT-0199]   Number of violations = 25714.
   [INFO DRT-0199]   Number of violations = 2265.
   [INFO DRT-0199]   Number of violations = 1403.
   [INFO DRT-0199]   Number of violations = 70.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

The setup fix after routing started from -46.0 ps (flow extraction) and swapped
42 cells in six rounds to +10.2 ps. In release 1.0 it started from -8.7 ps and
swapped 9 cells. The worst paths were not examined further.

``make signoff-eco`` gave SIGNOFF PASS on tcu_eco with 29 checks. The target
scripts, the scan shift simulation of the ECO'd netlist (9 chains), the banned
cell check and the frozen grid check (67,611 lines) passed, and so did the new
check of unchanged cells:

.. code-block:: text

   check_moved: 55627 cells before and 63985 after, filler left out
   check_moved: 47757 cells in place with their footprint, 7870 listed cells moved or resized
   check_moved: PASS

The 7,870 are the 7,869 replaced cells and one cell that the repair resized.
On a scratch copy of the ECO'd database with ``u_regs.counter[0][164]$_SDFF_PP0_``
moved one site east (``tests/eco/move_one_cell.tcl``) the check fails:

.. code-block:: text

   check_moved: u_regs.counter\[0\]\[164\]$_SDFF_PP0_ moved from (56430 16200 R0 SDFHx1) to (56484 16200 R0 SDFHx1) and is not listed
   check_moved: FAIL 1 cells moved, resized or removed without a listing step

``tests/hold_margins.py`` failed on one figure, the mean clock arrival at the
``clk`` port registers at SS. The miss is listed in signoff/pending:

.. code-block:: text

   hold_margins: clk arrives 336.1 ps at SS, +6.4 ps from 329.7 ps
   hold_margins: FAIL 1 margins missed

The release 1.1 figures against release 1.0's ECO'd database:

.. list-table::
   :header-rows: 1

   * - figure
     - bar
     - release 1.0 (run 22)
     - run 26
   * - hold buffers (FF report on the sign-off parasitics)
     - at most 6,000
     - 9,046
     - 3,369
   * - cells
     - at most 62,500
     - 65,431
     - 59,826
   * - power at TT, workload
     - below 65.09 mW
     - 65.09 mW
     - 64.97 mW
   * - hold at FF from the request lanes
     - at least 19.76 ps
     - 19.76 ps
     - 20.87 ps
   * - from the line-tag port
     - at least 16.81 ps
     - 16.81 ps
     - 20.05 ps
   * - from the policy link
     - at least 20.97 ps
     - 20.97 ps
     - 23.56 ps
   * - from APB
     - at least 21.92 ps
     - 21.92 ps
     - 23.60 ps
   * - from the scan inputs
     - at least 11.52 ps
     - 11.52 ps
     - 26.95 ps
   * - hold inside the block, both modes, every corner
     - at least 6 ps
     - 10.36 ps at FF
     - 12.34 ps at FF
   * - mean ``clk`` arrival at the port registers, SS / TT / FF
     - within 5 ps of 1.0
     - 329.7 / 240.2 / 190.0 ps
     - 336.1 / 244.6 / 193.4 ps (missed at SS)
   * - mean ``pclk`` arrival, SS / TT / FF
     - within 5 ps of 1.0
     - 87.4 / 63.1 / 49.6 ps
     - 87.4 / 63.1 / 49.6 ps
   * - setup at SS
     - slack at least 0
     - +10.1 ps
     - +10.2 ps
   * - SLVT share
     - at most 28%
     - 1.93%
     - 2.14%
   * - utilization over the L, routed
     - reported
     - 57.06%
     - 55.65%
   * - ECO route
     - reported
     - 1 h 34 min 42 s
     - 1 h 18 min 28 s

The hold buffers by class at FF are 204 on scan hops, 1,717 on SRAM inputs, 89
between registers, 1,354 on input ports and 5 on ``scan_en``. The ECO added 5.

What the clock arrival miss comes from is not shown. The clock tree is built by
the same steps as in release 1.0, and the arrival at every register moved by
about the same amount (registers 322.9 to 388.6 ps at SS, 316.5 to 380.3 ps in
release 1.0), so the trunk is slower, not the leaves. The scan chains in clock-tree
order join flops 3.40 um apart at the median but 19.0 um at the 90th
percentile, and the driver-to-input distance of all scan inputs went from
16,893 to 50,092 um at the clock tree stage. Routed wire grew from 456,409 to
478,482 um. More wire around the clock nets is the first suspect, and run 27
below shortens the jumps between leaves and within each leaf.

Run 27: a second scan order
---------------------------

The second order (commit 7494746) steps to the nearest subtree or flop at every
net of the tree, from the scan ports' corner, where the first followed a Hilbert
curve. Run 27 rebuilt the closed flow from the clock tree with it, in a build
folder of its own copied from run 25's:

.. code-block:: text

   scan_restitch: 6364 hops, 1417 on a shared leaf before and 5603 after
   scan_restitch: 19940 um from flop to flop before and 34625 um after
   [INFO RSZ-0032] Inserted 3309 hold buffers.

The first order's chains measure 49,558 um from flop to flop by the same count
(on release 1.0's clock tree database). Global routing added 159 hold buffers,
and detailed routing ended clean after 1 h 4 min 15 s. The mean ``clk`` arrival
at the port registers, timed with the flow's extraction of the routed design
before the setup ECO (``5_2_route_eco.spef``) and the block's functional
constraints:

.. list-table::
   :header-rows: 1

   * - database
     - SS
     - FF
   * - run 25 (first order)
     - 323.16 ps
     - 186.66 ps
   * - run 27 (second order)
     - 321.56 ps
     - 186.05 ps
   * - release 1.0 closed, sign-off
     - 318.6 ps
     - 184.2 ps

Run 25's figures by this session equal its sign-off's (323.2 and 186.7 ps). The
shorter scan wire brings the arrival 1.6 ps earlier at SS, which supports the
congestion reading. The ECO adds 11 to 13 ps at SS, so the ECO'd database of
run 27 would land about 3 to 5 ps after release 1.0's. Run 27 was not signed off
and the ECO was not run on it.

Run 27 has a hold miss. With the same extraction and the block's functional
constraints at FF, the path from ``scan_in[1]`` to the first flop of its chain
(``u_replay_queue.g_entry[35].entry[22]$_DFF_P_/SI``) reads -0.52 ps, and the
other scan inputs follow at 15.6 ps and more with the flow's 10 ps removed. The
nearest-step order cuts the core domain's chains wherever a length of 784 or
785 flops ends, so a chain can start far from the scan ports at the southwest
corner, on a long wire that placement timing reads too well (RR-1). A third
order must start each chain near its port, or the scan input buffer must sit
beside the chain's first flop.

Run 28: the clock arrival at its cause
--------------------------------------

Run 27's order took back 1.6 of the 4.6 ps, and the shorter scan wire was not
the whole cause. Run 25's routed database was read again with the flow's
extraction (``5_2_route_eco.spef``) to find where the extra insertion delay sits.

- Coupling is more than half of the clock nets' wire capacitance (3.15 of
  6.03 pF over all 1,131 clock nets). With every coupling capacitor dropped on
  reading the parasitics, the mean ``clk`` arrival falls from 323.16 to
  292.02 ps at SS, so about 31 ps of the insertion delay is coupling to the wires
  beside the tree.
- Against run 27, run 25's clock nets carry 56 fF more coupling and 13 fF more
  ground capacitance, with equal resistance: the same tree, with more wire around
  it.
- The clock tree stage gives its 111 root nets a rule of double spacing. The 254
  trunk nets below them, which drive only clock buffers, clock gates and the
  tree's dummy loads, have none. By wire length from the routed database, the
  root nets carry 0.136 fF per um (0.042 of it coupling) and the trunk nets
  without a rule 0.181 fF per um (0.105 coupling). The 766 leaf nets carry
  0.182 fF per um.
- The trunk sets the mean, since each of its nets lies before hundreds of
  registers. Halving the coupling of the trunk nets in the extraction moves the
  mean 11.4 ps at SS, halving it on the leaf nets 4.0 ps.

The global route stage now gives the 254 trunk nets the same double spacing at
the default width (``flow/clock_ndr.tcl``), and leaves the leaf nets at the
default rule. Scaling those nets' wire capacitance in run 25's extraction to the
root nets' 0.136 fF per um predicted 316.43 ps at SS and 182.90 ps at FF, against
318.6 and 184.2 ps for release 1.0's closed database. The scan chains are back in
the Hilbert order of run 25 (commit 619a3b3), which gave the scan inputs 26.95 ps
of hold at FF in the ECO'd database, where run 27's order missed by 0.52 ps.

Run 28 rebuilt the closed flow from the clock tree stage at commit 4dbb120 in the
project's build folder, whose placement is run 25's. The clock tree stage
repeated run 25's (3,187 hold buffers, 5,604 hops on a shared leaf).

.. code-block:: text

   clock_ndr: 254 trunk nets given TCU_CLOCK_TRUNK, 111 already carry the clock tree's rule, 766 leaf nets keep the default rule

Global routing ended with no overflow and added 137 hold buffers. Repair at the
clock tree and at global routing each warned ``RSZ-0064`` once, as in run 25;
the last line of the global-route pass names the scan input
``u_store_buffer.g_entry[7].row[2]$_DFF_P_/SI`` at 12.98 ps, above the 12 ps
margin of hops within one leaf and below the 20 ps margin. Whether that hop is
one of the marked ones was not queried. Detailed
routing ended clean after 2 h 1 min 26 s on 12 threads at up to 25.2 GB, against
1 h 9 min 46 s for run 25: the second and third passes took 29 min each, where
run 27's took 18 and 12 min. For the first 22 min the clock tree and global route
stages of release 1.0 ran beside it in a build folder of their own, and the
passes after that were slow as well, so the spacing rule is taken to make most
of the difference. The setup ECO swapped 24 cells to SLVT in three rounds (flow
timing -1.3 to +6.7 ps).

On the routed database with the flow's extraction the trunk nets now carry
0.135 fF per um (0.041 of it coupling), as the root nets did, and the mean
``clk`` arrival is 317.28 ps at SS and 183.37 ps at FF, within 0.9 ps of the
prediction. ``make signoff-closed`` gave SIGNOFF PASS on tcu with 28 checks, and
the target scripts (4 of 4), the scan shift simulation (9 of 9), the four-state
run and ``tests/hold_margins.py`` passed.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 closed (run 18)
     - run 25
     - run 28
   * - hold buffers (FF report on the sign-off parasitics)
     - 9,042
     - 3,364
     - 3,324
   * - cells (standard cells and macros, no tap or filler)
     - 57,075
     - 51,468
     - 51,428
   * - setup at SS
     - +23.3 ps
     - +24.8 ps
     - +13.5 ps
   * - hold at FF, inside the block
     - +5.04 ps
     - +6.48 ps
     - +12.67 ps
   * - power at TT, workload
     - 64.66 mW
     - 64.54 mW
     - 64.49 mW
   * - wire length
     - 449,529 um
     - 473,026 um
     - 473,774 um
   * - mean ``clk`` arrival at the port registers, SS / TT / FF
     - 318.6 / 232.4 / 184.2 ps
     - 323.2 / 235.5 / 186.7 ps
     - 317.3 / 231.4 / 183.4 ps
   * - mean ``pclk`` arrival, SS / TT / FF
     - within 0.1 ps of run 25
     - 85.2 / 61.8 / 48.6 ps
     - 85.3 / 61.8 / 48.8 ps
   * - detailed routing
     - 2 h 16 min 43 s
     - 1 h 9 min 46 s
     - 2 h 1 min 26 s

Hold at FF in the functional mode by interface, from ``tests/hold_margins.py``:
request lanes 22.64 ps, line-tag port 18.61 ps, policy link 28.96 ps, APB
23.29 ps, scan inputs 17.38 ps. The worst hold inside the block is the SRAM
input ``u_rule_cache.u_bank3.u_ram/ce_in`` at +12.67 ps, then scan hops within
one leaf from +13.16 ps. ``make hold-report`` classes the 3,324 buffers at FF: 205
on scan hops, 1,682 on SRAM inputs, 90 between registers, 1,342 on input ports
and 5 on ``scan_en``.

Run 29: the kit update on run 28
--------------------------------

``make eco-final`` ran the ECO unchanged on run 28's database. The replacement
decomposed 7,869 cells into 16,211 and swapped 3,759, its repair added 1 hold
buffer, and the listing of changed closed cells holds 11,630 names. The
stale-contact rule found every one of 113,173 pin contacts of the 34,746 kept
nets on an access point and took no net:

.. code-block:: text

   stale_contacts: 0 contacts on 0 nets cut from every access point of their pin

The route of the changed nets went from 30,026 violations after its first pass
to 29, then stayed at 12 (2 shorts, 1 spacing and 4 end-of-line on M2, 2 shorts
and 3 spacing on M3) through two passes. It was stopped in its tenth pass after
about 2 h; run 26's route ended clean after 1 h 18 min. Its first 20 min ran
beside run 28's sign-off. The router writes where its violations sit only when it
ends, so their places and the nets on them were not read, and whether the
trunk's spacing rule takes part is not known. The ECO'd database of the head of
main is therefore not built, and the clock arrival stays pending with run 26's
figure.


Run 30: the kit route's violations by pass
------------------------------------------

The kit route now writes its violations after every pass
(``-drc_report_iter_step 1``). Run 30 repeated run 29's route with that one
change, on run 29's replacement, and was stopped after its third pass, once the
cause could be read. Its passes gave the same counts as run 29's (30,026, 3,822,
2,831). After the second pass, 1,165 of the 3,822 violations lay between a clock
net that carries a non-default rule and a supply rail, 850 on the trunk nets of
``flow/clock_ndr.tcl`` and 315 on the clock tree's own root nets, all of them
spacing on M1 (450), M2 (713) or M3 (2). After the third pass the same 1,165 were
still there. A typical one sits at the M1 enclosure of a contact on a pin of one of
the net's clock buffers, 18 nm from the rail, where the rule asks 36 nm:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:clknet_5_0__leaf_clk_regs net:VSS
           bbox = (16.1100, 31.8690) - (16.1460, 31.8870) on Layer M1

The closed route had left these contacts clean. The router narrows a net with a
non-default rule to the default width and spacing where it meets a pin, and marks
those shapes as tapered. The database keeps the shapes but not the mark, and the
router's reader of an existing wire (in its source, the routine that loads a
net's database wire) gives no kept shape a taper. In the ECO
session every kept contact of a ruled net is therefore judged at the rule's
spacing, and the router rips up the clock nets at their pins and routes them
again piece by piece. With only the 111 root nets ruled (release 1.0, run 26)
that ended clean; with 365 it left 12 violations that two passes did not move
(run 29).

The kit route now takes the wires off the 365 nets with a rule and routes them
again from the start, under the same rule and on the clock layers that the
database holds (M4 to M7, the closed flow's), so that each is tapered at its pins
as in the closed flow (commit 8ff49f4). The clock tree's cells, places and sinks
are unchanged, which is what the [frozen] table's ``clock_tree`` compares; its
wires are the ECO's.

Run 31: the kit update on run 28, with the ruled nets routed again
------------------------------------------------------------------

``make eco-final`` at commit 8ff49f4 took run 29's replacement (7,869 cells
decomposed into 16,211, 3,759 swapped, 1 hold buffer). The route took no net by
the stale-contact rule and 365 by their rule, and routed 26,103 open nets, clean
after its ninth pass, in 2 h 0 min 18 s on 14 threads at up to 28.9 GB (run 26:
1 h 18 min 28 s), with no antenna violation:

.. code-block:: text

   kit_route: wires taken off 0 nets with a stale pin contact
   kit_route: wires taken off 365 nets with a non-default rule
   kit_route: 26103 nets to route
   [INFO DRT-0199]   Number of violations = 29031.
   [INFO DRT-0199]   Number of violations = 2612.
   [INFO DRT-0199]   Number of violations = 1602.
   [INFO DRT-0199]   Number of violations = 406.
   [INFO DRT-0199]   Number of violations = 121.
   [INFO DRT-0199]   Number of violations = 36.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.

After the second pass the rule-against-rail violations were 43 (1,165 in run
30). The setup fix started from -29.9 ps (flow extraction; run 26: -46.0 ps) and
swapped 36 cells in four rounds to +11.2 ps, hold +10.8 ps.

The paths before the fix were read with ``report_checks -path_delay max
-path_group clk`` on the routed database before the fix
(``5_2_route_drt.odb``), loaded and extracted as the fix loads it. The eight
endpoints below 0 are all write-data inputs of the tag SRAMs (``wd_in``: six
of bank 0, one each of banks 1 and 2). The worst, from
``u_store_buffer.state_q[0][2]`` to ``u_tag_banks.u_bank0.u_ram/wd_in[52]``,
ends in four hold buffers of the SRAM's 50 ps hold (hold12109 to hold12112,
174 ps together) and passes a net of fanout 26 (``place7287``, 100 ps) that
drives an OR2 of a decomposition (``kit_eco_1220``, 69 ps at a 177 ps input
slew). The fix swapped the logic cells of that path and of the next ones to
faster flavours of the same footprint (``kit_eco_1220`` and ``_50974_`` from R
to L, ``place7287`` from L to SL first), so no cell moved.

``make signoff-eco`` gave SIGNOFF PASS on tcu_eco with 29 checks, and recorded
its figures in runs/signoff.csv. The target scripts (SLVT 2.15%, routed
utilization 55.64%), the scan shift simulation of the ECO'd netlist (9 chains,
6,373 flops), the banned-cell check, the frozen grid check (67,611 lines) and the
check of unchanged cells passed:

.. code-block:: text

   check_moved: 55587 cells before and 63939 after, filler left out
   check_moved: 47716 cells in place with their footprint, 7871 listed cells moved or resized
   check_moved: PASS

``tests/hold_margins.py`` passed on every figure:

.. code-block:: text

   hold_margins: request lanes 21.12 ps at FF, at least 19.76 ps
   hold_margins: line-tag port 17.80 ps at FF, at least 16.81 ps
   hold_margins: policy link 28.39 ps at FF, at least 20.97 ps
   hold_margins: APB 23.12 ps at FF, at least 21.92 ps
   hold_margins: scan inputs 25.59 ps at FF, at least 11.52 ps
   hold_margins: inside the block at least 10.82 ps over both modes and three corners
   hold_margins: clk arrives 328.4 ps at SS, -1.3 ps from 329.7 ps
   hold_margins: clk arrives 239.3 ps at TT, -0.9 ps from 240.2 ps
   hold_margins: clk arrives 189.3 ps at FF, -0.7 ps from 190.0 ps
   hold_margins: pclk arrives 87.8 ps at SS, +0.4 ps from 87.4 ps
   hold_margins: pclk arrives 63.4 ps at TT, +0.3 ps from 63.1 ps
   hold_margins: pclk arrives 49.8 ps at FF, +0.2 ps from 49.6 ps
   hold_margins: PASS

The ECO added 11.1, 7.9 and 5.9 ps to the closed database's mean ``clk`` arrival
at SS, TT and FF (run 28: 317.3 / 231.4 / 183.4 ps). The hold-buffer report on
the sign-off parasitics at FF counts 3,325 buffers: 205 on scan hops, 1,682 on
SRAM inputs, 91 between registers, 1,342 on input ports and 5 on ``scan_en``.
The worst hold is the SRAM input ``u_tag_banks.u_bank1.u_ram/addr_in[2]`` at
+10.82 ps, then scan hops within one leaf from +13.04 ps.

The release 1.1 figures of the head of main against release 1.0's ECO'd
database:

.. list-table::
   :header-rows: 1

   * - figure
     - bar
     - release 1.0 (run 22)
     - run 31
   * - hold buffers (FF report on the sign-off parasitics)
     - at most 6,000
     - 9,046
     - 3,325
   * - cells
     - at most 62,500
     - 65,431
     - 59,780
   * - power at TT, workload
     - below 65.09 mW
     - 65.09 mW
     - 64.91 mW
   * - hold at FF by interface: lanes, line, policy, APB, scan
     - at least 1.0's
     - 19.76, 16.81, 20.97, 21.92, 11.52 ps
     - 21.12, 17.80, 28.39, 23.12, 25.59 ps
   * - hold inside the block, both modes, every corner
     - at least 6 ps
     - 10.36 ps at FF
     - 10.82 ps at FF
   * - mean ``clk`` arrival at the port registers, SS / TT / FF
     - within 5 ps of 1.0
     - 329.7 / 240.2 / 190.0 ps
     - 328.4 / 239.3 / 189.3 ps
   * - mean ``pclk`` arrival, SS / TT / FF
     - within 5 ps of 1.0
     - 87.4 / 63.1 / 49.6 ps
     - 87.8 / 63.4 / 49.8 ps
   * - setup at SS
     - slack at least 0
     - +10.1 ps
     - +11.2 ps
   * - static drop, VDD
     - at most 2.5%
     - 2.23%
     - 2.23%
   * - SLVT share
     - at most 28%
     - 1.93%
     - 2.15%
   * - utilization over the L, routed
     - reported
     - 57.06%
     - 55.64%
   * - ECO route
     - reported
     - 1 h 34 min 42 s
     - 2 h 0 min 18 s

Attempt 3 on the clock arrival, the double-spaced trunk of runs 28 to 31, meets
it in the ECO'd database, and the row in signoff/pending is closed.


Sign-offs beside the ECO
------------------------

Run 31's stage times put a serial release run at about 6 h: the closed flow
about 2 h 50 min (release 1.0's 44 min outside detailed routing plus run 28's
2 h 1 min), the ECO about 2 h 17 min (1.0's 17 min outside its route plus run
31's 2 h 0 min), and the two sign-offs with their scripts about 57 min as in
1.0. ``make signoff`` now starts the closed sign-off as soon as the closed flow
has ended and runs it on 4 jobs beside the ECO, whose 14 threads are kept, then
signs off the ECO'd database (commit 592e157).

The new recipe was run once on the built databases of runs 28 and 31, where
every stage was unchanged. The closed sign-off on 4 jobs, with its target
scripts, scan shift, four-state run and hold margins, took 26 min 32 s
(SIGNOFF PASS, 28 checks); the ECO'd sign-off with its scripts took 13 min
(SIGNOFF PASS, 29 checks), and every script passed. Both wrote their figures
to runs/signoff.csv again, and the file is unchanged. A release run on this
recipe is estimated at about 5 h 20 min; it has not been timed.

The CI build of a clean clone at 1b33726, which runs the flow through
placement on 4 threads, wrote ``1_2_yosys.v``, ``1_synth.odb``,
``2_floorplan.odb`` and ``3_5_place_dp.odb`` byte for byte equal to those of
the project's build folder, which runs 25 to 31 share. ``make grt`` was then
run in that clone, with stage stamps equal to the project's. The scan chain
listing and ``4_cts.odb`` are byte for byte equal. ``5_1_grt.odb`` is not: 344
bytes differ, while its DEF, the global routing guides of every net in their
order and the stage log (but for run times) are equal. The difference is the
numbering of the pin-access classes of ``BUFx16f_ASAP7_75t_R``, which the
stage's pin access computes: two instances (``load_slew13227``,
``wire13229``) carry class 2 in one database and 3 in the other, with the same
preferred access points. Whether detailed routing then differs was not run.
The sign-off command's record check allows 2% on each figure, slack on the
scale of the period, so a release run can pass it without equal databases, but
the release's figures would then be its own, not run 28's and run 31's.


Not checked
-----------

- The rule against DRT-1231 was not shown on release 1.0's stopping pin in
  the runs of this record; it was later shown on release 1.0's rebuilt
  database (runs 33 and 34, run record 20). ``tests/eco/stale_on_pin.tcl``
  reports the rule taking no net and the net of
  ``u_issue.p2_check_q[0][64]$_DFF_P_/D`` kept on run 29's replacement, as the
  kit route found, and it fails on a pin that does not exist (``stale_on_pin:
  FAIL no pin u_nothing/X``).
- runs/signoff.csv holds run 28's figures for tcu and run 31's for tcu_eco,
  each from a whole sign-off run. The release run of 1.1 (run 32) rebuilt both
  databases byte for byte and is recorded in run record 19.
- Where run 29's 12 violations sat was not read; run 30 found the cause in
  its earlier passes, and run 31 does not show whether the 12 were of that cause.
