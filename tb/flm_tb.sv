`timescale 1ns/1ps

module flm_tb;

  // numbers and rules of the specification
  localparam int MESSAGE_SYMBOLS = 514;
  localparam int WORD_SYMBOLS = 24;
  localparam int SLOT_COUNT = 9;
  localparam int WINDOW_FLITS = 25;
  localparam int STOP_FLITS_PER_LANE = 12;
  localparam int LANE_BUFFER_DEPTH = 2;
  localparam int SEQUENCE_MODULUS = 1024;
  localparam logic [31:0] CRC_POLYNOMIAL = 32'h04C11DB7;
  localparam logic [31:0] EMPTY_FLIT_CRC = 32'hA497112D;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int CFG_RESET_CYCLES = 8;
  localparam int READY_LOW_EDGES = 3;
  localparam int VALID_LOW_EDGES = 4;
  localparam int CFG_ACK_LOW_EDGES = 3;
  localparam int PLAIN_ACK_EDGE = 2;
  localparam int COUNTER_ACK_LAST_EDGE = 12;
  localparam real REQUIRED_X1_CYCLES_PER_FLIT = 25.6;
  localparam int PACKER_CYCLES_PER_FLIT = 5;
  localparam int BEATS_IN_FLIGHT = 4;
  localparam int COMMIT_CYCLES = 3;
  localparam int NAK_LATENCY_LIMIT = 12;
  localparam int START_TO_LANE_EDGES = 6;

  // NAK latency runs from the edge that samples rl_nak_valid to the edge that loads the
  // first symbol of the replayed flit into a lane output register
  function automatic longint nak_latency(longint nak_edge, longint symbol_edge);
    return symbol_edge - nak_edge;
  endfunction

  // register map
  localparam logic [5:0] REG_CTRL = 6'h00;
  localparam logic [5:0] REG_STATUS = 6'h01;
  localparam logic [5:0] REG_TIMEOUT = 6'h02;
  localparam logic [5:0] REG_TX_FLITS = 6'h10;
  localparam logic [5:0] REG_REPLAYED_FLITS = 6'h11;
  localparam logic [5:0] REG_TL0_FLITS = 6'h12;
  localparam logic [5:0] REG_TL1_FLITS = 6'h13;
  localparam logic [5:0] REG_ACKS = 6'h14;
  localparam logic [5:0] REG_NAKS = 6'h15;
  localparam logic [5:0] REG_TIMEOUTS = 6'h16;
  localparam logic [5:0] REG_IGNORED = 6'h17;
  localparam int WIDTH_X1 = 0;
  localparam int WIDTH_X2 = 1;
  localparam int WIDTH_X4 = 2;

  // bench tolerances, not taken from the specification
  localparam int REWIND_WITHIN_FLITS = 3;
  localparam int FLOOR_LAG_CYCLES = 48;
  localparam int TIMER_SLACK_CYCLES = 16;
  localparam int COUNTER_EDGE_SLACK = 3;
  localparam int CFG_ACK_GIVE_UP = 60;
  localparam int COUNT_AHEAD_OF_RESET = 20;
  localparam int ERROR_LIMIT = 30;

  // ports
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  logic [1:0] tl_valid = '0;
  logic [511:0] tl_data [2] = '{default: '0};
  wire [1:0] tl_ready;

  wire [3:0] phy_valid;
  wire [239:0] phy_data [4];
  logic [3:0] phy_ready = '0;

  logic rl_ack_valid = 1'b0;
  logic [9:0] rl_ack_seq = '0;
  logic rl_nak_valid = 1'b0;
  logic [9:0] rl_nak_seq = '0;
  logic rl_rx_seq_valid = 1'b0;
  logic [9:0] rl_rx_seq = '0;
  logic rl_rx_nak_valid = 1'b0;
  logic [9:0] rl_rx_nak_seq = '0;

  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [5:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire cfg_ack;
  wire [31:0] cfg_rdata;

  flm dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_cfg(clk_cfg),
    .rst_cfg_n(rst_cfg_n),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .tl0_valid(tl_valid[0]),
    .tl0_data(tl_data[0]),
    .tl0_ready(tl_ready[0]),
    .tl1_valid(tl_valid[1]),
    .tl1_data(tl_data[1]),
    .tl1_ready(tl_ready[1]),
    .phy0_valid(phy_valid[0]),
    .phy0_data(phy_data[0]),
    .phy0_ready(phy_ready[0]),
    .phy1_valid(phy_valid[1]),
    .phy1_data(phy_data[1]),
    .phy1_ready(phy_ready[1]),
    .phy2_valid(phy_valid[2]),
    .phy2_data(phy_data[2]),
    .phy2_ready(phy_ready[2]),
    .phy3_valid(phy_valid[3]),
    .phy3_data(phy_data[3]),
    .phy3_ready(phy_ready[3]),
    .rl_ack_valid(rl_ack_valid),
    .rl_ack_seq(rl_ack_seq),
    .rl_nak_valid(rl_nak_valid),
    .rl_nak_seq(rl_nak_seq),
    .rl_rx_seq_valid(rl_rx_seq_valid),
    .rl_rx_seq(rl_rx_seq),
    .rl_rx_nak_valid(rl_rx_nak_valid),
    .rl_rx_nak_seq(rl_rx_nak_seq),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata)
  );

  // clocks
  real core_period_ns = 1.0;
  localparam real CFG_HALF_PERIOD_NS = 2.5;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 1.0;
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  // clk_cfg starts off the clk_core grid so that no edges of the two domains coincide
  initial begin
    #1.3;
    forever #(CFG_HALF_PERIOD_NS) clk_cfg = ~clk_cfg;
  end

  longint core_cycle = 0;
  longint core_fall_edges = 0;
  longint core_rise_edges = 0;
  longint cfg_cycle = 0;
  longint cfg_fall_edges = 0;
  longint cfg_rise_edges = 0;

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    if (!rst_core_n) begin
      core_fall_edges <= core_fall_edges + 1;
      core_rise_edges <= 0;
    end else begin
      core_fall_edges <= 0;
      core_rise_edges <= core_rise_edges + 1;
    end
  end

  always @(posedge clk_cfg) begin
    cfg_cycle <= cfg_cycle + 1;
    if (!rst_cfg_n) begin
      cfg_fall_edges <= cfg_fall_edges + 1;
      cfg_rise_edges <= 0;
    end else begin
      cfg_fall_edges <= 0;
      cfg_rise_edges <= cfg_rise_edges + 1;
    end
  end

  // reporting
  string test_name = "";
  int error_count = 0;

  function automatic void fail(string text);
    if (error_count >= ERROR_LIMIT)
      return;
    error_count++;
    $display("BENCH FAIL %s cycle %0d: %s", test_name, core_cycle, text);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, error_count);
      $finish;
    end
  endfunction

  bit verbose = 0;

  function automatic void step(string text);
    if (verbose)
      $display("bench %s cycle %0d: %s", test_name, core_cycle, text);
  endfunction

  function automatic void note(string text);
    $display("bench %s cycle %0d: %s", test_name, core_cycle, text);
  endfunction

  function automatic int lanes_of(int width_code);
    return 1 << width_code;
  endfunction

  function automatic longint stop_multiple(int lanes);
    return STOP_FLITS_PER_LANE * lanes;
  endfunction

  function automatic logic [511:0] random_bits_512();
    logic [511:0] value;
    for (int i = 0; i < 16; i++)
      value[32 * i +: 32] = $urandom;
    return value;
  endfunction

  function automatic logic [239:0] random_bits_240();
    logic [239:0] value;
    for (int i = 0; i < 8; i++)
      value[30 * i +: 30] = 30'($urandom);
    return value;
  endfunction

  // crc by the serial definition, crc field read as zero
  function automatic logic [31:0] flit_crc(logic [5119:0] flit);
    logic [31:0] crc;
    logic feedback;
    crc = 32'hFFFFFFFF;
    for (int j = 0; j < 5088; j++) begin
      feedback = crc[31] ^ flit[j];
      crc = {crc[30:0], 1'b0};
      if (feedback)
        crc = crc ^ CRC_POLYNOMIAL;
    end
    for (int j = 5088; j < 5120; j++) begin
      feedback = crc[31];
      crc = {crc[30:0], 1'b0};
      if (feedback)
        crc = crc ^ CRC_POLYNOMIAL;
    end
    return crc;
  endfunction

  // register shadows
  bit shadow_enable = 0;
  int shadow_width = -1;
  int shadow_timeout = -1;
  longint last_ctrl_write_cycle = 0;

  // link epoch as the far end sees it
  bit epoch_active = 0;
  int epoch_lanes = 1;
  int epoch_timeout = 0;
  bit drain_mode = 0;
  bit restart_pending = 0;
  bit stopped_known = 1;
  longint epoch_flits = 0;
  longint epoch_count = 0;
  longint highest_index = -1;
  longint previous_index = -1;
  longint floor_index = 0;
  longint floor_base = 0;
  longint floor_edges [$];
  longint floor_values [$];
  longint last_transaction_index = -1;
  logic [5119:0] stored_flit [longint];
  bit boundary_clean = 1;
  longint lane_words_taken [4] = '{default: 0};
  longint progress_edges [$];
  longint last_rewind_edge = 0;
  longint newest_first_edge = 0;
  longint started_index = -1;

  // rewinds asked for by NAKs
  longint rewind_targets [$];
  longint rewind_edges [$];
  bit rewind_optional [$];
  bit rewind_measured [$];
  int rewind_later [$];
  longint measured_latency = -1;

  // acks of the far end
  bit ack_enable = 1;
  int ack_delay = 24;
  longint ack_due [$];
  longint ack_indexes [$];
  longint awaiting_replay = -1;

  // stream reassembly
  logic [5139:0] message = '0;
  int message_symbol = 0;
  longint message_first_edge = 0;
  int next_lane = 0;
  logic [239:0] lane_words [4][$];
  longint lane_edges [4][$];
  int lane_offset [4] = '{default: 0};
  longint message_starts = 0;
  longint last_start_edge = 0;
  longint watched_start = -1;
  longint watched_start_edge = -1;
  longint total_messages = 0;
  bit capture_words = 0;
  logic [239:0] captured [4][$];

  // counts since the last core reset
  longint seen_messages = 0;
  longint seen_replays = 0;
  longint accepted [2] = '{default: 0};
  longint acks_sent = 0;
  longint naks_sent = 0;
  longint acks_acted = 0;
  longint acks_unsure = 0;
  longint naks_acted = 0;
  longint timer_rewinds = 0;
  longint timer_rewinds_unsure = 0;
  bit timer_used = 0;
  longint lost_flits = 0;

  // transaction layer
  logic [511:0] undelivered [2][$];
  bit priority_port = 0;
  longint delivered [2] = '{default: 0};
  bit [511:0] mask_seen = '0;

  // piggybacked ack and NAK message
  logic [9:0] rx_seq_sent [$];
  int rx_seq_position = -1;
  logic [9:0] rx_nak_sent [$];
  int rx_nak_position = -1;
  bit rx_events = 0;
  int rx_seq_interval = 5;
  int rx_nak_interval = 397;
  logic [9:0] rx_seq_value = '0;
  logic [9:0] rx_nak_value = '0;

  function automatic void set_floor(longint value);
    if (value > floor_index) begin
      floor_index = value;
      floor_edges.push_back(core_cycle);
      floor_values.push_back(value);
    end
    while (floor_edges.size() > 0 && floor_edges[0] < core_cycle - 400) begin
      floor_base = floor_values[0];
      floor_edges.pop_front();
      floor_values.pop_front();
    end
  endfunction

  function automatic longint floor_at(longint at_edge);
    longint value;
    value = floor_base;
    foreach (floor_edges[i])
      if (floor_edges[i] <= at_edge)
        value = floor_values[i];
    return value;
  endfunction

  function automatic void note_progress(longint at_edge);
    progress_edges.push_back(at_edge);
    while (progress_edges.size() > 1 && progress_edges[1] <= core_cycle - 400)
      void'(progress_edges.pop_front());
  endfunction

  // the last ack or NAK progress at or before an edge, 0 when none is known
  function automatic longint progress_at(longint at_edge);
    longint value;
    value = 0;
    foreach (progress_edges[i])
      if (progress_edges[i] <= at_edge)
        value = progress_edges[i];
    return value;
  endfunction

  function automatic void clear_rewinds();
    rewind_targets.delete();
    rewind_edges.delete();
    rewind_optional.delete();
    rewind_measured.delete();
    rewind_later.delete();
  endfunction

  function automatic void drop_rewind(int index);
    rewind_targets.delete(index);
    rewind_edges.delete(index);
    rewind_optional.delete(index);
    rewind_measured.delete(index);
    rewind_later.delete(index);
  endfunction

  function automatic bit rewind_required();
    foreach (rewind_optional[i])
      if (!rewind_optional[i])
        return 1;
    return 0;
  endfunction

  function automatic void start_epoch(int lanes, int timeout);
    epoch_active = 1;
    epoch_count++;
    epoch_lanes = lanes;
    epoch_timeout = timeout;
    if (timeout != 0)
      timer_used = 1;
    drain_mode = 0;
    restart_pending = 0;
    stopped_known = 0;
    epoch_flits = 0;
    highest_index = -1;
    previous_index = -1;
    floor_index = 0;
    floor_base = 0;
    floor_edges.delete();
    floor_values.delete();
    last_transaction_index = -1;
    stored_flit.delete();
    clear_rewinds();
    ack_due.delete();
    ack_indexes.delete();
    awaiting_replay = -1;
    rx_seq_sent.delete();
    rx_seq_position = -1;
    rx_nak_sent.delete();
    rx_nak_position = -1;
    lane_words_taken = '{default: 0};
    progress_edges.delete();
    note_progress(core_cycle);
    last_rewind_edge = core_cycle;
    started_index = -1;
  endfunction

  function automatic void flush_stream();
    for (int k = 0; k < 4; k++) begin
      lane_words[k].delete();
      lane_edges[k].delete();
      lane_offset[k] = 0;
    end
    message_symbol = 0;
    next_lane = 0;
    boundary_clean = 1;
  endfunction

  function automatic bit lanes_empty();
    for (int k = 0; k < 4; k++)
      if (lane_words[k].size() != 0 || lane_offset[k] != 0)
        return 0;
    return 1;
  endfunction

  // the stop seen through STATUS
  function automatic void confirm_stopped();
    if (epoch_active) begin
      for (int k = 0; k < 4; k++)
        if (lane_words[k].size() != 0 || lane_offset[k] != 0)
          fail($sformatf("lane %0d holds %0d words of an unfinished message at the stop", k, lane_words[k].size()));
      if (message_symbol != 0)
        fail($sformatf("link stopped %0d symbols into a message", message_symbol));
      if (epoch_flits % stop_multiple(epoch_lanes) != 0)
        fail($sformatf("link stopped after %0d flits at x%0d, not a multiple of %0d", epoch_flits, epoch_lanes, stop_multiple(epoch_lanes)));
      if (rewind_required())
        fail($sformatf("link stopped with the NAK to flit %0d not acted on", rewind_targets[0]));
      if (restart_pending)
        fail("link stopped although the enable was raised again during the drain");
    end
    for (int p = 0; p < 2; p++)
      if (undelivered[p].size() > 2)
        fail($sformatf("port %0d has %0d accepted flits undelivered at the stop, more than its two-entry buffer holds", p, undelivered[p].size()));
    epoch_active = 0;
    stopped_known = 1;
    drain_mode = 0;
    restart_pending = 0;
    ack_due.delete();
    ack_indexes.delete();
    clear_rewinds();
    awaiting_replay = -1;
  endfunction

  // window bookkeeping for acks and NAKs sent, with a flit known to be started counted before it arrives
  function automatic longint window_index(logic [9:0] seq);
    for (longint index = started_index > highest_index ? started_index : highest_index; index >= floor_index && index >= 0; index--)
      if (index % SEQUENCE_MODULUS == seq)
        return index;
    return -1;
  endfunction

  function automatic bit outcome_unsure();
    return drain_mode && last_transaction_index < floor_index;
  endfunction

  function automatic void model_ack(logic [9:0] seq);
    longint index;
    acks_sent++;
    index = window_index(seq);
    if (!epoch_active || stopped_known || index < 0)
      return;
    if (outcome_unsure())
      acks_unsure++;
    else
      acks_acted++;
    set_floor(index + 1);
    note_progress(core_cycle + 1);
    foreach (rewind_targets[i])
      if (rewind_targets[i] < floor_index)
        rewind_optional[i] = 1;
  endfunction

  function automatic void model_nak(logic [9:0] seq, bit measure);
    longint index;
    naks_sent++;
    index = window_index(seq);
    if (!epoch_active || stopped_known || index < 0)
      return;
    if (outcome_unsure())
      fail("bench: a NAK was sent when the link may already have stopped");
    naks_acted++;
    if (index > floor_index)
      note_progress(core_cycle + 1);
    set_floor(index);
    foreach (rewind_optional[i])
      rewind_optional[i] = 1;
    rewind_targets.push_back(index);
    rewind_edges.push_back(core_cycle + 1);
    rewind_optional.push_back(0);
    rewind_measured.push_back(measure);
    rewind_later.push_back(0);
    awaiting_replay = index;
    ack_due.delete();
    ack_indexes.delete();
  endfunction

  // slots of a new flit against the flits accepted per port
  function automatic void take_slot(logic [5119:0] flit, int slot, longint index, inout bit toggle_done, input int required_port);
    logic [511:0] data;
    int port;
    data = flit[64 + 512 * slot +: 512];
    port = -1;
    if (required_port >= 0) begin
      if (undelivered[required_port].size() > 0 && undelivered[required_port][0] == data)
        port = required_port;
      else
        fail($sformatf("flit %0d slot %0d does not hold the next flit of port %0d, the port the slot rules give it", index, slot, required_port));
    end else if (undelivered[priority_port].size() > 0 && undelivered[priority_port][0] == data) begin
      port = priority_port;
    end else if (undelivered[!priority_port].size() > 0 && undelivered[!priority_port][0] == data) begin
      port = !priority_port;
    end else begin
      fail($sformatf("flit %0d slot %0d holds data that is not the next accepted flit of either port (%0d and %0d waiting)",
                     index, slot, undelivered[0].size(), undelivered[1].size()));
    end
    if (port >= 0) begin
      void'(undelivered[port].pop_front());
      delivered[port]++;
      if (port == priority_port && !toggle_done)
        toggle_done = 1;
    end
  endfunction

  function automatic void check_slots(logic [5119:0] flit, longint index);
    logic [8:0] mask;
    bit toggle;
    mask = flit[4680:4672];
    mask_seen[mask] = 1'b1;
    for (int slot = 0; slot < SLOT_COUNT; slot++)
      if (!mask[slot] && flit[64 + 512 * slot +: 512] != '0)
        fail($sformatf("flit %0d slot %0d is marked empty but holds data", index, slot));
    for (int beat = 0; beat < 4; beat++) begin
      toggle = 0;
      if (mask[2 * beat + 1] && !mask[2 * beat])
        fail($sformatf("flit %0d fills odd slot %0d with even slot %0d empty", index, 2 * beat + 1, 2 * beat));
      if (mask[2 * beat] && mask[2 * beat + 1]) begin
        take_slot(flit, 2 * beat, index, toggle, priority_port);
        take_slot(flit, 2 * beat + 1, index, toggle, !priority_port);
        priority_port = !priority_port;
      end else if (mask[2 * beat]) begin
        take_slot(flit, 2 * beat, index, toggle, -1);
        if (toggle)
          priority_port = !priority_port;
      end
    end
    if (mask[8]) begin
      toggle = 0;
      take_slot(flit, 8, index, toggle, -1);
      if (toggle)
        priority_port = !priority_port;
    end
  endfunction

  function automatic void check_new_flit(logic [5119:0] flit, longint index);
    int found;
    if (flit[23:22] != 2'b00)
      fail($sformatf("flit %0d has type %0d", index, flit[23:22]));
    if (flit[63:24] != '0)
      fail($sformatf("flit %0d header bits 24 to 63 are %h, not zero", index, flit[63:24]));
    if (flit[21] != flit[4681])
      fail($sformatf("flit %0d control present bit differs from its NAK message valid bit", index));
    if (!flit[4681] && flit[4691:4682] != '0)
      fail($sformatf("flit %0d NAK message sequence is %0d with the message not valid", index, flit[4691:4682]));
    if (flit[5087:4692] != '0)
      fail($sformatf("flit %0d control field bits 4692 to 5087 are not zero", index));
    check_slots(flit, index);
    if (flit[4680:4672] != '0)
      last_transaction_index = index;

    // piggybacked ack
    if (flit[20]) begin
      found = -1;
      for (int i = (rx_seq_position < 0 ? 0 : rx_seq_position); i < rx_seq_sent.size(); i++)
        if (rx_seq_sent[i] == flit[19:10]) begin
          found = i;
          break;
        end
      if (found < 0)
        fail($sformatf("flit %0d carries piggybacked ack %0d, which is not the latest rl_rx_seq or a later one", index, flit[19:10]));
      else
        rx_seq_position = found;
    end else begin
      if (rx_seq_position >= 0)
        fail($sformatf("flit %0d has no valid piggybacked ack after an earlier flit had one", index));
      if (flit[19:10] != '0)
        fail($sformatf("flit %0d has piggybacked ack field %0d with its valid bit 0", index, flit[19:10]));
    end

    // NAK message
    if (flit[4681]) begin
      found = -1;
      for (int i = rx_nak_position + 1; i < rx_nak_sent.size(); i++)
        if (rx_nak_sent[i] == flit[4691:4682]) begin
          found = i;
          break;
        end
      if (found < 0)
        fail($sformatf("flit %0d carries NAK message %0d, which is no pending request", index, flit[4691:4682]));
      else
        rx_nak_position = found;
    end
  endfunction

  // order of flits on the wire
  function automatic void judge_order(longint index);
    longint next;
    longint low;
    longint progress;
    bit matched;
    bit may_fill;
    next = previous_index + 1;
    low = floor_at(message_first_edge - FLOOR_LAG_CYCLES);
    if (index == next && (index >= low || index > highest_index))
      return;

    matched = 0;
    for (int i = 0; i < rewind_targets.size(); i++)
      if (rewind_targets[i] == index) begin
        if (rewind_measured[i])
          measured_latency = nak_latency(rewind_edges[i], message_first_edge);
        for (int j = 0; j <= i; j++)
          drop_rewind(0);
        matched = 1;
        break;
      end

    if (!matched) begin
      may_fill = highest_index + 3 - low >= WINDOW_FLITS;
      if (index < low || index > floor_index)
        fail($sformatf("flit %0d follows flit %0d, but the oldest stored flit is %0d and no NAK asked for it", index, previous_index, floor_index));
      else if (next < floor_index || rewind_targets.size() > 0) begin
        // retired flits skipped, or a pending rewind moved to the oldest flit
      end else if (may_fill) begin
        if (epoch_timeout != 0)
          timer_rewinds_unsure++;
      end else if (epoch_timeout != 0) begin
        // a rewind taken just before an ack reaches the lanes after that ack, so the timer is judged
        // against the progress made FLOOR_LAG_CYCLES before the flit
        timer_rewinds++;
        progress = progress_at(message_first_edge - FLOOR_LAG_CYCLES);
        if (message_first_edge < progress + epoch_timeout)
          fail($sformatf("timer rewind to flit %0d seen %0d cycles after ack progress, timeout %0d", index, message_first_edge - progress, epoch_timeout));
        if (message_first_edge < last_rewind_edge + epoch_timeout - TIMER_SLACK_CYCLES)
          fail($sformatf("timer rewind to flit %0d seen %0d cycles after the previous rewind, timeout %0d", index, message_first_edge - last_rewind_edge, epoch_timeout));
      end else begin
        fail($sformatf("flit %0d follows flit %0d with no NAK, timer or full window asking for a rewind", index, previous_index));
      end
    end
    last_rewind_edge = message_first_edge;
  endfunction

  function automatic bit sequence_fits(logic [9:0] seq);
    if (epoch_flits == 0)
      return 1;
    if (seq == (previous_index + 1) % SEQUENCE_MODULUS)
      return 1;
    for (longint index = highest_index; index >= floor_at(message_first_edge - FLOOR_LAG_CYCLES) && index >= 0; index--)
      if (index % SEQUENCE_MODULUS == seq)
        return 1;
    return 0;
  endfunction

  function automatic void process_message();
    logic [5119:0] flit;
    logic [9:0] seq;
    logic [31:0] crc;
    longint index;

    flit = message[5119:0];
    seq = flit[9:0];
    total_messages++;
    if (message[5139:5120] != '0)
      fail($sformatf("message %0d of the epoch has pad bits %h, not zero", epoch_flits, message[5139:5120]));
    crc = flit_crc(flit);
    if (flit[5119:5088] != crc)
      fail($sformatf("message %0d of the epoch (sequence %0d) has CRC %h, expected %h", epoch_flits, seq, flit[5119:5088], crc));

    if (restart_pending && boundary_clean && epoch_flits > 0 && epoch_flits % stop_multiple(epoch_lanes) == 0
        && seq == 0 && !sequence_fits(seq)) begin
      note($sformatf("restart seen after a drain of %0d flits", epoch_flits));
      if (rewind_required())
        fail("link restarted with a NAK not acted on");
      start_epoch(epoch_lanes, shadow_timeout);
    end

    if (epoch_flits == 0) begin
      if (seq != 0)
        fail($sformatf("first flit after the start has sequence %0d, not 0", seq));
      index = 0;
    end else begin
      index = -1;
      for (longint candidate = highest_index + 1; candidate >= 0 && candidate >= highest_index - 2 * WINDOW_FLITS; candidate--)
        if (candidate % SEQUENCE_MODULUS == seq) begin
          index = candidate;
          break;
        end
      if (index < 0) begin
        fail($sformatf("flit sequence %0d after flit %0d is neither new nor a stored flit", seq, previous_index % SEQUENCE_MODULUS));
        epoch_flits++;
        seen_messages++;
        return;
      end
      judge_order(index);
    end

    for (int i = rewind_targets.size() - 1; i >= 0; i--)
      if (message_first_edge > rewind_edges[i]) begin
        rewind_later[i]++;
        if (rewind_later[i] > REWIND_WITHIN_FLITS) begin
          if (!rewind_optional[i])
            fail($sformatf("no replay of flit %0d within %0d flits after its NAK", rewind_targets[i], REWIND_WITHIN_FLITS));
          drop_rewind(i);
        end
      end

    if (index <= highest_index) begin
      seen_replays++;
      if (!stored_flit.exists(index))
        fail($sformatf("replay of flit %0d, which the far end never received", index));
      else if (stored_flit[index] != flit)
        fail($sformatf("replayed flit %0d (sequence %0d) differs from its first transmission", index, seq));
    end else begin
      check_new_flit(flit, index);
      stored_flit[index] = flit;
      highest_index = index;
      newest_first_edge = message_first_edge;
      if (stored_flit.exists(index - 4 * WINDOW_FLITS))
        stored_flit.delete(index - 4 * WINDOW_FLITS);
    end
    previous_index = index;
    epoch_flits++;
    seen_messages++;

    if (awaiting_replay >= 0 && (index == awaiting_replay || awaiting_replay < floor_index))
      awaiting_replay = -1;
    if (ack_enable && awaiting_replay < 0 && index >= floor_index) begin
      ack_due.push_back(core_cycle + ack_delay);
      ack_indexes.push_back(index);
    end
  endfunction

  function automatic void reassemble();
    int lane;
    while (lane_words[next_lane].size() > 0) begin
      lane = next_lane;
      if (message_symbol == 0) begin
        message_first_edge = lane_edges[lane][0];
        message_starts++;
        last_start_edge = message_first_edge;
        if (message_starts == watched_start)
          watched_start_edge = message_first_edge;
      end
      message[10 * message_symbol +: 10] = lane_words[lane][0][10 * lane_offset[lane] +: 10];
      lane_offset[lane]++;
      if (lane_offset[lane] == WORD_SYMBOLS) begin
        lane_offset[lane] = 0;
        void'(lane_words[lane].pop_front());
        void'(lane_edges[lane].pop_front());
      end
      next_lane = (next_lane + 1) % epoch_lanes;
      message_symbol++;
      if (message_symbol == MESSAGE_SYMBOLS) begin
        message_symbol = 0;
        process_message();
        boundary_clean = lanes_empty();
      end
    end
  endfunction

  // stimulus settings
  localparam int SOURCE_OFF = 0;
  localparam int SOURCE_ALWAYS = 1;
  localparam int SOURCE_RANDOM = 2;
  localparam int DATA_RANDOM = 0;
  localparam int DATA_ZERO = 1;
  int source_mode [2] = '{default: SOURCE_OFF};
  int source_percent [2] = '{default: 50};
  int source_data [2] = '{default: DATA_RANDOM};
  bit source_withdraw = 0;
  bit offer_pending [2] = '{default: 0};

  localparam int READY_ALL = 0;
  localparam int READY_RANDOM = 1;
  int ready_mode = READY_ALL;
  int ready_percent = 100;
  longint lane_stall_until [4] = '{default: 0};
  bit lane_stall_hold [4] = '{default: 0};

  bit lane_holding [4] = '{default: 0};
  logic [239:0] lane_held_data [4];
  longint lane_present_edge [4] = '{default: 0};
  bit lane_complained [4] = '{default: 0};

  bit core_checks = 0;
  bit core_pin_low = 0;
  bit core_randomizing = 0;

  bit test_ack_request = 0;
  logic [9:0] test_ack_seq = '0;
  longint test_ack_edge = 0;
  bit test_nak_request = 0;
  logic [9:0] test_nak_seq = '0;
  bit test_nak_measure = 0;
  longint last_nak_edge = 0;

  function automatic void random_core_inputs();
    for (int p = 0; p < 2; p++) begin
      tl_valid[p] = 1'($urandom);
      tl_data[p] = random_bits_512();
      offer_pending[p] = 0;
    end
    phy_ready = 4'($urandom);
    rl_ack_valid = 1'($urandom);
    rl_ack_seq = 10'($urandom);
    rl_nak_valid = 1'($urandom);
    rl_nak_seq = 10'($urandom);
    rl_rx_seq_valid = 1'($urandom);
    rl_rx_seq = 10'($urandom);
    rl_rx_nak_valid = 1'($urandom);
    rl_rx_nak_seq = 10'($urandom);
  endfunction

  function automatic void core_reset_fell();
    ack_due.delete();
    ack_indexes.delete();
    awaiting_replay = -1;
    test_ack_request = 0;
    test_nak_request = 0;
  endfunction

  // everything accepted and not yet delivered is lost with the core reset
  function automatic void core_reset_released();
    flush_stream();
    for (int p = 0; p < 2; p++) begin
      lost_flits += undelivered[p].size();
      undelivered[p].delete();
    end
    seen_messages = 0;
    seen_replays = 0;
    accepted = '{default: 0};
    acks_sent = 0;
    naks_sent = 0;
    acks_acted = 0;
    acks_unsure = 0;
    naks_acted = 0;
    timer_rewinds = 0;
    timer_rewinds_unsure = 0;
    timer_used = 0;
    priority_port = 0;
    for (int k = 0; k < 4; k++) begin
      lane_holding[k] = 0;
      lane_complained[k] = 0;
    end
    core_checks = 1;
    core_randomizing = 0;
    if (shadow_enable) begin
      if (shadow_width < 0)
        fail("bench: the link restarts with no width written");
      start_epoch(lanes_of(shadow_width < 0 ? 0 : shadow_width), shadow_timeout < 0 ? 0 : shadow_timeout);
    end else begin
      epoch_active = 0;
      stopped_known = 1;
      drain_mode = 0;
      clear_rewinds();
    end
  endfunction

  function automatic void follow_core_reset();
    if (!rst_core_n && !core_pin_low) begin
      core_pin_low = 1;
      core_reset_fell();
    end else if (rst_core_n && core_pin_low) begin
      core_pin_low = 0;
      core_reset_released();
    end
  endfunction

  function automatic void check_core_reset_outputs();
    if (!rst_core_n) begin
      if (core_fall_edges >= READY_LOW_EDGES && tl_ready != 2'b00)
        fail($sformatf("tl ready is %b %0d edges into the core reset", tl_ready, core_fall_edges));
      if (core_fall_edges >= VALID_LOW_EDGES && phy_valid != 4'b0000)
        fail($sformatf("lane valid is %b %0d edges into the core reset", phy_valid, core_fall_edges));
    end else if (core_rise_edges < READY_LOW_EDGES && tl_ready != 2'b00) begin
      fail($sformatf("tl ready is %b %0d edges after the core reset release", tl_ready, core_rise_edges));
    end else if (core_rise_edges >= 8 && stopped_known && !epoch_active && !core_randomizing) begin
      // while stopped the buffers only fill, so ready shows exactly whether one is full
      for (int p = 0; p < 2; p++)
        if (tl_ready[p] != (undelivered[p].size() < 2))
          fail($sformatf("tl%0d ready is %b while stopped with %0d flits in its buffer", p, tl_ready[p], undelivered[p].size()));
    end
  endfunction

  function automatic void drive_lane_readies();
    for (int k = 0; k < 4; k++) begin
      if (ready_mode == READY_RANDOM)
        phy_ready[k] = ($urandom % 100) < ready_percent;
      else
        phy_ready[k] = 1'b1;
      if (core_cycle < lane_stall_until[k] || lane_stall_hold[k])
        phy_ready[k] = 1'b0;
    end
  endfunction

  function automatic void watch_lanes();
    bit valid;
    for (int k = 0; k < 4; k++) begin
      valid = phy_valid[k];
      if (lane_holding[k] && rst_core_n) begin
        if (!valid)
          fail($sformatf("lane %0d dropped valid before its word was taken", k));
        else if (phy_data[k] != lane_held_data[k])
          fail($sformatf("lane %0d changed a word that was not taken", k));
      end
      if (valid && !lane_holding[k]) begin
        lane_present_edge[k] = core_cycle;
        lane_held_data[k] = phy_data[k];
        if ((!epoch_active || k >= epoch_lanes) && !lane_complained[k]) begin
          fail($sformatf("lane %0d shows a word while %s", k, epoch_active ? $sformatf("only %0d lanes are active", epoch_lanes) : "the link is stopped"));
          lane_complained[k] = 1;
        end
      end
      lane_holding[k] = valid && !phy_ready[k];
      if (valid && phy_ready[k] && epoch_active && k < epoch_lanes) begin
        lane_words[k].push_back(phy_data[k]);
        lane_edges[k].push_back(lane_present_edge[k]);
        lane_words_taken[k]++;
        if (capture_words)
          captured[k].push_back(phy_data[k]);
      end
    end
    if (epoch_active)
      for (int i = 0; i < epoch_lanes; i++)
        for (int j = i + 1; j < epoch_lanes; j++)
          if (lane_words_taken[i] - lane_words_taken[j] > LANE_BUFFER_DEPTH + 1
              || lane_words_taken[j] - lane_words_taken[i] > LANE_BUFFER_DEPTH + 1)
            if (!lane_complained[i]) begin
              fail($sformatf("lanes %0d and %0d have delivered %0d and %0d words", i, j, lane_words_taken[i], lane_words_taken[j]));
              lane_complained[i] = 1;
            end
  endfunction

  function automatic void drive_sources();
    bit want;
    for (int p = 0; p < 2; p++) begin
      if (offer_pending[p] && source_withdraw && ($urandom % 8) == 0)
        offer_pending[p] = 0;
      if (!offer_pending[p]) begin
        case (source_mode[p])
          SOURCE_ALWAYS: want = 1;
          SOURCE_RANDOM: want = ($urandom % 100) < source_percent[p];
          default: want = 0;
        endcase
        tl_valid[p] = want;
        tl_data[p] = (want && source_data[p] == DATA_ZERO) ? '0 : random_bits_512();
        offer_pending[p] = want;
      end
      if (tl_valid[p] && tl_ready[p]) begin
        undelivered[p].push_back(tl_data[p]);
        accepted[p]++;
        offer_pending[p] = 0;
      end
    end
  endfunction

  function automatic void send_due_ack();
    longint pick;
    pick = -1;
    while (ack_due.size() > 0 && ack_due[0] <= core_cycle) begin
      if (ack_indexes[0] >= floor_index && ack_indexes[0] > pick)
        pick = ack_indexes[0];
      void'(ack_due.pop_front());
      void'(ack_indexes.pop_front());
    end
    if (pick >= 0) begin
      rl_ack_valid = 1'b1;
      rl_ack_seq = 10'(pick % SEQUENCE_MODULUS);
      model_ack(rl_ack_seq);
    end
  endfunction

  // sequence fields carry junk whenever their valid is 0
  function automatic void drive_link_layer();
    rl_ack_valid = 1'b0;
    rl_nak_valid = 1'b0;
    rl_rx_seq_valid = 1'b0;
    rl_rx_nak_valid = 1'b0;
    rl_ack_seq = 10'($urandom);
    rl_nak_seq = 10'($urandom);
    rl_rx_seq = 10'($urandom);
    rl_rx_nak_seq = 10'($urandom);
    if (!core_checks || !rst_core_n || core_rise_edges < 4)
      return;
    if (test_ack_request && core_cycle + 1 >= test_ack_edge) begin
      rl_ack_valid = 1'b1;
      rl_ack_seq = test_ack_seq;
      model_ack(test_ack_seq);
      test_ack_request = 0;
    end else begin
      send_due_ack();
    end
    if (test_nak_request) begin
      rl_nak_valid = 1'b1;
      rl_nak_seq = test_nak_seq;
      last_nak_edge = core_cycle + 1;
      model_nak(test_nak_seq, test_nak_measure);
      test_nak_request = 0;
    end
    if (rx_events && epoch_active && !drain_mode && epoch_flits > 0) begin
      if (core_cycle % rx_seq_interval == 0) begin
        rx_seq_value = rx_seq_value + 10'd1;
        rl_rx_seq_valid = 1'b1;
        rl_rx_seq = rx_seq_value;
        rx_seq_sent.push_back(rx_seq_value);
      end
      if (core_cycle % rx_nak_interval == 0) begin
        rx_nak_value = rx_nak_value + 10'd37;
        rl_rx_nak_valid = 1'b1;
        rl_rx_nak_seq = rx_nak_value;
        rx_nak_sent.push_back(rx_nak_value);
      end
    end
  endfunction

  always @(negedge clk_core) begin
    follow_core_reset();
    if (core_randomizing) begin
      random_core_inputs();
      if (core_checks && !rst_core_n)
        check_core_reset_outputs();
    end else begin
      if (core_checks) begin
        check_core_reset_outputs();
        drive_lane_readies();
        watch_lanes();
        reassemble();
      end else begin
        drive_lane_readies();
      end
      drive_sources();
      drive_link_layer();
    end
  end

  // register master
  bit cfg_command = 0;
  bit cfg_command_write = 0;
  logic [5:0] cfg_command_addr = '0;
  logic [31:0] cfg_command_data = '0;
  bit cfg_active = 0;
  bit cfg_completing = 0;
  bit cfg_counter_read = 0;
  longint cfg_start = 0;
  logic [31:0] cfg_result = '0;
  bit cfg_dropped = 0;
  bit cfg_checks = 0;
  bit cfg_pin_low = 0;
  bit cfg_randomizing = 0;
  bit cfg_randomizing_safe = 0;
  bit cfg_rdata_cleared = 0;
  bit cfg_core_reset_seen = 0;
  bit cfg_after_reset = 0;
  longint cfg_complete_core = 0;
  realtime cfg_complete_time = 0;
  realtime core_pin_fall_time = 0;
  realtime core_pin_rise_time = 0;
  event cfg_event;

  function automatic bit counter_address(logic [5:0] addr);
    return addr >= REG_TX_FLITS && addr <= REG_IGNORED;
  endfunction

  function automatic void cfg_reset_fell();
    if (shadow_enable && epoch_active)
      drain_mode = 1;
    shadow_enable = 0;
  endfunction

  function automatic void random_cfg_inputs();
    cfg_req = 1'($urandom);
    cfg_write = 1'($urandom);
    cfg_addr = 6'($urandom);
    cfg_wdata = $urandom;
    if (cfg_randomizing_safe && cfg_addr == REG_CTRL)
      cfg_addr = REG_TIMEOUT;
    cfg_active = 0;
    cfg_completing = 0;
  endfunction

  function automatic void cfg_drop();
    cfg_active = 0;
    cfg_dropped = 1;
    cfg_req = 1'b0;
    -> cfg_event;
  endfunction

  always @(negedge clk_cfg) begin
    if (!rst_cfg_n && !cfg_pin_low) begin
      cfg_pin_low = 1;
      cfg_reset_fell();
    end else if (rst_cfg_n && cfg_pin_low) begin
      cfg_pin_low = 0;
      cfg_checks = 1;
      cfg_randomizing = 0;
      cfg_rdata_cleared = 1;
    end

    if (cfg_randomizing) begin
      random_cfg_inputs();
    end else begin
      if (cfg_active && (!rst_core_n || core_rise_edges < 8))
        cfg_core_reset_seen = 1;

      // acknowledge around a cfg reset
      if (cfg_checks) begin
        if (!rst_cfg_n && cfg_fall_edges >= CFG_ACK_LOW_EDGES && cfg_ack)
          fail($sformatf("cfg_ack is 1 %0d edges into the cfg reset", cfg_fall_edges));
        if (rst_cfg_n && cfg_rise_edges < CFG_ACK_LOW_EDGES && cfg_ack)
          fail($sformatf("cfg_ack is 1 %0d edges after the cfg reset release", cfg_rise_edges));
        if (!rst_cfg_n && cfg_fall_edges > CFG_ACK_LOW_EDGES)
          cfg_rdata_cleared = 1;
        if (cfg_rdata_cleared && !cfg_ack && cfg_rdata != '0 && (rst_cfg_n || cfg_fall_edges > CFG_ACK_LOW_EDGES + 1))
          fail($sformatf("cfg_rdata is %h after a cfg reset", cfg_rdata));
      end

      // completion
      if (cfg_completing) begin
        if (cfg_ack)
          fail("cfg_ack is 1 for two cycles of one request");
        cfg_completing = 0;
        cfg_active = 0;
      end else if (cfg_ack) begin
        if (!cfg_active) begin
          if (cfg_checks)
            fail("cfg_ack without a request");
        end else begin
          if (cfg_checks && rst_cfg_n && !cfg_after_reset) begin
            if (!cfg_counter_read && cfg_cycle - cfg_start != PLAIN_ACK_EDGE)
              fail($sformatf("access to address %h completed at C%0d, not C%0d", cfg_addr, cfg_cycle - cfg_start, PLAIN_ACK_EDGE));
            if (cfg_counter_read && !cfg_core_reset_seen && cfg_cycle - cfg_start > COUNTER_ACK_LAST_EDGE)
              fail($sformatf("counter read of address %h completed at C%0d, later than C%0d", cfg_addr, cfg_cycle - cfg_start, COUNTER_ACK_LAST_EDGE));
          end
          cfg_result = cfg_rdata;
          cfg_dropped = 0;
          cfg_completing = 1;
          cfg_rdata_cleared = 0;
          cfg_complete_core = core_cycle;
          cfg_complete_time = $realtime + CFG_HALF_PERIOD_NS;
          -> cfg_event;
        end
      end else if (cfg_active) begin
        if (!rst_cfg_n && cfg_fall_edges >= CFG_ACK_LOW_EDGES)
          cfg_drop();
        else if (cfg_cycle - cfg_start > CFG_ACK_GIVE_UP) begin
          fail($sformatf("no cfg_ack for the access to address %h within %0d cycles", cfg_addr, CFG_ACK_GIVE_UP));
          cfg_drop();
        end
      end

      // next request
      if (!cfg_active) begin
        if (cfg_command && rst_cfg_n) begin
          cfg_req = 1'b1;
          cfg_write = cfg_command_write;
          cfg_addr = cfg_command_addr;
          cfg_wdata = cfg_command_data;
          cfg_active = 1;
          cfg_command = 0;
          cfg_start = cfg_cycle;
          cfg_counter_read = !cfg_command_write && counter_address(cfg_command_addr);
          cfg_core_reset_seen = !rst_core_n || core_rise_edges < 8;
          cfg_after_reset = cfg_rise_edges < CFG_ACK_LOW_EDGES;
        end else begin
          cfg_req = 1'b0;
          cfg_write = 1'($urandom);
          cfg_addr = 6'($urandom);
          cfg_wdata = $urandom;
        end
      end
    end
  end

  task automatic reg_access(input bit write, input logic [5:0] addr, input logic [31:0] data,
                            output logic [31:0] result, output bit dropped);
    cfg_command_write = write;
    cfg_command_addr = addr;
    cfg_command_data = data;
    cfg_command = 1;
    @(cfg_event);
    result = cfg_result;
    dropped = cfg_dropped;
  endtask

  task automatic reg_write(input logic [5:0] addr, input logic [31:0] data);
    logic [31:0] result;
    bit dropped;
    reg_access(1, addr, data, result, dropped);
    if (dropped)
      fail($sformatf("write to address %h was not acknowledged", addr));
  endtask

  task automatic reg_read(input logic [5:0] addr, output logic [31:0] data);
    bit dropped;
    reg_access(0, addr, 32'h0, data, dropped);
    if (dropped)
      fail($sformatf("read of address %h was not acknowledged", addr));
  endtask

  task automatic expect_reg(input logic [5:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(addr, value);
    if (value != expected)
      fail($sformatf("%s: address %h reads %h, expected %h", what, addr, value, expected));
  endtask

  // waits and pins
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_flits(int count, int limit);
    longint target;
    longint deadline;
    target = total_messages + count;
    deadline = core_cycle + limit;
    while (total_messages < target) begin
      @(posedge clk_core);
      if (core_cycle > deadline) begin
        fail($sformatf("fewer than %0d flits arrived within %0d cycles", count, limit));
        return;
      end
    end
  endtask

  task automatic wait_epoch_flits(longint count, int limit);
    longint deadline;
    deadline = core_cycle + limit;
    while (epoch_flits < count) begin
      @(posedge clk_core);
      if (core_cycle > deadline) begin
        fail($sformatf("the link sent fewer than %0d flits within %0d cycles", count, limit));
        return;
      end
    end
  endtask

  task automatic core_fall();
    @(posedge clk_core);
    #(core_period_ns / 4.0);
    rst_core_n = 1'b0;
    core_pin_fall_time = $realtime;
  endtask

  task automatic core_release_when(int edges);
    forever begin
      @(posedge clk_core);
      #(core_period_ns / 4.0);
      if (core_fall_edges >= edges)
        break;
    end
    rst_core_n = 1'b1;
    core_pin_rise_time = $realtime;
  endtask

  task automatic core_reset_pulse(int cycles);
    core_fall();
    core_release_when(cycles);
  endtask

  // a cfg reset placed on the clk_core grid reaches every phase of clk_cfg
  task automatic cfg_fall_on_core();
    @(posedge clk_core);
    #(core_period_ns / 4.0);
    rst_cfg_n = 1'b0;
  endtask

  task automatic cfg_release_when(int edges);
    forever begin
      @(posedge clk_cfg);
      #1.25;
      if (cfg_fall_edges >= edges)
        break;
    end
    rst_cfg_n = 1'b1;
  endtask

  task automatic cfg_reset_pulse(int cycles);
    cfg_fall_on_core();
    cfg_release_when(cycles);
  endtask

  task automatic request_ack(longint index);
    test_ack_seq = 10'(index % SEQUENCE_MODULUS);
    test_ack_request = 1;
    while (test_ack_request)
      @(posedge clk_core);
  endtask

  task automatic request_nak(longint index, bit measure);
    test_nak_seq = 10'(index % SEQUENCE_MODULUS);
    test_nak_measure = measure;
    test_nak_request = 1;
    while (test_nak_request)
      @(posedge clk_core);
  endtask

  task automatic request_ack_and_nak(longint ack_index, longint nak_index);
    test_ack_seq = 10'(ack_index % SEQUENCE_MODULUS);
    test_nak_seq = 10'(nak_index % SEQUENCE_MODULUS);
    test_nak_measure = 0;
    test_ack_request = 1;
    test_nak_request = 1;
    while (test_ack_request || test_nak_request)
      @(posedge clk_core);
  endtask

  task automatic wait_rewinds_done(int limit);
    longint deadline;
    deadline = core_cycle + limit;
    while (rewind_required()) begin
      @(posedge clk_core);
      if (core_cycle > deadline) begin
        fail($sformatf("the NAK to flit %0d was not acted on within %0d cycles", rewind_targets[0], limit));
        clear_rewinds();
        return;
      end
    end
  endtask

  // link control
  task automatic write_ctrl(bit enable, int width);
    if (!shadow_enable && width != 3)
      shadow_width = width;
    shadow_enable = enable;
    last_ctrl_write_cycle = core_cycle;
    reg_write(REG_CTRL, {29'd0, 2'(width), enable});
    last_ctrl_write_cycle = core_cycle;
  endtask

  task automatic write_timeout(int value);
    if (!shadow_enable)
      shadow_timeout = value & 32'hFFFF;
    reg_write(REG_TIMEOUT, value);
  endtask

  task automatic link_start(int width, int timeout);
    if (epoch_active)
      fail("bench: the link is started while it still runs");
    if (shadow_timeout != timeout)
      write_timeout(timeout);
    start_epoch(lanes_of(width), timeout);
    write_ctrl(1, width);
  endtask

  task automatic link_disable();
    if (epoch_active)
      drain_mode = 1;
    write_ctrl(0, shadow_width);
  endtask

  task automatic wait_stopped(int limit);
    logic [31:0] status;
    longint deadline;
    while (core_cycle < last_ctrl_write_cycle + 40)
      @(posedge clk_core);
    deadline = core_cycle + limit;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[31:2] != '0)
        fail($sformatf("STATUS reads %h, bits 31 to 2 are not zero", status));
      if (status[1:0] == 2'b10)
        break;
      if (core_cycle > deadline) begin
        fail($sformatf("the link did not stop within %0d cycles (STATUS %b)", limit, status[1:0]));
        break;
      end
    end
    wait_core(4);
    confirm_stopped();
  endtask

  task automatic link_stop();
    link_disable();
    wait_stopped(8000);
  endtask

  task automatic restart_during_drain(int width);
    restart_pending = 1;
    write_ctrl(1, width);
  endtask

  task automatic wait_restart(longint epoch_before, int limit);
    longint deadline;
    deadline = core_cycle + limit;
    while (epoch_count == epoch_before) begin
      @(posedge clk_core);
      if (core_cycle > deadline) begin
        fail($sformatf("no restart with sequence 0 within %0d cycles of the enable raised during the drain", limit));
        restart_pending = 0;
        return;
      end
    end
  endtask

  // counters against the bench's own counts, with the link stopped
  task automatic check_counters(string where);
    logic [31:0] tx;
    logic [31:0] replayed;
    logic [31:0] tl0;
    logic [31:0] tl1;
    logic [31:0] acks;
    logic [31:0] naks;
    logic [31:0] timeouts;
    logic [31:0] ignored;
    reg_read(REG_TX_FLITS, tx);
    reg_read(REG_REPLAYED_FLITS, replayed);
    reg_read(REG_TL0_FLITS, tl0);
    reg_read(REG_TL1_FLITS, tl1);
    reg_read(REG_ACKS, acks);
    reg_read(REG_NAKS, naks);
    reg_read(REG_TIMEOUTS, timeouts);
    reg_read(REG_IGNORED, ignored);
    if (tx != 32'(seen_messages))
      fail($sformatf("%s: TX_FLITS is %0d, the far end saw %0d flits", where, tx, seen_messages));
    if (replayed != 32'(seen_replays))
      fail($sformatf("%s: REPLAYED_FLITS is %0d, the far end saw %0d replays", where, replayed, seen_replays));
    if (tl0 != 32'(accepted[0]))
      fail($sformatf("%s: TL0_FLITS is %0d, port 0 transferred %0d", where, tl0, accepted[0]));
    if (tl1 != 32'(accepted[1]))
      fail($sformatf("%s: TL1_FLITS is %0d, port 1 transferred %0d", where, tl1, accepted[1]));
    if (naks != 32'(naks_acted))
      fail($sformatf("%s: NAKS is %0d, expected %0d", where, naks, naks_acted));
    if (acks < 32'(acks_acted) || acks > 32'(acks_acted + acks_unsure))
      fail($sformatf("%s: ACKS is %0d, expected %0d to %0d", where, acks, acks_acted, acks_acted + acks_unsure));
    if (acks + naks + ignored != 32'(acks_sent + naks_sent))
      fail($sformatf("%s: ACKS %0d, NAKS %0d and IGNORED %0d do not add up to the %0d acks and NAKs sent",
                     where, acks, naks, ignored, acks_sent + naks_sent));
    if (!timer_used && timeouts != 0)
      fail($sformatf("%s: TIMEOUTS is %0d with the timer off", where, timeouts));
    if (timer_used && (timeouts < 32'(timer_rewinds) || timeouts > 32'(timer_rewinds + timer_rewinds_unsure)))
      fail($sformatf("%s: TIMEOUTS is %0d, the far end saw %0d timer rewinds and %0d that may be", where, timeouts, timer_rewinds, timer_rewinds_unsure));
  endtask

  // a counter read during traffic returns the count at one edge of the read
  longint accepted_history [2][16];

  always @(posedge clk_core) begin
    accepted_history[0][core_cycle % 16] <= accepted[0];
    accepted_history[1][core_cycle % 16] <= accepted[1];
  end

  task automatic check_counter_in_traffic(int port);
    logic [31:0] value;
    longint low;
    longint high;
    cfg_command_write = 0;
    cfg_command_addr = port == 0 ? REG_TL0_FLITS : REG_TL1_FLITS;
    cfg_command_data = '0;
    cfg_command = 1;
    wait (!cfg_command);
    low = accepted_history[port][(core_cycle - COUNTER_EDGE_SLACK) % 16];
    @(cfg_event);
    high = accepted[port];
    value = cfg_result;
    if (cfg_dropped)
      fail("counter read not acknowledged");
    else if (value < 32'(low) || value > 32'(high))
      fail($sformatf("TL%0d_FLITS read %0d during traffic, outside the %0d to %0d transferred during the read", port, value, low, high));
  endtask

  task automatic finish_traffic(int limit);
    longint deadline;
    deadline = core_cycle + limit;
    source_mode = '{default: SOURCE_OFF};
    source_withdraw = 0;
    rx_events = 0;
    while (offer_pending[0] || offer_pending[1] || undelivered[0].size() != 0 || undelivered[1].size() != 0
           || (rx_nak_sent.size() > 0 && rx_nak_position != rx_nak_sent.size() - 1)) begin
      @(posedge clk_core);
      if (core_cycle > deadline) begin
        if (rx_nak_sent.size() > 0 && rx_nak_position != rx_nak_sent.size() - 1)
          fail($sformatf("NAK request %0d was never carried", rx_nak_sent[rx_nak_sent.size() - 1]));
        for (int p = 0; p < 2; p++)
          if (undelivered[p].size() != 0 || offer_pending[p])
            fail($sformatf("port %0d: %0d accepted flits were never delivered", p, undelivered[p].size()));
        return;
      end
    end
  endtask

  task automatic end_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    $finish;
  endtask

  task automatic finish_test();
    finish_traffic(4000);
    ack_enable = 1;
    link_stop();
    check_counters("end of run");
    note($sformatf("%0d flits on the wire, %0d replays, %0d and %0d transaction flits delivered, %0d lost to resets, %0d slot masks seen",
                   total_messages, seen_replays, delivered[0], delivered[1], lost_flits, $countones(mask_seen)));
    end_run();
  endtask

  task automatic power_up(bit random_start, bit random_ctrl);
    if (random_start) begin
      rst_core_n = 1'b1;
      rst_cfg_n = 1'b1;
      core_randomizing = 1;
      cfg_randomizing = 1;
      cfg_randomizing_safe = !random_ctrl;
      wait_core(150);
      fork
        core_reset_pulse(CORE_RESET_CYCLES);
        cfg_reset_pulse(CFG_RESET_CYCLES);
      join
      cfg_randomizing_safe = 0;
    end else begin
      fork
        core_release_when(CORE_RESET_CYCLES + 4);
        cfg_release_when(CFG_RESET_CYCLES + 2);
      join
    end
    wait (core_checks && cfg_checks);
    wait_core(8);
    shadow_enable = 0;
    shadow_width = -1;
    shadow_timeout = -1;
  endtask

  // known answers from the reference model
  logic [1023:0] case_beats [0:19];
  logic [239:0] case_lanes_x1 [0:42];
  logic [239:0] case_lanes_x2 [0:42];
  logic [239:0] case_lanes_x4 [0:39];
  logic [239:0] case_idle_x1 [0:256];
  logic [239:0] case_idle_x2 [0:513];
  logic [239:0] case_idle_x4 [0:1027];

  function automatic logic [5119:0] case_flit(int number);
    logic [5119:0] flit;
    for (int beat = 0; beat < 5; beat++)
      flit[1024 * beat +: 1024] = case_beats[5 * number + beat];
    return flit;
  endfunction

  function automatic logic [239:0] case_lane_word(int lanes, int line);
    if (lanes == 1)
      return case_lanes_x1[line];
    if (lanes == 2)
      return case_lanes_x2[line];
    return case_lanes_x4[line];
  endfunction

  function automatic logic [239:0] case_idle_word(int lanes, int line);
    if (lanes == 1)
      return case_idle_x1[line];
    if (lanes == 2)
      return case_idle_x2[line];
    return case_idle_x4[line];
  endfunction

  // the bench's own decoding against the cases, and a corrupted flit that its CRC check must catch
  task automatic self_test();
    logic [5119:0] flit;
    logic [5139:0] stream_message;
    int symbol;
    int lanes;
    $readmemh("tests/cases/flit_beats.hex", case_beats);
    $readmemh("tests/cases/lanes_x1.hex", case_lanes_x1);
    $readmemh("tests/cases/lanes_x2.hex", case_lanes_x2);
    $readmemh("tests/cases/lanes_x4.hex", case_lanes_x4);
    $readmemh("tests/cases/idle_x1.hex", case_idle_x1);
    $readmemh("tests/cases/idle_x2.hex", case_idle_x2);
    $readmemh("tests/cases/idle_x4.hex", case_idle_x4);
    if (flit_crc('0) != EMPTY_FLIT_CRC)
      fail($sformatf("self test: CRC of the empty flit is %h, not %h", flit_crc('0), EMPTY_FLIT_CRC));
    for (int number = 0; number < 4; number++) begin
      flit = case_flit(number);
      if (flit[5119:5088] != flit_crc(flit) || flit == '0)
        fail($sformatf("self test: CRC of case flit %0d does not match tests/cases/flit_beats.hex", number));
      flit[1000 + number] = !flit[1000 + number];
      if (flit[5119:5088] == flit_crc(flit))
        fail($sformatf("self test: a corrupted case flit %0d passes the CRC check", number));
    end
    for (int width = 0; width < 3; width++) begin
      lanes = lanes_of(width);
      stream_message = '0;
      for (int m = 0; m < MESSAGE_SYMBOLS; m++) begin
        symbol = m / lanes;
        stream_message[10 * m +: 10] = case_lane_word(lanes, (symbol / WORD_SYMBOLS) * lanes + m % lanes)[10 * (symbol % WORD_SYMBOLS) +: 10];
      end
      if (stream_message[5119:0] != case_flit(0) || stream_message[5139:5120] != '0)
        fail($sformatf("self test: lane words of tests/cases/lanes_x%0d.hex do not decode to case flit 0", lanes));
    end
    for (int width = 0; width < 3; width++) begin
      lanes = lanes_of(width);
      for (int m = 0; m < MESSAGE_SYMBOLS; m++) begin
        symbol = m / lanes;
        stream_message[10 * m +: 10] = case_idle_word(lanes, (symbol / WORD_SYMBOLS) * lanes + m % lanes)[10 * (symbol % WORD_SYMBOLS) +: 10];
      end
      flit = '0;
      flit[5119:5088] = EMPTY_FLIT_CRC;
      if (stream_message != {20'd0, flit})
        fail($sformatf("self test: tests/cases/idle_x%0d.hex does not start with the empty flit of sequence 0", lanes));
    end
  endtask

  // an enable followed at once by a disable sends exactly the idle case
  task automatic idle_known_answer(int width);
    int lanes;
    lanes = lanes_of(width);
    for (int k = 0; k < 4; k++)
      captured[k].delete();
    capture_words = 1;
    link_start(width, 0);
    link_disable();
    wait_stopped(8000);
    capture_words = 0;
    if (epoch_flits == 0) begin
      note($sformatf("x%0d known answer skipped: the disable arrived before the first flit", lanes));
    end else if (epoch_flits != stop_multiple(lanes) || seen_replays != 0) begin
      fail($sformatf("enable and disable at x%0d sent %0d flits, expected %0d", lanes, epoch_flits, stop_multiple(lanes)));
    end else begin
      for (int k = 0; k < lanes; k++)
        if (captured[k].size() != 257)
          fail($sformatf("lane %0d sent %0d words of the idle stream at x%0d, expected 257", k, captured[k].size(), lanes));
        else
          for (int word = 0; word < 257; word++)
            if (captured[k][word] != case_idle_word(lanes, word * lanes + k)) begin
              fail($sformatf("lane %0d word %0d of the idle stream at x%0d differs from tests/cases/idle_x%0d.hex", k, word, lanes, lanes));
              break;
            end
    end
  endtask

  // measurements
  task automatic measure_rate(string figure, int flits);
    longint start_count;
    longint start_edge;
    longint deadline;
    real rate;
    deadline = core_cycle + 40 * flits + 200;
    start_count = message_starts;
    while (message_starts == start_count)
      @(posedge clk_core);
    start_count = message_starts;
    start_edge = last_start_edge;
    while (message_starts < start_count + flits) begin
      @(posedge clk_core);
      if (core_cycle > deadline) begin
        fail($sformatf("%s: fewer than %0d flits within %0d cycles", figure, flits, 40 * flits));
        return;
      end
    end
    if (seen_replays != 0)
      fail($sformatf("%s: %0d replays during the measurement", figure, seen_replays));
    rate = real'(last_start_edge - start_edge) / real'(message_starts - start_count);
    $display("FIGURE %s %0.3f", figure, rate);
  endtask

  task automatic expect_running();
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    if (status[0] != 1'b1 || status[31:2] != '0)
      fail($sformatf("STATUS reads %h while the link runs", status));
  endtask

  task automatic nak_at_phase(int phase, output longint latency);
    longint starts;
    longint deadline;
    longint target;
    latency = -1;
    starts = message_starts;
    while (message_starts == starts)
      @(posedge clk_core);
    repeat (phase)
      @(posedge clk_core);
    target = previous_index;
    if (target < floor_index || awaiting_replay >= 0 || rewind_targets.size() > 0) begin
      note($sformatf("NAK at phase %0d skipped, no unacknowledged flit to name", phase));
      return;
    end
    measured_latency = -1;
    request_nak(target, 1);
    deadline = core_cycle + 400;
    while (measured_latency < 0 && rewind_targets.size() > 0) begin
      @(posedge clk_core);
      if (core_cycle > deadline) begin
        fail($sformatf("no replay of flit %0d within 400 cycles of its NAK", target));
        clear_rewinds();
        return;
      end
    end
    latency = measured_latency;
  endtask

  // runs
  task automatic run_workload();
    power_up(0, 0);
    source_mode = '{default: SOURCE_ALWAYS};
    rx_events = 1;
    ack_delay = 20;
    link_start(WIDTH_X4, 0);
    wait_flits(40, 1000);
    measure_rate("x4_cycles_per_flit", 1000);
    expect_running();
    for (int i = 0; i < 4; i++)
      check_counter_in_traffic(i % 2);
    wait_flits(100, 2000);
    finish_test();
  endtask

  task automatic run_rate(int width, string figure, int flits);
    power_up(0, 0);
    source_mode = '{default: SOURCE_RANDOM};
    source_percent = '{70, 40};
    rx_events = 1;
    ack_delay = 30;
    link_start(width, 0);
    wait_flits(20, 1000);
    measure_rate(figure, flits);
    check_counter_in_traffic(0);
    finish_test();
  endtask

  task automatic run_nak();
    longint latency;
    longint least [3];
    longint most [3];
    longint figure_least;
    longint figure_most;
    int lanes;
    int phases;
    power_up(0, 0);
    source_mode = '{default: SOURCE_RANDOM};
    source_percent = '{50, 50};
    rx_events = 1;
    ack_delay = 64;
    figure_least = 0;
    figure_most = 0;
    for (int width = WIDTH_X4; width >= WIDTH_X1; width--) begin
      lanes = lanes_of(width);
      least[width] = 1000;
      most[width] = -1;
      link_start(width, 0);
      wait_flits(10, 400);
      phases = (MESSAGE_SYMBOLS + WORD_SYMBOLS * lanes - 1) / (WORD_SYMBOLS * lanes) + 1;
      // the read side's flit boundary drifts against the lane message start, so one pass can miss it
      for (int pass = 0; pass < 2; pass++)
        for (int phase = 0; phase < phases; phase++) begin
          nak_at_phase(phase, latency);
          if (latency >= 0) begin
            if (latency < least[width])
              least[width] = latency;
            if (latency > most[width])
              most[width] = latency;
          end
          wait_flits(3, 200);
        end
      note($sformatf("x%0d NAK to first replayed symbol: least %0d, most %0d cycles over %0d phases", lanes, least[width], most[width], phases));
      if (most[width] < 0)
        fail($sformatf("no NAK latency measured at x%0d", lanes));
      if (least[width] > figure_least)
        figure_least = least[width];
      if (most[width] > figure_most)
        figure_most = most[width];
      link_stop();
    end
    $display("FIGURE nak_replay_cycles %0d", figure_least);
    $display("FIGURE nak_replay_worst_cycles %0d", figure_most);
    link_start(WIDTH_X4, 0);
    wait_flits(10, 400);
    finish_test();
  endtask

  task automatic run_lanes();
    int lanes;
    power_up(0, 0);
    source_mode = '{default: SOURCE_RANDOM};
    source_percent = '{60, 60};
    rx_events = 1;
    ack_delay = 30;
    for (int width = WIDTH_X4; width >= WIDTH_X1; width--) begin
      lanes = lanes_of(width);
      link_start(width, 0);
      wait_flits(4, 400);
      ready_mode = READY_RANDOM;
      ready_percent = 60;
      wait_core(700);
      ready_percent = 15;
      wait_core(200);
      ready_mode = READY_ALL;

      // stalls of one to eight cycles on each lane, released in successive cycles of the stream
      for (int length = 1; length <= 8; length++)
        for (int k = 0; k < lanes; k++) begin
          lane_stall_until[k] = core_cycle + length + 1;
          wait_core(length + 2 + (length + k) % 5);
        end
      for (int k = 0; k < lanes; k++)
        lane_stall_until[k] = core_cycle + 8;
      wait_core(20);

      // short stalls of every active lane together leave the window at low fill levels with no word leaving
      for (int cycle = 0; cycle < 1500; cycle++) begin
        if ($urandom % 2 == 0)
          for (int k = 0; k < lanes; k++)
            lane_stall_until[k] = core_cycle + 1 + $urandom % 3;
        wait_core(1);
      end

      ready_mode = READY_RANDOM;
      ready_percent = 50;
      link_stop();
      ready_mode = READY_ALL;
    end
    link_start(WIDTH_X4, 0);
    wait_flits(10, 400);
    finish_test();
  endtask

  // the lane word group that holds the first symbol of message m of the epoch
  function automatic longint message_group(longint m, int lanes);
    return (MESSAGE_SYMBOLS * m) / (WORD_SYMBOLS * lanes);
  endfunction

  // an ack that empties the window during the replay of the oldest flit leaves the next flit to be built in
  // that flit's slot, so the first new flit waits for the read of the replay (one flit time at the required
  // rate, then its beats in flight), its own build and commit, and its start on the read side, which the NAK
  // latency limit covers
  function automatic int new_flit_bound(int lanes);
    return int'($ceil(REQUIRED_X1_CYCLES_PER_FLIT / lanes)) + BEATS_IN_FLIGHT + PACKER_CYCLES_PER_FLIT + COMMIT_CYCLES
           + NAK_LATENCY_LIMIT;
  endfunction

  // acks withheld until the window is full, then one ack of the newest flit sampled offset cycles from the
  // edge that loads its first symbol, in its first transmission (pass 0) or its first replay (pass 1)
  task automatic late_ack_of_newest(int width, int pass, int offset, inout longint longest);
    int lanes;
    int bound;
    longint base;
    longint newest;
    longint newest_message;
    longint reference_edge;
    longint expected_edge;
    longint ack_edge;
    longint deadline;
    string transmission;
    string where;
    lanes = lanes_of(width);
    bound = new_flit_bound(lanes);
    newest = WINDOW_FLITS - 1;
    newest_message = newest + WINDOW_FLITS * pass;
    if (pass == 0)
      transmission = "first transmission";
    else
      transmission = "first replay";
    where = $sformatf("x%0d, ack of flit %0d sampled %0d cycles from the first symbol of its %s", lanes, newest, offset, transmission);
    link_start(width, 0);
    ack_enable = 0;
    ack_due.delete();
    ack_indexes.delete();
    base = message_starts;
    watched_start = base + newest_message + 1;
    watched_start_edge = -1;

    // the stream runs a lane word group a cycle, so the first symbol of the newest flit is timed from an
    // earlier message start
    deadline = core_cycle + 400 + 2 * newest_message * bound;
    while (message_starts < base + newest_message - 1) begin
      @(posedge clk_core);
      if (core_cycle > deadline) begin
        fail($sformatf("%s: the window was not sent within %0d cycles", where, 400 + 2 * newest_message * bound));
        return;
      end
    end
    reference_edge = last_start_edge;
    expected_edge = reference_edge + message_group(newest_message, lanes) - message_group(newest_message - 2, lanes);
    ack_edge = expected_edge + offset;

    if (pass == 0)
      started_index = newest;
    test_ack_seq = 10'(newest);
    test_ack_edge = ack_edge;
    test_ack_request = 1;
    while (test_ack_request)
      @(posedge clk_core);
    test_ack_edge = 0;

    step("new flits follow, after the flit in progress");
    deadline = ack_edge + bound + message_group(1, lanes) + 2;
    while ((highest_index <= newest || watched_start_edge < 0) && core_cycle <= deadline)
      @(posedge clk_core);
    if (watched_start_edge != expected_edge)
      fail($sformatf("%s: the first symbol of flit %0d was loaded at edge %0d, not at edge %0d as a lane word group a cycle gives",
                     where, newest, watched_start_edge, expected_edge));
    if (highest_index <= newest) begin
      fail($sformatf("%s: no new flit reached the lanes within %0d cycles of the ack (bound %0d)", where, deadline - ack_edge, bound));

      // only a core reset clears a hung read side
      core_reset_pulse(CORE_RESET_CYCLES);
      wait_flits(2, 400);
    end else begin
      if (highest_index != newest + 1)
        fail($sformatf("%s: flit %0d is the first new flit after the ack, not flit %0d", where, highest_index, newest + 1));
      if (newest_first_edge - ack_edge > bound)
        fail($sformatf("%s: the first new flit reached the lanes %0d cycles after the ack, more than %0d", where, newest_first_edge - ack_edge, bound));
      if (newest_first_edge - ack_edge > longest)
        longest = newest_first_edge - ack_edge;
      wait_flits(3, 3 * bound);
    end
    watched_start = -1;
    ack_enable = 1;
    link_stop();
  endtask

  task automatic late_ack_sweep(int width);
    int lanes;
    int first;
    int last;
    longint longest;
    lanes = lanes_of(width);
    for (int pass = 0; pass < 2; pass++) begin
      longest = 0;
      // from the ack's sampling edge the compare is an edge later, and the read side starts a flit at least
      // START_TO_LANE_EDGES before its first symbol reaches a lane, so the newest flit is already started
      first = 2 - START_TO_LANE_EDGES;
      last = int'(message_group(WINDOW_FLITS + 1, lanes) - message_group(WINDOW_FLITS - 1, lanes)) + 1;
      for (int offset = first; offset <= last; offset++)
        late_ack_of_newest(width, pass, offset, longest);
      note($sformatf("x%0d late ack of the newest flit in pass %0d at offsets %0d to %0d: first new flit at most %0d cycles after the ack, bound %0d",
                     lanes, pass, first, last, longest, new_flit_bound(lanes)));
    end
    check_counters($sformatf("late acks at x%0d", lanes));
  endtask

  // with every lane stalled the read side stops starting flits while the packer goes on building, so the
  // flits after the newest started one are stored but not started and their acks and NAKs match nothing
  task automatic acks_of_unstarted(int width);
    logic [31:0] tx_before;
    logic [31:0] tx_stalled;
    logic [31:0] acks_before;
    logic [31:0] naks_before;
    logic [31:0] ignored_before;
    logic [31:0] acks_after;
    logic [31:0] naks_after;
    logic [31:0] ignored_after;
    longint replays;
    longint started;
    reg_read(REG_TX_FLITS, tx_before);
    replays = seen_replays;
    link_start(width, 0);
    wait_flits(20, 800);
    lane_stall_hold = '{default: 1};
    wait_core(200);

    // the count of starts is exact while the read side stands still
    reg_read(REG_TX_FLITS, tx_stalled);
    started = longint'(tx_stalled - tx_before);
    if (seen_replays != replays || started <= highest_index)
      fail($sformatf("bench: %0d flits started with flit %0d seen and %0d replays, the epoch is not replay-free",
                     started, highest_index, seen_replays - replays));
    started_index = started - 1;
    reg_read(REG_ACKS, acks_before);
    reg_read(REG_NAKS, naks_before);
    reg_read(REG_IGNORED, ignored_before);
    request_nak(started, 0);
    wait_core(2);
    request_ack(started);
    wait_core(2);
    request_nak(started + 1, 0);
    wait_core(2);
    request_ack(started + 1);
    wait_core(10);
    reg_read(REG_ACKS, acks_after);
    reg_read(REG_NAKS, naks_after);
    reg_read(REG_IGNORED, ignored_after);
    if (acks_after != acks_before || naks_after != naks_before || ignored_after != ignored_before + 32'd4)
      fail($sformatf("x%0d, acks and NAKs of flits %0d and %0d, built and not started: ACKS +%0d, NAKS +%0d, IGNORED +%0d, expected +0, +0, +4",
                     lanes_of(width), started, started + 1, acks_after - acks_before, naks_after - naks_before, ignored_after - ignored_before));

    lane_stall_hold = '{default: 0};
    wait_flits(10, 400);
    if (highest_index < started + 1)
      fail($sformatf("x%0d, flits %0d and %0d did not follow the stall", lanes_of(width), started, started + 1));
    link_stop();
    check_counters($sformatf("acks and NAKs of unstarted flits at x%0d", lanes_of(width)));
  endtask

  task automatic run_replay();
    longint replays;
    longint newest;
    longint target;
    power_up(0, 0);
    source_mode = '{default: SOURCE_RANDOM};
    source_percent = '{50, 50};
    rx_events = 1;
    ack_delay = 40;
    link_start(WIDTH_X4, 0);
    wait_flits(40, 1000);

    step("full window with acks withheld, then a late ack for the newest flit");
    ack_enable = 0;
    ack_due.delete();
    ack_indexes.delete();
    replays = seen_replays;
    wait_flits(120, 120 * 8);
    if (seen_replays - replays < 60)
      fail($sformatf("only %0d replays in 120 flits with acks withheld", seen_replays - replays));

    // with the window full the next slot to write is the oldest flit's own, so walk it through every slot
    step("acks of the oldest flit one at a time while the window is full");
    for (int i = 0; i < WINDOW_FLITS; i++) begin
      request_ack(floor_index);
      wait_core(40);
    end
    wait_flits(30, 600);
    newest = highest_index;
    request_ack(newest);
    ack_enable = 1;
    wait_flits(30, 600);
    if (highest_index < newest + 10)
      fail("no new flits after the late ack");

    step("stale and duplicate acks, NAKs outside the window");
    wait_flits(5, 200);
    request_ack(floor_index - 1);
    wait_core(2);
    request_ack(floor_index - 4);
    wait_core(2);
    request_nak(highest_index + 300, 0);
    wait_core(2);
    request_nak(floor_index - 2, 0);
    wait_flits(10, 400);

    step("a NAK, then a NAK during the replay it started");
    target = previous_index - 2;
    request_nak(target, 0);
    wait_rewinds_done(300);
    while (previous_index != target + 1)
      @(posedge clk_core);
    request_nak(target + 1, 0);
    wait_rewinds_done(300);
    wait_flits(10, 400);

    step("ack and NAK in one cycle, the NAK ahead of the ack and then behind it");
    request_ack_and_nak(previous_index - 3, previous_index - 1);
    wait_rewinds_done(300);
    wait_flits(8, 400);
    request_ack_and_nak(previous_index - 1, previous_index - 3);
    wait_flits(8, 400);

    step("two NAKs in successive cycles, the second replacing the first");
    target = previous_index - 3;
    request_nak(target, 0);
    request_nak(target + 2, 0);
    wait_rewinds_done(300);
    wait_flits(8, 400);

    step("an ack that retires the target of the pending rewind");
    target = previous_index - 3;
    request_nak(target, 0);
    request_ack(target + 1);
    wait_flits(12, 500);

    link_stop();
    check_counters("acks and NAKs");

    step("acks and NAKs of flits built and not yet started, every lane stalled");
    acks_of_unstarted(WIDTH_X4);

    step("timer rewinds at x4 and x1 with acks withheld");
    link_start(WIDTH_X4, 60);
    wait_flits(20, 400);
    ack_enable = 0;
    ack_due.delete();
    ack_indexes.delete();
    wait_core(700);

    // one ack at a time, each left to a timer rewind, walks the oldest flit through every slot
    step("acks of the oldest flit, each followed by a timer rewind to the next");
    for (int i = 0; i < WINDOW_FLITS; i++) begin
      request_ack(floor_index);
      wait_core(100);
    end
    ack_enable = 1;
    wait_flits(30, 600);
    if (timer_rewinds == 0)
      fail("no timer rewind at x4 with acks withheld");
    link_stop();
    check_counters("timer at x4");

    link_start(WIDTH_X1, 150);
    wait_flits(8, 400);
    ack_enable = 0;
    ack_due.delete();
    ack_indexes.delete();
    wait_core(900);
    ack_enable = 1;
    wait_flits(10, 400);
    link_stop();
    check_counters("timer at x1");

    step("an ack of the newest flit in each cycle around the replay of the oldest, the window full");
    source_percent = '{20, 20};
    for (int width = WIDTH_X4; width >= WIDTH_X1; width--)
      late_ack_sweep(width);
    source_percent = '{50, 50};

    link_start(WIDTH_X4, 0);
    wait_flits(20, 400);
    finish_test();
  endtask

  // a drain from a chosen flit count, with width writes and a stalled lane throughout
  task automatic drain_case(int width, longint at_flits, int stall_lane, bit nak_in_drain, bit counters);
    int code;
    int writes;
    longint disable_cycle;
    logic [31:0] status;
    link_start(width, 0);
    wait_epoch_flits(at_flits, 60 * int'(at_flits) + 400);
    link_disable();
    disable_cycle = core_cycle;
    lane_stall_until[stall_lane] = core_cycle + 10 + 7 * (at_flits % 5);
    if (nak_in_drain && !outcome_unsure() && previous_index >= floor_index)
      request_nak(previous_index, 0);
    code = (width + 1) % 4;
    writes = 0;
    forever begin
      write_ctrl(0, code);
      code = (code + 1) % 4;
      writes++;
      if (writes % 4 == 0) begin
        reg_read(REG_STATUS, status);
        if (status[1:0] == 2'b10 && core_cycle > disable_cycle + 40)
          break;
      end
      if (writes > 400) begin
        fail($sformatf("the link did not stop after a disable at flit %0d", at_flits));
        break;
      end
    end
    wait_stopped(4000);

    step("a late NAK and ack after the stop are ignored and send nothing");
    if (highest_index >= 0) begin
      request_nak(highest_index, 0);
      request_ack(highest_index);
    end
    wait_core(60);
    if (counters)
      check_counters($sformatf("drain at x%0d from flit %0d", lanes_of(width), at_flits));
  endtask

  // one transaction flit left unacknowledged holds the link in the drain past a stop point, whichever
  // replay slot holds it
  task automatic drain_unacknowledged(int width);
    bit [WINDOW_FLITS-1:0] slots_seen;
    logic [31:0] status;
    longint accepted_before;
    slots_seen = '0;
    source_mode = '{default: SOURCE_OFF};
    for (int attempt = 0; attempt < 2 * WINDOW_FLITS && slots_seen != '1; attempt++) begin
      link_start(width, 0);
      wait_epoch_flits(2 + attempt % WINDOW_FLITS, 400);
      accepted_before = accepted[0];
      source_mode[0] = SOURCE_ALWAYS;
      while (accepted[0] == accepted_before)
        @(posedge clk_core);
      source_mode[0] = SOURCE_OFF;
      ack_enable = 0;
      ack_due.delete();
      ack_indexes.delete();
      while (undelivered[0].size() != 0)
        @(posedge clk_core);
      slots_seen[last_transaction_index % WINDOW_FLITS] = 1'b1;
      link_disable();
      wait_epoch_flits(epoch_flits + stop_multiple(lanes_of(width)) + 4, 2000);
      reg_read(REG_STATUS, status);
      if (status[0] != 1'b1)
        fail($sformatf("the link stopped with flit %0d, which carries a transaction flit, unacknowledged", last_transaction_index));
      ack_enable = 1;
      wait_stopped(4000);
    end
    if (slots_seen != '1)
      fail($sformatf("bench: the unacknowledged drains reached replay slots %b only", slots_seen));
    check_counters("drains with a transaction flit unacknowledged");
  endtask

  task automatic restart_case(int width);
    longint previous;
    link_start(width, 0);
    wait_flits(20, 800);
    link_disable();
    wait_core(20);
    previous = epoch_count;
    restart_during_drain(width);
    wait_restart(previous, 6000);
    wait_flits(20, 800);
    link_stop();
  endtask

  task automatic run_drain();
    int residues_x2 [4] = '{0, 5, 13, 23};
    int residues_x4 [4] = '{0, 17, 30, 47};
    power_up(0, 0);
    ack_delay = 24;
    for (int width = WIDTH_X1; width <= WIDTH_X4; width++)
      idle_known_answer(width);
    source_mode = '{default: SOURCE_RANDOM};
    source_percent = '{50, 50};
    rx_events = 1;
    for (int residue = 0; residue < 12; residue++)
      drain_case(WIDTH_X1, 12 + residue, 0, residue % 3 == 1, residue % 4 == 0);
    foreach (residues_x2[i])
      drain_case(WIDTH_X2, 24 + residues_x2[i], 1, i == 2, i == 1);
    foreach (residues_x4[i])
      drain_case(WIDTH_X4, 48 + residues_x4[i], 3, i != 0, i == 3);
    drain_unacknowledged(WIDTH_X4);
    source_mode = '{default: SOURCE_RANDOM};
    restart_case(WIDTH_X4);
    restart_case(WIDTH_X1);
    link_start(WIDTH_X2, 0);
    wait_flits(10, 600);
    finish_test();
  endtask

  task automatic run_regs();
    logic [31:0] value;
    logic [31:0] previous;
    power_up(0, 0);

    step("reset values and read-only bits");
    expect_reg(REG_STATUS, 32'h2, "STATUS after reset");
    reg_read(REG_CTRL, value);
    if (value[0] != 1'b0 || value[31:3] != '0)
      fail($sformatf("CTRL reads %h after reset", value));
    for (int addr = REG_TX_FLITS; addr <= REG_IGNORED; addr++)
      expect_reg(6'(addr), 32'h0, "counter after reset");

    step("width load rules with the enable at 0");
    write_ctrl(0, WIDTH_X4);
    expect_reg(REG_CTRL, 32'h4, "CTRL width x4");
    reg_write(REG_CTRL, 32'hFFFF_FFFE);
    expect_reg(REG_CTRL, 32'h4, "CTRL after a write of width code 3");
    write_ctrl(0, WIDTH_X2);
    expect_reg(REG_CTRL, 32'h2, "CTRL width x2");
    write_ctrl(0, WIDTH_X1);
    expect_reg(REG_CTRL, 32'h0, "CTRL width x1");

    step("timeout field");
    write_timeout(32'h0001_2345);
    expect_reg(REG_TIMEOUT, 32'h2345, "REPLAY_TIMEOUT");
    write_timeout(32'hFFFF_FFFF);
    expect_reg(REG_TIMEOUT, 32'hFFFF, "REPLAY_TIMEOUT all ones");
    write_timeout(0);
    expect_reg(REG_TIMEOUT, 32'h0, "REPLAY_TIMEOUT cleared");

    step("read-only and unused addresses");
    for (int addr = 0; addr < 64; addr++)
      if (addr != REG_CTRL && addr != REG_TIMEOUT) begin
        reg_read(6'(addr), previous);
        reg_write(6'(addr), 32'hFFFF_FFFF);
        if (addr == REG_STATUS || counter_address(6'(addr)))
          expect_reg(6'(addr), previous, "read-only register after a write");
        else
          expect_reg(6'(addr), 32'h0, "unused address");
      end
    expect_reg(REG_CTRL, 32'h0, "CTRL after writes elsewhere");
    expect_reg(REG_TIMEOUT, 32'h0, "REPLAY_TIMEOUT after writes elsewhere");

    step("enable and width in one write, then writes while enabled");
    source_mode = '{default: SOURCE_RANDOM};
    source_percent = '{40, 60};
    rx_events = 1;
    link_start(WIDTH_X1, 0);
    expect_reg(REG_CTRL, 32'h1, "CTRL enabled at x1");
    wait_flits(6, 400);
    expect_running();
    write_ctrl(1, WIDTH_X4);
    expect_reg(REG_CTRL, 32'h1, "CTRL width write while enabled");
    reg_write(REG_TIMEOUT, 32'h77);
    expect_reg(REG_TIMEOUT, 32'h0, "REPLAY_TIMEOUT write while enabled");
    check_counter_in_traffic(0);
    check_counter_in_traffic(1);

    step("counter reads back to back, then a plain access right after a counter read");
    reg_read(REG_TX_FLITS, value);
    reg_read(REG_REPLAYED_FLITS, value);
    reg_read(REG_STATUS, value);

    step("the disable write leaves the width alone, and the stop comes at x1");
    drain_mode = 1;
    write_ctrl(0, WIDTH_X2);
    expect_reg(REG_CTRL, 32'h0, "CTRL after a disable with width x2");
    wait_stopped(6000);
    check_counters("after x1");

    step("acks and NAKs while stopped are ignored");
    request_ack(3);
    request_nak(5, 0);
    request_ack_and_nak(7, 9);
    wait_core(8);
    check_counters("acks while stopped");

    write_ctrl(0, WIDTH_X2);
    expect_reg(REG_CTRL, 32'h2, "CTRL width x2 while stopped");
    link_start(WIDTH_X4, 0);
    expect_reg(REG_CTRL, 32'h5, "CTRL enabled at x4");
    wait_flits(30, 600);
    link_stop();
    check_counters("after x4");
    link_start(WIDTH_X2, 0);
    wait_flits(10, 600);
    finish_test();
  endtask

  function automatic bit zero_flit_waiting(int port);
    if (offer_pending[port] && tl_data[port] == '0)
      return 1;
    foreach (undelivered[port][i])
      if (undelivered[port][i] == '0)
        return 1;
    return 0;
  endfunction

  task automatic run_ingress();
    power_up(0, 0);
    rx_events = 1;
    ack_delay = 30;
    link_start(WIDTH_X4, 0);

    source_mode = '{SOURCE_ALWAYS, SOURCE_OFF};
    wait_core(150);
    source_mode = '{SOURCE_OFF, SOURCE_ALWAYS};
    wait_core(150);
    source_mode = '{SOURCE_ALWAYS, SOURCE_ALWAYS};
    wait_core(200);
    source_mode = '{SOURCE_RANDOM, SOURCE_RANDOM};
    source_percent = '{50, 50};
    source_withdraw = 1;
    wait_core(300);
    source_withdraw = 0;

    step("all-zero transaction flits on one port at a time");
    source_data = '{DATA_ZERO, DATA_RANDOM};
    source_percent = '{70, 90};
    wait_core(200);

    // zero flits waiting on both ports at once cannot be told apart at the far end
    source_data = '{DATA_RANDOM, DATA_RANDOM};
    while (zero_flit_waiting(0))
      @(posedge clk_core);
    source_data = '{DATA_RANDOM, DATA_ZERO};
    wait_core(200);
    source_data = '{DATA_RANDOM, DATA_RANDOM};

    step("both ports offer while the link drains and stays stopped");
    source_mode = '{SOURCE_ALWAYS, SOURCE_ALWAYS};
    link_stop();
    wait_core(100);
    link_start(WIDTH_X2, 0);
    source_mode = '{SOURCE_RANDOM, SOURCE_RANDOM};
    source_percent = '{30, 50};
    wait_core(400);
    source_mode = '{SOURCE_ALWAYS, SOURCE_RANDOM};
    source_percent = '{30, 10};
    wait_core(300);
    finish_test();
  endtask

  // resets across register transfers
  task automatic post_command(bit write, logic [5:0] addr, logic [31:0] data);
    cfg_command_write = write;
    cfg_command_addr = addr;
    cfg_command_data = data;
    cfg_command = 1;
  endtask

  task automatic wait_command(output logic [31:0] result, output bit dropped);
    @(cfg_event);
    result = cfg_result;
    dropped = cfg_dropped;
  endtask

  // kind 0 core reset, 1 cfg reset, 2 both, each at its minimum length
  task automatic counter_read_under_reset(int kind, int stride);
    logic [31:0] value;
    logic [31:0] base;
    logic [31:0] expected;
    bit dropped;
    bit during_reset;
    longint start;
    longint duration;
    start = core_cycle;
    reg_read(REG_IGNORED, base);
    duration = core_cycle - start;
    for (int k = 0; k <= duration + 6; k += stride) begin
      request_ack(10'(k));
      request_ack(10'(k + 512));
      wait_core(6);
      expected = base + 2;
      post_command(0, REG_IGNORED, 32'h0);
      fork
        wait_command(value, dropped);
        begin
          wait (!cfg_command);
          wait_core(k);
          case (kind)
            0: core_reset_pulse(CORE_RESET_CYCLES);
            1: cfg_fall_on_core();
            default:
              fork
                core_reset_pulse(CORE_RESET_CYCLES);
                cfg_fall_on_core();
              join
          endcase
        end
      join
      // a count from zero exists only once the core is out of reset, so a read that completes while the
      // core pin is low must return the value from before the reset
      during_reset = kind != 1 && cfg_complete_time > core_pin_fall_time && cfg_complete_time < core_pin_rise_time;
      if (kind == 0 && dropped)
        fail($sformatf("counter read cut by a core reset %0d cycles into it was not acknowledged", k));
      else if (!dropped && value != expected && (kind == 1 || during_reset))
        fail($sformatf("counter read cut by a reset %0d cycles into it returned %0d, expected %0d%s", k, value, expected,
                       during_reset ? " as it completed during the core reset" : ""));
      else if (!dropped && value != expected && value != 0)
        fail($sformatf("counter read cut by a reset %0d cycles into it returned %0d, expected %0d or 0", k, value, expected));
      base = kind == 1 ? expected : 0;
      if (kind != 0) begin
        // the next read is presented in the first cycle after the release
        post_command(0, REG_IGNORED, 32'h0);
        fork
          cfg_release_when(CFG_RESET_CYCLES);
          begin
            @(cfg_event);
            value = cfg_result;
            dropped = cfg_dropped;
          end
        join
        if (dropped || value != base)
          fail($sformatf("counter read in the first cycle after the cfg reset returned %0d, expected %0d", value, base));
      end else begin
        expect_reg(REG_IGNORED, 32'h0, "IGNORED after a core reset");
      end
      wait_core(10);
    end
  endtask

  // a TL0_FLITS read during x4 traffic cut by a core reset of minimum length in each cycle of the read
  task automatic counter_read_in_traffic_under_core_reset();
    logic [31:0] value;
    bit dropped;
    bit after_reset;
    longint start;
    longint duration;
    longint deadline;
    longint low;
    longint high;
    start = core_cycle;
    check_counter_in_traffic(0);
    duration = core_cycle - start;
    for (int k = 0; k <= duration + 6; k++) begin
      wait_core(2);
      deadline = core_cycle + 400;
      while (accepted[0] < COUNT_AHEAD_OF_RESET) begin
        @(posedge clk_core);
        if (core_cycle > deadline) begin
          fail($sformatf("port 0 transferred %0d flits in the 400 cycles after a core reset", accepted[0]));
          break;
        end
      end
      post_command(0, REG_TL0_FLITS, 32'h0);
      wait (!cfg_command);
      low = accepted_history[0][(core_cycle - COUNTER_EDGE_SLACK) % 16];
      fork
        wait_command(value, dropped);
        begin
          wait_core(k);
          core_fall();
          core_release_when(CORE_RESET_CYCLES);
          high = accepted[0];
        end
      join

      // a count from zero exists only once the core is out of reset
      after_reset = cfg_complete_time > core_pin_rise_time;
      if (dropped)
        fail($sformatf("TL0_FLITS read cut by a core reset %0d cycles into it was not acknowledged", k));
      else if ((value < 32'(low) || value > 32'(high)) && !(after_reset && value <= 32'(accepted[0])))
        fail($sformatf("TL0_FLITS read cut by a core reset %0d cycles into it returned %0d, neither one of the %0d to %0d transferred before the reset%s",
                       k, value, low, high, after_reset ? $sformatf(" nor a count from zero up to %0d", accepted[0]) : ", and it completed before the core left reset"));
    end
  endtask

  // a write of REPLAY_TIMEOUT or of the CTRL width cut by a cfg reset, read back in the first cycle after
  task automatic write_under_cfg_reset(int k, bit width_field);
    logic [31:0] value;
    logic [31:0] readback;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit dropped;
    bit readback_dropped;
    if (width_field) begin
      old_value = {29'd0, 2'(shadow_width), 1'b0};
      new_value = {29'd0, 2'((shadow_width + 1) % 3), 1'b0};
    end else begin
      old_value = 32'(shadow_timeout);
      new_value = 32'h100 + 32'(k);
    end
    post_command(1, width_field ? REG_CTRL : REG_TIMEOUT, new_value);
    fork
      wait_command(value, dropped);
      begin
        wait (!cfg_command);
        wait_core(k);
        cfg_fall_on_core();
      end
    join
    post_command(0, width_field ? REG_CTRL : REG_TIMEOUT, 32'h0);
    fork
      cfg_release_when(CFG_RESET_CYCLES);
      begin
        @(cfg_event);
        readback = cfg_result;
        readback_dropped = cfg_dropped;
      end
    join
    if (readback_dropped)
      fail("read in the first cycle after a cfg reset was not acknowledged");
    else if (!dropped && readback != new_value)
      fail($sformatf("write acknowledged at a cfg reset %0d cycles into it was lost: reads %h, wrote %h", k, readback, new_value));
    else if (readback != new_value && readback != old_value)
      fail($sformatf("write cut by a cfg reset %0d cycles into it left %h, neither %h nor %h", k, readback, old_value, new_value));
    if (width_field)
      shadow_width = readback[2:1];
    else
      shadow_timeout = readback;
    wait_core(6);
  endtask

  task automatic run_reset_core();
    power_up(1, 0);
    source_mode = '{default: SOURCE_ALWAYS};
    rx_events = 1;
    ack_delay = 20;
    link_start(WIDTH_X4, 0);
    wait_flits(20, 600);

    step("the minimum length in mid-traffic, at successive phases of the transfers");
    for (int phase = 0; phase < 6; phase++) begin
      wait_flits(4, 200);
      wait_core(phase);
      core_reset_pulse(CORE_RESET_CYCLES);
      wait_flits(10, 600);
    end

    step("random core inputs ahead of the reset");
    core_randomizing = 1;
    wait_core(40);
    core_reset_pulse(CORE_RESET_CYCLES);
    wait_flits(10, 600);

    step("a lane stalled across the reset");
    lane_stall_hold[2] = 1;
    wait_core(12);
    core_reset_pulse(CORE_RESET_CYCLES);
    wait_core(10);
    lane_stall_hold[2] = 0;
    wait_flits(10, 600);

    link_stop();
    link_start(WIDTH_X1, 0);
    wait_flits(4, 400);
    lane_stall_hold[0] = 1;
    wait_core(30);
    core_reset_pulse(CORE_RESET_CYCLES);
    wait_core(12);
    lane_stall_hold[0] = 0;
    wait_flits(6, 600);

    step("a reset during the drain leaves the link stopped");
    link_disable();
    wait_core(40);
    core_reset_pulse(CORE_RESET_CYCLES);
    wait_core(100);
    wait_stopped(2000);
    check_counters("after a core reset in the drain");

    step("a counter read cut by the core reset in each of its cycles");
    source_mode = '{default: SOURCE_OFF};
    wait_core(10);
    core_reset_pulse(CORE_RESET_CYCLES);
    wait_core(10);
    counter_read_under_reset(0, 1);

    step("a counter read during traffic cut by the core reset in each of its cycles");
    source_mode = '{default: SOURCE_ALWAYS};
    link_start(WIDTH_X4, 0);
    wait_flits(10, 400);
    counter_read_in_traffic_under_core_reset();
    wait_flits(10, 400);
    finish_test();
  endtask

  task automatic run_reset_cfg();
    logic [31:0] value;
    longint previous;
    power_up(1, 0);
    source_mode = '{default: SOURCE_RANDOM};
    source_percent = '{60, 60};
    rx_events = 1;
    ack_delay = 20;
    link_start(WIDTH_X4, 0);
    wait_flits(20, 600);

    step("the minimum length in mid-traffic, CTRL read in the first cycle after");
    cfg_fall_on_core();
    post_command(0, REG_CTRL, 32'h0);
    fork
      cfg_release_when(CFG_RESET_CYCLES);
      begin
        @(cfg_event);
        value = cfg_result;
      end
    join
    if (value != 32'h4)
      fail($sformatf("CTRL reads %h in the first cycle after a cfg reset, expected enable 0 and width x4", value));
    wait_stopped(8000);
    check_counters("after a cfg reset in traffic");

    step("the enable written again in the first cycle after the release");
    link_start(WIDTH_X4, 0);
    wait_flits(20, 600);
    previous = epoch_count;
    cfg_fall_on_core();
    wait_core(12);
    restart_pending = 1;
    shadow_enable = 1;
    post_command(1, REG_CTRL, 32'h5);
    fork
      cfg_release_when(CFG_RESET_CYCLES);
      @(cfg_event);
    join
    wait_restart(previous, 6000);
    wait_flits(20, 600);
    link_stop();

    step("random register inputs ahead of the reset, CTRL left out so that the link stays stopped");
    cfg_randomizing_safe = 1;
    cfg_randomizing = 1;
    wait_core(100);
    cfg_reset_pulse(CFG_RESET_CYCLES);
    cfg_randomizing_safe = 0;
    reg_read(REG_TIMEOUT, value);
    shadow_timeout = value;

    step("writes cut by the reset in each cycle");
    source_mode = '{default: SOURCE_OFF};
    for (int k = 0; k < 26; k++)
      write_under_cfg_reset(k, k % 2);

    step("counter reads cut by the reset in each cycle");
    counter_read_under_reset(1, 1);

    step("a cfg reset while stopped keeps the link stopped");
    cfg_reset_pulse(CFG_RESET_CYCLES);
    wait_core(100);

    source_mode = '{default: SOURCE_RANDOM};
    link_start(WIDTH_X4, 0);
    wait_flits(10, 400);
    finish_test();
  endtask

  task automatic both_resets(int cfg_delay, int core_delay, int core_cycles);
    fork
      begin
        wait_core(cfg_delay);
        cfg_reset_pulse(CFG_RESET_CYCLES);
      end
      begin
        wait_core(core_delay);
        core_reset_pulse(core_cycles);
      end
    join
  endtask

  task automatic run_reset_both();
    power_up(1, 1);
    source_mode = '{default: SOURCE_ALWAYS};
    rx_events = 1;
    ack_delay = 20;
    link_start(WIDTH_X4, 0);
    wait_flits(20, 600);

    step("both at their minimum lengths from one instant");
    both_resets(0, 0, CORE_RESET_CYCLES);
    wait_core(60);
    wait_stopped(4000);
    check_counters("after both resets together");

    step("cfg first, core later and released first");
    link_start(WIDTH_X4, 0);
    wait_flits(10, 400);
    both_resets(0, 12, CORE_RESET_CYCLES);
    wait_core(60);
    wait_stopped(4000);

    step("core first and long, enable written while the core is still in reset");
    link_start(WIDTH_X2, 0);
    wait_flits(10, 400);
    fork
      core_reset_pulse(150);
      begin
        wait_core(3);
        cfg_reset_pulse(CFG_RESET_CYCLES);
        wait_core(10);
        write_ctrl(1, WIDTH_X2);
      end
    join
    wait_flits(20, 800);
    link_stop();

    step("random inputs on both sides ahead of both resets");
    cfg_randomizing_safe = 1;
    core_randomizing = 1;
    cfg_randomizing = 1;
    wait_core(60);
    both_resets(0, 0, CORE_RESET_CYCLES);
    cfg_randomizing_safe = 0;
    shadow_timeout = -1;
    wait_core(60);
    wait_stopped(4000);
    check_counters("after random inputs and both resets");

    step("both resets cutting a counter read in each cycle");
    source_mode = '{default: SOURCE_OFF};
    counter_read_under_reset(2, 2);

    step("a lane stalled across both resets");
    source_mode = '{default: SOURCE_ALWAYS};
    link_start(WIDTH_X4, 0);
    wait_flits(10, 400);
    lane_stall_hold[1] = 1;
    wait_core(10);
    both_resets(0, 0, CORE_RESET_CYCLES);
    wait_core(8);
    lane_stall_hold[1] = 0;
    wait_core(60);
    wait_stopped(4000);

    link_start(WIDTH_X4, 0);
    wait_flits(10, 400);
    finish_test();
  endtask

  // run selection
  initial begin
    int watchdog_us;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    verbose = $test$plusargs("verbose");
    watchdog_us = test_name == "drain" ? 150 : test_name == "replay" ? 400 : 80;
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: the run did not finish within %0d us", watchdog_us));
        end_run();
      end
    join_none
    self_test();
    case (test_name)
      "workload": run_workload();
      "rate_x2": run_rate(WIDTH_X2, "x2_cycles_per_flit", 200);
      "rate_x1": run_rate(WIDTH_X1, "x1_cycles_per_flit", 120);
      "nak": run_nak();
      "lanes": run_lanes();
      "replay": run_replay();
      "drain": run_drain();
      "regs": run_regs();
      "ingress": run_ingress();
      "reset_core": run_reset_core();
      "reset_cfg": run_reset_cfg();
      "reset_both": run_reset_both();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        end_run();
      end
    endcase
  end

endmodule
