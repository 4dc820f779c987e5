module flm_shifter (
  input  logic          clk,
  input  logic          reset,
  input  logic [1:0]    width,
  input  logic          beat_valid,
  input  logic          beat_last,
  input  logic [1023:0] beat_data,
  output logic          beat_take,
  input  logic          push,
  output logic          word_ready,
  output logic [959:0]  word_data,
  output logic          push_pending,
  output logic          empty
);

  // fill level and sizes in 4-bit units
  logic [9:0]    fill_q;
  logic [9:0]    fill_d;
  logic [9:0]    fill_pushed;
  logic [7:0]    word_size;
  logic [8:0]    held_size;
  logic          word_ready_q;
  logic [3:0]    room_q;
  logic [3:0]    room_d;
  logic          room;
  logic          write;

  logic          held_valid_q;
  logic          held_last_q;
  logic [1023:0] held_q;
  logic [1023:0] held_d;
  logic [1023:0] held_next;
  logic [1023:0] held_shifted;
  logic [7:0]    rotate_amount_q;
  logic [7:0]    rotate_amount_d;
  logic          held_valid_d;
  logic          held_last_d;
  logic [1023:0] rotated [9];

  logic [2047:0] window_q;
  logic [2047:0] window_d;
  logic [2047:0] window_shifted;
  logic [31:0]   group_below;
  logic [31:0]   group_partial;
  logic [14:0]   offset_below;
  logic [511:0]  below_fill;
  logic [3007:0] merged;

  always_comb begin
    case (width)
      2'd1:    word_size = 8'd120;
      2'd2:    word_size = 8'd240;
      default: word_size = 8'd60;
    endcase
  end

  // room for the held beat, with and without this cycle's push
  assign room = push ? (held_last_q ? room_q[3] : room_q[2]) : (held_last_q ? room_q[1] : room_q[0]);

  assign write = held_valid_q & room;
  assign beat_take = beat_valid & (~held_valid_q | write);
  assign held_size = held_last_q ? 9'd261 : 9'd256;

  // fill level
  assign fill_pushed = fill_q - {2'b0, word_size};

  always_comb begin
    case ({push, write})
      2'b00:   fill_d = fill_q;
      2'b01:   fill_d = fill_q + {1'b0, held_size};
      2'b10:   fill_d = fill_pushed;
      default: fill_d = fill_pushed + {1'b0, held_size};
    endcase
  end

  // compare the next fill level a cycle ahead
  assign room_d[0] = fill_d <= 10'd256;
  assign room_d[1] = fill_d <= 10'd251;
  assign room_d[2] = fill_d <= 10'd256 + {2'b0, word_size};
  assign room_d[3] = fill_d <= 10'd251 + {2'b0, word_size};

  assign held_valid_d = beat_take | (held_valid_q & ~write);
  assign held_last_d = beat_take ? beat_last : held_last_q;

  // a beat 4 that stays held moves the next write 5 units up, since 1044 bits is 261 units
  assign rotate_amount_d = fill_d[7:0] + ((held_valid_d & held_last_d) ? 8'd5 : 8'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_q <= 10'd0;
      word_ready_q <= 1'b0;
      room_q <= 4'b1111;
      held_valid_q <= 1'b0;
      held_last_q <= 1'b0;
      rotate_amount_q <= 8'd0;
    end else begin
      fill_q <= fill_d;
      word_ready_q <= fill_d >= {2'b0, word_size};
      room_q <= room_d;
      held_valid_q <= held_valid_d;
      held_last_q <= held_last_d;
      rotate_amount_q <= rotate_amount_d;
    end
  end

  // next beat rotated to its write position, modulo 1024 bits
  assign rotated[0] = beat_data;

  for (genvar stage = 0; stage < 8; stage++) begin : g_rotate
    localparam int STEP = 4 << stage;
    assign rotated[stage+1] = rotate_amount_q[stage] ? {rotated[stage][1023-STEP:0], rotated[stage][1023:1024-STEP]} : rotated[stage];
  end

  // a held beat follows the window down on every push
  assign held_next = beat_take ? rotated[8] : held_q;

  assign held_shifted = width == 2'd2 ? {held_next[959:0], held_next[1023:960]} : width == 2'd1 ? {held_next[479:0], held_next[1023:480]} : {held_next[239:0], held_next[1023:240]};
  assign held_d = push ? held_shifted : held_next;

  always_ff @(posedge clk) begin
    held_q <= held_d;
  end

  // fill level as a thermometer, decoded in groups of 16 units
  for (genvar group = 0; group < 32; group++) begin : g_group
    assign group_below[group] = fill_q[9:4] > 6'(group);
    assign group_partial[group] = fill_q[9:4] == 6'(group);
  end

  for (genvar offset = 0; offset < 15; offset++) begin : g_offset
    assign offset_below[offset] = fill_q[3:0] > 4'(offset);
  end

  for (genvar nibble = 0; nibble < 512; nibble++) begin : g_below
    if (nibble % 16 == 15) begin : g_group_end
      assign below_fill[nibble] = group_below[nibble/16];
    end else begin : g_inside
      assign below_fill[nibble] = group_below[nibble/16] | (group_partial[nibble/16] & offset_below[nibble%16]);
    end
  end

  // old contents below the fill level, the held beat above it, zero pad above the beat
  for (genvar nibble = 0; nibble < 752; nibble++) begin : g_merge
    if (nibble < 256) begin : g_low
      assign merged[4*nibble +: 4] = below_fill[nibble] ? window_q[4*nibble +: 4] : held_q[4*nibble +: 4];
    end else if (nibble < 512) begin : g_mid
      assign merged[4*nibble +: 4] = below_fill[nibble] ? window_q[4*nibble +: 4] : below_fill[nibble-256] ? held_q[4*(nibble-256) +: 4] : 4'd0;
    end else begin : g_high
      assign merged[4*nibble +: 4] = below_fill[nibble-256] ? held_q[4*(nibble-512) +: 4] : 4'd0;
    end
  end

  // drop one lane word group from the bottom
  assign window_shifted = width == 2'd2 ? merged[3007:960] : width == 2'd1 ? merged[2527:480] : merged[2287:240];
  assign window_d = push ? window_shifted : merged[2047:0];

  // bits above the fill level are don't care, so the window loads every cycle
  always_ff @(posedge clk) begin
    window_q <= window_d;
  end

  assign word_ready = word_ready_q;
  assign word_data = window_q[959:0];
  assign push_pending = word_ready_q | held_valid_q;
  assign empty = (fill_q == 10'd0) & ~held_valid_q;

endmodule
