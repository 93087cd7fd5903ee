// Register bridge, core_clk side

module cmp_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk_reset_n,
  input  logic        request,
  input  logic        request_write,
  input  logic [9:0]  request_address,
  input  logic [29:0] request_wdata,
  output logic        acknowledge,
  output logic [31:0] response_data,
  output logic        core_ready,
  output logic [3:0]  gate_auto,
  output logic        level_force,
  output logic [1:0]  level_value,
  output logic        rate_up_write,
  output logic        rate_down_write,
  output logic [29:0] rate_wdata,
  input  logic [29:0] rate_up,
  input  logic [29:0] rate_down,
  output logic        restart_write,
  input  logic [1:0]  level,
  input  logic [10:0] occupancy,
  input  logic [31:0] words_written,
  input  logic [3:0]  partition_enable,
  output logic [3:0]  cfg_pending,
  output logic [3:0]  cfg_valid,
  output logic        cfg_write,
  output logic [9:0]  cfg_addr,
  output logic [15:0] cfg_wdata,
  input  logic        cfg_rvalid,
  input  logic [15:0] cfg_rdata
);

  localparam logic [8:0] CTRL_INDEX = 9'h004;
  localparam logic [8:0] RATE_UP_INDEX = 9'h005;
  localparam logic [8:0] RATE_DOWN_INDEX = 9'h006;
  localparam logic [8:0] RATE_STATUS_INDEX = 9'h007;
  localparam logic [8:0] WORDS_INDEX = 9'h008;

  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    WAIT_GATE,
    WAIT_ANSWER,
    ANSWER
  } state_t;

  state_t      state;
  logic        request_seen;
  logic        access_write;
  logic [9:0]  access_address;
  logic [29:0] access_wdata;
  logic        window;
  logic [1:0]  partition;
  logic [8:0]  index;

  // Bring the request into core_clk
  cmp_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request),
    .data_out (request_seen)
  );

  // Report that the core side is out of reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  // Take the held request fields. They are stable while the request is
  // high. A new request is not taken while the hclk reset is asserted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_write <= 1'b0;
      access_address <= 10'd0;
      access_wdata <= 30'd0;
    end else if (state == IDLE && request_seen && hclk_reset_n) begin
      access_write <= request_write;
      access_address <= request_address;
      access_wdata <= request_wdata;
    end
  end

  assign window = access_address[9];
  assign partition = access_address[8:7];
  assign index = access_address[8:0];

  // Partition bus fields follow the held request
  assign cfg_write = access_write;
  assign cfg_addr = {3'd0, access_address[6:0]};
  assign cfg_wdata = access_wdata[15:0];

  // Core-domain registers. They keep their values through an hclk reset.
  logic write_strobe;

  assign write_strobe = (state == EXECUTE) && !window && access_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_auto <= 4'hF;
      level_force <= 1'b0;
      level_value <= 2'd0;
    end else if (write_strobe && index == CTRL_INDEX) begin
      gate_auto <= access_wdata[3:0];
      level_force <= access_wdata[4];
      level_value <= access_wdata[6:5];
    end
  end

  // The rate thresholds live in the rate monitor, whose compares are
  // registered one edge ahead and so need each write before it lands
  assign rate_up_write = write_strobe && index == RATE_UP_INDEX;
  assign rate_down_write = write_strobe && index == RATE_DOWN_INDEX;
  assign rate_wdata = access_wdata[29:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_write <= 1'b0;
    end else begin
      restart_write <= write_strobe && index == CTRL_INDEX && access_wdata[8];
    end
  end

  // Read value of a core-domain register
  logic [31:0] register_value;

  always_comb begin
    case (index)
      CTRL_INDEX: register_value = {25'd0, level_value, level_force, gate_auto};
      RATE_UP_INDEX: register_value = {2'd0, rate_up};
      RATE_DOWN_INDEX: register_value = {2'd0, rate_down};
      RATE_STATUS_INDEX: register_value = {5'd0, occupancy, 14'd0, level};
      WORDS_INDEX: register_value = words_written;
      default: register_value = 32'd0;
    endcase
  end

  // Access sequence. A partition access first holds its gate open, raises
  // cfg_valid once the gate has passed an edge and waits for the answer.
  // Every access runs to its end even if hclk resets meanwhile. The hclk
  // reset drops the request, so the core side then finds it low and returns
  // to idle instead of waiting for a request that is gone.
  logic answer_load;
  logic [31:0] answer_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      cfg_pending <= 4'd0;
      cfg_valid <= 4'd0;
    end else begin
      cfg_valid <= 4'd0;
      case (state)
        IDLE: begin
          if (request_seen && hclk_reset_n) begin
            state <= EXECUTE;
          end
        end

        EXECUTE: begin
          if (window) begin
            cfg_pending[partition] <= 1'b1;
            state <= WAIT_GATE;
          end else begin
            acknowledge <= 1'b1;
            state <= ANSWER;
          end
        end

        WAIT_GATE: begin
          if (partition_enable[partition]) begin
            cfg_valid[partition] <= 1'b1;
            state <= WAIT_ANSWER;
          end
        end

        WAIT_ANSWER: begin
          if (cfg_rvalid) begin
            cfg_pending <= 4'd0;
            acknowledge <= 1'b1;
            state <= ANSWER;
          end
        end

        ANSWER: begin
          if (!request_seen) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Hold the answer until the next access
  assign answer_load = (state == EXECUTE && !window) || (state == WAIT_ANSWER && cfg_rvalid);
  assign answer_value = window ? {16'd0, cfg_rdata} : (access_write ? 32'd0 : register_value);

  // The answer keeps its value through a core reset. The acknowledge can
  // rise on the edge at which the reset arrives and still reach hclk before
  // the core-in-reset flag does, and a cleared answer would then be returned
  // as an OKAY read of 0.
  always_ff @(posedge clk) begin
    if (answer_load && rst_n) begin
      response_data <= answer_value;
    end
  end

endmodule
