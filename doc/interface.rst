Lowan-RMSC interface
====================

The block has a pixel stream in, a pixel stream out, a register-ring slot in
and out, and scan ports. This document gives what is seen at each port and in
each register, fully enough to verify the block from it.

The document describes release 1.0, which is signed off as ``rmsc`` and, after
the kit update, as ``rmsc_eco``. The functional ECO ``rmsc_eco2`` differs from
it only in which pixels read the weight memory, with the effects given in
Weight reads in rmsc_eco2. The spare-cell level ``rmsc_spare`` has the
function of ``rmsc_eco2``. The metal-only fix ``rmsc_metal`` differs from
``rmsc_eco2`` only in when a memory read's response leaves, as given in
Memory accesses, Memory handshake timing and Resets. The second metal-only
fix ``rmsc_metal2`` has the same memory timing, and every statement on memory
accesses that names ``rmsc_metal`` holds for it too. It differs from
``rmsc_metal`` only in what the transfer of a STATUS clear does and in when
COMMIT reads busy, as given in Configuration transfer, Resets and Known
limitations. Everything else holds for every level.

Ports
-----

======================= ===== ====== ========= ==========================================
port                    width dir    edge      meaning
======================= ===== ====== ========= ==========================================
``pix_clk``             1     in     west      pixel clock, 1.000 ns
``pix_rst_n``           1     in     west      pixel-domain reset, asynchronous, active low
``pix_in_valid``        1     in     west      input pixel valid
``pix_in_data``         10    in     west      input pixel
``pix_in_sof``          1     in     west      first pixel of a frame
``pix_in_eol``          1     in     west      last pixel of a line
``pix_out_valid``       1     out    east      output pixel valid
``pix_out_data``        10    out    east      output pixel
``pix_out_sof``         1     out    east      first pixel of a frame
``pix_out_eol``         1     out    east      last pixel of a line
``ring_clk``            1     in     south     ring clock, 4.000 ns
``ring_rst_n``          1     in     south     ring-domain reset, asynchronous, active low
``ring_in_valid``       1     in     south     slot holds a message
``ring_in_kind``        2     in     south     message kind
``ring_in_hop``         4     in     south     hop count
``ring_in_addr``        12    in     south     register or memory address
``ring_in_data``        32    in     south     data
``ring_out_valid``      1     out    south     outgoing slot holds a message
``ring_out_kind``       2     out    south     message kind
``ring_out_hop``        4     out    south     hop count
``ring_out_addr``       12    out    south     register or memory address
``ring_out_data``       32    out    south     data
``scan_en``             1     in     north     scan shift enable
``test_mode``           1     in     north     test mode: resets bypass their synchronisers
``scan_in``             16    in     north     scan chain inputs
``scan_out``            16    out    north     scan chain outputs
======================= ===== ====== ========= ==========================================

All inputs are sampled and all outputs driven on the rising edge of their own
clock (``pix_*`` on ``pix_clk``, ``ring_*`` on ``ring_clk``). Every output is
driven from a register through a port buffer alone. ``scan_en`` and
``test_mode`` are 0 in functional operation. The scan chains are stitched
after synthesis, so ``scan_out`` is tied low in the RTL. The delivered block
is built with ``CNN_CHANNELS`` = 3 and ``SCAN_CHAINS`` = 16, the parameters
of the top module.

Pixel streams
-------------

A pixel is transferred in each cycle in which ``valid`` is 1. There is no
back-pressure. ``sof`` and ``eol`` are read only with ``valid``. A frame is H
lines of W pixels each, where W and H are those of the
active configuration. Lines may follow each other with no gap, and a line may
have gaps anywhere. At least ``3 W + 32`` cycles must pass between the last
``eol`` of a frame and the next ``sof``.

The output stream carries the remosaiced frame in raster order with the same
W and H. ``pix_out_sof`` marks pixel (0, 0) and ``pix_out_eol`` marks the last
pixel of each line. Output pixel (r, c), for c up to ``W - 4``, leaves exactly
13 cycles after input pixel (r + 3, c + 3) entered, and the last three pixels
of a line leave 14, 15 and 16 cycles after the ``eol`` of input line r + 3
entered. A pixel enters on the edge that samples it at the input and leaves
on the edge on which the next stage samples it, so the 13 cycles are the 13
registers that it passes from port to port. For the last three output lines
the block supplies the missing input lines itself, one pixel a cycle from the
cycle after the last ``eol``. While
``pix_out_valid`` is 0, ``pix_out_sof`` and ``pix_out_eol`` are 0 and
``pix_out_data`` carries no pixel.

Frame start and configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ``sof`` starts a frame only when the pixel domain holds a valid
configuration (see Configuration transfer). At that ``sof`` the pending
configuration becomes active, and it stays so for the whole frame including
its drain and the last three outputs of its last line, even when the next
frame has already started. A frame whose ``sof`` arrives while no valid
configuration is held is discarded. A discarded frame lasts up to the next
``sof``, and none of its pixels produces output or flags an error. A ``sof``
pixel that is itself in error (a ``sof`` with ``eol``) still makes the
pending configuration active before its frame is abandoned.

Framing errors
~~~~~~~~~~~~~~

The block checks each frame against W and H. On an error it sets a sticky bit
in ``STATUS``, abandons the frame, and produces no further output for it:
nothing that would leave 13 or more cycles after the pixel that shows the
error entered. Every output pixel that does leave is correct. After a short
or long line the block ignores every pixel until the next ``sof`` and flags
nothing more, and that ``sof`` is not an early one. A ``sof`` pixel is checked
as column 0 of its own frame, so a ``sof`` with ``eol`` is a short line.

====================== ===================================================== ==============================
error                  seen when                                             then
====================== ===================================================== ==============================
short line (bit 0)     ``eol`` on a pixel before column ``W - 1``            frame abandoned
long line (bit 1)      a pixel at column ``W - 1`` without ``eol``           frame abandoned
early ``sof`` (bit 2)  ``sof`` before the previous frame's drain has ended   old frame abandoned, new frame starts
stray pixel (bit 3)    a valid pixel without ``sof`` while no frame is open  pixel ignored
====================== ===================================================== ==============================

A frame is open from its ``sof`` to the last ``eol`` of line ``H - 1``, and
its drain ends 3 W cycles after that ``eol``. A pixel without ``sof`` during
the drain is therefore a stray pixel, and the drain goes on. A ``sof`` in
cycle T + 3 W or earlier, T being the cycle of that ``eol``, is an early
``sof``; from T + 3 W + 1 on it starts a frame normally, and the last three
outputs of line H - 1 are still formed. Values of W or H outside their
ranges (Lowan-RMSC specification, Frame geometry) are checked against the
stream, but the output is then undefined.

Register ring
-------------

The ring passes one slot a ``ring_clk`` cycle through every client. A slot
sampled from ``ring_in_*`` on edge N is driven on ``ring_out_*`` from edge
N + 1, changed or not, so the next client samples it on edge N + 2. The
fields of a slot with ``valid`` 0 are ignored, and an empty slot leaves with
every field 0.

===== ====================
kind  meaning
===== ====================
0     read request
1     write request
2     response OK
3     response retry
===== ====================

- A request with ``hop`` not 0 is forwarded with ``hop`` decremented.
- A request with ``hop`` 0 is for this client. A register access is answered
  in the same slot. A memory write that is taken is answered OK in the same
  slot. A memory read that is taken leaves an empty slot, and its response
  OK goes out in the first empty slot that arrives once the data is back.
  In ``rmsc_metal`` it also waits for the end of the read's handshake (see
  Memory accesses). While no empty slot arrives the response waits, and so
  does every further memory access (answered retry).
- A memory access that cannot be taken is answered retry in the same slot:
  while an earlier memory access is still pending, and while the pixel domain
  is in reset or has not yet taken a configuration after one.
- A response is forwarded with ``hop`` incremented, held at 15. A response
  from this client leaves with ``hop`` 0, so the master counts the clients
  between sender and itself and can tell the two instances apart.
- Every response carries the request's address. A read response carries the
  register or lane. A write response and a retry carry data 0.

Requests to this client are served one slot at a time in ring order, and
several may be on the ring at once. A write to WIDTH, HEIGHT, SELECT, ENABLE
or COMMIT is seen by a read in any later slot. STATUS and MEMORY follow
the pixel domain and the memory handshake (see below). A memory read's
response can leave after the responses to register accesses sent behind it,
so responses can return out of request order.

Address map
~~~~~~~~~~~

================== ========== ====== ========== =================================================
address            name       access reset      meaning
================== ========== ====== ========== =================================================
0x000              ID         R      0x524D5343 block identifier
0x001              WIDTH      RW     64         stripe width W, bits 12:0
0x002              HEIGHT     RW     16         frame height H, bits 13:0
0x003              SELECT     RW     0          bits 1:0 gain set, bit 4 map page
0x004              ENABLE     RW     0          bit 0 ``pd_enable``, bit 1 ``cnn_enable``
0x005              COMMIT     W, R   0          write: commit the configuration, data ignored;
                                                read: bit 0 transfer busy
0x006              STATUS     R/W1C  0          bits 3:0 sticky framing errors
0x007              MEMORY     R      0          bit 0 memory write pending, bit 1 memory read
                                                pending
0x008 to 0x3FF     (none)     R      0          reads 0
0x400 to 0x7FF     WEIGHT     RW     none       weight word ``addr[9:4]``, lane ``addr[3:0]``
0x800 to 0x8FF     MAP        RW     none       map word ``addr[7:1]``, lane ``addr[0]``
0x900 to 0xFFF     (none)     R      0          reads 0
================== ========== ====== ========== =================================================

Register bits not listed read 0, and writing them has no effect. A write to a
register marked R is ignored and answered OK. The reset column gives the value
after a ring-domain reset, except for STATUS, which only the pixel-domain
reset clears. WIDTH, HEIGHT, SELECT and ENABLE read back what was last
written, and a value of W or H outside its range is taken as written; the
stream is then checked against it. Writes to these four change only the
ring-side registers, and the pixel domain sees them after a commit.

The memories are addressed as follows, with g the gain set, (r, c) the pixel
position and l the lane. Lane l of a word is its bits ``32 l + 31`` to
``32 l``.

====== ================================================= ==========================================
memory ring address                                      word contents
====== ================================================= ==========================================
WEIGHT ``0x400 + 16 w + l``, ``w = 16 g + 4 (r mod 4)``  CNN fields from bit 0 (Lowan-RMSC
       ``+ (c mod 4)``, l from 0 to 15                   specification, CNN residual); bits from
                                                         ``96 C + 24`` up are stored and read
                                                         back, and not used
MAP    ``0x800 + 2 (64 page + row) + l``, l 0 or 1,      bit k of lane l flags column ``32 l + k``
       row from 0 to 63                                  of that row
====== ================================================= ==========================================

A write to a lane other than the last one of its word (15 for weights, 1 for
the map) is held in the staging register of that memory. A write to the last
lane writes the whole staged word to the addressed macro word; the staged
lanes of any earlier word address are used as they stand. The staging
registers have no reset, so a lane that has not been written since power-up
is undefined. A read returns the lane from the macro word, never the staging
register. The macros have no reset, and their contents are undefined until
written.

Memory accesses
~~~~~~~~~~~~~~~

Memory writes are posted. A write to a lane other than the last, when
taken, is answered OK and leaves MEMORY at 0. For a write to the last lane
the ring side keeps the staged word, the address and a pending flag until
the pixel domain reports the macro written; while pending, every further
memory access (a lane write included) is answered retry, and register
accesses are served. MEMORY bit 0 falls only once the
handshake has ended, and the next memory access is then taken. A read's
response can leave before its handshake has ended, so for up to two ring
cycles after a read response (MEMORY bit 1 already 0) a memory access can
still be answered retry. If the pixel domain is reset while an access is
pending, the access is made again after the reset.

In ``rmsc_metal`` a read's response leaves only once the client has seen the
acknowledge fall. MEMORY bit 1 therefore falls only once the handshake has
ended, as bit 0 does, and the next memory access is taken in the slot in
which MEMORY first reads 0. An access that arrives while MEMORY reads 0 is
never answered retry because of the memory channel. It can still be answered
retry while the pixel domain is in reset or holds no configuration.

The pixel path has priority at the weight and map macros, and a ring access
takes the first cycle without a pixel-path read. In release 1.0 the weight
macros are read once for each output pixel that is formed, whether or not
``cnn_enable`` is set. With back-to-back lines they are busy from the fourth
line of a frame to the end of its drain, so a weight access waits at most
``(H + 3) W + 3`` cycles plus the handshake (see Memory handshake timing).
The map is read only while ``pd_enable`` is set:
rows 0 and 1 in the two cycles after the ``sof``, and then row ``k mod 64``
in the cycle after the ``eol`` of line ``k - 2``, while the frame is open or
draining. A map access therefore waits at most two cycles.

A ring write and a pixel-path read never reach a macro in the same cycle.
A write to a word of the active gain set takes effect at the next pixel that
reads that word, and earlier pixels keep the old word. A write to a row of
the active map page is seen from the next read of that row; a row already
read for the lines in the window keeps its old flags until it is read again
64 lines later. A write to the idle gain set or page has no effect on the
running frame.

Counted at the macro pins (chip enable, with or without write enable), ring
accesses reach the macros as follows:

=============================== ==============================================
ring access                     macro accesses
=============================== ==============================================
memory read, taken              one read in each macro of the addressed memory
write to the last lane, taken   one write in each macro of the addressed memory
write to another lane           none
memory access answered retry    none
register access                 none
=============================== ==============================================

The weight memory consists of both weight macros, and the map memory of the
map macro. A ring access never reaches the line-buffer macros or the other
memory, and the reads of the pixel path are the only other accesses to the
weight and map macros. Only the resets change these counts. An access that is
made again after a pixel-domain reset can reach its macros twice, a posted
write that a ring-domain reset cuts short may or may not reach them, and a
last-lane write sampled on the first edge after ``ring_rst_n`` falls can
still reach them (see Resets).

Memory handshake timing
~~~~~~~~~~~~~~~~~~~~~~~

A memory access crosses to the pixel domain and back in the four-phase
handshake of Crossings, and its timing follows from the two clock periods
(4 ns and 1 ns) and the synchronisers. Each crossing is a level into a
two-flop synchroniser. The second flop takes the new level at most two
periods of the receiving clock after the change, and the logic behind it acts
on the next edge, so at most three periods after the change. This also holds
when the first flop resolves to the old level, because that can happen only
on an edge right after the change. A crossing into the pixel domain therefore
takes at most 3 ns, and one into the ring domain at most three ring cycles.

Edge N below is the ring edge on which the client samples a request slot that
it takes as a weight access, which is a read or the write of the last lane.
While the pixel path does not read the weight macros, the access proceeds as
follows.

- The client raises its request on edge N + 1. A write's OK leaves on the
  same edge.
- The pixel side raises its own request to the macros at most 3 ns (three
  ``pix_clk`` cycles) later and is granted in the next cycle. The macros are
  therefore accessed at most four ``pix_clk`` cycles after edge N + 1.
- The acknowledge rises on the grant edge for a write, and one ``pix_clk``
  cycle later for a read, once the lane is held. The client sees it at most
  three ring cycles later, drops its request and loads the read lane.
- The pixel side drops the acknowledge at most 3 ns after the request falls,
  and the client sees that at most three ring cycles later. A write's pending
  flag clears on that edge.

A grant is never given in two cycles in a row. This never delays a ring
access, because the pixel side requests again only after the handshake of
the previous access has ended.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - event
     - at the latest
   * - weight macros accessed
     - four ``pix_clk`` cycles after edge N + 1, before edge N + 3
   * - client sees the acknowledge and drops its request
     - edge N + 5
   * - read response driven on ``ring_out``, release 1.0 and ``rmsc_eco2``
     - edge N + 6, if the slot sampled on edge N + 5 is empty, or else in
       the next empty slot
   * - read response driven on ``ring_out``, ``rmsc_metal``
     - edge N + 8, if the slot sampled on edge N + 7 is empty, or else in
       the next empty slot
   * - handshake ended: MEMORY reads 0, and the next memory access is taken
     - edge N + 8, for the slot sampled on that edge, once a read's response
       has left
   * - after a read in ``rmsc_metal``: MEMORY reads 0, and the next memory
       access is taken
     - for the slot sampled on the edge that drives the response, edge N + 8
       when the slot sampled on edge N + 7 is empty

These are upper bounds. The events keep their order and may come earlier.

In ``rmsc_metal`` the read response waits for the synchronised acknowledge
itself, not for the request register that follows it. The pixel side drops
the acknowledge at most 3 ns after the request falls on edge N + 5, and the
second synchroniser flop takes the fall by edge N + 7. The response goes out
in the slot sampled on that edge, so it is driven on edge N + 8, the edge on
which a write's pending flag clears. The read's pending flag clears on the same edge, so
MEMORY reads 0 and the next memory access is taken from the slot sampled on
edge N + 8, one edge after the response's own slot. The handshake therefore
ends on the same edge as in the earlier levels, and only the response moves,
by two ring cycles.

The testbench counts a read's wait in ring cycles from the slot that carries
the request to the empty slot that leaves with its response, while the pixel
path does not read the macros. A read is then answered within 5 ring cycles
in release 1.0 and ``rmsc_eco2``, and within 7 in ``rmsc_metal``.

When the pixel path reads, the grant waits for the first cycle without a
read (see Memory accesses), and every later event moves by that wait, rounded
up to whole ring cycles.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

A write to COMMIT copies WIDTH, HEIGHT, SELECT and ENABLE into the committed
copy and transfers it to the pixel domain's pending copy. The pending copy
becomes active at the first ``sof`` after the transfer has completed, never
in the middle of one, so all fields change together. A ``sof`` that arrives
while COMMIT still reads busy may start its frame on either the old or the
new copy, and a ``sof`` after COMMIT reads not busy starts it on the new
one. COMMIT reads busy from the slot after the write.

A transfer carries the committed copy as it stood when the transfer started.
A commit during a transfer is sent after it, and several commits during one
transfer are sent as one, so the last of them stays. A write to STATUS with
bits set sends a transfer that clears those bits, and a write of 0 to STATUS
sends none. In ``rmsc_metal2`` the pixel side takes the configuration from
a transfer that carries a COMMIT or is the automatic transfer below, and
from any transfer that reaches it while it holds no configuration, which then
brings the committed copy as the automatic transfer would. A transfer of
STATUS clears alone to a pixel domain that holds a configuration clears those
bits and changes nothing else.
COMMIT then reads busy from the slot after a STATUS write with bits set, as
after a COMMIT write, and also while the automatic transfer below waits
behind another transfer. In the levels up to ``rmsc_metal`` a transfer of
STATUS clears alone also loads the committed copy into the pending copy and
makes it valid, and COMMIT reads busy for it only while the transfer is under
way, not while it waits to start. COMMIT also reads busy during the automatic
transfer after a reset. It can read not busy while the pixel domain is in
reset and until the ring side sees it leave reset, although no configuration
is held then.

Edge N here is the ring edge on which the client samples a COMMIT write, or
in ``rmsc_metal2`` a STATUS write with bits set, while no transfer is under
way. COMMIT then reads busy for at most six ring cycles. The write is
registered on edge N + 1 and the request rises on edge N + 2. With the
crossing times of Memory handshake timing, the pixel side takes the transfer
and raises the acknowledge before edge N + 3, and the ring side sees it and
drops the request on edge N + 5. The acknowledge falls before edge N + 6 and
reads low on the ring side from edge N + 7, so COMMIT reads not busy from the
slot sampled on that edge. A transfer that waits behind another raises its
request on edge N + 8, so each queued transfer adds six ring cycles.

STATUS is set in the pixel domain and cleared there by a transfer, so a new
error reads in STATUS up to three ring cycles later. In ``rmsc_metal2`` a
cleared bit reads 0 in every slot from the first in which COMMIT reads not
busy after the STATUS write. In the levels up to ``rmsc_metal`` COMMIT can
read not busy in the slot after the write, or in the slot in which an earlier
transfer ends, before the bits have been cleared. The clear takes effect when
the transfer arrives, so it also clears an error that came after the write.
An error in the very cycle of the clear leaves its bit set.

After its reset the pixel domain holds no valid configuration. The ring side
sees this and sends the committed copy again by itself (the defaults after a
ring reset). The pixel domain holds a valid configuration from the edge on
which it takes that transfer, and a ``sof`` sampled before that edge is
discarded. Counted from the pixel domain's first accepted edge (see Resets),
that edge comes at most 15 ``pix_clk`` cycles later when the pixel domain is
reset alone, and at most 19 when both domains are released together. Both
bounds use the crossing times of Memory handshake timing, and they hold with
any STATUS writes before, during or after the reset, since a transfer that a
clear starts ahead of the automatic one reaches a pixel domain that holds no
configuration and brings the committed copy.

- Pixel-domain reset alone. The ring side sees the pixel domain leave reset
  and raises its request at most three ring cycles (12 ns) after the first
  accepted edge, and the pixel side takes the transfer at most 3 ns later.
- Both released together. The ring side raises its request on its own first
  accepted edge, at most five ring cycles (20 ns) after the release. The
  pixel domain's first accepted edge comes more than 4 ns after the release,
  so the request rises less than 16 ns after it, and the pixel side takes the
  transfer at most 3 ns later.

Resets
------

Each domain has its own reset. Counted in edges of the domain's own clock:

- From the third edge after the reset port falls, the domain's logic is in
  reset and its valid outputs are 0. Outputs driven on the first and second
  edge after the fall are those of normal operation.
- The logic leaves reset on the fifth edge after the port rises. Inputs on
  that edge are the first that are accepted.
- The source must send nothing from the fall of the port until the fourth
  edge after it rises. Inputs sent before the third edge after the fall may
  be taken. Their effects are discarded, except that a ring lane write
  sampled on the first or second edge stays in the staging register, and a
  last-lane write sampled on the first edge can still reach its macros. A
  ring slot sampled on the first edge is answered or forwarded as usual,
  although a memory read taken then gets no response, and one sampled on the
  second edge is lost.

A pixel-domain reset alone empties the pipeline, the active and pending
configuration, STATUS and the framing state. Pending memory accesses are
made again after it, and memory accesses are answered retry until the
automatic transfer has brought a configuration.

A ring-domain reset alone returns the ring registers and the committed copy
to their defaults and empties the ring client. Slots that reach the client
during its reset are lost, those for other clients included. A memory write
that was answered OK but not yet written may be lost, and a memory read that
was taken gets no response. The pixel domain keeps its active
configuration, its pending copy and STATUS, except that a configuration
transfer that the reset cuts short may or may not reach the pending copy.
In ``rmsc_metal2`` the pixel domain then keeps its configuration until the
next COMMIT, which brings the defaults unless the registers are written
first, or until the automatic transfer after a pixel-domain reset. A STATUS
clear only clears its bits. In the levels up to ``rmsc_metal`` the next
transfer, from a COMMIT or a STATUS write, loads the committed copy into the
pending copy, so it brings the defaults to the pixel domain unless the
registers have been written and committed since the reset.

A memory access that the client has taken but that has not yet reached its
macros is said to wait. Each reset alone acts on a waiting access as follows,
in every level.

- Pixel-domain reset. No grant is given from the third edge after
  ``pix_rst_n`` falls until the sixth edge after it rises, and the pixel
  side drops its request to the macros. The client keeps the access. The
  pixel side requests it again on the fifth edge after the port rises, and
  the macros are accessed on the sixth, since no output pixel is formed
  then. The handshake then ends as in Memory
  handshake timing. A grant on the first or second edge after the fall is an
  ordinary access, which can be made a second time (see Memory accesses).
- Ring-domain reset. The client drops the access on the third ring edge
  after ``ring_rst_n`` falls. The pixel side keeps its request until it sees
  the client's request low, so the access can still reach its macros, in a
  cycle without a pixel read, up to three ``pix_clk`` cycles after that ring
  edge. A write made then stores the held word, because the staging registers
  and the held address have no reset. The access is never made after the
  reset.

In ``rmsc_metal`` a read's response also waits for the acknowledge to fall,
from the edge on which the client drops its request until the synchronised
acknowledge reads low (edges N + 5 and N + 7 at the latest). Each reset alone
acts on such a read as follows.

- Pixel-domain reset. The reset clears the acknowledge, which the pixel side
  drops within 3 ns of the request's fall in any case, so the client sees the
  fall no later than without the reset. The ring side already holds the read
  lane, and the response leaves as in Memory handshake timing with the data
  read before the reset. A read whose acknowledge the reset clears before the
  client has seen it rise is made again after the reset, or completes if the
  synchroniser has caught the acknowledge, and its response then waits for
  the fall in the same way.
- Ring-domain reset. The client clears the pending read on the third ring
  edge after ``ring_rst_n`` falls, and the read gets no response. A response
  is lost whenever that edge comes on or before the edge that would drive it,
  which is edge N + 8 at the latest in ``rmsc_metal`` against N + 6 in the
  earlier levels. The pixel side drops the acknowledge by itself, because the
  client's request is already low, and the acknowledge synchroniser has no
  reset and runs on through the reset.

An access on the first accepted edge after each reset alone is treated as in
the earlier levels.

- After a ring-domain reset a memory access on the first accepted edge is
  taken, whatever the reset cut short. The client's request is low from the
  third edge after the fall, the acknowledge is low at most 3 ns later, and
  the synchronised acknowledge follows within two more ring edges. It is
  therefore low by the fifth edge after the fall, the earliest first accepted
  edge, and the pixel domain keeps its configuration.
- After a pixel-domain reset that has held the pixel logic for at least three
  ring cycles, a memory access on the first ring edge after the pixel domain
  leaves reset is answered retry, with MEMORY at 0, because the ring side
  does not yet see a configuration in the pixel domain. It is taken once the
  automatic transfer has brought one. After a shorter reset the ring side
  may not yet have seen the reset, and the access is then taken and made as
  usual, since the pixel side is already out of reset.

Crossings
---------

Two four-phase request and acknowledge channels cross from ring to pixel, one
for configuration and one for memory accesses. The idle level of each signal
is its reset value, so a reset on either side can only end a transfer, never
start one. The held address and data have no reset. The pixel side acts only
while its synchronised request is high, and each side ignores a level change
that it is not waiting for. Status bits, the memory read data qualified by
its acknowledge, and the pixel domain's ready and configuration-valid flags
cross the other way.

Weight reads in rmsc_eco2
-------------------------

In ``rmsc_eco2`` a pixel reads its weight word only when its own
``cnn_enable`` is 1, and the macros stay idle for the other pixels, whose
residual is 0 in both releases. No output pixel changes. The ``cnn_enable``
of a pixel is that of the active configuration of its frame. A commit
therefore changes the reads from the first frame that starts after its
transfer, and a frame's drain and the last three outputs of its last line
keep their own frame's setting after the next ``sof``. N and the handshake
below are those of Memory handshake timing.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - case
     - release 1.0
     - ``rmsc_eco2``
   * - pixels that read the weight word
     - every output pixel that is formed
     - every output pixel that is formed with ``cnn_enable`` 1
   * - weight macro reads from the ``sof`` of a CNN-off frame to the next
       ``sof``
     - H W, and the ring reads
     - the ring reads alone, none without ring accesses
   * - weight access in a CNN-off frame
     - held off by the frame's reads for at most ``(H + 3) W + 3`` cycles,
       so the macros are accessed before edge
       ``N + 3 + ceil(((H + 3) W + 3) / 4)``
     - the handshake alone: macros accessed before edge N + 3, handshake
       ended by edge N + 8
   * - weight access in blanking or with no frame open
     - the handshake alone
     - unchanged
   * - weight access in a CNN-on frame
     - held off by the frame's reads for at most ``(H + 3) W + 3`` cycles,
       so the macros are accessed before edge
       ``N + 3 + ceil(((H + 3) W + 3) / 4)``
     - unchanged
   * - weight access and pixel-path read in one cycle
     - never, the pixel path reads first
     - unchanged
   * - waiting access at a reset of one domain
     - as given in Resets
     - unchanged

The ring reads in the row on macro reads are counted where they reach the
macros, one read in each weight macro for each (see Memory accesses). A ring
read reaches the macros before the third ring edge after its slot was
sampled, so a read sampled just before a ``sof`` can fall after it. The count holds when the
blanking of Pixel streams is kept. With less, down to the shortest gap after
which a ``sof`` still starts a frame normally, the last three outputs of a
CNN-on frame can read after the next frame's ``sof``.

In a CNN-off frame and in blanking the pixel side is granted in the cycle
after it raises its request. If the first output pixel of a CNN-on frame is
formed in that cycle, the pixel path keeps priority. The pixel reads the word
as it stands, and the ring access takes the next cycle without a pixel read.
With back-to-back lines that cycle comes only after the frame's last output
is formed, so the access then waits as in a CNN-on frame. A CNN-on frame
forms its first output while its fourth line arrives, so an access that
reaches the pixel side earlier in that frame is not held off.

A commit that clears ``cnn_enable`` does not release an access that waits in
a CNN-on frame. The access waits for that frame's reads to end, as in
release 1.0.

Known limitations
-----------------

A reading of the RTL against this document found the following behaviour.
It is documented as the RTL has it. Release 1.0 keeps every item,
``rmsc_eco2`` removes only the one on weight reads with ``cnn_enable`` at 0,
``rmsc_metal`` removes that one and the one on a read response that leaves
before its handshake has ended, and ``rmsc_metal2`` also removes the two on
STATUS clears.

- After a ring-only reset the committed copy holds the defaults while the
  pixel domain keeps its configuration, so the next STATUS clear moves the
  next frame to the defaults (W = 64, H = 16) unless software writes and
  commits again. In ``rmsc_metal2`` a STATUS clear changes no configuration
  that the pixel domain holds (see Configuration transfer).
- COMMIT does not read busy while a STATUS clear waits for its transfer, so
  it can read not busy before the bits have been cleared. In ``rmsc_metal2``
  it reads busy from the slot after the STATUS write.
- A ``sof`` that arrives with ``eol`` (a short-line error) still activates
  the pending configuration.
- A memory read's response waits for an empty incoming slot. On a ring that
  never has one it waits without bound, and later memory accesses are
  answered retry meanwhile.
- In release 1.0 weights are read for every formed pixel, also with
  ``cnn_enable`` at 0. This costs power and holds off ring weight accesses
  for most of a frame. ``rmsc_eco2`` reads them only for pixels with
  ``cnn_enable`` 1 (see Weight reads in rmsc_eco2).
- The stated weight-access wait of (H+3)W+3 cycles is looser than the RTL's
  read stretch of H x W cycles. The testbench checks the stated bound. In
  ``rmsc_eco2`` this applies to CNN-on frames.
- The ring logic still acts on the slots sampled on the first two edges
  after ``ring_rst_n`` falls. One sampled on the first edge is answered or
  forwarded as usual, except that a memory read taken then gets no response,
  and a last-lane write in it can still write its macros. One sampled on the
  second edge is lost, although a lane write in it still changes the staging
  register.
- The staging registers have no reset, so a last-lane write without its
  earlier lanes after power-up writes undefined data.
- The bits of the seven-bit return synchroniser are independent. When a
  pixel reset starts, the ring side can see ready without a configuration
  for a cycle and start a redundant automatic transfer, which the pixel side
  takes after its release.
- A read response can leave before its handshake has ended, so a memory
  access in the next one or two ring cycles is answered retry although
  MEMORY already reads 0. In ``rmsc_metal`` the response waits for the end
  of the handshake (see Memory accesses).
- The pixel side's request to the macros is a register, which falls one
  cycle after the synchronised request. When a ring reset drops a waiting
  access, the macros can therefore be accessed in the cycle in which the
  synchronised request already reads low. No acknowledge follows, and a
  write stores the held word.
