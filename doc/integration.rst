Lowan-RMSC integration notes
============================

Lowan-RMSC (block ``rmsc``) is a flat ASAP7 hard block that converts one
vertical stripe of a Quad-Bayer frame to standard Bayer, one pixel per
``pix_clk`` cycle. The camera ISP places two instances of it in its row of
stages, with the defect-correction stage to the west and the demosaic stage
to the east. The function is given in the Lowan-RMSC specification and what
is seen at the ports in the Lowan-RMSC interface, and we refer to both by
section.

Each figure names the run that made it. The pin places come from the LEF of
run clean_c3; the outline, the pin spans and the grid are fixed, and the pins
of later runs were not compared with it pin by pin. The clock, drop and power
figures come from run clean_c7, the build from a clean checkout whose
frozen database and kit-update ECO both ended SIGNOFF PASS and which is
release 1.0. Run clean_c8 rebuilt both to the same figures and added the
functional ECO ``rmsc_eco2`` (release 1.1).

Outline
-------

The block is a rectangle twice as wide as it is tall, because the ISP places
its stages in a row. The die and core have been fixed numbers of the block's
setup (``blocks/rmsc/setup.tcl``) since the RTL freeze. Neither a rebuild nor
the ECO can change them.

====== ================== ===========
item   size (um)          area (um2)
====== ================== ===========
die    291.06 x 145.53    42,358
core   288.90 x 143.37    41,420
====== ================== ===========

The core lies 1.08 um inside the die on all four sides, from (1.08, 1.08) to
(289.98, 144.45) um. All positions in these notes are block coordinates in
R0, with the origin at the lower left corner of the die.

Signals use M1 to M7 inside the block, and M8 and M9 carry only the power
grid. The abstract obstructs M1 to M9 over the whole outline, and the parent
routes nothing across the block. The eight line-buffer macros stand in a row
along the north edge, the phase-detect macro on the south edge and the two
weight macros in the east corners.

Pins
----

The signal pins lie on the die edge. The floorplan script
(``blocks/rmsc/floorplan.tcl``) fixes the edge and the span of each group,
and ``place_pins`` chooses the layer (M4 or M6 on the west and east edges, M5
or M7 on the north and south edges) and the place within that span. In run
clean_c3 the pin shapes are 0.084 um deep, spaced 0.096 um apart on M4 and M5
and 0.128 um on M7.

Where a span ends at a macro, it stops 2 um short of it. The spans follow
from the fixed core and the macro placement, so they hold for every rebuild
and for the ECO.

========================================= ====== ===================== ===================================
ports                                     edge   span (um)             between
========================================= ====== ===================== ===================================
``pix_clk``, ``pix_rst_n``, ``pix_in_*``  west   y = 1.08 to 58.45     south edge of the core and the
                                                                       line-buffer row
``pix_out_*``                             east   y = 49.88 to 95.65    the two weight macros
``ring_*``                                south  x = 101.98 to 254.73  the phase-detect macro and the
                                                                       south-east weight macro
``scan_en``, ``test_mode``, ``scan_in``,  north  x = 200.88 to 254.73  the line-buffer row and the
``scan_out``                                                           north-east weight macro
========================================= ====== ===================== ===================================

The bits of a bus are not in index order along the edge. The parent takes
each pin's place from the LEF. The tables give the centre of each pin along
its edge, or the span of a bus, from the LEF of run clean_c3. The ECO keeps
the pins and their order, and the frozen and ECO databases have the same pins.
A rebuild from a changed netlist can place pins differently within the same
spans, and the LEF of the delivered database is then the reference.

Pixel input, west edge (position is y):

================= ===== ===== ===== ===== ================ =====================
port              dir   width side  layer position (um)    clock
================= ===== ===== ===== ===== ================ =====================
``pix_clk``       in    1     west  M4    57.036           (pixel clock)
``pix_rst_n``     in    1     west  M4    57.804           none, asynchronous
``pix_in_valid``  in    1     west  M4    58.188           ``pix_clk``
``pix_in_data``   in    10    west  M4    57.132 to 58.380 ``pix_clk``
``pix_in_sof``    in    1     west  M4    57.420           ``pix_clk``
``pix_in_eol``    in    1     west  M4    57.708           ``pix_clk``
================= ===== ===== ===== ===== ================ =====================

Pixel output, east edge (position is y):

================= ===== ===== ===== ===== ================ =====================
port              dir   width side  layer position (um)    clock
================= ===== ===== ===== ===== ================ =====================
``pix_out_valid`` out   1     east  M4    72.204           ``pix_clk``
``pix_out_data``  out   10    east  M4    72.300 to 73.356 ``pix_clk``
``pix_out_sof``   out   1     east  M4    72.684           ``pix_clk``
``pix_out_eol``   out   1     east  M4    72.780           ``pix_clk``
================= ===== ===== ===== ===== ================ =====================

Register ring, south edge (position is x). The ring's inputs and outputs
are interleaved over one span from x = 140.556 to 150.444 um.

================== ===== ===== ===== ===== ================== =====================
port               dir   width side  layer position (um)      clock
================== ===== ===== ===== ===== ================== =====================
``ring_clk``       in    1     south M5    140.556            (ring clock)
``ring_rst_n``     in    1     south M5    144.012            none, asynchronous
``ring_in_valid``  in    1     south M5    143.820            ``ring_clk``
``ring_in_kind``   in    2     south M5    142.476 to 146.700 ``ring_clk``
``ring_in_hop``    in    4     south M5    142.092 to 146.604 ``ring_clk``
``ring_in_addr``   in    12    south M5    144.876 to 149.388 ``ring_clk``
``ring_in_data``   in    32    south M5    142.764 to 150.444 ``ring_clk``
``ring_out_valid`` out   1     south M5    140.652            ``ring_clk``
``ring_out_kind``  out   2     south M5    149.964 to 150.252 ``ring_clk``
``ring_out_hop``   out   4     south M5    140.748 to 147.852 ``ring_clk``
``ring_out_addr``  out   12    south M5    141.612 to 150.348 ``ring_clk``
``ring_out_data``  out   32    south M5    140.844 to 149.868 ``ring_clk``
================== ===== ===== ===== ===== ================== =====================

Test, north edge (position is x), between the line-buffer row and the
north-east weight macro:

================== ===== ===== ===== ===== ================== =====================
port               dir   width side  layer position (um)      clock
================== ===== ===== ===== ===== ================== =====================
``scan_en``        in    1     north M7    203.152            none, held constant
``test_mode``      in    1     north M7    203.024            none, held constant
``scan_in``        in    16    north M5    253.260 to 254.700 the chain's clock
``scan_out``       out   16    north M7    200.976 to 202.896 the chain's clock
================== ===== ===== ===== ===== ================== =====================

Clocks
------

``pix_clk`` has a period of 1.000 ns (1 GHz) and drives the pixel path and
all eleven macros. ``ring_clk`` has a period of 4.000 ns (250 MHz) and drives
the ring client and the configuration registers. The two are asynchronous,
and the parent may take them from unrelated sources. Each path between them
inside the block ends in a synchroniser or in held data that a synchronised
handshake qualifies (Lowan-RMSC interface, Crossings), and the timing models
have no arc between the two clocks.

The constraints carry a setup uncertainty of 30 ps on ``pix_clk`` and 120 ps
on ``ring_clk``, and 8 ps for hold on both. The jitter of the parent's clocks
must fit in these.

The pixel clock enters on the west edge beside the pixel inputs, and the ring
clock on the south edge at the end of the ring span. Each clock pin drives
one root buffer, and the whole tree, clock gates included, lies inside the
block. The parent sees a clock pin with a long insertion delay behind it.

The insertion delay belongs to the delivered database and stands in the clock
report of its run. ``make clock-report``, which ``make signoff`` also runs,
writes that report to ``build/rmsc/clock_report/clock_SS.txt``,
``clock_TT.txt`` and ``clock_FF.txt``. It times the extracted database one
corner a session with the functional constraints, and gives the propagated
arrival at the clock pins. Run clean_c7's figures, in ps:

================================= ============== ============== ==============
figure (run clean_c7)             SS             TT             FF
================================= ============== ============== ==============
``pix_clk`` registers, mean       322.2          244.5          201.9
``pix_clk`` registers, range      289.5 to 349.8 219.3 to 275.0 180.1 to 235.0
``pix_clk`` macro clock pins,     321.3          245.0          202.5
mean
``ring_clk`` registers, mean      246.2          184.7          151.2
``ring_clk`` registers, range     237.3 to 255.8 179.0 to 189.7 143.1 to 156.3
================================= ============== ============== ==============

The ECO database's own report reads a register mean of 328.5 ps at SS, since
the raised wire capacitance slows the tree too. Every macro clock pin lies
within the registers' range at every corner (Lowan-RMSC specification, Clock
tree).
The parent's tree is balanced against the mean register arrival, not against
the clock pin, because the port budgets count from that mean (see Port
budgets). The timing models also carry the tree's insertion as minimum and
maximum clock-tree-path arcs on each clock pin.

Resets
------

Each domain has an active-low reset port, ``pix_rst_n`` on the west edge and
``ring_rst_n`` on the south edge. Each port passes a synchroniser of its
domain, which asserts asynchronously and releases on the domain's clock. The
functional flops have synchronous resets taken from that synchroniser. The
domain's clock must therefore run for the logic to enter reset and to leave
it. The clock edges at which each happens are given in the Lowan-RMSC
interface, Resets.

The parent may drive both ports from one chip reset or separately, and may
assert and release them at any time relative to the clocks. A reset of one
domain alone is allowed, and what it does is given in the Lowan-RMSC
interface, Resets and Configuration transfer. A reset net must be free of
glitches, because any low pulse sets the synchroniser.

Both ports are constrained as asynchronous inputs. Their paths to the
synchronisers are bounded to 1.0 ns without clock latency and have no hold
check.

With ``test_mode`` at 1 the synchronisers are bypassed, and each reset port
drives its domain's synchronous reset directly. The tester then holds both
ports at 1 while the chains shift.

Port budgets
------------

Each port's external delay is a fixed share of its clock's period. That
share belongs to the parent and the neighbouring stage, and the rest, less
the setup uncertainty, to the block. The constraints
(``constraints/rmsc_func.sdc``, ``constraints/rmsc_shift.sdc``) and the
sign-off limits (``signoff/rmsc.limits.toml``) hold the same figures.

=============== ====== ============= ============== ========= =========
ports           mode   clock         max delay      of period min delay
=============== ====== ============= ============== ========= =========
``pix_in_*``    func   ``pix_clk``   400 ps, input  40%       0
``pix_out_*``   func   ``pix_clk``   450 ps, output 45%       0
``ring_in_*``   func   ``ring_clk``  2.0 ns, input  50%       0
``ring_out_*``  func   ``ring_clk``  2.0 ns, output 50%       0
``scan_in``     shift  chain's clock 3.0 ns, input  30%       0
``scan_out``    shift  chain's clock 3.0 ns, output 30%       0
``scan_out``    func   both          hold only                0
=============== ====== ============= ============== ========= =========

The block's share of a pixel period is therefore 570 ps from an input
pin to its register and 520 ps from a register to an output pin, after the
30 ps of uncertainty. In the shift mode the functional ports keep the same
delays (400 ps, 450 ps and 2.0 ns) against the 10 ns shift clock. The reset
ports have the 1.0 ns bound given under Resets.

All these delays count from the mean clock arrival at the block's registers,
not from the clock pin. The constraints take the register whose arrival is
nearest that mean as a reference pin (``at_mean_arrival`` of the sign-off
command's SDC library), and the written constraints name that register's
clock pin directly. For the parent, an input delay of 400 ps means that the
data must be at the pin no later than 400 ps after the edge reaches the
block's registers on their mean. In run clean_c7 that mean is 322.2 ps after
the clock pin at SS. Sign-off's clocks check keeps the registers on port
paths close to the mean at each corner.

All minimum delays are 0. A parent register that drives an input and is
clocked ahead of the block's mean arrival adds the difference to the input's
setup margin and takes it from its hold. A parent register that captures an
output ahead of the mean takes the difference from the output's setup
margin. We therefore
expect the parent to clock the port registers of the neighbouring stages at
the block's mean register arrival.

Drivers and loads
-----------------

The constraints assume the following outside the block, in both modes unless
the table says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 45 30 25

   * - ports
     - driver
     - wire load
   * - ``pix_clk``, ``pix_rst_n``
     - ``BUFx4_ASAP7_75t_R``
     -
   * - ``pix_in_*``
     - ``BUFx4_ASAP7_75t_R``
     - 4 fF
   * - ``pix_out_*``
     -
     - 4 fF
   * - ``ring_clk``, ``ring_rst_n``
     - ``BUFx4_ASAP7_75t_R``
     -
   * - ``ring_in_*``
     - ``BUFx4_ASAP7_75t_R``
     - 6 fF
   * - ``ring_out_*``
     -
     - 6 fF
   * - ``scan_in`` (shift mode)
     - ``BUFx4_ASAP7_75t_R``
     - 6 fF
   * - ``scan_out``
     -
     - 6 fF
   * - ``scan_en``, ``test_mode``
     - none, held constant
     -

A load of 4 fF is about 20 um of M4 at the platform's 0.19 fF/um. The
neighbouring stage's port register, or a buffer of the parent, must
therefore sit close to the pixel pins. A weaker driver or a longer wire needs
a buffer on the parent's side. The timing models give each pin's
capacitance.

Inside the block, each signal pin connects to one cell (run clean_c3). Each
output is driven from its register through a ``BUFx2_ASAP7_75t_L`` port
buffer. The pixel and ring data inputs and four
scan inputs each drive a hold buffer (``HB4xp67_ASAP7_75t_R``). The resets,
``test_mode`` and the other scan inputs each drive a ``BUFx2_ASAP7_75t_L``,
``scan_en`` drives a ``BUFx12_ASAP7_75t_R``, and each clock pin drives the
root buffer of its tree.

Power
-----

The block has one supply, ``VDD`` and ``VSS``. Its grid has M1 and M2
follow-pins, straps on M5, M6 and M7, and an M8 and M9 mesh (Lowan-RMSC
specification, Power grid). The M9 straps are the supply pins, 14 for each
rail, each 1.6 um wide and running from y = 1.071 to 144.459 um at a pitch of
21.6 um. In the LEF of run clean_c3 the ``VSS`` straps start at
x = 2.28 + 21.6 k um and the ``VDD`` straps at x = 5.48 + 21.6 k um, for k
from 0 to 13.

M9 is the kit's top layer, and the parent joins the block on M9 itself. The
parent's M9 straps lie on the block's pin shapes over their whole length and
run onto them across the outline. Sign-off models this connection. Each rail
is fed as an ideal source over its 14 pin shapes, and the drop is that of
the block's grid below them.

The limit of 3% static drop per rail is the block's share. The drop of the
parent's grid up to the straps adds to it, since the drops of the levels add,
and must be held within the parent's share. Sign-off measures the block's
part at TT and 0.70 V on the bench workload's power.

======= =========================================== ===============================
rail    block's share                               sign-off, run clean_c7
======= =========================================== ===============================
``VDD`` 3%: 21.0 mV at 0.70 V, 18.9 mV at 0.63 V    7.96 mV (1.14%)
``VSS`` 3%: 21.0 mV at 0.70 V, 18.9 mV at 0.63 V    7.99 mV (1.14%)
======= =========================================== ===============================

A parent that feeds the straps only at points, such as bumps or vias at
their ends, adds the drop along 143 um of M9 to the block's figure.

Sign-off puts 109.5 mW on the grid in run clean_c7 (109.9 mW on the ECO
database, with the same drop), 84.3 mW of it in the macros. The fakeram macros have typical-only abstract views, and each is
counted at its Liberty power plus a stated figure: 5 mW for each of the eight
``fakeram_256x128``, 6 mW for each of the two ``fakeram7_64x256`` and 1 mW for
the ``fakeram7_128x64``, 53 mW in all. The macro power, and with it the drop,
are therefore estimates. Power at SS with the workload's activity has not been
computed.

Scan
----

The block has full scan in 16 chains. ``scan_in[k]`` feeds chain k and
``scan_out[k]`` is its last flop, ``scan_en`` selects shift, and
``test_mode`` bypasses the reset synchronisers. The chains are stitched by
location after placement (``flow/scan_stitch.tcl``), each within one clock
domain, and none needs a lockup latch. Each domain gets enough chains to
stay under 600 flops, and the spare chains go to the domain with the longest
ones. Each chain covers a vertical band of its domain's flops, running down
its west half and back up its east half, so that it starts and ends near the
scan pins on the north edge. Every clock gate is open while ``scan_en`` is
1. Only the four ``DFFASRHQNx1`` cells of the reset synchronisers are left
out of the chains.

========== ============ ===================
chains     clock        flops (run clean_c3)
========== ============ ===================
0 to 13    ``pix_clk``  453 to 455 each
14 and 15  ``ring_clk`` 425 each
all                     7,203
========== ============ ===================

The chains shift at 100 MHz on both clock pins (10 ns), with ``scan_en``,
``test_mode`` and both resets at 1. A full load therefore takes 455 shift
cycles, 4.55 us. The shift constraints keep the two clocks asynchronous, but
since each chain keeps to one clock the tester can drive both pins from one
source, as the scan shift simulation does.

ASAP7's scan flop (SDFH) has only an inverting output, and a bit is inverted
at each flop that it passes. The placement stage writes the order and clock
of each chain to ``build/rmsc/scan_chains.txt`` (chain, clock, place, flop),
and pattern generation needs that list. It is handed over as
``rmsc_scan_chains.txt`` with the views. The shift constraints read it
(``SCAN_CHAIN_LIST``) to time each scan port against the clock of its chain,
with the delays given under Port budgets and a setup uncertainty of 120 ps.

In functional operation ``scan_en`` and ``test_mode`` are 0, and the
functional constraints also hold the scan inputs at 0. The scan outputs still
toggle then, because the last flop of each chain drives its port, and only
their hold is checked in that mode.

Two instances
-------------

Both instances are the same block, with one GDS, one netlist and one set of
views. Nothing in the block depends on which instance it is, and no pin or
tie tells the two apart. Everything that differs between the stripes comes
over the register ring: width and height, gain set and map page, enables, CNN
weights and phase-detect map (Lowan-RMSC interface, Address map). The ring
master reaches each instance by its hop count and tells their responses apart
by the count (Lowan-RMSC interface, Register ring). The two instances may
share clock nets and resets, or have separate ones.

The pin sides assume R0 in a row of stages whose data flows west to east.
Pixels come in from the defect-correction stage on the west and go out to the
demosaic stage on the east, and the ring runs along the south edge. The
block's timing, grid and sign-off are those of its layout alone and do not
depend on orientation.

- MX keeps the pixel edges and the supply straps where they are, because the
  straps are symmetric about the horizontal centre line. It moves the ring
  pins to the north edge and the scan pins to the south. The parent may use
  it, for example to bring the ring pins of two stacked instances to one
  channel.
- MY and R180 put the pixel input on the east edge, against the data flow.
  They also swap the order of the straps within each pitch (``VDD`` at
  x = 3.18 + 21.6 k um, ``VSS`` at 6.38 + 21.6 k um), so the parent's M9
  pattern would differ between instances. We have not planned for them.

Hand-off views
--------------

Every database is handed over with the same set of views. ``make views``
writes those of the frozen database to ``build/rmsc/views/``, after ``make
finish``. ``make views-eco`` writes those of the kit-update ECO database to
``build/rmsc_eco/views/``, after ``make eco-kit``. Both run
``flow/views.tcl`` in four OpenROAD sessions, one for each corner in the
functional mode and one for the shift mode. Each timing model is written in
a session with its corner alone, because with several corners loaded the
fast model takes the slow clock-to-output and hides hold misses at the
parent.

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - file
     - session
     - contents
   * - ``rmsc.gds``
     - SS
     - layout of the finished database, in which the fakeram macros are
       empty cells because the kit has only abstracts for them
   * - ``rmsc.lef``
     - SS
     - abstract with the outline, the signal pins, the M9 supply pins and
       M1 to M9 obstructed over the outline
   * - ``rmsc.v``
     - SS
     - netlist of the finished database, scan chains included
   * - ``rmsc_SS.lib``, ``rmsc_TT.lib``, ``rmsc_FF.lib``
     - each its own
     - timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C)
   * - ``rmsc_SS.spef``, ``rmsc_TT.spef``, ``rmsc_FF.spef``
     - each its own
     - parasitics, the same SPEF in all three because the kit has one set
       of extraction rules
   * - ``rmsc_func.sdc``
     - SS
     - functional constraints, written resolved, so that the reference pins
       of the port budgets need no script of ours
   * - ``rmsc_shift.sdc``
     - shift
     - shift constraints, written resolved with each scan port timed
       against the clock of its chain
   * - ``rmsc_scan_chains.txt``
     - shift
     - order and clock of each chain (chain, clock, place, flop), for
       pattern generation

The timing models are written from the functional constraints, with the
drive of the clock ports set to zero, because ``write_timing_model`` would
otherwise count the constraints' driving cell into each arc. The scan
inputs, ``scan_en`` and ``test_mode`` have no arcs in them, since the
functional constraints hold those ports constant. Timing the shift mode
across the boundary therefore needs the netlist, the SPEF and
``rmsc_shift.sdc``.

The two databases differ as follows:

================== ============================== ==============================================
view               frozen (``build/rmsc``)        ECO (``build/rmsc_eco``)
================== ============================== ==============================================
GDS, netlist       finished layout                banned cells swapped, timing repaired, changed
                                                  nets routed again
LEF                the pins and outline           the same pins, order and outline
SPEF, timing       the kit's extraction rules     the kit update's rules, with 10% more
models                                            capacitance on M1 to M4
constraints        the committed SDC files,       the same files, resolved on the ECO database
                   resolved on this database
scan chains        stitched at placement          the frozen list, copied, since the ECO does
                                                  not stitch the chains again
================== ============================== ==============================================

The ECO keeps the outline, the pins and their order, and the macros. The
parent's floorplan and its routing to the block are therefore the same for
the two databases. Only the layout inside, the netlist, the parasitics and
the timing models change.

Functional ECO rmsc_eco2
------------------------

``rmsc_eco2`` is the kit-update database with one functional change: the
weight macros are read only for pixels whose ``cnn_enable`` is set. For the
parent nothing changes at the ports. The outline, the pins and their order,
the macros, the grid and the clock tree are those of ``rmsc_eco``, which
sign-off's ``frozen`` check confirms (run clean_c8), so the parent's
floorplan, routing and clock balancing stay as they are. ``make views-eco2``
writes its views to ``build/rmsc_eco2/views/``, the same set as above with
the kit update's extraction. The scan chains are those of ``rmsc_eco``.

Two things change for software and for the power budget.

- A ring weight access in a CNN-off frame, in blanking or with no frame open
  reaches the macros before the third ring edge after its slot is sampled,
  and a read is answered in the slot sampled on the fifth (Lowan-RMSC
  interface, Memory handshake timing). In release 1.0 an access in a CNN-off
  frame waited for the frame's reads, up to ``(H + 3) W + 3`` pixel cycles.
  Weights for the next mode can therefore be loaded while CNN-off frames
  stream. In CNN-on frames the wait is unchanged.
- The weight macros are idle in CNN-off frames, apart from ring accesses.
  Sign-off's power figure does not show this (109.95 mW on both ECO
  databases), because its workload keeps the CNN on and each macro counts at
  its fixed figure. The estimate of the saving and the activity it rests on
  are in runs/power_activity.rst.

Worst slack in sign-off (run clean_c8) is +14.7 ps of setup at SS and
+5.6 ps of hold at FF, in both modes.

Tape-out database rmsc_spare and metal-only fix rmsc_metal
----------------------------------------------------------

``rmsc_spare`` is ``rmsc_eco2`` with 55 spare clusters added by ECO (doc/eco.rst,
Spare cells), the tape-out database of release 1.2. For the parent nothing
changes at the ports: the outline, the pins and their order, the macros and
the clock tree are those of ``rmsc_eco2`` (sign-off's ``frozen``, run
clean_c10), and the function is the same. The netlist gains 825 cells and
110 tie nets, all named ``spare_``; their outputs are open, and the spare
flops' clock, scan-enable and scan inputs are tied low, so they are on no
clock tree and in no scan chain. The spare map
(``build/rmsc_spare/views/rmsc_spare_map.tsv``: cluster, grid point,
instance, master, place and orientation) is a hand-off view, and
runs/rmsc_spare_clusters.png shows where the clusters lie. A later fix in
metal alone uses these cells, so the parent's tape-out of this block
should take this database's masks, whose base layers the committed
fingerprint names (signoff/rmsc_spare.fingerprint).

``rmsc_metal`` makes the first such fix, release 1.3: a read's response
waits for its handshake with the pixel side to end. The ports, outline,
pins and base layers are those of ``rmsc_spare``; M1 to M4 and V1 to V3
change, and M5 to M9 with their vias are those of ``rmsc_spare`` (doc/eco.rst,
Metal-only fix; run clean_c11). For the parent one timing changes at the ring: a memory
read is answered in the slot driven on edge N + 8 at the latest instead of
N + 6 (Lowan-RMSC interface, Memory handshake timing), which the bench
bounds by 7 ring cycles instead of 5, and an access that arrives once
MEMORY reads 0 is never answered retry because of the memory channel.
Software that polls a read's response waits at most two ring cycles
longer and needs no retry after it.

``rmsc_metal2`` makes the second fix in metal alone, on ``rmsc_metal``
(run clean_c14):
COMMIT reads busy while a COMMIT, a STATUS clear or the automatic transfer
waits to start, and a transfer of STATUS clears alone changes no
configuration that the pixel domain holds (Lowan-RMSC interface,
Configuration transfer and Resets). The
ports, outline, pins, clock-tree cells and base layers are those of
``rmsc_metal``, and one spare flop joins the configuration hold register's
gated clock (doc/eco.rst, Second metal-only fix). For the parent's software
two things change. A STATUS clear followed by one COMMIT poll that reads not
busy now always reads the cleared bits as 0, and after a ring-domain reset
alone the pixel domain stays on its configuration until the next COMMIT,
whatever STATUS writes come first, so software that clears STATUS after
such a reset no longer has to write and commit the configuration again
before the next frame. COMMIT now reads busy until every queued transfer
has ended, so a poll after a COMMIT and a STATUS clear sent back to back can
take up to six ring cycles longer than before. After a pixel-domain reset
alone the configuration is still held within 15 ``pix_clk`` cycles of the
first accepted edge, whatever STATUS writes come before, during or after
the reset.

Open items
----------

Run clean_c8 ended SIGNOFF PASS for all three databases, every own check
passed, and ``signoff/pending`` is empty. The lowest hold slack inside the frozen
database is +4.4 ps at FF (+5.2 ps on the ECO database), on the address pin
of the phase-detect macro. Hold inside a block can read a few ps worse in a
parent's flat timing than in the block alone, so the parent should time
the block flat, with its netlist and SPEF, and not only from the timing
models.

At the parent's sign-off the block counts as a hardened level, and the
block's sign-off must read PASS on the same GDS and RTL.

What is not checked
-------------------

- Flat timing with the parent. Sign-off times the block alone against its
  port budgets. Whether the parent meets its side of each budget, and how the
  parent's clocks at the neighbouring stages compare with the block's mean
  arrival, is checked only by a flat run at the parent with each instance's
  netlist and SPEF.
- The timing models against the layout. Sign-off does not compare them.
- Antennas at the top level. ASAP7's technology LEF states no antenna rule,
  so sign-off's antenna check had nothing to judge, and the LEF gives the pins
  no antenna data.
- A capture mode. The constraints have none, and ``scan_en`` and
  ``test_mode`` are constant in both modes. Their switching is not timed.
- The parent's grid joined to the M9 pin shapes, and the drop with real feed
  points. The flow's own drop analysis reads 8.63 mV at SS with the
  workload's activity, near sign-off's 7.96 mV at TT, and 31.3 mV with the
  timer's default activity (run record of the static drop of clean_c7).
- Any orientation other than R0.
- The views themselves. No recorded run has built them yet. The pin and
  strap positions above are taken from the LEF of run clean_c3's finished
  database, which ``make views`` copies, and the written views have not been
  compared with the committed constraints.
