Bangweulu-ROB models
====================

The ordering and replay rules of the engine were checked with two Murphi models before the RTL was written, and a Python model gives the bit-exact results that the testbench compares against. The message model follows contributors, the network, the window, hole reports and egress. The bank pipeline model follows one ``rob_bank`` cycle by cycle through the contract in the design plan's section "Bank partition ports". Both check the same four properties:

.. list-table::
   :header-rows: 1

   * - Property
     - Meaning
   * - Ownership
     - A slot is written only by its own contributor's beats of the sequence that its row holds, and each beat index only once.
   * - Data
     - A result is summed from exactly the beats of its sequence, every contributor and beat once, in ascending contributor order.
   * - Order
     - Results leave strictly in sequence order, with their beats in order.
   * - Progress
     - From every reachable state a further result can leave, given retransmission.

Running the models
------------------

``make model`` checks both models as specified and ``make model-faults`` checks that each seeded fault below is found. Neither runs in CI. Both install the ``rumur`` package with ``apt-get`` when it is missing, generate the verifier in ``build/model/``, compile it with ``-O2 -mcx16`` and run it on two threads with a limit of 300 s. A run that exceeds the limit, or that fails to generate or compile, fails. A failed liveness property does not change the verifier's exit code, so the script reads its summary. You can change the thread count and the limit with ``MODEL_THREADS`` and ``MODEL_LIMIT``.

``make model-test`` runs the reference model's self-test and its pytest suite, and installs ``numpy`` and ``pytest`` with ``pip`` when they are missing.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Time
     - Result
   * - ``rob_messages``
     - 6,875,494
     - 134 s
     - no error
   * - ``rob_bank_pipe`` (hole path on, safety)
     - 681,220
     - 133 s
     - no error
   * - ``rob_bank_pipe_progress`` (hole path off, progress)
     - 55,546
     - 11 s
     - no error

Times are for the verifier alone on two threads of a shared machine. Generating and compiling the three verifiers adds about 40 s, so ``make model`` takes about 5 minutes 20 seconds.

Message model
-------------

``model/murphi/rob_messages.m`` has two contributors (``N = 2``), two banks with one row each, so a window of two sequences, and packets of two beats. Contributors send their packets in sequence order, one beat at a time, into a network that holds one beat. The network can lose or deliver that beat. A contributor may stop at the first sequence beyond the window, or run far ahead, after which its later sequences are all dropped beyond the window. It then sends only beats far ahead, which raise ``SEEN_SEQ``, and retransmissions. Each bank row has its beat masks and an SRAM word for every slot that holds the sequence of the beat written into it. A word is undefined until it is written, so summing an unwritten word is an error.

A timer runs for every incomplete row at or below ``SEEN_SEQ`` and may expire at any time. An expired row queues a hole report (sequence and missing bitmap) when the one-entry queue is free. The retransmit request then makes each named contributor resend any beats of that packet, in any order and as often as it likes, until it stops, which also gives every kind of duplicate. The sequencer sends the result of ``B`` when the row of ``B`` is complete, frees the row for ``B + 2`` and advances ``B``.

A report for a sequence that no contributor has reached, a report without a missing contributor, a slot written twice and a result out of order are errors.

The first version held absolute sequence numbers modulo 8, two beats in flight and a separate expired state per row. It had passed 109 million states after 30 minutes and was stopped. The model was then cut down to the form above. Sequences are held as offsets from ``B``, which removes ``B`` itself from the state. Beats, reports and requests that fall two sequences behind ``B`` are dropped, which stands for a network lifetime far below half the sequence space. The serial arithmetic on 28-bit sequence numbers, including the wrap at 2^28, is covered by the reference model's tests instead.

The model leaves out:

- a second beat in flight, so reordering comes only from loss and retransmission,
- group sizes above two, contributors at or above ``N``, and configuration changes,
- credits, ports and the crossbar, since a beat reaches its bank as one step,
- resets of either domain,
- timer values, which are replaced by expiry at any time,
- element values, which the reference model covers.

Bank pipeline model
-------------------

``model/murphi/rob_bank_pipe.m`` is one bank at its pins with two rows, two contributors and packets of two beats in two SRAM pairs. Each rule firing is one clock edge. The engine side may present one beat per cycle for any contributor, beat and sequence from the oldest row to the first beyond the window, may pull a result, and may pull a hole report. The model leaves out ``next_incomplete``, which only orders the engine's allocator. The model holds these tables and registers:

.. list-table::
   :header-rows: 1

   * - Stage
     - Content
     - Timing
   * - Input register
     - valid, contributor, sequence, beat
     - edge 3
   * - Window check and write register
     - row, contributor, beat, sequence; duplicate when the mask table or the write register holds the beat
     - edge 4
   * - SRAM write and mask update
     - word written with its descriptor, mask bit set
     - edge 5
   * - Completion
     - row complete when its masks are full
     - one edge after the mask table
   * - Reduce queue
     - next sequence to reduce, strictly in sequence order
     -
   * - Read-ahead buffer
     - two entries, each read from a pair with no ingress write in that cycle
     - read data register one edge after the SRAM read
   * - Lanes and rounding
     - one contributor beat per cycle in lane order, result to a rounding register
     - one edge each
   * - Result FIFO
     - two beats, one result, with a reservation count for results in the lanes
     -
   * - Pull port
     - ``pull`` registered, head popped into ``rd_data``
     - ``rd_valid`` at ``t + 2``
   * - ``result_ready``
     - a whole result at the head, none of it pulled
     - registered
   * - Row free
     - after the last pop of a result, masks cleared, SRAM words undefined, pending report cleared
     - edge of the last pop
   * - Timers and hole reports
     - pending flag per row, oldest pending row taken on ``hole_pull``
     - ``hole_valid`` at ``t + 2``

The scaled sizes keep the real ratios where they matter: the result FIFO holds exactly one result, as 16 beats do in the bank, and a beat group is one beat, so the adder loop is one cycle as four beats are with four adder stages. The engine side pulls only after it has seen ``result_ready`` and then sends exactly two pulls, with any gaps. ``SEEN_SEQ`` rises with every beat presented, and a beat beyond the window stands for beats that other banks receive.

A pull from an empty result FIFO, a beat written into another sequence's row or into a row as it frees, a slot written twice, a beat summed out of order or from another sequence, a result FIFO overflow, a result beat out of order, a report for a sequence no contributor has reached and a report without a missing contributor are errors.

The hole report path only reads the window tables and stalls nothing, so progress is checked with it switched off (``HOLES=false PROGRESS=true``) and the safety properties with it on. With both on, the run took about ten minutes for 681,220 states, most of it proving progress.

The model leaves out enabling the window at ``cfg_base_seq``, resets, the ``drop`` pulse, contributors at or above ``N``, the timer tick count (a timer may expire in any cycle), and element values.

Seeded faults
-------------

Each model has a ``VARIANT`` constant that puts back one fault. ``make model-faults`` checks that every one is found, and takes about 7 minutes. The state counts at which a fault is found vary from run to run, because two threads share the search.

.. list-table::
   :header-rows: 1

   * - Run
     - Fault
     - Found as
   * - ``rob_messages_fault1``
     - a slot is complete when its last beat arrives, as in the first plan
     - read of an unwritten word in the sum, after 838 states
   * - ``rob_messages_fault2``
     - a timer starts when its row enters the window
     - report for a sequence no contributor reached, after 2 states
   * - ``rob_messages_fault3``
     - a request for a packet that the contributor has not sent is an error
     - request for a sequence the contributor has not sent, after 20 states
   * - ``rob_messages_fault4``
     - contributors never run beyond the first sequence past the window
     - deadlock, after 1,568,888 states in 10 s
   * - ``rob_bank_pipe_fault1``
     - no mask bypass from the write register
     - slot written twice, after 2,539 states
   * - ``rob_bank_pipe_fault2``
     - no reservation in the result FIFO
     - result FIFO overflow, after 548,440 states in 96 s
   * - ``rob_bank_pipe_fault3``
     - a pending report is cleared only when it is taken
     - report for a sequence no contributor reached, after 788,511 states in 148 s
   * - ``rob_bank_pipe_fault4``
     - a hole report is taken from a row whose masks just filled
     - report without a hole, after 467,199 states in 56 s

Counterexamples and testbench cases
-----------------------------------

Every counterexample below is a case for the top-level testbench. Faults 3 and 4 of the message model are not faults of the engine but rules that the contributors must follow, so their cases check that the engine behaves as specified.

.. list-table::
   :header-rows: 1

   * - Counterexample
     - Testbench case
   * - Contributor 1 sends both beats of ``B``. Contributor 0's first beat is lost and its last beat arrives. With completion on the last beat, ``B`` is summed with an unwritten beat.
     - ``lost_first_beat``: contributor ``c``'s beat 0 of a sequence is never sent, all other beats arrive. The sequence stays incomplete, a report names only ``c``, and after the retransmission the result equals the reference model. ``window_edge_cut`` covers the same rule at the window edge: with ``B = 1000``, contributor 2 sends beats 0 to 5 of 1064 before 1000 is sent and beats 6 to 15 after.
   * - No beat has been presented. A timer started at window entry expires and reports ``B``.
     - ``no_report_before_seen``: after enable with ``TIMEOUT = 1`` and no traffic for 1,000 cycles, no request is sent. One beat for ``B + 5`` then brings reports for ``B`` to ``B + 5`` only.
   * - Contributor 1 sends a beat of ``B``, which raises ``SEEN_SEQ``. ``B`` expires and its report names contributor 0, which has not sent ``B`` yet.
     - ``report_for_unsent_packet``: contributor 0 sends all of ``B + 1`` and contributor 1 nothing. The report for ``B`` names both, and the contributor model accepts a request for a packet that it has not sent.
   * - Both contributors send up to one sequence past the window and every beat is lost. ``SEEN_SEQ`` stays below ``B``, no timer runs and nothing more is sent.
     - ``tail_loss``: every beat of the last three sequences of a stream is dropped before ingress. No request is sent, and the contributor model resends on its own timeout.
   * - Beat 1 of contributor 1 is presented in two consecutive cycles. The second copy is checked while the first is in the write register and the mask table does not show it yet.
     - ``duplicate_back_to_back``: one beat reaches a bank in consecutive cycles from two ports. ``DROP_BANK`` rises by one and the result is unchanged.
   * - The first result fills the result FIFO while the engine does not pull. The lanes finish the first beat of the next sequence and push it into the full FIFO.
     - ``result_fifo_full``: ``B`` and ``B + 8`` complete while ``egr_credit`` is withheld for 500 cycles. Both results leave in order and equal the reference model.
   * - A sequence expires while no hole report is pulled, then completes and is sent. Its row's pending flag survives the free and reports the row's next sequence, which no contributor has reached.
     - ``report_pending_through_free``: ``rtx_ready`` is held low while a sequence expires, completes and is sent. No request names the sequence 64 above it before a beat at or beyond that sequence is presented.
   * - The last beat of ``B + 1`` is in the write register when its timer expires. The report is taken in the next cycle, when the masks are full, and names no contributor.
     - ``report_as_packet_completes``: the last beat of a sequence reaches its bank in the cycle its timer expires, for each cycle offset from -4 to +4. No request has an empty ``missing`` field.

Decisions
---------

The models needed these rules, which the interface specification and the design plan state:

- A request names every contributor below ``N`` whose slot is incomplete, including a contributor that has not yet sent any beat of that sequence, because ``SEEN_SEQ`` is shared by all contributors. A contributor ignores a request for a packet that it has not sent yet.
- Only a sequence at or below ``SEEN_SEQ`` is reported. When every beat at and beyond a sequence is lost, as at the end of a stream, the engine sends no request, and the contributors must recover by their own timeout.
- A report is a snapshot taken when the timer of an incomplete sequence expires, so ``missing`` is never 0. The report is sent even if its sequence completes or leaves on egress before the report leaves the bank.
- ``missing`` is taken from the beat masks, which show a beat from its SRAM write, five cycles after the ingress port register. A request can therefore name a contributor whose last beat was presented just before the report was taken.
- A request can name a sequence that egress has already sent, when its report was queued before the sequence completed. Any beats sent in reply fall outside the window and are dropped. The message model lets the contributor ignore such a request.
- The window check treats a beat as a duplicate when the write register holds the same row, contributor and beat, because the mask table is written together with the SRAM.
- A row is marked complete one edge after its last mask bit is written, and its reduction starts from that mark, so the reduction reads a row only after every write to it.
- The lanes start a beat group only when the result FIFO has room for that group's results, counting the results still in the lanes and the rounding stage. Nothing stalls inside the adder pipeline.
- A report keeps its own sequence, so a report that outlives its row's free never names the row's next sequence. A hole pull takes the oldest waiting report.
- ``result_ready`` is a registered output computed from the registered ``pull``, so it can still be high in the cycle after the first pull of a result and is low from ``t + 2``. The engine ignores it while it pulls a result and may start on the bank's next result in any later cycle. The model passes with no gap between the two.
- A beat for the sequence 64 above a row that frees in the same cycle is either dropped or accepted. Both outcomes keep every property.

Reference model
---------------

``model/rob_model.py`` is the bit-exact reference. ``reduce_element`` sums BF16 elements in contributor order in FP32 with ``numpy.float32`` and rounds to BF16 (nearest even, overflow to infinity, every NaN to ``0x7FC0``). ``Engine`` applies the window, drop, completion, duplicate, row-free and timer rules at transaction level: ``present`` takes one beat presented with a credit and returns its verdict, ``present_cycle`` takes the beats of one cycle, which are each compared with ``SEEN_SEQ`` as it stood before that cycle, ``send`` returns the result of ``B`` and advances the window, and ``tick`` advances every running timer by one tick of 16 cycles and returns the hole reports it raises. ``SEEN_SEQ`` and the counters ``DROP_BANK``, ``RESULTS`` and ``HOLE_REPORTS`` are kept as the registers define them. ``CreditWaits`` applies the interface's credit wait rule to the ``ing_req`` counts and ``ing_credit`` bits of each cycle and returns the pairs whose wait goes over 37 cycles. Running the file prints a short self-test.

``tests/cases/reduction_vectors.hex`` is written by ``python3 model/rob_model.py --write-vectors tests/cases/reduction_vectors.hex`` and must not be edited. Each line holds ``N``, the elements of contributors 0 to 7 (unused ones 0) and the expected result, as 16-bit hex words that ``$readmemh`` reads. It has 20 hand-picked cases and 240 random ones, and a test checks that it matches the generator.

``model/test_rob_model.py`` has 59 tests: hand-computed reductions (ties at ``1 + 2^-24``, FP32 rounding before BF16 rounding, subnormal sums, overflow on BF16 rounding, NaN payloads, signed zeros), a comparison of 3,485 random finite reductions against rounding from exact rationals, the window edges at ``B - 1``, ``B + 63`` and ``B + 64`` and across the 2^28 wrap, duplicates before, during and after reduction, the packet cut at the window edge, the timer and ``SEEN_SEQ`` rules (beats of one cycle and of consecutive cycles, and a ``SEEN_SEQ`` 2^27 + 4 past the base, which starts the timer of every row), and credit waits at, over and far over the limit, with the limit compared with the testbench's. Each of these faults, put into a copy of the model, made at least one test fail:

.. list-table::
   :header-rows: 1

   * - Fault
     - Failing tests
   * - BF16 rounding by truncation
     - 6
   * - BF16 ties rounded away from zero
     - 4
   * - NaN payload kept
     - 5
   * - subnormal sums flushed to zero
     - 4
   * - sums in reverse contributor order
     - 4
   * - window of 65 sequences
     - 6
   * - duplicates accepted
     - 1
   * - slot complete on its last beat
     - 3
   * - timer started at window entry
     - 4
   * - ``SEEN_SEQ`` raised by any later sequence, without the 2^27 limit
     - 4
   * - beats of one cycle taken one after the other in port order
     - 1
   * - timer start held back while the bank's oldest sequence is not at or below ``SEEN_SEQ``
     - 1

Where the RTL differs from the pipeline model
---------------------------------------------

The pipeline model records a beat in the mask table at edge 5 with its SRAM write and compares the input register with the write register to catch a duplicate in the next cycle. The RTL sets the mask bit one edge earlier, at edge 4, and splits the 1,024-bit mask lookup over two cycles, so its duplicate check follows a different path. The model's result FIFO reserves room per beat group, while the RTL reserves an entry per result beat when a beat of the last contributor starts. The model's pending-report flag clears when the row completes or frees, so a sequence that completes before its report leaves the bank is not reported there, while the RTL keeps a snapshot taken at expiry and sends it. The testbench cases that the model's counterexamples named run on the RTL, so these differences are exercised there and not in the model.

