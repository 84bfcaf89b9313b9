Design review
=============

The plan was reviewed against the requirements by reading it, with concrete
cases worked through step by step. Each row below is a fault that was shown
with a failing case, the fix that the specification now carries, and the
bench run or flow run that covers it. Bench runs are named by their
``+test=`` argument.

Rows 15 to 18 come from a second review, of the changes made during
layout: the logger's later cluster fetch and pending flags, the top's wider
floorplan, the scan stitching and the sector's port budgets. It also
ran the logger in a unit bench of its own over 3,000 maps (144,517 records,
no error), which is not part of the repository.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Column 0 of row r needs the previous sector's column 11 of row r+1,
       the last word of that row, which arrives three registers later. A scan
       one word behind the link tests column 0 about four cycles before that
       cell exists, so every sector boundary, the wrap from sector 3 to 0
       included, sees a stale cell from the previous map.
     - high
     - Row r is read only when row r+1 and its edge cells are in, in cycles
       6r+12 to 6r+17 of the map. All four exchanges have the same depth.
       Latency grows from 26 to 29 of 33 cycles.
     - ``edges``: seeds and near-seeds on columns 0 and 11 of every row of
       every sector, against the model; latency figure in ``workload``
   * - 2
     - ``reg_rst_n`` pulses while the core is serving a read. The register
       side restarts with a write and takes the core's late acknowledge of
       the read as the write's, so the write is lost. A short core reset
       after an acknowledge but before the request falls makes the core
       perform the access twice.
     - high
     - The core's reset state is synchronized into the register port's
       domain, and a register-port reset clears the request, which the core
       sees fall. The core takes a request only after seeing it low, and acknowledges only an
       access whose request is still up. The register side starts a request
       only after seeing the acknowledge low. Holding registers have no
       reset.
     - ``port_reset`` and ``core_reset``: each reset alone during a read and
       a write, and an access in the first cycle after each reset ends
   * - 3
     - A setting written during map m is swapped in at map m+1's start while
       map m's rows 10 and 11 and its pair tests are still in the pipeline,
       so map m is judged with mixed settings.
     - medium
     - Settings are staged at each map start, and every unit loads them when
       the map's first data reaches it.
     - ``workload``: settings changed every few maps with seeds in rows 10
       and 11, against a model that applies settings per map
   * - 4
     - A BIST start written mid-map raises ``BIST_EN`` while the ports are in
       use, which the macro datasheet forbids in the cycle before and after.
       After BIST, vetoes resume at once from lookup contents left by the
       march.
     - medium
     - Every functional and BIST ``MEN`` is low for two cycles around each
       ``BIST_EN`` change. Run enable, cleared by reset and by BIST, gates
       the function until software has reloaded the lookups.
     - ``bist_traffic``: BIST started mid-traffic, no veto until RUN is set,
       a correct veto on the first map after it; the MBIST run on the routed
       netlist (gate-level simulation)
   * - 5
     - With four clusters a sector there are 96 pairs. With open windows all
       are logged at one record a cycle, which falls 24 records behind every
       72-cycle map, and register reads of the log never complete.
     - medium
     - At most 63 records a map (see row 14), a counter of dropped records,
       and one cycle in eight kept for register reads.
     - ``open_windows``: windows fully open, every pair vetoed over consecutive
       maps, snapshot reads during logging
   * - 6
     - The top outline was 2,900 um tall, but the stack is 2,730 um, the
       south band 240 um, and the wrap needs channels north of sector 0 and
       south of sector 3.
     - medium
     - Die about 2,020 x 3,030 um with both channels drawn, re-derived from
       the placed sector.
     - first top floorplan and the floorplan check in CI (channel widths,
       pin sides)
   * - 7
     - The top had only TopMetal2 straps, which run parallel to the Metal1
       rails, so 19 of 20 rows of top cells had no supply.
     - medium
     - TopMetal1 vertical straps in the top's own regions.
     - top placement with the unconnected-supply check in CI, then the top's
       IR drop
   * - 8
     - Chains balanced only inside each level leave the top's chains about
       12.5% longer than the sectors', while all 20 shift together.
     - medium
     - All 20 chains within 10%, with short top segments ahead of sector
       chains where needed.
     - scan shift simulation and the chain-length report over all 20 chains
   * - 9
     - A separately gated ``BIST_CLK`` is not the pin from which the macro
       Liberty times ``DOUT``, so mbist-mode timing would read the wrong
       launch.
     - low
     - Each ``*_BIST_CLK`` is on the same net as its ``*_CLK``.
     - mbist-mode timing at both corners
   * - 10
     - Maps run back to back. Map m's clusters reach the top in about cycle
       94, after map m+1's start in cycle 72 has overwritten the only staged
       set, so map m is found with the old threshold and matched with the
       new windows. The sorter holds clusters until map end, so the pipeline
       is longer than a map.
     - high
     - A second staged set is copied from the first at each map's last
       word. Matching, classes and prescale load their working copies from
       the second set when the clusters arrive.
     - ``workload``: threshold and windows changed during map m with
       back-to-back maps
   * - 11
     - ``rst_n`` pulses low for two core cycles during a register access.
       The core is in reset for about 30 ns, which can fall between two
       ``reg_clk`` edges, so a sampled reset flag never shows it. The core
       then waits for the request to fall while the register side waits for
       the acknowledge.
     - high
     - The register side captures a core reset asynchronously and holds it
       until seen, withdraws the request, and once the core runs ends the
       access with ``reg_ack`` and ``PORT_STATUS`` bit 1 (outcome unknown).
     - ``core_reset``: a two-cycle core reset pulse during a write
   * - 12
     - ``rst_n`` falls just before a ``clk`` edge while a seed reads the
       lookup. The reset changes address and enable registers inside the
       macro's setup and hold window, which can disturb stored words, yet
       software may set RUN again without reloading.
     - medium
     - Lookup and snapshot contents are undefined after any core reset, and
       software reloads the lookups before it sets RUN.
     - ``core_reset`` reloads the lookups after the reset and checks the
       next maps
   * - 13
     - A record is 128 bits and is read in four 32-bit accesses while
       logging goes on. When the record being read is overwritten between
       the second and third access, software gets half of each of two pairs
       and cannot tell.
     - medium
     - A read of word 0 takes all 128 bits of both SRAMs in one free cycle,
       and words 1 to 3 come from that holding register.
     - ``ordering``: the oldest record read while the logger overwrites it
   * - 14
     - With four clusters and wide windows, more than 64 pairs are vetoed
       every map. One cycle in eight is kept free, which leaves 63 write
       cycles in 72, so a limit of 64 records either loses one uncounted
       record or grows a backlog every map.
     - medium
     - At most 63 records a map. Every further pair counts in
       ``DROP_COUNT``.
     - ``open_windows``: maps with 64, 73 and 96 vetoed pairs and
       ``DROP_COUNT``; the limit is reached because a sector keeps four
       clusters (at three there are at most 54 records)
   * - 15
     - The outline cannot reach 1.5 times as tall as wide while the height
       follows the stack. Four sectors of 476.28 um, five 30 um channels and
       the 226.8 um south band give 2,282.28 um, so the width would have to
       stay under 1,521.5 um, and the stack alone takes 1,525.68 um. The top
       came out at 1.13 (2,023.20 um wide) and then 1.04 (2,193.60 um).
     - medium
     - Open. A die of about 1,815 x 2,722 um has the same area and the ratio
       1.5, with the top's logic in a narrow east strip and a band south of
       the stack, but it lengthens the cluster buses to about 2.3 mm and
       narrows the strip that carries them. Not yet tried.
     - the ``outline`` row of ``signoff/pending``
   * - 16
     - The top's segments ahead of the sector chains took the flops nearest
       each sector's ``scan_in`` in order of distance, so consecutive flops
       lay on opposite sides of a ring round the pin: 448 mm of chain wire
       for 1,724 flops, 262 um a hop, 8.6% of the top's global-route wire in
       the strip where detailed routing stalled.
     - medium
     - Each segment is ordered as a walk from the pin, each step to the
       nearest flop left, and shifts back towards the pin. The 16 segments
       now take 1.7 to 3.7 mm each.
     - the stitcher's chain report, ``scan-sim`` on the routed top
   * - 17
     - The specification still gave 3,600 top flops, segments of 100 or 101
       and chains of 495 to 497 after the logger gained 139 flops.
     - low
     - The Scan section gives 3,738 flops, segments of 107 or 108 and chains
       of 502 to 504.
     - ``scan-sim`` chain lengths
   * - 18
     - The 0.15 ns minimum delay on the sector's settings, configuration and
       ``bist_start`` inputs was argued from a clock-to-Q plus two port
       buffers, but these inputs come straight from the top's registers,
       whose light-load clock-to-Q at the fast corner is about 0.113 ns.
     - low
     - The specification states the basis as it is. The sector keeps 0.15 ns
       until its next run, since its worst input hold slack at the fast
       corner is 0.171 ns.
     - flat timing, hold at the fast corner
