module flm_distributor (
  input  logic [1:0]        width,
  input  logic              word_ready,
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

  assign lane_active[0] = 1'b1;
  assign lane_active[1] = width != 2'd0;
  assign lane_active[2] = width == 2'd2;
  assign lane_active[3] = width == 2'd2;

  assign push = word_ready & (&(lane_free | ~lane_active));
  assign lane_push = {4{push}} & lane_active;

  assign link_idle = read_idle & window_empty & (&lane_empty);

  // symbol m goes to lane m mod W
  for (genvar symbol = 0; symbol < 24; symbol++) begin : g_deal
    assign lane_data[0][10*symbol +: 10] = width == 2'd2 ? word_data[10*(4*symbol) +: 10] : width == 2'd1 ? word_data[10*(2*symbol) +: 10] : word_data[10*symbol +: 10];
    assign lane_data[1][10*symbol +: 10] = width == 2'd2 ? word_data[10*(4*symbol+1) +: 10] : word_data[10*(2*symbol+1) +: 10];
    assign lane_data[2][10*symbol +: 10] = word_data[10*(4*symbol+2) +: 10];
    assign lane_data[3][10*symbol +: 10] = word_data[10*(4*symbol+3) +: 10];
  end

endmodule
