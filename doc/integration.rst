===============================
Knysna-RP integration notes
===============================

Knysna-RP is one record parser slice. The chip places eight instances of
``knysna_rp`` between its storage decompressors and its tensor packer. Each
slice takes one decompressor's record stream and gives one feature stream to
the packer, and a host loads its schema through the register port. The port
behavior, the record and image formats and every register are specified in
the interface guide (``doc/interface.rst``), and the floorplan is derived in
the specification (``doc/spec.rst``).


Outline and pins
================

The block is an L. Its core is a 344 x 172 um rectangle with the northeast
quarter (172 x 86 um) cut out, and the notch is left for the decompressor's
history buffer. The block puts no cell, route or power strap in the notch.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, in order
   * - North-facing edge under the notch
     - ``rec_data`` byte lane 0 at the west end, lanes in order eastward,
       then ``rec_byte_en``, ``rec_valid``, ``rec_start``, ``rec_end`` and
       ``rec_ready``
   * - West
     - ``feat_data`` bit 0 at the north end, bits in order southward, then
       ``feat_valid``, ``feat_summary`` and ``feat_ready``
   * - South, near x = 172 um
     - ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``
   * - South, east half
     - Register port
   * - South, west half
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
   * - M8 and M9 mesh
     - Supply pins

The record pins face the decompressor that sits in the notch, so its stream
runs straight down into the block in byte-lane order.


Clocks and resets
=================

You must provide these to every slice.

.. list-table::
   :header-rows: 1

   * - Signal
     - Requirement
   * - ``clk``
     - 1.0625 GHz in functional mode and 100 MHz in scan shift. It must run
       while ``rst_n`` is low.
   * - ``reg_clk``
     - 250 MHz, asynchronous to ``clk``, and 100 MHz in scan shift. It must
       run while ``reg_rst_n`` is low.
   * - ``rst_n``
     - Asserted asynchronously, at least the minimum length given in the
       interface guide. The block synchronizes the release itself.
   * - ``reg_rst_n``
     - The same, in the ``reg_clk`` domain
   * - ``scan_en``
     - 0 in functional mode. 1 during shift, where it also forces every
       clock gate on and holds the memories disabled.

The two resets may come in any order. The schema survives both, so the host
reloads it after a core reset only when the reset interrupted a load. At
power-up the schema is undefined, so assert both resets with both clocks
running, release them, and load the schema before you enable the parser.

The port budgets assume the neighboring blocks work from the same ``clk``. The
decompressor's launch and wire may take up to 375 ps to the record inputs, and
the packer's wire and capture may take up to 470 ps from the feature outputs.
The same figures hold in the other direction (``rec_ready`` out, and
``feat_ready`` in). The host side of the register port has 1.8 ns each way in
the ``reg_clk`` period.


Schema load
===========

A core reset leaves the parser disabled, with ``OUT_WORDS`` at 1024. Load a
schema as follows.

1. Wait until STATUS.SWEEPING is 0. Check that CONTROL.ENABLE is 0 and
   STATUS.IDLE is 1.
2. Write the 64 matrix rows, low and high half each.
3. Write all 256 descriptor entries, low half and then high half of each
   entry. Unused entries get VALID at 0 but still carry the displacement of
   the bucket at their address.
4. Write the hash table entry of every valid descriptor, low half and then
   high half.
5. Write ``OUT_WORDS`` with the schema's image extent.
6. Write CONTROL.ENABLE to 1.

A write answered with ``reg_err`` has not been applied, except when a core
reset came during it. Write it again in either case. The schema compiler in
the reference model (``model/``) produces the matrix, the displacements and
the tables for a list of names.

To change the schema while records flow, follow the switch sequence in the
interface guide. A record waiting in the ingress buffer is parsed with the
schema in force when it starts.


Feature stream
==============

Each record gives its image words 0 to *H* and then its summary word, with
``feat_summary`` high on the summary word only. Bits 62:52 of the summary word
give the number of image words sent. The packer pads the image with zero words
up to the schema's ``OUT_WORDS``, because words past *H* are zero by
construction and are never sent. A dropped record sends only its summary word,
with bit 0 (DROPPED) set, and the packer discards it or pads a zero image, as
the chip's policy decides.

After every core reset the first word is a summary word with only bit 10
(ABORTED) set. When the packer sees it, it must discard any record it was
receiving, because that record is cut and will not be finished. The ABORTED
word itself belongs to no record.


Back-pressure and throughput
============================

``feat_ready`` may fall at any time. The slice holds the word and stops
draining. While it waits, the other bank group can still fill with the next
record, and then the parser stops. The 128-beat ingress buffer then fills and
``rec_ready`` falls, which back-pressures the decompressor. Nothing is lost.

The throughput goals in the interface guide assume that the packer takes one
word a cycle. Float lists then run at 16 bytes a cycle inside a list, and whole
records of long float lists at 15.5 bytes a cycle or better. Packed int64 lists
of short varints are parsed at one value per lane a cycle, but a slice can
sustain at most two int64 values a cycle, because each 128-bit image word
carries two. Plan the packer's share of each slice's bandwidth from these
figures.


Power and IR drop
=================

The block's static IR drop budget is 2% of the supply on each rail, measured
from its own M9 supply pins. That 2% is the block's whole budget as given
here, and it does not include any drop in the chip's grid. The chip level must
budget its own drop to the block's pins separately, since the two drops add.
The block's check assumes 2.5 mW for each of its eight buffer banks and 1.5 mW
for each of its four other macros.


Hand-off
========

The Makefile builds the hand-off views of each revision, which are GDS, LEF,
Liberty, netlist, SPEF and SDC. The base revision and the two ECO revisions
share one outline and one pin placement, so either revision can be placed in
the chip without a change to the floorplan.
