First synthesis and the cluster count
=====================================

Run: ORFS synthesis of both levels (Yosys with the slang front end, ABC in
area mode against the slow corner, ABC's buffers removed), first with
``CLUSTERS_PER_SECTOR`` = 3, then with 4. Commits 351289f (N = 3) and
8b3edc0 (N = 4).

The requirements estimate 16,000 cells a sector and 18,000 at the top, and
ask for the cluster count that comes nearest 82,000 in all. From
``synth_stat.txt`` of each level (standard cells, macros left out):

.. list-table::
   :header-rows: 1

   * - level
     - N = 3
     - N = 4
   * - ``bbv_sector``
     - 8,454
     - 8,751
   * - ``bbv_top`` without the sectors
     - 32,474
     - 47,919
   * - whole design
     - 66,290
     - 82,923

A generic Yosys synthesis of the pair matcher alone gave 18,664 gates at
N = 3 and 31,653 at N = 4, which is where the top's growth comes from; the
sorters add about 300 cells a sector. N = 4 is within 1% of 82,000, so we
took it. The sector is half its estimate and the top more than twice its
own, which the specification explains.

Before synthesis at N = 4, the logger's pair selection was one priority chain
over 96 pairs, which a unit synthesis timed at -6.9 ns before placement.
Selecting by first-cluster block brought that unit to +0.5 ns (commit
8b3edc0).
