// Lost-sample count snapshot

module cmp_lost_snapshot (
  input  logic        adc_clk,
  input  logic        adc_rst_n,
  input  logic [15:0] lost_count,
  input  logic        lost_flag,
  output logic        lost_clear,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        adc_released,
  input  logic        clear_request,
  output logic [15:0] lost_snapshot,
  output logic        status_lost
);

  logic        request;
  logic        request_clear;
  logic        request_adc;
  logic        acknowledge;
  logic        acknowledge_core;
  logic [15:0] held_count;

  cmp_sync u_request_sync (
    .clk      (adc_clk),
    .rst_n    (adc_rst_n),
    .data_in  (request),
    .data_out (request_adc)
  );

  cmp_sync u_acknowledge_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_core)
  );

  cmp_sync u_flag_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .data_in  (lost_flag),
    .data_out (status_lost)
  );

  // Capture the count on a new request and clear it if asked. request_clear
  // is stable while request is high, and a core reset leaves it alone, so it
  // is read here directly.
  logic capture;

  assign capture = request_adc && !acknowledge;
  assign lost_clear = capture && request_clear;

  always_ff @(posedge adc_clk) begin
    if (!adc_rst_n) begin
      acknowledge <= 1'b0;
    end else if (capture) begin
      acknowledge <= 1'b1;
    end else if (!request_adc) begin
      acknowledge <= 1'b0;
    end
  end

  // The held count has no reset. The core side samples it while the
  // acknowledge is high, and an adc reset in that window must not change it.
  always_ff @(posedge adc_clk) begin
    if (capture) begin
      held_count <= request_clear ? 16'd0 : lost_count;
    end
  end

  // Run the four-phase handshake without pause on the core side
  logic launch;
  logic complete;
  logic clear_pending;

  assign launch = !request && !acknowledge_core;
  assign complete = request && acknowledge_core;

  // Keep the clear bit through a core reset. The reset drops request while
  // the adc side may still read the bit, and the minimum reset length lets
  // the adc side see request fall before the next launch can change it.
  always_ff @(posedge core_clk) begin
    if (core_rst_n && !request && !acknowledge_core) begin
      request_clear <= clear_pending;
    end
  end

  // A clear zeroes the snapshot at once, and every answer to a request that
  // was launched before the clear is dropped. An adc reset zeroes it too,
  // for as long as the core side sees the adc side in reset. The partition
  // gate may close before the first answer after the reset arrives, and the
  // snapshot would then keep the count from before the reset.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      request <= 1'b0;
      clear_pending <= 1'b0;
      lost_snapshot <= '0;
    end else begin
      if (launch) begin
        request <= 1'b1;
      end else if (complete) begin
        request <= 1'b0;
      end

      if (clear_request) begin
        clear_pending <= 1'b1;
      end else if (launch) begin
        clear_pending <= 1'b0;
      end

      if (clear_request || !adc_released) begin
        lost_snapshot <= '0;
      end else if (complete && !clear_pending) begin
        lost_snapshot <= held_count;
      end
    end
  end

endmodule
