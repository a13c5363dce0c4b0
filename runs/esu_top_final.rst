Top, clock tree to GDS
======================

The top was taken from its global route through the clock tree, repair at
both corners in both modes, the route, one round of repair on extracted
wires, fill and the GDS merge with ``make esu_top-final``, on the lane's and
the memory partition's final views from their signed-off layouts. The
figures are from commit 63c83b7. The final layout routes with no violations
and meets setup at SS and hold at FF on its own extraction, and flat across
all levels.

Clock tree
----------

The lane's view gives an insertion delay of 240 to 295 ps at SS and the
memory partition's 370 to 430 ps, and the tree builder takes both from the
views' clock tree paths. It drives each partition's clock pin early by that
delay, and the top's own registers see the clock about 500 ps after the
port::

    clock clk: 2937 registers, mean arrival 500.9 ps, from 495.6 to 514.9
    clock pin u_lane0/clk: arrival 251.4 ps
    clock pin u_lane1/clk: arrival 239.0 ps
    clock pin u_lane2/clk: arrival 242.0 ps
    clock pin u_lane3/clk: arrival 230.6 ps
    clock pin u_mem/clk: arrival 114.9 ps

At the slew of these pins the views give about 250 ps for a lane and 380 ps
for the memory partition, so their registers see the clock within about 20
ps of the top's mean. reg_clk has a tree of its own, 200 to 210 ps. A reorder entry's clock gate, whole, stood 244 ps ahead
of its last register, because its tree spanned all four slice columns, and
its enable path from the lanes' sequence numbers lost that (-184.3 ps after
the tree). Each gate is copied into every column of its registers, now at
the floorplan, and the gates stand at most 101 ps ahead.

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
     - -26.9
     - -34.0
     - -6.6
     - 
     - global route
   * - clock tree, after repair
     - +0.3
     - 0
     - +9.6
     - 
     - placement
   * - route, after repair
     - +25.6
     - 0
     - +10.2
     - 0
     - global route
   * - route
     - +35.5
     - 0
     - +8.0
     - 0
     - extracted
   * - final, after the repair on extracted wires
     - +35.4
     - 0
     - +13.1
     - 0
     - extracted

The worst path at the global route runs from lane 2's result bus through a
slow entry select, and repair behind the tree closes it. Hold repair added
2,175 cells in func and 21 in shift behind the tree, and the repair on
extracted wires 855 more. The final layout has 20,955 cells of the top's
own, 2,952 um² of them, beside fill and 5,731 tap cells, in a die of 360 by
240 um. scan_en is buffered before the tree with its case analysis lifted
for that step, as its tree from synthesis left 22 pins over the slew limit
once the clock gates were copied, and nine 7.5 ps over after routing until
the repair kept a fifth of the limit in hand.

Flat timing and scan
--------------------

``make flat-timing`` reads the final netlists and parasitics of the top,
the four lanes and the memory partition, with the top's constraints in each
mode::

    FLAT_TIMING func: setup at SS 20.5 ps, TNS 0.0 ps, hold at FF 10.2 ps
    FLAT_TIMING shift: setup at SS 7385.3 ps, TNS 0.0 ps, hold at FF 10.2 ps

The worst flat setup paths lie inside the lanes, from the issue stage into
the score sums. Every path across a partition boundary has more slack. With the clock 100 ps faster
the check failed, as its self-test expects (setup -88.8 ps), and once on a
parasitics file older than its layout::

    FLAT_TIMING FAIL: 3853 loaded drivers have no parasitics, such as _12261_/Y

``make scan-sim`` traces the 35 chains through the three final netlists and
shifts a random pattern through all of them in the simulator::

    chain 0: 802 flops, 66 bits out intact
    chain 24: 615 flops, 253 bits out intact
    chain 29: 589 flops, 279 bits out intact
    chain 34: 67 flops, 801 bits out intact
    SCAN_SIM PASS: 35 chains of 25333 flops

With the test enable of one reorder entry's clock gate tied low, chain 29
no longer shifted and the check failed, as its self-test expects.

GDS
---

The partitions' GDS files carry the kit's cells again, and read over the
top's they drew every cell of a lane three times, so that LVS found the
lane "not drawn as in its library". The merge now takes a partition's cells
in under new names where a name stands, and merges a cell back only where it
is drawn alike. The levels' grids had given different vias one name
(VIA45_1_2_58_58 has three drawings), and these stay apart.

Sign-off
--------

``signoff run signoff/esu_top.toml -j 4 --out build/signoff/esu_top-full``
on commit 63c83b7, with the lane's and the memory partition's passing runs
beside it::

    PASS  slack        36 of 36 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    FAIL  gatesim      0 of 22 items passed
    FAIL  drc          3 of 6 items passed
    PASS  levels       2 of 2 items passed
    ERROR record       0 of 1 items passed
    SIGNOFF FAIL esu_top (not signed off): 27 passed; failed: gatesim, drc, record

Setup slack is +33.4 ps and hold slack +12.3 ps over all modes and
corners, power 166.4 mW. Three earlier runs found faults that are now
mended: 22 unread inputs that the interface ignores (now listed), scan_en
pins 7.5 ps over the slew limit, and a drop of 1.83% at the middle of the
memory partition against the top's 1.5% (M8 straps now twice as dense over
it).

What fails stands in signoff/pending:

- gatesim: the lanes' RTL assertion header_has_slot fires at time 0 from
  two-state starts, before the top's reset pipeline resets the lanes. It
  waits only while a lane's reset is unknown, which a random or all-ones
  start never is. The lane's own run, with the top as RTL, passes.
- drc: V6 spacing in the top's M2 to M9 stacks since they were cut to two
  columns, M7 width where the M6 to M9 stacks over the lanes land, and M4
  width inside the memory partition's own grid via. The first two need the
  grid's connects changed and the top built again, which was not done.
- record: the top has no row in runs/signoff.csv until a run passes the
  decks.

Not checked
-----------

The placed netlist's equivalence with the RTL (``make esu_top-equiv``)
ended inconclusive after the clock gates were copied: the checker paired no
copy with the RTL's gate and named 2,489 differing points, without a trace
that shows a difference at a port. Sign-off's own equivalence and RTL
checks pass on the final netlist. The GDS holds the partitions' layouts
from their final runs. The DRC fixes above were not built or run.
