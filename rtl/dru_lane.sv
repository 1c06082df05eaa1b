// Search lane

module dru_lane #(
  parameter int LANE  = 0,
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic        wr_bank,
  input  logic [7:0]  wr_addr,
  input  logic [47:0] wr_data,
  input  logic        row_push,
  input  logic        row_bank,
  input  logic [9:0]  row_width_m1,
  input  logic [11:0] row_disp_min,
  input  logic [11:0] row_disp_max,
  input  logic        row_dir,
  output logic        row_taken,
  output logic        bank_done,
  output logic        bank_done_bank,
  output logic        res_valid,
  output logic [11:0] res_disp,
  input  logic        res_credit
);

  localparam logic [9:0]  FIRST_X = 10'(LANE);
  localparam logic [10:0] STRIDE  = 11'(LANES);

  // Clamped position that a disparity points at from column x
  function automatic logic [9:0] step_position(
    input logic [11:0] disp,
    input logic [9:0]  x,
    input logic [11:0] offset,
    input logic [9:0]  width_m1,
    input logic        dir
  );
    logic [15:0] operand;
    logic [15:0] near;
    logic [15:0] far;
    operand = dir ? {4'hf, ~disp} : {4'h0, disp};
    near    = {2'b00, x, 3'b100, dir} + operand;

    // The far sum is the near one less 16W, so its sign alone tells the clamp
    far = {offset, 3'b100, dir} + operand;
    if (near[15])
      step_position = 10'd0;
    else if (!far[15])
      step_position = width_m1;
    else
      step_position = near[13:4];
  endfunction

  // Second write hop
  logic        write_en;
  logic        write_bank;
  logic [7:0]  write_addr;
  logic [47:0] write_data;
  logic        write_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_en   <= 1'b0;
      write_bank <= 1'b0;
    end else begin
      write_en   <= wr_en;
      write_bank <= wr_bank;
    end
  end

  // Address and data are used only with write_en
  dru_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (wr_en | ~rst_n),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_addr <= 8'd0;
      write_data <= 48'd0;
    end else begin
      write_addr <= wr_addr;
      write_data <= wr_data;
    end
  end

  // Next-row register
  logic        row_held;
  logic        held_bank;
  logic [9:0]  held_width_m1;
  logic [11:0] held_min;
  logic [11:0] held_max;
  logic        held_dir;
  logic        held_has_column;

  assign held_has_column = FIRST_X <= held_width_m1;

  // Slot counter and pixel contexts
  logic [3:0]  slot;
  logic        waiting;
  logic [2:0]  credit;

  logic        tail_valid;
  logic        tail_bank;
  logic [9:0]  tail_x;
  logic [9:0]  tail_width_m1;
  logic        tail_dir;
  logic        tail_last;

  logic        head_valid;
  logic        head_first;
  logic        head_bank;
  logic [9:0]  head_x;
  logic [9:0]  head_width_m1;
  logic        head_dir;
  logic [11:0] head_min;
  logic [11:0] head_max;
  logic [10:0] head_next_x;
  logic        head_last;

  logic        coming_valid;
  logic        coming_new_row;

  // Decide the pixel after the head
  logic        continue_row;
  logic        coming_found;
  logic        idle;
  logic        take_later;
  logic        skip_row;
  logic        work_ahead;
  logic        go;
  logic        advance;

  assign head_next_x  = {1'b0, head_x} + STRIDE;
  assign head_last    = head_next_x > {1'b0, head_width_m1};
  assign continue_row = head_valid & ~head_last;
  assign coming_found = continue_row | (row_held & held_has_column);
  assign idle         = (slot == 4'd7) & ~tail_valid & ~head_valid;
  assign take_later   = (slot == 4'd7) & ~continue_row & row_held & held_has_column;
  assign skip_row     = (slot == 4'd7) & ~continue_row & row_held & ~held_has_column;

  // Start a period only with a credit for a new pixel
  assign work_ahead = head_valid | coming_valid;
  assign go         = work_ahead & (~coming_valid | (credit != 3'd0));
  assign advance    = (slot == 4'd11) & go;

  // Clock gate for the search state
  logic gclk;
  logic gate_enable;

  assign gate_enable = ~idle | row_held;

  dru_clock_gate u_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Read-data registers
  logic [47:0] bank0_dout;
  logic [47:0] bank1_dout;
  logic [47:0] bank0_data;
  logic [47:0] bank1_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank0_data <= 48'd0;
      bank1_data <= 48'd0;
    end else begin
      bank0_data <= bank0_dout;
      bank1_data <= bank1_dout;
    end
  end

  // Evaluation context, loaded in the read slot
  logic        eval_valid;
  logic        eval_bank;
  logic [9:0]  eval_pos;
  logic [9:0]  eval_x;
  logic [11:0] eval_offset;
  logic [9:0]  eval_width_m1;
  logic        eval_dir;

  // Step of the seed under evaluation
  logic [47:0] word;
  logic [11:0] disp;
  logic [9:0]  step_pos;
  logic [10:0] pos_wide;
  logic [10:0] step_wide;
  logic        converged;

  assign word = eval_bank ? bank1_data : bank0_data;

  always_comb begin
    case (eval_pos[1:0])
      2'd0:    disp = word[11:0];
      2'd1:    disp = word[23:12];
      2'd2:    disp = word[35:24];
      default: disp = word[47:36];
    endcase
  end

  assign step_pos = step_position(disp, eval_x, eval_offset, eval_width_m1, eval_dir);

  // Convergence, for the candidate registers only
  assign pos_wide  = {1'b0, eval_pos};
  assign step_wide = {1'b0, step_pos};
  assign converged = (step_wide == pos_wide) | (step_wide == pos_wide + 11'd1) | (step_wide == pos_wide - 11'd1);

  // Seed results
  logic        min_conv;
  logic [11:0] min_value;
  logic        max_conv;
  logic [11:0] max_value;
  logic        prev_conv;
  logic [11:0] prev_value;
  logic        best_conv;
  logic [11:0] best_value;

  // Fold the pair, or merge the fold with the previous-result seed
  logic        merge_a_conv;
  logic [11:0] merge_a_value;
  logic        merge_b_conv;
  logic [11:0] merge_b_value;
  logic        merge_conv;
  logic [11:0] merge_value;
  logic        folding;

  // Register the fold select, since it fans out to every merge input
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n)
      folding <= 1'b0;
    else
      folding <= slot == 4'd0;
  end

  assign merge_a_conv  = folding ? min_conv : best_conv;
  assign merge_a_value = folding ? min_value : best_value;
  assign merge_b_conv  = folding ? max_conv : prev_conv;
  assign merge_b_value = folding ? max_value : prev_value;
  assign merge_conv    = merge_a_conv | merge_b_conv;

  // A converged seed beats one that did not, otherwise the larger value wins
  always_comb begin
    if (merge_a_conv != merge_b_conv)
      merge_value = merge_a_conv ? merge_a_value : merge_b_value;
    else if (merge_a_value > merge_b_value)
      merge_value = merge_a_value;
    else
      merge_value = merge_b_value;
  end

  // Start operands, loaded in the slot before each start position
  logic [11:0] start_disp;
  logic [9:0]  start_x;
  logic [11:0] start_offset;
  logic [9:0]  start_width_m1;
  logic        start_dir;
  logic [9:0]  start_pos;
  logic        start_clk;

  // The gates below open within the lane gate in the slots that load their
  // registers, so each register sees the edges it used to act on
  dru_clock_gate u_start_gate (
    .clk     (clk),
    .enable  (gate_enable & ((slot == 4'd7) | (slot == 4'd8) | (slot == 4'd9)) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_disp     <= 12'd0;
      start_x        <= 10'd0;
      start_offset   <= 12'd0;
      start_width_m1 <= 10'd0;
      start_dir      <= 1'b0;
    end else if (slot == 4'd7 && take_later) begin
      start_disp     <= held_min;
      start_x        <= FIRST_X;
      start_offset   <= {2'b00, FIRST_X} + ~{2'b00, held_width_m1};
      start_width_m1 <= held_width_m1;
      start_dir      <= held_dir;
    end else if (slot == 4'd7) begin
      start_disp     <= head_min;
      start_x        <= head_next_x[9:0];
      start_offset   <= {1'b0, head_next_x} + ~{2'b00, head_width_m1};
      start_width_m1 <= head_width_m1;
      start_dir      <= head_dir;
    end else if (slot == 4'd8) begin
      start_disp <= coming_new_row ? held_max : head_max;
    end else if (slot == 4'd9) begin
      start_disp     <= head_first ? head_min : merge_value;
      start_x        <= head_x;
      start_offset   <= {2'b00, head_x} + ~{2'b00, head_width_m1};
      start_width_m1 <= head_width_m1;
      start_dir      <= head_dir;
    end
  end

  assign start_pos = step_position(start_disp, start_x, start_offset, start_width_m1, start_dir);

  // Search address
  logic [9:0] min_hold;
  logic [9:0] max_hold;
  logic [9:0] prev_start;
  logic [9:0] search_pos;
  logic [9:0] read_pos;
  logic       search_tail;
  logic       search_read;
  logic       search_bank;
  logic       read_tail;

  always_comb begin
    case (slot)
      4'd0, 4'd4, 4'd7: search_pos = min_hold;
      4'd2, 4'd6:       search_pos = max_hold;
      4'd11:            search_pos = prev_start;
      default:          search_pos = step_pos;
    endcase
  end

  assign search_tail = (slot == 4'd1) | (slot == 4'd3) | (slot == 4'd5);
  assign search_bank = search_tail ? tail_bank : head_bank;
  assign read_tail   = (slot == 4'd0) | (slot == 4'd2) | (slot == 4'd4) | (slot == 4'd6);

  always_comb begin
    if (search_tail)
      search_read = tail_valid;
    else if (slot == 4'd11)
      search_read = advance & head_valid;
    else
      search_read = head_valid;
  end

  // Evaluation slots of each seed
  logic max_last;
  logic eval_live;
  logic eval_min;
  logic eval_max;
  logic eval_prev;
  logic first_min;
  logic first_max;
  logic first_prev;

  // Take the last max read in the cycle after slot 11, waiting or not, so a
  // credit wait never relies on the macro holding its output
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n)
      max_last <= 1'b0;
    else
      max_last <= (slot == 4'd11) & ~waiting;
  end

  assign eval_live  = eval_valid & ~waiting;
  assign eval_min   = eval_live & ((slot == 4'd2) | (slot == 4'd6) | (slot == 4'd9) | (slot == 4'd11));
  assign eval_max   = (eval_live & ((slot == 4'd4) | (slot == 4'd8) | (slot == 4'd10))) | (eval_valid & max_last);
  assign eval_prev  = eval_live & ((slot == 4'd1) | (slot == 4'd3) | (slot == 4'd5) | (slot == 4'd7));
  assign first_min  = slot == 4'd2;
  assign first_max  = slot == 4'd4;
  assign first_prev = slot == 4'd1;

  // Step the slot counter
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      slot    <= 4'd7;
      waiting <= 1'b0;
    end else if (slot == 4'd11) begin
      if (go) begin
        slot    <= 4'd0;
        waiting <= 1'b0;
      end else if (!work_ahead) begin
        slot <= 4'd7;
      end else begin
        waiting <= 1'b1;
      end
    end else if (!(idle && !coming_found)) begin
      slot <= slot + 4'd1;
    end
  end

  // Pick the next pixel in slot 7
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      coming_valid   <= 1'b0;
      coming_new_row <= 1'b0;
    end else if (advance) begin
      coming_valid   <= 1'b0;
      coming_new_row <= 1'b0;
    end else if (slot == 4'd7) begin
      coming_valid   <= coming_found;
      coming_new_row <= take_later;
    end
  end

  // Move the contexts at the period boundary
  logic context_clk;

  dru_clock_gate u_context_gate (
    .clk     (clk),
    .enable  (gate_enable & (slot == 4'd11) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (context_clk)
  );

  always_ff @(posedge context_clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_valid    <= 1'b0;
      tail_bank     <= 1'b0;
      tail_x        <= 10'd0;
      tail_width_m1 <= 10'd0;
      tail_dir      <= 1'b0;
      tail_last     <= 1'b0;
    end else if (advance) begin
      tail_valid    <= head_valid;
      tail_bank     <= head_bank;
      tail_x        <= head_x;
      tail_width_m1 <= head_width_m1;
      tail_dir      <= head_dir;
      tail_last     <= head_last;
    end else if (slot == 4'd11 && !work_ahead) begin
      tail_valid <= 1'b0;
    end
  end

  always_ff @(posedge context_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid    <= 1'b0;
      head_first    <= 1'b0;
      head_bank     <= 1'b0;
      head_x        <= 10'd0;
      head_width_m1 <= 10'd0;
      head_dir      <= 1'b0;
      head_min      <= 12'd0;
      head_max      <= 12'd0;
    end else if (advance) begin
      head_valid <= coming_valid;
      head_first <= coming_new_row;
      if (coming_new_row) begin
        head_bank     <= held_bank;
        head_x        <= FIRST_X;
        head_width_m1 <= held_width_m1;
        head_dir      <= held_dir;
        head_min      <= held_min;
        head_max      <= held_max;
      end else begin
        head_x <= head_next_x[9:0];
      end
    end
  end

  // Load the evaluation context of the read in flight
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_pos      <= 10'd0;
      eval_valid    <= 1'b0;
      eval_bank     <= 1'b0;
      eval_pos      <= 10'd0;
      eval_x        <= 10'd0;
      eval_offset   <= 12'd0;
      eval_width_m1 <= 10'd0;
      eval_dir      <= 1'b0;
    end else begin
      read_pos <= search_pos;
      if (!waiting) begin
        eval_pos <= read_pos;
        if (read_tail) begin
          eval_valid    <= tail_valid;
          eval_bank     <= tail_bank;
          eval_x        <= tail_x;
          eval_offset   <= {2'b00, tail_x} + ~{2'b00, tail_width_m1};
          eval_width_m1 <= tail_width_m1;
          eval_dir      <= tail_dir;
        end else begin
          eval_valid    <= head_valid;
          eval_bank     <= head_bank;
          eval_x        <= head_x;
          eval_offset   <= {2'b00, head_x} + ~{2'b00, head_width_m1};
          eval_width_m1 <= head_width_m1;
          eval_dir      <= head_dir;
        end
      end
    end
  end

  // Hold the addresses of seeds that wait for their slot
  logic min_hold_clk;
  logic max_hold_clk;
  logic prev_start_clk;

  dru_clock_gate u_min_hold_gate (
    .clk     (clk),
    .enable  (gate_enable & ((slot == 4'd2) | (slot == 4'd6) | (slot == 4'd8)) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (min_hold_clk)
  );

  dru_clock_gate u_max_hold_gate (
    .clk     (clk),
    .enable  (gate_enable & ((slot == 4'd4) | (slot == 4'd9)) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (max_hold_clk)
  );

  dru_clock_gate u_prev_start_gate (
    .clk     (clk),
    .enable  (gate_enable & (slot == 4'd10) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (prev_start_clk)
  );

  always_ff @(posedge min_hold_clk or negedge rst_n) begin
    if (!rst_n)
      min_hold <= 10'd0;
    else if (slot == 4'd8)
      min_hold <= start_pos;
    else
      min_hold <= step_pos;
  end

  always_ff @(posedge max_hold_clk or negedge rst_n) begin
    if (!rst_n)
      max_hold <= 10'd0;
    else if (slot == 4'd9)
      max_hold <= start_pos;
    else
      max_hold <= step_pos;
  end

  always_ff @(posedge prev_start_clk or negedge rst_n) begin
    if (!rst_n)
      prev_start <= 10'd0;
    else
      prev_start <= start_pos;
  end

  // Keep each seed's candidate, or its latest disparity until it converges
  logic min_clk;
  logic max_clk;
  logic prev_clk;

  dru_clock_gate u_min_gate (
    .clk     (clk),
    .enable  (gate_enable & eval_min & (first_min | ~min_conv) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (min_clk)
  );

  dru_clock_gate u_max_gate (
    .clk     (clk),
    .enable  (gate_enable & eval_max & (first_max | ~max_conv) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (max_clk)
  );

  dru_clock_gate u_prev_gate (
    .clk     (clk),
    .enable  (gate_enable & eval_prev & (first_prev | ~prev_conv) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (prev_clk)
  );

  always_ff @(posedge min_clk or negedge rst_n) begin
    if (!rst_n) begin
      min_conv  <= 1'b0;
      min_value <= 12'd0;
    end else begin
      min_conv  <= converged;
      min_value <= disp;
    end
  end

  always_ff @(posedge max_clk or negedge rst_n) begin
    if (!rst_n) begin
      max_conv  <= 1'b0;
      max_value <= 12'd0;
    end else begin
      max_conv  <= converged;
      max_value <= disp;
    end
  end

  always_ff @(posedge prev_clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_conv  <= 1'b0;
      prev_value <= 12'd0;
    end else begin
      prev_conv  <= converged;
      prev_value <= disp;
    end
  end

  // Fold the pair in slot 1, choose the winner in slot 9
  logic best_clk;

  dru_clock_gate u_best_gate (
    .clk     (clk),
    .enable  (gate_enable & ((slot == 4'd1) | (slot == 4'd9)) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (best_clk)
  );

  always_ff @(posedge best_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_conv  <= 1'b0;
      best_value <= 12'd0;
    end else begin
      best_conv  <= merge_conv;
      best_value <= merge_value;
    end
  end

  assign res_disp = best_value;

  // Next-row register and credits
  logic held_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      row_held <= 1'b0;
    else if (row_push)
      row_held <= 1'b1;
    else if ((advance && coming_new_row) || skip_row)
      row_held <= 1'b0;
  end

  dru_clock_gate u_held_gate (
    .clk     (clk),
    .enable  (row_push | ~rst_n),
    .scan_en (scan_en),
    .gclk    (held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_bank     <= 1'b0;
      held_width_m1 <= 10'd0;
      held_min      <= 12'd0;
      held_max      <= 12'd0;
      held_dir      <= 1'b0;
    end else begin
      held_bank     <= row_bank;
      held_width_m1 <= row_width_m1;
      held_min      <= row_disp_min;
      held_max      <= row_disp_max;
      held_dir      <= row_dir;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      credit <= 3'd4;
    else
      credit <= credit - {2'b00, advance & coming_valid} + {2'b00, res_credit};
  end

  // Output pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_taken      <= 1'b0;
      bank_done      <= 1'b0;
      bank_done_bank <= 1'b0;
      res_valid      <= 1'b0;
    end else begin
      row_taken <= (advance & coming_new_row) | skip_row;
      bank_done <= ((slot == 4'd5) & tail_valid & tail_last) | skip_row;
      res_valid <= (slot == 4'd9) & tail_valid;
      if (skip_row)
        bank_done_bank <= held_bank;
      else if (slot == 4'd5)
        bank_done_bank <= tail_bank;
    end
  end

  // Macros
  logic bank0_write;
  logic bank1_write;
  logic bank0_read;
  logic bank1_read;

  assign bank0_write = write_en & ~write_bank;
  assign bank1_write = write_en & write_bank;
  assign bank0_read  = search_read & ~search_bank;
  assign bank1_read  = search_read & search_bank;

  dru_sram u_bank0 (
    .clk     (clk),
    .scan_en (scan_en),
    .men     (bank0_write | bank0_read),
    .wen     (bank0_write),
    .ren     (bank0_read),
    .addr    (bank0_write ? write_addr : search_pos[9:2]),
    .din     (write_data),
    .dout    (bank0_dout)
  );

  dru_sram u_bank1 (
    .clk     (clk),
    .scan_en (scan_en),
    .men     (bank1_write | bank1_read),
    .wen     (bank1_write),
    .ren     (bank1_read),
    .addr    (bank1_write ? write_addr : search_pos[9:2]),
    .din     (write_data),
    .dout    (bank1_dout)
  );

  // Row control keeps writes off a bank under search
  assert property (@(posedge clk) disable iff (!rst_n) !(bank0_write && bank0_read));
  assert property (@(posedge clk) disable iff (!rst_n) !(bank1_write && bank1_read));
  assert property (@(posedge clk) disable iff (!rst_n) !(row_push && row_held));

endmodule
