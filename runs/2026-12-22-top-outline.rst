Top outline 1.5 times as tall as wide
=====================================

Runs: the top's stages from floorplan to detailed placement in scratch
folders, each followed by a global route of the detailed placement with the
flow's layer adjustments (Metal2 0.5, Metal3 0.4, Metal4 to TopMetal1 0.1)
and ten rip-up rounds. The top was synthesized once on the rebuilt sector's
views (RTL at 0a29a39) and every attempt started from that netlist. Threads:
4 to 6 a run, two runs side by side. The die sizing, pins and blockages are
those committed at 939e279; the attempts differ in the arrangement given in
the table.

Why the matcher spread up the strip
-----------------------------------

The first attempt put the die at the area goal (starting utilization 0.42,
1,728.00 x 2,592.24 um) and left the placer free. Global routing ended with
157,746 overflows, 66,547 on Metal2 and 57,550 on Metal4, the two vertical
layers::

    Metal2          182995        197507          107.93%             2 / 10 / 66547
    Metal4          335859        253370           75.44%             1 / 13 / 57550
    Total          1270385        897710           70.66%            22 / 30 / 157746

The placement picture, with each cell coloured by the module of the
registers whose input cone it is in, shows why. The matcher's registers and
the pair tests between them were spread over the whole 2 mm of the east
strip. Each cluster's input register is tied to its sector's pin, so the
placer pulls it up the strip beside its sector, and the pair tests follow
their registers. The strip then holds the matcher as well as the roughly 816
wires that pass the bottom of the stack. A larger die (0.33, 1,796.16 x
2,694.30 um, 4.84 mm2) showed the same picture and 109,260 overflows, so the
cause is the arrangement and not the density.

Fix
---

The floorplan now holds the 496 cluster input registers in a row along the
top of the band, sector 3's clusters farthest west and sector 0's farthest
east, for global placement only, and puts a soft blockage over the strip, so
that the pair tests settle in the band between their clusters' registers.
The first version used a partial blockage of 30% over the strip. The
detailed placer takes a partial blockage as a full one, so the cells that
global placement had put there could not be legalized (DPL-0036), and the
blockage became soft.

.. list-table::
   :header-rows: 1

   * - attempt
     - die (um)
     - area (mm2)
     - arrangement
     - placed WNS (ns)
     - global-route overflow
   * - A1
     - 1,728.00 x 2,592.24
     - 4.479
     - placer free
     - -0.54
     - 157,746
   * - C
     - 1,796.16 x 2,694.30
     - 4.839
     - placer free
     - -1.15
     - 109,260
   * - A2, B
     - 1,728.00 x 2,592.24 and 1,835.52 x 2,753.52
     - 4.479, 5.054
     - registers held, partial blockage over the strip
     - not reached
     - detailed placement failed
   * - A3
     - 1,728.00 x 2,592.24
     - 4.479
     - registers held in one row, soft strip
     - -0.21
     - 27,675
   * - B3
     - 1,835.52 x 2,753.52
     - 5.054
     - registers held in one row, soft strip
     - -0.35
     - 580
   * - B4
     - 1,835.52 x 2,753.52
     - 5.054
     - registers held in four staggered rows, soft strip
     - -0.39
     - 629

B3's wirelength was 6.74 m against 8.19 m for A1. Its remaining overflow
lies where the buses turn west out of the strip (x 1,400 to 1,600 um, y 600
to 800 um) and at the sector 3 pins. Staggering the rows by sector (B4) cut
the wirelength by 3% but did not lower the overflow, so the build keeps one
row.

The area goal
-------------

Three arrangements were tried at the area goal of 4.5 mm2 (A1, A2, A3). A2
did not reach global routing, and the other two overflowed. The better, A3,
ended global routing with 27,675 overflows. The
reason is the floorplan's geometry rather than the arrangement. At the goal
the strip is 193 um wide, and its vertical layers give about 3.2 tracks a
micron after the adjustments, about 620 tracks for the 816 wires that pass
the bottom of the stack. The band is 537 um tall, and since the strip, the
channels and the west margin take no logic, its rows would hold the top's
552,752 um2 of cells at about 77%. The die is therefore set by a 300 um strip
(MIN_STRIP_WIDTH), which gives 1,835.52 x 2,753.52 um, 5.054 mm2, with the
band's rows at about 52%. The goal is listed in ``signoff/pending``.

The full build
--------------

The first full build from this floorplan (placement density 0.70) reached
the tree stage with the pair tests at -0.35 ns, but the tree's hold repair
inserted 247 buffers into the full west end of the band, and detailed
placement moved cells up to 373 um::

    total displacement     158313.6 u
    max displacement          372.8 u

A logger path then read -4.04 ns, and the global-route stage's diodes could
not be legalized (DPL-0036). The top's placement density is now 0.60, so
that the cells spread over the band and leave room for the tree and the
repairs.

With that (410fb24) the tree's repair ended at -0.18 ns and global routing
at 567 overflows. After global-route repair the flow read -1.73 ns, but on
``scan_en`` paths, which the flow leaves free and sign-off holds; the worst
register path was -0.58 ns, from the register port's address to a summary
output register, through a buffer that drives 0.35 pF. Detailed routing
went 40,599, 15,747, 15,631, 4,013, 3,301, 3,129 markers in its first six
rounds, and 2,276 of the 3,104 markers after the sixth round lie in one
100 um square at x 1,500 to 1,600 um, y 700 to 800 um::

    Short 2784, Metal Spacing 292, Cut Short 28
    Metal5 773, Metal2 725, Metal3 655, Metal4 581, TopMetal1 342

Within it the markers gather at x 1,510 to 1,540 um, y 700 to 740 um, the
south-east corner of ``u_sector3`` and its 5 um halo, and 1,912 of them name
a ``clus_data`` net. The sectors' cluster pins sit on their east edges 121 to
354 um above their south edges, so every bus runs down beside the stack and
the ones bound for slots west of the strip all turn west round that corner,
beside ``u_sector3``'s edge-exchange pins. Global routing's overflow sat in
the same place: 473 of B3's 573 overflows and 403 of B4's 636 fell within
x 1,400 to 1,700 um, y 500 to 900 um. The last round cleared only 50
markers, so the run was stopped there, without a routed database.

Room for the turn
-----------------

The turn needs room that the 5 um halo and the 30 um channel do not give.
Two ways were judged the same way as the attempts above, from floorplan to
a global route of the detailed placement, with the build's settings
(placement density 0.60, routability mode off). The corner is counted as
x 1,400 to 1,700 um, y 500 to 900 um.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placed WNS (ns)
     - overflow
     - in the corner
   * - B0
     - none, the full build's own placement at 410fb24
     - not read
     - 335
     - 188
   * - B6
     - cluster registers in four rows by sector, the top row 100 um below
       the band's top
     - +0.05
     - 1,086
     - 920
   * - B7
     - a soft blockage over the band's top 120 um, from 175 um west of the
       stack's east edge to the core's east edge
     - -0.08
     - 218
     - 25

Lowering the registers let cells fill the band's top under the corner and
made it worse. Keeping the band's top under the corner free of cells (B7)
took the corner's overflow from 188 to 25, and what remains lies near the
snapshot SRAMs. The floorplan carries B7's blockage from the commit after
this record. The full build with it (44978c7) ended the tree's repair at
-0.49 ns with hold at +0.10 ns, and its global route after the tree had 401
overflows, 27 of them in the corner. Most of the rest lie at x 1,000 to
1,200 um, y 100 to 400 um, above the snapshot SRAMs' pins. That build had
not reached detailed routing when the session ended.

Not run: a global route of the area-goal attempts after the clock tree, and
detailed routing of any attempt.
