Flat timing on the routed levels
================================

``scripts/flat_timing.tcl`` on both levels' final netlists
(``build/flow/*/6_final.v``) and their own extraction (``make flat-spef``,
the kit's rules, one set for both corners), the top of a05a0aa with eight
copies of the slice of 146894b, one mode and corner a session with
propagated clocks. The eight sessions were started with the command lines
of ``make flat-timing``, five at a time; each took about six minutes and
1.2 GB. The slice SPEF is read once per instance, and the top's nets that
cross a slice pin are joined with the slice's port nets (1,629 top nets
with 1,864 slice nets); no loaded driver was left without parasitics.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS, slow (ps)
     - Failing (slow)
     - Hold WNS, slow (ps)
     - Hold WNS, fast (ps)
   * - func
     - -67.3
     - 53
     - +34.6
     - -14.6 (5 endpoints)
   * - shift
     - +511.7
     - 0
     - +34.6
     - -1.4 (2 endpoints)
   * - bist
     - -67.3
     - 53
     - +34.6
     - -14.6 (5 endpoints)
   * - tap
     - -67.3
     - 53
     - +34.6
     - -14.6 (5 endpoints)

Clock figures (func, slow):

.. code-block:: text

    FLAT clock insertion 526.7 ps at g_axi[0].u_axi/wdata[50]_reg/CLK, limit 595 ps: pass
    FLAT clock skew 124.6 ps (402.0 to 526.7 ps over 40169 clk pins), limit 100 ps: FAIL
    FLAT clock port to slice pin 299.3 ps at g_slice[1].u_slice, budget 350 ps: within
    FLAT clock inside a slice 227.2 ps in g_slice[1].u_slice, budget 220 ps: over

Of the 40,169 clock pins, 34,775 arrive between 480 and 520 ps. The skew
comes from about 1,500 top registers that arrive between 402 and 440 ps,
among them the crossbar's bank pointers and the slice ports' output
registers: the register roots were delayed to the slices' mean at the
clock-tree stage, and the branches behind the top's clock gates came out
earlier than the roots' own leaves.

The setup misses are the AXI ``wready`` inputs into the crossbar's bank
counters (``axi0_wready`` to ``u_word_xbar/free[0][2]_reg``, -67.3 ps; the
top's own sign-off reads -40.5 ps for the same path against the top's
registers' mean arrival), and the end of top scan chain 5, whose lockup
latch feeds slice 2's first scan flop on the falling edge
(``scan_lockup_chain5_out`` to ``g_slice[2].u_slice/u_word_buffer/word_req_reg``,
-46.3 ps). The fast-corner hold misses are inside the APB registers on
pclk (``u_apb_regs/config_data[17]_reg`` to ``blocks_acknowledge_reg``,
-14.6 ps), behind the clock buffers the ECO added for slew.

Level figures
-------------

``make level-figures`` on the final databases:

.. code-block:: text

    LEVEL pbc_slice SLVT 566 of 22,087 cells (2.6%), limit 28%: pass
    LEVEL graupel_pbc SLVT 1,400 of 38,708 cells (3.6%), limit 28%: pass
    LEVEL design SLVT 5,928 of 215,404 cells (2.8%, top and 8 slices), limit 28%: pass
    LEVEL pbc_slice die 103.68 x 87.48 um, aspect 1.19:1, target 1.2:1 within 10%: pass
    LEVEL pbc_slice core 101.52 x 85.32 um, utilization 58.0%, target 50 to 60%: pass
    LEVEL graupel_pbc die 466.56 x 239.76 um, aspect 1.95:1, target 2.0:1 within 10%: pass
    LEVEL graupel_pbc core 464.40 x 237.60 um, utilization 71.4% with the slices, no target
    LEVEL channels 10.80 to 10.80 um between slices in 2 rows of 4, limit 12 um: pass
    LEVEL pbc_slice segments 2,008 to 2,008 flops, spread 0.00%, limit 2%: pass
    LEVEL graupel_pbc chains 2,525 to 2,525 flops over 16 chains, spread 0.00%, limit 2%: pass
    LEVEL result: pass
