Memory partition, placement and global route
============================================

The memory partition was taken from synthesis through placement and global
route with the floorplan of the plan: eight bank columns in four pairs, the
west and east 4:1 selects in the pin channels of pairs 1 and 2, and each
lane's 207 gather pins in a 24 um group on the north edge. Each bit of the
crossbar is held in a band at its own height through global placement.
Placement meets the clock at the slow corner, and global route meets the
floorplan gate of zero overflow with +48.7 ps at the slow corner on its
parasitics. The figures below are those of the floorplan that went on to the
clock tree, which also holds the write registers and has more M6 supply
stripes over the SRAMs than at the gate (see the sign-off record).

Final run
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesis
     - 10,931 cells, 3,077 registers
   * - core and die
     - 333.84 by 133.92 um, 336.0 by 136.08 um
   * - utilization at the floorplan, cells and macros over the core
     - 41.3%
   * - cells after placement, without taps and macros
     - 17,081 cells, 2,299 um², of which 6,223 repair buffers and inverters
   * - utilization after placement
     - 43%
   * - setup at SS, placed, ideal clocks
     - WNS +18.3 ps, TNS 0
   * - hold at FF, placed, before any hold repair
     - WNS -6.7 ps
   * - global route overflow
     - 0
   * - setup at SS on global-route parasitics
     - WNS +48.7 ps, TNS 0
   * - global route wire length
     - 557,497 um
   * - placed netlist against the RTL
     - equivalent
   * - run time, synthesis to global route with 4 threads
     - 21 s, and 3 s for the equivalence check

From build/esu_mem/logs/groute.log::

    M6             1017054        313741           30.85%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 557497 um
    worst slack max 48.7

The worst path at global route is the scan output of the chain that ends at
bank 6's feature_data[0] at the south edge, which has 48.7 ps of the 317.5
ps that the output budget leaves.

Cause
-----

Over an SRAM column only M6 runs east-west. The wires that cross each column
number 1,100 to 1,300 in the global route, close to the plan's count of
1,028 and well within the 1,476 tracks of the full column height. In the
first floorplan they did not spread over that height. The lane ports sit at
the north end of their channels under their pins, the selects follow them,
and the bank data registers sit between their SRAM pins and the selects, so
most of the crossing wires used the top 50 um of each column. Counting the
M6 guides over the middle of each column in 10 um bands gave 100 to 220
wires a band above y = 80 um against about 117 tracks, and 10 to 50 below
it.

Holding only the response and bank data registers at the height of their
bit was not enough. The placer still gathered the selects and the bank
inverters at the two ends of their channels (west select cells of lane 0 at
y 0 to 20 and 120 to 135 um, none between), and the words of bits 64 to 191
ran the height of the channel to reach them.

Fix
---

Bit i of the crossbar is placed at i / 192 of the core height. At the
floorplan, the bank data registers and their inverters are held beside
their SRAMs, the select cells in the channels of pairs 1 and 2, and each
lane's OR and response register in its own channel, 7,680 cells in all,
found by tracing back from each response register through the nets of one
word bit. They are released after global placement, so that detailed
placement legalizes them and repair can size them. The scan swap now keeps
the place and status of a held flop. Repair at placement buffers every wire
longer than 80 um. The M6 guides over bank 1's column now number 25 to 135
a 10 um band over the whole height.

M6 then keeps 10% of its tracks for the router in place of 25%. Over the
SRAM columns M6 has no pin access and no vias from below, since the SRAMs
obstruct M1 to M4, so the 25% models a margin that does not exist there.
The reduction was meant for the columns alone, but a region adjustment
leaves one track on the gcell edges along the region's east side, seen both
in the router of the flow and in openroad's, and this walls off every
column. With the spread placement at 25% everywhere the 23 remaining
tracks of overflow all lie over the columns, so the lower figure for the
whole partition gains capacity only where the reason holds.

.. list-table::
   :header-rows: 1

   * - Run
     - Placed WNS, ps
     - Global route WNS, ps
     - Overflow
   * - before (last record)
     - +57.6
     - -207.7
     - 3,365 (M6 2,598)
   * - registers held by bit, M6 at 10% over the columns by region
     - +41.0
     - -41.4
     - 6,517 (M6 6,458)
   * - whole bit slices held, same regions
     - +27.7
     - +45.4
     - 5,767 (M6 5,728)
   * - same placement, 25% on every layer
     - +27.7
     - not timed
     - 23 (M6 16)
   * - same placement, M6 at 10% (gate passed)
     - +27.7
     - +59.7
     - 0
   * - write registers held at their SRAM data pins, M6 supply stripes every
       10 um over the SRAMs (final)
     - +18.3
     - +48.7
     - 0

In the second run with regions, 5,700 of the 5,767 overflowing tracks lay
on the gcell edges along the column edges, 1,725 of them with a capacity of
one track, which is how the region fault was found. The router's own estimate of the final route still puts the bank 1
and bank 2 column edges at the south end at up to 120% of what detailed
routing fills with ease, and its routability check says the design will
route. Detailed routing decides.

Earlier floorplans
------------------

The first placement had no regions, and the placer gathered the selects of
both halves in the middle of the partition. Regions that hold only some
cells keep all other cells out, so the selects alone in their channels
pushed the bank logic out across the columns. Keeping the bank, port and
select modules whole in synthesis, so that every one of their cells can be
named, and fencing each into its channel fixed that.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Placed WNS, ps
     - Overflow
   * - no regions
     - +43.6
     - 2,981
   * - selects fenced between the pairs
     - -70.2
     - 2,842
   * - selects fenced in the channels of pairs 1 and 2
     - -75.6
     - 31,775
   * - and the bank and port registers in their channels
     - -26.8
     - 27,141
   * - bank, port and select modules whole in their channels
     - +19.3
     - 4,291
   * - SRAMs 1.06 um lower, timing repair at placement, 60% and 55% budgets
     - +72.0
     - 2,245
   * - the same with the 590 ps budgets (final)
     - +57.6
     - 3,365

Tried and not kept, each against the final floorplan or the one before it:

.. list-table::
   :header-rows: 1

   * - Change
     - Placed WNS, ps
     - Overflow
   * - lane ports fenced into the top 16 um of their channels
     - +59.4
     - 6,876
   * - every channel region ending 30 um below the core's top
     - +13.9
     - 5,789
   * - selects fenced below 80 um in the middle third of their channels
     - -496.3
     - 7,130
   * - feature SRAMs turned so that their outputs face north
     - +56.9
     - 3,760
   * - term SRAM below the feature SRAM
     - +45.6
     - 2,605
   * - M6 reduction of 15% in place of 25%
     - +72.0
     - 406
   * - response registers moved after global placement to a height by bit, over the whole core
     - -150.4
     - 1,546
   * - the same over the upper 60% of the core
     - -68.2
     - 1,905

The M6 row is not a fix. It only showed that the detailed router would have
the tracks, as GRT-9010 also said. Spreading the response registers alone
halved the overflow but cost the crossbar paths up to 150 ps, because
repair left weak repeaters on the 250 um east-west runs (a BUFx2 at 220 ps
of slew on the worst one).

Not checked
-----------

Hold is not repaired before the clock tree, so the FF figure is the raw
placed one. The congestion picture (doc/images/esu_mem_congestion.png) is
drawn from openroad's own global route of the placed DEF with the same
layers and reductions, and differs in detail from the route of record. The
early sign-off run on build/esu_mem/place.def passes. The floorplan check's
utilization item passes at 41.3% against the 46% target, because the SRAM
columns set the core height.
