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

The windows of a draw are not listed by the check, and the windows' own GDS
files hold the whole hierarchy, so the windows that the five draws of a top
(the release run's and seeds 2 to 5) covered together were not counted. If
the draws were independent they would cover about two thirds of the die
(1 - 0.8^5, an estimate). The rest of each top was not checked by the deck.
