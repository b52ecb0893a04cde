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
