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
