// Lost-count clear probe

module cmp_lost_clear_probe (
  input logic adc_clk,
  input logic core_clk,
  input logic core_rst_n,
  input logic request_adc,
  input logic acknowledge,
  input logic request_clear
);

  int partition = -1;
  realtime request_fell;

  initial begin
    request_fell = -1.0e9;
    partition = cmp_port_pkg::partition_of($sformatf("%m"));
    if (partition < 0) $display("lost clear: no partition number in %m, its clear bit is not watched");
    else cmp_lost_clear_pkg::probe_seen[partition] = 1'b1;
  end

  always @(negedge request_adc) request_fell = $realtime;

  // The adc side reads the clear bit directly while its request is high,
  // so the bit must hold from the rise of that request to its fall
  always @(request_clear) begin
    if (partition >= 0 && request_adc === 1'b1) begin
      cmp_lost_clear_pkg::changes_inside[partition]++;
      cmp_tb_pkg::fail($sformatf("lost clear: partition %0d request_clear changed to %b while the adc side's request is high (core_rst_n %b)",
                                 partition, request_clear, core_rst_n));
    end else if (partition >= 0 && $realtime - request_fell < cmp_lost_clear_pkg::hold_ns) begin
      cmp_lost_clear_pkg::changes_inside[partition]++;
      cmp_tb_pkg::fail($sformatf("lost clear: partition %0d request_clear changed to %b %0.1f ns after the adc side's request fell, inside the %0.1f ns held after it",
                                 partition, request_clear, $realtime - request_fell, cmp_lost_clear_pkg::hold_ns));
    end
  end

  // Count the clears that the adc side takes, and the core reset edges that
  // meet its request with the clear bit set
  always @(posedge adc_clk)
    if (partition >= 0 && request_adc === 1'b1 && acknowledge === 1'b0 && request_clear === 1'b1)
      cmp_lost_clear_pkg::clears_taken[partition]++;

  always @(posedge core_clk)
    if (partition >= 0 && core_rst_n === 1'b0 && request_adc === 1'b1 && request_clear === 1'b1)
      cmp_lost_clear_pkg::resets_met[partition]++;

endmodule
