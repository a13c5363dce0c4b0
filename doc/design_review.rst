Cambrai-ESU design review
=========================

The plan was reviewed before design work by reviewers who had no part in
writing it and who worked from the requirements and the plan alone. They
worked concrete cases through it, recomputed its budgets and reported only
faults that they could show with a failing case. Findings R1 to R9 come from
that review. Findings S1 to S4 were found in a second reading of the plan
after the first fixes. Findings C1 to C3 were found in a reading of the
signed-off design and its run records, and C4 to C7 in a reading of release
1.0 as the block that chip integration receives. Findings G1 to G6 come from
a review of the SRAM clock gates of release 1.2 by a
reviewer who had no part in them and worked from the requirements, the
specification and the interface alone. Findings H1 to H3 come from a review
of the spare cells and of revision 2 of the top, held in the same way before
the patches of revision 2 were written. Findings K1 to K4 come from a review
of the plan for the speed grade 1200, by one reviewer who worked mainly
against the budgets, from the requirements, the plan of the grade, its
sign-off limits and the figures of the built 1.0667 GHz design. Findings
P1 to P4 come from the review of the plan of release 1.4.1, one pin table
for the top.

The fixes cite the Cambrai-ESU specification and the Cambrai-ESU interface
by section. The states of K2 and K3 come from the record run of release 1.4
(runs/release_1_4.rst), those of K1, K4, P1, P3, P4 and S2 to S4 from the record
run of release 1.5 at commit cfae0fb (runs/release_1_5.rst), and that of P2
from release 1.4.1 (runs/release_1_4_1.rst). The state column gives the result of the
named test or run as it stands in the repository: the testbench runs are those of the function
checks of the sign-off command (lock, design, bench) on the top level, and
the layout runs are recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 4 38 7 27 20 4

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - R1
     - A destination of degree 1 reaches the lane input register in cycle 2
       and its only source beat in cycle 3. The replay SRAM writes the word
       at the end of cycle 3 and can return it only at the end of cycle 4,
       so the first gather issues in cycle 6 instead of 4. Every later step
       moves by two cycles and the result leaves at 2d + 46, over the bound
       of 2d + 44.
     - high
     - The first source transfer of a destination goes from the lane input
       register straight to the issue stage (specification, Lane).
     - Top bench, latency run at degrees 0, 1, 4, 5, 255 and 256. The first
       issue cycle cannot be seen at the ports, so the run checks the whole
       latency against 2d + 44.
     - passes, 5 cycles to spare
   * - R2
     - With one 8:1 select per lane placed under that lane, the SRAM column
       in the middle of the memory partition carries all eight 192-bit bank
       words (1,536 wires), the load write (204) and the requests (56). Only
       M6 runs east-west over an SRAM column, which gives about 1,970
       tracks, or about 1,480 after the global router's derating. Global
       routing overflows.
     - high
     - A 4:1 select for each half of the partition and a 2:1 select under
       each lane. No column then carries more than 1,028 wires
       (specification, Floorplan).
     - Global-route congestion run of the memory partition, with no overflow
       and the congestion map kept. The memory bench checks that every bank
       still answers in six cycles.
     - passes, no overflow and +59.7 ps on global-route parasitics
       (runs, memory partition placement)
   * - R3
     - The load pointer and OUTPUT_SCALE are clock-gated on their write
       enables. No write happens during rst_n, so their gates stay closed
       and the synchronous reset is never clocked in. After the reset the
       first load goes to whatever node the pointer held, and OUTPUT_SCALE
       keeps its old value. A scanned-in state survives a reset the same
       way.
     - high
     - The clock gate of a register group with a reset value opens while its
       level's reset is asserted (specification, Test).
     - Top bench, resets run (rst_n in mid-load after an OUTPUT_SCALE write,
       then a load and a destination checked against the reset values), and
       the four-state reset simulation.
     - passes
   * - R4
     - A header of degree 8 is followed by one source beat and then by the
       next header. The beat went to the lane without the last flag and
       nothing could close the destination. The lane waited for good, its
       reorder entry never filled and the unit stopped after 16 headers.
     - high
     - An end-only dispatch transfer closes the open destination, with
       edge_ready low for the cycle in which it is sent (specification,
       Dispatch bus, and interface, Errors).
     - Top bench, errors run: a short destination followed at once by a
       header, with the short result and FRAME checked.
     - passes
   * - R5
     - The core performs a WINDOW_BASE write and acknowledges it, reg_ack
       rises, and rst_n then clears the registers. The front end still held
       its request level, and after the reset the core saw a request without
       an acknowledge and wrote again, which moved the load pointer back to
       0 under new loads. After reg_rst_n alone, a reg_req that was still
       high was taken as a new request and performed twice.
     - high
     - The front end drops its request level when it sees the acknowledge.
       rst_n lasts at least 32 clk cycles. A reg_req already high when
       reg_rst_n ends is acknowledged without an access (interface, Register
       port handshake and Resets).
     - Top bench, resets and reset_transfer runs: each reset alone at its
       minimum length in each cycle of a register transfer, with the register
       value and the load position checked.
     - passes
   * - R6
     - A slot held until its result leaves the lane is busy for about 89
       cycles at degree 16. Eight slots then give about 1.44 edges per cycle
       at that degree, against about 1.53 when the slot is freed as soon as
       its last pass-two response is in.
     - medium
     - The lane normalizer holds the sums, and the slot is freed when its
       sums move into the normalizer (specification, Lane, as amended by
       S1).
     - Top bench, low_degree run (degrees 8 to 32), reported beside the rate
       run.
     - 1.507 edges a cycle
   * - R7
     - Sources A and B with a destination term of 0 score -0.2 and 0 in pass
       one, so the maximum is 0. A is reloaded with a term of 1.0 before
       pass two. Its score is then 1.0 above the maximum and its weight
       would be 693, which UQ0.8 cannot hold. The result matches neither the
       old nor the new window.
     - medium
     - A score above the maximum takes the weight 255. A destination whose
       node is reloaded between its passes has unspecified outputs, while
       its id, order and framing hold (specification, Weight, and interface,
       Ordering where requests meet).
     - Top bench, load ordering run: a node reloaded between the passes,
       with only id, order and framing checked.
     - passes
   * - R8
     - With WINDOW_BASE at 0xFC00 and a source id of 0x0010, a 16-bit
       subtraction gives local index 1,040 and a 32-bit one puts the source
       out of the window. A model and an RTL written from the plan disagree.
     - medium
     - WINDOW_BASE has 16 bits (bits 31:16 read 0) and the subtraction wraps
       modulo 2^16 (interface, Registers).
     - Top bench, errors run: a window that wraps past id 0xFFFF.
     - passes
   * - R9
     - Every SRAM input needs 50 ps of hold. With the SRAM clock pins
       balanced to the bank request registers, each of the 1,696 SRAM inputs
       needs two or three hold buffers. That is 3,400 to 5,100 cells, up to
       27% of the memory partition's estimate, and LANE_MACS would be set on
       a cell count 3 to 5% low.
     - medium
     - The SRAM clock pins take the clock about 40 ps ahead of the bank
       request registers, and the remaining hold buffers are counted before
       LANE_MACS is fixed (specification, Clocks and modes).
     - Hold at FF after the clock tree of the memory partition, with the
       hold-buffer count recorded.
     - passes. The final layout holds 2,608 hold buffers, 107 of them at
       the SRAM inputs and 823 after the SRAM outputs, where the SRAM
       model's fixed 218 ps read delay runs ahead of the bank data
       registers at FF (runs, memory partition sign-off)
   * - S1
     - Two degree-1 destinations reach one lane while its normalizer is busy
       with an earlier destination. The sums of the first are final and wait
       for the normalizer, but its slot was freed at its last pass-two
       response. The next destination takes the slot and overwrites the
       waiting sums.
     - high
     - The slot is freed, and its credit sent, only when its sums move into
       the normalizer (specification, Lane).
     - Top bench, low_degree run with a burst of low-degree destinations to
       one lane while the other lanes hold long destinations.
     - passes
   * - S2
     - reg_rst_n ends and a write is requested in the first reg_clk cycle
       after it. The front end's test for a request left over from before
       the reset looked at reg_req when the front end left reset, two flops
       after the pin rose, so it took the new write for a stale request and
       acknowledged it without performing it.
     - high
     - The stale test reads reg_req at the last three reg_clk edges, which
       in the front end's first cycle out of reset reach back to the last
       edge before the pin rose. Only a request high since that edge is
       skipped (interface, Resets, and specification, Clock-domain
       crossings).
     - Top bench, resets run: a write in the first reg_clk cycle after
       reg_rst_n ends. Register reset bench (esu_reg_reset_tb), port_release
       run: a write or a read raised in each reg_clk cycle around the pin's
       rise, after the rise too.
     - passes
   * - S3
     - rst_n falls while the acknowledge of a write crosses back to the
       front end. The core has performed the write and the reset wipes it,
       yet reg_ack rises and the requester takes the new value as written.
     - medium
     - An access whose acknowledge reached the front end before the front
       end saw the core reset counts as performed before the reset. It is
       wiped and not repeated. A request not yet acknowledged stays high
       through the reset and is performed once after it (interface, Resets).
       The core performs nothing in its own reset, so read data that the
       front end takes after the reset has cleared the core's acknowledge is
       still the read's (specification, Clock-domain crossings).
     - Top bench, reset_transfer run: rst_n asserted in each reg_clk cycle
       of a register transfer. Register reset bench, read_sweep run: a read
       of a written register with rst_n falling in 100 ps steps across the
       acknowledge's crossing.
     - passes
   * - S4
     - After scan shift only rst_n is applied. The register front end keeps
       the state that shift left in it, which can hold a request level with
       random address and data, and the core performs that random write
       after the reset.
     - medium
     - Both resets are required after scan, overlapping, each for at least
       its minimum length with both clocks running (interface, Resets, and
       specification, Test). The core performs nothing while reg_rst_n is
       low as a synchronizer on clk sees it, so a request level left in the
       front end is cleared before the core can act on it (specification,
       Clock-domain crossings).
     - Top bench, resets run from a random start state followed by both
       resets, and the four-state reset simulation. Register reset bench,
       both_resets and random_start runs: both resets at their minimum
       lengths, with reg_rst_n falling at several points late in rst_n,
       after random register traffic or from random flop values, and a
       write held across the resets, with every register checked.
     - passes
   * - C1
     - With the SRAM supply pads drawn at the floorplan, the memory
       partition lost 104 ps of setup and 67 ps of hold in sign-off (run 5
       of the first release run). Repair, hold and clock buffers belong to
       no placement region, and the legalizer keeps such cells out of the
       regions that hold the pin channels, so they crowded into the 7.7 um
       gaps between pairs. Legalization moved cells up to 155 um, and
       chains of small cells drove 120 to 180 um wires at 260 to 280 ps.
       No level's constraints limited the data transition below the
       library's 320 ps.
     - high
     - The regions steer global placement only and are removed after it.
       Data pins are held to 150 ps at every level, crossbar repeaters
       stand in the channels at most 90 um apart, and the SRAM clock buffer
       is a BUFx24 (specification, Memory partition and Transitions). The
       pads stand from the floorplan on.
     - Memory partition sign-off with the pads drawn at the floorplan,
       and the run record of the fix (runs, memory partition closure).
     - passes, +18.9 ps setup and +12.3 ps hold (runs, sign-off of the
       closure changes)
   * - C2
     - The equivalence proof of the top's placed netlist ended undecided
       after 1,209 s. The layout copies clock gates by slice column, and
       the proof found no partner for the 51 copies.
     - medium
     - The top is proved with the lanes and the memory partition as boxes,
       each partition at its own level, and each copy is merged into its
       source where cell and input functions are shown equal. An undecided
       proof fails the check.
     - make equiv, run by make signoff at every level.
     - passes at every level (runs, sign-off of the closure changes)
   * - C3
     - The Levels section argued that LANE_MACS = 8 would bring the total
       nearer 125,000 cells, while the first synthesis at 16 already gave
       115,514, below the estimate.
     - low
     - The section says that 16 is the setting nearest the estimate and
       names the rate and latency targets as the specification's.
     - Reading of the specification, Levels.
     - fixed
   * - C4
     - The specification derives a 150 ps data transition for the 0.9375 ns
       clock and both partitions hold it, but the top's constraints set
       none. The layout of 64c033c read up to 236.9 ps at SS against the
       library's 320 ps. Repair buffers meant for a spot over a lane were
       legalized to a channel's edge, so five repair-based ways of adding
       the limit lost timing or left pins over.
     - medium
     - Repeaters planned before global placement in every channel that a
       net crosses, placement estimates at M6, the lane's result and credit
       ports loaded with 30 fF, and the top's scan chains reordered by
       clock leaf (specification, Repeaters at the top and Partition port
       budgets). Both of the top's constraint files hold the limit.
     - Top sign-off electrical check in both modes, flat timing in both
       modes (runs, top level against the 150 ps limit).
     - passes, worst 125.2 ps at SS, top setup +14.9 ps and
       hold +14.7 ps, flat +19.6 ps and +10.9 ps in func (runs, release
       1.1)
   * - C5
     - make handoff copied the top's design constraints, which source the
       sign-off installation's Tcl by an absolute path and compute each port
       delay from the clock arrival of the netlist they are read with. An
       integrator's timer without that file stops at the line.
     - high
     - The hand-off constraints are generated from the final layout for
       each level, mode and corner, with port delays as numbers and every
       exception with its reason, and each is proved against the design's
       own (integration notes, Constraints).
     - make handoff, which stops on a file that names a file or does not
       read alone, and make handoff-sdc-selftest.
     - passes, 18 files read alone, largest
       difference 0.0010 ps (runs, release 1.1)
   * - C6
     - The top's slow timing view read about 30 ps below flat timing on
       result_data[136]'s late clock to output, and the cause was not
       found. An integrator has only the view.
     - medium
     - The views' arcs are written without the 5% derates, which the
       integration notes tell the integrator to apply. The asynchronous
       resets carry no arc, and the level bounds them itself (integration
       notes, Timing view against flat timing).
     - make view-check at SS and FF in both modes, against a bar of 18.75
       ps, run by make release, and make view-check-selftest.
     - passes, at most 2.2 ps optimistic
       (runs, release 1.1)
   * - C7
     - The top's scan pins spread along the north edge, where the pin table
       planned them over its east part.
     - low
     - The pin table puts the scan pins of each partition's chains within 6
       um of that partition's own scan pins, where the pin placer puts
       them, because in func a scan port has 375 ps (specification, Pins).
     - make floorplan-check, item pin_spans, and its bad copy scan_pin_span.
     - passes (runs, release 1.1)
   * - G1
     - The gate adds 31 to 38 ps at FF between the tree and the SRAM clock
       pin. With the branch point chosen for a 40 ps lead at the gate's own
       clock pin, the SRAM pin is only about 5 ps ahead of the bank request
       registers, and each of the 1,696 SRAM inputs misses hold by about 23
       ps before repair.
     - medium
     - The lead is taken at the SRAM pin behind the gate. The branch point
       is chosen among the ungated nets to the request registers by the
       hold that each gives into the SRAMs and out of them, as the flow
       prints for every net that it tries (specification, Clock
       distribution).
     - Hold at FF after the tree and in sign-off, with the hold buffers on
       SRAM inputs counted by class (make hold-buffers). Sign-off's port
       skew check after the tap.
     - passes, 73 hold buffers into the SRAMs against 181 in release 1.1,
       memory partition hold +14.3 ps (runs, release 1.2)
   * - G2
     - In the lane the gate's delay either makes the replay SRAM's pins
       later than the leaf's flops (about 30 ps short of hold on up to 144
       inputs a lane) or, with the tap moved up, takes about 100 ps from the
       combinational read and write enables, which the gate's latch needs
       59 to 80 ps ahead of its clock at SS.
     - medium
     - The lane's tap is chosen for a 20 ps lead at the SRAM pin, and the
       two enables are timed as clock-gating checks (specification, Clock
       distribution).
     - Sign-off of the lane, gating checks at SS and hold at FF, and the
       hold buffers on the replay SRAM's inputs.
     - passes, gating checks met and no hold buffer into the replay SRAM,
       lane setup +25.9 ps (runs, release 1.2)
   * - G3
     - The specification's Transitions section still had each bank's two
       SRAM pins on a BUFx24, and gave ICGx1 about 210 ps at the SRAM pin
       where the library gives about 370 ps.
     - low
     - The text names one ICGx5 for each SRAM pin and corrects the figures
       (specification, Transitions, Clock distribution).
     - Sign-off's electrical check of the SRAM clock pins.
     - corrected
   * - G4
     - A gate whose enable is tied high, or whose test enable stays high in
       func, passes every functional test and the equivalence proof, and
       only the power shows it.
     - medium
     - Each SRAM wrapper asserts that every edge at the macro's clock pin in
       func comes with that macro's enable, from the values sampled ahead of
       the edge.
     - Every bench run of both benches with the assertions. A copy of the
       term SRAM wrapper with its gate enabled always fails the memory
       bench's random and reset runs on the assertion (runs, release 1.2).
     - passes
   * - G5
     - The saving can only show where the power run reads the activity of
       the gated clock nets themselves.
     - low
     - Sign-off's power check simulates the final netlist and reads the
       activity of every pin, clock pins included. The figures are an
       estimate on the SRAMs' typical views.
     - Sign-off power at every level, with the SRAM instances' power
       tabled by make power-table.
     - passes, the SRAM clock pins at 0.46 mW in the memory partition and
       0.82 mW in each lane, from 45.89 and 5.74 mW (runs, release 1.2)
   * - G6
     - The interface did not say what the source window holds after rst_n,
       so a bench written from it cannot check gathers that follow a reset
       without a reload.
     - low
     - The interface gives the window's contents after rst_n (Resets).
     - A bench of its own beside the top's, esu_window_reset_tb, in the
       top's configuration as an extra bench. It loads the window, applies
       rst_n alone at its minimum length on an idle unit, during gathers and
       during a load stream, and then gathers every node again without a
       reload, each result checked against the reference model. Copies that
       lose the window in reset or keep the load pointer fail it.
     - passes, five runs
   * - H1
     - The plan took the new registers' clock from the nearest leaf of the
       tree. In the routed top of release 1.2 the nearest leaf to the load
       pointer is a branch of the load data's clock gate, which opens only
       on an accepted beat, and the nearest to the register block is a
       reg_clk leaf. On the gated leaf WINDOW_FULL would miss the clear of an
       idle WINDOW_BASE write and a reset, so the first beat of the next
       window would set OVERFILL, and on reg_clk OVERFILL would cross clocks
       unsynchronized.
     - high
     - Each new register takes the leaf of a register of its own always
       block: WINDOW_FULL that of wr_valid, which no gate stops, and
       OVERFILL that of the other STATUS errors (specification, Revision 2).
     - Equivalence of revision 2's final netlist with its patched RTL, which
       compares each register's clock and edge, and the bench's overfill run:
       an idle WINDOW_BASE write after a full window, a reset with no traffic
       and a 2,049th beat several idle cycles after the 2,048th.
     - passes
   * - H2
     - The plan did not say whether WINDOW_FULL's clear or its set wins. A
       WINDOW_BASE write performed in cycle P clears the pointer in P + 2,
       in which beat 2,048 of the old window is written to node 2,047. If the
       set wins, WINDOW_FULL stays set, and the first beat of the new window
       sets OVERFILL.
     - medium
     - The clear and the reset win over the set, as the pointer's clear wins
       over its step (specification, Revision 2).
     - The overfill run places the write at several offsets around beat
       2,048 with back-to-back beats. A copy with the set winning fails it.
     - passes
   * - H3
     - With its new registers outside every scan chain, revision 2 would no
       longer be full scan, and their faults could not be tested.
     - medium
     - The ECO joins each new register to a chain of its clock leaf in metal
       (specification, Revision 2).
     - The scan shift simulation of revision 2 (make scan-sim-eco) through
       all 35 chains, two flops longer than revision 1's, and hold in shift
       in revision 2's sign-off.
     - passes
   * - K1
     - The plan held that every port register of the top stands beside its
       pin. result_data leaves the egress slices in the three channels
       through the read select and about 300 um of repeated wire. In the
       released top its clock to output at SS is up to 808.7 ps from the
       clk pin without derates, and its arrival at the port 872.7 ps with
       them. With the port registers' mean clock arrival of 412.6 ps, the
       port must be reached by 833.3 + 412.6 - 375 - 30 = 840.9 ps at
       0.8333 ns, so it misses by about 32 ps. At 0.9375 ns the same sum
       leaves 945.1 - 872.7 = +72.4 ps.
     - high
     - The result registers of the channels' bit slices stand in the east
       column beside the result pins, with their last select stage, so the
       long wire lies ahead of the register on a path of a whole period
       (specification, Speed grade 1200, Result path). No RTL changes; the
       change that would also close it, an egress output register within
       the destination latency's 5 spare cycles, is only named.
     - Sign-off of esu_top_1200 (make signoff-esu_top_1200), with the port
       slack of every result_* pin at SS, and flat timing of the grade's
       three levels at 0.8333 ns.
     - passes: the result pins have +92.9 to +288.7 ps of setup at SS
       (record run of release 1.5, make scan-ports-1200's port slacks;
       +164.3 to +228.0 ps in release 1.4.1), sign-off +13.5 ps at the top,
       flat +22.3 ps
   * - K2
     - The lane's core is 72.84 by 92.88 um, so 55% of it holds 3,721.0
       um² of cells. The lane's area build is 3,703.8 um². The balanced
       build, which synthesis keeps where it rates better against the
       clock, came to 3,721.7 um² in release 1.2, made the lane 97.2 um tall
       and stopped the top's floorplan. At 0.8333 ns every cone with less
       than 104 ps of slack at 0.9375 ns misses, so synthesis at the grade's
       clock would keep the balanced build.
     - medium
     - Every level of the grade is synthesized with the base grade's
       constraints, so the partitions' netlists are the base grade's and
       the outlines hold. The speed comes after placement, from threshold
       swaps that keep every footprint (specification, Speed grade 1200).
     - Synthesized area of esu_lane_1200, esu_mem_1200 and esu_top_1200
       (make esu_lane_1200-synth, esu_mem_1200-synth and
       esu_top_1200-synth) beside the base grade's, and the floorplan check
       of each level of the grade with the base grade's outlines.
     - passes: the partitions' netlists are the base grade's, the top's
       cells 39,101.4 um² against 39,340.8 um² (boxes included), and the
       floorplan check passes at every level
   * - K3
     - Built from the locked RTL alone, a tile of the grade reads ID
       0x45535501 and has no OVERFILL in STATUS bit 3, while the function
       released for the base grade is revision 2.
     - medium
     - esu_top_1200 is built from the copy of the sources with revision 2's
       patches, and is checked with revision 2's testbench and proved
       against that RTL (specification, Speed grade 1200).
     - The patched top bench, with its overfill run, on the grade's RTL and
       final netlists (the bench check of signoff/esu_top_1200.toml), and
       equivalence of the grade's top netlist with the patched RTL (make
       esu_top_1200-equiv).
     - passes: the bench, gate simulation and equivalence checks of
       esu_top_1200's sign-off, and make esu_top_1200-equiv
   * - K4
     - The top's static drop was 1.38% of its 1.5% share at 0.9375 ns, and
       it grows with the clock by 12.5%, to about 1.55% (10.9 mV against
       10.5 mV). It forms at clock-buffer rails, where six BUFx12f on one
       rail gave 1.54% in release 1.3. More M8 straps over the top's rows,
       as first planned for the grade, would block the via stacks of those
       rails, which join the grid only under the M9 strap pairs.
     - medium
     - More M9 strap pairs where the IR map shows the drop, and at most two
       clock buffers on a rail segment, moved under a strap pair where a
       segment holds more. The map shows no rail near the share, so no
       strap is added (specification, Speed grade 1200, Power grid).
     - Static IR drop in sign-off of esu_top_1200 (make
       signoff-esu_top_1200) against the top's 1.5%, with the drop map
       committed.
     - passes: 1.086% of 1.5% in the record run of release 1.5 (1.029% in
       release 1.4.1), map in doc/images/esu_top_1200_ir.png
   * - P1
     - The pin table held the signal pins and left out the supply straps.
       The grade top's IR fix (K4) could still add an M9 strap pair, which
       changes the block's supply pins for the chip grid, and every pin
       check would pass.
     - medium
     - The table and the pin check hold every M9 strap shown as a pin by
       net, layer and rectangle, 17 for VDD and 17 for VSS. At the grade's
       top the drop is held by at most two clock buffers on a rail segment
       under the existing strap pairs (specification, Floorplan, Pin table,
       and Speed grade 1200, Power grid).
     - The pin check of all three tops (make pin-check), seen to fail on
       an extra VDD strap (make pin-check-selftest, case pin_check_extra).
       Static IR drop in sign-off of esu_top_1200 against the top's 1.5%.
     - passes: the pin check holds all three tops' final layouts in the
       record run of release 1.5, pin_check_extra is caught, and the
       grade top's drop is 1.086% of 1.5% with at most two clock buffers
       on a rail segment
   * - P2
     - Once the base top read the table, its layout would follow the table
       and nothing would compare the table with the released pins. A table
       generated from another layout would pass every pin check.
     - medium
     - The generator refuses every file but release 1.3.1's final layout
       of the base top, by its SHA-256. Up to release 1.4.1 the base top
       kept its region constraints and did not read the table. Since the
       register port's reset mend of release 1.5 it is laid out again from
       the table, and the comparison with the released pins stands at
       commit 2c1e5fd (specification, Floorplan, Pin table).
     - make pin-table-selftest (the generator refuses the grade's layout
       and a copy of the base layout with one digit changed), make
       pin-check-esu_top on the base top's final layout in the release
       run, and make pin-table-check, the first and last on a build of
       2c1e5fd.
     - passes in the record and release runs of release 1.4.1
       (pin-table-selftest, pin-table-check, pin-check-esu_top). Not run
       since, because no later base top rebuilds to the released layout
   * - P3
     - The grade top's pin change was sized from each group's span, which
       hides the moves within it. In release 1.4 the spans of edge_data,
       reg_wdata and scan_out were the base grade's, while pins inside them
       had moved by up to 6.336, 24.384 and 2.304 um.
     - low
     - A pin-by-pin comparison of release 1.4's record layouts of esu_top
       and esu_top_1200 (scripts/pin_table.py compare): largest moves
       reg_write 28.608 um, reg_addr 28.320 um, reg_rdata 28.224 um,
       edge_data 6.336 um, scan_out[29] to [34] 1.728 to 2.304 um, the 34
       straps equal. Each of the top's own chains is stitched in the stripe
       nearest its fixed pins, from the flop nearest scan_in
       (specification, Speed grade 1200, Pins and scan chains).
     - Setup and hold in func of every scan port of esu_top_1200 on the
       layout made with the pin table, in its sign-off.
     - passes: comparison run, and in the record run of release 1.5
       every scan port of esu_top_1200 has at least +60.0 ps of setup at SS
       and +14.5 ps of hold at FF in func (make scan-ports-1200)
   * - P4
     - The README, cut down to what chip integration needs, could lose how
       the block is built and checked.
     - low
     - The short README keeps one paragraph on building and testing that
       names make ci, make signoff, the machine's signoff command and
       tools/README.rst.
     - Reading of the README as released.
     - passes on the README of release 1.5

The review also recomputed the following and found them sound: the 96, 192
and 144-bit formats end to end, the mapping of nodes to banks, the
accumulator widths, the six-cycle gather pipeline and the visibility of a
load to the first gather of an edge. Its estimates of the sustained rate and
of the slack on the farthest bank-to-response path and the request broadcast
agree with the figures in the specification (Rate and latency budgets,
Floorplan). The top bench measures 1.629 edges a cycle on the rate workload.
The slack of the crossbar paths is measured at placement and global route
only, with ideal clocks.

The review of revision 2 also worked the following through and found them
sound: the count of written nodes at every offset of a WINDOW_BASE write
around beat 2,048 once the clear wins, the STATUS read two cycles after the
offending beat, a write of 1 to bit 3 in the cycle of an error, reg_rst_n
alone, the number of spare gates within reach of the west column, the reach
rule in the channels and beside the SRAMs, and spare flops with a tied clock
in the timing checks.

The review of the speed grade 1200 made two notes without a failing case.
The planned clock trunk of the top gave no branch to the egress slices in
the channels, where the top's worst path ended in release 1.1, and the trunk
must reach them. The interface's bound of under 20 clk cycles for a register
round trip becomes about 21 at 1.2 GHz, which rst_n's 32 still covers
(specification, Speed grade 1200, Resets and crossings). The review also
recomputed the periods, uncertainties and port budgets of the grade's limits
and the SRAM power scaled by the clock, and found them sound.
