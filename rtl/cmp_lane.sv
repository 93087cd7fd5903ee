// Coder lane

module cmp_lane #(
  parameter int LANES = 2,
  // The lane index arrives as the seq of the first sample, so the lane
  // itself does not use it.
  /* verilator lint_off UNUSEDPARAM */
  parameter int LANE_INDEX = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [4:0]  smp_code,
  input  logic [1:0]  smp_level,
  input  logic [1:0]  smp_a,
  input  logic [1:0]  smp_b,
  input  logic        smp_position,
  input  logic        smp_gap_flag,
  input  logic        smp_gap_low,
  input  logic [1:0]  smp_slot,
  input  logic [9:0]  smp_place,
  output logic [15:0] lane_data,
  output logic        lane_valid,
  input  logic        lane_ready,
  output logic        busy,
  output logic        bin_coded,
  output logic        bin_waiting
);

  logic        init_busy;
  logic [5:0]  queue_space;
  logic        event_full;
  logic        issue_valid;
  logic        issue_flush;
  logic        issue_close;
  logic        issue_bin;
  logic [8:0]  issue_context;
  logic [1:0]  issue_cost;
  logic        event_push;
  logic [29:0] event_entry;
  logic        coded_valid;
  logic        coded_carry;
  logic [3:0]  coded_count;
  logic [7:0]  coded_bits;
  logic        coded_close;
  logic        binarizer_busy;
  logic        coder_busy;
  logic        packer_busy;

  cmp_binarizer #(
    .LANES      (LANES),
    .LANE_INDEX (LANE_INDEX)
  ) u_binarizer (
    .clk           (clk),
    .rst_n         (rst_n),
    .restart       (restart),
    .smp_valid     (smp_valid),
    .smp_ready     (smp_ready),
    .smp_code      (smp_code),
    .smp_level     (smp_level),
    .smp_a         (smp_a),
    .smp_b         (smp_b),
    .smp_position  (smp_position),
    .smp_gap_flag  (smp_gap_flag),
    .smp_gap_low   (smp_gap_low),
    .smp_slot      (smp_slot),
    .smp_place     (smp_place),
    .init_busy     (init_busy),
    .queue_space   (queue_space),
    .event_full    (event_full),
    .issue_valid   (issue_valid),
    .issue_flush   (issue_flush),
    .issue_close   (issue_close),
    .issue_bin     (issue_bin),
    .issue_context (issue_context),
    .issue_cost    (issue_cost),
    .event_push    (event_push),
    .event_entry   (event_entry),
    .bin_coded     (bin_coded),
    .bin_waiting   (bin_waiting),
    .busy          (binarizer_busy)
  );

  cmp_coder_lane u_coder (
    .clk           (clk),
    .rst_n         (rst_n),
    .restart       (restart),
    .issue_valid   (issue_valid),
    .issue_flush   (issue_flush),
    .issue_close   (issue_close),
    .issue_bin     (issue_bin),
    .issue_context (issue_context),
    .init_busy     (init_busy),
    .coded_valid   (coded_valid),
    .coded_carry   (coded_carry),
    .coded_count   (coded_count),
    .coded_bits    (coded_bits),
    .coded_close   (coded_close),
    .active        (coder_busy)
  );

  cmp_lane_packer u_packer (
    .clk         (clk),
    .rst_n       (rst_n),
    .restart     (restart),
    .coded_valid (coded_valid),
    .coded_carry (coded_carry),
    .coded_count (coded_count),
    .coded_bits  (coded_bits),
    .coded_close (coded_close),
    .issue_cost  (issue_cost),
    .queue_space (queue_space),
    .event_push  (event_push),
    .event_entry (event_entry),
    .event_full  (event_full),
    .lane_data   (lane_data),
    .lane_valid  (lane_valid),
    .lane_ready  (lane_ready),
    .busy        (packer_busy)
  );

  assign busy = binarizer_busy || coder_busy || packer_busy;

endmodule
