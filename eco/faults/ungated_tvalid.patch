deliberate test bug: m_axis_tvalid without the core_rst_n gate, as before the ECO, which the
core_reset run of the bench must catch

--- a/build/eco/src/rtl/egress.sv
+++ b/build/eco/src/rtl/egress.sv
@@ -485,7 +485,7 @@
   // valid is also gated by core_rst_n itself, so that it is low from the fall of the reset on,
   // and from power-up while the reset is held. The raw reset reaches only this output port, no
   // register or clock-gate enable of the block.
-  assign m_axis_tvalid = tvalid_q & rst_n_async;
+  assign m_axis_tvalid = tvalid_q;
 
   assign m_axis_tdata = output_beat.data;
   assign m_axis_tkeep = output_beat.keep;
