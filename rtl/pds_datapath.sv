// Pixel datapath from the phase window to the packed result.
module pds_datapath #(
  parameter int HIDDEN = 1
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     in_valid,
  input  logic                     in_sof,
  input  logic                     in_eol,
  input  logic                     in_eof,
  input  logic                     in_row_odd,
  input  logic                     in_col_odd,
  input  logic [299:0]             in_pix,
  input  logic [4*12*HIDDEN*6-1:0] cfg_weight,
  input  logic [4*HIDDEN*12-1:0]   cfg_bias,
  input  logic                     cfg_recon_en,
  input  logic                     cfg_noise_en,
  input  logic [11:0]              cfg_noise_a,
  input  logic [15:0]              cfg_noise_b,
  input  logic [7:0]               cfg_noise_c,
  output logic                     out_valid,
  output logic                     out_sof,
  output logic                     out_eol,
  output logic                     out_eof,
  output logic [63:0]              out_data
);

  localparam int LATENCY = 23;
  localparam int ANGLE_DELAY = 17;       // reconcile to DoLP output
  localparam int AOLP_DELAY = 10;        // CORDIC to DoLP output

  // INTERPOLATION
  logic [11:0] network_i0;
  logic [11:0] network_i45;
  logic [11:0] network_i90;
  logic [11:0] network_i135;

  pds_interp #(
    .HIDDEN (HIDDEN)
  ) u_interp (
    .clk        (clk),
    .in_row_odd (in_row_odd),
    .in_col_odd (in_col_odd),
    .in_pix     (in_pix),
    .cfg_weight (cfg_weight),
    .cfg_bias   (cfg_bias),
    .out_i0     (network_i0),
    .out_i45    (network_i45),
    .out_i90    (network_i90),
    .out_i135   (network_i135)
  );

  // RECONCILIATION
  logic        [47:0] angles [ANGLE_DELAY+1];
  logic signed [13:0] residual;
  logic signed [12:0] s1;
  logic signed [12:0] s2;
  logic        [13:0] total;

  pds_reconcile u_reconcile (
    .clk          (clk),
    .cfg_recon_en (cfg_recon_en),
    .in_i0        (network_i0),
    .in_i45       (network_i45),
    .in_i90       (network_i90),
    .in_i135      (network_i135),
    .out_i0       (angles[0][11:0]),
    .out_i45      (angles[0][23:12]),
    .out_i90      (angles[0][35:24]),
    .out_i135     (angles[0][47:36]),
    .out_residual (residual),
    .out_s1       (s1),
    .out_s2       (s2),
    .out_total    (total)
  );

  // STOKES AND CORDIC
  logic [11:0]        cordic_x;
  logic signed [12:0] cordic_y;
  logic               cordic_fold;
  logic [13:0]        magnitude;
  logic [7:0]         aolp [AOLP_DELAY+1];

  pds_stokes u_stokes (
    .clk      (clk),
    .in_s1    (s1),
    .in_s2    (s2),
    .out_x    (cordic_x),
    .out_y    (cordic_y),
    .out_fold (cordic_fold)
  );

  pds_cordic u_cordic (
    .clk           (clk),
    .in_x          (cordic_x),
    .in_y          (cordic_y),
    .in_fold       (cordic_fold),
    .out_magnitude (magnitude),
    .out_angle     (aolp[0])
  );

  // DOLP
  logic [7:0] dolp;

  pds_dolp u_dolp (
    .clk          (clk),
    .cfg_noise_en (cfg_noise_en),
    .cfg_noise_a  (cfg_noise_a),
    .cfg_noise_b  (cfg_noise_b),
    .cfg_noise_c  (cfg_noise_c),
    .in_residual  (residual),
    .in_total     (total),
    .in_magnitude (magnitude),
    .out_dolp     (dolp)
  );

  // ANGLE AND AOLP DELAY
  for (genvar s = 1; s <= ANGLE_DELAY; s++) begin : gen_angle_delay
    always_ff @(posedge clk) begin
      angles[s] <= angles[s-1];
    end
  end

  for (genvar s = 1; s <= AOLP_DELAY; s++) begin : gen_aolp_delay
    always_ff @(posedge clk) begin
      aolp[s] <= aolp[s-1];
    end
  end

  assign out_data = {aolp[AOLP_DELAY], dolp, angles[ANGLE_DELAY]};

  // FRAMING
  logic [3:0] framing [LATENCY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < LATENCY; s++) begin
        framing[s] <= '0;
      end
    end else begin
      framing[0] <= {in_eof, in_eol, in_sof, in_valid};
      for (int s = 1; s < LATENCY; s++) begin
        framing[s] <= framing[s-1];
      end
    end
  end

  assign out_valid = framing[LATENCY-1][0];
  assign out_sof = framing[LATENCY-1][1];
  assign out_eol = framing[LATENCY-1][2];
  assign out_eof = framing[LATENCY-1][3];

endmodule
