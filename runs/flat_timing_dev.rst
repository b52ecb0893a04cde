Flat timing on the placed levels
================================

These figures come from placed databases with estimated parasitics and ideal
clocks. They are not sign-off figures. The inputs are
``build/flow/pbc_slice/scan_place.odb`` and
``build/flow/graupel_pbc/scan_place.odb`` of the rebuild after commit
438869e, that is, both levels placed and scan-stitched, with no clock tree
and no routing.

Setup
-----

Each level's netlist and a SPEF from ``estimate_parasitics -placement
-spef_file`` (the flow's wire RC) were written from its database in
OpenROAD. ``scripts/flat_timing.tcl`` then links ``graupel_pbc`` with the
eight ``pbc_slice`` instances as netlists in OpenSTA, reads the slice SPEF
once per instance with ``-path`` and the top SPEF, and reads the top's SDC of
one mode. One corner is loaded per session::

    MODE=func CORNER=slow CLOCKS=ideal FLOW_HOME=/opt/orfs/flow \
        TOP_NETLIST=... SLICE_NETLIST=... TOP_SPEF=... SLICE_SPEF=... \
        FLAT_OUT=build/scripts/dev/func_ideal sta -no_init -exit scripts/flat_timing.tcl

Every run below used ``CLOCKS=ideal`` because no tree is built. The slice's
SRAM derate (10%) and its BIST select case (1 in func, 0 in bist, free in
tap and shift) are set on every copy, because the slice's own SDC is not
read in a flat session.

Boundary nets lost their slice part
-----------------------------------

The first run reported::

    FLAT parasitics: 0 loaded drivers unannotated, 1620 partly: FAIL

OpenSTA keeps one parasitic network per net, on the top net of the
hierarchy. Every net that crosses a slice pin therefore kept only the top's
part, and the slice's part (from the pin to its port buffer or from its
output driver to the pin) was dropped. On ``g_slice[0].entry_valid`` the
driver saw 3.3 fF instead of 9.6 fF and the wire inside the slice had no
delay.

``scripts/flat_spef.py`` now writes the top SPEF with each slice port net
joined into the top net at the slice pin, and ``flat_timing.tcl`` reads that
file. 1,620 top nets were joined with 1,864 slice port nets (233 per slice).

.. list-table:: func, slow corner
   :header-rows: 1

   * - SPEF read
     - Partly annotated drivers
     - Setup WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - top SPEF as written
     - 1,620
     - -3,645.4
     - -19,691.6
     - 7
   * - top SPEF joined at the slice pins
     - 0
     - -3,645.4
     - -20,050.1
     - 13
   * - no parasitics (``PARASITICS=none``)
     - not read
     - -3,067.3
     - -18,404.0
     - 6

The six endpoints that the join added are scan outputs fed by slice
lockup latches (below).

Results
-------

.. list-table:: Estimated parasitics, ideal clocks
   :header-rows: 1

   * - Mode
     - Setup WNS, slow (ps)
     - TNS, slow (ps)
     - Failing endpoints
     - Hold WNS, slow (ps)
     - Hold WNS, fast (ps)
   * - func
     - -3,645.4
     - -20,050.1
     - 13
     - 28.4
     - 8.4
   * - shift
     - 363.8
     - 0
     - 0
     - 50.1
     - 16.9
   * - bist
     - -3,645.4
     - -20,050.1
     - 13
     - 28.4
     - 8.4
   * - tap
     - -3,645.4
     - -7,346,791.8
     - 3,253
     - 28.4
     - 8.4

The failing setup endpoints fall into four groups.

- Six scan inputs go straight to the SI pin of a first chain flop on pclk or
  tck (``scan_in[7]`` to ``u_apb_regs/g_axi_error[0].u_receive.u_sync_request.stage1_reg``,
  -3,645.4 ps). The clock-crossing ``set_max_delay 1000`` from clk to pclk
  and tck outranks the five-cycle multicycle on ``scan_in*``, so a 4 ns input
  budget meets a 1 ns bound. This is a constraint fault of func, bist and
  tap, and the hierarchical top will show it on the stitched netlist too.
- Six slice lockup latches drive a scan output across the top
  (``g_slice[7].u_slice/scan_lockup_segment1_out`` to ``scan_out[15]``,
  -136.2 ps). The latch is a ``DLLx1`` on 27.5 fF with a 438 ps slew, and
  the scan nets are not buffered yet.
- ``u_word_xbar/request_bank[13]_reg`` to ``u_patch_in/ready_reg`` misses
  by 4.9 ps. The top's own placement run had +1.7 ps before stitching.
- In tap the BIST select is free. Each slice's ``u_mbist/bist_select_reg``
  drives an ``INVx1`` with 400 loads (275 fF, 4.3 ns slew) into the SRAM
  input multiplexers, and the path to ``u_head_sram/u_ram/we_in`` misses by
  2,611.8 ps. Every slice SDC holds this register by case analysis, so the
  slice flow never repaired the net. The 20 worst clk paths of tap all start
  at this register.

Hold is met at both corners, but with ideal clocks it says nothing about the
lockup crossings in shift.

Level figures
-------------

``scripts/level_figures.py`` on the same databases::

    LEVEL pbc_slice SLVT 0 of 16,955 cells (0.0%), limit 28%: pass
    LEVEL graupel_pbc SLVT 46 of 32,237 cells (0.1%), limit 28%: pass
    LEVEL design SLVT 46 of 167,877 cells (0.0%, top and 8 slices), limit 28%: pass
    LEVEL pbc_slice die 103.68 x 87.48 um, aspect 1.19:1, target 1.2:1 within 10%: pass
    LEVEL pbc_slice core 101.52 x 85.32 um, utilization 52.4%, target 50 to 60%: pass
    LEVEL graupel_pbc die 466.56 x 239.76 um, aspect 1.95:1, target 2.0:1 within 10%: pass
    LEVEL graupel_pbc core 464.40 x 237.60 um, utilization 70.7% with the slices, no target
    LEVEL channels 10.80 to 10.80 um between slices in 2 rows of 4, limit 12 um: pass
    LEVEL pbc_slice segments 2,008 to 2,008 flops, spread 0.00%, limit 2%: pass
    LEVEL graupel_pbc chains 2,525 to 2,526 flops over 16 chains, spread 0.04%, limit 2%: pass

Bad inputs
----------

Each script was run once on a bad input and exited with status 1:

- a missing slice netlist gives ``FLAT ERROR: cannot read ...``;
- the top netlist given as the slice netlist leaves ``pbc_slice`` a black box
  and gives ``FLAT ERROR: g_slice[0].u_slice is linked as a cell, not as the slice netlist``;
- the top SPEF given as the slice SPEF gives ``flat_spef: slice net
  axi0_awaddr[0] joins ports ...``;
- the unjoined top SPEF (a copy of the script with the join removed) gives
  the partly annotated failure shown above;
- the slice's ``2_floorplan.odb`` (before the scan swap) gives
  ``utilization 49.5%, target 50 to 60%: FAIL`` and then
  ``LEVEL ERROR: ... counts 4016 scan flops, ... holds 0``.

Not checked
-----------

- Clock insertion and skew. One func session ran with propagated clocks to
  exercise that part of the script, and it measured 64,002 ps insertion on
  the unbuffered clock net, which only shows that the clock part runs.
- Setup at the fast corner, and the typical corner.
- Extracted parasitics and routed databases. The run must be repeated on
  the sign-off outputs of both levels.

Also seen: ``u_ingress/_1810_`` (``AND2x2``) in the slice drives
``head_direct``, a net with no load.
