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
  localparam int DIVIDE_STAGES = LEAD + 9;
  localparam int ROOT_STAGES = 7;

  // Last divide step of each stage. A step's remainder is never wider than
  // the dividend bits taken so far, so the early steps are narrow and share
  // a stage, and the full 15-bit steps take one stage each.
  localparam int DIVIDE_LAST [DIVIDE_STAGES] = '{
    6, 8, 10, 12, 13, 14, 15, 16, 17, 18, 19, 20, 21, 22, 23, 24
  };

  // Last root step of each stage, grouped by remainder width likewise
  localparam int ROOT_LAST [ROOT_STAGES] = '{3, 6, 8, 10, 11, 12, 13};

  localparam logic [24:0] DIVIDEND = 25'd20376028;

  // Squares are summed from the upper triangle of the partial products,
  // which halves the adder tree of a general multiply.
  function automatic logic [27:0] square(logic [13:0] value);
    logic [27:0] sum = '0;
    for (int i = 0; i < 14; i++) begin
      sum = sum + ((28'({value >> (i + 1), 2'b01}) << (2 * i)) & {28{value[i]}});
    end
    return sum;
  endfunction

  // RECIPROCAL OF T
  // T = 0 sets every quotient bit. This is harmless because q is 0 then.
  logic [13:0] total [DIVIDE_STAGES+1];
  logic [13:0] remainder [DIVIDE_STAGES+1];
  logic [24:0] quotient [DIVIDE_STAGES+1];

  assign total[0] = in_total;
  assign remainder[0] = '0;
  assign quotient[0] = '0;

  for (genvar s = 0; s < DIVIDE_STAGES; s++) begin : gen_divide
    localparam int FIRST = (s == 0) ? 0 : DIVIDE_LAST[s-1] + 1;

    logic [13:0] remainder_next;
    logic [24:0] quotient_next;
    logic [14:0] partial;

    always_comb begin
      remainder_next = remainder[s];
      quotient_next = quotient[s];
      for (int i = FIRST; i <= DIVIDE_LAST[s]; i++) begin
        partial = {remainder_next, DIVIDEND[24-i]};
        if (partial >= {1'b0, total[s]}) begin
          remainder_next = 14'(partial - {1'b0, total[s]});
          quotient_next[24-i] = 1'b1;
        end else begin
          remainder_next = partial[13:0];
        end
        if (i < 13) begin
          remainder_next = remainder_next & 14'((1 << (i + 1)) - 1);
        end
      end
    end

    always_ff @(posedge clk) begin
      total[s+1] <= total[s];
      remainder[s+1] <= remainder_next;
      quotient[s+1] <= quotient_next;
    end
  end

  // VARIANCE
  // |e| is at most 8190, so it is carried in 13 bits and its square is below
  // 2^26.
  logic [12:0] residual_size [LEAD];
  logic [27:0] residual_product;
  logic [15:0] residual_square;
  logic [26:0] variance;

  assign residual_size[0] = 13'(in_residual < 0 ? -in_residual : in_residual);

  for (genvar s = 1; s < LEAD; s++) begin : gen_residual_delay
    always_ff @(posedge clk) begin
      residual_size[s] <= residual_size[s-1];
    end
  end

  assign residual_product = square({1'b0, residual_size[LEAD-1]});

  always_ff @(posedge clk) begin
    residual_square <= residual_product[25:10];
  end

  always_ff @(posedge clk) begin
    if (cfg_noise_en) begin
      variance <= 27'(cfg_noise_a * total[LEAD] + cfg_noise_c * residual_square + 27'(cfg_noise_b));
    end else begin
      variance <= '0;
    end
  end

  // SQUARE AND DIFFERENCE
  logic        [26:0] magnitude_square;
  logic signed [28:0] excess;
  logic        [26:0] difference;

  always_ff @(posedge clk) begin
    magnitude_square <= 27'(square(in_magnitude));
  end

  assign excess = $signed({2'b00, magnitude_square}) - $signed({2'b00, variance});

  always_ff @(posedge clk) begin
    if (excess > 0) begin
      difference <= excess[26:0];
    end else begin
      difference <= '0;
    end
  end

  // SQUARE ROOT
  // Two radicand bits per step
  logic [27:0] radicand [ROOT_STAGES+1];
  logic [14:0] root_remainder [ROOT_STAGES+1];
  logic [13:0] root [ROOT_STAGES+1];

  assign radicand[0] = {1'b0, difference};
  assign root_remainder[0] = '0;
  assign root[0] = '0;

  for (genvar s = 0; s < ROOT_STAGES; s++) begin : gen_root
    localparam int FIRST = (s == 0) ? 0 : ROOT_LAST[s-1] + 1;

    logic [14:0] remainder_next;
    logic [13:0] root_next;
    logic [16:0] partial;
    logic [15:0] trial;

    always_comb begin
      remainder_next = root_remainder[s];
      root_next = root[s];
      for (int i = FIRST; i <= ROOT_LAST[s]; i++) begin
        partial = {remainder_next, radicand[s][27-2*i -: 2]};
        trial = {root_next, 2'b01};
        if (partial >= 17'(trial)) begin
          remainder_next = 15'(partial - 17'(trial));
          root_next = {root_next[12:0], 1'b1};
        end else begin
          remainder_next = partial[14:0];
          root_next = {root_next[12:0], 1'b0};
        end
        remainder_next = remainder_next & 15'((1 << (i + 2)) - 1);
      end
    end

    always_ff @(posedge clk) begin
      radicand[s+1] <= radicand[s];
      root_remainder[s+1] <= remainder_next;
      root[s+1] <= root_next;
    end
  end

  // PRODUCT WITH R AND SATURATION
  logic [24:0] reciprocal;
  logic [38:0] product;

  assign reciprocal = quotient[DIVIDE_STAGES];
  assign product = root[ROOT_STAGES] * reciprocal;

  always_ff @(posedge clk) begin
    if (product[38:24] != '0) begin
      out_dolp <= 8'd255;
    end else begin
      out_dolp <= product[23:16];
    end
  end

endmodule
