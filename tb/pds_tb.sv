`timescale 1ns/1ps

module pds_tb;

  // SIZES AND REGISTER MAP
  localparam int HIDDEN = 1;
  localparam int WEIGHT_WORDS = 3 * HIDDEN;
  localparam int STAGING_COUNT = 5 + 4 * WEIGHT_WORDS + 4 * HIDDEN;
  localparam int STIMULUS_DEPTH = 1 << 16;
  localparam int RESULT_DEPTH = 1 << 15;
  localparam int SETTING_DEPTH = 256;
  localparam int STATUS_SETTLE = 32;                // apb cycles, above 20 apb + 16 pix
  localparam int EARLY_UPDATE = 12;                 // pix cycles of lead that must catch a frame

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] PARAMS = 12'h008;
  localparam logic [11:0] WIDTH = 12'h010;
  localparam logic [11:0] ENABLE = 12'h014;
  localparam logic [11:0] NOISE_A = 12'h018;

  localparam int PENDING = 0;
  localparam int CFG_LOST = 1;
  localparam int ERR_GAP = 5;
  localparam int ERR_FRAME = 6;
  localparam int STAGED = 7;

  localparam logic [7:0] RESET_FLAGS = 8'h02;

  // PORTS
  logic        pix_clk = 0;
  logic        pix_rst_n = 1;
  logic        pix_in_valid = 0;
  logic [15:0] pix_in_data = 0;
  logic        pix_out_valid;
  logic [63:0] pix_out_data;
  logic        pix_out_sof;
  logic        pix_out_eol;
  logic        pix_out_eof;
  logic        apb_pclk = 0;
  logic        apb_presetn = 1;
  logic        apb_psel = 0;
  logic        apb_penable = 0;
  logic        apb_pwrite = 0;
  logic [11:0] apb_paddr = 0;
  logic [31:0] apb_pwdata = 0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en = 0;
  logic        scan_mode = 0;
  logic [7:0]  scan_in = 0;
  logic [7:0]  scan_out;

  pds_top dut (
    .pix_clk, .pix_rst_n, .pix_in_valid, .pix_in_data,
    .pix_out_valid, .pix_out_data, .pix_out_sof, .pix_out_eol, .pix_out_eof,
    .apb_pclk, .apb_presetn, .apb_psel, .apb_penable, .apb_pwrite, .apb_paddr, .apb_pwdata,
    .apb_prdata, .apb_pready, .apb_pslverr,
    .scan_en, .scan_mode, .scan_in, .scan_out
  );

  // RUN STATE
  string test = "workload";
  real pix_period = 7.518;
  real apb_offset = 3.1;
  real watchdog_ns = 1000000.0;
  int unsigned seed = 1;
  logic [31:0] random_state = 32'h2545_f491;

  int error_count = 0;
  int check_count = 0;

  int cycle = 0;                                    // pix_clk rising edges so far
  realtime edge_time = 0;
  int apb_edges_since_reset = 0;

  function automatic void report_error(input string note);
    error_count++;
    if (error_count <= 12)
      $display("BENCH ERROR %0d at cycle %0d (%0.3f ns): %s", error_count, cycle, $realtime, note);
  endfunction

  function automatic void expect_equal(input logic [31:0] seen, input logic [31:0] wanted, input string note);
    check_count++;
    if (seen !== wanted)
      report_error($sformatf("%s: expected %h, seen %h", note, wanted, seen));
  endfunction

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  // CLOCK EDGES
  always @(posedge pix_clk) begin
    cycle <= cycle + 1;
    edge_time <= $realtime;
  end

  always @(posedge apb_pclk or negedge apb_presetn)
    if (!apb_presetn) apb_edges_since_reset <= 0;
    else if (apb_edges_since_reset < 8) apb_edges_since_reset <= apb_edges_since_reset + 1;

  function automatic realtime cycle_start(input int target);
    return edge_time + (target - cycle) * pix_period;
  endfunction

  task automatic wait_cycle(input int target);
    while (cycle < target) begin
      @(posedge pix_clk);
      #1;
    end
  endtask

  task automatic pix_wait(input int count);
    wait_cycle(cycle + count);
  endtask

  task automatic apb_wait(input int count);
    if (count > 0) begin
      repeat (count) @(posedge apb_pclk);
      #1;
    end
  endtask

  // CASE DATA
  logic [19:0]  stimulus [STIMULUS_DEPTH];
  logic [103:0] expected [RESULT_DEPTH];
  logic [103:0] alternative [RESULT_DEPTH];
  logic [43:0]  setting [SETTING_DEPTH];
  logic [43:0]  setting_a [SETTING_DEPTH];
  logic [43:0]  setting_b [SETTING_DEPTH];
  logic [31:0]  status_word [1];
  int           valid_line [STIMULUS_DEPTH];

  int stimulus_length = 0;
  int expected_count = 0;
  int alternative_count = 0;
  int setting_count = 0;
  int setting_a_count = 0;
  int setting_b_count = 0;
  int first_valid_line = 0;
  int eof_line = 0;
  logic [31:0] case_status = 0;

  function automatic string case_path(input string name, input string kind);
    return {"tests/cases/", name, ".", kind, ".hex"};
  endfunction

  function automatic bit file_exists(input string path);
    int handle = $fopen(path, "r");
    if (handle == 0) begin
      report_error({"cannot open ", path});
      return 0;
    end
    $fclose(handle);
    return 1;
  endfunction

  task automatic load_settings(input string name, input int slot, output int count);
    string path = case_path(name, "cfg");
    count = 0;
    if (!file_exists(path)) return;
    case (slot)
      0: begin
        for (int i = 0; i < SETTING_DEPTH; i++) setting[i] = '1;
        $readmemh(path, setting);
        while (count < SETTING_DEPTH && setting[count][43:32] != 12'hfff) count++;
      end
      1: begin
        for (int i = 0; i < SETTING_DEPTH; i++) setting_a[i] = '1;
        $readmemh(path, setting_a);
        while (count < SETTING_DEPTH && setting_a[count][43:32] != 12'hfff) count++;
      end
      default: begin
        for (int i = 0; i < SETTING_DEPTH; i++) setting_b[i] = '1;
        $readmemh(path, setting_b);
        while (count < SETTING_DEPTH && setting_b[count][43:32] != 12'hfff) count++;
      end
    endcase
    if (count == 0 || count == SETTING_DEPTH) report_error({"bad setting file ", path});
  endtask

  task automatic load_results(input string name, input bit second);
    string path = case_path(name, "out");
    int count = 0;
    if (!file_exists(path)) return;
    if (!second) begin
      for (int i = 0; i < RESULT_DEPTH; i++) expected[i] = '1;
      $readmemh(path, expected);
      while (count < RESULT_DEPTH && !expected[count][71]) count++;
      expected_count = count;
    end else begin
      for (int i = 0; i < RESULT_DEPTH; i++) alternative[i] = '1;
      $readmemh(path, alternative);
      while (count < RESULT_DEPTH && !alternative[count][71]) count++;
      alternative_count = count;
    end
    if (count == 0 || count == RESULT_DEPTH) report_error({"bad result file ", path});
  endtask

  task automatic load_stimulus(input string name);
    string path = case_path(name, "in");
    int valid_count = 0;
    stimulus_length = 0;
    if (!file_exists(path)) return;
    for (int i = 0; i < STIMULUS_DEPTH; i++) stimulus[i] = '1;
    $readmemh(path, stimulus);
    while (stimulus_length < STIMULUS_DEPTH && stimulus[stimulus_length][19:17] == 3'b000) begin
      if (stimulus[stimulus_length][16]) begin
        valid_line[valid_count] = stimulus_length;
        valid_count++;
        if (stimulus[stimulus_length][14]) eof_line = stimulus_length;
      end
      stimulus_length++;
    end
    if (stimulus_length == 0 || stimulus_length == STIMULUS_DEPTH) report_error({"bad stimulus file ", path});
    first_valid_line = valid_count > 0 ? valid_line[0] : 0;
  endtask

  task automatic load_case(input string name);
    string path = case_path(name, "stat");
    load_stimulus(name);
    load_results(name, 0);
    load_settings(name, 0, setting_count);
    if (file_exists(path)) begin
      status_word[0] = '1;
      $readmemh(path, status_word);
      case_status = status_word[0];
    end
  endtask

  // APB SHADOW OF THE STAGING REGISTERS
  logic [31:0] staged_value [STAGING_COUNT];
  bit          staged_known [STAGING_COUNT];

  function automatic logic [11:0] staging_address(input int index);
    if (index < 5) return 12'h010 + 12'(4 * index);
    if (index < 5 + 4 * WEIGHT_WORDS)
      return 12'h100 + 12'(64 * ((index - 5) / WEIGHT_WORDS)) + 12'(4 * ((index - 5) % WEIGHT_WORDS));
    return 12'h200 + 12'(16 * ((index - 5 - 4 * WEIGHT_WORDS) / HIDDEN))
                   + 12'(4 * ((index - 5 - 4 * WEIGHT_WORDS) % HIDDEN));
  endfunction

  function automatic logic [31:0] staging_mask(input int index);
    case (index)
      0: return 32'h0000_0fff;
      1: return 32'h0000_0003;
      2: return 32'h0000_0fff;
      3: return 32'h0000_ffff;
      4: return 32'h0000_00ff;
      default: return index < 5 + 4 * WEIGHT_WORDS ? 32'h00ff_ffff : 32'h0000_0fff;
    endcase
  endfunction

  function automatic int staging_index(input logic [11:0] address);
    logic [11:0] word = {address[11:2], 2'b00};
    for (int i = 0; i < STAGING_COUNT; i++)
      if (staging_address(i) == word) return i;
    return -1;
  endfunction

  function automatic void forget_staging();
    for (int i = 0; i < STAGING_COUNT; i++) staged_known[i] = 0;
  endfunction

  // APB MASTER
  realtime apb_free_at = -1;
  realtime apb_sample_time = 0;
  realtime apb_done_time = 0;
  int apb_waits = 0;                                // wait cycles of the last transfer

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit refused);
    int waits = 0;
    if ($realtime != apb_free_at) begin
      @(posedge apb_pclk);
      #1;
    end
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : random_word();
    @(posedge apb_pclk);
    #1;
    apb_penable = 1;
    forever begin
      @(negedge apb_pclk);
      if (apb_pready === 1'b1) break;
      waits++;
      if (waits > 64) begin
        report_error($sformatf("apb transfer at %h never completed", address));
        break;
      end
    end
    apb_waits = waits;
    apb_sample_time = $realtime - 10.0;
    read_data = apb_prdata;
    refused = apb_pslverr;
    @(posedge apb_pclk);
    apb_done_time = $realtime;
    #1;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;
    apb_pwdata = 0;
    apb_free_at = $realtime;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_refused = 0);
    logic [31:0] unused;
    bit refused;
    int index = staging_index(address);
    apb_access(1, address, data, unused, refused);
    check_count++;
    if (refused !== expect_refused)
      report_error($sformatf("write %h to %h: pslverr expected %0d, seen %0d", data, address, expect_refused, refused));
    if (!refused && index >= 0) begin
      staged_value[index] = data & staging_mask(index);
      staged_known[index] = 1;
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit expect_refused = 0);
    bit refused;
    apb_access(0, address, 0, data, refused);
    check_count++;
    if (refused !== expect_refused)
      report_error($sformatf("read of %h: pslverr expected %0d, seen %0d", address, expect_refused, refused));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] value, input string note = "");
    logic [31:0] data;
    apb_read(address, data);
    expect_equal(data, value, $sformatf("read of %h %s", address, note));
  endtask

  task automatic expect_staging(input string note);
    for (int i = 0; i < STAGING_COUNT; i++)
      apb_expect(staging_address(i), staged_known[i] ? staged_value[i] : 0, note);
  endtask

  task automatic write_all_staging(input logic [31:0] value, input int skip = -1);
    for (int i = 0; i < STAGING_COUNT; i++)
      if (i != skip) apb_write(staging_address(i), i == 0 ? 32'd64 : value);
  endtask

  task automatic write_settings(input int slot);
    int count = slot == 0 ? setting_count : slot == 1 ? setting_a_count : setting_b_count;
    for (int i = 0; i < count; i++)
      case (slot)
        0: apb_write(setting[i][43:32], setting[i][31:0]);
        1: apb_write(setting_a[i][43:32], setting_a[i][31:0]);
        default: apb_write(setting_b[i][43:32], setting_b[i][31:0]);
      endcase
  endtask

  task automatic wait_not_pending(output logic [31:0] word);
    int polls = 0;
    do begin
      apb_read(STATUS, word);
      polls++;
    end while (word[PENDING] && polls < 2000);
    if (word[PENDING]) report_error("STATUS.PENDING never fell");
  endtask

  task automatic read_status_settled(output logic [31:0] word);
    apb_wait(STATUS_SETTLE);
    apb_read(STATUS, word);
  endtask

  task automatic request_update(output logic [31:0] word);
    apb_write(CTRL, 1);
    wait_not_pending(word);
  endtask

  task automatic check_status(input logic [7:0] flags, input logic [15:0] count, input string note);
    logic [31:0] word;
    read_status_settled(word);
    expect_equal(word, {count, 8'h00, flags}, {"STATUS after ", note});
  endtask

  // RESETS
  // Called one ns after an APB edge. The next transfer sets up in the release cycle.
  task automatic apb_reset_now();
    apb_presetn = 0;
    forget_staging();
    @(posedge apb_pclk);
    @(posedge apb_pclk);
    #1;
    apb_presetn = 1;
    apb_free_at = $realtime;
  endtask

  task automatic apb_reset_pulse();
    @(posedge apb_pclk);
    #1;
    apb_reset_now();
  endtask

  // Both asserted together at a pixel edge. The APB release is moved 1 ns when it would
  // land within 0.5 ns of an APB edge, where a zero-delay simulation races.
  task automatic both_reset_pulse();
    real phase;
    real apb_length = 40.0;
    @(posedge pix_clk);
    #1;
    phase = $realtime + apb_length - apb_offset;
    phase = phase - 20.0 * $floor(phase / 20.0);
    if (phase < 0.5 || phase > 19.5) begin
      #1;
    end
    pix_rst_n = 0;
    apb_presetn = 0;
    forget_staging();
    fork
      begin
        #(2.0 * pix_period);
        pix_rst_n = 1;
      end
      begin
        #(apb_length);
        apb_presetn = 1;
      end
    join
  endtask

  // PIXEL OUTPUT MONITOR
  typedef enum int {OUTPUT_FREE, OUTPUT_QUIET, OUTPUT_EXPECT} output_mode_t;
  output_mode_t output_mode = OUTPUT_FREE;
  bit pixel_monitor = 0;
  bit have_result = 0;
  logic [63:0] last_result = 0;

  int expect_base = 0;
  int expect_index = 0;
  bit expect_either = 0;
  int primary_mismatches = 0;
  int alternative_mismatches = 0;
  string primary_note = "";
  string alternative_note = "";

  bit measure = 0;
  int latency_max = 0;
  int frame_first = 0;
  int frame_results = 0;
  real throughput_min = 1.0e9;
  int last_seen_cycle = 0;

  function automatic void check_result(input int offset);
    logic [71:0] seen = {1'b0, pix_out_sof, pix_out_eol, pix_out_eof, 4'b0, pix_out_data};
    logic [71:0] want = expected[expect_index][71:0];
    check_count++;
    if (!pix_out_valid) begin
      report_error($sformatf("result %0d missing in stream cycle %0d, expected %h", expect_index, offset, want));
      primary_mismatches++;
      alternative_mismatches++;
      return;
    end
    if (!expect_either) begin
      if (seen !== want)
        report_error($sformatf("result %0d in stream cycle %0d: expected %h, seen %h", expect_index, offset, want, seen));
    end else begin
      if (seen[71:64] !== want[71:64])
        report_error($sformatf("result %0d flags in stream cycle %0d: expected %h, seen %h",
                               expect_index, offset, want[71:64], seen[71:64]));
      if (seen !== want) begin
        if (primary_mismatches == 0)
          primary_note = $sformatf("result %0d cycle %0d expected %h seen %h", expect_index, offset, want, seen);
        primary_mismatches++;
      end
      if (seen !== alternative[expect_index][71:0]) begin
        if (alternative_mismatches == 0)
          alternative_note = $sformatf("result %0d cycle %0d expected %h seen %h", expect_index, offset,
                                       alternative[expect_index][71:0], seen);
        alternative_mismatches++;
      end
    end
    if (measure) begin
      if (offset - valid_line[expect_index] > latency_max) latency_max = offset - valid_line[expect_index];
      if (pix_out_sof) begin
        frame_first = offset;
        frame_results = 0;
      end
      frame_results++;
      if (pix_out_eof && real'(frame_results) / real'(offset - frame_first + 1) < throughput_min)
        throughput_min = real'(frame_results) / real'(offset - frame_first + 1);
      last_seen_cycle = offset;
    end
  endfunction

  always @(negedge pix_clk) begin
    if (!pix_rst_n) have_result = 0;
    if (pixel_monitor) begin
      if (!pix_rst_n && pix_out_valid !== 1'b0) report_error("pix_out_valid high in pixel reset");
      if (pix_out_valid !== 1'b1) begin
        if ({pix_out_sof, pix_out_eol, pix_out_eof} !== 3'b000)
          report_error($sformatf("framing outputs %b without pix_out_valid", {pix_out_sof, pix_out_eol, pix_out_eof}));
        if (have_result && pix_out_data !== last_result)
          report_error($sformatf("pix_out_data moved without pix_out_valid: held %h, seen %h", last_result, pix_out_data));
      end
      case (output_mode)
        OUTPUT_QUIET:
          if (pix_out_valid !== 1'b0) report_error($sformatf("unexpected result %h", pix_out_data));
        OUTPUT_EXPECT:
          if (expect_index < expected_count && int'(expected[expect_index][103:72]) == cycle - expect_base) begin
            check_result(cycle - expect_base);
            expect_index++;
          end else if (pix_out_valid !== 1'b0) begin
            report_error($sformatf("unexpected result %h in stream cycle %0d", pix_out_data, cycle - expect_base));
          end
        default: ;
      endcase
    end
    if (pix_out_valid === 1'b1) begin
      have_result = 1;
      last_result = pix_out_data;
    end
  end

  // APB OUTPUT MONITOR
  bit apb_monitor = 0;
  bit setup_clean = 0;

  // The slave leaves reset at the third apb_pclk edge after the release, or at the
  // first with the scan_mode bypass, so a setup phase one cycle earlier gets no wait.
  always @(negedge apb_pclk) if (apb_monitor) begin
    int release_edges;
    bit in_reset;
    release_edges = scan_mode ? 1 : 3;
    in_reset = !apb_presetn || apb_edges_since_reset < release_edges;
    if (!apb_presetn || apb_edges_since_reset < release_edges - 1) setup_clean = 0;
    else if (apb_psel && !apb_penable) setup_clean = 1;
    if (!(apb_psel && apb_penable) || in_reset) begin
      if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== 32'h0)
        report_error($sformatf("apb outputs outside an access phase: pready %b pslverr %b prdata %h",
                               apb_pready, apb_pslverr, apb_prdata));
    end else begin
      if (apb_pwrite && apb_prdata !== 32'h0) report_error($sformatf("prdata %h in a write access", apb_prdata));
      if (!apb_pready && apb_pslverr) report_error("pslverr without pready");
      if (setup_clean && apb_pready !== 1'b1) report_error($sformatf("wait state at %h", apb_paddr));
    end
  end

  // STREAMS
  bit stream_abort = 0;

  task automatic play_stream(input int base, input int first_line = 0);
    for (int k = first_line; k < stimulus_length && !stream_abort; k++) begin
      if (cycle > base + k) report_error($sformatf("stimulus line %0d late", k));
      wait_cycle(base + k);
      if (stream_abort) break;
      pix_in_valid = stimulus[k][16];
      pix_in_data = stimulus[k][15:0];
    end
    if (!stream_abort) wait_cycle(base + stimulus_length);
    pix_in_valid = 0;
    pix_in_data = 0;
  endtask

  task automatic begin_expect(input int base, input bit either);
    expect_base = base;
    expect_index = 0;
    expect_either = either;
    primary_mismatches = 0;
    alternative_mismatches = 0;
    primary_note = "";
    alternative_note = "";
    output_mode = OUTPUT_EXPECT;
  endtask

  // Returns 1 for the primary results, 2 for the alternative, 0 for neither.
  task automatic end_expect(output int matched);
    int last = expected_count > 0 ? int'(expected[expected_count - 1][103:72]) : 0;
    wait_cycle(expect_base + (last > stimulus_length ? last : stimulus_length) + 16);
    if (expect_index < expected_count)
      report_error($sformatf("%0d of %0d results never arrived", expected_count - expect_index, expected_count));
    output_mode = OUTPUT_QUIET;
    matched = 0;
    if (!expect_either) begin
      matched = 1;
    end else begin
      if (primary_mismatches == 0) matched = 1;
      else if (alternative_mismatches == 0) matched = 2;
      else report_error({"frame matches neither configuration: ", primary_note, "; ", alternative_note});
    end
  endtask

  task automatic run_stream(input bit either, output int matched);
    int base = cycle + 2;
    begin_expect(base, either);
    play_stream(base);
    end_expect(matched);
  endtask

  task automatic run_stream_exact();
    int matched;
    run_stream(0, matched);
  endtask

  // Configures the loaded case, runs its stream and checks the final STATUS.
  task automatic run_case(input string name, input bit configure = 1);
    logic [31:0] word;
    load_case(name);
    if (configure) begin
      write_settings(0);
      request_update(word);
    end else begin
      read_status_settled(word);
    end
    run_stream_exact();
    check_status(case_status[7:0] | (configure ? 8'h00 : word[7:0] & 8'h7c), word[31:16] + case_status[31:16], name);
  endtask

  task automatic start_up();
    #1;
    pix_rst_n = 0;
    apb_presetn = 0;
    forget_staging();
    repeat (4) @(posedge pix_clk);
    #1;
    pix_rst_n = 1;
    pixel_monitor = 1;
    output_mode = OUTPUT_QUIET;
    repeat (3) @(posedge apb_pclk);
    #1;
    apb_presetn = 1;
    apb_free_at = $realtime;
    apb_monitor = 1;
  endtask

  // RUNS
  task automatic run_workload();
    measure = 1;
    run_case("workload");
    measure = 0;
    $display("FIGURE pixels_per_cycle %0.6f", throughput_min);
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE cycles %0d", last_seen_cycle + 1 > stimulus_length ? last_seen_cycle + 1 : stimulus_length);
  endtask

  // Output cycle of result (r, c) for a frame of the given height whose line r starts
  // at line_start[r]. The last two result rows follow the made rows H and H+1.
  function automatic int result_cycle(input int line_start [8], input int height, input int r, input int c);
    int period = line_start[height - 1] - line_start[height - 2];
    if (r < height - 2) return line_start[r + 2] + c + 28;
    return line_start[height - 1] + (r - height + 3) * period + c + 28;
  endfunction

  // First border frame again with a line period above 2^15 cycles. Pixels and results
  // come from the case files, the output cycles from the latency rule.
  localparam int LONG_PERIOD = 33001;

  task automatic run_long_line();
    logic [31:0] word;
    int case_start [8];
    int long_start [8];
    int height = 0;
    int width = 16;
    int base;
    int matched;
    logic [15:0] pixels [64];

    load_case("border");
    write_settings(0);
    request_update(word);
    for (int k = 0; k < stimulus_length && height < 4; k++)
      if (stimulus[k][16] && (k == 0 || !stimulus[k - 1][16])) begin
        case_start[height] = k;
        height++;
      end
    for (int r = 0; r < 4; r++) begin
      long_start[r] = 8 + r * LONG_PERIOD;
      for (int c = 0; c < width; c++) pixels[r * width + c] = stimulus[case_start[r] + c][15:0];
    end
    expect_equal(32'(pixels[63][14]), 1, "eof on the last pixel of the first border frame");

    // rule checked against the case file first
    for (int i = 0; i < 4 * width; i++) begin
      expect_equal(expected[i][103:72], result_cycle(case_start, 4, i / width, i % width),
                   $sformatf("border result %0d cycle by the latency rule", i));
      expected[i][103:72] = result_cycle(long_start, 4, i / width, i % width);
    end
    expected_count = 4 * width;
    stimulus_length = long_start[3] + width;

    base = cycle + 2;
    begin_expect(base, 0);
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < width; c++) begin
        wait_cycle(base + long_start[r] + c);
        pix_in_valid = 1;
        pix_in_data = pixels[r * width + c];
      end
      wait_cycle(base + long_start[r] + width);
      pix_in_valid = 0;
      pix_in_data = 0;
    end
    end_expect(matched);
    check_status(8'h80, word[31:16] + 1, "a frame with long lines");
  endtask

  task automatic run_border();
    run_case("border");
    run_long_line();
  endtask

  task automatic run_clamps();
    run_case("clamps");
    run_case("clamps_norecon");
  endtask

  // Frame of W = 16 with random pixels, built in place of a case stimulus.
  task automatic compose_frame(input int height, input int gap_line);
    int line = 0;
    stimulus_length = 0;
    for (int r = 0; r < height; r++) begin
      for (int c = 0; c < 16; c++) begin
        stimulus[line] = {4'b0001, 1'b0, r == height - 1 && c == 15, c == 15, r == 0 && c == 0, 12'(random_word())};
        line++;
        if (r == gap_line && c == 6)
          repeat (5) begin
            stimulus[line] = {4'b0000, 4'b0, 12'(random_word())};
            line++;
          end
      end
      repeat (3) begin
        stimulus[line] = 0;
        line++;
      end
    end
    repeat (120) begin
      stimulus[line] = 0;
      line++;
    end
    stimulus_length = line;
  endtask

  task automatic run_undefined_frame(input int height, input int gap_line, input int error_bit, input string note);
    logic [31:0] word;
    compose_frame(height, gap_line);
    output_mode = OUTPUT_FREE;
    play_stream(cycle + 2);
    output_mode = OUTPUT_QUIET;
    read_status_settled(word);
    expect_equal(32'(word[6:2]), 32'(1 << (error_bit - 2)), {"error bits after ", note});
    run_case("border", 0);
  endtask

  // Border frames with one pixel, or a whole frame, at the port in the cycle in which the
  // last result is on the output ports. The frame is still active in that cycle, so the
  // pixel is dropped with ERR_OVERRUN, and after a dropped start of frame the other pixels
  // count under ERR_SOF and give no result.
  task automatic run_drain_end(input bit start_of_frame);
    logic [31:0] word;
    int last;
    load_case("border");
    write_settings(0);
    request_update(word);
    last = int'(expected[expected_count - 1][103:72]);
    for (int k = stimulus_length; k < last + 160; k++) stimulus[k] = 0;
    if (stimulus_length < last + 160) stimulus_length = last + 160;
    if (start_of_frame) begin
      for (int k = 0; k < 64; k++)
        stimulus[last + k] = {4'b0001, 1'b0, k == 63, k % 16 == 15, k == 0, 12'(random_word())};
    end else begin
      stimulus[last] = {4'b0001, 4'b0000, 12'(random_word())};
    end
    run_stream_exact();
    check_status(case_status[7:0] | (start_of_frame ? 8'h18 : 8'h10), word[31:16] + case_status[31:16],
                 start_of_frame ? "a start of frame in the last result's cycle" : "a pixel in the last result's cycle");
  endtask

  task automatic run_framing();
    logic [31:0] word;
    run_case("framing");
    load_case("border");
    write_settings(0);
    request_update(word);
    run_undefined_frame(4, 1, ERR_GAP, "a gap inside a line");
    write_settings(0);
    request_update(word);
    run_undefined_frame(3, -1, ERR_FRAME, "a frame of 3 lines");
    run_drain_end(0);
    run_drain_end(1);
  endtask

  // Loads update_a as primary results and update_b as the alternative, on the same stimulus.
  task automatic load_update_pair();
    load_case("update_a");
    load_results("update_b", 1);
    load_settings("update_a", 1, setting_a_count);
    load_settings("update_b", 2, setting_b_count);
    if (alternative_count != expected_count) report_error("update_a and update_b differ in length");
  endtask

  task automatic expect_configuration(input int required, input string note, output int matched);
    run_stream(1, matched);
    check_count++;
    if (required != 0 && matched != required)
      report_error($sformatf("%s: frame used configuration %0d, expected %0d", note, matched, required));
  endtask

  task automatic run_update();
    logic [31:0] word;
    int matched;
    int active;
    realtime new_lead_min;
    realtime old_lead_max;
    load_update_pair();
    write_settings(1);
    request_update(word);
    expect_configuration(1, "first load", matched);

    // idle update
    write_settings(2);
    apb_wait(40);
    request_update(word);
    expect_configuration(2, "update while idle", matched);

    // update right after an eof
    write_settings(1);
    begin
      int base = cycle + 2;
      int last = int'(expected[expected_count - 1][103:72]);
      begin_expect(base, 1);
      fork
        play_stream(base);
        begin
          wait_cycle(base + eof_line + 1);
          apb_write(CTRL, 1);
          do begin
            apb_read(STATUS, word);
            if (!word[PENDING] && apb_sample_time < cycle_start(base + last))
              report_error($sformatf("PENDING fell at %0.3f ns, before the last result at %0.3f ns",
                                     apb_sample_time, cycle_start(base + last)));
          end while (word[PENDING]);
        end
      join
      end_expect(matched);
      check_count++;
      if (matched != 2) report_error($sformatf("update after an eof changed its frame (configuration %0d)", matched));
    end
    wait_not_pending(word);
    expect_configuration(1, "frame after an update at an eof", matched);

    // update swept across the start of frame
    active = 1;
    new_lead_min = 1.0e9;
    old_lead_max = -1.0e9;
    for (int offset = -20; offset <= 5; offset++) begin
      int base;
      realtime sof_edge;
      realtime lead;
      int required;
      write_settings(3 - active);
      base = cycle + 48;
      sof_edge = cycle_start(base + first_valid_line + 1);
      begin_expect(base, 1);
      fork
        play_stream(base);
        begin
          realtime start;
          start = sof_edge + offset * pix_period - 60.0;
          if (start > $realtime) #(start - $realtime);
          apb_write(CTRL, 1);
        end
      join
      lead = sof_edge - apb_done_time;
      required = lead >= EARLY_UPDATE * pix_period ? 3 - active : lead <= 0 ? active : 0;
      end_expect(matched);
      check_count++;
      if (required != 0 && matched != required)
        report_error($sformatf("update %0.3f ns ahead of the sof edge: frame used configuration %0d, expected %0d",
                               lead, matched, required));
      if (matched == active && lead > old_lead_max) old_lead_max = lead;
      if (matched == 3 - active && lead < new_lead_min) new_lead_min = lead;
      wait_not_pending(word);
      active = 3 - active;
    end
    $display("update sweep: old configuration up to %0.3f ns of lead, new from %0.3f ns", old_lead_max, new_lead_min);

    // update refused until every staging register is written
    apb_reset_pulse();
    wait_not_pending(word);
    for (int i = 0; i < setting_b_count; i++)
      if (staging_index(setting_b[i][43:32]) != 20) apb_write(setting_b[i][43:32], setting_b[i][31:0]);
    apb_write(CTRL, 1, 1);
    apb_read(STATUS, word);
    expect_equal(32'(word[STAGED]), 0, "STAGED with one register unwritten");
    for (int i = 0; i < setting_b_count; i++)
      if (staging_index(setting_b[i][43:32]) == 20) apb_write(setting_b[i][43:32], setting_b[i][31:0]);
    request_update(word);
    expect_configuration(2, "update after every register was written", matched);
  endtask

  task automatic run_apb();
    logic [31:0] word;
    logic [31:0] value;

    // reset values
    apb_read(STATUS, word);
    check_count++;
    if (word !== 32'h0 && word !== 32'h2) report_error($sformatf("first STATUS after reset %h", word));
    apb_wait(STATUS_SETTLE);
    apb_expect(STATUS, 32'h2, "after reset");
    apb_expect(CTRL, 0);
    apb_expect(PARAMS, HIDDEN);
    expect_staging("after reset");

    // every word offset
    for (int word_offset = 0; word_offset < 1024; word_offset++) begin
      logic [11:0] address;
      bit listed;
      address = 12'(4 * word_offset);
      listed = address == CTRL || address == STATUS || address == PARAMS || staging_index(address) >= 0;
      apb_read(address, value, !listed);
      if (!listed || address == CTRL || address == PARAMS || staging_index(address) >= 0)
        expect_equal(value, address == PARAMS ? HIDDEN : 0, $sformatf("read of %h", address));
      if (!listed || address == STATUS || address == PARAMS) apb_write(address, '1, 1);
    end
    apb_write(CTRL, 0);
    apb_write(CTRL, 1, 1);
    expect_staging("after refused writes");
    apb_read(STATUS, word);
    expect_equal(32'(word[STAGED]), 0, "STAGED after refused writes");

    // low address bits ignored
    apb_write(WIDTH | 12'h3, 20);
    apb_expect(WIDTH | 12'h2, 20);
    apb_expect(WIDTH, 20);

    // values and masks
    for (int i = 0; i < STAGING_COUNT; i++) begin
      apb_write(staging_address(i), i == 0 ? 32'd2448 : '1);
      apb_expect(staging_address(i), i == 0 ? 32'd2448 : staging_mask(i), "all ones");
      apb_write(staging_address(i), i == 0 ? 32'd16 : 0);
      apb_expect(staging_address(i), i == 0 ? 32'd16 : 0, "zero");
    end
    for (int i = 0; i < STAGING_COUNT; i++)
      apb_write(staging_address(i), i == 0 ? 32'd1000 : 32'h9e37_79b9 * (i + 1));
    expect_staging("unique values");
    apb_read(STATUS, word);
    expect_equal(32'(word[STAGED]), 1, "STAGED after every register was written");

    // width values
    begin
      logic [31:0] illegal [13] = '{0, 4, 12, 14, 17, 18, 19, 1001, 2446, 2449, 2452, 4092, 4095};
      logic [31:0] legal [4] = '{16, 20, 2444, 2448};
      foreach (illegal[i]) apb_write(WIDTH, illegal[i], 1);
      apb_expect(WIDTH, 1000, "after illegal widths");
      foreach (legal[i]) begin
        apb_write(WIDTH, legal[i]);
        apb_expect(WIDTH, legal[i]);
      end
    end

    // STAGED with each register left out
    for (int skip = 0; skip < STAGING_COUNT; skip++) begin
      apb_reset_pulse();
      write_all_staging(32'h0000_0005 + skip, skip);
      apb_read(STATUS, word);
      expect_equal(32'(word[STAGED]), 0, $sformatf("STAGED with register %h unwritten", staging_address(skip)));
      apb_write(CTRL, 1, 1);
      apb_expect(staging_address(skip), 0, "unwritten");
      apb_write(staging_address(skip), skip == 0 ? 32'd32 : 32'h3);
      apb_read(STATUS, word);
      expect_equal(32'(word[STAGED]), 1, $sformatf("STAGED once register %h was written", staging_address(skip)));
    end

    // refusals while PENDING, held by a pixel reset
    @(posedge pix_clk);
    #1;
    pix_rst_n = 0;
    apb_write(CTRL, 1);
    apb_read(STATUS, word);
    expect_equal(32'(word[PENDING]), 1, "PENDING after UPDATE");
    for (int i = 0; i < STAGING_COUNT; i++) apb_write(staging_address(i), i == 0 ? 32'd48 : 32'h11, 1);
    apb_write(CTRL, 1, 1);
    expect_staging("after writes while pending");
    apb_expect(PARAMS, HIDDEN, "while pending");
    apb_read(STATUS, word);
    expect_equal(32'(word[PENDING]), 1, "PENDING held by pixel reset");
    @(posedge pix_clk);
    #1;
    pix_rst_n = 1;
    wait_not_pending(word);

    // acknowledge while the bus is idle, then a write at once
    apb_write(CTRL, 1);
    apb_wait(40);
    apb_write(NOISE_A, 32'h123);
    apb_expect(NOISE_A, 32'h123);
    apb_write(CTRL, 1);
    wait_not_pending(word);
    apb_write(ENABLE, 32'h2);
    apb_expect(ENABLE, 32'h2);
    check_status(8'h80, 0, "updates without traffic");
  endtask

  // UPDATE of the staged configuration while pix_rst_n is low. Returns the cycle whose
  // edge the release follows by one ns.
  task automatic pixel_reset_over_update(output int release_cycle);
    logic [31:0] word;
    @(posedge pix_clk);
    #1;
    pix_rst_n = 0;
    apb_write(CTRL, 1);
    apb_wait(4);
    apb_read(STATUS, word);
    expect_equal(32'(word[PENDING]), 1, "PENDING held by a pixel reset");
    @(posedge pix_clk);
    #1;
    pix_rst_n = 1;
    release_cycle = cycle;
  endtask

  task automatic run_pixreset();
    logic [31:0] word;
    int base;
    int release_cycle;
    int matched;
    run_case("border");

    // pixel reset during a frame
    base = cycle + 2;
    begin_expect(base, 0);
    stream_abort = 0;
    fork
      play_stream(base);
      begin
        wait_cycle(base + int'(expected[3][103:72]));
        stream_abort = 1;
        output_mode = OUTPUT_QUIET;
        pix_in_valid = 0;
        pix_rst_n = 0;
        @(posedge pix_clk);
        @(posedge pix_clk);
        #1;
        pix_rst_n = 1;
      end
    join
    stream_abort = 0;
    release_cycle = cycle;

    // two dropped start pixels, then the reset configuration from the third cycle
    load_case("defaults");
    pix_in_valid = 1;
    pix_in_data = stimulus[first_valid_line][15:0];
    base = release_cycle + 2 - first_valid_line;
    begin_expect(base, 0);
    fork
      begin
        wait_cycle(release_cycle + 1);
        play_stream(base, first_valid_line);
      end
      begin
        read_status_settled(word);
        expect_equal(word, 32'h0000_0082, "STATUS after a pixel reset");
      end
    join
    end_expect(matched);
    check_status(case_status[7:0] | 8'h02, case_status[31:16], "defaults after a pixel reset");

    // update pending across a long pixel reset
    load_case("border");
    @(posedge pix_clk);
    #1;
    pix_rst_n = 0;
    write_settings(0);
    apb_write(CTRL, 1);
    apb_wait(40);
    apb_read(STATUS, word);
    expect_equal(32'(word[PENDING]), 1, "PENDING during a pixel reset");
    @(posedge pix_clk);
    #1;
    pix_rst_n = 1;
    wait_not_pending(word);
    run_case("border", 0);

    // update held over a pixel reset
    // A frame whose start is at the port in the fourth cycle after the release keeps the
    // reset values and the update loads after it. One in the fifth cycle takes the update.
    load_settings("update_a", 1, setting_a_count);
    write_settings(1);
    load_case("defaults");
    pixel_reset_over_update(release_cycle);
    base = release_cycle + 3 - first_valid_line;
    begin_expect(base, 0);
    play_stream(base, first_valid_line);
    end_expect(matched);
    check_status(case_status[7:0], case_status[31:16], "defaults from the fourth cycle with an update pending");

    // fifth cycle
    load_case("update_a");
    pixel_reset_over_update(release_cycle);
    base = release_cycle + 4 - first_valid_line;
    begin_expect(base, 0);
    play_stream(base, first_valid_line);
    end_expect(matched);
    check_status(case_status[7:0], case_status[31:16], "update_a from the fifth cycle");

    // pixel reset swept over an update handshake
    load_update_pair();
    write_settings(1);
    for (int delay = 0; delay < 28; delay++) begin
      realtime reset_time;
      realtime pending_seen;
      bit asserted;
      bit released;
      bit pending_across;
      bit done_before;
      asserted = 0;
      released = 0;
      pending_across = 0;
      done_before = 0;
      fork
        begin
          apb_write(CTRL, 1);
          do begin
            apb_read(STATUS, word);
            if (word[PENDING] && asserted && apb_sample_time > reset_time && !pending_across) begin
              pending_across = 1;
              pending_seen = apb_sample_time;
            end
            if (!word[PENDING] && (!asserted || apb_sample_time <= reset_time)) done_before = 1;
          end while (word[PENDING] || !released);
        end
        begin
          wait (apb_psel && apb_penable);
          @(posedge apb_pclk);
          wait_cycle(cycle + delay);
          reset_time = $realtime;
          asserted = 1;
          pix_rst_n = 0;
          @(posedge pix_clk);
          @(posedge pix_clk);
          #1;
          pix_rst_n = 1;
          released = 1;
        end
      join
      read_status_settled(word);
      check_count++;
      // A load needs three pix_clk edges after the UPDATE, so an update cut
      // sooner cannot have loaded and must load after the reset.
      if (pending_across && word[CFG_LOST] && delay < 2)
        report_error($sformatf("update lost by a pixel reset at %0.3f ns, %0d cycles after UPDATE: PENDING read 1 at %0.3f ns, then STATUS %h",
                               reset_time, delay, pending_seen, word));
      if (done_before && !word[CFG_LOST])
        report_error($sformatf("pixel reset %0d cycles after a finished update left CFG_LOST clear", delay));
      if (!word[CFG_LOST]) expect_configuration(1, $sformatf("pixel reset %0d cycles into an update", delay), matched);
    end
  endtask

  task automatic run_apbreset();
    logic [31:0] word;
    int matched;
    int active;
    load_update_pair();
    write_settings(1);
    request_update(word);
    expect_configuration(1, "first load", matched);
    active = 1;

    // APB reset swept over a pending update
    for (int delay = 0; delay < 12; delay++) begin
      logic [31:0] data;
      bit refused;
      write_settings(3 - active);
      apb_write(CTRL, 1);
      apb_wait(delay);
      apb_reset_now();
      apb_access(0, PARAMS, 0, data, refused);
      expect_equal(data, HIDDEN, "PARAMS read set up at the APB reset release");
      expect_equal(32'(refused), 0, "pslverr of that read");
      expect_equal(apb_waits, 2, "wait cycles of that read");
      wait_not_pending(word);
      expect_equal(32'(word[STAGED]), 0, "STAGED after an APB reset");
      apb_write(CTRL, 1, 1);
      if (delay % 4 == 0) expect_staging("after an APB reset");
      expect_configuration(0, $sformatf("APB reset %0d cycles into an update", delay), matched);
      if (matched != 0) active = matched;
    end

    // APB reset during a frame, with an update waiting for its end
    write_settings(3 - active);
    begin
      int base = cycle + 2;
      begin_expect(base, 1);
      fork
        play_stream(base);
        begin
          wait_cycle(base + first_valid_line + 4);
          apb_write(CTRL, 1);
          wait_cycle(base + int'(expected[8][103:72]));
          apb_reset_pulse();
        end
      join
      end_expect(matched);
      check_count++;
      if (matched != active) report_error($sformatf("APB reset changed a running frame (configuration %0d)", matched));
    end
    wait_not_pending(word);
    expect_configuration(0, "frame after an APB reset during a frame", matched);
    if (matched != 0) active = matched;

    // writes set up in the release cycle and in the cycle after
    apb_reset_pulse();
    apb_write(WIDTH, 32);
    apb_expect(WIDTH, 32, "written in the APB reset release cycle");
    apb_reset_pulse();
    apb_wait(1);
    apb_free_at = $realtime;
    apb_write(NOISE_A, 32'h0a5);
    apb_expect(NOISE_A, 32'h0a5, "written a cycle after the APB reset release");
    apb_read(STATUS, word);
    expect_equal(32'(word[STAGED]), 0, "STAGED after an APB reset");
    apb_write(CTRL, 1, 1);
    expect_staging("after an APB reset");
    write_settings(3 - active);
    request_update(word);
    expect_configuration(3 - active, "update after an APB reset", matched);

    // APB reset longer than the status bound, with an error in the pixel domain during it.
    // Once the reset has gone, STATUS reads 0 until the first status transfer and then
    // shows the error, never the state from before the reset.
    apb_wait(STATUS_SETTLE);
    @(posedge apb_pclk);
    #1;
    apb_presetn = 0;
    forget_staging();
    #400;
    @(posedge pix_clk);
    #1;
    pix_in_valid = 1;
    pix_in_data = 16'h0123;
    @(posedge pix_clk);
    #1;
    pix_in_valid = 0;
    pix_in_data = 0;
    #2000;
    @(posedge apb_pclk);
    #1;
    apb_presetn = 1;
    apb_free_at = $realtime;
    for (int i = 0; i < 2 * STATUS_SETTLE; i++) begin
      apb_read(STATUS, word);
      check_count++;
      if (word !== 32'h0 && word[3] !== 1'b1)
        report_error($sformatf("STATUS %h at %0.3f ns, after an APB reset, misses the ERR_SOF of the reset", word, $realtime));
    end
  endtask

  // Reset bypass with scan_mode = 1 and scan_en = 0. Both resets act and release at
  // once, so the start pixel at the port right after the pixel release is kept and a
  // read set up in the APB release cycle completes without a wait.
  task automatic run_scan();
    logic [31:0] word;
    logic [31:0] data;
    bit refused;
    int release_cycle;
    int base;
    int matched;
    load_case("defaults");
    @(posedge pix_clk);
    #1;
    scan_mode = 1;

    // pixel domain
    @(posedge pix_clk);
    #1;
    pix_rst_n = 0;
    @(posedge pix_clk);
    @(posedge pix_clk);
    #1;
    pix_rst_n = 1;
    release_cycle = cycle;
    base = release_cycle - first_valid_line;
    begin_expect(base, 0);
    play_stream(base, first_valid_line);
    end_expect(matched);
    check_status(RESET_FLAGS, case_status[31:16], "defaults after a bypassed pixel reset");

    // APB domain
    write_settings(0);
    apb_write(CTRL, 1);
    wait_not_pending(word);
    apb_reset_pulse();
    apb_access(0, PARAMS, 0, data, refused);
    expect_equal(data, HIDDEN, "PARAMS read set up at a bypassed APB reset release");
    expect_equal(32'(refused), 0, "pslverr of that read");
    expect_equal(apb_waits, 0, "wait cycles of that read");
    apb_read(STATUS, word);
    expect_equal(32'(word[STAGED]), 0, "STAGED after a bypassed APB reset");
    expect_staging("after a bypassed APB reset");

    @(posedge apb_pclk);
    #1;
    scan_mode = 0;
    apb_reset_pulse();
    apb_access(0, PARAMS, 0, data, refused);
    expect_equal(apb_waits, 2, "wait cycles of a read set up at an APB reset release");
    run_case("border");
  endtask

  // Border stimulus with random pixels and flags mixed in, then both resets at a random cycle.
  task automatic random_traffic_reset();
    int length = 40 + random_below(600);
    int offset = random_below(stimulus_length);
    int start = cycle + 2;
    bit done = 0;
    output_mode = OUTPUT_FREE;
    fork
      begin
        for (int k = 0; k < length; k++) begin
          logic [31:0] draw;
          logic [19:0] line;
          draw = random_word();
          line = stimulus[(offset + k) % stimulus_length];
          wait_cycle(start + k);
          if (draw[31:28] == 0) line = {3'b000, draw[27:26] != 0, draw[15:0]};
          pix_in_valid = line[16];
          pix_in_data = line[15:0];
        end
        pix_in_valid = 0;
        both_reset_pulse();
        output_mode = OUTPUT_QUIET;
        done = 1;
      end
      while (!done) apb_expect(PARAMS, HIDDEN, "during random traffic");
    join
  endtask

  task automatic check_after_both_resets();
    logic [31:0] word;
    wait_not_pending(word);
    apb_wait(STATUS_SETTLE);
    apb_expect(STATUS, {24'h0, RESET_FLAGS}, "after both resets");
    expect_staging("after both resets");
    run_case("border");
  endtask

  task automatic run_bothreset();
    load_case("border");
    write_settings(0);
    apb_write(CTRL, 1);
    repeat (3) begin
      random_traffic_reset();
      check_after_both_resets();
    end
    for (int delay = 0; delay < 10; delay++) begin
      write_settings(0);
      apb_write(CTRL, 1);
      apb_wait(delay);
      both_reset_pulse();
      check_after_both_resets();
    end
  endtask

  task automatic run_idle();
    logic [31:0] word;
    realtime idle_start;
    realtime idle_end;
    load_case("border");
    write_settings(0);
    request_update(word);
    run_stream_exact();
    pix_wait(16);
    idle_start = $realtime;
    #20000;
    idle_end = $realtime;
    $display("FIGURE idle_start_ns %0.3f", idle_start);
    $display("FIGURE idle_end_ns %0.3f", idle_end);
    check_status(case_status[7:0], word[31:16] + case_status[31:16], "idle");
  endtask

  // MAIN
  initial begin
    string names [12];
    names = '{"workload", "border", "clamps", "blanking", "framing", "update", "apb",
              "pixreset", "apbreset", "bothreset", "idle", "scan"};
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("period_ns=%f", pix_period));
    void'($value$plusargs("seed=%d", seed));
    foreach (names[i]) if (names[i] == test) apb_offset = 1.3 + 1.1 * i;
    random_state = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
    if (random_state == 0) random_state = 1;
    if (test == "workload" || test == "border") watchdog_ns = 3000000.0;

    fork
      forever #(pix_period / 2.0) pix_clk = ~pix_clk;
      begin
        #(apb_offset);
        forever begin
          apb_pclk = 1;
          #10;
          apb_pclk = 0;
          #10;
        end
      end
      begin
        #(watchdog_ns);
        $display("BENCH FAIL watchdog at %0.3f ns in run %s", $realtime, test);
        $finish;
      end
    join_none

    start_up();
    case (test)
      "workload": run_workload();
      "border": run_border();
      "clamps": run_clamps();
      "blanking": run_case("blanking");
      "framing": run_framing();
      "update": run_update();
      "apb": run_apb();
      "pixreset": run_pixreset();
      "apbreset": run_apbreset();
      "bothreset": run_bothreset();
      "idle": run_idle();
      "scan": run_scan();
      default: report_error({"unknown run ", test});
    endcase

    pix_wait(8);
    $display("run %s: %0d checks, %0d errors, %0.3f ns", test, check_count, error_count, $realtime);
    if (error_count == 0 && check_count > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
