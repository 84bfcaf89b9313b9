Top on the 1.5 floorplan: global-route room, the clock trunk and the route
==========================================================================

The build with room for the turn (44978c7) reached global routing with 401
overflows, and this record follows it to a routed database. The builds ran
at 8 threads, the judgements at 3.

Columns under the straps
------------------------

The 401 overflows of the global route after the tree were 327 horizontal and
74 vertical, 250 of them on Metal5. Outside the corner of ``u_sector3`` they
stood in single columns of global-route cells at x = 1,036.8, 1,072.8,
1,108.8, 1,144.8, 1,188.0, 1,224.0, 1,260.0 and 1,296.0 um, from the SRAMs'
pins up to y = 600 um::

    violation type: Horizontal congestion
        comment: capacity:22 usage:23 overflow:1
        bbox = (1036.8000, 324.0000) - (1044.0000, 331.2000) on Layer -

Each such cell holds one of the top's TopMetal1 straps (VDD at 1,037.9 to
1,040.1 um, VSS at 1,075.7 um, and so on every 37.8 um), whose via stacks to
the Metal1 rails leave a capacity of 22 there, against about 25 that the
layers' tracks and adjustments give elsewhere (our estimate). Across a cut
at x = 1,100 um the band carries about 2,000 nets, 699 of them branches of the
cluster input registers' nets towards the pair tests, so the demand is about
the capacity all along x = 1,000 to 1,300 um, and the strap columns tip it
over. The pair tests read clusters from both ends of the register row, so
this east-west traffic is the matcher's own. Holding back less of Metal3 gives
each cell about two more tracks. Judged on the same tree-repaired database
with three threads:

.. list-table::
   :header-rows: 1

   * - global-route adjustments
     - overflow
     - Metal2
     - Metal3
     - Metal5
     - worst slack, flow (ns)
   * - Metal2 0.5, Metal3 0.4, above 0.1 (as built)
     - 395
     - 72
     - 61
     - 259
     - -1.87
   * - Metal2 0.5, Metal3 0.3, above 0.1
     - 103
     - 70
     - 8
     - 23
     - -1.91

The flow's worst slack is on ``scan_en``, which the flow leaves free. The
top's adjustments carry Metal3 at 0.3 from 9ab8a9e.

A clock trunk across ``u_sector3``
----------------------------------

Of the 103 overflows left, 66 lay on one net, ``clknet_1_0_1_clk_regs``, in
a column at x = 698 um over ``u_sector3``. Two of the top's registers sit in
the strip, 1.2 and 1.3 mm above the band (``u_regs.cfg_req[1]`` at y =
1,867 um and ``u_regs.map_start_q`` at 2,026 um), pulled there by their only
load or driver, a pin of ``u_sector1`` or ``u_sector0``. The tree builder
puts its root at the middle of its sinks, so the root and its first buffers
went into the channel between ``u_sector2`` and ``u_sector3`` (x = 689 to
1,085 um, y = 1,213 um), and two of their nets run straight down across
``u_sector3`` to the band. In the detailed route of 410fb24 the same net
shorted to the sector's abstract at both of its edges::

    Short inst:u_sector3 net:clknet_1_0_1_clk_regs 692.2000 728.7000 Metal5
    Short inst:u_sector3 net:clknet_1_0_1_clk_regs 691.4800 731.2400 TopMetal1

Holding the five registers that face only the upper sectors at the strip's
foot for global placement moved the whole tree into the band, but the
sectors' clock pins then arrived 1.1 to 1.7 ns after their targets, since
every tap lay in the band 0.4 to 1.9 mm from the pins, and the tree's repair
ended at -1.10 ns against -0.55 ns. That change was dropped. Instead the
sector's abstract now leaves TopMetal1, which carries only the sector's
supply straps (41 shapes, all of them pins), open between the straps
(939bc46), so that the trunk can cross on it. Global routing still counts
TopMetal1 over the sectors as blocked (122,192 resources before, 122,000
after), so the 66 overflows stay in its report and detailed routing decides.

Timing at global route
----------------------

After global-route repair the worst register path is -0.79 ns, from a
cluster input register to a pair test result. The tree is the larger part of
it: registers west of x = 600 um are clocked at about 3.2 ns and those east
of it at 3.53 to 3.69 ns (slow corner, global-route parasitics), so a path
from the register row in the east to a capture register in the west starts
0.4 to 0.76 ns behind, with the 5% derates on 3.5 ns of insertion. Two
small gates driving 0.09 and 0.13 pF add about 1.5 ns on that path, which the
ECO rounds can size.

Detailed routing
----------------

Detailed routing of that build (inputs of 939bc46, which c42a006 leaves
unchanged) took 45 minutes and ended clean. Its rounds::

    30,314  11,751  11,851  869  129  74  74  0

The 74 markers of the fifth and sixth rounds lay at the south-east corner of
``u_sector3`` (x 1,500 to 1,550 um, y 700 to 750 um), where the 410fb24
route had stalled at 3,054. The trunk across ``u_sector3`` left no marker.
Two antenna rounds followed: 38 nets took 54 diodes (reroute 1,207, 271,
145, 7, 7, 0), then 3 nets 3 diodes (167, 7, 4, 0), after which
``check_antennas`` found none. Wire length 5,264,949 um.

ECO rounds
----------

The first ECO round stopped in the resizer's rebuffering::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'u_matcher.cluster_data\[33\]$_DFFE_PP_/Q' and net 'cluster_data\[33\]' at grid
    (1753200, 694800): found route to 1 pins, expected 3

A fresh global route before the round, and placement estimates for the
changed nets, both stopped the same way, so the setup round now only sizes
cells and buffers the slow drivers that remain (1d23569). The rounds::

    ECO round slow:func:setup: 334 cells     (340 resized, 12 slow drivers buffered)
    ECO round fast:func:hold: 0 cells
    ECO round fast:shift:hold: 14 cells
    ECO round slow:shift:hold: 0 cells

By the round's own figures sizing took the slow functional setup slack from
-1.03 to -0.36 ns. The final stage's report, on the nominal extraction,
read -0.33 ns for setup and +0.06 ns for hold.

First sign-off of the routed top
--------------------------------

``signoff run signoff/bbv_top.toml -j 8 --record`` on that database
(1d23569)::

    FAIL  electrical   7 of 28 items passed
      fail slew/func/slow_1p08V_125C: 2 pins over; worst u_snapshot.u_snap1.u_macro/A_BIST_ADDR[5]
           0.771 ns (at most 0.5952), u_snapshot.u_snap1.u_macro/A_DIN[2] 0.6041 ns (at most 0.5952)
      fail capacitance/func/slow_1p08V_125C: 2 pins over; worst place18477/X 309.9 fF (at most 300)
      fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_port_clk/X 16 (at most 8)
    FAIL  slack        58 of 60 items passed
      fail setup/func/slow_1p08V_125C: -0.83007 ns (at least 0), u_sector3/cfg_ack to
           u_regs.access_rdata[6]$_DFFE_PP_/D; 14 of 8280 endpoints miss, by 4.624 ns in all
    FAIL  clocks       21 of 24 items passed
      fail slew/func/typ_1p20V_25C: 221.31 ps (at most 150), u_regs.map_start_q$_DFF_PN0_/CLK;
           2 of 3734 pins over
    ERROR lvs          11 of 12 items passed
      error inside/bbv_sector: nothing shows that this macro is clean: give its SPICE as
            netlist, or give its gds and sign that off first

The LVS item wants a sign-off run of the sector on the same GDS, and the
sector's GDS had been streamed again by the reruns above (same netlist and
views, new dates in the file), so the sector is signed off again before the
top. The rest are the design's own:

- The worst setup path starts at ``u_sector3/cfg_ack`` (3.11 ns from the
  sector's clock pin into 247 fF), crosses the register read multiplexer and
  a ``sg13g2_nand3_1`` that drives 123 fF in 1.34 ns, and ends at a read-data
  register clocked 0.9 ns earlier than the sector's pin.
- ``clkbuf_0_port_clk`` drives sixteen buffers of the register port's tree.
- The two registers in the strip hang on a leaf buffer 1.2 mm below them
  (``clknet_7_125_0_clk_regs``), hence the slow clock edge.
- Two SRAM inputs of ``u_snap1`` and two repair buffers are slightly over
  their slew or capacitance limits.

Last fixes by ECO
-----------------

A scripted stage after the ECO rounds (``12_eco_fix``, ``flow/scripts/eco_fix.tcl``)
works on the routed database in two sessions. The first, on the slow
extraction, runs ``repair_design`` on the data nets, splits any clock
buffer over the fanout limit into groups of eight at most behind new
buffers of its own cell (one net: ``clknet_0_port_clk``), and puts a
buffer beside register clock pins more than 400 um from their leaf's driver
(one net, the two registers in the strip). The second is a further setup
round on the extraction of the edited database, which also routes the
edited nets. A level without ECO rounds, the sector, passes its database
through unchanged.

The stage's run on the routed database (7b827b8)::

    eco_drive_buffer_222669 moved beside u_sector1/cfg_rdata[17]
    eco_drive_buffer_722674 moved beside u_sector3/cfg_ack
    [INFO RSZ-0038] Inserted 10 buffers in 12 nets.
    clkbuf_0_port_clk: 16 clock loads split over 2 buffers
    clknet_7_125_0_clk_regs: 2 register clock pins over 400 um from clkbuf_7_125_0_clk_regs, buffered
    ECO edits: 15 cells
    Resized 30 instances
    Slow drivers buffered: 2
    ECO cells: 31, nets routed again: 72

Its routing ended clean (1,421, 169, 149, 6, 0), and two antenna rounds
added four diodes.

Second sign-off
---------------

It made the worst path worse. Setup in func and mbist at the slow corner
went from -0.83 to -1.06 ns (25 endpoints, -10.37 ns in all), on the same
path::

    4  407.2696  2.5691  3.7443  5.0321 ^ u_sector3/cfg_ack (bbv_sector)
    2  136.4498  0.2822  0.9284  5.9605 ^ eco_drive_buffer_722674/X (sg13g2_buf_4)

The verdict, with the pending list as it stood before this record::

    PASS  clocks       24 of 24 items passed, 440 s
    PASS  ir           2 of 2 items passed, 575 s
    PASS  lvs          11 of 11 items passed, 788 s
    PASS  drc          3 of 3 items passed, 3520 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL bbv_top (not signed off): 27 passed; failed: routing, slack, electrical; open: goals

``routing`` failed only because its pending row no longer had anything
under it; the row is gone. The clock items, which failed on the first
sign-off, pass after the stage's fanout split and far-leaf buffer, and the
IR drop is 0.28% (0.439% with the sector, ``make check-ir-split``).

The buffer now stands at the pin (1,532.6, 982.8 um), but the pin still
drives 407 fF. Its net keeps three antenna diodes (``ANTENNA_157`` to
``ANTENNA_159``) at x = 29 to 34 um, y = 714 to 718 um, which the first ECO
round's antenna repair put on the long wire to the buffer's old place at the
sector's south-west corner. Moving the buffer left them there, 1.5 mm away,
so the wire stayed. The fix is in the ECO round's slow-driver buffering: a
block's output gets its buffer beside the pin in the first place. Until then
the last stage must take such diodes off the net when it moves a buffer.
``repair_design`` left the two buffers at 307 and 310 fF and the SRAM pin
``u_snap1/A_BIST_ADDR[5]`` at 0.77 ns, and the three diodes and the buffer
on the ``cfg_ack`` net are 0.06 to 0.12 ns over their slew limit.

The checks on that build
------------------------

All on the database, netlist and GDS of 7b827b8, after the sector was signed
off again on its newly streamed GDS (SIGNOFF PASS, and again with
``--release`` in a folder of its own):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-outline``
     - pass, 1,835.52 x 2,753.52 um, 1.500
   * - ``make scan-sim``
     - pass, 20 chains of 502 to 503 flops, 0.2% apart
   * - ``make four-state``
     - pass
   * - ``make mbist-gls memory-report``
     - pass, 5,154 cycles, and the run with injected faults passes its
       bench, which expects them; the report equals
       ``runs/memory_test_report.rst``
   * - ``make handoff check-handoff-sdc budgets``
     - pass, six standalone SDC files read without a message; the sector's
       budgets are ``runs/bbv_sector_budgets.rst``
   * - ``make antenna-strict``
     - fail, ``net22212`` into ``u_snap1`` ``A_BIST_ADDR[4]`` at 240.4 on
       Metal4; listed ``net21957`` into ``A_DIN[2]`` at 205.2 and the
       sectors' 3 nets at 205 to 219
   * - ``make flat-timing``
     - fail, see below

Flat timing, summary lines::

    flat func slow: setup -0.900 ns (TNS -8.383), hold 0.130 ns (TNS 0.000), across sectors setup -0.900 hold 0.343
    clock func slow: clk at the top's registers 2.921 ns, u_sector0 -0.338, u_sector1 -0.337, u_sector2 -0.578, u_sector3 -0.450
    flat func fast: setup 2.654 ns (TNS 0.000), hold -0.022 ns (TNS -0.028), across sectors setup 2.654 hold 0.116
    flat shift slow: setup 8.121 ns (TNS 0.000), hold 0.130 ns (TNS 0.000)

The hold miss runs from ``scan_in[13]`` to ``u_snapshot.u_snap1.rdata[0]``,
whose input budget counts from a register of ``u_sector0`` that the flat
clock reaches at 1.128 ns against 1.453 ns at the capture flop (fast
corner). It is the sector clock offset again, which the top's sign-off,
reading the sector through its view, does not see.

Diodes off the moved buffer's net
---------------------------------

The last stage now also takes off a moved buffer's net every diode more than
100 um from the pin (b586619). It was judged in a scratch
run of the stage on the same ECO database at 4 threads, measured like
sign-off (nominal extraction scaled by 1.12, slow corner, func constraints),
a measurement that gives -1.06 ns and -10.37 ns on the build of 7b827b8, as
sign-off did::

    ANTENNA_159 taken off eco_drive_722668
    ANTENNA_158 taken off eco_drive_722668
    ANTENNA_157 taken off eco_drive_722668
    worst slack max -0.84
    tns max -2.97
    u_matcher.pair_matched[11]$_DFFE_PP_/D    9.66   10.50   -0.84 (VIOLATED)
    u_matcher.pair_matched[33]$_DFFE_PP_/D    9.65   10.05   -0.41 (VIOLATED)

The register read paths then pass, and the worst paths are pair tests, where
the band's clock skew lies. ``u_snap1/A_BIST_ADDR[5]`` (0.77 ns) and the two
buffers (307 and 310 fF) stay over. That database was not signed off, and
no build of the commit with this change was made.

Release bars
------------

``signoff run --release`` in folders of their own, on the same builds::

    SIGNOFF PASS bbv_sector: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF FAIL bbv_top (not signed off): 29 passed; failed: slack, electrical, goals; not applicable: frozen, faults

On the top every failure is one of the pending rows, which the release bars
do not excuse. Its DRC took 885 s in this run against 3,520 s in the
recorded one, which shared the machine with the other checks and a CI
dry run.

Not run in this record: a tree built with the sector clock pins as sinks,
and a top floorplan with the clk pin nearer the band's centre.
