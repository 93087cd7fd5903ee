// Output-buffer rate monitor

module cmp_rate_monitor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sync_reset_n,
  input  logic [10:0] write_pointer,
  input  logic [10:0] write_pointer_ahead,
  input  logic [10:0] read_pointer_gray,
  input  logic        rate_up_write,
  input  logic        rate_down_write,
  input  logic [29:0] rate_wdata,
  output logic [29:0] rate_up,
  output logic [29:0] rate_down,
  input  logic        level_force,
  input  logic [1:0]  level_value,
  output logic [10:0] occupancy,
  output logic [1:0]  level,
  output logic [1:0]  level_next,
  output logic        level_max,
  output logic        level_moving
);

  logic [29:0] rate_up_ahead;
  logic [29:0] rate_down_ahead;
  logic [10:0] read_pointer;
  logic [10:0] read_base;
  logic [10:0] read_step;
  logic [10:0] step_gray;
  logic [10:0] write_base;
  logic [10:0] occupancy_base;
  logic [10:0] occupancy_step;
  logic [2:0]  rise_base;
  logic [2:0]  fall_base;
  logic [2:0]  rise_step;
  logic [2:0]  fall_step;
  logic [2:0]  rise_reached;
  logic [2:0]  fall_reached;
  logic        read_stepped;
  logic [1:0]  up;
  logic [1:0]  down;

  // RATE_UP and RATE_DOWN, written through the register bridge. The
  // compares below take the value that each holds after the next edge.
  always_comb begin
    rate_up_ahead = rate_up;
    if (!rst_n) begin
      rate_up_ahead = {10'd768, 10'd512, 10'd256};
    end else if (rate_up_write) begin
      rate_up_ahead = rate_wdata;
    end
  end

  always_comb begin
    rate_down_ahead = rate_down;
    if (!rst_n) begin
      rate_down_ahead = {10'd704, 10'd448, 10'd192};
    end else if (rate_down_write) begin
      rate_down_ahead = rate_wdata;
    end
  end

  always_ff @(posedge clk) begin
    rate_up <= rate_up_ahead;
    rate_down <= rate_down_ahead;
  end

  // Decode the synchronized read pointer
  always_comb begin
    for (int i = 0; i < 11; i++) begin
      read_pointer[i] = ^(read_pointer_gray >> i);
    end
  end

  // Occupancy now, for the register file's RATE_STATUS
  assign occupancy = write_pointer - read_pointer;

  // The level register must follow a crossing on the next edge, and the
  // level copies in the partitions' port stages load the same next value
  // across the strip. So the threshold compares are registered one edge
  // ahead, from the values that the pointers and thresholds take at the
  // next edge. Those are known except for the read pointer: the second
  // synchronizer stage either keeps its value or takes the next Gray code,
  // since link_clk is slower than core_clk and its pointer steps once per
  // link edge, and a reset of the synchronizer clears it. Both outcomes
  // are compared, and the next edge picks the one that came.
  assign read_base = sync_reset_n ? read_pointer : 11'd0;
  assign read_step = sync_reset_n ? read_pointer + 11'd1 : 11'd0;
  assign write_base = write_pointer_ahead;
  assign occupancy_base = write_base - read_base;
  assign occupancy_step = write_base - read_step;

  always_ff @(posedge clk) begin
    step_gray <= read_step ^ (read_step >> 1);
    for (int k = 0; k < 3; k++) begin
      rise_base[k] <= occupancy_base >= {1'b0, rate_up_ahead[10*k +: 10]};
      fall_base[k] <= occupancy_base >= {1'b0, rate_down_ahead[10*k +: 10]};
      rise_step[k] <= occupancy_step >= {1'b0, rate_up_ahead[10*k +: 10]};
      fall_step[k] <= occupancy_step >= {1'b0, rate_down_ahead[10*k +: 10]};
    end
  end

  assign read_stepped = read_pointer_gray == step_gray;
  assign rise_reached = read_stepped ? rise_step : rise_base;
  assign fall_reached = read_stepped ? fall_step : fall_base;

  // Highest rising and falling thresholds reached
  always_comb begin
    up = 2'd0;
    down = 2'd0;
    for (int k = 1; k <= 3; k++) begin
      if (rise_reached[k-1]) begin
        up = 2'(k);
      end
      if (fall_reached[k-1]) begin
        down = 2'(k);
      end
    end
  end

  // Apply the hysteresis rule
  always_comb begin
    if (level_force) begin
      level_next = level_value;
    end else if (up > level) begin
      level_next = up;
    end else if (down < level) begin
      level_next = down;
    end else begin
      level_next = level;
    end
  end

  // Keep the level register apart from its copies in the port stages,
  // which load the same value, or synthesis would merge it into one of them
  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      level <= 2'd0;
      level_max <= 1'b0;
    end else begin
      level <= level_next;
      level_max <= level_next == 2'd3;
    end
  end

  // Open the partition gates for the two edges on which a new level enters
  // the partition input register and then the requantizer's level register.
  // A closed gate would hold the old level in a quantizer for as long as
  // its partition sleeps.
  logic level_moved;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level_moved <= 1'b0;
    end else begin
      level_moved <= level_next != level;
    end
  end

  assign level_moving = level_next != level || level_moved;

endmodule
