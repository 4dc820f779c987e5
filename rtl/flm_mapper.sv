module flm_mapper (
  input  logic          clk,
  input  logic          reset,
  input  logic [1:0]    width,
  input  logic          link_running,
  input  logic          send_valid,
  input  logic [4:0]    send_slot,
  input  logic          send_replay,
  output logic          send_take,
  output logic          rd_en,
  output logic [6:0]    rd_addr,
  output logic          rd_capture,
  input  logic [1023:0] rd_data,
  output logic          beat_valid,
  output logic          beat_last,
  output logic [1023:0] beat_data,
  input  logic          beat_take,
  input  logic          push,
  input  logic          window_empty,
  output logic          idle,
  output logic          busy
);

  logic          awake_q;
  logic          flit_active_q;
  logic [2:0]    beat_q;
  logic [6:0]    address_q;
  logic [6:0]    slot_address;
  logic          start_allowed;
  logic          last_beat;

  logic          pointer_valid_q;
  logic          pointer_last_q;
  logic          sram_valid_q;
  logic          sram_last_q;
  logic          channel_valid_q;
  logic          channel_last_q;
  logic          capture_q;
  logic [1:0]    gather_count_q;
  logic [1023:0] gather_q [3];
  logic          gather_last_q [3];

  logic          gather_load;
  logic [1:0]    gather_fill;
  logic [1:0]    gather_count_d;
  logic          sram_valid_d;
  logic          channel_valid_d;
  logic          capture_d;

  logic [7:0]    word_size;
  logic [10:0]   read_ahead_limit;
  logic [10:0]   committed_q;
  logic [10:0]   committed_d;
  logic [10:0]   committed_pushed;
  logic [10:0]   issued_size;
  logic          within_limit;

  // sizes in 4-bit units
  always_comb begin
    case (width)
      2'd1:    word_size = 8'd120;
      2'd2:    word_size = 8'd240;
      default: word_size = 8'd60;
    endcase
  end

  // seven lane word groups is the least read-ahead that keeps every width at full rate
  assign read_ahead_limit = 11'd7 * {3'b0, word_size};

  // gather queue, entry 0 feeds the window
  assign gather_fill = gather_count_q - {1'b0, beat_take};
  assign gather_load = channel_valid_q & (gather_fill != 2'd3);
  assign gather_count_d = gather_fill + {1'b0, gather_load};

  always_ff @(posedge clk) begin
    if (gather_load && gather_fill == 2'd0) begin
      gather_q[0] <= rd_data;
      gather_last_q[0] <= channel_last_q;
    end else if (beat_take) begin
      gather_q[0] <= gather_q[1];
      gather_last_q[0] <= gather_last_q[1];
    end
    if (gather_load && gather_fill == 2'd1) begin
      gather_q[1] <= rd_data;
      gather_last_q[1] <= channel_last_q;
    end else if (beat_take) begin
      gather_q[1] <= gather_q[2];
      gather_last_q[1] <= gather_last_q[2];
    end
    if (gather_load && gather_fill == 2'd2) begin
      gather_q[2] <= rd_data;
      gather_last_q[2] <= channel_last_q;
    end
  end

  // read pipeline occupancy after this edge
  assign channel_valid_d = (channel_valid_q & ~gather_load) | capture_q;
  assign sram_valid_d = pointer_valid_q | (sram_valid_q & ~capture_q);

  // capture only into a channel register that is empty or sure to empty
  assign capture_d = sram_valid_d & (~channel_valid_d | (gather_count_d != 2'd3));

  // beat issue
  // awake_q is busy registered on the gated clock. A beat is issued only while it is set, since the edge that
  // records the beat could otherwise be gated off.
  // The limit also keeps reads from overrunning an sram output that no capture has taken. That needs three
  // queued beats, a held beat, full channel and sram registers and over 1,024 bits in the window, which is
  // more than seven lane word groups at any width.
  assign within_limit = committed_q <= read_ahead_limit;
  assign start_allowed = send_valid & link_running;
  assign rd_en = awake_q & within_limit & (flit_active_q | start_allowed);
  assign send_take = rd_en & ~flit_active_q;
  assign slot_address = {send_slot, 2'b00} + {2'b00, send_slot};
  assign rd_addr = flit_active_q ? address_q : slot_address;
  assign rd_capture = capture_q;
  assign last_beat = flit_active_q & (beat_q == 3'd4);

  always_ff @(posedge clk) begin
    if (rd_en) begin
      address_q <= rd_addr + 7'd1;
      pointer_last_q <= last_beat;
    end
    if (pointer_valid_q)
      sram_last_q <= pointer_last_q;
    if (capture_q)
      channel_last_q <= sram_last_q;
  end

  // window fill plus beats in flight
  assign committed_pushed = committed_q - {3'b0, word_size};
  assign issued_size = last_beat ? 11'd261 : 11'd256;

  always_comb begin
    case ({push, rd_en})
      2'b00:   committed_d = committed_q;
      2'b01:   committed_d = committed_q + issued_size;
      2'b10:   committed_d = committed_pushed;
      default: committed_d = committed_pushed + issued_size;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      awake_q <= 1'b0;
      flit_active_q <= 1'b0;
      beat_q <= 3'd0;
      pointer_valid_q <= 1'b0;
      sram_valid_q <= 1'b0;
      channel_valid_q <= 1'b0;
      capture_q <= 1'b0;
      gather_count_q <= 2'd0;
      committed_q <= 11'd0;
    end else begin
      awake_q <= busy;
      if (rd_en) begin
        flit_active_q <= ~last_beat;
        beat_q <= last_beat ? 3'd0 : beat_q + 3'd1;
      end
      pointer_valid_q <= rd_en;
      sram_valid_q <= sram_valid_d;
      channel_valid_q <= channel_valid_d;
      capture_q <= capture_d;
      gather_count_q <= gather_count_d;
      committed_q <= committed_d;
    end
  end

  assign beat_valid = gather_count_q != 2'd0;
  assign beat_last = gather_last_q[0];
  assign beat_data = gather_q[0];

  assign idle = ~flit_active_q & ~pointer_valid_q & ~sram_valid_q & ~channel_valid_q & (gather_count_q == 2'd0);
  assign busy = ~idle | start_allowed | ~window_empty;

endmodule
