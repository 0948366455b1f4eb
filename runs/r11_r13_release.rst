Runs r11 to r13: the final sign-off and release 1.0
===================================================

Run r11: make signoff from a clean build
----------------------------------------

Run r11 is ``make signoff`` on commit 309890d in a checkout of its own with an empty build folder: synthesis, every
layout stage, the GDS, the hand-off views, the whole sign-off with ``--record``, the project's own checks and the
power map. The layout equals r10's: the synthesized netlist and the final DEF are byte-identical, although the RTL
gained assertions in between, and only the GDS merge changed (each SRAM subcell read once). The whole target took 45
minutes: 13 for the flow and the views, 25 for sign-off and 7 for the own checks and the power map.

.. code-block:: text

   PASS  rebuilt      the pinout, the abstract and the timing models equal the ones just built
   PASS  slack        57 of 57 items passed
   PASS  drc          3 of 3 items passed, 1522 s
         note: not counted: 910 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2 ...)
   PASS  lvs          26 of 26 items passed, 1084 s
   PASS  faults       11 of 11 items passed
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pipit: 31 passed; not applicable: frozen, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r08
     - r11
   * - Setup slack, slow corner
     - +0.419 ns
     - +0.447 ns
   * - Setup slack with the metal fill (own check)
     - -0.084 ns
     - +0.232 ns
   * - Hold slack, fast corner
     - +0.095 ns
     - +0.077 ns
   * - Worst clock slew at the slow corner (own check)
     - 0.344 ns
     - 0.205 ns
   * - Hold repair cells
     - 3,034
     - 1,743
   * - Cell area
     - 671,284 um2
     - 658,729 um2
   * - Power, power-virus window
     - 121.4 mW
     - 120.3 mW
   * - Static drop, worst rail, simulated load
     - 0.462%
     - 0.463%
   * - Current density at 1.25 times
     - 30.8%
     - 31.56%
   * - Standard-cell power, sensor paused
     - 8.99%
     - 8.38%
   * - Mutants caught (all, control)
     - 27 of 30, 17 of 20
     - 27 of 30, 19 of 20

The kit's full main deck
~~~~~~~~~~~~~~~~~~~~~~~~

Outside sign-off, ``make drc-main`` and ``make drc-markers`` on r11's GDS (53 minutes on four processes):

.. code-block:: text

   Violated rules are : {'Pad.fR_M2', 'metal1_pin_Offgrid', 'Pad.fR_M4', 'Pad.fR_TM2', 'Pad.fR_TM1', 'Pad.fR_M3', 'Pad.fR_M5'}
   metal1_pin_Offgrid  kit cell                 512  RM_IHPSG13_1P_512x32_c2_bm_bist
   metal1_pin_Offgrid  kit cell                8192  RM_IHPSG13_1P_512x64_c2_bm_bist
   drc_markers: kit cell 8704, kit pad 910, unattributed 0, total 9614
   drc_markers: every marker attributed

Timing with and without the fill
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fill check of run r11 (``r11_fill_timing.txt`` beside this file holds its whole report, with the three worst
paths of each mode and corner, with and without fill):

.. code-block:: text

   mode   corner kind   no fill (ns)  fill (ns)  change (ns)  margin (ns)
   func   slow   setup         0.447      0.232       -0.215        0.400
   func   fast   hold          0.077      0.079        0.002        0.020
   shift  slow   setup        12.175     11.983       -0.192        0.400
   shift  fast   hold          0.077      0.067       -0.010        0.020
   bist   slow   setup         0.447      0.232       -0.215        0.400

   func slow setup fill:
         0.232  u_core.u_lane0.u_correlator.current_score_q[0][2]$_DFF_P_/Q -> ...above_high$_DFF_P_/D
         0.276  u_core.u_bist.expect_stage2$_DFF_PN0_/Q -> u_core.u_bist.bist_fail_map[11]$_DFF_PN0_/D
         0.347  u_core.u_regs.gain[10]$_DFFE_PN0P_/Q -> ...u_lane1.u_correlator.previous_score_q[4][15]$_DFF_P_/D
   shift fast hold fill:
         0.067  sensor_data[4] -> u_core.u_input.u_fifo.memory[10][7]$_DFFE_PP_/SCD

Power map
~~~~~~~~~

``r08_power_map.png`` and ``r11_power_map.png`` beside this file show the standard-cell power density on 50 um
tiles before and after, with the trunks and gates marked.

.. list-table::
   :header-rows: 1

   * - Power map
     - r08
     - r11
   * - Densest tile
     - 114.5 mW/mm2, 6.0 times its channel's mean (sensor inputs' hold chains)
     - 113.0 mW/mm2, 6.4 times (registers of lane 1)
   * - Tiles over four times their channel's mean
     - 18
     - 22
   * - Tiles over their channel's current-density limit
     - none (ceiling 109.4 mW/mm2)
     - none (ceiling 138.0 mW/mm2)
   * - Worst tile holding the clock root, a trunk or a gate
     - 5.5 times (east end, output trunk)
     - 4.2 times (east end, ``clock_link_east``)

Run r12: the release bars
-------------------------

``signoff run signoff/pipit.toml --release`` on the release commit a1d083c, which holds the figures of r11 in
``runs/signoff.csv``, read r11's layout and passed with nothing open in 27 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  faults       11 of 11 items passed
   PASS  record       23 of 23 items passed
   SIGNOFF PASS pipit: 32 passed; not applicable: frozen, levels

Run r13: make signoff from a fresh clone
----------------------------------------

A fresh clone of the release commit a1d083c into an empty build folder ran ``make signoff`` in 48 minutes (while
run r12 shared the machine). It rebuilt the same layout, with a final DEF byte-identical to r11's, and ended the same
way:

.. code-block:: text

   PASS  faults       11 of 11 items passed
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pipit: 31 passed; not applicable: frozen, levels, record
   checks: no check failed
   power_map: pass

The 21 figures that it recorded equal those of r11 in ``runs/signoff.csv`` exactly (setup slack 0.44661 ns, hold
slack 0.077037 ns, power 120.32 mW, cell area 658,729 um2, wire length 2,706,100 um), so the README's figures hold
for it with no difference, inside the record check's 2%. Its own checks gave the same figures: idle 8.38%, current
density 31.56%, fill taking 0.215 ns of setup, and no TopMetal2 fault.
