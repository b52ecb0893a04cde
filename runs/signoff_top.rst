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

Second whole run
----------------

``signoff run signoff/graupel_pbc.toml -j 8`` on the top of a05a0aa (ECO in
three sessions, ``runs/route_top.rst``), with the signed-off slice.

.. code-block:: text

    SIGNOFF FAIL graupel_pbc (not signed off): 23 passed; failed: rtl, ir, slack, clocks, electrical, record; open: gatesim; not applicable: frozen, antenna, rebuilt, faults

Passed: lock, design, bench, coverage, size, placement, structure, grid,
crossings, macros, parasitics, equiv, corners, power, routing, lvs,
exceptions, constrained, sdc, mutants (28 of 30, 18 of 20), drc (3,714 s), levels (the slice's PASS on this GDS and RTL) and goals (die area 111,862 um2). The netlist now reads, and the
trunk has its parasitics.

.. list-table::
   :header-rows: 1

   * - Check
     - First run (4662363)
     - Second run (a05a0aa)
   * - electrical, slew at SS
     - 30 pins, worst 491 ps
     - 16 pins, worst 386 ps (``g_slice[3].u_lane/_0850_/Y``)
   * - setup, func SS
     - -6.1 ps, 4 endpoints
     - -40.5 ps, 20 endpoints (``axi0_wready``, ``axi1_wready``)
   * - hold, func FF
     - met
     - -14.6 ps, 4 endpoints (inside ``u_apb_regs``, pclk)
   * - hold, shift SS
     - -112.7 ps, 14 endpoints
     - -150.3 ps, 91 endpoints (``u_apb_regs/config_data[21]_reg`` to
       ``u_core_ctl/dir_base[3]_reg``)
   * - output hold, shift
     - met
     - -35.0 ps (SS), -55.0 ps (TT) on ``apb_prdata``
   * - clock slew, TT (limit 60 ps)
     - 48 pins, worst 143.6 ps
     - 22 pins, worst 144.0 ps (``u_apb_regs/irq_status[1]_reg/CLK``)
   * - port register skew, SS (limit 50 ps)
     - 66.8 ps (no trunk parasitics)
     - 65.2 ps, 75 of 603 registers
   * - IR drop (limit 1.8%)
     - not read
     - VSS 4.89%, VDD 3.84%, worst inside slices 2 and 4
   * - rtl
     - not read
     - 253 of 8,211 registers not proved, all in ``u_distributor``

What this run shows:

- The first ECO had timed the top with no parasitics on its trunk, so its
  +9.6 ps of setup was optimistic. With the trunk extracted, the AXI
  ``wready`` inputs miss by 40 to 50 ps into the crossbar's bank counters,
  and the ECO's repair (15 ps margin) did not close them. The path runs
  from the east edge through the AXI master's issue logic into the
  crossbar at the spine.
- Shift hold got worse. The shift step repaired the paths that the first
  run showed. We read the new misses as the work of the mission step,
  which then added clock buffers for slew on pclk and repaired on its own
  constraints, moving the pclk tree again; this was not traced path by
  path. In shift the three trees are one clock and differ by about 165 ps
  in insertion at FF (first run); the functional crossings between them (their synchronizer
  inputs and the APB read data) fail hold there, although scan_enable
  selects SI on every scan flop in shift. Balancing pclk and tck with clk
  at the tree stage is the fix we see, not a repair after routing.
- The clock-slew buffers halved the slow pclk pins but left 22 at the same
  slew. A likely cause, not checked, is that the nets the shift step had
  changed had no parasitics in the ECO's view, so their sinks did not read
  as slow.
- IR drop and the rtl check are new findings, not yet diagnosed.

Other figures of the run: mean clock latency of the top's registers
438.8 ps, power 236.2 mW in the workload (estimate, typical-only SRAM
views), utilization 71.4%. The record check has no row for the top yet; the
pending rows for the failing checks were written after this run started,
so the run lists them as failed rather than open. The run took 62 minutes
on eight cores, most of it in drc.
