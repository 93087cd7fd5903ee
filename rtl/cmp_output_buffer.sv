// Output buffer, core_clk to link_clk

module cmp_output_buffer (
  input  logic        core_clk,
  input  logic        write_clk,
  input  logic        write_reset_n,
  input  logic        count_reset_n,
  input  logic        write_valid,
  input  logic        write_pass,
  input  logic [31:0] write_data,
  output logic        write_room,
  output logic [10:0] write_pointer,
  output logic [10:0] write_pointer_ahead,
  output logic [10:0] read_pointer_synced,
  output logic [31:0] words_written,
  input  logic        link_clk,
  input  logic        read_reset_n,
  input  logic        read_request,
  output logic        read_ready,
  output logic [31:0] read_data
);

  logic [10:0] write_gray;
  logic [10:0] write_gray_synced;
  logic [10:0] write_pointer_next;
  logic [10:0] read_pointer;
  logic [10:0] read_gray;
  logic [10:0] read_pointer_next;
  logic [10:0] read_binary;
  logic [10:0] used;
  logic        read_bank;
  logic        capture_bank;
  logic [31:0] bank0_data;
  logic [31:0] bank1_data;
  logic [31:0] bank0_capture;
  logic [31:0] bank1_capture;

  // Write pointer, binary and Gray
  assign write_pointer_next = write_pointer + 11'd1;

  always_ff @(posedge write_clk) begin
    if (!write_reset_n) begin
      write_pointer <= 11'd0;
      write_gray <= 11'd0;
    end else if (write_valid) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // The value that the write pointer holds after the next core_clk edge,
  // for the rate monitor's registered compares. write_pass says whether
  // the framer's gate passes that edge.
  always_comb begin
    write_pointer_ahead = write_pointer;
    if (write_pass) begin
      if (!write_reset_n) begin
        write_pointer_ahead = 11'd0;
      end else if (write_valid) begin
        write_pointer_ahead = write_pointer_next;
      end
    end
  end

  // Count written words. Only a core reset clears the count.
  always_ff @(posedge write_clk) begin
    if (!count_reset_n) begin
      words_written <= 32'd0;
    end else if (write_valid) begin
      words_written <= words_written + 32'd1;
    end
  end

  // Bring the read pointer into core_clk. These flops are on the ungated
  // clock, so the rate monitor follows the uplink while the framer sleeps.
  for (genvar i = 0; i < 11; i++) begin : g_read_sync
    cmp_sync u_sync (
      .clk      (core_clk),
      .rst_n    (write_reset_n),
      .data_in  (read_gray[i]),
      .data_out (read_pointer_synced[i])
    );
  end

  // Register the occupancy for the room check. It counts the write of this
  // edge but sees the read pointer one edge late, which only makes the check
  // more cautious. While the framer gate is closed it stays as it was, which
  // is cautious in the same way.
  always_comb begin
    for (int i = 0; i < 11; i++) begin
      read_binary[i] = ^(read_pointer_synced >> i);
    end
  end

  always_ff @(posedge write_clk) begin
    if (!write_reset_n) begin
      used <= 11'd0;
    end else if (write_valid) begin
      used <= write_pointer_next - read_binary;
    end else begin
      used <= write_pointer - read_binary;
    end
  end

  // Leave room for the write already issued
  assign write_room = !(used[10] || (used == 11'd1023 && write_valid));

  // Two macros, pointer bit 9 selects one
  cmp_sram_512x32 u_sram0 (
    .write_clk     (write_clk),
    .write_enable  (write_valid && !write_pointer[9]),
    .write_address (write_pointer[8:0]),
    .write_data    (write_data),
    .read_clk      (link_clk),
    .read_enable   (read_request && !read_pointer[9]),
    .read_address  (read_pointer[8:0]),
    .read_data     (bank0_data)
  );

  cmp_sram_512x32 u_sram1 (
    .write_clk     (write_clk),
    .write_enable  (write_valid && write_pointer[9]),
    .write_address (write_pointer[8:0]),
    .write_data    (write_data),
    .read_clk      (link_clk),
    .read_enable   (read_request && read_pointer[9]),
    .read_address  (read_pointer[8:0]),
    .read_data     (bank1_data)
  );

  // Bring the write pointer into link_clk
  for (genvar i = 0; i < 11; i++) begin : g_write_sync
    cmp_sync u_sync (
      .clk      (link_clk),
      .rst_n    (read_reset_n),
      .data_in  (write_gray[i]),
      .data_out (write_gray_synced[i])
    );
  end

  // Read pointer, binary and Gray
  assign read_pointer_next = read_pointer + 11'd1;

  always_ff @(posedge link_clk) begin
    if (!read_reset_n) begin
      read_pointer <= 11'd0;
      read_gray <= 11'd0;
      read_bank <= 1'b0;
    end else if (read_request) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      read_bank <= read_pointer[9];
    end
  end

  assign read_ready = read_reset_n && (read_gray != write_gray_synced);

  // Capture each macro output with no logic in front, since the access
  // takes more than half the period. The macros hold their outputs between
  // reads, so the flops load on every edge.
  always_ff @(posedge link_clk) begin
    bank0_capture <= bank0_data;
    bank1_capture <= bank1_data;
  end

  // Select the bank after the capture flops
  always_ff @(posedge link_clk) begin
    if (!read_reset_n) begin
      capture_bank <= 1'b0;
    end else begin
      capture_bank <= read_bank;
    end
  end

  assign read_data = capture_bank ? bank1_capture : bank0_capture;

endmodule
