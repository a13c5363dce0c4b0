Sign-off of the closure changes from a clean checkout
=====================================================

``make signoff SIGNOFF_FLAGS=--record`` was run on a fresh clone of commit
64c033c, with the locked limits beside it (the outline among the top's
goals) and an empty build folder. It passed at every level, every own check
passed, and make ended with status 0 after 2,693 s (45 min). The figures
are in runs/signoff.csv.

The commit holds the memory partition with its SRAM supply pads drawn at
the floorplan and no cut-back after routing, the 150 ps data transition
limit in both partitions, the channel regions removed after global
placement (runs/esu_mem_closure.rst), the equivalence proofs of all three
levels among the own checks, and the top's abstract with M8 blocked.

Verdicts
--------

::

    SIGNOFF PASS esu_mem: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS esu_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS esu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    equivalence of esu_lane: EQUIVALENT, exit 0
    equivalence of esu_mem: EQUIVALENT, exit 0
    equivalence of esu_top: EQUIVALENT, exit 0
    FLAT_TIMING func: setup at SS 18.1 ps, TNS 0.0 ps, hold at FF 11.3 ps
    FLAT_TIMING shift: setup at SS 7415.2 ps, TNS 0.0 ps, hold at FF 11.3 ps
    SCAN_SIM PASS: 35 chains of 25333 flops
    RESET_SIM PASS
    FLOORPLAN esu_lane PASS
    FLOORPLAN esu_mem PASS
    FLOORPLAN esu_top PASS
    PASS overall    SLVT 0 of 154073 cells, 0.0%, limit 25%

Before and after
----------------

Before is the release run at ce74352 (runs/signoff_release.rst, run 6).
Hold buffers are the cells named as such in each level's final netlist.
Cells leave out taps, fill and SRAMs.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS, ps
     - Hold at FF, ps
     - IR drop
     - Cells
     - Hold buffers
   * - esu_lane, before
     - +24.6
     - +11.6
     - 0.87%
     - 26,722
     - 1,004
   * - esu_lane, after
     - +24.1
     - +11.0
     - 1.16%
     - 28,403
     - 1,025
   * - esu_mem, before
     - +13.8
     - +6.1
     - 1.05%
     - 21,087
     - 2,650
   * - esu_mem, after
     - +18.9
     - +12.3
     - 1.12%
     - 21,145
     - 1,887
   * - esu_top, before
     - +77.4
     - +10.8
     - 1.41%
     - 19,927
     - 3,752
   * - esu_top, after
     - +78.9
     - +12.6
     - 1.40%
     - 19,316
     - 3,295
   * - flat, before
     - +20.5
     - +9.9
     -
     - 147,902
     -
   * - flat, after
     - +18.1
     - +11.3
     -
     - 154,073
     -

The lane grew by 1,681 cells (6%) and its IR drop by 0.29 points, both for
the 150 ps limit. The top's goals hold the die at 360 by 240 um and 86,400
um². The top's worst data transition is 236.9 ps at SS against the library's
320 ps (runs/esu_top_transition.rst).

Not checked
-----------

The DRC deck ran on 36 of the lane's 80 windows, 96 of the memory
partition's 476 and 173 of the top's 864. Paths through the SRAMs are
estimates from their typical views with a 10% derate.
