diff --git a/model/mvr_model.py b/model/mvr_model.py
index c2f232d..d5c1f0b 100755
--- a/model/mvr_model.py
+++ b/model/mvr_model.py
@@ -12,7 +12,6 @@ MAX_WIDTH = 1920
 MAX_HEIGHT = 1080
 MAX_CLAMP_X = 96
 MAX_CLAMP_Y = 64
-RESIDUAL_LIMIT = 65535
 PAIR_COUNT = 4
 
 
@@ -131,7 +130,7 @@ def update_vector(patch, neighbourhood, vx, vy, gain, shift, clamp_x, clamp_y):
     step_y = round_shift(gain * sum_y, shift)
     final_x = limit(vx + step_x, -clamp_x, clamp_x)
     final_y = limit(vy + step_y, -clamp_y, clamp_y)
-    return final_x, final_y, min(RESIDUAL_LIMIT, sum_abs)
+    return final_x, final_y, sum_abs >> 2
 
 
 def pixel_inputs(cfg, reference, current, x, y, vx, vy):
@@ -379,6 +378,11 @@ GOLDEN_CASES = [
     CaseSettings("golden_limits", width=1003, height=6, seed=3, move_x=-35, move_y=-30,
                  noise=3, gain=5, shift=17, clamp_x=120, clamp_y=127, pair=3,
                  ignored_bits=0x8080_E000_C800_F800),
+    CaseSettings("golden_large_errors", width=1920, height=4, seed=4, move_x=11, move_y=5,
+                 noise=255, gain=3, shift=19, clamp_x=96, clamp_y=64, pair=0),
+    CaseSettings("golden_largest_sums", width=720, height=4, seed=5, move_x=13, move_y=-7,
+                 noise=2, gain=3, shift=19, clamp_x=96, clamp_y=64, pair=1, contrast=4,
+                 invert=True),
 ]
 
 
diff --git a/tests/test_model.py b/tests/test_model.py
index 978881e..8b00391 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -84,11 +84,47 @@ def test_vectors_stay_within_clamps(clamp_x, clamp_y):
     assert any(abs(vy) == clamp_y for _, vy, _ in records)
 
 
-def test_residual_saturates():
-    patch = [[255] * 4 for _ in range(4)]
-    neighbourhood = [[0] * 3 for _ in range(3)]
+@pytest.mark.parametrize("dark, bright", [(255, 0), (0, 255)])
+def test_largest_residual(dark, bright):
+    patch = [[dark] * 4 for _ in range(4)]
+    neighbourhood = [[bright] * 3 for _ in range(3)]
     _, _, residual = model.update_vector(patch, neighbourhood, 0, 0, 0, 0, 96, 64)
-    assert residual == 65535
+    assert residual == 9 * 64 * 255 // 4 == 36720
+
+
+@pytest.mark.parametrize("total, expected", [(1023, 16368), (1024, 16384), (1025, 16400),
+                                             (1100, 17600), (2295, 36720)])
+def test_sums_across_65535_give_exact_quarters(total, expected):
+    # a black patch at phase 0, so that each error is 64 times its current pixel
+    patch = [[0] * 4 for _ in range(4)]
+    pixels = [min(255, total - 255 * k) for k in range(9)]
+    neighbourhood = [[max(0, pixel) for pixel in pixels[3 * i:3 * i + 3]] for i in range(3)]
+    assert sum(map(sum, neighbourhood)) == total
+    _, _, residual = model.update_vector(patch, neighbourhood, 0, 0, 0, 0, 96, 64)
+    assert residual == 64 * total // 4 == expected
+
+
+def test_residual_is_quarter_of_sum_rounded_down():
+    rng = random.Random(12)
+    remainders = set()
+    above = 0
+    for _ in range(2000):
+        patch = [[rng.randrange(256) for _ in range(4)] for _ in range(4)]
+        neighbourhood = [[rng.randrange(256) for _ in range(3)] for _ in range(3)]
+        vx = rng.randrange(-96, 97)
+        vy = rng.randrange(-64, 65)
+        total = 0
+        for i in range(3):
+            for j in range(3):
+                sample, _, _ = model.cell_terms(patch[i][j], patch[i][j + 1], patch[i + 1][j],
+                                                patch[i + 1][j + 1], vx & 7, vy & 7)
+                total += abs(64 * neighbourhood[i][j] - sample)
+        _, _, residual = model.update_vector(patch, neighbourhood, vx, vy, 3, 19, 96, 64)
+        assert residual == total // 4
+        remainders.add(total % 4)
+        above += total > 65535
+    assert remainders == {0, 1, 2, 3}
+    assert above > 0
 
 
 @pytest.mark.parametrize("value, shift, expected", [
@@ -111,10 +147,10 @@ def test_negative_half_step_in_a_pixel_update():
     # one cell with gradients (-8, -8) and e = 64, so both sums are -512
     patch = [[0, 1, 0, 0], [0] * 4, [0] * 4, [0] * 4]
     neighbourhood = [[0, 2, 0], [0] * 3, [0] * 3]
-    assert model.update_vector(patch, neighbourhood, 0, 0, 1, 10, 96, 64) == (0, 0, 64)
-    assert model.update_vector(patch, neighbourhood, 0, 0, 3, 10, 96, 64) == (-1, -1, 64)
-    assert model.update_vector(patch, neighbourhood, 0, 0, 1, 9, 96, 64) == (-1, -1, 64)
-    assert model.update_vector(patch, neighbourhood, 0, 0, 1, 0, 96, 64) == (-96, -64, 64)
+    assert model.update_vector(patch, neighbourhood, 0, 0, 1, 10, 96, 64) == (0, 0, 16)
+    assert model.update_vector(patch, neighbourhood, 0, 0, 3, 10, 96, 64) == (-1, -1, 16)
+    assert model.update_vector(patch, neighbourhood, 0, 0, 1, 9, 96, 64) == (-1, -1, 16)
+    assert model.update_vector(patch, neighbourhood, 0, 0, 1, 0, 96, 64) == (-96, -64, 16)
 
 
 def test_negative_vector_addresses_patch_below_and_left():
@@ -394,3 +430,22 @@ def test_golden_cases_reach_clamps_and_move():
     word, reference, current = model.build_case(model.GOLDEN_CASES[1])
     cfg = model.decode_config(word)
     assert any(abs(vx) == cfg.clamp_x for vx, _, _ in all_records(cfg, reference, current))
+
+
+def test_large_errors_case_has_sums_above_65535():
+    settings = next(case for case in model.GOLDEN_CASES if case.name == "golden_large_errors")
+    word, reference, current = model.build_case(settings)
+    cfg = model.decode_config(word)
+    records = all_records(cfg, reference, current)
+    # a residual of 16384 or more comes from a sum of 65536 or more
+    assert sum(1 for _, _, residual in records if residual >= 16384) > 0.1 * len(records)
+
+
+def test_largest_sums_case_reaches_bit_17_of_the_sum():
+    settings = next(case for case in model.GOLDEN_CASES if case.name == "golden_largest_sums")
+    word, reference, current = model.build_case(settings)
+    cfg = model.decode_config(word)
+    records = all_records(cfg, reference, current)
+    # a residual of 32768 or more comes from a sum of 131072 or more
+    assert sum(1 for _, _, residual in records if residual >= 32768) > 0.1 * len(records)
+    assert max(residual for _, _, residual in records) == 9 * 64 * 255 // 4
