Run r03: clock trees
====================

The clock stage was built on the placement of the RTL with the BIST compares at the macro pins and the reset bypass
multiplexers as cells. Four layouts were made from the same placed database (``make cts``, about 1.5 minutes each),
and each was judged in all three modes at the slow and the fast corner with estimated wires.

Stock tree
----------

One call of the tree builder on the three clock ports gave a tree that met timing in functional mode, but whose
insertion delay was close to a whole core period:

.. code-block:: text

   [INFO CTS-0010]  Clock net "clk_core" has 5367 sinks.
   [INFO CTS-0017]     Max level of the clock tree: 50.
   [INFO CTS-0901]  Latency 7050.3 - 7117.7 ps, skew 67.4 ps, largest slew at a register 207.6 ps

The builder followed ``clk_core`` through the test inputs of the link and SPI clock multiplexers and put every link
and SPI register on the core's tree. It also delayed each tree to wait for the slowest one, and led the trunk from the
south pad over the middle of the die with small buffers. With 7 ns of insertion delay, shift mode missed hold by
4.35 ns at the chain heads fed from ``sensor_data``, where the functional bound on the scan inputs leaves no room for
that much delay.

Own top of the tree
-------------------

The stage now builds the top of the tree itself and hands only the nets below it to the tree builder:

* ``clk_core`` runs from its pad through seven large buffers into the gap west of the macro strips, to a hub. The hub
  drives the four core clock gates, which stand beside it at the root, and the test inputs of both clock
  multiplexers. A second buffer there is the root of the ungated registers.
* Each gate, the ungated root, the SPI multiplexer and the forwarded clock get a tree of their own. The link clock is
  split at its multiplexer into a west tree (capture flops, input FIFO write side) and an east tree (output FIFO read
  side, serializer gate).
* The branches are then evened out by the mean arrival at their registers, with chains of small buffers in front of
  the shorter ones. The link's west tree is delayed so that in shift mode it meets the core registers, the SPI
  multiplexer's test input likewise, and the east tree so that the event registers meet the capture flops.
* ``event_clk`` is delayed until the event bus's worst setup and hold slacks are equal.
* The SRAM clock pins are taken off before the trees are built and put on a buffer fed from the net ahead of the leaf
  that clocks their read data flip-flops.

.. code-block:: text

   cts: round 3, mean arrivals core 4.713 u_gate_lane0 4.745 u_gate_lane1 4.683 u_gate_regs 4.673 u_gate_bist 4.714
   cts: clock_link_west in shift mode 2.983 against 4.745, 15 buffers ahead
   cts: event registers 0.884 ns after the capture flops, 6 buffers ahead of the west tree
   cts: event bus setup slack 0.715, hold slack 0.601, 0 buffers ahead of event_clk
   cts: 1490 clock buffers; most in one 50.0 um square: 29 at 450.0 1350.0 um

The capture flops were first given a short tree of their own, to spare hold delay on the sensor pins. Sign-off's
clock check then failed, because it holds a clock's port registers within 0.5 ns of their mean arrival, and the
capture flops arrived 1.8 ns ahead of the event registers. They now share the west tree, and the sensor pins take
their hold delay from repair.

.. list-table::
   :header-rows: 1

   * - Tree
     - clk_core latency (slow)
     - Setup WNS
     - Hold WNS
     - Shift hold WNS
   * - Stock
     - 7.05 to 7.12 ns
     - +0.003 ns
     - -4.350 ns
     - -4.350 ns
   * - Own top, one link tree
     - 4.5 ns
     - -0.322 ns (event bus)
     - -1.342 ns
     - -1.342 ns
   * - Own top, balanced, event_clk delayed
     - 4.7 ns
     - +0.380 ns
     - +0.100 ns
     - +0.185 ns
   * - Same, at sign-off on the routed layout
     - 4.40 ns (mean arrival)
     - +0.367 ns
     - +0.108 ns
     - +0.108 ns

Open points
-----------

The insertion delay is still 4.7 ns, because the clock pads stand on the south edge behind the lane 1 strips. Hold
repair leaves 1,844 delay cells in the final netlist, most of them on the sensor pins and on the SRAM inputs. The gates stand at the
west gap, where the delay chains of the shorter branches also stand; the densest 50 um square holds 29 small clock
buffers. The sensor pins reach the first flip-flops of the scan chains with a bound of 22 ns in functional mode, since
those flip-flops take their clock through the whole tree in shift mode.
