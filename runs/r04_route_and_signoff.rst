Run r04: routing, GDS and the first sign-off runs
=================================================

The layout went from the clock trees of r03 through global routing, detailed routing, the routed ECO and the GDS
merge (``make gds``), and was then judged by the whole sign-off run (``signoff run signoff/pipit.toml``) and by
runs of its timing, clock, electrical, routing and IR checks alone. Each round below changed one thing that a report
had shown.

Routing
-------

Global routing with the adjustments 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4 and Metal5 took 5 seconds and
left no overflow against the real capacity. Nine gcell edges at the east end of the 512x32 strip, where lane 1's
event fields cross to the output unit, stand one or two tracks over the adjusted capacity:

.. code-block:: text

   [INFO GRT-9010] 9 gcell edges exceed the adjusted capacity by 9 tracks; all have free tracks.

Detailed routing of the signal nets closed in five iterations. The 377 markers that stayed were all on the supply
straps between the core pads and the ring:

.. code-block:: text

   Violations left: 170 Cut Spacing on TopVia2, 165 Cut Short on TopVia2, 32 Short on TopMetal1, 6 Metal Spacing on TopMetal1, 4 Short on TopMetal2.

A VDD pad's TopMetal1 vdd bus lies behind its vss bus, so a TopMetal1 strap from it shorted VDD to VSS inside the pad,
and the straps' via arrays overlapped those of the core grid's straps where these end on the ring. The straps now
start on TopMetal2 at a VDD pad and on TopMetal1 at a VSS pad, take the other top layer only to cross a ring wire of
their own layer, keep 5 um from the grid's straps, and land 2.5 um clear of the ring. The router then left no marker.

Sign-off findings
-----------------

.. list-table::
   :header-rows: 1

   * - Finding
     - Cause
     - Fix
   * - ``parasitics``, ``gatesim``: nets without parasitics, netlist not read
     - Buffers and nets of the clock trunk had the same names
     - Nets of the trunk, hub and delay chains end in ``_out``
   * - ``slack``: shift hold -0.025 ns at the slow corner
     - The flow extracted with the nominal rules only
     - The ECO keeps 0.05 ns, and the flow extracts with ``IHP_rcx_patterns.rules``
   * - ``electrical``: one buffer at 306 fF, over 300
     - Sign-off's slow extraction has 12% more capacitance
     - The ECO repairs with 15% of the load and slew limits in hand
   * - ``clocks``: port skew of clk_link 1.77, then 0.96 ns
     - Capture flops on an early tree of their own, then event registers behind the serializer gate
     - Both trees lined up at the port registers (r03)
   * - ``crossings``: 24 unlisted crossings from ``sensor_data``
     - The shift bound named the ports, so they were taken for asynchronous inputs
     - The bound now runs through the pads of the chain inputs
   * - ``ir``: a feed point on no wire
     - The VDD straps moved to TopMetal2
     - ``[power]`` sources on the new straps
   * - ``routing``: 55 nets above Metal5
     - Each port was declared on its bond pad's TopMetal2
     - Ports declared on the bond pad's Metal5

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup WNS
     - Hold WNS
     - Router markers
     - IR drop
   * - Strap fix, first whole run
     - +0.118 ns (flow)
     - -0.025 ns (sign-off, shift)
     - 0
     - not run
   * - Clock, ECO and bound fixes, ports on Metal5
     - +0.367 ns (sign-off)
     - +0.108 ns (sign-off)
     - 0
     - 0.33% (3.5 mV)

Last whole run
--------------

The last whole run (``signoff run signoff/pipit.toml --record``, 26 minutes) passed 27 checks, LVS among them, and
failed two:

.. code-block:: text

   FAIL  drc          3 of 9 items passed, 1542 s
   SIGNOFF FAIL pipit (not signed off): 27 passed; failed: crossings, drc

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, slow corner (func, bist; shift)
     - +0.367 ns; +5.112 ns
   * - Hold WNS, fast corner (all modes); slow corner
     - +0.108 ns; +0.306 ns
   * - TNS
     - 0
   * - Clock latency, skew, slew
     - 4.43 ns, 0.88 ns, 94 ps
   * - Power (sign-off's workload, slow corner)
     - 80.0 mW, 26.3 mW in the macros
   * - Static IR drop
     - 0.33% (3.5 mV) against 1.6%
   * - Current density (project's check, 1.25 times the load)
     - 20.7% of the DC limit, on Metal1
   * - Idle power (project's check)
     - 22.2% of the full load, over 15%
   * - Cell area, utilization
     - 672,389 um2, 57.8%

The deck failed on density alone: Activ 31.68% and GatPoly 13.36% over the die, against 35% and 15%, and Metal2 to
Metal5 in 800 x 800 um windows that take in the SRAM strips. The crossing check failed on the SPI registers that
rst_n resets, which the layout does not change.

Unchecked
---------

The kit's fill script ran without its Activ and GatPoly step, which takes far longer than the rest on a die of this
size. The deck's extra rules were left out (``[decks] extra_rules = false``), as sign-off does at a release of this
size.
