Release 1.3: spare cells, and revision 2 of the top as a metal-only ECO
=======================================================================

Release 1.3 designs spare cells into every level and then makes one real
functional change, OVERFILL in STATUS bit 3 with ID 0x45535502, in metal only
on the routed top (specification, Spare cells). The released RTL, testbench,
SRAM models and reference model stay as they were, and revision 2 exists only
as patches in eco/ and a script on revision 1's routed database.

Trials
------

The trials ran in one working build, each stage redone where its inputs
changed. The slacks quoted for trials are the flow's own on extracted
parasitics (build/LEVEL/logs/final_extract.log) unless sign-off is named.

**Clusters placed before legalization.** The first step put every cell of a
cluster at its grid point and let the legalizer place it with the rest. The
lane took 12 clusters this way, but at the top the legalizer moved cells up
to 40 um, because the channels between the lanes are full, and the step could
not close the reach there. The clusters now take free sites of the legalized
rows, found by query, and nothing else moves.

**Sites that hold no logic.** The top's north channel between the columns is
blocked for placement between its taps, and staggered taps leave slivers of
two free sites there that no cell fits. The step kept adding clusters for a
site at 176.1, 214.9 um that no cluster could reach, and stopped after 40.
Sites under a blockage or a tap, and free runs shorter than the narrowest
cell, are now exempt, as the specification states.

**Clusters in the pin channels.** With each cell on the free site nearest
the grid point, one cluster of the memory partition filled scattered sites
in a bank pin channel, and global routing overflowed by one track at 61.6,
68.4 um (120% of that area's capacity). A cluster now starts in the nearest
free run of 3 um within a quarter of the reach, and the overflow was 0.

**Spare flops in the clock scripts.** The memory partition's ECO step
averages the clock arrival of every scan flop to find late leaves. The spare
flops' tied clock pins joined that mean, the step moved leaves that were not
late, and extracted setup fell from +34.0 to -51.5 ps on the scan input of
the first chain, behind five hold buffers. The clock scripts of the lane and
the memory partition now pass over spare cells by name, and the memory
partition came back to +34.0 ps, as in release 1.2 at that stage.

**Clusters reserved before global placement.** For the top, clusters were
also tried ahead of global placement, so that the placer would work around
them. The top's tree came out 45 ps longer on average (mean register arrival
497.3 ps against 452.0) and its extracted setup was -6.1 ps. With release
1.2's partition views the same flow gave +44.1 ps at the ECO step, so most of
the loss came from the partitions' new views (a lane's out_seq clock to
output 12 ps longer) and not from the reservation. The top places its
clusters after legalization like the partitions, with 34 clusters and a mean
arrival of 472.2 ps.

**The top's ECO repairs.** Three causes were found in the paths that failed
at the top, each in the ECO step on extracted wires:

* The slew repair with a 20% margin, meant for the scan enable tree, ran
  over every net. It put four BUFx2 on the net from result_data[48]'s
  register to its port and the scan chain, whose 124 ps of slew met the
  limit, and took 190 ps from that output (+183.7 ps on the route's
  parasitics, -6.1 ps after the step). Every other net is now held during
  that repair, and then repaired to the limits alone.
* Hold repair in shift kept its setup margin in shift, where the period is
  10 ns, and put three delay cells on the path from lane 0 into the egress's
  result_valid register (-9.2 ps). Setup is repaired again in func after it.
* Hold repair in func now keeps 20 ps of setup.

The top went from -6.1 ps to +11.8 ps extracted and +19.2/+16.1 ps in
sign-off's slack check, with 1,031 hold buffers.

**The change in spare cells.** The first runs of the ECO step stopped on the
tie nets, which are held from repair and so refuse an edit until freed, and
on comments inside a Tcl list, which the change file now keeps outside its
lists. The two new registers first went into the chain right behind
wr_valid and status_frame. In the routed top wr_valid's output reaches its
chain through a delay cell, and the nearest register of status_frame's leaf
was a synchronizer's first stage, whose only load must stay its second
stage. The step now joins a register behind the nearest register of its
leaf whose output carries the chain, through buffers or delay cells, and
passes over synchronizer stages. The clock gate merge of the equivalence
check stopped on a copy that repair had sized to ICGx8DC beside its
ICGx5p33DC source, and now accepts a copy whose cell has the same pins and
functions as its source's.

**[frozen] layers.** The configuration first listed the layers that the ECO
may change under ``layers``. Sign-off reads that list as the layers that must
stay unchanged and failed on every signal layer, while base_layers, pins and
outline passed with no cell added, removed, moved or resized. The list now
names the supply layers V7, M8, V8 and M9, which the change leaves alone, and
the comment above it names the signal layers that it may use.

**Clock buffers on one rail.** The first record run (commit b85529e) gave
SIGNOFF PASS for the lane and the memory partition, but the top's static
drop was over its share::

    FAIL  ir           1 of 2 items passed, 559 s
            fail drop/VDD: 1.5437 % (at most 1.5), 10.8 mV at clkbuf_leaf_15_clk (177.714, 182.79)

The drop stood on one rail only: the rows on either side of it lost under
0.4 mV. Six BUFx12f of the tree, four leaves and two branches, stood side by
side on that rail in the channel between lanes 1 and 2, at 177.2 to 181.8
um, between the VDD and VSS straps of one M9 pair. Four fixes were tried at
the clock step, each on the same partitions:

.. list-table::
   :header-rows: 1

   * - Fix
     - Top, extracted setup
     - Static drop at the top
   * - none (first record run)
     - +11.8 ps
     - 1.54% (VDD)
   * - placement padding of 24 sites on every clock buffer
     - -237.9 ps: the legalizer moved cells up to 140 um in the full channels
     - not run
   * - a buffer on a rail with more than two clock buffers in its row segment
       moved two to eight rows away at the same x (77 moved)
     - +13.8 ps
     - 1.75% (VSS), at a moved buffer 2.5 um beyond its VSS strap
   * - every clock buffer moved under the middle of the nearest strap pair
       (136 moved)
     - -170.0 ps, through the cells that they displaced
     - 0.98%
   * - a buffer on a rail with more than two clock buffers in its row segment
       moved to the nearest rows with room, under the middle of the nearest
       strap pair (77 moved)
     - +21.6 ps
     - passes

The last is the clock step of this release. Legalization still leaves up to
five clock buffers on one rail of a row segment, but each stands within its
strap pair.

The same builds showed two more causes in the top's ECO step. Repair of
every net to the limits after the hold repairs strung four buffers on a
dispatch bit (-170.0 ps), and without it delay cells from the shift hold
repair left 210 ps of slew on a scan input. The step now repairs only the
nets that break the slew limit after the hold repairs, with every other net
held.

**Revision 2's slew.** The first record run signed off revision 2 without
its patched sources, since make signoff had not made them, and its design,
bench and size checks could not run. The layout checks ran, and electrical
failed on the change's long nets: x1 spare gates and revision 1's register
outputs driving gates up to 115 um away. The top's sign-off slack passed in
every trial below.

.. list-table::
   :header-rows: 1

   * - Mapping
     - Pins over 150 ps at SS
     - Worst slew
   * - each gate on the free spare of its kind nearest its pins (first
       record run)
     - 35
     - 304.1 ps
   * - each group of gates on the spares nearest the middle of its
       registers, with stand-ins of other kinds
     - 33
     - 220.2 ps
   * - as above, with a spare buffer beside the driver of a net of revision
       1 whose change loads lie over 25 um away, where one is within 12.5 um
     - 20
     - 206.9 ps
   * - as above, the change's own nets included and the buffer within 25 um
     - 13
     - 176.1 ps
   * - as above, with an XOR2 (other input tied low) where no buffer is free,
       revision 1's nets first
     - 7
     - 152.3 ps
   * - as above with a reach of 20 um
     - 16
     - 177.3 ps

The fifth is the mapping of this release. Its first build put an XOR2
beside regs_rst_n, whose output also carries the scan chain into the new
OVERFILL register, and moved that register's scan input onto the XOR2. The
scan shift check, which traces chains through buffers and inverters only,
then stopped at chain 29 ("0 scan successors behind net _02974_"). Scan
inputs now stay on their chain's own net. The 7 pins are all on the net from
wr_valid, whose register also drives two of the change's gates 35 to 40 um
away, and the buffers near it had gone to nets with farther loads. The miss
stands in signoff/pending, and revision 2 is not signed off.

Record run
----------

``make signoff SIGNOFF_FLAGS=--record`` was run on a fresh clone of commit
34a0a96, with the locked limits beside it and an empty build folder, in
4,778 s (80 min), and exited 0. The figures went to runs/signoff.csv::

    SIGNOFF PASS esu_mem: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS esu_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS esu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN esu_top_eco (not signed off): 29 passed; open: electrical; not applicable: antenna, rebuilt, faults, record
    equivalence of esu_top: EQUIVALENT, exit 0          (revision 2 against its patched RTL)
    FLAT_TIMING func: setup at SS 17.3 ps, TNS 0.0 ps, hold at FF 10.2 ps
    FLAT_TIMING shift: setup at SS 7189.3 ps, TNS 0.0 ps, hold at FF 10.2 ps
    FLAT_TIMING func: setup at SS 17.3 ps, TNS 0.0 ps, hold at FF 10.2 ps     (revision 2)
    FLAT_TIMING shift: setup at SS 7189.5 ps, TNS 0.0 ps, hold at FF 10.2 ps  (revision 2)
    SCAN_SIM PASS: 35 chains of 25333 flops
    SCAN_SIM PASS: 35 chains of 25335 flops                                    (revision 2)
    RESET_SIM PASS                                                             (both revisions)
    ECO_GATE_SIM PASS: overfill, regs on build/esu_top_eco/final.v
    FLOORPLAN esu_lane PASS, FLOORPLAN esu_mem PASS, FLOORPLAN esu_top PASS
    PASS overall    SLVT 0 of 151154 cells, 0.0%, limit 25%
    SPARES overall    1608 spare cells beside 151154 cells

.. list-table:: Release 1.2 (record run at b85c73a) and release 1.3 (this run)
   :header-rows: 1

   * - Level
     - Spare cells
     - Power at TT, mW
     - Hold buffers
     - Cells
     - Setup at SS, ps
     - Hold at FF, ps
     - IR drop
   * - esu_lane, each
     - 0 → 132
     - 9.89 → 10.00
     - 326 → 347
     - 28,403 → 28,315
     - +25.9 → +24.9
     - +9.6 → +9.8
     - 0.70% → 0.59%
   * - esu_mem
     - 0 → 672
     - 56.94 → 56.94
     - 718 → 755
     - 19,874 → 19,871
     - +37.9 → +35.6
     - +14.3 → +14.2
     - 0.94% → 0.98%
   * - esu_top
     - 0 → 408
     - 98.48 → 98.85
     - 1,019 → 759
     - 18,257 → 18,023
     - +28.6 → +14.0
     - +13.7 → +11.0
     - 1.44% → 1.38%
   * - all levels, lanes four times
     - 0 → 1,608
     -
     - 3,041 → 2,902
     - 151,743 → 151,154
     - flat +19.7 → +17.3
     - flat +10.1 → +10.2
     -

Revision 2 against revision 1 of the top, in the same run: 54 spare cells
used (13 NAND2, 11 NOR2, 8 inverters, 7 AOI22, 2 flops, and 7 buffers and 6
XOR2 beside far drivers), 90 nets routed again, no cell added, removed,
moved or resized; setup at SS +14.0 → +13.95 ps, hold at FF +11.0 → +10.98
ps, flat +17.3/+10.2 ps in func on both, power 98.85 mW on both, drop 1.38%
on both. Its bench gives a rate of 1.629 edges a cycle and 5 cycles of
latency to spare, as revision 1's.

Not checked in this run: the DRC deck runs on a sample of windows at each
level, as before. Power and IR rest on the SRAMs' typical views and are
estimates. The generated tables of the integration notes were not made
again.

Release run
-----------

``make release`` was run on a fresh clone of commit 1a60c65, which held the
record run's figures of the lane, the memory partition and the top, with an
empty build folder. It rebuilt the record run's final DEFs of all four
layouts byte for byte, gave SIGNOFF PASS with the release bars, the record
check included, at the memory partition (29 checks), the lane (28) and the
top (30), and passed every own check with the record run's figures. It then
stopped (exit 2, 4,472 s) at revision 2, whose sign-off runs without the
release bars while its item is open::

    error run: runs/signoff.csv has no row for esu_top_eco: run once with --record, and commit it
    SIGNOFF FAIL esu_top_eco (not signed off): 29 passed; failed: record; open: electrical; ...

Revision 2's rows came from the same record run and were committed one
commit later (3ea40ca). On the release build, brought to that head without
a change to any flow input, revision 2's sign-off was run again and the rest
of the release target, ``make handoff`` and ``make view-check``, was run::

    SIGNOFF OPEN esu_top_eco (not signed off): 30 passed; open: electrical; not applicable: antenna, rebuilt, faults
    largest: HANDOFF_SDC esu_top.shift.fast: largest slack difference 0.0015 ps (result_data[102] setup)
    VIEW_CHECK PASS: no check reads more than 18.75 ps optimistic in the view, and the view has no arc on rst_n, reg_rst_n
    VIEW_CHECK PASS: esu_lane, func, no check on the pins of u_lane0 u_lane1 u_lane2 u_lane3 reads more than 18.75 ps optimistic in the view
    VIEW_CHECK PASS: esu_mem, func, no check on the pins of u_mem reads more than 18.75 ps optimistic in the view

The hand-off has 24 generated constraint files, revision 2's six among them,
each read alone in sta, and its MANIFEST. With the derates on their arcs the
top's view reads at most 2.3 ps optimistic (scan_out[28]) and the
partitions' 3.5 ps; as written the top's view reads up to 40.7 ps
optimistic (result_data[8], clock to output at SS).

Checks seen to fail
-------------------

* Floorplan check, item spares: five bad copies of each partition's layout
  (a spare moved and left movable, one missing, a cluster removed, an input
  on another cluster's tie net, no spares) fail it (make
  floorplan-selftest-esu_lane, floorplan-selftest-esu_mem).
* The flow's setup check accepts unclocked clock pins of spare flops alone.
  A lane layout with a functional register's clock pin moved onto a spare
  tie net failed it::

      Warning: There are 23 unclocked register/latch pins.
      FAIL: check_setup finds gaps in the constraints

* Revision 1's final netlist checked against revision 2's RTL is not
  equivalent (make esu_top_eco-equiv-selftest)::

      caught: Found difference for PO: reg_rdata[0] (index 0)

* Revision 2's bench fails on revision 1's routed netlist (make
  eco-gate-sim-selftest) and on revision 1's RTL, with ten errors on the ID,
  the STATUS bit and the overfill sweep::

      caught: ERROR cycle 82: register 0x0 reads 45535501, expected 45535502

* Two wrong forms of WINDOW_FULL fail the overfill run: one without the
  pointer's clear, and one whose set wins over the clear.
