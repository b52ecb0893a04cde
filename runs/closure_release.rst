Closure release run
===================

Both levels are signed off. ``make signoff RECORD=--record`` on a clean
clone of 8409729 with an empty build folder rebuilt the slice and the top
from synthesis to GDS, with the ECO and the touch-up, and gave SIGNOFF
PASS at ``pbc_slice`` and at ``graupel_pbc``. Flat timing, flat skew and
insertion, the level figures and the scan shift simulations of both levels
pass on the same databases.

Commit 8409729 differs from c3f1f3c (the port skew step, run record
"Fourth closure rebuild of the top") only in the README, a run record,
``runs/runs.csv`` and the pending list, from which the top's record row was taken before the
run began.

The run
-------

Started at 17:56 UTC on 6 threads (4 for detailed routing), with the
slice's sign-off beside the top's layout (``make -j 2``), as the
``signoff`` target does. The scan shift simulations, ``make handoff`` and
``make picture-top`` ran on the same build folder once the top's final
stage was done.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (UTC)
     - Result
   * - Slice, synthesis to final stage
     - 17:56 to 18:34
     - detailed route 18 min, final stage 13 min
   * - Slice views
     - 18:34 to 18:36
     -
   * - Slice sign-off
     - beside the top's layout
     - SIGNOFF PASS, 29 checks
   * - Top, synthesis to detailed route
     - 18:36 to 19:35
     - detailed route 26 min, 0 violations
   * - Top, final stage (ECO and touch-up)
     - 19:35 to 20:23
     - 48 min, 0 violations after its last route
   * - Top sign-off
     - 20:24 to 21:37
     - SIGNOFF PASS, 29 checks
   * - Flat extraction, flat timing, level figures
     - 21:37 to 22:02
     - pass (below), ``make signoff`` exit 0

Every database up to the top's mission ECO has the same MD5 sum as the
fourth rebuild's (slice ``6_final.odb`` and ``6_final.v``, top
``1_synth.v``, ``6_place.odb``, ``9_eco_mission.odb``), and the top's
final netlist is the same as the port skew trial's. The rebuild from an
empty folder therefore reproduces those runs exactly at a fixed thread
count.

The top's final stage, from its log:

.. code-block:: text

    ECO 9_eco_mission_before worst setup slack 5.6 ps TNS 0.0 ps worst hold slack 9.6 ps failing endpoints 0
    ECO long wires with loads over 250.0 ps: 153 given a BUFx12f_ASAP7_75t_R, 87 of them halfway along the route
    ECO clock nets with sinks over 65.0 ps: 1, buffers added: 3
    ECO detailed route violations 0
    TOUCHUP 9_touchup_func_before worst setup slack 17.5 ps worst hold slack -2.8 ps slew violations 0
    TOUCHUP port registers of clk: 565, mean arrival 462.3 ps, 4 leaves delayed
    TOUCHUP 9_touchup_func_repaired worst setup slack 17.5 ps worst hold slack 7.6 ps slew violations 0
    TOUCHUP 9_touchup_shift_repaired worst setup slack 519.5 ps worst hold slack 6.6 ps slew violations 0
    TOUCHUP incremental route of 24 nets: 0 violations

Sign-off
--------

.. code-block:: text

    SIGNOFF PASS pbc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 4164 s
    PASS  levels       1 of 1 items passed      (pbc_slice: build/signoff/pbc_slice/report.json says PASS)
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS graupel_pbc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pbc_slice``
     - ``graupel_pbc``
   * - Setup slack, worst mode and corner
     - +88.8 ps
     - +14.9 ps (func, SS, ``patch_data[77]`` to ``u_patch_in/ready_reg``)
   * - Hold slack, worst mode and corner
     - +10.8 ps
     - +7.6 ps (FF, crossbar bank slot to slot)
   * - Worst slew (limit 320 ps)
     - 262.0 ps at SS
     - 286.1 ps at SS
   * - Clock sink slew at TT (limit 60 ps)
     - 30.4 ps
     - 56.7 ps
   * - Port register skew of clk at SS (limit 50 ps)
     - 23.2 ps
     - 44.4 ps (32.9 ps at TT, 26.4 ps at FF)
   * - IR drop (limit 0.6% at the slice, 1.8% at the top)
     - VSS 0.47%, VDD 0.41%
     - VSS 1.38%, VDD 1.38%
   * - Router violations, DRC (226 of 1,128 windows)
     - 0
     - 0
   * - Power at the workload (TT)
     - 27.6 mW
     - 237.6 mW, the slices included
   * - Cells at synthesis (sign-off's count)
     - 18,163
     - 32,733
   * - Die area (goal)
     - 9,069.9 um2 (9,160)
     - 111,862 um2 (113,000)

Flat timing and the project's own scripts
-----------------------------------------

``make flat-spef flat-timing level-figures``, the last step of the
target, on the run's final databases:

.. code-block:: text

    FLAT func slow setup WNS 17.5 ps TNS 0.0 ps, 0 failing endpoints: pass
    FLAT func slow hold WNS 25.5 ps TNS 0.0 ps, 0 failing endpoints: pass
    FLAT clock insertion 512.9 ps at g_axi[0].u_axi/skid_addr[3]_reg/CLK, limit 595 ps: pass
    FLAT clock skew 86.0 ps (426.8 to 512.9 ps over 40541 clk pins), limit 100 ps: pass
    FLAT clock inside a slice 221.1 ps in g_slice[2].u_slice, budget 220 ps: over
    FLAT shift slow setup WNS 524.3 ps, hold WNS 11.4 ps: pass
    FLAT bist slow and tap slow: setup WNS 17.5 ps, hold WNS 25.5 ps: pass
    FLAT func, bist and tap fast hold WNS 5.8 ps: pass
    FLAT shift fast hold WNS 9.3 ps: pass
    LEVEL design SLVT 6,020 of 215,940 cells (2.8%, top and 8 slices), limit 28%: pass
    LEVEL graupel_pbc die 466.56 x 239.76 um, aspect 1.95:1, target 2.0:1 within 10%: pass
    LEVEL channels 10.80 to 10.80 um between slices in 2 rows of 4, limit 12 um: pass
    LEVEL graupel_pbc chains 2,548 to 2,549 flops over 16 chains, spread 0.04%, limit 2%: pass
    LEVEL result: pass
    make signoff exit 0

Against the fourth rebuild's databases, flat skew falls from 95.4 to
86.0 ps: the touch-up's port skew step delays the earliest registers of
the top (417.2 ps before, 426.8 ps now). Flat setup is 17.5 ps against
19.6 ps; its worst path was not compared with the fourth rebuild's.

The scan shift simulations ran on the same final netlists:

.. code-block:: text

    python3 scripts/scan_shift_sim.py pbc_slice
    SCAN SHIFT PASS 2 chains
    scan_shift_sim: 2 chains, 4080 shift cycles, compile 4 s, run 235 s

    python3 scripts/scan_shift_sim.py graupel_pbc
    SCAN SHIFT PASS 16 chains
    scan_shift_sim: 16 chains, 5162 shift cycles, compile 39 s, run 3334 s

``make handoff`` wrote both levels' GDS, LEF, netlist, every mode's SDC,
and Liberty and SPEF at the slow, typical and fast corners, one corner a
session, in 6 minutes.

What was not run
----------------

- ``signoff run --release`` was not run at either level in this run.
- The cut-chain copy of the top's scan shift simulation was not run again
  (it failed the cut chain only on release 1.0's netlists).
- The open items of the README's list stand as they are. The slice's
  timing views are the same as in the fourth rebuild, so the setup arc at
  ``scan_in[1]`` is still 33 ps short of flat timing's figure.
