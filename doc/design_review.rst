Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and who were given only the requirements and the plan. They worked concrete
cases through it and reported the faults that they could show. Faults R1 to
R8 were fixed in the plan before design work began.

A second reading of the plan and the requirements later added cases C1 to C5.
Their fixes stand in the first specification and interface specification
(commit a7d6888, 2026-12-20 16:12), which also holds the first RTL: the
top-level ports, the reset synchroniser, the clock gate and the macro
wrappers. The units' RTL followed at commit e9920d1 (17:43). C2 to C5 were
therefore fixed in the plan before the RTL that they concern was written. C1
was not: its fix is the reset synchroniser itself, so the plan and that RTL
changed in the same commit. Two of the fixes were completed in the interface
specification after the units' RTL, at commit 30c4fd4 (17:50). For C3, a
``sof`` that arrives while no configuration is held abandons an open frame
without an error. For C4, a memory access can still be answered retry for up
to two ring cycles after MEMORY reads 0.

Each fault has a test or run that covers it. The bench runs are described in
the Runs section of Lowan-RMSC verification.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - With toggle handshakes and synchronous resets, a reset of one domain
       alone puts the two sides out of step. After an odd number of
       transfers a ring reset makes the pixel side see a new transfer and load
       defaults, and a pixel reset during a pending weight write lets the ring
       side answer OK for a write that never happens.
     - Four-phase request and acknowledge with idle levels equal to the reset
       values. Held data has no reset. The pixel side acts only while its
       synchronised request is high, and each side ignores a level change it
       is not waiting for.
     - Bench runs ``pix_reset`` and ``ring_reset``: each domain reset alone,
       idle and with a write pending, after odd and even numbers of
       transfers, with the response kinds, the word read back and the next
       frame's configuration checked.
   * - R2
     - high
     - Shifting the window on idle cycles after ``eol`` puts a dummy column
       into it when the next line starts with a gap, so outputs 0 to 3 of the
       line are wrong. Not shifting instead makes the old outputs wait for new
       pixels and breaks the latency bound for gaps over three cycles.
     - The window shifts only on valid pixels. The last three outputs of a line
       are formed in the three cycles after ``eol`` from the window with a
       column offset of 1 to 3.
     - Bench run ``gaps`` at W = 64 and 4096 with gaps of 1 to 5 cycles
       around the first pixels of a line, every pixel compared and the latency
       margin checked.
   * - R3
     - high
     - A flagged centre pixel at a native position reached the CNN raw, so its
       output moved with the flagged value although flagged pixels must always
       be interpolated.
     - Every flagged tap is replaced by an unflagged tap of the same colour by
       a stated rule, once, at stage 4, ahead of both the estimates and the
       CNN (see C2).
     - Bench run ``flags``: a frame with flagged pixels at all 16 tile
       positions, run with the flagged values at 0 and at 1023; the outputs
       must be equal.
   * - R4
     - high
     - The kit update bans every AOI and OAI cell that the platform allows.
       Their xp5 twins are about 9 ps slower, and the extra M1 to M4
       capacitance costs about 1 ps a gate, so a path frozen at +20 ps ends
       near -18 ps before repair.
     - The project keeps its own don't-use list. A trial ECO on the first
       routed database sets the frozen setup target, and SLVT is kept under
       20% for Vt headroom.
     - Trial ECO timing run on the first routed database (runs/, trial for
       the kit update): it cost 86 ps, behind the fanout of the stage-4
       tile-position registers, which the stage-4 parity copies then
       removed; the trial is repeated on each new routed database.
   * - R5
     - medium
     - With two-flop synchronous reset synchronisers the valid outputs fall
       three edges after the reset port does, the ring takes slots for 12 ns
       after ``ring_rst_n`` falls, and a transfer in the first cycle after
       release is lost.
     - Reset synchronisers with asynchronous assertion and synchronous
       release, followed by two plain flops (see C1), and reset windows
       stated in edges of each domain's clock.
     - Bench runs ``pix_reset`` and ``ring_reset``: valid outputs at each edge
       after assertion, and a ``sof`` or ring slot on each of the first edges
       after release, against the interface specification.
   * - R6
     - medium
     - With back-to-back lines the weight macros are read on every shift, so
       a ring write waits up to a frame while the client answers retry to
       every request, registers included.
     - Weight reads only for outputs that are formed, posted memory writes,
       register accesses never blocked, and the longest wait stated.
     - Bench run ``stream_load``: a gain set and a map page loaded while
       streaming with back-to-back lines and with gaps, every response and
       wait recorded and every pixel compared.
   * - R7
     - medium
     - Gain set and map page crossed in separate handshakes, so a ``sof``
       between them started a frame with the new set and the old page.
     - A commit register. The whole configuration crosses in one transfer and
       becomes active at the first ``sof`` after the transfer has completed.
     - Bench run ``commit``: ``sof`` forced between register handshakes and
       right after a commit.
   * - R8
     - medium
     - A clock-gated configuration bank with a synchronous reset sees no edge
       during reset, so it stays unknown at power-up and keeps old values
       after a ring reset.
     - Every clock gate's enable includes its domain's synchronised reset.
     - The four-state Icarus reset run, bench run ``defaults`` from power-up
       with no ring writes, and ``ring_reset`` with reads of the defaults.
   * - C1
     - high
     - The asynchronously asserted output of the reset synchroniser fed the
       synchronous resets and gate enables directly. If ``ring_rst_n`` falls
       just before an edge, some flops of a forwarded slot can reset and
       others not, so a forwarded write leaves with hop 0 and address 0.
       Zero-delay simulation resets all flops together and shows nothing.
     - Two plain flops after the asynchronous pair, whose output alone drives
       resets and gate enables. The reset windows were restated: reset from
       the third edge after the fall, release on the fifth edge after the
       rise.
     - Crossing check ``reset`` scheme in sign-off; bench runs ``pix_reset``
       and ``ring_reset`` check the stated edges.
   * - C2
     - high
     - Flagged taps were replaced only in the CNN's copy, so the estimates
       still averaged raw phase-detect values. A flat field at 400 with two
       flagged taps at 200 gave 300 instead of 400.
     - Flagged taps are replaced once, at a new stage 4, for both paths. The
       flags stay with the taps for the gradients. The pipeline grows from 12
       to 13 stages of the 15 allowed.
     - Bench run ``flags`` (flagged values at 0 and 1023 give equal outputs
       at every pixel, not only at flagged positions).
   * - C3
     - medium
     - After a pixel-only reset the pending and active copies were at their
       defaults, and the ring side resent them only later, so the first frame
       ran silently on default width, gain set and page.
     - A configuration-valid flag in the pixel domain, cleared by reset and set
       by a transfer. While it is low the ring side resends the committed copy
       by itself, memory accesses are answered retry, and a frame whose
       ``sof`` arrives is discarded.
     - Bench run ``pix_reset``: ``sof`` on each of the first edges after the
       reset window, the discarded frames and the first correct frame
       checked.
   * - C4
     - medium
     - A posted weight write that had been answered OK was lost when the pixel
       domain was reset before the macro was written, and the client could
       then answer retry to every later memory access.
     - The ring side keeps the word, the address and the pending flag until
       the pixel side reports the macro written, and the pixel side makes the
       write again after its reset.
     - Bench run ``pix_reset``: pixel reset during a pending write, then the
       word read back and a frame that uses it.
   * - C5
     - medium
     - The two instances answer with the same kind, hop and address, so the
       master could take one instance's read data for the other's.
     - A response leaves its client with hop 0, and every client increments
       the hop of a response that it forwards, so the master counts the
       clients between sender and itself.
     - Bench run ``ring``: own responses leave with hop 0, forwarded responses
       with hop plus 1.

Review of the rmsc_eco2 change
------------------------------

After release 1.0 the weight memory was made idle in CNN-off frames, as the
functional ECO ``rmsc_eco2`` on the signed-off ``rmsc_eco`` database. Its
plan was reviewed against the requirements and the released RTL, bench and
ECO notes, in ordinary operation, at limits and mode changes, and against
the budgets and the ECO method.

No fault was found in the RTL change itself. CNN-on frames are unchanged
cycle for cycle, a ring access and a pixel read never reach the weight
macros in the same cycle, resets act as in release 1.0, the qualified
crossing is kept, and equivalence can match register by register. The
interface specification gives this behaviour (Weight reads in rmsc_eco2,
Memory handshake timing and Resets). Besides the runs in the table, three
runs of the patched bench cover it. The bench patch
(eco/rmsc_eco2_bench.patch) is applied with the RTL patch to the copy that
signoff/rmsc_eco2.toml runs.

- ``eco2_cnn_on_next``: the CNN-on frame after the CNN-off frames in which
  gain set 1 was rewritten. Every pixel equals the model on the new words.
- ``eco2_commit_wait``: a commit that turns the CNN on, with a weight access
  ready on the edge of the first CNN-on read, one edge before it or one after.
  The pixel reads first, and the access takes the next free cycle.
- ``eco2_reset_wait``: each reset alone with a weight access waiting in a
  CNN-off frame, and a memory access on the first accepted edge after each
  reset.

The runs and their results are given in Lowan-RMSC verification, Functional
ECO rmsc_eco2.

Four faults in the method and the targets were found and fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - medium
     - Repair by sizing grows a cell in place, and the legaliser moves a grown
       cell that has no free site beside it. The kit-update ECO moved two
       flip-flops by one site in this way. A target of no start cell moved
       then fails, and replacing the edited gate by a wider one fails it too.
     - The edit only adds cells. One AND2 of ``s3_valid`` and
       ``s3_cnn_enable`` drives the pins that ``s3_valid`` drove in the
       weight chip enable and the grant. Repair uses threshold-voltage swaps
       and buffers, and sizes a cell only where the larger cell fits without
       moving a neighbour.
     - Sign-off's ``[frozen]`` comparison with placement kept (goal
       ``eco2_cells_moved``, at most 0), and the ECO's own cells-in-place
       check (``make check-eco2``), both on the routed ``rmsc_eco2``. Run
       clean_c8: both pass, 0 cells moved and 65,788 of 65,788 in place.
       The edit added an OR2 (both registers drive QN) and a clone of one
       NAND2 that the grant shares with a clock-gate enable, and resized
       nothing.
   * - E2
     - medium
     - Sign-off counts each macro at its fixed power, and its workload has
       the CNN on in every frame. Its power figure therefore cannot change
       with this ECO, the bench's activity has no CNN-off cycle, and a stated
       saving of 12 mW would rest on no run.
     - The macros' part is estimated as 12 mW times the share of a CNN-off
       frame's cycles that used to read, with that assumption written down.
       The logic's part comes from the activity of a CNN-off bench run on
       both databases.
     - Power runs of ``rmsc_eco`` and ``rmsc_eco2`` on the activity of a
       CNN-off bench run, recorded with the activity's source beside the
       estimate (run record, power and static drop on the bench's
       activity). On the clean_c8 databases the logic's part is 0.18 mW at
       SS (51.04 against 50.86 mW), and the macros' part is estimated at
       12 mW x 1,024 / 1,247 = 9.85 mW.
   * - E3
     - low
     - The macro models count every enabled read, ring reads included. The
       ``random`` run makes ring weight reads during CNN-off frames, which
       the ECO grants at once, so a raw count of zero fails on a correct
       design. The existing count checks judge only idle stretches of the
       pixel path.
     - In a CNN-off frame the weight reads must equal the ring reads that
       reach the macros, counted from its ``sof`` to the next (zero without
       ring accesses).
     - Runs ``eco2_cnn_off`` (CNN-off frames, no weight read from one
       ``sof`` to the next) and ``eco2_ring_off`` (ring weight writes and
       reads in the middle of a CNN-off frame, each within the bound of the
       interface specification, weight reads equal to the ring reads) of the
       patched bench, with a count checkpoint at each ``sof``. Both pass
       in run clean_c8's sign-off and fail on release 1.0's RTL.
   * - E4
     - low
     - The kit update's incremental route changed the wires of 593 nets for
       318 edited ones, so the edited nets are not the only ones routed
       again, and timing taken in the editing session misses the
       neighbours.
     - The rerouted-net count is expected to exceed the edited nets. Timing
       before and after is taken on the routed and extracted ECO, as the kit
       update's fix stage does.
     - The ECO's timing table at SS, TT and FF in ``func`` and ``shift``,
       before the change and on the routed and extracted ``rmsc_eco2``
       (``make eco2-timing``), and sign-off's ``nets_rerouted`` (goal
       ``eco_nets_rerouted``) beside the count of edited nets. Run
       clean_c8: 106 nets rerouted for 7 edited, and SS setup +14.7 ps on
       the routed ECO against +16.3 ps in the session (Kit-update ECO,
       Functional ECO).

Review of the rmsc_spare and rmsc_metal plan
--------------------------------------------

After release 1.1 spare cells are added to the tape-out database
(``rmsc_spare``) and a first fix is made in metal alone (``rmsc_metal``).
The plan was reviewed against the requirements, the ring client's RTL, the
interface and ECO notes, the ``rmsc_eco2`` configuration and run record,
and sign-off's notes on ``[frozen]`` and ECOs. It found the RTL fix sound.
Its figure for the earliest response, edge N + 9, is one edge later than
the RTL gives under the interface specification's own edge numbering: the
response is driven on edge N + 8 at the latest, and the next access is
taken one edge after it (Memory handshake timing, checked by a directed
simulation over 80 clock phases and by the bench run ``metal_phase``).

Five faults in the method were found and fixed in the plan. Run clean_c10
(runs/clean_c10.rst) built both levels and made the runs that cover S1, S2,
S3 in part and S5; run clean_c11 (runs/clean_c11.rst) rebuilt all five
levels from an empty folder and covers S2 (``frozen`` passes on the metal level)
and S3 in part; run clean_c14 covers S4 on the second fix's level.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - high
     - Databases are not committed, so the fix's base-layer comparison runs
       against a rebuilt ``rmsc_spare``, and the flow has once placed one
       cell in another orientation from the same inputs. A rebuild can
       differ from the released masks while the fix still reads as
       metal-only.
     - A committed fingerprint of the tape-out database's base layers
       (master, place and orientation of every instance, fill included),
       against which ``make signoff`` checks the rebuilt ``rmsc_spare`` and
       ``rmsc_metal``.
     - ``make check-fingerprint`` and ``check-fingerprint-metal``
       (``scripts/base_fingerprint.py``), seen to fail on a database with
       one flop and one filler flipped (runs/own_checks_spare.rst). The
       fingerprint was written from run clean_c10's ``rmsc_spare`` (197,216
       instances, fill included), and both checks passed there with 0
       differences.
   * - S2
     - high
     - The incremental route rewired 106 nets for 7 edited ones in
       ``rmsc_eco2``, and the repair stage swaps threshold voltages. A
       neighbour of the fix that loses its few ps could then be mended by
       nothing that a metal-only change allows.
     - The fix's own route holds every other net's wiring as special wiring
       and routes only the edited nets (``eco/held_route.py``), the layers
       that the fix leaves alone are named under ``[frozen]`` ``layers``,
       and there is no repair stage.
     - Sign-off's ``frozen`` (base layers and layers) and nets-rerouted
       figure on ``rmsc_metal``, the timing table before and after, and
       ``make check-masks`` (run clean_c11). The held route's session does
       not report every rule against held wires (four corner-spacing
       markers found only by sign-off in run clean_c10, where an
       incremental route mended them and moved a clock root net's via on
       M6). Each round's spliced database is now checked afresh
       (``eco/held_check.tcl``); a marker releases the held signal net that
       it names, if that net lies within M2 to M4, or else becomes a
       keep-out. In clean_c11 four rounds ended with no marker naming a
       routed net, six neighbours released and four keep-outs, and
       ``frozen`` passed with M5 to M9 unchanged. The held route of the
       spare level's tie nets never converged in five attempts, the last
       with this releasing route (doc/eco.rst, Spare cells), and that level
       uses the incremental route (signoff/pending).
   * - S3
     - medium
     - Five levels one after another take about 8.5 hours, a route beside
       an eight-job sign-off runs half as long again, and two routes do not
       fit in memory together.
     - Detailed routes hold ``ROUTE_LOCK`` alone, each level's sign-off runs
       beside the next level's stages with six jobs (``make signoff``, two
       jobs), and the held routes see only windows round their nets.
     - One measured ``make signoff`` of all five levels. Run clean_c11
       rebuilt the first four levels from an empty build folder in one
       ``make spare`` (3 hours 25 minutes; the spare route 28 minutes, not
       minutes), the metal level in 7 minutes (its held route 278 s), and
       judged all five in one ``make signoff`` on that folder
       (runs/clean_c11.rst). A single ``make signoff`` from an empty
       folder (run clean_c12) built all five levels, judged each SIGNOFF
       PASS and ran every own script in 6 hours 20 minutes, exit 0, the
       routes waiting for the sign-off runs beside them
       (runs/clean_c12.rst).
   * - S4
     - low
     - The nearest leaf net of a domain is often a gated one, so a spare
       flop clocked there captures only when its gate opens, equivalence
       fails and the new sink changes the clock tree.
     - A used spare flop takes an ungated leaf or the clock gate whose
       enable matches the new register, and its sink is named under
       ``except`` with the reason.
     - Sign-off's ``equiv`` and ``frozen`` and our clock report on the
       level that uses a spare flop. The first fix uses a spare AND2 and no
       flop. The second (``rmsc_metal2``, run clean_c14) joins a spare
       flop to the hold register's gated clock, whose enable loads the new
       flag with the hold register, and names it under ``except``:
       ``equiv`` passed (6 of 6), ``frozen`` passed with one clock-tree
       change allowed, and our clock report met all 20 targets.
   * - S5
     - low
     - Sign-off's clock-tree comparison lists every instance with a clock
       pin, tied or not, so the spare flops appear as added sinks.
     - The spare flops are named under ``[frozen]`` ``except`` (``spare_*``)
       with the reason in signoff/rmsc_spare.toml.
     - Sign-off's ``frozen`` on ``rmsc_spare`` passed in run clean_c10,
       with the note that ``except`` allowed 55 clock-tree changes, one
       for each spare flop.
