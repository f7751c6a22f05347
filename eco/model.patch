--- a/model/pcc_model.py
+++ b/model/pcc_model.py
@@ -11,7 +11,9 @@
 VIRTUAL_COLUMNS = 1036
 OUTPUT_WORDS = 130
 GEOMETRY_RESET = (0x00003210, 0x00014567)
-STATUS_BITS = {"REJECTED": 8, "SHORT_ROW": 9, "LONG_ROW": 10, "SHORT_FRAME": 11, "NO_SOF": 12}
+STATUS_BITS = {"REJECTED": 8, "SHORT_ROW": 9, "LONG_ROW": 10, "SHORT_FRAME": 11, "NO_SOF": 12,
+               "COEF_ALIGN": 13}
+MARKER_BIT = 13
 
 
 def words_per_row(lanes):
@@ -73,6 +75,10 @@
     return base + ((slope * (x & 15) + 8) >> 4)
 
 
+def frame_marker(coefficient_word):
+    return (coefficient_word[0] >> MARKER_BIT) & 1
+
+
 def correct(x, coefficient, table):
     if (coefficient >> 12) & 1:
         return 0
@@ -96,7 +102,8 @@
 class Core:
     """Input rules, correction and output order of the specification."""
 
-    def __init__(self, lanes, table, bottom=GEOMETRY_RESET[0], top=GEOMETRY_RESET[1], coefficients=None):
+    def __init__(self, lanes, table, bottom=GEOMETRY_RESET[0], top=GEOMETRY_RESET[1], coefficients=None,
+                 marker_from=None):
         self.lanes = lanes
         self.words = words_per_row(lanes)
         self.table = table
@@ -105,6 +112,13 @@
             if not g.valid():
                 raise ValueError("geometry 0x%05x is not a valid mapping" % g.value)
         self.coefficients = coefficients
+
+        # MARKER is on for the coefficient words consumed from index
+        # marker_from on. None keeps it off, as in release 1.0.
+        self.marker_from = marker_from
+        self.joins = []
+        self.misaligned = []
+
         self.in_frame = False
         self.dropping = False
         self.row = 0
@@ -122,6 +136,7 @@
 
     def _put(self, counts, pad):
         coefficient = self.coefficients.next_word()
+        self._check_marker(coefficient, pad)
         first = self.word * self.lanes
         for lane in range(self.lanes):
             column = first + lane
@@ -130,6 +145,17 @@
             self.counts[column] = counts[lane]
             self.coefs[column] = (1 << 12) if pad else coefficient[lane]
 
+    def _check_marker(self, coefficient, pad):
+        # Frame, row, word and pad flag of each consumed word
+        index = len(self.joins)
+        self.joins.append((self.frames_sent, self.row, self.word, pad))
+
+        if self.marker_from is None or index < self.marker_from:
+            return
+        if frame_marker(coefficient) != (self.row == 0 and self.word == 0):
+            self.misaligned.append(index)
+            self.status.add("COEF_ALIGN")
+
     def _end_row(self, kind):
         geometry = self.geometry[self.row >> 8]
         values = [0] * RAW_COLUMNS
@@ -271,14 +297,14 @@
         return word
 
 
-def run_case(case):
+def run_case(case, marker_from=None):
     lanes = number(case.get("lanes", 8))
     geometry = case.get("geometry", {})
     coefficients = CoefficientStream(case.get("coefficients", []), lanes, case.get("coefficient_fill", 1024))
     core = Core(lanes, load_table(case.get("table")),
                 number(geometry.get("bottom", GEOMETRY_RESET[0])),
                 number(geometry.get("top", GEOMETRY_RESET[1])),
-                coefficients)
+                coefficients, marker_from)
     for sof, eor, values in pixel_stream(case.get("pixels", []), lanes):
         core.pixel_word(sof, eor, values)
     return core
@@ -298,9 +324,11 @@
     parser = argparse.ArgumentParser(description=__doc__)
     parser.add_argument("case", help="case file (JSON)")
     parser.add_argument("-o", "--output", help="expected output words (default: standard output)")
+    parser.add_argument("--marker-from", type=int, metavar="INDEX",
+                        help="MARKER on from this consumed coefficient word (default: off)")
     args = parser.parse_args()
     with open(args.case) as f:
-        core = run_case(json.load(f))
+        core = run_case(json.load(f), args.marker_from)
     if args.output:
         with open(args.output, "w") as f:
             write_output(core, f)
