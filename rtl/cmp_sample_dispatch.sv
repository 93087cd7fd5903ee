// Sample dispatch to the coder lanes

module cmp_sample_dispatch #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 restart,

  input  logic [2:0]           words_in_flight,
  output logic                 read_allow,
  output logic                 busy,

  input  logic                 in_valid,
  input  logic [4:0]           in_code_even,
  input  logic [4:0]           in_code_odd,
  input  logic [1:0]           in_level,
  input  logic [1:0]           in_slot,
  input  logic [9:0]           in_timestamp,

  output logic [LANES-1:0]     smp_valid,
  input  logic [LANES-1:0]     smp_ready,
  output logic [LANES-1:0][4:0]  smp_code,
  output logic [LANES-1:0][1:0]  smp_level,
  output logic [LANES-1:0][1:0]  smp_a,
  output logic [LANES-1:0][1:0]  smp_b,
  output logic [LANES-1:0]       smp_position,
  output logic [LANES-1:0]       smp_gap_flag,
  output logic [LANES-1:0]       smp_gap_low,
  output logic [LANES-1:0][1:0]  smp_slot,
  output logic [LANES-1:0][9:0]  smp_place
);

  localparam int DEPTH = 5;
  localparam int GAP_RUN = 256;

  typedef struct packed {
    logic [9:0] timestamp;
    logic [1:0] slot;
    logic [1:0] level;
    logic [4:0] code_odd;
    logic [4:0] code_even;
  } word_t;

  // Queue the words, entry 0 at the head
  word_t [DEPTH-1:0] entry;
  word_t             incoming;
  word_t             head;
  logic [2:0]        count;
  logic              head_valid;
  logic              pop;

  assign incoming = {in_timestamp, in_slot, in_level, in_code_odd, in_code_even};
  assign head = entry[0];
  assign head_valid = count != 3'd0;
  assign busy = head_valid;

  // Read a word only when the queue has room for every word in flight, so
  // the stages between the SRAM and the queue never stall.
  assign read_allow = {1'b0, count} + {1'b0, words_in_flight} < 4'(DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      assert (!(in_valid && !pop && count == 3'(DEPTH)));
      count <= count + {2'd0, in_valid} - {2'd0, pop};
    end
  end

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    word_t behind;

    if (index < DEPTH - 1) begin : g_behind
      assign behind = entry[index + 1];
    end else begin : g_last
      assign behind = entry[index];
    end

    always_ff @(posedge clk) begin
      if (pop && in_valid && count == 3'(index + 1)) begin
        entry[index] <= incoming;
      end else if (pop) begin
        entry[index] <= behind;
      end else if (in_valid && count == 3'(index)) begin
        entry[index] <= incoming;
      end
    end
  end

  // Look up the history of the word's two channels
  logic [1:0] a_even;
  logic [1:0] b_even;
  logic [1:0] a_odd;
  logic [1:0] b_odd;

  cmp_context_model u_context (
    .clk       (clk),
    .rst_n     (rst_n),
    .restart   (restart),
    .update    (pop),
    .slot      (head.slot),
    .code_even (head.code_even),
    .code_odd  (head.code_odd),
    .a_even    (a_even),
    .b_even    (b_even),
    .a_odd     (a_odd),
    .b_odd     (b_odd)
  );

  // Place the head word against the word before it. The timestamp counts
  // adc_clk cycles and every cycle carries the next slot, so a word after
  // a step of d cycles has slot + d. A step of 1 is contiguous. In gap mode
  // a step of 2 to 1023 is a gap coded in the lanes. Any other word starts
  // a position event, which turns gap mode on until GAP_RUN contiguous
  // words in a row have passed, so that a full-rate stream carries no gap
  // bins. Every word that holds a lane's first sample after a restart
  // starts a position event, so that its restart packet gives the position.
  logic [1:0]  lead_words;
  logic        gap_mode;
  logic [7:0]  contiguous_run;
  logic [1:0]  previous_slot;
  logic [9:0]  previous_timestamp;
  logic [9:0]  step;
  logic [9:0]  skip;
  logic        slot_follows;
  logic        contiguous;
  logic        gap;
  logic        position;

  assign step = head.timestamp - previous_timestamp;
  assign skip = step - 10'd2;
  assign slot_follows = head.slot == previous_slot + step[1:0];
  assign contiguous = step == 10'd1;
  assign gap = step > 10'd1;
  assign position = (lead_words != 2'd0) || !slot_follows || !(contiguous || (gap_mode && gap));

  // Pick the target lanes. Sample n goes to lane n mod LANES, and with one
  // lane the two samples of a word go in two cycles.
  logic [1:0]       lane_even;
  logic [1:0]       lane_odd;
  logic             second_half;
  logic [1:0]       seq;
  logic [LANES-1:0] targeted;
  logic [LANES-1:0] takes_odd;
  logic [LANES-1:0] seq_bit0;
  logic [LANES-1:0] seq_bit1;
  logic [LANES-1:0] carries_gap;
  logic [LANES-1:0] carries_low;
  logic             lanes_ready;
  logic             fire;

  assign lane_odd = (lane_even == 2'(LANES - 1)) ? 2'd0 : lane_even + 2'd1;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      targeted[lane] = lane_even == 2'(lane) || lane_odd == 2'(lane);
      takes_odd[lane] = (LANES == 1) ? second_half : lane_odd == 2'(lane);
      {seq_bit1[lane], seq_bit0[lane]} = seq + {1'b0, takes_odd[lane]};
    end
  end

  // Pick the samples that code the word's gap. Sample 2w + (w mod 2) of
  // word w carries the flag and the skip count's upper bits, the other
  // sample the lower bits and any extension, so that the lanes share the gap
  // bins evenly. A single lane codes them all with the even sample, because
  // the decoder needs the word's slot before either sample.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (LANES == 1) begin
        carries_gap[lane] = !seq_bit0[lane];
        carries_low[lane] = 1'b0;
      end else begin
        carries_gap[lane] = seq_bit0[lane] == seq_bit1[lane];
        carries_low[lane] = seq_bit0[lane] != seq_bit1[lane];
      end
    end
  end

  // Hand a word over only when every target lane can take it, and never in
  // the restart cycle, when the lanes drop what they hold.
  assign lanes_ready = &(smp_ready | ~targeted);
  assign fire = head_valid && !restart && lanes_ready;
  assign pop = fire && (LANES > 1 || second_half);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      smp_valid[lane] = fire && targeted[lane];
      smp_code[lane] = takes_odd[lane] ? head.code_odd : head.code_even;
      smp_a[lane] = takes_odd[lane] ? a_odd : a_even;
      smp_b[lane] = takes_odd[lane] ? b_odd : b_even;
      smp_level[lane] = head.level;
      smp_position[lane] = position;
      smp_gap_flag[lane] = carries_gap[lane] && gap_mode && !position;
      smp_gap_low[lane] = carries_low[lane] && gap_mode && !position && gap;
      smp_slot[lane] = head.slot;
      smp_place[lane] = position ? head.timestamp : skip;
    end
  end

  // Number the samples and track the word order
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      lane_even <= 2'd0;
      second_half <= 1'b0;
      seq <= '0;
      lead_words <= (LANES == 3) ? 2'd2 : 2'd1;
      gap_mode <= 1'b0;
      contiguous_run <= '0;
      previous_slot <= 2'd0;
      previous_timestamp <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        assert (!smp_valid[lane] || smp_ready[lane]);
      end
      if (LANES == 1 && fire) begin
        second_half <= !second_half;
      end
      if (pop) begin
        lane_even <= (lane_odd == 2'(LANES - 1)) ? 2'd0 : lane_odd + 2'd1;
        seq <= seq + 2'd2;
        if (lead_words != 2'd0) begin
          lead_words <= lead_words - 2'd1;
        end
        if (position || !contiguous) begin
          gap_mode <= 1'b1;
          contiguous_run <= '0;
        end else if (contiguous_run == 8'(GAP_RUN - 1)) begin
          gap_mode <= 1'b0;
          contiguous_run <= '0;
        end else begin
          contiguous_run <= contiguous_run + 8'd1;
        end
        previous_slot <= head.slot;
        previous_timestamp <= head.timestamp;
      end
    end
  end

endmodule
