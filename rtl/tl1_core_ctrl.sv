module tl1_core_ctrl (
  input  logic           clk,
  input  logic           rst,
  input  logic           hold,
  input  logic           scan_en,

  // control domain
  input  logic [3:0]     port_enable,
  input  logic           invalidate_req,
  input  logic           clear_hit_req,
  input  logic           clear_miss_req,
  input  logic           clear_replay_req,
  output logic [31:0]    hit_count,
  output logic [31:0]    miss_count,
  output logic [31:0]    replay_count,
  output logic           invalidate_busy,
  output logic           core_in_reset,

  // hub
  input  logic [2:0]     hit_inc,
  input  logic [2:0]     miss_inc,
  input  logic [2:0]     replay_inc,
  input  logic           pipe_empty,
  input  logic [7:0]     slot_valid,
  input  logic           mt_empty,
  output logic           accept_enable,
  output logic [3:0]     core_port_enable,
  output logic           tag_clear_valid,
  output logic [5:0]     tag_clear_set,
  output logic           credit_init
);

  // assertion guard
  // Registers hold random values until the first reset, so the checks start
  // with it. Synthesis drops this register, since only assertions read it.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_on <= 1'b1;
    end
  end

  localparam int STOP_CYCLES = 3;

  typedef enum logic [2:0] {
    STATE_START,
    STATE_CLEAR,
    STATE_RUN,
    STATE_STOP,
    STATE_DRAIN
  } state_t;

  state_t     state;
  state_t     state_next;
  logic [1:0] stop_count;

  // request edges
  logic [3:0] request;
  logic [3:0] request_seen;
  logic [3:0] request_edge;

  assign request = {clear_replay_req, clear_miss_req, clear_hit_req, invalidate_req};

  always_ff @(posedge clk) begin
    request_seen <= request;
    core_port_enable <= port_enable;
  end

  // Requests that arrive during a reset or its tag clear need no gating. The
  // counters are zero then, and the sequence takes a request only in the run state.
  assign request_edge = request & ~request_seen;

  // invalidate and tag clear sequence
  logic drained;
  logic clear_end;

  assign drained = pipe_empty & (slot_valid == '0) & mt_empty;
  assign clear_end = (state == STATE_CLEAR) & (tag_clear_set == 6'd63);

  always_comb begin
    state_next = state;
    case (state)
      STATE_CLEAR: begin
        if (clear_end) begin
          state_next = STATE_RUN;
        end
      end
      STATE_RUN: begin
        if (request_edge[0]) begin
          state_next = STATE_STOP;
        end
      end
      STATE_STOP: begin
        if (stop_count == 2'(STOP_CYCLES - 1)) begin
          state_next = STATE_DRAIN;
        end
      end
      STATE_DRAIN: begin
        if (drained) begin
          state_next = STATE_CLEAR;
        end
      end
      // the start state and unused codes begin the clear
      default: state_next = STATE_CLEAR;
    endcase
  end

  // The stop phase covers the quad that a req_ready issued before acceptance
  // stopped can still bring in, and a pipe_empty that lags by one cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_START;
      stop_count <= '0;
      accept_enable <= 1'b0;
      invalidate_busy <= 1'b0;
      core_in_reset <= 1'b1;
      credit_init <= 1'b0;
    end else begin
      state <= state_next;
      stop_count <= state == STATE_STOP ? stop_count + 1'b1 : '0;
      accept_enable <= state_next == STATE_RUN;
      invalidate_busy <= (invalidate_busy & ~clear_end) | (state == STATE_RUN & request_edge[0]);
      core_in_reset <= hold | (core_in_reset & ~clear_end);
      credit_init <= core_in_reset & clear_end;
    end
  end

  logic clear_clk;

  tl1_clock_gate u_clear_gate (
    .clk         (clk),
    .enable      (rst | (state == STATE_CLEAR)),
    .test_enable (scan_en),
    .gated_clk   (clear_clk)
  );

  always_ff @(posedge clear_clk) begin
    if (rst) begin
      tag_clear_set <= '0;
    end else begin
      tag_clear_set <= tag_clear_set + 1'b1;
    end
  end

  assign tag_clear_valid = state == STATE_CLEAR;

  // event counters
  logic [2:0]  increment [3];
  logic [31:0] count [3];

  // The increments are registered beside the counters, because the counters
  // sit by the control port, far from the tag stage and the arbiter.
  always_ff @(posedge clk) begin
    if (rst) begin
      increment[0] <= '0;
      increment[1] <= '0;
      increment[2] <= '0;
    end else begin
      increment[0] <= hit_inc;
      increment[1] <= miss_inc;
      increment[2] <= replay_inc;
    end
  end

  for (genvar c = 0; c < 3; c++) begin : g_counter
    logic counter_clk;

    tl1_clock_gate u_counter_gate (
      .clk         (clk),
      .enable      (rst | request_edge[c + 1] | (increment[c] != '0)),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    logic [31:0] value;
    logic [3:0]  low_sum;
    logic        saturate;

    // The counter saturates: an increment that would carry past all ones
    // leaves it at all ones. That carry is taken from the low three bits and
    // the all-ones of the rest, so that it does not wait for the adder's
    // carry chain.
    assign low_sum = {1'b0, value[2:0]} + {1'b0, increment[c]};
    assign saturate = low_sum[3] & (&value[31:3]);

    always_ff @(posedge counter_clk) begin
      if (rst || request_edge[c + 1]) begin
        value <= '0;
      end else if (saturate) begin
        value <= '1;
      end else begin
        value <= value + 32'(increment[c]);
      end
    end

    assign count[c] = value;

    increment_in_range: assert property (@(posedge clk) !checks_on || rst || increment[c] <= 3'd4)
      else $error("counter %0d incremented by %0d", c, increment[c]);
  end

  assign hit_count = count[0];
  assign miss_count = count[1];
  assign replay_count = count[2];

  cleared_when_drained: assert property (@(posedge clk) !checks_on || rst || !tag_clear_valid || drained)
    else $error("tag clear with work in flight");

endmodule
