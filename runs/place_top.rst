Top placement
=============

The top was synthesized with the slices as black boxes and placed against the
slice's abstract: its LEF from the placed slice and its Liberty from
``write_timing_model`` at the slow corner, ideal clocks inside and out. The
top RTL was the working tree of its first complete version. Settings are the
slice's: scan flops, clock gates, 5% derates, 30 ps uncertainty, func SDC.

At global placement 37 endpoints failed. The paths by unit::

    start unit -> end unit      endpoints  worst ps  worst path
    u_word_xbar -> u_patch_in           1    -211.8  u_word_xbar/request_bank[22]_reg/QN -> u_patch_in/patch_ready_reg/D
    u_word_xbar -> u_core_ctl          11    -104.1  u_word_xbar/request_bank[22]_reg/QN -> u_core_ctl/guard[1]_reg/D
    ports -> u_word_xbar               23    -101.6  axi1_awready -> u_word_xbar/free[1][1]_reg/D
    ports -> g_axi[0].u_axi             2      -3.4  axi0_awready -> g_axi[0].u_axi/wvalid_reg/D

The crossbar sits at the spine's east end and the patch input and core
control at its west end, so the first two groups cross about 400 um in one
cycle. The third group takes ``awready`` into the crossbar's free-slot count
after 500 ps outside. Repair (buffers on long wires, sizing, 117 swaps to a
faster threshold) closed all of them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - SLVT
   * - global placement
     - -211.8
     - -1,954.9
     - 28.3
     - 0%
   * - repair
     - 0.3
     - 0
     - 28.3
     - 0.4%
   * - detailed placement
     - 1.1
     - 0
     - 28.4
     - 0.4%

The top holds 31,925 placed cells besides the slices. They fill 15.7% of the
area that the slices and their keep-outs leave, and the die is 71% full with
the slices.

The margin of 1 ps rests on long-wire buffering across the spine, and these
paths will lose it to clock insertion and routing. The RTL owners should
register ``patch_ready``'s and the core control's inputs from the crossbar
near their own end of the spine, and register ``awready`` before the
crossbar's slot count.

Not checked
-----------

- The slice's internal paths and its clock latency come from an abstract
  written with ideal clocks, so flat timing may differ.
- Scan chains are not stitched (8,293 SI pins and scan outputs open).
- No clock tree, route or extraction. Hold only at the slow corner.

Rerun after the patch_ready look-ahead
--------------------------------------

The hazards run showed that a patch accepted right after a patch of four or
more walk cycles waited inside the block and missed the 12-cycle bound. The
fix (commit 1152c89) gives the ready register a one-walk flag from the port's
box and a look-ahead of the distributor's walk end. The top was placed again
on that RTL with the reset-gated port readies (commit b1c530d)::

    PLACE 6_place worst setup slack -8.4 ps TNS -8.4 ps worst hold slack 28.3 ps failing endpoints 1
    u_distributor -> u_patch_in   1   -8.4  u_distributor/walk_offset[1]_reg/QN -> u_patch_in/ready_reg/D

.. list-table::
   :header-rows: 1

   * - RTL
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Cells
     - SLVT
   * - before the look-ahead
     - +0.8
     - 0
     - 28.3
     - 31,935
     - 0.3%
   * - with the look-ahead
     - -8.4
     - -8.4
     - 28.3
     - 32,690
     - 1.0%

The new worst path is the look-ahead itself, from the distributor's walk
offset into the ready register. It is within the 5% allowance and is left for
the RTL work that follows the clock tree.
