// Top level of the polarization demosaic and Stokes engine.
module pds_top #(
  parameter int HIDDEN = 1
) (
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic        pix_in_valid,
  input  logic [15:0] pix_in_data,
  output logic        pix_out_valid,
  output logic [63:0] pix_out_data,
  output logic        pix_out_sof,
  output logic        pix_out_eol,
  output logic        pix_out_eof,
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESET SYNCHRONIZERS
  logic pix_reset_n;
  logic apb_reset_n;

  pds_reset_sync u_pix_rst_sync (
    .clk       (pix_clk),
    .rst_pin_n (pix_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (pix_reset_n)
  );

  pds_reset_sync u_apb_rst_sync (
    .clk       (apb_pclk),
    .rst_pin_n (apb_presetn),
    .scan_mode (scan_mode),
    .rst_n     (apb_reset_n)
  );

  // The status transfer is reset by apb_presetn on both of its sides, so that
  // neither side is reset while the other can still act on the handshake.
  logic status_reset_n;

  pds_reset_sync u_status_rst_sync (
    .clk       (pix_clk),
    .rst_pin_n (apb_presetn),
    .scan_mode (scan_mode),
    .rst_n     (status_reset_n)
  );

  // FRAME ACTIVITY
  logic       lb_active;
  logic [4:0] drain;
  logic       frame_active;
  logic       frame_active_q;
  logic       frame_done;

  assign frame_active = lb_active | (drain != 5'd0);

  // Reloaded to 24 while the line buffer is busy, so that a frame stays active
  // up to the cycle in which its last result is on the ports.
  always_ff @(posedge pix_clk or negedge pix_reset_n) begin
    if (!pix_reset_n) begin
      drain <= 5'd0;
    end else if (lb_active) begin
      drain <= 5'd24;
    end else if (drain != 5'd0) begin
      drain <= drain - 5'd1;
    end
  end

  always_ff @(posedge pix_clk or negedge pix_reset_n) begin
    if (!pix_reset_n) begin
      frame_active_q <= 1'b0;
    end else begin
      frame_active_q <= frame_active;
    end
  end

  assign frame_done = frame_active_q & ~frame_active;

  // ROOT CLOCK GATE
  logic update_request;
  logic clk_en_q;
  logic pix_clk_gated;

  // The gate enable must come straight from this flop with no logic after it,
  // because it is launched at leaf latency and captured at the root.
  always_ff @(posedge pix_clk or negedge pix_reset_n) begin
    if (!pix_reset_n) begin
      clk_en_q <= 1'b0;
    end else begin
      clk_en_q <= pix_in_valid | frame_active | update_request;
    end
  end

  pds_clock_gate u_pix_root_gate (
    .clk     (pix_clk),
    .en      (clk_en_q),
    .test_en (scan_en),
    .gclk    (pix_clk_gated)
  );

  // LINE BUFFER
  logic [11:0]  cfg_width;
  logic         win_valid;
  logic         win_sof;
  logic         win_eol;
  logic         win_eof;
  logic         win_row_odd;
  logic         win_col_odd;
  logic [299:0] win_pix;
  logic [4:0]   lb_err;

  pds_linebuf u_linebuf (
    .clk            (pix_clk_gated),
    .clk_free       (pix_clk),
    .rst_n          (pix_reset_n),
    .in_valid       (pix_in_valid),
    .in_data        (pix_in_data),
    .cfg_width      (cfg_width),
    .frame_active_q (frame_active_q),
    .win_valid      (win_valid),
    .win_sof        (win_sof),
    .win_eol        (win_eol),
    .win_eof        (win_eof),
    .win_row_odd    (win_row_odd),
    .win_col_odd    (win_col_odd),
    .win_pix        (win_pix),
    .active         (lb_active),
    .err            (lb_err)
  );

  // DATAPATH
  logic [4*12*HIDDEN*6-1:0] cfg_weight;
  logic [4*HIDDEN*12-1:0]   cfg_bias;
  logic                     cfg_recon_en;
  logic                     cfg_noise_en;
  logic [11:0]              cfg_noise_a;
  logic [15:0]              cfg_noise_b;
  logic [7:0]               cfg_noise_c;
  logic                     dp_valid;
  logic                     dp_sof;
  logic                     dp_eol;
  logic                     dp_eof;
  logic [63:0]              dp_data;

  pds_datapath #(
    .HIDDEN (HIDDEN)
  ) u_datapath (
    .clk          (pix_clk_gated),
    .rst_n        (pix_reset_n),
    .in_valid     (win_valid),
    .in_sof       (win_sof),
    .in_eol       (win_eol),
    .in_eof       (win_eof),
    .in_row_odd   (win_row_odd),
    .in_col_odd   (win_col_odd),
    .in_pix       (win_pix),
    .cfg_weight   (cfg_weight),
    .cfg_bias     (cfg_bias),
    .cfg_recon_en (cfg_recon_en),
    .cfg_noise_en (cfg_noise_en),
    .cfg_noise_a  (cfg_noise_a),
    .cfg_noise_b  (cfg_noise_b),
    .cfg_noise_c  (cfg_noise_c),
    .out_valid    (dp_valid),
    .out_sof      (dp_sof),
    .out_eol      (dp_eol),
    .out_eof      (dp_eof),
    .out_data     (dp_data)
  );

  // REGISTER FILE
  pds_regs #(
    .HIDDEN (HIDDEN)
  ) u_regs (
    .apb_clk        (apb_pclk),
    .apb_rst_n      (apb_reset_n),
    .scan_en        (scan_en),
    .psel           (apb_psel),
    .penable        (apb_penable),
    .pwrite         (apb_pwrite),
    .paddr          (apb_paddr),
    .pwdata         (apb_pwdata),
    .prdata         (apb_prdata),
    .pready         (apb_pready),
    .pslverr        (apb_pslverr),
    .pix_clk        (pix_clk),
    .pix_clk_gated  (pix_clk_gated),
    .pix_rst_n      (pix_reset_n),
    .status_rst_n   (status_reset_n),
    .frame_active   (frame_active),
    .frame_done     (frame_done),
    .frame_errors   (lb_err),
    .update_request (update_request),
    .cfg_width      (cfg_width),
    .cfg_recon_en   (cfg_recon_en),
    .cfg_noise_en   (cfg_noise_en),
    .cfg_noise_a    (cfg_noise_a),
    .cfg_noise_b    (cfg_noise_b),
    .cfg_noise_c    (cfg_noise_c),
    .cfg_weight     (cfg_weight),
    .cfg_bias       (cfg_bias)
  );

  // OUTPUT REGISTER
  always_ff @(posedge pix_clk_gated or negedge pix_reset_n) begin
    if (!pix_reset_n) begin
      pix_out_valid <= 1'b0;
      pix_out_sof <= 1'b0;
      pix_out_eol <= 1'b0;
      pix_out_eof <= 1'b0;
    end else begin
      pix_out_valid <= dp_valid;
      pix_out_sof <= dp_valid & dp_sof;
      pix_out_eol <= dp_valid & dp_eol;
      pix_out_eof <= dp_valid & dp_eof;
    end
  end

  always_ff @(posedge pix_clk_gated) begin
    if (dp_valid) begin
      pix_out_data <= dp_data;
    end
  end

  // SCAN
  // Chains are stitched by the flow, which rewires scan_out.
  assign scan_out = 8'd0;

endmodule
