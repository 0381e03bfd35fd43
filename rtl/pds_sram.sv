// One line buffer bank, a 256x48 single-port SRAM with its read capture register.
module pds_sram (
  input  logic        clk,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [47:0] din,
  output logic [47:0] dout_q
);

  logic [47:0] mem_dout;
  logic        read_q;

  // MACRO
  RM_IHPSG13_1P_256x48_c2_bm_bist u_mem (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (mem_dout),
    .A_BM        ({48{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (48'd0),
    .A_BIST_BM   (48'd0)
  );

  // READ CAPTURE
  // The wrapper has no reset pin, so read_q is left without one. It is
  // correct from the first edge after reset because men is then held low.
  always_ff @(posedge clk) begin
    read_q <= men & ren;
  end

  // A_DOUT settles 5.32 ns after the clock at the slow corner, so it must
  // reach these D pins with no logic. The enable is mapped to a clock gate.
  always_ff @(posedge clk) begin
    if (read_q) begin
      dout_q <= mem_dout;
    end
  end

endmodule
