Fault capture registers: RTL change of release 1.2
diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -8,6 +8,7 @@
     "rtl/tcu_sram_256x128.sv",
     "rtl/tcu_rule_cache.sv",
     "rtl/tcu_policy_link.sv",
+    "rtl/tcu_fault_capture.sv",
     "rtl/tcu_regs.sv",
     "rtl/tcu_apb_regs.sv",
     "rtl/tcu_issue.sv",
diff -ruN a/rtl/tcu.sv b/rtl/tcu.sv
--- a/rtl/tcu.sv
+++ b/rtl/tcu.sv
@@ -584,7 +584,15 @@
     .count_faults     (count_faults),
     .count_replays    (count_replays),
     .count_miss       (count_miss),
-    .count_stall      (count_stall)
+    .count_stall      (count_stall),
+    .normal           (normal),
+    .p5_valid         (p5_valid),
+    .p5_from_queue    (p5_from_queue),
+    .p5_rank          (p5_rank),
+    .p5_check         (p5_check),
+    .p5_memory_tag    (p5_memory_tag),
+    .result_hit       (result_hit),
+    .result_fault     (result_fault)
   );
 
   // Registers, APB side
diff -ruN a/rtl/tcu_fault_capture.sv b/rtl/tcu_fault_capture.sv
--- a/rtl/tcu_fault_capture.sv
+++ b/rtl/tcu_fault_capture.sv
@@ -0,0 +1,224 @@
+// Fault capture registers
+
+module tcu_fault_capture (
+  input  logic          clk,
+  input  logic          reset,
+  input  logic          scan_en,
+  input  logic          request_synced,
+  input  logic          request_low_seen,
+  input  logic          acknowledge,
+  input  logic          core_ready,
+  input  logic [11:0]   address,
+  input  logic          write,
+  input  logic [1:0]    write_data,
+  input  logic          strobe,
+  input  logic          privileged,
+  input  logic          enable,
+  input  logic          normal,
+  input  logic [2:0]    p5_valid,
+  input  logic [2:0]    p5_from_queue,
+  input  logic [5:0]    p5_rank,
+  input  logic [170:0]  p5_check,
+  input  logic [47:0]   p5_memory_tag,
+  input  logic [2:0]    result_hit,
+  input  logic [2:0]    result_fault,
+  output logic [31:0]   read_value,
+  output logic          keep_error
+);
+
+  localparam int CHECK_BITS = 57;
+  localparam logic [11:0] TAGS_ADDRESS = 12'h030;
+  localparam logic [11:0] CHECK_ADDRESS = 12'h034;
+  localparam logic [11:0] WORD_ADDRESS = 12'h038;
+
+  // Unpack stage 5
+  logic [11:0]          word [3];
+  logic [4:0]           opclass [3];
+  logic [15:0]          pointer_tag [3];
+  logic [15:0]          value_tag [3];
+  logic [5:0]           id [3];
+  logic [1:0]           rank [3];
+  logic [15:0]          memory_tag [3];
+
+  always_comb begin
+    for (int s = 0; s < 3; s++) begin
+      word[s] = p5_check[CHECK_BITS*s +: 12];
+      opclass[s] = p5_check[CHECK_BITS*s+12 +: 5];
+      pointer_tag[s] = p5_check[CHECK_BITS*s+17 +: 16];
+      value_tag[s] = p5_check[CHECK_BITS*s+33 +: 16];
+      id[s] = p5_check[CHECK_BITS*s+49 +: 6];
+      rank[s] = p5_rank[2*s +: 2];
+      memory_tag[s] = p5_memory_tag[16*s +: 16];
+    end
+  end
+
+  // Order the slots, by lane for lane groups and by rank for replayed groups
+  logic [2:0]           not_younger [3];
+  logic [2:0]           older [3];
+
+  always_comb begin
+    for (int s = 0; s < 3; s++) begin
+      for (int m = 0; m < 3; m++) begin
+        if (p5_from_queue[s]) begin
+          not_younger[s][m] = rank[m] <= rank[s];
+          older[s][m] = rank[m] < rank[s];
+        end else begin
+          not_younger[s][m] = m <= s;
+          older[s][m] = m < s;
+        end
+      end
+    end
+  end
+
+  // Find the faulting completions
+  logic [2:0]           miss;
+  logic [2:0]           behind_miss;
+  logic [2:0]           complete;
+  logic [2:0]           fault;
+  logic [2:0]           first_fault;
+  logic                 any_fault;
+  logic                 several_faults;
+
+  assign miss = p5_valid & {3{enable}} & ~result_hit;
+
+  always_comb begin
+    for (int s = 0; s < 3; s++) begin
+      behind_miss[s] = |(miss & not_younger[s]);
+      complete[s] = p5_valid[s] & ~behind_miss[s] & (p5_from_queue[s] | normal);
+    end
+  end
+
+  assign fault = complete & {3{enable}} & result_fault;
+
+  always_comb begin
+    for (int s = 0; s < 3; s++) begin
+      first_fault[s] = fault[s] & ~(|(fault & older[s]));
+    end
+  end
+
+  assign any_fault = |fault;
+  assign several_faults = (fault[0] & fault[1]) | (fault[0] & fault[2]) | (fault[1] & fault[2]);
+
+  // Select the fields of the oldest fault
+  logic [11:0]          new_word;
+  logic [4:0]           new_opclass;
+  logic [15:0]          new_pointer_tag;
+  logic [15:0]          new_value_tag;
+  logic [15:0]          new_memory_tag;
+  logic [5:0]           new_id;
+  logic [1:0]           new_lane;
+
+  always_comb begin
+    new_word = '0;
+    new_opclass = '0;
+    new_pointer_tag = '0;
+    new_value_tag = '0;
+    new_memory_tag = '0;
+    new_id = '0;
+    new_lane = '0;
+    for (int s = 0; s < 3; s++) begin
+      if (first_fault[s]) begin
+        new_word = word[s];
+        new_opclass = opclass[s];
+        new_pointer_tag = pointer_tag[s];
+        new_value_tag = value_tag[s];
+        new_memory_tag = memory_tag[s];
+        new_id = id[s];
+        new_lane = 2'(s);
+      end
+    end
+  end
+
+  // Decode the register access
+  logic                 serve;
+  logic                 select_tags;
+  logic                 select_check;
+  logic                 select_word;
+  logic                 clear_write;
+  logic                 clear_valid;
+  logic                 clear_overflow;
+
+  assign serve = request_synced & request_low_seen & ~acknowledge & core_ready;
+  assign select_tags = address == TAGS_ADDRESS;
+  assign select_check = address == CHECK_ADDRESS;
+  assign select_word = address == WORD_ADDRESS;
+  assign clear_write = serve & write & privileged & select_check & strobe;
+  assign clear_valid = clear_write & write_data[1];
+  assign clear_overflow = clear_write & write_data[0];
+
+  // Apply the clears, then the faults of the cycle
+  logic                 valid;
+  logic                 overflow;
+  logic                 valid_kept;
+  logic                 capture;
+
+  assign valid_kept = valid & ~clear_valid;
+  assign capture = any_fault & ~valid_kept;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      valid <= 1'b0;
+      overflow <= 1'b0;
+    end else begin
+      valid <= valid_kept | any_fault;
+      overflow <= (overflow & ~clear_overflow) | (valid_kept & any_fault) | several_faults;
+    end
+  end
+
+  // Hold the captured fields on their own gated clock
+  logic                 capture_clk;
+  logic [11:0]          captured_word;
+  logic [4:0]           captured_opclass;
+  logic [15:0]          captured_pointer_tag;
+  logic [15:0]          captured_value_tag;
+  logic [15:0]          captured_memory_tag;
+  logic [5:0]           captured_id;
+  logic [1:0]           captured_lane;
+
+  tcu_clock_gate u_capture_gate (
+    .clk(clk),
+    .enable(capture | reset),
+    .test_enable(scan_en),
+    .gated_clk(capture_clk)
+  );
+
+  always_ff @(posedge capture_clk) begin
+    if (reset) begin
+      captured_word <= '0;
+      captured_opclass <= '0;
+      captured_pointer_tag <= '0;
+      captured_value_tag <= '0;
+      captured_memory_tag <= '0;
+      captured_id <= '0;
+      captured_lane <= '0;
+    end else begin
+      captured_word <= new_word;
+      captured_opclass <= new_opclass;
+      captured_pointer_tag <= new_pointer_tag;
+      captured_value_tag <= new_value_tag;
+      captured_memory_tag <= new_memory_tag;
+      captured_id <= new_id;
+      captured_lane <= new_lane;
+    end
+  end
+
+  // Select the read value
+  // Force zero in reset, because the value is ORed into the input of the response
+  // register, which reset must still clear in the patched netlist.
+  always_comb begin
+    read_value = '0;
+    if (!reset) begin
+      if (select_tags) begin
+        read_value = {captured_memory_tag, captured_pointer_tag};
+      end else if (select_check) begin
+        read_value = {valid, overflow, captured_id, captured_lane, 1'b0, captured_opclass, captured_value_tag};
+      end else if (select_word) begin
+        read_value = {20'd0, captured_word};
+      end
+    end
+  end
+
+  // Allow reads of all three and privileged writes of FAULT_CHECK
+  assign keep_error = ~((select_tags | select_check | select_word) & (~write | (privileged & select_check)));
+
+endmodule
diff -ruN a/rtl/tcu_regs.sv b/rtl/tcu_regs.sv
--- a/rtl/tcu_regs.sv
+++ b/rtl/tcu_regs.sv
@@ -33,7 +33,15 @@
   input  logic [1:0]  count_faults,
   input  logic [1:0]  count_replays,
   input  logic        count_miss,
-  input  logic        count_stall
+  input  logic        count_stall,
+  input  logic        normal,
+  input  logic [2:0]  p5_valid,
+  input  logic [2:0]  p5_from_queue,
+  input  logic [5:0]  p5_rank,
+  input  logic [170:0] p5_check,
+  input  logic [47:0] p5_memory_tag,
+  input  logic [2:0]  result_hit,
+  input  logic [2:0]  result_fault
 );
 
   localparam logic [11:0] CTRL_ADDRESS = 12'h000;
@@ -68,6 +76,8 @@
   logic [31:0] counter [COUNTERS];
   logic [31:0] increment [COUNTERS];
   logic [31:0] counter_next [COUNTERS];
+  logic [31:0] capture_read_value;
+  logic        capture_keep_error;
 
   // Synchronize the request level
   tcu_sync u_request_sync (
@@ -128,6 +138,33 @@
     endcase
   end
 
+  // Capture the first faulting check
+  tcu_fault_capture u_fault_capture (
+    .clk              (clk),
+    .reset            (reset),
+    .scan_en          (scan_en),
+    .request_synced   (request_synced),
+    .request_low_seen (request_low_seen),
+    .acknowledge      (acknowledge),
+    .core_ready       (core_ready),
+    .address          (address),
+    .write            (write),
+    .write_data       (write_data[31:30]),
+    .strobe           (strobe[3]),
+    .privileged       (protection[0]),
+    .enable           (enable),
+    .normal           (normal),
+    .p5_valid         (p5_valid),
+    .p5_from_queue    (p5_from_queue),
+    .p5_rank          (p5_rank),
+    .p5_check         (p5_check),
+    .p5_memory_tag    (p5_memory_tag),
+    .result_hit       (result_hit),
+    .result_fault     (result_fault),
+    .read_value       (capture_read_value),
+    .keep_error       (capture_keep_error)
+  );
+
   // Complete the handshake
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -155,8 +192,8 @@
   );
 
   always_ff @(posedge response_clk) begin
-    read_data <= read_value;
-    error <= access_error;
+    read_data <= read_value | capture_read_value;
+    error <= access_error & capture_keep_error;
   end
 
   // Control register
