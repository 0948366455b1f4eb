Run r09: clock slew limit, sign-off's Liberty in the flow, and fewer hold cells
===============================================================================

Run r09 is the flow from synthesis to the GDS on commit 7330f29, in a checkout of its own, followed by the whole
sign-off (28 minutes). It took four changes at once, each with its cause read off r08.

* The SDCs set a clock slew limit of 225 ps (``set_max_transition -clock_path``, derived in the specification's
  "Clocks"). On r08 seven clock pins were over it at the slow corner. The ``clk_core`` pad's output reached
  0.344 ns: its pad stood below a strip, and the router led the pad's wire east along Metal5, up the 4.8 um gap
  between two macros on Metal4 and back west above the strip (0.077 pF at nominal). ``spi_sclk`` stood below a
  strip too (0.287 ns), and the link multiplexer drove two strong buffers, two delays and a gate (0.325 ns).
  ``clk_core`` and ``spi_sclk`` now take the first south pads, below the gap west of the strips, each with its first
  buffer at the core's edge, and a buffer beside the multiplexer takes its loads. The tree builder aims at 0.2 ns.
* The flow read the kit's cell Liberty, revision 0.1.4, while sign-off reads the flow platform's, revision 0.1.3.
  The own timing of r08 with the kit's views gave 0.096 ns of setup slack where sign-off gave 0.419 ns; with the
  platform's it gave sign-off's figures to the picosecond. The flow now reads the platform's views.
* Hold was repaired with 0.1 ns in hand on the placement's wire estimate, and the cells put in kept 0.17 to 0.32 ns
  of hold slack after routing (``make hold-cells`` on r08). The clock tree stage now keeps 0.05 ns, and a site of
  padding beside each delay cell spreads the sensor inputs' hold chains, which made r08's densest tile.
* The timing exceptions name the registers that their reasons cover.

Results
-------

Sign-off passed every check but ``record``, whose figures had moved from those recorded for r08:

.. code-block:: text

   FAIL  record       18 of 21 items passed
         fail setup_slack_ns: 0.11729, recorded as 0.41915 (within 0.174)
         fail excepted_endpoints: 22944, recorded as 23108 (within 0.02)
         fail wire_length_um: 2.7154e+06, recorded as 2.801e+06 (within 5.6e+04)

.. list-table::
   :header-rows: 1

   * - Figure
     - r08
     - r09
   * - Worst clock slew, slow corner (own check, sign-off's parasitics)
     - 0.344 ns, ``u_pad_clk_core/p2c``
     - 0.205 ns, a leaf buffer of a lane tree
   * - Hold repair cells
     - 3,034
     - 1,743
   * - Setup slack, sign-off, slow corner
     - +0.419 ns
     - +0.117 ns
   * - Hold slack, sign-off, fast corner
     - +0.095 ns
     - +0.077 ns
   * - Setup slack with the metal fill, own check
     - not measured
     - -0.193 ns (fill at 0.42 um), -0.115 ns (fill kept 1.68 um from listed nets)

The setup slack fell on a correlator path (``u_lane1.u_window.window[60]`` to ``previous_sum_q[5][13]``). The
final stage saw 0.393 ns on it with the nominal extraction, and sign-off's slow corner takes the capacitance 12%
higher, which the routed repair did not see. Fill took another 0.31 ns. Both went into run r10.
