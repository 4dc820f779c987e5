module flm_shifter (
  input  logic          clk,
  input  logic          reset,
  input  logic [1:0]    width,
  input  logic          beat_valid_next,
  input  logic          beat_last_next,
  input  logic [1023:0] beat_data,
  output logic          beat_take,
  output logic          beat_take_next,
  output logic          advance,
  input  logic          push,
  output logic          word_valid,
  output logic [959:0]  word_data,
  output logic          push_pending,
  output logic          empty
);

  // fill level and sizes in 4-bit units
  logic [7:0]    word_size;
  logic          wide2;
  logic          wide4;
  logic [9:0]    fill_q;
  logic [9:0]    fill_next;
  logic [9:0]    fill_shifted;
  logic [10:0]   shifted_sum;
  logic [10:0]   shifted_addend;
  logic [10:0]   minus_word_q;
  logic [10:0]   beat_minus_word_q;
  logic [10:0]   last_minus_word_q;
  logic          word_in_window;
  logic [9:0]    fill_d;
  logic [8:0]    take_size;
  logic [8:0]    room_limit;
  logic          room_kept;
  logic          room_shifted;
  logic          advance_q;
  logic          advance_d;
  logic          take_q;
  logic          take_copy_q;
  logic          take_last_q;
  logic          take_d;

  // word queue
  logic [1:0]    count_q;
  logic [1:0]    count_next;
  logic          write_pointer_q;
  logic          write_pointer_d;
  logic [1:0]    write_enable_q;
  logic [959:0]  word_n_q [2];

  // fill decodes for the next cycle
  logic [31:0]   group_below_kept;
  logic [31:0]   group_below_shifted;
  logic [31:0]   group_partial_kept;
  logic [31:0]   group_partial_shifted;
  logic [14:0]   offset_below_kept;
  logic [14:0]   offset_below_shifted;
  logic [31:0]   group_below_q;
  logic [31:0]   group_partial_q;
  logic [14:0]   offset_below_q;
  logic [15:0][7:0] turn_q;
  logic [15:0][7:0] straight_q;
  logic [3:0]    read_second_q;
  logic [3:0]    read_first_q;
  logic [7:0]    hold_q;
  logic [7:0]    shift_x1_q;
  logic [7:0]    shift_x2_q;
  logic [7:0]    shift_x4_q;

  logic [1023:0] rotated [9];
  logic [511:0]  below_fill;
  logic [2047:0] window_q;
  logic [2047:0] window_d;

  assign wide2 = width == 2'd1;
  assign wide4 = width == 2'd2;

  always_comb begin
    case (width)
      2'd1:    word_size = 8'd120;
      2'd2:    word_size = 8'd240;
      default: word_size = 8'd60;
    endcase
  end

  // the word size is static, so the sums with it come from registers and stay off the fill path
  always_ff @(posedge clk) begin
    minus_word_q <= -{3'b0, word_size};
    beat_minus_word_q <= 11'd256 - {3'b0, word_size};
    last_minus_word_q <= 11'd261 - {3'b0, word_size};
  end

  // fill level after this cycle's write, with and without a word shifted out
  assign take_size = take_last_q ? 9'd261 : 9'd256;
  assign fill_next = take_q ? fill_q + {1'b0, take_size} : fill_q;
  assign shifted_addend = !take_q ? minus_word_q : take_last_q ? last_minus_word_q : beat_minus_word_q;
  assign shifted_sum = {1'b0, fill_q} + shifted_addend;
  assign fill_shifted = shifted_sum[9:0];
  assign word_in_window = ~shifted_sum[10];

  // a word moves to the queue only when the queue is sure to have room
  assign count_next = count_q + {1'b0, advance_q} - {1'b0, push};
  assign advance_d = (count_next != 2'd2) & word_in_window;
  assign fill_d = advance_d ? fill_shifted : fill_next;

  // beat 4 carries its 20 pad bits, 261 units in all
  assign room_limit = beat_last_next ? 9'd251 : 9'd256;
  assign room_kept = fill_next <= {1'b0, room_limit};
  assign room_shifted = fill_shifted <= {1'b0, room_limit};
  assign take_d = beat_valid_next & (advance_d ? room_shifted : room_kept);

  assign write_pointer_d = write_pointer_q ^ advance_q;

  // fill level as a thermometer in groups of 16 units, for both outcomes of the advance
  for (genvar group = 0; group < 32; group++) begin : g_group
    assign group_below_kept[group] = fill_next[9:4] > 6'(group);
    assign group_below_shifted[group] = fill_shifted[9:4] > 6'(group);
    assign group_partial_kept[group] = fill_next[9:4] == 6'(group);
    assign group_partial_shifted[group] = fill_shifted[9:4] == 6'(group);
  end

  for (genvar offset = 0; offset < 15; offset++) begin : g_offset
    assign offset_below_kept[offset] = fill_next[3:0] > 4'(offset);
    assign offset_below_shifted[offset] = fill_shifted[3:0] > 4'(offset);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_q <= 10'd0;
      advance_q <= 1'b0;
      take_q <= 1'b0;
      take_last_q <= 1'b0;
      count_q <= 2'd0;
      write_pointer_q <= 1'b0;
      write_enable_q <= 2'b00;
      group_below_q <= '0;
      group_partial_q <= 32'd1;
      offset_below_q <= '0;
    end else begin
      fill_q <= fill_d;
      advance_q <= advance_d;
      take_q <= take_d;
      take_last_q <= beat_last_next;
      count_q <= count_next;
      write_pointer_q <= write_pointer_d;
      write_enable_q[0] <= advance_d & ~write_pointer_d;
      write_enable_q[1] <= advance_d & write_pointer_d;
      group_below_q <= advance_d ? group_below_shifted : group_below_kept;
      group_partial_q <= advance_d ? group_partial_shifted : group_partial_kept;
      offset_below_q <= advance_d ? offset_below_shifted : offset_below_kept;
    end
  end

  // Wide selects get their own register copies, kept apart in synthesis, so that no copy drives more than
  // 256 bits of the window or the queue output, or 64 of the rotator. Both polarities of a 2:1 select are
  // registered, so that each mux bit maps to one and-or cell.
  for (genvar copy = 0; copy < 8; copy++) begin : g_shift_select
    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        hold_q[copy] <= 1'b1;
        shift_x1_q[copy] <= 1'b0;
        shift_x2_q[copy] <= 1'b0;
        shift_x4_q[copy] <= 1'b0;
      end else begin
        hold_q[copy] <= ~advance_d;
        shift_x1_q[copy] <= advance_d & ~wide2 & ~wide4;
        shift_x2_q[copy] <= advance_d & wide2;
        shift_x4_q[copy] <= advance_d & wide4;
      end
    end
  end

  for (genvar copy = 0; copy < 16; copy++) begin : g_rotate_select
    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        turn_q[copy] <= 8'd0;
        straight_q[copy] <= 8'hff;
      end else begin
        turn_q[copy] <= fill_d[7:0];
        straight_q[copy] <= ~fill_d[7:0];
      end
    end
  end

  // the gather queue and the read issue get a copy of the take of their own
  (* keep *)
  always_ff @(posedge clk) begin
    if (reset)
      take_copy_q <= 1'b0;
    else
      take_copy_q <= take_d;
  end

  for (genvar copy = 0; copy < 4; copy++) begin : g_read_select
    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        read_second_q[copy] <= 1'b0;
        read_first_q[copy] <= 1'b1;
      end else begin
        read_second_q[copy] <= read_second_q[copy] ^ push;
        read_first_q[copy] <= read_first_q[copy] ^ push;
      end
    end
  end

  // next beat rotated to the write position, modulo 1024 bits
  assign rotated[0] = beat_data;

  for (genvar stage = 0; stage < 8; stage++) begin : g_rotate
    localparam int STEP = 4 << stage;
    logic [1023:0] turned;
    assign turned = {rotated[stage][1023-STEP:0], rotated[stage][1023:1024-STEP]};
    for (genvar slice = 0; slice < 16; slice++) begin : g_slice
      assign rotated[stage+1][64*slice +: 64] = ({64{turn_q[slice][stage]}} & turned[64*slice +: 64]) | ({64{straight_q[slice][stage]}} & rotated[stage][64*slice +: 64]);
    end
  end

  // old contents below the fill level, shifted down on an advance, the beat above it, zero pad above the beat
  for (genvar unit = 0; unit < 512; unit++) begin : g_window
    localparam int COPY = unit / 64;
    logic [3:0] kept;
    logic       beat_select;
    logic [3:0] from_x1;
    logic [3:0] from_x2;
    logic [3:0] from_x4;

    if (unit % 16 == 15) begin : g_group_end
      assign below_fill[unit] = group_below_q[unit/16];
    end else begin : g_inside
      assign below_fill[unit] = group_below_q[unit/16] | (group_partial_q[unit/16] & offset_below_q[unit%16]);
    end

    if (unit + 60 < 512) begin : g_x1
      assign from_x1 = {4{shift_x1_q[COPY]}} & window_q[4*(unit+60) +: 4];
    end else begin : g_x1_none
      assign from_x1 = 4'd0;
    end

    if (unit + 120 < 512) begin : g_x2
      assign from_x2 = {4{shift_x2_q[COPY]}} & window_q[4*(unit+120) +: 4];
    end else begin : g_x2_none
      assign from_x2 = 4'd0;
    end

    if (unit + 240 < 512) begin : g_x4
      assign from_x4 = {4{shift_x4_q[COPY]}} & window_q[4*(unit+240) +: 4];
    end else begin : g_x4_none
      assign from_x4 = 4'd0;
    end

    assign kept = ({4{hold_q[COPY]}} & window_q[4*unit +: 4]) | from_x1 | from_x2 | from_x4;

    if (unit < 256) begin : g_low
      assign beat_select = ~below_fill[unit];
    end else begin : g_high
      assign beat_select = ~below_fill[unit] & below_fill[unit-256];
    end

    assign window_d[4*unit +: 4] = ({4{below_fill[unit]}} & kept) | ({4{beat_select}} & rotated[8][4*(unit%256) +: 4]);
  end

  // bits above the fill level are don't care, so the window loads every cycle
  always_ff @(posedge clk) begin
    window_q <= window_d;
  end

  // Word queue, written from the window bottom and read at the distributor's push. Words are held inverted,
  // so the kit's inverting flop outputs need no inverters on either side.
  always_ff @(posedge clk) begin
    if (write_enable_q[0])
      word_n_q[0] <= ~window_q[959:0];
    if (write_enable_q[1])
      word_n_q[1] <= ~window_q[959:0];
  end

  for (genvar slice = 0; slice < 4; slice++) begin : g_read
    assign word_data[240*slice +: 240] = ({240{read_second_q[slice]}} & ~word_n_q[1][240*slice +: 240]) | ({240{read_first_q[slice]}} & ~word_n_q[0][240*slice +: 240]);
  end

  assign beat_take = take_copy_q;
  assign beat_take_next = take_d;
  assign advance = advance_q;
  assign word_valid = count_q != 2'd0;
  assign push_pending = (count_q != 2'd0) | advance_q;
  assign empty = (fill_q == 10'd0) & ~advance_q & (count_q == 2'd0);

endmodule
