// Coder lane unit testbench

`timescale 1ns / 1ps

module cmp_lane_tb;

  localparam int MAX_LINES = 65536;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam real HALF_PERIOD = 4.255;

  // Run settings from plusargs
  string  case_dir;
  string  case_name;
  int     ready_percent;
  int     gap_percent;
  int     disturb_after;
  int     disturb_reset;
  int     ready_block;
  int     end_hold;
  int     seed;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        restart = 1'b0;
  logic        smp_valid = 1'b0;
  logic        smp_ready;
  logic [4:0]  smp_code = '0;
  logic [1:0]  smp_level = '0;
  logic [1:0]  smp_a = '0;
  logic [1:0]  smp_b = '0;
  logic        smp_position = 1'b0;
  logic        smp_gap_flag = 1'b0;
  logic        smp_gap_low = 1'b0;
  logic [1:0]  smp_slot = '0;
  logic [9:0]  smp_place = '0;
  logic [15:0] lane_data;
  logic        lane_valid;
  logic        lane_ready = 1'b0;
  logic        busy;
  logic        bin_coded;
  logic        bin_waiting;

  always #(HALF_PERIOD) clk = !clk;

  cmp_lane #(
    .LANES      (2),
    .LANE_INDEX (0)
  ) u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .restart       (restart),
    .smp_valid     (smp_valid),
    .smp_ready     (smp_ready),
    .smp_code      (smp_code),
    .smp_level     (smp_level),
    .smp_a         (smp_a),
    .smp_b         (smp_b),
    .smp_position  (smp_position),
    .smp_gap_flag  (smp_gap_flag),
    .smp_gap_low   (smp_gap_low),
    .smp_slot      (smp_slot),
    .smp_place     (smp_place),
    .lane_data     (lane_data),
    .lane_valid    (lane_valid),
    .lane_ready    (lane_ready),
    .busy          (busy),
    .bin_coded     (bin_coded),
    .bin_waiting   (bin_waiting)
  );

  // Expected streams, ended by a sentinel above the data bits
  logic [39:0] samples [MAX_LINES];
  logic [16:0] expected_events [MAX_LINES];
  logic [20:0] expected_data [MAX_LINES];
  logic        received_last [MAX_LINES];
  int          sample_total;
  int          event_total;
  int          data_total;

  int errors = 0;
  int cycle = 0;
  int last_progress = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= 10) begin
      $display("FAIL %s: too many errors", case_name);
      $finish;
    end
  endtask

  // Stream monitor
  int          event_index;
  int          data_index;
  int          header_left;
  int          data_left;
  logic        packet_end;
  int          packets_event;
  int          packets_data;
  int          packets_end;
  int          words_seen;

  task automatic monitor_clear();
    for (int i = 0; i < MAX_LINES; i++) begin
      received_last[i] = 1'b0;
    end
    event_index = 0;
    data_index = 0;
    header_left = 0;
    data_left = 0;
    packet_end = 1'b0;
  endtask

  task automatic check_event_word(input logic [15:0] word);
    if (event_index >= event_total) begin
      fail($sformatf("extra flagged word %04h", word));
    end else if (expected_events[event_index][15:0] !== word) begin
      fail($sformatf("flagged word %0d is %04h, expected %04h", event_index, word,
                     expected_events[event_index][15:0]));
    end
    event_index++;
  endtask

  // Compare the word now and its segment_last flag at the end, because an
  // empty end packet marks the word before it
  task automatic check_data_word(input logic [15:0] word, input logic last);
    if (data_index >= data_total) begin
      fail($sformatf("extra data word %04h", word));
    end else begin
      received_last[data_index] = last;
      if (expected_data[data_index][15:0] !== word) begin
        fail($sformatf("data word %0d is %04h, expected %04h", data_index, word,
                       expected_data[data_index][15:0]));
      end
    end
    data_index++;
  endtask

  task automatic mark_segment_end();
    if (data_index == 0 || data_index > data_total) begin
      fail("empty end packet without a data word before it");
    end else begin
      received_last[data_index - 1] = 1'b1;
    end
  endtask

  always @(posedge clk) begin
    if (rst_n && !restart && lane_valid && lane_ready) begin
      words_seen++;
      last_progress = cycle;
      if (header_left > 0) begin
        check_event_word(lane_data);
        header_left--;
      end else if (data_left > 0) begin
        check_data_word(lane_data, packet_end && (data_left == 1));
        data_left--;
      end else begin
        // Header: flags in 15:12, n in 4:0
        data_left = int'(lane_data[4:0]);
        packet_end = lane_data[12];
        if (lane_data[11:5] != 7'd0 || lane_data[4:0] > 5'd16) begin
          fail($sformatf("malformed header %04h", lane_data));
        end
        if (lane_data[15:12] != 4'd0) begin
          check_event_word(lane_data);
          header_left = 1 + int'(lane_data[15] || lane_data[13]);
          if (lane_data[12] && (lane_data[15:13] != 3'd0 || lane_data[4:0] > 5'd15)) begin
            fail($sformatf("end packet header %04h", lane_data));
          end
          if (lane_data[12] && lane_data[4:0] == 5'd0) begin
            mark_segment_end();
          end
          if (!lane_data[12] && lane_data[4:0] != 5'd0) begin
            fail($sformatf("event packet with data %04h", lane_data));
          end
          if (lane_data[12]) begin
            packets_end++;
          end else begin
            packets_event++;
          end
        end else begin
          packets_data++;
          if (lane_data[4:0] != 5'd16) begin
            fail($sformatf("data packet of %0d words", lane_data[4:0]));
          end
        end
      end
    end
  end

  // Protocol checks
  logic        held_valid = 1'b0;
  logic [15:0] held_data = '0;
  longint      coded_count;
  longint      waiting_count;
  int          collisions;
  int          lowest_space = 32;
  logic        reset_before = 1'b0;
  logic        restart_before = 1'b0;
  logic        ready_before = 1'b0;

  // lane_valid is registered, so it can only fall one edge after a reset or
  // restart is taken
  always @(posedge clk) begin
    cycle++;
    if (!rst_n && (smp_ready || (reset_before && lane_valid))) begin
      fail("lane port open in reset");
    end
    if (rst_n && restart_before && lane_valid) begin
      fail("lane word kept through a restart");
    end
    if (rst_n && !restart && ready_before && !u_dut.u_packer.advance) begin
      fail("packer waited for the output with lane_ready high");
    end
    reset_before = !rst_n;
    restart_before = restart;
    ready_before = lane_ready;
    if (held_valid && rst_n && !restart && !(lane_valid && lane_data == held_data)) begin
      fail("lane word changed before it was taken");
    end
    held_valid = rst_n && !restart && lane_valid && !lane_ready;
    held_data = lane_data;
    if (bin_coded && !bin_waiting) begin
      fail("bin coded without a bin waiting");
    end
    coded_count += longint'(bin_coded);
    waiting_count += longint'(bin_waiting);
    if (u_dut.u_packer.data_write && u_dut.u_packer.u_data_queue.full && !u_dut.u_packer.data_pop) begin
      fail("data queue overflow");
    end
    if (u_dut.u_packer.group_push && u_dut.u_packer.u_group_queue.full && !u_dut.u_packer.group_pop) begin
      fail("group queue overflow");
    end
    if (u_dut.u_packer.push_prev && u_dut.u_packer.drain_first_valid) begin
      fail("new word pushed ahead of the segment drain");
    end
    if (rst_n && !restart && int'(u_dut.u_packer.queue_space) < lowest_space) begin
      lowest_space = int'(u_dut.u_packer.queue_space);
    end
    if (rst_n && u_dut.u_packer.queue_space > 6'd32) begin
      fail("reservation counter out of range");
    end
    if (cycle - last_progress > WATCHDOG_CYCLES) begin
      $display("FAIL %s: watchdog, no progress for %0d cycles", case_name, WATCHDOG_CYCLES);
      $finish;
    end
  end

  // Read data is undefined when the write port writes the same address on
  // the read edge, so corrupt it up to the capture edge that follows.
  logic collide;

  always @(posedge clk) begin
    collide = u_dut.u_coder.u_state_memory.write_enable && u_dut.u_coder.u_state_memory.read_enable
           && (u_dut.u_coder.u_state_memory.write_address == u_dut.u_coder.u_state_memory.read_address);
    collisions += int'(collide);
    #0.1;
    if (collide) begin
      force u_dut.u_coder.u_state_memory.read_data = 16'($urandom);
    end else begin
      release u_dut.u_coder.u_state_memory.read_data;
    end
  end

  // Random ready, per cycle or held in blocks of up to ready_block cycles,
  // and held low for end_hold cycles after the last sample of a segment
  int block_left = 0;
  int hold_until = 0;

  always @(posedge clk) begin
    if (cycle < hold_until) begin
      lane_ready <= 1'b0;
    end else if (ready_block == 0) begin
      lane_ready <= ($urandom_range(99) < ready_percent);
    end else if (block_left == 0) begin
      lane_ready <= ($urandom_range(99) < ready_percent);
      block_left = $urandom_range(ready_block, 1);
    end else begin
      block_left--;
    end
  end

  // Sample driver
  task automatic send_sample(input logic [39:0] line);
    {smp_gap_flag, smp_gap_low} = line[38:37];
    {smp_position, smp_slot, smp_place} = line[35:23];
    {smp_level, smp_a, smp_b, smp_code} = line[10:0];
    smp_valid = 1'b1;
    do begin
      @(posedge clk);
    end while (!smp_ready);
    #0.1;
    smp_valid = 1'b0;
    last_progress = cycle;
  endtask

  task automatic wait_idle_gap();
    do begin
      @(posedge clk);
    end while (bin_waiting);
    repeat (100) @(posedge clk);
    #0.1;
  endtask

  task automatic feed(input int count);
    for (int i = 0; i < count; i++) begin
      send_sample(samples[i]);
      if (samples[i][36] && end_hold > 0) begin
        hold_until = cycle + end_hold;
      end
      if (samples[i][36]) begin
        wait_idle_gap();
      end else if ($urandom_range(99) < gap_percent) begin
        repeat ($urandom_range(20, 1)) @(posedge clk);
        #0.1;
      end
      if ((i + 1) % 1000 == 0) begin
        $display("  %0d samples in, %0d words out, cycle %0d", i + 1, words_seen, cycle);
      end
    end
  endtask

  task automatic pulse_restart();
    @(posedge clk);
    #0.1;
    restart = 1'b1;
    @(posedge clk);
    #0.1;
    restart = 1'b0;
    monitor_clear();
  endtask

  task automatic start_lane();
    int init_cycles;
    pulse_restart();
    init_cycles = 0;
    while (!smp_ready) begin
      @(posedge clk);
      #0.1;
      init_cycles++;
    end
    if (init_cycles < 512) begin
      fail($sformatf("sample port open %0d cycles after restart", init_cycles));
    end
    coded_count = 0;
    waiting_count = 0;
  endtask

  function automatic int count_lines(input string kind);
    int n = 0;
    while (n < MAX_LINES) begin
      if (kind == "in" && samples[n][39]) break;
      if (kind == "events" && expected_events[n][16]) break;
      if (kind == "data" && expected_data[n][20]) break;
      n++;
    end
    return n;
  endfunction

  initial begin
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
    if (!$value$plusargs("case=%s", case_name)) case_name = "lane_l0";
    if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 100;
    if (!$value$plusargs("gaps=%d", gap_percent)) gap_percent = 0;
    if (!$value$plusargs("disturb=%d", disturb_after)) disturb_after = 0;
    if (!$value$plusargs("reset=%d", disturb_reset)) disturb_reset = 0;
    if (!$value$plusargs("block=%d", ready_block)) ready_block = 0;
    if (!$value$plusargs("endhold=%d", end_hold)) end_hold = 0;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));

    // Load the case
    for (int i = 0; i < MAX_LINES; i++) begin
      samples[i] = '1;
      expected_events[i] = '1;
      expected_data[i] = '1;
    end
    $readmemh({case_dir, "/", case_name, ".in.hex"}, samples);
    $readmemh({case_dir, "/", case_name, ".events.hex"}, expected_events);
    $readmemh({case_dir, "/", case_name, ".data.hex"}, expected_data);
    sample_total = count_lines("in");
    event_total = count_lines("events");
    data_total = count_lines("data");
    $display("case %s: %0d samples, %0d flagged words, %0d data words, ready %0d%% in blocks of %0d, gaps %0d%%, end hold %0d",
             case_name, sample_total, event_total, data_total, ready_percent, ready_block, gap_percent,
             end_hold);
    if (sample_total == 0 || event_total == 0 || data_total == 0) begin
      $display("FAIL %s: case files missing or empty", case_name);
      $finish;
    end

    // Reset, then restart as the top does
    monitor_clear();
    repeat (5) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    start_lane();

    // Disturb the lane in mid-traffic, then start the case again
    if (disturb_after > 0) begin
      feed(disturb_after);

      // Hold lane_ready low and feed on until a word is shown, so that the
      // disturb finds both output entries in use
      hold_until = WATCHDOG_CYCLES * 100;
      for (int i = disturb_after; i < sample_total && !lane_valid; i++) begin
        send_sample(samples[i]);
      end
      repeat ($urandom_range(12, 2)) @(posedge clk);
      #0.1;
      $display("  %s in mid-traffic: busy %0b, lane_valid %0b, %0d words out",
               (disturb_reset != 0) ? "reset" : "restart", busy, lane_valid, words_seen);
      if (disturb_reset != 0) begin
        rst_n = 1'b0;
        repeat (16) @(posedge clk);
        #0.1;
        rst_n = 1'b1;
      end
      hold_until = 0;
      start_lane();
    end

    feed(sample_total);

    // Drain
    while (busy) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);

    $display("  packets: %0d event, %0d data, %0d end; %0d memory collisions; lowest queue space %0d",
             packets_event, packets_data, packets_end, collisions, lowest_space);
    $display("  bins coded %0d, cycles with a bin waiting %0d, ratio %0.4f", coded_count,
             waiting_count, real'(coded_count) / real'(waiting_count));
    if (event_index != event_total) begin
      fail($sformatf("%0d flagged words received, %0d expected", event_index, event_total));
    end
    if (data_index != data_total) begin
      fail($sformatf("%0d data words received, %0d expected", data_index, data_total));
    end
    for (int i = 0; i < data_index && i < data_total; i++) begin
      if (received_last[i] !== expected_data[i][16]) begin
        fail($sformatf("segment_last of data word %0d is %0b, expected %0b", i, received_last[i],
                       expected_data[i][16]));
      end
    end
    if (ready_percent >= 100 && end_hold == 0 && coded_count != waiting_count) begin
      fail("lane lost cycles with lane_ready high");
    end
    if (errors == 0) begin
      $display("PASS %s", case_name);
    end else begin
      $display("FAIL %s: %0d errors", case_name, errors);
    end
    $finish;
  end

endmodule
