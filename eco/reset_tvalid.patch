diff --git a/rtl/egress.sv b/rtl/egress.sv
index b78b0cf..63b40f5 100644
--- a/rtl/egress.sv
+++ b/rtl/egress.sv
@@ -3,6 +3,7 @@ module egress
 (
   input  logic clk,
   input  logic rst,
+  input  logic rst_n_async,
   input  logic test_enable,
   input  logic [47:0] out_dst_mac,
   input  logic [47:0] out_src_mac,
@@ -431,6 +432,7 @@ module egress
 
   // output register and skid entry; m_axis_tready only reaches the load enables
   logic skid_valid;
+  logic tvalid_q;
   logic skid_enable;
   logic skid_clk;
   beat_t skid_beat;
@@ -453,7 +455,7 @@ module egress
     skid_beat <= beat;
   end
 
-  assign output_enable = ((skid_valid | push) & (m_axis_tready | ~m_axis_tvalid)) | rst;
+  assign output_enable = ((skid_valid | push) & (m_axis_tready | ~tvalid_q)) | rst;
 
   clock_gate u_output_gate (
     .clk(clk),
@@ -471,14 +473,20 @@ module egress
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      m_axis_tvalid <= 1'b0;
+      tvalid_q <= 1'b0;
       skid_valid <= 1'b0;
     end else begin
-      m_axis_tvalid <= skid_valid | push | (m_axis_tvalid & ~m_axis_tready);
-      skid_valid <= (skid_valid | push) & m_axis_tvalid & ~m_axis_tready;
+      tvalid_q <= skid_valid | push | (tvalid_q & ~m_axis_tready);
+      skid_valid <= (skid_valid | push) & tvalid_q & ~m_axis_tready;
     end
   end
 
+  // The synchronized reset clears tvalid_q two core edges after core_rst_n falls. The stream's
+  // valid is also gated by core_rst_n itself, so that it is low from the fall of the reset on,
+  // and from power-up while the reset is held. The raw reset reaches only this output port, no
+  // register or clock-gate enable of the block.
+  assign m_axis_tvalid = tvalid_q & rst_n_async;
+
   assign m_axis_tdata = output_beat.data;
   assign m_axis_tkeep = output_beat.keep;
   assign m_axis_tlast = output_beat.last;
diff --git a/rtl/guava_ulc.sv b/rtl/guava_ulc.sv
index 8d7347d..a2e3af0 100644
--- a/rtl/guava_ulc.sv
+++ b/rtl/guava_ulc.sv
@@ -362,6 +362,7 @@ module guava_ulc
   egress u_egress (
     .clk(core_clk),
     .rst(core_rst),
+    .rst_n_async(core_rst_n),
     .test_enable(test_enable),
     .out_dst_mac(out_dst_mac),
     .out_src_mac(out_src_mac),
diff --git a/constraints/func.sdc b/constraints/func.sdc
index 0eab430..e7fd4c0 100644
--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -98,6 +98,7 @@ set_input_delay {*}$outside(core_clk) 0 [get_ports core_rst_n]
 # the core reset is a level held far longer than the synchronizers take, and both of its edges pass two stages in each domain, so only its delay into the first stages is bounded
 set_max_delay -ignore_clock_latency 700 -from [get_ports core_rst_n] -to $core_sync
 set_false_path -hold -from [get_ports core_rst_n] -to $core_sync
+# core_rst_n also gates m_axis_tvalid at the port, ahead of the synchronizer, and that path is timed like any core_clk path from the arrival above to the stream's output budget, so the valid falls within a core period of the reset
 foreach lane {0 1 2 3} {
   set lane_sync [get_cells g_lane?$lane?.u_rx_rst_sync.*]
   # both edges of a lane reset pass two stages in its lane clock, so only its delay into the first stage is bounded
