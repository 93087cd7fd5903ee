// Rate-level bound check

// Names in the bind statements below refer to signals inside the RTL. With
// no implicit nets, a name that the RTL no longer has stops the build,
// instead of binding an undriven net that the check would read as a value.
`default_nettype none

module cmp_rate_bound_check
  import cmp_rate_pkg::*;
(
  input logic core_clk,
  input logic core_rst_n
);

  // Place a probe in the rate monitor, the output buffer's read side and
  // each partition's requantizer and fill level. A netlist keeps none of
  // these modules, so it gets no probe, and the check says what it cannot
  // see instead of passing on it.
  bind cmp_rate_monitor cmp_rate_monitor_probe u_rate_probe (
    .rst_n             (rst_n),
    .write_pointer     (write_pointer),
    .read_pointer_gray (read_pointer_gray),
    .rate_up           (rate_up),
    .rate_down         (rate_down),
    .level_force       (level_force)
  );

  bind cmp_output_buffer cmp_read_pointer_probe u_rate_probe (
    .link_clk      (link_clk),
    .write_reset_n (write_reset_n),
    .read_reset_n  (read_reset_n),
    .read_gray     (read_gray)
  );

  bind cmp_requantizer cmp_quantizer_probe u_rate_probe (
    .clk        (clk),
    .level      (level),
    .fill_level (fill_level)
  );

  bind cmp_fill_level cmp_fill_probe u_rate_probe (
    .rst_n     (rst_n),
    .occupancy (occupancy)
  );

  localparam int WRITE = 0;
  localparam int READ = 1;
  localparam int FILL = 2;
  localparam int RING = 16;

  // Fill thresholds of the burst buffer, fixed in the partition
  localparam int FILL_RISE [4] = '{0, 128, 256, 384};
  localparam int FILL_FALL [4] = '{0, 64, 192, 320};

  typedef struct {
    int                  source;
    int                  threshold;
    bit                  rising;
    longint              origin;
    realtime             origin_time;
    int                  occupancy;
    bit [PARTITIONS-1:0] waiting;
  } crossing_type;

  crossing_type open_crossings [$];
  int           bound;
  longint       edges;
  realtime      edge_time [RING];
  int           worst [3];

  // Output-buffer occupancy at the last edge, as the level register saw it
  bit           monitor_armed;
  logic [10:0]  last_write_pointer;
  logic [10:0]  last_synced;
  logic [29:0]  last_up;
  logic [29:0]  last_down;
  bit [3:1]     was_above;
  bit [3:1]     was_below;

  // Burst-buffer occupancy at the last edge, as each fill-level register saw it
  bit           fill_armed [PARTITIONS];
  bit [3:1]     fill_above [PARTITIONS];
  bit [3:1]     fill_below [PARTITIONS];

  function automatic string direction(crossing_type crossing);
    string text;
    case (crossing.source)
      WRITE: text = "write";
      READ: text = "read";
      default: text = "fill";
    endcase
    if (crossing.rising) return {"rising ", text};
    return {"falling ", text};
  endfunction

  function automatic logic [10:0] from_gray(logic [10:0] gray);
    logic [10:0] binary;
    for (int i = 0; i < 11; i++) binary[i] = ^(gray >> i);
    return binary;
  endfunction

  // The level rule keeps the bound only for ordered thresholds
  function automatic bit thresholds_ordered(logic [29:0] up, logic [29:0] down);
    bit ordered;
    ordered = down[9:0] <= down[19:10] && down[19:10] <= down[29:20];
    for (int k = 0; k < 3; k++) if (down[10*k +: 10] > up[10*k +: 10]) ordered = 1'b0;
    return ordered;
  endfunction

  initial begin
    monitor_armed = 1'b0;
    for (int p = 0; p < PARTITIONS; p++) fill_armed[p] = 1'b0;
    for (int i = 0; i < RING; i++) edge_time[i] = 0.0;
    for (int s = 0; s < 3; s++) worst[s] = 0;
    edges = 0;
    if (!$value$plusargs("rate_bound=%d", bound)) bound = 6;
  end

  // Say what this build lets the check see
  initial begin
    string watched;
    #1;
    watched = "";
    for (int p = 0; p < PARTITIONS; p++) begin
      if (quantizer_seen[p] && fill_seen[p]) watched = {watched, $sformatf(" %0d", p)};
      else $display("rate bound: the quantizer of partition %0d is not visible here, so it is not checked", p);
    end
    if (monitor_seen && buffer_seen)
      $display("rate bound: write and read crossings of the output buffer are checked, at most %0d core edges", bound);
    else
      $display("rate bound: the rate monitor and output buffer are not visible here, so write and read crossings are not checked");
    if (watched != "") $display("rate bound: quantizers and fill levels of partitions%s are watched", watched);
  end

  // Count every core_clk edge at the root, gated or not in the partitions
  always @(posedge core_clk) begin
    edges++;
    edge_time[edges % RING] = $realtime;
  end

  // Find the last core edge at or before a time
  function automatic longint edge_before(realtime moment);
    longint index;
    index = edges;
    while (index > edges - RING && index > 0 && edge_time[index % RING] > moment) index--;
    return index;
  endfunction

  function automatic void open_crossing(int source, int threshold, bit rising, longint origin, realtime origin_time,
                                        int occupancy, bit [PARTITIONS-1:0] waiting);
    crossing_type crossing;
    crossing.source = source;
    crossing.threshold = threshold;
    crossing.rising = rising;
    crossing.origin = origin;
    crossing.origin_time = origin_time;
    crossing.occupancy = occupancy;
    crossing.waiting = waiting;
    open_crossings.push_back(crossing);
  endfunction

  // Forget the output-buffer crossings, or one partition's fill crossings
  function automatic void drop_crossings(int source, int partition);
    for (int i = open_crossings.size() - 1; i >= 0; i--) begin
      if (source == FILL && open_crossings[i].source == FILL) open_crossings[i].waiting[partition] = 1'b0;
      if (source != FILL && open_crossings[i].source != FILL) open_crossings.delete(i);
    end
  endfunction

  function automatic void sample_output_buffer();
    bit armed;
    bit [PARTITIONS-1:0] waiting;
    logic [10:0] occupancy;
    for (int p = 0; p < PARTITIONS; p++) waiting[p] = quantizer_seen[p];
    armed = core_rst_n && monitor_seen && buffer_seen && monitor_reset_n === 1'b1 && write_reset_n === 1'b1
         && read_reset_n === 1'b1 && level_force === 1'b0 && thresholds_ordered(rate_up, rate_down)
         && rate_up === last_up && rate_down === last_down;
    occupancy = write_pointer - from_gray(read_pointer_synced);
    for (int k = 1; k <= 3; k++) begin
      bit above;
      bit below;
      above = occupancy >= {1'b0, rate_up[10*k-1 -: 10]};
      below = occupancy < {1'b0, rate_down[10*k-1 -: 10]};

      // A rising crossing comes from a framer write on this edge, a falling
      // one from a read pointer step at the synchronizer output. The read
      // is counted from the link edge that moved the pointer.
      if (armed && monitor_armed && above && !was_above[k]) begin
        assert (write_pointer != last_write_pointer)
          else $error("rate bound: occupancy rose past %0d with no framer write", rate_up[10*k-1 -: 10]);
        open_crossing(WRITE, k, 1'b1, edges, edge_time[edges % RING], occupancy, waiting);
      end
      if (armed && monitor_armed && below && !was_below[k]) begin
        realtime moved;
        longint origin;
        assert (read_pointer_synced != last_synced && read_gray_known[read_pointer_synced])
          else $error("rate bound: occupancy fell below %0d with no read pointer step to place", rate_down[10*k-1 -: 10]);
        moved = read_gray_time[read_pointer_synced];
        origin = edge_before(moved);
        assert (edge_time[origin % RING] <= moved)
          else $error("rate bound: the read at %0.3f ns is more than %0d core edges behind its synchronizer", moved, RING);
        open_crossing(READ, k, 1'b0, origin, moved, occupancy, waiting);
      end
      was_above[k] = above;
      was_below[k] = below;
    end
    if (!armed) drop_crossings(WRITE, 0);
    monitor_armed = armed;
    last_write_pointer = write_pointer;
    last_synced = read_pointer_synced;
    last_up = rate_up;
    last_down = rate_down;
  endfunction

  function automatic void sample_fill(int p);
    bit armed;
    int occupancy;
    armed = core_rst_n && fill_seen[p] && quantizer_seen[p] && fill_reset_n[p] === 1'b1;
    occupancy = int'(burst_occupancy[p]);
    for (int k = 1; k <= 3; k++) begin
      bit above;
      bit below;
      above = occupancy >= FILL_RISE[k];
      below = occupancy < FILL_FALL[k];
      if (armed && fill_armed[p] && above && !fill_above[p][k])
        open_crossing(FILL, k, 1'b1, edges, edge_time[edges % RING], occupancy, PARTITIONS'(1) << p);
      if (armed && fill_armed[p] && below && !fill_below[p][k])
        open_crossing(FILL, k, 1'b0, edges, edge_time[edges % RING], occupancy, PARTITIONS'(1) << p);
      fill_above[p][k] = above;
      fill_below[p][k] = below;
    end
    if (!armed) drop_crossings(FILL, p);
    fill_armed[p] = armed;
  endfunction

  // Hold every quantizer to the bound, counted in core edges after the
  // crossing, and report each new worst count
  function automatic void follow_quantizers();
    for (int i = open_crossings.size() - 1; i >= 0; i--) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        if (open_crossings[i].waiting[p]) begin
          logic [1:0] level;
          bit followed;
          int age;
          level = (open_crossings[i].source == FILL) ? fill_level[p] : quantizer_level[p];
          followed = open_crossings[i].rising ? level >= 2'(open_crossings[i].threshold)
                                              : level < 2'(open_crossings[i].threshold);
          age = int'(edges - open_crossings[i].origin);
          assert (followed || age < bound)
            else $error("rate bound: partition %0d level %0d, %0d core edges after the %s crossing for level %0d at %0.3f ns (occupancy %0d)",
                        p, level, age, direction(open_crossings[i]), open_crossings[i].threshold,
                        open_crossings[i].origin_time, open_crossings[i].occupancy);
          if (followed || age >= bound) open_crossings[i].waiting[p] = 1'b0;
          if (followed && age > worst[open_crossings[i].source]) begin
            worst[open_crossings[i].source] = age;
            $display("[%0.1f ns] rate bound: worst so far %0d core edges, from the %s crossing for level %0d to partition %0d",
                     $realtime, age, direction(open_crossings[i]), open_crossings[i].threshold, p);
          end
        end
      end
      if (open_crossings[i].waiting == '0) open_crossings.delete(i);
    end
  endfunction

  // Sample between edges, once every register has taken its new value
  always @(negedge core_clk) begin
    sample_output_buffer();
    for (int p = 0; p < PARTITIONS; p++) sample_fill(p);
    follow_quantizers();
  end

  // Report the worst counts against the bound. A simulated synchronizer
  // resolves on its first edge, and the bound keeps one more edge for one
  // that resolves late, so a read crossing that takes the whole bound here
  // leaves no margin on silicon.
  final begin
    int output_worst;
    output_worst = (worst[WRITE] > worst[READ]) ? worst[WRITE] : worst[READ];
    $display("rate bound: worst %0d core edges for output-buffer crossings (write %0d, read %0d) against the bound of %0d, margin %0d",
             output_worst, worst[WRITE], worst[READ], bound, bound - output_worst);
    $display("rate bound: worst %0d core edges for fill crossings against the bound of %0d, margin %0d", worst[FILL], bound,
             bound - worst[FILL]);
    if (worst[READ] >= bound)
      $error("rate bound: no margin left, a read crossing took %0d core edges against the bound of %0d", worst[READ], bound);
  end

endmodule

`default_nettype wire
