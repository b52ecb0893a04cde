Release 1.2 first release run
=============================

The first release run of 1.2, at commit 95a38a5. It reproduced the release
1.2 record run (run record "Release 1.2 record run") exactly, and signed
off the slice with ``--release``. The top passed 31 of its 32 checks and
failed ``faults``: one of the project's own planted faults, a weakened
slice clock root, was no longer caught by flat timing, because this
release's clock margins absorb it. 95a38a5 is therefore not a release.
60f8530 makes the planted fault stronger; a clean release run of that
commit has not run yet.

The run
-------

A clean clone of 95a38a5, with ``build/`` linked to an empty folder under
``/var/cache``, ran ``make signoff RELEASE=--release`` once, from 18:33 to
22:32 UTC on 2026-12-26, at the thread counts that the Makefiles pin (six;
four for the slice's detailed route, eight for the top's). No step was run
by hand during the run, and the clone stayed at 95a38a5.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (UTC)
     - Result
   * - slice, synthesis to final stage, then its views (abstract stage)
     - 18:33 to 19:16
     - detailed route 17 min, final stage 15 min
   * - slice hand-off, view comparison, ``--release`` sign-off and scan
       shift simulation, beside the top's layout
     - 19:16 to 19:43
     - ``VIEW PASS``; SIGNOFF PASS, 31 checks; ``SCAN SHIFT PASS 2
       chains``
   * - top, synthesis to final stage
     - 19:16 to 20:59
     - 1 h 43 min; detailed route 24 min, final stage 47 min
   * - top hand-off views
     - 20:59 to 21:16
     -
   * - top ``--release`` sign-off, scan shift simulation, flat timing with
       the level figures, and the top's view comparison
     - 21:16 to 22:32
     - SIGNOFF FAIL (faults); ``SCAN SHIFT PASS 16 chains``; every flat
       mode passes; ``LEVEL result: pass``; ``VIEW FAIL``

``make signoff`` exited 2, at two steps: the top's sign-off (faults) and
the top's view comparison (the listed view arcs).

Every ``.odb`` of both levels, from synthesis to the final stage, has the
same MD5 sum as the record run's, which was built on the inputs of 9662f1c
in the working checkout. The two GDS files of each level differ only in
their BGNLIB and BGNSTR records, the time stamps (165 structures at the
slice, 236 at the top; every other record is equal). The hand-off views
that the run wrote are byte-identical to the committed ones (``rebuilt``
19 of 19 and 25 of 25), and every sign-off figure of both levels equals
the record run's except the RTL simulations' run times.

Verdicts
--------

.. code-block:: text

    SIGNOFF PASS pbc_slice: 31 passed; not applicable: frozen, antenna, levels
    PASS  rebuilt      25 of 25 items passed, 12 s
    PASS  slack        60 of 60 items passed, 556 s
    PASS  clocks       38 of 38 items passed, 1261 s
    PASS  drc          3 of 3 items passed, 3994 s
    FAIL  faults       1 of 2 items passed, 570 s
            fail weak_slice_clock: the command exited with 0 and did not print 'FLAT result func slow: FAIL'
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF FAIL graupel_pbc (not signed off): 31 passed; failed: faults; not applicable: frozen, antenna

The first line is the slice's, the rest the top's, both with ``--release``.

The missed fault
----------------

The ``weak_slice_clock`` entry changes the root buffer of the slice
netlist's ``clk`` tree from BUFx12f to BUFx2 in a copy of the build and
expects flat timing, func at SS, to fail. In release 1.1 it did: flat
skew was then 96.6 ps, and the 19 ps later slice clock took it over the
100 ps limit. Release 1.2's tree gives 70.9 ps, so the same damage left
every figure inside its limit:

.. code-block:: text

    FLAT func slow setup WNS 10.0 ps TNS 0.0 ps, 0 failing endpoints: pass
    FLAT func slow hold WNS 0.3 ps TNS 0.0 ps, 0 failing endpoints: pass
    FLAT clock insertion 534.3 ps at g_slice[6].u_slice/u_word_buffer/g_slot[1].slot[88]_reg/CLK, limit 595 ps: pass
    FLAT clock skew 86.2 ps (448.1 to 534.3 ps over 40541 clk pins), limit 100 ps: pass
    FLAT clock inside a slice 263.3 ps in g_slice[6].u_slice, budget 220 ps: over
    FLAT result func slow: pass

Flat timing was right to pass it, since no limit was broken; the planted
fault was too mild for this design. The record run's ``--record`` sign-off
does not plant the release-only faults, so it did not show this.

60f8530 makes the root a delay cell (HB1xp67). On this run's databases,
in a copy of the build (the release's SPEF, the slice netlist changed),
flat timing then fails three ways:

.. code-block:: text

    FLAT func slow setup WNS -31.3 ps TNS -178.4 ps, 11 failing endpoints: FAIL
    FLAT func slow hold WNS -58.3 ps TNS -17895.3 ps, 753 failing endpoints: FAIL
    FLAT clock skew 144.6 ps (447.9 to 592.5 ps over 40541 clk pins), limit 100 ps: FAIL
    FLAT result func slow: FAIL (3 missed)

The slice's ``faults`` check and the top's other entry (``slice_off_pitch``)
were caught in this run.

After the run, the top's whole sign-off was repeated once at 60f8530 with
``--release`` on this run's build folder, from a clone of that commit
(``signoff run signoff/graupel_pbc.toml -j 6 --release``, its own
``--out``, 22:41 to 00:06 UTC). Every check passed, both planted faults
among them:

.. code-block:: text

    PASS  rebuilt      25 of 25 items passed, 14 s
    PASS  drc          3 of 3 items passed, 4251 s
    PASS  faults       2 of 2 items passed, 681 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS graupel_pbc: 32 passed; not applicable: frozen, antenna

This is a second sign-off of the same databases, not a release run: the
release asks for one clean-checkout run with no step by hand.

Figures
-------

The same as the record run's, from the same databases:

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
   * - slice: setup, hold, power, IR
     - +89.3 ps, +11.9 ps, 27.6 mW, 0.47%
   * - top: setup, hold
     - +12.8 ps (func, SS), +6.0 ps (FF)
   * - top: clock sink slew (TT), IR drop, power
     - 54.8 ps, 1.38%, 237.8 mW
   * - flat setup at SS, hold at FF
     - +12.3 ps, +5.8 ps (shift hold at FF +8.8 ps)
   * - flat insertion, skew, inside a slice
     - 515.2 ps, 70.9 ps (444.2 to 515.2), 219.4 ps
   * - SLVT share: slice, top, whole
     - 2.5%, 4.0%, 2.8%
   * - placed cells without and with spares: slice, top
     - 22,004 and 22,404; 40,334 and 41,114
   * - spares: groups, cells, share of cell area, farthest register
     - slice 20, 380, 1.69%, 23.0 um; top 39, 741, 1.65%, 33.7 um
   * - scan chains
     - 2,548 to 2,549 flops (0.04%)
   * - scan shift simulation
     - slice 2 of 2 (4,080 cycles, 258 s), top 16 of 16 (5,162 cycles,
       54 min), 0 errors
   * - view comparison
     - slice ``VIEW PASS``; top 385 arcs over (6 a corner in the mission,
       BIST and TAP views, up to 22.9 ps; shift 140 at SS, 49.4 ps)

After the run, the four-state Icarus run (``scripts/four_state_sim.py``)
read the same build's final databases: ``FOUR STATE PASS 25 signals`` at
the slice and ``FOUR STATE PASS 217 signals`` at the top, 4,000 clk cycles
each, none unknown after the resets.

Misses and what was not run
---------------------------

- The top is not signed off in this run (faults, above). Its sign-off
  repeated at 60f8530 on the same databases passes, outside the release
  run.
- The top's view comparison fails on the 385 arcs of pending row
  ``view_arcs``, as in the record run.
- A clean release run of 60f8530 has not run. It is the next step, and
  should rebuild these databases again, since 60f8530 changes no stage
  input.
