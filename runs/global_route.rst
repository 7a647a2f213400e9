Global routing
==============

The first global route of the first routed run used layer adjustments of
0.45, 0.35, 0.15 and 0.10 on met1 to met4, which take 49% and 39% of met1
and met2::

    met1       Horizontal     399688        205393          48.61%
    met2       Vertical       366989        225326          38.60%
    [INFO GRT-0101] Running extra iterations to remove overflow.

It was still running extra iterations after 25 minutes and was stopped.
The same clock-tree database routed globally with adjustments of 0.25, 0.20,
0.10 and 0.10 in 3 minutes with no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Total           969078        409214           42.23%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 3964015 um

Antenna repair on the global routes found 950 violations, inserted 279
jumpers and 2,898 diodes, and left nets that already had diodes unrepaired
(GRT-0243). What remains is counted by the sign-off antenna check.

Repair and antennas
-------------------

After global routing, repair on global-route parasitics left::

    worst slack max -0.163
    tns max -0.542
    worst slack min -0.071

Antenna repair on the global routes stalled the incremental global route
that follows it: it was still in congestion iterations after 20 minutes,
with non-default rules being dropped from clock nets, and was stopped. The
route stage now routes in detail first, checks antennas, and only then
repairs them and routes the changed nets again.

The first attempt of that stage (a trial copy, now flow/route.tcl) stopped
at ``detailed_route``, whose layer
options are no longer accepted::

    [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.
    stage route3_trial failed: DRT-0509

The stage left its failed database with the global routes, and detailed
routing was continued from it with the options removed. The first
detailed-routing pass ended with 62,993 violations, as expected before the
optimization passes.
