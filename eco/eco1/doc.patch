--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -398,7 +398,9 @@
      - OVERRUN
      - A pushed length overruns its parent. The 25-bit end position carries,
        the length has a bit at 24 or above (every bit of its varint counts,
-       also above bit 63), or the end lies beyond the parent's end.
+       also above bit 63), or the end lies beyond the parent's end. Never
+       set in the ECO 1 revision, which clamps the length instead (see
+       `Overrun clamp`_).
    * - 8
      - PARSE
      - A value comes before the key in a map entry, a wire type is 3, 4, 6
@@ -420,7 +422,9 @@
        The record is kept.
    * - 12
      - TRUNCATED
-     - ECO 1 revision only, 0 in the base revision.
+     - ECO 1 revision only. A pushed length was clamped to its parent's end
+       (see `Overrun clamp`_). It does not drop the record. Always 0 in the
+       base revision.
    * - 15:13
      -
      - 0
@@ -502,7 +506,7 @@
    * - 13
      - OVERFLOW, some elements of this feature were not written
    * - 14
-     - TRUNCATED, ECO 1 revision only
+     - TRUNCATED, a length in this Feature was clamped (ECO 1 revision only)
    * - 127:15
      - 0
 
@@ -934,6 +938,104 @@
 stops, and ``rec_ready`` falls once the ingress buffer is full.
 
 
+Overrun clamp
+=============
+
+This section holds for the ECO 1 revision and the revisions built on it. In
+the base revision the lengths below drop the record with OVERRUN.
+
+Clamped lengths
+---------------
+
+A pushed length overruns its parent when it has a bit at 24 or above (every bit
+of its varint counts, also above bit 63), when the 25-bit end position carries,
+or when its end lies beyond the parent's end. The walk then clamps the length
+to the parent's remainder, counted from the byte after the field's header, so
+the new level ends where its parent ends. The level is a clamped level, and the
+walk goes on inside it as usual. The clamp costs the walk one ``clk`` cycle
+after the push, in which the level takes its parent's end. That cycle is not a
+value cycle, and a cut value at a clamped run's end takes its place like a
+whole one, so a clamped float run of *n* bytes takes ceil(*n* / 16) value
+cycles and a cut varint takes a lane. Every length-delimited field can be
+clamped: Features, map entry, key, Feature, list, packed run and every skipped
+field. A clamped key is hashed from the bytes that remain, and the length
+folded into its hash is the clamped length.
+
+A clamp never drops the record. It sets TRUNCATED in the summary word, and
+OVERRUN is never set. When the clamped level is the Feature of a matched key
+or lies inside it, the Feature's count word also carries TRUNCATED (bit 14).
+You can therefore tell from the summary word that a record lost bytes, and
+from the count words which features did. Every element that is written is
+exact.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 40 30 30
+
+   * - Clamp
+     - Summary flags
+     - Count word
+   * - Outside any Feature of a matched key
+     - TRUNCATED
+     - As in the base revision
+   * - Of a matched key's Feature or inside it
+     - TRUNCATED
+     - TRUNCATED set, when the count word is written
+   * - Followed by an error of the walk
+     - DROPPED, the error's flag and TRUNCATED
+     - None sent
+   * - In a record with a framing flag
+     - The framing flags alone, because the walk does not run
+     - None sent
+
+TRUNCATED is a walk result. Like bits 5 to 9 it is reported only when no
+framing flag is set, and it stays set when a later walk error drops the record
+(flags 0x1101 for a PARSE after a clamp, for example). A pushed length that both
+overruns and begins a repeated matched key gives DUPLICATE and TRUNCATED.
+
+Cut items
+---------
+
+Inside a clamped level, a header or value that crosses the level's end is cut.
+The walk discards the cut item and resumes at the clamped end, which closes
+the level and its parent. Elements before the cut item are written as usual.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 45 55
+
+   * - Item crossing a clamped end
+     - What is discarded
+   * - Tag, or the length behind a tag
+     - The whole field
+   * - Varint or fixed-size value behind a tag, unpacked values included
+     - The whole field, and no element is written
+   * - Last value of a packed float run, with 1 to 3 bytes left
+     - That value
+   * - Last varint of a packed int64 run
+     - That varint
+
+The remainder after a clamp is never negative. A header that does not fit in
+its level never pushes, because it is cut in a clamped level and gives PARSE
+elsewhere. A length that overruns a parent with no bytes left gives an empty
+clamped level. When that level is the first list of a matched Feature, the
+count word reads PRESENT and TRUNCATED with a count of 0.
+
+Errors that still drop
+----------------------
+
+Only the clamped level's own end cuts. A level pushed inside a clamped level
+with a length that fits is an ordinary level, and a crossing of its end still
+gives PARSE, or VARINT for a varint value. Every other error of the base
+revision also drops the record inside a clamped level: ten continuing varint
+bytes, a tag of more than five bytes, a wire type of 3, 4, 6 or 7, field
+number 0, a value before its key (a length that crosses the clamped end is cut
+instead), a repeated matched key, and a packed float run whose length is not a
+multiple of 4. The last is checked on the length
+as sent, before any clamp, so a ragged run that overruns gives PARSE and is
+not clamped.
+
+
 Late changes
 ============
 
