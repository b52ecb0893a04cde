Floorplan and constraint checks on bad inputs
=============================================

``make -C flow slice-check`` and ``top-check`` run ``check_floorplan.py`` on
the placed database and ``check_constraints.tcl`` once per mode. Both pass on
the current slice and top. To show that each test can fail, the placed slice
was copied and damaged once for each test, outside the repository, and the
constraints were copied with one fault each.

.. list-table::
   :header-rows: 1

   * - Damage
     - Result
   * - three quarters of the logic cells deleted
     - ``utilization: FAIL (42.1% of 8662 um2, 50 to 60% allowed)``
   * - a register file moved onto its neighbour
     - ``macros: FAIL (... -6.36 um apart ...)`` and ``macro orientation: FAIL``
   * - an inverter placed 0.5 um from a register file
     - ``keep-outs: FAIL (_0590_ by g_context\[0\].u_sram/u_ram)``
   * - the westmost register file turned to R0, pins to the die edge
     - ``macro orientation: FAIL (... pins face 0.00 um, channel is 10.80 um)``
   * - ``word_valid`` moved to the south edge
     - ``pin sides: FAIL (word_valid at 50.0 um on the south edge, wanted north 0 to 1)``
   * - ``word_req`` given a pin on M7
     - ``routing layers: FAIL (pin word_req on M7)``
   * - one cell's VDD disconnected
     - ``supplies: FAIL (u_block_link/_1996_/VDD)``
   * - one scan flop turned back into ``DFFHQNx1``
     - ``scan flops: FAIL (buffer_base\[0\]_reg)``
   * - the BIST select pin misnamed in the func SDC
     - ``CHECK FAIL func: [WARNING STA-0363] pin 'u_mbist/bist_select_q_reg/QN' not found.``
   * - output delays dropped from ``word_data``
     - ``There are 64 output ports missing set_output_delay`` and 64
       unconstrained endpoints, in func and bist

Each run exited with status 1. The damaged copies were not kept. The first
real run of the supplies test also failed, on placement buffers (see the
slice placement record).

Two allowances are open until scan chains are stitched: SI pins without a
net, and the scan outputs, are counted and left out of the unconstrained
endpoints. In shift mode the check holds the scan flops' SE at 1 instead of
the scan_enable port, because OpenSTA passes no clock through an ICG whose SE
is held at 1 and would leave every gated register untimed.

A third allowance came with the spare cells of release 1.2: a spare's pins
that sit on its group's tie net are counted apart, since a spare flop's
clock and data pins are unclocked and unconstrained by design. Only tied
pins are left out. A copy of the placed slice with the clock pin of
``spare_3_flop_0`` moved onto a net of its own fails the check:

.. code-block:: text

    CHECK constraints func: 4061 registers, 4016 unstitched scan inputs and 39 tied spare pins left out
    CHECK FAIL func: There are 40 unclocked register/latch pins. spare_3_flop_0/CLK
    CHECK constraints func FAILED: 1 problems

The level figures judge the spare groups' reach (every register within 40 um
of a group). On release 1.1's databases, which hold no spares, they fail:
``LEVEL pbc_slice farthest of 4,086 registers inf um from a spare group,
limit 40 um: FAIL``.
