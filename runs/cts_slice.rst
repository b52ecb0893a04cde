Slice clock tree
================

The slice tree is built by ``flow/cts.tcl`` on the stitched database
(``scan_place.odb``), with the slow and fast corners loaded together, LVT
buffers (``BUFx12f`` at the root, ``BUFx4`` to ``BUFx12f`` below), clusters
of at most 20 sinks within 40 um, and clock wires estimated on M5. Setup and
hold are then repaired on the mission constraints, and shift-mode hold is
repaired in a second session (``flow/cts_shift.tcl``) from the shift SDC.

First run: scan controls timed at 1 GHz
---------------------------------------

The first run read the mission SDC with all of its case analysis left out,
so that BIST and shift paths would get repair too. That also freed
``scan_enable``, whose 4 ns shift budget is then timed against the 1 ns
clock::

    CTS 7_tree worst setup slack -4132.9 ps TNS -14698941.5 ps worst hold slack -63.9 ps failing endpoints 2000
    ports -> u_word_buffer    1055    -4132.9  scan_enable -> u_word_buffer/g_slot[3].slot[29]_reg/SE
    [ERROR RSZ-0060] Max buffer count reached.

The flow now leaves out only case analysis on inner pins (the BIST select),
keeps the scan controls held, and repairs shift hold in its own session
with the shift SDC. Because case analysis also hides the held controls from
``repair_design``, it is lifted while the scan nets are buffered; before
that the global router reported ``scan_enable`` with 4,085 terminals on one
net.

Balanced levels
---------------

``-balance_levels`` was tried on a copy of the same database and gave the
same tree to the picosecond (latency 201.2 to 277.5 ps at the slow corner),
so the stage keeps the default. The latest sinks sit behind the clock gates
of ``u_block_link`` and ``u_ctx_pipe``: the tree builder puts two delay
buffers ahead of those gates and two buffer levels below each of them.

Result
------

Slow corner, placement parasitics, after repair. Latency includes the
25 ps of the clock port's driving cell in the SDC. The second column is the
floorplan in which every memory faces a channel of its own
(``runs/route_slice.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Memories in pairs
     - Own channels
   * - Register clock latency, slow
     - 201.2 to 277.5 ps
     - up to 304.2 ps
   * - Skew, slow
     - 76.3 ps
     - not separated by corner
   * - Setup WNS (mission, both corners)
     - +38.1 ps
     - +15.2 ps
   * - Hold WNS (mission)
     - +15.9 ps
     - +15.7 ps
   * - Hold WNS (shift), before and after its repair
     - +16.3 ps, no buffer needed
     - +16.3 ps, no buffer needed

The slice's latency stays above the plan's 220 ps budget at its latest
sinks, by 57 to 84 ps, so the top's trunk has that much less room under the
595 ps flat limit (``runs/cts_top.rst``). Flat insertion and skew over
routed, extracted netlists are not measured yet.
