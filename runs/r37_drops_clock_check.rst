Runs r37 and r38: the drop-counter clock check and sign-off of main
===================================================================

Release 1.1 (commit c66f47c, run r35) caught 17 of sign-off's 20 control mutants against release 1.0's 19. Of the
three survivors, mutant 107 holds the drop counters' clock gate open: the counters then reload their own value on
every core edge, so no output changes, and sign-off's proof cuts the gate out of its model. The gate exists to
save that clock's power, so its behaviour is a property the benches should check.

The change
----------

The second bench (``tests/pipit_extra_tb.sv``) now counts the edges of the drop counters' gated clock from the
moment the chip is ready, with a counter bound to the kit's clock-gate cell (``tests/drops_clock_check.sv``).
Sign-off's flat mutated netlist renames every net but keeps the cells' instance names, so the counter picks the
gate by the name ``u_drops_gate``, and the bench fails unless exactly one gate matches. Before it ends the bench
reads EVENT_DROPS0 and EVENT_DROPS1, clears both, reads them back as 0, and fails if the gate passed more edges
than the drops counted and the two clears. The RTL, the locked bench and the layout are unchanged.

In the simulator (``make extra-bench`` and ``make extra-bench-fault``, commit e7fefa8):

.. code-block:: text

   [69537.0 ns] drop-counter clock: 2 edges for 0 drops and 2 clears
   extra-bench: rtl_fifo_overflow BENCH PASS

   BENCH ERROR 69537.0 ns [fifo_overflow]: drop-counter clock ran 6313 edges, over the 2 drops and clears
   extra-bench-fault: fault_fifo_overflow was caught

The bad input is mutant 107's own patch (``tests/cases/mutants/m107_drops_gate_open.patch``). The fifo overflow
run drops no event, so the check sees the two clears alone.

A second check was tried for mutant 99 (lane 1's sweep flag stuck at 0) and dropped before the commit: that each
SRAM's clock rises at the next core edge whenever its enable pin is high. It passed on the design (16,176 enabled
macro cycles), on mutant 99 and on a lane planted with a shorter busy window (3,840), so no bad input failed it.
The lane gates' enables are registered, which already gives every access its edge, and mutant 99 only takes away
an idle edge after the sweep.

Run r37: ``make signoff`` on commit e7fefa8
-------------------------------------------

A clean clone of commit e7fefa8 ran ``make signoff`` in 41 minutes. The tree, global route, route and final DEFs
equal layout r34's byte for byte, and the record that ``--record`` wrote equals ``runs/signoff.csv`` of run r35.
Sign-off ended in SIGNOFF PASS with 30 checks passed. Its ``lock`` check was not applicable there, because the
clone stood outside the workspace that holds the locked files; ``signoff lock`` passes in the main checkout. Every
project check and the power map passed.

.. code-block:: text

   PASS  slack        57 of 57 items passed, 129 s
   PASS  clocks       21 of 21 items passed, 179 s
   PASS  power        5 of 5 items passed, 274 s
   PASS  mutants      2 of 2 items passed, 476 s
   PASS  faults       11 of 11 items passed, 91 s
   SIGNOFF PASS pipit: 30 passed; not applicable: lock, frozen, levels, record

.. list-table:: Mutants caught, sign-off's count
   :header-rows: 1

   * - Draw
     - Release 1.0 (r11)
     - Release 1.1 (r35)
     - Main (r37)
   * - All 30, both benches
     - 27 of 30
     - 28 of 30, one more proved equivalent
     - 28 of 30, one more proved equivalent
   * - Control 20, both benches
     - 19 of 20 (another draw)
     - 17 of 20
     - 18 of 20
   * - Control 20, locked bench alone
     -
     - 16 of 20
     - 16 of 20

Mutant 107 is caught by ``pipit_extra_tb.test=fifo_overflow``. Survivors 99 and 100 stay: 100 forces a value that
``bist_request`` already holds in those states (proved equal at its module by ``make proof-mutants``), and 99 is
read in the RTL as changing no output (``doc/checks.rst``). Setup slack at the slow corner (+0.261 ns), total
power over the power-virus window (115.8 mW), the fill check, clock slew and the power map read as in run r35.

Run r38: ``--release`` on commit e7fefa8
----------------------------------------

``signoff run signoff/pipit.toml --release`` in the same clone passed in 24 minutes: SIGNOFF PASS, 31 passed,
record 23 of 23, with lock not applicable for the reason above. A release counts the locked bench alone, so its
mutant bars read 28 of 30 and 16 of 20, as in run r36.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 779 s
   PASS  drc          3 of 3 items passed, 1313 s
   PASS  faults       11 of 11 items passed, 132 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS pipit: 31 passed; not applicable: lock, frozen, levels

Not run again on this commit, since the layout, RTL and locked bench are those of run r35: ``make workloads``,
``make latency``, ``make proof-points``, ``make proof-power-rtl`` and ``make drc-extra``.
