Top IR drop: diagnosis and grid change
======================================

The top's sign-off run at a05a0aa (run record "Top sign-off") read a static
drop of 3.84% on VDD and 4.89% on VSS against the top's share of 1.8%. The
numbers below are read from that run's voltage files and from the routed
database of the same commit. The grid change that follows from them is in
``flow/top_grid.tcl`` and has not yet been through a sign-off ir run.

Where the drop is
-----------------

The solver reads each slice as one instance of its abstract, with the
slice's whole power fed through its M6 supply pins. Its worst nodes, from
``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` of that run:

.. code-block:: text

    g_slice[4].u_slice,VDD,...,61.5840,187.2030,0.673135     (3.84%)
    g_slice[0].u_slice,VDD,...,61.5840,52.1970,0.673318
    g_slice[2].u_slice,VSS,...,290.5440,51.8130,0.034222     (4.89%)
    FILLER_862_7504,VDD,...,406.8900,234.0900,0.685158       (2.12%, top row)

The top's own standard cells at the north edge already lose 2.1%, and the
slices lose 2.9 to 3.8% on VDD and 3.8 to 4.9% on VSS. So the drop is
neither the slices' own (0.47% at the slice's sign-off, which is checked
apart) nor a bad join at the slice pins: it is spread along the top's M7,
M8 and M9 straps.

The path from a bump to a slice
-------------------------------

Via counts over each slice, counted on the routed database
(``6_final.odb``, one via array per crossing):

.. list-table::
   :header-rows: 1

   * - Cut
     - Arrays over a slice, each rail
     - Current per array (each slice about 40 mA)
   * - M6 to M7 (slice pins to top straps)
     - 144 to 160
     - about 0.27 mA
   * - M7 to M8
     - 27 to 40
     - about 1.2 mA
   * - M8 to M9
     - 6 to 9
     - about 5 mA

Each array holds many cuts (8.2 ohm a V6 or V7 cut and 6.3 ohm a V8 cut in
the sign-off command's table), so the vias take well under 1 mV. The straps
take the rest. At 0.401 ohm a square on M7 to M9:

.. list-table::
   :header-rows: 1

   * - Layer
     - Strap (a05a0aa)
     - Resistance
     - Estimated drop to a slice's centre
   * - M7
     - 0.544 um every 10.8 um a rail
     - 0.74 ohm/um
     - about 0.4% (25 um between M8 straps, 1.1 mA a segment)
   * - M8
     - 1.6 um every 25 um a rail
     - 0.25 ohm/um
     - about 1.3% (50 um between M9 straps, 5.7 mA a segment)
   * - M9
     - 1.6 um every 50 um a rail
     - 0.25 ohm/um
     - 0.8 to 1.7% (50 um between bumps, 7.5 mA a bump, the pad covering
       16 um)

The estimate is a uniformly loaded segment fed at both ends (drop = I R / 8)
and adds to about 2.5 to 3.4%, which is the order of the measured drop. VSS
is worse because it has 40 bumps against VDD's 45 (four rows against five),
and slice 2's centre (x = 290.5 um) lies midway between two VSS bump
columns (263 and 313 um) but 2.5 um from a VDD column (288 um).

Grid change
-----------

- M7: the same 0.544 um straps every 5.4 um a rail, which halves the
  current and the drop along each strap. M7 gives up about a quarter of its
  tracks, and the top uses M7 over the slices for few wires.
- M8: 2.0 um straps (the layer's largest width) every 10.8 um a rail, 2.9
  times the copper of before.
- M9: the bumped straps are 6.0 um wide (from 1.6 um), at the same 50 um
  pitch and the same centres, so the bumps stay where they were. The
  sign-off sources are fifteen points under each bump's pad
  (``flow/bump_sources.py``, three rows across the strap).

The M6 to M7 and M8 to M9 vias keep their cut pitches. pdngen on the top's
scan database with the new grid reported the same 16 missing M6 to M7 vias
at x = 456.9 um on VSS as the old grid (PDN-0110, the east edge), and both
nets connected (PSM-0040). The drop of the new grid is judged by the
sign-off ir check on the next routed top.

What was tried and not used
---------------------------

An own analysis of grid variants on the placed database (pdngen again, then
the solver with the sign-off run's instance powers and bump points)
did not reproduce the sign-off figure on the unchanged grid (15.7% against
3.84%), so its results were not used for any decision.

M9 split and denser M8
----------------------

The redesign's bumped M9 straps were 6.0 um wide, and the deck allows M9 at
most 2.0 um (M9.W.5), so the drc check of release 1.0 failed with 19
markers. Each bump now lands on a group of five M9 straps, 1.8 um wide and
1.2 um apart. A group is 13.8 um across, so the 16 um pad covers it, and its
middle strap stands where the single strap stood. The deck wants 1.0 um
between M9 edges longer than 1 um (M9.S.8). Drawn with one
``add_pdn_stripe`` per strap, pdngen dropped every second strap of a group
without a message, because it keeps about 2 um between straps of separate
commands, so one command now draws a rail's whole group. The sign-off
sources are five points along every strap of a group, 25 under each bump,
regenerated from the new grid by ``flow/bump_sources.py``.

The split alone brought VSS to 1.71%. The worst node stayed at the centre
of slice 2, midway between two VSS bump columns, where the current runs
along M8. The M8 straps (still 2.0 um) therefore stand every 7.2 um a rail
instead of every 10.8 um, 1.6 um from the other rail's strap, which adds
half again of the M8 copper.

We measured on the routed database of release 1.0 (e60a643). Its M9
straps, supply pins and M8 to M9 vias were replaced by those that pdngen
drew on the release's scan database with the new grid, and for the last row
also its M8 straps and M7 to M8 vias. M8 and M9 carry no signal wire. The
copy was then judged by ``signoff run signoff/graupel_pbc.toml --only ir``,
with the release's netlist, slice views and slice sign-off report beside
it. The first row is the same check on the unchanged database, and it
reads the release figure again.

.. list-table::
   :header-rows: 1

   * - Grid
     - VSS
     - VDD
   * - release 1.0 (M9 6.0 um, M8 every 10.8 um)
     - 1.86% (13.0 mV), slice 2
     - 1.78% (12.4 mV), slice 0
   * - M9 split, M8 every 10.8 um
     - 1.71% (12.0 mV), slice 2
     - 1.66% (11.6 mV), slice 4
   * - M9 split, M8 every 7.2 um (``flow/top_grid.tcl``)
     - 1.38% (9.65 mV), slice 2
     - 1.38% (9.63 mV), slice 4

.. code-block:: text

    drop/VSS pass 1.3787 % (at most 1.8), 9.65 mV at g_slice[2].u_slice (290.544, 51.813)
    drop/VDD pass 1.3751 % (at most 1.8), 9.63 mV at g_slice[4].u_slice (61.584, 187.203)
    note: static, with ideal supplies: VSS at the 960 points of power.sources; VDD at the 1125 points of power.sources

On the new grid pdngen reported the same 16 missing M6 to M7 vias at
x = 456.9 um on VSS (PDN-0110) as before, and both nets connected. Read from
its database by script, every M9 shape is 1.8 um wide (45 VDD and 48 VSS
straps, the east edge group of VSS keeping three), the smallest M9 gap is
1.2 um and the smallest M8 gap 1.6 um.

Not checked:

- No top was placed and routed with this grid, and drc, lvs and the rest
  of sign-off did not run on it. The figures above rest on the release's
  routing with the new M8 and M9 laid in.
- Without the slice's own sign-off report beside it, the power behind the
  ir check counts the slices at 0 mW and the drop reads 0.85%, with no
  failure. Any repeat of this comparison needs that report.
