Run r10: timing with the metal fill
===================================

Sign-off's extraction reads the routed DEF, which holds no fill, and the extractor passes over DEF fill in any
case: a test with 30,000 fill rectangles in the database gave a SPEF identical to the one without them, while the
same rectangles drawn as wires of a grounded net changed the nets around them. The fill check
(``make check-fill``) therefore extracts the routed layout with and without the GDS's metal fill tiles, drawn as a
grounded net, and times every mode at the slow and fast corners. A grounded tile couples more than a floating one,
so its change in slack is an upper bound.

Fill variants on the r08 layout
-------------------------------

Each variant was drawn on r08's merged GDS by the kit's filler and ``flow/fill.py``, then timed by the fill check.
Setup slack is at the slow corner, in ns; the density column gives the worst 800 um window of the metal that came
lowest, against the rule's 25%.

.. list-table::
   :header-rows: 1

   * - Fill
     - Setup without fill
     - Setup with fill
     - Density
   * - The rules' 0.42 um from every wire (r08)
     - +0.419
     - -0.084
     - Metal2 29.66%
   * - 1.68 um from every signal wire
     - 
     - not timed
     - Metal2 20.37%, fails
   * - 1.68 um from clock nets and nets under 1.0 ns of slack, own metal
     - +0.419
     - +0.050
     - Metal2 26.56%
   * - the same, and 1.68 um on the metals above and below
     - 
     - not timed
     - Metal4 21.96%, fails
   * - the same, with 0.5 um on the metals above and below
     - 
     - not timed
     - Metal4 23.10%, fails

With the keep-out on the listed nets' own metal, the worst path still lost 0.37 ns: a BIST compare path whose cells
drive 0.2 to 0.4 pF with transitions of 1.4 ns, and whose nets gained 9 to 12% of capacitance from the fill over
and under them. A band on the metals above and below would remove that, but the windows over the strips, where the
channels hold the only room for fill, then fall under the density rule. The keep-out stays on the nets' own metal,
and the routed repair covers the rest.

Repair for the slow corner and the fill
---------------------------------------

Run r09 showed the second cause: its final stage saw 0.393 ns of setup slack with the nominal extraction, where
sign-off's slow corner, at 12% more capacitance, gave 0.117 ns. The routed repair now takes the wires of the nets
near its target at 20% more capacitance (12% for the corner and about 10% for fill) and keeps 2% of the period
(0.17 ns) in hand on top of its 0.05 ns margin (commit 527c2af). Run r10 is the flow on commit dc2f742 with that repair and the keep-out on the listed nets.

.. code-block:: text

   final: fill keeps clear of 1557 clock nets and 1492 nets under 1.0 ns of setup slack
   RCX-0911 Round 1 kept: setup slack 0.126, total 0.000, hold slack 0.093
   RCX-0911 Round 2 kept: setup slack 0.005, total 0.000, hold slack 0.066

.. list-table::
   :header-rows: 1

   * - Own fill check, ns
     - r09, fill at 0.42 um
     - r10, keep-out and repair
   * - Setup, slow corner, without fill
     - +0.117
     - +0.447
   * - Setup, slow corner, with fill
     - -0.193
     - +0.232
   * - Hold, fast corner, without and with fill
     - +0.077, +0.080
     - +0.077, +0.067 (shift)

Fill now takes 0.215 ns of setup at most, inside the 0.40 ns that the specification allows it, and leaves every
slack positive. The density rules pass (Metal2's worst window 26.37%). Run r11 rebuilt the same layout from a
clean build (the DEF is identical) and gave the final figures.
