Valetudo-ODUXC slice specification
==================================

The slice ``oduxc`` maps up to 80 ODU0 and ODUflex clients into the 80
tributary slots of one ODU4 line port and cross-connects those slots with
express slot-words from the line-side demultiplexer. The chip carries four
slices, one per line port. We harden the slice once, as one flat block, in
ASAP7 with a 1.0 GHz core clock and 22 SRAM macros.

The size parameter is ``CLIENT_COUNT``, from 48 to 80. The block is built at
48, which is the top's default (see Sizes and margins).
It sets the depth of the context file and of the per-client pointer, credit,
constant and provisioning arrays, and the number of clients that provisioning
accepts. Tags stay 7 bits wide, the macros keep their size, and the elastic
buffers keep six words for each of the 80 tributary slots whatever the client
count.

The ports, the registers and the cycle rules of each interface are given in
the interface specification. The review findings and the runs that cover them
are listed in the design review.


Data flow
---------

A client word moves west to east across the block. It arrives on the north
edge in the cli_clk domain as one 16-byte word with a 7-bit client tag, and
crosses into core_clk through the ingress FIFO. The core side writes it into
the elastic buffer of its client. The mapper serves the 80 tributary slots of
a page in turn, one slot-word per core cycle. For the client of each slot it
decides which of the 16 byte positions carry client data and which carry
stuff, takes the client bytes from the buffer through the byte aligner and
writes the finished slot-word into the switch. Express slot-words arrive on
the south edge already in slot form and are written into the switch beside
the mapped ones. The switch reads the 80 output slots of each page in the
order of its connection map and passes them through the egress FIFO into
line_clk and out on the south edge. As the mapper frees buffer words, credits
for them travel back to the client framer on the north edge.

.. list-table:: Units
   :header-rows: 1
   :widths: 16 22 18 16 28

   * - Unit
     - Module
     - Clock, region
     - Macros
     - Job
   * - Configuration
     - ``oduxc_axi_regs``
     - cfg_clk
     -
     - AXI4-Lite slave, provisioning, status, map writes
   * - Clock root
     - ``oduxc_clock_root``
     - core_clk root
     -
     - Scan muxes, cfg_clk divider, ``cfg_phase``
   * - Ingress FIFO
     - ``oduxc_ingress_fifo``
     - cli_clk to core_clk, G1
     - 2 x 64x64
     - Client words and tags into the core
   * - Credit return
     - ``oduxc_credit_return``
     - core_clk (G1) to cli_clk
     -
     - Owed credits, credit-clear and ``cli_cr_reset`` to the framer
   * - Elastic buffers
     - ``oduxc_elastic_buffer``
     - core_clk, G1
     - 8 x 128x64
     - Six words per tributary slot, even and odd banks
   * - Byte aligner
     - ``oduxc_aligner``
     - core_clk, G1
     -
     - Two ring words to 16 aligned bytes
   * - Measurement
     - ``oduxc_measure``
     - core_clk, G2
     - 1 x 128x64
     - Bytes per period, filtered into Cm and its remainder
   * - Context file
     - ``oduxc_context_rf``
     - core_clk, G2
     -
     - Accumulator and read pointer per client, three ports, in flip-flops
   * - Mapper
     - ``oduxc_mapper``
     - core_clk, G2
     -
     - Data-or-stuff decisions, byte crossbar, JC bytes and CRCs
   * - Express input
     - ``oduxc_express_in``
     - core_clk, G3
     -
     - Express slot-words into the express ring
   * - Switch
     - ``oduxc_switch``
     - core_clk, ungated
     - 8 x 128x64 pages, 1 x 128x64 map
     - Mapped pages, express ring, connection map, reader
   * - Egress FIFO
     - ``oduxc_egress_fifo``
     - core_clk to line_clk
     - 2 x 64x64
     - Slot-words with slot and page number to the line framer

SRAMs, clock gates, clock muxes, synchronizers and reset synchronizers sit
behind wrappers (``oduxc_sram_1r1w``, ``oduxc_sram_2clk``,
``oduxc_clock_gate``, ``oduxc_clock_mux``, ``oduxc_sync``,
``oduxc_reset_sync``). Kit cells are instantiated only inside these wrappers.
All other logic is plain synthesizable SystemVerilog, and its flip-flops take
a synchronous reset from the reset synchronizer of their domain.

The numbers that recur below are these.

.. list-table:: Sizes and numbering
   :header-rows: 1
   :widths: 18 22 60

   * - Name
     - Value
     - Meaning
   * - Clients
     - 0 to CLIENT_COUNT - 1
     - Tags of CLIENT_COUNT or more are dropped and counted
   * - Page
     - 80 slot-words
     - One slot-word per tributary slot 0 to 79, in slot order
   * - Slot-word
     - 16 bytes
     - Byte i is bits 8i+7 to 8i of the 128-bit word, byte 0 is first in time
   * - Period
     - 8 pages
     - One GMP period is one multiframe, pages numbered 0 to 7
   * - J
     - 6
     - JC bytes in a client's JC slot-word, at bytes 0 to 5
   * - P
     - 128 s - 6
     - Payload positions per period of a client on s slots (s from 1 to 80),
       at most 10,234, 14 bits
   * - Cm
     - 0 to P
     - Client bytes per period, 14 bits
   * - Ring
     - 6 s words
     - The client's elastic ring of 96 s bytes, with a fill target of 48 s
       bytes


Units and pipelines
-------------------

Ingress FIFO
~~~~~~~~~~~~

The cli side writes each word that arrives with ``cli_in_valid``, together
with its tag, unless ``cli_cr_reset`` is high. The core side pops one word per
core cycle whenever the FIFO is not empty and does not stall. It can always
keep up, because words arrive at most once per cli_clk cycle (875 MHz) and
leave once per core cycle (1 GHz). A popped word with tag c is dropped and
counted as an overflow when c is CLIENT_COUNT or more, when c is disabled or
being flushed, or when c's ring is full, that is when its fill is above
96 s - 16 bytes. Otherwise it is written into c's ring.

Elastic buffers and aligner
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A client on s slots owns s consecutive blocks of six words from its base
block b, both set by provisioning. Its ring holds 6 s words. Word w of the
ring is in bank ``w mod 2`` at row ``3 b + floor(w / 2)``. Because 6 s is
even, words w and w+1 (modulo 6 s) always lie in different banks, and the
aligner reads both in one cycle. It then selects the 16 bytes that start at
byte ``rp mod 16`` of word ``floor(rp / 16)``, where rp is the client's read
pointer.

The write pointer (words, 0 to 6 s - 1) lives in the elastic buffer unit and
the read pointer (bytes, 0 to 96 s - 1) in the context file. Beside them the
unit keeps a signed fill counter per client, in bytes. A word written adds 16,
and each slot-word mapped subtracts the n client bytes that it carries. A word
counts in the fill from the cycle after its macro write. The mapper thus does
not read a row in the cycle in which it is written. In normal operation the
fill equals ``(16 wp - rp) mod 96 s`` and stays between 0 and 96 s.

Mapper pipeline
~~~~~~~~~~~~~~~

The one piece of state that a slot-word must read and write in one cycle is
the client's GMP accumulator together with its byte read pointer, because
consecutive slot-words of one ODUflex client hit the same context back to
back. The mapper closes both loops with per-client constants that change only
at a period boundary, and computes the 16 data-or-stuff decisions feed-forward
in the stages after the loop.

.. list-table:: Mapper stages
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - M0
     - The slot calendar gives tributary slot k and its client. An unassigned
       slot, or a client that is disabled or being flushed, gives an all-zero
       slot-word with no context access. The per-client "seen this page" bits
       mark the client's first slot in page 0 as its JC slot-word. Context
       read, written through from the M2 write of the same cycle.
   * - M1
     - Context, Cm and constants registered, bypassed from M2 when the
       slot-word in M2 belongs to the same client.
   * - M2
     - Accumulator and pointer advance, fill check, context write. At a JC
       slot-word the client's Cm and constants move on to the next period.
   * - M3
     - Elastic buffer read of ring words w and w+1.
   * - M4
     - Macro data registered.
   * - M5
     - Aligner rotates 32 bytes to 16. Decisions, first half.
   * - M6
     - Decisions, second half, and the counts of data positions.
   * - M7
     - 16x16 byte crossbar places client bytes, stuff (0x00) elsewhere.
   * - M8
     - JC bytes and CRCs inserted, slot-word written to the switch.

The designers may move work between stages, provided the accumulator and
pointer loop stays one cycle and all other paths stay feed-forward.

The write-through at M0 and the bypass at M1 together cover a client whose
slot-words are one or two slots apart. Take client c on slots 10 and 12 and
client d on slot 11. Slot 12 reads the context at M0 in the cycle in which
slot 10 writes it at M2. It needs the write-through, because a bypass at M1
alone would see only slot 11 in M2. The same holds across the page wrap, for
a client on slots 78 and 0 or 79 and 1.

Context file and the loop
~~~~~~~~~~~~~~~~~~~~~~~~~

The context file has CLIENT_COUNT entries in flip-flops. Each holds the
accumulator a (14 bits, 0 to P - 1) and the read pointer rp (13 bits, bytes).
It has three ports. M0 reads, M2 writes, and the third port serves the
clears of provisioning and the status reads.

Beside it a flip-flop array holds, for each client, the measured Cm
(``Cm_meas``), the Cm sent in the last JC bytes (``Cm_sent``), the Cm in use
(``Cm_cur``), and two sets of constants {K, Q, K_J, Q_J}, one for the current
period and one for the next. P follows from the slot count s. M2 computes, with
(Kx, Qx) = (K_J, Q_J) for a JC slot-word and (K, Q) otherwise::

   a'   = a + Kx
   wrap = a' >= P
   if wrap then a' = a' - P
   n    = Qx + wrap
   rp'  = rp + n
   if rp' >= 96 s then rp' = rp' - 96 s

M2 also compares the fill with n. If the ring holds fewer than n bytes, the
slot-word is still sent as computed, the pointer and the fill still move by n,
and the underflow is counted. The fill is then below zero. The next words to
arrive make up the deficit, and their bytes are skipped because the positions
that should have carried them have gone out with other data. After that the
client's stream is in step again, with the deficit's bytes replaced by stale
ring data. The fill counter, 15 bits with its sign, covers a deficit of a full
ring (96 s bytes) and stops at -16,384 bytes rather than wrapping. A client
that runs further below empty stays out of step until it is flushed, and no
word is freed for it that the ring does not hold.

Measurement
~~~~~~~~~~~

The measurement engine counts, per client, the words accepted into the ring
since the last sweep in an 11-bit counter. The line's multiframe strobe
``line_mfs`` is brought into core_clk as a toggle through a synchronizer, and
each strobe starts a sweep. The sweep steps through clients 0 to
CLIENT_COUNT - 1, one per cycle, and works on the enabled ones. For each it
reads the client's row of the measurement macro, reads and clears its word
counter (a word accepted in that cycle counts into the new period), reads its
fill and writes back the filtered count. The formulas are given in the section
on the GMP arithmetic. Disabled clients are skipped and their rows are left as
they are.


Memories
--------

All 22 macros are ASAP7 register files with typical-only views. Figures that
rest on their timing are therefore estimates, and we derate the macros by 10%.
The 1R1W macro is ``fakeregfile_128x64`` (8.36 x 33.6 um) and the two-clock
macro is ``fakeregfile_64x64`` (8.36 x 28.0 um). Both have separate read and
write clocks and a write mask. A read returns the row at the rising read clock
edge and holds it otherwise, and a read of a row written at the same edge
returns the old content. Their pins are on one vertical edge on M4, and a
macro is placed R0 or MY only. All macros except the map write whole rows,
and their masks are tied.

.. list-table:: Macro groups and address maps
   :header-rows: 1
   :widths: 18 12 70

   * - Group
     - Macros
     - Organisation
   * - Ingress FIFO
     - 2 x 64x64
     - 64 words of 128 bits, write clock cli_clk, read clock core_clk (G1). The
       7-bit tag is kept in a 64 x 7 flip-flop array on the same pointers.
   * - Elastic buffers
     - 8 x 128x64
     - Bank e and bank o, each 256 rows of 128 bits built from 2 x 2 macros.
       Word w of a client with base block b is in bank ``w mod 2`` at row
       ``3 b + floor(w / 2)``. Rows 0 to 127 are in the first pair of a bank
       and rows 128 to 255 in the second. The 80 blocks use rows 0 to 239.
   * - Measurement
     - 1 x 128x64
     - Row c holds client c's filter state ``cm_filt`` (22 bits).
   * - Mapped pages
     - 4 x 128x64
     - Page A and page B, each a low and a high 64-bit macro. Row k holds
       tributary slot k.
   * - Express ring
     - 4 x 128x64
     - 256 rows of 128 bits (2 x 2 macros) holding three pages of 80 rows.
       Slot k of express page r (0 to 2) is at row ``80 r + k``.
   * - Connection map
     - 1 x 128x64
     - Row k is output slot k. Bits 31:0 hold map half 0 and bits 63:32 map
       half 1. An AXI write goes through the mask into the edited half only.
   * - Egress FIFO
     - 2 x 64x64
     - 64 slot-words, write clock core_clk, read clock line_clk. The slot
       number (7 bits) and page number (3 bits) are kept in a 64 x 10 flip-flop
       array.

Macro contents are not cleared by any reset, and the design keeps unwritten
rows away from the outputs. The map's valid bits and the written state of each
page are flip-flops that the core reset clears (see Switch), and the aligner
uses the bytes of a ring word only once the word counts in the fill. The one
exception is an underflow, whose missing bytes come from stale ring data.


GMP arithmetic
--------------

Constants
~~~~~~~~~

A client on s slots has 8 s slot-words per period, one per slot and page.
Its first slot-word in page 0 is its JC slot-word, which carries the six JC
bytes and 10 payload positions. The other 8 s - 1 slot-words carry 16 payload
positions each. A period thus has ``P = 10 + 16 (8 s - 1) = 128 s - 6`` payload
positions. Of these, Cm carry client bytes and the rest carry stuff. The
constants of the loop are::

   K   = 16 Cm mod P      Q   = floor(16 Cm / P)
   K_J = 10 Cm mod P      Q_J = floor(10 Cm / P)

Decision rule
~~~~~~~~~~~~~

Let a be the accumulator before a slot-word's advance and Cm the Cm in use.
For i = 0 to 16 (or 0 to 10 in a JC slot-word)::

   c_i = floor((a + i Cm) / P)        (c_0 = 0, since a < P)

Payload position i of the slot-word (0-based among its payload positions)
carries data when ``c_{i+1} > c_i``, and then carries client byte ``c_i``
counted from the read pointer. The slot-word carries ``n = c_16`` client bytes
(``c_10`` in a JC slot-word), and this is the n of the loop, since
``16 Cm = Q P + K`` gives ``floor((a + 16 Cm) / P) = Q + (a + K >= P)``.

A suitable circuit forms ``x_i = a + i Cm`` for i = 1 to 16 and compares each
with the constant multiples ``k P`` for k = 1 to 16. The 256 comparisons give
thermometer codes whose counts are the c_i.

In a normal slot-word payload positions 0 to 15 are bytes 0 to 15. In a JC
slot-word bytes 0 to 5 hold the JC bytes and payload positions 0 to 9 are
bytes 6 to 15. The crossbar puts ``aligned[c_i]`` into a data position and
0x00 into a stuff position.

Why this is the G.709 rule
~~~~~~~~~~~~~~~~~~~~~~~~~~

The generic mapping procedure of ITU-T G.709 (the annex on GMP) says that
payload position j of a period (j = 1 to P) carries data when
``(j Cm) mod P < Cm``. That condition holds exactly when
``floor(j Cm / P) > floor((j - 1) Cm / P)``, because adding Cm to
``(j - 1) Cm mod P`` crosses a multiple of P just when the new remainder falls
below Cm.

The accumulator is ``a = (j0 Cm) mod P``, where j0 is the number of payload
positions of the period before the slot-word. Position i of the slot-word is
period position ``j = j0 + i + 1``, and
``floor((j0 + i) Cm / P) = floor(j0 Cm / P) + c_i``. The difference
``c_{i+1} - c_i`` is therefore the G.709 step at position j. Over a period the
counts add up to ``floor(P Cm / P) = Cm``, and the accumulator returns to
``(P Cm) mod P = 0`` at the end of each period.

Worked example
~~~~~~~~~~~~~~

Take an ODU0 on one slot (s = 1) with Cm = 117. Then P = 122, K = 42, Q = 15,
K_J = 72 and Q_J = 9. The period has one JC slot-word and seven normal ones.

.. list-table:: One period of a client on one slot, Cm = 117
   :header-rows: 1
   :widths: 14 10 10 10 10 46

   * - Slot-word
     - a before
     - a after
     - wrap
     - n
     - Stuff positions
   * - JC (page 0)
     - 0
     - 72
     - 0
     - 9
     - 0
   * - page 1
     - 72
     - 114
     - 0
     - 15
     - 14
   * - page 2
     - 114
     - 34
     - 1
     - 16
     - none
   * - page 3
     - 34
     - 76
     - 0
     - 15
     - 6
   * - page 4
     - 76
     - 118
     - 0
     - 15
     - 15
   * - page 5
     - 118
     - 38
     - 1
     - 16
     - none
   * - page 6
     - 38
     - 80
     - 0
     - 15
     - 7
   * - page 7
     - 80
     - 0
     - 1
     - 16
     - none

The counts add up to 9 + 15 + 16 + 15 + 15 + 16 + 15 + 16 = 117, and the
accumulator is back at 0. For the slot-word of page 1,
a = 72 and the counts are c_0 to c_16 = 0, 1, 2, ..., 14, 14, 15. Positions 0
to 13 carry client bytes 0 to 13, position 14 is stuff, and position 15
carries client byte 14. The G.709 rule agrees. The slot-word covers period
positions 11 to 26, and position 25 is stuff because
``25 x 117 mod 122 = 119``, which is not below 117.

JC bytes and CRCs
~~~~~~~~~~~~~~~~~

The JC slot-word carries the Cm that will be used in the next period (see the
next section) and the filter remainder of the client at the last sweep (0 if
there has been none).

.. list-table:: JC bytes
   :header-rows: 1
   :widths: 12 10 78

   * - Byte
     - Name
     - Content
   * - 0
     - JC1
     - ``{2'b00, Cm[13:8]}``
   * - 1
     - JC2
     - ``Cm[7:0]``
   * - 2
     - JC3
     - CRC-8 over JC1 and JC2
   * - 3
     - JC4
     - Remainder, ``cm_filt[7:0]``
   * - 4
     - JC5
     - ``{3'b000, CRC-5 over JC4}``
   * - 5
     - JC6
     - 0x00

The CRC-8 uses ``g(x) = x^8 + x^3 + x^2 + 1`` (0x0D) and the CRC-5 uses
``g(x) = x^5 + x + 1`` (0x03). Both are computed MSB first from an initial
value of 0, with no reflection and no final XOR. With Cm = 117 and a remainder
of 0x60, the JC bytes are 00 75 13 60 0F 00. Byte 6 of that JC slot-word is
stuff (position 0 in the table above) and bytes 7 to 15 carry client bytes 0
to 8.

Cm in use and Cm sent
~~~~~~~~~~~~~~~~~~~~~

The far end demaps period t+1 with the Cm that it read from the JC bytes of
period t. The mapper therefore changes a client's Cm only at its JC slot-word.
At the JC slot-word of period t:

* ``Cm_cur`` takes ``Cm_sent`` and the current constants take the next ones.
  The accumulator is forced to 0 and the period starts. The JC slot-word
  itself is mapped with the new values.
* ``Cm_sent`` takes ``Cm_meas``, and the JC bytes carry this new ``Cm_sent``.
* A pipelined divider computes the next constants from the new ``Cm_sent``.
  It needs a few tens of cycles and the next period is at least 640 cycles
  away. It accepts one client per cycle, because up to 80 JC slot-words can
  fall in one page.

The Cm used in period t+1 is thus the Cm sent in period t. When a client is
enabled, and at the end of a flush, ``cm_filt`` is set to ``nominal << 8`` and
``Cm_meas``, ``Cm_sent`` and ``Cm_cur`` are all set to the nominal Cm from
provisioning, with matching constants.

Cm from the count, the fill term and the filter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With credit flow control a full ring limits arrivals to what the mapper takes.
The count alone would then only measure the mapper's Cm and could not follow a
client that runs faster. The measured Cm therefore adds a term for the ring's
fill against its target of 48 s bytes. For each enabled client the sweep
computes::

   bytes     = 16 x count
   cm_filt   = cm_filt + (((bytes << 8) - cm_filt) >>> 3)
   target    = (cm_filt >> 8) + ((fill - 48 s) >>> 3), clamped to 0 .. P
   Cm_meas   = target
   remainder = cm_filt[7:0]

``cm_filt`` is a 22-bit value in 14.8 fixed point, kept in the client's row of
the measurement macro, and ``>>>`` is an arithmetic shift of a signed value.

The filter is a first-order average with a weight of 1/8 per period. For
example, a client on one slot with ``cm_filt = 117 x 256 = 29,952`` that
delivered 8 words (128 bytes) in the last period gets
``cm_filt = 29,952 + (32,768 - 29,952) / 8 = 30,304``, which is 118 with a
remainder of 96 (0x60). With a fill of 64 bytes the fill term is
``(64 - 48) >>> 3 = 2``, and ``Cm_meas = 120``. A fuller ring raises Cm and
drains the ring, and an emptier ring lowers it. A client started from a
nominal Cm of 0 fills its ring, the fill term lifts Cm, and the count and the
filter then follow the client's rate.

A client is mapped from its first JC slot-word at which the divider has its
constants and its ring has been at least half full (48 s bytes) once since its
clear. Until then its slot-words are all zero, and its first mapped period
uses the nominal Cm. Without the half-full condition the first page after an
enable underflows. The first sweep after an enable or a flush sets
``cm_filt`` to the nominal Cm << 8 and discards the partial count of that
period. Cm_meas and the remainder keep the nominal Cm and 0 until the next
sweep.

After a reset of either side the grants arrive in a burst and are counted as
arrivals, so ``cm_filt`` overshoots and Cm can stand at P for some periods.
The loop then runs the ring low and the mapper can underflow until the filter
has settled. With the 1/8 weight this takes tens of periods. The testbench
allows 200 pages (25 periods) for it and then requires no underflow. With
all 48 clients enabled the loop was seen to take longer than that, which is
listed as an open weakness of the measurement.


Switch
------

Pages
~~~~~

The mapper writes its write page (A or B) of the mapped pages, one slot-word
per cycle, slot k at row k in slot order. It counts its pages 0 to 7 without
slips, and page 0 starts a period. The count of each page is stored with the
page. The express input writes express pages into the express
ring, slot k of ring page r at row ``80 r + k``.

The reader steps through output slots 0 to 79, one per cycle while the egress
FIFO has room. The reader counts that room including the reads still in its
pipeline. For output slot k it reads map row k of the active half, then the
named row of the named source in that source's read page, and writes the data,
k and a page number into the egress FIFO. An invalid entry, or an entry that
names a stopped source, gives an all-zero slot-word. The reader decides at the
start of each of its pages whether a source is stopped. A source is stopped
when its region's run bit in CTRL is 0 (G2 for mapped, G3 for express), or
when it has not completed a page since the core reset or since the region was
started. STATUS bit 4 is 1 while the active map has a valid entry that names a
stopped source. The gather is a 4:1 choice per bit between mapped page A,
mapped page B, and the two row halves (rows 0 to 127 and 128 to 255) of the
express ring.

Swaps and early start
~~~~~~~~~~~~~~~~~~~~~

At the end of each of its pages the reader swaps. The mapped pages A and B
change places when the mapper has finished writing its page, if G2 runs.
Otherwise the reader keeps its mapped page and does not wait. The reader,
not the writers, decides the swap, and a stopped region cannot hold it up.

The mapper is faster than the line, and it waits for the reader. To keep one
slot-word per cycle across the mapper's pipeline, the switch raises
``map_start`` when the reader has at most eight reads left in its page and the
egress FIFO has room for them. Those reads can no longer be held back, so the
mapper may begin its next page. Its first write lands at least nine cycles
after ``map_start``, after the last of those reads. A read starts with its map
read and is followed by its page read one cycle later. The section on sizes
and margins shows that this gives 80 slot-words in 80 cycles.

Express ring and slips
~~~~~~~~~~~~~~~~~~~~~~

Express traffic has no backpressure, and its pages cannot follow the reader's
swaps. The express ring has three pages. A page is free when it is neither
being written, nor complete and unread, nor being read. The page that the
reader gives up when it takes a new one is free in the cycle of the take, and
the queue of complete pages has room in that cycle. A write reaches the macro
two cycles after the page decision, so that a slot-0 word written into the
page just given up comes after the reader's last read of it.

* A slot-0 word starts a new page in a free page. The page is complete when
  its slot 79 has been written.
* If no page is free when slot 0 arrives, the whole page is discarded and
  counted in SLIPS bits 15:0.
* At the end of each reader page the reader takes the oldest complete unread
  express page. If there is none, it reads the same express page again, and
  this repeat is counted in SLIPS bits 31:16.
* Words that arrive before the first slot 0 after a core reset, or after G3
  is started, are ignored.

With three pages and equal rates, one page is being read, one is complete and
waiting, and one is being written. No page is lost, whatever the phase of
the express pages against the reader's pages. A faster express source loses
whole pages and a slower one has whole pages repeated.

Page numbers
~~~~~~~~~~~~

The express page number is set to 0 by a slot-0 word with ``exp_mfs`` and
otherwise advances by one (mod 8) at each slot-0 word, discarded pages
included. Each ring page keeps the number it was written with.

Each output slot-word carries a page number on ``line_out_page``. For an
express slot-word it is the number of the express page read. For a mapped or
an empty slot-word it is the mapper's page count of the mapped page read (0
for a mapped page not yet written since the core reset). A slip therefore
repeats or skips a number for the express tributaries only, and each
tributary keeps its multiframe alignment on the line.

Connection map
~~~~~~~~~~~~~~

The map has two halves. The reader uses the active half for a whole page, and
AXI writes go to the other, the edited half. Writing 1 to MAP_COMMIT sets
"commit pending". At the next reader swap the halves change roles and pending
clears. A map change is therefore hitless. While pending is set, MAP writes
return SLVERR and change nothing. The core reset clears the valid bits of both
halves, and the reader sees an invalid map until software writes it.

AXI reads of MAP and MAP_ACTIVE use the map macro's only read port. A read is
served in the first cycle in which the reader does not read the map, or it
takes the row when the reader next reads that row.

After a commit the edited half holds the map that was active before it, not
the one just committed. To change a few entries, software writes the entries
changed by the last commit as well, or rewrites all 80.


Credits
-------

A credit stands for one ring word. After a client's grant the framer, the
crossings and the ring together hold 6 s words of it::

   framer credits + words in flight + max(words in the ring, 0) = 6 s

The bench checks this for each enabled client at all times after its grant.
A ring below empty after an underflow (see the context file above) counts as
empty, and owed credits count as in flight.

Frees and the return path
~~~~~~~~~~~~~~~~~~~~~~~~~

A word is freed when it has been written and the mapper's read pointer has
left it, whichever comes later. The pointer leaves a word when it crosses a
16-byte boundary, and since n is at most 16 this happens at most once per
slot-word. The free is then issued if the word was written. A word that the
pointer passed during an underflow is freed when it is written, so an
underflow never gives the framer credit for a word that the ring does not
hold. Without this rule such credits would be counted as arrivals by the
measurement and hold Cm above the client's rate. Per-client owed counters in the core domain collect
frees and grants. A scanner visits the clients in turn and passes one credit
(a tag) per cycle into an 8-entry two-clock FIFO of flip-flops with Gray-coded
pointers. The cli side drives one ``cli_cr_valid`` pulse per cli_clk cycle.
Since the scanner serves the clients in turn, a grant to many clients at once
gives each its first credit within one sweep of the scanner.

Clear, drain and grant
~~~~~~~~~~~~~~~~~~~~~~

When software disables an enabled client c, or gives it a new slot count or
base block, the block flushes c:

#. It sends one credit-clear for c (``cli_cr_valid`` with ``cli_cr_clear``).
   The framer sets c's credit count to 0 and sends no more words for c until
   new credit arrives.
#. From then on the mapper treats c as unassigned, and words for c are dropped
   for 128 core cycles after the clear has been handed to the credit crossing.
   This drain covers the clear's way through the credit FIFO, the framer's
   pipeline and the ingress FIFO.
#. It then clears c's ring pointers, fill, accumulator, word counter,
   measurement row and owed credits.
#. If c is enabled with its new s and b, it grants 6 s credits and loads Cm
   from the nominal value.

CLI_STAT bit 16 is 1 while c is being flushed, and STATUS bit 3 while any
client is. Flushes run one at a time, lowest client first. A disable or resize
takes about 140 core cycles after its write, and an enable of an idle client a
few. A flush also waits for those queued before it, and a grant waits while
``cli_cr_reset`` is 1. A CLI_CFG write to a client that is being flushed is
stored and takes effect when the flush ends. Enabling a disabled client that
is not being flushed clears its state in the same way and grants its credit at
once. The block does not check that the calendar names a client on s slots,
nor that the rings of enabled clients do not overlap. Software keeps both.

Reset of the credit state
~~~~~~~~~~~~~~~~~~~~~~~~~

After a reset of one side the block cannot know what the framer holds, and it
tells the framer to start again. ``cli_cr_reset`` is a cli_clk flip-flop that
is 1 in reset. It is high from the assertion of ``cli_rst_n`` or ``core_rst_n``
until both sides are out of reset and the ingress FIFO and the credit path have
been cleared. While it is high the framer clears all its credits and the block
drops all arriving words and sends no credit. When it falls, each enabled
client that is not being flushed is granted the full credit of its ring, 6 s
credits sent one per cli_clk cycle.


Clocks and gating
-----------------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 12 30 14 18 13 13

   * - Clock
     - Source
     - Period
     - Pin
     - Insertion
     - Skew
   * - core_clk
     - Chip PLL
     - 1.000 ns
     - West edge, middle
     - 350 ps
     - 80 ps
   * - cfg_clk
     - core_clk / 2 at the trunk root
     - 2.000 ns
     - (internal)
     - 420 ps
     - 80 ps
   * - cli_clk
     - Client framer cluster, asynchronous
     - 1.142857 ns
     - North edge, west half
     - 350 ps
     - 80 ps
   * - line_clk
     - Line transmit PLL, asynchronous
     - 1.176471 ns
     - South edge, east half
     - 350 ps
     - 80 ps
   * - scan_clk
     - Tester
     - 10 ns
     - West edge
     - shift only
     -

The setup uncertainty is 30 ps on core_clk, 35 ps on cli_clk and line_clk and
60 ps on cfg_clk, and the hold uncertainty is 8 ps. Timing is signed off at
SS, 0.63 V and 100 C with OCV, and hold also at FF.

Modes
~~~~~

The block has two modes, ``func`` and ``shift``. In shift mode ``scan_mode``
selects scan_clk in a clock mux at the root of each of the four functional
trees (for cfg_clk after the divider), and ``scan_en`` selects the scan path
and is the test enable of every regional gate cell. There are eight scan chains
(``scan_in[7:0]``, ``scan_out[7:0]``). A chain stays inside one clock tree, so
shift needs no lockup latch. Each tree has at least one chain and core_clk
takes the rest. ASAP7's scan flip-flop has no asynchronous reset, which is why
the functional flip-flops use synchronous resets.

cfg_clk
~~~~~~~

cfg_clk is a divide-by-2 flip-flop on the core_clk root, followed by its own
scan mux. It is synchronous to core_clk, and cfg-to-core paths are timed
directly, with no synchronizer. Its insertion is counted from the core_clk pin
and includes the divider, and its tree is built so that its leaves arrive
close to core_clk's leaves. This keeps the hold repair of the cfg-to-core
paths small, where a cfg tree that simply added its latency to the divider
would need about 150 ps of hold buffering on each such path. The balance
aims cfg_clk's latest leaf at core_clk's latest leaf, from below and short
of it by less than one balance pad (about 25 ps). On the routed clock
cfg_clk's tree only loses pads, never gains one, because a later cfg_clk
launch shortens its long paths into the mapper's constants, which cross
the core. A bare cfg_clk tree that is later than core_clk's stays later:
on ``final-fast-2`` cfg_clk's latest leaf is 369.7 ps against core_clk's
346.1 ps at SS, within its 420 ps target. The block drives
``cfg_phase``, a registered core_clk output that is high in the core cycle
that ends on a cfg_clk rising edge, which lets the AXI master align to the
divided clock.

Trunk
~~~~~

core_clk is built as a balanced trunk along the block's length L. From the
root at the middle of the west edge (port buffer, scan mux and the cfg_clk
divider) one buffer drives the wire to the centre, a buffer there drives the
wires to the quarter points, and a buffer at each quarter point drives the
wires to its two nodes at the eighth points (L/8, 3L/8, 5L/8 and 7L/8).
Every node lies ``L/2 + L/4 + L/8 = 7L/8`` of trunk from the root, and there
is no repeater between the splits. The trunk is a tree. Two strands in
parallel would form a resistor loop, which the extractor and the timer both
open, so they would read the net worse than it is.

The centre and quarter cells are BUFx16f, with 2.3 fF of input. On a
minimum-width wire of about 13 ohm per um, a cell's input costs delay on
the wire ahead of it. The CKINVDCx20 inverters that stood there up to
release 1.2 present 11.9 fF each, which cost about 29 ps on the root wire
and 15 ps on each centre wire, more than the buffer's slower cell gives
back.

The kit's extraction rules model one wire width per layer, and a wider wire
is read by the layout tool's extraction at its own width but by sign-off's at
the modelled one. Every clock net is therefore drawn at its layer's minimum
width (0.032 um on M6 and M7, 0.024 um on M4 and M5). The trunk runs on M6
and M7. It and the nets from each local root buffer to its leaf buffers
(below) take twice the layers' spacing, to keep coupling off their long
runs. Sign-off's extraction (the open extractor with the kit's rules and the
platform's via resistances) is the extraction of record and gives the SPEF
of the hand-off. The clock budget below, the trunk report and the final
timing are all read on it.

Each node serves the quarter of the core around it. A sink takes the gate
cell of its own region at its nearest node, so no gated tree crosses a
quarter. The three regional gates are three enable domains. Each is built
from ICGx4 cells in SLVT at every node whose quarter holds sinks of that
region, and these cells are clones with one enable, so that the region stops
and starts in the same cycle everywhere. The ungated leaves of each node
(switch, egress FIFO's write side, gate enables and cfg logic) hang on the
same cell with its enable tied high, so that gated and ungated branches track
from SS to FF. The mapper's per-client constants, about 5,400 flip-flops with
their read multiplexers, are placed first inside a region centred on the
boundary of the two middle quarters, so that the G2 cells of nodes 2 and 3
share them.

The n sinks of one region at one node, or its n ungated sinks, are cut into
``ceil(n / 500)`` parts of about 500 sinks that stand close together. Each
cut divides the sinks across the longer side of their bounding box. Every
part has a gate cell of its own, and the cells of a node stand side by side
at the node, so the parts add no stage above the gates and the cells' trunk
arrivals stay within the 20 ps target.

Below each gate cell the local tree has two buffer levels. The root buffer
stands beside its gate cell, at most 8 um from it towards the middle of the
part, so that the gate cell drives a short wire and the root buffer drives
the way to the leaves. Each leaf buffer serves a group of about 32 sinks
whose half-perimeter is at most 24 um, and a wider group is halved until it
fits.

A quarter's far corner lies about 94 um (Manhattan) from its node, and about
31% of a quarter lies more than 57 um away, which is as far as a leaf
within 35 um of a root buffer 8 um from the gate cell reaches. The
constants' region straddles the boundary of quarters 2 and 3 and is not
moved, and a gate cell never leaves its node, because the branch to a
corner would add about 13 ps to its trunk arrival. Instead, the leaf
buffers more than 35 um from their root buffer get a second root buffer
among them, fed by the gate cell on a wire with that buffer as its only
load. The clock stage times each part on estimated wires with and without
it and keeps the tree whose latest leaf is earlier, and the wire to the
second root counts in the part's tree. The trunk report counts, per node
and region, the sinks more than 57 um from their gate cell.

A second root stands at the middle of its leaves, so where those lie on two
sides of the gate cell it stands between them and every far leaf hangs on
one long wire. The clock ECO stage therefore reads each bare branch on the
extraction of record first, and a branch whose latest leaf is past the
350 ps insertion target has its far leaves cut into two groups by position,
each with a second root at its middle, fed by the gate cell. On
``final-25`` this cut the east free branch at node 4 into groups of 21 and
11 leaf buffers and took its latest leaf from 351.9 to 347.9 ps, and the
gate cell, which then drives three roots, became the largest one.

Each part is padded below its gate cell with BUFx2 cells so that its latest
leaf meets the latest one. The clock stage sets the pads on estimated wires,
which on ``final-25`` read some branches up to 9.6 ps early (12.6 ps on
``final-fast-2``). The clock ECO stage sets them again on the routed
database from the extraction of record. The goal is the latest leaf of the
branches that carry no pad, and no branch is padded beyond it. A padded
branch past the goal loses pads, a branch more than 5 ps early gains as many
as fit, the changed nets alone are routed again, and the next round reads
them extracted. The last round only takes pads out, so every pad that stays
has been read on the extraction.

.. list-table:: Regional gates
   :header-rows: 1
   :widths: 8 22 40 30

   * - Gate
     - Nodes
     - Region
     - Forced on during
   * - G1
     - every node with sinks of the region
     - Ingress FIFO read side, credit return core side, elastic buffers,
       aligner
     - Core reset, client-side reset, any client flush, the credit walk, a
       CLI_STAT read
   * - G2
     - every node with sinks of the region
     - Measurement, context file, mapper and its constants
     - Core reset, client-side reset, any client flush, the mapper's last
       write of a started page
   * - G3
     - every node with sinks of the region
     - Express input
     - Core reset

The core_clk insertion budget is taken at SS from the port, on the extraction
of record.

.. list-table:: core_clk insertion budget at SS
   :header-rows: 1
   :widths: 22 10 68

   * - Part
     - Budget
     - Basis
   * - Port buffer and scan mux
     - 50 ps
     - Two cells at the root, with the port buffer sized against the mux
   * - Trunk, three stages
     - 170 ps
     - Root to the centre 189 um, centre to the quarter points 94.5 um,
       quarter points to the nodes 47 um. A minimum-width M6 wire reads
       about 13 ohm and 0.16 fF per um. The root buffer and its wire to the
       centre buffer's 2.3 fF take about 59 ps, and each buffer with its
       wires 51 to 58 ps. With the buffers the trunk reads 168.2 ps on the
       extraction of record in ``final-25`` and 172.5 ps in
       ``final-fast-2``, where the inverters had read 186.5 ps
       (``final-22``). A repeater on the root wire would save about 18 ps of
       wire but cost a cell of 25 to 30 ps, so there is none
   * - Gate cell
     - 31 ps
     - An ICGx4 in SLVT takes 23 to 34 ps into 2.5 to 11.5 fF. A gate cell
       that also feeds second roots reads more, 43.3 ps on ``final-25`` and
       38.8 ps on ``final-fast-2``, over the row
   * - Local tree
     - 85 ps
     - A root buffer and one level of leaf buffers. Three levels took 125 ps
       (``final-21``), so a level must go, and two levels serve only about
       500 sinks that stand close together
   * - Margin
     - 14 ps
     -
   * - Total
     - 350 ps
     - The insertion target of core_clk

The rows hold only as far as a clock-stage trial on the extraction of record
shows that they fit, and a layout that misses one records the miss with its
parts. The trunk report (``make clock-report``) lists every gate cell with
its region, node, sink count, trunk arrival, output, earliest and latest
leaf and enable slack, each enable path in its parts, the spread of the
cells' trunk arrivals, and each part of the budget.

Each gate cell has its test enable on ``scan_en``. The enable of a region is
the whole force-on expression of the RTL OR its CTRL run bit, registered in
one flip-flop that is clocked from an ordinary balanced leaf of an ungated
branch, and every clone of the region takes it. A copy of that flip-flop, if
a later step makes one, must share its D net, so that every copy loads the
same value at the same edge, and the trunk report checks this. Each enable
is timed to its own gate cell's propagated clock arrival, with no timing
exception. The path loses the region's downstream latency, because the
flip-flop is clocked at a leaf while the gate cell captures at its trunk
arrival, and it carries the wire and buffers from the flip-flop to the
farthest clone, which can lie at the other end of the core.

A region is forced on while any reset that clears logic in it is asserted or
its clear is still in progress. G1 holds the core side of two crossings to
cli_clk, and a client-side reset forces it on as well as a core reset. The
client-side reset also clears the ring read pointers, which live in G2, and a
flush clears state in both regions, so both are forced on for these too. A
region may also stay on a little longer to finish work that it has started,
such as a credit grant or a mapped page. A CLI_STAT read clears sticky bits
that live in G1, so it holds G1 on and waits, at most two core cycles, until
G1 takes the edge that clears them. Under the rules of use (see the
interface specification, section Software rules) G1 and G2 run anyway while a
client is enabled, and the force-on matters when software stops a region
early.

Starting and stopping a region
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A CTRL write acts on a region's clock at a fixed core_clk edge, the same for
a stop and for a start. Edges are counted from H, the core_clk rising edge
(always a cfg_clk edge) at which the later of the write's AW and W handshakes
completes. The new run bit acts from edge H + 4. A region that is stopped has
its last clock edge at H + 3 and none from H + 4 on, and a region that is
started has its first edge at H + 4.

.. list-table:: A CTRL write, counted in core_clk edges
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Event
   * - H
     - The later of the AW and W handshakes
   * - H + 2
     - The next cfg_clk edge. CTRL takes the new value and ``axi_bvalid``
       rises.
   * - H + 3
     - The enable flip-flop registers the new run bit. This is the last edge
       of a region that is stopped.
   * - H + 4
     - The first edge of a region that is started, and the first edge that a
       stopped region misses. It is also the earliest B handshake.

The rule counts from the address and data handshake and not from the
response, because the master may hold the response off with
``axi_bready``. By the B handshake the new run bit is therefore already
acting on the region's clock.

A force-on cause can keep a region running after the write. The enable
flip-flop samples the causes at every core_clk edge and the gate passes or
holds the next one, so the region stops at the second edge after the last
edge at which a cause was sampled, or at H + 4 if that is later. A start
during a force-on changes nothing at the clock. The gate probe
(``make gate-probe``) checks these edges exactly, for every region and every
CTRL write of its runs.


Resets
------

The three resets are ``core_rst_n`` (core and cfg domains), ``cli_rst_n`` and
``line_rst_n``. Each is asserted asynchronously and released through its own
two-flop ``oduxc_reset_sync`` in its domain, and the cfg domain has its own
reset synchronizer on cfg_clk from ``core_rst_n``. Each reset is also brought
through ``oduxc_sync`` into the other domains that share a crossing with it. A
two-clock FIFO is thus cleared on both sides when either side is reset, and
neither side accepts a transfer until both have left reset. The reset values
of the registers are given in the interface specification.

core_rst_n alone
~~~~~~~~~~~~~~~~

The core and cfg domains return to their reset state. Provisioning is lost
(CTRL is 0, all clients are disabled, the calendar is empty and both map
halves are invalid), and the mapper, measurement, context, credit counters,
express input and switch are cleared. The gates are forced on for the reset
and then follow CTRL, which stops all three regions. On the cli side
``cli_cr_reset`` rises, the ingress FIFO and the credit path are cleared, and
arriving words are dropped. On the line side the egress FIFO is cleared and
``line_out_valid`` falls within the synchronizer's latency. AXI takes no
address while the cfg or core domain is in reset. After the release the block
sends all-zero slot-words on all 80 output slots, page number 0, at the line's
rate, and ``cli_cr_reset`` falls with no grant, since no client is enabled.

cli_rst_n alone
~~~~~~~~~~~~~~~

The cli domain is cleared and ``cli_cr_reset`` is high. In the core domain,
with G1 forced on, the ingress FIFO's read side, the credit path and the owed
counters are cleared, and all client rings are held empty. Provisioning, Cm,
the measurement state and flushes in progress are kept. The mapper goes on
mapping, and each slot-word of an enabled client that carries client bytes is
counted as an underflow while its ring is empty. When ``cli_cr_reset`` falls,
the enabled clients get their grants, and their streams are in step again once
the words arrive.

line_rst_n alone
~~~~~~~~~~~~~~~~

The line domain and both sides of the egress FIFO are cleared, and
``line_out_valid`` is 0. The reader stops for want of FIFO room and goes on
from the next output slot when the line side leaves reset. Slot-words in the
FIFO or on their way into it are lost. The line framer sees a gap and
recovers its position from ``line_out_slot`` and ``line_out_page``. Meanwhile
the mapper waits at the swap and the client rings fill until the framer runs
out of credit. The express ring fills and then discards pages, which are
counted. ``line_mfs`` is ignored and no sweep runs.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

A reset must last until each domain that it clears has seen it, all
synchronous-reset flip-flops there have had a clock edge with the reset
applied, and the cleared pointers of each crossing have reached the other
side. We take each step at the slowest clock that it can involve and add the
steps as if each waited for the one before. We also count the two-edge release
of the slowest reset synchronizer, although it follows the pulse. The sum is
therefore an upper bound for all three resets.

.. list-table:: Minimum reset length
   :header-rows: 1
   :widths: 56 20 8 16

   * - Step
     - Clock
     - Edges
     - Time
   * - Another domain's synchronizer samples the asserted reset, with one more
       edge for a metastable first flop
     - cfg_clk, 2.0 ns
     - 2
     - 4.0 ns
   * - The remaining two flops of a three-flop synchronizer
     - cfg_clk
     - 2
     - 4.0 ns
   * - Gate force-on, enable flip-flop and then the gate's first edge
     - core_clk, 1.0 ns
     - 2
     - 2.0 ns
   * - One edge of each synchronous-reset pipeline and handshake state
     - cfg_clk
     - 1
     - 2.0 ns
   * - Cleared Gray pointer carried to the other side of a two-clock FIFO
     - line_clk, 1.18 ns
     - 3
     - 3.5 ns
   * - Two-flop release of the slowest domain's reset synchronizer
     - cfg_clk
     - 2
     - 4.0 ns
   * - Sum
     -
     -
     - 19.5 ns

The minimum length of each reset is 40 ns, about twice the sum. The margin
lets a synchronizer gain a flop, or a pipeline a stage, without a new minimum.
The bench applies resets of this minimum length.


Floorplan
---------

The outline is a 4:1 east-west rectangle at 52% utilization, counting cells,
taps and macros over the core area. The client framer cluster to the north
and the line framer to the south own the long edges. The outline is set from
the first synthesis, is frozen at RTL freeze and does not grow after that.
The estimate in the next section gives about 375 x 94 um at 80 clients.

Units are placed in data-flow order from west to east. Configuration and the
clock root sit at the west edge. The ingress FIFO is in the north-west under
the client pins, followed by the elastic buffers and the aligner, then the
measurement and the mapper in the west-centre. The express input sits under
its pins in the south-middle, the switch in the east half, and the egress
FIFO in the south-east under the line pins.

Macros stand upright in columns along the north and south edges of their
unit, mirrored in pairs (R0 and MY) so that their pin edges face a shared
channel, with halos for pin access and hold buffers. The 128-bit buses run
east-west in the centre band between the north and south macro rows, which is
the height less two macro heights, about 27 um.

.. list-table:: Macro placement
   :header-rows: 1
   :widths: 24 12 64

   * - Group
     - Edge
     - Position
   * - Ingress FIFO (2)
     - North
     - West end, under the client pins
   * - Elastic bank e (4)
     - North
     - West quarter, east of the ingress FIFO
   * - Elastic bank o (4)
     - South
     - Opposite bank e, with the aligner between them in the centre band
   * - Measurement (1)
     - North
     - West-centre, beside the mapper
   * - Mapped pages (4) and map (1)
     - North
     - East half, around the gather point
   * - Express ring (4)
     - South
     - East half, facing the mapped pages across the gather point
   * - Egress FIFO (2)
     - South
     - East end, under the line pins

The eight page macros and the map surround one gather point in the east half,
so the 4:1 gather and its 128-bit output stay short.

Pins
~~~~

Each signal port belongs to one interface, and each interface sits on one
edge.

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 24 58 18

   * - Edge
     - Interfaces
     - Signal pins
   * - West
     - AXI4-Lite, ``cfg_phase``, core clock and reset, scan
     - 128
   * - North, west half
     - Client stream, client credit, client clock and reset
     - 148
   * - South, middle
     - Express stream
     - 137
   * - South, east half
     - Line stream, line clock and reset
     - 143

The densest edge is the west edge, about 94 um long with 128 pins, a pin per
0.7 um. That leaves ample room on the pin layers.

Power grid
~~~~~~~~~~

Routing and the power grid use M1 to M7 only. The grid has the M1 rails of the
standard-cell rows and straps on M5, M6 and M7, and the block's supply pins
are on M7. For static IR drop each SRAM is taken at 3 mW and the standard
cells at the workload run's activity. The sources are the points where the
chip's M8 straps will cross the block's M7 straps, at the pitch that the
integration notes state. The limit of 3% per rail is the block's share of the
chip's drop, since the drops of the levels add.


Sizes and margins
-----------------

Cells, area and outline
~~~~~~~~~~~~~~~~~~~~~~~

Most flip-flops hold per-client state, and the client count sets the size.

.. list-table:: Flip-flops per client
   :header-rows: 1
   :widths: 70 30

   * - State
     - Bits
   * - Accumulator and read pointer (context file)
     - 27
   * - ``Cm_meas``, ``Cm_sent``, ``Cm_cur``
     - 42
   * - Constants K, Q, K_J, Q_J, current and next (14 + 5 + 14 + 4, twice)
     - 74
   * - Write pointer 9, fill 15, word counter 11, owed credits 9
     - 44
   * - Flush state, JC seen bit, sticky flags
     - 6
   * - CLI_CFG and CLI_NOM (cfg domain)
     - 29
   * - Total per client
     - 222

At 80 clients that is about 17,800 flip-flops. The calendar adds 640 and the
rest of the block about 4,800 (the FIFO tag, slot and page arrays, the mapper
pipeline with the aligner, decisions and divider, the switch reader, the
express input, counters, synchronizers and AXI), about 23,000 in all. The
other cells are about 37,500. The largest shares are the write-enable
multiplexers of the per-client arrays (one per bit), the 80:1 read
multiplexers of those arrays, the 256 comparators of the decisions, and the
aligner and crossbar. Hold repair into the macros adds 2,000 to 3,000 delay
cells, and the trees and repair about 1,500 more. The total is about 65,000
instances, under the ceiling of 100,000.

With a scan flip-flop at 0.36 um2 and an average of 0.09 um2 for the other
cells, the cells take about 12,300 um2, and the 22 macros 5,992 um2 (18 x
280.9 plus 4 x 234.1). At 52% utilization the core is about 35,100 um2, and a
4:1 outline is about 375 x 94 um. At 48 clients the same count gives about
16,000 flip-flops, 48,000 instances and 338 x 84 um. These are estimates
before synthesis, and the first synthesis sets the outline.

The first synthesis (runs ``size-80``, ``size-64`` and ``size-48`` in the
run record on sizing) gave 99,965, 86,297 and 70,706 cells, with 23,890,
20,402 and 16,914 flip-flops. Each client costs about 850 cells, more than
the estimate above, because every bit of the per-client arrays also has its
write-enable and read multiplexing. A block of about 50,000 instances would
need about 24 clients, so ``CLIENT_COUNT`` is set to 48, the nearest accepted
value. At 48 the floorplan gives a die of 375.84 x 93.96 um and a core of
373.68 x 91.80 um at 52% utilization. These areas rest on the macros'
typical-only views and are estimates until the outline is frozen.

Gate enable budget
~~~~~~~~~~~~~~~~~~

The enable flip-flop is clocked at a leaf, about 150 ps after the clock reaches
the gate, which sits above the region's local tree. The enable must be set up
at the gate by the next edge.

.. list-table:: Enable path at SS
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Core clock period
     - 1,000
   * - Gate clock pin earlier than the launching leaf
     - -150
   * - Setup uncertainty
     - -30
   * - Enable flip-flop clock to output (estimate)
     - -80
   * - Gate setup (estimate)
     - -40
   * - Left for the wire, the OR and OCV
     - about 700

OCV on the uncommon clock path takes a few tens of picoseconds of this. The
rest must carry the enable from the flip-flop to the farthest clone of its
region, across the core, and the path needs no exception.

Credit round trip and the ring size
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The credit round trip runs from a word freed at M2 until its replacement can
be read at M3. We assume here that the framer turns a credit into a word in
one cli_clk cycle.

.. list-table:: Credit round trip
   :header-rows: 1
   :widths: 60 22 18

   * - Step
     - Cycles
     - Time
   * - Free decided in the elastic buffer and recorded in the owed counter
     - 2 core
     - 2.0 ns
   * - Scanner picks the client, credit FIFO write
     - 1 core
     - 1.0 ns
   * - Pointer synchronized into cli_clk
     - 3 cli
     - 3.4 ns
   * - ``cli_cr_valid`` output register
     - 1 cli
     - 1.1 ns
   * - Framer answers with a word
     - 1 cli
     - 1.1 ns
   * - Input register and ingress FIFO write
     - 1 cli
     - 1.1 ns
   * - Pointer synchronized into core_clk
     - 3 core
     - 3.0 ns
   * - Pop and ring write
     - 2 core
     - 2.0 ns
   * - Word counted in the fill, read at M3
     - 1 core
     - 1.0 ns
   * - Round trip
     -
     - about 16 ns

A ring of six words per slot keeps a client fed for two reasons. First, the
mapper may take a client's s slot-words of a page in s consecutive cycles
(an ODUflex on consecutive slots), up to 16 s bytes, faster than any refill.
At the fill target of 48 s bytes the ring still holds 32 s bytes after such a
burst. Second, credit flow limits a client to 6 s words per round trip, about
0.4 s words per ns, while a client on s slots needs at most s words per page,
0.0106 s words per ns at the line's page time of 94.1 ns. The margin is about
38 times for any s.

Six words per client, whatever its slot count, fail on both counts. An
ODUflex on seven consecutive slots takes 112 bytes from a 96-byte ring in
seven cycles, and above about 38 slots the credit rate of 6 words per round
trip falls below the client's rate. A full-rate ODUflex on all 80 slots needs
80 words per line page, 0.85 words per ns, which the ingress path carries at
0.875 words per ns (one word per cli_clk cycle). Its ring of 480 words holds
about 38 round trips of its traffic.

FIFO depths
~~~~~~~~~~~

The ingress FIFO is emptied faster than it can fill and holds only the
words inside its pointer synchronizer, about five. Its 64 rows come from the
macro.

The egress FIFO must cover the time between a line read that frees an entry
and the reader's next write into it, or the line is left without data.

.. list-table:: Egress FIFO loop
   :header-rows: 1
   :widths: 60 22 18

   * - Step
     - Cycles
     - Time
   * - Read pointer synchronized into core_clk, with the sampling edge
     - 3 core, 1 line
     - 4.2 ns
   * - Reader pipeline, map read to FIFO write
     - 4 core
     - 4.0 ns
   * - Write pointer synchronized into line_clk
     - 3 line
     - 3.5 ns
   * - Loop
     -
     - 11.7 ns

At one read per line_clk cycle the loop takes about 10 entries. The 64 rows of
the macro give a margin of about six times. A full FIFO also keeps the line
supplied for about 64 line cycles while the reader is held, for example when
it waits for the mapper at a swap.

Capacity and early start
~~~~~~~~~~~~~~~~~~~~~~~~

The block moves one slot-word per core cycle. Each macro port serves at most
one access per cycle. The mapper writes one page while the reader reads the
other, the express input writes the express ring, the elastic buffers take one
word and give one pair of words per cycle, and the measurement reads and
writes one row per cycle.

The eight reads of the early start come from the mapper's pipeline. A
slot-word enters M0 in the cycle after ``map_start`` and is written at M8
eight cycles later. Take the cycle S in which the switch raises ``map_start``,
with the map reads of page B left in cycles S to S+7 and their page reads in
S+1 to S+8. The mapper's slot 0 is written into page B in S+9 and its slot 79
in S+88. Meanwhile the reader turns to page A, which the mapper finished in
S+8, with map reads in S+8 to S+87 and page reads in S+9 to S+88. Page B is
thus written in the same 80 cycles in which page A is read, and the next
``map_start`` falls in S+80. No row is written before the read that needs its
old content, and none is read before the write that fills it. Had the mapper
waited for the swap, its writes would come eight cycles late in each page, and
the reader would deliver 80 slot-words in 88 cycles (909 per 1,000 cycles).

Memory timing (estimate)
~~~~~~~~~~~~~~~~~~~~~~~~

The macros' typical-only views give 218 ps from clock to output and 50 ps of
setup and hold, 240 ps and 55 ps after the 10% derate. Each macro output is
registered in the next stage (M4 for the elastic buffers), which leaves about
700 ps for the wire to that register. The 55 ps input hold is met with delay
cells. The macro clock pins are balanced with the register leaves and count
in the skew, with no intentional lead.


Speed grade at 1.1 GHz
----------------------

The block has a second speed grade, ``oduxc_fast``, for chips whose core
clock, shared with other blocks on the chip PLL, runs at 1.1 GHz. It is the
same RTL, outline, floorplan, trunk and scripts, hardened again with
core_clk at 909.091 ps. ``make GRADE=fast`` builds it in its own build and
hand-off folders, and ``signoff/oduxc_fast.toml`` signs it off against the
grade's limits.

.. list-table:: Clocks of the grade
   :header-rows: 1
   :widths: 16 20 20 44

   * - Clock
     - 1.0 GHz build
     - 1.1 GHz grade
     - Note
   * - core_clk
     - 1,000 ps
     - 909.091 ps
     - from the constraints' ``CORE_PERIOD``
   * - cfg_clk
     - 2,000 ps
     - 1,818.182 ps
     - still core_clk / 2 at the trunk root
   * - cli_clk, line_clk, scan_clk
     - 1,142.857, 1,176.471, 10,000 ps
     - the same
     - set by the framers and the tester

Everything else is kept in ps: the uncertainties, every port budget (the
neighbours' launch and wire delays do not shrink with our clock), the
350 ps insertion limits and 420 ps on cfg_clk, 80 ps of skew, 20 ps between
the gates' trunk arrivals, the gate enables with no exception, SLVT at most
35% of cells, 52% utilization in the frozen outline, M1 to M7 and the
block's 2.0% share of the IR drop. The crossings, the asynchronous inputs
and the resets are bounded at one core period, 909.091 ps. A cfg_clk launch
is captured at the next core_clk edge and a core_clk launch at the next
cfg_clk edge after it, so paths between the two clocks have 909.091 ps, with
cfg_clk's 60 ps of uncertainty where it captures.

The port budgets leave less inside the block. The express inputs keep
500 ps, so the path from ``exp_*`` into its port registers has
909.1 - 500 - 30 = 379 ps, where it had 470 ps. Their registers' clock
offset from core_clk's mean arrival is reported against 5% of the period,
45.5 ps. The AXI, client and line budgets are on cfg_clk, cli_clk and
line_clk, whose periods do not change, apart from cfg_clk's 182 ps.

Throughput per core cycle is unchanged, one slot-word a cycle, but the
traffic per second does not grow. The egress side takes one slot-word per
line_clk cycle, 850 million a second in both grades, and the core waits for
it. The bench runs every case at the grade's core period, which the
sign-off configuration passes to it, and the power workload runs at that
period too.

In the layout nothing is drawn differently for the grade. Synthesis,
placement, the clock tree, routing, the clock ECO and the repair stage run
the same scripts against the shorter period, so the repair stage picks the
threshold and size of each cell on the paths that need them, and hold is
repaired at FF after every setup step. The whole library stays in use for
both grades. On ``final-fast-2`` this left 11.8% of the cells in SLVT at
52.2% utilization, and the tightest paths are the express inputs.

Test plan
---------

The self-checking testbench drives the block from models of the client
framer, the express source and the line framer, and checks the line output
with a demapping model that recovers each client's byte stream. Each run
below checks the credit invariant, the counters it expects, and that no
unexpected underflow or overflow occurs. The bench is built for 48 clients,
and tags 48 to 127 are bad tags.

Every run starts as a power-on does. The reset pins are high at time 0 and
fall a nanosecond later for 100 ns, and the bench judges no output before
the first reset is over. The runs therefore also pass from a random start
state, as in gate-level simulation.

.. list-table:: Bench runs
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Covers
   * - workload
     - Nominal clocks, sustained traffic on all 80 slots. ODU0 clients, an
       ODUflex on three slots across the page wrap, one on eight consecutive
       slots and two on eight slots each that interleave, with clients up to
       47, and express on the other slots. Gives the activity for power. At
       the end each client's credits are counted against its ring.
   * - capacity
     - Line faster than core_clk. Measures slot-words per 1,000 core cycles
       over at least 10,000 slot-words and requires one per core cycle,
       within the slot-words of one egress FIFO loop (11.7 ns) at each edge
       of the window (R3).
   * - adjacent
     - ODUflex clients on consecutive slots, on slots two apart and across the
       page wrap (R1), one of them on seven consecutive slots at full rate
       (R4). The JC slot-word of each client with its CRCs, and each client's
       bytes recovered exactly over many periods (R5, S2). Express then runs
       faster and slower than the line while the clients run. Each express
       tributary keeps its own page number and the mapped ones are
       unaffected (S4, case 4).
   * - flex80
     - An ODUflex on all 80 slots at full rate, with no underflow (R4).
   * - express
     - Express alone with G1 and G2 stopped (R2). Equal rates at four phases
       of the express pages against the reader's, with no page discarded
       (S1, case 1). Express faster and slower than the line, with
       whole-page discards and repeats counted and the page numbers checked
       (S4). The map written with its unnamed bits set and read back in full
       against the reader, a commit with STATUS showing the new active half,
       and a MAP write while the commit is pending, which gets SLVERR and
       changes nothing (S5, case 5). An entry that names the stopped mapper is
       flagged. SLIPS read with ``rready`` held for 400 cycles while repeats
       go on, then at every cfg_clk phase of a page, with the reads adding up
       to the repeats and discards at the output. MAP and MAP_ACTIVE read and
       written in flight together.
   * - gating
     - Mapped traffic with G3 stopped and an entry naming it flagged (R2).
       Every client disabled, G1 and G2 stopped, a client-side reset while G1
       is stopped, and traffic again with the credit counted exactly (R7).
       G3 started in the middle of an incoming page, with no part of that
       page read.
   * - resets
     - Each reset alone in mid-traffic at its minimum length, with an access
       in the first cycle after it (R6). Nine clients carry traffic and the
       other 39 are idle with one word each. The idle clients' grant after
       ``cli_rst_n`` is exactly their ring, they then start with their first
       byte known, the busy clients' credits are counted against their
       rings, and after ``core_rst_n`` every register reads its reset value.
       Then all three resets together.
   * - reset_sweep
     - Twelve client-side and twelve line-side resets at the minimum length,
       a third of a cycle apart, and a client-side reset held for 300 ns
       with every ring read empty while it is held. Four core resets while
       credits cross, alone and with the others. After the client-side and
       line-side resets the framers' backlog arrives in bursts and raises
       ``cm_filt``, and the fill then stays low for up to about 15 periods.
       The run allows underflows, and the stale bytes that they leave in a
       stream, for 200 pages, and then requires none.
   * - reset_sweep_all
     - The same with the 39 idle clients of the resets run added.
   * - cm_tracking
     - Fast and slow clients started from their nominal Cm and from 0, with
       the fill settling near its target (R8). The Cm used in each period
       equals the Cm sent in the period before, in at least 20 periods with
       a new Cm (S2, case 2).
   * - errors
     - Overflow from a framer that sends without credit, from bad tags (every
       tag from 48 to 127) and from full rings, and underflow from a starved
       client, with the counters, the sticky bits and their clearing on read.
       Register responses, the client registers from 48 up unmapped, bits
       without a field and write strobes. Writes with the address or the
       data up to six cfg_clk cycles ahead, ``bready`` held while the next
       write waits, ERRORS and a CLI_STAT sticky bit read with ``rready``
       held while new events arrive, with an event swept one core cycle at a
       time across the clear, and reads and writes in flight together on one
       register and on two.
   * - provisioning
     - Disable, resize and enable of clients in traffic, with one clear, the
       drain and then exactly the new ring's credit, a CLI_CFG write during
       a flush, and clients enabled during and after a client-side reset
       with exactly their ring's credit (S3, case 3). The first sweep and the
       first JC bytes of a client enabled again from Cm 0. The Cm loop
       settles for 200 pages after the client-side reset. Then all 48
       clients are flushed and enabled again from Cm 0, each with exactly
       its ring's credit and its first byte known.
   * - deep_underflow
     - An ODUflex on all 80 slots whose framer sends on every credit and
       then stops, while the mapper runs the ring more than 16,384 bytes
       below empty and goes on for 3 us beyond. The framer never holds more
       than 6 s credits, CLI_STAT reads a fill of 0 while the ring is below
       empty, and a flush brings the client back from the first byte sent
       after it, with no overflow or underflow.
   * - express_phases
     - Express alone at exactly the line's rate, with its pages moved one
       core cycle later against the reader's after every seven pages, over
       a little more than one page of phases. SLIPS counts no discard,
       and the repeats are reported.
   * - sticky_reset
     - Clients 0 to 6 run dry in traffic. Clients 0 to 5 are then disabled
       and get a word each after their flush, client 6 stays mapped short,
       and clients 40 to 47, never enabled, get a word each. No CLI_STAT is
       read except client 0's, which with ERRORS shows the events. After a
       core reset of the minimum length every client's CLI_STAT reads 0 and
       the other registers read their reset values.
   * - fill_term
     - Seven clients on 1 to 48 slots that are never mapped, so that their
       count and fill are known exactly. Some get no word, and the others a
       few words once, just after a strobe, so that one known sweep counts
       them. Every read of CLI_CM follows the Cm_meas that the measurement's
       arithmetic gives, in order from the nominal Cm through four sweeps,
       and CLI_STAT shows the fill that the prediction assumes.

The sign-off's bench check takes at most twelve runs, so deep_underflow,
express_phases, sticky_reset and fill_term run as a second bench of the same
top in the sign-off configuration, where coverage and the mutant draw use
them at each grade's period. Every run also checks that ``cli_cr_tag`` holds while
``cli_cr_valid`` is 0, and the gate probe checks on the RTL that the flops
after the ingress tag array and the egress label array load only with a pop
or a fetch.

R9 and R10 concern the clock tree and are covered by the trunk report, the
skew measurement in both modes and fast-corner hold in sign-off, as the design
review lists.
