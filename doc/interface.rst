Tag check unit interface
========================

The tag check unit (``tcu``) sits between one core's load/store unit and its L1
data array. It takes up to three checks a cycle on its request lanes and returns
one result for each check on the lane that the check came in on. The L1 moves the
tags of whole lines in and out through the line-tag port. Rule misses go to the
policy handler on the monitor core over the policy link, and the handler's rules
come back the same way. Software controls the block through registers on APB.

The ports are timed on ``clk`` (900 MHz) except the APB ports and the APB scan
chain, which are on ``pclk`` (100 MHz, asynchronous to ``clk``). In the tables,
``N`` is the lane number, 0 to 2.

The budget of a port is the delay outside the block, counted from the mean clock
arrival at the block's port registers. An input arrives at most its budget after
the clock edge, and an output must leave its budget before the next edge. The
minimum outside delay is zero, so you must check hold at the ports with no
outside delay.

Ports
-----

Clocks and resets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 8 7 12 12 47

   * - port
     - direction
     - width
     - clock
     - budget
     - meaning
   * - ``clk``
     - in
     - 1
     - clock
     - none
     - Core clock, 1.111 ns, 33 ps setup and 8 ps hold uncertainty. It runs at
       100 MHz in scan shift.
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - none
     - Reset of the ``clk`` domain, active low. Synchronized in two stages
       inside the block.
   * - ``pclk``
     - in
     - 1
     - clock
     - none
     - APB clock, 10 ns, asynchronous to ``clk``.
   * - ``presetn``
     - in
     - 1
     - asynchronous
     - none
     - Reset of the ``pclk`` domain, active low. Synchronized in two stages
       inside the block.

Request lanes
~~~~~~~~~~~~~

Lanes 0 and 1 carry loads and lane 2 carries stores. A check is a store exactly
when it arrives on lane 2.

.. list-table::
   :header-rows: 1
   :widths: 18 8 7 7 12 48

   * - port
     - direction
     - width
     - clock
     - budget
     - meaning
   * - ``reqN_valid``
     - in
     - 1
     - ``clk``
     - 445 ps in
     - A check is offered on lane N.
   * - ``reqN_ready``
     - out
     - 1
     - ``clk``
     - 500 ps out
     - The input buffer takes the checks offered in this cycle. The three
       outputs carry one registered signal.
   * - ``reqN_word``
     - in
     - 12
     - ``clk``
     - 445 ps in
     - Word index of the L1 data array. Bits 11:6 are the set, 5:3 the way and
       2:0 the word in the 64-byte line.
   * - ``reqN_opclass``
     - in
     - 5
     - ``clk``
     - 445 ps in
     - Opcode class.
   * - ``reqN_ptr_tag``
     - in
     - 16
     - ``clk``
     - 445 ps in
     - Pointer tag.
   * - ``reqN_val_tag``
     - in
     - 16
     - ``clk``
     - 445 ps in
     - Value tag. Used on lane 2 only. A load puts zero in its rule key.
   * - ``reqN_id``
     - in
     - 6
     - ``clk``
     - 445 ps in
     - Check ID, returned with the result and in a miss message.

``reqN_ready`` is high when the input buffer will have a free entry in the next
cycle, and low in reset and during the clear after reset. A check is accepted in
a cycle in which its valid and its ready are both high. While the ready is low an
offer may be changed or withdrawn. The buffer holds two request cycles, each
entry holding all three lanes. Checks offered together are
therefore accepted together, and program order is the order of acceptance, with
lane 0 oldest and lane 2 youngest within a cycle.

Result lanes
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 7 7 12 48

   * - port
     - direction
     - width
     - clock
     - budget
     - meaning
   * - ``rspN_valid``
     - out
     - 1
     - ``clk``
     - 500 ps out
     - A result for one check of lane N. There is no ready, so the load/store
       unit must take it in this cycle.
   * - ``rspN_tag``
     - out
     - 16
     - ``clk``
     - 500 ps out
     - Result tag.
   * - ``rspN_fault``
     - out
     - 1
     - ``clk``
     - 500 ps out
     - The check faults.
   * - ``rspN_id``
     - out
     - 6
     - ``clk``
     - 500 ps out
     - ID of the check.

A check accepted in cycle 0 that meets no contention has its result on its lane
in cycle 6. An accepted check gives one result, unless a reset of the
``clk`` domain drops it. The result depends on the enable and fault mode in
force when the check resolves (stage 5, one cycle before its result).

.. list-table:: Outcome of a check whose rule hits
   :header-rows: 1

   * - CTRL enable
     - CTRL fault mode
     - ``rspN_tag``
     - ``rspN_fault``
     - new memory tag of a store
   * - 0
     - either
     - memory tag for a load, value tag for a store
     - 0
     - value tag
   * - 1
     - 0 (enforce)
     - rule's result tag
     - rule's fault bit
     - rule's result tag, or unchanged when the rule faults
   * - 1
     - 1 (record)
     - rule's result tag
     - 0
     - rule's result tag

With the block disabled no rule is looked up, so no check misses. The memory tag
that a check uses is the one left by the latest older store of its word.

Line-tag port
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 8 7 7 12 42

   * - port
     - direction
     - width
     - clock
     - budget
     - meaning
   * - ``line_fill_valid``
     - in
     - 1
     - ``clk``
     - 500 ps in
     - A line fill is offered.
   * - ``line_fill_ready``
     - out
     - 1
     - ``clk``
     - 500 ps out
     - The fill register takes the offered fill. Registered.
   * - ``line_fill_index``
     - in
     - 9
     - ``clk``
     - 500 ps in
     - Line index, word index bits 11:3.
   * - ``line_fill_tags``
     - in
     - 128
     - ``clk``
     - 500 ps in
     - Tags of the line's eight words. Word ``w`` is in bits
       ``16*w+15`` to ``16*w``.
   * - ``line_evict_valid``
     - in
     - 1
     - ``clk``
     - 500 ps in
     - An evict is offered.
   * - ``line_evict_ready``
     - out
     - 1
     - ``clk``
     - 500 ps out
     - The evict register takes the offered evict. Registered.
   * - ``line_evict_index``
     - in
     - 9
     - ``clk``
     - 500 ps in
     - Line index of the evict.
   * - ``line_evict_tags_valid``
     - out
     - 1
     - ``clk``
     - 500 ps out
     - The evict reply is valid. Held until taken.
   * - ``line_evict_tags_ready``
     - in
     - 1
     - ``clk``
     - 500 ps in
     - The L1 takes the reply.
   * - ``line_evict_tags``
     - out
     - 128
     - ``clk``
     - 500 ps out
     - Tags of the evicted line, laid out as for a fill.

Each port holds one accepted operation. Its ready is high while that register is
empty and the ``clk`` domain is out of reset and out of the clear after reset.
A fill (an evict) is accepted in a cycle in which its valid and its ready are both
high. While the ready is low an offer may be changed or withdrawn.
An operation is carried out in one issue cycle, in which it writes or reads both
tag rows of its line. A fill is visible to a check issued in the next cycle. The
evict reply is valid two cycles after the read and is held until
``line_evict_tags_ready``. A new evict is read only when the reply register is
free. The order of operations against checks is given in `Line operations and
checks`_.

Policy link
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 7 7 12 48

   * - port
     - direction
     - width
     - clock
     - budget
     - meaning
   * - ``pol_miss_valid``
     - out
     - 1
     - ``clk``
     - 610 ps out
     - A miss message is on ``pol_miss_data``.
   * - ``pol_miss_data``
     - out
     - 64
     - ``clk``
     - 610 ps out
     - Miss message.
   * - ``pol_miss_credit``
     - in
     - 1
     - ``clk``
     - 610 ps in
     - Each cycle in which it is high gives the block one miss credit.
   * - ``pol_fill_valid``
     - in
     - 1
     - ``clk``
     - 610 ps in
     - A fill message is on ``pol_fill_data``.
   * - ``pol_fill_data``
     - in
     - 72
     - ``clk``
     - 610 ps in
     - Fill message.
   * - ``pol_fill_credit``
     - out
     - 1
     - ``clk``
     - 610 ps out
     - One-cycle pulse that returns one fill credit to the handler.

.. list-table:: Miss message
   :header-rows: 1

   * - bits
     - field
   * - 63:61
     - reason, 0 for a rule miss. No other value is sent.
   * - 60:59
     - lane of the check
   * - 58:53
     - check ID
   * - 52:0
     - rule key ``{opclass, ptr_tag, mem_tag, val_tag}``

.. list-table:: Fill message
   :header-rows: 1

   * - bits
     - field
   * - 71:70
     - command (0 install, 1 remove, 2 and 3 ignored)
   * - 69:17
     - rule key
   * - 16:1
     - result tag
   * - 0
     - fault

The block sends a miss message only while it holds a miss credit, and keeps at
most 15 credits. It has two fill buffer entries. After the clear that follows a
``clk`` reset it returns two fill credits, one per cycle, and then one for each
fill that it has installed, removed or ignored. Fills are applied in arrival
order.

APB
~~~

.. list-table::
   :header-rows: 1
   :widths: 16 8 7 7 12 50

   * - port
     - direction
     - width
     - clock
     - budget
     - meaning
   * - ``apb_psel``
     - in
     - 1
     - ``pclk``
     - 4 ns in
     - Select.
   * - ``apb_penable``
     - in
     - 1
     - ``pclk``
     - 4 ns in
     - Access phase.
   * - ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - 4 ns in
     - Write access.
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - 4 ns in
     - Byte address, see `Registers`_.
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - 4 ns in
     - Write data.
   * - ``apb_pstrb``
     - in
     - 4
     - ``pclk``
     - 4 ns in
     - Byte enables of a write.
   * - ``apb_pprot``
     - in
     - 3
     - ``pclk``
     - 4 ns in
     - Protection. Bit 0 (privileged) must be set for a write.
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - 4 ns out
     - Read data.
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - 4 ns out
     - Low while the access waits for the ``clk`` domain.
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - 4 ns out
     - The access failed and changed nothing.

The registers live in the ``clk`` domain and are reached through a four-phase
request and acknowledge handshake, so an access takes several ``pclk`` cycles.
An access made while the ``clk`` domain is in reset or in its clear completes
after one wait state with ``apb_pslverr``. The other cases of a ``clk`` reset
during an access are given in `Registers and resets`_.

Scan
~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 8 7 12 12 45

   * - port
     - direction
     - width
     - clock
     - budget
     - meaning
   * - ``scan_en``
     - in
     - 1
     - ``clk`` and ``pclk``
     - 4 ns in (shift)
     - Scan shift. Must be low in functional use.
   * - ``scan_in``
     - in
     - 8
     - ``clk``
     - 4 ns in (shift)
     - Inputs of the eight ``clk`` chains.
   * - ``scan_out``
     - out
     - 8
     - ``clk``
     - 4 ns out (shift)
     - Outputs of the eight ``clk`` chains.
   * - ``scan_apb_in``
     - in
     - 1
     - ``pclk``
     - 4 ns in (shift)
     - Input of the ``pclk`` chain.
   * - ``scan_apb_out``
     - out
     - 1
     - ``pclk``
     - 4 ns out (shift)
     - Output of the ``pclk`` chain.

In scan shift both clocks run at 100 MHz and the ports have a 4 ns budget. The
chains are stitched at placement, so in the RTL the scan outputs are tied low.

Registers
---------

Registers are 32 bits at byte addresses. A reset of the ``clk`` domain resets
CTRL and the counters. A reset of the ``pclk`` domain resets none of them.

.. list-table::
   :header-rows: 1
   :widths: 9 11 12 68

   * - address
     - name
     - access
     - contents
   * - 0x000
     - CTRL
     - read/write
     - Bit 0 enable, bit 1 fault mode (0 enforce, 1 record). Both reset to 0.
   * - 0x004
     - FLUSH
     - read/write
     - Writing 1 to bit 0 requests a flush of all rules. Bit 0 reads 1 while a
       flush is requested or running.
   * - 0x008
     - STATUS
     - read only
     - Bit 0 clear after reset running, bit 1 flush running, bit 2 miss
       outstanding, bit 3 replay queue not empty, bits 13:8 replay queue entries.
   * - 0x00C
     - PARAMS
     - read only
     - Bits 7:0 ``REPLAY_DEPTH``, bits 15:8 ``STORE_BUFFER_DEPTH``, bits 23:16
       fill buffer entries (2).
   * - 0x010
     - CHECKS
     - read/write
     - Checks completed.
   * - 0x014
     - HITS
     - read/write
     - Completed checks whose rule hit.
   * - 0x018
     - MISSES
     - read/write
     - Misses that became outstanding, counted when found, whether or not their
       message has been sent.
   * - 0x01C
     - FAULTS
     - read/write
     - Completed checks whose rule gave a fault, in either fault mode.
   * - 0x020
     - REPLAYS
     - read/write
     - Checks re-issued from the replay queue, counted as each check issues
       from the queue's staging register. A check dropped in flight counts again
       when it re-issues.
   * - 0x024
     - STALLS
     - read/write
     - Cycles in which ``reqN_ready`` is low while any ``reqN_valid`` is high.

The counters (0x010 to 0x024) are 32 bits, reset to zero and wrap. An access
follows these rules:

- A write loads the bytes that ``apb_pstrb`` enables, so software clears a
  counter by writing zero.
- A write needs ``apb_pprot[0]`` set. An unprivileged write completes with
  ``apb_pslverr`` and changes nothing.
- A write to STATUS or PARAMS completes with ``apb_pslverr`` and changes nothing.
- An access to an unmapped address completes with ``apb_pslverr``. A read of an
  unmapped address returns zero.
- A write takes effect in one ``clk`` cycle between the start of its access and
  its completion.

Fault capture registers
~~~~~~~~~~~~~~~~~~~~~~~

The capture-ECO'd database of release 1.2 also maps the three registers below.
In the closed and kit-update ECO'd databases their addresses are unmapped. The
addresses 0x028, 0x02C and 0x03C upward stay unmapped in every database.

.. list-table::
   :header-rows: 1
   :widths: 9 13 12 66

   * - address
     - name
     - access
     - contents
   * - 0x030
     - FAULT_TAGS
     - read only
     - Bits 15:0 pointer tag, bits 31:16 memory tag of the captured check.
   * - 0x034
     - FAULT_CHECK
     - read/write
     - Bits 15:0 value tag as carried on the request lane, bits 20:16 opcode
       class, bit 21 zero, bits 23:22 lane on which the check was accepted, bits
       29:24 ID, bit 30 overflow, bit 31 valid.
   * - 0x038
     - FAULT_WORD
     - read only
     - Bits 11:0 word index, bits 31:12 zero.

Every field resets to zero with the ``clk`` domain. A capture is made for each
check that FAULTS counts (it completes while CTRL enable is 1 and its rule gives a
fault, in either fault mode) as follows:

- With valid at 0, the oldest faulting completion of the cycle in program order
  is captured and valid is set. Each other faulting completion of that cycle sets
  overflow.
- With valid at 1, a faulting completion sets overflow and the fields keep their
  values.
- A privileged write to 0x034 with ``apb_pstrb[3]`` set clears valid when bit 31
  is 1 and overflow when bit 30 is 1. Bits written 0 and all other bits are
  ignored.
- A privileged write to 0x034 without ``apb_pstrb[3]`` completes without
  ``apb_pslverr`` and changes nothing.
- A write to 0x030 or 0x038, and an unprivileged write to any of the three,
  completes with ``apb_pslverr`` and changes nothing. Reads need no privilege.

Parameters
----------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - parameter
     - value
     - effect at the ports
   * - ``REPLAY_DEPTH``
     - 32 planned, 16 to 48 allowed
     - Replay queue entries. Behind a miss the queue fills to between
       ``REPLAY_DEPTH``-2 and ``REPLAY_DEPTH`` checks, since a lane group issues
       only with room for three, and ``reqN_ready`` falls once the input
       buffer's two request cycles are full as well. Read it in PARAMS.
   * - ``STORE_BUFFER_DEPTH``
     - 8
     - Pending-store rows. Not visible except as a short hold of stores.
   * - fill buffer entries
     - 2
     - Fill credits that the handler starts with.
   * - miss credits kept
     - 15
     - Credits that the block holds at most.
   * - result latency
     - 6 cycles
     - From acceptance to result without contention.
   * - rule clear
     - 256 cycles
     - Length of a flush and of the clear after a ``clk`` reset.

Rule cache
----------

The rule cache holds 2,048 rules in 1,024 sets of two ways. You need its
indexing to predict which rules survive an install.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - field
     - formula
   * - rule bank (2 bits)
     - ``ptr_tag[1:0] ^ opclass[1:0]``
   * - row (8 bits)
     - ``mem_tag[7:0] ^ mem_tag[15:8] ^ val_tag[7:0] ^ val_tag[15:8] ^ ptr_tag[9:2] ^ {ptr_tag[15:13], opclass[4:0]}``

An install takes the first of these ways in its set:

1. the way that already holds the fill's key,
2. way 0 if it is invalid, else way 1 if it is invalid,
3. the way that the set's victim bit names, after which the victim bit is
   inverted.

The victim bit of each set names way 0 after a flush or a clear. A remove
clears the way that holds its key and changes nothing else, not even the victim
bit. Only one install or remove is in progress at a time.

Check throughput also depends on banks. The tag bank of a check is word index
bits 3:2, so a line lies in banks 0 and 1 (line index bit 0 clear) or banks 2
and 3 (bit set). Three checks issue in one cycle only when their tag banks differ
and their rule banks differ.

Where requests meet
-------------------

Checks take effect in program order. Conflicts change when a check issues, not
its outcome, except where a table below says that the order is free.

Checks of one word
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - Two loads of one word in one cycle (lanes 0 and 1).
     - They use one tag bank, so one group cannot hold both. Lane 0 issues
       first, and lane 1 issues in the next cycle with the checks behind it (its
       result in cycle 7), unless another rule holds it. Both read the same
       memory tag.
   * - A load and a store of one word in one cycle.
     - The load is older and issues first. It sees the tag from before the
       store, and the store issues in the next cycle (its result in cycle 7),
       unless another rule holds it.
   * - A store, then a load of the same word in a later cycle.
     - The load is held at issue until the store has left stage 5. It then uses
       the store's new memory tag.
   * - A store, then a store of the same word.
     - The second store is held in the same way and uses the first store's new
       tag as its memory tag. The word ends with the second store's tag.
   * - A store whose rule faults in enforce mode, then a check of the word.
     - The store leaves the tag unchanged, and the check sees the old tag.
   * - A store that misses, then a check of the word.
     - Both wait in the replay queue and re-issue in program order. The check
       sees the store's new tag.
   * - A load, then a store of the same word.
     - Nothing is held. The load sees the tag from before the store.
   * - Stores to different words of one tag row.
     - Each word keeps the tag of the store to it.
   * - Checks of different words that share a tag bank or a rule bank, in one
       cycle.
     - The group is cut before the younger check. The younger check issues in
       the next cycle with the checks behind it (its result in cycle 7), unless
       another rule holds it. Only the latency changes.

Line operations and checks
~~~~~~~~~~~~~~~~~~~~~~~~~~

A fill is ordered before the checks accepted in its cycle or later. An evict is
ordered after the checks accepted in its cycle or earlier. An operation waits
until no older check of its line is in the input buffer, in stages 2 to 5, in
the replay queue's write register or in the queue.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - A fill of line L and a check of L accepted in the same cycle.
     - The fill comes first. The check is held at issue until the fill has been
       carried out, and uses the filled tag.
   * - A check of L accepted before a fill of L.
     - The check comes first. The fill also waits until no pending-store entry
       of L is visible, and its tags then replace the check's store.
   * - A check of L accepted after a fill of L.
     - The check is held at issue until the fill has been carried out, and uses
       the filled tag.
   * - An evict of L and a check of L accepted in the same cycle, or the check
       earlier.
     - The check comes first. The evict also waits until no pending-store entry
       of L is armed, so a store's new tag is in the reply.
   * - A check of L accepted after an evict of L.
     - The check is held at issue until the evict has read the line. Its store
       is not in the reply.
   * - A fill and an evict of L accepted in the same cycle.
     - The evict comes first, and its reply holds the tags from before the fill.
   * - An evict of L, then a fill of L.
     - The evict is carried out first. This is the order that the L1 must use.
   * - A fill of L, then an evict of L.
     - The fill is carried out first, and the evict returns the filled tags as
       changed by the checks between them. The L1 must not use this order.
   * - Operations on different lines.
     - They do not wait for each other. Their order is free.
   * - An older check of L waiting in the replay queue behind a miss.
     - The operation waits for it, for as long as the policy handler takes to
       answer the miss.
   * - Checks of L offered in each cycle while an operation of L waits.
     - Only checks accepted before the operation delay it. Later ones are held
       at issue, so the operation is carried out once the older checks have
       completed.
   * - An evict while the previous reply has not been taken.
     - The new evict stays in its register until the reply register is free.

Rule fills, misses and flushes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - A check misses while no miss is outstanding.
     - It becomes the outstanding miss and its message is sent once a miss
       credit is held. It and all younger checks go to the replay queue,
       hits included. Older checks of its group complete.
   * - A check misses while a miss is outstanding.
     - No message is sent. The check waits in the queue. If it misses again
       when it is re-issued, its message is sent then.
   * - An install of the outstanding miss's key.
     - The rule is installed and answers the miss. Issue from the lanes stops.
       Once no lane check is in stages 2 to 5 or in the write register, the
       queue re-issues from its issue pointer, at most three checks a cycle.
   * - An install of any other key (a fill that matches no miss).
     - The rule is installed in arrival order and answers nothing.
   * - A remove.
     - The way that holds the key becomes invalid. Nothing changes when no way
       holds it. A remove of the outstanding miss's key does not answer the miss.
   * - A fill with command 2 or 3.
     - Ignored. Its credit is returned.
   * - A fill that arrives with no free fill buffer entry.
     - Dropped. This is a protocol error of the handler.
   * - A fill sent during the clear that follows a ``clk`` reset, before the
       first fill credit.
     - Forbidden, since the handler holds no credit. The block keeps it if a
       fill buffer entry is free, applies it once the clear has ended and
       returns a credit for it besides the two initial ones.
   * - A check of a key whose install has arrived but is not yet written.
     - The order is free. The check hits if it reads its set after the write,
       and otherwise misses and, if no miss is outstanding, sends a miss for
       that key.
   * - The answering install is replaced by another install in its set before
       the missing check re-issues.
     - The check misses again, becomes the outstanding miss and sends a new
       message.
   * - A flush requested while an install is between its read and its write.
     - The flush starts after the write.
   * - Fills received before the FLUSH write, that is, in the fill buffer in the
       ``clk`` cycle in which the write takes effect.
     - They are installed before the clear begins, so the flush removes them.
   * - Fills received after the FLUSH write.
     - They wait in the fill buffer and are installed after the clear has
       ended.
   * - Two or more FLUSH writes made before their flush starts, as while
       another flush runs.
     - They are carried out as one flush, after any flush that runs. The fills
       installed before its clear are exactly those received before the last of
       the writes, so after the flush no rule received before any of them
       remains. Every fill received after the last write waits in the fill
       buffer and is installed after the clear.
   * - A fill that arrives while the FLUSH write is still crossing from APB.
     - The order is free. The fill falls on either side of the request.
   * - A flush while a miss is outstanding.
     - The miss stays outstanding. An answering install received after the
       request answers it after the clear. An answering install received before
       the request is written and then cleared, so the queue re-issues after the
       clear, the check misses again and a new message is sent.
   * - Checks offered during a flush.
     - No check issues for the 256 cycles of the clear. ``reqN_ready`` falls once
       the input buffer is full.

Results of replayed checks
~~~~~~~~~~~~~~~~~~~~~~~~~~

A replayed check returns its result on the lane that it was accepted on, with
its ID, and with no fixed latency. The lanes do not issue while the replay
queue holds checks, so a replayed result and a new result do not meet on one lane.
Results leave in program order, and no result comes before that of an older
check. When a re-issued check misses again, the younger re-issued checks in
flight are dropped without a result and re-issue later, each then giving its one
result. A replayed check uses the enable and fault mode in force when its
completing issue resolves.

Miss messages and credits
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - A miss while the block holds no miss credit.
     - The message waits until a credit arrives. MISSES has counted the miss
       already, when it was found.
   * - A miss answered by an install of its key before its message was sent.
     - The message is still sent once a credit is held, unless another miss
       has become outstanding first, whose message then replaces it. Answer a
       late message with an install as well.
   * - Miss messages in flight.
     - Only one miss is outstanding at a time. A late message of a miss that is
       already answered can be unanswered beside the outstanding miss's
       message.
   * - A fill credit.
     - Two after the clear that follows a ``clk`` reset, then one for each fill
       installed, removed or ignored.
   * - A reset of the ``clk`` domain.
     - Both ends of the link lose their credits. The handler must give its miss
       credits again. Credits given during the clear after the reset are
       counted, and those given while the ``clk`` domain is still in reset are
       lost, so the handler gives them after the first fill credit.

Registers and resets
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - An APB access made while the ``clk`` domain is in reset or in its clear.
     - It completes after one wait state with ``apb_pslverr`` and changes
       nothing.
   * - A reset of the ``clk`` domain during an APB access whose request the
       ``clk`` side has not yet served.
     - The access completes with ``apb_pslverr``.
   * - A reset of the ``clk`` domain during an APB access that the ``clk`` side
       has already served.
     - The access completes with exactly the response served if the APB side
       takes the acknowledge before it sees the reset, and otherwise with
       ``apb_pslverr``.
   * - A write to CTRL while checks flow.
     - Checks that resolve after the access has completed use the new value.
       For checks that resolve during the access the order is free.
   * - A reset of the ``clk`` domain alone.
     - All checks in the input buffer, the pipeline and the replay queue are
       dropped without a result, together with undrained pending stores, the
       outstanding miss, both line-port operations and an evict reply not yet
       taken. CTRL and the counters are reset, and the rule cache is cleared in
       the 256 cycles that follow.
       The tag SRAMs keep their contents, so the L1 must refill each line that
       it keeps before checking it.
   * - A reset of the ``pclk`` domain during an access.
     - The access is abandoned. A write that the ``clk`` side has already
       carried out stands, so the write may or may not have taken effect.
   * - A reset of the ``pclk`` domain alone.
     - The ``clk`` domain keeps running checks, and the registers keep their
       values.

Fault capture
~~~~~~~~~~~~~

These cases apply to the capture-ECO'd database of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - Faulting completions on two or three lanes in one cycle, valid at 0.
     - The oldest in program order is captured (lane order for checks from the
       lanes, queue order for replayed checks), valid is set and overflow is set.
   * - A faulting completion while valid is 1.
     - Overflow is set. The captured fields keep their values.
   * - A faulting replayed check that waited behind a miss.
     - It is captured when it completes, with the lane on which it was accepted.
   * - A check completes with a fault while CTRL enable is 0.
     - Nothing is captured, since the rule is not looked up.
   * - A clear of valid and a faulting completion in one cycle.
     - The clear is applied first, so the completion is captured and valid stays
       set. Overflow is set only by a second faulting completion in that cycle.
   * - A clear of overflow and a faulting completion in one cycle, valid at 1.
     - The clear is applied first and the completion then sets overflow again.
   * - A clear of valid alone, or of overflow alone.
     - Only the bit written 1 is cleared.
   * - A fault between software's read of FAULT_CHECK and its write-back of the
       value read.
     - The write-back clears valid, since bit 31 read 1. If overflow read 0, the
       write-back leaves it alone and it stays set by the later fault. If it read
       1, software has already seen an overflow and the write-back clears it.
   * - A reset of the ``clk`` domain with a capture held.
     - Every field reads zero once the reset has ended. Checks that the reset
       drops are not captured.
   * - A reset of the ``pclk`` domain alone with a capture held.
     - The capture keeps every field.

First cycle after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - reset
     - state when it ends
   * - ``rst_n``
     - The ``clk`` domain leaves reset after its synchronizer and reset tree and
       clears the rule cache for 256 cycles. Until the clear has ended,
       ``reqN_ready``, ``line_fill_ready`` and ``line_evict_ready`` are low and
       APB accesses fail. A check offered in the first cycle in which
       ``reqN_ready`` is high is accepted. The two fill credits follow the
       clear. CTRL reads 0, so checks resolve with the block disabled until
       software sets the enable.
   * - ``presetn``
     - The APB side is idle with no request raised. An access may start in the
       first ``pclk`` cycle after ``presetn`` rises. It waits with
       ``apb_pready`` low until the APB side has left reset and is then carried
       out normally. The ``clk`` domain is unaffected.

In the capture-ECO'd database, an access to a capture register in the first cycle
after either reset follows these rules: after ``rst_n`` it fails with the other
registers until the clear has ended, and then reads zero in every field; after
``presetn`` it reads the capture held before the reset.
