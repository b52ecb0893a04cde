Top clock tree, routing and ECO
===============================

The top rebuilt from synthesis on the signed-off slice's views
(``make -C flow top-final`` at 146894b, then the final stage with its ECO
at 4662363), six threads, detailed routing on four.

Clock tree
----------

The trunk, branches, taps and register roots are SLVT now
(``BUFx16f_ASAP7_75t_SL`` and ``BUFx12f_ASAP7_75t_SL``), as is the slice's
own tree. The slice view gives a mean register clock arrival of 167.7 ps
(``clock_latency.txt``, extracted, without a driving cell), and the register
roots were delayed until the top's registers met the slices':

.. code-block:: text

    CLOCK column 0: slice registers at 478.9 ps, top registers at 472.9 ps
    CLOCK column 1: slice registers at 477.1 ps, top registers at 484.2 ps
    CLOCK column 2: slice registers at 474.4 ps, top registers at 479.7 ps
    CLOCK column 3: slice registers at 474.5 ps, top registers at 503.2 ps

With LVT buffers the same columns sat at about 617 ps (``runs/cts_top.rst``).
The trunk to a slice pin now takes about 310 ps at the slow corner on
placement estimates.

Timing through the stages
-------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Failing
   * - detailed placement
     - +3.9
     - 0
     - +28.3
     - 0
   * - after the tree, before repair
     - -117.2
     - -3,696.1
     - -97.9
     - 77
   * - after repair (mission)
     - -15.8
     - -56.3
     - +9.7
     - 7
   * - global route
     - -87.2
     - -813.9
     - -60.1
     - 48
   * - after repair on the routes
     - -27.1
     - -111.3
     - +10.0
     - 11
   * - detailed route, extracted (ECO input)
     - +9.6
     - 0
     - -6.0
     - 0

After repair on global routes two groups were left: the scan output of
``g_slice[3]`` to ``scan_out[6]`` and ``[7]`` (-27.1 ps, launched by the
slice's lockup latch on the falling edge and carried about 350 um to the
south-west port row), and ``axi0_wready`` into the crossbar's bank counter
(-14.8 ps). Both met once the routed top was extracted, as the ECO stage's
first report shows; the global-route estimate was pessimistic by about
35 ps on them.

Global routing had no overflow (13.0% of the resources, 490,385 um).
Detailed routing ended at 0 violations after 3,139 s on four threads
(6.9 GB).

ECO on the routed top
---------------------

``flow/eco_top.tcl`` runs in the final stage, in three sessions. The first
renames the trunk's nets (they carried their drivers' names, see
``runs/signoff_top.rst``), extracts the routed top and writes its SPEF. The
second reads it at both corners with the shift SDC and repairs hold. The
third, with the mission SDC, runs ``repair_design``, gives slow clock sinks
buffers of their own, and repairs setup (15 ps margin) and hold (5 ps).
New and resized cells are legalized with the others locked, the nets whose
pins changed lose their wires, and detailed routing runs again:

.. code-block:: text

    ECO 9_eco_shift_before worst setup slack 476.9 ps TNS 0.0 ps worst hold slack -34.2 ps failing endpoints 0
    ECO shift: cells free to move 9106, nets to route again 57
    ECO 9_eco_mission_before worst setup slack -49.4 ps TNS -452.5 ps worst hold slack -6.0 ps failing endpoints 22
    ECO clock nets with sinks over 50.0 ps: 7, buffers added: 14
    ECO mission: cells free to move 9152, nets to route again 159
    ECO detailed route violations 0

With the trunk's parasitics read (they were lost before the rename), the
mission mode misses setup by 49.4 ps on 22 endpoints, all from
``axi0_wready`` (19 into the crossbar's bank counters, 3 into the AXI
master's clock-gate enables); the first ECO, which saw +9.6 ps, had worked
with an unextracted trunk. The cells free to move include the fixed ones
(slices, taps), which the legalizer leaves. The stage took 1,785 s with the
GDS, peak 10.0 GB. It reports no timing after the repair, because
extraction in the editing session would drop the router's patches; the
sign-off run extracts afresh (``runs/signoff_top.rst``).
