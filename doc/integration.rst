Bangweulu-ROB integration notes
===============================

Bangweulu-ROB is one hardened block, placed 32 times on the die, once behind each group of four 400GbE ports. It takes beats from four ingress port pipelines on its west edge, sends results to the replication stage and retransmit requests to the control-packet injector on its east edge, and is configured over AXI4-Lite on its north edge. The protocols and registers are specified in Bangweulu-ROB interface, and the floorplan, clocking and budgets are derived in Bangweulu-ROB design plan. These notes give what you must provide around the engine. The outline follows each synthesis of the two levels, so take it, and the pin positions, from the abstract that the build writes. Run 1 measured 942.19 x 470.88 um, with 16-lane banks of 180.00 x 177.12 um, and at 8 lanes the floorplan stage gives 898.56 x 449.28 um.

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

The two clocks are timed as one synchronous pair, and the engine has no synchronizer between them. Their rising edges may differ by at most 10 ps at the engine's pins, at every corner. The engine's constraints add these 10 ps to the uncertainty of every path between the two clocks, 29 ps for setup and 18 ps for hold, so a larger skew is not covered by its timing. Both clock pins are at the middle of the north edge, and their wire crosses a bank on M7 to the clock tree's root in the spine. Drive each pin from a clock buffer at least as strong as ``BUFx8_ASAP7_75t_R``, which the engine's timing assumes.

Resets
------

``rst_core_n`` and ``rst_axil_n`` are active low and may be asserted and released at any time, asynchronously. Each passes a two-stage synchronizer inside the engine, and every unit of the core domain takes it through one more register of its own. Counting rising edges of the domain's clock after the pin changes, the core reset takes effect at the fourth edge and the AXI reset at the third, and the logic runs again from the same edge after the pin rises. The AXI4-Lite ready and valid outputs fall one edge earlier. Hold each reset low for at least four cycles of its own clock.

You can reset either domain alone. A reset of the AXI domain alone leaves traffic running and the configuration in use. A reset of the core domain alone empties the engine and drops both link-up outputs, and the engine starts again at ``BASE_SEQ`` with the registers unchanged. The interface specifies both cases. While ``test_mode`` is high a reset pin asserts its reset at once, ahead of the synchronizer, and the release still passes both stages.

Port budgets
------------

Budgets count from the mean clock arrival at the engine's port registers. The reverse signals of each stream carry the stream's budget, because their far end is the same neighbour's port register. Hold budgets are 0 ps. Every signal pin meets a buffer of the engine's own, so each input presents one buffer's load and each output is driven by a buffer, and the engine's timing assumes a ``BUFx2_ASAP7_75t_R`` driving each input and 5 fF on each output.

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
     - 0 ps
     - 0 ps

In shift mode every port but AXI4-Lite has 3,000 ps of the 10 ns period outside the engine, on ``clk_core``, and AXI4-Lite the same on ``clk_axil``.

Neighbours
----------

Ingress sender
~~~~~~~~~~~~~~

Each of the four port pipelines must follow these rules.

- Report on ``ing_req`` the beats held for each bank beyond the credits received, saturating at 7. Update the count at the edge at which a credit is captured, so that a credit at the pins in cycle ``t`` is no longer counted from cycle ``t+1``. The engine's allocator relies on this cycle.
- Present exactly one beat for the credited bank with ``ing_valid`` high exactly two cycles after the credit. A beat at any other time, or for another bank, is dropped and counted.
- Discard every credit and request count when ``ing_link_up`` falls, and report the queues again once it rises. No credit is valid across a link-down.

Replication stage
~~~~~~~~~~~~~~~~~

- Grant at least 16 egress credits, one per beat, and return each credit at most 4 cycles after its beat. The engine's share of the credit loop, from an ``egr_credit`` pulse at its pins to ``egr_valid`` of the beat that the credit allows, is at most 12 cycles, so 16 credits then sustain one beat per cycle. Fewer credits, or a slower return, limit egress below one beat per cycle.
- When ``egr_link_up`` rises, grant one credit for each free entry of the buffer. An entry that still holds a beat from before a core reset gives its credit when that beat leaves. Never hold more credits out than there are free entries.
- Expect no beat while ``egr_link_up`` is low. The engine ignores ``egr_credit`` then.

Retransmit injector
~~~~~~~~~~~~~~~~~~~

``rtx_valid``, ``rtx_data`` and ``rtx_ready`` follow the valid and ready rule of AXI. A request is transferred at a rising edge where both are high. The injector must accept that a core reset withdraws a request that was presented and not yet transferred.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins
     - Edge
     - Layers
   * - ingress
     - 1,317
     - west, within the spine (y 179.28 to 291.60 um in run 1)
     - M4 and M6
   * - egress and retransmit
     - 365
     - east, within the spine
     - M4 and M6
   * - AXI4-Lite
     - 112
     - north, over the north-east strip east of the north bank row
     - M5
   * - clocks, resets, scan, test
     - 86
     - north, at the centre line, 0.256 um apart outwards from ``clk_core``
     - M7

``make handoff`` writes the order of the ingress pins along the west edge, and of the egress and retransmit pins along the east edge, as ``pins_west.csv`` and ``pins_east.csv`` (see Hand-off views). The order is that of the engine's abstract and final DEF. Place the ingress port pipelines against the west edge and the replication stage and injector against the east edge, because the engine's port registers sit at those edges and the port budgets assume short wires outside.

The engine routes signals up to M7. M8 and M9 carry power only, and the engine expects one VDD and one VSS bump of 16 um in every 50 x 50 um square on M9, centred on the VSS straps at x = 12.5 + 50i um and the VDD straps at x = 37.5 + 50i um and at the middle height of each square. Under each bump lie three M9 straps of its net, the outer two at its edges, and the bump is taken to feed all three. Its static IR drop from the bumps to its cells is at most 3% per rail, of which the engine level takes 2% and each bank 1%.

The die's thermal and process monitor goes into the keep-out of 45 x 45 um on the engine's south edge, with its centre a third of the width in from the east corner (x 605.63 to 650.63 um and y 0 to 45 um in run 1). The engine places no cells there, and no metal other than M7 signals crosses it. The engine's M8 and M9 straps stop at its edges.

Scan
----

Full scan has 40 chains, shifted at 100 MHz with ``scan_en`` and ``test_mode`` high. The scan ports stand with the clocks and resets at the centre of the north edge, on M7. In functional use hold ``scan_en`` and ``test_mode`` at 0 and the scan inputs still. The functional constraints take the scan inputs as constant, so the engine's functional timing view has no arcs on them, and they give the scan outputs 10 ps outside the engine. The flow stitches the chains by location after global placement, keeping the flip-flops of each clock gate together, and the chain lengths below are those of the flow's chain reports at 8 lanes.

.. list-table::
   :header-rows: 1

   * - Chains
     - Registers
     - Flip-flops in each chain
   * - 0 to 31
     - banks, chain ``4b + c`` is chain ``c`` of bank ``b``
     - 3,047
   * - 32 to 38
     - engine, ``clk_core`` domain
     - 1,494 or 1,495
   * - 39
     - engine, ``clk_axil`` domain
     - 136

ASAP7 scan flip-flops have an inverting output, so a chain may invert the data that passes through it.

Hand-off views
--------------

``make handoff`` builds every view of both levels from a clean checkout and writes them to ``build/handoff``. ``MANIFEST.csv`` in the same folder lists each file with its size in bytes, its SHA-256 and the commit it was built from (``git rev-parse HEAD``, with ``-dirty`` when the worktree had changes). None of the built files is committed. The views load and time with the ASAP7 platform alone, and none of them sources another file.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - How it is made
   * - GDS of the engine, with every bank's stream merged in place of its abstract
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
     - the abstract of the final layout, with the M8 and M9 straps of the routed DEF added as pin shapes of ``VDD`` (``USE POWER``) and ``VSS`` (``USE GROUND``), and the blockages above M7 removed (``scripts/abstract_supply.tcl``)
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
     - the committed constraints read onto the final layout with its wires and both closing corners, then written out as the timer holds them (``scripts/handoff_sdc.tcl``)
   * - pin order for the neighbours
     - ``pins_west.csv``, ``pins_east.csv``, ``pins_north.csv``, ``pins_area.csv``
     - ``scripts/pin_order.tcl`` on the final DEF
   * - bank port budgets
     - ``rob_bank_budgets.csv``
     - ``scripts/partition_budgets.py`` on the bank's written constraints, one row for each bus and mode
   * - flat timing across both levels
     - ``flat_timing_slow.rpt``, ``flat_timing_fast.rpt``
     - ``make flat-timing``, copied

ASAP7 has one set of RC rules, so sign-off's slow (maximum RC), fast (minimum RC) and typical corners all read the same extraction. One SPEF for each level therefore serves every corner. The bank's netlist instantiates the platform's ``fakeram_256x128``, and the engine's instantiates ``rob_bank`` eight times. Flat timing reads the engine's final netlist and SPEF, and the bank's final netlist with the SPEF of each corner's view session for all eight copies. Its figures that rest on the typical-only SRAM view are estimates.

The timing models are written without the driving cells of the constraints, because the model would otherwise count the clock port's driver into every arc. Your own clock buffer and the drivers of the neighbours are then timed by your tools.

The written constraints count every port delay from the mean clock arrival at the engine's port registers. Each ``set_input_delay`` and ``set_output_delay`` names one register clock pin inside the level as its ``-reference_pin``, and the clocks are propagated. The driving cells name no library, so that a session at any corner can read them. You can read these constraints only onto the level's own netlist. To time the engine as its model, shift each delay by the clock arrival at that reference pin: add it to input delays and subtract it from output delays, taking the late arrival for maximum delays and the early arrival for minimum delays. The read-back below does this.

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

The bank's port budgets are those of its constraints. Every bank pin keeps 400 ps of the 640 ps cycle for the engine's side (0 ps for hold), which leaves 240 ps inside the bank, and in shift mode 3,000 ps of the 10 ns period. They are derived from the engine's spine pipeline in Bangweulu-ROB design plan, section Bank port budgets.

Reading the views back
~~~~~~~~~~~~~~~~~~~~~~

After ``make handoff``, run ``make handoff-check``. It reads the views in fresh OpenROAD sessions, with nothing but ``build/handoff`` and the ASAP7 platform, and fails if a view is missing or any read fails. It checks the following:

- The engine's abstract has ``VDD`` and ``VSS`` pins with shapes on M8 and M9, and no blockage above M7. All six timing models read, and each holds its cell.
- Each level's netlist links, and its SPEF annotates every net that has a driver and a load. A net without wires fails the check.
- Each of the four constraint files reads onto its level's netlist and names nothing under ``/opt/signoff``.
- The engine's timing model, as the one cell of a top with the same port constraints, is timed at SS and FF against the engine's own netlist with its SPEF. The worst setup and hold slack of each interface is listed both ways.

``make handoff-selftest`` runs the check on a copy of the views with the engine's SPEF cut in half, and on one without the bank's FF model. Both must fail.

The figures below come from a read-back run on the layouts of commit ``a8fb5ec``, with the hand-off scripts of this branch. They will be refreshed from the release run.

.. list-table::
   :header-rows: 1

   * - Level
     - Nets annotated
     - Not annotated
     - Without driver or load
   * - engine
     - 54,708
     - 0
     - 15
   * - bank
     - 38,515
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
     - 5.4
     - 12.3
     - +6.9
     - 173.7
     - 177.8
     - +4.1
   * - ingress
     - hold
     - 74.1
     - 68.7
     - -5.4
     - 14.6
     - 11.1
     - -3.5
   * - egress
     - setup
     - 12.4
     - 19.2
     - +6.8
     - 188.6
     - 192.7
     - +4.1
   * - egress
     - hold
     - 116.2
     - 139.5
     - +23.3
     - 51.0
     - 47.4
     - -3.6
   * - retransmit
     - setup
     - 7.3
     - 11.5
     - +4.2
     - 120.0
     - 121.4
     - +1.4
   * - retransmit
     - hold
     - 33.9
     - 28.6
     - -5.3
     - 4.1
     - 0.6
     - -3.5
   * - AXI4-Lite
     - setup
     - 164.6
     - 171.0
     - +6.4
     - 396.9
     - 400.8
     - +3.9
   * - AXI4-Lite
     - hold
     - 71.2
     - 65.5
     - -5.7
     - 14.9
     - 11.3
     - -3.6
   * - scan (``scan_out`` only, ``scan_in`` is constant in this mode)
     - setup
     - 153.6
     - 191.6
     - +38.0
     - 319.0
     - 343.7
     - +24.7
   * - scan
     - hold
     - 165.1
     - 202.2
     - +37.1
     - 90.2
     - 113.4
     - +23.2

A positive difference means that the model is optimistic. The model gives 1 to 7 ps more setup slack than the engine's own timing at every functional interface, and 3.5 to 5.7 ps less hold slack, except at the egress outputs at SS, where it gives 23 ps more. The scan outputs are 23 to 38 ps optimistic both ways. Keep about 7 ps of setup margin at the ingress, egress, retransmit and AXI4-Lite ports when you time the engine by its model. The cause of the larger differences at the egress and scan outputs has not been traced. The check lists these differences and does not fail on them.

The read-back does not cover the following:

- The GDS files and the LVS netlists are not read back here. Sign-off's DRC and LVS run on the flow's GDS of each level.
- The bank's timing models are read and linked into the engine, but they are not compared with the bank's own timing.
- The TT models are only read, and the shift-mode constraints are read and timed at SS only.
- The pin order, the port budgets and the flat timing reports are copies and are not checked again.
