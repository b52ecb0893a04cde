TAP instruction table
=====================

The TAP of ``graupel_pbc`` runs the IEEE 1149.1 controller on ``tck`` with a
4-bit instruction register. It serves one purpose in production test: to start
the memory BIST and read its result. The controller state and the instruction
register are not scanned, and ``trst_n`` puts the controller in
Test-Logic-Reset with ``IDCODE`` selected.

Instructions
------------

.. list-table::
   :header-rows: 1

   * - Opcode
     - Instruction
     - Data register
     - Length
     - What it does
   * - 0001
     - ``IDCODE``
     - identity
     - 32
     - Capture-DR loads 0x05042001. Selected after Test-Logic-Reset.
   * - 1000
     - ``MBIST_CTRL``
     - start
     - 1
     - Capture-DR loads 0. Update-DR with 1 sends a start to the core
       through a handshake into ``clk``. The core runs March C- on all 40
       SRAMs if it is idle with no frame open, and drops the start otherwise
       (Graupel-PBC interface, section "TAP and APB access during BIST").
       Update-DR with 0 does nothing.
   * - 1001
     - ``MBIST_STATUS``
     - BIST status
     - 41
     - Capture-DR loads done (bit 0) and the 40 fail bits. Update-DR does
       nothing.
   * - 1111
     - ``BYPASS``
     - bypass
     - 1
     - Capture-DR loads 0. Every opcode not listed here selects
       ``BYPASS`` too.

Capture-IR loads 0001. Data registers shift toward ``tdo`` from bit 0.

The ``IDCODE`` value has version 0 (bits 31:28), part number 0x5042 (bits
27:12), manufacturer identity 0 (bits 11:1) and bit 0 set, as the standard
requires. The manufacturer field is left at 0 because the block has no
maker code of its own. Chip integration may set it. The four version bits
come from metal-programmable tie cells, so that a release which changes
only metal layers can carry a new version.

BIST status
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - 0
     - done: every slice engine has finished
   * - 1 + 5s + m
     - fail of memory m in slice s (s 0 to 7)

Memory m is one of:

.. list-table::
   :header-rows: 1

   * - m
     - Memory
   * - 0, 1
     - context register files of even tiles (bits 63:0, bits 127:64)
   * - 2, 3
     - context register files of odd tiles (bits 63:0, bits 127:64)
   * - 4
     - head memory

The fail bits read 0 until done is 1. A run takes 2,578 ``clk`` cycles
(specification, section "Memory BIST"), under 150 ``tck`` cycles, so a
tester that starts a run can read the status after a wait of that length
in Run-Test/Idle. A passing part reads done 1 and every fail bit 0.

Instructions not implemented
----------------------------

``graupel_pbc`` is a block inside a chip and has no pads. The boundary-scan
register and the instructions that use it belong to the chip's own TAP, so this
TAP leaves them out:

.. list-table::
   :header-rows: 1

   * - Instruction
     - Reason
   * - ``EXTEST``
     - drives pads from the boundary register. The block has no pads and no
       boundary register.
   * - ``SAMPLE``/``PRELOAD``
     - samples and loads the boundary register, which the block does not have.
   * - ``INTEST``
     - tests the core logic through the boundary register. The block's logic
       is tested by full scan instead.
   * - ``RUNBIST``
     - runs a self-test with the pads held in a safe state. The block's memory
       BIST is started by ``MBIST_CTRL`` and read by ``MBIST_STATUS``, and
       the block has no pads to hold.
   * - ``CLAMP``, ``HIGHZ``
     - control pad drivers, which the block does not have.
   * - ``USERCODE``
     - identifies a programmed configuration. The block has none.

The opcode 0000, which the standard uses for ``EXTEST`` in some editions,
selects ``BYPASS`` here. Because ``EXTEST`` and ``SAMPLE``/``PRELOAD`` are
mandatory for a chip's TAP, this TAP alone does not make a compliant chip
TAP. It is meant to be reached through the chip's test access.
