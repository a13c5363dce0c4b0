Release 1.1: the top at 150 ps, hand-off constraints and timing views
====================================================================

Release 1.1 holds the top's data pins to the specification's 150 ps
transition, ships constraints that read without this machine, checks the top's
timing view port by port against flat timing, and puts the scan pins in the
pin table where the layout has them. No RTL changed.

Record run
----------

``make signoff SIGNOFF_FLAGS=--record`` was run on a fresh clone of commit
65151b4, with the locked limits beside it and an empty build folder, in
2,418 s (40 min). Every level passed sign-off and the figures went to
runs/signoff.csv. The make ended with status 1, because the floorplan check
of the top failed on one item::

    FAIL pin_spans      1 off: scan_out[30] 78.912 um from u_mem/rst_n

scan_out[30] belongs to one of the top's own chains. The new pin_spans item
followed every load of the port's net through buffers and inverters and
reached the memory partition's rst_n through the reset pipeline's inverter,
so it judged the pin against the wrong partition pin. The item now follows
scan_in downstream and scan_out upstream only (commit 6cfc6f2). Run again on
the same build it passed, and its bad copy scan_pin_span still fails it::

    PASS pin_spans      75 ports in their spans, 58 partition scan ports within 6.0 um of their partition's pins
    FLOORPLAN esu_top PASS
    caught scan_pin_span: FAIL pin_spans      1 off: scan_in[0] 311.252 um from u_lane0/scan_in[0]

The other lines of the run::

    SIGNOFF PASS esu_mem: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS esu_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS esu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    equivalence of esu_lane: EQUIVALENT, exit 0
    equivalence of esu_mem: EQUIVALENT, exit 0
    equivalence of esu_top: EQUIVALENT, exit 0
    FLAT_TIMING func: setup at SS 19.6 ps, TNS 0.0 ps, hold at FF 10.9 ps
    FLAT_TIMING shift: setup at SS 7499.6 ps, TNS 0.0 ps, hold at FF 10.9 ps
    SCAN_SIM PASS: 35 chains of 25333 flops
    RESET_SIM PASS
    FLOORPLAN esu_lane PASS
    FLOORPLAN esu_mem PASS
    PASS overall    SLVT 0 of 158268 cells, 0.0%, limit 25%

Two earlier record runs failed and led to the last changes of the flow. At
439464a the lane's electrical check failed on its replay SRAM's clock pins
(200.8 ps), and at 6413294 the top failed structure, equivalence and setup
(runs, top level against the 150 ps limit, trial 13).

Before and after
----------------

Before is release 1.0's record run (commit 64c033c); after is the record run
above. Setup is at SS and hold at FF, from sign-off. Cells are those of the
final netlists without taps, fill and SRAMs, and hold buffers are counted in
the final netlists. The top's transitions before were measured by sign-off's
electrical check on release 1.0's layouts with the 150 ps limit added to a
copy of the top's constraints.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, ps
     - Hold, ps
     - IR drop
     - Cells
     - Hold buffers
   * - esu_lane
     - +24.1 to +24.6
     - +11.0 to +9.9
     - 1.16% to 0.91%
     - 28,403 to 29,524
     - 1,025 to 1,079
   * - esu_mem
     - +18.9 to +18.9
     - +12.3 to +12.3
     - 1.12% to 1.12%
     - 21,145 to 21,145
     - 1,887 to 1,887
   * - esu_top
     - +78.9 to +14.9
     - +12.6 to +14.7
     - 1.40% to 1.46%
     - 19,316 to 19,027
     - 3,295 to 1,113
   * - flat, func
     - +18.1 to +19.6
     - +11.3 to +10.9
     -
     - 154,073 to 158,268
     -
   * - flat, shift
     - +7,415.2 to +7,499.6
     - +11.3 to +10.9
     -
     -
     -

.. list-table:: Data transition at the top, both modes, limit 150 ps
   :header-rows: 1

   * - Corner
     - Before: pins over, worst
     - After: pins over, worst
   * - SS
     - 920, 235.6 ps at load_slew5405/A
     - 0, 125.2 ps at load_slew12440/A
   * - TT
     - 11, 159.4 ps at load_slew5405/A
     - 0, 115.7 ps at load_slew12396/A
   * - FF
     - 0, 149.5 ps at _17424_/B2
     - 0, 112.0 ps at load_slew12396/A

.. list-table:: Worst paths of the top in func
   :header-rows: 1

   * - Check
     - Before
     - After
   * - setup at SS
     - +78.9 ps, u_egress.head[2] to u_egress.result_data[66]
     - +14.9 ps, u_lane0 to the enable of reorder entry 5's clock gate copy
       in column 2
   * - hold at FF
     - +12.6 ps, reorder entry 4's stored bit 12 to entry 14's
     - +14.7 ps, scan_in[34] to u_reg_front.reg_rdata[1]

The top has 803 planned repeaters on 588 nets (none before), 104 of them
BUFx12f on the dispatch bus. Its hold buffers fell from 3,295 to 1,113,
because its scan chains are reordered by clock leaf after the tree. Its
setup margin fell from +78.9 ps to +14.9 ps. The 150 ps limit costs stages on
the result and select paths from the lanes into the egress, whose worst now
sets the margin. The top's IR drop rose from 1.40% to 1.46% of its 1.5%
share, at the east column's clock leaf buffers. The lane has 1,121 more cells. Its netlist
differs throughout, since its synthesis now sees the 30 fF loads, and its
clock tree has 449 buffers against 226. Where the difference comes from
beyond that was not traced.

Release run
-----------

``make release`` was run on a fresh clone of commit 109d3f7, which holds the
figures of the record run in runs/signoff.csv, with an empty build folder.
It exited 0 after 2,547 s (42 min). Every level passed with the release bars,
the record check included, and every own check gave the lines of the record
run, the floorplan check of the top now passing::

    SIGNOFF PASS esu_mem: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS esu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS esu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    FLOORPLAN esu_top PASS
    HANDOFF_SDC esu_top.shift.typical: largest slack difference 0.0010 ps (reg_rdata[21] setup)
    VIEW_CHECK PASS: no check reads more than 18.75 ps optimistic in the view, and the view has no arc on rst_n, reg_rst_n

The final netlists, DEFs and parasitics of all three levels are byte for
byte those of the record run. All 18 hand-off constraint files passed their
proof against the design's own constraints and their read check alone.
``make view-check`` found the views as written up to 39.7 ps optimistic on
late clock to output at SS (result_data[107]), and with the derates of the
integration notes at most 2.2 ps (scan_in[27] setup at SS), in func and
shift. The MANIFEST's entries for the top::

    ./esu_top/esu_top.lef 92611 e26c3afa94068d642e4b40f898fecae129e13de9b7032ca08abfb4c911dfd571
    ./esu_top/esu_top_slow.lib 1500478 fb16e434bb3fd723a25276731ee6102edbcac39176816d949b74474d1a4ef5b0
    ./esu_top/esu_top.func.slow.sdc 19541 3834b58ffafc8b941e7034dd563218342692dd3ac0b96627f3f344f970400e50
    ./esu_top/final.gds 110782226 e0472a2f778946ee2e036fcc6abd84a1f544320166db016f42aeab79ef3cc2df
    ./esu_top/final.spef 45379894 ab511b251d5cbadd7bea75397766f989de4e3a2f1377c1e4120dd9a22b7c4bf6
    ./esu_top/final.v 3643182 0b0703b0c137b0698fc3283e72ecb86aa2196b39ce36091016a40700a508ab2c

``make integration-figures`` was then run on that build, and its tables
and those of ``make view-check`` are in the integration notes.

Not run or not changed
----------------------

The DRC deck still samples windows at each level. The SRAM views are typical
only, so every path through them is an estimate with a 10% derate. The lane's
hold margin in sign-off, +9.9 ps, is 1.1 ps below release 1.0's.
