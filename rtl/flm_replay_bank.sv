module flm_replay_bank (
  input  logic          clk,
  input  logic          reset,
  input  logic          wr_en,
  input  logic          wr_first,
  input  logic          wr_last,
  input  logic [6:0]    wr_addr,
  input  logic [1023:0] wr_data,
  output logic          wr_en_q,
  output logic          wr_first_q,
  output logic          wr_last_q,
  output logic [1023:0] wr_data_q,
  input  logic [31:0]   crc_value,
  output logic          flit_committed,
  input  logic          rd_en,
  input  logic [6:0]    rd_addr,
  input  logic          rd_capture,
  output logic [1023:0] rd_data,
  output logic          busy
);

  // write data registers
  logic [6:0] wr_addr_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      wr_en_q <= 1'b0;
    end else begin
      wr_en_q <= wr_en;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_en) begin
      wr_first_q <= wr_first;
      wr_last_q <= wr_last;
      wr_addr_q <= wr_addr;
      wr_data_q <= wr_data;
    end
  end

  // crc sram delay line
  // sram 15 holds the crc field, which is ready two cycles after the write data
  // registers. every sram 15 write is delayed by two stages to meet it.
  logic        late_en_1;
  logic        late_last_1;
  logic [6:0]  late_addr_1;
  logic [63:0] late_data_1;
  logic        late_en_2;
  logic        late_last_2;
  logic [6:0]  late_addr_2;
  logic [63:0] late_data_2;

  always_ff @(posedge clk) begin
    if (reset) begin
      late_en_1 <= 1'b0;
      late_en_2 <= 1'b0;
      flit_committed <= 1'b0;
    end else begin
      late_en_1 <= wr_en_q;
      late_en_2 <= late_en_1;
      flit_committed <= late_en_2 & late_last_2;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_en_q) begin
      late_last_1 <= wr_last_q;
      late_addr_1 <= wr_addr_q;
      late_data_1 <= wr_data_q[1023:960];
    end
    if (late_en_1) begin
      late_last_2 <= late_last_1;
      late_addr_2 <= late_addr_1;
      late_data_2 <= late_data_1;
    end
  end

  // read pointer copies
  // one copy per column drives only the two srams of its channel. each copy is
  // a keep block of its own to stop synthesis from merging the eight.
  logic [7:0]      column_rd_en;
  logic [7:0][6:0] column_rd_addr;

  for (genvar column = 0; column < 8; column++) begin : g_pointer
    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        column_rd_en[column] <= 1'b0;
      end else begin
        column_rd_en[column] <= rd_en;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (rd_en) begin
        column_rd_addr[column] <= rd_addr;
      end
    end
  end

  // sram inputs
  // sram k holds beat bits 64k to 64k+63 and sits in column (k+7) mod 8
  logic [15:0]       sram_wr_en;
  logic [15:0][6:0]  sram_wr_addr;
  logic [15:0][63:0] sram_wr_data;
  logic [15:0]       sram_rd_en;
  logic [15:0][6:0]  sram_rd_addr;
  logic [15:0][63:0] sram_rd_data;

  for (genvar k = 0; k < 15; k++) begin : g_direct
    assign sram_wr_en[k] = wr_en_q;
    assign sram_wr_addr[k] = wr_addr_q;
    assign sram_wr_data[k] = wr_data_q[64 * k +: 64];
  end

  assign sram_wr_en[15] = late_en_2;
  assign sram_wr_addr[15] = late_addr_2;
  assign sram_wr_data[15] = {late_last_2 ? crc_value : late_data_2[63:32], late_data_2[31:0]};

  for (genvar k = 0; k < 16; k++) begin : g_read
    assign sram_rd_en[k] = column_rd_en[(k + 7) % 8];
    assign sram_rd_addr[k] = column_rd_addr[(k + 7) % 8];
  end

  // srams
  flm_sram_128x64 u_sram_0 (
    .clk     (clk),
    .wr_en   (sram_wr_en[0]),
    .wr_addr (sram_wr_addr[0]),
    .wr_data (sram_wr_data[0]),
    .rd_en   (sram_rd_en[0]),
    .rd_addr (sram_rd_addr[0]),
    .rd_data (sram_rd_data[0])
  );

  flm_sram_128x64 u_sram_1 (
    .clk     (clk),
    .wr_en   (sram_wr_en[1]),
    .wr_addr (sram_wr_addr[1]),
    .wr_data (sram_wr_data[1]),
    .rd_en   (sram_rd_en[1]),
    .rd_addr (sram_rd_addr[1]),
    .rd_data (sram_rd_data[1])
  );

  flm_sram_128x64 u_sram_2 (
    .clk     (clk),
    .wr_en   (sram_wr_en[2]),
    .wr_addr (sram_wr_addr[2]),
    .wr_data (sram_wr_data[2]),
    .rd_en   (sram_rd_en[2]),
    .rd_addr (sram_rd_addr[2]),
    .rd_data (sram_rd_data[2])
  );

  flm_sram_128x64 u_sram_3 (
    .clk     (clk),
    .wr_en   (sram_wr_en[3]),
    .wr_addr (sram_wr_addr[3]),
    .wr_data (sram_wr_data[3]),
    .rd_en   (sram_rd_en[3]),
    .rd_addr (sram_rd_addr[3]),
    .rd_data (sram_rd_data[3])
  );

  flm_sram_128x64 u_sram_4 (
    .clk     (clk),
    .wr_en   (sram_wr_en[4]),
    .wr_addr (sram_wr_addr[4]),
    .wr_data (sram_wr_data[4]),
    .rd_en   (sram_rd_en[4]),
    .rd_addr (sram_rd_addr[4]),
    .rd_data (sram_rd_data[4])
  );

  flm_sram_128x64 u_sram_5 (
    .clk     (clk),
    .wr_en   (sram_wr_en[5]),
    .wr_addr (sram_wr_addr[5]),
    .wr_data (sram_wr_data[5]),
    .rd_en   (sram_rd_en[5]),
    .rd_addr (sram_rd_addr[5]),
    .rd_data (sram_rd_data[5])
  );

  flm_sram_128x64 u_sram_6 (
    .clk     (clk),
    .wr_en   (sram_wr_en[6]),
    .wr_addr (sram_wr_addr[6]),
    .wr_data (sram_wr_data[6]),
    .rd_en   (sram_rd_en[6]),
    .rd_addr (sram_rd_addr[6]),
    .rd_data (sram_rd_data[6])
  );

  flm_sram_128x64 u_sram_7 (
    .clk     (clk),
    .wr_en   (sram_wr_en[7]),
    .wr_addr (sram_wr_addr[7]),
    .wr_data (sram_wr_data[7]),
    .rd_en   (sram_rd_en[7]),
    .rd_addr (sram_rd_addr[7]),
    .rd_data (sram_rd_data[7])
  );

  flm_sram_128x64 u_sram_8 (
    .clk     (clk),
    .wr_en   (sram_wr_en[8]),
    .wr_addr (sram_wr_addr[8]),
    .wr_data (sram_wr_data[8]),
    .rd_en   (sram_rd_en[8]),
    .rd_addr (sram_rd_addr[8]),
    .rd_data (sram_rd_data[8])
  );

  flm_sram_128x64 u_sram_9 (
    .clk     (clk),
    .wr_en   (sram_wr_en[9]),
    .wr_addr (sram_wr_addr[9]),
    .wr_data (sram_wr_data[9]),
    .rd_en   (sram_rd_en[9]),
    .rd_addr (sram_rd_addr[9]),
    .rd_data (sram_rd_data[9])
  );

  flm_sram_128x64 u_sram_10 (
    .clk     (clk),
    .wr_en   (sram_wr_en[10]),
    .wr_addr (sram_wr_addr[10]),
    .wr_data (sram_wr_data[10]),
    .rd_en   (sram_rd_en[10]),
    .rd_addr (sram_rd_addr[10]),
    .rd_data (sram_rd_data[10])
  );

  flm_sram_128x64 u_sram_11 (
    .clk     (clk),
    .wr_en   (sram_wr_en[11]),
    .wr_addr (sram_wr_addr[11]),
    .wr_data (sram_wr_data[11]),
    .rd_en   (sram_rd_en[11]),
    .rd_addr (sram_rd_addr[11]),
    .rd_data (sram_rd_data[11])
  );

  flm_sram_128x64 u_sram_12 (
    .clk     (clk),
    .wr_en   (sram_wr_en[12]),
    .wr_addr (sram_wr_addr[12]),
    .wr_data (sram_wr_data[12]),
    .rd_en   (sram_rd_en[12]),
    .rd_addr (sram_rd_addr[12]),
    .rd_data (sram_rd_data[12])
  );

  flm_sram_128x64 u_sram_13 (
    .clk     (clk),
    .wr_en   (sram_wr_en[13]),
    .wr_addr (sram_wr_addr[13]),
    .wr_data (sram_wr_data[13]),
    .rd_en   (sram_rd_en[13]),
    .rd_addr (sram_rd_addr[13]),
    .rd_data (sram_rd_data[13])
  );

  flm_sram_128x64 u_sram_14 (
    .clk     (clk),
    .wr_en   (sram_wr_en[14]),
    .wr_addr (sram_wr_addr[14]),
    .wr_data (sram_wr_data[14]),
    .rd_en   (sram_rd_en[14]),
    .rd_addr (sram_rd_addr[14]),
    .rd_data (sram_rd_data[14])
  );

  flm_sram_128x64 u_sram_15 (
    .clk     (clk),
    .wr_en   (sram_wr_en[15]),
    .wr_addr (sram_wr_addr[15]),
    .wr_data (sram_wr_data[15]),
    .rd_en   (sram_rd_en[15]),
    .rd_addr (sram_rd_addr[15]),
    .rd_data (sram_rd_data[15])
  );

  // channel read registers
  always_ff @(posedge clk) begin
    if (rd_capture) begin
      rd_data <= sram_rd_data;
    end
  end

  assign busy = wr_en | wr_en_q | late_en_1 | late_en_2 | flit_committed | rd_en | |column_rd_en | rd_capture;

endmodule
