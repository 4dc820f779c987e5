module flm #(
  parameter int LANE_BUFFER_DEPTH = 1
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_cfg,
  input  logic         rst_cfg_n,
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         tl0_valid,
  input  logic [511:0] tl0_data,
  output logic         tl0_ready,
  input  logic         tl1_valid,
  input  logic [511:0] tl1_data,
  output logic         tl1_ready,

  output logic         phy0_valid,
  output logic [239:0] phy0_data,
  input  logic         phy0_ready,
  output logic         phy1_valid,
  output logic [239:0] phy1_data,
  input  logic         phy1_ready,
  output logic         phy2_valid,
  output logic [239:0] phy2_data,
  input  logic         phy2_ready,
  output logic         phy3_valid,
  output logic [239:0] phy3_data,
  input  logic         phy3_ready,

  input  logic         rl_ack_valid,
  input  logic [9:0]   rl_ack_seq,
  input  logic         rl_nak_valid,
  input  logic [9:0]   rl_nak_seq,
  input  logic         rl_rx_seq_valid,
  input  logic [9:0]   rl_rx_seq,
  input  logic         rl_rx_nak_valid,
  input  logic [9:0]   rl_rx_nak_seq,

  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [5:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata
);

  // scan chains are stitched after placement
  assign scan_out = '0;

  // clock roots
  logic clk_core_root;
  logic clk_cfg_root;

  flm_clock_mux u_core_clock_mux (
    .clk_func    (clk_core),
    .clk_scan    (scan_clk),
    .select_scan (test_mode),
    .clk_out     (clk_core_root)
  );

  flm_clock_mux u_cfg_clock_mux (
    .clk_func    (clk_cfg),
    .clk_scan    (scan_clk),
    .select_scan (test_mode),
    .clk_out     (clk_cfg_root)
  );

  // core reset
  logic core_reset_sync_n;
  logic core_reset;
  logic core_reset_force;

  flm_reset_sync u_core_reset_sync (
    .clk          (clk_core_root),
    .reset_in_n   (rst_core_n),
    .reset_sync_n (core_reset_sync_n)
  );

  always_ff @(posedge clk_core_root) begin
    core_reset <= !core_reset_sync_n;
  end

  assign core_reset_force = !core_reset_sync_n || core_reset;

  // cfg reset
  logic cfg_reset_sync_n;
  logic cfg_reset;

  flm_reset_sync u_cfg_reset_sync (
    .clk          (clk_cfg_root),
    .reset_in_n   (rst_cfg_n),
    .reset_sync_n (cfg_reset_sync_n)
  );

  always_ff @(posedge clk_cfg_root) begin
    cfg_reset <= !cfg_reset_sync_n;
  end

  // regional clock gates
  logic       ingress_busy;
  logic       bank_region_busy;
  logic       mapper_busy;
  logic [3:0] lane_busy;

  logic       ingress_gate_en;
  logic       bank_gate_en;
  logic       mapper_gate_en;
  logic [3:0] lane_gate_en;

  always_ff @(posedge clk_core_root) begin
    ingress_gate_en <= ingress_busy || core_reset_force;
    bank_gate_en <= bank_region_busy || core_reset_force;
    mapper_gate_en <= mapper_busy || core_reset_force;
    lane_gate_en <= lane_busy | {4{core_reset_force}};
  end

  logic       clk_ingress;
  logic       clk_bank;
  logic       clk_mapper;
  logic [3:0] clk_lane;

  flm_clock_gate u_ingress_gate (
    .clk         (clk_core_root),
    .enable      (ingress_gate_en),
    .test_enable (scan_en),
    .gated_clk   (clk_ingress)
  );

  flm_clock_gate u_bank_gate (
    .clk         (clk_core_root),
    .enable      (bank_gate_en),
    .test_enable (scan_en),
    .gated_clk   (clk_bank)
  );

  flm_clock_gate u_mapper_gate (
    .clk         (clk_core_root),
    .enable      (mapper_gate_en),
    .test_enable (scan_en),
    .gated_clk   (clk_mapper)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_gate
    flm_clock_gate u_lane_gate (
      .clk         (clk_core_root),
      .enable      (lane_gate_en[lane]),
      .test_enable (scan_en),
      .gated_clk   (clk_lane[lane])
    );
  end

  // register port crossings
  logic        cfg_enable;
  logic [1:0]  cfg_width;
  logic [15:0] cfg_timeout;
  logic        enable_sync;
  logic        link_running;
  logic        link_idle;
  logic        read_idle;
  logic        link_idle_q;
  logic        link_running_q;
  logic [1:0]  status_sync;
  logic        snapshot_req;
  logic        snapshot_req_sync;
  logic [2:0]  snapshot_select;
  logic        snapshot_ack;
  logic        snapshot_ack_sync;
  logic [31:0] snapshot_data;

  flm_sync #(.WIDTH(1)) u_enable_sync (
    .clk (clk_core_root),
    .d   (cfg_enable),
    .q   (enable_sync)
  );

  // the running bit is a decode of the link state, so it is registered before it crosses
  always_ff @(posedge clk_core_root) begin
    link_idle_q <= link_idle;
    link_running_q <= link_running;
  end

  flm_sync #(.WIDTH(2)) u_status_sync (
    .clk (clk_cfg_root),
    .d   ({link_idle_q, link_running_q}),
    .q   (status_sync)
  );

  flm_sync #(.WIDTH(1)) u_snapshot_req_sync (
    .clk (clk_core_root),
    .d   (snapshot_req),
    .q   (snapshot_req_sync)
  );

  flm_sync #(.WIDTH(1)) u_snapshot_ack_sync (
    .clk (clk_cfg_root),
    .d   (snapshot_ack),
    .q   (snapshot_ack_sync)
  );

  flm_regs u_regs (
    .clk               (clk_cfg_root),
    .reset             (cfg_reset),
    .reset_sync_n      (cfg_reset_sync_n),
    .cfg_req           (cfg_req),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata),
    .enable            (cfg_enable),
    .width             (cfg_width),
    .timeout           (cfg_timeout),
    .running_sync      (status_sync[0]),
    .idle_sync         (status_sync[1]),
    .snapshot_req      (snapshot_req),
    .snapshot_select   (snapshot_select),
    .snapshot_ack_sync (snapshot_ack_sync),
    .snapshot_data     (snapshot_data)
  );

  // ingress
  logic         head_valid0;
  logic [511:0] head_data0;
  logic         pop0;
  logic         accepted0;
  logic         ingress0_busy;
  logic         head_valid1;
  logic [511:0] head_data1;
  logic         pop1;
  logic         accepted1;
  logic         ingress1_busy;

  flm_ingress u_ingress0 (
    .clk           (clk_ingress),
    .reset         (core_reset),
    .accept_enable (core_reset_sync_n),
    .in_valid      (tl0_valid),
    .in_data       (tl0_data),
    .in_ready      (tl0_ready),
    .head_valid    (head_valid0),
    .head_data     (head_data0),
    .pop           (pop0),
    .accepted      (accepted0),
    .busy          (ingress0_busy)
  );

  flm_ingress u_ingress1 (
    .clk           (clk_ingress),
    .reset         (core_reset),
    .accept_enable (core_reset_sync_n),
    .in_valid      (tl1_valid),
    .in_data       (tl1_data),
    .in_ready      (tl1_ready),
    .head_valid    (head_valid1),
    .head_data     (head_data1),
    .pop           (pop1),
    .accepted      (accepted1),
    .busy          (ingress1_busy)
  );

  // packer
  logic          build_allowed;
  logic          build_empty_only;
  logic [7:0]    column_empty_only;
  logic [4:0]    write_slot;
  logic [9:0]    write_seq;
  logic          rx_ack_valid;
  logic [9:0]    rx_ack_seq;
  logic          rx_nak_pending;
  logic [9:0]    rx_nak_seq;
  logic          rx_nak_taken;
  logic          flit_start;
  logic          flit_built;
  logic          flit_has_transaction;
  logic          wr_en;
  logic          wr_first;
  logic          wr_last;
  logic [6:0]    wr_addr;
  logic [1023:0] wr_data;
  logic          packer_busy;

  flm_packer u_packer (
    .clk                  (clk_ingress),
    .reset                (core_reset),
    .head_valid0          (head_valid0),
    .head_data0           (head_data0),
    .pop0                 (pop0),
    .head_valid1          (head_valid1),
    .head_data1           (head_data1),
    .pop1                 (pop1),
    .build_allowed        (build_allowed),
    .build_empty_only     (build_empty_only),
    .column_empty_only    (column_empty_only),
    .write_slot           (write_slot),
    .write_seq            (write_seq),
    .rx_ack_valid         (rx_ack_valid),
    .rx_ack_seq           (rx_ack_seq),
    .rx_nak_pending       (rx_nak_pending),
    .rx_nak_seq           (rx_nak_seq),
    .rx_nak_taken         (rx_nak_taken),
    .flit_start           (flit_start),
    .wr_en                (wr_en),
    .wr_first             (wr_first),
    .wr_last              (wr_last),
    .wr_addr              (wr_addr),
    .wr_data              (wr_data),
    .flit_built           (flit_built),
    .flit_has_transaction (flit_has_transaction),
    .busy                 (packer_busy)
  );

  // crc
  logic          wr_en_q;
  logic          wr_first_q;
  logic          wr_last_q;
  logic [1023:0] wr_data_q;
  logic [31:0]   crc_value;
  logic          crc_busy;

  flm_crc u_crc (
    .clk        (clk_ingress),
    .reset      (core_reset),
    .wr_en_q    (wr_en_q),
    .wr_first_q (wr_first_q),
    .wr_last_q  (wr_last_q),
    .wr_data_q  (wr_data_q),
    .crc_value  (crc_value),
    .busy       (crc_busy)
  );

  assign ingress_busy = ingress0_busy || ingress1_busy || packer_busy || crc_busy;

  // replay bank
  logic          flit_committed;
  logic          rd_en;
  logic [6:0]    rd_addr;
  logic          rd_capture;
  logic [1023:0] rd_data;
  logic          bank_busy;

  flm_replay_bank u_bank (
    .clk            (clk_bank),
    .reset          (core_reset),
    .wr_en          (wr_en),
    .wr_first       (wr_first),
    .wr_last        (wr_last),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .wr_en_q        (wr_en_q),
    .wr_first_q     (wr_first_q),
    .wr_last_q      (wr_last_q),
    .wr_data_q      (wr_data_q),
    .crc_value      (crc_value),
    .flit_committed (flit_committed),
    .rd_en          (rd_en),
    .rd_addr        (rd_addr),
    .rd_capture     (rd_capture),
    .rd_data        (rd_data),
    .busy           (bank_busy)
  );

  assign bank_region_busy = bank_busy || packer_busy || mapper_busy;

  // replay control
  logic       send_valid;
  logic [4:0] send_slot;
  logic       send_replay;
  logic       send_take;
  logic [1:0] width;
  logic       ack_event;
  logic       nak_event;
  logic       timeout_event;
  logic [1:0] ignored_event;

  flm_replay_ctrl u_replay_ctrl (
    .clk                  (clk_core_root),
    .reset                (core_reset),
    .rl_ack_valid         (rl_ack_valid),
    .rl_ack_seq           (rl_ack_seq),
    .rl_nak_valid         (rl_nak_valid),
    .rl_nak_seq           (rl_nak_seq),
    .rl_rx_seq_valid      (rl_rx_seq_valid),
    .rl_rx_seq            (rl_rx_seq),
    .rl_rx_nak_valid      (rl_rx_nak_valid),
    .rl_rx_nak_seq        (rl_rx_nak_seq),
    .enable_sync          (enable_sync),
    .cfg_width            (cfg_width),
    .cfg_timeout          (cfg_timeout),
    .build_allowed        (build_allowed),
    .build_empty_only     (build_empty_only),
    .column_empty_only    (column_empty_only),
    .write_slot           (write_slot),
    .write_seq            (write_seq),
    .rx_ack_valid         (rx_ack_valid),
    .rx_ack_seq           (rx_ack_seq),
    .rx_nak_pending       (rx_nak_pending),
    .rx_nak_seq           (rx_nak_seq),
    .rx_nak_taken         (rx_nak_taken),
    .flit_start           (flit_start),
    .flit_built           (flit_built),
    .flit_has_transaction (flit_has_transaction),
    .flit_committed       (flit_committed),
    .send_valid           (send_valid),
    .send_slot            (send_slot),
    .send_replay          (send_replay),
    .send_take            (send_take),
    .link_running         (link_running),
    .width                (width),
    .link_idle            (link_idle),
    .read_idle            (read_idle),
    .ack_event            (ack_event),
    .nak_event            (nak_event),
    .timeout_event        (timeout_event),
    .ignored_event        (ignored_event)
  );

  // counters
  flm_counters u_counters (
    .clk               (clk_core_root),
    .reset             (core_reset),
    .tx_event          (send_take),
    .replay_event      (send_take && send_replay),
    .tl0_event         (accepted0),
    .tl1_event         (accepted1),
    .ack_event         (ack_event),
    .nak_event         (nak_event),
    .timeout_event     (timeout_event),
    .ignored_event     (ignored_event),
    .snapshot_req_sync (snapshot_req_sync),
    .snapshot_select   (snapshot_select),
    .snapshot_ack      (snapshot_ack),
    .snapshot_data     (snapshot_data)
  );

  // mapper
  logic          beat_valid_next;
  logic          beat_last_next;
  logic [1023:0] beat_data;
  logic          beat_take;
  logic          beat_take_next;
  logic          advance;
  logic          push;
  logic          window_empty;

  flm_mapper u_mapper (
    .clk             (clk_mapper),
    .reset           (core_reset),
    .width           (width),
    .link_running    (link_running),
    .send_valid      (send_valid),
    .send_slot       (send_slot),
    .send_replay     (send_replay),
    .send_take       (send_take),
    .rd_en           (rd_en),
    .rd_addr         (rd_addr),
    .rd_capture      (rd_capture),
    .rd_data         (rd_data),
    .beat_valid_next (beat_valid_next),
    .beat_last_next  (beat_last_next),
    .beat_data       (beat_data),
    .beat_take       (beat_take),
    .beat_take_next  (beat_take_next),
    .advance         (advance),
    .window_empty    (window_empty),
    .idle            (read_idle),
    .busy            (mapper_busy)
  );

  // shifter
  logic         word_valid;
  logic [959:0] word_data;
  logic         push_pending;

  flm_shifter u_shifter (
    .clk             (clk_mapper),
    .reset           (core_reset),
    .width           (width),
    .beat_valid_next (beat_valid_next),
    .beat_last_next  (beat_last_next),
    .beat_data       (beat_data),
    .beat_take       (beat_take),
    .beat_take_next  (beat_take_next),
    .advance         (advance),
    .push            (push),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .push_pending    (push_pending),
    .empty           (window_empty)
  );

  // distributor
  logic [3:0]        lane_free;
  logic [3:0]        lane_empty;
  logic [3:0]        lane_push;
  logic [3:0]        lane_active;
  logic [3:0][239:0] lane_data;

  flm_distributor u_distributor (
    .clk          (clk_mapper),
    .width        (width),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .read_idle    (read_idle),
    .window_empty (window_empty),
    .lane_free    (lane_free),
    .lane_empty   (lane_empty),
    .push         (push),
    .lane_push    (lane_push),
    .lane_active  (lane_active),
    .lane_data    (lane_data),
    .link_idle    (link_idle)
  );

  // lanes
  logic [3:0]        lane_valid;
  logic [3:0][239:0] lane_out;
  logic [3:0]        lane_ready;

  assign lane_ready = {phy3_ready, phy2_ready, phy1_ready, phy0_ready};

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    flm_lane #(.DEPTH(LANE_BUFFER_DEPTH)) u_lane (
      .clk          (clk_lane[lane]),
      .reset        (core_reset),
      .active       (lane_active[lane]),
      .push         (lane_push[lane]),
      .push_data    (lane_data[lane]),
      .push_pending (push_pending),
      .push_ready   (lane_free[lane]),
      .out_valid    (lane_valid[lane]),
      .out_data     (lane_out[lane]),
      .out_ready    (lane_ready[lane]),
      .empty        (lane_empty[lane]),
      .busy         (lane_busy[lane])
    );
  end

  assign phy0_valid = lane_valid[0];
  assign phy1_valid = lane_valid[1];
  assign phy2_valid = lane_valid[2];
  assign phy3_valid = lane_valid[3];
  assign phy0_data = lane_out[0];
  assign phy1_data = lane_out[1];
  assign phy2_data = lane_out[2];
  assign phy3_data = lane_out[3];

endmodule
