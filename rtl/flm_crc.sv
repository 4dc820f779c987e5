module flm_crc (
  input  logic          clk,
  input  logic          reset,
  input  logic          wr_en_q,
  input  logic          wr_first_q,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic          wr_last_q,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1023:0] wr_data_q,
  output logic [31:0]   crc_value,
  output logic          busy
);

  localparam logic [31:0] POLYNOMIAL = 32'h04C11DB7;

  // a set beat bit b adds x^(1055-b) mod g to the crc at the end of the beat.
  // the loop walks the serial register from the last beat bit back to the first.
  function automatic logic [1023:0] beat_taps(input logic [4:0] crc_bit);
    logic [31:0] remainder;
    remainder = POLYNOMIAL;
    for (int beat_bit = 1023; beat_bit >= 0; beat_bit--) begin
      beat_taps[beat_bit] = remainder[crc_bit];
      remainder = {remainder[30:0], 1'b0} ^ (remainder[31] ? POLYNOMIAL : 32'd0);
    end
  endfunction

  // column n takes the beat bits of srams 1+n and 9+n, column 7 those of srams 8 and 0
  function automatic logic [1023:0] by_column(input logic [1023:0] beat);
    for (int column = 0; column < 8; column++) begin
      by_column[128 * column +: 64] = beat[64 + 64 * column +: 64];
      by_column[128 * column + 64 +: 64] = beat[(column < 7 ? 576 + 64 * column : 0) +: 64];
    end
  endfunction

  function automatic logic [31:0] reverse(input logic [31:0] value);
    for (int index = 0; index < 32; index++) begin
      reverse[index] = value[31 - index];
    end
  endfunction

  // beat 4 arrives with its crc field at zero, which is how the serial definition takes it
  logic [1023:0] column_data;

  assign column_data = by_column(wr_data_q);

  // column partials
  logic [7:0][31:0] partial_next;
  logic [7:0][31:0] partial;
  logic             partial_valid;
  logic             partial_first;

  always_ff @(posedge clk) begin
    if (reset) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= wr_en_q;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_en_q) begin
      partial <= partial_next;
      partial_first <= wr_first_q;
    end
  end

  // center combine
  logic [31:0] running;
  logic [31:0] crc_next;

  assign running = partial_first ? 32'hFFFF_FFFF : crc_value;

  for (genvar crc_bit = 0; crc_bit < 32; crc_bit++) begin : g_bit
    localparam logic [1023:0] TAPS = beat_taps(crc_bit);
    localparam logic [1023:0] COLUMN_TAPS = by_column(TAPS);

    // the running crc acts on the result like beat bits 31 down to 0 and uses their taps
    localparam logic [31:0] RUNNING_TAPS = reverse(TAPS[31:0]);

    logic [7:0] column_bits;

    for (genvar column = 0; column < 8; column++) begin : g_column
      assign partial_next[column][crc_bit] = ^(column_data[128 * column +: 128] & COLUMN_TAPS[128 * column +: 128]);
      assign column_bits[column] = partial[column][crc_bit];
    end

    assign crc_next[crc_bit] = ^(running & RUNNING_TAPS) ^ ^column_bits;
  end

  // crc_value holds the flit crc two cycles after beat 4 enters the write data
  // registers, in time for the delayed sram 15 write
  always_ff @(posedge clk) begin
    if (partial_valid) begin
      crc_value <= crc_next;
    end
  end

  assign busy = wr_en_q | partial_valid;

endmodule
