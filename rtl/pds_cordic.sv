// Vectoring CORDIC giving the magnitude and angle of the Stokes vector.
module pds_cordic (
  input  logic               clk,
  input  logic [11:0]        in_x,
  input  logic signed [12:0] in_y,
  input  logic               in_fold,
  output logic [13:0]        out_magnitude,
  output logic [7:0]         out_angle
);

  localparam logic [15:0] ARC [12] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326,
    16'd163, 16'd81, 16'd41, 16'd20, 16'd10, 16'd5
  };

  // The angle starts from minus the sum of all arcs, plus 128 to round the
  // 8-bit code. Every turn with y >= 0 then adds twice its arc.
  localparam logic [15:0] ANGLE_BASE = 16'd128 - 16'd18177;

  function automatic void rotate(
    input  logic        [15:0] x,
    input  logic signed [15:0] y,
    input  int                 shift,
    output logic        [15:0] x_next,
    output logic signed [15:0] y_next,
    output logic               turn
  );
    turn = (y >= 0);
    if (turn) begin
      x_next = x + 16'(y >>> shift);
      y_next = y - 16'(x >> shift);
    end else begin
      x_next = x - 16'(y >>> shift);
      y_next = y + 16'(x >> shift);
    end
  endfunction

  // Register widths follow the largest |y| after each pair of iterations,
  // found over every input (16380, 3954, 1153, 297 and 75).

  // ITERATIONS 0 AND 1
  logic        [15:0] x_0;
  logic signed [15:0] y_0;
  logic        [15:0] x_1;
  logic signed [15:0] y_1;
  logic        [1:0]  turn_1;
  logic        [14:0] x_q1;
  logic signed [14:0] y_q1;
  logic        [1:0]  turn_q1;
  logic               fold_q1;

  always_comb begin
    rotate({2'b00, in_x, 2'b00}, {in_y[12], in_y, 2'b00}, 0, x_0, y_0, turn_1[0]);
    rotate(x_0, y_0, 1, x_1, y_1, turn_1[1]);
  end

  always_ff @(posedge clk) begin
    x_q1 <= x_1[14:0];
    y_q1 <= y_1[14:0];
    turn_q1 <= turn_1;
    fold_q1 <= in_fold;
  end

  // ITERATIONS 2 AND 3
  logic        [15:0] x_2;
  logic signed [15:0] y_2;
  logic        [15:0] x_3;
  logic signed [15:0] y_3;
  logic        [1:0]  turn_3;
  logic        [15:0] x_q2;
  logic signed [12:0] y_q2;
  logic        [3:0]  turn_q2;
  logic               fold_q2;

  always_comb begin
    rotate({1'b0, x_q1}, 16'(y_q1), 2, x_2, y_2, turn_3[0]);
    rotate(x_2, y_2, 3, x_3, y_3, turn_3[1]);
  end

  always_ff @(posedge clk) begin
    x_q2 <= x_3;
    y_q2 <= y_3[12:0];
    turn_q2 <= {turn_3, turn_q1};
    fold_q2 <= fold_q1;
  end

  // ITERATIONS 4 AND 5
  logic        [15:0] x_4;
  logic signed [15:0] y_4;
  logic        [15:0] x_5;
  logic signed [15:0] y_5;
  logic        [1:0]  turn_5;
  logic        [15:0] x_q3;
  logic signed [11:0] y_q3;
  logic        [5:0]  turn_q3;
  logic               fold_q3;

  always_comb begin
    rotate(x_q2, 16'(y_q2), 4, x_4, y_4, turn_5[0]);
    rotate(x_4, y_4, 5, x_5, y_5, turn_5[1]);
  end

  always_ff @(posedge clk) begin
    x_q3 <= x_5;
    y_q3 <= y_5[11:0];
    turn_q3 <= {turn_5, turn_q2};
    fold_q3 <= fold_q2;
  end

  // ITERATIONS 6 AND 7
  logic        [15:0] x_6;
  logic signed [15:0] y_6;
  logic        [15:0] x_7;
  logic signed [15:0] y_7;
  logic        [1:0]  turn_7;
  logic        [15:0] x_q4;
  logic signed [9:0]  y_q4;
  logic        [7:0]  turn_q4;
  logic               fold_q4;

  always_comb begin
    rotate(x_q3, 16'(y_q3), 6, x_6, y_6, turn_7[0]);
    rotate(x_6, y_6, 7, x_7, y_7, turn_7[1]);
  end

  always_ff @(posedge clk) begin
    x_q4 <= x_7;
    y_q4 <= y_7[9:0];
    turn_q4 <= {turn_7, turn_q3};
    fold_q4 <= fold_q3;
  end

  // ITERATIONS 8 AND 9
  logic        [15:0] x_8;
  logic signed [15:0] y_8;
  logic        [15:0] x_9;
  logic signed [15:0] y_9;
  logic        [1:0]  turn_9;
  logic        [15:0] angle_8;
  logic        [15:0] x_q5;
  logic signed [7:0]  y_q5;
  logic        [1:0]  turn_q5;
  logic        [15:0] angle_q5;

  always_comb begin
    rotate(x_q4, 16'(y_q4), 8, x_8, y_8, turn_9[0]);
    rotate(x_8, y_8, 9, x_9, y_9, turn_9[1]);
  end

  // Angle of the first eight turns
  always_comb begin
    angle_8 = ANGLE_BASE ^ {fold_q4, 15'd0};
    for (int i = 0; i < 8; i++) begin
      if (turn_q4[i]) begin
        angle_8 = angle_8 + {ARC[i][14:0], 1'b0};
      end
    end
  end

  always_ff @(posedge clk) begin
    x_q5 <= x_9;
    y_q5 <= y_9[7:0];
    turn_q5 <= turn_9;
    angle_q5 <= angle_8;
  end

  // ITERATIONS 10 AND 11
  logic        [15:0] x_10;
  logic signed [15:0] y_10;
  logic        [15:0] x_11;
  logic signed [15:0] y_11;
  logic        [1:0]  turn_11;
  logic        [15:0] angle_12;

  always_comb begin
    rotate(x_q5, 16'(y_q5), 10, x_10, y_10, turn_11[0]);
    rotate(x_10, y_10, 11, x_11, y_11, turn_11[1]);
  end

  always_comb begin
    angle_12 = angle_q5;
    for (int i = 0; i < 2; i++) begin
      if (turn_q5[i]) begin
        angle_12 = angle_12 + {ARC[8+i][14:0], 1'b0};
      end
      if (turn_11[i]) begin
        angle_12 = angle_12 + {ARC[10+i][14:0], 1'b0};
      end
    end
  end

  always_ff @(posedge clk) begin
    out_magnitude <= x_11[15:2];
    out_angle <= angle_12[15:8];
  end

endmodule
