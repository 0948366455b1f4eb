Run r45: sign-off of release 1.1 on its final layout
====================================================

Run r45 is ``make signoff`` on a clean clone of commit 5854a6c: the flow from synthesis to the GDS and the hand-off
views, the whole sign-off with ``--record``, the project's own checks and the power map, in 41 minutes. Sign-off ended
in SIGNOFF PASS (30 passed; ``lock`` is not applicable outside the workspace), every project check passed, and the
power map passed. ``make workloads``, ``make power-table``, ``make latency``, ``make proof-points``, ``make
hold-cells`` and ``make drc-extra`` ran on the same build afterwards. ``signoff run signoff/pipit.toml --release`` on
the release commit 53af41a, which holds r45's record, passed in the same build folder in 23 minutes (run r46: SIGNOFF
PASS, 31 passed, record 23 of 23; its mutant bars count the locked bench alone, 28 of 30 and 16 of 20). Its layout
equals trial x49's at every stage's DEF (``x46_x49_power_pricing.rst``), and its GDS equals x49's apart from the time
stamps of the library and its cells.

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  bench        17 of 17 items passed, 46 s
   PASS  slack        57 of 57 items passed, 124 s
   PASS  clocks       21 of 21 items passed, 167 s
   PASS  coverage     3 of 3 items passed, 201 s
   PASS  power        5 of 5 items passed, 251 s
   PASS  ir           2 of 2 items passed, 439 s
   PASS  mutants      2 of 2 items passed, 471 s
   PASS  rtl          7 of 7 items passed, 505 s
   PASS  lvs          26 of 26 items passed, 1052 s
   PASS  drc          3 of 3 items passed, 1365 s
   PASS  faults       11 of 11 items passed, 94 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pipit: 30 passed; not applicable: lock, frozen, levels, record

The runs before it
------------------

- r39, ``make signoff`` on a clean clone of 1839cee (trial x47's change), rebuilt x47's layout byte for byte.
  Sign-off failed on ``rebuilt`` alone, since the committed timing models were r34's; every project check passed,
  and the power map failed on a filler in the first row beside a strip's pin edge, which lay in none of the map's
  regions. Commit 884c604 lets the regions reach the narrow halo, and the map of r39 then passed. The timing models
  were rebuilt from r39 (4484fad). ``make drc-extra`` on r39's GDS passed with no marker from the extra rules.
- r40, the same on 884c604, with the second bench's lane clock check (bd4fb07): the same layout, and sign-off
  caught mutant 99, 19 of 20 control mutants. Sign-off failed on ``faults`` alone: six of its runs could not
  compile when the disk filled ("No space left on device"). Its ``make workloads`` read a static drop of 1.174% on
  VSS (limit 1.6%) and 50.97% of the DC limit on a Metal1 rail, both on the VSS rail of the first row beside lane
  0's odd strip, which had via stacks only beyond the strip's ends. Trial x49 found the cause in the macro power
  grid's halo and mended it (cc6bd1e).
- r42, ``make signoff`` on 884c604 after old build folders were deleted, was stopped in sign-off once x49 was
  taken, and r44 on cc6bd1e was stopped at once, since its timing models were still x47's. 5854a6c holds the models
  of x49's layout.

Release 1.0 against release 1.1
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.0 (r11, r14)
     - First cut c66f47c (r35)
     - Release 1.1 (r45)
   * - Standard cells, power virus (clock, sequential, combinational)
     - 43.06 mW (8.60, 25.91, 8.55)
     - 38.61 mW (7.61, 22.63, 8.37)
     - 38.35 mW (7.52, 22.54, 8.28), 10.9% less
   * - Standard cells, sustained
     - 38.25 mW
     - 36.62 mW
     - 36.27 mW
   * - Total, power virus and sustained
     - 120.32, 92.77 mW
     - 115.82, 91.11 mW
     - 115.55, 90.75 mW
   * - Macros, power virus and sustained
     - 47.0449, 46.0669 mW
     - 47.0428, 46.0728 mW
     - 47.0343, 46.0636 mW
   * - Pads, power virus and sustained
     - 30.2182, 8.4533 mW
     - 30.1663, 8.4186 mW
     - 30.1688, 8.4207 mW
   * - SRAM read data nets, mean routed length
     - 22.47 um (to a buffer)
     - 25.54 um
     - 9.34 um
   * - Setup, slow corner, sign-off
     - +0.447 ns
     - +0.261 ns
     - +0.349 ns
   * - Setup with the fill (fill check), func and bist
     - +0.232 ns
     - +0.138 ns
     - +0.203 ns, a loss of 0.147 ns
   * - Fill's share of shift-mode setup
     - 0.192 ns
     - 0.136 ns
     - 0.209 ns
   * - Hold, sign-off; with the fill
     - +0.077 ns; +0.067 ns
     - +0.080 ns; +0.089 ns
     - +0.063 ns; +0.072 ns
   * - Clock slew, sign-off at typical; every clock pin at slow (``check-slew``)
     - 73 ps; 205 ps
     - 72 ps; 208 ps
     - 80 ps; 214 ps (event_clk's tree)
   * - Static IR drop, virus, at the load and at 1.25 times (worst rail)
     - 0.463%, 0.579%
     - 0.473%, 0.592%
     - 0.480%, 0.600% (VDD)
   * - Current density at 1.25 times
     - 31.56%, Metal1
     - 33.47%, Metal1
     - 32.22%, Metal1, a VSS rail beside lane 0's even strip
   * - Power map
     - no tile over (derived ceiling)
     - no tile over
     - no tile over, worst tile's rail 32.22%
   * - Standard cells with the sensor paused
     - 8.38%
     - 8.08% (3.05 of 37.70 mW)
     - 7.94% (2.97 of 37.43 mW)
   * - Hold cells (``hold-cells``); power table's hold repair
     - 1,743; 0.94 mW
     - 1,728; 0.78 mW
     - 1,810; 0.78 mW
   * - Nets under the fill keep-out (clock, under 1.0 ns)
     - 3,049
     - 5,185 (1,946 and 3,239)
     - 3,828 (1,856 and 1,972)
   * - Worst density window, Metal2 to Metal5
     - Metal2 26.37% (others not recorded)
     - 25.20%, 27.40%, 31.82%, 31.40%
     - 26.35%, 28.64%, 30.92%, 32.54%
   * - Logic cells, cell area
     - 28,486, 658,729 um2
     - 28,669, 670,205 um2
     - 28,669, 666,529 um2
   * - Die and core
     - 2,667 um square, core 1,946.88 x 1,946.7 um
     - the same
     - the same
   * - Sustained sensor throughput (bench ``sustained``)
     - 200.0 Msps
     - 200.0 Msps
     - 200.0 Msps
   * - TopMetal2 spacing faults (``check-tm2``)
     - 0
     - 0
     - 0
   * - Scan shift and four-state checks
     - 8 chains pass, no unknown output
     - the same
     - the same
   * - Mutants caught, all and control
     - 27 of 30, 19 of 20
     - 28 of 30, 17 of 20
     - 28 of 30 (one more proved equivalent), 19 of 20 (16 by the locked bench)
   * - Planted faults
     - 11 of 11
     - 11 of 11
     - 11 of 11
   * - FIFO read to event entry
     - 9 cycles
     - 9 cycles
     - 9 cycles, RTL and netlist, both workloads
   * - Open compare points of sign-off's rtl check
     - 457, not proved
     - 456, all proved
     - 457, all proved by ``make proof-points``
   * - Decks' extra rules
     - not run to the end
     - passed, 0 markers from the extra rules, 35 minutes
     - passed, 0 markers from the extra rules, 37 minutes

The fill check:

.. code-block:: text

   mode   corner kind   no fill (ns)  fill (ns)  change (ns)  margin (ns)
   func   slow   setup         0.349      0.203       -0.147        0.400
   func   slow   hold          0.274      0.312        0.038        0.020
   func   fast   setup         3.260      3.246       -0.014        0.400
   func   fast   hold          0.063      0.072        0.009        0.020
   shift  slow   setup        11.223     11.015       -0.209        0.400
   shift  slow   hold          0.274      0.312        0.038        0.020
   shift  fast   setup        16.846     16.779       -0.067        0.400
   shift  fast   hold          0.063      0.072        0.009        0.020
   bist   slow   setup         0.349      0.203       -0.147        0.400
   bist   slow   hold          0.274      0.312        0.038        0.020
   bist   fast   setup         3.260      3.246       -0.014        0.400
   bist   fast   hold          0.063      0.072        0.009        0.020

Power by unit and class (``make power-table``, power-virus window; the lines add up to sign-off's 38.346 mW):

.. code-block:: text

   Unit                                   clock tree register inter register outpu  combinational    hold repair nets into SRAM     Total
   input                                       0.908          0.856          0.139          0.456          0.264          0.000     2.623
   lane 0 bank interface                       0.763          1.713          0.187          0.497          0.096          0.296     3.552
   lane 0 window                               0.077          0.900          0.138          0.297          0.002          0.000     1.414
   lane 0 correlator                           0.693          2.042          0.347          1.692          0.033          0.000     4.808
   lane 0 decision                             0.075          0.105          0.016          0.355          0.007          0.000     0.559
   lane 0 accumulator and write-back           1.068          3.851          0.414          0.301          0.006          0.001     5.640
   lane 0 pipeline control                     0.169          0.680          0.033          0.000          0.030          0.000     0.913
   lane 1 bank interface                       0.758          1.729          0.137          0.587          0.138          0.232     3.582
   lane 1 window                               0.065          0.891          0.114          0.269          0.001          0.000     1.341
   lane 1 correlator                           0.592          2.013          0.242          1.675          0.027          0.000     4.549
   lane 1 decision                             0.070          0.118          0.018          0.207          0.041          0.000     0.453
   lane 1 accumulator and write-back           0.953          3.837          0.428          0.292          0.003          0.001     5.514
   lane 1 pipeline control                     0.224          0.682          0.050          0.000          0.018          0.000     0.975
   output                                      0.729          0.723          0.039          0.275          0.105          0.000     1.871
   register file and SPI                       0.110          0.036          0.000          0.000          0.003          0.000     0.149
   BIST                                        0.000          0.010          0.000          0.027          0.003          0.000     0.040
   clock control                               0.205          0.042          0.000          0.000          0.001          0.000     0.248
   scan                                        0.065          0.000          0.000          0.050          0.000          0.000     0.115
   unassigned                                  0.000          0.000          0.000          0.000          0.000          0.000     0.000
   Total (mW)                                  7.523         20.229          2.302          6.982          0.780          0.529    38.346

Against the first cut's table (``r35_release_1_1.rst``), the clock tree column falls from 7.610 to 7.523 mW and
the registers' internal power from 20.303 to 20.229 mW, the lines that the clock-power pricing acts on; the
combinational column falls from 7.100 to 6.982 mW. The read flip-flops' load moves out of no standard-cell line: it
counts as macro power, which falls by 9.2 uW in the sustained workload against the first cut.

The layout picture (``doc/layout.png``) is drawn from r45's final DEF.
