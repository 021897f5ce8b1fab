// Stage 5 masked byte compares of the rotated beat against the pattern rows of both halves
module byte_compare (
  input  logic [255:0]      data,
  input  logic [1:0][255:0] pattern_value,
  input  logic [1:0][255:0] pattern_mask,
  output logic [1:0][31:0]  compare
);

  for (genvar half = 0; half < 2; half++) begin : gen_half
    for (genvar i = 0; i < 32; i++) begin : gen_byte
      logic [7:0] difference;

      assign difference = (data[8*i +: 8] ^ pattern_value[half][8*i +: 8]) & pattern_mask[half][8*i +: 8];
      assign compare[half][i] = difference == 8'd0;
    end
  end

endmodule
