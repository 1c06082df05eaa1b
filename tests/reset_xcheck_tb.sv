// Reset X check bench

`timescale 1ns / 1ps

module reset_xcheck_tb;
  localparam real Period      = 7.52;
  localparam int  ResetCycles = 4;
  localparam int  RunCycles   = 200;

  reg         clk_core = 1'b0;
  reg         rst_n = 1'bx;
  wire [15:0] m_isp_tdata;
  wire        m_isp_tuser;
  wire        m_isp_tlast;
  wire        m_isp_tvalid;
  wire        s_depth_tready;
  wire [7:0]  scan_out;

  nampula_dru dut (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .s_depth_tdata  (16'h0000),
    .s_depth_tuser  (2'b00),
    .s_depth_tlast  (1'b0),
    .s_depth_tvalid (1'b0),
    .s_depth_tready (s_depth_tready),
    .color_frame    (1'b0),
    .color_line     (1'b0),
    .m_isp_tdata    (m_isp_tdata),
    .m_isp_tuser    (m_isp_tuser),
    .m_isp_tlast    (m_isp_tlast),
    .m_isp_tvalid   (m_isp_tvalid),
    .m_isp_tready   (1'b1),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  always #(Period / 2) clk_core = ~clk_core;

  wire [11:0] control = {s_depth_tready, m_isp_tvalid, m_isp_tuser, m_isp_tlast, scan_out};

  integer failures = 0;
  integer reported = 0;
  integer edges = 0;
  integer ready_edge = -1;
  reg     in_reset = 1'b0;
  reg     running = 1'b0;

  // Name the control bits that are unknown
  task report_unknown;
    begin
      if (reported < 10) begin
        $display("  edge %0d after release: s_depth_tready=%b m_isp_tvalid=%b m_isp_tuser=%b m_isp_tlast=%b scan_out=%b",
                 edges, s_depth_tready, m_isp_tvalid, m_isp_tuser, m_isp_tlast, scan_out);
      end
      reported = reported + 1;
    end
  endtask

  // Check the outputs at every rising edge, before the edge updates them
  always @(posedge clk_core) begin
    if (in_reset) begin
      if (s_depth_tready !== 1'b0 || m_isp_tvalid !== 1'b0) begin
        $display("FAIL: in reset s_depth_tready=%b m_isp_tvalid=%b", s_depth_tready, m_isp_tvalid);
        failures = failures + 1;
      end
    end else if (running) begin
      edges = edges + 1;
      if ((^control) === 1'bx) begin
        report_unknown;
        failures = failures + 1;
      end
      if (ready_edge < 0 && s_depth_tready === 1'b1) begin
        ready_edge = edges;
      end
    end
  end

  initial begin
    // Assert the reset from an unknown start
    #1 rst_n = 1'b0;
    in_reset = 1'b1;
    $display("Reset low for %0d cycles", ResetCycles);
    repeat (ResetCycles) @(posedge clk_core);

    // Release it between edges and run idle
    @(negedge clk_core);
    in_reset = 1'b0;
    rst_n = 1'b1;
    running = 1'b1;
    $display("Reset released, running %0d idle cycles", RunCycles);
    repeat (RunCycles) @(posedge clk_core);
    #1;

    if (ready_edge < 0) begin
      $display("s_depth_tready never sampled high after the release");
    end else begin
      $display("s_depth_tready first sampled high at rising edge %0d after the release", ready_edge);
    end
    if (reported > 10) begin
      $display("  ... %0d edges with unknown control outputs in all", reported);
    end
    if (failures != 0 || edges != RunCycles) begin
      $display("reset xcheck bench: FAIL, %0d failures in %0d edges", failures, edges);
      $fatal(1);
    end
    $display("reset xcheck bench: no X or Z on the control outputs in %0d edges", edges);
    $finish;
  end

endmodule
