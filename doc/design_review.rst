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

Rows 19 to 28 come from a third review, of the top floorplan that is 1.5
times as tall as wide, given only the requirements and the specification.

Rows 29 to 31 are faults found in the top's RTL after it had been laid out,
and rows 32 and 33 come from a fourth review, of the mends of rows 29 to 31,
which worked the register port's resets through by hand and in simulations
of its own (more than 13,000 directed runs and 290 random seeds, some with
metastability modelled at the synchronizers).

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
     - The die no longer follows the stack. It is 1.5 times as tall as
       wide, the top's logic lies in a band south of the stack, and the
       strip east of it carries the buses (rows 19 to 28).
     - ``make check-outline`` on the routed top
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
     - The Scan section states the flop count, segment and chain lengths of
       the current build.
     - ``scan-sim`` chain lengths
   * - 18
     - The 0.15 ns minimum delay on the sector's settings, configuration and
       ``bist_start`` inputs was argued from a clock-to-Q plus two port
       buffers, but these inputs come straight from the top's registers,
       whose light-load clock-to-Q at the fast corner is about 0.113 ns.
     - low
     - The minimum on these inputs is now 0.08 ns, the top's clock-to-Q less
       0.03 ns, and the sector was rebuilt and signed off with it.
     - sector sign-off; flat timing, hold at the fast corner
   * - 19
     - At the area goal (u = 0.42, 1,728 x 2,593 um) the rate counts about
       603,000 um2 of rows in the strip, the channels and the west margin,
       which take no logic. The band's rows, 713,100 um2 after the SRAMs,
       would hold the top's 552,752 um2 at 77.5%, before the tree, repairs
       and repeaters.
     - high
     - The die is set by the strip width instead (row 20): 1,835.52 x
       2,753.52 um, the band at about 52%. The area goal is listed as not
       met.
     - ``runs/2026-12-22-top-outline.rst``: attempts A1 to A3 at the goal;
       ``signoff/pending``
   * - 20
     - The bottom of the strip carries 816 wires (four cluster buses of 125,
       four configuration read buses with their handshakes, thresholds, BIST
       status, scan, clocks, the shared configuration write bus and the
       34-bit wrap), not 770. In 193 um the vertical layers give about 860
       tracks, so the strip would need 95% of them.
     - high
     - The strip is 300 um wide (``MIN_STRIP_WIDTH``), about 80% use, and
       has a soft blockage so that the band's logic stays out of it.
     - global route of attempt B3, 580 overflows; the routed top
   * - 21
     - The ``clk`` pin sits beside the band, 1.65 mm below sector 0's east
       edge. Feeding the sectors' clock pins through 100 um repeater steps
       puts the top registers' mean near 4.2 ns at the slow corner, and the
       veto and summary outputs then need about 4.8 ns against the 4.275 ns
       that the 3.0 ns output budget leaves.
     - high
     - No change to the plan. The tree stage taps each sector's clock where
       the tree leads the registers' mean by the sector's insertion delay,
       and the outputs are timed at sign-off against the 3.0 ns budget.
     - top sign-off, output ports in func and mbist
   * - 22
     - The links keep a minimum input delay of 0 at the top's pins, but the
       sector's registers are clocked at the top's mean, about 1.5 to 2 ns
       after the pin at the fast corner, so all 136 link bits need hold
       delay at the top.
     - medium
     - The top's hold repair pads these inputs in the west margin, where
       placement allows repair cells.
     - top sign-off hold at the fast corner; flat timing
   * - 23
     - In func and mbist the top times ``scan_out`` against its 3.0 ns
       output budget, and sector 0's ``scan_out`` runs about 4.1 mm to the
       south pins.
     - medium
     - None in the plan. Sign-off times these ports in func and mbist.
     - top sign-off, ``scan_out`` in func and mbist
   * - 24
     - The snapshot SRAMs have their supply only on Metal4 columns, which the
       top's TopMetal1 straps run parallel to, so nothing in the plan's
       text crosses them.
     - medium
     - The top's grid already has Metal5 straps over both SRAMs, joined to
       TopMetal1 (``flow/bbv_top/pdn.tcl``). The specification now says so.
     - the unconnected-supply check in CI; sign-off's grid check
   * - 25
     - The configuration, BIST and reset wires from the band's west end to
       sector 0's east edge run 2.8 to 3.9 mm, more than the 2.3 mm the
       plan calls the longest and the 2.9 mm of the reset budget.
     - low
     - The figures are register to register and fit the 4.0 ns of top wire;
       the reset has 3.5 ns. No change.
     - top sign-off, setup in func
   * - 26
     - The 0.15 ns minimum on the edge inputs leaves no allowance for the
       early derate on the launching sector's own tree, about 0.05 ns.
     - low
     - No change. Flat timing checks these paths across the boundary with
       both sectors' trees.
     - flat timing, hold at the fast corner
   * - 27
     - East pins up to 100 um above the band's top sit beside the bottom of
       the strip, where its tracks are fullest.
     - low
     - No change in this build. The pins' window is kept in the floorplan
       check, and the routed top shows whether it crowds.
     - the routed top's router markers
   * - 28
     - The plan gives no TopMetal2 pitch, and a 30 um channel gets a strap
       only if one happens to align. The scan segments ahead of the sector
       chains take the flops nearest each sector's ``scan_in``, which now
       all lie in the band.
     - low
     - No change. The TopMetal2 pitch is 75.6 um (``flow/bbv_top/pdn.tcl``),
       and sign-off's grid check finds any cell in a channel whose rail
       reaches no strap. Segment wires are timed in shift, where the period
       is 40 ns.
     - top sign-off, grid and IR; ``scan-sim`` on the routed top
   * - 29
     - A core reset that begins 50 to 108 ns after ``reg_req`` rises ends
       before the port sees it. The port forwards the request on a stale
       ``core_running``, the core, already out of reset, performs it, and
       the port then ends it as lost. A write of ``CTRL`` = 1 leaves RUN
       set after a reset that the host was told ended it.
     - high
     - Out of reset the core takes no request until it has seen the port's
       ``core_running`` low and then high. The port forwards only when
       ``core_running`` was high at two edges in a row (40f1ffa).
     - ``core_reset``, 23 reset starts 2.5 ns apart
   * - 30
     - The core reset cleared the port's acknowledge synchronizer
       asynchronously. With an acknowledge pending, ``ack_sync`` fell
       between port edges into the state, ``reg_ack``, the request and the
       read data enables, which could capture different values: a port
       that hangs in its acknowledge state, or a read word made of two
       reads.
     - high
     - The acknowledge synchronizer is cleared by the port reset alone, and
       the core reset reaches the port's logic only through
       ``u_core_state_sync``. An acknowledge already crossing can now be
       taken as performed, which the interface states (40f1ffa).
     - ``make reg-port-check``; ``core_reset``
   * - 31
     - ``MAP_COUNT`` counted a map in its issue cycle, ``VETO_COUNTc`` one
       cycle later and ``DROP_COUNT`` three cycles later, so a
       ``COUNT_CLEAR`` in between split one map's counts.
     - medium
     - The map and veto counts wait for the drop count, all three counters
       take the map in one cycle, and a clear from the issue cycle on
       cancels the waiting counts (40f1ffa).
     - ``ordering``, clear swept over the counting cycles, one pair and
       96 pairs
   * - 32
     - With ``test_mode`` high the port runs on ``clk``. A register-port
       reset shorter than one ``clk`` cycle, while the core is finishing
       an access, lets the core acknowledge that abandoned access after
       the port has forwarded the next one, which then takes the old
       acknowledge. Functional mode never failed, since there the port
       reset lasts at least a port cycle. The same happens before 40f1ffa.
     - low
     - No change in this build, since test mode is for scan. The interface
       requires ``reg_rst_n`` low for at least one ``clk`` cycle in test
       mode. Counting the request's age only while ``core_running`` is
       high would remove it.
     - not covered by the bench
   * - 33
     - A core reset that falls within a synchronizer's resolution time of
       a port edge can let the port take a crossing acknowledge up to two
       port cycles after the reset began, so "less than two port cycles"
       can be reached.
     - low
     - The interface says at most two port cycles, plus the resolution
       time for a reset that falls close to an edge. The bench's bound is
       at most two port cycles.
     - ``core_reset``
