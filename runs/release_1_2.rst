Release 1.2: SRAM clock gates, hold budgets and cell count
==========================================================

Release 1.2 gates every SRAM clock pin by its accesses and removes most hold
buffers at their cause. Release 1.1's power on the sustained workload was
164.8 mW, of which the SRAM clock pins took 68.9 mW (specification, Power).
Its final netlists held 7,316 hold buffers and 158,268 cells.

Trials
------

The trials below ran in one working build, each stage redone where its
inputs changed. Hold buffers are counted by make hold-buffers on the final
database of each level.

**Hold budgets at the partition ports.** With a minimum input delay of 0,
each lane's repair put 731 hold buffers behind its inputs, two or three a
bit, while the launching level's register and output buffer give at least
54 ps at FF (release 1.1's output hold at sign-off). A first split of 30 ps
for inputs and -40 ps for outputs moved the buffers to the memory
partition's outputs instead (631 between its output buffers and the
gather_rsp_data pins), since repair keeps 10 ps of margin over the budget.
The split of 20 ps and -20 ps leaves the outputs without buffers and takes
the lane's input buffers from 731 to 276.

**Hold repair on estimates.** The lane repaired hold on the global route's
estimate and then again on the extracted route. The estimate put 354
buffers on paths that extraction found with hold to spare, and the lane now
repairs after the tree and on the extracted route only, as the memory
partition already did. A lane came to 326 hold buffers from 1,079.

**SRAM clock taps.** Aimed at 40 ps ahead of the bank request registers
alone, two banks took the root net, whose wire the placement estimate put
at 30 ps of hold into the bank data registers. The routed wires then took
238 hold buffers there. The tap is now the net with the most hold into the
SRAMs among those that leave the data registers 60 ps by the estimate, and
the memory partition came to 718 hold buffers from 1,887. The cts log
prints both figures for every net tried::

    bank 3 tap clknet_leaf_2_clk: 30.7 ps from the aim, hold -2.3 ps into the SRAMs, 141.4 ps out of them
    bank 3 tap clknet_0_clk: -24.7 ps from the aim, hold 53.1 ps into the SRAMs, 30.1 ps out of them

**The lane's outline.** With the replay SRAM's gates the lane synthesized
to 3,721.7 um² from 3,710.7 (a new draw of the same logic), one row past
55% of its 75 by 95.04 um outline. The floorplan then made the lane 97.2 um
tall, and the top's floorplan stopped: the lane row no longer fitted the
360 by 240 um outline. Synthesis now runs with the area goal, which keeps
the balanced build where that rates better. The lane's area build came to
3,703.8 um², 54.8% of the unchanged outline, and the memory partition and
the top kept their balanced builds. The lane's floorplan now holds the
outline and stops if the netlist needs more than 55%.

**The top's hold repair.** With the new partitions, the top's flow as in
release 1.1 put 1,280 hold buffers on the port paths after the tree and 804
more on the global route's estimate, up to eight on one load data bit,
where extraction found 69.7 ps of hold with three of them. Hold is now
repaired on the top's extracted route only. A trial that pulled the input
registers' clock gates one level up the tree took the top to 1,124 hold
buffers but put the load stage's registers 61.4 ps ahead of the port
registers' mean at SS against sign-off's 46.9 ps, and was dropped. Another
with repair after the tree and none on the global route reached 1,617
buffers and -338.3 ps of setup on a dispatch net that repair had strung
through ten buffers across three channels.

**Trial sign-off.** make signoff on the working build gave 98.5 mW at the
top and 151,874 cells, and failed on three items, each fixed since:

- lane routing: an M4 spacing marker at the replay SRAM's pin strip, where
  a net came down over the SRAM on M5 and dropped its via within spacing of
  the SRAM's obstruction. Routed again it did the same. The lane's ECO now
  ends with a route check that routes such nets again with the layer above
  blocked over the macro, and one round clears it.
- lane sdc: the shift constraints' hold budget matched dsp_credit, an
  output, through dsp_*.
- top gatesim, reset run: the lane's header_has_slot fired after the bench's
  scan scramble, which leaves the ingress in any state until rst_n. The
  lane's checks now stop while scan_en is high.

**Delay cells for hold.** With the kit's delay cells allowed in every hold
repair, a lane came to 226 hold buffers, but the top's global route then
overflowed by one track in the gather channel under lane 3, with 100
congestion iterations and with 200. The delay cells are used by the top's
ECO alone, where the specification's 0 ps port budget leaves no cause to
remove. On the same routed layout the top's hold buffers fell from 1,906 to
1,019, at +28.6 ps setup and +13.7 ps hold in sign-off.

.. list-table:: Hold buffers by class, release 1.1 and the last trial
   :header-rows: 1

   * - Class
     - esu_lane, 1.1
     - esu_lane
     - esu_mem, 1.1
     - esu_mem
     - esu_top, 1.1
     - esu_top
   * - input port
     - 822
     - 276
     - 566
     - 362
     - 965
     - 941
   * - output port
     - 3
     - 3
     - 0
     - 171
     - 36
     - 1
   * - into a macro (SRAM or partition)
     - 23
     - 0
     - 181
     - 73
     - 0
     - 0
   * - out of a macro
     - 0
     - 0
     - 291
     - 0
     - 39
     - 13
   * - scan hop
     - 170
     - 47
     - 574
     - 71
     - 28
     - 37
   * - register to register
     - 61
     - 0
     - 275
     - 41
     - 45
     - 27
   * - total
     - 1,079
     - 326
     - 1,887
     - 718
     - 1,113
     - 1,019

The memory partition's outputs took 171 buffers under the -20 ps budget,
against none before, while its inputs and its write path lost 479.

The SRAM gates' assertion was seen to fail once: with the term SRAM's gate
enable tied high in a copy of the RTL, the memory bench's random and reset
runs failed on ``edge_is_access``.

Record run
----------

``make signoff SIGNOFF_FLAGS=--record`` was run on a fresh clone of commit
b85c73a, with the locked limits beside it and an empty build folder, in
2,447 s (41 min), and exited 0. Its final DEFs are byte for byte those of
the last trial. The figures went to runs/signoff.csv::

    SIGNOFF PASS esu_mem: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS esu_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS esu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    equivalence of esu_lane: EQUIVALENT, exit 0
    equivalence of esu_mem: EQUIVALENT, exit 0
    equivalence of esu_top: EQUIVALENT, exit 0
    FLAT_TIMING func: setup at SS 19.7 ps, TNS 0.0 ps, hold at FF 10.1 ps
    FLAT_TIMING shift: setup at SS 7312.2 ps, TNS 0.0 ps, hold at FF 10.1 ps
    SCAN_SIM PASS: 35 chains of 25333 flops
    RESET_SIM PASS
    FLOORPLAN esu_lane PASS
    FLOORPLAN esu_mem PASS
    FLOORPLAN esu_top PASS
    PASS overall    SLVT 0 of 151743 cells, 0.0%, limit 25%

.. list-table:: Release 1.1 (record run at 65151b4) and release 1.2 (this run)
   :header-rows: 1

   * - Level
     - Power at TT, mW
     - Hold buffers
     - Cells
     - Setup at SS, ps
     - Hold at FF, ps
     - IR drop
   * - esu_lane, each
     - 14.98 → 9.89
     - 1,079 → 326
     - 29,524 → 28,403
     - +24.6 → +25.9
     - +9.9 → +9.6
     - 0.91% → 0.70%
   * - esu_mem
     - 103.01 → 56.94
     - 1,887 → 718
     - 21,145 → 19,874
     - +18.9 → +37.9
     - +12.3 → +14.3
     - 1.12% → 0.94%
   * - esu_top
     - 164.82 → 98.48
     - 1,113 → 1,019
     - 19,027 → 18,257
     - +14.9 → +28.6
     - +14.7 → +13.7
     - 1.46% → 1.44%
   * - all levels, lanes four times
     -
     - 7,316 → 3,041
     - 158,268 → 151,743
     - flat +19.6 → +19.7
     - flat +10.9 → +10.1
     -

The top's power counts each partition with its own run, so the release
1.2 figure is four lanes at 9.89 mW, the memory partition at 56.94 mW and
the top's own 1.97 mW. Of the 66.3 mW saved, the SRAM clock pins give 65.1
mW: the memory partition's from 45.89 to 0.46 mW on its bench's latency run,
and each lane's from 5.74 to 0.82 mW on the rate run. The 58 mW of SRAM
power that sign-off adds at full activity is unchanged.

Not checked in this run: the DRC deck runs on a sample of windows at each
level, as before. The power and IR figures rest on the SRAMs' typical views
and are estimates.

Release run
-----------

``make release`` was run on a fresh clone of commit 7949ff3 with an empty
build folder, in 2,707 s (45 min), and exited 0. It gave SIGNOFF PASS with
the release bars at every level, the record check included (memory
partition 29 checks, lane 28, top 30), rebuilt the record run's final DEFs
byte for byte, passed every own check with the record run's figures, wrote
the hand-off views with the 18 generated constraint files (largest slack
difference from the flow's own constraints 0.0010 ps) and their MANIFEST,
and passed ``make view-check``::

    VIEW_CHECK PASS: no check reads more than 18.75 ps optimistic in the view, and the view has no arc on rst_n, reg_rst_n
    VIEW_CHECK PASS: esu_lane, func, no check on the pins of u_lane0 u_lane1 u_lane2 u_lane3 reads more than 18.75 ps optimistic in the view
    VIEW_CHECK PASS: esu_mem, func, no check on the pins of u_mem reads more than 18.75 ps optimistic in the view

With the derates on the views' arcs the top's view reads at most 1.7 ps
optimistic (scan_out[12], early clock to output at SS) and the partitions'
3.5 ps (gather_rsp_data between the memory partition and the lanes, at FF).
As written the top's view reads up to 40.3 ps optimistic (result_data[13],
late clock to output at SS). The release run's rst_n margin to its
synchronizer is +304.9 ps at SS and +436.6 ps at FF.

CI's ``.ci/run`` passed on a clean clone of 7949ff3 with an empty HOME and
the locked files beside it.
