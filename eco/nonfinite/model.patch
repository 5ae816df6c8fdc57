diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -733,11 +733,116 @@
     return Case("format_once", x_beats, matrix_beats, [window_rows] * len(edits))
 
 
+# Non-finite results (release 1.3)
+
+def special_entry_window(generator, window_rows, special_rows):
+    """A window of short finite rows, with the rows of special_rows (row index to [(bf16 value,
+    x entry pattern), ...]) in place of the generated ones. The patterns sit at words 200 and up,
+    which the banded rows never read."""
+    entries = x_window(generator)
+    offset_of = {}
+    for nonzeros in special_rows.values():
+        for _, pattern in nonzeros:
+            if pattern not in offset_of:
+                offset_of[pattern] = BANKS * 200 + len(offset_of)
+                entries[offset_of[pattern]] = pattern
+
+    order = sorted_window(generator, window_rows, lambda: generator.randint(1, 4))
+    rows = place_rows(order, banded_offsets, generator)
+    index_of = {row: position for position, (row, _) in enumerate(rows)}
+    for row, nonzeros in special_rows.items():
+        placed = [(value, offset_of[pattern]) for value, pattern in nonzeros]
+        if row in index_of:
+            rows[index_of[row]] = (row, placed)
+        else:
+            # a row index at or above WINDOW_ROWS takes the place of a generated row
+            victim = generator.randrange(window_rows)
+            index_of.pop(rows[victim][0])
+            rows[victim] = (row, placed)
+    return x_load_beats(entries), window_beats(rows, window_rows)
+
+
+def nonfinite_case():
+    """Windows of 32 rows, each aimed at one way of getting a non-finite result or of missing one,
+    so that STATUS bit 6 can be checked window by window: overflow of the product and of the sum, an infinite x entry,
+    a NaN entry, infinity times zero, results at the edges of the finite range, a non-finite row
+    at or above WINDOW_ROWS, non-finite rows written twice, and a non-finite first row."""
+    generator = random.Random(122)
+    window_rows = 32
+    largest = 0x7F7FFFFF
+    infinity = 0x7F800000
+    windows = [
+        {5: [(0x7F00, fp32(2.0))], 17: [(BF16_ONE, largest), (BF16_ONE, largest)]},
+        {9: [(BF16_ONE, 0xFF800000)]},
+        {22: [(BF16_ONE, 0x7FA00001)]},
+        {31: [(0x7F80, 0x00000000)]},
+        {3: [(BF16_ONE, largest)], 4: [(BF16_MINUS_ONE, largest)], 11: [(BF16_ONE, 0x00400000)],
+         12: [(0x0080, 0x00800000)], 13: [(BF16_ONE, largest), (BF16_MINUS_ONE, largest)],
+         14: [(0x3F00, 0x00800000)]},
+        {40: [(BF16_ONE, infinity)]},
+        None,
+        {0: [(BF16_MINUS_ONE, infinity)]},
+    ]
+
+    x_beats, matrix_beats = [], []
+    for special_rows in windows:
+        if special_rows is None:
+            window_x, window_matrix = duplicate_nonfinite_window(generator, window_rows)
+        else:
+            window_x, window_matrix = special_entry_window(generator, window_rows, special_rows)
+        x_beats += window_x
+        matrix_beats += window_matrix
+    return Case("nonfinite", x_beats, matrix_beats, [window_rows] * len(windows))
+
+
+def duplicate_nonfinite_window(generator, window_rows):
+    """Row 7 written twice with +inf, row 19 once with +inf and once with the NaN, in place of two
+    other rows, which are then never written and go out as +0.0."""
+    entries = x_window(generator)
+    entries[BANKS * 200] = 0x7F800000
+    entries[BANKS * 200 + 1] = 0x7FC00000
+    order = sorted_window(generator, window_rows, lambda: generator.randint(1, 4))
+    rows = place_rows(order, banded_offsets, generator)
+    first = next(position for position, (row, _) in enumerate(rows) if row == 7)
+    third = next(position for position, (row, _) in enumerate(rows) if row == 19)
+    others = [position for position in range(window_rows) if position not in (first, third)]
+    second, fourth = generator.sample(others, 2)
+    rows[first] = (7, [(BF16_ONE, BANKS * 200)])
+    rows[second] = (7, [(BF16_ONE, BANKS * 200)])
+    rows[third] = (19, [(BF16_ONE, BANKS * 200)])
+    rows[fourth] = (19, [(BF16_ONE, BANKS * 200 + 1)])
+    return x_load_beats(entries), window_beats(rows, window_rows)
+
+
+def nonfinite_traffic_case():
+    """Four windows of 64 rows: window 0 holds one NaN row (row 20) and one row written twice with
+    finite values, windows 1 to 3 are finite. The register and reset runs set bit 6 with window 0
+    and clear it while the later windows stream."""
+    generator = random.Random(123)
+    window_rows = 64
+    x_beats, matrix_beats = [], []
+    for window in range(4):
+        entries = x_window(generator)
+        order = sorted_window(generator, window_rows, lambda: generator.randint(2, 8))
+        order = [list(pair) for pair in order]
+        if window == 0:
+            entries[BANKS * 250] = 0x7FC00000
+            duplicated = [pair for pair in order if pair[0] not in (20, 21)]
+            duplicated[1][0] = duplicated[0][0]
+        rows = place_rows([tuple(pair) for pair in order], banded_offsets, generator)
+        if window == 0:
+            position = next(index for index, (row, _) in enumerate(rows) if row == 20)
+            rows[position] = (20, [(BF16_ONE, BANKS * 250)] + rows[position][1][1:])
+        x_beats += x_load_beats(entries)
+        matrix_beats += window_beats(rows, window_rows)
+    return Case("nonfinite_traffic", x_beats, matrix_beats, [window_rows] * 4)
+
+
 CASES = [workload_case, peak_case, conflicts_case, short_rows_case, length8_case, fp_special_case,
          sizes_case, framing_case, duplicates_case, offsets_case, random_case, turns_case,
          arith_case, buffer_wait_case, fp_directed_case, long_loads_case, duplicate_once_case,
          nan_payloads_case, idle_entries_case, short_loads_case, adder_edges_case,
-         format_once_case]
+         format_once_case, nonfinite_case, nonfinite_traffic_case]
 
 
 # Files
@@ -753,6 +858,8 @@
 def write_case(case, folder):
     uniform = len(set(case.window_rows)) == 1
     result = evaluate_case(case.x_beats, case.matrix_beats, case.window_rows, with_cycles=uniform)
+    if any(window.nonfinite_open for window in result.windows):
+        raise ValueError(f"{case.name}: a row written twice leaves STATUS bit 6 open")
 
     result_lines, candidate_lines = [], []
     for window in result.windows:
diff -ruN a/model/spmv_model.py b/model/spmv_model.py
--- a/model/spmv_model.py
+++ b/model/spmv_model.py
@@ -20,6 +20,7 @@
 ERROR_OFFSET_RANGE = 1 << 3
 ERROR_DUPLICATE = 1 << 4
 ERROR_X_FORMAT = 1 << 5
+ERROR_NONFINITE = 1 << 6
 
 
 # Readings of the specification
@@ -41,6 +42,10 @@
     last: bool
 
 
+def is_nonfinite(word):
+    return (word >> 23) & 0xFF == 0xFF
+
+
 def lane_field(data, lane):
     return (data >> (32 * lane)) & 0xFFFFFFFF
 
@@ -266,6 +271,7 @@
     stalls: int = 0
     nonzeros: int = 0
     decoded: list = field(default_factory=list)
+    nonfinite_open: bool = False
 
     def write(self, row, value):
         if self.writes[row] and (Reading.DUPLICATE_ABOVE_WINDOW_ROWS or row < self.window_rows):
@@ -279,6 +285,18 @@
                 values.append(value)
         return values
 
+    def nonfinite_rows(self):
+        """Drained rows whose every candidate is an infinity or a NaN, and those where only some are.
+        Rows at or above WINDOW_ROWS are never sent on m_res, so they never count."""
+        certain, open_rows = [], []
+        for row in range(self.window_rows):
+            flags = [is_nonfinite(value) for value in self.candidates(row)]
+            if all(flags):
+                certain.append(row)
+            elif any(flags):
+                open_rows.append(row)
+        return certain, open_rows
+
     def result_beats(self):
         """(value candidates, written more than once, TLAST) for every drained row."""
         beats = []
@@ -328,6 +346,13 @@
                 result.write(row, total)
         result.errors |= decoder.errors
 
+        # A row written twice with one finite and one non-finite value leaves bit 6 open, so such a
+        # window gets the bit only from its other rows and the case writer refuses it.
+        certain, open_rows = result.nonfinite_rows()
+        if certain:
+            result.errors |= ERROR_NONFINITE
+        result.nonfinite_open = bool(open_rows) and not certain
+
         errors |= result.errors
         windows.append(result)
 
