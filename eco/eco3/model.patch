--- a/model/lamu_model.py
+++ b/model/lamu_model.py
@@ -11,7 +11,7 @@
 PIXEL_MAX = 4095
 DEFAULT_THRESHOLD = 32
 IDENTITY_COEFFICIENTS = (64, 0, 0, 0, 0, 0)
-IDENTIFIERS = {0x0100: 0x4C4D0100, 0x0101: 0x4C4D0101}
+IDENTIFIERS = {0x0100: 0x4C4D0100, 0x0101: 0x4C4D0101, 0x0102: 0x4C4D0102}
 IDENTIFIER = IDENTIFIERS[0x0100]
 BYPASS = 0x100
 
@@ -49,7 +49,7 @@
     """Return (output, replaced, margin, unclipped) for pixel (x, y).
 
     margin is 256 |8p - S| - T S, so the centre is replaced when margin > 0,
-    unless bypass (revision 0x0101 only) is set.
+    unless bypass (revision 0x0101 and later) is set.
     """
     def sample(dx, dy):
         column = replicate(x + dx, width)
@@ -298,6 +298,7 @@
     expect("bypass without outlier", result[0], filter_pixel(flat, width, height, 2, 8, 32, smoothing)[0])
     expect("threshold word", threshold_word(32, True), 0x120)
     expect("revision 0x0101", IDENTIFIERS[0x0101] & 0xFFFF, 0x0101)
+    expect("revision 0x0102", IDENTIFIERS[0x0102] & 0xFFFF, 0x0102)
 
     # corner pixel takes replicated neighbours of its own colour
     ramp = [[x + 100 * y for x in range(width)] for y in range(height)]
