// Iquique-CMP top-level testbench

module iquique_cmp_tb;
  import cmp_tb_pkg::*;

  localparam realtime ADC_PERIOD = 25.0;
  localparam realtime LINK_PERIOD = 12.5;
  localparam realtime HCLK_PERIOD = 20.0;
  localparam realtime RESET_NS = 400.0;

  // Cycles after a restart before the lanes take samples: 512 for the
  // contexts plus the restart's own synchronizer and pipeline
  localparam int INIT_WAIT_CYCLES = 680;

  // Data-phase wait states allowed for one access
  realtime core_period;
  realtime link_period = LINK_PERIOD;
  realtime adc_period = ADC_PERIOD;
  string test_name;
  string cases_folder;
  random_source source;

  logic core_clk;
  logic adc_clk;
  logic link_clk;
  logic hclk;
  logic core_rst_n;
  logic adc_rst_n;
  logic link_rst_n;
  logic hresetn;

  logic [22:0] adc_bus0;
  logic [22:0] adc_bus1;
  logic [22:0] adc_bus2;
  logic [22:0] adc_bus3;
  logic [15:0] uplink_data;
  logic        uplink_valid;

  logic        HSEL;
  logic [11:0] HADDR;
  logic [1:0]  HTRANS;
  logic        HWRITE;
  logic [2:0]  HSIZE;
  logic [2:0]  HBURST;
  logic [3:0]  HPROT;
  logic        HMASTLOCK;
  logic [31:0] HWDATA;
  logic        HREADY;
  logic        HREADYOUT;
  logic        HRESP;
  logic [31:0] HRDATA;
  logic        irq;

  logic        scan_en;
  logic        test_mode;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  realtime last_restart;
  realtime core_release;
  longint core_cycles;

  // Expected streams of one case
  logic [19:0] expected_events [STREAMS][$];
  logic [19:0] expected_data [STREAMS][$];
  logic [19:0] file_lines [4096];

  assign HREADY = HREADYOUT;

  iquique_cmp dut (
    .core_clk     (core_clk),
    .adc_clk      (adc_clk),
    .link_clk     (link_clk),
    .hclk         (hclk),
    .core_rst_n   (core_rst_n),
    .adc_rst_n    (adc_rst_n),
    .link_rst_n   (link_rst_n),
    .hresetn      (hresetn),
    .adc_bus0     (adc_bus0),
    .adc_bus1     (adc_bus1),
    .adc_bus2     (adc_bus2),
    .adc_bus3     (adc_bus3),
    .uplink_data  (uplink_data),
    .uplink_valid (uplink_valid),
    .HSEL         (HSEL),
    .HADDR        (HADDR),
    .HTRANS       (HTRANS),
    .HWRITE       (HWRITE),
    .HSIZE        (HSIZE),
    .HBURST       (HBURST),
    .HPROT        (HPROT),
    .HMASTLOCK    (HMASTLOCK),
    .HWDATA       (HWDATA),
    .HREADY       (HREADY),
    .HREADYOUT    (HREADYOUT),
    .HRESP        (HRESP),
    .HRDATA       (HRDATA),
    .irq          (irq),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Rate bound from each occupancy crossing to every quantizer. The check
  // binds probes into the RTL, which sign-off's bench may not do, so only
  // tb/run_probed.py builds the bench with it (make rate-bound).
`ifdef RATE_BOUND_CHECK
  cmp_rate_bound_check u_rate_bound (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n)
  );
`endif

  cmp_ahb_master u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .HSEL      (HSEL),
    .HADDR     (HADDR),
    .HTRANS    (HTRANS),
    .HWRITE    (HWRITE),
    .HSIZE     (HSIZE),
    .HBURST    (HBURST),
    .HPROT     (HPROT),
    .HMASTLOCK (HMASTLOCK),
    .HWDATA    (HWDATA),
    .HREADYOUT (HREADYOUT),
    .HRESP     (HRESP),
    .HRDATA    (HRDATA)
  );

  cmp_adc_driver u_adc (
    .adc_clk  (adc_clk),
    .adc_bus0 (adc_bus0),
    .adc_bus1 (adc_bus1),
    .adc_bus2 (adc_bus2),
    .adc_bus3 (adc_bus3)
  );

  cmp_uplink_monitor u_monitor (
    .link_clk     (link_clk),
    .link_rst_n   (link_rst_n),
    .core_rst_n   (core_rst_n),
    .uplink_data  (uplink_data),
    .uplink_valid (uplink_valid)
  );

  cmp_access_timing u_access_timing (
    .core_clk   (core_clk),
    .hclk       (hclk),
    .core_rst_n (core_rst_n),
    .hresetn    (hresetn),
    .HSEL       (HSEL),
    .HADDR      (HADDR),
    .HTRANS     (HTRANS),
    .HWRITE     (HWRITE),
    .HWDATA     (HWDATA),
    .HREADYOUT  (HREADYOUT),
    .HRESP      (HRESP)
  );

  // Lane words and configuration answers from each partition's pins to the
  // top. Like the rate-bound check, it binds probes into the RTL, so only
  // tb/run_probed.py builds it in (make port-stages).
`ifdef PORT_STAGE_CHECK
  cmp_port_stage_check u_port_stages (
    .core_clk (core_clk)
  );

  cmp_lane_hold_check u_lane_hold (
    .core_clk (core_clk)
  );
`endif

  // The clear bit of every lost-count snapshot against the adc side's
  // request, built in by tb/run_probed.py alone (make lost-clear)
`ifdef LOST_CLEAR_CHECK
  cmp_lost_clear_check u_lost_clear ();
`endif

  // Clocks, each with its own start phase
  realtime core_phase;
  realtime adc_phase;
  realtime link_phase;
  realtime hclk_phase;

  initial begin
    core_period = 8.5106;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.5106;
    if (!$value$plusargs("test=%s", test_name)) test_name = "fixed_l0";
    if (!$value$plusargs("cases=%s", cases_folder)) cases_folder = "tests/cases";
    keep_going = $test$plusargs("keep_going");
    source = new(64'(name_hash(test_name)));
    core_phase = 0.1 + 0.001 * source.below(8000);
    adc_phase = 0.1 + 0.001 * source.below(24000);
    link_phase = 0.1 + 0.001 * source.below(12000);
    hclk_phase = 0.1 + 0.001 * source.below(19000);
  end

  initial begin
    core_clk = 1'b0;
    #1;
    #(core_phase);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    adc_clk = 1'b0;
    #1;
    #(adc_phase);
    forever #(adc_period / 2.0) adc_clk = ~adc_clk;
  end

  // The link clock stops low while link_hold is set
  bit link_hold = 1'b0;

  initial begin
    link_clk = 1'b0;
    #1;
    #(link_phase);
    forever begin
      #(link_period / 2.0);
      if (link_clk || !link_hold) link_clk = ~link_clk;
    end
  end

  initial begin
    hclk = 1'b0;
    #1;
    #(hclk_phase);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  initial core_cycles = 0;
  always @(posedge core_clk) core_cycles <= core_cycles + 1;

  function automatic int unsigned name_hash(string text);
    int unsigned value;
    value = 32'd2166136261;
    for (int i = 0; i < text.len(); i++) value = (value ^ 32'(text[i])) * 32'd16777619;
    return value;
  endfunction

  // Resets

  initial begin
    core_rst_n = 1'b0;
    adc_rst_n = 1'b0;
    link_rst_n = 1'b0;
    hresetn = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    last_restart = 0.0;
    core_release = 0.0;
  end

  always @(posedge core_rst_n) begin
    last_restart = $realtime;
    core_release = $realtime;
  end

  always @(posedge link_rst_n) last_restart = $realtime;

  // Timestamps count from the release of adc_rst_n, and the slot from the
  // ADC array's own cycle. Keep the adc_clk cycle of the last release.
  longint adc_release_cycle;

  initial adc_release_cycle = 0;

  always @(posedge adc_rst_n) adc_release_cycle = u_adc.cycle;

  // A word after an adc reset keeps its slot in step with its timestamp
  // only when the two releases lie a multiple of 4 adc_clk cycles apart.
  // Only then may the partition place it by its step instead of a position
  // event.
  function automatic bit slot_in_step(longint release_before);
    return (adc_release_cycle - release_before) % 4 == 0;
  endfunction

  task automatic wait_core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_hclk_cycles(input int count);
    repeat (count) @(posedge hclk);
  endtask

  task automatic wait_ns(input realtime delay);
    #(delay);
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      u_ahb.read_ok(REG_STATUS, status);
      polls++;
      if (polls > 200) fail("STATUS.core_in_reset stays 1 after the core reset");
    end while (status[0]);
  endtask

  // Start from all four resets, released one after another at their own phases
  task automatic power_on();
    u_monitor.arm();
    #(RESET_NS + 30.0 + 0.001 * source.below(20000));
    hresetn = 1'b1;
    #(0.001 * source.below(20000));
    adc_rst_n = 1'b1;
    #(0.001 * source.below(20000));
    link_rst_n = 1'b1;
    #(0.001 * source.below(20000));
    core_rst_n = 1'b1;
    wait_hclk_cycles(2);
    check_known("after reset");
    u_ahb.read_expect(REG_ID, ID_VALUE, '1);
    wait_core_ready();
    note("resets released, core side ready");
  endtask

  function automatic void check_known(string when);
    if ($isunknown({HREADYOUT, HRESP, irq, uplink_valid}))
      fail($sformatf("control output unknown %s: HREADYOUT %b HRESP %b irq %b uplink_valid %b",
                     when, HREADYOUT, HRESP, irq, uplink_valid));
  endfunction

  task automatic wait_context_init();
    realtime ready;
    ready = last_restart + INIT_WAIT_CYCLES * core_period;
    if ($realtime < ready) #(ready - $realtime);
  endtask

  task automatic write_ctrl(input logic [3:0] gate_auto, input bit level_force, input logic [1:0] level,
                            input bit restart);
    if (restart) u_monitor.restart_written();
    u_ahb.write_ok(REG_CTRL, ctrl_value(gate_auto, level_force, level, restart));
    if (restart) last_restart = $realtime;
  endtask

  // Partition counters

  task automatic clear_partition_counters();
    for (int p = 0; p < PARTITIONS; p++) u_ahb.partition_write(p, CFG_CLEAR, 16'h0001);
  endtask

  task automatic read_samples(input int partition, output longint value);
    logic [31:0] count;
    u_ahb.partition_counter(partition, CFG_SAMPLES_LOW, count);
    value = count;
  endtask

  task automatic read_lost(input int partition, output int value);
    logic [15:0] count;
    u_ahb.partition_read(partition, CFG_LOST, count);
    value = count;
  endtask

  // Wait until every word driven into each partition has been read or lost
  task automatic wait_partitions_drained(input realtime limit, output realtime drained_at [PARTITIONS]);
    longint samples;
    int lost;
    bit done [PARTITIONS];
    realtime start;
    int remaining;
    start = $realtime;
    remaining = PARTITIONS;
    for (int p = 0; p < PARTITIONS; p++) done[p] = 1'b0;
    while (remaining > 0) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        if (!done[p]) begin
          read_samples(p, samples);
          read_lost(p, lost);
          if (samples + lost == 2 * u_adc.words_driven[p]) begin
            done[p] = 1'b1;
            drained_at[p] = $realtime;
            remaining--;
          end else if (samples + lost > 2 * u_adc.words_driven[p]) begin
            fail($sformatf("partition %0d: %0d samples read and %0d lost, but only %0d driven",
                           p, samples, lost, 2 * u_adc.words_driven[p]));
          end
        end
      end
      if ($realtime - start > limit) begin
        for (int p = 0; p < PARTITIONS; p++) begin
          read_samples(p, samples);
          read_lost(p, lost);
          note($sformatf("partition %0d: %0d samples read, %0d lost, %0d driven", p, samples, lost,
                         2 * u_adc.words_driven[p]));
        end
        fail("partitions did not read every sample that was driven");
      end
    end
  endtask

  // An empty burst buffer brings fill_level back to 0, and an idle partition is not busy
  task automatic check_idle_status(input string what);
    logic [15:0] status;
    #(2000.0);
    for (int p = 0; p < PARTITIONS; p++) begin
      u_ahb.partition_read(p, CFG_STATUS, status);
      if (status[7:6] != 2'd0) fail($sformatf("%s: partition %0d fill_level %0d with its burst buffer empty", what, p, status[7:6]));
      if (status[15]) fail($sformatf("%s: partition %0d reports busy while idle", what, p));
    end
  endtask

  // Wait until no partition reads a sample for 1 us
  task automatic wait_partitions_still(input realtime limit);
    longint first [PARTITIONS];
    longint second;
    bit still;
    realtime start;
    start = $realtime;
    do begin
      for (int p = 0; p < PARTITIONS; p++) read_samples(p, first[p]);
      #(1000.0);
      still = 1'b1;
      for (int p = 0; p < PARTITIONS; p++) begin
        read_samples(p, second);
        if (second != first[p]) still = 1'b0;
      end
      if ($realtime - start > limit) fail("partitions keep reading samples with the ADC idle");
    end while (!still);
  endtask

  // Wait until the uplink has been quiet for a while and every segment is closed
  task automatic wait_uplink_quiet(input realtime quiet, input realtime limit);
    realtime start;
    start = $realtime;
    forever begin
      #(200.0);
      if ($realtime - u_monitor.last_word_time > quiet && u_monitor.all_closed()) break;
      if ($realtime - start > limit) fail("uplink did not go quiet with every segment closed");
    end
  endtask

  // Every lane's last end packet names the sample after the partition's last
  task automatic check_end_seq(input longint samples [PARTITIONS]);
    for (int k = 0; k < STREAMS; k++) begin
      int expected;
      int p;
      p = k / LANES;
      expected = int'((samples[p] + (k % LANES)) & SEQ_MASK);
      if (samples[p] > k % LANES && u_monitor.end_seq[k] != expected)
        fail($sformatf("stream %0d ends at seq %0d, but the partition read %0d samples (expected seq %0d)",
                       k, u_monitor.end_seq[k], samples[p], expected));
    end
  endtask

  // Cases from the reference model

  task automatic read_hex(input string path, input int width, output int count);
    for (int i = 0; i < 4096; i++) file_lines[i] = 20'hF_0000;
    $readmemh(path, file_lines);
    count = 0;
    while (count < 4096 && file_lines[count][19:17] == 3'd0) count++;
    if (count == 4096) fail($sformatf("%s is longer than the bench takes", path));
    for (int i = 0; i < count; i++)
      if (width == 16 && file_lines[i][16]) fail($sformatf("%s line %0d is wider than 16 bits", path, i + 1));
  endtask

  task automatic load_case(input string name);
    string folder;
    int count;
    int total;
    folder = {cases_folder, "/top_", name};
    u_adc.load({folder, "/adc.hex"});
    total = 0;
    for (int k = 0; k < STREAMS; k++) begin
      expected_events[k].delete();
      expected_data[k].delete();
      read_hex($sformatf("%s/s%0d.events.hex", folder, k), 16, count);
      for (int i = 0; i < count; i++) expected_events[k].push_back(file_lines[i]);
      read_hex($sformatf("%s/s%0d.data.hex", folder, k), 17, count);
      for (int i = 0; i < count; i++) expected_data[k].push_back(file_lines[i]);
      total += expected_data[k].size();
      if (expected_events[k].size() < 3) fail($sformatf("%s: stream %0d has no restart packet", folder, k));
    end
    note($sformatf("case %s: %0d ADC lines, %0d data words expected", name, u_adc.line_count, total));
  endtask

  function automatic bit streams_complete();
    for (int k = 0; k < STREAMS; k++)
      if (u_monitor.event_count(k) < expected_events[k].size() || u_monitor.data_count(k) < expected_data[k].size())
        return 1'b0;
    return u_monitor.all_closed();
  endfunction

  function automatic int first_timestamp(logic [19:0] words [$], string what);
    if (words.size() < 3 || !words[0][13]) fail($sformatf("%s: first event has no timestamp", what));
    return int'(words[2][9:0]);
  endfunction

  // Compare the streams with the case, timestamps taken relative to the
  // first position event of stream 0
  function automatic void compare_case(string name);
    logic [15:0] got [$];
    int offset;
    int index;
    for (int k = 0; k < STREAMS; k++) begin
      if (u_monitor.event_count(k) != expected_events[k].size())
        fail($sformatf("%s stream %0d: %0d event words, expected %0d", name, k, u_monitor.event_count(k),
                       expected_events[k].size()));
      if (u_monitor.data_count(k) != expected_data[k].size())
        fail($sformatf("%s stream %0d: %0d data words, expected %0d", name, k, u_monitor.data_count(k),
                       expected_data[k].size()));
    end
    got.delete();
    for (int i = 0; i < 3; i++) got.push_back(u_monitor.events[0][i]);
    if (!got[0][13]) fail($sformatf("%s stream 0: first event 0x%04h has no position", name, got[0]));
    offset = (int'(got[2][9:0]) - first_timestamp(expected_events[0], name)) & 10'h3FF;
    for (int k = 0; k < STREAMS; k++) begin
      index = 0;
      while (index < expected_events[k].size()) begin
        logic [15:0] header;
        int extensions;
        header = expected_events[k][index][15:0];
        extensions = (header[15] || header[14] || header[13] || header[12]) + (header[15] || header[13]);
        for (int i = 0; i <= extensions; i++) begin
          logic [15:0] expected;
          logic [15:0] actual;
          expected = expected_events[k][index + i][15:0];
          actual = u_monitor.events[k][index + i];
          if (i == 2) expected = {6'd0, 10'((int'(expected[9:0]) + offset) & 10'h3FF)};
          if (actual !== expected)
            fail($sformatf("%s stream %0d event word %0d: 0x%04h, expected 0x%04h (packet header 0x%04h)",
                           name, k, index + i, actual, expected, header));
        end
        index += extensions + 1;
      end
      for (int i = 0; i < expected_data[k].size(); i++)
        if (u_monitor.data[k][i] !== expected_data[k][i][16:0])
          fail($sformatf("%s stream %0d data word %0d: %0h, expected %0h ({segment_last, word})", name, k, i,
                         u_monitor.data[k][i], expected_data[k][i][16:0]));
    end
    note($sformatf("case %s matches the model in all %0d streams (timestamp offset %0d)", name, STREAMS, offset));
  endfunction

  // Gate enable toggling in the background while a case runs, and with
  // random traffic also the forced level, whose changes send short event
  // packets
  bit toggling;
  bit toggler_busy;
  bit toggle_levels = 1'b0;
  int toggle_writes;
  logic [1:0] case_level;

  task automatic gate_toggler();
    logic [3:0] pattern;
    toggler_busy = 1'b1;
    while (toggling) begin
      pattern = 4'(source.below(16));
      if (toggle_levels) case_level = 2'(source.below(4));
      u_ahb.write_ok(REG_CTRL, ctrl_value(pattern, 1'b1, case_level, 1'b0));
      toggle_writes++;
      wait_hclk_cycles(source.below(6));
      if (source.below(8) == 0) #(0.001 * source.below(8000));
    end
    toggler_busy = 1'b0;
  endtask

  task automatic run_case(input string name, input int level, input bit toggle_gates);
    realtime start;
    load_case(name);
    case_level = 2'(level);
    write_ctrl(4'hF, 1'b1, 2'(level), 1'b0);
    wait_context_init();
    u_monitor.clear_streams();
    if (toggle_gates) begin
      toggling = 1'b1;
      toggle_writes = 0;
      fork
        gate_toggler();
      join_none
    end
    note($sformatf("case %s: playing %0d ADC lines at level %0d", name, u_adc.line_count, level));
    u_adc.play_all();
    if (toggle_gates) begin
      #(3000.0);
      toggling = 1'b0;
      wait (!toggler_busy);
      write_ctrl(4'hF, 1'b1, 2'(level), 1'b0);
      note($sformatf("case %s: %0d CTRL writes toggled gate_auto", name, toggle_writes));
    end
    start = $realtime;
    while (!streams_complete()) begin
      #(500.0);
      if ($realtime - start > 60000.0) begin
        for (int k = 0; k < STREAMS; k++)
          note($sformatf("stream %0d: %0d of %0d event words, %0d of %0d data words", k, u_monitor.event_count(k),
                         expected_events[k].size(), u_monitor.data_count(k), expected_data[k].size()));
        fail($sformatf("case %s: streams incomplete 60 us after the last ADC line", name));
      end
    end
    wait_uplink_quiet(2000.0, 20000.0);
    compare_case(name);
  endtask

  // Runs

  task automatic test_exact(input string name, input int level);
    power_on();
    run_case(name, level, 1'b0);
  endtask

  task automatic test_workload();
    longint samples [PARTITIONS];
    longint driven [PARTITIONS];
    int lost [PARTITIONS];
    logic [31:0] bins_coded [STREAMS];
    logic [31:0] waiting [STREAMS];
    int max_fill [PARTITIONS];
    bit busy_seen [PARTITIONS];
    realtime drained_at [PARTITIONS];
    realtime play_start;
    realtime play_end;
    logic [31:0] written_before;
    logic [31:0] written_after;
    longint words_before;
    real msps;
    real slowest_msps;
    real ratio;
    real lowest_ratio;
    real drain_us;
    int lost_total;
    int status_index;

    power_on();
    u_adc.load({cases_folder, "/top_workload/adc.hex"});
    wait_context_init();
    clear_partition_counters();
    u_ahb.read_ok(REG_WORDS_WRITTEN, written_before);
    words_before = u_monitor.words_seen;
    u_adc.clear_counts();
    for (int p = 0; p < PARTITIONS; p++) begin
      max_fill[p] = 0;
      busy_seen[p] = 1'b0;
    end

    // Play at full occupancy and watch the fill levels rise
    @(posedge adc_clk);
    play_start = $realtime;
    u_adc.start_play(0, u_adc.line_count, 1'b0);
    note($sformatf("workload: playing %0d ADC lines into all four partitions", u_adc.line_count));
    status_index = 0;
    while (u_adc.mode != 0) begin
      logic [15:0] status;
      u_ahb.partition_read(status_index % PARTITIONS, CFG_STATUS, status);
      if (int'(status[7:6]) > max_fill[status_index % PARTITIONS]) max_fill[status_index % PARTITIONS] = int'(status[7:6]);
      if (status[15]) busy_seen[status_index % PARTITIONS] = 1'b1;
      status_index++;
      if (status_index % 64 == 0) note($sformatf("workload: %0d of %0d lines driven", u_adc.play_index, u_adc.line_count));
    end
    play_end = play_start + u_adc.line_count * ADC_PERIOD;
    note("workload: all lines driven, waiting for the partitions to drain");

    wait_partitions_drained(60000.0, drained_at);
    for (int p = 0; p < PARTITIONS; p++) begin
      read_samples(p, samples[p]);
      read_lost(p, lost[p]);
      driven[p] = 2 * u_adc.words_driven[p];
      for (int lane = 0; lane < LANES; lane++) begin
        u_ahb.partition_counter(p, lane_bins_address(lane), bins_coded[p * LANES + lane]);
        u_ahb.partition_counter(p, lane_waiting_address(lane), waiting[p * LANES + lane]);
      end
    end
    wait_uplink_quiet(2000.0, 40000.0);
    u_ahb.read_ok(REG_WORDS_WRITTEN, written_after);
    if (2 * longint'(written_after - written_before) != u_monitor.words_seen - words_before)
      fail($sformatf("WORDS_WRITTEN grew by %0d, but the uplink sent %0d 16-bit words", written_after - written_before,
                     u_monitor.words_seen - words_before));
    check_end_seq(samples);
    check_idle_status("workload");

    // Figures
    slowest_msps = 1.0e9;
    lowest_ratio = 1.0e9;
    lost_total = 0;
    drain_us = 0.0;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (max_fill[p] == 0) fail($sformatf("workload: fill_level of partition %0d never rose", p));
      if (!busy_seen[p]) fail($sformatf("workload: partition %0d never reported busy", p));
      msps = real'(samples[p]) / ((play_end - play_start) / 1000.0);
      if (msps < slowest_msps) slowest_msps = msps;
      lost_total += lost[p];
      if ((drained_at[p] - play_end) / 1000.0 > drain_us) drain_us = (drained_at[p] - play_end) / 1000.0;
      note($sformatf("partition %0d: %0d of %0d samples read, %0d lost, fill_level up to %0d", p, samples[p],
                     driven[p], lost[p], max_fill[p]));
    end
    for (int k = 0; k < STREAMS; k++) begin
      if (waiting[k] == 0) fail($sformatf("lane stream %0d never had a bin waiting", k));
      ratio = real'(bins_coded[k]) / real'(waiting[k]);
      if (ratio < lowest_ratio) lowest_ratio = ratio;
      note($sformatf("stream %0d: %0d bins coded in %0d cycles with a bin waiting", k, bins_coded[k], waiting[k]));
    end
    $display("FIGURE partition_msps %0.3f", slowest_msps);
    $display("FIGURE lane_bins_per_cycle %0.6f", lowest_ratio);
    $display("FIGURE lost_samples %0d", lost_total);
    $display("FIGURE drain_us %0.3f", drain_us);
  endtask

  // Partial occupancy: 100 us of ADC words with gaps into all four
  // partitions, with reset thresholds, tables and CTRL. Every sample must be
  // read, whatever the pattern of valid words.
  localparam int OCCUPANCY_CYCLES = 4000;

  task automatic occupancy_case(input string name, input int chance, input bit alternate, input logic [63:0] seed,
                                output int lost_total);
    longint samples [PARTITIONS];
    realtime drained_at [PARTITIONS];
    logic [31:0] written_before;
    logic [31:0] written_after;
    longint words_before;
    longint driven;
    real busy;
    int lost;

    wait_context_init();
    clear_partition_counters();
    u_adc.clear_counts();
    u_adc.seed(seed);
    u_adc.pulses = 1'b1;
    u_adc.alternate = alternate;
    for (int p = 0; p < PARTITIONS; p++) u_adc.valid_chance[p] = chance;
    u_ahb.read_ok(REG_WORDS_WRITTEN, written_before);
    words_before = u_monitor.words_seen;

    // Drive the words and take the uplink's share over the same time
    note($sformatf("occupancy %s: %0d adc_clk cycles into all four partitions", name, OCCUPANCY_CYCLES));
    u_monitor.mark();
    u_adc.drive(OCCUPANCY_CYCLES);
    busy = u_monitor.busy_since_mark($sformatf("occupancy %s, while the words were driven", name));

    // Drain, then account for every sample. A saturated uplink takes up to
    // about 200 us to empty the burst buffers.
    wait_partitions_drained(400000.0, drained_at);
    wait_uplink_quiet(2000.0, 400000.0);
    u_ahb.read_ok(REG_WORDS_WRITTEN, written_after);
    if (2 * longint'(written_after - written_before) != u_monitor.words_seen - words_before)
      fail($sformatf("occupancy %s: WORDS_WRITTEN grew by %0d, but the uplink sent %0d 16-bit words", name,
                     written_after - written_before, u_monitor.words_seen - words_before));
    lost_total = 0;
    driven = 0;
    for (int p = 0; p < PARTITIONS; p++) begin
      read_samples(p, samples[p]);
      read_lost(p, lost);
      lost_total += lost;
      driven += 2 * u_adc.words_driven[p];
      note($sformatf("occupancy %s: partition %0d read %0d and lost %0d of %0d samples", name, p, samples[p], lost,
                     2 * u_adc.words_driven[p]));
    end
    check_end_seq(samples);
    note($sformatf("occupancy %s: %0d of %0d samples lost, uplink busy %0.1f%% while driven", name, lost_total,
                   driven, 100.0 * busy));
    $display("FIGURE lost_samples_%s %0d", name, lost_total);
  endtask

  task automatic test_occupancy();
    string names [4];
    int lost [4];
    int lost_total;
    int chances [4];

    // Restart before each case after the first, so that sequence numbers count its samples
    power_on();
    names = '{"every_second", "random_25", "random_50", "random_75"};
    chances = '{256, 64, 128, 192};
    for (int i = 0; i < 4; i++) begin
      if (i > 0) write_ctrl(4'hF, 1'b0, 2'd0, 1'b1);
      occupancy_case(names[i], chances[i], i == 0, 64'(i + 1), lost[i]);
    end
    check_idle_status("occupancy");

    lost_total = 0;
    for (int i = 0; i < 4; i++) lost_total += lost[i];
    $display("FIGURE lost_samples %0d", lost_total);
    for (int i = 0; i < 4; i++)
      if (lost[i] != 0) fail($sformatf("occupancy %s: %0d samples lost", names[i], lost[i]));
  endtask

  task automatic test_gating();
    power_on();
    note("gating: fixed_l0 while gate_auto toggles");
    run_case("fixed_l0", 0, 1'b1);
    note("gating: idle so that the gates close, then restart with every gate allowed to close");
    #(4000.0);
    write_ctrl(4'hF, 1'b1, 2'd1, 1'b1);
    wait_context_init();
    #(3000.0);
    note("gating: gaps_l1, whose pauses let gates close and whose samples wake them");
    run_case("gaps_l1", 1, 1'b1);
  endtask

  task automatic test_levels();
    logic [31:0] status;
    longint samples [PARTITIONS];
    realtime drained_at [PARTITIONS];
    int level;
    int previous;
    int rises;
    int falls;
    int occupancy;
    int highest;
    int lost;
    int rise [4];
    int fall [4];
    logic [31:0] irq_status;

    power_on();
    wait_context_init();
    rise = '{0, 6, 14, 24};
    fall = '{0, 3, 10, 18};
    u_ahb.write_ok(REG_RATE_UP, {2'd0, 10'(rise[3]), 10'(rise[2]), 10'(rise[1])});
    u_ahb.write_ok(REG_RATE_DOWN, {2'd0, 10'(fall[3]), 10'(fall[2]), 10'(fall[1])});
    u_ahb.read_expect(REG_RATE_UP, {2'd0, 10'(rise[3]), 10'(rise[2]), 10'(rise[1])}, '1);
    clear_partition_counters();
    u_adc.clear_counts();
    u_adc.large_chance = 96;
    for (int p = 0; p < PARTITIONS; p++) u_adc.valid_chance[p] = 256;
    u_adc.start_random();
    note("levels: full-rate traffic against low RATE_UP and RATE_DOWN");

    previous = 0;
    rises = 0;
    falls = 0;
    highest = 0;
    for (int i = 0; i < 160; i++) begin
      u_ahb.read_ok(REG_RATE_STATUS, status);
      level = int'(status[1:0]);
      occupancy = int'(status[26:16]);
      if (status[15:2] != 0 || status[31:27] != 0) fail($sformatf("RATE_STATUS 0x%08h has reserved bits set", status));
      // The level register follows occ one cycle late, so allow two words
      if (level > 0 && occupancy + 2 < fall[level])
        fail($sformatf("RATE_STATUS: level %0d with occ %0d, below the falling threshold %0d", level, occupancy, fall[level]));
      if (level < 3 && occupancy >= rise[level + 1] + 2)
        fail($sformatf("RATE_STATUS: level %0d with occ %0d, at the rising threshold %0d", level, occupancy, rise[level + 1]));
      if (level > previous) rises++;
      if (level < previous) falls++;
      if (level > highest) highest = level;
      previous = level;
      if (source.below(4) == 0) wait_hclk_cycles(source.below(7));
    end
    u_adc.stop();
    note($sformatf("levels: RATE_STATUS saw %0d rises and %0d falls, highest level %0d; streams saw %0d level changes",
                   rises, falls, highest, u_monitor.level_changes));
    if (rises < 4 || falls < 4) fail("levels: the rate level did not move up and down at least four times each");
    u_ahb.read_ok(REG_IRQ_STATUS, irq_status);
    if (highest == 3 && !irq_status[4]) fail("levels: rate level 3 was reached but IRQ_STATUS[4] is clear");

    wait_partitions_drained(40000.0, drained_at);
    for (int p = 0; p < PARTITIONS; p++) begin
      read_samples(p, samples[p]);
      read_lost(p, lost);
      if (lost != 0) fail($sformatf("levels: partition %0d lost %0d samples", p, lost));
    end
    wait_uplink_quiet(2000.0, 40000.0);
    check_end_seq(samples);
    u_ahb.read_ok(REG_RATE_STATUS, status);
    if (status[26:16] != 0 || status[1:0] != 0) fail($sformatf("levels: RATE_STATUS 0x%08h after the drain", status));
    check_idle_status("levels");
  endtask

  // A slow serializer fills the output buffer, and back pressure must reach
  // the lanes without breaking a stream or losing a sample unaccounted
  task automatic test_backpressure();
    logic [31:0] status;
    logic [31:0] written_before;
    logic [31:0] written_after;
    longint words_before;
    longint samples [PARTITIONS];
    realtime drained_at [PARTITIONS];
    realtime stop_at;
    int most;
    int lost;
    int lost_total;

    power_on();
    wait_context_init();
    clear_partition_counters();
    u_ahb.read_ok(REG_WORDS_WRITTEN, written_before);
    words_before = u_monitor.words_seen;
    u_adc.clear_counts();
    u_adc.large_chance = 256;
    for (int p = 0; p < PARTITIONS; p++) u_adc.valid_chance[p] = 256;
    link_period = 500.0;
    write_ctrl(4'hF, 1'b1, 2'd0, 1'b0);
    u_adc.start_random();
    note("backpressure: full-rate traffic at level 0 with link_clk slowed to 2 MHz");
    most = 0;
    stop_at = $realtime + 80000.0;
    while ($realtime < stop_at) begin
      u_ahb.read_ok(REG_RATE_STATUS, status);
      if (int'(status[26:16]) > 1024) fail($sformatf("backpressure: RATE_STATUS occ %0d", status[26:16]));
      if (int'(status[26:16]) > most) most = int'(status[26:16]);
    end
    u_adc.stop();
    note($sformatf("backpressure: output buffer occupancy up to %0d words", most));
    if (most < 1024) fail("backpressure: the output buffer never filled");
    #(20000.0);
    link_period = LINK_PERIOD;
    write_ctrl(4'hF, 1'b0, 2'd0, 1'b0);

    wait_partitions_drained(60000.0, drained_at);
    lost_total = 0;
    for (int p = 0; p < PARTITIONS; p++) begin
      read_samples(p, samples[p]);
      read_lost(p, lost);
      lost_total += lost;
    end
    wait_uplink_quiet(2000.0, 60000.0);
    u_ahb.read_ok(REG_WORDS_WRITTEN, written_after);
    if (2 * longint'(written_after - written_before) != u_monitor.words_seen - words_before)
      fail($sformatf("backpressure: WORDS_WRITTEN grew by %0d, but the uplink sent %0d 16-bit words",
                     written_after - written_before, u_monitor.words_seen - words_before));
    check_end_seq(samples);
    check_idle_status("backpressure");
    u_ahb.read_ok(REG_RATE_STATUS, status);
    if (status[26:16] != 0 || status[1:0] != 0) fail($sformatf("backpressure: RATE_STATUS 0x%08h after the drain", status));
    note($sformatf("backpressure: %0d samples lost in all while the uplink was slow", lost_total));
  endtask

  task automatic test_config();
    logic [31:0] value;
    logic [15:0] half;
    logic [15:0] written [PARTITIONS][64];
    bit error;
    logic [31:0] unused;
    int worst_partition;

    power_on();
    wait_context_init();
    #(2000.0);

    // hclk registers; every access below is also held to its wait-state bound
    note("config: top registers");
    u_ahb.read_expect(REG_ID, ID_VALUE, '1);
    u_ahb.read_expect(REG_STATUS, 32'd0, '1);
    u_ahb.read_expect(REG_IRQ_STATUS, 32'd0, '1);
    u_ahb.read_expect(REG_IRQ_ENABLE, 32'd0, '1);
    u_ahb.write_ok(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    u_ahb.read_expect(REG_IRQ_ENABLE, 32'h0000_001F, '1);
    u_ahb.write_ok(REG_IRQ_ENABLE, 32'h0000_000A);
    u_ahb.read_expect(REG_IRQ_ENABLE, 32'h0000_000A, '1);
    u_ahb.write_ok(REG_IRQ_ENABLE, 32'h0000_0000);
    u_ahb.write_ok(REG_ID, 32'h1234_5678);
    u_ahb.read_expect(REG_ID, ID_VALUE, '1);
    u_ahb.write_ok(REG_STATUS, 32'hFFFF_FFFF);
    u_ahb.read_expect(REG_STATUS, 32'd0, '1);
    u_ahb.write_ok(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    u_ahb.read_expect(REG_IRQ_STATUS, 32'd0, '1);

    // Core registers
    u_ahb.read_expect(REG_CTRL, CTRL_RESET, '1);
    u_ahb.read_expect(REG_RATE_UP, RATE_UP_RESET, '1);
    u_ahb.read_expect(REG_RATE_DOWN, RATE_DOWN_RESET, '1);
    u_ahb.read_expect(REG_RATE_STATUS, 32'd0, '1);
    u_ahb.read_ok(REG_WORDS_WRITTEN, value);
    u_ahb.write_ok(REG_WORDS_WRITTEN, 32'h5555_5555);
    u_ahb.read_expect(REG_WORDS_WRITTEN, value, '1);
    u_ahb.write_ok(REG_RATE_STATUS, 32'hFFFF_FFFF);
    u_ahb.read_expect(REG_RATE_STATUS, 32'd0, '1);
    u_ahb.write_ok(REG_CTRL, 32'hFFFF_FEB5);
    u_ahb.read_expect(REG_CTRL, 32'h0000_0035, '1);
    u_ahb.write_ok(REG_CTRL, 32'h0000_004A);
    u_ahb.read_expect(REG_CTRL, 32'h0000_004A, '1);
    for (int i = 0; i < 4; i++) begin
      logic [31:0] pattern;
      pattern = source.next();
      u_ahb.write_ok(REG_RATE_UP, pattern);
      u_ahb.read_expect(REG_RATE_UP, {2'd0, pattern[29:0]}, '1);
      pattern = source.next();
      u_ahb.write_ok(REG_RATE_DOWN, pattern);
      u_ahb.read_expect(REG_RATE_DOWN, {2'd0, pattern[29:0]}, '1);
    end
    u_ahb.write_ok(REG_RATE_UP, RATE_UP_RESET);
    u_ahb.write_ok(REG_RATE_DOWN, RATE_DOWN_RESET);

    // Forced level 3 sets IRQ_STATUS[4], which drives irq when enabled
    note("config: forced level, IRQ status and enable");
    u_ahb.write_ok(REG_CTRL, ctrl_value(4'hF, 1'b1, 2'd3, 1'b0));
    u_ahb.read_ok(REG_RATE_STATUS, value);
    if (value[1:0] != 2'd3) fail($sformatf("config: RATE_STATUS level %0d with level 3 forced", value[1:0]));
    for (int p = 0; p < PARTITIONS; p++) begin
      u_ahb.partition_read(p, CFG_STATUS, half);
      if (half[5:4] != 2'd3) fail($sformatf("config: partition %0d requantizer level %0d with level 3 forced", p, half[5:4]));
    end
    u_ahb.read_expect(REG_IRQ_STATUS, 32'h0000_0010, '1);
    wait_hclk_cycles(2);
    if (irq !== 1'b0) fail("config: irq is high with IRQ_STATUS[4] disabled");
    u_ahb.write_ok(REG_IRQ_ENABLE, 32'h0000_0010);
    wait_hclk_cycles(2);
    if (irq !== 1'b1) fail("config: irq is low with IRQ_STATUS[4] set and enabled");
    u_ahb.write_ok(REG_CTRL, CTRL_RESET);
    u_ahb.write_ok(REG_IRQ_STATUS, 32'h0000_0010);
    u_ahb.read_expect(REG_IRQ_STATUS, 32'h0000_0000, '1);
    wait_hclk_cycles(2);
    if (irq !== 1'b0) fail("config: irq stays high after IRQ_STATUS was cleared");
    u_ahb.write_ok(REG_IRQ_ENABLE, 32'h0000_0000);

    // Breakpoints of every partition, written with the gates allowed to close
    note("config: every breakpoint of every partition");
    #(2000.0);
    u_ahb.clear_worst();
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int address = 0; address < 64; address++) begin
        u_ahb.partition_read(p, address, half);
        if (half !== {6'd0, reset_breakpoint(address / 16, address % 16)})
          fail($sformatf("config: partition %0d breakpoint 0x%02h resets to 0x%04h", p, address, half));
      end
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      #(1000.0);
      for (int address = 0; address < 64; address++) begin
        written[p][address] = 16'(source.next());
        u_ahb.partition_write(p, address, written[p][address]);
      end
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      #(1000.0);
      for (int address = 0; address < 64; address++) begin
        u_ahb.partition_read(p, address, half);
        if (half !== {6'd0, written[p][address][9:0]})
          fail($sformatf("config: partition %0d breakpoint 0x%02h reads 0x%04h, written 0x%04h", p, address, half,
                         written[p][address]));
      end
    end
    worst_partition = u_ahb.worst_wait;

    // Counters, status, the clear and the registers of the lane not built
    note("config: counters and status");
    for (int p = 0; p < PARTITIONS; p++) begin
      u_ahb.partition_read(p, CFG_STATUS, half);
      if (half[14:8] != 0 || half[3:0] != 0) fail($sformatf("config: partition %0d status 0x%04h has reserved bits set", p, half));
      if (half[7:4] != 0) fail($sformatf("config: partition %0d status 0x%04h shows a level while idle", p, half));
      if (half[15]) fail($sformatf("config: partition %0d status 0x%04h shows busy while idle", p, half));
      for (int address = CFG_LOST; address <= CFG_CLEAR; address++) begin
        if (address == CFG_STATUS) continue;
        u_ahb.partition_read(p, address, half);
        if (half != 0) fail($sformatf("config: partition %0d register 0x%02h reads 0x%04h, expected 0", p, address, half));
      end
      u_ahb.partition_write(p, CFG_LOST, 16'hFFFF);
      u_ahb.partition_write(p, CFG_SAMPLES_LOW, 16'hFFFF);
      u_ahb.partition_read(p, CFG_LOST, half);
      if (half != 0) fail($sformatf("config: partition %0d lost count 0x%04h after a write to it", p, half));
      u_ahb.partition_read(p, CFG_SAMPLES_LOW, half);
      if (half != 0) fail($sformatf("config: partition %0d samples read 0x%04h after a write to it", p, half));
    end
    note($sformatf("config: worst partition access %0d wait states with the gates closing between groups",
                   worst_partition));

    // Unsupported sizes, unaligned and unmapped addresses answer ERROR and change nothing
    note("config: unsupported sizes, unaligned and unmapped addresses");
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      u_ahb.transfer(REG_CTRL, 1'b1, 3'(size), 32'h0000_0010, unused, error);
      if (!error) fail($sformatf("config: CTRL write with HSIZE %0d was not answered with ERROR", size));
      u_ahb.transfer(REG_IRQ_ENABLE, 1'b1, 3'(size), 32'h0000_0001, unused, error);
      if (!error) fail($sformatf("config: IRQ_ENABLE write with HSIZE %0d was not answered with ERROR", size));
      u_ahb.transfer(REG_ID, 1'b0, 3'(size), 32'd0, unused, error);
      if (!error) fail($sformatf("config: ID read with HSIZE %0d was not answered with ERROR", size));
      u_ahb.transfer(partition_address(1, 5), 1'b1, 3'(size), 32'h0000_0155, unused, error);
      if (!error) fail($sformatf("config: breakpoint write with HSIZE %0d was not answered with ERROR", size));
    end
    for (int offset = 1; offset < 4; offset++) begin
      u_ahb.transfer(REG_CTRL | 12'(offset), 1'b1, 3'd2, 32'h0000_0010, unused, error);
      if (!error) fail($sformatf("config: CTRL write at offset %0d was not answered with ERROR", offset));
      u_ahb.transfer(REG_IRQ_ENABLE | 12'(offset), 1'b1, 3'd2, 32'h0000_0001, unused, error);
      if (!error) fail($sformatf("config: IRQ_ENABLE write at offset %0d was not answered with ERROR", offset));
      u_ahb.transfer(partition_address(2, 5) | 12'(offset), 1'b1, 3'd2, 32'h0000_0155, unused, error);
      if (!error) fail($sformatf("config: breakpoint write at offset %0d was not answered with ERROR", offset));
    end
    for (int i = 0; i < 6; i++) begin
      logic [11:0] address;
      case (i)
        0: address = 12'h024;
        1: address = 12'h400;
        2: address = 12'h7FC;
        3: address = partition_address(0, 'h51);
        4: address = partition_address(3, 'h7F);
        default: address = partition_address(2, 'h60);
      endcase
      u_ahb.read_word(address, unused, error);
      if (!error) fail($sformatf("config: read of unmapped 0x%03h was not answered with ERROR", address));
      u_ahb.write_word(address, 32'hFFFF_FFFF, error);
      if (!error) fail($sformatf("config: write of unmapped 0x%03h was not answered with ERROR", address));
    end
    u_ahb.read_expect(REG_IRQ_ENABLE, 32'd0, '1);
    u_ahb.read_expect(REG_CTRL, CTRL_RESET, '1);
    u_ahb.read_expect(partition_address(1, 5), {22'd0, written[1][5][9:0]}, '1);
    u_ahb.read_expect(partition_address(2, 5), {22'd0, written[2][5][9:0]}, '1);

    // Short traffic for the counter halves and the clear
    note("config: counter halves and the clear");
    for (int p = 0; p < PARTITIONS; p++)
      for (int address = 0; address < 64; address++)
        u_ahb.partition_write(p, address, 16'(reset_breakpoint(address / 16, address % 16)));
    u_adc.clear_counts();
    u_adc.large_chance = 32;
    u_adc.start_random();
    #(2000.0);
    u_adc.stop();
    wait_partitions_still(20000.0);
    for (int p = 0; p < PARTITIONS; p++) begin
      logic [31:0] count;
      u_ahb.partition_counter(p, CFG_SAMPLES_LOW, count);
      if (count != 2 * u_adc.words_driven[p])
        fail($sformatf("config: partition %0d samples read %0d after %0d driven", p, count, 2 * u_adc.words_driven[p]));
      for (int lane = 0; lane < LANES; lane++) begin
        logic [31:0] coded;
        logic [31:0] waiting;
        u_ahb.partition_counter(p, lane_bins_address(lane), coded);
        u_ahb.partition_counter(p, lane_waiting_address(lane), waiting);
        if (coded == 0 || waiting < coded)
          fail($sformatf("config: partition %0d lane %0d coded %0d bins with %0d cycles waiting", p, lane, coded, waiting));
      end
      u_ahb.partition_write(p, CFG_CLEAR, 16'h0001);
      u_ahb.partition_counter(p, CFG_SAMPLES_LOW, count);
      if (count != 0) fail($sformatf("config: partition %0d samples read %0d after the clear", p, count));
      for (int lane = 0; lane < LANES; lane++) begin
        u_ahb.partition_counter(p, lane_bins_address(lane), count);
        if (count != 0) fail($sformatf("config: partition %0d lane %0d bins %0d after the clear", p, lane, count));
        u_ahb.partition_counter(p, lane_waiting_address(lane), count);
        if (count != 0) fail($sformatf("config: partition %0d lane %0d waiting cycles %0d after the clear", p, lane, count));
      end
    end
    note($sformatf("config: %0d transfers, %0d ERROR responses", u_ahb.transfers, u_ahb.errors));
  endtask

  task automatic test_lost();
    int lost [PARTITIONS];
    int previous [PARTITIONS];
    longint samples [PARTITIONS];
    longint bound;
    realtime drained_at [PARTITIONS];
    realtime next_restart;
    realtime stop_at;
    logic [31:0] irq_status;
    int reads;
    int p;
    int value;
    bit irq_seen;

    power_on();
    wait_context_init();
    clear_partition_counters();
    u_ahb.write_ok(REG_IRQ_ENABLE, 32'h0000_000F);
    u_adc.clear_counts();
    for (int i = 0; i < PARTITIONS; i++) begin
      previous[i] = 0;
      samples[i] = 0;
      u_adc.valid_chance[i] = 256;
    end
    u_adc.large_chance = 128;
    u_adc.start_random();
    note("lost: full-rate traffic while CTRL.restart holds the lanes in context initialization");

    // Restart every 3 us, shorter than the 512-cycle initialization
    next_restart = $realtime;
    stop_at = $realtime + 22000.0;
    reads = 0;
    irq_seen = 1'b0;
    while ($realtime < stop_at) begin
      if ($realtime >= next_restart) begin
        write_ctrl(4'hF, 1'b0, 2'd0, 1'b1);
        next_restart = $realtime + 3000.0;
      end
      p = reads % PARTITIONS;
      read_lost(p, value);
      bound = 2 * u_adc.words_driven[p] - samples[p];
      if (value % 2 != 0) fail($sformatf("lost: partition %0d lost count %0d is odd", p, value));
      if (value < previous[p]) fail($sformatf("lost: partition %0d lost count fell from %0d to %0d", p, previous[p], value));
      if (value > bound)
        fail($sformatf("lost: partition %0d lost count %0d exceeds the %0d samples that could have been dropped", p, value, bound));
      previous[p] = value;
      read_samples(p, samples[p]);
      reads++;
      if (irq) irq_seen = 1'b1;
    end
    for (int i = 0; i < PARTITIONS; i++)
      if (previous[i] == 0) fail($sformatf("lost: partition %0d lost nothing while its lanes were held", i));

    // With the lanes held and the ADC stopped, a full burst buffer holds
    // exactly 512 words: every word driven is read, held or lost. Each
    // partition's reads take about 1.2 us, so a restart before each one
    // keeps them inside the 512-cycle initialization.
    write_ctrl(4'hF, 1'b0, 2'd0, 1'b1);
    u_adc.stop();
    for (int i = 0; i < PARTITIONS; i++) begin
      longint held;
      longint again;
      if (i > 0) write_ctrl(4'hF, 1'b0, 2'd0, 1'b1);
      #(600.0);
      read_samples(i, samples[i]);
      read_lost(i, value);
      read_samples(i, again);
      held = u_adc.words_driven[i] - value / 2 - again / 2;
      if (again != samples[i]) fail($sformatf("lost: partition %0d read samples while its lanes were held", i));
      if (held != BURST_WORDS)
        fail($sformatf("lost: partition %0d drove %0d words, lost %0d samples and read %0d, so the full burst buffer holds %0d words",
                       i, u_adc.words_driven[i], value, again, held));
    end
    note("lost: each full burst buffer holds 512 words");
    note($sformatf("lost: %0d reads of a moving lost count, last values %0d %0d %0d %0d", reads, previous[0],
                   previous[1], previous[2], previous[3]));

    // Status reaches IRQ_STATUS and irq
    u_ahb.read_ok(REG_IRQ_STATUS, irq_status);
    if (irq_status[3:0] != 4'hF) fail($sformatf("lost: IRQ_STATUS 0x%08h after every partition lost samples", irq_status));
    if (!irq_seen || irq !== 1'b1) fail("lost: irq is not high with lost samples enabled");

    // Every sample driven is read or counted lost
    u_adc.stop();
    wait_partitions_drained(40000.0, drained_at);
    for (int i = 0; i < PARTITIONS; i++) begin
      read_lost(i, lost[i]);
      read_samples(i, samples[i]);
      if (lost[i] + samples[i] != 2 * u_adc.words_driven[i])
        fail($sformatf("lost: partition %0d read %0d and lost %0d of %0d samples", i, samples[i], lost[i],
                       2 * u_adc.words_driven[i]));
    end
    wait_uplink_quiet(2000.0, 40000.0);
    check_idle_status("lost");
    clear_gates();

    // The clear empties the count, and IRQ_STATUS clears once written
    for (int i = 0; i < PARTITIONS; i++) u_ahb.partition_write(i, CFG_CLEAR, 16'h0001);
    #(1000.0);
    for (int i = 0; i < PARTITIONS; i++) begin
      read_lost(i, value);
      if (value != 0) fail($sformatf("lost: partition %0d lost count %0d after the clear", i, value));
    end
    u_ahb.write_ok(REG_IRQ_STATUS, 32'h0000_000F);
    u_ahb.read_expect(REG_IRQ_STATUS, 32'h0000_0000, 32'h0000_000F);
    wait_hclk_cycles(2);
    if (irq !== 1'b0) fail("lost: irq stays high after the clear");

    // New losses after the clear set IRQ_STATUS again
    note("lost: a second overflow after the clear");
    u_adc.start_random();
    stop_at = $realtime + 16000.0;
    next_restart = $realtime;
    while ($realtime < stop_at) begin
      if ($realtime >= next_restart) begin
        write_ctrl(4'hF, 1'b0, 2'd0, 1'b1);
        next_restart = $realtime + 3000.0;
      end
      #(500.0);
    end
    u_ahb.read_ok(REG_IRQ_STATUS, irq_status);
    if (irq_status[3:0] != 4'hF) fail($sformatf("lost: IRQ_STATUS 0x%08h after losses that followed the clear", irq_status));
    if (irq !== 1'b1) fail("lost: irq is not high after losses that followed the clear");

    // An adc reset clears the lost count
    adc_rst_n = 1'b0;
    #(RESET_NS);
    adc_rst_n = 1'b1;
    #(1500.0);
    u_adc.stop();
    for (int i = 0; i < PARTITIONS; i++) begin
      read_lost(i, value);
      if (value != 0) fail($sformatf("lost: partition %0d lost count %0d after an adc reset", i, value));
    end
    wait_partitions_still(40000.0);
    wait_uplink_quiet(2000.0, 40000.0);
    lost_behind_closed_gate();
  endtask

  // A clear reaches status_lost only through the lost-count handshake, which
  // stops while a partition's gate is closed. The top holds a cleared
  // partition's gate open for its clear window, so every lost flag has
  // fallen 2 us after the clear, whether gate_auto lets the gate close or
  // not. An hclk reset then sets no IRQ_STATUS bit, because nothing was lost
  // after the clear.
  task automatic clear_gates();
    logic [31:0] irq_status;

    // Clear every count with the gates of partitions 0 and 1 held open
    note("clear_gates: counter clear with the gates of partitions 0 and 1 held open and 2 and 3 free to close");
    write_ctrl(4'b1100, 1'b0, 2'd0, 1'b0);
    for (int p = 0; p < PARTITIONS; p++) u_ahb.partition_write(p, CFG_CLEAR, 16'h0001);
    #(2000.0);

    // Show the four lost flags through an hclk reset
    hresetn = 1'b0;
    #(RESET_NS);
    hresetn = 1'b1;
    wait_hclk_cycles(6);
    u_ahb.read_ok(REG_IRQ_STATUS, irq_status);
    note($sformatf("clear_gates: IRQ_STATUS 0x%02h after an hclk reset that followed the clear", irq_status[4:0]));
    if (irq_status[4:0] != 5'h00)
      fail($sformatf("clear_gates: IRQ_STATUS 0x%02h after the clear and an hclk reset, expected 0x00 (every lost flag low, behind open gates and gates free to close alike)",
                     irq_status[4:0]));

    // Put back the gates and the interrupt enables
    write_ctrl(4'hF, 1'b0, 2'd0, 1'b0);
    u_ahb.write_ok(REG_IRQ_ENABLE, 32'h0000_000F);
  endtask

  // Read the lost count of an idle partition, whose gate is closed, before
  // and after an adc reset. Each read must give a count that held when it
  // arrived, never one from before the reset.
  task automatic lost_behind_closed_gate();
    realtime drained_at [PARTITIONS];
    realtime next_restart;
    realtime stop_at;
    longint samples;
    int expected;
    int value;

    note("lost: partition 3 alone overflows while CTRL.restart holds its lanes");
    clear_partition_counters();
    u_adc.clear_counts();
    for (int p = 0; p < PARTITIONS - 1; p++) u_adc.enabled[p] = 1'b0;
    u_adc.start_random();
    next_restart = $realtime;
    stop_at = $realtime + 30000.0;
    value = 0;
    while (value == 0) begin
      if ($realtime >= next_restart) begin
        write_ctrl(4'hF, 1'b0, 2'd0, 1'b1);
        next_restart = $realtime + 3000.0;
      end
      if ($realtime > stop_at) fail("lost: partition 3 lost nothing with its lanes held");
      read_lost(3, value);
    end
    u_adc.stop();
    wait_partitions_drained(40000.0, drained_at);
    read_samples(3, samples);
    read_lost(3, value);
    expected = int'(2 * u_adc.words_driven[3] - samples);
    if (value != expected) fail($sformatf("lost: partition 3 lost count %0d after the drain, %0d expected", value, expected));
    for (int p = 0; p < PARTITIONS; p++) u_adc.enabled[p] = 1'b1;

    // Closed gate, same count
    #(4000.0);
    expect_gate_closed(3);
    read_lost(3, value);
    note($sformatf("lost: partition 3 reads %0d with its gate closed, %0d lost", value, expected));
    if (value != expected)
      fail($sformatf("lost: partition 3 lost count %0d with its gate closed, %0d expected", value, expected));

    // Closed gate after an adc reset, which clears the count
    adc_rst_n = 1'b0;
    #(RESET_NS);
    adc_rst_n = 1'b1;
    #(1800.0);
    for (int i = 0; i < 2; i++) begin
      #(200.0);
      expect_gate_closed(3);
      read_lost(3, value);
      note($sformatf("lost: partition 3 reads %0d with its gate closed after an adc reset", value));
      if (value != 0) fail($sformatf("lost: partition 3 lost count %0d after an adc reset, read with its gate closed", value));
    end
  endtask

  // Counter clear window. C0 is not seen at the ports, so the checks count
  // edges of the testbench's own core_clk from the hclk edge that ends the
  // clear's write. That edge comes 3 core edges after C0 (the answer and the
  // acknowledge) and then 4 or 5 hclk edges (the acknowledge synchronizer,
  // HREADYOUT and the edge that samples it). A lost flag that rises on C0+41
  // reaches irq 4 or 5 hclk edges later (the synchronizer, IRQ_STATUS and the
  // irq register). Both hclk spans lie between 3 and 5 periods, so irq rises
  // within 2 hclk periods of 38 core periods after the write ends.
  localparam int CLEAR_WINDOW = 40;
  localparam int CLEAR_SWEEP = 50;
  localparam int CLEAR_ANSWER_EDGES = 3;
  localparam realtime SLOW_ADC_PERIOD = 10000.0;

  function automatic realtime irq_after_write();
    return (CLEAR_WINDOW + 1 - CLEAR_ANSWER_EDGES) * core_period;
  endfunction

  // First and last core edge after the write's end on which irq may be seen
  // high. The sampling edge comes up to one period after the rise.
  function automatic int irq_earliest();
    return int'($ceil((irq_after_write() - 2 * HCLK_PERIOD) / core_period));
  endfunction

  function automatic int irq_latest();
    return int'($floor((irq_after_write() + 2 * HCLK_PERIOD) / core_period)) + 1;
  endfunction

  // Hold the lanes behind restarts with the ADC at full rate until every
  // partition's lost count shows samples lost since its last clear
  task automatic lose_in_every_partition();
    realtime next_restart;
    realtime stop_at;
    int lost;
    int partition;

    u_adc.start_random();
    next_restart = $realtime;
    stop_at = $realtime + 40000.0;
    partition = 0;
    while (partition < PARTITIONS) begin
      if ($realtime >= next_restart) begin
        write_ctrl(4'hF, 1'b0, 2'd0, 1'b1);
        next_restart = $realtime + 3000.0;
      end
      if ($realtime > stop_at) fail($sformatf("clear_window: partition %0d lost nothing with its lanes held", partition));
      read_lost(partition, lost);
      if (lost != 0) partition++;
    end
  endtask

  // Sweep hresetn over the window of a clear to an idle partition whose gate
  // may close. Each step clears one partition and asserts hresetn a given
  // number of core edges after the write ends. The partitions not yet
  // cleared keep their lost flags high, so their bits must be set again when
  // the reset ends, and the cleared ones must stay clear.
  task automatic clear_sweep();
    logic [31:0] irq_status;
    logic [3:0] uncleared;
    int offset;

    note($sformatf("clear_window: hresetn 0 to %0d core edges after a clear to an idle partition", CLEAR_SWEEP));
    offset = 0;
    while (offset <= CLEAR_SWEEP) begin
      lose_in_every_partition();
      u_adc.stop();
      for (int p = 0; p < PARTITIONS; p++) wait_partition_idle(p, 40000.0);
      #(1000.0);

      uncleared = 4'hF;
      for (int p = 0; p < PARTITIONS && offset <= CLEAR_SWEEP; p++) begin
        u_ahb.partition_write(p, CFG_CLEAR, 16'h0001);
        repeat (offset) @(posedge core_clk);
        #((0.2 + 0.001 * source.below(600)) * core_period);
        hresetn = 1'b0;
        #(RESET_NS);
        hresetn = 1'b1;
        wait_hclk_cycles(6);
        uncleared[p] = 1'b0;
        u_ahb.read_ok(REG_IRQ_STATUS, irq_status);
        if (irq_status[3:0] != uncleared)
          fail($sformatf("clear_window: IRQ_STATUS 0x%02h after a clear to idle partition %0d and hresetn %0d core edges after its write, expected 0x%02h",
                         irq_status[3:0], p, offset, uncleared));
        offset++;
      end
      note($sformatf("clear_window: offsets up to %0d done", offset - 1));
    end
  endtask

  // Count core edges until irq is seen high after a clear's write has ended,
  // and hold the count to the window and the synchronizer into hclk
  task automatic check_report_time(input int partition, input string what);
    int seen_at;

    if (irq !== 1'b0) fail($sformatf("clear_window: irq high as the clear to partition %0d ends (%s)", partition, what));
    seen_at = -1;
    for (int count = 1; count <= irq_latest() + 20; count++) begin
      @(posedge core_clk);
      if (irq === 1'b1) begin
        seen_at = count;
        break;
      end
    end
    note($sformatf("clear_window: partition %0d loss after the clear seen on irq %0d core edges after the write, %0d to %0d allowed (%s)",
                   partition, seen_at, irq_earliest(), irq_latest(), what));
    if (seen_at < 0)
      fail($sformatf("clear_window: partition %0d lost samples after its clear but irq stays low (%s)", partition, what));
    else if (seen_at < irq_earliest())
      fail($sformatf("clear_window: partition %0d loss reported %0d core edges after the write, before its window can end at %0d (%s)",
                     partition, seen_at, irq_earliest(), what));
    else if (seen_at > irq_latest())
      fail($sformatf("clear_window: partition %0d loss reported %0d core edges after the write, later than %0d (%s)",
                     partition, seen_at, irq_latest(), what));
  endtask

  // Clears to partitions whose full burst buffers drop every word. In each
  // round one partition is cleared while it goes on losing samples, and its
  // loss must be reported once its window ends. Another partition, quiet and
  // cleared long before, starts losing samples just after that clear and must
  // set its bit too. The other two keep their flags high throughout, so they
  // see no rising edge and their bits, written clear, must stay clear.
  task automatic clear_in_traffic();
    logic [31:0] irq_status;
    logic [3:0] expected;
    int late;

    note("clear_window: clears while the partitions keep losing samples");
    lose_in_every_partition();
    for (int cleared = 0; cleared < PARTITIONS; cleared++) begin
      late = (cleared + 2) % PARTITIONS;

      // Stop the words of one partition and clear it
      write_ctrl(4'hF, 1'b0, 2'd0, 1'b1);
      u_adc.enabled[late] = 1'b0;
      #(200.0);
      u_ahb.partition_write(late, CFG_CLEAR, 16'h0001);
      #(1000.0);

      // Clear every bit while the flags are steady
      u_ahb.write_ok(REG_IRQ_STATUS, 32'h0000_000F);
      u_ahb.read_ok(REG_IRQ_STATUS, irq_status);
      if (irq_status[3:0] != 4'h0)
        fail($sformatf("clear_window: IRQ_STATUS 0x%02h after its bits were written clear with every lost flag steady",
                       irq_status[3:0]));
      u_ahb.write_ok(REG_IRQ_ENABLE, 32'(1) << cleared);

      // Clear the losing partition, then let the quiet one lose samples
      write_ctrl(4'hF, 1'b0, 2'd0, 1'b1);
      u_ahb.partition_write(cleared, CFG_CLEAR, 16'h0001);
      u_adc.enabled[late] = 1'b1;
      check_report_time(cleared, "losses through the clear");
      #(1000.0);
      expected = 4'((1 << cleared) | (1 << late));
      u_ahb.read_ok(REG_IRQ_STATUS, irq_status);
      if (irq_status[3:0] != expected)
        fail($sformatf("clear_window: IRQ_STATUS 0x%02h after a clear to losing partition %0d, with partition %0d losing from then on, expected 0x%02h",
                       irq_status[3:0], cleared, late, expected));
    end

    // Write 0x050 with bit 0 low, which clears nothing and opens no window
    note("clear_window: a write of 0xFFFE to 0x050 of losing partition 0");
    write_ctrl(4'hF, 1'b0, 2'd0, 1'b1);
    u_ahb.write_ok(REG_IRQ_STATUS, 32'h0000_000F);
    u_ahb.write_ok(REG_IRQ_ENABLE, 32'h0000_0001);
    u_ahb.partition_write(0, CFG_CLEAR, 16'hFFFE);
    repeat (irq_latest() + 20) @(posedge core_clk);
    u_ahb.read_ok(REG_IRQ_STATUS, irq_status);
    if (irq_status[3:0] != 4'h0 || irq !== 1'b0)
      fail($sformatf("clear_window: IRQ_STATUS 0x%02h and irq %b after a write of 0xFFFE to 0x050, which is no clear",
                     irq_status[3:0], irq));

    // Write the clear again inside the window, which restarts it
    note("clear_window: a second clear inside the window");
    write_ctrl(4'hF, 1'b0, 2'd0, 1'b1);
    u_ahb.write_ok(REG_IRQ_STATUS, 32'h0000_000F);
    u_ahb.write_ok(REG_IRQ_ENABLE, 32'h0000_0002);
    u_ahb.partition_write(1, CFG_CLEAR, 16'h0001);
    u_ahb.partition_write(1, CFG_CLEAR, 16'h0001);
    check_report_time(1, "counted from the second clear");
    #(1000.0);
    u_ahb.read_ok(REG_IRQ_STATUS, irq_status);
    if (irq_status[3:0] != 4'h2)
      fail($sformatf("clear_window: IRQ_STATUS 0x%02h after two clears to losing partition 1, expected 0x02",
                     irq_status[3:0]));

    // Let the partitions drain
    u_adc.stop();
    for (int p = 0; p < PARTITIONS; p++) wait_partition_idle(p, 40000.0);
    wait_uplink_quiet(2000.0, 40000.0);
  endtask

  // Clears with adc_clk slowed to a 10 us period, far outside its
  // specification, so that no lost-count handshake can finish inside a
  // window. At speed the window hides whether an idle gate closes, and this
  // case is the one place where the bench sees it. Once adc_clk is back at
  // 40 MHz, the flag falls behind a gate that gate_auto holds open. A gate
  // free to close has shut at the end of its window, so the flag stays high
  // behind it until the gate next opens, and an hclk reset sets its bit.
  task automatic clear_slow_adc();
    logic [31:0] irq_status;

    note("clear_window: clears with adc_clk slowed, the gates of partitions 0 and 1 held open and 2 and 3 free to close");
    lose_in_every_partition();
    u_adc.stop();
    for (int p = 0; p < PARTITIONS; p++) wait_partition_idle(p, 40000.0);
    write_ctrl(4'b1100, 1'b0, 2'd0, 1'b0);
    #(1000.0);

    // Clear all four while adc_clk is slow, and restore it after the last window
    adc_period = SLOW_ADC_PERIOD;
    for (int p = 0; p < PARTITIONS; p++) u_ahb.partition_write(p, CFG_CLEAR, 16'h0001);
    repeat (CLEAR_WINDOW + 8) @(posedge core_clk);
    adc_period = ADC_PERIOD;
    #(SLOW_ADC_PERIOD / 2.0 + 2000.0);

    // Show the four lost flags through an hclk reset
    hresetn = 1'b0;
    #(RESET_NS);
    hresetn = 1'b1;
    wait_hclk_cycles(6);
    u_ahb.read_ok(REG_IRQ_STATUS, irq_status);
    note($sformatf("clear_window: IRQ_STATUS 0x%02h after the slow clears and an hclk reset", irq_status[4:0]));
    if (irq_status[3:0] != 4'hC)
      fail($sformatf("clear_window: IRQ_STATUS 0x%02h after clears with adc_clk slowed and an hclk reset, expected 0x0C (lost flag low behind the held gates of partitions 0 and 1, high behind the closed gates of 2 and 3)",
                     irq_status[3:0]));

    // Clear partitions 2 and 3 again at speed
    write_ctrl(4'hF, 1'b0, 2'd0, 1'b0);
    for (int p = 2; p < PARTITIONS; p++) u_ahb.partition_write(p, CFG_CLEAR, 16'h0001);
    #(1000.0);
  endtask

  // Core resets swept across the lost-count request that carries a clear.
  // In each step one partition with lost samples and no ADC words is
  // cleared, and core_rst_n falls a swept number of core edges after the
  // write starts, so that the partition's own reset meets the handshake in
  // each of its cycles, the adc side's read of the clear included. The
  // clear must land whole or be cancelled whole: the count reads 0 or its
  // value before, and the partition's IRQ_STATUS bit is set again exactly
  // when the count is kept. The half-applied clear itself does not show in
  // a zero-delay simulation, so make lost-clear watches the clear bit there.
  localparam int CLEAR_RESET_FIRST = 4;
  localparam int CLEAR_RESET_LAST = 48;

  // Give every partition lost samples: words that arrive during a core
  // reset are dropped and counted
  task automatic drop_in_core_reset();
    u_adc.start_random();
    #(200.0);
    core_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    u_adc.stop();
    wait_core_ready();
    #(1500.0);
  endtask

  task automatic clear_reset_sweep();
    logic [31:0] irq_status;
    realtime asserted;
    realtime answered;
    int count_before;
    int count_after;
    int kept;
    int kept_okay;
    int cleared;
    int cleared_error;
    int partition;
    longint driven_before;
    int lost_since;
    bit error;
    bit whole;
    bit none;
`ifdef LOST_CLEAR_CHECK
    longint met_before;
    longint met;
    longint taken_before;
    bit taken;
    met_before = 0;
    for (int p = 0; p < PARTITIONS; p++) met_before += cmp_lost_clear_pkg::resets_met[p];
`endif

    note($sformatf("clear_window: core_rst_n %0d to %0d core edges after a clear's write starts",
                   CLEAR_RESET_FIRST, CLEAR_RESET_LAST));
    u_adc.defaults();

    // Expect no sample lost after a clear, since the ADC stays idle. The bad
    // input expects a word lost after each clear instead.
    if (!$value$plusargs("clear_lost_since=%d", lost_since)) lost_since = 0;
    kept = 0;
    kept_okay = 0;
    cleared = 0;
    cleared_error = 0;
    for (int offset = CLEAR_RESET_FIRST; offset <= CLEAR_RESET_LAST; offset++) begin
      partition = offset % PARTITIONS;
      read_lost(partition, count_before);
      if (count_before == 0) begin
        drop_in_core_reset();
        read_lost(partition, count_before);
        if (count_before == 0)
          fail($sformatf("clear_window: partition %0d lost nothing in a core reset with ADC words", partition));
      end
      u_ahb.write_ok(REG_IRQ_STATUS, 32'h0000_000F);
      driven_before = u_adc.words_driven[partition];
`ifdef LOST_CLEAR_CHECK
      taken_before = cmp_lost_clear_pkg::clears_taken[partition];
`endif

      // Write the clear and assert the reset against it
      fork
        begin
          u_ahb.write_word(partition_address(partition, CFG_CLEAR), 32'h0000_0001, error);
          answered = $realtime;
        end
        begin
          repeat (offset) @(posedge core_clk);
          #((0.2 + 0.001 * source.below(600)) * core_period);
          core_rst_n = 1'b0;
          asserted = $realtime;
        end
      join
      if ($realtime < asserted + RESET_NS) #(asserted + RESET_NS - $realtime);
      core_rst_n = 1'b1;
      wait_core_ready();
      #(1500.0);

      // Check for the whole clear or none. A clear takes effect once its
      // request has reached the adc side, even if the write then ends with
      // ERROR, and a core reset before that cancels it, even after an OKAY.
      read_lost(partition, count_after);
      u_ahb.read_ok(REG_IRQ_STATUS, irq_status);
      if (u_adc.words_driven[partition] != driven_before)
        fail($sformatf("clear_window: %0d words driven into partition %0d during a clear and core reset",
                       u_adc.words_driven[partition] - driven_before, partition));
      whole = count_after == lost_since && irq_status[partition] == (lost_since != 0);
      none = count_after == count_before + lost_since && irq_status[partition];
      if (!whole && !none)
        fail($sformatf("clear_window: partition %0d lost count %0d and IRQ_STATUS 0x%02h after a clear met a core reset %0d core edges into its write (%s), %0d before: neither the whole clear nor none",
                       partition, count_after, irq_status[3:0], offset, error ? "ERROR" : "OKAY", count_before));
      if (!error && none)
        note($sformatf("clear_window: partition %0d clear answered OKAY at %0.1f ns and cancelled by a core reset from %0.1f ns, %0d core edges into its write",
                       partition, answered, asserted, offset));
`ifdef LOST_CLEAR_CHECK

      // Check that the clear took effect exactly when the adc side took it
      taken = cmp_lost_clear_pkg::clears_taken[partition] != taken_before;
      if (taken && !whole)
        fail($sformatf("clear_window: partition %0d lost count %0d after the adc side took a clear that met a core reset %0d core edges into its write",
                       partition, count_after, offset));
      if (!taken && !none)
        fail($sformatf("clear_window: partition %0d lost count %0d after a clear that the adc side never took met a core reset %0d core edges into its write",
                       partition, count_after, offset));
`endif
      if (whole && error) cleared_error++;
      else if (whole) cleared++;
      else if (error) kept++;
      else kept_okay++;
    end
    note($sformatf("clear_window: clears landed with OKAY %0d and with ERROR %0d, cancelled with ERROR %0d and with OKAY %0d",
                   cleared, cleared_error, kept, kept_okay));
`ifdef LOST_CLEAR_CHECK
    met = -met_before;
    for (int p = 0; p < PARTITIONS; p++) met += cmp_lost_clear_pkg::resets_met[p];
    note($sformatf("clear_window: %0d core reset edges met the adc side's request with the clear bit set", met));
    if (met == 0) fail("clear_window: no core reset met the adc side's request with the clear bit set");
`else
    note("clear_window: the clear bit inside the partitions is not visible here, see make lost-clear");
`endif
  endtask

  task automatic test_clear_window();
    power_on();
    wait_context_init();
    clear_sweep();
    clear_slow_adc();
    clear_in_traffic();
    clear_reset_sweep();
  endtask

  // Check that a partition's gated clock has stopped, where a probe shows it
  task automatic expect_gate_closed(input int partition);
    realtime quiet;
    if (!cmp_rate_pkg::quantizer_seen[partition]) begin
      note($sformatf("partition %0d's gated clock is not visible here, so its closed gate is assumed", partition));
      return;
    end
    quiet = $realtime - cmp_rate_pkg::partition_edge_time[partition];
    if (quiet < 100.0) fail($sformatf("partition %0d's gate passed an edge %0.1f ns ago", partition, quiet));
  endtask

  // Background AHB traffic for the reset runs: every access is logged with
  // its start and end so that the checks can place it against a reset
  typedef struct {
    realtime start;
    realtime finish;
    logic [11:0] address;
    bit write;
    bit error;
    bit aborted;
    logic [31:0] data;
  } access_record;

  access_record accesses [$];
  bit background;
  bit background_busy;

  task automatic background_accesses();
    access_record record;
    logic [11:0] choices [6];
    choices = '{REG_RATE_UP, REG_RATE_DOWN, REG_STATUS, REG_CTRL, partition_address(2, 7), REG_ID};
    background_busy = 1'b1;
    while (background) begin
      record.address = choices[source.below(6)];
      record.write = (record.address == REG_RATE_DOWN);
      record.start = $realtime;
      u_ahb.transfer(record.address, record.write, 3'd2, RATE_DOWN_RESET, record.data, record.error);
      record.aborted = u_ahb.aborted;
      record.finish = $realtime;
      accesses.push_back(record);
      wait_hclk_cycles(source.below(3));
    end
    background_busy = 1'b0;
  endtask

  task automatic start_background();
    accesses.delete();
    background = 1'b1;
    fork
      background_accesses();
    join_none
  endtask

  task automatic stop_background();
    background = 1'b0;
    wait (!background_busy);
  endtask

  function automatic string gated_text(bit gate_closed);
    return gate_closed ? "idle with its gate allowed to close" : "busy";
  endfunction

  // Stop partition 3's samples long enough for its segments to end and its gate to close
  task automatic close_gate(input bit gate_closed);
    if (gate_closed) begin
      u_adc.enabled[3] = 1'b0;
      #(4000.0);
    end
  endtask

  // Place a pulse at a chosen offset from an edge of the given clock
  task automatic align_to(input int which, input realtime offset);
    case (which)
      0: @(posedge core_clk);
      1: @(posedge adc_clk);
      2: @(posedge link_clk);
      default: @(posedge hclk);
    endcase
    #(offset);
  endtask

  task automatic expect_restarts(input int restarts_before [STREAMS], input realtime limit);
    realtime start;
    bit done;
    start = $realtime;
    do begin
      #(500.0);
      done = 1'b1;
      for (int k = 0; k < STREAMS; k++) if (u_monitor.restart_packets[k] <= restarts_before[k]) done = 1'b0;
      if ($realtime - start > limit) begin
        for (int k = 0; k < STREAMS; k++)
          note($sformatf("stream %0d: %0d restart packets, %0d before", k, u_monitor.restart_packets[k], restarts_before[k]));
        fail("not every stream sent a restart packet after the reset");
      end
    end while (!done);
  endtask

  task automatic snapshot_restarts(output int counts [STREAMS]);
    for (int k = 0; k < STREAMS; k++) counts[k] = u_monitor.restart_packets[k];
  endtask

  // Core-domain and STATUS accesses until the given time, logged like the background ones
  task automatic inside_accesses(input realtime end_time);
    access_record record;
    logic [11:0] choices [5];
    int index;
    choices = '{REG_CTRL, REG_STATUS, partition_address(1, 'h4F), REG_RATE_DOWN, REG_WORDS_WRITTEN};
    index = 0;
    while ($realtime < end_time) begin
      record.address = choices[index % 5];
      record.write = (record.address == REG_RATE_DOWN);
      record.start = $realtime;
      u_ahb.transfer(record.address, record.write, 3'd2, 32'h0_2345_678, record.data, record.error);
      record.aborted = u_ahb.aborted;
      record.finish = $realtime;
      accesses.push_back(record);
      index++;
    end
  endtask

  task automatic core_reset_alone(input realtime offset, input bit gate_closed);
    int restarts_before [STREAMS];
    int inside_count;
    realtime asserted;
    realtime released;
    logic [31:0] value;
    bit error;
    logic [31:0] first_value;

    note($sformatf("resets: core reset alone at offset %0.3f ns, partition 3 %s", offset, gated_text(gate_closed)));
    close_gate(gate_closed);
    snapshot_restarts(restarts_before);
    start_background();
    #(300.0 + 0.001 * source.below(40000));
    align_to(3, offset);
    core_rst_n = 1'b0;
    asserted = $realtime;
    #(40.0 + 0.001 * source.below(60000));
    stop_background();
    inside_accesses(asserted + RESET_NS - 60.0);
    if ($realtime < asserted + RESET_NS) #(asserted + RESET_NS - $realtime);
    align_to(0, offset);
    core_rst_n = 1'b1;
    released = $realtime;

    // Every core-domain access wholly inside the reset got ERROR
    inside_count = 0;
    foreach (accesses[i]) begin
      bit core_domain;
      core_domain = accesses[i].address >= REG_CTRL;
      if (accesses[i].aborted) fail("resets: an access was abandoned during a core reset");
      if (accesses[i].start > asserted + 100.0 && accesses[i].finish < released) begin
        if (core_domain && !accesses[i].error)
          fail($sformatf("resets: access to 0x%03h during the core reset at %0.1f ns got OKAY", accesses[i].address,
                         accesses[i].start));
        if (core_domain) inside_count++;
        if (accesses[i].address == REG_STATUS && accesses[i].data != 32'd1)
          fail($sformatf("resets: STATUS reads 0x%08h during the core reset", accesses[i].data));
      end
      if (!core_domain && accesses[i].error)
        fail($sformatf("resets: hclk register 0x%03h got ERROR around a core reset", accesses[i].address));
    end
    if (inside_count == 0) fail("resets: no core-domain access fell inside_count the core reset");
    note($sformatf("resets: %0d accesses around the core reset completed, %0d core-domain ones inside_count it", accesses.size(),
                   inside_count));

    // An access in the first hclk cycle after the release
    u_ahb.write_word(REG_RATE_UP, 32'h0_1234_567, error);
    wait_core_ready();
    u_ahb.read_ok(REG_RATE_UP, first_value);
    if (error && first_value != RATE_UP_RESET)
      fail($sformatf("resets: RATE_UP write answered ERROR after the core reset but reads 0x%08h", first_value));
    if (!error && first_value != 32'h0_1234_567)
      fail($sformatf("resets: RATE_UP write answered OKAY after the core reset but reads 0x%08h", first_value));
    u_ahb.write_ok(REG_RATE_UP, RATE_UP_RESET);
    u_ahb.read_expect(REG_CTRL, CTRL_RESET, '1);
    u_ahb.read_expect(REG_RATE_DOWN, RATE_DOWN_RESET, '1);

    u_adc.enabled[3] = 1'b1;
    expect_restarts(restarts_before, 15000.0);
  endtask

  task automatic link_reset_alone(input realtime offset, input bit gate_closed);
    int restarts_before [STREAMS];
    realtime asserted;
    logic [31:0] status;

    note($sformatf("resets: link reset alone at offset %0.3f ns, partition 3 %s", offset, gated_text(gate_closed)));
    close_gate(gate_closed);
    snapshot_restarts(restarts_before);
    wait (uplink_valid === 1'b1);
    align_to(2, offset);
    link_rst_n = 1'b0;
    asserted = $realtime;
    #(150.0);
    u_ahb.read_ok(REG_RATE_STATUS, status);
    if (status[26:16] != 0) fail($sformatf("resets: RATE_STATUS occ %0d during a link reset", status[26:16]));
    if ($realtime < asserted + RESET_NS) #(asserted + RESET_NS - $realtime);
    align_to(2, offset);
    link_rst_n = 1'b1;
    u_adc.enabled[3] = 1'b1;
    expect_restarts(restarts_before, 15000.0);
  endtask

  task automatic adc_reset_alone(input realtime offset, input bit gate_closed);
    longint samples [PARTITIONS];
    longint before_reset [PARTITIONS];
    longint after_release [PARTITIONS];
    realtime drained_at [PARTITIONS];
    realtime asserted;
    longint release_before;
    bit in_step;

    note($sformatf("resets: adc reset alone at offset %0.3f ns, partition 3 %s", offset, gated_text(gate_closed)));
    u_adc.stop();
    wait_partitions_still(20000.0);
    clear_partition_counters();
    u_adc.clear_counts();
    for (int p = 0; p < PARTITIONS; p++) begin
      read_samples(p, samples[p]);
      if (samples[p] != 0) fail($sformatf("resets: partition %0d reads %0d samples after the clear", p, samples[p]));
    end
    u_adc.enabled[3] = !gate_closed;
    u_adc.start_random();
    #(2000.0 + 0.001 * source.below(3000000));
    for (int p = 0; p < PARTITIONS; p++) u_monitor.watch(p);
    align_to(1, offset);
    release_before = adc_release_cycle;
    adc_rst_n = 1'b0;
    asserted = $realtime;
    for (int p = 0; p < PARTITIONS; p++) before_reset[p] = u_adc.words_driven[p];
    #(RESET_NS);
    align_to(1, offset);
    adc_rst_n = 1'b1;
    u_adc.enabled[3] = 1'b1;
    for (int p = 0; p < PARTITIONS; p++) after_release[p] = u_adc.words_driven[p];
    #(3000.0);
    u_adc.stop();
    check_adc_reset_accounting(before_reset, after_release);

    // The new timestamp comes with a position event. An adc reset that kept
    // the slot in step with the timestamp lets the partition code the step
    // from the word before in the data words instead, mostly inside an open
    // segment, and the monitor does not decode them.
    in_step = slot_in_step(release_before);
    for (int p = 0; p < PARTITIONS; p++) begin
      if (u_monitor.watched_found[p]) begin
        if (u_monitor.watched_timestamp[p] > 24)
          fail($sformatf("resets: partition %0d resumed at timestamp %0d after the adc reset", p,
                         u_monitor.watched_timestamp[p]));
      end else if (in_step) begin
        note($sformatf("resets: partition %0d sent no position event after an adc reset that kept the slot in step, timestamp not checked",
                       p));
      end else begin
        fail($sformatf("resets: partition %0d sent no position event after an adc reset that moved the slot against the timestamp",
                       p));
      end
    end
  endtask

  // After an adc reset: no pair is read twice or taken from a stale
  // pointer, and every word after the release window is read
  task automatic check_adc_reset_accounting(input longint before_reset [PARTITIONS],
                                                 input longint after_release [PARTITIONS]);
    longint samples;
    longint post;
    longint most;
    longint least;
    int lost;
    #(4000.0);
    for (int p = 0; p < PARTITIONS; p++) begin
      read_samples(p, samples);
      read_lost(p, lost);
      post = u_adc.words_driven[p] - after_release[p];
      most = 2 * (before_reset[p] + 4 + post);
      least = 2 * (post - 8);
      if (lost != 0) fail($sformatf("resets: partition %0d lost %0d samples around an adc reset", p, lost));
      if (samples > most)
        fail($sformatf("resets: partition %0d read %0d samples, more than the %0d driven outside the adc reset", p,
                       samples, most));
      if (samples < least)
        fail($sformatf("resets: partition %0d read %0d samples, fewer than the %0d driven after the adc reset", p,
                       samples, least));
      note($sformatf("resets: partition %0d read %0d samples (%0d driven before the reset, %0d after)", p, samples,
                     2 * before_reset[p], 2 * post));
    end
  endtask

  task automatic hclk_reset_alone(input realtime offset);
    int restarts_before [STREAMS];
    logic [31:0] value;
    logic [31:0] rate_down;
    bit error;
    logic [31:0] ctrl;
    logic [31:0] rate_up;

    note($sformatf("resets: hclk reset alone at offset %0.3f ns", offset));
    snapshot_restarts(restarts_before);
    ctrl = ctrl_value(4'b1010, 1'b0, 2'd0, 1'b0);
    rate_up = {2'd0, 10'd700, 10'd500, 10'd300};
    rate_down = {2'd0, 10'd650, 10'd450, 10'd250};
    u_ahb.write_ok(REG_CTRL, ctrl);
    u_ahb.write_ok(REG_RATE_UP, rate_up);
    u_ahb.write_ok(REG_RATE_DOWN, rate_down);
    u_ahb.partition_write(2, 'h15, 16'h0123);
    u_ahb.write_ok(REG_IRQ_ENABLE, 32'h0000_0015);

    // A core-domain write in flight when hresetn falls
    fork
      begin
        u_ahb.write_word(REG_RATE_DOWN, RATE_DOWN_RESET, error);
      end
      begin
        repeat ((offset > 10.0) ? 3 : 2) @(posedge hclk);
        #(offset);
        hresetn = 1'b0;
      end
    join
    #(RESET_NS);
    align_to(3, 0.3 * offset);
    hresetn = 1'b1;
    note("resets: hresetn released");

    // An access in the first cycle after the block leaves reset, which is
    // the second hclk edge after the pin rises (its synchronizer). The
    // transfer drives its address phase after the next edge.
    wait_hclk_cycles(1);
    u_ahb.read_expect(REG_ID, ID_VALUE, '1);
    u_ahb.read_expect(REG_IRQ_ENABLE, 32'd0, '1);
    wait_core_ready();
    u_ahb.read_expect(REG_CTRL, ctrl, '1);
    u_ahb.read_expect(REG_RATE_UP, rate_up, '1);
    u_ahb.read_ok(REG_RATE_DOWN, value);
    if (value != rate_down && value != RATE_DOWN_RESET)
      fail($sformatf("resets: RATE_DOWN reads 0x%08h after a write cut by hresetn", value));
    u_ahb.read_expect(partition_address(2, 'h15), 32'h0000_0123, '1);
    for (int k = 0; k < STREAMS; k++)
      if (u_monitor.restart_packets[k] != restarts_before[k]) fail("resets: a stream restarted after an hclk reset");

    // Put back what the other resets expect
    u_ahb.write_ok(REG_CTRL, CTRL_RESET);
    u_ahb.write_ok(REG_RATE_UP, RATE_UP_RESET);
    u_ahb.write_ok(REG_RATE_DOWN, RATE_DOWN_RESET);
    u_ahb.partition_write(2, 'h15, 16'(reset_breakpoint(1, 5)));
  endtask

  task automatic test_resets_alone();
    power_on();
    wait_context_init();
    for (int p = 0; p < PARTITIONS; p++) u_adc.valid_chance[p] = 256;
    u_adc.large_chance = 40;
    u_adc.start_random();
    #(3000.0);
    hclk_reset_alone(3.1);
    hclk_reset_alone(9.4);
    hclk_reset_alone(16.2);
    core_reset_alone(0.7, 1'b0);
    core_reset_alone(3.6, 1'b1);
    core_reset_alone(7.9, 1'b0);
    link_reset_alone(1.7, 1'b0);
    link_reset_alone(5.3, 1'b1);
    link_reset_alone(9.8, 1'b0);
    adc_reset_alone(2.2, 1'b0);
    adc_reset_alone(11.4, 1'b1);
    adc_reset_alone(19.6, 1'b0);
    u_adc.stop();
    wait_uplink_quiet(2000.0, 40000.0);
  endtask

  task automatic test_resets_together();
    int repeats;
    realtime offset;
    power_on();
    wait_context_init();
    repeats = 6;
    for (int r = 0; r < repeats; r++) begin
      offset = r * ADC_PERIOD / repeats + 0.001 * source.below(1000);
      for (int p = 0; p < PARTITIONS; p++) u_adc.valid_chance[p] = 128 + source.below(129);
      u_adc.large_chance = source.below(128);
      u_adc.start_random();
      start_background();
      #(1000.0 + 0.001 * source.below(3000000));
      align_to(1, offset);
      note($sformatf("resets: all four resets at %0.3f ns after an adc_clk edge", offset));
      core_rst_n = 1'b0;
      adc_rst_n = 1'b0;
      link_rst_n = 1'b0;
      hresetn = 1'b0;
      stop_background();
      u_adc.stop();
      #(RESET_NS);
      core_rst_n = 1'b1;
      adc_rst_n = 1'b1;
      link_rst_n = 1'b1;
      hresetn = 1'b1;
      check_known("after the resets");
      repeat (2) @(posedge hclk);
      u_ahb.read_expect(REG_ID, ID_VALUE, '1);
      wait_core_ready();
      for (int i = 0; i < PARTITIONS; i++) begin
        int p;
        int lost;
        p = (i + r) % PARTITIONS;
        read_lost(p, lost);
        if (lost != 0) fail($sformatf("resets: partition %0d lost count %0d straight after the resets", p, lost));
      end
      u_ahb.read_expect(REG_CTRL, CTRL_RESET, '1);
      run_case("same_context", 2, 1'b0);
    end
  endtask

  // Directed cases that follow a run's main case. Each starts again from
  // reset, so it does not depend on what the case before it left behind.

  task automatic reset_all();
    u_adc.stop();
    u_adc.defaults();
    link_period = LINK_PERIOD;
    link_hold = 1'b0;
    adc_period = ADC_PERIOD;
    @(negedge hclk);
    core_rst_n = 1'b0;
    adc_rst_n = 1'b0;
    link_rst_n = 1'b0;
    hresetn = 1'b0;
  endtask

  // Release every reset but adc_rst_n, which the caller releases
  task automatic power_on_adc_last();
    reset_all();
    u_monitor.arm();
    #(RESET_NS + 30.0 + 0.001 * source.below(20000));
    hresetn = 1'b1;
    #(0.001 * source.below(20000));
    link_rst_n = 1'b1;
    #(0.001 * source.below(20000));
    core_rst_n = 1'b1;
    wait_hclk_cycles(2);
    check_known("after reset");
    u_ahb.read_expect(REG_ID, ID_VALUE, '1);
    wait_core_ready();
  endtask

  task automatic power_on_again();
    reset_all();
    power_on();
  endtask

  // Total wait states of a series of status reads, each after a pause long
  // enough for an idle gate to close. The pause is a random count of hclk
  // cycles, so that the reads meet core_clk at many phases.
  task automatic status_waits(input int partition, input int reads, output int total);
    logic [15:0] status;
    total = 0;
    for (int i = 0; i < reads; i++) begin
      wait_hclk_cycles(30 + source.below(9));
      u_ahb.partition_read(partition, CFG_STATUS, status);
      total += u_ahb.last_wait;
    end
  endtask

  // Lost count after a core reset with the adc side still in reset, idle
  // status, and the wait states of an access to a closed gate. The closed
  // gate adds one core cycle, which shows in only a few of the hclk counts,
  // so the check is that the closed gate never makes an access faster.
  task automatic test_idle_gates();
    localparam int READS = 48;
    int lost;
    int closed [PARTITIONS];
    int open [PARTITIONS];

    power_on_adc_last();
    note("idle_gates: core side out of reset, adc_rst_n still low");
    for (int p = 0; p < PARTITIONS; p++) begin
      read_lost(p, lost);
      if (lost != 0) fail($sformatf("idle_gates: partition %0d lost count %0d before any adc cycle", p, lost));
    end
    #(0.001 * source.below(20000));
    adc_rst_n = 1'b1;
    wait_hclk_cycles(4);
    wait_context_init();

    note("idle_gates: status of idle partitions");
    check_idle_status("idle_gates");

    note("idle_gates: wait states with the gates closing, then held open by gate_auto");
    for (int p = 0; p < PARTITIONS; p++) status_waits(p, READS, closed[p]);
    write_ctrl(4'h0, 1'b0, 2'd0, 1'b0);
    for (int p = 0; p < PARTITIONS; p++) status_waits(p, READS, open[p]);
    write_ctrl(4'hF, 1'b0, 2'd0, 1'b0);
    for (int p = 0; p < PARTITIONS; p++) begin
      note($sformatf("idle_gates: partition %0d, %0d reads, %0d wait states with its gate closing, %0d held open",
                     p, READS, closed[p], open[p]));
      if (closed[p] < open[p])
        fail($sformatf("idle_gates: partition %0d accesses take fewer wait states with its gate allowed to close", p));
    end
    check_idle_status("idle_gates, after the reads");
  endtask

  // Wait until a partition reports idle, polling its status
  task automatic wait_partition_idle(input int partition, input realtime limit);
    logic [15:0] status;
    realtime start;
    start = $realtime;
    forever begin
      u_ahb.partition_read(partition, CFG_STATUS, status);
      if (!status[15]) break;
      if ($realtime - start > limit) fail($sformatf("partition %0d still busy %0.0f ns after its last word", partition, limit));
      #(200.0);
    end
  endtask

  // A lone word into idle partition 0, and one status read placed at each
  // core-cycle offset from the word's burst-buffer write to the read's
  // request. The partition holds the word as work in flight from the first
  // offset that reads busy until its lanes end the segment, so no later
  // offset may read idle. Its gate is held open, so that every read takes
  // the same number of core edges and the offset alone decides which cycle
  // of status_busy it samples.
  task automatic test_busy_sweep();
    localparam int LOWEST = -8;
    localparam int HIGHEST = 6;
    localparam int OFFSETS = HIGHEST - LOWEST + 1;
    localparam int TRIALS = 160;
    bit read_busy [OFFSETS];
    bit read_idle [OFFSETS];
    logic [15:0] status;
    longint write_cycle;
    longint request_cycle;
    realtime read_delay;
    int offset;
    int trials;
    int first;
    bit covered;
    string pattern;

    note("busy_sweep: one word into idle partition 0, its status read at each core-cycle offset");
    write_ctrl(4'b1110, 1'b0, 2'd0, 1'b0);
    u_adc.enabled = 4'b0001;
    for (int i = 0; i < OFFSETS; i++) begin
      read_busy[i] = 1'b0;
      read_idle[i] = 1'b0;
    end

    // Step the read against the word until every offset has been read
    trials = 0;
    covered = 1'b0;
    while (!covered && trials < TRIALS) begin
      wait_partition_idle(0, 20000.0);
      read_delay = 60.0 + 2.5 * (trials % 64);
      fork
        begin
          #(100.0);
          u_adc.drive(1);
        end
        begin
          wait (adc_bus0[22] === 1'b1);
          repeat (2) @(posedge adc_clk);
          write_cycle = core_cycles;
        end
        begin
          #(read_delay);
          u_ahb.partition_read(0, CFG_STATUS, status);
        end
        begin
          wait (HSEL === 1'b1);
          repeat (2) @(posedge hclk);
          request_cycle = core_cycles;
        end
      join
      offset = int'(request_cycle - write_cycle);
      if (offset >= LOWEST && offset <= HIGHEST) begin
        if (status[15]) read_busy[offset - LOWEST] = 1'b1;
        else read_idle[offset - LOWEST] = 1'b1;
      end
      trials++;
      covered = 1'b1;
      for (int i = 0; i < OFFSETS; i++) if (!read_busy[i] && !read_idle[i]) covered = 1'b0;
    end
    for (int i = 0; i < OFFSETS; i++)
      if (!read_busy[i] && !read_idle[i]) fail($sformatf("busy_sweep: no status read at core offset %0d in %0d trials", i + LOWEST, trials));

    // Busy may rise anywhere inside the window, and must then stay
    first = OFFSETS;
    pattern = "";
    for (int i = OFFSETS - 1; i >= 0; i--) if (read_busy[i]) first = i;
    for (int i = 0; i < OFFSETS; i++) pattern = {pattern, read_busy[i] ? (read_idle[i] ? "x" : "1") : "0"};
    note($sformatf("busy_sweep: %0d trials, busy read at offsets %0d to %0d as %s", trials, LOWEST, HIGHEST, pattern));
    if (first == 0 || first > OFFSETS - 4)
      fail($sformatf("busy_sweep: busy first read at core offset %0d, outside the swept window %0d to %0d", first + LOWEST,
                     LOWEST, HIGHEST));
    for (int i = first + 1; i < OFFSETS; i++)
      if (read_idle[i])
        fail($sformatf("busy_sweep: partition 0 reads idle at core offset %0d, after busy at offset %0d, with its word in flight",
                       i + LOWEST, first + LOWEST));

    // Put back the gates and the traffic settings
    u_adc.defaults();
    write_ctrl(4'hF, 1'b0, 2'd0, 1'b0);
    wait_uplink_quiet(2000.0, 20000.0);
  endtask

  // Short segments, then even channels at zero while the odd lane is the bottleneck
  task automatic test_segments();
    localparam int SEGMENTS = 40;
    longint samples [PARTITIONS];
    realtime drained_at [PARTITIONS];
    logic [31:0] bin_count;
    int ends_before [STREAMS];

    power_on_again();
    wait_context_init();
    for (int k = 0; k < STREAMS; k++) ends_before[k] = u_monitor.end_packets[k];
    u_adc.restart_placement();
    u_adc.clear_counts();

    note($sformatf("segments: %0d bursts of 6 words, each followed by a segment end", SEGMENTS));
    for (int s = 0; s < SEGMENTS; s++) begin
      u_adc.drive(6);
      #(1400.0);
      if (s % 10 == 9) note($sformatf("segments: %0d bursts driven", s + 1));
    end
    wait_partitions_drained(20000.0, drained_at);
    wait_uplink_quiet(2000.0, 20000.0);
    for (int k = 0; k < STREAMS; k++)
      if (u_monitor.end_packets[k] - ends_before[k] != SEGMENTS)
        fail($sformatf("segments: stream %0d sent %0d end packets for %0d segments", k,
                       u_monitor.end_packets[k] - ends_before[k], SEGMENTS));
    for (int p = 0; p < PARTITIONS; p++) read_samples(p, samples[p]);
    check_end_seq(samples);

    // An even sample of charge 0 has code 0 and so one bin. Lane 0 also codes
    // the gap bins of the burst's first word, which follows a gap, and a gap
    // flag for every even word until 256 contiguous words have passed.
    note("segments: even channels at charge 0, odd channels at full scale");
    clear_partition_counters();
    u_adc.clear_counts();
    u_adc.fixed_even = 0;
    u_adc.fixed_odd = 1023;
    u_adc.drive(600);
    u_adc.defaults();
    wait_partitions_drained(40000.0, drained_at);
    for (int p = 0; p < PARTITIONS; p++) begin
      read_samples(p, samples[p]);
      if (samples[p] != 2 * u_adc.words_driven[p])
        fail($sformatf("segments: partition %0d read %0d samples of %0d driven", p, samples[p], 2 * u_adc.words_driven[p]));
      u_ahb.partition_counter(p, lane_bins_address(0), bin_count);
      note($sformatf("segments: partition %0d read %0d samples, lane 0 coded %0d bins (%0d gap bins expected)", p,
                     samples[p], bin_count, u_adc.gap_bins[p][0]));
      if (longint'(bin_count) != samples[p] / 2 + u_adc.gap_bins[p][0])
        fail($sformatf("segments: partition %0d lane 0 coded %0d bins for %0d samples of code 0 and %0d gap bins", p,
                       bin_count, samples[p] / 2, u_adc.gap_bins[p][0]));
      u_ahb.partition_counter(p, lane_bins_address(1), bin_count);
      if (longint'(bin_count) < 2 * (samples[p] / 2) + u_adc.gap_bins[p][1])
        fail($sformatf("segments: partition %0d lane 1 coded %0d bins for %0d nonzero samples and %0d gap bins", p,
                       bin_count, samples[p] / 2, u_adc.gap_bins[p][1]));
    end
    wait_uplink_quiet(2000.0, 20000.0);
  endtask

  // Fill the burst buffers behind repeated restarts, then let them drain
  task automatic test_fill();
    logic [15:0] status;
    realtime drained_at [PARTITIONS];
    realtime stop_at;
    int lost;

    power_on_again();
    wait_context_init();
    u_adc.clear_counts();
    note("fill: full-rate traffic while CTRL.restart holds the lanes in context initialization");
    fork
      u_adc.drive(800);
    join_none
    stop_at = $realtime + 19000.0;
    while ($realtime < stop_at) begin
      write_ctrl(4'hF, 1'b0, 2'd0, 1'b1);
      #(2500.0);
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      u_ahb.partition_read(p, CFG_STATUS, status);
      if (status[7:6] != 2'd3)
        fail($sformatf("fill: partition %0d fill level %0d with its burst buffer full", p, status[7:6]));
    end
    wait_partitions_drained(60000.0, drained_at);
    wait_uplink_quiet(2000.0, 40000.0);
    note("fill: burst buffers drained");
    check_idle_status("fill, after the drain");

    // A clear must reach the adc side, so later snapshots stay 0
    note("fill: counter clear with every gate held open");
    for (int p = 0; p < PARTITIONS; p++) begin
      read_lost(p, lost);
      if (lost == 0) fail($sformatf("fill: partition %0d lost nothing with its burst buffer full", p));
    end
    write_ctrl(4'h0, 1'b0, 2'd0, 1'b0);
    clear_partition_counters();
    #(3000.0);
    for (int p = 0; p < PARTITIONS; p++) begin
      read_lost(p, lost);
      if (lost != 0) fail($sformatf("fill: partition %0d lost count %0d after the clear", p, lost));
    end
    write_ctrl(4'hF, 1'b0, 2'd0, 1'b0);
  endtask

  // A link reset while the framer's gate is closed and the output buffer's
  // write pointer is at 768 or more. The buffer is empty, so the level must
  // stay below 3 and no interrupt may be raised. A one-cycle level pulse
  // sets IRQ_STATUS[4] only when an hclk edge falls inside it, so the case
  // is repeated at several link phases.
  bit level_watch;
  bit level_three_seen;

  initial begin
    level_watch = 1'b0;
    level_three_seen = 1'b0;
  end

  always @(posedge hclk) begin
    if (level_watch && irq !== 1'b0) level_three_seen <= 1'b1;
  end

  always @(posedge core_clk) begin
    if (level_watch) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        if (cmp_rate_pkg::quantizer_seen[p] && cmp_rate_pkg::quantizer_level[p] === 2'd3) level_three_seen <= 1'b1;
      end
    end
  end

  task automatic link_reset_gate_closed();
    localparam int ROUNDS = 6;
    logic [31:0] written;
    logic [31:0] base;
    logic [31:0] status;
    logic [31:0] irq_status;
    int pointer;
    int bursts;
    realtime asserted;
    realtime offset;

    power_on_again();
    wait_context_init();
    u_ahb.write_ok(REG_IRQ_ENABLE, 32'h0000_0010);
    base = 32'd0;
    for (int round = 0; round < ROUNDS; round++) begin
      // Write the pointer into its upper range, then let the block go idle
      bursts = 0;
      do begin
        u_adc.start_random();
        #(4000.0);
        u_adc.stop();
        wait_uplink_quiet(1000.0, 40000.0);
        u_ahb.read_ok(REG_WORDS_WRITTEN, written);
        pointer = int'((written - base) % 32'd2048);
        bursts++;
        if (bursts > 40) fail("link_gate: the write pointer does not reach 768");
      end while (pointer < 768 && bursts <= 40);
      #(2000.0);
      for (int p = 0; p < PARTITIONS; p++) expect_gate_closed(p);

      // Start from an empty buffer at level 0 with IRQ_STATUS clear
      u_ahb.write_ok(REG_IRQ_STATUS, 32'h0000_001F);
      u_ahb.read_ok(REG_RATE_STATUS, status);
      if (status[26:16] != 0 || status[1:0] != 0)
        fail($sformatf("link_gate: RATE_STATUS 0x%08h before the link reset", status));
      u_ahb.read_expect(REG_IRQ_STATUS, 32'h0, 32'h0000_001F);

      // Reset the link side with the framer's gate closed
      offset = (round + 0.37) * link_period / ROUNDS;
      note($sformatf("link_gate: link reset %0d at offset %0.3f ns, write pointer %0d", round, offset, pointer));
      level_three_seen = 1'b0;
      level_watch = 1'b1;
      align_to(LINK, offset);
      link_rst_n = 1'b0;
      asserted = $realtime;
      #(150.0);
      u_ahb.read_ok(REG_RATE_STATUS, status);
      if (status[26:16] != 0 || status[1:0] != 0)
        fail($sformatf("link_gate: RATE_STATUS 0x%08h during the link reset", status));
      if ($realtime < asserted + RESET_NS) #(asserted + RESET_NS - $realtime);
      align_to(LINK, offset);
      link_rst_n = 1'b1;
      #(2000.0);
      level_watch = 1'b0;

      // Check that no level 3 was seen
      u_ahb.read_ok(REG_IRQ_STATUS, irq_status);
      if (level_three_seen || irq_status[4])
        fail($sformatf("link_gate: level 3 on link reset %0d with the buffer empty (IRQ_STATUS 0x%02h, irq or quantizer %0b)",
                       round, irq_status[4:0], level_three_seen));
      base = written;
    end
    u_ahb.write_ok(REG_IRQ_ENABLE, 32'h0);
  endtask

  // The high half of samples read comes from the read of the low half
  task automatic test_halves();
    localparam int WORDS = 33200;
    logic [15:0] low;
    logic [15:0] high;
    logic [31:0] bin_count;
    longint expected;

    power_on_again();
    wait_context_init();
    u_adc.restart_placement();
    u_adc.clear_counts();
    u_adc.enabled = 4'b1000;
    u_adc.fixed_even = 0;
    u_adc.fixed_odd = 0;
    u_ahb.partition_read(3, CFG_SAMPLES_HIGH, high);
    note($sformatf("halves: %0d words of charge 0 into partition 3, no access to it meanwhile", WORDS));
    u_adc.drive(WORDS);
    u_adc.defaults();
    #(5000.0);
    expected = 2 * u_adc.words_driven[3];
    u_ahb.partition_read(3, CFG_SAMPLES_LOW, low);
    u_ahb.partition_read(3, CFG_SAMPLES_HIGH, high);
    note($sformatf("halves: samples read 0x%04h_%04h, %0d driven", high, low, expected));
    if ({high, low} != 32'(expected))
      fail($sformatf("halves: samples read 0x%04h_%04h, expected 0x%08h", high, low, 32'(expected)));

    // Count one bin per sample and the gap flags of the first 256 contiguous
    // words after the restart's position event
    for (int lane = 0; lane < LANES; lane++) begin
      u_ahb.partition_counter(3, lane_bins_address(lane), bin_count);
      note($sformatf("halves: lane %0d coded %0d bins, %0d of them gap bins expected", lane, bin_count,
                     u_adc.gap_bins[3][lane]));
      if (longint'(bin_count) != expected / LANES + u_adc.gap_bins[3][lane])
        fail($sformatf("halves: lane %0d coded %0d bins for %0d samples of code 0 and %0d gap bins", lane, bin_count,
                       expected / LANES, u_adc.gap_bins[3][lane]));
    end
    wait_uplink_quiet(2000.0, 20000.0);
  endtask

  // Segments of one word at charge 0. A code-0 sample has a single bin, and
  // on a context that has only seen zeros that bin leaves the range at
  // 0x8000 or above, so it emits no bit. The flush alone then fills exactly
  // one word and every segment ends on a word boundary. The packer must
  // return the whole reservation of such a segment end, or its lanes run
  // out of queue space and stall. The words are driven 1,024 adc_clk cycles
  // apart, so that each has a step of 0 and starts a position event. A
  // shorter step would be a gap in gap mode, whose gap bins emit bits.
  localparam int WORD_ENDS_SPACING = 1024;

  task automatic test_word_ends();
    localparam int ENDS = 24;
    int ends_before [STREAMS];
    int words_before [STREAMS];
    int positions_before [STREAMS];
    int seq_before [STREAMS];
    realtime drained_at [PARTITIONS];
    longint samples;
    int lost;

    power_on_again();
    wait_context_init();
    u_adc.restart_placement();
    u_adc.clear_counts();
    for (int k = 0; k < STREAMS; k++) begin
      ends_before[k] = u_monitor.end_packets[k];
      words_before[k] = u_monitor.data_count(k);
      positions_before[k] = u_monitor.position_events[k];
    end

    note($sformatf("word_ends: %0d segments of one word at charge 0, %0d adc_clk cycles apart", ENDS,
                   WORD_ENDS_SPACING));
    u_adc.fixed_even = 0;
    u_adc.fixed_odd = 0;
    for (int s = 0; s < ENDS; s++) begin
      u_adc.drive(1);
      if (s < ENDS - 1) repeat (WORD_ENDS_SPACING - 2) @(negedge adc_clk);
      if (s % 8 == 7) note($sformatf("word_ends: %0d segments driven", s + 1));
    end
    #(1000.0);
    u_adc.defaults();
    for (int p = 0; p < PARTITIONS; p++)
      if (u_adc.position_words[p] != ENDS)
        fail($sformatf("word_ends: %0d of the %0d words into partition %0d start a position event as driven",
                       u_adc.position_words[p], ENDS, p));
    wait_partitions_drained(20000.0, drained_at);
    wait_uplink_quiet(2000.0, 20000.0);
    for (int k = 0; k < STREAMS; k++) begin
      if (u_monitor.end_packets[k] - ends_before[k] != ENDS)
        fail($sformatf("word_ends: stream %0d sent %0d end packets for %0d segments", k,
                       u_monitor.end_packets[k] - ends_before[k], ENDS));
      if (u_monitor.position_events[k] - positions_before[k] != ENDS)
        fail($sformatf("word_ends: stream %0d sent %0d position events for %0d words with a step of 0", k,
                       u_monitor.position_events[k] - positions_before[k], ENDS));
      if (u_monitor.data_count(k) - words_before[k] != ENDS)
        fail($sformatf("word_ends: stream %0d sent %0d data words for %0d one-word segments", k,
                       u_monitor.data_count(k) - words_before[k], ENDS));
    end

    // The lanes must still code at full rate after the segment ends, and
    // the numbering goes on from the last end packet
    note("word_ends: a full-rate burst after the segment ends");
    for (int k = 0; k < STREAMS; k++) seq_before[k] = u_monitor.end_seq[k];
    clear_partition_counters();
    u_adc.clear_counts();
    u_adc.drive(300);
    wait_partitions_drained(20000.0, drained_at);
    wait_uplink_quiet(2000.0, 20000.0);
    for (int p = 0; p < PARTITIONS; p++) begin
      read_samples(p, samples);
      read_lost(p, lost);
      if (lost != 0) fail($sformatf("word_ends: partition %0d lost %0d samples in a burst of 300 words", p, lost));
      for (int lane = 0; lane < LANES; lane++) begin
        int k;
        k = p * LANES + lane;
        if (u_monitor.end_seq[k] != int'((seq_before[k] + samples) & SEQ_MASK))
          fail($sformatf("word_ends: stream %0d ends at seq %0d after %0d more samples from seq %0d", k,
                         u_monitor.end_seq[k], samples, seq_before[k]));
      end
    end
    check_idle_status("word_ends");
  endtask

  // CTRL.restart in the middle of heavy traffic, so that it cuts lane
  // packets and frames short. The monitor holds every frame to its announced
  // length and every stream to a restart packet after each restart.
  task automatic test_restart_cut();
    localparam int RESTARTS = 8;
    int restarts_before [STREAMS];
    realtime drained_at [PARTITIONS];
    realtime traffic_end;

    power_on_again();
    wait_context_init();
    u_adc.clear_counts();
    for (int r = 0; r < RESTARTS; r++) begin
      snapshot_restarts(restarts_before);
      traffic_end = $realtime + 400 * ADC_PERIOD;
      fork
        u_adc.drive(400);
      join_none
      #(3000.0 + 0.001 * source.below(5000000));
      write_ctrl(4'hF, 1'b0, 2'd0, 1'b1);
      note($sformatf("restart_cut: restart %0d of %0d written in traffic", r + 1, RESTARTS));
      if ($realtime < traffic_end + 100.0) #(traffic_end + 100.0 - $realtime);
      wait_context_init();
      wait_partitions_drained(40000.0, drained_at);
      wait_uplink_quiet(2000.0, 40000.0);
      for (int k = 0; k < STREAMS; k++)
        if (u_monitor.restart_packets[k] <= restarts_before[k])
          fail($sformatf("restart_cut: stream %0d sent no restart packet after restart %0d", k, r + 1));
    end
    check_idle_status("restart_cut");
  endtask

  // Restarts and core resets in full-rate traffic with uniform charges, at
  // offsets stepped by core cycles, so that they meet lanes inside their
  // packets. At the partition pins no word may move in a restart or core
  // reset cycle, and each lane must start again with its restart packet,
  // which make port-stages checks.
  task automatic test_lane_hold();
    localparam int RESTARTS = 24;
    localparam int RESETS = 8;
    int restarts_before [STREAMS];
    longint restarts_inside;
    longint resets_inside;

    power_on_again();
    wait_context_init();
    u_adc.large_chance = 256;
    u_adc.start_random();
`ifdef PORT_STAGE_CHECK
    restarts_inside = u_lane_hold.restarts_inside();
    resets_inside = u_lane_hold.resets_inside();
`endif

    // Write CTRL.restart at a new core-cycle offset each time
    note($sformatf("lane_hold: %0d restarts in full-rate traffic", RESTARTS));
    for (int r = 0; r < RESTARTS; r++) begin
      wait_context_init();
      #(1500.0 + 0.001 * source.below(1000000));
      align_to(0, (r % 8) * core_period / 8.0);
      repeat (r % 3) @(posedge core_clk);
      write_ctrl(4'hF, 1'b0, 2'd0, 1'b1);
    end

    // Assert core_rst_n for the minimum length at a new offset each time
    note($sformatf("lane_hold: %0d core resets in full-rate traffic", RESETS));
    for (int r = 0; r < RESETS; r++) begin
      wait_context_init();
      #(1500.0 + 0.001 * source.below(1000000));
      snapshot_restarts(restarts_before);
      align_to(0, (r + 0.5) * core_period / RESETS);
      core_rst_n = 1'b0;
      #(RESET_NS);
      core_rst_n = 1'b1;
      wait_core_ready();
      expect_restarts(restarts_before, 15000.0);
    end

    // Drain and close every segment
    u_adc.stop();
    wait_context_init();
    wait_partitions_still(40000.0);
    wait_uplink_quiet(2000.0, 40000.0);
`ifdef PORT_STAGE_CHECK
    restarts_inside = u_lane_hold.restarts_inside() - restarts_inside;
    resets_inside = u_lane_hold.resets_inside() - resets_inside;
    note($sformatf("lane_hold: %0d lanes were inside a packet at a restart and %0d at a core reset", restarts_inside,
                   resets_inside));
    if (restarts_inside == 0) fail("lane_hold: no restart met a lane inside a packet");
    if (resets_inside == 0) fail("lane_hold: no core reset met a lane inside a packet");
`else
    note("lane_hold: the partition pins are not visible here, see make port-stages");
`endif
  endtask

  // A bins-coded count past bit 20. Full-scale samples into partition 0
  // alone keep its burst buffer above the level 3 falling threshold, so
  // both lanes code a bin in every cycle that a bin waits, and the two
  // counters must agree.
  task automatic test_long_count();
    localparam int WORDS = 372000;
    realtime drained_at [PARTITIONS];
    logic [31:0] coded;
    logic [31:0] waiting;
    int lost;

    power_on_again();
    wait_context_init();
    u_adc.clear_counts();
    u_adc.enabled = 4'b0001;
    u_adc.large_chance = 256;
    u_ahb.partition_write(0, CFG_CLEAR, 16'h0001);
    note($sformatf("long_count: %0d full-scale words into partition 0", WORDS));
    fork
      u_adc.drive(WORDS);
    join_none
    for (int i = 0; i < 10; i++) begin
      #(WORDS * ADC_PERIOD / 10.0);
      u_ahb.partition_counter(0, lane_waiting_address(0), waiting);
      note($sformatf("long_count: lane 0 has had a bin waiting in %0d cycles", waiting));
    end
    #(200.0);
    wait_partitions_drained(60000.0, drained_at);
    u_adc.defaults();
    read_lost(0, lost);
    if (lost != 0) fail($sformatf("long_count: partition 0 lost %0d samples", lost));
    for (int lane = 0; lane < LANES; lane++) begin
      u_ahb.partition_counter(0, lane_bins_address(lane), coded);
      u_ahb.partition_counter(0, lane_waiting_address(lane), waiting);
      note($sformatf("long_count: lane %0d coded %0d bins in %0d cycles with a bin waiting", lane, coded, waiting));
      if (waiting < 32'h0010_0000) fail($sformatf("long_count: lane %0d waited only %0d cycles, short of bit 20", lane, waiting));
      if (coded > waiting || longint'(waiting - coded) * 1000 > longint'(waiting))
        fail($sformatf("long_count: lane %0d coded %0d bins in %0d cycles with a bin waiting", lane, coded, waiting));
    end
    wait_uplink_quiet(2000.0, 40000.0);
  endtask

  // Reset sweeps. Each steps one reset pin, held for the minimum length, a
  // cycle of its own clock at a time across one transfer between clocks. The
  // window opens early by the reset's synchronizer and stage registers, so
  // that the reset reaches the logic in each cycle of the transfer.

  localparam int CORE = 0;
  localparam int ADC = 1;
  localparam int LINK = 2;
  localparam int HCLK = 3;

  function automatic realtime domain_period(int which);
    case (which)
      CORE: return core_period;
      ADC: return ADC_PERIOD;
      LINK: return link_period;
      default: return HCLK_PERIOD;
    endcase
  endfunction

  function automatic string reset_name(int which);
    case (which)
      CORE: return "core_rst_n";
      ADC: return "adc_rst_n";
      LINK: return "link_rst_n";
      default: return "hresetn";
    endcase
  endfunction

  task automatic set_reset(input int which, input logic value);
    case (which)
      CORE: core_rst_n = value;
      ADC: adc_rst_n = value;
      LINK: link_rst_n = value;
      default: hresetn = value;
    endcase
  endtask

  task automatic wait_edges(input int which, input int count);
    repeat (count) begin
      case (which)
        CORE: @(posedge core_clk);
        ADC: @(posedge adc_clk);
        LINK: @(posedge link_clk);
        default: @(posedge hclk);
      endcase
    end
  endtask

  // Assert a reset count cycles of its own clock from now, at a random
  // point inside the cycle
  task automatic assert_after(input int which, input int count);
    wait_edges(which, count);
    #((0.2 + 0.001 * source.below(600)) * domain_period(which));
    set_reset(which, 1'b0);
  endtask

  // Hold a reset for the minimum length and release it 0.3 of a cycle after
  // an edge of its own clock
  task automatic release_after_minimum(input int which, input realtime asserted);
    if ($realtime < asserted + RESET_NS) #(asserted + RESET_NS - $realtime);
    align_to(which, 0.3 * domain_period(which));
    set_reset(which, 1'b1);
  endtask

  // Return so that the next transfer has its address phase in the first
  // hclk cycle after the reset ends. A reset ends on the second edge of its
  // clock after the pin rises, and transfer() drives its address phase after
  // the next hclk edge. For hresetn that next edge must be the second one.
  task automatic wait_first_access(input int which);
    if (which == HCLK) wait_hclk_cycles(1);
    else wait_edges(which, 2);
  endtask

  // Cycles of a reset's clock that a sweep spans: the window in ns, rounded up
  function automatic int window_cycles(int which, realtime window);
    return int'($ceil(window / domain_period(which)));
  endfunction

  // Bridge handshake. A core-domain access in flight meets hresetn or the
  // core reset in each cycle from its address phase until the acknowledge
  // has been seen low again.

  task automatic measure_access(input logic [11:0] address, output int cycles);
    logic [31:0] value;
    u_ahb.read_ok(address, value);
    cycles = u_ahb.last_wait + 1;
  endtask

  // Start the access in one process and assert the reset from its address
  // phase in the other. The address phase is sampled on the first hclk edge
  // after HSEL rises.
  task automatic access_meets_reset(input int which, input int cycle, input logic [11:0] address, input bit write,
                                    input logic [31:0] data, output bit error, output bit aborted,
                                    output logic [31:0] read_data, output realtime asserted);
    fork
      begin
        u_ahb.transfer(address, write, 3'd2, data, read_data, error);
        aborted = u_ahb.aborted;
      end
      begin
        wait (HSEL === 1'b1);
        @(posedge hclk);
        assert_after(which, cycle);
        asserted = $realtime;
      end
    join
  endtask

  task automatic sweep_bridge_hclk(input bit window_access);
    string kind;
    logic [11:0] address;
    logic [31:0] kept;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    logic [31:0] unused;
    realtime asserted;
    bit error;
    bit aborted;
    int cycles;
    int window;
    int landed;

    address = window_access ? partition_address(2, 'h15) : REG_RATE_DOWN;
    kind = window_access ? "partition" : "top register";
    measure_access(address, cycles);
    window = cycles + 8;
    note($sformatf("sweep: hresetn in each of %0d hclk cycles of a %s write (%0d cycles undisturbed)", window, kind,
                   cycles));
    landed = 0;
    for (int k = 0; k < window; k++) begin
      kept = {2'd0, 10'(300 + k), 10'(200 + k), 10'(100 + k)};
      old_value = window_access ? 32'(k) : {2'd0, 10'(700 - k), 10'(500 - k), 10'(250 - k)};
      new_value = window_access ? 32'(512 + k) : {2'd0, 10'(650 + k), 10'(450 + k), 10'(150 + k)};
      u_ahb.write_ok(REG_RATE_UP, kept);
      if (window_access) u_ahb.partition_write(2, 'h15, old_value[15:0]);
      else u_ahb.write_ok(REG_RATE_DOWN, old_value);
      u_ahb.write_ok(REG_IRQ_ENABLE, 32'h0000_0015);
      wait_hclk_cycles(2 + source.below(4));

      access_meets_reset(HCLK, k, address, 1'b1, new_value, error, aborted, unused, asserted);
      if (!aborted && error) fail($sformatf("sweep: write cut by hresetn at cycle %0d answered ERROR", k));
      release_after_minimum(HCLK, asserted);

      // First access: the register that the write in flight targeted
      wait_first_access(HCLK);
      u_ahb.read_ok(address, value);
      if (value != old_value && value != new_value)
        fail($sformatf("sweep: 0x%03h reads 0x%08h after hresetn at cycle %0d, neither 0x%08h nor 0x%08h", address,
                       value, k, old_value, new_value));
      if (value == new_value) landed++;
      u_ahb.read_expect(REG_RATE_UP, kept, '1);
      u_ahb.read_expect(REG_STATUS, 32'd0, '1);
      u_ahb.read_expect(REG_IRQ_ENABLE, 32'd0, '1);
    end
    note($sformatf("sweep: the write landed in %0d of %0d hclk resets and was dropped whole in the rest", landed,
                   window));
    u_ahb.write_ok(REG_RATE_UP, RATE_UP_RESET);
    u_ahb.write_ok(REG_RATE_DOWN, RATE_DOWN_RESET);
    u_ahb.partition_write(2, 'h15, 16'(reset_breakpoint(1, 5)));
  endtask

  task automatic sweep_bridge_core(input bit window_access);
    string kind;
    logic [11:0] address;
    logic [31:0] expected;
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] written;
    realtime asserted;
    bit error;
    bit aborted;
    int cycles;
    int window;
    int answered;

    address = window_access ? partition_address(1, 'h27) : REG_RATE_DOWN;
    expected = window_access ? {22'd0, reset_breakpoint(2, 7)} : RATE_DOWN_RESET;
    kind = window_access ? "partition" : "top register";
    measure_access(address, cycles);
    window = window_cycles(CORE, (cycles + 8) * HCLK_PERIOD);
    note($sformatf("sweep: core_rst_n in each of %0d core cycles of a %s read (%0d hclk cycles undisturbed)", window,
                   kind, cycles));
    answered = 0;
    for (int k = 0; k < window; k++) begin
      wait_hclk_cycles(2 + source.below(4));
      access_meets_reset(CORE, k, address, 1'b0, 32'd0, error, aborted, value, asserted);
      if (aborted) fail("sweep: a read was abandoned during a core reset");
      if (!error) begin
        answered++;
        if (value != expected)
          fail($sformatf("sweep: read of 0x%03h cut by the core reset at cycle %0d answered OKAY with 0x%08h, expected 0x%08h",
                         address, k, value, expected));
      end
      release_after_minimum(CORE, asserted);

      // First access: a write that lands in full or answers ERROR and changes nothing
      written = {2'd0, 10'(600 + k), 10'(400 + k), 10'(200 + k)};
      wait_first_access(CORE);
      u_ahb.write_word(REG_RATE_UP, written, error);
      u_ahb.read_ok(REG_STATUS, status);
      if (status[0] && !error)
        fail($sformatf("sweep: write after the core reset answered OKAY while STATUS.core_in_reset still reads 1"));
      wait_core_ready();
      u_ahb.read_ok(REG_RATE_UP, value);
      if (value != (error ? RATE_UP_RESET : written))
        fail($sformatf("sweep: RATE_UP reads 0x%08h after a write that answered %s in the first cycle after the core reset",
                       value, error ? "ERROR" : "OKAY"));
      u_ahb.read_expect(REG_CTRL, CTRL_RESET, '1);
      u_ahb.read_expect(address, expected, '1);
      u_ahb.write_ok(REG_RATE_UP, RATE_UP_RESET);
    end
    note($sformatf("sweep: %0d of %0d reads answered OKAY, the rest ERROR", answered, window));
  endtask

  // Burst-buffer pointer step. One word into every partition is written on
  // adc_clk, its pointer crosses to core_clk, it is read, and the read
  // pointer crosses back.

  // Time from the reset pin to the logic: the synchronizer, the stage
  // register to the partitions and the partition's port register, and for
  // the far side of a FIFO the crossing of that reset
  localparam realtime BURST_LEAD_NS = 125.0;
  localparam realtime BURST_STEP_NS = 200.0;

  task automatic read_samples_low(input int partition, output int value);
    logic [15:0] count;
    u_ahb.partition_read(partition, CFG_SAMPLES_LOW, count);
    value = count;
  endtask

  task automatic sweep_burst(input int which);
    int count [PARTITIONS];
    int lost_count [PARTITIONS];
    int middle [PARTITIONS];
    int samples;
    int lost;
    int window;
    int lead;
    int restarts_before [STREAMS];
    realtime asserted;
    realtime released;
    realtime probe_time;
    logic [31:0] first_value;
    bit error;
    longint release_before;
    bit in_step;

    lead = window_cycles(ADC, BURST_LEAD_NS);
    window = window_cycles(which, BURST_LEAD_NS + BURST_STEP_NS);
    note($sformatf("sweep: %s in each of %0d cycles around a burst-buffer pointer step", reset_name(which), window));
    for (int p = 0; p < PARTITIONS; p++) begin
      read_samples_low(p, count[p]);
      read_lost(p, lost_count[p]);
    end
    for (int k = 0; k < window; k++) begin
      wait_context_init();

      // Put the word on the bus lead adc cycles after the start
      @(posedge adc_clk);
      release_before = adc_release_cycle;
      fork
        begin
          wait_edges(ADC, lead - 1);
          u_adc.drive(1);
        end
        begin
          assert_after(which, k);
          asserted = $realtime;
        end
      join
      release_after_minimum(which, asserted);
      released = $realtime;
      in_step = which == ADC && slot_in_step(release_before);
      snapshot_restarts(restarts_before);

      // First access: the adc reset leaves partition registers answering as
      // usual, and after the core reset a read answers ERROR or a cleared count
      wait_first_access(which);
      u_ahb.read_word(partition_address(k % PARTITIONS, CFG_LOST), first_value, error);
      if (which == ADC && (error || first_value != 0))
        fail($sformatf("sweep: lost count read in the first cycle after an adc reset answered %s with %0d",
                       error ? "ERROR" : "OKAY", first_value));
      if (which == CORE && !error && first_value != 0)
        fail($sformatf("sweep: lost count read in the first cycle after the core reset answered %0d", first_value));
      if (which == CORE) begin
        wait_core_ready();
        wait_context_init();
      end

      // The word was read at most once, and not at all after a core reset
      #(1000.0);
      for (int p = 0; p < PARTITIONS; p++) begin
        read_samples_low(p, middle[p]);
        if (which == CORE && middle[p] != 0)
          fail($sformatf("sweep: partition %0d read %0d samples after the core reset at cycle %0d", p, middle[p], k));
        if (which == ADC && middle[p] != count[p] && middle[p] != count[p] + 2)
          fail($sformatf("sweep: partition %0d read %0d samples of one word around an adc reset at cycle %0d", p,
                         middle[p] - count[p], k));
      end
      wait_uplink_quiet(1000.0, 20000.0);

      // A new word is read exactly once, with a timestamp counted from the
      // end of an adc reset
      for (int p = 0; p < PARTITIONS; p++) u_monitor.watch(p);
      probe_time = $realtime;
      u_adc.drive(1);
      #(1000.0);
      for (int p = 0; p < PARTITIONS; p++) begin
        read_samples_low(p, samples);
        read_lost(p, lost);
        if (samples != middle[p] + 2)
          fail($sformatf("sweep: partition %0d read %0d samples of one word after the %s at cycle %0d", p,
                         samples - middle[p], reset_name(which), k));
        if (which == ADC && lost != 0)
          fail($sformatf("sweep: partition %0d lost count %0d after an adc reset with no loss", p, lost));
        if (which == CORE && lost != lost_count[p] && lost != lost_count[p] + 2)
          fail($sformatf("sweep: partition %0d lost count went from %0d to %0d when one word met the core reset", p,
                         lost_count[p], lost));
        count[p] = samples;
        lost_count[p] = lost;
      end
      wait_uplink_quiet(1000.0, 20000.0);
      for (int p = 0; p < PARTITIONS; p++) begin
        // The timestamp comes with a position event. Without one, which only
        // an adc reset that kept the slot in step with the timestamp allows,
        // the data words code it as the step from the word before.
        if (u_monitor.watched_found[p]) begin
          if (which == ADC && u_monitor.watched_timestamp[p] > int'((probe_time - released) / ADC_PERIOD) + 1)
            fail($sformatf("sweep: partition %0d timestamp %0d for a word %0.0f ns after the adc reset", p,
                           u_monitor.watched_timestamp[p], probe_time - released));
        end else if (u_monitor.watched_contiguous[p] && in_step) begin
          note($sformatf("sweep: partition %0d placed the word after the adc reset at cycle %0d by its step, timestamp not checked",
                         p, k));
        end else begin
          fail($sformatf("sweep: partition %0d sent no position event for the word after the reset", p));
        end
      end
      if (which == CORE) expect_restarts(restarts_before, 1000.0);
    end
  endtask

  // Output-buffer pointer step. The restart packets of one word in
  // partition 0 are written on core_clk, their pointer crosses to link_clk,
  // they are read, and the read pointer crosses back. The time from the
  // word to the first uplink word is taken once without a reset, and the
  // window is placed before it by the write-to-uplink latency.

  localparam realtime OUTPUT_LEAD_NS = 110.0;
  localparam realtime OUTPUT_TAIL_NS = 40.0;

  // Called on a rising adc_clk edge, so that the word is always driven one
  // cycle later
  task automatic word_into_partition0();
    u_adc.enabled = 4'b0001;
    u_adc.drive(1);
    u_adc.enabled = '1;
  endtask

  task automatic sweep_output(input int which);
    realtime driven;
    realtime delay;
    realtime asserted;
    realtime start;
    logic [31:0] status;
    logic [31:0] written_before;
    logic [31:0] written_after;
    longint words_before;
    longint seen_before;
    bit error;
    int window;
    int restarts_before [STREAMS];

    // Time from the word to the first uplink word, twice after the same
    // reset. The window rests on this time, so it must repeat.
    for (int i = 0; i < 2; i++) begin
      set_reset(which, 1'b0);
      release_after_minimum(which, $realtime);
      wait_first_access(which);
      wait_context_init();
      wait_uplink_quiet(1000.0, 20000.0);
      seen_before = u_monitor.words_seen;
      @(posedge adc_clk);
      driven = $realtime;
      word_into_partition0();
      wait (u_monitor.words_seen > seen_before);
      if (i == 1 && (u_monitor.last_word_time - driven - delay > 2.0 * core_period
                     || delay - (u_monitor.last_word_time - driven) > 2.0 * core_period))
        fail($sformatf("sweep: first uplink word %0.1f ns after the ADC word, %0.1f ns the time before",
                       u_monitor.last_word_time - driven, delay));
      delay = u_monitor.last_word_time - driven;
      wait_uplink_quiet(1000.0, 20000.0);
    end
    window = window_cycles(which, OUTPUT_LEAD_NS + OUTPUT_TAIL_NS);
    note($sformatf("sweep: %s in each of %0d cycles around an output-buffer pointer step, first uplink word %0.1f ns after the ADC word",
                   reset_name(which), window, delay));

    for (int k = 0; k < window; k++) begin
      @(posedge adc_clk);
      driven = $realtime;
      fork
        word_into_partition0();
        begin
          start = driven + delay - OUTPUT_LEAD_NS;
          if ($realtime < start) #(start - $realtime);
          assert_after(which, k);
          asserted = $realtime;
        end
      join

      // No word leaves during a link reset, and the occupancy reads 0
      if (which == LINK) begin
        #(150.0);
        u_ahb.read_ok(REG_RATE_STATUS, status);
        if (status[26:16] != 0) fail($sformatf("sweep: RATE_STATUS occ %0d during a link reset", status[26:16]));
      end
      release_after_minimum(which, asserted);
      snapshot_restarts(restarts_before);

      // First access: occupancy after a link reset, which stays 0 until the
      // lanes have restarted; after a core reset a write with ERROR or effect
      wait_first_access(which);
      if (which == LINK) begin
        u_ahb.read_ok(REG_RATE_STATUS, status);
        if (status[26:16] != 0)
          fail($sformatf("sweep: RATE_STATUS occ %0d in the first cycle after a link reset", status[26:16]));
      end else begin
        u_ahb.write_word(REG_RATE_DOWN, 32'h0123_4567, error);
        wait_core_ready();
        u_ahb.read_expect(REG_RATE_DOWN, error ? RATE_DOWN_RESET : 32'h0123_4567, '1);
        u_ahb.write_ok(REG_RATE_DOWN, RATE_DOWN_RESET);
      end

      // Every lane restarts, and each word written is sent once
      wait_context_init();
      u_ahb.read_ok(REG_WORDS_WRITTEN, written_before);
      words_before = u_monitor.words_seen;
      u_adc.drive(1);
      expect_restarts(restarts_before, 20000.0);
      wait_uplink_quiet(1000.0, 20000.0);
      u_ahb.read_ok(REG_WORDS_WRITTEN, written_after);
      if (2 * longint'(written_after - written_before) != u_monitor.words_seen - words_before)
        fail($sformatf("sweep: %0d words written and %0d 16-bit words sent after the %s at cycle %0d",
                       written_after - written_before, u_monitor.words_seen - words_before, reset_name(which), k));
    end
  endtask

  // Lost-count handshake. It runs without pause, and each reset restarts it
  // from a known state, so the sweep takes the release of the reset before
  // as its start. Words driven while a core reset holds the burst buffer's
  // write port closed are dropped and counted, which gives the handshake a
  // known count to carry.

  localparam realtime HANDSHAKE_NS = 250.0;
  localparam int DROPPED_WORDS = 8;

  // Drive words in the middle of a core reset, where the write port is closed
  task automatic drop_words(input realtime asserted);
    if ($realtime < asserted + 175.0) #(asserted + 175.0 - $realtime);
    u_adc.drive(DROPPED_WORDS);
  endtask

  task automatic sweep_lost(input int which);
    realtime asserted;
    int expected;
    int lost;
    int window;
    int p;

    window = window_cycles(which, HANDSHAKE_NS);
    note($sformatf("sweep: %s in each of %0d cycles of the lost-count handshake", reset_name(which), window));

    // Start from a count of 0
    adc_rst_n = 1'b0;
    release_after_minimum(ADC, $realtime);
    expected = 0;
    for (int k = 0; k < window; k++) begin
      p = k % PARTITIONS;

      // Core reset with words dropped, released on a core edge
      core_rst_n = 1'b0;
      asserted = $realtime;
      drop_words(asserted);
      release_after_minimum(CORE, asserted);
      expected += 2 * DROPPED_WORDS;

      if (which == CORE) begin
        // A second core reset in each cycle of the first handshake after the first
        assert_after(CORE, k);
        asserted = $realtime;
        drop_words(asserted);
        release_after_minimum(CORE, asserted);
        expected += 2 * DROPPED_WORDS;
        wait_core_ready();
        read_lost(p, lost);
        if (lost != expected)
          fail($sformatf("sweep: partition %0d lost count %0d after a core reset at cycle %0d, %0d words dropped", p,
                         lost, k, expected / 2));
      end else begin
        // An adc reset in each cycle of the first handshake after the core
        // reset. The snapshot keeps what the handshake last carried, and the
        // count restarts from 0.
        assert_after(ADC, k);
        asserted = $realtime;
        wait_core_ready();
        read_lost(p, lost);
        if (lost != 0 && lost != expected)
          fail($sformatf("sweep: partition %0d lost count %0d during an adc reset at cycle %0d, expected 0 or %0d", p,
                         lost, k, expected));
        release_after_minimum(ADC, asserted);
        wait_first_access(ADC);
        read_lost(p, lost);
        if (lost != 0 && lost != expected)
          fail($sformatf("sweep: partition %0d lost count %0d in the first cycle after an adc reset, expected 0 or %0d",
                         p, lost, expected));
        #(500.0);
        read_lost(p, lost);
        if (lost != 0) fail($sformatf("sweep: partition %0d lost count %0d after an adc reset at cycle %0d", p, lost, k));
        expected = 0;
      end
    end
  endtask

  // With the gates held open, an adc reset alone zeroes every partition's
  // lost count while the partitions are idle
  task automatic lost_after_adc_reset_idle();
    realtime asserted;
    int lost;

    note("sweep: adc reset with idle partitions and every gate held open");
    adc_rst_n = 1'b0;
    release_after_minimum(ADC, $realtime);
    core_rst_n = 1'b0;
    asserted = $realtime;
    drop_words(asserted);
    release_after_minimum(CORE, asserted);
    wait_core_ready();
    wait_context_init();
    write_ctrl(4'h0, 1'b0, 2'd0, 1'b0);
    #(2000.0);
    for (int p = 0; p < PARTITIONS; p++) begin
      read_lost(p, lost);
      if (lost != 2 * DROPPED_WORDS)
        fail($sformatf("sweep: partition %0d lost count %0d after %0d words dropped", p, lost, DROPPED_WORDS));
    end
    adc_rst_n = 1'b0;
    release_after_minimum(ADC, $realtime);
    #(2000.0);
    for (int p = 0; p < PARTITIONS; p++) begin
      read_lost(p, lost);
      if (lost != 0) fail($sformatf("sweep: idle partition %0d lost count %0d after an adc reset", p, lost));
    end
    write_ctrl(4'hF, 1'b0, 2'd0, 1'b0);
  endtask

  task automatic test_reset_sweeps();
    power_on_again();
    wait_context_init();
    sweep_bridge_hclk(1'b0);
    sweep_bridge_hclk(1'b1);
    sweep_bridge_core(1'b0);
    sweep_bridge_core(1'b1);
    sweep_burst(ADC);
    sweep_burst(CORE);
    sweep_output(LINK);
    sweep_output(CORE);
    sweep_lost(CORE);
    sweep_lost(ADC);
    lost_after_adc_reset_idle();
    wait_uplink_quiet(1000.0, 20000.0);
  endtask

  // Reads and writes of a top register and of partition registers, each
  // alone and directly after another core-domain access, until every kind
  // has been timed exactly at every eighth of the core period. The gates
  // are held open, so that the access timing knows every step. A last
  // series lets the gates close between accesses.
  task automatic test_access_phases();
    localparam int ROUNDS = 600;
    logic [31:0] value;
    logic [15:0] half;
    int rounds;
    int missing;

    note("access_phases: top and partition accesses at every phase of the request in the core period");
    write_ctrl(4'h0, 1'b0, 2'd0, 1'b0);
    #(1000.0);
    rounds = 0;
    do begin
      int partition;
      partition = source.below(PARTITIONS);
      for (int access = 0; access < 2; access++) begin
        if (access == 0) wait_hclk_cycles(6 + source.below(6));
        case (source.below(4))
          0: u_ahb.read_expect(REG_RATE_UP, RATE_UP_RESET, '1);
          1: u_ahb.write_ok(REG_RATE_UP, RATE_UP_RESET);
          2: begin
            u_ahb.partition_read(partition, CFG_STATUS, half);
            if (half[15] || half[7:0] != 8'd0) fail($sformatf("access_phases: partition %0d status 0x%04h while idle", partition, half));
          end
          default: u_ahb.partition_write(partition, CFG_LOST, 16'hFFFF);
        endcase
      end
      rounds++;
      missing = 0;
      for (int kind = 0; kind < 4; kind++)
        for (int phase = 0; phase < 8; phase++)
          if (u_access_timing.exact_count(kind, phase) == 0) missing++;
      if (rounds % 100 == 0) note($sformatf("access_phases: %0d rounds, %0d of 32 kinds and phases still untimed", rounds, missing));
    end while (missing > 0 && rounds < ROUNDS);

    note("access_phases: partition accesses with the gates free to close between them");
    write_ctrl(4'hF, 1'b0, 2'd0, 1'b0);
    for (int access = 0; access < 24; access++) begin
      #(600.0 + 10.0 * source.below(100));
      if (access % 2 == 0) u_ahb.partition_read(access % PARTITIONS, CFG_LOST, half);
      else u_ahb.partition_write(access % PARTITIONS, CFG_LOST, 16'hFFFF);
      if (access % 2 == 0 && half != 16'd0) fail($sformatf("access_phases: partition %0d lost count %0d", access % PARTITIONS, half));
    end
    u_ahb.read_ok(REG_CTRL, value);
    u_access_timing.report();
    if (missing > 0) fail($sformatf("access_phases: %0d kinds and phases not timed in %0d rounds", missing, rounds));
  endtask

  // Link holds and releases stepped against the core clock. With the output
  // buffer full, each release lets the framer write a few words, so the back
  // pressure on the lanes starts and ends at shifting core edges. A hold
  // lasts a stepped time plus a multiple of the release before it, which
  // keeps the buffer full after long releases. While the traffic is sparse,
  // releases and holds are short, so the lanes see the back pressure come
  // and go between their packets.
  bit sparse_traffic = 1'b0;
  bit link_sweeping;
  bit link_sweeper_busy;
  int link_releases;
  int release_most;
  int hold_most;
  int hold_ratio;

  task automatic link_sweeper();
    int step;
    link_sweeper_busy = 1'b1;
    step = 0;
    while (link_sweeping) begin
      int cycles;
      realtime hold;
      cycles = sparse_traffic ? 1 + step % 8 : 1 + step % release_most;
      hold = 15.0 * real'(1 + (step / 7) % hold_most) + real'(hold_ratio * cycles) * link_period;
      if (sparse_traffic) hold = 40.0 * real'(1 + step % 12);
      @(posedge core_clk);
      #(0.3 + core_period * real'(step % 7) / 7.0);
      link_hold = 1'b0;
      repeat (cycles) @(posedge link_clk);
      link_hold = 1'b1;
      #(hold);
      step++;
      link_releases++;
    end
    link_hold = 1'b0;
    link_sweeper_busy = 1'b0;
  endtask

  task automatic start_link_sweep(input int releases, input int holds, input int ratio);
    release_most = releases;
    hold_most = holds;
    hold_ratio = ratio;
    link_releases = 0;
    link_sweeping = 1'b1;
    fork
      link_sweeper();
    join_none
  endtask

  task automatic stop_link_sweep();
    link_sweeping = 1'b0;
    wait (!link_sweeper_busy);
    note($sformatf("lane_sweep: %0d link releases", link_releases));
  endtask

  // Pause the ADC words of one partition at a time, so that its lanes end
  // their segments and its gate may close, then let them start again. Every
  // 8 us the traffic switches between full rate and sparse words, which
  // leave gaps between the lane words that meet the back pressure.
  bit idling;
  bit idler_busy;

  task automatic partition_idler();
    realtime switch_at;
    idler_busy = 1'b1;
    switch_at = $realtime + 8000.0;
    sparse_traffic = 1'b0;
    while (idling) begin
      int partition;
      partition = source.below(PARTITIONS);
      u_adc.enabled[partition] = 1'b0;
      #(1500.0 + 10.0 * source.below(300));
      u_adc.enabled[partition] = 1'b1;
      #(10.0 * source.below(200));
      if ($realtime >= switch_at) begin
        sparse_traffic = !sparse_traffic;
        for (int p = 0; p < PARTITIONS; p++) u_adc.valid_chance[p] = sparse_traffic ? 64 : 256;
        switch_at = $realtime + 8000.0;
      end
    end
    sparse_traffic = 1'b0;
    u_adc.enabled = '1;
    for (int p = 0; p < PARTITIONS; p++) u_adc.valid_chance[p] = 256;
    idler_busy = 1'b0;
  endtask

  // Read RATE_STATUS until the output buffer holds at least a given count
  task automatic wait_occupancy(input int words, input realtime limit, input string what);
    logic [31:0] status;
    realtime start;
    start = $realtime;
    do begin
      u_ahb.read_ok(REG_RATE_STATUS, status);
      if ($realtime - start > limit)
        fail($sformatf("%s: output buffer at %0d words, not %0d, after %0.0f ns", what, status[26:16], words, limit));
    end while (int'(status[26:16]) < words);
  endtask

  // Start the streams of a case once the uplink has sent a given count of words
  longint stream_boundary;

  task automatic clear_streams_at_boundary();
    wait (u_monitor.words_seen >= stream_boundary);
    u_monitor.clear_streams();
  endtask

  // A model case behind a full output buffer. Random words fill
  // the buffer while the link is held, a restart follows, and the case is
  // played while link releases are swept and the gates toggle. The monitor
  // starts the case's streams once the uplink has sent every word written
  // before the restart, and the case must match the model word for word.
  // The case runs at level 3, which the burst buffer's fill level cannot
  // raise.
  task automatic lane_sweep_case();
    logic [31:0] written;
    longint offset;
    longint boundary;
    realtime drained_at [PARTITIONS];
    realtime start;

    u_ahb.read_ok(REG_WORDS_WRITTEN, written);
    offset = u_monitor.words_seen - 2 * longint'(written);
    link_hold = 1'b1;
    write_ctrl(4'hF, 1'b1, 2'd2, 1'b0);
    u_adc.clear_counts();
    u_adc.large_chance = 256;
    u_adc.start_random();
    note("lane_sweep: random words at level 2 into the output buffer with the link held");
    wait_occupancy(720, 100000.0, "lane_sweep");
    u_adc.stop();
    wait_partitions_drained(40000.0, drained_at);
    #(3000.0);
    u_ahb.read_ok(REG_WORDS_WRITTEN, written);
    boundary = offset + 2 * longint'(written);
    u_adc.defaults();

    load_case("fixed_l3");
    case_level = 2'd3;
    write_ctrl(4'hF, 1'b1, 2'd3, 1'b1);
    wait_context_init();
    stream_boundary = boundary;
    fork
      clear_streams_at_boundary();
    join_none
    start_link_sweep(9, 7, 0);
    toggling = 1'b1;
    toggle_writes = 0;
    fork
      gate_toggler();
    join_none
    note($sformatf("lane_sweep: case fixed_l3 behind %0d uplink words, link releases swept, gate_auto toggling",
                   boundary - u_monitor.words_seen));
    u_adc.play_all();
    #(3000.0);
    toggling = 1'b0;
    wait (!toggler_busy);
    stop_link_sweep();
    write_ctrl(4'hF, 1'b1, 2'd3, 1'b0);
    note($sformatf("lane_sweep: %0d CTRL writes toggled gate_auto", toggle_writes));
    start = $realtime;
    while (!streams_complete()) begin
      #(500.0);
      if ($realtime - start > 80000.0) fail("lane_sweep: streams of fixed_l3 incomplete 80 us after the last ADC line");
    end
    wait_uplink_quiet(2000.0, 20000.0);
    compare_case("fixed_l3");
  endtask

  // Back pressure from a full output buffer, swept against the core clock
  // with the gates opening and closing. Every sample is read or counted
  // lost, and every word written reaches the uplink in its stream's format.
  task automatic lane_sweep_random();
    localparam realtime SWEEP_NS = 120000.0;
    logic [31:0] status;
    logic [31:0] written_before;
    logic [31:0] written_after;
    longint words_before;
    longint samples [PARTITIONS];
    realtime drained_at [PARTITIONS];
    int lost;
    int lost_total;

    u_ahb.read_ok(REG_WORDS_WRITTEN, written_before);
    words_before = u_monitor.words_seen;
    write_ctrl(4'hF, 1'b1, 2'd0, 1'b1);
    wait_context_init();
    clear_partition_counters();
    u_adc.clear_counts();
    u_adc.large_chance = 160;
    link_hold = 1'b1;
    u_adc.start_random();
    note("lane_sweep: random words at level 0 until the output buffer is full, the link held");
    wait_occupancy(1024, 100000.0, "lane_sweep");

    case_level = 2'd0;
    start_link_sweep(37, 9, 2);
    toggle_levels = 1'b1;
    toggling = 1'b1;
    toggle_writes = 0;
    idling = 1'b1;
    fork
      gate_toggler();
      partition_idler();
    join_none
    note($sformatf("lane_sweep: %0.0f us of link releases swept against core_clk, gates and partitions idling",
                   SWEEP_NS / 1000.0));
    #(SWEEP_NS);
    toggling = 1'b0;
    idling = 1'b0;
    wait (!toggler_busy && !idler_busy);
    toggle_levels = 1'b0;
    u_adc.stop();
    stop_link_sweep();
    write_ctrl(4'hF, 1'b0, 2'd0, 1'b0);

    // The burst buffers are full after the sweep, and draining them took up
    // to 70 us in the runs so far
    wait_partitions_drained(200000.0, drained_at);
    lost_total = 0;
    for (int p = 0; p < PARTITIONS; p++) begin
      read_samples(p, samples[p]);
      read_lost(p, lost);
      lost_total += lost;
    end
    wait_uplink_quiet(2000.0, 60000.0);
    u_ahb.read_ok(REG_WORDS_WRITTEN, written_after);
    if (2 * longint'(written_after - written_before) != u_monitor.words_seen - words_before)
      fail($sformatf("lane_sweep: WORDS_WRITTEN grew by %0d, but the uplink sent %0d 16-bit words",
                     written_after - written_before, u_monitor.words_seen - words_before));
    check_end_seq(samples);
    check_idle_status("lane_sweep");
    u_ahb.read_ok(REG_RATE_STATUS, status);
    if (status[26:16] != 0) fail($sformatf("lane_sweep: RATE_STATUS 0x%08h after the drain", status));
    note($sformatf("lane_sweep: %0d samples lost in all while the link was held", lost_total));
  endtask

  task automatic test_lane_sweep();
    lane_sweep_case();
    lane_sweep_random();
`ifdef PORT_STAGE_CHECK
    begin
      string missing;
      u_port_stages.report();
      missing = u_port_stages.missing_states();
      if (missing != "") fail($sformatf("lane_sweep: stage states never seen (words held, word offered, lane input ready):%s", missing));
      else note("lane_sweep: the lane stages seen holding 0, 1 and 2 words, each with and without a word offered and the lane input ready");
    end
`else
    note("lane_sweep: the lane handshakes inside the design are not visible here, see make port-stages");
`endif
  endtask

  // Longest simulated time of each run before the watchdog fails it
  function automatic realtime run_limit(string name);
    case (name)
      "fixed_l3": return 11000000.0;
      "fixed_l0": return 1500000.0;
      "config": return 1500000.0;
      "backpressure_lane_sweep": return 1500000.0;
      "lane_sweep": return 1000000.0;
      "resets_alone": return 3000000.0;
      "levels": return 1000000.0;
      "gating": return 1000000.0;
      "clear_window": return 1000000.0;
      "lost_clear_window": return 1500000.0;
      "occupancy": return 3000000.0;
      "resets_together": return 1200000.0;
      default: return 600000.0;
    endcase
  endfunction

  // Watchdog and run selection
  initial begin
    realtime limit;
    #(0.5);
    limit = run_limit(test_name);
    fork
      begin
        #(limit);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, limit));
      end
    join_none
    toggling = 1'b0;
    toggler_busy = 1'b0;
    link_sweeping = 1'b0;
    link_sweeper_busy = 1'b0;
    idling = 1'b0;
    idler_busy = 1'b0;
    background = 1'b0;
    background_busy = 1'b0;
    note($sformatf("test %s, core_clk period %0.4f ns", test_name, core_period));
    case (test_name)
      "workload": test_workload();
      "occupancy": test_occupancy();
      "fixed_l0": begin
        test_exact("fixed_l0", 0);
        test_word_ends();
      end
      "fixed_l3": begin
        test_exact("fixed_l3", 3);
        test_long_count();
      end
      "gaps_l1": begin
        test_exact("gaps_l1", 1);
        test_segments();
      end
      "same_context": test_exact("same_context", 2);
      "gaps_l1_same_context": begin
        test_exact("gaps_l1", 1);
        test_segments();
        power_on_again();
        run_case("same_context", 2, 1'b0);
      end
      "gating": begin
        test_gating();
        test_idle_gates();
        test_busy_sweep();
      end
      "levels": begin
        test_levels();
        test_fill();
        link_reset_gate_closed();
      end
      "resets_alone": begin
        test_resets_alone();
        test_reset_sweeps();
      end
      "resets_together": begin
        test_resets_together();
        test_restart_cut();
        test_lane_hold();
      end
      "config": begin
        test_config();
        test_halves();
        test_access_phases();
      end
      "backpressure": test_backpressure();
      "lane_sweep": begin
        power_on();
        wait_context_init();
        test_lane_sweep();
      end
      "backpressure_lane_sweep": begin
        test_backpressure();
        power_on_again();
        wait_context_init();
        test_lane_sweep();
      end
      "lost": test_lost();
      "clear_window": test_clear_window();
      "lost_clear_window": begin
        test_lost();
        reset_all();
        test_clear_window();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("FIGURE cycles %0d", core_cycles);
    note($sformatf("test %s done, %0d uplink words checked", test_name, u_monitor.words_seen));
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d faults in test %s", failures, test_name);
    $finish;
  end

endmodule
