Bangweulu-ROB interface
=======================

Bangweulu-ROB takes beats of BF16 packets from four ingress ports, holds them until every contributor of a sequence has arrived, sums each sequence in FP32 in ascending contributor order and sends the BF16 result on one egress port in strict sequence order. Sequences that stay incomplete past a timeout are reported on the retransmit port. This page specifies what you see at the ports and registers. Internal structure is in the design plan.

All numbers of cycles are core cycles (``clk_core``, 640 ps) unless a line says otherwise. Sequence numbers are 28 bits wide and compared in serial arithmetic modulo 2^28: ``a`` is at or below ``b`` when ``(b - a) mod 2^28 < 2^27``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk_core``
     - in
     - Core clock, 1.5625 GHz. Every port except AXI4-Lite is timed to it.
   * - ``clk_axil``
     - in
     - AXI4-Lite clock, ``clk_core`` divided by two, rising edges aligned with ``clk_core``.
   * - ``rst_core_n``
     - in
     - Core domain reset, active low, asynchronous at the pin.
   * - ``rst_axil_n``
     - in
     - AXI4-Lite domain reset, active low, asynchronous at the pin.

Both edges of each reset are synchronized to its own clock by two flip-flops. Each unit of the core domain takes the synchronized reset through one more register of its own, because the core domain spans the whole die. Counting the rising edges of the domain's clock after the pin changes, the reset takes effect at the fourth edge after the pin falls in the core domain and at the third in the AXI domain, and the logic runs again from the same edge after the pin rises. Hold each reset low for at least four cycles of its clock. From the edge at which the reset takes effect until the logic runs again, every ready, valid, credit and link-up output of that domain is 0, so no port accepts a transfer. The AXI4-Lite outputs already fall one edge earlier. A transfer whose handshake completed before the reset took effect is processed as usual until the reset takes effect, and then meets the same fate as every other state of the domain (see Resets of one domain).

Ingress
-------

Four credit-based streams, one for each port ``p`` from 0 to 3.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``ing_valid[p]``
     - 4
     - in
     - A beat is presented on port ``p``
   * - ``ing_data[256p+255:256p]``
     - 1024
     - in
     - Beat data, element ``i`` (BF16) in bits ``16i+15:16i``
   * - ``ing_desc[40p+39:40p]``
     - 160
     - in
     - Descriptor ``{contributor[7:0], sequence[27:0], beat[3:0]}``
   * - ``ing_req[24p+3b+2:24p+3b]``
     - 96
     - in
     - Beats that port ``p`` holds for bank ``b`` beyond the credits it has received, saturating at 7
   * - ``ing_credit[8p+b]``
     - 32
     - out
     - One credit for port ``p`` and bank ``b``
   * - ``ing_link_up``
     - 1
     - out
     - The engine is enabled and takes beats

Bank ``b`` of a beat is ``sequence mod 8``. A credit on ``ing_credit[8p+b]`` in cycle ``t`` allows port ``p`` to present exactly one beat for bank ``b`` with ``ing_valid[p]`` high in cycle ``t+2``. A credit is bound to that cycle and is never stored. In each cycle the engine issues at most one credit to each port and at most one credit for each bank.

A port updates its request count at the same edge at which it captures a credit, so ``ing_req`` in cycle ``t+1`` and later no longer counts a beat whose credit was at the pins in cycle ``t``. The engine's allocator relies on this cycle. A port reports a new beat for bank ``b`` by raising its count in any cycle.

A count above zero is therefore owed a credit, since a count in cycle ``t`` already excludes every credit issued before ``t``. The engine issues no credit that the count does not owe. While ``ing_link_up`` is 1, the engine bounds the wait of every pair. When the count of port ``p`` for bank ``b`` is above zero in cycle ``t``, the engine issues a credit on ``ing_credit[8p+b]`` in one of the cycles ``t`` to ``t+37``, unless the count falls to zero or ``ing_link_up`` falls first. The bound holds whatever the other pairs request. It comes from the allocator, which gives each port the first choice of banks in every fourth cycle and, in those turns, moves that port's bank priority one bank past the bank it takes. A requesting bank is therefore reached within eight turns (28 cycles after the first). The count takes 3 cycles from the pins to the first choice, the first turn can be 3 cycles later, and the credit reaches the pins 3 cycles after the choice, which gives 3 + 3 + 28 + 3 = 37 cycles.

The engine drops a beat, and counts it in ``DROP_INGRESS``, when ``ing_valid[p]`` is high in a cycle for which port ``p`` holds no credit, or when the beat's bank differs from the bank that the credit names. Beats presented while ``ing_link_up`` is 0 are dropped without being counted. A credit that is not used is lost without effect.

``ing_link_up`` is 0 while the core domain is in reset and until the engine is enabled (``CONTROL``). While it is 0 every ``ing_credit`` bit is 0 and beats are dropped. When ``ing_link_up`` falls, the port discards its credits and request counts. It reports its queues again once the link rises.

Window and slots
----------------

``B`` is the next sequence that egress will send. It starts at ``BASE_SEQ`` when the engine is enabled. A beat is accepted into the window when all of the following hold, and is otherwise dropped and counted in ``DROP_BANK``:

- its sequence ``q`` satisfies ``(q - B) mod 2^28 < 64``
- its contributor is below the group size ``N``
- the slot (contributor, sequence) does not yet hold this beat index
- the sequence is not yet complete

A slot is complete when all 16 beats of its packet have been accepted. A sequence is complete when the slots of contributors 0 to ``N-1`` are complete. Beats of one packet may arrive in any order, interleaved with other packets and on any port. The first copy of a beat is kept and later copies are dropped, so a duplicate before, during or after the reduction of its sequence changes no result.

When ``B`` advances, sequence ``B+64`` enters the window with an empty slot set. A beat for that sequence presented 8 or more cycles before ``egr_valid`` of beat 15 of ``B`` is dropped, and one presented later is judged by the window rules. Its slot is complete only once all 16 beats have been accepted after the sequence entered the window, so a packet that was cut at the window edge stays incomplete until it is sent again.

Reduction
---------

For each element position ``i`` of each beat index ``k``, the result is computed from the contributors' elements ``x0 .. x(N-1)`` as follows:

1. ``acc`` is the exact FP32 value of ``x0``.
2. For ``c`` from 1 to ``N-1``, ``acc`` becomes the IEEE 754 binary32 sum of ``acc`` and the FP32 value of ``xc``, rounded to nearest even. Subnormal inputs and results are kept, never flushed.
3. The result is ``acc`` rounded to BF16, to nearest even. A finite value that rounds past the largest BF16 value becomes infinity of its sign. Every NaN becomes ``0x7FC0``.

The sum of two equal values of opposite sign is +0, and the sum of two negative zeros is -0, as IEEE 754 gives in this rounding mode. The order of additions never changes, so a result is bit-identical however its packets arrived.

Egress
------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``egr_valid``
     - 1
     - out
     - A result beat is presented
   * - ``egr_data``
     - 256
     - out
     - Result element ``i`` (BF16) in bits ``16i+15:16i``
   * - ``egr_desc``
     - 40
     - out
     - ``{8'h00, sequence[27:0], beat[3:0]}``
   * - ``egr_credit``
     - 1
     - in
     - One credit returned by the replication stage
   * - ``egr_link_up``
     - 1
     - out
     - The core domain is out of reset

The engine sends results in strict sequence order, starting at ``BASE_SEQ`` and advancing by one modulo 2^28, with the beats of each sequence in order 0 to 15. A beat is valid for one cycle. Each beat takes one credit, and the engine sends no beat without one. After a reset of the core domain the engine holds no credits.

``egr_link_up`` rises at most 8 cycles after the core domain leaves reset and falls when the core reset takes effect. While it is 0, ``egr_valid`` is 0 and ``egr_credit`` is ignored. When ``egr_link_up`` rises, the replication stage grants one credit for each free entry of its buffer. An entry that still holds a beat from before the reset gives its credit when that beat leaves. The replication stage never holds more credits out than it has free entries. The engine counts at most 255 credits, so never hold more than 255 credits out. A credit is held from the engine's pull until it returns. The engine's share of that loop, from an ``egr_credit`` pulse at its pins to ``egr_valid`` of the beat that the credit allows, is at most 12 cycles. With 16 credits the engine sends one beat per cycle when the replication stage returns each credit at most 4 cycles after the beat, so it must grant at least 16 credits and meet that return time.

Timeouts and retransmit requests
--------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``rtx_valid``
     - 1
     - out
     - A retransmit request is presented
   * - ``rtx_data``
     - 64
     - out
     - ``{sequence[27:0], missing[7:0], bank[2:0], 25'b0}``, sequence in bits 63:36
   * - ``rtx_ready``
     - 1
     - in
     - The control-packet injector takes the request

``rtx_valid`` and ``rtx_ready`` follow the valid and ready rule of AXI. A request is transferred at a rising edge where both are high, and once ``rtx_valid`` is high it and ``rtx_data`` stay unchanged until that edge.

After every transfer ``rtx_valid`` is low for at least one cycle, so the port carries at most one request every two cycles. The engine loads its request register only while ``rtx_valid`` is low, and ``rtx_ready`` reaches no register but ``rtx_valid``. Requests are rare, one per expired sequence, and the 8-entry report queue behind the port absorbs a burst.

The engine records ``SEEN_SEQ``, the highest sequence of any beat presented with a matching credit on any port, whether or not the window accepts it. Only a sequence ``q`` that lies ahead of ``SEEN_SEQ`` by less than 2^27 raises it. Beats of one cycle are each compared with ``SEEN_SEQ`` as it stood before that cycle, and the one farthest ahead that raises it is taken. When the engine is enabled, ``SEEN_SEQ`` starts at ``BASE_SEQ - 1``.

Each sequence in the window has a timer. The timer starts when the sequence is in the window and is at or below ``SEEN_SEQ``, so a sequence that no contributor has reached is never reported. A started timer runs until its row is freed. It counts ticks of 16 cycles. When it reaches ``TIMEOUT`` ticks while the sequence is incomplete, the engine queues a hole report and restarts the timer. ``TIMEOUT`` of 0 stops further expiries, and reports of earlier expiries are still sent. An ``APPLY`` keeps every timer's count, and the timers hold their counts while ``TIMEOUT`` is 0. A report names the sequence, its bank, and in ``missing`` bit ``c`` set for each contributor ``c`` below ``N`` whose slot is incomplete. When the report queue is full, an expired sequence waits and is reported as soon as there is room. The order of reports from different banks is free. A report is a snapshot taken when the timer expires, so a sequence that completes, or is sent, while its report waits is still reported with the contributors that were missing at expiry.

Note these consequences for the contributors and the injector:

- ``missing`` names every contributor below ``N`` whose slot was incomplete, including one that has not yet sent that sequence. A contributor ignores a request for a packet that it has not sent.
- A beat counts toward its slot only from its SRAM write, five cycles after the ingress port register, so a request may name a contributor whose last beat was presented just before.
- A request may name a sequence that egress has already sent. Beats sent again in reply are dropped by the window.
- Only sequences at or below ``SEEN_SEQ`` are reported. If every beat at and beyond a sequence is lost, as at the end of a stream, no request comes, and the contributors must recover by their own timeout.

The first report of a sequence comes between ``16 * TIMEOUT`` and ``16 * (TIMEOUT + 1) + 176`` cycles after the later of two events: the sequence entering the window, and the first beat at or beyond it being presented with a credit. The upper bound holds while ``rtx_ready`` is high and ``TIMEOUT`` keeps one value of 18 or more, from the event until the report, whatever happened before. With a smaller ``TIMEOUT``, the older sequences of a bank can report again ahead of a first report for several timeouts after a time with ``rtx_ready`` low, so no bound is given. While ``rtx_ready`` is low, reports wait as described above. The bound is derived in Bangweulu-ROB design plan, section Egress, timeouts and retransmit.

Registers
---------

The AXI4-Lite port is a slave with 12-bit byte addresses and 32-bit data, timed to ``clk_axil``. Address bits 1:0 are ignored, so a byte address selects the register that holds it. ``s_axil_awprot`` and ``s_axil_arprot`` are ignored. Byte strobes are honoured. The engine accepts one write and one read at a time, and each can be accepted in the same cycle. Writes and reads to an address outside the table get the response SLVERR (``2'b10``), and reads return 0 there. All others get OKAY. Writes to read-only registers are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x524F4201``
     - Engine identifier and version
   * - ``0x004``
     - ``CONTROL``
     - RW
     - 0
     - Bit 0 ``ENABLE``. Bit 1 ``APPLY``, write 1 to copy the configuration to the core, reads 0.
   * - ``0x008``
     - ``GROUP_SIZE``
     - RW
     - 4
     - Bits 3:0 ``N``, contributors per sequence. A write whose bits 3:0 lie outside 4 to 8 is ignored. Bits 31:4 are ignored.
   * - ``0x00C``
     - ``BASE_SEQ``
     - RW
     - 0
     - Bits 27:0, first sequence after the engine is enabled
   * - ``0x010``
     - ``TIMEOUT``
     - RW
     - 1024
     - Bits 15:0, timeout in ticks of 16 core cycles, 0 for none
   * - ``0x014``
     - ``STATUS``
     - RO
     - see fields
     - Bit 0 enabled in the core, bit 1 ``ing_link_up``, bit 2 ``egr_link_up``
   * - ``0x018``
     - ``NEXT_SEQ``
     - RO
     - 0
     - Bits 27:0, ``B``
   * - ``0x01C``
     - ``SEEN_SEQ``
     - RO
     - 0
     - Bits 27:0, highest sequence presented
   * - ``0x020``
     - ``DROP_BANK``
     - RO
     - 0
     - Beats dropped by the window rules
   * - ``0x024``
     - ``DROP_INGRESS``
     - RO
     - 0
     - Beats dropped for want of a matching credit
   * - ``0x028``
     - ``HOLE_REPORTS``
     - RO
     - 0
     - Retransmit requests transferred
   * - ``0x02C``
     - ``RESULTS``
     - RO
     - 0
     - Sequences sent on egress

The counters are 32 bits wide, wrap, and are cleared by a core reset. ``NEXT_SEQ``, ``SEEN_SEQ`` and the counters read 0 while the engine is not enabled after a core reset. ``STATUS``, ``NEXT_SEQ``, ``SEEN_SEQ`` and the counters show the engine's state of at most 24 cycles before the read address is accepted, and ``NEXT_SEQ`` can advance up to 24 cycles before beat 15 of ``B`` leaves on egress.

Configuration and enable
~~~~~~~~~~~~~~~~~~~~~~~~

The registers live in the AXI domain. The core works from its own copy, which is loaded at the end of every core reset and whenever software writes ``APPLY``. ``ENABLE``, ``GROUP_SIZE`` and ``BASE_SEQ`` are copied only while the core copy of ``ENABLE`` is 0. Once the engine is enabled they change only through a core reset, so every sequence is summed with the same ``N``. ``TIMEOUT`` is copied on every ``APPLY`` and takes effect for every timer at its next tick.

To start the engine, write ``GROUP_SIZE``, ``BASE_SEQ`` and ``TIMEOUT``, then write ``CONTROL`` with ``ENABLE`` and ``APPLY`` set (``0x3``). ``ing_link_up`` rises once the configuration has reached every bank, at most 64 cycles after the write response. Clearing ``ENABLE`` later has no effect until the next core reset.

When a write and a read of the same register are accepted in the same cycle, the read returns the value from before the write. A read whose address is accepted after both halves of a write returns the written value.

Resets of one domain
~~~~~~~~~~~~~~~~~~~~

A reset of the core domain alone empties the engine. Held beats, results, queued hole reports, egress credits, ``SEEN_SEQ`` and the counters are lost, and both link-up outputs fall. The registers keep their values. At the end of the reset the core copy is loaded from the registers, so an engine that was enabled starts again at ``BASE_SEQ`` without any register access, and it raises ``ing_link_up`` at most 64 cycles after the core domain leaves reset. A retransmit request that was presented and not yet transferred is withdrawn.

A reset of the AXI domain alone returns the AXI port to idle. A transaction in progress is lost, as the master is reset with it, and so is a register write that was not applied, because the registers reload from the core copy. At the end of the reset the registers load back from the core copy, so software reads the configuration in use, and traffic continues unchanged.

If one domain is still in reset when the other's reset ends, the registers and the core copy take the reset values of the table, and software configures the engine again.

An access that starts in the first cycle after a reset pin rises is accepted once the domain's logic runs again, at the edge given above or later.

Test
----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``scan_en``
     - 1
     - in
     - Shift enable of every scan chain, and test enable of every clock gate
   * - ``test_mode``
     - 1
     - in
     - While high, a falling reset pin clears the AXI4-Lite ready and valid outputs at once and the core domain's ready, valid, credit and link-up outputs at the second edge of ``clk_core``. The release still passes the synchronizer.
   * - ``scan_in``
     - 40
     - in
     - Chain inputs
   * - ``scan_out``
     - 40
     - out
     - Chain outputs

Chains 0 to 31 run through the banks, four to a bank (chain ``4b + c`` is chain ``c`` of bank ``b``). Chains 32 to 38 hold the engine's core-domain registers and chain 39 its AXI-domain registers. Scan flip-flops of ASAP7 have an inverting output, so a chain may invert the data that passes through it. In functional use hold ``scan_en`` and ``test_mode`` at 0.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two beats for one bank in one cycle
     - Cannot occur, as the engine issues one credit per bank and cycle.
   * - Second copy of a beat before its sequence is complete
     - Dropped and counted. The first copy stays.
   * - Copy of a beat during or after reduction
     - Dropped and counted. The result is unchanged.
   * - Beat for ``B+64`` while ``B`` is being sent
     - Dropped if presented 8 or more cycles before ``egr_valid`` of beat 15 of ``B``, otherwise judged by the window rules. The slot completes only with all 16 beats accepted after entry.
   * - Credit issued and core reset taking effect before the beat arrives
     - The beat is dropped.
   * - Write and read of one register in one cycle
     - The read returns the old value.
   * - ``APPLY`` during traffic
     - ``TIMEOUT`` changes at the next tick. ``ENABLE``, ``GROUP_SIZE`` and ``BASE_SEQ`` wait for a core reset.
   * - Write to ``GROUP_SIZE`` outside 4 to 8
     - Ignored, response OKAY.
   * - Hole reports of several banks at once
     - All are sent, order free.
   * - Sequence completing while its report waits
     - The report is still sent, with the contributors missing at expiry.
