Top, placement
==============

The top was synthesized with the lanes and the memory partition as macros,
read through their abstracts and SS timing views, and taken through the
floorplan, the scan swap, global placement, the scan stitch and detailed
placement with ``make esu_top-place``. The partitions' views come from their
placed databases. Placement meets the clock at the slow corner with ideal
clocks, on estimated wires.

Final run
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesis, the top's own logic
     - 10,964 cells, 3,004 registers
   * - die
     - 360.0 by 240.0 um, 1.500:1
   * - lanes and memory partition
     - lanes at x = 12 + 87k um, y = 138.24 um, memory partition at (12.0, 1.08) um
   * - channels, inside the core
     - 12.0 um between lanes, 1.08 um gather channel, 5.4 um north channel, columns of 10.9 um
   * - cells after placement
     - 16,977 cells and 5,730 taps, 2,801 um² in 7,612 um² of rows (36.8%)
   * - setup at SS, placed, ideal clocks
     - WNS +25.9 ps, TNS 0
   * - hold at FF, placed, before any hold repair
     - WNS -7.5 ps
   * - slew, capacitance and fanout
     - 13 slew violations
   * - scan chains of the top
     - 5 chains of 587 or 588 flops on clk, 67 flops on reg_clk, each synchronizer's first stage followed by its second
   * - placed netlist against the RTL, partitions as boxes
     - equivalent
   * - floorplan check (``make floorplan-check-esu_top``)
     - PASS
   * - run time with 4 threads
     - 15 s from the floorplan to placement, 47 s for the equivalence check

The figures are from commit 8d0086a, built from a clean copy of it with the
lane and the memory partition placed from the same commit.

From build/esu_top/logs/place.log::

    worst slack max 25.9
    tns max 0.0
    worst slack min -7.5
    Design area 77036 um^2 91% utilization.

The worst setup paths end in the egress: from lane 3's out_seq through the
sequence compare into the result register (u_egress.result_data[53], +25.9
ps), then from a reorder entry to a top scan output (+36.2 ps) and from the
ingress over the dispatch bus into lane 3 (+44.4 ps). The worst hold
endpoints are the lanes' scan inputs behind the top's scan_in ports, which
have no flop of the top between them.

Power grid
----------

The plan's grid runs M8 and M9 straps over the whole die. With M8 straps of
1.6 um at a 21.6 um pitch, pdngen stopped::

    [WARNING PDN-0178] Remaining channel (1.0800, 3.2310) - (11.3400, 5.9490) on M2 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

Each of the 51 bands reported lay around an M8 strap pair over the top's own
rows, in the columns and across the channel over the memory partition.
The via stacks from the M2 rails to M9 cannot pass the M8 straps, so the rails
under and beside them reach no strap. M8 straps 0.32 um wide, each centred on
a rail of its own net, still left such bands. The grid now has M8 straps
only over the partitions, in their macro grids, where they join the memory
partition's M7 straps to M9. M9 runs over the whole die, with one pair of
straps over each column, and its via stacks reach the rails and the lanes' M6
straps. This departs from the plan's power section and is still to be judged
by the IR analysis.

Scan pins
---------

The first placement put the scan ports in the east third of the north edge,
as the plan's pin table has them. Lane 0's scan outputs then crossed 220 um
to their top ports, and in func each has only the 375 ps port budget::

    Startpoint: u_lane0 (rising edge-triggered flip-flop clocked by clk)
    Endpoint: scan_out[2] (output port clocked by clk)
    ...
                             -69.9   slack (VIOLATED)

The scan ports are now free on the north edge, and each stands over the
partition whose chain it carries. The egress read path, at -61.7 ps before,
met as well, though the scan ports were the only change.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Commit
     - Placed WNS, ps
     - TNS, ps
   * - scan ports in the east third
     - e7457ef
     - -69.9
     - -597.5
   * - scan ports free on the north edge (final)
     - 8d0086a
     - +25.9
     - 0

Tried and not kept, on the final floorplan in a local copy:

.. list-table::
   :header-rows: 1

   * - Change
     - Placed WNS, ps
   * - the egress registers fenced into the east column, the ingress, load stage and register block into the west column
     - -372.7
   * - repair with a 60 um wire length limit, for the slew violations
     - -356.2

The fences overfilled the 10.9 um columns. The egress registers spread over
the whole height of the east column, away from the result pins, and the load
stage's write data took over 900 ps of wire and repeaters to reach the
memory partition.

Global route
------------

One global route was run after placement (``make esu_top-groute``, with M2
to M7 reduced by 25%). It overflows by 78 tracks, in single gcells scattered
over the columns, the channel over the memory partition and the north
channel, and the flow stops there. Setup on its parasitics is WNS -86.5 ps
and TNS -7,662 ps. The five worst paths run from lane 3's result port into the
reorder entries of the egress.

::

    M6              636241        207862           32.67%             1 /  0 / 19
    M7             1415387        131119            9.26%             0 /  1 / 29
    Total          3214090        697907           21.71%             3 /  2 / 78

Not checked
-----------

The 13 slew violations are on four reorder entry flops that the placer put
in the east column beside the memory partition, 80 um east and 90 um south of
the read logic they feed, and on the buffers and scan inputs they drive. Hold is not repaired before the
clock tree. The partitions' views rest on ideal clocks and estimated wires,
so paths into and out of them are estimates, and the memory partition's
global route still overflows. The floorplan's own fit check was seen to fail
once, on a north channel set to 20 um::

    FAIL: lanes and memory partition do not fit a 360.0 um wide 1.5:1 outline

The early sign-off run with signoff/esu_top.toml stops, because that file
does not yet name the lanes and the memory partition as macros with their
abstracts and views. With a local copy that does, lock, placement, sdc,
constrained and exceptions pass on build/esu_top/place.def. The clock tree,
detailed routing, IR drop and the other sign-off checks were not run.
