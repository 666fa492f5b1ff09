// Tag check unit

module tcu #(
  parameter int REPLAY_DEPTH = 37,
  parameter int STORE_BUFFER_DEPTH = 8
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          pclk,
  input  logic          presetn,

  input  logic          req0_valid,
  output logic          req0_ready,
  input  logic [11:0]   req0_word,
  input  logic [4:0]    req0_opclass,
  input  logic [15:0]   req0_ptr_tag,
  input  logic [15:0]   req0_val_tag,
  input  logic [5:0]    req0_id,
  input  logic          req1_valid,
  output logic          req1_ready,
  input  logic [11:0]   req1_word,
  input  logic [4:0]    req1_opclass,
  input  logic [15:0]   req1_ptr_tag,
  input  logic [15:0]   req1_val_tag,
  input  logic [5:0]    req1_id,
  input  logic          req2_valid,
  output logic          req2_ready,
  input  logic [11:0]   req2_word,
  input  logic [4:0]    req2_opclass,
  input  logic [15:0]   req2_ptr_tag,
  input  logic [15:0]   req2_val_tag,
  input  logic [5:0]    req2_id,

  output logic          rsp0_valid,
  output logic [15:0]   rsp0_tag,
  output logic          rsp0_fault,
  output logic [5:0]    rsp0_id,
  output logic          rsp1_valid,
  output logic [15:0]   rsp1_tag,
  output logic          rsp1_fault,
  output logic [5:0]    rsp1_id,
  output logic          rsp2_valid,
  output logic [15:0]   rsp2_tag,
  output logic          rsp2_fault,
  output logic [5:0]    rsp2_id,

  input  logic          line_fill_valid,
  output logic          line_fill_ready,
  input  logic [8:0]    line_fill_index,
  input  logic [127:0]  line_fill_tags,
  input  logic          line_evict_valid,
  output logic          line_evict_ready,
  input  logic [8:0]    line_evict_index,
  output logic          line_evict_tags_valid,
  input  logic          line_evict_tags_ready,
  output logic [127:0]  line_evict_tags,

  output logic          pol_miss_valid,
  output logic [63:0]   pol_miss_data,
  input  logic          pol_miss_credit,
  input  logic          pol_fill_valid,
  input  logic [71:0]   pol_fill_data,
  output logic          pol_fill_credit,

  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  input  logic [3:0]    apb_pstrb,
  input  logic [2:0]    apb_pprot,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,

  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out,
  input  logic          scan_apb_in,
  output logic          scan_apb_out
);

  // Synchronize the resets and distribute them through registers
  logic                 core_reset_n_sync;
  logic                 apb_reset_n_sync;
  logic                 core_reset_q;
  logic                 apb_reset_q;
  logic                 issue_reset_q;
  logic                 store_buffer_reset_q;
  logic                 rule_cache_reset_q;
  logic                 resolve_reset_q;
  logic                 replay_queue_reset_q;
  logic                 policy_link_reset_q;
  logic                 line_port_reset_q;
  logic                 regs_reset_q;
  logic                 apb_regs_reset_q;

  tcu_sync u_reset_sync_core (
    .clk (clk),
    .d   (rst_n),
    .q   (core_reset_n_sync)
  );

  tcu_sync u_reset_sync_apb (
    .clk (pclk),
    .d   (presetn),
    .q   (apb_reset_n_sync)
  );

  always_ff @(posedge clk) begin
    core_reset_q <= ~core_reset_n_sync;
    issue_reset_q <= core_reset_q;
    store_buffer_reset_q <= core_reset_q;
    rule_cache_reset_q <= core_reset_q;
    resolve_reset_q <= core_reset_q;
    replay_queue_reset_q <= core_reset_q;
    policy_link_reset_q <= core_reset_q;
    line_port_reset_q <= core_reset_q;
    regs_reset_q <= core_reset_q;
  end

  always_ff @(posedge pclk) begin
    apb_reset_q <= ~apb_reset_n_sync;
    apb_regs_reset_q <= apb_reset_q;
  end

  // Scan chains are stitched at placement
  assign scan_out = 8'd0;
  assign scan_apb_out = 1'b0;

  // Interconnect
  logic                 req_ready;
  logic                 lanes_enabled;
  logic                 replay_enabled;
  logic                 normal;
  logic                 stop_issue;
  logic                 clear_busy;
  logic                 flush_busy;
  logic                 flush_request;
  logic                 flush_write;
  logic [3:0]           rule_claim;
  logic [3:0]           line_claim;
  logic                 urgent_valid;
  logic [1:0]           urgent_bank;
  logic [1:0]           store_room;
  logic                 hold_fill_valid;
  logic [8:0]           hold_fill_line;
  logic                 hold_evict_valid;
  logic [8:0]           hold_evict_line;
  logic [2:0]           staging_valid;
  logic [170:0]         staging_check;
  logic [5:0]           staging_lane;
  logic [1:0]           staging_taken;
  logic [2:0]           staging_hazard;
  logic [2:0]           store_stage_valid;
  logic [35:0]          store_stage_word;
  logic                 issuing_store;
  logic [11:0]          issuing_word;
  logic                 rewind;
  logic                 enter_wait;
  logic [1:0]           completed;
  logic [1:0]           replay_completed;
  logic [2:0]           queue_write;
  logic [2:0]           bank_read;
  logic [5:0]           bank_select;
  logic [23:0]          bank_row;
  logic [5:0]           bank_slot;
  logic [2:0]           p2_valid;
  logic [35:0]          p2_word;
  logic [2:0]           p3_valid;
  logic [170:0]         p3_check;
  logic [2:0]           stores_in_flight;
  logic [2:0]           p5_valid;
  logic [170:0]         p5_check;
  logic [2:0]           p5_from_queue;
  logic [5:0]           p5_rank;
  logic                 lanes_in_flight;
  logic [11:0]          pipeline_valid;
  logic [107:0]         pipeline_line;
  logic [5:0]           buffer_valid;
  logic [53:0]          buffer_line;
  logic [1:0]           buffer_kept;
  logic [1:0]           buffer_pushed;
  logic                 fill_go;
  logic [8:0]           fill_line;
  logic [127:0]         fill_tags;
  logic                 evict_go;
  logic [8:0]           evict_line;
  logic [127:0]         evict_tags;
  logic [3:0]           drain_valid;
  logic [31:0]          drain_row;
  logic [255:0]         drain_data;
  logic [3:0]           drain_grant;
  logic [47:0]          slot_tag;
  logic [63:0]          store_row;
  logic [2:0]           forward_valid;
  logic [47:0]          forward_tag;
  logic                 store_write;
  logic [11:0]          store_word;
  logic [15:0]          store_tag;
  logic                 fill_line_visible;
  logic                 evict_line_armed;
  logic                 fill_line_queued;
  logic                 evict_line_queued;
  logic [2:0]           lookup_valid;
  logic [5:0]           lookup_bank;
  logic [23:0]          lookup_row;
  logic [128:0]         lookup_key;
  logic [2:0]           result_hit;
  logic [47:0]          result_tag;
  logic [2:0]           result_fault;
  logic [47:0]          p5_memory_tag;
  logic                 enable;
  logic                 fault_mode;
  logic                 miss_send;
  logic [63:0]          miss_message;
  logic                 miss_outstanding;
  logic                 miss_answered;
  logic                 rule_fill_valid;
  logic [71:0]          rule_fill_data;
  logic [1:0]           rule_fill_count;
  logic                 rule_fill_taken;
  logic                 installed_valid;
  logic [52:0]          installed_key;
  logic [5:0]           queue_count;
  logic                 queue_not_empty;
  logic [1:0]           count_checks;
  logic [1:0]           count_hits;
  logic [1:0]           count_faults;
  logic [1:0]           count_replays;
  logic                 count_miss;
  logic                 count_stall;
  logic                 regs_request;
  logic [11:0]          regs_address;
  logic                 regs_write;
  logic [31:0]          regs_write_data;
  logic [3:0]           regs_strobe;
  logic [2:0]           regs_protection;
  logic                 regs_acknowledge;
  logic [31:0]          regs_read_data;
  logic                 regs_error;
  logic                 core_ready;

  assign req0_ready = req_ready;
  assign req1_ready = req_ready;
  assign req2_ready = req_ready;

  // Lane input and issue
  tcu_issue #(
    .REPLAY_DEPTH (REPLAY_DEPTH)
  ) u_issue (
    .clk               (clk),
    .reset             (issue_reset_q),
    .req0_valid        (req0_valid),
    .req0_word         (req0_word),
    .req0_opclass      (req0_opclass),
    .req0_ptr_tag      (req0_ptr_tag),
    .req0_val_tag      (req0_val_tag),
    .req0_id           (req0_id),
    .req1_valid        (req1_valid),
    .req1_word         (req1_word),
    .req1_opclass      (req1_opclass),
    .req1_ptr_tag      (req1_ptr_tag),
    .req1_val_tag      (req1_val_tag),
    .req1_id           (req1_id),
    .req2_valid        (req2_valid),
    .req2_word         (req2_word),
    .req2_opclass      (req2_opclass),
    .req2_ptr_tag      (req2_ptr_tag),
    .req2_val_tag      (req2_val_tag),
    .req2_id           (req2_id),
    .req_ready         (req_ready),
    .lanes_enabled     (lanes_enabled),
    .replay_enabled    (replay_enabled),
    .stop_issue        (stop_issue),
    .clear_busy        (clear_busy),
    .rule_claim        (rule_claim),
    .line_claim        (line_claim),
    .urgent_valid      (urgent_valid),
    .urgent_bank       (urgent_bank),
    .store_room        (store_room),
    .hold_fill_valid   (hold_fill_valid),
    .hold_fill_line    (hold_fill_line),
    .hold_evict_valid  (hold_evict_valid),
    .hold_evict_line   (hold_evict_line),
    .fill_done         (fill_go),
    .evict_done        (evict_go),
    .staging_valid     (staging_valid),
    .staging_check     (staging_check),
    .staging_lane      (staging_lane),
    .staging_hazard    (staging_hazard),
    .staging_taken     (staging_taken),
    .store_stage_valid (store_stage_valid),
    .store_stage_word  (store_stage_word),
    .issuing_store     (issuing_store),
    .issuing_word      (issuing_word),
    .rewind            (rewind),
    .completed         (completed),
    .bank_read         (bank_read),
    .bank_select       (bank_select),
    .bank_row          (bank_row),
    .bank_slot         (bank_slot),
    .p2_valid          (p2_valid),
    .p2_word           (p2_word),
    .p3_valid          (p3_valid),
    .p3_check          (p3_check),
    .stores_in_flight  (stores_in_flight),
    .p5_valid          (p5_valid),
    .p5_check          (p5_check),
    .p5_from_queue     (p5_from_queue),
    .p5_rank           (p5_rank),
    .lanes_in_flight   (lanes_in_flight),
    .pipeline_valid    (pipeline_valid),
    .pipeline_line     (pipeline_line),
    .buffer_valid      (buffer_valid),
    .buffer_line       (buffer_line),
    .buffer_kept       (buffer_kept),
    .buffer_pushed     (buffer_pushed),
    .count_stall       (count_stall),
    .count_replays     (count_replays)
  );

  // Memory-tag banks
  tcu_tag_banks u_tag_banks (
    .clk         (clk),
    .issue_read  (bank_read),
    .issue_bank  (bank_select),
    .issue_row   (bank_row),
    .issue_slot  (bank_slot),
    .fill_go     (fill_go),
    .fill_line   (fill_line),
    .fill_tags   (fill_tags),
    .evict_go    (evict_go),
    .evict_line  (evict_line),
    .drain_valid (drain_valid),
    .drain_row   (drain_row),
    .drain_data  (drain_data),
    .drain_grant (drain_grant),
    .p2_word     (p2_word),
    .p3_slot_tag (slot_tag),
    .store_row   (store_row),
    .evict_tags  (evict_tags)
  );

  // Pending-store buffer
  tcu_store_buffer #(
    .DEPTH (STORE_BUFFER_DEPTH)
  ) u_store_buffer (
    .clk               (clk),
    .reset             (store_buffer_reset_q),
    .scan_en           (scan_en),
    .p2_valid          (p2_valid),
    .p2_word           (p2_word),
    .store_row         (store_row),
    .stores_in_flight  (stores_in_flight),
    .write_valid       (store_write),
    .write_word        (store_word),
    .write_tag         (store_tag),
    .drain_valid       (drain_valid),
    .drain_row         (drain_row),
    .drain_data        (drain_data),
    .drain_grant       (drain_grant),
    .urgent_valid      (urgent_valid),
    .urgent_bank       (urgent_bank),
    .store_room        (store_room),
    .p3_forward_valid  (forward_valid),
    .p3_forward_tag    (forward_tag),
    .fill_line         (fill_line),
    .evict_line        (evict_line),
    .fill_line_visible (fill_line_visible),
    .evict_line_armed  (evict_line_armed)
  );

  // Rule index
  tcu_rule_index u_rule_index (
    .clk           (clk),
    .p3_valid      (p3_valid),
    .p3_check      (p3_check),
    .slot_tag      (slot_tag),
    .forward_valid (forward_valid),
    .forward_tag   (forward_tag),
    .lookup_valid  (lookup_valid),
    .lookup_bank   (lookup_bank),
    .lookup_row    (lookup_row),
    .lookup_key    (lookup_key),
    .p5_memory_tag (p5_memory_tag)
  );

  // Rule cache
  tcu_rule_cache u_rule_cache (
    .clk             (clk),
    .reset           (rule_cache_reset_q),
    .scan_en         (scan_en),
    .lookup_valid    (lookup_valid),
    .lookup_bank     (lookup_bank),
    .lookup_row      (lookup_row),
    .lookup_key      (lookup_key),
    .result_hit      (result_hit),
    .result_tag      (result_tag),
    .result_fault    (result_fault),
    .claim           (rule_claim),
    .stop_issue      (stop_issue),
    .clear_busy      (clear_busy),
    .flush_busy      (flush_busy),
    .flush_request   (flush_request),
    .flush_write     (flush_write),
    .fill_valid      (rule_fill_valid),
    .fill_data       (rule_fill_data),
    .fill_count      (rule_fill_count),
    .fill_taken      (rule_fill_taken),
    .installed_valid (installed_valid),
    .installed_key   (installed_key)
  );

  // Resolve
  tcu_resolve u_resolve (
    .clk              (clk),
    .reset            (resolve_reset_q),
    .p5_valid         (p5_valid),
    .p5_check         (p5_check),
    .p5_from_queue    (p5_from_queue),
    .p5_rank          (p5_rank),
    .p5_memory_tag    (p5_memory_tag),
    .result_hit       (result_hit),
    .result_tag       (result_tag),
    .result_fault     (result_fault),
    .enable           (enable),
    .fault_mode       (fault_mode),
    .miss_outstanding (miss_outstanding),
    .normal           (normal),
    .rsp0_valid       (rsp0_valid),
    .rsp0_tag         (rsp0_tag),
    .rsp0_fault       (rsp0_fault),
    .rsp0_id          (rsp0_id),
    .rsp1_valid       (rsp1_valid),
    .rsp1_tag         (rsp1_tag),
    .rsp1_fault       (rsp1_fault),
    .rsp1_id          (rsp1_id),
    .rsp2_valid       (rsp2_valid),
    .rsp2_tag         (rsp2_tag),
    .rsp2_fault       (rsp2_fault),
    .rsp2_id          (rsp2_id),
    .miss_send        (miss_send),
    .miss_message     (miss_message),
    .queue_write      (queue_write),
    .enter_wait       (enter_wait),
    .rewind           (rewind),
    .completed        (completed),
    .replay_completed (replay_completed),
    .store_write      (store_write),
    .store_word       (store_word),
    .store_tag        (store_tag),
    .count_checks     (count_checks),
    .count_hits       (count_hits),
    .count_faults     (count_faults),
    .count_miss       (count_miss)
  );

  // Replay queue
  tcu_replay_queue #(
    .DEPTH (REPLAY_DEPTH)
  ) u_replay_queue (
    .clk               (clk),
    .reset             (replay_queue_reset_q),
    .scan_en           (scan_en),
    .queue_write       (queue_write),
    .p5_check          (p5_check),
    .enter_wait        (enter_wait),
    .rewind            (rewind),
    .replay_completed  (replay_completed),
    .miss_answered     (miss_answered),
    .lanes_in_flight   (lanes_in_flight),
    .normal            (normal),
    .lanes_enabled     (lanes_enabled),
    .replay_enabled    (replay_enabled),
    .staging_valid     (staging_valid),
    .staging_check     (staging_check),
    .staging_lane      (staging_lane),
    .staging_hazard    (staging_hazard),
    .staging_taken     (staging_taken),
    .store_stage_valid (store_stage_valid),
    .store_stage_word  (store_stage_word),
    .issuing_store     (issuing_store),
    .issuing_word      (issuing_word),
    .queue_count       (queue_count),
    .queue_not_empty   (queue_not_empty),
    .fill_line         (fill_line),
    .evict_line        (evict_line),
    .fill_line_queued  (fill_line_queued),
    .evict_line_queued (evict_line_queued)
  );

  // Policy link
  tcu_policy_link u_policy_link (
    .clk              (clk),
    .reset            (policy_link_reset_q),
    .scan_en          (scan_en),
    .pol_miss_valid   (pol_miss_valid),
    .pol_miss_data    (pol_miss_data),
    .pol_miss_credit  (pol_miss_credit),
    .pol_fill_valid   (pol_fill_valid),
    .pol_fill_data    (pol_fill_data),
    .pol_fill_credit  (pol_fill_credit),
    .miss_send        (miss_send),
    .miss_message     (miss_message),
    .miss_outstanding (miss_outstanding),
    .miss_answered    (miss_answered),
    .fill_valid       (rule_fill_valid),
    .fill_data        (rule_fill_data),
    .fill_count       (rule_fill_count),
    .fill_taken       (rule_fill_taken),
    .installed_valid  (installed_valid),
    .installed_key    (installed_key),
    .clear_busy       (clear_busy)
  );

  // Line-tag port
  tcu_line_port u_line_port (
    .clk                   (clk),
    .reset                 (line_port_reset_q),
    .line_fill_valid       (line_fill_valid),
    .line_fill_ready       (line_fill_ready),
    .line_fill_index       (line_fill_index),
    .line_fill_tags        (line_fill_tags),
    .line_evict_valid      (line_evict_valid),
    .line_evict_ready      (line_evict_ready),
    .line_evict_index      (line_evict_index),
    .line_evict_tags_valid (line_evict_tags_valid),
    .line_evict_tags_ready (line_evict_tags_ready),
    .line_evict_tags       (line_evict_tags),
    .clear_busy            (clear_busy),
    .buffer_valid          (buffer_valid),
    .buffer_line           (buffer_line),
    .buffer_kept           (buffer_kept),
    .buffer_pushed         (buffer_pushed),
    .pipeline_valid        (pipeline_valid),
    .pipeline_line         (pipeline_line),
    .fill_line_queued      (fill_line_queued),
    .evict_line_queued     (evict_line_queued),
    .fill_line_visible     (fill_line_visible),
    .evict_line_armed      (evict_line_armed),
    .fill_go               (fill_go),
    .fill_line             (fill_line),
    .fill_tags             (fill_tags),
    .evict_go              (evict_go),
    .evict_line            (evict_line),
    .evict_tags            (evict_tags),
    .line_claim            (line_claim),
    .hold_fill_valid       (hold_fill_valid),
    .hold_fill_line        (hold_fill_line),
    .hold_evict_valid      (hold_evict_valid),
    .hold_evict_line       (hold_evict_line)
  );

  // Registers, core side
  tcu_regs #(
    .REPLAY_DEPTH       (REPLAY_DEPTH),
    .STORE_BUFFER_DEPTH (STORE_BUFFER_DEPTH)
  ) u_regs (
    .clk              (clk),
    .reset            (regs_reset_q),
    .scan_en          (scan_en),
    .request          (regs_request),
    .address          (regs_address),
    .write            (regs_write),
    .write_data       (regs_write_data),
    .strobe           (regs_strobe),
    .protection       (regs_protection),
    .acknowledge      (regs_acknowledge),
    .read_data        (regs_read_data),
    .error            (regs_error),
    .core_ready       (core_ready),
    .enable           (enable),
    .fault_mode       (fault_mode),
    .flush_request    (flush_request),
    .flush_write      (flush_write),
    .clear_busy       (clear_busy),
    .flush_busy       (flush_busy),
    .miss_outstanding (miss_outstanding),
    .queue_not_empty  (queue_not_empty),
    .queue_count      (queue_count),
    .count_checks     (count_checks),
    .count_hits       (count_hits),
    .count_faults     (count_faults),
    .count_replays    (count_replays),
    .count_miss       (count_miss),
    .count_stall      (count_stall)
  );

  // Registers, APB side
  tcu_apb_regs u_apb_regs (
    .pclk        (pclk),
    .reset       (apb_regs_reset_q),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .request     (regs_request),
    .address     (regs_address),
    .write       (regs_write),
    .write_data  (regs_write_data),
    .strobe      (regs_strobe),
    .protection  (regs_protection),
    .acknowledge (regs_acknowledge),
    .read_data   (regs_read_data),
    .error       (regs_error),
    .core_ready  (core_ready)
  );

endmodule
