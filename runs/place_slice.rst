Slice placement
===============

The slice was taken through the flow to detailed placement with the word
FIFO at depth 16: scan flops swapped in, the RTL's SRAM gates and six
inferred clock gates, 5% derates on cells and nets, 10% on the SRAMs, 30 ps
of setup uncertainty and the func SDC at the slow corner. Clocks are ideal.

Timing met with margin at the first run, so no setting was swept. The worst
path runs from the flush walk's held fill count into the word buffer's bank
queue::

    Startpoint: u_frame_ctl/held_fill[5]_reg
    Endpoint: u_word_buffer/bank_queue[3][59]_reg
    789.8   data arrival time
    148.5   slack (MET)

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Cells
     - SLVT
   * - global placement
     - 150.0
     - 0
     - 27.8
     - 16,905
     - 0%
   * - detailed placement
     - 148.5
     - 0
     - 27.7
     - 16,905
     - 0%

Placement removed 1,803 synthesis buffers, buffered every port with
``BUFx4``, and inserted 573 buffers on 72 nets during timing-driven
placement. Design area is 4,539 um2 at 52% of the core, and the placer
stopped at an overflow of 0.19.

Unconnected supplies
--------------------

The first floorplan check on this database failed::

    CHECK supplies: FAIL (u_ctx_pipe/place878/VDD; u_ctx_pipe/place878/VSS; ...)

Buffers that placement and repair insert join no supply net until
``global_connect`` runs. The placement stage now runs it before it writes
each database, and the check passes.

Not checked
-----------

- Scan chains are not stitched, so every SI pin is open and is left out of
  the constraint check by count (4,016 pins).
- Clock insertion, skew and the clock gates' own timing wait for the tree.
- Hold is at the slow corner only, and no route or extraction was run.
