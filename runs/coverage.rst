Bench coverage at both levels
=============================

Coverage is measured by the ``coverage`` check of ``signoff`` over the twelve
bench runs, on the RTL with Verilator line and branch coverage. The slice
level counts ``pbc_slice`` through its instances in the top bench. We ran it
before and after the bench changes below, from the repository root::

    signoff run signoff/graupel_pbc.toml --only coverage -j 3 --out build/signoff/cov_top
    signoff run signoff/pbc_slice.toml --only coverage -j 3 --out build/signoff/cov_slice

Both levels were already above the 90% bar before the changes. The misses
were the TAP pause and capture-only paths, the scan-mode arm of the reset
synchronizer and the default item of the core frame state machine::

    rtl/common/pbc_reset_sync.sv:20  pbc_reset_sync  cond_then  assign rst_n_out = scan_mode ? rst_n_in : stage2;
    rtl/top/pbc_core_ctl.sv:175      pbc_core_ctl    case       default: state_next = CLOSED;
    rtl/top/pbc_tap.sv:49            pbc_tap         case       PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
    rtl/top/pbc_tap.sv:56            pbc_tap         case       PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;

.. list-table::
   :header-rows: 1

   * - Level
     - Lines before
     - Branches before
     - Lines after
     - Branches after
   * - ``graupel_pbc``
     - 99.724% (1447 of 1451)
     - 97.691% (677 of 693)
     - 99.931% (1450 of 1451)
     - 99.856% (692 of 693)
   * - ``graupel_pbc``, with the exclusion below
     -
     -
     - 100% (1450 of 1450)
     - 100% (692 of 692)
   * - ``pbc_slice``
     - 100% (622 of 622)
     - 99.676% (308 of 309)
     - 100% (622 of 622)
     - 100% (309 of 309)

The figures after the changes come from ``--only bench,coverage`` with the
committed configurations, which passed at both levels. The row with the
exclusion comes from a copy of ``signoff/graupel_pbc.toml`` under
``build/cov/`` with the block below added, run from the repository root.

Added checks
------------

Each new phase checks its outcome against the interface note or the TAP
instruction table and fails the run on a wrong result.

- ``test=tap_bist``: an IR scan that pauses in Pause-IR after two bits and
  must still capture 0001 and load ``MBIST_STATUS``, which then shifts done
  and 40 zero fail bits through a stay in Pause-DR. An IR scan that goes from
  Exit2-IR straight to Update-IR must load ``BYPASS``. Capture-IR followed by
  Update-IR without a shift must select ``IDCODE``, read through Pause-DR and
  through Exit2-DR to Update-DR. ``MBIST_CTRL`` captured and updated without
  a shift must start no run (``BUSY`` stays 0, ``MBIST_STATUS`` keeps the last
  result). The TAP driver also requires ``tdo`` at 0 in both pause states.
- ``test=reset_apb_tap``: resets in scan mode. With ``scan_mode`` high the
  synchronizers are bypassed, so ``patch_ready`` must be low before the next
  ``clk`` edge after ``rst_n`` falls in an open frame, and ``apb_pready`` low
  before the next ``pclk`` edge after ``presetn`` falls. The core must reload
  its configuration after the release, and the registers must read their
  reset values.
- ``test=allocator``: a frame started with ``BUFFER_LIMIT`` at 0. One patch
  gives every slice a first entry, which waits at the link stage for its
  head block, and a second patch to the same tiles follows 20 cycles later,
  so it waits in the ingress queue. ``FLUSH`` is written, ``FLUSH_DONE`` must
  not appear in 300 cycles, and the limit is then raised. The flush walk must
  not start until both entries are merged, which the stream decode checks.

Checks seen failing
-------------------

Each new check was shown failing on a copy of the RTL outside the
repository, changed in one place and built with assertions off, as the
mutant check builds it.

.. list-table::
   :header-rows: 1

   * - Change
     - Run and first failures
   * - ``pbc_reset_sync`` ignores ``scan_mode``
     - ``reset_apb_tap``: ``patch_ready still high after rst_n fell in scan
       mode``, ``apb_pready still high after presetn fell in scan mode``
   * - Pause-DR goes to Shift-DR with ``tms`` 0
     - ``tap_bist``: ``tdo is 1 outside Shift-DR and Shift-IR (state
       PAUSE_DR)``, ``DR shifts 0x02820001, want IDCODE 0x05042001``
   * - ``MBIST_CTRL`` captures 1
     - ``tap_bist``: ``STATUS after MBIST_CTRL updated without a shift:
       register 0x008 reads 0x00000006``
   * - ``pipe_idle`` without the lookup and encode stages, in every slice
     - ``allocator``: ``stream ends before the expected entries: slice 4
       tile 21 block 4 word 1 bit 16``, the same in all eight slices

The bench before these changes passes the allocator run on the last copy.

That change is the mutant left open by the first mutant run, drawn now as
mutant 102 in ``g_slice[4].u_slice.u_ctx_pipe``. A
flush walk that starts early takes the context and word buffer ports, so the
second entry's merge and word are lost. ``signoff run
signoff/graupel_pbc.toml --only mutants -j 3`` now reports it caught by
``test=allocator``. The check passed in 1153 s with 28 of 30 mutants caught
over all modules and 18 of 20 in control logic. The four survivors are the
ones already argued unobservable in the mutant record (the prefix table bit,
the early done of slice 3, the crossbar pointer mask and the bank slot clock
gate reset), and no mutant newly survives.

Exclusion
---------

We propose one exclusion for the top configuration. It was tested in the
scratch copy only and is not in ``signoff/graupel_pbc.toml``::

    [[coverage.exclude]]
    module = "pbc_core_ctl"
    text = ["default: state_next = CLOSED;"]
    reason = "state is reset to CLOSED and loads only state_next, which the case items keep at the six named codes, so codes 6 and 7 never occur; the scan chains that could load them are stitched after synthesis"

The scan-mode arm of ``pbc_reset_sync`` is reachable from a port, so it is
covered by a test and not excluded.

Bench time
----------

The changes add 8,370 ``clk`` cycles to the twelve runs (2.8% of 302,144): 2,010 in the
allocator run, 600 in the reset run and 5,760 in the TAP run, whose scans run
at 50 MHz. ``signoff`` gave ``rtl_simulation_s`` 39.2 s before and 33.6 s
after, and the twelve runs one after another took 38.1 s before and 34.3 s
after. The machine was shared with other jobs, so these times move by more
than the change itself. The total stays close to the 40 s budget, and the
minimum-length reset run takes about half of it.

Not covered
-----------

- ``trst_n`` in scan mode is not tested. Its synchronizer arm is the same
  module, which the other two resets cover.
- The pause checks on ``MBIST_STATUS`` cannot see extra shifts while the
  register holds zeros. The ``IDCODE`` checks through Pause-DR do see them.
