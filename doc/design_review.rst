Design review
=============

The plan was reviewed before any design work. The review worked concrete cases
through it (area and pin counts against the floorplan, timing budgets across
the boundaries, clock and power, and the design's own hazards), recomputed its
budgets, and kept only faults that a failing case shows. The plan was then
changed, and the changed plan was reviewed the same way. The tables keep the
result. Bench runs are named by their ``+test`` plusarg. Flow runs are named by
the stage that produces the figure.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - With a separate link word in every block, eight 28-bit entries a cycle
       need 8 x 28 x 8/7 = 256 bits a cycle, the whole of the four ports. A
       bank that is idle for one cycle (``wready`` low, or no word for it)
       can never catch up, so the buffers fill and the slices stall.
     - high
     - The link shares word 7 with code bits. With the 18-bit link of row 14
       a block carries 494 code bits and 28-bit codes need 90.7% of the
       ports.
     - ``test=workload`` (``FIGURE entries_per_cycle`` and ``FIGURE
       code_bits_mean``)
   * - 2
     - A row of 64 or more tiles fills its blocks on one pass, 64 fills in 8
       cycles against one grant a cycle and one spare per slice. Nothing could
       stop the lanes, neither then nor when the allocator runs out or AXI
       pushes back.
     - high
     - The allocator grants every requesting slice in the same cycle. Each
       slice keeps 16 spare blocks. Lanes run on credits back to
       ``patch_ready``. The slice stalls when it has no spare, and head and
       count updates go through a queue.
     - ``test=rowsweep``, ``test=allocator``, ``test=backpressure``
   * - 3
     - Entries A, B, C to one tile in consecutive cycles. C reads the context
       before A and B have written it back, gets an old tail address,
       overwrites B's word and misses the block fill. A sequence of one tile,
       another tile and the first tile again reads an old fill count.
     - high
     - Every context field, tail address and spare taken included, is
       forwarded from every stage up to the cycle in which the SRAM write
       lands, youngest match first.
     - ``test=hazards``, ``test=random +seed=7``
   * - 4
     - A 1 x 4 column patch walks four cycles and is merged on edge 13. When
       ``tiles_x`` is a multiple of 8, the whole column lands in one slice.
     - medium
     - Tiles are interleaved by ``(x + 5y) mod 8``, so eight consecutive
       tiles of a row or a column use eight slices, and the distributor issues
       tiles of several rows in one cycle while their slices differ. Extra
       walk cycles hold ``patch_ready`` low and count as input stalls.
     - ``test=hazards`` (12-cycle bound on every patch, column and small-box
       patches)
   * - 5
     - The directory holds only the head block and block count, so the tile
       pass cannot tell which words of the last block are valid or where the
       last valid bit is.
     - medium
     - Each directory entry also holds the tail word index and the number of
       valid bits in the tail word.
     - every run decodes every tile's stream from the written memory image
   * - 6
     - Offering one word per bank from every slice needs 6 x 4 x 89 = 2,136
       east-west wires at the middle cut, against about 1,640 spine tracks on
       M4 and M6 (slices block M1 to M6 and M7 runs north-south).
     - high
     - One word lane per slice, with per-bank requests and grants (row 15).
       About 700 wires cross the middle cut.
     - flow run: top placement and global route (congestion map, overflow)
   * - 7
     - An ``ICGx1`` driving an SRAM clock pin (25 fF) takes about 184 ps with
       a 357 ps slew at SS, over the 320 ps slew limit, and uses most of the
       220 ps slice insertion budget (estimate, typical-only SRAM Liberty).
     - medium
     - The memory wrappers use ``ICGx4`` on the write clocks and the larger
       ``ICGx6p67DC`` and ``ICGx8DC`` on the read and single-port clocks.
     - flow run: slice clock tree synthesis (insertion, slew at the SRAM
       clock pins)
   * - 8
     - 4,500 scan flops at 0.36 um2 and 20,500 cells of realistic size come to
       3,120 to 3,420 um2, so a 102 x 85 um slice would be 57 to 61% full
       against 53%.
     - medium
     - Slice about 106 x 88 um and top about 476 x 236 um, both set again
       from the first synthesis count.
     - flow run: slice synthesis and placement (cell count, placed
       utilization)
   * - 9
     - Sign-off adds the specified SRAM power to the Liberty's clock-pin
       energy (2.69 mW a pin at 1 GHz), so a two-port memory counts about
       8 mW instead of 2.5 mW.
     - low
     - No change. Sign-off cannot replace the Liberty figure, and counting
       both keeps every memory at or above its specified power, so memory
       power and IR drop are overstated, never understated.
     - flow run: IR drop at each level, with the power report giving memory
       power both ways
   * - 10
     - ``rst_n`` in mid-traffic with ``wready`` low. The word buffer's valid
       bits sit behind a clock gate, get no edge during the synchronous
       reset, survive it, and old words reach L2 after the release. At
       power-up they stay unknown.
     - high
     - Every clock gate, the SRAM wrappers' included, opens while its domain
       is in reset.
     - ``test=reset_core``, four-state reset simulation
   * - 11
     - ``rst_n`` alone with writes outstanding. Late B responses wrap the
       cleared count, so the next flush hangs or ends early. An accepted AW
       can lose its W beat and hang the bank. Error responses count as
       success.
     - high
     - Each port completes the halves of every write it has started, and its
       count of responses due survives ``rst_n`` alone. Error responses set a
       sticky bit per port and the interrupt.
     - ``test=reset_core``, ``test=backpressure`` (SLVERR and DECERR)
   * - 12
     - ``rst_n`` alone after software has programmed ``TILES`` and the
       buffer region. The core's copies return to reset values while the APB
       registers still read the programmed ones.
     - medium
     - After the release the core reloads its copy from the APB registers and
       sets ``CONFIG_LOADED`` before a frame can open.
     - ``test=reset_core`` (configuration kept across ``rst_n``)

Review of the changed plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 13
     - Taking the upper address bits as the local index gives two tiles of
       one slice the same context when ``tiles_x`` is not a multiple of 8.
       With ``tiles_x`` = 60, tiles (56, 0) and (3, 1) both fall in slice 0
       at local 7, and their entries merge into one stream.
     - high
     - A dense local index per slice, computed in the first spine stage. Each
       slice owns exactly ``tiles_x`` tiles of every eight-row group, and
       every allowed shape stays within 256 tiles a slice.
     - ``test=frame`` (shapes with ``tiles_x`` not a multiple of 8),
       ``test=random +seed=7``, the shape check in ``model/``
   * - 14
     - With a 26-bit link, word 7 holds 38 code bits. A 40-bit code that
       starts at bit 63 of word 6 completes word 6 and word 7 in one entry,
       against the one word per entry that the pack stage, the word buffer and
       the request path assume.
     - high
     - The link is 18 bits, word 7 holds 46 code bits, and every word holds at
       least 40, so an entry completes at most one word.
     - ``test=hazards`` (word and block fills), ``test=random +seed=7``
   * - 15
     - Per-bank ready bits reach the slices several cycles late. Several
       slices send to one bank on the same ready, and the bank must either
       drop a word or stop a lane.
     - high
     - Request and grant. A grant reserves a slot in the bank's buffer, so a
       granted word always arrives and always has room.
     - ``test=backpressure``, ``test=workload``, ``test=rowsweep``
   * - 16
     - ``rst_n`` after the port's W beat was accepted and before its AW. The
       port forgets the write, L2 holds a W beat with no address and pairs it
       with the next AW, so every later write lands with the data of the one
       before.
     - high
     - ``awvalid`` and ``wvalid`` stay high with their payload until accepted,
       through ``rst_n`` too, and the pending halves and response count are
       cleared only by a power-on reset.
     - ``test=reset_core`` (AW first, W first, together)
   * - 17
     - A synchronizer that asserts its output at once lets the reset reach
       synchronous-reset flops at any point of the cycle. Flops across the
       die then enter reset on different edges, and a handshake can be left
       with one side reset and the other not.
     - high
     - Assertion passes two flops as release does, and the minimum reset
       lengths include those stages.
     - ``test=reset_min``, sign-off clock-domain crossing check
   * - 18
     - An even sweep that gives every tile codes of one length, in patches
       that cover the screen or in aligned 8 x 8 boxes. If the tiles that a
       slice receives in one walk of a box start at the same bit, they all
       complete a word and fill a block on the same pass. Each slice then
       emits a word every cycle (8 words a cycle against 4 ports) and queues
       a head update every cycle (the head memory takes one every two), while
       the passes between carry none, and the slices stall.
     - medium
     - A tile starts its stream at a start offset taken from its row and
       column group (specification, "Streams, blocks and directory"). On
       every screen width the tiles of a slice in an aligned box eight
       tiles wide start at the eight offsets equally often, so a box visit
       of eight rows completes 3 to 6 words and fills at most 4 blocks per
       slice.
     - ``test=rowsweep,even_sweep`` and ``test=width_sweep`` (even sweeps
       on 8 to 64 columns), the start offset check in ``model/``

Candidates that did not hold
----------------------------

- The BIST select of the memory wrappers is not held by case analysis in the
  ``tap`` mode. That is intended, because BIST runs at speed in that mode, so
  its paths are timed there as well as in ``bist``.
- Hold on scan capture between ``clk``, ``pclk`` and ``tck`` looked
  unchecked, because capture is not a signed-off mode. The scan flop's data
  arcs do not depend on scan enable, so ``shift`` mode, which times the three
  clocks as one, checks those paths for hold too.

Reset cases
-----------
The requirements ask for each reset alone in mid-traffic, an access in the
first cycle after each reset ends, each reset at its minimum length alone and
together from a random start state, and each reset asserted in each cycle of
every transfer between clocks. The minimum lengths are the specification's
(section "Resets", "Minimum lengths"): ``rst_n`` 16 ``clk`` cycles, 64 when
asserted with ``trst_n``; ``presetn`` 8 ``pclk`` cycles; ``trst_n`` 4 ``tck``
cycles. The crossings are those of the specification's "Crossings" table.

We read the bench's runs as they stand at commit 77d2a05, and all of them
pass in the sign-off bench check of that commit. "Partly" means that the run covers the case in
the way given and not in the way named after it.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Covered / not run
   * - ``rst_n`` alone in mid-traffic, writes pending in every order (AW
       first, W first, neither, responses due with errors)
     - ``test=reset_core`` (90 cycles, then 16 cycles in traffic),
       ``test=reset_min`` (16 cycles from traffic)
     - covered
   * - ``presetn`` alone in mid-traffic
     - ``test=reset_apb_tap`` (12 cycles, patch traffic running; 800 cycles
       across the end of a flush), ``test=reset_min`` (8 cycles)
     - partly: patch and AXI traffic run, but no APB transfer is in progress
       when ``presetn`` falls
   * - ``trst_n`` alone in mid-traffic
     - ``test=reset_apb_tap`` (patch traffic, and a BIST run),
       ``test=reset_min`` (each ``tck`` cycle of an MBIST start)
     - partly: never in the middle of an IR or DR shift
   * - Access in the first cycle after ``rst_n``
     - ``test=reset_core`` (patch offered and ``STATUS`` read from the first
       cycle after the release)
     - covered for the patch input and APB; no AXI response is placed in
       the first cycle on purpose
   * - Access in the first cycle after ``presetn``
     - ``test=reset_apb_tap`` (``ID`` read, ``apb_pready`` must hold it)
     - covered
   * - Access in the first cycle after ``trst_n``
     - ``test=reset_apb_tap``, ``test=reset_min`` (``tms`` high on the first
       ``tck`` edges, then a DR scan)
     - partly: ``tms`` low in the first cycle, which must be ignored, is not
       run
   * - ``rst_n`` alone at 16 cycles
     - ``test=reset_core``, ``test=reset_min``
     - covered
   * - ``presetn`` alone at 8 cycles
     - ``test=reset_min``, ``test=reset_apb_tap`` (in a BIST run)
     - covered
   * - ``trst_n`` alone at 4 cycles
     - ``test=reset_min``, ``test=reset_apb_tap``
     - covered
   * - All three together at their minimum lengths (``rst_n`` 64)
     - ``test=reset_min``
     - covered, from a traffic state
   * - Two of the three together at their minimum lengths (``rst_n`` with
       ``presetn``, ``rst_n`` with ``trst_n``, ``presetn`` with ``trst_n``)
     - none
     - not run
   * - Minimum lengths from a random start state
     - ``test=reset_min`` (random amount of traffic and random wait before
       each case)
     - partly: from random register contents only in the gate simulation
       check (three random starts), which was not part of this run, and
       there the power-on reset lasts 100 cycles, not the minimum
   * - ``rst_n`` in each ``clk`` cycle of a ``START`` crossing
     - ``test=reset_min`` (offsets 0 to 25)
     - covered
   * - ``presetn`` in each ``pclk`` cycle of a ``START`` crossing
     - ``test=reset_min`` (offsets 0 to 7)
     - covered
   * - ``rst_n`` or ``presetn`` in each cycle of a ``FLUSH`` or ``ABORT``
       crossing
     - none
     - not run
   * - ``rst_n`` or ``presetn`` in each cycle of the configuration reload
       after ``rst_n``, or of a ``BUFFER_LIMIT`` crossing
     - none
     - not run
   * - ``rst_n`` or ``presetn`` in each cycle of an event crossing
       (``FLUSH_DONE``, ``OVERFLOW``, ``AXI_ERROR``)
     - ``test=reset_apb_tap`` (one ``presetn`` across the end of a flush)
     - partly: one placement, not each cycle
   * - ``rst_n`` or ``presetn`` across the level crossings and the
       ``BLOCKS_USED`` snapshot
     - none
     - not run
   * - ``presetn`` level into ``clk`` (power-on condition) in each cycle
     - none
     - not run
   * - ``rst_n`` in each ``clk`` cycle of an MBIST start crossing
     - ``test=reset_min`` (each cycle from 0 to 32 after Update-DR, then
       every fourth up to 108)
     - partly: every fourth cycle in the acknowledge's return through
       ``tck``
   * - ``trst_n`` in each ``tck`` cycle of an MBIST start crossing
     - ``test=reset_min`` (offsets 0 to 7)
     - covered
   * - ``rst_n`` or ``trst_n`` in each cycle of the BIST done and fail
       bits into ``tck``
     - ``test=reset_apb_tap`` (``trst_n`` once during a run)
     - partly: not at the end of a run, not each cycle

No run was added for the cases that are not run. The bench is at the sign-off
command's limit of twelve runs, and the twelve runs together already take
about 37 s of simulation.
