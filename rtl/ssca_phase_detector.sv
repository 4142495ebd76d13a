// Phase detector of one slot: raw TIE from the offset, frequency and phase
`default_nettype none

module ssca_phase_detector (
  input  logic        clk,
  input  logic [23:0] offset,
  input  logic [31:0] freq,
  input  logic [31:0] phase,
  output logic [31:0] raw
);

  logic [31:0] low_product;
  logic [15:0] high_product;
  logic [31:0] product;

  // Only bits 31:0 of offset x freq reach the raw TIE, so the upper half of
  // freq needs just the low 16 bits of the offset.
  always_ff @(posedge clk) begin
    low_product <= 32'(offset * freq[15:0]);
    high_product <= 16'(offset[15:0] * freq[31:16]);
    product <= low_product + {high_product, 16'd0};
    raw <= phase + product;
  end

endmodule

`default_nettype wire
