Runs
====

Every run that decided something, in order. Timing is at the SS corner with scan
flip-flops, clock gates, 5% derates, 10% on the SRAM macros and 35 ps of setup
uncertainty, with ideal clocks at placement. The SRAM views are typical only, so
every slack here is an estimate. Utilization counts cells, taps and macros over the
core.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Utilization
   * - P1
     - ``dre_bank``
     - placement
     - -17.8
     - -22.2
     - not run
     - 0 (trial route)
     - not run
     - 4,164.8
     - 57.1%
   * - P2
     - ``dre_bank``
     - placement
     - -33.4
     - -248.0
     - not run
     - 0 (trial route)
     - not run
     - 4,161.9
     - 57.1%
   * - P1
     - ``dre_ring``
     - placement
     - +33.0
     - 0
     - not run
     - 0 (trial route)
     - not run
     - 3,923.1
     - 51.8%
   * - P3
     - ``dre_ring``
     - placement
     - +71.4
     - 0
     - not run
     - 0 (trial route)
     - not run
     - 4,017.6
     - 52.5%
   * - P3
     - ``dre_bank``, 110 x 192.8 um
     - placement
     - -24.2
     - -44.9
     - not run
     - not run
     - not run
     - 4,177.8
     - 52.4%
   * - P4
     - ``dre_ring``, 54.2 x 192.8 um
     - placement
     - +21.9
     - 0
     - not run
     - not run
     - not run
     - 4,145.6
     - 50.1%
   * - P1
     - ``manta_dre``, 539.2 x 262.4 um
     - placement
     - -47.3
     - -190.7
     - not run
     - not run
     - not run
     - 2,797.2
     - 70.0% with the partitions

Records
-------

.. toctree::
   :maxdepth: 1

   synthesis_counts
   partition_placement
   top_placement
   protocol_models
   throughput
