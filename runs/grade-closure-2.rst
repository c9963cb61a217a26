The 1.15 GHz grade: flat hold and the composer's chain lengths
==============================================================

After the grade's first sign-off (grade-signoff-1) two targets were missed:
flat hold at FF and SS on the ready inputs into the egress queues, and the
lengths of the composer's scan chains. This record gives what was changed,
with its figures before and after, and the attempts that failed. Setup is at
SS in ``func``, hold at FF unless SS is named. Sign-off figures come from
``signoff run signoff/LEVEL-g1150.toml --only slack`` on the working build,
flat figures from ``make GRADE=g1150 flat-timing`` on those runs'
parasitics (``FLAT_SIGNOFF`` pointed at them).

Flat hold: the top's hold step after routing
--------------------------------------------

Flat timing reads the top's ports against the register nearest the mean
clock arrival of the whole die; the top alone reads them against its own
registers. The ready inputs ``match_ready`` and ``rescan_ready`` into
``u_egress.u_match_queue.out_record`` therefore kept 6.6 ps of hold in the
top and missed flat by 3.45 ps (grade-signoff-1).

The top's hold step after routing had picked the port reference before the
extraction, and saw 12.3 ps on ``out_record[44]`` where sign-off read
6.6 ps. The step now picks the reference on the extraction
(``HOLD_ECO_REFERENCE_EXTRACTED``, as the composer already did), and ends
that the first pass to 20 ps leaves alone because their setup cannot pay
for the whole repair are repaired again towards 12 ps
(``HOLD_ECO_SECOND_MARGIN``, ``flow/scripts/hold_eco.tcl``; commit
999303f). The first pass found 413 ends (-20.40 ps against the 28 ps of
margin and uncertainty) and added 516 cells, the second found 2 ends under
12 ps and added 5: 521 hold cells after routing, against 489 before. Only
the top's last stage ran again; its partitions and earlier stages are those
of grade-signoff-1.

.. list-table::
   :header-rows: 1

   * - figure
     - before (grade-signoff-1)
     - after (commit 999303f)
   * - top alone: setup / hold
     - +12.3 / +6.6 ps
     - +8.77 / +15.01 ps
   * - flat, func: setup at SS
     - +38.3 ps
     - +37.29 ps
   * - flat, func and shift: hold at FF / SS
     - -3.45 / -2.28 ps
     - +4.89 / +11.67 ps
   * - flat: worst reference skew between a lane and the composer
     - -14.5 ps (floor -25)
     - -14.45 ps
   * - routed flow report: setup
     - +9.4 ps
     - +5.23 ps

The delimiter top keeps the base top's database, so the step serves it too
(``--only slack``: the same +8.77 / +15.01 ps). Both tops' slack rows in
``runs/signoff.csv`` were written by ``--only slack --record`` runs of these
layouts.

The composer's chain lengths: three attempts
--------------------------------------------

The composer's chains start and end at the flops nearest their scan ports
(``SCAN_ENDS_AT_PORTS``, composer-g1150). The step took those flops out of
the chains where they stood, so the 29 ``core_clk`` chains are 377 to 399
flops long where the plan gives 397 each, and the scan-shift check fails on
the lengths at the composer and the top (every chain shifts).

1. Ends taken out of their chains (grade-signoff-1): lengths 377 to 399.
2. Each end flop trades places with the chain's own first or last flop
   (commit 3c8c4a3), with the hold step after routing keeping 6 ps of setup
   (commit 3151191). A margin of 0 left ``lane0_map_data[94]`` at -2.98 ps
   in the flow's report behind two hold cells, 3 left -2.81 ps (sign-off
   +0.33 ps), 6 left +5.26 ps. The composer then passed: sign-off setup
   +7.43 ps, hold +4.62 ps, and the scan-shift check passed at all three
   levels (composer 30 chains of 397 and 109 flops). The top, built again
   on its views, passed alone (+8.77 ps setup, +6.14 ps hold), but its tree
   now clocked the egress queues' registers 67 ps after the die-wide
   reference at FF (376.1 against 308.8 ps, with OCV), and flat hold fell
   to **-10.76 ps** at FF and **-9.43 ps** at SS (setup +8.40 ps).
3. As 2, and the five partitions' ``core_clk`` pins one ``BUFx2`` later at
   the top, to bring the die-wide reference to the top's own (a trial
   setting of ``LATE_CLOCK_CELLS`` for partition pins, not committed). Mean
   register arrivals at FF moved from top 346.8 / composer 323.7 / lanes
   333.9 ps to 346.0 / 353.4 / 348.0 ps. The top passed alone (+7.85 ps
   setup, +7.77 ps hold) and flat hold passed (+5.65 ps at FF, +23.09 ps at
   SS), but flat setup at SS failed: **-8.15 ps** at
   ``u_dispatcher.u_buffer.out_beat[67]`` (an ingress input) and -4.49 ps
   into the egress queues.

Cause: the top's input ports are judged twice, against two references. The
die-wide reference moves against the top's own by about 18 ps more at SS
than at FF (attempt 2: -17 ps at FF, about 0 at SS; attempt 3: -2 ps at
FF, +16 ps at SS), since most of the die's registers sit behind the
composer's SLVT tree and the lanes' trees, and the top's registers behind
the top's LVT tree. Both checks pass only where the top alone keeps more
than that between its setup at SS and its hold at FF on those inputs. On
the top of grade-signoff-1 the hold step left the ready inputs at +8.8 ps
of setup and +15.0 ps of hold; on the tops built on the composer with
chains of 397 the same step left +13.6 / +6.1 ps (attempt 2, ready inputs)
and +7.8 / +7.8 ps (attempt 3, an ingress input and the ready inputs), so
the window was too narrow for the corner difference. Since the flat
hold and setup of the die matter more than 2 flops of shift length in some
chains, the composer stays as in grade-signoff-1 (commit f1ef707 reverts
attempt 2), and the chain lengths stay a missed target.

The composer's DEF rebuilt from commit f1ef707 equals the one of
grade-signoff-1 (SHA-256 890feb2b...), and the top's figures equal those
above.
