Runs
====

Each row is one run of a level's flow or of the sign-off command. Slack is at
the slow corner unless marked, by the flow's own timing up to routing and by
the sign-off command where the stage says so. The records named in the last
column give the paths, the cause and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Level, commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (die, um2)
     - Record
   * - synthesis
     - both, 435cb89 and 388308a
     - synthesis
     - 0 to +46 ps (estimate)
     - 0
     -
     -
     -
     -
     - ``synthesis-first.rst``
   * - P1
     - binner_partition, 435cb89
     - placement
     - +91.6 ps (forecast -110.3 ps)
     - 0 (forecast -3.7 ns)
     - -6.5 ps, ideal clock
     -
     -
     - 13,059
     - ``partition-place-first.rst``
   * - T1
     - binner, 435cb89
     - placement, without setup repair
     - -174.6 ps
     -
     -
     -
     -
     - 155,883
     - ``top-place-first.rst``
   * - T2
     - binner, 435cb89
     - placement
     - 0 (worst +118.9 ps)
     - 0
     - -7.2 ps, ideal clock
     -
     -
     - 155,883
     - ``top-place-first.rst``
   * - P2
     - binner_partition, b8a2bba on 388308a's RTL
     - routed and extracted (flow)
     - 0 (worst +61.2 ps forecast)
     - 0
     - +12.2 ps fast
     - 0
     - 0
     - 12,963
     - ``partition-route.rst``
   * - P3
     - binner_partition, b8a2bba on 388308a's RTL
     - sign-off, whole
     - +118.6 ps
     - 0
     - +16.9 ps fast
     - 0
     - 0
     - 12,963
     - ``partition-route.rst``
   * - T3
     - binner, bc33f3b on 388308a's RTL
     - routed and extracted (flow)
     - 0 (worst +16.0 ps)
     - 0
     - +7.7 ps fast
     - 0
     - 0
     - 155,883
     - ``top-route.rst``
