// Stage 3 rotation of the beat to half-block offsets, with the byte enables split into the low and high bank
module dword_rotator (
  input  logic             clk,
  input  logic [255:0]     stage2_data,
  input  logic [31:0]      stage2_byte_enable,
  input  logic [2:0]       stage2_offset,
  input  logic             stage2_half,
  output logic [255:0]     stage3_data,
  output logic [1:0][31:0] stage3_enable,
  output logic [1:0]       stage3_writes
);

  logic [7:0]       high_bank;
  logic [7:0]       dword_written;
  logic [1:0][31:0] bank_enable;

  // Rotate left by whole dwords, one power of two per step
  function automatic logic [255:0] rotate_data(input logic [255:0] value, input logic [2:0] amount);
    logic [255:0] result;
    result = value;
    for (int step = 0; step < 3; step++) begin
      if (amount[step]) begin
        result = (result << (32 << step)) | (result >> (256 - (32 << step)));
      end
    end
    return result;
  endfunction

  function automatic logic [31:0] rotate_enable(input logic [31:0] value, input logic [2:0] amount);
    logic [31:0] result;
    result = value;
    for (int step = 0; step < 3; step++) begin
      if (amount[step]) begin
        result = (result << (4 << step)) | (result >> (32 - (4 << step)));
      end
    end
    return result;
  endfunction

  // Bank of each beat dword, address bit 5 of B + 4j
  for (genvar j = 0; j < 8; j++) begin : gen_dword
    assign high_bank[j] = stage2_half ^ (4'(stage2_offset) + 4'(j) > 4'd7);
    assign dword_written[j] = |stage2_byte_enable[4*j +: 4];
    assign bank_enable[0][4*j +: 4] = high_bank[j] ? 4'h0 : stage2_byte_enable[4*j +: 4];
    assign bank_enable[1][4*j +: 4] = high_bank[j] ? stage2_byte_enable[4*j +: 4] : 4'h0;
  end

  // Stage-3 register
  always_ff @(posedge clk) begin
    stage3_data <= rotate_data(stage2_data, stage2_offset);
    stage3_enable[0] <= rotate_enable(bank_enable[0], stage2_offset);
    stage3_enable[1] <= rotate_enable(bank_enable[1], stage2_offset);
    stage3_writes[0] <= |(dword_written & ~high_bank);
    stage3_writes[1] <= |(dword_written & high_bank);
  end

endmodule
