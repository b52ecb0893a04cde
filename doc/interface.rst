Graupel-PBC interface
=====================

Graupel-PBC is seen by the system through one patch input, four AXI4 write
ports, an APB register port, an IEEE 1149.1 TAP and the scan ports. This note
gives every port and register of the top level ``graupel_pbc`` and of the
hardened slice ``pbc_slice``, and the outcome wherever two requests meet on
one address or resource. Times are in core clock cycles unless a unit is
given.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk``
     - in
     - Core clock, 1.0 GHz. Enters at the southwest corner.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous to ``clk``. Both edges pass
       through a two-stage synchronizer before any register or clock gate
       sees them.
   * - ``pclk``
     - in
     - APB clock, 200 MHz, asynchronous to ``clk``.
   * - ``presetn``
     - in
     - APB reset, active low, synchronized into ``pclk`` on both edges.
   * - ``tck``
     - in
     - TAP clock, 50 MHz, asynchronous to ``clk`` and ``pclk``.
   * - ``trst_n``
     - in
     - TAP reset, active low, synchronized into ``tck`` on both edges.

Every register is reset synchronously. A power-on reset asserts all three
resets together. The reset of one domain alone is described in the
specification, section "Resets".

Patch input
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``patch_valid``
     - in
     - 1
     - A patch record is offered.
   * - ``patch_ready``
     - out
     - 1
     - The record is taken on a rising ``clk`` edge with both high. Driven
       from a register ANDed with the core's reset, so it is low from the
       second ``clk`` edge after ``rst_n`` falls.
   * - ``patch_data``
     - in
     - 128
     - The patch record.

The patch record:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 17:0
     - ``patch_index``
     - Patch number within the frame. Strictly increasing within a frame.
   * - 31:18
     - reserved
     - Zero. Not read.
   * - 41:32
     - ``domain_first``
     - First tessellation domain index of the patch.
   * - 51:42
     - ``domain_count``
     - Number of domain indices.
   * - 63:52
     - reserved
     - Zero. Not read.
   * - 69:64
     - ``box_x0``
     - Left tile column of the bounding box.
   * - 75:70
     - ``box_y0``
     - Top tile row.
   * - 81:76
     - ``box_x1``
     - Right tile column, inclusive, at least ``box_x0``.
   * - 87:82
     - ``box_y1``
     - Bottom tile row, inclusive, at least ``box_y0``.
   * - 127:88
     - reserved
     - Zero. Not read.

A box must lie inside the programmed screen (``box_x1 < TILES.x``,
``box_y1 < TILES.y``). ``patch_ready`` is low while the core is in reset,
until the core's configuration copy is loaded, while no frame is open, while
a patch still walks its box, and while any lane has no credit.

AXI4 write ports
----------------

There are four ports, ``axi0_`` to ``axi3_``, one per L2 bank. Port *b*
carries every write whose address bits 7:6 equal *b*. Every write is a single
64-bit beat with all byte strobes set: the absent AXI4 signals take their
default values (AWLEN 0, AWSIZE 3, AWBURST INCR, WSTRB all ones, WLAST 1,
AWID 0).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``axiN_awvalid``
     - out
     - 1
     - Write address valid. Registered.
   * - ``axiN_awready``
     - in
     - 1
     - Write address ready.
   * - ``axiN_awaddr``
     - out
     - 32
     - Byte address, 8-byte aligned. Bits 7:6 equal N.
   * - ``axiN_wvalid``
     - out
     - 1
     - Write data valid. Registered.
   * - ``axiN_wready``
     - in
     - 1
     - Write data ready.
   * - ``axiN_wdata``
     - out
     - 64
     - Write data.
   * - ``axiN_bvalid``
     - in
     - 1
     - Write response valid.
   * - ``axiN_bready``
     - out
     - 1
     - Held high: the port always accepts a response.
   * - ``axiN_bresp``
     - in
     - 2
     - OKAY (0) or EXOKAY (1) count as success. SLVERR (2) and DECERR (3)
       set the port's sticky error bit in ``STATUS`` and raise the
       interrupt.

AW and W of one write are presented together and may be accepted in either
order or in the same cycle. Once either of ``axiN_awvalid`` or
``axiN_wvalid`` is high it stays high with its payload until accepted, also
through ``rst_n``, and the port issues no new write until both halves of the
current one are accepted. The port counts writes whose response has not
returned. A port has at most 255 such writes, and the next write waits for
a response. That count is cleared only by a power-on reset (``rst_n`` and
``presetn`` both asserted). Through ``rst_n`` alone it keeps counting, so a
response that returns after the release is matched to its own write.

APB port
--------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``apb_psel``
     - in
     - 1
     -
   * - ``apb_penable``
     - in
     - 1
     -
   * - ``apb_pwrite``
     - in
     - 1
     -
   * - ``apb_paddr``
     - in
     - 12
     - Byte address; bits 1:0 are ignored.
   * - ``apb_pwdata``
     - in
     - 32
     -
   * - ``apb_prdata``
     - out
     - 32
     -
   * - ``apb_pready``
     - out
     - 1
     - Low from the second ``pclk`` edge after ``presetn`` falls, so no
       transfer completes in reset. It rises on the third edge after
       ``presetn`` rises, and an access that waits at the release completes
       on the fourth. Otherwise every access completes in its first access
       cycle.
   * - ``apb_pslverr``
     - out
     - 1
     - High for an access to an unmapped address.
   * - ``apb_irq``
     - out
     - 1
     - Interrupt, level. It follows ``IRQ_STATUS & IRQ_ENABLE`` (high when
       not zero) one ``pclk`` edge later.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x50424301
     - Block identity (bits 31:8) and version (bits 7:0). The version byte
       comes from metal-programmable tie cells, so that a release which
       changes only metal layers can carry a new version.
   * - 0x004
     - ``CTRL``
     - WO
     - 0
     - bit 0 ``START``: open a frame (clear walk). bit 1 ``FLUSH``: close
       the frame (drain, flush walk, directory). bit 2 ``ABORT``: reset the
       core datapath as ``rst_n`` alone does. Writing 1 issues the command;
       reads return 0.
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``FRAME_OPEN``, bit 1 ``BUSY`` (a command or walk is in
       progress), bit 2 ``CONFIG_LOADED``, bits 11:8 ``AXI_ERROR`` (sticky,
       one per port, cleared by writing 1 to ``IRQ_STATUS.AXI_ERROR``).
   * - 0x00C
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - bit 0 ``FLUSH_DONE``, bit 1 ``OVERFLOW``, bit 2 ``AXI_ERROR``
       (clears ``STATUS.AXI_ERROR`` too), bit 3 ``CMD_ERROR``.
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 0
     - One enable per ``IRQ_STATUS`` bit.
   * - 0x014
     - ``TILES``
     - RW
     - 0
     - bits 6:0 ``X`` (1 to 64 columns), bits 14:8 ``Y`` (1 to 64 rows).
       ``X * Y`` at most 2,048.
   * - 0x018
     - ``BUFFER_BASE``
     - RW
     - 0
     - bits 31:6: byte address of block 0 of the buffer region.
   * - 0x01C
     - ``BUFFER_LIMIT``
     - RW
     - 0
     - bits 17:0: number of blocks in the region (at most 262,143). May be
       raised while a frame is open.
   * - 0x020
     - ``DIR_BASE``
     - RW
     - 0
     - bits 31:14: byte address of the 16 KB directory.
   * - 0x024
     - ``BLOCKS_USED``
     - RO
     - 0
     - bits 17:0: blocks handed out in the current frame. 0 after ``rst_n``
       or ``ABORT``.

Bits outside the fields read 0 and are ignored on writes (``CTRL`` bits 31:3
included).

The core samples ``TILES``, ``BUFFER_BASE`` and ``DIR_BASE`` on ``START``
and when ``rst_n`` is released, through a handshake from ``pclk``.
``BUFFER_LIMIT`` is passed with every ``BUFFER_LIMIT`` write and every
``START`` and ``FLUSH``. A write to these registers while a frame is open
changes the register at once and the core's copy at the next ``START``
(``BUFFER_LIMIT`` aside). ``BLOCKS_USED`` counts every block granted,
spares that were never linked included, so at the end of a frame it exceeds
the blocks in the streams by at most 16 a slice.

TAP
---

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``tms``
     - in
     - Sampled on the rising edge of ``tck``.
   * - ``tdi``
     - in
     - Sampled on the rising edge of ``tck``.
   * - ``tdo``
     - out
     - Changes on the falling edge of ``tck``. Driven 0 outside Shift-DR and
       Shift-IR (a block has no tri-state output).

The instruction register is 4 bits. The instructions are listed in the TAP
instruction table, which also gives the ``IDCODE`` value.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Instruction
     - Data register
     - Length
   * - 0001
     - ``IDCODE`` (after reset)
     - identity
     - 32
   * - 1000
     - ``MBIST_CTRL``
     - bit 0 start
     - 1
   * - 1001
     - ``MBIST_STATUS``
     - bit 0 done, bits 40:1 fail, one per SRAM
     - 41
   * - 1111
     - ``BYPASS`` (every other opcode too)
     - bypass
     - 1

Scan and test
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``scan_mode``
     - in
     - 1
     - Test mode: reset synchronizers are bypassed, SRAM writes are blocked.
   * - ``scan_enable``
     - in
     - 1
     - Shift enable of every scan flop and clock gate.
   * - ``scan_in``
     - in
     - 16
     - Chain inputs.
   * - ``scan_out``
     - out
     - 16
     - Chain outputs.

Slice ports
-----------

``pbc_slice`` has one clock and a synchronous reset. Every input is captured
in a register and every output leaves from a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, from the top's synchronizer.
   * - ``scan_mode``, ``scan_enable``
     - in
     - 1
     - As at the top.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - The slice's two chain segments.
   * - ``cfg_buffer_base``
     - in
     - 26
     - Address bits 31:6 of block 0. Static while a frame is open.
   * - ``cfg_dir_base``
     - in
     - 21
     - Address bits 31:11 of this slice's 2 KB part of the directory.
   * - ``entry_valid``
     - in
     - 1
     - An entry arrives. At most as many entries as credits are in flight.
       No entry arrives from a ``frame_clear`` until ``frame_busy`` falls,
       nor after a ``frame_flush`` until the next clear walk has ended.
   * - ``entry_tile``
     - in
     - 8
     - Local tile index within the slice.
   * - ``entry_patch``
     - in
     - 18
     - Patch index.
   * - ``entry_first``
     - in
     - 10
     - Domain first index.
   * - ``entry_count``
     - in
     - 10
     - Domain count.
   * - ``entry_start``
     - in
     - 3
     - Start byte of the tile's stream, ``((x >> 3) ^ y) mod 8``. Used by
       the tile's first entry of a frame.
   * - ``entry_credit``
     - out
     - 1
     - One pulse for each entry that leaves the ingress queue. The queue
       holds ``ENTRY_CREDITS`` (8) entries.
   * - ``alloc_req``
     - out
     - 1
     - One pulse for each block wanted.
   * - ``alloc_grant``
     - in
     - 1
     - One pulse for each block handed out, in request order.
   * - ``alloc_block``
     - in
     - 18
     - The granted block index, with ``alloc_grant``.
   * - ``word_req``
     - out
     - 1
     - One pulse for each word that enters the word buffer.
   * - ``word_req_bank``
     - out
     - 2
     - The bank of that word, with ``word_req``.
   * - ``word_grant``
     - in
     - 1
     - The crossbar has reserved space for one word of bank
       ``word_grant_bank``.
   * - ``word_grant_bank``
     - in
     - 2
     - With ``word_grant``.
   * - ``word_valid``
     - out
     - 1
     - Two cycles after the grant reaches the slice's input register, the
       oldest buffered word of the granted bank leaves.
   * - ``word_addr``
     - out
     - 29
     - Address bits 31:3 of the word.
   * - ``word_data``
     - out
     - 64
     - The word.
   * - ``frame_clear``
     - in
     - 1
     - Pulse: empty the spare queue and run the clear walk. Requests in
       flight stay counted. A grant in the pulse's cycle or earlier fills the
       queue that the pulse empties, and a later one fills the new queue.
   * - ``frame_flush``
     - in
     - 1
     - Pulse: after the pipeline drains, run the flush walk.
   * - ``frame_busy``
     - out
     - 1
     - High from a ``frame_clear`` or ``frame_flush`` until its walk ends and
       every word it caused has left the slice.
   * - ``mbist_start``
     - in
     - 1
     - Pulse: run March C- on the slice's five SRAMs.
   * - ``mbist_done``
     - out
     - 1
     - High from the end of a run until the next start or reset.
   * - ``mbist_fail``
     - out
     - 5
     - One per SRAM (bits 3:0 the context register files, bit 4 the head
       memory), valid with ``mbist_done``.

Where requests meet
-------------------

Every frame writes each L2 address at most once: each code word, each tail
partial word and each directory entry has its own address. The order of writes
in L2 is therefore free except where stated below, and a frame's result is its
memory image after ``FLUSH_DONE``.

Back-to-back entries to one tile
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A patch adds at most one entry to a tile. Entries to one tile are merged in
  the order in which their patches were accepted, and each is coded against
  the entry before it in that order, as if each entry were processed alone.
  The decoded stream of a tile lists its entries in acceptance order.
- Any sequence of tiles, the same tile in consecutive cycles included, takes
  one entry a cycle per slice. Same-tile sequences never cause a stall, and
  the merge bound (12 cycles from acceptance, for a patch that issues in one
  walk cycle with no back-pressure) holds for every entry.
- A word completed by one entry is written once, at the tile's tail address,
  before the tile's next word. When an entry completes word 7, that word's
  link names the block into which the stream's next word is written.
- Stalls come only from a full word buffer, an empty spare queue, a full head
  update queue or a lane without credit.

A fill and a flush on one tile
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``patch_ready`` falls in the cycle in which the core takes ``FLUSH``. Every
  patch accepted before that cycle is in the streams, and no later patch is
  accepted until the next ``START``.
- The flush walk starts only after every entry has been merged, so every word
  and block fill caused by an accepted entry is written before the walk
  reaches the tile. In L2 the order of a tile's last full word and its partial
  word or directory entry is free.
- A tile with a block and a fill above 0 gets its partial word written,
  unused bits 0.
  If that word is word 7, its link field is all ones.
- A stream that ends exactly at a word boundary has no partial word. Its
  directory entry points at the next word with 0 valid bits. If that word is
  word 0 of a new block, the block is linked and counted.
- If a drain needs a block while the allocator has stopped, ``FLUSH_DONE``
  waits until ``BUFFER_LIMIT`` is raised or the frame is aborted.

Allocator requests in one cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- In each cycle in which the allocator grants, every slice with a pending
  request gets one block. Lower slice numbers get lower block indices,
  starting at the pointer, and the pointer moves by the number of grants. A
  slice's grants come in the order of its requests.
- No block is granted in the three ``clk`` cycles that follow the core taking
  a configuration transfer other than ``ABORT`` (``START``, ``FLUSH``, a
  ``BUFFER_LIMIT`` write, the reload after ``rst_n``), and requests wait
  meanwhile.
- If the limit falls inside the cycle's grants, the lower slices up to the
  limit are granted and the rest keep their requests. ``OVERFLOW`` is raised
  once for each stop, and no block is granted until
  ``BUFFER_LIMIT`` rises above the pointer or ``ABORT`` is written. Granting
  then resumes in slice order.
- A ``BUFFER_LIMIT`` below the pointer stops granting at the next request in
  the same way.
- After a frame, the blocks handed out are exactly 0 to ``BLOCKS_USED - 1``.
  Every block index in a link or a directory entry is below the limit that was
  in force and is used by one tile only.

Two slices' words for one bank
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A bank port takes at most one word a cycle. Which of two slices' words
  leaves first is free within the bound below, and so is the order between
  banks.
- Within one slice and one bank, words leave in the order in which they
  entered the slice's word buffer.
- No word is dropped or written twice.
- Each bank grants round robin over the slices. Counting the grants that
  the crossbar sends from the third cycle after a slice's ``word_req``
  reaches it, the bank of that word grants at most 7 words to other slices
  before it grants one to this slice, and the count starts again whenever
  the slice is granted a word of any bank. A bank's port writes its words in
  the order of its grants.
- The bound follows from the round robin. A bank's pointer moves past every
  slice it grants, so each other slice is granted at most once before the
  pointer reaches a waiting slice. The pointer passes a waiting slice only
  in a cycle in which another bank grants that slice, because a slice takes
  one grant a cycle.

APB writes while the core is busy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``TILES``, ``BUFFER_BASE`` and ``DIR_BASE`` may be written at any time. A
  read returns the new value at once. The core uses it from the next
  ``START``.
- A command, like a ``BUFFER_LIMIT`` write, reaches the core within 40
  ``clk`` cycles of its APB transfer. An event sets its ``IRQ_STATUS`` bit
  within 12 ``pclk`` cycles of the ``clk`` cycle that raises it.
- A ``BUFFER_LIMIT`` write that arrives while an earlier one is still
  crossing is sent when that crossing ends, so the core may skip values
  written in between but always ends with the last one.
- ``STATUS.BUSY`` is set by the write that issues a command and stays high
  until the command has finished: ``START`` when the clear walks are done and
  the frame is open, ``FLUSH`` at ``FLUSH_DONE``, ``ABORT`` one ``clk``
  cycle after ``CONFIG_LOADED`` is set again, so a read can return
  ``CONFIG_LOADED`` 1 with ``BUSY`` still 1. It is also high while a BIST
  run is in progress. ``STATUS`` reads ``FRAME_OPEN`` 0 and ``BUSY`` 0 by the time
  ``IRQ_STATUS`` shows ``FLUSH_DONE``, unless an ``ABORT`` was written after
  the ``FLUSH``, so ``START`` may be written at once. An ``ABORT`` that meets
  the end of a flush may or may not be preceded by ``FLUSH_DONE``, and the
  ``ABORT``'s ``BUSY`` can show together with it.
- A command is checked when it is written, against ``STATUS`` as a read
  would return it then:

.. list-table::
   :header-rows: 1

   * - Command
     - Carried out when
     - Otherwise
   * - ``START``
     - ``CONFIG_LOADED`` 1, ``FRAME_OPEN`` 0, ``BUSY`` 0
     - ``CMD_ERROR``, nothing else happens
   * - ``FLUSH``
     - ``CONFIG_LOADED`` 1, ``FRAME_OPEN`` 1, ``BUSY`` 0
     - ``CMD_ERROR``, nothing else happens
   * - ``ABORT``
     - ``CONFIG_LOADED`` 1
     - ignored, without ``CMD_ERROR``

- A ``CTRL`` write with ``ABORT`` set carries out ``ABORT`` alone. A write
  with both ``START`` and ``FLUSH`` set and ``ABORT`` clear sets
  ``CMD_ERROR``.
- A ``START`` that reaches the core after a BIST run has started there is
  refused by the core and sets ``CMD_ERROR`` too.
- A write of 1 to an ``IRQ_STATUS`` bit in the cycle in which the same event
  sets it leaves the bit set.
- Writes to ``ID``, ``STATUS`` and ``BLOCKS_USED`` are ignored without an
  error. An access to an unmapped offset sets ``apb_pslverr``, a read returns
  0 and a write is ignored.
- ``BLOCKS_USED`` read while a frame is open may lag the allocator by up to
  40 ``clk`` cycles. It is exact once ``BUSY`` and ``FRAME_OPEN`` read 0.

TAP and APB access during BIST
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- An ``MBIST_CTRL`` update with 1 starts a run only if the core takes it
  while no frame is open and no command is running. An ``ABORT`` runs from
  the cycle the core takes it, through its reset hold and the reload of the
  configuration, until one ``clk`` cycle after ``CONFIG_LOADED`` is set
  again. An update taken at any other time is dropped and ``MBIST_STATUS``
  is unchanged. An update with 1 during a run is dropped and
  the run goes on.
- From the start of a run until its end, ``MBIST_STATUS`` reads done 0 and
  every fail bit 0. Done is the AND of the eight slices' done. From the end of
  the run until the next start or a core reset it reads done 1 and the fail
  bits.
- Every TAP instruction works during a run. ``trst_n`` and ``presetn`` do not
  stop it. ``rst_n`` and ``ABORT`` end it, after which ``MBIST_STATUS`` reads
  done 0 and fail bits 0.
- During a run ``FRAME_OPEN`` reads 0, ``BUSY`` reads 1 and ``patch_ready``
  is low. ``START`` and ``FLUSH`` set ``CMD_ERROR``. Every register can be
  read and written as usual.
- After a run the SRAM contents are not defined. ``START`` clears every
  context before the frame opens.

Reset behaviour at the ports
----------------------------

Every reset enters and leaves its domain through two ``pbc_reset_sync``
stages, so the logic behind a port is in reset from the second edge of its
clock after the reset pin falls to the second edge after it rises. A transfer
completed after the pin falls but before the logic enters reset is lost with
the reset. Each reset's minimum length, and the overlap of ``rst_n`` and
``presetn`` that makes a power-on reset, are given in the specification,
section "Resets".

``rst_n`` alone
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Behaviour
   * - patch input
     - ``patch_ready`` is low in reset, and stays low after the release until
       the configuration is reloaded and a ``START`` opens a frame. Patches
       accepted but not yet merged are dropped.
   * - AXI write ports
     - An ``awvalid`` or ``wvalid`` already high stays high with its payload
       until accepted, and the other half of that write is presented until it
       is accepted too, in either order or together. A write can still
       start on the second ``clk`` edge after ``rst_n`` falls, and none
       starts from the third.
       ``bready`` stays high, responses keep being counted, and an error
       response still sets the port's ``AXI_ERROR`` bit and the interrupt.
   * - APB
     - Works as usual. ``CONFIG_LOADED`` and ``FRAME_OPEN`` read 0 within 4
       ``pclk`` cycles of the core entering reset. As the core enters reset
       from an open frame, ``BUSY`` can read 1 with ``CONFIG_LOADED`` 0 for
       up to two ``clk`` cycles, and then reads 0 until a command is written. After the release the core
       reloads ``TILES``, ``BUFFER_BASE``, ``DIR_BASE`` and ``BUFFER_LIMIT``
       and ``CONFIG_LOADED`` returns to 1. No RW register changes. A command
       being passed to the core when it enters reset is dropped.
   * - TAP
     - Works as usual. A BIST run ends as described above.
   * - slice ports
     - Inside the core. Every output pulse and valid is low from the edge on
       which the slice sees its reset. Credits return to 8, spare queues and
       word buffers are empty.

``presetn`` alone
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Behaviour
   * - APB
     - ``apb_pready`` is low from the second ``pclk`` edge after ``presetn``
       falls and ``apb_irq`` from the third, and every register returns to
       its reset value. An access started in the first cycle after the
       release waits for ``apb_pready`` and then completes. ``FRAME_OPEN``,
       ``BUSY`` and ``CONFIG_LOADED`` show the core's state again within 3
       ``pclk`` cycles after that.
   * - patch input, AXI write ports
     - Unaffected. The core keeps its configuration copy, its limit and a
       running frame, and the next ``START``, ``FLUSH`` or ``BUFFER_LIMIT``
       write passes the register's value (0 until written).
       Events raised while the APB logic is in reset (``FLUSH_DONE``,
       ``OVERFLOW``, ``AXI_ERROR``) are lost. A command being passed to the
       core when the reset arrives is either carried out or dropped.
   * - TAP
     - Unaffected.

``trst_n`` alone
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Behaviour
   * - TAP
     - The controller goes to Test-Logic-Reset with ``IDCODE`` selected and
       ``tdo`` at 0. The controller ignores ``tms`` on the first two ``tck``
       edges after ``trst_n`` rises and samples it from the third. A BIST
       start still crossing into ``clk`` is either taken or dropped.
   * - all other ports
     - Unaffected. A BIST run goes on, and its result is read after the
       release.

Power-on reset
~~~~~~~~~~~~~~

Everything above is reset, and each AXI port also clears its pending halves
and its count of responses due. ``awvalid`` and ``wvalid`` are low, so L2 must
have no write of this block outstanding at power-on. ``bready`` stays high.
