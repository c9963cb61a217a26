Design review
=============

The plan was checked before any design work by working concrete cases through
it: areas and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Each row gives a fault found that way, its failing case, what was
changed, and the testbench run or layout run that shows the fix. The runs
named are those of the top-level testbench, on the base revision unless the
row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 18 8

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
     - status
   * - R1
     - Four lanes end fragments of four flows together, and the single-port
       composer SRAMs need eight cycles for the four compositions.
     - serious
     - A chain keeps its run in registers and writes it back once. Write-backs
       of new flows wait in a four-entry write buffer that each read searches
       by flow.
     - workload run, chain run
     - fixed in the design
   * - R2
     - One arrival releases 16 pending maps, and search, pending read and
       compose cost about three cycles a link.
     - serious
     - The chain is walked on the tags alone, each selected entry keying the
       next search. The pending SRAM is read one entry behind, and each
       composition takes the forwarded result.
     - chain run (``chain_cycles_per_map`` at most 1.0)
     - fixed in the design
   * - R3
     - Two maps of one flow reach the composer in one cycle, the second reads
       stale context and opens a second run, and the flow never closes.
     - serious
     - A map whose flow is already in the compose pipeline takes the
       forwarded run instead of the stored context, and a tag written in one
       cycle is seen by the next cycle's search.
     - slots run (two and four maps of one flow, in one cycle and in
       consecutive cycles)
     - fixed in the design
   * - R4
     - Counted from the lane's beat port, a 1,504-byte fragment's last byte
       waits 17 to 44 cycles in the FIFO before the 13 cycles start.
     - serious
     - FIFOs and serializers move into the dispatcher, the lane takes one byte
       a cycle, and the 13 cycles start at the last byte on ``frag_*``.
     - latency run (``compose_latency_cycles`` at most 13)
     - fixed in the design
   * - R5
     - A source that sends each fragment whole fills one lane's FIFO, holds
       TREADY and gets one byte a cycle.
     - serious
     - No SRAM is left for fragment buffers. The source's interleave rule is
       stated in the interface specification and the integration notes.
     - workload run (``bytes_per_cycle`` at least 3.95 under the rule)
     - specified
   * - R6
     - With ``rescan_ready`` low, a flow's close leaves on the match port
       ahead of its rescan record, which then hits the reused slot.
     - serious
     - A flow's records leave in order on the match port until its first
       rescan record, and on the rescan port from then on. The close waits
       until every earlier record of its flow has been accepted on both
       ports.
     - backpressure run
     - fixed in the design
   * - R7
     - A long flow in reverse order stops at the 64 KB limit, or a short
       fragment leaves a gap, and the flow's maps wait forever.
     - serious
     - Such a flow is abandoned at once (also on overlap and on a length
       mismatch), counted by its TUSER lengths and closed.
     - abandon run
     - fixed in the design
   * - R8
     - A start-state write between two maps of one flow joins maps walked with
       different sets, and under load a write that waits for idle lanes never
       lands.
     - serious
     - Configuration changes only while quiesced (hold, drain, flush), and
       stations refuse it otherwise.
     - config run
     - fixed in the design
   * - R9
     - A broadcast write that one lane refuses returns done, because later
       lanes rewrite the status.
     - serious
     - A station may raise a packet's status but not lower it.
     - ring run
     - fixed in the design
   * - R10
     - Walker channels of 14 um make the lane 190 um wide and the top about
       1.8:1, outside the aspect goal of 1.52 to 1.68.
     - serious
     - Channels of 11 to 12 um, with taps placed by the floorplan script.
     - top back-end run: lane 179.7 um wide with 11.49 um channels, top
       495.9 x 304.6 um, aspect 1.628
     - fixed in the design
   * - R11
     - A full-height composer owns M1 to M6 and M7 is vertical, so no top
       wire reaches the egress strip from the west.
     - serious
     - The composer stops short of the south edge, leaving a plain channel
       under it.
     - top back-end run: an 8.64 um channel under the composer, top routed to
       M7 with no overflow
     - fixed in the design
   * - R12
     - The kit's SRAM models OR a write into the old word, and a context
       written as 1,500 and then 3,000 reads back as 4,092.
     - moderate
     - Plain-overwrite models for all three macros, named as the macros'
       models.
     - config run (table word rewritten with fewer ones set), slots run
       (context rewritten)
     - fixed in the design
   * - R13
     - An SRAM clock lead of 40 to 60 ps at SS is only 23 to 35 ps at FF, and
       hold fails at the composer's write ports.
     - moderate
     - A lead of at least 40 ps at FF (about 70 ps at SS), charged on every
       register-to-SRAM setup path, and delay cells for inputs that still
       miss.
     - partition back-end run: least SRAM lead 44.6 ps (lane) and 44.8 ps
       (composer) at FF, hold slack +10.2 ps at FF in the lane's sign-off
     - fixed in the design
   * - R14
     - About 7,300 composer flops do not fit beside the SRAMs of a
       14,000 um2 composer at 56%.
     - moderate
     - Derived again from synthesis and the routed growth: the composer
       synthesized to about 47,800 cells and is 91.6 x 291.6 um (about
       26,700 um2).
     - top back-end run: composer at 55.6% after routing
     - fixed in the design
   * - R15
     - A delimiter part powers up with a random enable, base software does not
       write address 0x30, and one class resets every walker.
     - moderate
     - A core reset clears the enable.
     - planned: reset_core run on the delimiter revision, with ``DELIMITER``
       unwritten
     - planned for the delimiter revision
   * - R16
     - A delimiter byte must raise no match, but only the next state was
       gated.
     - moderate
     - An AND gate on the accept bit too, with room kept in the walker
       channels.
     - planned: config run on the delimiter revision (a delimiter byte that
       would otherwise match); at the base's sign-off (make-signoff-2) the
       walker loop keeps +300.6 ps at SS from the read data and +99.5 ps from
       ``select_class``, against 60 ps kept (worst-paths record)
     - planned for the delimiter revision
   * - R17
     - The locked cell limits are twice the estimates.
     - moderate
     - None. They are ceilings, because synthesis settings alone move a count
       by half, and each level's count is tracked against its estimate.
     - first synthesis (the sizing table of the design plan)
     - no change
   * - R18
     - The SRAM power for IR is added to the Liberty's, so a 256x128 counts
       about 7 mW.
     - moderate
     - None. The drop is overestimated, not underestimated.
     - IR run at each level
     - no change

A second reading of the plan, together with the interface specification,
found six more cases.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 18 8

   * - case
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - 1
     - In an unanchored run, a column that had already matched broke at a
       start-set miss, and the break point overwrote its match.
     - serious
     - A breaking column keeps its match. The break point is stored only in a
       column that has none.
     - rescan run
     - fixed in the design
   * - 2
     - Hold was set while TIDs interleaved, an unbound first beat blocked the
       port in front of bound fragments, and the block did not drain.
     - serious
     - Before hold the upstream finishes its open fragments and starts no new
       one, and it sends no beat of a flushed flow until hold is cleared.
       This is an integration rule.
     - ring run
     - specified
   * - 3
     - A close on the rescan port overtook the flow's match record, which was
       still waiting on the match port.
     - serious
     - A close waits while the other port's queue holds a record of its flow.
     - backpressure run
     - fixed in the design
   * - 4
     - Fragments sent twice made the byte count complete early, and an
       abandoned flow closed while maps of it were still on their way.
     - serious
     - The final-send TUSER bit and a count of fragments in flight per flow.
       A flow closes only after its final-send map and every earlier fragment
       have reached the composer.
     - abandon run
     - fixed in the design
   * - 5
     - After a core reset, open flow slots were lost, and a fragment cut in
       the middle was read as a new one.
     - serious
     - A core reset frees all slots without a close record and ends open
       fragments. The upstream discards those flows and starts each TID
       with a new first beat.
     - reset_core run
     - specified
   * - 6
     - During a reset the ring input could not refuse a packet, and the
       stations lost the word alignment of later packets.
     - serious
     - ``ring_in_ready``, low during a ring reset and for 4 ``ring_clk``
       cycles after it.
     - reset_ring run
     - fixed in the design

The reset_both run covers cases 5 and 6 with both resets applied together.

A reading of the signed-off base revision, against the plan and the interface
specification, found four cases where the testbench or the specification fell
short. The RTL changed only by simulation lines, and synthesis gives the same
netlists.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 18 8

   * - case
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - 7
     - The one-hit assertion of the composer's chain search fired before reset
       in gate-level runs that start from all ones, and was removed, so two
       pending entries found by one search went unnoticed.
     - moderate
     - The assertion (``chain_single``) is back, active from the first cycle
       after the synchronized reset has been low, in simulation only.
     - every testbench run; the chain assertion check, which must see it fire
       once on a forced double hit
     - fixed in the testbench
   * - 8
     - The lane's map port was seen only through the composer. Walker 7's
       accept field set on empty cycles and ``map_ready`` left out of the map
       register's free term both survived, and the rule that accept is 0
       without a match was never tested.
     - moderate
     - The interface specification states the port rules of ``frag_*`` and
       ``map_*``. A lane testbench drives the lane's own ports, compares each
       map with the model's and checks those rules.
     - lane testbench (four runs beside the lane's sign-off bench)
     - fixed in the testbench
   * - 9
     - No run gave a record offset above about 2^16, and the specification did
       not say what a fragment whose offset plus length passes 2^32 does.
     - moderate
     - The specification states that offsets wrap at 2^32 and what follows
       from it. The wide case has an anchored run of 66,000 bytes whose match
       (65,600, with a carry into bit 16) and abandoned record (66,000) carry
       bit 16, and four flows at the top of the range, two of which wrap.
     - abandon run (wide case)
     - specified
   * - 10
     - A table write that a core reset cut had to keep clear of the walkers,
       and did so by margin, not by a stated rule.
     - moderate
     - The station completes an access that it took before the core reset
       during that reset (X1 below), so the SRAM is written by cycle 27
       after ``core_rst_n`` falls, while the walkers are in reset. An
       assertion in the lane (``table_write_alone``) fails any cycle in
       which a table write meets a walker read.
     - reset_core run (core reset at each of 16 cycles across a table write's
       handshake, a beat in the first cycle after each reset)
     - specified

Review of the delimiter change
------------------------------

Before the change was written, its plan and the interface specification's
parts on it were read against the requirements alone, working each case
byte by byte. The rows give what was found and how the delimiter revision
answers it. The runs named are the revision's testbench runs (its delimiter
test runs after the reset_core run) and its layout checks.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 18 8

   * - case
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - D1
     - A core reset clears the enable together with the hold bit, so traffic
       can resume with the delimiter off, and a line profile then matches
       across a line end.
     - serious
     - The host writes DELIMITER again before the profile's traffic, or
       programs the delimiter class to state 0 without accept, which gives
       the same maps with the enable clear.
     - delimiter test (core reset in mid-fragment and idle, records then
       equal the base revision's)
     - specified
   * - D2
     - A hit built from the class compare alone resets the walkers with the
       enable clear.
     - moderate
     - The hit flop loads the enable and the compare together.
     - delimiter test (class programmed with the enable clear), equivalence
       of the ECO lane to the changed RTL
     - fixed in the design
   * - D3
     - The interface specification gave the register fields but not the
       delimiter's effect on the walk, so a testbench could not predict it.
     - moderate
     - The interface specification states the rule (section 'Delimiter
       revision').
     - reference model tests of the revision
     - specified
   * - D4
     - A compare of the select-stage class reaches the gates one byte late,
       which shows when a fragment ends with a delimiter and the next follows
       at once.
     - moderate
     - The hit is registered from each pair's address-stage class copy, the
       one that gives bit 4 of the same byte's SRAM address.
     - delimiter test (delimiters on last and first bytes, back to back)
     - fixed in the design
   * - D5
     - In a cycle without a byte, a hit could force the held state to 0.
     - moderate
     - The gates act on the table's output only. A cycle without a byte
       takes the held state, which no gate touches.
     - delimiter test (paced rounds with delimiters beside the pauses)
     - fixed in the design
   * - D6
     - A gate on the SRAM address would also reset start states and table
       write addresses.
     - moderate
     - The gates sit on the entry select's output, ahead of the state, the
       accept capture and the walk input of the address mux.
     - delimiter test (first-byte delimiter with nonzero start states),
       equivalence of the ECO lane
     - fixed in the design
   * - D7
     - A DELIMITER flop on a gated clock leaf would miss the core reset and
       its own writes.
     - moderate
     - Every new flop joins an ungated core_clk leaf, with a load mux and a
       synchronous clear.
     - frozen clock_tree check of the ECO lane, delimiter test (core reset
       while idle)
     - fixed in the design
   * - D8
     - Each scan flop inverts, so a chain that gains an odd number of flops
       flips its output.
     - moderate
     - The change's flops are spare flops that already sit in the base's
       chains, so every chain keeps its length and inversion.
     - scan shift of the ECO lane and the revision's top
     - fixed in the design
   * - D9
     - A broadcast write followed at once by clearing hold can leave lanes
       that disagree.
     - moderate
     - The host clears hold only after every configuration write has
       returned done (the configuration sequence of the interface
       specification).
     - ring run
     - specified
   * - D10
     - The register might add ring crossings without constraints.
     - moderate
     - None needed. The register is written and read in core_clk through
       the station's existing qualified crossings.
     - crossings check of the ECO lane
     - no change
   * - D11
     - Which fields a core reset clears was not stated.
     - minor
     - A core reset clears the enable and keeps the class, like the other
       configuration.
     - delimiter test (read-back after a core reset)
     - specified
   * - D12
     - A read of DELIMITER that meets a core reset had no stated outcome.
     - minor
     - It returns busy, or done with the class and the old or the cleared
       enable.
     - delimiter test (read cut by a core reset at a row of cycles)
     - specified
   * - D13
     - Reserved bits were undefined, and the host could not tell the
       revisions apart.
     - minor
     - Other bits read as 0. Writing a class with the enable clear and
       reading it back tells the revisions apart.
     - delimiter test (read-back of all ones)
     - specified
   * - D14
     - A fragment that ends with a delimiter ends in state 0, which need not
       be a start state, so its successor is rescanned.
     - minor
     - With the enable set, state 0 should be a start state, and the rescan
       applies the same rule.
     - none in the testbench
     - specified

The review also recomputed the walker loop with the gate: 41 of the 60 ps
kept (estimate, with the gate's OCV). The metal-only change takes at most
37.7 ps of it at any address pin (metal-only ECO record).

Review of the hold budgets
--------------------------

The first derivation of the partition hold budgets (a guarantee of 25 ps at
every output and 20 ps of credit on the map inputs of both partitions) was
read against the requirements and the plan by a reader who had no part in
it, working FF and SS, both modes, the scan chains, both directions of the
map ports, the delimiter lane, the ring and a layout with no wire between the
partitions. It was measured on the release 1.0 layouts with their sign-off
parasitics. The budgets in the plan are the answer to these rows.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 18 8

   * - case
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - B1
     - The sign-off's output check counts from the reference register's
       early arrival, not its late one as the derivation took it, so the
       sender's own spread (20.9 ps in a lane, 26.0 ps in the composer at
       FF) was missing from the skew. Lane 2 to the composer then allows
       -0.8 ps of credit against the 20 ps given, and the composer to lane 1
       3.0 ps.
     - serious
     - The skew is taken as the sign-off counts it, with the common-path
       credit of the top's tree. It leaves at most 6 ps on the map inputs,
       so no input takes credit. Both partitions were laid out again with 0
       (hold-budgets b7 and b9).
     - flat timing, boundary skew check
     - fixed
   * - B2
     - The flow's timer counts the output check from the late arrival less
       the partition's own common-path credit, so it holds outputs tighter
       than the sign-off and pads the lanes' map outputs.
     - moderate
     - The guarantee stays at 25 ps, which the lanes' outputs deliver with
       21 ps to spare at sign-off. The difference between the two counts is
       stated in the plan.
     - lane sign-off timing (hold cells counted by kind)
     - specified
   * - B3
     - The ring hops from lane 0 to lane 1 and from lane 2 to lane 3 have no
       wire cell, and the composer's ring registers are clocked about 18 ps
       after the lanes'. With 25 ps at the ring outputs the composer's ring
       input failed the zero-wire rule by 3.1 ps.
     - moderate
     - Ring outputs guarantee 55 ps (minimum output delay -47 ps), which the
       8 ns period pays for. The ring hops have their own skew floor.
     - flat timing, boundary skew check
     - fixed
   * - B4
     - Nothing checked the reference skew that the budgets assume, and the
       first allowance had 0.08 ps to spare.
     - moderate
     - ``make flat-timing`` measures the skew on every layout and fails below
       the floors (-25 ps lane to composer and back, -55 ps along the ring).
     - flat timing, boundary skew check (seen failing at a floor of -10 ps)
     - fixed
   * - B5
     - The contract gave every output 660 ps outside, but the ring outputs
       have 5.6 ns, and listed the ring inputs as driven by the top.
     - minor
     - The contract lists the ring outputs apart and states the skew terms.
     - none
     - specified

The reader found sound: the signs of both minimum delays, the 8 ps hold
uncertainty counted once, the sign-off configurations' port entries against
the SDCs, the top's locked budgets unchanged, no scan chain leaving one
partition for another, shift mode at FF equal to ``func``, and the top-driven
inputs at 0. Not worked: the TT corner, shift at SS, and the hand-off SDCs and
timing views with the new budgets.

Review of the spare cells and the metal-only change
---------------------------------------------------

The first spare plan and the first metal-only delimiter script were read
against the requirements and the plan by a reader who had no part in them.
The reader worked the walker loop with the spares where they stood, repair
without new cells, the spare flops in the chains and the proofs, the ring
station's address 0x30, the fill, IR drop, and a later one-gate fix in the
composer and at the top, on the routed layouts of that build. The plan and
scripts as they now stand are the answer to these rows.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 18 8

   * - case
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - C1
     - The walker-loop check subtracted the base's worst path from the
       changed lane's worst, and the two were different paths. Pin by pin,
       the first change took up to 80.0 ps of the 60 ps kept
       (``select_class`` and ``rd_out`` into walker 6 ``addr_in[1]``).
     - serious
     - The check compares the worst path at each of the 64 address pins and
       fails if the change takes more than 60 ps at any of them. With C2 the
       change takes at most 37.7 ps.
     - walker-loop check (metal-only ECO record)
     - fixed
   * - C2
     - The entry clusters stood at the middle of a four-level cone from
       ``rd_out``, but the 16:1 select ends at level two. The clusters sat at
       the top of the select column, and a gate cost up to 62 um of detour.
     - serious
     - Two entry clusters per walker, at the lower and upper half of its
       select outputs (level two), with LVT ``AND2x2``.
     - walker-loop check
     - fixed
   * - C3
     - The hit flops stood in the logic strip, 92 um from their loads. The
       first script left 40 slew violations at SS and passed; the second
       chained three buffers on each hit net and took eight cells of the
       general set.
     - serious
     - A hit cluster in each pair's channel, the compare and enable gate
       beside the pair's own class copy, ``BUFx4`` fan-out for the class
       and enable, each pair bound to its own clusters, and repair limited
       to the delimiter set. The change now needs no repair.
     - ECO summary (0 slew buffers), sign-off electrical of the revision
     - fixed
   * - C4
     - The project's routed equivalence job of the changed lane was
       inconclusive, because the prover pairs registers by name and the
       spare flops keep theirs. With the ten used spares renamed it proved
       equal in about 20 s.
     - serious
     - The ECO writes a register map, and the job renames the used spare
       flops in its copy of the netlist. The sign-off's own ``equiv`` and
       ``rtl`` pair them unaided.
     - routed equivalence of the changed lane, sign-off equiv and rtl
     - fixed
   * - C5
     - The script no longer wrote the chain lengths that the revision's
       scan-shift check and the hand-off read.
     - serious
     - It writes them again (equal to the base's).
     - scan-shift check of the revision, hand-off
     - fixed
   * - C6
     - The script wrote its database without judging it, its hold repair
       looked at 50 ends a group and only at ends on changed nets, and it
       read the arrival time as the slack.
     - minor
     - Hold ends are all paths through a pin of a spare in use, the slack is
       the last figure of the line, and the script fails on any slew or
       capacitance violation, setup under 20 ps or a hold miss through the
       change.
     - ECO run (faults line of its summary)
     - fixed
   * - C7
     - A spare counted as free if this session had not taken it, so a later
       change on the delimiter lane would take cells already in use.
     - minor
     - A spare is free only while every data input is on a tie net. Tie
       nets and spares are kept from repair again after the change.
     - none
     - fixed
   * - C8
     - The plan priced 110 um of wire at 10 ps. With the kit's RC and a
       ``BUFx2`` it is about 90 to 150 ps at SS, and half the top clusters
       stood in plain channels, which hold only repeaters.
     - minor
     - Full clusters stand in the top's logic strips and repeater clusters
       in the channels (reach 85 um). The plan prices the detour and limits
       the top's set to hold, scan, ring and slack-rich fixes.
     - targets check (spare reach)
     - fixed
   * - C9
     - The plan, this review, the integration notes and the hand-off notes
       still gave the 1.1 change (146 cells added, new chain lengths).
     - minor
     - Brought up to the metal-only change.
     - none
     - fixed
   * - C10
     - The cell tables counted spares as logic and flops, and the reach was
       measured from the clusters' anchors, not the placed cells.
     - note
     - Spares are a kind of their own, and the targets check measures the
       reach on the routed layout.
     - targets check
     - fixed

The reader found sound: the spare counts, names and shares, every spare input
on its own cluster's tie net and every output open, every spare flop on a
``core_clk`` leaf and in a chain, dont-touch kept through every stage,
utilization, SLVT share and channel density, the address decode of 0x30 and
the read-back, hold on the chain links through the used spare flops, and IR
drop and power (a spare leaks 0.5 to 4 nW at SS, and a clocked spare flop
draws about 0.6 uW). Not worked: gate-level and scan-shift simulation of the
revision, and its composer and top.

Review of the 1.15 GHz grade
----------------------------

The grade's plan and its closure were read against the requirements by a
reader who had no part in them, with the routed grade lane and delimiter
lane, the composer as it stood before its last step, and the top on the
partitions' first views. The reader worked a ready input into a clock-gate
enable, an input into a register and an output with 209 ps inside, hold at
FF with the grade's repair and flat across the hierarchy, the walker loop,
the composition loop, the map wires, the delimiter change, IR at the higher
power and the 1.06 GHz grade, and ran the flat-timing script on those
layouts.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 18 8

   * - case
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - G1
     - Flat hold at FF on the top's ready inputs: -0.52 ps from
       ``match_ready`` into ``u_egress.u_match_queue.write_pointer[0]``,
       with +2.68 ps in the top alone. The flat run takes the top ports'
       reference from every register of the die, 3.2 ps earlier at FF.
     - serious
     - The top's hold step after routing keeps 20 ps and may spend setup to
       5 ps. Flat hold then read -3.45 ps at FF (from -5.39 with 10 ps),
       because the die-wide reference clocks before the top's own at FF.
       Repairing the two ready inputs as if 30 or 12 ps early left the ends
       unrepaired (their setup in the top alone is too small). The step now
       picks the port reference on the extraction, and repairs the ends
       for which 20 ps would cost too much setup again towards 12 ps: top
       alone +15.0 ps, flat +4.89 ps at FF and +11.67 ps at SS.
     - flat-timing check (record 'The 1.15 GHz grade: flat hold and the
       composer's chain lengths')
     - fixed
   * - G2
     - Reference skew from the composer to the lanes at FF -26.8 ps against
       the -25 ps floor, with the composer's SLVT tree (mean arrival 322.5
       ps against 335 ps for the lanes) under a top built for the
       composer's first view.
     - moderate
     - The top is built again on the final composer view, whose latency its
       tree balances.
     - flat-timing check, skew floors
     - passes on the final views (worst -14.5 ps)
   * - G3
     - The map wire from lane 0 to the composer took 434 ps through ten
       ``BUFx2`` and ``BUFx3`` at SS, where the plan assumed 185 ps, and the
       top's share kept about 5 ps.
     - moderate
     - The plan gives the measured wire and keeps the register on the map
       path as the fallback. Flat setup at SS checks the path.
     - flat-timing check
     - the plan corrected
   * - G4
     - The grade's configurations drop the 20 ps setup guard band of
       release 1.1 to 0 without a reason in the plan.
     - moderate
     - The grade's targets are 0 ps. The plan gives that reason, and the
       integration notes say the grade carries no guard band.
     - plan, integration notes
     - fixed
   * - G5
     - The 4 to 6 ps that hold reads worse flat than in a block is not
       derived. The lane's own and flat internal hold were 6.06 and
       6.09 ps, and the loss appears at the top's port ends (G1).
     - minor
     - The plan's grade section gives the measured figures and where the
       margin is kept.
     - plan
     - fixed
   * - G6
     - The useful skew (late gates and registers, ``compose_overlap`` four
       ``BUFx2`` later inside the composition loop) is given only in the
       settings' comments.
     - moderate
     - The plan lists every late-clocked cell with its buffers and the slack
       that pays for it, and the composer's run record gives the figures.
     - plan, composer record
     - fixed
   * - G7
     - The top record's sign-off timing figure came from a run that failed
       on the composer view's own period (-67.2 ps), and its flat figures
       used the flow's parasitics.
     - minor
     - The run table marks the failure. The top ran again on the final
       views.
     - run table, grade sign-off record
     - fixed
   * - G8
     - The scaled-SRAM IR estimate was promised but not given, and the
       plan's factor of 1.085 for the drop was too high, since the
       sign-off's power run already uses the grade's period.
     - minor
     - The plan gives the estimate from the SRAM adders alone (lane about
       0.82%).
     - plan
     - fixed
   * - G9
     - The 1.06 GHz layouts were compared with release 1.2 only at 269e5c0,
       before later flow changes.
     - minor
     - ``make layout-sums`` ran again on a rebuild from 2597bed, which
       carries the grade's flow: equal at all six levels.
     - layout-sums
     - fixed
   * - G10
     - The composer's 29 ``core_clk`` chains are 377 to 399 flops long at
       the grade, where the plan gives 397 each: the step that puts each
       chain's ends at the flops nearest its ports takes them out of other
       chains. The scan-shift check fails at the composer and the top.
     - moderate
     - Ends trading places with each chain's own first or last flop keep
       397 in every chain, but the top built on that composer missed flat
       hold by 10.76 ps, and with the partitions' clock pins a buffer later
       flat setup by 8.15 ps; the composer stays as it was, and the target
       is listed as missed with its cause.
     - scan-shift check; flat-timing check (record 'The 1.15 GHz grade: flat
       hold and the composer's chain lengths')
     - open

Review of the six-walker derivative
-----------------------------------

The derivative's plan was read against the requirements by a reader who had
no part in the derivative, with the first routed w6 lane and its first
delimiter change, the w6 composer while it was laid out for the first time,
the 8-walker layouts and sign-off reports for comparison, and the
derivative's scripts, settings and configurations. The top was not laid out
yet. The reader worked the pins and utilization of the new lane and
composer outlines, the top's aspect and channels, the map wires and the
latency, the delimiter change on three walker pairs, IR, the 8-walker builds
left unchanged, and the rescan statement. The first lane and composer had
been laid out before the reading finished, as trials of the floorplan
script.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 18 8

   * - case
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - W1
     - The delimiter change on the first w6 lane ended at -24.01 ps of setup
       at SS on ``read_hold[0]``: the base end kept 91 ps and the read-back
       ``OR2x2`` with the decode's load took 115 ps (105 ps on the 8-walker
       lane, which had 173 ps). The plan kept a reserve for the walker loop
       only.
     - serious
     - The six ends keep 110 ps of setup beyond the repair margin from the
       tree on (plan, 'Delimiter change at six walkers'), and the change
       ends at +32.95 ps. A first fix clocked the six flops later, which
       lengthened the lane view's latest clock path and made the top clock
       the lanes up to 77 ps before the composer at FF, so it was replaced.
       The ECO itself fails below 20 ps.
     - the ECO's setup goal, lane sign-off of the revision
     - fixed
   * - W2
     - The delimiter revision's sources could not be made: the Makefile
       writes the six-walker cases in the patched copy, and the patch's
       delimiter cases took no walker count (TypeError), which would have
       stopped every delimiter build, 8-walker and g1150 included.
     - serious
     - The patch's delimiter cases take the walker count and the host rule.
       Its 8-walker cases are byte-identical to before, and the patched
       copy's 81 tests pass.
     - ``make eco-sources``, the patched copy's model tests in CI
     - fixed
   * - W3
     - ``make test`` failed while the w6 top had no configuration (no feed
       points yet), and the part's bench runs lengthen CI.
     - serious
     - The top's configurations are written from its first layout's feed
       points. CI is timed again on a clean clone.
     - CI
     - fixed
   * - W4
     - Power and IR could not run at any w6 level: the power run named
       ``test=workload``, which the w6 bench calls
       ``test=workload,cases=cases-w6``.
     - serious
     - The configurations name the derivative's workload run.
     - power and ir checks of every w6 level
     - fixed
   * - W5
     - The walker-loop check expected 64 SRAM address pins, where a
       six-walker lane has 48, so it could not judge the 60 ps reserve.
     - moderate
     - The check counts eight pins a walker SRAM. On w6 the change takes at
       most 40.5 ps of the reserve, and the 8-walker lane still passes.
     - walker-loop check
     - fixed
   * - W6
     - The plan's top column table gave 8.64 um channels and 27.216 um strips
       where the floorplan script writes 8.208 um and 27.648 um.
     - minor
     - The table is taken from the script's output.
     - plan
     - fixed
   * - W7
     - The lane rows leave 4.32 um at the south edge, where the 8-walker top
       placed about 835 cells (753 buffers) under its south lanes, and the
       plan did not say where they go.
     - minor
     - The plan says so, and the first top placement and route are read
       for it: the w6 top routed with 0 violations and its flow setup
       +46.2 ps.
     - top sign-off
     - fixed

Review of the ring station under a core reset
---------------------------------------------

The released RTL was read for what a ring access does when a core reset
meets its crossing, and the readings were run in the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 18 8

   * - case
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - X1
     - A read of lane 0 STATUS with ``core_rst_n`` falling 32 to 52
       ``core_clk`` cycles after its first word came back done with data 0,
       at every station and for every register. A CONTROL write of 0x1 with
       the reset 20 to 44 cycles after its first word came back done and was
       made again after the reset, so hold stayed set and no new first beat
       was bound. A DELIMITER write with the enable set left the enable set
       after the reset in about a third of such cuts. The station fixed a
       reply's status when it took the access, and the core reset cleared
       the core side of the crossing while the ring side kept its request.
     - serious
     - The core side of each crossing is reset by the ring reset through its
       own synchronizer, so an access that a station took completes during
       the core reset, once, and the lane's table write strobe follows it.
       The station takes no access once it sees its core side in reset.
     - ring run (STATUS read and CONTROL write at 24 reset points each);
       delimiter test (DELIMITER write and read and composer START read,
       each with a reset at a row of points)
     - fixed
   * - X2
     - The floorplan check compared the lane's top routing layer with the
       same setting, so its routing-layer and pin-layer items could not
       fail.
     - moderate
     - The wanted layer is the lane limits' top layer.
     - floorplan check, seen to fail on a lane set to M6
     - fixed
