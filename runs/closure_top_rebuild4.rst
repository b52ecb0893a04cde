Fourth closure rebuild of the top
=================================

The third closure rebuild (run record "Third closure rebuild") left the
top failing sign-off's clocks check (162.4 ps of clock sink slew at TT on 8
pins of AXI master 0, port register skew 75.1 ps), flat skew at 122.7 ps,
and a touch-up route that ended with 86 of the router's violations. This
record gives the cause found on that rebuild's databases, the changes, and
the top's rebuild from its tree stage that follows.

One cause for the clock slew, the port skew and the flat skew
-------------------------------------------------------------

Read on the third rebuild's final database and on its earlier stages'
databases (``7_cts``, ``8_groute``, ``9_route``, ``9_eco_mission``):

- The slow pins hang on ``clknet_3_1__leaf_g_axi[0].u_axi/_496_``, a leaf
  of the tree below AXI master 0's write-data clock gate. Its BUFx12f
  stands in the spine at (376.2, 102.6) um. After the tree stage it drove
  eight registers in the 11 um channel between slices 2 and 3, around
  (350, 72) um, and two (``awaddr[6]_reg``, ``awaddr[7]_reg``) in the east
  gap at (462, 67) um, 121 um from the buffer. The leaf of the master's
  other gate (``_495_``) had the same shape: eleven registers in the
  channel, two (``skid_addr[3]_reg``, ``skid_addr[4]_reg``) in the gap.
- The mission step's clock sink slew repair (``split_slow_clock_loads``
  in ``flow/eco.tcl``) found those sinks over 65 ps at SS and put a BUFx12f
  ahead of each far pair. That buffer is a stage more than the rest of the
  tree: the four registers arrived at 561.4 and 532.9 ps in flat timing,
  against 514.7 ps for the latest of the other 40,537 clock pins.
- Its route then left the shortened leaf wholly on M2 and M3 (247.8 um of
  247.8), against 78.9 um of its 186.8 um after the detailed route stage:
  162.4 ps of slew at TT at the eight channel registers.

.. code-block:: text

    flat timing, func, SS, third rebuild (build/flat/func_slow/clock_insertion.rpt)
    earliest  438.7 g_axi[0].u_axi/wdata[42]_reg/CLK
    ...       514.7 u_word_xbar/g_bank[0].u_fifo.g_slot[5].value[78]_reg/CLK   (latest but four)
              532.9 g_axi[0].u_axi/skid_addr[4]_reg/CLK, skid_addr[3]_reg/CLK (clk_slew_buffer_514323)
              561.4 g_axi[0].u_axi/awaddr[6]_reg/CLK, awaddr[7]_reg/CLK     (clk_slew_buffer_014318)

Without those four registers the flat spread is 438.7 to 514.7 ps
(76.0 ps, limit 100), and the clocks check's only port skew misses are the
same two ``awaddr`` registers. The hold miss of -26.0 ps that the touch-up
repaired in that rebuild is the same skew seen from the data side
(``skid_addr[3]_reg`` at 331.2 ps to ``awaddr[6]_reg`` at 409.3 ps at FF).

Ten clock nets of the third rebuild's tree had a register more than 40 um
from its driver; four of them are the four that the mission step split.

The fix, at the tree stage
--------------------------

``flow/top_clock.tcl`` now splits such leaves as soon as the tree is
built, and once more after the leaf balance: registers of a clock net that
stand more than 40 um from its driver are grouped (registers within 20 um
of each other form one group), and each group whose centre lies more than
40 um from the driver gets a twin of the driver at that centre, fed from
the driver's own input net. The registers gain no stage; the long wire
moves to the net above, which drives buffers only. The leaf balance that
follows then sees the twins' groups as leaves of their own.

The touch-up's route
--------------------

The incremental route stopped three times with DRT-1231 on untouched scan
inputs, each time elsewhere, and then kept 86 violations through three
rounds that rerouted the nets they named on their old guides. The retry
rounds are gone. Each touch-up session now writes how many nets it left
without wires; with none, the mission step's route stands. Otherwise the
route is incremental, and a route that stops or ends with violations is
followed by one route of every net from the global route guides, as the
mission step routes (clean in every rebuild so far).

The run
-------

The third rebuild's clean clone (its build folder kept) was brought to
77d2773 and ran ``make -C flow top-detail`` from 12:11 UTC: every stage up
to the top's placement and scan stitch was up to date by content, so the
tree stage ran first. ``make -C flow top-final`` followed with the touch-up
of 5ef6ac9. The slice's stages, its abstract and every top stage before
the tree are the third rebuild's (its inputs are unchanged since). The
flow's own figures (SS and FF together; estimated wires before
extraction):

.. code-block:: text

    CLOCK spread: 6 leaves with registers beyond 40.0 um of their driver, 9 twin buffers
    CLOCK spread_balanced: 1 leaves with registers beyond 40.0 um of their driver, 1 twin buffers
    CTS 7_cts_func worst setup slack -2.5 ps TNS -2.5 ps worst hold slack 9.1 ps      (third rebuild: the same)
    ROUTE 8_repaired worst setup slack -52.5 ps TNS -70.6 ps worst hold slack 9.2 ps  (-31.1 ps; both slice 3 scan_out[1] to scan_out[7])
    ROUTE detailed route violations 0                                                 (27 minutes)
    ECO 9_eco_mission_before worst setup slack 5.6 ps TNS 0.0 ps worst hold slack 9.6 ps   (-22.4 and -1.5 ps)
    ECO long wires with loads over 250.0 ps: 153 given a BUFx12f_ASAP7_75t_R, 87 of them halfway along the route
    ECO clock nets with sinks over 65.0 ps: 1, buffers added: 3                        (4 nets, 7 buffers)
    ECO detailed route violations 0                                                   (every wire routed again from the guides)
    TOUCHUP 9_touchup_func_before worst setup slack 17.5 ps worst hold slack -2.8 ps slew violations 0   (hold -26.0 ps)
    TOUCHUP 9_touchup_func_repaired worst setup slack 17.5 ps worst hold slack 7.6 ps slew violations 0
    TOUCHUP func: cells added 5, nets to route again 10
    TOUCHUP 9_touchup_shift_repaired worst setup slack 519.5 ps worst hold slack 6.6 ps slew violations 0
    TOUCHUP shift: cells added 3, nets to route again 6
    TOUCHUP incremental route of 16 nets: 0 violations                                (four iterations)

The final stage took 55 minutes (2 h 44 min in the third rebuild). The
mission step repairs hold with a 10 ps margin and then routes every net
again; on the wires it ended with, hold read -2.8 ps, against -26.0 ps in
the third rebuild, where the worst path ran between the two split AXI
leaves. The one clock net that the mission step still split is
``clk_column3_leaf_0_2_net10560`` (a leaf balance buffer for 20 registers
of AXI masters 0 and 1 and slice 3's port, within 40 um of it): all its
registers moved behind the three new buffers, so none of them is left a
stage ahead of the others.

Sign-off, whole, on that final database
---------------------------------------

``signoff run signoff/graupel_pbc.toml -j 6 --record`` at 5ef6ac9 from
13:55 UTC (77 minutes, drc most of it). The pending list it read still
held the third rebuild's rows for clocks, drc and record; they were taken
off the clone's copy while the run went on, but the command had read the
list at its start:

.. code-block:: text

    PASS  slack        60 of 60 items passed     (setup +15.1 ps at SS, patch_data[77] to u_patch_in/ready_reg/D; hold +7.6 ps)
    PASS  electrical   25 of 25 items passed     (worst slew 286.1 ps at SS, limit 320)
    PASS  routing      6 of 6 items passed       (0 violations)
    PASS  ir           2 of 2 items passed       (VSS 1.38%, VDD 1.38%, limit 1.8%)
    PASS  gatesim      24 of 24 items passed
    PASS  mutants, rtl, equiv, lvs, crossings, power (237.6 mW), and 16 more
    OPEN  clocks       35 of 38 items passed
            fail port_skew/func/SS/clk: 0.053052 ns (at most 0.05), g_axi[0].u_axi/wdata[42]_reg/CLK at 0.3897, mean 0.4427; 15 of 551 port registers over
            (the same in bist and tap; TT 41.3 ps and FF 35.2 ps pass; clock sink slew 56.7 ps at TT, limit 60: pass)
    FAIL  drc          3 of 4 items passed
            fail pending/*: nothing fails under the pending row graupel_pbc:drc: remove the row
    FAIL  record       0 of 1 items passed
            fail pending/*: nothing fails under the pending row graupel_pbc:record: remove the row
    SIGNOFF FAIL graupel_pbc (not signed off): 27 passed; failed: drc, record; open: clocks

So the clock sink slew and the late AXI registers are gone, drc passes
(226 sampled windows), and the one class left at the top is port register
skew at SS: 15 of AXI master 0's write-data registers arrive up to
53.1 ps before the port registers' mean (limit 50). They are the same
registers that were the earliest clock pins of the whole design in the
third rebuild's flat timing (``wdata[42]``, ``[54]``, ``[48]``, ...
at 438.7 ps); with the late pair gone the mean moved 7.1 ps toward them,
but not enough. The figures that ``--record`` wrote to the clone's
``runs/signoff.csv`` are not committed, since the run did not pass.

Flat timing and the project's own scripts
-----------------------------------------

``make flat-spef flat-timing level-figures`` on the same databases. At
5ef6ac9, func, bist and tap at SS failed setup by 9.1 ps on one path, from
the top's lockup latch ``scan_lockup_chain11_out`` (a negative latch on
column 2's register tree) through slice 5's ``scan_in[1]`` and the slice's
six hold buffers on that input to
``g_slice[5].u_slice/u_word_buffer/slot_used[13]_reg/SI``. With
scan_enable held low the slice reads that input only at an unselected SI
pin; the slice's own func and bist SDC time its scan ports over five
cycles for that reason, but the flat session applied only the slice's
SRAM derate and BIST select. The top's sign-off, on the slice's Liberty
view, timed the same path at +37.8 ps: the view's setup arc at
``scan_in[1]`` is 6.8 ps, where flat timing gives 39.7 ps from the pin
(203.0 ps of data through the hold buffers, 178.6 ps of early clock, 15.3 ps
of setup). 3e31e35 applies the slice's scan port multicycles to every copy
in the modes that hold scan_enable low; shift mode times these paths at the
shift clock as before.

.. code-block:: text

    FLAT func slow setup WNS 19.6 ps TNS 0.0 ps, 0 failing endpoints: pass        (-9.1 ps at 5ef6ac9)
    FLAT func slow hold WNS 28.8 ps TNS 0.0 ps, 0 failing endpoints: pass
    FLAT clock insertion 512.6 ps at g_axi[0].u_axi/skid_addr[3]_reg/CLK, limit 595 ps: pass
    FLAT clock skew 95.4 ps (417.2 to 512.6 ps over 40541 clk pins), limit 100 ps: pass
    FLAT clock inside a slice 221.1 ps in g_slice[2].u_slice, budget 220 ps: over
    FLAT shift slow setup WNS 523.8 ps, hold WNS 11.4 ps: pass
    FLAT bist slow and tap slow: setup WNS 19.6 ps, hold WNS 28.8 ps: pass
    FLAT func, bist and tap fast hold WNS 5.8 ps: pass
    FLAT shift fast hold WNS 9.3 ps: pass
    LEVEL design SLVT 6,016 of 215,936 cells (2.8%, top and 8 slices), limit 28%: pass
    LEVEL graupel_pbc SLVT 1,520 of 39,776 cells (3.8%), limit 28%: pass
    LEVEL graupel_pbc chains 2,548 to 2,549 flops over 16 chains, spread 0.04%, limit 2%: pass
    LEVEL result: pass

    python3 scripts/scan_shift_sim.py graupel_pbc
    SCAN SHIFT PASS 16 chains
    scan_shift_sim: 16 chains, 5162 shift cycles, compile 40 s, run 3433 s

Flat skew passes for the first time (95.4 ps, from 122.7 ps).

Port register skew, in the touch-up
-----------------------------------

The 15 early registers hang on compact leaves of AXI master 0's
write-data gate tree, which the tree stage's leaf balance had judged
within its 15 ps tolerance on estimated wires. The touch-up's func session
now finds the registers that a port reaches or that reach a port (the
endpoints of paths from the inputs other than the clocks, and the
startpoints of paths to the outputs; clock gates left out), takes their
mean clock arrival at the slow corner on the extracted wires, and gives
each leaf whose port registers arrive more than 35 ps before that mean one
BUFx4 (SLVT) ahead of its registers, at their centre. The margin leaves
room for the difference between the flow's timing and sign-off's, which
read the earliest of them 44.3 and 53.1 ps early.

A trial ran the touch-up's func and shift sessions of that commit by hand
on a copy of this rebuild's build folder (the mission step's database and
SPEF, which the final stage's earlier sessions would write again
unchanged), then the GDS merge, then ``signoff run --only
clocks,slack,electrical,routing`` on the result:

.. code-block:: text

    TOUCHUP port leaf clknet_3_2__leaf_g_axi[0].u_axi/_496_: 11 of its 11 registers are port registers over 35.0 ps early
    TOUCHUP port leaf clknet_3_7__leaf_g_axi[0].u_axi/_496_: 10 of its 10 registers are port registers over 35.0 ps early
    TOUCHUP port leaf clknet_3_6__leaf_g_axi[0].u_axi/_496_: 14 of its 14 registers are port registers over 35.0 ps early
    TOUCHUP port leaf clknet_3_4__leaf_g_axi[0].u_axi/_496_: 7 of its 7 registers are port registers over 35.0 ps early
    TOUCHUP port registers of clk: 565, mean arrival 462.3 ps, 4 leaves delayed
    TOUCHUP 9_touchup_func_repaired worst setup slack 17.5 ps worst hold slack 7.6 ps slew violations 0
    TOUCHUP func: cells added 9, nets to route again 18
    TOUCHUP incremental route of 24 nets: 0 violations

    PASS  electrical   25 of 25 items passed
    PASS  slack        60 of 60 items passed      (setup +14.9 ps, hold +7.6 ps)
    PASS  routing      6 of 6 items passed
    FAIL  clocks       38 of 39 items passed
            fail pending/*: nothing fails under the pending row graupel_pbc:clocks: remove the row
    port_skew/func/SS/clk pass 0.044441 ns (at most 0.05), g_axi[0].u_axi/wdata[35]_reg/CLK at 0.3984, mean 0.4429; 0 of 551 port registers over
    port_skew/func/TT/clk pass 0.032888 ns; port_skew/func/FF/clk pass 0.026371 ns; clock sink slew 56.7 ps at TT

Port register skew falls from 53.1 to 44.4 ps at SS, and the clocks row
is taken off the pending list. No whole run, flat timing or drc has been
made of that database.

Whole sign-off of the trial database
------------------------------------

``signoff run signoff/graupel_pbc.toml -j 6 --record`` on that database at
c3f1f3c, from 16:14 UTC (77 minutes), with the record row taken off the
copy's pending list before the run began:

.. code-block:: text

    PASS  slack, electrical, routing, clocks, drc, ir, gatesim, mutants, rtl, equiv, lvs and 17 more
    FAIL  levels       0 of 1 items passed
            fail pbc_slice: no run of its own has judged this GDS; see 'signoff help levels'
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL graupel_pbc (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

The copy's build folder holds no sign-off run of the slice (the slice's
run lies in the clean clone's), so the levels check finds no run that
judged the slice's GDS, and the power figure (16.6 mW) leaves the slices
out. Every check of the top's own layout passed, clocks and drc among
them. The figures it wrote are not committed.

What is left
------------

- The whole ``make signoff`` from an empty build folder: it makes the
  top's final database through ``make`` (here the touch-up's last two
  sessions ran by hand), runs the slice's sign-off in the same build
  folder, and reruns flat timing and the scan shift simulation.
- The ECO's clock sink slew repair (``split_slow_clock_loads`` in
  ``flow/eco.tcl``) still puts a buffer after the leaf driver, a stage
  more for the loads it moves. Hanging it on the driver's input net, as
  the tree stage's twins are, changes ``flow/eco.tcl`` and so waits for the
  next rebuild of the slice.
- The slice's Liberty view under-states the setup of an input whose path
  inside the slice is long (``scan_in[1]``: 6.8 ps against 39.7 ps flat);
  functional inputs were not compared one by one. Flat timing is the check
  that covers it.
- The whole sign-off of this database ran with the third rebuild's pending
  rows; a run with the rows as they now stand has not been made, nor a run
  from an empty build folder.
