--- a/model/mci_model.py
+++ b/model/mci_model.py
@@ -66,6 +66,12 @@ CORE_LINE_LATENCY = 64
 VECTOR_LATENCY = 8
 RESET_SETTLE = 12
 
+# Output sample range. From release 2.1 every Y and C sample sent with valid high is
+# limited to it, because the serial interfaces that the output feeds keep codes 0 to 3
+# and 1020 to 1023 for timing references. Black pairs already lie inside.
+SAMPLE_MIN = 4
+SAMPLE_MAX = 1019
+
 # Check kinds of an expected output segment
 KIND_EXACT = 1
 KIND_BLACK_OR_EXACT = 2
@@ -90,6 +96,10 @@ def median5(values):
     return sorted(values)[2]
 
 
+def limit_pixel(pixel):
+    return tuple(clamp(value, SAMPLE_MIN, SAMPLE_MAX) for value in pixel)
+
+
 # Register fields
 
 def phase_field(value):
@@ -269,7 +279,7 @@ def output_line(settings, frames, vector_row, y):
         stream = MODE_STREAMS[settings.mode][0]
         for x in range(0, width, 2):
             pixels.extend(static_pair(frames[stream], x, y))
-    return pixels
+    return [limit_pixel(pixel) for pixel in pixels]
 
 
 # Tile cost
