Slice gate simulation: random starts
====================================

Runs of ``signoff run signoff/pbc_slice.toml --only gatesim`` on the
slice's synthesized and routed netlists (the top's RTL around them), made
while the slice was rebuilt for the electrical fixes. Each run covers the
twelve bench runs from three random starts and from all ones.

First run (before the fix)
--------------------------

.. code-block:: text

    [1000] %Error: pbc_axi_wr.sv:110: Assertion failed in graupel_pbc_tb.dut.g_axi[0].u_axi.a_awvalid_held
    %Error: /work/main/rtl/top/graupel_pbc.sv:592: Verilog $stop
    BENCH FAIL bist_fault: 2 failed checks, first: BIST with a stuck-at-1 bit:
        MBIST fail bits 0x0000000000, want 0x0008000000

Diagnosis. The assertions of the top's AXI master and of the top's patch
path are guarded by ``power_on_reset`` and ``core_rst_n``, both registers
with a synchronizer in front. From a random start they hold random values
for the first two or three cycles, and the checks then read their own
random history registers (``address_held``, the four stages of
``single_slice``) at cycle 1 or 2, before any reset had acted. The failures
were of the checks, not of the design. ``bist_fault`` failed from every
start, all ones too: its planted fault names the memory
``g_slice[5].u_slice.g_context[2].u_sram``, and the netlist as simulated
calls it ``u_g_context[2].u_sram.u_ram`` (flattened, escaped), so the
memory model never matched the path and the fault was never planted.

Fixes
-----

- ``rtl/top/pbc_axi_wr.sv`` and ``rtl/top/graupel_pbc.sv``: the checks arm
  once ``power_on_reset`` has lasted eight cycles (an unknown start can fake
  three at most). The counter and flag exist only for the assertions, have
  declaration initializers and no load in the logic, and synthesis removes
  them.
- ``rtl/models/fakeregfile_128x64.sv``: the fault path is a pattern whose
  ``*`` matches any text, compared with the instance path read without
  escapes and with ``/`` as a level. ``tb/graupel_pbc_tb.sv`` names the
  memory ``g_slice[5].u_slice.*g_context[2].u_sram``.

Second run, assertions fixed: 22 of 24 items pass; ``bist_fault`` still
failed on both netlists (the model's first fix had only dropped escapes).
Third run, pattern match: 24 of 24 items pass, and the check asks for the
pending row to be removed. The RTL bench (``--only bench`` on the top)
passes 17 of 17 items after the change.

Icarus and the model
--------------------

The scan shift simulation of the rebuilt slice then ended without a line of
output, and ``scripts/scan_shift_sim.py`` failed it (exit 1). Icarus 13.0
crashed in its first cycle (``vvp`` signal 11, in ``of_LOAD_DAR_STR``) on
the memory model's path function, which appended a ``string'`` cast of one
character. The function now appends ``text.substr(i, i)``, which Icarus and
Verilator both take. The scan shift simulation then passed on both chains
(2,008 shift cycles each, 0 errors) and the four-state run on 25 signals,
both on the routed slice of 146894b.
