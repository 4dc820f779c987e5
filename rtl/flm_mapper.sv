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
  output logic          beat_valid_next,
  output logic          beat_last_next,
  output logic [1023:0] beat_data,
  input  logic          beat_take,
  input  logic          beat_take_next,
  input  logic          advance,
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
  logic          issue_allowed;
  logic          last_beat;

  logic [7:0]    word_size;
  logic [10:0]   read_ahead_limit;
  logic [10:0]   committed_q;
  logic [10:0]   committed_d;
  logic [10:0]   committed_left;
  logic [10:0]   issued_size;
  logic          within_limit_q;
  logic [2:0]    flight_q;
  logic [2:0]    flight_d;
  logic          flight_room_q;

  logic          pointer_valid_q;
  logic          pointer_last_q;
  logic          sram_valid_q;
  logic          sram_valid_d;
  logic          sram_last_q;
  logic          channel_valid_q;
  logic          channel_valid_d;
  logic          channel_last_q;
  logic          capture_q;
  logic          capture_d;
  logic          gather_load_q;
  logic          gather_load_d;
  logic [1:0]    gather_count_q;
  logic [1:0]    gather_count_d;
  logic [1023:0] head_n_q;
  logic [1023:0] second_q;
  logic [1:0]    gather_last_q;
  logic [3:0]    gather_full_q;
  logic [3:0]    gather_open_q;
  logic          head_load;
  logic          second_load;

  // sizes in 4-bit units
  always_comb begin
    case (width)
      2'd1:    word_size = 8'd120;
      2'd2:    word_size = 8'd240;
      default: word_size = 8'd60;
    endcase
  end

  // Six lane word groups is the least read-ahead that keeps x1 and x2 at full rate. At x4 only the beats in
  // flight limit it, since the packer needs every flit started early to keep up.
  assign read_ahead_limit = 11'd6 * {3'b0, word_size};

  // beat issue
  // A beat is issued only while awake_q (busy registered on the gated clock) is set, since the edge that
  // records it could otherwise be gated off.
  // At most four beats are in flight, one each for the sram output, the channel register and the two gather
  // entries, so no sram read overwrites a beat not yet captured. The room flag already counts the take
  // decided for the coming cycle.
  assign start_allowed = send_valid & link_running;
  assign issue_allowed = awake_q & within_limit_q & flight_room_q;
  assign send_take = issue_allowed & start_allowed & ~flit_active_q;
  assign rd_en = issue_allowed & (flit_active_q | start_allowed);
  assign slot_address = {send_slot, 2'b00} + {2'b00, send_slot};
  assign rd_addr = flit_active_q ? address_q : slot_address;
  assign last_beat = flit_active_q & (beat_q == 3'd4);

  // window fill plus beats in flight
  assign issued_size = last_beat ? 11'd261 : 11'd256;
  assign committed_left = advance ? committed_q - {3'b0, word_size} : committed_q;
  assign committed_d = rd_en ? committed_left + issued_size : committed_left;
  assign flight_d = flight_q + {2'b0, rd_en} - {2'b0, beat_take};

  // read pipeline occupancy after this edge
  assign sram_valid_d = pointer_valid_q | (sram_valid_q & ~capture_q);
  assign channel_valid_d = capture_q | (channel_valid_q & ~gather_load_q);
  assign gather_count_d = gather_count_q + {1'b0, gather_load_q} - {1'b0, beat_take};

  // a beat moves only into a stage that is empty or sure to empty, decided a cycle ahead
  assign gather_load_d = channel_valid_d & (gather_count_d != 2'd2);
  assign capture_d = sram_valid_d & (~channel_valid_d | gather_load_d);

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

  always_ff @(posedge clk) begin
    if (reset) begin
      awake_q <= 1'b0;
      flit_active_q <= 1'b0;
      beat_q <= 3'd0;
      committed_q <= 11'd0;
      within_limit_q <= 1'b0;
      flight_q <= 3'd0;
      flight_room_q <= 1'b0;
      pointer_valid_q <= 1'b0;
      sram_valid_q <= 1'b0;
      channel_valid_q <= 1'b0;
      capture_q <= 1'b0;
      gather_load_q <= 1'b0;
      gather_count_q <= 2'd0;
    end else begin
      awake_q <= busy;
      if (rd_en) begin
        flit_active_q <= ~last_beat;
        beat_q <= last_beat ? 3'd0 : beat_q + 3'd1;
      end
      committed_q <= committed_d;
      within_limit_q <= (width == 2'd2) | (committed_d <= read_ahead_limit);
      flight_q <= flight_d;
      flight_room_q <= (flight_d <= 3'd3) | beat_take_next;
      pointer_valid_q <= rd_en;
      sram_valid_q <= sram_valid_d;
      channel_valid_q <= channel_valid_d;
      capture_q <= capture_d;
      gather_load_q <= gather_load_d;
      gather_count_q <= gather_count_d;
    end
  end

  // gather queue, the head feeds the shifter
  assign head_load = gather_count_q == 2'd0 ? gather_load_q : gather_count_q == 2'd1 ? gather_load_q & beat_take : beat_take;
  assign second_load = gather_load_q & (gather_count_q == 2'd1) & ~beat_take;

  // one copy of the entry select for each quarter of the beat
  for (genvar copy = 0; copy < 4; copy++) begin : g_gather_select
    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        gather_full_q[copy] <= 1'b0;
        gather_open_q[copy] <= 1'b1;
      end else begin
        gather_full_q[copy] <= gather_count_d == 2'd2;
        gather_open_q[copy] <= gather_count_d != 2'd2;
      end
    end
  end

  // The head is held inverted. The kit's flops have only an inverting output, which then drives the shifter
  // with no inverter.
  for (genvar slice = 0; slice < 4; slice++) begin : g_gather
    always_ff @(posedge clk) begin
      if (head_load)
        head_n_q[256*slice +: 256] <= ~(({256{gather_full_q[slice]}} & second_q[256*slice +: 256]) | ({256{gather_open_q[slice]}} & rd_data[256*slice +: 256]));
    end
  end

  always_ff @(posedge clk) begin
    if (second_load)
      second_q <= rd_data;
  end

  always_ff @(posedge clk) begin
    if (head_load)
      gather_last_q[0] <= gather_count_q == 2'd2 ? gather_last_q[1] : channel_last_q;
    if (second_load)
      gather_last_q[1] <= channel_last_q;
  end

  assign beat_valid_next = gather_count_d != 2'd0;
  assign beat_last_next = head_load ? (gather_count_q == 2'd2 ? gather_last_q[1] : channel_last_q) : gather_last_q[0];
  assign beat_data = ~head_n_q;
  assign rd_capture = capture_q;

  assign idle = ~flit_active_q & (flight_q == 3'd0);
  assign busy = ~idle | start_allowed | ~window_empty;

endmodule
