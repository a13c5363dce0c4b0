Memory partition, placement and global route
============================================

The memory partition was taken from synthesis through placement and global
route with the floorplan of the plan: eight bank columns in four pairs, the
west and east 4:1 selects in the pin channels of pairs 1 and 2, and each
lane's 207 gather pins in a 24 um group on the north edge. Placement meets
the clock at the slow corner. Global route does not yet meet the floorplan
gate of zero overflow, so the partition is not ready for the clock tree.

Final run
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesis
     - 10,902 cells, 3,077 registers, 1,258 um² of standard cells
   * - core and die
     - 333.84 by 133.92 um, 336.0 by 136.08 um
   * - utilization at the floorplan, cells and macros over the core
     - 41.3%
   * - cells after placement, without taps and macros
     - 15,011 cells, 2,168 um²
   * - utilization after placement
     - 43%
   * - setup at SS, placed, ideal clocks
     - WNS +57.6 ps, TNS 0
   * - hold at FF, placed, before any hold repair
     - WNS -6.6 ps
   * - global route overflow
     - 3,365 tracks (M6 2,598, M2 451, M4 302)
   * - setup at SS on global-route parasitics
     - WNS -207.7 ps, TNS -5,057 ps
   * - placed netlist against the RTL
     - equivalent
   * - run time, synthesis to global route with 4 threads
     - 22 s, and 2 s for the equivalence check

From build/esu_mem/logs/groute.log::

    M6              788516        296837           37.65%             2 /  0 / 2598
    Total                                                             7 /  4 / 3365
    [INFO GRT-9010] 3294 gcell edges exceed the adjusted capacity by 3365 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (145.9, 132.2) (148.2, 134.5) um: 109% of what detailed routing can fill

Cause
-----

Over an SRAM column only M6 runs east-west. The wires that cross each column
number 1,100 to 1,300 in the global route, close to the plan's count of
1,028 and well within the 1,476 tracks of the full column height. They do
not spread over that height. The lane ports sit at the north end of their
channels under their pins, the selects follow them, and the bank data
registers sit between their SRAM pins and the selects, so most of the
crossing wires use the top 50 um of each column. Counting the M6 guides over
the middle of each column in 10 um bands gives 100 to 220 wires a band above
y = 80 um against about 117 tracks, and 10 to 50 below it.

The worst path after global route shows the cost. It runs from bank 6's
lane grant register through lane 0's east select into lane 0's response
register, and two INVx1 repeaters on the detoured wire take 430 ps.

Fixes tried
-----------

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

The last row is not a fix. It only shows that the detailed router would have
the tracks, as GRT-9010 also says.

Next
----

The crossing wires have to spread over the column height. Spreading the
response registers by bit over the core height halves the overflow, but the
placed crossbar paths then miss by up to 150 ps, because repair leaves weak
repeaters on the 250 um east-west runs (a BUFx2 at 220 ps of slew on the
worst one). The next try is that spread with the selects placed by bit as
well and stronger repeaters on the crossing words, with only the response
outputs running north inside the lane's channel, which the 590 ps output
budget allows.

Not checked
-----------

Hold is not repaired before the clock tree, so the FF figure is the raw
placed one. The congestion picture (doc/images/esu_mem_congestion.png) is
drawn from openroad's own global route of the placed DEF with the same
layers and reduction, and differs in detail from the route of record. The
early sign-off run on build/esu_mem/place.def fails only its sdc check,
because signoff/esu_mem.toml gives no ``[[timing.port]]`` entries for the
partition's budgets. The floorplan check's lower bound of 42% utilization is
not met at 41.3%, as the netlist is smaller than the estimate and the SRAM
columns set the core height.
