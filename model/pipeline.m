-- Check pipeline, cycle by cycle
--
-- Left out: the second load lane (lane 0 loads, lane 1 stores), all but three
-- words of one line (words 0 and 1 share a row of bank 0, word 2 is in bank 1,
-- banks 2 and 3 are not modelled), replay-queue depths above 4 (admission counts
-- two lanes), pending-store entries above 2, the rule banks and their claims,
-- rule installs, flushes and the clear, keys and rule contents (a lookup hits or
-- misses freely, and a store's new tag is the value that the load/store unit
-- chose), enable and fault mode, the policy link (an answer is one event), the
-- result register of stage 6, the evict reply's two-cycle delay, resets and APB.
-- The urgent drain stands for both of its triggers: all entries in use, or a free
-- choice for the 16-cycle wait. The staging register is reloaded in the cycle in
-- which it issues. A run accepts at most four checks, or three with one
-- line-port operation, or two with two. Only one check at a time carries its
-- data and is followed for lane order, and any check can be that one.

const
  LANES: 2;
  WORDS: 3;
  DEPTH: 4;
  ENTRIES: 2;
  VISIBLE_CYCLES: 3;
  CHECKS_PER_RUN: 4;

type
  Lane: 0..LANES-1;
  Word: 0..WORDS-1;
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
  InputIndex: 0..1;
  Count: 0..15;
  Track: enum { TRACK_NONE, TRACK_LOAD, TRACK_STORE };
  Traffic: enum { CHECKS_ONLY, ONE_LINE_OPERATION, TWO_LINE_OPERATIONS };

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

  -- miss state
  miss_outstanding: boolean;
  queueing: boolean;
  lanes_stopped: boolean;

  -- tag SRAM (words 0 and 1 share a row of bank 0, word 2 is in bank 1) and
  -- the pending-store buffer
  sram: array[Word] of Tag;
  entries: array[EntryIndex] of StoreEntry;

  -- line-tag port
  fill_pending: boolean;
  fill_tags: array[Word] of Tag;
  evict_pending: boolean;
  evict_expected: array[Word] of Tag;
  fill_older: boolean;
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
    if !entries[index].valid then
      total := total + 1;
    end;
  end;
  return total;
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

-- An input entry is older than a pending operation when it does not carry that
-- operation's hold.
function fill_can_run(): boolean;
begin
  return fill_pending & !(evict_pending & !fill_older)
    & !(exists index: InputIndex do inputs[index].valid & !inputs[index].fill_hold end)
    & pipe_empty() & write_register_empty() & queue_count = 0
    & forall index: EntryIndex do !entries[index].valid end;
end;

function evict_can_run(): boolean;
begin
  return evict_pending & !(fill_pending & fill_older) & !reply_valid
    & !(exists index: InputIndex do inputs[index].valid & !inputs[index].evict_hold end)
    & pipe_empty() & write_register_empty() & queue_count = 0
    & !any_armed();
end;

function system_idle(): boolean;
begin
  return !inputs[0].valid & pipe_empty() & write_register_empty() & queue_count = 0
    & !miss_outstanding & !fill_pending & !evict_pending & !reply_valid & !any_armed();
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
    elsif !entries[index].valid & !have_free then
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

ruleset load: boolean; load_word: Word; store: boolean; store_word: Word; track: Track;
        fill_offer: boolean; evict_offer: boolean do
  rule "clock"
    (draining
     -> (!load & !store & !fill_offer & !evict_offer & track = TRACK_NONE
         & !miss_outstanding & !reply_valid & !system_idle()))
    & (ready | (!load & !store))
    & (load | load_word = 0) & (store | store_word = 0)
    & (load ? 1 : 0) + (store ? 1 : 0) <= checks_left
    & (fill_offer ? 1 : 0) + (evict_offer ? 1 : 0) <= operations_left
    & (track = TRACK_NONE | (!tracking & (track = TRACK_LOAD ? load : store)))
    & (!fill_offer | !fill_pending)
    & (!evict_offer | !evict_pending)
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

    -- Stage 3: select the forwarded or the read tag
    for slot: GroupSlot do
      if pipe[3][slot].valid & pipe[3][slot].tracked then
        candidate := pipe[3][slot];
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
        pipe[3][slot] := candidate;
      end;
    end;

    -- Claim banks for a line-port operation, then for an urgent drain
    fill_now := fill_can_run();
    evict_now := !fill_now & evict_can_run();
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
             | (lane = 1 & free_entries() < stores_in_flight() + 1) then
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
             | (candidate.lane = 1 & free_entries() < stores_in_flight() + 1) then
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

    -- Drop the re-issued checks younger than a second miss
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

    -- Carry out the line-port operation at the end of its issue cycle
    if fill_now then
      sram := fill_tags;
      fill_pending := false;
      undefine fill_tags;
      for index: InputIndex do
        inputs[index].fill_hold := false;
      end;
    end;
    if evict_now then
      for word: Word do
        assert sram[word] = evict_expected[word] "evict reply differs from the memory tags";
      end;
      evict_pending := false;
      undefine evict_expected;
      reply_valid := true;
      for index: InputIndex do
        inputs[index].evict_hold := false;
      end;
    end;

    -- Free drained entries once no check that read before the drain remains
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
    -- evict accepted together come before this cycle's checks, the evict first.
    both := fill_offer & evict_offer;
    if both then
      evict_pending := true;
      evict_expected := memory;
    end;
    if fill_offer then
      fill_pending := true;
      for word: Word do
        fill_tags[word] := 1 - memory[word];
      end;
      memory := fill_tags;
    end;
    operations_left := operations_left - (fill_offer ? 1 : 0) - (evict_offer ? 1 : 0);
    if load | store then
      undefine accepted;
      accepted.valid := true;
      for lane: Lane do
        accepted.checks[lane].valid := false;
      end;
      if load then
        new_check(accepted.checks[0], 0, load_word, track = TRACK_LOAD);
      end;
      if store then
        new_check(accepted.checks[1], 1, store_word, track = TRACK_STORE);
      end;
      accepted.fill_hold := fill_pending;
      accepted.evict_hold := evict_pending;
      if !inputs[0].valid then
        inputs[0] := accepted;
      else
        assert !inputs[1].valid "input buffer overflow";
        inputs[1] := accepted;
      end;
    end;
    -- An evict offered alone follows this cycle's checks
    if evict_offer & !both then
      evict_pending := true;
      evict_expected := memory;
    end;
    if fill_pending & evict_pending then
      if fill_offer then
        fill_older := false;
      elsif evict_offer then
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
    undefine fill_tags;
    evict_pending := false;
    undefine evict_expected;
    undefine fill_older;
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
