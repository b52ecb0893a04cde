Release 1.4
===========

Release 1.4 is commit 6c9eed7. It is a base change on release 1.3
(b1f87f2) that mends three faults of its RTL, each with a testbench test
that fails on the RTL of 35575d8 (release 1.3's RTL with main's bench of
that day) and passes on the mend:

- A tile's stream starts at ``start(x, y) = 8 * (((x >> 3) ^ y) mod 8)``,
  from its row and column group, instead of a function of its local index.
  The lane stage computes it and sends it to the slice on the new pin
  ``entry_start``, through the ingress queue to the tile's first entry. An
  even sweep of 28-bit codes now runs at 7.89 entries a cycle or more on
  every width from 8 to 64 tiles.
- ``bist_now`` in the core control also needs no ``ABORT`` event and no
  ``ABORT`` busy, so a BIST start that the core takes during an ``ABORT``,
  its reload and its last busy cycle is dropped.
- ``a_flush_done_closed`` checks that ``STATUS`` reads closed and idle by
  ``FLUSH_DONE`` only where no ``ABORT`` was written after the ``FLUSH``.
  The interface and the specification ("APB writes while the core is
  busy", "Status phase") state the exception.

Beside them, the slice keeps the core outline fixed at RTL freeze (see
"Trial layout" below). Limits, targets and the top's outline are those of
release 1.3.

Tests
-----

Each test runs in the sign-off bench (at most 12 runs, so they extend
existing runs) and the width sweep in ``make sweep``, which ``make ci``
calls. The figures on 35575d8 come from the same bench with the old start
rule in its stream decoder, so that only the checks under test fail.

.. list-table::
   :header-rows: 1

   * - Test
     - RTL of 35575d8
     - Release 1.4 RTL
   * - ``test=rowsweep,even_sweep``: 8 x 24 boxes on 56 x 36 tiles (the
       issue's input), 8 x 16 on 58 columns, 16 x 16 on 57, 8 x 32 on 27,
       20 passes each, passes 3 to 20 measured
     - 7.400, 7.402, 7.497 and 7.945 entries a cycle; fails ("even sweep
       of 8 x 24 boxes on 56 x 36 tiles takes 7.400 entries a cycle, at
       least 7.6 required")
     - 7.921, 7.937, 7.954 and 7.977; the 64 x 32 sweeps 7.902 (8 x 8)
       and 7.792 (16 x 8), were 7.907 and 7.795
   * - ``test=width_sweep`` (``make sweep``): every width from 8 to 64 in
       aligned boxes of 8 x 8, 8 x 16, 8 x 24, 8 x 32, 16 x 8 and 16 x 16
       tiles, one frame per shape, 327 shapes
     - lowest 7.402 (8 x 16 boxes, 58 columns); ten shapes below 7.6, all
       on 56 to 59 columns
     - lowest 7.890 (8 x 32 boxes on 56 x 36 tiles; 60 to 63 columns
       give the same)
   * - ``test=frame,back_to_back``: an ``ABORT`` swept one ``clk`` cycle
       at a time from 11 cycles before the latest delay at which
       ``FLUSH_DONE`` shows by the write's end to six delays past the
       first without ``FLUSH_DONE``; every ``STATUS`` and ``IRQ_STATUS``
       read and ``apb_irq`` checked, the frame decoded, the ``ABORT``
       ending loaded and idle; also a 6 x 10 screen with ports 2 and 3
       holding their last responses until 1 to 4 cycles before the
       ``ABORT`` write ends
     - ``a_flush_done_closed`` fails at 65,524 ns (delay 12)
     - passes; ``FLUSH_DONE`` shows up to delay 16 and not from 17
   * - ``test=tap_bist,bist_fault``: on 6 x 9 tiles, loaded and closed, the
       TAP's ``MBIST_CTRL`` request placed 0, 2, 4 ns and so on after an
       ``ABORT`` write, to past its reload; a start taken while the
       ``ABORT`` is known to run must be dropped (``MBIST_STATUS`` 0), one
       taken after it is known to be over must run (done at ``clk`` edge
       2,578)
     - three failures, the first "BIST start 22.0 ns after an ABORT write:
       taken 24.8 ns after the write, while the ABORT runs, and the run
       started"
     - passes; every start taken up to 39.8 ns after the write is dropped,
       every one from 40.8 ns runs

With the new RTL the bench's own region check also had to change: in the
``rst_n`` sweep of ``test=reset_core`` a directory write that the flush
walk had already presented was accepted on the first ``clk`` edge after
``rst_n`` fell, which the interface allows and the bench had flagged as a
write before the flush. On main the sign-off bench passes 17 of 17 items
in 24.6 s of RTL simulation (20.8 s before), top coverage is 100% of
lines and branches, and the mutants check catches 29 of 30 and 19 of 20
at the top (survivors 0 and 105, as before).

Trial layout
------------

The RTL of 779cdb2 was laid out once in the working checkout
(``make layout``, 22:47 to 00:01 UTC on 2026-12-27). Both levels routed
and the top's touch-up ended at +7.9 ps setup, but the slice came out one
site column wider, 104.11 x 87.48 um (9,107.7 um2), and its sign-off
failed the die area goal of 9,070 um2 (``goals``: ``die_area_um2: 9107.7
(at most 9070)``). The floorplan sized the slice again from each
synthesis at 53% utilization, and the start offset's 33 flops a slice
(ingress queue, lookup and encode stages) raised the cell area from
2,761.5 to 2,768.6 um2, enough to move the computed width up by one
0.432 um step. A hardened slice's outline is fixed by the plan, and the
top's floorplan rests on it, so 371525f fixes the slice core at the
outline set at RTL freeze (101.52 x 85.32 um core, 103.68 x 87.48 um die,
53.0% at this synthesis) instead of widening the goal.

The layout of 371525f ran twice at once from 00:13, in the working
checkout as the trial and in the release clone, and the final databases
of both levels have the same MD5 sums. The trial's slice sign-off (plain)
passed 31 checks at 4fa2181, which commits the slice views, and
``signoff run signoff/graupel_pbc.toml --only
bench,size,placement,routing,power,slack,constrained,exceptions --record``
on the trial's top wrote the top's figures into ``runs/signoff.csv``
(setup +9.9 ps, hold +3.1 ps, 239.9 mW). A first try of that record run
read 17.2 mW, because the slice had no sign-off report of its own database
yet and the top then counts the slices at 0 mW; it was run again after
the slice's sign-off and its figures were not kept.

6c9eed7 differs from 371525f, the commit that the release layouts were
built from, in documents, in both levels' committed hand-off views
(``views/``), which are this run's own, and in the top's rows of
``runs/signoff.csv``. No stage input differs.

The run
-------

A clean clone of 371525f in ``/var/cache``, with ``build/`` linked to an
empty folder under ``/var/cache`` and the lock's folder beside the clone,
ran on 2026-12-28 (UTC) at the thread counts that the Makefiles pin (six;
four for the slice's detailed route, eight for the top's), beside the
trial layout of the same commit.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (UTC)
     - Result
   * - slice, synthesis to final stage, then its views (abstract stage)
     - 00:14 to 00:34
     - detailed route 10 min, final stage 6 min
   * - slice hand-off, view comparison, ``--release`` sign-off and scan
       shift simulation, beside the top's layout
     - 00:34 to 00:47
     - ``VIEW PASS``; ``SCAN SHIFT PASS 2 chains``; sign-off 30 checks
       passed, ``rebuilt`` failed (19 of 19 views differ from the
       committed release 1.3 views)
   * - top, synthesis to final stage
     - 00:35 to 01:27
     - 52 min; detailed route 13 min, final stage 26 min
   * - top hand-off views
     - 01:27 to 01:37
     - written; ``make signoff-build`` exits 1 on the slice's ``rebuilt``
   * - slice views committed (4fa2181), clone moved there; the slice's
       ``--release`` sign-off again (``--out build/signoff/pbc_slice``)
     - 01:37 to 01:49
     - SIGNOFF PASS, 31 checks
   * - top views and records committed (6c9eed7), clone moved there; the
       slice's ``--release`` sign-off again in its own ``--out``
       (``build/signoff/pbc_slice_release``), beside the judge
     - 02:02 to 02:17
     - SIGNOFF PASS, 31 checks
   * - ``make signoff-judge RELEASE=--release``: top sign-off, scan shift
       simulation, flat timing with the level figures, and the top's view
       comparison
     - 02:02 to 02:48
     - SIGNOFF PASS, 32 checks; ``SCAN SHIFT PASS 16 chains``; every flat
       mode passes; ``LEVEL result: pass``; ``VIEW FAIL``

The slice's hand-off views are not a stage input, so its sign-off inside
``make signoff-build`` compared the views that it had just written with
the release 1.3 views still committed at 371525f, and ``rebuilt`` failed.
The views of this run were committed and the slice's sign-off was run
again on the same databases, first at 4fa2181 and then at the release
commit. Those two runs are the steps made by hand beside the two halves of
the target. The top's sign-off read the slice's power from the sign-off
report of 01:49.

``make signoff-judge`` exited 2, at one step: the top's view comparison
(pending row ``view_arcs``). Both levels are signed off.

Verdicts
--------

.. code-block:: text

    PASS  rebuilt      19 of 19 items passed, 1 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       2 of 2 items passed, 140 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS pbc_slice: 31 passed; not applicable: frozen, antenna, levels
    PASS  rebuilt      25 of 25 items passed, 4 s
    PASS  slack        60 of 60 items passed, 282 s
    PASS  clocks       38 of 38 items passed, 760 s
    PASS  ir           2 of 2 items passed, 1025 s
    PASS  drc          3 of 3 items passed, 2352 s
    PASS  faults       3 of 3 items passed, 305 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS graupel_pbc: 32 passed; not applicable: frozen, antenna

The first five lines are the slice's run at 6c9eed7, the rest the top's.
Every other check of both levels printed PASS, or N/A for the checks that
its last line names. The top's ``faults`` check planted all three of its
entries:

.. code-block:: text

    slice_off_pitch    | the command exited with 2 and printed 'LEVEL result: FAIL'
    unclocked_register | the command exited with 2 and printed 'unclocked register and latch clock pins: 1 of'
    weak_slice_clock   | the command exited with 2 and printed 'FLAT result func slow: FAIL'

The slice's ``record`` check compared its figures with the slice's rows of
``runs/signoff.csv`` from the release 1.3 trial, and the top's with the
rows that the trial's ``--record`` run wrote on the same databases. After
the run, ``signoff run signoff/pbc_slice.toml --only
bench,size,placement,routing,power,slack,constrained,exceptions --record``
on the trial's slice (its own ``--out``) wrote this release's slice figures
into ``runs/signoff.csv``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - slice: setup, hold, power, IR
     - +49.1 ps, +10.8 ps, 27.9 mW, 0.47%
     - +63.2 ps (ingress read pointer into a register file's read clock
       gate enable), +6.6 ps, 27.8 mW, 0.47% (VSS, 3.26 mV)
   * - top: setup (func, SS), hold (every mode), shift hold at SS
     - +4.9 ps, +5.5 ps (FF), +21.8 ps
     - +9.9 ps (``u_distributor/walk_offset[1]_reg`` to
       ``u_patch_in/ready_reg``), +3.1 ps (shift at FF, ``patch_data[82]``
       to ``u_patch_in/spare_record[56]_reg``; func at FF +4.5 ps),
       +15.1 ps
   * - top: worst slew, clock sink slew (TT)
     - 281.7 ps, 51.8 ps
     - 286.2 ps, 41.8 ps
   * - top: IR drop, power at TT
     - VDD 1.22%, VSS 1.34% (9.40 mV); 240.0 mW
     - VDD 1.21% (8.50 mV, slice 5), VSS 1.34% (9.38 mV, slice 6);
       239.9 mW
   * - top: port register skew at SS, mean port register arrivals at SS
     - 24.8 ps; ``clk`` 488.8 ps, ``pclk`` 492.2 ps, ``tck`` 335.7 ps
     - 33.4 ps (0 of 551 over; TT 27.4 ps, FF 24.3 ps); ``clk`` 468.9 ps,
       ``pclk`` 497.5 ps, ``tck`` 344.0 ps
   * - top: cell area, sign-off's synthesis count, wire length
     - 6,356.2 um2, 32,657, 491,504 um
     - 6,401.0 um2, 32,787, 491,257 um
   * - flat setup at SS, hold at FF (every mode)
     - +11.2 ps, +5.5 ps
     - +9.7 ps, +2.6 ps
   * - flat shift setup and hold at SS
     - +530.6 ps and +23.7 ps, 0 of 41,255 clock pins unclocked
     - +515.3 ps and +18.1 ps (+5.4 ps hold at FF), 0 of 41,585 clock
       pins unclocked (896 spare pins apart)
   * - flat insertion, skew, port to a slice pin, inside a slice
     - 551.1 ps, 80.8 ps, 311.5 ps, 233.5 ps
     - 531.6 ps (limit 595), 73.9 ps (457.7 to 531.6 ps over 40,853 pins,
       limit 100), 288.4 ps (budget 350), 230.0 ps (over the clock plan's
       220 ps budget)
   * - SLVT share: slice, top, whole
     - 2.6%, 4.2%, 2.9%
     - 2.6%, 4.2%, 2.9%
   * - placed cells without and with spares: slice, top
     - 22,467 and 22,847; 40,074 and 40,854
     - 22,306 and 22,706; 40,276 and 41,076
   * - spares: groups, spare and tie cells, share of cell area, farthest
       register
     - slice 19, 380, 1.59%, 27.5 um; top 39, 780, 1.66%, 33.1 um
     - slice 20, 400, 1.67%, 25.4 um; top 40, 800, 1.69%, 34.7 um
   * - scan chains, scan shift simulation
     - 2,548 to 2,549 flops; slice 2 of 2, top 16 of 16
     - 2,567 to 2,569 flops (0.08%), slice segments 2,024 to 2,025; slice
       2 of 2 (4,114 cycles), top 16 of 16 (5,202 cycles, 25 min), 0
       errors
   * - view comparison
     - slice ``VIEW PASS``; top 372 arcs over
     - slice ``VIEW PASS``; top 376 arcs over (6 a corner in the mission,
       BIST and TAP views, up to 24.9 ps at SS; shift 138, 135 and 49 at
       SS, TT and FF, up to 32.6 ps)

After the run, the four-state Icarus run (``scripts/four_state_sim.py`` in
the clone, on this run's final databases) gave ``FOUR STATE PASS 25
signals`` at the slice and ``FOUR STATE PASS 217 signals`` at the top,
4,000 clk cycles each, none unknown after the resets.

The layout picture in the README was drawn by ``make picture-top`` from
the trial layout, whose top database has the same MD5 sum as this run's.

Misses and what was not run
---------------------------

- The top's view comparison fails on the 376 arcs of pending row
  ``view_arcs``, so ``make signoff-judge`` exits non-zero with both levels
  signed off. The per-clock fix is not written.
- The flat clock inside a slice is 230.0 ps against the clock plan's
  220 ps budget; insertion and skew are inside their limits.
- Hold margins at the fast corner shrank: +3.1 ps at the top and +2.6 ps
  flat, against +5.5 ps in release 1.3. The paths were read only as the
  reports name them.
- No pattern generator was run, so there is no pattern count or fault
  coverage.
- The metal-only ECO trial was not run on this build; its change list
  names cells of release 1.2's top.
- The release was built once from an empty folder; the trial layout of
  the same commit, beside it, gave the same databases.
