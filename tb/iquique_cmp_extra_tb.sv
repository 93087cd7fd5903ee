// Iquique-CMP directed testbench

module iquique_cmp_extra_tb;
  import cmp_tb_pkg::*;

  localparam realtime ADC_PERIOD = 25.0;
  localparam realtime LINK_PERIOD = 12.5;
  localparam realtime HCLK_PERIOD = 20.0;
  localparam realtime RESET_NS = 400.0;
  localparam int INIT_WAIT_CYCLES = 680;
  localparam int SEGMENTS = 40;

  realtime core_period;
  string test_name;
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

  cmp_uplink_monitor u_monitor (
    .link_clk     (link_clk),
    .link_rst_n   (link_rst_n),
    .core_rst_n   (core_rst_n),
    .uplink_data  (uplink_data),
    .uplink_valid (uplink_valid)
  );

  // Clocks
  realtime core_phase;
  realtime adc_phase;
  realtime link_phase;
  realtime hclk_phase;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.5106;
    if (!$value$plusargs("test=%s", test_name)) test_name = "idle_gates";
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
    forever #(ADC_PERIOD / 2.0) adc_clk = ~adc_clk;
  end

  initial begin
    link_clk = 1'b0;
    #1;
    #(link_phase);
    forever #(LINK_PERIOD / 2.0) link_clk = ~link_clk;
  end

  initial begin
    hclk = 1'b0;
    #1;
    #(hclk_phase);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  function automatic int unsigned name_hash(string text);
    int unsigned value;
    value = 32'd2166136261;
    for (int i = 0; i < text.len(); i++) value = (value ^ 32'(text[i])) * 32'd16777619;
    return value;
  endfunction

  // ADC stimulus. Every partition gets one word per adc_clk cycle while
  // enabled, with the slot following the cycle.
  typedef enum int {ADC_IDLE, ADC_RANDOM, ADC_ZERO, ADC_ZERO_EVEN, ADC_LARGE} adc_mode_type;

  adc_mode_type adc_mode;
  bit [PARTITIONS-1:0] adc_enabled;
  longint words_driven [PARTITIONS];
  longint adc_cycle;

  initial begin
    adc_mode = ADC_IDLE;
    adc_enabled = '1;
    adc_cycle = 0;
    for (int p = 0; p < PARTITIONS; p++) words_driven[p] = 0;
    adc_bus0 = '0;
    adc_bus1 = '0;
    adc_bus2 = '0;
    adc_bus3 = '0;
  end

  function automatic logic [22:0] adc_word(int slot);
    logic [9:0] even;
    logic [9:0] odd;
    case (adc_mode)
      ADC_RANDOM: begin
        even = (source.below(4) == 0) ? 10'(source.below(1024)) : 10'(source.below(48));
        odd = (source.below(4) == 0) ? 10'(source.below(1024)) : 10'(source.below(48));
      end
      ADC_ZERO_EVEN: begin
        even = 10'd0;
        odd = 10'd1023;
      end
      ADC_LARGE: begin
        even = 10'(source.below(1024));
        odd = 10'(source.below(1024));
      end
      default: begin
        even = 10'd0;
        odd = 10'd0;
      end
    endcase
    return {1'b1, 2'(slot), odd, even};
  endfunction

  always @(posedge adc_clk) begin
    logic [22:0] words [PARTITIONS];
    for (int p = 0; p < PARTITIONS; p++) begin
      words[p] = '0;
      if (adc_mode != ADC_IDLE && adc_enabled[p]) begin
        words[p] = adc_word(int'(adc_cycle % 4));
        words_driven[p]++;
      end
    end
    adc_cycle++;
    adc_bus0 <= words[0];
    adc_bus1 <= words[1];
    adc_bus2 <= words[2];
    adc_bus3 <= words[3];
  end

  task automatic drive_words(input adc_mode_type mode, input int count);
    @(posedge adc_clk);
    adc_mode = mode;
    repeat (count) @(posedge adc_clk);
    adc_mode = ADC_IDLE;
  endtask

  function automatic void clear_driven();
    for (int p = 0; p < PARTITIONS; p++) words_driven[p] = 0;
  endfunction

  // Resets and common steps

  initial begin
    core_rst_n = 1'b0;
    adc_rst_n = 1'b0;
    link_rst_n = 1'b0;
    hresetn = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    last_restart = 0.0;
  end

  always @(posedge core_rst_n) last_restart = $realtime;
  always @(posedge link_rst_n) last_restart = $realtime;

  task automatic wait_hclk_cycles(input int count);
    repeat (count) @(posedge hclk);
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

  // Release every reset but adc_rst_n, which the caller releases
  task automatic release_all_but_adc();
    u_monitor.arm();
    #(RESET_NS + 30.0 + 0.001 * source.below(20000));
    hresetn = 1'b1;
    #(0.001 * source.below(20000));
    link_rst_n = 1'b1;
    #(0.001 * source.below(20000));
    core_rst_n = 1'b1;
    wait_hclk_cycles(2);
    u_ahb.read_expect(REG_ID, ID_VALUE, '1);
    wait_core_ready();
  endtask

  task automatic release_adc();
    #(0.001 * source.below(20000));
    adc_rst_n = 1'b1;
    wait_hclk_cycles(4);
  endtask

  task automatic power_on();
    release_all_but_adc();
    release_adc();
    note("resets released, core side ready");
  endtask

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

  task automatic wait_drained(input realtime limit);
    longint samples;
    int lost;
    realtime start;
    bit done;
    start = $realtime;
    do begin
      done = 1'b1;
      for (int p = 0; p < PARTITIONS; p++) begin
        read_samples(p, samples);
        read_lost(p, lost);
        if (samples + lost != 2 * words_driven[p]) done = 1'b0;
      end
      if ($realtime - start > limit) fail("partitions did not read or count every sample driven");
    end while (!done);
  endtask

  task automatic wait_uplink_quiet(input realtime quiet, input realtime limit);
    realtime start;
    start = $realtime;
    forever begin
      #(200.0);
      if ($realtime - u_monitor.last_word_time > quiet && u_monitor.all_closed()) break;
      if ($realtime - start > limit) fail("uplink did not go quiet with every segment closed");
    end
  endtask

  // Check status busy and fill level of an idle partition
  task automatic check_idle_status(input string when);
    logic [15:0] status;
    for (int p = 0; p < PARTITIONS; p++) begin
      u_ahb.partition_read(p, CFG_STATUS, status);
      if (status[15]) fail($sformatf("%s: partition %0d status 0x%04h shows busy while idle", when, p, status));
      if (status[7:6] != 2'd0)
        fail($sformatf("%s: partition %0d status 0x%04h shows fill level %0d with the burst buffer empty", when, p,
                       status, status[7:6]));
    end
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

  // Runs

  // Lost count after a core reset with the adc side still in reset, idle
  // status, and the wait states of an access to a closed gate. The closed
  // gate adds one core cycle, which shows in only a few of the hclk counts,
  // so the check is that the closed gate never makes an access faster.
  task automatic test_idle_gates();
    int lost;
    int closed [PARTITIONS];
    int open [PARTITIONS];
    localparam int READS = 48;

    release_all_but_adc();
    note("idle_gates: core side out of reset, adc_rst_n still low");
    for (int p = 0; p < PARTITIONS; p++) begin
      read_lost(p, lost);
      if (lost != 0) fail($sformatf("idle_gates: partition %0d lost count %0d before any adc cycle", p, lost));
    end
    release_adc();
    wait_context_init();
    #(2000.0);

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

  // Short segments, then even channels at zero while the odd lane is the bottleneck
  task automatic test_segments();
    longint samples [PARTITIONS];
    logic [31:0] bin_count;
    int ends_before [STREAMS];

    power_on();
    wait_context_init();
    for (int k = 0; k < STREAMS; k++) ends_before[k] = u_monitor.end_packets[k];
    clear_driven();

    note($sformatf("segments: %0d bursts of 6 words, each followed by a segment end", SEGMENTS));
    for (int s = 0; s < SEGMENTS; s++) begin
      drive_words(ADC_RANDOM, 6);
      #(1400.0);
      if (s % 10 == 9) note($sformatf("segments: %0d bursts driven", s + 1));
    end
    wait_drained(20000.0);
    wait_uplink_quiet(2000.0, 20000.0);
    for (int k = 0; k < STREAMS; k++)
      if (u_monitor.end_packets[k] - ends_before[k] != SEGMENTS)
        fail($sformatf("segments: stream %0d sent %0d end packets for %0d segments", k,
                       u_monitor.end_packets[k] - ends_before[k], SEGMENTS));
    for (int p = 0; p < PARTITIONS; p++) begin
      read_samples(p, samples[p]);
      for (int lane = 0; lane < LANES; lane++) begin
        int k;
        k = p * LANES + lane;
        if (u_monitor.end_seq[k] != int'((samples[p] + lane) & SEQ_MASK))
          fail($sformatf("segments: stream %0d ends at seq %0d after %0d samples", k, u_monitor.end_seq[k], samples[p]));
      end
    end

    // An even sample of charge 0 has code 0 and so exactly one bin
    note("segments: even channels at charge 0, odd channels at full scale");
    for (int p = 0; p < PARTITIONS; p++) u_ahb.partition_write(p, CFG_CLEAR, 16'h0001);
    clear_driven();
    drive_words(ADC_ZERO_EVEN, 600);
    wait_drained(40000.0);
    for (int p = 0; p < PARTITIONS; p++) begin
      read_samples(p, samples[p]);
      u_ahb.partition_counter(p, lane_bins_address(0), bin_count);
      note($sformatf("segments: partition %0d read %0d samples, lane 0 coded %0d bins", p, samples[p], bin_count));
      if (longint'(bin_count) != samples[p] / 2)
        fail($sformatf("segments: partition %0d lane 0 coded %0d bin_count for %0d samples of code 0", p, bin_count,
                       samples[p] / 2));
      u_ahb.partition_counter(p, lane_bins_address(1), bin_count);
      if (longint'(bin_count) < 2 * (samples[p] / 2))
        fail($sformatf("segments: partition %0d lane 1 coded %0d bin_count for %0d nonzero samples", p, bin_count,
                       samples[p] / 2));
    end
    wait_uplink_quiet(2000.0, 20000.0);
  endtask

  // Fill the burst buffers behind repeated restarts, then let them drain
  task automatic test_fill();
    logic [15:0] status;
    int lost;
    realtime stop_at;

    power_on();
    wait_context_init();
    clear_driven();
    note("fill: full-rate traffic while CTRL.restart holds the lanes in context initialization");
    fork
      drive_words(ADC_RANDOM, 800);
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
    wait_drained(60000.0);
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
    for (int p = 0; p < PARTITIONS; p++) u_ahb.partition_write(p, CFG_CLEAR, 16'h0001);
    #(3000.0);
    for (int p = 0; p < PARTITIONS; p++) begin
      read_lost(p, lost);
      if (lost != 0) fail($sformatf("fill: partition %0d lost count %0d after the clear", p, lost));
    end
    write_ctrl(4'hF, 1'b0, 2'd0, 1'b0);
  endtask

  // The high half of samples read comes from the read of the low half
  task automatic test_halves();
    logic [15:0] low;
    logic [15:0] high;
    logic [31:0] bin_count;
    longint expected;
    localparam int WORDS = 33200;

    power_on();
    wait_context_init();
    clear_driven();
    adc_enabled = 4'b1000;
    u_ahb.partition_read(3, CFG_SAMPLES_HIGH, high);
    note($sformatf("halves: %0d words of charge 0 into partition 3, no access to it meanwhile", WORDS));
    drive_words(ADC_ZERO, WORDS);
    #(5000.0);
    expected = 2 * words_driven[3];
    u_ahb.partition_read(3, CFG_SAMPLES_LOW, low);
    u_ahb.partition_read(3, CFG_SAMPLES_HIGH, high);
    note($sformatf("halves: samples read 0x%04h_%04h, %0d driven", high, low, expected));
    if ({high, low} != 32'(expected))
      fail($sformatf("halves: samples read 0x%04h_%04h, expected 0x%08h", high, low, 32'(expected)));
    for (int lane = 0; lane < LANES; lane++) begin
      u_ahb.partition_counter(3, lane_bins_address(lane), bin_count);
      if (longint'(bin_count) != expected / 2)
        fail($sformatf("halves: lane %0d coded %0d bin_count for %0d samples of code 0", lane, bin_count, expected / 2));
    end
    adc_enabled = '1;
    wait_uplink_quiet(2000.0, 20000.0);
  endtask

  // Segments of one word at charge 0. A code-0 sample has a single bin, and
  // on a context that has only seen zeros that bin leaves the range at
  // 0x8000 or above, so it emits no bit. The flush alone then fills exactly
  // one word and every segment ends on a word boundary. The packer must
  // return the whole reservation of such a segment end, or its lanes run
  // out of queue space and stall.
  task automatic test_word_ends();
    localparam int ENDS = 24;
    int ends_before [STREAMS];
    int words_before [STREAMS];
    int seq_before [STREAMS];
    longint samples;

    power_on();
    wait_context_init();
    clear_driven();
    for (int k = 0; k < STREAMS; k++) begin
      ends_before[k] = u_monitor.end_packets[k];
      words_before[k] = u_monitor.data_count(k);
    end

    note($sformatf("word_ends: %0d segments of one word at charge 0", ENDS));
    for (int s = 0; s < ENDS; s++) begin
      @(negedge adc_clk);
      adc_mode = ADC_ZERO;
      @(negedge adc_clk);
      adc_mode = ADC_IDLE;
      #(1000.0);
      if (s % 8 == 7) note($sformatf("word_ends: %0d segments driven", s + 1));
    end
    wait_drained(20000.0);
    wait_uplink_quiet(2000.0, 20000.0);
    for (int k = 0; k < STREAMS; k++) begin
      if (u_monitor.end_packets[k] - ends_before[k] != ENDS)
        fail($sformatf("word_ends: stream %0d sent %0d end packets for %0d segments", k,
                       u_monitor.end_packets[k] - ends_before[k], ENDS));
      if (u_monitor.data_count(k) - words_before[k] != ENDS)
        fail($sformatf("word_ends: stream %0d sent %0d data words for %0d one-word segments", k,
                       u_monitor.data_count(k) - words_before[k], ENDS));
    end

    // The lanes must still code at full rate after the segment ends, and
    // the numbering goes on from the last end packet
    note("word_ends: a full-rate burst after the segment ends");
    for (int k = 0; k < STREAMS; k++) seq_before[k] = u_monitor.end_seq[k];
    for (int p = 0; p < PARTITIONS; p++) u_ahb.partition_write(p, CFG_CLEAR, 16'h0001);
    clear_driven();
    drive_words(ADC_RANDOM, 300);
    wait_drained(20000.0);
    wait_uplink_quiet(2000.0, 20000.0);
    for (int p = 0; p < PARTITIONS; p++) begin
      int lost;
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
    realtime traffic_end;

    power_on();
    wait_context_init();
    clear_driven();
    for (int r = 0; r < RESTARTS; r++) begin
      for (int k = 0; k < STREAMS; k++) restarts_before[k] = u_monitor.restart_packets[k];
      traffic_end = $realtime + 400 * ADC_PERIOD;
      fork
        drive_words(ADC_RANDOM, 400);
      join_none
      #(3000.0 + 0.001 * source.below(5000000));
      write_ctrl(4'hF, 1'b0, 2'd0, 1'b1);
      note($sformatf("restart_cut: restart %0d of %0d written in traffic", r + 1, RESTARTS));
      if ($realtime < traffic_end + 100.0) #(traffic_end + 100.0 - $realtime);
      wait_context_init();
      wait_drained(40000.0);
      wait_uplink_quiet(2000.0, 40000.0);
      for (int k = 0; k < STREAMS; k++)
        if (u_monitor.restart_packets[k] <= restarts_before[k])
          fail($sformatf("restart_cut: stream %0d sent no restart packet after restart %0d", k, r + 1));
    end
    check_idle_status("restart_cut");
  endtask

  // A bins-coded count past bit 20. Full-scale samples into partition 0
  // alone keep its burst buffer above the level 3 falling threshold, so
  // both lanes code a bin in every cycle that a bin waits, and the two
  // counters must agree.
  task automatic test_long_count();
    localparam int WORDS = 372000;
    logic [31:0] coded;
    logic [31:0] waiting;
    int lost;

    power_on();
    wait_context_init();
    clear_driven();
    adc_enabled = 4'b0001;
    u_ahb.partition_write(0, CFG_CLEAR, 16'h0001);
    note($sformatf("long_count: %0d full-scale words into partition 0", WORDS));
    fork
      drive_words(ADC_LARGE, WORDS);
    join_none
    for (int i = 0; i < 10; i++) begin
      #(WORDS * ADC_PERIOD / 10.0);
      u_ahb.partition_counter(0, lane_waiting_address(0), waiting);
      note($sformatf("long_count: lane 0 has had a bin waiting in %0d cycles", waiting));
    end
    #(200.0);
    wait_drained(60000.0);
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
    adc_enabled = '1;
    wait_uplink_quiet(2000.0, 40000.0);
  endtask

  // Watchdog and run selection
  initial begin
    realtime limit;
    #(0.5);
    limit = 12000000.0;
    fork
      begin
        #(limit);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, limit));
      end
    join_none
    note($sformatf("test %s, core_clk period %0.4f ns", test_name, core_period));
    case (test_name)
      "idle_gates": test_idle_gates();
      "segments": test_segments();
      "fill": test_fill();
      "halves": test_halves();
      "word_ends": test_word_ends();
      "restart_cut": test_restart_cut();
      "long_count": test_long_count();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    note($sformatf("test %s done, %0d uplink words checked", test_name, u_monitor.words_seen));
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d faults in test %s", failures, test_name);
    $finish;
  end

endmodule
