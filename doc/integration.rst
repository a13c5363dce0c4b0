Cambrai-ESU integration notes
=============================

Cambrai-ESU is delivered as one hard block of 360 by 240 um for each compute
tile, placed in the tile row between the edge-fetch engine to the west and the
node-update unit to the east. The lanes and the memory partition are hardened
inside it and are not seen by the level above. The ports, formats, registers
and reset rules are those of the Cambrai-ESU interface.

Two revisions of the top are described. Revision 1 is esu_top. Revision 2
(esu_top_eco) changes spare cells in metal only on revision 1's routed
layout (Spare cells) and keeps its pins, outline and supply straps, so its
integrator reads revision 1's abstract and timing views.

The tables marked as generated are the output of ``make integration-figures``
and ``make view-check``, copied here unchanged. Both were run with
``BUILD_COMMIT=8fa7aa6`` on the build of release 1.5.1's record run, a clean
checkout of that commit (runs/release_1_5_1.rst), the view check after
``make handoff``. A generated table that holds for both revisions says so in
one line below it. Where the revisions differ, the table has a Revision
column with a row for each, and a generated note gives revision 2's figure
in parentheses. Revision 2 differs in its clock insertion delays by up to
2.0 ps (the latest load port register at SS), in its scan chain 33, which is
two flops longer at 592, and in its view comparison (Timing view against
flat timing).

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
       clock-to-output arcs need the sign-off derates. The top's resets
       have no arc, while a partition's rst_n has setup and hold arcs
       (Timing view against flat timing)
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

Revision 2 ships its own layout, netlist, parasitics and constraints under
build/handoff/esu_top_eco. It has no abstract or timing view of its own,
and revision 1's serve for it.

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

.. list-table:: Largest slack difference between the hand-off and the design's constraints, make handoff-sdc on release 1.5.1's layouts
   :header-rows: 1

   * - Level
     - Files
     - Largest difference, ps
     - Where
   * - esu_lane
     - 6
     - 0.0005
     - five files, such as out_data[64] hold, func, slow
   * - esu_mem
     - 6
     - 0.0015
     - gather_rsp_data[287] setup, shift, fast
   * - esu_top
     - 6
     - 0.0010
     - three files, such as reg_rdata[6] setup, func, typical
   * - esu_top_eco
     - 6
     - 0.0010
     - three files, such as result_data[139] setup, shift, fast

Placement and pins
------------------

The block is placed in R0 so that its port sides match the neighbours. The
edge stream and the load port are on the west edge, the results on the east
edge, and the register port, clocks, resets and scan on the north edge.
Signal pins are on M4 on the east and west edges and on M5 on the north
edge. The edge-stream pins lie level with the lane row and
the load pins level with the memory partition, so the edge-fetch engine must
put its own pins to match. Every signal pin and M9 strap is given by one
pin table, constraints/esu_top.pins.csv, which both revisions and the
speed grade 1200 present (Cambrai-ESU interface, Pins), and the table
below sums it up by port. Spans count from the die's lower left corner.
Generated, for both revisions:

.. Generated by make integration-figures from the build of commit 8fa7aa6, with revision 1 of
   the top in build/esu_top, revision 2 in build/esu_top_eco and the sign-off reports of
   build/signoff. Do not edit by hand.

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
     - reg_write
     - input
     - M5
     - 12.960
     - 12.984
     - 1
   * - north
     - reg_addr[3:0]
     - input
     - M5
     - 13.248
     - 60.696
     - 4
   * - north
     - scan_out[34:0]
     - output
     - M5
     - 38.784
     - 300.312
     - 35
   * - north
     - reg_rdata[31:0]
     - output
     - M5
     - 43.008
     - 105.144
     - 32
   * - north
     - reg_rst_n
     - input
     - M5
     - 83.904
     - 83.928
     - 1
   * - north
     - reg_ack
     - output
     - M5
     - 85.344
     - 85.368
     - 1
   * - north
     - reg_clk
     - input
     - M5
     - 88.416
     - 88.440
     - 1
   * - north
     - reg_req
     - input
     - M5
     - 89.664
     - 89.688
     - 1
   * - north
     - rst_n
     - input
     - M5
     - 92.160
     - 92.184
     - 1
   * - north
     - clk
     - input
     - M5
     - 178.080
     - 178.104
     - 1
   * - east
     - result_ready
     - input
     - M4
     - 138.528
     - 138.552
     - 1
   * - east
     - result_valid
     - output
     - M4
     - 138.624
     - 138.648
     - 1
   * - east
     - result_data[143:0]
     - output
     - M4
     - 140.928
     - 226.296
     - 144
   * - west
     - load_data[191:0]
     - input
     - M4
     - 44.640
     - 127.896
     - 192
   * - west
     - load_valid
     - input
     - M4
     - 133.344
     - 133.368
     - 1
   * - west
     - load_ready
     - output
     - M4
     - 133.440
     - 133.464
     - 1
   * - west
     - edge_data[95:0]
     - input
     - M4
     - 138.528
     - 233.496
     - 96
   * - west
     - edge_valid
     - input
     - M4
     - 216.480
     - 216.504
     - 1
   * - west
     - edge_ready
     - output
     - M4
     - 216.960
     - 216.984
     - 1

Revision 2 (esu_top_eco) gives the same table.

The die is 360.000 by 240.000 um. Spans run along the edge,
x on the north and south sides and y on the east and west sides, from the die's lower left corner, and
cover the pin shapes. Signal pins by side: north 146, east 146, south 0, west 292.

The table shown equals the pin table, constraints/esu_top.pins.csv. The final layouts of both revisions
hold its 584 signal pins and 34 supply straps exactly, as make pin-check-esu_top and pin-check-esu_top_eco check.

Signals of the block use M1 to M7, and the abstract blocks M1 to M8 over the
whole block. The scan pins of each partition's chains stand within 6 um of
that partition's own scan pins, over lane k for chains 6k to 6k + 5 and over
the channel between lanes 1 and 2 for the memory partition's chains 24 to
28 (Cambrai-ESU specification, Floorplan, Pins). scan_en and the pins of
the top's own chains 29 to 34 stand where the pin placer put them in
release 1.3.1, and the pin table holds them there.

Power
-----

The block's supply pins are its M9 straps, which run north-south over the
whole die. The chip's grid must reach them from above. The straps stand in
the pin table with the signal pins, so no layout of the top adds or moves
one. Generated:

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

Revision 2 (esu_top_eco) gives the same table.

Pins come from esu_top.lef, and their shape counts match final.def. The abstract has obstructions
on M1, M2, M3, M4, M5, M6, M7, M8. Layout straps are listed where the abstract shows neither a pin nor an
obstruction on their layer, so the level above cannot see them.

Static IR drop is limited to 3% of the 0.7 V supply. The block holds 1.5%
inside each partition and 1.5% at its own level, measured with every M9 pin
as an ideal source. The drop in the chip's grid down to the block's M9
straps is outside that budget and must stay within what the chip leaves for
it. Sign-off of the build gives 0.59% in the lane, 0.98% in the memory
partition and 0.94% at the top in both revisions, and the block draws
98.66 mW at TT in revision 1 and 98.67 mW in revision 2. Generated:

.. list-table:: Static IR drop and power of each level at TT, from sign-off
   :header-rows: 1

   * - Level
     - IR drop, mV
     - IR drop, % of 0.7 V
     - Power, mW
     - Sign-off
   * - esu_lane, each instance
     - 4.15
     - 0.59
     - 10.00
     - PASS, working bars
   * - esu_mem
     - 6.88
     - 0.98
     - 56.94
     - PASS, working bars
   * - esu_top, revision 1
     - 6.55
     - 0.94
     - 98.66
     - PASS, working bars
   * - esu_top_eco, revision 2
     - 6.56
     - 0.94
     - 98.67
     - PASS, working bars

The drop is the larger of the static VDD and VSS drops inside the level, with its supply pins as ideal
sources. Power is that of the workload run in the functional mode, and the top's holds each partition's
power from the partition's own run.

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
with it. Revision 2's new registers and routing move these figures by at most
0.4 ps. Generated:

.. list-table:: Clock insertion delay to the port registers of esu_top, ps
   :header-rows: 1

   * - Ports
     - Clock
     - Revision
     - Registers
     - SS mean
     - SS min
     - SS max
     - FF mean
     - FF min
     - FF max
   * - edge_*
     - clk
     - 1
     - 97
     - 361.6
     - 360.2
     - 363.6
     - 202.3
     - 197.6
     - 204.0
   * - edge_*
     - clk
     - 2
     - 97
     - 362.0
     - 360.5
     - 364.7
     - 202.5
     - 198.0
     - 204.2
   * - load_*
     - clk
     - 1
     - 194
     - 358.9
     - 357.7
     - 363.1
     - 201.8
     - 197.7
     - 203.5
   * - load_*
     - clk
     - 2
     - 194
     - 359.2
     - 358.0
     - 365.1
     - 202.0
     - 198.9
     - 203.7
   * - result_*
     - clk
     - 1 and 2
     - 166
     - 384.8
     - 375.6
     - 392.3
     - 209.8
     - 200.2
     - 214.7
   * - reg_rst_n
     - clk
     - 1
     - 1
     - 365.6
     - 365.6
     - 365.6
     - 199.7
     - 199.7
     - 199.7
   * - reg_rst_n
     - clk
     - 2
     - 1
     - 366.3
     - 366.3
     - 366.3
     - 200.0
     - 200.0
     - 200.0
   * - reg_rst_n
     - reg_clk
     - 1
     - 1
     - 163.3
     - 163.3
     - 163.3
     - 90.9
     - 90.9
     - 90.9
   * - reg_rst_n
     - reg_clk
     - 2
     - 1
     - 163.6
     - 163.6
     - 163.6
     - 91.0
     - 91.0
     - 91.0
   * - reg_*
     - reg_clk
     - 1
     - 59
     - 162.4
     - 160.8
     - 163.4
     - 90.8
     - 89.2
     - 91.8
   * - reg_*
     - reg_clk
     - 2
     - 59
     - 162.9
     - 161.2
     - 163.7
     - 91.0
     - 89.4
     - 92.0
   * - rst_n
     - reg_clk
     - 1
     - 1
     - 162.3
     - 162.3
     - 162.3
     - 90.5
     - 90.5
     - 90.5
   * - rst_n
     - reg_clk
     - 2
     - 1
     - 162.6
     - 162.6
     - 162.6
     - 90.7
     - 90.7
     - 90.7
   * - rst_n
     - clk
     - 1
     - 1
     - 368.6
     - 368.6
     - 368.6
     - 200.0
     - 200.0
     - 200.0
   * - rst_n
     - clk
     - 2
     - 1
     - 368.8
     - 368.8
     - 368.8
     - 200.1
     - 200.1
     - 200.1
   * - scan_*
     - clk
     - 1
     - 10
     - 381.9
     - 367.9
     - 392.4
     - 208.8
     - 199.8
     - 214.5
   * - scan_*
     - clk
     - 2
     - 10
     - 381.9
     - 368.0
     - 392.4
     - 208.8
     - 199.9
     - 214.5
   * - scan_*
     - reg_clk
     - 1
     - 2
     - 162.5
     - 161.7
     - 163.3
     - 90.5
     - 90.2
     - 90.9
   * - scan_*
     - reg_clk
     - 2
     - 2
     - 162.9
     - 162.2
     - 163.6
     - 90.7
     - 90.4
     - 91.0
   * - all port registers
     - clk
     - 1
     - 469
     - 369.2
     - 357.7
     - 392.4
     - 204.9
     - 197.6
     - 214.7
   * - all port registers
     - clk
     - 2
     - 469
     - 369.4
     - 358.0
     - 392.4
     - 205.0
     - 198.0
     - 214.7
   * - all port registers
     - reg_clk
     - 1
     - 62
     - 162.4
     - 160.8
     - 163.4
     - 90.8
     - 89.2
     - 91.8
   * - all port registers
     - reg_clk
     - 2
     - 62
     - 162.9
     - 161.2
     - 163.7
     - 91.0
     - 89.4
     - 92.0
   * - driver and wire of the pin
     - clk
     - 1 and 2
     - -
     - 18.6
     - 18.6
     - 18.6
     - 9.9
     - 9.9
     - 9.9
   * - driver and wire of the pin
     - reg_clk
     - 1 and 2
     - -
     - 13.7
     - 13.7
     - 13.7
     - 7.4
     - 7.4
     - 7.4

Arrivals are timed as in sign-off, with the propagated tree, the top's extracted parasitics, the
partitions' timing views and the functional constraints, derates included. They count from the
clock edge at the input driver that the constraints set ahead of each clock pin, and the last rows give
the part of them up to the loads of the pin's net, which the chip's own driver replaces. Each register's
figure lies midway between its early and late arrival, and a register counts once in each port group
it serves. The largest distance from the mean is clk 23.2 (23.0 in revision 2) ps at SS, clk 9.8 (9.6 in revision 2) ps at FF, reg_clk 1.7 (1.6 in revision 2) ps at SS, reg_clk 1.6 ps at FF.

The block's Liberty views carry the insertion delay in their arcs. The
clock-to-output arcs on result_* count from the clk pin and include it, and
the setup and hold arcs on the inputs are taken at the registers, so that
setup is lowered and hold raised by about the insertion delay. The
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
     - 258.7
     - 264.2
     - 150.2
     - 152.5
   * - clock tree, longest
     - clk
     - clk
     - 387.4
     - 400.3
     - 225.5
     - 234.1
   * - clock tree, shortest
     - reg_clk
     - reg_clk
     - 140.3
     - 149.8
     - 82.4
     - 85.7
   * - clock tree, longest
     - reg_clk
     - reg_clk
     - 152.2
     - 162.2
     - 90.0
     - 93.2
   * - clock to output
     - result_valid, result_data[*]
     - clk
     - 493.2
     - 736.3
     - 266.7
     - 402.0
   * - clock to output
     - reg_ack, reg_rdata[*]
     - reg_clk
     - 316.6
     - 442.8
     - 166.8
     - 228.8
   * - setup
     - edge_valid, edge_data[*]
     - clk
     - -121.6
     - 13.3
     - -85.7
     - -15.5
   * - hold
     - edge_valid, edge_data[*]
     - clk
     - 176.3
     - 231.3
     - 122.6
     - 139.4
   * - setup
     - reg_req, reg_write, reg_addr[*], reg_wdata[*]
     - reg_clk
     - -10.7
     - 485.3
     - -15.1
     - 229.4
   * - hold
     - reg_req, reg_write, reg_addr[*], reg_wdata[*]
     - reg_clk
     - 24.6
     - 68.3
     - 22.6
     - 50.1
   * - arrival at the port in the layout
     - result_valid, result_data[*]
     - clk
     - 492.7
     - 795.9
     - 259.7
     - 428.3

Revision 2 (esu_top_eco) gives the same table.

Tables are read at 20.0 ps on clock and data pins and 5.0 fF on outputs, and each range covers
rise and fall and every group of the arc. The clock-to-output arcs include the clock insertion delay: the
largest arc on result_* lies nearer the late arrival at the ports than that arrival less the result registers'
mean insertion delay of 384.8 ps at SS and 209.8 ps at FF. Setup and hold on inputs refer to
the same clk pin, and the edge registers' mean insertion delay is 361.6 (362.0 in revision 2) ps at SS and 202.3 (202.5 in revision 2) ps at FF.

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

Revision 2 ships no view, and its integrator reads revision 1's with
revision 2's hand-off constraints. ``make view-check`` therefore also times
revision 1's views with those constraints against flat timing of revision 2,
and holds them to the same bar.

Read as written, the views are up to 37.4 ps optimistic on late clock to
output at SS (scan_out[25]) and 20.7 ps at FF, and up to 39.3 ps and 21.5
ps on early clock to output (scan_out[25]), against either revision. With
the derates on their arcs, no port of revision 1 reads more than 2.0 ps
optimistic in either mode (scan_out[13], early clock to output at SS).
Against revision 2 the views read up to 9.1 ps optimistic at SS and 3.9 ps
at FF, on the setup of edge_data[29], within the bar. Revision 2's wires
pass the port nets of the register port and the edge stream in the west
column, and about half of the block's input ports, edge_data[29] and
reg_wdata[1] among them, enter through an HB1xp67 hold buffer. The coupling
that the wires add there shows at those ports. The shift mode's
tables give the same largest figures.
Generated, func mode:

.. list-table:: Timing view of esu_top with the derates of its constraints against flat timing, func mode, view slack less flat slack, ps
   :header-rows: 1

   * - Ports
     - Check
     - Revision
     - SS largest, ps
     - SS port
     - FF largest, ps
     - FF port
   * - edge_*
     - clock to output, early
     - 1
     - +0.8
     - edge_ready
     - +0.6
     - edge_ready
   * - edge_*
     - clock to output, early
     - 2
     - -1.4
     - edge_ready
     - -0.3
     - edge_ready
   * - edge_*
     - clock to output, late
     - 1
     - -2.0
     - edge_ready
     - -1.5
     - edge_ready
   * - edge_*
     - clock to output, late
     - 2
     - +0.7
     - edge_ready
     - -0.5
     - edge_ready
   * - edge_*
     - hold
     - 1
     - -1.4
     - edge_data[72]
     - -1.2
     - edge_data[72]
   * - edge_*
     - hold
     - 2
     - +0.2
     - edge_data[95]
     - -0.8
     - edge_data[52]
   * - edge_*
     - setup
     - 1
     - +1.1
     - edge_data[44]
     - +1.0
     - edge_data[10]
   * - edge_*
     - setup
     - 2
     - +9.1
     - edge_data[29]
     - +3.9
     - edge_data[29]
   * - load_*
     - clock to output, early
     - 1
     - +1.0
     - load_ready
     - +0.9
     - load_ready
   * - load_*
     - clock to output, early
     - 2
     - -2.2
     - load_ready
     - -0.9
     - load_ready
   * - load_*
     - clock to output, late
     - 1
     - -1.9
     - load_ready
     - -1.5
     - load_ready
   * - load_*
     - clock to output, late
     - 2
     - +1.7
     - load_ready
     - +0.5
     - load_ready
   * - load_*
     - hold
     - 1
     - -1.4
     - load_data[4]
     - -1.2
     - load_data[4]
   * - load_*
     - hold
     - 2
     - +0.9
     - load_valid
     - -0.2
     - load_valid
   * - load_*
     - setup
     - 1
     - +1.1
     - load_data[186]
     - +1.0
     - load_data[83]
   * - load_*
     - setup
     - 2
     - +1.4
     - load_valid
     - +1.1
     - load_valid
   * - result_*
     - clock to output, early
     - 1 and 2
     - +1.0
     - result_data[40]
     - +0.8
     - result_data[137]
   * - result_*
     - clock to output, late
     - 1 and 2
     - -2.0
     - result_data[70]
     - -1.4
     - result_data[83]
   * - result_*
     - hold
     - 1 and 2
     - -1.5
     - result_ready
     - -1.2
     - result_ready
   * - result_*
     - setup
     - 1 and 2
     - +1.1
     - result_ready
     - +0.9
     - result_ready
   * - reg_*
     - clock to output, early
     - 1
     - +0.9
     - reg_rdata[11]
     - +0.7
     - reg_rdata[11]
   * - reg_*
     - clock to output, early
     - 2
     - +0.4
     - reg_ack
     - +0.5
     - reg_ack
   * - reg_*
     - clock to output, late
     - 1
     - -0.9
     - reg_rdata[15]
     - -0.8
     - reg_rdata[4]
   * - reg_*
     - clock to output, late
     - 2
     - +2.3
     - reg_rdata[21]
     - +0.7
     - reg_rdata[21]
   * - reg_*
     - hold
     - 1
     - +0.1
     - reg_addr[2]
     - +0.1
     - reg_addr[2]
   * - reg_*
     - hold
     - 2
     - +0.6
     - reg_addr[2]
     - +0.5
     - reg_addr[2]
   * - reg_*
     - setup
     - 1
     - +0.9
     - reg_wdata[2]
     - +0.7
     - reg_wdata[2]
   * - reg_*
     - setup
     - 2
     - +2.7
     - reg_wdata[4]
     - +1.3
     - reg_wdata[4]
   * - scan_*
     - clock to output, early
     - 1 and 2
     - +2.0
     - scan_out[13]
     - +1.0
     - scan_out[18]
   * - scan_*
     - clock to output, late
     - 1
     - -1.2
     - scan_out[34]
     - -0.7
     - scan_out[24]
   * - scan_*
     - clock to output, late
     - 2
     - -0.9
     - scan_out[34]
     - -0.7
     - scan_out[24]
   * - scan_*
     - hold
     - 1 and 2
     - +1.4
     - scan_in[28]
     - +2.0
     - scan_in[28]
   * - scan_*
     - setup
     - 1
     - +1.2
     - scan_in[1]
     - +0.9
     - scan_in[31]
   * - scan_*
     - setup
     - 2
     - +1.1
     - scan_in[1]
     - +0.9
     - scan_in[31]

The resets are asynchronous, and the view carries no timing arc on rst_n or
reg_rst_n. Each pin enters only its two-flop synchronizers, one on each
clock, and sign-off bounds the path from the pin to them by a maximum delay
that ignores clock latency, with no hold check: one clk period for rst_n,
one reg_clk period for reg_rst_n into its synchronizer on reg_clk, and its
2.0 ns input delay and one clk period into the one on clk. A Liberty arc can only refer to the clock pin and would add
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
     - Revision
     - Synchronizers
     - SS margin, ps
     - SS from the pin, ps
     - FF margin, ps
     - FF from the pin, ps
   * - rst_n
     - 1 and 2
     - 2
     - +316.5
     - 217.7
     - +445.2
     - 104.0
   * - reg_rst_n
     - 1
     - 2
     - +802.9
     - 78.3
     - +868.8
     - 43.2
   * - reg_rst_n
     - 2
     - 2
     - +803.1
     - 78.3
     - +868.9
     - 43.2

The shift constraints have no such bound and time both pins as ordinary
inputs from the tester's budget. Flat timing meets them there with at least
7,499.0 ps of setup and 25.2 ps of hold margin in revision 1, and 7,502.7 ps
and 25.2 ps in revision 2, as the shift mode's table of ``make view-check``
gives.

Partition views
^^^^^^^^^^^^^^^

``make view-check`` also checks the views of esu_lane and esu_mem as the
top reads them. The top's final netlist and parasitics are timed with the
partitions' slow and fast views and the top's hand-off constraints of each
mode, whose derates also cover the views' clock-to-output arcs. The worst
setup and hold slack at every pin of u_lane0 to u_lane3 and u_mem is
compared with flat timing of every level's final netlist and parasitics,
against the same bar of 18.75 ps. The clk pins are listed and not
compared. Unlike the top's resets, a partition's rst_n is driven by a
register of the top's reset pipeline and taken in by a register on clk, so
its setup and hold arcs are compared like those of any other pin. A path
between two partitions is seen at a pin of each. The same session also
times the views as written, with derates of 1 on the partition instances,
and that comparison is only recorded.

With the derates, no pin reads more than 2.6 ps optimistic at SS and 2.7 ps
at FF. At SS the figure comes from one gather response path, seen as early
clock to output at u_mem/gather_rsp_data[375] and as hold at
u_lane1/gather_rsp_data[183], which that pin drives, and at FF from the hold
of u_mem/wr_data[13]. Read as written, the worst pin is
u_mem/gather_rsp_data[567], the same bit into lane 2, at 25.9 ps optimistic
at SS, and u_mem/scan_out[0] at 14.7 ps at FF, above the bar at SS. The
shift mode's tables give the same figures. ``make
view-check-selftest`` also times a copy of the lane's slow view with its
clock-to-output arcs 5% short, which must fail on the lanes' pins.

The partitions are the same in both revisions, and these tables are timed
inside revision 1's top only. Generated, func mode:

.. list-table:: Timing view of esu_lane inside the top with the derates of its constraints against flat timing, func mode, view slack less flat slack, ps
   :header-rows: 1

   * - Pins
     - Check
     - SS largest, ps
     - SS pin
     - FF largest, ps
     - FF pin
   * - rst_n
     - hold
     - -0.4
     - u_lane1/rst_n
     - +0.1
     - u_lane2/rst_n
   * - rst_n
     - setup
     - +0.7
     - u_lane0/rst_n
     - +0.3
     - u_lane0/rst_n
   * - gather_req_*
     - clock to output, early
     - +0.5
     - u_lane0/gather_req_node[2]
     - +0.6
     - u_lane0/gather_req_node[2]
   * - gather_req_*
     - clock to output, late
     - -0.3
     - u_lane1/gather_req_node[5]
     - -0.1
     - u_lane2/gather_req_pass2
   * - gather_rsp_*
     - hold
     - +2.6
     - u_lane1/gather_rsp_data[183]
     - +2.1
     - u_lane1/gather_rsp_data[183]
   * - gather_rsp_*
     - setup
     - -0.2
     - u_lane0/gather_rsp_data[103]
     - +0.3
     - u_lane0/gather_rsp_data[173]
   * - dsp_*
     - clock to output, early
     - +0.6
     - u_lane0/dsp_credit
     - +0.1
     - u_lane3/dsp_credit
   * - dsp_*
     - clock to output, late
     - -0.8
     - u_lane2/dsp_credit
     - +0.2
     - u_lane2/dsp_credit
   * - dsp_*
     - hold
     - -0.4
     - u_lane1/dsp_data[56]
     - +0.2
     - u_lane2/dsp_data[56]
   * - dsp_*
     - setup
     - +0.7
     - u_lane0/dsp_data[24]
     - +0.3
     - u_lane0/dsp_data[42]
   * - out_*
     - clock to output, early
     - +0.9
     - u_lane0/out_data[0]
     - +0.4
     - u_lane0/out_data[143]
   * - out_*
     - clock to output, late
     - -0.1
     - u_lane1/out_data[76]
     - +1.7
     - u_lane2/out_data[133]
   * - scan_*
     - clock to output, early
     - +0.9
     - u_lane0/scan_out[1]
     - +0.4
     - u_lane0/scan_out[0]
   * - scan_*
     - clock to output, late
     - -0.7
     - u_lane3/scan_out[5]
     - +0.5
     - u_lane2/scan_out[5]
   * - scan_*
     - hold
     - +0.4
     - u_lane0/scan_in[2]
     - +0.5
     - u_lane2/scan_in[5]
   * - scan_*
     - setup
     - +0.7
     - u_lane0/scan_in[1]
     - +0.3
     - u_lane0/scan_in[1]
   * - every pin
     - worst
     - +2.6
     - u_lane1/gather_rsp_data[183] hold
     - +2.1
     - u_lane1/gather_rsp_data[183] hold

.. list-table:: Timing view of esu_mem inside the top with the derates of its constraints against flat timing, func mode, view slack less flat slack, ps
   :header-rows: 1

   * - Pins
     - Check
     - SS largest, ps
     - SS pin
     - FF largest, ps
     - FF pin
   * - rst_n
     - hold
     - -0.7
     - u_mem/rst_n
     - +0.2
     - u_mem/rst_n
   * - rst_n
     - setup
     - +0.5
     - u_mem/rst_n
     - -0.1
     - u_mem/rst_n
   * - gather_req_*
     - hold
     - +0.5
     - u_mem/gather_req_node[2]
     - +0.6
     - u_mem/gather_req_node[2]
   * - gather_req_*
     - setup
     - -0.3
     - u_mem/gather_req_node[16]
     - -0.1
     - u_mem/gather_req_pass2[2]
   * - gather_rsp_*
     - clock to output, early
     - +2.6
     - u_mem/gather_rsp_data[375]
     - +2.1
     - u_mem/gather_rsp_data[375]
   * - gather_rsp_*
     - clock to output, late
     - -0.2
     - u_mem/gather_rsp_data[103]
     - +0.3
     - u_mem/gather_rsp_data[173]
   * - wr_*
     - hold
     - +2.5
     - u_mem/wr_data[13]
     - +2.7
     - u_mem/wr_data[13]
   * - wr_*
     - setup
     - +0.5
     - u_mem/wr_node[2]
     - -0.1
     - u_mem/wr_node[0]
   * - scan_*
     - clock to output, early
     - +0.5
     - u_mem/scan_out[4]
     - -0.2
     - u_mem/scan_out[4]
   * - scan_*
     - clock to output, late
     - -0.7
     - u_mem/scan_out[0]
     - +0.7
     - u_mem/scan_out[0]
   * - scan_*
     - hold
     - +0.2
     - u_mem/scan_in[1]
     - +0.8
     - u_mem/scan_in[1]
   * - scan_*
     - setup
     - +0.4
     - u_mem/scan_in[2]
     - -0.1
     - u_mem/scan_in[2]
   * - every pin
     - worst
     - +2.6
     - u_mem/gather_rsp_data[375] clock to output, early
     - +2.7
     - u_mem/wr_data[13] hold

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
After rst_n rises, edge_ready and load_ready are high by the eighth clk edge.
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
     - Revision
     - Clock
     - Level
     - Flops
     - Inverters
     - Inversions
     - scan_out[k] after N shifts
   * - 0
     - 1 and 2
     - clk
     - lane 0, chain 0 of the partition
     - 802
     - 42
     - 844
     - scan_in[k]
   * - 1
     - 1 and 2
     - clk
     - lane 0, chain 1 of the partition
     - 802
     - 18
     - 820
     - scan_in[k]
   * - 2
     - 1 and 2
     - clk
     - lane 0, chain 2 of the partition
     - 802
     - 42
     - 844
     - scan_in[k]
   * - 3
     - 1 and 2
     - clk
     - lane 0, chain 3 of the partition
     - 802
     - 46
     - 848
     - scan_in[k]
   * - 4
     - 1 and 2
     - clk
     - lane 0, chain 4 of the partition
     - 802
     - 42
     - 844
     - scan_in[k]
   * - 5
     - 1 and 2
     - clk
     - lane 0, chain 5 of the partition
     - 803
     - 58
     - 861
     - complement of scan_in[k]
   * - 6
     - 1 and 2
     - clk
     - lane 1, chain 0 of the partition
     - 802
     - 42
     - 844
     - scan_in[k]
   * - 7
     - 1 and 2
     - clk
     - lane 1, chain 1 of the partition
     - 802
     - 18
     - 820
     - scan_in[k]
   * - 8
     - 1 and 2
     - clk
     - lane 1, chain 2 of the partition
     - 802
     - 42
     - 844
     - scan_in[k]
   * - 9
     - 1 and 2
     - clk
     - lane 1, chain 3 of the partition
     - 802
     - 46
     - 848
     - scan_in[k]
   * - 10
     - 1 and 2
     - clk
     - lane 1, chain 4 of the partition
     - 802
     - 42
     - 844
     - scan_in[k]
   * - 11
     - 1 and 2
     - clk
     - lane 1, chain 5 of the partition
     - 803
     - 58
     - 861
     - complement of scan_in[k]
   * - 12
     - 1 and 2
     - clk
     - lane 2, chain 0 of the partition
     - 802
     - 42
     - 844
     - scan_in[k]
   * - 13
     - 1 and 2
     - clk
     - lane 2, chain 1 of the partition
     - 802
     - 18
     - 820
     - scan_in[k]
   * - 14
     - 1 and 2
     - clk
     - lane 2, chain 2 of the partition
     - 802
     - 42
     - 844
     - scan_in[k]
   * - 15
     - 1 and 2
     - clk
     - lane 2, chain 3 of the partition
     - 802
     - 46
     - 848
     - scan_in[k]
   * - 16
     - 1 and 2
     - clk
     - lane 2, chain 4 of the partition
     - 802
     - 42
     - 844
     - scan_in[k]
   * - 17
     - 1 and 2
     - clk
     - lane 2, chain 5 of the partition
     - 803
     - 58
     - 861
     - complement of scan_in[k]
   * - 18
     - 1 and 2
     - clk
     - lane 3, chain 0 of the partition
     - 802
     - 42
     - 844
     - scan_in[k]
   * - 19
     - 1 and 2
     - clk
     - lane 3, chain 1 of the partition
     - 802
     - 18
     - 820
     - scan_in[k]
   * - 20
     - 1 and 2
     - clk
     - lane 3, chain 2 of the partition
     - 802
     - 42
     - 844
     - scan_in[k]
   * - 21
     - 1 and 2
     - clk
     - lane 3, chain 3 of the partition
     - 802
     - 46
     - 848
     - scan_in[k]
   * - 22
     - 1 and 2
     - clk
     - lane 3, chain 4 of the partition
     - 802
     - 42
     - 844
     - scan_in[k]
   * - 23
     - 1 and 2
     - clk
     - lane 3, chain 5 of the partition
     - 803
     - 58
     - 861
     - complement of scan_in[k]
   * - 24
     - 1 and 2
     - clk
     - memory partition, chain 0 of the partition
     - 615
     - 16
     - 631
     - complement of scan_in[k]
   * - 25
     - 1 and 2
     - clk
     - memory partition, chain 1 of the partition
     - 615
     - 10
     - 625
     - complement of scan_in[k]
   * - 26
     - 1 and 2
     - clk
     - memory partition, chain 2 of the partition
     - 616
     - 16
     - 632
     - scan_in[k]
   * - 27
     - 1 and 2
     - clk
     - memory partition, chain 3 of the partition
     - 615
     - 24
     - 639
     - complement of scan_in[k]
   * - 28
     - 1 and 2
     - clk
     - memory partition, chain 4 of the partition
     - 616
     - 6
     - 622
     - scan_in[k]
   * - 29
     - 1 and 2
     - clk
     - top
     - 587
     - 0
     - 587
     - complement of scan_in[k]
   * - 30
     - 1 and 2
     - clk
     - top
     - 587
     - 0
     - 587
     - complement of scan_in[k]
   * - 31
     - 1 and 2
     - clk
     - top
     - 588
     - 2
     - 590
     - scan_in[k]
   * - 32
     - 1 and 2
     - clk
     - top
     - 587
     - 4
     - 591
     - complement of scan_in[k]
   * - 33
     - 1
     - clk
     - top
     - 590
     - 24
     - 614
     - scan_in[k]
   * - 33
     - 2
     - clk
     - top
     - 592
     - 24
     - 616
     - scan_in[k]
   * - 34
     - 1 and 2
     - reg_clk
     - top
     - 68
     - 2
     - 70
     - scan_in[k]

N is the chain's flop count. Inversions count the flops whose scan path leaves on QN and the
inverters between them, from scan_in[k] to scan_out[k].

Spare cells
-----------

Every level carries clusters of spare cells for a late change in metal
only, laid out as the specification gives (Cambrai-ESU specification, Spare
cells). A cluster N holds spare_N_nand2_1 and _2 (NAND2x1), spare_N_nor2_1
and _2 (NOR2x1), spare_N_inv_1 and _2 (INVx1), spare_N_aoi22_1 (AOI22x1),
spare_N_xor2_1 (XOR2x1), spare_N_buf_1 (BUFx2), spare_N_flop_1 and _2
(SDFHx1, the registers' own cell) and spare_N_tie (TIELOx1), all RVT. Every
input of the cluster is on the net spare_N_low from its own tie cell, and
every output is open, so a spare is free while all its inputs are on that
net. The cells are fixed, and every row site that can hold logic lies within
30 um of every cell of one cluster.

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Spare cells
     - Used by revision 2
   * - esu_lane, in each instance
     - 11
     - 132
     - none
   * - esu_mem
     - 56
     - 672
     - none
   * - esu_top
     - 35
     - 420
     - 54, 13 of them on the way to the loads of long nets

A change is written as a list of cells of these kinds with their nets, as
eco/esu_top_r2.tcl is for revision 2. A net of the routed layout is named by
the pin of a register or clock gate on it, whose names are kept from the
RTL. flow/lib/spare_eco.tcl maps each gate onto the free spare nearest the
drivers of its inputs, of its own kind or of one that computes its function
with pins joined. Gates that read a net of revision 1 go first, those on the
nets with the most slew before the others. A net whose new loads lie far
from its driver takes them through a spare buffer beside the driver, or an
XOR2 with its other input low where no buffer is free, if it stands nearer
the net's new loads than the driver does. Where none stands beside the
driver of one of the change's own nets, the free buffer or XOR2 that splits
the net into its two shortest branches takes the loads. In release 1.5.1's
record run revision 2 takes 7 buffers and 6 XOR2 this way, 54 spares in all,
and 91 nets are routed again. A new register takes the clock leaf and scan
enable of a register that the list names, which must be on an ungated leaf
of the right clock where the RTL's register is, and joins a scan chain of
that leaf. Only the nets whose pins change are routed again. The change is
proved against its patched RTL by the equivalence check and held by the
sign-off configuration's [frozen] table to no cell added, removed, moved or
resized. A spare used by one change is no longer free for the next, which
the step finds by its inputs.

SRAM timing
-----------

The kit's SRAM stand-ins, in the memory partition and the replay SRAM of
each lane, have typical timing views only. Every path through them is an
estimate, with a 10% derate at the slow and fast corners, and this holds for
the gather latency's read path and the write path from the load port.
Timing through the SRAMs must be checked again once views of the real
memories at every corner are in.

Speed grade 1200
----------------

The speed grade 1200 is the same block with clk at 0.8333 ns, written as
833.3 ps in its constraints. reg_clk stays at 5 ns, and the shift mode is the
base grade's, with both clocks at 10 ns from the tester. The top is built
from revision 2's sources, so ID reads 0x45535502 and STATUS bit 3 is
OVERFILL (Cambrai-ESU interface, Speed grade 1200). The grade's top is a
layout of its own (esu_top_1200), placed around the grade's partitions
(esu_lane_1200, esu_mem_1200), but its floorplan takes every signal pin and
M9 strap from the pin table, constraints/esu_top.pins.csv. The die, the
pins and the supply straps are therefore those of the base grade
(Placement and pins, Power), and the edge-fetch engine and the node-update
unit place their pins once for both grades. make pin-check-esu_top_1200
holds the grade top's final layout to the table.

``make handoff-1200`` collects the grade's views in build/handoff_1200, a
folder for each of esu_lane_1200, esu_mem_1200 and esu_top_1200 with the
same files as the base grade's and a MANIFEST of its own. The files keep
the module's name (esu_top.lef, esu_top_slow.lib and so on), so the grade's
views must never be read beside the base grade's. ``make view-check-1200``
holds the grade's timing views against flat timing to the base grade's bar
of 18.75 ps, and the integrator puts the same derates on the block's
instance (Timing view against flat timing).

The top's port budgets are those of the base grade in ps, because the
neighbours' own delays do not shrink with the clock. They leave the top
428.3 ps inside on the edge stream and the results and 333.3 ps on the load
port. Each partition port has 538 ps outside and 265.3 ps inside, and the
memory partition's write port 448 ps outside. rst_n still needs 32 clk
cycles, now 26.7 ns, which covers a register transfer's round trip of about
21 clk cycles. On the sustained workload at TT the top must stay at or
below 146 mW, and leakage is given on its own because of the SLVT cells.

The tables below are the output of ``make integration-figures-1200
BUILD_COMMIT=8fa7aa6``, copied unchanged. It was run on the build of the
record run of release 1.5.1, a clean checkout of commit 8fa7aa6
(runs/release_1_5_1.rst), with the top's abstract and timing views written
by ``make esu_top_1200-abstract`` from its final database, and it reads the
power and IR drop of each level from that run's sign-off reports. Generated:

.. Generated by make integration-figures-1200 from the build of commit 8fa7aa6, with the top in
   build/esu_top_1200 and the sign-off reports of build/signoff/esu_lane_1200, build/signoff/esu_mem_1200
   and build/signoff/esu_top_1200. Do not edit by hand.

The top's 584 signal pins and 34 supply straps equal the pin table, constraints/esu_top.pins.csv,
and thus the base grade's (Placement and pins, Power), as make pin-check-esu_top_1200 checks.

.. list-table:: Port budgets of esu_top_1200 in the functional mode, ps
   :header-rows: 1

   * - Ports
     - Direction
     - Clock
     - Budget, ps
     - Inside, ps
   * - edge_valid, edge_data*
     - input
     - clk
     - 375.0
     - 428.3
   * - edge_ready
     - output
     - clk
     - 375.0
     - 428.3
   * - load_valid, load_data*
     - input
     - clk
     - 470.0
     - 333.3
   * - load_ready
     - output
     - clk
     - 470.0
     - 333.3
   * - result_valid, result_data*
     - output
     - clk
     - 375.0
     - 428.3
   * - result_ready
     - input
     - clk
     - 375.0
     - 428.3
   * - reg_req, reg_write, reg_addr*, reg_wdata*
     - input
     - reg_clk
     - 2000.0
     - 2970.0
   * - reg_ack, reg_rdata*
     - output
     - reg_clk
     - 2000.0
     - 2970.0
   * - scan_en, scan_in[33:0]
     - input
     - clk
     - 375.0
     - 428.3
   * - scan_out[33:0]
     - output
     - clk
     - 375.0
     - 428.3
   * - scan_in[34]
     - input
     - reg_clk
     - 375.0
     - 4595.0
   * - scan_out[34]
     - output
     - reg_clk
     - 375.0
     - 4595.0
   * - rst_n
     - input
     - clk
     - 375.0
     - 428.3
   * - reg_rst_n
     - input
     - reg_clk
     - 2000.0
     - 2970.0

Periods in esu_top_1200.func.sdc: clk 833.3 ps, reg_clk 5000.0 ps. Inside is the period less the budget and the setup uncertainty.

.. list-table:: Port budgets of esu_lane_1200 in the functional mode, ps
   :header-rows: 1

   * - Ports
     - Direction
     - Clock
     - Budget, ps
     - Inside, ps
   * - gather_rsp_*
     - input
     - clk
     - 538.0
     - 265.3
   * - gather_req_*
     - output
     - clk
     - 538.0
     - 265.3
   * - dsp_valid, dsp_header, dsp_last, dsp_seq*, dsp_data*, rst_n
     - input
     - clk
     - 538.0
     - 265.3
   * - dsp_credit
     - output
     - clk
     - 538.0
     - 265.3
   * - out_*
     - output
     - clk
     - 538.0
     - 265.3
   * - scan_in*
     - input
     - clk
     - 538.0
     - 265.3
   * - scan_out*
     - output
     - clk
     - 538.0
     - 265.3

Periods in esu_lane_1200.func.sdc: clk 833.3 ps. Inside is the period less the budget and the setup uncertainty.

.. list-table:: Port budgets of esu_mem_1200 in the functional mode, ps
   :header-rows: 1

   * - Ports
     - Direction
     - Clock
     - Budget, ps
     - Inside, ps
   * - gather_req_*
     - input
     - clk
     - 538.0
     - 265.3
   * - gather_rsp_*
     - output
     - clk
     - 538.0
     - 265.3
   * - wr_*
     - input
     - clk
     - 448.0
     - 355.3
   * - rst_n
     - input
     - clk
     - 538.0
     - 265.3
   * - scan_en, scan_in*
     - input
     - clk
     - 538.0
     - 265.3
   * - scan_out*
     - output
     - clk
     - 538.0
     - 265.3

Periods in esu_mem_1200.func.sdc: clk 833.3 ps. Inside is the period less the budget and the setup uncertainty.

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
     - 460.7
     - 459.1
     - 470.6
     - 250.4
     - 249.1
     - 252.7
   * - load_*
     - clk
     - 194
     - 451.5
     - 450.3
     - 467.4
     - 248.9
     - 247.5
     - 250.7
   * - result_*
     - clk
     - 166
     - 482.1
     - 478.9
     - 489.6
     - 263.3
     - 260.0
     - 267.3
   * - reg_rst_n
     - clk
     - 1
     - 470.1
     - 470.1
     - 470.1
     - 252.5
     - 252.5
     - 252.5
   * - reg_rst_n
     - reg_clk
     - 1
     - 160.9
     - 160.9
     - 160.9
     - 88.5
     - 88.5
     - 88.5
   * - reg_*
     - reg_clk
     - 59
     - 151.7
     - 148.5
     - 161.0
     - 83.8
     - 80.3
     - 91.7
   * - rst_n
     - reg_clk
     - 1
     - 167.4
     - 167.4
     - 167.4
     - 95.1
     - 95.1
     - 95.1
   * - rst_n
     - clk
     - 1
     - 465.5
     - 465.5
     - 465.5
     - 250.5
     - 250.5
     - 250.5
   * - scan_*
     - clk
     - 10
     - 484.5
     - 460.5
     - 502.7
     - 262.6
     - 250.6
     - 275.9
   * - scan_*
     - reg_clk
     - 2
     - 155.2
     - 151.9
     - 158.5
     - 88.3
     - 85.0
     - 91.7
   * - all port registers
     - clk
     - 467
     - 465.0
     - 450.3
     - 502.7
     - 254.6
     - 247.5
     - 275.9
   * - all port registers
     - reg_clk
     - 61
     - 152.1
     - 148.5
     - 167.4
     - 84.1
     - 80.3
     - 95.1
   * - driver and wire of the pin
     - clk
     - -
     - 8.1
     - 8.1
     - 8.1
     - 4.4
     - 4.4
     - 4.4
   * - driver and wire of the pin
     - reg_clk
     - -
     - 7.7
     - 7.7
     - 7.7
     - 4.2
     - 4.2
     - 4.2

Arrivals are timed as in sign-off, with the propagated tree, the top's extracted parasitics, the
partitions' timing views and the functional constraints, derates included. They count from the
clock edge at the input driver that the constraints set ahead of each clock pin, and the last rows give
the part of them up to the loads of the pin's net, which the chip's own driver replaces. Each register's
figure lies midway between its early and late arrival, and a register counts once in each port group
it serves. The largest distance from the mean is clk 37.8 ps at SS, clk 21.3 ps at FF, reg_clk 15.3 ps at SS, reg_clk 11.0 ps at FF.

.. list-table:: Clock arrival at the partitions' clock pins in esu_top, ps
   :header-rows: 1

   * - Pin
     - Partition
     - SS early
     - SS late
     - FF early
     - FF late
   * - u_lane0/clk
     - esu_lane
     - 212.6
     - 244.8
     - 118.3
     - 135.7
   * - u_lane1/clk
     - esu_lane
     - 207.8
     - 239.3
     - 113.2
     - 129.7
   * - u_lane2/clk
     - esu_lane
     - 210.9
     - 242.4
     - 118.2
     - 135.4
   * - u_lane3/clk
     - esu_lane
     - 199.3
     - 229.0
     - 107.1
     - 122.4
   * - u_mem/clk
     - esu_mem
     - 196.7
     - 226.3
     - 114.6
     - 131.4

Arrivals count from the clock edge at the input driver of the clk pin, as in the table above.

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
     - 371.1
     - 371.6
     - 215.3
     - 220.5
   * - clock tree, longest
     - clk
     - clk
     - 500.7
     - 545.3
     - 283.0
     - 295.1
   * - clock tree, shortest
     - reg_clk
     - reg_clk
     - 136.7
     - 138.2
     - 77.1
     - 79.4
   * - clock tree, longest
     - reg_clk
     - reg_clk
     - 163.2
     - 171.0
     - 95.8
     - 99.9
   * - clock to output
     - result_valid, result_data[*]
     - clk
     - 583.8
     - 641.3
     - 315.6
     - 344.3
   * - clock to output
     - reg_ack, reg_rdata[*]
     - reg_clk
     - 273.8
     - 424.9
     - 143.1
     - 217.9
   * - setup
     - edge_valid, edge_data[*]
     - clk
     - -263.9
     - -116.5
     - -152.8
     - -84.9
   * - hold
     - edge_valid, edge_data[*]
     - clk
     - 241.0
     - 369.2
     - 153.2
     - 211.4
   * - setup
     - reg_req, reg_write, reg_addr[*], reg_wdata[*]
     - reg_clk
     - -11.9
     - 396.7
     - -14.5
     - 186.8
   * - hold
     - reg_req, reg_write, reg_addr[*], reg_wdata[*]
     - reg_clk
     - 35.3
     - 66.5
     - 24.5
     - 49.9
   * - arrival at the port in the layout
     - result_valid, result_data[*]
     - clk
     - 564.8
     - 682.8
     - 301.1
     - 362.8

Tables are read at 20.0 ps on clock and data pins and 5.0 fF on outputs, and each range covers
rise and fall and every group of the arc. The clock-to-output arcs include the clock insertion delay: the
largest arc on result_* lies nearer the late arrival at the ports than that arrival less the result registers'
mean insertion delay of 482.1 ps at SS and 263.3 ps at FF. Setup and hold on inputs refer to
the same clk pin, and the edge registers' mean insertion delay is 460.7 ps at SS and 250.4 ps at FF.

.. list-table:: Maximum delay from each asynchronous reset pin to its synchronizers, ps
   :header-rows: 1

   * - Pin
     - Synchronizer inputs
     - SS required
     - SS arrival
     - SS margin
     - FF required
     - FF arrival
     - FF margin
   * - rst_n
     - 2
     - 797.5
     - 556.6
     - 240.9
     - 815.6
     - 465.8
     - 349.8
   * - reg_rst_n
     - 2
     - 2793.1
     - 2088.2
     - 704.9
     - 2812.7
     - 2045.4
     - 767.3

Each pin is bounded by a maximum delay that ignores clock latency, and the required time is that bound
less the synchronizer's setup. The arrival counts from the clock edge at the pin and holds the input delay of
the constraints. The figures are those of the synchronizer input with the least margin.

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
     - 28
     - 830
     - scan_in[k]
   * - 1
     - clk
     - lane 0, chain 1 of the partition
     - 802
     - 18
     - 820
     - scan_in[k]
   * - 2
     - clk
     - lane 0, chain 2 of the partition
     - 802
     - 20
     - 822
     - scan_in[k]
   * - 3
     - clk
     - lane 0, chain 3 of the partition
     - 802
     - 10
     - 812
     - scan_in[k]
   * - 4
     - clk
     - lane 0, chain 4 of the partition
     - 802
     - 28
     - 830
     - scan_in[k]
   * - 5
     - clk
     - lane 0, chain 5 of the partition
     - 803
     - 18
     - 821
     - complement of scan_in[k]
   * - 6
     - clk
     - lane 1, chain 0 of the partition
     - 802
     - 28
     - 830
     - scan_in[k]
   * - 7
     - clk
     - lane 1, chain 1 of the partition
     - 802
     - 18
     - 820
     - scan_in[k]
   * - 8
     - clk
     - lane 1, chain 2 of the partition
     - 802
     - 20
     - 822
     - scan_in[k]
   * - 9
     - clk
     - lane 1, chain 3 of the partition
     - 802
     - 10
     - 812
     - scan_in[k]
   * - 10
     - clk
     - lane 1, chain 4 of the partition
     - 802
     - 28
     - 830
     - scan_in[k]
   * - 11
     - clk
     - lane 1, chain 5 of the partition
     - 803
     - 18
     - 821
     - complement of scan_in[k]
   * - 12
     - clk
     - lane 2, chain 0 of the partition
     - 802
     - 28
     - 830
     - scan_in[k]
   * - 13
     - clk
     - lane 2, chain 1 of the partition
     - 802
     - 18
     - 820
     - scan_in[k]
   * - 14
     - clk
     - lane 2, chain 2 of the partition
     - 802
     - 20
     - 822
     - scan_in[k]
   * - 15
     - clk
     - lane 2, chain 3 of the partition
     - 802
     - 10
     - 812
     - scan_in[k]
   * - 16
     - clk
     - lane 2, chain 4 of the partition
     - 802
     - 28
     - 830
     - scan_in[k]
   * - 17
     - clk
     - lane 2, chain 5 of the partition
     - 803
     - 18
     - 821
     - complement of scan_in[k]
   * - 18
     - clk
     - lane 3, chain 0 of the partition
     - 802
     - 28
     - 830
     - scan_in[k]
   * - 19
     - clk
     - lane 3, chain 1 of the partition
     - 802
     - 18
     - 820
     - scan_in[k]
   * - 20
     - clk
     - lane 3, chain 2 of the partition
     - 802
     - 20
     - 822
     - scan_in[k]
   * - 21
     - clk
     - lane 3, chain 3 of the partition
     - 802
     - 10
     - 812
     - scan_in[k]
   * - 22
     - clk
     - lane 3, chain 4 of the partition
     - 802
     - 28
     - 830
     - scan_in[k]
   * - 23
     - clk
     - lane 3, chain 5 of the partition
     - 803
     - 18
     - 821
     - complement of scan_in[k]
   * - 24
     - clk
     - memory partition, chain 0 of the partition
     - 615
     - 20
     - 635
     - complement of scan_in[k]
   * - 25
     - clk
     - memory partition, chain 1 of the partition
     - 615
     - 30
     - 645
     - complement of scan_in[k]
   * - 26
     - clk
     - memory partition, chain 2 of the partition
     - 616
     - 8
     - 624
     - scan_in[k]
   * - 27
     - clk
     - memory partition, chain 3 of the partition
     - 615
     - 26
     - 641
     - complement of scan_in[k]
   * - 28
     - clk
     - memory partition, chain 4 of the partition
     - 616
     - 8
     - 624
     - scan_in[k]
   * - 29
     - clk
     - top
     - 588
     - 24
     - 612
     - scan_in[k]
   * - 30
     - clk
     - top
     - 588
     - 16
     - 604
     - scan_in[k]
   * - 31
     - clk
     - top
     - 588
     - 26
     - 614
     - scan_in[k]
   * - 32
     - clk
     - top
     - 587
     - 14
     - 601
     - complement of scan_in[k]
   * - 33
     - clk
     - top
     - 590
     - 18
     - 608
     - scan_in[k]
   * - 34
     - reg_clk
     - top
     - 68
     - 18
     - 86
     - scan_in[k]

N is the chain's flop count. Inversions count the flops whose scan path leaves on QN and the
inverters between them, from scan_in[k] to scan_out[k].

.. list-table:: Static IR drop and power of each level at TT, from sign-off
   :header-rows: 1

   * - Level
     - IR drop, mV
     - IR drop, % of 0.7 V
     - Power, mW
     - Leakage, mW
     - Sign-off
   * - esu_lane_1200, each instance
     - 5.17
     - 0.74
     - 11.42
     - 0.18
     - PASS, working bars
   * - esu_mem_1200
     - 7.33
     - 1.05
     - 64.17
     - 2.12
     - PASS, working bars
   * - esu_top_1200
     - 7.60
     - 1.09
     - 112.23
     - 0.08
     - PASS, working bars

The drop is the larger of the static VDD and VSS drops inside the level, with its supply pins as ideal
sources. Power is that of the workload run in the functional mode, and the top's holds each partition's
power from the partition's own run.
Leakage is part of the power. The top's is that of its own cells, and the block leaks
2.92 mW in all with four lanes.

State of the views
------------------

The views are those of release 1.5.1's layouts (runs/release_1_5_1.rst).
The record run at commit 8fa7aa6 gave SIGNOFF PASS at every level of both
grades, revision 2 included, and every own check passed. Every level but
revision 2 has release 1.5's layout byte for byte. ``make release`` has not
been run on them. ``make handoff`` on the record run's build collected the
views in build/handoff, a folder for each level with its GDS, LEF, Liberty
at SS, TT and FF, netlist, parasitics and the generated constraints of both
modes at each corner, and a MANIFEST with the checksum of every file.
Revision 2's folder holds its GDS, netlist, parasitics and constraints. The
top's views come from its final database. Every level's data pins are held
to 150 ps.
