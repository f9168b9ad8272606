Run 4: hold buffers, the bank's result drivers and the engine's spine
=====================================================================

Run 3 left the bank with 8,415 hold buffers and the engine 249 ps short at SS. This run traced both to their causes and took the engine to -14.4 ps after routing and ECO. Every figure below is from the flow's stage summaries (``build/LEVEL/reports/STAGE_summary.rpt``), read in a fresh session with extracted wires, at 8 threads.

Bank
----

A scan hop between flip-flops behind different clock gates sees 20 to 30 ps of skew after the tree, and each such hop took a hold buffer: 6,740 of the bank's hold buffers ended on a scan input. The stitch now keeps each gate's flip-flops together along the chain (``flow/scan_stitch.tcl``), so a chain crosses a gate only about 20 times. The bank's outputs are now loaded with 20 fF in its constraints, the engine's wire to its first repeater (run 3 measured 18.4 fF), so the bank sizes its result drivers.

.. list-table::
   :header-rows: 1

   * - Build
     - Cells
     - Hold buffers
     - Utilization
     - Setup SS (ps)
     - Hold FF (ps)
   * - run 3 (chains by location alone, 5 fF)
     - 43,684
     - 8,415
     - 66.2%
     - +9.1
     - +8.0
   * - chains by clock gate
     - 37,129
     - 1,880
     - 64.4%
     - +14.1
     - +7.7
   * - final of this run (20 fF, placement repair as below)
     - 36,922
     - 1,716
     - 64.3%
     - +13.8
     - +8.9

At the engine's load, the slow view now gives 370 ps from the clock pin to a result pin with a 55 to 130 ps slew, where run 3 read 476 ps and 297 ps. The scan shift simulation passed on all four chains.

Engine
------

The engine was built eight times against this bank. The table gives setup at SS after repair on the global routes, after detailed routing, and after the ECO.

.. list-table::
   :header-rows: 1

   * - Build
     - Global route (ps)
     - Routed (ps)
     - ECO (ps)
     - Clock mean SS (ps)
   * - a: the new bank alone
     - -37.3
     - -36.1
     - -88.8
     - 607
   * - b: clock pins driven as a BUFx8 leaf, tree without useful skew
     - -126.9
     - not routed further
     -
     - 543
   * - c: clock pins as in b, default tree
     - -177.6
     - not routed further
     -
     - 505
   * - d: c with the scan inputs held still in functional mode
     - -172.6
     - stopped, 300 to 400 router violations after 15 iterations
     -
     - 515
   * - e: d with the spine merges and crossbar slices kept whole in synthesis
     - -29.1
     - -24.5
     - -14.4
     - 500
   * - f: e with each ingress port gate split in four
     - -49.7
     - -57.5
     - -62.1
     - 501
   * - g: e with the ingress and retransmit registers loaded by multiplexers
     - -160.1
     - stopped, 700 router violations after 7 iterations
     -
     - 498
   * - h: e with the ingress gate enable free of the reset
     - -251.9 (-83.8 before the repair)
     - -197.0
     - -197.0
     - 511

Build e is the committed state. The ECO of build a made things worse because its plain repair of two slew violations rebuffered a result net and took that path from +66 ps to -101 ps. The ECO now takes the router's own repair rounds, which work on extracted wires and undo a round that loses (``tools/hooks/eco_repair.tcl``); on build e they took -24.5 ps to -14.4 ps.

The clock pins were driven by ``BUFx2`` in the constraints, which gave ``clk_core`` a 194 ps slew across its 24 fF of M7 wire over the bank and cost about 160 ps of latency before the root buffer. A chip clock tree drives the pin from a leaf buffer, so the constraints and the integration notes now assume ``BUFx8``, and the mean arrival fell from 607 ps to about 500 ps.

In build c the worst paths ran from the scan inputs at the north edge to the south banks' scan pins in functional mode, 500 um with 10 ps of budget. The integration notes already ask for the scan inputs to be held still in functional use, so the functional constraints now hold them by case analysis.

Synthesis had flattened the spine's merge stages, so their gates carried no instance path, fell outside the unit regions and were placed far from their registers. Repair then strung buffer chains across the spine (one result net in build d ran through 14 buffers between x = 240 and 800 um). With the merge stages and crossbar slices kept whole, their gates stay in their regions, and build e routed at -24.5 ps.

The worst paths of build e end at clock gates and registers that an input pin feeds:

::

   Startpoint: ing_valid[2] (input port clocked by clk_core)
   Endpoint: u_ingress.g_port[2].u_port_gate.u_icg (clock gating check)
     534.9   clock network delay
     290.0   824.9 ^ input external delay
      26.5   851.5 ^ ing_valid[2] (in)
      41.2   892.6 ^ _18526_/Y (OR2x6)
     327.3   967.3   clock network delay at the gate
     -68.7   879.6   library setup time
     -14.3   slack (VIOLATED)

A clock gate stands at the top of its branch, about 170 ps ahead of the registers behind it, and its setup is about 70 ps, so an enable that comes straight from a pin with a 290 ps budget has about 100 ps for the pin's wire and the enable logic. ``rtx_ready`` fails the same way at the retransmit output gate and at the read pointer, whose register the tree clocks 47 ps ahead of the mean. Builds f to h tried three fixes in the RTL and none closed it: split gates still stood about 155 ps ahead, multiplexers crowded the west end until the router could not finish, and without the reset OR on the enable the placement changed enough that the spine paths failed again. In build h the spine's unit regions were packed against their edges, and repair buffers were legalized up to 100 um from their nets. The spine columns need regions that fit their cells, and the enables from pins need gates that the tree places next to their registers. Both stay open.

The engine has 59,814 cells as placed, of which 14,137 are hold buffers. 1,280 input ports carry a chain of them, because the 0 ps minimum input budget counts from a register clocked about 500 ps behind the clock port, and the 5% derates then leave about 40 ps of hold to make up at FF.

A scripted ECO step was tried on build e that puts delay buffers on the clock pins of input-fed clock gates and registers that the tree clocks more than 20 ps ahead of the mean. Five buffers, one on each ingress port gate and on the retransmit output gate, took the engine to -0.6 ps at SS after the repair rounds, and flat timing to -2.7 ps. They also moved the registers behind those gates later, to 54.7 ps (ingress) and 48.6 ps (retransmit) from the mean at SS, against 35.1 ps and 27.1 ps before and the 30 ps that the specification allows. The step trades one requirement for another, so it was not kept.

Two options of the tree builder were also tried on build e and left the tree exactly as it was: copying clock gates, with the gates' do-not-touch lifted, and letting the tree wait for late inputs (automatic, and 60 ps).

Bank sign-off
-------------

The bank's whole sign-off run on this build (``signoff run signoff/rob_bank.toml --record``, 36 minutes) passed:

::

   PASS  slack        36 of 36 items passed       setup +16.8 ps, hold +8.8 ps
   PASS  clocks       10 of 10 items passed       port registers within 17.2 ps of the mean at SS
   PASS  ir           2 of 2 items passed         VDD 0.88%, VSS 0.94% (at most 1)
   PASS  power        3 of 3 items passed         56.47 mW on test=workload at TT
   PASS  gatesim      22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS rob_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

An earlier whole run on the same layout had failed ``structure``, because the bank reads ``test_mode`` nowhere (now listed under ``[[allow]]``), and ``gatesim``, because the engine's assertions fired before the first reset had reached the units (review item 28). The figures of the passing run are in ``runs/signoff.csv``, which ``--record`` writes.

Flat timing and sign-off
------------------------

``make flat-timing`` on build e:

::

   flat: setup WNS -8.2 ps, TNS -36.7 ps        (slow corner)
   flat: hold WNS 25.2 ps, TNS 0.0 ps
   flat: bank means spread 46.2 ps, furthest -28.7 ps from the engine's
   flat: setup WNS 120.0 ps, TNS 0.0 ps         (fast corner)
   flat: hold WNS 5.2 ps, TNS 0.0 ps
   ingress    clk_core    1321    -144.0      35.1    -144.0  u_ingress.g_port[3].u_port_gate.u_icg/CLK
   retransmit clk_core      47     -75.0      27.1     -75.0  u_rtx.u_output_gate.u_icg/CLK

Sign-off's timing group on build e (``signoff run signoff/rob_engine.toml --only timing``, 73 minutes):

::

   FAIL  electrical   10 of 13 items passed
         fail slew/func/SS: 2 pins over; worst load_slew25840/A 0.3724 ns (at most 0.32)
         fail port_buffers: 67 ports meet logic with no buffer or pad between: egr_credit, ing_valid[0] ...
   OPEN  slack        35 of 36 items passed
         fail setup/func/SS: -0.017915 ns, rtx_ready to u_rtx.read_pointer[1]$_DFF_P_/D; 12 of 24258 endpoints miss
   FAIL  clocks       11 of 16 items passed
         fail port_skew/func/SS/clk_core: 0.035061 ns (at most 0.032); 169 of 1660 port registers over
         fail slew/func/TT: 94.672 ps (at most 60), u_spine.g_half[1].u_return_half.out_data[254]$_DFF_P_/CLK; 1067 of 10599 pins over
   FAIL  sdc          20 of 21 items passed
         fail driver/shift: clk_axil, clk_core: driven by BUFx8_ASAP7_75t_R, and the specification has BUFx2_ASAP7_75t_R
   PASS  parasitics, corners, exceptions, constrained

The ``sdc`` miss came from the configuration, which gave the clock pins their ``BUFx8`` driver in functional mode only, and is fixed. The others are open. Synthesis left these 67 ports, ``ing_valid`` into its clock gate among them, without a port buffer, and the flow adds none, so a port buffer would cost the input-fed gates more time. The clock slew at TT is held to 60 ps by the kit's limit, while the flow aims the tree at 50 ps at SS alone.

Engine sign-off
---------------

A whole run of the engine on build e was started after the bank's passing run, so that ``levels`` could find it. Its DRC cuts the merged GDS into 810 windows, and with 49 of them done the run was stopped and started again without DRC (``signoff run signoff/rob_engine.toml --record --only`` every check but ``drc``), so that the other checks could finish within the session:

::

   PASS  lock, size, structure, design, equiv, rtl, coverage, bench, gatesim, lvs, mutants, grid, macros,
         parasitics, corners, power, exceptions, constrained, sdc
   OPEN  clocks       11 of 16 items passed    as in the timing group above
   FAIL  crossings    2 of 3 items passed      316 crossings between clk_axil and clk_core with no entry
   FAIL  placement    3 of 4 items passed      check_placement: region placement (3594): hold17074 ...
   OPEN  electrical   10 of 13 items passed    as in the timing group above
   OPEN  slack        35 of 36 items passed    setup/func/SS -17.9 ps, 12 of 24258 endpoints

``crossings`` failed because the configuration did not declare the two clocks related. It now does, and a run of that check alone passes (``--only crossings``, 3 of 3). ``placement`` failed on the unit regions, which the finish stage now drops before fill; that change leaves the geometry as it was, and sign-off has not checked the rebuilt layout yet. The run's remaining checks (``ir``, ``routing``, ``levels`` and ``record``) had not finished when this record was written, so the engine's IR drop is not measured.

