Fault capture registers: testbench change of release 1.2
diff -ruN a/tb/tcu_tb.sv b/tb/tcu_tb.sv
--- a/tb/tcu_tb.sv	2026-12-23 18:54:05.279658542 +0000
+++ b/tb/tcu_tb.sv	2026-12-23 19:28:26.383955770 +0000
@@ -28,6 +28,10 @@
   localparam logic [11:0] REG_FAULTS = 12'h01C;
   localparam logic [11:0] REG_REPLAYS = 12'h020;
   localparam logic [11:0] REG_STALLS = 12'h024;
+  localparam logic [11:0] REG_FAULT_TAGS = 12'h030;
+  localparam logic [11:0] REG_FAULT_CHECK = 12'h034;
+  localparam logic [11:0] REG_FAULT_WORD = 12'h038;
+  localparam int CAPTURE_STATES = 256;
 
   localparam logic [1:0] FILL_INSTALL = 2'd0;
   localparam logic [1:0] FILL_REMOVE = 2'd1;
@@ -207,6 +211,7 @@
     logic [11:0] word;
     logic store;
     logic [52:0] key;
+    logic [15:0] value_tag;
     logic rule_known;
     logic rule_fault;
     outcome_t disabled_outcome;
@@ -267,6 +272,21 @@
     logic [1:0] new_value;
   } ctrl_change_t;
 
+  // Fault capture registers as read, plus whether a pending clear has been
+  // applied to this state
+  typedef struct packed {
+    logic [31:0] tags;
+    logic [31:0] check;
+    logic [31:0] word;
+    logic cleared;
+  } capture_t;
+
+  typedef struct packed {
+    longint seq;
+    logic certain;
+    capture_t image;
+  } capture_event_t;
+
   // ---------------------------------------------------------------------------
   // Bench state
 
@@ -382,6 +402,26 @@
   logic [1:0] last_miss_lane = '0;
   logic [5:0] last_miss_id = '0;
 
+  // Fault capture model. It keeps every state that the registers may hold,
+  // since a clear lands somewhere inside its APB write and a completion near
+  // a CTRL write may or may not count.
+  capture_t capture_states [$];
+  capture_t capture_next [$];
+  capture_event_t capture_events [$];
+  capture_t capture_log [$];
+  bit capture_lost = 1'b0;
+  bit capture_tracks_faults = 1'b0;
+  bit capture_clear_open = 1'b0;
+  logic [1:0] capture_clear_bits = 2'b00;
+  bit capture_read_open = 1'b0;
+  logic [11:0] capture_read_address = '0;
+  logic [31:0] capture_read_seen [$];
+  bit capture_read_moved = 1'b0;
+  longint capture_reads = 0;
+  longint capture_faults_checks = 0;
+  longint last_result_cycle [LANES] = '{default: 0};
+  bit traffic_paused = 1'b0;
+
   // Register side
   int replay_depth = 32;
   event apb_setup_event;
@@ -580,6 +620,205 @@
   endfunction
 
   // ---------------------------------------------------------------------------
+  // Fault capture model
+
+  function automatic logic [31:0] capture_register(input capture_t state, input logic [11:0] address);
+    case (address)
+      REG_FAULT_TAGS: return state.tags;
+      REG_FAULT_CHECK: return state.check;
+      default: return state.word;
+    endcase
+  endfunction
+
+  function automatic bit is_capture_register(input logic [11:0] address);
+    return address == REG_FAULT_TAGS || address == REG_FAULT_CHECK || address == REG_FAULT_WORD;
+  endfunction
+
+  function automatic capture_t capture_image(input expect_t e);
+    capture_t image;
+    image.tags = {e.key[31:16], e.key[47:32]};
+    image.check = {1'b1, 1'b0, e.id, e.lane, 1'b0, e.key[52:48], e.value_tag};
+    image.word = {20'd0, e.word};
+    image.cleared = 1'b0;
+    return image;
+  endfunction
+
+  // A faulting completion: captured while valid is 0, else overflow
+  function automatic capture_t capture_apply(input capture_t state, input capture_t image);
+    if (!state.check[31]) begin
+      state.tags = image.tags;
+      state.check = {1'b1, state.check[30], image.check[29:0]};
+      state.word = image.word;
+    end else begin
+      state.check[30] = 1'b1;
+    end
+    return state;
+  endfunction
+
+  function automatic capture_t capture_clear(input capture_t state, input logic [1:0] bits);
+    if (bits[1]) state.check[31] = 1'b0;
+    if (bits[0]) state.check[30] = 1'b0;
+    state.cleared = 1'b1;
+    return state;
+  endfunction
+
+  function automatic void capture_insert(input capture_t state);
+    foreach (capture_next[i]) if (capture_next[i] == state) return;
+    capture_next.push_back(state);
+  endfunction
+
+  function automatic void capture_note_read();
+    logic [31:0] value;
+    bit found;
+    foreach (capture_states[i]) begin
+      value = capture_register(capture_states[i], capture_read_address);
+      found = 1'b0;
+      foreach (capture_read_seen[j]) if (capture_read_seen[j] == value) found = 1'b1;
+      if (!found) capture_read_seen.push_back(value);
+    end
+  endfunction
+
+  function automatic void capture_reset();
+    capture_states.delete();
+    capture_states.push_back('0);
+    capture_events.delete();
+    capture_lost = 1'b0;
+    capture_tracks_faults = 1'b1;
+    if (capture_read_open) begin
+      capture_note_read();
+      capture_read_moved = 1'b1;
+    end
+  endfunction
+
+  // Once per clk cycle: a pending clear may take effect at the start of the
+  // cycle, and the cycle's faulting completions follow in program order
+  function automatic void capture_step();
+    capture_event_t item;
+    bit moved;
+
+    moved = 1'b0;
+    if (capture_clear_open) begin
+      capture_next = capture_states;
+      foreach (capture_states[i])
+        if (!capture_states[i].cleared) capture_insert(capture_clear(capture_states[i], capture_clear_bits));
+      capture_states = capture_next;
+      moved = 1'b1;
+    end
+
+    // Sort the cycle's events by age
+    for (int i = 1; i < capture_events.size(); i++)
+      for (int j = i; j > 0 && capture_events[j].seq < capture_events[j - 1].seq; j--) begin
+        item = capture_events[j];
+        capture_events[j] = capture_events[j - 1];
+        capture_events[j - 1] = item;
+      end
+
+    foreach (capture_events[k]) begin
+      item = capture_events[k];
+      capture_next.delete();
+      foreach (capture_states[i]) begin
+        capture_insert(capture_apply(capture_states[i], item.image));
+        if (!item.certain) capture_insert(capture_states[i]);
+      end
+      capture_states = capture_next;
+      if (item.certain) capture_log.push_back(item.image);
+      moved = 1'b1;
+    end
+    capture_events.delete();
+    if (capture_log.size() > 64) void'(capture_log.pop_front());
+
+    if (capture_states.size() > CAPTURE_STATES && !capture_lost) begin
+      capture_lost = 1'b1;
+      note($sformatf("capture model holds over %0d states; capture reads go unchecked until a clk reset",
+                     CAPTURE_STATES));
+    end
+    if (capture_read_open) begin
+      capture_note_read();
+      if (moved) capture_read_moved = 1'b1;
+    end
+  endfunction
+
+  // The APB master reports each access at its start and end
+  function automatic void capture_access_begin(input logic write, input logic [11:0] address, input logic [31:0] data,
+                                               input logic [3:0] strobe, input logic [2:0] prot);
+    if (write) begin
+      if (address == REG_FAULT_CHECK && prot[0] && strobe[3] && data[31:30] != 2'b00) begin
+        capture_clear_open = 1'b1;
+        capture_clear_bits = data[31:30];
+      end
+    end else if (is_capture_register(address)) begin
+      capture_read_open = 1'b1;
+      capture_read_address = address;
+      capture_read_moved = 1'b0;
+      capture_read_seen.delete();
+      capture_note_read();
+    end
+  endfunction
+
+  function automatic void capture_access_end(input logic write, input logic [11:0] address, input logic [31:0] data,
+                                             input bit error, input bit abandoned);
+    capture_t state;
+    string seen;
+    bit found;
+
+    // An abandoned clear may or may not have been carried out
+    if (write && capture_clear_open) begin
+      capture_next.delete();
+      foreach (capture_states[i]) begin
+        state = capture_states[i];
+        if (abandoned) begin
+          if (!state.cleared) begin
+            capture_insert(state);
+            state = capture_clear(state, capture_clear_bits);
+          end
+          state.cleared = 1'b0;
+          capture_insert(state);
+        end else if (error) begin
+          if (!state.cleared) capture_insert(state);
+        end else begin
+          if (!state.cleared) state = capture_clear(state, capture_clear_bits);
+          state.cleared = 1'b0;
+          capture_insert(state);
+        end
+      end
+      capture_states = capture_next;
+      capture_clear_open = 1'b0;
+      if (!error) capture_tracks_faults = 1'b0;
+    end
+
+    if (!write && capture_read_open) begin
+      capture_read_open = 1'b0;
+      if (!error && !abandoned && !capture_lost) begin
+        capture_reads++;
+        found = 1'b0;
+        seen = "";
+        foreach (capture_read_seen[i]) begin
+          if (capture_read_seen[i] == data) found = 1'b1;
+          if (i < 4) seen = {seen, $sformatf(" %08h", capture_read_seen[i])};
+        end
+        if (!found) begin
+          fail($sformatf("%s reads %08h, the capture model gives%s%s", capture_name(address), data, seen,
+                         capture_read_seen.size() > 4 ? " ..." : ""));
+        end else if (!capture_read_moved) begin
+          // Nothing moved during the read, so it tells which state is real
+          capture_next.delete();
+          foreach (capture_states[i])
+            if (capture_register(capture_states[i], address) == data) capture_insert(capture_states[i]);
+          capture_states = capture_next;
+        end
+      end
+    end
+  endfunction
+
+  function automatic string capture_name(input logic [11:0] address);
+    case (address)
+      REG_FAULT_TAGS: return "FAULT_TAGS";
+      REG_FAULT_CHECK: return "FAULT_CHECK";
+      default: return "FAULT_WORD";
+    endcase
+  endfunction
+
+  // ---------------------------------------------------------------------------
   // Scoreboard: a check accepted in program order
 
   function automatic void accept_check(input int lane, input logic [11:0] word, input logic [4:0] opclass,
@@ -614,6 +853,7 @@
     end
     value = e.store ? val_tag : 16'h0000;
     e.key = make_key(opclass, ptr_tag, mem, value);
+    e.value_tag = val_tag;
     e.rule_known = table_lookup(e.key, rule);
     e.rule_fault = rule.fault;
     e.disabled_outcome = {e.store ? val_tag : mem, 1'b0};
@@ -677,6 +917,7 @@
     bit disabled_seen;
     string wanted;
     bit found;
+    capture_event_t item;
 
     found = 1'b0;
     for (int i = 0; i < expect_q.size() && !found; i++) begin
@@ -733,6 +974,15 @@
       count_hits_open++;
       if (e.rule_fault) count_faults_open++;
     end
+
+    // Hand a faulting completion to the capture model
+    if (e.rule_fault && enabled_seen) begin
+      item.seq = e.seq;
+      item.certain = !disabled_seen;
+      item.image = capture_image(e);
+      capture_events.push_back(item);
+    end
+    last_result_cycle[lane] = cycle;
     return e.seq;
   endfunction
 
@@ -777,6 +1027,7 @@
     replays_exact = 1'b0;
     count_stalls = '0;
     stalls_exact = 1'b0;
+    capture_reset();
   endfunction
 
   // The reset takes up to RESET_GRACE cycles to pass the synchronizer and the
@@ -942,6 +1193,7 @@
         next_complete = seqs[i] + 1;
       end
       if (measuring) window_cycles++;
+      capture_step();
 
       // Miss messages against the check that missed
       if (pol_miss_valid) begin
@@ -1332,6 +1584,7 @@
       REG_FAULTS: begin
         count_faults = (count_faults & ~mask) | (data & mask);
         if (mask == '1) count_faults_open = '0;
+        if (strobe != 4'b0000) capture_tracks_faults = 1'b0;
       end
       REG_REPLAYS: begin
         count_replays_min = (count_replays_min & ~mask) | (data & mask);
@@ -1362,6 +1615,7 @@
   apb_request_t apb_requests [$];
   int apb_tickets = 0;
   int apb_completed = 0;
+  event apb_completion;
   logic [31:0] apb_result_data = '0;
   bit apb_result_error = 1'b0;
   bit apb_result_abandoned = 1'b0;
@@ -1373,7 +1627,9 @@
     ticket = apb_tickets;
     apb_tickets++;
     apb_requests.push_back(request);
-    wait (apb_completed > ticket);
+    // Wait on one shared event. A wait on the count itself gives every
+    // inlined copy of this task its own trigger, which slows every cycle.
+    while (apb_completed <= ticket) @(apb_completion);
     data = apb_result_data;
     error = apb_result_error;
     abandoned = apb_result_abandoned;
@@ -1462,8 +1718,10 @@
         ctrl_pending_value = request.strobe[0] ? request.data[1:0] : ctrl_model;
         if (!ctrl_volatile && checks_open() != 0) fail("bench changed CTRL with checks in flight");
       end
+      capture_access_begin(request.write, request.address, request.data, request.strobe, request.prot);
       apb_bus_access(request.write, request.address, request.data, request.strobe, request.prot, data, error,
                      abandoned, waits);
+      capture_access_end(request.write, request.address, data, error, abandoned);
       if (request.check_error) begin
         if (abandoned) fail($sformatf("APB access to %03h abandoned", request.address));
         else if (error != request.expect_error)
@@ -1490,6 +1748,7 @@
       apb_result_abandoned = abandoned;
       apb_result_waits = waits;
       apb_completed++;
+      -> apb_completion;
     end
   end
 
@@ -1511,6 +1770,7 @@
   // Compare every counter with the bench's own counts
   task automatic check_counters();
     logic [31:0] data;
+    logic [31:0] faults;
     apb_read_check(REG_CHECKS, count_checks);
     apb_read(REG_HITS, data);
     if (data - count_hits > count_hits_open)
@@ -1519,6 +1779,7 @@
     apb_read(REG_FAULTS, data);
     if (data - count_faults > count_faults_open)
       fail($sformatf("FAULTS reads %0d, expected %0d to %0d", data, count_faults, count_faults + count_faults_open));
+    faults = data;
     apb_read(REG_REPLAYS, data);
     if (replays_exact && data != count_replays_exact)
       fail($sformatf("REPLAYS reads %0d, expected %0d", data, count_replays_exact));
@@ -1528,15 +1789,46 @@
     if (stalls_exact && data != count_stalls) fail($sformatf("STALLS reads %0d, expected %0d", data, count_stalls));
     note($sformatf("counters: checks %0d, hits %0d, misses %0d, faults %0d, stalls %0d", count_checks, count_hits,
                    count_misses, count_faults, count_stalls));
+    check_capture_against(faults, data);
+  endtask
+
+  // Read the capture registers, which the capture model checks. With FAULTS
+  // and the capture cleared while idle, valid follows FAULTS above zero and
+  // overflow FAULTS above one.
+  task automatic check_capture_against(input logic [31:0] faults, output logic [31:0] check);
+    logic [31:0] tags;
+    logic [31:0] word;
+    bit idle;
+    idle = checks_open() == 0 && requests_drained();
+    apb_read(REG_FAULT_CHECK, check);
+    apb_read(REG_FAULT_TAGS, tags);
+    apb_read(REG_FAULT_WORD, word);
+    if (capture_tracks_faults && idle && checks_open() == 0) begin
+      capture_faults_checks++;
+      if (check[31] != (faults != 0) || check[30] != (faults > 1))
+        fail($sformatf("FAULT_CHECK valid %0d overflow %0d with FAULTS at %0d since both were cleared", check[31],
+                       check[30], faults));
+    end
+    note($sformatf("capture: valid %0d overflow %0d lane %0d id %0d word %03h tags %08h", check[31], check[30],
+                   check[23:22], check[29:24], word[11:0], tags));
+  endtask
+
+  // Clear FAULTS and the capture together
+  task automatic clear_capture();
+    bit idle;
+    idle = checks_open() == 0 && requests_drained();
+    apb_write(REG_FAULTS, 32'h0);
+    apb_write(REG_FAULT_CHECK, 32'hC000_0000);
+    if (idle && checks_open() == 0 && requests_drained()) capture_tracks_faults = 1'b1;
   endtask
 
   task automatic clear_counters();
     apb_write(REG_CHECKS, 32'h0);
     apb_write(REG_HITS, 32'h0);
     apb_write(REG_MISSES, 32'h0);
-    apb_write(REG_FAULTS, 32'h0);
     apb_write(REG_REPLAYS, 32'h0);
     apb_write(REG_STALLS, 32'h0);
+    clear_capture();
   endtask
 
   // ---------------------------------------------------------------------------
@@ -1576,6 +1868,7 @@
     presetn = 1'b1;
     rst_n = 1'b1;
     rst_release_cycle = cycle;
+    capture_reset();
     wait_clear_end();
     wait_fill_credits();
     give_miss_credits(credits);
@@ -1652,6 +1945,7 @@
   task automatic random_traffic(input int count, input int valid_percent, input int gap_percent);
     /*verilator unroll_disable*/
     for (int i = 0; i < count; i++) begin
+      while (traffic_paused) @(posedge clk);
       clear_build();
       /*verilator unroll_disable*/
       for (int lane = 0; lane < LANES; lane++)
@@ -1685,6 +1979,8 @@
     check_counters();
     note($sformatf("%0d checks, %0d miss messages, %0d fills sent, %0d line fills, %0d evicts", next_seq,
                    miss_messages, fills_sent, fills_accepted, evicts_accepted));
+    note($sformatf("capture model checked %0d register reads, FAULTS against the capture %0d times", capture_reads,
+                   capture_faults_checks));
     finished = 1'b1;
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL: %s with %0d errors", test_name, errors);
@@ -1736,6 +2032,33 @@
     end
   endtask
 
+  // Software's polling of the capture. The lanes pause so that FAULTS and the
+  // capture are read and cleared with no check in flight.
+  int capture_polls = 0;
+  int capture_lane_polls [4] = '{default: 0};
+
+  task automatic capture_poller(input int gap_low, input int gap_high);
+    logic [31:0] faults;
+    logic [31:0] check;
+    logic [31:0] data;
+    while (!background_done) begin
+      wait_cycles(pick(gap_low, gap_high));
+      if (background_done) break;
+      traffic_paused = 1'b1;
+      while (!requests_drained() || checks_open() != 0) @(posedge clk);
+      apb_read(REG_FAULTS, faults);
+      check_capture_against(faults, check);
+      capture_polls++;
+      if (check[31]) capture_lane_polls[check[23:22]]++;
+
+      // Write back the value read, as software does
+      apb_write(REG_FAULTS, 32'h0);
+      apb_write(REG_FAULT_CHECK, check);
+      if (checks_open() == 0) capture_tracks_faults = 1'b1;
+      traffic_paused = 1'b0;
+    end
+  endtask
+
   task automatic release_held_answers();
     fill_message_t message;
     handler_hold = 1'b0;
@@ -1788,6 +2111,380 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Fault capture: directed cases
+
+  logic [11:0] capture_registers [3] = '{REG_FAULT_CHECK, REG_FAULT_TAGS, REG_FAULT_WORD};
+  logic [8:0] capture_lines [2];
+
+  // Fill one even and one odd line, so that every tag bank has words
+  task automatic setup_capture_lines();
+    /*verilator unroll_disable*/
+    for (int parity = 0; parity < 2; parity++) begin
+      do capture_lines[parity] = {8'($urandom), 1'(parity)}; while (capture_lines[parity] inside {pool_lines});
+      push_line_fill(int'(capture_lines[parity]), random_line_tags());
+    end
+    while (line_fill_q.size() != 0 || line_fill_valid) @(posedge clk);
+  endtask
+
+  function automatic logic [11:0] capture_word(input int bank);
+    return {capture_lines[bank / 2], 1'(bank % 2), 2'($urandom)};
+  endfunction
+
+  // Give the key of a planned check a rule with the chosen fault bit
+  function automatic logic [52:0] capture_rule(input int lane, input logic [11:0] word, input logic [4:0] opclass,
+                                               input logic [15:0] ptr_tag, input logic [15:0] val_tag,
+                                               input logic fault);
+    logic [52:0] key;
+    key = make_key(opclass, ptr_tag, mem_tag[word], (lane == 2) ? val_tag : 16'h0000);
+    table_override[key] = '{result: 16'($urandom), fault: fault};
+    return key;
+  endfunction
+
+  function automatic capture_t captured(input capture_t image, input bit valid, input bit overflow);
+    image.check[31:30] = {valid, overflow};
+    image.cleared = 1'b0;
+    return image;
+  endfunction
+
+  task automatic expect_capture(input capture_t expected, input string what);
+    logic [31:0] tags;
+    logic [31:0] check;
+    logic [31:0] word;
+    apb_read(REG_FAULT_CHECK, check);
+    apb_read(REG_FAULT_TAGS, tags);
+    apb_read(REG_FAULT_WORD, word);
+    if (tags != expected.tags || check != expected.check || word != expected.word)
+      fail($sformatf("%s: FAULT_TAGS, FAULT_CHECK, FAULT_WORD read %08h %08h %08h, expected %08h %08h %08h", what,
+                     tags, check, word, expected.tags, expected.check, expected.word));
+  endtask
+
+  // One request cycle on every lane, each lane in its own tag bank and rule
+  // bank so that the cycle issues and completes as one group. The rules of
+  // the lanes set in faults carry the fault bit.
+  task automatic capture_group(input logic [2:0] faults, output bit together);
+    logic [11:0] word [LANES];
+    logic [4:0] opclass [LANES];
+    logic [15:0] ptr_tag [LANES];
+    logic [15:0] val_tag [LANES];
+    logic [52:0] key [LANES];
+
+    /*verilator unroll_disable*/
+    for (int lane = 0; lane < LANES; lane++) begin
+      word[lane] = capture_word(lane);
+      opclass[lane] = 5'($urandom);
+      ptr_tag[lane] = 16'($urandom);
+      ptr_tag[lane][1:0] = opclass[lane][1:0] ^ 2'(lane);
+      val_tag[lane] = 16'($urandom);
+      key[lane] = capture_rule(lane, word[lane], opclass[lane], ptr_tag[lane], val_tag[lane], faults[lane]);
+      push_rule_fill(FILL_INSTALL, key[lane]);
+    end
+    wait_idle(2000);
+    foreach (key[lane]) if (!cache_hit(key[lane])) fail($sformatf("lane %0d rule of a capture group not cached", lane));
+
+    clear_build();
+    /*verilator unroll_disable*/
+    for (int lane = 0; lane < LANES; lane++) add_check(lane, word[lane], opclass[lane], ptr_tag[lane], val_tag[lane]);
+    push_build(0);
+    wait_idle(2000);
+    together = last_result_cycle[0] == last_result_cycle[1] && last_result_cycle[1] == last_result_cycle[2];
+  endtask
+
+  // A check that misses, and checks that re-issue with it as one group. In
+  // one request cycle the miss is on miss_lane and the younger checks go to
+  // the queue from stage 5 beside it, while an older one completes.
+  // Otherwise the miss is on lane 1, with a store on lane 2 and a load on
+  // lane 0 in the next two cycles, so the store is older than the load
+  // although its lane is higher.
+  task automatic capture_behind_miss(input logic [2:0] faults, input bit one_request, input int miss_lane,
+                                     output bit together);
+    int order [3];
+    logic [11:0] word [LANES];
+    logic [4:0] opclass [LANES];
+    logic [15:0] ptr_tag [LANES];
+    logic [15:0] val_tag [LANES];
+    logic [52:0] key [LANES];
+
+    order = one_request ? '{0, 1, 2} : '{1, 2, 0};
+    if (!one_request) miss_lane = 1;
+    foreach (order[i]) begin
+      int lane = order[i];
+      word[lane] = capture_word(lane);
+      opclass[lane] = 5'($urandom);
+      ptr_tag[lane] = 16'($urandom);
+      ptr_tag[lane][1:0] = opclass[lane][1:0] ^ 2'(lane);
+      val_tag[lane] = 16'($urandom);
+      key[lane] = capture_rule(lane, word[lane], opclass[lane], ptr_tag[lane], val_tag[lane], faults[lane]);
+      if (lane != miss_lane) push_rule_fill(FILL_INSTALL, key[lane]);
+    end
+    wait_idle(2000);
+    if (cache_hit(key[miss_lane])) fail("the check meant to miss has its rule cached");
+
+    clear_build();
+    foreach (order[i]) begin
+      add_check(order[i], word[order[i]], opclass[order[i]], ptr_tag[order[i]], val_tag[order[i]]);
+      if (!one_request || i == 2) push_build(0);
+    end
+    wait_idle(3000);
+    together = last_result_cycle[0] == last_result_cycle[1] && last_result_cycle[1] == last_result_cycle[2];
+  endtask
+
+  // Fault A on lane 0, twice when overflow is wanted, from a cleared capture
+  task automatic capture_hold(input bit overflow, input logic [11:0] word, input logic [4:0] opclass,
+                              input logic [15:0] ptr_tag, output capture_t held);
+    clear_capture();
+    capture_log.delete();
+    /*verilator unroll_disable*/
+    for (int i = 0; i <= int'(overflow); i++) begin
+      clear_build();
+      add_check(0, word, opclass, ptr_tag, 16'h0);
+      push_build(0);
+    end
+    wait_idle(2000);
+    held = '0;
+    if (capture_log.size() != 1 + int'(overflow)) fail("the checks that set up a capture did not fault");
+    else held = captured(capture_log[0], 1'b1, overflow);
+  endtask
+
+  // Start an access at the next pclk edge, and offer a lane 1 load offset
+  // clk cycles after the pclk edge before it
+  task automatic access_against_check(input bit write, input logic [11:0] address, input logic [31:0] data,
+                                      input int offset, input logic [11:0] word, input logic [4:0] opclass,
+                                      input logic [15:0] ptr_tag, output logic [31:0] read_data);
+    read_data = '0;
+    @(posedge pclk);
+    #0.5;
+    fork
+      if (write) apb_write(address, data);
+      else apb_read(address, read_data);
+      begin
+        wait_cycles(offset);
+        clear_build();
+        add_check(1, word, opclass, ptr_tag, 16'h0);
+        push_build(0);
+      end
+    join
+    wait_idle(2000);
+  endtask
+
+  // A read of FAULT_CHECK, started as the clear is, sees the fault exactly
+  // when its cycle follows the completion's cycle
+  task automatic read_sees_check(input int offset, input logic [11:0] word, input logic [4:0] opclass,
+                                 input logic [15:0] ptr_tag, output bit seen);
+    logic [31:0] data;
+    apb_write(REG_FAULT_CHECK, 32'hC000_0000);
+    access_against_check(1'b0, REG_FAULT_CHECK, 32'h0, offset, word, opclass, ptr_tag, data);
+    seen = data[31];
+  endtask
+
+  // A clear and a faulting completion, the clear's cycle stepped across the
+  // completion. Reads started at the same point of a pclk cycle place each
+  // offset, measured before and after so that a drift of the pclk phase
+  // against clk is seen. This takes a read and a write to be served in the
+  // same cycle of the handshake.
+  task automatic capture_clear_sweep();
+    logic [11:0] word [2];
+    logic [4:0] opclass [2];
+    logic [15:0] ptr_tag [2];
+    logic [52:0] key;
+    bit seen [2];
+    bit again [2];
+    int boundary;
+    int same_cycle;
+    int tries;
+    capture_t held [3];
+    capture_t fresh [3];
+    capture_t expected;
+    logic [31:0] value;
+    logic [31:0] reply;
+    logic [31:0] result [3][3];
+    string place;
+
+    // Faulting check A on lane 0 and B on lane 1, both installed
+    /*verilator unroll_disable*/
+    for (int i = 0; i < 2; i++) begin
+      word[i] = capture_word(i);
+      opclass[i] = 5'($urandom);
+      ptr_tag[i] = 16'($urandom);
+      ptr_tag[i][1:0] = opclass[i][1:0] ^ 2'(i);
+      key = capture_rule(i, word[i], opclass[i], ptr_tag[i], 16'h0, 1'b1);
+      push_rule_fill(FILL_INSTALL, key);
+    end
+    wait_idle(2000);
+
+    // Find the first offset at which the read no longer sees the fault
+    boundary = -1;
+    /*verilator unroll_disable*/
+    for (int offset = 0; offset < 40 && boundary < 0; offset++) begin
+      read_sees_check(offset, word[1], opclass[1], ptr_tag[1], seen[0]);
+      if (!seen[0]) boundary = offset;
+    end
+    if (boundary < 1) begin
+      fail($sformatf("a read never met the completion (first offset with the fault unseen: %0d)", boundary));
+      return;
+    end
+    note($sformatf("an access starting at the next pclk edge meets the completion at offset %0d", boundary));
+
+    same_cycle = 0;
+    /*verilator unroll_disable*/
+    for (int offset = boundary - 2; offset <= boundary + 2; offset++) begin
+      if (offset < 1) continue;
+      tries = 0;
+      do begin
+        tries++;
+        read_sees_check(offset - 1, word[1], opclass[1], ptr_tag[1], seen[0]);
+        read_sees_check(offset, word[1], opclass[1], ptr_tag[1], seen[1]);
+
+        // Clear valid by writing back the value read, clear overflow alone,
+        // and clear both with every other bit set
+        /*verilator unroll_disable*/
+        for (int variant = 0; variant < 3; variant++) begin
+          capture_hold(variant != 0, word[0], opclass[0], ptr_tag[0], held[variant]);
+          apb_read(REG_FAULT_CHECK, value);
+          capture_log.delete();
+          case (variant)
+            0: access_against_check(1'b1, REG_FAULT_CHECK, value, offset, word[1], opclass[1], ptr_tag[1], reply);
+            1: access_against_check(1'b1, REG_FAULT_CHECK, 32'h4000_0000, offset, word[1], opclass[1], ptr_tag[1],
+                                    reply);
+            default: access_against_check(1'b1, REG_FAULT_CHECK, 32'hFFFF_FFFF, offset, word[1], opclass[1],
+                                          ptr_tag[1], reply);
+          endcase
+          fresh[variant] = '0;
+          if (capture_log.size() != 1) fail("check B did not fault");
+          else fresh[variant] = captured(capture_log[0], 1'b1, 1'b0);
+          apb_read(REG_FAULT_TAGS, result[variant][0]);
+          apb_read(REG_FAULT_CHECK, result[variant][1]);
+          apb_read(REG_FAULT_WORD, result[variant][2]);
+        end
+
+        read_sees_check(offset - 1, word[1], opclass[1], ptr_tag[1], again[0]);
+        read_sees_check(offset, word[1], opclass[1], ptr_tag[1], again[1]);
+        if (again[0] != seen[0] || again[1] != seen[1])
+          note($sformatf("pclk phase moved at offset %0d, repeated", offset));
+      end while ((again[0] != seen[0] || again[1] != seen[1]) && tries < 3);
+      if (again[0] != seen[0] || again[1] != seen[1]) begin
+        fail($sformatf("offset %0d could not be placed against the completion", offset));
+        continue;
+      end
+      if (seen[1] && !seen[0])
+        fail($sformatf("a read sees the fault at offset %0d but not at %0d", offset, offset - 1));
+
+      // The clear is first when its cycle is not after the completion's
+      if (seen[1]) place = "after";
+      else if (seen[0]) place = "in";
+      else place = "before";
+      if (place == "in") same_cycle++;
+      /*verilator unroll_disable*/
+      for (int variant = 0; variant < 3; variant++) begin
+        case (variant)
+          0: expected = seen[1] ? captured(held[0], 1'b0, 1'b1) : fresh[0];
+          1: expected = captured(held[1], 1'b1, !seen[1]);
+          default: expected = seen[1] ? captured(held[2], 1'b0, 1'b0) : fresh[2];
+        endcase
+        if (result[variant][0] != expected.tags || result[variant][1] != expected.check ||
+            result[variant][2] != expected.word)
+          fail($sformatf("clear of %s landing %s the completion's cycle (offset %0d): read %08h %08h %08h, expected %08h %08h %08h",
+                         variant == 0 ? "valid" : variant == 1 ? "overflow" : "both", place, offset,
+                         result[variant][0], result[variant][1], result[variant][2], expected.tags, expected.check,
+                         expected.word));
+      end
+      note($sformatf("offset %0d: clear lands %s the completion's cycle", offset, place));
+    end
+    if (same_cycle == 0) fail("no offset put a clear in the cycle of a faulting completion");
+  endtask
+
+  // rst_n alone in mid-traffic with a capture held. The first access after
+  // the clear goes to the chosen capture register, and every field reads 0.
+  task automatic capture_core_reset(input int first);
+    logic [31:0] data;
+    logic [31:0] check;
+    int polls;
+
+    note($sformatf("core reset with a capture held, %s read first", capture_name(capture_registers[first])));
+    clear_capture();
+    stop_traffic = 1'b0;
+    fork
+      random_traffic_until_stopped(80, 10);
+      begin
+        polls = 0;
+        do begin
+          apb_read(REG_FAULT_CHECK, check);
+          polls++;
+        end while (check[31:30] != 2'b11 && polls < 20);
+        if (check[31:30] != 2'b11) fail("no capture with overflow in mid-traffic");
+        apb_read(REG_FAULT_TAGS, data);
+        apb_read(REG_FAULT_WORD, data);
+        stop_traffic = 1'b1;
+        core_reset_assert();
+      end
+    join
+    apb_expect_error_fast(1'b1, REG_FAULT_CHECK, "FAULT_CHECK write in core reset");
+    apb_expect_error_fast(1'b0, REG_FAULT_TAGS, "FAULT_TAGS read in core reset");
+    wait_cycles(10);
+    core_reset_release();
+    wait_clear_end();
+
+    /*verilator unroll_disable*/
+    for (int i = 0; i < 3; i++) begin
+      if (i == 0) apb_read_after_reset(capture_registers[first], data);
+      else apb_read(capture_registers[(first + i) % 3], data);
+      if (data != 32'h0)
+        fail($sformatf("%s reads %08h after a core reset", capture_name(capture_registers[(first + i) % 3]), data));
+    end
+    wait_fill_credits();
+    give_miss_credits(7);
+    foreach (pool_lines[i]) push_line_fill(int'(pool_lines[i]), random_line_tags());
+    wait_idle(3000);
+    set_ctrl(2'b01);
+  endtask
+
+  // presetn alone in mid-traffic with a capture held. The first access after
+  // the reset goes to the chosen capture register, and nothing has changed.
+  task automatic capture_apb_reset(input int first);
+    logic [31:0] held_values [3];
+    logic [31:0] data;
+    bit error;
+    bit abandoned;
+    int waits;
+    int polls;
+    int index;
+
+    note($sformatf("APB reset with a capture held, %s read first", capture_name(capture_registers[first])));
+    clear_capture();
+    background_done = 1'b0;
+    fork
+      begin
+        random_traffic(800, 75, 10);
+        background_done = 1'b1;
+      end
+      begin
+        polls = 0;
+        do begin
+          apb_read(REG_FAULT_CHECK, held_values[0]);
+          polls++;
+        end while (held_values[0][31:30] != 2'b11 && polls < 20);
+        if (held_values[0][31:30] != 2'b11) fail("no capture with overflow in mid-traffic");
+        apb_read(REG_FAULT_TAGS, held_values[1]);
+        apb_read(REG_FAULT_WORD, held_values[2]);
+        wait_cycles(pick(2, 40));
+        #(pick(0, 9000) / 1000.0);
+        presetn = 1'b0;
+        #(pick(42000, 65000) / 1000.0);
+        presetn = 1'b1;
+        /*verilator unroll_disable*/
+        for (int i = 0; i < 3; i++) begin
+          index = (first + i) % 3;
+          apb_access(1'b0, capture_registers[index], 32'h0, 4'h0, 3'b001, data, error, abandoned, waits);
+          if (error || abandoned || data != held_values[index])
+            fail($sformatf("%s reads %08h (pslverr %0d) after an APB reset, %08h before it",
+                           capture_name(capture_registers[index]), data, error, held_values[index]));
+        end
+        if (background_done) fail("traffic ended before the APB reset");
+      end
+    join
+    wait_idle(10000);
+  endtask
+
+  // ---------------------------------------------------------------------------
   // workload: three rule hits a cycle, loads on lanes 0 and 1, a store on lane 2
 
   // DR-2 and DR-4: each cycle leaves one tag bank free in turn. The stores go
@@ -1952,7 +2649,7 @@
   // random: mixed traffic in each mode with line operations and handler noise
 
   task automatic test_random();
-    watchdog_cycles = 60000;
+    watchdog_cycles = 80000;
     startup(6);
     choose_alphabets();
     table_fault_percent = 20;
@@ -2005,15 +2702,24 @@
           wait_cycles(pick(200, 900));
           apb_write(REG_FLUSH, 32'h1);
         end
+        capture_poller(1200, 2400);
       join
       wait_idle(20000);
     end
+    note($sformatf("capture polled %0d times, captures on lanes 0, 1 and 2: %0d, %0d, %0d", capture_polls,
+                   capture_lane_polls[0], capture_lane_polls[1], capture_lane_polls[2]));
+    if (capture_lane_polls[0] == 0 || capture_lane_polls[1] == 0 || capture_lane_polls[2] == 0)
+      fail("the polled captures did not cover every lane");
+    if (capture_lane_polls[3] != 0) fail("a polled capture names lane 3");
   endtask
 
   // ---------------------------------------------------------------------------
   // replay: miss storms and the replay corner cases
 
   task automatic test_replay();
+    logic [2:0] replay_faults [6] = '{3'b101, 3'b001, 3'b111, 3'b010, 3'b100, 3'b011};
+    logic [2:0] group_faults [4] = '{3'b010, 3'b011, 3'b110, 3'b101};
+    int together_groups;
     longint misses_before;
     longint first_seq;
     int stall_run;
@@ -2167,6 +2873,37 @@
     handler_delay_max = 10;
     wait_idle(20000);
     apb_read_check(REG_STATUS, 32'h0, 32'h3F0F);
+
+    // Faulting checks re-issued behind a miss keep their lanes, and the
+    // oldest in program order is captured
+    note("faulting checks re-issued behind a miss");
+    setup_capture_lines();
+    together_groups = 0;
+    /*verilator unroll_disable*/
+    for (int i = 0; i < 12; i++) begin
+      logic [2:0] faults;
+      bit one_request;
+      bit together;
+      int lane;
+      one_request = i >= 8;
+      faults = one_request ? group_faults[i - 8] : replay_faults[i % 6];
+      set_ctrl(i < 6 || one_request ? 2'b01 : 2'b11);
+      clear_capture();
+      capture_log.delete();
+      capture_behind_miss(faults, one_request, i == 11 ? 1 : 0, together);
+      if (together) together_groups++;
+      if (one_request) lane = faults[0] ? 0 : faults[1] ? 1 : 2;
+      else lane = faults[1] ? 1 : faults[2] ? 2 : 0;
+      if (capture_log.size() != $countones(faults) || capture_log[0].check[23:22] != 2'(lane))
+        fail($sformatf("bench saw %0d faults behind a miss for lanes %03b", capture_log.size(), faults));
+      else
+        expect_capture(captured(capture_log[0], 1'b1, $countones(faults) > 1),
+                       $sformatf("faults on lanes %03b re-issued behind a miss%s", faults,
+                                 one_request ? " of their own request cycle" : ""));
+    end
+    note($sformatf("%0d of 12 re-issued groups completed in one cycle", together_groups));
+    if (together_groups == 0) fail("no re-issued group completed in one cycle");
+    set_ctrl(2'b01);
   endtask
 
   // ---------------------------------------------------------------------------
@@ -3112,6 +3849,12 @@
     wait_idle(3000);
     set_ctrl(2'b01);
     random_traffic(300, 80, 10);
+    wait_idle(10000);
+
+    // Each capture register first after its own core reset
+    /*verilator unroll_disable*/
+    for (int i = 0; i < 3; i++) capture_core_reset(i);
+    random_traffic(200, 80, 10);
   endtask
 
   // ---------------------------------------------------------------------------
@@ -3185,14 +3928,137 @@
     if (abandons == 0) fail("no APB access was under way at an APB reset");
     wait_idle(10000);
     apb_read_check(REG_FLUSH, 32'h0, 32'h1);
+
+    // Each capture register first after its own APB reset
+    /*verilator unroll_disable*/
+    for (int i = 0; i < 3; i++) capture_apb_reset(i);
   endtask
 
   // ---------------------------------------------------------------------------
   // registers: the register map
 
+  // Fault capture registers: fields, lanes, clears and access rules
+  task automatic test_capture_registers();
+    logic [11:0] inside_registers [3] = '{12'h031, 12'h036, 12'h03B};
+    logic [31:0] data;
+    logic [31:0] value;
+    logic [31:0] held_values [3];
+    capture_t first;
+    capture_t second;
+    int lane;
+    int together_groups;
+    bit together;
+
+    setup_capture_lines();
+
+    // Oldest faulting lane of a group, in enforce and record modes
+    note("capture of the oldest faulting check of a group");
+    together_groups = 0;
+    /*verilator unroll_disable*/
+    for (int mode = 0; mode < 2; mode++) begin
+      set_ctrl(mode == 0 ? 2'b01 : 2'b11);
+      /*verilator unroll_disable*/
+      for (int faults = 1; faults < 8; faults++) begin
+        clear_capture();
+        capture_log.delete();
+        capture_group(3'(faults), together);
+        if (together) together_groups++;
+        lane = faults[0] ? 0 : faults[1] ? 1 : 2;
+        apb_read_check(REG_FAULTS, 32'($countones(faults)));
+        if (capture_log.size() != $countones(faults) || capture_log[0].check[23:22] != 2'(lane)) begin
+          fail($sformatf("bench saw %0d faults for lanes %03b", capture_log.size(), faults));
+        end else begin
+          expect_capture(captured(capture_log[0], 1'b1, $countones(faults) > 1),
+                         $sformatf("faults on lanes %03b with CTRL %0d", faults, mode == 0 ? 1 : 3));
+        end
+      end
+    end
+    note($sformatf("%0d of 14 capture groups completed in one cycle", together_groups));
+    if (together_groups != 14) fail("a capture group did not complete in one cycle");
+
+    // Nothing is captured or counted with the block disabled
+    note("no capture with the block disabled");
+    set_ctrl(2'b00);
+    clear_capture();
+    /*verilator unroll_disable*/
+    for (int i = 0; i < 3; i++) apb_read(capture_registers[i], held_values[i]);
+    capture_group(3'b111, together);
+    apb_read_check(REG_FAULTS, 32'h0);
+    /*verilator unroll_disable*/
+    for (int i = 0; i < 3; i++) apb_read_check(capture_registers[i], held_values[i]);
+    set_ctrl(2'b01);
+
+    // Valid and overflow cleared one at a time
+    note("valid and overflow cleared alone");
+    clear_capture();
+    capture_log.delete();
+    capture_group(3'b011, together);
+    first = capture_log[0];
+    apb_write(REG_FAULT_CHECK, 32'h8000_0000);
+    expect_capture(captured(first, 1'b0, 1'b1), "valid cleared alone");
+    capture_log.delete();
+    capture_group(3'b100, together);
+    second = capture_log[0];
+    expect_capture(captured(second, 1'b1, 1'b1), "capture after valid was cleared alone");
+    apb_write(REG_FAULT_CHECK, 32'h4000_0000);
+    expect_capture(captured(second, 1'b1, 1'b0), "overflow cleared alone");
+    capture_group(3'b010, together);
+    expect_capture(captured(second, 1'b1, 1'b1), "overflow set again under a held capture");
+
+    // Writes that complete with or without pslverr and change nothing
+    note("capture writes that change nothing");
+    apb_write(REG_FAULT_CHECK, 32'hC000_0000, 4'hF, 3'b000, 1'b1);
+    apb_write(REG_FAULT_CHECK, 32'hFFFF_FFFF, 4'hF, 3'b110, 1'b1);
+    apb_write(REG_FAULT_CHECK, 32'hC000_0000, 4'b0111);
+    apb_write(REG_FAULT_CHECK, 32'hFFFF_FFFF, 4'b0000);
+    apb_write(REG_FAULT_CHECK, 32'h3FFF_FFFF, 4'hF);
+    apb_write(REG_FAULT_TAGS, 32'hFFFF_FFFF, 4'hF, 3'b001, 1'b1);
+    apb_write(REG_FAULT_TAGS, 32'h0000_0000, 4'hF, 3'b000, 1'b1);
+    apb_write(REG_FAULT_WORD, 32'hFFFF_FFFF, 4'hF, 3'b001, 1'b1);
+    apb_write(REG_FAULT_WORD, 32'h0000_0000, 4'hF, 3'b000, 1'b1);
+    foreach (inside_registers[i]) begin
+      apb_read(inside_registers[i], data, 3'b001, 1'b1);
+      if (data != 32'h0) fail($sformatf("address %03h reads %08h", inside_registers[i], data));
+      apb_write(inside_registers[i], 32'hFFFF_FFFF, 4'hF, 3'b001, 1'b1);
+    end
+    expect_capture(captured(second, 1'b1, 1'b1), "after writes that change nothing");
+    apb_read_check(REG_CTRL, 32'h1, 32'h3);
+
+    // Reads at any privilege, and a clear with every pprot bit set
+    apb_read_check(REG_FAULT_CHECK, captured(second, 1'b1, 1'b1).check, 32'hFFFF_FFFF, 3'b000);
+    apb_read_check(REG_FAULT_TAGS, second.tags, 32'hFFFF_FFFF, 3'b010);
+    apb_read_check(REG_FAULT_WORD, second.word, 32'hFFFF_FFFF, 3'b100);
+    apb_write(REG_FAULT_CHECK, 32'h4000_0000, 4'b1000, 3'b111);
+    expect_capture(captured(second, 1'b1, 1'b0), "overflow cleared by a write with strobe 3 alone");
+
+    // Software reads FAULT_CHECK, then the other two while a fault arrives,
+    // then writes back the value read: the overflow must survive
+    note("fault between the read of FAULT_CHECK and its write-back");
+    clear_capture();
+    capture_log.delete();
+    capture_group(3'b001, together);
+    first = capture_log[0];
+    apb_read(REG_FAULT_CHECK, value);
+    fork
+      begin
+        apb_read(REG_FAULT_TAGS, data);
+        apb_read(REG_FAULT_WORD, data);
+      end
+      capture_group(3'b010, together);
+    join
+    wait_idle(2000);
+    apb_write(REG_FAULT_CHECK, value);
+    expect_capture(captured(first, 1'b0, 1'b1), "write-back of the value read after a fault in between");
+
+    note("clear against a faulting completion in the same cycle");
+    capture_clear_sweep();
+    clear_capture();
+  endtask
+
+
   task automatic test_registers();
     logic [11:0] counters [6] = '{REG_CHECKS, REG_HITS, REG_MISSES, REG_FAULTS, REG_REPLAYS, REG_STALLS};
-    logic [11:0] unmapped [6] = '{12'h028, 12'h02C, 12'h040, 12'h100, 12'h7FC, 12'hFFC};
+    logic [11:0] unmapped [7] = '{12'h028, 12'h02C, 12'h03C, 12'h040, 12'h100, 12'h7FC, 12'hFFC};
     logic [11:0] unaligned [4] = '{12'h001, 12'h002, 12'h003, 12'h011};
     logic [31:0] data;
     logic [52:0] key;
@@ -3367,18 +4233,27 @@
     apb_read_check(REG_FLUSH, 32'h0, 32'h1);
     apb_write(REG_FLUSH, 32'h1, 4'b1110);
     apb_read_check(REG_FLUSH, 32'h0, 32'h1);
+
+    test_capture_registers();
   endtask
 
   // ---------------------------------------------------------------------------
   // cases: directed records written by the reference model
 
   task automatic finish_segment(input int segment);
+    logic [31:0] faults;
+    logic [31:0] check;
     wait_idle(20000);
     if (case_q.size() != 0)
       fail($sformatf("segment %0d: %0d EXPECT records have no check, the first on lane %0d id %0d", segment,
                      case_q.size(), case_q[0].lane, case_q[0].id));
     case_q.delete();
     apb_read_check(REG_STATUS, 32'h0, 32'h000C);
+
+    // Compare the segment's capture with its FAULTS count, then clear both
+    apb_read(REG_FAULTS, faults);
+    check_capture_against(faults, check);
+    clear_capture();
   endtask
 
   task automatic test_cases();
