Lane partition, placement
=========================

The lane was taken from synthesis through the floorplan, the scan swap,
global placement, the scan stitch and detailed placement with
``make esu_lane-place``, and its abstract and timing views were written with
``make esu_lane-abstract`` for the top. Placement meets the clock at the slow
corner with ideal clocks. The lane is ready for the clock tree.

Final run
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesis
     - 23,412 cells, 4,813 registers
   * - core and die
     - 72.84 by 92.88 um, 75.0 by 95.04 um
   * - utilization at the floorplan, cells and SRAM over the core
     - 55.0% (3,718 um²)
   * - cells after placement, with 1,035 taps and the SRAM
     - 25,582 cells, 4,204 um²
   * - utilization after placement
     - 62.2%
   * - setup at SS, placed, ideal clocks
     - WNS +23.6 ps, TNS 0
   * - hold at FF, placed, before any hold repair
     - WNS -9.4 ps
   * - slew, capacitance and fanout
     - no violation
   * - scan chains
     - 6 chains of 802 or 803 flops
   * - placed netlist against the RTL
     - equivalent
   * - floorplan check (``make floorplan-check-esu_lane``)
     - PASS
   * - early sign-off on build/esu_lane/place.def
     - lock, placement, exceptions, constrained and sdc pass
   * - run time, synthesis to the timing views with 4 threads
     - 25 s

The figures are from commit 8d0086a, built from a clean copy of it.

From build/esu_lane/logs/place.log::

    worst slack max 23.6
    tns max 0.0
    worst slack min -9.4
    Design area 4204 um^2 62% utilization.

The worst setup paths run through the multiply-accumulate adder into the
normalizer's held accumulators (u_mac.product_slot to
u_normalize.held_accumulator[119], +23.6 ps, 30 levels of logic) and from the
running maximum into the score distance (u_score.score_maximum[21] to
u_score.distance[14], +25.3 ps). The worst hold endpoints are flops right
behind input ports (gather_rsp_data[168], dsp_data[57], scan_in[1]), whose
0 ps minimum input delay leaves -9 ps against the flops' hold time with ideal
clocks.

Outline and pins
----------------

The outline is 75 um wide, as the plan's die table sets it, and its height
follows from 55% of the netlist's area. The netlist is 163 um² smaller than
the plan's estimate, so the core is 92.88 um tall against the plan's 97.20
um, and the lane row leaves a north channel of 5.4 um inside the top's core.

The replay SRAM stands in the south-west corner, mirrored so that its pins,
which all lie on one long side, face east into the core. The gather pins are
packed into the middle 24 um of the south edge in the memory partition's bit
order. With the lanes placed at the plan's 87 um pitch, the top's floorplan
log gives their offsets from the memory partition's pins::

    floorplan: u_lane0 gather pins -1.34 um east of the memory partition's
    floorplan: u_lane1 gather pins -1.32 um east of the memory partition's
    floorplan: u_lane2 gather pins 2.74 um east of the memory partition's
    floorplan: u_lane3 gather pins 2.76 um east of the memory partition's

A first floorplan was 79.5 um wide, so that the lane pitch would equal the
memory partition's 84 um pair pitch, with 4.5 um channels. It was dropped
when the plan fixed the lanes at 75 um with 12 um channels and put the memory
partition's pin groups under the lanes instead. Both were placed on an
earlier netlist of 23,233 cells with the same flow.

.. list-table::
   :header-rows: 1

   * - Outline
     - Placed WNS, ps
     - Utilization after placement
   * - 79.488 by 88.56 um
     - +1.5
     - 62%
   * - 75.0 by 95.04 um
     - +5.0
     - 61%

Abstract
--------

The abstract blocks M1 to M5 over the whole lane, so that the top never
routes into it. M6 carries only the supply straps, which are the lane's
supply pins, and its tracks between them stay open for the top's dispatch and
result buses. The timing views for SS, FF and TT are written from the placed
database, each in a session with one corner loaded and without the driving
cells of the constraints. They rest on ideal clocks and estimated wires, and
the SRAM's arcs come from its typical view, so every figure the top takes
from them is an estimate.

Global route
------------

One global route was run after placement (``make esu_lane-groute``, with
M2 to M5 reduced by 25%). It has no overflow, and setup on its parasitics is
WNS +22.2 ps with TNS 0::

    Total           744004        202969           27.28%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (33.1, 68.4) (35.3, 70.7) um: 99% of what detailed routing can fill; 0.0% of the die is above 100%.

Not checked
-----------

Hold is not repaired before the clock tree. 166 of the output ports have no
buffer (RSZ-9982), which the sign-off check electrical will ask for. The
clock tree, detailed routing, IR drop and every sign-off check past the early
run were not run.
