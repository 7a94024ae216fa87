--- a/rtl/rxeq_regs.sv
+++ b/rtl/rxeq_regs.sv
@@ -39,6 +39,8 @@
   input  logic        invalid_profile,
   input  logic        sof_misaligned,
   input  logic        window_full_event,
+  input  logic        resend_strobe,
+  input  logic        unconfirmed_predecessor,
 
   // capture
   output logic        capture_rearm,
@@ -331,10 +333,8 @@
     end
   end
 
-  // reserved flag
-  // bit 3 is a sticky flag with nothing driving its set, so that a metal
-  // change can connect resend_alarm_set from spare gates
-  assign resend_alarm_set = 1'b0;
+  // re-send alarm, a set wins over a clear
+  assign resend_alarm_set = resend_strobe && unconfirmed_predecessor;
   assign resend_alarm_clear = flags_write && held_data[3];
 
   always_ff @(posedge clk or negedge rst_n) begin
--- a/rtl/rxeq_handoff.sv
+++ b/rtl/rxeq_handoff.sv
@@ -112,8 +112,7 @@
 
   assign version_issued = issue_delayed;
 
-  // unconfirmed_predecessor has no load yet. It is kept, like
-  // resend_strobe, so that a metal change can use both.
+  // N - 1 is unconfirmed while the applied version is N - 2 or older
   logic [2:0] unconfirmed_count;
 
   assign unconfirmed_count = newest_version - hdr_version;
--- a/rtl/rxeq.sv
+++ b/rtl/rxeq.sv
@@ -480,6 +480,8 @@
     .invalid_profile(invalid_profile),
     .sof_misaligned(sof_misaligned),
     .window_full_event(window_full_event),
+    .resend_strobe(resend_strobe),
+    .unconfirmed_predecessor(unconfirmed_predecessor),
     .capture_rearm(capture_rearm),
     .capture_addr_write(capture_addr_write),
     .capture_addr(capture_addr),
