// Nampula-DRU top

module nampula_dru #(
  parameter int LANES = 4
) (
  input  logic        clk_core,
  input  logic        rst_n,

  input  logic [15:0] s_depth_tdata,
  input  logic [1:0]  s_depth_tuser,
  input  logic        s_depth_tlast,
  input  logic        s_depth_tvalid,
  output logic        s_depth_tready,

  input  logic        color_frame,
  input  logic        color_line,

  output logic [15:0] m_isp_tdata,
  output logic        m_isp_tuser,
  output logic        m_isp_tlast,
  output logic        m_isp_tvalid,
  input  logic        m_isp_tready,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int WORD_SLOTS = 20;

  logic                   rst_sync_n;

  // Configuration to converter, writer and row control
  logic [1:0]             pair_state;
  logic                   color_open;
  logic                   depth_repair;
  logic                   conv_in_valid;
  logic [23:0]            conv_in_num;
  logic [15:0]            conv_in_den;
  logic [2:0]             conv_in_side;
  logic                   conv_out_valid;
  logic [11:0]            conv_out_disp;
  logic [2:0]             conv_out_side;
  logic                   desc_push;
  logic                   desc_pairing;
  logic [23:0]            desc_k;
  logic [11:0]            desc_disp_min;
  logic [11:0]            desc_disp_max;
  logic [9:0]             desc_width_m1;
  logic                   desc_dir;
  logic                   word_credit;
  logic                   desc_credit;

  // Write bus, first hop
  logic                   wr_en;
  logic                   wr_bank;
  logic [7:0]             wr_addr;
  logic [47:0]            wr_data;

  // Writer to row control
  logic [1:0]             bank_free;
  logic                   row_begin;
  logic                   row_begin_bank;
  logic                   row_begin_frame;
  logic                   row_begin_pairing;
  logic [23:0]            row_begin_k;
  logic [11:0]            row_begin_disp_min;
  logic [11:0]            row_begin_disp_max;
  logic [9:0]             row_begin_width_m1;
  logic                   row_begin_dir;
  logic                   row_stored;
  logic                   row_stored_bank;

  // Row control to lanes and output stage
  logic                   row_push;
  logic                   row_bank;
  logic [9:0]             row_width_m1;
  logic [11:0]            row_disp_min;
  logic [11:0]            row_disp_max;
  logic                   row_dir;
  logic [LANES-1:0]       row_taken;
  logic [LANES-1:0]       bank_done;
  logic [LANES-1:0]       bank_done_bank;
  logic                   rec_push;
  logic                   rec_zero;
  logic                   rec_first;
  logic [9:0]             rec_width_m1;
  logic [23:0]            rec_k;
  logic                   rec_credit;

  // Lane results
  logic [LANES-1:0]       res_valid;
  logic [LANES-1:0][11:0] res_disp;
  logic [LANES-1:0]       res_credit;

  // Chains are stitched in the layout
  assign scan_out = '0;

  dru_reset_sync u_reset_sync (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  dru_config #(
    .WORD_SLOTS (WORD_SLOTS)
  ) u_config (
    .clk            (clk_core),
    .rst_n          (rst_sync_n),
    .scan_en        (scan_en),
    .s_depth_tdata  (s_depth_tdata),
    .s_depth_tuser  (s_depth_tuser),
    .s_depth_tlast  (s_depth_tlast),
    .s_depth_tvalid (s_depth_tvalid),
    .s_depth_tready (s_depth_tready),
    .pair_state     (pair_state),
    .color_open     (color_open),
    .depth_repair   (depth_repair),
    .word_credit    (word_credit),
    .desc_credit    (desc_credit),
    .conv_valid     (conv_in_valid),
    .conv_num       (conv_in_num),
    .conv_den       (conv_in_den),
    .conv_side      (conv_in_side),
    .desc_push      (desc_push),
    .desc_pairing   (desc_pairing),
    .desc_k         (desc_k),
    .desc_disp_min  (desc_disp_min),
    .desc_disp_max  (desc_disp_max),
    .desc_width_m1  (desc_width_m1),
    .desc_dir       (desc_dir)
  );

  dru_reciprocal #(
    .NUM_W          (24),
    .DEN_W          (16),
    .Q_W            (12),
    .SIDE_W         (3),
    .BITS_PER_STAGE (1)
  ) u_depth_converter (
    .clk       (clk_core),
    .rst_n     (rst_sync_n),
    .scan_en   (scan_en),
    .in_valid  (conv_in_valid),
    .in_num    (conv_in_num),
    .in_den    (conv_in_den),
    .in_side   (conv_in_side),
    .out_valid (conv_out_valid),
    .out_quo   (conv_out_disp),
    .out_side  (conv_out_side)
  );

  dru_row_writer #(
    .WORD_SLOTS (WORD_SLOTS)
  ) u_row_writer (
    .clk                (clk_core),
    .rst_n              (rst_sync_n),
    .scan_en            (scan_en),
    .conv_valid         (conv_out_valid),
    .conv_disp          (conv_out_disp),
    .conv_side          (conv_out_side),
    .desc_push          (desc_push),
    .desc_k             (desc_k),
    .desc_disp_min      (desc_disp_min),
    .desc_disp_max      (desc_disp_max),
    .desc_width_m1      (desc_width_m1),
    .desc_dir           (desc_dir),
    .word_credit        (word_credit),
    .desc_credit        (desc_credit),
    .wr_en              (wr_en),
    .wr_bank            (wr_bank),
    .wr_addr            (wr_addr),
    .wr_data            (wr_data),
    .bank_free          (bank_free),
    .row_begin          (row_begin),
    .row_begin_bank     (row_begin_bank),
    .row_begin_frame    (row_begin_frame),
    .row_begin_pairing  (row_begin_pairing),
    .row_begin_k        (row_begin_k),
    .row_begin_disp_min (row_begin_disp_min),
    .row_begin_disp_max (row_begin_disp_max),
    .row_begin_width_m1 (row_begin_width_m1),
    .row_begin_dir      (row_begin_dir),
    .row_stored         (row_stored),
    .row_stored_bank    (row_stored_bank)
  );

  dru_row_control #(
    .LANES (LANES)
  ) u_row_control (
    .clk                (clk_core),
    .rst_n              (rst_sync_n),
    .scan_en            (scan_en),
    .color_frame        (color_frame),
    .color_line         (color_line),
    .pair_state         (pair_state),
    .color_open         (color_open),
    .depth_repair       (depth_repair),
    .frame_start        (desc_push),
    .frame_pairing      (desc_pairing),
    .frame_width_m1     (desc_width_m1),
    .bank_free          (bank_free),
    .row_begin          (row_begin),
    .row_begin_bank     (row_begin_bank),
    .row_begin_frame    (row_begin_frame),
    .row_begin_pairing  (row_begin_pairing),
    .row_begin_k        (row_begin_k),
    .row_begin_disp_min (row_begin_disp_min),
    .row_begin_disp_max (row_begin_disp_max),
    .row_begin_width_m1 (row_begin_width_m1),
    .row_begin_dir      (row_begin_dir),
    .row_stored         (row_stored),
    .row_stored_bank    (row_stored_bank),
    .wr_en              (wr_en),
    .wr_bank            (wr_bank),
    .row_push           (row_push),
    .row_bank           (row_bank),
    .row_width_m1       (row_width_m1),
    .row_disp_min       (row_disp_min),
    .row_disp_max       (row_disp_max),
    .row_dir            (row_dir),
    .row_taken          (row_taken),
    .bank_done          (bank_done),
    .bank_done_bank     (bank_done_bank),
    .rec_push           (rec_push),
    .rec_zero           (rec_zero),
    .rec_first          (rec_first),
    .rec_width_m1       (rec_width_m1),
    .rec_k              (rec_k),
    .rec_credit         (rec_credit)
  );

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    dru_lane #(
      .LANE  (i),
      .LANES (LANES)
    ) u_lane (
      .clk            (clk_core),
      .rst_n          (rst_sync_n),
      .scan_en        (scan_en),
      .wr_en          (wr_en),
      .wr_bank        (wr_bank),
      .wr_addr        (wr_addr),
      .wr_data        (wr_data),
      .row_push       (row_push),
      .row_bank       (row_bank),
      .row_width_m1   (row_width_m1),
      .row_disp_min   (row_disp_min),
      .row_disp_max   (row_disp_max),
      .row_dir        (row_dir),
      .row_taken      (row_taken[i]),
      .bank_done      (bank_done[i]),
      .bank_done_bank (bank_done_bank[i]),
      .res_valid      (res_valid[i]),
      .res_disp       (res_disp[i]),
      .res_credit     (res_credit[i])
    );
  end

  dru_output #(
    .LANES (LANES)
  ) u_output (
    .clk          (clk_core),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_en),
    .rec_push     (rec_push),
    .rec_zero     (rec_zero),
    .rec_first    (rec_first),
    .rec_width_m1 (rec_width_m1),
    .rec_k        (rec_k),
    .rec_credit   (rec_credit),
    .res_valid    (res_valid),
    .res_disp     (res_disp),
    .res_credit   (res_credit),
    .m_isp_tdata  (m_isp_tdata),
    .m_isp_tuser  (m_isp_tuser),
    .m_isp_tlast  (m_isp_tlast),
    .m_isp_tvalid (m_isp_tvalid),
    .m_isp_tready (m_isp_tready)
  );

endmodule
