Bangweulu-ROB design plan
=========================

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
     - Synchronous reset, active low, from the engine's reset pipeline, held at least four cycles
   * - ``bank_id``
     - 3
     - in
     - Bank number, tied at the engine level
   * - ``cfg_enable``
     - 1
     - in
     - Opens the window. Rises once after reset and stays high until the next reset.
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
     - All 16 beats of the oldest result are held and none has been pulled
   * - ``rd_valid``, ``rd_data``
     - 1, 256
     - out
     - Result beat from the bank output register
   * - ``hole_pull``
     - 1
     - in
     - Asks for one pending hole report
   * - ``hole_valid``, ``hole_seq``, ``hole_missing``
     - 1, 28, 8
     - out
     - Hole report, valid for one cycle
   * - ``drop``
     - 1
     - out
     - One-cycle pulse for each beat that the window rules drop
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 1, 1, 4, 4
     - in, in, in, out
     - Scan. ``scan_out`` is tied low in the RTL and stitched in the layout.

Every input is registered at the bank's pin edge before any logic, and every output leaves from a register, so the engine and the bank each own whole cycles on the wires between them.

- A beat at the bank's pins in cycle ``t`` is captured by the bank input register at the end of ``t`` (engine edge 3), by the SRAM write register at the next edge (4), and written into its macro pair at the edge after that (5).
- A ``pull`` in cycle ``t`` gives ``rd_valid`` and ``rd_data`` in cycle ``t+2``. The engine sends exactly 16 pulls for each result that it has seen ready, possibly with gaps, and sends none otherwise.
- A ``hole_pull`` in cycle ``t`` gives ``hole_valid`` in cycle ``t+2``, high with a report when one was pending. The report is then consumed.
- When ``cfg_enable`` is first seen high, the bank opens its window at ``base = cfg_base_seq + ((bank_id - cfg_base_seq) mod 8)``, the first sequence at or after ``BASE_SEQ`` that belongs to it, and takes ``N`` from ``cfg_group_size``.
- After the 16th pull of a result the bank frees that row. The row then holds the sequence 64 above, with all beat masks clear and its timer stopped.
