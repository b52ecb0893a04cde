Logic and constraint checks before routing
==========================================

No routed database exists yet, so we ran the logic and constraint checks of
``signoff`` (1.6d) on the stitched, placed databases
(``build/flow/pbc_slice/scan_place.odb`` and
``build/flow/graupel_pbc/scan_place.odb``) to settle the configuration
before the layout figures arrive. Each run used a scratch copy of
``signoff/pbc_slice.toml`` or ``signoff/graupel_pbc.toml`` whose only change
was the database path (and, where the results say so, the slice Liberty
views), with 4 threads:

.. code-block:: text

   signoff run COPY --only design,size,equiv,rtl,structure,crossings,sdc,constrained,exceptions,slack,clocks,electrical -j 4
   signoff run COPY --early build/flow/LEVEL/scan_place.odb -j 4

In a whole run, sdc, constrained and exceptions need extracted parasitics
like slack, clocks and electrical, and all six stop on the placed database::

    ERROR sdc          0 of 1 items passed, 5 s
            error run: extraction found no routed net; see .../parasitics/SS.log

We therefore judged the SDC with ``--early`` on the same databases, which
runs sdc, constrained and exceptions in every mode and corner with ideal
clocks.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Check
     - Before
     - After
   * - slice
     - design, size, equiv, rtl, crossings
     - pass
     - pass
   * - slice
     - structure
     - 5 of 6 (two latches)
     - 7 of 7
   * - slice
     - sdc, constrained, exceptions (early)
     - 29, 26 and 3 items pass
     - unchanged (SDC not edited)
   * - top
     - design, size
     - pass
     - pass
   * - top
     - structure
     - 3 of 6 (23 latches, 16 constant outputs, 72 unread inputs)
     - 7 of 7
   * - top
     - crossings
     - 3 of 6 (254 unlisted crossings in each of func, bist, tap)
     - 16 of 19 with the flow's slice views, 19 of 19 with stitched views
   * - top
     - equiv
     - 5 of 6 (16 slice scan_in pins)
     - 6 of 6
   * - top
     - rtl
     - 4 of 6 (272 registers, 16 slice scan_in pins)
     - 5 of 6 (272 registers)
   * - top
     - sdc, constrained, exceptions (early)
     - 40, 33 and 2 items pass
     - 40, 33 and 2 items pass with the flow's slice views, 40, 33 and 3
       with stitched views
   * - both
     - slack, clocks, electrical
     - no parasitics
     - no parasitics

``signoff run signoff/graupel_pbc.toml --only lock,design,bench -j 4``
still passes (17 of 17 bench items), and ``signoff validate`` accepts both
configurations.

Entries added
-------------

Structure (``[[allow]]``):

- ``scan_lockup_*`` latches. These are the ``DLLx1`` lockup latches of the
  stitcher, 2 in each slice and 23 in the top.
- ``axi*_awaddr[2:0]`` and ``axi*_bready`` held constant. Writes are single
  8-byte beats and every response is taken as it arrives.
- Unread ``apb_paddr[1:0]``, ``axi*_bresp[0]`` and the reserved patch record
  bits 31:18, 63:52 and 127:88. The patch bits are listed one by one, so a
  field bit that loses its reader still fails.

Crossings (``[[crossing]]``), all in the top:

- ``reset`` for ``rst_n``, ``presetn`` and ``trst_n`` into their
  ``pbc_reset_sync`` first stages, with ``modes = ["func"]``, and a second
  reset entry for ``bist`` and ``tap``. Both modes hold ``scan_mode`` low, so
  the synchronizers are in circuit there and the entry is still checked.
- ``synchroniser`` for the ``presetn`` level into clk, the three status
  levels into pclk, BIST done into tck, and the request and acknowledge of
  every four-phase handshake (configuration, FLUSH_DONE, OVERFLOW,
  CMD_ERROR, the BLOCKS_USED snapshot, the four AXI error events and BIST
  start).
- ``qualified`` for ``config_data`` (152 crossings into the core),
  ``blocks_hold`` into ``BLOCKS_USED`` and the 40 BIST fail bits into the TAP
  shift register. The check found each one's enable, clock gate or AND
  follows from the listed synchronizer of its own handshake.

In ``[[inserted]]`` the slice ``scan_in`` pins are held at 0
(``"pbc_slice/scan_in*" = 0``). The stitcher moves each of them from its top
port onto a lockup latch, which equiv and rtl reported as 16 differing macro
inputs. The slice's own rtl check proves that with ``scan_enable`` low the
slice reads those pins nowhere but at unselected SI inputs.

In ``constraints/graupel_pbc.mission.sdc`` the reset and crossing exceptions
are now grouped by port and by clock pair, each under its own comment. No
value changed.

Findings
--------

The top's rtl check fails on register next states, and this is not a
configuration matter::

    fail registers: 272 of 8207 registers' next states differ from the RTL:
        g_slice[0].u_lane.mbist_start, ... and 267 more
    note: 77 registers of the RTL have no partner: lane_control[1], lane_control[0],
        u_distributor.credit[7][3], ...

The same run proves all 433 outputs equal to the RTL, and equiv proves the
placed netlist equal to the synthesized one. The gap therefore lies between
``1_synth.v`` and the RTL as signoff reads it. It starts in ``u_core_ctl``
(``guard``, ``status_busy``, ``status_frame_open``, ``alloc_start`` and
``bist_run_*`` have no partner, and synthesis merged ``lane_control[2]``
into another register and recoded the frame state machine to one-hot) and
spreads to ``u_patch_in``, ``u_distributor``, ``u_allocator``,
``u_word_xbar`` and the lane stages. We have not found out whether this is a
real difference or a register correspondence that the check cannot make.
A gatesim run on the top would tell. The slice, whose synthesis also recodes
two state machines, passes rtl.

The slice Liberty views in ``build/flow/pbc_slice`` were written from the
placed slice before stitching, so ``scan_out`` has no timing arc there. The
top's crossing check then takes the 16 slice ``scan_out`` pins as
asynchronous, and the early run finds that the multicycle paths to
``scan_out*`` (``graupel_pbc.mission.sdc`` lines 51 and 52) match no path.
We wrote views of the stitched slice in a scratch folder, with the flow's SDC
copies and estimated parasitics, and with those both checks pass in full.
The routed views that the flow builds from ``6_final`` come after stitching
and should behave the same, but that has not been run.

No chain ends on a synchronizer's first stage, no combinational loop was
found, and every clock-domain crossing of func, bist and tap has a listed
scheme whose structure the check confirmed.

Not judged before routing
-------------------------

- slack, clocks and electrical at both levels, and sdc, constrained and
  exceptions in a whole run. These need extracted parasitics and a built
  clock tree.
- Reference pins and what each port delay counts from, which only a whole
  run judges.
- Shift mode crossings. The check does not search shift, because shift only
  moves data along the chains.
- The multicycle paths on the scan ports in func, bist and tap. signoff
  lists them as needing the project's proof. With ``scan_enable`` held low
  the scan inputs reach only unselected SI pins and ``scan_out`` is not read
  there, but we have no assertion for it.
- Gray coding, pulse widths and data stability across the handshakes, which
  rest on the bench's reset and crossing runs.
