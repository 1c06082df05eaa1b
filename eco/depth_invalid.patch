Release 1.2, depth ECO: a depth of all ones converts to disparity 0, as a
depth of 0 does. The depth converter tests its divisor register for all
ones (ONES_INVALID, set on u_depth_converter only), the model converts
all ones as 0, and the case generator sends all ones where the search reads
it. Made with git diff from an edited copy of release 1.1's tree; the cases
are generated in the copy, so the patch leaves tests/cases alone.
flow/eco_function.mk applies it with patch -p1 (make eco-copy).

diff --git a/model/dru_model.py b/model/dru_model.py
--- a/model/dru_model.py
+++ b/model/dru_model.py
@@ -10,6 +10,7 @@ LANE_RESULTS = 4
 OUTPUT_WORDS = 21 + 2
 DISPARITY_BITS = 12
 DEPTH_BITS = 16
+INVALID_DEPTH = (1 << DEPTH_BITS) - 1
 
 WAIT_COLOR = "WAIT_COLOR"
 WAIT_DEPTH = "WAIT_DEPTH"
@@ -39,6 +40,9 @@ def rounded_quotient(k, divisor, quotient_bits):
 
 
 def depth_to_disparity(k, z):
+    # All ones is no depth from release 1.2, and converts as 0 does
+    if z == INVALID_DEPTH:
+        return 0
     return rounded_quotient(k, z, DISPARITY_BITS)
 
 
diff --git a/model/test_dru_model.py b/model/test_dru_model.py
--- a/model/test_dru_model.py
+++ b/model/test_dru_model.py
@@ -93,7 +93,7 @@ class Converters(unittest.TestCase):
         self.assertEqual(dru.depth_to_disparity(3, 2), 2)
         self.assertEqual(dru.depth_to_disparity(1, 3), 0)
         self.assertEqual(dru.depth_to_disparity(0, 1000), 0)
-        self.assertEqual(dru.depth_to_disparity((1 << 24) - 1, 65535), 256)
+        self.assertEqual(dru.depth_to_disparity((1 << 24) - 1, 65534), 256)
 
     def test_disparity_to_depth_edges(self):
         self.assertEqual(dru.disparity_to_depth(131067, 2), 65534)
@@ -105,6 +105,17 @@ class Converters(unittest.TestCase):
         self.assertEqual(dru.disparity_to_depth(7, 2), 4)
         self.assertEqual(dru.disparity_to_depth((1 << 24) - 1, 4095), 4097)
 
+    def test_all_ones_depth_converts_as_zero(self):
+        # Release 1.1 gave round(K / 65535), which is not 0 from K = 32,768
+        for k in (1, 32767, 32768, 1 << 20, 16744449, (1 << 24) - 1):
+            self.assertEqual(dru.depth_to_disparity(k, 0xFFFF), 0, k)
+        self.assertEqual(dru.rounded_quotient(32768, 0xFFFF, dru.DISPARITY_BITS), 1)
+        self.assertEqual(dru.depth_to_disparity(32768, 0xFFFE), 1)
+        self.assertEqual(dru.depth_to_disparity(16744449, 0xFFFE), 256)
+
+        # The output converter keeps 65,535 as its saturated depth
+        self.assertEqual(dru.disparity_to_depth((1 << 24) - 1, 256), 65535)
+
     def test_zero_inputs(self):
         self.assertEqual(dru.depth_to_disparity((1 << 24) - 1, 0), 0)
         self.assertEqual(dru.disparity_to_depth((1 << 24) - 1, 0), 0)
@@ -233,6 +244,26 @@ class Frames(unittest.TestCase):
         model.run(events)
         self.assertEqual(row_values(model), [flat(0, 0, 4), flat(1, 0, 4)])
 
+    def test_all_ones_depth_searches_as_zero(self):
+        k = (1 << 24) - 1
+        outputs = []
+        for missing in (0xFFFF, 0):
+            model = self.paired(8, k=k, direction=1)
+            row = [missing, 8000, 8000, missing, 4200, 4200, 60000, missing]
+            model.run(depth_frame([row]) + [("frame",)] + lines(1))
+            outputs.append(row_values(model))
+        self.assertEqual(outputs[0], outputs[1])
+        self.assertNotEqual(outputs[0], [[0] * 8])
+
+    def test_all_ones_configuration_word_is_no_pixel(self):
+        model = self.paired(4)
+        registers = list(model.registers)
+        frame = flat_frame(0, 1, 4)
+        model.run(frame[:2] + [("depth", 0xFFFF, 2, 0), ("depth", 0xFFFF, 3, 1)] + frame[2:]
+                  + [("frame",)] + lines(1))
+        self.assertEqual(model.registers, registers)
+        self.assertEqual(row_values(model), [flat(0, 0, 4)])
+
     def test_config_while_unpaired_and_at_frame_start(self):
         model = dru.DruModel()
         model.run([("frame",)] + setup(4, k=1 << 18))
diff --git a/rtl/dru_reciprocal.sv b/rtl/dru_reciprocal.sv
--- a/rtl/dru_reciprocal.sv
+++ b/rtl/dru_reciprocal.sv
@@ -5,7 +5,9 @@ module dru_reciprocal #(
   parameter int DEN_W          = 16,
   parameter int Q_W            = 12,
   parameter int SIDE_W         = 1,
-  parameter int BITS_PER_STAGE = 1
+  parameter int BITS_PER_STAGE = 1,
+  // A divisor of all ones is invalid and gives 0, as a divisor of 0 does
+  parameter bit ONES_INVALID   = 1'b0
 ) (
   input  logic              clk,
   input  logic              rst_n,
@@ -25,6 +27,7 @@ module dru_reciprocal #(
   localparam int HIGH_W  = SUM_W - Q_W;
   localparam int REM_W   = DEN_W + 1;
   localparam int CMP_W   = HIGH_W > REM_W ? HIGH_W : REM_W;
+  localparam logic [Q_W-1:0] KEEP = Q_W'(1) << 8;
 
   logic              input_clk;
   logic [STAGES:0]   stage_clk;
@@ -42,6 +45,7 @@ module dru_reciprocal #(
   logic [Q_W:0]      low_sum;
   logic [CMP_W:0]    margin;
   logic              den_zero;
+  logic              den_ones;
   logic              saturate;
 
   // Stage 0 is the set-up register and stage STAGES holds the quotient
@@ -102,12 +106,18 @@ module dru_reciprocal #(
     low_sum   = {1'b0, num_twice[Q_W-1:0]} + {1'b0, den_wide[Q_W-1:0]};
     margin    = (CMP_W+1)'(num_twice[SUM_W-1:Q_W]) + (CMP_W+1)'(den_wide[SUM_W-1:Q_W]) - (CMP_W+1)'(den_twice);
     den_zero  = den_q == '0;
+    den_ones  = ONES_INVALID && den_q == '1;
     saturate  = ~margin[CMP_W] | (low_sum[Q_W] & (&margin));
   end
 
   // Set up the divider so that zero and saturation fall out of the loop.
   // A divisor of 0 makes every quotient bit 1, and a cleared dividend
   // over a divisor of 1 makes every bit 0.
+  //
+  // An all-ones divisor is added to release 1.1's layout by a metal-only
+  // change that forces its zero test, which that synthesis left off
+  // dividend bit 8, so bit 8 keeps the sum here. It cannot reach the
+  // quotient over a divisor of all ones and a cleared remainder.
   always_ff @(posedge stage_clk[0] or negedge rst_n) begin
     if (!rst_n) begin
       divisor[0]   <= '0;
@@ -120,6 +130,10 @@ module dru_reciprocal #(
         divisor[0]   <= DEN_W'(1);
         remainder[0] <= '0;
         bits[0]      <= '0;
+      end else if (den_ones) begin
+        divisor[0]   <= den_q;
+        remainder[0] <= '0;
+        bits[0]      <= sum[Q_W-1:0] & KEEP;
       end else if (saturate) begin
         divisor[0]   <= '0;
         remainder[0] <= sum_high[REM_W-1:0];
diff --git a/rtl/nampula_dru.sv b/rtl/nampula_dru.sv
--- a/rtl/nampula_dru.sv
+++ b/rtl/nampula_dru.sv
@@ -138,7 +138,8 @@ module nampula_dru #(
     .DEN_W          (16),
     .Q_W            (12),
     .SIDE_W         (3),
-    .BITS_PER_STAGE (1)
+    .BITS_PER_STAGE (1),
+    .ONES_INVALID   (1'b1)
   ) u_depth_converter (
     .clk       (clk_core),
     .rst_n     (rst_sync_n),
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -9,7 +9,8 @@ ROOT = Path(__file__).resolve().parent.parent
 sys.path.insert(0, str(ROOT / "model"))
 
 from dru_model import (  # noqa: E402
-    DruModel, depth_to_disparity, search_pixel)
+    DISPARITY_BITS, INVALID_DEPTH, DruModel, depth_to_disparity, disparity_to_depth,
+    rounded_quotient, search_pixel, search_row)
 
 CASES = ROOT / "tests" / "cases"
 HEADER = "// generated by tests/gen_cases.py, do not edit"
@@ -18,6 +19,9 @@ EXPECT_SIZE = 1 << 17
 INTERLEAVINGS = 6
 HOLD_CYCLES = 100000
 
+# All ones is no depth from release 1.2, so the farthest depth is one less
+FARTHEST = INVALID_DEPTH - 1
+
 # Opcodes, shared with tb/nampula_dru_tb.sv
 OP_WORD, OP_WAIT, OP_MARK, OP_WAITMARK, OP_WAITROWS = 0x0, 0x1, 0x2, 0x3, 0x4
 OP_GAP, OP_SEGMENT, OP_WAITRST = 0x5, 0x6, 0x7
@@ -247,7 +251,8 @@ def scene_row(rng, width, k, low=64, high=1200, holes=0.04, length=None, fit=Tru
     """Return a row of depths of a few sloped surfaces with holes.
 
     With fit, disparities stay within a third of the row, so that the search
-    does not clamp every pixel to the last column."""
+    does not clamp every pixel to the last column. A surface beyond the range
+    is sent at the farthest depth."""
     length = width if length is None else length
     if fit:
         high = min(high, max(48, 16 * width // 3))
@@ -259,13 +264,51 @@ def scene_row(rng, width, k, low=64, high=1200, holes=0.04, length=None, fit=Tru
         slope = rng.uniform(-6.0, 6.0)
         for index in range(span):
             disparity = min(max(start + slope * index, 1.0), 4095.0)
-            depth = min(65535, max(1, round(k / disparity)))
+            depth = min(FARTHEST, max(1, round(k / disparity)))
             if rng.random() < holes:
                 depth = 0
             row.append(depth)
     return row[:length]
 
 
+def release_1_1_disparity(k, z):
+    """Return release 1.1's disparity, which converts all ones as a depth."""
+    return rounded_quotient(k, z, DISPARITY_BITS)
+
+
+def changed_columns(row, k, disp_min, disp_max, direction):
+    """Return the columns whose output differs from release 1.1's."""
+    width = len(row)
+    outputs = []
+    for convert in (depth_to_disparity, release_1_1_disparity):
+        winners = search_row([convert(k, z) for z in row], width, disp_min, disp_max, direction)
+        outputs.append([disparity_to_depth(k, winner) for winner in winners])
+    return [x for x in range(width) if outputs[0][x] != outputs[1][x]]
+
+
+# Columns of the near surface in rows with depths of all ones
+NEAR_COLUMNS = range(20, 26)
+
+
+def invalid_depth_rows(rng, k, width=48):
+    """Return two rows with depths of all ones where the seeds read them.
+
+    The first row is a far surface at a disparity of one column (or at the
+    farthest depth, where K puts that beyond the range), with all ones at
+    both ends and on both sides of a near surface at 20 columns; the second
+    is a scene with all ones at every seventh column and the last."""
+    far = min(FARTHEST, round(k / 16))
+    near = min(FARTHEST, round(k / 320))
+    first = [far] * width
+    first[NEAR_COLUMNS.start:NEAR_COLUMNS.stop] = [near] * len(NEAR_COLUMNS)
+    for x in (0, NEAR_COLUMNS.start - 1, NEAR_COLUMNS.stop, width - 1):
+        first[x] = INVALID_DEPTH
+    second = scene_row(rng, width, k)
+    for x in list(range(0, width, 7)) + [width - 1]:
+        second[x] = INVALID_DEPTH
+    return [first, second]
+
+
 class Case:
     def __init__(self, name, seed):
         self.name = name
@@ -587,6 +630,8 @@ def case_config():
     case.raw_config(SHIFT_DIR, 0xFFE)
     case.raw_config(7, 0x3FF)
     case.raw_config(9, 0x000)
+    # All ones with tuser[1] high is an ignored register, not a depth
+    case.raw_config(15, 0xFFF, user=3, last=1)
     start = case.depth_frame(scene_rows(case, 3, 12, 900000, low=0, high=900))
     color_mark = case.color_frame(3, after=start, period=1, with_line=True)
 
@@ -694,6 +739,29 @@ def case_directions():
                       width=64, direction=direction)
         start = case.depth_frame(rows, after=color_mark, config=config)
         color_mark = case.color_frame(3, after=start, period=5)
+
+    # Depths of all ones, which convert as 0 from release 1.2, under the
+    # seeds of both directions. Release 1.1 gives them a disparity from
+    # K = 32,768. Above K = 16,744,448 the sum 2K + z reaches its top bit,
+    # which enters the divider's remainder, and 16,777,215 is the largest K.
+    # The first row of every frame must change at an end, and that of one
+    # frame in each direction beside the near surface.
+    beside = range(NEAR_COLUMNS.start - 1, NEAR_COLUMNS.stop + 1)
+    for direction in (0, 1):
+        near_changed = False
+        for k, disp_min in ((32768, 0), (1500000, 64), (16744449, 64), (16777215, 0)):
+            rows = invalid_depth_rows(rng, k)
+            first, second = [changed_columns(row, k, disp_min, 2400, direction) for row in rows]
+            if not second or not {0, len(rows[0]) - 1} & set(first):
+                raise StimulusError(f"all-ones depths with K = {k}, direction {direction} "
+                                    "give release 1.1's output")
+            near_changed |= any(x in beside for x in first)
+            config = dict(k=k, disp_min=disp_min, disp_max=2400, width=48, direction=direction)
+            start = case.depth_frame(rows, after=color_mark, config=config)
+            color_mark = case.color_frame(2, after=start, period=2)
+        if not near_changed:
+            raise StimulusError(f"no all-ones depth beside the near surface changes the "
+                                f"output in direction {direction}")
     return case
 
 
@@ -710,23 +778,37 @@ def case_converters():
         (8190, [2, 1, 3, 0, 4]),
         (589823, [65535, 65534, 58982, 58981, 1, 0, 2, 144, 145]),
         (589819, [65535, 65534, 1]),
-        (16777215, [4096, 4097, 4098, 1, 0, 2, 8191, 8192, 65535, 4095]),
+        (16777215, [4096, 4097, 4098, 1, 0, 2, 8191, 8192, 65535, 4095, 65534]),
         (1, [1, 2, 3, 0, 65535]),
         (5, [2, 3, 4, 10, 11]),
         (0, [1, 100, 0]),
         (4095 * 3 + 1, [3, 6, 2]),
         # Even disparities whose depth just reaches the limit, with and without the low carry
         (131072, [65535, 65534]),
-        (131071, [65535]),
-        (262144, [65535]),
+        (131071, [65535, 65534]),
+        (262144, [65535, 65534]),
         # Even disparities whose depth saturates with the dividend's low half
         # large enough that an unsaturated divide would give a smaller depth
-        (139259, [65535]),
-        (163825, [65535]),
-        (294882, [65535]),
-        (4226592, [65535]),
-        (16677007, [65535]),
+        (139259, [65535, 65534]),
+        (163825, [65535, 65534]),
+        (294882, [65535, 65534]),
+        (4226592, [65535, 65534]),
+        (16677007, [65535, 65534]),
+        # All ones on both sides of the K where release 1.1 gives it a
+        # disparity, and where 2K + z reaches its top bit
+        (32767, [65535, 65534]),
+        (32768, [65535, 65534, 32768]),
+        (16744449, [65535, 65534]),
     ]
+
+    # All ones converts as 0 from release 1.2. Wherever release 1.1 gave it a
+    # disparity, 65,534 gives the same one, so the output converter still
+    # sees the operands that saturated it.
+    for k, depths in sets:
+        legacy = release_1_1_disparity(k, INVALID_DEPTH)
+        if INVALID_DEPTH in depths and legacy and \
+                legacy not in [depth_to_disparity(k, z) for z in depths]:
+            raise StimulusError(f"no depth with K = {k} gives release 1.1's disparity {legacy}")
     for _ in range(6):
         k = rng.randint(1, (1 << 24) - 1)
         sets.append((k, [rng.randint(0, 65535) for _ in range(6)] + [max(1, k // 4095)]))
