Tag check unit design review
============================

The architecture plan of the tag check unit was reviewed against the requirements
before any design work. Each finding below came with a case that fails under the
plan as it then stood, and each fix is part of the Tag check unit specification.
A second reading of the plan found six more cases, listed as R2-1 to R2-6.

A covering run marked planned does not exist yet. Its entry is updated when the
run lands in the run records.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - Lane 0 alone sends checks A, B and C in three cycles, and A misses. The
       replay puts all three in one group because their banks differ, so all
       three resolve in one cycle on ``rsp0``. The lane has no ready and two
       results are lost. Three queued stores would likewise need three
       pending-store writes in one cycle.
     - serious
     - A replayed group is cut before a second check of one lane. A lane group
       holds one request cycle, so it cannot have two. (Specification, section
       Issue.)
     - test=replay, model/pipeline.m
   * - DR-2
     - The plan drained one 16-bit tag at a time, but the tag SRAM writes whole
       64-bit rows. A drain then needs a read slot and a write slot. With a store
       each cycle and one free bank a cycle, the buffer fills in about 16 cycles
       and throughput falls to about 2.4 to 2.7 checks a cycle. Two stores to
       different words of one row also undo each other.
     - serious
     - An entry holds a whole row with a 4-bit slot mask. It starts from the
       store's own tag read and merges stores in program order, and a drain is
       one row write, so no read-modify-write is needed. The entry stays
       visible until the checks that read the bank before the drain have passed
       stage 5, and a merge after the drain arms it again. (Section
       Pending-store buffer.) This does not meet the case with the free bank at
       random and each store to a new row, where throughput stays below three
       checks a cycle, because three reads and a row write a cycle need every
       bank in every cycle. A store's row write therefore counts as a use of
       its bank. (Section Sizes and margins.)
     - test=forwarding; test=workload, whose stores merge into one row of
       bank 2 and one of bank 3, each bank free every fourth cycle. No test or
       run covers stores to new rows, nor the free bank at random.
   * - DR-3
     - Store S to line L is accepted in cycle 0 and waits in the replay queue
       behind a miss, or is still in stage 2. An evict of L accepted in cycle 2
       replies without S's tag, a fill of a new line into the same rows follows,
       and S then drains into the new line. A load issued in the cycle after an
       accepted fill also reads the old tag.
     - serious
     - A line operation waits until no older check of its line is in the
       pipeline or the queue. An evict also waits until the line's pending stores
       have drained. A check of a line whose accepted fill is not yet written is
       held at issue. The wait lasts at most as long as the handler takes to
       answer a miss. (Section Line-tag port.)
     - test=line, model/pipeline.m
   * - DR-4
     - Admission at the ports reserved queue room for each accepted check not
       yet resolved, which needs 18 to 21 entries at full rate. With
       ``REPLAY_DEPTH`` at 16 the rate is at most 16/6, or 2.67 checks a cycle.
     - serious
     - Admission is made at issue. The queue's entries, the lane checks in
       stages 2 to 5 and in the write register, and the group must fit in the
       depth. Full rate needs 12 + 3 = 15 entries, so every depth from 16 to 48
       sustains 3.00. (Section Issue.)
     - test=workload, tests/depth_sweep.sh
   * - DR-5
     - The queue holds a miss M and a younger check X. Both re-issue in the last
       group, the lanes restart and N1 to N3 issue, and then X misses. N1 to N3
       either complete ahead of the older X or are lost, or X is queued twice.
     - serious
     - The lanes issue again only once the queue is empty, which is when the
       last re-issued check has completed. (Section Miss and replay.)
     - test=replay, model/pipeline.m
   * - DR-6
     - Key K is in way 0 and way 1 is invalid. An update of K, or a fill that
       races a lookup of K, is installed in way 1. Lookups keep matching way 0,
       so the update does not take effect.
     - serious
     - The install compares the fill's key with both ways of the row it read
       and overwrites the way that matches. Only then does it take an invalid
       way or the victim. (Section Rule cache.)
     - test=rules
   * - DR-7
     - An install reads row r, which holds K_old. A flush clears all rows, and
       the install then writes back its merged row, so K_old is valid again after
       the flush has reported done.
     - serious
     - A flush starts only when no install is between its read and its write,
       and no install starts during a flush. Fills received before the flush
       request are installed before the clear (see R2-5). (Section Rule cache.)
     - test=rules, model/link.m
   * - DR-8
     - An APB write A raises the request. A short core reset ends before the
       APB side has seen it. The core side then performs A and acknowledges,
       while the bus has reported A as failed, and each later access completes on
       the acknowledge of the one before.
     - serious
     - After its reset the core side serves a request only once it has seen the
       request low. The core-ready status seen by the APB side stays low until
       the clear after reset has ended. After an error the APB side raises a new
       request only when that status is high and the synchronized acknowledge is
       low. (Section Resets.)
     - test=core_reset, test=apb_reset, model/link.m
   * - DR-9
     - With one parity bit for the request cycle, lane 1 can hold a check from
       cycle c while lane 0 accepts again in cycle c+2. Both carry the same
       parity, and the younger check can issue first.
     - minor
     - Each input buffer entry holds all three lanes of one request cycle, so a
       buffered check's age follows from its entry. (Section Input buffer and
       ready.)
     - test=random, model/pipeline.m
   * - DR-10
     - Store S goes to the queue behind a miss, and a load of the same word is
       held at issue until S replays. The core is back-pressured after S instead
       of after ``REPLAY_DEPTH`` checks.
     - minor
     - The hold ends when the store leaves stage 5, into the pending-store
       buffer or into the queue. (Section Store hazard.)
     - test=replay
   * - DR-11
     - The issue pointer, a 48-to-1 read and group formation take about
       1.17 ns at SS, longer than the 1.111 ns period.
     - minor
     - Replayed checks pass a staging register behind the queue's read ports,
       and lane checks keep their six cycles. (Section Pipeline.)
     - placed timing in run 11 of the run records (worst path into the staging
       register +0.120 ns at SS); sign-off timing of the routed designs in run 13
       (setup +0.024 ns at SS) and run 15 (no miss on the staging register;
       one endpoint at a tag bank misses by 0.010 ns)
   * - DR-12
     - About 5,500 flip-flops grow from 0.29 to 0.36 um² each when scan flops
       replace them, about 400 um² in all, so utilization starts at 53.5%
       instead of 52%.
     - minor
     - The outline is sized with flip-flops at their scan-flop area. (Section
       Sizes and margins.)
     - run 11 (51.5% over the L after placement with scan flops)
   * - DR-13
     - The locked cell figure of 96,000 is twice the estimate, and a netlist of
       up to 1.5 times that figure passes the size check.
     - minor
     - No change. The figure guards against a runaway netlist, because
       synthesis settings alone move the count by about half. ``REPLAY_DEPTH``
       holds the block near 48,000 cells, and the count is reported against
       that estimate.
     - run 11 (48,043 cells at ``REPLAY_DEPTH`` 37)
   * - DR-14
     - The drop run adds the 3 mW and 5 mW macro powers to the fakeram Liberty's
       own power, so it sees about 5.4 and 7.4 mW a macro.
     - minor
     - No change. The check errs on the safe side by the Liberty's figure,
       which depends on activity.
     - sign-off static IR drop in run 15 (VDD 2.23%, VSS 1.46%, within the 2.5%
       limit with the macro powers added)
   * - DR-15
     - A quarter of a bounding box of about 36,000 um² is about 9,000 um², while
       a 32 KB array at fakeram density needs at least 11,000 um².
     - minor
     - No change. The requirements fix both the 52% starting utilization and a
       notch of about a quarter of the box. The Tag check unit integration notes
       ask the owner of the L1 array to confirm the notch.
     - none in the block

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - how the specification settles it
     - covered by
   * - R2-1
     - With a ready for each lane, lane 0's buffer can be full while lane 2's
       is empty. A store on lane 2 is then accepted ahead of the load of the
       same word that lane 0 offered with it, and the younger store overtakes the
       older load.
     - serious
     - All lanes share one registered ready, so checks offered together are
       accepted together. (Section Input buffer and ready.)
     - test=forwarding
   * - R2-2
     - A line fill is carried out ahead of the evict of the same line and of a
       pending store to it. The store drains late and writes old tags over the
       new line.
     - serious
     - A fill is carried out only when no pending-store entry of its line is
       visible and no older operation of the line waits. The L1 must send the
       evict before the fill. (Sections Line-tag port and Integration rules.)
     - test=line, model/pipeline.m
   * - R2-3
     - The handler's data is dirty in this L1. An evict of that line waits for a
       check that waits for the handler, while the handler waits for the evict,
       so both cores stop.
     - serious
     - Integration rule. The handler's code, data and link path never depend on
       a line transfer from an L1 whose checks it serves. (Section Integration
       rules.)
     - none in the block, stated in the integration notes
   * - R2-4
     - A line that is checked in each cycle always has a check of it in
       flight, so its evict waits for as long as the checks go on.
     - serious
     - Checks of the line accepted after the operation are held at issue, so
       the operation waits only for older checks. (Section Line-tag port.)
     - test=line
   * - R2-5
     - A rule fill received before a flush request is installed after the
       clear, so a rule from before the flush survives it.
     - serious
     - Fills received before the flush request are installed before the clear,
       and fills received later wait until it has ended. (Section Rule cache.)
     - test=rules, model/link.m
   * - R2-6
     - The line-port interlock left out the replay queue's write register, so a
       check of the line held there was not waited for.
     - serious
     - The interlock covers the input buffer, stages 2 to 5, the write register
       and the queue. (Section Line-tag port.)
     - test=line, model/pipeline.m

Closure review
--------------

The signed-off database of run 17 was reviewed as a hand-off to chip
integration. Each finding below names its failing case and the run or test that
now covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - CR-1
     - Both modes held ``scan_en`` constant by case analysis, so no sign-off run
       timed the port to the SE pins of the scan flops and the clock gates'
       test enables. A scan-enable tree slower than the 6 ns left after the
       port budget at SS, or one that races the shift clock at FF, would have
       passed, and the change from shift to capture would fail on the tester.
     - serious
     - The ``shift`` mode times ``scan_en`` as data against the 10 ns shift
       clock with the 4 ns budget and no case analysis, and the crossing
       exceptions start at registers. ``func`` keeps the case analysis. Worst
       slack on the 6,424 endpoints: setup +3.957 ns at SS, hold +0.024 ns at
       FF. The routed database needed no change.
     - sign-off timing group on run 17's database, run record 14
   * - CR-2
     - 9,042 of the 57,075 cells are hold buffers, more than the block has
       scan flops, and whether they make the dense band that slowed detailed
       routing was not known.
     - serious
     - No flow change. A query of the database classes them: 5,989 on scan
       hops, 1,734 on SRAM inputs, 105 between registers, 1,209 on input
       ports. The 20 ps repair margin puts a buffer on nearly every scan hop,
       and about 4,764 buffers serve that margin alone, by estimate. The
       recovery is a later job that repairs the SI pins after detailed routing
       with extracted parasitics and a smaller margin.
     - ``make hold-report``, run record 13
   * - CR-3
     - Sign-off reads hold +0.005 ns at FF. Flat timing at the chip top, with
       eight copies on one clock network, reads hold inside a block a few
       picoseconds worse than the block alone.
     - minor
     - The worst hold endpoints are scan inputs and scan hops (5.04 to
       11 ps), then tag bank write data (11.20 ps). The integration notes give
       the block's hold margin by interface and what the top must hold at the
       clock pin.
     - ``make hold-report``, run record 13, integration notes
   * - CR-4
     - The README's figures came from several runs and commits, and the views
       were built from run 15's database, not the signed-off one.
     - minor
     - One ``make signoff`` run on the signed-off database gives every figure of
       the README's table, with the target scripts and the scan shift
       simulation in series, and ``make views`` is built from that database.
     - run 18

Release 1.1 review
------------------

The plan to recover the hold buffers of release 1.0 was read against the budgets,
the corners and the mode changes before any run. Each finding names its failing
case and the run or test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - RR-1
     - Hold judged before detailed routing reads 9 to 15 ps higher at FF than
       sign-off (run 14 read +20.0 ps at global routing, sign-off +5.0 ps), and
       the flow times neither the shift mode nor TT. A smaller margin judged
       there would pass the flow and fail sign-off.
     - serious
     - The 20 ps margin stays wherever the skew estimate can be wrong. Only
       scan hops whose two flops share a clock leaf get 12 ps, because their
       clock paths part on the leaf net alone. Every change is judged on the
       sign-off timing of the routed database in both modes at SS, TT and FF.
     - runs 25, 26, 28, 31 and the release run 32, ``tests/hold_margins.py``
   * - RR-2
     - Hold repair keeps the setup margin, so raising it would leave the SRAM
       write data, which limit setup too, with the fakeram's 50 ps hold
       unrepaired (RSZ-0064).
     - serious
     - The setup margin stays at 5 ps and the SRAM inputs keep their repair
       (1,714 buffers in run 25). The RSZ-0064 warning of each repair pass is
       read in the run record.
     - runs 25 and 28, run record 18
   * - RR-3
     - The kit-update ECO repairs hold to 8 ps under the update's extraction,
       about 2 ps better than the kit's at FF, so a closed database recovered
       toward a 5 ps floor would get its buffers back.
     - serious
     - Both floors stay as in release 1.0 (20 ps in the closed flow, 8 ps in
       the ECO). The recovery comes from the skew of the scan hops, not from a
       lower floor. Each stage counts the hold buffers that it adds.
     - runs 25, 26, 28, 31 and the release run 32
   * - RR-4
     - A 5 ps floor would spend margins that the integration notes gave the top
       (19.76, 16.81, 20.97, 21.92 and 11.52 ps at FF), and flat timing reads
       hold inside a block 4 to 6 ps worse than the block alone.
     - serious
     - The flow's constraints ask 4 ps more hold at the data inputs and 10 ps
       more at the scan inputs. ``make signoff-eco`` fails unless every
       interface keeps 1.0's figure, the inside keeps 6 ps in both modes and
       the port registers' clock arrival stays within 5 ps of 1.0's.
     - runs 26, 31 and 32, ``tests/hold_margins.py``
   * - RR-5
     - A placement check that lets only the decomposition's cells move fails on
       a correct ECO, since the ECO's repair also resizes closed cells to other
       footprints, which legalization moves.
     - serious
     - The replacement step lists every closed cell that it replaced, swapped,
       resized or removed. ``tests/eco/check_moved.sh`` admits those and fails
       on any other cell that moved, turned, changed footprint or is gone.
     - runs 26, 31 and 32, ``tests/eco/check_moved.sh``

Release 1.2 review
------------------

The plan to add the fault capture registers by a functional ECO on release 1.1's
kit-update ECO'd database was read in ordinary operation, at resets, errors and
mode changes, and against the budgets, before any design work. Each finding
changed the plan. A covering run marked planned does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - RR-6
     - One clear of valid and overflow together loses a fault. Check A is
       captured, software reads the three registers over about a hundred
       ``clk`` cycles, check B faults meanwhile and sets overflow, and the clear
       zeroes both, so B leaves no trace. FAULTS can't show it either, because
       it also counts faults after the clear.
     - serious
     - Valid and overflow are each cleared by their own write of 1, and
       software writes back the value that it read, so an overflow raised after
       the read survives.
     - the patched bench's registers run, which passes on the patched RTL (run
       record 21)
   * - RR-7
     - The locked bench reads 0x028 and 0x02C and writes all ones to them,
       expecting ``apb_pslverr``. With the registers there, the locked checks
       fail, and the bench has no spare run (twelve at most).
     - serious
     - The registers go to 0x030, 0x034 and 0x038, which the locked bench never
       addresses, and the new checks join the patched bench's existing runs.
     - the twelve runs of the patched bench, which keep every check of the
       locked bench, in the sign-off of ``signoff/tcu_capture.toml`` (run record
       21)
   * - RR-8
     - The 1.1 netlist is flat and its logic and repair cells are numbered, not
       named by module. A new synthesis of the patched register block would
       number its cells afresh, so the ECO would change nearly every logic
       cell and move unchanged ones.
     - serious
     - The capture is its own module, ``tcu_fault_capture``, synthesized alone
       on nets tapped from registers of the 1.1 netlist. Its read value is zero
       unless its address is selected and is ORed into the register block's
       read data. The edits to existing cones are one OR gate on each read data
       flop and one AND gate on the error flop, listed by the ECO.
       ``tests/eco/check_moved.sh`` holds every other cell in place.
     - runs 35 to 37 and the sign-off command's equiv on run 37 (run record
       21); ``tests/eco/check_moved.sh`` on the routed database (planned)
   * - RR-9
     - The 1.1 ECO'd database holds 365 clock nets with a non-default rule whose
       taper at the pins the database does not keep (run 30), so a route that
       keeps their wires meets the violations of runs 29 and 30 again.
     - serious
     - The capture is routed by the kit route's script, with the stale-contact
       rule and the ruled nets routed again from the start. Chained after the
       kit route it had not ended after 2 h 47 min, so the capture is now
       inserted in the kit-update ECO's session and one route serves both.
     - runs 35 to 38 and 41 (run records 21 to 23), and run 42's insertion,
       which keeps a 1 um halo round every ruled clock cell
       (``tests/capture/ruled_halo.tcl``); a route of both ECOs that ends clean
       (planned)
   * - RR-10
     - The integration notes of 1.1 give the top 21.12, 17.80, 28.39, 23.12 and
       25.59 ps of hold at FF as spendable. New flops at a chain head repaired
       to 8 ps would pass 1.0's 11.52 ps floor and fail a top that spent 1.1's
       figure, by 13.6 ps in every copy.
     - serious
     - The new flops join the chains at least 32 flops from either end.
       ``make signoff-capture`` fails unless every interface keeps 1.1's figure,
       the inside keeps 6 ps in both modes and the port registers' clock
       arrival stays within 5 ps of 1.1's. ``make signoff-eco`` holds the
       kit-update ECO'd database of the mended RTL to the same floors.
     - ``tests/hold_margins.py`` in ``make signoff-capture`` and ``make
       signoff-eco``; on the new layout's ECO'd database (run 50) every
       interface passes and the ``clk`` arrival fails, listed in
       signoff/pending

Defects of release 1.1
----------------------

Two faults of release 1.1's RTL and one eased check of its constraints were found
after its release by working cases through the design cycle by cycle. The RTL and
constraints that lay out the block again carry the fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DF-1
     - CTRL holds 3. An APB read of 0x100 is served by the ``clk`` side, and
       ``rst_n`` falls 27 to 44 ns after the setup phase, while the
       acknowledge is still in its ``pclk`` synchronizer. The reset clears the
       response registers, the APB side still sees the core-ready status from
       before the reset, and the read completes with data 0 and no
       ``apb_pslverr``. A write of STATUS completes without an error and a
       read of CTRL returns 0.
     - serious
     - The response registers have no reset and load only when a request is
       served, so an access completes with the response served or with
       ``apb_pslverr``.
     - test=core_reset of the patched bench, with the reset swept from 20 to
       50 ns after the setup phase of three accesses
   * - DF-2
     - A FLUSH write starts a clear. Key A arrives, a second FLUSH write
       completes during the clear, and key B arrives. When the clear ends the
       rule cache takes the second request and counts both fills, so B is
       installed, removed by the second clear, and a check of B misses.
     - serious
     - The rule cache counts the fills held when the last FLUSH write takes
       effect, less those taken since, and loads that count when it takes the
       request. FLUSH writes that wait for one clear are carried out as one.
     - test=rules of the patched bench: six flushes, a fill credit held back
       through the second clear, B hits, A misses, one clear for two waiting
       writes
   * - DF-3
     - The scan shift mode also times the capture cycle. With ``clk`` and
       ``pclk`` pulsed on one edge, ``pclk`` reaches its registers about 240 ps
       (SS) and 140 ps (FF) before ``clk`` reaches its own, so a path from a
       ``pclk`` register to a ``clk`` register shorter than that takes the new
       value. The mode waived that hold as between asynchronous clocks.
     - serious
     - Capture pulses ``clk`` and ``pclk`` in separate tester cycles, which the
       shift mode's constraints give as the reason for the waiver and the
       integration notes ask of the test program. Shift keeps one edge, since
       every chain stays in one domain.
     - no run; it rests on the test program
