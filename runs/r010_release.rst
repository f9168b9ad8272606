Run 13: timers and SEEN_SEQ far ahead, and the scan enable timed in shift mode
================================================================================

Run 13 lays out and signs off release 1.3, commit ``bbf67ef``. It is ``make signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` on a clean checkout with an empty build folder, at 8 threads for the layout flow, with no other sign-off run beside it. Flow figures are from the stage summaries with extracted wires. A trial build of commit ``35bae54``, whose flow inputs equal those of ``bbf67ef``, gave final DEFs of both levels that are byte for byte run 13's.

Causes and changes
------------------

A bank started no timer while ``SEEN_SEQ`` lay 2^27 or more past its oldest sequence, because it judged every row by the distance from the oldest one. Rows further on are still at or below ``SEEN_SEQ`` until the distance reaches 2^27 plus their offset. Each row now takes the distance less its own offset (``rtl/rob_window.sv``, commit ``417dbe4``).

The sequence tracker reduced the four ports' sequences against each other and compared only the winner with ``SEEN_SEQ``, so a beat 2^27 or more ahead hid a beat of the same cycle that raises ``SEEN_SEQ``. The pairs' order is now registered ahead of the last stage, which compares each beat with ``SEEN_SEQ`` and takes the farthest that raises it (``rtl/rob_seen.sv``, same commit). The latency is unchanged.

Both shift constraints held ``scan_en`` at 1, so no mode timed it. Shift mode now leaves it free with its 3,000/0 ps tester budget (commit ``35bae54``). Release 1.2's bank layout, timed with the new shift constraints by the flow's timer, had one scan flip-flop on the port net itself::

    u_out.g_entry[1].g_part[0].data[102]$_DFF_P_/SE   SS  -50.99 ps (VIOLATED)
    u_out.g_entry[1].g_part[0].data[102]$_DFF_P_/SE   FF  -27.85 ps (VIOLATED)

The flow now lifts the case after each hold repair and puts delay cells before the scan enable's ends that miss the hold margin, after the tree and again on the routed wires. The bank's and the engine's timing views are written with ``scan_en`` free, so the engine's shift mode times it at the bank pins. In run 13 the flow added 2 delay cells in the bank and 21 in the engine after the tree, and none on the routed wires.

CI ran sign-off's coverage and mutant checks at the engine only. It now runs them at the bank as well (commit ``8089e47``), which took 7 minutes at four jobs beside the bank's testbench.

The testbench runs ``far_timers`` and ``seen_order`` (commit ``2edd538``) fail on the RTL of commit ``522d826`` and pass on ``417dbe4``, in both simulators. In sign-off they run as phases of the twelfth run (``+test=credit_wait +with_egress_pause +with_far_timers +with_seen_order``). On the old RTL::

    ERROR [far_timers] cycle 654: 35 of 64 sequences not reported within 353 cycles of the beat for B + 2^27 + 4
    ERROR [seen_order] cycle 358: one cycle, near on port 0, far on port 1: SEEN_SEQ reads 83886090, expected 83886100

and on the new::

    [far_timers] cycle 654: 64 of 64 sequences reported, the last first report 341 cycles after the beat, 353 allowed

Result
------

Run 13 took 9,377 s and exited 0::

    SIGNOFF PASS rob_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rob_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Sign-off's shift mode now times ``scan_en``. Its worst hold ends in run 13, from the sign-off timing tables of each corner::

    bank    FF   +27.9 ps  u_out.g_entry[7].g_part[0].data[105]$_DFF_P_/SE
    bank    SS   +66.6 ps  u_out.g_entry[10].g_part[0].data[86]$_DFF_P_/SE
    engine  FF   +73.6 ps  u_xbar.u_seen.input_seq[84]$_DFF_P_/SE
    engine  SS  +175.0 ps  u_xbar.g_slice[7].g_east.u_slice.wr_desc[25]$_DFF_P_/SE
    engine  FF  +145.4 ps  u_bank2/scan_en, the bank's view
    engine  SS  +278.1 ps  u_bank2/scan_en, the bank's view

The worst ends of each level are elsewhere: the bank's hold at FF is +10.7 ps on a scan join (``u_out.g_entry[4].g_part[1].data[109]`` SI), the engine's setup at SS +18.1 ps on ``ing_data[57]`` and its hold at FF +9.5 ps on ``s_axil_wdata[17]``, in both modes. The engine's mutant check caught 28 of 30, with survivors 20 and 23 as in runs 11 and 12, and the bank's 30 of 30. The project's own checks all passed: scan shift simulation of the 4 bank chains and the 40 engine chains with no miss, the four-state check, flat timing, the floorplan targets (11 of 11 at the bank, 19 of 19 at the engine), the cell count (325,747 as placed) and equivalence of both netlists of both levels with the RTL. Flat timing::

    flat: setup WNS 3.4 ps, TNS 0.0 ps       (SS)
    flat: hold WNS 31.3 ps, TNS 0.0 ps       (SS)
    flat: setup WNS 129.7 ps, TNS 0.0 ps     (FF)
    flat: hold WNS 11.0 ps, TNS 0.0 ps       (FF)

The flat setup end at SS is ``ing_data[852]`` into ``u_ingress.g_port[3].data_q[84]``.

A clean clone of commit ``46771bd``, which adds documents and records to release 1.3, passed the CI script (``make test``) in 1,960 s, after run 13 had ended.

The banks' mean clock arrival after the tree moved from 238 to 254 ps at SS with the new bank netlist, and the engine's tree followed to 471 ps (440 ps in release 1.2). Banks 1, 3, 5 and 7 share their clock drivers with other loads, so the alignment step cannot size them, and banks 3 and 7 stand 33 ps after the engine's mean at SS. Flat timing counts port budgets from the mean over both levels, about 15 ps after the engine's own, so the ingress inputs, balanced to 19 ps of setup in the engine, keep 3.4 ps in flat timing. No change for it has been tried yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 12)
     - Release 1.3 (run 13)
   * - Bank sign-off, setup at SS / hold at FF
     - +19.6 / +10.6 ps
     - +14.9 / +10.7 ps
   * - Engine sign-off, setup at SS / hold at FF
     - +12.2 / +9.2 ps
     - +18.1 / +9.5 ps
   * - Flat timing, SS setup / FF hold
     - +10.6 / +9.7 ps
     - +3.4 / +11.0 ps
   * - Worst slew at SS, engine
     - 244.5 ps
     - 252.5 ps
   * - Engine mean clock arrival at SS (flow)
     - 440.0 ps
     - 471.2 ps
   * - Bank mean clock arrival at SS (flow)
     - 238.1 ps
     - 254.3 ps
   * - Clock-pin slew at TT, engine
     - 31.1 ps
     - 45.5 ps
   * - Port registers from their mean, engine
     - 17.0 ps
     - 20.8 ps
   * - Static drop at the engine, VDD / VSS
     - 1.44% / 1.71%
     - 1.48% / 1.74%
   * - Power at the workload, engine / each bank
     - 499.6 / 56.4 mW
     - 501.2 / 56.6 mW
   * - Cells as placed
     - 324,530
     - 325,747
   * - Cells in the final layouts
     - 342,330 (50,778 + 8 x 36,444)
     - 346,053 (51,613 + 8 x 36,805)
   * - Bank routed utilization
     - 64.2%
     - 64.4%
   * - Whole sign-off
     - SIGNOFF PASS at both levels, 9,838 s
     - SIGNOFF PASS at both levels, 9,377 s

Not checked for release 1.3: the hand-off views were not read back (``make handoff-check``), and the first-report bound after a time with ``rtx_ready`` low is derived in the plan and was measured only in scratch runs outside the repository.
