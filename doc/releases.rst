Graupel-PBC releases
====================

Each release of Graupel-PBC is a commit given a release number here. Its two
levels are built with ``make signoff`` from an empty build folder on a clean
clone, and its run record keeps the result. Release 1.1 was built in the two
halves of that target, ``signoff-build`` and ``signoff-judge``, with the
top's views committed in between so that sign-off's ``rebuilt`` check could
judge them. The repository holds no tags, so
a release is named by its commit alone. The verdict at each level is the last
line that the sign-off command prints for ``signoff/pbc_slice.toml`` and
``signoff/graupel_pbc.toml``, and only SIGNOFF PASS counts as signed off.

.. list-table::
   :header-rows: 1
   :widths: 10 10 18 24 26 12

   * - Release
     - Commit
     - ``pbc_slice``
     - ``graupel_pbc``
     - What changed
     - Run record
   * - release 1.0
     - e60a643
     - SIGNOFF PASS, 29 checks, also with ``--release``
     - SIGNOFF FAIL, not signed off. Six checks failed on the design: slack
       (hold, worst -71.1 ps in shift at FF), electrical (slew), clocks (port
       register skew 71.8 ps), ir (VSS 1.86%), drc (M9 width) and rtl (38
       registers). gatesim and record failed on pending rows alone.
     - First release: both levels from synthesis to GDS with their ECOs, and
       the hand-off views.
     - "Release 1.0"
   * - recorded run, not a release
     - 8409729
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks. No run with ``--release`` at either level.
     - Release 1.0's failures fixed at their causes: every register array kept
       through synthesis, shift hold timed behind clock gates, SLVT ``pclk``
       and ``tck`` delay chains, long wires buffered halfway along their route,
       M9 straps in groups of five 1.8 um straps, slice views timed on their
       SPEF as read back, a touch-up on the top's final wires, twin drivers
       for far clock leaves and a port register skew step.
     - "Closure release run"
   * - release 1.1
     - a2ee22a
     - SIGNOFF PASS with ``--release``, 31 checks
     - SIGNOFF PASS with ``--release``, 32 checks
     - Timing views by mode with derated check arcs and early views, each
       arc compared with its level's STA, committed hand-off views judged by
       ``rebuilt``, the project's own checks planted as ``[[fault]]``
       entries, the BIST run length and a bank wait bound checked by the
       testbench, and the scan shift simulations in ``make signoff``. The
       top was rebuilt on the slice's new views.
     - "Release 1.1"
   * - release run of 1.2, not a release
     - 95a38a5
     - SIGNOFF PASS with ``--release``, 31 checks
     - SIGNOFF FAIL with ``--release``: 31 checks passed, ``faults``
       failed. The planted fault ``weak_slice_clock`` (a BUFx2 slice
       clock root) stayed inside every flat timing limit, since this
       release's clock margins absorb it; no check failed on the design.
     - Spare cell groups in both levels, metal-programmable revision bits,
       one recipe for the slice's views, the top's tree balanced to the
       slices at the tree stage, the clock slew repair by sizing, and the
       metal-only ECO stage (tried in run record "Metal-only ECO trial").
       Every database equals the release 1.2 record run's.
     - "Release 1.2 first release run"
   * - release 1.2
     - ca4b848
     - SIGNOFF PASS with ``--release``, 31 checks
     - SIGNOFF PASS with ``--release``, 32 checks
     - The same stage inputs as 95a38a5, with the planted fault
       ``weak_slice_clock`` made a delay cell at the slice's clock root so
       that flat timing still fails on it. Every database equals the
       release 1.2 record run's.
     - "Release 1.2"
   * - release 1.3
     - b1f87f2
     - SIGNOFF PASS with ``--release``, 31 checks
     - SIGNOFF PASS with ``--release``, 32 checks, all three planted faults
       caught
     - Allocator grants held in the cycles of a configuration transfer,
       ``STATUS`` crossed as one Gray-stepped phase, stream start offsets
       from every bit of the local tile index, flat shift timing over the
       registers behind clock gates, one 50 um bump array with the rails
       alternating, memory clock gates sized in synthesis, and the
       touch-up's clock leaf split on the final wires. Built in the two
       halves of ``make signoff`` with the top's views committed between
       them, as release 1.1.
     - "Release 1.3"
   * - release 1.4
     - 6c9eed7
     - SIGNOFF PASS with ``--release``, 31 checks
     - SIGNOFF PASS with ``--release``, 32 checks, all three planted faults
       caught
     - Stream start offsets from the tile's row and column group, sent to
       the slice with each entry (pin ``entry_start``), a BIST start
       dropped while an ``ABORT`` runs, ``a_flush_done_closed`` kept to a
       flush that no ``ABORT`` followed, and the slice outline fixed at RTL
       freeze. Built in the two halves of ``make signoff``, with both
       levels' views committed between them.
     - "Release 1.4"

Release 1.0's top was not signed off. The ``--release`` verdicts of both its
levels come from a second build of the same commit, whose databases have the
same MD5 sums as the release run's. Its flat timing also missed skew
(176.1 ps against 100 ps), func setup at SS by 1.5 ps and hold at the fast
corner.

The closure release run was built the same way and signed off both levels,
with flat timing, flat skew, the level figures and the scan shift simulations
of both levels passing on the same databases. It was not given a release
number, and no ``signoff run --release`` was made of its databases.

The first release run of 1.2 built both levels from an empty folder on a
clean clone and reproduced the release 1.2 record run's databases exactly,
but its top failed ``faults``, so 95a38a5 is not a release. 60f8530 makes
that planted fault a delay cell in place of the root, and the clean release
run of ca4b848 signed off both levels with ``--release`` on the same
databases.

Release 1.3 was laid out once before its release run (run record "Release
1.3 trial"), from a commit whose top differed from the release's in an
assertion arm and the touch-up's last step. The release run built 411af55
from an empty folder and judged b1f87f2, which adds only the top's views
that the run wrote.

Release 1.4 was laid out twice before its release run, once on a slice
outline computed from the new synthesis, which missed the die area goal,
and once on the fixed outline beside the release run itself (run record
"Release 1.4"). The release run built 371525f from an empty folder and
judged 6c9eed7, which adds the views of both levels that the run wrote
and the top's records. The slice's sign-off inside the build compared its
new views with release 1.3's, so it was run again on the same databases
once the views were committed.
