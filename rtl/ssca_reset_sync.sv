// Clocked entry of an active-low reset pin into one domain
module ssca_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst
);

  logic sync_stage1;
  logic sync_stage2;

  // Plain flops with no clear, so that assertion is clocked like release.
  always_ff @(posedge clk) begin
    sync_stage1 <= rst_n_pin;
    sync_stage2 <= sync_stage1;
  end

  assign rst = test_mode ? !rst_n_pin : !sync_stage2;

endmodule
