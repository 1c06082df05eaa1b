// Depth port and configuration

module dru_config #(
  parameter int WORD_SLOTS = 20
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Depth port
  input  logic [15:0] s_depth_tdata,
  input  logic [1:0]  s_depth_tuser,
  input  logic        s_depth_tlast,
  input  logic        s_depth_tvalid,
  output logic        s_depth_tready,

  // Row control
  input  logic [1:0]  pair_state,
  input  logic        color_open,
  output logic        depth_repair,

  // Writer credits
  input  logic        word_credit,
  input  logic        desc_credit,

  // Depth converter
  output logic        conv_valid,
  output logic [23:0] conv_num,
  output logic [15:0] conv_den,
  output logic [2:0]  conv_side,

  // Frame descriptor, also the frame start for row control
  output logic        desc_push,
  output logic        desc_pairing,
  output logic [23:0] desc_k,
  output logic [11:0] desc_disp_min,
  output logic [11:0] desc_disp_max,
  output logic [9:0]  desc_width_m1,
  output logic        desc_dir
);

  localparam int DESC_SLOTS = 2;

  localparam logic [1:0] WAIT_COLOR = 2'd0;
  localparam logic [1:0] WAIT_DEPTH = 2'd1;

  logic        take;
  logic        take_frame;

  logic        port_valid;
  logic [15:0] port_data;
  logic [1:0]  port_user;
  logic        port_last;

  logic        is_config;
  logic        is_frame;
  logic        pass;
  logic        pairing;
  logic        paired;
  logic        blocked;
  logic        lost_color;
  logic signed [2:0] ahead;
  logic        word_return;
  logic        desc_return;

  logic [4:0]  word_free;
  logic [4:0]  word_free_next;
  logic [1:0]  desc_free;
  logic [1:0]  desc_free_next;

  logic        config_clk;
  logic        conv_clk;
  logic [11:0] k_low;
  logic [11:0] k_high;
  logic [23:0] active_k;

  // Port register
  assign take       = s_depth_tvalid & s_depth_tready;
  assign take_frame = take & (s_depth_tuser == 2'b01);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_data  <= '0;
      port_user  <= '0;
      port_last  <= 1'b0;
    end else begin
      port_valid <= take;
      port_data  <= s_depth_tdata;
      port_user  <= s_depth_tuser;
      port_last  <= s_depth_tlast;
    end
  end

  // Decode the word and decide whether it passes.
  // A frame start while the port is already a frame ahead of color means a
  // color_frame was lost, so the pixel is dropped and row control re-pairs.
  assign is_config  = port_user[1];
  assign is_frame   = port_user == 2'b01;
  assign pairing    = (pair_state == WAIT_DEPTH) & ~paired & is_frame;
  assign lost_color = is_frame & ~pairing & (ahead > 3'sd0);
  assign pass       = port_valid & ~is_config & ~blocked & ~lost_color
                    & (pair_state[1] | ((pair_state == WAIT_DEPTH) & (paired | is_frame)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      paired       <= 1'b0;
      blocked      <= 1'b0;
      depth_repair <= 1'b0;
    end else begin
      depth_repair <= 1'b0;
      if (pair_state == WAIT_COLOR) begin
        paired  <= 1'b0;
        blocked <= 1'b0;
      end else begin
        if (pass & pairing) begin
          paired <= 1'b1;
        end
        if (port_valid & lost_color & ~blocked) begin
          blocked      <= 1'b1;
          depth_repair <= 1'b1;
        end
      end
    end
  end

  // Depth frames started less color frames opened
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead <= '0;
    end else if (pass & pairing) begin
      ahead <= 3'sd1;
    end else begin
      ahead <= ahead + 3'(pass & is_frame) - 3'(color_open);
    end
  end

  // Count credits for the writer FIFO and the descriptor FIFO.
  // Configuration words and dropped pixels give their slots back here.
  assign word_return = port_valid & ~pass;
  assign desc_return = port_valid & is_frame & ~pass;

  assign word_free_next = word_free - 5'(take) + 5'(word_credit) + 5'(word_return);
  assign desc_free_next = desc_free - 2'(take_frame) + 2'(desc_credit) + 2'(desc_return);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_free      <= 5'(WORD_SLOTS);
      desc_free      <= 2'(DESC_SLOTS);
      s_depth_tready <= 1'b0;
    end else begin
      word_free      <= word_free_next;
      desc_free      <= desc_free_next;
      s_depth_tready <= (word_free_next != '0) & (desc_free_next != '0);
    end
  end

  // Shadow set and active K.
  // The gate is open during reset, because a simulation that starts in
  // reset never sees a falling rst_n here.
  dru_clock_gate u_config_gate (
    .clk     (clk),
    .enable  ((port_valid & (is_config | is_frame)) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      k_low         <= '0;
      k_high        <= '0;
      desc_disp_min <= '0;
      desc_disp_max <= 12'd4095;
      desc_width_m1 <= 10'd1023;
      desc_dir      <= 1'b0;
      active_k      <= '0;
    end else if (port_valid) begin
      if (is_config) begin
        case (port_data[15:12])
          4'd0:    k_low         <= port_data[11:0];
          4'd1:    k_high        <= port_data[11:0];
          4'd2:    desc_disp_min <= port_data[11:0];
          4'd3:    desc_disp_max <= port_data[11:0];
          4'd4:    desc_width_m1 <= port_data[9:0];
          4'd5:    desc_dir      <= port_data[0];
          default: ;
        endcase
      end

      // Switch to the shadow set on every frame start, dropped or not
      if (is_frame) begin
        active_k <= {k_high, k_low};
      end
    end
  end

  // The shadow set stays put while desc_push is high, because the next
  // configuration word reaches it one edge later, so it is the descriptor.
  assign desc_k = {k_high, k_low};

  // Converter input and frame start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      conv_valid   <= 1'b0;
      desc_push    <= 1'b0;
      desc_pairing <= 1'b0;
    end else begin
      conv_valid   <= pass;
      desc_push    <= pass & is_frame;
      desc_pairing <= pass & pairing;
    end
  end

  // The converter reads its operands only with conv_valid
  dru_clock_gate u_conv_gate (
    .clk     (clk),
    .enable  (pass | ~rst_n),
    .scan_en (scan_en),
    .gclk    (conv_clk)
  );

  always_ff @(posedge conv_clk or negedge rst_n) begin
    if (!rst_n) begin
      conv_num  <= '0;
      conv_den  <= '0;
      conv_side <= '0;
    end else begin
      conv_num  <= is_frame ? desc_k : active_k;
      conv_den  <= port_data;
      conv_side <= {pairing, is_frame, port_last};
    end
  end

  // Credit and count bounds
  assert property (@(posedge clk) disable iff (!rst_n) ahead > -3'sd3)
    else $error("color frames far ahead of depth frames");
  assert property (@(posedge clk) disable iff (!rst_n) word_free <= 5'(WORD_SLOTS))
    else $error("writer FIFO credits above %0d", WORD_SLOTS);
  assert property (@(posedge clk) disable iff (!rst_n) desc_free <= 2'(DESC_SLOTS))
    else $error("descriptor credits above %0d", DESC_SLOTS);
  assert property (@(posedge clk) disable iff (!rst_n) !(take && (word_free == '0 || desc_free == '0)))
    else $error("depth word taken without a credit");

endmodule
