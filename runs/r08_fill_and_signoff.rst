Run r08: own density fill and the whole sign-off
================================================

The r04 layout failed the decks' density rules only. The kit's fill script had run without its Activ and GatPoly
step, which had not finished after half an hour on this die, and over the SRAM strips it puts no Metal2 to
Metal4, so the 800 um windows that take in the strips stayed under 25% coverage.

.. code-block:: text

   AFil.g  global Activ density 31.68%, under 35%
   GFil.g  global GatPoly density 13.36%, under 15%
   M2Fil.h to M5Fil.h  coverage under 25% in 6, 3, 3 and 9 windows

``flow/fill.py`` now runs after the kit's fill. It places Activ tiles of 4.6 x 4.0 um with two GatPoly bars each
on the free area inside the seal ring, outside every cell's outline and clear of the shapes that reach past the
outlines. In each metal window that stays under 26%, it takes out the kit's tiles, which leave gaps too narrow for
more fill, and fills the free area again with squares from 4.8 um down to 1 um at the fill spacing, outside the
outlines of cells that use the layer. The step takes about four minutes.

.. list-table::
   :header-rows: 1

   * - Density
     - Kit's fill alone
     - With ``flow/fill.py``
     - Rule
   * - Activ, global
     - 31.68%
     - 40.05%
     - at least 35%
   * - GatPoly, global
     - 13.36%
     - 17.55%
     - at least 15%
   * - Metal2, worst window
     - 20.62%
     - 29.66%
     - at least 25%
   * - Metal3, worst window
     - 22.36%
     - 30.09%
     - at least 25%
   * - Metal4, worst window
     - 23.21%
     - 32.42%
     - at least 25%
   * - Metal5, worst window
     - 20.55%
     - 33.05%
     - at least 25%

The whole sign-off then ran by ``make signoff`` on commit 5eccb90, which rebuilt only the GDS and the hand-off
views of the r07 layout, with an empty pending list. It took 41 minutes, 29 of them in the decks and LVS.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1789 s
   PASS  lvs          26 of 26 items passed, 1367 s
   PASS  slack        57 of 57 items passed
   PASS  clocks       21 of 21 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS pipit: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   checks: no check failed

The decks ran their main rules and density. Their extra rules were left out, as sign-off does on a design of over
10,000 cells (``[decks] extra_rules = false``). The own clock slew check had nothing to judge, because no SDC sets
a clock-path transition limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - r08
   * - Setup WNS, every mode, slow corner
     - +0.419 ns
   * - Hold WNS, every mode and corner
     - +0.095 ns
   * - Power over the power-virus window
     - 121.4 mW (macros 47.1, pads 30.2)
   * - Static IR drop at the simulated load
     - VDD 0.458%, VSS 0.462%
   * - Idle power ratio (own check)
     - 8.99%
   * - Current density at 1.25 times the load (own check)
     - 30.8%, on Metal1
   * - DRC markers, LVS
     - 0, clean

Not checked: timing with the fill in place, because the parasitics are extracted from the routed DEF, which holds
no fill, and the refill puts tiles 0.42 um from signal wires in the cell areas. A run of the kit's full main deck
outside sign-off, with density, reported 926 markers on the pads' recommended rules (Pad.fR on Metal2 to
TopMetal2) and on Metal1 pins off grid. The same markers stand in the layout before the fill, which draws on
neither, and sign-off's decks do not report them.
