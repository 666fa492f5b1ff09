Tag check unit specification
============================

The tag check unit (``tcu``) checks and propagates the 16-bit metadata tags of
one core's L1 data cache. Every 64-bit word of the 32 KB, 8-way cache carries a
tag. The load/store unit sends each load and store to the block as a check. The
block reads the memory tag of the addressed word, looks up a rule keyed by the
opcode class, the pointer tag, the memory tag and, for a store, the value tag,
and returns a result tag or a fault. A store's result tag becomes the word's new
memory tag.

Rules live in a 2,048-rule cache. A check whose rule is not cached is sent to the
policy handler on the monitor core. That check and every younger one wait in a
replay queue and are issued again, in program order, once the handler's rule has
been installed. The L1 moves whole lines of tags in and out of the block through
the line-tag port, and software reaches the block's registers over APB.

The block runs at 900 MHz (``clk``) on ASAP7 and is placed once per core, eight
times on the chip. The APB interface runs on ``pclk`` at 100 MHz, asynchronous to
``clk``.

Function
--------

A check is one request on a request lane. Lanes 0 and 1 carry loads and lane 2
carries stores. A check is a store exactly when it arrives on lane 2, and the
value tag of a load is ignored.

The rule key is 53 bits::

    key = {opclass[4:0], ptr_tag[15:0], mem_tag[15:0], val_tag[15:0]}

where ``mem_tag`` is the current memory tag of the addressed word and
``val_tag`` is zero for a load. When the block is enabled, the result of a check
whose rule hits is the rule's result tag and fault bit.

.. list-table:: Outcome of a check
   :header-rows: 1

   * - enable
     - fault mode
     - result tag
     - fault reported
     - new memory tag (stores)
   * - 0
     - either
     - load: memory tag, store: value tag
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

A check uses the enable and fault mode in force in the cycle that it resolves
(stage 5). With the block disabled no rule is looked up, so no check misses.
Clearing the enable does not cancel a miss that is already outstanding, so the
replay queue still waits for its install. Faults are counted in both fault
modes.

Addressing
----------

The 12-bit word index is the L1 data array's word address: bits [2:0] select the
word in a 64-byte line, bits [5:3] the way and bits [11:6] the set. The line index
on the line-tag port is bits [11:3].

.. list-table:: Memory-tag storage
   :header-rows: 1

   * - item
     - selected by
   * - tag bank (four 256x64)
     - word bits [3:2]
   * - row in the bank
     - word bits [11:4]
   * - 16-bit slot in the row
     - word bits [1:0], slot 0 in row bits [15:0]

A line's eight tags therefore lie in two rows with the same row address, in banks
0 and 1 (line index bit 0 clear) or banks 2 and 3 (bit 0 set). Each row belongs to
exactly one line, so a line fill writes two whole rows and an evict reads two.

Rule cache
----------

The cache holds 2,048 rules, two ways in each of 1,024 sets. A set is one row of
one of four 256x128 banks. Way 0 is row bits [63:0] and way 1 is bits [127:64].

.. list-table:: Set index
   :header-rows: 1

   * - field
     - formula
   * - rule bank (2 bits)
     - ``ptr_tag[1:0] ^ opclass[1:0]``
   * - row (8 bits)
     - ``mem_tag[7:0] ^ mem_tag[15:8] ^ val_tag[7:0] ^ val_tag[15:8] ^ ptr_tag[9:2] ^ {ptr_tag[15:13], opclass[4:0]}``

The bank depends on the opcode class and pointer tag alone, so it is known when a
check issues. Given the rest of the key, the bank gives back ``ptr_tag[1:0]`` and
the row gives back ``mem_tag[7:0]``. An entry therefore stores only the other 43
key bits, and two keys whose stored bits are equal in one set are the same key.

.. list-table:: Rule entry (64 bits, one way)
   :header-rows: 1

   * - bits
     - field
   * - 63
     - valid
   * - 62:20
     - stored key ``{opclass[4:0], ptr_tag[15:2], mem_tag[15:8], val_tag[15:0]}``
   * - 19:4
     - result tag
   * - 3
     - fault
   * - 2:1
     - zero
   * - 0
     - victim way of the set (way 0's entry only, zero in way 1)

A lookup hits in a way when the way is valid and its stored key equals the
check's. Both ways are compared beside their bank.

An install reads the set's row and then writes the whole row back, because the
SRAM has one write enable for the row. The way is chosen in this order:

1. the way whose stored key equals the fill's key,
2. way 0 if it is invalid, else way 1 if it is invalid,
3. the way that the set's victim bit names, after which the victim bit is inverted.

A remove command clears the valid bit of the way that holds the key and changes
nothing else. Only one install or remove is between its read and its write at any
time.

A flush clears every rule. It writes zeros to all 256 rows of the four banks in
parallel, which takes 256 cycles. The same clear runs once after every reset of
the ``clk`` domain. While either runs, no check issues. A flush starts only with
no install between its read and its write, and no install starts while it runs.
Fills already in the fill buffer in the cycle in which the FLUSH write takes
effect are installed before the clear begins, and fills received later wait in the
fill buffer until the clear has ended. After the flush no rule received before it
remains. Checks that issued before the clear began were looked up in the old
rules. A flush requested while another runs is carried out after it. Further
FLUSH writes made while a request waits join it, and the flush then counts as
requested at the last of them, so no rule received before any of them remains.

Pipeline
--------

Every check takes the same six stages, and its result is on the result lane six
cycles after the request.

.. list-table:: Stages
   :header-rows: 1

   * - cycle
     - stage
     - work
   * - 0
     - request
     - request accepted into the input buffer at the west edge
   * - 1
     - issue
     - group formed, bank and hazard rules applied, tag SRAM address driven
   * - 2
     - tag read
     - tag row read, slot selected beside the bank, pending-store entries compared
   * - 3
     - index
     - forwarded or read memory tag selected, key and rule index formed, rule SRAM
       address driven, key registered beside its rule bank
   * - 4
     - rule read
     - both ways compared beside the bank, hit, result tag and fault registered
   * - 5
     - resolve
     - outcome, miss decision, pending-store write, queue write, output register
   * - 6
     - result
     - result lane driven from the output register

A replayed check takes one more cycle before issue, in the staging register behind
the replay queue's read ports.

Input buffer and ready
~~~~~~~~~~~~~~~~~~~~~~~

The input buffer holds two request cycles. Each entry holds the three lanes of one
cycle with their valid bits, so each lane has two entries and the age of a
buffered check follows from its entry. All three ``reqN_ready`` outputs are one
registered signal. It is asserted when the buffer will have a free entry in the
next cycle, and it is low in reset and during the clear after reset. Requests that are offered in
one cycle are therefore always accepted in one cycle, and program order is the
acceptance order. Within a cycle lane 0 is oldest and lane 2 youngest.

Issue
~~~~~

A group is up to three checks issued together in program order. A group from the
lanes holds checks of one request cycle only. It is cut before the first check
that:

- uses a tag bank or a rule bank that an older check of the group uses,
- uses a tag bank claimed this cycle by a line-port operation or an urgent store
  drain, or a rule bank claimed by the rule cache,
- matches the word of a store in stages 2 to 5 (store hazard),
- belongs to a line with a waiting fill or evict that is ordered before the check
  (line hold),
- is a store while the pending-store buffer might have no entry for it,
- is the second check of one lane (replayed groups only).

Everything younger than a cut waits too. A lane check cut from its group issues
in the next cycle with the checks behind it (its result in cycle 7 when the group
issued in cycle 1), unless another rule holds it. Both banks of a check are known
at issue, so nothing after issue stalls: each bank is used at a fixed cycle after
issue (tag bank at the end of cycle 1, rule bank at the end of cycle 3).

A lane group issues only when the replay queue has room for it. The room counted
is the queue's entries, plus the lane checks in stages 2 to 5 and in the queue's
write register, plus three for the group. At full rate with an empty queue this is
12 + 3 = 15, so every ``REPLAY_DEPTH`` from 16 to 48 sustains three checks a
cycle, and the depth only sets how many checks can wait behind a miss.

Store hazard
~~~~~~~~~~~~

A store's new memory tag is known only in stage 5. A check whose word equals that
of a store in stages 2 to 5 is held at issue, with everything younger, until the
store has left stage 5, into the pending-store buffer or into the replay queue.
Two checks of one word in one group cannot occur, because they use the same tag
bank.

Pending-store buffer
~~~~~~~~~~~~~~~~~~~~

The tag SRAM writes whole rows, so each of the eight entries
(``STORE_BUFFER_DEPTH``) holds one row: its bank and row address, the 64-bit row
and a 4-bit mask of the slots that stores have written. At most one entry holds a
given row.

A store that completes in stage 5 writes its new tag into the entry of its row if
one is visible, and otherwise takes a free entry whose row starts as the row its
own tag read returned. The mask bit of its slot is set and the entry is armed for a
drain. A drain is one full-row write in a cycle in which no check uses the bank.
An entry stays visible for forwarding and merging until every check that read its
bank before the drain has passed stage 5, which is four cycles after the write. A
store that merges into a drained but visible entry arms it again.

A check in stage 2 compares its row with every visible entry. When the entry's mask
holds the check's slot, that slot's tag replaces the tag read from the SRAM in
stage 3. This is how a younger load sees an older store before its drain.

A line-port operation takes its two banks before any drain. When
six or more entries are in use, or an armed entry has waited 16 cycles, the oldest
armed entry's bank is claimed at issue so that its drain happens in the next
issue cycle. A store is held at issue when the entries that are not armed (free, or drained
and still visible) are fewer than the stores in stages 2 to 5 plus one. A drained
entry is always free before a store issued now reaches stage 5, so counting it
is safe, and it lets a store to a new row issue every cycle.

Miss and replay
~~~~~~~~~~~~~~~

The replay queue holds ``REPLAY_DEPTH`` checks (32 planned, 16 to 48 allowed) in
program order between a head, an issue pointer and a tail.

1. A check that misses in stage 5 while no miss is outstanding sends its key to
   the policy link, and becomes the outstanding miss.
2. From that check on, every check that reaches stage 5 is written to the queue,
   hits included, and none of them completes. The writes go through one register
   stage (the queue's write register), three per cycle.
3. Lanes keep issuing while the queue has room.
4. When an install of the outstanding miss's key has been written, issue from the
   lanes stops. Once stages 2 to 5 and the write register hold no lane check, the
   queue issues again from its issue pointer, up to three checks a cycle, with the
   group rules above.
5. A queue entry leaves the queue when its re-issued check completes. If a
   re-issued check misses again, it becomes the outstanding miss, the issue
   pointer returns to it (it is then the head), the younger re-issued checks in
   flight are dropped, since they are still in the queue, and step 2 applies
   again.
6. Lanes issue again once the queue is empty, so a miss in the last replayed group
   still finds every younger check in the queue.

A second miss while one is outstanding sends nothing. Its check is queued like
every other and misses again when it is re-issued. A replayed check returns its
result on the lane that it came in on. Replayed checks have met contention, so the
latency bound does not apply to them.

Policy link
-----------

The link runs on ``clk`` and is credit-based in both directions. Both ends share
the core reset and start with no credits.

.. list-table:: Miss message (``pol_miss_data``)
   :header-rows: 1

   * - bits
     - field
   * - 63:61
     - reason, 0 for a rule miss (other values are not sent)
   * - 60:59
     - lane
   * - 58:53
     - check ID
   * - 52:0
     - key

.. list-table:: Fill message (``pol_fill_data``)
   :header-rows: 1

   * - bits
     - field
   * - 71:70
     - command: 0 install, 1 remove, 2 and 3 ignored
   * - 69:17
     - key
   * - 16:1
     - result tag
   * - 0
     - fault

Each cycle with ``pol_miss_valid`` or ``pol_fill_valid`` high carries one
message. The handler gives a miss credit with a one-cycle pulse on
``pol_miss_credit``. The block counts credits up to 15, ignores any beyond that,
and counts credits given during the clear after reset. Credits given while the
``clk`` domain is still in reset are lost. It sends a miss only while
it holds a credit. The block
has a two-entry fill buffer. When the clear after reset has ended it returns two
fill credits, one per cycle on ``pol_fill_credit``, and it returns one more each
time a fill buffer entry has been installed, removed or ignored. A fill that
arrives with no free entry is dropped, and is a protocol error on the handler's
side.

Fills are applied in arrival order. Only an install of the outstanding miss's key
answers the miss. Fills that match no outstanding miss are installed as well.

Line-tag port
-------------

The L1 fills a line's tags with ``line_fill_*`` and takes an evicted line's tags
back with ``line_evict_*``. Tag ``w`` of a line (word ``w`` of the line) is bits
``[16*w+15:16*w]`` of the 128-bit tags field. Each port holds one accepted
operation. ``line_fill_ready`` and ``line_evict_ready`` are registered and are
asserted while that operation register is empty and the ``clk`` domain is out of
reset and out of the clear after reset.

Ordering against checks is by acceptance cycle:

- a fill is ordered before every check accepted in the same or a later cycle, and
  after every check accepted earlier,
- an evict is ordered after every check accepted in the same or an earlier cycle,
- a fill and an evict of the same line accepted in the same cycle are both ordered
  before that cycle's checks, evict first, and otherwise line operations of one
  line are ordered by acceptance.

Without the exception in the last rule, a fill, an evict and a check of one line
accepted together would wait for each other for ever.

An accepted operation is carried out when no older check of its line is in the
input buffer, in stages 2 to 5, in the queue's write register or in the replay
queue, no pending-store entry of the line is visible (a fill) or armed (an
evict), and no older operation of the line is waiting. It then claims both banks
of its line at issue and uses them at the end of that issue cycle. Checks of the
line accepted after the operation are held at issue until it has been carried out.
A fill is visible to a check issued in the next cycle. An evict's reply,
``line_evict_tags``, is valid two cycles after its read and is held until
``line_evict_tags_ready``. A new evict is read only when the reply register is free and no earlier evict
read is in flight. When a fill and an evict of different lines on one bank pair
are both ready to be carried out, the evict goes first.

An older check of the line can wait in the replay queue for as long as the policy
handler takes to answer a miss, and the operation waits with it. New checks of the
line cannot delay it, because they are held at issue, so a line that is checked
continuously is still filled or evicted once the older checks have completed.

Registers
---------

The APB side holds only the bus interface. The registers and counters are in the
``clk`` domain and are reached through a four-phase request and acknowledge
handshake, so an access takes several ``pclk`` cycles.

.. list-table:: Register map (byte address, 32-bit registers)
   :header-rows: 1

   * - address
     - name
     - access
     - contents
   * - 0x000
     - CTRL
     - read/write
     - bit 0 enable (reset 0), bit 1 fault mode (reset 0: enforce)
   * - 0x004
     - FLUSH
     - read/write
     - write 1 to bit 0 to request a flush. Reads 1 while a flush is requested or
       running
   * - 0x008
     - STATUS
     - read only
     - bit 0 clear after reset running, bit 1 flush running, bit 2 miss
       outstanding, bit 3 replay queue not empty, bits 13:8 queue entries
   * - 0x00C
     - PARAMS
     - read only
     - bits 7:0 ``REPLAY_DEPTH``, bits 15:8 ``STORE_BUFFER_DEPTH``, bits 23:16 fill
       buffer entries (2)
   * - 0x010
     - CHECKS
     - read/write
     - checks completed
   * - 0x014
     - HITS
     - read/write
     - completed checks whose rule hit while the block was enabled
   * - 0x018
     - MISSES
     - read/write
     - misses that became outstanding, counted when found, whether or not their
       message has been sent
   * - 0x01C
     - FAULTS
     - read/write
     - completed checks whose rule gave a fault
   * - 0x020
     - REPLAYS
     - read/write
     - checks re-issued from the replay queue, dropped ones included
   * - 0x024
     - STALLS
     - read/write
     - cycles in which ``reqN_ready`` is low while any ``reqN_valid`` is high

Counters are 32 bits and wrap. A write loads the written bytes, so software clears a
counter by writing zero. Writes honour ``apb_pstrb``. A write needs a privileged
access (``apb_pprot[0]`` set). An unprivileged write, a write to a read-only
register and any access to an unmapped address complete with ``apb_pslverr`` and
change nothing. A read of an unmapped address returns zero. An address is mapped
only when it is one of the addresses above exactly, so an address with bits [1:0]
set is unmapped. When a write and a count meet on a counter in one cycle, the
written bytes take the written value and the other bytes the counted value.
Unused register bits read zero.

Fault capture
-------------

Release 1.2 adds three registers that hold the first faulting check, so that
software in record mode can see which check faulted and not only how many did.
They exist only in the capture-ECO'd database of release 1.2. The closed and
kit-update ECO'd databases, which release 1.1 hands over, decode their addresses
as unmapped. No port changes, so the capture-ECO'd block takes the place of the
kit-update ECO'd one at the chip top.

.. list-table:: Fault capture registers (release 1.2)
   :header-rows: 1

   * - address
     - name
     - access
     - contents
   * - 0x030
     - FAULT_TAGS
     - read only
     - bits 15:0 pointer tag, bits 31:16 memory tag of the captured check
   * - 0x034
     - FAULT_CHECK
     - read/write
     - bits 15:0 value tag as accepted, bits 20:16 opcode class, bits 23:22 lane
       on which the check was accepted, bits 29:24 ID, bit 30 overflow, bit 31
       valid
   * - 0x038
     - FAULT_WORD
     - read only
     - bits 11:0 word index

A capture is made for exactly the event that FAULTS counts: a check that
completes while CTRL enable is 1 and whose rule gives a fault, in either fault
mode. The value tag is the one that the check carried on its request lane, so a
load shows whatever its lane carried. A replayed check is captured when it
completes, with the lane on which it was first accepted. A check that a ``clk``
reset drops never completes and is never captured.

While valid is 0, the oldest faulting completion of a cycle in program order is
captured and valid is set. Every other faulting completion, in the same cycle or
in a later one while valid is 1, sets overflow. The fields keep their values until
valid has been cleared and a new capture is made, so FAULT_TAGS and FAULT_WORD
still read the last capture while valid is 0.

Software clears valid and overflow each on its own, by a privileged write of 1 to
that bit with ``apb_pstrb[3]`` set. A bit written 0 keeps its value and the other
bits of the write are ignored. You should write back the value that you read from
FAULT_CHECK: a fault that sets overflow between your read and your write then
leaves overflow set, where one clear of both bits would lose it. In a cycle that
holds both a clear and a faulting completion, the clear is applied first and the
completions after it, so a clear of valid in the cycle of a fault captures that
fault.

A privileged write to FAULT_CHECK without ``apb_pstrb[3]`` completes without an
error and changes nothing. A write to FAULT_TAGS or FAULT_WORD, and an
unprivileged write to any of the three, complete with ``apb_pslverr`` and change
nothing. Reads need no privilege. A reset of the ``clk`` domain clears every
field, and a reset of the ``pclk`` domain alone changes none. With FAULTS and the
capture both cleared while no check is in flight, valid is set exactly when FAULTS
is above zero, and overflow exactly when it is above one.

The capture is its own module (``tcu_fault_capture``), placed by a functional ECO
in the kit-update ECO's session, after its cell replacement and before its
route. Its inputs are registers of that database: the
stage 5 check, memory tag, hit and fault registers, the replay state, CTRL enable
and the register block's handshake and APB payload registers. It recomputes from
them which checks complete and in which order, as the resolve stage does. Its read
value is zero unless one of its addresses is selected and is ORed into the register
block's read data, and its error flag is ANDed into the register block's error,
which decodes the three addresses as unmapped. The ECO is described in the
integration notes.

Resets
------

Each reset is asynchronous at its pin and passes a two-stage synchronizer in its
own domain. Hold ``rst_n`` low for at least four ``clk`` cycles and ``presetn``
for at least four ``pclk`` cycles, with the clock running, so that the
synchronizer and the registered tree behind it see the reset. Every other flip-flop has a synchronous reset. The synchronized reset
is distributed by a registered tree, and clock-gate enables are forced on during
reset so that gated registers see it.

A reset of the ``clk`` domain alone (``rst_n``):

- drops every check in the input buffer, the pipeline and the replay queue, every
  pending store that has not drained, the outstanding miss, both line-port
  operations and an evict reply not yet taken, and returns no result for them,
- clears the link credits, so the handler must give its miss credits again,
- resets CTRL and the counters, and clears the rule cache in the 256 cycles after
  the reset (the request lanes and the line-tag port accept no transfer until
  the clear has ended, and miss credits given during the clear are counted),
- leaves the tag SRAMs' contents as they were. The L1 must refill every line that
  it keeps before checking it.

An APB access made while the ``clk`` domain is in reset or in its clear completes
after one wait state with ``apb_pslverr``. An access whose request the ``clk``
side had not served when the core reset arrived also completes with
``apb_pslverr``. The response registers have no reset and load only when a
request is served, so an access that was served before the reset completes with
exactly the response served if the APB side takes the acknowledge before it sees
the reset, and otherwise with ``apb_pslverr``. The APB side raises a request only
while the synchronized acknowledge is low, so an acknowledge left over from an
abandoned access is never taken for a new one. So that a reset of either side alone returns both sides
of the handshake to idle and in step, the core side serves a request after its
reset only once it has seen the request low, the core-ready status that the APB
side sees stays low until the clear after reset has ended, and after an error
completion the APB side raises a new request only when that status is high and the
synchronized acknowledge is low.

A reset of the ``pclk`` domain alone (``presetn``) returns the APB side to idle
and drops its request. The request payload registers have no reset and load only
when a request is raised, so a core side that has already sampled the request
still sees the payload of that access. An access under way is abandoned. If the core side has
already carried out a write, the write stands. The ``clk`` domain keeps running
checks throughout.

Clocks and test
---------------

``clk`` drives all of the block except the APB interface, which is on ``pclk``.
The only crossings are the register handshake (request and acknowledge levels,
with payloads held stable while the level is up), the core-ready status, and the
two reset synchronizers.

Clock gates (``tcu_clock_gate``) are the kit's integrated clock gate, with its
test enable on ``scan_en`` so that gated registers shift. Scan is full: eight
chains in the ``clk`` domain and one in the ``pclk`` domain, with no chain crossing
a domain and none ending on a synchronizer's first stage. The scan ports are in the
RTL, and the scan outputs are tied low until the chains are stitched at
placement.

Floorplan
---------

The outline is an L: the bounding box less a notch at the northeast of about a
quarter of its area, where the L1 data array sits. The notch holds no rows, cells,
signal wires or power grid. The south arm holds the four rule banks upright in two
mirrored pairs, each pair facing a channel that holds its compare logic, with the
policy link logic along the south edge. The west arm holds the lane logic by the
west edge and the four tag banks in two mirrored pairs along the notch's west
edge, facing a shared channel. The replay queue, rule index and resolve logic sit
in the west arm by the elbow, so that 128-bit rule rows never cross it.

.. list-table:: Pin edges
   :header-rows: 1

   * - edge
     - interface
   * - west
     - request and result lanes, lane 0 to lane 2 from north to south
   * - notch (west and south faces)
     - line-tag fill and evict
   * - south
     - policy link, APB, scan, clocks and resets

Signals route on M1 to M7. The grid has rails on M1 and M2, straps on M5 and M6
that also reach the macros' M4 supply pins, and M8 and M9 straps that carry the
power in. The block's supply pins are its M9 straps.

Sizes and margins
-----------------

Latency
    A check spends one cycle in the input buffer and one in each of stages 1 to 5,
    and its result is driven in cycle 6. The bound is seven cycles, so one stage
    is left to spare.

Replay queue
    At three checks a cycle the lanes keep 12 checks in stages 2 to 5 and up to
    three in the queue's write register when a miss is found. With three more for
    the issuing group, a full-rate pipeline needs 15 entries of room, which every
    depth from 16 to 48 gives. ``REPLAY_DEPTH`` is set after the first synthesis
    to bring the block nearest 48,000 cells. Synthesis gave 45,292 cells at 32 and
    54,282 at 48, about 560 cells an entry, and 48,043 cells at 37, which is the
    depth of the block.

Pending-store buffer
    The four tag banks are single-port, and a store's row drains only in a cycle
    in which no check or line operation uses its bank. Three checks a cycle hold
    while no entry needs an urgent drain and no store is held at issue for want
    of a free entry. A row is armed only when its store leaves stage 5, so a free
    bank before then is of no use to it, and a drained entry stays in use for
    four more cycles. With a store in every cycle, two patterns keep the rate:
    each store goes to a new row and the free tag bank follows it by five or six
    cycles, so that each row drains about a cycle after it is armed; or, as in
    test=workload, the stores merge into one row in each of two banks and each
    of those banks is free every fourth cycle. Other patterns fall below three
    checks a cycle, by amounts that no recorded run has measured. Stores that
    merge into a few rows on a random free bank now and then keep a row armed
    to the 16-cycle limit, and its urgent drain cuts a group; stores to new rows
    on a random free bank fill the buffer. Three reads and one row write a cycle
    need all four banks in every cycle, so a cycle whose free bank holds no
    armed row loses that drain for good. Throughput without bank conflict
    therefore counts a store's row write as a use of its bank. Eight entries
    leave room for the four stores in flight and for bursts to one bank.

Macro power
    The static drop check adds 3 mW to each 256x64 macro and 5 mW to each 256x128
    macro, on top of the power that the fakeram Liberty gives them (about 2.4 mW
    each at full rate). The check is therefore conservative by the Liberty's own
    figure.

Outline
    The outline is sized from the first netlist with flip-flops counted at their
    scan-flop area, at 52% utilization counting standard cells and the eight macros
    over the area of the L. The figures are recorded in the run records.

Protocol models
---------------

The replay, miss, install and line-port ordering rules above were model-checked
in Murphi before the pipeline RTL was written (``make model``). Both models run
in under five minutes on four threads.

The link model covers the policy link's miss and fill messages with credits in
both directions, install by read-modify-write, remove, flush with fills waiting,
and the register handshake under a reset of either domain alone. It leaves out
the pipeline (one check at a time), all but one rule set of two ways with three
keys, tags and faults, the length of the clears, more than three unrequested
fills, more than two resets of each domain and the register contents.

The pipeline model follows the input buffer, stages 2 to 5, the queue's write
register, the replay queue, the pending-store rows and the line-port operations
cycle by cycle. It checks that each check sees the tags of all older stores and
line operations, that results come in program order on each lane, that each bank
has one access a cycle, and that every check completes once the handler answers.
It leaves out the second load lane, all but three words of one line and one
other line on the same bank pair, queue depths above 4 and store entries above 2,
the rule banks, installs and flushes, keys and enable, the link itself, resets and
APB. A run accepts at most four checks.

The models found five faults in earlier drafts of this specification, each now
settled above: a fill, an evict and a check of one line accepted together
waiting for each other, the line hold of a check accepted in the same cycle as a
fill, a miss credit lost during the clear, an APB payload cleared by
``presetn`` under a core side that had already sampled the request, and an
acknowledge left over from an abandoned access.

Integration rules
-----------------

- The L1 must send the evict of a line before the fill that replaces it.
- The policy handler's code, data and link path must never depend on a line
  transfer from an L1 whose checks it serves. Otherwise a check that waits for
  the handler can hold an evict that the handler itself waits for, and both cores
  stop.
- The load/store unit must take a result in the cycle that it is valid, because
  the result lanes have no ready.
- The policy handler must answer every miss with an install of its key. The
  missing check and every younger one wait for that install.
