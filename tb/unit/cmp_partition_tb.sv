// Partition unit testbench

`timescale 1ps / 1ps

module cmp_partition_tb;

  parameter int LANES = 2;

  localparam int CORE_HALF = 4255;
  localparam int ADC_HALF = 12500;
  localparam int MAXC[4] = '{16, 8, 4, 2};
  localparam int MAGNITUDE_BITS[4] = '{4, 3, 2, 1};

  logic core_clk = 1'b0;
  logic adc_clk = 1'b0;

  always #(CORE_HALF) core_clk = !core_clk;
  always #(ADC_HALF) adc_clk = !adc_clk;

  logic                core_rst_n = 1'b0;
  logic                adc_rst_n = 1'b0;
  logic                restart = 1'b0;
  logic [22:0]         adc_bus = '0;
  logic [LANES*16-1:0] lane_data;
  logic [LANES-1:0]    lane_valid;
  logic [LANES-1:0]    lane_ready = '1;
  logic                cfg_valid = 1'b0;
  logic                cfg_write = 1'b0;
  logic [9:0]          cfg_addr = '0;
  logic [15:0]         cfg_wdata = '0;
  logic [15:0]         cfg_rdata;
  logic                cfg_rvalid;
  logic [1:0]          rate_level = 2'd0;
  logic                status_busy;
  logic                status_lost;
  logic                status_pending;
  logic [3:0]          scan_out;

  cmp_partition #(
    .LANES (LANES)
  ) dut (
    .core_clk       (core_clk),
    .adc_clk        (adc_clk),
    .core_rst_n     (core_rst_n),
    .adc_rst_n      (adc_rst_n),
    .restart        (restart),
    .adc_bus        (adc_bus),
    .lane_data      (lane_data),
    .lane_valid     (lane_valid),
    .lane_ready     (lane_ready),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata),
    .cfg_rvalid     (cfg_rvalid),
    .rate_level     (rate_level),
    .status_busy    (status_busy),
    .status_lost    (status_lost),
    .status_pending (status_pending),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out)
  );

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endfunction

  // Reference state
  typedef struct {
    int timestamp;
    int slot;
    int odd;
    int even;
    int level;
  } word_t;

  int    breakpoint[4][16];
  word_t sent[$];
  int    adc_timestamp = 0;
  bit    level_from_dut = 1'b0;
  int    delivered_words = 0;

  function automatic void reset_table();
    for (int level = 0; level < 4; level++) begin
      for (int index = 0; index < 16; index++) begin
        breakpoint[level][index] = (16 + index * (32 << level) > 1023) ? 1023 : 16 + index * (32 << level);
      end
    end
  endfunction

  function automatic int requantize(int level, int charge);
    int code = 0;
    for (int index = 0; index < 16; index++) begin
      if (breakpoint[level][index] <= charge) begin
        code++;
      end
    end
    return (code > MAXC[level]) ? MAXC[level] : code;
  endfunction

  // Follow the partition's port register on the adc reset
  logic adc_reset_seen_n = 1'b0;

  always @(posedge adc_clk) begin
    adc_reset_seen_n <= adc_rst_n;
  end

  // Record every bus word as the capture register takes it
  always @(posedge adc_clk) begin
    if (!adc_reset_seen_n) begin
      adc_timestamp <= 0;
    end else begin
      adc_timestamp <= (adc_timestamp + 1) % 1024;
      if (adc_bus[22]) begin
        sent.push_back('{adc_timestamp, int'(adc_bus[21:20]), int'(adc_bus[19:10]), int'(adc_bus[9:0]),
                         int'(rate_level)});
      end
    end
  end

  // Expected sample stream at the lane inputs
  int    sample_number = 0;
  int    history[8][2];
  bit    first_word = 1'b1;
  int    previous_slot = 0;
  int    previous_timestamp = 0;
  word_t current;
  int    current_half = 2;
  bit    current_position;
  bit    current_gap;
  bit    current_gap_mode;
  int    current_skip;
  bit    gap_mode = 1'b0;
  int    contiguous_run = 0;
  int    lane_bins[3] = '{0, 0, 0};
  int    checked_samples = 0;

  // With one lane a restart can fall between the two samples of a word. The
  // word is then handed over again as the first word of the new stream.
  function automatic void model_restart();
    sample_number = 0;
    first_word = 1'b1;
    gap_mode = 1'b0;
    contiguous_run = 0;
    for (int channel = 0; channel < 8; channel++) begin
      history[channel] = '{0, 0};
    end
    if (current_half == 1) begin
      current_half = 0;
      current_position = 1'b1;
      current_gap_mode = 1'b0;
      first_word = 1'b0;
      gap_mode = 1'b1;
    end
  endfunction

  // Compare one sample handed to a lane
  task automatic check_sample();
    int lane;
    int charge;
    int level;
    int code;
    int channel;
    int a;
    int b;
    int step;
    bit carrier;
    bit low;
    int count;
    bit expect_flag;
    bit expect_low;
    int place;
    if (current_half == 2) begin
      if (sent.size() == 0) begin
        fail("sample handed over with no word sent");
        return;
      end
      current = sent.pop_front();
      current_half = 0;
      step = (current.timestamp - previous_timestamp + 1024) % 1024;
      current_gap = step != 1;
      current_skip = step - 2;
      current_gap_mode = gap_mode;
      current_position = first_word || sample_number < LANES
                      || current.slot != (previous_slot + step) % 4
                      || !(step == 1 || (gap_mode && step >= 2));
      if (current_position || step != 1) begin
        gap_mode = 1'b1;
        contiguous_run = 0;
      end else if (contiguous_run == 255) begin
        gap_mode = 1'b0;
        contiguous_run = 0;
      end else begin
        contiguous_run++;
      end
      first_word = 1'b0;
      previous_slot = current.slot;
      previous_timestamp = current.timestamp;
      delivered_words++;
    end
    lane = sample_number % LANES;
    charge = (current_half == 0) ? current.even : current.odd;
    channel = 2 * current.slot + current_half;
    if (!dut.smp_valid[lane]) begin
      fail($sformatf("sample %0d expected on lane %0d", sample_number, lane));
    end
    level = level_from_dut ? int'(dut.smp_level[lane]) : current.level;
    if (level_from_dut && level < current.level) begin
      fail($sformatf("sample %0d level %0d below the rate level %0d", sample_number, level, current.level));
    end
    code = requantize(level, charge);
    place = current_position ? current.timestamp : current_gap ? current_skip : 10'h3FF;
    a = (history[channel][0] > 3) ? 3 : history[channel][0];
    b = (history[channel][1] > 3) ? 3 : history[channel][1];
    if (dut.smp_code[lane] != 5'(code) || dut.smp_level[lane] != 2'(level)
        || dut.smp_a[lane] != 2'(a) || dut.smp_b[lane] != 2'(b)
        || dut.smp_position[lane] != current_position || dut.smp_slot[lane] != 2'(current.slot)
        || dut.smp_place[lane] != 10'(place)) begin
      fail($sformatf("sample %0d lane %0d: got code %0d level %0d a %0d b %0d pos %0d slot %0d place %0d, expected %0d %0d %0d %0d %0d %0d %0d",
                     sample_number, lane, dut.smp_code[lane], dut.smp_level[lane], dut.smp_a[lane],
                     dut.smp_b[lane], dut.smp_position[lane], dut.smp_slot[lane], dut.smp_place[lane],
                     code, level, a, b, current_position, current.slot, place));
    end
    carrier = (LANES == 1) ? (sample_number % 2 == 0) : (sample_number % 2 == (sample_number / 2) % 2);
    low = LANES > 1 && !carrier;
    count = (current_skip > 14) ? 15 : current_skip;
    expect_flag = carrier && current_gap_mode && !current_position;
    expect_low = low && current_gap_mode && !current_position && current_gap;
    if (dut.smp_gap_flag[lane] != expect_flag || dut.smp_gap_low[lane] != expect_low) begin
      fail($sformatf("sample %0d lane %0d: gap flag %0d low %0d, expected %0d %0d",
                     sample_number, lane, dut.smp_gap_flag[lane], dut.smp_gap_low[lane], expect_flag, expect_low));
    end
    if (expect_flag) lane_bins[lane] += !current_gap ? 1 : (LANES == 1) ? ((count == 15) ? 15 : 5) : 3;
    if (expect_low) lane_bins[lane] += (count == 15) ? 12 : 2;
    history[channel][1] = history[channel][0];
    history[channel][0] = code;
    lane_bins[lane] += (code == 0) ? 1 : 1 + MAGNITUDE_BITS[level];
    sample_number++;
    checked_samples++;
    current_half++;
  endtask

  always @(posedge core_clk) begin
    int handed;
    handed = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (dut.smp_valid[lane]) begin
        handed++;
        if (!dut.smp_ready[lane]) begin
          fail($sformatf("lane %0d offered a sample while not ready", lane));
        end
      end
    end
    for (int index = 0; index < handed; index++) begin
      check_sample();
    end
    if (dut.restart_seen) begin
      if (handed != 0) begin
        fail("sample handed over in the restart cycle");
      end
      model_restart();
    end
  end

  // Check the configuration answer of every request
  logic [1:0] request_delay = '0;

  always @(posedge core_clk) begin
    if (cfg_rvalid != request_delay[1]) begin
      fail($sformatf("cfg_rvalid %0d, expected %0d", cfg_rvalid, request_delay[1]));
    end
    if (!cfg_rvalid && cfg_rdata != 16'd0) begin
      fail("cfg_rdata not 0 outside an answer");
    end
    request_delay <= {request_delay[0], cfg_valid && core_rst_n};
  end

  // Configuration access. Stimulus changes and is sampled at the falling
  // edge, half a period away from the design's edges.
  logic [15:0] answer;

  task automatic cfg_access(input bit write, input logic [9:0] address, input logic [15:0] data);
    @(negedge core_clk);
    cfg_valid <= 1'b1;
    cfg_write <= write;
    cfg_addr <= address;
    cfg_wdata <= data;
    @(negedge core_clk);
    cfg_valid <= 1'b0;
    @(negedge core_clk);
    answer = cfg_rdata;
    if (write && cfg_rdata != 16'd0) begin
      fail($sformatf("write to %03h answered %04h", address, cfg_rdata));
    end
  endtask

  task automatic cfg_read(input logic [9:0] address, output logic [15:0] value);
    cfg_access(1'b0, address, 16'd0);
    value = answer;
  endtask

  task automatic cfg_expect(input logic [9:0] address, input logic [15:0] expected, input string what);
    logic [15:0] value;
    cfg_read(address, value);
    if (value != expected) begin
      fail($sformatf("%s: read %03h gave %04h, expected %04h", what, address, value, expected));
    end
  endtask

  // ADC traffic, one bus word per call
  task automatic adc_word(input int slot, input int odd, input int even);
    @(negedge adc_clk);
    adc_bus <= {1'b1, 2'(slot), 10'(odd), 10'(even)};
  endtask

  task automatic adc_idle(input int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge adc_clk);
      adc_bus <= '0;
    end
  endtask

  task automatic wait_drained(input string what);
    int cycles = 0;
    adc_idle(2);
    while ((sent.size() != 0 || current_half == 1 || status_busy) && cycles < 200000) begin
      @(negedge core_clk);
      cycles++;
    end
    if (cycles >= 200000) begin
      fail($sformatf("%s: partition did not drain, %0d words left", what, sent.size()));
    end
  endtask

  task automatic pulse_restart();
    @(negedge core_clk);
    restart <= 1'b1;
    @(negedge core_clk);
    restart <= 1'b0;
    repeat (3) @(negedge core_clk);
    while (!(&dut.smp_ready)) begin
      @(negedge core_clk);
    end
  endtask

  // Send a burst of contiguous words from a list of charges
  task automatic send_charges(input int charges[$], input int start_slot);
    int slot = start_slot;
    for (int index = 0; index + 1 < charges.size(); index += 2) begin
      adc_word(slot, charges[index + 1], charges[index]);
      slot = (slot + 1) % 4;
    end
    adc_idle(1);
  endtask

  // Tests
  logic [15:0] value;
  logic [15:0] high;
  int          words;
  int          dropped;
  int          settled;
  int          charges[$];

  initial begin
    reset_table();
    model_restart();

    $display("partition_tb: reset, LANES = %0d", LANES);
    repeat (20) @(negedge adc_clk);
    @(negedge adc_clk);
    adc_rst_n <= 1'b1;
    @(negedge core_clk);
    core_rst_n <= 1'b1;

    // Wait for the port's reset register before the first restart
    repeat (2) @(negedge core_clk);
    pulse_restart();

    $display("partition_tb: breakpoint reset values");
    for (int entry = 0; entry < 64; entry++) begin
      cfg_expect(10'(entry), 16'(breakpoint[entry / 16][entry % 16]), "reset table");
    end
    cfg_expect(10'h041, 16'd0, "samples read after reset");
    cfg_expect(10'h040, 16'd0, "lost count after reset");

    $display("partition_tb: capture and word order");
    for (int index = 0; index < 24; index++) begin
      adc_word(index % 4, (index * 37) % 1024, (index * 91) % 1024);
    end
    adc_idle(3);
    // Break the order with a gap, a skipped slot and a repeated slot
    adc_word(0, 100, 200);
    adc_word(1, 300, 400);
    adc_word(3, 500, 600);
    adc_word(0, 700, 800);
    adc_word(0, 900, 1000);
    adc_idle(1);
    adc_word(1, 10, 20);
    adc_word(2, 30, 40);
    wait_drained("word order");

    for (int level = 0; level < 4; level++) begin
      $display("partition_tb: requantization at level %0d", level);
      rate_level <= 2'(level);
      repeat (8) @(negedge core_clk);
      charges.delete();
      charges.push_back(0);
      charges.push_back(1023);
      for (int index = 0; index < 16; index++) begin
        charges.push_back(breakpoint[level][index] - 1 < 0 ? 0 : breakpoint[level][index] - 1);
        charges.push_back(breakpoint[level][index]);
        charges.push_back(breakpoint[level][index] + 1 > 1023 ? 1023 : breakpoint[level][index] + 1);
        charges.push_back($urandom_range(1023));
      end
      send_charges(charges, 0);
      wait_drained("requantization");
      cfg_read(10'h04F, value);
      if (value[5:4] != 2'(level) || value[7:6] != 2'd0) begin
        fail($sformatf("status %04h at rate level %0d", value, level));
      end
    end

    $display("partition_tb: table writes");
    for (int entry = 0; entry < 64; entry++) begin
      breakpoint[entry / 16][entry % 16] = $urandom_range(1023);
      cfg_access(1'b1, 10'(entry), 16'hFC00 | 16'(breakpoint[entry / 16][entry % 16]));
    end
    for (int entry = 0; entry < 64; entry++) begin
      cfg_expect(10'(entry), 16'(breakpoint[entry / 16][entry % 16]), "written table");
    end
    // Read right behind a write to the same entry
    @(negedge core_clk);
    cfg_valid <= 1'b1;
    cfg_write <= 1'b1;
    cfg_addr <= 10'h025;
    cfg_wdata <= 16'd333;
    @(negedge core_clk);
    cfg_write <= 1'b0;
    @(negedge core_clk);
    cfg_valid <= 1'b0;
    @(negedge core_clk);
    if (cfg_rdata != 16'd333) begin
      fail($sformatf("read behind a write gave %0d", cfg_rdata));
    end
    breakpoint[2][5] = 333;
    for (int level = 0; level < 4; level++) begin
      rate_level <= 2'(level);
      repeat (8) @(negedge core_clk);
      charges.delete();
      for (int index = 0; index < 16; index++) begin
        charges.push_back(breakpoint[level][index]);
        charges.push_back(breakpoint[level][index] == 0 ? 0 : breakpoint[level][index] - 1);
        charges.push_back($urandom_range(1023));
      end
      charges.push_back(0);
      send_charges(charges, 2);
      wait_drained("written table");
    end
    reset_table();
    for (int entry = 0; entry < 64; entry++) begin
      cfg_access(1'b1, 10'(entry), 16'(breakpoint[entry / 16][entry % 16]));
    end

    $display("partition_tb: restart in mid-stream");
    rate_level <= 2'd1;
    fork
      begin
        for (int index = 0; index < 40; index++) begin
          adc_word(index % 4, $urandom_range(1023), $urandom_range(1023));
        end
        adc_idle(1);
      end
      begin
        repeat (60) @(negedge core_clk);
        pulse_restart();
      end
    join
    wait_drained("restart");

    $display("partition_tb: counters");
    cfg_access(1'b1, 10'h050, 16'd1);
    cfg_expect(10'h041, 16'd0, "samples read after clear");
    cfg_expect(10'h042, 16'd0, "samples read high after clear");
    for (int lane = 0; lane < LANES; lane++) begin
      cfg_expect(10'(10'h043 + 4 * lane), 16'd0, "bins coded after clear");
      cfg_expect(10'(10'h045 + 4 * lane), 16'd0, "bins waiting after clear");
      lane_bins[lane] = 0;
    end
    delivered_words = 0;
    rate_level <= 2'd3;
    repeat (8) @(negedge core_clk);
    // Latch the high half below 65,536 samples, then run past it
    words = 32000;
    for (int index = 0; index < 33000; index++) begin
      if (index == words) begin
        wait_drained("counters below 65,536");
        cfg_expect(10'h041, 16'(2 * words), "samples read low");
      end
      if (index % 8000 == 0) begin
        $display("partition_tb: counters, word %0d", index);
      end
      adc_word(index % 4, ($urandom_range(7) == 0) ? $urandom_range(1023) : $urandom_range(300),
               $urandom_range(1023));
      // One lane carries only a third of the full rate at two bins a sample
      // and an event packet for every word
      if (LANES == 1) begin
        adc_idle(2);
      end
    end
    words = 33000;
    wait_drained("counters");
    cfg_expect(10'h042, 16'd0, "high half latched before the wrap");
    cfg_read(10'h041, value);
    cfg_read(10'h042, high);
    if ({high, value} != 32'(2 * words) || delivered_words != words) begin
      fail($sformatf("samples read %0d, delivered %0d words, sent %0d", {high, value}, delivered_words, words));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      cfg_read(10'(10'h043 + 4 * lane), value);
      cfg_read(10'(10'h044 + 4 * lane), high);
      if ({high, value} != 32'(lane_bins[lane])) begin
        fail($sformatf("lane %0d bins coded %0d, expected %0d", lane, {high, value}, lane_bins[lane]));
      end
    end
    for (int lane = LANES; lane < 3; lane++) begin
      cfg_expect(10'(10'h043 + 4 * lane), 16'd0, "absent lane");
    end

    $display("partition_tb: overflow and lost count");
    rate_level <= 2'd0;
    level_from_dut = 1'b1;
    lane_ready <= '0;
    delivered_words = 0;
    repeat (8) @(negedge core_clk);
    words = 1200;
    for (int index = 0; index < words; index++) begin
      adc_word(index % 4, $urandom_range(1023), $urandom_range(1023));
    end
    adc_idle(4);
    repeat (40) @(negedge core_clk);
    cfg_read(10'h04F, value);
    if (value[7:6] != 2'd3 || !value[15]) begin
      fail($sformatf("status %04h with the burst buffer full", value));
    end
    if (!status_lost || !status_pending) begin
      fail("status_lost or status_pending low with the burst buffer full");
    end
    lane_ready <= '1;
    // Words that never reach a lane were dropped at the capture
    while (status_busy || sent.size() > 0) begin
      settled = delivered_words;
      repeat (200) @(negedge core_clk);
      if (settled == delivered_words && !status_busy) begin
        break;
      end
    end
    dropped = sent.size();
    sent.delete();
    $display("partition_tb: %0d of %0d words dropped", dropped, words);
    if (dropped == 0 || delivered_words + dropped != words) begin
      fail($sformatf("delivered %0d and dropped %0d of %0d words", delivered_words, dropped, words));
    end
    cfg_expect(10'h040, 16'(2 * dropped), "lost count");
    level_from_dut = 1'b0;
    cfg_access(1'b1, 10'h050, 16'd1);
    cfg_expect(10'h040, 16'd0, "lost count right after clear");
    repeat (100) @(negedge core_clk);
    cfg_expect(10'h040, 16'd0, "lost count after clear");
    if (status_lost) begin
      fail("status_lost still high after clear");
    end

    $display("partition_tb: adc reset alone");
    wait_drained("before adc reset");
    @(negedge adc_clk);
    adc_rst_n <= 1'b0;
    repeat (16) @(negedge adc_clk);
    adc_rst_n <= 1'b1;

    // Send the first word once the port's reset register has let go
    @(negedge adc_clk);
    adc_bus <= {1'b1, 2'd0, 10'd55, 10'd66};
    adc_word(1, 77, 88);
    adc_idle(1);
    wait_drained("adc reset");
    if (previous_timestamp != 1) begin
      fail($sformatf("first words after adc reset ended with timestamp %0d", previous_timestamp));
    end

    // A first word after a restart that would follow a cleared history
    // (slot 1, timestamp 1) still starts a position event
    $display("partition_tb: restart during an adc reset");
    @(negedge adc_clk);
    adc_rst_n <= 1'b0;
    pulse_restart();
    @(negedge adc_clk);
    adc_rst_n <= 1'b1;
    adc_bus <= '0;
    @(negedge adc_clk);
    adc_word(1, 11, 22);
    adc_word(2, 33, 44);
    adc_idle(1);
    wait_drained("restart during an adc reset");
    if (previous_timestamp != 2) begin
      fail($sformatf("words after the restart ended with timestamp %0d", previous_timestamp));
    end

    repeat (20) @(negedge core_clk);
    if (errors == 0) begin
      $display("partition_tb: PASS, %0d samples checked", checked_samples);
    end else begin
      $display("partition_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(64'd4_000_000_000);
    $display("partition_tb: FAIL, time-out");
    $finish;
  end

endmodule
