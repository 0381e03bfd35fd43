`timescale 1ns/1ps
module pds_reset_tb;

  // SETTINGS
  real pix_period = 7.518;
  real apb_period = 20.0;
  real pix_reset = 15.1;
  real apb_reset = 40.0;
  real assert_time = 2.0;

  // PORTS
  logic        pix_clk = 1'b0;
  logic        apb_pclk = 1'b0;
  logic        pix_rst_n = 1'b1;
  logic        apb_presetn = 1'b1;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 12'd0;
  wire         pix_out_valid, pix_out_sof, pix_out_eol, pix_out_eof;
  wire  [63:0] pix_out_data;
  wire  [31:0] apb_prdata;
  wire         apb_pready, apb_pslverr;
  wire  [7:0]  scan_out;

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
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // CLOCKS
  initial begin
    void'($value$plusargs("pix_period=%f", pix_period));
    void'($value$plusargs("apb_period=%f", apb_period));
    void'($value$plusargs("pix_reset=%f", pix_reset));
    void'($value$plusargs("apb_reset=%f", apb_reset));
    fork
      forever #(pix_period / 2.0) pix_clk = ~pix_clk;
      forever #(apb_period / 2.0) apb_pclk = ~apb_pclk;
    join
  end

  // CONTROL OUTPUTS
  localparam int CONTROLS = 7;
  string names [CONTROLS] = '{"pix_out_valid", "pix_out_sof", "pix_out_eol", "pix_out_eof",
                              "apb_pready", "apb_pslverr", "apb_prdata"};
  int    unknown [CONTROLS];
  real   first_unknown [CONTROLS];
  logic  checking = 1'b0;
  int    pix_samples = 0;
  int    apb_samples = 0;

  task automatic check_controls();
    logic [CONTROLS-1:0] bad;
    bad = {$isunknown(apb_prdata), $isunknown(apb_pslverr), $isunknown(apb_pready),
           $isunknown(pix_out_eof), $isunknown(pix_out_eol), $isunknown(pix_out_sof),
           $isunknown(pix_out_valid)};
    for (int index = 0; index < CONTROLS; index++) begin
      if (bad[index]) begin
        if (unknown[index] == 0) first_unknown[index] = $realtime;
        unknown[index]++;
      end
    end
  endtask

  // Every change is checked, so an x between clock edges is caught too.
  always @(pix_out_valid, pix_out_sof, pix_out_eol, pix_out_eof, apb_pready, apb_pslverr,
           apb_prdata, checking)
    if (checking) check_controls();

  always @(negedge pix_clk)
    if (checking) begin
      pix_samples++;
      check_controls();
    end

  always @(negedge apb_pclk)
    if (checking) begin
      apb_samples++;
      check_controls();
    end

  // APB READ
  task automatic apb_read(input logic [11:0] address);
    int wait_cycles = 0;
    @(posedge apb_pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(posedge apb_pclk);
    #1;
    apb_penable = 1'b1;
    do begin
      @(posedge apb_pclk);
      wait_cycles++;
    end while (apb_pready !== 1'b1 && wait_cycles < 8);
    $display("read %h pready %b slverr %b data %h cycles %0d", address, apb_pready, apb_pslverr,
             apb_prdata, wait_cycles);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // SEQUENCE
  // The block starts with every flop unknown and both clocks running, and
  // each reset is held low for exactly its minimum length.
  initial begin
    #(assert_time);
    pix_rst_n = 1'b0;
    apb_presetn = 1'b0;
    #1 checking = 1'b1;
    fork
      #(pix_reset - 1) pix_rst_n = 1'b1;
      #(apb_reset - 1) apb_presetn = 1'b1;
    join
    repeat (8) @(posedge apb_pclk);
    apb_read(12'h004);
    apb_read(12'h008);
    apb_read(12'h00c);
    repeat (32) @(posedge apb_pclk);
    for (int index = 0; index < CONTROLS; index++)
      $display("control %s unknown %0d first %0.3f", names[index], unknown[index],
               unknown[index] ? first_unknown[index] : -1.0);
    $display("samples pix %0d apb %0d", pix_samples, apb_samples);
    $display("reset fourstate done");
    $finish;
  end

endmodule
