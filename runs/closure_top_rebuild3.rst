Third closure rebuild
=====================

The second closure rebuild (run record "Second closure rebuild of both
levels") left the top with two slew pins, one hold endpoint 0.18 ps short
at FF, and, in flat timing, 115.2 ps of clock skew and -35.8 ps of setup on
two ``scan_out`` ports. This record gives the causes found on that
rebuild's databases, the changes, the trials that decided them, and the
clean-checkout run that follows.

Slice views timed on less capacitance than their SPEF
-----------------------------------------------------

Flat timing's failing path runs from slice 7's scan lockup latch to
``scan_out[15]``. At the top, the slice's slow view gave that arc as
312.9 ps (``g_slice[7].u_slice/clk`` to ``scan_out[1]``); flat timing gave
382 ps for the same cells. The slice alone, at SS on its routed database,
with the abstract's constraints:

.. list-table::
   :header-rows: 1

   * - parasitics
     - ``clkbuf_leaf_22_clk_regs`` load
     - ``clkbuf_1_1__f_clk_regs`` load
     - clk fall to ``scan_out[1]``
   * - ``extract_parasitics``, timed in the same session (as
       ``flow/abstract.tcl`` and ``scripts/handoff.tcl`` did)
     - 9.0 fF
     - 13.0 fF
     - 306.1 ps
   * - sign-off's ``SS.spef`` read with ``read_spef``
     - 18.1 fF
     - 26.5 fF
     - 368.2 ps
   * - ``extract_parasitics``, ``write_spef``, then ``read_spef`` of that
       file in the same session
     - 18.1 fF
     - 26.5 fF
     - 368.2 ps

The SPEF file that the session writes is the same as sign-off's (the first
nets' totals match digit for digit), but the parasitics that the
extraction leaves in the session for timing carry about half the
capacitance. Every view of the slice was therefore early: the slow view's
clock-to-output arcs, and the mean register clock arrival that the top's
tree builds to (161.7 ps, against 197.1 ps read back). The ECO's own
sessions were not affected: they extract in one session, write the SPEF,
and read it in the next.

``flow/abstract.tcl`` and ``scripts/handoff.tcl`` now read the SPEF back
before ``write_timing_model`` (aeeb328). The slice's database and netlist
do not change. The new slow view gives the arc as 360.6 ps at 11.5 fF
(302.0 ps before), and the abstract now also writes the earliest and
latest register arrival (``clock_spread.txt``, 177.3 and 215.1 ps at SS).
The top is rebuilt from synthesis on these views, so its tree targets
508 ps at the slices' registers instead of 469 ps.

The top's touch-up
------------------

The top's ECO (``flow/eco.tcl`` with ``flow/top_eco.tcl``) repairs on the
detailed route stage's wires and then routes every net again from the
guides, since its incremental route stopped with DRT-1231. Its judgement
of long wires and hold therefore rests on wires that it replaces. A new
top-only step, ``flow/top_touchup.tcl``, runs after it in the same final
stage, in three sessions:

- extract: the mission step's database is kept as ``9_eco_mission.odb`` and
  extracted;
- func: loads over 290 ps at SS buffered by the mission step's long-wire
  procedure, ``repair_design``, setup repair if the worst slack is under
  5 ps, hold repair with 5 ps of margin, with only the new and resized
  cells legalized and only the changed nets' wires destroyed;
- shift: shift-mode hold repair with 5 ps of margin (``scan_enable`` free,
  as in the ECO's shift step), then an incremental detailed route. When the
  router stops with DRT-1231, the pin it names is read from its captured
  log, the wires of every net on the cells within 2 um of that pin are
  destroyed, and the route runs again (up to five times); a route that
  ends with violations runs again with the wires of the nets they name
  destroyed (up to three times). Then fill and the hand-off files.

Flat clock skew from the top's own spread
------------------------------------------

In the second rebuild's flat timing the slices' registers arrived between
463.9 and 527 ps and the top's between 426.1 and 541.3 ps; both ends of the
115.2 ps are top registers (the distributor, the allocator and slice 0's
and 4's port registers early; crossbar bank 3's FIFO registers late). Only
85 registers lay under 441.3 ps. A clock step in the func session was
tried (f2949c4): a target 92 ps before the latest register of either level
(a slice's registers are its clock pin's arrival plus
``clock_spread.txt``); a slice whose earliest register is under it gets a
buffer ahead of its clock pin, and each leaf net of the top with a
register under it gets a BUFx4 (SLVT) of its own for its registers up to
10 ps past the target. Its route did not come out clean (below), so the
step was left out (66cf395).

Trials on the second rebuild's mission database
-----------------------------------------------

Each trial ran the touch-up outside make on a copy of that database
(``9_eco_mission.odb`` and its SPEF), with the scripts of the commit named;
sign-off's electrical and slack checks ran on the first one's result with
the second rebuild's slice views.

.. list-table::
   :header-rows: 1

   * - trial
     - slice views
     - result
   * - func and route in one session, no clock step (first form of
       aeeb328)
     - second rebuild's
     - flow: before setup 19.0 ps, hold -0.2 ps, 2 slew pins; 7 long wires
       buffered, 4 hold buffers; 24 nets routed again, 0 violations in one
       attempt. Sign-off: electrical and slack pass (no slew miss, setup
       +9.6 ps, hold +6.9 ps in every mode)
   * - clock step, without the band (first form of b236c91)
     - second rebuild's
     - clk registers 423.4-539.0 ps to 441.1-539.0 ps after three rounds:
       the registers left on a net arrive earlier once the moved ones'
       load is gone
   * - clock step with the 10 ps band (b236c91)
     - second rebuild's
     - 447.1-539.0 ps in one round, setup 15.7 ps, hold 5.0 ps (161 cells,
       329 nets); its shift session (58 hold buffers) stopped in the route
       with DRT-1231 on ``u_allocator/grant_block[41]_reg/SE``, a register
       moved to a new clock leaf net
   * - clock step with the slice window (f2949c4)
     - read back from SPEF
     - setup -41.2 ps before (``scan_out[15]``, the flat path, now seen by
       the top), -1.3 ps after; top registers 449.8-541.8 ps, slices' from
       458.3 ps. The route stopped with DRT-1231 on the same pin, ran again
       with the wires of 151 nets around it destroyed, and ended with 50
       violations (19 shorts, 18 end-of-line keep-outs, on clock skew and
       long-wire nets against the straps)
   * - the same, with the wires of every net within 1 um of a changed
       cell destroyed beforehand (3,713 nets in func, 572 in shift)
     - read back from SPEF
     - the route still stopped with DRT-1231 on the same pin; not pursued
   * - no clock step; func, then shift with hold repair (66cf395)
     - second rebuild's
     - func: 13 cells, 24 nets, hold -0.2 to 6.9 ps, no slew miss; shift
       (``scan_enable`` free): hold -10.4 to 5.4 ps, 5 cells, 10 nets; 0
       violations in one attempt

The clock step therefore stays out of the flow, and the flat skew stays
open: it needs either a route of its changed clock nets that comes out
clean, or the balance built into the tree stage (``flow/top_clock.tcl``),
where the late crossbar bank registers can be reached too. The 50
violations are why a route that ends with violations now runs again on the
nets they name (66cf395), which no trial has exercised yet.

The fourth trial's setup miss is the flat path itself: that database was
built on the early views, and its buffers on the route (three BUFx6f and
the port buffer, 180 ps of slew on one wire) were only resized. The
rebuilt top sees the path from placement on.

The clean-checkout run
----------------------

A clone of main with an empty build folder (``build/`` linked to a new
folder under ``/var/cache``) ran ``make -C flow slice-abstract`` and
``make -C flow top-detail`` from 05:24 UTC. The clone was brought to
aeeb328 before the slice's abstract ran and to b236c91 before the top's
synthesis (its abstract ran again then); the slice stages up to the final
database ran at 5d69884, whose slice inputs those commits do not change.
``make signoff`` followed at 66cf395 from 07:59. The clone had no lock to
compare at first, so the slice's first run reported lock as not
applicable; ``--only lock`` passed once the lock was linked in.

Slice: the netlist and final database are byte-identical to release 1.0's
and the second rebuild's. Sign-off:

.. code-block:: text

    SIGNOFF PASS pbc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  lock         2 of 2 items passed, 0 s          (--only lock, once the lock was linked in)
    ABSTRACT register clock arrival mean 197.1 ps, earliest 177.3 ps, latest 215.1 ps over 4023 registers

Top, at the flow's own figures on the views read back from SPEF (SS and
FF together, estimated wires before extraction):

.. code-block:: text

    PLACE 5_placed worst setup slack -217.8 ps TNS -3859.2 ps     (the slice boundary seen 59 ps later)
    PLACE 5_repaired worst setup slack 4.3 ps TNS 0.0 ps worst hold slack 28.2 ps
    CLOCK column 0: slice registers at 508.2 ps, top registers at 502.8 ps   (469.5 ps before)
    CTS 7_cts_func worst setup slack -2.5 ps TNS -2.5 ps worst hold slack 9.1 ps
    ROUTE 8_repaired worst setup slack -31.1 ps TNS -31.1 ps worst hold slack 9.3 ps
    ROUTE detailed route violations 0
    ECO 9_eco_mission_before worst setup slack -22.4 ps TNS -58.4 ps worst hold slack -1.5 ps
    ECO long wires with loads over 250.0 ps: 136 given a BUFx12f_ASAP7_75t_R, 69 of them halfway along the route
    ECO detailed route violations 0                              (every wire routed again from the guides)
    TOUCHUP 9_touchup_func_before worst setup slack 4.2 ps worst hold slack -26.0 ps slew violations 0
    TOUCHUP 9_touchup_func_repaired worst setup slack 8.2 ps worst hold slack 5.1 ps slew violations 0
    TOUCHUP func: cells added 20, nets to route again 40
    TOUCHUP 9_touchup_shift_before worst setup slack 500.3 ps worst hold slack -2.2 ps
    TOUCHUP shift: cells added 4, nets to route again 8

The mission step's full route moved hold from its 10 ps margin to -26.0 ps
on the wires it ended with, which the touch-up then repaired: the cause
that the touch-up was written for. Its incremental route did not come out
clean:

.. code-block:: text

    TOUCHUP attempt 1: DRT-1231 on g_slice\[2\].u_lane/entry_patch\[14\]_reg/SI, wires destroyed on 303 nets around it
    TOUCHUP attempt 2: DRT-1231 on u_word_xbar/g_bank\[0\].u_fifo.g_slot\[0\].value\[79\]_reg/SI, wires destroyed on 129 nets around it
    TOUCHUP attempt 3: DRT-1231 on u_word_xbar/g_bank\[0\].u_fifo.g_slot\[3\].value\[61\]_reg/SI, wires destroyed on 150 nets around it
    TOUCHUP attempt 4: 86 violations, wires destroyed on 46 of the 46 nets they name
    TOUCHUP attempt 5: 86 violations, wires destroyed on 46 of the 46 nets they name
    TOUCHUP attempt 6: 86 violations, wires destroyed on 46 of the 46 nets they name

Each DRT-1231 came in the second optimization iteration, on a scan input of
a register that the touch-up had not touched, each time in another place,
so destroying the wires around the named pin only moved the stop. Once the
route ran through, the same 86 violations came back after each round that
rerouted the 46 nets they name: the nets keep their global route guides, so
the router meets the same obstacle each time.

The 86 violations lie mostly on M2 to M5 and the V4 and V5 cuts (30 cut
spacing, 21 shorts, 20 end-of-line keep-outs), on the nets of long-wire
buffers (``wire_drive_net_*`` of the mission step, one
``touchup_wire_drive_net_*``) against each other and the straps.

The final stage wrote its database, GDS and netlist. The first ``make
signoff`` was then stopped as the top's sign-off began, since a whole run
(about 90 minutes) could not end within the session, and these ran on the
clone's final databases instead:

.. code-block:: text

    signoff run signoff/graupel_pbc.toml --only electrical,slack,clocks,routing -j 6
    FAIL  electrical   25 of 26 items passed: only "nothing fails under the pending row graupel_pbc:electrical: remove the row"
    FAIL  slack        60 of 61 items passed: only "nothing fails under the pending row graupel_pbc:slack: remove the row"
    FAIL  clocks       25 of 38 items passed
            fail port_skew/func/SS/clk: 0.07512 ns (at most 0.05), g_axi[0].u_axi/awaddr[6]_reg/CLK at 0.5249, mean 0.4498; 2 of 551 port registers over
            fail slew/func/TT: 162.41 ps (at most 60), g_axi[0].u_axi/wdata[14]_reg/CLK; 8 of 8689 pins over
    PASS  routing      6 of 6 items passed
    figures: wire_length_um=4.894e+05 period_ns=1 setup_slack_ns=0.019668 hold_slack_ns=0.00515

    make flat-spef flat-timing level-figures
    FLAT func slow setup WNS 5.3 ps TNS 0.0 ps, 0 failing endpoints: pass
    FLAT func slow hold WNS 37.5 ps TNS 0.0 ps, 0 failing endpoints: pass
    FLAT clock insertion 561.4 ps at g_axi[0].u_axi/awaddr[6]_reg/CLK, limit 595 ps: pass
    FLAT clock skew 122.7 ps (438.7 to 561.4 ps over 40541 clk pins), limit 100 ps: FAIL
    FLAT clock inside a slice 220.8 ps in g_slice[6].u_slice, budget 220 ps: over
    FLAT shift slow setup WNS 516.5 ps, hold WNS 14.2 ps: pass
    FLAT bist slow and tap slow: setup WNS 5.3 ps, hold WNS 37.5 ps: pass
    FLAT func fast hold WNS 5.1 ps: pass
    FLAT shift fast hold WNS 9.8 ps: pass
    FLAT bist fast and tap fast hold WNS 5.1 ps: pass

    make level-figures                (run by hand: flat-timing's failure stops make before it)
    LEVEL design SLVT 6,057 of 216,067 cells (2.8%, top and 8 slices), limit 28%: pass
    LEVEL graupel_pbc SLVT 1,561 of 39,907 cells (3.9%), limit 28%: pass
    LEVEL graupel_pbc chains 2,548 to 2,549 flops over 16 chains, spread 0.04%, limit 2%: pass
    LEVEL result: pass

Slack and electrical therefore pass on the final wires (the pending rows
of the second rebuild are taken off). The flat setup miss on ``scan_out``
is closed (+5.3 ps from -35.8 ps), and flat setup and hold agree with the
top's own timing now that the views carry the slice's real delays. The
latest register in flat timing, and the late port registers in the clocks
check, are the same register of AXI master 0, ``awaddr[6]_reg``, with 8
clock pins of that master at 162 ps of slew at TT. The slow pins hang on
``clknet_3_1__leaf_g_axi[0].u_axi/_496_`` (11 pins, a BUFx12f driver),
which 162 ps suggests is routed far longer than its loads need; whether the
mission step's full route or the touch-up's rounds made it so was not
traced in this session. The skew grew to 122.7 ps since the top's
registers now meet the slices' real latency (508 ps targets) while the
spread of the top's own registers stays. Not run on this database: drc,
the whole sign-off, the gate-level and scan shift simulations.

What is left
------------

- The touch-up's route. The rerouted nets keep their guides, so the same
  violations come back; a round should give them new global routes, or
  the long-wire buffers should be placed so that their wires avoid the
  straps. DRT-1231 on untouched pins came back in each attempt in another
  place.
- Flat skew: the top's own registers spread over about 120 ps; the clock
  step above would need a clean route, or the balance belongs in the tree
  stage.
- The procedures that ``flow/top_touchup.tcl`` shares with ``flow/eco.tcl``
  (net signatures, legalizing only changed cells) are written twice; they
  go into one script at the next rebuild of the slice, since changing
  ``flow/eco.tcl`` reruns the slice's final stage.
