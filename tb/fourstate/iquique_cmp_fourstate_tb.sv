// Four-state reset check of the top

`timescale 1ns / 1ps

module iquique_cmp_fourstate_tb;

  // Compile with FAULT = 1 to check the fixture wrapper in place of the top
  parameter bit FAULT = 1'b0;

  localparam realtime CORE_PERIOD = 8.5106;
  localparam realtime ADC_PERIOD = 25.0;
  localparam realtime LINK_PERIOD = 12.5;
  localparam realtime HCLK_PERIOD = 20.0;
  localparam realtime RESET_NS = 400.0;
  localparam logic [31:0] ID_VALUE = 32'h1C0C_0002;

  logic core_clk = 1'b0;
  logic adc_clk = 1'b0;
  logic link_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic adc_rst_n = 1'b0;
  logic link_rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic [22:0] adc_bus [4];
  wire  [15:0] uplink_data;
  wire         uplink_valid;

  logic        HSEL = 1'b0;
  logic [11:0] HADDR = 12'd0;
  logic [1:0]  HTRANS = 2'b00;
  logic        HWRITE = 1'b0;
  logic [2:0]  HSIZE = 3'd2;
  logic [2:0]  HBURST = 3'd0;
  logic [3:0]  HPROT = 4'b0011;
  logic        HMASTLOCK = 1'b0;
  logic [31:0] HWDATA = 32'd0;
  wire         HREADY;
  wire         HREADYOUT;
  wire         HRESP;
  wire  [31:0] HRDATA;
  wire         irq;

  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [19:0] scan_in = 20'd0;
  wire  [19:0] scan_out;

  // A single slave on the bus sees its own HREADYOUT as HREADY
  assign HREADY = HREADYOUT;

  initial for (int p = 0; p < 4; p++) adc_bus[p] = 23'd0;

  if (FAULT) begin : g_fault
    fourstate_unreset_irq dut (
      .core_clk (core_clk), .adc_clk (adc_clk), .link_clk (link_clk), .hclk (hclk),
      .core_rst_n (core_rst_n), .adc_rst_n (adc_rst_n), .link_rst_n (link_rst_n), .hresetn (hresetn),
      .adc_bus0 (adc_bus[0]), .adc_bus1 (adc_bus[1]), .adc_bus2 (adc_bus[2]), .adc_bus3 (adc_bus[3]),
      .uplink_data (uplink_data), .uplink_valid (uplink_valid),
      .HSEL (HSEL), .HADDR (HADDR), .HTRANS (HTRANS), .HWRITE (HWRITE), .HSIZE (HSIZE), .HBURST (HBURST),
      .HPROT (HPROT), .HMASTLOCK (HMASTLOCK), .HWDATA (HWDATA), .HREADY (HREADY),
      .HREADYOUT (HREADYOUT), .HRESP (HRESP), .HRDATA (HRDATA), .irq (irq),
      .scan_en (scan_en), .test_mode (test_mode), .scan_in (scan_in), .scan_out (scan_out)
    );
  end else begin : g_top
    iquique_cmp dut (
      .core_clk (core_clk), .adc_clk (adc_clk), .link_clk (link_clk), .hclk (hclk),
      .core_rst_n (core_rst_n), .adc_rst_n (adc_rst_n), .link_rst_n (link_rst_n), .hresetn (hresetn),
      .adc_bus0 (adc_bus[0]), .adc_bus1 (adc_bus[1]), .adc_bus2 (adc_bus[2]), .adc_bus3 (adc_bus[3]),
      .uplink_data (uplink_data), .uplink_valid (uplink_valid),
      .HSEL (HSEL), .HADDR (HADDR), .HTRANS (HTRANS), .HWRITE (HWRITE), .HSIZE (HSIZE), .HBURST (HBURST),
      .HPROT (HPROT), .HMASTLOCK (HMASTLOCK), .HWDATA (HWDATA), .HREADY (HREADY),
      .HREADYOUT (HREADYOUT), .HRESP (HRESP), .HRDATA (HRDATA), .irq (irq),
      .scan_en (scan_en), .test_mode (test_mode), .scan_in (scan_in), .scan_out (scan_out)
    );
  end

  // Clocks at the specification's periods, each with its own phase
  initial begin
    #(1.37);
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(5.11);
    forever #(ADC_PERIOD / 2.0) adc_clk = ~adc_clk;
  end

  initial begin
    #(3.29);
    forever #(LINK_PERIOD / 2.0) link_clk = ~link_clk;
  end

  initial begin
    #(7.73);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // Control outputs are checked in every sample: uplink_valid, HREADYOUT,
  // HRESP, irq and scan_out. uplink_data is checked with them, because the
  // interface drives it to 0 while the uplink idles. HRDATA is the one data
  // bus left, defined only in the data phase of a read, so it is checked
  // when such a phase completes.
  bit          checking = 1'b0;
  bit          read_phase = 1'b0;
  int          samples = 0;
  int          unknown = 0;
  int          reported = 0;
  logic [39:0] controls;

  assign controls = {uplink_data, uplink_valid, HREADYOUT, HRESP, irq, scan_out};

  function automatic void report_unknown(string name, string value);
    unknown++;
    if (reported < 12) begin
      $display("UNKNOWN %s = %s at %0.3f ns", name, value, $realtime);
      reported++;
    end
  endfunction

  // Note how long the outputs stay unknown in reset, which shows that the
  // flops really start at x
  realtime unknown_until = 0.0;
  int uplink_words = 0;

  task automatic sample_outputs();
    if (!checking) begin
      if ($isunknown(controls)) unknown_until = $realtime;
      return;
    end
    samples++;
    if ($isunknown(uplink_valid)) report_unknown("uplink_valid", $sformatf("%b", uplink_valid));
    if ($isunknown(HREADYOUT)) report_unknown("HREADYOUT", $sformatf("%b", HREADYOUT));
    if ($isunknown(HRESP)) report_unknown("HRESP", $sformatf("%b", HRESP));
    if ($isunknown(irq)) report_unknown("irq", $sformatf("%b", irq));
    if ($isunknown(scan_out)) report_unknown("scan_out", $sformatf("%b", scan_out));
    if ($isunknown(uplink_data)) report_unknown("uplink_data", $sformatf("%b", uplink_data));
    if (read_phase && HREADYOUT === 1'b1 && $isunknown(HRDATA)) report_unknown("HRDATA", $sformatf("%h", HRDATA));
  endtask

  always @(posedge core_clk) sample_outputs();
  always @(posedge adc_clk) sample_outputs();
  always @(posedge link_clk) begin
    sample_outputs();
    if (uplink_valid === 1'b1) uplink_words++;
  end
  always @(posedge hclk) sample_outputs();
  always @(controls) #0.001 sample_outputs();

  // Single AHB read with the bus protocol's address and data phases
  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
    int cycles;
    @(posedge hclk);
    #1.0;
    HSEL = 1'b1;
    HADDR = address;
    HTRANS = 2'b10;
    HWRITE = 1'b0;
    cycles = 0;
    do begin
      @(posedge hclk);
      cycles++;
    end while (HREADYOUT !== 1'b1 && cycles < 200);
    #1.0;
    HSEL = 1'b0;
    HTRANS = 2'b00;
    read_phase = 1'b1;
    cycles = 0;
    do begin
      @(posedge hclk);
      cycles++;
    end while (HREADYOUT !== 1'b1 && cycles < 200);
    data = HRDATA;
    error = (HRESP !== 1'b0);
    if (cycles >= 200) begin
      $display("FOURSTATE FAULT: read of 0x%03h never completed", address);
      unknown++;
    end
    #1.0;
    read_phase = 1'b0;
  endtask

  // Drive a few sample pairs so that the lanes, framer and uplink run
  task automatic drive_samples(input int words);
    for (int i = 0; i < words; i++) begin
      @(posedge adc_clk);
      #2.0;
      for (int p = 0; p < 4; p++) adc_bus[p] = {1'b1, 2'(i % 4), 10'((37 * i + 101 * p) % 1024), 10'((11 * i) % 96)};
    end
    @(posedge adc_clk);
    #2.0;
    for (int p = 0; p < 4; p++) adc_bus[p] = 23'd0;
  endtask

  task automatic pulse_reset(input int which);
    case (which)
      0: core_rst_n = 1'b0;
      1: adc_rst_n = 1'b0;
      2: link_rst_n = 1'b0;
      default: hresetn = 1'b0;
    endcase
    #(RESET_NS);
    case (which)
      0: core_rst_n = 1'b1;
      1: adc_rst_n = 1'b1;
      2: link_rst_n = 1'b1;
      default: hresetn = 1'b1;
    endcase
  endtask

  task automatic wait_core_ready();
    logic [31:0] data;
    bit error;
    int polls;
    polls = 0;
    do begin
      ahb_read(12'h004, data, error);
      polls++;
    end while (data !== 32'd0 && polls < 100);
    if (data !== 32'd0) begin
      $display("FOURSTATE FAULT: STATUS reads %h after the core reset", data);
      unknown++;
    end
  endtask

  initial begin
    logic [31:0] data;
    bit error;
    string names [4];
    names = '{"core_rst_n", "adc_rst_n", "link_rst_n", "hresetn"};

    // Hold every reset at its minimum length from time zero, every flop at x
    $display("fourstate: all four resets low for %0.0f ns, fault wrapper %0d", RESET_NS, FAULT);
    #(RESET_NS);
    hresetn = 1'b1;
    #(3.1);
    adc_rst_n = 1'b1;
    #(4.7);
    link_rst_n = 1'b1;
    #(2.3);
    core_rst_n = 1'b1;
    checking = 1'b1;
    sample_outputs();
    $display("fourstate: resets released at %0.3f ns, outputs unknown in reset until %0.3f ns", $realtime,
             unknown_until);
    if (unknown_until == 0.0) begin
      $display("FOURSTATE FAULT: no output was ever unknown, so the flops did not start at x");
      unknown++;
    end

    // Wait for the synchronizers, then read the ID and wait for the core side
    repeat (2) @(posedge hclk);
    ahb_read(12'h000, data, error);
    if (data !== ID_VALUE || error) begin
      $display("FOURSTATE FAULT: ID reads %h (error %0d)", data, error);
      unknown++;
    end
    wait_core_ready();
    ahb_read(12'h93C, data, error);
    $display("fourstate: core side ready, partition 0 status 0x%08h at %0.3f ns", data, $realtime);

    // Let the restart initialize the contexts, then code a short burst
    #(5000.0);
    drive_samples(48);
    #(6000.0);
    $display("fourstate: burst coded, %0d samples checked, %0d unknown", samples, unknown);

    // Each reset alone at its minimum length, with a burst after it
    for (int which = 0; which < 4; which++) begin
      pulse_reset(which);
      #(200.0);
      wait_core_ready();
      #(5000.0);
      drive_samples(16);
      #(3000.0);
      $display("fourstate: after %s alone, %0d samples checked, %0d unknown", names[which], samples, unknown);
    end

    $display("fourstate: %0d samples of every control output, %0d unknown, %0d uplink words", samples, unknown,
             uplink_words);
    if (uplink_words == 0) begin
      $display("FOURSTATE FAULT: the uplink sent nothing, so uplink_data was never checked");
      unknown++;
    end
    if (unknown == 0 && samples > 1000) $display("FOURSTATE PASS");
    else $display("FOURSTATE FAIL: %0d unknown outputs in %0d samples", unknown, samples);
    $finish;
  end

  // Watchdog
  initial begin
    #(200000.0);
    $display("FOURSTATE FAIL: watchdog at %0.3f ns", $realtime);
    $finish;
  end

endmodule
