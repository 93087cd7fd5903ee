// Regional clock gates

module cmp_clock_control (
  input  logic       core_clk,
  input  logic       core_reset_n,
  input  logic       scan_en,
  input  logic       partition_window,
  input  logic       framer_window,
  input  logic       restart_open,
  input  logic       level_moving,
  input  logic [3:0] gate_auto,
  input  logic [3:0] cfg_pending,
  input  logic [3:0] clear_open,
  input  logic [3:0] status_busy,
  input  logic [3:0] status_pending,
  input  logic       lanes_busy,
  input  logic       framer_busy,
  output logic [3:0] partition_enable,
  output logic       framer_enable,
  output logic       framer_pass,
  output logic [3:0] partition_clk,
  output logic       framer_clk
);

  logic [3:0] pending_seen;
  logic [3:0] partition_open;
  logic       framer_open;

  // Bring the burst-buffer pending flags into core_clk
  for (genvar p = 0; p < 4; p++) begin : g_pending
    cmp_sync u_pending_sync (
      .clk      (core_clk),
      .rst_n    (core_reset_n),
      .data_in  (status_pending[p]),
      .data_out (pending_seen[p])
    );
  end

  // Open conditions
  assign partition_open = {4{partition_window || restart_open || level_moving}} | cfg_pending | clear_open | status_busy
                        | pending_seen | ~gate_auto;
  assign framer_open = framer_window || lanes_busy || framer_busy || (|partition_enable);

  // Enable registers. Nothing may follow them: each one drives its gate and
  // the masks of its partition directly, so the flow can place it next to the
  // gate and the masks agree with the gated edges.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      partition_enable <= 4'hF;
      framer_enable <= 1'b1;
    end else begin
      partition_enable <= partition_open;
      framer_enable <= framer_open;
    end
  end

  // A copy of the framer's enable register for the rate monitor, which
  // needs to know whether the write pointer's clock passes the next edge.
  // The copy keeps the enable register's one load rule, and the keep stops
  // synthesis from merging the two.
  (* keep *) always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      framer_pass <= 1'b1;
    end else begin
      framer_pass <= framer_open;
    end
  end

  // Gates at the core_clk root
  for (genvar p = 0; p < 4; p++) begin : g_partition_gate
    cmp_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (partition_enable[p]),
      .scan_en   (scan_en),
      .gated_clk (partition_clk[p])
    );
  end

  cmp_clock_gate u_framer_gate (
    .clk       (core_clk),
    .enable    (framer_enable),
    .scan_en   (scan_en),
    .gated_clk (framer_clk)
  );

endmodule
