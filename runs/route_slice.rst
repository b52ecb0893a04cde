Slice routing
=============

Global routing of the slice (``flow/route.tcl``) passes with no overflow,
and repair on the global routes leaves positive slack. Detailed routing
(``flow/detail_route.tcl``) stalled or did not converge while the clock
tree's nets carried the tree builder's non-default rules. A copy with the
rules taken off routed clean in 30 minutes, so the tree is now built with
``-apply_ndr none``.

Global route
------------

M2 gives up half of its capacity to pin access and the rails' vias, the
layers above a quarter. Figures at the slow corner (setup) and both corners
(hold), global-route parasitics:

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Step
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Wire (um)
   * - memories in pairs facing one channel
     - global route, after repair
     - +18.6
     - +16.0
     - 0
     - 147,891
   * - each memory facing its own channel
     - global route
     - -16.8 (3 endpoints)
     - +8.2
     - 0
     - 153,484
   * - each memory facing its own channel
     - after repair
     - +27.6
     - +16.0
     - 0
     -

Detailed route
--------------

The first run placed decap and filler cells before the router. Its first
pass stood at 30% for 45 minutes, with every worker in its initialisation of
fixed-object costs (``FlexDRWorker::initMazeCost_fixedObj`` in a debugger's
stack sample). Fill now goes in after routing, but that was not the cause:
runs without fill stalled the same way. Of seven runs on the same or an
equivalent database, on four and on six threads, only two finished a first
pass, and every one stood still for 18 to 45 minutes at 30 to 60% of some
pass. A copy without fill, on four threads, finished its first pass in 24.5
minutes::

    Completing 100% with 3123 violations.
    [INFO DRT-0199]   Number of violations = 5269.

and went on at about 20 minutes a pass (4,039 violations at 30% of the
second). The violations appear between 20% and 30% of each pass, which we
read as the rows beside the memories. The register files carry about 210
pins on one long side, and two of those sides shared each 10.8 um channel,
so the memories were mirrored to give each pin side a channel of its own
(9.72 um). The first pass still showed 985 violations at 30% afterwards.
Taking the clock tree's 61 non-default rules off the 131 clock nets left 898
at 30% and did not remove the stall. No run finished, and the violation
types were never written, because the router writes its report only at the
end.

The first pass of a run with the rules, written out with
``-droute_end_iter 0``, ended with 5,269 markers:

.. code-block:: text

   2005 violation type: Recheck
   1814 violation type: Lef58EolKeepOut
    538 violation type: Short
    534 violation type: Metal Spacing
    255 violation type: Lef58SpacingEndOfLine

Clock rules taken off
---------------------

On a copy of the same global-routed database, every net's non-default rule
was set to none before detailed routing (four threads). No pass stalled,
and the router converged:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations at its end
   * - 0
     - 4,914
   * - 1
     - about 470
   * - 2 and later
     - 0 (``ROUTE detailed route violations 0``)

The whole run, global route and pin access included, took about 30
minutes. That copy is not the flow's database, because its rules were
removed by hand. The flow now builds the tree with ``-apply_ndr none``
(``flow/cts.tcl``) and routes again from the tree.

Not done in this record: fill and GDS on the flow's own routed database,
the slice views from it, and every layout and timing check of the sign-off
command.
