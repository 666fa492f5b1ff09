Tag check unit integration notes
================================

The tag check unit (``tcu``) is hardened once and placed eight times on the chip,
one copy beside each core's L1 data array. Each copy faces the core's load/store
unit on its west edge and the L1 data array in the notch of its L-shaped outline.
The policy link to the handler on the monitor core, the APB bus, scan, clocks and
resets enter on the south edge. The behaviour at each port and register is given
in the Tag check unit interface.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 15 35 50

   * - port
     - connect to
     - notes
   * - ``clk``
     - the clock of the core that the copy serves, 900 MHz
     - The load/store unit, the L1 line-tag logic and the far end of the policy
       link must be timed on this clock. The policy link has no synchronizer in
       the block, so a handler end on another clock must cross into ``clk``
       outside it.
   * - ``pclk``
     - the APB clock, 100 MHz
     - Asynchronous to ``clk``. All crossings are synchronized inside the block.
   * - ``rst_n``
     - the core's reset, active low
     - Connect the same reset to the handler's end of the policy link, because
       both ends share the core reset.
   * - ``presetn``
     - the APB reset, active low
     - Can be asserted without ``rst_n``.
   * - ``scan_en``
     - the chip's scan enable
     - Must be low in functional use. In scan shift both clocks run at 100 MHz.

Each reset is asynchronous at its pin and passes a two-stage synchronizer in its
own domain. All other flip-flops are reset synchronously, so you must keep a
clock running while its reset is asserted. The number of cycles from the release
of ``rst_n`` to the first ``reqN_ready`` is recorded in the run records of the
core reset test.

Either reset can be asserted alone. Asserting ``rst_n`` drops all checks in the
block without a result, clears the policy link credits and the rules, and resets
CTRL and the counters. After it, note the following:

- The request lanes and the line-tag port accept no transfer until the 256-cycle
  clear of the rule cache has ended. Wait for ``reqN_ready``,
  ``line_fill_ready`` and ``line_evict_ready``.
- The tag SRAMs keep their contents, but pending stores that had not drained are
  lost. The L1 must refill each line that it keeps before it checks that line.
- CTRL resets to zero, so software must set the enable again.
- An APB access made while the ``clk`` domain is in reset or in its clear
  completes after one wait state with ``apb_pslverr``. Software can retry an
  access until it completes without an error, which shows that the clear has
  ended.

A reset of ``presetn`` alone returns the APB side to idle and abandons an access
under way. The checks on ``clk`` go on throughout.

Port timing budgets
-------------------

A budget is the delay outside the block, counted from the mean clock arrival at
the block's port registers. The minimum outside delay is zero, so hold at the
ports is checked with no delay outside. In the sign-off runs each port is
driven by a ``BUFx2_ASAP7_75t_R`` and loaded with 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 22 10 14 14 40

   * - interface
     - clock
     - inputs
     - outputs
     - left inside the block (period less budget)
   * - request lanes (``req*``)
     - ``clk``
     - 445 ps
     - 500 ps (``reqN_ready``)
     - 666 ps for requests, 611 ps for the ready
   * - result lanes (``rsp*``)
     - ``clk``
     - none
     - 500 ps
     - 611 ps
   * - line-tag port (``line_*``)
     - ``clk``
     - 500 ps
     - 500 ps
     - 611 ps
   * - policy link (``pol_*``)
     - ``clk``
     - 610 ps
     - 610 ps
     - 501 ps
   * - APB (``apb_*``)
     - ``pclk``
     - 4 ns
     - 4 ns
     - 6 ns
   * - all ports in scan shift
     - both, at 100 MHz
     - 4 ns
     - 4 ns
     - 6 ns

``reqN_ready`` has the 500 ps budget of a result because the load/store unit
samples it as it does a result. The policy link has the largest budget because
it runs to the far side of the tile.

In scan shift, ``scan_en`` is timed as data with its 4 ns budget against
``clk``, into the scan flops and clock gates of both domains. Pulse ``clk`` and
``pclk`` from one tester edge in shift, so that the APB domain's scan flops see
``scan_en`` against that edge too. Give the capture pulses of ``clk`` and ``pclk``
separate tester cycles. The shift mode's constraints check no hold between the
two domains, because ``pclk`` reaches its registers about 240 ps (SS) and 140 ps
(FF) before ``clk`` reaches its own, so a capture on one edge could take data
from the other domain's capture on a good part. The functional mode holds
``scan_en`` low.

Hold margin at the boundary
---------------------------

Every input is checked for hold with no delay outside, counted from the mean
clock arrival at the block's registers. In the ECO'd database of release 1.1
that arrival is 189.3 ps after the edge at the ``clk`` pin at FF and 328.4 ps
at SS (190.0 and 329.7 ps in release 1.0). The worst hold slack of the ECO'd
database is +10.82 ps at FF, inside the block, and every interface keeps at
least the margin of release 1.0. The figures below come from release 1.1's
run (run 32), whose databases and figures equal those of runs 28 (closed) and
31 (ECO'd), read by ``tests/hold_margins.py``, which ``make signoff-eco`` runs
with release 1.0's figures as floors.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - inputs
     - worst hold slack at FF, functional mode, ECO'd 1.1
     - the same, closed 1.1
     - ECO'd 1.0
   * - request lanes (``req*``)
     - 21.12 ps
     - 22.64 ps
     - 19.76 ps
   * - line-tag port (``line_*``)
     - 17.80 ps
     - 18.61 ps
     - 16.81 ps
   * - policy link (``pol_*``)
     - 28.39 ps
     - 28.96 ps
     - 20.97 ps
   * - APB (``apb_*``)
     - 23.12 ps
     - 23.29 ps
     - 21.92 ps
   * - scan inputs (``scan_in*``, ``scan_apb_in``)
     - 25.59 ps
     - 17.38 ps
     - 11.52 ps

Inside the block the smallest hold slacks are on the SRAM inputs, where the
fakeram asks for 50 ps of hold, and on scan hops between flops of one clock
leaf, which the flow repairs to a margin of 12 ps.

The slack of an interface is what the chip top can spend. A register outside
that launches into the block may clock earlier than the block's capture time
(the arrival at its ``clk`` pin plus 189.3 ps at FF in the ECO'd database) by
no more than its own minimum delay to the port plus that slack. The figures
include the 8 ps hold uncertainty, so do not count it again.

The margins stand for the clock as sign-off drove it, with the ``clk`` pin driven
by a ``BUFx2_ASAP7_75t_R``. Drive each copy's ``clk`` pin with an edge at least
as sharp, and time the top with common-path pessimism removal, so that the
block's tree keeps the skew that it was signed off with. Flat timing at the top,
with eight copies on one clock network, can read hold inside a block a few
picoseconds worse than the block alone, which is about the whole margin of the
scan inputs. Time the top flat with each copy's SPEF before the chip is signed
off.

Floorplan and the notch
-----------------------

The outline is an L. It is the bounding box less a notch at the northeast of
about a quarter of its area, and the L1 data array is placed in that notch. The
notch holds no rows, cells, signal wires or power grid of the block. The
hand-off LEF describes the L, so the array can be placed in the notch. See the
Tag check unit specification, section Floorplan.

.. list-table:: Pin edges
   :header-rows: 1
   :widths: 30 70

   * - edge
     - interface
   * - west
     - request and result lanes, lane 0 to lane 2 from north to south
   * - notch, west and south faces
     - line-tag fill and evict, facing the L1 array
   * - south
     - policy link, APB, scan, clocks and resets

The notch size follows from the block, not from the array. It is about a
quarter of a bounding box that is sized for a 52% starting utilization. If you
own the L1 data array, you must confirm that the 32 KB array (262,144 bits) and
its connection to the line-tag pins fit in the notch, before RTL freeze, because
the outline is fixed then. The outline now stands at a box of 207.36 x 190.08 um with a notch of
108.00 x 90.72 um (9,798 um2), and is fixed at RTL freeze. The design review
estimated that a 32 KB array at fakeram density needs at least 11,000 um2, so the
fit must be confirmed.

Signals route on M1 to M7. M8 and M9 carry power, and the block's supply pins
are its M9 straps. The block's limit for static drop (2.5% per rail) applies
from those straps inward, so the drop in the chip grid up to them adds to it.
The drop run assumes bumps with 16 um pads, 50 um apart on each rail, each pad
landing on one M9 strap of its own rail. Each bump then feeds its strap at five
points over the pad's 16 um. A top that feeds the straps at single points, or
from fewer bumps, will see more drop than the block's sign-off.
The drop run counts 3 mW for each 256x64 macro and 5 mW for each 256x128 macro,
on top of the power in the macro Liberty.

Integration rules
-----------------

The block keeps its ordering rules only when the blocks around it keep these:

1. The L1 must send the evict of a line before the fill that replaces it. A fill
   accepted first is written first, and the evict then returns the new line's
   tags.
2. The policy handler's code, data and link path must never depend on a line
   transfer from an L1 whose checks it serves. A check that waits for the
   handler can hold back an evict of its line. If the handler waits for that
   evict, both cores stop.
3. The load/store unit must take a result in the cycle that it is valid, because
   the result lanes have no ready.

Policy link
-----------

Both ends of the link reset with ``rst_n`` and start with no credits. Seen from
the handler, the protocol runs as follows:

1. Wait for the block's first fill credit, which comes after the clear, before
   you send a fill.
2. Give miss credits with one-cycle pulses on ``pol_miss_credit``, one for each
   miss message that you can take. The block keeps at most 15. It counts
   credits given during the clear, but loses those given while the ``clk``
   domain is still in reset, so give yours after the first fill credit.
3. The block sends a miss message only while it holds a credit. At most one miss
   is outstanding, and the block waits for its answer for as long as you take.
   While it waits, the replay queue fills and then the load/store unit is held
   off.
4. Answer a miss with an install (command 0) of the same key. A remove, or an
   install of another key, does not answer it.
5. Send a fill only while you hold a fill credit. The block returns two credits
   after the clear and then one for each fill that it has installed, removed or
   ignored. A fill that finds both fill buffer entries full is dropped.

You can send installs that answer no miss, and removes, at any time that you
hold a credit. Fills are applied in arrival order. You can receive a miss for a
key that you have just installed, when the check read its set before the install
was written, and after a flush for any rule sent before it. An install that
answers a miss before its message has been sent leaves the message to be sent
late, once a credit is held, unless a newer miss's message replaces it. Such a
late message can be unanswered beside the outstanding miss's. Answer each of
these with an install as well.

APB access
----------

The APB side holds only the bus interface. The registers are in the ``clk``
domain and are reached through a four-phase handshake, so ``apb_pready`` stays
low while the request crosses into ``clk`` and its acknowledge crosses back. An
access therefore takes several ``pclk`` cycles. The access time measured on the
testbench is recorded in the run records. A write needs ``apb_pprot[0]`` set.

Release 1.2 registers
~~~~~~~~~~~~~~~~~~~~~

Release 1.2 is to add three fault capture registers in the ``clk`` domain
(FAULT_TAGS at 0x030, FAULT_CHECK at 0x034, FAULT_WORD at 0x038), described in
the Tag check unit interface, section Fault capture registers. The databases of
runs 47 and 50 do not hold them, so software that probes 0x030 to 0x038 gets
``apb_pslverr``, as for any unmapped address. No port, pin or pin order is to
change, and the capture is to keep the hold figures at every interface and the
mean clock arrival within 5 ps of the database that it is taken on.

Hand-off views
--------------

The hand-off views are built from the routed database by ``make views``, as
described under Building the views below. The views are:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - view
     - use
   * - GDS
     - layout of the block, for chip assembly and the chip's DRC and LVS
   * - LEF
     - abstract of the L outline, the pins and the routing blockages, for
       placing the block and the L1 array in its notch
   * - Liberty
     - timing model of the block's ports, for timing the chip with the block as
       a cell
   * - netlist
     - gate-level Verilog of the block, for chip simulation and timing
   * - SPEF
     - parasitics of the routed block, for timing the chip flat
   * - SDC
     - the block's constraints for the functional and scan shift modes, with the
       budgets above

The hand-over holds two databases, the closed one and the one that takes the
kit update by ECO, with their views, the pin order (doc/pin_order.txt) and the
ECO scripts (flow/eco.mk and flow/eco/). ``make views`` writes the closed
database's views to build/views and ``make views-eco`` the ECO'd database's to
build/views_eco. Whether each database signs off is recorded in the run records.

Kit update
----------

The kit update bans every AND-OR and OR-AND cell of four or more inputs and
every SLVT cell of the smallest drive of its family, and raises wire capacitance
by 10% on M2 to M7. The ECO'd database takes it. In it each banned compound cell
is two or three allowed cells of the same function, each banned SLVT cell is the
LVT cell of the same footprint, and the nets of the changed cells are routed
again. The outline, pins and pin order, the SRAM placement, the clock tree and
the supply grid are the closed database's. The 13 dummy loads of the clock tree
are the one change to the tree, each the LVT cell of the same footprint in the
same place. The ECO routes the tree's 365 nets with a non-default rule (its
root and trunk) again under that rule, so the ECO'd clock wiring is its own,
with the same cells, places and sinks. Its SPEF and Liberty views are extracted
with the update's rules.

Place the ECO'd database. In release 1.1 it signs off against the same limits
with the update's extraction. Its figures, from release 1.1's run (run 32,
equal to run 31's), with release 1.0's in brackets:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ECO'd database
     - SS
     - TT
     - FF
   * - mean clock arrival at the ``clk`` port registers, from the ``clk`` pin
     - 328.4 ps (329.7)
     - 239.3 ps (240.2)
     - 189.3 ps (190.0)
   * - mean clock arrival at the ``pclk`` port registers, from the ``pclk`` pin
     - 87.8 ps (87.4)
     - 63.4 ps (63.1)
     - 49.8 ps (49.6)
   * - worst setup slack, functional mode
     - +11.2 ps (+10.1)
     - +199.7 ps (+203.9)
     - +283.8 ps (+288.4)
   * - worst hold slack, functional mode
     - +38.3 ps (+17.9)
     - +21.8 ps (+14.7)
     - +10.8 ps (+10.4)

Every arrival is within 1.3 ps of release 1.0's, so a top balanced to 1.0's
arrivals keeps its skew to within that. The closed database (runs 28 and 32) gives
317.3, 231.4 and 183.4 ps at ``clk`` and 85.3, 61.8 and 48.8 ps at ``pclk``.
The static drop of the ECO'd database is 2.23% on VDD at 64.91 mW, and its
clock-pin slew is 54.3 ps at TT.

Antennas are not checked. The installed kit's LEF files hold no antenna rules, so
the flow's antenna repair finds nothing and the sign-off reports the check as not
applicable. Plan your own antenna check of the block at the chip level.

The supply feed is the same as the closed database's: five points 4 um apart
along the M9 strap under each bump's 16 um pad, 12 bumps a rail.

Changes in the mended layout
----------------------------

Runs 43, 47 and 48 lay the block out again from RTL that mends two faults of release 1.1,
described in the Tag check unit design review, section Defects of release 1.1.
At the pins you see two changes. A core reset that meets an APB access leaves it
the response that the ``clk`` side served, or ``apb_pslverr``, and never a cleared
response. FLUSH writes that wait for a running clear are carried out as one
clear, which installs before it only the fills received before the last of them.
Ports, pins, pin order, outline and the mode constraints (but for the reason of
the shift mode's crossing waivers) stay as in release 1.1,
so their databases fit 1.1's place and wiring. Run 47's closed database is signed
off; its netlist, scan chain order, clock arrivals and hold margins are new.
``scan_en`` enters through one ``BUFx2_ASAP7_75t_R`` beside its pin, as every
other input does, put in by the clock stage, so the pin's load is that buffer's
input. The ECO'd database of this layout (run 50) gives SIGNOFF PASS. Its fix
stage puts the input buffers of the slowest port paths in RVT, so that each
interface keeps release 1.1's hold. It gives these hold slacks at FF in the
functional mode, beside run 47's closed database and release 1.1's ECO'd one:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - inputs or clock
     - ECO'd, run 50
     - closed, run 47
     - ECO'd 1.1
   * - request lanes (``req*``)
     - 24.64 ps
     - 21.93 ps
     - 21.12 ps
   * - line-tag port (``line_*``)
     - 18.88 ps
     - 16.05 ps
     - 17.80 ps
   * - policy link (``pol_*``)
     - 29.37 ps
     - 25.90 ps
     - 28.39 ps
   * - APB (``apb_*``)
     - 25.49 ps
     - 23.68 ps
     - 23.12 ps
   * - scan inputs (``scan_in*``, ``scan_apb_in``)
     - 25.92 ps
     - 28.82 ps
     - 25.59 ps
   * - inside the block, both modes
     - 7.01 ps
     - 7.59 ps
     - 10.82 ps
   * - mean ``clk`` arrival at the port registers, SS / TT / FF
     - 316.0 / 230.3 / 183.3 ps
     - 304.3 / 222.3 / 176.8 ps
     - 328.4 / 239.3 / 189.3 ps
   * - mean ``pclk`` arrival at the port registers, SS / TT / FF
     - 89.7 / 64.7 / 51.0 ps
     - 86.9 / 63.0 / 49.7 ps
     - 87.8 / 63.4 / 49.8 ps

Every interface keeps release 1.1's hold, but the ``clk`` arrival is 12.4 ps
(SS) to 6.0 ps (FF) earlier. The block's outputs then launch earlier and its
inputs are captured earlier than a top built on 1.1's figures expects, which
costs the top hold on the block's outputs and setup on its inputs. Time the top
again with the ECO'd database's views (``make views``, ``build/views_eco``) and
its SPEF before placing it. The
figures in the sections above are release 1.1's; for this database use the
ones in this table.

Changes from release 1.0
------------------------

Release 1.1 is commit db6b617 (tag ``v1.1``). It is a drop-in for release
1.0. The RTL, the constraints, the outline,
the pins and pin order, the SRAM placement and the supply grid are those of
1.0. The ECO'd block carries 3,325 hold buffers instead of 9,046, and 59,780
cells instead of 65,431. The scan chains keep their ports, domains and lengths, but
their order is new: each chain follows the built clock tree, so that most hops
join flops on one clock leaf. Take the chain order from the flow's
``scan_chains_tree.txt`` (one line a flop, scan input first) and generate the
test patterns again. The hold margins by interface and the clock arrivals above
replace 1.0's. ``make views`` was built from the release run's databases and
each LEF passed the scratch-top check; whether those LEF files equal 1.0's was
not compared, and the Liberty views, SPEF and netlists are new.

Building the views
------------------

``make views`` writes the views of both databases: the closed one's into
``build/views`` from the flow's routed result (``6_final.odb``, ``6_final.gds``
and ``6_final.v`` of the base flow), and the ECO'd one's into
``build/views_eco`` from the ECO's (the same files of the eco flow), extracted
with the kit update's rules. ``make views-closed`` and ``make views-eco`` write
one set each. A set is written again whenever the content of its database, the
constraints, the view scripts or the extraction rules changes. The steps that read
the database run one after another, each in an openroad session of its own with
``NUM_CORES`` threads. The pin order (doc/pin_order.txt) is the same for both
databases, and the ECO is the scripts in flow/eco and flow/eco.mk.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - file
     - how it is made
   * - ``tcu.gds``
     - copy of the flow's final GDS
   * - ``tcu.v``
     - copy of the flow's final netlist, which the flow writes without
       physical-only cells (fillers, decaps and taps)
   * - ``tcu_func.sdc``, ``tcu_shift.sdc``
     - copies of the mode constraints. Both source ``/opt/signoff/sdc.tcl``,
       which refers the port budgets to the mean clock arrival at the port
       registers.
   * - ``tcu.spef``
     - extracted by OpenRCX from the routed database, with the kit's rules
       (``rcx_patterns.rules``) for the closed database and with the update's
       (``build/eco/rcx_kit_update.rules``, M2 to M7 capacitance 10% up) for the
       ECO'd one
   * - ``tcu.lef``
     - abstract written by ``write_abstract_lef``, with its obstructions
       replaced as described below
   * - ``tcu_SS.lib``, ``tcu_TT.lib``, ``tcu_FF.lib``
     - timing models written by ``write_timing_model``, one for each corner

The kit's extraction rules hold one process corner, and so do the update's, so
the one SPEF of each database serves its SS, TT and FF timing models alike.

Each timing model is written in a session that loads the Liberty of its corner
alone, together with the single view of the fakeram macros. The session links
``tcu.v``, reads ``tcu.spef`` and the functional constraints, and propagates the
clocks, so the clock latency inside the block is part of every arc. It fails if
a cell of the netlist has no Liberty, or if a driver with a load has no
parasitics. The ``set_driving_cell`` commands are skipped while the constraints
are read, because ``write_timing_model`` adds the driving cell of the clock port
to every arc. The port delays, loads and derates of the constraints are left out
of the model by OpenSTA, so you apply the chip's own. The models are of the
functional mode, in which ``scan_en`` is held low and has no arc.

The abstract that ``write_abstract_lef -bloat_occupied_layers`` writes
obstructs each layer over the whole bounding box, notch included, and a scratch
top with the L1 data array in the notch then fails global routing (GRT-0116).
The views step therefore obstructs every layer that the block uses, and every
routing layer, over the two rectangles of the L only, and adds an ``OVERLAP``
polygon of the L. The notch has no obstruction on any layer. The supply pins
``VDD`` and ``VSS`` are the block's M9 straps. Pins lie under the obstruction of
their own layer, as in the tool's own abstracts.

Every build reads ``tcu.lef`` back into a scratch top. A ``fakeram_256x64`` in
the notch stands in for the L1 data array and is wired to eight pins on the
notch faces. Four west pins go to ports, two nets cross the arms, and all are
placed and routed in detail. The check fails if a layer leaves part of the L
unobstructed or obstructs the notch, if a cell overlaps the L, if routing leaves
a violation, or if a wire enters the L further than 0.3 um from its edge.

Note that the kit's technology LEF has no ``OVERLAP`` layer. OpenROAD warns
(ODB-0176) when it reads ``tcu.lef`` and ignores the polygon, and its placers
then treat the whole bounding box as taken. In the scratch top a cell dropped
into the notch was moved above the block by detailed placement, while routing
used the notch. Place the L1 data array in the notch by script, with a fixed
status, and expect no standard cells there from the placer. With a copy of the
technology LEF that defines the ``OVERLAP`` layer, the detailed placer kept that
cell in the notch.
