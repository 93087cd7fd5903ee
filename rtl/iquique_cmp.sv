// Iquique-CMP top

module iquique_cmp (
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

  localparam int LANES = 2;
  localparam int STREAMS = 4 * LANES;

  // Resets and restart
  logic       core_reset_n;
  logic       write_reset_n;
  logic       hclk_reset_core_n;
  logic [3:0] partition_core_reset_n;
  logic [3:0] partition_adc_reset_n;
  logic       read_reset_n;
  logic       hclk_reset_n;
  logic       core_reset_hclk_n;
  logic       partition_window;
  logic       framer_window;
  logic       restart_next;
  logic       restart_open;
  logic       lane_flush;
  logic       restart_write;
  logic [3:0] partition_enable;
  logic       framer_enable;
  logic       framer_pass;

  cmp_reset_control u_reset_control (
    .core_clk               (core_clk),
    .adc_clk                (adc_clk),
    .link_clk               (link_clk),
    .hclk                   (hclk),
    .test_mode              (test_mode),
    .core_rst_n             (core_rst_n),
    .adc_rst_n              (adc_rst_n),
    .link_rst_n             (link_rst_n),
    .hresetn                (hresetn),
    .partition_enable       (partition_enable),
    .restart_write          (restart_write),
    .core_reset_n           (core_reset_n),
    .write_reset_n          (write_reset_n),
    .hclk_reset_core_n      (hclk_reset_core_n),
    .partition_core_reset_n (partition_core_reset_n),
    .partition_adc_reset_n  (partition_adc_reset_n),
    .read_reset_n           (read_reset_n),
    .hclk_reset_n           (hclk_reset_n),
    .core_reset_hclk_n      (core_reset_hclk_n),
    .partition_window       (partition_window),
    .framer_window          (framer_window),
    .restart_next           (restart_next),
    .restart_open           (restart_open),
    .lane_flush             (lane_flush)
  );

  // Regional gates
  logic [3:0] gate_auto;
  logic [3:0] cfg_pending;
  logic [3:0] status_busy;
  logic [3:0] status_lost;
  logic [3:0] lost_reported;
  logic [3:0] clear_open;
  logic [3:0] status_pending;
  logic       lanes_busy;
  logic       framer_busy;
  logic       level_moving;
  logic [3:0] partition_clk;
  logic       framer_clk;

  cmp_clock_control u_clock_control (
    .core_clk         (core_clk),
    .core_reset_n     (core_reset_n),
    .scan_en          (scan_en),
    .partition_window (partition_window),
    .framer_window    (framer_window),
    .restart_open     (restart_open),
    .level_moving     (level_moving),
    .gate_auto        (gate_auto),
    .cfg_pending      (cfg_pending),
    .clear_open       (clear_open),
    .status_busy      (status_busy),
    .status_pending   (status_pending),
    .lanes_busy       (lanes_busy),
    .framer_busy      (framer_busy),
    .partition_enable (partition_enable),
    .framer_enable    (framer_enable),
    .framer_pass      (framer_pass),
    .partition_clk    (partition_clk),
    .framer_clk       (framer_clk)
  );

  // Partitions and their port stages
  logic [1:0]            rate_level;
  logic [1:0]            level_next;
  logic [1:0]            partition_rate_level [4];
  logic [3:0]            partition_restart;
  logic [3:0]            cfg_valid;
  logic                  cfg_write;
  logic [9:0]            cfg_addr;
  logic [15:0]           cfg_wdata;
  logic [3:0]            partition_cfg_valid;
  logic                  partition_cfg_write [4];
  logic [9:0]            partition_cfg_addr [4];
  logic [15:0]           partition_cfg_wdata [4];
  logic [15:0]           partition_cfg_rdata [4];
  logic [3:0]            partition_cfg_rvalid;
  logic [15:0]           cfg_rdata [4];
  logic [3:0]            cfg_rvalid;
  logic [3:0]            partition_busy;
  logic [3:0]            partition_lost;
  logic [STREAMS*16-1:0] partition_lane_data;
  logic [STREAMS-1:0]    partition_lane_valid;
  logic [STREAMS-1:0]    partition_lane_ready;
  logic [STREAMS*16-1:0] lane_data;
  logic [STREAMS-1:0]    lane_valid;
  logic [STREAMS-1:0]    lane_ready;

  // Port stages. Each holds the top's first register of every core_clk
  // path to and from its partition, and the flow places it above that
  // partition.
  for (genvar p = 0; p < 4; p++) begin : g_port
    cmp_partition_port #(
      .LANES (LANES)
    ) u_port (
      .core_clk          (core_clk),
      .core_reset_n      (core_reset_n),
      .partition_clk     (partition_clk[p]),
      .partition_reset_n (partition_core_reset_n[p]),
      .request_valid     (cfg_valid[p]),
      .request_write     (cfg_write),
      .request_addr      (cfg_addr),
      .request_wdata     (cfg_wdata),
      .cfg_valid         (partition_cfg_valid[p]),
      .cfg_write         (partition_cfg_write[p]),
      .cfg_addr          (partition_cfg_addr[p]),
      .cfg_wdata         (partition_cfg_wdata[p]),
      .cfg_rvalid        (partition_cfg_rvalid[p]),
      .cfg_rdata         (partition_cfg_rdata[p]),
      .answer_valid      (cfg_rvalid[p]),
      .answer_data       (cfg_rdata[p]),
      .level_next        (level_next),
      .level_copy        (partition_rate_level[p]),
      .restart_next      (restart_next),
      .restart_copy      (partition_restart[p]),
      .status_busy       (partition_busy[p]),
      .status_lost       (partition_lost[p]),
      .busy_seen         (status_busy[p]),
      .lost_seen         (status_lost[p]),
      .lane_data         (partition_lane_data[p*LANES*16 +: LANES*16]),
      .lane_valid        (partition_lane_valid[p*LANES +: LANES]),
      .lane_ready        (partition_lane_ready[p*LANES +: LANES]),
      .stage_data        (lane_data[p*LANES*16 +: LANES*16]),
      .stage_valid       (lane_valid[p*LANES +: LANES]),
      .stage_ready       (lane_ready[p*LANES +: LANES])
    );
  end

  cmp_partition u_partition0 (
    .core_clk       (partition_clk[0]),
    .adc_clk        (adc_clk),
    .core_rst_n     (partition_core_reset_n[0]),
    .adc_rst_n      (partition_adc_reset_n[0]),
    .restart        (partition_restart[0]),
    .adc_bus        (adc_bus0),
    .lane_data      (partition_lane_data[0*LANES*16 +: LANES*16]),
    .lane_valid     (partition_lane_valid[0*LANES +: LANES]),
    .lane_ready     (partition_lane_ready[0*LANES +: LANES]),
    .cfg_valid      (partition_cfg_valid[0]),
    .cfg_write      (partition_cfg_write[0]),
    .cfg_addr       (partition_cfg_addr[0]),
    .cfg_wdata      (partition_cfg_wdata[0]),
    .cfg_rdata      (partition_cfg_rdata[0]),
    .cfg_rvalid     (partition_cfg_rvalid[0]),
    .rate_level     (partition_rate_level[0]),
    .status_busy    (partition_busy[0]),
    .status_lost    (partition_lost[0]),
    .status_pending (status_pending[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  cmp_partition u_partition1 (
    .core_clk       (partition_clk[1]),
    .adc_clk        (adc_clk),
    .core_rst_n     (partition_core_reset_n[1]),
    .adc_rst_n      (partition_adc_reset_n[1]),
    .restart        (partition_restart[1]),
    .adc_bus        (adc_bus1),
    .lane_data      (partition_lane_data[1*LANES*16 +: LANES*16]),
    .lane_valid     (partition_lane_valid[1*LANES +: LANES]),
    .lane_ready     (partition_lane_ready[1*LANES +: LANES]),
    .cfg_valid      (partition_cfg_valid[1]),
    .cfg_write      (partition_cfg_write[1]),
    .cfg_addr       (partition_cfg_addr[1]),
    .cfg_wdata      (partition_cfg_wdata[1]),
    .cfg_rdata      (partition_cfg_rdata[1]),
    .cfg_rvalid     (partition_cfg_rvalid[1]),
    .rate_level     (partition_rate_level[1]),
    .status_busy    (partition_busy[1]),
    .status_lost    (partition_lost[1]),
    .status_pending (status_pending[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  cmp_partition u_partition2 (
    .core_clk       (partition_clk[2]),
    .adc_clk        (adc_clk),
    .core_rst_n     (partition_core_reset_n[2]),
    .adc_rst_n      (partition_adc_reset_n[2]),
    .restart        (partition_restart[2]),
    .adc_bus        (adc_bus2),
    .lane_data      (partition_lane_data[2*LANES*16 +: LANES*16]),
    .lane_valid     (partition_lane_valid[2*LANES +: LANES]),
    .lane_ready     (partition_lane_ready[2*LANES +: LANES]),
    .cfg_valid      (partition_cfg_valid[2]),
    .cfg_write      (partition_cfg_write[2]),
    .cfg_addr       (partition_cfg_addr[2]),
    .cfg_wdata      (partition_cfg_wdata[2]),
    .cfg_rdata      (partition_cfg_rdata[2]),
    .cfg_rvalid     (partition_cfg_rvalid[2]),
    .rate_level     (partition_rate_level[2]),
    .status_busy    (partition_busy[2]),
    .status_lost    (partition_lost[2]),
    .status_pending (status_pending[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  cmp_partition u_partition3 (
    .core_clk       (partition_clk[3]),
    .adc_clk        (adc_clk),
    .core_rst_n     (partition_core_reset_n[3]),
    .adc_rst_n      (partition_adc_reset_n[3]),
    .restart        (partition_restart[3]),
    .adc_bus        (adc_bus3),
    .lane_data      (partition_lane_data[3*LANES*16 +: LANES*16]),
    .lane_valid     (partition_lane_valid[3*LANES +: LANES]),
    .lane_ready     (partition_lane_ready[3*LANES +: LANES]),
    .cfg_valid      (partition_cfg_valid[3]),
    .cfg_write      (partition_cfg_write[3]),
    .cfg_addr       (partition_cfg_addr[3]),
    .cfg_wdata      (partition_cfg_wdata[3]),
    .cfg_rdata      (partition_cfg_rdata[3]),
    .cfg_rvalid     (partition_cfg_rvalid[3]),
    .rate_level     (partition_rate_level[3]),
    .status_busy    (partition_busy[3]),
    .status_lost    (partition_lost[3]),
    .status_pending (status_pending[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  // Chains 16 to 19 hold the top's own flops and are stitched by the flow
  logic unused_top_scan_in;

  assign unused_top_scan_in = ^scan_in[19:16];
  assign scan_out[19:16] = 4'd0;

  // Lane inputs. A port stage's valid and ready are masked with its
  // partition's enable register, so a word is taken only on an edge that
  // both sides see.
  logic [STREAMS*16-1:0] head_data;
  logic [STREAMS-1:0]    head_valid;
  logic [STREAMS-1:0]    head_pop;
  logic [STREAMS-1:0]    input_ready;

  for (genvar s = 0; s < STREAMS; s++) begin : g_lane
    logic stream_enable;

    assign stream_enable = partition_enable[s / LANES];
    assign lane_ready[s] = input_ready[s] && framer_enable && stream_enable;

    cmp_lane_input u_lane_input (
      .clk       (framer_clk),
      .rst_n     (write_reset_n),
      .flush     (lane_flush),
      .in_data   (lane_data[s*16 +: 16]),
      .in_valid  (lane_valid[s] && stream_enable),
      .in_ready  (input_ready[s]),
      .out_data  (head_data[s*16 +: 16]),
      .out_valid (head_valid[s]),
      .out_pop   (head_pop[s])
    );
  end

  assign lanes_busy = |head_valid;

  // Framer
  logic        write_valid;
  logic [31:0] write_data;
  logic        write_room;

  cmp_framer #(
    .STREAMS (STREAMS)
  ) u_framer (
    .clk         (framer_clk),
    .rst_n       (write_reset_n),
    .flush       (lane_flush),
    .lane_data   (head_data),
    .lane_valid  (head_valid),
    .lane_pop    (head_pop),
    .write_room  (write_room),
    .write_valid (write_valid),
    .write_data  (write_data),
    .busy        (framer_busy)
  );

  // Output buffer and uplink
  logic [10:0] write_pointer;
  logic [10:0] write_pointer_ahead;
  logic [10:0] read_pointer_synced;
  logic [31:0] words_written;
  logic        read_request;
  logic        read_ready;
  logic [31:0] read_data;

  cmp_output_buffer u_output_buffer (
    .core_clk            (core_clk),
    .write_clk           (framer_clk),
    .write_reset_n       (write_reset_n),
    .count_reset_n       (core_reset_n),
    .write_valid         (write_valid),
    .write_pass          (framer_pass),
    .write_data          (write_data),
    .write_room          (write_room),
    .write_pointer       (write_pointer),
    .write_pointer_ahead (write_pointer_ahead),
    .read_pointer_synced (read_pointer_synced),
    .words_written       (words_written),
    .link_clk            (link_clk),
    .read_reset_n        (read_reset_n),
    .read_request        (read_request),
    .read_ready          (read_ready),
    .read_data           (read_data)
  );

  cmp_uplink u_uplink (
    .clk          (link_clk),
    .rst_n        (read_reset_n),
    .read_ready   (read_ready),
    .read_request (read_request),
    .read_data    (read_data),
    .uplink_data  (uplink_data),
    .uplink_valid (uplink_valid)
  );

  // Rate monitor
  logic [29:0] rate_up;
  logic [29:0] rate_down;
  logic        rate_up_write;
  logic        rate_down_write;
  logic [29:0] rate_wdata;
  logic        level_force;
  logic [1:0]  level_value;
  logic [10:0] occupancy;
  logic        level_max;

  cmp_rate_monitor u_rate_monitor (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .sync_reset_n        (write_reset_n),
    .write_pointer       (write_pointer),
    .write_pointer_ahead (write_pointer_ahead),
    .read_pointer_gray   (read_pointer_synced),
    .rate_up_write       (rate_up_write),
    .rate_down_write     (rate_down_write),
    .rate_wdata          (rate_wdata),
    .rate_up             (rate_up),
    .rate_down           (rate_down),
    .level_force         (level_force),
    .level_value         (level_value),
    .occupancy           (occupancy),
    .level               (rate_level),
    .level_next          (level_next),
    .level_max           (level_max),
    .level_moving        (level_moving)
  );

  cmp_rate_check u_rate_check (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .pin_rst_n         (core_rst_n),
    .sync_reset_n      (write_reset_n),
    .write_pointer     (write_pointer),
    .read_pointer_gray (read_pointer_synced),
    .level             (rate_level),
    .partition_level   (partition_rate_level),
    .level_force       (level_force),
    .rate_up           (rate_up),
    .rate_down         (rate_down)
  );

  // Configuration return, one OR chain over the masked answers
  logic        cfg_answer_valid;
  logic [15:0] cfg_answer_data;

  always_comb begin
    cfg_answer_valid = 1'b0;
    cfg_answer_data = 16'd0;
    for (int p = 0; p < 4; p++) begin
      if (cfg_rvalid[p] && partition_enable[p]) begin
        cfg_answer_valid = 1'b1;
        cfg_answer_data = cfg_answer_data | cfg_rdata[p];
      end
    end
  end

  // Counter clears: the gate is held open and the lost flag is not reported
  // until the clear has crossed into adc_clk and back. The window takes
  // cfg_valid from the request stages, so it starts on the edge on which
  // the partition takes the clear. The bridge holds the other fields for
  // the whole access.
  cmp_clear_window u_clear_window (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .cfg_valid     (partition_cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_clear_bit (cfg_wdata[0]),
    .status_lost   (status_lost),
    .clear_open    (clear_open),
    .lost_reported (lost_reported)
  );

  // Register bridge
  logic        request;
  logic        request_write;
  logic [9:0]  request_address;
  logic [29:0] request_wdata;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        core_ready;

  cmp_bridge u_bridge (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .hclk_reset_n     (hclk_reset_core_n),
    .request          (request),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_wdata    (request_wdata),
    .acknowledge      (acknowledge),
    .response_data    (response_data),
    .core_ready       (core_ready),
    .gate_auto        (gate_auto),
    .level_force      (level_force),
    .level_value      (level_value),
    .rate_up_write    (rate_up_write),
    .rate_down_write  (rate_down_write),
    .rate_wdata       (rate_wdata),
    .rate_up          (rate_up),
    .rate_down        (rate_down),
    .restart_write    (restart_write),
    .level            (rate_level),
    .occupancy        (occupancy),
    .words_written    (words_written),
    .partition_enable (partition_enable),
    .cfg_pending      (cfg_pending),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rvalid       (cfg_answer_valid),
    .cfg_rdata        (cfg_answer_data)
  );

  // AHB-Lite slave. Bursts, protection and locking need no action here.
  logic unused_ahb_controls;

  assign unused_ahb_controls = ^{HBURST, HPROT, HMASTLOCK};

  cmp_ahb_slave u_ahb_slave (
    .hclk            (hclk),
    .rst_n           (hclk_reset_n),
    .core_reset_n    (core_reset_hclk_n),
    .HSEL            (HSEL),
    .HADDR           (HADDR),
    .HTRANS          (HTRANS),
    .HWRITE          (HWRITE),
    .HSIZE           (HSIZE),
    .HWDATA          (HWDATA),
    .HREADY          (HREADY),
    .HREADYOUT       (HREADYOUT),
    .HRESP           (HRESP),
    .HRDATA          (HRDATA),
    .irq             (irq),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .core_ready      (core_ready),
    .status_lost     (lost_reported),
    .level_max       (level_max)
  );

endmodule
