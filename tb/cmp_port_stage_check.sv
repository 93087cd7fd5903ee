// Partition port-stage check

// Names in the bind statements below refer to signals inside the RTL. With
// no implicit nets, a name that the RTL no longer has stops the build,
// instead of binding an undriven net that the check would read as a value.
`default_nettype none

module cmp_port_stage_check
  import cmp_port_pkg::*;
(
  input logic core_clk
);

  // Place a probe on the pins of every partition and on the handshake of
  // every top lane input. Only port names of these two modules are used.
  bind cmp_partition cmp_partition_pin_probe u_stage_probe (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .restart    (restart),
    .lane_data  (lane_data),
    .lane_valid (lane_valid),
    .lane_ready (lane_ready),
    .cfg_valid  (cfg_valid),
    .cfg_rvalid (cfg_rvalid),
    .cfg_rdata  (cfg_rdata)
  );

  bind cmp_lane_input cmp_lane_input_probe u_stage_probe (
    .clk      (clk),
    .in_data  (in_data),
    .in_valid (in_valid),
    .in_ready (in_ready)
  );

  localparam int RUNS = 8;
  localparam int STALLS = 17;
  localparam int CELLS = 12;
  localparam int LATENCIES = 12;
  localparam int STAGE_WORDS = 2;

  // A word may wait behind its partition's closed gate with the lane input
  // ready for this many core edges before the check calls it stranded
  localparam int STRAND_EDGES = 512;

  typedef struct {
    logic [15:0] data;
    longint      taken;
    int          position;
  } word_type;

  // Words handed over by each partition and not yet taken by the lane input
  word_type    stage [STREAMS][$];
  int          stage_edges;
  int          answer_edges;
  longint      edges;
  realtime     edge_time;
  bit          active;

  // Position of the next word in its lane packet, the packet's length, the
  // words handed over on consecutive partition edges, and the length of the
  // stall at the lane input
  int          position [STREAMS];
  int          packet_length [STREAMS];
  int          run [STREAMS];
  int          stall_edges [STREAMS];

  int          held_after [STREAMS];
  int          settle [PARTITIONS];
  bit          stalled [STREAMS];
  int          strand [STREAMS];
  bit          cfg_history [PARTITIONS][4];
  int          cfg_known [PARTITIONS];

  // Figures
  longint      followed [STREAMS];
  longint      discarded [STREAMS];
  longint      latency_count [STREAMS][LATENCIES];
  int          onsets [STREAMS][RUNS];
  int          releases [STREAMS][STALLS];
  int          onset_words [STREAMS][STAGE_WORDS + 1];
  int          data_onsets [STREAMS];
  int          cells [STREAMS][CELLS];
  int          closed_gate [STREAMS][STAGE_WORDS + 1];
  int          most_held [STREAMS];
  longint      answers [PARTITIONS];
  longint      total_followed;
  longint      next_report;

  function automatic void fault(string message);
    cmp_tb_pkg::fail({"port stages: ", message});
  endfunction

  initial begin
    if (!$value$plusargs("port_stage_edges=%d", stage_edges)) stage_edges = 1;
    if (!$value$plusargs("cfg_answer_edges=%d", answer_edges)) answer_edges = 2;
    if (answer_edges < 1 || answer_edges > 4) answer_edges = 2;
    edges = 0;
    edge_time = 0.0;
    total_followed = 0;
    next_report = 20000;
    for (int s = 0; s < STREAMS; s++) begin
      position[s] = 0;
      packet_length[s] = 1;
      held_after[s] = 0;
      stalled[s] = 1'b0;
      strand[s] = 0;
      followed[s] = 0;
      discarded[s] = 0;
      most_held[s] = 0;
      for (int i = 0; i < LATENCIES; i++) latency_count[s][i] = 0;
      run[s] = 0;
      stall_edges[s] = 0;
      data_onsets[s] = 0;
      for (int i = 0; i < RUNS; i++) onsets[s][i] = 0;
      for (int i = 0; i < STALLS; i++) releases[s][i] = 0;
      for (int i = 0; i < CELLS; i++) cells[s][i] = 0;
      for (int i = 0; i <= STAGE_WORDS; i++) closed_gate[s][i] = 0;
      for (int i = 0; i <= STAGE_WORDS; i++) onset_words[s][i] = 0;
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      settle[p] = 2;
      cfg_known[p] = 0;
      answers[p] = 0;
      for (int i = 0; i < 4; i++) cfg_history[p][i] = 1'b0;
    end
  end

  // Say what this build lets the check see
  initial begin
    string missing;
    #1;
    missing = "";
    active = 1'b1;
    for (int p = 0; p < PARTITIONS; p++) if (!pins_seen[p]) missing = {missing, $sformatf(" partition %0d", p)};
    for (int s = 0; s < STREAMS; s++) if (!input_seen[s]) missing = {missing, $sformatf(" lane input %0d", s)};
    if (missing != "") begin
      active = 1'b0;
      $display("port stages: not visible here:%s, so the lane and configuration pins are not checked", missing);
    end else begin
      $display("port stages: lane words of streams 0 to %0d and the configuration pins of partitions 0 to %0d are followed, %0d stage edge(s), answers after %0d edges",
               STREAMS - 1, PARTITIONS - 1, stage_edges, answer_edges);
    end
  end

  always @(posedge core_clk) begin
    edges++;
    edge_time = $realtime;
  end

  function automatic bit at_this_edge(realtime moment);
    return moment > edge_time - 0.0005 && moment < edge_time + 0.0005;
  endfunction

  function automatic int bin(int value, int count);
    return (value < count - 1) ? value : count - 1;
  endfunction

  // Advance the lane packet parser by one word handed over
  function automatic int take_position(int s, logic [15:0] word);
    int here;
    here = position[s];
    if (here == 0) begin
      bit flags;
      flags = |word[15:12];
      packet_length[s] = 1 + int'(flags) + int'(word[15] || word[13]) + int'(word[4:0]);
    end
    position[s] = (here + 1 >= packet_length[s]) ? 0 : here + 1;
    return here;
  endfunction

  // Position of the word that the lane input is offered now
  function automatic int offered_position(int s);
    if (stage[s].size() > 0) return stage[s][0].position;
    return position[s];
  endfunction

  // Configuration answers at a partition's pins, counted in its own edges
  function automatic void follow_configuration(int p);
    bit expected;
    if (pin_reset_n[p] !== 1'b1) begin
      cfg_known[p] = 0;
      for (int i = 0; i < 4; i++) cfg_history[p][i] = 1'b0;
      return;
    end
    if (cfg_known[p] >= answer_edges) begin
      expected = cfg_history[p][answer_edges - 1];
      if (pin_cfg_rvalid[p] !== expected)
        fault($sformatf("partition %0d cfg_rvalid %b, but cfg_valid was %b %0d edges of its clock earlier",
                        p, pin_cfg_rvalid[p], expected, answer_edges));
    end
    if (pin_cfg_rvalid[p] === 1'b1) answers[p]++;
    if (pin_cfg_rvalid[p] !== 1'b1 && pin_cfg_rdata[p] !== 16'd0)
      fault($sformatf("partition %0d cfg_rdata 0x%04h without cfg_rvalid", p, pin_cfg_rdata[p]));
    for (int i = 3; i > 0; i--) cfg_history[p][i] = cfg_history[p][i - 1];
    cfg_history[p][0] = (pin_cfg_valid[p] === 1'b1);
    cfg_known[p]++;
  endfunction

  // One core edge of one stream
  function automatic void follow_stream(int s);
    int p;
    bit partition_edge;
    bit input_edge;
    bit delivered;
    p = s / LANES;
    partition_edge = at_this_edge(pin_edge_time[p]);
    input_edge = at_this_edge(input_edge_time[s]);
    delivered = 1'b0;

    // Take the partition's word
    if (partition_edge && pin_lane_valid[s] === 1'b1 && pin_lane_ready[s] === 1'b1) begin
      word_type word;
      word.data = pin_lane_data[s];
      word.taken = edges;
      word.position = take_position(s, pin_lane_data[s]);
      stage[s].push_back(word);
    end

    // Back pressure at the lane input, by the words that the partition had
    // handed over on consecutive edges when it started, and by its length
    // when it ended
    if (input_edge) begin
      bit stall;
      stall = input_valid[s] === 1'b1 && input_ready[s] !== 1'b1;
      if (stall && !stalled[s]) begin
        onsets[s][bin(run[s], RUNS)]++;
        onset_words[s][bin(stage[s].size(), STAGE_WORDS + 1)]++;
        if (offered_position(s) > 2) data_onsets[s]++;
      end
      if (stall) stall_edges[s]++;
      if (!stall && stalled[s]) begin
        releases[s][bin(stall_edges[s], STALLS)]++;
        stall_edges[s] = 0;
      end
      stalled[s] = stall;
    end
    if (partition_edge) begin
      if (pin_lane_valid[s] === 1'b1 && pin_lane_ready[s] === 1'b1) run[s]++;
      else run[s] = 0;
    end

    // Stage state on each partition edge: the words it held, whether the
    // partition offers a word and whether the column takes one
    if (partition_edge && pin_reset_n[p] === 1'b1)
      cells[s][4 * bin(held_after[s], STAGE_WORDS + 1) + 2 * int'(pin_lane_valid[s] === 1'b1)
               + int'(input_edge && input_ready[s] === 1'b1)]++;
    if (!partition_edge && input_edge) closed_gate[s][bin(stage[s].size(), STAGE_WORDS + 1)]++;

    // The lane input takes the oldest word, unchanged, no sooner than the stage allows
    if (input_edge && input_valid[s] === 1'b1 && input_ready[s] === 1'b1) begin
      delivered = 1'b1;
      if (stage[s].size() == 0) begin
        fault($sformatf("stream %0d: lane input took 0x%04h, which partition %0d did not hand over", s,
                        input_data[s], p));
      end else begin
        word_type head;
        longint latency;
        head = stage[s].pop_front();
        latency = edges - head.taken;
        if (input_data[s] !== head.data)
          fault($sformatf("stream %0d: lane input took 0x%04h, partition %0d handed over 0x%04h (packet word %0d) %0d edges earlier",
                          s, input_data[s], p, head.data, head.position, latency));
        if (latency < stage_edges)
          fault($sformatf("stream %0d: word 0x%04h reached the lane input %0d core edges after the partition handed it over, the port stage takes %0d",
                          s, head.data, latency, stage_edges));
        latency_count[s][bin(int'(latency), LATENCIES)]++;
        followed[s]++;
        total_followed++;
      end
    end

    // A waiting word leaves on the first edge on which the column is ready
    if (!delivered && partition_edge && input_edge && input_ready[s] === 1'b1 && stage[s].size() > 0
        && stage[s][0].taken <= edges - stage_edges)
      fault($sformatf("stream %0d: word 0x%04h waits in the port stage with the lane input ready, %0d edges after partition %0d handed it over",
                      s, stage[s][0].data, edges - stage[s][0].taken, p));

    // The stage's ready is a register of its room
    if (partition_edge && stage_edges > 0 && settle[p] == 0 && held_after[s] < STAGE_WORDS
        && pin_lane_ready[s] !== 1'b1)
      fault($sformatf("stream %0d: lane_ready low at partition %0d with %0d word(s) in the port stage",
                      s, p, held_after[s]));
    if (stage[s].size() > (stage_edges > 0 ? STAGE_WORDS : 0))
      fault($sformatf("stream %0d: %0d words between partition %0d and its lane input, the stage holds %0d",
                      s, stage[s].size(), p, stage_edges > 0 ? STAGE_WORDS : 0));
    if (stage[s].size() > most_held[s]) most_held[s] = stage[s].size();

    // The stage empties on the partition's core reset and restart
    if (partition_edge && (pin_reset_n[p] !== 1'b1 || pin_restart[p] === 1'b1)) begin
      discarded[s] += stage[s].size();
      stage[s].delete();
      position[s] = 0;
      run[s] = 0;
    end
    if (partition_edge) held_after[s] = stage[s].size();

    // A word must not be stranded behind a closed partition gate
    if (input_edge && !partition_edge && input_ready[s] === 1'b1 && stage[s].size() > 0) begin
      strand[s]++;
      if (strand[s] == STRAND_EDGES)
        fault($sformatf("stream %0d: %0d word(s) held in the port stage for %0d core edges with the lane input ready and partition %0d's gate closed",
                        s, stage[s].size(), STRAND_EDGES, p));
    end else if (partition_edge || stage[s].size() == 0) begin
      strand[s] = 0;
    end
  endfunction

  // Sample between edges, once every probe has seen its edge
  always @(negedge core_clk) begin
    if (active) begin
      for (int s = 0; s < STREAMS; s++) follow_stream(s);
      for (int p = 0; p < PARTITIONS; p++) begin
        if (at_this_edge(pin_edge_time[p])) begin
          follow_configuration(p);
          if (pin_reset_n[p] !== 1'b1 || pin_restart[p] === 1'b1) settle[p] = 2;
          else if (settle[p] > 0) settle[p]--;
        end
      end
      if (total_followed >= next_report) begin
        $display("[%0.1f ns] port stages: %0d lane words followed from the partitions to the lane inputs", $realtime,
                 total_followed);
        next_report += 20000;
      end
    end
  end

  // Stage states that no stream has shown, as text for the sweep to hold
  // to: words held, word offered and lane input ready. Every stream has the
  // same stage, and two of the states come only from a gap between packets
  // that meets the back pressure, so each state must be seen on some stream.
  // Without a stage nothing is held.
  function automatic string missing_states();
    string text;
    text = "";
    for (int i = 0; i < ((stage_edges > 0) ? CELLS : 4); i++) begin
      int seen;
      seen = 0;
      for (int s = 0; s < STREAMS; s++) seen += cells[s][i];
      if (seen == 0) text = {text, $sformatf(" %0d%0d%0d", i / 4, (i / 2) % 2, i % 2)};
    end
    return text;
  endfunction

  function automatic void report();
    if (!active) return;
    for (int s = 0; s < STREAMS; s++) begin
      string latencies;
      string starts;
      string ends;
      string states;
      latencies = "";
      starts = "";
      ends = "";
      states = "";
      for (int i = 0; i < LATENCIES; i++) begin
        string more;
        more = (i == LATENCIES - 1) ? "+" : "";
        if (latency_count[s][i] != 0) latencies = {latencies, $sformatf(" %0d%s:%0d", i, more, latency_count[s][i])};
      end
      for (int i = 0; i < RUNS; i++) starts = {starts, $sformatf(" %0d", onsets[s][i])};
      for (int i = 1; i < STALLS; i++) ends = {ends, $sformatf(" %0d", releases[s][i])};
      for (int i = 0; i < CELLS; i++) states = {states, $sformatf(" %0d", cells[s][i])};
      $display("port stages: stream %0d: %0d words followed, %0d discarded by restarts and resets, at most %0d in the stage, latency in edges%s",
               s, followed[s], discarded[s], most_held[s], latencies);
      $display("port stages: stream %0d: back pressure starts after runs of 0 to %0d+ words:%s (%0d at data words; %0d/%0d/%0d with 0/1/2 words in the stage)",
               s, RUNS - 1, starts, data_onsets[s], onset_words[s][0], onset_words[s][1], onset_words[s][2]);
      $display("port stages: stream %0d: back pressure lasts 1 to %0d+ edges:%s", s, STALLS - 1, ends);
      $display("port stages: stream %0d: partition edges by words held 0/1/2, word offered and lane input ready:%s; edges behind a closed gate with 0/1/2 words held: %0d %0d %0d",
               s, states, closed_gate[s][0], closed_gate[s][1], closed_gate[s][2]);
    end
    for (int p = 0; p < PARTITIONS; p++)
      $display("port stages: partition %0d: %0d configuration answers checked at its pins", p, answers[p]);
  endfunction

  final report();

endmodule

`default_nettype wire
