// Lost-count clear check

// Names in the bind statement below refer to signals inside the RTL. With
// no implicit nets, a name that the RTL no longer has stops the build,
// instead of binding an undriven net that the check would read as a value.
`default_nettype none

module cmp_lost_clear_check;
  import cmp_lost_clear_pkg::*;

  // Place a probe on the clear bit and the request of every lost-count snapshot
  bind cmp_lost_snapshot cmp_lost_clear_probe u_clear_probe (
    .adc_clk       (adc_clk),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .request_adc   (request_adc),
    .acknowledge   (acknowledge),
    .request_clear (request_clear)
  );

  bit active;

  initial begin
    real hold;
    if ($value$plusargs("lost_clear_hold_ns=%f", hold)) hold_ns = hold;
  end

  // Say whether every snapshot is visible in this build
  initial begin
    string missing;
    #1;
    missing = "";
    active = 1'b1;
    for (int p = 0; p < PARTITIONS; p++) if (!probe_seen[p]) missing = {missing, $sformatf(" partition %0d", p)};
    if (missing != "") begin
      active = 1'b0;
      $display("lost clear: not visible here:%s, so request_clear is not checked", missing);
    end else begin
      $display("lost clear: request_clear of partitions 0 to %0d is held while the adc side's request is high%s",
               PARTITIONS - 1, hold_ns > 0.0 ? $sformatf(" and for %0.1f ns after it falls", hold_ns) : "");
    end
  end

  function automatic longint total(longint counts [PARTITIONS]);
    longint sum;
    sum = 0;
    for (int p = 0; p < PARTITIONS; p++) sum += counts[p];
    return sum;
  endfunction

  function automatic void report();
    if (!active) return;
    $display("lost clear: %0d clears taken by the adc side, %0d core reset edges met its request with the clear bit set, %0d changes of request_clear inside the window",
             total(clears_taken), total(resets_met), total(changes_inside));
  endfunction

  final report();

endmodule

`default_nettype wire
