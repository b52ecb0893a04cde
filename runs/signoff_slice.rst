Slice sign-off
==============

Fifth whole run: the slice ECO
------------------------------

The slice's final stage now runs the same ECO as the top's
(``flow/eco.tcl``): extraction of the routed slice, shift-mode hold repair,
then slew, setup and hold repair in the mission mode on the extracted
wires, incremental routing of the changed nets and fill. On the layout of the
fourth run it read the same slack as sign-off (setup +88.8 ps, hold +10.8 ps),
found the one slew miss and buffered it, split five clock nets whose sinks
exceeded 50 ps of slew at the slow corner, and rerouted 12 nets with 0
violations (16.6 minutes). The slice's mean register clock arrival stayed at
161.7 ps.

``signoff run signoff/pbc_slice.toml -j 6`` on that layout (flow of commit
36580cf):

.. code-block:: text

    FAIL  electrical   19 of 20 items passed, 281 s
            fail pending/*: nothing fails under the pending row pbc_slice:electrical: remove the row
    OPEN  record       18 of 20 items passed, 0 s
    SIGNOFF FAIL pbc_slice (not signed off): 27 passed; failed: electrical; open: record

Every check passed but the stale pending row. The rows
``pbc_slice:electrical`` and ``pbc_slice:record`` were removed, and the
changed figures were written with ``--record`` from a run of the checks that
give them (lock, design, bench, size, placement, routing, parasitics, slack,
power; all passed).

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth run
     - Fifth run
   * - worst slew at FF
     - 330.5 ps (limit 320)
     - within limit
   * - setup WNS
     - +88.8 ps
     - +88.8 ps
   * - hold WNS
     - +10.8 ps
     - +10.8 ps
   * - power
     - 27.6 mW
     - 27.6 mW

Fourth whole run: the rebuild for the top's closure
---------------------------------------------------

``signoff run signoff/pbc_slice.toml -j 6`` on the slice rebuilt from
synthesis at commit 2ea939b with the RTL of 4f61ac6 (assertions armed after
eight reset cycles, which synthesis removes: the netlist has no register of
``pbc_check_arm``) and the flow changes that both levels share (clock nets
held out of the repair on global routes, one fill script). Synthesis gave
18,163 cells. Detailed routing ended at 0 violations. The mean register
clock arrival that the abstract measures fell from 167.7 to 161.7 ps.

.. code-block:: text

    FAIL  electrical   16 of 19 items passed, 222 s
            fail slew/func/FF: 14 pins over; worst u_ctx_pipe/_4845_/A1 0.3305 ns (at most 0.32)
    FAIL  record       18 of 20 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_entry_latency_max_cycles
            fail setup_slack_ns: 0.088786, recorded as 0.065749 (within 0.02)
    SIGNOFF FAIL pbc_slice (not signed off): 27 passed; failed: electrical, record

Every other check passed, gatesim (24 items), rtl, equiv, drc, lvs, ir and
mutants among them. Setup WNS is +88.8 ps, hold WNS +10.8 ps, power 27.6 mW.

The 14 slow pins are loads of one net, ``u_ctx_pipe/net1779``: a BUFx10 at
LVT that the placement repair put in drives 77 AO21 inputs over about 30 um,
and its slew reads 320 to 330 ps at the fast corner on the extracted wires.
The previous layout had no such net. The fix is a slew repair on the routed
slice's extracted parasitics (an ECO stage like the top's), or a tighter
fanout for the repair at placement; neither has run yet, so the slice is not
signed off on this layout. ``record`` fails until a passing run is recorded
with ``--record``.

Second whole run: signed off
----------------------------

``signoff run signoff/pbc_slice.toml -j 4`` on the slice rebuilt from
synthesis at commit 146894b (one tie cell per constant load, a port buffer
after each scan segment's lockup latch, SLVT clock buffers) with the RTL and
bench of 9c8af32 (``runs/gatesim_slice.rst``). Detailed routing ended at 0
violations in 998 s on four threads. A run just before it, with
``--record``, wrote ``runs/signoff.csv`` and failed only on the two pending
rows (electrical, record) that no longer failed, which were then removed.

.. code-block:: text

    SIGNOFF PASS pbc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (ba17e4a)
     - Second run (146894b)
   * - Setup WNS, func and bist, SS
     - +80.9 ps
     - +65.7 ps
   * - Hold WNS, FF (every mode)
     - +7.5 ps
     - +11.4 ps
   * - Clock latency, SS (mean)
     - 246.7 ps
     - 210.9 ps
   * - Clock skew
     - 60.2 ps
     - 51.1 ps
   * - Port register skew
     - 33.2 ps
     - 26.2 ps
   * - Clock slew at typical
     - 35.2 ps
     - 32.7 ps
   * - Static IR drop (limit 0.6%)
     - 0.47% (3.26 mV)
     - 0.47% (3.26 mV)
   * - Power, workload
     - 27.5 mW
     - 27.7 mW, of it 22.2 mW memories (estimate)
   * - Utilization after routing
     - 58.0%
     - 58.0%
   * - Die area (goal 9,070 um2)
     - 9,069.9 um2
     - 9,069.9 um2
   * - Mutants caught
     - 
     - 26 of 30, 18 of 20

The earlier setup margin went to the faster tree: the port budgets count
from the registers' mean clock arrival, which moved 36 ps earlier. The tie
repair added 291 ``TIELOx1`` and 311 ``TIEHIx1`` cells, 256 of them on the
register files' write-mask pins in the memory channels, and routing still
converged. The electrical check reads no slew over the limit.

Mutants that survived the run: 4, 7, 18, 22 (all modules) and 94, 105
(control). They are answered in ``runs/mutants.rst``.

A third whole run (``-j 3``) on the same layout, with the bench of 2531b54
(patch distance sweep) and the memory model of 0fc36f4, again gave
``SIGNOFF PASS pbc_slice: 29 passed`` with the same layout figures; mutants
now 27 of 30 and 18 of 20.

First whole run
---------------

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
