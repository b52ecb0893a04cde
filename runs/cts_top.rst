Top clock tree and global route
===============================

The top was built with views of the slice written from the slice's clock
tree database (``make -C flow top-route ABSTRACT_STAGE=7_cts``), because the
slice's detailed routing had not finished (``runs/route_slice.rst``). The
slice view gave a mean register clock latency of 259.7 ps at the slow
corner, without a driving cell on ``clk``.

The trunk and spine tree of ``flow/top_clock.tcl`` placed four trunk
buffers, two branch buffers, four taps and four register roots. The top's
1,789 clock sinks of the port net went to the nearest column (541, 464, 596
and 188). The tree builder then expanded 100 nets, and the register roots
were delayed until the top's registers met the slices':

.. code-block:: text

    CLOCK column 2: slice registers at 617.2 ps, top registers at 607.8 ps
    CLOCK column 3: slice registers at 616.9 ps, top registers at 612.5 ps

So the slices' registers sit at about 617 ps at the slow corner, 357 ps of
trunk and tap to the slice pin and 260 ps inside the slice, over the 595 ps
limit by about 22 ps on their mean. The top's report gives its own
registers 298 to 651 ps (the low end is the fast corner's), so its skew is
not yet within 100 ps either. Both come from a trunk of six buffer stages
over about 520 um and a slice tree of 300 ps at its latest sinks.

Timing
------

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Failing
   * - after the tree, before repair
     - -149.2
     - -7,104.2
     - -97.1
     - 116
   * - after repair (mission)
     - -36.2
     - -426.8
     - +9.8
     - 28
   * - shift hold, before and after its repair
     -
     -
     - -296.6, +10.3
     -
   * - global route
     - -126.7
     - -2,280.2
     - -58.0
     - 99
   * - after repair on the routes
     - -71.1
     - -404.1
     - +3.1
     - 22

Global routing had no overflow (13.3% of the resources used, 500,177 um of
wire). The worst endpoints after repair:

.. code-block:: text

    g_slice[3].u_slice -> ports      2   -71.1  g_slice[3].u_slice/scan_out[1] -> scan_out[7]
    ports -> u_word_xbar            19   -37.9  axi0_wready -> u_word_xbar/g_bank[0].u_fifo.stored[3]_reg/D
    g_slice[7].u_slice -> ports      1   -10.6  g_slice[7].u_slice/scan_out[1] -> scan_out[15]

The slice's scan outputs leave from the ``DLLx1`` lockup latch at the end
of each slice segment with no port buffer, so at the top the latch drives
the wire to the south edge. A port buffer after the latch in the stitcher
is the fix, not yet made. The ``wready`` paths run from the east edge into
the crossbar's bank buffers and need restructuring or a closer register.

Not run: detailed routing, extraction and sign-off of the top.
