# TIMING ECO
# Setup swaps run to the frozen setup target at the slow corner (+25 ps) and
# 5 ps beyond (ps): the route and extraction of the stage's own edits moved
# the slow corner's slack by +2.5 ps in run clean_c6 and by -0.5 ps in the
# tree trial with repeated macro feeds, which ended 0.2 ps under the target
# with no allowance.
set eco_setup_margin 30
# Hold is mended up to this margin on the extracted wires, which covers the
# new buffers' own wires (ps).
set eco_hold_margin 5
# The scan inputs get a larger margin (ps): their wires cross the block from
# the north edge to the chains' first flops.
set eco_port_hold_margin 10
# No hold buffer may take the slow corner's setup slack below this floor
# (ps): the frozen setup target and 2 ps for the new buffers' wires.
set eco_setup_floor 27
# A data pin over the slew limit gets this buffer halfway along its wire.
set eco_slew_buffer BUFx4_ASAP7_75t_L
