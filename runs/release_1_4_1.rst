Release 1.4.1: one pin table for the top
========================================

Release 1.4.1 freezes the top's pins and M9 supply straps in one table,
constraints/esu_top.pins.csv, and lays the speed grade 1200's top
(esu_top_1200) out again on it (specification, Floorplan, Pin table). The
base grade, revision 2 and the grade's partitions are release 1.4's, byte
for byte. The RTL, the reference model, the benches, the cycle figures and
the outlines do not change.

Pins of release 1.4, compared
-----------------------------

Before any change, the final layouts of release 1.4's record run (commit
6d771e5) were compared pin by pin with ``scripts/pin_table.py compare``.
Every pin kept its side and layer, and the 34 supply straps were equal, but
385 of the 584 signal pins of the grade's top stood elsewhere on their edge.
The largest move of a pin's centre in each group that moved:

.. list-table::
   :header-rows: 1

   * - Ports
     - Pins
     - Moved
     - Largest move, um
     - Pin
   * - reg_write
     - 1
     - 1
     - 28.608
     - reg_write
   * - reg_addr
     - 4
     - 4
     - 28.320
     - reg_addr[1]
   * - reg_rdata
     - 32
     - 30
     - 28.224
     - reg_rdata[14]
   * - reg_wdata
     - 32
     - 16
     - 24.384
     - reg_wdata[9]
   * - reg_ack
     - 1
     - 1
     - 9.312
     - reg_ack
   * - reg_rst_n
     - 1
     - 1
     - 9.024
     - reg_rst_n
   * - edge_data
     - 96
     - 87
     - 6.336
     - edge_data[13]
   * - reg_req
     - 1
     - 1
     - 5.952
     - reg_req
   * - reg_clk
     - 1
     - 1
     - 5.856
     - reg_clk
   * - scan_en
     - 1
     - 1
     - 3.072
     - scan_en
   * - load_valid, load_ready
     - 2
     - 2
     - 2.496
     - both
   * - scan_out
     - 35
     - 6
     - 2.304
     - scan_out[32]
   * - edge_ready
     - 1
     - 1
     - 2.112
     - edge_ready
   * - edge_valid
     - 1
     - 1
     - 1.056
     - edge_valid
   * - result_data
     - 144
     - 138
     - 1.056
     - result_data[9]
   * - rst_n
     - 1
     - 1
     - 0.288
     - rst_n
   * - load_data
     - 192
     - 93
     - 0.192
     - load_data[78]

clk, scan_in, result_valid and result_ready did not move. The top's own
scan ports that moved are scan_out[29] to scan_out[34], each by 1.728 to
2.304 um along the north edge, from about 156 um to about 158 um. The
single pins moved at most 28.6 um, less than the 60.3 um that the group
spans of reg_addr allowed (design review P3).

The pin table
-------------

``scripts/pin_table.py generate`` wrote the table from release 1.3.1's
final layout of the base top (commit dd1716d). It refuses any file whose
SHA-256 is not that layout's,
3ca6e75a426c0d4cf4208a948df57b1c9f9601a6b8d9c87fc974ae8f77beafcd, which the
table's header gives. The table holds 584 signal and clock pins and 34 M9 straps. make
pin-table-check generates it again and compares it byte for byte, and make
pin-check holds each top's final layout to it. Their selftests see the
generator refuse the grade's layout and a copy of the base layout with one
digit changed, and the check fail on a moved pin, a pin on another layer, a
missing pin, an extra VDD strap and a pin line that it does not read.

Runs of the grade's top that decided something
----------------------------------------------

Each run below is the grade's top from its floorplan to sign-off's timing,
IR and power checks, on release 1.4's partitions.

**Pins from the table alone.** With the table's pins and release 1.4's
clock and route settings, placement read +66.6 ps against +54.9 in release
1.4, and sign-off gave +17.5 ps of setup and +9.7 ps of hold, but failed IR
and the slew limit::

    fail drop/VSS: 1.5883 % (at most 1.5), 11.1 mV at clkbuf_leaf_12_clk (96.39, 183.6)
    fail slew/func/SS: 3 pins over; worst load_slew13435/A 0.1665 ns (at most 0.15)

Six clock buffers stood on one rail in channel 0, though the flow moves a
buffer off a rail with more than two. The legalizer had put the moved
buffers back, since the rows that they were sent to were full near the
strap pair. Clock buffers now move to free sites of rows with room, up to
80 rows away, in rounds, and the buffers on rails with room are held while
the others move again.

**Buffers spread.** The drop fell to 1.03%, but setup fell to -7.8 ps::

    fail setup/func/SS: -0.007839 ns (at least 0), u_lane0/out_valid to u_egress.g_entry[1].u_entry_gate.u_cell_column2/ENA; 4 of 7555 endpoints miss

The other near misses were the dispatch bus to lane 3 and the results from
lane 0, which the global route's repair had left at +1.1 ps and detailed
routing made worse. The route's repair now keeps 20 ps of setup in hand
(commit 8742861): +32.7 ps of setup, +14.2 ps of hold, 1.03% of drop.

**Hold trim.** One ECO stopped with STA-0104 (the pin was deleted), since
the hold trim walked paths found before an earlier trim had taken cells out
of them. Each endpoint's path is now found again before its trim.

**Root buffers.** Two rail segments below the channel heads still held
three clock buffers. The move had sent the root's buffers to a row above
the die, and the legalizer put them back. Moves now go only to rows of the
same segment (commit 8a9bee3): at most two clock buffers on any rail
segment, +38.4 ps of setup, +9.7 ps of hold, 1.03% of drop and 112.1 mW.

Clock trunk
-----------

The designed trunk (specification, Speed grade 1200, Clock tree) was built
at commit 28a46e0 and taken out at fa333f3. Both trees were built on the
same placement and measured after the tree with make
esu_top_1200-clock-figures, one session a corner, and at sign-off. The tree
builder's column is the record run's build (commit cf8339b); commit 8a9bee3
gave the same layout and figures.

.. list-table::
   :header-rows: 1

   * - After the tree
     - Tree builder (cf8339b)
     - Designed trunk (28a46e0)
   * - mean insertion at the top's 2,939 registers, SS
     - 502.1 ps
     - 512.8 ps
   * - the top's registers, SS
     - 486.3 to 515.5 ps
     - 476.8 to 547.5 ps
   * - mean insertion and spread, FF
     - 272.2 ps, 261.7 to 283.3
     - 279.0 ps, 254.4 to 304.3
   * - lane clk pins, SS
     - 227.0 to 237.6 ps
     - 245.9 to 251.6 ps
   * - memory partition clk pin, SS
     - 202.0 ps
     - 206.7 ps
   * - port registers, largest distance from the mean, SS and FF
     - 15.1 and 10.5 ps
     - 36.0 and 24.6 ps
   * - worst setup after the tree, SS
     - +30.2 ps
     - -0.6 ps
   * - load port setup after the tree, SS
     - +38.4 ps
     - +16.7 ps
   * - clock buffers on one rail segment, at most
     - 2
     - 24

.. list-table::
   :header-rows: 1

   * - At sign-off
     - Tree builder (cf8339b)
     - Designed trunk (28a46e0)
   * - setup at SS, hold at FF
     - +38.4 ps, +9.7 ps
     - -0.9 ps, -11.0 ps
   * - load port, setup at SS and hold at FF
     - +42.5 ps, +10.3 ps
     - +27.1 ps, +13.3 ps
   * - static drop at the top
     - 1.03%
     - 1.32%
   * - data slew over 150 ps
     - none
     - 2 pins, 166.5 ps at worst

The trunk's branches before padding ran from 151.6 ps (a bay's ungated
registers) to 495.2 ps (the egress entry gate of column 2 for entry 0),
since the tree builder, given each gate's net alone, built trees of up to
200 ps below the gates. Padding every branch to the latest took 268
buffers and left the top's registers 70.7 ps apart at SS, against 29.2 ps
for the tree builder, which balances through the gates. Its hold miss was
at result_ready, into the egress's result_valid register. An earlier build
of the trunk that padded whole taps left the registers from 440.3 to 782.3
ps, and one with the five partition pins on a single tap of the tree
builder reached them 165 to 199 ps after the tap, later than any of the
top's own groups.

Record run
----------

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
cf8339b exited 0 in 6,661 s. Every level of both grades gave SIGNOFF PASS,
and every own check passed. The grade's top, from its sign-off report::

    PASS  electrical   13 of 13 items passed, 194 s
    PASS  slack        36 of 36 items passed, 194 s
    PASS  lvs          7 of 7 items passed, 346 s
    PASS  power        4 of 4 items passed, 485 s
    PASS  ir           2 of 2 items passed, 520 s
    PASS  drc          3 of 3 items passed, 1588 s
    SIGNOFF PASS esu_top_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

and from the own checks::

    PINS build/esu_top/final.def PASS: 584 signal pins and 34 supply straps equal constraints/esu_top.pins.csv
    PINS build/esu_top_eco/final.def PASS: 584 signal pins and 34 supply straps equal constraints/esu_top.pins.csv
    PINS build/esu_top_1200/final.def PASS: 584 signal pins and 34 supply straps equal constraints/esu_top.pins.csv
    PIN_TABLE PASS: constraints/esu_top.pins.csv generated again byte for byte
    FLAT_TIMING func: setup at SS 22.3 ps, TNS 0.0 ps, hold at FF 9.9 ps
    FLAT_TIMING shift: setup at SS 7483.3 ps, TNS 0.0 ps, hold at FF 9.9 ps
    SCAN_PORTS PASS: 71 scan ports, worst func setup 59.6 ps at SS, worst func hold 23.9 ps at FF
    PASS esu_top_1200 SLVT 4176 of 17514 cells, 23.8%, limit 25%

The base grade's flat timing is release 1.4's, +17.3 ps and +10.2 ps in
func. The equivalence of the grade's top with revision 2's patched RTL,
scan simulation and reset simulation passed for both grades.

.. list-table:: The grade's top, release 1.4 against release 1.4.1
   :header-rows: 1

   * - Figure
     - 1.4 (6d771e5)
     - 1.4.1 (cf8339b)
   * - setup at SS, hold at FF
     - +12.4 ps, +9.5 ps
     - +38.4 ps, +9.7 ps
   * - flat timing, func
     - +16.9 ps, +9.9 ps
     - +22.3 ps, +9.9 ps
   * - static drop at the top
     - 1.147%
     - 1.029% (7.20 mV)
   * - power at TT, sustained workload
     - 112.1 mW
     - 112.1 mW
   * - SLVT, the top's cells and overall
     - 18.8%, 15.0%
     - 23.8%, 15.6%
   * - result pins, setup at SS (K1)
     - +226.8 to +247.3 ps
     - +164.3 to +228.0 ps
   * - load port, setup at SS and hold at FF
     - +47.3 ps, +9.4 ps
     - +42.5 ps, +10.3 ps
   * - scan ports in func, worst setup and hold
     - +46.2 ps, +20.7 ps
     - +59.6 ps, +23.9 ps
   * - clock buffers on one rail segment, at most
     - 4
     - 2
   * - hold buffers at the top, and overall with the lane four times
     - 764, 5,723
     - 1,120, 6,079
   * - the top's cell area
     - 2,797.8 um²
     - 2,835.3 um²

The hold buffers at the top grew with the tree: the mean insertion at SS
rose from 481.1 ps to 502.1 ps once the clock buffers left the crowded
rails, so the input ports, which count their budget from the mean arrival,
took 837 hold buffers against 650.

Each of the top's own chains took the stripe nearest the middle of its pins
(make scan-ports-1200 and the stitch's log). Chains 29 to 32 share their
pins' position, scan_in at the north-east corner and scan_out at about 157
um, so they took the four eastern stripes in an order that costs the same,
each starting at its flop nearest scan_in. Chain 33 (scan_in at the
north-west corner) and the reg_clk chain 34 took the west stripes.

.. list-table:: Scan ports of the grade's top in func, ps
   :header-rows: 1

   * - Chain
     - scan_in setup at SS
     - scan_in hold at FF
     - scan_out setup at SS
     - scan_out hold at FF
   * - 29
     - 100.8
     - 40.3
     - 149.1
     - 75.7
   * - 30
     - 131.5
     - 45.2
     - 121.5
     - 99.8
   * - 31
     - 140.2
     - 32.5
     - 86.1
     - 110.1
   * - 32
     - 59.6
     - 68.1
     - 207.4
     - 55.8
   * - 33
     - 83.2
     - 53.6
     - 140.6
     - 103.2
   * - 34, reg_clk
     - 4,415.8
     - 23.9
     - 4,286.3
     - 116.0

The load port's and result pins' figures of release 1.4 are from the
constraint proofs of its release run (commit 79dd8c7), which time every port
the same way.

The registers stand beside the table's pins (make port-registers-1200): the
load port's registers 4.8 um from their pins on average and 7.2 um at most,
the result registers 8.6 and 11.7 um, and the edge stream's input registers
19.7 and 32.6 um (release 1.4: 5.1 and 8.3, 8.0 and 11.2, 14.3 and 34.6).

Final layouts
-------------

Six of the seven layouts are release 1.4's byte for byte. The grade's top is
new, and its picture is doc/images/esu_top_1200_final.png.

.. list-table::
   :header-rows: 1

   * - Level
     - final.def
     - final.gds
   * - esu_lane
     - fd53f6b7e69100fad5d427a40659fa97bae565180ed100c12dd733754c416b6c
     - 25820a9f105d0354d0314df96b9dedf42abddfcc14e20a5e3db145e7c7852d5c
   * - esu_mem
     - 4d7d1e0a29494adebc06169eb7aeb5a22e2c6825c4021e079e894bab0ebaaee9
     - 94eb54e9d351d967502b424918ee94fb793b69a2b33e47a814b651cf4efa04f2
   * - esu_top
     - 3ca6e75a426c0d4cf4208a948df57b1c9f9601a6b8d9c87fc974ae8f77beafcd
     - a08a2bc336fac72e577932ca2d007f3302eb0cd6d012b8219f51289ae3d081d5
   * - esu_top_eco
     - 3df522cb8896554a7308653e7e5713139d925d6e20f0787576355cafaa2d7255
     - 8ae62252a17369794462f46b180d49c177b638d565d5f71b5a5560c6cf291b02
   * - esu_lane_1200
     - 7522d47a86bd3eb97c6d03f5d9a2b368f18870f1d9c53f41a0c821c68d67714d
     - 699d97a034c3750f3f5e90f10197c584f9534763027b7a907c40938a9535a111
   * - esu_mem_1200
     - 255b73ce7eee4e332c68c25c9f7bc363104ff12b49299c9bafb6f563335646f5
     - b26a87b49d4829acafb0ef147784d593fb21f61d37a02d58a33b43fa8a754860
   * - esu_top_1200
     - 9ef96788fbbbb662d59c9c1fc9e62c55b7de60cbaab86525eaaeb31e7eff57a8
     - abb12074c546296c03449d7cde9db99e17d35eac264d5851bd089398d5732526

Release 1.4's grade top was
dca99143091cf5c9072cd4c7b9baf98a9e7cb321b827c2cc51c279fcd3261c5b (DEF) and
e0b31b9236484f208ffbb3c145f01db895136c2def239fcd80f85285a49e8bee (GDS).

Release run
-----------

``make release`` from a clean checkout of commit 9f90e45, which holds the
record run's figures, exited 0 in 8,145 s. It gave SIGNOFF PASS with the
release bars at all seven levels, passed every own check of both grades and
wrote both grades' hand-off with their constraint proofs, and both grades'
view checks passed. Its layouts equal the record run's byte for byte
(checksums above).

``make integration-figures`` and ``make integration-figures-1200`` with
``BUILD_COMMIT=9f90e45`` were then run on the release build. Their tables
equal the record build's but for the commit and the verdict column, which
reads release bars in place of working bars, and the integration notes now
hold them. Between them the two runs first held the final layouts of all
three tops to the pin table, and each passed.

The first CI run on main after the release (commit 96f362a) failed in the
memory partition's mutation check, which could not start a bench
(prlimit: failed to execute .../mutants/bench0/test=fairness.sh: Text file
busy) while the base grade's three function runs went side by side. That is
the sign-off command's own start of a bench, not the design. ci now runs the
function checks one level at a time, since each already runs its benches on
every core. .ci/run then passed on a clean clone of commit 9117b51 in
1,108 s, against 910 s with the three runs side by side.

Not done
--------

* That the ingress and the load stage stand beside their pins is reported
  by make port-registers-1200, which has no bar.
* The designed clock trunk is not built; its figures are above.
* The hold buffers grew, at the top and overall, further over the base
  grade's target of 3,700.
