Scan stitching by placement
===========================

The chains were stitched on the globally placed databases of both levels
with ``flow/scan_stitch.py`` and shifted through with
``scripts/scan_shift_sim.py`` (Icarus, zero delay). The slice was stitched
first, because the top reads its chain file.

Each slice has two segments of 2,008 flops. Each of the 16 top segments
holds 517 or 518 flops, so every chain is one top segment and one slice
segment:

.. list-table::
   :header-rows: 1

   * - Chains
     - Top flops
     - Slice flops
     - Total
     - Shift cycles
   * - 0
     - 518
     - 2,008
     - 2,526
     - 2,526
   * - 1
     - 517
     - 2,008
     - 2,525
     - 2,524
   * - 2 to 15
     - 517
     - 2,008
     - 2,525
     - 2,525

The spread is 2 cycles of 2,526 (0.08%). Chain 1 carries the TAP's
falling-edge ``tdo`` register and so shifts one cycle short of its flop
count. 38 ``DLLx1`` lockup latches were placed: one at the end of each slice
segment (two a slice), one at the end of each top segment, and six where a
top segment passes between pclk, tck and clk. No segment and no run of one
clock ends on a synchronizer's first stage.

The 26 plain flops of the top are the six reset synchronizer flops and the
TAP controller's 16 state and four instruction register flops.

Shift simulation
----------------

Every chain passes on the stitched netlists of both levels. A copy of the
netlist with one SI pin cut fails exactly that chain::

    CHAIN 1: 2072 errors of 2072
    SCAN SHIFT FAIL

The kit's sequential cell models do not compile in Icarus (an ``ifnone`` on
an edge path), and under Verilator their flops race, so the simulation uses
the zero-delay models in ``scripts/scan_sim_cells.v`` for the flops, latches
and clock gates, and the kit's own models for combinational cells. LVT and
SLVT cells map to their RVT models. The simulation proves connection, order,
length and inversion, not timing.

Not done
--------

- Scan nets were not buffered, and shift-mode hold across the lockups is not
  timed yet.
- The slice abstract used by the top was written before stitching.

Test length
-----------

With 40,401 scan flops the longest chain is n = 2,526. By the reference
thesis on test-sequence reduction for scan-designed sequential circuits
(section 2.6, equation 2.1) a test of v patterns takes v(n + 1) + n shift
cycles: 2,529,526 cycles (25.3 ms at 100 MHz) for 1,000 patterns.
