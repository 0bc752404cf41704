Lowan-RMSC verification
=======================

The block is verified by one self-checking testbench, ``tb/rmsc_tb.sv``
(module ``rmsc_tb``), written from the specification and the interface
specification. It works only through the ports of ``rmsc``, instantiated with
its default parameters, and the macros are simulated from the behavioural
models in ``tb/macros``. Expected pixels come from the reference model
(``model/rmsc_model.py``), whose generator writes the cases in
``tests/cases``. A run is chosen with ``+test=NAME`` and ends with
``BENCH PASS`` or ``BENCH FAIL`` after the reasons.

Bench
-----

The bench has four parts, all in the one module.

- The pixel source drives the input stream on the falling edge of ``pix_clk``,
  with back-to-back lines, fixed gap patterns or random gaps, and records the
  cycle on which each pixel is sampled. Fields other than ``valid`` carry
  random values on idle cycles.
- The output checker compares every output pixel, its ``sof`` and its ``eol``
  with the case's expected frame, in order, and checks the cycle on which it
  leaves.
- The ring master sends one slot per ``ring_clk`` cycle: its own requests
  first, then foreign traffic when a run asks for it. Retried requests are sent
  again. Lanes below the last of a memory word are sent back to back, and the
  last lane only after all of them are accepted.
- The slot monitor checks every slot that leaves the block against the one
  that entered two edges earlier.

The pixel clock runs at the period that ``+period_ns`` gives (1.000 ns) and
the ring clock at ``+ring_ns`` (4.000 ns by default), starting a quarter of a
nanosecond off the pixel edges. Runs with ring periods up to 0.6% off 4 ns
move the phase between the two clocks from slot to slot. A watchdog ends
every run.

Checks in every run
-------------------

These apply to every run, in addition to the run's own checks.

- Every output pixel equals the model's, with ``sof`` on pixel (0, 0) and
  ``eol`` on the last pixel of each line. Nothing leaves when no frame is
  expected, and every expected frame is complete at the end of the run.
- Output pixel (r, c) for c up to W - 4 leaves exactly 13 cycles after input
  pixel (r + 3, c + 3) was sampled, and the last three pixels of a line 14, 15
  and 16 cycles after the ``eol`` of line r + 3 (interface, Pixel streams).
- Every slot follows the ring rules of the interface: requests with a hop
  are forwarded with the hop less 1, responses with the hop plus 1 (held at
  15), own responses leave with hop 0 and the request's address, write and
  retry responses carry data 0, a memory read is never answered in its own
  slot, and its response appears only in a slot that entered empty.
- Within a reset window the domain's valid output is 0, and nothing is sent to
  the block (interface, Resets).
- The first slot after power-up gives the ring latency, which must be two
  edges.
- Each ring memory access reaches the macros as many times as the interface
  gives (Register ring, Memory accesses). The macro models count their reads
  and writes, and over every stretch with no pixel in flight and no reset,
  each weight and map macro must rise by exactly the ring's accesses of its
  memory and each line buffer by none.

The first 12 pixel mismatches and the first 8 timing errors are printed with
frame, row, column, expected and received values.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 38 38 12

   * - run
     - drives
     - checks
     - covers
   * - ``workload``
     - Weights and both map pages loaded through the ring, then the two
       frames of ``workload`` (W 4096, H 8) with back-to-back lines and the
       shortest vertical blanking. The second frame's configuration is
       committed while the first streams.
     - Every pixel, and the figures ``pixels_per_kilocycle`` and
       ``latency_margin_cycles``. The run's activity gives the power figure.
     - throughput, latency
   * - ``gaps``
     - Frame 0 of ``workload`` and frames 0 and 1 of ``narrow`` with gaps of
       1 to 5 cycles after ``eol`` and between the first four pixels of a
       line, in six patterns that change from line to line.
     - Every pixel, its exact timing, and a latency margin of at least 0 for
       every pixel.
     - R2
   * - ``flags``
     - The six frames of ``flags``, in pairs equal but for the flagged
       pixels (0 in one, 1023 in the other). Frames 0 and 1 flag single
       pixels at all 16 tile positions, pairs and clusters. Frames 2 and 3
       (H 64, map page 1) flag three pixels of every third cluster, in all
       four colours with the clear pixel at each corner. Frames 4 and 5
       (H 64, page 0) add whole clusters alone and with flagged clusters
       four pixels to the sides, above and below, or all round.
     - All frames against the model, and each odd frame equal to the one
       before it at every pixel.
     - R3, C2
   * - ``pix_reset``
     - Three pixel resets alone: in mid-frame with a weight write pending
       after an odd number of memory transfers, idle with the last lane of a
       write sampled just after the reset port falls after an even number,
       and in the drain with nothing pending. A frame starts on the fifth,
       sixth and seventh edge after the rise. The pending writes repair two
       words that frame 1 reads, which held wrong data before.
     - Valid outputs on each edge after the fall, retry to a memory read
       during the reset while registers are served, the discarded frames
       (no output, no error), the automatic resend (the next frame is correct
       with no commit), MEMORY, and each word read back and used by a frame.
     - R1, R5, C3, C4
   * - ``ring_reset``
     - Two ring resets alone in mid-frame with foreign traffic on half the
       slots, after an even and an odd number of configuration transfers, the
       second with a weight write pending. Slots are sent on the fifth, sixth
       and seventh edge after the rise.
     - The window, the answers to those three slots (defaults, then a write
       taking effect), every register's default, the frames on both sides of
       the reset with no new commit, lanes staged before the reset written by
       a last lane after it, the pending word (either old or new, never
       mixed) and the first word of the active gain set.
     - R1, R5, R8
   * - ``stream_load``
     - Gain set 1 of ``narrow`` loaded while frame 0 streams with
       back-to-back lines, then gain set 3 and map page 1 of ``edges`` while
       its frame 0 streams with random gaps. Frames repeat until the load is
       complete, then the frame that uses the new set follows.
     - Each word's wait from its posted OK to MEMORY reading 0, against
       ``(H + 3) W + 3`` plus 100 cycles, register reads served and checked
       during every wait, a memory access retried during the wait, the count
       of each response kind, and every pixel.
     - R6
   * - ``commit``
     - Frames 0, 1 and 2 of ``narrow``. SELECT and ENABLE are written between
       frames with a STATUS clear between them, then COMMIT with a ``sof`` on
       the first pixel edge after the ring edge that samples it, then a
       second commit sent while the first transfer is busy, then a frame as
       soon as COMMIT reads not busy.
     - The frames before and right after a commit run wholly on the old
       configuration, the next frame wholly on the new one, and of two
       commits the second is the one that stays.
     - R7
   * - ``defaults``
     - Power-up with no ring write, then the four ``defaults`` frames: a
       scene and three frames of rounding windows.
     - Register defaults, the frames against the model.
     - R8
   * - ``framing``
     - Frame 0 of ``defaults`` with a short line in mid-frame, followed by
       the rest of the frame, with ``eol`` on the first pixel of line 1 and
       with ``eol`` on the ``sof`` pixel, a long line in mid-frame and in the
       last line, an early ``sof`` in mid-frame, in the drain, on the second
       cycle after the last ``eol`` and on the last cycle of the drain, a
       ``sof`` on the first cycle after the drain, a stray pixel when idle
       and in the drain, and a correct frame after each.
     - STATUS bits and their clearing, the abandoned frame's outputs (a
       prefix of the model's frame, none leaving 13 or more cycles after the
       pixel that shows the error), pixels after a short line ignored with
       no further flag, the frame before a ``sof`` just after the drain
       completed, and the next frame.
     - framing rules
   * - ``ring``
     - Register writes and reads, unmapped addresses, 200 foreign slots of
       every kind and hop, a commit followed at once by a COMMIT read, a
       weight read and a weight write behind a streaming frame with 70% of
       the slots full, map and weight words written and read back to back
       while idle and behind a frame, lanes staged for one word before a
       read and before the last lane of another, and memory accesses during
       a pixel reset.
     - Field values, forwarding, unmapped reads as 0, COMMIT busy in the next
       slot after a commit and not busy after a STATUS write of 0, MEMORY
       bits, retries while a memory access is pending and while
       the pixel domain is in reset, the read response in an empty slot and
       its wait, reads from the macro and not the staging register, staged
       lanes written with another word's last lane, the words read back.
     - C5, ring rules
   * - ``random``
     - The four frames of ``narrow`` and the ``tall`` frame (H 72) with
       random gaps, foreign traffic on 30% of the slots, and random register
       reads, weight reads, writes of words of unused gain sets, and map words
       written again with their own data right before a weight write.
     - Every pixel, every response, each word read against what was written,
       and every map word of the loaded pages at the end.
     - mixed traffic

The generator checks that in the ``flags`` frames each of the 49 window
positions takes every one of the five candidates, and that some flagged taps
have none. Frames 2 to 5 carry grey texture, so that the estimates spread and
a wrong replacement value moves the median.

A strip mean is ``(S R[n] + 8192) >> 14``, so a fault in the low bits of the
product shows only when ``S R[n]`` modulo 16384 lies near 8192. Each rounding
window of the ``defaults`` case sets the sum of one strip and colour role so
that this residue is as close below 8192 as any sum of 10-bit taps allows, or
at 8192 or just above it, and makes that strip's estimate the median, so that a
change of the mean by 1 reaches the output. The generator places two windows
for each strip, role, tap count and side, 44 in all, and checks each of them.

========= ================================= ===============================
count n   closest residue below 8192        residue at or above 8192
========= ================================= ===============================
3, 5      none within 16                    none within 16
4, 8      none within 16                    8192
6         none within 16                    8193
9, 13     8188                              8192
10        8190                              8192
11        8189                              8192
========= ================================= ===============================

An increase of a product by 1 therefore never changes a mean, and an increase
by 2 changes one only at count 10.

Figures
-------

The ``workload`` run prints two figures.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - figure
     - definition
   * - ``pixels_per_kilocycle``
     - Output pixels times 1000, over the cycles from the first to the last
       output pixel of each line, inclusive, summed over all lines of both
       frames. A line that leaves without a gap gives 1000.
   * - ``latency_margin_cycles``
     - The least, over all pixels, of three line periods plus 18 less the
       cycles from the pixel's input port cycle to its output port cycle. A
       line period is the number of cycles between the first pixels of two
       consecutive input lines. For the drained lines the block's own lines
       are taken to start one cycle after the last ``eol``, one after
       another.

Readings of the specification
-----------------------------

Where the specification can be read more than one way, the bench takes the
following readings.

- Cycles are counted as for the pixel stream, whose 13 registers give 13
  cycles: a value is taken to enter on the edge that samples it and to leave
  on the edge that samples it downstream. A ring slot sampled on edge N is
  therefore launched on edge N + 1 and leaves on edge N + 2. Reset windows
  are counted in edges on which the block's registers change, so the valid
  outputs launched from the third edge after the fall are 0, and the first
  input is sampled on the fifth edge after the rise.
- The lines drained after the last ``eol`` (at cycle T) are treated as input
  lines whose pixel (H + k, j) entered on cycle T + 1 + kW + j, which puts
  pixel (H + 2, W - 1) on cycle T + 3W as the specification states, so the
  drained outputs follow the same 13-cycle and 14 to 16-cycle rule. With
  back-to-back lines this gives the stated margin of 2 cycles for every pixel.
- An output pixel that needs an input pixel after a gap inside a line must
  wait for it, so no bound of three line periods plus 18 holds for it when the
  gap is longer than 2 cycles. The ``gaps`` run checks the exact timing rule
  for every pixel and counts the latency margin at the pixel's own column,
  without the cycles that the output waits for a late input pixel. Gaps before
  the first pixel of a line need no such allowance.
- A ``sof`` sampled within one pixel cycle after the ring edge that samples a
  COMMIT write must start a frame on the old configuration, since no
  transfer can have completed by then. A ``sof`` after COMMIT reads not busy
  must start one on the new configuration.
- COMMIT bit 0 reads 1 in the slot right after a COMMIT write.
- A frame is open only until its last ``eol``, so a valid pixel without
  ``sof`` in the drain is a stray pixel. It sets STATUS bit 3 and is ignored,
  and the drain completes.
- A ring reset alone sends no transfer, so the next ``sof`` still takes the
  configuration that the pixel domain held before the reset.
- The longest wait of a memory access is ``(H + 3) W + 3`` cycles plus the
  handshake, for which the bench allows 100 pixel cycles, measured from the
  OK of the last lane to the first MEMORY read that shows the write made.
- The last lane of a write sampled less than one pixel cycle after the pixel
  reset port falls may be answered OK or retry. After OK the write must be
  made after the reset. After retry the bench sends the word again. In both
  cases the word is read back and used by the next frame.
- The valid outputs on the first and second edge after the pixel reset port
  falls may still carry pixels of the interrupted frame, and those must be
  correct.
- An abandoned frame may hold back outputs that it would be allowed to send
  before the cut-off. Those that leave must be the model's frame in order
  from pixel (0, 0).
- STATUS bits and their clearing cross from the pixel domain, so the bench
  polls STATUS up to 40 times before it judges. After power-up it waits for
  COMMIT to read not busy and 200 more cycles before the first ``sof``,
  because the specification gives only a typical time for the automatic
  transfer.
- Register reads are compared on the field bits that the address map gives.

Running the bench
-----------------

The sign-off command runs every entry of the ``bench`` table in
``design.json``::

    signoff run signoff/rmsc.toml --only design,bench

For a single run, Verilator builds the bench directly, with models of the
clock-gate and reset-synchroniser cells of the kit::

    verilator --binary --timing --timescale 1ns/1ps --top-module rmsc_tb \
        tests/cells/*.sv RTL_FILES tb/macros/*.sv tb/rmsc_tb.sv
    obj_dir/Vrmsc_tb +test=gaps

``+cases=FOLDER`` reads the cases from another folder, and ``+seed=N`` sets
the ``random`` run's seed.

Own checks
----------

Two scripts check what the bench cannot see. Each prints a line with PASS or
FAIL and exits non-zero on failure.

``scripts/reset_sim.sh`` (``make reset-sim``) simulates the RTL from power-up
in Icarus with four-state values. Its driver, ``tests/rmsc_reset_tb.sv``, uses
our models of the clock gate and the reset-synchroniser flop in
``tests/cells`` and the macro models in ``tb/macros``. The clock-gate model
passes no edge while its latched enable is unknown, so a bank that only an
unknown enable would clock stays unknown instead of taking its reset by chance.
The driver holds both reset ports low for 40 pixel cycles and releases them
together.

- From the third edge after each fall, ``pix_out_valid``, ``pix_out_sof``,
  ``pix_out_eol``, ``ring_out_valid``, ``ring_out_kind`` and ``ring_out_hop``
  are known on every edge, and the valid outputs are 0 up to the fourth edge
  after the rise.
- At the end of the power-up reset every register and net is known, except the
  macros' read data, the held crossing data, which has no reset, and the memory
  ports that carry them. Icarus dumps no arrays, so an unknown array shows in
  the nets that it drives.
- With no ring write, the registers read their defaults, and frame 0 of the
  ``defaults`` case leaves complete and equal to the model's.
- WIDTH, HEIGHT, SELECT and ENABLE are written with other values, the ring
  domain alone is reset, and every register reads its default again (R8).

``scripts/scan_shift_sim.py`` (``make scan-sim``) shifts random patterns
through the scan chains of the final netlist in Icarus, with ``scan_en`` and
``test_mode`` at 1 and both clocks joined, using cell models that Yosys writes
from the kit's Liberty and a latch model of its own for the clock gates. Once
a chain is full, every ``scan_out`` bit is checked after each edge, and the
state of every flop is checked at 16 edges against its place in
``scan_chains.txt``, so that a wrong order in the list shows as well as a
broken chain.

Each script was seen to fail on a wrong input.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - input
     - result
   * - RTL copy without the reset term in the enable of the stage-4 window
       gate
     - FAIL: the bank's registers and the nets that they drive, 1000
       signals, unknown after the power-up reset
   * - RTL copy without the reset term in the enable of the WIDTH gate
     - FAIL: WIDTH reads unknown bits after power-up and 0x80 after the ring
       reset
   * - 37 RTL copies, each without the reset term of one of the 37 clock
       gates whose enable has one
     - FAIL in all 37
   * - final netlist with two neighbouring flops of chain 3 swapped in
       ``scan_chains.txt``
     - FAIL: the two bits wrong in the state of chain 3 at 7 of the 16 edges

Results
-------

Every run passes on the RTL as it stands. The sign-off command's bench check
passes with 5.7 s of simulation for the eleven runs, against a budget of 40 s.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - run
     - seconds
     - notes
   * - ``workload``
     - 1.2 to 2.3
     - 65,536 pixels; ``pixels_per_kilocycle`` 1000, ``latency_margin_cycles`` 2
   * - ``gaps``
     - 0.9 to 1.2
     - least margin 2 cycles without input waits (-10 counted from the first
       pixels of the lines)
   * - ``flags``
     - 0.5
     - 18,432 pixels; the frames of each pair equal at every pixel
   * - ``pix_reset``
     - 0.3
     - the last lane sampled just after the fall is answered OK and written
       after the reset
   * - ``ring_reset``
     - 0.2
     - the write pending over the second reset is lost, which the interface
       allows
   * - ``stream_load``
     - 0.5
     - longest wait 1056 cycles with back-to-back lines (bound 1219 with the
       allowance), 216 with gaps
   * - ``commit``
     - 0.3
     - ``sof`` sampled 0.26 ns after the COMMIT write
   * - ``defaults``
     - 0.1
     - 44 rounding windows
   * - ``framing``
     - 0.4
     - ten abandoned frames, each a correct prefix
   * - ``ring``
     - 0.2
     - memory read answered after 988 cycles behind the stream
   * - ``random``
     - 0.4
     - seed 1; seeds 2 to 13 at ring periods from 3.983 to 4.027 ns also
       pass

With these runs the coverage check reaches all 812 lines and 301 of 302
branches of the RTL. The branch not reached is the ``test_mode`` bypass of
the reset synchroniser, which is 0 in functional operation.

In the sign-off of run clean_c7 (release 1.0) the mutant check passes with
30 of 30 mutants caught over all modules (two more proved equivalent and two
set aside by rule) and 19 of 20 in control logic (one proved equivalent, one
set aside). The rounding windows catch a stuck bit in the carry-save sum of
one strip mean, and the three-pixel clusters of ``flags`` catch a wrong
diagonal-mate choice at window position (6, 5).

One mutant survives (104). It holds the reset at 0 where the enable of the
stage-4 window gate reads it, so the gate's reset term is always 1 and the
gate passes every edge. The bank then takes the unchanged stage-3 registers
on idle cycles, and nothing downstream uses it without its valid bit, so no
output changes (see Metal-only fix rmsc_metal). The four-state reset
simulation passes on it. It fails on the opposite change, a gate without the
reset term, in the table above.

Earlier draws left two survivors in the ring client, which made the pixel
side request the macro again after its acknowledge while the request from
the ring side was still high. The interface now states how many macro
accesses each ring access makes, and the bench compares the macro models'
own counts with it in every idle stretch of the pixel path.

``scripts/reset_sim.sh`` passes in 12 s. ``scripts/scan_shift_sim.py`` passes
on a final netlist of 16 chains, the longest of 455 flops (runs/clean_c3.rst).

Functional ECO rmsc_eco2
------------------------

The ECO's bench is a patch to a copy of ``tb/`` (``eco/rmsc_eco2_bench.patch``),
which ``make eco2-src`` applies together with the RTL patch to
build/rmsc_eco2/src. Release 1.0's bench stays as it is. The patch adds three
things that every run of the copy uses:

- The weight macro models record their latest access, and the bench fails if
  the two weight macros ever differ in it.
- For each output pixel of a CNN-on frame, the weight macros must show a read
  of that pixel's word exactly 10 edges before the pixel leaves (the read is
  in stage 3 and the output register in stage 13). This is the port-level
  form of the rule that a pixel read and a ring grant never share a cycle.
- In the ``eco2_*`` runs, the reads and writes of each weight macro are
  counted from each ``sof`` to the next. A macro must read once for each
  pixel that a CNN-on frame forms and once for each ring read, and write once
  for each ring word written. Ring accesses count in the frame in which they
  reach the macros. Frames with a pixel reset in them are listed and not
  judged.

Edge N is the ring edge that samples a weight read or a write's last lane.
The bench holds each access to the bounds of the Lowan-RMSC interface,
Memory handshake timing: macros reached before edge N + 3, a read answered
in the slot sampled on edge N + 5, and MEMORY clear by edge N + 8 after a
write.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - checks
   * - ``eco2_cnn_off``
     - CNN-off frames (frame 3 of the ``narrow`` case, 64 x 16) with
       back-to-back lines and the least blanking, no ring access. No read at
       either weight macro from one ``sof`` to the next, and every pixel equal
       to the model. ``+frames=N`` sets the count (4).
   * - ``eco2_ring_off``
     - Gain set 1 is loaded with other words first. Over four CNN-off frames,
       between line 3 and line H - 3, all 16 words of set 1 are written and 32
       lanes read back, each access within the bounds, the data equal to what
       was written, and each frame's macro reads equal to the ring reads taken.
   * - ``eco2_cnn_on_next``
     - The next frame has the CNN on with gain set 1, and every pixel equals
       the model. The old words of set 1 would give other pixels.
   * - ``eco2_commit_wait``
     - Five rounds. A COMMIT that turns the CNN on leaves in the slot behind a
       weight write's last lane, and a second write sampled before the next
       ``sof`` reaches the macros after it. In the CNN-on frame a ring access
       is timed to be ready on the edge of the first CNN-on read, one edge
       before it or one after. The first pixel keeps its read, and the access
       takes the next free edge, which with no gap after that pixel is after
       the frame's last read. Every word reads back right.
   * - ``eco2_reset_wait``
     - Each reset alone in a CNN-off frame. ``pix_rst_n`` falls just before the
       grant of a waiting write: no weight access from the third edge after
       the fall to the fifth after the rise, and the write made once, on the
       sixth. A read on the first ring edge after the pixel domain leaves
       reset is answered retry and is taken six ring cycles later.
       ``ring_rst_n`` falls just after a last lane is sampled: the write
       reaches the macros once before the client drops it and is never made
       again, and a read on the first accepted edge after the reset is taken
       at once.

The sign-off command runs the five as one entry of the ``bench`` table in
``eco/rmsc_eco2.json``, because it takes at most 12 entries and release 1.0
has 11. Each run prints its own result line.

On the patched copy every run passes, release 1.0's eleven included, with
4.3 s of simulation against the budget of 40 s (``signoff run
signoff/rmsc_eco2.toml --only design,bench``). The worst figures, at a ring
period of 4.014 ns:

==================================== ============== ================
figure                               measured       bound
==================================== ============== ================
macros reached after edge N          1.981 ring     before edge N + 3
                                     cycles
read answered                        5 ring cycles  5
MEMORY clear after a last lane       7 ring cycles  8
==================================== ============== ================

No access was answered retry. At seven ring periods from 3.983 to 4.027 ns
the list also passed, with the latest macro access 2.003 ring cycles after
edge N at 3.987 ns. The wait of 8 ring cycles after a write was never seen.

Coverage and mutants on the patched copy equal release 1.0's: 812 of 812
lines and 301 of 302 branches, 30 of 30 mutants caught over all modules and
19 of 20 in control logic, with survivor 104 as above. The draw hit none of
the changed lines, so two mutants of them were built by hand. Blocking the
grant on ``s3_valid`` alone fails ``eco2_ring_off`` (accesses about 256 ring
cycles late), and removing the pixel-read term from the grant fails
``eco2_commit_wait`` (the first pixel takes the ring's word).

The bench patch on release 1.0's RTL fails, as it must: ``eco2_cnn_off``
counts 1024 reads at each weight macro between the ``sof`` edges 162 and 1409
where it expects none, and the list fails 1,259 checks, with only
``eco2_cnn_on_next`` passing.

Not covered: a CNN-off frame 4096 pixels wide (the frames are 64 wide), a
commit that turns the CNN off while an access waits in a CNN-on frame, a ring
reset with a read waiting, and CNN-off frames with gaps, foreign ring
traffic or the flag map.

Metal-only fix rmsc_metal
-------------------------

In ``rmsc_metal`` a memory read's response leaves only once the ring client
has seen the synchronised acknowledge fall, so the response moves from the
slot sampled on edge N + 5 to the one sampled on edge N + 7, and an access
that arrives while MEMORY reads 0 is never answered retry because of the
memory channel (Lowan-RMSC interface, Memory accesses and Memory handshake
timing). The bench is a third patch to the copy of ``tb/``
(``eco/rmsc_metal_bench.patch``), which ``make metal-src`` applies after the
``rmsc_eco2`` patches to build/rmsc_metal/src. It changes four things that
every run of the copy uses:

- The read bound of the timed weight accesses is 7 ring cycles, counted from
  the request's slot to the slot that leaves with the response, in place of
  the 5 of ``rmsc_eco2``. The macro and MEMORY bounds stay as they were.
- The ring master can send a request in the slot of a given ring edge, ahead
  of its queue, so that an access can be placed a chosen number of slots after
  a response.
- A list of runs may start with a release run, and the runs after it go on
  from the state that it leaves. This puts the new runs into the 12 entries
  of ``eco/rmsc_metal.json`` at other ring periods.
- The check that the macros are reached within one ring and four pixel
  cycles compares edge times with half a picosecond for rounding. At 3.988 ns
  a ring edge can fall exactly on a pixel edge, the access then lands exactly
  on the bound, and a draft of the patch failed on 2.003 against 2.003.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - checks
   * - ``metal_next_access``
     - A probe read on an empty ring measures the response's slot at the
       present phase of the clocks. The next read then has a memory access
       placed 0 to 8 ring cycles after the slot behind its response, and a
       MEMORY read in the slot right behind the response. The access is a
       weight read, a map read, a write to a lane below the last, or a
       last-lane write, so 36 placements. Every access must be taken, with the
       data read or written right, and MEMORY must read 0. A trial whose
       response moved off the planned slot is repeated.
   * - ``metal_phase``
     - 64 timed weight reads, with a map read and a weight write after some
       of them. Before each read the bench waits for the phase bin (an eighth
       of a pixel cycle, from the ring edge to the pixel edge before it) that
       has had the fewest reads. Each access is held to the bounds, none may
       be answered retry, and at a ring period off 4 ns every bin must be
       met.
   * - ``metal_reset_wait``
     - Ten pixel resets alone, entering 4 to 22 pixel edges after the macros
       take a read, every second one with a CNN-off frame stopped in
       mid-frame. The read must be answered OK with the data read before the
       reset, within the read bound unless the macros are read again, which
       may only happen on the sixth edge after the release. No weight access
       may be made from the third edge after the fall to the fifth after the
       rise. A read on the first ring edge after the pixel domain leaves reset
       must be answered retry, and is then sent again until taken. Three ring
       resets alone, entering on the edge of the response's slot or one or
       two edges before it, while a CNN-off frame streams. The read must get
       no response, the macros must have read it once, MEMORY must read 0, and
       a read on the first accepted edge must be taken at once and answered
       within the bound.

The 12 entries keep every run of the ``rmsc_eco2`` bench with its own ring
period. ``metal_phase`` follows ``pix_reset`` (4.021 ns), ``ring_reset``
(3.987 ns), ``defaults`` (4.000 ns) and ``random`` (3.993 ns), and the three
new runs follow the five ``eco2_*`` runs at 4.013 ns.

Results
~~~~~~~

``signoff run signoff/rmsc_metal.toml --only lock,design,bench -j 4 --out
build/signoff/metal_bench`` passes after ``make metal-src``: 12 of 12 runs,
with 2.8 s of simulation against the budget of 40 s. The ring periods applied
are 3.988, 3.994, 4.000, 4.014 and 4.022 ns, since half periods are whole
picoseconds. Figures from that run:

============================================ ================== ===========
figure                                       measured           bound
============================================ ================== ===========
accesses placed after a read response        36 of 36 taken,    every one
                                             none off its slot  taken
read answered (``metal_phase``, 5 periods)   6 to 7 ring cycles 7
phase bins met at the four moving periods    8 of 8, 8 reads    8
                                             each
macros reached after edge N                  1.995 ring cycles  1.997
                                             (4.014 ns)
MEMORY clear after a last lane               7 ring cycles      8
accesses answered retry after MEMORY read 0  0                  0
============================================ ================== ===========

A wait of 6 ring cycles was seen only at 4.022 ns, with the ring edge 0.875 to
1.000 ns after a pixel edge. At 4.000 ns all 64 reads fall in one bin (0.750
to 0.875 ns) and take 7.

The pixel resets of ``metal_reset_wait`` gave the following, at 4.014 ns:

====================================== ====================== ==============
pixel logic in reset from              read answered after    macro reads
====================================== ====================== ==============
pixel edge 4 after the macro read      19 ring cycles         2, the second
                                                              on the sixth
                                                              edge after the
                                                              release
pixel edges 6 and 8                    5                      1
pixel edges 10 and 12                  6                      1
pixel edges 14 to 22                   7                      1
====================================== ====================== ==============

At 4 edges the reset cleared the acknowledge before the client had seen it,
and the read was made again after the reset. From 6 to 12 edges the reset
cleared an acknowledge that the client had already seen, and the response
left earlier than without the reset. The read on the first ring edge after
the pixel domain left reset was answered retry in all ten trials. The ring
resets entering 5, 6 and 7 edges after the read's slot each left the read
without a response after one macro read, and the read on the first accepted
edge was taken and answered in 7 ring cycles.

The bench patch on the ``rmsc_eco2`` RTL fails, as it must. The copy in
build/metal_bench_check/eco2_src holds the ``rmsc_eco2`` patches and this
bench patch without the RTL fix, and was built with Verilator as in Running
the bench and run as::

    build/metal_bench_check/eco2_bin/obj/Vrmsc_tb +test=metal_next_access \
        +ring_ns=4.013 +period_ns=1.0 +cases=build/metal_bench_check/eco2_src/tests/cases

The response leaves in the slot sampled on edge N + 5 there, and an access in
the next slot is answered retry for each of the four kinds::

    ERROR ... weight read 0 ring cycles after the read response (slot 307, response in slot 306): retry, expected it taken
    ERROR ... map read 0 ring cycles after the read response (slot 572, response in slot 571): retry, expected it taken
    ERROR ... lane write 0 ring cycles after the read response (slot 837, response in slot 836): retry, expected it taken
    ERROR ... last-lane write 0 ring cycles after the read response (slot 1077, response in slot 1076): retry, expected it taken
    BENCH FAIL: 4 errors

``metal_phase``, ``metal_reset_wait`` and the five ``eco2_*`` runs pass on that
RTL, because their bounds and outcomes hold there too, so only
``metal_next_access`` tells the two levels apart.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/rmsc_metal.toml --only
lock,design,bench,coverage,mutants -j 4 --out build/signoff/metal_mutants``
passes. Coverage reaches 812 of 812 lines and 301 of 302 branches, the
missing one being the ``test_mode`` bypass of the reset synchroniser as
before. The mutant check catches 30 of 30 over all modules (2 proved
equivalent, 2 set aside) and 20 of 20 in control logic (1 proved equivalent, 2
set aside). Mutants 1, 23, 104 and 108 were set aside by the command's rule
and redrawn. The draw hit no mutant of the changed line. Removing its new
term gives the ``rmsc_eco2`` RTL, which fails ``metal_next_access`` as shown
above.

Mutant 104 (``rmsc_window.sv`` line 262, ``rst_n`` stuck at 0 in ``~rst_n``,
in the enable of ``u_window.u_s4_gate``) was set aside in that run, but it was
a survivor in an earlier run of the same draw on a draft of this bench
(build/signoff/metal_probe), so its verdict depends on whether the command's
analysis finishes. No run can catch it. With the reset term held at 1 the
gate passes every edge, and the stage-4 bank takes the stage-3 registers on
idle cycles as well. Those registers change only on a valid pixel or in
reset, so the bank holds what it would have held, except that its tile
position reads (0, 0) rather than none between a reset and the first pixel.
Every stage after it loads only on ``s4_valid``. We checked this in a copy of
the bench (build/metal_bench_check/m104) that runs a second instance of the
design with line 262 changed, under renamed modules, beside ``dut`` and
compares every output port on every edge of its clock. Over all 12 entries,
from a start of zeros and from a start of ones, 421,816 pixel and 105,388
ring edges gave no difference. The four-state reset simulation also passes on
this change (``scripts/reset_sim.sh`` with ``RTL_FILES`` pointed at the
changed copy), because the open gate still resets the bank.

Not run or not covered:

- gatesim on the patched bench, since no ``rmsc_metal`` netlist was built for
  these runs.
- The lockstep comparison used a draft of the bench, before the phase
  targeting and the half-picosecond comparison, under which two runs failed
  their own checks. From a start of ones every run failed the bench's check of
  the power-up reset window on pixel cycle 4, for both instances alike.
- The changed line's term stuck at 0 was not built by hand. It would leave
  every memory read without a response.
- A read that waits behind a CNN-on frame when a reset comes, pixel resets
  entering more than 22 pixel edges after the macro read, and ring resets
  with foreign traffic on the ring.

Second metal-only fix rmsc_metal2
---------------------------------

In ``rmsc_metal2`` COMMIT reads busy while a COMMIT, a STATUS clear or the
automatic transfer waits to start, and a transfer of STATUS clears alone
changes no configuration that the pixel domain holds (Lowan-RMSC interface,
Configuration transfer and Resets). The bench is a fourth patch (``eco/rmsc_metal2_bench.patch``),
which ``make metal2-src`` applies after the ``rmsc_eco2`` and ``rmsc_metal``
patches to build/rmsc_metal2/src. It adds the case ``wide`` (two 128 x 20
frames with SELECT 0x12, the first with ENABLE 3 and the second with ENABLE
1), written by ``model/gen_cases.py`` like the others, and three runs, which
follow the ``metal_*`` runs in the last entry of ``eco/rmsc_metal2.json``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - checks
   * - ``metal2_status_clear``
     - Six trials each set STATUS bit 3 with a stray pixel and plan a STATUS
       write of 0xF on ring edge N. COMMIT and STATUS reads fill the 24
       slots after it, in turn, COMMIT twice for each STATUS, or COMMIT in
       the first seven slots. In three trials a COMMIT is sampled one to
       three slots before the write, so the clear waits behind a transfer.
       COMMIT must read busy in slot N + 1 and never again once it has read
       not busy, and it must read not busy from N + 7 with the write alone
       or 13 slots after a COMMIT ahead of it. STATUS must read 0 in every
       slot after the first not-busy COMMIT read. The run then commits the
       ``wide`` case and resets the pixel domain alone five times for 60
       pixel cycles, with the STATUS write sampled ten and three ring
       cycles before the release, on the first ring edge after it, and on
       the first and second ring edges after the first accepted pixel edge.
       COMMIT is read in the 32 slots after the write and must stay busy
       until the configuration is held. Once the first not-busy answer is
       back, frame 0 of ``wide`` is sent, every pixel is checked against
       the model, and STATUS must read 0 after it.
   * - ``metal2_ring_reset_clear``
     - The registers are written to WIDTH 128, HEIGHT 20, SELECT 0x12 and
       ENABLE 3 and committed, and a ``wide`` frame is checked. Three ring
       resets alone follow, each after a stray pixel has set STATUS bit 3:
       one when idle, one in mid-frame with the STATUS write on the first
       accepted edge, and one with a committed ENABLE 1 copy still pending.
       From the fifth ring edge after the rise STATUS must read 0x8 and the
       ring registers their defaults. Each STATUS clear is judged as in
       ``metal2_status_clear``, the frame in flight must stay correct, and
       the next frame after the minimum blanking must be formed on the
       configuration held before the reset, every pixel equal to the model,
       with STATUS 0 after it.
   * - ``metal2_reset_clear``
     - Frame 0 of ``wide`` is committed, and the pixel domain is reset alone
       five times: without a STATUS write, with a write of 0xF sampled
       1.4 ns before the fall of a 9 ns reset, 28 ns after the fall of a
       32 ns reset, and on the last ring edge before and the first after
       the first accepted edge F. A ``wide`` frame follows each with its
       ``sof`` sampled on edge F + 16. Every pixel must leave the block equal
       to the model on the committed copy, and STATUS must read 0 after it.
       Four trials then cut a transfer, a COMMIT in two and a STATUS clear
       in two, sampled on ring edge N: ``pix_rst_n`` is low for one pixel
       cycle, so the pixel logic is in reset from just after edge N + 5,
       where the ring side drops the request, up to F, before edge N + 6,
       and no ring edge samples the reset. On edge N + 6 the ring side sees
       the acknowledge low and the pixel domain ready without a
       configuration, so in that slot only the waiting automatic transfer
       keeps COMMIT busy. COMMIT is read in the 32 slots after the write,
       must read busy in the first and never again once it has read not
       busy, and a ``wide`` frame sent on that answer must be formed on the
       committed copy. Both ends of the reset lie 0.25 ns or more from a
       ring edge, and the trials find their phases from the drift of the
       ring period against the pixel clock.

Results
~~~~~~~

The bench was built with Verilator as in Running the bench, on the triply
patched copy and on three others: the ``rmsc_metal`` copy with the new bench
patch, the triply patched copy with ``automatic_transfer`` taken out of the
COMMIT read by hand, and the triply patched copy whose pixel side takes the
configuration only from a transfer with ``hold_take_config`` set. All 12
entries of ``eco/rmsc_metal2.json`` pass on the triply patched copy (3.4 s
of simulation), and all 12 of ``eco/rmsc_metal.json`` pass on the
``rmsc_metal`` copy with the new bench patch (2.7 s), so the patch changes
nothing that the earlier runs use.

On the ``rmsc_metal`` copy the new runs fail. The last entry gives 20
errors in ``metal2_status_clear`` and 17 in ``metal2_ring_reset_clear``,
then stops on the watchdog in ``metal2_reset_clear``, whose STATUS-clear
trials read COMMIT not busy in the slot after the write::

    status clear trial 0: COMMIT reads not busy on ring edge 29, the slot after the STATUS write
    STATUS clear after the idle ring reset: COMMIT reads not busy on ring edge 1953, the slot after the STATUS write
    after the idle ring reset: 0 of 2560 pixels of case frame 0 left the block

The second frame was checked against W 64, so line 0 gave a long-line error
and no pixel left. On the copy without the waiting automatic transfer in the
COMMIT read, every entry passes but the last, which fails the four cut
trials of ``metal2_reset_clear`` (4 errors)::

    COMMIT cut by a one-cycle pixel reset, trial 0: COMMIT reads busy on ring edge 30423, after it read not busy on edge 30422 (5 such reads)

The frame check alone does not catch this, since the automatic transfer
arrives before the ``sof``. The pixel-reset trials of
``metal2_status_clear`` do not catch it either, since a clear's transfer
that reaches a pixel domain without a configuration brings it, and no
automatic transfer follows. With the fix COMMIT reads busy without a break,
up to N + 14, N + 8, N + 6, N + 6 and N + 11 at positions 0 to 4 of
``metal2_status_clear``, and up to N + 12 in each cut trial.

``metal2_reset_clear`` fails on the copy whose pixel side takes the
configuration only from a transfer with ``hold_take_config`` set, at the
clear before the fall, the clear during the reset and the clear on
the last ring edge before F (3 errors in the last entry; the cut trials
pass there)::

    STATUS clear 1.4 ns before a 9 ns pixel reset: frame with its sof on F + 16 (pixel edge 7861) not formed, 0 of 2560 pixels left the block; the committed copy must be held from F + 15

With the mend every entry passes. The clear on the first ring edge after F
passes on both copies, since in simulation the ready flag's synchroniser
takes the rise on that same edge, so the clear's transfer and the automatic
one start together. A late resolution of that synchroniser, which would
start the clear's transfer first, cannot be reached by the zero-delay bench.
The run checks the ``sof`` on F + 16 alone and does not measure the edge on
which the configuration is taken. A probe build (not part of the bench)
read it on F + 12 without a STATUS write and on F + 0, F + 0, F + 8 and
F + 13 for the four clears with the mend. The cut trials need a ring
period that drifts against the pixel clock: at exactly 4.000 ns three of
the four find no phase and fail, so the entry runs at 4.013 ns. They cover
one-cycle resets alone, and a late resolution of the synchronisers near a
clock edge, which could give a one-slot gap in silicon, is outside what
the bench can show.

Regenerating every case with ``model/gen_cases.py`` in a patched copy
rewrote ``wide`` and the six earlier cases byte for byte.

The full sign-off of ``rmsc_metal2`` in run clean_c14 (``signoff run
signoff/rmsc_metal2.toml -j 8 --record``) passes. The bench took 16 of 16
items, coverage
reaches 813 of 813 lines and 301 of 302 branches (the ``test_mode`` bypass
of the reset synchroniser, as before), and the mutant check catches 30 of 30
over all modules (2 proved equivalent, 2 set aside) and 19 of 20 in control
logic (1 proved equivalent, 1 set aside). The survivor is mutant 104 in
``rmsc_window.sv`` line 262, which no run can catch (see Metal-only fix
rmsc_metal, Coverage and mutants); its verdict depends on whether the
command's analysis finishes, as in the earlier level. The draw hit two
mutants of ``rmsc_config.sv`` (``~transfer_start`` stuck at 0 in the logic of
``commit_waiting``, and ``cfg_ack`` inverted), both caught, and none of the
changed lines.

The same run also ran the 12
entries on the synthesised and the final netlist (``gatesim``, 24 of 24),
proved the final netlist equal to the triply patched RTL's synthesis
(``equiv``, 6 of 6, the spare flop matched to ``hold_take_config``) and
passed ``rtl`` (6 of 6).
