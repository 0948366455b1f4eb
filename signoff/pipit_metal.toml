# Pipit-PDET release 1.4 sign-off: the event register's clock enable mended by a metal-only change on release 1.3
# The design is release 1.2's patched copy with release 1.4's patches, which make metal-sources writes to
# build/metal/src (metal/design.json), synthesized by make metal-synth.
include = ["signoff/pipit.limits.toml", "signoff/decks_$decks.toml"]
design = "metal/design.json"

# Layout folder, which a run may point at an older layout (-D layout=FOLDER), and the bench run whose window
# gives power, which may be the sustained load (-D workload=sustained)
[vars]
layout = "build/metal/flow"
workload = "workload"
# Decks, the main rules and density, or the extra rules too (-D decks=extra)
decks = "main"

# The layout as the flow leaves it: sign-off reads the router's DEF, since its database is in the router's own format
[files]
synth = "build/metal/synth/pipit.v"
def = "$layout/10_final.def"
gds = "$layout/11_gds.gds"

# A second bench of the chip beside the locked one, for mutants and coverage; a release counts only the locked bench
# It fills the input FIFO by stopping clk_core while the sensor sends, and checks the lost-beat count. It also checks
# that the drop counters' clock runs only for a drop or a clear (tests/drops_clock_check.sv), and that the two lanes'
# clock gates pass the same edges (tests/lane_clock_check.sv).
[[extra_bench]]
top = "pipit_extra_tb"
files = ["build/metal/src/tb/pipit_tb_pkg.sv", "tests/clock_check_pkg.sv", "tests/drops_clock_check.sv",
         "tests/lane_clock_check.sv", "tests/pipit_extra_tb.sv"]
plusargs = ["+test=fifo_overflow"]
timescale = "1ns/1ps"

# Release 1.4's copy of the locked bench with the event-register clock check bound, which the locked bench may not
# hold since it may not reach inside the design: each lane's event register takes a clock edge exactly for each event
# sent (tests/event_clock_check.sv)
[[extra_bench]]
top = "pipit_tb"
files = ["build/metal/src/tb/pipit_tb_pkg.sv", "tests/clock_check_pkg.sv", "tests/event_clock_check.sv",
         "build/metal/src/tb/pipit_tb.sv"]
plusargs = ["+test=min_count_power +event_clock_check", "+test=workload +event_clock_check"]
timescale = "1ns/1ps"

# The stage changes metal alone: every cell of release 1.3, fillers and spares included, stays where it was, and only
# the pins of spares and of the two event-register clock gates move between nets
[frozen]
start = "build/spares/flow/10_final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "clock_tree"]

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 0

# Only the changed nets are routed: the stage's record (build/metal/flow/metal_change.txt) gives their count, and
# make metal-bound-check compares this bound with it
[[goal]]
figure = "nets_rerouted"
max = 8

# Modes, each with its own constraints
[[mode]]
name = "func"
sdc = ["build/metal/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/metal/src/constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["build/metal/src/constraints/bist.sdc"]

# Pad Liberty beside the kit's cells at each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Macros
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
# Our model also checks the datasheet rule of no access next to a change of A_BIST_EN
model = ["tb/models/pipit_sram_model.sv", "tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
# Our model also checks the datasheet rule of no access next to a change of A_BIST_EN
model = ["tb/models/pipit_sram_model.sv", "tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.sv"]

# The flow platform's views, with the pads and bond pads that the layout holds; without them a whole run reads
# the layout with neither
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

# Board drivers and loads, as the constraints set them
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 5000

# The board's 5 pF passes the output pads' own capacitance limit, within their tables' 15 pF
[[timing.macro_pin]]
name = ["u_pad_event_clk/pad", "u_pad_event_valid/pad", "u_pad_event_first/pad", "u_pad_event_data_*/pad",
        "u_pad_spi_miso/pad"]
reason = "the board's trace and receivers load each output with 5 pF, over the pad's Liberty limit of 2.1 pF and within its delay tables"

# Asynchronous inputs
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.*"]
modes = ["func", "bist"]
reason = "spi_sclk runs only during a transfer, so no synchronizer can release the SPI registers: rst_n clears them asynchronously, and a transfer that overlaps its release is never committed, because the slave is armed only after spi_cs_n has been high"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "rst_n asserts asynchronously and is released by a two-stage synchronizer in each clock"

[[crossing]]
scheme = "synchroniser"
from = ["event_hold"]
reason = "the board drives event_hold with no relation to clk_link"

[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
to = ["u_core.u_spi.u_sync_cs.sync_stage1*"]
reason = "chip select arms the SPI slave in clk_core after reset"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_input.u_fifo.wr_gray*", "u_core.u_input.u_fifo.rd_gray*",
        "u_core.u_output.u_fifo.wr_gray*", "u_core.u_output.u_fifo.rd_gray*"]
reason = "Gray-coded FIFO pointers"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_input.u_fifo.memory*", "u_core.u_output.u_fifo.memory*"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_regs.stop_request*", "u_core.u_output.serial_stopped*", "u_core.u_spi.write_toggle*",
        "u_core.u_spi.read_toggle*", "u_core.u_regs.read_ack_toggle*"]
reason = "handshake levels and toggles between the register file, the serializer and the SPI slave"

[[crossing]]
scheme = "reset"
from = ["u_core.u_clocks.block_core_n*"]
modes = ["func", "bist"]
reason = "the block reset asserts the link side asynchronously and is released by its synchronizer in clk_link"

[[crossing]]
scheme = "static"
from = ["u_core.u_spi.shift_armed*"]
reason = "the arming flag rises once after rst_n, while spi_cs_n is high and the master holds spi_sclk still, and then stays set"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.held_*", "u_core.u_regs.read_data*"]
reason = "the held SPI word and the read data, taken only after their toggle has passed a synchronizer"

# Scan, added after synthesis
[[inserted]]
hold = { test_scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flip-flops, chains and the scan-out multiplexers at event_data[7:0] are added in layout and act only in test mode"

# Feed points at the core supply pads, on each pad's strap to the ring: TopMetal2 from a VDD pad, TopMetal1 from a VSS pad
[power]
# The power-virus window of the workload run, where both lanes and the event bus are saturated
workload = "test=$workload"
from_ns = "${workload}_start_ns"
to_ns = "${workload}_end_ns"
sources.VDD = [["TopMetal2", 300.75, 1258.30], ["TopMetal2", 1560.00, 2366.25], ["TopMetal2", 2114.75, 2366.25],
               ["TopMetal2", 2366.25, 1109.30], ["TopMetal2", 665.75, 300.75], ["TopMetal2", 2114.75, 300.75]]
sources.VSS = [["TopMetal1", 310.00, 1609.10], ["TopMetal1", 1710.00, 2357.00], ["TopMetal1", 2260.00, 2357.00],
               ["TopMetal1", 2357.00, 1559.10], ["TopMetal1", 810.00, 310.00], ["TopMetal1", 2260.00, 310.00]]

# Committed hand-off views, each equal to the one that make metal-handoff has just built from release 1.4's layout
[[rebuilt]]
committed = "doc/pinout.rst"
built = "build/metal/handoff/pinout.rst"

[[rebuilt]]
committed = "doc/pinout.csv"
built = "build/metal/handoff/pinout.csv"

[[rebuilt]]
committed = "views/pipit.lef"
built = "build/metal/handoff/pipit.lef"

# Timing models of release 1.4, which stand beside release 1.3's
[[rebuilt]]
committed = "views/release_1_4/pipit_*.lib"
built = "build/metal/handoff/pipit_*.lib"

# The spare report with the spares in use marked, and the mask list, generated by make metal-handoff
[[rebuilt]]
committed = "views/release_1_4/spares.rst"
built = "build/metal/handoff/spares.rst"

[[rebuilt]]
committed = "views/release_1_4/masks.rst"
built = "build/metal/handoff/masks.rst"

# The spares in use, which the stage writes and the spare check of release 1.4 reads
[[rebuilt]]
committed = "views/release_1_4/used.txt"
built = "build/metal/flow/used.txt"

# Faults of the design review, each planted in the frozen RTL, from which make eco-sources writes the patched copy
# and release 1.4's copy, that release 1.4's bench must catch

# D1 chip select clears the held SPI word
[[fault]]
patch = "tests/faults/spi_chip_select_reset.patch"
build = "make metal-sources"
fails = "bench"

# D2 split after a dip below the low threshold
[[fault]]
patch = "tests/faults/split_after_dip.patch"
build = "make metal-sources"
fails = "bench"

# D3 fixed priority at the merge
[[fault]]
patch = "tests/faults/fixed_priority_merge.patch"
build = "make metal-sources"
fails = "bench"

# D4 lanes leave soft reset during BIST
[[fault]]
patch = "tests/faults/bist_without_soft_reset.patch"
build = "make metal-sources"
fails = "bench"

# D4 no guard cycle before A_BIST_EN falls
[[fault]]
patch = "tests/faults/bist_no_guard.patch"
build = "make metal-sources"
fails = "bench"

# D5 lost events left out of the drop counter
[[fault]]
patch = "tests/faults/uncounted_drop.patch"
build = "make metal-sources"
fails = "bench"

# D5 events dropped before the queue is full
[[fault]]
patch = "tests/faults/early_drop.patch"
build = "make metal-sources"
fails = "bench"

# D6 spi_miso driven while deselected
[[fault]]
patch = "tests/faults/miso_always_driven.patch"
build = "make metal-sources"
fails = "bench"

# R2 samples taken as unsigned
[[fault]]
patch = "tests/faults/unsigned_samples.patch"
build = "make metal-sources"
fails = "bench"

# R3 drain with no time limit
[[fault]]
patch = "tests/faults/drain_without_timeout.patch"
build = "make metal-sources"
fails = "bench"

# R4 reset on the event data registers
[[fault]]
patch = "tests/faults/reset_event_data.patch"
build = "make metal-sources"
fails = "bench"

# Faults of release 1.2, each planted in the ECO's RTL patch
# The comparison lets through only counts above MIN_COUNT
[[fault]]
patch = "tests/faults/eco_count_above.patch"
build = "make metal-sources"
fails = "bench"

# E1 a read of 0x07 returns 0
[[fault]]
patch = "tests/faults/eco_read_zero.patch"
build = "make metal-sources"
fails = "bench"

# Fault of release 1.4, planted in release 1.4's RTL patch
# The event register's clock enable stays on the offer alone, as in release 1.3. Nothing shows at the pins, and the
# locked bench may not reach inside the design, so the copy of the bench with the clock check bound must catch it.
[[fault]]
patch = "tests/faults/metal_enable_on_offer.patch"
build = "make metal-sources"
command = "make metal-event-clock"
says = "took a clock edge for no event sent"
