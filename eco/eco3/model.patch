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
@@ -112,6 +112,23 @@
     return (threshold & 0xFF) | (BYPASS if bypass else 0)
 
 
+STATUS_DONE, STATUS_READ_ERROR, STATUS_WRITE_ERROR = 0x2, 0x4, 0x8
+CLEAR_ON_START = 0x4
+
+
+def status_next(status, events, cleared, start_accepted=False, control=0):
+    """DONE and the error bits one reg_clk edge on (revision 0x0102).
+
+    A W1C write loses to an event of its cycle, and an accepted START written with CLEAR_ON_START
+    set clears all three, its events included.
+    """
+    mask = STATUS_DONE | STATUS_READ_ERROR | STATUS_WRITE_ERROR
+    status = ((status & ~cleared) | events) & mask
+    if start_accepted and control & CLEAR_ON_START:
+        status = 0
+    return status
+
+
 def coefficient_words(kernel):
     low = 0
     for index in range(4):
@@ -298,6 +315,11 @@
     expect("bypass without outlier", result[0], filter_pixel(flat, width, height, 2, 8, 32, smoothing)[0])
     expect("threshold word", threshold_word(32, True), 0x120)
     expect("revision 0x0101", IDENTIFIERS[0x0101] & 0xFFFF, 0x0101)
+    expect("revision 0x0102", IDENTIFIERS[0x0102] & 0xFFFF, 0x0102)
+    expect("event beats W1C", status_next(STATUS_DONE, STATUS_DONE, STATUS_DONE), STATUS_DONE)
+    expect("clear beats event", status_next(STATUS_DONE, STATUS_READ_ERROR, 0, True, 0x5), 0)
+    expect("START without the bit", status_next(STATUS_WRITE_ERROR, 0, 0, True, 0x1), STATUS_WRITE_ERROR)
+    expect("ignored START", status_next(STATUS_DONE, 0, 0, False, 0x5), STATUS_DONE)
 
     # corner pixel takes replicated neighbours of its own colour
     ramp = [[x + 100 * y for x in range(width)] for y in range(height)]
