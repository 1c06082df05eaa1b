// Row writer

module dru_row_writer #(
  parameter int WORD_SLOTS = 20
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Depth converter
  input  logic        conv_valid,
  input  logic [11:0] conv_disp,
  input  logic [2:0]  conv_side,

  // Frame descriptor from the configuration
  input  logic        desc_push,
  input  logic [23:0] desc_k,
  input  logic [11:0] desc_disp_min,
  input  logic [11:0] desc_disp_max,
  input  logic [9:0]  desc_width_m1,
  input  logic        desc_dir,

  // Credits back to the configuration
  output logic        word_credit,
  output logic        desc_credit,

  // Write bus, first hop
  output logic        wr_en,
  output logic        wr_bank,
  output logic [7:0]  wr_addr,
  output logic [47:0] wr_data,

  // Row control
  input  logic [1:0]  bank_free,
  output logic        row_begin,
  output logic        row_begin_bank,
  output logic        row_begin_frame,
  output logic        row_begin_pairing,
  output logic [23:0] row_begin_k,
  output logic [11:0] row_begin_disp_min,
  output logic [11:0] row_begin_disp_max,
  output logic [9:0]  row_begin_width_m1,
  output logic        row_begin_dir,
  output logic        row_stored,
  output logic        row_stored_bank
);

  localparam int DESC_SLOTS = 2;
  localparam int DESC_W     = 59;

  typedef enum logic [1:0] {
    IDLE,
    OPEN,
    DISCARD,
    PAD
  } writer_state_t;

  localparam int STORE_SLOTS = WORD_SLOTS - 1;

  logic [STORE_SLOTS-1:0] word_clk;
  logic [DESC_SLOTS-1:0] desc_clk;
  logic                row_clk;
  logic                bus_clk;

  logic [14:0]         word_mem [STORE_SLOTS];
  logic [4:0]          word_wr;
  logic [4:0]          word_rd;
  logic [4:0]          word_count;
  logic                word_pop;
  logic                head_free;
  logic                store_push;
  logic                store_pop;

  logic [DESC_W-1:0]   desc_mem [DESC_SLOTS];
  logic                desc_wr;
  logic                desc_rd;
  logic [1:0]          desc_count;
  logic                desc_pop;
  logic [DESC_W-1:0]   desc_head;

  logic                head_valid;
  logic [14:0]         head_word;
  logic [11:0]         head_disp;
  logic                head_last;
  logic                head_frame;
  logic                head_pairing;

  writer_state_t       state;
  writer_state_t       state_next;
  logic                next_bank;
  logic [9:0]          column;
  logic [9:0]          column_next;
  logic [35:0]         pack;
  logic [35:0]         pack_next;
  logic [7:0]          pad_addr;
  logic [7:0]          pad_addr_next;
  logic [7:0]          last_word;
  logic [47:0]         packed_word;

  logic                start_row;
  logic                emit;
  logic [7:0]          emit_addr;
  logic [47:0]         emit_data;
  logic                complete;
  logic                row_done;

  logic                done_hop1;
  logic                done_hop2;
  logic                done_bank1;
  logic                done_bank2;

  // The word FIFO is a head register in front of a storage ring, so the
  // row logic starts from a flop and not from the ring's read mux.
  assign head_free  = ~head_valid | word_pop;
  assign store_pop  = head_free & (word_count != '0);
  assign store_push = conv_valid & ~(head_free & (word_count == '0));

  // FIFO storage, one clock gate a slot
  for (genvar slot = 0; slot < STORE_SLOTS; slot++) begin : g_word
    dru_clock_gate u_word_gate (
      .clk     (clk),
      .enable  ((store_push & (word_wr == 5'(slot))) | ~rst_n),
      .scan_en (scan_en),
      .gclk    (word_clk[slot])
    );

    always_ff @(posedge word_clk[slot] or negedge rst_n) begin
      if (!rst_n)
        word_mem[slot] <= '0;
      else
        word_mem[slot] <= {conv_side, conv_disp};
    end
  end

  for (genvar slot = 0; slot < DESC_SLOTS; slot++) begin : g_desc
    dru_clock_gate u_desc_gate (
      .clk     (clk),
      .enable  ((desc_push & (desc_wr == 1'(slot))) | ~rst_n),
      .scan_en (scan_en),
      .gclk    (desc_clk[slot])
    );

    always_ff @(posedge desc_clk[slot] or negedge rst_n) begin
      if (!rst_n)
        desc_mem[slot] <= '0;
      else
        desc_mem[slot] <= {desc_k, desc_disp_min, desc_disp_max, desc_width_m1, desc_dir};
    end
  end

  // FIFO pointers and head register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_wr    <= '0;
      word_rd    <= '0;
      word_count <= '0;
      head_valid <= 1'b0;
      head_word  <= '0;
      desc_wr    <= 1'b0;
      desc_rd    <= 1'b0;
      desc_count <= '0;
    end else begin
      if (store_push) begin
        word_wr <= (word_wr == 5'(STORE_SLOTS - 1)) ? '0 : word_wr + 5'd1;
      end
      if (store_pop) begin
        word_rd <= (word_rd == 5'(STORE_SLOTS - 1)) ? '0 : word_rd + 5'd1;
      end
      word_count <= word_count + 5'(store_push) - 5'(store_pop);

      if (head_free) begin
        head_valid <= store_pop | conv_valid;
        head_word  <= store_pop ? word_mem[word_rd] : {conv_side, conv_disp};
      end

      if (desc_push) begin
        desc_wr <= ~desc_wr;
      end
      if (desc_pop) begin
        desc_rd <= ~desc_rd;
      end
      desc_count <= desc_count + 2'(desc_push) - 2'(desc_pop);
    end
  end

  assign head_disp    = head_word[11:0];
  assign head_last    = head_word[12];
  assign head_frame   = head_word[13];
  assign head_pairing = head_word[14];
  assign desc_head    = desc_mem[desc_rd];

  // Row state machine
  assign last_word = row_begin_width_m1[9:2];

  // Place the disparity with constant selects. Yosys writes a variable
  // part-select as a partly out-of-range select, which Verilator reads as zero.
  always_comb begin
    packed_word = {12'd0, pack};
    case (column[1:0])
      2'd0:    packed_word[11:0]  = head_disp;
      2'd1:    packed_word[23:12] = head_disp;
      2'd2:    packed_word[35:24] = head_disp;
      default: packed_word[47:36] = head_disp;
    endcase
  end

  always_comb begin
    state_next    = state;
    column_next   = column;
    pack_next     = pack;
    pad_addr_next = pad_addr;
    word_pop      = 1'b0;
    start_row     = 1'b0;
    emit          = 1'b0;
    emit_addr     = column[9:2];
    emit_data     = packed_word;
    complete      = 1'b0;
    row_done      = 1'b0;

    case (state)
      IDLE: begin
        if (head_valid && bank_free[next_bank]) begin
          start_row   = 1'b1;
          column_next = '0;
          pack_next   = '0;
          state_next  = OPEN;
        end
      end

      OPEN: begin
        if (head_valid) begin
          if (head_frame && column != '0) begin
            // Close the row at a frame start and pad it from the open word
            pad_addr_next = column[9:2];
            state_next    = PAD;
          end else begin
            word_pop    = 1'b1;
            column_next = column + 10'd1;
            emit        = (column[1:0] == 2'd3) || (column == row_begin_width_m1) || head_last;
            pack_next   = emit ? '0 : packed_word[35:0];
            complete    = emit && (column[9:2] == last_word);
            row_done    = complete && head_last;
            if (complete && head_last) begin
              state_next = IDLE;
            end else if (complete) begin
              state_next = DISCARD;
            end else if (head_last) begin
              pad_addr_next = column[9:2] + 8'd1;
              state_next    = PAD;
            end
          end
        end
      end

      PAD: begin
        emit          = 1'b1;
        emit_addr     = pad_addr;
        emit_data     = {12'd0, pack};
        pack_next     = '0;
        pad_addr_next = pad_addr + 8'd1;
        if (pad_addr == last_word) begin
          row_done   = 1'b1;
          state_next = IDLE;
        end
      end

      // Hold the full row as open until its tlast or the next frame start
      DISCARD: begin
        if (head_valid) begin
          if (head_frame) begin
            row_done   = 1'b1;
            state_next = IDLE;
          end else begin
            word_pop = 1'b1;
            if (head_last) begin
              row_done   = 1'b1;
              state_next = IDLE;
            end
          end
        end
      end

      default: state_next = IDLE;
    endcase
  end

  assign desc_pop = start_row & head_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      next_bank <= 1'b0;
      column    <= '0;
      pack      <= '0;
      pad_addr  <= '0;
    end else begin
      state     <= state_next;
      column    <= column_next;
      pack      <= pack_next;
      pad_addr  <= pad_addr_next;
      if (start_row) begin
        next_bank <= ~next_bank;
      end
    end
  end

  // Row begin and the frame descriptor of the open row.
  // Row control copies the descriptor in the cycle after row_begin.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      row_begin <= 1'b0;
    else
      row_begin <= start_row;
  end

  dru_clock_gate u_row_gate (
    .clk     (clk),
    .enable  (start_row | ~rst_n),
    .scan_en (scan_en),
    .gclk    (row_clk)
  );

  always_ff @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_begin_bank     <= 1'b0;
      row_begin_frame    <= 1'b0;
      row_begin_pairing  <= 1'b0;
      row_begin_k        <= '0;
      row_begin_disp_min <= '0;
      row_begin_disp_max <= 12'd4095;
      row_begin_width_m1 <= 10'd1023;
      row_begin_dir      <= 1'b0;
    end else begin
      row_begin_bank    <= next_bank;
      row_begin_frame   <= head_frame;
      row_begin_pairing <= head_pairing;
      if (desc_pop) begin
        {row_begin_k, row_begin_disp_min, row_begin_disp_max, row_begin_width_m1, row_begin_dir}
          <= desc_head;
      end
    end
  end

  // Write bus, first hop. The lanes take address and data only with wr_en.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en   <= 1'b0;
      wr_bank <= 1'b0;
    end else begin
      wr_en   <= emit;
      wr_bank <= row_begin_bank;
    end
  end

  dru_clock_gate u_bus_gate (
    .clk     (clk),
    .enable  (emit | ~rst_n),
    .scan_en (scan_en),
    .gclk    (bus_clk)
  );

  always_ff @(posedge bus_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_addr <= '0;
      wr_data <= '0;
    end else begin
      wr_addr <= emit_addr;
      wr_data <= emit_data;
    end
  end

  // Report a row stored once its input row has closed and its last word has
  // passed the lanes' second hop and the macro edge behind it, so the first
  // search read finds it written.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_hop1       <= 1'b0;
      done_hop2       <= 1'b0;
      done_bank1      <= 1'b0;
      done_bank2      <= 1'b0;
      row_stored      <= 1'b0;
      row_stored_bank <= 1'b0;
    end else begin
      done_hop1       <= row_done;
      done_bank1      <= row_begin_bank;
      done_hop2       <= done_hop1;
      done_bank2      <= done_bank1;
      row_stored      <= done_hop2;
      row_stored_bank <= done_bank2;
    end
  end

  // Credits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_credit <= 1'b0;
      desc_credit <= 1'b0;
    end else begin
      word_credit <= word_pop;
      desc_credit <= desc_pop;
    end
  end

  // FIFO bounds
  assert property (@(posedge clk) disable iff (!rst_n) !(store_push && !store_pop && word_count == 5'(STORE_SLOTS)))
    else $error("writer FIFO overflow");
  assert property (@(posedge clk) disable iff (!rst_n) !(desc_push && desc_count == 2'(DESC_SLOTS)))
    else $error("descriptor FIFO overflow");
  assert property (@(posedge clk) disable iff (!rst_n) !(desc_pop && desc_count == '0))
    else $error("frame start without a descriptor");

endmodule
