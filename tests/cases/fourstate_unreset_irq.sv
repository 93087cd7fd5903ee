// Top with an unreset irq register, for the four-state check

// The real top stands inside. Its irq passes through one more hclk
// register that has no reset and loads only while irq is high, so the port
// stays unknown after reset until the first interrupt. The four-state check
// must fail on this wrapper and name irq.
module fourstate_unreset_irq (
  input  logic        core_clk,
  input  logic        adc_clk,
  input  logic        link_clk,
  input  logic        hclk,
  input  logic        core_rst_n,
  input  logic        adc_rst_n,
  input  logic        link_rst_n,
  input  logic        hresetn,
  input  logic [22:0] adc_bus0,
  input  logic [22:0] adc_bus1,
  input  logic [22:0] adc_bus2,
  input  logic [22:0] adc_bus3,
  output logic [15:0] uplink_data,
  output logic        uplink_valid,
  input  logic        HSEL,
  input  logic [11:0] HADDR,
  input  logic [1:0]  HTRANS,
  input  logic        HWRITE,
  input  logic [2:0]  HSIZE,
  input  logic [2:0]  HBURST,
  input  logic [3:0]  HPROT,
  input  logic        HMASTLOCK,
  input  logic [31:0] HWDATA,
  input  logic        HREADY,
  output logic        HREADYOUT,
  output logic        HRESP,
  output logic [31:0] HRDATA,
  output logic        irq,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  logic irq_inner;

  iquique_cmp u_top (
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
    .irq          (irq_inner),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  always_ff @(posedge hclk) begin
    if (irq_inner) begin
      irq <= 1'b1;
    end
  end

endmodule
