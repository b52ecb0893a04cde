First mutant run
================

``signoff run signoff/graupel_pbc.toml --only lock,design,bench,mutants``
on commit b1c530d, with all twelve bench runs passing. The check passed in
538 s on 6 cores: 110 mutants were drawn over all modules and the control
logic, and 7 survived::

    survivor 0 (all): rtl/top/pbc_lane_stage.sv:56: g_slice[1].u_lane.prefix_table[17] stuck at 0
    survivor 3 (all): rtl/slice/pbc_mbist.sv:113: the value after 'if (bist_select && !rf_running && !head_running) begin' inverted (mbist_done)
    survivor 17 (all): rtl/top/pbc_allocator.sv:77: u_allocator.fits[5] stuck at 1 in '~fits' (refused)
    survivor 100 (control): rtl/top/pbc_distributor.sv:199: 'cur_remaining > 7'd16' stuck at 1 (more_next)
    survivor 103 (control): rtl/slice/pbc_ctx_pipe.sv:143: '~lookup_valid & ~encode_valid' stuck at 1 (pipe_idle)
    survivor 105 (control): rtl/top/pbc_word_xbar.sv:132: 'pointer_mask[b] <= 8'hFF' inverted
    survivor 106 (control): rtl/top/pbc_word_xbar.sv:57: a bank slot clock gate's rst_n stuck at 1

Each survivor is a weakness of the bench: a tile-index table entry that only
some screen widths and rows use, an allocator refusal with exactly one slice
at the limit, a box with more than 16 tiles left to walk, the BIST done
timing, and a reset during crossbar back-pressure. They stay listed in
``signoff/pending`` until a test catches each.

Answers to the survivors
------------------------

Two survivors now fail a bench check: mutant 17 in the allocator run (a
frame where slice 5 alone reaches the limit, commit 4018d36) and mutant 100
in the hazards run (rows of 17 to 24 tiles under the acceptance timing check,
commit badd722). Each was shown failing by rebuilding the mutated RTL with the
new bench.

Four are argued unobservable at the ports, by reading the RTL, not by proof:

- 0: the prefix table entry that holds bit 17 never exceeds 16, because a
  row of at most 64 tiles gives each slice at most 8 tiles, and START waits
  until the table is full.
- 3: only slice 3's done flag rises early; the top ANDs all eight, and the
  other seven engines finish on the same cycle.
- 105: the round-robin pick gives the same slice for a mask of all zeros as
  for all ones.
- 106: a bank slot register is written by a push before any pop can read it,
  so its reset has no effect at the ports.

Mutant 103 (slice 4's pipeline-idle flag) stays open: a sweep of a patch
across 32 cycle offsets around FLUSH did not catch it, and it is not yet shown
unobservable.

Later, the allocator run gained a frame started with ``BUFFER_LIMIT`` at 0,
in which every slice's first entry waits for its head block with a second
entry to the same tile queued behind it (``runs/coverage.rst``). It catches
the pipeline-idle mutant, drawn as 102 after the bench change. The mutants
check then passed with 28 of 30 and 18 of 20 caught, and 0, 3, 104 and 105
survived, the four argued above (105 and 106 there).

Slice mutants after the rebuild
===============================

The slice's whole sign-off run at 146894b (``runs/signoff_slice.rst``)
caught 26 of 30 and 18 of 20. Survivors 4, 7, 18, 22, 94 and 105 were then
read against the RTL, and each applied by hand to a scratch copy of its
file for a bench run.

- 4 (``pbc_vlc_encode.sv:43``, ``distance[11]`` stuck at 0 in
  ``distance_tiny``) is caught now. Two entries to one tile 2,049 to 2,052
  patches apart with one domain range are coded as class 0 instead of
  class 3. The hazards run gained ``distance_sweep``: sixteen rows of eight
  tiles, each with two entries 2^k + 1 to 2^k + 4 patches apart for k = 2 to
  17, so every distance bit stands alone at a class limit (32 patches). With
  the mutant applied by hand the hazards run fails in the stream decode::

      [3495000] CHECK FAIL: slice 0 tile 68 entry 3 of 4: decoded class 0 patch 2893 first 314 count 23, want class 3 patch 4941 first 314 count 23

  and the other eleven runs pass. A mutants run with the new test caught
  27 of 30 and 18 of 20 (survivors 7, 18, 22; 94, 105).

Argued unobservable at the top's ports, by reading the RTL (not proved):

- 7 (``pbc_clock_gate.sv:15``, ``~rst_n`` stuck at 0 in
  ``u_ctx_pipe.u_pack_gate``): the flops behind this gate have no reset, and
  every reader of them is qualified by ``pack_valid``, which is reset on the
  free clock and set on the edge that loads them.
- 18 (the same term in ``u_word_buffer.g_slot[7].u_gate``): a slot is read
  only when ``send_valid`` is set, and the crossbar grants only against the
  slice's word requests, which both sides drop together across a core reset
  (``pbc_slice_port`` delays ``slice_rst_n`` by one cycle). Every slot sent
  was pushed after the reset. At the slice's own ports, where a grant can
  come without a request, it would show.
- 22 (``pbc_word_buffer.sv:81``, ``push_valid`` stuck at 1 in slot 4's gate
  enable): slot 4 also loads while it is the lowest free slot, and a free
  slot is never read.
- 94 (``pbc_frame_ctl.sv:176``, ``walk_head_enable`` stuck at 1): the extra
  accesses are reads of the row that the flush walk holds, which nothing
  writes during the walk, so the memory output is the same in every cycle.
  Only the memory's enable and clock pins differ.

Survivor 105 (``pbc_mbist_march.sv:67``, the head engine never sets
``gap``) is observable only as a BIST run that ends 5 cycles earlier (of
about 2,565). The single-port engine needs no gap, because an element's last
write lands one edge before the next element's first read, so the result is
unchanged and every BIST check passes with the mutant. The specification
gives the run length only as about 2,600 cycles, and a test that fixes the
exact count would stand on the current implementation alone, so none was
added.

The two clock-gate survivors show that the gate's ``~rst_n`` term does no
work for gates whose flops have no reset. That is listed as a weakness, not
changed after the freeze.

The bench's twelve runs took 30.7 to 42.8 s together in these runs on a
loaded machine (load average 6 to 9), against the 40 s guideline; the new
sweep adds under 0.1 s to the hazards run, and ``reset_min`` (15 to 19 s)
is most of the time.
