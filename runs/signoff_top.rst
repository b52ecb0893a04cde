Top sign-off
============

First whole run: what it found
------------------------------

``signoff run signoff/graupel_pbc.toml -j 8`` on the top of 4662363 (routed,
ECO for hold only). It showed five faults of the implementation:

.. code-block:: text

    ERROR rtl          yosys: final.v:38760: Cannot add cell `\\clk_branch_east' because a signal
                       with the same name was already created
    FAIL  parasitics   10 of 39122 loaded nets have no or partial parasitics: clk_trunk_1, clk_trunk_3, ...
    FAIL  electrical   slew/func/SS: 30 pins over; worst g_slice[7].u_lane/_0934_/Y 0.4909 ns (at most 0.32)
    FAIL  slack        setup/func/SS: -0.006064 ns, axi0_wready to u_word_xbar/free[0][2]_reg/D; 4 endpoints
                       hold/shift/FF: -0.14409 ns, u_core_ctl/status_busy_reg/QN to
                       u_apb_regs/u_sync_busy.stage1_reg/D; 34 endpoints
    FAIL  clocks       slew/func/TT: 143.63 ps (at most 60), u_apb_regs/ready_reg/CLK; 48 of 8322 pins over
                       port_skew/func/SS/clk: 0.066767 ns (at most 0.05); 46 of 603 port registers over
    FAIL  gatesim      synth: pbc_ctx_pipe.sv:465: Assertion failed in
                       graupel_pbc_tb.dut.u_g_slice[0].u_slice.u_ctx_pipe.a_read_requested

Passed: lock, design, bench, coverage, mutants, size, placement, grid,
macros, corners, routing, lvs, exceptions, constrained, sdc. The rtl,
structure, crossings, equiv, power and ir checks could not read the
netlist. The run was stopped during drc, after 47 minutes, when the
database was rebuilt.

Diagnosis and fixes, all in the final stage's ECO (``flow/eco_top.tcl``):

- The trunk's nets were named after the buffers that drive them
  (``flow/top_clock.tcl``). A Verilog netlist cannot hold a cell and a net
  of one name, and a SPEF node ``clk_tap_1:34`` reads as a pin of the cell,
  so the trunk also lost its parasitics in sign-off and in the ECO's own
  timing. The ECO renames every such net (suffix ``_net``) before anything
  is extracted or written.
- Slew: the repair on global routes left slow nets into the slices' pins
  at the slow corner. The ECO now runs ``repair_design`` on extracted
  parasitics.
- Shift-mode hold: in shift the three clocks are one tester clock, and the
  pclk tree (lengthened by wire buffers in the repair on global routes)
  clocks the APB synchronizers about 165 ps after the core registers that
  feed them. The shift-mode hold repair of the clock-tree stage was undone
  by that. The ECO repairs shift hold first, in a session with the shift
  SDC.
- Setup at the AXI inputs missed by 6 ps with the ECO's 5 ps margin. The
  margin is now 15 ps.
- Clock slew: the same wire buffers put up to eight pclk sinks at the end
  of a long wire. The ECO gives each 15 um square of a clock net's loads
  that holds a sink over 50 ps (slow corner) a buffer of its own.
- The gate simulation fails in the first cycle from every start: the
  slices run as RTL at the top, and their assertions, guarded by the
  slice's ``rst_n``, read random history before the top's reset chain has
  acted. Arming them after eight reset cycles, as the top's were in
  9c8af32, was tried: it changes the slice's synthesized netlist (6,686
  against 6,694 cells in one module's mapping), so it waits for the next
  rebuild of both levels and stays pending.
