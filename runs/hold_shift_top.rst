Top shift hold: clock gates and the pclk delay chain
====================================================

Release 1.0 (e60a643) failed shift hold at the top by 71.1 ps at FF on 84
endpoints, 32.9 ps at TT and 10.9 ps at SS, while the flow's own ECO, which
repairs shift hold on the extracted wires, had seen a worst slack of
-4.2 ps. Two causes add up.

The flow did not see the paths
------------------------------

Sign-off's worst path runs from ``u_apb_regs/config_data[36]_reg`` (pclk,
behind the clock gate ``u_apb_regs/u_hold_gate``) to
``u_core_ctl/buffer_base[0]_reg`` (clk, behind ``u_core_ctl/u_config_gate``).
In the flow's session with the shift SDC, ``report_checks -path_delay min
-to u_core_ctl/buffer_base[0]_reg/D`` printed ``No paths found``. The shift
SDC holds ``scan_enable`` at 1, which is the test enable of every clock
gate, and OpenSTA passes no clock edge through an ICG whose enable or test
enable is held at 1, so every register behind a clock gate went untimed in
the flow. Sign-off times them.

The final ECO now takes the level's own script (``flow/top_eco.tcl``). At
the top it leaves ``scan_enable`` free in the shift step and cuts the paths
that start at it, since sign-off holds it. On the routed database of
release 1.0 the shift step then read what sign-off reads:

.. code-block:: text

    ECO 9_eco_shift_before worst setup slack 519.8 ps TNS 0.0 ps worst hold slack -70.8 ps failing endpoints 0

The pclk and tck trees were early at FF
---------------------------------------

In shift the tester drives clk, pclk and tck as one clock, so the pclk and
tck trees are delayed at their ports until their registers meet the clk
registers at SS. The delay chain was BUFx2 at RVT, about 24 ps a stage at
SS and 10.8 ps at FF, while the clk tree is SLVT with long trunk wires and
changes far less between corners. Mean clock arrival of each clock's
registers, one corner loaded, on the routed database of release 1.0 with
sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - Registers
     - SS
     - FF
   * - clk
     - 464.0 ps
     - 322.5 ps
   * - pclk
     - 480.8 ps
     - 259.5 ps

The chain is now SLVT BUFx2 (``clock_delay_buffer`` in
``flow/graupel_pbc.tcl``), 15.5 ps a stage at SS. At the tree stage, on the
same placement with placement estimates:

.. list-table::
   :header-rows: 1

   * - Chain
     - clk SS
     - pclk SS
     - clk FF
     - pclk FF
   * - RVT (release 1.0)
     - 491.8 ps
     - 489.4 ps
     - 338.0 ps
     - 261.1 ps
   * - SLVT
     - 495.4 ps
     - 499.5 ps
     - 337.5 ps
     - 297.8 ps

The remaining 40 ps at FF come from the clk trunk's wires, which a chain of
cells at the port does not copy. The ECO's shift step repairs what is left.

Trial on the release database
-----------------------------

The new ECO (shift step with the free enable, the long wire drivers and the
clock slew split at 65 ps of ``flow/top_eco.tcl``, hold repaired with
10 ps) ran on the routed database of release 1.0, which still has the RVT
chain. Its shift step added about 830 hold buffers, and detailed routing
ended at 0 violations. ``signoff run --only timing`` on the result: every
one of the 60 slack items passed (setup and hold, four modes, three
corners). Three pins remained over the slew limit at SS, the inputs of
buffers that the first form of the long wire repair put halfway along the
wire, which the legalizer moved beside the far pin because halfway lay over
a slice.

A second trial from the same shift step, with a BUFx12f beside the driver
of each long wire instead, left one pin over: ``output165/A`` at 329.5 ps
at SS and 321.4 ps at TT, an ``apb_prdata`` port buffer 184 um of wire from
its driver, on M2 and M3 in the spine and down the channel between slices
0 and 1. Slack passed again (60 items). The repair now puts the buffer of a
one-load net at the guide of its global route nearest halfway that lies
outside every slice (the channel's or the edge column's corner for the
``apb_prdata`` nets, the spine for the AXI ports), with a second BUFx12f
beside the driver. On a net of several loads the buffer stays beside the
driver.

A third trial from the same shift step with this form (143 long
wires given a buffer, 73 of them halfway) routed to 0 violations, and
``signoff run --only electrical,slack`` on it passed every slew,
capacitance and slack item (25 and 60 items); only the stale pending rows
failed.
