Top, global route
=================

The top's first global route overflowed by 78 tracks and missed setup by
86.5 ps, on paths from the lanes' result ports into the reorder buffer. It
now routes with no overflow and meets setup on the global route's
parasitics with the partitions' final views of 0d3547b's time, and is 26.9
ps short with those of their signed-off layouts, which the repair behind the
tree closes. The figures are from ``make esu_top-groute``.

Reorder buffer
--------------

Every lane's 144-bit result bus feeds all sixteen reorder entries, and the
placer had spread each entry over the whole die, from the west column to the
east column beside the memory partition. Each result bit became a chain of
repeaters along the north channel, and the worst path spent 413 ps in seven
buffers over 270 um::

    "register": "u_egress.g_entry[11].entry_stored", "start_register": "u_lane3/out_data",
    "slack": -86.5, "launch": 308.8, "logic": 77.1, "buffer": 412.9, "wire": 155.8,
    "buffers": 7, "length": 269.99, "per_mm": 2106.5, "best_per_mm": 364.2

The entry registers and the result register are now held by bit at the
floorplan, 36 bits in each of the three channels and the east column, in the
order of the lanes' out_data pins from west to east, so that no bit crosses
another where it leaves its lane. The held registers are released after
global placement, and the entry selects gather around them.

North channel
-------------

With the slices held, the overflow moved to the north channel above the
lanes' pins. Counted from the guides at x = 200 um, M2, M4 and M6 there were
all above 85% of their tracks, while M6 over the lanes below y = 205 um
carried fewer than 30 wires in each 5 um band. The repeaters of the buses
stood in the north channel, so every hop had its ends there and every pin
took its own tracks. The north channel over the lanes and the top 6 um of
each channel between lanes now hold no cells. Hard blockages fill the gaps
between the tap columns, and the rows stay so that their rails join the
columns to the grid.

Three further causes were found in the congestion reports:

- The M2 to M9 via stacks were as wide as the M9 straps, 1.6 um, at every
  rail, and closed the vertical tracks under each strap, a third of a
  channel (capacity 3 against 12 on the gcells beside). The stacks are now
  two cuts wide.
- The top's M6 and M7 wires over the lanes only cross, as the lanes
  obstruct M1 to M5, so they keep 10% for the router's detours instead of
  the 25% that stands for pin access.
- Before the tree, the gated clock of each reorder entry crossed the whole
  die and took tracks in the channels. Each entry's clock gate is now copied
  at the floorplan into every column of its registers.

With the partitions' final views, the router's repair buffered every wire
over a hardened block against switching neighbours, which no limit asks
for. In the route stage it inserted 36,064 buffers and overfilled the
rows (``RSZ-9906 ... 87999 sites short``). The top's layout-tool hook turns
those cures off, and on the same floorplan placement went from -100.4 to
+74.4 ps and the global route from -120.5 to +66.2 ps.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Partition views
     - Overflow
     - WNS, ps
     - TNS, ps
   * - entries left free (8d0086a)
     - placed
     - 78
     - -86.5
     - -7,662.3
   * - bit slices held, in a local copy
     - placed
     - 529
     - -19.0
     - -186.8
   * - and north channel free of cells, thin stacks, M6 and M7 at 10%, slices in pin order (c54b9a0)
     - placed
     - 0
     - -44.5
     - -133.2
   * - the same
     - final
     - 6
     - -98.7
     - -1,164.9
   * - and channel heads free, gates copied by column, neighbour cures off, partitions on the track grid (0d3547b)
     - final
     - 0
     - +47.5
     - 0
   * - the same (0ebd81b)
     - final, signed off
     - 0
     - -26.9
     - -34.0

On the latest views placement meets setup at +7.2 ps, and the global route
misses it by 26.9 ps on one path from lane 2's result bus into a reorder
entry, whose two select gates take 161 and 111 ps. Hold is repaired
after the tree. The floorplan check passes.

Not checked
-----------

The layout is sensitive to small changes in the floorplan: moving the
memory partition by 0.024 um gave one track of overflow in one gcell, on a
gated clock net of the reorder buffer, before the gates were copied at the
floorplan. The remaining margin is not measured. The dispatch paths from
the ingress in the west column to lane 3 carry twelve levels of logic after
their register (the plan's estimate assumed none), and are the worst paths
at placement in some runs.
