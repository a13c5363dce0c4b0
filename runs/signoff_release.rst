Whole sign-off from a clean checkout
====================================

``make signoff SIGNOFF_FLAGS=--record`` was run on a fresh clone of the
repository, with the locked limits beside it and an empty build folder. It
synthesizes and lays out the lane and the memory partition side by side,
writes their views, signs both off while the top is built, then signs off
the top and runs the own checks (flat timing, scan shift simulation,
four-state reset simulation, floorplan targets and SLVT share). The sixth
run passed. Each of the five before it found faults that the levels' earlier
runs, which signed off their own builds, had not shown.

Run 1, commit 4f8fd16
---------------------

The lane's layout came out byte for byte as before and passed. The top
passed every check but levels, with no DRC marker outside the rules that
stock blocks break. The V6 spacing, M7 width and M4 width markers of the
earlier top run were gone. The memory partition failed three checks::

    fail setup/func/SS: -0.005397 ns (at least 0), wr_valid to u_write_input_gate.u_cell/ENA
    fail drop/VDD: 1.6126 % (at most 1.5), 11.3 mV at sram_clock_buffer_0 (81.27, 93.15)
    fail rule/M4.AUX.3: 36 of 'M4 may not bend' at (146.48, 131.38) in esu_mem ...

The M4 pads that had cleared the M4 width rule at the top changed the global
placement, and with it the clock tree. The first two faults follow from
that, and the third from the pads themselves:

- The write input register's clock gate takes wr_valid straight from the
  port with 590 ps of input delay, and its latch needs about 60 ps of setup
  ahead of a clock pin that runs early in the tree. The ECO's delay buffer
  on the gate's clock left +2.1 ps in the flow's extraction and -5.4 ps in
  sign-off's.
- Two SRAM clock buffers (BUFx12f) were legalized into one spot at the end
  of a row, 3 um from the M7 strap whose stacks feed the rails.
- Sign-off draws the SRAMs' LEF pins at this level, so each 120 nm pad
  crossed a 96 nm pin and bent the metal. At the top the pins are not
  drawn, which is why the pads were needed there.

``make flat-timing`` failed because nothing had extracted the top's final
layout.

Fixes: the write port's input delay is 500 ps (the load stage is 12 um
away, specification, Partition port budgets), each SRAM clock buffer is held
on free sites under the middle of its strap, the M4 pads became straps 120
nm tall along the whole length of each SRAM supply pin, and flat timing
depends on every level's parasitics.

Run 2, commit 4d515fc
---------------------

The memory partition failed sdc alone, since its sign-off configuration
still held every input to 590 ps::

    fail input_delay/func: wr_data[0], wr_data[100], wr_data[101] and 201 more: [0, 0.5] ns against the mean clock arrival at SS (min at most 0, max at least 0.59)

The configuration now names 500 ps for the write port and 590 ps for every
other port, as the specification does. The run was stopped there.

Run 3, commit 16f46e3
---------------------

The lane and the memory partition passed. The top failed electrical::

    fail slew/func/SS: 13 pins over; worst u_mem/scan_en 0.365 ns (at most 0.3043), u_egress.g_entry[0].entry_stored[15]$_DFF_P_/SE 0.365 ns (at most 0.32)

scan_en is constant in both modes, so repair at the tree and in the ECO
passed over its nets. Its tree had a fifth of the slew limit in hand at
placement, and the routed wires took that and more. The top's ECO now lifts
the case analysis for one repair of slew and load on the extracted wires,
which resized two cells and added two buffers. On that layout electrical
passed, with +16.0 ps of setup and +13.9 ps of hold in sign-off.

Run 4, commit f067f06
---------------------

The lane and the memory partition passed again, and the top passed every
check up to the gate simulation. A DRC run of the same top layout beside it
(``--only drc``) failed one rule::

    fail rule/M4.S.2: 202 of 'Min. horizontal spacing between M4 : 40nm' at (324.36, 106.72) in esu_top ...

The straps along the SRAM supply pins start where the pins start, 24 nm from
the end of each route into a signal pin beside them. The partition's own run
does not judge metal inside an SRAM, and the top's does. The M4 width rule
only forbids an even multiple of the least width on a piece under 481 nm
wide, so each via now gets a pad 520 nm wide at the pin's own height, inside
the pin. With the kit's deck run on the partition's GDS alone for the M4
rules, with the SRAM pins drawn in and without them, no marker remained
outside the rules that stock blocks break. The run was stopped.

Run 5, commit a4833a2
---------------------

The memory partition failed slack, 40 setup and 66 hold endpoints::

    fail setup/func/SS: -0.10376 ns (at least 0), gather_req_node[12] to lane[1].u_port.retry_bank[2]$_DFF_P_/D
    fail hold/func/SS: -0.067355 ns (at least 0), bank[5].u_bank.u_feature.u_macro/rd_out[16] to bank[5].u_bank.feature_data[16]$_DFF_P_/D

The pads changed the global placement once more, and the flow's timing
after the clock tree read -245.7 ps (-31.2 ps at the end), with chains of
small repair inverters at 260 to 280 ps of slew on the west select of lane
3. The straps' layout of runs 3 and 4 had met timing with the same scripts.
So the straps stand again through placement and routing, and the ECO stage
cuts them back to the same pads after the route. The clock tree then came
out as in runs 3 and 4, bank by bank, and the flow reads +5.8 ps of setup
and +9.9 ps of hold on the final layout. The run was stopped.

Run 6, commit ce74352
---------------------

Every level passed, and so did the own checks, and ``make signoff`` ended
with status 0. The top's run found both partitions' runs on the same GDS
and RTL::

    SIGNOFF PASS esu_mem: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS esu_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    PASS  levels       2 of 2 items passed, 0 s
    SIGNOFF PASS esu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    FLAT_TIMING func: setup at SS 20.5 ps, TNS 0.0 ps, hold at FF 9.9 ps
    FLAT_TIMING shift: setup at SS 7358.1 ps, TNS 0.0 ps, hold at FF 9.9 ps
    SCAN_SIM PASS: 35 chains of 25333 flops
    RESET_SIM PASS
    PASS overall    SLVT 0 of 147902 cells, 0.0%, limit 25%

The top's timing in sign-off rests on the partitions' timing views, and
the flat run on every level's netlist and parasitics. The deck ran on 96 of
476 windows in the memory partition and 173 of 864 at the top. ``make
handoff`` then collected the views of all three levels from the same build.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
     - Setup at SS, ps
     - Hold at FF, ps
     - IR drop
     - Cells
     - Failed checks
   * - esu_lane
     - 1, 3
     - PASS
     - +24.6
     - +11.6
     - 0.87%
     - 26,722
     - none
   * - esu_mem
     - 1
     - FAIL
     - -5.4
     - +7.1
     - 1.61%
     - 22,171
     - slack, ir, drc
   * - esu_mem
     - 3
     - PASS
     - +13.8
     - +6.0
     - 1.02%
     - 21,087
     - none
   * - esu_top
     - 1
     - FAIL
     - +59.1
     - +8.4
     - 1.41%
     - 20,393
     - levels
   * - esu_lane
     - 6
     - PASS
     - +24.6
     - +11.6
     - 0.87%
     - 26,722
     - none
   * - esu_mem
     - 6
     - PASS
     - +13.8
     - +6.1
     - 1.05%
     - 21,087
     - none
   * - esu_top
     - 6
     - PASS
     - +77.4
     - +10.8
     - 1.41%
     - 19,927
     - none

Cells are placed cells without taps, fill and SRAMs, from sign-off.
