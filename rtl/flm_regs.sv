module flm_regs (
  input  logic        clk,
  input  logic        reset,
  input  logic        reset_sync_n,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [5:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        enable,
  output logic [1:0]  width,
  output logic [15:0] timeout,
  input  logic        running_sync,
  input  logic        idle_sync,
  output logic        snapshot_req,
  output logic [2:0]  snapshot_select,
  input  logic        snapshot_ack_sync,
  input  logic [31:0] snapshot_data
);

  localparam logic [5:0] CTRL_ADDR = 6'h00;
  localparam logic [5:0] STATUS_ADDR = 6'h01;
  localparam logic [5:0] TIMEOUT_ADDR = 6'h02;

  logic accepted;
  logic counter_pending;
  logic idle;
  logic counter_read;
  logic plain_done;
  logic counter_done;
  logic ack_allowed;

  assign idle = ~accepted & ~counter_pending & ~cfg_ack;
  assign counter_read = ~cfg_write & (cfg_addr[5:3] == 3'b010);
  assign plain_done = accepted;
  assign counter_done = counter_pending & snapshot_req & snapshot_ack_sync;
  assign ack_allowed = reset_sync_n & ~reset;

  // request tracking
  always_ff @(posedge clk) begin
    if (reset) begin
      accepted <= 1'b0;
      counter_pending <= 1'b0;
      snapshot_req <= 1'b0;
    end else begin
      if (idle & cfg_req) begin
        accepted <= ~counter_read;
        counter_pending <= counter_read;
      end else begin
        accepted <= 1'b0;
        if (counter_done) begin
          counter_pending <= 1'b0;
        end
      end
      if (counter_done) begin
        snapshot_req <= 1'b0;
      end else if (counter_pending & ~snapshot_ack_sync) begin
        snapshot_req <= 1'b1;
      end
    end
  end

  // the select settles a cycle before the request rises, so the core reads it without a synchroniser
  always_ff @(posedge clk) begin
    if (idle & cfg_req) begin
      snapshot_select <= cfg_addr[2:0];
    end
  end

  // acknowledge, loaded 0 from the first edge of a reset
  always_ff @(posedge clk) begin
    cfg_ack <= ack_allowed & (plain_done | counter_done);
  end

  // read data
  logic [31:0] plain_rdata;

  always_comb begin
    plain_rdata = 32'd0;
    case (cfg_addr)
      CTRL_ADDR: plain_rdata = {29'd0, width, enable};
      STATUS_ADDR: plain_rdata = {30'd0, idle_sync, running_sync};
      TIMEOUT_ADDR: plain_rdata = {16'd0, timeout};
      default: plain_rdata = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_rdata <= 32'd0;
    end else if (ack_allowed & counter_done) begin
      cfg_rdata <= snapshot_data;
    end else if (ack_allowed & plain_done) begin
      cfg_rdata <= cfg_write ? 32'd0 : plain_rdata;
    end
  end

  // control register
  logic write_now;

  assign write_now = ack_allowed & plain_done & cfg_write;

  // enable clears from the first edge of a cfg reset, so that a core reset asserted at the same moment
  // ends after the cleared enable has reached clk_core
  always_ff @(posedge clk) begin
    if (~ack_allowed) begin
      enable <= 1'b0;
    end else if (write_now & (cfg_addr == CTRL_ADDR)) begin
      enable <= cfg_wdata[0];
    end
  end

  // width and timeout keep their values through a reset and load only while disabled
  always_ff @(posedge clk) begin
    if (write_now & ~enable) begin
      if ((cfg_addr == CTRL_ADDR) & (cfg_wdata[2:1] != 2'd3)) begin
        width <= cfg_wdata[2:1];
      end
      if (cfg_addr == TIMEOUT_ADDR) begin
        timeout <= cfg_wdata[15:0];
      end
    end
  end

endmodule
