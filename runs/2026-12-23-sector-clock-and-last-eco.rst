Top: sector clock pins on the mean, and the last ECO stage's strings and diodes
===============================================================================

The release build of c7cfea5 left two misses that sign-off and flat timing
found on the top (``runs/2026-12-23-release-build.rst``). Flat timing put the
sectors' registers 0.42 to 0.60 ns ahead of the top's at the slow corner,
and the BIST enable pin of ``u_snap1`` had a 1.084 ns edge against 1.0.
This record gives the causes, the changes of a9180de, and the scratch runs
on the release build's databases that tried them before the clean build.

Where the sector clock offset came from
---------------------------------------

The tree stage aimed each sector's clock pin at the top registers' mean less
the sector's insertion delay, read from the slow Liberty view as
``max_clock_tree_path``. On the release sector that figure is 1.447 ns.
Flat timing tells a different story. The table gives the mean of early and
late clock arrival at the registers, slow corner::

    level      registers      mean       min       max    spread    offset
    top             3640     3.024     2.725     3.434     0.710     0.000
    u_sector0       1577     2.550     2.405     2.588     0.183    -0.474
    u_sector1       1577     2.609     2.464     2.647     0.183    -0.415
    u_sector2       1577     2.423     2.278     2.460     0.183    -0.601
    u_sector3       1577     2.568     2.422     2.605     0.183    -0.456

Three things add up to the offset.

- ``max_clock_tree_path`` is the latest register, derated late, where the
  budgets count from the mean of early and late arrival.
- It carries the sector port's driving cell. The sector's constraints drive
  every input with a ``sg13g2_buf_4``, and on the ``clk`` net that cell and
  its wire put the first clock buffer's input at 0.182 ns. The sector alone
  gives a register mean of 1.446 ns from the port, but only 1.264 ns from the
  loads of its ``clk`` pin. In the top a ``sg13g2_buf_16`` drives the pin
  from beside it.
- The tree stage measured the pin's late arrival against a target in mean
  arrivals, and its placement estimates take every clock wire at the
  resistance of the lower metals (2.49 ohm/um, against about 0.65 ohm/um on
  Metal4 and Metal5). Routed, the long wires to the sector pins came out
  0.1 to 0.34 ns faster than the tree stage had them.

The offset also explains the flat setup miss of -0.322 ns at
``scan_out[14]``. The SDC's output budget counts from the register nearest
the mean of every register in the session. In flat timing 63% of the
registers are the sectors', so that reference lay 0.37 ns earlier than in
the top's own sign-off, which leaves the sectors out of its mean.

The changes
-----------

- The sector's views now carry ``bbv_sector.clock``, the mean clock arrival
  at its registers counted from the loads of its ``clk`` pin, written by the
  slow corner's views session (``flow/scripts/abstract.tcl``): 1.264 ns.
- The tree stage aims each sector pin at the top registers' mean less that
  figure, and every arrival it reads is the mean of early and late at the
  slow corner (``flow/scripts/cts.tcl``).
- A first ECO round, ``slow:func:clock``, measures each sector pin again on
  the routed database's extraction and puts ``sg13g2_buf_4`` buffers between
  the pin's own clock buffer and the pin, one at a time, until the pin is
  within half a buffer's delay of its target (``flow/scripts/eco_round.tcl``).
  The pin's clock buffer stands beside the pin, so only short nets change
  and the long wire from the tree keeps its extracted parasitics. A pin that
  is late is left alone and reported.

Scratch runs on the release build's databases, with the new views file
--------------------------------------------------------------------------

The tree stage on the release build's placed top, mean arrivals (the old
stage read 1.490 ns as its target, in late arrivals)::

    Registers' mean clock arrival at the slow corner: 2.937 ns
    u_sector0/clk: clock pin arrival 1.740 ns, target 1.673 ns
    u_sector1/clk: clock pin arrival 1.696 ns, target 1.673 ns
    u_sector2/clk: clock pin arrival 1.771 ns, target 1.673 ns
    u_sector3/clk: clock pin arrival 1.801 ns, target 1.673 ns

The clock round on the release build's routed top (``11_detail_route``)::

    u_sector0/clk: arrival 1.306 ns, now 1.791 ns with 3 buffers, target 1.747 ns
    u_sector1/clk: arrival 1.363 ns, now 1.724 ns with 2 buffers, target 1.747 ns
    u_sector2/clk: arrival 1.170 ns, now 1.769 ns with 4 buffers, target 1.747 ns
    u_sector3/clk: arrival 1.327 ns, now 1.802 ns with 3 buffers, target 1.747 ns

Each buffer adds 0.15 to 0.18 ns at the slow corner, and a pin ends within
0.06 ns of its target. The round routed its 12 cells with no antenna
violation.

The BIST enable pin
-------------------

The last ECO stage gives loads more than 350 um from their driver a string
of buffers. It used to run one string to the centre of all far loads. The
BIST enable net feeds both snapshot SRAMs, about 800 um apart, so its last
buffer stood halfway and drove 400 um of wire to each pin. The far loads now
go in groups, each SRAM's pins or other loads by 350 um square, and each
group gets its own string, whose last buffer stands beside the group.

In the scratch run of the stage on the release build's ECO database, the
first setup round then crashed in ``repair_antennas``, as two earlier runs
had::

    [INFO GRT-0012] Found 2 antenna violations.
    Signal 11 received
     2# odb::dbInst::getBBox() in /usr/local/bin/openroad.bin
     3# grt::RepairAntennas::setDiodeLoc(...)

This time the violations were at cell pins, ``wire22756/A`` (a cumulative
ratio of 324 on Metal4) and ``eco_wire_buffer_6322831/A`` (223), so the
crash is not tied to SRAM pins as we had thought. The ECO rounds now place
diodes themselves: each pin that ``check_antennas`` reports gets a
``sg13g2_antennanp`` beside it, the legalizer places it with every other
cell locked, and its net is routed again. On the same database::

    wire22756/A: diode eco_antenna_diode_0 on net19407
    eco_wire_buffer_6322831/A: diode eco_antenna_diode_1 on eco_wire_6222824
    [INFO ANT-0002] Found 0 net violations.

The whole stage then ran through: setup rounds of 32, 2 and 0 cells. Read
at the slow corner in the functional constraints on its extraction, scaled
by 1.12 as sign-off scales it, the result has a worst setup slack of
+0.05 ns and no pin over a slew or capacitance limit (the release build had
``u_snap1`` ``A_BIST_EN`` at 1.084 ns). These scratch figures are the
stage's own reading, not sign-off's.

The clean build of a9180de
--------------------------

In the clean build the tree stage gave, against a target of 1.474 ns::

    u_sector0/clk: clock pin arrival 1.616 ns
    u_sector1/clk: clock pin arrival 1.768 ns
    u_sector2/clk: clock pin arrival 1.640 ns
    u_sector3/clk: clock pin arrival 1.431 ns

and the clock round, on the routed top, with the registers' mean at
3.219 ns::

    u_sector0/clk: arrival 1.313 ns, now 1.923 ns with 4 buffers, target 1.955 ns
    u_sector1/clk: arrival 1.633 ns, now 1.877 ns with 1 buffers, target 1.955 ns
    u_sector2/clk: arrival 1.652 ns, now 1.893 ns with 1 buffers, target 1.955 ns
    u_sector3/clk: arrival 1.678 ns, now 1.910 ns with 1 buffers, target 1.955 ns

Against their targets, the pins stood at -0.04 to +0.29 ns after the tree
stage and at -0.64 to -0.28 ns on the routed database: the tree repair and
routing put the top registers' mean 0.48 ns later, while the pins moved
between -0.30 and +0.25 ns. After the round every pin is within 0.08 ns of
its target, and early, as one more buffer (0.15 to 0.24 ns here) would have
overshot by more. The setup round that followed changed 437 cells, since the
sectors' outputs now leave later against the top's registers. The ECO
rounds placed 11 diodes of their own, and no antenna violation was left.
The sign-off and flat timing of this build are in
``runs/2026-12-23-clean-build.rst``.
