Release 1.2
===========

Release 1.2 is commit ca4b848. It is a base change: both levels carry
groups of spare cells, the IDCODE and ``ID`` version bits sit on tie cells
that a metal change can swap, one recipe writes the slice's views for the
top and for the hand-off, and the items that release 1.1 left for the next
rebuild are done. The metal-only ECO stage that uses the spares was tried
on the same databases (run record "Metal-only ECO trial"). The one RTL
change, the revision bits, is named in the specification, section "RTL
freeze". Limits, targets and outlines are those of release 1.1.

ca4b848 differs from 95a38a5, whose release run failed the top's
``faults`` check (run record "Release 1.2 first release run"), in the
planted fault ``weak_slice_clock`` (``tests/faults/weak_slice_clock.py``,
60f8530: the slice's clock root becomes a delay cell in place of a BUFx2)
and in documents and records. No stage input changed.

The run
-------

A clean clone of ca4b848, with ``build/`` linked to an empty folder under
``/var/cache``, ran ``make signoff RELEASE=--release`` once, from
00:32 to 06:09 UTC on 2026-12-27, at the thread counts that the Makefiles
pin (six; four for the slice's detailed route, eight for the top's). No
step was run by hand during the run, and the clone stayed at ca4b848.
A continuous-integration dry run of ca4b848, in a clone of its own with an
empty home folder, ran beside it from 01:28 to 01:57 and touched neither
this clone nor its build folder. It shared the machine with the top's
placement and clock tree stages. The top's layout took 36 minutes longer
than in the first release run; its final stage, which ran with nothing
beside it, took 15 minutes longer, and why was not traced. The four-state
run below read this run's final databases from the working checkout from
04:05 to 04:12, beside the end of the top's hand-off and the start of its
sign-off, and wrote only into the working checkout's own build folder.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (UTC)
     - Result
   * - slice, synthesis to final stage, then its views (abstract stage)
     - 00:32 to 01:27
     - detailed route 22 min, final stage 18 min
   * - slice hand-off, view comparison, ``--release`` sign-off and scan
       shift simulation, beside the top's layout
     - 01:27 to 02:07
     - ``VIEW PASS``; SIGNOFF PASS, 31 checks; ``SCAN SHIFT PASS 2
       chains``
   * - top, synthesis to final stage
     - 01:27 to 03:46
     - 2 h 19 min; detailed route 30 min, final stage 62 min
   * - top hand-off views
     - 03:46 to 04:08
     -
   * - top ``--release`` sign-off, scan shift simulation, flat timing with
       the level figures, and the top's view comparison
     - 04:08 to 06:09
     - SIGNOFF PASS, 32 checks; ``SCAN SHIFT PASS 16 chains``; every flat
       mode passes; ``LEVEL result: pass``; ``VIEW FAIL``

``make signoff`` exited 2, at one step: the top's view comparison (the
listed view arcs). Both levels are signed off.

Every ``.odb`` of both levels, from synthesis to the final stage, has the
same MD5 sum (13 at the slice, 15 at the top) as the release 1.2 record run's (run record "Release 1.2
record run") and the first release run's. The GDS file of each level
differs from the record run's only in its BGNLIB and BGNSTR records, the
time stamps (165 structures at the slice, 236 at the top; every other
record is equal, by a record-by-record comparison). The hand-off views that
the run wrote are byte-identical to the committed ones (``rebuilt`` 19 of
19 and 25 of 25).

Verdicts
--------

The last lines of each level's sign-off, both with ``--release``:

.. code-block:: text

    PASS  rebuilt      19 of 19 items passed, 4 s
    PASS  faults       2 of 2 items passed, 657 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS pbc_slice: 31 passed; not applicable: frozen, antenna, levels
    PASS  rebuilt      25 of 25 items passed, 18 s
    PASS  slack        60 of 60 items passed, 871 s
    PASS  clocks       38 of 38 items passed, 1978 s
    PASS  drc          3 of 3 items passed, 6370 s
    PASS  faults       2 of 2 items passed, 919 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS graupel_pbc: 32 passed; not applicable: frozen, antenna

The first four lines are the slice's, the rest the top's. Every other
check of both levels printed PASS, or N/A for the checks that its last
line names.

Figures
-------

The same as the record run's and the first release run's, from the same
databases:

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
   * - slice: setup, hold, power, IR
     - +89.3 ps, +11.9 ps, 27.6 mW, 0.47%
   * - top: setup, hold
     - +12.8 ps (func, SS), +6.0 ps (FF, every mode); shift hold +10.9 ps
       at SS
   * - top: worst slew, clock sink slew (TT)
     - 289.3 ps, 54.8 ps
   * - top: IR drop, power
     - 1.38% (VSS 9.65 mV), 237.8 mW
   * - top: port register skew at SS, mean port register arrivals at SS
     - 23.5 ps; ``clk`` 446.7 ps, ``pclk`` 467.9 ps, ``tck`` 332.2 ps
   * - flat setup at SS, hold at FF
     - +12.3 ps, +5.8 ps (shift hold at FF +8.8 ps)
   * - flat insertion, skew, inside a slice
     - 515.2 ps, 70.9 ps (444.2 to 515.2 ps), 219.4 ps; port to a slice pin 272.8 ps
   * - SLVT share: slice, top, whole
     - 2.5%, 4.0%, 2.8%
   * - placed cells without and with spares: slice, top
     - 22,004 and 22,404; 40,334 and 41,114
   * - spares: groups, cells, share of cell area, farthest register
     - slice 20, 380 and 20 tie cells, 1.69%, 23.0 um; top 39, 741 and 39 tie cells, 1.65%, 33.7 um
   * - scan chains
     - 2,548 to 2,549 flops (0.04%); slice segments 2,008 each
   * - scan shift simulation
     - slice 2 of 2 (4,080 cycles, 383 s), top 16 of 16 (5,162 cycles,
       65 min), 0 errors
   * - view comparison
     - slice ``VIEW PASS``; top 385 arcs over (6 a corner in the mission, BIST and TAP views, up to 22.9 ps; shift 140, 140 and 51 at SS, TT and FF, up to 49.4 ps)

After the run, the four-state Icarus run (``scripts/four_state_sim.py``,
from the working checkout with ``--database`` and ``--slice-database``
naming this run's final databases) gave ``FOUR STATE PASS 25 signals`` at
the slice and ``FOUR STATE PASS 217 signals`` at the top, 4,000 clk cycles
each, none unknown after the resets.

Misses and what was not run
---------------------------

- The top's view comparison fails on the 385 arcs of pending row
  ``view_arcs``, as in the record run and the first release run, so
  ``make signoff`` exits non-zero with both levels signed off. The
  per-clock fix (branch ``views-per-clock``) is not in this release,
  since it moves the slice's mission views.
- No pattern generator was run, so there is no pattern count or fault
  coverage.
- The metal-only ECO trial was not run again on this build; its start
  database has the same MD5 sum as this run's top final database.
