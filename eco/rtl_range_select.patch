--- a/rtl/rxeq_header.sv
+++ b/rtl/rxeq_header.sv
@@ -11,9 +11,8 @@
   // frame events
   input  logic       frame_start,
   input  logic       acc_sof_next,
-  /* verilator lint_off UNUSEDSIGNAL */
   input  logic [2:0] newest_version,
-  /* verilator lint_on UNUSEDSIGNAL */
+  input  logic       adapting,
 
   // header register
   output logic [3:0] hdr_profile,
@@ -66,26 +65,40 @@
     end
   end
 
+  // range hold
+  // The version field is compared with N before this header's own issue, so
+  // a version issued for a history entry does not hold the range. A profile
+  // change always holds, since its set is issued by this header.
+  logic header_hold;
+  logic frame_hold;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      header_hold <= 1'b0;
+    end else if (hdr_accept) begin
+      header_hold <= adapting & (hdr_profile_change | (hdr_ver != newest_version));
+    end
+  end
+
   // frame rank, from the header register as it was before this cycle
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       frame_profile <= RESET_PROFILE;
       frame_version <= '0;
+      frame_hold <= 1'b0;
     end else if (frame_start) begin
       frame_profile <= hdr_profile;
       frame_version <= hdr_version;
+      frame_hold <= header_hold;
     end
   end
 
   // range register
   // The load comes one cycle ahead of the flagged symbol's acc_valid, so the
   // slicer uses the new range in that symbol's cycle without a bypass mux.
-  // newest_version has no load yet. It is brought in beside frame_version
-  // so that a metal change can add (frame_version == newest_version) to
-  // range_load_enable from spare gates, which is why the net is kept.
   (* keep *) logic range_load_enable;
 
-  assign range_load_enable = acc_sof_next;
+  assign range_load_enable = acc_sof_next & ~frame_hold;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
--- a/rtl/rxeq.sv
+++ b/rtl/rxeq.sv
@@ -203,6 +203,7 @@
     .frame_start(frame_start),
     .acc_sof_next(acc_sof_next),
     .newest_version(newest_version),
+    .adapting(adapting),
     .hdr_profile(hdr_profile),
     .hdr_version(hdr_version),
     .hdr_accept(hdr_accept),
