The composer's worst path in the flat view
==========================================

In release 1.0 the composer's worst internal path,
``u_pipeline.compose_overlap``, had +32 ps at the composer's own sign-off and
+16.1 ps in flat timing across the hierarchy (SS, ``func``). We timed the
same path three ways on the release 1.0 layouts: flat, and the composer alone
with each of the two extractions that the build holds.

.. list-table:: ``compose_overlap``, setup at SS (ps), release 1.0 layouts
   :header-rows: 1

   * - timing
     - parasitics
     - slack
   * - composer alone
     - the flow's own extraction (``final.spef``)
     - +16.13
   * - composer alone
     - the sign-off's extraction (``parasitics/SS.spef``)
     - +29.60
   * - the composer's sign-off
     - the sign-off's extraction
     - +32
   * - flat, top with both partitions
     - the flow's own extraction for every level
     - +16.13

The composer alone lost the same 13.5 ps as the flat run as soon as it read
the flow's extraction. The top's tree, its derate on the partition's clock
and the clock latency of the timing view cost nothing on this path. The flat
check read ``final.spef`` of every level, because the flow extracts once and
ASAP7 has one set of rules, while the sign-off extracts afresh and the
hand-off ships the sign-off's extraction.

The flat check now reads each level's sign-off extraction of the corner it
times. On the release 1.1 layouts (hold-budgets b15, with the sign-off
extractions of ``signoff run --only timing``) the path reads the same alone
and flat:

.. code-block:: text

   u_composer/u_pipeline.compose_overlap$_DFF_P_/D (SDFHx3_ASAP7_75t_L) 1501.40 1457.96   43.44 (MET)
   u_pipeline.compose_overlap$_DFF_P_/D (SDFHx3_ASAP7_75t_L) 1178.21 1134.77   43.44 (MET)

Flat timing of that build passed with setup +30.04 ps at SS (``func``, an
ingress input into ``u_dispatcher.u_buffer.out_beat[65]``), hold +7.24 ps
at FF in both modes and +28.67 ps at SS, and the reference skew within its
floors (lane 2 to the composer -22.56 ps against -25 ps).

The sign-off's extraction names the two spare ``ingress_tuser`` ports, which
the routed netlist leaves unconnected, and the timer reports each as a pin
it cannot find. The flat check lets exactly those two names stand (seen
failing with one of them taken off the list).

Not run: why the flow's extraction is 13.5 ps slower on this path. Both use
the kit's one set of rules, and the difference may lie in the via resistance,
which the sign-off takes as it does for its drop analysis.
