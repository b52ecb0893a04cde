Second closure rebuild of both levels
=====================================

Every stage of both levels ran again in the development machine's build
folder: the slice from synthesis (``make -C flow slice-detail`` and
``slice-abstract`` from 23:47 UTC, because the synthesis script changed),
then ``make signoff`` from 00:46, which built the top from synthesis
through detailed routing and stopped in the top's final stage (below); its
top sign-off, which had begun on the previous final database, was stopped.
A
second ``make signoff`` from 02:41 at commit d7e1e23 ran the final stage
again with the fix and then both sign-offs. Commit a922e1a, which changed
only the pending list and the specification, came before the top's
sign-off began, and that run read it. The build folder was not empty, so
this is not the clean-checkout run that a release needs, but no stage's
result was taken from an earlier session. Each class of release 1.0's top
sign-off (run record "Release 1.0") went into this rebuild where its cause
was known.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Class at release 1.0
     - Cause
     - Change
   * - rtl: 38 registers differ, 15 unmatched, 4 undecided
     - ``opt_mem_widen`` folded the crossbar's ``waiting`` and the
       allocator's ``pending`` arrays into two wide words each, and
       ``memory_bmux2rom`` gave the distributor's span table four flops of
       its own, so register names no longer matched the RTL
     - ``flow/synth.tcl`` runs the coarse steps one by one without those
       two passes (b6c2e0d); the slice's netlist is byte-identical
   * - shift hold -71.1 ps at FF
     - the flow left every register behind a clock gate untimed in shift
       (test enable held at 1), and the RVT delay chains of pclk and tck
       were 63 ps early on average at FF (run record "Top shift hold")
     - SLVT delay chain; the ECO's shift step leaves ``scan_enable`` free
       (``flow/top_eco.tcl``)
   * - func hold -10.5 ps at FF
     - clock slew buffers that the ECO put on the AXI masters' gated
       branches came out later once routed
     - clock nets split only over 65 ps at SS (sign-off allows 60 ps at
       TT); hold repaired with 10 ps
   * - slew, 13 pins up to 442 ps
     - long wires from the control region to the ``apb_prdata`` port
       buffers and from the AXI masters to their ports, behind BUFx2
     - a BUFx12f halfway along the global route of each one-load long
       wire, outside the slices, and one beside the driver
   * - port register skew 71.8 ps
     - AXI master 0's gated registers late
     - clock gates fed early (8a0af27), fewer clock slew splits
   * - ir 1.86% and drc M9.W.5
     - bumped M9 straps 6.0 um wide
     - groups of five 1.8 um straps, M8 every 7.2 um (run record "Top IR
       drop")

The top's detailed routing and ECO routing moved to eight threads, and its
ECO's mission step routes every net again from the guides (below).

Stages
------

Slice: synthesis to the final database reproduced release 1.0 exactly
(``1_synth.v``, ``6_final.odb`` and ``6_final.v`` have the release's MD5
sums), and its sign-off in this run passed:

.. code-block:: text

    SIGNOFF PASS pbc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top, at the flow's own figures (SS and FF together, estimated wires before
extraction):

.. code-block:: text

    synthesis 32,741 cells (32,660 with the old script)
    PLACE 6_place worst setup slack -2.5 ps TNS -2.5 ps worst hold slack 28.2 ps failing endpoints 1
    CLOCK pclk registers at 471.9 ps, target 469.0 ps (SLVT chain, 15.5 ps a stage at SS)
    CTS 7_cts_func worst setup slack -7.2 ps TNS -7.2 ps worst hold slack 9.5 ps failing endpoints 1
    ROUTE 8_repaired worst setup slack -3.1 ps TNS -3.1 ps worst hold slack 7.9 ps failing endpoints 1
    ROUTE detailed route violations 0   (2,099 s on eight threads)
    ECO 9_eco_shift_before worst setup slack 463.9 ps TNS 0.0 ps worst hold slack -67.2 ps failing endpoints 0
    ECO 9_eco_mission_before worst setup slack -3.2 ps TNS -3.2 ps worst hold slack -0.0 ps failing endpoints 1
    ECO long wires with loads over 250.0 ps: 141 given a BUFx12f_ASAP7_75t_R, 71 of them halfway along the route
    ECO clock nets with sinks over 65.0 ps: 3, buffers added: 12

The first final stage stopped in the third pass of the ECO's incremental
detailed route:

.. code-block:: text

    [ERROR DRT-1231] Pin g_slice\[3\].u_lane/prefix_table\[1\]_reg/D does not have access point

The ECO had not touched that net. The router's error names no pin that a
script could read, so the top's mission step now destroys every wire ahead
of the route and routes from the kept global route guides (d7e1e23), and
the final stage ran again.

The second final stage routed every net from the guides in about 25
minutes on eight threads, to 0 violations:

.. code-block:: text

    ECO wires destroyed on 39203 nets ahead of the detailed route
    ECO detailed route violations 0

Top sign-off
------------

``signoff run signoff/graupel_pbc.toml -j 6`` from ``make signoff``, with
the top's rows taken off the pending list beforehand:

.. code-block:: text

    PASS  rtl          6 of 6 items passed, 1091 s
    FAIL  electrical   21 of 25 items passed, 808 s
            fail slew/func/SS: 2 pins over; worst output151/A 0.3493 ns (at most 0.32), output169/A 0.3419 ns (at most 0.32)
    FAIL  slack        56 of 60 items passed, 813 s
            fail hold/func/FF: -0.000181 ns (at least 0), g_axi[2].u_axi/outstanding[6]_reg/QN to g_axi[2].u_axi/skid_valid_reg/SI; 1 of 18309 endpoints miss, by 0.000181 ns in all
    PASS  clocks       38 of 38 items passed, 2061 s
    PASS  ir           2 of 2 items passed, 2082 s
    PASS  gatesim      24 of 24 items passed, 2090 s
    PASS  mutants      2 of 2 items passed, 4289 s
    PASS  drc          3 of 3 items passed, 5431 s
            note: the deck ran on 226 of the die's 1128 windows; --seed draws others
    SIGNOFF FAIL graupel_pbc (not signed off): 27 passed; failed: slack, electrical, record; not applicable: frozen, antenna, rebuilt, faults

The same slew and hold items fail in the shift, bist and tap modes. Port
register skew read 36.3 ps at SS (limit 50), clock sink slew 57.1 ps at TT
(limit 60), and the static drop 1.38% on each rail.

Every check but electrical, slack and record passed, rtl, ir, clocks, lvs
and gatesim among them. The two slew pins are ``apb_prdata`` port buffers
that the ECO had not given a buffer. It judged the long wires on the
routes of the detailed routing stage, where these two read under 250 ps,
and then routed every net again from the guides, which made them 205 and
159 um long behind BUFx2 drivers. The hold miss is one scan input of an
AXI skid register at FF, 0.18 ps short, after the same reroute. The top's
figures were written by a run with ``--record`` beside it and then taken
out of ``runs/signoff.csv`` again, because the top's row is recorded once
its run passes.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0
     - Second rebuild
   * - setup (func, SS)
     - +10.0 ps
     - +9.7 ps
   * - hold, shift FF / TT / SS
     - -71.1 / -32.9 / -10.9 ps
     - -0.18 / +9.9 / +17.1 ps
   * - hold, func FF / TT
     - -10.5 / -2.1 ps
     - -0.18 / +9.9 ps
   * - slew pins over 320 ps
     - 13, worst 442 ps
     - 2, worst 349.3 ps
   * - port register skew, SS
     - 71.8 ps
     - 36.3 ps
   * - IR drop
     - VSS 1.86%
     - VSS 1.38%, VDD 1.38%
   * - drc
     - 19 markers of M9.W.5
     - 0 markers (258 rules, 226 of 1,128 windows)
   * - rtl
     - 38 differ, 15 unmatched, 4 undecided
     - every register proved
   * - power
     - 238.2 mW
     - 237.4 mW

Flat timing and the project's scripts
-------------------------------------

``make flat-spef flat-timing level-figures`` on the same databases, run on
its own while the top's sign-off went on; the same step of ``make
signoff`` was stopped after the sign-off ended, since it repeats this run:

.. code-block:: text

    FLAT func slow setup WNS -35.8 ps TNS -37.8 ps, 2 failing endpoints: FAIL
    FLAT func slow hold WNS 19.8 ps TNS 0.0 ps, 0 failing endpoints: pass
    FLAT clock insertion 541.3 ps at u_word_xbar/g_bank[3].u_fifo.g_slot[5].value[40]_reg/CLK, limit 595 ps: pass
    FLAT clock skew 115.2 ps (426.1 to 541.3 ps over 40541 clk pins), limit 100 ps: FAIL
    FLAT clock port to slice pin 294.3 ps at g_slice[6].u_slice, budget 350 ps: within
    FLAT clock inside a slice 220.8 ps in g_slice[6].u_slice, budget 220 ps: over
    FLAT shift slow setup WNS 457.9 ps TNS 0.0 ps, 0 failing endpoints: pass
    FLAT shift slow hold WNS 22.9 ps TNS 0.0 ps, 0 failing endpoints: pass
    FLAT func fast hold WNS -0.2 ps TNS -0.2 ps, 1 failing endpoints: FAIL
    FLAT shift fast hold WNS 8.5 ps TNS 0.0 ps, 0 failing endpoints: pass
    LEVEL design SLVT 5,990 of 216,748 cells (2.8%, top and 8 slices), limit 28%: pass
    LEVEL graupel_pbc chains 2,548 to 2,549 flops over 16 chains, spread 0.04%, limit 2%: pass
    LEVEL result: pass

The bist and tap modes read as func at both corners. ``flat-timing``
returned a failure, so ``make`` stopped ahead of ``level-figures``, which
was then run on its own.

Flat skew fell from 176.1 to 115.2 ps with the clock gates fed early and
fewer clock slew splits, and the latest register from 593.9 to 541.3 ps.
The func and bist setup misses are two ``scan_out`` ports, timed in those
modes by the SDC's output budget from the slices' scan lockup latches
across the die.

``python3 scripts/scan_shift_sim.py graupel_pbc`` on the final netlists of
both levels (67 minutes in Icarus): every chain shifts with its inversions.
The cut copy was not run again on this netlist; release 1.0's cut copies
failed the cut chain only.

.. code-block:: text

    CHAIN 0 cycles 2549 parity 1 checked 2613 errors 0 pass
    CHAIN 8 cycles 2547 parity 0 checked 2615 errors 0 pass
    SCAN SHIFT PASS 16 chains
    scan_shift_sim: 16 chains, 5162 shift cycles, compile 59 s, run 3942 s

Next
----

The top's ECO must judge its long wires and hold on the routes it ends
with. A trial on this rebuild's routed database, outside ``make``, with the
long wire limit at 200 ps and hold repaired with 15 ps (422 long wires given
a buffer instead of 141), then ``signoff run --only electrical,slack``:
every slew item passed, but setup missed by 1.1 ps (``axi0_wready`` to a
clock gate enable of AXI master 0), func hold at FF by 3.2 ps and shift
hold at FF by 11.4 ps on 10 endpoints from ``u_apb_regs`` to
``u_core_ctl``. The shift step's repair and the mission step's judgement
both rest on routes that the full reroute then replaces. The next rebuild
should therefore route in full first and repair after it: either the
mission step's route runs incrementally again, with the nets around a pin
that the router finds without access point rerouted (the router reports the
pin only in its log), or a second extraction and repair session follows the
full route within the final stage.
