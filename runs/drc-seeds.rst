DRC of both tops with seeds 2 to 5
==================================

The sign-off's ``drc`` check runs the kit's deck on a fifth of the die's
windows (310 of 1,550 at a top), drawn by a seed. The release run draws its
own. Seeds 2 to 5 ran at both tops of release 1.2 (``signoff run
signoff/LEVEL.toml --only drc --seed N -j 3``), on a copy of the working
build of the release commit, whose layouts are the release run's. Four runs
went side by side at a time, the delimiter top's beside the release run, so
they took longer.

.. list-table::
   :header-rows: 1

   * - level
     - seed
     - windows judged
     - judged markers
     - markers in unjudged rules
     - minutes
   * - ``hamal_sfm``
     - 2
     - 310 of 1,550
     - 0
     - 276,824
     - 73
   * - ``hamal_sfm``
     - 3
     - 310 of 1,550
     - 0
     - 291,027
     - 74
   * - ``hamal_sfm``
     - 4
     - 310 of 1,550
     - 0
     - 298,339
     - 76
   * - ``hamal_sfm``
     - 5
     - 310 of 1,550
     - 0
     - 293,811
     - 85
   * - ``hamal_sfm_eco``
     - 2
     - 310 of 1,550
     - 0
     - 276,846
     - 104
   * - ``hamal_sfm_eco``
     - 3
     - 310 of 1,550
     - 0
     - 291,035
     - 104
   * - ``hamal_sfm_eco``
     - 4
     - 310 of 1,550
     - 0
     - 298,343
     - 106
   * - ``hamal_sfm_eco``
     - 5
     - 310 of 1,550
     - 0
     - 293,829
     - 110

Every run passed its three items: no wire, via or pin of the database is
missing from the GDS, no cell differs between the GDS and the database, and
the deck's 258 rules found no judged marker. The unjudged markers lie in the
15 rules that the sign-off command sets aside because stock blocks break
them too. In seed 2 of the base top they are mostly via enclosure rules
(``V7.M8.AUX.2`` 74,018, ``V6.M7.AUX.2`` 64,224, ``V2.M3.AUX.2`` 50,964,
``V4.M5.AUX.2`` 46,847, ``V5.M6.AUX.2`` 18,808), then ``M5.W.2`` (6,832),
``M1.S.2`` (6,062) and ``LIG.S.4-5`` (6,022).

Windows covered together
------------------------

The check does not list its windows, but each run folder keeps the clip of
every window (``drc/window<N>.gds``). ``scripts/drc_windows.py`` places each
clip on the grid of the draw: 50 x 31 cells over the merged layout's extent
(x 0 to 495.936 um, y -0.027 to 304.587 um, since the M7 rails overhang the
die by 27 nm), each cell with a 0.6 um margin. A clip holds every shape that
touches its window, whole, plus one tap cell. Its window is the one cell
that all its shapes touch once a single tap cell's shapes are set aside, and
the script fails unless exactly one cell fits, on two clips of a draw in one
cell, on a marker more than 0.6 um from its clip's window, and when the
counts disagree with ``report.json``. It was seen to fail on a copy of the
release run with one clip duplicated. Against the full merged GDS of four
draws, every shape that touches a window shrunk by 2 nm is in its clip.

.. list-table:: Windows covered by the five draws of each top
   :header-rows: 1

   * - draw
     - ``hamal_sfm``: new, union
     - ``hamal_sfm_eco``: new, union
   * - release 1.2 sign-off
     - 310, 310
     - 310, 310
   * - seed 2
     - 164, 474
     - 164, 474
   * - seed 3
     - 148, 622
     - 148, 622
   * - seed 4
     - 121, 743
     - 121, 743
   * - seed 5
     - 87, 830
     - 87, 830

The five draws covered 830 of the 1,550 windows at each top (53.5%), and
720 were never checked. The draws of the two tops are the same windows for
each seed, and they are not independent: 81 windows are in all five, along
the die edges and the channels between the partitions, so the union is
smaller than the 1,040 that five independent draws would give (an
estimate). The seed runs were made on a build that no longer exists, and
only the release run's draws and seeds 2 and 5 were compared with the full
GDS.

.. code-block:: text

   $PYTHON_EXE scripts/drc_windows.py list RUN_FOLDER... --out DIR
   $PYTHON_EXE scripts/drc_windows.py union DIR/*/windows.txt

The 1.15 GHz grade (release 1.3)
--------------------------------

Seeds 2 and 3 ran at both tops of the grade (``signoff run
signoff/LEVEL-g1150.toml --only drc --seed N -j 3``, with ``--out`` folders
of their own) on the working build of commit 8e59c08, whose final DEFs are
those of the release run (release 1.3 record), two at a time beside other
runs.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - windows judged
     - judged markers
     - markers in unjudged rules
     - minutes
   * - ``hamal_sfm-g1150``
     - release run
     - 310 of 1,550
     - 0
     - 282,696
     - 40
   * - ``hamal_sfm-g1150``
     - seed 2
     - 310 of 1,550
     - 0
     - 268,599
     - 69
   * - ``hamal_sfm-g1150``
     - seed 3
     - 310 of 1,550
     - 0
     - 278,064
     - 74
   * - ``hamal_sfm_eco-g1150``
     - release run
     - 310 of 1,550
     - 0
     - 282,712
     - 34
   * - ``hamal_sfm_eco-g1150``
     - seed 2
     - 310 of 1,550
     - 0
     - 268,625
     - 72
   * - ``hamal_sfm_eco-g1150``
     - seed 3
     - 310 of 1,550
     - 0
     - 278,066
     - 71

.. list-table:: Windows covered by the draws of each top (``scripts/drc_windows.py``, from the runs' clips and reports)
   :header-rows: 1

   * - draws
     - ``hamal_sfm``: union
     - ``hamal_sfm_eco``: union
   * - release 1.2: the release run and seeds 2 to 5
     - 830 of 1,550 (53.5%)
     - 830 of 1,550 (53.5%)
   * - 1.15 GHz grade: the release run, seeds 2 and 3
     - 643 of 1,550 (41.5%; 310, then 180 and 153 new)
     - 643 of 1,550 (41.5%; 310, then 180 and 153 new)

The grade's seed 2 did not draw the same windows as release 1.2's seed 2
(18 of 310 differ at the base top), and the script refuses to join lists of
different configurations, so the two grades' windows are counted apart.

The six-walker derivative (w6)
------------------------------

Seeds 2 and 3 ran at both tops of the derivative on the working build whose
levels were signed off (``signoff run signoff/LEVEL-w6.toml --only drc
--seed N -j 3``), two at a time beside the other sign-off runs. The die has
1,276 windows, of which each draw judges 256.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - windows judged
     - judged markers
     - markers in unjudged rules
     - minutes
   * - ``hamal_sfm-w6``
     - the level's sign-off
     - 256 of 1,276
     - 0
     - 247,208
     - 34
   * - ``hamal_sfm-w6``
     - seed 2
     - 256 of 1,276
     - 0
     - 236,662
     - 65
   * - ``hamal_sfm-w6``
     - seed 3
     - 256 of 1,276
     - 0
     - 237,997
     - 67
   * - ``hamal_sfm_eco-w6``
     - the level's sign-off
     - 256 of 1,276
     - 0
     - 247,222
     - 42
   * - ``hamal_sfm_eco-w6``
     - seed 2
     - 256 of 1,276
     - 0
     - 236,664
     - 72
   * - ``hamal_sfm_eco-w6``
     - seed 3
     - 256 of 1,276
     - 0
     - 238,015
     - 75

``scripts/drc_windows.py union`` counts 518 of the 1,276 windows (40.6%)
judged by the three draws of each top together, so 758 windows of each were
never judged. The release run will draw once more.
