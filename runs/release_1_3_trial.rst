Release 1.3 trial
=================

The trial lays out the release 1.3 base change once, before its release
run, to find what the change breaks in the layout. It was built in a clone
with its own empty build folder, at the Makefiles' thread counts, from
these commits:

- the slice from 9965254 (the start offset change and the memory clock
  gates at their final size). Its views are committed (3318de9). Main
  has since moved the ECO's clock slew procedures from ``eco.tcl`` to
  ``incremental.tcl`` unchanged (83525f1), which makes the slice's final
  stage run again in a new build. That rebuild has not been run.
- the top from 9965254 too. Main's top RTL has since taken an assertion arm
  in the allocator (3434027), which leaves no cell but changes ABC's
  mapping of the allocator (1,763 cells against 1,750), and main's
  touch-up has a clock sink slew step that this top did not run (83525f1,
  tried on a copy of this build below).

On 2026-12-27 (UTC) the slice was built from 15:04 to 15:33, after three
final stages that failed in the working checkout (run record "Slice ECO
route beside the memory clock gates"), and the top from 15:33 to 16:29.
Sign-off then ran from the clone at 3434027 with the steps of ``make
signoff-slice`` and ``make signoff-judge``, without ``--release``, until
17:18. The lock check reads N/A in the clone, which has no lock folder
beside it. It passes in the working checkout.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - slice hand-off views and view comparison
     - ``VIEW PASS``, 0 of 920 mission arcs over in every corner
   * - slice sign-off (``--record``)
     - SIGNOFF PASS, 29 checks. A first run failed gatesim 0 of 24 on the
       allocator's new assertion, which fired from the random starts before
       any reset; armed in 3434027, 24 of 24 pass.
   * - slice scan shift simulation
     - ``SCAN SHIFT PASS 2 chains``
   * - top sign-off
     - SIGNOFF FAIL, 28 passed; failed: clocks, rebuilt, record
   * - top scan shift simulation
     - ``SCAN SHIFT PASS 16 chains``
   * - flat timing, every mode at both corners
     - pass, with the new shift session and the unclocked pin check
   * - level figures
     - ``LEVEL result: pass``
   * - top view comparison
     - ``VIEW FAIL: 387 arcs over 5 ps or 2%, or missing`` (pending row
       ``view_arcs``)

The top's three failures:

- clocks: the clock sink slew at TT is 63.0 ps against 60, on 17 of 8,689
  pins, the worst ``g_axi[0].u_axi/awaddr[29]_reg/CLK``. The leaf buffer
  (``clkbuf_3_1__f_g_axi[0].u_axi/_496_``, BUFx12f) stands in the spine at
  (357.1, 103.0) um and drives 19 AXI registers 20 to 27 um away in the
  channel between slices 2 and 3. The ECO's repair judged its sinks on the
  detailed route's wires, below its 65 ps at SS, and the mission step's
  route of every net then lengthened the leaf. The fix follows below.
- rebuilt: the committed top views are release 1.2's, since this top is
  not main's. They are committed after the release run.
- record: the two even-sweep figures that the bench now prints were not in
  ``runs/signoff.csv``. ``signoff run --only bench --record`` wrote them
  (f0ae947).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3 trial
   * - slice setup / hold
     - +89.3 / +11.9 ps
     - +49.1 / +10.8 ps
   * - slice power, IR drop
     - 27.6 mW, 0.47%
     - 27.9 mW, 0.47% (3.26 mV)
   * - slice cell area
     - 3,133.1 um2
     - 3,223.8 um2
   * - top setup (SS) / hold (FF)
     - +12.8 / +6.0 ps
     - +17.9 / +6.0 ps
   * - top shift hold at SS
     - +10.9 ps
     - +14.1 ps
   * - top power at TT
     - 237.8 mW
     - 239.8 mW
   * - top IR drop, VDD / VSS (limit 1.8%)
     - 1.38% / 1.38%, each rail on its own 50 um grid
     - 1.22% (8.51 mV, slice 5) / 1.34% (9.39 mV, slice 6), one 50 um
       array with the rails alternating, 25 bumps a rail
   * - port register skew, clk at SS
     - 23.5 ps
     - 18.4 ps
   * - clock sink slew at TT (limit 60 ps)
     - 54.8 ps
     - 63.0 ps (fail)
   * - flat setup (SS) / hold (FF), every mode
     - +12.3 / +5.8 ps
     - +12.6 / +5.7 ps
   * - flat shift setup / hold at SS, hold at FF
     - hold at FF +8.8 ps over the ungated registers only
     - +519.7 / +14.3 ps, +5.7 ps, every register timed
   * - flat clock insertion / skew
     - 515.2 / 70.9 ps
     - 529.2 / 75.9 ps (453.3 to 529.2 ps)
   * - flat clock port to slice pin / inside a slice
     - 272.8 / 219.4 ps
     - 288.4 / 233.1 ps (over the 220 ps budget of the specification's
       clock plan, within the 595 ps insertion limit)
   * - SLVT, slice / top / whole
     - 2.5% / 4.0% / 2.8%
     - 2.6% / 4.0% / 2.8%
   * - spares, slice / top
     - 20 groups, 380 cells, 23.0 um / 39 groups, 741 cells, 33.7 um
     - 19 groups, 380 cells, 27.5 um / 38 groups, 760 cells, 33.7 um
   * - chains
     - 2,548 to 2,549
     - 2,548 to 2,549
   * - even sweep, 8 x 8 / 16 x 8 boxes
     - 7.11 / 7.20 entries a cycle (old RTL in the new test)
     - 7.907 / 7.795 entries a cycle

The new top grid's drop is lower than release 1.2's, although each rail has
half the bumps: M9 is now an even mesh of both rails and M8 has a fifth
more copper. The slower clock inside a slice comes from the larger memory
clock gates and the slice's new placement; its setup slack of +49.1 ps is
the word buffer's clock gate enable, not a memory path.

Clock sink slew on the final wires
----------------------------------

The touch-up's mission step now runs the ECO's clock sink slew repair
once more, on the extracted final wires, with twin drivers named apart from
the ECO's. We tried it on a copy of this build: the touch-up's mission and
shift steps on the copy's mission database, then sign-off's clocks, slack,
electrical and routing checks on the copy's final database, with a
configuration that names the copy's files (kept outside the repository),
and flat timing at two sessions on the copy's netlist and extraction.

At the ECO's own limit of 65 ps at SS (83525f1) the step split two nets and
left the failing leaf alone, and the clocks check failed exactly as before:

.. code-block:: text

    ECO clock nets with sinks over 65.0 ps: 2, drivers sized: 0, driver twins added: 3
    fail slew/func/TT: 63.032 ps (at most 60), g_axi[0].u_axi/awaddr[29]_reg/CLK; 17 of 8689 pins over

The flow read that pin at 64.4 ps rising and 63.9 ps falling at SS, against
63.0 ps at TT in sign-off: the wire sets such a slew at every corner, and
the extraction rules are the same at all three. The touch-up therefore
judges against 55 ps (the next commit):

.. code-block:: text

    ECO clock nets with sinks over 55.0 ps: 15, drivers sized: 0, driver twins added: 47
    TOUCHUP func: cells added 104, nets to route again 187
    TOUCHUP incremental route of 193 nets: 0 violations
    PASS  clocks       38 of 38 items passed, 570 s
    slew/func/TT 43.726 ps (at most 60), u_word_xbar/g_bank[3].u_fifo.g_slot[7].value[0]_reg/CLK; 0 of 8689 pins over

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial top
     - With the touch-up split at 55 ps
   * - clock sink slew at TT
     - 63.0 ps, 17 pins over
     - 43.7 ps, none over
   * - setup (SS) / hold (FF), sign-off
     - +17.9 / +6.0 ps
     - +21.1 / +3.7 ps
   * - port register skew, clk at SS
     - 18.4 ps
     - 18.3 ps
   * - flat func setup at SS, skew
     - +12.6 ps, 75.9 ps
     - +15.3 ps, 75.9 ps
   * - flat shift hold at FF
     - +5.7 ps
     - +3.7 ps

The twins cost 2.3 ps of hold at FF in sign-off and 2 ps in flat shift
timing, both still positive. Only these checks ran on the copy.

Not run in this trial: the release bars (``--release``, with the faults
planted only at a release), the four-state simulation, and any check on
main's own top, whose netlist differs from this one in the allocator's
mapping.
