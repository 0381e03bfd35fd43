// Angle reconciliation and the Stokes terms of the network's angles.
module pds_reconcile (
  input  logic               clk,
  input  logic               cfg_recon_en,
  input  logic [11:0]        in_i0,
  input  logic [11:0]        in_i45,
  input  logic [11:0]        in_i90,
  input  logic [11:0]        in_i135,
  output logic [11:0]        out_i0,
  output logic [11:0]        out_i45,
  output logic [11:0]        out_i90,
  output logic [11:0]        out_i135,
  output logic signed [13:0] out_residual,
  output logic signed [12:0] out_s1,
  output logic signed [12:0] out_s2,
  output logic [13:0]        out_total
);

  // RESIDUAL
  logic signed [13:0] residual;

  assign residual = 14'(in_i0 + in_i90) - 14'(in_i45 + in_i135);

  // RECONCILED ANGLES
  // The rounding constant is folded into each quarter-unit sum, so that one
  // adder forms J + 2 before the shift.
  logic signed [15:0] quarter_0;
  logic signed [15:0] quarter_45;
  logic signed [15:0] quarter_90;
  logic signed [15:0] quarter_135;

  assign quarter_0 = $signed({2'b00, in_i0, 2'b10}) - 16'(residual);
  assign quarter_45 = $signed({2'b00, in_i45, 2'b10}) + 16'(residual);
  assign quarter_90 = $signed({2'b00, in_i90, 2'b10}) - 16'(residual);
  assign quarter_135 = $signed({2'b00, in_i135, 2'b10}) + 16'(residual);

  function automatic logic [11:0] round_clamp(logic signed [15:0] quarter);
    if (quarter < 0) begin
      return '0;
    end else if (quarter[15:14] != 2'b00) begin
      return 12'd4095;
    end else begin
      return quarter[13:2];
    end
  endfunction

  always_ff @(posedge clk) begin
    if (cfg_recon_en) begin
      out_i0 <= round_clamp(quarter_0);
      out_i45 <= round_clamp(quarter_45);
      out_i90 <= round_clamp(quarter_90);
      out_i135 <= round_clamp(quarter_135);
    end else begin
      out_i0 <= in_i0;
      out_i45 <= in_i45;
      out_i90 <= in_i90;
      out_i135 <= in_i135;
    end
  end

  // STOKES TERMS
  always_ff @(posedge clk) begin
    out_residual <= residual;
    out_s1 <= $signed({1'b0, in_i0}) - $signed({1'b0, in_i90});
    out_s2 <= $signed({1'b0, in_i45}) - $signed({1'b0, in_i135});
    out_total <= 14'(in_i0 + in_i45) + 14'(in_i90 + in_i135);
  end

endmodule
