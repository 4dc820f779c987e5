module flm_lane #(
  parameter int DEPTH = 2
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         active,
  input  logic         push,
  input  logic [239:0] push_data,
  input  logic         push_pending,
  output logic         push_ready,
  output logic         out_valid,
  output logic [239:0] out_data,
  input  logic         out_ready,
  output logic         empty,
  output logic         busy
);

  localparam int INDEX_BITS = DEPTH > 1 ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [239:0]          entry_q [DEPTH];
  logic [INDEX_BITS-1:0] write_index_q;
  logic [INDEX_BITS-1:0] read_index_q;
  logic [COUNT_BITS-1:0] count_q;
  logic                  out_valid_q;
  logic [239:0]          out_data_q;
  logic                  head_valid;
  logic [239:0]          head_data;
  logic                  load;

  // the newest word goes straight to the output register when the buffer is empty
  assign head_valid = (count_q != '0) | push;
  assign head_data = count_q != '0 ? entry_q[read_index_q] : push_data;
  assign load = head_valid & (~out_valid_q | out_ready);

  // skid buffer, written on push regardless of ready
  always_ff @(posedge clk) begin
    if (push)
      entry_q[write_index_q] <= push_data;
  end

  always_ff @(posedge clk) begin
    if (load)
      out_data_q <= head_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_index_q <= '0;
      read_index_q <= '0;
      count_q <= '0;
      out_valid_q <= 1'b0;
    end else begin
      if (push)
        write_index_q <= write_index_q == INDEX_BITS'(DEPTH - 1) ? '0 : write_index_q + 1'b1;
      if (load)
        read_index_q <= read_index_q == INDEX_BITS'(DEPTH - 1) ? '0 : read_index_q + 1'b1;
      count_q <= count_q + COUNT_BITS'(push) - COUNT_BITS'(load);
      out_valid_q <= (out_valid_q & ~out_ready) | head_valid;
    end
  end

  // free entry judged from registers only, never from out_ready
  assign push_ready = count_q != COUNT_BITS'(DEPTH);
  assign out_valid = out_valid_q;
  assign out_data = out_data_q;
  assign empty = ~out_valid_q;
  assign busy = active & (out_valid_q | push_pending);

endmodule
