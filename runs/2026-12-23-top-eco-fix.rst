Top: the last ECO stage, its setup rounds and its long wires
=============================================================

The top of 7b827b8 missed setup by 1.062 ns and the slew or capacitance
limit on ten pins (``runs/2026-12-23-top-route.rst``). This record follows
three versions of the last ECO stage (``flow/scripts/eco_fix.tcl``) on the
same routed ECO database, each built by ``make final-bbv_top`` at 8 threads
and judged by the top's sign-off.

A fanout buffer that the setup round never saw
----------------------------------------------

With the diodes of the ``cfg_ack`` net taken off (b586619), a scratch run of
the stage ended at -0.84 ns, on a pair test. The path, read at the slow
corner on the extraction scaled as sign-off scales it::

    fanout22695/X (sg13g2_buf_1)   fanout 8   0.297 pF   slew 1.534   delay 1.170
    _67424_/Y (sg13g2_nor4_2)      fanout 1   0.067 pF   slew 0.954   delay 0.864
    ...
    clock network delay: launch 3.230, capture 2.648
    slack -0.836

``fanout22695`` was new: the stage's ``repair_design`` had split a fanout
violation with a buffer of the smallest size. The setup round that followed
read an extraction of the edited database, in which every net of an edited
cell had lost its wires and was not yet routed again, so the new buffer's
297 fF never reached the round's timer. The same round had judged its own
result at -0.27 ns.

The edits are now routed in their own session before the setup round, and
two setup rounds follow, each on a fresh extraction, since a round's own new
wires are only seen by the next one's (6240ee6). On that build the first
round read -0.92 ns (the figure that had been hidden), sized 50 cells up and
buffered two slow drivers, and the second round read +0.03 ns and sized 3
more.

Long wires to the SRAMs
-----------------------

The sign-off of 6240ee6 passed setup and hold in every mode and corner but
failed the electrical limits::

    fail slew/func/slow_1p08V_125C: 4 pins over; worst
         u_snapshot.u_snap0.u_macro/A_BIST_ADDR[7] 1.366 ns (at most 0.5952),
         u_snapshot.u_snap1.u_macro/A_BIST_ADDR[0] 0.6948 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst wire22698/X 378.6 fF (at most 300)

Both causes are in the stage. ``repair_design`` read the extraction alone,
so it saw none of the nets that it made itself (its log says ``no estimated
parasitics. Using wire load models``), and where it buffered a long net it
put a ``sg13g2_buf_1`` beside the driver with the whole wire behind it:
``wire22698`` stood 17 um from ``place18477`` and drove its 1,100 um wire,
and ``wire22696`` drove ``A_BIST_ADDR[7]`` of both snapshot SRAMs. The
stage's own rule for long wires, one ``sg13g2_buf_4`` halfway to the far
loads, left the shared BIST address nets with one SRAM on the short half and
556 um from the new buffer to ``u_snap1`` on the other.

In 7562147 ``repair_design`` works on placement estimates, with margins of
20% for slew and capacitance since the estimates read the top's long wires
lighter than its extraction, and loads more than 350 um from their driver
on a net that broke a limit on the extraction, or on a net into an SRAM
input, get a string of ``sg13g2_buf_4``, one every 350 um at most. The edits
of that build: 17 buffers from ``repair_design`` (7 slew and 8 fanout
violations on the estimates) and 59 on long wires, 42 nets in all, most of
them the snapshot SRAMs' address, data and BIST inputs.

The strict antenna deck on the top of 6240ee6 passed: no net above 220 and
16 listed between 200 and 220, among them ``net22212`` (``u_snap1``
``A_BIST_ADDR[4]``), which had stood at 240.4, and which the halfway buffer
took off the list.

The sign-off of 7562147 (the same ECO database, so the same tree and route)
passed setup and hold in every mode and corner and failed on three pins,
each by about 0.01 ns::

    u_matcher.cluster_data[357]$_DFFE_PP_/D    2.507400    2.519447   -0.012047 (VIOLATED)
    u_snapshot.u_snap1.u_macro/A_DIN[2]       0.595200    0.606331   -0.011131 (VIOLATED)
    _83818_/Y                                 2.507400    2.517251   -0.009851 (VIOLATED)

``A_DIN[2]`` is driven by a hold delay cell 250 um away, inside the string
rule's reach, and the other two are one net that the setup rounds' sizing
left 0.01 ns over. In 84a2daa a net over a limit on the extraction whose
loads all lie within 350 um is driven through a ``sg13g2_buf_4`` beside its
driver, and the setup rounds repeat until one changes nothing, three at
most. That version was not judged on this database. It went straight into
the clean rebuild, whose figures are in ``runs/2026-12-23-release-build.rst``.
The run was stopped in DRC, LVS and the mutant runs, which it had not
reached, so that the clean rebuild had the machine.

.. list-table::
   :header-rows: 1

   * - build
     - setup, slow (ns)
     - hold, fast (ns)
     - slew and capacitance
     - strict antenna deck
   * - 7b827b8
     - -1.062, 25 endpoints
     - +0.043
     - 8 pins over slew, 2 over capacitance
     - net22212 at 240.4
   * - b586619, scratch run, slow func only
     - -0.836
     - not run
     - 4 pins over slew, 2 over capacitance
     - not run
   * - 6240ee6
     - pass (the row in ``signoff/pending`` was all that failed)
     - pass
     - 4 pins over slew (1.366 ns at ``u_snap0`` ``A_BIST_ADDR[7]``), 1 over capacitance (378.6 fF)
     - pass, 16 nets listed from 201.7 to 218.9
   * - 7562147
     - +0.051 (pair test)
     - +0.063 (shift), +0.088 (func, mbist)
     - 3 pins over slew by about 0.01 ns
     - pass, 15 nets listed from 205.2 to 218.9

Sign-off of these builds ran at 7 threads, the flow at 8.

Not repeatable
--------------

The clean rebuild of the top came out of the tree repair differently from
the build above, although the stamps of every stage up to it hold the same
hash: the resizer after the tree inserted 30 buffers where it had inserted
14, global routing routed 49,763 nets instead of 49,744, and the ECO's
setup round started at -1.57 ns (TNS -54.6 ns) instead of -1.03 ns. The
flow is therefore not repeatable run to run at 8 threads from the tree
repair on, and a figure of one build is not a figure of the next.
