Run 1: first placement of both levels, and the choice of LANES
==============================================================

Both levels were synthesized at full size with ``LANES`` at 16 and taken through floorplan, scan flip-flop swap, power grid and placement at 640 ps (``make flow`` at commit ff3d310).

.. list-table::
   :header-rows: 1

   * - Figure
     - rob_bank
     - rob_engine
   * - Synthesized cells
     - 41,359
     - 26,979
   * - Registers
     - 13,187
     - 8,908
   * - Placed cells
     - 42,875
     - 42,553
   * - Buffers after placement
     - 1,311
     - 15,566
   * - Utilization
     - 63.1%
     - 59.9%
   * - WNS / TNS at SS
     - +24.5 / 0 ps
     - -133.2 / -21,509 ps

The bank met timing at placement. Its outline came out 180.00 x 177.12 um, taller than the plan's estimate because the registers, counted at scan-flop area, are more than the plan listed (13,187 against 12,700). The engine die follows at 942.19 x 470.88 um.

Sizing
------

The placed cells over both levels were 43,604 + 8 x 42,839 = 386,316 (``make count-cells``), 21% over the 320,000 that the specification names. A lane is about 1,290 cells at 16 lanes and 1,570 at 8 (its own synthesis), so 8 lanes take about 8,000 cells off each bank and bring the estimate to about 322,000 before the engine's repair buffers shrink. ``LANES`` is therefore set to 8, the legal value nearest 320,000 (only 8 and 16 divide a beat's 16 elements evenly). At 8 lanes a bank drains 0.5 beat per cycle, which keeps pace with ingress but leaves no headroom after a retransmission. The testbench's sustained workload still reached ``ingress_rate_pct`` 99.50 (N = 4) and 99.53 (N = 8), and the one-bank run measured a drain rate of 0.500 against 0.5.

Engine misses
-------------

The worst engine paths, from ``reports/5_place_failing.rpt``:

::

   -133.2     28  rst_core_n -> u_egress.out_seq[*]/D
   -114.2     32  rst_core_n -> u_ingress.ing_credit[*]/D
   -108.7      1  u_ingress.link_up/QN -> u_csr.rdata_q[*]/D
    -76.9      9  u_xbar.g_output[*].data_q[*]/QN -> u_bank7/wr_data[*]
    -60.3     27  u_xbar.g_centre[*].desc_q[*]/QN -> u_xbar.g_output[*].desc_q[*]/D

Three causes were read from these paths. The reset pin reached the logic through the test-mode bypass, which synthesis built as a glitch-free multiplexer that case analysis could not block. One synchronized reset register drove every unit across the die in one cycle. And the crossbar at the spine's centre sent about 1,190 wires east to the centre and as many back west to the west banks, which global placement estimated at 1.45 to 1.8 times the spine's capacity west of the centre. The fixes that followed: the reset pin now enters only through a gate that test mode opens, each unit takes the reset through a register of its own, and the crossbar is distributed along the spine so that one copy of the ingress bus passes each cut.
