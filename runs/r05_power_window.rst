Run r05: power and IR drop over the power-virus window
======================================================

The whole sign-off run of r04 took its activity from the entire workload run, which includes the reset, the
clear sweep and the stretches where ``event_hold`` toggles. ``[power]`` in ``signoff/pipit.toml`` now names the
run's sustained window (``workload_start_ns`` to ``workload_end_ns``), where both lanes take a sample in every
cycle and the event bus is saturated. Only the power and IR checks were run again, on the r04 layout, with
``signoff run signoff/pipit.toml --only power,ir --record``, and the project's current-density check read their
output.

.. list-table::
   :header-rows: 1

   * - Figure
     - Whole workload run (r04)
     - Power-virus window (r05)
   * - Power at the slow corner
     - 80.0 mW
     - 122.1 mW, of which 47.1 mW in the macros and 30.2 mW in the pads
   * - Static IR drop, VDD
     - 0.33% (3.5 mV)
     - 0.475% (5.13 mV)
   * - Static IR drop, VSS
     -
     - 0.461% (4.97 mV)
   * - Current density at 1.25 times the current
     - 20.7% of the DC limit
     - 31.73% of the DC limit, on Metal1

.. code-block:: text

   ir drop/VDD pass 0.47519 % (at most 1.6), 5.13 mV at clkbuf_10_2_0__00682_ (793.68, 1814.91)
   ir drop/VSS pass 0.46056 % (at most 1.6), 4.97 mV at rebuffer10705 (1343.96, 1281.21)
   check_current: worst 31.73% on Metal1 at 1.25 times the current, against 70%

At 1.25 times the load the drop is 0.59% of 1.08 V, against the target of 2%. The power figure is well above
the plan's estimate for the cells and below it for the macros. Glitch power is not counted, because the
activity comes from a simulation without cell delays.
