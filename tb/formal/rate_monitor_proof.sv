// Formal check of the rate monitor against the specification's level rule
//
// The environment drives the write pointer as the output buffer does (one
// step on a write that the framer gate passes, zero under the write-side
// reset) and the synchronized read pointer as its second synchronizer
// stage can move: it keeps its value or takes the next Gray code, and is
// zero after its reset. With ANY_READ_STEP set, the read pointer may take
// any value instead, which the rate monitor does not allow for, and the
// proof must fail.
module rate_monitor_proof #(
  parameter bit ANY_READ_STEP = 1'b0
) (
  input logic        clk,
  input logic        rst_n,
  input logic        sync_reset_n,
  input logic        write_valid,
  input logic        write_pass,
  input logic        read_moves,
  input logic [10:0] read_any,
  input logic        rate_up_write,
  input logic        rate_down_write,
  input logic [29:0] rate_wdata,
  input logic        level_force,
  input logic [1:0]  level_value
);

  logic [10:0] write_pointer;
  logic [10:0] write_pointer_ahead;
  logic [10:0] read_gray;
  logic [10:0] read_binary;
  logic [10:0] read_binary_next;
  logic [10:0] read_gray_next;

  // Output-buffer write pointer
  always_comb begin
    write_pointer_ahead = write_pointer;
    if (write_pass) begin
      if (!sync_reset_n) begin
        write_pointer_ahead = 11'd0;
      end else if (write_valid) begin
        write_pointer_ahead = write_pointer + 11'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    write_pointer <= write_pointer_ahead;
  end

  // Second synchronizer stage of the read pointer
  always_comb begin
    for (int i = 0; i < 11; i++) begin
      read_binary[i] = ^(read_gray >> i);
    end
  end

  assign read_binary_next = read_binary + 11'd1;

  always_comb begin
    read_gray_next = read_gray;
    if (!sync_reset_n) begin
      read_gray_next = 11'd0;
    end else if (ANY_READ_STEP) begin
      read_gray_next = read_any;
    end else if (read_moves) begin
      read_gray_next = read_binary_next ^ (read_binary_next >> 1);
    end
  end

  always_ff @(posedge clk) begin
    read_gray <= read_gray_next;
  end

  // The design
  logic [10:0] occupancy;
  logic [1:0]  level;
  logic [1:0]  level_next;
  logic        level_max;
  logic        level_moving;
  logic [29:0] rate_up;
  logic [29:0] rate_down;

  cmp_rate_monitor u_dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .sync_reset_n        (sync_reset_n),
    .write_pointer       (write_pointer),
    .write_pointer_ahead (write_pointer_ahead),
    .read_pointer_gray   (read_gray),
    .rate_up_write       (rate_up_write),
    .rate_down_write     (rate_down_write),
    .rate_wdata          (rate_wdata),
    .rate_up             (rate_up),
    .rate_down           (rate_down),
    .level_force         (level_force),
    .level_value         (level_value),
    .occupancy           (occupancy),
    .level               (level),
    .level_next          (level_next),
    .level_max           (level_max),
    .level_moving        (level_moving)
  );

  // The specification's rule, straight from the pointers and the
  // registers' present values
  logic [29:0] spec_up;
  logic [29:0] spec_down;
  logic [1:0]  spec_level;
  logic [1:0]  spec_level_next;
  logic [10:0] spec_occupancy;
  logic [1:0]  spec_rise;
  logic [1:0]  spec_fall;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spec_up <= {10'd768, 10'd512, 10'd256};
      spec_down <= {10'd704, 10'd448, 10'd192};
    end else begin
      if (rate_up_write) begin
        spec_up <= rate_wdata;
      end
      if (rate_down_write) begin
        spec_down <= rate_wdata;
      end
    end
  end

  assign spec_occupancy = write_pointer - read_binary;

  always_comb begin
    spec_rise = 2'd0;
    spec_fall = 2'd0;
    for (int k = 1; k <= 3; k++) begin
      if (spec_occupancy >= {1'b0, spec_up[10*k-1 -: 10]}) begin
        spec_rise = 2'(k);
      end
      if (spec_occupancy >= {1'b0, spec_down[10*k-1 -: 10]}) begin
        spec_fall = 2'(k);
      end
    end
  end

  always_comb begin
    if (level_force) begin
      spec_level_next = level_value;
    end else if (spec_rise > spec_level) begin
      spec_level_next = spec_rise;
    end else if (spec_fall < spec_level) begin
      spec_level_next = spec_fall;
    end else begin
      spec_level_next = spec_level;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spec_level <= 2'd0;
    end else begin
      spec_level <= spec_level_next;
    end
  end

  // Start in reset, with every other register at any value, and compare
  // from the first edge on, when the design's registered compares have
  // been loaded once
  logic started;

  initial begin
    started = 1'b0;
  end

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  always_comb begin
    if (started) begin
      assert (rate_up == spec_up);
      assert (rate_down == spec_down);
      assert (level == spec_level);
      assert (level_next == spec_level_next);
    end
  end

endmodule
