Run r35: sign-off of release 1.1
================================

Run r35 is ``make signoff`` on commit 6834020 with layout r34 (``r27_r34_margins.rst``): the flow from synthesis to
the GDS and the hand-off views, the whole sign-off with ``--record``, the project's own checks and the power map, in
32 minutes. Sign-off ended in SIGNOFF PASS, every project check passed, and the power map passed (read with the
per-tile rails of commit cadbf31, ``doc/checks.rst``). ``make workloads``, ``make power-table``, ``make latency``,
``make proof-points`` and ``make drc-extra`` ran on the same layout afterwards. ``make proof-power-rtl`` was not run
again: the RTL is unchanged since run r25, where it passed. ``signoff run signoff/pipit.toml --release`` on the
release commit c66f47c, which holds r35's record, passed in 25 minutes (run r36: SIGNOFF PASS, 32 passed, record 23
of 23; its mutant bars count the locked bench alone, 28 of 30 and 16 of 20).

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  antenna      1 of 1 items passed, 47 s
   PASS  slack        57 of 57 items passed, 157 s
   PASS  clocks       21 of 21 items passed, 234 s
   PASS  power        5 of 5 items passed, 247 s
   PASS  ir           2 of 2 items passed, 422 s
   PASS  rtl          7 of 7 items passed, 488 s
   PASS  mutants      2 of 2 items passed, 500 s
   PASS  lvs          26 of 26 items passed, 954 s
   PASS  drc          3 of 3 items passed, 1257 s
   PASS  faults       11 of 11 items passed, 153 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pipit: 31 passed; not applicable: frozen, levels, record

Release 1.0 against release 1.1
-------------------------------

Release 1.1's first layout (r24, run r25) is given beside them where it differed.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.0 (r11, r14)
     - First layout (r25)
     - Release 1.1 (r35)
   * - Standard cells, power virus (clock, registers, combinational)
     - 43.06 mW (8.60, 25.91, 8.55)
     - 38.50 mW (7.49, 22.53, 8.47)
     - 38.61 mW (7.61, 22.63, 8.37), 10.3% less
   * - Standard cells, sustained
     - 38.25 mW
     - 36.53 mW
     - 36.62 mW
   * - Total, power virus and sustained
     - 120.32, 92.77 mW
     - 115.71, 91.02 mW
     - 115.82, 91.11 mW
   * - Macros, power virus and sustained
     - 47.0449, 46.0669 mW
     - 47.0428, 46.0728 mW
     - 47.0428, 46.0728 mW (sustained 5.9 uW higher than 1.0)
   * - Pads, power virus and sustained
     - 30.2182, 8.4533 mW
     - 30.1660, 8.4184 mW
     - 30.1663, 8.4186 mW
   * - Setup, slow corner, sign-off
     - +0.447 ns
     - +0.105 ns
     - +0.261 ns
   * - Setup with the fill (fill check), func and bist
     - +0.232 ns
     - -0.055 ns
     - +0.138 ns, a loss of 0.123 ns
   * - Fill's share of shift-mode setup
     - 0.192 ns
     - 0.425 ns
     - 0.136 ns
   * - Hold, sign-off; with the fill
     - +0.077 ns; +0.067 ns
     - +0.091 ns; +0.098 ns
     - +0.080 ns; +0.089 ns
   * - Clock slew, sign-off at typical; every clock pin at slow (``check-slew``)
     - 73 ps; 205 ps
     - 74 ps; 391 ps
     - 72 ps; 208 ps (event_clk's tree)
   * - Static IR drop, virus, at the load and at 1.25 times (worst rail)
     - 0.463%, 0.579%
     - 0.484%, 0.605%
     - 0.473%, 0.592% (VDD)
   * - Current density at 1.25 times
     - 31.56%, Metal1
     - 30.74%, Metal1
     - 33.47%, Metal1, a lane 0 rail beside the even strip, in a tile of 8.9 mW/mm2
   * - Power map
     - no tile over (derived ceiling)
     - 154 tiles over the derived ceiling of 40 mW/mm2
     - no tile over, read by each tile's rails (worst 33.47%) and IR limits
   * - Standard cells with the sensor paused
     - 8.38%
     - 7.93% (2.98 of 37.57 mW)
     - 8.08% (3.05 of 37.70 mW)
   * - Hold cells (power table's hold repair)
     - 1,743 (0.94 mW)
     - 1,853 (0.79 mW)
     - 1,728 (0.78 mW)
   * - Nets under the fill keep-out (clock, under 1.0 ns)
     - 3,049
     - 5,118 (1,947 and 3,171)
     - 5,185 (1,946 and 3,239)
   * - Worst density window, Metal2 to Metal5
     - Metal2 26.37% (others not recorded)
     - Metal2 25.15%
     - 25.20%, 27.40%, 31.82%, 31.40%
   * - Logic cells, cell area
     - 28,486, 658,729 um2
     - 28,669, 670,548 um2
     - 28,669, 670,205 um2
   * - Mutants caught, all and control
     - 27 of 30, 19 of 20
     - 28 of 30 (one more proved equivalent), 16 of 20
     - 28 of 30 (one more proved equivalent), 17 of 20 with the second bench (16 by the locked bench)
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
     - 456, all proved by ``make proof-points``
   * - Decks' extra rules
     - not run to the end (trial of the method on its GDS: 5 markers on the flow's pad straps)
     - passed, 0 markers from the extra rules, 36 minutes
     - passed, 0 markers from the extra rules, 35 minutes

The fill check:

.. code-block:: text

   mode   corner kind   no fill (ns)  fill (ns)  change (ns)  margin (ns)
   func   slow   setup         0.261      0.138       -0.123        0.400
   func   slow   hold          0.286      0.310        0.024        0.020
   func   fast   setup         3.252      3.227       -0.026        0.400
   func   fast   hold          0.080      0.089        0.009        0.020
   shift  slow   setup        11.746     11.610       -0.136        0.400
   shift  slow   hold          0.286      0.310        0.024        0.020
   shift  fast   setup        17.028     16.981       -0.046        0.400
   shift  fast   hold          0.080      0.089        0.009        0.020
   bist   slow   setup         0.261      0.138       -0.123        0.400
   bist   slow   hold          0.286      0.310        0.024        0.020
   bist   fast   setup         3.252      3.227       -0.026        0.400
   bist   fast   hold          0.080      0.089        0.009        0.020

Power by unit and class (``make power-table``, power-virus window; the lines add up to sign-off's 38.611 mW):

.. code-block:: text

   Unit                                   clock tree register inter register outpu  combinational    hold repair nets into SRAM     Total
   input                                       0.986          0.864          0.152          0.450          0.291          0.000     2.742
   lane 0 bank interface                       0.835          1.713          0.201          0.532          0.070          0.284     3.635
   lane 0 window                               0.110          0.911          0.141          0.228          0.003          0.000     1.394
   lane 0 correlator                           0.631          2.047          0.380          1.793          0.054          0.000     4.905
   lane 0 decision                             0.070          0.105          0.016          0.384          0.010          0.000     0.584
   lane 0 accumulator and write-back           1.070          3.877          0.385          0.264          0.019          0.000     5.615
   lane 0 pipeline control                     0.179          0.677          0.031          0.000          0.033          0.000     0.920
   lane 1 bank interface                       0.614          1.720          0.145          0.647          0.087          0.217     3.431
   lane 1 window                               0.064          0.885          0.105          0.218          0.000          0.000     1.273
   lane 1 correlator                           0.654          2.022          0.260          1.637          0.016          0.000     4.588
   lane 1 decision                             0.075          0.117          0.015          0.287          0.036          0.000     0.529
   lane 1 accumulator and write-back           1.034          3.875          0.391          0.287          0.005          0.009     5.600
   lane 1 pipeline control                     0.171          0.682          0.047          0.003          0.022          0.000     0.924
   output                                      0.795          0.725          0.042          0.277          0.129          0.000     1.968
   register file and SPI                       0.038          0.039          0.000          0.001          0.001          0.000     0.078
   BIST                                        0.000          0.007          0.000          0.026          0.002          0.000     0.035
   clock control                               0.224          0.039          0.000          0.000          0.000          0.000     0.263
   scan                                        0.060          0.000          0.000          0.067          0.000          0.000     0.128
   unassigned                                  0.000          0.000          0.000          0.000          0.000          0.000     0.000
   Total (mW)                                  7.610         20.303          2.310          7.100          0.778          0.510    38.611

The power map of this run is ``r35_power_map.png``.

The decks' extra rules
----------------------

``make drc-extra`` on r34's GDS (sign-off's drc with ``-D decks=extra``, six cores) ended in 2,078 s with the drc
check passing. The extra rules ran in six parts and gave no marker. The marker script attributes all 910 markers of
the main deck to the kit's pads (Pad.fR, where each bond pad meets its I/O cell), as on r24's GDS.

What stays open
---------------

The sustained workload's macro power is 46.0728 mW against release 1.0's 46.0669 mW. All 5.9 uW are switching
power on the SRAM read data nets (internal power is equal to the last digit); the read flip-flops stand at the pins,
and each net runs 25.7 um on average, 16.2 um down to the first free row and 9.1 um along it. Control mutants: 17 of
20 against 19 of 20; the survivors 99, 100 and 107 change no output by the RTL's reading (``doc/checks.rst``), and
sign-off's proof does not decide them within its time. Both stay in ``signoff/pending``.

One more layout was tried for the read data nets after the release run (trial x37, from the working tree on commit
c34f33f, not committed): each SRAM's read flip-flops in two rows beside its edge, every other one in the second
row, each with its D pin under its own pin. The nets fell from 25.7 to 22.7 um on average (16.8 um away from the
edge, 5.5 um along it), and the sustained workload's macro power to 46.0709 mW, still 4.0 uW over release 1.0's;
the standard cells rose to 38.758 mW over the power-virus window (clock group 7.70 mW), over the target, while
sign-off's setup (+0.312 ns), hold (+0.076 ns) and clocks passed. The 10 um halo round each macro, where the rows
are cut, sets most of the distance. The trial was not taken. Trials x39 and x40 later took the halo and the
flip-flops on further, and found why release 1.0's figure was lower (``x39_x40_read_nets.rst``).

A review of the flow code after the release run took out global routing's hand-off of a slow clock load to a
sibling driver, which had found no sibling on r31 to r34, and joined two copies of the scan enable's dont_touch
pair into one procedure (commit e7d4d98). Trial x38 rebuilt that commit from synthesis through the final stage in a
folder of its own: the tree, global route, route and final DEFs equal r34's byte for byte.
