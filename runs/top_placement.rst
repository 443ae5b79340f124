Top-level placement
===================

The first top placement (540.2 x 252.2 um) used the partitions' views from their
first placements. Three of the floorplan checks failed there: about 2,420 nets crossed
the cut between ``u_bank1`` and ``u_ring`` against 1,934 usable tracks, because
synthesis paired ``u_bank0`` with ``u_bank2`` and ``u_bank1`` with ``u_bank3`` in the
line-return select and pulled all four line buses to the middle, and the two ready
inputs of the output ports had no flip-flop behind them. The RTL then split the line
return into a west and an east half, each registered, and registered both ready
inputs.

Run P1 placed the top again from the taller partitions' views: 539.2 x 262.4 um
(2.06:1), worst setup slack -47.3 ps and total -190.7 ps at SS with ideal clocks. The
top's own logic gathers under the read-data pins in the north strip. The strip has
not been routed, so its congestion is still judged from net counts alone.
