// Rate-level latency check (assertions only)

module cmp_rate_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pin_rst_n,
  input  logic        sync_reset_n,
  input  logic [10:0] write_pointer,
  input  logic [10:0] read_pointer_gray,
  input  logic [1:0]  level,
  input  logic [1:0]  partition_level [4],
  input  logic        level_force,
  input  logic [29:0] rate_up,
  input  logic [29:0] rate_down
);

  // The check takes the occupancy from the write pointer and the read
  // pointer at the output of its two-flop synchronizer, both in core_clk,
  // and requires the level register and every partition's rate_level port
  // to show a threshold crossing on the next core edge. A read crossing
  // reaches the synchronizer output by the 3rd core edge after the link
  // edge, so the ports carry the new level by the 4th. The partition's
  // input register takes it on the 5th edge and the requantizer level
  // register on the 6th. Those two registers are inside the partition and
  // are left to it, and so is the synchronizer depth, which core-domain
  // signals cannot show.

  logic [10:0] read_pointer;
  logic [10:0] occupancy;
  logic        thresholds_sane;
  logic        armed;
  logic [2:0]  rise_seen;
  logic [2:0]  fall_seen;

  // Decode the synchronized read pointer
  always_comb begin
    for (int i = 0; i < 11; i++) begin
      read_pointer[i] = ^(read_pointer_gray >> i);
    end
  end

  assign occupancy = write_pointer - read_pointer;

  // The level rule gives the bound only for ordered thresholds
  always_comb begin
    thresholds_sane = rate_down[9:0] <= rate_down[19:10] && rate_down[19:10] <= rate_down[29:20];
    for (int k = 0; k < 3; k++) begin
      if (rate_down[10*k +: 10] > rate_up[10*k +: 10]) begin
        thresholds_sane = 1'b0;
      end
    end
  end

  // Note the thresholds passed at this edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      rise_seen <= 3'd0;
      fall_seen <= 3'd0;
    end else begin
      armed <= !level_force && thresholds_sane;
      for (int k = 0; k < 3; k++) begin
        rise_seen[k] <= occupancy >= {1'b0, rate_up[10*k +: 10]};
        fall_seen[k] <= occupancy < {1'b0, rate_down[10*k +: 10]};
      end
    end
  end

  // Check the level register and the ports one edge later. The reset pin
  // holds the check off as well, because a gate-level run can start with
  // every flop at 1, which looks like an armed check out of reset until the
  // synchronized reset has fallen.
  always_ff @(posedge clk) begin
    if (pin_rst_n && rst_n && armed) begin
      for (int k = 0; k < 3; k++) begin
        assert (!rise_seen[k] || level >= 2'(k + 1))
          else $error("level register below %0d one edge after a rising crossing", k + 1);
        assert (!fall_seen[k] || level < 2'(k + 1))
          else $error("level register not below %0d one edge after a falling crossing", k + 1);
        for (int p = 0; p < 4; p++) begin
          assert (!rise_seen[k] || partition_level[p] >= 2'(k + 1))
            else $error("partition %0d rate_level below %0d one edge after a rising crossing", p, k + 1);
          assert (!fall_seen[k] || partition_level[p] < 2'(k + 1))
            else $error("partition %0d rate_level not below %0d one edge after a falling crossing", p, k + 1);
        end
      end
    end
  end

  // The rate monitor compares both values that the synchronized read
  // pointer can take at the next edge: its present value and the next Gray
  // code, or zero when its reset is low. Check that it never takes another,
  // which would need two link_clk edges inside one core_clk cycle.
  logic [10:0] gray_before;
  logic [10:0] gray_after_step;
  logic        sync_reset_before_n;
  logic        pointer_seen;

  always_ff @(posedge clk) begin
    gray_before <= read_pointer_gray;
    gray_after_step <= (read_pointer + 11'd1) ^ ((read_pointer + 11'd1) >> 1);
    sync_reset_before_n <= sync_reset_n;
    pointer_seen <= pin_rst_n;
  end

  always_ff @(posedge clk) begin
    if (pin_rst_n && pointer_seen) begin
      if (!sync_reset_before_n) begin
        assert (read_pointer_gray == 11'd0)
          else $error("synchronized read pointer %h not cleared by its reset", read_pointer_gray);
      end else begin
        assert (read_pointer_gray == gray_before || read_pointer_gray == gray_after_step)
          else $error("synchronized read pointer moved from %h to %h in one core edge", gray_before, read_pointer_gray);
      end
    end
  end

endmodule
