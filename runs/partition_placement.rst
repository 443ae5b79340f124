Partition placement
===================

Both partitions were placed with scan flip-flops swapped in and chains stitched by
location, clock gates mapped to ``ICGx2_ASAP7_75t_L``, LVT first and no SLVT.

Bank
----

The first run placed the bank in 110 x 176.6 um at 57.1% utilization, with a worst
slack of -17.8 ps. The second run inset the core by one site at the west and east
edges, so that only the M6 straps became supply pins, and ended at -33.4 ps.

.. code-block:: text

   Startpoint: u_line_out.low_data[164]$_DFF_P_
   Endpoint: lin_data[164] (output port clocked by clk)
      117.6  117.6 ^ u_line_out.low_data[164]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      121.2  238.8 v _39754_/Y (INVx1_ASAP7_75t_R)
             -17.8   slack (VIOLATED)

The worst paths run from the 563 line-output flip-flops to their north-edge pins,
40 to 110 um away, through an x1 scan flip-flop and an x1 inverter. Their input side
has 124 ps to spare, so the repair after the clock tree is expected to size them.
The next group is the tag compare into the ``head`` flags (-7.9 ps over 17 cells after
the macro's 240 ps).

An attempt to hold the port registers in a band under the north edge made global
placement worse (-48.7 ps) and left 316 repair buffers that detailed placement could
not legalize. It was dropped.

The bank's utilization (57.1%) is over its 52% target because the bank synthesized
to 27,900 cells against 21,000. The next floorplan keeps the width and grows the
height to reach 52%.

Ring
----

The ring was sized from its first synthesized area to 54.7 um wide (the plan's 37 um
assumed 19,000 cells) and placed at 51.8% with +33.0 ps. After the RTL's throughput
changes it placed at 52.5% with +71.4 ps. Its four scan chains came to 1,466
flip-flops each, over the limit of about 1,300, so the ring now has five chains.

Not run
-------

No clock tree, routing, hold analysis or IR analysis has been run on either
partition.

Second floorplan
----------------

The partitions were made taller to reach their utilization targets at the bank's
width: the bank became 110 x 192.8 um and placed at 52.4% with -24.2 ps (run P3),
and the ring, at the same height, 54.2 um wide for 50.1% with +21.9 ps (run P4). The
ring has five scan chains from this run on.

Run P4 was made with the four-entry line queue that the RTL keeps. An eight-entry
queue, tried for the workload's throughput and reverted, would have needed a 71 um
ring and seven scan chains.
