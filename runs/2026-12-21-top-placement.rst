bbv_top through detailed placement
==================================

Runs: ``make place-bbv_top``, 4 threads, on the placed sector's views (LEF,
and Liberty per corner written each in a session of its own after a trial
clock tree that is not saved, so the top's figures are estimates until the
sector is routed). Slow corner, placement parasitics, ideal clocks,
``scan_en`` and ``test_mode`` free. The runs that decided the top's floorplan
are below, in order.

Matcher spread over the die
---------------------------

The first top placements at four clusters a sector reported, in
``7_detail_place.log``::

    wns max -13.77
    tns max -2954.22

and the flow at commit ca38826, with the top at a starting utilization of
0.38 and a placement density of 0.70 but no blockages, started the resizer
from ``-8.859`` ns over 681 endpoints, the worst being
``u_matcher.pair_matched[41]``; we stopped that run. The layout picture showed the matcher's cells
spread over the channels between the sectors and the west margin, up to
1 mm from the rest of the matcher, because global placement fills every free
row it is given. The pair tests are one cycle from the cluster input
registers, so the spread put millimetres of wire into single-cycle paths.

Fix: soft placement blockages over the five 30 um channels and the west
margin (commit a80a5d0), which keep the top's cells in the east strip and
the south band.

scan_en
-------

With the matcher held together, the worst paths started at ``scan_en``::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_matcher.energy_low[0][117]$_DFFE_PP_
                                     -0.81   slack (VIOLATED)

The resizer had built a chain of five small buffers to the 3,600 scan flops
of the top. These paths exist only because the flow leaves ``scan_en`` free
(so that shift paths get hold repair later); in the func mode that sign-off
times, ``scan_en`` is held at 0. We still repair them, because shift mode
times them at 40 ns and the tree must not be a chain. Fix: ``scan_en`` gets
its own balanced buffer tree of eight loads a buffer.

Result
------

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ns)
     - TNS (ns)
   * - first placement at four clusters
     - -13.77
     - -2954.2
   * - denser east strip, ``scan_en`` chained
     - -0.81
     - -94.6
   * - ``scan_en`` tree
     - -0.50
     - -6.3
   * - soft blockages over channels and margin (commit a80a5d0)
     - -0.12
     - -0.30

The last figure is within the 5% bound (-0.375 ns). The worst path is
``scan_en`` into ``u_sector0``. Four slew violations remain on
``u_snap1``'s ``A_BIST_ADDR`` pins (0.59 ns against the pin's 0.38 ns
limit), left for the clock-tree stage's repair. Not run: clock tree,
routing, hold, IR drop.
