pfu_top placement and global route at two ways
==============================================

Run top-4 took the top from RTL through synthesis, floorplan, power grid, placement and global route
(``make top-groute``, 4 threads) on the RTL of commit e9b1f63, with the partition at two ways. It
placed against the views written from the partition's placed database of the same commit (run port-8
of ``runs/index.rst``, placed setup +16.7 ps). Clocks are ideal, the macros have typical views only and
the partition's view is that of a placed, unrouted block, so every figure is an estimate.

The smaller partition (76.788 x 188.73 um) gives a die of 412.032 x 215.808 um, with the centre column
from 168.564 to 238.464 um. The floorplan script derived everything from the abstract, so no
coordinate was typed in again.

Placement
---------

Setup is met at SS after detailed placement::

   Total cells:                   26755
   worst slack max 2.57
   tns max 0.00
   worst slack min -13.64

Hold is not repaired before the clock tree, so the hold figure only shows where the tree must start.

Global route
------------

The router ends with no overflow on any layer, and the band under ``u_port2`` carries 129 nets on M4
and 78 on M6 across its centre, against 456 and 342 tracks::

   M4              707715         92234           13.03%             0 /  0 /  0
   M6              539511         41248            7.65%             0 /  0 /  0
   Total          4193412        577699           13.78%             0 /  0 /  0
   band under u_port2: nets crossing its centre on M4 129, on M6 78

The congestion map (``pfu_top4_congestion.png``), drawn from the routing guides with the script's own
capacity model, peaks at 142% in the band row against ``u_port2``'s south edge, where the partition's
pins come down, and averages 32% along the band. The router's own report shows no overflow there, so
R8 is met at global route.

Setup at global route misses by 111 ps::

   worst slack max -111.31
   tns max -5877.28

The worst path runs from a second-level valid flop at the end of chain 33 to its pin ``scan_out[33]``
on the west edge, about 200 um away over the partitions, with a single BUFx24 and a slew of 1,272 ps.
The top has rows only in its centre column, so no repeater can stand on that wire. The next path, from
``u_l2_cache.compare_set`` to the walker's key, misses by 28 ps. The fix for the first is to end the
top's chains at pins beside the column, or to give the band repeater rows; neither was run yet. Timing
repair after global route is not part of the flow yet.

The placed top of run top-4:

.. image:: pfu_top4_placed.png
