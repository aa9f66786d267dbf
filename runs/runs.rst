Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area
     - record
   * - bench, mutants, coverage
     - 3c04177
     - top
     - RTL
     -
     -
     -
     -
     -
     -
     - bench_mutants.rst
   * - first partition placement, PAIR_DEPTH 8
     - before a9dd5fb
     - partition
     - placement
     - -0.83
     -
     - 0.00
     -
     -
     - 43% utilization
     - partition_place_pd6.rst
   * - partition placement, PAIR_DEPTH 6
     - 3c04177
     - partition
     - placement
     - -0.017
     - -0.02
     - 0.00
     -
     -
     - 369,293 um2, 49%
     - partition_place_pd6.rst
   * - top placement
     - 3c04177
     - top
     - placement
     - 0.00 (func), -1.00 (flow SDC, test pins free)
     - 0.00 (func)
     -
     - 0 (trial global route, earlier placement)
     -
     - 5,153,137 um2, 69%
     - top_place.rst
   * - top placement, test pins without budget
     - after 5de0326
     - top
     - global route
     - -0.425
     - -1.80
     - 0.00
     - 28 gcells, none in the partition channels
     -
     - 69%
     - top_place.rst
