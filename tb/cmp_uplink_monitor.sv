// Uplink stream checker

module cmp_uplink_monitor
  import cmp_tb_pkg::*;
(
  input logic        link_clk,
  input logic        link_rst_n,
  input logic        core_rst_n,
  input logic [15:0] uplink_data,
  input logic        uplink_valid
);

  // Words may still leave the uplink this long after a reset pin falls
  localparam realtime RESET_SETTLE_NS = 200.0;

  bit armed;

  // Parser
  bit in_packet;
  int packet_stream;
  int packet_length;
  int packet_fill;
  logic [15:0] packet [256];
  longint position;
  bit pad_due;
  bit was_in_reset;
  realtime reset_since;

  // Stream state
  bit expect_restart [STREAMS];
  bit restart_pending [STREAMS];
  bit segment_open [STREAMS];
  bit after_end [STREAMS];
  int segment_words [STREAMS];
  int last_seq [STREAMS];
  int end_seq [STREAMS];
  int current_level [STREAMS];

  // What the tests read
  logic [15:0] events [STREAMS][$];
  logic [16:0] data [STREAMS][$];
  int restart_packets [STREAMS];
  int level_events [STREAMS];
  int position_events [STREAMS];
  int end_packets [STREAMS];
  int data_packets [STREAMS];
  int level_packets_at [STREAMS][4];
  int level_changes;
  longint words_seen;
  longint link_edges;
  longint words_at_mark;
  longint edges_at_mark;
  realtime last_word_time;
  bit watch_position [PARTITIONS];
  int watched_timestamp [PARTITIONS];
  bit watched_found [PARTITIONS];
  bit watched_contiguous [PARTITIONS];
  int watched_slot [PARTITIONS];

  initial begin
    armed = 1'b0;
    in_packet = 1'b0;
    position = 0;
    pad_due = 1'b0;
    was_in_reset = 1'b1;
    reset_since = 0.0;
    words_seen = 0;
    link_edges = 0;
    words_at_mark = 0;
    edges_at_mark = 0;
    last_word_time = 0.0;
    level_changes = 0;
    for (int k = 0; k < STREAMS; k++) begin
      restart_packets[k] = 0;
      level_events[k] = 0;
      position_events[k] = 0;
      end_packets[k] = 0;
      data_packets[k] = 0;
      for (int level = 0; level < 4; level++) level_packets_at[k][level] = 0;
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      watch_position[p] = 1'b0;
      watched_found[p] = 1'b0;
      watched_contiguous[p] = 1'b0;
      watched_timestamp[p] = 0;
      watched_slot[p] = 0;
    end
    restart_streams();
  end

  // After a core or link reset every stream starts again with a restart packet
  function automatic void restart_streams();
    in_packet = 1'b0;
    position = 0;
    pad_due = 1'b0;
    for (int k = 0; k < STREAMS; k++) begin
      expect_restart[k] = 1'b1;
      restart_pending[k] = 1'b0;
      segment_open[k] = 1'b0;
      after_end[k] = 1'b0;
      segment_words[k] = 0;
      last_seq[k] = 0;
      end_seq[k] = 0;
      current_level[k] = 0;
    end
  endfunction

  function automatic void arm();
    restart_streams();
    armed = 1'b1;
  endfunction

  // A CTRL.restart may cut a lane packet short, and the framer fills the rest
  // of that frame with zeros. Until a stream's restart packet arrives only
  // the framing and the lane headers of that stream are checked.
  function automatic void restart_written();
    for (int k = 0; k < STREAMS; k++) restart_pending[k] = 1'b1;
  endfunction

  function automatic void clear_streams();
    for (int k = 0; k < STREAMS; k++) begin
      events[k].delete();
      data[k].delete();
    end
  endfunction

  function automatic int event_count(int k);
    return events[k].size();
  endfunction

  function automatic int data_count(int k);
    return data[k].size();
  endfunction

  function automatic bit all_closed();
    for (int k = 0; k < STREAMS; k++)
      if (segment_open[k] || in_packet) return 1'b0;
    return 1'b1;
  endfunction

  // Uplink words and link cycles since a mark, for a case's busy share
  function automatic void mark();
    words_at_mark = words_seen;
    edges_at_mark = link_edges;
  endfunction

  function automatic longint words_since_mark();
    return words_seen - words_at_mark;
  endfunction

  function automatic real busy_since_mark(string what);
    real share;
    share = (link_edges == edges_at_mark) ? 0.0
            : real'(words_seen - words_at_mark) / real'(link_edges - edges_at_mark);
    note($sformatf("uplink: %s: %0d words in %0d link cycles, busy %0.1f%%", what, words_seen - words_at_mark,
                   link_edges - edges_at_mark, 100.0 * share));
    return share;
  endfunction

  function automatic void watch(int partition);
    watch_position[partition] = 1'b1;
    watched_found[partition] = 1'b0;
    watched_contiguous[partition] = 1'b0;
  endfunction

  function automatic void malformed(string message);
    fail($sformatf("uplink word %0d: %s", position, message));
  endfunction

  function automatic int seq_distance(int from, int to);
    return (to - from) & SEQ_MASK;
  endfunction

  // Check one lane packet against the format and its stream's history
  function automatic void lane_packet(int k, int length);
    logic [15:0] header;
    bit restart;
    bit level_event;
    bit position_event;
    bit segment_end;
    int count;
    int extensions;
    int level;
    int slot;
    int seq;
    int timestamp;
    int lane;
    int partition;
    string tag;

    header = packet[0];
    restart = header[15];
    level_event = header[14];
    position_event = header[13];
    segment_end = header[12];
    count = int'(header[4:0]);
    lane = k % LANES;
    partition = k / LANES;
    tag = $sformatf("stream %0d header 0x%04h", k, header);

    if (header[11:5] != 7'd0) malformed($sformatf("%s: bits 11:5 are not 0", tag));
    if (count > PKT_WORDS) malformed($sformatf("%s: %0d data words", tag, count));
    extensions = (restart || level_event || position_event || segment_end) + (restart || position_event);
    if (length != 1 + extensions + count)
      malformed($sformatf("%s: framer length %0d, lane packet needs %0d", tag, length, 1 + extensions + count));
    if (segment_end && (restart || level_event || position_event))
      malformed($sformatf("%s: segment end with another flag", tag));
    if ((restart || level_event || position_event) && count != 0)
      malformed($sformatf("%s: event packet with data words", tag));
    if (!(restart || level_event || position_event || segment_end) && count != PKT_WORDS)
      malformed($sformatf("%s: data packet with %0d words", tag, count));

    if (restart_pending[k] && !restart) return;

    level = 0;
    slot = 0;
    seq = 0;
    timestamp = 0;
    if (extensions > 0) begin
      level = int'(packet[1][15:14]);
      slot = int'(packet[1][13:12]);
      seq = int'(packet[1][11:0]);
      if (seq % LANES != lane) malformed($sformatf("%s: seq %0d is not a sample of lane %0d", tag, seq, lane));
    end
    if (extensions > 1) begin
      if (packet[2][15:10] != 6'd0) malformed($sformatf("%s: timestamp word 0x%04h", tag, packet[2]));
      timestamp = int'(packet[2][9:0]);
    end
    if (expect_restart[k] && !restart)
      malformed($sformatf("%s: the first packet after a reset is no restart packet", tag));

    if (restart) begin
      if (!level_event || !position_event)
        malformed($sformatf("%s: restart packet without level and position event", tag));
      if (seq != lane) malformed($sformatf("%s: restart packet with seq %0d", tag, seq));
      expect_restart[k] = 1'b0;
      restart_pending[k] = 1'b0;
      segment_open[k] = 1'b1;
      after_end[k] = 1'b0;
      segment_words[k] = 0;
      last_seq[k] = seq;
      current_level[k] = level;
      restart_packets[k]++;
    end else if (level_event || position_event) begin
      if (after_end[k]) begin
        if (seq != end_seq[k])
          malformed($sformatf("%s: first sample of a segment has seq %0d, the end said %0d", tag, seq, end_seq[k]));
        if (!level_event) malformed($sformatf("%s: first sample of a segment without a level event", tag));
        after_end[k] = 1'b0;
        segment_open[k] = 1'b1;
        segment_words[k] = 0;
      end else begin
        if (!segment_open[k]) malformed($sformatf("%s: event outside a segment", tag));
        if (seq_distance(last_seq[k], seq) == 0)
          malformed($sformatf("%s: seq %0d does not follow %0d", tag, seq, last_seq[k]));
        if (level_event && level == current_level[k])
          malformed($sformatf("%s: level event that keeps level %0d", tag, level));
      end
      if (level_event && level != current_level[k]) level_changes++;
      last_seq[k] = seq;
    end else if (segment_end) begin
      if (!segment_open[k]) malformed($sformatf("%s: segment end outside a segment", tag));
      if (level != 0 || slot != 0) malformed($sformatf("%s: segment end with level %0d slot %0d", tag, level, slot));
      if (seq_distance(last_seq[k], seq) == 0)
        malformed($sformatf("%s: segment end seq %0d does not follow %0d", tag, seq, last_seq[k]));
    end else begin
      if (!segment_open[k]) malformed($sformatf("%s: data packet outside a segment", tag));
    end

    // Record events, data words and segment ends
    if (extensions > 0)
      for (int i = 0; i <= extensions; i++) events[k].push_back(packet[i]);
    for (int i = 0; i < count; i++) data[k].push_back({1'b0, packet[1 + extensions + i]});
    segment_words[k] += count;
    if (level_event) begin
      level_events[k]++;
      current_level[k] = level;
      level_packets_at[k][level]++;
    end
    // A watched word placed by its step from the word before, contiguous or
    // a gap in gap mode, starts its lane's segment with a level event alone
    if (level_event && !position_event && watch_position[partition]) begin
      watch_position[partition] = 1'b0;
      watched_contiguous[partition] = 1'b1;
      watched_slot[partition] = slot;
    end
    if (position_event) begin
      position_events[k]++;
      if (watch_position[partition]) begin
        watch_position[partition] = 1'b0;
        watched_found[partition] = 1'b1;
        watched_timestamp[partition] = timestamp;
        watched_slot[partition] = slot;
      end
    end
    if (segment_end) begin
      if (segment_words[k] == 0) malformed($sformatf("%s: segment without data words", tag));
      data[k][data[k].size() - 1][16] = 1'b1;
      segment_open[k] = 1'b0;
      after_end[k] = 1'b1;
      end_seq[k] = seq;
      last_seq[k] = seq;
      end_packets[k]++;
    end
    if (!(restart || level_event || position_event || segment_end)) data_packets[k]++;
  endfunction

  function automatic void take_word(logic [15:0] word);
    if (!in_packet) begin
      if (pad_due) begin
        if (word != 16'h0000) malformed($sformatf("pad word is 0x%04h", word));
        pad_due = 1'b0;
      end else if (word[15:12] == 4'hA) begin
        if (position[0]) malformed("framer header in bits 15:0 of an output-buffer word");
        if (word[11:8] >= STREAMS) malformed($sformatf("framer header 0x%04h names stream %0d", word, word[11:8]));
        if (word[7:0] == 8'd0) malformed("framer header with length 0");
        in_packet = 1'b1;
        packet_stream = int'(word[11:8]);
        packet_length = int'(word[7:0]);
        packet_fill = 0;
      end else if (word != 16'h0000) begin
        malformed($sformatf("0x%04h where a framer header is due", word));
      end
    end else begin
      packet[packet_fill] = word;
      packet_fill++;
      if (packet_fill == packet_length) begin
        in_packet = 1'b0;
        pad_due = (packet_length % 2) == 0;
        lane_packet(packet_stream, packet_length);
      end
    end
    position++;
  endfunction

  always @(posedge link_clk) begin
    bit in_reset;
    in_reset = !core_rst_n || !link_rst_n;
    link_edges++;
    if (armed) begin
      if (in_reset && !was_in_reset) reset_since = $realtime;
      if ($isunknown(uplink_valid) || (uplink_valid && $isunknown(uplink_data)))
        fail("uplink_valid or uplink_data is unknown");
      if (in_reset) begin
        if ($realtime - reset_since > RESET_SETTLE_NS && uplink_valid)
          fail($sformatf("uplink word 0x%04h sent %0.0f ns into a reset", uplink_data, $realtime - reset_since));
      end else begin
        if (was_in_reset) restart_streams();
        if (!uplink_valid && uplink_data != 16'h0000)
          fail($sformatf("uplink_data is 0x%04h while uplink_valid is low", uplink_data));
        if (uplink_valid) begin
          words_seen++;
          last_word_time = $realtime;
          take_word(uplink_data);
        end
      end
    end
    was_in_reset = in_reset;
  end

endmodule
