Lane partition, clock tree to sign-off
======================================

The lane was taken from its placed database through the clock tree, global
and detailed routing, an ECO on the routed database, fill and the GDS merge
with ``make esu_lane-final``, and its abstract and timing views were written
from the final database with ``make esu_lane-abstract``. The full sign-off
(``signoff run signoff/esu_lane.toml -j 4``) passes every check that applies.
The figures below are from the layout built at commit 9ca2e6f, every stage
from synthesis on. A clean copy of commit a28043a builds the same DEF and GDS,
byte for byte, in under a minute with four threads, and takes 21 s through
``make esu_lane-place esu_lane-abstract``, the part that CI runs.

Stages
------

Setup is at SS and hold is the worst of SS and FF, both as the layout tool
reports them. Each stage repairs on the parasitics named in its row.

.. list-table::
   :header-rows: 1

   * - Stage
     - Parasitics
     - Setup WNS, ps
     - TNS, ps
     - Hold WNS, ps
     - Cells
     - Area, um²
     - Utilization
   * - placement, ideal clocks
     - placement estimate
     - +27.2
     - 0
     - -10.0
     - 24,605
     - 4,208
     - 62%
   * - global route
     - global route
     - +26.8
     - 0
     - -10.1
     - 24,605
     - 4,208
     - 62%
   * - clock tree and repair
     - placement estimate
     - +12.8
     - 0
     - +10.0
     -
     - 4,399
     - 65%
   * - route, after repair on the global route
     - global route
     - +14.8
     - 0
     - +13.5
     -
     -
     -
   * - route, extracted
     - extraction
     - +20.5
     - 0
     - +9.2
     -
     -
     -
   * - ECO and final
     - extraction
     - +20.5
     - 0
     - +12.1
     - 26,722
     - 4,442
     - 66%
   * - sign-off
     - sign-off's extraction
     - +24.6
     - 0
     - +11.6
     - 26,722
     - 4,130 (cells only)
     - 65.7%

Cells leave out taps, fill and the SRAM. The global route and the detailed
route end with no overflow and no violation. 69.9% of the cells are RVT and
30.1% LVT, and none SLVT, since synthesis and repair are given only the RVT
and LVT libraries.

The tree has 286 buffers of the memory partition's cells, 244.1 to 251.6 ps
of latency at SS and a tree skew of 7.5 ps, from the tree builder's log::

    [INFO CTS-0018]     Created 286 clock buffers.
    [INFO CTS-0901]  Latency 244.1 - 251.6 ps, skew 7.5 ps, largest slew at a register 45.0 ps, wire 9208 um

The ports got 287 input and 170 output buffers (BUFx3, LVT).

Replay SRAM pins off the track grid
-----------------------------------

The first detailed route stopped before it began::

    [ERROR DRT-0073] No access point for u_replay.u_macro/rdata_out[0] (fakeregfile_128x64). 194 pins have none

The floorplan placed the SRAM at exactly (1.08, 1.08) um. Its M4 pins lie
0.060 um above its origin, so they sat halfway between the M4 tracks, which
start at 0.012 um on a 0.048 um pitch. place_macro now puts the SRAM on the
track grid, at 1.104 um, and every pin has an access point. Placed setup
moved from +23.6 to +27.2 ps with it, and the floorplan check
(``make floorplan-check-esu_lane``) still passes.

Clock edges at the SRAM's leaf
------------------------------

The SRAM's clock pins are taken off the clock net before the tree is built,
so that the tree builder gives it no macro tree of its own, and are hung on
the register tree afterwards. A first layout tied them straight to the
nearest ungated leaf, and sign-off's clock check failed::

    fail slew/func/TT: 73.648 ps (at most 60), word_count[10]$_DFF_P_/CLK; 12 of 4813 pins over

The two pins load 25 fF each, as much as 50 flops, on top of the leaf's own
flops. They now have a buffer of their own (replay_clock), of the same cell
as the leaf buffer and driven from the net ahead of it, so that the SRAM
stays level with the flops around it. The worst clock pin slew at TT fell to
32.0 ps, and is 30.9 ps on the last layout. The SRAM needs no early clock,
since its inputs had 10 ps of hold to spare with ideal clocks.

Hold after routing
------------------

Hold is repaired three times: after the tree on placement estimates, in the
route stage on the global route, and in the ECO on the route's extraction.
The estimates put more wire on the short paths from the input buffers than
extraction finds (22.8 ps estimated against 14.3 ps extracted from
input4179 to u_issue.response_data[183]), so a repair on estimates leaves
these paths short once the layout is extracted. On the first layout the
route extracted at -6.3 ps of hold.

The constraints were read before the parasitics in the first layout, so the
register nearest the mean clock arrival, from which every port delay
counts, was picked on a tree without wires. Reading the constraints again
once the parasitics are in moved the worst hold endpoint of that layout
from -5.0 to -0.7 ps. Every stage now reads them again after its
parasitics.

The ECO (flow/esu_lane/eco.tcl) removes the fill, repairs setup and then
hold to a 10 ps margin in the functional mode and hold again with the shift
constraints, places only the new cells with every routed cell locked, fills
again and routes the changes.

Scan chains by clock leaf
-------------------------

The first signed-off layout held 2,479 hold buffers. Traced through the
final netlist, 1,569 of them ended on a scan input, and 3,216 hops of the
chains, about two in three, joined flops on different clock leaves. The
stitch follows placement, before the tree exists, and a hop between two leaves
carries their skew and the derates of both branches, which the flop's 30 ps
clock to output at FF does not cover with the 10 ps margin. The clock script
now reorders each chain once the tree stands, so that it takes each leaf's
flops together, leaves in the order the chain first reaches them. The first
and last flop of each chain and each synchronizer pair stay in place, and the
script traces every chain again and stops if one has lost a flop::

    scan reorder: 3205 scan inputs moved, hops between leaves from 3216 to 351, chains of 802, 802, 802, 802, 802, 803 flops

The chains are then no longer in placement order within a leaf's region, as
the specification's Test section describes the stitch. The scan shift
simulation (scripts/scan_shift_sim) on the final netlists of the top, the
lanes and the memory partition passes with them::

    chain 0: 802 flops, 66 bits out intact
    chain 5: 803 flops, 65 bits out intact
    SCAN_SIM PASS: 35 chains of 25333 flops

The ECO's hold repair also padded ends that already met the margin, against
coupling that sign-off does not count. In shift, where setup is ample, that
padding put 260 buffers on paths that are late in the functional mode, and
took the final setup from +20.5 to +4.6 ps (u_mac.product_slot to
u_normalize.held_accumulator[23], through hold8760). The ECO now pads only
ends that miss the margin, keeps 10 ps of setup and takes out no buffer, so
that every port keeps its own.

.. list-table::
   :header-rows: 1

   * - Hold buffers
     - Placement order, padded ECO
     - By leaf, ECO on misses
   * - after the tree, functional and shift
     - 1,321
     - 737
   * - route, on the global route
     - 402
     - 251
   * - ECO, on extraction
     - 741
     - 1
   * - in the final netlist, with placement's
     - 2,479
     - 1,004
   * - of these, ending on a scan input
     - 1,569
     - 99
   * - area, um²
     - 4,540
     - 4,442

686 of the remaining hold buffers sit behind an input port. Every port has a
minimum delay of 0 against the mean clock arrival, which counts from the
early edge of the reference register while the capturing flop takes its own
late edge. Before repair, port paths came out of the tree up to 24 ps short
of hold at FF and 38 ps at SS.

Sign-off
--------

The last run was ``signoff run signoff/esu_lane.toml -j 4 --record`` on the
layout of 9ca2e6f, which also renewed the lane's rows of runs/signoff.csv::

    PASS  routing      5 of 5 items passed, 146 s
    PASS  slack        36 of 36 items passed, 434 s
    PASS  clocks       10 of 10 items passed, 586 s
    PASS  drc          3 of 3 items passed, 739 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS esu_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Item
     - Result
   * - slack
     - setup/func/SS
     - +24.6 ps, u_normalize.held_weight_sum[32] to u_normalize.g_divide[2].group_remainder[30]
   * - slack
     - hold/func/FF and hold/shift/FF
     - +11.6 ps, dsp_data[5] to input_data[5]
   * - slack
     - hold/func/SS
     - +26.1 ps, gather_rsp_data[184] to u_issue.response_data[184]
   * - clocks
     - slew/func/TT
     - 30.9 ps (at most 60)
   * - clocks
     - port_skew/func/SS
     - 8.2 ps (at most 46.9), 0 of 465 port registers over
   * - electrical
     - port_buffers
     - 0 ports meet logic with no buffer
   * - routing
     - rules, opens, shorts
     - 0 violations, 0 of 28,929 nets open, 0 shorts
   * - drc
     - deck
     - 0 markers judged, 9,207 in the 10 rules that stock blocks break
   * - lvs
     - opens, shorts
     - 0 of 28,931 nets open, 0 shorts
   * - equiv
     - registers
     - 4,813 of 4,813 next states proved equal to synthesis
   * - ir
     - drop/VDD, drop/VSS
     - 6.12 mV (0.87%) and 5.77 mV (0.82%), at most 1.5%
   * - power
     - total
     - 15.29 mW on the workload at TT

Six sign-off runs decided the layout.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Setup at SS, ps
     - Hold at FF, ps
     - Verdict
   * - slack, electrical, clocks
     - SRAM clock pins on a leaf
     - +23.4
     - +10.2
     - clocks fail, slew 73.6 ps at TT
   * - slack, electrical, clocks
     - SRAM on its own clock buffer
     - +27.6
     - +11.5
     - pass
   * - full
     - the same
     - +27.6
     - +11.5
     - FAIL, record only: no row in runs/signoff.csv
   * - full, with --record
     - rebuilt at 0d3547b
     - +18.9
     - +11.4
     - PASS
   * - full
     - the same, GDS written without timestamps
     - +18.9
     - +11.4
     - PASS, record within 2% of the row
   * - full, with --record
     - chains by clock leaf, ECO on misses (9ca2e6f)
     - +24.6
     - +11.6
     - PASS

The last run is the one of record. The GDS merge writes no timestamps since
the fifth run, so a rebuild of the same database gives the same file, which
the level check of the top compares. The DEF came out identical on a
rebuild.

Setup lost 8.7 ps between the second and fourth layouts because the
clock-tree stage now holds the built tree against repair. The earlier repair
resized and swapped the threshold of tree cells on the late paths, which
bought slack there at the cost of the balance of the leaves.

Flow checks
-----------

Each check that the lane's stages make was tried once on a bad input. The
clock script stopped on a layout with one SRAM clock pin cut (``the replay
SRAM has 1 pins on the clock net, not its two clocks``) and on a tree built
of inverters, whose leaves the SRAM search cannot walk (``no ungated leaf of
the clock tree for the replay SRAM``). The GDS merge, left without the LVT
cell layouts, stopped on FILLERxp5_ASAP7_75t_L and the other LVT cells and
wrote no file. The count of router markers gave 1,353 on a route cut to one
iteration, as the router did, and stopped on a missing report. The trace of
the chains after the reorder stopped on a chain with one scan input cut
(``scan chain 2 has 1 flops after the reorder, 802 before``).

Not checked
-----------

Antenna rules were not checked, because the kit's LEF has none. The DRC deck
ran on 36 of the die's 80 windows. Every path through the replay SRAM is
timed on its typical view with a 10% derate. The rtl check rests 123 of its
14,749 compare points on random cycles rather than a proof, and the
crossings check did not search the shift mode. Flat timing of the lane
inside the top, on both levels' extracted parasitics, was not run with this
record.
