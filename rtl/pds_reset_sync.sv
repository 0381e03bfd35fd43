// Reset synchronizer, asserted asynchronously and released on the clock.
module pds_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic sync_meta;
  logic sync_out;

  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      sync_meta <= 1'b0;
      sync_out <= 1'b0;
    end else begin
      sync_meta <= 1'b1;
      sync_out <= sync_meta;
    end
  end

  // In scan mode the pin drives the reset directly, so shift never clears a chain
  assign rst_n = scan_mode ? rst_pin_n : sync_out;

endmodule
