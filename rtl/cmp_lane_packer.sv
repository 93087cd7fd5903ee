// Lane packer

module cmp_lane_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,

  input  logic        coded_valid,
  input  logic        coded_carry,
  input  logic [3:0]  coded_count,
  input  logic [7:0]  coded_bits,
  input  logic        coded_close,

  input  logic [1:0]  issue_cost,
  output logic [5:0]  queue_space,
  input  logic        event_push,
  input  logic [29:0] event_entry,
  output logic        event_full,

  output logic [15:0] lane_data,
  output logic        lane_valid,
  input  logic        lane_ready,
  output logic        busy
);

  // The data queue holds 32 words. A data packet leaves only once its 16th
  // word is final, so up to 16 words wait by design. Items in L0 to L3, and
  // the one that left L3 a cycle before, reserve up to 7 more (one for each
  // bin, three for the closing flush step), and the write register holds
  // one. The other 8 cover the words that complete while the sender is busy
  // with a header and the event packets ahead of a data packet. A word takes
  // at least two bins (8 bits each at most), so the lane may spend 16 cycles
  // on other packets before it waits with lane_ready high.
  localparam int DATA_DEPTH = 32;
  localparam int EVENT_DEPTH = 4;
  localparam int GROUP_DEPTH = 8;

  localparam logic [1:0] PHASE_IDLE = 2'd0;
  localparam logic [1:0] PHASE_EXT0 = 2'd1;
  localparam logic [1:0] PHASE_EXT1 = 2'd2;
  localparam logic [1:0] PHASE_DATA = 2'd3;

  // Bit packing state. Two flags are kept with it so that the carry needs
  // no compare: the written bits of partial are all ones (true when it is
  // empty), and prev is 16'hFFFE.
  logic [15:0] prev_word;
  logic        prev_valid;
  logic        prev_fffe;
  logic [15:0] partial;
  logic [3:0]  partial_bits;
  logic        partial_ones;

  // Add the carry at the last written bit. Filling the unwritten bits with
  // ones makes it a plain increment that leaves them zero. With all written
  // bits ones, or none written, it lands on the last bit of prev. A carry
  // that turns prev into 16'hFFFF also stuffs a 0 bit, so that every
  // 16'hFFFF word sent is followed by one. The partial word holds only
  // zeros then, so the stuffed bit just extends it.
  logic [15:0] unwritten;
  logic [15:0] partial_increment;
  logic [15:0] partial_carried;
  logic        overflow;
  logic [15:0] prev_carried;
  logic        carry_stuff;
  logic [4:0]  fill;

  assign unwritten = 16'hFFFF >> partial_bits;
  assign partial_increment = (partial | unwritten) + 16'd1;
  assign partial_carried = coded_carry ? partial_increment : partial;
  assign overflow = coded_carry && partial_ones;
  assign prev_carried = prev_word + {15'd0, overflow};
  assign carry_stuff = overflow && prev_fffe;
  assign fill = {1'b0, partial_bits} + {4'd0, carry_stuff};

  // Append the new bits
  logic [7:0]  bits_masked;
  logic [31:0] window;
  logic [4:0]  total_bits;
  logic        complete;
  logic [15:0] word;
  logic        stuff;
  logic [15:0] partial_next;
  logic [3:0]  partial_bits_next;
  logic [15:0] prev_next;

  assign bits_masked = coded_bits & ~(8'hFF >> coded_count);
  assign window = {partial_carried, 16'd0} | ({bits_masked, 24'd0} >> fill);
  assign total_bits = fill + {1'b0, coded_count};
  assign complete = total_bits[4];
  assign word = window[31:16];
  assign stuff = complete && (word == 16'hFFFF);

  // A completed 16'hFFFF word is followed by a stuffed 0 bit, which takes
  // any later carry in place of the word.
  always_comb begin
    if (!complete) begin
      partial_next = window[31:16];
      partial_bits_next = total_bits[3:0];
    end else if (stuff) begin
      partial_next = {1'b0, window[15:1]};
      partial_bits_next = total_bits[3:0] + 4'd1;
    end else begin
      partial_next = window[15:0];
      partial_bits_next = total_bits[3:0];
    end
  end

  assign prev_next = complete ? word : prev_carried;

  // Push prev when a word completes behind it
  logic push_prev;

  assign push_prev = coded_valid && complete && prev_valid;

  // Close the segment: the last prev and the padded partial word go out
  // through two drain registers in the next two cycles. The next segment
  // needs four bins before its first push, so the drain always ends first.
  logic        closing;
  logic        close_partial;
  logic        drain_first_valid;
  logic [15:0] drain_first_word;
  logic        drain_first_last;
  logic        drain_second_valid;
  logic [15:0] drain_second_word;

  assign closing = coded_valid && coded_close;
  assign close_partial = (partial_bits_next != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || restart || closing) begin
      prev_valid <= 1'b0;
      prev_fffe <= 1'b0;
      partial <= '0;
      partial_bits <= '0;
      partial_ones <= 1'b1;
    end else if (coded_valid) begin
      prev_valid <= prev_valid || complete;
      prev_fffe <= (prev_next == 16'hFFFE);
      partial <= partial_next;
      partial_bits <= partial_bits_next;
      partial_ones <= ((partial_next | (16'hFFFF >> partial_bits_next)) == 16'hFFFF);
    end
  end

  always_ff @(posedge clk) begin
    if (coded_valid && !closing) begin
      prev_word <= prev_next;
    end
  end

  // Register the data queue write
  logic        data_write;
  logic [15:0] data_word;
  logic        data_last;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      data_write <= 1'b0;
    end else begin
      data_write <= push_prev || drain_first_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (push_prev) begin
      data_word <= prev_carried;
      data_last <= 1'b0;
    end else begin
      data_word <= drain_first_word;
      data_last <= drain_first_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      drain_first_valid <= 1'b0;
      drain_second_valid <= 1'b0;
    end else if (closing) begin
      drain_first_valid <= 1'b1;
      drain_second_valid <= close_partial;
    end else if (!push_prev) begin
      drain_first_valid <= drain_second_valid;
      drain_second_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (closing) begin
      drain_first_word <= prev_next;
      drain_first_last <= !close_partial;
      drain_second_word <= partial_next;
    end else if (!push_prev) begin
      drain_first_word <= drain_second_word;
      drain_first_last <= 1'b1;
    end
  end

  // Group words into packets. A data packet takes every 16 words, so the
  // end packet holds the 0 to 15 words left. When the 16th word also ends
  // the segment, one entry asks for both.
  logic [3:0] chunk_words;
  logic       chunk_full;
  logic       group_push;
  logic [5:0] group_entry;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      chunk_words <= '0;
    end else if (data_write) begin
      chunk_words <= data_last ? 4'd0 : chunk_words + 4'd1;
    end
  end

  assign chunk_full = (chunk_words == 4'd15);
  assign group_push = data_write && (data_last || chunk_full);
  assign group_entry = {chunk_full, data_last, chunk_full ? 4'd0 : chunk_words + 4'd1};

  // Queues. The data and group queues can't overflow, because of the
  // reservations and the event queue depth, so their full flags are unused.
  /* verilator lint_off PINCONNECTEMPTY */
  logic        data_pop;
  logic [15:0] data_head;
  logic        data_empty;
  logic        event_pop;
  logic [29:0] event_head;
  logic        event_empty;
  logic        group_pop;
  logic [5:0]  group_head;
  logic        group_empty;

  cmp_lane_fifo #(
    .WIDTH (16),
    .DEPTH (DATA_DEPTH)
  ) u_data_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (restart),
    .push      (data_write),
    .push_data (data_word),
    .pop       (data_pop),
    .head_data (data_head),
    .full      (),
    .empty     (data_empty)
  );

  cmp_lane_fifo #(
    .WIDTH (30),
    .DEPTH (EVENT_DEPTH)
  ) u_event_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (restart),
    .push      (event_push),
    .push_data (event_entry),
    .pop       (event_pop),
    .head_data (event_head),
    .full      (event_full),
    .empty     (event_empty)
  );

  cmp_lane_fifo #(
    .WIDTH (6),
    .DEPTH (GROUP_DEPTH)
  ) u_group_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (restart),
    .push      (group_push),
    .push_data (group_entry),
    .pop       (group_pop),
    .head_data (group_head),
    .full      (),
    .empty     (group_empty)
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // Reserve the worst case of every item in flight. An item returns its
  // reservation after L3, less the words that it wrote or left in the
  // drain. The return is registered to keep the packer's decision off the
  // counter path, which holds the reservation one cycle longer.
  logic [1:0] reserved;
  logic [1:0] generated;
  logic [1:0] refund;

  assign reserved = coded_close ? 2'd3 : 2'd1;
  assign generated = 2'(push_prev) + (closing ? 2'd1 + 2'(close_partial) : 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      refund <= '0;
      queue_space <= 6'(DATA_DEPTH);
    end else begin
      refund <= coded_valid ? reserved - generated : 2'd0;
      queue_space <= queue_space - {4'd0, issue_cost} + {5'd0, data_pop} + {4'd0, refund};
    end
  end

  // Event queue entry fields
  logic        event_is_end;
  logic        event_restart;
  logic        event_level;
  logic        event_position;
  logic [1:0]  event_level_value;
  logic [1:0]  event_slot;
  logic [11:0] event_seq;
  logic [9:0]  event_timestamp;

  assign {event_is_end, event_restart, event_level, event_position, event_level_value,
          event_slot, event_seq, event_timestamp} = event_head;

  // Send packets. Event packets go first at every packet boundary, so each
  // one leaves before the first data word that holds a bit of its sample.
  // End markers wait in the event queue behind the events before them, so
  // that flagged packets leave in sample order.
  logic [1:0]  phase;
  logic        packet_end;
  logic [4:0]  data_left;
  logic        end_owed;
  logic        advance;
  logic        start_event;
  logic        start_owed_end;
  logic        start_data;
  logic        start_end;
  logic        send;
  logic [15:0] send_word;

  assign start_event = !event_empty && !event_is_end;
  assign start_owed_end = !start_event && end_owed && !event_empty;
  assign start_data = !start_event && !end_owed && !group_empty && group_head[5];
  assign start_end = !start_event && !end_owed && !group_empty && !group_head[5] && !event_empty;

  always_comb begin
    send = 1'b0;
    send_word = '0;
    case (phase)
      PHASE_IDLE: begin
        send = start_event || start_owed_end || start_data || start_end;
        if (start_event) begin
          send_word = {event_restart, event_level, event_position, 13'd0};
        end else if (start_data) begin
          send_word = 16'h0010;
        end else begin
          send_word = {4'b0001, 7'd0, 1'b0, start_end ? group_head[3:0] : 4'd0};
        end
      end
      PHASE_EXT0: begin
        send = 1'b1;
        if (packet_end) begin
          send_word = {4'd0, event_seq};
        end else begin
          send_word = {event_level_value, event_slot, event_seq};
        end
      end
      PHASE_EXT1: begin
        send = 1'b1;
        send_word = {6'd0, event_timestamp};
      end
      default: begin
        send = 1'b1;
        send_word = data_head;
      end
    endcase
  end

  assign data_pop = advance && (phase == PHASE_DATA);
  assign event_pop = advance
                  && (((phase == PHASE_EXT0) && (packet_end || !(event_restart || event_position)))
                      || (phase == PHASE_EXT1));
  assign group_pop = advance && (phase == PHASE_IDLE) && (start_data || start_end);

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      phase <= PHASE_IDLE;
      packet_end <= 1'b0;
      data_left <= '0;
      end_owed <= 1'b0;
    end else if (advance) begin
      case (phase)
        PHASE_IDLE: begin
          if (start_event) begin
            phase <= PHASE_EXT0;
            packet_end <= 1'b0;
          end else if (start_owed_end) begin
            phase <= PHASE_EXT0;
            packet_end <= 1'b1;
            data_left <= '0;
            end_owed <= 1'b0;
          end else if (start_data) begin
            phase <= PHASE_DATA;
            data_left <= 5'd16;
            end_owed <= group_head[4];
          end else if (start_end) begin
            phase <= PHASE_EXT0;
            packet_end <= 1'b1;
            data_left <= {1'b0, group_head[3:0]};
          end
        end
        PHASE_EXT0: begin
          if (packet_end) begin
            phase <= (data_left == 5'd0) ? PHASE_IDLE : PHASE_DATA;
          end else if (event_restart || event_position) begin
            phase <= PHASE_EXT1;
          end else begin
            phase <= PHASE_IDLE;
          end
        end
        PHASE_EXT1: begin
          phase <= PHASE_IDLE;
        end
        default: begin
          data_left <= data_left - 5'd1;
          if (data_left == 5'd1) begin
            phase <= PHASE_IDLE;
          end
        end
      endcase
    end
  end

  // Output stage. lane_ready goes into one flop before any logic sees it,
  // so the lane only learns a cycle later whether the word it showed was
  // taken. The head entry keeps the shown word and the next entry the word
  // behind it, and the registered ready picks one of them for the port.
  // Whenever no word was shown, both entries and both valid bits are written
  // alike, which makes the pick harmless. Reset and restart only clear
  // flops here, so a word may still be shown in the first reset cycle and in
  // the restart cycle. The partition masks lane_valid at its ports over
  // those cycles.
  logic        ready_seen;
  logic        shown;
  logic        taken;
  logic [1:0]  word_count;
  logic [1:0]  kept;
  logic        push;
  logic        head_valid;
  logic        next_valid;
  logic [15:0] head_word;
  logic [15:0] next_word;

  always_ff @(posedge clk) begin
    ready_seen <= lane_ready;
  end

  assign taken = shown && ready_seen;
  assign kept = word_count - {1'b0, taken};
  assign advance = (kept != 2'd2);
  assign push = advance && send;

  assign lane_data = ready_seen ? next_word : head_word;
  assign lane_valid = ready_seen ? next_valid : head_valid;

  // Drop the shown word once it is known to be taken
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      shown <= 1'b0;
      word_count <= '0;
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      shown <= lane_valid;
      word_count <= kept + {1'b0, push};
      head_valid <= (kept != 2'd0) || push;
      next_valid <= (kept == 2'd2) || push;
    end
  end

  always_ff @(posedge clk) begin
    if (kept != 2'd0) begin
      head_word <= lane_data;
    end else if (push) begin
      head_word <= send_word;
    end
    if (push) begin
      next_word <= send_word;
    end
  end

  assign busy = prev_valid || (partial_bits != 4'd0) || drain_first_valid
             || data_write || !data_empty || !event_empty || !group_empty || end_owed
             || (phase != PHASE_IDLE) || (word_count != 2'd0);

endmodule
