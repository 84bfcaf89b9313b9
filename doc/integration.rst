Integration of bbv_top
======================

``bbv_top`` is placed in the chip as one hard macro. It holds the four
``bbv_sector`` partitions (``u_sector0`` to ``u_sector3``), each hardened
once and placed four times, the top's own logic and the two snapshot SRAMs.
It has one supply, two clocks (``clk`` at 133.3 MHz and ``reg_clk`` at
20 MHz), two resets and 345 signal pins on three edges. The function and
the registers are in ``doc/interface.rst`` and the design in
``doc/spec.rst``. Every measured figure names the run that made it. Those
marked "release 1.3" come from the build of 8eda095 and its sign-off runs,
which made the hand-off views (``runs/2026-12-24-sector-clock-taps.rst``).
That top misses setup by 0.213 ns at one output, ``scan_out[2]``, and flat
timing misses hold by 0.014 ns at three ``summary_data`` outputs (see `Open
items`_), so the views describe a block that is not yet final.


Outline and pins
----------------

The die is 1,835.52 um wide and 2,753.52 um tall (5.054 mm2), 1.500 times
as tall as it is wide (top floorplan, commit 939e279). The sectors are
stacked north to south on the west side from the north edge, ``u_sector0``
first, with a 30 um channel north of ``u_sector0``, between the sectors and
south of ``u_sector3``, and a 30 um margin on the west for the link input
buffers. An east strip 300 um wide beside the stack carries the cluster
buses, the configuration buses and the wrap from ``u_sector3`` to
``u_sector0``. A south band 698.4 um tall below the stack, as wide as the
die, holds the top's logic, with both snapshot SRAMs on the south edge at
its east end, pins facing north. The build signed off at 6ec81a8 had the
earlier floorplan, 2,193.60 x 2,282.28 um and 1.04 times as tall as wide,
and the figures below that name 6ec81a8 were measured on it.

.. list-table:: Pins by edge
   :header-rows: 1

   * - edge
     - pins
     - layer
     - window
   * - west
     - ``linkK_data[31:0]``, ``linkK_valid``, ``linkK_start`` for K = 0 to
       3 (136 pins)
     - Metal3
     - link K within the height of ``u_sectorK``, so link 0 is northmost
   * - east
     - ``veto_word[15:0]``, ``veto_valid``, ``summary_data[63:0]``,
       ``summary_valid``, ``clk``, ``rst_n`` (84 pins)
     - Metal3
     - from 200 um below to 100 um above the top of the south band, beside
       the output registers
   * - south
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_write``,
       ``reg_addr[11:0]``, ``reg_wdata[31:0]``, ``reg_ack``,
       ``reg_rdata[31:0]``, ``test_mode``, ``scan_en``, ``scan_in[19:0]``,
       ``scan_out[19:0]``, ``bist_done``, ``bist_fail`` (125 pins)
     - Metal4
     - from the west die edge to 10 um short of the westmost snapshot SRAM

The north edge has no signal pins. Pins sit on the routing tracks, at
least two tracks apart (0.84 um on Metal3, 0.96 um on Metal4). No order is
set within a window. The pin placer puts each pin where its wire to the
placed logic is shortest, so bus bits need not follow their index, and the
hand-off LEF gives every pin's position.

The placed top gives the pin positions and supply straps below, measured
at the pin and strap centres (top floorplan at commit 410fb24).

.. list-table:: Pins and straps of the placed top
   :header-rows: 1

   * - figure
     - value
   * - ``link0_*``, y from / to (um)
     - 2,383.92 / 2,582.16
   * - ``link1_*``, y from / to (um)
     - 1,878.24 / 2,075.64
   * - ``link2_*``, y from / to (um)
     - 1,371.72 / 1,569.12
   * - ``link3_*``, y from / to (um)
     - 865.20 / 1,063.44
   * - east pins, y from / to (um)
     - 498.96 / 686.28
   * - south pins, x from / to (um)
     - 1.92 / 240.00
   * - full-width TopMetal2 straps, ``VDD`` / ``VSS``
     - 36 / 37
   * - lowest strap's y (um)
     - 23.78 (``VSS``)
   * - full-width strap ends, x at the west / east (um)
     - 4.80 / 1,830.72
   * - TopMetal2 channel straps, ``VDD`` / ``VSS``
     - 3 / 2
   * - channel straps, y (um)
     - 1,218.00, 2,238.00 and 2,734.00 (``VDD``), 1,734.00 and 2,230.00
       (``VSS``)
   * - channel strap ends, x at the west / east (um)
     - 4.80 / 1,569.30, except 17.30 / 1,531.50 at y 1,734.00

Signals inside the block route on Metal2 to TopMetal1 and the supply on
TopMetal2. The LEF draws every occupied layer as an obstruction over the
whole outline, so the chip routes nothing across the block.


Power
-----

The block has one supply, ``VDD`` and ``VSS``, and the SRAMs' array supply
is tied to ``VDD`` inside. The supply pins are the top's TopMetal2 straps,
5.0 um wide, which run west to east across the core, ``VDD`` and ``VSS``
alternating 37.8 um apart (75.6 um from strap to strap of one net, top
floorplan at commit 410fb24). Five shorter straps lie in the channels
north of and between the sectors. They start at or near the west edge and
end short of the east strip. Below the straps, TopMetal1 straps take the
supply down to the Metal1 rails of the top's own rows, and the TopMetal2
straps join each sector's TopMetal1 supply pins where they cross. The
straps end at the core edge, 4.8 um inside the die edge (see the table in
`Outline and pins`_).

TopMetal2 is the kit's top metal, so the chip grid cannot pass over the
block. It must join every full-width strap at both ends, on the west and
on the east edge, and every channel strap at its west end. The IR drop
below was analysed with a feed point at each of these ends
(``signoff/bbv_top.sources.toml``, written from the routed top), and a chip
grid that feeds fewer ends does not meet its conditions. The static
IR-drop limit of 3% of the supply counts from these feed points, so the
chip grid's own drop up to them is outside the block's budget. It is split
into 2% inside a sector and 1% in the top.

.. list-table:: IR drop
   :header-rows: 1

   * - part
     - share
     - release 1.3
   * - sector, from its TopMetal1 pins
     - 2%
     - 0.16% (1.95 mV), sector sign-off
   * - top, from the feed points
     - 1%
     - 0.27% (``VDD``), 0.28% (3.38 mV, ``VSS``), top sign-off
   * - block, the two added
     - 3%
     - 0.444%, ``make check-ir-split``

Sign-off gives 19.0 mW for a sector on the bench workload and 120.7 mW for
the top (release 1.3, ``runs/signoff.csv``). The top's figure counts each
sector with the 19.0 mW of its own run.


Clocks
------

``clk`` clocks the registers of the top and the sectors at 7.5 ns in
functional and MBIST operation and at 40 ns in shift. ``reg_clk`` clocks
the register port at 50 ns, asynchronous to ``clk``. The test clock mux
(``u_port_clock``, a ``sg13g2_mux2_2``) passes ``reg_clk`` to the register
port while ``test_mode`` is low and ``clk`` while it is high, so in test
mode ``reg_clk`` reaches no register. The constraints name the mux output
``port_clk``, derived from whichever clock passes in the mode. The block
has no clock gates.

Each sector's ``clk`` pin has a buffer of its own beside it, fed from the
top's clock tree so that the sector's registers see the clock at the top
registers' mean arrival, which both levels' port budgets count from. The
sector's views carry the mean arrival at its registers (``bbv_sector.clock``,
1.264 ns at the slow corner), and each pin's target is the top registers'
mean less that figure (``doc/spec.rst``, Clocks). In release 1.3 all four
pins hang on the clock input repeater, the tree's first buffer, and reach
their targets 0.22 to 0.42 ns late at the slow corner (ECO stage, on its
extraction): no tap of the tree is earlier. In flat timing the sectors'
registers see ``clk`` 0.213 to 0.417 ns after the top's at the slow corner
and 0.219 to 0.364 ns at the fast one, within the 0.5 ns allowed. In shift the
register port's flops, reached through the mux, are brought to the core
registers' mean at the slow corner
(``runs/2026-12-22-top-wire-model-and-test-clock.rst``).

The views' ``min_clock_tree_path`` and ``max_clock_tree_path`` on ``clk``
are the earliest and the latest arrival of the edge at any register of the
block, the sectors' registers included: a sector's pin arrival plus the
sector view's own clock tree path. They are written without the
constraints' 0.95 and 1.05 derates, like the model's other arcs, and from
the nominal extraction, where sign-off's mean latency at the slow corner is
measured on maximum RC. ``make check-views`` checks that each view carries
both and that the shortest is no longer than the longest. The timing model
writes no tree arc for ``reg_clk``, whose registers lie behind the test
clock mux. The figures below are those of release 1.3.

.. list-table:: Clock tree as seen from the pins
   :header-rows: 1

   * - figure
     - ``clk``
     - ``reg_clk``
   * - longest path to a register, slow and fast views
       (``max_clock_tree_path``, rise)
     - 2.991 and 1.619 ns
     - not in the views
   * - shortest path to a register, slow and fast views
       (``min_clock_tree_path``, rise)
     - 2.249 and 1.062 ns
     - not in the views
   * - mean latency and skew at the top's registers, slow corner, top
       sign-off
     - 2.47 ns, skew 0.21 ns
     - not reported apart

Port budgets
~~~~~~~~~~~~

The block was closed with the budgets below. They count from the mean
clock arrival at the block's registers, one insertion delay after the edge
at the clock pin. An input's maximum is the time that the chip takes before
the pin, and an output's the time that the chip needs after it. Every clock
has 0.225 ns of setup and 0.05 ns of hold uncertainty, cells and nets are
derated by 0.95 early and 1.05 late, every input is driven by a
``sg13g2_buf_4``, every port carries 20 fF, and no net drives more than
eight pins.

.. list-table::
   :header-rows: 1

   * - ports
     - dir
     - clock
     - min / max (ns), func and mbist
     - min / max (ns), shift
   * - ``link*_``
     - in
     - ``clk``
     - 0.0 / 2.8
     - 0.0 / 2.8
   * - ``veto_*``, ``summary_*``, ``bist_done``, ``bist_fail``
     - out
     - ``clk``
     - 0.0 / 3.0
     - 0.0 / 3.0
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``clk``
     - 0.0 / 3.0
     - 0.0 / 10.0
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``,
       ``reg_ack``, ``reg_rdata``
     - in, out
     - ``port_clk``
     - 0.0 / 20.0
     - 0.0 / 20.0
   * - ``rst_n``, ``reg_rst_n``
     - in
     - none
     - assertion at most 15.0 ns to every flop
     - the same

``test_mode`` and ``scan_en`` are held low in functional and MBIST
operation and high in shift, so no path from either pin is timed, and the
chip must settle both before the clock edges that use them.


Resets
------

Both resets are low active, asserted asynchronously without a clock and
released two clock edges after the pin rises, through a two-flop
synchronizer. ``rst_n`` resets the core and the sectors, released on
``clk``. The register port catches it in a reset synchronizer on
``port_clk`` and reads that only through a second synchronizer.
``reg_rst_n`` resets the register port, released on ``port_clk``. It has no
synchronizer into the core. A register-port reset clears the port's request
register, so it reaches the core as the request falling. In test mode the
pins drive the flops' resets directly. What each reset does to registers and
to an access in flight is stated in ``doc/interface.rst`` (Resets). After
reset every control output is known at every edge (four-state run,
``tb/gls``).


Register port
-------------

The port takes its inputs and changes its outputs on the rising edge of
``reg_clk``. An access is a four-phase handshake. The host drives
``reg_addr`` (a 12-bit word address), ``reg_write`` and ``reg_wdata`` and
raises ``reg_req``, holding all of them. The block performs the access and
raises ``reg_ack``, with ``reg_rdata`` valid while it is high. The host
then lowers ``reg_req``, the block lowers ``reg_ack``, and the host starts
the next access only once it has seen ``reg_ack`` low. The register map,
the staged settings and the outcomes of requests that meet are in
``doc/interface.rst``.


Scan
----

The block has 20 chains, all shifted together at 40 ns with ``test_mode``
and ``scan_en`` high. Chains 4k to 4k+3 run through sector k. Each starts
with a segment of 107 or 108 top flops nearest the sector's ``scan_in``
pin and continues in a sector chain of 394 or 395 flops, 502 flops in
all. Chains 16 to 19 hold the top's other flops, 506 or 507 each. All 20
shifted correctly on the routed netlists of both levels (``make scan-sim``,
release 1.3).

``test_mode`` is static and high only for scan. It switches the test clock
mux from ``reg_clk`` to ``clk``, so that the register port's flops shift
with the rest, and it bypasses the two domains' reset synchronizers, so
that ``rst_n`` and ``reg_rst_n`` reach the flops' resets directly. The
port's copy of the core reset is data, not a reset, and is not bypassed. Shift is the only
timing mode with ``test_mode`` high, and the records hold no test patterns.


MBIST
-----

March C- runs on all 18 SRAM instances in parallel, one pass a port, port
A and then port B on the two-port map banks. It runs on ``clk`` at the
functional period and is timed like functional mode. The procedure:

#. Write 1 to ``BIST_CTRL`` (0x020) bit 0. This clears RUN and every result
   and starts the march.
#. Wait for ``bist_done``, or poll ``BIST_STATUS`` (0x021) until bit 1
   (done) is set. The limit is 6,000 ``clk`` cycles, and the march takes
   5,154 (``runs/memory_test_report.rst``, 6ec81a8).
#. ``bist_fail`` and ``BIST_STATUS`` bit 2 are high if any instance failed.
#. Read each instance's result register: bit 0 done, bit 1 fail, bit 2
   the port of the first failure (0 for port A or the single port, 1 for
   port B) and bits 15:8 its address.
#. Reload the lookups, then set RUN. RUN must not be set before the march
   is done and the lookups are reloaded, since the march leaves the lookups
   and the snapshot log undefined.

Which accesses wait for the march, and what it keeps, is stated in
``doc/interface.rst`` (MBIST, Where requests meet). A passing instance
reads 0x00000001 and ``BIST_STATUS`` 0x00000002, as all 18 did on the
routed netlists of both levels.

.. list-table:: Result registers
   :header-rows: 1

   * - instance
     - address
   * - ``u_snapshot.u_snap0``, ``u_snapshot.u_snap1``
     - 0x022, 0x023
   * - ``u_sectorK.u_bank0`` to ``u_bank2``
     - 0x200 (K+1) + 0x001 to 0x003
   * - ``u_sectorK.u_lookup``
     - 0x200 (K+1) + 0x004


Partition budgets and views
---------------------------

Every sector port is registered next to its pin. A sector keeps 2.0 ns of
the 7.5 ns period beside its inputs and 1.5 ns beside its outputs, the
top's wire gets the other 4.0 ns, and the minimum input delays are what the
driving register gives at the fast corner (``doc/spec.rst``, "Partition
port budgets"). The links have a minimum of 0 and the edge inputs 0.15 ns.
The control inputs (``run_enable``, ``threshold``, ``cfg_*`` and
``bist_start``) come straight from the top's registers and have 0.08 ns
(commit 74291b8).

The sector's views, a Liberty timing model for each of slow, fast and
typical and the LEF, are written from the routed sector one corner a
session, so that no corner sees another's delays. They take the sector's
wires from an extraction with the kit's nominal rules, whereas sign-off
reads maximum RC (1.12 times the nominal capacitance) at the slow corner
and minimum RC (0.88) at the fast one. The sector's own tree has a latency
of 1.47 ns and a skew of 0.20 ns (sector sign-off, 508ce88 and 6ec81a8).

These figures rest on the sector's views and are estimates:

- the top's own sign-off timing at the sector pins, which flat timing
  checks with the sectors' netlists and parasitics (across the boundary
  setup +0.178 ns and hold +0.024 ns, flat timing, 6ec81a8);
- the sector clock taps, set from the mean clock arrival in the sector's
  views and, after routing, on the top's own extraction;
- the top's IR drop and power, as far as they count the sectors' current.

The gate-level runs (scan, four-state, MBIST) use cell models without
timing and check function only. The top's views come from the same script
as the sector's, so chip-level timing on its Liberty views sees the block's
wires at nominal RC. The hand-off SPEF files carry them at maximum and
minimum RC. The top's LEF, like the sector's, carries no antenna data (the
top puts diodes at the sector pins when it routes).


Hand-off views
--------------

``make handoff`` writes each level's views into ``build/handoff/LEVEL/``.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``LEVEL.gds``
     - layout, with the sectors' and the SRAMs' layouts merged in
   * - ``LEVEL.lef``
     - abstract, pins and full obstructions on the level's routing layers.
       Above them only the supply straps lie, as pins, and the layers below
       the kit's top metal are left open between the straps. For the
       sector this opens TopMetal1, on which the top routes across it. The
       top's LEF blocks every layer from Metal1 to TopMetal2.
   * - ``LEVEL_slow.lib``, ``LEVEL_fast.lib``, ``LEVEL_typ.lib``
     - timing models at slow (1.08 V, 125 C), fast (1.32 V, -40 C, the
       SRAMs' fast data at -55 C) and typical (1.20 V, 25 C)
   * - ``LEVEL.v``
     - netlist, without fill and decap cells
   * - ``LEVEL_max_rc.spef``, ``LEVEL_min_rc.spef``
     - parasitics at maximum RC, for the slow corner, and at minimum RC, for
       the fast one, each the kit's nominal extraction with the wire
       capacitance scaled by 1.12 or 0.88 as sign-off scales it
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``, ``LEVEL.mbist.sdc``
     - the constraints of each mode, standalone, written by the timer

The committed constraints count their port budgets from the mean clock
arrival through a procedure of the sign-off installation. The hand-off SDC of
each mode is written by the timer after those constraints are read on the
final database with the clocks propagated and both SPEF files read, so the
budgets are resolved to numbers that count from one register's clock pin
(``-reference_pin``) at the mean arrival. It names only objects of the
hand-off netlist, and every file reads without a message in a plain
OpenSTA session with that netlist (``make check-handoff-sdc``). The
sector's budgets as the timer reads them are tabled in
``build/handoff/bbv_sector.budgets.rst`` (``make budgets``).

Note that the flow times standard cells with the Liberty files of the
flow's platform copy (release 0.1.3), while the kit under ``$PDK_ROOT``
carries release 0.1.4. On the sector the two differ by up to 0.28 ns of
setup slack at one endpoint (the sector's hand-off views, functional mode
at the slow corner). The chip team should time the block with the Liberty
release it signs off with.


Open items
----------

- Sign-off. The top of release 1.3 misses setup by 0.213 ns at
  ``scan_out[2]``, from ``u_sector0``, in func and mbist at the slow
  corner, and passes every other check of its sign-off but the area goal.
  The sector clock pins share the earliest tap of the tree and still reach
  their targets 0.22 to 0.42 ns late. The flow's ECO clock round now delays
  the core tree behind the clock input repeater in that case, but the top
  has not been laid out and signed off with it
  (``runs/2026-12-24-core-tree-delay.rst``).
- Area. The die, 5.054 mm2, is larger than the area goal of 4.5 mm2. At
  the goal the east strip would be 193 um wide for about 816 wires and the
  band's rows 77% full, and global routing overflowed
  (``runs/2026-12-22-top-outline.rst``).
- Antennas. The kit's antenna deck with diode credit removed, which the
  sign-off command does not run, is run by ``make antenna-strict``. On
  release 1.3 no net is above 220. Between 200 and 220 it lists, in each
  sector, ``net3559`` (218.88), ``net3562`` (216.06) and ``net3611``
  (205.36), and at the top ``net19082`` (200.92) and
  ``u_regs.written[11]`` (200.28).
- Flat timing. Release 1.3 puts every sector's registers within 0.5 ns of
  the top's (+0.213 to +0.417 ns slow, +0.219 to +0.364 ns fast) and meets
  setup (+0.057 ns), but misses hold by 0.014 ns at three ``summary_data``
  outputs at the fast corner, where the top's own sign-off meets hold; the
  difference has not been traced.
- Register-port reset in test mode. With ``test_mode`` high, ``reg_rst_n``
  must stay low for at least one ``clk`` cycle (``doc/interface.rst``,
  Resets, and design review row 32).
- Scan capture. Shift is the only test-mode timing, and the records hold no
  test patterns.
