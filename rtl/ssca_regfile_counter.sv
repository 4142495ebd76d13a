// Clear-on-write event counter of the register file
`default_nettype none

module ssca_regfile_counter #(
  parameter int INCREMENT_BITS = 1
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      clear,
  input  logic [INCREMENT_BITS-1:0] increment,
  output logic [31:0]               count
);

  // A write wins over an increment in the same cycle
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      count <= 32'b0;
    end else begin
      count <= count + 32'(increment);
    end
  end

endmodule

`default_nettype wire
