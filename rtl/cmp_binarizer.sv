// Lane binarizer

module cmp_binarizer #(
  parameter int LANES      = 2,
  parameter int LANE_INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,

  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [4:0]  smp_code,
  input  logic [1:0]  smp_level,
  input  logic [1:0]  smp_a,
  input  logic [1:0]  smp_b,
  input  logic        smp_position,
  input  logic        smp_gap_flag,
  input  logic        smp_gap_low,
  input  logic [1:0]  smp_slot,
  input  logic [9:0]  smp_place,

  input  logic        init_busy,
  input  logic [5:0]  queue_space,
  input  logic        event_full,

  output logic        issue_valid,
  output logic        issue_flush,
  output logic        issue_close,
  output logic        issue_bin,
  output logic [8:0]  issue_context,
  output logic [1:0]  issue_cost,
  output logic        event_push,
  output logic [29:0] event_entry,

  output logic        bin_coded,
  output logic        bin_waiting,
  output logic        busy
);

  localparam int IDLE_FLUSH = 64;

  // Sample queue
  logic        sample_taken;
  logic        sample_done;
  logic [25:0] head;
  logic        queue_full;
  logic        queue_empty;

  assign smp_ready = rst_n && !restart && !init_busy && !queue_full;
  assign sample_taken = smp_valid && smp_ready;

  cmp_lane_fifo #(
    .WIDTH (26),
    .DEPTH (4)
  ) u_sample_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (restart),
    .push      (sample_taken),
    .push_data ({smp_gap_flag, smp_gap_low, smp_position, smp_slot, smp_place,
                 smp_level, smp_a, smp_b, smp_code}),
    .pop       (sample_done),
    .head_data (head),
    .full      (queue_full),
    .empty     (queue_empty)
  );

  logic        head_gap_flag;
  logic        head_gap_low;
  logic        head_position;
  logic [1:0]  head_slot;
  logic [9:0]  head_place;
  logic [1:0]  head_level;
  logic [1:0]  head_a;
  logic [1:0]  head_b;
  logic [4:0]  head_code;

  assign {head_gap_flag, head_gap_low, head_position, head_slot, head_place,
          head_level, head_a, head_b, head_code} = head;

  // Unpack the place field: the timestamp of a position event, else the
  // word's step minus 2, all ones for a contiguous word. A count of 15
  // sends the whole field as its extension.
  logic        head_gap;
  logic [3:0]  head_skip;
  logic [9:0]  head_timestamp;

  assign head_gap = head_place != 10'h3FF;
  assign head_skip = (head_place > 10'd14) ? 4'd15 : head_place[3:0];
  assign head_timestamp = head_place;

  // Segment state
  logic [2:0]  bin_index;
  logic [3:0]  gap_index;
  logic        gap_done;
  logic [1:0]  flush_step;
  logic        segment_open;
  logic        restart_pending;
  logic [1:0]  last_level;
  logic [11:0] last_seq;
  logic [5:0]  idle_count;

  // Form the bin of the head sample. The magnitude is aligned to bit 3, so
  // that magnitude bin i is bit 3 - i and its tree node holds the i bits
  // above it.
  logic [3:0] magnitude;
  logic [3:0] aligned;
  logic [2:0] magnitude_index;
  logic [3:0] node;
  logic [2:0] last_index;
  logic       head_bin;
  logic [8:0] head_context;
  logic       in_gap;
  logic [3:0] gap_position;
  logic       skip_end;
  logic       gap_last;
  logic [1:0] skip_index;
  logic [3:0] skip_node;
  logic [3:0] extend_index;
  logic       first_item;

  assign magnitude = 4'(head_code - 5'd1);
  assign aligned = magnitude << head_level;
  assign magnitude_index = bin_index - 3'd1;
  assign node = (4'd1 << magnitude_index[1:0]) | 4'(aligned >> (3'd4 - magnitude_index));
  assign last_index = (head_code == 5'd0) ? 3'd0 : 3'd4 - {1'b0, head_level};

  // Code the word's gap ahead of the sample's own bins. Position 0 is the
  // flag, 1 to 4 the skip count's bits on a tree of contexts, and 5 to 14
  // the extension of a count of 15. The carrier codes from the flag, and
  // the other sample from the skip count's bit 1.
  assign in_gap = (head_gap_flag || head_gap_low) && !gap_done;
  assign gap_position = gap_index + (head_gap_low ? 4'd3 : 4'd0);
  assign skip_end = ((gap_position == 4'd4) && (head_skip != 4'd15)) || (gap_position == 4'd14);

  always_comb begin
    if (head_gap_flag && (gap_position == 4'd0) && !head_gap) begin
      gap_last = 1'b1;
    end else if (head_gap_flag && LANES > 1) begin
      gap_last = gap_position == 4'd2;
    end else begin
      gap_last = skip_end;
    end
  end

  assign skip_index = 2'(gap_position - 4'd1);
  assign skip_node = (4'd1 << skip_index) | 4'(head_skip >> (3'd4 - {1'b0, skip_index}));
  assign extend_index = gap_position - 4'd5;
  assign first_item = (bin_index == 3'd0) && (gap_index == 4'd0) && !gap_done;

  always_comb begin
    if (in_gap && gap_position == 4'd0) begin
      head_bin = head_gap;
      head_context = {5'b00001, 4'd0};
    end else if (in_gap && gap_position < 4'd5) begin
      head_bin = head_skip[3 - skip_index];
      head_context = {5'b00001, skip_node};
    end else if (in_gap) begin
      head_bin = head_place[9 - extend_index];
      head_context = {5'b00010, extend_index};
    end else if (bin_index == 3'd0) begin
      head_bin = (head_code != 5'd0);
      head_context = {head_level, 1'b0, 2'b00, head_a, head_b};
    end else begin
      head_bin = aligned[3 - magnitude_index[1:0]];
      head_context = {head_level, 1'b1, head_a, node};
    end
  end

  // Decide the events of a sample's first bin
  logic level_event;
  logic sample_event;

  assign level_event = !segment_open || (head_level != last_level);
  assign sample_event = restart_pending || level_event || head_position;

  // Choose the next item: a flush step, else the head sample's bin
  logic       flushing;
  logic       available;
  logic [1:0] cost;
  logic       needs_event;
  logic       issue;

  assign flushing = (flush_step != 2'd0);
  assign available = flushing || !queue_empty;
  assign cost = (flush_step == 2'd2) ? 2'd3 : 2'd1;
  assign needs_event = flushing ? (flush_step == 2'd1) : (first_item && sample_event);
  assign issue = rst_n && !restart && !init_busy && available
              && (queue_space >= {4'd0, cost})
              && !(needs_event && event_full);

  assign issue_valid = issue;
  assign issue_flush = flushing;
  assign issue_close = (flush_step == 2'd2);
  assign issue_bin = head_bin;
  assign issue_context = head_context;
  assign issue_cost = issue ? cost : 2'd0;
  assign sample_done = issue && !flushing && !in_gap && (bin_index == last_index);

  // Queue the event packet or the segment end marker
  logic [11:0] next_seq;
  logic [11:0] head_seq;

  // Number the lane's samples, which come in order and LANES apart
  assign next_seq = 12'(last_seq + 12'(LANES));
  assign head_seq = restart_pending ? 12'(LANE_INDEX) : next_seq;
  assign event_push = issue && needs_event;

  always_comb begin
    if (flushing) begin
      event_entry = {1'b1, 3'b000, 2'd0, 2'd0, next_seq, 10'd0};
    end else begin
      event_entry = {1'b0, restart_pending, level_event, head_position,
                     head_level, head_slot, head_seq, head_timestamp};
    end
  end

  // Advance through the bins and flush steps
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      bin_index <= '0;
      gap_index <= '0;
      gap_done <= 1'b0;
      flush_step <= '0;
      segment_open <= 1'b0;
      restart_pending <= 1'b1;
      last_level <= '0;
      last_seq <= '0;
      idle_count <= '0;
    end else begin
      if (issue && flushing) begin
        flush_step <= (flush_step == 2'd1) ? 2'd2 : 2'd0;
        if (flush_step == 2'd2) begin
          segment_open <= 1'b0;
        end
      end else if (issue) begin
        if (in_gap) begin
          gap_index <= gap_last ? 4'd0 : gap_index + 4'd1;
          gap_done <= gap_last;
        end else begin
          bin_index <= sample_done ? 3'd0 : bin_index + 3'd1;
          gap_done <= !sample_done;
        end
        if (first_item) begin
          segment_open <= 1'b1;
          restart_pending <= 1'b0;
          last_level <= head_level;
          last_seq <= head_seq;
        end
      end

      // Count idle cycles of an open segment
      if (segment_open && queue_empty && !flushing) begin
        if (idle_count == 6'(IDLE_FLUSH - 1)) begin
          idle_count <= '0;
          flush_step <= 2'd1;
        end else begin
          idle_count <= idle_count + 6'd1;
        end
      end else begin
        idle_count <= '0;
      end
    end
  end

  // Count bins only, so that the flush steps of a segment end stay out of
  // the bins-coded and bins-waiting counters
  assign bin_waiting = rst_n && !restart && !init_busy && !flushing && !queue_empty;
  assign bin_coded = issue && !flushing;
  assign busy = !queue_empty || segment_open || flushing;

endmodule
