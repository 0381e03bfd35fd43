// Interpolation network that estimates the three missing angles of a pixel.
module pds_interp #(
  parameter int HIDDEN = 1
) (
  input  logic                     clk,
  input  logic                     in_row_odd,
  input  logic                     in_col_odd,
  input  logic [299:0]             in_pix,
  input  logic [4*12*HIDDEN*6-1:0] cfg_weight,
  input  logic [4*HIDDEN*12-1:0]   cfg_bias,
  output logic [11:0]              out_i0,
  output logic [11:0]              out_i45,
  output logic [11:0]              out_i90,
  output logic [11:0]              out_i135
);

  localparam int WEIGHTS = 12 * HIDDEN;
  localparam int OFFSET [3] = '{-2, 0, 1};
  localparam int PARTNER [3] = '{5, 7, 8};

  logic [1:0] phase;

  assign phase = {in_row_odd, in_col_odd};

  // SAMPLE AND WEIGHT SELECT
  logic        [11:0] sample [9];
  logic signed [5:0]  weight [HIDDEN][9];
  logic signed [11:0] bias [HIDDEN];
  logic        [1:0]  phase_1;

  for (genvar i = 0; i < 3; i++) begin : gen_sample_row
    for (genvar j = 0; j < 3; j++) begin : gen_sample_col
      localparam int ROW_EVEN = OFFSET[i] + 2;
      localparam int ROW_ODD = 2 - OFFSET[i];
      localparam int COL_EVEN = OFFSET[j] + 2;
      localparam int COL_ODD = 2 - OFFSET[j];

      always_ff @(posedge clk) begin
        case (phase)
          2'd0: sample[3*i+j] <= in_pix[12*(5*ROW_EVEN+COL_EVEN) +: 12];
          2'd1: sample[3*i+j] <= in_pix[12*(5*ROW_EVEN+COL_ODD) +: 12];
          2'd2: sample[3*i+j] <= in_pix[12*(5*ROW_ODD+COL_EVEN) +: 12];
          default: sample[3*i+j] <= in_pix[12*(5*ROW_ODD+COL_ODD) +: 12];
        endcase
      end
    end
  end

  for (genvar h = 0; h < HIDDEN; h++) begin : gen_hidden_select
    for (genvar k = 0; k < 9; k++) begin : gen_weight
      always_ff @(posedge clk) begin
        weight[h][k] <= cfg_weight[6*(WEIGHTS*phase+9*h+k) +: 6];
      end
    end

    always_ff @(posedge clk) begin
      bias[h] <= cfg_bias[12*(HIDDEN*phase+h) +: 12];
    end
  end

  always_ff @(posedge clk) begin
    phase_1 <= phase;
  end

  // HIDDEN CHANNEL PARTIAL SUMS
  // Each channel sums its nine products in three groups of three, so the
  // product tree is split across two stages.
  logic signed [19:0] group_sum [HIDDEN][3];
  logic        [11:0] own_2;
  logic        [11:0] partner_2 [3];
  logic        [1:0]  phase_2;

  for (genvar h = 0; h < HIDDEN; h++) begin : gen_group
    always_ff @(posedge clk) begin
      group_sum[h][0] <= 20'(bias[h] * 16
                           + weight[h][0] * $signed({1'b0, sample[0]})
                           + weight[h][1] * $signed({1'b0, sample[1]})
                           + weight[h][2] * $signed({1'b0, sample[2]}));
      group_sum[h][1] <= 20'(weight[h][3] * $signed({1'b0, sample[3]})
                           + weight[h][4] * $signed({1'b0, sample[4]})
                           + weight[h][5] * $signed({1'b0, sample[5]}));
      group_sum[h][2] <= 20'(weight[h][6] * $signed({1'b0, sample[6]})
                           + weight[h][7] * $signed({1'b0, sample[7]})
                           + weight[h][8] * $signed({1'b0, sample[8]}));
    end
  end

  always_ff @(posedge clk) begin
    own_2 <= sample[4];
    for (int a = 0; a < 3; a++) begin
      partner_2[a] <= sample[PARTNER[a]];
    end
    phase_2 <= phase_1;
  end

  // ACTIVATION
  logic signed [21:0] hidden_sum [HIDDEN];
  logic        [11:0] activation [HIDDEN];
  logic signed [5:0]  residual_weight [3][HIDDEN];
  logic        [11:0] own_3;
  logic        [11:0] partner_3 [3];
  logic        [1:0]  phase_3;

  for (genvar h = 0; h < HIDDEN; h++) begin : gen_activation
    assign hidden_sum[h] = 22'(group_sum[h][0]) + 22'(group_sum[h][1]) + 22'(group_sum[h][2]);

    always_ff @(posedge clk) begin
      if (hidden_sum[h] < 0) begin
        activation[h] <= '0;
      end else if (hidden_sum[h] >= 22'sd65536) begin
        activation[h] <= 12'd4095;
      end else begin
        activation[h] <= hidden_sum[h][15:4];
      end
    end
  end

  // Residual weights are picked by the delayed phase in the stage before their
  // use rather than piped from the first stage, because the configuration is
  // stable during a frame and this saves their pipeline registers.
  for (genvar a = 0; a < 3; a++) begin : gen_residual_select
    for (genvar h = 0; h < HIDDEN; h++) begin : gen_weight
      always_ff @(posedge clk) begin
        residual_weight[a][h] <= cfg_weight[6*(WEIGHTS*phase_2+9*HIDDEN+HIDDEN*a+h) +: 6];
      end
    end
  end

  always_ff @(posedge clk) begin
    own_3 <= own_2;
    partner_3 <= partner_2;
    phase_3 <= phase_2;
  end

  // RESIDUALS
  // The partner sample enters the sum at 16 times its value, which gives the
  // same floor as adding it after the shift.
  logic signed [20:0] estimate_sum [3];
  logic signed [16:0] estimate_4 [3];
  logic        [11:0] own_4;
  logic        [1:0]  phase_4;

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      estimate_sum[a] = 21'($signed({1'b0, partner_3[a], 4'd0}));
      for (int h = 0; h < HIDDEN; h++) begin
        estimate_sum[a] = estimate_sum[a] + residual_weight[a][h] * $signed({1'b0, activation[h]});
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < 3; a++) begin
      estimate_4[a] <= estimate_sum[a][20:4];
    end
    own_4 <= own_3;
    phase_4 <= phase_3;
  end

  // CLAMP AND ANGLE PLACEMENT
  logic [11:0] estimate [3];
  logic [11:0] horizontal;
  logic [11:0] vertical;
  logic [11:0] diagonal;

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      if (estimate_4[a] < 0) begin
        estimate[a] = '0;
      end else if (estimate_4[a] > 17'sd4095) begin
        estimate[a] = 12'd4095;
      end else begin
        estimate[a] = estimate_4[a][11:0];
      end
    end
  end

  assign horizontal = estimate[0];
  assign vertical = estimate[1];
  assign diagonal = estimate[2];

  always_ff @(posedge clk) begin
    case (phase_4)
      2'd0: begin
        out_i0 <= diagonal;
        out_i45 <= horizontal;
        out_i90 <= own_4;
        out_i135 <= vertical;
      end
      2'd1: begin
        out_i0 <= vertical;
        out_i45 <= own_4;
        out_i90 <= horizontal;
        out_i135 <= diagonal;
      end
      2'd2: begin
        out_i0 <= horizontal;
        out_i45 <= diagonal;
        out_i90 <= vertical;
        out_i135 <= own_4;
      end
      default: begin
        out_i0 <= own_4;
        out_i45 <= vertical;
        out_i90 <= diagonal;
        out_i135 <= horizontal;
      end
    endcase
  end

endmodule
