Release 1.5.1: revision 2 on the mended base top
================================================

Release 1.5.1 maps revision 2 onto release 1.5's base top again, with one
new rule for its spare taps. Revision 1, the partitions and the speed grade
1200 keep release 1.5's layouts, and only revision 2's metal changes.

Misses of release 1.5
---------------------

In release 1.5's record run (cfae0fb) revision 2 missed two checks that it
had passed in release 1.4.1::

    SIGNOFF OPEN esu_top_eco (not signed off): 29 passed; open: electrical; not applicable: antenna, rebuilt, faults, record
        fail slew/func/SS: 3 pins over; worst spare_17_nand2_2/B 0.1526 ns (at most 0.15)

* The three pins were r2_read_id_n's driver, a spare NAND2x1 in the cluster
  at y = 217 um of the west column, and its loads in the clusters at 192 and
  170 um, 25 and 47 um away. The buffer and the XOR2 of its own cluster had
  gone to the taps of nets that came first, and no other lay within 25 um,
  so the net had no tap.
* Revision 1's top view read revision 2's setup at reg_wdata[1] 26.0 ps
  optimistic at SS. The path runs from the pin through its port buffer
  input8876 (HB1xp67) and the hold buffer hold13111 to
  u_reg_front.held_write_data[1]. The port buffer's wire is the same in
  both revisions, but in revision 2 r2_write_bit3 and r2_tap_10 ran beside
  its 16 um segment on M5 and added 1.93 fF of coupling to its 1.73 fF. The
  port buffer's delay grew from 45.7 to 59.9 ps and its slew from 54.3 to
  85.7 ps, and the hold buffer's delay from 59.3 to 70.2 ps, 25.4 ps in
  all. The change's wires in the register front end's corner pass the port
  nets of reg_wdata, and 5 of the 16 port buffers of its read bits are
  HB1xp67 hold buffers.

Mend
----

Where no spare stands beside the driver of one of the change's own nets,
its tap now goes to the free spare buffer or XOR2 that splits the net into
its two shortest branches, if both are shorter than the net (8fa7aa6).
r2_read_id_n takes the XOR2 of the cluster at 192 um, 32 um from its driver
and 30 um from its far load. Four other own nets get split taps as well,
and read_bit0_n loses the buffer beside its driver to one of them. From the
mapping's log::

    eco: tap_5                    BUFx2_ASAP7_75t_R      on spare_22_buf_1         29.2 um from the driver of r2_status_overfill_value, 2 loads
    eco: tap_6                    XOR2x1_ASAP7_75t_R     on spare_22_xor2_1        32.5 um from the driver of r2_read_id_n, 2 loads
    eco: 54 spares used, 91 nets routed again
    eco: 0 violations

The new routes no longer run beside the port buffer's wire of reg_wdata[1],
which has 1.80 fF in revision 2, with 0.10 fF of coupling to a net of
revision 1 as in revision 1. No rule keeps the change's wires off the
weakly driven port nets, so the view's margin against revision 2 depends
on the router and is held by ``make view-check`` alone.

Runs that decided something
---------------------------

Each run is revision 2's mapping and route on the same base top, then
sign-off's electrical check and ``make view-check`` on a working build.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst data slew at SS
     - Revision 1's view against revision 2
     - Result
   * - release 1.5 (cfae0fb)
     - 152.6 ps, 3 pins over
     - 26.0 ps optimistic, reg_wdata[1] setup
     - both checks fail
   * - gates moved or exchanged between spares while a wire cost falls,
       longer nets costing more (not committed)
     - 163.8 ps, 3 pins over
     - not run
     - 25 moves in 3 rounds. The register side's 23 gates fill the clusters
       at 237, 217 and 192 um, and address_status then ran 68 um through
       an XOR2 to the cluster at 170 um
   * - split taps (8fa7aa6)
     - 132.3 ps, a pin of the base layout
     - 9.1 ps optimistic, edge_data[29] setup
     - both pass, setup +10.5 ps and hold +16.7 ps in sign-off
   * - split taps and twice the spacing on every rerouted signal net (not
       committed)
     - 132.3 ps
     - 8.7 ps optimistic, reg_wdata[1] setup
     - the route took 6 iterations from 175 violations to 0, setup +11.2
       ps and hold +16.7 ps. held_write's output net, which the change
       reads and which is routed again whole, then ran beside the port
       buffer's wire of reg_wdata[1] with 0.48 fF. The worst port moved and
       gained 0.4 ps, so the rule was left out

Record run
----------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
8fa7aa6, built and signed off both grades and passed every own check of
both, and exited 0 in 127 minutes. Every level but revision 2
rebuilt release 1.5's final layout byte for byte, and revision 2's equals
the working build's that the runs above judged. From its reports::

    SIGNOFF PASS esu_mem: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS esu_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS esu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS esu_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    FLAT_TIMING func: setup at SS 17.3 ps, TNS 0.0 ps, hold at FF 10.2 ps
    FLAT_TIMING shift: setup at SS 7318.3 ps, TNS 0.0 ps, hold at FF 10.2 ps
    SCAN_SIM PASS: 35 chains of 25338 flops
    ECO_GATE_SIM PASS: overfill, regs on build/esu_top_eco/final.v
    PINS build/esu_top_eco/final.def PASS: 584 signal pins and 34 supply straps equal constraints/esu_top.pins.csv
    SIGNOFF PASS esu_mem_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS esu_lane_1200: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS esu_top_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The flat timing and scan lines are revision 2's. Revision 1's are release
1.5's (flat +17.3 ps and +10.2 ps in func, +7,318.5 ps of setup in shift,
35 chains of 25,336 flops).

Revision 2's worst setup path is revision 1's own, from
u_ingress.beat_payload[32] to u_lane3/dsp_data[31], at +10.5 ps against
+12.4 ps in revision 1 and +11.4 ps in release 1.5. The path has no cell or
wire of the change. In the open timer its launch clock arrives 0.3 ps later
in revision 2 and its data 0.1 ps later, and the rest of sign-off's 1.9 ps
was not traced.

.. list-table:: Revision 2, release 1.5 against release 1.5.1
   :header-rows: 1

   * - Figure
     - 1.5 (cfae0fb)
     - 1.5.1 (8fa7aa6)
   * - sign-off
     - SIGNOFF OPEN, electrical
     - SIGNOFF PASS
   * - setup at SS, hold at FF
     - +11.4 ps, +16.7 ps
     - +10.5 ps, +16.7 ps
   * - worst data slew at SS
     - 152.6 ps, 3 pins over
     - 132.3 ps, a pin of the base layout
   * - spares used, taps among them, nets routed again
     - 52, 11, 89
     - 54, 13, 91
   * - revision 1's top view against revision 2, worst port
     - 26.0 ps optimistic, reg_wdata[1] setup at SS
     - 9.1 ps optimistic, edge_data[29] setup at SS
   * - static drop, power at TT
     - 0.94%, 98.67 mW
     - 0.94%, 98.67 mW

``make handoff``, ``make view-check`` and ``make view-check-1200`` then ran
on the record run's build and passed in 6 minutes::

    VIEW_CHECK revision 2, func, edge_* setup: SS +9.1 ps (edge_data[29]) FF +3.9 ps (edge_data[29])
    VIEW_CHECK revision 2, func, reg_* setup: SS +2.7 ps (reg_wdata[4]) FF +1.3 ps (reg_wdata[4])
    VIEW_CHECK PASS: no check reads more than 18.75 ps optimistic in the view, and the view has no arc on rst_n, reg_rst_n

In release 1.5 the edge stream's largest figure against revision 2 had been
+17.8 ps (edge_data[23] setup at SS), near the bar as well. Revision 1's
tables and those of the speed grade equal release 1.5's. ``make
integration-figures`` and ``make integration-figures-1200`` ran on the same
build with ``BUILD_COMMIT=8fa7aa6``, and the integration notes take their
tables. .ci/run passed on a clean clone of 8fa7aa6 in 1,121 s, side by side
with the record run.

Final layouts
-------------

Every level but revision 2 has release 1.5's final.def, and the layout
pictures are release 1.5's.

.. list-table::
   :header-rows: 1

   * - Level
     - final.def
   * - esu_top_eco
     - df58b5f7e869a1dc7c5dd964f1b6b13f30cecfb8797dda7b06025b7d1d0ac69d
   * - esu_top
     - 99d69f7e61af3e264f926918cd7178189a8236bd6c6a54819c02eca103585f97
   * - esu_top_1200
     - dcd280abd6e4ffe2deb54378cbe79e25d3bc2910c189bd6441c82c81f4986b29

Not done
--------

* make release was not run on release 1.5.1.
* No rule keeps the change's wires off the weakly driven port nets of
  revision 1. The view's margin against revision 2 rests on where the
  router puts them, and make view-check is its only test.
* The other 1.9 ps of revision 2's worst setup path, a path of revision 1
  that the change does not touch, were not traced.
* The exchange mapping and the double spacing were tried on a working build
  and not committed.
