Release 1.3.1: revision 2 signed off in metal only
==================================================

Release 1.3.1 keeps release 1.3's lane, memory partition and top as they
were and maps revision 2 of the top onto the same spare cells again, so that
its electrical check passes. Revision 1's RTL, flow scripts and settings, the
spare clusters, the patches in eco/, the change list and revision 2's
[frozen] table and goals are unchanged. Only flow/lib/spare_eco.tcl, which
maps the change onto spares, and the make targets that sign revision 2 off
changed.

Cause
-----

Release 1.3's record run left 7 pins over the 150 ps data transition at SS,
all on one net. From revision 2's sign-off at commit 34a0a96
(timing/func/SS/max_slew.rpt)::

    spare_17_nor2_1/A                       0.150000    0.152310   -0.002310 (VIOLATED)
    _12876_/A                               0.150000    0.152142   -0.002142 (VIOLATED)
    spare_10_aoi22_1/B1                     0.150000    0.152138   -0.002138 (VIOLATED)
    spare_10_aoi22_1/B2                     0.150000    0.152138   -0.002138 (VIOLATED)
    spare_10_flop_2/SI                      0.150000    0.152137   -0.002137 (VIOLATED)
    _13378_/A                               0.150000    0.152078   -0.002078 (VIOLATED)
    u_load_stage.wr_valid$_SDFF_PP0_/QN     0.150000    0.152065   -0.002065 (VIOLATED)

The net is the output of u_load_stage.wr_valid, an SDFHx1 at 6.0, 130.1 um
in the west column. On revision 1 it drives three loads at 67.6 ps (the
flow's timer on revision 1's extraction). Revision 2 added four pins to it:
pointer_10_written, a NOR2 mapped onto an AOI22 with each pair joined (B1
and B2), in the cluster 11 um away, overfill, a NOR2 in the cluster at 8.6,
169.0 um, 39 um away, and the scan input of the new WINDOW_FULL register.
Release 1.3's mapping placed each group of the change at the middle of the
registers that the group reads, and the load group's 16 gates took the
spares around that point in list order. The NOR2 cells of the nearest
cluster went to pointer_01 and pointer_67, whose registers drive 44.9 to
60.3 ps, before the two gates that read wr_valid. The buffers near
wr_valid had gone to nets with farther loads, as the release 1.3 record
says.

Attempt
-------

**Readers of weak nets beside their drivers (commit a6c85a7).** The mapping
now places the change gate by gate. The gates that read a net of revision 1
go first, in order of the worst slew that those nets have on revision 1's
extraction, each on the free spares nearest the drivers of the revision 1
nets that it reads. The gates that read only the change's own nets follow
in list order, each nearest the middle of the cells that drive its inputs
and the registers that it feeds. The rule for buffers beside far drivers is
unchanged. The gates that read wr_valid now take the NOR2 cells of the
cluster beside it, the register block's gates take the cluster beside
u_reg_front's registers (8.6 and 1.2, 238.1 um) instead of one 35 um south,
and only the gates' own single-load outputs travel.

The attempt was judged on the ECO stage's layout, with sign-off's slack and
electrical checks alone (``signoff run signoff/esu_top_eco.toml --only
slack,electrical``), and with the flow's timer on the ECO build's extraction
(report_check_types at a 120 ps transition limit, then report_checks through
the change's cells)::

    pass slew/func/SS 0 pins over; worst u_egress.g_entry[11].entry_stored[72]$_DFF_P_/SI 0.1332 ns (at most 0.15)
    pass slew/shift/SS 0 pins over; worst u_egress.g_entry[11].entry_stored[72]$_DFF_P_/SI 0.1332 ns (at most 0.15)
    fail pending/* nothing fails under the pending row esu_top_eco:electrical: remove the row
    figures: period_ns=0.9375 setup_slack_ns=0.013955 hold_slack_ns=0.010979

The worst pin of revision 2 is now a pin of revision 1, at the same 133.2 ps
as on revision 1. The first attempt met the bar, and no other was needed.

.. list-table:: Revision 2 before (release 1.3, commit 34a0a96) and after (this attempt)
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - pins over 150 ps at SS, sign-off
     - 7
     - 0
   * - worst slew at SS, sign-off
     - 152.3 ps (spare_17_nor2_1/A, on wr_valid)
     - 133.2 ps (a pin of revision 1, as on revision 1)
   * - worst slew on a net of the change, flow's extraction
     - 155.6 ps (wr_valid)
     - 119.7 ps (rebuffer1042/A, on held_address[1])
   * - wr_valid's output, flow's extraction
     - 155.4 ps
     - 97.0 ps
   * - spare cells used
     - 54: 13 NAND2, 11 NOR2, 8 INV, 7 AOI22, 7 BUFx2, 6 XOR2, 2 SDFH
     - 55: 12 NAND2, 12 NOR2, 8 INV, 7 AOI22, 7 BUFx2, 7 XOR2, 2 SDFH
   * - buffers beside far drivers (BUFx2, or XOR2 with one input tied low)
     - 13
     - 14
   * - nets routed again
     - 90
     - 91
   * - worst setup through the change's cells at SS, flow's extraction
     - not measured
     - +314.1 ps under the maximum delay of the crossing from held_address[1] to core_read_data[3], +399.2 ps between clk registers
   * - worst hold through the change's cells at FF, flow's extraction
     - not measured
     - +30.7 ps

The spare counts are by the cell that each spare is. Several gates stand on
spares of another kind with pins joined (an inverter on a NOR2, a NAND2 or
NOR2 on an AOI22), as in release 1.3.

Record run
----------

``make signoff SIGNOFF_FLAGS=--record`` was run on a fresh clone of commit
175423f, with the locked limits beside it and an empty build folder, and
exited 0 in 4,704 s (78 min)::

    SIGNOFF PASS esu_mem: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS esu_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS esu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS esu_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    equivalence of esu_top: EQUIVALENT, exit 0          (both revisions, and each partition)
    FLAT_TIMING func: setup at SS 17.3 ps, TNS 0.0 ps, hold at FF 10.2 ps     (both revisions)
    FLAT_TIMING shift: setup at SS 7189.3 ps, TNS 0.0 ps, hold at FF 10.2 ps
    FLAT_TIMING shift: setup at SS 7189.2 ps, TNS 0.0 ps, hold at FF 10.2 ps  (revision 2)
    SCAN_SIM PASS: 35 chains of 25333 flops
    SCAN_SIM PASS: 35 chains of 25335 flops                                    (revision 2)
    RESET_SIM PASS                                                             (both revisions)
    ECO_GATE_SIM PASS: overfill, regs on build/esu_top_eco/final.v
    FLOORPLAN esu_lane PASS, FLOORPLAN esu_mem PASS, FLOORPLAN esu_top PASS
    PASS overall    SLVT 0 of 151154 cells, 0.0%, limit 25%

Revision 2's electrical, frozen and goals checks in that run::

    pass slew/func/SS 0 pins over; worst u_egress.g_entry[11].entry_stored[72]$_DFF_P_/SI 0.1332 ns (at most 0.15)
    pass base_layers 0 changes; pins 0 changes; outline 0 changes; layer/V7, M8, V8, M9 0 changes
    pass cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (at most 0)

The figures of the lane, the memory partition and the top that the run
wrote to runs/signoff.csv are release 1.3's, every one. Revision 2's rows
changed as below.

.. list-table:: Revision 2, release 1.3 record (commit 34a0a96) and release 1.3.1 record (commit 175423f)
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.3.1
   * - sign-off verdict
     - OPEN, electrical
     - PASS, 30 checks
   * - setup at SS, sign-off
     - +13.953 ps
     - +13.955 ps
   * - hold at FF, sign-off
     - +10.977 ps
     - +10.979 ps
   * - flat, func
     - +17.3 ps and +10.2 ps
     - +17.3 ps and +10.2 ps
   * - flat, shift
     - +7,189.5 ps and +10.2 ps
     - +7,189.2 ps and +10.2 ps
   * - power at TT
     - 98.855 mW
     - 98.855 mW
   * - static IR drop
     - 1.382%
     - 1.382%
   * - wire length
     - 363,190 um
     - 362,950 um

Revision 1 gives +14.0 ps and +11.0 ps, 98.85 mW and 1.38% in the same
run, so revision 2 costs under 0.1 ps of slack and 0.005 mW.

.. list-table:: SHA-256 of the final layouts, release 1.3 record run (34a0a96) and this run (175423f)
   :header-rows: 1

   * - Level
     - File
     - Release 1.3
     - Release 1.3.1
   * - esu_lane
     - final.def
     - fd53f6b7e69100fad5d427a40659fa97bae565180ed100c12dd733754c416b6c
     - the same
   * - esu_lane
     - final.gds
     - 25820a9f105d0354d0314df96b9dedf42abddfcc14e20a5e3db145e7c7852d5c
     - the same
   * - esu_mem
     - final.def
     - 4d7d1e0a29494adebc06169eb7aeb5a22e2c6825c4021e079e894bab0ebaaee9
     - the same
   * - esu_mem
     - final.gds
     - 94eb54e9d351d967502b424918ee94fb793b69a2b33e47a814b651cf4efa04f2
     - the same
   * - esu_top
     - final.def
     - 3ca6e75a426c0d4cf4208a948df57b1c9f9601a6b8d9c87fc974ae8f77beafcd
     - the same
   * - esu_top
     - final.gds
     - a08a2bc336fac72e577932ca2d007f3302eb0cd6d012b8219f51289ae3d081d5
     - the same
   * - esu_top_eco
     - final.def
     - a9a00a99d6ba392788932e3722d8970fc3295c5add5f379f7c0139a1d6f6460f
     - 3df522cb8896554a7308653e7e5713139d925d6e20f0787576355cafaa2d7255
   * - esu_top_eco
     - final.gds
     - f3a65e3533e00ca2cf6bcfc8c068e5d83a5ed7a3f67aaa4e25e6cecf3a08065d
     - 8ae62252a17369794462f46b180d49c177b638d565d5f71b5a5560c6cf291b02

The lane, the memory partition and the top are byte for byte release 1.3's.
Only revision 2 differs.

Not checked in this run: the DRC deck runs on a sample of windows at each
level, as before. Power and IR rest on the SRAMs' typical views and are
estimates.

Release run
-----------

``make release`` was run on a fresh clone of commit a4be5ce, which holds the
record run's figures, with the locked limits beside it and an empty build
folder. It exited 0 in 4,961 s (83 min), with no stop::

    SIGNOFF PASS esu_mem: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS esu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS esu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS esu_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    largest: HANDOFF_SDC esu_top_eco.shift.fast: largest slack difference 0.0015 ps (result_data[112] setup)
    VIEW_CHECK PASS: no check reads more than 18.75 ps optimistic in the view, and the view has no arc on rst_n, reg_rst_n
    VIEW_CHECK revision 2, func, edge_* setup: SS +10.9 ps (edge_data[23]) FF +5.0 ps (edge_data[23])
    VIEW_CHECK PASS: esu_lane, func, no check on the pins of u_lane0 u_lane1 u_lane2 u_lane3 reads more than 18.75 ps optimistic in the view
    VIEW_CHECK PASS: esu_mem, func, no check on the pins of u_mem reads more than 18.75 ps optimistic in the view

Every level, revision 2 included, passed with the release bars, and the
record check found every figure as the record run wrote it. Every own check
passed with the record run's figures. The final DEF and GDS of all four
layouts are byte for byte those of the record run. The hand-off holds 24
generated constraint files, each read alone in sta, and a MANIFEST of 48
files. The view check now also times revision 1's top view, which revision
2's integrator reads, against flat timing of revision 2. It reads at most
10.9 ps optimistic there, on the setup of edge_data[23] at SS. The router,
routing revision 2's nets again, also rewired the net from that input's port
buffer, which carries 4.1 fF in revision 2 against 3.6 fF in revision 1
(read by hand in one timer session, not by a make target). Against revision
1 the view reads at most 2.3 ps optimistic.

``make integration-figures BUILD_COMMIT=a4be5ce`` on the same build then
made the integration notes' generated tables, and the tables of ``make
view-check`` went in with them. Both gave the same text as an earlier
working build of the same layouts.

Checks seen to fail
-------------------

* Revision 2's sign-off with release 1.3's mapping fails electrical (7 pins
  at up to 152.3 ps), as recorded in runs/release_1_3.rst. The selftests of
  revision 2's equivalence and bench (make esu_top_eco-equiv-selftest, make
  eco-gate-sim-selftest) still fail on revision 1 with the new mapping::

      caught: Found difference for PO: reg_rdata[0] (index 0)
      caught: ERROR cycle 82: register 0x0 reads 45535501, expected 45535502

* The view check's new comparison of revision 1's view against revision 2
  failed with its bar lowered to 5 ps, on the working build. ``make
  view-check-selftest`` still catches its three bad copies.
* ``make integration-figures`` stopped on edited copies of its inputs: a
  sign-off report without the IR figure, a report whose listed files no
  longer match the build, a malformed BUILD_COMMIT and a revision 2 pin
  table that differs from revision 1's. These were tried by hand on the
  working build and are not a make target. BUILD_COMMIT is checked for its
  form only, not against the build.
