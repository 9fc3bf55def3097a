06 less M2 for the global router
================================

Run 05's database after the clock tree, routed again from global routing
with flow/global_route_pre.tcl, which offers the global router less of M2
(adjustment 0.55) and M3 (0.40), keeps M4 at 0.25 and M5 to M7 at 0.15, in
place of the platform's 0.25 on every layer. Detailed routing ran alone at
eight threads through its first iteration and was then stopped.

Global routing again ended with no overflow, with demand moved up::

    Layer         Resource        Demand        Usage (%)
    M2              849842        327838           38.58%
    M3             1586091        497746           31.38%
    M4             1595125        426729           26.75%
    M5             1870270        239209           12.79%
    M6             1343433         82461            6.14%
    M7             1445774         31049            2.15%

====================================  ==========  ==========
figure                                run 05      run 06
====================================  ==========  ==========
M2 demand at global route             479,817     327,838
setup WNS at global route (ps)        +0.10       -0.25
hold buffers added at global route    799         826
violations after the first iteration  45,365      36,669
M2 end-of-line keep-out markers       15,663      12,708
first iteration, elapsed              34:00 (6    21:29 (8
                                      threads)    threads)
peak memory of detailed routing       45.8 GB     46.2 GB
====================================  ==========  ==========

The first iteration leaves 19% fewer markers, still mostly on M2, for a
quarter of a picosecond of setup at global route. The setting is kept in the
flow. Not run: the later iterations, fill, GDS and sign-off. The slew misses
on the regression unit's feature net are unchanged (21).
