Top level against the 150 ps data transition limit
===================================================

The partitions hold their data pins to 150 ps (specification, Clocks and
modes, Transitions). The same limit in the top's constraints was tried five
ways, and none kept the top signed off. The top is held to the library's
320 ps only, and this stays open.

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

What would close it: repeaters planned for the buses that cross the lanes,
in the channels at the lane pitch of 86.976 um, and a buffer tree for the
egress's read selects along the east column, both placed by script before
global placement, as the memory partition's crossbar is. This was not tried.
