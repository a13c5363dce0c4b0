Top level against the 150 ps data transition limit
===================================================

The partitions hold their data pins to 150 ps (specification, Clocks and
modes, Transitions). The same limit in the top's constraints was tried five
ways for release 1.0, and none kept the top signed off. Planned repeaters,
with three causes found on the way, then closed it for release 1.1.

The top's own cells stand in the channels between the lanes, the north
channel and the two columns, all about 12 um wide. The egress's read selects
run the 240 um of the east column, and the result and dispatch buses cross
the lanes, where no repeater can stand. The release layout (ce74352), built
without the limit, has 243 pins over 150 ps, up to 177 ps at SS.

Trials
------

Each trial built the top with ``make esu_top-final`` in a copy of the
working tree and, where a layout came out, ran ``signoff run
signoff/esu_top.toml --only slack,electrical``. Trials 1, 2 and 4a used the
partitions of the release; the others used the partitions as committed now.

.. list-table::
   :header-rows: 1

   * - Trial
     - How the limit was applied
     - Result
   * - 1
     - in the constraints, read by every stage
     - Global placement's timing mode repaired every net for 150 ps, which
       added 44% to its estimate of the cell area, and its wire length rose
       from 324,355 um in the release to 401,760 um. -353.3 ps after placement, cells moved up to 97.8 um by
       legalization.
   * - 2
     - global placement against 320 ps, every later stage against 150 ps
     - -120.6 ps after placement. After the tree, hold repair and the
       limit's buffers filled the channels, legalization moved cells up to
       191.6 um, and the flow read -814.3 ps.
   * - 3
     - placement and tree against 320 ps, the route stage's repair against
       150 ps less 15%
     - 1,422 nets over, 1,319 buffers inserted on the global route. -56.9
       ps after routing.
   * - 4a
     - placement and routing against 320 ps, the ECO stage's repair on the
       extracted wires against 150 ps less 15%
     - With the release partitions, sign-off slack and electrical passed.
   * - 4b
     - as 4a
     - With the partitions as committed now, 19 pins over, up to 200.8 ps,
       and setup -5.3 ps into lane 3's dispatch pins. The pins over are
       nets between two of the ECO's new buffers: a buffer meant for a spot
       over a lane is legalized to the channel's edge, which leaves its
       driver a wire across the lane.
   * - 5
     - 4b, and each new buffer whose output still breaks the limit after
       legalization sized up two steps
     - 7 pins over, up to 175.3 ps, and setup -11.8 ps. A variant that ran
       the whole repair a second time on the global route's estimate read
       -79.9 ps.

Sign-off's extraction read up to 12% more slew than the flow's own on the
longest of these nets, which is why trials 3 to 5 kept 15% in hand.

These five trials left the limit out of the top's constraints for release
1.0.

Planned repeaters
-----------------

The trials below followed the cause named by the five above: buffers that
repair places over a lane are legalized to a channel's edge. They were built
in a copy of the working tree from the layouts of the partitions then
committed, with the 150 ps limit in both of the top's constraint files
unless said otherwise, and judged with ``signoff run signoff/esu_top.toml
--only slack,electrical``.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - 6
     - A BUFx6f repeater fixed in every channel strictly between a net's
       driver and its farthest load (1,007 on 590 nets), without the limit
     - -19.3 ps after placement (+35.6 ps in the release). After routing,
       241 nets read over 134 ps (323 in the release), 103 of them driven
       by the lanes' result and credit ports, whose BUFx2 drove up to
       24.9 fF of the top's wire at 218 ps.
   * - 7
     - 6 with the limit
     - Placement found 1,817 pins over and inserted 5,154 buffers, -1,195.5
       ps. The global route overflowed.
   * - 8
     - 7, with the lane's result and credit ports loaded with 30 fF
     - -2.7 ps after placement and +18.7 ps at global route. After the
       tree, hold repair added 1,599 buffers to channels already 94% to
       101% full, legalization moved cells up to 188 um, and routing
       stopped 937 sites short.
   * - 9
     - 8, with the top's scan chains reordered by clock leaf and its
       placement estimating wires at M6
     - 1,869 of the release's 3,295 hold buffers had served hops of the
       egress slices' scan chains between the leaves of the entry gates.
       Placement found 288 pins over in place of 645, most of them at the
       average wire's resistance on wires across a lane. Sign-off slack
       -8.0 ps, on dispatch to lane 3 through five stages, and electrical
       passed.
   * - 10
     - 9 with BUFx12f repeaters in every second channel only, where the
       channel had no loads of the net (381 repeaters)
     - -185.6 ps after the ECO. The write selects then ran over two lanes
       in one stage, and repair strung buffers along them.
   * - 11
     - 9 with LVT repeaters, and each cell counted at its nearest bay
       when the repeaters are planned (970 on 575 nets)
     - Sign-off slack +40.0 ps and hold +15.1 ps, electrical passed, worst
       data transition 136.4 ps at SS. With global placement held to 320
       ps the slack was +68.9 ps, but the flow keeps one limit for all
       stages.
   * - 12
     - 11 with the top's scan pins held by region to their partitions'
       scan pins
     - The global route overflowed by one track at the foot of the channel
       between lanes 0 and 1. The pin placer alone puts them within 6 um
       of their partitions' pins, which the floorplan check now holds.

The first record run with trial 11's flow (commit 439464a) failed the
lane's electrical check. The lane's replay SRAM clock buffer took the cell
of the nearest leaf's driver, a BUFx4 in that build, and drove the SRAM's
clock pins at 200.8 ps. It is a BUFx12f in every build now. The second
(commit 6413294) changed the lane's timing view a little, and the top came
out different:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - 13
     - Record run at 6413294
     - Sign-off structure and equivalence failed on result_valid, which the
       netlist gave to two nets once its port had been moved onto a
       repeater's net. Setup -47.9 ps, on dispatch to lane 3 through five
       stages, after about 440 ps of the ingress's id translation. The
       egress's control registers lay spread over all five bays, -298.1 ps
       at placement.
   * - 14
     - 13 with a port's net renamed to the port, and the dispatch bus on
       BUFx12f repeaters up to two lanes apart
     - -313.6 ps at placement, on the head pointer's paths to the valid
       bits, and the global route overflowed by 2 tracks.
   * - 15
     - 14 with the dispatch bus on BUFx12f in every channel
     - -310.1 ps at placement, and an overflow of 1 track.
   * - 16
     - 14 with the egress's 22 control registers held in the east column
       below the lane row through global placement
     - 803 repeaters on 588 nets. Sign-off slack +14.9 ps and hold +14.7
       ps, electrical, structure and equivalence passed. Flat timing +19.6
       ps setup and +10.9 ps hold in func, +7,499.6 ps and +10.9 ps in
       shift. With the control held, BUFx12f in every channel (trial 15's
       plan, 1,011 repeaters) overflowed the global route by 3 tracks.

Trial 16 is the committed flow (specification, Repeaters at the top). The
lanes' scan chain 0 had been reordered only in part: the trace stopped at a
clock inverter that repair used as a data inverter, 571 flops into its 802.
The trace now passes such inverters and stops the flow unless it reaches
scan_out.
