// Compression partition

module cmp_partition #(
  parameter int LANES = 2
) (
  input  logic                  core_clk,
  input  logic                  adc_clk,
  input  logic                  core_rst_n,
  input  logic                  adc_rst_n,
  input  logic                  restart,

  input  logic [22:0]           adc_bus,

  output logic [LANES*16-1:0]   lane_data,
  output logic [LANES-1:0]      lane_valid,
  input  logic [LANES-1:0]      lane_ready,

  input  logic                  cfg_valid,
  input  logic                  cfg_write,
  input  logic [9:0]            cfg_addr,
  input  logic [15:0]           cfg_wdata,
  output logic [15:0]           cfg_rdata,
  output logic                  cfg_rvalid,

  input  logic [1:0]            rate_level,

  output logic                  status_busy,
  output logic                  status_lost,
  output logic                  status_pending,

  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out
);

  // Register the resets at the ports
  logic core_reset_n;
  logic adc_reset_n;

  always_ff @(posedge core_clk) begin
    core_reset_n <= core_rst_n;
  end

  always_ff @(posedge adc_clk) begin
    adc_reset_n <= adc_rst_n;
  end

  // Register the core inputs at the port
  logic       restart_seen;
  logic [1:0] rate_level_seen;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      restart_seen <= 1'b0;
      rate_level_seen <= 2'd0;
    end else begin
      restart_seen <= restart;
      rate_level_seen <= rate_level;
    end
  end

  // Capture the ADC words
  logic        capture_valid;
  logic [31:0] capture_data;
  logic        buffer_ready;
  logic        lost_clear;
  logic [15:0] lost_count;
  logic        lost_flag;

  cmp_adc_capture u_capture (
    .clk         (adc_clk),
    .rst_n       (adc_reset_n),
    .adc_bus     (adc_bus),
    .write_valid (capture_valid),
    .write_data  (capture_data),
    .write_ready (buffer_ready),
    .lost_clear  (lost_clear),
    .lost_count  (lost_count),
    .lost_flag   (lost_flag)
  );

  // Buffer the words across to core_clk
  logic        read_allow;
  logic        read_issued;
  logic        read_valid;
  logic [31:0] read_data;
  logic        buffer_not_empty;
  logic [9:0]  occupancy;
  logic        adc_released;

  cmp_burst_buffer u_buffer (
    .adc_clk      (adc_clk),
    .adc_rst_n    (adc_reset_n),
    .write_valid  (capture_valid),
    .write_data   (capture_data),
    .write_ready  (buffer_ready),
    .pending      (status_pending),
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .read_allow   (read_allow),
    .read_issued  (read_issued),
    .read_valid   (read_valid),
    .read_data    (read_data),
    .not_empty    (buffer_not_empty),
    .occupancy    (occupancy),
    .adc_released (adc_released)
  );

  logic [1:0] fill_level;

  cmp_fill_level u_fill_level (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .occupancy (occupancy),
    .level     (fill_level)
  );

  // Requantize both samples of a word
  logic       table_write;
  logic [5:0] table_address;
  logic [9:0] table_write_data;
  logic [9:0] table_read_data;
  logic [1:0] level;
  logic       sample_valid;
  logic [4:0] code_even;
  logic [4:0] code_odd;
  logic [1:0] sample_level;
  logic [1:0] sample_slot;
  logic [9:0] sample_timestamp;

  cmp_requantizer u_requantizer (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .rate_level       (rate_level_seen),
    .fill_level       (fill_level),
    .level            (level),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .table_read_data  (table_read_data),
    .word_issued      (read_issued),
    .word_valid       (read_valid),
    .word             (read_data),
    .sample_valid     (sample_valid),
    .code_even        (code_even),
    .code_odd         (code_odd),
    .sample_level     (sample_level),
    .sample_slot      (sample_slot),
    .sample_timestamp (sample_timestamp)
  );

  // Number the samples and hand them to the lanes
  logic                  dispatch_busy;
  logic [LANES-1:0]      smp_valid;
  logic [LANES-1:0]      smp_ready;
  logic [LANES-1:0][4:0]  smp_code;
  logic [LANES-1:0][1:0]  smp_level;
  logic [LANES-1:0][1:0]  smp_a;
  logic [LANES-1:0][1:0]  smp_b;
  logic [LANES-1:0]       smp_position;
  logic [LANES-1:0]       smp_gap_flag;
  logic [LANES-1:0]       smp_gap_low;
  logic [LANES-1:0][1:0]  smp_slot;
  logic [LANES-1:0][9:0]  smp_place;

  cmp_sample_dispatch #(
    .LANES (LANES)
  ) u_dispatch (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .restart         (restart_seen),
    .words_in_flight (3'(read_issued) + 3'(read_valid) + 3'(sample_valid)),
    .read_allow      (read_allow),
    .busy            (dispatch_busy),
    .in_valid        (sample_valid),
    .in_code_even    (code_even),
    .in_code_odd     (code_odd),
    .in_level        (sample_level),
    .in_slot         (sample_slot),
    .in_timestamp    (sample_timestamp),
    .smp_valid       (smp_valid),
    .smp_ready       (smp_ready),
    .smp_code        (smp_code),
    .smp_level       (smp_level),
    .smp_a           (smp_a),
    .smp_b           (smp_b),
    .smp_position    (smp_position),
    .smp_gap_flag    (smp_gap_flag),
    .smp_gap_low     (smp_gap_low),
    .smp_slot        (smp_slot),
    .smp_place       (smp_place)
  );

  // Code the samples
  logic [LANES-1:0] packer_valid;
  logic [LANES-1:0] lane_busy;
  logic [LANES-1:0] bin_coded;
  logic [LANES-1:0] bin_waiting;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    cmp_lane #(
      .LANES      (LANES),
      .LANE_INDEX (lane)
    ) u_lane (
      .clk           (core_clk),
      .rst_n         (core_reset_n),
      .restart       (restart_seen),
      .smp_valid     (smp_valid[lane]),
      .smp_ready     (smp_ready[lane]),
      .smp_code      (smp_code[lane]),
      .smp_level     (smp_level[lane]),
      .smp_a         (smp_a[lane]),
      .smp_b         (smp_b[lane]),
      .smp_position  (smp_position[lane]),
      .smp_gap_flag  (smp_gap_flag[lane]),
      .smp_gap_low   (smp_gap_low[lane]),
      .smp_slot      (smp_slot[lane]),
      .smp_place     (smp_place[lane]),
      .lane_data     (lane_data[lane * 16 +: 16]),
      .lane_valid    (packer_valid[lane]),
      .lane_ready    (lane_ready[lane]),
      .busy          (lane_busy[lane]),
      .bin_coded     (bin_coded[lane]),
      .bin_waiting   (bin_waiting[lane])
    );
  end

  // Hold the lane streams in the restart cycle and in a core reset. The
  // lanes see both a cycle late, so the raw port inputs mask the words
  // that the packers still offer then.
  logic lanes_open;

  assign lanes_open = core_rst_n && core_reset_n && !restart && !restart_seen;
  assign lane_valid = packer_valid & {LANES{lanes_open}};

  // Carry the lost count into the core domain
  logic        lost_clear_request;
  logic [15:0] lost_snapshot;

  cmp_lost_snapshot u_lost (
    .adc_clk       (adc_clk),
    .adc_rst_n     (adc_reset_n),
    .lost_count    (lost_count),
    .lost_flag     (lost_flag),
    .lost_clear    (lost_clear),
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .adc_released  (adc_released),
    .clear_request (lost_clear_request),
    .lost_snapshot (lost_snapshot),
    .status_lost   (status_lost)
  );

  // Answer the configuration bus
  cmp_partition_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .cfg_valid          (cfg_valid),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_rdata          (cfg_rdata),
    .cfg_rvalid         (cfg_rvalid),
    .table_write        (table_write),
    .table_address      (table_address),
    .table_write_data   (table_write_data),
    .table_read_data    (table_read_data),
    .lost_snapshot      (lost_snapshot),
    .lost_clear_request (lost_clear_request),
    .word_read          (read_valid),
    .bin_coded          (bin_coded),
    .bin_waiting        (bin_waiting),
    .busy               (status_busy),
    .fill_level         (fill_level),
    .level              (level)
  );

  // Report work in flight
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      status_busy <= 1'b0;
    end else begin
      status_busy <= |lane_busy
                  || buffer_not_empty
                  || read_issued
                  || read_valid
                  || sample_valid
                  || dispatch_busy
                  || restart_seen;
    end
  end

  // The flow stitches the scan chains, so the RTL leaves them open
  logic unused_scan;

  assign unused_scan = ^{scan_en, test_mode, scan_in};
  assign scan_out = 4'd0;

endmodule
