Hand-off constraints that stand alone
=====================================

Every SDC in ``constraints/`` sources the sign-off command's helper for
``at_mean_arrival``, and ``make handoff`` copied them as committed. A chip
team without that command could not read them. The committed files keep the
helper, since sign-off reads them.

``make handoff`` now writes one SDC for each level, mode and corner
(``build/handoff/<revision>/sdc/<level>.<mode>.<corner>.sdc``, 18 files).
Each is written in its own timer session from the routed database, the
sign-off's extracted parasitics of that corner and the committed SDC, with
the clock tree propagated. The port delays keep the reference pin that the
helper chose, which is standard SDC. That register is the one nearest the
mean clock arrival at the corner, and it differs between corners (at the
lane, ``u_class_stage`` at SS and ``u_map_builder.output_entry`` at FF in the
sign-off run). One file per mode and all corners would therefore shift every
port path by the difference between two registers' latencies.

The check reads each written file alone, with the handed-off netlist, the
handed-off partition Liberty at the top and the sign-off's SPEF of the corner.
It then compares the worst slack with the sign-off run's ``sta.tsv``:

.. code-block:: text

   == hamal_composer.func.slow
   unannotated drivers 306
   setup worst     4.623 ps, sign-off     5.143 ps, apart  0.520 ps: same
   hold  worst    34.249 ps, sign-off    34.245 ps, apart  0.005 ps: same
   PASS

All 18 passed, with no name unmatched. The largest difference was 0.52 ps.
The 306 unannotated drivers of the composer drive nothing (``CON`` outputs of
full adders, unread SRAM outputs, four ``map_desc`` inputs).

.. list-table:: Worst slack in ps, hand-off SDC read back / sign-off (make-signoff-2)
   :header-rows: 1

   * - level
     - mode
     - corner
     - setup
     - hold
   * - lane
     - func
     - slow
     - +0.97 / +1.03
     - +27.34 / +27.51
   * - lane
     - func
     - typical
     - +80.50 / +80.63
     - +16.77 / +17.20
   * - lane
     - func
     - fast
     - +119.61 / +119.15
     - +10.36 / +10.16
   * - lane
     - shift
     - slow
     - +210.15 / +210.15
     - +27.34 / +27.51
   * - lane
     - shift
     - typical
     - +234.47 / +234.47
     - +16.77 / +17.20
   * - lane
     - shift
     - fast
     - +248.40 / +248.39
     - +10.36 / +10.16
   * - composer
     - func
     - slow
     - +4.62 / +5.14
     - +34.25 / +34.24
   * - composer
     - func
     - typical
     - +89.60 / +89.40
     - +21.96 / +21.96
   * - composer
     - func
     - fast
     - +125.91 / +125.51
     - +11.65 / +11.24
   * - composer
     - shift
     - slow
     - +230.77 / +230.77
     - +34.25 / +34.24
   * - composer
     - shift
     - typical
     - +246.62 / +246.61
     - +21.96 / +21.96
   * - composer
     - shift
     - fast
     - +256.18 / +256.18
     - +11.65 / +11.24
   * - top
     - func
     - slow
     - +11.05 / +11.20
     - +30.80 / +30.81
   * - top
     - func
     - typical
     - +138.47 / +138.55
     - +20.19 / +20.17
   * - top
     - func
     - fast
     - +205.45 / +205.52
     - +11.65 / +11.64
   * - top
     - shift
     - slow
     - +286.13 / +286.03
     - +30.80 / +30.81
   * - top
     - shift
     - typical
     - +415.20 / +415.10
     - +20.19 / +20.17
   * - top
     - shift
     - fast
     - +488.20 / +488.15
     - +11.65 / +11.64

The router's timer picked another register than the sign-off run in 16 of
the 18 files, where several registers lie within a fraction of a picosecond
of the mean. The slack moved by at most 0.52 ps.

To see the check fail, we ran it on a copy of the files with two faults: the
``-max`` input delay of ``map_ready`` removed from ``hamal_lane.func.slow``,
and one cell of a ``set_max_delay`` renamed in ``hamal_sfm.func.fast``. The
target failed on both and passed the other 16:

.. code-block:: text

   == hamal_lane.func.slow
   setup worst    33.175 ps, sign-off     1.029 ps, apart 32.146 ps: DIFFERENT
   FAIL worst slack differs from sign-off by more than 1.0 ps
   == hamal_sfm.func.fast
   setup worst  -242.426 ps, sign-off   205.520 ps, apart 447.946 ps: DIFFERENT
   FAIL worst slack differs from sign-off by more than 1.0 ps

The timer's log of the second also held its warning for a name that matches
nothing, which fails the check on its own.

What this run did not cover:

- It used the routed databases and the sign-off reports of make-signoff-2,
  given to ``make handoff`` as make variables, and the top's views written
  from that run's top database. A whole ``make signoff`` followed by
  ``make handoff`` from a clean checkout was not run.
- The files were read back only in the timer that wrote them. No other
  vendor's timer was tried on ``-reference_pin``.
- Only the worst slack of each file is compared, not every endpoint.
