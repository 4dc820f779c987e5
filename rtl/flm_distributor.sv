module flm_distributor (
  input  logic              clk,
  input  logic [1:0]        width,
  input  logic              word_valid,
  input  logic [959:0]      word_data,
  input  logic              read_idle,
  input  logic              window_empty,
  input  logic [3:0]        lane_free,
  input  logic [3:0]        lane_empty,
  output logic              push,
  output logic [3:0]        lane_push,
  output logic [3:0]        lane_active,
  output logic [3:0][239:0] lane_data,
  output logic              link_idle
);

  logic       wide1_q;
  logic       wide2_q;
  logic       wide4_q;
  logic       narrow4_q;
  logic [3:1] lane_active_q;

  // The width is static while the link runs. Its decodes are registered so that the width register's wide
  // fanout stays off the push and lane data paths.
  always_ff @(posedge clk) begin
    wide1_q <= (width != 2'd1) & (width != 2'd2);
    wide2_q <= width == 2'd1;
    wide4_q <= width == 2'd2;
    narrow4_q <= width != 2'd2;
    lane_active_q[1] <= (width == 2'd1) | (width == 2'd2);
    lane_active_q[2] <= width == 2'd2;
    lane_active_q[3] <= width == 2'd2;
  end

  assign lane_active = {lane_active_q, 1'b1};

  assign push = word_valid & (&(lane_free | ~lane_active));
  assign lane_push = {4{push}} & lane_active;

  assign link_idle = read_idle & window_empty & (&lane_empty);

  // symbol m goes to lane m mod W
  for (genvar symbol = 0; symbol < 24; symbol++) begin : g_deal
    assign lane_data[0][10*symbol +: 10] = ({10{wide4_q}} & word_data[10*(4*symbol) +: 10]) | ({10{wide2_q}} & word_data[10*(2*symbol) +: 10]) | ({10{wide1_q}} & word_data[10*symbol +: 10]);
    assign lane_data[1][10*symbol +: 10] = ({10{wide4_q}} & word_data[10*(4*symbol+1) +: 10]) | ({10{narrow4_q}} & word_data[10*(2*symbol+1) +: 10]);
    assign lane_data[2][10*symbol +: 10] = word_data[10*(4*symbol+2) +: 10];
    assign lane_data[3][10*symbol +: 10] = word_data[10*(4*symbol+3) +: 10];
  end

endmodule
