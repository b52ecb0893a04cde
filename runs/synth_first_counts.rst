First synthesis counts
======================

Both levels were synthesized at the slow corner (SS, 0.63 V, 100 C) with
the units under each level's top kept as their own modules, the SRAMs and the
slice as black boxes, every flop mapped to ``DFFHQNx1`` and SLVT held back
from the mapper. The slice RTL was that of the first slice commit and then
that of the word FIFO at depth 16; the top RTL was the working tree of the
top's first complete version, before its TAP state change was committed.

.. list-table::
   :header-rows: 1

   * - Level and RTL
     - Cells
     - Flops
     - Cell area (um2)
     - Macro area (um2)
   * - slice, first commit
     - 14,218
     - 2,968
     - 1,854
     - 1,825.8
   * - slice, word FIFO depth 16
     - 18,144
     - 4,016
     - 2,422
     - 1,825.8
   * - top (own logic, eight slice instances)
     - 30,918
     - 8,303
     - 4,480
     - 72,559 (slices)

Cell counts include the five SRAMs, the eight slice instances and about
1,500 (slice) and 1,830 (top) buffers that ABC inserts, which placement
removes before it buffers again. The word crossbar is 2,390 um2, over half of
the top's own area. The top's count is 1.9 times the planned 16,000 and under
the 32,000 ceiling.

The slice core was sized from these figures at 53%, with every flop counted
at the area of ``SDFHx1``: 101.52 x 85.32 um in a 103.68 x 87.48 um die
(1.19:1), against the 106 x 88 um of the plan. The top follows from it:
466.56 x 239.76 um (1.95:1) with 10.8 um channels and a 45 um spine.

Clock gating
------------

Yosys's ``clockgate`` only gates flops whose reset waits for the enable. The
RTL writes reset ahead of enable, so the flow first folds the reset into the
enable (the gate is then open while reset is asserted) and gates groups of
eight flops or more with ``ICGx1``.

.. list-table::
   :header-rows: 1

   * - Slice, depth 16
     - Cells
     - Area (um2)
   * - without inferred gates
     - 18,703
     - 4,279.5
   * - with inferred gates (kept)
     - 18,144
     - 4,248.2

The gain is 559 cells (3%) and 31 um2 for six gates, besides the clock power,
so the gates stay. Gate sizes and the skew they add are not judged before
the clock tree is built.
