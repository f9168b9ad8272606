Runs
====

Each row is one layout run that decided something. WNS and TNS are setup slack at SS with 5% OCV, 10% on the SRAM view and 19 ps uncertainty, read in a fresh session from the saved database. Hold is at FF once a clock tree exists. Overflow is global-route overflow, DRC the router's violation count. Area is standard-cell area (macros apart). A record of each run is in the file named in the last column.

The RTL was frozen at commit ``9aee572``, and runs 2 to 4 were built from it. Runs 5 and 6 are built from commit ``a62009c``'s RTL runs 7 to 12 from that of commit ``5811466``, run 13 from that of commit ``417dbe4`` and run 14 from that of commit ``3790ada``; the README's RTL freeze section gives the changes.

``signoff.csv`` holds the main figures of each level's last whole sign-off run, written by ``signoff run ... --record``; sign-off's ``record`` check holds later runs to them.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - 1
     - ff3d310
     - rob_bank, LANES 16
     - placement
     - +24.5
     - 0
     - n/a
     - n/a
     - n/a
     - 42,875
     - 7,784
     - ``r001_first_placement.rst``
   * - 1
     - ff3d310
     - rob_engine
     - placement
     - -133.2
     - -21,509
     - n/a
     - n/a
     - n/a
     - 42,553
     - 6,380
     - ``r001_first_placement.rst``
   * - 2
     - 090dba0
     - rob_bank, LANES 8
     - GDS
     - +10.3
     - 0
     - +7.2
     - 0
     - 0 (sign-off)
     - 43,671
     - 7,503
     - ``r002_routing.rst``
   * - 2
     - 9aee572 and the flow of 090dba0
     - rob_engine
     - ECO on the routed database
     - -114.1
     - -7,624
     - +1.8
     - 0
     - 42
     - about 43,400
     - about 6,800
     - ``r002_routing.rst``
   * - 3
     - 892d0ae
     - rob_engine
     - detailed routing
     - -248.9
     - see record
     - +3.8
     - 0
     - 0
     - see record
     - see record
     - ``r003_engine_route.rst``
   * - 4
     - d863c82
     - rob_bank, LANES 8
     - GDS
     - +13.8
     - 0
     - +8.9
     - 0
     - 0
     - 36,922
     - 6,954
     - ``r004_closure.rst``
   * - 4
     - d863c82
     - rob_engine
     - ECO on the routed database
     - -14.4
     - -98
     - +7.9
     - 0
     - 0
     - 59,814
     - 8,016
     - ``r004_closure.rst``
   * - 5
     - cb6a6fe
     - rob_bank, LANES 8
     - GDS (byte-identical to run 4)
     - +13.8
     - 0
     - +8.9
     - 0
     - 0
     - 36,922
     - 6,954
     - ``r005_regions_and_ports.rst``
   * - 5
     - cb6a6fe
     - rob_engine
     - ECO on the routed database, GDS
     - +1.8
     - 0
     - +0.8
     - 0
     - 0
     - 50,494
     - 7,413
     - ``r005_regions_and_ports.rst``
   * - 6
     - f7cd8de
     - rob_bank, LANES 8
     - GDS (final DEF byte-identical to run 5)
     - +13.8
     - 0
     - +8.9
     - 0
     - 0
     - 36,922
     - 6,954
     - ``r006_grid_eco_and_balance.rst``
   * - 6
     - f7cd8de
     - rob_engine
     - ECO with grid ECO and balancing, GDS
     - +4.6
     - 0
     - +4.1
     - 0
     - 0
     - 50,779
     - 7,434
     - ``r006_grid_eco_and_balance.rst``
   * - 7
     - bfa63d3
     - rob_bank
     - GDS, whole sign-off (PASS)
     - +16.8
     - 0
     - +7.1
     - 0
     - 0
     - 36,199
     - 6,900
     - ``r007_release.rst``
   * - 7
     - bfa63d3
     - rob_engine
     - GDS, whole sign-off (FAIL on gatesim of the synthesized netlist)
     - +9.0
     - 0
     - +12.6
     - 0
     - 0
     - 53,408
     - 7,642
     - ``r007_release.rst``
   * - 8
     - c22a22d
     - rob_bank
     - GDS, whole sign-off (PASS)
     - +16.8
     - 0
     - +7.1
     - 0
     - 0
     - 36,199
     - 6,900
     - ``r008_release.rst``
   * - 8
     - c22a22d
     - rob_engine
     - GDS, sign-off stopped by lack of memory after 23 checks passed
     - +9.0
     - 0
     - +12.6
     - 0
     - 0
     - 53,408
     - 7,642
     - ``r008_release.rst``
   * - 9
     - c5b7fc6
     - rob_bank
     - GDS, whole sign-off (PASS)
     - +16.8
     - 0
     - +12.0
     - 0
     - 0
     - 36,444
     - 6,918
     - ``r008_release.rst``
   * - 9
     - c5b7fc6
     - rob_engine
     - GDS, sign-off stopped after a FAIL on electrical (two wires' slew)
     - +14.0
     - 0
     - +7.6
     - 0
     - 0
     - 51,003
     - not read
     - ``r008_release.rst``
   * - 10
     - 9ed7c3c
     - rob_bank
     - GDS, whole sign-off (PASS)
     - +16.8
     - 0
     - +7.1
     - 0
     - 0
     - 36,199
     - 6,900
     - ``r008_release.rst``
   * - 10
     - 9ed7c3c
     - rob_engine
     - GDS, function checks passed, then stopped when the disk filled; layout checks in a run of their own: 12 passed, 6 unfinished
     - +9.0
     - 0
     - +12.6
     - 0
     - 0
     - 53,408
     - 7,642
     - ``r008_release.rst``
   * - 11
     - 82f487f
     - rob_bank
     - GDS, whole sign-off (PASS)
     - +16.8
     - 0
     - +7.1
     - 0
     - 0
     - 36,199
     - 6,900
     - ``r009_release.rst``
   * - 11
     - 82f487f
     - rob_engine
     - GDS, whole sign-off (PASS)
     - +9.0
     - 0
     - +12.6
     - 0
     - 0
     - 53,408
     - 7,642
     - ``r009_release.rst``
   * - 12
     - 6cc0fe9
     - rob_bank
     - GDS, whole sign-off (PASS)
     - +16.8
     - 0
     - +12.0
     - 0
     - 0
     - 36,444
     - 6,918
     - ``r009_release.rst``
   * - 12
     - 6cc0fe9
     - rob_engine
     - GDS, whole sign-off (PASS)
     - +18.3
     - 0
     - +9.6
     - 0
     - 0
     - 50,778
     - 7,376
     - ``r009_release.rst``
   * - 13
     - bbf67ef
     - rob_bank
     - GDS, whole sign-off (PASS)
     - +16.9
     - 0
     - +12.0
     - 0
     - 0
     - 36,805
     - 6,961
     - ``r010_release.rst``
   * - 13
     - bbf67ef
     - rob_engine
     - GDS, whole sign-off (PASS)
     - +19.0
     - 0
     - +10.9
     - 0
     - 0
     - 51,613
     - 7,460
     - ``r010_release.rst``
   * - 14
     - 67d7041
     - rob_bank
     - GDS, whole sign-off (PASS)
     - +14.4
     - 0
     - +12.0
     - 0
     - 0
     - 36,941
     - 6,966
     - ``r011_release.rst``
   * - 14
     - 67d7041
     - rob_engine
     - GDS, whole sign-off (PASS)
     - +11.6
     - 0
     - +11.0
     - 0
     - 0
     - 51,513
     - 7,507
     - ``r011_release.rst``
