--- a/constraints/crossings.sdc
+++ b/constraints/crossings.sdc
@@ -83,7 +83,8 @@
 set_false_path -hold -from [get_cells {u_core.u_spi.write_toggle* u_core.u_spi.read_toggle*}] \
     -to [get_pins {u_core.u_regs.u_sync_requests.sync_stage1*/D}]
 set held_word_loads [get_pins {u_core.u_regs.gain*/D u_core.u_regs.thresh_high*/D u_core.u_regs.thresh_low*/D
-                               u_core.u_regs.merge_window*/D u_core.u_regs.read_data*/D u_core.u_regs.sequence_count*/D
+                               u_core.u_regs.merge_window*/D u_core.u_regs.min_count*/D u_core.u_regs.read_data*/D
+                               u_core.u_regs.sequence_count*/D
                                u_core.u_regs.sequence_state*/D u_core.u_regs.stop_request*/D
                                u_core.u_regs.bist_selected*/D u_core.u_regs.dropped_clear*/D
                                u_core.u_regs.drops0_clear*/D u_core.u_regs.drops1_clear*/D
