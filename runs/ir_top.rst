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
