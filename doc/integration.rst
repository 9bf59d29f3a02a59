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

The block is one flat ASAP7 level, hardened with its own power grid and
supply pins. You integrate it from the views that ``make handoff`` writes for
each revision, which are listed under `Hand-off views`_.


Outline and notch
=================

The die is 387.72 x 193.86 um with its northeast quarter cut out, so the block
is an L. The notch is the 193.86 x 96.93 um rectangle from x = 193.86 um,
y = 96.93 um to the die's northeast corner. It is left for the decompressor's
history buffer, and you may put any cell, wire or supply strap of the chip
there, on every layer from M1 to M9 and above. The core is inset by 2.16 um
from every edge of the L, the notch's edges included, so the block's rows end
2.16 um short of the notch.

The block puts nothing in the notch. Its floorplan blocks the notch for
placement, for routing on every layer and for the power grid, and the hand-off
checks the GDS for any mask shape there (`Checks`_). The record pins end on the
notch's south edge.

The LEF abstract describes the L as follows.

* ``SIZE`` is the die's bounding box, with the origin at its southwest
  corner.
* On M1 to M9 and on the via layers between them, the obstructions cover the
  L and nothing of the notch, as two rectangles on each layer without pins.
  On M4, M5 and M9 they leave each pin and two
  track pitches around it open. The router cannot reach a pin under an
  obstruction (DRT-0073), and it spaces an access wire from an obstruction as
  from wide metal, so one pitch was not enough.
* Layers above M9 are left open, so you can place bumps over the block.

The kit's technology LEF defines no ``OVERLAP`` layer, so the L cannot be
given as an overlap polygon. Rectangles were chosen over an obstruction
polygon because every LEF reader takes them. A tool that checks macro
overlap by the ``SIZE`` box will report the history buffer in the notch as
an overlap. Place the buffer at a fixed location and judge the abutment from
the obstructions or the GDS instead.


Pins
====

Signal pins sit on three edges of the L, each pin on a routing track with its
outer end on the edge. The table gives the order along each edge from its west
or south end. ``doc/pin_order.txt`` lists every pin shape with its edge,
layer, position and order, and ``make pin-order-check`` holds each revision's
pins to it.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Edge
     - Layer
     - Pins
     - Order
   * - Notch south edge, y = 96.93 um
     - M5
     - 148
     - ``rec_data[0]`` to ``rec_data[7]`` and ``rec_byte_en[0]``, the same
       for byte lanes 1 to 15 eastward, then ``rec_valid``, ``rec_ready``,
       ``rec_start`` and ``rec_end``
   * - West, x = 0
     - M4
     - 131
     - ``feat_data[0]`` at the south end up to ``feat_data[63]``, then
       ``feat_valid``, ``feat_ready``, ``feat_summary``, and
       ``feat_data[64]`` up to ``feat_data[127]`` at the north end
   * - South, x = 6 to 178 um
     - M5
     - 33
     - ``scan_en``, then ``scan_in[k]`` and ``scan_out[k]`` for chains 0
       to 15
   * - South, x = 185 to 192 um
     - M5
     - 4
     - ``rst_n``, ``clk``, ``reg_clk``, ``reg_rst_n``
   * - South, x = 244 to 384 um
     - M5
     - 80
     - ``reg_req``, ``reg_write``, ``reg_addr[11:0]``, ``reg_wdata[31:0]``,
       ``reg_ack``, ``reg_err``, ``reg_rdata[31:0]``, each bus from bit 0
       upward

The record pins face the decompressor in the notch, so its stream runs
straight down into the block in byte-lane order. No pin sits on the east edge,
on the notch's west edge or on the north edge.


Clocks and resets
=================

You must provide these at every slice's pins.

.. list-table::
   :header-rows: 1

   * - Signal
     - Requirement
   * - ``clk``
     - 941.1 ps (1.0625 GHz) in functional mode and 10 ns in scan shift. It
       must run while ``rst_n`` is low.
   * - ``reg_clk``
     - 4.0 ns (250 MHz), asynchronous to ``clk``, and 10 ns in scan shift.
       It must run while ``reg_rst_n`` is low.
   * - ``rst_n``
     - Asserted asynchronously for at least the minimum length given in the
       interface guide. The block synchronizes the release itself.
   * - ``reg_rst_n``
     - The same, in the ``reg_clk`` domain
   * - ``scan_en``
     - 0 in functional mode. 1 during shift, where it also forces every
       clock gate on and holds the memories disabled.

In shift, the tester drives ``clk`` and ``reg_clk`` from one source, because
chain 8 crosses from ``clk`` to ``reg_clk`` flops behind a lockup latch. The
two resets may come in any order. The schema survives both, so the host
reloads it after a core reset only when the reset interrupted a load. At
power-up the schema is undefined, so assert both resets with both clocks
running, release them, and load the schema before you enable the parser.

The port budgets assume that the neighboring blocks work from the same
``clk``. They count from the mean clock arrival at the block's registers,
which the hand-off constraints name as one reference register for each
clock.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside delay in ``func``
     - Outside delay in ``shift``
   * - ``rec_*`` inputs and ``feat_ready``
     - 375 ps at most
     - 4.0 ns
   * - ``rec_ready`` and the ``feat_*`` outputs
     - 470 ps at most
     - 4.0 ns
   * - Register port, against ``reg_clk``
     - 1.8 ns each way
     - 4.0 ns each way
   * - ``scan_in`` and ``scan_out``
     - 100 ps, nominal
     - 4.0 ns
   * - ``rst_n`` and ``reg_rst_n``
     - Bounded to 941.1 ps of wire, no hold check
     - As in ``func``
   * - ``scan_en``
     - Held at 0, no timing check. A change must settle 3.56 ns before the
       next ``clk`` edge and 1.87 ns before the next ``reg_clk`` edge, and
       must not come within 285 ps after a ``clk`` edge
     - Held at 1, with the same settle and hold times

The ``scan_en`` times in the table are the longest of the three revisions,
all at SS, rounded up. The table below gives each revision's own times, counted from the
clock edge at the block's pin and with the specification's uncertainty.
``scan_en`` reaches every scan flop and clock gate through a buffer tree
built for slew alone, which is why it settles in more than three ``clk``
periods. No revision needs ``scan_en`` held after a ``reg_clk`` edge.

.. list-table::
   :header-rows: 1

   * - Revision and run
     - Corner
     - Settle before ``clk`` (ps)
     - Settle before ``reg_clk`` (ps)
     - Hold after ``clk`` (ps)
   * - Base, signoff-16
     - SS
     - 3,519.1
     - 1,826.9
     - 285.3
   * - Base, signoff-16
     - FF
     - 2,071.4
     - 1,094.1
     - 192.6
   * - ECO 1, eco1-11
     - SS
     - 3,555.8
     - 1,860.7
     - 268.2
   * - ECO 1, eco1-11
     - FF
     - 2,086.6
     - 1,110.8
     - 184.2
   * - ECO 2, eco2-8
     - SS
     - 3,557.6
     - 1,860.3
     - 270.7
   * - ECO 2, eco2-8
     - FF
     - 2,085.7
     - 1,107.5
     - 188.6

``make scan-en-report`` measures these times on the base's routed database,
and ``make eco1-scan-en`` and ``make eco2-scan-en`` on the revisions'.

The block's timing assumes that a ``BUFx2_ASAP7_75t_L`` drives each input
and that each output drives 10 fF. The ``scan_out`` pins are held at 0 in
functional mode by an AND with ``scan_en``.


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
reset came during it. Write it again in either case, a table entry from its
low half. The schema compiler in the reference model (``model/``) produces
the matrix, the displacements and the tables for a list of names.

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
record, and then the parser stops. The ingress buffer (131 or 132 beats) then
fills and ``rec_ready`` falls, which back-pressures the decompressor. Nothing is
lost.

The throughput goals in the interface guide assume that the packer takes one
word a cycle. Float lists then run at 16 bytes a cycle inside a list, and whole
records of long float lists at 15.5 bytes a cycle or better. Packed int64 lists
of short varints are parsed at one value per lane a cycle, but a slice can
sustain at most two int64 values a cycle, because each 128-bit image word
carries two. Plan the packer's share of each slice's bandwidth from these
figures.


Power and IR drop
=================

``VDD`` and ``VSS`` are the block's only supply pins. Both are the block's M9
straps, 1.6 um wide and running north to south, with one strap of each supply
every 10.8 um and the two supplies alternating 5.4 um apart. The first
``VSS`` strap is centred 4.86 um and the first ``VDD`` strap 10.26 um from the
die's west edge. The straps over the west square run the full height of the
core, and those under the notch end 1 um short of it. Join them with the
chip's own M9 straps laid over them at the same positions. M8 below them is
the block's own mesh, so the chip cannot reach the pins from M8.

Of the static IR drop, the block takes up to 2% of the supply on each rail,
counted from its M9 pins to its cells. Its grid is designed for 1.8%, which
leaves the ECO revisions room. The chip's drop from its bumps to these pins
adds to the block's, so the chip must budget its own drop on top of these 2%.
The block's check assumes 2.5 mW for each of its eight buffer banks and
1.5 mW for each of its four other macros. The measured drop of each revision
is in its sign-off record, and the README lists the figures that are still
open.


Timing views
============

Each revision has a Liberty model at SS and one at FF, both written by
OpenROAD's ``write_timing_model`` from the routed database with the
parasitics extracted from it. Each model is written in a session of its own
with only its corner loaded, because with both corners loaded the fast model
takes the slow corner's clock-to-output, which would hide hold misses at the
chip.
The models carry the functional mode (``scan_en`` held at 0), with these arcs.

* Setup and hold at every data input, against ``clk`` or ``reg_clk``.
* Clock-to-output at every functional output, as a table over the output
  load.
* The insertion delay of ``clk`` and ``reg_clk`` into the block, as minimum
  and maximum clock tree path arcs.
* A setup arc at ``rst_n`` and ``reg_rst_n`` for their 941.1 ps bound.

The ``scan_out`` pins have no arc, because they are held at 0 in this mode.
Time scan shift from the netlist, the SPEF and the ``shift`` constraints.

Each revision's models, written from the routed database of the run named,
give these figures, rise and fall together. The output arrivals count from
the clock edge at ``clk`` into a 10 fF load.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Base, signoff-16
     - ECO 1, eco1-11
     - ECO 2, eco2-8
   * - ``clk`` insertion at SS, clock tree path minimum to maximum
     - 213 to 333
     - 216 to 337
     - 217 to 337
   * - ``clk`` insertion at FF
     - 148 to 239
     - 149 to 244
     - 150 to 243
   * - ``reg_clk`` insertion at SS
     - 77 to 105
     - 78 to 105
     - 79 to 105
   * - ``reg_clk`` insertion at FF
     - 55 to 70
     - 56 to 70
     - 56 to 70
   * - Latest functional output at SS
     - 685.8 (``feat_valid``)
     - 684.4 (``feat_valid``)
     - 702.0 (``feat_valid``)
   * - Latest functional output at FF
     - 430.1 (``feat_valid``)
     - 430.0 (``feat_valid``)
     - 440.3 (``feat_valid``)
   * - Earliest functional output at SS
     - 334.6 (``feat_data[65]``)
     - 337.4 (``feat_data[57]``)
     - 340.3 (``feat_data[57]``)
   * - Earliest functional output at FF
     - 217.5 (``feat_data[60]``)
     - 217.9 (``feat_data[60]``)
     - 220.5 (``feat_data[60]``)

``make handoff-eco1`` and ``make handoff-eco2`` write the ECO revisions'
models.

The models are written from the functional constraints with no driving cell
on ``clk`` and ``reg_clk``. ``write_timing_model`` counts a clock port's
driving cell into every arc, which would make the block's hold look better at
the chip than it is. Your clock tree drives these ports at the chip level.

The SRAM macros (``fakeram_256x128``, ``fakeram_256x64`` and
``fakeregfile_128x64``) have only a typical view, which the block's timing
uses at SS and FF alike with a 10% derate instead of 5%. No port path starts
or ends at a macro, so no arc of the models passes through one. The flow
checks this when it writes each model. The block's internal paths into and
out of the macros do rest on the typical views, so their slack at SS and FF,
which sets whether the block meets 941.1 ps inside, is an estimate.


Revisions
=========

The base revision and the two ECO revisions share the outline, the pins and
the M8 and M9 supply mesh. ECO 2 is built on ECO 1, so it
holds both changes. Each revision has its own database and its own set of
views, and you must take the Liberty models, the netlist and the SPEF of the
revision that you place, because the logic inside differs.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Revision
     - Ports and pins
     - Registers and words
   * - Base
     - As above
     - Summary word bit 12 (TRUNCATED) and count word bit 14 read 0. Address
       0x006 is reserved, reads 0, and a write answers ``reg_err``.
   * - ECO 1
     - Unchanged
     - A nested length that overruns its parent is clamped instead of
       dropping the record. Summary word bit 12 (TRUNCATED) is set in place
       of bit 7 (OVERRUN), which is then never set. Count word bit 14
       (TRUNCATED) marks the feature that held the clamped level.
   * - ECO 2
     - Unchanged
     - As ECO 1, and address 0x006 becomes UNMATCHED_COUNT. It counts
       unmatched feature names in bits 15:0, saturates at 0xFFFF, clears on a
       core reset or on any write, and reads 0 in bits 31:16.

The interface guide specifies each change in full, under its sections on
the overrun clamp and on the unmatched-name count.


Hand-off views
==============

Build the views of a revision once its routed database, DEF, netlist and GDS
exist (``final.odb``, ``final.def``, ``final.v`` and ``final.gds`` in
``build/REV``).

.. code-block:: sh

   make handoff-base
   make handoff-eco1
   make handoff-eco2

``make handoff-REV`` is ``make handoff FLOW_DIR=build/REV``. It never rebuilds
the database or the GDS, so run the flow or the ECO first. Each OpenROAD
session uses two threads, and the sessions run one after another. The views
land in ``build/REV/handoff/``, with the logs in its ``logs`` folder.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``knysna_rp.gds``
     - The layout, a copy of ``final.gds``
   * - ``knysna_rp.lef``
     - The abstract, with the L and the pins described above
   * - ``knysna_rp.v``
     - The netlist, a copy of ``final.v`` without taps, decaps and fillers
   * - ``knysna_rp_ss.lib``, ``knysna_rp_ff.lib``
     - The timing models at SS and FF
   * - ``knysna_rp_ss.spef``, ``knysna_rp_ff.spef``
     - The parasitics for each corner's timing, extracted with the kit's
       ``rcx_patterns.rules``
   * - ``knysna_rp_func.sdc``, ``knysna_rp_shift.sdc``
     - The constraints of each mode
   * - ``pin_order.txt``
     - The revision's pin table, equal to ``doc/pin_order.txt``
   * - ``SHA256SUMS``
     - A checksum of each file above

The kit has one set of extraction rules, so both SPEF files hold the same
parasitics. Each is written by the session that writes its corner's model,
from the extraction that the model was timed with.

The two SDC files are copies of ``constraints/func.sdc`` and
``constraints/shift.sdc`` with three changes, each stated in the file's
header. The block's sign-off places its port budgets with the kit's
``at_mean_arrival``, which you will not have, so each copy names the register
that it chose on the revision's database, the one nearest the mean clock
arrival at SS and FF. The copies set the clocks propagated, as that
procedure does once the tree is built. ``clk`` and ``reg_clk`` get no driving
cell, as in the models. Read in OpenROAD without the kit's procedure, with
the hand-off SPEF at both corners, the functional copies gave the same worst
setup and hold slacks as the original constraints in the hand-off session.
They were +3.9 ps and +7.0 ps for the base of run signoff-14, +6.9 ps and
+8.0 ps for ECO 1 of run eco1-11, and +5.7 ps and +7.3 ps for ECO 2 of run
eco2-8. For the base of run signoff-16 the hand-off session read +3.3 ps
and +7.8 ps with the original constraints, and its copies have not been
read in that way. These come from OpenROAD's extraction and differ from the
sign-off figures by a few picoseconds.

Checks
------

Each hand-off run checks its own views, and it fails when a check fails or
cannot run.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - What it holds
   * - Notch in the database
     - No instance, supply strap or pin shape meets the notch.
   * - Abstract read back
     - The LEF reads in OpenROAD. Its size and every pin shape equal the
       database's. No obstruction meets the notch or a pin, and on every
       layer without pins the obstructions cover exactly the L.
   * - Abstract route trial
     - In a top of one slice, OpenROAD routes ``rec_data[0]`` north across
       the notch, ``feat_data[0]`` west, and ``clk`` and ``reg_rdata[31]``
       south to the top's edges with no violation.
   * - Notch in the GDS
     - No shape of any mask layer meets the notch. The die outline and the
       placement blockages, which the DEF reader writes on marker layers,
       are left out.
   * - Timing models
     - Extraction wrote parasitics, no port path starts or ends at a macro,
       and each model reads back with one pin for each port.
   * - Pin table
     - The revision's pins equal ``doc/pin_order.txt`` line for line.

``make pin-order-check`` runs the pin table check on all three revisions and
fails when one of them has no database. ``make pin-order-check-REV`` checks
one. ``make pin-order-check-bad`` moves ``rec_data[5]`` by ten M5 tracks in a
copy of the base DEF and expects the check to refuse it. ``make pin-order``
writes ``doc/pin_order.txt`` again from the base database, and its first line
names the database and its date.
