Mutation survivors after the first whole sign-off
=================================================

The whole sign-off runs of make-signoff-1 left 11 surviving mutants: four in
the lane (two of them control), two in the composer and five at the top (one
of them control). Each
was traced to the behaviour it breaks, and the testbench got two new cases
where the specification defines that behaviour:

- ``overlap`` (played by the abandon run): flows 2m and 2m+1 hold pending maps
  in alternating entries. Each odd flow's map overlaps only its even
  neighbour's pending map and must join, and after the entries are refilled
  with the numbers swapped, each flow's map overlaps its own pending map and
  must abandon the flow. The reference model gives the same records.
- ``drain`` (played by the config run): hold is set with fragments bound, and
  flush requests follow back to back while the last fragment leaves one lane
  and a chain of 56 or 57 maps holds the composer. A flush taken before every
  lane and the composer are idle abandons flow 0, and the run fails. Twelve
  phases on each lane give 48 trials.

.. list-table::
   :header-rows: 1

   * - level
     - before (all, control)
     - after (all, control)
   * - lane
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - composer
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - top
     - 26 of 30, 19 of 20
     - 28 of 30, 19 of 20

The after figures come from ``signoff run --only bench,mutants`` at each level
on the new testbench. The bench takes about 18 s in all (13 s before).

Remaining survivors
-------------------

Nine survivors remain. None was given a check, because none of the following
cases can be observed at the block's ports under the specified protocol, or
within the bench's time budget:

- composer, flow 110's in-flight count with bit 4 inverted in the carry: an
  exact re-encoding of the count, of which only zero and one are read.
- top, bit 7 of the rescan queue's stored flags: read only when a match-port
  close meets a rescan record of the same flow, which cannot happen, since a
  flow that sent a rescan record closes on the rescan port.
- top (control), the drop decision: it matters only for a flow closed between
  the decide and compose stages with a map of it in decide, and that map
  still holds the flow's in-flight count and blocks both a close and a flush.
- top, the table write of lane 2 without its reset: the station repeats a
  write that a core reset cut, so the table ends up the same.
- lane, a table write ignored in walker 0's address choice: writes are taken
  only while quiesced. The repeat after a core reset lands 4 to 5 cycles
  after the reset ends, and the first walker step comes at least 8 cycles
  after it.
- lane, ``map_ready`` ignored in the output register's free term: at the top
  the composer's input register is never ready in the cycle after a
  transfer, so the extra bubble is hidden.
- lane (control), walker 7's accept state updated on empty cycles: it changes
  only the accept field of a column without a match, which the composer
  never reads. It breaks the lane port's rule that accept is 0 without a
  match, which only a bench on the lane's own ports would see.
- lane (control), the station's acknowledge one core cycle early: the ring
  handshake gets up to one ring cycle shorter, which the specification
  allows.
- composer, bit 25 of a record offset in result slot 5: reachable only with
  an anchored flow of 32 MiB, about 8.4 million cycles of simulation.

Weaknesses
----------

- The lane's map port is seen only through the composer. A bench on the
  lane's own ports would catch the two lane survivors at that port.
- The repeated table write after a core reset lands without quiesced, and is
  safe by the margin above rather than by a rule of the specification.
- The drain check is statistical. The drained level is up for about two core
  cycles in the mutant, and a flush request reaches the top station at most
  once every 8.5 core cycles, so one or two of the twelve trials of a lane
  catch a lane left out of the drained term.
- No run produces a record offset above about 2^16, so the upper offset bits
  of a record are only seen at 0.
