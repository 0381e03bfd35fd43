// Noise-aware degree of linear polarization from the CORDIC magnitude.
module pds_dolp (
  input  logic               clk,
  input  logic               cfg_noise_en,
  input  logic [11:0]        cfg_noise_a,
  input  logic [15:0]        cfg_noise_b,
  input  logic [7:0]         cfg_noise_c,
  input  logic signed [13:0] in_residual,
  input  logic [13:0]        in_total,
  input  logic [13:0]        in_magnitude,
  output logic [7:0]         out_dolp
);

  // The residual and T arrive LEAD cycles ahead of the magnitude, and the
  // variance and reciprocal pipelines are indexed from their arrival.
  localparam int LEAD = 7;

  // Divide steps per reciprocal stage
  localparam int DIVIDE_STEPS [LEAD+8] = '{0, 0, 1, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2};

  // Root steps per stage, three while the remainder is narrow
  localparam int ROOT_STEPS [6] = '{3, 3, 2, 2, 2, 2};

  localparam logic [24:0] DIVIDEND = 25'd20376028;

  function automatic int steps_before(int stage);
    int count = 0;
    for (int i = 0; i < stage; i++) begin
      count += DIVIDE_STEPS[i];
    end
    return count;
  endfunction

  function automatic int root_steps_before(int stage);
    int count = 0;
    for (int i = 0; i < stage; i++) begin
      count += ROOT_STEPS[i];
    end
    return count;
  endfunction

  // RECIPROCAL OF T
  // T = 0 sets every quotient bit. This is harmless because q is 0 then.
  logic [13:0] total [LEAD+8];
  logic [13:0] remainder [LEAD+8];
  logic [24:0] quotient [LEAD+8];

  for (genvar s = 0; s < LEAD + 7; s++) begin : gen_divide
    localparam int FIRST = steps_before(s + 1);

    logic [13:0] remainder_next;
    logic [24:0] quotient_next;
    logic [14:0] partial;

    always_comb begin
      remainder_next = remainder[s];
      quotient_next = quotient[s];
      for (int i = 0; i < DIVIDE_STEPS[s+1]; i++) begin
        partial = {remainder_next, DIVIDEND[24-FIRST-i]};
        if (partial >= {1'b0, total[s]}) begin
          remainder_next = 14'(partial - {1'b0, total[s]});
          quotient_next[24-FIRST-i] = 1'b1;
        end else begin
          remainder_next = partial[13:0];
        end
      end
    end

    always_ff @(posedge clk) begin
      total[s+1] <= total[s];
      remainder[s+1] <= remainder_next;
      quotient[s+1] <= quotient_next;
    end
  end

  assign total[0] = in_total;
  assign remainder[0] = '0;
  assign quotient[0] = '0;

  // VARIANCE
  logic signed [13:0] residual [LEAD-1];
  logic        [26:0] residual_product;
  logic        [15:0] residual_square;
  logic        [26:0] variance;

  assign residual[0] = in_residual;

  for (genvar s = 1; s < LEAD - 1; s++) begin : gen_residual_delay
    always_ff @(posedge clk) begin
      residual[s] <= residual[s-1];
    end
  end

  // e * e is below 2^26, so bit 26 is never set
  assign residual_product = residual[LEAD-2] * residual[LEAD-2];

  always_ff @(posedge clk) begin
    residual_square <= residual_product[25:10];
  end

  always_ff @(posedge clk) begin
    if (cfg_noise_en) begin
      variance <= 27'(cfg_noise_a * total[LEAD-1] + cfg_noise_c * residual_square + 27'(cfg_noise_b));
    end else begin
      variance <= '0;
    end
  end

  // SQUARE AND DIFFERENCE
  logic signed [28:0] excess;
  logic        [26:0] difference;

  assign excess = 29'(in_magnitude * in_magnitude) - 29'(variance);

  always_ff @(posedge clk) begin
    if (excess > 0) begin
      difference <= excess[26:0];
    end else begin
      difference <= '0;
    end
  end

  // SQUARE ROOT
  // Two radicand bits per step
  logic [27:0] radicand [7];
  logic [14:0] root_remainder [7];
  logic [13:0] root [7];

  assign radicand[0] = {1'b0, difference};
  assign root_remainder[0] = '0;
  assign root[0] = '0;

  for (genvar s = 0; s < 6; s++) begin : gen_root
    localparam int FIRST = root_steps_before(s);

    logic [14:0] remainder_next;
    logic [13:0] root_next;
    logic [16:0] partial;
    logic [15:0] trial;

    always_comb begin
      remainder_next = root_remainder[s];
      root_next = root[s];
      for (int i = 0; i < ROOT_STEPS[s]; i++) begin
        partial = {remainder_next, radicand[s][27-2*(FIRST+i) -: 2]};
        trial = {root_next, 2'b01};
        if (partial >= 17'(trial)) begin
          remainder_next = 15'(partial - 17'(trial));
          root_next = {root_next[12:0], 1'b1};
        end else begin
          remainder_next = partial[14:0];
          root_next = {root_next[12:0], 1'b0};
        end
      end
    end

    always_ff @(posedge clk) begin
      radicand[s+1] <= radicand[s];
      root_remainder[s+1] <= remainder_next;
      root[s+1] <= root_next;
    end
  end

  // PRODUCT WITH R AND SATURATION
  logic [38:0] product;

  assign product = root[6] * quotient[LEAD+7];

  always_ff @(posedge clk) begin
    if (product[38:24] != '0) begin
      out_dolp <= 8'd255;
    end else begin
      out_dolp <= product[23:16];
    end
  end

endmodule
