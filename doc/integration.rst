Cambrai-ESU integration notes
=============================

Cambrai-ESU is delivered as one hard block of 360 by 240 um for each compute
tile, placed in the tile row between the edge-fetch engine to the west and the
node-update unit to the east. The lanes and the memory partition are hardened
inside it and are not seen by the level above. The ports, formats, registers
and reset rules are those of the Cambrai-ESU interface.

Views
-----

``make handoff`` collects the views of every level under build/handoff/LEVEL.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Note
   * - layout
     - final.gds
     - the top's GDS holds the lanes' and the memory partition's layouts. The
       kit's SRAM stand-ins have no layout and stay empty cells
   * - abstract
     - LEVEL.lef
     - signal layers blocked whole, supply straps above them as pins
   * - timing
     - LEVEL_slow.lib, LEVEL_fast.lib, LEVEL_typical.lib
     - one corner a file, written without the constraints' driving cells
   * - netlist
     - final.v
     - the final netlist with scan stitched
   * - parasitics
     - final.spef
     - the level's own nets. A flat analysis reads each partition's file
       with the path of its instance (u_lane0 to u_lane3, u_mem)
   * - constraints
     - LEVEL.func.sdc, LEVEL.shift.sdc
     - one file a mode, in ps and fF

Placement
---------

The block is placed in R0 so that its port sides match the neighbours. The
edge stream and the load port are on the west edge, the results on the east
edge, and the register port, clocks, resets and scan on the north edge. The
edge-stream pins lie level with the lane row and the load pins level with the
memory partition, so the edge-fetch engine must put its own pins to match
(the pin table of the specification gives the spans).

Signals of the block use M1 to M7. M8 and M9 carry power. The chip's grid
must reach the block's M9 straps, which run north-south over the whole die.
The static IR
drop of the block is held to 1.5% of the supply inside the partitions and
1.5% at the top level, against the 3% of the whole, so the chip's own grid
down to the block's M9 is outside that budget.

Clocks and timing
-----------------

clk must arrive at the block's clk pin as an ideal clock. The block's tree
drives each partition's clock pin early by that partition's insertion delay,
and its port budgets count from the mean arrival at its port registers, so
the chip's clock latency to the pin adds to both sides of a path to a
neighbour alike. reg_clk is asynchronous to clk and needs no balance with it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget in functional mode
     - Reason
   * - edge_*
     - 375 ps input and output delay
     - the edge-fetch engine abuts
   * - load_*
     - 470 ps
     - the staging buffer is two tiles away
   * - result_*
     - 375 ps
     - the node-update unit abuts
   * - reg_*
     - 2.0 ns on reg_clk
     - slow register network
   * - all ports in scan shift
     - 2.0 ns at 10 ns
     - tester clock of 100 MHz

Each port is timed with a BUFx4 driver and a load of 5 fF (10 fF on
load_ready).

Resets and scan
---------------

rst_n and reg_rst_n are asynchronous and synchronized inside the block.
rst_n needs at least 32 clk cycles and reg_rst_n at least 4 reg_clk cycles,
both with their clocks running. After scan shift both resets must be applied
together, each for at least its minimum length.

The block has 35 scan chains of 67 to about 800 flops, each within one level
and one clock domain. scan_in[k] and scan_out[k] belong to one chain: bits 0
to 23 are the lanes' chains (six a lane), 24 to 28 the memory partition's, 29
to 33 the top's clk chains and 34 its reg_clk chain. Scan flops are ASAP7
SDFH cells, whose only output is inverted, so a chain inverts its data once
for each flop. Shift runs at up to 100 MHz on both clocks with scan_en high.
There is no at-speed capture mode.

State of the views
------------------

Every level is signed off, and the views are those of the run recorded in
runs/signoff_release.rst. ``make handoff`` collects them in build/handoff, a
folder for each level with its GDS, LEF, Liberty at SS, TT and FF, netlist,
parasitics and the constraints of both modes. The SRAMs inside the memory
partition have typical timing views only, so paths through them are
estimates with a 10% derate at the slow and fast corners.
