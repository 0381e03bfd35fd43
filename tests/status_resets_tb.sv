`timescale 1ns/1ps
module status_resets_tb;

  // SETTINGS
  real         pix_period = 7.518;
  real         apb_period = 20.0;
  real         pix_reset = 15.1;
  real         pix_reset_max = 60.0;
  real         apb_reset = 40.0;
  real         apb_reset_max = 200.0;
  int          rounds = 2000;
  int unsigned seed = 1;

  // PORTS
  logic        pix_clk = 1'b0;
  logic        apb_pclk = 1'b0;
  logic        pix_rst_n = 1'b1;
  logic        apb_presetn = 1'b1;
  logic        pix_in_valid = 1'b0;
  logic [15:0] pix_in_data = 16'd0;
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
    .pix_in_valid  (pix_in_valid),
    .pix_in_data   (pix_in_data),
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

  // RANDOM NUMBERS
  logic [31:0] random_state = 32'h2545_f491;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic real random_between(input real low, input real high);
    return low + (high - low) * real'(random_word() % 32'd1000001) / 1000000.0;
  endfunction

  // CLOCK EDGES
  realtime pix_edge = 0;
  realtime apb_edge = 0;

  // Both edges are named because Verilator takes always @(pix_clk) for
  // combinational logic and does not rerun it when only the time changes.
  always @(posedge pix_clk or negedge pix_clk) pix_edge = $realtime;
  always @(posedge apb_pclk or negedge apb_pclk) apb_edge = $realtime;

  // A reset edge within 20 ps of a clock edge is moved 50 ps later, so that
  // no reset change shares a time step with either clock.
  function automatic bit near_edge();
    realtime now = $realtime;
    return (now - pix_edge < 0.02) || (pix_edge + pix_period / 2.0 - now < 0.02)
        || (now - apb_edge < 0.02) || (apb_edge + apb_period / 2.0 - now < 0.02);
  endfunction

  task automatic wait_off_edges(input real delay);
    #(delay);
    while (near_edge()) #0.05;
  endtask

  // PIXEL DOMAIN STATE
  // The last time at which the pixel domain held each STATUS value, taken on
  // both clock edges from the holding register's input.
  localparam int STATUS_BITS = 22;  // frame count, errors, CFG_LOST

  realtime held [logic [STATUS_BITS-1:0]];

  always @(posedge pix_clk or negedge pix_clk) held[dut.u_regs.status_next] = $realtime;

  // FAILURE
  task automatic fail(input string message);
    $display("status resets failure at %0.3f ns: %s", $realtime, message);
    $fatal(1, "STATUS RESETS FAIL %s", message);
  endtask

  // PIXEL ACTIVITY
  // Stray pixels with random flags set the SOF, EOL and GAP errors, and a
  // start of frame without its line leaves a frame open until pix_rst_n.
  task automatic drive_pixels(input int count);
    for (int index = 0; index < count; index++) begin
      @(negedge pix_clk);
      pix_in_valid = random_below(4) != 0;
      pix_in_data = {1'b0, random_below(8) == 0, random_below(4) == 0, random_below(3) == 0,
                     12'(random_word())};
    end
    @(negedge pix_clk);
    pix_in_valid = 1'b0;
    pix_in_data = 16'd0;
  endtask

  // One line of the reset width with sof, eol and eof ends a frame of fewer
  // than four lines, which sets ERR_FRAME and counts in FRAME_COUNT.
  localparam int RESET_WIDTH = 2448;

  int frames = 0;

  task automatic drive_frame();
    int cycles = 0;
    for (int column = 0; column < RESET_WIDTH; column++) begin
      @(negedge pix_clk);
      pix_in_valid = 1'b1;
      pix_in_data = {1'b0, column == RESET_WIDTH - 1, column == RESET_WIDTH - 1, column == 0,
                     12'(random_word())};
    end
    @(negedge pix_clk);
    pix_in_valid = 1'b0;
    pix_in_data = 16'd0;
    while (dut.frame_active && cycles < 4 * RESET_WIDTH) begin
      @(negedge pix_clk);
      cycles++;
    end
    if (dut.frame_active) fail("a frame of one line never ended");
    frames++;
  endtask

  // APB READ
  realtime apb_release = 0;
  int      reads = 0;
  int      reset_reads = 0;

  task automatic read_status();
    logic [31:0]            value;
    logic [STATUS_BITS-1:0] status;
    realtime                taken;
    realtime                oldest;

    @(posedge apb_pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'h004;
    @(posedge apb_pclk);
    taken = $realtime;
    #1;
    apb_penable = 1'b1;
    if (apb_pready !== 1'b1) fail("no pready in the access phase of a STATUS read");
    if (apb_pslverr !== 1'b0) fail("pslverr on a STATUS read");
    value = apb_prdata;
    @(posedge apb_pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    reads++;

    // STATUS may be 20 apb_clk and 16 pix_clk cycles old, and held is sampled
    // on pix_clk edges, so one more pix_clk cycle is allowed.
    status = {value[31:16], value[6:1]};
    oldest = taken - 20.0 * apb_period - 16.0 * pix_period - pix_period;
    if (value[15:7] != 9'd0 || value[0]) fail($sformatf("STATUS %h shows PENDING, STAGED or reserved bits", value));
    if (status == '0 && apb_release >= oldest) begin
      reset_reads++;
    end else if (!held.exists(status)) begin
      fail($sformatf("STATUS %h is a state the pixel domain never held", value));
    end else if (held[status] < oldest) begin
      fail($sformatf("STATUS %h is a pixel state last held at %0.3f ns, read at %0.3f ns",
                     value, held[status], taken));
    end
  endtask

  // RESET ROUNDS
  // Most rounds reset the pixel domain alone; one in eight resets the APB
  // domain alone and one in eight both, from the same instant.
  task automatic reset_round(input int round);
    int  kind = random_below(8);
    bit  pixel = kind != 6;
    bit  apb = kind >= 6;
    real pix_length = random_between(pix_reset, pix_reset_max);
    real apb_length = random_between(apb_reset, apb_reset_max);

    if (random_below(64) == 0 && !dut.frame_active) drive_frame();
    drive_pixels(1 + random_below(12));
    wait_off_edges(random_between(0.0, 300.0));

    if (pixel && apb)
      $display("round %0d both resets at %0.3f ns, pix_rst_n for %0.3f ns, apb_presetn for %0.3f ns",
               round, $realtime, pix_length, apb_length);
    else if (pixel)
      $display("round %0d pix_rst_n at %0.3f ns for %0.3f ns", round, $realtime, pix_length);
    else
      $display("round %0d apb_presetn at %0.3f ns for %0.3f ns", round, $realtime, apb_length);
    fork
      if (pixel) begin
        pix_rst_n = 1'b0;
        wait_off_edges(pix_length);
        pix_rst_n = 1'b1;
        repeat (4) @(posedge pix_clk);
      end
      if (apb) begin
        apb_presetn = 1'b0;
        wait_off_edges(apb_length);
        apb_presetn = 1'b1;
        apb_release = $realtime;
        @(posedge apb_pclk);
      end
    join

    // A read may begin its access phase at the third apb_pclk edge after
    // apb_presetn rises, the first with pready, and may then see STATUS at 0.
    repeat (random_below(8)) @(posedge apb_pclk);
    if (random_below(apb ? 2 : 4) == 0) read_status();
  endtask

  // SEQUENCE
  initial begin
    real apb_phase;

    void'($value$plusargs("pix_period=%f", pix_period));
    void'($value$plusargs("apb_period=%f", apb_period));
    void'($value$plusargs("pix_reset=%f", pix_reset));
    void'($value$plusargs("apb_reset=%f", apb_reset));
    void'($value$plusargs("rounds=%d", rounds));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
    if (random_state == 0) random_state = 1;
    apb_phase = random_between(0.0, apb_period);
    $display("seed %0d rounds %0d apb_pclk phase %0.3f ns", seed, rounds, apb_phase);

    // The block starts random, and a reset that starts low has no falling
    // edge to clear the flops behind a reset synchronizer. Both resets are
    // therefore high until the synchronizers have taken them, with the
    // assertions off, and then fall.
    $assertoff;
    fork
      forever #(pix_period / 2.0) pix_clk = ~pix_clk;
      begin
        #(apb_phase);
        forever #(apb_period / 2.0) apb_pclk = ~apb_pclk;
      end
    join_none
    repeat (3) @(posedge apb_pclk);
    wait_off_edges(apb_period / 4.0);
    pix_rst_n = 1'b0;
    apb_presetn = 1'b0;
    #1;
    $asserton;

    wait_off_edges(apb_reset_max);
    pix_rst_n = 1'b1;
    apb_presetn = 1'b1;
    apb_release = $realtime;
    repeat (8) @(posedge apb_pclk);
    read_status();

    for (int round = 1; round <= rounds; round++) reset_round(round);

    repeat (40) @(posedge apb_pclk);
    read_status();
    $display("reads %0d, %0d at the APB reset state, %0d pixel states, %0d frames",
             reads, reset_reads, held.num(), frames);
    $display("STATUS RESETS PASS %0d rounds", rounds);
    $finish;
  end

endmodule
