`timescale 1ns/1ps

module lane_depth_tb;

  parameter int DEPTH = 2;

  localparam int WORDS = 1000;

  logic                  clk;
  logic                  reset;
  logic [1:0]            width;
  logic                  word_valid;
  logic [959:0]          word_data;
  logic                  push;
  logic [3:0]            lane_push;
  logic [3:0]            lane_active;
  logic [3:0][239:0]     lane_data;
  logic                  link_idle;
  logic [3:0]            lane_free;
  logic [3:0]            lane_empty;
  logic [3:0]            lane_busy;
  logic [3:0]            out_valid;
  logic [3:0][239:0]     out_data;
  logic [3:0]            out_ready;
  int                    next_symbol;
  int                    lanes;
  int                    words [4];
  int                    errors;
  int                    cycle;
  int                    first_valid;
  int                    last_word;
  logic                  stall;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  flm_distributor distributor (
    .clk(clk),
    .width(width),
    .word_valid(word_valid),
    .word_data(word_data),
    .read_idle(1'b1),
    .window_empty(~word_valid),
    .lane_free(lane_free),
    .lane_empty(lane_empty),
    .push(push),
    .lane_push(lane_push),
    .lane_active(lane_active),
    .lane_data(lane_data),
    .link_idle(link_idle)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    flm_lane #(.DEPTH(DEPTH)) lane_unit (
      .clk(clk),
      .reset(reset),
      .active(lane_active[lane]),
      .push(lane_push[lane]),
      .push_data(lane_data[lane]),
      .push_pending(word_valid),
      .push_ready(lane_free[lane]),
      .out_valid(out_valid[lane]),
      .out_data(out_data[lane]),
      .out_ready(out_ready[lane]),
      .empty(lane_empty[lane]),
      .busy(lane_busy[lane])
    );
  end

  // window bottom, always holding a full group of symbols numbered from zero
  for (genvar symbol = 0; symbol < 96; symbol++) begin : g_source
    assign word_data[10*symbol +: 10] = 10'(next_symbol + symbol);
  end

  always_ff @(posedge clk) begin
    if (reset)
      next_symbol <= 0;
    else if (push)
      next_symbol <= next_symbol + 24 * lanes;
  end

  // phy side
  always_ff @(posedge clk) begin
    if (!reset) begin
      cycle <= cycle + 1;
      if (first_valid < 0 && out_valid != 4'b0)
        first_valid <= cycle;
      for (int lane = 0; lane < 4; lane++) begin
        if (out_valid[lane] && lane >= lanes)
          errors <= errors + 1;
        if (out_valid[lane] && out_ready[lane]) begin
          for (int symbol = 0; symbol < 24; symbol++) begin
            if (out_data[lane][10*symbol +: 10] != 10'((24 * words[lane] + symbol) * lanes + lane))
              errors <= errors + 1;
          end
          words[lane] <= words[lane] + 1;
          if (lane == lanes - 1 && words[lane] == WORDS - 1)
            last_word <= cycle;
        end
      end
    end
  end

  task automatic run_lanes(input int code, input bit stalls);
    width = 2'(code);
    lanes = 1 << code;
    stall = stalls;
    word_valid = 1'b0;
    reset = 1'b1;
    cycle = 0;
    first_valid = -1;
    last_word = -1;
    errors = 0;
    words = '{0, 0, 0, 0};
    repeat (4) @(posedge clk);
    #0.1;
    reset = 1'b0;
    word_valid = 1'b1;
    wait (last_word >= 0 || cycle >= 4 * WORDS);
    #0.1;
    if (last_word < 0)
      errors = errors + 1;
    word_valid = 1'b0;
    stall = 1'b0;
    repeat (DEPTH + 3) @(posedge clk);
    #0.1;
    if (!link_idle || lane_busy != 4'b0)
      errors = errors + 1;
  endtask

  // each lane drops ready in its own pattern, so the lanes drift apart
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++)
      out_ready[lane] <= ~stall | ((cycle + 3 * lane) % (5 + lane) != 0);
  end

  initial begin
    for (int code = 0; code < 3; code++) begin
      run_lanes(code, 1'b0);
      $display("depth %0d width x%0d words %0d cycles %0d first %0d errors %0d", DEPTH, lanes, WORDS, last_word, first_valid, errors);
    end
    for (int code = 0; code < 3; code++) begin
      run_lanes(code, 1'b1);
      $display("stalled depth %0d width x%0d words %0d cycles %0d errors %0d", DEPTH, lanes, WORDS, last_word, errors);
    end
    $finish;
  end

endmodule
