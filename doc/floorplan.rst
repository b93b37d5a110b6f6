Floorplan
=========

The device is a grid of 126 × 95 tiles, with logic columns from x = 2 to
x = 124 and rows from y = 2 to y = 93. The floorplan follows the pins. Copy A's
sixteen lanes enter on the left edge (bank 6) and copy B's on the right edge
(bank 3), each side with its own lane PLL in the lower corner, its edge clock
and its divided clock. The lane receivers of each side are placed by nextpnr
next to their I/O cells, because each receiver's first stages run on that
side's 120.24 MHz clock. The link selectors read one lane from each side, so
they settle in the middle of the device, where the router and the eight
engines also sit with the block RAMs and multipliers they use. The output link
leaves through bank 1 and the timing receiver enters through bank 0, both on
the top edge, near the fragment builder's output FIFO.

The PLLs are fixed by their BEL attribute: the lane PLLs in the lower-left and
lower-right corners, next to their banks' edge clocks, and the link and SRAM
PLLs in the upper corners, near the oscillator input on the top edge.

Triplication stripes
--------------------

The only placement constraints on logic are the triplication regions. Copy A,
B and C flip-flops of every protected bit are confined to three interleaved
sets of column stripes, four columns each: copy A in columns 2 to 5, 14 to 17
and so on, copy B in columns 6 to 9, 18 to 21, and copy C in columns 10 to 13,
22 to 25. The copies of one bit are therefore at least one stripe apart, and a
voter placed anywhere has each copy within eight columns. ``flow/preplace.py``
builds the regions and constrains the cells before placement, and stops the run
if a protected bit has fewer than three copies.

The packer puts a flip-flop into the slice of the logic cell that drives its
data, whatever else that net drives. Where a counter's carry chain drives all
three copies of its bits, one copy of each bit lands in the chain's slices,
and the chain then holds copies of different bits and often of different
copies, so no stripe can take it. The script therefore leaves every copy of
such a bit unconstrained (1,494 bits in synthesis 7). The copies of a bit
still never share a slice, because each copy is reset from its own
synchronizer and the two flip-flops of a slice share one LSR. You can move the
stripes to rows with ``PREPLACE_AXIS=y`` and change their width with
``PREPLACE_STRIPE``.

The placement picture of each full run is committed in ``runs/`` with the
run's record. No full placement of the design has completed yet; the run
record Place and route 2 gives the attempts and their causes.
