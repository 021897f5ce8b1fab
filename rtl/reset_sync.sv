// Reset synchronizer with test-mode bypass
module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic async_first;
  logic async_second;
  logic sync_first;
  logic sync_second;

  // Asynchronous clear catches a pulse shorter than a clock period
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      async_first <= 1'b0;
      async_second <= 1'b0;
    end else begin
      async_first <= 1'b1;
      async_second <= async_first;
    end
  end

  // Plain flops make the assertion synchronous as well
  always_ff @(posedge clk) begin
    sync_first <= async_second;
    sync_second <= sync_first;
  end

  assign reset_out_n = test_mode ? reset_in_n : sync_second;

endmodule
