Release 1.5: the register port's reset cases
=============================================

Release 1.5 mends three reset cases of the register port's crossing between
reg_clk and clk in the released RTL, so both revisions of the base top and
the speed grade 1200's top are laid out again. The partitions of both grades
are release 1.4's byte for byte. The pins and M9 straps of every top equal
the pin table.

Faults
------

Each case follows the Cambrai-ESU interface (Resets) with input that it
allows.

* A read acknowledged before the front end saw rst_n returned the reset value.
  The core's reset cleared its acknowledge at the fifth clk edge under a
  request level that the front end was still answering, so the read gate
  loaded core_read_data again from the sixth edge, up to 0.61 ns before the
  reg_clk edge that took it.
* A request raised in the reg_clk cycle before the first edge after
  reg_rst_n rose was answered without an access. The leftover test read
  reg_req two edges back, one edge too late to reach the last edge before
  the pin rose.
* With both resets, a request level left in the front end by power-up or
  shift was performed once the core left reset, when reg_rst_n fell less
  than about 11 ns before rst_n rose. Only the front end's own reset clears
  that level, up to three reg_clk edges after the pin falls.

Mend
----

The core performs an access only outside both resets: out of its own reset,
and with reg_rst_n high as a new synchronizer on clk
(u_reset.u_front_seen_sync) sees it. It raises its acknowledge only with an
access. The front end's leftover test reads reg_req at the last three
reg_clk edges and takes a request as left over only if it was high at all of
them (commit 31074f8). Revision 2's RTL patch was made again against the
mended files with the same changes.

The new synchronizer has its own constraint in both grades' functional
constraints, the pin's 2.0 ns input delay and one clk period, and its own
reset crossing entry. In shift, each reset pin's synchronizer on the other
clock keeps one shift period as its bound and no hold check (ef5ee97,
9c00d8f). The specification (Clock-domain crossings) derives the margin:
the hold on the core ends two clk edges after reg_rst_n rises, at least
20 ns after it fell, and the front end's request level has left the core's
synchronizer by 16.9 ns, about 5 ns before, and 2 ns before with both of the
pin's wires at their bounds.

Testbench
---------

tb/esu_reg_reset_tb.sv drives the top through its ports only, beside the
locked benches, and counts for coverage and mutants (f6ae847). Its runs
failed on the released RTL and pass on the mended one:

.. list-table::
   :header-rows: 1

   * - Run
     - Released RTL
     - Mended RTL
   * - read_sweep: rst_n falls 6.05 to 22.05 ns after a read of
       OUTPUT_SCALE, in 100 ps steps, with reg_req lowered or held
     - 101 of 322 reads wrong, first ``acknowledged before the reset with
       00000100, expected 00000281``
     - 0 wrong, 246 acknowledged before the reset and 123 again after it
   * - port_release: a read or write raised in each of 10 slots around
       reg_rst_n's rise, at three phases
     - 18 of 60 wrong, first ``read raised -1.05 ns from the pin's rise
       acknowledged with reg_rdata 00000000``
     - 0 wrong
   * - both_resets, seeds 1 and 2: 40 pairs of resets at their minimum
       lengths after random traffic, reg_rst_n falling late in rst_n
     - 15 and 23 pairs wrong, first ``register 0x1 reads 000017b0 after
       both resets``
     - 0 wrong
   * - random_start, seeds 3 and 4: the same from random flop values
     - fails on its first pair
     - 0 wrong

The six runs take 1.0 to 1.5 s together. A second bench written from the
same rules caught all three faults as well and was not committed. The locked
top bench and the window reset bench pass on the mended RTL. The mutation
check's survivors at the top are 16, 29, 94, 96 and 99 (release 1.4.1: 16,
29, 94, 99 and 109). Survivor 16 keeps the front end in SETTLE instead of
IDLE, where it behaves alike.

Layout runs that decided something
----------------------------------

Every run below is the top from its floorplan to sign-off's timing and IR
checks, on release 1.4's partitions. The flow is deterministic at four
threads, so a setting that a run did not change gives the same layout.

.. list-table:: The base grade's top
   :header-rows: 1

   * - Run
     - Setup at SS, hold at FF
     - Other figures
     - Cause found
   * - region pins as released, mended RTL
     - +4.2 ps, +15.7 ps
     - IR 1.672%, 352 pins off the table
     - the mended netlist gives the region constraints other pins, so both
       grades' tops now read the pin table
   * - pin table, chains stitched by their pins, the grade's rail rounds and
       route margin (9c00d8f)
     - -79.8 ps
     - IR 1.518%
     - the route repair with a 20 ps margin went from -257 to -248 ps with
       1,065 buffers and overflowed the incremental route by 3,375 edges
   * - second placement repair, no route margin
     - -181.7 ps
     - placed +75.9 ps (-174.2 before), extracted -42.1 ps, 6 pins over the
       slew limit (274 ps)
     - the ECO's slew buffer on a net of 231 um stood 65 um from it, in the
       full channel between lanes 1 and 2
   * - also LVT ahead of the first repair
     - not signed off
     - placed +77.3 ps, -256.0 ps at the route, extracted -164.1 ps
     - no gain past placement
   * - ECO slew step for scan inputs only
     - -1.4 ps
     - 15 pins over the slew limit, up to 336 ps
     - the ECO's general repair put its buffers 75 um down the full channel
   * - slew margin of 15% at the route (ca470ef)
     - +12.4 ps, +16.7 ps
     - extracted +19.7 ps before the ECO, IR 0.935%, electrical passes
     - the route repair, where cells can still move, fixes the slews that
       the ECO could not place

Two other trials stopped at the global route gate: the pin table with the
released flow otherwise (overflow of 4), and a first repair that keeps the
synthesized logic (overflow of 2).

The speed grade's top on the mended RTL first gave +7.6 ps and failed
sign-off's port-buffer rule on rst_n, which a route repair had left driving
a synchronizer with no buffer between, so the reset pins' nets are now kept
as built from the port buffers on. The base top's three repair settings
then took the grade to -24.4 ps, so it keeps release 1.4.1's settings for
those steps and gives +13.5 ps, +9.9 ps and 1.086% of IR drop.

Revision 2 on the mended base top
---------------------------------

Revision 2's change maps onto the spares of the new base layout with its
equivalence proved (EQUIVALENT against the patched RTL) and [frozen]
passing. Its spare taps were first taken from the nearest free spare to each
driver, and read_id_n's tap stood 20 um on the far side of its driver from
its loads, which saw 171.6 ps. A tap must now stand nearer its loads than the
driver does, which leaves 152.6 ps on read_id_n's two loads, 25 and 47 um
from it, with no free spare buffer within 25 um on the way. Of three other
tap rules, one left 156.4 ps on the same net and two moved the miss to other
nets (157.5 and 166.2 ps), so revision 2's electrical check stays in
signoff/pending.

Record run
----------

The record run went in two clean checkouts of commit cfae0fb side by side,
to finish within the session. ``make signoff SIGNOFF_FLAGS=--record`` built
the base grade, signed off its four levels and passed every own check of
the base grade in 104 minutes. It was then stopped as it started the speed
grade, which ``make signoff-1200 SIGNOFF_FLAGS=--record`` built and signed
off in the second checkout. runs/signoff.csv holds the base grade's figures
from the first and the grade's from the second. From the base grade's
reports::

    SIGNOFF PASS esu_mem: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS esu_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS esu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN esu_top_eco (not signed off): 29 passed; open: electrical; not applicable: antenna, rebuilt, faults, record
    FLAT_TIMING func: setup at SS 17.3 ps, TNS 0.0 ps, hold at FF 10.2 ps
    FLAT_TIMING shift: setup at SS 7318.5 ps, TNS 0.0 ps, hold at FF 10.2 ps
    SCAN_SIM PASS: 35 chains of 25336 flops
    ECO_GATE_SIM PASS: overfill, regs on build/esu_top_eco/final.v
    PINS build/esu_top/final.def PASS: 584 signal pins and 34 supply straps equal constraints/esu_top.pins.csv

``make signoff-1200 SIGNOFF_FLAGS=--record`` exited 0 in 3,796 s::

    SIGNOFF PASS esu_mem_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS esu_lane_1200: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS esu_top_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    FLAT_TIMING func: setup at SS 22.3 ps, TNS 0.0 ps, hold at FF 9.2 ps
    FLAT_TIMING shift: setup at SS 7411.6 ps, TNS 0.0 ps, hold at FF 9.2 ps
    SCAN_PORTS PASS: 71 scan ports, worst func setup 60.0 ps at SS, worst func hold 14.5 ps at FF
    PASS overall    SLVT 22307 of 151383 cells, 14.7%, limit 25%
    HOLD overall, the lane counted four times: 6133

The grade's top has +13.5 ps of setup, +9.9 ps of hold, 1.086% of static
drop and 112.2 mW at TT, against +38.4 ps, +9.7 ps, 1.029% and 112.1 mW in
release 1.4.1, and its result pins have +92.9 to +288.7 ps of setup at SS.

.. list-table:: The base grade's top, release 1.4.1 against release 1.5
   :header-rows: 1

   * - Figure
     - 1.4.1 (layout of release 1.3.1)
     - 1.5 (cfae0fb)
   * - setup at SS, hold at FF
     - +14.0 ps, +11.0 ps
     - +12.4 ps, +16.7 ps
   * - flat timing, func
     - +17.3 ps, +10.2 ps
     - +17.3 ps, +10.2 ps
   * - static drop at the top
     - 1.38%
     - 0.94%
   * - power at TT, sustained workload
     - 98.85 mW
     - 98.66 mW
   * - worst data slew at SS
     - 133.2 ps
     - 132.3 ps
   * - hold buffers at the top
     - 759
     - 848
   * - spare clusters and cells at the top
     - 34, 408
     - 35, 420
   * - revision 2: spares used, nets routed again, worst slew
     - 55, 91, 133.2 ps
     - 52, 89, 152.6 ps (open)

The hand-off, ``make view-check`` and ``make view-check-1200`` ran on a
working build whose final layouts equal the record run's byte for byte.
Revision 1's top view reads at most 2.0 ps optimistic and the partitions'
at most 2.7 ps. Against revision 2, revision 1's view reads 26.0 ps
optimistic at SS on the setup of reg_wdata[1], where flat timing of revision
2 has 2,775.2 ps of setup against 2,800.6 ps in revision 1, so the check
fails there. The grade's views read at most 2.2 ps optimistic at the top's
ports and 2.4 ps at the partitions' pins, and pass.

.ci/run passed on a clean clone of cfae0fb in 1,503 s, side by side with the
record run.

Final layouts
-------------

The partitions of both grades are release 1.4's byte for byte. The pictures
are doc/images/esu_top_final.png and esu_top_1200_final.png.

.. list-table::
   :header-rows: 1

   * - Level
     - final.def
   * - esu_lane
     - fd53f6b7e69100fad5d427a40659fa97bae565180ed100c12dd733754c416b6c
   * - esu_mem
     - 4d7d1e0a29494adebc06169eb7aeb5a22e2c6825c4021e079e894bab0ebaaee9
   * - esu_top
     - 99d69f7e61af3e264f926918cd7178189a8236bd6c6a54819c02eca103585f97
   * - esu_top_eco
     - 46ce5870e0010bdae52dea567e509657b9ce1420580a2b32fc397ba1518f81df
   * - esu_lane_1200
     - 7522d47a86bd3eb97c6d03f5d9a2b368f18870f1d9c53f41a0c821c68d67714d
   * - esu_mem_1200
     - 255b73ce7eee4e332c68c25c9f7bc363104ff12b49299c9bafb6f563335646f5
   * - esu_top_1200
     - dcd280abd6e4ffe2deb54378cbe79e25d3bc2910c189bd6441c82c81f4986b29

Not done
--------

* make release was not run on release 1.5.
* Revision 2's electrical check and its view check stand open in
  signoff/pending. The cause of the 25.4 ps on reg_wdata[1]'s path in
  revision 2 was not found.
* The channel between lanes 1 and 2 of the base top is full, which leaves a
  later metal change little room there.
* The second register reset bench was only run, not committed.
