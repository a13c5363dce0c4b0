Release history
===============

Cambrai-ESU was released as 1.0, 1.1, 1.2, 1.3, 1.3.1, 1.4, 1.4.1 and 1.5
before release 1.5.1. The sections below give each release's figures as the
README gave them up to release 1.5, newest first. Each names the release's
commit, the runs whose figures it gives and the run record that holds their
reports.

The SRAMs have only typical timing views, so every path through them is an
estimate with a 10% derate, and every SRAM power figure is an estimate. The
top's power counts each partition with its own sign-off run, whose workload
for the memory partition is its bench's gather latency run.

Targets
-------

The specification's targets, with the release that set a later target and
the report or target that measures each figure.

.. csv-table:: Targets
   :header-rows: 1

   "Target", "Specification", "Measured by"
   "sustained rate", "at least 1.5 edges a cycle", "top testbench, run workload"
   "destination latency, uncontended", "2d + 44 cycles", "top testbench, run latency"
   "gather latency, every lane and bank", "at most 9 cycles, equal for all banks", "memory partition testbench, run latency"
   "rate at low degree (8 to 32), for the record", "none", "top testbench, run low_degree"
   "power on the sustained workload at TT, at the top", "at most 130 mW (release 1.2), 146 mW in the speed grade 1200", "top sign-off, power"
   "hold buffers in the final netlists, lanes counted four times", "at most 3,700 (release 1.2)", "make hold-buffers"
   "final cells (taps, fill and SRAMs left out)", "at most 155,000 (release 1.2), about 125,000 planned", "make vt-share"
   "lane, setup at SS and hold at FF", "0.9375 ns, 30 ps and 8 ps of uncertainty, at least +10 ps and +5 ps (release 1.2)", "lane sign-off"
   "memory partition, setup at SS and hold at FF", "the same as the lane", "memory partition sign-off"
   "top, setup at SS and hold at FF, in sign-off", "the same as the lane", "top sign-off"
   "top, flat across all levels with extracted parasitics", "the same as the lane", "make flat-timing"
   "data transition", "150 ps", "sign-off electrical check"
   "static IR drop", "1.5% in each partition and 1.5% at the top", "sign-off of each level"
   "SLVT share", "at most 25% of cells", "make vt-share"
   "outline", "360 by 240 um, 86,400 um², 1.5:1 wide east-west", "top sign-off, goals"
   "memory partition global route", "no overflow", "memory partition routing log"
   "code coverage, lines and branches", "90%", "sign-off coverage check"
   "timing views against flat timing", "within 18.75 ps (2% of the period), not optimistic", "make view-check"
   "spare cells, every row site within 30 um of a complete cluster", "none before release 1.3", "make vt-share, floorplan check"
   "revision 2 of the top (OVERFILL), metal only", "no cell added, removed, moved or resized, sign-off passes", "revision 2 sign-off, make esu_top_eco-equiv"

Release 1.5: the register port's reset cases
--------------------------------------------

Release 1.5 (runs/release_1_5.rst) mended three reset cases of the register
port in the RTL of every top and laid out both revisions of the base top and
the speed grade 1200's top again on the pin table. Its record run is commit
cfae0fb. Revision 2 was not signed off, and its timing view check failed.
Release 1.5.1 mended both on the same base layout.

.. csv-table:: Targets and the figures of release 1.5
   :header-rows: 1

   "Target", "Specification", "Base grade, esu_lane, esu_mem, esu_top [#record15]_", "Revision 2, esu_top_eco [#record15]_", "Speed grade 1200 [#record15]_"
   "sustained rate, top testbench", "at least 1.5 edges a cycle", "1.629", "1.629", "1.629"
   "destination latency, uncontended", "2d + 44 cycles", "5 cycles to spare", "5 cycles to spare", "5 cycles to spare"
   "gather latency, every lane and bank", "at most 9 cycles, equal for all banks", "6 cycles for all 32 pairs", "the base grade's memory partition", "6 cycles for all 32 pairs"
   "partitions, setup at SS and hold at FF", "the clk period, 30 ps and 8 ps of uncertainty, at least +10 ps and +5 ps", "lane +24.9 and +9.8 ps, memory partition +35.6 and +14.2 ps", "the base grade's partitions", "lane +26.6 and +8.6 ps, memory partition +40.9 and +14.6 ps"
   "top, setup at SS and hold at FF", "the same", "+12.4 and +16.7 ps", "+11.4 and +16.7 ps", "+13.5 and +9.9 ps"
   "flat timing across all levels", "at least 0 ps, in the grade +10 ps and +5 ps", "+17.3 and +10.2 ps in func, +7,318.5 and +10.2 ps in shift", "the same, +7,318.3 ps of setup in shift", "+22.3 and +9.2 ps in func, +7,411.6 and +9.2 ps in shift"
   "data transition", "at most 150 ps", "met in both modes, the top's worst 132.3 ps at SS", "3 pins at 152.6 ps at SS, over the limit (open)", "met in both modes, worst 125.7 ps in the lane"
   "static IR drop", "3% of 0.7 V, 1.5% at the top and 1.5% in each partition", "lane 0.59%, memory partition 0.98%, top 0.94%", "top 0.94%", "lane 0.74%, memory partition 1.05%, top 1.09%"
   "power at the top on the sustained workload at TT", "at most 130 mW, 146 mW in the grade", "98.66 mW", "98.67 mW", "112.2 mW, leakage 2.92 mW in all"
   "SLVT share of the cells", "at most 25%", "0%", "0%", "14.7% (lane 14.4%, memory partition 15.0%, top 16.5%)"
   "final cells, taps, fill, spares and SRAMs left out", "at most 155,000", "150,761 (4 x 28,315, 19,871, 17,630)", "revision 1's, none added", "151,383 (4 x 28,200, 20,937, 17,646)"
   "hold buffers, the lane counted four times", "at most 3,700", "2,991 (4 x 347, 755, 848)", "revision 1's, none added", "6,133 (4 x 969, 1,083, 1,174)"
   "spare cells", "every row site within 30 um of a whole cluster", "1,620 (4 x 132, 672, 420)", "52 of them used", "1,560 (4 x 120, 660, 420)"
   "revision 2 (OVERFILL, ID 0x45535502)", "metal only, no cell added, removed, moved or resized", "none", "52 spares, 89 nets routed again, equivalence passes", "built from revision 2's patched sources"
   "register port across resets (register reset bench)", "the interface's Resets", "6 runs pass", "6 runs pass", "6 runs pass"
   "outline", "360 by 240 um, 1.5:1 wide east-west", "360 by 240 um", "the same", "360 by 240 um"
   "timing views against flat timing", "within 18.75 ps, not optimistic", "at most 2.0 ps optimistic at the top's ports, 2.7 ps at the partitions' pins [#views15]_", "revision 1's top view, 26.0 ps optimistic on reg_wdata[1] setup, over the bar [#views15]_", "at most 2.2 ps optimistic at the top's ports, 2.4 ps at the partitions' pins [#views15]_"
   "code coverage, lines and branches", "90%", "100% at every level", "100%", "100% at every level"

.. [#record15] Release 1.5's record run (runs/release_1_5.rst, commit cfae0fb).
   The partitions of both grades are release 1.4's layouts byte for byte.
.. [#views15] make handoff, view-check and view-check-1200 on a working build
   whose final layouts equal the record run's byte for byte.

Closed items
~~~~~~~~~~~~

* The register port's three reset cases are mended in the RTL of every top
  (31074f8), with the register reset bench beside the locked benches, and
  both revisions and the speed grade 1200's top are laid out again on the
  pin table (runs/release_1_5.rst).
* The base grade's lane, memory partition and top give SIGNOFF PASS in
  release 1.5's record run (cfae0fb), with every own check passing, and
  revision 2 is proved equal to its patched RTL and passes every check but
  one (Open items). The speed grade 1200 gives SIGNOFF PASS at its three
  levels in the record run's second checkout of the same commit, with every
  own check passing.
* The top's pins and M9 straps are frozen in constraints/esu_top.pins.csv (584
  pins and 34 straps) from release 1.3.1's base top (dd1716d). ``make
  pin-check`` holds every layout of the top to it. Since the mended base top
  no longer rebuilds to release 1.3.1's layout, ``make pin-table-check`` and
  its selftest run only on a build of commit 2c1e5fd.

Open items
~~~~~~~~~~

Release 1.4.1's open items below give each earlier item in full.

* Revision 2's electrical check is open: three pins at 152.6 ps against the
  150 ps data slew at SS, on read_id_n's net (signoff/pending).
* Revision 1's timing view reads revision 2's setup at reg_wdata[1] 26.0 ps
  optimistic against the 18.75 ps bar, so make view-check fails on revision
  2 (signoff/pending).
* make release has not been run on release 1.5. The hand-off and the view
  checks ran on a working build with the record run's layouts.
* Surviving mutants that no port shows (top 16, 29, 94, 96 and 99, lane 31,
  memory 12 and 20), each with the reason found.
* The flow's equivalence proofs cover the placed netlists, sign-off's check
  the final ones. The top's proof leaves glitches and crossings unchecked.
* The DRC deck runs on a sample of windows at each level.
* The kit's SRAM stand-ins have no layout, and their paths and power are
  estimates from typical views with a 10% derate.
* The views' clock-to-output arcs leave out the sign-off derates, which the
  integrator applies (integration notes, Timing view against flat timing).
* The channel between lanes 1 and 2 of the base top is full from its south
  end to the north channel, so a later change there finds little room.
* The register reset bench and the window reset bench count for coverage
  and mutants but not at a release.
* Speed grade 1200: the top testbench's runs errors, regs and overfill are at
  0.9375 ns, since no period near 0.8333 ns gives their sweep a fixed crossing.
* Speed grade 1200: 6,133 hold buffers against 3,700, and SLVT clock trees
  tried and taken out.

Release 1.4.1: one pin table for the top
----------------------------------------

Release 1.4.1 (runs/release_1_4_1.rst) froze the top's pins and M9 straps in
one table and laid the speed grade 1200's top out again on it. Its record run
is commit cf8339b and its release run 9f90e45. The base grade's layouts were
release 1.3.1's byte for byte.

.. csv-table:: Targets and the figures of release 1.4.1
   :header-rows: 1

   "Target", "Specification", "Base grade, esu_lane, esu_mem, esu_top [#base141]_", "Revision 2, esu_top_eco [#base141]_", "Speed grade 1200 [#grade141]_"
   "sustained rate, top testbench", "at least 1.5 edges a cycle", "1.629", "1.629", "1.629"
   "destination latency, uncontended", "2d + 44 cycles", "5 cycles to spare", "5 cycles to spare", "5 cycles to spare"
   "gather latency, every lane and bank", "at most 9 cycles, equal for all banks", "6 cycles for all 32 pairs", "the base grade's memory partition", "6 cycles for all 32 pairs"
   "partitions, setup at SS and hold at FF", "the clk period, 30 ps and 8 ps of uncertainty, at least +10 ps and +5 ps", "lane +24.9 and +9.8 ps, memory partition +35.6 and +14.2 ps", "the base grade's partitions", "lane +26.6 and +8.6 ps, memory partition +40.9 and +14.6 ps"
   "top, setup at SS and hold at FF", "the same", "+14.0 and +11.0 ps", "+13.95 and +10.98 ps", "+38.4 and +9.7 ps"
   "flat timing across all levels", "at least 0 ps, in the grade +10 ps and +5 ps", "+17.3 and +10.2 ps in func, +7,189.3 and +10.2 ps in shift", "the same, +7,189.2 ps of setup in shift", "+22.3 and +9.9 ps in func, +7,483.3 and +9.9 ps in shift"
   "data transition", "at most 150 ps", "met in both modes, the top's worst 133.2 ps at SS", "met in both modes, worst 133.2 ps at SS", "met in both modes, worst 125.7 ps in the lane"
   "static IR drop", "3% of 0.7 V, 1.5% at the top and 1.5% in each partition", "lane 0.59%, memory partition 0.98%, top 1.38%", "top 1.38%", "lane 0.74%, memory partition 1.05%, top 1.03%"
   "power at the top on the sustained workload at TT", "at most 130 mW, 146 mW in the grade", "98.85 mW", "98.86 mW", "112.1 mW, leakage 2.93 mW in all"
   "SLVT share of the cells", "at most 25%", "0%", "0%", "15.6% (lane 14.4%, memory partition 15.0%, top 23.8%)"
   "final cells, taps, fill, spares and SRAMs left out", "at most 155,000", "151,154 (4 x 28,315, 19,871, 18,023)", "revision 1's, none added", "151,251 (4 x 28,200, 20,937, 17,514)"
   "hold buffers, the lane counted four times", "at most 3,700", "2,902 (4 x 347, 755, 759)", "revision 1's, none added", "6,079 (4 x 969, 1,083, 1,120)"
   "spare cells", "every row site within 30 um of a whole cluster", "1,608 (4 x 132, 672, 408)", "55 of them used", "1,572 (4 x 120, 660, 432)"
   "revision 2 (OVERFILL, ID 0x45535502)", "metal only, no cell added, removed, moved or resized", "none", "55 spares, 91 nets routed again, equivalence passes", "built from revision 2's patched sources"
   "outline", "360 by 240 um, 1.5:1 wide east-west", "360 by 240 um", "the same", "360 by 240 um"
   "timing views against flat timing", "within 18.75 ps, not optimistic", "at most 2.3 ps optimistic at the top's ports, 3.5 ps at the partitions' pins", "revision 1's top view, at most 10.9 ps optimistic", "passed with the base grade's bar in release 1.4.1's release run at 9f90e45"
   "code coverage, lines and branches", "90%", "100% at every level", "100%", "100% at every level"

.. [#base141] Release 1.3.1's record run (runs/release_1_3_1.rst, commit 175423f)
   and, for the timing views, its release run at a4be5ce. Release 1.4 rebuilt
   these layouts byte for byte.
.. [#grade141] Release 1.4.1's record run (runs/release_1_4_1.rst, commit
   cf8339b), with the grade's top on the pin table. The partitions are
   release 1.4's (runs/release_1_4.rst, 6d771e5), byte for byte.

Closed items
~~~~~~~~~~~~

* The base grade is signed off with the release bars at the lane, the memory
  partition and the top (175423f, release run a4be5ce, rebuilt at 6d771e5).
* Revision 2 is signed off in metal only on the routed top, its final netlist
  proved equal to its patched RTL and its bench passing (175423f, a4be5ce).
* The speed grade 1200 is signed off at its three levels in the record run
  of release 1.4.1 (cf8339b), with every own check passing, and design
  review K1 to K4 and P1 to P4 are met [#grade141]_. Release 1.4.1's release
  run at 9f90e45 passed the release bars at all seven levels, the hand-off
  and the view checks of both grades.
* The top's pins and M9 straps are frozen in constraints/esu_top.pins.csv (584
  pins and 34 straps) from release 1.3.1's base top (dd1716d). ``make pin-check``
  holds every layout of the top to it, and release 1.4.1 lays out the grade's
  top on it (cf8339b).
* The RTL is locked at 91268cd. Later changes are made as revision 2 was, as
  patches in eco/ and in metal on the routed top.

Open items
~~~~~~~~~~

The base grade's figures are from 175423f. runs/release_history.rst (Release
1.4, Open items) gives each item in full.

* Eight surviving mutants that no port shows (top 16, 29, 94, 99 and 109, lane
  31, memory 12 and 20), each with the reason found.
* The flow's equivalence proofs cover the placed netlists, sign-off's check
  the final ones. The top's proof leaves glitches and crossings unchecked.
* The DRC deck runs on a sample of windows at each level.
* The kit's SRAM stand-ins have no layout, and no metal covers their supply
  pins' ends, which lie 24 nm from signal pins.
* The views' clock-to-output arcs leave out the sign-off derates, which the
  integrator applies (integration notes, Timing view against flat timing).
* Revision 2 ships no views of its own, and the partitions' views are checked
  in revision 1's top only.
* Revision 2 took 7 of the west column's 11 spare buffers and 7 XOR2, so few
  are left there for a later change.
* The top's layout is sensitive to small upstream changes, and its drop is
  1.38% of its 1.5% share.
* The spare flops are in no scan chain and unclocked until a change uses them.
* The top's input ports keep a 0 ps hold budget and most of its hold buffers.
* The window reset bench of design review G6 counts for coverage and mutants
  but not at a release.
* The hand-off constraints belong to their layout and are generated again
  with every build (integration notes, Constraints).
* The SRAMs have typical views only, so their paths are estimates with a 10%
  derate and their power is an estimate, 58 mW of it added at full activity.
  The memory partition's power comes from a mostly idle run.
* Speed grade 1200 [#grade141]_: the designed clock trunk was built, gained
  nothing and was taken out (runs/release_1_4_1.rst, Clock trunk).
* Speed grade 1200: the top testbench's runs errors, regs and overfill are at
  0.9375 ns, since no period near 0.8333 ns gives their sweep a fixed crossing.
* Speed grade 1200: 6,079 hold buffers against 3,700 (5,723 in release 1.4),
  spare clusters 10, 55 and 36 against 11, 56 and 34, and SLVT clock trees
  tried and taken out.

Release 1.4: speed grade 1200
-----------------------------

Release 1.4 adds the speed grade 1200 (runs/release_1_4.rst): the same unit
built again with clk at 0.8333 ns, as the levels esu_lane_1200, esu_mem_1200
and esu_top_1200, with the base grade's RTL and synthesized netlists, LVT and
up to 25% SLVT cells after placement, the result registers beside the east
pins, and revision 2's function at the top.

One ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout at commit
6d771e5 rebuilt the base grade's layouts byte for byte, gave SIGNOFF PASS at
all seven levels (the base grade's four and the grade's three) and passed
every own check of both grades, flat timing of the grade at +16.9 ps setup
and +9.9 ps hold among them. ``make release`` from a clean checkout of commit
79dd8c7, which holds that run's figures, rebuilt the same layouts byte for
byte, gave SIGNOFF PASS with the release bars at all seven levels, passed
every own check, wrote both grades' hand-off with their constraint proofs,
passed both grades' view checks and exited 0 in 7,761 s. Release 1.4 is that
build.

The grade's top was laid out on its own, so several of its pins stand
elsewhere on their edge than the base grade's (integration notes, Speed
grade 1200).

.. image:: ../doc/images/esu_top_1200_final.png
   :width: 480
   :alt: routed top level of the speed grade 1200

The figures below are the speed grade 1200's, from the record run at 6d771e5
and the release run at 79dd8c7. In the same runs the base grade's levels and
revision 2 gave release 1.3.1's figures again.

.. csv-table:: Release 1.4
   :header-rows: 1

   "Target", "Result"
   "sustained rate", "1.629"
   "destination latency, uncontended", "5 cycles to spare, the same runs"
   "gather latency, every lane and bank", "6 cycles for all 32 pairs"
   "rate at low degree (8 to 32), for the record", "1.507"
   "power on the sustained workload at TT, at the top", "112.1 mW against the grade's bound of 146 mW, leakage 2.92 mW in all"
   "hold buffers in the final netlists, lanes counted four times", "5,723 (4 x 969, 1,083, 764), over the base grade's 3,700"
   "final cells (taps, fill and SRAMs left out)", "150,701: 4 x 28,200 in the lanes, 20,937 in the memory partition, 16,964 of the top's own"
   "lane, setup at SS and hold at FF", "+26.6 ps and +8.6 ps at 0.8333 ns"
   "memory partition, setup at SS and hold at FF", "+40.9 ps and +14.6 ps at 0.8333 ns"
   "top, setup at SS and hold at FF, in sign-off", "+12.4 ps and +9.5 ps at 0.8333 ns"
   "top, flat across all levels with extracted parasitics", "+16.9 ps setup and +9.9 ps hold in func, +7,270.8 ps and +9.9 ps in shift"
   "data transition", "met at every level in both modes, the worst is 125.7 ps, in the lane"
   "static IR drop", "lane 0.74%, memory partition 1.05%, top 1.15%"
   "SLVT share", "15.0%: lane 14.4%, memory partition 15.0%, top 18.8%"
   "outline", "360 by 240 um, 86,400 um²"
   "memory partition global route", "0"
   "code coverage, lines and branches", "100% at every level"
   "timing views against flat timing", "passed in the release run, with the base grade's bar of 18.75 ps"
   "spare cells, every row site within 30 um of a complete cluster", "1,572 by the same rule: 4 x 120 in the lanes, 660 in the memory partition, 432 at the top"
   "revision 2 of the top (OVERFILL), metal only", "the grade's top is revision 2's function, built from its patched sources and signed off"

Open items
~~~~~~~~~~

The open items as the README listed them at release 1.4.

* Surviving mutants that no port shows, with the reason found for each.
  Top 16: the state that the inverted constant selects acts like the right
  one, since the edge that leaves it also clears the stale flag. Top 29:
  extra replay reads feed nothing. Top 99: bit 6 of the word count is never
  1 while a source word is written, because the ingress closes every
  destination at its 64th transfer. Top 109: wherever the first step would
  flag saturation, the first quotient bit already gives 127 or -128 (2
  million random operand pairs showed no difference). Lane 31: the mutant
  escapes only the first cycle of a reset that lasts at least 32. Top 29
  now holds the replay SRAM's read clock open as well, which only costs
  power. Memory 12 and 20: they enable the feature SRAM on pass-one reads
  and change only the feature half of pass-one responses, which the
  specification leaves undefined. Top 94 changes only the order of
  contending gathers, which is free at the top, and the memory partition's
  bench catches it.
* The flow's equivalence proofs cover the placed netlists. The clock tree,
  routing and ECO stages after them are covered by sign-off's own
  equivalence check of the final netlists. At the top the proof runs with
  glitches and crossings unchecked, since it has two clocks.
* The DRC deck runs on a sample of windows at each level. Other windows are
  not checked.
* The kit's SRAM stand-ins have no layout. Their LEF places signal pins 24
  nm from the supply pins, which the M4 spacing rule forbids, so no metal
  covers the supply pins' ends.
* The views' clock-to-output arcs are written without the sign-off derates,
  which the integrator applies (integration notes, Timing view against flat
  timing).
* Revision 2 ships no abstract or timing view of its own, and its
  integrator reads revision 1's. Against revision 2's flat timing
  revision 1's top view reads up to 10.9 ps optimistic with the derates
  (edge_data[23] setup at SS), inside the 18.75 ps bar, where it reads 2.3
  ps against revision 1 (integration notes, Timing view against flat
  timing). The partitions' views are checked inside revision 1's top only.
* Each cluster holds one spare buffer. Revision 2 takes the buffers of 7
  of the west column's 11 clusters and 7 of their XOR2, so a later change
  in the west column has few left there.
* The top's layout is sensitive to small changes upstream. In release 1.3's
  trials the partitions' new views alone took 45 ps from the top's setup,
  and the top's extracted setup moved between -492 and +22 ps with the
  placement of its clock buffers. Its drop is 1.38% of its 1.5% share.
* The spare flops join no scan chain until a change uses them, and their
  tied clock leaves them unclocked, which the flow's setup check accepts
  for them alone.
* The top's input ports keep the specification's hold budget of 0 ps and
  take most of the top's hold buffers.
* The window reset bench of design review G6 counts for coverage and
  mutants, but not at a release, where only each level's own bench counts.
* The hand-off constraints' output delays hold the common clock path that
  sign-off credits for each port, so they belong to this layout and are
  generated again with every build (integration notes, Constraints).
* The SRAM power that sign-off adds at full activity, 58 mW, is a fixed
  part of the top's figure. The memory partition's power comes from its
  bench's gather latency run, in which its banks are mostly idle.
* Speed grade 1200: the integration notes' tables of the grade come from
  the record build, whose layouts the release run rebuilt byte for byte.
* Speed grade 1200: the top's clock is the tree builder's, as in the base
  grade. The designed trunk of the grade's plan is not built. The top's
  worst setup is +12.4 ps (dispatch bus to lane 3) and the load port's
  worst hold +9.5 ps, after the ECO trims hold padding that the tree's 5%
  OCV made costly (specification, Speed grade 1200, Clock tree).
* Speed grade 1200: the top testbench's runs errors, regs and overfill,
  which sweep the register port across the clock crossing, run at 0.9375
  ns, because the locked bench needs a whole number of clk periods in
  three reg_clk periods, which no period within 1% of 0.8333 ns gives at
  its 0.1 ps resolution. Every other run is at 0.8333 ns.
* Speed grade 1200: 5,723 hold buffers with the lane counted four times,
  over the base grade's target of 3,700, most of them at the lane's input
  ports and scan hops, which its faster flops shorten.
* Speed grade 1200: the spare clusters keep the base grade's rule, but
  their number follows each layout (10 in each lane, 55 in the memory
  partition, 36 at the top, against 11, 56 and 34).
* Speed grade 1200: SLVT clock trees were tried and taken out, since the
  top's global route overflowed by one track below the clk pin
  (runs/release_1_4.rst).

Building and testing
~~~~~~~~~~~~~~~~~~~~

The targets as the README described them at release 1.4. They still hold,
and ``make ci`` and the own checks of both grades have since taken the pin
checks of the top (``make help``).

The project needs the installed sign-off command ``signoff``, the ASAP7 kit
and the tools that tools/README.rst lists, with the version of each and the
step it runs. ``make help`` lists the targets. ``make model`` runs the
protocol models, which need the rumur package.

``make ci``, which CI runs on every landing, runs, for each level and for
revision 2 of the top on its patched sources, the lock, design, testbench
and mutation checks of ``signoff``. It checks the generated weight table,
takes the memory partition through synthesis and placement and proves the
placed netlist equal to the RTL, holds the placed layout and the flow
settings to the floorplan and scan targets, and runs ``signoff`` on the
constraints of every level before routing, revision 2's on its synthesized
netlist.

The speed grade 1200 is checked in CI at each of its three levels by the
lock, design and testbench checks, its levels are placed and held to the
floorplan and scan targets of their base levels, and ``signoff`` judges
their constraints on the placed layouts. CI leaves out the grade's coverage
and mutation runs, since the grade's RTL is the base grade's and revision
2's, and it proves none of the grade's netlists equal to the RTL. Routing,
timing at the grade's clock, flat timing and every other own check of the
grade run only in ``make signoff``.

``make signoff`` builds every level from RTL to GDS, signs off the lane and
the memory partition while the top is built, makes revision 2 of the top on
revision 1's routed top, then signs off both revisions of the top and runs
the project's own checks: the equivalence proofs, flat timing across the
levels, the scan shift simulation, the four-state reset simulation, each of
them for revision 2 as well, revision 2's bench on the routed netlists, the
floorplan and scan targets with the spare cells, and the SLVT share with the
spare count. ``make signoff SIGNOFF_FLAGS=--record`` also writes the figures
to runs/signoff.csv.

``make release`` must start from an empty build folder. It runs ``make
signoff`` with ``signoff``'s release bars, under which nothing may be open
and the figures must agree with runs/signoff.csv, then ``make handoff`` and
``make view-check``. ``make handoff`` collects the GDS, LEF, Liberty for
three corners, netlist and parasitics of each level in build/handoff, with
the constraints that ``make handoff-sdc`` generates for each mode and corner
and proves against the design's own, and a MANIFEST of sizes and checksums.
Revision 2 of the top goes to build/handoff/esu_top_eco with its GDS,
netlist, parasitics and constraints. It stops on a constraint file that does
not read alone. ``make view-check`` compares the top's timing views with
flat timing port by port, and the partitions' views pin by pin inside the
top. ``make hold-buffers`` counts each level's hold buffers by class, and
``make power-table`` tables the sign-off power of each level by class and
unit. Each stage of the flow depends on a checksum of its inputs, so a stage
is redone only when the content of an input changes.

The speed grade 1200 runs clk at 0.8333 ns. Its levels (esu_lane_1200,
esu_mem_1200 and esu_top_1200) are built in build folders of their own, and
its top is revision 2's function. ``make signoff`` builds and signs off the
grade after the base grade, and ``make handoff`` puts the grade's views in
build/handoff_1200. Each own check of the base grade has a twin for the
grade, named with -1200 added, which ``make checks-1200`` runs and ``make
checks-1200-selftest`` must see fail on bad copies of its inputs. The
grade's flat timing must keep +10 ps of setup at SS and +5 ps of hold at FF,
while the base grade's fails only on negative slack. ``make
handoff-sdc-1200-selftest`` and ``make view-check-1200-selftest`` need the
grade's hand-off first.

Revision 2's sources are revision 1's with the patches in eco/, which ``make
eco-sources`` applies to a copy in build/esu_top_eco/src, and ``make
esu_top_eco-final`` maps its change onto the spare cells of revision 1's
routed top.

Release 1.3.1: revision 2 in metal only
---------------------------------------

Release 1.3.1 signs off revision 2 of the top, the functional change of
release 1.3 made in metal only on the routed top (runs/release_1_3_1.rst).
The lane, the memory partition and the top are release 1.3's, rebuilt byte
for byte, and revision 2 is mapped onto the same spare cells again, so that
every gate that reads a net of revision 1 stands beside that net's driver.

One ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout at commit
175423f gave SIGNOFF PASS at the lane, the memory partition, the top and
revision 2 and passed every own check. ``make release`` from a clean
checkout of commit a4be5ce, which holds that run's figures, rebuilt the same
layouts byte for byte, gave SIGNOFF PASS with the release bars at every
level and in revision 2, passed every own check, the hand-off and the view
check, and exited 0. Release 1.3.1 is that build. The integration notes'
generated tables come from it.

The figures come from the record run at 175423f, the timing views' from
``make view-check`` in the release run at a4be5ce.

.. csv-table:: Release 1.3.1
   :header-rows: 1

   "Target", "Result"
   "sustained rate", "1.629"
   "destination latency, uncontended", "5 cycles to spare at the worst of degrees 0, 1, 4, 5, 255 and 256"
   "gather latency, every lane and bank", "6 cycles for all 32 pairs"
   "rate at low degree (8 to 32), for the record", "1.507"
   "power on the sustained workload at TT, at the top", "98.85 mW, and 98.86 mW in revision 2"
   "hold buffers in the final netlists, lanes counted four times", "2,902, the same layouts as release 1.3"
   "final cells (taps, fill and SRAMs left out)", "151,154, the same layouts as release 1.3"
   "lane, setup at SS and hold at FF", "+24.9 ps and +9.8 ps"
   "memory partition, setup at SS and hold at FF", "+35.6 ps and +14.2 ps"
   "top, setup at SS and hold at FF, in sign-off", "+14.0 ps and +11.0 ps, and +13.95 ps and +10.98 ps in revision 2"
   "top, flat across all levels with extracted parasitics", "+17.3 ps setup and +10.2 ps hold in func, +7,189.3 ps and +10.2 ps in shift, revision 2 the same with +7,189.2 ps in shift"
   "data transition", "met at every level and in revision 2, in both modes, the top's worst is 133.2 ps at SS in both revisions"
   "static IR drop", "lane 0.59%, memory partition 0.98%, top 1.38% in both revisions"
   "SLVT share", "0%"
   "outline", "360 by 240 um, 86,400 um²"
   "memory partition global route", "0"
   "code coverage, lines and branches", "100% at every level and in revision 2"
   "timing views against flat timing", "with the integrator's derates on their arcs, at most 2.3 ps optimistic at the top's ports and 3.5 ps at the partitions' pins, revision 1's top view at most 10.9 ps optimistic against revision 2"
   "spare cells, every row site within 30 um of a complete cluster", "the same as release 1.3"
   "revision 2 of the top (OVERFILL), metal only", "55 spares, 91 nets routed again, equivalence passes, setup +13.95 ps and hold +10.98 ps, worst slew 133.2 ps, on a pin of revision 1, signed off"

Release 1.3: spare cells and revision 2
---------------------------------------

Release 1.3 (runs/release_1_3.rst) designed spare cells into every level and
made revision 2 of the top in them:

* Every level carries clusters of two NAND2, two NOR2, two inverters, an
  AOI22, an XOR2, a buffer and two scan flops, tied low and fixed, placed so
  that every row site that can hold logic lies within 30 um of a whole
  cluster: 11 in each lane, 56 in the memory partition and 34 at the top,
  1,608 cells in all.
* Revision 2 adds OVERFILL to STATUS bit 3 and reads ID 0x45535502. Its RTL,
  reference model and testbench are patches in eco/, which make applies to a
  copy, and the released files stay as they were. The change is 39 gates and
  two registers, mapped in release 1.3.1 onto 55 spare cells of the routed
  top (12 NAND2, 12 NOR2, 8 inverters, 7 AOI22, 7 buffers, 7 XOR2 and 2
  flops, of which 7 buffers and 7 XOR2 serve as buffers of long nets), with
  91 nets routed again and no cell added, removed, moved or resized. Its
  final netlist is proved equal to its patched RTL, and its bench passes on
  the routed netlists and fails on revision 1's.
* Clock buffers crowded on one rail of the top move under the M9 strap
  pairs, after six BUFx12f on one rail had taken the top's static drop to
  1.54% of its 1.5% share.
* Design review G6 is closed by a bench of its own that gathers the whole
  window after core resets without a reload, and review H1 to H3 of the
  spare cells and revision 2 are fixed.

Release 1.3 is commit 1a60c65 with its record at 34a0a96, where revision 2
was not signed off (7 pins at up to 152.3 ps of slew against 150 ps). The
figures come from the record run at 34a0a96.

.. csv-table:: Release 1.3
   :header-rows: 1

   "Target", "Result"
   "sustained rate", "1.629"
   "destination latency, uncontended", "5 cycles to spare at the worst of degrees 0, 1, 4, 5, 255 and 256"
   "gather latency, every lane and bank", "6 cycles for all 32 pairs"
   "rate at low degree (8 to 32), for the record", "1.507"
   "power on the sustained workload at TT, at the top", "98.8 mW"
   "hold buffers in the final netlists, lanes counted four times", "2,902 (4 x 347, 755, 759)"
   "final cells (taps, fill and SRAMs left out)", "151,154: 4 x 28,315 in the lanes, 19,871 in the memory partition, 18,023 of the top's own, spare cells on a line of their own below"
   "lane, setup at SS and hold at FF", "+24.9 ps and +9.8 ps"
   "memory partition, setup at SS and hold at FF", "+35.6 ps and +14.2 ps"
   "top, setup at SS and hold at FF, in sign-off", "+14.0 ps and +11.0 ps"
   "top, flat across all levels with extracted parasitics", "+17.3 ps setup and +10.2 ps hold in func, +7,189.3 ps and +10.2 ps in shift"
   "data transition", "met at every level in both modes"
   "static IR drop", "lane 0.59%, memory partition 0.98%, top 1.38%"
   "SLVT share", "0%"
   "outline", "360 by 240 um, 86,400 um²"
   "memory partition global route", "0"
   "code coverage, lines and branches", "100% at every level"
   "timing views against flat timing", "with the integrator's derates on their arcs, at most 2.3 ps optimistic at the top's ports and 3.5 ps at the partitions' pins, 40.7 ps at the top without them"
   "spare cells, every row site within 30 um of a complete cluster", "1,608: 4 x 132 in the lanes, 672 in the memory partition, 408 at the top, worst reach 29.7, 30.0 and 25.0 um"
   "revision 2 of the top (OVERFILL), metal only", "54 spares, 90 nets routed again, equivalence passes, setup +14.0 ps and hold +11.0 ps, 7 pins at up to 152.3 ps of slew, open"

Release 1.2
-----------

Release 1.2 is commit 7949ff3 (runs/release_1_2.rst). The RTL, frozen at
commit c46a137 since release 1.0, was changed in this release for the SRAM
clock gates and the lane's checks during scan shift, and locked at commit
91268cd. A later change is made as revision 2 was, as patches in eco/ and in
metal on the routed database. The targets of at most 130 mW at the top,
3,700 hold buffers, 155,000 cells and the slack bars of +10 ps and +5 ps
date from this release.

The figures come from the record run at b85c73a and the release run at
7949ff3.

.. csv-table:: Release 1.2
   :header-rows: 1

   "Target", "Result"
   "sustained rate", "1.629"
   "destination latency, uncontended", "5 cycles to spare at the worst of degrees 0, 1, 4, 5, 255 and 256"
   "gather latency, every lane and bank", "6 cycles for all 32 pairs"
   "rate at low degree (8 to 32), for the record", "1.507"
   "power on the sustained workload at TT, at the top", "98.5 mW"
   "hold buffers in the final netlists, lanes counted four times", "3,041 (4 x 326, 718, 1,019)"
   "final cells (taps, fill and SRAMs left out)", "151,743: 4 x 28,403 in the lanes, 19,874 in the memory partition, 18,257 of the top's own"
   "lane, setup at SS and hold at FF", "+25.9 ps and +9.6 ps"
   "memory partition, setup at SS and hold at FF", "+37.9 ps and +14.3 ps"
   "top, setup at SS and hold at FF, in sign-off", "+28.6 ps and +13.7 ps, by the partitions' timing views"
   "top, flat across all levels with extracted parasitics", "+19.7 ps setup and +10.1 ps hold in func, +7,312.2 ps and +10.1 ps in shift"
   "data transition", "met at every level in both modes"
   "static IR drop", "lane 0.70%, memory partition 0.94%, top 1.44%"
   "SLVT share", "0% (only LVT and RVT are mapped)"
   "outline", "360 by 240 um, 86,400 um²"
   "memory partition global route", "0"
   "code coverage, lines and branches", "100% at every level"
   "timing views against flat timing", "with the integrator's derates on their arcs, at most 1.7 ps optimistic at the top's ports and 3.5 ps at the partitions' pins, 40.3 ps at the top without them"
   "spare cells, every row site within 30 um of a complete cluster", "none"
   "revision 2 of the top (OVERFILL), metal only", "none"

Release 1.1
-----------

Release 1.1 is commit 109d3f7 (runs/release_1_1.rst). Its figures come from
the record run at 65151b4 and the release run at 109d3f7.

.. csv-table:: Release 1.1
   :header-rows: 1

   "Target", "Result"
   "sustained rate", "1.629"
   "destination latency, uncontended", "5 cycles to spare at the worst of degrees 0, 1, 4, 5, 255 and 256"
   "gather latency, every lane and bank", "6 cycles for all 32 pairs"
   "rate at low degree (8 to 32), for the record", "1.507"
   "power on the sustained workload at TT, at the top", "164.8 mW"
   "hold buffers in the final netlists, lanes counted four times", "7,316 (4 x 1,079, 1,887, 1,113)"
   "final cells (taps, fill and SRAMs left out)", "158,268 (4 x 29,524, 21,145, 19,027)"
   "lane, setup at SS and hold at FF", "+24.6 ps and +9.9 ps"
   "memory partition, setup at SS and hold at FF", "+18.9 ps and +12.3 ps"
   "top, setup at SS and hold at FF, in sign-off", "+14.9 ps and +14.7 ps"
   "top, flat across all levels with extracted parasitics", "+19.6 ps and +10.9 ps in func, +7,499.6 ps and +10.9 ps in shift"
   "data transition", "met at every level in both modes, the top's worst is 125.2 ps at SS"
   "static IR drop", "lane 0.91%, memory partition 1.12%, top 1.46%"
   "SLVT share", "0%"
   "outline", "360 by 240 um, 86,400 um²"
   "memory partition global route", "0"
   "code coverage, lines and branches", "100% at every level"
   "timing views against flat timing", "top: at most 2.2 ps optimistic with the integrator's derates on its arcs"
   "spare cells, every row site within 30 um of a complete cluster", "none"
   "revision 2 of the top (OVERFILL), metal only", "none"

Release 1.0
-----------

Release 1.0, the first release, is commit e233a7e (runs/release.rst). Its
figures come from the run at 64c033c (runs/signoff_closure.rst). The RTL was
frozen at commit c46a137.

.. csv-table:: Release 1.0
   :header-rows: 1

   "Target", "Result"
   "sustained rate", "1.629"
   "destination latency, uncontended", "5 cycles to spare at the worst of degrees 0, 1, 4, 5, 255 and 256"
   "gather latency, every lane and bank", "6 cycles for all 32 pairs"
   "rate at low degree (8 to 32), for the record", "1.507"
   "power on the sustained workload at TT, at the top", "not measured"
   "hold buffers in the final netlists, lanes counted four times", "not counted"
   "final cells (taps, fill and SRAMs left out)", "154,073 (4 x 28,403, 21,145, 19,316)"
   "lane, setup at SS and hold at FF", "+24.1 ps and +11.0 ps"
   "memory partition, setup at SS and hold at FF", "+18.9 ps and +12.3 ps"
   "top, setup at SS and hold at FF, in sign-off", "+78.9 ps and +12.6 ps"
   "top, flat across all levels with extracted parasitics", "+18.1 ps and +11.3 ps in func, +7,415.2 ps and +11.3 ps in shift"
   "data transition", "met in the partitions, the top held 320 ps only"
   "static IR drop", "lane 1.16%, memory partition 1.12%, top 1.40%"
   "SLVT share", "0%"
   "outline", "360 by 240 um, 86,400 um²"
   "memory partition global route", "0"
   "code coverage, lines and branches", "100% at every level"
   "timing views against flat timing", "not measured"
   "spare cells, every row site within 30 um of a complete cluster", "none"
   "revision 2 of the top (OVERFILL), metal only", "none"

Measured latency and rate
~~~~~~~~~~~~~~~~~~~~~~~~~

The figures below come from the testbench runs (seed 1) of the sign-off at
64c033c. Every later release gave the same rate, latency slack and gather
latency in the tables above.

The sustained rate is measured on 520 destinations with degrees uniform
from 1 to 256 and sources uniformly random over the 2,048-node window. All
sources are loaded first. The rate counts the edges of the 33rd to the last
destination over the cycles between their headers' acceptance, and the run
takes 40,696 cycles in all. The low-degree run has 900 destinations with
degrees from 8 to 32.

.. list-table:: Destination latency, uncontended, cycles
   :header-rows: 1

   * - Degree
     - 0
     - 1
     - 4
     - 5
     - 255
     - 256
   * - measured
     - 21
     - 41
     - 47
     - 49
     - 549
     - 551
   * - bound, 2d + 44
     - 44
     - 46
     - 52
     - 54
     - 554
     - 556

The gather latency is measured from the memory partition's ports, one
gather alone at a time, from the request to its grant, for both passes.

.. csv-table:: Gather latency, uncontended, cycles
   :header-rows: 1

   "Lane", "Bank 0", "Bank 1", "Bank 2", "Bank 3", "Bank 4", "Bank 5", "Bank 6", "Bank 7"
   "0", "6", "6", "6", "6", "6", "6", "6", "6"
   "1", "6", "6", "6", "6", "6", "6", "6", "6"
   "2", "6", "6", "6", "6", "6", "6", "6", "6"
   "3", "6", "6", "6", "6", "6", "6", "6", "6"
