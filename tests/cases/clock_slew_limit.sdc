# Clock slew limit far below any tree
# Set 50 ps on every clock's path, which no clock tree of this size meets, so the clock slew check must fail.
set_max_transition 0.05 -clock_path [all_clocks]
