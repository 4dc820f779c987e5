module flm_replay_ctrl (
  input  logic        clk,
  input  logic        reset,
  input  logic        rl_ack_valid,
  input  logic [9:0]  rl_ack_seq,
  input  logic        rl_nak_valid,
  input  logic [9:0]  rl_nak_seq,
  input  logic        rl_rx_seq_valid,
  input  logic [9:0]  rl_rx_seq,
  input  logic        rl_rx_nak_valid,
  input  logic [9:0]  rl_rx_nak_seq,
  input  logic        enable_sync,
  input  logic [1:0]  cfg_width,
  input  logic [15:0] cfg_timeout,
  output logic        build_allowed,
  output logic        build_empty_only,
  output logic [7:0]  column_empty_only,
  output logic [4:0]  write_slot,
  output logic [9:0]  write_seq,
  output logic        rx_ack_valid,
  output logic [9:0]  rx_ack_seq,
  output logic        rx_nak_pending,
  output logic [9:0]  rx_nak_seq,
  input  logic        rx_nak_taken,
  input  logic        flit_start,
  input  logic        flit_built,
  input  logic        flit_has_transaction,
  input  logic        flit_committed,
  output logic        send_valid,
  output logic [4:0]  send_slot,
  output logic        send_replay,
  input  logic        send_take,
  output logic        link_running,
  output logic [1:0]  width,
  input  logic        link_idle,
  input  logic        read_idle,
  output logic        ack_event,
  output logic        nak_event,
  output logic        timeout_event,
  output logic [1:0]  ignored_event
);

  localparam int SLOTS = 25;
  localparam logic [1:0] STOPPED = 2'd0;
  localparam logic [1:0] RUNNING = 2'd1;
  localparam logic [1:0] DRAINING = 2'd2;

  function automatic logic [4:0] slot_index(input logic [SLOTS-1:0] onehot);
    slot_index = 5'd0;
    for (int s = 0; s < SLOTS; s++) begin
      if (onehot[s]) begin
        slot_index = slot_index | 5'(s);
      end
    end
  endfunction

  function automatic logic [4:0] slot_after(input logic [4:0] slot);
    slot_after = (slot == 5'(SLOTS - 1)) ? 5'd0 : slot + 5'd1;
  endfunction

  // input register
  logic       ack_valid_q;
  logic [9:0] ack_seq_q;
  logic       nak_valid_q;
  logic [9:0] nak_seq_q;
  logic       rx_seq_valid_q;
  logic [9:0] rx_seq_q;
  logic       rx_nak_valid_q;
  logic [9:0] rx_nak_seq_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      ack_valid_q <= 1'b0;
      nak_valid_q <= 1'b0;
      rx_seq_valid_q <= 1'b0;
      rx_nak_valid_q <= 1'b0;
    end else begin
      ack_valid_q <= rl_ack_valid;
      nak_valid_q <= rl_nak_valid;
      rx_seq_valid_q <= rl_rx_seq_valid;
      rx_nak_valid_q <= rl_rx_nak_valid;
    end
  end

  always_ff @(posedge clk) begin
    ack_seq_q <= rl_ack_seq;
    nak_seq_q <= rl_nak_seq;
    rx_seq_q <= rl_rx_seq;
    rx_nak_seq_q <= rl_rx_nak_seq;
  end

  // state
  logic [1:0]       link_state;
  logic [15:0]      timeout;
  logic [9:0]       seq_table [SLOTS];
  logic [SLOTS-1:0] stored;
  logic [SLOTS-1:0] sent;
  logic [SLOTS-1:0] carries;
  logic [4:0]       retire_slot;
  logic [9:0]       oldest_seq;
  logic [9:0]       read_seq;
  logic [9:0]       sent_seq;
  logic             pending;
  logic [4:0]       read_slot;
  logic             read_busy;
  logic [1:0]       unsent_count;
  logic [1:0]       committed_count;
  logic [4:0]       build_slot;
  logic [5:0]       started_count;
  logic [15:0]      timer;

  logic active;
  logic first_send;
  logic [SLOTS-1:0] in_window;

  assign active = link_state != STOPPED;
  assign first_send = send_take & ~send_replay;
  assign in_window = stored & sent;

  // compare with every slot
  logic [9:0]       ack_distance [SLOTS];
  logic [9:0]       nak_distance [SLOTS];
  logic [SLOTS-1:0] ack_match;
  logic [SLOTS-1:0] nak_match;
  logic [SLOTS-1:0] ack_covers;
  logic [SLOTS-1:0] nak_covers;

  for (genvar s = 0; s < SLOTS; s++) begin : compare
    assign ack_distance[s] = ack_seq_q - seq_table[s];
    assign nak_distance[s] = seq_table[s] - nak_seq_q;
    assign ack_match[s] = in_window[s] & (seq_table[s] == ack_seq_q);
    assign nak_match[s] = in_window[s] & (seq_table[s] == nak_seq_q);
    assign ack_covers[s] = in_window[s] & ~ack_distance[s][9];
    assign nak_covers[s] = in_window[s] & nak_distance[s][9];
  end

  // retire and rewind decision
  logic [9:0]       nak_to_ack;
  logic             ack_acts;
  logic             nak_acts;
  logic             nak_retires;
  logic [SLOTS-1:0] retire;
  logic [4:0]       ack_next_slot;
  logic [4:0]       nak_slot;
  logic [9:0]       ack_next_seq;

  assign nak_to_ack = ack_seq_q - nak_seq_q;
  assign ack_acts = ack_valid_q & active & (|ack_match);
  assign nak_acts = nak_valid_q & active & (|nak_match) & ~(ack_acts & ~nak_to_ack[9]);
  assign nak_retires = nak_acts & (nak_seq_q != oldest_seq);
  assign retire = nak_acts ? nak_covers : (ack_acts ? ack_covers : '0);
  assign ack_next_slot = slot_index({ack_match[SLOTS-2:0], ack_match[SLOTS-1]});
  assign nak_slot = slot_index(nak_match);
  assign ack_next_seq = ack_seq_q + 10'd1;

  logic [4:0] retire_slot_next;
  logic [9:0] oldest_seq_next;

  always_comb begin
    retire_slot_next = retire_slot;
    oldest_seq_next = oldest_seq;
    if (nak_acts) begin
      retire_slot_next = nak_slot;
      oldest_seq_next = nak_seq_q;
    end else if (ack_acts) begin
      retire_slot_next = ack_next_slot;
      oldest_seq_next = ack_next_seq;
    end
  end

  // hold the start for seven cycles after a core reset, because a cfg reset asserted together with it
  // can clear the enable that late in clk_core
  logic [2:0] settle_count;
  logic       settled;

  assign settled = settle_count == 3'd7;

  always_ff @(posedge clk) begin
    if (reset) begin
      settle_count <= 3'd0;
    end else if (~settled) begin
      settle_count <= settle_count + 3'd1;
    end
  end

  // link state
  logic       start_link;
  logic       stop_link;
  logic [5:0] started_last;
  logic [5:0] started_next;
  logic       no_transaction;
  logic [1:0] link_state_next;

  // a flit still in the packer or the crc stage would commit into the new window, so the start waits for it
  assign start_link = (link_state == STOPPED) & enable_sync & link_idle & (unsent_count == committed_count) & settled;
  assign no_transaction = ~|(stored & carries);

  always_comb begin
    case (width)
      2'd0: started_last = 6'd11;
      2'd1: started_last = 6'd23;
      default: started_last = 6'd47;
    endcase
    started_next = started_count;
    if (send_take) begin
      started_next = (started_count == started_last) ? 6'd0 : started_count + 6'd1;
    end
  end

  assign stop_link = (link_state == DRAINING) & (started_next == 6'd0) & no_transaction;

  always_comb begin
    link_state_next = link_state;
    if (start_link) begin
      link_state_next = RUNNING;
    end else if ((link_state == RUNNING) & ~enable_sync) begin
      link_state_next = DRAINING;
    end else if (stop_link) begin
      link_state_next = STOPPED;
    end
  end

  // timer and rewinds to the oldest flit
  logic expire;
  logic full_rewind;
  logic window_empty;

  assign window_empty = oldest_seq == sent_seq;
  assign expire = active & (timeout != 16'd0) & (timer >= timeout) & ~ack_acts & ~nak_retires;
  assign full_rewind = active & stored[write_slot] & (unsent_count == 2'd0) & ~send_replay & ~pending & ~ack_acts & ~nak_acts;

  // read pointer
  logic [4:0] send_slot_next;
  logic [9:0] read_seq_next;
  logic [9:0] sent_seq_next;
  logic       pending_next;
  logic       replay_next;
  logic [4:0] hold_slot;
  logic [9:0] hold_seq;
  logic [9:0] clamp_distance;
  logic       clamp;

  assign sent_seq_next = first_send ? sent_seq + 10'd1 : sent_seq;
  assign hold_slot = send_take ? slot_after(send_slot) : send_slot;
  assign hold_seq = send_take ? read_seq + 10'd1 : read_seq;

  assign clamp_distance = ack_seq_q - hold_seq;
  assign clamp = ack_acts & ~clamp_distance[9];

  // a rewind that an ack overtakes moves to the oldest flit left, so it never names a free slot
  always_comb begin
    send_slot_next = hold_slot;
    read_seq_next = hold_seq;
    pending_next = pending & ~send_take;
    if (send_take) begin
      replay_next = send_replay & (read_seq + 10'd1 != sent_seq);
    end else begin
      replay_next = send_replay;
    end
    if (nak_acts) begin
      send_slot_next = nak_slot;
      read_seq_next = nak_seq_q;
      pending_next = 1'b1;
      replay_next = 1'b1;
    end else if (expire | full_rewind) begin
      send_slot_next = retire_slot;
      read_seq_next = oldest_seq;
      pending_next = 1'b1;
      replay_next = 1'b1;
    end else if (clamp) begin
      send_slot_next = ack_next_slot;
      read_seq_next = ack_next_seq;
      pending_next = pending_next & (ack_next_seq != sent_seq_next);
      replay_next = ack_next_seq != sent_seq_next;
    end
  end

  // counts and the slot being read
  logic [1:0] unsent_next;
  logic [1:0] committed_next;
  logic [4:0] write_slot_next;
  logic [4:0] read_slot_next;
  logic       read_busy_next;
  logic       write_blocked;
  logic       link_on_next;

  assign unsent_next = unsent_count + {1'b0, flit_start} - {1'b0, first_send};
  assign committed_next = committed_count + {1'b0, flit_committed} - {1'b0, first_send};
  assign write_slot_next = flit_start ? slot_after(write_slot) : write_slot;
  assign read_slot_next = send_take ? send_slot : read_slot;
  // the mapper reads a flit over several cycles, so its slot is not rewritten before another take or until the
  // mapper has no flit active and no beat in flight; the read side's own idle ends the hold, since a partial
  // lane word can keep the shifter window, and so link_idle, low with nothing left to push it out
  assign read_busy_next = send_take | (read_busy & ~read_idle);
  assign link_on_next = (link_state_next != STOPPED) & ~start_link;

  // the full test reads the registered table, so a retire frees the slot one cycle late
  assign write_blocked = (flit_start ? stored[slot_after(write_slot)] : stored[write_slot]) |
                         (read_busy_next & (read_slot_next == write_slot_next));

  // per-slot tables
  always_ff @(posedge clk) begin
    if (reset | start_link) begin
      stored <= '0;
      sent <= '0;
      carries <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (flit_start & (write_slot == 5'(s))) begin
          stored[s] <= 1'b1;
          carries[s] <= ~build_empty_only;
        end else begin
          stored[s] <= stored[s] & ~retire[s];
          if (flit_built & (build_slot == 5'(s))) begin
            carries[s] <= flit_has_transaction;
          end
        end
        if (first_send & (send_slot == 5'(s))) begin
          sent[s] <= 1'b1;
        end else begin
          sent[s] <= sent[s] & ~retire[s];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (flit_start & (write_slot == 5'(s))) begin
        seq_table[s] <= write_seq;
      end
    end
  end

  // pointers and counts
  always_ff @(posedge clk) begin
    if (reset | start_link) begin
      write_slot <= 5'd0;
      write_seq <= 10'd0;
      retire_slot <= 5'd0;
      oldest_seq <= 10'd0;
      send_slot <= 5'd0;
      read_seq <= 10'd0;
      sent_seq <= 10'd0;
      pending <= 1'b0;
      read_busy <= 1'b0;
      unsent_count <= 2'd0;
      committed_count <= 2'd0;
      started_count <= 6'd0;
    end else begin
      write_slot <= write_slot_next;
      if (flit_start) begin
        write_seq <= write_seq + 10'd1;
      end
      retire_slot <= retire_slot_next;
      oldest_seq <= oldest_seq_next;
      send_slot <= send_slot_next;
      read_seq <= read_seq_next;
      sent_seq <= sent_seq_next;
      pending <= pending_next;
      read_busy <= read_busy_next;
      unsent_count <= unsent_next;
      committed_count <= committed_next;
      started_count <= started_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_slot <= 5'd0;
      build_slot <= 5'd0;
    end else begin
      read_slot <= read_slot_next;
      if (flit_start) begin
        build_slot <= write_slot;
      end
    end
  end

  // timer
  always_ff @(posedge clk) begin
    if (reset | start_link | ~active | (timeout == 16'd0)) begin
      timer <= 16'd0;
    end else if (ack_acts | nak_retires | expire | (send_take & pending)) begin
      timer <= 16'd0;
    end else if (~window_empty) begin
      timer <= timer + 16'd1;
    end
  end

  // link state and configuration taken at enable
  always_ff @(posedge clk) begin
    if (reset) begin
      link_state <= STOPPED;
      width <= 2'd0;
      timeout <= 16'd0;
    end else begin
      link_state <= link_state_next;
      if (start_link) begin
        width <= cfg_width;
        timeout <= cfg_timeout;
      end
    end
  end

  // output levels
  always_ff @(posedge clk) begin
    if (reset) begin
      send_valid <= 1'b0;
      send_replay <= 1'b0;
      build_allowed <= 1'b0;
      build_empty_only <= 1'b1;
    end else begin
      send_replay <= link_on_next & replay_next;
      send_valid <= link_on_next & (replay_next | (committed_next != 2'd0));
      build_allowed <= link_on_next & (unsent_next < 2'd2) & ~write_blocked;
      // a flit begun in the drain can finish after the stop and is never sent, so it stays empty too
      build_empty_only <= link_state_next != RUNNING;
    end
  end

  // The packer's slot selects reach all 1,024 write data bits, so each bank column gets its own copy of the
  // empty-only level. The copies are kept apart in synthesis.
  for (genvar column = 0; column < 8; column++) begin : g_empty_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        column_empty_only[column] <= 1'b1;
      end else begin
        column_empty_only[column] <= link_state_next != RUNNING;
      end
    end
  end

  assign link_running = active;

  // event pulses
  always_ff @(posedge clk) begin
    if (reset) begin
      ack_event <= 1'b0;
      nak_event <= 1'b0;
      timeout_event <= 1'b0;
      ignored_event <= 2'd0;
    end else begin
      ack_event <= ack_acts;
      nak_event <= nak_acts;
      timeout_event <= expire;
      ignored_event <= {1'b0, ack_valid_q & ~ack_acts} + {1'b0, nak_valid_q & ~nak_acts};
    end
  end

  // piggybacked ack and nak request
  always_ff @(posedge clk) begin
    if (reset) begin
      rx_ack_valid <= 1'b0;
      rx_ack_seq <= 10'd0;
      rx_nak_pending <= 1'b0;
      rx_nak_seq <= 10'd0;
    end else begin
      rx_ack_valid <= rx_seq_valid_q | (rx_ack_valid & ~start_link);
      if (rx_seq_valid_q) begin
        rx_ack_seq <= rx_seq_q;
      end else if (start_link) begin
        rx_ack_seq <= 10'd0;
      end
      rx_nak_pending <= rx_nak_valid_q | (rx_nak_pending & ~rx_nak_taken & ~start_link);
      if (rx_nak_valid_q) begin
        rx_nak_seq <= rx_nak_seq_q;
      end
    end
  end

endmodule
