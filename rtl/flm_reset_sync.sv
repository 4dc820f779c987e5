module flm_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_sync_n
);

  logic capture;

  // both edges of the pin pass through the two flops, so assertion is synchronous too
  always_ff @(posedge clk) begin
    capture <= reset_in_n;
    reset_sync_n <= capture;
  end

endmodule
