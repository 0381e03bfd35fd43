// APB register file with the configuration and status crossings.
module pds_regs #(
  parameter int HIDDEN = 1
) (
  input  logic                     apb_clk,
  input  logic                     apb_rst_n,
  input  logic                     scan_en,
  input  logic                     psel,
  input  logic                     penable,
  input  logic                     pwrite,
  input  logic [11:0]              paddr,
  input  logic [31:0]              pwdata,
  output logic [31:0]              prdata,
  output logic                     pready,
  output logic                     pslverr,
  input  logic                     pix_clk,
  input  logic                     pix_clk_gated,
  input  logic                     pix_rst_n,
  input  logic                     status_rst_n,  // apb_presetn synchronized to pix_clk
  input  logic                     frame_active,
  input  logic                     frame_done,
  input  logic [4:0]               frame_errors,  // EOL, SOF, OVERRUN, GAP, FRAME pulses
  output logic                     update_request,
  output logic [11:0]              cfg_width,
  output logic                     cfg_recon_en,
  output logic                     cfg_noise_en,
  output logic [11:0]              cfg_noise_a,
  output logic [15:0]              cfg_noise_b,
  output logic [7:0]               cfg_noise_c,
  output logic [4*12*HIDDEN*6-1:0] cfg_weight,
  output logic [4*HIDDEN*12-1:0]   cfg_bias
);

  localparam int WEIGHT_WORDS = 4 * 3 * HIDDEN;
  localparam int BIAS_WORDS = 4 * HIDDEN;
  localparam int WEIGHT_INDEX_BITS = $clog2(WEIGHT_WORDS);
  localparam int BIAS_INDEX_BITS = $clog2(BIAS_WORDS);
  localparam int STATUS_BITS = 22;  // frame count, errors, CFG_LOST

  // ADDRESS DECODE
  logic [9:0]                   word_address;
  logic                         select_ctrl;
  logic                         select_status;
  logic                         select_params;
  logic                         select_width;
  logic                         select_enable;
  logic                         select_noise_a;
  logic                         select_noise_b;
  logic                         select_noise_c;
  logic                         select_weight;
  logic                         select_bias;
  logic                         select_staging;
  logic [WEIGHT_INDEX_BITS-1:0] weight_index;
  logic [BIAS_INDEX_BITS-1:0]   bias_index;

  assign word_address = paddr[11:2];
  assign select_ctrl = word_address == 10'h000;
  assign select_status = word_address == 10'h001;
  assign select_params = word_address == 10'h002;
  assign select_width = word_address == 10'h004;
  assign select_enable = word_address == 10'h005;
  assign select_noise_a = word_address == 10'h006;
  assign select_noise_b = word_address == 10'h007;
  assign select_noise_c = word_address == 10'h008;
  assign select_weight = (paddr[11:8] == 4'h1) && (int'(paddr[5:2]) < 3 * HIDDEN);
  assign select_bias = (paddr[11:6] == 6'b001000) && (int'(paddr[3:2]) < HIDDEN);
  assign select_staging = select_width | select_enable | select_noise_a | select_noise_b | select_noise_c | select_weight | select_bias;
  assign weight_index = WEIGHT_INDEX_BITS'(int'(paddr[7:6]) * 3 * HIDDEN + int'(paddr[5:2]));
  assign bias_index = BIAS_INDEX_BITS'(int'(paddr[5:4]) * HIDDEN + int'(paddr[3:2]));

  // APB SLAVE
  logic                   pready_q;
  logic                   pslverr_q;
  logic [31:0]            prdata_q;
  logic                   write_accept_q;
  logic                   decode;
  logic                   write_strobe;
  logic                   width_legal;
  logic                   pending;
  logic                   staged;
  logic                   refuse;
  logic [31:0]            read_value;
  logic [STATUS_BITS-1:0] status_copy;

  // A transfer is decoded in the cycle before its pready, so one whose access
  // phase began during reset is served once the reset has gone.
  assign decode = psel & ~pready_q;
  assign write_strobe = write_accept_q & psel & penable;

  assign width_legal = (pwdata[1:0] == 2'd0) && (pwdata[11:0] >= 12'd16) && (pwdata[11:0] <= 12'd2448);

  always_comb begin
    if (pwrite) begin
      refuse = ~(select_ctrl | select_staging);
      refuse = refuse | (select_width & ~width_legal);
      refuse = refuse | (select_staging & pending);
      refuse = refuse | (select_ctrl & pwdata[0] & (pending | ~staged));
    end else begin
      refuse = ~(select_ctrl | select_status | select_params | select_staging);
    end
  end

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= 32'd0;
      write_accept_q <= 1'b0;
    end else begin
      pready_q <= decode;
      pslverr_q <= decode & refuse;
      prdata_q <= (decode & ~pwrite) ? read_value : 32'd0;
      write_accept_q <= decode & pwrite & ~refuse;
    end
  end

  assign pready = pready_q;
  assign pslverr = pslverr_q;
  assign prdata = prdata_q;

  // STORAGE CLOCK
  logic storage_clk;

  pds_clock_gate u_apb_storage_gate (
    .clk     (apb_clk),
    .en      (psel),
    .test_en (scan_en),
    .gclk    (storage_clk)
  );

  // STAGING REGISTERS
  logic [11:0] width_stage;
  logic [1:0]  enable_stage;
  logic [11:0] noise_a_stage;
  logic [15:0] noise_b_stage;
  logic [7:0]  noise_c_stage;
  logic [WEIGHT_WORDS-1:0][23:0] weight_stage;  // packed, so that every elaboration names its bits alike
  logic [11:0] bias_stage [BIAS_WORDS];

  always_ff @(posedge storage_clk) begin
    if (write_strobe & select_width) begin
      width_stage <= pwdata[11:0];
    end
    if (write_strobe & select_enable) begin
      enable_stage <= pwdata[1:0];
    end
    if (write_strobe & select_noise_a) begin
      noise_a_stage <= pwdata[11:0];
    end
    if (write_strobe & select_noise_b) begin
      noise_b_stage <= pwdata[15:0];
    end
    if (write_strobe & select_noise_c) begin
      noise_c_stage <= pwdata[7:0];
    end
  end

  for (genvar i = 0; i < WEIGHT_WORDS; i++) begin : g_weight_stage
    always_ff @(posedge storage_clk) begin
      if (write_strobe & select_weight & (weight_index == WEIGHT_INDEX_BITS'(i))) begin
        weight_stage[i] <= pwdata[23:0];
      end
    end
  end

  for (genvar i = 0; i < BIAS_WORDS; i++) begin : g_bias_stage
    always_ff @(posedge storage_clk) begin
      if (write_strobe & select_bias & (bias_index == BIAS_INDEX_BITS'(i))) begin
        bias_stage[i] <= pwdata[11:0];
      end
    end
  end

  // WRITTEN FLAGS
  logic [4:0]              field_written;  // WIDTH, ENABLE, NOISE_A, NOISE_B, NOISE_C
  logic [WEIGHT_WORDS-1:0] weight_written;
  logic [BIAS_WORDS-1:0]   bias_written;

  always_ff @(posedge storage_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      field_written <= 5'd0;
      weight_written <= '0;
      bias_written <= '0;
    end else if (write_strobe) begin
      field_written <= field_written | {select_noise_c, select_noise_b, select_noise_a, select_enable, select_width};
      for (int i = 0; i < WEIGHT_WORDS; i++) begin
        weight_written[i] <= weight_written[i] | (select_weight & (weight_index == WEIGHT_INDEX_BITS'(i)));
      end
      for (int i = 0; i < BIAS_WORDS; i++) begin
        bias_written[i] <= bias_written[i] | (select_bias & (bias_index == BIAS_INDEX_BITS'(i)));
      end
    end
  end

  assign staged = (&field_written) & (&weight_written) & (&bias_written);

  // READ MUX
  always_comb begin
    read_value = 32'd0;
    if (select_status) begin
      read_value = {status_copy[21:6], 8'd0, staged, status_copy[5:0], pending};
    end
    if (select_params) begin
      read_value[1:0] = 2'(HIDDEN);
    end
    if (select_width & field_written[0]) begin
      read_value[11:0] = width_stage;
    end
    if (select_enable & field_written[1]) begin
      read_value[1:0] = enable_stage;
    end
    if (select_noise_a & field_written[2]) begin
      read_value[11:0] = noise_a_stage;
    end
    if (select_noise_b & field_written[3]) begin
      read_value[15:0] = noise_b_stage;
    end
    if (select_noise_c & field_written[4]) begin
      read_value[7:0] = noise_c_stage;
    end
    for (int i = 0; i < WEIGHT_WORDS; i++) begin
      if (select_weight & (weight_index == WEIGHT_INDEX_BITS'(i)) & weight_written[i]) begin
        read_value[23:0] = weight_stage[i];
      end
    end
    for (int i = 0; i < BIAS_WORDS; i++) begin
      if (select_bias & (bias_index == BIAS_INDEX_BITS'(i)) & bias_written[i]) begin
        read_value[11:0] = bias_stage[i];
      end
    end
  end

  // UPDATE REQUEST
  logic request_q;
  logic acknowledge_sync;
  logic acknowledge_q;

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      request_q <= 1'b0;
    end else if (write_strobe & select_ctrl & pwdata[0]) begin
      request_q <= 1'b1;
    end else if (acknowledge_sync) begin
      request_q <= 1'b0;
    end
  end

  pds_sync u_acknowledge_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (acknowledge_q),
    .q     (acknowledge_sync)
  );

  assign pending = request_q | acknowledge_sync;

  // UPDATE HANDSHAKE, PIXEL SIDE
  logic request_sync;
  logic request_delay_q;
  logic load;

  pds_sync u_request_sync (
    .clk   (pix_clk),
    .rst_n (pix_rst_n),
    .d     (request_q),
    .q     (request_sync)
  );

  // Load on the delayed request only, because the root gate opens a cycle after update_request.
  assign load = request_sync & request_delay_q & ~acknowledge_q & ~frame_active;
  assign update_request = request_sync & ~acknowledge_q;

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      request_delay_q <= 1'b0;
      acknowledge_q <= 1'b0;
    end else begin
      request_delay_q <= request_sync;
      acknowledge_q <= load | (acknowledge_q & request_sync);
    end
  end

  // ACTIVE COPY
  logic [4*12*HIDDEN*6-1:0] weight_packed;
  logic [4*HIDDEN*12-1:0]   bias_packed;

  for (genvar i = 0; i < WEIGHT_WORDS; i++) begin : g_weight_pack
    assign weight_packed[24*i +: 24] = weight_stage[i];
  end

  for (genvar i = 0; i < BIAS_WORDS; i++) begin : g_bias_pack
    assign bias_packed[12*i +: 12] = bias_stage[i];
  end

  // Staging data cross unsynchronized, which is safe because writes are
  // refused while the request is visible to this side.
  always_ff @(posedge pix_clk_gated or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      cfg_width <= 12'd2448;
      cfg_recon_en <= 1'b1;
      cfg_noise_en <= 1'b1;
      cfg_noise_a <= 12'd0;
      cfg_noise_b <= 16'd0;
      cfg_noise_c <= 8'd0;
      cfg_weight <= '0;
      cfg_bias <= '0;
    end else if (load) begin
      cfg_width <= width_stage;
      cfg_recon_en <= enable_stage[0];
      cfg_noise_en <= enable_stage[1];
      cfg_noise_a <= noise_a_stage;
      cfg_noise_b <= noise_b_stage;
      cfg_noise_c <= noise_c_stage;
      cfg_weight <= weight_packed;
      cfg_bias <= bias_packed;
    end
  end

  // STATUS BITS
  logic        cfg_lost_q;
  logic [4:0]  error_q;
  logic [15:0] frame_count_q;

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      cfg_lost_q <= 1'b1;
      error_q <= 5'd0;
      frame_count_q <= 16'd0;
    end else begin
      cfg_lost_q <= cfg_lost_q & ~load;
      error_q <= (load ? 5'd0 : error_q) | frame_errors;
      frame_count_q <= frame_count_q + 16'(frame_done);
    end
  end

  // STATUS TRANSFER, PIXEL SIDE
  // Both sides of the handshake are reset by the APB reset, each through a
  // synchronizer of its own clock, and pix_rst_n does not touch it: the
  // holding register then loads only while the APB side cannot copy it,
  // under either reset or both. During pix_rst_n the transfer goes on and
  // carries the reset state.
  logic                   status_request_q;
  logic                   status_acknowledge_q;
  logic                   status_acknowledge_sync;
  logic                   status_load;
  logic [STATUS_BITS-1:0] status_next;
  logic [STATUS_BITS-1:0] status_hold;

  pds_sync u_status_acknowledge_sync (
    .clk   (pix_clk),
    .rst_n (status_rst_n),
    .d     (status_acknowledge_q),
    .q     (status_acknowledge_sync)
  );

  always_ff @(posedge pix_clk or negedge status_rst_n) begin
    if (!status_rst_n) begin
      status_request_q <= 1'b0;
    end else begin
      status_request_q <= ~status_acknowledge_sync;
    end
  end

  assign status_load = ~status_request_q & ~status_acknowledge_sync;
  assign status_next = {frame_count_q, error_q, cfg_lost_q};

  always_ff @(posedge pix_clk) begin
    if (status_load) begin
      status_hold <= status_next;
    end
  end

  // STATUS TRANSFER, APB SIDE
  logic status_request_sync;

  pds_sync u_status_request_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (status_request_q),
    .q     (status_request_sync)
  );

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      status_acknowledge_q <= 1'b0;
      status_copy <= '0;
    end else begin
      status_acknowledge_q <= status_request_sync;
      if (status_request_sync & ~status_acknowledge_q) begin
        status_copy <= status_hold;
      end
    end
  end

  // The APB side may copy the holding register at any of its edges from the
  // one at which its synchronizer takes a status request until it
  // acknowledges that request, so the holding register must not change then.
  always @(posedge pix_clk) begin
    assert (!(status_load && status_next != status_hold && apb_rst_n && !status_acknowledge_q
              && (u_status_request_sync.sync_meta[0] || status_request_sync)));
  end

endmodule
