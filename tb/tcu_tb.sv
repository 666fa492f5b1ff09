// Tag check unit testbench

`timescale 1ns / 1ps

module tcu_tb;

  localparam int LANES = 3;
  localparam int WORDS = 4096;
  localparam int LINES = 512;
  localparam int SETS = 1024;
  localparam int RECORDS = 65536;
  localparam int RESET_GRACE = 8;
  localparam int CLEAR_CYCLES = 256;
  localparam int CTRL_MARGIN = 1;
  localparam int MAX_ERRORS = 20;
  localparam int MAX_MISS_CREDITS = 15;
  localparam int FILL_BUFFER = 2;
  localparam int STORE_BUFFER_DEPTH = 8;

  // Register map
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_FLUSH = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_PARAMS = 12'h00C;
  localparam logic [11:0] REG_CHECKS = 12'h010;
  localparam logic [11:0] REG_HITS = 12'h014;
  localparam logic [11:0] REG_MISSES = 12'h018;
  localparam logic [11:0] REG_FAULTS = 12'h01C;
  localparam logic [11:0] REG_REPLAYS = 12'h020;
  localparam logic [11:0] REG_STALLS = 12'h024;

  localparam logic [1:0] FILL_INSTALL = 2'd0;
  localparam logic [1:0] FILL_REMOVE = 2'd1;

  // Case file record kinds
  localparam logic [7:0] RECORD_SEGMENT = 8'h00;
  localparam logic [7:0] RECORD_CONFIG = 8'h01;
  localparam logic [7:0] RECORD_RULE = 8'h02;
  localparam logic [7:0] RECORD_LINE_FILL = 8'h03;
  localparam logic [7:0] RECORD_REQUEST = 8'h04;
  localparam logic [7:0] RECORD_EXPECT = 8'h05;
  localparam logic [7:0] RECORD_EVICT = 8'h06;
  localparam logic [7:0] RECORD_END = 8'hFF;

  // Clocks and resets
  real period_ns = 1.111;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // Request and result lanes
  logic [2:0] req_valid = '0;
  logic [2:0] req_ready;
  logic [11:0] req_word [LANES] = '{default: '0};
  logic [4:0] req_opclass [LANES] = '{default: '0};
  logic [15:0] req_ptr_tag [LANES] = '{default: '0};
  logic [15:0] req_val_tag [LANES] = '{default: '0};
  logic [5:0] req_id [LANES] = '{default: '0};
  logic [2:0] rsp_valid;
  logic [15:0] rsp_tag [LANES];
  logic [2:0] rsp_fault;
  logic [5:0] rsp_id [LANES];

  // Line-tag port
  logic line_fill_valid = 1'b0;
  logic line_fill_ready;
  logic [8:0] line_fill_index = '0;
  logic [127:0] line_fill_tags = '0;
  logic line_evict_valid = 1'b0;
  logic line_evict_ready;
  logic [8:0] line_evict_index = '0;
  logic line_evict_tags_valid;
  logic line_evict_tags_ready = 1'b0;
  logic [127:0] line_evict_tags;

  // Policy link
  logic pol_miss_valid;
  logic [63:0] pol_miss_data;
  logic pol_miss_credit;
  logic miss_credit_pulse = 1'b0;
  logic credit_on_ready = 1'b0;
  logic pol_fill_valid = 1'b0;
  logic [71:0] pol_fill_data = '0;
  logic pol_fill_credit;

  // APB
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [2:0] apb_pprot = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  // Scan, held in functional mode
  logic [7:0] scan_out;
  logic scan_apb_out;

  // The first miss credit after a reset follows ready in the same cycle
  assign pol_miss_credit = miss_credit_pulse | (credit_on_ready & req_ready[0]);

  // The depth sweep script builds the bench at other depths with this define
`ifdef TCU_REPLAY_DEPTH
  tcu #(.REPLAY_DEPTH(`TCU_REPLAY_DEPTH)) dut (
`else
  tcu dut (
`endif
    .clk (clk),
    .rst_n (rst_n),
    .pclk (pclk),
    .presetn (presetn),
    .req0_valid (req_valid[0]),
    .req0_ready (req_ready[0]),
    .req0_word (req_word[0]),
    .req0_opclass (req_opclass[0]),
    .req0_ptr_tag (req_ptr_tag[0]),
    .req0_val_tag (req_val_tag[0]),
    .req0_id (req_id[0]),
    .req1_valid (req_valid[1]),
    .req1_ready (req_ready[1]),
    .req1_word (req_word[1]),
    .req1_opclass (req_opclass[1]),
    .req1_ptr_tag (req_ptr_tag[1]),
    .req1_val_tag (req_val_tag[1]),
    .req1_id (req_id[1]),
    .req2_valid (req_valid[2]),
    .req2_ready (req_ready[2]),
    .req2_word (req_word[2]),
    .req2_opclass (req_opclass[2]),
    .req2_ptr_tag (req_ptr_tag[2]),
    .req2_val_tag (req_val_tag[2]),
    .req2_id (req_id[2]),
    .rsp0_valid (rsp_valid[0]),
    .rsp0_tag (rsp_tag[0]),
    .rsp0_fault (rsp_fault[0]),
    .rsp0_id (rsp_id[0]),
    .rsp1_valid (rsp_valid[1]),
    .rsp1_tag (rsp_tag[1]),
    .rsp1_fault (rsp_fault[1]),
    .rsp1_id (rsp_id[1]),
    .rsp2_valid (rsp_valid[2]),
    .rsp2_tag (rsp_tag[2]),
    .rsp2_fault (rsp_fault[2]),
    .rsp2_id (rsp_id[2]),
    .line_fill_valid (line_fill_valid),
    .line_fill_ready (line_fill_ready),
    .line_fill_index (line_fill_index),
    .line_fill_tags (line_fill_tags),
    .line_evict_valid (line_evict_valid),
    .line_evict_ready (line_evict_ready),
    .line_evict_index (line_evict_index),
    .line_evict_tags_valid (line_evict_tags_valid),
    .line_evict_tags_ready (line_evict_tags_ready),
    .line_evict_tags (line_evict_tags),
    .pol_miss_valid (pol_miss_valid),
    .pol_miss_data (pol_miss_data),
    .pol_miss_credit (pol_miss_credit),
    .pol_fill_valid (pol_fill_valid),
    .pol_fill_data (pol_fill_data),
    .pol_fill_credit (pol_fill_credit),
    .apb_psel (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_pstrb (apb_pstrb),
    .apb_pprot (apb_pprot),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en (1'b0),
    .scan_in (8'h00),
    .scan_out (scan_out),
    .scan_apb_in (1'b0),
    .scan_apb_out (scan_apb_out)
  );

  // ---------------------------------------------------------------------------
  // Types

  typedef struct packed {
    logic [15:0] tag;
    logic fault;
  } outcome_t;

  typedef struct packed {
    logic [15:0] result;
    logic fault;
  } rule_t;

  typedef struct packed {
    logic valid;
    logic [52:0] key;
    logic [15:0] result;
    logic fault;
  } way_t;

  typedef struct packed {
    longint seq;
    longint accepted;
    logic [1:0] lane;
    logic [5:0] id;
    logic [11:0] word;
    logic store;
    logic [52:0] key;
    logic rule_known;
    logic rule_fault;
    outcome_t disabled_outcome;
    outcome_t enforce_outcome;
    outcome_t record_outcome;
    logic have_case;
    outcome_t case_outcome;
    logic [5:0] case_id;
    int misses;
  } expect_t;

  typedef struct packed {
    logic [1:0] lane;
    logic [5:0] id;
    outcome_t outcome;
  } case_expect_t;

  typedef struct {
    logic [2:0] valid;
    logic [11:0] word [LANES];
    logic [4:0] opclass [LANES];
    logic [15:0] ptr_tag [LANES];
    logic [15:0] val_tag [LANES];
    logic [5:0] id [LANES];
    int gap;
  } request_t;

  typedef struct packed {
    logic [8:0] index;
    logic [127:0] tags;
  } line_fill_t;

  typedef struct packed {
    logic [8:0] index;
    logic have_case;
    logic [127:0] case_tags;
  } line_evict_t;

  typedef struct packed {
    logic [8:0] index;
    longint accepted;
    logic [127:0] tags;
    logic [7:0] known;
    logic have_case;
    logic [127:0] case_tags;
  } evict_expect_t;

  typedef struct {
    longint due;
    logic [71:0] data;
    bit from_table;
  } fill_message_t;

  typedef struct packed {
    longint start;
    longint finish;
    logic [1:0] old_value;
    logic [1:0] new_value;
  } ctrl_change_t;

  // ---------------------------------------------------------------------------
  // Bench state

  string test_name = "workload";
  int unsigned seed = 1;
  longint cycle = 0;
  longint watchdog_cycles = 200000;
  int errors = 0;
  bit finished = 1'b0;
  bit setup_done = 1'b0;
  bit trace = 1'b0;

  // Reset tracking
  longint rst_assert_cycle = 0;
  longint rst_release_cycle = 0;
  bit drop_requests = 1'b0;
  bit stalls_exact = 1'b1;

  // Memory tags in program order
  logic [15:0] mem_tag [WORDS];
  bit mem_known [WORDS];
  int line_stores_open [LINES];
  longint line_touched [LINES];

  // Policy handler rule table
  bit table_function = 1'b1;
  int table_fault_percent = 10;
  logic [15:0] result_alphabet [8] = '{default: '0};
  int result_alphabet_size = 4;
  logic [63:0] table_salt = 64'h0;
  rule_t table_override [logic [52:0]];

  // Rule cache as the specification defines it
  way_t cache_way0 [SETS];
  way_t cache_way1 [SETS];
  bit cache_victim [SETS];

  // Enable and fault mode
  logic [1:0] ctrl_model = 2'b00;
  ctrl_change_t ctrl_changes [$];
  bit ctrl_pending = 1'b0;
  longint ctrl_pending_start = 0;
  logic [1:0] ctrl_pending_value = 2'b00;
  bit ctrl_volatile = 1'b0;

  // Expected results
  expect_t expect_q [$];
  case_expect_t case_q [$];
  bit cases_active = 1'b0;
  longint next_seq = 0;
  longint next_complete = 0;
  longint result_total = 0;
  longint max_latency = 0;
  longint result_timeout = 3000;

  // Counter model
  logic [31:0] count_checks = '0;
  logic [31:0] count_hits = '0;
  logic [31:0] count_hits_open = '0;
  logic [31:0] count_misses = '0;
  logic [31:0] count_faults = '0;
  logic [31:0] count_faults_open = '0;
  logic [31:0] count_replays_min = '0;
  logic [31:0] count_stalls = '0;
  bit replays_exact = 1'b0;
  logic [31:0] count_replays_exact = '0;

  // Request driver
  request_t req_q [$];
  request_t build;
  int req_gap = 0;
  logic [5:0] next_id [LANES] = '{default: '0};

  // Line-tag port driver
  line_fill_t line_fill_q [$];
  line_evict_t line_evict_q [$];
  evict_expect_t evict_expect_q [$];
  int evict_ready_percent = 100;
  longint evict_timeout = 3000;
  bit tags_were_waiting = 1'b0;
  logic [127:0] tags_waiting = '0;
  int same_cycle_fill_checks = 0;
  int same_cycle_evict_checks = 0;
  int same_cycle_evict_fill = 0;
  longint fills_accepted = 0;
  longint evicts_accepted = 0;
  longint evict_replies = 0;
  longint last_evict_reply_cycle = 0;

  // Policy handler
  int miss_credits = 0;
  bit credits_beyond_limit = 1'b0;
  int fill_credits = 0;
  bit fill_credits_started = 1'b0;
  int fill_credit_pulses = 0;
  longint credit_due [$];
  fill_message_t fill_q [$];
  logic [71:0] fills_unreturned [$];
  bit fill_hold = 1'b0;
  bit handler_hold = 1'b0;
  fill_message_t held_answers [$];
  int handler_delay_min = 2;
  int handler_delay_max = 20;
  bit handler_credit_return = 1'b1;
  int handler_credit_delay = 3;
  int handler_removes = 0;
  bit miss_open = 1'b0;
  logic [52:0] miss_open_key = '0;
  longint miss_messages = 0;
  longint fills_sent = 0;
  longint last_miss_cycle = 0;
  logic [52:0] last_miss_key = '0;
  logic [1:0] last_miss_lane = '0;
  logic [5:0] last_miss_id = '0;

  // Register side
  int replay_depth = 32;
  event apb_setup_event;
  longint apb_setup_cycle = 0;

  // Idle detection
  int idle_calm = 0;
  int idle_limit = 0;
  longint idle_deadline = 0;

  // Workload measurement
  bit measuring = 1'b0;
  longint window_results = 0;
  longint window_cycles = 0;

  // Case file
  logic [191:0] records [0:RECORDS-1];

  // Traffic pools
  logic [11:0] pool_words [$];
  logic [8:0] pool_lines [$];
  logic [15:0] mem_alphabet [4] = '{default: '0};
  logic [4:0] opclass_set [4] = '{default: '0};
  logic [15:0] ptr_set [4] = '{default: '0};

  // ---------------------------------------------------------------------------
  // Reporting

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS && !finished) begin
      finished = 1'b1;
      $display("BENCH FAIL: %s stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // ---------------------------------------------------------------------------
  // Helpers

  function automatic int pick(input int low, input int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return int'($urandom % 100) < percent;
  endfunction

  function automatic logic [63:0] mix(input logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E3779B97F4A7C15;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [11:0] make_word(input int row, input int bank, input int slot);
    return 12'(row * 16 + bank * 4 + slot);
  endfunction

  function automatic logic [52:0] make_key(input logic [4:0] opclass, input logic [15:0] ptr_tag,
                                           input logic [15:0] mem, input logic [15:0] val_tag);
    return {opclass, ptr_tag, mem, val_tag};
  endfunction

  function automatic logic [71:0] fill_message(input logic [1:0] command, input logic [52:0] key,
                                               input logic [15:0] result, input logic fault);
    return {command, key, result, fault};
  endfunction

  function automatic string key_text(input logic [52:0] key);
    return $sformatf("{op %0h ptr %04h mem %04h val %04h}", key[52:48], key[47:32], key[31:16], key[15:0]);
  endfunction

  // ---------------------------------------------------------------------------
  // Memory-tag model

  function automatic logic [127:0] model_line_tags(input int line);
    logic [127:0] tags;
    for (int w = 0; w < 8; w++) tags[16*w +: 16] = mem_tag[8*line + w];
    return tags;
  endfunction

  function automatic logic [7:0] model_line_known(input int line);
    logic [7:0] known;
    for (int w = 0; w < 8; w++) known[w] = mem_known[8*line + w];
    return known;
  endfunction

  function automatic void model_line_fill(input int line, input logic [127:0] tags);
    for (int w = 0; w < 8; w++) begin
      mem_tag[8*line + w] = tags[16*w +: 16];
      mem_known[8*line + w] = 1'b1;
    end
    line_touched[line] = cycle;
  endfunction

  // ---------------------------------------------------------------------------
  // Rule table and rule cache model

  function automatic bit table_lookup(input logic [52:0] key, output rule_t rule);
    logic [63:0] hash;
    rule = '0;
    if (table_override.exists(key)) begin
      rule = table_override[key];
      return 1'b1;
    end
    if (!table_function) return 1'b0;
    hash = mix({11'd0, key} ^ table_salt);
    rule.result = result_alphabet[int'(hash[15:0]) % result_alphabet_size];
    rule.fault = (int'(hash[47:40]) * 100 / 256) < table_fault_percent;
    return 1'b1;
  endfunction

  function automatic int rule_set(input logic [52:0] key);
    logic [4:0] opclass;
    logic [15:0] ptr_tag;
    logic [15:0] mem;
    logic [15:0] val_tag;
    logic [1:0] bank;
    logic [7:0] row;
    {opclass, ptr_tag, mem, val_tag} = key;
    bank = ptr_tag[1:0] ^ opclass[1:0];
    row = mem[7:0] ^ mem[15:8] ^ val_tag[7:0] ^ val_tag[15:8] ^ ptr_tag[9:2] ^ {ptr_tag[15:13], opclass};
    return int'({bank, row});
  endfunction

  function automatic int rule_bank(input logic [52:0] key);
    return rule_set(key) / 256;
  endfunction

  function automatic bit cache_hit(input logic [52:0] key);
    int set = rule_set(key);
    return (cache_way0[set].valid && cache_way0[set].key == key) || (cache_way1[set].valid && cache_way1[set].key == key);
  endfunction

  function automatic void cache_install(input logic [52:0] key, input logic [15:0] result, input logic fault);
    int set = rule_set(key);
    way_t entry;
    entry = {1'b1, key, result, fault};
    if (cache_way0[set].valid && cache_way0[set].key == key) cache_way0[set] = entry;
    else if (cache_way1[set].valid && cache_way1[set].key == key) cache_way1[set] = entry;
    else if (!cache_way0[set].valid) cache_way0[set] = entry;
    else if (!cache_way1[set].valid) cache_way1[set] = entry;
    else if (!cache_victim[set]) begin
      cache_way0[set] = entry;
      cache_victim[set] = 1'b1;
    end else begin
      cache_way1[set] = entry;
      cache_victim[set] = 1'b0;
    end
  endfunction

  function automatic void cache_remove(input logic [52:0] key);
    int set = rule_set(key);
    if (cache_way0[set].valid && cache_way0[set].key == key) cache_way0[set].valid = 1'b0;
    if (cache_way1[set].valid && cache_way1[set].key == key) cache_way1[set].valid = 1'b0;
  endfunction

  function automatic void cache_clear();
    for (int set = 0; set < SETS; set++) begin
      cache_way0[set] = '0;
      cache_way1[set] = '0;
      cache_victim[set] = 1'b0;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Enable and fault mode in force at a resolve cycle

  // The register changes somewhere inside its APB write, so a check that
  // resolves during the write (with a few cycles of margin for the crossing)
  // may see either value. The specification leaves that cycle to timing.
  function automatic logic [3:0] ctrl_possible(input longint resolve);
    logic [1:0] value;
    value = 2'b00;
    for (int i = 0; i < ctrl_changes.size(); i++) begin
      if (resolve < ctrl_changes[i].start - CTRL_MARGIN) return 4'(1 << value);
      if (resolve <= ctrl_changes[i].finish + CTRL_MARGIN)
        return 4'((1 << ctrl_changes[i].old_value) | (1 << ctrl_changes[i].new_value));
      value = ctrl_changes[i].new_value;
    end
    if (ctrl_pending && resolve >= ctrl_pending_start - CTRL_MARGIN) return 4'((1 << value) | (1 << ctrl_pending_value));
    return 4'(1 << value);
  endfunction

  function automatic outcome_t outcome_for(input expect_t e, input int ctrl);
    if (ctrl[0] == 1'b0) return e.disabled_outcome;
    if (ctrl[1] == 1'b0) return e.enforce_outcome;
    return e.record_outcome;
  endfunction

  // ---------------------------------------------------------------------------
  // Scoreboard: a check accepted in program order

  function automatic void accept_check(input int lane, input logic [11:0] word, input logic [4:0] opclass,
                                       input logic [15:0] ptr_tag, input logic [15:0] val_tag, input logic [5:0] id);
    expect_t e;
    rule_t rule;
    case_expect_t c;
    logic [15:0] mem;
    logic [15:0] value;
    logic [15:0] tag_disabled;
    logic [15:0] tag_enforce;
    logic [15:0] tag_record;
    int line;
    bit found;

    e = '0;
    e.seq = next_seq;
    next_seq++;
    e.accepted = cycle;
    e.lane = 2'(lane);
    e.id = id;
    e.word = word;
    e.store = (lane == 2);
    line = int'(word[11:3]);

    // Read the memory tag
    if (!mem_known[word]) begin
      fail($sformatf("lane %0d check id %0d reads word %03h, whose tag was never filled since reset", lane, id, word));
      mem = '0;
    end else begin
      mem = mem_tag[word];
    end
    value = e.store ? val_tag : 16'h0000;
    e.key = make_key(opclass, ptr_tag, mem, value);
    e.rule_known = table_lookup(e.key, rule);
    e.rule_fault = rule.fault;
    e.disabled_outcome = {e.store ? val_tag : mem, 1'b0};
    e.enforce_outcome = {rule.result, rule.fault};
    e.record_outcome = {rule.result, 1'b0};

    // Attach the case file's expectation
    if (cases_active) begin
      found = 1'b0;
      for (int i = 0; i < case_q.size() && !found; i++) begin
        if (case_q[i].lane == 2'(lane)) begin
          c = case_q[i];
          case_q.delete(i);
          found = 1'b1;
        end
      end
      if (!found) begin
        fail($sformatf("lane %0d check id %0d has no EXPECT record", lane, id));
      end else begin
        e.have_case = 1'b1;
        e.case_outcome = c.outcome;
        e.case_id = c.id;
        if (c.id != id) fail($sformatf("lane %0d check id %0d meets an EXPECT record for id %0d", lane, id, c.id));
      end
    end else begin
      foreach (expect_q[i])
        if (expect_q[i].lane == 2'(lane) && expect_q[i].id == id)
          fail($sformatf("bench reused id %0d on lane %0d while in flight", id, lane));
    end

    // Update the memory tag of a store
    if (e.store) begin
      line_stores_open[line]++;
      line_touched[line] = cycle;
      tag_disabled = val_tag;
      tag_enforce = rule.fault ? mem : rule.result;
      tag_record = rule.result;
      if (ctrl_volatile) begin
        if (e.rule_known && tag_disabled == tag_enforce && tag_disabled == tag_record) mem_tag[word] = tag_disabled;
        else mem_known[word] = 1'b0;
      end else if (!ctrl_model[0]) begin
        mem_tag[word] = tag_disabled;
      end else if (!e.rule_known) begin
        mem_known[word] = 1'b0;
      end else begin
        mem_tag[word] = ctrl_model[1] ? tag_record : tag_enforce;
      end
    end

    expect_q.push_back(e);
  endfunction

  // Compare one result with the oldest check of its lane
  function automatic longint judge_result(input int lane, input logic [15:0] tag, input logic fault, input logic [5:0] id);
    expect_t e;
    outcome_t seen;
    outcome_t option;
    logic [3:0] possible;
    logic [3:0] matched;
    bit enabled_seen;
    bit disabled_seen;
    string wanted;
    bit found;

    found = 1'b0;
    for (int i = 0; i < expect_q.size() && !found; i++) begin
      if (expect_q[i].lane == 2'(lane)) begin
        e = expect_q[i];
        expect_q.delete(i);
        found = 1'b1;
      end
    end
    if (!found) begin
      fail($sformatf("lane %0d result id %0d tag %04h with no check outstanding", lane, id, tag));
      return -1;
    end
    if (e.store) line_stores_open[int'(e.word[11:3])]--;
    if (cycle - e.accepted > max_latency) max_latency = cycle - e.accepted;
    if (cycle - e.accepted < 6)
      fail($sformatf("lane %0d id %0d returned %0d cycles after its request, under 6", lane, id, cycle - e.accepted));
    seen = {tag, fault};
    possible = ctrl_possible(cycle - 1);
    matched = '0;
    wanted = "";
    for (int c = 0; c < 4; c++) begin
      if (possible[c]) begin
        option = outcome_for(e, c);
        if (c[0] && !e.rule_known) continue;
        wanted = {wanted, $sformatf(" tag %04h fault %0d", option.tag, option.fault)};
        if (option == seen) matched[c] = 1'b1;
      end
    end

    if (id != e.id) fail($sformatf("lane %0d result id %0d, expected id %0d", lane, id, e.id));
    if (e.have_case) begin
      if (seen != e.case_outcome || id != e.case_id)
        fail($sformatf("lane %0d id %0d: result tag %04h fault %0d, case file expects id %0d tag %04h fault %0d",
                       lane, id, tag, fault, e.case_id, e.case_outcome.tag, e.case_outcome.fault));
      if ($countones(possible) == 1 && wanted != "" && matched == 0 && seen == e.case_outcome)
        fail($sformatf("lane %0d id %0d: case file expects tag %04h fault %0d, the bench's own model gives%s",
                       lane, id, e.case_outcome.tag, e.case_outcome.fault, wanted));
      matched = possible;
    end else if (matched == 0) begin
      fail($sformatf("lane %0d id %0d key %s: result tag %04h fault %0d, expected%s", lane, id, key_text(e.key),
                     tag, fault, wanted));
      matched = possible;
    end

    // Count as the counters do
    enabled_seen = matched[1] | matched[3];
    disabled_seen = matched[0] | matched[2];
    count_checks++;
    if (enabled_seen && !disabled_seen) begin
      count_hits++;
      if (e.rule_fault) count_faults++;
    end else if (enabled_seen) begin
      count_hits_open++;
      if (e.rule_fault) count_faults_open++;
    end
    return e.seq;
  endfunction

  // ---------------------------------------------------------------------------
  // Core-domain reset bookkeeping

  // Drop what a reset of the clk domain drops. Words whose stores or fills
  // may not have reached the tag SRAM become unknown until they are refilled.
  function automatic void drop_core_state();
    expect_q.delete();
    next_complete = next_seq;
    req_q.delete();
    req_gap = 0;
    line_fill_q.delete();
    line_evict_q.delete();
    evict_expect_q.delete();
    fill_q.delete();
    fills_unreturned.delete();
    held_answers.delete();
    credit_due.delete();
    miss_credits = 0;
    fill_credits = 0;
    fill_credits_started = 1'b0;
    fill_credit_pulses = 0;
    miss_open = 1'b0;
    tags_were_waiting = 1'b0;
    for (int line = 0; line < LINES; line++) begin
      if (line_stores_open[line] != 0 || cycle - line_touched[line] < 400)
        for (int w = 0; w < 8; w++) mem_known[8*line + w] = 1'b0;
      line_stores_open[line] = 0;
    end
    cache_clear();
    ctrl_model = 2'b00;
    ctrl_changes.delete();
    count_checks = '0;
    count_hits = '0;
    count_hits_open = '0;
    count_misses = '0;
    count_faults = '0;
    count_faults_open = '0;
    count_replays_min = '0;
    replays_exact = 1'b0;
    count_stalls = '0;
    stalls_exact = 1'b0;
  endfunction

  // The reset takes up to RESET_GRACE cycles to pass the synchronizer and the
  // registered tree, even when the pulse on rst_n is shorter than that
  function automatic bit core_quiet_required();
    if (cycle <= rst_assert_cycle + RESET_GRACE) return 1'b0;
    if (!rst_n) return 1'b1;
    return cycle <= rst_release_cycle + CLEAR_CYCLES;
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks

  initial begin
    int period_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #(high_ps / 1000.0);
      clk = 1'b1;
      #((period_ps - high_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  // Start pclk at a seed-dependent phase, asynchronous to clk
  initial begin
    int phase_ps;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    phase_ps = 1000 + int'(mix(64'(seed))[15:0] % 9000);
    #(phase_ps / 1000.0);
    forever begin
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #5.0;
    end
  end

  // ---------------------------------------------------------------------------
  // Monitors, scoreboard, policy handler and drivers on clk

  always @(posedge clk) begin
    logic [2:0] accepted;
    bit fill_accepted;
    bit evict_accepted;
    bit evict_done;
    logic [5:0] miss_id;
    logic [1:0] miss_lane;
    logic [2:0] miss_reason;
    logic [52:0] miss_key;
    rule_t rule;
    bit found;
    longint seqs [$];
    longint seq;
    request_t next;
    line_fill_t fill;
    line_evict_t evict;
    evict_expect_t reply;
    fill_message_t message;
    int delay;

    cycle++;
    if (cycle > watchdog_cycles && !finished) begin
      finished = 1'b1;
      $display("ERROR at cycle %0d: watchdog expired in %s", cycle, test_name);
      $display("BENCH FAIL: %s hung", test_name);
      $finish;
    end

    // Judge no output before the first reset has reached every flip-flop
    if (cycle > RESET_GRACE) begin
      // Outputs held low in reset and in the clear after it
      if (core_quiet_required()) begin
        if (req_ready != 3'b000) fail("reqN_ready high in reset or in the clear after it");
        if (line_fill_ready || line_evict_ready) fail("a line-port ready is high in reset or in the clear after it");
        if (rsp_valid != 3'b000) fail("result valid in reset or in the clear after it");
        if (pol_miss_valid) fail("miss message in reset or in the clear after it");
        if (pol_fill_credit) fail("fill credit in reset or in the clear after it");
        if (line_evict_tags_valid) fail("evict reply valid in reset or in the clear after it");
      end
      if (req_ready[0] != req_ready[1] || req_ready[0] != req_ready[2])
        fail($sformatf("lane readies differ (%b); they must be one registered signal", req_ready));

      if (trace && (req_valid != 0 || rsp_valid != 0 || pol_miss_valid || pol_fill_valid || line_fill_valid ||
                    line_evict_valid || line_evict_tags_valid))
        $display("[%0d] req v%b r%b w%03h/%03h/%03h id%0d/%0d/%0d | rsp v%b id%0d/%0d/%0d | miss %b fill %b | line f%b/%b e%b/%b t%b/%b",
                 cycle, req_valid, req_ready, req_word[0], req_word[1], req_word[2], req_id[0], req_id[1], req_id[2],
                 rsp_valid, rsp_id[0], rsp_id[1], rsp_id[2], pol_miss_valid, pol_fill_valid, line_fill_valid,
                 line_fill_ready, line_evict_valid, line_evict_ready, line_evict_tags_valid, line_evict_tags_ready);

      // Acceptances in their specified order: a fill before the checks of its
      // cycle, an evict after them, but an evict and a fill of one line in one
      // cycle both before that cycle's checks, the evict first
      accepted = req_valid & req_ready;
      fill_accepted = line_fill_valid && line_fill_ready;
      evict_accepted = line_evict_valid && line_evict_ready;
      evict_done = 1'b0;
      if (fill_accepted && accepted != 0)
        for (int lane = 0; lane < LANES; lane++)
          if (accepted[lane] && req_word[lane][11:3] == line_fill_index) same_cycle_fill_checks++;
      if (evict_accepted && accepted != 0)
        for (int lane = 0; lane < LANES; lane++)
          if (accepted[lane] && req_word[lane][11:3] == line_evict_index) same_cycle_evict_checks++;
      if (fill_accepted && evict_accepted && line_fill_index == line_evict_index) begin
        same_cycle_evict_fill++;
        reply = '0;
        reply.index = line_evict_index;
        reply.accepted = cycle;
        reply.tags = model_line_tags(int'(line_evict_index));
        reply.known = model_line_known(int'(line_evict_index));
        if (line_evict_q.size() != 0) begin
          reply.have_case = line_evict_q[0].have_case;
          reply.case_tags = line_evict_q[0].case_tags;
        end
        evict_expect_q.push_back(reply);
        evicts_accepted++;
        evict_done = 1'b1;
      end
      if (fill_accepted) begin
        model_line_fill(int'(line_fill_index), line_fill_tags);
        fills_accepted++;
      end
      for (int lane = 0; lane < LANES; lane++)
        if (accepted[lane])
          accept_check(lane, req_word[lane], req_opclass[lane], req_ptr_tag[lane], req_val_tag[lane], req_id[lane]);
      if (evict_accepted && !evict_done) begin
        reply = '0;
        reply.index = line_evict_index;
        reply.accepted = cycle;
        reply.tags = model_line_tags(int'(line_evict_index));
        reply.known = model_line_known(int'(line_evict_index));
        if (line_evict_q.size() != 0) begin
          reply.have_case = line_evict_q[0].have_case;
          reply.case_tags = line_evict_q[0].case_tags;
        end
        evict_expect_q.push_back(reply);
        evicts_accepted++;
      end

      // Back-pressure as STALLS counts it
      if (rst_n && req_valid != 3'b000 && !req_ready[0]) begin
        if (cycle <= rst_release_cycle + RESET_GRACE) stalls_exact = 1'b0;
        count_stalls++;
      end

      // Results, per lane in order and over all lanes in program order
      seqs.delete();
      for (int lane = 0; lane < LANES; lane++) begin
        if (rsp_valid[lane]) begin
          seq = judge_result(lane, rsp_tag[lane], rsp_fault[lane], rsp_id[lane]);
          if (seq >= 0) seqs.push_back(seq);
          result_total++;
          if (measuring) window_results++;
        end
      end
      seqs.sort();
      foreach (seqs[i]) begin
        if (seqs[i] != next_complete)
          fail($sformatf("check %0d completed while check %0d, older, had not", seqs[i], next_complete));
        next_complete = seqs[i] + 1;
      end
      if (measuring) window_cycles++;

      // Miss messages against the check that missed
      if (pol_miss_valid) begin
        miss_reason = pol_miss_data[63:61];
        miss_lane = pol_miss_data[60:59];
        miss_id = pol_miss_data[58:53];
        miss_key = pol_miss_data[52:0];
        miss_messages++;
        count_misses++;
        count_replays_min++;
        last_miss_cycle = cycle;
        last_miss_key = miss_key;
        last_miss_lane = miss_lane;
        last_miss_id = miss_id;
        if (miss_reason != 3'd0) fail($sformatf("miss message with reason %0d", miss_reason));
        if (miss_credits == 0) fail("miss message sent without a miss credit");
        else miss_credits--;
        if (miss_open) fail($sformatf("miss for %s while the miss for %s is unanswered", key_text(miss_key),
                                      key_text(miss_open_key)));
        found = 1'b0;
        if (miss_lane == 2'd3) begin
          fail("miss message names lane 3");
        end else begin
          foreach (expect_q[i]) begin
            if (!found && expect_q[i].lane == miss_lane && expect_q[i].id == miss_id) begin
              found = 1'b1;
              expect_q[i].misses++;
              if (expect_q[i].key != miss_key)
                fail($sformatf("miss for lane %0d id %0d carries key %s, the check's key is %s", miss_lane, miss_id,
                               key_text(miss_key), key_text(expect_q[i].key)));
            end
          end
          if (!found) fail($sformatf("miss for lane %0d id %0d, which has no check outstanding", miss_lane, miss_id));
        end
        // An install of this key that has arrived but not yet been carried out
        // may answer the miss, since the order of the two is free
        miss_open = 1'b1;
        miss_open_key = miss_key;
        foreach (fills_unreturned[i])
          if (fills_unreturned[i][71:70] == FILL_INSTALL && fills_unreturned[i][69:17] == miss_key) miss_open = 1'b0;
        if (trace) $display("[%0d] miss lane %0d id %0d key %s", cycle, miss_lane, miss_id, key_text(miss_key));

        // Answer from the rule table after a delay
        if (!table_lookup(miss_key, rule)) begin
          fail($sformatf("miss for %s, which the handler's rule table does not hold", key_text(miss_key)));
        end else begin
          delay = pick(handler_delay_min, handler_delay_max);
          message.due = cycle + delay;
          message.from_table = 1'b0;
          message.data = fill_message(FILL_INSTALL, miss_key, rule.result, rule.fault);
          if (handler_hold) held_answers.push_back(message);
          else fill_q.push_back(message);
          if (handler_removes > 0) begin
            handler_removes--;
            message.data = fill_message(FILL_REMOVE, miss_key, 16'h0000, 1'b0);
            if (handler_hold) held_answers.push_back(message);
            else fill_q.push_back(message);
          end
        end
        if (handler_credit_return) credit_due.push_back(cycle + handler_credit_delay);
      end

      // Credits in both directions
      if (pol_fill_credit) begin
        if (fill_credit_pulses >= FILL_BUFFER && fills_unreturned.size() != 0) void'(fills_unreturned.pop_front());
        fill_credits++;
        fill_credit_pulses++;
        if (fill_credits > FILL_BUFFER) fail($sformatf("block returned fill credits beyond its %0d", FILL_BUFFER));
        if (fill_credit_pulses >= FILL_BUFFER) fill_credits_started = 1'b1;
      end
      // The block counts at most 15 miss credits and ignores the rest
      if (pol_miss_credit && miss_credits < MAX_MISS_CREDITS) miss_credits++;
      if (credit_on_ready && req_ready[0]) credit_on_ready <= 1'b0;

      // Evict replies
      if (tags_were_waiting && (!line_evict_tags_valid || line_evict_tags != tags_waiting))
        fail("evict reply changed or dropped before line_evict_tags_ready");
      tags_were_waiting = line_evict_tags_valid && !line_evict_tags_ready;
      tags_waiting = line_evict_tags;
      if (line_evict_tags_valid && line_evict_tags_ready) begin
        evict_replies++;
        last_evict_reply_cycle = cycle;
        if (evict_expect_q.size() == 0) begin
          fail("evict reply with no evict outstanding");
        end else begin
          reply = evict_expect_q.pop_front();
          for (int w = 0; w < 8; w++) begin
            if (reply.have_case && line_evict_tags[16*w +: 16] != reply.case_tags[16*w +: 16])
              fail($sformatf("evict of line %03h word %0d: tag %04h, case file expects %04h", reply.index, w,
                             line_evict_tags[16*w +: 16], reply.case_tags[16*w +: 16]));
            if (reply.known[w] && line_evict_tags[16*w +: 16] != reply.tags[16*w +: 16]) begin
              if (reply.have_case && line_evict_tags[16*w +: 16] == reply.case_tags[16*w +: 16])
                fail($sformatf("evict of line %03h word %0d: case file expects %04h, the bench's own model %04h",
                               reply.index, w, reply.case_tags[16*w +: 16], reply.tags[16*w +: 16]));
              else
                fail($sformatf("evict of line %03h word %0d: tag %04h, expected %04h", reply.index, w,
                               line_evict_tags[16*w +: 16], reply.tags[16*w +: 16]));
            end
          end
        end
      end
    end

    // Idle detection for the sequencer
    idle_calm = bench_idle() ? idle_calm + 1 : 0;
    if (idle_deadline != 0 && cycle == idle_deadline && idle_calm < 12)
      fail($sformatf("block not idle within %0d cycles: %0d checks open, %0d evicts open, miss open %0d, fill credits %0d",
                     idle_limit, checks_open(), evict_expect_q.size(), miss_open, fill_credits));

    // Time-outs on results and evicts
    if (expect_q.size() != 0 && cycle - expect_q[0].accepted == result_timeout)
      fail($sformatf("lane %0d check id %0d gave no result within %0d cycles", expect_q[0].lane, expect_q[0].id,
                     result_timeout));
    if (evict_expect_q.size() != 0 && cycle - evict_expect_q[0].accepted == evict_timeout)
      fail($sformatf("evict of line %03h gave no reply within %0d cycles", evict_expect_q[0].index, evict_timeout));

    // Drive the request lanes
    if (drop_requests) begin
      req_valid <= 3'b000;
      req_gap = 0;
    end else if ((req_valid & ~accepted) != 3'b000) begin
      req_valid <= req_valid & ~accepted;
    end else if (req_gap > 0) begin
      req_gap--;
      req_valid <= 3'b000;
      for (int lane = 0; lane < LANES; lane++) req_word[lane] <= 12'($urandom);
    end else if (req_q.size() != 0) begin
      next = req_q.pop_front();
      req_gap = next.gap;
      req_valid <= next.valid;
      for (int lane = 0; lane < LANES; lane++) begin
        if (next.valid[lane]) begin
          req_word[lane] <= next.word[lane];
          req_opclass[lane] <= next.opclass[lane];
          req_ptr_tag[lane] <= next.ptr_tag[lane];
          req_val_tag[lane] <= next.val_tag[lane];
          req_id[lane] <= next.id[lane];
        end else begin
          req_word[lane] <= 12'($urandom);
          req_opclass[lane] <= 5'($urandom);
          req_ptr_tag[lane] <= 16'($urandom);
          req_val_tag[lane] <= 16'($urandom);
          req_id[lane] <= 6'($urandom);
        end
      end
    end else begin
      req_valid <= 3'b000;
    end

    // Drive the line-tag port
    if (drop_requests) begin
      line_fill_valid <= 1'b0;
    end else if (!line_fill_valid || fill_accepted) begin
      if (line_fill_q.size() != 0) begin
        fill = line_fill_q.pop_front();
        line_fill_valid <= 1'b1;
        line_fill_index <= fill.index;
        line_fill_tags <= fill.tags;
      end else begin
        line_fill_valid <= 1'b0;
      end
    end
    if (evict_accepted && line_evict_q.size() != 0) void'(line_evict_q.pop_front());
    if (drop_requests) begin
      line_evict_valid <= 1'b0;
    end else if (!line_evict_valid || evict_accepted) begin
      if (line_evict_q.size() != 0) begin
        line_evict_valid <= 1'b1;
        line_evict_index <= line_evict_q[0].index;
      end else begin
        line_evict_valid <= 1'b0;
      end
    end
    line_evict_tags_ready <= chance(evict_ready_percent);

    // Drive the policy handler's fills and credits
    pol_fill_valid <= 1'b0;
    if (!drop_requests && !fill_hold && fill_credits > 0 && fill_q.size() != 0 && fill_q[0].due <= cycle) begin
      message = fill_q.pop_front();
      if (message.from_table) begin
        void'(table_lookup(message.data[69:17], rule));
        message.data[16:0] = {rule.result, rule.fault};
      end
      pol_fill_valid <= 1'b1;
      pol_fill_data <= message.data;
      if (trace) $display("[%0d] fill command %0d key %s", cycle, message.data[71:70], key_text(message.data[69:17]));
      fill_credits--;
      fills_sent++;
      fills_unreturned.push_back(message.data);
      case (message.data[71:70])
        FILL_INSTALL: begin
          cache_install(message.data[69:17], message.data[16:1], message.data[0]);
          if (miss_open && message.data[69:17] == miss_open_key) miss_open = 1'b0;
        end
        FILL_REMOVE: cache_remove(message.data[69:17]);
        default: ;
      endcase
    end else begin
      pol_fill_data <= {$urandom, $urandom, $urandom};
    end
    miss_credit_pulse <= 1'b0;
    if (!drop_requests && !credit_on_ready && credit_due.size() != 0 && credit_due[0] <= cycle &&
        (miss_credits < MAX_MISS_CREDITS || credits_beyond_limit)) begin
      void'(credit_due.pop_front());
      miss_credit_pulse <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequencing helpers

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic clear_build();
    build = '{default: '0};
  endtask

  task automatic add_check(input int lane, input logic [11:0] word, input logic [4:0] opclass,
                           input logic [15:0] ptr_tag, input logic [15:0] val_tag);
    build.valid[lane] = 1'b1;
    build.word[lane] = word;
    build.opclass[lane] = opclass;
    build.ptr_tag[lane] = ptr_tag;
    build.val_tag[lane] = (lane == 2) ? val_tag : 16'($urandom);
    build.id[lane] = next_id[lane];
    next_id[lane]++;
  endtask

  task automatic push_build(input int gap);
    build.gap = gap;
    req_q.push_back(build);
    build = '{default: '0};
  endtask

  task automatic push_line_fill(input int line, input logic [127:0] tags);
    line_fill_t fill;
    fill.index = 9'(line);
    fill.tags = tags;
    line_fill_q.push_back(fill);
  endtask

  task automatic push_evict(input int line);
    line_evict_t evict;
    evict = '0;
    evict.index = 9'(line);
    line_evict_q.push_back(evict);
  endtask

  task automatic push_fill(input logic [1:0] command, input logic [52:0] key, input logic [15:0] result,
                           input logic fault);
    fill_message_t message;
    message.due = cycle;
    message.data = fill_message(command, key, result, fault);
    message.from_table = 1'b0;
    fill_q.push_back(message);
  endtask

  // A fill whose result and fault the handler's table gives when it is sent
  task automatic push_rule_fill(input logic [1:0] command, input logic [52:0] key);
    fill_message_t message;
    message.due = cycle;
    message.data = {command, key, 17'h0};
    message.from_table = 1'b1;
    fill_q.push_back(message);
  endtask

  task automatic give_miss_credits(input int count);
    /*verilator unroll_disable*/
    for (int i = 0; i < count; i++) credit_due.push_back(cycle);
  endtask

  function automatic bit requests_drained();
    return req_q.size() == 0 && req_valid == 3'b000;
  endfunction

  function automatic int checks_open();
    return expect_q.size();
  endfunction

  function automatic bit bench_idle();
    return requests_drained() && checks_open() == 0 && line_fill_q.size() == 0 && !line_fill_valid &&
           line_evict_q.size() == 0 && !line_evict_valid && evict_expect_q.size() == 0 && fill_q.size() == 0 &&
           held_answers.size() == 0 && !pol_fill_valid && !miss_open &&
           (!fill_credits_started || fill_credits == FILL_BUFFER);
  endfunction

  task automatic wait_requests_drained(input int limit);
    int waited = 0;
    while (!requests_drained()) begin
      @(posedge clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("requests not accepted within %0d cycles", limit));
        return;
      end
    end
  endtask

  // The clk process counts idle cycles and reports a time-out
  task automatic wait_idle(input int limit);
    idle_calm = 0;
    idle_limit = limit;
    idle_deadline = cycle + limit;
    wait (idle_calm >= 12 || cycle >= idle_deadline);
    idle_deadline = 0;
  endtask

  task automatic wait_queue_below(input int size);
    while (req_q.size() >= size) @(posedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // APB master

  // Drive the bus 1 ns after a pclk edge and sample it on the edge, since
  // nonblocking assignments in a task act as blocking ones here
  task automatic apb_bus_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobe, input logic [2:0] prot, output logic [31:0] read_data,
                                output bit error, output bit abandoned, output int waits);
    read_data = '0;
    error = 1'b0;
    abandoned = 1'b0;
    waits = 0;
    #1.0;
    if (!presetn) begin
      abandoned = 1'b1;
      return;
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : $urandom;
    apb_pstrb = write ? strobe : 4'b0000;
    apb_pprot = prot;
    apb_setup_cycle = cycle;
    -> apb_setup_event;
    @(posedge pclk or negedge presetn);
    if (!presetn) begin
      apb_bus_idle();
      abandoned = 1'b1;
      return;
    end
    #1.0;
    apb_penable = 1'b1;
    forever begin
      @(posedge pclk or negedge presetn);
      if (!presetn) begin
        apb_bus_idle();
        abandoned = 1'b1;
        return;
      end
      if (apb_pready) break;
      waits++;
      if (waits == 400) begin
        fail($sformatf("APB access to %03h never completed", address));
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    #1.0;
    apb_bus_idle();
  endtask

  task automatic apb_bus_idle();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pstrb = 4'b0000;
  endtask

  // Apply a completed write to the bench's register model
  function automatic void model_register_write(input logic [11:0] address, input logic [31:0] data,
                                               input logic [3:0] strobe);
    logic [31:0] mask;
    /*verilator unroll_disable*/
    for (int b = 0; b < 4; b++) mask[8*b +: 8] = {8{strobe[b]}};
    case (address)
      REG_CHECKS: count_checks = (count_checks & ~mask) | (data & mask);
      REG_HITS: begin
        count_hits = (count_hits & ~mask) | (data & mask);
        if (mask == '1) count_hits_open = '0;
      end
      REG_MISSES: count_misses = (count_misses & ~mask) | (data & mask);
      REG_FAULTS: begin
        count_faults = (count_faults & ~mask) | (data & mask);
        if (mask == '1) count_faults_open = '0;
      end
      REG_REPLAYS: begin
        count_replays_min = (count_replays_min & ~mask) | (data & mask);
        count_replays_exact = count_replays_min;
      end
      REG_STALLS: begin
        count_stalls = (count_stalls & ~mask) | (data & mask);
        stalls_exact = 1'b1;
      end
      default: ;
    endcase
  endfunction

  // Requests to the APB master process, which checks and models each one
  typedef struct {
    logic write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    logic [2:0] prot;
    logic check_error;
    logic expect_error;
    logic [31:0] expected;
    logic [31:0] mask;
    logic update_model;
  } apb_request_t;

  apb_request_t apb_requests [$];
  int apb_tickets = 0;
  int apb_completed = 0;
  logic [31:0] apb_result_data = '0;
  bit apb_result_error = 1'b0;
  bit apb_result_abandoned = 1'b0;
  int apb_result_waits = 0;

  task automatic apb_do(input apb_request_t request, output logic [31:0] data, output bit error,
                        output bit abandoned, output int waits);
    int ticket;
    ticket = apb_tickets;
    apb_tickets++;
    apb_requests.push_back(request);
    wait (apb_completed > ticket);
    data = apb_result_data;
    error = apb_result_error;
    abandoned = apb_result_abandoned;
    waits = apb_result_waits;
  endtask

  // An access with no check and no model update
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, input logic [2:0] prot, output logic [31:0] read_data,
                            output bit error, output bit abandoned, output int waits);
    apb_request_t request;
    request = '{default: '0};
    request.write = write;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request.prot = prot;
    apb_do(request, read_data, error, abandoned, waits);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                           input logic [2:0] prot = 3'b001, input bit expect_error = 1'b0);
    apb_request_t request;
    logic [31:0] read_data;
    bit error;
    bit abandoned;
    int waits;
    request = '{default: '0};
    request.write = 1'b1;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request.prot = prot;
    request.check_error = 1'b1;
    request.expect_error = expect_error;
    request.update_model = 1'b1;
    apb_do(request, read_data, error, abandoned, waits);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input logic [2:0] prot = 3'b001,
                          input bit expect_error = 1'b0);
    apb_request_t request;
    bit error;
    bit abandoned;
    int waits;
    request = '{default: '0};
    request.address = address;
    request.prot = prot;
    request.check_error = 1'b1;
    request.expect_error = expect_error;
    apb_do(request, data, error, abandoned, waits);
  endtask

  task automatic apb_read_check(input logic [11:0] address, input logic [31:0] expected,
                                input logic [31:0] mask = 32'hFFFF_FFFF, input logic [2:0] prot = 3'b001);
    apb_request_t request;
    logic [31:0] data;
    bit error;
    bit abandoned;
    int waits;
    request = '{default: '0};
    request.address = address;
    request.prot = prot;
    request.check_error = 1'b1;
    request.expected = expected;
    request.mask = mask;
    apb_do(request, data, error, abandoned, waits);
  endtask

  // APB master: one access at a time, starting just after a pclk edge
  initial begin : apb_master
    apb_request_t request;
    logic [31:0] data;
    bit error;
    bit abandoned;
    int waits;
    logic [1:0] previous_ctrl;
    forever begin
      @(posedge pclk);
      if (apb_requests.size() == 0) continue;
      request = apb_requests[0];
      previous_ctrl = ctrl_model;
      if (request.update_model && request.write && request.address == REG_CTRL) begin
        ctrl_pending = 1'b1;
        ctrl_pending_start = cycle;
        ctrl_pending_value = request.strobe[0] ? request.data[1:0] : ctrl_model;
        if (!ctrl_volatile && checks_open() != 0) fail("bench changed CTRL with checks in flight");
      end
      apb_bus_access(request.write, request.address, request.data, request.strobe, request.prot, data, error,
                     abandoned, waits);
      if (request.check_error) begin
        if (abandoned) fail($sformatf("APB access to %03h abandoned", request.address));
        else if (error != request.expect_error)
          fail($sformatf("APB %s %03h: pslverr %0d, expected %0d", request.write ? "write to" : "read of",
                         request.address, error, request.expect_error));
      end
      if (!request.write && request.mask != 0 && !abandoned && (data & request.mask) != (request.expected & request.mask))
        fail($sformatf("register %03h reads %08h, expected %08h (mask %08h)", request.address, data, request.expected,
                       request.mask));
      if (request.update_model && request.write) begin
        if (request.address == REG_CTRL) begin
          ctrl_pending = 1'b0;
          if (!error && !abandoned) ctrl_model = request.strobe[0] ? request.data[1:0] : ctrl_model;
          ctrl_changes.push_back('{start: ctrl_pending_start, finish: cycle, old_value: previous_ctrl, new_value: ctrl_model});
        end
        if (!error && !abandoned) begin
          model_register_write(request.address, request.data, request.strobe);
          if (request.address == REG_FLUSH && request.strobe[0] && request.data[0]) cache_clear();
        end
      end
      void'(apb_requests.pop_front());
      apb_result_data = data;
      apb_result_error = error;
      apb_result_abandoned = abandoned;
      apb_result_waits = waits;
      apb_completed++;
    end
  end

  task automatic set_ctrl(input logic [1:0] value);
    apb_write(REG_CTRL, {30'd0, value});
  endtask

  // Read PARAMS and keep the replay depth for the back-pressure checks
  task automatic read_params();
    logic [31:0] data;
    apb_read(REG_PARAMS, data);
    replay_depth = int'(data[7:0]);
    note($sformatf("PARAMS gives REPLAY_DEPTH %0d", replay_depth));
    if (replay_depth < 16 || replay_depth > 48) fail($sformatf("PARAMS gives REPLAY_DEPTH %0d", replay_depth));
    if (data[15:8] != 8'(STORE_BUFFER_DEPTH)) fail($sformatf("PARAMS gives STORE_BUFFER_DEPTH %0d", data[15:8]));
    if (data[23:16] != 8'(FILL_BUFFER)) fail($sformatf("PARAMS gives %0d fill buffer entries", data[23:16]));
  endtask

  // Compare every counter with the bench's own counts
  task automatic check_counters();
    logic [31:0] data;
    apb_read_check(REG_CHECKS, count_checks);
    apb_read(REG_HITS, data);
    if (data - count_hits > count_hits_open)
      fail($sformatf("HITS reads %0d, expected %0d to %0d", data, count_hits, count_hits + count_hits_open));
    apb_read_check(REG_MISSES, count_misses);
    apb_read(REG_FAULTS, data);
    if (data - count_faults > count_faults_open)
      fail($sformatf("FAULTS reads %0d, expected %0d to %0d", data, count_faults, count_faults + count_faults_open));
    apb_read(REG_REPLAYS, data);
    if (replays_exact && data != count_replays_exact)
      fail($sformatf("REPLAYS reads %0d, expected %0d", data, count_replays_exact));
    if (!replays_exact && data < count_replays_min)
      fail($sformatf("REPLAYS reads %0d, below the %0d misses re-issued", data, count_replays_min));
    apb_read(REG_STALLS, data);
    if (stalls_exact && data != count_stalls) fail($sformatf("STALLS reads %0d, expected %0d", data, count_stalls));
    note($sformatf("counters: checks %0d, hits %0d, misses %0d, faults %0d, stalls %0d", count_checks, count_hits,
                   count_misses, count_faults, count_stalls));
  endtask

  task automatic clear_counters();
    apb_write(REG_CHECKS, 32'h0);
    apb_write(REG_HITS, 32'h0);
    apb_write(REG_MISSES, 32'h0);
    apb_write(REG_FAULTS, 32'h0);
    apb_write(REG_REPLAYS, 32'h0);
    apb_write(REG_STALLS, 32'h0);
  endtask

  // ---------------------------------------------------------------------------
  // Reset sequences

  task automatic wait_clear_end();
    int waited = 0;
    while (!req_ready[0]) begin
      @(posedge clk);
      waited++;
      if (waited == CLEAR_CYCLES + 200) begin
        fail("reqN_ready did not rise after the clear");
        return;
      end
    end
  endtask

  task automatic wait_fill_credits();
    int waited = 0;
    while (!fill_credits_started) begin
      @(posedge clk);
      waited++;
      if (waited == 50) begin
        fail($sformatf("block returned %0d fill credits after the clear, not %0d", fill_credit_pulses, FILL_BUFFER));
        return;
      end
    end
  endtask

  task automatic startup(input int credits);
    rst_n = 1'b0;
    presetn = 1'b0;
    rst_assert_cycle = 0;
    repeat (24) @(posedge clk);
    repeat (5) @(posedge pclk);
    #(period_ns * 0.3);
    presetn = 1'b1;
    rst_n = 1'b1;
    rst_release_cycle = cycle;
    wait_clear_end();
    wait_fill_credits();
    give_miss_credits(credits);
    wait_cycles(4);
  endtask

  // Assert rst_n alone, at a random phase of clk
  task automatic core_reset_assert();
    @(posedge clk);
    #(period_ns * (0.1 + 0.8 * real'($urandom % 100) / 100.0));
    rst_n = 1'b0;
    rst_assert_cycle = cycle;
    drop_requests = 1'b1;
    credit_on_ready = 1'b0;
    repeat (RESET_GRACE) @(posedge clk);
    drop_core_state();
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    #(period_ns * (0.1 + 0.8 * real'($urandom % 100) / 100.0));
    rst_n = 1'b1;
    rst_release_cycle = cycle;
    drop_requests = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Traffic building blocks

  function automatic logic [127:0] random_line_tags();
    logic [127:0] tags;
    /*verilator unroll_disable*/
    for (int w = 0; w < 8; w++) tags[16*w +: 16] = mem_alphabet[$urandom % 4];
    return tags;
  endfunction

  task automatic choose_alphabets();
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      mem_alphabet[i] = 16'($urandom);
      opclass_set[i] = 5'($urandom);
      ptr_set[i] = 16'($urandom);
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++) result_alphabet[i] = (i < 4) ? mem_alphabet[i] : 16'($urandom);
    result_alphabet_size = 4;
    table_salt = {$urandom, $urandom};
  endtask

  // Fill a pool of random lines and wait until the fills are accepted
  task automatic setup_pool(input int count);
    logic [8:0] line;
    bit used;
    pool_lines.delete();
    pool_words.delete();
    while (pool_lines.size() < count) begin
      line = 9'($urandom);
      used = 1'b0;
      foreach (pool_lines[i]) if (pool_lines[i] == line) used = 1'b1;
      if (used) continue;
      pool_lines.push_back(line);
      /*verilator unroll_disable*/
      for (int w = 0; w < 8; w++) pool_words.push_back({line, 3'(w)});
      push_line_fill(int'(line), random_line_tags());
    end
    while (line_fill_q.size() != 0 || line_fill_valid) @(posedge clk);
  endtask

  function automatic logic [11:0] pool_word();
    return pool_words[$urandom % pool_words.size()];
  endfunction

  // Random checks over the pool, with bank conflicts, hazards and misses
  task automatic random_traffic(input int count, input int valid_percent, input int gap_percent);
    /*verilator unroll_disable*/
    for (int i = 0; i < count; i++) begin
      clear_build();
      /*verilator unroll_disable*/
      for (int lane = 0; lane < LANES; lane++)
        if (chance(valid_percent))
          add_check(lane, pool_word(), opclass_set[$urandom % 4], ptr_set[$urandom % 4], mem_alphabet[$urandom % 4]);
      push_build(chance(gap_percent) ? pick(1, 4) : 0);
      wait_queue_below(8);
    end
  endtask

  // One check alone, with its miss predicted from the rule cache model
  task automatic probe(input int lane, input logic [11:0] word, input logic [4:0] opclass, input logic [15:0] ptr_tag,
                       input logic [15:0] val_tag, input bit expect_miss, input string what);
    longint misses_before;
    misses_before = miss_messages;
    clear_build();
    add_check(lane, word, opclass, ptr_tag, val_tag);
    push_build(0);
    wait_idle(2000);
    if (expect_miss && miss_messages == misses_before) fail($sformatf("%s: check hit, expected a miss", what));
    if (!expect_miss && miss_messages != misses_before) fail($sformatf("%s: check missed, expected a hit", what));
  endtask

  function automatic logic [52:0] load_key(input logic [11:0] word, input logic [4:0] opclass, input logic [15:0] ptr_tag);
    return make_key(opclass, ptr_tag, mem_tag[word], 16'h0000);
  endfunction

  // Finish a run: drain, compare counters, print the verdict
  task automatic finish_test();
    wait_idle(20000);
    check_counters();
    note($sformatf("%0d checks, %0d miss messages, %0d fills sent, %0d line fills, %0d evicts", next_seq,
                   miss_messages, fills_sent, fills_accepted, evicts_accepted));
    finished = 1'b1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %s with %0d errors", test_name, errors);
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Background activity shared by several runs

  bit stop_traffic = 1'b0;
  bit background_done = 1'b0;

  function automatic bit line_port_busy(input logic [8:0] line);
    foreach (line_fill_q[i]) if (line_fill_q[i].index == line) return 1'b1;
    foreach (line_evict_q[i]) if (line_evict_q[i].index == line) return 1'b1;
    if (line_fill_valid && line_fill_index == line) return 1'b1;
    if (line_evict_valid && line_evict_index == line) return 1'b1;
    return 1'b0;
  endfunction

  // Fill and evict pool lines at random while traffic runs, one operation of
  // a line at a time
  task automatic background_line_ops(input int gap_low, input int gap_high);
    logic [8:0] line;
    while (!background_done) begin
      wait_cycles(pick(gap_low, gap_high));
      if (background_done) break;
      line = pool_lines[$urandom % pool_lines.size()];
      if (line_port_busy(line)) continue;
      if (chance(50)) push_line_fill(int'(line), random_line_tags());
      else push_evict(int'(line));
    end
  endtask

  // Unsolicited installs and removes from the handler, plus ignored commands
  task automatic background_fills(input int gap_low, input int gap_high);
    logic [52:0] key;
    rule_t rule;
    while (!background_done) begin
      wait_cycles(pick(gap_low, gap_high));
      if (background_done) break;
      key = make_key(opclass_set[$urandom % 4], ptr_set[$urandom % 4], mem_alphabet[$urandom % 4],
                     chance(50) ? 16'h0000 : mem_alphabet[$urandom % 4]);
      case ($urandom % 4)
        0, 1: push_rule_fill(FILL_INSTALL, key);
        2: push_fill(FILL_REMOVE, key, 16'h0000, 1'b0);
        default: push_fill(2'(2 + $urandom % 2), 53'({$urandom, $urandom}), 16'($urandom), 1'($urandom));
      endcase
    end
  endtask

  task automatic release_held_answers();
    fill_message_t message;
    handler_hold = 1'b0;
    while (held_answers.size() != 0) begin
      message = held_answers.pop_front();
      message.due = cycle;
      fill_q.push_back(message);
    end
  endtask

  // Checks with keys drawn so wide that nearly every one misses
  task automatic storm_traffic(input int count, input int valid_percent);
    /*verilator unroll_disable*/
    for (int i = 0; i < count && !stop_traffic; i++) begin
      clear_build();
      /*verilator unroll_disable*/
      for (int lane = 0; lane < LANES; lane++)
        if (chance(valid_percent))
          add_check(lane, pool_word(), 5'($urandom), 16'($urandom), mem_alphabet[$urandom % 4]);
      push_build(chance(10) ? pick(1, 3) : 0);
      wait_queue_below(8);
    end
  endtask

  task automatic random_traffic_until_stopped(input int valid_percent, input int gap_percent);
    while (!stop_traffic) begin
      clear_build();
      /*verilator unroll_disable*/
      for (int lane = 0; lane < LANES; lane++)
        if (chance(valid_percent))
          add_check(lane, pool_word(), opclass_set[$urandom % 4], ptr_set[$urandom % 4], mem_alphabet[$urandom % 4]);
      push_build(chance(gap_percent) ? pick(1, 4) : 0);
      wait_queue_below(6);
    end
  endtask

  // Preinstall every key that random traffic over the pool can form
  task automatic preinstall_pool_keys();
    logic [52:0] key;
    rule_t rule;
    /*verilator unroll_disable*/
    for (int o = 0; o < 4; o++)
      for (int p = 0; p < 4; p++)
        for (int m = 0; m < 4; m++)
          for (int v = 0; v < 5; v++) begin
            key = make_key(opclass_set[o], ptr_set[p], mem_alphabet[m], (v == 4) ? 16'h0000 : mem_alphabet[v]);
            push_rule_fill(FILL_INSTALL, key);
          end
    wait_idle(5000);
  endtask

  // ---------------------------------------------------------------------------
  // workload: three rule hits a cycle, loads on lanes 0 and 1, a store on lane 2

  // DR-2 and DR-4: each cycle leaves one tag bank free in turn. The stores go
  // to one row in bank 2 and one in bank 3, so their pending-store entries
  // merge and drain in the cycles that free those banks, and the buffer never
  // fills.
  task automatic test_workload();
    logic [4:0] load_opclass [2][2];
    logic [15:0] load_ptr [2][2][4];
    logic [4:0] store_opclass;
    logic [15:0] store_ptr [2];
    logic [15:0] store_tags [2];
    logic [15:0] store_val;
    logic [15:0] planned_tag [WORDS];
    int load_rows [$];
    int store_row [4];
    int store_slot [4];
    int store_bank;
    int free_bank;
    int load_banks [2];
    int row;
    int attempts;
    bit fits;
    logic [52:0] keys [$];
    logic [52:0] key;
    logic [11:0] word;
    rule_t rule;
    logic [127:0] tags;
    real checks_per_cycle;
    int cycles = 3000;

    watchdog_cycles = 30000;
    startup(8);
    choose_alphabets();
    table_fault_percent = 10;
    read_params();

    // Choose the rows
    while (load_rows.size() < 16) begin
      row = pick(0, 255);
      fits = 1'b1;
      foreach (load_rows[i]) if (load_rows[i] == row) fits = 1'b0;
      if (fits) load_rows.push_back(row);
    end
    do store_row[2] = pick(0, 255); while (store_row[2] inside {load_rows});
    do store_row[3] = pick(0, 255); while (store_row[3] inside {load_rows} || store_row[3] == store_row[2]);
    store_tags[0] = mem_alphabet[0];
    store_tags[1] = mem_alphabet[1] ^ 16'h8000;
    store_val = 16'($urandom) | 16'h0001;

    // Fill the lines
    foreach (load_rows[i]) begin
      push_line_fill(load_rows[i] * 2, random_line_tags());
      push_line_fill(load_rows[i] * 2 + 1, random_line_tags());
    end
    /*verilator unroll_disable*/
    for (int bank = 2; bank < 4; bank++) begin
      /*verilator unroll_disable*/
      for (int w = 0; w < 8; w++) tags[16*w +: 16] = store_tags[0];
      push_line_fill(store_row[bank] * 2 + 1, tags);
    end
    while (line_fill_q.size() != 0 || line_fill_valid) @(posedge clk);
    wait_cycles(2);

    // Draw keys until no set holds more than two of them
    attempts = 0;
    do begin
      attempts++;
      keys.delete();
      /*verilator unroll_disable*/
      for (int lane = 0; lane < 2; lane++)
        for (int o = 0; o < 2; o++) begin
          load_opclass[lane][o] = 5'($urandom);
          /*verilator unroll_disable*/
          for (int p = 0; p < 4; p++) begin
            load_ptr[lane][o][p] = 16'($urandom);
            load_ptr[lane][o][p][1:0] = 2'(lane) ^ load_opclass[lane][o][1:0];
            /*verilator unroll_disable*/
            for (int m = 0; m < 4; m++)
              keys.push_back(make_key(load_opclass[lane][o], load_ptr[lane][o][p], mem_alphabet[m], 16'h0000));
          end
        end
      store_opclass = 5'($urandom);
      /*verilator unroll_disable*/
      for (int p = 0; p < 2; p++) begin
        store_ptr[p] = 16'($urandom);
        store_ptr[p][1:0] = 2'd2 ^ store_opclass[1:0];
        /*verilator unroll_disable*/
        for (int t = 0; t < 2; t++) keys.push_back(make_key(store_opclass, store_ptr[p], store_tags[t], store_val));
      end
      cache_clear();
      foreach (keys[i]) cache_install(keys[i], 16'h0, 1'b0);
      fits = 1'b1;
      foreach (keys[i]) if (!cache_hit(keys[i])) fits = 1'b0;
    end while (!fits && attempts < 100);
    if (!fits) fail("bench found no key set that fits the rule cache");
    cache_clear();

    // Store rules turn one store tag into the other
    /*verilator unroll_disable*/
    for (int p = 0; p < 2; p++)
      for (int t = 0; t < 2; t++)
        table_override[make_key(store_opclass, store_ptr[p], store_tags[t], store_val)] = '{result: store_tags[1 - t], fault: 1'b0};

    // Preinstall the rules before the measured window
    note($sformatf("installing %0d rules", keys.size()));
    foreach (keys[i]) begin
      push_rule_fill(FILL_INSTALL, keys[i]);
    end
    wait_idle(5000);
    set_ctrl(2'b01);

    // Build the request stream
    /*verilator unroll_disable*/
    for (int w = 0; w < WORDS; w++) planned_tag[w] = mem_tag[w];
    store_slot = '{default: 0};
    /*verilator unroll_disable*/
    for (int i = 0; i < cycles; i++) begin
      free_bank = i % 4;
      store_bank = (free_bank == 0 || free_bank == 3) ? 2 : 3;
      begin
        int n = 0;
        /*verilator unroll_disable*/
        for (int bank = 0; bank < 4; bank++)
          if (bank != free_bank && bank != store_bank) begin
            load_banks[n] = bank;
            n++;
          end
      end
      clear_build();
      /*verilator unroll_disable*/
      for (int lane = 0; lane < 2; lane++) begin
        int o = pick(0, 1);
        word = make_word(load_rows[$urandom % load_rows.size()], load_banks[lane], pick(0, 3));
        add_check(lane, word, load_opclass[lane][o], load_ptr[lane][o][$urandom % 4], 16'h0000);
      end
      word = make_word(store_row[store_bank], store_bank, store_slot[store_bank]);
      store_slot[store_bank] = (store_slot[store_bank] + 1) % 4;
      add_check(2, word, store_opclass, store_ptr[i % 2], store_val);
      planned_tag[word] = (planned_tag[word] == store_tags[0]) ? store_tags[1] : store_tags[0];
      push_build(0);
    end
    note($sformatf("workload of %0d request cycles queued", cycles));

    // Measure a steady window
    while (result_total == 0) @(posedge clk);
    wait_cycles(200);
    measuring = 1'b1;
    wait_cycles(2200);
    measuring = 1'b0;
    checks_per_cycle = real'(window_results) / real'(window_cycles);
    note($sformatf("window of %0d cycles completed %0d checks", window_cycles, window_results));
    wait_idle(5000);
    $display("FIGURE checks_per_cycle %0.2f", checks_per_cycle);
    $display("FIGURE latency_cycles %0d", max_latency);
    if (checks_per_cycle < 3.0) fail($sformatf("workload sustained %0.2f checks a cycle, not 3.00", checks_per_cycle));
    if (max_latency > 6) fail($sformatf("a check took %0d cycles without contention, not 6", max_latency));
    if (count_misses != 0) fail($sformatf("%0d preinstalled rules missed", count_misses));
  endtask

  // ---------------------------------------------------------------------------
  // random: mixed traffic in each mode with line operations and handler noise

  task automatic test_random();
    watchdog_cycles = 60000;
    startup(6);
    choose_alphabets();
    table_fault_percent = 20;
    handler_delay_min = 1;
    handler_delay_max = 40;
    handler_credit_delay = 6;
    evict_ready_percent = 70;
    read_params();
    setup_pool(20);

    // DR-9: lane 1 holds a check of cycle c, behind a store of its word,
    // while lane 0 is offered again in c+1 and c+2
    note("lane 1 held while lane 0 goes on");
    set_ctrl(2'b00);
    /*verilator unroll_disable*/
    for (int rep = 0; rep < 16; rep++) begin
      logic [11:0] word;
      word = pool_word();
      clear_build();
      add_check(2, word, opclass_set[2], ptr_set[2], 16'($urandom));
      push_build(0);
      clear_build();
      add_check(0, pool_word(), opclass_set[0], ptr_set[0], 16'h0);
      add_check(1, word, opclass_set[1], ptr_set[1], 16'h0);
      push_build(0);
      /*verilator unroll_disable*/
      for (int i = 0; i < 3; i++) begin
        clear_build();
        add_check(0, pool_word(), opclass_set[0], ptr_set[0], 16'h0);
        push_build(0);
      end
      wait_idle(2000);
    end

    /*verilator unroll_disable*/
    for (int phase = 0; phase < 3; phase++) begin
      logic [1:0] mode;
      mode = (phase == 0) ? 2'b01 : (phase == 1) ? 2'b11 : 2'b00;
      note($sformatf("random traffic with CTRL %0d", mode));
      set_ctrl(mode);
      background_done = 1'b0;
      fork
        begin
          random_traffic(1300, 75, 15);
          background_done = 1'b1;
        end
        background_line_ops(30, 120);
        background_fills(40, 160);
        begin
          wait_cycles(pick(200, 900));
          apb_write(REG_FLUSH, 32'h1);
        end
      join
      wait_idle(20000);
    end
  endtask

  // ---------------------------------------------------------------------------
  // replay: miss storms and the replay corner cases

  task automatic test_replay();
    longint misses_before;
    longint first_seq;
    int stall_run;
    int accepted_behind;
    logic [31:0] status;
    logic [11:0] word;
    logic [11:0] hazard_word;

    watchdog_cycles = 60000;
    startup(8);
    choose_alphabets();
    read_params();
    setup_pool(16);
    set_ctrl(2'b01);

    // Storm of misses
    note("miss storm");
    handler_delay_min = 1;
    handler_delay_max = 12;
    storm_traffic(700, 80);
    wait_idle(20000);

    // DR-1: a replayed group must not carry two checks of one lane
    note("three checks of lane 0 behind a miss");
    /*verilator unroll_disable*/
    for (int rep = 0; rep < 6; rep++) begin
      /*verilator unroll_disable*/
      for (int i = 0; i < 3; i++) begin
        clear_build();
        add_check(0, pool_word(), 5'($urandom), 16'($urandom), 16'h0);
        push_build(0);
      end
      wait_idle(3000);
    end

    // DR-5: a second miss in the last replayed group
    note("second miss in the last replayed group");
    handler_delay_min = 30;
    handler_delay_max = 30;
    /*verilator unroll_disable*/
    for (int rep = 0; rep < 6; rep++) begin
      misses_before = miss_messages;
      clear_build();
      add_check(0, pool_word(), 5'($urandom), 16'($urandom), 16'h0);
      add_check(1, pool_word(), 5'($urandom), 16'($urandom), 16'h0);
      push_build(0);
      while (fills_sent == 0 || miss_messages == misses_before || fill_q.size() != 0) @(posedge clk);
      /*verilator unroll_disable*/
      for (int i = 0; i < 3; i++) begin
        clear_build();
        /*verilator unroll_disable*/
        for (int lane = 0; lane < LANES; lane++)
          add_check(lane, pool_word(), opclass_set[lane], ptr_set[lane], mem_alphabet[lane]);
        push_build(0);
      end
      wait_idle(3000);
      if (miss_messages - misses_before < 2)
        fail($sformatf("the younger check did not miss on its replay (%0d misses)", miss_messages - misses_before));
    end

    // A re-issued check that misses again. The younger check misses behind the
    // outstanding miss, the handler installs and then removes its rule, and
    // only then answers the outstanding miss. Fills apply in arrival order,
    // so the rule is gone before the replay starts.
    note("re-issued check misses again after its rule was removed");
    handler_delay_min = 5;
    handler_delay_max = 5;
    /*verilator unroll_disable*/
    for (int rep = 0; rep < 6; rep++) begin
      logic [52:0] key;
      rule_t rule;
      misses_before = miss_messages;
      handler_hold = 1'b1;
      clear_build();
      add_check(0, pool_word(), 5'($urandom), 16'($urandom), 16'h0);
      word = pool_word();
      add_check(1, word, 5'($urandom), 16'($urandom), 16'h0);
      key = make_key(build.opclass[1], build.ptr_tag[1], mem_tag[word], 16'h0);
      push_build(0);
      while (miss_messages == misses_before) @(posedge clk);
      wait_cycles(20);
      push_rule_fill(FILL_INSTALL, key);
      push_fill(FILL_REMOVE, key, 16'h0, 1'b0);
      release_held_answers();
      wait_idle(3000);
      if (miss_messages - misses_before != 2)
        fail($sformatf("%0d miss messages where the removed rule should give 2", miss_messages - misses_before));
      else if (last_miss_key != key)
        fail("the second miss message is not for the check whose rule was removed");
    end

    // The same with the remove right behind the answer. Whether the re-issued
    // check meets the remove depends on when each is carried out, so either
    // outcome is accepted here.
    handler_removes = 0;
    /*verilator unroll_disable*/
    for (int rep = 0; rep < 4; rep++) begin
      misses_before = miss_messages;
      handler_removes = 1;
      clear_build();
      add_check(0, pool_word(), 5'($urandom), 16'($urandom), 16'h0);
      add_check(1, pool_word(), opclass_set[1], ptr_set[1], 16'h0);
      push_build(0);
      wait_idle(3000);
      handler_removes = 0;
    end

    // DR-4 and DR-10: back-pressure only once REPLAY_DEPTH checks wait
    note("full replay queue");
    preinstall_pool_keys();
    handler_delay_min = 400;
    handler_delay_max = 400;
    hazard_word = pool_word();
    first_seq = next_seq;
    misses_before = miss_messages;
    clear_build();
    add_check(0, pool_word(), 5'($urandom), 16'($urandom), 16'h0);
    push_build(0);

    // DR-10: a store queued behind the miss must not hold a load of its word
    clear_build();
    add_check(2, hazard_word, opclass_set[2], ptr_set[2], mem_alphabet[1]);
    push_build(0);
    /*verilator unroll_disable*/
    for (int i = 0; i < 40; i++) begin
      clear_build();
      add_check(0, hazard_word, opclass_set[$urandom % 4], ptr_set[$urandom % 4], 16'h0);
      add_check(1, pool_word(), opclass_set[$urandom % 4], ptr_set[$urandom % 4], 16'h0);
      do word = pool_word(); while (word == hazard_word);
      add_check(2, word, opclass_set[$urandom % 4], ptr_set[$urandom % 4], mem_alphabet[$urandom % 4]);
      push_build(0);
    end
    stall_run = 0;
    while (stall_run < 40) begin
      @(posedge clk);
      stall_run = (req_valid != 0 && !req_ready[0]) ? stall_run + 1 : 0;
      if (cycle - last_miss_cycle > 300 && miss_messages != misses_before) break;
    end
    accepted_behind = int'(next_seq - first_seq);
    note($sformatf("%0d checks accepted from the miss on before back-pressure (REPLAY_DEPTH %0d)", accepted_behind,
                   replay_depth));
    if (accepted_behind < replay_depth - 2 || accepted_behind > replay_depth + 6)
      fail($sformatf("%0d checks accepted behind a miss, expected %0d to %0d", accepted_behind, replay_depth - 2,
                     replay_depth + 6));
    apb_read(REG_STATUS, status);
    if (status[2] != 1'b1 || status[3] != 1'b1) fail($sformatf("STATUS %08h with a miss outstanding and a full queue", status));
    if (int'(status[13:8]) < replay_depth - 2 || int'(status[13:8]) > replay_depth)
      fail($sformatf("STATUS gives %0d queue entries at back-pressure, expected %0d to %0d", status[13:8],
                     replay_depth - 2, replay_depth));
    handler_delay_min = 3;
    handler_delay_max = 10;
    wait_idle(20000);
    apb_read_check(REG_STATUS, 32'h0, 32'h3F0F);
  endtask

  // ---------------------------------------------------------------------------
  // forwarding: pending-store forwarding and row merging

  task automatic hot_traffic(input int count, input int valid_percent);
    /*verilator unroll_disable*/
    for (int i = 0; i < count; i++) begin
      clear_build();
      /*verilator unroll_disable*/
      for (int lane = 0; lane < LANES; lane++)
        if (chance(valid_percent))
          add_check(lane, pool_word(), opclass_set[$urandom % 4], ptr_set[$urandom % 4], mem_alphabet[$urandom % 4]);
      push_build(0);
      wait_queue_below(8);
    end
  endtask

  task automatic test_forwarding();
    int row;
    int bank;
    logic [11:0] word;
    logic [11:0] other;
    int wait_count;
    int buffer_rows [2][STORE_BUFFER_DEPTH];
    logic [1:0] store_rule_bank;
    logic [15:0] load_ptr;
    logic [15:0] other_load_ptr;

    watchdog_cycles = 60000;
    startup(8);
    choose_alphabets();
    table_fault_percent = 15;
    setup_pool(6);
    set_ctrl(2'b00);

    // DR-2: stores to every word of one row, loads right behind
    note("row merging with loads right behind");
    /*verilator unroll_disable*/
    for (int rep = 0; rep < 24; rep++) begin
      word = pool_word();
      /*verilator unroll_disable*/
      for (int slot = 0; slot < 4; slot++) begin
        clear_build();
        add_check(2, {word[11:2], 2'(slot)}, opclass_set[0], ptr_set[0], mem_alphabet[$urandom % 4] ^ 16'(rep));
        push_build(0);
      end
      /*verilator unroll_disable*/
      for (int slot = 0; slot < 4; slot += 2) begin
        clear_build();
        add_check(0, {word[11:2], 2'(slot)}, opclass_set[1], ptr_set[1], 16'h0);
        add_check(1, {word[11:2], 2'(slot + 1)}, opclass_set[1], ptr_set[1], 16'h0);
        push_build(rep % 4);
      end
      wait_queue_below(4);
    end
    wait_idle(5000);

    // Stores to several rows around their drains, so that every buffer entry
    // merges before and after its drain, read back once the buffer is empty
    note("stores to rows around their drains, loads much later");
    /*verilator unroll_disable*/
    for (int rep = 0; rep < 16; rep++) begin
      /*verilator unroll_disable*/
      for (int slot = 0; slot < 4; slot++) begin
        /*verilator unroll_disable*/
        for (int row = 0; row < 6; row++) begin
          clear_build();
          add_check(2, {pool_words[8 * row][11:2], 2'(slot)}, opclass_set[0], ptr_set[0], 16'($urandom));
          push_build(chance(50) ? pick(1, 5) : 0);
        end
      end
      wait_cycles(40);
      /*verilator unroll_disable*/
      for (int row = 0; row < 6; row++) begin
        /*verilator unroll_disable*/
        for (int slot = 0; slot < 4; slot++) begin
          clear_build();
          add_check(0, {pool_words[8 * row][11:2], 2'(slot)}, opclass_set[1], ptr_set[1], 16'h0);
          push_build(0);
        end
      end
      wait_idle(3000);
    end

    // DR-2: an entry stays visible until every check that read its bank
    // before the drain has passed stage 5. Up to seven stores to rows of one
    // bank take entries ahead of a store to a target row in the partner bank.
    // Loads then keep the target's bank busy, so its entry drains only in the
    // idle cycles after a second store to the target row has read the row.
    // That store completes after the drain and must merge into the drained
    // entry, or the row's next drain restores the first store's old tag.
    note("target row stored again across its drain, behind up to seven rows");
    /*verilator unroll_disable*/
    for (int half = 0; half < 2; half++) begin
      /*verilator unroll_disable*/
      for (int i = 0; i < STORE_BUFFER_DEPTH; i++) begin
        bit used;
        do begin
          buffer_rows[half][i] = pick(0, 255);
          used = 1'b0;
          for (int j = 0; j < i; j++) if (buffer_rows[half][j] == buffer_rows[half][i]) used = 1'b1;
        end while (used);
        push_line_fill(2 * buffer_rows[half][i] + half, random_line_tags());
      end
    end
    while (line_fill_q.size() != 0 || line_fill_valid) @(posedge clk);

    // Give each lane its own rule bank, so a request cycle issues as one group
    store_rule_bank = ptr_set[0][1:0] ^ opclass_set[0][1:0];
    load_ptr = {ptr_set[1][15:2], opclass_set[1][1:0] ^ store_rule_bank ^ 2'd2};
    other_load_ptr = {ptr_set[1][15:2], opclass_set[1][1:0] ^ store_rule_bank ^ 2'd1};

    /*verilator unroll_disable*/
    for (int fillers = 0; fillers < STORE_BUFFER_DEPTH; fillers++) begin
      note($sformatf("%0d rows ahead of the target row", fillers));
      /*verilator unroll_disable*/
      for (int delay = 0; delay < 6; delay++) begin
        int half;
        int filler_bank;
        half = (fillers + delay) % 2;
        bank = 2 * half + (delay / 2) % 2;
        filler_bank = bank ^ 1;
        row = buffer_rows[half][fillers];

        // Store to the filler rows, then to the target row
        /*verilator unroll_disable*/
        for (int i = 0; i < fillers; i++) begin
          clear_build();
          add_check(2, make_word(buffer_rows[half][i], filler_bank, 0), opclass_set[0], ptr_set[0], 16'($urandom));
          push_build(0);
        end
        clear_build();
        add_check(0, make_word(buffer_rows[half][0], filler_bank, 3), opclass_set[1], load_ptr, 16'h0);
        add_check(1, make_word(buffer_rows[half][1], filler_bank, 2), opclass_set[1], other_load_ptr, 16'h0);
        add_check(2, make_word(row, bank, 0), opclass_set[0], ptr_set[0], 16'($urandom));
        push_build(0);

        // Keep the target bank busy
        /*verilator unroll_disable*/
        for (int i = 0; i < 4 + delay; i++) begin
          clear_build();
          add_check(0, make_word(buffer_rows[half][(fillers + 1 + i % 7) % 8], bank, 2 + i % 2), opclass_set[1],
                    load_ptr, 16'h0);
          push_build(0);
        end

        // Store again and leave the bank idle for the drain
        clear_build();
        add_check(2, make_word(row, bank, pick(1, 3)), opclass_set[0], ptr_set[0], 16'($urandom));
        push_build(3);

        // Load the row now and after its last drain
        /*verilator unroll_disable*/
        for (int pass = 0; pass < 2; pass++) begin
          /*verilator unroll_disable*/
          for (int slot = 0; slot < 4; slot += 2) begin
            clear_build();
            add_check(0, make_word(row, bank, slot), opclass_set[1], load_ptr, 16'h0);
            add_check(1, make_word(row, bank, slot + 1), opclass_set[1], other_load_ptr, 16'h0);
            push_build(0);
          end
          wait_idle(3000);
        end
      end
    end

    // Back-to-back stores to one word
    note("stores to one word back to back");
    /*verilator unroll_disable*/
    for (int rep = 0; rep < 24; rep++) begin
      word = pool_word();
      /*verilator unroll_disable*/
      for (int i = 0; i < 3; i++) begin
        clear_build();
        add_check(2, word, opclass_set[0], ptr_set[0], 16'($urandom));
        push_build(0);
      end
      clear_build();
      add_check(0, word, opclass_set[1], ptr_set[1], 16'h0);
      add_check(2, word, opclass_set[0], ptr_set[0], 16'($urandom));
      push_build(0);
      clear_build();
      add_check(1, word, opclass_set[1], ptr_set[1], 16'h0);
      push_build(pick(0, 3));
    end
    wait_idle(5000);

    note("hot rows at full rate, disabled");
    hot_traffic(1200, 90);
    wait_idle(10000);

    // R2-1: separate lane readies would let the store on lane 2 be accepted
    // ahead of the older load of its word on lane 0. Offer the pair while the
    // input buffer is nearly full.
    note("load and store of one word offered together at back-pressure");
    /*verilator unroll_disable*/
    for (int rep = 0; rep < 24; rep++) begin
      word = pool_word();
      do other = pool_word(); while (other == word);
      /*verilator unroll_disable*/
      for (int i = 0; i < 3; i++) begin
        clear_build();
        add_check(2, other, opclass_set[0], ptr_set[0], 16'($urandom));
        push_build(0);
        clear_build();
        add_check(0, other, opclass_set[1], ptr_set[1], 16'h0);
        add_check(1, other, opclass_set[1], ptr_set[1], 16'h0);
        push_build(0);
      end
      wait_count = 0;
      while (req_ready[0] && wait_count < 40) begin
        @(posedge clk);
        wait_count++;
      end
      clear_build();
      add_check(0, word, opclass_set[2], ptr_set[2], 16'h0);
      add_check(1, other, opclass_set[2], ptr_set[2], 16'h0);
      add_check(2, word, opclass_set[3], ptr_set[3], 16'($urandom));
      push_build(0);
      clear_build();
      add_check(0, word, opclass_set[2], ptr_set[2], 16'h0);
      push_build(0);
      wait_queue_below(2);
    end
    wait_idle(5000);

    note("hot rows at full rate, enforce");
    result_alphabet_size = 4;
    set_ctrl(2'b01);
    hot_traffic(1200, 90);
    wait_idle(10000);
    note("hot rows at full rate, record");
    set_ctrl(2'b11);
    hot_traffic(600, 90);
  endtask

  // ---------------------------------------------------------------------------
  // line: line fills and evicts against checks of the same line

  function automatic logic [11:0] line_word(input logic [8:0] line, input int w);
    return {line, 3'(w)};
  endfunction

  task automatic test_line();
    logic [8:0] line;
    logic [8:0] other;
    logic [11:0] word;
    longint replies_before;
    longint pushed;
    logic [52:0] key;
    rule_t rule;

    watchdog_cycles = 80000;
    startup(8);
    choose_alphabets();
    table_fault_percent = 10;
    handler_delay_min = 5;
    handler_delay_max = 20;
    setup_pool(8);
    set_ctrl(2'b01);

    // A fill orders before the checks accepted in its cycle
    note("fill and checks of its line in one cycle");
    /*verilator unroll_disable*/
    for (int rep = 0; rep < 10; rep++) begin
      line = pool_lines[$urandom % pool_lines.size()];
      clear_build();
      add_check(0, line_word(line, pick(0, 1)), opclass_set[0], ptr_set[0], 16'h0);
      add_check(1, line_word(line, pick(2, 3)), opclass_set[1], ptr_set[1], 16'h0);
      add_check(2, line_word(line, pick(4, 7)), opclass_set[2], ptr_set[2], mem_alphabet[$urandom % 4]);
      push_line_fill(int'(line), random_line_tags());
      push_build(0);
      wait_idle(3000);
    end

    // An evict orders after the checks accepted in its cycle
    note("evict and stores of its line in one cycle");
    /*verilator unroll_disable*/
    for (int rep = 0; rep < 10; rep++) begin
      line = pool_lines[$urandom % pool_lines.size()];
      clear_build();
      add_check(0, line_word(line, pick(0, 3)), opclass_set[0], ptr_set[0], 16'h0);
      add_check(2, line_word(line, pick(4, 7)), opclass_set[2], ptr_set[2], mem_alphabet[$urandom % 4]);
      push_evict(int'(line));
      push_build(0);
      wait_idle(3000);
    end

    // An evict and a fill of one line accepted together come before the
    // checks of their cycle, the evict first, so the store is in neither
    note("evict and fill of one line in one cycle");
    /*verilator unroll_disable*/
    for (int rep = 0; rep < 10; rep++) begin
      line = pool_lines[$urandom % pool_lines.size()];
      clear_build();
      add_check(0, line_word(line, pick(0, 3)), opclass_set[0], ptr_set[0], 16'h0);
      add_check(1, line_word(line, pick(4, 7)), opclass_set[1], ptr_set[1], 16'h0);
      add_check(2, line_word(line, pick(0, 7)), opclass_set[2], ptr_set[2], mem_alphabet[$urandom % 4]);
      push_evict(int'(line));
      push_line_fill(int'(line), random_line_tags());
      push_build(0);
      wait_idle(3000);
    end
    note($sformatf("same-cycle meetings: fill and check %0d, evict and check %0d, evict and fill %0d",
                   same_cycle_fill_checks, same_cycle_evict_checks, same_cycle_evict_fill));
    if (same_cycle_fill_checks == 0 || same_cycle_evict_checks == 0 || same_cycle_evict_fill == 0)
      fail("a same-cycle line-port ordering case was never reached");

    // R2-2 and DR-3: a line fill overtaking the evict and the pending store
    // of its line. The evict must return the store's tag and the fill must
    // land after it.
    note("fill right after an evict with a store pending");
    /*verilator unroll_disable*/
    for (int rep = 0; rep < 10; rep++) begin
      line = pool_lines[$urandom % pool_lines.size()];
      clear_build();
      add_check(2, line_word(line, pick(0, 7)), opclass_set[2], ptr_set[2], mem_alphabet[$urandom % 4]);
      push_build(0);
      wait_cycles(1);
      push_evict(int'(line));
      wait_cycles(1);
      push_line_fill(int'(line), random_line_tags());
      /*verilator unroll_disable*/
      for (int i = 0; i < 4; i++) begin
        clear_build();
        add_check(0, line_word(line, 2 * i), opclass_set[0], ptr_set[0], 16'h0);
        add_check(1, line_word(line, 2 * i + 1), opclass_set[1], ptr_set[1], 16'h0);
        push_build(0);
      end
      wait_idle(3000);
    end

    // R2-6: the line-port interlock and the queue's write register. A store
    // misses and an evict of its line follows one cycle later. The reply must
    // carry the store's result after its replay.
    note("store that misses, evict of its line one cycle later");
    handler_delay_min = 40;
    handler_delay_max = 60;
    /*verilator unroll_disable*/
    for (int rep = 0; rep < 6; rep++) begin
      line = pool_lines[$urandom % pool_lines.size()];
      clear_build();
      add_check(2, line_word(line, pick(0, 7)), 5'($urandom), 16'($urandom), mem_alphabet[$urandom % 4]);
      push_build(0);
      wait_cycles(1);
      push_evict(int'(line));
      wait_cycles(2);
      clear_build();
      add_check(0, line_word(line, pick(0, 7)), opclass_set[0], ptr_set[0], 16'h0);
      push_build(0);
      wait_idle(3000);
    end

    // DR-3: an evict while a check of its line waits in the replay queue. A
    // store accepted after the evict must not reach the reply.
    //
    // R2-3, an evict that waits for the handler while the handler waits for
    // that evict, hangs both cores. Only the integration rules prevent it, so
    // no run plays it.
    note("evict while a check of its line waits in the replay queue");
    /*verilator unroll_disable*/
    for (int rep = 0; rep < 6; rep++) begin
      line = pool_lines[$urandom % pool_lines.size()];
      clear_build();
      add_check(0, line_word(line, pick(0, 7)), 5'($urandom), 16'($urandom), 16'h0);
      push_build(0);
      wait_cycles(1);
      push_evict(int'(line));
      wait_cycles(2);
      clear_build();
      add_check(2, line_word(line, pick(0, 7)), opclass_set[2], ptr_set[2], mem_alphabet[$urandom % 4]);
      push_build(0);
      wait_idle(3000);
    end

    // R2-4: continuous checks of one line must not block its evict. Loads
    // poll the line every cycle with rules that hit.
    note("line polled by loads every cycle while its evict waits");
    handler_delay_min = 5;
    handler_delay_max = 10;
    preinstall_pool_keys();
    /*verilator unroll_disable*/
    for (int rep = 0; rep < 4; rep++) begin
      line = pool_lines[$urandom % pool_lines.size()];
      clear_build();
      add_check(2, line_word(line, pick(0, 7)), opclass_set[2], ptr_set[2], mem_alphabet[$urandom % 4]);
      push_build(0);
      /*verilator unroll_disable*/
      for (int i = 0; i < 300; i++) begin
        clear_build();
        add_check(0, line_word(line, pick(0, 3)), opclass_set[0], ptr_set[0], 16'h0);
        add_check(1, line_word(line, pick(4, 7)), opclass_set[1], ptr_set[1], 16'h0);
        push_build(0);
      end
      wait_cycles(20);
      replies_before = evict_replies;
      pushed = cycle;
      push_evict(int'(line));
      while (evict_replies == replies_before && cycle - pushed < 150) @(posedge clk);
      if (evict_replies == replies_before) fail($sformatf("evict of polled line %03h starved for 150 cycles", line));
      else note($sformatf("evict of the polled line replied after %0d cycles", cycle - pushed));
      if (req_q.size() == 0) fail("polling ended before the evict was carried out");
      pushed = cycle;
      push_line_fill(int'(line), random_line_tags());
      while ((line_fill_q.size() != 0 || line_fill_valid) && cycle - pushed < 150) @(posedge clk);
      if (line_fill_q.size() != 0 || line_fill_valid) fail($sformatf("fill of polled line %03h starved", line));
      wait_idle(5000);
    end

    // Evicts while the pending-store buffer fills. Lane 0 keeps bank 0 busy
    // with loads of the stored rows, so stores to bank 0 rows wait in every
    // buffer entry for their drains.
    note("evicts against a filling pending-store buffer");
    handler_delay_min = 2;
    handler_delay_max = 10;
    /*verilator unroll_disable*/
    for (int rep = 0; rep < 6; rep++) begin
      int rows [8];
      /*verilator unroll_disable*/
      for (int i = 0; i < 8; i++) begin
        rows[i] = pick(0, 255);
        push_line_fill(rows[i] * 2, random_line_tags());
      end
      push_line_fill(rep * 2, random_line_tags());
      wait_idle(3000);
      /*verilator unroll_disable*/
      for (int i = 0; i < 96; i++) begin
        clear_build();
        add_check(0, make_word(rows[pick(0, 7)], 0, pick(0, 3)), opclass_set[0], ptr_set[0], 16'h0);
        add_check(1, make_word(rep, 1, pick(0, 3)), opclass_set[1], ptr_set[1], 16'h0);
        add_check(2, make_word(rows[i % 8], 0, pick(0, 3)), opclass_set[2], ptr_set[2], mem_alphabet[$urandom % 4]);
        push_build(chance(20) ? pick(1, 3) : 0);
        if (i % 6 == 5) push_evict(rows[pick(0, 7)] * 2);
      end
      wait_cycles(40);

      // Read every stored word back once the buffer has drained
      /*verilator unroll_disable*/
      for (int i = 0; i < 16; i++) begin
        clear_build();
        add_check(0, make_word(rows[i / 2], 0, 2 * (i % 2)), opclass_set[0], ptr_set[0], 16'h0);
        add_check(1, make_word(rows[i / 2], 0, 2 * (i % 2) + 1), opclass_set[1], ptr_set[1], 16'h0);
        push_build(0);
      end
      wait_idle(5000);
    end

    // Line operations at a high rate against traffic on few lines
    note("line operations against traffic");
    handler_delay_min = 2;
    handler_delay_max = 30;
    evict_ready_percent = 60;
    while (pool_lines.size() > 4) begin
      void'(pool_lines.pop_back());
      repeat (8) void'(pool_words.pop_back());
    end
    background_done = 1'b0;
    fork
      begin
        random_traffic(1500, 70, 10);
        background_done = 1'b1;
      end
      background_line_ops(4, 20);
    join
  endtask

  // ---------------------------------------------------------------------------
  // rules: install, replacement, remove, update and flush

  task automatic probe_key(input logic [11:0] word, input logic [4:0] opclass, input logic [15:0] ptr_tag,
                           input string what);
    probe(0, word, opclass, ptr_tag, 16'h0, !cache_hit(load_key(word, opclass, ptr_tag)), what);
  endtask

  task automatic install_key(input logic [52:0] key);
    rule_t rule;
    push_rule_fill(FILL_INSTALL, key);
    wait_idle(2000);
  endtask

  task automatic test_rules();
    logic [11:0] word;
    logic [4:0] opclass;
    logic [15:0] base;
    logic [15:0] same_set [8];
    logic [52:0] key;
    logic [52:0] flushed_keys [2];
    logic [15:0] fresh [3];
    logic [31:0] data;
    int offset_limit;
    longint flush_start;
    int polls;
    rule_t rule;

    watchdog_cycles = 60000;
    startup(8);
    choose_alphabets();
    handler_delay_min = 3;
    handler_delay_max = 10;
    setup_pool(4);
    set_ctrl(2'b01);
    word = pool_words[0];
    opclass = 5'($urandom);
    base = 16'($urandom);

    // Pointer bits 12:10 take no part in the set index, so these keys share a set
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++) same_set[i] = base ^ 16'(i << 10);

    // Both ways and the victim order, predicted by the model
    note("installs into both ways and replacement order");
    probe_key(word, opclass, same_set[0], "first key of a set");
    probe_key(word, opclass, same_set[0], "same key again");
    install_key(load_key(word, opclass, same_set[1]));
    probe_key(word, opclass, same_set[1], "key installed without a miss");
    install_key(load_key(word, opclass, same_set[2]));
    /*verilator unroll_disable*/
    for (int i = 0; i < 40; i++) begin
      int k = pick(0, 3);
      if (chance(30)) install_key(load_key(word, opclass, same_set[k]));
      else probe_key(word, opclass, same_set[k], $sformatf("replacement step %0d, key %0d", i, k));
    end

    // DR-6: an update must overwrite the way holding the key
    note("update of a cached key");
    base = 16'($urandom);
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++) same_set[i] = base ^ 16'(i << 10);
    install_key(load_key(word, opclass, same_set[0]));
    probe_key(word, opclass, same_set[0], "key in way 0");
    key = load_key(word, opclass, same_set[0]);
    table_override[key] = '{result: 16'($urandom), fault: 1'b0};
    install_key(key);
    probe_key(word, opclass, same_set[0], "updated key in way 0, way 1 empty");
    install_key(load_key(word, opclass, same_set[1]));
    push_fill(FILL_REMOVE, load_key(word, opclass, same_set[0]), 16'h0, 1'b0);
    wait_idle(2000);
    cache_remove(load_key(word, opclass, same_set[0]));
    key = load_key(word, opclass, same_set[1]);
    table_override[key] = '{result: 16'($urandom), fault: 1'b1};
    install_key(key);
    probe_key(word, opclass, same_set[1], "updated key in way 1, way 0 empty");
    probe_key(word, opclass, same_set[0], "removed key");

    // Remove and ignored commands
    note("remove and ignored commands");
    push_fill(FILL_REMOVE, load_key(word, opclass, same_set[1]), 16'h0, 1'b0);
    wait_idle(2000);
    probe_key(word, opclass, same_set[1], "key after remove");
    push_fill(2'd2, load_key(word, opclass, same_set[2]), 16'h1234, 1'b0);
    push_fill(2'd3, load_key(word, opclass, same_set[3]), 16'h5678, 1'b0);
    wait_idle(2000);
    probe_key(word, opclass, same_set[2], "key sent with command 2");
    probe_key(word, opclass, same_set[3], "key sent with command 3");

    // R2-5 and DR-7: a rule fill received before a flush but installed after
    // it. Two fills arrive just before the flush request can reach the core,
    // while the first may still be installing. A third is sent after the
    // write, while the flush runs, and must survive.
    note("flush with fills waiting");
    offset_limit = int'(8.0 / period_ns) - 3;
    if (offset_limit < 1) offset_limit = 1;
    /*verilator unroll_disable*/
    for (int rep = 0; rep < 6; rep++) begin
      /*verilator unroll_disable*/
      for (int i = 0; i < 3; i++) fresh[i] = 16'($urandom);
      fork
        apb_write(REG_FLUSH, 32'h1);
        begin
          @(apb_setup_event);
          wait_cycles(rep % (offset_limit + 1));
          /*verilator unroll_disable*/
          for (int i = 0; i < 2; i++) begin
            key = load_key(word, opclass, fresh[i]);
            push_rule_fill(FILL_INSTALL, key);
          end
        end
      join
      flush_start = apb_setup_cycle;
      key = load_key(word, opclass, fresh[2]);
      push_rule_fill(FILL_INSTALL, key);
      polls = 0;
      do begin
        apb_read(REG_FLUSH, data);
        polls++;
      end while (data[0] && polls < 100);
      if (data[0]) fail("FLUSH stayed busy");
      if (cycle - flush_start < CLEAR_CYCLES)
        fail($sformatf("flush finished %0d cycles after its write began, under 256", cycle - flush_start));
      wait_idle(2000);
      probe_key(word, opclass, fresh[0], "first fill received before the flush");
      probe_key(word, opclass, fresh[1], "second fill received before the flush");
      probe_key(word, opclass, fresh[2], "fill received during the flush");
      probe_key(word, opclass, same_set[0], "key installed long before the flush");
    end
  endtask

  // ---------------------------------------------------------------------------
  // credits: exhaustion in both directions and credits after reset

  task automatic test_credits();
    longint misses_before;
    int stall_run;
    rule_t rule;
    logic [52:0] key;

    watchdog_cycles = 60000;
    startup(0);
    choose_alphabets();
    setup_pool(8);
    set_ctrl(2'b01);

    // The handler withholds miss credits
    note("no miss credit after reset");
    handler_credit_return = 1'b0;
    handler_delay_min = 3;
    handler_delay_max = 8;
    fork
      storm_traffic(120, 90);
    join_none
    stall_run = 0;
    while (stall_run < 60) begin
      @(posedge clk);
      stall_run = (req_valid != 0 && !req_ready[0]) ? stall_run + 1 : 0;
      if (cycle > 20000) break;
    end
    if (miss_messages != 0) fail("a miss left without a credit");
    wait_cycles(200);
    note("one miss credit given");
    give_miss_credits(1);
    wait_cycles(40);
    if (miss_messages != 1) fail($sformatf("%0d miss messages after one credit, expected 1", miss_messages));
    handler_credit_return = 1'b1;
    handler_credit_delay = 1;
    give_miss_credits(4);
    wait_idle(20000);

    // Up to fifteen credits outstanding
    note("fifteen miss credits");
    give_miss_credits(MAX_MISS_CREDITS - miss_credits);
    handler_credit_delay = 20;
    handler_delay_min = 1;
    handler_delay_max = 4;
    storm_traffic(600, 80);
    wait_idle(20000);

    // Fill credit exhaustion: the handler queues more fills than it has credits
    note("fill credits exhausted");
    /*verilator unroll_disable*/
    for (int i = 0; i < 16; i++) begin
      key = make_key(opclass_set[$urandom % 4], ptr_set[$urandom % 4], mem_alphabet[$urandom % 4], 16'h0);
      push_rule_fill(2'(i % 4), key);
    end
    wait_idle(5000);

    // Credits beyond fifteen are ignored
    note("miss credits beyond fifteen");
    handler_credit_return = 1'b0;
    credits_beyond_limit = 1'b1;
    give_miss_credits(MAX_MISS_CREDITS - miss_credits + 3);
    wait_cycles(40);
    credits_beyond_limit = 1'b0;
    misses_before = miss_messages;
    handler_delay_min = 2;
    handler_delay_max = 4;
    fork
      storm_traffic(150, 80);
    join_none
    stall_run = 0;
    while (stall_run < 200) begin
      @(posedge clk);
      stall_run = (req_valid != 0 && !req_ready[0]) ? stall_run + 1 : 0;
    end
    if (miss_messages - misses_before != MAX_MISS_CREDITS)
      fail($sformatf("%0d miss messages on 18 credits given, expected 15", miss_messages - misses_before));
    handler_credit_return = 1'b1;
    handler_credit_delay = 2;
    give_miss_credits(4);
    wait_idle(20000);

    // Credits after a core reset in mid-traffic
    note("core reset with credits held on both sides");
    handler_credit_delay = 50;
    handler_delay_min = 30;
    handler_delay_max = 60;
    stop_traffic = 1'b0;
    fork
      storm_traffic(1000, 80);
      begin
        wait_cycles(400);
        stop_traffic = 1'b1;
        core_reset_assert();
        wait_cycles(20);
        core_reset_release();
      end
    join
    stop_traffic = 1'b0;

    // Two miss credits given during the clear count
    wait_cycles(40);
    give_miss_credits(2);
    handler_credit_return = 1'b0;
    wait_clear_end();
    wait_fill_credits();
    wait_cycles(20);
    foreach (pool_lines[i]) push_line_fill(int'(pool_lines[i]), random_line_tags());
    wait_idle(3000);
    set_ctrl(2'b01);
    misses_before = miss_messages;
    handler_delay_min = 3;
    handler_delay_max = 8;
    clear_build();
    /*verilator unroll_disable*/
    for (int lane = 0; lane < LANES; lane++) add_check(lane, pool_word(), 5'($urandom), 16'($urandom), 16'h0);
    push_build(0);
    wait_cycles(300);
    if (miss_messages != misses_before + 2)
      fail($sformatf("%0d miss messages on the two credits given in the clear", miss_messages - misses_before));
    give_miss_credits(1);
    wait_cycles(40);
    if (miss_messages != misses_before + 3) fail("no miss message after a further credit");
    handler_credit_return = 1'b1;
    handler_credit_delay = 2;
    wait_idle(5000);
    clear_counters();
  endtask

  // ---------------------------------------------------------------------------
  // modes: enable and fault mode changed in mid-traffic

  // Stores here keep their word's tag in every mode (value tag equals the
  // memory tag and the rule returns it), so a check whose resolve cycle falls
  // inside a CTRL write may take either outcome without making later
  // expectations ambiguous.
  task automatic modes_traffic(input int count);
    logic [11:0] word;
    logic [52:0] key;
    logic [4:0] opclass;
    logic [15:0] ptr_tag;
    /*verilator unroll_disable*/
    for (int i = 0; i < count; i++) begin
      clear_build();
      /*verilator unroll_disable*/
      for (int lane = 0; lane < 2; lane++)
        if (chance(80)) add_check(lane, pool_word(), opclass_set[$urandom % 4], ptr_set[$urandom % 4], 16'h0);
      if (chance(70)) begin
        word = pool_word();
        opclass = opclass_set[$urandom % 4];
        ptr_tag = ptr_set[$urandom % 4];
        key = make_key(opclass, ptr_tag, mem_tag[word], mem_tag[word]);
        if (!table_override.exists(key)) table_override[key] = '{result: mem_tag[word], fault: 1'($urandom)};
        add_check(2, word, opclass, ptr_tag, mem_tag[word]);
      end
      push_build(chance(10) ? pick(1, 3) : 0);
      wait_queue_below(8);
    end
  endtask

  task automatic test_modes();
    logic [1:0] sequence_values [10] = '{2'b11, 2'b00, 2'b01, 2'b10, 2'b11, 2'b01, 2'b00, 2'b11, 2'b10, 2'b01};

    watchdog_cycles = 60000;
    startup(8);
    choose_alphabets();
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) mem_alphabet[i] = mem_alphabet[i] | 16'h0100;
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) result_alphabet[i] = mem_alphabet[i] ^ 16'h0021;
    table_fault_percent = 35;
    handler_delay_min = 2;
    handler_delay_max = 15;
    setup_pool(12);
    set_ctrl(2'b01);
    ctrl_volatile = 1'b1;
    background_done = 1'b0;
    fork
      begin
        modes_traffic(4000);
        background_done = 1'b1;
      end
      begin
        foreach (sequence_values[i]) begin
          wait_cycles(pick(150, 350));
          if (!background_done) begin
            note($sformatf("CTRL %0d in mid-traffic", sequence_values[i]));
            set_ctrl(sequence_values[i]);
          end
        end
      end
    join
    wait_idle(20000);
    ctrl_volatile = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // core_reset: rst_n alone in mid-traffic

  task automatic apb_expect_error_fast(input bit write, input logic [11:0] address, input string what);
    logic [31:0] data;
    bit error;
    bit abandoned;
    int waits;
    apb_access(write, address, 32'h0000_0003, 4'hF, 3'b001, data, error, abandoned, waits);
    if (!error) fail($sformatf("%s completed without pslverr", what));
    if (waits > 3) fail($sformatf("%s took %0d wait states, not at once", what, waits));
  endtask

  // Retry a read until the APB side has seen the core domain come back
  task automatic apb_read_after_reset(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit abandoned;
    int waits;
    int tries = 0;
    do begin
      apb_access(1'b0, address, 32'h0, 4'h0, 3'b001, data, error, abandoned, waits);
      tries++;
    end while ((error || abandoned) && tries < 60);
    if (error) fail($sformatf("register %03h still gives pslverr long after the clear", address));
  endtask

  task automatic test_core_reset();
    logic [8:0] stable_line;
    logic [8:0] fresh_line;
    logic [127:0] tags;
    longint ready_cycle;
    longint fills_before;
    longint evicts_before;
    longint seq_before;
    logic [31:0] data;
    bit error;
    bit abandoned;
    int waits;

    watchdog_cycles = 60000;
    startup(8);
    choose_alphabets();
    read_params();
    setup_pool(16);
    do stable_line = 9'($urandom); while (stable_line inside {pool_lines});
    do fresh_line = 9'($urandom); while (fresh_line inside {pool_lines} || fresh_line == stable_line);
    push_line_fill(int'(stable_line), random_line_tags());
    wait_idle(2000);
    set_ctrl(2'b01);
    handler_delay_min = 5;
    handler_delay_max = 60;

    // Reset in mid-traffic, with APB accesses during it
    note("core reset in mid-traffic");
    stop_traffic = 1'b0;
    fork
      random_traffic_until_stopped(80, 10);
      begin
        wait_cycles(600);
        stop_traffic = 1'b1;
        core_reset_assert();
      end
    join
    @(posedge pclk);
    @(posedge pclk);
    apb_expect_error_fast(1'b1, REG_CTRL, "CTRL write in core reset");
    apb_expect_error_fast(1'b0, REG_CHECKS, "CHECKS read in core reset");
    apb_expect_error_fast(1'b1, REG_STALLS, "STALLS write in core reset");
    wait_cycles(10);
    core_reset_release();

    // Every port offers a transfer from the first cycle after the clear
    tags = random_line_tags();
    clear_build();
    add_check(0, line_word(fresh_line, 1), opclass_set[0], ptr_set[0], 16'h0);
    add_check(1, line_word(stable_line, 2), opclass_set[1], ptr_set[1], 16'h0);
    add_check(2, line_word(fresh_line, 6), opclass_set[2], ptr_set[2], mem_alphabet[2]);
    push_build(0);
    push_line_fill(int'(fresh_line), tags);
    push_evict(int'(stable_line));
    push_rule_fill(FILL_INSTALL, make_key(opclass_set[0], ptr_set[0], tags[31:16], 16'h0));
    credit_on_ready = 1'b1;
    fills_before = fills_accepted;
    evicts_before = evicts_accepted;
    seq_before = next_seq;
    wait_cycles(30);
    apb_expect_error_fast(1'b0, REG_PARAMS, "PARAMS read in the clear after reset");
    wait_clear_end();
    ready_cycle = cycle;
    wait_cycles(2);
    if (fills_accepted != fills_before + 1 || evicts_accepted != evicts_before + 1 || next_seq != seq_before + 3)
      fail("a port did not accept in the first cycle after the clear");
    note($sformatf("ports accepted %0d cycles after rst_n rose", ready_cycle - rst_release_cycle));

    // The first APB access after the clear may still see the core as not
    // ready; once it succeeds, CTRL must show that the write in reset failed
    apb_read_after_reset(REG_CTRL, data);
    if (data[1:0] != 2'b00) fail($sformatf("CTRL reads %0d after a write during reset", data[1:0]));
    wait_fill_credits();
    give_miss_credits(7);
    foreach (pool_lines[i]) push_line_fill(int'(pool_lines[i]), random_line_tags());
    wait_idle(3000);
    clear_counters();
    set_ctrl(2'b01);
    stop_traffic = 1'b0;
    fork
      random_traffic(500, 80, 10);
    join
    wait_idle(10000);

    // DR-8: a short core reset while an APB write is under way must leave
    // both sides of the register handshake in step
    note("short core reset during an APB write");
    /*verilator unroll_disable*/
    for (int rep = 0; rep < 4; rep++) begin
      fork
        begin
          apb_access(1'b1, REG_CTRL, 32'h3, 4'hF, 3'b001, data, error, abandoned, waits);
          note($sformatf("write under the short reset completed with pslverr %0d", error));
        end
        begin
          @(apb_setup_event);
          wait_cycles(pick(0, 14));
          #(period_ns * 0.4);
          rst_n = 1'b0;
          rst_assert_cycle = cycle;
          wait_cycles(4);
          #(period_ns * 0.3);
          rst_n = 1'b1;
          rst_release_cycle = cycle;
          drop_core_state();
        end
      join
      wait_clear_end();
      wait_fill_credits();
      give_miss_credits(4);
      apb_read_after_reset(REG_CTRL, data);
      if (data[1:0] != 2'b00) fail($sformatf("CTRL reads %0d after a write cut by a core reset", data[1:0]));
      apb_write(REG_CHECKS, 32'h0000_5A5A);
      apb_read_check(REG_CHECKS, 32'h0000_5A5A);
      apb_write(REG_CTRL, 32'h2);
      apb_read_check(REG_CTRL, 32'h2, 32'h3);
      apb_write(REG_CHECKS, 32'h0);
      apb_read_check(REG_PARAMS, 32'(replay_depth) | 32'h0002_0800, 32'h00FF_FFFF);
      clear_counters();
    end
    foreach (pool_lines[i]) push_line_fill(int'(pool_lines[i]), random_line_tags());
    wait_idle(3000);
    set_ctrl(2'b01);
    random_traffic(300, 80, 10);
  endtask

  // ---------------------------------------------------------------------------
  // apb_reset: presetn alone in mid-traffic

  task automatic test_apb_reset();
    logic [31:0] data;
    bit error;
    bit abandoned;
    int waits;
    int abandons = 0;

    watchdog_cycles = 60000;
    startup(8);
    choose_alphabets();
    read_params();
    setup_pool(16);
    set_ctrl(2'b01);
    handler_delay_min = 2;
    handler_delay_max = 30;
    background_done = 1'b0;
    fork
      begin
        random_traffic(2000, 75, 10);
        background_done = 1'b1;
      end

      // Register traffic that is cut by each APB reset
      while (!background_done) begin
        case ($urandom % 16)
          0, 5, 6, 7: begin
            apb_access(1'b0, REG_CTRL, 32'h0, 4'h0, 3'b001, data, error, abandoned, waits);
            if (!abandoned && (error || data[1:0] != ctrl_model)) fail($sformatf("CTRL reads %0d err %0d", data[1:0], error));
          end
          1, 8, 9, 10: begin
            apb_access(1'b0, REG_PARAMS, 32'h0, 4'h0, 3'b001, data, error, abandoned, waits);
            if (!abandoned && (error || data[7:0] != 8'(replay_depth))) fail($sformatf("PARAMS reads %08h", data));
          end
          2, 11, 12, 13: apb_access(1'b1, REG_CTRL, {30'd0, ctrl_model}, 4'hF, 3'b001, data, error, abandoned, waits);
          3: if (chance(20)) apb_access(1'b1, REG_FLUSH, 32'h1, 4'hF, 3'b001, data, error, abandoned, waits);
          default: apb_access(1'b0, REG_STATUS, 32'h0, 4'h0, 3'b001, data, error, abandoned, waits);
        endcase
        if (!abandoned && error) fail("APB access failed with the core domain running");
        if (abandoned) begin
          abandons++;
          wait (presetn);

          // Access in the first pclk cycle after the reset ends
          apb_access(1'b0, REG_PARAMS, 32'h0, 4'h0, 3'b001, data, error, abandoned, waits);
          if (error || abandoned || data[7:0] != 8'(replay_depth) || data[23:8] != 16'h0208)
            fail($sformatf("first access after APB reset: PARAMS %08h, pslverr %0d", data, error));
          apb_access(1'b0, REG_CTRL, 32'h0, 4'h0, 3'b001, data, error, abandoned, waits);
          if (error || abandoned || data[1:0] != ctrl_model)
            fail($sformatf("second access after APB reset: CTRL %0d, pslverr %0d", data[1:0], error));
        end
      end

      // presetn alone, at random phases of pclk
      /*verilator unroll_disable*/
      for (int rep = 0; rep < 5; rep++) begin
        wait_cycles(pick(400, 900));
        if (background_done) break;
        #(pick(0, 9000) / 1000.0);
        presetn = 1'b0;
        note("APB reset asserted");
        #(pick(42000, 65000) / 1000.0);
        presetn = 1'b1;
      end
    join
    note($sformatf("%0d APB accesses abandoned by a reset", abandons));
    if (abandons == 0) fail("no APB access was under way at an APB reset");
    wait_idle(10000);
    apb_read_check(REG_FLUSH, 32'h0, 32'h1);
  endtask

  // ---------------------------------------------------------------------------
  // registers: the register map

  task automatic test_registers();
    logic [11:0] counters [6] = '{REG_CHECKS, REG_HITS, REG_MISSES, REG_FAULTS, REG_REPLAYS, REG_STALLS};
    logic [11:0] unmapped [6] = '{12'h028, 12'h02C, 12'h040, 12'h100, 12'h7FC, 12'hFFC};
    logic [11:0] unaligned [4] = '{12'h001, 12'h002, 12'h003, 12'h011};
    logic [31:0] data;
    logic [52:0] key;
    logic [11:0] word;
    rule_t rule;
    longint flush_start;
    longint results_before;
    int polls;
    logic [11:0] younger [2];

    watchdog_cycles = 60000;
    startup(8);
    choose_alphabets();

    // Reset values
    note("reset values");
    apb_read_check(REG_CTRL, 32'h0, 32'h3);
    apb_read_check(REG_FLUSH, 32'h0, 32'h1);
    apb_read_check(REG_STATUS, 32'h0, 32'h3F0F);
    read_params();
    foreach (counters[i]) apb_read_check(counters[i], 32'h0);

    // CTRL, strobes and privilege
    note("CTRL, strobes and privilege");
    /*verilator unroll_disable*/
    for (int value = 0; value < 4; value++) begin
      apb_write(REG_CTRL, 32'(value));
      apb_read_check(REG_CTRL, 32'(value), 32'h3);
    end
    apb_write(REG_CTRL, 32'h0, 4'b1110);
    apb_read_check(REG_CTRL, 32'h3, 32'h3);
    apb_write(REG_CTRL, 32'h0, 4'b0000);
    apb_read_check(REG_CTRL, 32'h3, 32'h3);
    apb_write(REG_CTRL, 32'h0, 4'hF, 3'b000, 1'b1);
    apb_read_check(REG_CTRL, 32'h3, 32'h3, 3'b000);
    apb_write(REG_CTRL, 32'h0, 4'hF, 3'b110, 1'b1);
    apb_write(REG_CTRL, 32'h1, 4'hF, 3'b011);
    apb_read_check(REG_CTRL, 32'h1, 32'h3, 3'b010);
    apb_write(REG_CTRL, 32'h0);

    // Read-only registers and unmapped addresses
    note("read-only registers and unmapped addresses");
    apb_write(REG_STATUS, 32'hFFFF_FFFF, 4'hF, 3'b001, 1'b1);
    apb_read_check(REG_STATUS, 32'h0, 32'h3F0F);
    apb_write(REG_PARAMS, 32'h0, 4'hF, 3'b001, 1'b1);
    read_params();
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], data, 3'b001, 1'b1);
      if (data != 32'h0) fail($sformatf("unmapped address %03h reads %08h", unmapped[i], data));
      apb_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, 3'b001, 1'b1);
    end
    apb_read_check(REG_CTRL, 32'h0, 32'h3);
    foreach (counters[i]) apb_read_check(counters[i], 32'h0);

    // Byte addresses inside a register are not in the map
    foreach (unaligned[i]) begin
      apb_read(unaligned[i], data, 3'b001, 1'b1);
      if (data != 32'h0) fail($sformatf("address %03h reads %08h", unaligned[i], data));
      apb_write(unaligned[i], 32'h0000_0003, 4'hF, 3'b001, 1'b1);
    end
    apb_read_check(REG_CTRL, 32'h0, 32'h3);
    apb_read_check(REG_CHECKS, 32'h0);

    // Counter writes by byte, and unprivileged writes
    note("counter writes");
    foreach (counters[i]) begin
      apb_write(counters[i], 32'h1122_3344);
      apb_read_check(counters[i], 32'h1122_3344);
      apb_write(counters[i], 32'hAABB_CCDD, 4'b0101);
      apb_read_check(counters[i], 32'h11BB_33DD);
      apb_write(counters[i], 32'hAABB_CCDD, 4'b1010);
      apb_read_check(counters[i], 32'hAABB_CCDD);
      apb_write(counters[i], 32'h0, 4'hF, 3'b000, 1'b1);
      apb_read_check(counters[i], 32'hAABB_CCDD);
      apb_write(counters[i], 32'h0);
    end

    // CHECKS wraps at 32 bits
    note("counter wrap");
    setup_pool(8);
    apb_write(REG_CHECKS, 32'hFFFF_FFFE);
    /*verilator unroll_disable*/
    for (int i = 0; i < 3; i++) begin
      clear_build();
      add_check(0, pool_word(), opclass_set[0], ptr_set[0], 16'h0);
      push_build(0);
    end
    wait_idle(2000);
    apb_read_check(REG_CHECKS, 32'h1);

    // Counters against traffic with misses and faults
    note("counters against traffic");
    table_fault_percent = 30;
    set_ctrl(2'b01);
    clear_counters();
    random_traffic(600, 70, 20);
    wait_idle(10000);
    check_counters();

    // A miss held by the handler: STATUS and an exact REPLAYS count
    note("STATUS and REPLAYS with one miss held");
    preinstall_pool_keys();
    // Install the younger checks' rules, so only the first check misses
    do begin
      younger[0] = pool_word();
      younger[1] = pool_word();
      push_rule_fill(FILL_INSTALL, load_key(younger[0], opclass_set[1], ptr_set[1]));
      push_rule_fill(FILL_INSTALL, make_key(opclass_set[2], ptr_set[2], mem_tag[younger[1]], mem_alphabet[2]));
      wait_idle(2000);
    end while (!cache_hit(load_key(younger[0], opclass_set[1], ptr_set[1])) ||
               !cache_hit(make_key(opclass_set[2], ptr_set[2], mem_tag[younger[1]], mem_alphabet[2])));
    clear_counters();
    clear_build();
    add_check(0, pool_word(), 5'($urandom), 16'($urandom), 16'h0);
    add_check(1, younger[0], opclass_set[1], ptr_set[1], 16'h0);
    add_check(2, younger[1], opclass_set[2], ptr_set[2], mem_alphabet[2]);
    replays_exact = 1'b1;
    count_replays_exact = 32'd3;
    handler_hold = 1'b1;
    push_build(0);
    wait_cycles(60);
    apb_read_check(REG_STATUS, 32'h0000_030C, 32'h3F0F);
    release_held_answers();
    wait_idle(3000);
    apb_read_check(REG_STATUS, 32'h0, 32'h3F0F);
    check_counters();
    replays_exact = 1'b0;

    // STALLS while the queue is full behind a held miss
    note("STALLS under back-pressure");
    clear_counters();
    handler_hold = 1'b1;
    clear_build();
    add_check(0, pool_word(), 5'($urandom), 16'($urandom), 16'h0);
    push_build(0);
    /*verilator unroll_disable*/
    for (int i = 0; i < 30; i++) begin
      clear_build();
      /*verilator unroll_disable*/
      for (int lane = 0; lane < LANES; lane++)
        add_check(lane, pool_word(), opclass_set[lane], ptr_set[lane], mem_alphabet[lane]);
      push_build(0);
    end
    wait_cycles(150);
    release_held_answers();
    wait_idle(3000);
    if (count_stalls == 0) fail("no back-pressure behind a held miss");
    check_counters();

    // FLUSH busy, and no check issues while it runs
    note("FLUSH busy");
    apb_write(REG_FLUSH, 32'h1);
    flush_start = apb_setup_cycle;
    results_before = result_total;
    clear_build();
    add_check(0, pool_word(), opclass_set[0], ptr_set[0], 16'h0);
    push_build(0);
    apb_read_check(REG_FLUSH, 32'h1, 32'h1);
    apb_read_check(REG_STATUS, 32'h2, 32'h3);
    polls = 0;
    do begin
      apb_read(REG_FLUSH, data);
      polls++;
      if (data[0] && result_total != results_before) fail("a check completed while the flush ran");
    end while (data[0] && polls < 100);
    if (data[0]) fail("FLUSH stayed busy");
    if (cycle - flush_start < CLEAR_CYCLES)
      fail($sformatf("flush finished %0d cycles after its write began, under 256", cycle - flush_start));
    apb_read_check(REG_STATUS, 32'h0, 32'h2);
    wait_idle(3000);
    apb_write(REG_FLUSH, 32'h0);
    apb_read_check(REG_FLUSH, 32'h0, 32'h1);
    apb_write(REG_FLUSH, 32'h1, 4'b1110);
    apb_read_check(REG_FLUSH, 32'h0, 32'h1);
  endtask

  // ---------------------------------------------------------------------------
  // cases: directed records written by the reference model

  task automatic finish_segment(input int segment);
    wait_idle(20000);
    if (case_q.size() != 0)
      fail($sformatf("segment %0d: %0d EXPECT records have no check, the first on lane %0d id %0d", segment,
                     case_q.size(), case_q[0].lane, case_q[0].id));
    case_q.delete();
    apb_read_check(REG_STATUS, 32'h0, 32'h000C);
  endtask

  task automatic test_cases();
    string path = "tests/cases/directed.hex";
    logic [191:0] record;
    logic [7:0] kind;
    logic [54:0] lane_bits;
    line_evict_t evict;
    case_expect_t expectation;
    int segment = -1;
    int requests = 0;
    int expects = 0;
    int index;

    watchdog_cycles = 400000;
    void'($value$plusargs("cases=%s", path));
    /*verilator unroll_disable*/
    for (int i = 0; i < RECORDS; i++) records[i] = '1;
    $readmemh(path, records);
    if (records[0][191:184] == RECORD_END) fail($sformatf("%s holds no records", path));
    startup(8);
    table_function = 1'b0;
    cases_active = 1'b1;
    index = 0;
    while (index < RECORDS && records[index][191:184] != RECORD_END) begin
      record = records[index];
      kind = record[191:184];
      case (kind)
        RECORD_SEGMENT: begin
          if (segment >= 0) finish_segment(segment);
          segment = int'(record[31:0]);
          note($sformatf("segment %0d", segment));
          /*verilator unroll_disable*/
          for (int j = index + 1; j < RECORDS; j++) begin
            if (records[j][191:184] == RECORD_SEGMENT || records[j][191:184] == RECORD_END) break;
            if (records[j][191:184] == RECORD_RULE) begin
              if (records[j][71:70] != FILL_INSTALL) fail($sformatf("RULE record %0d is not an install", j));
              table_override[records[j][69:17]] = '{result: records[j][16:1], fault: records[j][0]};
            end
            if (records[j][191:184] == RECORD_EXPECT) begin
              expectation.id = records[j][22:17];
              expectation.outcome = {records[j][16:1], records[j][0]};
              expectation.lane = records[j][24:23];
              case_q.push_back(expectation);
              expects++;
            end
          end
        end
        RECORD_CONFIG: set_ctrl(record[1:0]);
        RECORD_RULE, RECORD_EXPECT: ;
        RECORD_LINE_FILL: begin
          push_line_fill(int'(record[136:128]), record[127:0]);
          while (line_fill_q.size() != 0 || line_fill_valid) @(posedge clk);
        end
        RECORD_REQUEST: begin
          clear_build();
          /*verilator unroll_disable*/
          for (int lane = 0; lane < LANES; lane++) begin
            lane_bits = record[55*lane +: 55];
            if (record[165 + lane]) begin
              build.valid[lane] = 1'b1;
              {build.word[lane], build.opclass[lane], build.ptr_tag[lane], build.val_tag[lane], build.id[lane]} = lane_bits;
            end
          end
          push_build(chance(20) ? pick(1, 3) : 0);
          requests++;
          wait_queue_below(4);
        end
        RECORD_EVICT: begin
          wait_requests_drained(5000);
          evict.index = record[136:128];
          evict.have_case = 1'b1;
          evict.case_tags = record[127:0];
          line_evict_q.push_back(evict);
        end
        default: fail($sformatf("record %0d has unknown kind %02h", index, kind));
      endcase
      index++;
    end
    if (segment >= 0) finish_segment(segment);
    note($sformatf("%0d records played: %0d segments, %0d request cycles, %0d expected results", index, segment + 1,
                   requests, expects));
    if (requests == 0) fail("the case file holds no requests");
    cases_active = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Run selection

  initial begin
    void'($value$plusargs("test=%s", test_name));
    trace = $test$plusargs("trace");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    cache_clear();
    /*verilator unroll_disable*/
    for (int w = 0; w < WORDS; w++) begin
      mem_tag[w] = '0;
      mem_known[w] = 1'b0;
    end
    /*verilator unroll_disable*/
    for (int line = 0; line < LINES; line++) begin
      line_stores_open[line] = 0;
      line_touched[line] = -100000;
    end
    $display("tcu_tb: test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    if (!(test_name inside {"workload", "random", "replay", "forwarding", "line", "rules", "credits", "modes",
                            "core_reset", "apb_reset", "registers", "cases"})) begin
      $display("ERROR: unknown test %s", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    setup_done = 1'b1;
  end

  // One process per run keeps each one's code apart
  initial begin
    wait (setup_done);
    if (test_name == "workload") begin
      test_workload();
      finish_test();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "random") begin
      test_random();
      finish_test();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "replay") begin
      test_replay();
      finish_test();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "forwarding") begin
      test_forwarding();
      finish_test();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "line") begin
      test_line();
      finish_test();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "rules") begin
      test_rules();
      finish_test();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "credits") begin
      test_credits();
      finish_test();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "modes") begin
      test_modes();
      finish_test();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "core_reset") begin
      test_core_reset();
      finish_test();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "apb_reset") begin
      test_apb_reset();
      finish_test();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "registers") begin
      test_registers();
      finish_test();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "cases") begin
      test_cases();
      finish_test();
    end
  end

endmodule
