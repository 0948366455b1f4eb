# Pipit-PDET sign-off
# The bench is a copy of the locked bench with the bench patches, which make bench-sources writes to build/src.
include = ["signoff/pipit.limits.toml", "signoff/decks_$decks.toml"]
design = "design.json"

# Layout folder, which a run may point at an older layout (-D layout=FOLDER), and the bench run whose window
# gives power, which may be the sustained load (-D workload=sustained)
[vars]
layout = "build/spares/flow"
workload = "workload"
# Decks, the main rules and density, or the extra rules too (-D decks=extra)
decks = "main"

# The layout as the flow leaves it: sign-off reads the router's DEF, since its database is in the router's own format
[files]
synth = "build/synth/pipit.v"
def = "$layout/10_final.def"
gds = "$layout/11_gds.gds"

# A second bench of the chip beside the locked one, for mutants and coverage; a release counts only the locked bench
# It fills the input FIFO by stopping clk_core while the sensor sends, and checks the lost-beat count; it refuses a
# beat and a frame start while the chip waits for the lanes after a frame error, and two or three frame starts in one
# run while clk_core stops, and checks every well's event; and it pulls rst_n during BIST. It also checks that the
# drop counters' clock runs only for a drop or a clear (tests/drops_clock_check.sv), and that the two lanes' clock
# gates pass the same edges (tests/lane_clock_check.sv).
[[extra_bench]]
top = "pipit_extra_tb"
files = ["tb/pipit_tb_pkg.sv", "tests/clock_check_pkg.sv", "tests/drops_clock_check.sv", "tests/lane_clock_check.sv",
         "tests/extra_probe_check.sv", "tests/pipit_extra_tb.sv"]
plusargs = ["+test=fifo_overflow", "+test=refused_beat_wells", "+test=refused_frame_start", "+test=refused_frame_starts",
            "+test=reset_during_bist"]
timescale = "1ns/1ps"

# The copy of the locked bench with the event-register clock check bound, which the locked bench may not hold since it
# may not reach inside the design: each lane's event register takes a clock edge exactly for each event sent
# (tests/event_clock_check.sv)
[[extra_bench]]
top = "pipit_tb"
files = ["build/src/tb/pipit_tb_pkg.sv", "tests/clock_check_pkg.sv", "tests/event_clock_check.sv",
         "build/src/tb/pipit_tb.sv"]
plusargs = ["+test=min_count_power +event_clock_check", "+test=workload +event_clock_check"]
timescale = "1ns/1ps"

# Modes, each with its own constraints
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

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
reason = "rst_n asserts asynchronously and is released by a two-stage synchronizer in clk_core and in clk_link; the SPI slave takes it directly, as the entry above says"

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

# Committed hand-off views, each equal to the one that make spares-handoff has just built from the layout with spares
[[rebuilt]]
committed = "doc/pinout.rst"
built = "build/spares/handoff/pinout.rst"

[[rebuilt]]
committed = "doc/pinout.csv"
built = "build/spares/handoff/pinout.csv"

[[rebuilt]]
committed = "views/pipit.lef"
built = "build/spares/handoff/pipit.lef"

# Timing models of release 1.5, which stand beside the earlier releases'
[[rebuilt]]
committed = "views/release_1_5/pipit_*.lib"
built = "build/spares/handoff/pipit_*.lib"

# The spare report, generated by make spares-handoff
[[rebuilt]]
committed = "views/release_1_5/spares.rst"
built = "build/spares/handoff/spares.rst"

# Faults of the design review, each planted in the RTL, which the bench must catch

# D1 chip select clears the held SPI word
[[fault]]
patch = "tests/faults/spi_chip_select_reset.patch"
fails = "bench"

# D2 split after a dip below the low threshold
[[fault]]
patch = "tests/faults/split_after_dip.patch"
fails = "bench"

# D3 fixed priority at the merge
[[fault]]
patch = "tests/faults/fixed_priority_merge.patch"
fails = "bench"

# D4 lanes leave soft reset during BIST
[[fault]]
patch = "tests/faults/bist_without_soft_reset.patch"
fails = "bench"

# D4 no guard cycle before A_BIST_EN falls
[[fault]]
patch = "tests/faults/bist_no_guard.patch"
fails = "bench"

# D5 lost events left out of the drop counter
[[fault]]
patch = "tests/faults/uncounted_drop.patch"
fails = "bench"

# D5 events dropped before the queue is full
[[fault]]
patch = "tests/faults/early_drop.patch"
fails = "bench"

# D6 spi_miso driven while deselected
[[fault]]
patch = "tests/faults/miso_always_driven.patch"
fails = "bench"

# R2 samples taken as unsigned
[[fault]]
patch = "tests/faults/unsigned_samples.patch"
fails = "bench"

# R3 drain with no time limit
[[fault]]
patch = "tests/faults/drain_without_timeout.patch"
fails = "bench"

# R4 reset on the event data registers
[[fault]]
patch = "tests/faults/reset_event_data.patch"
fails = "bench"

# Faults of the MIN_COUNT register
# The comparison lets through only counts above MIN_COUNT
[[fault]]
patch = "tests/faults/eco_count_above.patch"
fails = "bench"

# E1 a read of 0x07 returns 0
[[fault]]
patch = "tests/faults/eco_read_zero.patch"
fails = "bench"

# The event register's clock enable stays on the offer alone. Nothing shows at the pins, and the locked bench may not
# reach inside the design, so the copy of the bench with the clock check bound must catch it.
[[fault]]
patch = "tests/faults/metal_enable_on_offer.patch"
command = "make event-clock"
says = "took a clock edge for no event sent"

# Faults of the input unit's refused beats, which only the second bench's runs with a full input FIFO can show
# A word after refused beats is numbered as the next expected beat, without its refused count
[[fault]]
patch = "tests/faults/refused_beats_numbered_short.patch"
command = "make extra-bench"
says = "rtl_refused_beat_wells BENCH FAIL"

# A refused frame start counts as a refused beat alone
[[fault]]
patch = "tests/faults/refused_frame_start_lost.patch"
command = "make extra-bench"
says = "rtl_refused_frame_start BENCH FAIL"

# The beats between two refused frame starts of one run are not counted
[[fault]]
patch = "tests/faults/refused_beats_between_starts.patch"
command = "make extra-bench"
says = "rtl_refused_frame_starts BENCH FAIL"
