// Lane hold check at the partition pins

module cmp_lane_hold_check
  import cmp_port_pkg::*;
(
  input logic core_clk
);

  localparam int RESTART = 0;
  localparam int RESET = 1;

  bit          active;
  realtime     edge_time;

  // Edges before each hold that count as held too, above 0 only for the bad input
  int          lead;

  // Lane packet parser for each stream, and the word that moved on the
  // stream's last partition edge
  int          position [STREAMS];
  int          packet_length [STREAMS];
  bit          expect_restart [STREAMS];
  int          moved_ago [STREAMS];
  logic [15:0] moved_word [STREAMS];

  // Figures
  longint      words;
  longint      hold_edges [2];
  longint      cut_packets [2];
  longint      offered [2];
  longint      moved [2];
  longint      first_words;

  initial begin
    if (!$value$plusargs("lane_hold_lead=%d", lead)) lead = 0;
    edge_time = 0.0;
    words = 0;
    first_words = 0;
    for (int kind = 0; kind < 2; kind++) begin
      hold_edges[kind] = 0;
      cut_packets[kind] = 0;
      offered[kind] = 0;
      moved[kind] = 0;
    end
    for (int s = 0; s < STREAMS; s++) begin
      position[s] = 0;
      packet_length[s] = 1;
      expect_restart[s] = 1'b1;
      moved_ago[s] = 1 << 30;
      moved_word[s] = '0;
    end
  end

  // Say whether the pins are visible in this build
  initial begin
    string missing;
    #1;
    missing = "";
    active = 1'b1;
    for (int p = 0; p < PARTITIONS; p++) if (!pins_seen[p]) missing = {missing, $sformatf(" partition %0d", p)};
    if (missing != "") begin
      active = 1'b0;
      $display("lane hold: not visible here:%s, so lane_valid is not held to restart and core_rst_n", missing);
    end else begin
      $display("lane hold: lane_valid of streams 0 to %0d is held low at the partition pins in restart and core reset cycles%s",
               STREAMS - 1, lead > 0 ? $sformatf(", and on the %0d edge(s) before them", lead) : "");
    end
  end

  function automatic void fault(string message);
    cmp_tb_pkg::fail({"lane hold: ", message});
  endfunction

  always @(posedge core_clk) edge_time = $realtime;

  function automatic bit at_this_edge(realtime moment);
    return moment > edge_time - 0.0005 && moment < edge_time + 0.0005;
  endfunction

  // Advance the lane packet parser by one word
  function automatic void take_word(int s, logic [15:0] word);
    if (position[s] == 0)
      packet_length[s] = 1 + int'(|word[15:12]) + int'(word[15] || word[13]) + int'(word[4:0]);
    position[s] = (position[s] + 1 >= packet_length[s]) ? 0 : position[s] + 1;
  endfunction

  // One edge of one partition, as its flops see the pins
  function automatic void follow_partition(int p);
    bit hold;
    int kind;
    string what;
    hold = pin_reset_n[p] !== 1'b1 || pin_restart[p] === 1'b1;
    kind = (pin_reset_n[p] !== 1'b1) ? RESET : RESTART;
    what = (kind == RESET) ? "core reset" : "restart";
    if (hold) hold_edges[kind]++;
    for (int lane = 0; lane < LANES; lane++) begin
      int s;
      bit move;
      s = p * LANES + lane;
      move = pin_lane_valid[s] === 1'b1 && pin_lane_ready[s] === 1'b1;
      if (hold) begin
        if (position[s] != 0) cut_packets[kind]++;
        if (pin_lane_valid[s] === 1'b1) offered[kind]++;
        if (move) begin
          moved[kind]++;
          fault($sformatf("stream %0d: word 0x%04h moved in a %s cycle of partition %0d (packet word %0d)", s,
                          pin_lane_data[s], what, p, position[s]));
        end
        if (moved_ago[s] < lead)
          fault($sformatf("stream %0d: word 0x%04h moved %0d edge(s) before a %s cycle of partition %0d", s,
                          moved_word[s], moved_ago[s] + 1, what, p));
        expect_restart[s] = 1'b1;
        position[s] = 0;
        moved_ago[s] = 1 << 30;
      end else if (move) begin
        if (expect_restart[s]) begin
          first_words++;
          if (pin_lane_data[s][15] !== 1'b1)
            fault($sformatf("stream %0d: first word after a restart or core reset of partition %0d is 0x%04h, not a header with the restart flag",
                            s, p, pin_lane_data[s]));
          expect_restart[s] = 1'b0;
        end
        take_word(s, pin_lane_data[s]);
        words++;
        moved_ago[s] = 0;
        moved_word[s] = pin_lane_data[s];
      end else if (moved_ago[s] < (1 << 30)) begin
        moved_ago[s]++;
      end
    end
  endfunction

  // Sample between edges, once every pin probe has seen its edge
  always @(negedge core_clk) begin
    if (active)
      for (int p = 0; p < PARTITIONS; p++)
        if (at_this_edge(pin_edge_time[p])) follow_partition(p);
  end

  // Hold edges that met a lane inside a packet, for the directed cases
  function automatic longint restarts_inside();
    return cut_packets[RESTART];
  endfunction

  function automatic longint resets_inside();
    return cut_packets[RESET];
  endfunction

  function automatic void report();
    if (!active) return;
    $display("lane hold: %0d words checked at the partition pins, %0d restart and %0d core reset cycles seen, in which %0d and %0d lanes were inside a packet, %0d and %0d offered a word and %0d and %0d moved one, %0d first words after them",
             words, hold_edges[RESTART], hold_edges[RESET], cut_packets[RESTART], cut_packets[RESET],
             offered[RESTART], offered[RESET], moved[RESTART], moved[RESET], first_words);
  endfunction

  final report();

endmodule
