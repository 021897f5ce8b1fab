// Tap word registers at the pins
module tap_capture (
  input  logic         clk,
  input  logic         gated_clk,
  input  logic         reset_n,
  input  logic [255:0] tap_data,
  input  logic [7:0]   tap_dw_valid,
  input  logic         tap_start,
  input  logic         tap_end,
  input  logic         tap_valid,
  output logic         captured_valid,
  output logic [255:0] captured_data,
  output logic [7:0]   captured_dw_valid,
  output logic         captured_start,
  output logic         captured_end
);

  // Valid on the free-running clock
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      captured_valid <= 1'b0;
    end else begin
      captured_valid <= tap_valid;
    end
  end

  // Word registers, clocked only with tap valid
  always_ff @(posedge gated_clk) begin
    captured_data <= tap_data;
    captured_dw_valid <= tap_dw_valid;
    captured_start <= tap_start;
    captured_end <= tap_end;
  end

endmodule
