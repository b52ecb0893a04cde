Slice ECO route beside the memory clock gates
=============================================

The first slice built from the release 1.3 RTL (the start offset mend of
4ac2105) failed its final stage. The ECO's
clock slew repair sized the five memory clock gates as in release 1.2, the
four register file read gates from ``ICGx4`` to ``ICGx6p67DC`` and the
single-port SRAM's gate to ``ICGx8DC``, and the incremental detailed route
then stopped on an untouched spare flop two sites from the single-port
gate:

.. code-block:: text

    ECO clock net u_head_sram/ram_clk: driver u_head_sram/u_gate.g_x4.u_icg sized from ICGx4_ASAP7_75t_R to ICGx8DC_ASAP7_75t_R, slowest sink 55.4 ps
    [ERROR DRT-1231] Pin spare_11_flop_1/D does not have access point

Release 1.2's slice took the same five sizes and routed clean, so the cause
is this placement around the gates. The two DC gates carry M2 pin shapes
across most of their 2.59 um width (``ICGx4`` has two short ones), and
every short that later routes left sat on M2 beside them.

.. list-table::
   :header-rows: 1

   * - Try (final stage only, same databases)
     - Result
   * - incremental route, then on DRT-1231 every net routed from the kept
       guides
     - 32 shorts on M2, all at the five gates
   * - the same with four free sites on each side of the DC gates
       (``set_placement_padding``)
     - DRT-1231 again, then 25 shorts at the same gates; the gates did not
       move
   * - incremental route, then on DRT-1231 a new global route and a route of
       every net
     - DRT-1231, then 32 shorts
   * - the slew repair limited to ``ICGx4`` and ``ICGx5``
     - 0 violations, but the SRAM clocks at 64.8 to 65.6 ps (register files)
       and 80.6 ps (single-port SRAM) at SS, against the repair's 50 ps
   * - the gates at ``ICGx6p67DC`` and ``ICGx8DC`` from synthesis
       (``pbc_clock_gate`` DRIVE 6 and 8, commit 9965254)
     - detailed route 0 violations, ECO route 0 violations, no gate sized
       again, single-port SRAM clock 61.2 ps at SS

The last one was kept: the memory wrappers now ask for the sizes that the
final stage had always chosen, so the router places its first wires around
them. The route fallbacks and the padding were taken out again.

Not checked here: timing and sign-off of that slice, which follow in the
release 1.3 record run.

Views
-----

On this machine's first clean build of release 1.2 (the databases for the
flat shift check, run record "Flat shift timing behind clock gates") the
slice's abstract stage failed in one of its twelve sessions:

.. code-block:: text

    VIEWS pbc_slice func fast failed (exit 1), see .../views_func_fast.log
    Error: views.tcl, 93 MODEL the constraints give no input driver

Every session rewrote the model constraint copies of every mode into one
shared folder while the others read them, and the fast mission session read
a copy without its driver line. Each session now writes its own copies
(e2f10a5). The repeated stage then wrote all 19 slice views byte for byte
equal to the committed ones.
