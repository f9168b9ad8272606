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

Every functional bank input comes from a spine register (378 of 378), whose clock to output is at least 26.8 ps at FF, yet the bank's constraints gave its inputs 0 ps of hold budget. The bank now counts 25 ps (review item 36), which took its hold buffers from 1,716 to 998 and its cells from 36,922 to 36,197. The engine's input ports keep the specification's 0 ps hold budget. Their buffers come from the 5% derates on about 450 ps of clock latency, so they follow the latency, below.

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
     - the bank's input hold budget, the allocator and retransmit changes
     - 473.6 ps

None of these lowered the latency, and the taller bank outline that would have closed the bank's utilization raised it by 68 ps, so the bank keeps its 162.00 um core and its utilization stays open. The worst clock-pin slew of run 6, 59.5 ps at TT, was at the first stage of the AXI4-Lite reset synchronizer, which placement had left 128 um from the leaf buffer it shares with the second stage. Placement now holds the synchronizer in the north-east strip (review item 37).

Port windows and flat timing
----------------------------

An input port's path must fall between setup at SS and hold at FF. Hold repair sizes its delay cells for FF, and at SS they take about 2.5 times as long, so in build g the input ends stood at 4 to 7 ps of setup with 12 ps or more of hold. The ECO's balancing now also tries removing or resizing an end's own delay cell (``flow/balance.tcl``), which took the engine from +3.9 to +13.2 ps of setup at SS (build h).

Flat timing counts the port budgets from the mean over both levels' registers, and the banks' registers stood 8 to 13 ps ahead of the engine's, so the hold of ``rtx_ready`` read 11 ps less in flat timing than in the engine's own (-2.2 ps in build h, -0.8 ps in build i with the ECO's hold margin back at 11 ps). The tree now sizes each bank pin's own clock driver so that the bank's mean register arrival meets the engine's (``flow/cts.tcl``): at SS the banks stand within 3.4 ps of the engine's mean, and flat timing is met at both corners. The input ports' ends are balanced against margins of their own (6 ps of setup, 13 ps of hold), because sign-off reads their setup a few ps below the router and flat timing reads their hold below the engine.

Margins
-------

Setup margins are 15 ps before routing and 13 ps in the ECO at both levels. The engine's hold margins are 11 ps, the bank's stay 8 and 4 ps: at 11 ps the bank took 2,234 hold buffers instead of 998 (build f), and 8 banks make that about 10,000 cells.

Results
-------

SIGNOFF_LINES

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 6
     - Run 7
   * - Engine flow, setup at SS / hold at FF
     - +4.6 / +4.1 ps
     - +9.7 / +11.5 ps
   * - Bank flow, setup at SS / hold at FF
     - +13.8 / +8.9 ps
     - +17.3 / +8.1 ps
   * - Flat timing, SS setup / FF hold
     - +2.3 / +1.2 ps
     - +10.2 / +6.0 ps
   * - Engine mean clock arrival at SS
     - 451.0 ps
     - 478.9 ps
   * - Hold buffers, engine / each bank
     - 4,947 / 1,716
     - 6,853 / 998
   * - Cells in the final layouts
     - 346,155
     - 342,371
   * - Cells as placed (``make count-cells``)
     - 323,574
     - 322,699
   * - Bank routed utilization
     - 64.3%
     - 64.1%
