Six-walker part w6 on the repaired station: first layouts
=========================================================

The w6 part takes the repaired ring station from the RTL and constraints
that it shares with the 1.06 GHz build. Its levels were laid out again
with ``make PART=w6`` at 4 threads on the working build of commit 39648cd,
and the lane and the composer signed off in whole runs of their own. The
composer missed, so the w6 layouts and sign-off records in force stay those
of ``runs/w6-closure.rst``, made before the repair; the figures below are
not in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - level
     - flow, routed: setup / hold
     - sign-off
     - setup at SS / hold at FF
     - before the repair (w6-closure)
   * - lane
     - +33.6 / +4.8 ps
     - SIGNOFF PASS, 28 passed
     - +36.34 / +4.96 ps, 43.62 mW
     - +35.10 / +6.15 ps
   * - composer
     - +12.6 / +6.9 ps
     - SIGNOFF FAIL: electrical, goals
     - +11.66 / +6.37 ps
     - +33.21 / +5.53 ps
   * - top
     - +49.8 / +4.2 ps
     - not run
     -
     - +62.2 / +7.9 ps

The composer's worst setup ends are the enables of the result port's clock
gate copies (``u_pipeline.u_results.u_port_gate.u_icg_copy_*/ENA``) from the
``result_ready`` input, at +11.66 ps against the 20 ps reserve; its routed
setup step swapped 1,400 cells and left 5 ends under 25 ps on the flow's
extraction. The electrical check found one port without a buffer::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[12]

The composer's synthesized netlist has 47,558 cells, as the 1.06 GHz
composer's, since the walker count does not reach the composer. The
delimiter levels were built (``make PART=w6 eco-levels``) but not signed
off, and no own check of the part was run on these layouts.

Not done
--------

- The w6 composer's port paths and its port buffer, then the top and the
  three delimiter levels' sign-off runs and the part's own checks.
- The g1150 grade was not laid out again.
