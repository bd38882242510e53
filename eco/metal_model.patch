--- a/model/trk_model.py
+++ b/model/trk_model.py
@@ -12,7 +12,7 @@
 AMPLITUDE_MAX = (1 << 23) - 1
 LOCK_COUNT_MAX = 15
 FREQUENCY_LOCK_COUNT = 4
-PHASE_LOCK_COUNT = 12
+PHASE_LOCK_COUNT = 10
 RECIPROCAL_FLOOR = 256
 
 DEFAULT_P00 = 1 << 33
@@ -588,6 +588,10 @@
     return (channel << 1) | beat
 
 
+# ID register of trk_top
+ID_VALUE = 0x54524B02
+
+
 class TrackingArray:
     """Untimed model of trk_top: channel state, profiles, enables and the observation table."""
 
