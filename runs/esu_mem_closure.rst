Memory partition closure with the SRAM supply pads at the floorplan
===================================================================

Run 5 of the first release run drew the SRAM supply pads at the floorplan,
in place of M4 straps that were cut back to the same pads after routing.
The partition then lost 104 ps of setup and 67 ps of hold in sign-off,
although the straps' layout had passed with the same scripts. This record
gives the cause, the fix and the trials between them. The pads now stand
from the floorplan on, and the cut-back after routing is gone.

Cause
-----

Trial A rebuilt commit a4833a2, the state of run 5, with ``make
esu_mem-final``. It reproduces the run: the flow reads -245.7 ps of setup
and -117.6 ps of hold after the clock tree. The worst path after the tree::

    533.0  533.0   clock network delay (propagated)
     16.4  259.8  161.1 1093.7 ^ lane[3].u_west_select._0242_/Y (AO221x1_ASAP7_75t_R)
     20.7  173.4  120.2 1213.9 v rebuffer1999/Y (INVx2_ASAP7_75t_L)
     19.7  282.1  201.6 1415.5 ^ rebuffer1998/Y (INVx1_ASAP7_75t_L)
    409.3 1346.8   clock network delay (propagated)
                   -245.7   slack (VIOLATED)

The launch and capture clocks are 124 ps apart, and small cells drive
single wires of 16 to 20 fF at 260 to 282 ps. Both come from legalization.
The floorplan puts the bank registers, selects and ports into four
placement regions, one for each pin channel. Repair, hold and clock buffers
belong to no region, and the legalizer keeps such cells out of every
region, so they can stand only in the 7.7 um gaps between pairs. In trial
A the legalizer moved cells up to 43 um after placement and up to 155 um
after hold repair. A placement with the 150 ps limit below and the regions
kept was legalized once more with each cell's place recorded before and
after: 4,789 cells, none of them in a region, moved over 20 um, and the 40
largest moves all started at the west edge of the middle gap (x = 164.1
um) and ended in the gap between pairs 0 and 1, up to 108 um away. That
placement read -91.9 ps after legalization against +8.4 ps before it. The
release layout (ce74352) had the same regions, with up to 47 um of
movement, and met timing because its placement left the gaps less full.

No level's constraints limited the data transition, so repair was held
only to the library's 320 ps and left such wires in place.

Fix
---

* The regions steer global placement only and are removed after it
  (flow/lib/gplace.tcl). Repair, hold and clock buffers then stand beside
  their loads in the channels.
* Data pins are held to 150 ps at every corner in every level's
  constraints (specification, Clocks and modes, Transitions).
* Crossbar repeaters may stand up to 90 um apart, a little more than the
  83.46 um between channels. With 80 um every word took a repeater in the
  gap between pairs, and the write register stack in the gap between pairs
  0 and 1 overflowed one M2 gcell edge in the global route.
* The SRAM clock buffers are BUFx24, since the 150 ps limit now holds their
  SRAM clock pins, which a BUFx12f left at up to 147 ps at SS.
* The SRAM supply pads are drawn at the floorplan, and the ECO stage no
  longer cuts straps back.

Trials
------

Each trial is a build of the working tree as described, with ``make
esu_mem-final`` and ``signoff run signoff/esu_mem.toml --only
slack,electrical,clocks`` (trial E also with ir). Setup is at SS and hold
at FF in sign-off. The flow's figures are its own after the tree, and the
displacement is the legalizer's largest move after placement and after the
tree.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Hold buffers after the tree
     - Largest move, um
     - Flow after the tree, setup and hold, ps
     - Sign-off setup and hold, ps
   * - release, ce74352
     - straps, cut back after routing
     - 1,677 + 64 in shift
     - 45.8 and 47.0
     - -65.8 and +4.8
     - +13.8 and +6.1
   * - A, a4833a2 (run 5)
     - pads at the floorplan
     - 2,062 + 1,754 in shift
     - 43.2 and 154.9
     - -245.7 and -117.6
     - -103.8 and -67.4 (run 5)
   * - B
     - A, regions removed after global placement
     - 1,097 + 0
     - 6.9 and 1.3
     - -16.8 and +10.1
     - +24.5 and +10.6
   * - C
     - B, 150 ps data limit
     - 624 + 15
     - 4.6 and 2.6
     - -10.8 and +9.9
     - +29.7 and +11.0, with one M2 edge over in the global route
   * - D
     - C, repeaters up to 90 um apart
     - 687 + 20
     - 7.6 and 10.0
     - -6.0 and +9.7
     - +22.5 and +12.8, SRAM clock pin at 146.8 ps of 150
   * - E
     - D, BUFx24 SRAM clock buffers
     - 744 + 26
     - as D
     - -5.9 and +9.7
     - +18.9 and +12.3, IR 1.12%

Trial E is the committed state. Its worst data transition is an SRAM clock
pin at 130 ps at SS in the flow's own extraction.

Not checked in the trials: DRC, LVS and the other sign-off checks. The
release run of the whole design covers them.
