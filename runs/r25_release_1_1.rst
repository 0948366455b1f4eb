Run r25: sign-off of release 1.1
================================

Run r25 is ``make signoff`` on commit e8caa24 with layout r24 (``r14_r15_power_recovery.rst``): the flow from
synthesis to the GDS and the hand-off views, the whole sign-off with ``--record``, the project's own checks and the
power map. Sign-off ended in SIGNOFF PASS, and ``signoff run signoff/pipit.toml --release`` on the release commit 0119739, which
holds r25's record, passed with nothing open (run r26: 32 passed, record 23 of 23). Three of the project's own
checks failed: the fill check, the clock slew
check and the power map. ``make workloads``, ``make power-table``, ``make latency``, ``make proof-points`` and
``make proof-power-rtl`` ran on the same layout afterwards.

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  antenna      1 of 1 items passed, 91 s
   PASS  slack        57 of 57 items passed, 144 s
   PASS  rtl          7 of 7 items passed, 446 s
   PASS  mutants      2 of 2 items passed, 490 s
   PASS  lvs          26 of 26 items passed, 955 s
   PASS  drc          3 of 3 items passed, 1227 s
   PASS  faults       11 of 11 items passed, 152 s
   SIGNOFF PASS pipit: 31 passed; not applicable: frozen, levels, record

Release 1.0 against release 1.1
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.0 (r11, r14)
     - Release 1.1 (r25)
   * - Standard cells, power virus (clock, registers, combinational)
     - 43.06 mW (8.60, 25.91, 8.55)
     - 38.50 mW (7.49, 22.53, 8.47), 10.6% less
   * - Standard cells, sustained
     - 38.25 mW
     - 36.53 mW
   * - Total, power virus and sustained
     - 120.32, 92.77 mW
     - 115.71, 91.02 mW
   * - Macros, power virus and sustained
     - 47.0449, 46.0669 mW
     - 47.0428, 46.0728 mW (sustained 5.9 uW higher)
   * - Pads, power virus and sustained
     - 30.2182, 8.4533 mW
     - 30.1660, 8.4184 mW
   * - Setup, slow corner, sign-off
     - +0.447 ns
     - +0.105 ns
   * - Setup with the fill (fill check), func and bist
     - +0.232 ns
     - -0.055 ns, a loss of 0.160 ns
   * - Fill's share of shift-mode setup
     - 0.192 ns
     - 0.425 ns, over the 0.40 ns margin (9.47 ns left)
   * - Hold, sign-off; with the fill
     - +0.077 ns; +0.067 ns
     - +0.091 ns; +0.098 ns
   * - Clock slew, sign-off at typical; every clock pin at slow (``check-slew``)
     - 73 ps; 205 ps
     - 74 ps; 391 ps on 20 tree pins over 225 ps
   * - Static IR drop, virus, at the load and at 1.25 times
     - 0.463%, 0.579%
     - 0.484%, 0.605% (VDD)
   * - Current density at 1.25 times
     - 31.56%, Metal1
     - 30.74%, Metal1
   * - Standard cells with the sensor paused
     - 8.38%
     - 7.93% (2.98 of 37.57 mW)
   * - Hold cells
     - 1,743 (0.94 mW)
     - 1,853 (0.79 mW)
   * - Nets under the fill keep-out (clock, under 1.0 ns)
     - 3,049
     - 5,118 (1,947 and 3,171)
   * - Metal2's worst density window
     - 26.37%
     - 25.15%
   * - Logic cells, cell area
     - 28,486, 658,729 um2
     - 28,669, 670,548 um2
   * - Mutants caught, all and control
     - 27 of 30, 19 of 20
     - 28 of 30 (one more proved equivalent), 16 of 20
   * - Planted faults
     - 11 of 11
     - 11 of 11
   * - FIFO read to event entry
     - 9 cycles
     - 9 cycles, RTL and netlist, both workloads
   * - Open compare points of sign-off's rtl check
     - 457, not proved
     - 456, all proved by ``make proof-points``

The fill check on r25's layout:

.. code-block:: text

   func   slow   setup         0.105     -0.055       -0.160        0.400  FAIL negative with fill
   func   slow   hold          0.257      0.266        0.009        0.020
   func   fast   setup         3.231      3.208       -0.023        0.400
   func   fast   hold          0.091      0.098        0.006        0.020
   shift  slow   setup         9.898      9.474       -0.425        0.400  FAIL over the margin
   shift  slow   hold          0.257      0.266        0.009        0.020
   shift  fast   setup        16.462     16.390       -0.071        0.400
   shift  fast   hold          0.091      0.098        0.006        0.020
   bist   slow   setup         0.105     -0.055       -0.160        0.400  FAIL negative with fill
   bist   slow   hold          0.257      0.266        0.009        0.020
   bist   fast   setup         3.231      3.208       -0.023        0.400
   bist   fast   hold          0.091      0.098        0.006        0.020
   func slow setup no_fill:
   func slow setup fill:
   func slow hold no_fill:
   func slow hold fill:
   func fast setup no_fill:
   func fast setup fill:
   func fast hold no_fill:
   func fast hold fill:
   shift slow setup no_fill:
   shift slow setup fill:
   shift slow hold no_fill:
   shift slow hold fill:
   shift fast setup no_fill:
   shift fast setup fill:
   shift fast hold no_fill:
   shift fast hold fill:
   bist slow setup no_fill:
   bist slow setup fill:
   bist slow hold no_fill:
   bist slow hold fill:
   bist fast setup no_fill:
   bist fast setup fill:
   bist fast hold no_fill:
   bist fast hold fill:

What failed
-----------

The fill takes 0.160 ns of setup on the worst correlator path, which the routed repair left at +0.105 ns, so it
ends at -0.055 ns. The same repair left r22's layout at +0.252 ns (+0.142 ns with the fill); the antenna diodes of
r24 changed the routing that it starts from. The scan enable tree's wires lose 0.425 ns to the fill in shift mode;
keeping the fill off them took Metal2 under its 25% density rule (r22).

The clock trees built without size-16 cells reach 0.391 ns of slew at the slow corner on 12 pins of clk_core's
tree, all inputs of tree inverters behind a size-8 buffer that drives three of them over about 230 um, and 8 pins
of clk_link's. Sign-off's own limit, 150 ps at typical on register clock pins, holds (74 ps).

The power map takes its ceiling from the density of the rows beside the worst Metal1 rail segment. On r25 that
segment lies beside rows of 17.6 mW/mm2, so the ceiling is 40 mW/mm2 (r11: 138), and 154 tiles are over it. The
current-density check itself reads 30.74% of the DC limit, under release 1.0's 31.56%.

No further layout was made for this release.

The decks' extra rules
----------------------

``make drc-extra`` on r24's GDS (sign-off's drc with ``-D decks=extra``, six cores) ended in 2,137 s with the drc
check passing. The extra rules ran in six parts and gave no marker; the slit rule that release 1.0's GDS broke on
the pad straps is met. The marker script attributes every marker:

.. code-block:: text

   drc_markers: build/drc-extra/drc/back.lyrdb: 910 markers
   drc_markers: build/drc-extra/drc/extra0.lyrdb: 0 markers
   drc_markers: build/drc-extra/drc/extra5.lyrdb: 0 markers
   drc_markers: kit pad 910, unattributed 0, total 910
   drc_markers: every marker attributed

The 910 are Pad.fR markers where each bond pad meets its I/O cell, which sign-off notes and does not count.
