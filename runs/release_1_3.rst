Release 1.3
===========

Release 1.3 is commit b1f87f2. It is a base change that mends five items
of release 1.2 (ca4b848), each with a test that failed before the mend:

- the allocator holds its grants in the cycles in which a configuration
  transfer (START, FLUSH, a ``BUFFER_LIMIT`` write, the reload) reaches
  it, so no block index is granted twice (bench ``test=allocator,
  transfer_sweep``, assertion ``a_pointer_step``);
- ``STATUS`` crosses into ``pclk`` as one 3-bit Gray-stepped phase of the
  core, so a read or a command check sees only states of the interface's
  sequence (assertions ``a_status_one_bit``, ``a_command_busy`` and
  ``a_flush_done_closed``);
- a tile's stream starts at an offset that mixes every bit of its local
  index, so an even sweep of 28-bit codes keeps above 7.6 entries a cycle
  (bench ``test=rowsweep,even_sweep``);
- flat timing in shift times every register behind a clock gate, and every
  mode fails on a register or latch clock pin without both clock edges
  (planted fault ``unclocked_register``);
- the top's supply comes from one 50 um bump array centred on the die,
  with the rails alternating, on an even M9 mesh of both rails.

Beside them, the memory clock gates have their final size from synthesis,
each session of ``flow/views.tcl`` writes its own copy of the model SDCs,
and the top's touch-up splits slow clock leaves again on its final wires
(run records "Slice ECO route beside the memory clock gates" and "Release
1.3 trial"). The specification, section "RTL freeze", lists the RTL
changes. Limits, targets and outlines are those of release 1.2.

b1f87f2 differs from 411af55, the commit that the layouts were built
from, only in the top's committed hand-off views (``views/graupel_pbc/``),
which are this run's own, so that ``rebuilt`` judges main's top. No stage
input differs.

The run
-------

A clean clone of 411af55 in ``/var/cache``, with ``build/`` linked to an
empty folder under ``/var/cache``, ran on 2026-12-27 (UTC) at the thread
counts that the Makefiles pin (six; four for the slice's detailed route,
eight for the top's). The run followed release 1.1's two halves:
``make signoff-build RELEASE=--release``, then the top's views committed
(b1f87f2), the clone moved to b1f87f2 by a fast-forward pull, and
``make signoff-judge RELEASE=--release``.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (UTC)
     - Result
   * - slice, synthesis to final stage, then its views (abstract stage)
     - 18:23 to 18:43
     - detailed route 9 min, final stage 5 min
   * - slice hand-off, view comparison, ``--release`` sign-off and scan
       shift simulation, beside the top's layout
     - 18:43 to 18:54
     - ``VIEW PASS``; SIGNOFF PASS, 30 checks, ``lock`` N/A; ``SCAN SHIFT
       PASS 2 chains``
   * - top, synthesis to final stage
     - 18:43 to 19:34
     - 51 min; detailed route 12 min, final stage 25 min
   * - the slice's ``--release`` sign-off again, with the lock folder
       beside the clone (its own ``--out``)
     - 19:10 to 19:35
     - SIGNOFF PASS, 31 checks
   * - top hand-off views
     - 19:34 to 19:50
     - committed as b1f87f2
   * - top ``--release`` sign-off, scan shift simulation, flat timing with
       the level figures, and the top's view comparison
     - 19:50 to 20:32
     - SIGNOFF PASS, 32 checks; ``SCAN SHIFT PASS 16 chains``; every flat
       mode passes; ``LEVEL result: pass``; ``VIEW FAIL``

The sign-off command compares the project's limits with the lock folder
beside the project, and the clone had none at first, so the slice's
sign-off inside ``make signoff-build`` printed ``lock`` N/A. A link beside
the clone to the lock's folder was made at 19:10; the slice's sign-off was
then run again with ``--release`` on the same databases
(``signoff run signoff/pbc_slice.toml -j 6 --release --out
build/signoff/pbc_slice_lock``), and the top's, in ``make signoff-judge``,
passed ``lock`` too. That is the only step run by hand beside the two
halves of the target.

``make signoff-judge`` exited 2, at one step: the top's view comparison
(pending row ``view_arcs``). Both levels are signed off.

The slice's final database has the same MD5 sum as the release 1.3 trial's
(run record "Release 1.3 trial"), although its final stage ran again on the
moved ECO procedures, and the slice views that the run wrote equal the
committed ones (``rebuilt`` 19 of 19). The top's views are this run's
(``rebuilt`` 25 of 25 against b1f87f2).

Verdicts
--------

The last lines of each level's sign-off with ``--release``:

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      19 of 19 items passed, 1 s
    PASS  faults       2 of 2 items passed, 128 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS pbc_slice: 31 passed; not applicable: frozen, antenna, levels
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      25 of 25 items passed, 4 s
    PASS  slack        60 of 60 items passed, 284 s
    PASS  clocks       38 of 38 items passed, 670 s
    PASS  ir           2 of 2 items passed, 744 s
    PASS  drc          3 of 3 items passed, 2178 s
    PASS  faults       3 of 3 items passed, 294 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS graupel_pbc: 32 passed; not applicable: frozen, antenna

The first five lines are the slice's second run, the rest the top's. Every
other check of both levels printed PASS, or N/A for the checks that its
last line names. The top's ``faults`` check planted all three of its
entries, the two release-only ones among them:

.. code-block:: text

    slice_off_pitch    | the command exited with 2 and printed 'LEVEL result: FAIL'
    unclocked_register | the command exited with 2 and printed 'unclocked register and latch clock pins: 1 of'
    weak_slice_clock   | the command exited with 2 and printed 'FLAT result func slow: FAIL'

The ``record`` check compared this run's figures with ``runs/signoff.csv``
as committed at 411af55: the slice's written by the release 1.3 trial's
``--record`` run, the top's by release 1.2's record run and the two
even-sweep figures by ``--only bench --record``. After the run,
``signoff run signoff/graupel_pbc.toml --only
bench,size,placement,routing,power,slack,constrained,exceptions --record``
on the same databases (its own ``--out``) wrote the top's figures of this
release into ``runs/signoff.csv``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - slice: setup, hold, power, IR
     - +89.3 ps, +11.9 ps, 27.6 mW, 0.47%
     - +49.1 ps (word buffer clock gate enable), +10.8 ps, 27.9 mW, 0.47%
       (3.26 mV)
   * - top: setup (func, SS), hold (FF, every mode), shift hold at SS
     - +12.8 ps, +6.0 ps, +10.9 ps
     - +4.9 ps (``axi0_wready`` to an AXI master's clock gate enable),
       +5.5 ps, +21.8 ps
   * - top: worst slew, clock sink slew (TT)
     - 289.3 ps, 54.8 ps
     - 281.7 ps, 51.8 ps
   * - top: IR drop, power at TT
     - 1.38% on both rails, each on its own 50 um grid; 237.8 mW
     - VDD 1.22% (8.51 mV, slice 5), VSS 1.34% (9.40 mV, slice 6), one
       50 um array with 25 bumps a rail; 240.0 mW
   * - top: port register skew at SS, mean port register arrivals at SS
     - 23.5 ps; ``clk`` 446.7 ps, ``pclk`` 467.9 ps, ``tck`` 332.2 ps
     - 24.8 ps (0 of 551 over; TT 22.9 ps, FF 22.0 ps); ``clk`` 488.8 ps,
       ``pclk`` 492.2 ps, ``tck`` 335.7 ps
   * - top: cell area, sign-off's synthesis count, wire length
     - 6,277.9 um2, 32,865, 491,725 um
     - 6,356.2 um2, 32,657, 491,504 um
   * - flat setup at SS, hold at FF (every mode)
     - +12.3 ps, +5.8 ps
     - +11.2 ps, +5.5 ps
   * - flat shift setup and hold at SS
     - hold at FF +8.8 ps, over the ungated registers only
     - +530.6 ps and +23.7 ps, hold at FF +5.5 ps, with 0 of 41,255
       clock pins unclocked (878 spare pins apart)
   * - flat insertion, skew, port to a slice pin, inside a slice
     - 515.2 ps, 70.9 ps, 272.8 ps, 219.4 ps
     - 551.1 ps (limit 595), 80.8 ps (470.3 to 551.1 ps over 40,541 pins,
       limit 100), 311.5 ps (budget 350), 233.5 ps (over the clock plan's
       220 ps budget)
   * - SLVT share: slice, top, whole
     - 2.5%, 4.0%, 2.8%
     - 2.6%, 4.2%, 2.9%
   * - placed cells without and with spares: slice, top
     - 22,004 and 22,404; 40,334 and 41,114
     - 22,467 and 22,847; 40,074 and 40,854
   * - spares: groups, cells, share of cell area, farthest register
     - slice 20, 380 and 20 tie cells, 1.69%, 23.0 um; top 39, 741 and 39
       tie cells, 1.65%, 33.7 um
     - slice 19, 361 and 19 tie cells, 1.59%, 27.5 um; top 39, 741 and 39
       tie cells, 1.66%, 33.1 um
   * - scan chains, scan shift simulation
     - 2,548 to 2,549 flops; slice 2 of 2, top 16 of 16
     - 2,548 to 2,549 flops (0.04%); slice 2 of 2 (4,080 cycles), top 16
       of 16 (5,162 cycles, 22 min), 0 errors
   * - even sweep, 8 x 8 / 16 x 8 boxes (bench)
     - 7.11 / 7.20 entries a cycle (old RTL in the new test)
     - 7.907 / 7.795 entries a cycle
   * - view comparison
     - slice ``VIEW PASS``; top 385 arcs over
     - slice ``VIEW PASS``; top 372 arcs over (6 a corner in the mission,
       BIST and TAP views, up to 25.2 ps at SS; shift 136, 137 and 45 at
       SS, TT and FF, up to 41.7 ps)

The top's setup margin in sign-off is smaller than the trial's (+17.9 ps,
and +21.1 ps with the touch-up split). The worst path (``setup.rpt`` of
func at SS) starts at the input port ``axi0_wready``, 500 ps of external
delay after the reference register clock of its budget (523.3 ps), and
ends at the enable of an AXI master's clock gate (``g_axi[0].u_axi/_892_``),
whose clock pin hangs on a feed buffer near the root of the tree's column
and is clocked at 341.2 ps: 182 ps earlier, which leaves 4.9 ps after the
gate's 72.3 ps setup time and the 30 ps uncertainty. The flow's touch-up
read -18.9 ps before its repair and +7.0 ps after it. Flat timing's
worst func setup at SS is +11.2 ps; its path was not read.

After the run, the four-state Icarus run (``scripts/four_state_sim.py``,
from the working checkout with ``--database`` and ``--slice-database``
naming this run's final databases) gave ``FOUR STATE PASS 25 signals`` at
the slice and ``FOUR STATE PASS 217 signals`` at the top, 4,000 clk cycles
each, none unknown after the resets. The layout picture in the README was
drawn by ``make picture-top`` in the clone from this run's final database.

Misses and what was not run
---------------------------

- The top's view comparison fails on the 372 arcs of pending row
  ``view_arcs``, so ``make signoff-judge`` exits non-zero with both levels
  signed off. The per-clock fix is not written.
- The flat clock inside a slice is 233.5 ps against the clock plan's
  220 ps budget; insertion (551.1 ps) and skew (80.8 ps) are inside their
  limits.
- No pattern generator was run, so there is no pattern count or fault
  coverage.
- The metal-only ECO trial was not run on this build.
- The release was built once. No second build of the same commit was made
  to compare databases.
