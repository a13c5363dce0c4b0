Cambrai-ESU interface
=====================

Cambrai-ESU takes destination headers and their source indices on a west
edge stream, source-node data on a west load port, and returns one result a
destination on an east result link, in the order in which headers arrived. A
register port on its own clock sets the output scale and the window base.
The arithmetic is defined in the specification (Cambrai-ESU specification,
section Arithmetic).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Side
     - Meaning
   * - clk
     - 1
     - in
     -
     - north
     - core clock, 0.9375 ns, or 0.8333 ns at the speed grade 1200
   * - rst_n
     - 1
     - in
     - asynchronous
     - north
     - core reset, active low
   * - reg_clk
     - 1
     - in
     -
     - north
     - register port clock, 5.0 ns, asynchronous to clk
   * - reg_rst_n
     - 1
     - in
     - asynchronous
     - north
     - register port reset, active low
   * - edge_valid
     - 1
     - in
     - clk
     - west
     - edge stream beat valid
   * - edge_data
     - 96
     - in
     - clk
     - west
     - header or source beat
   * - edge_ready
     - 1
     - out
     - clk
     - west
     - edge stream beat accepted when valid is also high
   * - load_valid
     - 1
     - in
     - clk
     - west
     - load beat valid
   * - load_data
     - 192
     - in
     - clk
     - west
     - one source node
   * - load_ready
     - 1
     - out
     - clk
     - west
     - low only in reset
   * - result_valid
     - 1
     - out
     - clk
     - east
     - result valid
   * - result_data
     - 144
     - out
     - clk
     - east
     - destination id and 16 outputs
   * - result_ready
     - 1
     - in
     - clk
     - east
     - result accepted when valid is also high
   * - reg_req
     - 1
     - in
     - reg_clk
     - north
     - access request, a level
   * - reg_write
     - 1
     - in
     - reg_clk
     - north
     - 1 for a write
   * - reg_addr
     - 4
     - in
     - reg_clk
     - north
     - register address
   * - reg_wdata
     - 32
     - in
     - reg_clk
     - north
     - write data
   * - reg_ack
     - 1
     - out
     - reg_clk
     - north
     - access done, a level
   * - reg_rdata
     - 32
     - out
     - reg_clk
     - north
     - read data, valid while reg_ack is high
   * - scan_en
     - 1
     - in
     -
     - north
     - 0 in functional mode, 1 in scan shift
   * - scan_in
     - 35
     - in
     -
     - north
     - scan chain inputs
   * - scan_out
     - 35
     - out
     -
     - north
     - scan chain outputs

All three streams are valid/ready. A transfer happens on a rising clk edge
at which valid and ready are both high. A source holds valid and its data
until the transfer.

Pins
----

Both speed grades and both revisions of the top present the same pins and
supply straps, given by one pin table, constraints/esu_top.pins.csv. It
holds the side, layer and rectangle of each of the 584 signal and clock
pins and the rectangle of each M9 supply strap that the block shows as a
pin, 17 for VDD and 17 for VSS. Signal pins are on M4 on the west and east
edges and on M5 on the north edge. A neighbour places its own pins against
this table once for every grade and revision. Its source and its checks
are described in the specification (Cambrai-ESU specification, section
Floorplan, Pin table).

Edge stream
-----------

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - header
     - [95]
     - 1
   * - header
     - [94:86]
     - degree d, 0 to 511
   * - header
     - [85:80]
     - ignored
   * - header
     - [79:64]
     - destination id
   * - header
     - [63:0]
     - destination term of head h in [16h+15:16h], BF16
   * - source
     - [95]
     - 0
   * - source
     - [94:64]
     - ignored
   * - source
     - [63:0]
     - source node id j in [16j+15:16j], global

A header of degree d is followed by ceil(d / 4) source beats. Source slots
past d in the last beat are ignored. A source's local index is
``(id - WINDOW_BASE) mod 2^16``. A local index of 2,048 or more is out of the
window.

Load port
---------

A load beat carries one node. Features are in load_data[127:0], head h and
feature f at byte 4h + f, signed INT8. The four BF16 source terms are in
load_data[191:128], head h at [128+16h+15:128+16h]. Beats fill local nodes 0,
1, 2 and so on from the load pointer, which wraps from 2,047 to 0 and returns
to 0 on every write of WINDOW_BASE and on a core reset.

Results
-------

A result carries the destination id in result_data[143:128] and 16 signed
INT8 outputs in [127:0], laid out like the features. Results leave in the
order in which their headers were accepted. At most 16 destinations are
held between dispatch to a lane and result transfer. A further header can
wait in the ingress, so the unit can hold 17 destinations for a short time.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Use
   * - 0x0
     - ID
     - read
     - 0x45535501 in revision 1, 0x45535502 in revision 2
     - identification. Bits 7:0 give the revision
   * - 0x1
     - OUTPUT_SCALE
     - read, write
     - 0x00000100
     - [15:0] output scale, UQ8.8. Bits 31:16 read 0 and ignore writes
   * - 0x2
     - WINDOW_BASE
     - read, write
     - 0x00000000
     - [15:0] global id of local node 0. Bits 31:16 read 0. A write also
       returns the load pointer to 0
   * - 0x3
     - STATUS
     - read, write 1 to clear
     - 0x00000010
     - bit 0 DEGREE, bit 1 WINDOW, bit 2 FRAME, bit 3 OVERFILL (sticky
       errors); bit 4 IDLE (read only). Bit 3 reads 0 in revision 1

Other addresses read 0 and ignore writes. IDLE is 1 when no destination is
held between header acceptance and result transfer and no beat waits in the
ingress. A read returns IDLE as it stands in the clk cycle in which the core
performs it. A destination counts as held from the cycle after its header's
acceptance to the cycle after its result's transfer.

Revision 2 of the top differs from revision 1 only in the ID value and in
OVERFILL. OVERFILL is set when a load beat is written to a local node that
an earlier beat has written since the last core reset or WINDOW_BASE write,
that is by the 2,049th beat and by every later one. A beat accepted from
the second clk cycle after the core performs a WINDOW_BASE write counts in
the new window and an earlier one in the old. A STATUS read performed from
the second clk cycle after the offending beat's acceptance returns the bit.
A STATUS read performed from the third clk cycle after the offending beat's
acceptance returns DEGREE, WINDOW or FRAME, later for DEGREE by the cycles in
which its header waits for a free lane with edge_ready low.

Each destination takes the OUTPUT_SCALE value in force when its header is
accepted. A write to OUTPUT_SCALE takes effect for headers accepted from the
first clk cycle after the core performs it.

Register port handshake
~~~~~~~~~~~~~~~~~~~~~~~

The port is a four-phase level handshake on reg_clk. The requester raises
reg_req with reg_write, reg_addr and reg_wdata stable and holds them until
reg_ack rises. reg_ack rises when the access is done, with reg_rdata valid
for a read (0 for a write). The requester then lowers reg_req, and reg_ack
falls in a later cycle. The requester raises reg_req again only after it has
seen reg_ack low.

The front end on reg_clk passes a level request to the core through a
two-flop synchronizer and receives a level acknowledge the same way. The core
performs an access when it sees the request high and its own acknowledge
low, outside both resets, then raises its acknowledge and holds the read
data. The front end drops
its request level as soon as it sees the acknowledge, without waiting for
reg_req to fall, and raises reg_ack.

Resets
------

rst_n and reg_rst_n are asynchronous inputs. Each is taken through a
two-flop synchronizer on its own clock and then acts as a synchronous reset.
Both clocks must run during a reset. reg_clk may stop while reg_req and
reg_ack are low and neither reset is applied.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Reason
   * - rst_n
     - 32 clk cycles
     - clears the core pipeline, the reset pipelines to the partitions and
       a register transfer's round trip between the clocks (under 20 clk
       cycles at 0.9375 ns)
   * - reg_rst_n
     - 4 reg_clk cycles
     - the synchronizer and the front end's state

No port accepts a transfer while the logic behind it is in reset. edge_ready,
load_ready and result_valid fall at the fifth clk edge after rst_n falls, so
a transfer can still happen at that edge. They stay low until the core has
left reset, and reg_ack is low after the third reg_clk edge after either
reset falls until that domain has left reset. After rst_n rises, edge_ready
and load_ready are high by the eighth clk edge.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - rst_n alone
     - Destinations in flight are dropped and no result of theirs leaves.
       The load pointer, OUTPUT_SCALE, WINDOW_BASE and STATUS return to
       their reset values, and in revision 2 every node counts as unwritten
       for OVERFILL. edge_ready, load_ready and result_valid are low.
       reg_ack is low from two to three reg_clk cycles after rst_n falls
       (when the front end sees the reset through its synchronizer) until
       as long after rst_n rises. An access whose acknowledge reached the
       front end before the front end saw the reset was performed before the
       reset. It is wiped by the reset and never repeated, and if reg_req is
       still high its reg_ack rises with the same reg_rdata once the reset is
       over. This includes every access whose reg_ack rose before rst_n fell.
       Every other access is performed once after the reset ends.
       The source window keeps its contents, except that a load accepted in
       the eight clk cycles before rst_n falls, or after it, may or may not be
       written.
   * - reg_rst_n alone
     - reg_ack is low. A pending access takes effect once or not at all. The
       core runs on and keeps its registers. The front end first waits for
       the crossing's acknowledge to fall. A reg_req that was already high
       at the last reg_clk edge before reg_rst_n rose is then acknowledged
       without an access (reg_rdata 0). A request raised later, even in the
       first cycle after the pin rises, is performed. While reg_rst_n is low
       the requester may lower reg_req before reg_ack rises. The access then
       takes effect once or not at all.
   * - both
     - every register returns to its reset value, and the port is idle. A
       request held across both resets is answered as under reg_rst_n alone.
   * - scan shift and back
     - nothing is kept. Both rst_n and reg_rst_n must be applied after
       shift, overlapping, each for its minimum length with both clocks
       running. rst_n alone leaves the register front end in whatever state
       shift left.

Errors
------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - degree 0
     - no source beats, a result of zeros
   * - degree 257 to 511
     - all ceil(d/4) beats are taken and the first 256 sources are used.
       DEGREE is set. Sources past the first 256 are not checked against the
       window
   * - source out of the window
     - that edge takes no part in either pass. WINDOW is set
   * - all sources out of the window
     - a result of zeros
   * - source beat where a header is due
     - the beat is dropped and FRAME is set
   * - load beat to a node already written in the window (revision 2)
     - the beat is written over the node as in revision 1. OVERFILL is set
   * - header where a source beat is due
     - the header is accepted. The open destination ends with the sources
       it has, FRAME is set, and edge_ready is low in the next cycle while
       the open destination is closed. The new destination's latency counts
       one cycle more. A header among the ignored beats after the first 256
       sources needs no such cycle

Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - load and gather of one node
     - A load accepted in or before the cycle in which an edge's source beat
       is accepted is seen by both passes of that edge. A later load of a
       node still in use gives the old or the new 192-bit word on each read,
       never a mix. A destination whose node is reloaded between its first
       pass-one issue and its last pass-two response has unspecified outputs,
       but its id, its order and the framing of the stream hold.
   * - two gathers of one bank in one cycle
     - one is served and the other refused and retried. The order is free
       and never changes a result
   * - WINDOW_BASE write in mid-traffic
     - applies to source beats and load beats accepted from the second clk
       cycle after the core performs the write, and certainly to those
       accepted after reg_ack rises. Beats accepted earlier use the old
       value
   * - OUTPUT_SCALE write in mid-traffic
     - a header accepted after reg_ack rises takes the new value. The order
       against a header accepted before reg_ack rises is free
   * - STATUS write and an error in one cycle
     - the error is kept. This holds for OVERFILL too
   * - WINDOW_BASE write and a load beat in one cycle (revision 2)
     - a beat accepted up to the cycle after the core performs the write
       counts in the old window, and may set OVERFILL there

Speed grade 1200
----------------

At the speed grade 1200 clk runs at 0.8333 ns (1.2 GHz), and reg_clk stays
at 5.0 ns. The function is that of revision 2, so ID reads 0x45535502 and
STATUS bit 3 is OVERFILL, as described above for revision 2.

Every figure in this document that counts clk or reg_clk cycles holds as
stated, the reset lengths and the cycles in which a register write takes
effect included. A register transfer's round trip between the clocks is
set mostly by reg_clk and takes about 21 clk cycles (17.5 ns) at this
grade. rst_n's minimum of 32 clk cycles, which is 26.7 ns here, still
covers it.

The pins and supply straps are those of the base grade (Pins).
