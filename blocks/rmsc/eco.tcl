# METAL-FREE TIMING ECO
# Setup swaps run up to this margin at the slow corner (ps).
set eco_setup_margin 10
# Hold misses at the fast corner are mended up to this margin (ps), and a
# cell is slowed only while its own setup slack at the slow corner is at
# least the guard (ps), which covers the slower twin's extra delay.
set eco_hold_margin 3
set eco_hold_setup_guard 60
