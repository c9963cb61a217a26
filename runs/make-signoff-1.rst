First end-to-end make signoff
=============================

``make signoff SIGNOFF_CORES=12`` ran once from a clean checkout of commit
850d4bf, with an empty build folder. It synthesized and laid out every level,
wrote the partition views, signed off the three levels one at a time, and took
71 minutes. The own checks ran afterwards in the same checkout
(``make own-checks``), because the failing top ended make before them.

.. code-block:: text

   SIGNOFF PASS hamal_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS hamal_composer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   FAIL  drc          3 of 4 items passed, 1921 s
           fail rule/V6.S.1-2-3: 46990 of 'Min. spacing between V6 : 45nm' at (489.57, 122.85) in hamal_sfm, ...
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for hamal_sfm: run once with --record, and commit it
   SIGNOFF FAIL hamal_sfm (not signed off): 28 passed; failed: drc, record; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - composer
     - top
   * - setup at SS, func / shift (ps)
     - +1.0 / +210.1
     - +5.1 / +230.8
     - +57.3 / +277.1
   * - hold at FF, func and shift (ps)
     - +10.2
     - +11.2
     - +3.6
   * - IR drop (worst net)
     - 0.51%
     - 0.56%
     - 1.05% (VSS)
   * - utilization
     - 55.9%
     - 55.4%
     - 81.3% (with the partitions)
   * - placed cells
     - 9,174
     - 57,823
     - 19,767
   * - power at TT
     - 57.6 mW
     - 34.2 mW
     - 270.8 mW
   * - mutants caught, all / control
     - 93% / 90%
     - 93% / 100%
     - 87% / 95%

Own checks on the same build:

.. code-block:: text

   flat timing  func SS setup +16.13 ps, func FF hold +1.58 ps, shift SS +263.71 ps, shift FF hold +1.58 ps: PASS
   PASS hamal_sfm: 72 chains, 0 faults
   PASS  hamal_sfm IR drop: 1.054% (at most 2%)
   PASS  hamal_composer and top IR drop: 1.615% (at most 3%)
   XCHECK PASS: control outputs known for 400 core cycles after reset, ring phase 22 ps

Every target of the targets check passed (SLVT 7.4%, 11.6% and 6.6%;
utilization 55.86% and 55.36%; channels 8.21, 8.66 and 8.64 um; pin sides).

The top's DRC failure came from the power grid. pdngen placed the V6 cuts of
the via stacks from the rails to M7 at a pitch of 66 nm, so 32 nm cuts stood
34 nm apart, and the rule asks for 45 nm. The M6 to M7 connections over the
partitions already had a cut pitch of 78 nm and were clean. The stacks now get
the same pitch, and a KLayout spacing count of V6 on the new merged GDS finds
no pair under 45 nm, against 128,961 in this run's GDS. The top's figures had
not been recorded yet, which the record check reports as an error.

The drop misses of the earlier runs are gone (see ir-drop), and the flat run
now joins the two halves of the ``quiesced`` budget at the partition pins, so
flat timing passes. The top's DRC ran on 310 of its 1,550 windows, as the
command samples them.

A whole sign-off of the top alone followed on the new layout, with
``--record`` (top-signoff-3). DRC passed in the sampled windows, and so did
every other check except ``levels``, because that build's partition runs
predated their current GDS. The run then recorded the top's figures, and
each partition counted no power, so the top's power figure was renewed by its
power and drop checks with ``--record`` once the lane's and composer's whole
runs had passed on the same layouts (270.9 mW).
