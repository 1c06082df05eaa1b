// Output stage

module dru_output #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  rec_push,
  input  logic                  rec_zero,
  input  logic                  rec_first,
  input  logic [9:0]            rec_width_m1,
  input  logic [23:0]           rec_k,
  output logic                  rec_credit,
  input  logic [LANES-1:0]      res_valid,
  input  logic [LANES-1:0][11:0] res_disp,
  output logic [LANES-1:0]      res_credit,
  output logic [15:0]           m_isp_tdata,
  output logic                  m_isp_tuser,
  output logic                  m_isp_tlast,
  output logic                  m_isp_tvalid,
  input  logic                  m_isp_tready
);

  localparam int RECORDS        = 4;
  localparam int RESULTS        = 4;
  localparam int CONVERT_Q_W    = 16;
  localparam int CONVERT_BITS   = 1;
  localparam int CONVERT_LATENCY = CONVERT_Q_W / CONVERT_BITS + 2;
  localparam int FIFO_DEPTH     = CONVERT_LATENCY + 3;
  localparam int WORD_W         = 18;

  // Row record queue
  logic         record_gclk;
  logic         record_zero [RECORDS];
  logic         record_first [RECORDS];
  logic [9:0]   record_width_m1 [RECORDS];
  logic [23:0]  record_k [RECORDS];
  logic [1:0]   record_wr_ptr;
  logic [1:0]   record_rd_ptr;
  logic [2:0]   record_count;
  logic         head_valid;
  logic         head_zero;
  logic         head_first;
  logic [9:0]   head_width_m1;
  logic [23:0]  head_k;

  // Lane result FIFOs
  logic         result_valid [LANES];
  logic [11:0]  result_disp [LANES];
  logic [11:0]  lane_data [LANES][RESULTS];
  logic [1:0]   lane_wr_ptr [LANES];
  logic [1:0]   lane_rd_ptr [LANES];
  logic [2:0]   lane_count [LANES];
  logic [LANES-1:0] lane_pop;
  logic [LANES-1:0] lane_clk;

  // Raster merge
  logic [9:0]   column;
  logic [1:0]   merge_lane;
  logic         lane_ready;
  logic [11:0]  lane_head;
  logic         issue;
  logic         last;
  logic [11:0]  disparity;
  logic [1:0]   sideband;

  // Output converter
  logic         convert_valid;
  logic [15:0]  convert_depth;
  logic [1:0]   convert_side;

  // Output FIFO and skid buffer
  logic [FIFO_DEPTH-1:0] fifo_clk;
  logic [WORD_W-1:0]     fifo_data [FIFO_DEPTH];
  logic [4:0]            fifo_wr_ptr;
  logic [4:0]            fifo_rd_ptr;
  logic [4:0]            fifo_count;
  logic [4:0]            fifo_credits;
  logic                  fifo_pop;
  logic [WORD_W-1:0]     fifo_head;
  logic                  spare_valid;
  logic [WORD_W-1:0]     spare_word;
  logic                  take;

  // Record storage clock
  dru_clock_gate u_record_gate (
    .clk     (clk),
    .enable  (rec_push),
    .scan_en (scan_en),
    .gclk    (record_gclk)
  );

  // Record storage
  always_ff @(posedge record_gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < RECORDS; entry++) begin
        record_zero[entry] <= 1'b0;
        record_first[entry] <= 1'b0;
        record_width_m1[entry] <= '0;
        record_k[entry] <= '0;
      end
    end else begin
      for (int entry = 0; entry < RECORDS; entry++) begin
        if (record_wr_ptr == 2'(entry)) begin
          record_zero[entry] <= rec_zero;
          record_first[entry] <= rec_first;
          record_width_m1[entry] <= rec_width_m1;
          record_k[entry] <= rec_k;
        end
      end
    end
  end

  // Record pointers and credit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_wr_ptr <= '0;
      record_rd_ptr <= '0;
      record_count <= '0;
      rec_credit <= 1'b0;
    end else begin
      rec_credit <= issue & last;
      if (rec_push) begin
        record_wr_ptr <= record_wr_ptr + 2'd1;
      end
      if (issue && last) begin
        record_rd_ptr <= record_rd_ptr + 2'd1;
      end
      if (rec_push && !(issue && last)) begin
        record_count <= record_count + 3'd1;
      end else if (!rec_push && issue && last) begin
        record_count <= record_count - 3'd1;
      end
    end
  end

  // Head record
  always_comb begin
    head_valid = record_count != '0;
    head_zero = record_zero[record_rd_ptr];
    head_first = record_first[record_rd_ptr];
    head_width_m1 = record_width_m1[record_rd_ptr];
    head_k = record_k[record_rd_ptr];
  end

  // Register lane results, then queue them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        result_valid[lane] <= 1'b0;
        lane_wr_ptr[lane] <= '0;
        lane_rd_ptr[lane] <= '0;
        lane_count[lane] <= '0;
      end
      res_credit <= '0;
    end else begin
      res_credit <= lane_pop;
      for (int lane = 0; lane < LANES; lane++) begin
        result_valid[lane] <= res_valid[lane];
        if (result_valid[lane]) begin
          lane_wr_ptr[lane] <= lane_wr_ptr[lane] + 2'd1;
        end
        if (lane_pop[lane]) begin
          lane_rd_ptr[lane] <= lane_rd_ptr[lane] + 2'd1;
        end
        if (result_valid[lane] && !lane_pop[lane]) begin
          lane_count[lane] <= lane_count[lane] + 3'd1;
        end else if (!result_valid[lane] && lane_pop[lane]) begin
          lane_count[lane] <= lane_count[lane] - 3'd1;
        end
      end
    end
  end

  // Result data of a lane, clocked in the two cycles of each result
  for (genvar lane = 0; lane < LANES; lane++) begin : g_result
    dru_clock_gate u_result_gate (
      .clk     (clk),
      .enable  (res_valid[lane] | result_valid[lane] | ~rst_n),
      .scan_en (scan_en),
      .gclk    (lane_clk[lane])
    );

    always_ff @(posedge lane_clk[lane] or negedge rst_n) begin
      if (!rst_n) begin
        result_disp[lane] <= '0;
        for (int entry = 0; entry < RESULTS; entry++) begin
          lane_data[lane][entry] <= '0;
        end
      end else begin
        result_disp[lane] <= res_disp[lane];
        if (result_valid[lane]) begin
          lane_data[lane][lane_wr_ptr[lane]] <= result_disp[lane];
        end
      end
    end
  end

  // Select the lane of this column
  always_comb begin
    lane_ready = 1'b0;
    lane_head = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (merge_lane == 2'(lane)) begin
        lane_ready = lane_count[lane] != '0;
        lane_head = lane_data[lane][lane_rd_ptr[lane]];
      end
    end
  end

  // Issue one word a cycle with a free output FIFO slot
  always_comb begin
    issue = head_valid && fifo_credits != '0 && (head_zero || lane_ready);
    last = column == head_width_m1;
    disparity = head_zero ? 12'd0 : lane_head;
    sideband = {head_first && column == '0, last};
    for (int lane = 0; lane < LANES; lane++) begin
      lane_pop[lane] = issue && !head_zero && merge_lane == 2'(lane);
    end
  end

  // Column and lane counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column <= '0;
      merge_lane <= '0;
    end else if (issue) begin
      if (last) begin
        column <= '0;
        merge_lane <= '0;
      end else begin
        column <= column + 10'd1;
        if (merge_lane == 2'(LANES - 1)) begin
          merge_lane <= '0;
        end else begin
          merge_lane <= merge_lane + 2'd1;
        end
      end
    end
  end

  // Disparity back to depth
  dru_reciprocal #(
    .NUM_W          (24),
    .DEN_W          (12),
    .Q_W            (CONVERT_Q_W),
    .SIDE_W         (2),
    .BITS_PER_STAGE (CONVERT_BITS)
  ) u_convert (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (issue),
    .in_num    (head_k),
    .in_den    (disparity),
    .in_side   (sideband),
    .out_valid (convert_valid),
    .out_quo   (convert_depth),
    .out_side  (convert_side)
  );

  // Output FIFO storage, one clock gate an entry
  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_fifo
    dru_clock_gate u_fifo_gate (
      .clk     (clk),
      .enable  ((convert_valid & (fifo_wr_ptr == 5'(entry))) | ~rst_n),
      .scan_en (scan_en),
      .gclk    (fifo_clk[entry])
    );

    always_ff @(posedge fifo_clk[entry] or negedge rst_n) begin
      if (!rst_n)
        fifo_data[entry] <= '0;
      else
        fifo_data[entry] <= {convert_side, convert_depth};
    end
  end

  // Pop into the skid buffer only while its spare entry is free
  always_comb begin
    fifo_pop = fifo_count != '0 && !spare_valid;
    fifo_head = fifo_data[fifo_rd_ptr];
  end

  // Output FIFO pointers and credits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_wr_ptr <= '0;
      fifo_rd_ptr <= '0;
      fifo_count <= '0;
      fifo_credits <= 5'(FIFO_DEPTH);
    end else begin
      if (convert_valid) begin
        fifo_wr_ptr <= fifo_wr_ptr == 5'(FIFO_DEPTH - 1) ? '0 : fifo_wr_ptr + 5'd1;
      end
      if (fifo_pop) begin
        fifo_rd_ptr <= fifo_rd_ptr == 5'(FIFO_DEPTH - 1) ? '0 : fifo_rd_ptr + 5'd1;
      end
      if (convert_valid && !fifo_pop) begin
        fifo_count <= fifo_count + 5'd1;
      end else if (!convert_valid && fifo_pop) begin
        fifo_count <= fifo_count - 5'd1;
      end
      if (issue && !fifo_pop) begin
        fifo_credits <= fifo_credits - 5'd1;
      end else if (!issue && fifo_pop) begin
        fifo_credits <= fifo_credits + 5'd1;
      end
    end
  end

  // Skid buffer at the ISP port
  assign take = m_isp_tvalid && m_isp_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_isp_tvalid <= 1'b0;
      m_isp_tdata <= '0;
      m_isp_tuser <= 1'b0;
      m_isp_tlast <= 1'b0;
      spare_valid <= 1'b0;
      spare_word <= '0;
    end else if (take || !m_isp_tvalid) begin
      if (spare_valid) begin
        m_isp_tvalid <= 1'b1;
        {m_isp_tuser, m_isp_tlast, m_isp_tdata} <= spare_word;
        spare_valid <= 1'b0;
      end else if (fifo_pop) begin
        m_isp_tvalid <= 1'b1;
        {m_isp_tuser, m_isp_tlast, m_isp_tdata} <= fifo_head;
      end else begin
        m_isp_tvalid <= 1'b0;
      end
    end else if (fifo_pop) begin
      spare_valid <= 1'b1;
      spare_word <= fifo_head;
    end
  end

endmodule
