--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -654,6 +654,68 @@ def case_stopping():
     return case
 
 
+RESERVED_LEVELS = [0, 1, 2, 3, 4, 1019, 1020, 1021, 1022, 1023]
+
+
+def reserved_picture(width, height, shift):
+    """Flat lines in the upper half, one level for Y and one for C; below, each sample steps
+    to the next level, so that every lane meets every level and each pair of neighbours."""
+    levels = RESERVED_LEVELS
+    count = len(levels)
+    lines = []
+    for y in range(height):
+        if y < height // 2:
+            line = [(levels[(y + shift) % count], levels[(y + shift + 5) % count])] * width
+        else:
+            line = [(levels[(x + y + shift) % count], levels[(3 * x + y + shift + 7) % count])
+                    for x in range(width)]
+        lines.append(line)
+    return lines
+
+
+def reserved_rows(case, width, height):
+    """Any horizontal motion over the flat lines, none over the stepped ones."""
+    rows = []
+    for r in range(height // 8):
+        if r < height // 16:
+            rows.append([model.encode_vector(case.random.randint(-256, 256), 0) for _ in range(width // 8)])
+        else:
+            rows.append([model.encode_vector(0, 0)] * (width // 8))
+    return rows
+
+
+def case_reserved():
+    case = Case("reserved", 14)
+    s = settings(model.MODE_CONVERT, 16, 48, 330, 48, 40)
+    width, height = s["width"], s["height"]
+    program(case, s)
+    lead = case.settled() + 40
+
+    # Convert on identical frames, so that all five candidates agree, then each mode in turn
+    plan = [
+        (model.MODE_CONVERT, (0, 0), (0, 3)),
+        (model.MODE_PASS_PREV, (3, 6), (0, -5)),
+        (model.MODE_PASS_NEXT, (2, 7), (40, 0)),
+        (model.MODE_CONVERT, (5, 5), (12, 0)),
+    ]
+    for index, (mode, shifts, offsets) in enumerate(plan):
+        s = dict(s, mode=mode)
+        case.frame(s, lead, prev=reserved_picture(width, height, shifts[0]),
+                   next=reserved_picture(width, height, shifts[1]),
+                   vectors=reserved_rows(case, width, height), offsets=offsets)
+        if index + 1 < len(plan):
+            case.at(lead + 1200)
+            case.write(model.ADDR_CTRL, plan[index + 1][0])
+            case.read(model.ADDR_CTRL)
+            case.read(model.ADDR_FRAME_COUNT)
+            lead += frame_length(s)
+    case.at(output_end(lead, s) + 20)
+    case.read(model.ADDR_STATUS)
+    case.read(model.ADDR_FRAME_COUNT)
+    case.end(case.cursor + 2)
+    return case
+
+
 def case_spi():
     case = Case("spi", 11)
     registers = [model.ADDR_ID, model.ADDR_CTRL, model.ADDR_PHASE, model.ADDR_WIDTH, model.ADDR_HEIGHT,
@@ -812,6 +874,7 @@ CASES = {
     "edges": case_edges,
     "leading": case_leading,
     "stopping": case_stopping,
+    "reserved": case_reserved,
     "passthrough_next": case_passthrough_next,
 }
 
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -149,6 +149,16 @@ can predict.
        ``stopping_end_ns`` around 10,000 idle cycles for the power figures.
        Conversion is then taken up again, and idle written while a frame is
        still going out must let that frame finish and ignore the next one.
+   * - ``reserved``
+     - Samples at the reserved codes 0 to 3 and 1020 to 1023 and at 4 and
+       1019 beside them, in 16 x 48 frames at the minimum spacing: flat lines
+       in the upper half, and below them lines in which each sample steps to
+       the next level, so that every lane (Y0, Cb, Y1, Cr) carries every
+       level. Convert on two identical frames, with any horizontal motion over
+       the flat lines and none below, so that all five candidates agree, then
+       pass-through of the previous and of the next frame and convert again,
+       each mode written during the frame before. Each expected sample is the
+       source level limited to 4 to 1019.
 
 The runs conflicts, modes, edges, leading and stopping end with reads of
 ``LINE_CYCLES`` and ``FETCH_LATENCY``, and every read of them is checked
