Memory partition, clock tree to sign-off
========================================

The memory partition was taken from its placed database through the clock
tree, global and detailed routing, an ECO on the extracted route, fill and
the GDS merge with ``make esu_mem-final``. The full sign-off
(``signoff run signoff/esu_mem.toml -j 4 --record``) passes all 28 checks
that apply, and its figures are recorded in runs/signoff.csv. The layout is
the one built at commit e20c153, every stage from synthesis on. Rebuilding it
gives the same DEF, netlist and GDS bit for bit.

Stages
------

Setup is at SS and hold is the worst of SS and FF, as the layout tool reports
them after each stage's repair. Cells leave out taps, fill and the 16 SRAMs.

.. list-table::
   :header-rows: 1

   * - Stage
     - Parasitics
     - Setup WNS, ps
     - TNS, ps
     - Hold WNS, ps
     - Cells
     - Area, um²
   * - placement, ideal clocks
     - placement estimate
     - +18.3
     - 0
     - -6.7
     - 17,081
     - 2,299
   * - global route, ideal clocks
     - global route
     - +48.7
     - 0
     - -6.7
     - 17,081
     - 2,299
   * - clock tree and its repair
     - placement estimate
     - -59.0
     - -792.8
     - +5.0
     - 19,469
     - 2,537
   * - detailed route
     - extracted
     - -19.6
     - -30.2
     - -13.8
     - 19,981
     - 2,581
   * - ECO and final
     - extracted
     - +2.9
     - 0
     - +9.9
     - 20,895
     - 2,662
   * - sign-off
     - extracted afresh
     - +4.3
     - 0
     - +8.0
     - 20,895
     - 2,662

The final layout has 44.3% utilization, 559,826 um of signal wire and
236,504 vias, with no router violation and no DRC marker. The clock tree
has 449 buffers, of which 246 are delay buffers that balance its leaves, and
a mean latency of 350 ps at SS and 196 ps at FF.

From the sign-off report, with the notes left out::

    PASS  lock         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  design       14 of 14 items passed
    PASS  grid         7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  crossings    2 of 2 items passed
    PASS  rtl          6 of 6 items passed
    PASS  bench        14 of 14 items passed
    PASS  equiv        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  power        3 of 3 items passed
    PASS  routing      5 of 5 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       10 of 10 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          20 of 20 items passed
    PASS  macros       11 of 11 items passed
    PASS  coverage     3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        2 of 2 items passed
    N/A   antenna      the kit has no antenna rules
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS esu_mem: 28 passed; not applicable: frozen, antenna, rebuilt,
      levels, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Value
   * - setup slack, func at SS
     - +4.3 ps
   * - hold slack, worst of all modes and corners
     - +8.0 ps (func and shift at FF)
   * - registers on port paths, farthest from the mean arrival
     - 39.7 ps (at most 46.9)
   * - clock skew, clock latency at SS
     - 74.1 ps, 350 ps
   * - clock slew at the register pins, TT
     - 41.0 ps at most (at most 60)
   * - static drop
     - 1.44%, 10.1 mV (at most 1.5%)
   * - power at TT, of which SRAMs
     - 103.5 mW, 100.0 mW
   * - DRC markers, router violations
     - 0, 0
   * - mutants caught
     - 90%, with three survivors noted in the report

Clock tree
----------

The SRAM clock pins are taken off the clock net before the tree is built,
so that the builder does not give them a macro tree of their own. Each
bank's two SRAMs then get a buffer whose input is the net on the path to the
bank's request registers that puts them closest to 40 ps ahead of those
registers at FF on the placement estimate, as the plan asks. Hung straight on a tree net, the two 25 fF
pins slowed that whole branch by 40 to 60 ps. The buffer stands under the
nearest M7 strap beside that net's driver, so that the branch gains one pin
and no wire.

The builder's own tree reported 75 to 108 ps of skew, and its leaves,
mostly whole groups behind a clock gate, sat up to 80 ps apart at SS while
the registers of one leaf lay within a few ps. Sign-off holds every register
on a port path within 47 ps of the mean, and the first full run failed that
by 1.4 ps. Each leaf more than 40 ps ahead of the latest now gets delay
buffers in front of its driver, or in front of its clock gate where the
whole group is early. Padding to the latest tenth instead added 75 ps of
latency, and with it 7 ps more OCV on every port path. After the route the
ECO moves any leaf more than 35 ps late at SS up one level, which
placement estimates cannot foresee (two leaves of lane port registers in the
final layout, which came about 50 ps late). Leaves hold at most 16 registers within 15 um, because the bit
slices spread each response register group over the channel height and
larger leaves left 70 ps of TT slew at their far end.

Two steps had to move. Port buffers put in before the tree led the builder
to cluster leaves on wires that it priced far below the estimate, and the
registers came 200 ps apart, so they go in after it. The repairs after the
tree resized the clock buffers and swapped their threshold for setup, so
the tree is now held with dont_touch from the clock tree stage on.

Hold
----

The plan's design review (R9) asked for the hold-buffer count after the
tree of the memory partition. The final layout has 2,608 hold buffers. The
repair after the tree put in 1,640, the scan mode 73 and the extracted route
908, and later repairs took a few out again. By the end that they guard:

.. list-table::
   :header-rows: 1

   * - Ends
     - Hold buffers
   * - bank data registers, from the SRAM outputs
     - 823
   * - write input and write data registers
     - 702
   * - scan inputs
     - 639
   * - lane port registers
     - 202
   * - other logic
     - 130
   * - SRAM inputs
     - 107

Only 107 guard the 1,696 SRAM inputs, so the early SRAM clock does what the
plan meant it to there. It costs as much on the other side. The SRAM models
have one typical clock-to-output of 218 ps at every corner, while the tree
is about 1.8 times slower at SS than at FF. The SRAMs of banks 2 and 5 hang
on the root net, 40 ps ahead of their request registers at FF when the
tree is built but 230 ps ahead of their bank data registers at SS in the
final layout, which that delay no longer covers. The write and lane port
registers take input delays with a minimum of 0. An earlier build also
repaired hold on the global route's estimate, which took 2,559 buffers where
the extracted route then showed 116 ps to spare, so hold is now repaired
after the tree and on extracted wires only.

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Failed
     - Cause and fix
   * - 1, builder's tree
     - gatesim, equiv, rtl, structure, crossings, power, ir, parasitics:
       a cell and a net both named sram_clock_0; drc: 16,776 V6.S.1-2-3
       markers; slack: -34.0 ps; clocks: port skew 48.2 ps, TT clock slew
       70.6 ps at 66 pins; electrical: scan_en slew 359 ps at 27 pins, 20
       ports without a buffer
     - buffers named apart; V6 cuts of the core grid 80 nm apart; scan_en
       tree repaired in the ECO with its case lifted; ports buffered after
       the tree; leaves balanced
   * - 2
     - ir: 2.62% at the term SRAMs; slack: -37.3 ps, wr_valid into the write
       input register's clock gate
     - M6 supply stripes over the SRAMs every 10 um in place of 20, and V6
       cuts there 80 nm apart (see the placement record for the route)
   * - 3
     - slack: -0.46 ps, wr_data[107]; clocks: port skew 55.0 ps, TT slew 70.1
       ps; electrical: wr_node[2] without a buffer after repair
     - smaller leaves; balance to within 40 ps of the latest leaf; ECO moves
       late leaves up, delays the write input gate by one buffer, buffers
       bare ports again and keeps 5 ps of setup in hand
   * - 4
     - ir: 2.17% at an SRAM clock buffer
     - SRAM clock buffers under an M7 strap. Each draws 60 uA, and 4 um of
       18 nm M1 and M2 rails to the nearest via stack cost 15 mV
   * - 5, final
     - none
     -

The write input register's clock gate takes wr_valid straight from the
port. Its latch needs 80 to 120 ps of setup, and its clock runs well ahead
of the registers that it gates, so the path missed by 30 to 40 ps (runs 1
and 2) until the gate was clocked later. Holding the write registers beside
their SRAM data pins in the gap between pairs 0 and 1 took the gate's clock
from 250 to 200 ps ahead of the reference register at SS. The ECO gives it
one delay buffer when its enable misses, which leaves 2.9 ps, and the write
input registers then lie 35 ps after the mean at SS. Holding the input
register at the west edge beside its pins as well overflowed the global
route by 2 tracks and was not kept.

Not checked
-----------

Setup at SS has 4.3 ps to spare and the drop 1.44% against 1.5%, so a small
change of the netlist or grid can tip either. The worst drop, on VSS, is at
the root clock buffer in the gap between pairs 1 and 2, which stands 5 um
from the nearest via stack as the SRAM clock buffers did. Putting it under
a strap as well should give margin, but it moves the tree, and it was not
tried on the signed-off layout. Run to run, changes that touch
the placement moved the final setup slack by up to 15 ps. The SRAM timing
and power are the kit's typical estimates, and the drop counts each SRAM at
the power in signoff/esu_mem.limits.toml. The hold buffers between SRAMs and
bank data registers could be saved by hanging the SRAMs no higher than 120
ps ahead at SS. A first try at that lost 28 ps of setup and added shift-mode
hold buffers, and it was not kept. The top's flat timing across the
partition boundary has not been run, and the partition's abstract and
timing views have not been rewritten from this final database in this work.
