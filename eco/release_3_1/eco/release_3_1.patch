diff --git a/design.json b/design.json
index d173e68..5c615c6 100644
--- a/design.json
+++ b/design.json
@@ -21,6 +21,7 @@
     "rtl/cmp_partition_regs.sv",
     "rtl/cmp_partition.sv",
     "rtl/cmp_reset_control.sv",
+    "rtl/cmp_clear_window.sv",
     "rtl/cmp_clock_control.sv",
     "rtl/cmp_lane_input.sv",
     "rtl/cmp_framer.sv",
@@ -96,14 +97,14 @@
       "+test=workload",
       "+test=fixed_l0",
       "+test=fixed_l3",
-      "+test=gaps_l1",
-      "+test=same_context",
+      "+test=gaps_l1_same_context",
       "+test=gating",
       "+test=levels",
       "+test=resets_alone",
       "+test=resets_together",
       "+test=config",
       "+test=lost",
+      "+test=clear_window",
       "+test=backpressure"
     ]
   },
diff --git a/rtl/cmp_clear_window.sv b/rtl/cmp_clear_window.sv
new file mode 100644
index 0000000..ba4fd20
--- /dev/null
+++ b/rtl/cmp_clear_window.sv
@@ -0,0 +1,54 @@
+// Counter-clear window
+
+module cmp_clear_window #(
+  parameter int HOLD_CYCLES = 40
+) (
+  input  logic       clk,
+  input  logic       rst_n,
+  input  logic [3:0] cfg_valid,
+  input  logic       cfg_write,
+  input  logic [9:0] cfg_addr,
+  input  logic       cfg_clear_bit,
+  input  logic [3:0] status_lost,
+  output logic [3:0] clear_open,
+  output logic [3:0] lost_reported
+);
+
+  localparam int COUNT_BITS = $clog2(HOLD_CYCLES + 1);
+
+  // Decode a counter clear on the configuration bus
+  logic       clear_write;
+  logic [3:0] clear_seen;
+
+  assign clear_write = cfg_write && cfg_addr == 10'h050 && cfg_clear_bit;
+  assign clear_seen = cfg_valid & {4{clear_write}};
+
+  // Hold each partition's window for the clear's round trip into adc_clk
+  // and back. The gate stays open for it, so status_lost follows the clear,
+  // and the flag is not reported until it has. The count is written on
+  // every edge, so synthesis puts no clock gate in front of it.
+  for (genvar p = 0; p < 4; p++) begin : g_partition
+    logic [COUNT_BITS-1:0] count;
+
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        count <= '0;
+      end else if (clear_seen[p]) begin
+        count <= COUNT_BITS'(HOLD_CYCLES);
+      end else begin
+        count <= clear_open[p] ? count - 1'b1 : '0;
+      end
+    end
+
+    assign clear_open[p] = count != '0;
+
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        lost_reported[p] <= 1'b0;
+      end else begin
+        lost_reported[p] <= status_lost[p] && !clear_seen[p] && !clear_open[p];
+      end
+    end
+  end
+
+endmodule
diff --git a/rtl/cmp_clock_control.sv b/rtl/cmp_clock_control.sv
index b4ae00c..a71f38f 100644
--- a/rtl/cmp_clock_control.sv
+++ b/rtl/cmp_clock_control.sv
@@ -10,6 +10,7 @@ module cmp_clock_control (
   input  logic       level_moving,
   input  logic [3:0] gate_auto,
   input  logic [3:0] cfg_pending,
+  input  logic [3:0] clear_open,
   input  logic [3:0] status_busy,
   input  logic [3:0] status_pending,
   input  logic       lanes_busy,
@@ -35,8 +36,8 @@ module cmp_clock_control (
   end
 
   // Open conditions
-  assign partition_open = {4{partition_window || restart_open || level_moving}} | cfg_pending | status_busy | pending_seen
-                        | ~gate_auto;
+  assign partition_open = {4{partition_window || restart_open || level_moving}} | cfg_pending | clear_open | status_busy
+                        | pending_seen | ~gate_auto;
   assign framer_open = framer_window || lanes_busy || framer_busy || (|partition_enable);
 
   // Enable registers. Nothing may follow them: each one drives its gate and
diff --git a/rtl/iquique_cmp.sv b/rtl/iquique_cmp.sv
index 8346e69..581cdcf 100644
--- a/rtl/iquique_cmp.sv
+++ b/rtl/iquique_cmp.sv
@@ -88,6 +88,8 @@ module iquique_cmp (
   logic [3:0] cfg_pending;
   logic [3:0] status_busy;
   logic [3:0] status_lost;
+  logic [3:0] lost_reported;
+  logic [3:0] clear_open;
   logic [3:0] status_pending;
   logic       lanes_busy;
   logic       framer_busy;
@@ -105,6 +107,7 @@ module iquique_cmp (
     .level_moving     (level_moving),
     .gate_auto        (gate_auto),
     .cfg_pending      (cfg_pending),
+    .clear_open       (clear_open),
     .status_busy      (status_busy),
     .status_pending   (status_pending),
     .lanes_busy       (lanes_busy),
@@ -378,6 +381,20 @@ module iquique_cmp (
     end
   end
 
+  // Counter clears: the gate is held open and the lost flag is not reported
+  // until the clear has crossed into adc_clk and back
+  cmp_clear_window u_clear_window (
+    .clk           (core_clk),
+    .rst_n         (core_reset_n),
+    .cfg_valid     (cfg_valid),
+    .cfg_write     (cfg_write),
+    .cfg_addr      (cfg_addr),
+    .cfg_clear_bit (cfg_wdata[0]),
+    .status_lost   (status_lost),
+    .clear_open    (clear_open),
+    .lost_reported (lost_reported)
+  );
+
   // Register bridge
   logic        request;
   logic        request_write;
@@ -444,7 +461,7 @@ module iquique_cmp (
     .acknowledge     (acknowledge),
     .response_data   (response_data),
     .core_ready      (core_ready),
-    .status_lost     (status_lost),
+    .status_lost     (lost_reported),
     .level_max       (level_max)
   );
 
diff --git a/tb/iquique_cmp_tb.sv b/tb/iquique_cmp_tb.sv
index 42e2e68..5195105 100644
--- a/tb/iquique_cmp_tb.sv
+++ b/tb/iquique_cmp_tb.sv
@@ -15,6 +15,7 @@ module iquique_cmp_tb;
   // Data-phase wait states allowed for one access
   realtime core_period;
   realtime link_period = LINK_PERIOD;
+  realtime adc_period = ADC_PERIOD;
   string test_name;
   string cases_folder;
   random_source source;
@@ -174,7 +175,7 @@ module iquique_cmp_tb;
     adc_clk = 1'b0;
     #1;
     #(adc_phase);
-    forever #(ADC_PERIOD / 2.0) adc_clk = ~adc_clk;
+    forever #(adc_period / 2.0) adc_clk = ~adc_clk;
   end
 
   initial begin
@@ -1124,15 +1125,16 @@ module iquique_cmp_tb;
   endtask
 
   // A clear reaches status_lost only through the lost-count handshake, which
-  // stops while a partition's gate is closed. An idle partition closes its
-  // gate as soon as the clear has been answered, before the clear's request
-  // can cross to adc_clk and back, so its status_lost stays high. An hclk
-  // reset sets the IRQ_STATUS bit of every level still high when it ends.
+  // stops while a partition's gate is closed. The top holds a cleared
+  // partition's gate open for its clear window, so every lost flag has
+  // fallen 2 us after the clear, whether gate_auto lets the gate close or
+  // not. An hclk reset then sets no IRQ_STATUS bit, because nothing was lost
+  // after the clear.
   task automatic clear_gates();
     logic [31:0] irq_status;
 
     // Clear every count with the gates of partitions 0 and 1 held open
-    note("clear_gates: counter clear with the gates of partitions 0 and 1 held open and 2 and 3 closing");
+    note("clear_gates: counter clear with the gates of partitions 0 and 1 held open and 2 and 3 free to close");
     write_ctrl(4'b1100, 1'b0, 2'd0, 1'b0);
     for (int p = 0; p < PARTITIONS; p++) u_ahb.partition_write(p, CFG_CLEAR, 16'h0001);
     #(2000.0);
@@ -1144,8 +1146,8 @@ module iquique_cmp_tb;
     wait_hclk_cycles(6);
     u_ahb.read_ok(REG_IRQ_STATUS, irq_status);
     note($sformatf("clear_gates: IRQ_STATUS 0x%02h after an hclk reset that followed the clear", irq_status[4:0]));
-    if (irq_status[4:0] != 5'h0C)
-      fail($sformatf("clear_gates: IRQ_STATUS 0x%02h after the clear and an hclk reset, expected 0x0C (lost flag low behind the open gates of partitions 0 and 1, high behind the closed gates of 2 and 3)",
+    if (irq_status[4:0] != 5'h00)
+      fail($sformatf("clear_gates: IRQ_STATUS 0x%02h after the clear and an hclk reset, expected 0x00 (every lost flag low, behind open gates and gates free to close alike)",
                      irq_status[4:0]));
 
     // Put back the gates and the interrupt enables
@@ -1210,6 +1212,245 @@ module iquique_cmp_tb;
     end
   endtask
 
+  // Counter clear window. C0 is not seen at the ports, so the checks count
+  // edges of the testbench's own core_clk from the hclk edge that ends the
+  // clear's write. That edge comes 3 core edges after C0 (the answer and the
+  // acknowledge) and then 4 or 5 hclk edges (the acknowledge synchronizer,
+  // HREADYOUT and the edge that samples it). A lost flag that rises on C0+41
+  // reaches irq 4 or 5 hclk edges later (the synchronizer, IRQ_STATUS and the
+  // irq register). Both hclk spans lie between 3 and 5 periods, so irq rises
+  // within 2 hclk periods of 38 core periods after the write ends.
+  localparam int CLEAR_WINDOW = 40;
+  localparam int CLEAR_SWEEP = 50;
+  localparam int CLEAR_ANSWER_EDGES = 3;
+  localparam realtime SLOW_ADC_PERIOD = 10000.0;
+
+  function automatic realtime irq_after_write();
+    return (CLEAR_WINDOW + 1 - CLEAR_ANSWER_EDGES) * core_period;
+  endfunction
+
+  // First and last core edge after the write's end on which irq may be seen
+  // high. The sampling edge comes up to one period after the rise.
+  function automatic int irq_earliest();
+    return int'($ceil((irq_after_write() - 2 * HCLK_PERIOD) / core_period));
+  endfunction
+
+  function automatic int irq_latest();
+    return int'($floor((irq_after_write() + 2 * HCLK_PERIOD) / core_period)) + 1;
+  endfunction
+
+  // Hold the lanes behind restarts with the ADC at full rate until every
+  // partition's lost count shows samples lost since its last clear
+  task automatic lose_in_every_partition();
+    realtime next_restart;
+    realtime stop_at;
+    int lost;
+    int partition;
+
+    u_adc.start_random();
+    next_restart = $realtime;
+    stop_at = $realtime + 40000.0;
+    partition = 0;
+    while (partition < PARTITIONS) begin
+      if ($realtime >= next_restart) begin
+        write_ctrl(4'hF, 1'b0, 2'd0, 1'b1);
+        next_restart = $realtime + 3000.0;
+      end
+      if ($realtime > stop_at) fail($sformatf("clear_window: partition %0d lost nothing with its lanes held", partition));
+      read_lost(partition, lost);
+      if (lost != 0) partition++;
+    end
+  endtask
+
+  // Sweep hresetn over the window of a clear to an idle partition whose gate
+  // may close. Each step clears one partition and asserts hresetn a given
+  // number of core edges after the write ends. The partitions not yet
+  // cleared keep their lost flags high, so their bits must be set again when
+  // the reset ends, and the cleared ones must stay clear.
+  task automatic clear_sweep();
+    logic [31:0] irq_status;
+    logic [3:0] uncleared;
+    int offset;
+
+    note($sformatf("clear_window: hresetn 0 to %0d core edges after a clear to an idle partition", CLEAR_SWEEP));
+    offset = 0;
+    while (offset <= CLEAR_SWEEP) begin
+      lose_in_every_partition();
+      u_adc.stop();
+      for (int p = 0; p < PARTITIONS; p++) wait_partition_idle(p, 40000.0);
+      #(1000.0);
+
+      uncleared = 4'hF;
+      for (int p = 0; p < PARTITIONS && offset <= CLEAR_SWEEP; p++) begin
+        u_ahb.partition_write(p, CFG_CLEAR, 16'h0001);
+        repeat (offset) @(posedge core_clk);
+        #((0.2 + 0.001 * source.below(600)) * core_period);
+        hresetn = 1'b0;
+        #(RESET_NS);
+        hresetn = 1'b1;
+        wait_hclk_cycles(6);
+        uncleared[p] = 1'b0;
+        u_ahb.read_ok(REG_IRQ_STATUS, irq_status);
+        if (irq_status[3:0] != uncleared)
+          fail($sformatf("clear_window: IRQ_STATUS 0x%02h after a clear to idle partition %0d and hresetn %0d core edges after its write, expected 0x%02h",
+                         irq_status[3:0], p, offset, uncleared));
+        offset++;
+      end
+      note($sformatf("clear_window: offsets up to %0d done", offset - 1));
+    end
+  endtask
+
+  // Count core edges until irq is seen high after a clear's write has ended,
+  // and hold the count to the window and the synchronizer into hclk
+  task automatic check_report_time(input int partition, input string what);
+    int seen_at;
+
+    if (irq !== 1'b0) fail($sformatf("clear_window: irq high as the clear to partition %0d ends (%s)", partition, what));
+    seen_at = -1;
+    for (int count = 1; count <= irq_latest() + 20; count++) begin
+      @(posedge core_clk);
+      if (irq === 1'b1) begin
+        seen_at = count;
+        break;
+      end
+    end
+    note($sformatf("clear_window: partition %0d loss after the clear seen on irq %0d core edges after the write, %0d to %0d allowed (%s)",
+                   partition, seen_at, irq_earliest(), irq_latest(), what));
+    if (seen_at < 0)
+      fail($sformatf("clear_window: partition %0d lost samples after its clear but irq stays low (%s)", partition, what));
+    else if (seen_at < irq_earliest())
+      fail($sformatf("clear_window: partition %0d loss reported %0d core edges after the write, before its window can end at %0d (%s)",
+                     partition, seen_at, irq_earliest(), what));
+    else if (seen_at > irq_latest())
+      fail($sformatf("clear_window: partition %0d loss reported %0d core edges after the write, later than %0d (%s)",
+                     partition, seen_at, irq_latest(), what));
+  endtask
+
+  // Clears to partitions whose full burst buffers drop every word. In each
+  // round one partition is cleared while it goes on losing samples, and its
+  // loss must be reported once its window ends. Another partition, quiet and
+  // cleared long before, starts losing samples just after that clear and must
+  // set its bit too. The other two keep their flags high throughout, so they
+  // see no rising edge and their bits, written clear, must stay clear.
+  task automatic clear_in_traffic();
+    logic [31:0] irq_status;
+    logic [3:0] expected;
+    int late;
+
+    note("clear_window: clears while the partitions keep losing samples");
+    lose_in_every_partition();
+    for (int cleared = 0; cleared < PARTITIONS; cleared++) begin
+      late = (cleared + 2) % PARTITIONS;
+
+      // Stop the words of one partition and clear it
+      write_ctrl(4'hF, 1'b0, 2'd0, 1'b1);
+      u_adc.enabled[late] = 1'b0;
+      #(200.0);
+      u_ahb.partition_write(late, CFG_CLEAR, 16'h0001);
+      #(1000.0);
+
+      // Clear every bit while the flags are steady
+      u_ahb.write_ok(REG_IRQ_STATUS, 32'h0000_000F);
+      u_ahb.read_ok(REG_IRQ_STATUS, irq_status);
+      if (irq_status[3:0] != 4'h0)
+        fail($sformatf("clear_window: IRQ_STATUS 0x%02h after its bits were written clear with every lost flag steady",
+                       irq_status[3:0]));
+      u_ahb.write_ok(REG_IRQ_ENABLE, 32'(1) << cleared);
+
+      // Clear the losing partition, then let the quiet one lose samples
+      write_ctrl(4'hF, 1'b0, 2'd0, 1'b1);
+      u_ahb.partition_write(cleared, CFG_CLEAR, 16'h0001);
+      u_adc.enabled[late] = 1'b1;
+      check_report_time(cleared, "losses through the clear");
+      #(1000.0);
+      expected = 4'((1 << cleared) | (1 << late));
+      u_ahb.read_ok(REG_IRQ_STATUS, irq_status);
+      if (irq_status[3:0] != expected)
+        fail($sformatf("clear_window: IRQ_STATUS 0x%02h after a clear to losing partition %0d, with partition %0d losing from then on, expected 0x%02h",
+                       irq_status[3:0], cleared, late, expected));
+    end
+
+    // Write 0x050 with bit 0 low, which clears nothing and opens no window
+    note("clear_window: a write of 0xFFFE to 0x050 of losing partition 0");
+    write_ctrl(4'hF, 1'b0, 2'd0, 1'b1);
+    u_ahb.write_ok(REG_IRQ_STATUS, 32'h0000_000F);
+    u_ahb.write_ok(REG_IRQ_ENABLE, 32'h0000_0001);
+    u_ahb.partition_write(0, CFG_CLEAR, 16'hFFFE);
+    repeat (irq_latest() + 20) @(posedge core_clk);
+    u_ahb.read_ok(REG_IRQ_STATUS, irq_status);
+    if (irq_status[3:0] != 4'h0 || irq !== 1'b0)
+      fail($sformatf("clear_window: IRQ_STATUS 0x%02h and irq %b after a write of 0xFFFE to 0x050, which is no clear",
+                     irq_status[3:0], irq));
+
+    // Write the clear again inside the window, which restarts it
+    note("clear_window: a second clear inside the window");
+    write_ctrl(4'hF, 1'b0, 2'd0, 1'b1);
+    u_ahb.write_ok(REG_IRQ_STATUS, 32'h0000_000F);
+    u_ahb.write_ok(REG_IRQ_ENABLE, 32'h0000_0002);
+    u_ahb.partition_write(1, CFG_CLEAR, 16'h0001);
+    u_ahb.partition_write(1, CFG_CLEAR, 16'h0001);
+    check_report_time(1, "counted from the second clear");
+    #(1000.0);
+    u_ahb.read_ok(REG_IRQ_STATUS, irq_status);
+    if (irq_status[3:0] != 4'h2)
+      fail($sformatf("clear_window: IRQ_STATUS 0x%02h after two clears to losing partition 1, expected 0x02",
+                     irq_status[3:0]));
+
+    // Let the partitions drain
+    u_adc.stop();
+    for (int p = 0; p < PARTITIONS; p++) wait_partition_idle(p, 40000.0);
+    wait_uplink_quiet(2000.0, 40000.0);
+  endtask
+
+  // Clears with adc_clk slowed to a 10 us period, far outside its
+  // specification, so that no lost-count handshake can finish inside a
+  // window. At speed the window hides whether an idle gate closes, and this
+  // case is the one place where the bench sees it. Once adc_clk is back at
+  // 40 MHz, the flag falls behind a gate that gate_auto holds open. A gate
+  // free to close has shut at the end of its window, so the flag stays high
+  // behind it until the gate next opens, and an hclk reset sets its bit.
+  task automatic clear_slow_adc();
+    logic [31:0] irq_status;
+
+    note("clear_window: clears with adc_clk slowed, the gates of partitions 0 and 1 held open and 2 and 3 free to close");
+    lose_in_every_partition();
+    u_adc.stop();
+    for (int p = 0; p < PARTITIONS; p++) wait_partition_idle(p, 40000.0);
+    write_ctrl(4'b1100, 1'b0, 2'd0, 1'b0);
+    #(1000.0);
+
+    // Clear all four while adc_clk is slow, and restore it after the last window
+    adc_period = SLOW_ADC_PERIOD;
+    for (int p = 0; p < PARTITIONS; p++) u_ahb.partition_write(p, CFG_CLEAR, 16'h0001);
+    repeat (CLEAR_WINDOW + 8) @(posedge core_clk);
+    adc_period = ADC_PERIOD;
+    #(SLOW_ADC_PERIOD / 2.0 + 2000.0);
+
+    // Show the four lost flags through an hclk reset
+    hresetn = 1'b0;
+    #(RESET_NS);
+    hresetn = 1'b1;
+    wait_hclk_cycles(6);
+    u_ahb.read_ok(REG_IRQ_STATUS, irq_status);
+    note($sformatf("clear_window: IRQ_STATUS 0x%02h after the slow clears and an hclk reset", irq_status[4:0]));
+    if (irq_status[3:0] != 4'hC)
+      fail($sformatf("clear_window: IRQ_STATUS 0x%02h after clears with adc_clk slowed and an hclk reset, expected 0x0C (lost flag low behind the held gates of partitions 0 and 1, high behind the closed gates of 2 and 3)",
+                     irq_status[3:0]));
+
+    // Clear partitions 2 and 3 again at speed
+    write_ctrl(4'hF, 1'b0, 2'd0, 1'b0);
+    for (int p = 2; p < PARTITIONS; p++) u_ahb.partition_write(p, CFG_CLEAR, 16'h0001);
+    #(1000.0);
+  endtask
+
+  task automatic test_clear_window();
+    power_on();
+    wait_context_init();
+    clear_sweep();
+    clear_slow_adc();
+    clear_in_traffic();
+  endtask
+
   // Check that a partition's gated clock has stopped, where a probe shows it
   task automatic expect_gate_closed(input int partition);
     realtime quiet;
@@ -1611,6 +1852,7 @@ module iquique_cmp_tb;
     u_adc.stop();
     u_adc.defaults();
     link_period = LINK_PERIOD;
+    adc_period = ADC_PERIOD;
     @(negedge hclk);
     core_rst_n = 1'b0;
     adc_rst_n = 1'b0;
@@ -2723,6 +2965,7 @@ module iquique_cmp_tb;
       "resets_alone": return 3000000.0;
       "levels": return 1000000.0;
       "gating": return 1000000.0;
+      "clear_window": return 1000000.0;
       default: return 600000.0;
     endcase
   endfunction
@@ -2758,6 +3001,12 @@ module iquique_cmp_tb;
         test_segments();
       end
       "same_context": test_exact("same_context", 2);
+      "gaps_l1_same_context": begin
+        test_exact("gaps_l1", 1);
+        test_segments();
+        power_on_again();
+        run_case("same_context", 2, 1'b0);
+      end
       "gating": begin
         test_gating();
         test_idle_gates();
@@ -2782,6 +3031,7 @@ module iquique_cmp_tb;
       end
       "backpressure": test_backpressure();
       "lost": test_lost();
+      "clear_window": test_clear_window();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     $display("FIGURE cycles %0d", core_cycles);
