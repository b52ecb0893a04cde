Release 1.0
===========

Release 1.0 is commit e60a643. The slice is signed off.
The top is not: its sign-off fails on hold, slew, port register skew, IR drop,
M9 width (drc) and the rtl check, and flat timing misses skew, setup by 1.5 ps and fast-corner
hold. The open classes are listed at the end.

Runs
----

The release run is ``make signoff`` followed by ``make handoff``, started at
18:18:49 UTC on a clean clone of e60a643 with an empty ``build/``, on 6
threads (4 for detailed routing). Stage times come from the stamps:

.. list-table::
   :header-rows: 1

   * - Level
     - Stages
     - Result
   * - ``pbc_slice``
     - synthesis to routed layout, ECO and views in about 40 minutes
       (detailed route 20 minutes, 0 violations; ECO 1 slew buffer and 5
       clock buffers, 0 violations)
     - 18,163 cells at synthesis
   * - ``graupel_pbc``
     - synthesis to routed layout and ECO (detailed route 58 minutes, 0
       violations; ECO 8 shift hold endpoints, 13 slew nets, 102 clock slew
       buffers, 76 hold endpoints, 311 nets routed again, 0 violations)
     - 32,652 cells at synthesis (sign-off's count)

A second copy of the same commit (a clone of e60a643 with the slice of the
same inputs) ran ahead of the release run. Its slice ``9_route.odb`` and its
top's ``1_synth.v`` and ``9_route.odb`` have the same MD5 sums as the release
run's, so the two builds are the same. The copy's databases carried the runs
that the release run does not make: ``signoff run --release`` at both levels,
the scan shift simulations and the level figures.

Slice
-----

In the release run (``make signoff``):

.. code-block:: text

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS pbc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/pbc_slice.toml --release -j 4`` on the copy:

.. code-block:: text

    SIGNOFF PASS pbc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +88.8 ps, hold +10.8 ps, 27.6 mW, 18,163 cells at synthesis. The
scan shift simulation (``scripts/scan_shift_sim.py pbc_slice``) on the final
netlist passes both segments, and the cut copy fails the cut one:

.. code-block:: text

    CHAIN 0 cycles 2008 parity 0 checked 2072 errors 0 pass
    CHAIN 1 cycles 2008 parity 0 checked 2072 errors 0 pass
    SCAN SHIFT PASS 2 chains
    (--cut 1) CHAIN 1 cycles 2008 parity 0 checked 2072 errors 2072 FAIL
    (--cut 1) SCAN SHIFT FAIL 1 of 2 chains

Top
---

``signoff run signoff/graupel_pbc.toml --release -j 6`` on the copy. Every
other check passed (lock, size, placement, design, structure, grid,
crossings, equiv, macros, coverage, lvs, parasitics, corners, power,
routing, bench, exceptions, constrained, sdc, mutants, levels, goals):

.. code-block:: text

    FAIL  electrical   13 of 25 items passed
            fail slew/func/SS: 13 pins over; worst output175/A 0.4422 ns (at most 0.32), output166/A 0.4037 ns (at most 0.32)
            fail slew/func/FF: 5 pins over; worst output175/A 0.3661 ns (at most 0.32), g_axi[3].u_axi/_891_/SE 0.3403 ns (at most 0.32)
    FAIL  slack        51 of 60 items passed
            fail hold/func/TT: -0.002077 ns (at least 0), apb_pwdata[3] to u_apb_regs/tiles_x[3]_reg/D; 2 of 18317 endpoints miss
            fail hold/func/FF: -0.010505 ns (at least 0), g_axi[0].u_axi/awaddr[6]_reg/QN to g_axi[0].u_axi/skid_addr[4]_reg/SI; 7 of 18317 endpoints miss
            fail hold/shift/SS: -0.010946 ns (at least 0), apb_pwdata[3] to u_apb_regs/tiles_x[3]_reg/D; 2 of 18349 endpoints miss
            fail hold/shift/TT: -0.032927 ns (at least 0), u_apb_regs/config_data[36]_reg/QN to u_core_ctl/buffer_base[0]_reg/D; 34 of 18349 endpoints miss
            fail hold/shift/FF: -0.071132 ns (at least 0), u_apb_regs/config_data[36]_reg/QN to u_core_ctl/buffer_base[0]_reg/D; 84 of 18349 endpoints miss
    FAIL  clocks       29 of 38 items passed
            fail port_skew/func/SS/clk: 0.071815 ns (at most 0.05), g_axi[0].u_axi/awaddr[7]_reg/CLK at 0.5067, mean 0.4349; 15 of 551 port registers over
    FAIL  ir           1 of 2 items passed
            fail drop/VSS: 1.8597 % (at most 1.8), 13 mV at g_slice[2].u_slice (290.544, 51.813)
    FAIL  gatesim      24 of 25 items passed
            fail pending/*: nothing fails under the pending row graupel_pbc:gatesim: remove the row
    FAIL  rtl          5 of 6 items passed
            fail registers: 38 of 8616 registers' next states differ from the RTL: u_allocator.pending_nonzero[1], u_word_xbar.waiting[1][0], ...
    FAIL  drc          3 of 4 items passed
            fail rule/M9.W.5: 19 of 'Max. width of M9 : 2000nm' at (338.08, 119.88) in graupel_pbc, (313.08, 119.88) in graupel_pbc, (288.08, 119.88) in graupel_pbc and 16 more; stock blocks have none
            note: the deck ran on 226 of the die's 1128 windows; --seed draws others
    SIGNOFF FAIL graupel_pbc (not signed off): 22 passed; failed: gatesim, rtl, ir, drc, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

Setup WNS is +10.0 ps, hold WNS -71.1 ps, power 238.2 mW. Setup passes in every mode at every corner; the wready path of a05a0aa
(-40.5 ps) is gone with the AXI skid register. Against a05a0aa:

.. list-table::
   :header-rows: 1

   * - Class
     - a05a0aa
     - Release 1.0
   * - func setup, SS
     - -40.5 ps
     - met
   * - shift hold
     - -150.3 ps, 91 endpoints
     - -71.1 ps at FF, 84 endpoints; -32.9 ps at TT; -10.9 ps at SS
   * - func hold
     - -14.6 ps at FF
     - -10.5 ps at FF (7 endpoints, AXI skid scan inputs); -2.1 ps at TT
   * - slew
     - 16 pins, 386 ps (lane outputs)
     - 13 pins, 442 ps at SS (``apb_prdata`` port buffers' inputs, one AXI
       clock gate's SE)
   * - pclk sink slew, TT
     - 144 ps
     - met
   * - port register skew, SS
     - 65.2 ps
     - 71.8 ps (AXI master 0's address registers late)
   * - IR drop
     - 4.89% VSS, 3.84% VDD
     - 1.86% VSS, VDD met
   * - gatesim
     - failed in its first cycle
     - passes (only the stale pending row fails)
   * - rtl
     - 253 distributor registers unproved
     - 38 registers whose next state differs; the check's ``points.txt``
       lists 23 points that differ (20 bits of the crossbar's bank 1
       ``waiting`` vector, two bits of the allocator's ``pending``,
       ``pending_nonzero[1]``), 15 unmatched and 4 undecided

The drc miss comes from the grid redesign of 7d7b26e: its bumped M9 straps
are 6.0 um wide, and the deck allows 2.0 um on M9. The deck ran on a sample
of windows, so the 19 markers are not the whole count. Every bumped strap
is affected, and the IR figure above rests on those straps. With
``--release`` every pending item fails too, record among them.

The gatesim check fails only because its pending row is still listed: every
one of its 24 runs passes, the March C- BIST through the TAP on the final
netlist among them. The rtl check's differing registers have not been
read yet. The equiv check, which compares the final netlist with the
synthesized one, passes, so the difference lies between the RTL as the
check reads it and synthesis.

Tests on the final netlists
---------------------------

The gatesim check ran the bench's twelve runs from four starts each on the
final netlists (48 runs). Each passes, among them ``tap_bist,bist_fault``
(March C- on all 40 SRAMs started and read through the TAP, then a planted
fault in one memory of each type):

.. code-block:: text

    [42045000] test tap_bist,bist_fault: 42045 clk cycles, 500 patches accepted, 3129 entries, 0 checks failed
    BENCH PASS

The bench prints only its summary, so the memories, ports and status words
it checked are not in the log. ``scripts/scan_shift_sim.py graupel_pbc``
shifted all 16 chains through the final netlists of both levels in Icarus
(5,162 shift cycles, 80 minutes on a loaded machine), and the copy with the
scan input of ``g_axi[0].u_axi/wdata[34]_reg`` opened (``--cut 5``) fails
that chain only:

.. code-block:: text

    CHAIN 0 cycles 2549 parity 1 checked 2613 errors 0 pass
    CHAIN 8 cycles 2547 parity 0 checked 2615 errors 0 pass
    CHAIN 15 cycles 2548 parity 0 checked 2614 errors 0 pass
    SCAN SHIFT PASS 16 chains
    (--cut 5) CHAIN 5 cycles 2549 parity 1 checked 2613 errors 2613 FAIL
    (--cut 5) SCAN SHIFT FAIL 1 of 16 chains

Chains 0 to 7 invert (parity 1), chains 8 to 15 do not.

Flat timing and level figures
-----------------------------

``make flat-spef flat-timing level-figures`` on the copy:

.. code-block:: text

    FLAT func slow setup WNS -1.5 ps TNS -1.5 ps, 1 failing endpoints: FAIL
    FLAT func slow hold WNS 1.2 ps TNS 0.0 ps, 0 failing endpoints: pass
    FLAT clock insertion 593.9 ps at g_axi[0].u_axi/skid_addr[3]_reg/CLK, limit 595 ps: pass
    FLAT clock skew 176.1 ps (417.8 to 593.9 ps over 40545 clk pins), limit 100 ps: FAIL
    FLAT clock port to slice pin 284.6 ps at g_slice[6].u_slice, budget 350 ps: within
    FLAT clock inside a slice 220.9 ps in g_slice[6].u_slice, budget 220 ps: over
    FLAT shift slow hold WNS 24.0 ps TNS 0.0 ps, 0 failing endpoints: pass
    FLAT func fast hold WNS -11.0 ps TNS -23.8 ps, 8 failing endpoints: FAIL
    FLAT shift fast hold WNS -1.5 ps TNS -1.5 ps, 1 failing endpoints: FAIL
    LEVEL design SLVT 6,054 of 216,360 cells (2.8%, top and 8 slices), limit 28%: pass
    LEVEL graupel_pbc die 466.56 x 239.76 um, aspect 1.95:1, target 2.0:1 within 10%: pass
    LEVEL graupel_pbc chains 2,548 to 2,549 flops over 16 chains, spread 0.04%, limit 2%: pass
    LEVEL result: pass

The bist and tap modes read the same as func. The flat skew grew from
124.6 ps at a05a0aa to 176.1 ps. The latest registers are the AXI masters'
gated payload registers, behind the 102 clock slew buffers that the ECO
added. The earliest are top registers at 418 ps.

Hand-off views
--------------

``make handoff`` on the copy's databases (the same as the release run's)
wrote every file of both levels in 7 minutes: GDS, LEF, Liberty and SPEF at
the slow, typical and fast corners, the netlist and every mode's SDC.

.. code-block:: text

    HANDOFF pbc_slice slow written to /work/main/build/handoff/pbc_slice
    HANDOFF graupel_pbc fast written to /work/main/build/handoff/graupel_pbc
    HANDOFF complete in build/handoff

The release run itself had finished both layouts and the slice's sign-off
when this record was written. Its top sign-off had reached the same
results as the copy for every check that had ended: electrical, slack,
clocks, ir and rtl open on their pending rows, gatesim failing on its stale
row, and the other 19 passing. Its mutants and drc checks, flat timing and
hand-off steps had not ended, so their figures here come from the copy.

Open classes
------------

- Shift hold at the fast and typical corners, between the pclk and clk
  trees (``u_apb_regs`` to ``u_core_ctl``). The pclk and tck trees are
  delayed at their ports by RVT buffers and the clk tree is SLVT, so the
  trees meet at the slow corner only. The delay chain should use the tree's
  own Vt, or the shift hold repair should run at every corner.
- Hold at FF on the AXI skid registers' scan inputs (7 endpoints, 10.5 ps)
  and at TT from ``apb_pwdata`` (2.1 ps). The flow repairs hold at the slow
  and fast corners only.
- Slew at the ``apb_prdata`` port buffers: their inputs are long wires from
  the control region at the spine's west end to pins spread along the south
  edge.
- Port register skew and flat skew: the AXI masters' gated registers. The
  gate feed of commit 8a0af27 (run record "Late gated branches in the top's
  register trees") is not in this release.
- IR drop on VSS 1.86% against 1.8%, under slice 2, and the M9 straps
  over the deck's 2.0 um width limit (``flow/top_grid.tcl`` draws 6.0 um).
  Split straps of at most 2.0 um must carry the same current.
- rtl: 38 registers whose next state differs, not yet read.
- Flat setup -1.5 ps (func, one endpoint) and the slice's tree 0.9 ps over
  its 220 ps budget in flat timing.
