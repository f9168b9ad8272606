Runs 11 and 12: whole sign-off runs of releases 1.1 and 1.2
===========================================================

Release 1.1 had no whole sign-off run of the engine with a verdict: run 8 ran out of memory and run 10 out of disk. Run 11 is that run. Run 9 had met 10 ps at both levels in sign-off but failed the engine's electrical check on two wires, and the trial builds i to m below take that layout to release 1.2, which run 12 signs off. Both runs are ``make signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` on a clean checkout with an empty build folder, at 8 threads for the layout flow, with the earlier build folders removed from the disk and no other sign-off run beside them. Flow figures are from the stage summaries with extracted wires.

Run 11
------

Run 11 is on commit ``82f487f``, which builds the layouts of run 7 (release 1.1, commit ``9ed7c3c``, with documents and records after it). It took 9,602 s and exited 0::

    SIGNOFF PASS rob_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rob_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The engine's sign-off process peaked at about 21 GB and the machine at about 35 GB. For seven minutes a trial check of build k (a slack check in a run of its own) ran beside it and took the machine to 41 GB, and that check was then stopped. The slowest of the engine's checks were lvs (done 3,074 s after its sign-off began), ir (7,211 s) and routing (8,216 s). Its figures are run 7's: setup +7.2 ps at SS (``ing_desc[125]``), hold +11.4 ps at FF in the functional mode (``rtx_ready``) and +10.8 ps in the shift mode (``scan_in[35]`` to a crossbar register), 500.0 mW at the workload, port registers within 9.8 ps of their mean, and the mutant check with survivors 20 and 23. ``runs/signoff.csv`` as written by ``--record`` was unchanged. The project's own checks all passed: scan shift simulation of the 4 bank chains and the 40 engine chains with no miss, the four-state check, flat timing (SS setup +9.3 ps and hold +28.7 ps, FF setup +136.4 ps and hold +7.1 ps), the floorplan targets (11 of 11 at the bank, 19 of 19 at the engine), the cell count (322,657 as placed) and equivalence of both netlists of both levels with the RTL.

Trial builds i to m
-------------------

The trial builds below start from the flow of commit ``c5b7fc6`` (run 9), rebuilt from an empty build folder at 8 threads; build i reproduces run 9's layouts. Flow figures are from the stage summaries with extracted wires, flat figures from ``make flat-timing``, and slews from the flow's timing at SS with the test ports' cases lifted.

In build i the port wires of ``scan_in[0]``, ``scan_in[12]`` and ``scan_in[38]`` cross bank 2 on M7 with 18 to 23 fF of coupling each, against 7 to 9 fF in run 7, where the same wires, at the same places and of the same length, had free tracks beside them. The flow's timing reads 278 ps at their port buffers and sign-off read 322.4 ps on ``scan_in[12]``, about 16% more, from the same resistance and capacitance (the SPEF of the flow and sign-off's own extraction agree within 5%). The ``clk_axil`` delay chain stands at the top of the spine below the pin, and the tree's root buffer 400 um away by the route, in the north-east strip beside the AXI4-Lite registers; the flow reads 303 ps at the root buffer's input and sign-off read 362.9 ps.

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Engine flow, setup at SS / hold at FF
     - Flat timing, SS setup / FF hold
     - Worst port-wire slew at SS (flow)
   * - i
     - run 9's flow
     - +14.0 / +7.6 ps
     - +5.4 / +8.6 ps
     - 303 ps (``clk_axil`` root), 278 ps (``scan_in[38]``)
   * - j
     - the delay chain spread towards its root and topped up; every port net within a bank's x span kept on free M7 tracks (186 nets, the AXI4-Lite ports too); the banks' clock drivers may also take the low threshold
     - +14.5 / +8.1 ps
     - +7.2 / +8.4 ps
     - 245 ps
   * - k
     - as j, only the 86 port nets whose pins lie within 5 um of a bank
     - +14.5 / +9.1 ps
     - +6.9 / +9.2 ps
     - not read
   * - l
     - as k, input ports balanced to 19 ps of setup and 11 ps of hold, ``rtx_ready`` to 20 and 8
     - +19.3 / +9.2 ps
     - +11.6 / +9.2 ps
     - not read
   * - m
     - as l, ``rtx_ready`` balanced to 19 and 10
     - +18.3 / +9.6 ps
     - +10.6 / +9.7 ps
     - 247 ps (``scan_in`` port buffer)

Three changes take up run 9's misses at their cause (commit ``0ea195f``):

- The tree step still delays ``clk_axil`` by a chain of BUFx12 cells until its registers meet ``clk_core``'s mean, and then spreads the chain evenly from the port to the tree's root, along the top row of the spine and up into the north-east strip, and adds cells until the delay is made up again. In build m the chain of 10 spans 400 um in segments of about 40 um and ends 9.2 ps after ``clk_core``'s mean; its wires no longer appear among the slowest slews.
- Before global routing, each port net whose pin lies within 5 um of a bank's edge (the 86 clock, reset and test ports over bank 2) gets a rule of 0.096 um spacing on M7, a free track either side. The router met the rule with 0 violations.
- The banks' clock drivers may also take the tree's low-threshold buffers, which moved banks 0 and 4 from 15.8 and 19.3 ps after the engine's mean to 9.8 and 12.9 ps, and bank 7 from +5.2 to -1.3 ps. On its own, in build h of run 8's record, this lowered flat setup; here it comes with the tree of bank e's views and the spread chain.

Flat timing reads the input ports about 8 ps lower in setup than the engine's own timing, because the banks' registers, nine tenths of all, lie after the engine's and flat timing counts the port budgets from their common mean. Balancing the input ports to 19 ps of setup and 11 ps of hold in the engine's ECO (commit ``6cc0fe9``) lifts flat setup to +10.6 ps. The end behind ``rtx_ready`` keeps about 20 ps between its setup at SS and its hold at FF in flat timing (+10.6 and +9.7 ps in build m), so it cannot hold 10 ps on both sides there; it is balanced to 10 ps of hold in the flow, which sign-off reads about 5 ps higher.

Run 12
------

Run 12 is on commit ``6cc0fe9`` (release 1.2): run 9's ECO settings again (commit ``2c7b28b``), the three changes above, the input ports' margins, and the testbench run ``egress_pause`` (commits ``3ce5765`` and ``1e818e3``). The flow's final DEFs of both levels are byte for byte those of build m. It took 9,838 s and exited 0::

    SIGNOFF PASS rob_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rob_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The bank's figures are run 9's: +19.6 ps of setup at SS (a scan input into the read-ahead buffer) and +10.6 ps of hold at FF (a scan join in the read-ahead buffer), 36,444 cells, 56.37 mW and 64.2% routed utilization, with survivor 101 in the mutant check as before. At the engine, sign-off reads these ends:

.. list-table::
   :header-rows: 1

   * - End
     - Flow (build m)
     - Sign-off (run 12)
   * - ``rtx_ready`` to ``u_rtx.rtx_valid``, setup at SS
     - +18.3 ps
     - +12.2 ps
   * - ingress ports, setup at SS (``ing_data[495]``)
     - +19.3 ps or more
     - +23.2 ps
   * - ``s_axil_wdata[23]`` to ``u_csr.w_data[23]``, hold at FF
     - +11.5 ps
     - +9.2 ps
   * - ``rtx_ready`` to ``u_rtx.rtx_valid``, hold at FF
     - +9.6 ps
     - more than +10.7 ps (not among the ten worst)
   * - worst port-wire slew at SS (``input14201/A``)
     - 242.9 ps
     - 244.5 ps

With the port wires spaced, sign-off reads their slew within 2 ps of the flow; in run 9, with 18 to 23 fF of coupling on them, it read 16% more. The AXI4-Lite input ports, balanced to 11 ps of hold in the flow, land 2.3 ps lower in sign-off, which times each corner alone with a reference register of its own, as the record of runs 8 to 10 found for ``rtx_ready``. That leaves the engine's hold at FF at +9.2 ps, under the 10 ps aimed at.

The engine's other figures: port registers within 17.0 ps of their mean at SS (9.8 ps in run 11, 32 ps allowed), a worst clock-pin slew of 31.1 ps at TT (47.3 ps), static drops of 1.44% on VDD and 1.71% on VSS at bank 2 (1.35% and 1.36%), 499.6 mW at the workload, 50,778 cells with 4,574 hold buffers (53,408 and 7,407), and the mutant check with survivors 20 and 23 as in run 11. ``runs/signoff.csv`` is the one written by ``--record`` in this run. The project's own checks all pass: scan shift simulation of every chain at both levels with no miss (the chain lengths are run 7's), the four-state check, the floorplan targets (11 and 19), the cell count (324,530 as placed, +1.4%), equivalence of both netlists of both levels with the RTL, and flat timing::

    flat: setup WNS 10.6 ps, TNS 0.0 ps      (SS)
    flat: hold WNS 30.9 ps, TNS 0.0 ps       (SS)
    flat: setup WNS 134.8 ps, TNS 0.0 ps     (FF)
    flat: hold WNS 9.7 ps, TNS 0.0 ps        (FF)

A clean clone of commit ``6cc0fe9`` passed the CI script (``make test``) in 1,651 s while run 12's bank and engine flows ran.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 11)
     - Release 1.2 (run 12)
   * - Bank sign-off, setup at SS / hold at FF
     - +20.0 / +6.4 ps
     - +19.6 / +10.6 ps
   * - Engine sign-off, setup at SS / hold at FF
     - +7.2 / +10.8 ps
     - +12.2 / +9.2 ps
   * - Flat timing, SS setup / FF hold
     - +9.3 / +7.1 ps
     - +10.6 / +9.7 ps
   * - Worst slew at SS, engine
     - 229.3 ps
     - 244.5 ps
   * - Engine mean clock arrival at SS (flow)
     - 470.4 ps
     - 440.0 ps
   * - Clock-pin slew at TT, engine
     - 47.3 ps
     - 31.1 ps
   * - Port registers from their mean, engine
     - 9.8 ps
     - 17.0 ps
   * - Static drop at the engine, VDD / VSS
     - 1.35% / 1.36%
     - 1.44% / 1.71%
   * - Cells as placed
     - 322,657
     - 324,530
   * - Cells in the final layouts
     - 343,000 (53,408 + 8 x 36,199)
     - 342,330 (50,778 + 8 x 36,444)
   * - Bank routed utilization
     - 64.2%
     - 64.2%
   * - Whole sign-off
     - SIGNOFF PASS at both levels, 9,602 s
     - SIGNOFF PASS at both levels, 9,838 s

Not checked for release 1.2: the hand-off views were not read back (``make handoff-check``), so the integration notes' hand-off figures are still run 7's, and no signal wire was traced through the keep-out in the final layout.

