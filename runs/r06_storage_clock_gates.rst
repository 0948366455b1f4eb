Run r06: clock gates for the event queues and FIFOs (not adopted)
================================================================

The idle check of r04 read 22.16% against the target of 15%. While the sensor is paused the lanes' gates close,
but 964 flip-flops of the output unit (both lanes' event queues and the output FIFO's storage) stay on the free
core clock, and 565 of the input FIFO's storage on the free link clock. Their clock pins and the trees that
feed them draw most of the paused chip's power.

The trial gave each lane's event queue a clock gate enabled by the lane's event offer, the output FIFO's storage
one enabled while any queue holds an event, and the input FIFO's storage one enabled by an arriving beat. All
enables are registers or a function of registers, and the bench passed unchanged. The clock tree stage was told
to build trees below the four new gates and to even the output unit's gates out with the other branches, and the
routed ECO was limited to two rounds, because its third round stopped with an internal error of the router's
repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - r04 layout
     - Trial layout
   * - Idle power ratio (own check, slow corner)
     - 22.16% (placed: 25.13%)
     - 9.25% (placed: 3.88%)
   * - Standard-cell power, workload window
     - 44.4 mW
     - 45.3 mW
   * - Setup WNS, flow's extraction
     - +0.058 ns
     - -0.123 ns, on the sensor capture flops
   * - Sign-off clocks
     - pass
     - fail, port skew of clk_link 2.43 ns against 0.5 ns
   * - Sign-off electrical
     - pass
     - fail, slew 2.74 ns at the new gates' test enable
   * - Sign-off mutants
     - 26 of 30
     - 25 of 30, a gate's clock inverted survives

.. code-block:: text

   fail port_skew/func/slow_1p08V_125C/clk_link: 2.4264 ns (at most 0.5), u_core.u_output.event_data[12]$_DFFE_PP_/CLK at 3.547, mean 5.973
   fail slew/func/slow_1p08V_125C: 7 pins over; worst u_core.u_clocks.u_gate_lane1.u_cell/SCE 2.74 ns (at most 2.507)

The gates meet the idle target with room, so they are the fix. They are not in the RTL yet, because the clock tree
stage lines the link tree's port registers up by the sensor capture flops, and the west tree now also feeds the
input FIFO's gate, which moved the capture flops' mean arrival 2.4 ns later than the event registers'. The
``test_mode`` net, which now reaches nine gates' test enables, needs a buffer tree, and the bench needs a test
that catches a gate whose clock is inverted. Those three are the next work, and the change is then made again
from this description.
