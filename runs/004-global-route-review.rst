Global route of the first placement
===================================

The first placement (before the second repair pass) was routed globally on M2
to M7 with the platform's 0.25 layer adjustment and unbuffered clock nets.
This answers the review's question whether the lane buses can pass the ring
buffers on M6 through the street between the two rows.

FastRoute reported no overflow on any layer::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              990293        471104           47.57%             0 /  0 /  0
   M3             1429407        734125           51.36%             0 /  0 /  0
   M4             1087800        318896           29.32%             0 /  0 /  0
   M5             1110529        189683           17.08%             0 /  0 /  0
   M6              817370         96966           11.86%             0 /  0 /  0
   M7              834686         31220            3.74%             0 /  0 /  0
   Total          6270085       1841994           29.38%             0 /  0 /  0
   groute: worst slack -105.3 ps, tns -3461.4 ps

The M6 congestion map (``3_groute_m6.png`` in the build folder) shows the
crossings over the ring buffers and along the street at 80 to 100% of their
tracks in places, and the east half of the core nearly empty on M6. The lanes
reach the rings without overflow, so the street of 22 um stays as planned.
The worst slack on the global-route estimate is 27 ps worse than on the
placement estimate.

===================  ==========
Figure               Value
===================  ==========
Total overflow       0
Wire length (um)     1,332,312
Vias                 1,217,577
===================  ==========

Not checked here: detailed routing, and routing with the clock tree built.
