Third end-to-end make signoff: both revisions and release 1.0
=============================================================

``make signoff SIGNOFF_CORES=12 SIGNOFF_FLAGS=--release`` ran from a clean
checkout of commit 1301d82, with an empty build folder, and took 79 minutes.
It rebuilt the base levels, the delimiter lane by the ECO on the base lane's
routed database, and the revision's composer and top, and it ran every
sign-off of the base with the release bars and every own check of both
revisions. The base layouts came out byte for byte as in make-signoff-2 and
as in the working build, and so did the ECO lane's DEF.

.. code-block:: text

   SIGNOFF PASS hamal_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hamal_composer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 1933 s
           note: the deck ran on 310 of the die's 1550 windows; --seed draws others
   SIGNOFF PASS hamal_sfm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The delimiter revision's three runs stopped at once in that call:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release compares every figure with ``runs/signoff.csv``, and a level's
first figures can only be written by a run of its own. So the revision's
levels were signed off on the same build by separate calls, one whole run at
a time: ``hamal_lane_eco`` with ``--release`` (its figures were recorded
from the working build's run of the same layout, delimiter-eco-4), then
``hamal_composer_eco`` and ``hamal_sfm_eco`` each with ``--record`` and then
with ``--release``.

.. code-block:: text

   SIGNOFF PASS hamal_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS hamal_composer_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hamal_sfm_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

and with the release bars:

.. code-block:: text

   SIGNOFF PASS hamal_composer_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed
           note: the deck ran on 310 of the die's 1550 windows; --seed draws others
   SIGNOFF PASS hamal_sfm_eco: 31 passed; not applicable: antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - composer
     - top
     - delimiter lane
     - delimiter composer
     - delimiter top
   * - setup at SS, func (ps)
     - +1.03
     - +5.14
     - +11.20
     - +0.84
     - +5.14
     - +11.20
   * - hold at FF (ps)
     - +10.16
     - +11.24
     - +11.65
     - +10.43
     - +11.24
     - +11.65
   * - IR drop (worst net)
     - 0.51%
     - 0.56%
     - 0.98%
     - 0.47%
     - 0.56%
     - 0.98%
   * - power
     - 57.6 mW
     - 34.2 mW
     - 270.9 mW
     - 57.6 mW
     - 34.2 mW
     - 271.0 mW
   * - mutants caught, all / control (release run)
     - 93% / 90%
     - 93% / 100%
     - 93% / 95%
     - 93% / 90%
     - 93% / 100%
     - 93% / 95%
   * - frozen
     - not applicable
     - not applicable
     - not applicable
     - 7 of 7, 168 added, 0 moved, resized or removed
     - 9 of 9, nothing changed
     - 9 of 9, nothing changed

Own checks on the same build:

.. code-block:: text

   base flat timing       func SS setup +9.08 ps, FF hold +11.36 ps, shift SS +224.45 ps: PASS
   delimiter flat timing  func SS setup +9.53 ps, FF hold +11.36 ps, shift SS +224.45 ps: PASS
   scan shift, base       PASS hamal_lane 8 chains, hamal_composer 30, hamal_sfm 72
   scan shift, delimiter  PASS hamal_lane 8 chains (368, 367, 367, 366, 365, 365, 365, 133), hamal_composer 30, hamal_sfm 72
   targets                check_targets: all checks passed
   four-state reset       XCHECK PASS on the base RTL and on the changed RTL
   SRAM pins              PASS at every level of both revisions
   grid and macros        PASS grid and macros: 0 faults
   walker loop            base 91.5 ps, changed 71.3 ps, 20.2 of 60 ps spent: PASS
   equivalence            changed RTL to synthesis: EQUIVALENT; synthesis to routed ECO lane: EQUIVALENT

Hand-off: ``make handoff`` wrote both folders from this build. Every one of
the 18 hand-off SDCs of each revision read back with no unmatched name and
the sign-off run's worst setup and hold slack within 1 ps (at most 0.52 ps apart in either revision).

DRC with more draws
-------------------

Each DRC run checks a sample of the die's 10 um windows. Four more seeds ran
on this build in the background, each on a new sample:

.. list-table::
   :header-rows: 1

   * - level
     - windows a draw
     - seeds run
     - markers beyond the stock ones
   * - lane
     - 47 of 234
     - 2, 3, 4, 5
     - none
   * - composer
     - 60 of 300
     - 2, 3, 4, 5
     - none
   * - delimiter lane
     - 47 of 234
     - 2, 3, 4, 5
     - none
   * - delimiter composer
     - 60 of 300
     - 2, 3, 4, 5
     - none
   * - top, delimiter top
     - 310 of 1,550
     - none beyond the sign-off runs' draw
     - none in the sign-off runs

Each draw took 9 to 12 minutes for a lane and 17 to 20 for a composer, on
two cores beside the sign-off runs. Not run: the tops' further seeds, since
each takes about half an hour on twelve cores and the release runs held
those. The draws overlap, and what they leave out of the die is not
checked.
