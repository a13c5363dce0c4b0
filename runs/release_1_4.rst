Release 1.4: speed grade 1200
=============================

Release 1.4 adds the speed grade 1200, the same unit built again with clk
at 0.8333 ns (specification, Speed grade 1200). Its levels are
esu_lane_1200, esu_mem_1200 and esu_top_1200. The RTL, the reference model
and the locked benches do not change. The partitions are built from the
locked RTL and the top from revision 2's patched sources, so a tile of the
grade reads ID 0x45535502 and reports OVERFILL. The base grade's lane,
memory partition, top and revision 2 are release 1.3.1's, rebuilt byte for
byte.

What the grade does
-------------------

* Synthesis reads the base grade's constraints, so the partitions'
  netlists are the base grade's byte for byte (lane 3,703.8 um² of cells)
  and the top's own cells come to 39,101.4 um² with the partitions' boxes,
  against 39,340.8 um² for revision 2 of the base grade (design review K2).
* At placement every RVT cell with less than 150 ps of setup slack takes
  LVT before the first repair, which may then take SLVT. The fill takes
  all three flavours.
* The top's 108 result registers of the channels' slices stand in the east
  column beside the result pins (K1).
* The lane's ECO repairs its scan enable tree on the routed wires, and the
  top's ECO trims hold padding on paths under 40 ps of setup.
* The top testbench's three runs that sweep the register port across the
  clock crossing (errors, regs, overfill) run at 0.9375 ns, because the
  locked bench needs a whole number of clk periods in three reg_clk
  periods. Every other run is at 0.8333 ns.

Runs that decided something
---------------------------

**First placements.** With SLVT free in the repair and no LVT swap
beforehand, the lane placed at +30.3 ps and the memory partition at +26.8
ps by the placement estimate. The memory partition's first global route
overflowed by one track on M2 at (83.8, 62.1) um. With the LVT swap ahead
of the repair (8,170 of the lane's cells, 13,047 of the memory
partition's) the placements read +36.4 and +48.7 ps, the global routes had
no overflow, and SLVT came to 12.5% and 12.1% of their cells.

**Lane, electrical check.** The lane's first sign-off failed one check::

    fail slew/func/SS: 21 pins over; worst rebuffer5387/A 0.3282 ns (at most 0.32)

The 21 pins are inverters of the scan enable tree, which the placement's
repair had rebuffered behind a BUFx2 (rebuffer58) and the routed repair
added six more to. scan_en is held by case analysis in both modes, so
repair_design passed over the net at the ECO. The top already repairs its
tree with the case lifted and every other net held. That step became a
procedure (flow/lib/scan_enable.tcl), which the grade's lane runs after its
last routed repair. The lane then passed with the worst data slew at
125.7 ps.

**Top, result and load ports.** The first route of the grade's top with
the result registers in the east column gave its worst result pin +265.8
ps of setup at SS by the flow's timer, against about -32 ps expected for
the base grade's placement. The load port's 84 paths then limited the
top at 0.0 ps::

    466.6  clock network delay (propagated)     launch, the mean arrival
    470.0  input external delay
     37.0  input6186/Y (HB1xp67_ASAP7_75t_R)
    103.4  hold10051/Y (HB4xp67_ASAP7_75t_R)
     37.6  hold10052/Y (HB1xp67_ASAP7_75t_R)
     30.8  hold10883/Y (HB1xp67_ASAP7_75t_R)
     32.8  hold11014/Y (HB1xp67_ASAP7_75t_R)
    392.4  clock network delay (propagated)     capture, early
      0.0  slack (VIOLATED)

The hold repair had put 204.6 ps of delay cells on the path at SS, 80.8
ps at FF, where it needed about 43 ps, so the path had 47.4 ps of hold to
spare and no setup. The ECO now trims the padding of paths under 40 ps of
setup (flow/lib/hold_trim.tcl). Taking cells out only, the top's final
extraction read +15.4 ps. Making cells smaller as well, one size at a
time against the path's hold at FF, with the hold margin plus 4 ps, read
+17.5 ps of setup and +9.5 ps of hold. Sign-off of that layout reads
+12.4 ps, on the dispatch bus to lane 3, and the load port's worst hold
+9.5 ps.

**SLVT clock trees (taken out).** Every cell of each built tree was
swapped to SLVT after the tree (commit 945a3d4), to cut the 5% OCV on the
top's 430 ps tree. The lane's final extraction read +21.4 ps against +22.3
ps, the memory partition's +44.1 ps against +39.2 ps, and the top, placed
against the partitions' new views at +12.8 ps instead of +54.9 ps,
overflowed its global route by one track at (170, 219) um below the clk
pin. The swap was taken out (3876b69). Sign-off's port skew check shows
the port registers within 17 ps of their mean arrival, so the load port's
loss is the tree's OCV, not its balance.

**Bench at the grade's period.** The bench check of esu_lane_1200 failed
the errors and regs runs, and esu_top_1200's gate simulation and mutant
runs failed overfill::

    ERROR cycle 9164: clk phase at reg_clk moved by 0.0732 ns, so the sweep has no fixed crossing

These three runs carry +period_ns=0.9375 in the grade's design files. The
ten other runs of the top bench, and every run of the memory partition's
bench, are at 0.8333 ns.

Record run
----------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
6d771e5 with the locked limits beside it, and exited 0 in 7,465 s (2 h 4
min)::

    SIGNOFF PASS esu_mem: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS esu_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS esu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS esu_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS esu_mem_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS esu_lane_1200: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS esu_top_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    FLAT_TIMING func: setup at SS 16.9 ps, TNS 0.0 ps, hold at FF 9.9 ps
    FLAT_TIMING shift: setup at SS 7270.8 ps, TNS 0.0 ps, hold at FF 9.9 ps
    SCAN_SIM PASS: 35 chains of 25335 flops
    FLOORPLAN esu_lane_1200 PASS
    FLOORPLAN esu_mem_1200 PASS
    FLOORPLAN esu_top_1200 PASS
    PASS overall    SLVT 22575 of 150701 cells, 15.0%, limit 25%

Every own check of both grades passed: equivalence (the grade's top on
its final netlist against revision 2's patched RTL), flat timing, the scan
shift simulation, the four-state reset simulation, the floorplan checks,
the threshold mix and the hold-buffer count. The figures went to
runs/signoff.csv.

From the grade's sign-off reports::

    esu_lane_1200 setup/func/SS  0.026577 ns, u_score.sum[2]$_DFF_P_/QN to u_score.score[17]$_DFF_P_/D
    esu_lane_1200 hold/func/FF   0.008581 ns, scan_in[2] to u_issue.response_data[17]$_DFF_P_/SI
    esu_mem_1200  setup/func/SS  0.040882 ns, gather_req_node[0] to lane[0].u_port.retry_bank[4]$_DFF_P_/D
    esu_top_1200  setup/func/SS  0.012363 ns, u_ingress.sources_left[8]$_DFF_P_/QN to u_lane3/dsp_data[91]
    esu_top_1200  hold/func/FF   0.009528 ns, load_data[37] to u_load_stage.wr_data[37]$_DFF_P_/D
    esu_top_1200  drop/VSS       1.1471 % (at most 1.5), 8.03 mV at clkbuf_leaf_24_clk (94.77, 183.6)
    esu_top_1200  power total    112.1 mW on the run test=workload, mode func, corner TT

The grade beside the base grade
-------------------------------

Setup at SS and hold at FF in func, from sign-off. Cells are the final
netlist's, taps, fill and SRAMs left out, from make vt-share-1200 and make
vt-share. Hold buffers from make hold-buffers-1200 and make
hold-buffers. IR drop and power at TT from sign-off, power on each level's
own workload run and the top's counting each partition with its own run.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, ps
     - Hold, ps
     - Cells
     - SLVT
     - Hold buffers
     - IR drop
     - Power, mW (leakage)
   * - esu_lane
     - +24.9
     - +9.8
     - 28,315
     - 0%
     - 347
     - 0.59%
     - 10.00 (0.14)
   * - esu_lane_1200
     - +26.6
     - +8.6
     - 28,200
     - 14.4%
     - 969
     - 0.74%
     - 11.42 (0.18)
   * - esu_mem
     - +35.6
     - +14.2
     - 19,871
     - 0%
     - 755
     - 0.98%
     - 56.94 (2.07)
   * - esu_mem_1200
     - +40.9
     - +14.6
     - 20,937
     - 15.0%
     - 1,083
     - 1.05%
     - 64.17 (2.12)
   * - esu_top
     - +14.0
     - +11.0
     - 18,023
     - 0%
     - 759
     - 1.38%
     - 98.85 (0.01 own)
   * - esu_top_1200
     - +12.4
     - +9.5
     - 16,964
     - 18.8%
     - 764
     - 1.15%
     - 112.10 (0.08 own)
   * - flat, base grade
     - +17.3
     - +10.2
     - 151,154
     - 0%
     - 2,902
     -
     -
   * - flat, speed grade 1200
     - +16.9
     - +9.9
     - 150,701
     - 15.0%
     - 5,723
     -
     -

The grade's whole block leaks 4 x 0.18 + 2.12 + 0.08 = 2.92 mW at TT.
The result pins (K1), from the flow's timer on the record run's final
extraction of esu_top_1200, have from +226.8 ps (result_data[10]) to
+247.3 ps (result_data[34]) of setup at SS over all 145 result_valid and
result_data pins. The top's IR map is doc/images/esu_top_1200_ir.png
(make ir-map-1200), and its layout doc/images/esu_top_1200_final.png.

Release run
-----------

``make release`` was run on a clean clone of commit 79dd8c7, which holds the
record run's figures, with the locked limits beside it and an empty build
folder. It exited 0 in 7,761 s (2 h 9 min), with no stop. It rebuilt every layout
byte for byte as the record run's, passed every own check of both grades,
wrote both grades' hand-off with their constraint proofs, and passed the
view check of both grades::

    SIGNOFF PASS esu_mem: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS esu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS esu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS esu_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS esu_mem_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS esu_lane_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS esu_top_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    largest: HANDOFF_SDC esu_top_eco.shift.fast: largest slack difference 0.0015 ps (result_data[112] setup)
    largest: HANDOFF_SDC esu_top_1200.shift.typical: largest slack difference 0.0010 ps (overall setup)
    VIEW_CHECK PASS: no check reads more than 18.75 ps optimistic in the view, and the view has no arc on rst_n, reg_rst_n
    VIEW_CHECK PASS: no check reads more than 18.75 ps optimistic in the view, and the view has no arc on rst_n, reg_rst_n
    VIEW_CHECK PASS: no check reads more than 18.75 ps optimistic in the view, and the view has no arc on rst_n, reg_rst_n
    VIEW_CHECK PASS: no check reads more than 18.75 ps optimistic in the view, and the view has no arc on rst_n, reg_rst_n

SHA-256 of the final layouts
----------------------------

The base grade's layouts are release 1.3.1's byte for byte.

.. list-table::
   :header-rows: 1

   * - Level
     - final.def
     - final.gds
   * - esu_lane
     - fd53f6b7e69100fad5d427a40659fa97bae565180ed100c12dd733754c416b6c
     - 25820a9f105d0354d0314df96b9dedf42abddfcc14e20a5e3db145e7c7852d5c
   * - esu_mem
     - 4d7d1e0a29494adebc06169eb7aeb5a22e2c6825c4021e079e894bab0ebaaee9
     - 94eb54e9d351d967502b424918ee94fb793b69a2b33e47a814b651cf4efa04f2
   * - esu_top
     - 3ca6e75a426c0d4cf4208a948df57b1c9f9601a6b8d9c87fc974ae8f77beafcd
     - a08a2bc336fac72e577932ca2d007f3302eb0cd6d012b8219f51289ae3d081d5
   * - esu_top_eco
     - 3df522cb8896554a7308653e7e5713139d925d6e20f0787576355cafaa2d7255
     - 8ae62252a17369794462f46b180d49c177b638d565d5f71b5a5560c6cf291b02
   * - esu_lane_1200
     - 7522d47a86bd3eb97c6d03f5d9a2b368f18870f1d9c53f41a0c821c68d67714d
     - 699d97a034c3750f3f5e90f10197c584f9534763027b7a907c40938a9535a111
   * - esu_mem_1200
     - 255b73ce7eee4e332c68c25c9f7bc363104ff12b49299c9bafb6f563335646f5
     - b26a87b49d4829acafb0ef147784d593fb21f61d37a02d58a33b43fa8a754860
   * - esu_top_1200
     - dca99143091cf5c9072cd4c7b9baf98a9e7cb321b827c2cc51c279fcd3261c5b
     - e0b31b9236484f208ffbb3c145f01db895136c2def239fcd80f85285a49e8bee

Not done or not met
-------------------

* The integration notes' tables of the grade were generated from the
  record build (make integration-figures-1200 BUILD_COMMIT=6d771e5), whose
  layouts the release run rebuilt byte for byte.
* The designed clock trunk of the plan is not built. The top's tree is the
  tree builder's, as in the base grade (specification, Speed grade 1200,
  Clock tree).
* The grade's hold buffers, 5,723 with the lane counted four times, are
  over the base grade's own target of 3,700 from release 1.2. The lane's
  969 are mostly at its input ports (513) and scan hops (285), where its
  faster flops shorten the paths.
* The spare clusters follow the same rule (every row site within 30 um of
  a whole cluster) and pass the floorplan check, but their number follows
  each layout: 10 in each lane, 55 in the memory partition and 36 at the
  top, against 11, 56 and 34 in the base grade.
* The grade's top places several pins elsewhere on their edge than the
  base grade's top, since its pins are placed on its own layout.
* The three register-port sweeps of the top bench run at 0.9375 ns.
* As in the base grade, the DRC deck runs on a sample of windows, and power
  and IR drop rest on the SRAMs' typical views and are estimates.
