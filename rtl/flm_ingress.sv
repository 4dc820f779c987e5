module flm_ingress (
  input  logic         clk,
  input  logic         reset,
  input  logic         accept_enable,
  input  logic         in_valid,
  input  logic [511:0] in_data,
  output logic         in_ready,
  output logic         head_valid,
  output logic [511:0] head_data,
  input  logic         pop,
  output logic         accepted,
  output logic         busy
);

  logic         push;
  logic         spill_valid;
  logic [511:0] spill_data;
  logic         head_valid_next;
  logic         spill_valid_next;
  logic         head_load;
  logic         spill_load;

  assign push = in_valid & in_ready;

  // entry occupancy
  assign head_valid_next = head_valid & !pop | spill_valid | push;
  assign spill_valid_next = spill_valid & !pop | push & head_valid & !pop;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      spill_valid <= 1'b0;
      accepted <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      spill_valid <= spill_valid_next;
      accepted <= push;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      in_ready <= accept_enable;
    end else begin
      in_ready <= accept_enable & !(head_valid_next & spill_valid_next);
    end
  end

  // the entries load in_data without looking at in_valid, which keeps the port
  // input off the 1,024 data enables
  assign head_load = !head_valid | pop;
  assign spill_load = !spill_valid & head_valid & !pop;

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data <= spill_valid ? spill_data : in_data;
    end
    if (spill_load) begin
      spill_data <= in_data;
    end
  end

  assign busy = head_valid | spill_valid | in_ready | accepted;

endmodule
