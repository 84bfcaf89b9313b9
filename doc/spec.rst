Back-to-back Bhabha veto: specification
=======================================

The back-to-back Bhabha veto (BBV) looks at all 576 trigger cells of the
calorimeter, 12 theta rows by 48 phi columns, once every 72 cycles of the
133.3 MHz core clock. It finds clusters, corrects them to the centre-of-mass
frame, and flags maps with a back-to-back pair of clusters so that the
global trigger can prescale Bhabha scattering. It is the only such block on
the chip.

The block is built as four identical sector partitions (``bbv_sector``,
instances ``u_sector0`` to ``u_sector3``), each hardened once and placed
four times, and a top (``bbv_top``) that holds the partitions, the pair
matcher, the veto logic, the snapshot log, the register port and MBIST
sequencing. What is seen at the pins and registers is in
``doc/interface.rst``. This document explains how the design does it.


Data flow
---------

Each sector takes one phi quadrant on a 32-bit link, two cells a cycle, a
full map every 72 cycles. The four links are cycle-aligned. In each sector
the map is written into three two-port banks, scanned by a 3x3 window two
cells a cycle, and every seed becomes a cluster: a 3x3 energy sum and a lab
theta code, then a lookup that gives the centre-of-mass theta, an energy
scale and a region. The sorter keeps the highest clusters of the map and
sends them to the top at map end. The top registers all 16 clusters, tests
every cross-sector pair, reduces the matches into four topology classes,
prescales each class and drives the veto word and cluster summary out of
the east edge.

Sector units, in data-flow order:

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - job
   * - ``u_link_rx``
     - ``sector_link_rx``
     - input register at the west pins, row and word counters, error
       checks, writes port A of the banks, map start and end pulses
   * - ``u_bank0`` to ``u_bank2``
     - ``sram_2p_256x32``
     - map banks: row r in bank r mod 3 at address {r div 3, word}
   * - ``u_edge``
     - ``sector_edge_xchg``
     - sends local columns 0 and 11 to the neighbours and stores theirs, a
       row each
   * - ``u_finder``
     - ``sector_seed_finder``
     - reads the three banks on port B, tests two cells a cycle for a
       local maximum over threshold, 3x3 sum, lab theta code
   * - ``u_lookup``
     - ``sram_1p_256x32``
     - boost lookup
   * - ``u_boost``
     - ``sector_boost``
     - one lookup read a seed, energy scaling, lookup arbitration
   * - ``u_sorter``
     - ``sector_sorter``
     - keeps the N highest corrected energies of the map
   * - ``u_cfg``
     - ``sector_cfg``
     - configuration bus slave: link status, lookup access, BIST results
   * - ``u_mbist``
     - ``sector_mbist``
     - March C- engine for the sector's four macros

Top units:

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - job
   * - ``u_reg_port``
     - ``top_reg_port``
     - ``reg_clk`` side of the request/acknowledge port and its handshake
       into the core clock
   * - ``u_regs``
     - ``top_regs``
     - registers, staged settings, configuration bus to the sectors,
       counters
   * - ``u_matcher``
     - ``top_pair_matcher``
     - registers the clusters, checks that all four sectors delivered the
       map, tests the cross-sector pairs
   * - ``u_veto``
     - ``top_class_veto``
     - class reduction, prescale counters, veto word and summary
   * - ``u_snapshot``
     - ``top_snapshot``
     - logs vetoed pairs into ``u_snap0`` and ``u_snap1``
       (``sram_1p_256x64``), snapshot readback
   * - ``u_mbist``
     - ``top_mbist``
     - March C- engine for the snapshot SRAMs and sequencer of the sector
       engines


Scan schedule
-------------

The 3x3 window of a cell in row r needs rows r-1 to r+1, and the window of
local column 0 needs the previous sector's column 11 in those rows. That
sector's column 11 of row r+1 is the last word of the row and reaches us
three registers after it was at its pins: its link input register, its edge
output register and our edge input register. We therefore read each link
word exactly 12 cycles after it was at the pins. Counting the cycle of word
0 of row 0 at the pins as cycle 0:

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - 6r + w
     - word w of row r at the link pins
   * - 6r + w + 1
     - word in the link input register
   * - 6r + w + 2
     - word written to port A of bank r mod 3; edge word at the sector's
       edge outputs (for w = 0 and w = 5)
   * - 6r + w + 3
     - neighbour's edge word in our edge input register
   * - 6r + w + 12
     - port B reads word w of rows r-1, r and r+1, one bank each
   * - 6r + w + 14
     - the three words in the window, beside the edge cells of rows r-1 to
       r+1

For example, row 3 is read in cycles 30 to 35, and the previous sector's
column 11 of row 4, which was at its pins in cycle 29, has been in our edge
store since cycle 32. After the last word of a map (cycle 71) rows 10 and
11 are read in cycles 72 to 83, and the next map's row 0 in cycles 84 to
89, so port B is never asked for two reads in one cycle. The next map
overwrites a bank word about 60 cycles after its last read, and a word is
never read and written in the same cycle. Each bank therefore holds one map,
written in place behind the scan, in the way of the single RAM buffer of
*Hierarchical Architecture Design and Implementation of Discrete Fourier
Transform* (English abstract), rather than a double buffer that would hold
two. Every read is of one word a
bank, 72 reads a map.

The window tests two cells a cycle. The pair of word w is tested once word
w+1 is in the window (for word 5, once the next sector's column 0 is),
which is one cycle behind the read. Two adjacent cells can't both be seeds,
so there is at most one seed a cycle and one lookup read a cycle.


Latency
-------

Counted in ``clk`` cycles from the last word of a map at the west pins to
``veto_valid`` at the east pins. The specification's limit is 33.

.. list-table::
   :header-rows: 1

   * - stage
     - planned
     - built
   * - link input register, bank write
     - 2
     - 2
   * - edge cell of row 11 reaches the window, scan rows 10 and 11
     - 10
     - 10
   * - DOUT capture register
     - 1
     - 1
   * - window, local maximum, 3x3 sum
     - 3
     - 4
   * - theta code, lookup read, lookup capture
     - 3
     - 3
   * - energy scaling
     - 2
     - 2
   * - sorter, sector output register
     - 2
     - 2
   * - top input register, pair tests
     - 3
     - 3
   * - class reduction, prescale, output register
     - 3
     - 3
   * - total
     - 29
     - 30

The window takes one stage more than planned. Nothing may sit between a
DOUT capture register and the window, so the second cell of a word gets its
right-hand column (the next word, or the next sector's edge cell) only one
cycle after the window is loaded, and the 3x3 sum with its offset terms then
needs a stage of its own to stay near 4 ns at the slow corner. The bench
measures 30 cycles (``FIGURE latency_cycles``), within the limit of 33.

A stage may be added only with this table updated and the bench's latency
figure checked. The figure that the bench measures is in the README.


Settings per map
----------------

Settings written while map m is in the pipeline apply from map m+1 in every
unit. The top copies the staged registers into a first set three cycles
after map m's start word is at the pins, and copies the first set into a
second at map m's last word. The sectors take their threshold from the first
set when the map's first row reaches the seed finder, about 12 cycles
later. The matcher, the classes and the prescale counters take the second
set when map m's clusters arrive, about 23 cycles after its last word,
which is after map m+1's start. The second set is needed because the sorter
holds clusters until map end, so a map's settings must outlive the next
map's start. Lookup writes are not staged: a cluster in flight sees the old
or the new entry.


Memories
--------

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - size (um)
     - ports used
   * - 12 map banks
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - A write, B read
   * - 4 lookups
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 416.64 x 118.78
     - read, write from the register port
   * - 2 snapshot
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - write from the logger, read from the register port

The slow-corner clock-to-DOUT is about 5.3 ns of the 7.5 ns period. Every
DOUT bit therefore goes straight into a register inside the SRAM wrapper,
placed next to its pin with no gate in between, and that register also
serves the BIST compare. All pins, BIST pins included, are on one long edge
of each macro. BIST drives the macro's own BIST inputs and ``BIST_EN`` mux,
so no logic is added on a functional pin. ``*_BIST_DIN`` is driven by two
pattern nets (even and odd bits) and ``*_BIST_BM`` is tied high, which keeps
the BIST wiring at the crowded control-pin cluster to about a dozen nets a
port. Each ``*_BIST_CLK`` is on the net of its port's ``*_CLK``, because the
Liberty times DOUT only from ``*_CLK``. ``A_DLY`` and ``B_DLY`` are tied
high, as the datasheet asks. Only 24 of the 256 words of each bank hold map
data. The bank size is set by the two-port macros that the kit offers.


MBIST
-----

March C- (10N operations, N = 256) runs one pass on each port, port A then
port B on the two-port banks, with all 18 instances in parallel. A pass is
2,560 operations, so the march takes about 2 x 2,560 cycles plus the
``BIST_EN`` changes and the compare pipeline, near 5,200 cycles against the
limit of 6,000. The datasheet allows no access in the cycle before and the
cycle after ``BIST_EN`` changes, so the engines hold every functional and
BIST ``MEN`` low for two cycles around each change. The compare reads the
same capture register as the function, two cycles after the read.


Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - modes
     - registers
   * - ``clk``
     - 7.5 ns (func, mbist), 40 ns (shift)
     - all
     - everything but the register port's own side
   * - ``reg_clk``
     - 50 ns, asynchronous to ``clk``
     - func, mbist
     - ``top_reg_port``; in test mode these registers run on ``clk``
       through the clock mux wrapper

Each domain has its reset synchronizer in the top (asynchronous assert,
release after two edges, bypassed in test mode). The sectors get the
synchronized core reset. The crossings are the request and acknowledge of
the register port through two-flop synchronizers, with address, write data
and read data held stable and qualified by them, the two reset
synchronizers, and the core's reset state. The port catches the core reset
in a reset synchronizer of its own clock, which the core reset clears
asynchronously and which is not bypassed in test mode, so that even a pulse
shorter than a clock cycle is seen. Its output reaches the port's logic
only through a second two-flop synchronizer (``core_running``), so the core
reset changes nothing in the port between two port edges. A register-port
reset clears the port's request register, and the core sees it as the
request falling.

The port sees a core reset two port cycles late, and in that time it can
forward a request to a core that is already out of reset. The core side
therefore takes no request after its reset until it has seen
``core_running`` low and then high through its own synchronizer, by which
time the port has ended whatever it forwarded before it saw the reset. The
port forwards only when ``core_running`` was high at two edges in a row, so
two core resets close together cannot show the core a low and a high that
both belong to the first. ``core_running`` stays low for at least two port
cycles after every core reset, which the core sees with its clock at least
twice as fast as the port clock, as in functional operation, and in test
mode, where both run on ``clk`` and the core's view lags the port's by a
fixed number of edges.

Clock trees are built at each level with leaves of at most eight sinks and
repeaters every 100 um, since the kit's fanout limit of 8 binds clock nets
too. The SRAM clock pins are left out of the build and then hung on the
register tree: each SRAM gets its own leaf buffer, fed from the net that
feeds the leaf nearest its clock pins, which is the leaf of its DOUT capture
registers. The tree builder would otherwise clock the macros on a tree of
their own, ahead of the registers, and take hold margin from every SRAM
input.

At the top, each sector's ``clk`` pin gets its own buffer beside the pin. The
sector's views carry the mean clock arrival at its registers, counted from
the loads of its ``clk`` pin (``bbv_sector.clock``, 1.264 ns at the slow
corner on the routed sector). A pin's target is the top registers' mean
arrival less that figure, so that the sector's registers see the clock at
the top registers' mean, which is what both levels' port budgets count
from. Every arrival here is the mean of early and late at the slow corner,
as the port budgets count them. The Liberty view's ``max_clock_tree_path``
is the wrong figure for this: it is the latest register, not the mean.

The tree stage feeds each pin's buffer from a buffer of the top's clock
tree (a tap), reached from the ``clk`` port through buffers only. Pins may
share a tap as long as its net keeps to eight loads. Of the taps with a free
load, a pin takes the one whose arrival, plus 0.15 ns for the buffer and
0.2 ns a millimetre of wire, comes closest to the target without passing
it, or else the earliest, since an early pin can be delayed later and a
late one cannot. The sectors' pins lie 0.9 to 2.4 mm from the clock input
repeater, the tree's first buffer, and all four share it, since from any
later tap they would reach their targets later still.

The tree stage works on placement estimates, which read the long wires to
the sector pins slower than the extraction does, and the registers' mean
moves once the tree is routed. So the ECO stage's clock round measures each
sector pin again on the extraction. A pin late by more than 0.2 ns moves to
the tap that brings it closest to its target without passing it, estimated
with the wire delay a millimetre of its present feed. A pin early by more
than 50 ps gets buffers (``sg13g2_buf_4``) between its own clock buffer and
the pin, one at a time, while each takes it closer.

A pin cannot be brought earlier than the clock input repeater. When every
sector pin hangs on the repeater and the pins are late on the whole, the
clock round delays the rest of the tree instead: the repeater's other loads
(the core tree and the register port's test clock) move behind a string of
``sg13g2_buf_4`` cells that ends in a copy of the repeater. The string is
sized to the midpoint of the four pins' offsets, so that the earliest and
the latest pin end equally far from their targets, and the next round
measures it on the extraction and adds or takes out buffers. The round
repeats on a fresh extraction until it changes nothing, at most four times.
Flat timing
allows a sector's registers 0.5 ns from the top registers' mean, which is a
pin's distance from its target, so a clock round that leaves a pin further
off stops, and so does the last ECO stage, which checks every pin again on
its own extraction before its edits.

The tree builder's own balancing of macro pins leaves the insertion delay
out, and put the sectors' registers about 2 ns behind the top's
(``runs/2026-12-21-top-clock-tree.rst``). The trees are also built without
regard to the macros, which the legalizer then moves the buffers off:
routed round them, a sixth of the top's registers got the clock 0.5 to
0.9 ns late.

In shift the register port's flops take ``clk`` through the clock mux, and
the chains pass between them and the core flops. The tree builder balances
the mux's ``clk`` input with a string of delay buffers, which put the
port's flops 1.9 ns behind the core flops in shift. The tree stage takes
buffers off that string until the port's flops, reached through the mux,
meet the core registers' mean arrival at the slow corner
(``runs/2026-12-22-top-wire-model-and-test-clock.rst``). The string counts
in no other mode, since there the mux passes ``reg_clk``.


Floorplan
---------

The floorplan follows the data flow: links enter on the west, the map banks
and the window sit in the middle of each sector, and clusters leave on the
east towards the matcher.

``bbv_sector`` (first estimate about 1,500 x 660 um). Banks 0 and 1 sit side
by side along the north edge in R0 with their pins facing south, bank 2 and
the lookup along the south edge mirrored (MX) with pins facing north. The
logic band between them runs west to east in data-flow order: link receiver
at the west edge, the window where the three banks' DOUT meet, boost next to
the lookup, sorter and outputs at the east edge. A partial placement
blockage in front of each macro's control-pin cluster leaves room for hold
buffers and BIST nets. Power is a Metal5 horizontal grid, which also
crosses the macros' Metal4 supply pins, and TopMetal1 vertical straps that
are the block's supply pins. Signals use Metal2 to Metal5.

``bbv_top`` is 1.5 times as tall as it is wide. Sectors 0 to 3 are stacked
north to south along the west side from the north edge, with 30 um
channels between them, a 30 um channel north of sector 0 and south of
sector 3 for the wrap route, and a 30 um west margin for the link input
buffers. East of the stack an east strip carries the cluster buses, the
configuration buses and the wrap south and north. Below the stack a south
band, as wide as the die, holds the top's logic:

- the pair matcher across the east of the band, under the strip, where
  the sixteen cluster buses arrive. The clusters are registered there on
  arrival, so each bus is one register-to-register path from a sector's east
  edge (up to about 2.6 mm, from sector 0) and the pair tests read their
  clusters from registers beside them;
- the class reduction, the prescale counters and the veto and summary
  output registers at the band's east end. Their pins are on the east edge
  within 200 um below and 100 um above the band's top, with ``clk`` and
  ``rst_n``;
- the snapshot logger between the matcher and the two snapshot SRAMs, which
  sit on the south edge at the east end, mirrored (MX) with pins facing
  north;
- the register port, the top registers, the MBIST sequencer and the reset
  synchronizers at the band's west end, beside the south pins, which take
  the south edge west of the SRAMs.

The matcher's 96 pair tests read one cluster of a lower-numbered sector and
the bounds of one cluster of a higher-numbered sector (64 bits a cluster).
Each cluster's fields reach up to 12 pair tests and each set of bounds up to
12, so the tests of one sector pair form a block where two buses meet. The
floorplan holds each cluster's input registers in place for global
placement, in a row along the top of the band that is 1,200 um wide, sector
3's clusters farthest west and sector 0's farthest east. Every bus then
comes down the strip and turns west without crossing another, and the pair
tests of two sectors settle between and below their clusters' registers,
where the two buses meet. The strip carries a soft blockage, so global
placement keeps the band's logic out of it while repair may still put
repeaters there.

TopMetal2 horizontal straps, 75.6 um apart, cover the die and join the
sectors' TopMetal1 pins. In the top's own regions TopMetal1 vertical straps
take the supply down to the Metal1 rails, and over the snapshot SRAMs Metal5
straps cross the macros' Metal4 supply columns, as in the sector. Signals
route up to TopMetal1.

Derived sizes. The top's die is set by the ratio and by the top's own
starting utilization u, standard-cell area after scan replacement over the
rows, which are the core less the sectors, the SRAMs and their halos. With
a die w wide and 1.5 w tall and core margins of 4.8 um and 3.78 um::

    (w - 9.6) (1.5 w - 7.56) = cell area / u + sectors + SRAMs
    sectors = 4 x 1,505.68 x 486.28 = 2,928,770 um2  (5 um halos)
    SRAMs   = 2 x 794.48 x 123.78   =   196,682 um2  (halos, none on the south edge)

The specification's 54% would give a die of 4.15 mm2 with a strip of 135
um. The strip must carry about 816 vertical wires past the bottom of the
stack (four cluster buses of 125 bits, four configuration read buses and
their handshakes, the broadcast settings and configuration write bus, scan,
clock, reset and the wrap), and Metal2, Metal4 and TopMetal1 give about 3.2
tracks a micron there after the global-route adjustments, so at about 80%
use the strip needs 300 um. The band's rows must also hold almost all of the
top's cells, since the strip, the channels and the west margin take none,
and at u = 0.42 (the area goal of 4.5 mm2, a strip of 193 um and a band of
537 um) the band alone would be 77% full. The die is therefore set by the
strip: MIN_STRIP_WIDTH = 300 gives 1,835.52 x 2,753.52 um (5.054 mm2), a
band of 698 um and the band's rows at about 52%. The attempts at the area
goal are in ``runs/2026-12-22-top-outline.rst``.

The wrap from sector 3 to sector 0 runs from the channel south of sector 3
up the east strip to the north channel, about 2.3 mm, with repeaters but no
register, so all four exchanges keep the same depth.

The sector's Metal5 straps run only over the SRAMs, where they cross the
macros' Metal4 supply columns. Over the logic they would run parallel to the
Metal1 rails without touching them, so there the TopMetal1 straps take the
supply straight down to the rails.

The IR-drop limit of 3% is shared as 2% inside a sector and 1% in the top,
measured from TopMetal2 feed points at the die edge.


Partition port budgets
----------------------

Every partition port is registered next to its pin, so each cross-level path
runs from a register in one partition to a register in another, or in the
top. A partition keeps 2.0 ns of the 7.5 ns period beside its input pins and
1.5 ns beside its outputs, and the top's wire gets the other 4.0 ns. After
the 225 ps uncertainty an input has 1.775 ns from pin to capture and an
output 1.275 ns from clock to pin. At the slow corner a clock-to-Q is about
0.3 ns, a ``sg13g2_buf_4`` 0.13 to 0.18 ns and a setup about 0.35 ns, and the
input side also carries the hold buffers of its port registers. The longest
top routes, the cluster bus from sector 0 to the matcher (about 2.6 mm) and
the wrap from sector 3 to sector 0 (about 2.3 mm), take about 1.3 ns with
``sg13g2_buf_8`` repeaters every 400 um, which leaves about 2.8 ns for clock
arrival differences between the sectors and the top.

The minimum input delays are what the driving side gives at the fast
corner. The edge inputs come from a neighbour's output register through its
output buffer, at least 0.118 ns of clock-to-Q plus the buffer, so they get
0.15 ns. The settings, the configuration bus and ``bist_start`` come
straight from the top's registers, whose fast-corner clock-to-Q at a light
load is about 0.113 ns. They get 0.08 ns, which keeps a margin of 0.03 ns
for a driving register clocked ahead of the top's mean arrival. Flat timing
checks these paths across the boundary. The links come from the top's pins
through one buffer and keep a minimum of 0, as at the top.

.. list-table::
   :header-rows: 1

   * - sector ports
     - direction
     - min / max (ns)
     - reason
   * - ``link_*``
     - in
     - 0.0 / 3.3
     - the top's 2.8 ns plus 0.5 ns for its input buffer in the west margin
   * - ``edge_*_in_*``
     - in
     - 0.15 / 5.5
     - 7.5 - 2.0
   * - ``run_enable``, ``threshold``, ``cfg_req``, ``cfg_write``,
       ``cfg_addr``, ``cfg_wdata``, ``bist_start``
     - in
     - 0.08 / 5.5
     - 7.5 - 2.0; minimum 0.113 ns clock-to-Q less 0.03 ns
   * - ``edge_*_out_*``, ``map_*``, ``clus_*``, ``cfg_ack``, ``cfg_rdata``,
       ``bist_done``, ``bist_fail``
     - out
     - 0.0 / 6.0
     - 7.5 - 1.5
   * - ``rst_n``
     - in
     - 0.15 / 3.5
     - clock-to-Q of the top's synchronizer plus up to 2.9 mm from the south
       band; the sector's reset tree keeps about 3.2 ns after recovery
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, out
     - 0.0 / 5.0 in func and mbist, 12.0 in shift
     - the top's 3.0 ns (10.0 ns in shift) plus 2.0 ns for up to 3 mm

Scan
----

Each sector has four chains and the top four of its own, 20 chains at the
top's pins. All 20 shift together, so they are balanced within 10% of each
other: the sector chains within each sector, and the top's four against
them, with short top segments ahead of sector chains where the top has more
flops than a sector. Chains are stitched by location after global placement
never end on a synchronizer's first stage or on a flop of another clock than
``clk``. Each sector has 1,577 flops in chains of 394 to 395, and the top,
as built at 40f1ffa, has 3,750. Each sector chain gets a top segment of 107
or 108 flops ahead of it, 502 flops in all, and the top's own four chains
take the rest, 506 or 507 flops, so the 20 chains hold 502 to 507 flops
and differ by 1.0%. A segment takes the flops nearest its sector's
``scan_in`` pin and is ordered as a walk from the pin outwards, each step to
the nearest flop left, so that it ends beside the pin. The design has no clock
gates: the only candidates, the MBIST engines, are small, and gating them
would have put untested logic on their scan path for little power.


Size and cluster count
----------------------

``CLUSTERS_PER_SECTOR`` (N) sets the sorter, the number of cross-sector pairs
(6 N^2) and the matcher. It is set once, in ``rtl/bbv_pkg.sv``, and both
levels take it from there. The requirements estimate about 16,000 cells a
sector and 18,000 at the top, 82,000 in all, and ask for the N that comes
nearest.

The counts below are standard cells after ORFS synthesis (Yosys and ABC in
area mode against the slow corner, ABC's buffers removed), with the macros
left out. The first synthesis was made at N = 3, the second at N = 4.

.. list-table::
   :header-rows: 1

   * - level
     - N = 3
     - N = 4
     - of which buffers (N = 4)
     - flip-flops (N = 4)
   * - ``bbv_sector``, each
     - 8,454
     - 8,751
     - 585
     - 1,577
   * - ``bbv_top`` without the sectors
     - 32,474
     - 47,919
     - 10,809
     - 3,592
   * - whole design
     - 66,290
     - 82,923
     -
     -

N = 4 comes within 1% of 82,000 and N = 3 is 19% short, so we use N = 4. The
split is not the estimate's: each sector is about half the 16,000 estimated,
because the window, the lookup and the sorter are small once the map sits in
SRAM, and the top is more than twice its 18,000, because 96 pair tests with
three windows each, and the buffer trees that spread 16 clusters to them,
dominate it. No logic was added or removed to move these figures.

With N = 4 a map has up to 96 matched pairs, which is more than the log's 63
records a map, so ``DROP_COUNT`` counts the rest, and the pair number in a
snapshot record takes seven bits.


RTL freeze
----------

The sector's RTL is frozen as it stands at commit 4687e38 and the top's at
40f1ffa, where the register port and the counters were mended and the top
was laid out again from its RTL. An RTL change needs a reason from a
report, a review or a failing test. Unless the level is laid out again, it
is made as a patch in ``eco/`` with its own sign-off configuration, so that
the frozen RTL and scripts still rebuild their database.
