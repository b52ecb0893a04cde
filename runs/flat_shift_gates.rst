Flat shift timing behind clock gates
====================================

The flat shift session read the shift SDC, which holds ``scan_enable`` at 1
by case analysis. ``scan_enable`` is also the test enable of every clock
gate, and OpenSTA passes no rising edge through a gate whose test enable is
held at 1, so every register behind a gate and every lockup latch clocked
from one went untimed there, and the script did not notice. The top's own
sign-off reads the slice's mission view and the slice's sign-off sees only
its own side, so shift hold at the fast corner across the chain crossings
between the slices and the top was judged by nothing.

``scripts/flat_timing.tcl`` now lifts the case on ``scan_enable`` in shift
and holds the SE pin of every scan flop at 1 instead (spare flops aside), as
``flow/check_constraints.tcl`` does. In every mode it then requires both
clock edges at every register and latch clock pin, and fails on any pin
without them. Spare flops, whose clock sits on their group's tie net, are
counted apart.

We ran both versions on the databases of release 1.2, rebuilt from an empty
folder on this machine from 7c6b58d (the slice's views came out byte for
byte equal to the committed ones), with ``make flat-spef`` and the command
lines of ``make flat-timing``:

.. code-block:: text

    old:  FLAT shift fast unclocked register and latch clock pins: 34353 of 41271 (894 spare pins apart): FAIL
    old:  FLAT shift fast hold WNS 8.8 ps TNS 0.0 ps, 0 failing endpoints: pass
    new:  FLAT shift: scan_enable free, SE held at 1 on 40276 scan flops
    new:  FLAT shift fast unclocked register and latch clock pins: 0 of 41271 (894 spare pins apart): pass
    new:  FLAT shift fast hold WNS 5.8 ps TNS 0.0 ps, 0 failing endpoints: pass

The old session, given the new check, leaves 34,353 of the 41,271 clock
pins without a rising edge, which is the weakness the check now catches.

.. list-table::
   :header-rows: 1

   * - Session
     - Shift setup, SS
     - Shift hold, SS
     - Shift hold, FF
     - Unclocked pins
   * - release 1.2, old script (run record "Release 1.2")
     - not recorded
     - not recorded
     - +8.8 ps
     - not checked (34,353 with the new check)
   * - release 1.2 databases, new script
     - +529.8 ps
     - +12.3 ps
     - +5.8 ps
     - 0

The worst shift hold at the fast corner is now a path inside the top, from
``g_axi[0].u_axi/awaddr[8]_reg`` to ``g_axi[0].u_axi/skid_addr[16]_reg``,
both behind a clock gate. The func, BIST and TAP sessions give the release's
figures again with the new check (setup +12.3 ps at SS, hold +5.8 ps at FF,
0 unclocked pins each), so nothing in this layout needed a repair.

The new fault entry ``unclocked_register`` ties the clock pin of
``u_core_ctl/tiles_x[0]_reg`` (behind the configuration clock gate) low in
the top's netlist. On the same databases the shift session at the fast
corner then printed ``unclocked register and latch clock pins: 1 of 41271``
and ``FLAT result shift fast: FAIL (1 missed)``. The entry is release-only,
like the other flat timing fault, so sign-off plants it in release runs.

Not run: the new script on the release 1.3 layout, which follows in its own
run record.
