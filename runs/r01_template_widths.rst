Run r01: number of template widths
==================================

The trial synthesis sets ``NUM_WIDTHS``, the one parameter that moves the size. The RTL of commit 890cbda
was synthesized four times with the project's synthesis script, the slow-corner Liberty and
``constraints/func.sdc``, changing only ``NUM_WIDTHS`` in the package. Cells are counted by
``flow/count_cells.py``, which leaves buffers, ties, macros and pads out of the logic-cell figure.

.. list-table::
   :header-rows: 1

   * - ``NUM_WIDTHS``
     - Registers
     - Logic gates
     - Buffers and ties
     - Logic cells
     - Estimated slack at 8.70 ns
   * - 3
     - 4,970
     - 16,021
     - 1,053
     - 20,991
     - -0.05 ns
   * - 4
     - 5,102
     - 18,162
     - 1,067
     - 23,264
     - -0.06 ns
   * - 5
     - 5,234
     - 20,680
     - 1,016
     - 25,914
     - -0.05 ns
   * - 6
     - 5,366
     - 23,144
     - 1,136
     - 28,510
     - -0.04 ns

Six widths come nearest the planned 31,000 cells, so ``NUM_WIDTHS`` is 6 (widths 1, 2, 3, 4, 5 and 7).
The slack is synthesis's own estimate of the layout and is not a timing result. Each added width costs
about 2,600 cells, mostly two 15x8 multipliers and a compare per lane.

The bench was run at ``NUM_WIDTHS`` 6 in sign-off's bench, coverage and mutant checks (``--only
lock,design,bench,coverage,mutants``) and passed with 97.6% of lines and 94.1% of branches covered and 26
of 30 mutants caught (15 of 20 in control logic).

Survivors
---------

The nine survivors are listed because none of them can be caught from the ports with the bench as it is.

* Four are in the BIST's guard cycles, its end-of-march count and the read enable. A march without reads
  still reports a pass, because no macro model can be made to fail from the chip's ports. The bench does
  check the BIST's length, which caught a shortened descending march.
* The normal-port enable and read enable of a 512x32 macro stuck high only act while the BIST owns the
  macro or while a write is in progress, where the macro ignores them.
* The register file's clock gate stuck open and the lane's last sweep flag stuck low change power and the
  drain time only.
* The link clock multiplexer's test input inverted acts only in test mode, which the bench does not run.
