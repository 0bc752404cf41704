Own checks for the spare-cell and metal-only levels
===================================================

The tape-out database ``rmsc_spare`` and the metal-only fix ``rmsc_metal`` need
three judgements that sign-off does not make: whether a rebuilt ``rmsc_spare``
still has the released base layers, which masks a fix changes in the streamed
GDS, and whether the spare clusters are complete, tied and unused as the
spare map says. Each has its own script.

=============================== ========================== =================================================
script                          reads                      fails when
=============================== ========================== =================================================
``scripts/base_fingerprint.py`` database, fingerprint file a row's instance count or digest, the macros,
                                                           the die or the totals differ from the record
``scripts/mask_diff.py``        start and ECO GDS          a base layer differs, or a metal or via layer
                                                           named in ``--held``
``scripts/check_spares.py``     database, spare map,       a spare is missing, misplaced or of another
                                banned-cell list           master, a cluster's mix is wrong, a spare input
                                                           is off its tie net or an output is connected,
                                                           a banned cell is present, SLVT is over 28%
=============================== ========================== =================================================

A missing file, an unreadable database or an unparsed line ends each script
with exit status 1.

These runs used the databases that ``make eco2`` built from an empty build
folder in the working tree of commit 8d6d94b, copied to
``build/checks_work`` so that later stages could not change them. The altered
inputs were made there as well, by short odb and KLayout scripts that are not
part of the repository. ``rmsc_spare`` had not been built yet, so no check has
run on it.

Base-layer fingerprint
----------------------

The fingerprint has one line per row of standard cells (the y of their
origin, fill, decap and taps included). Each line gives the instance count
and the SHA-256 of the row's sorted (x, master, orientation, name) tuples. A
line for the macros (with y), a line for any unplaced instances and a header
with the die, the database unit and the totals complete it. For ``rmsc`` this
is 535 lines and 42 kB for 195,451 instances. Writing or checking takes
2.2 s.

A digest cannot name an instance, so ``--check`` lists the differing rows on
its own. Given ``--reference`` with the database that the file was written
from, it also names the first differing instances. The committed file will be
written from the release database by ``make check-fingerprint
FINGERPRINT_WRITE=1``, and its first line names its generator and source.

We wrote a fingerprint of the routed ``rmsc`` database and checked three
databases against it:

.. code-block:: text

   openroad -python -exit scripts/base_fingerprint.py --db build/checks_work/6_final.odb --write build/checks_work/final.fingerprint
   base_fingerprint: wrote build/checks_work/final.fingerprint: 195451 instances, 195440 standard cells in 531 rows, 11 macros

   openroad -python -exit scripts/base_fingerprint.py --db build/checks_work/6_final.odb --check build/checks_work/final.fingerprint
   base_fingerprint: 532 groups of 195451 instances against build/checks_work/final.fingerprint, 0 differences PASS

The flip-flop ``pix_out_data[0]$_SDFF_PN0_`` was changed from R0 to MY at
the same place in a copy of the database:

.. code-block:: text

   openroad -python -exit scripts/base_fingerprint.py --db build/checks_work/6_final_flipped.odb --check build/checks_work/final.fingerprint --reference build/checks_work/6_final.odb
   differs: row at y = 74.520 um: 363 instances, recorded 363, fingerprint differs
   instance pix_out_data\[0\]$_SDFF_PN0_ in row at y = 74.520 um: SDFHx1_ASAP7_75t_L MY at 288.522 um, reference SDFHx1_ASAP7_75t_L R0 at 288.522 um
   base_fingerprint: 532 groups of 195451 instances against build/checks_work/final.fingerprint, 1 differences FAIL

The exit status was 1, and it was 1 without ``--reference`` too, where only
the row is listed. One filler flipped in the same way (``FILLER_530_2416``,
R0 to MY) failed in the same way.

The fingerprint of ``rmsc_eco`` against ``rmsc_eco2`` finds the functional ECO's
two cells and the fill that gave way to them, in two rows:

.. code-block:: text

   differs: row at y = 32.670 um: 536 instances, recorded 535, fingerprint differs
   differs: row at y = 35.100 um: 505 instances, recorded 505, fingerprint differs
   instance eco2_clone_0 in row at y = 32.670 um: NAND2x1p5_ASAP7_75t_SL MX at 114.912 um, reference absent
   instance eco2_pixel_read in row at y = 35.100 um: OR2x2_ASAP7_75t_L R0 at 144.666 um, reference absent
   base_fingerprint: 532 groups of 195539 instances against build/checks_work/eco.fingerprint, 4 differences FAIL

Changed masks
-------------

``mask_diff.py`` reads both GDS files and XORs them flattened, layer by
layer, in tiles of 20 um on four threads. The layer map of the platform's
KLayout technology names the metal and via layers (V0 to V9, M1 to M9), and
every datatype of such a layer counts as that mask. All other layers are base
layers (well, fin, gate, gate cut, active, selects, LIG, LISD, SDT, the
threshold-voltage layers, boundary and die area). For each differing layer it
prints the merged polygons and area. For a base layer it adds the sites,
where differences less than 1 um apart count as one.

Full-chip runs, on the routed GDS files:

====================================== ====== ============================ ===================== ======
start against ECO                      time   peak memory                  layers that differ    result
====================================== ====== ============================ ===================== ======
``rmsc`` against itself                45.2 s 532 MB (161 s CPU)           none                  PASS
``rmsc`` against ``rmsc_eco``          44.6 s 543 MB                       V0 to M7, 8 base      FAIL
``rmsc_eco`` against ``rmsc_eco2``     47.9 s 544 MB                       V0 to M7, 7 base      FAIL
====================================== ====== ============================ ===================== ======

Neither ECO is metal-only, and the script says so: the kit update swaps
threshold voltages and the banned gates, and the functional ECO adds two
cells. For the latter it finds both sites, at (114.83, 32.80) and
(144.83, 35.23), which agrees with the fingerprint above. Both ECOs also
rerouted wires on M6 and M7, which ``--held`` catches.

Altered copies of the ``rmsc`` GDS, each against the original, with
``--held M6,V6,M7,V7,M8,V8,M9``:

============================================ ================================== =========
copy                                         lines                              exit
============================================ ================================== =========
one NAND2xp5 instance moved by one site      ``base layer 7/0 (Gate drawing):   1
                                             1 polygons, 0.0052 um2 differ at
                                             1 site, (171.91, 72.77) FAIL``
                                             and 11 more base layers
one 0.216 x 0.27 um box added on the well    ``base layer 1/0 (well drawing):   1
                                             1 polygons, 0.0400 um2 differ at
                                             1 site, (100.11, 50.18) FAIL``
one 10 x 0.04 um box added on M7             ``held layer M7: 1 polygons,       1
                                             0.3744 um2 differ FAIL``
one 1 x 0.018 um box added on M2             ``mask M2: 1 polygons, 0.0147 um2  0
                                             differ``, ``masks changed: M2``
============================================ ================================== =========

The command for the moved cell was:

.. code-block:: text

   $PYTHON_EXE scripts/mask_diff.py --start build/checks_work/6_final.gds --eco build/checks_work/final_moved.gds --top rmsc --held M6,V6,M7,V7,M8,V8,M9
   mask V0: 8 polygons, 0.0026 um2 differ
   mask M1: 6 polygons, 0.0174 um2 differ
   base layer 1/0 (well drawing): 1 polygons, 0.0073 um2 differ at 1 site, (171.91, 72.70) FAIL
   ...
   masks changed: V0 M1 (2 of 19 metal and via layers)
   mask_diff: 34 layers compared (16 base), 43.8 s (3.6 s reading) with 4 threads and 20 um tiles FAIL

Text labels are not shapes and are not compared. The fakeram macros are
empty abstracts in the GDS, so a moved macro cannot be seen here; the
fingerprint and sign-off's ``frozen`` judge the macros.

Spare cells
-----------

``check_spares.py`` takes the spare map's rows (cluster, grid point,
instance, master, place, orientation) and checks, in the database:

- every mapped instance exists with the map's master, place and
  orientation, and every instance named ``spare_*`` is in the map;
- names follow ``spare_cNN_<kind><k>``, with the map's cluster, and only
  TIELOx1 cells are named ``tie``;
- each cluster holds exactly 2 INVx2, 2 NAND2xp5, 2 NOR2xp33 and one each of
  AND2x2, OR2x2, XOR2xp5, AOI22xp5, OAI22xp5, BUFx4f and SDFHx1 (all LVT),
  and 1 or 2 TIELOx1;
- each cell's centre lies within 5 um of its cluster's grid point;
- every spare input, the flop's clock, scan enable and scan input included,
  is on a net whose only driver is a tie cell of the same cluster, with no
  port and no load outside the cluster, and every spare output is open;
- no cell of the kit update's banned list is anywhere in the design, and the
  SLVT share of standard cells is at most 28%.

With ``--used`` a spare counts as used when an output is connected or an
input sits off its tie net. The script lists the used ones by cluster with
their nets and holds the unused ones to the tie rules. A used spare must
drive something and each of its inputs needs a driver. An input left on the
tie net is accepted, since a fix can use a constant input.

``rmsc_spare`` did not exist yet, so the runs used a scratch database: the
routed ``rmsc_eco`` database with two clusters added by ``odb.dbInst_create``
into free sites near (131, 60) and (120, 20) um, 27 fill cells removed under
them, one tie cell in the first cluster and two in the second, tie nets to
every input, and a matching map. The ``rmsc_eco`` database has no banned cell,
so it can pass.

.. code-block:: text

   openroad -python -exit scripts/check_spares.py --db build/checks_work/eco_spares.odb --map build/checks_work/eco_spare_map.tsv --banned build/kit_update/banned_cells.txt
   spare_map: 29 instances in 2 clusters, 26 spares and 3 tie cells, 0 unmapped spare instances PASS
   spare_mix_place: mix of 13 spares and 1 or 2 tie cells per cluster, worst 1.25 um from the grid point (at most 5) PASS
   spare_ties: 58 pins on tie nets, every spare input on its own cluster's tie net and every output open PASS
   banned_cells: 0 banned instances in the database PASS
   slvt_share: 219 of 65814 standard cells in SLVT (0.33%, at most 28%) PASS
   check_spares: PASS

Bad inputs, each with exit status 1:

================================================ ===========================================================================================
input                                            failure line
================================================ ===========================================================================================
``spare_c01_flop0/SI`` moved to a logic net      ``FAIL spare_c01_flop0/SI on _003256_, not a tie net of cluster 01``
``spare_c00_nor1/Y`` connected to a logic net    ``FAIL spare_c00_nor1/Y is connected to hold10848/A, ...``
map row of ``spare_c00_oai0`` given OAI21xp5     ``FAIL spare_c00_oai0: master OAI22xp5_ASAP7_75t_L, map OAI21xp5_ASAP7_75t_L``
both clusters on the routed ``rmsc`` database    ``banned_cells: 74 banned instances in the database: AOI211x1_ASAP7_75t_R x4, ... FAIL``
================================================ ===========================================================================================

With ``--used``, a copy in which ``spare_c01_inv0`` is wired between net
``_003256_`` and the sink ``hold10848/A`` passes and reports
``cluster 01: 1 used, 12 left`` and ``spare_used: 1 of 26 spares wired into
logic, 25 left PASS``. The copy with the flop's scan input moved fails it,
with ``FAIL spare_c01_flop0 has inputs on logic nets but drives nothing``.
Without ``--used`` the wired copy fails, because that inverter has left its
tie net.

Held route's patch check
------------------------

The held route's splice compares each routed net's copy with its route
shape by shape, patches included (``wire_shapes`` and ``wire_patches`` in
``eco/held_route.py``), and stops on a patch with no area. On the first
``rmsc_metal`` build of run clean_c10, whose splice had written the edited
nets' patches as zero offsets (24 empty shapes at the origin, which
sign-off's ``lvs`` and ``drc`` reported as database shapes missing from the
GDS), ``scripts/held_patches.py``, which runs those two functions on the four
edited nets, failed with ``held route: net _000020_ has an empty or
unplaced patch (-121329, -5751, -121329, -5751)``. On the rebuilt database
it passed (68, 143, 41 and 104 shapes), and sign-off's ``lvs`` then passed
(``signoff run signoff/rmsc_metal.toml --only routing,lvs``).

Calls
-----

.. code-block:: text

   openroad -python -exit scripts/base_fingerprint.py --db build/rmsc_spare/6_final.odb --write signoff/rmsc_spare.fingerprint
   openroad -python -exit scripts/base_fingerprint.py --db build/rmsc_spare/6_final.odb --check signoff/rmsc_spare.fingerprint
   $PYTHON_EXE scripts/mask_diff.py --start build/rmsc_spare/6_final.gds --eco build/rmsc_metal/6_final.gds --top rmsc --held M6,V6,M7,V7,M8,V8,M9
   openroad -python -exit scripts/check_spares.py --db build/rmsc_spare/6_final.odb --map build/rmsc_spare/spare_map.tsv --banned build/kit_update/banned_cells.txt
   openroad -python -exit scripts/check_spares.py --db build/rmsc_metal/6_final.odb --map build/rmsc_spare/spare_map.tsv --banned build/kit_update/banned_cells.txt --used
   openroad -python -exit scripts/held_patches.py build/rmsc_metal/6_final.odb

Not run
-------

- ``check_spares.py`` measures its 5 um from a cell's centre in a straight
  line, while the spare stage measures its own 5 um on a cell's lower-left
  corner in each axis, so a cell near the edge of the stage's window could
  fail here; on run clean_c10's database the worst was 3.51 um.
- ``mask_diff.py``'s pass with a changed mask rests on the altered copy
  with one added M2 shape and on the real pair of run clean_c10.
