# TIMING REPAIR
# The margins stay small because only a few endpoints miss. Nets that the
# repair changes are timed without their wires until the next extraction.
set eco_setup_margin 10
set eco_hold_margin 5
