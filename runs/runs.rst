=========
Run Table
=========

Each run that decided something is listed below with the stage it reached.
Times are in ps at the slow corner (SS, 0.63 V, 100 C) for setup and the
fast corner for hold, with 5% OCV and 22 ps setup uncertainty, as the flow's
own reports give them. Sign-off figures are marked as such.

====  =======  ==========================  ===========  ========  ===========  ======  ========  =====  ============
Run   Level    What changed                Stage        WNS       TNS          Hold    Overflow  DRC    Area (um2)
====  =======  ==========================  ===========  ========  ===========  ======  ========  =====  ============
01    bank     merge width 64              placement    +29.8     0            -0.0    --        --     6,367
01    bank     merge width 32              placement    +5.2      0            -4.1    --        --     6,940
01    bank     merge width 16              placement    +9.6      0            -0.4    --        --     6,745
====  =======  ==========================  ===========  ========  ===========  ======  ========  =====  ============
