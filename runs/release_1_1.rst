Release 1.1
===========

Release 1.1 is the closure release run's design with timing views that
agree with each level's own STA, the project's own checks planted as
sign-off faults, and the mutant survivors of that run tested again. Both
levels were rebuilt from an empty build folder and judged with the release
bars. The RTL is unchanged since the closure release run.

Timing views
------------

The slice's slow view gave ``scan_in[1]`` a setup arc of -6.8 ps, where the
slice's own STA with its 5% derates gives +10.4 ps on the same path.
Reading the model against its STA showed three causes:

- ``write_timing_model`` leaves the derates out of its setup and hold arcs.
  The value -6.8 ps is exactly the arc of nominal delays (slack 1006.849 ps
  on a 1000 ps period with no derate). A user's derates reach a model's
  delay arcs but not its check arcs, so every check arc of the old views was
  optimistic by the derates' share of its path.
- Its delay arcs do take the derates, in part (a clock-to-output table 3%
  larger with them), and the user derates them again.
- A Liberty delay arc has one value for both analyses, the latest path's.
  The earliest path to a slice output is about 20 ps sooner at SS, so the
  old views were late in the min analysis.

The old views were also written with case analysis removed, so that one
model stood for every mode.

Fix (``flow/model_sdc.tcl``, used by the slice's abstract stage and by
``make handoff``):

- One model a mode and corner, written from that mode's SDC with its case
  analysis.
- The model is written with the global derates off (the SRAMs keep the
  share of their 10% above the global 5%), and each setup and hold value is
  moved by the loss of slack that the level's derates cause on the worst
  path of that arc.
- An early view moves each clock-to-output arc by the earliest path's lead
  at its port.
- Arcs into a clock that the SDC does not launch the port from (``scan_in``
  into ``pclk`` at the top, whose hold from ``clk`` is false) are timed with
  the port also launched from that clock.

The slice's views are an input of the top, so the top was rebuilt on them.

View comparison
---------------

``scripts/view_compare.py`` times every port of a level twice in each mode
and corner: the netlist on its SPEF, and the view alone in a wrapper. Each
clock in turn launches and captures the ports with no external delay, the
BUFx4 driver and 5 fF load of the port SDC, and the mode's SDC without its
port budgets and without the max_delay bounds from ports that ignore clock
latency (resets and scan inputs at the top), which a view can't hold since
its arcs carry the latency. An arc fails if its slack differs by more than
5 ps or 2% of the path's arrival, or if one side lacks it.

On the closure release run's slice views (8409729), the mission view at SS
fails 704 of 920 arcs, worst 20.6 ps:

.. code-block:: text

   input scan_in[1] fall setup: differs, view minus netlist +18.5 ps, netlist slack 4972.0 ps, arrival 176.1 ps
   input scan_in[1] rise hold: differs, view minus netlist +18.7 ps, netlist slack -91.4 ps, arrival 135.2 ps
   VIEW pbc_slice func slow: 920 arcs compared, 704 over tolerance or missing, worst difference 20.6 ps: FAIL

With the new views, 12 of the slice's 6,852 compared arcs (three modes,
three corners) are over, 4 a mode at SS. The top's mission, BIST and TAP
views have 6 or 7 arcs over a corner, its shift views 47 to 153. Every miss
is listed under "Misses".

The run
-------

A clean clone of 902b29b with ``build/`` linked to an empty folder under
``/var/cache``, 6 threads (4 for the slice's detailed route, 8 for the
top's), as the flow's Makefile pins them.

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Time (UTC)
     - Result
   * - ``make -C flow slice-final``
     - 902b29b
     - 02:39 to 03:12
     - detailed route 16 min, final stage 11 min; ``6_final.odb`` has the
       same MD5 sum as the closure release run's
   * - ``make signoff-build RELEASE=--release``: slice views, slice
       sign-off and scan shift simulation beside the top's layout, then the
       top's views
     - 312aba5, moved to 7f031e4 before the top's views
     - 03:12 to 05:12
     - top synthesis to final stage 1 h 47 min (detailed route 22 min, 0
       violations; final stage 47 min)
   * - top's views committed
     - 770ca04
     - 05:12
     -
   * - ``make signoff-judge RELEASE=--release``: the top's sign-off, its
       scan shift simulation, flat timing, level figures and the top's view
       comparison
     - 770ca04, then a2ee22a
     - from 05:12
     - see below
   * - ``signoff run signoff/pbc_slice.toml --release`` again, with the
       testbench of cc0c07e
     - 770ca04
     - 05:12 to 05:53
     - SIGNOFF PASS, 31 checks

The commits between 902b29b and a2ee22a change no input of a stage that had
already run when the clone moved (stage stamps hash input content, and
none was redone). 312aba5 and 7f031e4 change only ``flow/model_sdc.tcl``,
which the slice's abstract stage and the hand-off views read: the slice's
views are byte-identical under both. 770ca04 adds the top's views, a2ee22a
the Makefile fix below.

Two steps of ``signoff-judge`` failed at their start and were run again by
hand on the same build:

- ``signoff`` refuses ``--record`` in a release run ("CI and releases
  compare figures with the record"), so the top's sign-off ran as
  ``signoff run signoff/graupel_pbc.toml -j 6 --release``.
- Under ``make -j 4`` flat timing began before the extraction had written
  the top's SPEF. ``make flat-timing`` and ``make level-figures`` ran again
  once it had. a2ee22a runs the three steps in order.

``signoff-build`` exited 2: the slice's view comparison failed on its
listed misses, and its top comparison was stopped in favour of the one in
``signoff-judge``.

Results
-------

.. code-block:: text

   SIGNOFF PASS pbc_slice: 31 passed; not applicable: frozen, antenna, levels
   PASS  rebuilt      19 of 19 items passed, 3 s
   PASS  faults       2 of 2 items passed, 356 s
   SIGNOFF PASS graupel_pbc: 32 passed; not applicable: frozen, antenna
   PASS  rebuilt      25 of 25 items passed, 14 s
   PASS  faults       2 of 2 items passed, 536 s
   PASS  record       22 of 22 items passed, 0 s

The first three lines are the slice's, the rest the top's, both with
``--release``. Both slice runs (312aba5 in ``signoff-build``, and 770ca04
with the new testbench) end with the same verdict line. The top's sign-off
took 78 minutes beside the scan shift simulation, flat timing and the view
comparison.

.. list-table::
   :header-rows: 1

   * - Figure
     - Closure release run (8409729)
     - Release 1.1
   * - slice: setup, hold, power, IR
     - +88.8 ps, +10.8 ps, 27.6 mW, 0.47%
     - the same (same final database)
   * - top: verdict
     - SIGNOFF PASS, 29 checks, without ``--release``
     - SIGNOFF PASS with ``--release``, 32 checks (rebuilt and faults
       judged)
   * - top: setup, hold
     - +14.9 ps (func, SS), +7.6 ps (FF)
     - +12.0 ps (func, SS), +2.2 ps (shift, FF)
   * - top: worst slew, clock sink slew
     - 286.1 ps, 56.7 ps (TT)
     - 274 ps, 55.2 ps (TT)
   * - top: port register skew, SS
     - 44.4 ps (clk), 74.4 ps (pclk)
     - 49.6 ps (clk, limit 50), 67.6 ps (pclk)
   * - top: IR drop, power
     - 1.38% both rails, 237.6 mW
     - 1.38% both rails, 237.7 mW
   * - flat setup at SS, hold at FF
     - +17.5 ps, +5.8 ps
     - +11.4 ps, +5.7 ps
   * - flat clock insertion, skew
     - 512.9 ps, 86.0 ps (426.8 to 512.9)
     - 540.7 ps, 96.6 ps (444.1 to 540.7)
   * - port to a slice pin, inside a slice
     - 274.1 ps, 221.1 ps
     - 297.0 ps, 221.2 ps
   * - SLVT share: slice, top, whole
     - 2.6%, 3.8%, 2.8%
     - 2.6%, 3.9%, 2.8%
   * - scan chains, spread
     - 2,548 to 2,549 (0.04%)
     - the same
   * - scan shift simulation
     - slice 2 of 2, top 16 of 16 (by hand)
     - slice 2 of 2 (4,080 cycles), top 16 of 16 (5,162 cycles, 56 min),
       0 errors, inside ``make signoff``
   * - mutants: top, slice
     - 28/30 and 18/20, 27/30 and 18/20
     - 29/30 and 19/20, 27/30 and 19/20

The top's flat clock moved later by 18 to 28 ps and its skew grew by 10.6
ps, still under the 100 ps limit. The slice's new mission view gives its
clock-to-output arcs without the derates that the top then applies a second
time, and its setup and hold arcs with them, so the top's tree and repairs
saw a different slice.

Faults
------

The ``faults`` check ran four entries in the release runs, each caught:

.. list-table::
   :header-rows: 1

   * - Level
     - Fault
     - Caught by
   * - slice
     - SI of the middle flop of segment 1 opened in the final database
     - scan shift simulation: ``SCAN SHIFT FAIL 1 of 2 chains``
   * - slice
     - bit 13 of row 42 stuck at 1 in every 128x64 register file model
     - testbench ``tap_bist``: BIST fail bits set
   * - top
     - the root buffer of the slice's ``clk`` tree turned into a BUFx2 in
       the slice netlist
     - flat timing: ``FLAT result func slow: FAIL``
   * - top
     - slice 1 moved 5.4 um east in the top's final database
     - level figures: ``LEVEL result: FAIL``

Misses
------

View comparison (``make view-compare``, this build):

.. code-block:: text

   VIEW pbc_slice func slow: 920 arcs compared, 4 over tolerance or missing, worst difference 8.8 ps: FAIL
     output mbist_done rise setup: differs, view minus netlist +8.8 ps, netlist slack 564.6 ps, arrival 405.4 ps
   VIEW graupel_pbc func slow: 2308 arcs compared, 7 over tolerance or missing, worst difference 24.0 ps: FAIL
     input presetn clk rise setup: differs, view minus netlist +22.0 ps, slack 1194.3 ps, arrival 139.3 ps
     input scan_in[8] pclk rise setup: differs, view minus netlist +23.8 ps, slack 25156.2 ps, arrival 173.2 ps
   VIEW graupel_pbc shift slow: 380 arcs compared, 153 over tolerance or missing, worst difference 43.5 ps: FAIL

- Slice, at SS only, ``mbist_done`` and ``mbist_fail[4]``: every
  clock-to-output arc of the slice is 7 to 9 ps early at SS, most within
  2% of their arrival and these four just over it. A model's
  clock-to-output tables are indexed by load only, and the model is written
  at an ideal clock edge, while the port's BUFx4 gives the clock a 36 to
  41 ps slew. Setting that slew on the clock ports while the model is
  written is the likely fix; it was not tried.
- Top, mission, BIST and TAP, 6 or 7 arcs a corner: arcs into a clock that
  the SDC does not launch the port from (``presetn`` into ``clk``,
  ``scan_in[0]`` and ``scan_in[8]`` into ``pclk``), 22 to 24 ps optimistic.
  Their loss was measured on the port's path from its own clock, under the
  max_delay between clocks that ignores clock latency. ``patch_valid`` into
  a clock gate is 5.5 ps over at SS.
- Top, shift, 47 to 153 arcs a corner, up to 43.5 ps: the shift clock
  stands on ``clk``, ``pclk`` and ``tck``, so each arc took the loss of
  that one clock's worst path, often in another tree.
- The top was built and signed off on the slice's views from the flow's
  abstract stage, not on the hand-off views that ``rebuilt`` compares. At
  the typical and fast corners the two are byte-identical. At SS the
  abstract's clock-to-output tables are 3% later (348.3 against 337.7 ps
  on one arc at the smallest load): its session first times the registers'
  clock arrival for ``clock_latency.txt``, and its model then carries part
  of the derates. The check arcs are the same. This is pessimistic for the
  top's setup from slice outputs and optimistic by about 10 ps for its hold
  at SS (the fast corner, which binds hold, is identical); flat timing
  reads the netlists and covers both. A second run of the abstract stage
  gave the same SS view, and the top's views written on it equal the
  committed ones. The cause inside the tool was not found.

Not run: the four-state Icarus run (``scripts/four_state_sim.py``) on this
build, and a ``--record`` run of the top. ``signoff`` refuses ``--record``
in a release run, and the release's ``record`` check passed with this run's
figures against the closure release run's record (22 of 22 within 2%), so
``runs/signoff.csv`` is unchanged. The layout picture
(``doc/images/top_routed.png``) is from this build, drawn by ``flow/picture.tcl`` as
``make picture-top`` does; the target itself was stopped, since at a2ee22a
it first reruns the slice's abstract stage and then the top from synthesis.
