// Row control

module dru_row_control #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Color pulses from the ports
  input  logic             color_frame,
  input  logic             color_line,

  // Configuration
  output logic [1:0]       pair_state,
  output logic             color_open,
  input  logic             depth_repair,
  input  logic             frame_start,
  input  logic             frame_pairing,
  input  logic [9:0]       frame_width_m1,

  // Row writer
  output logic [1:0]       bank_free,
  input  logic             row_begin,
  input  logic             row_begin_bank,
  input  logic             row_begin_frame,
  input  logic             row_begin_pairing,
  input  logic [23:0]      row_begin_k,
  input  logic [11:0]      row_begin_disp_min,
  input  logic [11:0]      row_begin_disp_max,
  input  logic [9:0]       row_begin_width_m1,
  input  logic             row_begin_dir,
  input  logic             row_stored,
  input  logic             row_stored_bank,
  input  logic             wr_en,
  input  logic             wr_bank,

  // Lanes
  output logic             row_push,
  output logic             row_bank,
  output logic [9:0]       row_width_m1,
  output logic [11:0]      row_disp_min,
  output logic [11:0]      row_disp_max,
  output logic             row_dir,
  input  logic [LANES-1:0] row_taken,
  input  logic [LANES-1:0] bank_done,
  input  logic [LANES-1:0] bank_done_bank,

  // Output stage
  output logic             rec_push,
  output logic             rec_zero,
  output logic             rec_first,
  output logic [9:0]       rec_width_m1,
  output logic [23:0]      rec_k,
  input  logic             rec_credit
);

  localparam logic [1:0] WAIT_COLOR = 2'd0;
  localparam logic [1:0] WAIT_DEPTH = 2'd1;
  localparam logic [1:0] WAIT_FIRST = 2'd2;
  localparam logic [1:0] RUN        = 2'd3;

  localparam logic [1:0] FREE      = 2'd0;
  localparam logic [1:0] WRITING   = 2'd1;
  localparam logic [1:0] STORED    = 2'd2;
  localparam logic [1:0] SEARCHING = 2'd3;

  localparam logic [10:0] MAX_REQUESTS = 11'd2047;
  localparam logic [2:0]  RECORDS      = 3'd4;

  logic             frame_q;
  logic             line_q;

  // Pairing
  logic [1:0]       pair_state_next;
  logic             repair_needed;
  logic             repair;
  logic             open_frame;
  logic             count_line;
  logic signed [2:0] lead;
  logic signed [2:0] lead_next;
  logic [1:0]       port_tag;
  logic [1:0]       event_tag;
  logic [9:0]       latest_width_m1;
  logic [9:0]       new_width_m1;

  // Request slots
  logic [1:0]       older_tag;
  logic [10:0]      older_count;
  logic             older_first;
  logic             older_zero;
  logic [9:0]       older_width_m1;
  logic [1:0]       current_tag;
  logic [10:0]      current_count;
  logic             current_first;
  logic             current_zero;
  logic [9:0]       current_width_m1;

  logic [1:0]       older_tag_next;
  logic [10:0]      older_count_next;
  logic             older_first_next;
  logic             older_zero_next;
  logic [9:0]       older_width_m1_next;
  logic [1:0]       current_tag_next;
  logic [10:0]      current_count_next;
  logic             current_first_next;
  logic             current_zero_next;
  logic [9:0]       current_width_m1_next;

  logic             answer_older;
  logic             answer_current;
  logic [10:0]      older_less;
  logic [10:0]      current_less;
  logic [10:0]      current_more;
  logic [10:0]      older_count_settled;
  logic [10:0]      current_count_settled;
  logic             older_busy;
  logic             current_busy;
  logic             older_busy_settled;
  logic             current_busy_settled;
  logic             older_busy_next;
  logic             current_busy_next;

  logic             head_valid;
  logic             head_older;
  logic [1:0]       head_tag;
  logic             head_first;
  logic             head_zero;
  logic [9:0]       head_width_m1;

  // Banks
  logic [1:0]       bank_state [2];
  logic [1:0]       bank_tag [2];
  logic             bank_drop [2];
  logic [LANES-1:0] bank_done_mask [2];
  logic             bank_clk;
  logic [23:0]      bank_k [2];
  logic [11:0]      bank_disp_min [2];
  logic [11:0]      bank_disp_max [2];
  logic [9:0]       bank_width_m1 [2];
  logic             bank_dir [2];

  logic             oldest;
  logic             rows_live;
  logic             pairing_pending;
  logic             stale_pairing;
  logic             begin_live;
  logic             begin_drop;
  logic [1:0]       writer_tag;
  logic [1:0]       begin_tag;

  // Dispatch
  logic [1:0]       oldest_state;
  logic             oldest_occupied;
  logic             oldest_stored;
  logic             oldest_drop;
  logic [1:0]       reference_tag;
  logic [1:0]       bank_distance;
  logic [1:0]       writer_distance;
  logic             bank_older;
  logic             bank_equal;
  logic             bank_newer;
  logic             writer_newer;
  logic             free_unsearched;
  logic             zero_newer;
  logic             lanes_ready;
  logic             record_ready;
  logic             send_candidate;
  logic             send_row;
  logic             send_zero;
  logic             answer;

  logic [LANES-1:0] lane_pending;
  logic [2:0]       record_free;
  logic             answer_clk;

  // Register the color pulses at the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_q <= 1'b0;
      line_q  <= 1'b0;
    end else begin
      frame_q <= color_frame;
      line_q  <= color_line;
    end
  end

  // Head request
  assign head_older    = older_busy;
  assign head_valid    = older_busy | current_busy;
  assign head_tag      = head_older ? older_tag : current_tag;
  assign head_first    = head_older ? older_first : current_first;
  assign head_zero     = head_older ? older_zero : current_zero;
  assign head_width_m1 = head_older ? older_width_m1 : current_width_m1;

  // Compare the oldest occupied bank with the head, or with the current
  // color frame when no request is outstanding. Two below counts as older.
  assign oldest_state    = bank_state[oldest];
  assign oldest_occupied = (oldest_state == WRITING) || (oldest_state == STORED);
  assign oldest_stored   = oldest_state == STORED;
  assign oldest_drop     = bank_drop[oldest];
  assign reference_tag   = head_valid ? head_tag : current_tag;
  assign bank_distance   = bank_tag[oldest] - reference_tag;
  assign writer_distance = writer_tag - head_tag;
  assign bank_older      = (head_valid || pair_state == RUN) && bank_distance[1];
  assign bank_equal      = head_valid && bank_distance == 2'd0;
  assign bank_newer      = head_valid && bank_distance == 2'd1;
  assign writer_newer    = head_valid && rows_live && writer_distance == 2'd1;

  // Dispatch table
  assign lanes_ready     = lane_pending == '0;
  assign record_ready    = record_free != '0;
  assign free_unsearched = oldest_stored && (oldest_drop || bank_older);
  assign zero_newer      = oldest_occupied ? (!oldest_drop && bank_newer) : writer_newer;

  // The record fields follow send_candidate, which needs no credit, so only
  // their clock gate and rec_push wait for the decision.
  assign send_candidate = oldest_stored && !oldest_drop && bank_equal && !head_zero;

  always_comb begin
    send_row  = 1'b0;
    send_zero = 1'b0;
    if (!free_unsearched && record_ready) begin
      if (head_valid && head_zero) begin
        send_zero = 1'b1;
      end else if (send_candidate) begin
        send_row = lanes_ready;
      end else if (zero_newer) begin
        send_zero = 1'b1;
      end
    end
  end

  assign answer = send_row | send_zero;

  // Pairing state
  assign repair_needed = older_busy || (lead < 0);
  assign repair        = pair_state[1] && (depth_repair || (frame_q && pair_state == RUN && repair_needed));
  assign open_frame    = frame_q && !repair && (pair_state == WAIT_FIRST || pair_state == RUN);
  assign count_line    = line_q && pair_state == RUN && !frame_q && !repair;
  assign event_tag     = frame_pairing ? 2'd0 : port_tag + 2'd1;
  assign new_width_m1  = frame_start ? frame_width_m1 : latest_width_m1;

  always_comb begin
    pair_state_next = pair_state;
    case (pair_state)
      WAIT_COLOR: begin
        if (frame_q && !head_valid) begin
          pair_state_next = WAIT_DEPTH;
        end
      end
      WAIT_DEPTH: begin
        if (frame_start && frame_pairing) begin
          pair_state_next = WAIT_FIRST;
        end
      end
      WAIT_FIRST: begin
        if (repair) begin
          pair_state_next = WAIT_COLOR;
        end else if (frame_q) begin
          pair_state_next = RUN;
        end
      end
      default: begin
        if (repair) begin
          pair_state_next = WAIT_COLOR;
        end
      end
    endcase
  end

  // Depth frames started at the port less color frames opened
  always_comb begin
    lead_next = lead;
    if (frame_start) begin
      if (frame_pairing) begin
        lead_next = 3'sd1;
      end else if (lead != 3'sd3) begin
        lead_next = lead + 3'sd1;
      end
    end
    if (open_frame) begin
      lead_next = lead_next - 3'sd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_state      <= WAIT_COLOR;
      color_open      <= 1'b0;
      lead            <= '0;
      port_tag        <= '0;
      latest_width_m1 <= 10'd1023;
    end else begin
      pair_state <= pair_state_next;
      color_open <= open_frame;
      lead       <= lead_next;
      if (frame_start) begin
        port_tag        <= event_tag;
        latest_width_m1 <= frame_width_m1;
      end
    end
  end

  // Request slots.
  // The counts after a row start and a line are prepared ahead, so the
  // dispatch decision only picks one of them.
  assign answer_older   = answer & head_older;
  assign answer_current = answer & ~head_older;
  assign older_less     = older_count - 11'd1;
  assign current_less   = current_count - 11'd1;
  assign current_more   = (current_count == MAX_REQUESTS) ? current_count : current_count + 11'd1;

  // Keep a flag for each nonzero count, so the head is known from a flop
  assign older_busy_settled   = older_busy & ~(answer_older & (older_count == 11'd1));
  assign current_busy_settled = (current_busy & ~(answer_current & (current_count == 11'd1))) | count_line;

  always_comb begin
    older_count_settled = answer_older ? older_less : older_count;
    case ({answer_current, count_line})
      2'b10:   current_count_settled = current_less;
      2'b01:   current_count_settled = current_more;
      default: current_count_settled = current_count;
    endcase
  end

  always_comb begin
    older_busy_next       = older_busy_settled;
    current_busy_next     = current_busy_settled;
    older_tag_next        = older_tag;
    older_count_next      = older_count_settled;
    older_first_next      = older_first & ~answer_older;
    older_zero_next       = older_zero;
    older_width_m1_next   = older_width_m1;
    current_tag_next      = current_tag;
    current_count_next    = current_count_settled;
    current_first_next    = current_first & ~answer_current;
    current_zero_next     = current_zero;
    current_width_m1_next = current_width_m1;

    // Take the width of a depth frame that starts after its color frame
    if (frame_start) begin
      if (!older_zero && older_tag == event_tag) begin
        older_width_m1_next = frame_width_m1;
      end
      if (!current_zero && current_tag == event_tag) begin
        current_width_m1_next = frame_width_m1;
      end
    end

    // Open a color frame or re-pair
    if (open_frame) begin
      older_busy_next       = current_busy_settled;
      current_busy_next     = line_q;
      older_tag_next        = current_tag_next;
      older_count_next      = current_count_next;
      older_first_next      = current_first_next;
      older_zero_next       = current_zero_next;
      older_width_m1_next   = current_width_m1_next;
      current_tag_next      = (pair_state == RUN) ? current_tag + 2'd1 : 2'd0;
      current_count_next    = {10'd0, line_q};
      current_first_next    = 1'b1;
      current_zero_next     = 1'b0;
      current_width_m1_next = new_width_m1;
    end else if (repair) begin
      older_zero_next   = 1'b1;
      current_zero_next = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      older_busy       <= 1'b0;
      current_busy     <= 1'b0;
      older_tag        <= '0;
      older_count      <= '0;
      older_first      <= 1'b0;
      older_zero       <= 1'b0;
      older_width_m1   <= 10'd1023;
      current_tag      <= '0;
      current_count    <= '0;
      current_first    <= 1'b0;
      current_zero     <= 1'b0;
      current_width_m1 <= 10'd1023;
    end else begin
      older_busy       <= older_busy_next;
      current_busy     <= current_busy_next;
      older_tag        <= older_tag_next;
      older_count      <= older_count_next;
      older_first      <= older_first_next;
      older_zero       <= older_zero_next;
      older_width_m1   <= older_width_m1_next;
      current_tag      <= current_tag_next;
      current_count    <= current_count_next;
      current_first    <= current_first_next;
      current_zero     <= current_zero_next;
      current_width_m1 <= current_width_m1_next;
    end
  end

  // Rows begun before the row that carries the pairing start are dropped.
  // A pairing start still in flight at a re-pairing is stale, and its row
  // is dropped too.
  assign begin_live = row_begin && row_begin_pairing && !stale_pairing;
  assign begin_drop = !(rows_live || begin_live) || repair;
  assign begin_tag  = begin_live ? 2'd0 : (row_begin_frame ? writer_tag + 2'd1 : writer_tag);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_live       <= 1'b0;
      pairing_pending <= 1'b0;
      stale_pairing   <= 1'b0;
      writer_tag      <= '0;
    end else begin
      if (repair) begin
        rows_live <= 1'b0;
      end else if (begin_live) begin
        rows_live <= 1'b1;
      end

      if (repair) begin
        stale_pairing   <= pairing_pending && !begin_live;
        pairing_pending <= 1'b0;
      end else begin
        if (row_begin && row_begin_pairing && stale_pairing) begin
          stale_pairing <= 1'b0;
        end
        if (frame_start && frame_pairing) begin
          pairing_pending <= 1'b1;
        end else if (begin_live) begin
          pairing_pending <= 1'b0;
        end
      end

      if (row_begin) begin
        writer_tag <= begin_tag;
      end
    end
  end

  // Bank states
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [1:0] state_next;

    always_comb begin
      state_next = bank_state[bank];
      if (row_begin && row_begin_bank == bank) begin
        state_next = WRITING;
      end else if (row_stored && row_stored_bank == bank) begin
        state_next = STORED;
      end else if (oldest == bank && free_unsearched) begin
        state_next = FREE;
      end else if (oldest == bank && send_row) begin
        state_next = SEARCHING;
      end else if (bank_state[bank] == SEARCHING && bank_done_mask[bank] == '1) begin
        state_next = FREE;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_state[bank]     <= FREE;
        bank_tag[bank]       <= '0;
        bank_drop[bank]      <= 1'b0;
        bank_done_mask[bank] <= '0;
      end else begin
        bank_state[bank] <= state_next;

        if (row_begin && row_begin_bank == bank) begin
          bank_tag[bank]  <= begin_tag;
          bank_drop[bank] <= begin_drop;
        end else if (repair && (state_next == WRITING || state_next == STORED)) begin
          bank_drop[bank] <= 1'b1;
        end

        // Collect the lanes' last reads
        if (bank_state[bank] == SEARCHING && bank_done_mask[bank] == '1) begin
          bank_done_mask[bank] <= '0;
        end else begin
          for (int lane = 0; lane < LANES; lane++) begin
            if (bank_done[lane] && bank_done_bank[lane] == bank) begin
              bank_done_mask[bank][lane] <= 1'b1;
            end
          end
        end
      end
    end

    assign bank_free[bank] = bank_state[bank] == FREE;
  end

  // Bank descriptors, clocked on a row begin and in reset
  dru_clock_gate u_bank_gate (
    .clk     (clk),
    .enable  (row_begin | ~rst_n),
    .scan_en (scan_en),
    .gclk    (bank_clk)
  );

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int bank = 0; bank < 2; bank++) begin
        bank_k[bank]        <= '0;
        bank_disp_min[bank] <= '0;
        bank_disp_max[bank] <= '0;
        bank_width_m1[bank] <= '0;
        bank_dir[bank]      <= 1'b0;
      end
    end else if (row_begin) begin
      bank_k[row_begin_bank]        <= row_begin_k;
      bank_disp_min[row_begin_bank] <= row_begin_disp_min;
      bank_disp_max[row_begin_bank] <= row_begin_disp_max;
      bank_width_m1[row_begin_bank] <= row_begin_width_m1;
      bank_dir[row_begin_bank]      <= row_begin_dir;
    end
  end

  // Oldest occupied bank, lane next-row registers and record credits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      oldest       <= 1'b0;
      lane_pending <= '0;
      record_free  <= RECORDS;
    end else begin
      if (free_unsearched || send_row) begin
        oldest <= ~oldest;
      end
      if (send_row) begin
        lane_pending <= '1;
      end else begin
        lane_pending <= lane_pending & ~row_taken;
      end
      record_free <= record_free - 3'(answer) + 3'(rec_credit);
    end
  end

  // Rows to the lanes and records to the output stage. The lanes and the
  // output stage read the fields only with row_push or rec_push, so the
  // fields are clocked only on an answer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_push <= 1'b0;
      rec_push <= 1'b0;
    end else begin
      row_push <= send_row;
      rec_push <= answer;
    end
  end

  dru_clock_gate u_answer_gate (
    .clk     (clk),
    .enable  (answer | ~rst_n),
    .scan_en (scan_en),
    .gclk    (answer_clk)
  );

  always_ff @(posedge answer_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_bank     <= 1'b0;
      row_width_m1 <= '0;
      row_disp_min <= '0;
      row_disp_max <= '0;
      row_dir      <= 1'b0;
      rec_zero     <= 1'b0;
      rec_first    <= 1'b0;
      rec_width_m1 <= '0;
      rec_k        <= '0;
    end else begin
      row_bank     <= oldest;
      row_width_m1 <= bank_width_m1[oldest];
      row_disp_min <= bank_disp_min[oldest];
      row_disp_max <= bank_disp_max[oldest];
      row_dir      <= bank_dir[oldest];
      rec_zero     <= ~send_candidate;
      rec_first    <= head_first;
      rec_width_m1 <= send_candidate ? bank_width_m1[oldest] : head_width_m1;
      rec_k        <= send_candidate ? bank_k[oldest] : '0;
    end
  end

  // Invariants
  assert property (@(posedge clk) disable iff (!rst_n)
                   older_busy == (older_count != '0) && current_busy == (current_count != '0))
    else $error("request flags disagree with the counts");
  assert property (@(posedge clk) disable iff (!rst_n) !row_begin || bank_state[row_begin_bank] == FREE)
    else $error("row begun in a bank that is not free");
  assert property (@(posedge clk) disable iff (!rst_n) !row_stored || bank_state[row_stored_bank] == WRITING)
    else $error("row stored in a bank that is not being written");
  assert property (@(posedge clk) disable iff (!rst_n) !wr_en || bank_state[wr_bank] == WRITING)
    else $error("write into bank %0d, which is not being written", wr_bank);
  assert property (@(posedge clk) disable iff (!rst_n) !send_row || lane_pending == '0)
    else $error("row pushed while a lane's next row is full");
  assert property (@(posedge clk) disable iff (!rst_n) (row_taken & ~lane_pending) == '0)
    else $error("row taken with no row offered");
  assert property (@(posedge clk) disable iff (!rst_n) record_free <= RECORDS)
    else $error("row record credits above four");
  assert property (@(posedge clk) disable iff (!rst_n) !(answer && record_free == '0))
    else $error("row record sent without a credit");
  assert property (@(posedge clk) disable iff (!rst_n)
                   pair_state != RUN || port_tag - current_tag != 2'd2)
    else $error("depth frame tag %0d is two from color frame tag %0d", port_tag, current_tag);
  assert property (@(posedge clk) disable iff (!rst_n)
                   oldest_occupied || !(bank_state[~oldest] == WRITING || bank_state[~oldest] == STORED))
    else $error("occupied bank behind a bank that is not occupied");
  assert property (@(posedge clk) disable iff (!rst_n) !(repair && pairing_pending && stale_pairing))
    else $error("second stale pairing start");

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_check
    assert property (@(posedge clk) disable iff (!rst_n)
                     !bank_done[lane] || bank_state[bank_done_bank[lane]] == SEARCHING)
      else $error("lane %0d finished a bank that is not being searched", lane);
  end

endmodule
