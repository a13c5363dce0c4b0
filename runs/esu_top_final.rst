Top, clock tree to GDS
======================

The top was taken from its global route through the clock tree, repair at
both corners in both modes, the route, one round of repair on extracted
wires, fill and the GDS merge with ``make esu_top-final``, on the lane's and
the memory partition's final views. The figures are from commit 0d3547b.
The final layout routes with no violations and meets setup at SS and hold
at FF on its own extraction, and flat across all levels.

Clock tree
----------

The lane's view gives an insertion delay of 240 to 290 ps at SS and the
memory partition's 390 to 445 ps, and the tree builder takes both from the
views' clock tree paths. It drives each partition's clock pin early by that
delay, and the top's own registers see the clock about 537 ps after the
port::

    clock clk: 2937 registers, mean arrival 536.8 ps, from 533.6 to 547.9
    clock pin u_lane0/clk: arrival 283.5 ps
    clock pin u_lane1/clk: arrival 272.5 ps
    clock pin u_lane2/clk: arrival 281.4 ps
    clock pin u_lane3/clk: arrival 279.5 ps
    clock pin u_mem/clk: arrival 126.3 ps

At the slew of these pins the views give about 250 ps for a lane and 400 ps
for the memory partition, so their registers see the clock within about 20
ps of the top's mean. reg_clk has a tree of its
own, 153 to 163 ps. A reorder entry's clock gate, whole, stood 244 ps ahead
of its last register, because its tree spanned all four slice columns, and
its enable path from the lanes' sequence numbers lost that (-184.3 ps after
the tree). Each gate is copied into every column of its registers, now at
the floorplan, and the gates stand at most 122 ps ahead.

Constraints
-----------

Two faults of the top's constraints showed only behind the tree:

- The resets' input delays counted from the mean register arrival, so the
  maximum delay of one period, which ignores clock latency, also took in
  the tree's 535 ps (rst_n into its synchronizers at -33.9 ps). Their input
  delays now count from the clock's edge at the pin.
- The scan mode had no exceptions on the register port crossings, so hold
  repair in shift, on the extracted wires, put 1,054 buffers on the held
  data into the core, and the functional bound of one clk period was missed
  by 167.7 ps. The crossings
  keep their bound in shift too, of one shift period, without hold checks.

Routing
-------

The memory partition's write pins are on M4 at its west edge and the lanes'
pins on M5. At y = 1.08 um and at a lane pitch of 87 um they lay half a
track off the top's grid: the router found no access point for 204 write
pins (``DRT-0073``), and left 2,897 violations on M6 and V6 along the edges
of lanes 1 and 3. The partitions now stand on the 0.048 um track grid, at a
lane pitch of 86.976 um and a gather channel of 1.296 um.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS at SS, ps
     - TNS, ps
     - Hold at FF, ps
     - Router violations
     - Parasitics
   * - global route
     - +47.5
     - 0
     - -7.6
     - 
     - global route
   * - clock tree, after repair
     - -16.1
     - -140.1
     - +9.1
     - 
     - placement
   * - route, after repair
     - +2.3
     - 0
     - +11.0
     - 0
     - global route
   * - route
     - +44.8
     - 0
     - +6.2
     - 0
     - extracted
   * - final, after the repair on extracted wires
     - +44.4
     - 0
     - +12.0
     - 0
     - extracted

Hold repair added 2,369 cells in func and 48 in shift behind the tree, and
the repair on extracted wires 733 more. The final layout has 20,783 cells of
the top's own, 3,025 um² of them, beside 20,681 fill and 5,731 tap cells,
in a die of 360 by 240 um.

Flat timing and scan
--------------------

``make flat-timing`` reads the final netlists and parasitics of the top,
the four lanes and the memory partition, with the top's constraints in each
mode::

    FLAT_TIMING func: setup at SS 11.2 ps, TNS 0.0 ps, hold at FF 10.4 ps
    FLAT_TIMING shift: setup at SS 7483.8 ps, TNS 0.0 ps, hold at FF 10.1 ps

The worst flat setup paths lie inside the lanes' accumulators. Every path
across a partition boundary has more slack. With the clock 100 ps faster
the check failed, as its self-test expects (setup -88.8 ps).

``make scan-sim`` traces the 35 chains through the three final netlists and
shifts a random pattern through all of them in the simulator::

    chain 0: 802 flops, 66 bits out intact
    chain 24: 615 flops, 253 bits out intact
    chain 29: 589 flops, 279 bits out intact
    chain 34: 67 flops, 801 bits out intact
    SCAN_SIM PASS: 35 chains of 25333 flops

With the test enable of one reorder entry's clock gate tied low, chain 29
no longer shifted and the check failed, as its self-test expects.

Not checked
-----------

The placed netlist's equivalence with the RTL (``make esu_top-eqcheck``)
ended inconclusive after the clock gates were copied: the checker paired no
copy with the RTL's gate and named 2,489 differing points, without a trace
that shows a difference at a port. The GDS holds the partitions' layouts
from their final runs; its DRC and LVS, the IR drop and the sign-off checks
are in the sign-off record.
