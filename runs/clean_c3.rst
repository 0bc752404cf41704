Full run from a clean checkout, with the parity copies
======================================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone, with an empty
build folder, 8 threads for every OpenROAD stage. The RTL is that of the
stage-4 parity copies (specification, RTL freeze: changes after the freeze),
``CNN_CHANNELS`` = 3.

How the run went
----------------

The clone was made at commit b015b2a and built synthesis, floorplan,
placement and clock tree. The first global route was stopped after 18
minutes in its hold repair, which with a 25 ps margin everywhere had found
5,257 endpoints. The clone was then moved forward to commit a90bf36 (the
ports alone get the larger margin; the ECO script's fixes), which changes no
input of the stages already built, and ``make signoff`` was started again in
it: the first four stages were up to date by their content hashes, and every
later stage ran afresh.

Stages
------

Slack is the flow's own (OpenSTA, 5% OCV, the committed constraints): SS
setup on ``pix_clk`` and FF hold, in ps.

=============== ========= ========= ======== ========= ====== ==========================================
stage           time      SS setup  SS TNS   FF hold   overf. notes
=============== ========= ========= ======== ========= ====== ==========================================
synthesis       178 s                                         58,357 cells (57,039 before the copies)
floorplan       136 s
placement       1,138 s   +67.2     0        -9.4             54.3% utilization, no SLVT
clock tree      826 s     +52.8     0        +9.8             1,711 hold buffers; 3 more in shift mode
global route    421 s     -1.8      -1.8     +10.0     0      101 slew buffers, 156 hold buffers
detailed route  8,117 s   +33.5     0        +9.8      0      0 violations, peak 25.5 GB; placement estimate
ECO, extracted  210 s     +21.1     0        -5.4             9 hold swaps, 8 endpoints left, 0 slew misses
finished        about 9 m +21.1     0        -9.5             extracted again from the ECO database
=============== ========= ========= ======== ========= ====== ==========================================

Placement moved the worst setup path from the gradient's tap selects
(+7.4 ps in place_c3.rst) to the CNN's first-layer rows (stage 5 to 6), with
60 ps more slack. After the clock tree the pixel clock's register arrivals
span 317.5 to 406.5 ps (mean 347.2 ps); the macro clock buffers sit within
-14.9 to +4.4 ps of the register mean.

At global route the worst path is the CNN's stage 6 to 7 sum (-1.8 ps); the
hold repair gave the 64 input ports (13 on ``pix_clk``, 51 on ``ring_clk``)
15 ps more margin than the registers.

The detailed router's violations fell over its passes as 29,486, 6,109,
5,346, 241, 11, 6, 6 and 0, in 2 hours 8 minutes (8 threads).

On the extracted routed database setup at SS met with +21.1 ps and no net
was over the slew limit, so the ECO stage's setup and slew steps changed
nothing. FF hold missed by 5.4 ps in the ECO's own timing; nine swaps to
slower twins left eight endpoints short. The finished database reads -9.5 ps
at FF and -14.0 ps at SS, all on paths of the ring client (``op_addr`` into
the weight-lane and ring-output registers). These paths had +10 ps and more
at global route, so they lost about 20 ps to the extracted clock and data
wires, which the threshold-voltage swaps cannot make up.

The first run of the ECO stage closed the global router's incremental mode
after the swaps, which removed the detailed wires of every net on a swapped
cell: sign-off then found 21 open nets and 8 wires missing from the GDS. The
stage now leaves that mode open, and eco, finish and sign-off were run again.
