Station repair layouts: flat timing closed
==========================================

The station repair layouts (``runs/station-reset.rst``) passed every
level's sign-off but missed two items of the flat-timing check: setup at SS
was +18.31 ps against the 20 ps reserve, at the composer's flow-slot overlap
compare (``compose_overlap``), and the reference skew from the composer to
lanes 0 and 2 at FF was -33.97 ps and -33.72 ps against the -25 ps floor.
This record gives the composer's new routed setup step, the top built again
on the new composer's views, and their sign-off and own-check runs. The lane
and the delimiter lane did not change. Sign-off figures are the sign-off
command's, the others the flow's or the flat-timing check's.

Composer: the routed setup step
-------------------------------

The overlap compare ends about a dozen parallel chains of fifteen OA gates,
launched from flops behind a longer gated branch of the composer's tree
than the capture flop (330.5 ps against 281.8 ps at SS). On the sign-off's
SS extraction with the flat-timing constraints the worst path ran through
four LVT ``OA332x1`` gates at +18.31 ps, and the chain made of SLVT cells
alone read +20.58 ps. On the flow's own routed extraction the order was the
other way round: the SLVT chain read +11.55 ps and the LVT one +11.94 ps, and
the sixteen worst paths of the end, which the step worked on, were all
variants of the SLVT chain, where no swap is left. Swapping the four LVT
gates to SLVT raised that path to +18.8 ps on the flow's extraction, and
hold through them kept more than 90 ps at FF.

``flow/scripts/setup_eco.tcl`` therefore now takes the flop at the end of a
worked path too, where ``SETUP_ECO_END_FLOPS`` is set: it gets a faster
flavour where its end's worst path gains and hold at its data pin and
through its outputs keeps the margin (the overlap compare's flop, LVT to
SLVT, gave the SLVT chain +3.3 ps on the sign-off extraction). The composer
works 400 paths an end instead of 16. Only stage 6 ran again.

.. list-table::
   :header-rows: 1

   * - routed setup step
     - cells swapped
     - swaps taken back
     - flow setup
     - sign-off setup
     - sign-off hold
   * - 10 passes of 16 paths an end
     - 1,071
     - 47
     - +11.40 ps
     - +21.75 ps
     - +5.74 ps
   * - 10 passes of 400 paths an end, end flops too
     - 1,313
     - 62
     - +11.44 ps
     - +29.14 ps
     - +5.96 ps

The sign-off figures of the second row come from a slack-only run
(``signoff run signoff/hamal_composer.toml --only slack``) and were the same
in the whole run below. The overlap compare then read +23.91 ps at SS on the
sign-off extraction with the flat-timing constraints, and the same in flat
timing. No cell moved and no wire changed in the step.

Top: built again on the new composer's views
--------------------------------------------

New partition views void the top's stages, so the top was laid out again
from its floorplan. Its placement and tree came out otherwise than before:
the tree's level-4 buffers now stand at 111 um and 130 um for the west and
east lanes, where one buffer at 134 um had served all four lanes, and the
flow's clock report gives the four lanes' clock pins within 1.6 ps of each
other at SS (288.8 to 290.4 ps, against 273.6 to 283.2 ps before) and the
composer's at 296.3 ps.

Before that run, one trial put a buffer of its own beside three partition
clock pins after the tree (a BUFx2 at lanes 1 and 3, a BUFx4 at the
composer), sized on the earlier tree. On the new tree it overshot, and it
was dropped:

.. list-table::
   :header-rows: 1

   * - top run
     - lane 0 to composer
     - composer to lane 0
     - lane 1 to composer
     - composer to lane 1
     - flat setup at SS
   * - station repair layout
     - +4.62 ps
     - -33.97 ps
     - -10.33 ps
     - -17.26 ps
     - +18.31 ps
   * - new tree, buffers at three clock pins (trial)
     - -33.86 ps
     - +6.69 ps
     - -20.89 ps
     - -7.81 ps
     - +5.05 ps
   * - new tree as built
     - -15.07 ps
     - -10.11 ps
     - -15.47 ps
     - -9.54 ps
     - +22.86 ps

The trial's flat setup miss was at the egress's ``match_ready`` input. In
flat timing a port's budget counts from the mean clock arrival of all
registers, most of which are the composer's, so a later composer clock
moves every input budget of the top later with it. The top's own sign-off
read +33.06 ps in the trial. The flat runs of the last two rows used the new
composer's and the top's slack-only sign-off extractions.

Sign-off
--------

The composer, the top, the delimiter composer and the delimiter top ran
alone, one after another, in whole runs with ``--record`` on the working
build of commit 36c7131 with the top's settings as committed; the record
check wrote their figures to ``runs/signoff.csv`` in place of the earlier
rows. The lane and the delimiter lane did not change, and their runs of
``runs/station-reset.rst`` stand.

.. code-block:: text

   SIGNOFF PASS hamal_composer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hamal_sfm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS hamal_composer_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hamal_sfm_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - composer
     - top
     - delimiter composer
     - delimiter top
   * - setup at SS, func (ps)
     - +29.14
     - +27.98
     - +29.14
     - +27.98
   * - hold at FF (ps)
     - +5.96
     - +10.09
     - +5.96
     - +10.09
   * - static IR drop
     - 0.56%
     - 0.88%
     - 0.56%
     - 0.88%
   * - power (mW)
     - 34.56
     - 274.65
     - 34.56
     - 274.69
   * - placed cells
     - 58,430
     - 17,451
     - 58,430
     - 17,451
   * - station repair layouts, setup and hold (ps)
     - +21.75, +5.74
     - +41.17, +6.02
     - +21.75, +5.74
     - +41.17, +6.02

The top's setup end is the path from the ``rescan_ready`` input into the
egress's rescan queue (``out_record[1]``), 8 ps over the 20 ps reserve; the
station repair layout's top kept 21 ps over it. Its power is 0.2 mW above
that layout's, and it has 203 placed cells fewer.

Own checks
----------

``make own-checks`` and ``make eco-own-checks`` ran on the same build after
the sign-off runs, and passed.

.. code-block:: text

   flat timing, base:      func SS setup +22.86 ps (egress rescan queue), hold +22.89 ps;
                           func FF hold +10.09 ps; shift SS hold +22.89 ps, shift FF hold +10.09 ps
   reference skew, base:   lane 0 -> composer -15.07 ps, composer -> lane 0 -10.11 ps,
                           lane 1 -> composer -15.47 ps, composer -> lane 1 -9.54 ps,
                           lane 2 -15.13 / -10.10 ps, lane 3 -14.46 / -10.85 ps (floor -25 ps)
   flat timing, delimiter: func SS setup +23.91 ps, hold +22.89 ps; FF hold +10.09 ps;
                           worst reference skew -14.75 ps (lane 1 -> composer)
   targets:                all pass; flat func SS setup +22.86 ps (at least +20);
                           top 17,281 placed cells without its 170 spares (at most 17,700);
                           SLVT lane 4.8%, composer 14.4%, top 6.9%; top IR drop 0.878%
   scan shift:             lane 367, 367, 368, 367, 368, 367, 368 and 133; composer 28 x 397, 398 and 109;
                           top 72 chains, 0 faults (both revisions)
   four-state reset, SRAM pins, grid and macros: pass (both revisions)
   shared masks:           19 of 19 layers below M1 equal in the two merged tops
   walker loop:            base +152.0 ps, the change takes at most 41.2 ps
   equivalence:            patched RTL against the delimiter lane's netlist, and the routed netlist

With both items passing, ``signoff/pending`` no longer lists them.

Not done
--------

- No flow step holds the partitions' clock pins together. The new tree
  reaches them within 1.6 ps of each other because of where its buffers
  fell, and the flat-timing check is what would show a tree that does not.
- No clean-checkout ``make signoff``, hand-off, DRC seed run or checksum
  file was made from these layouts.
- The g1150 grade and the w6 derivative were not laid out again.
