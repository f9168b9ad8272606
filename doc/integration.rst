Bangweulu-ROB integration notes
===============================

Bangweulu-ROB is one hardened block of 872.856 x 437.4 um, placed 32 times on the die, once behind each group of four 400GbE ports. It takes beats from four ingress port pipelines on its west edge, sends results to the replication stage and retransmit requests to the control-packet injector on its east edge, and is configured over AXI4-Lite on its north edge. The protocols and registers are specified in Bangweulu-ROB interface, and the floorplan, clocking and budgets are derived in Bangweulu-ROB design plan. These notes give what you must provide around the engine.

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

The two clocks are timed as one synchronous pair, and the engine has no synchronizer between them. Their rising edges may differ by at most 10 ps at the engine's pins, at every corner. The engine's constraints add these 10 ps to the uncertainty of every path between the two clocks, 29 ps for setup and 18 ps for hold, so a larger skew is not covered by its timing. Both clock pins are at the middle of the north edge.

Resets
------

``rst_core_n`` and ``rst_axil_n`` are active low and may be asserted and released at any time, asynchronously. Each is synchronized at both edges inside the engine, so a reset takes effect at the second rising edge of its clock after the pin falls and ends at the second rising edge after the pin rises. Hold each reset low for at least four cycles of its own clock.

You can reset either domain alone. A reset of the AXI domain alone leaves traffic running and the configuration in use. A reset of the core domain alone empties the engine and drops both link-up outputs, and the engine starts again at ``BASE_SEQ`` with the registers unchanged. The interface specifies both cases. In ``test_mode`` the reset pins act directly, without the synchronizers.

Port budgets
------------

Budgets count from the mean clock arrival at the engine's port registers. The reverse signals of each stream carry the stream's budget, because their far end is the same neighbour's port register. Hold budgets are 0 ps.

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

- Grant at least 16 egress credits, one per beat. A credit is held about twelve cycles from the engine's pull to its return, so fewer credits limit egress below one beat per cycle.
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
     - west, within the spine (y 162.0 to 275.4 um)
     - M4 and M6
   * - egress and retransmit
     - 365
     - east, within the spine
     - M4 and M6
   * - AXI4-Lite
     - 112
     - north, over the north-east strip (x 745.85 to 872.86 um)
     - M5
   * - clocks, resets, scan, test
     - 86
     - north, at the centre line
     - M7

The order of the pins along each edge is handed off as a file for each neighbour (see below). Place the ingress port pipelines against the west edge and the replication stage and injector against the east edge, because the engine's port registers sit at those edges and the port budgets assume short wires outside.

The engine routes signals up to M7. M8 and M9 carry power only, and the engine expects one VDD and one VSS bump of 16 um in every 50 x 50 um square on M9. Its static IR drop from the bumps to its cells is at most 3% per rail, of which the engine level takes 2% and each bank 1%.

The die's thermal and process monitor goes into the keep-out of 45 x 45 um on the engine's south edge, at x 559.40 to 604.40 um and y 0 to 45 um, with its centre a third of the width in from the east corner. The engine places no cells there, and no metal other than M7 signals crosses it. The engine's M8 and M9 straps stop at its edges.

Scan
----

Full scan has 40 chains, shifted at 100 MHz with ``scan_en`` high. ``test_mode`` takes the resets straight from their pins. In functional use hold both at 0.

.. list-table::
   :header-rows: 1

   * - Chains
     - Registers
   * - 0 to 31
     - banks, chain ``4b + c`` is chain ``c`` of bank ``b``
   * - 32 to 38
     - engine, ``clk_core`` domain
   * - 39
     - engine, ``clk_axil`` domain

ASAP7 scan flip-flops have an inverting output, so a chain may invert the data that passes through it.

Hand-off views
--------------

The build writes these views to the paths below, from a clean checkout, and none of the built files is committed. The constraints are committed source.

.. list-table::
   :header-rows: 1

   * - View
     - Path
   * - GDS
     - ``build/handoff/rob_engine.gds``
   * - abstract (LEF)
     - ``build/handoff/rob_engine.lef``
   * - timing model (Liberty), one per corner
     - ``build/handoff/rob_engine_slow.lib``, ``build/handoff/rob_engine_fast.lib``
   * - netlists
     - ``build/handoff/rob_engine.v``, ``build/handoff/rob_bank.v``
   * - parasitics (SPEF), one per corner and level
     - ``build/handoff/rob_engine_slow.spef``, ``build/handoff/rob_engine_fast.spef``, ``build/handoff/rob_bank_slow.spef``, ``build/handoff/rob_bank_fast.spef``
   * - constraints (SDC), one per mode
     - ``constraints/rob_engine_func.sdc``, ``constraints/rob_engine_shift.sdc``
   * - pin order, ingress sender
     - ``build/handoff/pins_ingress.csv``
   * - pin order, replication stage and retransmit injector
     - ``build/handoff/pins_egress.csv``
   * - partition budgets
     - ``constraints/rob_bank_func.sdc``, ``constraints/rob_bank_shift.sdc``
   * - flat timing report, both levels, one per corner
     - ``build/handoff/flat_timing_slow.rpt``, ``build/handoff/flat_timing_fast.rpt``

The slow corner is SS at 0.63 V and 100 C, and hold is also checked at the fast corner (FF). Figures that rest on the typical-only SRAM view are estimates.
