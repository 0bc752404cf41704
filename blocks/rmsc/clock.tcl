# WIRES
# The platform's clock estimate is 51 ohm/um, but the tree runs on M5 and
# above (19 ohm/um).
set_wire_rc -clock -layer M5

# TREE
# Sign-off holds the clock-pin slew to 60 ps at the typical corner, which the
# flow does not load. With leaf clusters of 20 registers over up to 40 um the
# line-buffer registers in the macro channels reached 60.5 ps at TT
# (runs: clean_c3). The leaves are now at most 14 registers over 28 um, and
# the tree is characterised for 50 ps at SS, where slews are the largest.
set clock_buffers {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_slew_ps 50
set clock_tree_options [list \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -sink_clustering_enable \
  -sink_clustering_size 14 \
  -sink_clustering_max_diameter 28 \
  -balance_levels \
  -repair_clock_nets]

# MACRO CLOCK PINS
# Pins within the cluster distance share a buffer (the two macros of a
# line-buffer channel). The wire estimate is the Elmore delay of M5 at
# 19 ohm/um and 0.17 fF/um, and the buffer delay is BUFx12's at SS.
set macro_clock_pin clk
set macro_cluster_distance 25.0
set macro_buffer_delay_ps 30.0
set macro_wire_ps_per_um2 0.0016
set macro_clock_tolerance_ps 15.0
# A feed longer than this (um, Manhattan, driver to macro buffer) gets
# BUFx12 repeaters at most this far apart: on M5 the Elmore estimate of a
# 60 um span is 6 ps.
set macro_feed_repeater_spacing 60.0
# Delay buffers ahead of a macro clock buffer that no feed brings to the
# register mean. In front of a BUFx12, a BUFx4 adds about 25 ps at SS.
set macro_delay_buffer BUFx4_ASAP7_75t_L
set macro_delay_buffers_max 6

# TIMING REPAIR AFTER THE TREE
# Global-route parasitics read about 70 ps worse than the placement estimate
# on this block, and setup is not repaired again there, so the tree stage
# repairs setup with that margin.
set clock_setup_margin 50
