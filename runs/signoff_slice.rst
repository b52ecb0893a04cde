Slice sign-off, first whole run
===============================

``signoff run signoff/pbc_slice.toml -j 8 --out build/signoff/pbc_slice``
on the slice routed by the flow at commit ba17e4a (tree built with
``-apply_ndr none``, detailed routing to zero violations in 12.7 minutes on
four threads, fill after routing, GDS from ``flow/gds.py``).

.. code-block:: text

    SIGNOFF FAIL pbc_slice (not signed off): 26 passed; failed: gatesim, electrical, record

Passed: lock, design, bench, coverage, mutants, size, equiv, rtl,
structure, crossings, placement, macros, grid, routing, power, ir, drc,
lvs, corners, parasitics, slack (54 items, every mode and corner), clocks,
sdc, constrained, exceptions, goals. Antenna has no rules in the kit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, func and bist, SS
     - +80.9 ps
   * - Hold WNS, FF (every mode)
     - +7.5 ps
   * - Clock latency, SS (mean)
     - 246.7 ps
   * - Clock skew
     - 60.2 ps
   * - Port register skew
     - 33.2 ps
   * - Clock slew at typical
     - 35.2 ps
   * - Static IR drop (limit 0.6%)
     - 0.47% (3.26 mV)
   * - Power, workload
     - 27.5 mW, of it 22.2 mW memories (estimate)
   * - Utilization after routing
     - 58.0%
   * - Die area (goal 9,070 um2)
     - 9,069.9 um2

Failures
--------

- electrical: 214 pins over the 320 ps slew limit in every mode and
  corner, worst 1.09 ns at SS. The net is ``walk_head_write_data[18]``, a
  constant 0 from one ``TIELOx1`` in ``u_frame_ctl`` to 262 ``AND2x2``
  inputs. Synthesis kept the AND gates across the unit's boundary, and the
  flow never splits tie fan-out. Also ``scan_out[0]`` and ``scan_out[1]``
  leave from the segments' lockup latches with no port buffer.
- gatesim: every run fails on the synthesized netlist from the three random
  starts with ``pbc_axi_wr.sv:110: Assertion failed in
  graupel_pbc_tb.dut.g_axi[0].u_axi.a_awvalid_held``. The assertion is in
  the top's RTL, which stands around the slice netlist here, so the random
  start state of the AXI master (whose halves are held through ``rst_n``
  and cleared only at power-on) breaks it before or across reset. Not yet
  diagnosed; the final netlist's runs were not reached.
- record: there is no ``runs/signoff.csv`` yet; the run was not made with
  ``--record``.

Also run on the routed slice: the four-state Icarus run (25 signals, PASS)
and the scan shift simulation (2 chains, 4,080 shift cycles, PASS).
Not run: the top on the routed slice's views, flat timing.
