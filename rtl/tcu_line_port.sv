// Line-tag fill and evict port

module tcu_line_port (
  input  logic          clk,
  input  logic          reset,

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

  input  logic          clear_busy,

  input  logic [5:0]    buffer_valid,
  input  logic [53:0]   buffer_line,
  input  logic [1:0]    buffer_kept,
  input  logic [1:0]    buffer_pushed,
  input  logic [11:0]   pipeline_valid,
  input  logic [107:0]  pipeline_line,
  input  logic          fill_line_queued,
  input  logic          evict_line_queued,
  input  logic          fill_line_visible,
  input  logic          evict_line_armed,

  output logic          fill_go,
  output logic [8:0]    fill_line,
  output logic [127:0]  fill_tags,
  output logic          evict_go,
  output logic [8:0]    evict_line,
  input  logic [127:0]  evict_tags,
  output logic [3:0]    line_claim,

  output logic          hold_fill_valid,
  output logic [8:0]    hold_fill_line,
  output logic          hold_evict_valid,
  output logic [8:0]    hold_evict_line
);

  logic                 fill_valid_q;
  logic [8:0]           fill_line_q;
  logic [127:0]         fill_tags_q;
  logic [1:0]           fill_older_q;
  logic                 fill_go_q;
  logic                 fill_ready_q;

  logic                 evict_valid_q;
  logic [8:0]           evict_line_q;
  logic [1:0]           evict_older_q;
  logic                 evict_go_q;
  logic                 evict_ready_q;
  logic                 evict_first_q;
  logic                 evict_read_q;

  logic                 reply_valid_q;
  logic [127:0]         reply_tags_q;

  // Accept operations
  logic                 fill_accept;
  logic                 evict_accept;
  logic                 fill_valid_next;
  logic                 evict_valid_next;

  assign fill_accept = line_fill_valid & fill_ready_q;
  assign evict_accept = line_evict_valid & evict_ready_q;
  assign fill_valid_next = (fill_valid_q & ~fill_go_q) | fill_accept;
  assign evict_valid_next = (evict_valid_q & ~evict_go_q) | evict_accept;

  // Mark the input buffer slots that hold checks older than a new operation
  // An evict that arrives with the fill replacing its line goes before the checks of
  // that cycle, because those checks are held behind the fill.
  logic                 replacing;

  assign replacing = fill_accept & (line_fill_index == line_evict_index);

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_valid_q <= 1'b0;
      evict_valid_q <= 1'b0;
      fill_older_q <= 2'b00;
      evict_older_q <= 2'b00;
      evict_first_q <= 1'b0;
      fill_ready_q <= 1'b0;
      evict_ready_q <= 1'b0;
    end else begin
      fill_valid_q <= fill_valid_next;
      evict_valid_q <= evict_valid_next;
      fill_ready_q <= ~fill_valid_next & ~clear_busy;
      evict_ready_q <= ~evict_valid_next & ~clear_busy;
      if (fill_accept) begin
        fill_older_q <= buffer_kept;
      end else begin
        fill_older_q <= fill_older_q & buffer_kept;
      end
      if (evict_accept && replacing) begin
        evict_older_q <= buffer_kept;
      end else if (evict_accept) begin
        evict_older_q <= buffer_kept | buffer_pushed;
      end else begin
        evict_older_q <= evict_older_q & buffer_kept;
      end
      if (fill_accept) begin
        evict_first_q <= 1'b1;
      end else if (evict_accept) begin
        evict_first_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_accept) begin
      fill_line_q <= line_fill_index;
      fill_tags_q <= line_fill_tags;
    end
    if (evict_accept) begin
      evict_line_q <= line_evict_index;
    end
  end

  // Look for older checks of each line
  logic                 fill_buffered;
  logic                 evict_buffered;
  logic                 fill_in_pipeline;
  logic                 evict_in_pipeline;

  always_comb begin
    fill_buffered = 1'b0;
    evict_buffered = 1'b0;
    for (int e = 0; e < 2; e++) begin
      for (int l = 0; l < 3; l++) begin
        if (fill_older_q[e] && buffer_valid[3*e + l] && (buffer_line[9*(3*e + l) +: 9] == fill_line_q)) begin
          fill_buffered = 1'b1;
        end
        if (evict_older_q[e] && buffer_valid[3*e + l] && (buffer_line[9*(3*e + l) +: 9] == evict_line_q)) begin
          evict_buffered = 1'b1;
        end
      end
    end
    fill_in_pipeline = 1'b0;
    evict_in_pipeline = 1'b0;
    for (int k = 0; k < 12; k++) begin
      if (pipeline_valid[k] && (pipeline_line[9*k +: 9] == fill_line_q)) begin
        fill_in_pipeline = 1'b1;
      end
      if (pipeline_valid[k] && (pipeline_line[9*k +: 9] == evict_line_q)) begin
        evict_in_pipeline = 1'b1;
      end
    end
  end

  // Decide which operations are carried out in the next cycle
  // When a fill and an evict need the same pair of banks, the evict goes first.
  logic                 same_line;
  logic                 fill_waiting;
  logic                 evict_waiting;
  logic                 fill_eligible;
  logic                 evict_eligible;

  assign same_line = fill_line_q == evict_line_q;
  assign fill_waiting = fill_valid_q & ~fill_go_q;
  assign evict_waiting = evict_valid_q & ~evict_go_q;

  assign fill_eligible = fill_waiting & ~fill_buffered & ~fill_in_pipeline & ~fill_line_queued & ~fill_line_visible
                       & ~(evict_waiting & evict_first_q & same_line);
  assign evict_eligible = evict_waiting & ~evict_buffered & ~evict_in_pipeline & ~evict_line_queued & ~evict_line_armed
                        & ~(fill_waiting & ~evict_first_q & same_line)
                        & ~reply_valid_q & ~evict_read_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_go_q <= 1'b0;
      evict_go_q <= 1'b0;
      evict_read_q <= 1'b0;
    end else begin
      fill_go_q <= fill_eligible & ~(evict_eligible & (fill_line_q[0] == evict_line_q[0]));
      evict_go_q <= evict_eligible;
      evict_read_q <= evict_go_q;
    end
  end

  assign fill_go = fill_go_q;
  assign fill_line = fill_line_q;
  assign fill_tags = fill_tags_q;
  assign evict_go = evict_go_q;
  assign evict_line = evict_line_q;
  assign line_claim = ({4{fill_go_q}} & (fill_line_q[0] ? 4'b1100 : 4'b0011))
                    | ({4{evict_go_q}} & (evict_line_q[0] ? 4'b1100 : 4'b0011));

  // Hold later checks of a line until its operation is carried out
  assign hold_fill_valid = fill_accept | fill_waiting;
  assign hold_fill_line = fill_accept ? line_fill_index : fill_line_q;
  assign hold_evict_valid = evict_waiting;
  assign hold_evict_line = evict_line_q;

  // Hold the evicted tags until taken
  always_ff @(posedge clk) begin
    if (reset) begin
      reply_valid_q <= 1'b0;
    end else if (evict_read_q) begin
      reply_valid_q <= 1'b1;
    end else if (line_evict_tags_ready) begin
      reply_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (evict_read_q) begin
      reply_tags_q <= evict_tags;
    end
  end

  assign line_fill_ready = fill_ready_q;
  assign line_evict_ready = evict_ready_q;
  assign line_evict_tags_valid = reply_valid_q;
  assign line_evict_tags = reply_tags_q;

endmodule
