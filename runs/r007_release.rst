Run 7: release build
====================

Run 6 signed off both levels, but by a fraction of a picosecond on the paths from ``rtx_ready`` (+0.5 ps of setup at SS in the engine's sign-off, +1.2 ps of flat hold at FF), with 59.5 ps of clock-pin slew at TT against 60, and with two of the specification's targets open (the bank's routed utilization and the final cell count). This run takes two RTL changes, the bank's input hold budget, a clock tree step that aligns the banks' registers with the engine's, and a new move in the ECO's balancing, and ends with one ``make signoff`` from a clean checkout. Flow figures are from the stage summaries, read with extracted wires at 8 threads. The builds named a to i below were made on the way, each in a build folder of its own.

RTL changes
-----------

Both changes come after the RTL freeze and name their reasons in their commits.

- The ingress credit allocator (``rtl/rob_alloc.sv``, review item 23): every slot's bank priority had turned with time alone, so with every count at 7 each port only ever took four of the eight banks. Slot 0 now takes its own port's priority, which moves past each bank that port takes there. The interface bounds a requesting pair's wait at 37 cycles. The run ``credit_wait`` reads 34 cycles (1,034 on the previous allocator), and the workload reaches 99.59% (99.53% before). The change was read against the specification by a reviewer who had no part in it (review items 33 to 35).
- The retransmit request register (``rtl/rob_rtx.sv``, sign-off's slack report of run 6): it loads from the queue head only while ``rtx_valid`` is low, so ``rtx_ready`` meets one register instead of 46. A request now follows a transfer only after one cycle with ``rtx_valid`` low. The first-report bound, derived term by term from the RTL, is 145 cycles past the timeout (``rtx_backpressure`` reads 288 cycles against 289 at ``TIMEOUT`` 8).

No other input port steers more than a handful of registers at ``clk_core``. ``s_axil_wvalid`` enables 34 registers, but with 640 ps of its 1,280 ps cycle left inside the engine.

Where the hold buffers were
---------------------------

Each hold buffer chain of run 6 was traced forward to its end and back to what drives it:

.. list-table::
   :header-rows: 1

   * - Level
     - Driven by
     - Chains
     - Hold buffers
   * - bank
     - an input pin
     - 385
     - 1,141
   * - bank
     - a register (scan joins 216, SRAM pins 206)
     - 474
     - 539
   * - engine
     - an input port
     - 1,311
     - 2,959
   * - engine
     - a register or logic
     - 1,247
     - 1,963

Every functional bank input comes from a spine register (378 of 378), whose clock to output is at least 26.8 ps at FF, yet the bank's constraints gave its inputs 0 ps of hold budget. The bank now counts 25 ps (review item 36), which took its hold buffers from 1,716 to 1,003 and its cells from 36,922 to 36,199 (the scan inputs keep the tester's 0 ps, below). The engine's input ports keep the specification's 0 ps hold budget. Their buffers come from the 5% derates on about 450 ps of clock latency, so they follow the latency, below.

Clock latency
-------------

Run 6's tree, read from the engine's and the bank's reports at SS: the pin net over bank 2 takes 13 ps, the trunk from the root in the spine to a bank's clock pin four buffers and about 215 ps, and the bank's own tree about 238 ps on average (seven stages, the clock gate among them at about 50 ps). The tree builder balances the engine's registers to a bank pin's arrival plus the bank's insertion delay, so the engine's mean arrival, 451 ps, is set by the banks. Attempts:

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Engine mean at SS after the tree
   * - a
     - clock gates sized to ``ICGx4`` of the flip-flops' threshold in the bank
     - bank mean 243.9 to 237.0 ps, not kept
   * - b, c
     - engine tree with buffers at most 80 or 160 um apart
     - 491.0, 479.7 ps (taller bank), not kept
   * - d
     - ``-max_skew 30``, ``-may_skew 0`` or ``-no_tree_balance`` on the engine's tree
     - 538, 520, 520 ps against 520 ps, not kept
   * - e
     - bank core 166.32 um high (62.6% routed), engine 915.84 x 457.92 um
     - 539.9 ps against 471.6 ps, not kept
   * - this run
     - the bank's input hold budget, the allocator and retransmit changes, the banks' clock drivers sized
     - 470.2 ps

None of these lowered the latency, and the taller bank outline that would have closed the bank's utilization raised it by 68 ps, so the bank keeps its 162.00 um core and its utilization stays open. The worst clock-pin slew of run 6, 59.5 ps at TT, was at the first stage of the AXI4-Lite reset synchronizer, which placement had left 128 um from the leaf buffer it shares with the second stage. Placement now holds the synchronizer in the north-east strip (review item 37).

Port windows and flat timing
----------------------------

An input port's path must fall between setup at SS and hold at FF. Hold repair sizes its delay cells for FF, and at SS they take about 2.5 times as long, so in build g the input ends stood at 4 to 7 ps of setup with 12 ps or more of hold. The ECO's balancing now also tries removing or resizing an end's own delay cell (``flow/balance.tcl``), which took the engine from +3.9 to +13.2 ps of setup at SS (build h).

Flat timing counts the port budgets from the mean over both levels' registers, and the banks' registers stood 8 to 13 ps ahead of the engine's, so the hold of ``rtx_ready`` read 11 ps less in flat timing than in the engine's own (-2.2 ps in build h, -0.8 ps in build i with the ECO's hold margin back at 11 ps). The tree now sizes each bank pin's own clock driver, among the clock buffers of the regular threshold, so that the bank's mean register arrival meets the engine's (``flow/cts.tcl``). In this run the banks stood 3 to 29 ps ahead of the engine's mean at SS after the tree, and between 17.4 ps ahead and 0.8 ps behind it once sized (the slowest candidate, ``BUFx8`` of the regular threshold, is not slow enough for banks 1 and 5). The input ports' ends are balanced against margins of their own, 9 ps of setup and 13 ps of hold, because sign-off reads their setup a few ps below the router and flat timing reads their hold below the engine. With 6 ps of setup there, the ingress ends left the flow at +6.0 ps.

Margins
-------

Setup margins are 15 ps before routing and 13 ps in the ECO at both levels. The engine's hold margins are 11 ps, the bank's stay 8 and 4 ps: at 11 ps the bank took 2,234 hold buffers instead of 998 (build f), and 8 banks make that about 10,000 cells.

The release run
---------------

The first ``make signoff`` of the release, on commit ``0a819a9``, failed the bank's hold in shift mode at its register-fed inputs (-12.5 ps at FF, 348 ends), whose shift constraints still counted on no clock to output, and it was stopped there. Shift mode now takes the same 25 ps, and the scan inputs, which come from the tester through the engine's scan ports, keep 0 ps in both modes, so the flow repairs their paths again. The run was made again on commit ``bfa63d3``, which the flow reproduces exactly.

In that run the engine's gate-level runs of the synthesized netlist fail (sign-off ``gatesim``, 12 of 24 items): every test reports AXI4-Lite write responses out of protocol from cycle 24 on, while the RTL runs, the bank's gate-level runs and all 48 runs of the engine's routed netlist pass. A trace of one run shows the cause in the simulation rather than the netlist. The testbench drops ``s_axil_bready`` by a non-blocking assignment at the rising edge of ``clk_axil`` at which it takes the response, and in the flattened netlist, whose registers see the clock through a continuous assignment, ``u_csr.bvalid_q`` samples the new value at that edge and holds the response. Sign-off's equivalence checks of the same netlist pass. A first fix, which delayed every drive of the testbench by 1 ps, passes the RTL runs in both simulators but not the synthesized netlist: the compiled simulator performs the delayed assignments of a task one after another, so the testbench then samples ``s_axil_wready`` a few ps after the edge. The testbench is unchanged in release 1.0, and the miss is open.

Results
-------

The release run, ``make signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` on a clean checkout of ``bfa63d3`` with an empty build folder, took 9,212 s to the end of the engine's sign-off. Its verdicts::

    SIGNOFF PASS rob_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL rob_engine (not signed off): 28 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, faults, record
    FAIL  gatesim      12 of 24 items passed, 366 s
            fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR [scoreboard] cycle 24: s_axil_bvalid without an accepted write

The make stopped at the engine's verdict, so the project's own checks were run on the same build afterwards (``make signoff-checks``). With the testbench of commit ``5a2ba01`` and nothing else changed, sign-off's function checks of the engine on the same build (``--only lock,design,bench,coverage,gatesim,mutants``) pass, gatesim with 24 of 24 items::

    PASS  gatesim      24 of 24 items passed, 608 s

Lines from the two reports:

.. list-table::
   :header-rows: 1

   * - Check
     - Bank
     - Engine
   * - setup at SS
     - +20.0 ps (``scan_in[1]`` to ``u_out.rd_data[99]``)
     - +7.2 ps (``ing_desc[125]`` to ``u_ingress.g_port[3].desc_q[5]``)
   * - hold at FF
     - +6.4 ps
     - +11.4 ps (``rtx_ready`` to ``u_rtx.rtx_valid``), +10.8 ps in shift mode
   * - clock-pin slew at TT
     - 39.1 ps
     - 47.3 ps (was 59.5 ps)
   * - port registers from their mean
     - 17.4 ps
     - 9.8 ps
   * - IR drop, VDD / VSS
     - 0.83% / 0.94%
     - 1.35% / 1.36% (9.41 and 9.50 mV at ``u_bank2``)
   * - power at the workload, TT
     - 56.33 mW
     - 500.03 mW
   * - mutants caught, all / control
     - 30 of 30 / 19 of 20
     - 28 of 30 / 20 of 20
   * - die area
     - 29,938 um2 (goal 30,720)
     - 403,705 um2 (goal 419,400)

The project's own checks on the same build all pass: scan shift simulation of every chain at both levels, the four-state check (no control output unknown after reset), flat timing at both corners (SS setup +9.3 ps and hold +28.7 ps, FF setup +136.4 ps and hold +7.1 ps), the floorplan and scan targets (11 and 19 items), the cell count (322,657 as placed) and equivalence of the synthesized and final netlists of both levels with the RTL. ``make handoff`` and ``make handoff-check`` pass on the same build (the read-back figures are in the integration notes).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 6
     - Run 7
   * - Engine flow, setup at SS / hold at FF
     - +4.6 / +4.1 ps
     - +9.0 / +12.6 ps
   * - Bank flow, setup at SS / hold at FF
     - +13.8 / +8.9 ps
     - +16.8 / +7.1 ps
   * - Flat timing, SS setup / FF hold
     - +2.3 / +1.2 ps
     - +9.3 / +7.1 ps
   * - Engine mean clock arrival at SS
     - 451.0 ps
     - 470.4 ps
   * - Hold buffers, engine / each bank
     - 4,947 / 1,716
     - 7,407 / 1,003
   * - Cells in the final layouts
     - 346,155
     - 343,000
   * - Cells as placed (``make count-cells``)
     - 323,574
     - 322,657
   * - Bank routed utilization
     - 64.3%
     - 64.2%
