Shared masks of the two revisions
=================================

The coming delimiter revision changes metal only. It may alter M1 (pin
access patches from the router) and every layer above it, and it must leave
every layer below M1 as in the base revision, so that both revisions share
those masks. ``scripts/check_shared_masks.py`` reads the merged top GDS of
each revision with KLayout and XORs every layer below M1. It fails on any
difference.

What is compared
----------------

The layer stack and the stream numbers are read from the kit, under
``platforms/asap7`` of the flow's folder:

- ``KLayout/asap7.lyt``, whose LEF/DEF layer map gives each LEF layer its
  stream number and which names the technology LEF,
- ``lef/asap7_tech_1x_201209.lef``, whose layer order is the stack,
- ``KLayout/asap7.lyp``, which gives the names in the report.

M1 and every layer above it in the stack (V1, M2 up to V9) are left out, on
every datatype of their numbers 19, 20, 21, 25, 30, 35, 40, 45, 50, 55, 60,
65, 70, 75, 80, 85, 90 and 95. Every other layer and datatype present in
either file is compared, including numbers that the kit does not name,
because nothing shows that a metal-only change may alter them. Below M1 the
stack holds the VT implants, the wells, Gate, Active and V0. The merged top
uses these layers below M1:

.. list-table::
   :header-rows: 1

   * - layer
     - name in the kit
   * - 1/0, 1/251
     - well drawing, well pin
   * - 2/0
     - fin drawing
   * - 3/251
     - P_SUB pin
   * - 7/0
     - Gate drawing
   * - 10/0
     - GCut drawing
   * - 11/0
     - Active drawing
   * - 12/0, 13/0
     - Nselect, Pselect drawing
   * - 16/0
     - LIG drawing
   * - 17/0
     - LISD drawing
   * - 18/0
     - V0 drawing
   * - 88/0
     - SDT drawing
   * - 97/0, 98/0
     - SLVT, LVT drawing
   * - 100/0
     - BOUNDARY drawing
   * - 235/0
     - DIEAREA
   * - 31/0, 32/0
     - not named (see below)

The kit also names 7/2, 7/3, 7/251, 8/0, 16/2 to 16/251, 17/2 to 17/251,
18/4, 18/251, 29/0, 88/4, 99/0, 101/0, 110/0 and 235/5, which the merged top
does not use. They would be compared if they appeared.

Each layer is XORed flat in tiles of 50 um on 4 threads, and the result is
merged before its polygons are counted. Texts (pin labels on 1/251 and
3/251) are compared by string and position. The check also fails when a
layer is in one file only, when the top cells differ in name or bounding
box, when a file is missing or unreadable, and when no layer was compared.
A first version with hierarchical regions took 487 s on the same pair, so
the check stays flat.

.. code-block:: text

   $PYTHON_EXE scripts/check_shared_masks.py build/hamal_sfm/final/final.gds \
     build/hamal_sfm_eco/final/final.gds --report shared-masks.txt --markers shared-masks.lyrdb

Release 1.1 pair
----------------

We ran the check on the merged tops of the release 1.1 build (release 1.1
record), ``hamal_sfm/final/final.gds`` and ``hamal_sfm_eco/final/final.gds``.
That revision's ECO is not metal-only. It added 146 cells in each lane
(delimiter ECO on the release 1.1 lane), placed where decaps and fillers
stood, and filled the gaps again with 87 more, smaller decap and filler
cells. The check failed as it must:

.. code-block:: text

   layer   name              base shapes  revision shapes  XOR polygons  XOR area (um2)  text diffs  verdict
   1/251   well pin          1335720      1338831          0             0.00000         15735       DIFFERS
   7/0     Gate drawing      18787818     18791058         96            0.00096         0           DIFFERS
   11/0    Active drawing    3162537      3168225          8060          155.68718       0           DIFFERS
   18/0    V0 drawing        50138126     50154500         37840         12.55075        0           DIFFERS
   32/0    (not in the map)  16           0                16            16542.72000     0           DIFFERS (only in the base)
   19 layers compared, 29 not compared, 271 s (6 s reading), 4 threads
   FAIL 13 compared layers differ: 1/251, 3/251, 7/0, 10/0, 11/0, 16/0, 17/0, 18/0, 31/0, 32/0, 88/0, 97/0, 98/0
   SHARED MASKS FAIL

.. list-table:: Compared layers that differ in release 1.1
   :header-rows: 1

   * - layer
     - XOR polygons
     - XOR area (um2)
     - cause
   * - 1/251, 3/251
     - 15,735 texts each
     -
     - supply labels of the exchanged cells
   * - 7/0 Gate
     - 96
     - 0.00096
     - slivers of 0.00001 um2 each
   * - 10/0 GCut
     - 3,592
     - 18.32
     - added cells and refill
   * - 11/0 Active
     - 8,060
     - 155.69
     - added cells and refill
   * - 16/0 LIG
     - 7,780
     - 13.47
     - added cells and refill
   * - 17/0 LISD
     - 42,940
     - 85.89
     - added cells and refill
   * - 18/0 V0
     - 37,840
     - 12.55
     - added cells and refill
   * - 88/0 SDT
     - 36,692
     - 69.74
     - added cells and refill
   * - 97/0 SLVT
     - 36
     - 27.53
     - SLVT decaps taken out
   * - 98/0 LVT
     - 32
     - 16.85
     - LVT decaps exchanged
   * - 31/0, 32/0
     - 16, 16
     - 4,371.46, 16,542.72
     - lane blockages and regions (below)

The run took 271 s and 2.2 GB of memory, 6 s of it reading the two files.
V0 (50.1 million shapes, 63 s) and Gate (18.8 million, 48 s) take the
longest. Every difference on the device layers lies inside the four lanes,
a quarter in each (2,015 Active polygons per lane). Wells, fins, Nselect,
Pselect, BOUNDARY and DIEAREA are the same, because every cell, fill
included, draws them across its full width, so a row looks alike whatever
cells stand in it. The top and the composer have the same cells in both
revisions.

31/0 and 32/0 are not masks. The GDS merge writes the lane DEF's placement
blockages and regions on the next free stream numbers, in that order. The
base lane has both (31/0 the four partial blockages of 9.056 um, 32/0 the
four walker regions of 11.488 um). The revision's lane keeps the regions and
has no blockages, so its regions land on 31/0. The 4,371.46 um2 on 31/0 is
the regions' area less the blockages'.

Equal files
-----------

The same run with the base GDS on both sides passed in 287 s, with all 19
compared layers the same.

Release 1.2 layouts
-------------------

On the release 1.2 layouts (``make shared-masks`` on the working build of the
release commit, whose layouts equal the release run's), all 19 layers below
M1 are the same in both revisions, in 284 s on 4 threads. The metal-only ECO
keeps the lane's partial blockages, so 31/0 and 32/0 match too.

To list the masks that do differ, the same script ran once with
``--first-changed-layer V9`` (all layers up to M9 compared, 2 threads):

.. code-block:: text

   19/0    M1 drawing    same
   20/0    M2 drawing    DIFFERS
   21/0    V1 drawing    DIFFERS
   25/0    V2 drawing    DIFFERS
   30/0    M3 drawing    DIFFERS
   35/0    V3 drawing    DIFFERS
   40/0    M4 drawing    DIFFERS
   45/0    V4 drawing    DIFFERS
   50/0    M5 drawing    DIFFERS
   55/0    V5 drawing    same (and every layer above)
   FAIL 8 compared layers differ: 20/0, 21/0, 25/0, 30/0, 35/0, 40/0, 45/0, 50/0

The two revisions therefore differ in eight masks, V1 to M5, the lane's
routing layers. M1 and every layer from V5 up are shared with the base.

Open
----

- A metal-only revision whose lane loses the partial blockages will fail
  on 31/0 and 32/0 although every mask is shared. The metal-only ECO keeps
  them.
- Markers are written for polygons only (50 per layer). Text differences are
  counted, not marked.
- The check says nothing about M1 and above, which the revision's own
  sign-off covers.
