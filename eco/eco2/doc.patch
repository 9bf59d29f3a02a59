diff --git a/doc/interface.rst b/doc/interface.rst
index 0b54e5e..58d372d 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -673,10 +673,10 @@
      - {16'h4B52, 8'h01, 8'(``LANES``)}, 0x4B520102 with two lanes
    * - 0x006
      - UNMATCHED_COUNT
-     - reserved
+     - RWC
      - 0
-     - Base revision reads 0 and a write answers ``reg_err``. See `Late
-       changes`_.
+     - Bits 15:0, unmatched feature names, saturating (see `Unmatched-name
+       count`_). Any write clears it.
    * - 0x080 + 2\ *r*
      - MATRIX row *r* low
      - RW*
@@ -721,6 +721,8 @@
 
 * Reads of every listed address are always allowed.
 * A write to a read-only register answers ``reg_err`` and has no effect.
+* The RWC register accepts a write at any time, whatever its data, and the
+  write clears it.
 * RW* registers accept writes only while CONTROL.ENABLE is 0 and STATUS.IDLE
   is 1. Otherwise the write answers ``reg_err`` and has no effect.
 * A write that answers ``reg_err`` has no effect, with the one exception given
@@ -764,6 +766,52 @@
      - FIFO_EMPTY
      - The ingress buffer holds no beat.
 
+Unmatched-name count
+--------------------
+
+UNMATCHED_COUNT counts the feature names that go unmatched, in the sense of
+`Features and the schema`_. A key that does not match counts once when it is
+looked up, and a matched key counts once for each value field whose first
+list has another kind. Bits 31:16 read 0.
+
+Names count as the walk meets them, before the record's CRCs are known, so
+dropped records count as well as kept ones.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 40 60
+
+   * - Record
+     - Names it adds
+   * - Kept
+     - Its unmatched names, which the summary word also reports up to 511
+   * - Dropped with a walk flag (bits 5 to 9)
+     - Its unmatched names before the error
+   * - Dropped with HEADER_CRC or PAYLOAD_CRC and no other framing flag
+     - The names that the walk of its payload meets up to its first walk
+       error, as if the CRCs were right
+   * - Dropped with LENGTH or BEAT
+     - Not specified. The walk of a record with the wrong extent stops
+       wherever it is when the record's last beat reaches the parser, and
+       BEAT hides LENGTH.
+
+The count is kept in the ``clk`` domain with the core's other counters.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 40 60
+
+   * - Event
+     - UNMATCHED_COUNT after it
+   * - Core reset (``rst_n``), alone or with ``reg_rst_n``
+     - 0
+   * - Register port reset (``reg_rst_n``) alone
+     - Unchanged. Names met during the reset are counted.
+   * - Any write to 0x006
+     - 0
+   * - An unmatched name at 65,535
+     - 65,535, held until the count is cleared
+
 Enable and disable
 ------------------
 
@@ -870,10 +918,13 @@
      - ``reg_err``, no effect
    * - CONTROL written during a record
      - Takes effect at the next record start
-   * - Counter read in the cycle of its increment
+   * - Counter read in the cycle of its increment (RECORD_COUNT,
+       DROP_COUNT, UNMATCHED_COUNT)
      - Returns the old value. The next read returns the new one.
    * - RECORD_COUNT and DROP_COUNT against the feature stream
      - Both count when the record's summary word is taken
+   * - UNMATCHED_COUNT against the feature stream
+     - A record's names are counted before you can take its summary word
    * - Table read while records are parsed
      - Waits for a cycle in which the matcher does not use the table
    * - Table or matrix write against the matcher
@@ -1050,7 +1101,6 @@
   the clamped end is discarded and the walk resumes at that end.
 
 ECO 2 (unmatched count)
-  Address 0x006 becomes UNMATCHED_COUNT, a 16-bit count that saturates at
-  0xFFFF and counts every unmatched feature name (kind mismatches included),
-  in kept and dropped records alike. It reads in bits 15:0 and is 0 after a
-  core reset. Any write clears it.
+  Address 0x006 becomes UNMATCHED_COUNT, described under `Unmatched-name
+  count`_. In the base revision the address is reserved. It reads 0 there,
+  and a write answers ``reg_err``.
