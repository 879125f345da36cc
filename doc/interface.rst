Valetudo-ODUXC slice interface specification
============================================

The slice has four working interfaces and a scan port. Client words and their
credits pass on the north edge in the cli_clk domain. Express slot-words enter
and line slot-words leave on the south edge, the express stream on core_clk
and the line stream on line_clk. Configuration is an AXI4-Lite slave on the
west edge, timed on cfg_clk, the internal core_clk / 2. The block runs at one
slot-word per core cycle. How the block works inside is given in the
specification, and this document gives what is seen at its ports and
registers.


Ports
-----

Budgets are the external input and output delays, counted from the mean clock
arrival at the port registers. Inputs are driven by ``BUFx2_ASAP7_75t_R`` and
outputs carry 4 fF. The reset inputs are asynchronous and bounded at 1.0 ns.
In shift mode all ports have 2 ns in and out on scan_clk. The supplies VDD and
VSS are pins on M7 and are not part of the port list.

.. list-table:: Ports
   :header-rows: 1
   :widths: 20 6 6 10 12 10 36

   * - Name
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - West, middle
     -
     - Core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - West
     - 1.0 ns
     - Reset of the core and cfg domains, active low
   * - ``cfg_phase``
     - out
     - 1
     - core_clk
     - West
     - 500 ps
     - High in the core cycle that ends on a cfg_clk rising edge
   * - ``axi_awvalid``
     - in
     - 1
     - cfg_clk
     - West
     - 1,100 ps
     - Write address valid
   * - ``axi_awready``
     - out
     - 1
     - cfg_clk
     - West
     - 1,100 ps
     - Write address ready
   * - ``axi_awaddr``
     - in
     - 12
     - cfg_clk
     - West
     - 1,100 ps
     - Write byte address
   * - ``axi_wvalid``
     - in
     - 1
     - cfg_clk
     - West
     - 1,100 ps
     - Write data valid
   * - ``axi_wready``
     - out
     - 1
     - cfg_clk
     - West
     - 1,100 ps
     - Write data ready
   * - ``axi_wdata``
     - in
     - 32
     - cfg_clk
     - West
     - 1,100 ps
     - Write data
   * - ``axi_wstrb``
     - in
     - 4
     - cfg_clk
     - West
     - 1,100 ps
     - Byte strobes, any value is taken as 4'b1111
   * - ``axi_bvalid``
     - out
     - 1
     - cfg_clk
     - West
     - 1,100 ps
     - Write response valid
   * - ``axi_bready``
     - in
     - 1
     - cfg_clk
     - West
     - 1,100 ps
     - Write response ready
   * - ``axi_bresp``
     - out
     - 2
     - cfg_clk
     - West
     - 1,100 ps
     - OKAY (0) or SLVERR (2)
   * - ``axi_arvalid``
     - in
     - 1
     - cfg_clk
     - West
     - 1,100 ps
     - Read address valid
   * - ``axi_arready``
     - out
     - 1
     - cfg_clk
     - West
     - 1,100 ps
     - Read address ready
   * - ``axi_araddr``
     - in
     - 12
     - cfg_clk
     - West
     - 1,100 ps
     - Read byte address
   * - ``axi_rvalid``
     - out
     - 1
     - cfg_clk
     - West
     - 1,100 ps
     - Read data valid
   * - ``axi_rready``
     - in
     - 1
     - cfg_clk
     - West
     - 1,100 ps
     - Read data ready
   * - ``axi_rdata``
     - out
     - 32
     - cfg_clk
     - West
     - 1,100 ps
     - Read data
   * - ``axi_rresp``
     - out
     - 2
     - cfg_clk
     - West
     - 1,100 ps
     - Always OKAY (0)
   * - ``scan_clk``
     - in
     - 1
     -
     - West
     -
     - Scan shift clock, 100 MHz
   * - ``scan_mode``
     - in
     - 1
     - static
     - West
     -
     - 1 selects scan_clk in all four trees, 0 in functional mode
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - West
     - 2 ns
     - Selects the scan path, and enables the three clock gates
   * - ``scan_in``
     - in
     - 8
     - scan_clk
     - West
     - 2 ns
     - Chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan_clk
     - West
     - 2 ns
     - Chain outputs, tied low in the RTL until the chains are stitched
   * - ``cli_clk``
     - in
     - 1
     -
     - North, west half
     -
     - Client clock, 875 MHz, asynchronous to core_clk
   * - ``cli_rst_n``
     - in
     - 1
     - async
     - North, west half
     - 1.0 ns
     - Reset of the cli domain, active low
   * - ``cli_in_valid``
     - in
     - 1
     - cli_clk
     - North, west half
     - 515 ps
     - A client word is present
   * - ``cli_in_tag``
     - in
     - 7
     - cli_clk
     - North, west half
     - 515 ps
     - Client number of the word
   * - ``cli_in_data``
     - in
     - 128
     - cli_clk
     - North, west half
     - 515 ps
     - 16 client bytes, byte 0 in bits 7:0 and first in time
   * - ``cli_cr_valid``
     - out
     - 1
     - cli_clk
     - North, west half
     - 515 ps
     - A credit or a credit-clear for ``cli_cr_tag``
   * - ``cli_cr_tag``
     - out
     - 7
     - cli_clk
     - North, west half
     - 515 ps
     - Client of the credit or clear. Outside a credit reset it changes only
       in a cycle with ``cli_cr_valid`` at 1, and it holds while
       ``cli_cr_valid`` is 0.
   * - ``cli_cr_clear``
     - out
     - 1
     - cli_clk
     - North, west half
     - 515 ps
     - With ``cli_cr_valid``, a clear instead of a credit, and 0 while
       ``cli_cr_valid`` is 0
   * - ``cli_cr_reset``
     - out
     - 1
     - cli_clk
     - North, west half
     - 515 ps
     - The framer clears all credits, the block drops all words
   * - ``exp_valid``
     - in
     - 1
     - core_clk
     - South, middle
     - 500 ps
     - An express slot-word is present
   * - ``exp_slot``
     - in
     - 7
     - core_clk
     - South, middle
     - 500 ps
     - Express slot number, 0 to 79
   * - ``exp_mfs``
     - in
     - 1
     - core_clk
     - South, middle
     - 500 ps
     - With slot 0, marks express page number 0
   * - ``exp_data``
     - in
     - 128
     - core_clk
     - South, middle
     - 500 ps
     - Express slot-word
   * - ``line_clk``
     - in
     - 1
     -
     - South, east half
     -
     - Line clock, 850 MHz, asynchronous to core_clk
   * - ``line_rst_n``
     - in
     - 1
     - async
     - South, east half
     - 1.0 ns
     - Reset of the line domain, active low
   * - ``line_out_valid``
     - out
     - 1
     - line_clk
     - South, east half
     - 530 ps
     - An output slot-word is present
   * - ``line_out_data``
     - out
     - 128
     - line_clk
     - South, east half
     - 530 ps
     - Output slot-word
   * - ``line_out_slot``
     - out
     - 7
     - line_clk
     - South, east half
     - 530 ps
     - Output slot number, 0 to 79
   * - ``line_out_page``
     - out
     - 3
     - line_clk
     - South, east half
     - 530 ps
     - Multiframe page number of the slot-word's source page
   * - ``line_ready``
     - in
     - 1
     - line_clk
     - South, east half
     - 530 ps
     - The line framer takes the slot-word
   * - ``line_mfs``
     - in
     - 1
     - line_clk
     - South, east half
     - 530 ps
     - One-cycle multiframe strobe of the line framer

The resets are asserted low asynchronously, and each has the minimum length
given in the specification, section Resets.


Client stream and credits
-------------------------

The client framer sends words without a ready signal and is paced by credits.
A credit stands for one word of room in the client's ring. These rules hold
in cli_clk cycles at the ports.

#. A word moves in each cycle in which ``cli_in_valid`` is 1, with its tag and
   data in the same cycle.
#. The framer keeps a credit count per client. A cycle with ``cli_cr_valid``
   at 1 and ``cli_cr_clear`` at 0 adds one credit to client ``cli_cr_tag``.
   The framer sends a word for client c only while its count for c is above
   zero, and each word uses one credit.
#. A cycle with ``cli_cr_valid`` and ``cli_cr_clear`` both at 1 sets the count
   of client ``cli_cr_tag`` to 0. From the 64th cli_clk cycle after the clear
   on, the framer sends no word for that client until it has new credit. Words
   for the client that arrive in the meantime are dropped.
#. While ``cli_cr_reset`` is 1 the framer holds all counts at 0, and
   ``cli_cr_valid`` is 0. Words that arrive while it is 1 are dropped and not
   counted.
#. When ``cli_cr_reset`` falls, each enabled client that is not being flushed
   is granted 6 s credits. A client enabled later gets its 6 s credits when it
   is enabled, or when its flush ends.
#. The block sends at most one credit or clear per cycle, only for tags below
   CLIENT_COUNT. The order among clients is free.
#. A word that reaches the core is dropped and counted as an overflow when its
   tag is CLIENT_COUNT or more, when its client is disabled or being flushed,
   or when its client's ring is full.

For each enabled client, from its grant on, the framer's credits, the words
in flight and the words in the ring (taken as zero while the ring is below
empty after an underflow) add up to 6 s. A framer that keeps these
rules loses words only in a drain after a clear, and after a reset.

The 64-cycle bound of rule 3 follows from the 128-cycle drain. The clear
reaches the port at most about 11 ns after it enters the credit crossing
(seven credits queued ahead of it and the pointer synchronizer), 64 cli_clk
cycles take 73 ns, and the framer's last word needs about 6 ns through the
ingress FIFO. That is 90 ns of the 128 ns drain, which leaves 38 ns to spare.


Express stream
--------------

The express stream comes from the line-side demultiplexer on core_clk. It is
timed against the south neighbour's clock tree, which is why core_clk's
insertion delay is capped.

#. A slot-word moves in each core_clk cycle in which ``exp_valid`` is 1. There
   is no backpressure.
#. The source sends the slots of each page in order 0 to 79 and the pages one
   after another, with any gaps between valid cycles. The block relies on this
   order and does not check it.
#. A slot-0 word with ``exp_mfs`` at 1 sets the express page number to 0. Any
   other slot-0 word advances it by one, modulo 8. ``exp_mfs`` is ignored with
   other slots. The number is 0 after a core reset and while G3 is stopped, so
   a first slot-0 word without ``exp_mfs`` gives page 1.
#. Words are ignored while G3 is stopped and before the first slot-0 word
   after a core reset or after G3 is started. Stopping G3 drops the complete
   pages that the reader has not taken.
#. A page that finds no free page in the three-page express ring at its slot 0
   is discarded whole and counted in SLIPS. When the reader finds no complete
   unread express page, it reads the last one again and counts a repeat.


Line stream
-----------

#. A slot-word moves in each line_clk cycle in which ``line_out_valid`` and
   ``line_ready`` are both 1. While ``line_out_valid`` is 1 and
   ``line_ready`` is 0, the data, slot and page hold, and ``line_out_valid``
   stays 1.
#. The slots of each page follow in order 0 to 79. After a core reset the
   stream starts at slot 0. After a line reset the first slot-word may have
   any slot number, and the order goes on from it.
#. ``line_out_page`` is the multiframe page number of the page that the
   slot-word was read from. For an express slot-word it is the express page's
   number. For a mapped or empty slot-word it is the mapper's page count of
   the mapped page read, which is 0 for a page not written since the core
   reset. The express and mapped tributaries may therefore show different
   numbers in one output page after an express slip.
#. ``line_mfs`` is a one-cycle strobe once per eight pages of line time. Each
   strobe starts a measurement sweep. It need not line up with
   ``line_out_page``, and it is ignored while the line or core domain is in
   reset.
#. The block offers at most one slot-word per core cycle, and the line takes
   at most one per line_clk cycle. In sustained operation ``line_out_valid``
   therefore stays high.


Configuration interface
-----------------------

The slave follows AXI4-Lite with 32-bit data and 12-bit byte addresses. It has
no protection or cache ports. The two low address bits are ignored.

* The write and read channels are independent. The block takes one write at a
  time, with its address and data in either order or together, and answers on
  B after both. It takes the next write's address and data only at a cfg_clk
  edge after the one of the B handshake, so a master that holds ``bready``
  low holds back the next write.
  Writes complete in order. It takes one read at a time, and the next read's
  address only after the R handshake.
* A read of MAP or MAP_ACTIVE waits for the map's read port, at most one
  reader page (80 core cycles, 40 cfg_clk cycles) beyond the latency of other
  registers.
* The response is OKAY, except for SLVERR on a MAP write while a commit is
  pending and on a write to a read-only or unmapped address. Such a write
  changes nothing.
* A read of an unmapped address, or of the write-only MAP_COMMIT, returns 0
  with OKAY.
* Bits not named below read as 0 and are ignored on write.
* The 16-bit event counters saturate at 0xFFFF. A read that clears a register
  clears it once, whatever the ``rready`` handshake. The value is taken and
  the register cleared before ``rvalid`` rises, so an event that arrives while
  ``rvalid`` waits for ``rready`` is counted for the next read.


Register map
------------

.. list-table:: Register map
   :header-rows: 1
   :widths: 22 18 16 44

   * - Address
     - Name
     - Access
     - Purpose
   * - 0x000
     - ID
     - RO
     - Block identification
   * - 0x004
     - CTRL
     - RW
     - Region run bits
   * - 0x008
     - STATUS
     - RO
     - Map, credit reset and flush status
   * - 0x00C
     - MAP_COMMIT
     - WO
     - Commit the edited map half
   * - 0x010
     - SLIPS
     - RO, clear on read
     - Express slips
   * - 0x014
     - ERRORS
     - RO, clear on read
     - Ring overflows and underflows
   * - 0x018
     - PAGES
     - RO
     - Reader page count and last page number
   * - 0x200 + 4k, k < 80
     - CAL[k]
     - RW
     - Slot calendar of the mapper
   * - 0x400 + 16c, c < CLIENT_COUNT
     - CLI_CFG[c]
     - RW
     - Client enable, slot count and base block
   * - 0x404 + 16c
     - CLI_NOM[c]
     - RW
     - Nominal Cm of the client
   * - 0x408 + 16c
     - CLI_CM[c]
     - RO
     - Cm in use and Cm measured
   * - 0x40C + 16c
     - CLI_STAT[c]
     - RO
     - Ring fill, flush and sticky error bits
   * - 0xC00 + 4k, k < 80
     - MAP[k]
     - RW
     - Edited half of the connection map
   * - 0xE00 + 4k, k < 80
     - MAP_ACTIVE[k]
     - RO
     - Active half of the connection map

All other addresses are unmapped, including the client registers of clients
CLIENT_COUNT and above. The reset values below are those after
``core_rst_n``.


Registers
---------

.. list-table:: ID (0x000)
   :header-rows: 1
   :widths: 12 20 12 56

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 31:0
     - id
     - 0x0DC00100
     - Constant

.. list-table:: CTRL (0x004)
   :header-rows: 1
   :widths: 12 20 12 56

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 0
     - g1_run
     - 0
     - Runs region G1, the ingress FIFO read side, credit return, elastic
       buffers and aligner
   * - 1
     - g2_run
     - 0
     - Runs region G2, the measurement, context file and mapper. While 0 the
       mapped source is stopped.
   * - 2
     - g3_run
     - 0
     - Runs region G3, the express input. While 0 the express source is
       stopped.

.. list-table:: STATUS (0x008)
   :header-rows: 1
   :widths: 12 20 12 56

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 0
     - commit_pending
     - 0
     - A map commit waits for the next reader page swap
   * - 1
     - active_half
     - 0
     - Map half in use by the reader. The other half is the edited one.
   * - 2
     - credit_reset
     - 1
     - ``cli_cr_reset``, seen through a synchronizer a few cfg_clk cycles late
   * - 3
     - flush_busy
     - 0
     - At least one client is being flushed
   * - 4
     - stopped_source
     - 0
     - The active map has a valid entry that names a stopped source. Updated
       at each reader page.

.. list-table:: MAP_COMMIT (0x00C)
   :header-rows: 1
   :widths: 12 20 12 56

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 0
     - commit
     - none
     - Writing 1 sets commit_pending. At the next reader page swap the edited
       half becomes active and commit_pending clears. Writing 0 has no effect.

.. list-table:: SLIPS (0x010), clear on read
   :header-rows: 1
   :widths: 12 20 12 56

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 15:0
     - discarded
     - 0
     - Express pages discarded because no ring page was free
   * - 31:16
     - repeated
     - 0
     - Reader pages in which the last express page was read again

.. list-table:: ERRORS (0x014), clear on read
   :header-rows: 1
   :widths: 12 20 12 56

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 15:0
     - overflows
     - 0
     - Words dropped at the core side, for a bad tag, a disabled or flushing
       client or a full ring
   * - 31:16
     - underflows
     - 0
     - Slot-words mapped with fewer bytes in the ring than they carry

.. list-table:: PAGES (0x018)
   :header-rows: 1
   :widths: 12 20 12 56

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 15:0
     - pages
     - 0
     - Pages read by the switch, wrapping at 0xFFFF
   * - 18:16
     - last_page
     - 0
     - Mapper page count of the last mapped page that the reader finished

.. list-table:: CAL[k] (0x200 + 4k)
   :header-rows: 1
   :widths: 12 20 12 56

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 7
     - assigned
     - 0
     - Tributary slot k carries a client
   * - 6:0
     - client
     - 0
     - Client of slot k

.. list-table:: CLI_CFG[c] (0x400 + 16c)
   :header-rows: 1
   :widths: 12 20 12 56

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 31
     - enable
     - 0
     - Client c is mapped. Clearing it, or changing s or b while it is set,
       starts a flush. Setting it on an idle client grants its credit.
   * - 14:8
     - slots
     - 0
     - Slot count s, 1 to 80
   * - 6:0
     - base
     - 0
     - Base block b of the client's ring, 0 to 79

.. list-table:: CLI_NOM[c] (0x404 + 16c)
   :header-rows: 1
   :widths: 12 20 12 56

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 13:0
     - nominal
     - 0
     - Nominal Cm, loaded into the measurement and the mapper when the client
       is enabled and when its flush ends

.. list-table:: CLI_CM[c] (0x408 + 16c)
   :header-rows: 1
   :widths: 12 20 12 56

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 13:0
     - cm_current
     - 0
     - Cm in use in the client's current period
   * - 29:16
     - cm_measured
     - 0
     - Cm measured at the last sweep, sent in the next JC slot-word

.. list-table:: CLI_STAT[c] (0x40C + 16c)
   :header-rows: 1
   :widths: 12 20 12 56

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 12:0
     - fill
     - 0
     - Ring fill in bytes, 0 while the fill is below zero after an underflow
   * - 16
     - flush_busy
     - 0
     - Client c is being flushed
   * - 17
     - underflow
     - 0
     - Sticky, a slot-word of c was mapped short. Cleared on read.
   * - 18
     - overflow
     - 0
     - Sticky, a word of c was dropped at the core side. Cleared on read.

.. list-table:: MAP[k] (0xC00 + 4k) and MAP_ACTIVE[k] (0xE00 + 4k)
   :header-rows: 1
   :widths: 12 20 12 56

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 31
     - valid
     - 0
     - Output slot k carries the named source row. An invalid entry gives an
       all-zero slot-word.
   * - 30
     - source
     - 0
     - 0 for mapped traffic, 1 for express
   * - 6:0
     - row
     - 0
     - Tributary slot (mapped) or express slot (express), 0 to 79

MAP reads and writes the edited half and MAP_ACTIVE reads the active half. A
write to MAP_ACTIVE returns SLVERR.


Software rules
--------------

The block relies on these rules and does not check them.

* Start G1 and G2 before enabling a client. Stop them only when all clients
  are disabled and STATUS bit 3 is 0. G3 may be stopped at any time.
* A client on s slots has exactly s calendar entries that name it, s is 1 to
  80, b + s is at most 80, and the rings of enabled clients do not overlap.
* Change a client's calendar entries only while it is disabled. To resize a
  client, write CLI_CFG with enable 0, change its calendar entries, then write
  CLI_CFG with enable 1 and the new s and b. If the flush of the first write
  is still running, the last write takes effect when it ends.
* Write CLI_NOM before enabling the client. It is at most P = 128 s - 6 for
  the slot count that the client is enabled with, also after a resize.
* Map rows name rows 0 to 79. Write MAP only while STATUS bit 0 is 0. After a
  commit the edited half holds the map that was active before it. Software
  therefore rewrites the entries that the last commit changed, or all 80.


Requests that meet
------------------

Where two requests can meet on one address or resource, the outcome is given
below, or the order is stated to be free. The bench accepts any outcome
allowed here.

.. list-table:: Requests that meet
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - An AXI write of CAL, CLI_CFG or CLI_NOM and the mapper reading it
     - The mapper reads these registers directly and sees a new value from
       the core cycle after the write's cfg_clk edge. Which slot-word first
       uses a new calendar entry is free. Under the software rules the entry
       belongs to a disabled client, so the order does not change any
       client's data. CLI_CFG acts through a flush or an enable, and CLI_NOM
       is read only then.
   * - A flush or enable clear and the mapper on the context file or the
       per-client arrays
     - The clear goes through the third port while the mapper skips the
       client. Slot-words of the client already past M0 when its drop begins
       finish before the clear. The first slot-word of a newly enabled client
       sees the cleared entry.
   * - An AXI read and an AXI write in flight together
     - On different registers each completes as it would alone. On one
       register the read returns the value before the write or after it, and
       the order is free. A read whose address handshake comes after the
       write's B handshake returns the written value.
   * - A status read (CLI_CM, CLI_STAT) and an update in the same cycle
     - The read returns the value before or after the update. The order is
       free.
   * - A read that clears (SLIPS, ERRORS, sticky bits) and an event in the
       same cycle
     - The event is counted after the clear and is not lost.
   * - A map commit and a reader page swap
     - The commit takes effect at the first swap after pending is set. If
       pending is set in the cycle of a swap, that swap or the next takes it,
       and the order is free. One swap takes it, pending clears in that cycle,
       and each page uses one half for all 80 slots.
   * - A MAP write while a commit is pending
     - SLVERR, and the map does not change. A MAP_COMMIT write while pending
       returns OKAY and has no further effect.
   * - A MAP write and the reader on the same row
     - The write changes only the edited half, through the mask. The reader
       uses the active half, and the output does not change.
   * - An AXI map read and the reader
     - The read is served in the first cycle in which the reader does not read
       the map, or with the reader's read of that row. It returns the
       halves as they are at that row read. A swap in between takes effect.
   * - A credit or credit-clear and a reset of either side
     - Credits and clears queued in the credit path are discarded, and
       ``cli_cr_reset`` makes the framer clear all counts. A flush whose clear
       had not gone out still drains and clears its client. No credit moves
       while ``cli_cr_reset`` is 1.
   * - A client enabled while ``cli_cr_reset`` is 1
     - The client is granted once, when ``cli_cr_reset`` falls. Until its
       grant, CLI_STAT bit 16 and STATUS bit 3 read 1.
   * - A credit-clear and arriving words (drain)
     - Words for the client that arrive during the drain are dropped and
       counted as overflows, whether the framer sent them before or after it
       saw the clear. After the flush the ring is empty and the grant starts a
       new count.
   * - A CLI_CFG write while the client's flush is busy
     - The write returns OKAY and is stored, and a read returns it. The last
       such write takes effect when the flush ends, with no second flush.
   * - An express page and a slip
     - A slot-0 word that finds no free ring page discards its whole page,
       even if a page becomes free before its slot 79. A page completed within
       a few cycles of a reader page end is taken at that end or, after a
       repeat, at the next, and the order is free. No express page is read
       after a newer one.
   * - A CTRL write and traffic
     - The region starts or stops at a fixed core_clk edge after the
       write's address and data handshake, given in the specification,
       section Starting and stopping a region. The reader decides at the
       start of each of its pages whether a source is stopped. Each page
       thus has one state per source. Slot-words in a stopped region's
       pipeline wait there until it runs again.
   * - A reset of one side during a transfer through a two-clock FIFO
     - A word in the FIFO or being written when either reset asserts is
       either delivered whole, before the reset reaches the other side, or
       lost. No word is delivered in part or twice. Neither side moves a word
       until both sides are out of reset. For the egress FIFO,
       ``line_out_valid`` may stay 1 for up to four line_clk cycles after
       ``core_rst_n`` asserts.


Ports during reset
------------------

No port accepts a transfer while the logic behind it is in reset.

.. list-table:: Ports during reset
   :header-rows: 1
   :widths: 20 80

   * - Interface
     - Behaviour
   * - Client stream
     - Words are dropped while the cli domain is in reset and while
       ``cli_cr_reset`` is 1, which covers a core reset and the clearing after
       either reset. They are accepted again once ``cli_cr_reset`` has fallen
       and the framer has credit.
   * - Client credit
     - ``cli_cr_reset`` is 1 from the first cli_clk edge of a client-side
       reset, and from a few cli_clk cycles after ``core_rst_n`` asserts,
       until both sides are out of reset and cleared. ``cli_cr_valid`` is 0
       meanwhile.
   * - Express stream
     - Words are ignored while the core domain is in reset, and until the
       first slot-0 word after it.
   * - Line stream
     - ``line_out_valid`` is 0 while the line domain is in reset, and from at
       most four line_clk cycles after ``core_rst_n`` asserts until both
       sides are out of reset. ``line_ready`` has no effect while
       ``line_out_valid`` is 0. ``line_mfs`` is ignored while either domain
       is in reset.
   * - AXI4-Lite
     - ``axi_awready``, ``axi_wready`` and ``axi_arready`` are 0, and
       ``axi_bvalid`` and ``axi_rvalid`` are 0, while the cfg or core domain
       is in reset. A transaction in progress when ``core_rst_n`` asserts is
       lost. The first cfg_clk cycle after the cfg reset synchronizer
       releases can carry a new address.
   * - Divided clock phase
     - ``cfg_phase`` is 0 from a few core_clk cycles after ``core_rst_n``
       falls until a few cycles after it rises.
   * - Scan
     - Used in shift mode only, where the resets play no part.
