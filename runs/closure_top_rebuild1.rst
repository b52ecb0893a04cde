Top rebuild for closure: placement, clock tree and global route
==============================================================

``make -C flow top-final`` from synthesis at commit 7d7b26e (RTL of
4f61ac6, on the slice rebuilt at 2ea939b), stopped in detailed routing when
the session ended; detailed routing, the ECO and sign-off have not run on
it. The run takes up each class of the top's sign-off run at a05a0aa (run
record "Top sign-off") where its cause was known.

Synthesis
---------

32,627 cells (31,274 before): the four AXI masters' skid registers (93 flops
each) and their multiplexers. The netlist keeps all 32 lane credit registers
of the distributor under their own names.

Placement
---------

The control units (APB registers, TAP, BIST control and reset
synchronizers, 1,217 cells) are held in a 20 x 45 um region at the spine's
west end, and each slice's lanes and port (850 to 895 cells) in a 4.32 um
band of the spine along the slice's pin edge (``flow/top_regions.tcl``).

.. code-block:: text

    PLACE 5_placed worst setup slack -159.1 ps TNS -3576.2 ps worst hold slack 28.2 ps failing endpoints 58
    PLACE 5_repaired worst setup slack 3.9 ps TNS 0.0 ps worst hold slack 28.2 ps failing endpoints 0
    PLACE 6_place worst setup slack 1.2 ps TNS 0.0 ps worst hold slack 28.3 ps failing endpoints 0

The distance from each slice pin to the nearest cell on its net, median over
the 1,864 slice pin nets, fell from 16.6 um (a05a0aa) to 3.1 um, read by a
short script on both placed databases. At a05a0aa the lane register that
drove ``g_slice[3].entry_tile[5]`` stood at x = 160.6 um against its pin at
358.0 um, and the APB's AXI error receivers stood at x = 454 to 458 um.

Clock tree
----------

After the register roots meet the slices' register arrival, every leaf group
of a register tree whose mean is more than 15 ps early gets a buffer, and
the pclk and tck trees get a chain of BUFx2 at their ports until their
registers meet the top's mean (``flow/clock_balance.tcl``):

.. code-block:: text

    CLOCK column 2: slice registers at 470.2 ps, top registers at 508.9 ps
    CLOCK leaf round 0: 22 early groups delayed, target 470.2 ps
    CLOCK pclk registers at 226.5 ps, target 469.0 ps
    CLOCK pclk registers at 464.0 ps, target 469.0 ps
    CLOCK tck registers at 321.9 ps, target 469.0 ps
    CLOCK tck registers at 467.1 ps, target 469.0 ps
    CTS 7_cts_func worst setup slack 10.6 ps TNS 0.0 ps worst hold slack 9.7 ps failing endpoints 0
    SHIFT before repair worst hold slack -146.6 ps
    SHIFT after repair worst setup slack 487.0 ps worst hold slack 10.0 ps

Clock arrival at the slow corner on placement estimates, read on each
``7_cts_func.odb`` by the same short script (registers below each root; tck
without its falling-edge registers):

.. list-table::
   :header-rows: 1

   * - Tree
     - a05a0aa (ps)
     - This run (ps)
   * - clk, column 0
     - 430.3 to 487.4
     - 449.1 to 506.5
   * - clk, column 1
     - 426.2 to 530.0
     - 450.9 to 487.8
   * - clk, column 2
     - 428.5 to 508.4
     - 467.1 to 558.2
   * - clk, column 3
     - 414.6 to 537.9
     - 452.2 to 528.2
   * - pclk (mean)
     - 323.2
     - 488.8
   * - tck (mean)
     - 384.4
     - 476.6

The early end moved up by 20 to 35 ps, and pclk and tck now sit with clk,
so the shift-mode hold that sign-off read at -150.3 ps between the pclk
registers (244 ps) and the core's (489 ps) has lost its cause. The shift
repair still found -146.6 ps before it ran; which paths those were is not
yet read. Column 2's late end (558 ps) comes from the crossbar's gated
branches, which the leaf balance cannot make earlier. Those branches need
their clock gates fed ahead of the register root to bring flat skew under
100 ps.

Global route
------------

.. code-block:: text

    M7              593221          2141            0.36%             0 /  0 /  0
    Total          5513072        845384           15.33%             0 /  0 /  0
    ROUTE 8_groute worst setup slack -71.3 ps TNS -831.3 ps worst hold slack -1.6 ps failing endpoints 53
    ROUTE 8_repaired worst setup slack -3.5 ps TNS -3.5 ps worst hold slack 9.8 ps failing endpoints 1

At a05a0aa the same stage ended at -27.1 ps. The one endpoint left is slice
3's scan output into ``scan_out[7]`` in func mode. No overflow, and the denser M7 power straps of the new grid leave M7 at
0.36% use. The AXI ready inputs now end at the skid registers' clock gate
in the AXI master (``axi3_wready`` to ``g_axi[3].u_axi/_892_/ENA``, -15.8
ps before the repair on global routes), not at the crossbar's counters.
