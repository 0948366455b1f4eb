Design review
=============

The plan was reviewed against the requirements before design work, by working concrete cases through it.
A second reading of the plan later added the cases R1 to R4, and the first idle power measurement added R5. Each row gives the failing case, its severity,
the fix and the bench run or flow run that covers it. Runs are those of the top-level testbench
(``+test=NAME``) unless a flow stage is named.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A write is followed 20 ns after its last edge by ``spi_cs_n`` rising. The chip-select reset cleared
       the held word and its request toggle before the core took them, and a toggle reset to 0 made a second
       write.
     - serious
     - The held word and toggle are reset by ``rst_n`` only. The shift register is reset by ``spi_cs_n``
       and stays reset after ``rst_n`` until ``spi_cs_n`` has been high once.
     - ``spi``, ``resets``
   * - D2
     - Scores 20, 120, 150, 40, 130, 90, 30, 30, 30 with thresholds 100 and 50 and a merge window of 3. The
       merge rule kept one pulse while the split rule cut it at 130.
     - serious
     - A split needs a rise after a fall that stayed at or above the low threshold. A dip below it is
       governed by the merge window alone.
     - ``merge_split``, model self-test
   * - D3
     - In the power-virus load both lanes close far more events than the bus carries. A fixed priority never
       granted lane 1.
     - serious
     - Round-robin merge, lane 0 first after reset.
     - ``hold_overflow``, ``workload``
   * - D4
     - BIST started during traffic accessed the macros around the change of ``A_BIST_EN`` and built events
       from test patterns.
     - serious
     - BIST holds the input, lanes and output in soft reset through the test and the sweep after it.
       ``A_MEN`` and ``A_BIST_MEN`` are 0 a cycle either side of each change, and ``A_BIST_CLK`` shares the
       lane's gated clock.
     - ``bist``
   * - D5
     - With overflow and ``event_hold``, which event is dropped follows the phase of two clocks, so an exact
       comparison fails on a correct netlist.
     - serious
     - Runs with overflow or hold check each lane's events as an in-order subsequence of the model's, with
       the missing count equal to the drop counter. An assertion holds that an event is dropped only at a
       full queue.
     - ``hold_overflow``
   * - D6
     - A deselected chip drove ``spi_miso`` against the selected one.
     - serious
     - ``spi_miso`` is a tri-state pad driven only while ``spi_cs_n`` is low.
     - ``spi``
   * - D7
     - The IR-drop budget used 1.2 V where the targets hold at 1.08 V.
     - serious
     - Power and IR drop are analysed at the slow corner. The limit is 1.6% of 1.08 V at the simulated load.
     - sign-off ``ir``
   * - D8
     - The gaps beside the 512x32 strip are 155 um, not 200 um.
     - minor
     - The floorplan stage counts the crossing nets against the tracks of each gap.
     - floorplan stage
   * - D9
     - Hold into the macros needs delay cells that the area estimate lacked.
     - minor
     - ``A_BM`` and ``A_BIST_BM`` are tied high, which nearly halves the driven pins, and the channels keep
       room for the delay cells.
     - placement and hold repair
   * - D10
     - The first frame start after each sweep counted as a frame error.
     - minor
     - The first frame start after a sweep starts beat 0 and is no error.
     - ``frames``, ``registers``
   * - D11
     - The chip-select reset was not blocked in shift mode, so the SPI registers shifted constants.
     - minor
     - ``test_mode`` blocks that reset.
     - scan shift simulation
   * - D12
     - A soft reset in the middle of an event cut it short.
     - minor
     - A soft reset waits for the serializer to finish the event. After ``rst_n`` the board discards an
       event of fewer than four beats.
     - ``resets``
   * - R1
     - Frame-alternating samples give every well the same history, so the datapaths stay still and IR drop
       signs off on too small a load.
     - serious
     - The workload alternates samples between consecutive wells of each lane and bank as well as between
       frames, and keeps ``event_hold`` low in the power window.
     - ``workload``
   * - R2
     - The sample format was not stated, and unsigned logic turns a quiet well at -5 into a full-scale
       pulse.
     - serious
     - Samples, scores, thresholds, area and moment are two's complement. Bits 11:0 carry the even well.
     - ``detect``, model self-test
   * - R3
     - Soft reset and BIST waited for the serializer, which never answers while ``sensor_clk`` is stopped.
     - serious
     - The wait ends after 64 core cycles. The link side is reset asynchronously and released when its
       clock runs.
     - ``sensor_stop``
   * - R4
     - ``rst_n`` just before the fourth beat's capture edge cleared the data registers at different times
       while ``event_valid`` was still seen high.
     - serious
     - The data registers have no reset. Only ``event_valid`` and ``event_first`` are reset.
     - ``resets``
   * - R5
     - With the sensor paused, the lane gates closed but 964 flip-flops of the event queues and the output
       FIFO stayed on the free core clock and 565 of the input FIFO on the free link clock. Standard-cell
       power read 22.5% of the full load on the routed design, against 15%.
     - serious
     - Each lane's event queue, the output FIFO's storage and the input FIFO's storage get a clock gate of
       their own, enabled by the lane's event offer, by waiting events and by an arriving beat. The clock tree
       stage feeds the storage gates and the east link tree by trunks of their own. The routed layout reads
       8.99%.
     - ``check-idle``, run r07
