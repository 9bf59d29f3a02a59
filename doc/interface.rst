=====================
Knysna-RP interface
=====================

Knysna-RP is one record parser slice of the training-input offload chip. It
takes TFRecord-framed ``tf.train.Example`` records on a 128-bit stream, checks
their framing, walks the protobuf wire format, matches every feature name
against a schema of up to 256 features, and decodes float and int64 lists into
a fixed output image. The image of each record is sent on a 128-bit feature
stream and closed by a summary word. You load the schema and read the status
through a 32-bit register port on its own clock.

This guide describes what you see at the ports and registers. It is the
reference for the testbench and for the host software.


Ports
=====

The top module is ``knysna_rp`` with one parameter, ``LANES`` (number of
varint decoder lanes, 2 in this design). You can read ``LANES`` from the ID
register.

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 10 58

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     -
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     -
     - Core reset, active low, asserted asynchronously.
   * - ``reg_clk``
     - in
     - 1
     -
     - Register port clock, asynchronous to ``clk``.
   * - ``reg_rst_n``
     - in
     - 1
     -
     - Register port reset, active low, asserted asynchronously.
   * - ``rec_valid``
     - in
     - 1
     - ``clk``
     - A record beat is offered.
   * - ``rec_ready``
     - out
     - 1
     - ``clk``
     - The block takes the beat at this edge.
   * - ``rec_data``
     - in
     - 128
     - ``clk``
     - Beat data. Byte lane *i* is ``rec_data[8*i+7:8*i]``, and lane 0 is
       the first byte in stream order.
   * - ``rec_start``
     - in
     - 1
     - ``clk``
     - First beat of a record.
   * - ``rec_end``
     - in
     - 1
     - ``clk``
     - Last beat of a record.
   * - ``rec_byte_en``
     - in
     - 16
     - ``clk``
     - Valid byte lanes, bit *i* for lane *i*.
   * - ``feat_valid``
     - out
     - 1
     - ``clk``
     - A feature stream word is offered.
   * - ``feat_ready``
     - in
     - 1
     - ``clk``
     - The receiver takes the word at this edge.
   * - ``feat_data``
     - out
     - 128
     - ``clk``
     - Image word or summary word.
   * - ``feat_summary``
     - out
     - 1
     - ``clk``
     - The word is a summary word.
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - Transfer request. A rising level starts a transfer.
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read.
   * - ``reg_addr``
     - in
     - 12
     - ``reg_clk``
     - Register address, an index of 32-bit words.
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - Write data.
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - One cycle at the end of every transfer.
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - Read data, valid with ``reg_ack``. It is 0 for writes and errors.
   * - ``reg_err``
     - out
     - 1
     - ``reg_clk``
     - The transfer failed, valid with ``reg_ack``.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable. Hold it at 0 in functional operation.
   * - ``scan_in``
     - in
     - 16
     - shift
     - Scan chain inputs. The flow stitches the chains, so the RTL leaves
       them unread.
   * - ``scan_out``
     - out
     - 16
     - shift
     - Scan chain outputs. Each stays at 0 while ``scan_en`` is 0.

Both streams use the usual valid/ready rule. A word moves at a rising ``clk``
edge at which valid and ready are both high. ``rec_ready`` does not depend on
``rec_valid``, and ``feat_valid`` does not depend on ``feat_ready``. Once
``feat_valid`` is high, ``feat_data`` and ``feat_summary`` hold until the word
is taken. Nothing at a port changes asynchronously.


Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Scan shift mode
   * - ``clk``
     - 1.0625 GHz (941 ps)
     - 100 MHz
   * - ``reg_clk``
     - 250 MHz (4.0 ns), asynchronous to ``clk``
     - 100 MHz

Either clock may run slower, in any phase, as long as the ``reg_clk`` period
stays at least three ``clk`` periods.

``clk`` must run while ``rst_n`` is low, and ``reg_clk`` must run while
``reg_rst_n`` is low. In scan shift mode ``scan_en`` is 1, the memories are
disabled, and the 16 chains run from ``scan_in[i]`` to ``scan_out[i]``.


Record stream
=============

Beats
-----

A record is a sequence of beats from a beat with ``rec_start`` to a beat with
``rec_end``. A record of one beat carries both. ``rec_byte_en`` must be all
ones on every beat except the ``rec_end`` beat, where it must be a contiguous
run of ones from lane 0 with at least one byte. The block discards beats that
arrive outside a record (after a ``rec_end`` and before the next
``rec_start``) without any summary.

The block counts a record's bytes from its beats. Every beat before the
``rec_end`` beat counts 16 bytes whatever its byte enables, and the
``rec_end`` beat counts its lanes up to and including its highest enabled
lane. The LENGTH check uses this count, and the payload length in the summary
word is read from the first eight bytes counted, also when the byte enables
are malformed.

The ingress buffer holds 131 or 132 beats, depending on when the last beats
arrive. It takes beats while it has room, also while the parser is disabled, so
``rec_ready`` falls only when the buffer is full, while the core is in reset
(see `Resets`_), and during the zero sweep that follows every core reset.

Record format
-------------

.. list-table::
   :header-rows: 1

   * - Bytes
     - Contents
   * - 0 to 7
     - Payload length *len*, 64 bits, little endian
   * - 8 to 11
     - Masked CRC32C of bytes 0 to 7, little endian
   * - 12 to 11 + *len*
     - Payload
   * - 12 + *len* to 15 + *len*
     - Masked CRC32C of the payload, little endian

A record is therefore 16 + *len* bytes long. The block parses payloads of up to
2^24 - 1 bytes. CRC32C is the reflected CRC with polynomial 0x82F63B78,
initial value 0xFFFFFFFF and final XOR 0xFFFFFFFF, so the nine bytes
"123456789" give 0xE3069283. The stored value is the masked CRC,
((crc >> 15) | (crc << 17)) + 0xA282EAD8 modulo 2^32.

Payload
-------

The payload is a ``tf.train.Example`` in protobuf wire format. The block walks
the fields below and no others.

.. list-table::
   :header-rows: 1

   * - Message
     - Field
     - Wire type
     - Contents
   * - Example
     - 1 ``features``
     - 2
     - Features
   * - Features
     - 1 ``feature``
     - 2
     - map entry
   * - map entry
     - 1 ``key``
     - 2
     - feature name
   * - map entry
     - 2 ``value``
     - 2
     - Feature
   * - Feature
     - 1 ``bytes_list``
     - 2
     - skipped
   * - Feature
     - 2 ``float_list``
     - 2
     - FloatList
   * - Feature
     - 3 ``int64_list``
     - 2
     - Int64List
   * - FloatList
     - 1 ``value``
     - 2 packed, 5 unpacked
     - 32-bit floats
   * - Int64List
     - 1 ``value``
     - 2 packed, 0 unpacked
     - varints

The walk follows protobuf's rules for these fields.

* Unknown fields are skipped by wire type (0 varint, 1 eight bytes, 2 length
  delimited, 5 four bytes). A known field number with a wire type other than
  the one in the table is skipped in the same way. Field numbers of 2^29 and
  more are unknown fields.
* The block never looks inside a skipped field. It reads the tag and, for
  wire type 2, the length, which is checked like every other length. The
  bytes inside can be anything. This holds for unknown fields, ``bytes_list``
  contents, the Feature of an unmatched key and every skipped list. Key bytes
  are hashed and never parsed.
* Packed and unpacked values, repeated ``value`` fields in one list, and
  several lists of the same kind in one Feature all append to one element
  sequence.
* A varint value keeps its low 64 bits. int64 values are plain two's
  complement, with no zigzag decoding.
* The key must come before the value in a map entry. Every conforming encoder
  writes fields in number order.

The walk keeps a stack of eight levels, each holding a 24-bit end position
counted in bytes from the start of the payload. The payload, Features, map
entry, Feature and list each take a level, and so does every length-delimited
field while its bytes are consumed (key string, packed run, skipped field).
The walk never enters a skipped field, so no record takes more than six
levels.

Features and the schema
-----------------------

A key is looked up in the schema when its last byte arrives. A key that does
not match is counted as unmatched at once, whether or not a value follows.
For a key that matches, the first list field of its Feature decides the
outcome. A list field is field 1, 2 or 3 of the Feature with wire type 2.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Key matches, first list has the descriptor's kind
     - Values are written to the slot, and the count word is written when
       the Feature ends. Counted as matched.
   * - Key matches, first list has the descriptor's kind and is empty
     - Count word with PRESENT and a count of 0. Counted as matched.
   * - Key matches, first list has another kind (``bytes_list`` included)
     - The slot is untouched. Counted as unmatched.
   * - Key matches, the Feature holds no list
     - Nothing is written. Counted neither as matched nor as unmatched.
   * - Key matches, the entry holds no value
     - Nothing is written. Counted neither as matched nor as unmatched.
   * - Key does not match
     - The Feature is skipped.

When the first list has the descriptor's kind, later lists of that kind in the
same Feature append to the slot. Every other list is skipped.

A schema entry is checked for a repeat when its Feature reaches its first list
of the descriptor's kind, which is also when it is counted as matched. If the
same entry got that far before in the record, the record is dropped with
DUPLICATE. A repeated matched key whose Feature holds no list, or whose first
list has another kind, is therefore not a repeat. Unmatched keys may repeat.
Protobuf lets the last of two equal keys win, and the block does not support
that.

A map entry normally holds one key and one value. Each key field in an entry
is looked up, and each value field is the Feature of the last key before it.
A second value field after a matched key is therefore handled like a second
entry with that key, and it gives DUPLICATE when both value fields reach a
list of the descriptor's kind.


Errors
======

The flags are bits 15:0 of the summary word. A record with an error is
dropped, as described under `Feature stream`_.

.. list-table::
   :header-rows: 1
   :widths: 6 16 78

   * - Bit
     - Flag
     - Set when
   * - 0
     - DROPPED
     - Any of bits 1 to 9 is set, and the record is dropped.
   * - 1
     - HEADER_CRC
     - The masked CRC in bytes 8 to 11 does not match bytes 0 to 7.
   * - 2
     - PAYLOAD_CRC
     - The masked CRC after the payload does not match the payload.
   * - 3
     - LENGTH
     - The record ends before its eight length bytes, its ``rec_end`` beat
       does not end at byte 16 + *len*, *len* is 2^24 or more, or a
       ``rec_start`` arrives inside an open record. In the last case the open
       record ends there, and the beat with ``rec_start`` opens the next
       record.
   * - 4
     - BEAT
     - The byte enables are malformed on some beat of the record.
   * - 5
     - VARINT
     - The first ten bytes of a varint all have the continuation bit set, the
       first five bytes of a tag all have it set, or a varint value (not a
       tag or a length) reaches the end of its level before its last byte.
   * - 6
     - DEPTH
     - A push beyond eight levels. The flag is kept but cannot be set,
       because no record takes more than six levels.
   * - 7
     - OVERRUN
     - A pushed length overruns its parent. The 25-bit end position carries,
       the length has a bit at 24 or above (every bit of its varint counts,
       also above bit 63), or the end lies beyond the parent's end.
   * - 8
     - PARSE
     - A value comes before the key in a map entry, a wire type is 3, 4, 6
       or 7, a field number is 0, a tag or a length reaches the end of its
       level before its last byte, a fixed-size value crosses the end of its
       level, or a packed float run is not a multiple of 4 bytes.
   * - 9
     - DUPLICATE
     - A matched key repeats in one record, as defined under `Features and
       the schema`_.
   * - 10
     - ABORTED
     - Set only in the summary word sent after a core reset. It is not an
       error of any record.
   * - 11
     - OVERFLOW
     - A matched feature lost elements to its capacity or to ``OUT_WORDS``,
       or its count word lay at or past ``OUT_WORDS`` (see `Output image`_).
       The record is kept.
   * - 12
     - TRUNCATED
     - ECO 1 revision only, 0 in the base revision.
   * - 15:13
     -
     - 0

Several errors in one record are reported as follows.

* BEAT, when set, is the only error flag.
* Otherwise every framing flag that applies is set (bits 1 to 3). The header
  CRC is checked when the record has at least 12 bytes. The payload CRC is
  checked only when LENGTH is clear, so LENGTH and PAYLOAD_CRC are never
  reported together.
* Walk flags (bits 5 to 9) are reported only when no framing flag is set.
  The walk stops at its first error, so at most one of them is set.
* A field number of 0 or a wire type of 3, 4, 6 or 7 gives PARSE from the tag
  alone, before the bytes behind it are read.
* Within one field the checks run in the order VARINT, PARSE, OVERRUN,
  DUPLICATE. A length whose first ten bytes all continue gives VARINT even
  when its level ends right after them, and a packed float run whose length
  is not a multiple of 4 gives PARSE even when it also overruns its parent.


Feature stream
==============

Records leave in arrival order, and every record, kept or dropped, sends
exactly one summary word with ``feat_summary`` high. A kept record first sends
image words 0 to *H* in order, where *H* is the highest image word the record
wrote, count words included. A kept record that wrote no word sends only its
summary word. Words up to *H* that the record did not write are 0. A dropped
record sends only its summary word.

Image words past *H* are never sent. You (or the tensor packer) pad the image
with zero words up to ``OUT_WORDS``. The drain length does not depend on
``OUT_WORDS``.

After every core reset, the first word on the feature stream is one summary
word with only ABORTED set and every other field 0. It tells the receiver that
a record it was receiving when the reset came is cut and will not be finished.

Output image
------------

Each schema entry has a slot in the image. The slot starts with its count word
at word ``OFFSET`` of the descriptor, and the values follow from word
``OFFSET`` + 1. No two features share a word. You must give every feature its
own words, because overlapping slots give image contents that are not
specified.

.. list-table::
   :header-rows: 1

   * - Type
     - Element *i* is placed at
   * - float
     - word ``OFFSET`` + 1 + *i* / 4, bits [32 (*i* mod 4) + 31 : 32 (*i* mod
       4)], as the raw bit pattern from the record
   * - int64
     - word ``OFFSET`` + 1 + *i* / 2, bits [64 (*i* mod 2) + 63 : 64 (*i* mod
       2)]

Elements beyond the capacity, and elements whose word lies at or past
``OUT_WORDS``, are not written and set OVERFLOW in the summary word. A matched
feature whose ``OFFSET`` is at or past ``OUT_WORDS`` writes no count word and
sets OVERFLOW, also when its list is empty.

Count word
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 11:0
     - Elements written, the least of the elements received, the capacity,
       and the elements whose words lie below ``OUT_WORDS``
   * - 12
     - PRESENT, always 1
   * - 13
     - OVERFLOW, some elements of this feature were not written
   * - 14
     - TRUNCATED, ECO 1 revision only
   * - 127:15
     - 0

The count word is written when the Feature ends.

Summary word
------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - Flags (see `Errors`_)
   * - 27:16
     - Record number, 12 bits, wrapping. Every record, kept or dropped, takes
       the next number, and the first record after a core reset is 0. The
       ABORTED word carries 0 and is not counted.
   * - 51:28
     - Payload length *len*. It is 0 when *len* is 2^24 or more or the record
       has fewer than 8 bytes.
   * - 62:52
     - Image words sent before this summary word (0 to 1024)
   * - 71:63
     - Matched features, saturating at 511
   * - 80:72
     - Unmatched features, saturating at 511
   * - 102:81
     - Record cycles, the ``clk`` cycles from the parser taking the record's
       first beat through taking its last beat, inclusive, saturating
   * - 124:103
     - Value cycles, saturating. Every cycle from the first to the last value
       cycle of each packed run counts, stalls included, and each unpacked
       value counts one. In a packed run that a walk error ends, they are not
       specified.
   * - 127:125
     - 0

A dropped record's summary word carries its flags, record number and payload
length, and the two cycle counts. Its image word count and its matched and
unmatched counts are 0, and OVERFLOW is not set.

The record cycles are counted where the parser takes beats from the ingress
buffer. The testbench compares them with the record period it sees at the
ports and ignores bits 124:81 when it compares summary words with the
reference model.


Schema
======

Name hash
---------

The key bytes are first folded into a 64-bit value *f*. The key is cut into
chunks of 16 bytes, and the last chunk is padded with zero bytes to 16. A key
of zero length has no chunk. The state *S* starts at 0. For each byte *b* of
each chunk, padding included, and for each bit *i* from 0 to 7 (least
significant first), the fold computes *fb* = *S*\ [63] XOR *b*\ [*i*] and then
*S* = (*S* << 1) XOR (*fb* ? 0x42F0E1EBA9EA3693 : 0). After the last chunk,
*S* is XORed with the key length in bytes (zero-extended from 24 bits), and
*f* = *S*.

The hash has 64 bits. Bit *r* is the parity of *M*\ [*r*] AND *f*, where
*M*\ [*r*] is row *r* of the loaded 64 x 64 matrix.

Lookup
------

The bucket is *b* = hash[15:8]. The displacement *d* is bits 63:56 of
descriptor entry *b*, and the entry index is hash[7:0] XOR *d*. The key matches
when hash table entry *index* equals the full 64-bit hash and descriptor entry
*index* has VALID set.

Every descriptor entry carries a displacement for the bucket of its own
address, whether or not the entry is valid. You must therefore write all 256
descriptor entries when you load a schema. The schema compiler in the
reference model chooses the matrix and the displacements (largest buckets
first, *d* from 0 to 255, a new matrix when a bucket finds no *d*), and it
places 256 random names.

Descriptor
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - VALID
   * - 1
     - TYPE, 0 float, 1 int64
   * - 11:2
     - OFFSET, image word of the slot's count word (0 to 1023)
   * - 23:12
     - CAPACITY in elements (0 to 4095)
   * - 55:24
     - Reserved, write 0
   * - 63:56
     - DISPLACEMENT for the bucket equal to this entry's address


Register port
=============

Transfers
---------

A transfer starts at a rising ``reg_clk`` edge that samples ``reg_req`` high
after ``reg_req`` has been sampled low since the previous ``reg_ack``. Hold
``reg_write``, ``reg_addr`` and ``reg_wdata`` stable from then until
``reg_ack``. The transfer ends with exactly one ``reg_clk`` cycle of
``reg_ack``, and ``reg_rdata`` and ``reg_err`` are valid in that cycle.

Drop ``reg_req`` after ``reg_ack``. You may raise it again at any time. If
the previous handshake into the core has not yet returned to idle, the port
holds the new request until it has. A ``reg_req`` that stays high after
``reg_ack`` starts nothing.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 16 18 8 8 50

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - CONTROL
     - RW
     - 0
     - Bit 0 ENABLE. Other bits read 0.
   * - 0x001
     - STATUS
     - RO
     -
     - Bit 0 ENABLED, bit 1 IDLE, bit 2 SWEEPING, bit 3 FIFO_EMPTY
   * - 0x002
     - OUT_WORDS
     - RW*
     - 1024
     - Bits 10:0, image extent in words. A write whose 32-bit data is above
       1024 answers ``reg_err``.
   * - 0x003
     - RECORD_COUNT
     - RO
     - 0
     - Record summary words sent (ABORTED words excluded), 32 bits, wrapping
   * - 0x004
     - DROP_COUNT
     - RO
     - 0
     - Dropped records, 32 bits, wrapping
   * - 0x005
     - ID
     - RO
     -
     - {16'h4B52, 8'h01, 8'(``LANES``)}, 0x4B520102 with two lanes
   * - 0x006
     - UNMATCHED_COUNT
     - reserved
     - 0
     - Base revision reads 0 and a write answers ``reg_err``. See `Late
       changes`_.
   * - 0x080 + 2\ *r*
     - MATRIX row *r* low
     - RW*
     - none
     - Bits 31:0 of row *r* (0 to 63)
   * - 0x081 + 2\ *r*
     - MATRIX row *r* high
     - RW*
     - none
     - Bits 63:32 of row *r*
   * - 0x400 + 2\ *e*
     - HASH_TABLE entry *e* low
     - RW*
     - none
     - Bits 31:0 of entry *e* (0 to 255)
   * - 0x401 + 2\ *e*
     - HASH_TABLE entry *e* high
     - RW*
     - none
     - Bits 63:32 of entry *e*
   * - 0x600 + 2\ *e*
     - DESC_TABLE entry *e* low
     - RW*
     - none
     - Bits 31:0 of entry *e*
   * - 0x601 + 2\ *e*
     - DESC_TABLE entry *e* high
     - RW*
     - none
     - Bits 63:32 of entry *e*
   * - other
     -
     -
     -
     - ``reg_err``

The reset values are those after a core reset. The schema (matrix and both
tables) is kept through every reset and is undefined at power-up.

Access rules
------------

* Reads of every listed address are always allowed.
* A write to a read-only register answers ``reg_err`` and has no effect.
* RW* registers accept writes only while CONTROL.ENABLE is 0 and STATUS.IDLE
  is 1. Otherwise the write answers ``reg_err`` and has no effect.
* A write that answers ``reg_err`` has no effect, with the one exception given
  under `Where requests meet`_.
* Matrix halves are written directly. A matrix read takes one core cycle
  longer than a register read, because the matcher registers the selected
  half row before it is answered.
* A table entry is written in two steps. The low-half write stages the table,
  the entry and the data. The high-half write to the same table and entry then
  writes the 64-bit word and clears the staging. A high-half write without a
  matching staged low half answers ``reg_err``. A second low-half write
  replaces the staged one. The staging is kept until the matching high-half
  write, another low-half write or a core reset. A table read returns the
  stored word, never the staged half.
* Table reads wait for a cycle in which the name matcher does not use the
  table. The matcher has priority.

Status
------

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - ENABLED
     - The enable in force. It follows CONTROL.ENABLE at once when the parser
       is between records, and otherwise when the record being parsed ends.
   * - 1
     - IDLE
     - The parser is between records, and no record is in flight between the
       parser and the image fill. The drain may still run, and the ingress
       buffer is not considered. It is 1 during the zero sweep, so RW* writes
       are accepted then.
   * - 2
     - SWEEPING
     - The zero sweep after a core reset is running.
   * - 3
     - FIFO_EMPTY
     - The ingress buffer holds no beat.

Enable and disable
------------------

When ENABLE goes to 0, the record being parsed is finished and no new record
starts. Beats keep entering the ingress buffer while it has room. A record
waiting in the buffer is parsed with the schema in force when it starts, that
is, after ENABLE returns to 1. A CONTROL write during a record takes effect at
the next record start.

To change the schema at an exact record, stop the record stream after that
record, wait for STATUS.FIFO_EMPTY and STATUS.IDLE, write ENABLE to 0, load
the schema, write ENABLE to 1 and restart the stream.


Resets
======

Each domain has its own reset. Assertion is asynchronous, and release passes
two synchronizer flops and two retiming flops in the domain's clock. The
retimed reset drives every other flop and gates the ports, so nothing at a
port changes asynchronously.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Reset
     - Minimum length
     - What it does alone
   * - ``rst_n``
     - 4 ``clk`` cycles, ``clk`` running
     - Clears all core state except the schema. CONTROL.ENABLE returns to 0,
       OUT_WORDS to 1024 and the counters to 0. The ingress buffer, the
       image banks, any staged table half and any record in flight are
       lost. The register port keeps running and answers every transfer with
       ``reg_err`` until the core is out of reset.
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles, ``reg_clk`` running
     - Clears only the register port's handshake logic. Parsing, the
       registers and the schema are untouched.

Each minimum covers the two synchronizer and two retiming stages. Assertion is
asynchronous, so four cycles carry the reset through the retiming stages and
hold it for at least one more cycle at every flop of the domain. The register
port catches a core reset of any length, because it samples ``rst_n`` with a
flop that ``rst_n`` sets asynchronously.

Core reset
----------

``rec_ready`` and ``feat_valid`` fall at most two ``clk`` edges after
``rst_n`` falls, and they are low at every edge at which the logic is held in
reset. A beat or word that moves at one of those two edges is taken and then
lost with the rest of the core state.

After the release, the image banks are written with zeros for 256 cycles, and
STATUS.SWEEPING is 1 until this ends. ``rec_ready`` stays low during the
sweep. The first word on the feature stream is then the ABORTED summary word.
The ingress starts outside a record, so beats of a record cut by the reset are
discarded until the next ``rec_start``.

The register port sees the core in reset from ``rst_n`` falling until the
third or fourth ``reg_clk`` edge after it rises. Every transfer in that time is
answered with ``reg_err`` and has no effect. A transfer that starts at or
before the third edge after the rise is answered with ``reg_err``, and one
that starts at the fifth edge or later is answered normally. An open transfer
ends with ``reg_err``. A write that was already in the core when the reset
came may or may not have been applied, and it is also answered with
``reg_err``.

Register port reset
-------------------

``reg_ack`` is low while the port is held in reset, and no transfer starts.
The port is held in reset from the third ``reg_clk`` edge after ``reg_rst_n``
falls through the fourth edge after it rises. At the first two edges after the
fall a transfer can still start, and up to the third an open transfer can
still end with its normal answer. The port forgets an open transfer. A write
that had already reached the core may still be applied, and its answer is
never given. The port's record of the previous ``reg_req`` level resets to 0,
so a ``reg_req`` that is high when the port leaves reset starts a new
transfer. Drop ``reg_req`` while ``reg_rst_n`` is low if you want to abandon
the old transfer. The new transfer waits until the handshake into the core has
returned to idle.

Both resets
-----------

You may assert and release the two resets in any order and at any time
relative to each other. Each one does what is listed above, and the schema is
kept.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - Write to a RW* register while enabled or not idle
     - ``reg_err``, no effect
   * - CONTROL written during a record
     - Takes effect at the next record start
   * - Counter read in the cycle of its increment
     - Returns the old value. The next read returns the new one.
   * - RECORD_COUNT and DROP_COUNT against the feature stream
     - Both count when the record's summary word is taken
   * - Table read while records are parsed
     - Waits for a cycle in which the matcher does not use the table
   * - Table or matrix write against the matcher
     - Cannot meet, because schema writes need the parser disabled and idle
   * - Table read of an entry whose low half is staged
     - Returns the stored word
   * - Staged low half and a core reset
     - The staging is cleared, so the following high-half write answers
       ``reg_err``
   * - Write answered with ``reg_err`` because of a core reset
     - May or may not have been applied. Read it back or write it again, a
       table entry from its low half.
   * - Image fill against drain
     - Cannot meet. A bank group fills only after its previous drain and
       any clearing of a dropped record's rows have ended.
   * - A feature's count word and its last value word on one bank
     - The count word waits in a register for the bank's next free cycle.
       The image is the same either way.
   * - UNMATCHED_COUNT clear against increment (ECO 2)
     - The clear wins, and the increment in that cycle is lost


Throughput
==========

Inside a packed float list the parser takes 16 bytes a cycle at any byte
offset, so a run of *n* bytes takes exactly ceil(*n* / 16) value cycles.
Inside a packed int64 list it takes, each cycle, as many whole varints as fit
in 16 bytes, up to ``LANES``. Values of *L* bytes each therefore give
min(``LANES``, floor(16 / *L*)) values a cycle. With two lanes that is 2 for
values of up to 8 bytes and 1 for 10-byte values. Sustained int64 output
is bounded by the feature stream at two values a cycle, because each image
word carries two.

The testbench prints three figures, and the specification's goals are below.

.. list-table::
   :header-rows: 1
   :widths: 28 50 22

   * - Figure
     - Measured over
     - Goal
   * - ``float_list_bytes_per_cycle``
     - 16 times the sum of ceil(run bytes / 16) over the sum of value
       cycles, over every packed float run of the workload
     - at least 16.0
   * - ``float_bytes_per_cycle``
     - Float payload bytes over the cycles from the first to the last
       accepted beat, 64 or more back-to-back records of one packed list of
       3,840 floats each, ``feat_ready`` high
     - at least 15.5
   * - ``int64_values_per_lane_cycle``
     - Sum of ceil(*n* / ``LANES``) over the sum of value cycles, packed runs
       of *n* varints of at most 16 / ``LANES`` bytes
     - at least 1.0

One bank group fills while the other drains, so a record's drain overlaps the
next record's parse. A record is drained only up to
its highest word written, which keeps the whole-record figure independent of
``OUT_WORDS``. When ``feat_ready`` stays low, both groups fill, the parser
stops, and ``rec_ready`` falls once the ingress buffer is full.


Late changes
============

Two revisions are prepared beside the base revision. Both keep the ports, the
pins and every behavior above except the ones listed here.

ECO 1 (overrun clamp)
  A nested length that overruns its parent is clamped to the parent's end
  instead of dropping the record. TRUNCATED is set in the summary word instead
  of OVERRUN, and bit 14 is set in the count word of the feature that holds
  the clamped level. Inside a clamped level, a header or value that crosses
  the clamped end is discarded and the walk resumes at that end.

ECO 2 (unmatched count)
  Address 0x006 becomes UNMATCHED_COUNT, a 16-bit count that saturates at
  0xFFFF and counts every unmatched feature name (kind mismatches included),
  in kept and dropped records alike. It reads in bits 15:0 and is 0 after a
  core reset. Any write clears it.
