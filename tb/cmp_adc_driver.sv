// ADC bus driver

module cmp_adc_driver
  import cmp_tb_pkg::*;
(
  input  logic        adc_clk,
  output logic [22:0] adc_bus0,
  output logic [22:0] adc_bus1,
  output logic [22:0] adc_bus2,
  output logic [22:0] adc_bus3
);

  localparam int MAX_LINES = 8192;
  localparam logic [95:0] END_MARK = {4'hF, 92'd0};

  typedef enum int {IDLE, PLAY, RANDOM} mode_type;

  logic [95:0] lines [MAX_LINES];
  int line_count;

  mode_type mode;
  int play_index;
  int play_end;
  bit play_loop;

  // Random traffic settings, one valid chance in 256ths per partition
  int valid_chance [PARTITIONS];
  int large_chance;
  bit [PARTITIONS-1:0] enabled;

  // Fixed charges for directed cases, -1 for random
  int fixed_even;
  int fixed_odd;
  random_source source;

  // Valid words only in the cycles of even slots, and charges as a
  // baseline with decaying pulses on each channel
  bit alternate;
  bit pulses;
  int pulse_height [PARTITIONS][8];

  // Bookkeeping for the checks
  longint cycle;
  longint words_driven [PARTITIONS];
  int slot_count;

  // Word placement of each partition and the gap bins that it gives each
  // lane. They match the partition's while no word is lost and no adc reset
  // comes between two words.
  localparam int GAP_SHORT = 15;
  int gap_run;
  longint placed_words [PARTITIONS];
  longint previous_cycle [PARTITIONS];
  logic [1:0] previous_slot [PARTITIONS];
  bit gap_mode [PARTITIONS];
  int contiguous_run [PARTITIONS];
  longint position_words [PARTITIONS];
  longint gap_bins [PARTITIONS][LANES];

  initial begin
    adc_bus0 = '0;
    adc_bus1 = '0;
    adc_bus2 = '0;
    adc_bus3 = '0;
    mode = IDLE;
    line_count = 0;
    play_index = 0;
    play_end = 0;
    play_loop = 1'b0;
    large_chance = 64;
    enabled = '1;
    fixed_even = -1;
    fixed_odd = -1;
    alternate = 1'b0;
    pulses = 1'b0;
    cycle = 0;
    slot_count = 0;
    source = new(64'd1);
    for (int p = 0; p < PARTITIONS; p++) begin
      valid_chance[p] = 256;
      for (int channel = 0; channel < 8; channel++) pulse_height[p][channel] = 0;
    end
    restart_placement();
    clear_counts();

    // Take the run of contiguous words that ends gap mode as specified,
    // unless the bad input asks for another
    if (!$value$plusargs("gap_run=%d", gap_run)) gap_run = 256;
  end

  task automatic load(input string path);
    for (int i = 0; i < MAX_LINES; i++) lines[i] = END_MARK;
    $readmemh(path, lines);
    line_count = 0;
    while (line_count < MAX_LINES && lines[line_count][95:92] == 4'h0) line_count++;
    if (line_count == 0) fail($sformatf("no ADC lines read from %s", path));
    if (line_count == MAX_LINES) fail($sformatf("%s holds more than %0d lines", path, MAX_LINES));
    note($sformatf("read %0d ADC lines from %s", line_count, path));
  endtask

  function automatic void seed(logic [63:0] value);
    source = new(value);
  endfunction

  function automatic void clear_counts();
    for (int p = 0; p < PARTITIONS; p++) begin
      words_driven[p] = 0;
      position_words[p] = 0;
      for (int lane = 0; lane < LANES; lane++) gap_bins[p][lane] = 0;
    end
  endfunction

  // Number the words from 0 again, as a restart does
  function automatic void restart_placement();
    for (int p = 0; p < PARTITIONS; p++) begin
      placed_words[p] = 0;
      previous_cycle[p] = 0;
      previous_slot[p] = 2'd0;
      gap_mode[p] = 1'b0;
      contiguous_run[p] = 0;
    end
  endfunction

  // Place a word against the word before it. The cycle stands for the
  // timestamp, which counts the same edges. Sample 2w + (w mod 2) of word w
  // carries the gap flag and the count's upper bits, the other sample the
  // lower bits and any extension. With one lane the even sample codes them all.
  function automatic void place_word(int partition, logic [1:0] slot);
    longint word;
    int step;
    bit position;
    bit contiguous;
    int carrier;
    int other;
    int low_bins;

    word = placed_words[partition];
    step = int'((cycle - previous_cycle[partition]) % 1024);
    position = 2 * word < LANES || slot != 2'(previous_slot[partition] + 2'(step)) || step == 0
               || (step > 1 && !gap_mode[partition]);
    contiguous = !position && step == 1;

    // Add the word's gap bins to its lanes
    if (gap_mode[partition] && !position) begin
      carrier = int'(2 * word + word % 2);
      other = int'(2 * word + 1 - word % 2);
      low_bins = contiguous ? 0 : ((step - 2 < GAP_SHORT) ? 2 : 12);
      if (LANES == 1) begin
        gap_bins[partition][0] += (contiguous ? 1 : 3) + low_bins;
      end else begin
        gap_bins[partition][carrier % LANES] += contiguous ? 1 : 3;
        gap_bins[partition][other % LANES] += low_bins;
      end
    end
    if (position) position_words[partition]++;

    // Keep gap mode until gap_run contiguous words in a row
    if (!contiguous) begin
      gap_mode[partition] = 1'b1;
      contiguous_run[partition] = 0;
    end else if (contiguous_run[partition] == gap_run - 1) begin
      gap_mode[partition] = 1'b0;
      contiguous_run[partition] = 0;
    end else begin
      contiguous_run[partition]++;
    end
    previous_cycle[partition] = cycle;
    previous_slot[partition] = slot;
    placed_words[partition]++;
  endfunction

  // Play lines first to last once, or over and over
  task automatic start_play(input int first, input int last, input bit repeat_lines);
    play_index = first;
    play_end = last;
    play_loop = repeat_lines;
    mode = PLAY;
  endtask

  task automatic play_all();
    start_play(0, line_count, 1'b0);
    wait (mode == IDLE);
  endtask

  function automatic void start_random();
    mode = RANDOM;
  endfunction

  function automatic void stop();
    mode = IDLE;
  endfunction

  // Random traffic settings as they are after power-on
  function automatic void defaults();
    mode = IDLE;
    large_chance = 64;
    enabled = '1;
    fixed_even = -1;
    fixed_odd = -1;
    alternate = 1'b0;
    pulses = 1'b0;
    for (int p = 0; p < PARTITIONS; p++) valid_chance[p] = 256;
  endfunction

  // Drive exactly count cycles of random traffic. The mode changes on the
  // falling edge, so the count does not depend on the order of processes at
  // the rising edge.
  task automatic drive(input int count);
    @(negedge adc_clk);
    mode = RANDOM;
    repeat (count) @(negedge adc_clk);
    mode = IDLE;
  endtask

  // Charge of one channel: 8 to 15, plus a pulse that starts at up to 945
  // and falls by 3/8 on each of the channel's later samples
  function automatic logic [9:0] pulse_charge(int partition, int channel);
    int height;
    height = pulse_height[partition][channel];
    if (height == 0 && source.below(32) == 0) height = source.between(64, 945);
    pulse_height[partition][channel] = (height * 5 / 8 < 8) ? 0 : height * 5 / 8;
    return 10'(source.between(8, 15) + height);
  endfunction

  function automatic logic [22:0] random_word(int partition, int slot);
    logic [9:0] even;
    logic [9:0] odd;
    bit valid;
    valid = enabled[partition] && (source.below(256) < valid_chance[partition]);
    if (alternate) valid = enabled[partition] && slot % 2 == 0;
    even = (source.below(256) < large_chance) ? 10'(source.below(1024)) : 10'(source.below(48));
    odd = (source.below(256) < large_chance) ? 10'(source.below(1024)) : 10'(source.below(48));
    if (pulses && valid) begin
      even = pulse_charge(partition, 2 * slot);
      odd = pulse_charge(partition, 2 * slot + 1);
    end
    if (fixed_even >= 0) even = 10'(fixed_even);
    if (fixed_odd >= 0) odd = 10'(fixed_odd);
    return valid ? {1'b1, 2'(slot), odd, even} : {1'b0, 2'(slot), 20'd0};
  endfunction

  // Drive one word per partition and cycle. The slot follows the cycle, as
  // the ADC array sends it, so a skipped cycle is a discontinuity.
  always @(posedge adc_clk) begin
    logic [22:0] words [PARTITIONS];
    cycle = cycle + 1;
    for (int p = 0; p < PARTITIONS; p++) words[p] = '0;
    case (mode)
      PLAY: begin
        for (int p = 0; p < PARTITIONS; p++) words[p] = lines[play_index][23*p +: 23];
        if (play_index + 1 < play_end) begin
          play_index = play_index + 1;
        end else if (play_loop) begin
          play_index = 0;
        end else begin
          mode = IDLE;
        end
      end
      RANDOM: begin
        for (int p = 0; p < PARTITIONS; p++) words[p] = random_word(p, slot_count % 4);
      end
      default: ;
    endcase
    slot_count = slot_count + 1;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (words[p][22]) begin
        words_driven[p] = words_driven[p] + 1;
        place_word(p, words[p][21:20]);
      end
    end
    adc_bus0 <= words[0];
    adc_bus1 <= words[1];
    adc_bus2 <= words[2];
    adc_bus3 <= words[3];
  end

endmodule
