module flm_counters (
  input  logic        clk,
  input  logic        reset,
  input  logic        tx_event,
  input  logic        replay_event,
  input  logic        tl0_event,
  input  logic        tl1_event,
  input  logic        ack_event,
  input  logic        nak_event,
  input  logic        timeout_event,
  input  logic [1:0]  ignored_event,
  input  logic        snapshot_req_sync,
  input  logic [2:0]  snapshot_select,
  output logic        snapshot_ack,
  output logic [31:0] snapshot_data
);

  logic [31:0] tx_count;
  logic [31:0] replay_count;
  logic [31:0] tl0_count;
  logic [31:0] tl1_count;
  logic [31:0] ack_count;
  logic [31:0] nak_count;
  logic [31:0] timeout_count;
  logic [31:0] ignored_count;

  // events are registered first, since some come from deep in the read side
  logic       tx_q;
  logic       replay_q;
  logic       tl0_q;
  logic       tl1_q;
  logic       ack_q;
  logic       nak_q;
  logic       timeout_q;
  logic [1:0] ignored_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      tx_q <= 1'b0;
      replay_q <= 1'b0;
      tl0_q <= 1'b0;
      tl1_q <= 1'b0;
      ack_q <= 1'b0;
      nak_q <= 1'b0;
      timeout_q <= 1'b0;
      ignored_q <= 2'd0;
    end else begin
      tx_q <= tx_event;
      replay_q <= replay_event;
      tl0_q <= tl0_event;
      tl1_q <= tl1_event;
      ack_q <= ack_event;
      nak_q <= nak_event;
      timeout_q <= timeout_event;
      ignored_q <= ignored_event;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tx_count <= 32'd0;
      replay_count <= 32'd0;
      tl0_count <= 32'd0;
      tl1_count <= 32'd0;
      ack_count <= 32'd0;
      nak_count <= 32'd0;
      timeout_count <= 32'd0;
      ignored_count <= 32'd0;
    end else begin
      tx_count <= tx_count + {31'd0, tx_q};
      replay_count <= replay_count + {31'd0, replay_q};
      tl0_count <= tl0_count + {31'd0, tl0_q};
      tl1_count <= tl1_count + {31'd0, tl1_q};
      ack_count <= ack_count + {31'd0, ack_q};
      nak_count <= nak_count + {31'd0, nak_q};
      timeout_count <= timeout_count + {31'd0, timeout_q};
      ignored_count <= ignored_count + {30'd0, ignored_q};
    end
  end

  // snapshot handshake
  logic [31:0] selected;

  always_comb begin
    case (snapshot_select)
      3'd0: selected = tx_count;
      3'd1: selected = replay_count;
      3'd2: selected = tl0_count;
      3'd3: selected = tl1_count;
      3'd4: selected = ack_count;
      3'd5: selected = nak_count;
      3'd6: selected = timeout_count;
      default: selected = ignored_count;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      snapshot_ack <= 1'b0;
    end else begin
      snapshot_ack <= snapshot_req_sync;
    end
  end

  // the reset clears the acknowledge but never loads the snapshot, so a value taken before a core reset holds
  // through it while clk_cfg may still take it
  always_ff @(posedge clk) begin
    if (snapshot_req_sync & ~snapshot_ack & ~reset) begin
      snapshot_data <= selected;
    end
  end

  // the snapshot holds from the acknowledge's rise until the request falls, through a core reset; only the
  // load after the reset ends may change it
  logic reset_q;
  logic snapshot_held;
  logic snapshot_hold;
  logic [31:0] snapshot_before;

  assign snapshot_hold = snapshot_req_sync & (snapshot_ack | snapshot_held) & ~(reset_q & ~reset);

  always_ff @(posedge clk) begin
    reset_q <= reset;
    snapshot_held <= snapshot_hold;
    snapshot_before <= snapshot_data;
    if (snapshot_held) begin
      assert (snapshot_data == snapshot_before)
        else $error("counter snapshot changed from %0d to %0d while the request is high", snapshot_before, snapshot_data);
    end
  end

endmodule
