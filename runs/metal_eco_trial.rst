Metal-only ECO trial
====================

Release 1.2 carries spare cells at both levels, so that the next release
can be a functional change in metal alone. This trial made such a change on
the top's final database of the release 1.2 build (flow of ef0eb6c, the
database written at 16:07 UTC) with the metal-only stage (``make metal-eco``,
``flow/metal_eco.py``) and judged the result with its own sign-off
configuration, ``signoff/graupel_pbc_eco_trial.toml``. Its inputs are
``tests/cases/metal_eco_trial/rtl.patch`` and ``changes.txt``. The patch
was applied only in a copy of the project (``make eco-synth``), whose
synthesized netlist is the one that equivalence compares with.

The change
----------

- Fix in ``pbc_apb_regs``: ``OVERFLOW`` raises ``apb_irq`` whatever
  ``IRQ_ENABLE.OVERFLOW`` holds. The allocator grants no block after an
  overflow until software moves the limit or aborts the frame, so a driver
  that left the enable clear would never learn why the frame stopped.
- Revision: the IDCODE version field goes from 0 to 1 (0x15042001) and the
  ``ID`` version byte from 0x01 to 0x02 (0x50424302).

In the release netlist an OA21 gives ``apb_irq_reg`` its next state,
``rst_n & |(irq_status & irq_enable)``. The change list keeps it and puts
an AO22 in front of the register's D pin, ``rst_n & irq_status[1] | old``,
with ``rst_n`` taken from the D pin of ``ready_reg`` and ``irq_status[1]``
from an INV on the status register's QN output. The AO22 is listed first,
so that the INV is placed towards it. Three revision bits move to the other
tie cell of their pair.

Spares and wires
----------------

``make metal-eco-check`` on the placed top (``6_place.odb``) had already
shown that the list applies to the release's names. The stage then ran on
the final database:

.. code-block:: text

    ECO free spares: and2 39, ao22 39, aoi21 39, aoi22 39, buf2 39, buf4 39, flop 78, icg 39, inv 78, nand2 78, nor2 78, oai21 39, oai22 39, or2 39, xor2 39
    REVISION u_tap/g_version[0].u_revision_bit 0 -> 1: net u_tap/g_version[0].u_revision_bit.level (1 loads) moved from u_tap/g_version[0].u_revision_bit.u_tie_low to u_tap/g_version[0].u_revision_bit.u_tie_high
    REVISION u_apb_regs/g_version[0].u_revision_bit 1 -> 0: ... moved from ...u_tie_high to ...u_tie_low
    REVISION u_apb_regs/g_version[1].u_revision_bit 0 -> 1: ... moved from ...u_tie_low to ...u_tie_high
    NETS changed 9, rerouted 9
    NETS whose wires the router changed beside those: 3
    WIRE signal length 492047.2 -> 492082.0 um, added 34.8 um
    ROUTE 1 detailed route attempts, 0 violations

.. list-table::
   :header-rows: 1

   * - Gate
     - Spare
     - From the centroid
     - From its pins
   * - ``irq_next`` (AO22)
     - ``spare_0_ao22_0``
     - 11.1 um
     - A1 11.4 um to the ``rst_n`` driver (``u_reset_apb/_5_``), A2 6.1 um
       to the INV, B1 and B2 14.2 um to the OA21, Y 14.4 um to
       ``apb_irq_reg/D``
   * - ``overflow_status`` (INV)
     - ``spare_0_inv_1``
     - 6.5 um
     - A 16.5 um to ``irq_status[1]_reg/QN``, Y 6.1 um to the AO22

Both spares come from group 0. The nine nets are the two new ones, the
three revision bits, the group's tie net, ``apb_rst_n``, the OA21's output
and the status register's QN net. The edit session took 20 minutes, 14.8
of them in the detailed route (8 threads; 40, 7, 1 and 0 violations).
Its first two passes sweep the whole top whatever the change, as in the
release's own touch-up route. The GDS is written as the final stage writes
it (238 cells).

Timing
------

The stage's own timing, mission mode, extracted, slow and fast corners
together:

.. list-table::
   :header-rows: 1

   * - Path
     - Before
     - After
   * - worst setup slack, whole top
     - 11.8 ps
     - 11.8 ps
   * - worst hold slack, whole top
     - 6.0 ps
     - 6.0 ps
   * - setup into ``apb_irq_reg/D`` (pclk, from ``rst_n``)
     - 4669.7 ps
     - 4606.4 ps
   * - hold into ``apb_irq_reg/D``
     - 45.1 ps
     - 66.7 ps
   * - through the INV, setup and hold
     - none
     - 4686.4 ps, 80.3 ps

The revision bits have no timed path. No repair was needed.

Sign-off
--------

``signoff run signoff/graupel_pbc_eco_trial.toml --only
frozen,equiv,slack,electrical,clocks,constrained,routing -j 4``, with
``eco`` and ``release`` pointed at the trial's and the release's folders:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figures
   * - frozen
     - PASS, 3 of 3 items (base_layers, pins, outline: 0 changes)
     - 0 cells moved or resized, 12 nets rerouted (the nine and the
       router's three); the check's figures count 3 cells added and 3
       removed, while its base_layers item finds no change. They match the
       three revision pairs (see "The frozen figures" below)
   * - equiv
     - PASS, 6 of 6 items
     - against the trial's synthesized netlist, functional mode
   * - slack
     - PASS, 60 of 60 items
     - setup 12.8 ps (func, SS), hold 6.0 ps (func and shift, FF)
   * - electrical
     - PASS, 25 of 25 items
     -
   * - clocks
     - PASS, 38 of 38 items
     - clock slew 54.8 ps
   * - constrained
     - PASS, 33 of 33 items
     - 75,105 timed endpoints
   * - routing
     - PASS, 6 of 6 items
     - 0 router violations, 491,759 um of signal wire

.. code-block:: text

    PASS  frozen       3 of 3 items passed, 164 s
    PASS  equiv        6 of 6 items passed, 169 s
    PASS  electrical   25 of 25 items passed, 637 s
    PASS  slack        60 of 60 items passed, 640 s
    PASS  routing      6 of 6 items passed, 750 s
    PASS  constrained  33 of 33 items passed, 1493 s
    PASS  clocks       38 of 38 items passed, 1493 s
    SIGNOFF PARTIAL graupel_pbc-eco_trial (not signed off): 7 passed

The run took 25 minutes on four cores, started as soon as the edit session
had written the database.

The frozen figures
------------------

The stage and the frozen check were run a second time on the same start
database (the record build's top, 6_final.odb, sha256 9a3c502c...) on
2026-12-26, into a folder of their own (``make metal-eco`` with ``ECO_OUT``
elsewhere, then ``signoff run signoff/graupel_pbc_eco_trial.toml --only
frozen -D eco=...``). The stage printed the same spares, nets, wire and
timing as above, and frozen again passed 3 of 3 with 3 cells added, 3
removed, 0 resized, 0 moved and 12 nets rerouted.

The check writes the instances of both databases with their masters,
places and orientations (``frozen/start.txt`` and ``final.txt`` in its
folder). The two lists are identical once the start's 802 clock buffer
names, written with an escaped ``\/``, are read as ``/`` (the final list is
written from the check's own export of the database, ``layout/final.odb``;
the stage's database keeps all 802 escaped names, as the start does). The netlists that
it writes (``start.v`` and ``final.v``) differ in the two new nets, the two
spares' pins and the three revision pairs: in each pair one tie cell is
written with no connection (``TIELOx1_ASAP7_75t_R ... u_tie_low ();``), and
in each of the three pairs the ECO moved, the connected and the open cell
swap. Three ties that lose their bit and three that take it match the 3
removed and 3 added. Only the files that the check wrote were read, not how it
counts.

Development on release 1.1
--------------------------

The stage was first run on a scratch copy of release 1.1's final top, into
whose fill six spare groups had been put by hand (131 fill cells removed,
57 put back around the groups) and routed. The same fix, without the
revision bits, which release 1.1 lacks, took an INV 0.6 um and an AO22
4.2 um from the centroids of their pins; seven nets were routed again, and
no other net's wires changed. The edit session took 24.5 minutes, 18 of
them in the detailed route.

Sign-off with the trial configuration passed frozen (no cell added,
removed, resized or moved; 7 nets rerouted), equiv, slack, electrical,
clocks, constrained and routing on that result, in 24 minutes on four
cores. Against release 1.1's own synthesized netlist, without the fix,
equiv failed as it must:

.. code-block:: text

    FAIL  equiv        5 of 6 items passed, 72 s
            fail registers: 1 of 8672 registers' next states differ from the synthesised netlist: u_apb_regs.apb_irq_reg

The stage's own checks each stopped a bad change list:

.. code-block:: text

    ECO ERROR: line 2: Y of wrong would drive u_apb_regs/_0347_, which has a driver
    ECO ERROR: line 2: no free spare of kind xnor2
    ECO ERROR: line 2: NAND2x1_ASAP7_75t_R has inputs A B and outputs Y; every input needs a signal or 'low'
    ECO ERROR: net eco_floating has 0 drivers and 1 loads
    ECO ERROR: line 2: u_apb_regs/g_version[1].u_revision_bit is 1 already

On release 1.2's routed slice, whose spares the flow placed before
routing, a probe gate (a NAND2 on a register's output) routed with no
violation in a 7.6 minute session (detailed route 2.9 minutes).

Notes
-----

- The first release 1.2 build of the top stopped in its place stage,
  because the scan stage's clean-up of unloaded tie cells had removed the
  open cell of every revision pair (ef0eb6c puts them back). A revision
  bit can move only while both cells of its pair exist.
- The spare mix and spread made this change easy: both spares came from
  one group, within 16.5 um of every pin that they join, and no buffer was
  needed. Nothing was missing for it. The mix has no XNOR2, for which an
  XOR2 and an INV stand in.
- Not run on the trial: the bench and gate simulation on the changed
  netlist, rtl (which reads the release's RTL), crossings, structure,
  placement, power, IR, DRC and LVS. The flat timing and the hand-off
  views were not rebuilt for it.
