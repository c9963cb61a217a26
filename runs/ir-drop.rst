Drop at the composer's row ends and at the lanes' pins
======================================================

Two drop misses stood after the first whole sign-off runs: the composer at
1.0019% against its 1%, and the top at 8.37% (VDD) and 7.97% (VSS) against
its 2%.

Composer
--------

The worst cells sat at row ends. Rows east of the two west SRAMs start at
x = 17.8 um, and the M5 VDD strap at 16.2 um lies over the SRAM, so the rail
was fed from the strap at 27.0 um alone. Rows between the two map SRAMs run
to the east edge at 91.5 um, 10.5 um past the last strap. Only 0.1% of the
cells dropped more than 0.57%.

The M5 strap pairs now stand every 5.4 um from an offset of 2.7 um, so every
row end has a strap within 2.7 um. M5 demand at global route stayed at 36.5%,
and the router finished with no violation.

Top
---

The top's analysis takes a partition as one load per supply net, joined to
the middle of each shape of the partition's supply pins. The lane's view gave
each M5 strap as one shape of full height, so the whole lane (57.6 mW) entered
at 17 points on its half-height line. The current report showed 3.9 mA in the
3.1 um of 0.12 um strap from such a point to the nearest M6 strap of the top
(about 12 ohm, 46 mV of the 58.6 mV).

In the lane the rails feed each strap along its whole height, through a via
stack at every VDD and every VSS rail. The lane's view now gives each strap as
one shape for each 1.08 um of rail pitch, written by the view step from the
routed lane. The metal is the same, and the lane's own drop, measured from its
straps, is judged in the lane's sign-off.

Results
-------

.. list-table::
   :header-rows: 1

   * - drop
     - before
     - after
   * - composer, VDD
     - 1.0019% (7.01 mV)
     - 0.5609% (3.93 mV)
   * - top, VDD
     - 8.37% at ``u_lane1``
     - 0.90%
   * - top, VSS
     - 7.97% at ``u_lane0``
     - 0.98%

The after figures are from the whole sign-off runs of make-signoff-2, on the
layout with the wider V6 cut pitch (make-signoff-1 read 0.80% and 1.05%). The
lane was not laid out again, and its own drop is still 0.51%. The worst cells
of the top are now its own clock buffers in the channel between the lane
columns (x = 200.6 um). The partitions' drops and the top's add to at most
1.54% on each rail, within the 3% of the specification.

Not checked: the top's analysis still takes the lane as an ideal conductor
between the shapes of its view, so the sum of the two levels is the only
figure for a cell inside a lane.
