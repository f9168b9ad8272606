Bangweulu-ROB design review
===========================

The design plan was checked against the specification before design work began, by working concrete cases through it step by step: area and pin counts against the floorplan, timing budgets across the partition boundary and the corners, the clock and power plans, and the hazards of the design itself. Every row below is a case that failed on the plan as it then stood. The fix is written into Bangweulu-ROB design plan and, where it changes what you see at the ports, into Bangweulu-ROB interface.

The last column names the testbench run or layout run that covers the case. Its result is the one recorded in the runs table, and a case counts as closed only when that run passes.

.. list-table::
   :header-rows: 1
   :widths: 3 40 7 30 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - ``B`` = 1000. Beats 0 to 5 of contributor 2 for sequence 1064 arrive while 1064 is outside the window and are dropped. Sequence 1000 leaves, its row is freed, and beats 6 to 15 complete the slot on top of six stale beats of 1000. A wrong sum is sent and no hole is reported.
     - high
     - A 16-bit mask of written beats per slot, cleared when the row is freed. A slot is complete only with all 16 bits set.
     - ``edges`` (a packet for ``B+64`` across the row free), bank pipeline model (``make model``)
   * - 2
     - A core reset alone on an idle engine. The sender keeps its old ingress credits while the engine issues new ones, the replication stage still counts its credits as held by the engine, and ``B`` restarts at its reset value while the contributors are near sequence 1,000,000.
     - high
     - Ingress credits bound to one cycle, both link-up outputs low in reset, egress credits granted again on link-up, ``B`` restarted from ``BASE_SEQ``.
     - ``core_reset``
   * - 3
     - With two credits per crosspoint and a seven-cycle credit loop, beats wait in crosspoint buffers. Up to 10 cycles pass from the ingress port register to the SRAM write, against the fixed 5.
     - high
     - Credits per bank, bound to one cycle, issued centrally with at most one per port and one per bank each cycle. The crossbar holds no buffers.
     - assertion in every run that each accepted beat is written 5 cycles after its ingress port register, ``workload`` (``ingress_rate_pct`` at least 99)
   * - 4
     - Four ports interleaved into one bank write pairs 0, 0, 0, 0, 1, 1, 1, 1. Lanes that read pairs in fixed order get 0.25 beat per cycle. At 8 lanes the mean over all phases is 0.45 against the 0.5 needed.
     - high
     - An 8-beat read-ahead buffer that fetches any pending beat whose pair is free and feeds the lanes in fixed order.
     - ``onebank`` (bank drain rate against ``LANES/16``)
   * - 5
     - At ``N`` = 4 egress needs one beat per cycle. The pull, pop, refill from SRAM and count return take 10 cycles against 8 FIFO entries, so 16 beats take 18 cycles and ingress is capped near 90%.
     - high
     - Results go from rounding straight into a 16-beat result FIFO. A bank reports a whole result ready, and pulls never wait for a refill.
     - ``workload`` (``N`` = 4, egress at one beat per cycle)
   * - 6
     - The last pull to B2, two stages away, and the first pull to B3, one stage away, one cycle later load both bank output registers on the same edge. Two beats meet on the return bus.
     - high
     - The pull path is padded to the farthest bank, so pull-to-egress latency is equal for every bank.
     - assertion in every run that at most one bank drives the return bus, ``workload`` (all eight banks back to back)
   * - 7
     - A pull holds its egress credit about seven cycles before the beat leaves and three more until the credit returns. With 8 credits egress runs at 0.8 beat per cycle.
     - medium
     - The egress interface requires at least 16 credits.
     - ``workload`` (replication model granting exactly 16)
   * - 8
     - ``N`` = 8 at line rate, one packet lost. About 180 later sequences are dropped whole beyond the window, and each is reported only when it becomes ``B``, so recovery takes about 0.9 ms.
     - high
     - A sequence's timer starts when it is in the window, so every such sequence is reported one timeout after it enters (see also 18).
     - ``loss``
   * - 9
     - ``N`` = 6 applied, then an AXI reset alone returns the registers to their reset values while the core keeps 6. A later ``APPLY`` of another field loads ``N`` = 4.
     - medium
     - Registers load back from the core copy at the end of an AXI reset. ``N`` changes only through a core reset (see 15).
     - ``axil_reset`` (every register read and one field applied after the reset), ``config``
   * - 10
     - ``rst_axil_n`` falls before an edge at which ``s_axil_awvalid`` and ``s_axil_awready`` are high. The master completes the write and the engine loses it. Registers behind a clock gate whose enable was low at power-up stay unknown through reset.
     - medium
     - Outputs are registers cleared by the synchronized reset, so a handshake before the reset takes effect is taken normally (see 17). Clock-gate enables are forced on in reset.
     - ``reset_handshake``, four-state simulation (no control output unknown after reset)
   * - 11
     - A bank of 172 x 143 um cannot reach 63%. Its named registers alone are 6,481 scan flip-flops (2,362 um2), and the other cells would have to average 0.067 um2.
     - high
     - The bank is sized from its register count at scan-flop area and its macros (181.44 x 162.00 um), and the die derived from it.
     - trial placement of the bank (runs table)
   * - 12
     - The cycle leaves about 430 ps, not 560 ps. The first crossbar leg (525 um and a crosspoint enable) came to 681 ps.
     - medium
     - Every stage budgeted at 430 ps, no logic on the long legs, spine legs repeated on M6.
     - placed timing of both levels (runs table)
   * - 13
     - Adding 3 mW to each SRAM on top of its Liberty power (4.3 mW) would apply 7.3 mW, 2.4 times the specification's assumption.
     - medium
     - No SRAM power is added in the limits. The grid is sized for the Liberty's 4.3 mW, the harder case.
     - sign-off IR drop at both levels
   * - 14
     - ``cells`` locked at twice the estimate lets synthesis pass at three times the plan.
     - medium
     - None. The bound only guards synthesis, whose settings alone move the count by half. The cells as placed over both levels are held to about 320,000 by the project's own count.
     - first synthesis and trial placement (runs table)
   * - 15
     - After a core reset the rows open with the reset value of ``N`` before software applies its configuration, so the first 64 sequences are summed with the wrong group size.
     - high
     - An enable register. Rows open and ``ing_link_up`` rises only after the enabled configuration has reached every bank. ``N`` and ``BASE_SEQ`` change only through a core reset.
     - ``config``, ``core_reset``
   * - 16
     - After a core reset the replication stage grants its initial credits again while occupied entries also return theirs as they drain. The engine holds more credits than free entries and overflows the replication buffer.
     - high
     - On link-up the replication stage grants one credit per free entry, and an occupied entry gives its credit when it drains. The rule is in the interface.
     - ``core_reset`` (replication model with a paused output)
   * - 17
     - The asynchronous assertion of a reset gates ready, valid, credit and link-up outputs on a path excluded from timing. A neighbour can sample part of a bus before the edge and part after, or a metastable bit.
     - medium
     - Both reset edges synchronized. The outputs are registers cleared by the synchronized reset, so no timing exception is needed.
     - ``reset_handshake``, ``axil_reset``, timing of those paths in the flow
   * - 18
     - An idle engine, enabled with no traffic. Every timer in the window expires and the engine asks for retransmission of 64 sequences that were never sent, again every timeout.
     - medium
     - ``SEEN_SEQ``. A timer starts only for a sequence at or below it.
     - ``config`` (idle check), ``loss``
   * - 19
     - Skew between the ``clk_core`` and ``clk_axil`` ports has no limit. A chip clock tree that delivers ``clk_axil`` 30 ps late breaks hold on paths that pass with 8 ps of uncertainty.
     - medium
     - A maximum skew of 10 ps between the two clock ports at the engine's pins, in the integration notes. The constraints add it to the uncertainty of paths between the clocks (19 + 10 ps for setup, 8 + 10 ps for hold).
     - the constraints, sign-off timing
   * - 20
     - The cycle in which ``ing_req`` stops counting a credited beat was undefined. If the sender updates one cycle later than the allocator assumes, the allocator credits a beat twice and the spare credit is lost. If earlier, it holds credits back.
     - medium
     - A credit at the pins in cycle ``t`` is no longer counted from cycle ``t+1``, as the interface states. The allocator's subtraction window is derived from that rule.
     - ``workload`` (ingress rate), sender model following the rule
   * - 21
     - The first placement of the engine. The crossbar at the spine's centre sends about 1,190 beat wires east to the centre and as many back west to the west banks, so the spine west of the centre needs 1.45 to 1.8 times its horizontal capacity. One synchronized reset register and single configuration registers drive the whole 940 um die in one cycle. The engine placed at -133 ps.
     - high
     - A distributed crossbar. The west columns steer into a stage register of their own, the east columns share one repeater of the whole bus ahead of column 2, and every bank keeps edges 0 to 3. Each unit and spine column takes the reset through a register of its own, so the core reset takes effect at the fourth edge. Configuration passes a centre register and a register per column, and status reaches the registers through two stages.
     - engine smoke testbench (reset edges, beat at the bank pins three edges after the port register), the twelve runs of the testbench, engine placement (runs table, run 2)
   * - 22
     - Egress credit loop. The engine's share from an ``egr_credit`` pulse to the beat it allows is about 11 cycles, so 16 credits sustain one beat per cycle only when the replication stage returns each credit within 4 cycles. The plan's "about twelve cycles" for the whole loop left the neighbour's share open, and with a 12-cycle return the rate falls to 69%.
     - medium
     - The interface states the engine's share (at most 12 cycles) and the return time that 16 credits need (at most 4 cycles).
     - ``workload`` (replication model returning credits after 4 cycles)
   * - 23
     - Allocator fairness, found by the testbench's probe. With every request count at 7 on every port and bank, eight of the 32 port and bank pairs, such as port 0 and bank 2, get no credit for the whole 168-cycle window. Every slot's bank priority turned with time alone, two banks apart, and the port order turned every cycle. Slots 2 and 3 pick a cycle after slots 0 and 1, with priorities one bank further on, so under saturation every port took banks at offsets 0, 1, 3 and 4 from its own number plus the cycle, and never the two banks at offset 2 (port 0 never got banks 2 and 6).
     - medium
     - Slot 0, which picks first, takes the bank priority of its own port, and that priority moves one bank past each bank the port takes in slot 0. The interface bounds a requesting pair's wait at 37 cycles from the cycle its count is above zero. The allocator gains 24 registers and no logic level between the count register and the grant register. The sustained workload reaches 99.59%.
     - ``credit_wait`` (every count at 7, the starved pairs alone, one bank crowded by three ports, longest wait 34 cycles, 1,034 on the previous allocator), the probe of ``workload``, which prints its own inclusive count as ``workload_credit_wait_max``, and the bound checked at the pins in every run
   * - 24
     - Scan chains stitched by location alone hop between flip-flops behind different clock gates. After the tree such a hop sees 20 to 30 ps of skew and takes a hold buffer, so a bank carried 8,415 hold buffers, 19% of its cells, and its routed utilization rose to 66.2%.
     - medium
     - The stitch keeps each clock gate's flip-flops together along the chain, so a chain crosses a gate about 20 times. A bank now has 1,716 hold buffers.
     - run 4 (bank), scan shift simulation (``make scan-sim-bank``)
   * - 25
     - The bank's constraints loaded its outputs with 5 fF, while the engine hangs about 18 fF on a result pin. The bank never sized its result drivers, and the engine read 476 ps from the bank's clock pin to a result pin with a 297 ps slew, 249 ps short at SS.
     - high
     - The bank's outputs are loaded with 20 fF. The slow view now gives about 370 ps at the engine's load.
     - run 4 (engine builds a and e)
   * - 26
     - The ECO's plain repair of two slew violations rebuffered a result net on estimated wires and took that path from +66 ps to -101 ps, so the engine left the ECO 53 ps worse than it entered.
     - medium
     - The ECO takes the router's own repair rounds on extracted wires, which undo a round that loses.
     - run 4 (engine build e, -24.5 ps to -14.4 ps)
   * - 27
     - A clock gate stands about 170 ps ahead of its registers in the engine's tree and needs about 70 ps of setup. The ingress port gates take their enable from ``ing_valid`` and the retransmit output gate from ``rtx_ready``, so these enables miss setup at SS by up to 14 ps, and the retransmit read pointer, clocked 47 ps ahead of the mean, misses too.
     - medium
     - The ingress port registers take the pins in every cycle without a gate, since every reader qualifies them with ``beat_valid`` and at line rate they load in nearly every cycle anyway. The retransmit request register has no gate and loads only while ``rtx_valid`` is low (item 32). Splitting the gates, loading the ingress registers through multiplexers and an enable without the reset had not closed it (run 4, builds f to h). The RTL changed after the freeze for this item.
     - run 5 (the retransmit paths are the engine's worst, +1.8 ps at SS after the ECO)
   * - 28
     - Gate-level runs of the testbench start from random or all-ones register states. The engine's assertions take their own synchronized reset as their enable, and that register can start at 1 while the banks' outputs hold garbage, so an assertion fired in the first three cycles of every run.
     - low
     - The testbench keeps the design's assertions off until it releases the first reset, by which time every unit has taken the reset.
     - sign-off ``gatesim`` of the bank
   * - 29
     - The unit regions stayed on the engine through the tree and the repairs. The legalizer keeps every cell that belongs to no region out of the regions, so the spine's clock leaf buffers and repair buffers stood at the regions' edges, up to 96 um from the registers that they serve: 111 of 364 clock nets had their driver over 20 um from their sinks, clock pins saw 94.7 ps of slew at TT against 60 ps, and the placement stage read -91.2 ps on crossbar slice 7 to bank 7.
     - medium
     - The regions guide global placement only and are dropped before the first repair.
     - run 5 (placement stage +28.6 ps on the frozen RTL; 13 of 443 clock nets over 20 um)
   * - 30
     - Synthesis left 67 of the engine's ports, ``ing_valid`` and ``egr_credit`` among them, meeting logic without a port buffer, and sign-off's electrical check wants one at each port that switches.
     - low
     - The engine's placement stage buffers every input and output, the test ports too; the bank, whose ports meet the engine's own buffers, keeps none.
     - run 5, sign-off ``electrical`` of the engine
   * - 31
     - Sign-off draws each bank's power on its supply pins at the centre line of the bank, and in run 5 no M7 strap of the engine ran over that line: the current went along the banks' 0.288 um M6 pins to straps 2.6 and 8.2 um away, up M7 to M8 straps 25 um apart, and along those to M9 straps up to 25 um away. The drop at the banks' supply nodes reached 4.39% on both rails, against the engine's share of 2%.
     - high
     - A grid ECO on the routed database, which moves no cell or signal wire: a VDD and VSS pair of M7 straps over each bank's centre line where the routed wires leave room, two more M8 straps of 2 um a net in every 25 um, and two more M9 straps of 3.2 um under the edges of each bump, which feeds all three (``flow/grid_eco.tcl``).
     - run 6, engine sign-off ``ir``
   * - 32
     - The retransmit request register takes ``rtx_ready`` through an input budget of 350 ps and a fanout of 40 registers. With 5% derates on about 450 ps of clock latency, its paths must take between about 120 and 185 ps at SS and no less than the hold requirement at FF. Setup repair and hold repair each stopped at the other's margin, leaving +1.8 ps of setup and +0.8 ps of hold in the engine, and flat timing, whose port budgets count from the mean over both levels' registers, missed by 0.2 ps and 0.9 ps.
     - medium
     - The request register loads from the queue head only while ``rtx_valid`` is low, and ``rtx_ready`` only clears ``rtx_valid``, so the pin meets one register instead of 46 in the synthesized netlist. Every request is followed by one cycle with ``rtx_valid`` low, which halves the port's peak rate. The interface bounds the first report at 176 cycles past the timeout for ``TIMEOUT`` of 18 or more, whatever ``rtx_ready`` did before, and the design plan derives the bound term by term from the RTL. A full-rate output stage would have to reload its data registers at the edge of each transfer, so ``rtx_ready`` would again steer all of them. The ECO's end balancing (``flow/balance.tcl``) stays for the other narrow ends. The RTL changed after the freeze for this item.
     - ``rtx_backpressure`` (64 sequences expiring at one tick with ``rtx_ready`` high, started at each of the 16 phases of the tick, longest wait for a first report 288 cycles with ``TIMEOUT`` 8, checked against 16 x 9 + 145) and every testbench run, whose scoreboard fails a request presented in the cycle after a transfer and, while ``rtx_ready`` stays high, checks each first report against ``16 * (TIMEOUT + 1) + 145`` cycles, and run 7. No run checks the bound after a time with ``rtx_ready`` low.
   * - 33
     - The allocator of item 23, read against the specification by a reviewer who had no part in it. With every count at 7, port 0 asking for banks 0, 2, 6 and 7, port 1 for 0 and 4, port 2 for 2 and 5 and port 3 for 3 and 5, all four ports could take a credit in every cycle. Port 3's own priority takes bank 5 in slot 0, port 0 takes bank 2 in slot 1, and port 2 finds both of its banks taken in slot 3 once in every 8 cycles, so the ports reach 96.7% where the previous allocator reached 99.8%. Over 300 random fixed request sets the mean rate is unchanged (98.05% against 98.04%), but 80 sets fall below 99% against 61.
     - low
     - None. The specification's rate is that of the sustained workload, which reaches 99.76% on sprayed traffic (item 38, run 14), and the wait bound holds. The sets were not run again after item 38. Turning each port's priority one bank a turn whatever it takes kept the bound, but still left 69 of the 300 sets below 99%.
     - the reviewer's own runs of the allocator alone; no testbench run has fixed request sets
   * - 34
     - The same reading. A pair whose count is 1 in cycle ``t``, with a core reset that takes effect at ``t+10``, gets no credit by ``t+37``, which the wait rule as written forbids. The testbench drops its waits when the link falls.
     - low
     - The rule holds unless the count falls to zero or ``ing_link_up`` falls first.
     - Bangweulu-ROB interface, Ingress
   * - 35
     - The same reading. The ``workload`` run printed ``credit_wait_max`` 38, above the bound of 37, while ``credit_wait`` printed 34 under the same name. The probe counted the whole gap between two credits, which is the wait plus one, and no pair went over the bound at the pins.
     - low
     - The probe's figure is ``workload_credit_wait_max``, and ``credit_wait_max`` comes from ``credit_wait`` alone. The allocator's new priority register keeps the name ``port_mask``, which the reading found misleading beside ``bank_mask``.
     - ``workload``, ``credit_wait``
   * - 36
     - The bank's constraints gave every input 0 ps of hold budget, counted from the mean clock arrival, as if the engine could change a bank input at its own clock edge. Every functional bank input comes from a spine register (378 of 378 in the engine's netlist), whose clock to output is at least 26.8 ps at FF. 1,141 of the bank's 1,716 hold buffers stood between its input pins and their first registers.
     - medium
     - The bank counts on 25 ps from the engine register for hold (the SDFHx1 figure less 5%), so its input hold budget is 25 ps. Flat timing across both levels checks it.
     - run 7 (bank hold buffers 1,716 to 994 with the margins of run 6), ``make flat-timing``
   * - 37
     - The engine's worst clock-pin slew at TT, 59.5 ps against 60 (sign-off ``clocks``, run 6), was at the first stage of the AXI4-Lite reset synchronizer. Placement left that stage in the spine, 128 um from the leaf buffer that it shares with the second stage in the north-east strip.
     - low
     - Global placement keeps the synchronizer in the north-east strip with the AXI4-Lite port registers.
     - run 7, sign-off ``clocks``
   * - 38
     - Contributors at N = 4 release batches of 1 to 4 consecutive sequences while the newest lies below ``B + 62`` and put every beat on a port drawn at random, and the replication stage frees each entry 1 to 4 cycles after its beat. With eight lanes the lanes and egress run at exactly the arrival rate, so a cycle in which a bank's lanes wait for an incomplete sequence is lost for good. The allocator chose among requesting pairs by round robin alone, so a bank whose ports held a deeper backlog got no more credits than the others, and its next sequence completed after its lanes were free. The accepted ingress over 20,000 cycles after a warm-up of 80 sequences stayed below 99% on 14 of 42 seeds, 98.55% at worst (scratch runs outside the repository).
     - medium
     - Each bank raises ``next_incomplete`` while the next sequence in its reduce order is in the window and incomplete, and the allocator's three choices after the first go to such banks first. The first choice keeps its port's own priority, so the wait bound of item 23 stands. In the same scratch runs every seed reaches 99.55% or more at ingress and 100% at egress. The RTL changed after the freeze for this item.
     - ``workload`` (four seeds of such traffic, 20,000 cycles each, each seed at 99% or more), the bank's unit bench (``next_incomplete`` after opening the window and while results wait), run 14
