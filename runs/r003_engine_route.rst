Run 3: the engine routed from a clean checkout
==============================================

This run is the CI build of commit 892d0ae, from an empty build folder: the bank to GDS and views, then the engine through detailed routing (``make test-flow``). The engine's detailed route took 341 s and left no router violation. The bank's pitch on the common site and M5 track step gave every bank pin an access point; without it, the previous commit's engine stopped in detailed routing with DRT-0073 on 3,440 bank pins.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - TNS SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Clock mean SS (ps)
   * - clock tree
     - -185.8
     - -3,473
     - -5.0
     - -18.6
     - 601.0
   * - global route
     - -157.6
     - -2,788
     - -3.1
     - -20.5
     - 605.6
   * - after routing and repair
     - -248.9
     - -15,731
     - +19.7
     - +3.8
     - 621.3

The bank, in the same build, ended with +6.3 ps of setup at SS and +7.6 ps of hold at FF.

The worst path runs from bank 3's result pins to the spine column's return register:

::

   402.8   clock network delay (propagated)
   476.3   879.1 ^ u_bank3/rd_data[45] (rob_bank)          slew 296.7, load 18.4 fF
    ...   1314.4   twelve repeaters on the spine
    70.6  1385.1 ^ remap18757/Y (AO22x2)                    return merge
   151.9  1537.1   seven hold buffers before out_data[45]
  -248.9   slack (VIOLATED)

Three causes show in it. The bank's timing view gives its result pins 476 ps from the clock pin with a 297 ps slew, because the bank's constraints load its outputs with 5 fF while the engine hangs 18 fF on them, so the bank never sized its output drivers for the real wire. The column's return register sits about 440 ps of repeaters away from the bank pins that feed it. And hold repair put 152 ps of buffers on the same path. The launch and capture clocks are matched at SS (the bank's registers sit about 240 ps behind its clock pin, which the engine's tree reaches at 403 ps, against 646 ps at the capture register), so the hold padding comes from another corner, which has not been traced yet. The next run takes a realistic output load into the bank's constraints and holds each column's return registers at their bank's result pins. Setup was -53 ps after routing in run 2, with engine settings from before the pitch change, so the column placement is the first suspect.

Not run here: the ECO stage, the engine's sign-off, its IR drop and the GDS merge with the banks.
