-- Policy link and register handshake
--
-- Left out: the pipeline and the replay queue (one check at a time stands for the
-- outstanding miss), the other 1,023 rule sets (one set of two ways, three keys),
-- key bits, result tags and fault bits, the length of the clears (one step each),
-- more than two fill buffer entries and one handler miss entry, more than three
-- unrequested fills from the handler between core resets, more than two resets of
-- each domain, register contents and counters (an access is a CTRL or a FLUSH
-- write), and the second stage of the core side's request synchronizer.
-- The link and the register handshake meet only at the core reset and the flush
-- request, so they are explored from separate start states, and a rule stands
-- for the FLUSH write on the link side.
-- Clock timing enters as three guards: a request level lasts until the core side
-- has sampled it, a pclk reset lasts until then as well, and the clear after a
-- core reset lasts until the APB side has acted on the low core-ready status and
-- the core side has sampled the request that followed.

const
  KEY_COUNT: 3;
  FILL_ENTRIES: 2;
  HANDLER_MISSES: 1;
  SPARE_FILLS: 3;

type
  Key: scalarset(KEY_COUNT);
  WayIndex: 0..1;
  FillIndex: 0..FILL_ENTRIES-1;
  FillCount: 0..FILL_ENTRIES;
  MissCount: 0..HANDLER_MISSES;

  Command: enum { INSTALL, REMOVE, IGNORED };

  -- before_flush is a ghost: received before the last flush request
  Fill: record
    command: Command;
    key: Key;
    before_flush: boolean;
  end;

  Way: record
    valid: boolean;
    key: Key;
    before_flush: boolean;
  end;

  Traffic: enum { LINK_TRAFFIC, REGISTER_TRAFFIC };
  CorePhase: enum { CORE_RESET, CORE_CLEAR, CORE_RUN };
  FlushState: enum { FLUSH_IDLE, FLUSH_WAIT, FLUSH_CLEAR };
  CheckState: enum { CHECK_IDLE, CHECK_LOOKUP, CHECK_MISS };

  ApbPhase: enum { APB_RESET, APB_RUN };
  ApbState: enum { APB_IDLE, APB_SETUP, APB_REQUEST, APB_DONE };
  Access: enum { ACCESS_CTRL, ACCESS_FLUSH };
  StartChoice: enum { START_NONE, START_CTRL, START_FLUSH };
  AccessOutcome: enum { ACCESS_OPEN, ACCESS_OK, ACCESS_FAILED, ACCESS_ABANDONED };

var
  -- core domain
  core_phase: CorePhase;
  ways: array[WayIndex] of Way;
  victim: WayIndex;
  fills: array[FillIndex] of Fill;
  fill_count: FillCount;
  install_busy: boolean;
  install_entry: Fill;
  install_way: WayIndex;
  install_victim: WayIndex;
  flush: FlushState;
  miss_credits: MissCount;
  initial_fill_credits: FillCount;
  check: CheckState;
  check_key: Key;
  miss_sent: boolean;

  -- link wires
  miss_wire_valid: boolean;
  miss_wire_key: Key;
  miss_credit_wire: MissCount;
  fill_wire: array[FillIndex] of Fill;
  fill_wire_count: FillCount;
  fill_credit_wire: FillCount;

  -- policy handler
  handler_miss_valid: boolean;
  handler_miss_key: Key;
  handler_credits_owed: MissCount;
  handler_fill_credits: FillCount;
  handler_spare_fills: 0..SPARE_FILLS;

  -- register handshake, core side
  core_ack: boolean;
  core_request_seen: boolean;
  core_seen_low: boolean;
  core_ready: boolean;

  -- register handshake, APB side
  apb_phase: ApbPhase;
  apb_state: ApbState;
  apb_access: Access;
  apb_request: boolean;
  apb_ack_first: boolean;
  apb_ack_seen: boolean;
  apb_ready_first: boolean;
  apb_ready_seen: boolean;
  apb_samples: 0..2;

  -- ghosts
  traffic: Traffic;
  core_resets_left: 0..2;
  apb_resets_left: 0..2;
  row_written: boolean;
  served: boolean;
  served_after_core_reset: boolean;
  outcome: AccessOutcome;
  ready_low_handled: boolean;

-- Rule cache

function lookup_hit(key: Key): boolean;
begin
  return exists way: WayIndex do ways[way].valid & ways[way].key = key end;
end;

procedure clear_ways();
begin
  for way: WayIndex do
    undefine ways[way];
    ways[way].valid := false;
  end;
  victim := 0;
end;

procedure pop_fill();
begin
  for index: FillIndex do
    if index < fill_count - 1 then
      fills[index] := fills[index + 1];
    end;
  end;
  undefine fills[fill_count - 1];
  fill_count := fill_count - 1;
end;

procedure return_fill_credit();
begin
  assert fill_credit_wire < FILL_ENTRIES "fill credits beyond the fill buffer";
  fill_credit_wire := fill_credit_wire + 1;
end;

-- Choose the way: same key, then an invalid way, then the victim.
procedure choose_way(entry: Fill);
var
  matched: boolean;
begin
  matched := false;
  install_victim := victim;
  for way: WayIndex do
    if !matched & ways[way].valid & ways[way].key = entry.key then
      install_way := way;
      matched := true;
    end;
  end;
  if !matched & entry.command = INSTALL then
    if !ways[0].valid then
      install_way := 0;
    elsif !ways[1].valid then
      install_way := 1;
    else
      install_way := victim;
      install_victim := 1 - victim;
    end;
    matched := true;
  end;
  if !matched then
    undefine install_way;
  end;
end;

procedure request_flush();
begin
  if flush = FLUSH_IDLE then
    flush := FLUSH_WAIT;
    for index: FillIndex do
      if index < fill_count then
        fills[index].before_flush := true;
      end;
    end;
    for way: WayIndex do
      if ways[way].valid then
        ways[way].before_flush := true;
      end;
    end;
    if install_busy then
      install_entry.before_flush := true;
    end;
  end;
end;

-- Resets

procedure reset_link();
begin
  clear_ways();
  undefine fills;
  fill_count := 0;
  install_busy := false;
  undefine install_entry;
  undefine install_way;
  undefine install_victim;
  flush := FLUSH_IDLE;
  miss_credits := 0;
  initial_fill_credits := 0;
  check := CHECK_IDLE;
  undefine check_key;
  miss_sent := false;
  miss_wire_valid := false;
  undefine miss_wire_key;
  miss_credit_wire := 0;
  undefine fill_wire;
  fill_wire_count := 0;
  fill_credit_wire := 0;
  handler_miss_valid := false;
  undefine handler_miss_key;
  handler_credits_owed := HANDLER_MISSES;
  handler_fill_credits := 0;
  handler_spare_fills := SPARE_FILLS;
  row_written := false;
end;

-- The request synchronizer's output is undefined until its first sample, because
-- its reset value must not count as having seen the request low.
procedure reset_core();
begin
  core_phase := CORE_RESET;
  reset_link();
  core_ack := false;
  undefine core_request_seen;
  core_seen_low := false;
  core_ready := false;
  served_after_core_reset := false;
  ready_low_handled := apb_phase = APB_RESET;
end;

-- The access payload is not reset, since the core side may still carry out a
-- request that it saw before this reset.
procedure reset_apb();
begin
  apb_phase := APB_RESET;
  apb_state := APB_IDLE;
  apb_request := false;
  apb_ack_first := false;
  apb_ack_seen := false;
  apb_ready_first := false;
  apb_ready_seen := false;
  apb_samples := 0;
  ready_low_handled := true;
  if outcome = ACCESS_OPEN then
    outcome := ACCESS_ABANDONED;
  end;
end;

ruleset kind: Traffic; core_budget: 0..2; apb_budget: 0..2 do
  startstate "power on"
  begin
    traffic := kind;
    core_resets_left := core_budget;
    apb_resets_left := apb_budget;
    apb_phase := APB_RESET;
    apb_access := ACCESS_CTRL;
    served := false;
    outcome := ACCESS_OK;
    reset_core();
    reset_apb();
  end;
end;

rule "core reset"
  core_resets_left > 0 & core_phase != CORE_RESET
==>
begin
  core_resets_left := core_resets_left - 1;
  reset_core();
end;

rule "core reset ends"
  core_phase = CORE_RESET
==>
begin
  core_phase := CORE_CLEAR;
end;

-- The 256-cycle clear outlasts the APB side's reaction by far.
rule "clear after reset ends"
  core_phase = CORE_CLEAR
  & (traffic = LINK_TRAFFIC
     | (ready_low_handled & !isundefined(core_request_seen) & core_request_seen = apb_request))
==>
begin
  clear_ways();
  core_phase := CORE_RUN;
  core_ready := true;
  initial_fill_credits := FILL_ENTRIES;
end;

rule "apb reset"
  apb_resets_left > 0 & apb_phase = APB_RUN
==>
begin
  apb_resets_left := apb_resets_left - 1;
  reset_apb();
end;

rule "apb reset ends"
  traffic = REGISTER_TRAFFIC & apb_phase = APB_RESET
  & (core_phase = CORE_RESET | (!isundefined(core_request_seen) & !core_request_seen))
==>
begin
  apb_phase := APB_RUN;
end;

-- Checks and misses

ruleset key: Key do
  rule "check arrives"
    traffic = LINK_TRAFFIC & core_phase = CORE_RUN & check = CHECK_IDLE
  ==>
  begin
    check := CHECK_LOOKUP;
    check_key := key;
  end;
end;

rule "check looks up its rule"
  core_phase = CORE_RUN & check = CHECK_LOOKUP & flush != FLUSH_CLEAR
==>
begin
  if lookup_hit(check_key) then
    check := CHECK_IDLE;
    undefine check_key;
  else
    check := CHECK_MISS;
    miss_sent := false;
  end;
end;

rule "send miss"
  core_phase = CORE_RUN & check = CHECK_MISS & !miss_sent & miss_credits > 0
==>
begin
  assert !miss_wire_valid "second miss on the wire";
  miss_credits := miss_credits - 1;
  miss_wire_valid := true;
  miss_wire_key := check_key;
  miss_sent := true;
end;

-- Count credits during the clear as well, because the handler leaves reset with
-- the block and gives its credits at once.
rule "miss credit arrives"
  traffic = LINK_TRAFFIC & core_phase != CORE_RESET & miss_credit_wire > 0
==>
begin
  assert miss_credits < HANDLER_MISSES "miss credit beyond the handler's buffer";
  miss_credit_wire := miss_credit_wire - 1;
  miss_credits := miss_credits + 1;
end;

rule "return initial fill credit"
  traffic = LINK_TRAFFIC & core_phase = CORE_RUN & initial_fill_credits > 0
==>
begin
  initial_fill_credits := initial_fill_credits - 1;
  return_fill_credit();
end;

rule "fill arrives"
  traffic = LINK_TRAFFIC & core_phase != CORE_RESET & fill_wire_count > 0
==>
var
  entry: Fill;
begin
  assert core_phase = CORE_RUN "fill during the clear after reset";
  assert fill_count < FILL_ENTRIES "fill with no free fill buffer entry";
  entry := fill_wire[0];
  for index: FillIndex do
    if index < fill_wire_count - 1 then
      fill_wire[index] := fill_wire[index + 1];
    end;
  end;
  undefine fill_wire[fill_wire_count - 1];
  fill_wire_count := fill_wire_count - 1;
  fills[fill_count] := entry;
  fill_count := fill_count + 1;
end;

-- Install and remove

rule "ignore fill"
  core_phase = CORE_RUN & !install_busy & fill_count > 0 & fills[0].command = IGNORED
  & flush != FLUSH_CLEAR & (flush = FLUSH_IDLE | fills[0].before_flush)
==>
begin
  pop_fill();
  return_fill_credit();
end;

rule "install reads row"
  core_phase = CORE_RUN & !install_busy & fill_count > 0 & fills[0].command != IGNORED
  & flush != FLUSH_CLEAR & (flush = FLUSH_IDLE | fills[0].before_flush)
==>
begin
  install_busy := true;
  install_entry := fills[0];
  choose_way(install_entry);
  row_written := false;
end;

rule "install writes row"
  core_phase = CORE_RUN & install_busy
==>
begin
  assert !row_written "row changed between an install's read and write";
  if install_entry.command = INSTALL then
    ways[install_way].valid := true;
    ways[install_way].key := install_entry.key;
    ways[install_way].before_flush := install_entry.before_flush;
    victim := install_victim;
  elsif !isundefined(install_way) then
    undefine ways[install_way];
    ways[install_way].valid := false;
  end;
  if install_entry.command = INSTALL & check = CHECK_MISS & miss_sent
     & install_entry.key = check_key then
    check := CHECK_LOOKUP;
    miss_sent := false;
  end;
  install_busy := false;
  undefine install_entry;
  undefine install_way;
  undefine install_victim;
  pop_fill();
  return_fill_credit();
end;

-- Flush

rule "flush written"
  traffic = LINK_TRAFFIC & core_phase = CORE_RUN & flush = FLUSH_IDLE
==>
begin
  request_flush();
end;

rule "flush starts clear"
  core_phase = CORE_RUN & flush = FLUSH_WAIT & !install_busy
  & !(exists index: FillIndex do index < fill_count & fills[index].before_flush end)
==>
begin
  flush := FLUSH_CLEAR;
end;

rule "flush clear ends"
  core_phase = CORE_RUN & flush = FLUSH_CLEAR
==>
begin
  if install_busy then
    row_written := true;
  end;
  clear_ways();
  flush := FLUSH_IDLE;
end;

-- Policy handler

rule "handler gives miss credit"
  traffic = LINK_TRAFFIC & core_phase != CORE_RESET & handler_credits_owed > 0
==>
begin
  handler_credits_owed := handler_credits_owed - 1;
  miss_credit_wire := miss_credit_wire + 1;
end;

rule "handler takes miss"
  traffic = LINK_TRAFFIC & core_phase != CORE_RESET & miss_wire_valid
==>
begin
  assert !handler_miss_valid "miss with no free handler entry";
  handler_miss_valid := true;
  handler_miss_key := miss_wire_key;
  miss_wire_valid := false;
  undefine miss_wire_key;
end;

rule "handler takes fill credit"
  traffic = LINK_TRAFFIC & core_phase != CORE_RESET & fill_credit_wire > 0
==>
begin
  assert handler_fill_credits < FILL_ENTRIES "fill credit beyond the fill buffer";
  fill_credit_wire := fill_credit_wire - 1;
  handler_fill_credits := handler_fill_credits + 1;
end;

procedure send_fill(command: Command; key: Key);
begin
  handler_fill_credits := handler_fill_credits - 1;
  fill_wire[fill_wire_count].command := command;
  fill_wire[fill_wire_count].key := key;
  fill_wire[fill_wire_count].before_flush := false;
  fill_wire_count := fill_wire_count + 1;
end;

rule "handler answers miss"
  traffic = LINK_TRAFFIC & core_phase != CORE_RESET & handler_miss_valid
  & handler_fill_credits > 0
==>
begin
  send_fill(INSTALL, handler_miss_key);
  handler_miss_valid := false;
  undefine handler_miss_key;
  handler_credits_owed := handler_credits_owed + 1;
end;

ruleset command: Command; key: Key do
  rule "handler sends unrequested fill"
    traffic = LINK_TRAFFIC & core_phase != CORE_RESET & handler_fill_credits > 0
    & handler_spare_fills > 0
  ==>
  begin
    handler_spare_fills := handler_spare_fills - 1;
    send_fill(command, key);
  end;
end;

-- Register handshake, one clk edge of the core side

rule "clk edge of the register handshake"
  traffic = REGISTER_TRAFFIC & core_phase != CORE_RESET
==>
begin
  if !isundefined(core_request_seen) then
    if core_ack & !core_request_seen then
      core_ack := false;
    elsif !core_ack & core_request_seen & core_seen_low & core_phase = CORE_RUN then
      assert !served "access performed twice";
      assert outcome != ACCESS_FAILED "access performed after it completed with an error";
      served := true;
      served_after_core_reset := true;
      if apb_access = ACCESS_FLUSH then
        request_flush();
      end;
      core_ack := true;
    end;
    if !core_request_seen then
      core_seen_low := true;
    end;
  end;
  core_request_seen := apb_request;
end;

-- Register handshake, one pclk edge of the APB side

ruleset start: StartChoice do
  rule "pclk edge of the register handshake"
    apb_phase = APB_RUN
    & (start = START_NONE | (apb_state = APB_IDLE & traffic = REGISTER_TRAFFIC))
  ==>
  begin
    switch apb_state
    case APB_IDLE:
      if start = START_CTRL then
        apb_state := APB_SETUP;
        apb_access := ACCESS_CTRL;
      elsif start = START_FLUSH then
        apb_state := APB_SETUP;
        apb_access := ACCESS_FLUSH;
      end;

    -- Hold the access until both synchronizer stages have sampled since the
    -- pclk reset, and raise the request only with the acknowledge low.
    case APB_SETUP:
      if apb_samples = 2 then
        if !apb_ready_seen then
          apb_state := APB_IDLE;
        elsif !apb_ack_seen
              & (core_phase = CORE_RESET
                 | (!isundefined(core_request_seen) & !core_request_seen)) then
          apb_state := APB_REQUEST;
          apb_request := true;
          served := false;
          outcome := ACCESS_OPEN;
        end;
      end;

    case APB_REQUEST:
      if core_phase = CORE_RESET | (!isundefined(core_request_seen) & core_request_seen) then
        if apb_ack_seen then
          assert served "access completed without being performed";
          outcome := ACCESS_OK;
          apb_state := APB_DONE;
          apb_request := false;
        elsif !apb_ready_seen then
          assert !(served & served_after_core_reset) "access performed but completed with an error";
          outcome := ACCESS_FAILED;
          apb_state := APB_IDLE;
          apb_request := false;
        end;
      end;

    case APB_DONE:
      if !apb_ack_seen then
        apb_state := APB_IDLE;
      end;
    end;

    if apb_samples = 2 & !apb_ready_seen & apb_state != APB_SETUP & apb_state != APB_REQUEST then
      ready_low_handled := true;
    end;
    apb_ack_seen := apb_ack_first;
    apb_ack_first := core_ack;
    apb_ready_seen := apb_ready_first;
    apb_ready_first := core_ready;
    if apb_samples < 2 then
      apb_samples := apb_samples + 1;
    end;
  end;
end;

-- Properties

invariant "one way per key"
  !(ways[0].valid & ways[1].valid & ways[0].key = ways[1].key);

invariant "no install during a flush clear"
  !(install_busy & flush = FLUSH_CLEAR);

invariant "no rule from before a finished flush"
  flush = FLUSH_IDLE ->
    (forall way: WayIndex do !(ways[way].valid & ways[way].before_flush) end
     & forall index: FillIndex do !(index < fill_count & fills[index].before_flush) end
     & !(install_busy & install_entry.before_flush));

invariant "credits within the buffers"
  miss_credits + miss_credit_wire + handler_credits_owed
    + (miss_wire_valid ? 1 : 0) + (handler_miss_valid ? 1 : 0) <= HANDLER_MISSES
  & fill_count + fill_wire_count + fill_credit_wire + handler_fill_credits
    + initial_fill_credits <= FILL_ENTRIES;

liveness "every check completes"
  check = CHECK_IDLE;

liveness "every APB access completes"
  apb_state = APB_IDLE;

liveness "every flush ends"
  flush = FLUSH_IDLE;
