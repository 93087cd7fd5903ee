// Scan flush model of the clock gate

// Liberty describes sg13g2_slgcp_1 by a state table, which read_liberty
// leaves out: the enable latch is open while CLK is low
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
