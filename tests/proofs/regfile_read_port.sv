// Read port of the fakeregfile_64x64 macro with arbitrary contents
// A read loads any value and the output holds until the next read, as the macro model does. Every sequence of
// writes and reads of the macro is therefore one of this model's.
module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] any_row;

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= any_row;
    end
  end

endmodule
