`timescale 1ns/1ps
module pds_scan_tb;

  localparam int CHAINS = 8;
  localparam int MAX_BITS = 4096;

  // PORTS
  logic        pix_clk = 1'b0;
  logic        apb_pclk = 1'b0;
  logic        pix_rst_n = 1'b1;
  logic        apb_presetn = 1'b1;
  logic        scan_en = 1'b1;
  logic        scan_mode = 1'b1;
  logic [7:0]  scan_in = 8'd0;
  wire  [7:0]  scan_out;
  wire         pix_out_valid, pix_out_sof, pix_out_eol, pix_out_eof;
  wire  [63:0] pix_out_data;
  wire  [31:0] apb_prdata;
  wire         apb_pready, apb_pslverr;

  pds_top dut (
    .pix_clk       (pix_clk),
    .pix_rst_n     (pix_rst_n),
    .pix_in_valid  (1'b0),
    .pix_in_data   (16'd0),
    .pix_out_valid (pix_out_valid),
    .pix_out_data  (pix_out_data),
    .pix_out_sof   (pix_out_sof),
    .pix_out_eol   (pix_out_eol),
    .pix_out_eof   (pix_out_eof),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (apb_presetn),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'd0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // SETTINGS
  int  length [CHAINS];
  int  invert [CHAINS];
  int  domain [CHAINS];
  int  margin = 32;
  int  seed = 1;
  real period = 40.0;

  // Random bits for length + margin cycles, then 0011 for as many
  logic stream [CHAINS * MAX_BITS];

  function automatic int pattern_bits(int chain);
    return 2 * (length[chain] + margin);
  endfunction

  initial begin
    int state;
    if (!$value$plusargs("margin=%d", margin)) margin = 32;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period=%f", period)) period = 40.0;
    state = seed;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int chain_length, chain_invert, chain_domain;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), chain_length)
          || !$value$plusargs($sformatf("invert%0d=%%d", chain), chain_invert)
          || !$value$plusargs($sformatf("domain%0d=%%d", chain), chain_domain)) begin
        $display("missing settings for chain %0d", chain);
        $finish;
      end
      length[chain] = chain_length;
      invert[chain] = chain_invert;
      domain[chain] = chain_domain;
      if (pattern_bits(chain) + length[chain] > MAX_BITS) begin
        $display("chain %0d too long for the bench", chain);
        $finish;
      end
      for (int bit_index = 0; bit_index < MAX_BITS; bit_index++) begin
        if (bit_index < length[chain] + margin || bit_index >= pattern_bits(chain))
          stream[chain * MAX_BITS + bit_index] = $random(state);
        else
          stream[chain * MAX_BITS + bit_index] = ((bit_index - length[chain] - margin) >> 1) & 1;
      end
    end
  end

  // CLOCKS
  // Both clocks shift at one rate, apb_pclk a quarter period behind pix_clk
  initial begin
    #1;
    forever #(period / 2.0) pix_clk = ~pix_clk;
  end

  initial begin
    #(1 + period / 4.0);
    forever #(period / 2.0) apb_pclk = ~apb_pclk;
  end

  // SHIFT AND COMPARE
  int checked [CHAINS];
  int errors [CHAINS];
  int early [CHAINS];
  int first_error [CHAINS];
  int finished = 0;

  // After k rising edges a chain of length L shows the bit driven before
  // edge k - L + 1, and shows x before that because no flop was reset.
  task automatic shift_domain(input int clock);
    int cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (domain[chain] == clock && pattern_bits(chain) + length[chain] > cycles)
        cycles = pattern_bits(chain) + length[chain];
    #(period / 4.0);
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (domain[chain] != clock) continue;
        if (cycle < length[chain]) begin
          if (!$isunknown(scan_out[chain])) early[chain]++;
        end else if (cycle < length[chain] + pattern_bits(chain)) begin
          checked[chain]++;
          if (scan_out[chain] !== (stream[chain * MAX_BITS + cycle - length[chain]] ^ invert[chain][0])) begin
            if (errors[chain] == 0) first_error[chain] = cycle;
            errors[chain]++;
          end
        end
        scan_in[chain] = stream[chain * MAX_BITS + cycle];
      end
      if (clock == 0) @(negedge pix_clk); else @(negedge apb_pclk);
    end
    finished++;
  endtask

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) first_error[chain] = -1;
    #0;
    fork
      shift_domain(0);
      shift_domain(1);
    join
    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d length %0d checked %0d errors %0d early %0d first %0d",
               chain, length[chain], checked[chain], errors[chain], early[chain], first_error[chain]);
    $display("scan shift done");
    $finish;
  end

endmodule
