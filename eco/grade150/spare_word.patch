Release 1.3, the 150 MHz grade: the output stage's spare entry copies every
popped word, so that m_isp_tready reaches only the port registers' load
enable. Run r29 read 1.1's ready paths at -0.644 ns at 6.667 ns, with the
38 registers behind the port's 4.9 ns budget. spare_valid still marks the
copy as held only when the port did not take the word, and a held word is
never overwritten, since a pop needs spare_valid low, so the ports see the
same stream. Made with diff from an edited copy of the checkout's
rtl/dru_output.sv; flow/grade150.mk applies it after the depth patch with
patch -p1 --fuzz=0 (make grade-copy).

--- a/rtl/dru_output.sv
+++ b/rtl/dru_output.sv
@@ -320,7 +320,6 @@
       m_isp_tuser <= 1'b0;
       m_isp_tlast <= 1'b0;
       spare_valid <= 1'b0;
-      spare_word <= '0;
     end else if (take || !m_isp_tvalid) begin
       if (spare_valid) begin
         m_isp_tvalid <= 1'b1;
@@ -334,8 +333,17 @@
       end
     end else if (fifo_pop) begin
       spare_valid <= 1'b1;
-      spare_word <= fifo_head;
     end
   end
 
+  // Copy every popped word into the spare entry, which spare_valid marks as
+  // held only when the port did not take it. m_isp_tready then reaches the
+  // port registers alone.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      spare_word <= '0;
+    else if (fifo_pop)
+      spare_word <= fifo_head;
+  end
+
 endmodule
