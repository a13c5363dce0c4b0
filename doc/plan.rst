Cambrai-ESU specification
=========================

Cambrai-ESU is the graph-attention edge-softmax unit of one compute tile. For
each destination node it gathers the source terms of the node's in-edges,
forms LeakyReLU scores and keeps the per-head maximum (pass one). It then
gathers the same sources again, turns each score into a UQ0.8 weight,
accumulates weighted INT8 features and weight sums as integers (pass two) and
normalizes the sums to INT8. Four lane partitions each hold two destinations.
A memory partition holds an eight-bank window of 2,048 source nodes behind a
request and a response crossbar. The unit is built in ASAP7 and runs at
0.9375 ns (1.0667 GHz). A second speed grade builds it again at 0.8333 ns
(1.2 GHz), as the section Speed grade 1200 describes.

The ports, formats and registers as seen from outside are specified in the
interface document (Cambrai-ESU interface). This document gives the function,
the arithmetic, the partitioning, the pipeline and the physical plan.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells, estimate
     - SRAMs
     - Signal layers
     - Starting utilization
   * - esu_lane
     - esu_lane
     - u_lane0 to u_lane3
     - 24,000
     - one fakeregfile_128x64 (edge replay, two-port)
     - M1 to M5
     - 55%
   * - esu_mem
     - esu_mem
     - u_mem
     - 19,000
     - eight fakeram_256x128 (features), eight fakeram_256x64 (source terms)
     - M1 to M6
     - 46%
   * - esu_top
     - esu_top
     - top
     - 10,000 of its own
     - none
     - M1 to M7
     - channels of 12 um at most

M8 and M9 carry power only. LANE_MACS, the number of feature multipliers in a
lane, is 16. At 16 a lane finishes one pass-two response per cycle.

The first synthesis and placement of every level gave the counts below
(taps, fill and macros left out). Placement adds the buffers of timing and
electrical repair, before any hold repair.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Synthesis
     - Placement
     - Copies
   * - esu_lane
     - 24,000
     - 23,412
     - 24,546
     - 4
   * - esu_mem
     - 19,000
     - 10,902
     - 15,011
     - 1
   * - esu_top, own cells
     - 10,000
     - 10,964
     - 16,977
     - 1
   * - all placed cells
     - 125,000
     - 115,514
     - 130,172
     -

LANE_MACS is 16. The first synthesis at 16 gave 115,514 cells, 7.6% below
the estimate of 125,000, so 16 is the setting nearest it. At 8 a lane would
lose about half of its multipliers and their product registers, and the
total would move further below 125,000. The sustained rate would also drop
to about 1.0 edge a cycle and the destination bound to 3d + 44, short of the
specification's targets of 1.5 edges a cycle and 2d + 44 (Rate and latency
budgets). The memory partition is smaller than its estimate because its
crossbar is mostly wire, and the top is larger because its reorder buffer
holds 16 results of 144 bits.

SRAMs, clock gates and synchronizers are used only through the wrappers
esu_sram_feature, esu_sram_term, esu_sram_replay, esu_clock_gate and
esu_sync.

Arithmetic
----------

Every width, rounding and table below is exact. The reference model and the
RTL compute the same bits.

Terms to fixed point
~~~~~~~~~~~~~~~~~~~~

Source and destination terms arrive as BF16 (sign s, exponent E of 8 bits,
fraction F of 7 bits). Each is converted to a 20-bit two's-complement value
``q`` in units of 2^-8 (Q11.8). With ``M = 128 + F``:

.. list-table::
   :header-rows: 1

   * - Input
     - Magnitude ``|q|``
   * - E = 0 (zero and subnormals)
     - 0
   * - E = 255, F = 0 (infinity)
     - 524,287
   * - E = 255, F not 0 (NaN)
     - 0, and the sign is ignored
   * - 1 <= E <= 125
     - ``M >> (126 - E)``, which is 0 for E <= 118
   * - 126 <= E <= 137
     - ``min(M << (E - 126), 524287)``
   * - 138 <= E <= 254
     - 524,287

The magnitude is truncated toward zero and then given the sign:
``q = s ? -|q| : |q|``. The range is therefore -524,287 to 524,287.

Score
~~~~~

For source term ``qs`` and destination term ``qt`` of the same head, the sum
``x = qs + qt`` is a 21-bit signed value. The score is

* ``e = x`` when ``x >= 0``,
* ``e = (x * 51) >>> 8`` when ``x < 0``, an arithmetic shift, so the result
  is rounded toward minus infinity.

The slope 0.2 is taken as 51/256 (0.19921875) so that the product needs one
constant multiplier and a shift. ``e`` fits in 21 bits signed.

Maximum
~~~~~~~

Pass one keeps ``m[h]``, the signed maximum of ``e`` over the destination's
in-window edges, separately for each head h. A destination with no in-window
edge has no maximum and its result is all zeros.

Weight
~~~~~~

Pass two forms ``diff = e - m[h]`` (22 bits signed) for each head and edge.

* ``diff > 0`` can only happen when a node was reloaded between the passes.
  The weight is then 255.
* Otherwise ``k = (-diff) >> 3``, the distance in units of 1/32.
  ``w = W[k]`` for ``k <= 199`` and ``w = 0`` for ``k >= 200``.

``W[k] = floor(255 * exp(-k / 32) + 0.5)``. The table is generated by
model/weight_table.py into rtl/esu_weight_table.sv and
model/esu_weight_table_pkg.sv, so that the RTL and the reference model use
the same 200 bytes. W[0] is 255, W[32] is 94, W[199] is 1.

Accumulation
~~~~~~~~~~~~

Feature byte ``x[h][f]`` (head h, feature f, byte 4h + f of the feature
word) is signed INT8. For each in-window edge of a destination, pass two
adds

* ``acc[h][f] += w[h] * x[h][f]``, the product being 9 by 8 bits signed
  (w is unsigned), held in 24 bits signed,
* ``wsum[h] += w[h]``, held in 16 bits unsigned.

The sums cannot overflow: 256 edges give at most 256 * 255 * 128 = 8,355,840
(under 2^23) and 65,280 (under 2^16). They are integers, so the order in which
gathers return never changes a result.

Normalization
~~~~~~~~~~~~~

With ``S`` the OUTPUT_SCALE (UQ8.8, 16 bits) that the destination took when
its header was accepted, each output is

* 0 when ``wsum[h] = 0``,
* otherwise ``mag = floor((2 * |acc| * S + D) / (2 * D))`` with
  ``D = wsum[h] * 256``, which rounds half away from zero,
* ``y = acc < 0 ? -mag : mag``, saturated to -128 and 127.

Only ``min(mag, 128)`` matters, so a divider needs 8 quotient bits and a
saturation flag.

Destination processing
----------------------

A header of degree d is followed on the edge stream by ceil(d / 4) source
beats. The ingress translates each source id to a local index
``(id - WINDOW_BASE) mod 2^16``. A slot is valid when it lies within the
degree, within the first 256 sources and within the window (local index under
2,048). An invalid slot takes no part in either pass.

Only valid slots are gathered. A destination whose slots are all invalid, or
whose degree is 0, still has a header, a slot in a lane and a result (all
zeros) in order.

Partitioning
------------

Ingress, dispatcher, load stage, register block and its clock-domain
crossing, reset synchronizers and the reorder buffer belong to esu_top. The
lanes and the memory partition are hardened once each and placed as macros.

Dispatch bus
~~~~~~~~~~~~

The dispatch bus runs from the ingress to all four lanes. Its data wires are
shared, and each lane has its own valid.

.. list-table::
   :header-rows: 1

   * - Lane port
     - Width
     - Direction
     - Meaning
   * - dsp_valid
     - 1
     - in
     - a transfer for this lane
   * - dsp_header
     - 1
     - in
     - the transfer is a header
   * - dsp_last
     - 1
     - in
     - a source transfer that closes the destination
   * - dsp_seq
     - 4
     - in
     - reorder sequence number (headers)
   * - dsp_data
     - 96
     - in
     - header or source slots, below
   * - dsp_credit
     - 1
     - out
     - one-cycle pulse for each slot that the lane frees

A header carries the four BF16 destination terms in dsp_data[63:0] (head h at
[16h+15:16h]), the destination id in [79:64] and OUTPUT_SCALE in [95:80]. A
source transfer carries four slots in dsp_data[47:0], slot j at [12j+11:12j],
each an 11-bit local index in bits [10:0] and a valid bit in bit 11. Bits
[95:48] are 0. A source transfer with dsp_last set and no valid slot is an
end-only transfer. A destination ends with exactly one transfer that has
dsp_last set. A degree-0 destination is a header followed by an end-only
transfer.

The ingress sends a header only to a lane that has a free slot, counting two
slots a lane at reset and one more for each credit pulse. After a header the
ingress sends that destination's source transfers to the same lane, at most
one transfer a cycle, before any other header to that lane. A lane never
refuses a transfer.

Gather port
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Lane port
     - Width
     - Direction
     - Meaning
   * - gather_req_valid
     - 1
     - out
     - a gather leaves the lane issue register
   * - gather_req_retry
     - 1
     - out
     - the gather was refused before
   * - gather_req_pass2
     - 1
     - out
     - pass two: read features and terms; pass one reads terms alone
   * - gather_req_node
     - 11
     - out
     - local node index; bank is [2:0], row is [10:3]
   * - gather_rsp_grant
     - 1
     - in
     - the gather issued six cycles earlier was served
   * - gather_rsp_data
     - 192
     - in
     - features in [127:0], source terms in [191:128]

The memory partition has the same ports once for each lane, packed lane k at
bits [W(k+1)-1:Wk], and the write port below. A gather issued at edge n is
answered at edge n + 6 for every bank: gather_rsp_grant high with data, or low
for a refusal. The response carries no tag. gather_rsp_grant is low in cycles
that answer no gather, and in every cycle with gather_rsp_grant low,
gather_rsp_data keeps the word of the last grant. In pass one,
gather_rsp_data[127:0] is undefined.

.. list-table::
   :header-rows: 1

   * - Memory port
     - Width
     - Direction
     - Meaning
   * - wr_valid
     - 1
     - in
     - a load write
   * - wr_node
     - 11
     - in
     - local node index
   * - wr_data
     - 192
     - in
     - the load beat, laid out as gather_rsp_data

Gather pipeline
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Place
   * - 0
     - lane issue register
     - lane, south edge
   * - 1
     - request input register, one for each lane, and the write input register
     - memory partition, north edge under that lane (the write input register
       at the west edge, beside the write port)
   * - 2
     - bank request register, after arbitration
     - beside each bank
   * - 3
     - SRAM samples address, enables and write data
     - SRAM
   * - 4
     - bank data register, 192 bits
     - beside each bank
   * - 5
     - response register, one for each lane, after an 8:1 select in two levels
     - memory partition, north edge under that lane
   * - 6
     - lane response register
     - lane, south edge

Each bank grants one access a cycle. A load write takes its bank first. Then
come gathers flagged as retries, then the others, with a round-robin pointer
in each bank for each of the two classes. A pointer moves past the lane that
it granted. Everything that is not granted at edge 2 is refused, and the
refusal travels with the data pipeline so that it reaches the lane at edge 6.
Pass one enables only the term SRAM of the bank, pass two both.

Each SRAM is clocked through a clock gate of its own inside its wrapper, and
the gate's enable is the SRAM's chip enable from the bank request register.
The SRAM therefore sees a clock edge at edge 3 exactly when it is enabled (a
load write, a pass-one read of the term SRAM, or a pass-two read of both) and
none otherwise. Its read data is held between reads as before, since the
bank data registers load only behind a read.

Lane
~~~~

A lane has two slots. A header takes a free slot, and the slot keeps its
destination id, sequence number, scale and the four destination terms
converted to Q11.8. Each source transfer is written as one 64-bit word of the
replay SRAM, four 16-bit slots each holding the valid bit in bit 11 and the
index in bits [10:0], at word ``64 * slot + beat``. A source transfer that
arrives while pass one of its destination has no earlier word waiting (the
first one always) also goes straight from the lane input register to the
issue stage, because the two-port SRAM cannot return a word in the cycle
after it is written. Other pass-one words and all pass-two words are read
back. Beats from the 65th on are never sent by the ingress.

The replay SRAM's write clock and read clock each pass through a clock gate
of their own, enabled by the port's write or read enable in the same cycle.
A port is clocked only in the cycles in which it writes or reads.

The lane issues at most one gather a cycle. Priority goes to refused gathers,
then to pass two of the older destination, then to pass one, of the older
destination first. Invalid slots are skipped and cost no cycle where the lane
can avoid it. A lane keeps its last six gathers in a shift register and
issues a refused one again in the cycle after its refusal arrives. At most
one answer arrives a cycle, so no retry queue is needed. Pass two of a destination starts only when all of its
pass-one responses have been taken and its maximum is final.

Pass-two responses feed the weight table and the LANE_MACS multipliers, and
the products go into the slot's accumulators. When the last pass-two response
of a destination is accumulated, its sums move into the normalizer as soon as
the normalizer is free. The slot, with its replay words, maximum and
accumulators, is freed when its sums have moved into the normalizer, and
only then is the credit pulse sent. The normalizer holds one destination and
sends its result on the lane's result port.

.. list-table::
   :header-rows: 1

   * - Lane port
     - Width
     - Direction
     - Meaning
   * - out_valid
     - 1
     - out
     - a result, for one cycle
   * - out_seq
     - 4
     - out
     - its sequence number
   * - out_data
     - 144
     - out
     - destination id in [143:128], outputs in [127:0] laid out as features

The lane result port has no backpressure, since each destination owns a
reorder buffer entry from its dispatch.

Destination latency
-------------------

Cycles count from the header's acceptance at the west port, uncontended.
Uncontended means that the destination is alone in the unit, its beats arrive
back to back, result_ready is high and no load beat arrives.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycle
   * - ingress register
     - 1
   * - lane input register, after the west-to-lane route
     - 2
   * - first pass-one issue
     - 4
   * - last pass-one response
     - d + 9
   * - maximum final
     - d + 12
   * - first pass-two issue
     - d + 13 at most
   * - last pass-two response
     - 2d + 18
   * - accumulators final
     - 2d + 24
   * - result in the lane result register
     - 2d + 24 + N
   * - egress register, after the lane-to-east route
     - 2d + 25 + N
   * - result accepted at the east port
     - 2d + 26 + N

The bound is 2d + 44, which leaves N = 18 cycles for the normalizer. The
normalizer is designed for 14 so that four cycles remain as margin.

Rate and latency budgets
------------------------

Each in-window edge takes two gathers, one in each pass. With at most one
gather a cycle from each lane, the four lanes reach at most 2 edges per
cycle, which is the peak rate of the requirements. The sustained target is
1.5 edges per cycle on the rate workload (uniformly random sources over the
2,048-node window, degrees uniform from 1 to 256). The rate is the sum of the
degrees of the headers from the 33rd to the last but one of 520 rate-workload
destinations, over the clk cycles from the acceptance of the 33rd header to
that of the last, with result_ready high and no loads.

The rate falls below the peak for four reasons.

* Bank conflicts. A bank grants one access a cycle. When each of the four
  lanes offers a gather to a uniformly random bank, 8 x (1 - (7/8)^4) = 3.31
  distinct banks are asked on average. About 83% of the gathers are served
  and the rest are refused and issued again, which alone bounds the rate
  near 3.31 / 2 = 1.65 edges per cycle.
* The change of pass. The last pass-one gather of a destination issues in
  cycle d + 3 and its first pass-two gather in cycle d + 13 at most. The
  lane loses these cycles unless its other slot has gathers to issue.
* The reorder buffer. A long destination keeps its entry until its result
  leaves, and the ingress stops when 16 destinations are outstanding. The
  lanes can then run out of work behind it.
* Loads. A load write takes its bank before any gather, and each load beat
  during traffic costs one gather.

The edge stream is not a limit. It carries one beat a cycle, and a
destination of degree d takes 1 + ceil(d / 4) beats, which gives 2 or more
edges a beat at degree 4 and at every degree from 6 up.

A cycle-level estimate of the arbitration alone gives about 1.64 edges per
cycle on the rate workload with 16 reorder entries, and 1.47 with 8, a
margin of about 9% over the requirement. These figures are estimates until
the rate run of the top bench measures the rate (printed as
edges_per_cycle). The low-degree run (degrees 8 to 32) is reported beside it
and has no limit.

A gather takes six cycles for every bank, three fewer than the limit of the
requirements. The eight banks have the same latency by construction, because
no bank has a register that another bank lacks. The memory bench measures
the longest and the shortest latency over the banks.

Floorplan
---------

Partition sizes
~~~~~~~~~~~~~~~

Each partition is sized from its starting utilization, which counts standard
cells and macros together over the core, as the placer does. A partition has
a core margin of 1.08 um on every side, a halo of 2.16 um around each macro,
and a core height in steps of 2.16 um (eight rows).

Until the first synthesis the standard-cell area is estimated at 0.15 um² a
cell. This assumes a datapath mix of 15% scan flops (SDFHx1, 1.35 by 0.27
um, 0.365 um²) and 85% logic cells of 0.41 um average width (0.111 um²),
between a NAND2 and a full adder. Each 0.01 um² added to the average grows a
lane by about 440 um² and the memory partition by about 410 um². The macro
sizes are those of the kit's LEF views.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size, um
     - Area, um²
     - Used in
   * - fakeram_256x128
     - 16.72 by 84.0
     - 1,404.5
     - esu_mem, 8
   * - fakeram_256x64
     - 16.72 by 42.0
     - 702.2
     - esu_mem, 8
   * - fakeregfile_128x64
     - 8.36 by 33.6
     - 280.9
     - esu_lane, 1

.. list-table::
   :header-rows: 1

   * - Level
     - Cell area, um²
     - Macro area, um²
     - Starting utilization
     - Core, um
     - Outline, um
     - Utilization of the core
   * - esu_lane, estimate
     - 3,600
     - 281
     - 55%
     - 72.84 by 97.20 (360 rows)
     - 75.0 by 99.36
     - 54.8%
   * - esu_lane, as built
     - 3,437
     - 281
     - 55%
     - 72.84 by 92.88 (344 rows)
     - 75.0 by 95.04
     - 55.0%
   * - esu_mem, estimate
     - 2,850
     - 16,854
     - 46%
     - 333.84 by 133.92 (496 rows)
     - 336.0 by 136.08
     - 44.1%
   * - esu_mem, as built
     - 1,601
     - 16,854
     - 46%
     - 333.84 by 133.92 (496 rows)
     - 336.0 by 136.08
     - 41.3%

A lane 75 um wide has a core 72.84 um wide. At 55% the estimate needs 7,056
/ 72.84 = 96.9 um of core height, which rounds up to 97.20 um. The
floorplan computes the height from the synthesized netlist in the same way
(flow/esu_lane/floorplan.tcl): its 3,718 um² of instances, the replay SRAM
included, need 3,718 / 0.55 / 72.84 = 92.8 um, which rounds up to 92.88 um.
The as-built figures are those of the floorplan stage of the release run.

The height of the memory partition follows from its SRAM columns. A column
holds a feature SRAM and a term SRAM 2.16 um apart, 128.16 um in all, and
with its halo above and below it needs 132.48 um, which rounds up to a core
of 133.92 um. At 46% alone the core would need only 42,834 / 333.84 = 128.3
um, so the column sets the height and the partition starts at 44.1%. The
worst hold-buffer count found in review (5,100 buffers of 0.073 um²) would
bring it to 44.9%.

Die
~~~

The width of the lanes closes the outline. Four lanes of 75 um and three
channels of 12 um make a row of 336 um, which is also the width of the
memory partition. A west and an east column of 12 um make the die 360 um
wide, and the 1.5:1 outline makes it 240 um tall. These three figures are
the specification's outline, fixed at RTL freeze.

The top's floorplan derives every other figure from the partitions' sizes
(flow/esu_top/floorplan.tcl), and this section is the one place where they
are given. The lanes stand on the 0.048 um grid of the M5 tracks that reach
their pins, so the lane pitch is 86.976 um and the channels between lanes
are 11.976 um. The memory partition stands on the same grid at the core
margin, and the lane row stands as high as a north channel of at least 5.4
um allows. With the estimated lane height the partitions would take 99.36 +
136.08 = 235.44 um of the height, which leaves 2.16 um for the gather
channel and 2.40 um for the north channel. The lanes came out 4.32 um
shorter, and the north channel takes the difference.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - As built
   * - die
     - 360 by 240 um
     - 360 by 240 um
   * - lane
     - 75.0 by 99.36 um
     - 75.0 by 95.04 um
   * - lane pitch, channel between lanes
     - 87.0 um, 12.0 um
     - 86.976 um, 11.976 um
   * - west and east columns beside the lane row
     - 12.0 um
     - 12.048 um and 12.024 um
   * - gather channel between the memory partition and the lanes
     - 2.16 um
     - 1.296 um
   * - north channel
     - 2.40 um
     - 6.48 um
   * - partitions' share of the die
     - 75,531 um² (87%)
     - 74,235 um² (86%)

The channels and columns (about 12,200 um² as built) hold the top's own
10,000 cells, about 1,500 um², and the port buffers. The ingress,
dispatcher, load stage and register block are placed in the west column,
and the register front end and the reset synchronizers in the north-west
corner beside the register port and reset pins. The east column (2,880 um²)
holds the egress. Its reorder buffer of 16 entries of 144 bits needs about
2,300 flops or 840 um², so the column stays under half full.

.. list-table::
   :header-rows: 1

   * - Instance
     - Origin (x, y), um, estimate
     - Origin (x, y), um, as built
     - Size, um, as built
     - Orientation
   * - u_lane0
     - 12.0, 138.24
     - 12.048, 138.48
     - 75.0 by 95.04
     - R0
   * - u_lane1
     - 99.0, 138.24
     - 99.024, 138.48
     - 75.0 by 95.04
     - R0
   * - u_lane2
     - 186.0, 138.24
     - 186.0, 138.48
     - 75.0 by 95.04
     - R0
   * - u_lane3
     - 273.0, 138.24
     - 272.976, 138.48
     - 75.0 by 95.04
     - R0
   * - u_mem
     - 12.0, 0.0
     - 12.0, 1.104
     - 336.0 by 136.08
     - R0

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Side
     - Ports
     - Pins
     - Place
   * - west
     - edge_valid, edge_data, edge_ready
     - 98
     - level with the lane row
   * - west
     - load_valid, load_data, load_ready
     - 194
     - level with the memory partition
   * - east
     - result_valid, result_data, result_ready
     - 146
     - level with the lane row
   * - north
     - reg_req, reg_write, reg_addr, reg_wdata, reg_ack, reg_rdata
     - 71
     - west third
   * - north
     - clk
     - 1
     - above the channel between lanes 1 and 2
   * - north
     - rst_n, reg_clk, reg_rst_n
     - 3
     - west third, beside the register port
   * - north
     - scan_in, scan_out of the chains in lane k (bits 6k to 6k + 5)
     - 12 a lane
     - within 6 um of lane k's own scan pins, over its middle third
   * - north
     - scan_in, scan_out of the memory partition's chains (bits 24 to 28)
     - 10
     - within 6 um of its own scan pins, under the channel between lanes 1
       and 2
   * - north
     - scan_en, scan_in, scan_out of the top's own chains (bits 29 to 34)
     - 13
     - where the pin table has them, each chain stitched beside its pins

In func a scan port has the 375 ps of the clock and reset ports, so the scan
pins of a partition's chains stand over that partition's own scan pins. Over
the east part, as first planned, lane 0's chains would have run about 300 um
to their pins. The floorplan check holds each pin to its side and to the
place in this table.

.. list-table::
   :header-rows: 1

   * - Level
     - Edge
     - Ports
     - Pins
   * - esu_lane
     - north, west third
     - dsp_valid, dsp_header, dsp_last, dsp_seq, dsp_data, dsp_credit
     - 104
   * - esu_lane
     - north, middle third
     - clk, rst_n, scan_en, scan_in, scan_out
     - 15
   * - esu_lane
     - north, east third
     - out_valid, out_seq, out_data
     - 149
   * - esu_lane
     - south, middle 24 um
     - gather_req_valid, gather_req_retry, gather_req_pass2,
       gather_req_node, gather_rsp_grant, gather_rsp_data
     - 207
   * - esu_mem
     - north, under each lane's gather pins
     - that lane's part of the gather ports
     - 207 for each lane
   * - esu_mem
     - north, under the channel between lanes 1 and 2
     - clk, rst_n, scan_en, scan_in, scan_out
     - 13
   * - esu_mem
     - west
     - wr_valid, wr_node, wr_data
     - 204

The lane's gather pins are at the same place in all four lanes, centred on
the south edge. The memory partition's 24 um group for lane k lies directly
under them, centred 37.5 + 87k um from its west edge and in the same bit
order, so that the gather routes are straight M5 wires across the gather
channel. Each group is within 5.3 um of the centre of pair k's pin channel.
The write port faces the load stage across the west column.

Pin table
~~~~~~~~~

From release 1.4.1 every layout of the top takes its pins from one
committed table, constraints/esu_top.pins.csv, so both grades and both
revisions present the same pins and straps (Cambrai-ESU interface, Pins).
The table holds every signal and clock pin by name, side, layer and
rectangle, and every M9 supply strap that the layout shows as a pin by net,
layer and rectangle. Rectangles are in um from the die's lower left corner.

.. list-table::
   :header-rows: 1

   * - Kind
     - Rows
     - Held by
   * - signal and clock pins
     - 584
     - name, side, layer, rectangle
   * - M9 supply straps, VDD
     - 17
     - net, layer, rectangle
   * - M9 supply straps, VSS
     - 17
     - net, layer, rectangle

scripts/pin_table.py generates the table from the base grade's final top
layout of release 1.3.1, which release 1.4 rebuilt byte for byte. Both
grades' tops name their design esu_top, so the generator knows the source
by its SHA-256 alone and refuses every other file:

``3ca6e75a426c0d4cf4208a948df57b1c9f9601a6b8d9c87fc974ae8f77beafcd``

Both grades' tops read the table in their floorplans (Speed grade 1200,
Pins and scan chains). Revision 2 is made on revision 1's routed layout and
does not touch its pins or the supply layers. Up to release 1.4.1 the base
top placed its pins by region constraints and did not read the table, and
the table was generated again from its rebuilt layout byte for byte. With
the register port's reset mend of release 1.5 the base top is laid out
again and no longer rebuilds to release 1.3.1's layout, so make
pin-table-check and make pin-table-selftest run only on a build of commit
2c1e5fd.

Each top's final layout is held to the table exactly. A pin or strap that
is missing, extra, moved or on another layer fails the check, and a line
of the layout's pin section that the check does not understand fails it
too.

.. list-table::
   :header-rows: 1

   * - Check
     - Holds
   * - make pin-check-esu_top, pin-check-esu_top_eco, pin-check-esu_top_1200
       (all three in make pin-check)
     - each top's final layout against the table, none missing and none
       extra
   * - make pin-table-check, on a build of 2c1e5fd
     - the table generated again from the released base layout, byte for
       byte
   * - make pin-table-selftest, on a build of 2c1e5fd
     - the generator refuses the grade's layout and a copy of the released
       base layout with one digit changed
   * - make pin-check-selftest
     - the check fails on a moved pin, a pin on another layer, a missing
       pin, an extra VDD strap and a pin line that it does not understand

A layout of the top that moves, adds or removes a pin or a strap changes
the block's interface, even where the function and the timing hold.

Memory partition
~~~~~~~~~~~~~~~~

The eight banks form four pairs, and pair k (banks 2k and 2k + 1) lies under
lane k. Each bank is a column of its feature SRAM with its term SRAM above
it, standing on the south edge. The kit's SRAMs have all their signal pins
on one long side (on M4). Bank 2k is mirrored about the vertical axis (MY),
and the two banks of a pair then face a common pin channel. Each pair takes
a quarter of the core width (83.46 um), and its columns stand 6 um in from
the pair's edges. This leaves a pin channel of 38.0 um in each pair and 12
um between pairs.

The pin channel holds the bank request and bank data registers of both banks
beside their SRAM pins. At its north end, under lane k, it holds lane k's
request input register, 2:1 select and response register. The write input
register is placed at the west edge beside the write port.

Each lane's 8:1 response select is built in two levels. A 4:1 select for
each half of the partition (banks 0 to 3 in the west, 4 to 7 in the east)
picks a word within the half, and a 2:1 select under the lane picks the
half. The west 4:1 selects of all four lanes are placed in the pin channel
of pair 1, and the east ones in that of pair 2. A bank word thus crosses to
the select of its half once, and each 4:1 output crosses to its lane once.

Over an SRAM column only M6 runs east-west, because the SRAM obstructions
cover M1 to M4 and M5 is vertical. The two SRAMs of a column cover 126.0 um,
which is 126.0 / 0.064 = 1,968 M6 tracks, or about 1,476 after the global
router's 25% reduction. The wires that cross each column are counted below,
leaving out the few grant and select wires that go with each word.

.. list-table::
   :header-rows: 1

   * - Column of bank
     - Bank words
     - 4:1 outputs
     - Load write
     - Requests
     - Total
     - Share of 1,968 tracks
   * - 0
     - 0
     - 0
     - 204
     - 0
     - 204
     - 10%
   * - 1, 2
     - 384 (banks 0 and 1)
     - 384 (to lane 0)
     - 204
     - 56
     - 1,028
     - 52%
   * - 3, 4
     - 0
     - 768 (between the halves)
     - 204
     - 56
     - 1,028
     - 52%
   * - 5, 6
     - 384 (banks 6 and 7)
     - 384 (to lane 3)
     - 204
     - 56
     - 1,028
     - 52%
   * - 7
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0%

The heaviest column uses 70% of the reduced capacity. With each half's 4:1
selects placed between the two pairs of that half instead, the columns of
banks 2 and 5 would carry 1,412 wires, 96% of the reduced capacity. The
placed memory partition must reach global routing with no overflow before
the rest of its flow is run.

The longest crossbar path runs from the bank data register of bank 0,
through the west 4:1 select in pair 1's channel and the 2:1 select of lane
3, into lane 3's response register (edge 4 to edge 5). It has about 250 um
of wire east and up to 120 um north, about 370 um in all. Bank 7 to lane 0
is its mirror image. The estimate below uses the slow-corner tables of
SDFHx1, BUFx4 and AO22x1 at moderate load, and the router's M6 resistance
and capacitance (11.9 ohm and 0.176 fF a um), which give about 0.72 ps a um
for a repeated wire.

.. list-table::
   :header-rows: 1

   * - Step
     - Estimate, ps
   * - bank data register, clock to output
     - 90
   * - 370 um of M6 and M5 with repeaters
     - 270
   * - fan-out to the four lanes' 4:1 selects
     - 40
   * - 4:1 select
     - 100
   * - 2:1 select
     - 55
   * - response register setup
     - 35
   * - 5% OCV on the above
     - 30
   * - setup uncertainty
     - 30
   * - total, against 937.5
     - 650

A crossbar word is driven again only inside a pin channel, not in the 12
um between pairs, which hold the write registers and the taps. The channels
stand 83.46 um apart, so repeaters may be up to 90 um apart. A word to the
next channel then runs without one, and a longer word gets one in each
channel that it crosses. At the 150 ps limit (Clocks and modes,
Transitions) a repeated word keeps its slew, and each repeater counts in the
estimate above.

The placement regions that hold the selects and ports in their channels
steer global placement only and are removed after it. The legalizer keeps
cells that belong to no region out of every region, and the repair, hold
and clock buffers belong to none. With the regions kept, these buffers
crowded into the gaps between pairs, and legalization moved cells up to
108 um after placement repair and up to 155 um after hold repair.

This leaves about 290 ps. The request broadcast from lane 3's request input
register to bank 0's arbiter (about 310 um, edge 1 to edge 2) comes to a
similar total, with about 200 ps of arbitration in place of the selects.
Timing of the placed partition replaces both estimates.

Routes at the top
~~~~~~~~~~~~~~~~~

The dispatch bus has 102 wires common to all lanes, a valid for each lane
and a credit from each lane, 110 wires in all. Every lane has 103 inputs and
one output on it. The result bus of a lane has 149 wires. Both run east-west
on M6 over the lanes and in the north channel, and reach the lanes' north
pins. A lane is 95.04 / 0.064 = 1,485 M6 tracks tall. The lane's own M6
straps must leave at least 1,200 of them, which straps of 0.288 um for VDD
and VSS every 5.4 um do (they take about 200). Over lane 3 the top carries
the four result buses and the dispatch wires of lane 3, about 700 wires, 58%
of 1,200.

The load write runs from the load stage in the west column to the memory
partition's west pins, about 12 um. The top's clk and rst_n reach the memory
partition through the channel between lanes 1 and 2.

Repeaters at the top
~~~~~~~~~~~~~~~~~~~~

A net gets a repeater in every bay that lies strictly between its driver and
its farthest load on each side, so that no stage crosses more than one lane.
Each load is driven by the nearest of the driver and the repeaters on its
side. The ends that are not fixed at the floorplan take their places from an
untimed first placement, and a cell counts at the nearest bay, where it will
stand. The repeater is a BUFx6f (LVT). It is fixed at a free site of its
channel, below the channel head and at the middle height of the loads that it
drives, or at the top of the channel for loads on the lanes' north edge.

A stage then spans at most one lane pitch (86.976 um) and its drops into the
channels. Over a lane it runs on M6, at 11.9 ohm and 0.176 fF a um, which is
1.03 kohm and 15.3 fF a pitch and about 8 ps of wire delay. At SS a BUFx6f
drives 23 fF with an output transition of about 56 ps. Over two pitches the
wire alone adds about 70 ps of transition, which leaves too little room for
the 12% by which sign-off's extraction reads above the flow's, so one pitch
is the spacing for a BUFx6f.

The dispatch bus is the exception. Its loads are all lane pins, and the
ingress's translation of the source ids (about 440 ps at SS) stands ahead of
its route, so that it is the top's longest path, to lane 3. With a BUFx6f in
every channel it reached lane 3 through five stages and missed by up to 48
ps. A bus whose loads are all partition pins gets a BUFx12f (LVT) instead, up
to two pitches apart, which is one repeater in the channel between lanes 1
and 2 for each wire. In release 1.3.1's layout the loads of all repeaters read
at most 107.4 ps at SS in the flow's extraction, 120 ps with the 12%, on
stages of up to 179 um and 52.4 fF.

.. list-table::
   :header-rows: 1

   * - Bus
     - Cell
     - Repeaters
   * - lane results to the egress slices (out_data, out_seq, out_valid)
     - BUFx6f
     - 519
   * - egress write and read selects and other egress logic
     - BUFx6f
     - 150
   * - dispatch, ingress to the lanes
     - BUFx12f
     - 104
   * - egress register to the result pins
     - BUFx6f
     - 21
   * - credits, lanes to the ingress
     - BUFx6f
     - 6
   * - scan_en
     - BUFx6f
     - 3
   * - total, on 588 nets
     -
     - 803

The channels between lanes 0 and 1, 1 and 2, and 2 and 3 hold 119, 465 and
219 of them. After routing, with the egress bit slices, the hold buffers and
the repairs, the cells fill 88%, 96% and 91% of the free sites of these
channels below their heads, and 39% (west) and 72% (east) of the columns
beside the lane row, with the repeaters taking 3%, 12% and 5% of the
channels. The egress's read and write selects, which reach every slice
column, are planned the same way. Their trunk has a repeater in each channel
that it crosses, and each column's branch is built by repair within the
column, where the slices stand. The egress's 22 control registers (head
pointer, entry valid bits, result handshake) are held in the east column
below the lane row through global placement, beside the result pins, as the
slices are held in theirs.

The top's placement is repaired a second time on the legalized placement.
The first repair rebuilds cones of logic, and in the full channels the
legalizer moved its new cells up to 91 um. In the mended base top of
release 1.5 a select of the reorder buffer then ran back and forth 80 um
between two channels and was 174 ps short at placement. The channel
between lanes 1 and 2 is full from its south end to the north channel, so
a buffer that the routed top's ECO adds there stands where the legalizer
finds a free site, up to 75 um from its net. Repair at the global route,
where every cell can still move, therefore keeps 15% of each slew limit in
hand, and the ECO repairs the slew only of nets that reach a scan input,
the case for which it was written. The speed grade's top keeps release
1.4.1's settings for these steps (Speed grade 1200, Clock tree).

The placement estimates the top's wires at M6. Its long wires cross the
lanes on M6 and M7, at about a third of the resistance of the platform's
average wire, and its short wires in the channels are dominated by their
drivers. At the average, placement read 645 data pins over the limit, most of
them on wires that cross a lane, and its 2,172 buffers overfilled the
channels.

Clocks and modes
----------------

Two clocks drive the unit. The register front end runs on reg_clk and
everything else on clk.

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - shift
     - Registers
   * - clk
     - 0.9375 ns
     - 10 ns
     - all but the register front end
   * - reg_clk
     - 5.0 ns, asynchronous to clk
     - 10 ns
     - the register front end

Mode func holds scan_en at 0. Mode shift holds it at 1, and the tester then
drives both clocks at 10 ns. There is no at-speed capture mode. Every clock
has 30 ps of setup and 8 ps of hold uncertainty in both modes. Setup is
timed at SS (0.63 V, 100 C) and hold at SS and at FF (0.77 V, 0 C), with 5%
OCV on cells and nets, early and late. The SRAM models are typical only (0.7
V, 25 C). Their arcs take a 10% derate, and every SRAM figure in this
document is an estimate.

Clock distribution
~~~~~~~~~~~~~~~~~~

Each partition builds its own clock tree from its clk pin. The top builds
one tree from the clk port for its own registers and the partitions' clk
pins, and drives each partition's pin early by that partition's insertion
delay. The registers at both ends of a path across a boundary then see the
same mean clock arrival, and the port budgets below count from it. Every
register on a port path is held within 30 ps of that mean at every corner,
the smaller of the two figures in ASAP7's port-skew bar (5% of the period,
which is 47 ps, or 30 ps). The levels build their trees from the same buffer
cells, so that the insertion delays scale alike between corners. reg_clk
reaches only the register front end in the north-west corner.

A clock buffer of the top draws its current from the 18 nm rails, which
join the grid only under the pairs of M9 straps. Six BUFx12f side by side on
one rail in the channel between lanes 1 and 2 had given that rail 1.54% of
static drop against the top's 1.5%. After the tree is built, each clock
buffer on a rail segment that carries more than two clock buffers moves to
a free site of a row with room in the same segment, up to 80 rows away,
under the middle of the nearest M9 strap pair. This is done in rounds, and
the buffers that already stand on rails with room are held while the others
move again, because the legalizer had put moved buffers back beside the
others. With a single round and eight rows, three stayed on one rail in the
mended base top of release 1.5 and gave 1.67% of static drop.

The SRAM clock pins, behind their gates, hang on the memory partition's
register tree about 40 ps ahead of the bank request registers. Every SRAM input needs 50 ps of hold
(55 ps with the derate) and 8 ps of uncertainty. A bank request register's
clock to output at FF is about 35 ps, so with balanced clocks each of the
1,696 SRAM inputs would need about 28 ps of added delay, two or three
buffers. With the SRAM clock 40 ps early the need falls to 23 ps, which the
clock to output covers, and hold at FF after the tree counts the few buffers
that remain. The 40 ps comes out of the paths from the bank request
registers into the SRAMs, which are short wires in the pin channel with
about 650 ps of slack before it. The read path from an SRAM into its bank
data register gains the same amount over its 500 ps or more.

Each bank has one clock buffer (BUFx12f) on its branch, which drives the
clock pins of the bank's two SRAM clock gates. Each gate stands beside its
SRAM's clock pin and drives that pin alone. It is an ICGx5, which drives the
pin's 25 fF and a few um of wire at about 80 ps at SS against the 150 ps
data limit, where the register gates' ICGx1 would take about 370 ps. The
gate adds its own delay (31 to 38 ps at FF) to the buffer's, so the branch
point is chosen after the tree is built, among the ungated nets on the path
to the bank's request registers, by the hold that each gives at the SRAM
pins themselves. The SRAM inputs want an early clock for their hold, and the
bank data registers, behind the SRAM's 218 ps read, want a late one. The
flow takes the net with the most hold into the SRAMs among those that leave
the data registers at least 60 ps of hold by the placement's estimate, and
prints both figures for every net that it tries. The tap adds one buffer
pin to a net of the tree, and the port registers below it are held to the
port skew bar by sign-off.

A gate's enable is its SRAM's chip enable, launched at edge 2 by the bank
request register and latched by the gate while the clock is low before edge
3. It has nearly a cycle, as the SRAM's own enable pin has. The gate's test
enable is scan_en, so every SRAM clock runs in shift. An SRAM has no reset
value, so its gate needs no opening in reset.

The lane's replay SRAM pins are clocked 20 ps ahead of the flops of the
nearest leaf, through a BUFx12f beside the SRAM and an ICGx5 on each of its
two clock pins. The buffer taps the nearest ungated branch that brings the
SRAM pins closest to that lead. Its write gate is enabled by the write
enable and its read gate by the read enable, both formed in the cycle before
the edge that they clock, as the SRAM's own enables are. The gate's enable
has 59 to 80 ps of setup at SS, against 55 ps at the SRAM's own enable pins,
and its clock pin stands ahead of the SRAM pin by the gate's delay, so these
two enables have about 100 ps less than before. Sign-off times them as
clock-gating checks.

The kit's SRAM views charge 1.345 pJ on every edge of a clock pin, enabled or
not, so the gates save that energy whenever the SRAM is idle. A macro that
gates its own clock by its chip select would save less, and the saving
measured here is larger than such a macro would show.

Transitions
~~~~~~~~~~~

Every data pin of every level is held to a transition of 150 ps at every
corner and in both modes, 16% of the 0.9375 ns period.
The cell tables are characterized at 5, 10, 20, 40, 80, 160 and 320 ps, so
150 ps keeps every cell input below the 160 ps point, and it lies below the
227 ps that the SRAM views allow at their inputs. Without a limit of their
own, the levels were held only to the library's 320 ps, and repair left
single wires of 120 to 180 um on the crossbar and in the write data fan-out
at 260 to 330 ps. Such a wire costs 100 to 200 ps a stage, so the memory
partition met timing only where its placement happened to keep them short.

The limit is set on the data paths of the clock (set_max_transition
-data_path) in both constraint files of each partition, so that repair in
every stage and sign-off hold it. Sign-off also holds the SRAM clock pins to
it, and each SRAM clock pin is driven by its own ICGx5 beside it for that
(Clock distribution), in the memory partition and in the lanes. Other clock
pins are held by the
trees and by sign-off's own limit of 60 ps at TT, and the memory partition's
tree also makes a leaf buffer larger where its registers see more than 55
ps at SS.

The top holds the same limit in both constraint files. Its own cells stand
only in the five bays of the lane row (the west column, the three channels
and the east column), and a wire that crosses a lane has no place for a
repeater on its way, so the top's repeaters are planned before global
placement (Repeaters at the top).

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Through
     - Maximum delay
   * - request level
     - front end, reg_clk
     - core, clk
     - esu_sync
     - 0.9375 ns
   * - write, address and write data
     - front end, reg_clk
     - core, clk
     - held while the request level is high
     - 0.9375 ns
   * - acknowledge level
     - core, clk
     - front end, reg_clk
     - esu_sync
     - 0.9375 ns
   * - read data
     - core, clk
     - front end, reg_clk
     - loaded with the acknowledge and held until the next access
     - 0.9375 ns
   * - rst_n
     - pin
     - core, clk
     - esu_sync
     - 0.9375 ns
   * - rst_n
     - pin
     - front end, reg_clk
     - esu_sync
     - 0.9375 ns
   * - reg_rst_n
     - pin
     - front end, reg_clk
     - esu_sync
     - 5.0 ns
   * - reg_rst_n
     - pin
     - core, clk
     - esu_sync
     - 2.9375 ns

Every crossing keeps a maximum delay, with clock latency ignored and no hold
check. Held data is sampled only after its level has passed both
synchronizer flops, which is at least two periods of the capturing clock
after the data was launched. A bound of one clk period, the shorter of the
two, therefore leaves at least a full period of margin in both directions,
and the same bound on the level keeps the level and its data together.
reg_rst_n enters its synchronizer on reg_clk, bounded to one reg_clk period,
and one on clk, bounded to its 2.0 ns input delay and one clk period. This
reason goes with each of these constraints.

The core performs an access only outside both resets: out of its own reset,
and with reg_rst_n high as its synchronizer on clk sees it. It raises its
acknowledge only with an access. The core's reset clears the acknowledge
while the front end can still take it, so the read data must not be loaded
again under the front end during rst_n. A request level left in the front end
is cleared only by the front end's own reset, at the third reg_clk edge after
reg_rst_n falls, up to 15 ns later, and the core must not perform it in the
meantime. The hold on the core takes effect two clk edges after reg_rst_n
falls and ends two clk edges after it rises, at least 20 ns after the fall.
By then the request level has left the core's synchronizer, at most 16.9 ns
after the fall, which leaves about 5 ns, and at least 2 ns with both of the
pin's wires at their bounds. The core leaves its own reset four clk edges
after rst_n rises, so with overlapping resets the hold is in place before the
core can act.

After reg_rst_n the front end skips only a request that was already high at
the last reg_clk edge before the pin rose and has stayed high. It tests
reg_req at the last three reg_clk edges. In its first cycle out of reset the
oldest of these is the last edge before the pin rose, since the synchronizer
takes two edges and the front end acts at the third. A request raised in the
first cycle after the pin rises is therefore performed.

Partition port budgets
----------------------

In func, a path across a partition boundary has one period less the setup
uncertainty, 937.5 - 30 = 907.5 ps, for clock to output, wire and setup. It
is split 35% inside the launching level, 30% for the route and 35% inside
the capturing level, rounded to 317.5 ps, 272.5 ps and 317.5 ps. The ports
in the table below therefore have an input or output delay of 590 ps (272.5 +
317.5) and keep 317.5 ps inside, with one exception. On a path between a partition and the
top's own registers, the top's 590 ps covers its register and the route. The
load write is the exception. Its route from the load stage is about 12 um, so
the memory partition takes 90 ps of the top's share, and its write port has
500 ps of input delay. wr_valid drives the clock gate of the write input
register straight from the port, and that gate's enable needs 60 ps of setup
ahead of a clock pin that runs early in the tree.

For hold, an output must change no sooner than 20 ps after the mean clock
arrival (output delay -min -20 ps), and an input is taken to change no
sooner than 20 ps after it (input delay -min 20 ps). The launching level
holds its output to 28 ps with the 8 ps of hold uncertainty, so the
receiving level's mean may lie up to 8 ps plus the route after the
launching level's. A partition output leaves a register through an output
buffer, and at FF it changed no sooner than 54 ps after the mean in the
memory partition and 56.6 ps in the lane (sign-off's output hold of release
1.1, at a minimum of 0), so the outputs meet their budget without buffers.
The scan ports keep a minimum of 0, because they come from the top's pins
through no register. Flat hold timing at FF in both modes proves every
boundary path. With a minimum of 0 at every port, as before release 1.2,
the inputs took 731 hold buffers in each lane and 188 in the memory
partition.

.. list-table::
   :header-rows: 1

   * - Level
     - Inputs
     - Outputs, 590 ps
   * - esu_lane
     - 590 ps: dsp_valid, dsp_header, dsp_last, dsp_seq, dsp_data,
       gather_rsp_grant, gather_rsp_data, rst_n, scan_in
     - dsp_credit, gather_req_valid, gather_req_retry, gather_req_pass2,
       gather_req_node, out_valid, out_seq, out_data, scan_out
   * - esu_mem
     - 590 ps: gather_req_valid, gather_req_retry, gather_req_pass2,
       gather_req_node, rst_n, scan_in. 500 ps: wr_valid, wr_node, wr_data
     - gather_rsp_grant, gather_rsp_data, scan_out

Every partition input is driven by a BUFx4 and every output loaded with 5 fF,
except the lane's result port (out_valid, out_seq, out_data) and dsp_credit.
These drive the top's wires to the egress slices and the ingress, up to about
130 um, which read up to 25 fF in the top's extraction, so they are loaded
with 30 fF. At 5 fF the lane drove them from BUFx2 cells, and the top read up
to 218 ps of transition at their far ends.

The top drives each partition's rst_n from a register of its reset pipeline
placed beside the pin. No path from scan_en is timed, because it is constant
in each mode. In shift every port in the table has 4.0 ns of input or output
delay at the 10 ns period, which leaves 5.97 ns inside. For scan_in and
scan_out the 4.0 ns holds the top's own 2.0 ns port budget and 2.0 ns for
the route from the top port.

The routes have these needs against their share, at the 0.72 ps a um of the
floorplan estimate.

.. list-table::
   :header-rows: 1

   * - Route
     - Length
     - Need, ps
     - Share, ps
   * - lane to memory partition and back, across the gather channel
     - about 2 um
     - under 30
     - 272.5
   * - dispatch, west column to lane 3
     - about 390 um
     - about 410 with the launching register
     - 590
   * - result, lane 0 to the east column
     - about 360 um
     - about 300 with the capturing register
     - 590
   * - load write, west column to the memory partition
     - about 12 um
     - about 130 with the launching register
     - 500

These budgets let each level close alone. Flat timing across the levels with
extracted parasitics is what proves the paths across the boundaries.

Power
-----

Each level has M1 and M2 rails in its rows. The lanes bring their supply out
on M6 straps and the memory partition on M7 straps. Over the SRAMs, M5
stripes pick up the macros' M4 supply pins and a few M6 stripes join them to
the M7 straps, because via stacks from every M4 pin would block the M6
tracks that the bank words cross on. The top runs M9 vertical straps over
the whole die and M8 horizontal straps over the partitions only, because
over the top's own rows an M8 strap would keep the rails near it from their
via stacks. It reaches the partitions' straps and its own rows through via
stacks.

Static IR drop is limited to 3% of the 0.7 V supply on each rail, 21 mV.
Because the drop in the top grid and the drop inside a partition add, the
limit is split into 1.5% (10.5 mV) for the top and 1.5% inside each
partition.

Power is measured by sign-off on each level's final netlist at TT, with the
activity of a simulated workload. The lanes and the top take the rate run of
the top bench (40.1 us). The memory partition takes its own bench's first
run, the gather latency run (562 ns), in which the banks are mostly idle.
The top adds each partition's power from its own run. On top of the power
that the SRAM views give, sign-off adds the SRAM power at full activity of
the requirements, 4 mW for each 256x128, 2.5 mW for each 256x64 and 1.5 mW
for each 128x64, which the IR analysis needs. That is 52 mW in the memory
partition and 1.5 mW in each lane, 58 mW of the die's power in all, which
no design change can lower.

The kit's SRAM views charge 1.345 pJ on every edge of every clock pin,
enabled or not, which is 2.87 mW for a pin that runs free at 1.0667 GHz.
Release 1.1's measurement, on the layouts of its record run (commit
65151b4, the release run at 109d3f7), shows where the power went.

.. list-table:: Power by class at TT, mW, release 1.1
   :header-rows: 1

   * - Class
     - esu_lane, each
     - esu_mem
     - esu_top
   * - clock tree and clock pins of registers
     - 1.65
     - 1.49
     - 1.04
   * - registers
     - 3.31
     - 0.56
     - 0.26
   * - logic
     - 2.65
     - 1.01
     - 0.58
   * - macros (SRAMs, and the partitions at the top)
     - 7.38
     - 99.95
     - 162.95
   * - of which SRAM clock pins
     - 5.74
     - 45.89
     - 68.85
   * - of which SRAM power added at full activity
     - 1.50
     - 52.00
     - 58.00
   * - leakage, in the classes above
     - 0.14
     - 2.07
     - 2.64
   * - total
     - 14.98
     - 103.01
     - 164.82

The SRAM clock pins took 68.9 mW of the 164.8 mW: 16 pins in the memory
partition and two in each lane, each at 2.87 mW. The standard cells took
35.4 mW across the die, 1.2 mW of it in hold buffers. Clock gating of
the SRAM pins, by their accesses, is the change that this table asks for
(Clock distribution). make power-table prints these tables, and the units
within each level, from a build's sign-off runs.

With the SRAM clock gates and fewer hold buffers, release 1.2's record run
(commit b85c73a) measured the following on the same workloads.

.. list-table:: Power by class at TT, mW, release 1.2
   :header-rows: 1

   * - Class
     - esu_lane, each
     - esu_mem
     - esu_top
   * - clock tree and clock pins of registers
     - 1.67
     - 1.08
     - 1.19
   * - registers
     - 3.31
     - 0.56
     - 0.26
   * - logic
     - 2.47
     - 0.78
     - 0.52
   * - macros (SRAMs, and the partitions at the top)
     - 2.45
     - 54.53
     - 96.51
   * - of which SRAM clock pins
     - 0.82
     - 0.46
     - 3.74
   * - of which SRAM power added at full activity
     - 1.50
     - 52.00
     - 58.00
   * - total
     - 9.89
     - 56.94
     - 98.48

The currents below are those of each level's measured power, on each of VDD
and VSS at 0.7 V. The last column is the grid resistance, from the straps
above to the cells, at which the level uses its 10.5 mV.

.. list-table:: Currents at release 1.1's power
   :header-rows: 1

   * - Level
     - Power, mW
     - Current, mA
     - Effective resistance, ohm
   * - esu_lane, each
     - 15.0
     - 21
     - 0.49
   * - esu_mem
     - 103.0
     - 147
     - 0.071
   * - esu_top, own cells
     - 1.9
     - 3
     -
   * - die, through the top grid
     - 164.8
     - 235
     - 0.045

The SRAM figures rest on typical-only views, and every SRAM power figure in
this document is an estimate.

Spare cells
-----------

Every level carries clusters of unused cells so that a late functional
change can be made in metal only, after the base layers are fixed. A late
change in this design is most likely a status or control bit: a sticky flag,
a compare on a counter or an address, or one more term in a read select. The
cluster is sized for that.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use in a change
   * - NAND2x1_ASAP7_75t_R
     - 2
     - decode, AND of flags
   * - NOR2x1_ASAP7_75t_R
     - 2
     - decode of complement outputs, clear terms
   * - INVx1_ASAP7_75t_R
     - 2
     - polarity
   * - AOI22x1_ASAP7_75t_R
     - 1
     - one more term in a select, or a NAND2 with one pair left tied
   * - XOR2x1_ASAP7_75t_R
     - 1
     - compare, parity, an inverted bit
   * - BUFx2_ASAP7_75t_R
     - 1
     - a longer wire or a new load
   * - SDFHx1_ASAP7_75t_R
     - 2
     - a new register, of the cell that the registers use
   * - TIELOx1_ASAP7_75t_R
     - 1
     - holds every input of the cluster low

A cluster is 5.94 um of row and 1.60 um². Every input, the flops' clock,
scan enable and scan input included, is tied low through the cluster's own
tie cell. Outputs are left open. The flops are kept out of the scan chains
and out of the clock tree until a change uses them. The change then gives a
flop the clock leaf of a register beside it and joins it to that leaf's
chain. An unused flop's tied clock leaves it unclocked, which the flow's
setup check accepts for spare flops alone.

The rule is that every row site of a level that can hold logic lies within
30 um, Manhattan, of every cell of one complete cluster. Sites under a
placement blockage or a tap cell, and runs of free sites between them too
short for any cell, hold no logic. Clusters are aimed at the points of a
staggered grid, at (24i, 24j) um from the core's corner with i + j even. The
points' 24 um diamonds cover the plane, and the 6 um left of the reach take
the spread of a cluster around its point. A point whose diamond holds no
free site, such as one over a partition at the top or over an SRAM, gets no
cluster. The cells of a cluster take the free sites nearest their point,
starting from a free run of at least 3 um, so that a cluster keeps out of
the densest pin channels. The step then measures the reach over every row
and adds a cluster at the first site that no cluster serves, until none is
left (flow/lib/spares.tcl).

The partitions place their clusters in the legalized rows, after timing
repair, where their rows have room. The top's channels are full by then,
so the top places its clusters ahead of global placement and the placer
works around them. The counts below are those of the release run. A lane's
clusters serve all four instances, and the top's stand in its columns and
channels.

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Cells
   * - esu_lane
     - 11, in each of the four instances
     - 132
   * - esu_mem
     - 56
     - 672
   * - esu_top
     - 34
     - 408

The cells are named spare_N_CELL (spare_3_nand2_1, spare_3_tie), placed
fixed, and marked do-not-touch, the flops aside, so that repair never sizes or
buffers them. The tree builder refuses a do-not-touch flop. The flops are
left free and are held by their fixed place and their tied clock, which the
tree builder and repair pass over. The clusters are placed after the scan
stitch, so no chain takes them, and the clock scripts and the cell count
(make vt-share) leave them out by their name. The floorplan check holds
every level to the rule (make floorplan-check, item spares).

Revision 2
~~~~~~~~~~

Revision 2 of the top adds the OVERFILL error (Cambrai-ESU interface,
Registers) as a metal-only change on the routed top of revision 1, which
uses spare cells alone. The RTL, reference model and testbench of revision 2
are revision 1's with the patches in eco/, which make applies to a copy. In
the load stage a register WINDOW_FULL is set by a written beat whose node is
2,047 and cleared by the pointer's clear and by reset. A written beat while
WINDOW_FULL is set raises the OVERFILL error into the register block, where
STATUS bit 3 holds it like the other errors. The ID register's revision byte
becomes 0x02. The change is mapped by hand onto 39 gates of the cluster's
kinds (13 NOR2, 15 NAND2, 9 inverters and 2 AOI22) and written as a list of
cells and nets in eco/. The ECO step (flow/lib/spare_eco.tcl) reads the
routed top of revision 1. For each register it takes the spare flop nearest
a register of the same always block. Each gate takes a free spare of its own
kind or of one that computes its function with pins joined (a NAND2 on an
AOI22, an inverter on a NAND2). The gates that read a net of revision 1 are
placed first, on the spares nearest the drivers of those nets, in order of
the slew that the nets already have on revision 1's extraction. An SDFHx1
output that already drives three loads, such as wr_valid's, then gets its
new loads within one cluster of its register, and only the gates' own
outputs, each with one load, run far. The other gates follow, each on the
spares nearest the cells that drive its inputs and the register that it
feeds. A net whose loads in the change lie over 25 um from its driver
reaches them through a spare buffer, or an XOR2 with its other input tied
low, beside the driver and nearer the loads than the driver. Where none
stands beside the driver of one of the change's own nets, the loads go
through the free buffer or XOR2 that splits the net into its two shortest
branches, if both are shorter than the net, since the change's x1 gates
reach the slew limit at SS on about 45 um of wire. The register takes that
register's clock leaf and scan enable: WINDOW_FULL the leaf of wr_valid,
which no clock gate stops, and OVERFILL the leaf of the other STATUS errors.
It then joins the scan chain behind the nearest register of that leaf whose
output goes straight to the chain, a synchronizer's first stage excepted, so
that revision 2 stays full scan. Only the nets whose pins change are routed
again. No cell is added, removed, moved or resized, and the supply layers M8
and M9 are not touched.

Speed grade 1200
----------------

The speed grade 1200 is the same unit built again with clk at 0.8333 ns
(1.2 GHz), for tiles whose LPDDR5X-9600 controllers run at 1:8. It keeps
the SRAMs, LANE_MACS at 16, the cycle latencies, the rate in edges a cycle,
the die and partition outlines, the layer limits, the IR shares and the
spare clusters. The RTL does not change. The partitions are built from the
locked RTL, and the top from revision 2's sources (Revision 2), so a tile
of this grade reads ID 0x45535502 and reports OVERFILL in STATUS bit 3. The
base grade and its revision 2 are built as before.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Built from
     - Func constraints
     - Shift constraints
   * - esu_lane_1200
     - esu_lane
     - rtl/ as locked
     - esu_lane_1200.func.sdc
     - esu_lane.shift.sdc
   * - esu_mem_1200
     - esu_mem
     - rtl/ as locked
     - esu_mem_1200.func.sdc
     - esu_mem.shift.sdc
   * - esu_top_1200
     - esu_top
     - rtl/ with the patches of eco/, and the views of esu_lane_1200 and
       esu_mem_1200
     - esu_top_1200.func.sdc
     - esu_top.shift.sdc

Each level runs the flow scripts of the level that it builds again and then
its own settings (flow/esu_lane_1200/setup.tcl and the like). Synthesis of
every level reads the base grade's func constraints. At 0.8333 ns every cone
with less than 104 ps of slack at 0.9375 ns would miss the clock, and
synthesis would keep its balanced build, which in release 1.2 took the lane past 55% of its
outline. The partitions' synthesized netlists are therefore the base
grade's byte for byte, and no level's synthesized area depends on the
grade's clock. The speed comes after placement (Threshold voltages).

Clocks
~~~~~~

Clocks and modes are those of the base grade (Clocks and modes), with clk
at 0.8333 ns in func, written as 833.3 ps in the constraints. reg_clk stays
at 5.0 ns, shift runs both clocks at 10 ns, and every clock keeps 30 ps of
setup and 8 ps of hold uncertainty. The period is 937.5 - 833.3 = 104.2 ps
shorter than the base grade's.

The port registers are still held within 30 ps of their mean clock arrival,
because 5% of the period, 41.7 ps, remains the larger figure of the
port-skew bar. The data transition limit stays at 150 ps, now 18% of the
period, since it follows from the cell tables and the SRAM views and not
from the clock.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

A path across a partition boundary has 833.3 - 30 = 803.3 ps in func. The
route between the partitions keeps the base grade's 272.5 ps, because its
wires and repeaters are the same, and each partition gives up 52 ps, half
of the 104 ps. Every port then has an input or output delay of 590 - 52 =
538 ps and keeps 803.3 - 538 = 265.3 ps inside its level. Two levels at
265.3 ps leave the route 803.3 - 2 x 265.3 = 272.7 ps, 0.2 ps more than
before, because the period shrinks by 104.2 ps and the sides give up 104 ps.
The memory partition still takes 90 ps of the top's share on its write
port, which has 538 - 90 = 448 ps of input delay.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input or output delay, base grade
     - Inside, base grade
     - Input or output delay, 1200
     - Inside, 1200
   * - every partition port in func but the write port
     - 590 ps
     - 317.5 ps
     - 538 ps
     - 265.3 ps
   * - esu_mem wr_valid, wr_node, wr_data
     - 500 ps
     - 407.5 ps
     - 448 ps
     - 355.3 ps

The hold budgets are the base grade's: an input delay -min of 20 ps, an
output delay -min of -20 ps, and 0 on the scan ports. The shift constraints
are the base grade's. The longest need in the table of routes, about 410 ps
for the dispatch bus with its launching register, fits the new 538 ps, and
the load write's 130 ps fits its 448 ps. Flat timing at 0.8333 ns proves the
boundary paths, as in the base grade.

Top port budgets
~~~~~~~~~~~~~~~~

The top's port budgets stay the same in ns. The neighbours' own clock to
output, logic and wire do not shrink with the clock, so a share of the
period would ask too little of the top. Counted from the mean clock arrival
at the port registers, and after the setup uncertainty, they leave the top
the following.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - Inside at 0.9375 ns
     - Inside at 0.8333 ns
   * - edge_valid, edge_data, edge_ready, result_valid, result_data,
       result_ready, and the scan ports on clk in func
     - 375 ps
     - 532.5 ps
     - 833.3 - 375 - 30 = 428.3 ps
   * - load_valid, load_data, load_ready
     - 470 ps
     - 437.5 ps
     - 833.3 - 470 - 30 = 333.3 ps
   * - register port, on reg_clk
     - 2.0 ns
     - 2,970 ps
     - 2,970 ps
   * - every port in shift
     - 2.0 ns
     - 7,970 ps
     - 7,970 ps

Threshold voltages
~~~~~~~~~~~~~~~~~~

Every path within one clock loses 104.2 ps. The layouts of release 1.3.1
had 14.0 ps of setup slack at SS at the top, 24.9 ps in the lane, 35.6 ps
in the memory partition and 17.3 ps in flat timing, so their worst paths
need 90.2, 79.3, 68.6 and 86.9 ps more at the new period. The crossbar's
farthest bank-to-response path, estimated at 650 ps with its uncertainty
(Memory partition), keeps 833.3 - 650 = 183 ps against about 290 ps.

The base grade uses RVT and LVT cells. At this grade, in placement and
ahead of the first timing repair, every RVT cell with less than 150 ps of
setup slack at 0.8333 ns by the placement estimate takes its LVT master.
RVT stays only where the slack allows it, for leakage. The repair then
takes SLVT where LVT does not close a path, and no level may have more than
25% of its cells in SLVT. The flavours share every footprint, so a swap
moves no cell, and the outlines, the channels and the spare clusters hold.
Each flavour's implant needs fill cells of its own, so the fill takes all
three flavours.

The clock trees stay in RVT. Swapping every cell of a built tree to SLVT
was tried on a full build of the grade: it gave the lane nothing (+21.4 ps
against +22.3 ps at the final extraction), and the top, placed against the
partitions' new timing views, overflowed its global route by one track
below the clk pin.

Pins and scan chains
~~~~~~~~~~~~~~~~~~~~

The grade's top presents the base grade's pins and straps (Floorplan, Pin
table). Its floorplan reads the table and places every signal pin on the
table's layer and rectangle (flow/lib/pin_table.tcl, called from
flow/esu_top/floorplan.tcl with the table that the setting pin_table in
flow/esu_top/setup.tcl names, as for the base grade), and its power grid
keeps the M9 straps equal to the table's. make pin-check-esu_top_1200 holds its final
layout to the table.

In release 1.4 the grade's top had placed its pins on its own layout. Every
pin kept its side and layer, and the supply straps were the base grade's,
but 385 of the 584 signal pins stood elsewhere on their edge. The
pin-by-pin comparison of release 1.4's record layouts of esu_top and
esu_top_1200 (scripts/pin_table.py compare) gives the largest move of a
pin's centre in each group that moved.

.. list-table::
   :header-rows: 1

   * - Ports
     - Pins
     - Moved
     - Largest move, um
   * - reg_write
     - 1
     - 1
     - 28.608
   * - reg_addr
     - 4
     - 4
     - 28.320
   * - reg_rdata
     - 32
     - 30
     - 28.224
   * - reg_wdata
     - 32
     - 16
     - 24.384
   * - reg_ack
     - 1
     - 1
     - 9.312
   * - reg_rst_n
     - 1
     - 1
     - 9.024
   * - edge_data
     - 96
     - 87
     - 6.336
   * - reg_req
     - 1
     - 1
     - 5.952
   * - reg_clk
     - 1
     - 1
     - 5.856
   * - scan_en
     - 1
     - 1
     - 3.072
   * - load_valid, load_ready
     - 2
     - 2
     - 2.496
   * - scan_out
     - 35
     - 6 (bits 29 to 34)
     - 2.304
   * - edge_ready
     - 1
     - 1
     - 2.112
   * - edge_valid
     - 1
     - 1
     - 1.056
   * - result_data
     - 144
     - 138
     - 1.056
   * - rst_n
     - 1
     - 1
     - 0.288
   * - load_data
     - 192
     - 93
     - 0.192

clk, scan_in, result_valid and result_ready did not move, and the 34
straps were equal. A group's span hides the moves inside it, so the change
is sized pin by pin (design review P3).

The top's own chains (bits 29 to 34) are the only ones whose pins the top
chose for itself, beside the ends of chains stitched in placement order
(Test). With those pins now fixed, each of the six chains is stitched in
the stripe of its clock domain nearest its scan_in and scan_out pins, and
it starts at the flop nearest scan_in (flow/lib/stitch.tcl, setting
scan_stitch_by_pins). The partitions' chains are stitched in their own
layouts and are not affected.

Result path
~~~~~~~~~~~

As the base grade places it, the egress read path ends in the result
registers, which stand in the bit slices of the three channels and the
east column. Their outputs cross up to 300 um of repeated wire to the east
pins and arrive up to 872.7 ps after the clock edge at SS with derates,
against the 840.9 ps that the result budget allows at 0.8333 ns (design
review K1). At this grade the 108 result registers of the channels' slices
stand in the east column instead, in the row below the slice of the same
place there, and the registers of the east column's own slices stay where
they are. The long wire then lies ahead of the register, on a path of a
whole period from the reorder entries and the bypass select, and the
output path is a few micrometres of wire from register to pin. The last
select stage goes with its register, since the placer draws it there.

Clock tree
~~~~~~~~~~

The top's tree is built as in the base grade, by the tree builder with
the partitions' clock pins as sinks that carry their own insertion delay
from the timing views, and its buffers are spread over the rails in rounds
in the same way (Clock distribution).

The designed trunk of the plan was built in release 1.4.1
(flow/esu_top/trunk.tcl, commit 28a46e0) and taken out again (commit
fa333f3), because it gained nothing. Its root buffer stood below the clk
pin in the channel between lanes 1 and 2, with feeds to the other two
channels. Each bay had a tap buffer for its clock gates and one for its
ungated registers, and each partition pin had a buffer of its own in the
nearest channel. Every trunk buffer stood under an M9 strap pair. The tree
builder built below the taps and the gates, and every branch was then
padded with buffers to the latest branch. The latest branches were the
egress entry gates' copies in the channels (up to 495 ps at SS before
padding), whose gated trees took up to 200 ps, so the trunk ended later than
the tree builder's tree and needed 268 pads. Both trees were built on the
same placement and measured after the tree with make
esu_top_1200-clock-figures, and at sign-off (run record of release 1.4.1,
Clock trunk).

.. list-table::
   :header-rows: 1

   * - After the tree
     - Tree builder, record run
     - Designed trunk
   * - mean insertion at the top's registers, SS
     - 502.1 ps
     - 512.8 ps
   * - spread of the top's registers, SS
     - 486.3 to 515.5 ps
     - 476.8 to 547.5 ps
   * - spread of the top's registers, FF
     - 261.7 to 283.3 ps
     - 254.4 to 304.3 ps
   * - partition clock pins, SS
     - 202.0 to 237.6 ps
     - 206.7 to 251.6 ps
   * - port registers, largest distance from the mean, SS and FF
     - 15.1 and 10.5 ps
     - 36.0 and 24.6 ps
   * - worst setup after the tree, SS
     - +30.2 ps
     - -0.6 ps
   * - clock buffers on one rail segment, at most
     - 2
     - 24
   * - setup and hold at sign-off
     - +38.4 and +9.7 ps
     - -0.9 and -11.0 ps
   * - load port at sign-off, setup at SS and hold at FF
     - +42.5 and +10.3 ps
     - +27.1 and +13.3 ps
   * - static drop at the top
     - 1.03%
     - 1.32%

Input ports count their budget from the mean arrival, which is late at SS,
while the port register is captured by its early arrival, so the load
port's paths lose about 80 ps to the tree and its 5% OCV. At FF the same
registers see the clock after the mean, so their hold needs delay there,
and a delay cell takes about 2.5 times as long at SS as at FF. Hold repair
pads in coarse steps, so the ECO trims the padding (flow/lib/hold_trim.tcl):
on every path with less than 40 ps of setup at SS it takes out delay cells,
or makes them smaller, as long as the path keeps the hold margin plus 4 ps
at FF. The route's repair keeps 20 ps of setup in hand at the global route,
because the wire-bound paths to lane 3 and from lane 0 to the result
registers came out of detailed routing up to 25 ps worse than its estimate.
The grade's top takes none of the base top's three repair settings (Repeaters
at the top): its placement is repaired once, its route keeps no slew margin,
and its ECO repairs the slew of every net over the limit. Its layout met
every limit that way.

Power grid
~~~~~~~~~~

The grid is the base grade's. Its M9 straps are the block's supply pins
and stand in the pin table, so a strap pair can no longer be added at this
grade. The top's static drop is held by the clock buffers instead: at most
two stand on a rail segment of a row, under the existing M9 pairs (Clock
tree). In the record run of release 1.5 the top's static drop is 1.086%
of its 1.5% share, against 1.029% in release 1.4.1, 1.147% in release 1.4,
when four clock buffers could share a rail, and 1.59% in a build of release
1.4.1 in which six did (design review K4 and P1).
``make ir-map-1200`` draws the map from the sign-off run.

Resets and crossings
~~~~~~~~~~~~~~~~~~~~

The bounds of the clock-domain crossings (Clock-domain crossings) become
one clk period of the grade.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Maximum delay
   * - request level, held write, address and write data, acknowledge
       level, read data
     - 0.8333 ns
   * - rst_n to its synchronizers on clk and reg_clk
     - 0.8333 ns
   * - reg_rst_n to its synchronizer on reg_clk
     - 5.0 ns
   * - reg_rst_n to its synchronizer on clk
     - 2.8333 ns

Held data is sampled at least two periods of the capturing clock after it
was launched, 1,666.6 ps on clk and 10 ns on reg_clk. The bound of 833.3 ps
leaves at least 833.3 ps of margin into clk, against 937.5 ps in the base
grade, and 10,000 - 833.3 = 9,166.7 ps into reg_clk, against 9,062.5 ps.
rst_n keeps its 375 ps of input delay from the clk edge at the pin, so its
paths to the synchronizers have 833.3 - 375 - 30 = 428.3 ps, against 532.5
ps. reg_rst_n keeps 5,000 - 2,000 - 30 = 2,970 ps to reg_clk and 833.3 - 30 =
803.3 ps to clk, against 907.5 ps.

A register transfer's round trip between the clocks runs from the rise of
the core's acknowledge to its fall. The acknowledge takes up to three reg_clk edges to
drop the front end's request level (one edge of phase and the two
synchronizer flops), and the request level's fall takes up to three clk
edges to lower the acknowledge. That is 15 + 3 x 0.8333 = 17.5 ns, or
15 / 0.8333 + 3 = 21 clk cycles, against 15 + 3 x 0.9375 = 17.8 ns or 16 + 3
= 19 cycles in the base grade. rst_n's minimum of 32 clk cycles lasts 26.7
ns at this grade and still covers it, with 11 cycles to spare against 13.
The other reset figures of the interface count cycles of their own clock
and do not change.

Power
~~~~~

The SRAM power at full activity that sign-off adds for the IR analysis is
scaled by the clock, 1.2 / 1.0667 or about 1.125, and rounded up to 0.01
mW.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Base grade, mW
     - 1200, mW
   * - fakeram_256x128
     - 4.0
     - 4.5
   * - fakeram_256x64
     - 2.5
     - 2.82
   * - fakeregfile_128x64
     - 1.5
     - 1.69

That is 8 x 4.5 + 8 x 2.82 = 58.56 mW in the memory partition and 1.69 mW
in each lane, 65.32 mW of the die's power in all against 58 mW. An SRAM
clock pin that runs free draws 1.345 pJ x 2 x 1.2 GHz = 3.23 mW, against
2.87 mW, so the SRAM clock gates save more at this grade. The IR shares
stay at 1.5% for the top and 1.5% inside each partition.

On the sustained workload at TT the top must stay at or below 146 mW,
release 1.2's bound of 130 mW scaled by 1.2 / 1.0667. Leakage is given on
its own, because SLVT raises it at any clock.

Testbench periods
~~~~~~~~~~~~~~~~~

The grade's levels run the base grade's testbenches with clk at 0.8333 ns,
with two exceptions. The top testbench sweeps register accesses across the
clock crossing and needs three reg_clk periods (15 ns) to span a whole
number of clk periods, sixteen at 0.9375 ns. Its clock has a resolution of
0.1 ps. Within 1% of 0.8333 ns the only such period would be 15 / 18 =
0.83333 ns, which that resolution cannot give, so no period near the
grade's gives a fixed crossing. The two runs that sweep the register port, errors and regs,
therefore run at 0.9375 ns, and every other run at 0.8333 ns. The cycle
figures (rate, destination latency slack, gather latency) do not depend on
the period in these zero-delay simulations.

This is a limit of the grade's verification. The sweeps that find the
cycle in which a register access takes effect against the traffic are not
simulated at 0.8333 ns. The resets and reset_transfer runs do carry register
transfers across the crossing at 0.8333 ns, but at no fixed phase.

Test
----

Every flop is a scan flop (SDFH cell). The chains are stitched after the
first global placement, in placement order, and each chain stays inside one
level and one clock domain. The lane orders its chains again by clock-tree
leaf once its tree is built, so that few chain hops run between leaves and
need hold buffers. Chains of about 600 flops keep the shift of one
pattern to 6 us at 10 ns. The grade's top stitches its own chains from
their fixed pins instead (Speed grade 1200, Pins and scan chains).

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Chains
     - Flops, about
     - Top scan port bits
   * - esu_lane
     - clk
     - 6 in each lane
     - 4,813 in each lane
     - 0 to 5 lane 0, 6 to 11 lane 1, 12 to 17 lane 2, 18 to 23 lane 3
   * - esu_mem
     - clk
     - 5
     - 3,000
     - 24 to 28
   * - esu_top
     - clk
     - 5
     - 3,000
     - 29 to 33
   * - esu_top
     - reg_clk
     - 1
     - the register front end
     - 34

A partition's scan ports are declared in its RTL with scan_out tied to 0.
Its chains are stitched in its layout, and the top wires its scan ports to
the top scan ports as listed.

Clock gates (esu_clock_gate) pass the clock whenever their test enable, the
level's scan_en, is high, and shift thus reaches every gated register. The
gate of a register group with a reset value also opens while its level's
reset is asserted, so that the synchronous reset is clocked in.

A synchronizer's first stage is followed in its chain by its own second
stage. The first stage then drives that one flop only, and no chain ends on
it, which keeps its load and its resolution time as in function.

scan_en reaches each level through a buffer tree and is not timed, because
it is constant in each mode. Nothing is kept through shift. Both rst_n and
reg_rst_n must be applied after it, overlapping, each for its minimum length
with both clocks running. rst_n alone would leave the register front end in
whatever state shift left.

A shift simulation through every chain of the final netlists and the
four-state reset simulation check these rules (make scan-sim and make
reset-sim).
