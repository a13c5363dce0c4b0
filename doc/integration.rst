Cambrai-ESU integration notes
=============================

Cambrai-ESU is delivered as one hard block of 360 by 240 um for each compute
tile, placed in the tile row between the edge-fetch engine to the west and the
node-update unit to the east. The lanes and the memory partition are hardened
inside it and are not seen by the level above. The ports, formats, registers
and reset rules are those of the Cambrai-ESU interface.

The tables marked as generated are the output of ``make
integration-figures``, copied here unchanged. It was run on a build of
commit 64c033c (runs/signoff_closure.rst), whose layouts are byte for byte those of the signed-off run.

Views
-----

``make handoff`` collects the views of every level under build/handoff/LEVEL
and lists every file with its size and SHA-256 checksum in
build/handoff/MANIFEST. A missing or empty view stops the target.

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
     - signal layers blocked whole, and at the top M8 as well. The supply
       straps of the pin layer stand as pins
   * - timing
     - LEVEL_slow.lib, LEVEL_fast.lib, LEVEL_typical.lib
     - one corner a file, each written in a session of its own from the
       functional constraints without their driving cells. The
       clock-to-output arcs need the sign-off derates, and the resets have
       no arc (Timing view against flat timing)
   * - netlist
     - final.v
     - the final netlist with scan stitched
   * - parasitics
     - final.spef
     - the level's own nets. A flat analysis reads each partition's file
       with the path of its instance (u_lane0 to u_lane3, u_mem)
   * - constraints
     - LEVEL.MODE.CORNER.sdc
     - one file a mode (func, shift) and corner (slow, typical, fast), in
       ps and fF, generated from the final layout (Constraints)

Constraints
-----------

The hand-off constraints are written by ``make handoff-sdc`` from each
level's final netlist and parasitics, one file for each mode and corner, and
``make handoff`` ships them. A file holds plain SDC commands on named ports,
pins, cells and clocks. It reads no other file and uses no variable or
procedure, and its first line names the level, mode and corner it was
generated for.

Each file holds the clocks with their uncertainty, propagated clocks, the
derates, the case analysis, the driving cells and loads, the port delays and
every exception, with the reason for each exception as a comment above it.
The design's own constraints count each port budget from the mean register
clock arrival of the built tree. In the hand-off files the port delays count
from the clock edge at the port instead. An input's delay is its budget plus
the clock arrival at a reference register near the mean (the late arrival for
-max, the early one for -min). An output's delay is its budget less that
arrival (early for -max, late for -min) and less the common clock path that
sign-off credits between the port's register and the reference register, so
output delays differ from port to port. The arrival differs between corners,
so each corner has a file of its own, and the files only hold with propagated
clocks, which they set.

Every file is proved against the design's own constraints on the same layout
and corner. The worst setup and hold slack of every port, and of the whole
level, must agree within 0.1 ps. A fresh session of the open timer (sta) must
then read the file with only the hand-off netlist, the partitions' hand-off
Liberty at that corner and the kit's cell and SRAM Liberty, without a warning
or an error. A file that fails either check stops ``make handoff``. ``make
handoff-sdc-selftest`` shows the read check stopping on a copy that sources a
file, one that names a missing pin and one that uses a variable.

.. list-table:: Largest slack difference between the hand-off and the design's constraints, make handoff-sdc on the release build of commit e233a7e
   :header-rows: 1

   * - Level
     - Files
     - Largest difference, ps
     - Where
   * - esu_lane
     - 6
     - 0.0010
     - out_data[67] setup, shift, slow
   * - esu_mem
     - 6
     - 0.0010
     - gather_rsp_data[575] setup, shift, slow
   * - esu_top
     - 6
     - 0.0015
     - scan_out[32] setup, shift, fast

Placement and pins
------------------

The block is placed in R0 so that its port sides match the neighbours. The
edge stream and the load port are on the west edge, the results on the east
edge, and the register port, clocks, resets and scan on the north edge.
Signal pins are on M4 on the east and west edges and on M5 on the north
edge. The edge-stream pins lie level with the lane row and
the load pins level with the memory partition, so the edge-fetch engine must
put its own pins to match. Spans count from the die's lower left corner.
Generated:

.. list-table:: Signal pins of esu_top
   :header-rows: 1

   * - Side
     - Ports
     - Direction
     - Layers
     - From, um
     - To, um
     - Pins
   * - north
     - scan_in[34:0]
     - input
     - M5
     - 0.768
     - 359.160
     - 35
   * - north
     - reg_wdata[31:0]
     - input
     - M5
     - 1.152
     - 119.928
     - 32
   * - north
     - scan_en
     - input
     - M5
     - 11.424
     - 11.448
     - 1
   * - north
     - reg_addr[3:0]
     - input
     - M5
     - 18.432
     - 63.864
     - 4
   * - north
     - reg_write
     - input
     - M5
     - 18.528
     - 18.552
     - 1
   * - north
     - scan_out[34:0]
     - output
     - M5
     - 38.304
     - 300.408
     - 35
   * - north
     - reg_rdata[31:0]
     - output
     - M5
     - 48.672
     - 101.208
     - 32
   * - north
     - reg_ack
     - output
     - M5
     - 91.200
     - 91.224
     - 1
   * - north
     - reg_rst_n
     - input
     - M5
     - 91.872
     - 91.896
     - 1
   * - north
     - reg_clk
     - input
     - M5
     - 93.216
     - 93.240
     - 1
   * - north
     - reg_req
     - input
     - M5
     - 93.888
     - 93.912
     - 1
   * - north
     - rst_n
     - input
     - M5
     - 94.848
     - 94.872
     - 1
   * - north
     - clk
     - input
     - M5
     - 178.080
     - 178.104
     - 1
   * - east
     - result_data[143:0]
     - output
     - M4
     - 140.832
     - 226.296
     - 144
   * - east
     - result_ready
     - input
     - M4
     - 218.496
     - 218.520
     - 1
   * - east
     - result_valid
     - output
     - M4
     - 218.592
     - 218.616
     - 1
   * - west
     - load_data[191:0]
     - input
     - M4
     - 44.544
     - 127.896
     - 192
   * - west
     - load_valid
     - input
     - M4
     - 133.632
     - 133.656
     - 1
   * - west
     - load_ready
     - output
     - M4
     - 133.728
     - 133.752
     - 1
   * - west
     - edge_data[95:0]
     - input
     - M4
     - 138.528
     - 233.496
     - 96
   * - west
     - edge_ready
     - output
     - M4
     - 214.560
     - 214.584
     - 1
   * - west
     - edge_valid
     - input
     - M4
     - 214.752
     - 214.776
     - 1

The die is 360.000 by 240.000 um. Spans run along the edge,
x on the north and south sides and y on the east and west sides, from the die's lower left corner, and
cover the pin shapes. Signal pins by side: north 146, east 146, south 0, west 292.

Signals of the block use M1 to M7, and the abstract blocks M1 to M8 over the
whole block. The scan pins of each partition's chains stand within 6 um of
that partition's own scan pins, over lane k for chains 6k to 6k + 5 and over
the channel between lanes 1 and 2 for the memory partition's chains 24 to
28, as the specification's pin table gives. scan_en and the pins of the
top's own chains 29 to 34 stand where the pin placer put them.

Power
-----

The block's supply pins are its M9 straps, which run north-south over the
whole die. The chip's grid must reach them from above. Generated:

.. list-table:: Supply pins of esu_top
   :header-rows: 1

   * - Net
     - Layer
     - Direction
     - Straps
     - Width, um
     - Pitch, um
     - Centres, um
     - Extent, um
     - Kind
   * - VDD
     - M9
     - north-south
     - 17
     - 1.600
     - 21.680
     - x 7.320 to 354.200
     - 1.071 to 238.689
     - pin
   * - VSS
     - M9
     - north-south
     - 17
     - 1.600
     - 21.680
     - x 4.120 to 351.000
     - 1.040 to 238.720
     - pin

Pins come from esu_top.lef, and their shape counts match final.def. The abstract has obstructions
on M1, M2, M3, M4, M5, M6, M7, M8. Layout straps are listed where the abstract shows neither a pin nor an
obstruction on their layer, so the level above cannot see them.

Static IR drop is limited to 3% of the 0.7 V supply. The block holds 1.5%
inside each partition and 1.5% at its own level, measured with every M9 pin
as an ideal source (1.40% at the top, 1.16% in the lane and 1.12% in the memory partition, in the run of runs/signoff_closure.rst). The drop in the chip's grid down to the block's M9
straps is outside that budget and must stay within what the chip leaves for
it.

Clocks and timing
-----------------

clk must arrive at the block's clk pin as an ideal clock. The block's tree
drives each partition's clock pin early by that partition's insertion delay,
and its port budgets count from the mean arrival at its port registers, so
the chip's clock latency to the pin adds to both sides of a path to a
neighbour alike. The table gives the insertion delay from the clk and
reg_clk pins to the top's own registers on port paths. The chip's tree can
balance the edge-fetch engine's and the node-update unit's port registers
against the clk figures. reg_clk is asynchronous to clk and needs no balance
with it. Generated:

.. list-table:: Clock insertion delay to the port registers of esu_top, ps
   :header-rows: 1

   * - Ports
     - Clock
     - Registers
     - SS mean
     - SS min
     - SS max
     - FF mean
     - FF min
     - FF max
   * - edge_*
     - clk
     - 97
     - 451.3
     - 439.0
     - 452.8
     - 246.9
     - 239.9
     - 247.9
   * - load_*
     - clk
     - 194
     - 432.6
     - 431.2
     - 441.7
     - 240.1
     - 239.0
     - 243.5
   * - result_*
     - clk
     - 166
     - 447.9
     - 433.6
     - 467.6
     - 243.2
     - 237.0
     - 249.5
   * - reg_rst_n
     - reg_clk
     - 1
     - 179.3
     - 179.3
     - 179.3
     - 98.3
     - 98.3
     - 98.3
   * - reg_*
     - reg_clk
     - 59
     - 177.4
     - 174.0
     - 180.1
     - 99.5
     - 97.4
     - 103.0
   * - rst_n
     - reg_clk
     - 1
     - 180.0
     - 180.0
     - 180.0
     - 98.9
     - 98.9
     - 98.9
   * - rst_n
     - clk
     - 1
     - 442.6
     - 442.6
     - 442.6
     - 241.5
     - 241.5
     - 241.5
   * - scan_*
     - clk
     - 10
     - 446.1
     - 432.6
     - 457.0
     - 244.1
     - 239.1
     - 247.6
   * - scan_*
     - reg_clk
     - 2
     - 175.6
     - 174.1
     - 177.0
     - 100.2
     - 97.5
     - 102.9
   * - all port registers
     - clk
     - 466
     - 442.2
     - 431.2
     - 467.6
     - 242.7
     - 237.0
     - 249.5
   * - all port registers
     - reg_clk
     - 61
     - 177.5
     - 174.0
     - 180.1
     - 99.4
     - 97.4
     - 103.0
   * - driver and wire of the pin
     - clk
     - -
     - 11.2
     - 11.2
     - 11.2
     - 6.0
     - 6.0
     - 6.0
   * - driver and wire of the pin
     - reg_clk
     - -
     - 7.8
     - 7.8
     - 7.8
     - 4.3
     - 4.3
     - 4.3

Arrivals are timed as in sign-off, with the propagated tree, the top's extracted parasitics, the
partitions' timing views and the functional constraints, derates included. They count from the
clock edge at the input driver that the constraints set ahead of each clock pin, and the last rows give
the part of them up to the loads of the pin's net, which the chip's own driver replaces. Each register's
figure lies midway between its early and late arrival, and a register counts once in each port group
it serves. The largest distance from the mean is clk 25.4 ps at SS, clk 6.8 ps at FF, reg_clk 3.5 ps at SS, reg_clk 3.6 ps at FF.

The block's Liberty views carry the insertion delay in their arcs. The
clock-to-output arcs on result_* count from the clk pin and include it, and
the setup and hold arcs on the inputs are taken at the registers, so that
setup is negative and hold large by about the insertion delay. The
clock-to-output arcs are written at nominal delay, and the integrator must put
the sign-off derates on them (Timing view against flat timing). Generated:

.. list-table:: Timing view of esu_top (esu_top_slow.lib, esu_top_fast.lib), ps
   :header-rows: 1

   * - Arc
     - Pins
     - Related pin
     - SS min
     - SS max
     - FF min
     - FF max
   * - clock tree, shortest
     - clk
     - clk
     - 294.2
     - 303.6
     - 177.0
     - 182.1
   * - clock tree, longest
     - clk
     - clk
     - 471.8
     - 509.6
     - 268.7
     - 276.6
   * - clock tree, shortest
     - reg_clk
     - reg_clk
     - 161.7
     - 165.9
     - 93.9
     - 96.4
   * - clock tree, longest
     - reg_clk
     - reg_clk
     - 177.6
     - 189.8
     - 104.4
     - 108.7
   * - clock to output
     - result_valid, result_data[*]
     - clk
     - 584.9
     - 801.8
     - 313.2
     - 432.3
   * - clock to output
     - reg_ack, reg_rdata[*]
     - reg_clk
     - 325.0
     - 516.8
     - 169.1
     - 253.0
   * - setup
     - edge_valid, edge_data[*]
     - clk
     - -195.3
     - -82.5
     - -118.2
     - -69.7
   * - hold
     - edge_valid, edge_data[*]
     - clk
     - 246.9
     - 300.5
     - 153.4
     - 177.4
   * - setup
     - reg_req, reg_write, reg_addr[*], reg_wdata[*]
     - reg_clk
     - -24.9
     - 342.9
     - -24.6
     - 146.4
   * - hold
     - reg_req, reg_write, reg_addr[*], reg_wdata[*]
     - reg_clk
     - 54.4
     - 118.5
     - 39.2
     - 65.3
   * - arrival at the port in the layout
     - result_valid, result_data[*]
     - clk
     - 567.2
     - 855.7
     - 300.3
     - 456.5

Tables are read at 20.0 ps on clock and data pins and 5.0 fF on outputs, and each range covers
rise and fall and every group of the arc. The clock-to-output arcs include the clock insertion delay: the
largest arc on result_* lies nearer the late arrival at the ports than that arrival less the result registers'
mean insertion delay of 447.9 ps at SS and 243.2 ps at FF. Setup and hold on inputs refer to
the same clk pin, and the edge registers' mean insertion delay is 451.3 ps at SS and 246.9 ps at FF.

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

Timing view against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The views' clock-to-output arcs are written at nominal delay, without the 5%
on-chip variation derates of sign-off, while their setup and hold arcs
already hold them. A view read as written therefore gives late
clock-to-output arrivals about 5% short and early ones about 5% long. This
is the cause of the 30 ps that one check by hand had found on
result_data[136] at SS on the layout of commit ce74352. The top's own
sign-off reads the partitions' views in the same way and puts its derates on
their arcs.

The integrator must put the sign-off derates on the delay arcs of the
block's instance, and no derate on its timing checks::

    set_timing_derate -late -cell_delay 1.05 [get_cells INSTANCE]
    set_timing_derate -early -cell_delay 0.95 [get_cells INSTANCE]

The hand-off constraints set the same derates on the whole design, so they
cover the view's instance too where they are read around it.

``make view-check`` times one instance of esu_top_slow.lib and
esu_top_fast.lib in a netlist of its own against flat timing of every level's
final netlist and parasitics. Both read the hand-off constraints of each mode
at that corner, less the exceptions on inner pins and cells for the view, and
the worst slack of every port is compared. A view slack above the flat one is
optimistic. The check fails where a port reads more than 18.75 ps (2% of the
period) optimistic with the derates on the view's arcs.
``make view-check-selftest`` shows it failing on a copy of the views whose
clock-to-output arcs are 5% short, and on a copy with a setup arc put back on
rst_n.

Read as written, the views were up to 39.4 ps optimistic on late clock to
output at SS (result_data[14]) and 20.8 ps at FF (result_data[23]), and up to
39.8 ps and 21.2 ps on early clock to output (scan_out[25]). With the derates
on their arcs, every port except the resets agrees with flat timing within
2.7 ps. The shift mode gives the same largest difference in every port group.
The tables are generated by ``make view-check`` on the release layouts of
commit e233a7e, whose views were written again by the abstract stage of
commit 46d3e24. Generated:

.. list-table:: Timing view of esu_top with the derates of its constraints against flat timing, func mode, view slack less flat slack, ps
   :header-rows: 1

   * - Ports
     - Check
     - SS largest, ps
     - SS port
     - FF largest, ps
     - FF port
   * - edge_*
     - clock to output, early
     - -0.1
     - edge_ready
     - +0.1
     - edge_ready
   * - edge_*
     - clock to output, late
     - -1.3
     - edge_ready
     - -1.0
     - edge_ready
   * - edge_*
     - hold
     - -0.7
     - edge_data[71]
     - -0.6
     - edge_data[95]
   * - edge_*
     - setup
     - +0.5
     - edge_data[33]
     - +0.4
     - edge_data[51]
   * - load_*
     - clock to output, early
     - +0.2
     - load_ready
     - +0.2
     - load_ready
   * - load_*
     - clock to output, late
     - -1.2
     - load_ready
     - -0.9
     - load_ready
   * - load_*
     - hold
     - -0.7
     - load_data[3]
     - -0.6
     - load_data[3]
   * - load_*
     - setup
     - +0.5
     - load_data[70]
     - +0.4
     - load_data[129]
   * - result_*
     - clock to output, early
     - +0.3
     - result_data[90]
     - +0.3
     - result_data[67]
   * - result_*
     - clock to output, late
     - -1.0
     - result_data[70]
     - -0.8
     - result_data[52]
   * - result_*
     - hold
     - -0.5
     - result_ready
     - -0.5
     - result_ready
   * - result_*
     - setup
     - +0.3
     - result_ready
     - +0.3
     - result_ready
   * - reg_*
     - clock to output, early
     - +0.5
     - reg_rdata[11]
     - +0.3
     - reg_rdata[11]
   * - reg_*
     - clock to output, late
     - -0.5
     - reg_rdata[15]
     - -0.4
     - reg_rdata[7]
   * - reg_*
     - hold
     - +2.4
     - reg_req
     - +2.3
     - reg_req
   * - reg_*
     - setup
     - +0.5
     - reg_wdata[0]
     - +0.3
     - reg_wdata[0]
   * - scan_*
     - clock to output, early
     - +2.6
     - scan_out[25]
     - +0.9
     - scan_out[25]
   * - scan_*
     - clock to output, late
     - -0.9
     - scan_out[30]
     - -0.7
     - scan_out[34]
   * - scan_*
     - hold
     - +1.7
     - scan_in[32]
     - +2.2
     - scan_in[28]
   * - scan_*
     - setup
     - +2.7
     - scan_in[24]
     - +1.6
     - scan_in[24]

The resets are asynchronous, and the view carries no timing arc on rst_n or
reg_rst_n. Each pin enters only its two-flop synchronizers, and sign-off
bounds the path from the pin to them by a maximum delay that ignores clock
latency, one clk period for rst_n and one reg_clk period for reg_rst_n, with
no hold check. A Liberty arc can only refer to the clock pin and would add
the tree's insertion delay to that bound, so the view is written with every
path from the two pins false. ``make view-check`` fails a view that has any
arc on either pin.

The chip needs no timing on the reset pins beyond the reset sequence
(Resets). The block bounds its own path from each pin to its synchronizers,
and ``make view-check`` reports its margin from flat timing of the
functional mode, with the constraints' budgets (375 ps on rst_n from the clk
edge, 2 ns on reg_rst_n from the reg_clk edge) and 5% derates. The margin is
that of the worst synchronizer, and the delay from the pin is that of its
path. Generated on the same build:

.. list-table:: Maximum delay from each asynchronous pin to its synchronizers in flat timing, func mode, ps
   :header-rows: 1

   * - Pin
     - Synchronizers
     - SS margin, ps
     - SS from the pin, ps
     - FF margin, ps
     - FF from the pin, ps
   * - rst_n
     - 2
     - +360.2
     - 172.0
     - +454.4
     - 87.6
   * - reg_rst_n
     - 1
     - +2853.0
     - 80.5
     - +2928.5
     - 42.8

The shift constraints have no such bound and time both pins as ordinary
inputs from the tester's budget. Flat timing meets them there with at least
7,490.8 ps of setup and 24.6 ps of hold margin.

Modes
-----

The functional mode (func) holds scan_en at 0 and runs clk at 0.9375 ns and
reg_clk at 5 ns. The shift mode holds scan_en at 1, which also opens every
clock gate through its test enable, and runs both clocks at 10 ns from the
tester. There is no at-speed capture mode. Each mode has its own constraint
file.

Resets
------

rst_n and reg_rst_n are asynchronous and synchronized inside the block.
Both clocks must run during a reset. rst_n needs at least 32 clk cycles and
reg_rst_n at least 4 reg_clk cycles. After power-up, and after scan shift,
both resets must be applied together, overlapping, each for at least its
minimum length. rst_n alone leaves the register front end as shift left it.
After rst_n rises, edge_ready and load_ready rise within eight clk cycles.
The Cambrai-ESU interface (Resets) gives what each reset alone does.

The timing view has no arc on either reset pin, and the chip needs no timing
constraint on them beyond this sequence (Timing view against flat timing).

Scan
----

The block has 35 scan chains, each within one level and one clock domain.
scan_in[k] and scan_out[k] belong to chain k. Scan flops are ASAP7 SDFH
cells, whose only output is inverted, so a chain passes scan_in[k] to
scan_out[k] after as many shifts as it has flops, either true or inverted,
as the table gives. Shift runs at up to 100 MHz on both clocks with scan_en
high. Generated:

.. list-table:: Scan chains of Cambrai-ESU
   :header-rows: 1

   * - Bit k
     - Clock
     - Level
     - Flops
     - Inverters
     - Inversions
     - scan_out[k] after N shifts
   * - 0
     - clk
     - lane 0, chain 0 of the partition
     - 802
     - 48
     - 850
     - scan_in[k]
   * - 1
     - clk
     - lane 0, chain 1 of the partition
     - 802
     - 38
     - 840
     - scan_in[k]
   * - 2
     - clk
     - lane 0, chain 2 of the partition
     - 802
     - 16
     - 818
     - scan_in[k]
   * - 3
     - clk
     - lane 0, chain 3 of the partition
     - 802
     - 46
     - 848
     - scan_in[k]
   * - 4
     - clk
     - lane 0, chain 4 of the partition
     - 802
     - 68
     - 870
     - scan_in[k]
   * - 5
     - clk
     - lane 0, chain 5 of the partition
     - 803
     - 62
     - 865
     - complement of scan_in[k]
   * - 6
     - clk
     - lane 1, chain 0 of the partition
     - 802
     - 48
     - 850
     - scan_in[k]
   * - 7
     - clk
     - lane 1, chain 1 of the partition
     - 802
     - 38
     - 840
     - scan_in[k]
   * - 8
     - clk
     - lane 1, chain 2 of the partition
     - 802
     - 16
     - 818
     - scan_in[k]
   * - 9
     - clk
     - lane 1, chain 3 of the partition
     - 802
     - 46
     - 848
     - scan_in[k]
   * - 10
     - clk
     - lane 1, chain 4 of the partition
     - 802
     - 68
     - 870
     - scan_in[k]
   * - 11
     - clk
     - lane 1, chain 5 of the partition
     - 803
     - 62
     - 865
     - complement of scan_in[k]
   * - 12
     - clk
     - lane 2, chain 0 of the partition
     - 802
     - 48
     - 850
     - scan_in[k]
   * - 13
     - clk
     - lane 2, chain 1 of the partition
     - 802
     - 38
     - 840
     - scan_in[k]
   * - 14
     - clk
     - lane 2, chain 2 of the partition
     - 802
     - 16
     - 818
     - scan_in[k]
   * - 15
     - clk
     - lane 2, chain 3 of the partition
     - 802
     - 46
     - 848
     - scan_in[k]
   * - 16
     - clk
     - lane 2, chain 4 of the partition
     - 802
     - 68
     - 870
     - scan_in[k]
   * - 17
     - clk
     - lane 2, chain 5 of the partition
     - 803
     - 62
     - 865
     - complement of scan_in[k]
   * - 18
     - clk
     - lane 3, chain 0 of the partition
     - 802
     - 48
     - 850
     - scan_in[k]
   * - 19
     - clk
     - lane 3, chain 1 of the partition
     - 802
     - 38
     - 840
     - scan_in[k]
   * - 20
     - clk
     - lane 3, chain 2 of the partition
     - 802
     - 16
     - 818
     - scan_in[k]
   * - 21
     - clk
     - lane 3, chain 3 of the partition
     - 802
     - 46
     - 848
     - scan_in[k]
   * - 22
     - clk
     - lane 3, chain 4 of the partition
     - 802
     - 68
     - 870
     - scan_in[k]
   * - 23
     - clk
     - lane 3, chain 5 of the partition
     - 803
     - 62
     - 865
     - complement of scan_in[k]
   * - 24
     - clk
     - memory partition, chain 0 of the partition
     - 615
     - 18
     - 633
     - complement of scan_in[k]
   * - 25
     - clk
     - memory partition, chain 1 of the partition
     - 615
     - 6
     - 621
     - complement of scan_in[k]
   * - 26
     - clk
     - memory partition, chain 2 of the partition
     - 616
     - 16
     - 632
     - scan_in[k]
   * - 27
     - clk
     - memory partition, chain 3 of the partition
     - 615
     - 18
     - 633
     - complement of scan_in[k]
   * - 28
     - clk
     - memory partition, chain 4 of the partition
     - 616
     - 20
     - 636
     - scan_in[k]
   * - 29
     - clk
     - top
     - 589
     - 74
     - 663
     - complement of scan_in[k]
   * - 30
     - clk
     - top
     - 587
     - 18
     - 605
     - complement of scan_in[k]
   * - 31
     - clk
     - top
     - 587
     - 16
     - 603
     - complement of scan_in[k]
   * - 32
     - clk
     - top
     - 587
     - 2
     - 589
     - complement of scan_in[k]
   * - 33
     - clk
     - top
     - 587
     - 6
     - 593
     - complement of scan_in[k]
   * - 34
     - reg_clk
     - top
     - 67
     - 0
     - 67
     - complement of scan_in[k]

N is the chain's flop count. Inversions count the flops whose scan path leaves on QN and the
inverters between them, from scan_in[k] to scan_out[k].

SRAM timing
-----------

The kit's SRAM stand-ins in the memory partition have typical timing views
only. Every path through them is an estimate, with a 10% derate at the slow
and fast corners, and this holds for the gather latency's read path and the
write path from the load port. Timing through the SRAMs must be checked again
once views of the real memories at every corner are in.

State of the views
------------------

Every level is signed off, and the views are those of the run recorded in
runs/signoff_closure.rst. The release run (runs/release.rst) rebuilt its
layouts byte for byte and lists the views' checksums. ``make handoff``
collects them in build/handoff, a folder for each level with its
GDS, LEF, Liberty at SS, TT and FF, netlist, parasitics and the generated
constraints of both modes at each corner, and a MANIFEST. The top's views come from its final,
signed-off database. The top's data pins are held to the library's 320 ps
only, while the partitions' are held to 150 ps.

After the release, the top's Liberty views were written again from the same
database with no arc on the resets (Timing view against flat timing), so
their checksums differ from those of the release record. Every other arc of
them is unchanged, as are the top's LEF and all views of the partitions,
byte for byte.
