Late gated branches in the top's register trees
===============================================

The top's registers behind a clock gate reach their clock later than the
free ones. The gate's own clock pin is a sink of the register tree like any
register, and the tree builder then grows a second tree below the gate, so
its registers sit a gate and two or three buffer levels deeper. At the tree
stage of the rebuild at 7d7b26e (run record "Top rebuild for closure"),
column 2 of the spine held the latest of them:

.. code-block:: text

    SPREAD clk_register_2    3325 sinks min 467.1 p10 472.9 mean 510.4 p90 533.1 max 558.2 ps
      LATE 551.1 ps  14 sinks net clknet_3_0__leaf_g_axi[0].u_axi/_496_

The slices' registers sit at about 468 ps, so these branches set the flat
skew (limit 100 ps) and the spread of the port registers. The figures below
are the slow corner on placement estimates, read on each ``7_cts_func.odb``
by a short script that walks each register root's tree (registers only).
Each experiment ran the flow's placement or tree stage in a scratch folder
on the databases of that rebuild (slice views of 2ea939b), so none of them
is in a routed layout yet.

AXI masters in regions: rejected
--------------------------------

AXI masters 0 and 3 had their registers spread from the east edge about
120 um west toward their bank buffers (x = 343.6 to 459.9 um below one
payload clock gate). Each master was put in an exclusive region, a quarter
of the spine's east end 24 um wide between the lane bands. The masters
then stood at the east edge, but the bank buffers spread west behind them,
timing at placement got worse, and the gated branches did not move:

.. list-table::
   :header-rows: 1

   * - Stage
     - Without regions (7d7b26e)
     - With AXI regions
   * - ``6_place`` setup
     - +1.2 ps
     - -12.7 ps (6 endpoints, core reset through the AXI pop into the
       crossbar's free counters)
   * - ``7_cts_func`` setup, hold
     - +10.6, +9.7 ps
     - -16.9, +9.1 ps
   * - column 2 registers, mean and latest
     - 510.4, 558.2 ps
     - 513.6, 548.2 ps
   * - column 3 registers, mean and latest
     - 485.1, 528.2 ps
     - 498.9, 528.3 ps

The regions were dropped. The lateness comes from the depth of a gated
branch, not from the span of one master's registers.

Clock gates fed early: kept
---------------------------

After a register root meets the slices' arrival, each clock gate below it
whose registers arrive more than 15 ps after the target is fed from a net
higher up its tree: the lowest net that arrives at least the lateness plus
20 ps (one BUFx4) ahead of the gate's own clock net, and below the
column's tap. A BUFx4 beside the gates takes their clock pins, one for the
gates of each 30 um square that share a net (``feed_gates_early`` in
``flow/clock_balance.tcl``). Early leaf groups are delayed afterwards, as
before.

.. code-block:: text

    CLOCK clk_register_2: 35 clock gates fed early through 11 buffers, target 470.2 ps
    CLOCK clk_register_3: 31 clock gates fed early through 12 buffers, target 467.8 ps
    CTS 7_cts_func worst setup slack 10.2 ps TNS 0.0 ps worst hold slack 9.4 ps failing endpoints 0

.. list-table::
   :header-rows: 1

   * - Root
     - Before: mean, latest
     - Gates fed early: mean, latest
   * - ``clk_register_0``
     - 478.0, 506.5 ps
     - 472.3, 497.7 ps
   * - ``clk_register_1``
     - 473.7, 487.8 ps
     - 469.5, 484.7 ps
   * - ``clk_register_2``
     - 510.4, 558.2 ps
     - 501.3, 522.7 ps
   * - ``clk_register_3``
     - 485.1, 528.2 ps
     - 498.8, 520.2 ps

The latest top register moved 35.5 ps earlier and the earliest stayed at
449 to 454 ps, so the top's own spread fell from 109 to 74 ps. Column 2
gains least, because its root already arrives after the slices' target and
has no delay chain above it to draw from. A variant that let the gates
draw from the tap's own input net, ahead of the slices' pins, was tried once
and gave column 2's remaining registers a mean of 512.9 ps, so the tap stays
the limit.

The change is in the flow after commit e60a643, so the release run of that
commit does not have it. Flat skew on a routed layout with it has not been
measured.
