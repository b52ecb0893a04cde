Graupel-PBC integration notes
=============================

``graupel_pbc`` is one hard block of 466.56 x 239.76 um with eight copies of
the hardened slice ``pbc_slice`` inside (run record "Flat timing on the
routed levels", level figures). It is built in ASAP7 for 1.0 GHz at SS
(0.63 V, 100 C), routes signals on M1 to M7 and uses M8 and M9 for power
only. It has no pads, and
its TAP is reached through the chip's own test access.

Both levels are signed off. These notes describe the release run of
commit 8409729 (run record "Closure release run"), a ``make signoff`` from
an empty build folder that gave SIGNOFF PASS with 29 checks at the slice
and at the top. The latest tagged release is still 1.0 (commit e60a643),
whose top was not signed off.

Hand-off views
--------------

``make handoff`` writes the views of each level from its final database
into ``build/handoff/<level>/``. The target fails if any file of this list
is missing at the end.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made by
   * - GDS
     - ``<level>.gds``
     - copy of the flow's final GDS
   * - LEF
     - ``<level>.lef``
     - the flow's abstract for the slice, on which the top was built, and
       ``write_abstract_lef`` for the top
   * - Liberty
     - ``<level>_slow.lib``, ``<level>_typ.lib``, ``<level>_fast.lib``
     - ``write_timing_model``, one corner per session, timed on the SPEF
       file as read back (below)
   * - netlist
     - ``<level>.v``
     - the flow's final netlist
   * - parasitics
     - ``<level>_slow.spef``, ``<level>_typ.spef``, ``<level>_fast.spef``
     - ``extract_parasitics`` with the kit's rules
   * - constraints
     - ``<level>.<mode>.sdc``
     - copies of the constraints of every mode

ASAP7 ships one extraction rule set, so the three SPEF files of a level hold
the same parasitics. The Liberty models are written from the mission-mode
SDC without ``set_driving_cell`` and without case analysis, so that one
model serves every mode and no arc carries the input driver's delay. The
copies they were written from stand in ``model_sdc/``. Each model is timed
on its level's SPEF as read back with ``read_spef``, as sign-off reads it:
the parasitics that ``extract_parasitics`` leaves in the session hold about
half of a net's capacitance, and models written on them were early, the
slice's clock to ``scan_out`` arc by 59 ps at SS (run record "Third closure
rebuild").

The target ran on the release run's databases of both levels in 6
minutes.

Pin placement
-------------

Every signal pin of the top is on the south, west or east edge. The north
edge has none. Positions are in um from the southwest corner, as
``flow/top_pins.tcl`` places them and the release run's LEF shows them.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Position
     - Layers
   * - south
     - ``clk``
     - x from 2.0 to 2.5
     - M5
   * - south
     - ``rst_n``, ``pclk``, ``presetn``, ``tck``, ``trst_n``, ``tms``,
       ``tdi``, ``tdo``, ``apb_*``, ``scan_mode``, ``scan_enable``,
       ``scan_in``, ``scan_out``
     - x from 4.0 to 163.3 (35% of the width), in that order
     - M5, M7
   * - west
     - ``patch_valid``, ``patch_ready``, ``patch_data``
     - y from 87.2 to 152.2, the spine and 10 um either side
     - M4, M6
   * - east
     - ``axi0_*`` to ``axi3_*``
     - y from 57.2 to 182.2, the spine and 40 um either side
     - M4, M6

The spine runs from y = 97.2 to 142.2 um. The port list and the meaning of
each port are in the interface note (Graupel-PBC interface).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``, ``bist``, ``tap``
     - ``shift``
     - Entry
   * - ``clk``
     - 1.0 GHz
     - 100 MHz
     - southwest corner
   * - ``pclk``
     - 200 MHz, asynchronous to ``clk``
     - 100 MHz
     - south edge, beside ``clk``
   * - ``tck``
     - 50 MHz, asynchronous to both
     - 100 MHz
     - south edge, beside ``clk``

``clk`` should come from the GPU clock divider beside the shader array,
because the shader cores' tree must balance with the block's insertion. In
shift the three clocks must be one tester clock. The lockup latches carry
the skew between the three trees, and they hold for half a shift period.

The block's own tree, flat across both levels, at SS in the mission mode
(run record "Closure release run", flat timing):

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Limit or budget
   * - insertion to the latest register
     - 512.9 ps
     - 595 ps
   * - earliest register
     - 426.8 ps
     -
   * - skew over 40,541 clock pins
     - 86.0 ps
     - 100 ps
   * - port to a slice pin
     - 274.1 ps
     - 350 ps
   * - inside a slice
     - 221.1 ps
     - 220 ps (budget)

The chip's tree should treat the ``clk`` pin as a sink with about 470 ps of
insertion, the middle of the band from 426.8 to 512.9 ps. The top's
sign-off gives these mean register arrivals at SS, with the slices read as
their timing views: ``clk`` 442.9 ps, ``pclk`` 484.6 ps and ``tck``
346.9 ps.

Resets
------

All three resets are active low and asynchronous at the pins. Each passes a
two-stage synchronizer, and every register behind it resets synchronously,
so each clock must run while its reset is asserted. The minimum lengths are
the specification's (section "Resets", "Minimum lengths"):

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum, alone
     - Note
   * - ``rst_n``
     - 16 ``clk`` cycles
     - 64 ``clk`` cycles when asserted together with ``trst_n``
   * - ``presetn``
     - 8 ``pclk`` cycles
     - with ``rst_n`` for at least 16 ``clk`` cycles, a power-on reset
   * - ``trst_n``
     - 4 ``tck`` cycles
     -

A power-on reset asserts all three together. What a reset of one domain
alone does is given in the specification, section "Resets". In
``scan_mode`` the synchronizers are bypassed and the reset pins act
directly, so the tester controls reset.

Power
-----

``VDD`` and ``VSS`` are pins on M9, in groups of five straps 1.8 um wide
and 1.2 um apart (13.8 um across), one group every 50 um for each rail, with
the two rails offset by 25 um. The block was analysed with a bump every
50 um along each of its rail's groups, the pad covering the whole group, so
each rail's bumps form a 50 um grid. ``flow/bump_sources.py`` writes these feed points for
the top's sign-off run (run record "Top sign-off"). The chip must place
its bumps on the M9 strap groups at that pitch. The block's budget takes the bumps
as ideal sources, so a chip grid between the bumps and the straps adds a
drop of its own on top of it.

The static IR limit is 3% per rail at 1.25 times the workload's power, so
2.4% at the workload's own power. It is shared between the levels, whose
drops add (specification, section "Power and IR drop"):

.. list-table::
   :header-rows: 1

   * - Level
     - Share at workload power
     - Measured
     - Record
   * - slice, from its M6 pins
     - 0.6%
     - 0.47% (3.26 mV)
     - Slice sign-off
   * - top, from the bumps
     - 1.8%
     - 1.38% (VSS, 9.65 mV), 1.38% (VDD), worst inside slices 2 and 4
     - Closure release run

Both shares are met. The block draws 237.6 mW at TT in the sustained
workload, the slices included, and a slice 27.6 mW (run record "Closure
release run", estimates on the typical-only SRAM Liberty). Of a slice's
power, 22.2 mW is memory (run record "Slice sign-off").

SRAM power is taken as 2.5 mW per two-port and 3.0 mW per single-port
memory, 13 mW a slice and 104 mW for the 40 memories (the specification's
estimates). Sign-off adds the Liberty's own clock-pin energy of 2.69 mW a
pin at 1 GHz, so a two-port memory counts about 7.9 mW and the single-port
one about 5.7 mW. Memory power and drop are overstated, never understated.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Shift
   * - ``scan_mode``
     - 1
     - held 1 for the whole test
   * - ``scan_enable``
     - 1
     - 1 while shifting
   * - ``scan_in``
     - 16
     - chain inputs, 4 ns external delay
   * - ``scan_out``
     - 16
     - chain outputs, 4 ns external delay

There are 16 chains of 2,548 to 2,549 flops, spread 0.04% (run record
"Closure release run", level figures). Chain c runs through a top
segment and then segment ``c mod 2`` of slice ``c / 2``, whose segments
hold 2,008 flops each. The scan shift simulation passes through all 16
chains on the release run's final netlists, 5,162 shift cycles with no
error. The
stitched order of each level is in its ``scan_chains.json`` beside the
flow's databases. No pattern generator has been run, so no pattern count or
fault coverage exists yet. The tester time for an assumed pattern count is
worked out in the specification, section "Tester time".

Capture uses ``clk`` as the tester drives it and is not a signed-off mode.
Shift hold passes at every corner, +7.6 ps at FF.

Memory BIST and TAP
-------------------

The TAP is an IEEE 1149.1 controller with a 4-bit instruction register, and
its instructions are in the TAP instruction table. A BIST run goes:

1. Load ``MBIST_CTRL`` (1000) and update the data register with 1. All
   eight slice engines start March C- on their five memories at 1.0 GHz.
2. Wait in Run-Test/Idle for at least 150 ``tck`` cycles. A run takes about
   2,600 ``clk`` cycles.
3. Load ``MBIST_STATUS`` (1001) and shift out its 41 bits. A passing part
   reads done (bit 0) as 1 and all 40 fail bits as 0.

``IDCODE`` (0x05042001) is selected after Test-Logic-Reset. The block has no
boundary register, so ``EXTEST`` and ``SAMPLE``/``PRELOAD`` belong to the
chip's TAP. ``tms`` and ``tdi`` should be pulled high, as the four-state
reset run assumes (run record "Four-state reset simulation and gate-level
scan shift").

The bench's BIST runs, one of them with a stuck-at bit planted in a
register file, pass on the slice's synthesized and final netlists (run
record "Slice gate simulation: random starts"), and the slice's gate
simulation is part of its SIGNOFF PASS (run record "Slice sign-off"). At
the top, the gate simulation passes every bench run on the synthesized and
final netlists, the BIST through the TAP with planted faults among them
(run record "Closure release run").

Timing models
-------------

.. list-table::
   :header-rows: 1

   * - Liberty
     - Kit corner
     - Use
   * - ``<level>_slow.lib``
     - SS, 0.63 V, 100 C
     - setup
   * - ``<level>_typ.lib``
     - TT, 0.70 V, 25 C
     - typical power and slew
   * - ``<level>_fast.lib``
     - FF, 0.77 V, 0 C
     - hold

The models are written with propagated clocks on extracted parasitics, so
the clock arcs carry the block's own insertion. The top's model reads the
slice's model of the same corner. The kit's SRAM Liberty is typical only and is
read at every corner, so every arc through a memory is an estimate.

The top's SPEF holds the top's own nets only, so a flat analysis reads the
slice's SPEF once for each of the eight instances.

Open items
----------

The figures are from the release run (run record "Closure release run").

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Limit
   * - clock inside a slice, flat
     - 221.1 ps to the latest register
     - 220 ps budget
   * - slice timing view at ``scan_in[1]``
     - setup arc 6.8 ps, where flat timing gives 39.7 ps; other inputs not
       compared one by one
     - flat timing is the check that covers it
   * - mutant survivors
     - top 2 open and 2 proved equivalent under stated rules, slice 3 open
       and 2 proved
     - 28 of 30 and 18 of 20 (top), 27 of 30 and 18 of 20 (slice) caught,
       met at both levels
   * - cell counts
     - slice 18,144, top 30,918 at first synthesis
     - about 25,000 and 16,000 (estimates), plan corrected in the
       specification, section "Size"
   * - release bars
     - no ``signoff run --release`` of the release run's databases, no tag
       after ``v1.0``
     - a tagged release
