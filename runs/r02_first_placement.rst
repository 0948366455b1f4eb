Run r02: first placement
========================

The RTL of commit 9e4bd28, at six template widths, was taken through synthesis, the floorplan, the power
grid, the scan swap, global placement, scan stitching and placement with timing repair (``make place``,
flow of commit 5445853). Timing is from the placement stage's own reports with ideal clocks and placement
parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Logic cells after synthesis
     - 28,364 (5,366 registers)
   * - Cell area at the floorplan
     - 487,335 um2
   * - Core, die
     - 1,946.9 um square, 2,667 um square
   * - Starting utilization
     - 52.96%
   * - Utilization after repair
     - 56.9%
   * - Scan chains
     - 8, of 670 and 671 flip-flops
   * - Setup slack at the slow corner, by group
     - event_clk +0.15, clk_core +1.02, clk_link +3.01, clk_spi +14.63 ns
   * - Setup TNS
     - 0
   * - Hold slack at the fast corner
     - -0.278 ns, TNS -187.9 ns, before the clock tree

The worst clk_core endpoints are the capture flip-flops of the 512x32 macros' read data, with about 1 ns
left after the SRAM access. The event bus outputs are close to their 5.0 ns output delay because the clock
is still ideal, so the forwarded clock gains nothing from the tree yet. The hold misses are the macros'
input hold of 0.3 to 1.0 ns, which the clock tree stage repairs with delay cells.

The floorplan stage counts the nets that cross each macro strip against the vertical Metal2 and Metal4
tracks in the strip's end gaps. Before the BIST compare moved to the macro pins it counted 1,816 nets at the
512x32 strip against 1,104 tracks (164%). With the compare at the pins it counts 1,532 (139%), and 1,588
against 1,552 tracks at the lane 0 odd strip (102%).

.. code-block:: text

   macro_strips: 1588 nets cross the lane0_odd strip, 1552 vertical tracks in its end gaps of 186.2 um (102%)
   macro_strips: 1532 nets cross the narrow strip, 1104 vertical tracks in its end gaps of 132.5 um (139%)

The count is an estimate. Synthesis is flat, so a gate has no instance path, and the count assigns it to the
channel of the cells that it connects to. A trial global route of the placement before the change showed 10
gcell edges over capacity by one track, the worst at the west gap of the 512x32 strip at 99%. Global routing
of this placement decides whether the strips need wider gaps.

What was not checked here: routing, parasitics from extraction, the shift and bist modes, and hold after
the clock tree.
