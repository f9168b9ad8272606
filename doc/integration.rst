Bangweulu-ROB integration notes
===============================

Bangweulu-ROB is one hardened block, placed 32 times on the die, once behind each group of four 400GbE ports. It takes beats from four ingress port pipelines on its west edge, sends results to the replication stage and retransmit requests to the control-packet injector on its east edge, and is configured over AXI4-Lite on its north edge. Inside, eight copies of the bank partition ``rob_bank`` stand in two rows along a spine that holds the engine's own logic. The protocols and registers are specified in Bangweulu-ROB interface, and the floorplan, clocking and budgets are derived in Bangweulu-ROB design plan. These notes give what you must provide around the engine and what you receive from it.

In the floorplan of runs 7 to 13 the engine's die is 898.56 x 449.28 um and each bank is 180.00 x 166.32 um, with ``LANES`` at 8. The outline follows every synthesis. Take it, and the pin positions, from the abstract of the build that you receive.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - What you provide
   * - ``clk_core``
     - 1.5625 GHz
     - the core clock
   * - ``clk_axil``
     - 781.25 MHz
     - ``clk_core`` divided by two in the chip's clock controller, rising edges aligned with ``clk_core``

The two clocks are timed as one synchronous pair, and the engine has no synchronizer between them. Their rising edges may differ by at most 10 ps at the engine's pins, at every corner. The engine's constraints add these 10 ps to the uncertainty of every path between the two clocks (29 ps for setup and 18 ps for hold, against 19 ps and 8 ps within one clock). A larger difference is not covered by the engine's timing.

Both clock pins are on M7 at the middle of the north edge, above B2, and their wires cross that bank to the root of the engine's tree in the spine. Drive each pin from a clock buffer at least as strong as ``BUFx8_ASAP7_75t_R``, which the engine's timing assumes.

The engine's tree balances its port registers to one mean arrival. It also sizes the clock driver of each bank until the bank's registers come as near the same mean as a driver can bring them. ``clk_axil`` has a tree of its own, delayed at its root by a chain of buffers, spread from the pin to the root, until its registers meet the mean of ``clk_core``. The engine's sign-off in run 14 found the port registers within 28.6 ps of their mean at every corner (32 ps allowed), and a worst clock-pin slew of 43.1 ps at TT against a limit of 60 ps.

Resets
------

``rst_core_n`` and ``rst_axil_n`` are active low and may be asserted and released at any time, asynchronously to either clock. Each passes a two-stage synchronizer inside the engine, and every unit of the core domain takes it through one more register of its own. Counting rising edges of the domain's clock after the pin changes, the core reset takes effect at the fourth edge and the AXI reset at the third, and the logic runs again from the same edge after the pin rises. The AXI4-Lite ready and valid outputs fall one edge earlier. Hold each reset low for at least four cycles of its own clock. The constraints time each reset pin to the first stage of its synchronizer within 640 ps and check no hold there.

You can reset either domain alone.

.. list-table::
   :header-rows: 1

   * - Reset asserted
     - Effect
   * - ``rst_axil_n`` alone
     - The AXI4-Lite port returns to idle, and a transaction in progress is lost. A register write that was not applied is lost too, because the registers load back from the core copy at the end of the reset. Traffic continues with the configuration in use.
   * - ``rst_core_n`` alone
     - The engine empties. Held beats, results, queued hole reports, egress credits, ``SEEN_SEQ`` and the counters are lost, both link-up outputs fall, and a retransmit request that was presented and not yet transferred is withdrawn. The registers keep their values, and an enabled engine starts again at ``BASE_SEQ`` without any register access and raises ``ing_link_up`` at most 64 cycles after the core domain leaves reset.
   * - one domain still in reset when the other's reset ends
     - The registers and the core copy take their reset values, and software configures the engine again.

While ``test_mode`` is high, a falling reset pin clears the AXI4-Lite ready and valid outputs at once and the core domain's ready, valid, credit and link-up outputs at the second edge of ``clk_core``. The release still passes both stages of the synchronizer.

Port budgets
------------

Budgets count from the mean clock arrival at the engine's port registers. The reverse signals of each stream carry the stream's budget, because their far end is the same neighbour's port register. Every hold budget is 0 ps. Every signal pin meets a port buffer of the engine's own, so each input presents one buffer's load and each output is driven by a buffer. The engine's timing assumes a ``BUFx2_ASAP7_75t_R`` driving each input and 5 fF on each output.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input delay
     - Output delay
   * - ingress (``ing_``)
     - ``clk_core``
     - 290 ps
     - 290 ps
   * - egress (``egr_``)
     - ``clk_core``
     - 260 ps
     - 260 ps
   * - retransmit (``rtx_``)
     - ``clk_core``
     - 350 ps
     - 350 ps
   * - AXI4-Lite (``s_axil_``)
     - ``clk_axil``
     - 640 ps
     - 640 ps
   * - scan (``scan_in``, ``scan_out``), functional mode
     - ``clk_core``
     - held constant
     - 10 ps

In shift mode every port but AXI4-Lite has 3,000 ps of the 10 ns period outside the engine on ``clk_core``, and AXI4-Lite the same on ``clk_axil``. This holds for ``scan_en`` too, at the shift edges and at the capture edge: the tester may change it from 0 to 3,000 ps after the clock's mean arrival.

The engine's sign-off in run 14 met setup by +4.9 ps (``rtx_ready``) at SS and hold by +6.9 ps (ingress input ``ing_data[926]``, +11.0 ps in the flow) at FF.

Bank partition budgets
----------------------

Every bank input is driven by an engine register in the spine, and every bank output is captured by one. The bank's budgets therefore follow from the engine's spine pipeline. They count from the mean clock arrival at the port registers, which the engine's tree matches at both levels. The worst input is the beat from the crossbar output register of column 3, at the spine centre, to B3 or B7, about 165 um along the spine and 57 um across it. The worst output runs from a bank pin to its tap register in the spine, at most 150 um away. Each output is loaded with 20 fF for the engine's wire to its first repeater or spine register, of which run 3 measured 18.4 fF on a result pin.

The table gives the hand estimates of the design plan at SS. Each side takes half of the clock OCV (19 ps), and the capturing side also takes the setup time and the 19 ps uncertainty.

.. list-table::
   :header-rows: 1

   * - Bank pins
     - Budget outside the bank
     - Engine side, worst
     - Bank side, worst
   * - inputs, maximum delay
     - 400 ps
     - 94 ps clock to output, 100 ps wire and 20 ps driver, 244 ps with derate and OCV, 156 ps margin
     - 240 ps left, 118 ps needed (42 ps pin to register, 38 ps setup, 19 ps uncertainty, 19 ps OCV), 122 ps margin
   * - outputs, maximum delay
     - 400 ps
     - 68 ps wire and 25 ps merge gate, 98 ps derated, 174 ps with setup, uncertainty and OCV, 226 ps margin
     - 240 ps left, 160 ps needed (99 ps clock to output, 42 ps register to pin, 19 ps OCV), 80 ps margin
   * - inputs, minimum delay
     - 25 ps
     - the spine register's clock to output, at least 26.8 ps at FF for SDFHx1, less 5%
     - hold is fixed in the bank
   * - outputs, minimum delay
     - 0 ps
     - hold is fixed in the engine
     - none

In shift mode every bank pin has 3,000 ps of the 10 ns period outside the bank, with 25 ps for hold at the register-fed inputs and 0 ps at the scan inputs and ``scan_en``, which come from the tester through the engine's scan ports in both modes. ``make handoff`` lists these budgets bus by bus in ``rob_bank_budgets.csv`` (see Hand-off views).

The bank's sign-off in run 14 met setup by +15.3 ps at SS and hold by +10.8 ps at FF. Flat timing across both levels checks the budgets on the built layouts. In run 14 it read +4.8 ps of setup and +31.6 ps of hold at SS, and +127.3 ps of setup and +11.0 ps of hold at FF.

Neighbours
----------

Ingress sender
~~~~~~~~~~~~~~

Each of the four port pipelines must follow these rules.

- Report on ``ing_req`` the beats held for each bank beyond the credits received, saturating at 7. Update the count at the edge at which a credit is captured, so that a credit at the pins in cycle ``t`` is no longer counted from cycle ``t+1``. The engine's allocator relies on this cycle.
- Present exactly one beat for the credited bank with ``ing_valid`` high exactly two cycles after the credit. A beat at any other time, or for another bank, is dropped and counted.
- Discard every credit and request count when ``ing_link_up`` falls, and report the queues again once it rises. No credit is valid across a link-down.

While ``ing_link_up`` is high, a port whose count for a bank is above zero in cycle ``t`` receives a credit for that bank in one of the cycles ``t`` to ``t+37``, unless the count falls to zero or the link falls first. The bound holds whatever the other ports request.

Replication stage
~~~~~~~~~~~~~~~~~

- Grant at least 16 egress credits, one per beat, and return each credit at most 4 cycles after its beat. The engine's share of the credit loop, from an ``egr_credit`` pulse at its pins to ``egr_valid`` of the beat that the credit allows, is at most 12 cycles, so 16 credits then sustain one beat per cycle. Fewer credits, or a slower return, hold egress below one beat per cycle.
- When ``egr_link_up`` rises, grant one credit for each free entry of the buffer. An entry that still holds a beat from before a core reset gives its credit when that beat leaves. Never hold more credits out than there are free entries, nor more than 255, which is as many as the engine counts.
- Expect no beat while ``egr_link_up`` is low. The engine ignores ``egr_credit`` then.

Retransmit injector
~~~~~~~~~~~~~~~~~~~

``rtx_valid``, ``rtx_data`` and ``rtx_ready`` follow the valid and ready rule of AXI. A request is transferred at a rising edge where both are high. After every transfer ``rtx_valid`` stays low for at least one cycle, so the port carries at most one request every two cycles. ``rtx_ready`` reaches no register but that of ``rtx_valid``.

While ``rtx_ready`` is high and ``TIMEOUT`` keeps one value of 18 or more, from the event until the report, the first report of a sequence comes at most ``16 * (TIMEOUT + 1) + 176`` cycles after the later of two events, the sequence entering the window and the first beat at or beyond it being presented with a credit. This holds whatever ``rtx_ready`` did before the event. Below 18 no bound is given. The injector must accept that a core reset withdraws a request that was presented and not yet transferred.

Floorplan and pins
------------------

In the floorplan of runs 7 to 13 the spine runs between the bank rows from y 168.48 to 280.80 um. Every interface keeps to its edge, as below. The positions are those of the pins in the final DEF of that run.

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins
     - Edge and span
     - Layers
   * - ingress
     - 1,317
     - west, within the spine, pins from y 181.78 to 274.70 um
     - M4 and M6
   * - egress and retransmit
     - 365
     - east, within the spine, pins from y 208.24 to 277.55 um
     - M4 and M6
   * - AXI4-Lite
     - 112
     - north, over the north-east strip (x 743.47 to 896.40 um), pins from x 743.53 to 896.36 um
     - M5
   * - clocks, resets, scan, test
     - 86
     - north, above B2, 0.256 um apart outwards from ``clk_core`` at x 449.30 um, pins from x 438.54 to 460.30 um
     - M7

Place the ingress port pipelines against the west edge, and the replication stage and the injector against the east edge. The engine's port registers sit at those edges, and the port budgets assume short wires outside. ``make handoff`` writes the order of the pins along each edge, with layer and position, to ``pins_west.csv``, ``pins_east.csv`` and ``pins_north.csv``, and the two supply pins, which lie over the area, to ``pins_area.csv``. The order is that of the engine's abstract and final DEF.

The engine routes signals on M2 to M7, and the banks on M2 to M6. M8 and M9 carry power only.

Power
-----

Supply pins and bumps
~~~~~~~~~~~~~~~~~~~~~

The engine has two supply pins, ``VDD`` and ``VSS``. In the engine's abstract their shapes are the M8 and M9 straps of the routed layout, and the abstract has no blockage above M7. M8 has a strap of each net every 8.33 um.

The engine expects one VDD and one VSS bump of 16 um in every 50 x 50 um square of the die, counted from its south-west corner, the partial squares at the north and east edges included. Each bump is centred at y = 25 + 50j um, a VSS bump at x = 12.5 + 50i um and a VDD bump at x = 37.5 + 50i um. Under each bump lie three M9 straps of its net, a 1.6 um strap at its centre and a 3.2 um strap at each of its edges, and the bump is taken to feed all three. The die holds 18 x 9 squares. The VDD bump at (587.5, 25) um and the VSS bump at (612.5, 25) um would stand over the keep-out and are left out, which leaves 161 bumps of each net. The engine's sign-off takes these bumps as its feed points, and every IR figure below assumes them.

Power at the workload
~~~~~~~~~~~~~~~~~~~~~

Sign-off takes power from the testbench's sustained workload, in functional mode at the typical corner, with extracted wires.

.. list-table::
   :header-rows: 1

   * - Part
     - Power
     - Source
   * - engine with its eight banks
     - 556.07 mW
     - engine sign-off, run 14
   * - each bank
     - 62.03 mW
     - bank sign-off, run 14
   * - engine level alone
     - about 60 mW
     - 556.07 mW less 8 x 62.03 mW

The SRAM share comes from the typical-only ``fakeram_256x128`` view. These figures and the IR drops below are therefore estimates.

IR drop
~~~~~~~

The specification allows a static drop of 3% per rail from the bumps to every cell. The two levels' drops add. The engine level takes 2% from the bumps to the bank supply pins and each bank 1% from its pins to its cells and macros. The engine's analysis draws each bank's power at the centre line of its M6 supply pins.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - VDD
     - VSS
     - Source
   * - engine
     - 2%
     - 1.62% (11.3 mV at ``u_bank2``)
     - 1.91% (13.4 mV at ``u_bank2``)
     - engine sign-off, run 14
   * - bank
     - 1%
     - 0.76%
     - 0.80%
     - bank sign-off, run 14
   * - sum
     - 3%
     - 2.38%
     - 2.71%
     -

Keep-out
--------

The die's thermal and process monitor goes into a keep-out of 45 x 45 um on the engine's south edge, with its centre a third of the width in from the east corner. In the floorplan of run 7 it spans x 576.54 to 621.54 um and y 0 to 45.00 um. The engine places no cells there, and its obstructions close every routing layer over the keep-out except M7. Only M7 signals may cross it, so the monitor must allow M7 signals over it. The supply straps stop at its edges (the M9 straps over it end at y 46.00 um), and B6 and B7 are fed from the straps around it. In the final layout of run 7 no signal wire of the engine crosses the keep-out.

Scan and test mode
------------------

Full scan has 40 chains, shifted at 100 MHz on both clocks with ``scan_en`` and ``test_mode`` high. The scan ports stand with the clocks and resets at the centre of the north edge, on M7. In functional use hold ``scan_en`` and ``test_mode`` at 0 and the scan inputs still. The functional constraints take the scan inputs as constant, and the engine's functional timing view has no arcs on them. The timing views of both levels are written with ``scan_en`` free, so they carry its setup and hold checks for the parent's shift mode.

The flow stitches the chains by location after global placement and keeps the flip-flops of each clock gate together. The chain lengths below are those of the chain reports of runs 7 and 12.

.. list-table::
   :header-rows: 1

   * - Chains
     - Registers
     - Flip-flops in each chain
     - ``scan_out`` against ``scan_in``
   * - 0 to 31
     - banks, chain ``4b + c`` is chain ``c`` of bank ``b``
     - 3,047
     - inverted
   * - 32 to 37
     - engine, ``clk_core`` domain
     - 1,498
     - true
   * - 38
     - engine, ``clk_core`` domain
     - 1,499
     - inverted
   * - 39
     - engine, ``clk_axil`` domain
     - 136
     - true

Every ASAP7 scan flip-flop inverts its data, so a chain of odd length gives ``scan_out`` the complement of ``scan_in``.

Hand-off views
--------------

``make handoff`` builds every view of both levels from a clean checkout into ``build/handoff``. ``MANIFEST.csv`` in the same folder lists each file with its size in bytes, its SHA-256 and the commit it was built from (``git rev-parse HEAD``, with ``-dirty`` when the worktree had changes). None of the built files is committed. The views load and time with the ASAP7 platform alone, and none of them sources another file.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - How it is made
   * - GDS of the engine, with each bank's stream merged in place of its abstract
     - ``rob_engine.gds``
     - the flow's GDS step (``make gds-engine``), copied
   * - GDS of the bank
     - ``rob_bank.gds``
     - the flow's GDS step (``make gds-bank``), copied
   * - netlists for integration, without supplies, taps or fill
     - ``rob_engine.v``, ``rob_bank.v``
     - the final stage of each level
   * - netlists for LVS, with taps, fill and supply pins
     - ``rob_engine_lvs.v``, ``rob_bank_lvs.v``
     - written from the final database by ``scripts/handoff_lvs.tcl``
   * - abstract of the engine
     - ``rob_engine.lef``
     - the abstract of the final layout, with the M8 and M9 straps of the routed DEF added as pin shapes of ``VDD`` (``USE POWER``) and ``VSS`` (``USE GROUND``) and the blockages above M7 removed (``scripts/abstract_supply.tcl``)
   * - abstract of the bank
     - ``rob_bank.lef``
     - the abstract of the final layout, supply pins on M6
   * - timing models at SS, FF and TT
     - ``rob_engine_ss.lib``, ``_ff.lib``, ``_tt.lib`` and the same for ``rob_bank``
     - one corner a session, from the functional constraints without driving cells
   * - parasitics (SPEF)
     - ``rob_engine.spef``, ``rob_bank.spef``
     - the extraction of the final stage
   * - constraints by mode
     - ``rob_engine_func.sdc``, ``rob_engine_shift.sdc``, ``rob_bank_func.sdc``, ``rob_bank_shift.sdc``
     - the committed constraints read onto the final layout with its wires and both closing corners, and written out as the timer holds them (``scripts/handoff_sdc.tcl``)
   * - pin order for the neighbours
     - ``pins_west.csv``, ``pins_east.csv``, ``pins_north.csv``, ``pins_area.csv``
     - ``scripts/pin_order.tcl`` on the final DEF
   * - bank port budgets
     - ``rob_bank_budgets.csv``
     - ``scripts/partition_budgets.py`` on the bank's written constraints, one row for each bus and mode
   * - flat timing across both levels
     - ``flat_timing_slow.rpt``, ``flat_timing_fast.rpt``
     - ``make flat-timing``, copied

ASAP7 has one set of RC rules, so one SPEF for each level serves every corner. The bank's netlist instantiates the platform's ``fakeram_256x128``, and the engine's instantiates ``rob_bank`` eight times. Flat timing reads the engine's final netlist and SPEF, and for all eight banks the bank's final netlist with the SPEF of the corner's view session. Its figures through the typical-only SRAM view are estimates.

The timing models are written without the driving cells of the constraints, because the model would otherwise count the clock port's driver into every arc. Your tools then time your own clock buffer and the neighbours' drivers.

The written constraints count every port delay from the mean clock arrival at the level's port registers. Each ``set_input_delay`` and ``set_output_delay`` names one register clock pin inside the level as its ``-reference_pin``, and these constraints therefore read only onto the level's own netlist. The clocks are propagated, and the driving cells name no library, so that a session at any corner can read them. To time the engine as its model, shift each delay by the clock arrival at the reference pin. Add it to input delays and subtract it from output delays, taking the late arrival for maximum delays and the early arrival for minimum delays. The read-back below does this, and it found these arrivals on the layouts of commit ``a8fb5ec``.

.. list-table::
   :header-rows: 1

   * - Clock
     - Reference pin
     - SS late, early
     - FF late, early
   * - ``clk_core``
     - ``u_spine.status_seen_seq[24]$_DFF_P_/CLK``
     - 482.0 ps, 419.6 ps
     - 314.7 ps, 273.7 ps
   * - ``clk_axil``
     - ``u_csr.base_seq[9]$_DFFE_PP_/CLK``
     - 490.3 ps, 433.4 ps
     - 320.7 ps, 283.4 ps

Reading the views back
~~~~~~~~~~~~~~~~~~~~~~

After ``make handoff``, run ``make handoff-check``. It reads the views in fresh OpenROAD sessions, with nothing but ``build/handoff`` and the ASAP7 platform, and fails if a view is missing or any read fails. It checks the following:

- The engine's abstract has ``VDD`` and ``VSS`` pins with shapes on M8 and M9, and no blockage above M7. All six timing models read, and each holds its cell.
- Each level's netlist links, and its SPEF annotates every net that has a driver and a load. A net without wires fails the check.
- Each of the four constraint files reads onto its level's netlist and names nothing under ``/opt/signoff``.
- The engine's timing model, as the one cell of a top with the same port constraints, is timed at SS and FF against the engine's own netlist with its SPEF. The worst setup and hold slack of each interface is listed both ways.

``make handoff-selftest`` runs the check on a copy of the views with the engine's SPEF cut in half, and on one without the bank's FF model. Both must fail.

The figures below come from the read-back of run 7's views (``make handoff`` and ``make handoff-check`` on the release build).

.. list-table::
   :header-rows: 1

   * - Level
     - Nets annotated
     - Not annotated
     - Without driver or load
   * - engine
     - 57,342
     - 0
     - 15
   * - bank
     - 37,792
     - 0
     - 9

The worst slack in ps of each interface, by the engine's own netlist and wires and by its timing model:

.. list-table::
   :header-rows: 1

   * - Interface
     - Check
     - SS own
     - SS model
     - SS difference
     - FF own
     - FF model
     - FF difference
   * - ingress
     - setup
     - 9.0
     - 17.5
     - +8.5
     - 168.2
     - 172.8
     - +4.6
   * - ingress
     - hold
     - 80.2
     - 73.1
     - -7.1
     - 17.5
     - 13.7
     - -3.8
   * - egress
     - setup
     - 28.2
     - 36.9
     - +8.7
     - 203.1
     - 207.6
     - +4.5
   * - egress
     - hold
     - 126.4
     - 121.3
     - -5.1
     - 34.4
     - 30.7
     - -3.7
   * - retransmit
     - setup
     - 8.8
     - 17.4
     - +8.6
     - 134.1
     - 138.5
     - +4.4
   * - retransmit
     - hold
     - 67.6
     - 60.7
     - -6.9
     - 12.6
     - 8.9
     - -3.7
   * - AXI4-Lite
     - setup
     - 159.4
     - 165.9
     - +6.5
     - 385.5
     - 389.6
     - +4.1
   * - AXI4-Lite
     - hold
     - 69.2
     - 63.7
     - -5.5
     - 16.2
     - 11.6
     - -4.6
   * - scan (``scan_out`` only, ``scan_in`` is constant in this mode)
     - setup
     - 150.8
     - 188.4
     - +37.6
     - 313.7
     - 338.7
     - +25.0
   * - scan
     - hold
     - 158.5
     - 197.8
     - +39.3
     - 85.1
     - 108.7
     - +23.6

A positive difference means that the model is optimistic. At every functional interface the model gives 4.1 to 8.7 ps more setup slack than the engine's own timing and 3.7 to 7.1 ps less hold slack. The scan outputs are 23 to 39 ps optimistic both ways. Keep about 9 ps of setup margin at the ingress, egress, retransmit and AXI4-Lite ports when you time the engine by its model. The cause of the difference has not been traced. The check lists these differences and does not fail on them.

The read-back does not cover the following:

- The GDS files and the LVS netlists are not read back. Sign-off's DRC and LVS run on the flow's GDS of each level.
- The bank's timing models are read and linked into the engine, but they are not compared with the bank's own timing.
- The TT models are only read, and the shift-mode constraints are read and timed at SS only.
- The pin order, the port budgets and the flat timing reports are copies and are not checked again.

Known misses
------------

- The input ports hold the engine's thinnest margins: ``rtx_ready`` +4.9 ps of setup at SS in sign-off and +4.8 ps in flat timing, and the ingress inputs +6.9 ps of hold at FF in sign-off (run 14). A driver weaker than ``BUFx2_ASAP7_75t_R``, or a wire longer than the budgets allow, will fail these paths first.
- The clock, reset and test pins stand at the middle of the north edge, over bank 2, so their wires cross that bank on M7 for about 170 um before they reach a cell. Drive the scan inputs as the timing assumes, from ``BUFx2_ASAP7_75t_R`` or stronger: sign-off read the worst of these wires at 250.4 ps (``scan_in[11]``'s port buffer ``input14251``) at SS against its limit of 320 ps (run 14).
- The cause of the timing model's optimism, up to 8.7 ps of setup at the functional ports and 39 ps at the scan outputs, has not been traced (see Reading the views back).
- ``fakeram_256x128`` has a typical view only. Every power, IR and timing figure that passes through the SRAMs is an estimate.
- The bank's 25 ps input hold budget rests on the engine driving every bank input from a spine register. Only flat timing checks it.
