Release 1.6 model: a record whose opacity a = floor(B_weight / D) is below 8
leaves normalization as an empty record (a, p_B, p_G and p_R all zero), so
compositing and slicing see no contribution from it. Records with D = 0 stay
zero and every record with a of 8 or more is unchanged. The README's readings
gain the rule. Applies to a copy of model/.

diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -64,6 +64,8 @@
   in ``V(r)`` and ``Hs(c)`` alike.
 * Partly filled last rows and columns are normalized by the same full-cell divisor ``D``, as the
   formula is written.
+* A record whose opacity ``a`` is below 8 is emptied, ``a`` and every ``p_k`` set to zero, before
+  compositing. Its colors are below 8 as well, because no ``p_k`` exceeds ``a``.
 
 A settings record is needed for every frame that starts. A depth frame whose splat frame never
 completes stops the model with an error, because the block would wait for it indefinitely.
diff -ruN a/model/dfu_model.py b/model/dfu_model.py
--- a/model/dfu_model.py
+++ b/model/dfu_model.py
@@ -11,6 +11,7 @@
 FRACTION_BITS = 10
 FRACTION_MASK = (1 << FRACTION_BITS) - 1
 FULL_CELL = 65472
+OPACITY_FLOOR = 8
 WINDOW_SLOTS = 8
 BANK_SLOTS = 4
 
@@ -246,6 +247,8 @@
                 else:
                     record = tuple(value // divisor for value in total)
                 assert record[0] <= FULL_SCALE and max(record[1:]) <= record[0]
+                if record[0] < OPACITY_FLOOR:
+                    record = (0, 0, 0, 0)
                 records[row][column][s] = record
     return records
 
