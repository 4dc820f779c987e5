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
  logic [INDEX_BITS-1:0] read_index_d;
  logic [COUNT_BITS-1:0] count_q;
  logic [COUNT_BITS-1:0] count_d;
  logic                  free_q;
  logic                  from_push_q;
  logic [DEPTH-1:0]      from_entry_q;
  logic                  out_valid_q;
  logic [239:0]          out_data_n_q;
  logic                  head_valid;
  logic [239:0]          head_data;
  logic                  load;

  // the newest word goes straight to the output register when the buffer is empty
  assign head_valid = (count_q != '0) | push;
  assign load = head_valid & (~out_valid_q | out_ready);
  assign count_d = count_q + COUNT_BITS'(push) - COUNT_BITS'(load);

  always_comb begin
    head_data = {240{from_push_q}} & push_data;
    for (int entry = 0; entry < DEPTH; entry++)
      head_data = head_data | ({240{from_entry_q[entry]}} & entry_q[entry]);
  end

  if (DEPTH > 1) begin : g_index
    assign read_index_d = !load ? read_index_q : read_index_q == INDEX_BITS'(DEPTH - 1) ? '0 : read_index_q + 1'b1;
  end else begin : g_single
    assign read_index_d = read_index_q;
  end

  // skid buffer, written on push regardless of ready
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (push && write_index_q == INDEX_BITS'(entry))
        entry_q[entry] <= push_data;
    end
  end

  // the output register holds the word inverted, so the kit's inverting flop output drives the port directly
  always_ff @(posedge clk) begin
    if (load)
      out_data_n_q <= ~head_data;
  end

  // free entry and output register source from registers, never from out_ready
  always_ff @(posedge clk) begin
    if (reset) begin
      write_index_q <= '0;
      read_index_q <= '0;
      count_q <= '0;
      free_q <= 1'b1;
      from_push_q <= 1'b1;
      from_entry_q <= '0;
      out_valid_q <= 1'b0;
    end else begin
      if (push)
        write_index_q <= write_index_q == INDEX_BITS'(DEPTH - 1) ? '0 : write_index_q + 1'b1;
      read_index_q <= read_index_d;
      count_q <= count_d;
      free_q <= count_d != COUNT_BITS'(DEPTH);
      from_push_q <= count_d == '0;
      for (int entry = 0; entry < DEPTH; entry++)
        from_entry_q[entry] <= (count_d != '0) & (read_index_d == INDEX_BITS'(entry));
      out_valid_q <= (out_valid_q & ~out_ready) | head_valid;
    end
  end

  assign push_ready = free_q;
  assign out_valid = out_valid_q;
  assign out_data = ~out_data_n_q;
  assign empty = ~out_valid_q;
  assign busy = active & (out_valid_q | push_pending);

endmodule
