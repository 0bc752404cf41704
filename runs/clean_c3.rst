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
=============== ========= ========= ======== ========= ====== ==========================================

Placement moved the worst setup path from the gradient's tap selects
(+7.4 ps in place_c3.rst) to the CNN's first-layer rows (stage 5 to 6), with
60 ps more slack. After the clock tree the pixel clock's register arrivals
span 317.5 to 406.5 ps (mean 347.2 ps); the macro clock buffers sit within
-14.9 to +4.4 ps of the register mean.

At global route the worst path is the CNN's stage 6 to 7 sum (-1.8 ps); the
hold repair gave the 64 input ports (13 on ``pix_clk``, 51 on ``ring_clk``)
15 ps more margin than the registers.
