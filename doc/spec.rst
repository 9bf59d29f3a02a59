=========================
Knysna-RP specification
=========================

Knysna-RP is the protocol-buffer record parser slice of the training-input
offload chip. The chip carries eight slices between its storage decompressors
and its tensor packer, so hosts never parse example records themselves. Each
slice takes TFRecord-framed ``tf.train.Example`` records on a 128-bit stream,
checks the framing, walks the wire format, matches each feature name against a
loaded schema of up to 256 features, decodes float and int64 lists, and sends
each record's features as a fixed output image followed by a summary word.

The slice is built in ASAP7 as one flat level, ``knysna_rp``, of about 50,000
placed cells and 12 SRAM macros, clocked at 1.0625 GHz. No partition is
hardened. What you see at the ports and registers is specified in the
interface guide (``doc/interface.rst``), and the chip team's notes are in
``doc/integration.rst``. This document is the plan, with the floorplan and the
clocking.


Units and pipeline
==================

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Unit (instance)
     - Does
     - Main state
   * - Ingress (``u_ingress``)
     - Registers the pins, checks the byte enables and record framing of
       each beat, discards beats outside a record, writes and reads the
       ingress buffer
     - 2 x ``fakeregfile_128x64`` for the data, a 128 x 7 flop array for
       start, end, bad and last-byte index
   * - Framing checker (``u_framing``)
     - CRC32C over 16 bytes a cycle with partial first and last words, the
       length field and both masked CRCs
     - CRC state, two or three stages off the parse path
   * - Tokenizer (``u_tokenizer``)
     - 48-byte window of three beats, tag and varint decode precomputed at
       all 32 byte positions one beat ahead, one field header or one run of up
       to 16 bytes a cycle, the length stack, the shifter that presents 16
       bytes at the cursor
     - Window, cursor, 24-bit position, 8 x (24-bit end, level kind)
   * - Name matcher (``u_matcher``)
     - Folds the key at 16 bytes a cycle, multiplies by the 64 x 64 matrix,
       reads the bucket's displacement and then both tables, and compares the
       full hash
     - 4,096 matrix flops, hash and descriptor tables
   * - Value decoders (``u_decode``)
     - ``LANES`` varints a cycle (``rp_varint_lane`` each), boundaries found
       by a prefix scan of continuation bits, or four floats a cycle
     - One or two registered stages
   * - Scatter writer (``u_scatter``)
     - Element address from the descriptor, lane-to-bank crossbar, one
       combining register per bank index, count word register, group swap,
       drain with read-and-clear, summary word, zero sweep, ABORTED word
     - 8 x ``fakeram_256x128`` in groups A and B
   * - Register port (``u_regs``)
     - Request/acknowledge front on ``reg_clk``, four-phase handshake into
       ``clk``, register file, schema load
     - About 90 flops on ``reg_clk``

Beats flow from the ingress buffer into the tokenizer, which walks the payload
and hands keys to the matcher and value runs to the decoders. The framing
checker watches the same beats and gives one result per record a few cycles
after its last beat. The tokenizer closes each record with a RECORD token
only after it has taken that result. The decoders pass elements to the
scatter writer, which fills one bank group while the other drains onto the
feature stream.

Word *w* of the filling group lives in bank *w* mod 4, row *w* / 4. A
feature's count word waits in a register until its bank has a free cycle,
so it never stalls the list's last value word. The drain sends words up to the
highest one the record wrote and writes each back to zero in one of the three
idle cycles its bank has before its next read. A dropped record's written rows
are zeroed before its group fills again.

The tokenizer's next cursor and length stack update must finish in one cycle,
because the parse of each window depends on the last. This loop is the
design's critical path. It is kept short by registering the per-position
decode of the current and the next beat one cycle ahead, so the loop is a
one-hot select by cursor, one 25-bit add, parallel compares of the new
position against all eight stack ends (several levels may pop at once) and the
next-action decode. The run length of the next ``LANES`` varints is also
precomputed per position. The buffer read data, the framing CRC, the shifter
output, the matcher (about four cycles after a key's last byte) and the
decoders are registered stages around the loop. The tokenizer waits at the
start of a feature's values until the matcher's result is known.

``LANES`` is 4 in the plan, and 2 to 6 are allowed. It moves the size more than
any other choice, so it is set at the first synthesis to bring the placed
count nearest 50,000 cells. The first full synthesis at four lanes gave 71,903
cells and its placement 73,387 cells (7,711 of them taps) before the clock tree
and hold repair, so every lane count lies above the estimate and ``LANES`` is
2, the count nearest it. The run record in runs/ gives the figures by unit.


Clocks, modes and resets
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Domain
   * - ``clk``
     - 941 ps (1.0625 GHz)
     - 10 ns
     - Everything except the register port front
   * - ``reg_clk``
     - 4.0 ns (250 MHz), asynchronous to ``clk``
     - 10 ns
     - Register port front only

The modes are functional (``func``) and scan shift (``shift``, ``scan_en`` at
1). Setup is checked at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV.
TT is used for power and IR drop. The uncertainty is 28 ps for setup and 8 ps
for hold on every clock in every mode.

The only crossings are the register port handshake and the front's view of
the core reset. The handshake uses a four-phase request level from the front
and an acknowledge level from the core, each through a two-flop synchronizer
(``rp_sync``). The transfer's address and data are held stable in front
registers for the whole handshake, so they cross without synchronizers. Both
levels return to 0 in reset. The request synchronizer in the core and the
acknowledge synchronizer in the front reset to 1, so each side must see the
other's level low before a rising level counts. A reset on either side
therefore cannot start or repeat a transfer.

Each domain has one ``rp_reset_sync``. It is two flops cleared asynchronously
by the raw reset, followed by two plain retiming flops. The first two are the
only asynchronous flops and are not scanned. The retimed output is the
domain's synchronous reset for every other flop and for gating
``rec_ready`` and ``feat_valid``. ASAP7 has no scan flop with an asynchronous
reset, which is why every other flop resets synchronously. The retiming flops
keep an asynchronous assertion from reaching synchronous reset inputs in the
middle of a cycle, where it could corrupt the kept schema. The register front
also catches ``rst_n`` with a flop that ``rst_n`` sets asynchronously,
followed by two ``reg_clk`` synchronizer flops, so it sees a core reset of any
length. What each reset does and its minimum length are given in the interface
guide.

A core reset keeps the schema. The 64 x 64 matrix flops have no reset, and
both tables are SRAM. Bank rows do not reset either, so after every core reset
the scatter writer writes zero to all 256 rows of the eight banks in parallel.


Scan and clock gating
=====================

Every flop except the first two of each reset synchronizer becomes an
``SDFHx*`` scan flop by a database swap after the floorplan. These flops have
only a QN output, so the chains invert. The flow stitches 16 chains by location
after global placement and balances them within 10%. The ``reg_clk`` flops
join the end of a ``clk`` chain behind a ``DLLx1`` lockup latch, because a
chain of their own would break the balance. Each chain reaches its
``scan_out`` port through an AND gate with ``scan_en``, so the outputs stay at
0 in functional mode as in the RTL. No chain ends on a synchronizer's first
stage.

``scan_en`` drives every scan enable and the ``SE`` input of every clock gate.
Each macro wrapper holds its chip and write enables off while ``scan_en`` is
1, so shifting never disturbs a memory.

Clock gates are ``ICGx*`` cells. ``rp_clock_gate`` wraps ``ICGx1_ASAP7_75t_L``
for the matrix row halves, and synthesis adds gates on register enables of
eight bits or more everywhere except in the tokenizer. The clock tree stage
swaps every gate for an SLVT one and clones it to the leaves (Clock tree). The main gated groups
are the matrix rows and the scatter writer's combining registers.

The tokenizer is left ungated because its enables come out of its one-cycle
loop. A gate is clocked a subtree ahead of its flops, so its enable check loses
that subtree's insertion delay, about 350 ps in the first trial tree
(``runs/place-5.rst``). The tokenizer's registers hold their value through a
multiplexer instead, which costs about 3,900 cells.

Clock tree
----------

The tree is built after placement from the sinks up. Its structure follows
three rules, each measured on the placed design before any repair
(``runs/cts-4.rst``).

* Every clock gate sits at a leaf. The flow clones each gate until every
  copy drives at most 32 of its registers, cut into compact groups by
  location, and places each copy among its group. All gates become
  ``ICGx2_ASAP7_75t_SL``, the Vt of the tree's buffers, so that gated and
  ungated registers keep their balance from SS to FF. The LVT ``ICGx1`` of the
  RTL was more than twice as fast at FF as at SS while the SLVT buffers
  above it were not.
* One buffer family builds every level. The tree builder uses SLVT
  ``BUFx4`` to ``BUFx12f`` under a ``BUFx16f`` root, with leaf clusters of at
  most 20 sinks within 40 um, which keeps every register clock pin under
  60 ps at SS. Its obstruction-aware mode is off. With it on, the builder
  moved leaf buffers of the ingress and tokenizer up to 65 um away from their
  sinks, out of the region under the notch, and their pins saw 117 ps edges.
* The macros join the tree late. Their clock pins come off the net before
  the build, so that the builder makes no macro tree of its own. Each pin
  then gets an SLVT ``BUFx4`` beside it, fed from the tree three buffer
  levels above the nearest register leaf. A macro is thus clocked ahead of
  the registers around it, which gives its inputs part of the 50 ps of hold
  they need and costs only the read stage's ample setup slack.

The record-port registers need no trunk of their own. With their leaves
beside them they sit within 20 ps of the mean arrival at SS and FF, against
the 47.1 ps that the clocks check allows.

After the tree, each scan chain is re-ordered leaf by leaf. A chain keeps its
flops, its last ``clk`` flop and the ``reg_clk`` flops behind the lockup
latch, and runs through the flops of one leaf before it moves to the nearest
next leaf. Neighbours on one leaf share their clock edge, so their shift paths
need no hold buffers.

The constraints are then read again with the tree built, so that every port
budget counts from the registers' mean clock arrival at each corner. Repair
follows at SS for setup and at FF for hold, with a 15 ps hold margin.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 34 22 24 20

   * - Instance
     - Macro
     - Size (um)
     - Use
   * - ``u_ingress/u_fifo_lo``, ``u_fifo_hi``
     - ``fakeregfile_128x64``, two-port
     - 8.36 x 33.6
     - Ingress buffer, 128 beats, bits 63:0 and 127:64
   * - ``u_matcher/u_hash_table``
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - Full hash of each schema entry
   * - ``u_matcher/u_desc_table``
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - Descriptors and bucket displacements
   * - ``u_scatter/u_bank_a0`` to ``a3``, ``u_bank_b0`` to ``b3``
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - Output image, groups A and B

Each macro stands behind a wrapper (``rp_fifo_ram``, ``rp_table_ram``,
``rp_bank_ram``), and the macro inside each wrapper instance is ``u_macro``.
The simulation models in ``rtl/macros/`` are the project's own and match the
LEF pins exactly. The design never reads and writes one buffer address in the
same cycle.

The kit's macro Liberty is typical only. Sign-off derates it by 10%, and every
figure in this document that rests on it is an estimate. A macro read gives
218 ps clock-to-Q, 240 ps derated (estimate), so every read port is
registered before any other logic. Macro inputs are driven from flops, and
they need up to five hold buffers each at FF (about 1,400 inputs), so room is
left in front of the macro pins.


Floorplan
=========

Outline
-------

The outline is a 2:1 rectangle with its northeast quarter cut out for the
decompressor's history buffer. Its size follows from 46% utilization, counted
as standard cells plus macros over the L-shaped core area, on the scan netlist
at the floorplan.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - 8 x ``fakeram_256x128`` (16.72 x 84.0)
     - 11,236
   * - 2 x ``fakeram_256x64`` (16.72 x 42.0)
     - 1,404
   * - 2 x ``fakeregfile_128x64`` (8.36 x 33.6)
     - 562
   * - Standard cells (estimate)
     - 7,300
   * - Total
     - 20,502

At 46% the L needs 44,570 um2. An L of height *H* and width 2\ *H* has an area
of 1.5 *H*\ :sup:`2`, so *H* is 172.4 um. The core is 344 x 172 um, an L of
44,376 um2 at 46.2% utilization. Two stacked buffer banks need 168.0 um, which
leaves 4.0 um (about 14 rows) between the north and south bank pairs. That gap
faces no macro pin and carries only cell rows and straps, so the height holds.
The outline is fixed at RTL freeze and never grows.

The first synthesis gave 10,575 um2 of cells on the scan netlist, well above
the estimate, so until RTL freeze the flow sized the outline from the
netlist. The netlist at RTL freeze (commit 76e444c) had 11,481 um2 of cells on the
scan netlist and 13,202 um2 of macros, 24,683 um2 in all. At 46% that needs an
L core of 53,659 um2. With the core inset 2.16 um from the die, an L of height
*H* has a core of 1.5 *H*\ :sup:`2` - 6 (2.16) *H* + 4 (2.16)\ :sup:`2`, so
*H* is 193.47 um, which rounds up to 359 rows of 0.54 um.

.. list-table::
   :header-rows: 1

   * - Item
     - Fixed value (um)
   * - Die
     - 387.72 x 193.86, 75,163.4 um2 with the notch
   * - Core
     - 2.16, 2.16 to 385.56, 191.70
   * - Notch corner of the core
     - 191.70, 94.77
   * - Notch of the die
     - from 193.86, 96.93 to the northeast corner

The L core is 53,879 um2, at 45.8% on the frozen netlist. These numbers are
fixed in ``flow/floorplan.tcl`` and held by ``flow/check_floorplan.tcl``, which
refuses any other die. A later change of the netlist moves the utilization,
never the outline. Two stacked banks need 170.0 um of the 189.5 um core
height.

The die is rectilinear (six points) if every stage accepts it. The detailed
placer refused cells beside the inner corner of a six-point die (DPL-0004), so
the die is the bounding box, with the notch blocked for placement, for routing
on every layer and for the power grid, and with the notch's edge treated as a
block edge for pins.

Placement
---------

::

   y=172 +-------------------------+
         | D |  A0 B0     A1 B1  | X |
         | R |                   | X |           notch (history buffer)
    y=86 | A |- - - - - - - - - -| X +--- record pins, lane 0 .. 15 ----+
         | I |  A2 B2     A3 B3  | X |  matcher   tokenizer    FIFO x2  |
         | N |                   | X |  lanes     framing              |
     y=0 +---+-------------------+---+--tables--regs-------------------+
        x=0                         x=172                             x=344

The drawing marks the drain column (DRAIN) and the crossbar (X). The feature
pins are on the west edge, and the clocks, the register port and scan are on
the south edge.

The back end fills the west square (172 x 172 um). The eight banks form four
pin-facing pairs, A\ *k* with its pins east beside B\ *k* with its pins west,
with a channel of 12 to 14 um that holds bank index *k*'s combining register
and its 2:1 read multiplexer. Two pairs sit flush with the north edge and two
with the south edge. The drain and output registers form a column along the
west edge beside the feature pins. The crossbar sits east of the banks, next to
the inner corner.

The front end fills the southeast quarter (172 x 86 um). The two buffer
macros sit flush with the east edge under the east end of the record pins.
The input registers form a row under the pins, and the framing checker and the
tokenizer take the middle. The matcher and the lanes lie to the west toward
the crossbar. The two tables sit flush with the south edge at the quarter's
west end, next to the register block and its pins.

Macros are placed R0, MY, MX or R180 only, because their pins are on
horizontal M4 and must stay on a vertical edge. They sit on the manufacturing
grid and flush with core edges. The inner corner is where the front end's
buses turn north to the upper pairs, so a partial placement blockage keeps the
density near it at about half. M5 to M7 over the banks carry the drain and
crossbar buses, because the macro obstructions stop at M4. The tokenizer keeps
whitespace around it for ECO 1.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, in order
   * - North-facing edge under the notch
     - ``rec_data`` byte lane 0 at the west end, each lane's eight bits
       followed by its ``rec_byte_en`` bit, lanes in order eastward, then
       ``rec_valid``, ``rec_ready``, ``rec_start`` and ``rec_end`` east of
       lane 15
   * - West
     - ``feat_data`` bit 0 at the south end, bits in order northward, with
       ``feat_valid``, ``feat_ready`` and ``feat_summary`` between bits 63
       and 64 at mid height
   * - South, near x = 186 um
     - ``rst_n``, ``clk``, ``reg_clk``, ``reg_rst_n``
   * - South, east half
     - Register port, beside the register block
   * - South, west half
     - ``scan_en``, ``scan_in``, ``scan_out``

The record pins are 148 in 172 um and the feature pins 131 in 172 um. This
table follows the database. ``doc/pin_order.txt`` gives every pin's edge,
layer, place and order as ``flow/pin_order.tcl`` wrote it.

The record pins are 148 in 172 um and the feature pins 131 in 172 um.


Power grid and IR drop
======================

The grid has M1 and M2 rails, M5 and M6 straps over the logic and over every
macro, M7 straps that join M6 to the mesh, and an M8 and M9 mesh that carries
the block's supply pins. Nothing of the grid enters the notch. Signal routing
stays on M1 to M7. The grid is frozen from netlist freeze on, and both ECO
revisions add their cells on it.

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps (um)
     - Pitch of each supply (um)
     - Share of the layer's tracks
   * - M1, M2
     - 0.018 rails
     - 0.54 (row pitch)
     - rails only
   * - M5, core
     - 0.12, pair 0.072 apart
     - 2.7
     - about 14%
   * - M5, over macros
     - 0.12, pair 0.072 apart
     - 1.08
     - over macros only
   * - M6
     - 0.288, pair 0.096 apart
     - 5.4
     - about 12%
   * - M7
     - 0.544
     - 10.8
     - about 12%
   * - M8, M9
     - 1.6
     - 10.8
     - power only

Static IR drop must stay within 2% of the supply on each rail, counted from
the block's M9 pins, with 2.5 mW for each buffer bank and 1.5 mW for each other
macro (26 mW of macros in all). The 2% is the block's whole budget. The
chip's own grid drop to those pins is budgeted separately at the chip level,
because the two drops add. The grid aims at 1.8%, which leaves the ECO
revisions room on the same grid.

The first routed sign-off (``runs/signoff-2.rst``) found 3.17% on VSS and
2.83% on VDD at the ingress buffer ``u_ingress.u_fifo_lo`` on the east edge.
A macro draws its current through its M4 pin rows, and the 8.36 um wide
buffer was crossed by only one core M5 strap of each supply, so its 2.1 mA
ran through one 0.12 um strap and its vias, and then along 5.7 um of M6 to the
nearest M7 strap. The grid was changed where the current gathers.

* Over every macro, M5 straps of each supply every 1.08 um reach each pin row,
  eight straps of each supply over a buffer instead of one.
* M7 straps of each supply every 10.8 um, one under each M8 pair, halve the
  M6 run to a stack and the current of each M7 strap.
* Core M5 straps every 2.7 um halve the current of each M5 strap and each
  rail's run to its via stack.

OpenROAD's own analyzer compared the grids on one placement, at the slow
corner's default activity (about 405 mW, some 3.6 times the workload), so its
figures only rank the grids. The sign-off figure of the routed design is in
the README.

.. list-table::
   :header-rows: 1

   * - Grid (analyzer trial on the placed design)
     - Worst cell, VSS (mV)
     - Worst macro, VSS (mV)
     - Mean, VSS (mV)
   * - First grid, M7 every 21.6 um, M5 every 5.4 um
     - 53.1
     - 25.5
     - 11.3
   * - M7 every 10.8 um
     - 35.5
     - 15.4
     - 6.3
   * - and M5 every 1.08 um over macros
     - 35.5
     - 7.9
     - 6.3
   * - and core M5 every 2.7 um (the grid above)
     - 24.2
     - 7.8
     - 4.9

The grid generator does not join M6 straps to the M8 mesh without M7 straps
(PDN-0179). The specification keeps signals on M1 to M7 and gives M8 and M9
to power. It does not keep supply straps off M7, any more than off M1, M2, M5
or M6, so the M7 straps are part of the grid, at the track share above.

Timing budgets
==============

.. list-table::
   :header-rows: 1

   * - Item (SS)
     - ps
   * - Period
     - 941
   * - Setup uncertainty
     - 28
   * - OCV, about 5% of the path
     - 45
   * - ``SDFHx1`` clock-to-QN
     - 65
   * - ``SDFHx1`` setup
     - 25
   * - Logic and wire in a stage
     - 778
   * - Reserve in the tokenizer loop for ECO 1
     - 70
   * - Logic and wire in the tokenizer loop
     - 708

A macro read stage has 941 - 240 - 28 - 45 - 25 = 603 ps from the macro's
output to the capturing flop (estimate), so only wire and buffering may stand
there.

The record stream's inputs are registered in the first flop. With 375 ps of
input delay they have 941 - 375 - 28 - 25 = 513 ps, about 470 ps after OCV.
The feature stream's outputs and ``rec_ready`` come straight from flops, or
from one AND with the retimed reset. With 470 ps of output delay they have
941 - 470 - 28 - 65 = 378 ps, about 350 ps after OCV. The port flops are
meant to sit next to their pins on short clock leaves, so that their clock
arrival stays near the mean. The first tree did not achieve this. Its record
input registers arrive up to 107 ps after the mean (``runs/cts-1.rst``). The register port has 1.8 ns of delay each way in a 4.0 ns period, which
leaves more than 2 ns. In shift mode every port has 4.0 ns each way.

Vt assignment starts from LVT for every cell, flops and clock buffers
included. SLVT is used for repair on at most 25% of the cells. RVT is swapped
in off the critical paths to save leakage, as in the dual-threshold section of
chapter 2 of *A new technique for reducing power consumption in CMOS circuits
by reducing leakage current and glitch power*.

The wide XOR sums (CRC32C over 16 bytes, the 64-bit key fold and the 64 x 64
matrix product) are restructured as balanced trees of two- and three-input
XOR. *Optimal decomposition of multi-input modulo-two adders* gives, in its
table of decompositions with minimum switching activity, the grouping that
keeps both the depth and the glitch activity low.


Cell budget
===========

The first plan estimated 47,500 synthesized cells and 50,000 placed. The
synthesis of the frozen RTL, with ``LANES`` at its least value of 2, has
80,387 cells, so the plan below is taken from that synthesis unit by unit
(``build/base/reports/synth_cells_by_unit.txt`` of the base run). The estimate
was wrong by unit, not by lane count.

.. list-table::
   :header-rows: 1

   * - Unit
     - Estimate
     - Synthesized
     - Flops
     - Why it differs
   * - Ingress
     - 3,000
     - 7,424
     - 1,756
     - 1,756 flops and 2,078 AO and OA cells, which the estimate gave no
       breakdown of.
   * - Framing checker
     - 4,500
     - 5,466
     - 571
     - Close to the estimate. The CRC32C over 16 bytes is 2,548 XOR cells.
   * - Tokenizer
     - 10,000
     - 26,825
     - 2,893
     - The tokenizer is ungated, so every register holds through a
       multiplexer (10,177 AO and OA cells), and the walk sizes the header
       step at every window position (RTL freeze).
   * - Name matcher
     - 15,000
     - 26,313
     - 4,498
     - The 64 x 64 matrix product and the key fold take 6,505 XOR cells,
       beside 4,498 flops.
   * - Value decoders
     - 6,500
     - 2,495
     - 158
     - Two lanes instead of four.
   * - Scatter writer
     - 6,500
     - 10,257
     - 2,239
     - 2,239 flops and 2,828 AO and OA cells, mostly the combining
       registers of the eight banks.
   * - Register port
     - 2,000
     - 1,182
     - 292
     - Smaller than estimated.
   * - Synchronizers and top
     - 0
     - 33
     - 8
     -
   * - Synthesized
     - 47,500
     - 80,387
     - 12,417
     -

The placed count is taken from the placed netlist, which holds 60,691 logic
cells and 12,411 scan flops, 73,102 in all against the 80,387 that the
synthesis report counts. That difference of 7,285 cells was not traced in
this revision. The flow then adds what the table below lists, and taps, fill
and decaps are not counted. The plan neither pads nor cuts function to meet
a count.

.. list-table::
   :header-rows: 1

   * - Placed item
     - Cells (plan)
   * - Logic cells of the synthesized netlist
     - 60,700
   * - Scan flops
     - 12,400
   * - Repair buffers and resized cells from placement to routing
     - 8,100
   * - Clock tree buffers and clock gates with their leaf copies
     - 2,500
   * - Hold buffers (macro inputs, leaf changes on the chains, data paths)
     - 4,300
   * - Placed cells
     - 88,000

The final report holds the routed design to 88,000 placed cells within 10%.
Hold and clock buffers beyond the tree's needs are not part of the plan. The
former tree added about 9,600 hold buffers (``runs/cts-3.rst``), the kept one
4,286 in all (``runs/cts-4.rst``, ``runs/droute-3.rst``).

Throughput
==========

The figures, their goals and the int64 bounds are stated in the interface
guide. The design meets them as follows.

The ingress takes one beat a cycle and the ingress buffer absorbs the
difference between the stream and the tokenizer. Inside a packed float run the
tokenizer takes 16 bytes a cycle at any byte offset, because the shifter
presents the 16 bytes at the cursor from the 48-byte window. A run of 16 float
bytes touches at most two image words, which lie in different banks, so the
fill never stalls it. Inside a packed int64 run the tokenizer takes the
precomputed run of up to ``LANES`` whole varints that fit in 16 bytes. The
image holds two int64 values a word and the drain sends one word a cycle,
which is the bound on sustained int64 output.

For the whole-record float figure, a record of one packed list of 3,840 floats
with a short key is about 15,401 bytes, or 963 beats. Its value run takes 960
cycles. The goal allows 990 cycles a record, so field headers, the key, the
matcher's wait and the framing result have 30 cycles. They need about 15
(estimate). The drain of 961 words and the summary word overlaps the next
record's fill. The drain never waits for ``OUT_WORDS``, because it stops at
the highest word written.


Late changes designed in
========================

ECO 1 clamps a nested length that overruns its parent to the parent's
remainder and flags the feature truncated, instead of dropping the record.
The base already compares each pushed length with its parent's remainder in
the cycle after the push, from registers. ECO 1 keeps that compare where it
is. On a clamp the walk waits one cycle while the pushed level takes its
parent's remainder, so the compare never enters the push data. The new
select in front of the length stack is what the clamp costs the tokenizer
loop. The base keeps 70 ps of the loop's routed setup slack at SS in reserve.
The plan's first figure was 60 ps. Run eco1-2 then measured the cost of the
ECO 1 script on the routed loop, from +35.8 ps in the base to -14.4 ps, and
the reserve is that 50.2 ps with 20 ps to spare. Most of the cost is the
copied cones of the script, not the clamp's own select. The count
word's TRUNCATED bit and the summary's TRUNCATED flag are already defined and
read 0 in the base.

ECO 2 adds a clearable 16-bit saturating count of unmatched names at register
address 0x006, which the base reserves. It is about 120 gates in the ``clk``
domain. The register decode and read multiplexer are in ``clk`` and the
matcher's unmatched pulse exists in the base, so no new crossing is needed.

Three revisions ship, in this order.

.. list-table::
   :header-rows: 1

   * - Revision
     - Start
     - Changes
   * - ``base``
     - The frozen RTL, through the whole flow
     - None
   * - ``eco1``
     - The routed ``base`` database
     - ECO 1
   * - ``eco2``
     - The routed ``eco1`` database
     - ECO 1 and ECO 2

Each ECO is a script on the routed database (``flow/eco.tcl``), with its RTL,
model and bench changes as patches in ``eco/eco1/`` and ``eco/eco2/`` that
``eco/apply.sh`` applies to a copy under ``build/``. New flops join existing
clock leaves and scan chains, and the clock tree, macros, pins and grid stay
as they are. A new flop takes the leaf of the nearest register on its clock,
at most eight new flops go on one leaf, and a flop more than 10 um from that
register is placed beside it, so that the leaf's wire stays as short as the
tree built it. Each new scan flop follows a chain member on its own leaf. At most 2% of the start's instances move. An instance counts as
moved when it keeps its name and changes its place. Added instances, removed
instances and Vt or size changes in place are counted apart and do not count
as moves. Taps, decaps and fill are not instances in this count, since every
revision fills its rows again. The sign-off configuration of each revision
states this limit as ``moved_pct``.

After its detailed route, each revision runs the base's closure round of Vt
twins. A setup or hold miss that the round leaves is then mended on the
routed database by ``flow/route_trim.tcl``. It sizes cells on the failing
setup paths to stronger drives of the same Vt and puts a buffer or delay cell
in front of each hold miss. Every trial is judged on the extracted wires of
the detailed route and kept only where it helps without making the other
check worse. The changed cells are legalized with every other cell locked,
the fill goes back where it stood except under a changed cell, and only the
nets on the changed cells are routed again, globally and then in detail by
``flow/route_trim_detail.tcl``. A closure round of its own follows. A
revision with no miss keeps its routed database as it is.

Verification
============

The reference model lives in ``model/``. ``python3 model/generate_cases.py``
writes the case files into ``tests/cases/``, and ``python3 -m unittest
discover -s model/tests -t .`` runs the model's own tests, including the
schema compiler's placement of 256 random names. The self-checking testbench,
``knysna_rp_tb`` in ``tb/``, is written from the interface guide and compares
the feature stream and the registers with the model's files.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Bench run
     - Covers
   * - ``+test=workload``
     - Sustained float workload with the full schema loaded, the float
       figures and the activity for power
   * - ``+test=int64``
     - Packed int64 lists, the int64 figure, and 6- and 10-byte values at
       their lower rates
   * - ``+test=schema``
     - A 256-feature schema of random names
   * - ``+test=mixed +seed=1``
     - Mixed records of every supported form
   * - ``+test=mixed +seed=2``
     - The same with random back-pressure on both streams
   * - ``+test=errors``
     - Every error flag, dropped records and the clearing of their rows
   * - ``+test=offsets``
     - Lists at every byte offset, keys of 1, 16, 17 and 40 bytes, count
       word and last value word in one bank
   * - ``+test=regs``
     - Register map, access rules, enable and disable under traffic, hosts
       that drop ``reg_req`` late
   * - ``+test=core_reset``
     - Core reset alone at its minimum length in mid-traffic and in each
       cycle of a transfer, the ABORTED word, an access right after the reset
   * - ``+test=front_reset``
     - Register port reset alone, ``reg_req`` high at its release
   * - ``+test=both_resets +seed=3``
     - Both resets at their minimum lengths, alone and together, from a
       random start state

The design review and the runs that cover each finding are kept in
``doc/design_review.rst``.

The sign-off command's coverage and mutant checks pass on these runs. The
mutants below survive the bench, or were proved equivalent by the sign-off
command, each for a reason found by reading the RTL and by hand-made copies
of the mutant run through the whole bench. In runs signoff-14 and eco1-11
the first, third and fourth survive and the second was proved equivalent. In
run eco2-8 ECO 2's counter test catches the fourth.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Survivor
     - Why no test catches it
   * - Matched-count saturation in the tokenizer forced off
     - A record can match each schema entry once, or it is dropped with
       DUPLICATE, so the count never reaches the saturation value.
   * - ``end_pending`` in the tokenizer held low
     - The END token always leaves in the cycle after it is set, because the
       decoder stalls only on a record's close. The sign-off tool proved this
       mutant equivalent in an earlier draw.
   * - ``input_beats_over`` set one beat early
     - The flag then rises only after 2^21 - 1 beats of one record, past the
       largest legal record, where LENGTH is set anyway.
   * - The matcher's ``lookup_match`` reset value inverted
     - It gives one extra unmatched pulse after reset, which no port of the
       base revision or of ECO 1 shows. The ECO 2 counter shows it.


RTL freeze
==========

The RTL was frozen at commit 76e444c. Its last two changes before the freeze
came from runs. The tokenizer sizes the header step at every window position
and selects it at the cursor, which took the walk loop from -155.8 ps to
-96.3 ps at placement (``runs/place-6.rst``). The framing unit no longer
carries two flag bits that only ever load a constant, which the rtl check of
run signoff-1 found (``runs/signoff-1.rst``).

Since the freeze the RTL has changed three times, each for a named reason.
Commits ee8a093 and 3c65af4 mend four defects, each with its own bench test. A record no
longer starts while ENABLE is 0, and FIFO_EMPTY reads 0 while a record waits
for ENABLE. A tag whose first five bytes all continue gives VARINT at its
level's end, and in ECO 1 ten continuing bytes at a clamped end drop the
record. Commit 9e4532e decodes the end of a packed varint group with OR
trees, since the placement of run signoff-13 missed setup by 163.6 ps on the
old decode.

From here on, you change the RTL only for a reason that a report, a review or
a failing test gives, and you name that reason in the commit. Every such
change is synthesized, placed and signed off again. At freeze the outline
joins the sign-off limits and no longer changes.


Netlist freeze
==============

The netlist is frozen at the routed base that the flow of this revision
builds from the RTL of commit 9e4532e, the database of run signoff-16
(``runs/signoff-16.rst``). From here on, the clock tree, the macros, the
pins and their order, the outline and the power grid of the base do not
change. ECO 1 starts from this routed database and ECO 2 from the routed
ECO 1, and each revision's sign-off configuration holds those items to its
start under ``[frozen]``. A change to the base flow that would move any of
them is a new netlist freeze, with a new sign-off of the base and of both
ECO revisions.

A rebuild of the base does not always repeat it exactly. A release that
rebuilds the three revisions therefore starts both ECOs from the rebuilt
base and signs each off again.
