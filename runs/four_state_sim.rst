Four-state reset simulation and gate-level scan shift
=====================================================

``scripts/four_state_sim.py`` writes the netlist of a level from its
database with ``write_verilog`` and simulates it in Icarus from power-on.
Every flop, latch, clock gate and SRAM row starts unknown, nothing is
randomized, and the script checks that no control signal is x or z after
every reset has ended. ``scripts/scan_shift_sim.py`` now takes its databases
the same way, so both run on the final netlists once they exist. Neither
script has run on ``6_final.odb`` yet, because no level has been routed.

Bench
-----

All three resets are asserted at time zero with the clocks running, then
released after their minimum lengths from the specification (section
"Resets", "Minimum lengths"), a quarter period after an edge. Checking starts
when every domain has seen three edges after its release (two synchronizer
stages and the first register). From then on every checked signal is sampled
0.2 ns after each rising and each falling ``clk`` edge for 4,000 ``clk``
cycles, which is 800 ``pclk`` and 200 ``tck`` cycles. Sampling while ``clk``
is high is needed for the gated SRAM clocks, which read 0 whenever ``clk`` is
low.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - First rising edge
     - Reset held for
   * - ``clk``
     - 1.0 ns
     - 0.5 ns
     - ``rst_n``, 16 cycles
   * - ``pclk``
     - 5.0 ns
     - 2.63 ns
     - ``presetn``, 8 cycles
   * - ``tck``
     - 20.0 ns
     - 10.29 ns
     - ``trst_n``, 4 cycles

The inputs rest at idle values. ``tms`` and ``tdi`` are 1, as the IEEE
1149.1 pull-ups would hold them, so the TAP stays in Test-Logic-Reset.
``axiN_awready`` and ``axiN_wready`` are 1. Every other input is 0,
``scan_mode`` and ``scan_enable`` included. The slice alone gets only
``rst_n`` and ``clk``.

Checked signals
~~~~~~~~~~~~~~~

The control outputs are taken from the interface note (Graupel-PBC
interface): the handshakes and the signals that qualify data.

.. list-table::
   :header-rows: 1

   * - Level
     - Signals
     - Count
   * - ``graupel_pbc`` ports
     - ``patch_ready``, ``axiN_awvalid``, ``axiN_wvalid``, ``axiN_bready``
       (N 0 to 3), ``apb_pready``, ``apb_pslverr``, ``apb_irq``, ``tdo``
     - 17
   * - ``pbc_slice`` ports, and each of the eight slices inside the top
     - ``entry_credit``, ``alloc_req``, ``word_req``, ``word_valid``,
       ``frame_busy``, ``mbist_done``
     - 6, and 48 at the top
   * - SRAM pins in every slice
     - ``rclk``, ``ren_in``, ``wclk``, ``wen_in`` of the four register
       files, ``clk``, ``ce_in``, ``we_in`` of the head memory
     - 19, and 152 at the top

The SRAM pins are checked because the register file model
(``rtl/models/fakeregfile_128x64.sv``) takes an unknown enable as no access.
That can only hide an unknown if the enables are unknown, and every row and
the read register start unknown anyway. Data outputs (``apb_prdata``,
``axiN_awaddr``, ``axiN_wdata``, ``word_addr``, ``word_data``,
``word_req_bank``, ``mbist_fail``, ``scan_out``) are not checked. The log
lists how many of their bits are unknown at the end.

Cell models
-----------

We rewrote the sequential models in ``scripts/scan_sim_cells.v`` as true
four-state models. The earlier ones loaded D on any posedge of the clock,
including 0 to x, and kept a latch closed while its clock was unknown, so
they were optimistic. On the four cells they had, they differed from the
kit's tables after 7,370 of 40,000 random steps in a scratch comparison. The
new cores follow the kit's ``altos_dff``,
``altos_dff_err`` and ``altos_latch`` tables:

- Q changes to D on a clean 0 to 1 edge.
- A clock going to x keeps Q only where Q equals a known D.
- From x to 1, D is taken only if the clock came from 0 and D has not
  changed since.
- Any change of D while the clock is unknown makes Q unknown.
- A latch is transparent when its enable is 1, and keeps Q only where it
  equals D when the enable is unknown.

Updates stay nonblocking. The kit's own UDP flops cannot be used at zero
delay, because a flop behind more clock buffers takes the new value of the
flop ahead of it. We checked this with two kit ``DFFHQNx1`` and three
buffers in a scratch bench. The head SRAM model makes its read data unknown
and corrupts the rows it may have written when its clock edge, enable,
write or address is unknown.

Every other drive strength of a sequential cell is renamed to the modelled
cell in the simulation copy of the netlist, as LVT and SLVT cells already
were to RVT. Fill, decap and tap cells have no signal pins and are dropped.

Each run of ``four_state_sim.py`` first checks the models against the kit.
Every cell of ``asap7sc7p5t_SEQ_RVT_TT_220101.v`` except ``DFFASRHQNx1``
(32 cells) is read from the PDK, its timing block is removed, and it is
driven one input at a time with random 0, 1, x and z next to its modelled
twin. The run stops if any output differs::

    MODEL CHECK PASS 32 cells 200000 steps

The check fails on damaged copies of the models (``--cell-models``). One
copy no longer turned Q to x on a data change under an unknown clock, and
another dropped the capture from x to 1::

    MODEL DIFFERS DFFLQx4 as DFFLQx4_ASAP7_75t_R step 518 inputs zz: kit x own 1
    MODEL CHECK FAIL outputs differ after 164260 of 200000 steps
    MODEL DIFFERS DFFHQNx1 as DFFHQNx1_ASAP7_75t_R step 39 inputs 10: kit 1 own x
    MODEL CHECK FAIL outputs differ after 108839 of 200000 steps

The four-state models cost time. A 300-cycle shift took 4.4 s with the old
models and 9.3 s with the new ones on the slice, and 36 s against 105 s on
the top. The whole top shift now takes 53 minutes, against the 11 minutes
recorded with the old models. The first four-state
version, woken on every clock change, took 26 s, so the flop now wakes only
on rising edges and watches for an unknown clock through an ``xor`` gate.

Results
-------

The runs below used ``build/flow/pbc_slice/scan_place.odb`` and
``build/flow/graupel_pbc/scan_place.odb`` from the stitch stage, with
``--database`` and ``--slice-database``. The top database was built
before the core control change of commit 39a3d86. The BIST crossing
(``pbc_mbist_ctl``, ``pbc_event_sender``, ``pbc_event_receiver``) has not
changed since. Times were measured on a shared machine, on one core each.

.. list-table::
   :header-rows: 1

   * - Level
     - Result
     - Compile
     - Simulation
   * - ``pbc_slice``
     - ``FOUR STATE PASS 25 signals 8000 samples``
     - 3 s
     - 7 s
   * - ``graupel_pbc``
     - ``FOUR STATE FAIL 176 of 217 signals unknown``
     - 111 s
     - 555 s (11 min 19 s in all)
   * - ``graupel_pbc``, ``--hold rst_n=64 --cycles 400``
     - ``FOUR STATE PASS 217 signals 800 samples``
     - 86 s
     - 84 s

In the slice, 16 of the 25 signals are unknown at 0.2 ns and every one is
known from 1.7 ns on, while ``rst_n`` is still low. At the top, all 17 port
controls pass. In every slice, ``alloc_req``, ``frame_busy``,
``mbist_done`` and all 19 SRAM pins are unknown in every sample, while
``entry_credit``, ``word_req`` and ``word_valid`` stay known::

    CHECKED g_slice[0].u_slice.mbist_done unknown 8000 of 8000 samples, first at 131.70 ns, last value x, ...
    CHECKED g_slice[0].u_slice.u_head_sram/u_ram.ce_in unknown 8000 of 8000 samples, first at 131.70 ns, last value x, ...

Cause
~~~~~

The core leaves reset on the second ``clk`` edge after ``rst_n`` rises, at
17.5 ns, and the slices one edge later. The TAP domain clears its flops only
on the third ``tck`` edge after ``trst_n`` falls (two synchronizer stages and
the reset edge), at 50.29 ns. In between, the BIST start request of ``pbc_mbist_ctl``
(``u_start_send``, in ``tck``) is unknown. The receiver in ``clk`` forms
``rst_n & request_sync & ~acknowledge`` from it, so the core takes an
unknown BIST request. Its lane controls (``frame_clear`` and
``mbist_start``) to every slice are unknown by 21.2 ns, and the slices'
frame and BIST state stays unknown after the request clears. A monitor
added to a scratch copy of the bench showed this for slice 0::

    18.20 ns req x req_sync x trst 0 | rst_n 1 core_rst 1 slice_rst 0 clear 0 flush 0 mbist 0 | alloc_req 0 busy 0 done 0
    21.20 ns req x req_sync x trst 0 | rst_n 1 core_rst 1 slice_rst 1 clear x flush 0 mbist x | alloc_req 0 busy 0 done 0
    24.20 ns req x req_sync x trst 0 | rst_n 1 core_rst 1 slice_rst 1 clear x flush 0 mbist x | alloc_req x busy x done x
    55.20 ns req 0 req_sync 0 trst 0 | rst_n 1 core_rst 1 slice_rst 1 clear x flush 0 mbist x | alloc_req x busy x done x

This is not only pessimism. If the request flop powers up at one constant
value, the receiver drops it, because the acknowledge follows the request
in reset. But before its reset edge the sender's flops load from other
unreset flops, so the request can rise on a ``tck`` edge after the core has
left reset. That is a new request, and a BIST run can start by itself after
power-on. During the run ``patch_ready`` is low and ``START`` is refused
with ``CMD_ERROR``. The 16-cycle minimum of ``rst_n`` covers the three
``pclk`` edges that the APB side needs (15 ns). It does not cover the TAP
side, which needs up to three ``tck`` edges (60 ns). With ``rst_n`` held for
64 cycles, so that the core leaves reset after the TAP domain, every signal
passes.

The fix belongs in the RTL or the specification and is not made here. It
could be one of these:

- Keep the BIST start receiver acknowledging until the TAP domain has been
  reset.
- Require a power-on ``rst_n`` that ends after three ``tck`` edges of
  ``trst_n``.

The check stays failing at the top until then.

Bad inputs
~~~~~~~~~~

Each bad input was run on the same databases and exited with status 1,
naming the signals.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - slice, ``--cut-driver word_valid`` (the driving cell's output opened
       in a copy of the netlist)
     - ``CHECKED word_valid unknown 8000 of 8000 samples, ... last value z``,
       ``FOUR STATE FAIL 1 of 25 signals unknown``
   * - slice, ``--skip-reset rst_n`` (held high from time zero)
     - ``FOUR STATE FAIL 24 of 25 signals unknown``. Only ``word_valid``
       stays known. The run took 254 s.
   * - top, ``--cut-driver apb_pready --hold rst_n=64 --cycles 400``
     - ``CHECKED apb_pready unknown 800 of 800 samples, ... last value z``,
       ``FOUR STATE FAIL 1 of 217 signals unknown``
   * - either level, ``--cell-models`` with a damaged copy
     - ``MODEL CHECK FAIL``, no simulation run

Scan shift on later databases
-----------------------------

``scan_shift_sim.py`` takes ``--database`` and ``--slice-database``. The
default is ``build/flow/LEVEL/6_final.odb`` when it exists and
``scan_place.odb`` otherwise, and every run prints the database it used.
``--chains`` overrides ``build/flow/LEVEL/scan_chains.json``. Every chain
element must be an instance of the netlist, so a chain file from another
stitch is caught before the run. The cell renaming and the dropping of
cells without pins are shared with the four-state run. Work files are
written under ``build/gatesim/``.

.. list-table::
   :header-rows: 1

   * - Database
     - Content
     - Result
     - Simulation
   * - slice ``scan_place.odb``
     - stitched placement
     - ``SCAN SHIFT PASS 2 chains``
     - 225 s
   * - same, ``--cut 1``
     -
     - ``CHAIN 1 ... errors 2072 FAIL``
     - 197 s
   * - slice ``scan_place.odb`` with a trial tree and fill
     - 609 clock buffers and 27,994 fill and decap cells added in a scratch
       copy (``clock_tree_synthesis``, ``filler_placement``)
     - ``SCAN SHIFT PASS 2 chains``, and ``FOUR STATE PASS 25 signals``
     - 315 s, and 24 s
   * - copy of the slice ``7_cts.odb`` of the clock tree stage
     - 4,872 buffers and inverters against 606 before the tree, with
       the shift-mode hold repair
     - ``SCAN SHIFT PASS 2 chains``, and ``FOUR STATE PASS 25 signals``
     - 208 s, and 7 s
   * - same, ``--cut 0``
     -
     - ``CHAIN 0 ... errors 2072 FAIL``
     - 176 s
   * - top ``scan_place.odb`` with the slice ``scan_place.odb``
     - stitched placement
     - ``SCAN SHIFT PASS 16 chains``, 5,116 shift cycles
     - 3,204 s

Specification change
--------------------

The specification now asks for ``rst_n`` to last 64 ``clk`` cycles when it
is asserted together with ``trst_n``, as at power-on, so that the core
leaves reset after the third ``tck`` edge of the TAP's reset (Graupel-PBC
specification, section "Minimum lengths"). The script's power-on case uses
64 cycles. The run with ``--hold rst_n=64`` above passed, but the script
has not been rerun at its new default on a final netlist.

Not checked
-----------

- No run used a routed database. ``6_final.odb`` does not exist yet at
  either level. The slice ran on a copy of its clock tree database, and the
  top only on its placement.
- The inputs stay idle. No APB access, patch, AXI response or TAP shift
  follows the reset, so an unknown that only a transfer would expose is not
  seen.
- Only a power-on with all three resets together at their minimum lengths
  was run, at one phase of the three clocks. Each reset alone and the
  resets in mid-traffic were not run.
- The simulation has zero delay and no timing checks.
- Data outputs are reported, not checked.
- The register file model is the project's behavioural one and is not
  compared with the kit, which has no correct model for it.

Final netlists of a05a0aa
-------------------------

``python3 scripts/four_state_sim.py graupel_pbc`` on the ECO'd top and the
signed-off slice: ``FOUR STATE PASS 217 signals 8000 samples`` (4,000 clk
cycles after the 64-cycle power-on reset). ``python3
scripts/scan_shift_sim.py graupel_pbc`` on the same netlists:
``SCAN SHIFT PASS 16 chains``, each of 2,525 shift cycles with 0 errors
(compile 44 s, run 3,814 s). Both had failed to compile on the first top
netlist of 4662363, whose trunk nets had their drivers' names.
