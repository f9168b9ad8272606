Bangweulu-ROB design plan
=========================

Bangweulu-ROB collects the packets that up to eight contributors send for one reduction group, puts them back in order and sums them. Four ingress ports each deliver one 256-bit beat per cycle. A 4-to-8 crossbar at the centre of the engine writes every beat into bank ``sequence mod 8``, where it waits in SRAM until every contributor of its sequence has arrived. The bank then adds the sequence in ascending contributor order in FP32, rounds the sum to BF16 and keeps the result until the egress sequencer sends it to the replication stage, strictly in sequence order. A sequence that is still incomplete when its timer expires is reported to the retransmit generator, which asks the contributors to send it again.

The engine is built in ASAP7 for 1.5625 GHz (640 ps) at SS, 0.63 V, 100 C. It has two levels, the engine ``rob_engine`` and eight copies of one hardened partition, ``rob_bank``. What you see at the ports and registers is specified in Bangweulu-ROB interface, and every fix of the Bangweulu-ROB design review is written into this plan.

Units and sizes
---------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Level and place
     - Function
     - Cells, planned
   * - ``rob_ingress``
     - engine, west end of the spine
     - port registers, request and credit registers, link state
     - 2,500
   * - ``rob_alloc``
     - engine, west end of the spine
     - one matching of ports to banks per cycle, credit issue
     - 2,000
   * - ``rob_xbar``
     - engine, from the west end to the spine centre
     - credit check, stage and output registers of the west banks, repeater and output registers of the east banks, sequence tracker
     - 11,000
   * - ``rob_spine_pipe``
     - engine, along the spine
     - configuration, status, pull and return pipelines, with a reset register for each bank column
     - 6,000
   * - ``rob_egress``
     - engine, east end
     - sequencer, pulls, egress credit counter, egress port register
     - 2,000
   * - ``rob_rtx``
     - engine, east end
     - hole report queue, 64-bit request generator
     - 2,000
   * - ``rob_csr``
     - engine, at the west edge of the north-east strip and in the spine below it
     - AXI4-Lite slave and registers in ``clk_axil``, configuration copy and status in ``clk_core``
     - 2,000
   * - clocking, resets, scan
     - engine
     - reset synchronizers, clock gates, test control
     - 1,000
   * - ``rob_bank``
     - partition, 8 copies
     - window, SRAM, reduction lanes, result FIFO
     - 37,000 each

A bank contains ``rob_bank_write`` (input register, window check, beat masks, SRAM write), ``rob_window`` (completion, timers, hole reports), eight ``rob_sram`` wrappers around ``fakeram_256x128``, ``rob_readahead`` (an 8-beat buffer in front of the lanes), ``LANES`` copies of ``rob_lane`` (FP32 adder and accumulators), BF16 rounding and ``rob_bank_out`` (16-beat result FIFO and pull port). Its registers set its area, so they are counted here at 16 lanes, the planned value.

.. list-table::
   :header-rows: 1

   * - Bank register group
     - Flip-flops, planned
   * - input register (beat, descriptor, valid)
     - 297
   * - shared write data and pair addresses
     - 296
   * - read data after the pair multiplexer
     - 256
   * - read-ahead buffer
     - 2,048
   * - lane pipelines
     - about 1,900
   * - accumulators (64 FP32)
     - 2,048
   * - result FIFO (16 beats)
     - 4,096
   * - beat masks (64 slots of 16 bits)
     - 1,024
   * - timers and control
     - about 700
   * - total
     - about 12,700

At 8 lanes the lane pipelines halve and the accumulators keep their 64 FP32 values. Synthesis in run 7 gives the bank 12,188 registers. The planned total, and how ``LANES`` was set from the first placement, are described under `Cell count`_.

Beats, slots and SRAM
---------------------

A descriptor is ``{contributor[7:0], sequence[27:0], beat[3:0]}``. The window holds the 64 sequences from ``B``, the next sequence to leave on egress. Sequence ``q`` belongs to bank ``q mod 8`` and lives in that bank's window row ``(q >> 3) mod 8``. A row has one slot for each of the eight possible contributors, so a bank holds 64 slots of 16 beats.

Each bank has four SRAM pairs. A pair holds one 256-bit beat in two ``fakeram_256x128`` macros, the low 128 bits in one and the high 128 bits in the other. Beat ``b`` of the slot of contributor ``c`` in row ``r`` is stored in pair ``b[1:0]`` at address ``{c[2:0], r[2:0], b[3:2]}``. The 1,024 beats of a bank fill its 4 pairs of 256 words exactly. Each macro does one read or one write per cycle.

Every slot has a 16-bit mask of the beats written into it, cleared when its row is freed. A slot is complete when all 16 bits are set, and a sequence is complete when the slots of contributors 0 to ``N-1`` are complete. Beats of one packet may therefore arrive in any order, interleaved with other packets and on any port. A packet cut at the window edge stays incomplete until it is sent again.

The ``fakeram_256x128`` Liberty is a typical-only view (218 ps clock to output, 50 ps setup and hold). Every SRAM timing figure in this plan rests on it, so it is an estimate and carries a 10% derate.

Ingress and crossbar
--------------------

The ingress credits are issued per bank and bound to one cycle. Each port reports on ``ing_req`` how many beats it holds for each bank beyond the credits it has received. The interface defines the cycle in which a credit leaves that count, and the allocator subtracts exactly the credits that the report cannot show yet. In every cycle it issues at most one credit per port and at most one per bank, round robin. The port whose turn has the first choice moves its own bank priority past each bank it takes, which bounds every pair's wait as the interface states. The other three choices go first to the banks whose next sequence in reduce order is still incomplete, round robin among them. With eight lanes at N = 4 the lanes run at exactly the arrival rate, so a cycle in which a bank's lanes wait for that sequence is lost for good. Each bank raises ``next_incomplete`` for it, and the engine carries the eight flags to the allocator through three registers that the layout spreads along the spine. The flags only order the choice, so their age costs nothing but a late preference. The port presents the beat exactly two cycles after the credit. No two beats therefore target one bank in one cycle, the crossbar holds no buffers and every accepted beat takes the same pipeline. The allocator and the credit check sit at the west end of the spine, beside the ingress port registers whose request, credit and beat registers they use.

The crossbar is spread along the spine, so that only one copy of the ingress bus (4 x 297 wires) passes any cut. The banks stand in four columns of two, a north bank over a south bank (B0 over B4, B1 over B5, and so on). The two west columns steer the passing bus into a stage register of each bank beside the column, and that register loads the bank's crossbar output register next to its write pins. For the two east columns, one repeater registers the whole bus ahead of column 2, and each east bank steers the repeated bus into its output register, beside its pins in column 2 and at the spine centre in column 3. The select of each bank travels with the bus one cycle ahead of the beat, and each slice keeps four copies of its select register, because one register cannot drive all 296 multiplexer inputs within the cycle. The sequence tracker that keeps ``SEEN_SEQ`` sits at the spine centre and reads the repeated descriptors.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Place
     - Work before the edge
   * - 0
     - ingress port register
     - west end, within the spine
     - none
   * - 1
     - stage register of each west bank (B0, B1, B4, B5)
     - beside columns 0 and 1
     - 4-to-1 selection, wire of up to about 215 um
   * - 1
     - repeater of the whole bus, for the east banks
     - ahead of column 2
     - wire of about 290 um
   * - 2
     - crossbar output register of each bank
     - beside the write pins of columns 0 to 2, at the spine centre for column 3
     - wire from the stage register (west banks), or 4-to-1 selection after the repeater (east banks)
   * - 3
     - bank input register
     - bank pin edge
     - wire of up to about 220 um (column 3)
   * - 4
     - SRAM write register
     - beside the SRAM pairs
     - window check, beat mask, pair and address
   * - 5
     - SRAM write
     - macro pair
     - none

Every bank has the same register count on this path, so no bank needs extra stages, and a beat is written 5 cycles after its ingress port register whatever its bank. A beat that arrives without a credit for its cycle, or for another bank than its credit names, is dropped and counted.

``ing_link_up`` rises only after the enabled configuration has reached every bank and falls when a core reset takes effect. No credit outlives a reset, because each is bound to one cycle, and the sender discards its credits and counts when the link falls.

Reduction
---------

A complete sequence joins the bank's reduce queue in sequence order. The lanes take it in groups of four beats. For each group they take the contributors in ascending order, and within a contributor the four beats. Each lane takes one BF16 element per cycle, so a bank drains ``LANES/16`` contributor beats per cycle. The accumulator of an element starts as the exact FP32 value of contributor 0 and adds every further contributor with an IEEE 754 binary32 addition, rounded to nearest even with subnormals kept. After the last contributor the sum is rounded to BF16, with the rounding rules of the interface.

``LANES`` is 8, so a bank drains 0.5 contributor beat per cycle and the eight banks together drain the 4 beats per cycle that ingress delivers. This keeps pace with ingress but leaves no headroom to empty a window after a retransmission (see `Cell count`_). Each lane serves two elements of every beat, so a group of four beats gives it 8 accumulator slots, which it visits in strict rotation. The slots circulate in a ring of the four adder stages and four hold registers, so a sum meets its next element exactly 8 advances after the previous one and the order of additions never changes. ``N`` is taken once when the engine is enabled and changes only through a core reset, so every sequence is summed with the same group size.

Ingress writes have absolute priority on their pair, because their latency is fixed. An ingress write takes at most one pair per cycle, so the read-ahead buffer always finds a free pair among the other three. It fetches any of the next eight beats in lane order whose pair is free, and the lanes consume them in the fixed order. The SRAM output passes the pair multiplexer and is registered next to the macros, so the read fits one cycle.

Lane ports
~~~~~~~~~~

Every lane of a bank gets the same ``advance``, ``first`` and ``last`` and its own element, so the lanes step together.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``clk_core``, ``scan_en``
     - 1, 1
     - in
     - Clock, and the test enable of the lane's clock gate
   * - ``advance``
     - 1
     - in
     - The lane moves one step. Its registers hold while ``advance`` is low.
   * - ``first``, ``last``
     - 1, 1
     - in
     - The element is contributor 0's (the sum starts from it) or the last contributor's
   * - ``element``
     - 16
     - in
     - BF16 element for the next slot of the rotation
   * - ``result_valid``, ``result``
     - 1, 16
     - out
     - Rounded sum of a slot, in slot order

A lane works only on advances. An element enters the input register on its advance, passes the four adder stages and reaches the output register, rounded, at the sixth advance. ``result_valid`` is high only in a cycle with ``advance`` high, so a result is flagged in the first advance after it reaches the output register and leaves only on a later advance. To push the last results of a sequence out when no further beats follow, the bank runs whole rotations of -0 elements with ``first`` and ``last`` low. Adding -0 leaves every sum unchanged, so these fillers may fall in any slot.

Egress, timeouts and retransmit
-------------------------------

Results go from the rounding stage into the bank's 16-beat result FIFO and never back to SRAM. A bank raises ``result_ready`` when a whole result of its oldest reduced sequence is held. The sequencer sends at most one pull per cycle, to bank ``B mod 8`` for sequence ``B``, and only while it holds an egress credit, which the pull takes. The pull path is padded to the farthest bank, and every return passes a column, a half and a final register on its way east, so the return from the bank output register to the egress port register takes four cycles for every bank. A pull therefore returns its beat a fixed number of cycles later whatever the bank, and beats of two banks never meet on the shared return bus. After beat 15 of sequence ``B`` the bank frees the row and ``B`` advances.

Egress credits come from the replication stage, one per beat. A credit is held from its pull until the replication stage returns it. The engine's share of that loop, from an ``egr_credit`` pulse at its pins to ``egr_valid`` of the beat that the credit allows, is at most 12 cycles. With 16 credits the engine sends one beat per cycle only when the replication stage returns each credit at most 4 cycles after its beat, so the interface asks for at least 16 credits and that return time. After a core reset the engine holds no credits. When ``egr_link_up`` rises, the replication stage grants one credit for each free entry, and an occupied entry gives its credit when it drains, so credits are never granted twice.

The engine keeps ``SEEN_SEQ``, the highest sequence presented with a credit on any port, and sends it to every bank. The timer of a sequence starts once the sequence is in the window and at or below ``SEEN_SEQ``, and runs until its row is freed, so an idle engine never asks for packets that no contributor has sent. When a running timer has counted ``TIMEOUT`` whole ticks and the sequence is still incomplete, the bank queues a hole report (sequence and missing-contributor bitmap) and restarts the timer. A sequence dropped whole beyond the window during a loss starts its timer as soon as it enters the window, because the contributors have already passed it. It is therefore reported one timeout after it enters, not when it becomes ``B``. When the report queue is full, an expired sequence waits for room. ``rob_rtx`` sends each report as one 64-bit request on the valid and ready port. Its request register loads from the queue head only while ``rtx_valid`` is low, so ``rtx_ready`` clears ``rtx_valid`` and meets no other register, and a request can follow a transfer only after one cycle with ``rtx_valid`` low.

``rob_rtx`` polls the banks in turn, one poll a cycle while one of its 8 queue entries is free, and each poll reserves an entry for its answer until the request register takes it or the answer comes back empty. A polled bank hands over its oldest waiting report. While ``rtx_ready`` is high the request register takes a report every two cycles, so an entry is free again at most 18 cycles after its poll. From any cycle after which ``rtx_ready`` stays high, each bank is therefore polled within 21 cycles and then at least every 18 cycles.

Each row of a bank holds at most one waiting report, and its timer expires at least ``TIMEOUT`` ticks after its previous expiry. While the row's report waits, the timer counts on to ``TIMEOUT`` and stops there, so a row whose report waited that long expires again at the first tick after the report is taken. A time with ``rtx_ready`` low can therefore leave a waiting report in every row, and the row of a sequence that has just entered the window may still hold the report of the sequence before it, which holds the new timer until that report is taken. With ``TIMEOUT`` of at least 18, the first 15 polls of the bank after the event take at most 21 + 14 x 18 = 273 cycles, less than one timeout, so each of the 7 older rows reports at most twice in them. At least one of these polls finds no report of an older row waiting and takes the row's earlier report if it is still there, before the new timer can expire.

The interface bounds the first report of a sequence at ``16 * (TIMEOUT + 1) + 176`` cycles after the later of its entry into the window and the first beat at or beyond it, for ``TIMEOUT`` of 18 or more. The terms are these:

- 11 cycles from the ingress pins to the start of the timer, through the port register, the credit check, the ``SEEN_SEQ`` stages, the spine and the bank's window registers
- ``16 * (TIMEOUT + 1) - 1`` cycles to the tick at which the timer expires
- 2 cycles until the bank offers the report
- 143 cycles until a poll takes it. Counted from the last poll before the offer that found no report of an older row waiting, each of the 7 older rows reports at most once in the next 8 polls, which take less than one timeout, so the eighth poll takes this report at the latest, 8 x 18 - 1 cycles after the offer.
- 21 cycles from the poll's arrival in the bank to the transfer: 4 to the final hole register, 1 into the queue, 14 for at most 7 reports ahead of it, 1 to load the request register and 1 for the transfer

With a smaller ``TIMEOUT``, the older rows can report again ahead of a first report for several timeouts after a time with ``rtx_ready`` low, so no bound is given.

Bank partition ports
--------------------

Every bank is the same hardened partition, ``rob_bank``, instantiated eight times without parameter overrides. Its ports sit on the edge that faces the spine. Cycles below are counted at the bank's pins.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``clk_core``
     - 1
     - in
     - Core clock, pin at the middle of the spine edge
   * - ``rst_n``
     - 1
     - in
     - Synchronous reset, active low, from a register of the bank's column in the spine, held at least four cycles
   * - ``bank_id``
     - 3
     - in
     - Bank number, tied at the engine level
   * - ``cfg_enable``
     - 1
     - in
     - Opens the window. Rises once, after ``rst_n`` has risen, and stays high until the next reset.
   * - ``cfg_group_size``
     - 4
     - in
     - ``N``, 4 to 8, stable while ``cfg_enable`` is high
   * - ``cfg_base_seq``
     - 28
     - in
     - ``BASE_SEQ``, stable while ``cfg_enable`` is high
   * - ``cfg_timeout``
     - 16
     - in
     - ``TIMEOUT`` in ticks, 0 for none
   * - ``seen_seq``
     - 28
     - in
     - Highest sequence presented at ingress
   * - ``timer_tick``
     - 1
     - in
     - One-cycle pulse every 16 cycles
   * - ``wr_valid``, ``wr_data``, ``wr_desc``
     - 1, 256, 40
     - in
     - Beat from the crossbar output register
   * - ``pull``
     - 1
     - in
     - Pops one beat of the oldest result
   * - ``result_ready``
     - 1
     - out
     - All 16 beats of the oldest result are held and none has been pulled (registered)
   * - ``rd_valid``, ``rd_data``
     - 1, 256
     - out
     - Result beat from the bank output register
   * - ``hole_pull``
     - 1
     - in
     - Takes the oldest waiting hole report
   * - ``hole_valid``, ``hole_seq``, ``hole_missing``
     - 1, 28, 8
     - out
     - Hole report, valid for one cycle
   * - ``drop``
     - 1
     - out
     - One-cycle pulse for each beat that the window rules drop
   * - ``next_incomplete``
     - 1
     - out
     - The next sequence in reduce order is in the window and still incomplete (registered)
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 1, 1, 4, 4
     - in, in, in, out
     - Scan. ``scan_out`` is tied low in the RTL and stitched in the layout.

Every input, the reset included, is registered at the bank's pin edge before any logic, and every output leaves from a register, so the engine and the bank each own whole cycles on the wires between them. The bank's logic therefore takes a reset one edge after its ``rst_n`` pin.

Write path
~~~~~~~~~~

- A beat at the bank's pins in cycle ``t`` is captured by the bank input register at the end of ``t`` (engine edge 3), by the SRAM write register at the next edge (4), and written into its macro pair at the edge after that (5).
- The window check runs between edges 3 and 4. A beat inside the window sets its bit in the beat mask table at edge 4, together with the SRAM write register, so a copy of the beat one cycle behind already sees it. The beat's own bit is looked up in parallel, registered at edge 4 and cancels the SRAM write at edge 5 when the beat is already held.
- ``drop`` is high in cycle ``t+3`` for a beat at the pins in cycle ``t`` that the window rules drop, duplicates included.
- A slot's completion flag is registered from its mask, one edge after the last mask write. The row joins the reduce queue from that flag, so the reduction reads a row only after every write to it.

Results
~~~~~~~

- A beat of the last contributor enters the lanes only when the result FIFO has an entry for the result beat that it completes, counting the results still in the lanes. Nothing stalls inside the adder ring.
- A ``pull`` in cycle ``t`` gives ``rd_valid`` and ``rd_data`` in cycle ``t+2``. The engine sends exactly 16 pulls for each result that it has seen ready, possibly with gaps, and sends none otherwise.
- ``result_ready`` is computed from the registered ``pull``. After the first pull of a result in cycle ``t`` it may still be high in ``t+1`` and is low from ``t+2``. The engine ignores it while it pulls a result and may start on the bank's next result in any later cycle.
- After the 16th pull of a result the bank frees that row. The row then holds the sequence 64 above, with all beat masks clear and its timer stopped.

Window, timers and hole reports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- When ``cfg_enable`` is first seen high, the bank opens its window at ``base = cfg_base_seq + ((bank_id - cfg_base_seq) mod 8)``, the first sequence at or after ``BASE_SEQ`` that belongs to it, and takes ``N`` from ``cfg_group_size``.
- A timer counts whole ticks of ``timer_tick``. The tick that follows its start counts as part of one, so a timer expires on the first tick after ``TIMEOUT`` whole ticks, restarts at 1 on that tick, and expires again ``TIMEOUT`` ticks later while its sequence stays incomplete. A timer whose last report still waits holds until the report is taken.
- A hole report is a snapshot taken at expiry. It keeps the sequence and the missing contributors of that moment, and is sent even when the sequence completes or its row is freed before the report is taken.
- A ``hole_pull`` in cycle ``t`` takes the oldest waiting report, counted from the row of ``B``, and gives ``hole_valid`` in cycle ``t+2``, high with that report when one was waiting.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk_core``
     - 640 ps
     - everything except the AXI4-Lite port and its registers
   * - ``clk_axil``
     - 1,280 ps
     - AXI4-Lite port and registers

``clk_axil`` is ``clk_core`` divided by two in the chip's clock controller. It arrives on its own port with rising edges aligned to ``clk_core``, and the two are timed as one synchronous pair. No domain is asynchronous. The two clock ports may differ by up to 10 ps at the engine's pins, so the constraints add 10 ps to the uncertainty of every path between the two clocks (29 ps for setup, 18 ps for hold).

Each domain has its own reset, active low and asynchronous at the pin. Both edges of each reset pass a two-stage synchronizer (``rob_reset_sync``), so a reset takes effect and ends on clock edges. The core domain spans the whole die, which one register cannot drive in a cycle, so every unit and every spine column takes the synchronized reset through one more register of its own. The register block's core side has one too.

.. list-table::
   :header-rows: 1

   * - Logic
     - Path from the pin
     - Takes effect at rising edge
   * - AXI4-Lite registers
     - synchronizer
     - 3rd of ``clk_axil``
   * - engine units, core domain
     - synchronizer, unit register
     - 4th of ``clk_core``
   * - banks
     - synchronizer, column register, bank register in the column, register at the bank's pin
     - 6th of ``clk_core``

Edges are counted from the pin change, and the logic runs again from the same edge after the pin rises. A column sends ``cfg_enable`` to its banks only once their reset has ended, so every bank sees the enable rise. Registers behind the synchronizer use synchronous reset, because ASAP7's scan flip-flops have no asynchronous one. Every ready, valid, credit and link-up output is a register cleared by its domain's reset, so it falls on the edge at which the reset takes effect, on a timed path, and needs no timing exception. The AXI4-Lite ready and valid outputs are also gated by the synchronizer's output register, so they fall one edge earlier. Clock-gate enables are forced on while their domain is in reset, so gated registers take their reset value.

In functional mode a reset pin reaches only the first stage of its synchronizer, which the constraints bound by one core period. The synchronizer's output also passes a gate through which the pin asserts the reset at once while ``test_mode`` is high, so that capture can reset the design. The release still passes both stages. Case analysis holds ``test_mode`` at 0 in functional mode, which blocks that gate, so no other path from a reset pin is timed there.

The configuration registers live in ``clk_axil``. The datapath uses a copy in ``clk_core``, which loads at the end of every core reset and when software writes ``APPLY``. ``ENABLE``, ``GROUP_SIZE`` and ``BASE_SEQ`` are copied only while the copy of ``ENABLE`` is 0, so once the engine is enabled, ``N`` and ``BASE_SEQ`` change only through a core reset. The enabled configuration passes a register at the spine centre and one in every column on its way to the banks. The banks open their rows, and ``ing_link_up`` rises, only after it has reached all eight. Status on its way from the west end to the register block passes two registers, at the centre and at the east end. ``TIMEOUT`` is copied on every ``APPLY``.

A reset of the AXI domain alone returns the AXI port to idle. At its end the registers load back from the core copy, so software reads the configuration in use and traffic continues unchanged. A reset of the core domain alone empties the engine, drops both link-up outputs, keeps the registers and starts again at ``BASE_SEQ``. No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - ``scan_en``, ``test_mode``
   * - ``func``
     - both at speed
     - 0, 0
   * - ``shift``
     - both at 10 ns
     - free, 1

Full scan uses ASAP7 scan flip-flops in 40 chains, and no chain crosses a clock domain. The flow swaps every flip-flop for its scan twin after the floorplan and stitches the chains by location after global placement, so each chain follows the placed cells, and keeps the flip-flops of each clock gate together, so a chain seldom hops between gated branches of the tree. The chain lengths below come from the chain reports of run 7. Clock gates (``ICGx1`` behind ``rob_clock_gate``) take ``scan_en`` on their test enable. The interface gives the chain numbering.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flip-flops
     - Flip-flops in each chain
   * - 0 to 31, four in each bank
     - the bank's 12,188
     - 3,047
   * - 32 to 38
     - the engine's 10,487 in ``clk_core``
     - 1,498 or 1,499
   * - 39
     - the engine's 136 in ``clk_axil``
     - 136

The scan ports stand with the clocks, resets and ``test_mode`` on the north edge at the centre line, on M7. In functional mode the tester holds them still, so the functional constraints give ``scan_in`` and ``scan_out`` a budget of 0 ps outside the engine. In shift mode every port but AXI4-Lite takes 3,000 ps of the 10 ns period outside the engine. The shift mode leaves ``scan_en`` free, so that its budget is timed into every scan flip-flop and clock gate, at the shift edges and at the capture edge alike. The functional mode holds it at 0 but gives it the same 0 ps hold budget, and the flow puts delay cells before each of its ends that misses hold with the case lifted, after the tree and again on the routed wires.

Floorplan
---------

The engine is about twice as wide as tall. The banks stand in two rows of four along an east-west spine that holds the engine's own logic, with the crossbar spread from its west end to its centre. All eight banks share one outline. The north row (B0 to B3, west to east) is mirrored about the horizontal axis and the south row (B4 to B7) is not, so that every bank's pins face the spine.

Bank outline
~~~~~~~~~~~~

You size a bank from its registers, which are counted at scan-flop area, and its macros. The other cells are taken at a mean of 0.10 um2, which lies between the small gates of the library (INVx1 0.044 um2, NAND2xp5 0.058 um2) and the adder and multiplexer cells (AO22x1 0.131 um2, FAx1 0.204 um2).

.. list-table::
   :header-rows: 1

   * - Item
     - Arithmetic
     - Area
   * - flip-flops
     - 12,700 x 0.3645 um2 (SDFHx1, 1.350 x 0.270 um)
     - 4,629 um2
   * - other cells
     - (37,000 - 12,700) x 0.10 um2
     - 2,430 um2
   * - tap cells
     - about 10 per row x 600 rows x 0.029 um2
     - 175 um2
   * - SRAM macros
     - 8 x 16.72 x 84.0 um
     - 11,236 um2
   * - total
     -
     - 18,470 um2
   * - core at 63%
     - 18,470 / 0.63
     - 29,320 um2

A mean of 0.08 or 0.12 um2 for the other cells moves the core to 28,550 or 30,090 um2. The first estimate of 180 x 160 um (28,800 um2) would sit at 64.1%, and this plan first set the outline to 181.44 x 162.00 um (29,393 um2 at an estimated 62.8%).

The flow derives the outline from the synthesized netlist in the same way. It counts every flip-flop at the area of the scan twin that replaces it, adds the macros and the tap cells, and divides by 0.63. The width is fixed at 180.00 um, which with the channel gives the engine a bank pitch on the 0.432 um grid. The core height is rounded up to 2.16 um, on which rows (0.27 um) and M4 tracks (0.048 um) line up, and a margin of 2.16 um surrounds the core. The core height is therefore a multiple of 8 rows, so a mirrored bank presents the same rail order at both edges. The outline follows every synthesis, so it changes with ``LANES``.

.. list-table::
   :header-rows: 1

   * - Outline
     - Bank
     - Core
     - Utilization
   * - plan estimate, 16 lanes
     - 181.44 x 162.00 um
     - 181.44 x 162.00 um
     - 62.8%, estimated
   * - run 1, 16 lanes
     - 180.00 x 177.12 um
     - 175.66 x 172.80 um
     - 63.1%, as placed
   * - as built, 8 lanes
     - 180.00 x 166.32 um
     - 175.66 x 162.00 um
     - 62.4%, planned from synthesis

Run 1 measured the bank taller than the estimate because it holds more registers than the table above lists (13,187 against 12,700 at 16 lanes). In run 7, synthesis gives 6,507 um2 of cells (flip-flops at scan-flop area) and the macros take 11,236 um2. With the tap cells, 63% of that needs 161.74 um of core height over the 175.66 um core width (3,253 sites), which rounds up to 162.00 um (75 steps of 2.16 um). The runs table records the outline of each run.

Inside a bank the eight SRAMs stand in one row along the edge away from the spine. Each ``fakeram_256x128`` has its pins on one long edge, on M4, so the macros are paired with their pin edges facing a shared channel. The flow spreads the four pairs over the core width, which makes each pin channel 10.31 um wide. The band between the SRAM row and the pin edge (78.0 um tall as built, 88.8 um in run 1) holds the lanes, accumulators, read-ahead buffer and result FIFO. The 63% counts the macros, so in run 1 the cells cover only about 41% of the 19,118 um2 left to them. The macros block M1 to M4 only. The shared write data runs along the SRAM row on M6 above the macros, and the read data leaves each pin channel for the band on M5. The bank's pins are on M5 on the spine edge, with the write beat in the west third, the result in the east third, and control and scan in the middle around the clock pin.

Die
~~~

The die follows from the bank outline, the spine and the aspect ratio. The core holds two bank rows and a spine of at least 111 um, rounded up to 2.16 um, inside a margin of 2.16 um. The width is twice the height, rounded up to the 0.432 um grid. The table derives the die from the 166.32 um bank. The floorplan of run 7 has this die and core, with the core from x 2.16 to 896.40 and y 2.16 to 447.12.

.. list-table::
   :header-rows: 1

   * - Item
     - Arithmetic
     - Value
   * - core height
     - 2 x 166.32 + 111 = 443.64, rounded up to 2.16 um
     - 444.96 um (206 steps)
   * - spine
     - 444.96 - 2 x 166.32
     - 112.32 um (416 rows)
   * - height ``H``
     - 444.96 + 2 x 2.16
     - 449.28 um
   * - width ``W``
     - 2 x ``H``, rounded up to the 0.432 um grid
     - 898.56 um (2,080 steps)
   * - core width
     - ``W`` - 2 x 2.16
     - 894.24 um (16,560 sites)
   * - keep-out
     - centre at ``W/3`` = 299.52 um from the east corner
     - x 576.54 to 621.54, y 0 to 45.00
   * - bank pitch
     - 180.00 + 5.328 (channel)
     - 185.328 um, 429 steps of 0.432 um

Run 1, with 16-lane banks 177.12 um tall, had a die of 942.19 x 470.88 um. The first estimate in this plan was 872.86 x 437.4 um, from banks of 181.44 x 162.00 um and a spine of 113.4 um.

The banks stand at the bank pitch from the west edge of the core, so every bank's pins land on M5 tracks. The north row stands on the top of the spine at y 280.80 and the south row on the core edge at y 2.16. The keep-out splits the south row. B4 to B6 stand from the west, and B7 stands one channel east of the keep-out, at 621.54 + 5.328 rounded up to the 0.432 um grid. The origins below are the lower-left corners of the placed outlines.

.. list-table::
   :header-rows: 1

   * - Bank
     - Origin x (um)
     - Origin y (um)
     - Orientation
   * - B0
     - 2.160
     - 280.800
     - mirrored about the horizontal axis (FS)
   * - B1
     - 187.488
     - 280.800
     - mirrored about the horizontal axis (FS)
   * - B2
     - 372.816
     - 280.800
     - mirrored about the horizontal axis (FS)
   * - B3
     - 558.144
     - 280.800
     - mirrored about the horizontal axis (FS)
   * - B4
     - 2.160
     - 2.160
     - as drawn (N)
   * - B5
     - 187.488
     - 2.160
     - as drawn (N)
   * - B6
     - 372.816
     - 2.160
     - as drawn (N)
   * - B7
     - 627.264
     - 2.160
     - as drawn (N)

A channel narrower than 14 um, between two banks or between a bank and the keep-out, holds no rows, because its rows would get no tap cells. Only wires pass through it. The gap from B6 to B7 is 74.45 um and holds the keep-out. It is the one place where two banks stand more than 10 um apart, and the rows west of the keep-out and above it fill the rest of the gap.

.. list-table::
   :header-rows: 1

   * - Channel
     - x (um)
     - y (um)
     - Width (um)
     - Rows
   * - B0 to B1, B1 to B2, B2 to B3
     - 182.16 to 187.49, 367.49 to 372.82, 552.82 to 558.14
     - 280.80 to 447.12
     - 5.33
     - none
   * - B4 to B5, B5 to B6
     - 182.16 to 187.49, 367.49 to 372.82
     - 2.16 to 168.48
     - 5.33
     - none
   * - B6 to the keep-out
     - 552.82 to 576.54
     - 2.16 to 45.00
     - 23.72
     - yes
   * - keep-out to B7
     - 621.54 to 627.26
     - 2.16 to 45.00
     - 5.72
     - none

The north row ends at x 738.14, so the north-east strip from there to the core edge at x 896.40 is 158.26 um wide. South of the spine, B7 ends at x 807.26 and leaves a south-east strip of 89.14 um. The two strips take about a tenth of the die and hold little. In run 7 the north-east strip holds 1,444 of the engine's 53,408 cells, 1,336 of them within 20 um of B3, and the south-east strip holds none. The global route of those layouts loads the engine's layers as follows.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Usage
     - Overflow
   * - M2
     - horizontal
     - 8.47%
     - 0
   * - M3
     - vertical
     - 4.24%
     - 0
   * - M4
     - horizontal
     - 17.42%
     - 0
   * - M5
     - vertical
     - 3.97%
     - 0
   * - M6
     - horizontal
     - 16.76%
     - 0
   * - M7
     - vertical
     - 2.15%
     - 0
   * - total
     -
     - 7.56%
     - 0

The strips hold little because no unit needs them. Egress and retransmit sit in the last 40 um of the spine beside their pins on the east edge, and of the register block only the AXI4-Lite port registers and reset synchronizer are held in the north-east strip under its pins, while the rest follows its logic toward the spine. The layouts of run 7 show no pressure to spread into the strips. Global routing ends with every layer under 18% of its tracks (M4 17.6%, M6 16.8%, 7.6% in all) and no congested edge, its tightest spot (87%) lies in the spine beside column 1, the router leaves 0 violations, and the east ends meet setup at SS. The worst of them, from ``rtx_ready`` to the retransmit valid register, has +9.0 ps in the flow, which its input budget and the hold that its path must keep at FF limit rather than its length.

Spine
~~~~~

The spine holds the engine's own units between the two bank rows. Its horizontal wires run on M2, M4 and M6. M7, the engine's only layer over the banks, runs north and south. Because the crossbar follows the ingress bus east, one copy of the bus passes every cut from the west end to the centre. The busiest cut lies between column 1 and the spine centre, where the return data of columns 0 and 1 runs east to its half register beside column 2 alongside the repeated bus.

.. list-table::
   :header-rows: 1

   * - Wires crossing the cut west of column 2
     - Count
   * - repeated ingress bus, 4 x (256 + 40 + 1)
     - 1,188
   * - credits of the east banks, after the repeater
     - 16
   * - return data of columns 0 and 1, 2 x 257, and four select copies
     - 518
   * - hole reports of columns 0 and 1, 2 x (28 + 8 + 1)
     - 74
   * - pulls, hole pulls, ready flags and drop counts of columns 0 and 1
     - 16
   * - configuration to columns 0 and 1 (enable, ``N``, ``BASE_SEQ``, ``TIMEOUT``, ``SEEN_SEQ``, tick)
     - 78
   * - status from the west end, and the accepted flags for the sequence tracker
     - 8
   * - total
     - 1,898

In run 1 the whole crossbar stood at the centre, where the same cut carried about 2,900 wires, and global placement estimated the spine west of the centre at 1.45 to 1.8 times its horizontal capacity.

.. list-table::
   :header-rows: 1

   * - Layer
     - Pitch
     - Tracks per um
   * - M2
     - 0.036 um
     - 27.8
   * - M4
     - 0.048 um
     - 20.8
   * - M6
     - 0.064 um
     - 15.6
   * - total
     -
     - 64.2

The wires were given 40% of these tracks, because M2 also serves the pin access and rails of the spine's own cells, M6 carries the spine's power straps, and the crossbar's multiplexers need local tracks. At 40% the 1,898 wires need 1,898 / (64.2 x 0.40) = 74 um. The flow keeps the spine at the first estimate of at least 111 um, and the 112.32 um that it gives takes these wires on 26% of the tracks, which leaves room for the engine's own cells. The congestion as routed comes from the global route of the engine level, recorded in the runs table.

Keep-out
~~~~~~~~

The die's thermal and process monitor takes 45 x 45 um on the south edge, with its centre a third of the width in from the east corner (x 576.54 to 621.54, y 0 to 45.00). No cells of the engine go there, and no metal of the engine crosses it except M7 signals. The M8 and M9 straps stop at its edges, and B6 and B7 are fed from the straps around it.

Pins and layers
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins
     - Edge
     - Layers
   * - ingress
     - 1,317
     - west, within the spine (y 168.48 to 280.80)
     - M4 and M6
   * - egress and retransmit
     - 365
     - east, within the spine (y 168.48 to 280.80)
     - M4 and M6
   * - AXI4-Lite
     - 112
     - north, over the north-east strip (x 743.47 to 896.40)
     - M5
   * - clocks, resets, scan, test
     - 86
     - north, at the centre line
     - M7
   * - bank ports
     - 688 for each bank
     - the bank's spine edge, clock pin at its middle
     - M5

The west edge of the spine has 2,340 M4 and 1,755 M6 tracks, so the ingress pins fit on every other track of each layer. The clock, reset, scan and test pins sit above B2, 0.256 um apart outwards from the clock at the centre, and reach the spine on M7. Partitions route on M2 to M6 and the engine on M2 to M7. M8 and M9 carry power only.

Power grid
~~~~~~~~~~

A bank has M1 and M2 rails and M5 and M6 straps, with its supply pins on M6. The engine's own rows get the same rails and straps. The engine has M8 and M9 straps over the whole die and reaches the bank straps through M7. Bumps are taken as one VDD and one VSS pad of 16 um in every 50 x 50 um square on M9, the partial squares at the north and east edges included. The die holds 18 x 9 = 162 such squares, and one pad of each net falls over the keep-out and is left out, which leaves 161 of each. After routing, a grid ECO adds straps that carry power alone and move no signal wire: a VDD and VSS pair of M7 straps along each bank's supply-pin centre line, where sign-off draws the bank's power, two more M8 straps of 2 um a net in every 25 um, and two more M9 straps of 3.2 um under the edges of each bump, so that a bump feeds the grid over its whole width (run 6).

The specification allows a static IR drop of 3% per rail. In a hierarchy the drops of the two levels add, so the budget is shared out as follows.

.. list-table::
   :header-rows: 1

   * - Level
     - Path
     - Share
     - At 0.63 V
   * - engine
     - bumps to the bank supply pins
     - 2%
     - 12.6 mV
   * - bank
     - supply pins to the cells and macros
     - 1%
     - 6.3 mV
   * - total
     -
     - 3%
     - 18.9 mV

The specification assumes 3 mW for each payload SRAM. The typical-only ``fakeram_256x128`` Liberty already gives more, from 1.345 pJ on each clock edge and 128.9 uW of leakage (2 x 1.345 pJ x 1.5625 GHz + 0.13 mW = 4.33 mW). The grid is sized for 4.33 mW, which is the harder case, and no SRAM power is added on top of the Liberty's in sign-off. At 0.63 V a macro draws 6.9 mA, the eight of a bank 55 mA (38 mA at 3 mW), and the 64 of the engine 440 mA, or about 2.7 mA per VDD bump before any logic. These SRAM figures, and every IR drop that includes them, are estimates because the view has no SS or FF corner. The logic power comes from the sustained workload's activity, and the drop at each level from sign-off IR drop at both levels, recorded in the runs table.

Clock tree
~~~~~~~~~~

``clk_core`` enters at the north edge on the centre line and reaches the spine centre on M7. The engine tree starts there and reaches the eight bank clock pins and the engine's register groups (ingress, allocator and credit check at the west end, crossbar slices and spine pipelines along the spine, egress and retransmit at the east end). Each bank's own tree is balanced to one insertion delay, and the engine tree matches it at its own port registers. Registers on port paths lie within 30 ps of their mean arrival at every corner, at both levels. ``clk_axil`` has its own tree to the north-east strip, balanced to ``clk_core`` at the registers that cross between the two. Clock slew at the typical corner is held to 60 ps. The insertion delay and skew as built come from placed timing of both levels, recorded in the runs table.

Timing budget
-------------

One cycle
~~~~~~~~~

A stage is budgeted against what a 640 ps cycle leaves for logic and wire at SS. The SS Liberty of SDFHx1 gives 92 to 94 ps from clock to output at 30 ps of clock slew and 2 fF, and 103 to 106 ps at 40 ps and 2.9 fF. Its setup is 33 to 41 ps for data slews of 40 to 80 ps.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - period
     - 640
   * - SDFHx1 clock to output
     - -94
   * - SDFHx1 setup
     - -38
   * - setup uncertainty
     - -19
   * - clock OCV (5% of about 370 ps of unshared clock path on each side)
     - -37
   * - left
     - 452
   * - after the 5% data derate (452 / 1.05)
     - 430

Derating the clock to output as well leaves 426 ps. A long spine leg is repeated on M6 with strong buffers, at about 45 ps per 100 um with the platform's wire RC, so 430 um takes about 195 ps. A 4-to-1 selection of the beat, driven by one of the four select copies, is taken at 110 ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Path
     - Estimate
     - Margin
   * - edge 0 to 1, east banks
     - ingress port register to the repeater, about 290 um, no logic
     - 150 ps (130 wire, 20 driver)
     - 280 ps
   * - edge 0 to 1, west banks
     - ingress port register to the stage register of column 1, up to about 215 um, 4-to-1 selection
     - 230 ps (100 wire, 20 driver, 110 selection)
     - 200 ps
   * - edge 1 to 2
     - repeater to the output register of column 3 at the centre, about 200 um, 4-to-1 selection
     - 220 ps (90 wire, 20 driver, 110 selection)
     - 210 ps
   * - edge 2 to 3
     - output register of column 3 to the bank input register of B3 or B7, about 165 um along the spine and 57 um across it
     - 150 ps (100 wire, 20 driver, 30 inside the bank)
     - 280 ps
   * - edge 3 to 4
     - bank input register to SRAM write register, 28-bit window compare, one of 1,024 mask bits, pair and address
     - 300 ps
     - 130 ps
   * - edge 4 to 5
     - SRAM write register to four pairs across 154 um, SRAM setup 50 ps x 1.1 in place of 38 ps
     - 130 ps (110 wire, 17 extra setup)
     - 300 ps
   * - SRAM read
     - clock to output 218 ps x 1.1 = 240 ps in place of 94 ps, then 145 um of wire and the pair multiplexer into the read register
     - 450 ps of 640 (240 + 68 + 47, then 38 + 19 + 37)
     - 190 ps
   * - lane adder
     - one of the four FP32 adder stages in the accumulator ring
     - 200 to 250 ps
     - 180 to 230 ps
   * - allocator
     - request counts less credits in flight, round robin for each bank and each port, banks with an incomplete next sequence first in three of the four choices, at the west end
     - 300 ps
     - 130 ps
   * - spine legs
     - pull, return bus, status and configuration, at most about 430 um (a column's return register to its half register) and one merge gate
     - 240 ps
     - 190 ps

Each estimate is a sum of gate and wire delays by hand, and every SRAM figure rests on the typical-only view. Hold is checked at FF with 8 ps of uncertainty (18 ps between the two clocks). The slack of each stage as placed comes from placed timing of both levels, recorded in the runs table.

Bank port budgets
~~~~~~~~~~~~~~~~~

Every bank input is driven from an engine register in the spine, and every bank output is captured by one. The worst input is the beat from the output register of column 3 at the centre to B3 or B7. The worst output leg is from a bank pin to its tap register in the spine, at most 150 um. The budgets count from the mean clock arrival at the port registers, which the engine tree matches at both levels. Each output is loaded with 20 fF, the engine's wire to its first repeater or spine register. Run 3 measured 18.4 fF on a result pin, and the first bank build, loaded with 5 fF, had left a 297 ps slew there.

.. list-table::
   :header-rows: 1

   * - Bank pins
     - Budget
     - Engine side, worst
     - Bank side, worst
   * - inputs, maximum delay
     - 400 ps
     - 94 + 100 + 20 = 214 ps, 225 derated, 244 with half the OCV, 156 ps margin
     - 240 ps left, needs 42 (pin to register) + 38 + 19 + 19 = 118 ps, 122 ps margin
   * - outputs, maximum delay
     - 400 ps
     - 68 (150 um) + 25 (merge gate) derated to 98, + 38 + 19 + 19 = 174 ps, 226 ps margin
     - 240 ps left, needs 99 (clock to output) + 42 (register to pin) + 19 = 160 ps, 80 ps margin
   * - inputs, minimum delay
     - 25 ps
     - the spine register's clock to output, at least 26.8 ps at FF for SDFHx1, less 5%
     - hold is fixed in the bank
   * - outputs, minimum delay
     - 0 ps
     - hold is fixed in the engine
     -

These are the budgets of the bank's own constraints and of ``signoff/rob_bank.toml``. The budgets of the engine's ports are the specification's, and the integration notes list them.

Cell count
----------

The plan gives 8 x 37,000 + 28,500 = 324,500 synthesized cells at 16 lanes. ``LANES`` is the sizing parameter, 16 planned and 8 to 16 accepted. It must divide the 16 elements of a beat, so only 8 and 16 are possible. It is a constant of ``rob_pkg``, because the bank is instantiated without parameter overrides. At 16 lanes a bank drains one beat per cycle, so the engine empties a window after a retransmission at twice the ingress rate. At 8 lanes it only keeps pace.

``LANES`` is set to the value whose total as placed over both levels comes nearest 320,000 cells. The count as placed is taken after placement and its repair, so it includes the port and repair buffers but not the clock tree or hold cells, and it leaves out taps and fillers, which carry no function (``make count-cells``). Each level's locked ``cells`` (74,000 and 57,000) is twice its own estimate and only guards synthesis.

The first placement (run 1) counted 386,316 cells over both levels at 16 lanes, 21% over 320,000. A lane took about 1,290 cells at 16 lanes and 1,570 at 8 in its own synthesis, so 8 lanes take about 8,000 cells off each bank and bring the estimate to about 322,000. ``LANES`` is therefore 8. A bank then drains 0.5 beat per cycle, which keeps pace with ingress but leaves no headroom after a retransmission. The sustained workload of the testbench still reached ``ingress_rate_pct`` 99.53 at ``N`` = 8 in run 1, and the one-bank run measured a drain rate of 0.500.

At 8 lanes, run 7 counts 322,657 cells as placed over both levels, 0.8% over 320,000. Its final layouts hold 343,000 (53,408 + 8 x 36,199), 7% over, because the clock trees, the port buffers and the hold and timing repair that follow placement add about 20,300 cells, of which 15,400 are hold buffers (7,407 in the engine and 1,003 in each bank). Run 12 counts 324,530 as placed and 342,330 in its final layouts (50,778 + 8 x 36,444), with 4,574 hold buffers in the engine. ``LANES`` is at its floor, so the planned size of the design is the measured one: about 323,000 cells as placed and 342,000 in the final layouts. Synthesis counts below leave out the SRAM macros and the bank instances.

.. list-table::
   :header-rows: 1

   * - Count
     - Estimate
     - Measured
   * - bank, synthesized, 16 lanes
     - 37,000
     - 41,359 (run 1)
   * - bank, synthesized, 8 lanes
     -
     - 33,114 (run 7)
   * - engine level, synthesized
     - 28,500
     - 26,979 (run 1, crossbar at the centre), 31,084 (run 7)
   * - both levels, as placed, 16 lanes
     - 320,000 (target)
     - 386,316 (run 1)
   * - both levels, as placed, 8 lanes
     - about 322,000, from run 1
     - 323,574 (run 6), 322,657 (run 7), 324,530 (run 12), 325,747 (run 13), 327,374 (run 14)
   * - both levels, final layouts, 8 lanes
     -
     - 346,155 (run 6), 343,000 (run 7, 53,408 + 8 x 36,199), 342,330 (run 12, 50,778 + 8 x 36,444), 346,053 (run 13, 51,613 + 8 x 36,805), 347,041 (run 14, 51,513 + 8 x 36,941)

Sign-off names
--------------

.. list-table::
   :header-rows: 1

   * - Item
     - Names
   * - levels
     - ``rob_engine``, ``rob_bank``
   * - configurations
     - ``signoff/rob_engine.toml``, ``signoff/rob_bank.toml``
   * - modes
     - ``func``, ``shift``
   * - clocks
     - ``clk_core``, ``clk_axil``
   * - port prefixes
     - ``ing_``, ``egr_``, ``rtx_``, ``s_axil_``, ``scan_``
   * - workload figure
     - ``FIGURE ingress_rate_pct``, accepted ingress beats as a share of four per cycle, at least 99, the lowest of the ``workload`` run's seeds

The project's own scripts measure what sign-off does not: utilization, channel widths, the keep-out, the SLVT share (at most 28% of cells), pin sides, bank orientation, scan chains, the fixed latencies, port register skew, insertion delay, the cells as placed over both levels and flat timing across both levels.
