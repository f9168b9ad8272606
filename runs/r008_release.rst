Runs 8 to 10: margins and the release build
===========================================

Run 7 left three figures under the 10 ps that the closure asks for: the bank's hold at FF (+6.4 ps in sign-off), the engine's setup at SS on its ingress ports (+7.2 ps) and flat hold at FF on ``rtx_ready`` (+7.1 ps). Run 8 repeats the release build on the testbench fix of commit ``5a2ba01``. The builds named a to h below were made from run 8's layouts, each in a build folder of its own, and run 9 is the release build of their result. Run 9 failed the engine's electrical check, so run 10 builds run 7's layouts again. Flow figures are from the stage summaries, read with extracted wires at 8 threads.

Run 8
-----

Run 8 is ``make signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` on a clean checkout of commit ``c22a22d``. The flow reproduces run 7's layouts exactly. The bank's sign-off ends in SIGNOFF PASS (28 checks, the same figures as run 7). The engine's sign-off passed 23 checks, gatesim among them with 24 of 24 items, and was then stopped by the kernel for lack of memory after 6,038 s, with its process at 31 GB while trial builds, a slack check and a CI run used the machine beside it. Its ``drc``, ``lvs``, ``ir`` and ``routing`` checks had not finished, so run 8 gives no verdict for the engine. The engine's sign-off needs the machine to itself.

Hold at the bank
----------------

At run 7's end the bank had 598 ends under 14 ps of hold at FF, 585 of them scan inputs, and 42 of them under 10 ps. The router's hold repair in the ECO added far more cells than the ends it had to lift:

.. list-table::
   :header-rows: 1

   * - Build
     - Hold in the ECO
     - Hold at FF
     - Cells
   * - run 7
     - repair to 4 ps
     - +7.1 ps
     - 36,199
   * - a
     - repair to 12 ps
     - +12.1 ps
     - 37,897
   * - b
     - repair to 11 ps (119 ends under 0 ps, 1,138 hold buffers)
     - +12.1 ps
     - 37,337
   * - c
     - repair to 4 ps, balancing to 11 ps (130 ends, one cell each)
     - +11.0 ps
     - 36,332
   * - d
     - repair to 4 ps, balancing to 12 ps in three rounds
     - +6.9 ps
     - 36,441
   * - e
     - repair to 4 ps, balancing to 12 ps in five rounds
     - +12.0 ps
     - 36,444

In build d the ends changed in the third round left another end at +6.9 ps on the rerouted wires, and two more rounds (build e) lifted it. Sign-off's slack check of build c read +9.8 ps of hold at FF (a scan join in the read-ahead buffer), 1.2 ps below the flow, so the bank takes build e (``flow/rob_bank.tcl``).

Input ports of the engine
-------------------------

The ECO's balancing held the input ports' ends to 9 ps of setup and 13 ps of hold, and stopped as soon as an end met both. Most of them had far more hold than they needed: in run 7, ``ing_data[785]`` to ``u_ingress.g_port[3].data_q[17]`` read +9.1 ps of setup at SS and +34.8 ps of hold at FF behind six delay cells. The ports are now balanced to 13 ps of setup and 15 ps of hold, so that such an end gives up a delay cell. The search for narrow ends still used the general margins, so a port end with 11 to 15 ps of hold was never found: sign-off read ``s_axil_awvalid`` to ``u_csr.aw_full`` at +9.5 ps of hold where the flow read +13.3 ps. The search now reaches each end's own margins (commit ``fe0d637``), and that end reads +46.1 ps in the flow. The ECO's hold repair in the engine stops at 4 ps as in the bank, and the balancing takes the other ends to 11 ps, which left 779 fewer cells than the repair at 11 ps.

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Engine flow, setup at SS / hold at FF
     - Flat timing, SS setup / FF hold
     - Engine cells
   * - run 7
     - ports 9 / 13 ps
     - +9.0 / +12.6 ps
     - +9.3 / +7.1 ps
     - 53,408
   * - f
     - bank c, ports 13 / 15 ps, repair to 11 ps
     - +10.4 / +12.8 ps
     - not run
     - 54,414
   * - g
     - bank c, ports 13 / 15 ps, repair to 4 ps and balancing to 11 ps
     - +10.4 / +11.1 ps
     - +5.2 / +11.0 ps
     - 53,635
   * - h (``406a70d``)
     - as g, bank e
     - +12.8 / +11.0 ps
     - +4.2 / +11.0 ps
     - 50,997
   * - h with L drivers
     - as h, the banks' clock drivers also of the low threshold
     - +12.0 / +11.1 ps
     - +1.0 / +9.8 ps
     - 51,024
   * - ``fe0d637``
     - as h, narrow ends found by their own margins
     - +12.8 / +11.0 ps
     - +4.2 / +11.0 ps
     - 51,003
   * - ``c5b7fc6``
     - as ``fe0d637``, ``rtx_ready`` balanced to sign-off's offsets
     - +14.0 / +7.6 ps
     - +5.4 / +8.6 ps
     - 51,003

Bank e's views re-rolled the engine's tree: its mean register arrival at SS after the ECO fell from 470.4 ps (run 7) to 439.8 ps, and its hold buffers from 7,407 to 4,701.

The ``rtx_ready`` window
------------------------

Sign-off's slack check of build h read ``rtx_ready`` to ``u_rtx.rtx_valid`` at +5.9 ps of setup at SS and +16.7 ps of hold at FF, where the flow read +12.8 and +11.6 ps (the flow of commit ``fe0d637``, whose engine differs from build h only at port ends with 11 to 15 ps of hold). The ingress ends moved the other way, from +13 ps in the flow to +15.6 ps in sign-off. Sign-off times one corner a session and takes a reference register for the port budgets at each corner alone (``u_spine.g_half[1].u_return_half.out_data[33]`` at SS, ``u_alloc.slot_grant[2][0]`` at FF), while the flow's session holds both corners and one reference register. The end's window in sign-off, 22.6 ps, holds 10 ps on both sides, so the flow balances that end alone to 20 ps of setup and 8 ps of hold (commit ``c5b7fc6``). The offsets are this layout's, and a layout with another tree can need others.

Flat timing
-----------

Flat timing counts every port budget from the mean over both levels' registers, nine tenths of them in the banks. In build h the banks' means at SS lay up to 20.8 ps after the engine's. Banks 0 and 4 stood 16 ps after it when the tree was built, and the tree step left their clock drivers as they were, since every candidate was slower. An input port then reads several ps less setup flat than in the engine's own timing: ``rtx_ready`` read +4.2 ps flat in build h against +12.8 ps in the flow, and the ingress ends +5.4 ps in the layout of commit ``c5b7fc6`` against 13 ps or more. Low-threshold candidates for the banks' clock drivers moved banks 0 and 4 to within 10.0 and 13.1 ps of the engine's mean after the tree, but the engine's own mean moved as well, and flat setup fell to +1.0 ps, so they were not kept. In commit ``c5b7fc6`` flat timing reads +5.4 ps of setup at SS on the ingress ports and +8.6 ps of hold at FF on ``rtx_ready``. The input ports stay the one path class under 10 ps in flat timing.

Run 9
-----

Run 9 is the same ``make signoff`` on a clean checkout of commit ``c5b7fc6``. The bank's sign-off ends in SIGNOFF PASS (28 checks) with +19.6 ps of setup at SS and +10.6 ps of hold at FF, 36,444 cells and 64.2% routed utilization. The engine's flow ends at +14.0 ps of setup at SS and +7.6 ps of hold at FF (``rtx_ready``, by the offsets above), with 51,003 cells. Its sign-off passed 18 checks before it was stopped, among them slack with +15.5 ps of setup at SS (``rtx_ready``, +15.9 ps on the ingress ports) and +10.1 ps of hold at FF (a scan join in the ingress unit), so both levels met 10 ps on both sides in sign-off. It failed ``electrical``::

    FAIL  electrical   7 of 13 items passed, 3428 s
            fail slew/func/SS: 2 pins over; worst clkbuf_0_clk_axil/A 0.3629 ns (at most 0.32), input14203/A 0.3224 ns (at most 0.32)

The first is the wire from the last cell of ``clk_axil``'s delay chain, at the top of the spine below the pin in the middle of the north edge, to the root buffer of its tree, which the tree step placed in the north-east strip about 300 um away (in run 7 it stands beside the chain). The second is the port wire of ``scan_in[12]``, 170 um from its pin on the north edge to its port buffer at the top of the spine. Both came with the tree that bank e's views gave the engine, and the flow's own limit report, which counts both nets, did not show them. The run was stopped there, because a fix and a new whole run would not have ended in this session.

Run 10
------

Commit ``9ed7c3c`` takes the ECO changes of commits ``406a70d``, ``fe0d637`` and ``c5b7fc6`` out again, so that the flow builds the layouts of runs 7 and 8, whose every check had passed once the testbench fix was in. Run 10 is ``make signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` on a clean checkout of that commit, with the machine left to it.

The flow's final DEFs of both levels are byte for byte those of run 8, which were run 7's. The bank's sign-off ends in SIGNOFF PASS (28 checks) with the figures of run 7. The engine's sign-off passed lock, size, structure, equiv, design, rtl, bench, coverage, gatesim (24 of 24 items) and mutants (28 of 30 over all modules with survivors 20 and 23, and 20 of 20 in control logic with draw 92, ``armed``, set aside by sign-off's rule), and then stopped with a traceback when the disk filled: the build folders of runs 8 and 9 and of the trial builds, about 18 GB a release build, had taken the free space. They were removed.

The project's own checks (``make signoff-checks``) on run 10's build all pass: scan shift simulation of every chain at both levels, the four-state check, flat timing (SS setup +9.3 ps and hold +28.7 ps, FF setup +136.4 ps and hold +7.1 ps), the floorplan and scan targets, the cell count (322,657 as placed) and equivalence of both netlists of both levels with the RTL.

Sign-off's layout checks of the engine were then run on the same build in a run of their own (``signoff run signoff/rob_engine.toml --only placement,crossings,grid,parasitics,electrical,slack,corners,lvs,macros,drc,power,exceptions,clocks,constrained,sdc,ir,routing,goals -j 10``): 12 of them passed (placement, crossings, grid, power, macros, lvs, drc, ir, parasitics, electrical, slack with +7.2 ps of setup at SS on ``ing_desc[125]`` and +11.4 ps of hold at FF on ``rtx_ready`` as in run 7, and corners) before that run was stopped at the session's end; exceptions, clocks, constrained, sdc, routing and goals had not finished, and passed in run 7 on the same layouts.

Release 1.1 therefore has no whole sign-off run of the engine with a verdict. Every check of the engine has passed on these layouts, in runs 7, 8 and 10 together. The whole run is still to be made, with the machine and its disk left to it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7 and 10 (release 1.1)
     - Run 9 (not kept)
   * - Bank sign-off, setup at SS / hold at FF
     - +20.0 / +6.4 ps
     - +19.6 / +10.6 ps
   * - Engine sign-off, setup at SS / hold at FF
     - +7.2 / +11.4 ps (run 7)
     - +15.5 / +10.1 ps
   * - Engine electrical check
     - pass (run 7)
     - fail, two wires' slew at SS
   * - Flat timing, SS setup / FF hold
     - +9.3 / +7.1 ps
     - +5.4 / +8.6 ps (a trial build of commit ``c5b7fc6``)
   * - Engine mean clock arrival at SS
     - 470.4 ps
     - 439.8 ps
   * - Cells in the final layouts
     - 343,000 (53,408 + 8 x 36,199)
     - 342,555 (51,003 + 8 x 36,444)
   * - Bank routed utilization
     - 64.2%
     - 64.2%
