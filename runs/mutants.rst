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

Survivors answered by proof
===========================

We ran the mutants check again at f9f8907, at both levels, with
``-j 4``:

.. code-block:: text

   signoff run signoff/graupel_pbc.toml --only design,bench,mutants -j 4
   signoff run signoff/pbc_slice.toml --only design,mutants -j 4

Both passed, with the same survivors as before at the top and at the slice::

    PASS  mutants      2 of 2 items passed, 989 s
        note: survivor 0 (all): rtl/top/pbc_lane_stage.sv:56: g_slice[1].u_lane.prefix_table[17] stuck at 0 (Yosys's $dff, pin Q, bit 17 of 48)
        note: survivor 3 (all): rtl/slice/pbc_mbist.sv:113: the value after 'if (bist_select && !rf_running && !head_running) begin' inverted, in the logic of g_slice[3].u_slice.u_mbist.mbist_done
        note: survivor 104 (control): rtl/top/pbc_word_xbar.sv:134: 'pointer_mask[b] <= 8'hFF' inverted, in the logic of u_word_xbar.pointer_mask
        note: survivor 105 (control): rtl/top/pbc_word_xbar.sv:60: u_word_xbar.g_bank[0].u_fifo.g_slot[0].u_slot_gate.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_word_xbar.waiting_any

    PASS  mutants      2 of 2 items passed, 468 s
        note: survivor 7 (all): rtl/common/pbc_clock_gate.sv:15: '~rst_n' stuck at 0, in the logic of u_ctx_pipe.u_pack_gate.cell_enable
        note: survivor 18 (all): rtl/common/pbc_clock_gate.sv:15: '~rst_n' stuck at 0 in 'enable | ~rst_n', in the logic of u_word_buffer.g_slot[7].u_gate.cell_enable
        note: survivor 22 (all): rtl/slice/pbc_word_buffer.sv:81: u_word_buffer.push_valid stuck at 1 in 'push_valid & (free_slot == SLOT_BITS'(i))', in the logic of u_word_buffer.g_slot[4].u_gate.enable
        note: survivor 94 (control): rtl/slice/pbc_frame_ctl.sv:176: 'state == FLUSH_READ' stuck at 1, in the logic of u_frame_ctl.walk_head_enable
        note: survivor 105 (control): rtl/slice/pbc_mbist_march.sv:67: the value after 'gap <= 1'b0;' stuck at 0, in the logic of u_mbist.u_head_march.gap

The bench's twelve runs took 44 s together, on a machine with a load
average of 4 to 8.

None of the nine can be caught by a bench test that the specification
supports, so no test was added. Each mutant was read in the check's
mutated netlist (``mutants/mutated.v`` of the run), not only in its
one-line description, and written by hand into a copy of its file.
``tests/equivalence/prove_mutants.py`` builds that copy from
``tests/cases/mutant_proofs.toml``, which holds each edit with the text
that the line must contain, puts it beside the RTL in a miter or in a
harness from ``tests/cases/``, and runs ABC's ``dprove`` (induction,
interpolation and PDR) on it:

.. code-block:: text

   python3 tests/equivalence/prove_mutants.py [NAME ...]

Both copies start from all zeros, as the check's own proofs do, and every
input, the clock included, is free in every step (``clk2fflogic``). The
kit's clock gates are modelled as a latch and an AND gate
(``tests/cases/icg_model.v``). Undefined constants that the front end
leaves in unused multiplexer arms are set to 0 in both copies. A harness
encodes its rules as a monitor: once a rule is broken, nothing more is
compared. Each harness has a control mutant that the proof must find
different, to show that the harness sees a real change.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Proof
     - Result
   * - top 0, bit 17 of slice 1's prefix table read as 0
     - ``top_0``: ``pbc_lane_stage`` with ``SLICE = 1`` against its mutant,
       both fed by one ``pbc_core_ctl`` in func mode (scan inputs 0). Rules:
       ``config_data[68:62]`` (``TILES.X``) is at most 64, and no entry is
       issued while ``table_step`` is high. Compared in every cycle: valid,
       patch, domain, frame and BIST controls, credits, and the tile index
       whenever the entry is valid. Unbounded
     - ``Networks are equivalent.`` Control ``control_lane_table`` (bit 16,
       which a 64-tile row reaches): ``Networks are NOT EQUIVALENT.``
   * - top 104, bank 1's pointer reset write enabled outside reset instead
       of in it
     - ``top_104``: ``pbc_word_xbar`` against its mutant at all its ports,
       no rules
     - expected and found different (below)
   * - top 105, slice 6's bank 2 request flag written by a pick during
       reset
     - ``top_105``: ``pbc_word_xbar`` against its mutant. Rules: every core
       reset lasts at least 4 ``clk`` edges (the specification's minimum
       and ABORT give 16), and ``word_req`` is 0 from the second reset edge
       on, as the slice ports clear it. Every output compared in every
       cycle with ``rst_n`` high. Unbounded
     - ``Networks are equivalent.`` Control ``control_xbar_reset`` (every
       request flag set by the reset): ``Networks are NOT EQUIVALENT.``

All five proofs ran in 12 minutes on one core::

    PASS  top_104: Networks are NOT EQUIVALENT after simulation.   Time =    58.31 sec  (expected different)
    PASS  top_105: Networks are equivalent.  Time =   219.79 sec  (expected equivalent)
    PASS  control_xbar_reset: Networks are NOT EQUIVALENT.  Time =   307.03 sec  (expected different)
    PASS  top_0: Networks are equivalent.  Time =    38.31 sec  (expected equivalent)
    PASS  control_lane_table: Networks are NOT EQUIVALENT.  Time =    34.77 sec  (expected different)

The two proofs hold at a sub-module under rules that the rest of the top
keeps, so neither is full equivalence at the top's ports. By reading,
mutant 0 can differ at the lane's ports in the index of an entry offered
while the tables refill (an old entry of 32 or more passes bit 17 on its
way out), and mutant 105 at the crossbar's ports during a reset. The rules
are read from the RTL and the specification: ``TILES.X`` is 1 to 64
(interface, APB registers); the tables fill only on ``START`` or on the
first transfer after a core reset, and the frame opens only after the fill
(core control, ``CLEARING`` waits for ``tables_busy`` low); and
``pbc_slice_port`` resets ``word_req_out`` with the core.

Two of the earlier readings were wrong. Mutant 104 does not reset the
pointer to zero: it inverts the enable of the reset write of bank 1's
pointer, so that pointer is set to all ones in every cycle out of reset in
which bank 1 grants nothing, and is left unchanged by a reset. Bank 1 then
grants from slice 0 upward after every idle cycle instead of going round.
Only the order of bank 1's grants changes, and ``top_104`` confirms that
the crossbar's ports see it. The specification leaves that order free and
asks only that no slice starve, without a bound. With the mutant a high
slice can wait for bank 1 as long as lower slices keep words for bank 1
waiting and bank 1 grants in every other cycle only (for example while its
buffer is full), and it is granted when they run out, at the latest when
the traffic stops. The bench has no check of how long a word may wait for
its grant, and the specification would need such a bound before a test
could judge it, so this survivor stays open. Mutant 3 does not raise slice 3's
done early. It makes the flag's next value ``~(mbist_done | end)``, so the
flag toggles while the engine is idle or running and is 0 on the edge after
the run ends. The AND of the eight done flags in the core control then
rises one ``clk`` cycle after the run ends instead of on it, so the BIST
run and ``STATUS.BUSY`` end one cycle later. A test of that would fix the
exact length of a run, which the specification gives only as about 2,600
cycles.

The five slice survivors stay open for the reasons already given above:
7, 18 and 22 leave a slot or a pack register with content that only a grant
without a request, or a reader not qualified by its valid bit, could see,
and the top gives neither; 94 adds head memory reads of the row that the
flush walk holds; 105 shortens the BIST run by 5 cycles. 7, 18, 22 and 94
are argued by reading, not proved. A proof of 18 and 22 at the slice's
ports needs the crossbar's rule (a grant only for a word requested and not
yet granted) and an invariant that ties the bank order queues to the used
slots, and none was attempted.

The bench, the RTL and the draw are unchanged, so the reruns of both checks
at the end (``-j 3``) gave the same result: the top 28 of 30 and 18 of 20
(1,255 s, bench runs 43 s together), the slice 27 of 30 and 18 of 20
(559 s), with the same survivors.

.. list-table::
   :header-rows: 1

   * - Level
     - Caught, all modules
     - Caught, control logic
     - Survivors
     - Proved under rules
     - Open
   * - top, before
     - 28 of 30
     - 18 of 20
     - 0, 3, 104, 105
     - none
     - 4, argued by reading
   * - top, after
     - 28 of 30
     - 18 of 20
     - 0, 3, 104, 105
     - 0, 105
     - 3 and 104 (timing and grant order only)
   * - slice, before and after
     - 27 of 30
     - 18 of 20
     - 7, 18, 22, 94, 105
     - none
     - 5

Slice survivors by proof
========================

We took slice survivors 7, 18, 22 and 94 into
``tests/equivalence/prove_mutants.py``. Each is proved at the unit that
holds its difference, in a harness of its own in ``tests/cases/``, with the
mutated line written by hand as the check's netlist has it:

- 7: ``pbc_ctx_pipe.sv:272``, the pack gate's ``rst_n`` tied high, which
  leaves ``enable | ~rst_n`` as ``enable`` for that gate alone.
- 18: ``pbc_word_buffer.sv:80``, the same for slot 7's gate.
- 22: ``pbc_word_buffer.sv:81``, slot 4's gate enable as
  ``free_slot == 4`` without ``push_valid``.
- 94: ``pbc_frame_ctl.sv:176``, ``walk_head_enable`` tied to 1.

Every input of a harness is free in every step unless a rule below limits
it, and a broken rule stops the comparison from then on. Memory read data is
one free value shared by both copies, which holds as long as both copies
give their memories the same accesses, and those accesses are compared.

.. list-table::
   :header-rows: 1

   * - Proof
     - Unit and comparison
     - Rules
     - Result
   * - ``slice_7``
     - ``pbc_ctx_pipe`` against its mutant, each with the block link's tail
       select (``link_take ? spare_head : link_block``). The spare head, the
       queue flags and ``buffer_full`` are shared. Compared in every cycle:
       ``head_pop``, ``stall``, ``pipe_idle``, ``link_advance`` and the
       memory enables. The read row, write row and write data are compared
       with their enables, the link fields with ``link_advance``
     - none (reset and scan inputs free)
     - equivalent, 320 s
   * - ``slice_7_block_link``
     - two unchanged ``pbc_block_link`` copies, whose link fields agree only
       while ``link_advance`` is high. Compared: every flag in every cycle,
       the push fields with ``push_valid``, the head port with its enable,
       the tail fields with ``link_advance`` or when both copies take a
       spare. Invariant, proved with the rest: every queued head update
       holds the same fields in both copies
     - function mode (``scan_enable`` 0)
     - equivalent, 130 s
   * - ``slice_94``
     - ``pbc_frame_ctl`` against its mutant, with the slice's head port
       select and one model of the head memory for both copies (a read
       returns the value of the read before it when the row is the same and
       no write came between, and a reset edge without an access gives each
       copy its own free value). Compared: all outputs except
       ``walk_head_enable``, head memory writes, the rows of reads that both
       copies make, and the push fields whenever ``walk_select`` is high
     - function mode (scan inputs 0), BIST idle
     - equivalent, 9.6 s
   * - ``slice_18``, ``slice_22``
     - ``pbc_word_buffer`` (``DEPTH`` 16) against its mutant, every output
       in every cycle. Invariant: each bank queue holds the slots of the
       words that wait for that bank, the waiting and sending slots are
       distinct used slots, and a used slot holds the same word in both
       copies
     - function mode, inputs change only on ``clk`` edges, no push while
       ``full``, and a grant for a bank only while a request for that bank
       since the buffer's reset has no grant yet
     - not proved (below)

The rules come from the slice and the top around each unit. The walk starts
a flush read only after ``drained``, and the core control starts BIST only
from ``CLOSED``, which a flush leaves only after every slice drops
``frame_busy``, so BIST never holds the head memory during a walk. The block
link reads ``head_read_data`` only in the cycle after its own read. The
grant rule is the crossbar's: it grants only against the requests that
``pbc_slice_port`` passes on, and it clears its request flags on the core
reset, two cycles ahead of the word buffer's own reset.

Mutant 7 is not confined to the pack stage. Through a reset of three or
more cycles the link stage loads the pack registers that the mutant left
stale, so the link fields differ while ``link_valid`` is low, and on each
reset edge the block link's update slots take ``link_tile`` and
``link_started``. ``slice_7_block_link`` shows that no output sees this,
because a slot is read only after a push has written it. Without the
invariant the proof stayed undecided after 612 s, and a first attempt at
the context pipeline and the block link together was undecided after 684 s.
With ``scan_enable`` free the block link proof fails: an open scan gate
loads the slot at the head of the update queue from link fields that
differ. That case is not a functional one, so the harness holds scan at 0.

Mutants 18 and 22 stay open. The plain proof of ``slice_18`` was undecided
after 762 s. With the invariant written into the harness, ABC did not get
past the steps between BMC and induction in about 18 minutes, and no verdict
came out. ``slice_22`` with the invariant and ``--seconds 300`` reached PDR
and was undecided after 838 s.

With grants free at the word buffer's own ports a difference exists by
reading, so both mutants are observable at the slice's ports, though not
under the grant rule that the top keeps. For 18, seven pushes for bank 0
and one for bank 1 fill slots 0 to 7, a one-cycle reset loads slot 7 in the
original only, and a grant for bank 1 without a request then sends slot 7,
the first entry of bank 1's queue, with a different ``word_data``. For 22 a
grant of the same kind sends slot 4 after it has loaded while free (five
pushes before the reset and four after it). A BMC search with the grant rule
left out reached 19 steps (about 9 clock cycles) in a few minutes, short of
the 13 cycles that the case of 18 needs, so neither difference is shown by
a run.

Each harness has a control mutant that the same harness must find
different:

.. list-table::
   :header-rows: 1

   * - Control
     - Change
     - Result
   * - ``control_ctx_pack``
     - pack gate enabled by ``encode_valid`` alone, so a stall overwrites
       the held entry
     - different, found by simulation
   * - ``control_link_fields``
     - a head update queued when a spare is taken, whether or not the stage
       advances
     - different, BMC frame 3
   * - ``control_frame_head``
     - no head memory read in ``FLUSH_READ``, so the directory entry takes
       a stale head
     - different, BMC frame 9
   * - ``control_word_slot``
     - slot 0 loads on the pushes into slot 1 instead of its own
     - different, BMC frame 3, found by the slot invariant after one push
       and before any word leaves

The script gained a ``probes`` table, which drives a harness wire from a
state register of a copy (``connect -set`` after the flatten) so that an
invariant can read it, and an empty ``edit`` now compares a unit with
itself. BMC reports its verdict as "not equivalent" in lower case, which the
script first did not count as a difference. A wall clock limit of twice
``--seconds`` plus 600 s now ends an ABC run that stalls before PDR, and
such a run has no verdict and fails. The probe names of the word buffer's
memories follow Yosys's memory mapping (the four write pointers share one
16-bit register), which we checked in a simulation of five pushes.

Each proof was run by name at the current RTL, two at a time, and the lines
below come from those runs. The ``slice_18`` line is the plain proof, before
the invariant went into the harness:

.. code-block:: text

   python3 tests/equivalence/prove_mutants.py slice_7 control_ctx_pack \
       slice_7_block_link control_link_fields slice_94 control_frame_head \
       slice_18 slice_22 control_word_slot

   PASS  slice_7: Networks are equivalent.  Time =   320.15 sec  (expected equivalent)
   PASS  control_ctx_pack: Networks are NOT EQUIVALENT after simulation.   Time =     4.05 sec  (expected different)
   PASS  slice_7_block_link: Networks are equivalent.  Time =   130.43 sec  (expected equivalent)
   PASS  control_link_fields: Networks are not equivalent.  (expected different)
   PASS  slice_94: Networks are equivalent.  Time =     9.55 sec  (expected equivalent)
   PASS  control_frame_head: Networks are not equivalent.  (expected different)
   FAIL  slice_18: Networks are UNDECIDED.   Time =   761.91 sec  (expected equivalent)
   FAIL  slice_22: Networks are UNDECIDED.   Time =   838.20 sec  (expected equivalent)
   PASS  control_word_slot: Networks are not equivalent.  (expected different)

.. list-table::
   :header-rows: 1

   * - Survivor
     - Before
     - After
   * - 7
     - argued by reading
     - proved at the context pipeline and the block link, no rules but
       function mode at the block link
   * - 94
     - argued by reading
     - proved at the frame control, function mode with BIST idle
   * - 18, 22
     - argued by reading
     - not proved under the grant rule. Observable at the slice's ports by
       reading, with a grant that has no request, not shown by a run

Run length, bank wait and the word buffer slots
===============================================

Three survivors of the top and two of the slice were open: top 3 ends a
BIST run one cycle later, slice 105 ends it five cycles sooner, top 104
changes bank 1's grant order, and slice 18 and 22 were undecided proofs.
The RTL is unchanged. The bench, the specification's BIST section, the
interface's bank rule and the word buffer proofs changed.

BIST run length
---------------

The exact length now stands in the specification (section "Memory BIST")
with its derivation. The register file sequencer finishes 775 cycles after
it starts (6 x 128 rows, 5 gaps, a read and a compare) and the head memory
sequencer 2,567 cycles after (10 x 256, 5, 2). Through the top a run is
2,578 ``clk`` cycles, from the edge on which the first stage of the core's
start synchronizer takes the TAP's request to the edge on which done rises
for the TAP. A simulation with probes in a scratch copy of the bench (not
kept) confirmed every edge of that table:

.. code-block:: text

   PROBE tck 324 t 6494000 tap mbist_start pulse (cycle 6494)
   PROBE cycle 6501 t 6502000 rf_running=1
   PROBE cycle 7276 t 7277000 rf_running=0
   PROBE cycle 9068 t 9069000 head_running=0
   PROBE cycle 9073 t 9074000 ctl done=1

The bench cannot reach inside the design, and done crosses into ``tck``,
whose 20 ns period hides a change of a few ``clk`` cycles. The polled
count read 185 to 191 ``tck`` in every run, and both mutants passed. The bench
knows the phase of its own clocks, so ``mbist_run`` takes the ``clk`` edge
after the ``tck`` edge that raises the request as edge 0 and stretches one
low phase of ``tck`` so that the first edge of an ``MBIST_STATUS`` scan,
on which the TAP's synchronizer takes done, falls half a ``clk`` period
before edge 2,578 (done must read 0) or half a period after it (done must
read 1). ``tap_bist`` checks one run on each side, ``bist_fault`` three on
each side and ``reset_min`` one after. The other MBIST lines are unchanged.

Each mutant was written by hand into a scratch copy of the repository and
the bench run there with ``signoff run ... --only bench -j 3``. Mutant 3
was applied to slice 3 only, through a parameter in the copy, as the draw
has it; mutant 105 sets ``gap`` to ``TWO_PORT`` in the head sequencer:

.. code-block:: text

   mutant 3, signoff/graupel_pbc.toml:
   FAIL  bench        15 of 17 items passed, 68 s
   [27971000] CHECK FAIL: third BIST run: done 0 half a clk cycle after edge 2578 of the run, want 1
   [124873000] CHECK FAIL: BIST after the rst_n sweep: done 0 half a clk cycle after edge 2578 of the run, want 1

   mutant 105, signoff/pbc_slice.toml:
   FAIL  bench        13 of 15 items passed, 70 s
   fail run/test=tap_bist: BENCH FAIL tap_bist: 1 failed checks, first: second BIST run: done 1 half a clk cycle before edge 2578 of the run, want 0
   [4052000] CHECK FAIL: BIST with a stuck-at-1 bit: done 1 half a clk cycle before edge 2578 of the run

Those two copies ran before the bank backlog phase below went into the
bench, which does not touch the BIST runs.

Bank wait
---------

The interface (section "Where requests meet", two slices' words for one
bank) now bounds the wait. Each bank grants round robin, and its pointer
moves past every slice it grants, so once a slice's request takes part a
bank grants at most 7 words to other slices before it grants this slice.
The pointer passes a waiting slice only in a cycle in which another bank
grants that slice, so the count starts again on any grant to the slice.
Mutant 104 sets bank 1's pointer to slice 0 after every cycle without a
grant, so under a bank that grants every other cycle the lowest slices with
words go first.

Grants are not ports of the top, so the bench judges the wait from the
order of a bank's writes, which is the order of its grants. A backlog
phase stops one port's ``wready`` while 40 patches of eight tiles go in,
waits 600 cycles after the last patch so that every entry has merged and
the other banks have drained, then lets the port take a write every other
cycle. The first 12 writes after the release (10 reserved slots, the
master's payload and skid registers) may have been granted before it and
are not judged. After the flush has shown which slice owns each block, every
slice's wait is counted in grants to others and held to 7. The phase fails
as a setup fault if another port writes while the stopped one drains or if
a slice writes 16 words or more after the release, because its word buffer
could then have been full and taken requests late. ``wready_toggle`` runs
the phase on bank 1 and ``backpressure`` on bank 2:

.. code-block:: text

   bank 1 backlog: 45 writes judged, words per slice 8 4 1 12 4 11 11 6, longest wait in grants to others 7 7 3 6 6 6 7 7 (at most 7)
   bank 2 backlog: 22 writes judged, words per slice 3 3 4 2 5 4 10 3, longest wait in grants to others 4 6 6 7 7 7 7 7 (at most 7)

With mutant 104 in a scratch copy (the edit of proof ``top_104``):

.. code-block:: text

   FAIL  bench        16 of 17 items passed, 77 s
   [5810000] CHECK FAIL: bank wait: slice 7 wrote 19 words on port 1 after the release, so its word buffer was full
   [5810000] CHECK FAIL: bank 1 granted 29 words to other slices while slice 7 waited, at most 7 allowed
   bank 1 backlog: 40 writes judged, words per slice 5 5 3 7 3 4 6 19, longest wait in grants to others 0 4 8 11 17 20 23 29 (at most 7)

The clean bench passed its twelve runs in 66 s, 32.2 s of simulation
together (32.7 s before).

Word buffer slots by induction
------------------------------

The earlier harness of ``slice_18`` and ``slice_22`` held the bank queues
to the used slots by comparing all 64 queue entries in pairs, about 76,000
AND gates at 2,100 levels, and ABC never got its induction step going. The
new ``tests/cases/word_slot_harness.sv``, which replaces
``word_grant_harness.sv``, keeps the same rules (function
mode, inputs on ``clk`` edges, no push while full, a grant only for a word
requested since the reset and not yet granted) and asks for less:

- each bank queue holds as many entries as words wait for that bank, and
  with the send stage they make the used count,
- every control register and every slot but 4 and 7 is the same in both
  copies,
- a waiting or sending reference to slot 7 comes after a push into slot 7
  since the last reset edge, and slot 7 is the same in both copies from that
  push on (mutant 18 keeps its word through a reset),
- slot 4 is referred to exactly once while it is used, and it is the same
  in both copies unless it was free and not pushed on an edge out of reset
  (mutant 22 loads it then).

That is 37,000 AND gates at 159 levels. ``dprove`` reduced it to 2,382
latches and then stalled in PDR (frame 8 after 276 s), so the script gained
``engine = "induction"``: BMC from the all-zero start over ``base_frames``
steps, then ABC's ``ind``. One step of induction decides both mutants, each
in about 450 s. Two faults of the first draft of the harness showed as
counterexamples to induction in SymbiYosys (``smtbmc`` with yices), which
was then too slow to finish the step itself: a reference test that ANDed
instead of implying, and a 6-bit sum of the queue counts that wrapped at 64.
The control ``control_word_slot`` (slot 0 loads on the pushes into slot 1)
is found different by BMC in frame 3.

The proofs ran in two processes side by side (the miter path is
shortened):

.. code-block:: text

   python3 tests/equivalence/prove_mutants.py slice_18 control_word_slot
   python3 tests/equivalence/prove_mutants.py slice_22

   PASS  slice_18: Networks are equivalent.  Time =   509.56 sec (no difference in 10 BMC frames)  (expected equivalent)
   PASS  control_word_slot: Networks are not equivalent, Output 1 of miter "miter" was asserted in frame 3. Time =     0.28 sec  (expected different)
   PASS  slice_22: Networks are equivalent.  Time =   509.66 sec (no difference in 10 BMC frames)  (expected equivalent)

``slice_94`` and ``control_frame_head`` were run again through the changed
script and still pass with ``dprove``. The ten BMC frames cover five
``clk`` cycles from the all-zero start. Twenty frames had not finished after
three minutes, and the base case of one induction step needs only the first.
The proofs hold at the word buffer's own ports under the
grant rule, which the crossbar keeps. A grant without a request, which only
the slice's own ports could give, still shows both mutants.

Mutants checks
--------------

Both checks ran once at the end, with the final bench and ``-j 3``:

.. code-block:: text

   signoff run signoff/graupel_pbc.toml --only mutants -j 3
   PASS  mutants      2 of 2 items passed, 994 s
       all: 96.667 % (at least 85), 29 of 30 caught (3 others proved equivalent)
       control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
       note: survivor 0 (all): rtl/top/pbc_lane_stage.sv:56: g_slice[1].u_lane.prefix_table[17] stuck at 0 (Yosys's $dff, pin Q, bit 17 of 48)
       note: survivor 105 (control): rtl/top/pbc_word_xbar.sv:60: u_word_xbar.g_bank[0].u_fifo.g_slot[0].u_slot_gate.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_word_xbar.waiting_any

   signoff run signoff/pbc_slice.toml --only mutants -j 3
   PASS  mutants      2 of 2 items passed, 488 s
       all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
       control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
       note: survivors 7, 18, 22 (all) and 94 (control), as before

In ``mutants.csv`` the top's mutant 3 is caught by ``test=tap_bist,bist_fault``,
104 by ``test=wready_toggle`` and the slice's 105 by ``test=tap_bist``.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Before
     - After
   * - top 3, BIST run one cycle later
     - open, run length not specified
     - caught by the end check after edge 2,578
   * - slice 105, BIST run five cycles sooner
     - open, run length not specified
     - caught by the end check before edge 2,578
   * - top 104, bank 1 grant order
     - open, no bound on the wait
     - caught by the bank wait check (29 grants to others while slice 7
       waited, bound 7)
   * - slice 18 and 22, word buffer slots
     - undecided proofs
     - proved equivalent at the word buffer by induction under the grant
       rule, control found different
   * - top 0 and 105, slice 7 and 94
     - proved under rules
     - unchanged

Not run: the gate simulations of the changed bench (the netlists are not
in this checkout's build folder), coverage, and the other proofs of
``mutant_proofs.toml`` apart from the two named above. ``doc/tap.rst`` and
``doc/integration.rst`` still give the run as about 2,600 cycles.
