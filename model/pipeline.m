-- Check pipeline, cycle by cycle
--
-- Left out: the second load lane (lane 0 loads, lane 1 stores), all but three
-- words of one line (words 0 and 1 share a row of bank 0, word 2 is in bank 1,
-- banks 2 and 3 are not modelled), the checks and tags of every other line (one
-- other line of the same bank pair has fills and evicts and nothing else),
-- replay-queue depths above 4 (admission counts two lanes), pending-store
-- entries above 2, the rule banks and their claims, rule installs, flushes and
-- the clear, keys and rule contents (a lookup hits or misses freely, and a
-- store's new tag is the value that the load/store unit chose), enable and fault
-- mode, the policy link (an answer is one event), the result register of stage
-- 6, the evict reply's tags (they are compared at the read), resets and APB.
-- The urgent drain stands for both of its triggers: all entries in use, or a free
-- choice for the 16-cycle wait. The staging register is reloaded in the cycle in
-- which it issues. A run accepts at most four checks, or three with one
-- line-port operation, or two with two. Two entries never run short for two
-- rows, so the store room is explored in runs with one entry and three checks.
-- The store room and the line-port choice are taken from the state of the issue
-- cycle rather than a cycle earlier.
-- Only one check at a time carries its data and is followed for lane order, and
-- any check can be that one.

const
  LANES: 2;
  WORDS: 3;
  DEPTH: 4;
  ENTRIES: 2;
  VISIBLE_CYCLES: 3;
  CHECKS_PER_RUN: 4;
  NO_REQUEST: WORDS;

type
  Lane: 0..LANES-1;
  Word: 0..WORDS-1;
  Request: 0..WORDS;
  Bank: 0..1;
  Slot: 0..1;
  Tag: 0..1;
  Stage: 2..5;
  GroupSlot: 0..LANES-1;
  GroupCount: 0..LANES;
  QueueIndex: 0..DEPTH-1;
  QueueCount: 0..DEPTH;
  EntryIndex: 0..ENTRIES-1;
  EntryCount: 0..ENTRIES;
  Capacity: 1..ENTRIES;
  InputIndex: 0..1;
  Count: 0..15;
  Track: enum { TRACK_NONE, TRACK_LOAD, TRACK_STORE };
  Offer: enum { NO_OFFER, THIS_LINE, OTHER_LINE };
  Traffic: enum { CHECKS_ONLY, ONE_LINE_OPERATION, TWO_LINE_OPERATIONS, ONE_ENTRY };

  -- value: a store's new tag. One check at a time is tracked, and only it
  -- carries its expected memory tag (a ghost), its read and its selected tag.
  Check: record
    valid: boolean;
    lane: Lane;
    word: Word;
    replayed: boolean;
    missing: boolean;
    value: Tag;
    tracked: boolean;
    expected: Tag;
    read: array[Slot] of Tag;
    seen: Tag;
  end;

  Group: array[GroupSlot] of Check;

  InputEntry: record
    valid: boolean;
    checks: array[Lane] of Check;
    fill_hold: boolean;
    evict_hold: boolean;
  end;

  StoreEntry: record
    valid: boolean;
    bank: Bank;
    data: array[Slot] of Tag;
    mask: array[Slot] of boolean;
    armed: boolean;
    age: 1..VISIBLE_CYCLES;
  end;

var
  -- input buffer and ready
  inputs: array[InputIndex] of InputEntry;
  ready: boolean;

  -- stages 2 to 5, the queue's write register and the replay queue
  pipe: array[Stage] of Group;
  write_register: Group;
  queue: array[QueueIndex] of Check;
  queue_count: QueueCount;
  issue_pointer: QueueCount;
  staged: GroupCount;

  -- miss state: queueing from the first miss until the queue is empty, lanes
  -- stopped from an install until the queue is empty or a check misses again
  miss_outstanding: boolean;
  queueing: boolean;
  lanes_stopped: boolean;

  -- tag SRAM (words 0 and 1 share a row of bank 0, word 2 is in bank 1) and
  -- the pending-store buffer with its number of entries
  sram: array[Word] of Tag;
  entries: array[EntryIndex] of StoreEntry;
  capacity: Capacity;

  -- line-tag port. The other line shares the bank pair and has no checks.
  fill_pending: boolean;
  fill_other: boolean;
  fill_tags: array[Word] of Tag;
  evict_pending: boolean;
  evict_other: boolean;
  evict_expected: array[Word] of Tag;
  fill_older: boolean;
  evict_reading: boolean;
  reply_valid: boolean;

  -- an armed entry has waited long enough to claim its bank, and traffic has
  -- stopped
  drain_urgent: boolean;
  draining: boolean;

  -- ghosts
  memory: array[Word] of Tag;
  outstanding: array[Lane] of Count;
  tracking: boolean;
  tracked_lane: Lane;
  older_count: Count;
  checks_left: 0..CHECKS_PER_RUN;
  operations_left: 0..2;

-- Addressing

function bank_of(word: Word): Bank;
begin
  return (word = 2 ? 1 : 0);
end;

function slot_of(word: Word): Slot;
begin
  return (word = 1 ? 1 : 0);
end;

function in_row(bank: Bank; slot: Slot): boolean;
begin
  return bank = 0 | slot = 0;
end;

function word_at(bank: Bank; slot: Slot): Word;
begin
  return (bank = 1 ? 2 : slot);
end;

-- Counts and conditions

function lane_checks_in_flight(): Count;
var
  total: Count;
begin
  total := 0;
  for stage: Stage do
    for slot: GroupSlot do
      if pipe[stage][slot].valid & !pipe[stage][slot].replayed then
        total := total + 1;
      end;
    end;
  end;
  for slot: GroupSlot do
    if write_register[slot].valid then
      total := total + 1;
    end;
  end;
  return total;
end;

function stores_in_flight(): Count;
var
  total: Count;
begin
  total := 0;
  for stage: Stage do
    for slot: GroupSlot do
      if pipe[stage][slot].valid & pipe[stage][slot].lane = 1 then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

function free_entries(): EntryCount;
var
  total: EntryCount;
begin
  total := 0;
  for index: EntryIndex do
    if index < capacity & !entries[index].valid then
      total := total + 1;
    end;
  end;
  return total;
end;

function unarmed_entries(): EntryCount;
var
  total: EntryCount;
begin
  total := 0;
  for index: EntryIndex do
    if index < capacity & (!entries[index].valid | !entries[index].armed) then
      total := total + 1;
    end;
  end;
  return total;
end;

function store_room(): boolean;
begin
  return unarmed_entries() >= stores_in_flight() + 1;
end;

function store_hazard(word: Word): boolean;
begin
  return exists stage: Stage do exists slot: GroupSlot do
    pipe[stage][slot].valid & pipe[stage][slot].lane = 1 & pipe[stage][slot].word = word
  end end;
end;

function any_armed(): boolean;
begin
  return exists index: EntryIndex do entries[index].valid & entries[index].armed end;
end;

function pipe_empty(): boolean;
begin
  return forall stage: Stage do forall slot: GroupSlot do !pipe[stage][slot].valid end end;
end;

function write_register_empty(): boolean;
begin
  return forall slot: GroupSlot do !write_register[slot].valid end;
end;

function one_line_pending(): boolean;
begin
  return fill_pending & evict_pending & fill_other = evict_other;
end;

-- An input entry is older than a pending operation when it does not carry that
-- operation's hold. The other line has no older checks or entries.
function fill_can_run(): boolean;
begin
  return fill_pending & !(one_line_pending() & !fill_older)
    & (fill_other
       | (!(exists index: InputIndex do inputs[index].valid & !inputs[index].fill_hold end)
          & pipe_empty() & write_register_empty() & queue_count = 0
          & forall index: EntryIndex do !entries[index].valid end));
end;

function evict_can_run(): boolean;
begin
  return evict_pending & !(one_line_pending() & fill_older) & !reply_valid & !evict_reading
    & (evict_other
       | (!(exists index: InputIndex do inputs[index].valid & !inputs[index].evict_hold end)
          & pipe_empty() & write_register_empty() & queue_count = 0
          & !any_armed()));
end;

function system_idle(): boolean;
begin
  return !inputs[0].valid & pipe_empty() & write_register_empty() & queue_count = 0
    & !miss_outstanding & !fill_pending & !evict_pending & !evict_reading & !reply_valid
    & !any_armed();
end;

function same_check(first: Check; second: Check): boolean;
begin
  return first.lane = second.lane & first.word = second.word
    & first.tracked = second.tracked
    & (first.lane = 0 | first.value = second.value)
    & (!first.tracked | first.expected = second.expected);
end;

-- Results

procedure complete(check: Check);
var
  lane: Lane;
begin
  lane := check.lane;
  assert outstanding[lane] > 0 "result with no accepted check";
  if check.tracked then
    assert check.seen = check.expected "check saw a stale memory tag";
    assert tracking "tracked check completed twice";
    assert older_count = 0 "result before an older result on its lane";
    tracking := false;
    undefine tracked_lane;
  elsif tracking & tracked_lane = lane then
    assert older_count > 0 "result before an older result on its lane";
    older_count := older_count - 1;
  end;
  outstanding[lane] := outstanding[lane] - 1;
end;

-- A completing store writes its new tag into the entry of its row, or takes a
-- free entry that starts from the row that its own tag read returned.
procedure store_writes_entry(check: Check);
var
  bank: Bank;
  slot: Slot;
  found: boolean;
  free: EntryIndex;
  have_free: boolean;
begin
  bank := bank_of(check.word);
  slot := slot_of(check.word);
  found := false;
  have_free := false;
  for index: EntryIndex do
    if entries[index].valid & entries[index].bank = bank then
      assert !found "two entries hold one row";
      found := true;
      entries[index].data[slot] := check.value;
      entries[index].mask[slot] := true;
      entries[index].armed := true;
      undefine entries[index].age;
    elsif index < capacity & !entries[index].valid & !have_free then
      free := index;
      have_free := true;
    end;
  end;
  if !found then
    assert have_free "store with no free pending-store entry";
    entries[free].valid := true;
    entries[free].bank := bank;
    for row_slot: Slot do
      if in_row(bank, row_slot) then
        entries[free].data[row_slot] := check.read[row_slot];
        entries[free].mask[row_slot] := false;
      end;
    end;
    entries[free].data[slot] := check.value;
    entries[free].mask[slot] := true;
    entries[free].armed := true;
  end;
end;

procedure compact_entries();
var
  packed: array[EntryIndex] of StoreEntry;
  count: EntryCount;
begin
  undefine packed;
  for index: EntryIndex do
    packed[index].valid := false;
  end;
  count := 0;
  for index: EntryIndex do
    if entries[index].valid then
      packed[count] := entries[index];
      count := count + 1;
    end;
  end;
  entries := packed;
end;

procedure pop_queue();
begin
  for index: QueueIndex do
    if index < queue_count - 1 then
      queue[index] := queue[index + 1];
    end;
  end;
  undefine queue[queue_count - 1];
  queue[queue_count - 1].valid := false;
  queue_count := queue_count - 1;
end;

procedure empty_group(var group: Group);
begin
  undefine group;
  for slot: GroupSlot do
    group[slot].valid := false;
  end;
end;

procedure read_bank(var check: Check);
var
  bank: Bank;
begin
  bank := bank_of(check.word);
  if check.lane = 1 then
    for slot: Slot do
      if in_row(bank, slot) then
        check.read[slot] := sram[word_at(bank, slot)];
      end;
    end;
  elsif check.tracked then
    check.read[slot_of(check.word)] := sram[check.word];
  end;
  if check.tracked then
    undefine check.seen;
  end;
end;

procedure new_check(var check: Check; lane: Lane; word: Word; tracked: boolean);
begin
  undefine check;
  check.valid := true;
  check.lane := lane;
  check.word := word;
  check.replayed := false;
  check.missing := false;
  check.tracked := tracked;
  if tracked then
    check.expected := memory[word];
  end;
  if lane = 1 then
    check.value := 1 - memory[word];
    memory[word] := check.value;
  end;
  outstanding[lane] := outstanding[lane] + 1;
  checks_left := checks_left - 1;
  if tracked then
    tracking := true;
    tracked_lane := lane;
    older_count := outstanding[lane] - 1;
  end;
end;

-- One clock cycle, with what the load/store unit, the L1 and the policy
-- handler's answers bring in that cycle

-- NO_REQUEST stands for an idle lane. No traffic is left while draining.
ruleset load: Request; store: Request; track: Track; fill_offer: Offer; evict_offer: Offer do
  rule "clock"
    (ready | (load = NO_REQUEST & store = NO_REQUEST))
    & (load = NO_REQUEST ? 0 : 1) + (store = NO_REQUEST ? 0 : 1) <= checks_left
    & (fill_offer = NO_OFFER ? 0 : 1) + (evict_offer = NO_OFFER ? 0 : 1) <= operations_left
    & (track = TRACK_NONE
       | (!tracking & (track = TRACK_LOAD ? load : store) != NO_REQUEST))
    & (fill_offer = NO_OFFER | !fill_pending)
    & (evict_offer = NO_OFFER | !evict_pending)
    & (draining -> (track = TRACK_NONE & !miss_outstanding & !reply_valid & !system_idle()))
  ==>
  var
    uses: array[Bank] of 0..4;
    claimed: array[Bank] of boolean;
    group: Group;
    group_count: GroupCount;
    from_lanes: boolean;
    stop: boolean;
    candidate: Check;
    lane_used: array[Lane] of boolean;
    remiss: boolean;
    results: array[Lane] of 0..LANES;
    next_write: Group;
    next_count: GroupCount;
    drain: EntryIndex;
    drain_valid: boolean;
    fill_now: boolean;
    evict_now: boolean;
    room: Count;
    accepted: InputEntry;
    both: boolean;
  begin
    for bank: Bank do
      uses[bank] := 0;
      claimed[bank] := false;
    end;

    -- Stage 2: compare with the visible entries and pick the tag for stage 3
    for slot: GroupSlot do
      if pipe[2][slot].valid & pipe[2][slot].tracked then
        candidate := pipe[2][slot];
        candidate.seen := candidate.read[slot_of(candidate.word)];
        for index: EntryIndex do
          if entries[index].valid & entries[index].bank = bank_of(candidate.word)
             & entries[index].mask[slot_of(candidate.word)] then
            candidate.seen := entries[index].data[slot_of(candidate.word)];
          end;
        end;
        if candidate.lane = 0 then
          undefine candidate.read;
        end;
        pipe[2][slot] := candidate;
      end;
    end;

    -- Claim banks for a line-port operation, then for an urgent drain
    -- Both lines use one bank pair, so an evict that is ready goes ahead of a fill.
    evict_now := evict_can_run();
    fill_now := !evict_now & fill_can_run();
    if fill_now | evict_now then
      for bank: Bank do
        claimed[bank] := true;
        uses[bank] := uses[bank] + 1;
      end;
    end;
    drain_valid := false;
    if (drain_urgent | free_entries() = 0) & any_armed() then
      for index: EntryIndex do
        if !drain_valid & entries[index].valid & entries[index].armed then
          drain := index;
          drain_valid := true;
        end;
      end;
      if claimed[entries[drain].bank] then
        drain_valid := false;
      else
        claimed[entries[drain].bank] := true;
      end;
    end;
    drain_urgent := false;

    -- Issue a group from the lanes or from the staging register
    empty_group(group);
    group_count := 0;
    from_lanes := false;
    for lane: Lane do
      lane_used[lane] := false;
    end;
    if !lanes_stopped & inputs[0].valid
       & queue_count + lane_checks_in_flight() + LANES <= DEPTH
       & !inputs[0].fill_hold & !inputs[0].evict_hold then
      from_lanes := true;
      stop := false;
      for lane: Lane do
        if !stop & inputs[0].checks[lane].valid then
          candidate := inputs[0].checks[lane];
          if claimed[bank_of(candidate.word)] | store_hazard(candidate.word)
             | (lane = 1 & !store_room()) then
            stop := true;
          else
            claimed[bank_of(candidate.word)] := true;
            uses[bank_of(candidate.word)] := uses[bank_of(candidate.word)] + 1;
            read_bank(candidate);
            group[group_count] := candidate;
            group_count := group_count + 1;
            undefine inputs[0].checks[lane];
            inputs[0].checks[lane].valid := false;
          end;
        end;
      end;
    elsif lanes_stopped & !miss_outstanding & staged > 0 then
      stop := false;
      for slot: GroupSlot do
        if !stop & slot < staged then
          candidate := queue[issue_pointer + slot];
          if lane_used[candidate.lane] | claimed[bank_of(candidate.word)]
             | store_hazard(candidate.word)
             | (candidate.lane = 1 & !store_room()) then
            stop := true;
          else
            lane_used[candidate.lane] := true;
            claimed[bank_of(candidate.word)] := true;
            uses[bank_of(candidate.word)] := uses[bank_of(candidate.word)] + 1;
            candidate.replayed := true;
            read_bank(candidate);
            group[group_count] := candidate;
            group_count := group_count + 1;
          end;
        end;
      end;
    end;

    -- Drain the oldest armed entry whose bank is still free
    if !drain_valid then
      for index: EntryIndex do
        if !drain_valid & entries[index].valid & entries[index].armed
           & !claimed[entries[index].bank] then
          drain := index;
          drain_valid := true;
        end;
      end;
    end;
    if drain_valid then
      uses[entries[drain].bank] := uses[entries[drain].bank] + 1;
      for slot: Slot do
        if in_row(entries[drain].bank, slot) then
          sram[word_at(entries[drain].bank, slot)] := entries[drain].data[slot];
        end;
      end;
      entries[drain].armed := false;
      entries[drain].age := 1;
    end;

    -- Bank ownership
    for bank: Bank do
      assert uses[bank] <= 1 "two accesses to one tag bank in a cycle";
    end;

    -- Stage 5: results, queue writes and misses
    remiss := false;
    for lane: Lane do
      results[lane] := 0;
    end;
    empty_group(next_write);
    next_count := 0;
    for slot: GroupSlot do
      if pipe[5][slot].valid & !remiss then
        candidate := pipe[5][slot];
        if candidate.replayed then
          assert queue_count > 0 & same_check(queue[0], candidate)
            "re-issued check is not the queue head";
          if candidate.missing then
            remiss := true;
            miss_outstanding := true;
            lanes_stopped := false;
            issue_pointer := 0;
          else
            pop_queue();
            issue_pointer := issue_pointer - 1;
            results[candidate.lane] := results[candidate.lane] + 1;
            complete(candidate);
            if candidate.lane = 1 then
              store_writes_entry(candidate);
            end;
          end;
        elsif queueing | candidate.missing then
          queueing := true;
          if candidate.missing then
            miss_outstanding := true;
          end;
          candidate.missing := false;
          undefine candidate.seen;
          undefine candidate.read;
          next_write[next_count] := candidate;
          next_count := next_count + 1;
        else
          results[candidate.lane] := results[candidate.lane] + 1;
          complete(candidate);
          if candidate.lane = 1 then
            store_writes_entry(candidate);
          end;
        end;
      end;
    end;

    for lane: Lane do
      assert results[lane] <= 1 "two results on one lane in a cycle";
    end;

    -- Drop the re-issued checks younger than a second miss. The lanes issue
    -- again from the next cycle, and their checks queue behind it.
    if remiss then
      for stage: Stage do
        if stage < 5 then
          empty_group(pipe[stage]);
        end;
      end;
      empty_group(group);
    elsif !from_lanes then
      issue_pointer := issue_pointer + group_count;
    end;

    -- Load the reply register two cycles after the evict read
    if evict_reading then
      assert !reply_valid "evict reply overwritten";
      evict_reading := false;
      reply_valid := true;
    end;

    -- Carry out the line-port operation at the end of its issue cycle
    if fill_now then
      if !fill_other then
        sram := fill_tags;
        for index: InputIndex do
          inputs[index].fill_hold := false;
        end;
      end;
      fill_pending := false;
      undefine fill_other;
      undefine fill_tags;
    end;
    if evict_now then
      if !evict_other then
        for word: Word do
          assert sram[word] = evict_expected[word] "evict reply differs from the memory tags";
        end;
        for index: InputIndex do
          inputs[index].evict_hold := false;
        end;
      end;
      evict_pending := false;
      undefine evict_other;
      undefine evict_expected;
      evict_reading := true;
    end;

    -- Free a drained entry in the fourth cycle after its write, once no check
    -- that read before the drain remains
    for index: EntryIndex do
      if entries[index].valid & !entries[index].armed & !(drain_valid & drain = index) then
        if entries[index].age = VISIBLE_CYCLES then
          undefine entries[index];
          entries[index].valid := false;
        else
          entries[index].age := entries[index].age + 1;
        end;
      end;
    end;
    compact_entries();

    -- Shift the pipeline and write the queue
    for slot: GroupSlot do
      if write_register[slot].valid then
        assert queue_count < DEPTH "replay queue overflow";
        queue[queue_count] := write_register[slot];
        queue_count := queue_count + 1;
      end;
    end;
    write_register := next_write;
    pipe[5] := pipe[4];
    pipe[4] := pipe[3];
    pipe[3] := pipe[2];
    pipe[2] := group;

    -- Drop an emptied input entry
    if inputs[0].valid & !inputs[0].checks[0].valid & !inputs[0].checks[1].valid then
      inputs[0] := inputs[1];
      undefine inputs[1];
      inputs[1].valid := false;
    end;

    -- End a replay once the queue is empty
    if lanes_stopped & queue_count = 0 & write_register_empty() & !miss_outstanding then
      lanes_stopped := false;
      queueing := false;
      issue_pointer := 0;
    end;

    -- Load the staging register for the next cycle
    if lanes_stopped & !miss_outstanding & lane_checks_in_flight() = 0 then
      room := queue_count - issue_pointer;
      staged := (room < LANES ? room : LANES);
    else
      staged := 0;
    end;

    -- Accept line-port operations and requests in program order. A fill and an
    -- evict of one line accepted together come before this cycle's checks, the
    -- evict first.
    both := fill_offer != NO_OFFER & evict_offer = fill_offer;
    if both then
      evict_pending := true;
      evict_other := evict_offer = OTHER_LINE;
      if !evict_other then
        evict_expected := memory;
      end;
    end;
    if fill_offer != NO_OFFER then
      fill_pending := true;
      fill_other := fill_offer = OTHER_LINE;
      if !fill_other then
        for word: Word do
          fill_tags[word] := 1 - memory[word];
        end;
        memory := fill_tags;
      end;
    end;
    operations_left := operations_left - (fill_offer = NO_OFFER ? 0 : 1)
      - (evict_offer = NO_OFFER ? 0 : 1);
    if load != NO_REQUEST | store != NO_REQUEST then
      undefine accepted;
      accepted.valid := true;
      for lane: Lane do
        accepted.checks[lane].valid := false;
      end;
      if load != NO_REQUEST then
        new_check(accepted.checks[0], 0, load, track = TRACK_LOAD);
      end;
      if store != NO_REQUEST then
        new_check(accepted.checks[1], 1, store, track = TRACK_STORE);
      end;
      accepted.fill_hold := fill_pending & !fill_other;
      accepted.evict_hold := evict_pending & !evict_other;
      if !inputs[0].valid then
        inputs[0] := accepted;
      else
        assert !inputs[1].valid "input buffer overflow";
        inputs[1] := accepted;
      end;
    end;
    -- An evict without a fill of its line follows this cycle's checks
    if evict_offer != NO_OFFER & !both then
      evict_pending := true;
      evict_other := evict_offer = OTHER_LINE;
      if !evict_other then
        evict_expected := memory;
      end;
    end;
    if one_line_pending() then
      if fill_offer != NO_OFFER then
        fill_older := false;
      elsif evict_offer != NO_OFFER then
        fill_older := true;
      end;
    else
      undefine fill_older;
    end;

    -- Ready for the next cycle
    ready := !inputs[1].valid;
  end;
end;

-- Handler, L1 and traffic between clock edges

ruleset slot: GroupSlot do
  rule "rule misses in stage 5"
    !draining & pipe[5][slot].valid & !pipe[5][slot].missing
    & (pipe[5][slot].replayed | !queueing)
  ==>
  begin
    pipe[5][slot].missing := true;
  end;
end;

-- Stands for an armed entry that has waited 16 cycles
rule "armed entry becomes urgent"
  !draining & !drain_urgent & any_armed() & free_entries() > 0
==>
begin
  drain_urgent := true;
end;

rule "handler installs the missing rule"
  miss_outstanding
==>
begin
  miss_outstanding := false;
  lanes_stopped := true;
end;

rule "L1 takes the evict reply"
  reply_valid
==>
begin
  reply_valid := false;
end;

-- Every accepted check must complete once traffic stops, so a drain that
-- cannot finish ends in a state that only repeats itself.
rule "traffic stops"
  !draining
==>
begin
  draining := true;
  checks_left := 0;
  operations_left := 0;
end;

rule "traffic resumes"
  draining & system_idle()
==>
begin
  draining := false;
end;

ruleset traffic: Traffic do
  startstate "reset"
  begin
    capacity := ENTRIES;
    switch traffic
    case CHECKS_ONLY:
      checks_left := CHECKS_PER_RUN;
      operations_left := 0;
    case ONE_LINE_OPERATION:
      checks_left := CHECKS_PER_RUN - 1;
      operations_left := 1;
    case TWO_LINE_OPERATIONS:
      checks_left := CHECKS_PER_RUN - 2;
      operations_left := 2;
    case ONE_ENTRY:
      checks_left := CHECKS_PER_RUN - 1;
      operations_left := 0;
      capacity := 1;
    end;

    undefine inputs;
    for index: InputIndex do
      inputs[index].valid := false;
    end;
    ready := true;
    for stage: Stage do
      empty_group(pipe[stage]);
    end;
    empty_group(write_register);
    undefine queue;
    for index: QueueIndex do
      queue[index].valid := false;
    end;
    queue_count := 0;
    issue_pointer := 0;
    staged := 0;
    miss_outstanding := false;
    queueing := false;
    lanes_stopped := false;

    for word: Word do
      sram[word] := 0;
      memory[word] := 0;
    end;
    undefine entries;
    for index: EntryIndex do
      entries[index].valid := false;
    end;
    fill_pending := false;
    undefine fill_other;
    undefine fill_tags;
    evict_pending := false;
    undefine evict_other;
    undefine evict_expected;
    undefine fill_older;
    evict_reading := false;
    reply_valid := false;
    drain_urgent := false;
    draining := false;

    for lane: Lane do
      outstanding[lane] := 0;
    end;
    tracking := false;
    undefine tracked_lane;
    older_count := 0;
  end;
end;

-- Properties

invariant "no check lost"
  system_idle() -> !tracking & forall lane: Lane do outstanding[lane] = 0 end;
