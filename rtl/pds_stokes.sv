// Sign fold of the Stokes vector into the right half plane for the CORDIC.
module pds_stokes (
  input  logic               clk,
  input  logic signed [12:0] in_s1,
  input  logic signed [12:0] in_s2,
  output logic [11:0]        out_x,
  output logic signed [12:0] out_y,
  output logic               out_fold
);

  // FOLD
  always_ff @(posedge clk) begin
    if (in_s1 < 0) begin
      out_x <= 12'(-in_s1);
      out_y <= -in_s2;
      out_fold <= 1'b1;
    end else begin
      out_x <= 12'(in_s1);
      out_y <= in_s2;
      out_fold <= 1'b0;
    end
  end

endmodule
