--- a/model/trk_model.py
+++ b/model/trk_model.py
@@ -623,6 +623,11 @@
     def disable(self, ch):
         self.enabled[ch] = False
 
+    def channel_status(self, ch, queued=False, in_flight=False):
+        """Operation 6, never refused. The model has no queue or pipeline, so the caller says whether
+        a correlation of the channel waits in its partition's queue or is being updated."""
+        return (int(in_flight) << 2) | (int(queued) << 1) | int(self.enabled[ch])
+
     def set_shadow(self, term, v):
         self.shadow[term] = v & 0xFFFFFF
 
