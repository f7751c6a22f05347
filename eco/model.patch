--- a/model/pcc_model.py
+++ b/model/pcc_model.py
@@ -12,7 +12,7 @@
 OUTPUT_WORDS = 130
 GEOMETRY_RESET = (0x00003210, 0x00014567)
 STATUS_BITS = {"REJECTED": 8, "SHORT_ROW": 9, "LONG_ROW": 10, "SHORT_FRAME": 11, "NO_SOF": 12,
-               "COEF_ALIGN": 13}
+               "COEF_ALIGN": 13, "STALLED": 14}
 MARKER_BIT = 13
 
 
@@ -219,6 +219,70 @@
     def status_word(self):
         return sum(1 << STATUS_BITS[name] for name in self.status)
 
+    def write_status(self, value):
+        """A STATUS write: each flag whose bit is 1 is cleared."""
+        self.status = {name for name in self.status if not (value >> STATUS_BITS[name]) & 1}
+
+
+class StallFlag:
+    """STATUS.STALLED (release 2.2), edge by edge.
+
+    A stall (out_valid 1, out_ready 0 at a rising edge of clk) is carried in
+    one register, so a stall at edge k sets the flag at edge k + 1. A clear
+    carried out at edge c keeps what the stall at c - 1 sets. At every edge of
+    the core's reset the flag and the register are 0.
+    """
+
+    def __init__(self):
+        self.flag = False
+        self.pending = False
+
+    def edge(self, stall, in_reset=False, clear=False):
+        """One rising edge. Returns the value held just before it, which a read carried out there returns."""
+        held = self.flag
+        if in_reset:
+            self.flag = False
+            self.pending = False
+        else:
+            self.flag = self.pending or (self.flag and not clear)
+            self.pending = bool(stall)
+        return held
+
+    def show(self, core):
+        """Puts the flag into a core's STATUS flags."""
+        if self.flag:
+            core.status.add("STALLED")
+        else:
+            core.status.discard("STALLED")
+
+
+def edge_set(ranges):
+    edges = set()
+    for item in ranges:
+        first, last = (item, item) if isinstance(item, int) else item
+        edges.update(range(first, last + 1))
+    return edges
+
+
+def run_stall_trace(trace):
+    """Bit 14 of the STATUS reads of a trace (edges from 1), as {edge: value}.
+
+    The trace gives the edges with a stall, the edges at which the core is in
+    reset, the edges at which a write with bit 14 at 1 is carried out, and the
+    edges at which reads are carried out.
+    """
+    stalls = edge_set(trace.get("stalls", []))
+    resets = edge_set(trace.get("reset", []))
+    clears = edge_set(trace.get("clears", []))
+    reads = {int(edge) for edge in trace.get("reads", {})}
+    flag = StallFlag()
+    values = {}
+    for edge in range(1, number(trace["edges"]) + 1):
+        held = flag.edge(edge in stalls, edge in resets, edge in clears)
+        if edge in reads:
+            values[edge] = int(held)
+    return values
+
 
 # Case files
 
