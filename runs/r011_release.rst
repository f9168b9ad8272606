Run 14: the allocator favours banks whose next sequence is incomplete
======================================================================

Run 14 lays out and signs off release 1.4, commit ``67d7041``. It is ``make signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` on a clean checkout with an empty build folder, at 8 threads for the layout flow, with no other sign-off run beside it. Flow figures are from the stage summaries with extracted wires. A trial build of the same commit's flow inputs in the working folder, made before run 14, gave final DEFs of both levels that are byte for byte run 14's.

Cause and change
----------------

With eight lanes at N = 4 the lanes and egress run at exactly the arrival rate, so a cycle in which a bank's lanes wait for an incomplete sequence is lost for good. The allocator chose among requesting pairs by round robin alone, so a bank whose ports held a deeper backlog got no more credits than the others, and under traffic that puts every beat on a port drawn at random the sustained rate fell below 99%.

The testbench's ``workload`` run now sprays such traffic (commits ``ba0d8ec`` and ``67d7041``): batches of 1 to 4 consecutive sequences, at most two a cycle, while the newest lies below ``B + 62``, every beat on a random port in random order, and a replication stage that frees each entry 1 to 4 cycles after its beat. Each of four seeds starts from an empty engine, warms up for 80 sequences and counts accepted beats over 20,000 cycles. On the RTL of commit ``9138b97``, in the compiled simulator::

    [workload] seed 1: ingress 98.87% of 4 beats a cycle, egress 98.72% of one, over 20000 cycles from cycle 2216
    ERROR [workload] cycle 22216: seed 1: ingress rate 98.87% below 99%
    [workload] seed 2: ingress 98.62% of 4 beats a cycle, egress 98.59% of one, over 20000 cycles from cycle 25327
    ERROR [workload] cycle 45327: seed 2: ingress rate 98.62% below 99%
    [workload] seed 3: ingress 99.65% of 4 beats a cycle, egress 99.70% of one, over 20000 cycles from cycle 48483
    [workload] seed 4: ingress 99.25% of 4 beats a cycle, egress 99.02% of one, over 20000 cycles from cycle 71597

Each bank now raises ``next_incomplete``, a registered output, while the next row in its reduce order is in the window and incomplete. The engine carries the eight flags to the allocator at the west end through three registers, and the allocator's slots 1 to 3 pick among the favoured banks first (commit ``3790ada``). Slot 0 keeps its port's own priority, so the 37-cycle credit wait bound stands. In run 14's sign-off bench::

    [workload] seed 1: ingress 99.89% of 4 beats a cycle, egress 100.00% of one, over 20000 cycles from cycle 2079
    [workload] seed 2: ingress 99.76% of 4 beats a cycle, egress 100.00% of one, over 20000 cycles from cycle 25197
    [workload] seed 3: ingress 99.94% of 4 beats a cycle, egress 100.00% of one, over 20000 cycles from cycle 48294
    [workload] seed 4: ingress 99.93% of 4 beats a cycle, egress 100.00% of one, over 20000 cycles from cycle 71321
    FIGURE ingress_rate_pct 99.76

In scratch runs outside the repository, seeds 1 to 42 run alone from an empty engine read 98.55 to 99.70% on the old RTL (14 below 99%) and 99.55 to 99.99% at ingress with 100.00% at egress on the new. Two other orders were measured there and dropped: banks in egress order from the bank of the next sequence, which raised the ingress count over the window but lowered egress to 98.1 to 98.9%, and pairs whose count stands at 7 first, which left 2 of 14 seeds below 99%.

Both levels were laid out again from the new RTL, with no ECO. The engine's allocator paths came out of the tree 55.2 ps short at SS (``u_alloc.lead_over[2][0]`` to ``u_alloc.grant_q[1][0]``, through the new preference) and were repaired on the global routes, after which the flow's worst end was ``rtx_ready`` at +0.1 ps before the ECO and +11.6 ps after it.

Result
------

Run 14 took 9,575 s and exited 0::

    SIGNOFF PASS rob_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rob_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The engine's worst ends in sign-off are setup at SS +4.9 ps on ``rtx_ready`` into ``u_rtx.rtx_valid`` and hold at FF +6.9 ps on ``ing_data[926]`` into ``u_ingress.g_port[3].data_q[158]``, in both modes. The bank's are +15.3 ps of setup at SS and +10.8 ps of hold at FF on a scan join in the read-ahead buffer. ``scan_en`` in shift mode holds by +22.1 ps in the bank (``u_window.timeout_in[4]``), +90.2 ps in the engine and +219.9 ps at the bank pins, all at FF. The engine's mutant check caught 28 of 30, with survivors 20 (the repeater's gate enable) and 24 (bit 23 of the ingress drop counter), and 20 of 20 control mutants. The bank's caught 30 of 30, and 18 of 20 control mutants: survivor 101 as before, and survivor 105, the lost reset of the new ``next_incomplete`` register, which no pin of the engine can show (README, Known misses). All twelve of sign-off's testbench runs pass in the compiled simulator on a copy of the RTL with fault 105.

The project's own checks all passed: scan shift simulation of the 4 bank chains and the 40 engine chains with no miss, the four-state check, flat timing, the floorplan targets (11 of 11 at the bank, 19 of 19 at the engine), the cell count (327,374 as placed) and equivalence of both netlists of both levels with the RTL. Flat timing::

    flat: setup WNS 4.8 ps, TNS 0.0 ps       (SS, rtx_ready -> u_rtx.rtx_valid)
    flat: hold WNS 31.6 ps, TNS 0.0 ps       (SS)
    flat: setup WNS 127.3 ps, TNS 0.0 ps     (FF)
    flat: hold WNS 11.0 ps, TNS 0.0 ps       (FF)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 13)
     - Release 1.4 (run 14)
   * - Sustained ingress rate (``workload``)
     - 99.59%, packets dealt in turn, 2,000 cycles
     - 99.76%, lowest of four sprayed seeds, 20,000 cycles each
   * - Bank sign-off, setup at SS / hold at FF
     - +14.9 / +10.7 ps
     - +15.3 / +10.8 ps
   * - Engine sign-off, setup at SS / hold at FF
     - +18.1 / +9.5 ps
     - +4.9 / +6.9 ps
   * - Flat timing, SS setup / FF hold
     - +3.4 / +11.0 ps
     - +4.8 / +11.0 ps
   * - Worst slew at SS, engine
     - 252.5 ps
     - 250.4 ps
   * - Engine mean clock arrival at SS (flow)
     - 471.2 ps
     - 490.4 ps
   * - Bank mean clock arrival at SS (flow)
     - 254.3 ps
     - 257.8 ps
   * - Bank means in flat timing at SS, spread / furthest from the engine's
     - about 33 ps from the engine's
     - 15.6 / 11.3 ps
   * - Clock-pin slew at TT, engine
     - 45.5 ps
     - 43.1 ps
   * - Port registers from their mean, engine
     - 20.8 ps
     - 28.6 ps
   * - Static drop at the engine, VDD / VSS
     - 1.48% / 1.74%
     - 1.62% / 1.91%
   * - Power at the workload, engine / each bank
     - 501.2 / 56.6 mW
     - 556.1 / 62.0 mW
   * - Cells as placed
     - 325,747
     - 327,374
   * - Cells in the final layouts
     - 346,053 (51,613 + 8 x 36,805)
     - 347,041 (51,513 + 8 x 36,941)
   * - Bank routed utilization
     - 64.4%
     - 64.4%
   * - Whole sign-off
     - SIGNOFF PASS at both levels, 9,377 s
     - SIGNOFF PASS at both levels, 9,575 s

The power and the engine's drop rose with the workload: sign-off takes activity from the whole ``workload`` run, which is now 93,220 cycles, most of them sprayed traffic with egress at one beat a cycle, against 6,822 cycles in run 13. The engine's setup margin fell from +18.1 to +4.9 ps at SS, on ``rtx_ready``, which the flow read at +11.6 ps on the same layout; no layout change was tried for it.

A clean clone of commit ``709acd8``, which adds documents and records to release 1.4, passed the CI script (``make test``) in 1,875 s with an empty ``HOME``, after run 14 had ended.

Not checked for release 1.4: the hand-off views were not read back (``make handoff-check``), the allocator's fixed request sets of review item 33 were not run again, and no run sprays beats at N = 5 to 8.
