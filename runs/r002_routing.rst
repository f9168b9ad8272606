Run 2: both levels routed
=========================

The bank was taken from synthesis to GDS at 8 lanes with the clock tree, routing, ECO and finish stages (``make gds-bank views-bank``, about 3 minutes). The engine was routed with the distributed crossbar against the routed bank's views. Figures are setup and hold at SS and FF from the flow's summaries, read in a fresh session with extracted wires.

Bank
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
     - Clock mean SS (ps)
   * - clock tree
     - +12.0
     - +16.5
     - +119.0
     - +4.1
     - 244.6
   * - global route
     - +9.3
     - +14.4
     - +117.2
     - +3.6
     - 244.9
   * - after routing and repair
     - +10.7
     - +21.2
     - +116.0
     - +8.1
     - 244.8
   * - final
     - +10.3
     - +19.4
     - +118.6
     - +7.2
     - 241.9

Sign-off's timing and layout groups on this build (``signoff run signoff/rob_bank.toml --only timing,layout``) passed every check, with antenna N/A because the kit has no antenna rules: setup +10.4 ps at SS, hold +7.1 ps at FF, clock latency 241 ps, skew 19 ps, port-register skew 10.4 ps against 32, static drop 0.80% on VDD and 0.74% on VSS against the bank's 1%, power 56.7 mW of which the SRAMs take 34.9 mW. A separate run of the decks passed DRC and LVS.

Two earlier sign-off runs on this level failed and led to fixes. The first failed ``exceptions``: four case-analysis lines had no reason of three words or more, and every exception now has its own comment. The second failed ``electrical``: seven scan-enable pins had 328 ps of slew against 320 ps, which the flow could not see because case analysis hides that net. The flow now lifts the test ports' case analysis for its limit repairs.

The bank holds 43,671 placed cells, of which 8,324 are hold buffers and 569 clock buffers, and its routed utilization is 66.3% against 63% at placement. Most hold buffers sit on scan paths between flip-flops behind different clock gates (3,949 of 3,950 scan hold misses after the tree), and on inputs, where the budget's 0 ps minimum delay with 5% derate on 245 ps of clock latency costs about 150 ps of padding. Ordering each chain by gated clock, and a small positive minimum input budget, are the fixes that follow. They decide whether the placed count over both levels, now about 393,000, comes near 320,000.

The router's own checker reported three M4 spacing markers between back-to-back SRAMs, which snapping to the site grid had left 20 nm apart. The SRAM pairs now abut exactly (``flow/floorplan.tcl``).

Engine
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - TNS SS (ps)
     - Hold FF (ps)
     - Clock mean SS (ps)
   * - placement
     - -5.0 (trial flow)
     - -5
     - n/a
     - n/a
   * - clock tree
     - -77.9
     - -824
     - +3.4
     - 587.2
   * - global route
     - -63.6
     - -347
     - +1.0
     - 592.5
   * - after routing and repair
     - -53.3
     - -494
     - +3.7
     - 591.9
   * - ECO on the routed database
     - -114.1
     - -7,624
     - +1.8
     - 584.2

The engine's registers are clocked about 590 ps after its pin at SS, because its tree is balanced to the bank registers behind the bank clock pins (about 242 ps inside the bank). With 5% derate on both clock paths, such a long tree costs about 30 ps on every path, and the ECO's repair made setup worse, not better. The router ended with 42 markers after the ECO. A second attempt, with engine settings that are not committed, reached -278 ps after routing. The engine's miss stays open in ``signoff/pending``. Not run on the engine: a whole sign-off, the IR-drop analysis with the bump sources, and the GDS merge with the banks.

Flat timing of the engine's placed netlist with the banks' extracted parasitics (``make flat-timing``) failed at both corners: setup -681 ps at SS on a bank scan chain to ``scan_out``, before the scan ports' functional budget was set to 0, and -164.6 ps from crossbar slice 7 to ``u_bank7`` on a functional path; hold -9.2 ps at FF on ingress inputs before hold repair. These figures rest on the engine's placed wiring and are estimates.
