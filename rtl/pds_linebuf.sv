// Line buffer with four SRAM line slots, framing, end-of-frame flush and the mirrored 5x5 window.
module pds_linebuf (
  input  logic         clk,
  input  logic         clk_free,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [15:0]  in_data,
  input  logic [11:0]  cfg_width,
  input  logic         frame_active_q,  // frame activity of the previous cycle
  output logic         win_valid,
  output logic         win_sof,
  output logic         win_eol,
  output logic         win_eof,
  output logic         win_row_odd,
  output logic         win_col_odd,
  output logic [299:0] win_pix,
  output logic         active,
  output logic [4:0]   err
);

  // INPUT REGISTER
  logic        pixel_valid_q;
  logic [14:0] pixel_data_q;   // bit 15 of the port is not used

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid_q <= 1'b0;
    end else begin
      pixel_valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk_free) begin
    pixel_data_q <= in_data[14:0];
  end

  logic [11:0] pixel;
  logic        pixel_sof;
  logic        pixel_eol;
  logic        pixel_eof;

  assign pixel     = pixel_data_q[11:0];
  assign pixel_sof = pixel_data_q[12];
  assign pixel_eol = pixel_data_q[13];
  assign pixel_eof = pixel_data_q[14];

  // FRAMING STATE
  logic        input_open;     // lines of the frame still accepted
  logic [11:0] column;         // column of the next step
  logic [3:0]  column_phase;   // one-hot copy of column[1:0]
  logic [11:0] last_column;
  logic [2:0]  line_count;     // row of the current line, saturates at 4
  logic [1:0]  line_slot;      // row modulo 4, the slot it is written to
  logic [15:0] line_timer;     // cycles since the current line started
  logic [15:0] line_period;
  logic [1:0]  flush_left;     // flush lines still to start
  logic        flush_run;      // a flush line is stepping
  logic        tail_first;     // window of column W-2 after a line end
  logic        tail_second;    // window of column W-1
  logic        tail_row_odd;
  logic        tail_last;
  logic [1:0]  closing;
  logic        column_two;     // column == 2
  logic        column_three;   // column == 3

  logic in_frame;
  logic frame_start;
  logic pixel_accept;
  logic pixel_take;
  logic column_valid;
  logic column_last;
  logic word_last;
  logic line_start;
  logic line_end;
  logic eof_end;
  logic flush_trigger;
  logic short_frame;
  logic final_end;
  logic flush_due;
  logic flush_start;
  logic window_line;
  logic [1:0] flush_left_now;

  // The registered pixel was at the port in the previous cycle, so it is
  // judged against that cycle's frame activity, or a frame that it started
  // itself a cycle before. The start pixel is column 0 because column rests
  // at 0 between frames.
  assign in_frame      = active | frame_active_q;
  assign frame_start   = pixel_valid_q & ~in_frame & pixel_sof;
  assign pixel_accept  = pixel_valid_q & input_open;
  assign pixel_take    = frame_start | pixel_accept;
  assign column_valid  = pixel_take | flush_run;
  assign column_last   = column == last_column;
  assign word_last     = column[11:2] == last_column[11:2];
  assign line_start    = column_valid & (column == 12'd0);
  assign line_end      = column_valid & column_last;
  assign eof_end       = pixel_accept & column_last & pixel_eof;
  assign flush_trigger = eof_end & (line_count >= 3'd3);
  assign short_frame   = eof_end & (line_count < 3'd3);
  assign final_end     = flush_run & line_end & (flush_left == 2'd0);
  assign window_line   = (line_count >= 3'd2) | flush_run;

  // FLUSH TIMING
  // Each flush line starts one line period after the line before it started.
  // The test is not an equality, so that a late end of frame after a gap still
  // ends in a flush and the block returns to idle.
  assign flush_due      = {1'b0, line_timer} + 17'd1 >= {1'b0, line_period};
  assign flush_left_now = flush_trigger ? 2'd2 : flush_left;
  assign flush_start    = (flush_left_now != 2'd0) & ~(flush_run & ~line_end) & flush_due;

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      line_timer  <= 16'hffff;
      line_period <= 16'hffff;
    end else begin
      if (line_start) begin
        line_timer <= 16'd1;
      end else if (line_timer != 16'hffff) begin
        line_timer <= line_timer + 16'd1;
      end
      if (pixel_accept & line_start) begin
        line_period <= line_timer;
      end
    end
  end

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      flush_left <= 2'd0;
      flush_run  <= 1'b0;
    end else begin
      if (flush_start) begin
        flush_left <= flush_left_now - 2'd1;
        flush_run  <= 1'b1;
      end else begin
        flush_left <= flush_left_now;
        if (line_end) begin
          flush_run <= 1'b0;
        end
      end
    end
  end

  // LINES AND COLUMNS
  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      last_column <= 12'd2447;
    end else begin
      last_column <= cfg_width - 12'd1;
    end
  end

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      active       <= 1'b0;
      input_open   <= 1'b0;
      column       <= 12'd0;
      column_phase <= 4'b0001;
      column_two   <= 1'b0;
      column_three <= 1'b0;
      line_count   <= 3'd0;
      line_slot    <= 2'd0;
      closing      <= 2'd0;
    end else begin
      if (frame_start) begin
        active     <= 1'b1;
        input_open <= 1'b1;
      end else if (closing == 2'd1) begin
        active <= 1'b0;
      end
      if (eof_end) begin
        input_open <= 1'b0;
      end

      if (column_valid) begin
        column       <= column_last ? 12'd0 : column + 12'd1;
        column_phase <= column_last ? 4'b0001 : {column_phase[2:0], column_phase[3]};
        column_two   <= column == 12'd1;
        column_three <= column_two;
      end

      if (closing == 2'd1) begin
        line_count <= 3'd0;
        line_slot  <= 2'd0;
      end else if (line_end) begin
        line_count <= (line_count == 3'd4) ? 3'd4 : line_count + 3'd1;
        line_slot  <= line_slot + 2'd1;
      end

      if (final_end | short_frame) begin
        closing <= 2'd3;
      end else if (closing != 2'd0) begin
        closing <= closing - 2'd1;
      end
    end
  end

  // ERRORS
  logic eol_error;
  logic sof_error;
  logic overrun_error;
  logic gap_error;

  assign eol_error     = pixel_take & ((pixel_eol != column_last) | (pixel_eof & ~column_last));
  assign sof_error     = (pixel_valid_q & ~in_frame & ~pixel_sof) | (pixel_accept & pixel_sof);
  assign overrun_error = pixel_valid_q & in_frame & ~input_open;
  assign gap_error     = ~pixel_valid_q & input_open & (column != 12'd0);

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      err <= 5'd0;
    end else begin
      err <= {short_frame, gap_error, overrun_error, sof_error, eol_error};
    end
  end

  // WINDOW STEPS
  // A window leaves for column c when column c+2 steps in. The last two
  // windows of a line follow the line end on their own, as the tail. The
  // edge flags select across the whole window, so they come from flip-flops.
  logic emit_main;
  logic emit_tail;
  logic emit;

  assign emit_main = column_valid & window_line & (column >= 12'd2);
  assign emit_tail = tail_first | tail_second;
  assign emit      = emit_main | emit_tail;

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      tail_first   <= 1'b0;
      tail_second  <= 1'b0;
      tail_row_odd <= 1'b0;
      tail_last    <= 1'b0;
    end else begin
      tail_first  <= line_end & window_line;
      tail_second <= tail_first;
      if (line_end) begin
        tail_row_odd <= line_slot[0];
        tail_last    <= final_end;
      end
    end
  end

  // SRAM COMMANDS
  // Every line slot is read once per word, a word ahead of the window. The
  // last word of a line reads word 0 for the next line, which is then held
  // through the blanking. The oldest slot takes the new word three cycles
  // after its own next word was read, so a read never meets a write.
  logic [9:0]       word_index;
  logic [9:0]       read_word;
  logic             read_now;
  logic             write_now;
  logic [1:0]       read_line_slot;
  logic [2:0]       bank_read;
  logic [2:0]       bank_write;
  logic [3:0][2:0]  slot_write;
  logic [35:0]      packing;
  logic [3:0][2:0]  sram_enable;
  logic [3:0][2:0]  sram_read;
  logic [3:0][2:0]  sram_write;
  logic [2:0][7:0]  sram_address;
  logic [2:0][47:0] sram_data;

  assign word_index     = column[11:2];
  assign read_word      = word_last ? 10'd0 : word_index + 10'd1;
  assign read_now       = column_valid & (column[1:0] == 2'd0);
  assign write_now      = pixel_accept & (column[1:0] == 2'd3);
  assign read_line_slot = word_last ? line_slot + 2'd1 : line_slot;

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      bank_read[b]  = read_now & (read_word[9:8] == 2'(b));
      bank_write[b] = write_now & (word_index[9:8] == 2'(b));
      for (int l = 0; l < 4; l++) begin
        slot_write[l][b] = bank_write[b] & (line_slot == 2'(l));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (pixel_take & (column[1:0] == 2'(i))) begin
        packing[12*i +: 12] <= pixel;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= '0;
      sram_read   <= '0;
      sram_write  <= '0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        for (int b = 0; b < 3; b++) begin
          sram_read[l][b]   <= bank_read[b];
          sram_write[l][b]  <= slot_write[l][b];
          sram_enable[l][b] <= bank_read[b] | slot_write[l][b];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 3; b++) begin
      if (bank_read[b]) begin
        sram_address[b] <= read_word[7:0];
      end else if (bank_write[b]) begin
        sram_address[b] <= word_index[7:0];
        sram_data[b]    <= {pixel, packing};
      end
    end
  end

  // MEMORIES
  logic [3:0][2:0][47:0] capture_data;

  for (genvar l = 0; l < 4; l++) begin : g_slot
    for (genvar b = 0; b < 3; b++) begin : g_bank
      pds_sram u_sram (
        .clk    (clk),
        .men    (sram_enable[l][b]),
        .wen    (sram_write[l][b]),
        .ren    (sram_read[l][b]),
        .addr   (sram_address[b]),
        .din    (sram_data[b]),
        .dout_q (capture_data[l][b])
      );
    end
  end

  // READ PIPELINE
  logic       read_valid_q;
  logic [1:0] read_bank_q;
  logic [1:0] read_slot_q;
  logic       capture_valid_q;
  logic [1:0] capture_bank_q;
  logic [1:0] capture_slot_q;
  logic       select_valid_q;
  logic [3:0][3:0][2:0] age_pick;  // one-hot slot and bank of each age

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_q    <= 1'b0;
      read_bank_q     <= 2'd0;
      read_slot_q     <= 2'd0;
      capture_valid_q <= 1'b0;
      capture_bank_q  <= 2'd0;
      capture_slot_q  <= 2'd0;
      select_valid_q  <= 1'b0;
      age_pick        <= '0;
    end else begin
      read_valid_q    <= read_now;
      read_bank_q     <= read_word[9:8];
      read_slot_q     <= read_line_slot;
      capture_valid_q <= read_valid_q;
      capture_bank_q  <= read_bank_q;
      capture_slot_q  <= read_slot_q;
      select_valid_q  <= capture_valid_q;
      for (int k = 0; k < 4; k++) begin
        for (int l = 0; l < 4; l++) begin
          for (int b = 0; b < 3; b++) begin
            age_pick[k][l][b] <= (capture_slot_q - 2'(k + 1) == 2'(l)) & (capture_bank_q == 2'(b));
          end
        end
      end
    end
  end

  // BANK MUX
  // age_word[k] holds the word of row R-1-k, where R is the row stepping in.
  // The select is decoded a cycle early, so that each pick bit drives only
  // its own 48 AND-OR inputs.
  logic [3:0][47:0] age_word;
  logic [3:0][47:0] age_select;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      age_select[k] = '0;
      for (int l = 0; l < 4; l++) begin
        for (int b = 0; b < 3; b++) begin
          age_select[k] = age_select[k] | ({48{age_pick[k][l][b]}} & capture_data[l][b]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid_q) begin
      age_word <= age_select;
    end
  end

  // NEW COLUMN
  // Rows -2 and -1 and rows H and H+1 are mirrored about the edge row.
  logic [3:0][11:0] age_pixel;
  logic [4:0][11:0] new_column;
  logic             top_first;
  logic             top_second;
  logic             bottom_first;
  logic             bottom_second;

  // The pixel select uses the one-hot phase to keep the column decode and its
  // fanout out of the path from the bank mux to the window.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      age_pixel[k] = '0;
      for (int i = 0; i < 4; i++) begin
        age_pixel[k] = age_pixel[k] | ({12{column_phase[i]}} & age_word[k][12*i +: 12]);
      end
    end
  end

  assign top_first     = ~flush_run & (line_count == 3'd2);
  assign top_second    = ~flush_run & (line_count == 3'd3);
  assign bottom_first  = flush_run & (flush_left == 2'd1);
  assign bottom_second = flush_run & (flush_left == 2'd0);

  assign new_column[0] = top_first ? pixel : (top_second ? age_pixel[1] : age_pixel[3]);
  assign new_column[1] = top_first ? age_pixel[0] : age_pixel[2];
  assign new_column[2] = age_pixel[1];
  assign new_column[3] = bottom_second ? age_pixel[2] : age_pixel[0];
  assign new_column[4] = bottom_first ? age_pixel[1] : (bottom_second ? age_pixel[3] : pixel);

  // WINDOW
  // Columns -2 and -1 and columns W and W+1 are mirrored about the edge column.
  logic [3:0][4:0][11:0] history;  // history[0] stepped in one cycle ago
  logic [4:0][4:0][11:0] window_column;

  always_ff @(posedge clk) begin
    history[0] <= new_column;
    history[1] <= history[0];
    history[2] <= history[1];
    history[3] <= history[2];
  end

  assign window_column[0] = column_two ? new_column : (column_three ? history[1] : history[3]);
  assign window_column[1] = column_two ? history[0] : history[2];
  assign window_column[2] = history[1];
  assign window_column[3] = tail_second ? history[2] : history[0];
  assign window_column[4] = tail_first ? history[1] : (tail_second ? history[3] : new_column);

  always_ff @(posedge clk) begin
    if (emit) begin
      for (int i = 0; i < 5; i++) begin
        for (int j = 0; j < 5; j++) begin
          win_pix[12*(5*i + j) +: 12] <= window_column[j][i];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_valid   <= 1'b0;
      win_sof     <= 1'b0;
      win_eol     <= 1'b0;
      win_eof     <= 1'b0;
      win_row_odd <= 1'b0;
      win_col_odd <= 1'b0;
    end else begin
      win_valid   <= emit;
      win_sof     <= emit_main & top_first & column_two;
      win_eol     <= tail_second;
      win_eof     <= tail_second & tail_last;
      win_row_odd <= emit_tail ? tail_row_odd : line_slot[0];
      win_col_odd <= emit_tail ? tail_second : column[0];
    end
  end

endmodule
