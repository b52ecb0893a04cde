Release 1.2 record run
======================

Release 1.2 is a base change. Both levels carry spare cells, the top's RTL
has metal-programmable revision bits, one recipe writes the slice's views
for the top and for the hand-off, and the items that release 1.1 left for
the next rebuild are done. This run built the release inputs from an empty
build folder and signed both levels off, the top with ``--record``, so that
the release run can compare with its figures. The RTL change is the one
named in the specification, section "RTL freeze".

How the run was made
--------------------

The working checkout, with build/ linked to an empty folder under
/var/cache, at six threads (four for the slice's detailed routes, eight for
the top's). The stages ran as their inputs were committed: the slice from
synthesis to its final stage on the inputs of c02edc9, its views at
9f24e00, and the top from synthesis at 394ffd9 and from its scan stage at
ef0eb6c. At 9662f1c, ``make -C flow top-final`` reports every stage of both
levels up to date, so the databases are those of that commit's inputs.

- The slice's own sign-off ran first at 4e6799d. It failed bench, coverage,
  mutants, gatesim, power, IR, faults and record, all at one cause: the
  slice's testbench list lacked the revision bit wrapper, so the bench build
  had no kit model of its tie cells. 423dc95 adds it, and the whole run was
  repeated on the same databases.
- The top's first place stage stopped at its own check: the scan stage's
  clean-up of unloaded tie cells had removed the open cell of all 12
  revision pairs (``PLACE 12 revision bit tie cells, 12 of them drive their
  bit``). ef0eb6c puts them back in the top's scan stage.
- The slice's views went through three abstract runs. The first wrote the
  register clock arrival as -inf (spare flops have no clock); the second
  timed the clock with the driving cell's delay in it (mean 220.2 ps). The
  third, which the top was built on, sets the driver's slew without its
  delay (mean 203.9 ps, earliest 179.1, latest 220.5 ps).
- The top's sign-off ran with ``--record`` as soon as its final stage was
  done, beside ``make handoff``, flat timing with the level figures and the
  top's scan shift simulation. Its ``rebuilt`` item failed for want of the
  hand-off views; once they were committed (386481e), ``--only rebuilt``
  passed 25 of 25.

Spare cells
-----------

The place stage inserted 20 groups at the slice and 39 at the top
(``SPARES 20 groups, 380 cells``; ``SPARES 39 groups, 741 cells``). The top's
groups stand along the spine, at the AXI masters in the east gap and in the
control region, none over a slice. Level figures on the final databases:

.. code-block:: text

    LEVEL pbc_slice cells 22,004 without spares, 22,404 with 400 spares in 20 groups (53.1 um2, 1.69% of 3132.9 um2)
    LEVEL pbc_slice farthest of 4,086 registers 23.0 um from a spare group, limit 40 um: pass
    LEVEL graupel_pbc cells 40,334 without spares, 41,114 with 780 spares in 39 groups (103.5 um2, 1.65% of 6277.9 um2)
    LEVEL graupel_pbc farthest of 8,786 registers 33.7 um from a spare group, limit 40 um: pass

The counts with spares include each group's tie cell. No sign-off check
took a spare as a defect. The project's own constraint check did: a spare
flop's clock pin is unclocked by design, and 9662f1c counts spare pins
apart only while they are on their group's tie net (a spare flop with its
clock moved off the tie still fails it).

Items left by release 1.1
-------------------------

- Clock slew repair in the final stage: a slow clock net now gets its driver
  sized up, or a twin of its driver for a distant square of loads, instead
  of a buffer in series. At the slice the five memory clock gates were sized
  (``ICGx4`` to ``ICGx6p67DC`` or ``ICGx8DC``) and none was twinned; at the
  top 18 twins were added on 5 nets.
- ``flow/incremental.tcl`` holds the procedures that ``flow/eco.tcl`` and
  ``flow/top_touchup.tcl`` repeated. ``flow/model_sdc.tcl`` parses a model
  once for both passes.
- The slice's tree: 219.4 ps inside a slice in flat timing, within the
  220 ps budget (221.2 ps in release 1.1).
- One view recipe: the slice's abstract stage writes every view with
  ``flow/views.tcl``, and ``make handoff`` copies them, so the top is built
  and signed off on the views that ``rebuilt`` judges.
- The models set every input's slew to the slew of its driver (the slice's
  ``clk`` 41.2 ps at SS). The slice's view comparison passes in every mode
  and corner (``VIEW PASS``).

Clock margins
-------------

The top's tree now balances to the slices at the tree stage: a register
root is delayed until nine in ten of its registers reach the slices'
registers, late gates are fed from as high as the tap, and every leaf below
the tap is balanced again after legalization. The touch-up's port skew step
found nothing to do (``TOUCHUP port registers of clk: 564, mean arrival
474.3 ps, 0 leaves delayed``).

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - Closure release run
     - Release 1.1
     - This run
   * - flat clock skew (limit 100 ps)
     - 86.0 ps
     - 96.6 ps
     - 70.9 ps (444.2 to 515.2 ps)
   * - flat insertion (limit 595 ps)
     - 512.9 ps
     - 540.7 ps
     - 515.2 ps
   * - port register skew, clk (limit 50 ps)
     - 44.4 ps
     - 49.6 ps
     - 23.5 ps
   * - touch-up leaves delayed for port skew
     - 4
     - 5
     - 0
   * - inside a slice (budget 220 ps)
     - 221.1 ps
     - 221.2 ps
     - 219.4 ps

The latest sinks are now the crossbar's slot registers behind their gates
(``u_word_xbar/g_bank[0].u_fifo.g_slot[9].value[70]_reg`` at 515.2 ps), the
same class that set release 1.1's extreme. Their gates share feed buffers
in ``flow/clock_balance.tcl``; a feed buffer per gate is the likely next
step and was not tried, since that file is an input of the slice's final
stage.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - This run
   * - slice: verdict
     - SIGNOFF PASS, 31 checks (``--release``)
     - SIGNOFF PASS, 31 checks
   * - slice: setup, hold, power, IR
     - +88.8 ps, +10.8 ps, 27.6 mW, 0.47%
     - +89.3 ps, +11.9 ps, 27.6 mW, 0.47%
   * - top: verdict
     - SIGNOFF PASS, 32 checks (``--release``)
     - 30 of 31 checks in the whole run (``--record``); rebuilt 25 of 25 in
       its own run
   * - top: setup, hold
     - +12.0 ps (func, SS), +2.2 ps (shift, FF)
     - +12.8 ps (func, SS), +6.0 ps (FF); shift hold +10.9 ps at SS
   * - top: worst slew, clock sink slew
     - 274 ps, 55.2 ps (TT)
     - 289.3 ps, 54.8 ps (TT)
   * - top: IR drop, power
     - 1.38%, 237.7 mW
     - 1.38%, 237.8 mW
   * - flat setup at SS, hold at FF
     - +11.4 ps, +5.7 ps
     - +12.3 ps, +5.8 ps
   * - SLVT share: slice, top, whole
     - 2.6%, 3.9%, 2.8%
     - 2.5%, 4.0%, 2.8%
   * - placed cells without spares: slice, top
     - 22,020, 39,951
     - 22,004, 40,334
   * - scan shift simulation
     - slice 2 of 2, top 16 of 16
     - slice 2 of 2 (4,080 cycles), top 16 of 16 (5,162 cycles), 0 errors
   * - four-state Icarus run
     - not run on that build
     - slice 25 signals, top 217 signals, 4,000 clk cycles, ``FOUR STATE
       PASS``
   * - view comparison
     - slice 12 arcs over, top 374
     - slice 0, top 385 (see below)

The top's ``--record`` run wrote its figures to ``runs/signoff.csv`` (setup
0.012823 ns, hold 0.006036 ns, 237.769 mW, 32,865 synthesized cells).

.. code-block:: text

    PASS  slack        60 of 60 items passed, 1346 s
    PASS  clocks       38 of 38 items passed, 2536 s
    PASS  drc          3 of 3 items passed, 5685 s
    PASS  faults       1 of 1 items passed, 38 s
    SIGNOFF FAIL graupel_pbc (not signed off): 30 passed; failed: rebuilt; not applicable: frozen, antenna, record
    PASS  rebuilt      25 of 25 items passed, 7 s

Misses and what was not run
---------------------------

- The release run itself (``make signoff RELEASE=--release`` from a clean
  checkout) did not run in this session.
- The top's view comparison fails on 385 arcs, release 1.1's two causes
  (6 mission, BIST and TAP arcs a corner into a clock that does not launch
  the port, 22.9 ps at SS; 140 shift arcs at SS, 49.4 ps). The per-clock
  fix passes on release 1.1's databases and is held back (integration
  notes, "View comparison"), so ``make signoff`` exits non-zero at that
  step.
- The top's whole run failed ``rebuilt`` only because the hand-off views
  were written beside it. ``--only rebuilt`` passed once they were
  committed.
- The revision bits' open tie cells are put back after the scan stage
  rather than spared by it, since ``flow/scan_swap.py`` is a slice input.
- The spare mix has no XNOR2 (an XOR2 and an INV stand in).
- The slice's whole run ran at 423dc95 and the top's at 9662f1c, on the
  same databases. ``make -C flow top-final`` was checked up to date at
  9662f1c. No step ran from a clean clone.
