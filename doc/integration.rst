Graupel-PBC integration notes
=============================

``graupel_pbc`` is one hard block of 466.56 x 239.76 um with eight copies of
the hardened slice ``pbc_slice`` inside (run record "Flat timing on the
routed levels", level figures). It is built in ASAP7 for 1.0 GHz at SS
(0.63 V, 100 C), routes signals on M1 to M7 and uses M8 and M9 for power
only. It has no pads, and
its TAP is reached through the chip's own test access.

Both levels are signed off with the release bars. These notes describe
release 1.4 (commit 6c9eed7, run record "Release 1.4"), whose build from an
empty folder gave SIGNOFF PASS at the slice and at the top with ``signoff
run --release``. The releases are listed by commit in "Graupel-PBC
releases". Release 1.0 (e60a643) had a top that was not signed off.
Release 1.4 is a base change on release 1.3 (b1f87f2): the streams' start
offsets come from each tile's row and column group, which the slice
receives on the new pin ``entry_start``, a BIST start is dropped while an
``ABORT`` runs, and the slice outline is fixed at the size set at RTL
freeze (specification, section "RTL freeze"). Figures below that name an earlier run are that
run's and were not measured again.

Hand-off views
--------------

``make handoff`` writes the views of each level from its final database
into ``build/handoff/<level>/``. The LEF and Liberty views are also
committed under ``views/<level>/``, and sign-off's ``rebuilt`` check
compares the committed files with the ones just written. The target fails
if any file of this list is missing at the end.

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
   * - Liberty, late
     - ``<level>_<corner>.lib`` (mission), ``<level>_<mode>_<corner>.lib``
     - ``write_timing_model``, one mode and corner a session, with the check
       arcs derated (below)
   * - Liberty, early
     - the same names ending in ``_early.lib``
     - the late view with each clock-to-output arc moved to the earliest
       path
   * - netlist
     - ``<level>.v``
     - the flow's final netlist
   * - parasitics
     - ``<level>_slow.spef``, ``<level>_typ.spef``, ``<level>_fast.spef``
     - ``extract_parasitics`` with the kit's rules
   * - constraints
     - ``<level>.<mode>.sdc``
     - copies of the constraints of every mode

The corners are ``slow``, ``typ`` and ``fast``. ASAP7 ships one extraction
rule set, so the three SPEF files of a level hold the same parasitics. The
late view serves the max analysis and the early view the min analysis, read
for example with ``read_liberty -max`` and ``read_liberty -min``.

Timing views by mode
~~~~~~~~~~~~~~~~~~~~

Each mode has its own view, written from that mode's SDC with its case
analysis. A view holds only the arcs of its mode, so a view of another mode
can miss or add arcs (the shift view of the slice has 444 port arcs, the
mission view 920).

.. list-table::
   :header-rows: 1

   * - Mode
     - Slice views
     - Top views
     - Read by
   * - mission (``func``)
     - ``pbc_slice_<corner>.lib``
     - ``graupel_pbc_<corner>.lib``
     - the top's flow and sign-off (slice), chip STA in mission mode
   * - scan shift
     - ``pbc_slice_shift_<corner>.lib``
     - ``graupel_pbc_shift_<corner>.lib``
     - chip STA in shift mode
   * - BIST
     - ``pbc_slice_bist_<corner>.lib``
     - ``graupel_pbc_bist_<corner>.lib``
     - chip STA in BIST mode
   * - TAP
     - none (the slice has no TAP mode)
     - ``graupel_pbc_tap_<corner>.lib``
     - chip STA in TAP mode

The top's sign-off takes one slice view a corner (its ``[[macro]]``), so it
reads the late mission view in every mode and in the min analysis too. The
top's shift, BIST and TAP timing and its hold checks at the slice ports are
covered by flat timing, which reads both levels' netlists and SPEF (run
record "Flat timing on the routed levels"). In shift it leaves
``scan_enable`` free and holds every scan flop's SE pin at 1 instead, so the
registers behind clock gates are timed, and in every mode it fails on a
register or latch clock pin that sees no clock (run record "Flat shift
timing behind clock gates"). The top's own views are written
with the slice read as its late mission view.

How the models are made
~~~~~~~~~~~~~~~~~~~~~~~

- The copies of the SDC files that a model is written from are in
  ``model_sdc/``. They lack ``set_driving_cell``, since
  ``write_timing_model`` would count the input driver into every arc.
  Each input instead takes, as an input transition, the slew that the
  SDC's BUFx4 driver gives it with the derates off (the slice's ``clk``
  41.2 ps at SS). With ideal edges the slice's clock-to-output arcs were 7
  to 9 ps early, and the data inputs need their slew too, or their check
  arcs move about 8 ps the other way.
- One script (``flow/views.tcl``) writes every view, one mode and corner a
  session, through ``flow/write_views.py``. The slice's abstract stage
  writes the slice's views with it, and ``make handoff`` copies them, so
  the top is built and signed off on the views that are handed off.
- Each model is timed on its level's SPEF as read back with ``read_spef``,
  as sign-off reads it. The parasitics that ``extract_parasitics`` leaves in
  the session hold about half of a net's capacitance (run record "Third
  closure rebuild").
- ``write_timing_model`` leaves the timing derates out of its setup and hold
  arcs, and a user's derates never reach them. Each setup and hold value is
  therefore moved by the loss of slack that the level's 5% derates cause on
  the worst path of that arc in the level's own STA. At ``scan_in[1]`` of
  the slice (SS, data falling) the setup arc went from -6.8 ps to +10.4 ps
  and the hold arc from 46.3 ps to 63.7 ps.
- Its delay arcs do take the derates, and a user derates them again, so the
  model is written with the global derates off. The SRAMs keep the share of
  their own derate (10%) that exceeds the global 5%.
- The clock-to-output arcs hold the latest path. The early view moves each
  of them by the earliest path's lead at that port (about 20 ps at SS on the
  slice's outputs).
- Arcs that the SDC leaves untimed (a port launched from ``clk`` into a
  ``pclk`` register, whose hold is false) take the loss of the same port's
  timed arc.

View comparison
~~~~~~~~~~~~~~~

``make view-compare`` (``scripts/view_compare.py``) times every port of each
level in every mode and corner twice: the level's netlist on its SPEF, and
its view instantiated once in a wrapper. Both sides read the mode's SDC
without its port budgets, launch and capture every port at each clock's edge
with no external delay, and keep the BUFx4 driver and 5 fF load. The
script reports every input's worst setup and hold slack and every output's
latest and earliest path, for each data edge, and fails on any arc whose
slack differs by more than 5 ps or 2% of the path's arrival, whichever is
larger, or that one side lacks. It failed on the views of the closure
release run (8409729), 704 arcs over at the slice's mission SS corner (the
``scan_in[1]`` arcs 17 to 20 ps optimistic). ``make signoff`` runs it after
each level's hand-off.

On release 1.1's views (run record "Release 1.1"):

.. list-table::
   :header-rows: 1

   * - Views
     - Arcs over, each corner (SS, TT, FF)
     - Cause
   * - slice, every mode
     - 4, 0, 0 (of 920, 444 in shift)
     - ``mbist_done`` and ``mbist_fail[4]`` clock-to-output 8.4 to 8.8 ps
       early: the model's tables hold no clock slew
   * - top, mission, BIST, TAP
     - 7, 6, 6 (of 2,308)
     - arcs into a clock that the SDC does not launch the port from
       (``presetn`` into ``clk``, ``scan_in[0]`` and ``scan_in[8]`` into
       ``pclk``), 22 to 24 ps optimistic
   * - top, shift
     - 153, 117, 47 (of 380)
     - one shift clock on three ports, so each arc took the loss of that
       clock's worst path, up to 43.5 ps

On release 1.4's views (run record "Release 1.4") the slice passes in
every mode and corner. The top's misses are release 1.1's, with this
build's figures:

.. list-table::
   :header-rows: 1

   * - Views
     - Arcs over, each corner (SS, TT, FF)
     - Largest difference
   * - top, mission, BIST, TAP
     - 6, 6, 6 (of 2,308)
     - 24.9 ps at SS, arcs into a clock that the SDC does not launch the
       port from
   * - top, shift
     - 138, 135, 49 (of 380)
     - 32.6 ps at FF (30.2 ps at SS), one shift clock on three ports

A fix was written and tried on release 1.1's databases (in
``flow/model_sdc.tcl``). Each clock of a model in turn launches every input
and captures every output alone, so an arc's derate loss and early lead come
from its own clock's paths, and the shift views get one clock on each of
``clk``, ``pclk`` and ``tck``. Every arc of both levels then passed in every
mode and corner. The fix was held back from release 1.2, because it also
moves the slice's mission views (by at most 0.0002 ps), and it never reached
the repository, so it has to be written again; release 1.4 does not have
it. Flat timing covers the top's
modes in the meantime.

Pin placement
-------------

Every signal pin of the top is on the south, west or east edge. The north
edge has none. Positions are in um from the southwest corner, as
``flow/top_pins.tcl`` places them and the LEF of releases 1.1 and 1.2
shows them.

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
(run record "Release 1.4", flat timing):

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Limit or budget
   * - insertion to the latest register
     - 531.6 ps
     - 595 ps
   * - earliest register
     - 457.7 ps
     -
   * - skew over 40,853 clock pins
     - 73.9 ps
     - 100 ps
   * - port to a slice pin
     - 288.4 ps
     - 350 ps
   * - inside a slice
     - 230.0 ps
     - 220 ps (budget, exceeded)

The chip's tree should treat the ``clk`` pin as a sink with about 495 ps of
insertion, the middle of the band from 457.7 to 531.6 ps. The top's
sign-off gives these mean arrivals at the port registers at SS, with the
slices read as their timing views: ``clk`` 468.9 ps, ``pclk`` 497.5 ps and
``tck`` 344.0 ps.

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

``VDD`` and ``VSS`` are pins on M9, an even mesh of straps 2.0 um wide
across the die, the two rails alternating, 16 straps to every 50 um. The
block takes its supply from one 50 um bump array, centred on the die, in
which every site over the block is a supply bump and the rails alternate in
both directions: the site in column ``i`` and row ``j`` (counted from the
southwest one, at 8.28 um and 19.88 um from the die's corner) is ``VDD``
where ``i + j`` is even and ``VSS`` where it is odd. That is 10 columns and
5 rows, 25 bumps a rail. The block needs no signal bump. Each column of
sites lies midway between a ``VDD`` and a ``VSS`` strap, so a 16 um pad
covers two straps of its rail. ``flow/bump_sources.py`` writes the feed
points of this array for the top's sign-off run. The block's budget takes
the bumps as ideal sources, so a chip grid between the bumps and the straps
adds a drop of its own on top of it.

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
     - Release 1.4
   * - top, from the bumps
     - 1.8%
     - 1.34% (VSS, 9.38 mV), 1.21% (VDD, 8.50 mV)
     - Release 1.4, on the bump array above

Both shares are met. The block draws 239.9 mW at TT in the sustained
workload, the slices included, and a slice 27.8 mW (run record "Release
1.4", estimates on the typical-only SRAM Liberty). Of a slice's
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

There are 16 chains of 2,567 to 2,569 flops, spread 0.08% (run record
"Release 1.4", level figures). Chain c runs through a top
segment and then segment ``c mod 2`` of slice ``c / 2``, whose segments
hold 2,024 or 2,025 flops. The scan shift simulation passes through all 16
chains on release 1.4's final netlists, 5,202 shift cycles with no error.
The stitched order of each level is in its ``scan_chains.json`` beside the
flow's databases. No pattern generator has been run, so no pattern count or
fault coverage exists yet. The tester time for an assumed pattern count is
worked out in the specification, section "Tester time".

Capture uses ``clk`` as the tester drives it and is not a signed-off mode.
Shift hold passes at every corner, +3.1 ps at FF in the top's sign-off
and +5.4 ps in flat timing, with every register behind a clock gate timed
(run record "Release 1.4").

Memory BIST and TAP
-------------------

The TAP is an IEEE 1149.1 controller with a 4-bit instruction register, and
its instructions are in the TAP instruction table. A BIST run goes:

1. Load ``MBIST_CTRL`` (1000) and update the data register with 1. All
   eight slice engines start March C- on their five memories at 1.0 GHz.
2. Wait in Run-Test/Idle for at least 150 ``tck`` cycles. A run takes
   2,578 ``clk`` cycles.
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
(run record "Release 1.4").

Timing models
-------------

.. list-table::
   :header-rows: 1

   * - Liberty
     - Kit corner
     - Use
   * - ``<level>[_<mode>]_slow[_early].lib``
     - SS, 0.63 V, 100 C
     - setup
   * - ``<level>[_<mode>]_typ[_early].lib``
     - TT, 0.70 V, 25 C
     - typical power and slew
   * - ``<level>[_<mode>]_fast[_early].lib``
     - FF, 0.77 V, 0 C
     - hold

The models are written with propagated clocks on extracted parasitics, so
the clock arcs carry the block's own insertion. The top's model reads the
slice's late mission model of the same corner. The modes, the early views
and the check of every arc are in section "Hand-off views". The kit's SRAM Liberty is typical only and is
read at every corner, so every arc through a memory is an estimate.

The top's SPEF holds the top's own nets only, so a flat analysis reads the
slice's SPEF once for each of the eight instances.

Spare cells
-----------

Both levels hold groups of spare cells, so that a functional fix after the
base layers are made can be done in metal alone. The place stage inserts
them after global placement (``flow/spares.tcl``), so that the stitch
stage's legalization, the power grid, routing, extraction and sign-off take
them in. The core is cut into square bins (26 um at the slice, 36 um at the
top), and a bin that holds registers gets one group for every 250 (slice) or
300 (top) of them, placed at the register nearest the centre of its share.
Groups are therefore densest where the registers are, and at the top they
stand only in the spine and the channels, among the top's own units. A group
whose register lies in one of the top's placement regions (the control
region or a slice's lane band) joins that region.

Every register must have a group within 40 um (Manhattan, cell centre to
the group's centre). By the kit's wire estimates 40 um of M2 adds about
7.4 fF and 1.8 kohm, a few picoseconds of wire delay, which an x1 spare
drives far inside the 320 ps slew limit, so a fix that reaches that far
needs no new buffer. The level figures judge this distance on the final
databases. In the metal-only trial the farthest pin of a spare was 16.5 um
away (run record "Metal-only ECO trial").

.. list-table:: Spare group (RVT)
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - Fix it serves
   * - ``flop``
     - SDFHx1
     - 2
     - a register added on a path
   * - ``icg``
     - ICGx1
     - 1
     - a missing clock enable
   * - ``nand2``, ``nor2``
     - NAND2x1, NOR2x1
     - 2 each
     - a wrong or missing gate
   * - ``inv``
     - INVx1
     - 2
     - an inverted polarity
   * - ``and2``, ``or2``
     - AND2x2, OR2x2
     - 1 each
     - a missing enable or qualifier
   * - ``aoi21``, ``oai21``, ``aoi22``, ``oai22``
     - AOI21x1, OAI21x1, AOI22x1, OAI22x1
     - 1 each
     - a changed term of a condition
   * - ``ao22``
     - AO22x1
     - 1
     - a mux, with an ``inv`` for the select
   * - ``xor2``
     - XOR2x1
     - 1
     - a changed compare or parity
   * - ``buf2``, ``buf4``
     - BUFx2, BUFx4
     - 1 each
     - a long new wire

Each group has 19 spare cells and one tie cell. Every spare input is tied
low by the group's TIELOx1 (``spare_<group>_tie_low`` on net
``spare_<group>_low``), and every output is open. The flops' clock, data and
scan pins and the clock gate's inputs are tied with the rest, so spares load
no clock tree and no chain. Every spare instance name begins with
``spare_`` (``spare_<group>_<kind>_<copy>``). Spare cells are dont_touch
from the place stage on (flops and the clock gate once the tree is built,
since the tree builder stops at a dont_touch flop), so no repair, resize or
removal reaches them, and the scan stitch leaves them out. Fill goes around
them.

The level figures count spares apart. Cell counts, the SLVT share and the
slice's utilization are given without them, and spares never count toward
size.

.. list-table:: Spares in release 1.4 (level figures)
   :header-rows: 1

   * - Level
     - Groups
     - Spare cells
     - Area
     - Farthest register
   * - ``pbc_slice``
     - 20
     - 380 and 20 tie cells
     - 53.1 um2, 1.67% of the other cells
     - 25.4 um
   * - ``graupel_pbc``
     - 40
     - 760 and 40 tie cells
     - 106.1 um2, 1.69% of the other cells
     - 34.7 um

The revision that software and the tester read changes in metal too. The
IDCODE version field (bits 31:28) and the version byte of the ``ID``
register (bits 7:0) each come from one ``pbc_revision_bit`` per bit, which
holds a TIEHIx1 and a TIELOx1 side by side with the bit wired to one of
them, so a metal change moves a bit by joining its loads to the other
cell's output. The scan stage's clean-up of unloaded tie cells removes the
open cell of each pair, so the top's scan stage puts it back
(``flow/revision_ties.tcl``). The place stage holds both cells of every
pair while it splits the other tie cells, and after global placement it
puts each open cell beside its partner.

Metal-only ECO
--------------

A functional change after a release is made in metal and vias alone, on
the spare cells of section "Spare cells". ``make metal-eco`` applies a
change list to a level's final database:

.. code-block:: text

   make metal-eco LEVEL=graupel_pbc CHANGES=tests/cases/metal_eco_trial/changes.txt \
       ECO_OUT=build/eco/trial/graupel_pbc

``ECO_BASE`` names the folder of the start database (``build/flow/<level>``
by default). The stage (``flow/metal_eco.py``) writes ``6_final.odb``,
``.def``, ``.v`` and ``.gds`` of the changed design into ``ECO_OUT``, the
GDS in the same way as the final stage. ``metal_eco.rpt`` there lists the
spares taken with their distances, the nets routed and the wire added, and
``timing.rpt`` gives the slack before and after. ``make metal-eco-check``
with the same variables applies the list in memory only and prints the
spares that it would take, in about a minute. The RTL of a change is
kept as a patch, and ``make eco-synth ECO_PATCH=... ECO_WORK=...`` applies
it to a copy of the project and synthesizes the copy with the flow's own
stage. That netlist is the one that the equivalence check compares the
result with. The trial of this stage is recorded in the run record
"Metal-only ECO trial", with its own sign-off configuration
(``signoff/graupel_pbc_eco_trial.toml``).

How the stage uses the spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A spare is free while every input is on its group's tie net
  (``spare_<group>_low``) and no output drives anything.
- Each gate of the change list takes the free spare of its kind that lies
  nearest to the centroid of the pins it will join: the drivers of its
  input nets and the loads that the list puts on its output net, measured
  from the spare's centre. Gates are taken in the order of the list, and
  each sees the places of the spares taken before it, so a chain of gates
  is best listed from its loads back.
- The spare's inputs leave the tie net and go onto the nets that the list
  names. An input given as ``low`` stays tied. The group's tie cell stays,
  also once its last spare is taken.
- A revision bit changes by its net, which moves from the tie cell that
  drives it to the other cell of its pair.
- No cell is added, moved, resized or removed, and the fill stays in place,
  so the base layers are the release's. The frozen check of sign-off holds
  the ECO to that.
- Only the nets whose pins changed lose their wires. They are routed again
  by an incremental global route and a detailed route (eight threads). If
  the router stops with DRT-1231, the nets on the cells within 2 um of the
  pin that it names are routed again too, and a route that ends with
  violations is repeated on the nets that they name, up to five attempts.
  The stage fails if violations remain.
- Timing may be repaired only with spares and wires, so the stage repairs
  nothing by itself. A long new net gets a ``buf2`` or ``buf4`` spare in
  the change list. The stage reports the slack through each moved pin and
  each spare's output in the mission mode, at the slow and fast corners on
  extracted parasitics, for the start database and for the result.
  Sign-off times every mode.

Change list
~~~~~~~~~~~

One statement stands on each line, and ``#`` starts a comment.

.. list-table::
   :header-rows: 1

   * - Statement
     - Effect
   * - ``net NAME``
     - a new net
   * - ``gate LABEL KIND PIN=SIGNAL ...``
     - the nearest free spare of the kind (``nand2``, ``ao22``, ``buf4``
       and so on, as in the spare's name), with each named pin on its
       signal. Every input must be named, ``low`` keeping it tied. An
       output that is not named stays open
   * - ``connect INSTANCE/PIN SIGNAL``
     - the pin moves onto the signal
   * - ``disconnect INSTANCE/PIN``
     - the output pin is left open
   * - ``revision INSTANCE VALUE``
     - the ``pbc_revision_bit`` instance reads 0 or 1

A signal is the name of a net, a net of a ``net`` line, or
``@INSTANCE/PIN``, the net that the pin has in the start database. Every
``@`` is resolved before the first edit, so the order of the lines never
changes what it names. Names are written as in the netlist, without
escapes (``@u_apb_regs/irq_status[1]_reg/QN``), and pins by the cell's own
names (``A1``, ``A2``, ``B`` and ``Y`` on ``AOI21x1``). The stage fails on
a line that it cannot apply, and on a net that would end with no driver
and some loads, or with two drivers.

Open items
----------

The figures are from release 1.4 (run record "Release 1.4").

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Limit
   * - view arcs over the comparison's tolerance
     - top 6 a corner in mission, BIST and TAP (24.9 ps at SS), 138, 135
       and 49 in shift (30.2 ps at SS, 32.6 ps at FF); the slice passes
       (section "Hand-off views")
     - 5 ps or 2%; flat timing covers the modes
   * - mutant survivors
     - top 0 and 105, slice 7, 18, 22 and 94, each proved equivalent under
       stated rules
     - 29 of 30 and 19 of 20 (top), 27 of 30 and 19 of 20 (slice) caught,
       met at both levels
   * - cell counts
     - slice 18,144, top 30,918 at first synthesis
     - about 25,000 and 16,000 (estimates), plan corrected in the
       specification, section "Size"
