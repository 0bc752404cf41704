Metal-free timing ECO, tried on the first routed database
=========================================================

The routing ECO of eco_c3.rst needed the detailed router's full first pass
(31 minutes) for 34 changed cells. The ECO stage was therefore rewritten as
threshold-voltage swaps alone (``flow/eco.tcl``, ``make eco``): the kit's LVT,
RVT and SLVT twins of a cell have the same outline and pin shapes (their LEF
macros were compared), so a swap changes no wire and the stage runs no
router.

The stage extracts the routed database, then

1. lets the resizer repair setup with swaps only (``repair_timing -setup
   -sequence vt_swap``) up to a margin of 10 ps at SS;
2. slows the cells of each FF hold miss, from the endpoint back, to the next
   slower twin while the cell keeps 60 ps of setup slack at SS, until the path
   meets 3 ps;
3. gives the driver of each net over the slew limit its SLVT twin.

Flip-flops, clock gates and clock-tree cells keep their masters.

Trial
-----

It was run by hand, with the environment of ``make eco`` and 4 threads, on a
copy of the routed database of route_c3.rst (the RTL of commit 2d4a7fb,
before the parity copies). Lines from its log::

    eco before: slow setup -25.1 ps, hold 0.0 ps; fast setup 358.2 ps, hold -8.0 ps; 60 slew violations
    [INFO RSZ-0051] Resized 3 instances: 0 up, 0 up match, 0 down, 3 VT
    eco after setup swaps: slow setup 13.5 ps, hold 0.0 ps; fast setup 358.2 ps, hold -8.0 ps; 60 slew violations
    eco after hold swaps (17 swaps, 4 endpoints still missing): slow setup 13.5 ps, hold 0.0 ps; fast setup 358.2 ps, hold -4.9 ps; 60 slew violations
    eco after slew swaps (6 swaps): slow setup 13.5 ps, hold 0.0 ps; fast setup 358.2 ps, hold -4.9 ps; 46 slew violations

The slew count is over both corners' reports. The whole stage took about
7 minutes, 4 of them in extraction.

What it shows
-------------

- Setup misses of a few tens of picoseconds close by swaps alone.
- The FF hold misses from the pixel input ports into the first register
  (a port buffer and one gate) gain only 3 ps: the slower twins of two cells
  are not enough, and nothing in this stage adds delay otherwise. Those paths
  are repaired at global route with a larger margin (setup.tcl).
- Most slew violations stay: their drivers are flip-flops, which keep LVT, or
  already the fastest twin. They are repaired at global route with a slew
  margin.

The trial's database was not taken further; it only proved the stage.
