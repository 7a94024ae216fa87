--- a/model/rxeq_model.py
+++ b/model/rxeq_model.py
@@ -284,6 +284,8 @@
         self.header_version = 0
         self.frame_profile = RESET_PROFILE
         self.frame_version = 0
+        self.header_hold = False
+        self.frame_hold = False
         self.range_profile = RESET_PROFILE
         self.delayed_frames = {}
         self.symbols = 0
@@ -299,6 +301,7 @@
         else:
             self.flags.add("INVALID_PROFILE")
         self.header_version = version
+        self.header_hold = self.handoff.state == ADAPTING and (changed or version != self.handoff.newest)
         self.handoff.header(version, self.header_profile, changed, self.history.averages())
 
     def symbol(self, first, second, sof=False):
@@ -310,10 +313,11 @@
         if sof:
             self.frame_profile = self.header_profile
             self.frame_version = self.header_version
+            self.frame_hold = self.header_hold
             known = self.replica.frame_start(self.frame_version, self.handoff.store)
             if not known and adapting:
                 self.flags.add("UNKNOWN_VERSION")
-            self.delayed_frames[k + DECISION_DELAY] = self.frame_profile
+            self.delayed_frames[k + DECISION_DELAY] = (self.frame_profile, self.frame_hold)
 
         self.window.appendleft(first)
         self.window.appendleft(second)
@@ -322,7 +326,9 @@
         # delayed frame flag
         decision_sof = k in self.delayed_frames
         if decision_sof:
-            self.range_profile = self.delayed_frames.pop(k)
+            profile, hold = self.delayed_frames.pop(k)
+            if not hold:
+                self.range_profile = profile
             self.replica.swap()
 
         # equalize, slice, rebuild
