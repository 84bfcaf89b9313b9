Gate-level scan, four-state and MBIST runs
==========================================

Runs: ``make scan-sim four-state mbist-gls memory-report`` (``tb/gls/``) at
commit c60b2da, with the routed sector's netlist (``12_eco`` and final stage,
the one that signs off) and, since the top is not routed yet, the top's
netlist after the clock tree and its repair (``9_cts_repair.odb``, written
with ``write_verilog``). Icarus for the scan and four-state runs, Verilator
for the MBIST runs.

Scan shift
----------

The sector's four chains on its routed netlist: 394, 394, 394 and 395 flops,
each measured equal to the stitcher's count, spread 0.3%. The top's 20
chains:

=====  ===========================  ===========================================  ========  ========  ======
chain  name                         contents                                     measured  stitched  result
=====  ===========================  ===========================================  ========  ========  ======
0      scan_in[0] to scan_out[0]    108 top flops, then u_sector0 chain 0 (394)  502       502       pass
1      scan_in[1] to scan_out[1]    108 top flops, then u_sector0 chain 1 (394)  502       502       pass
2      scan_in[2] to scan_out[2]    108 top flops, then u_sector0 chain 2 (394)  502       502       pass
3      scan_in[3] to scan_out[3]    107 top flops, then u_sector0 chain 3 (395)  502       502       pass
4      scan_in[4] to scan_out[4]    108 top flops, then u_sector1 chain 0 (394)  502       502       pass
5      scan_in[5] to scan_out[5]    108 top flops, then u_sector1 chain 1 (394)  502       502       pass
6      scan_in[6] to scan_out[6]    108 top flops, then u_sector1 chain 2 (394)  502       502       pass
7      scan_in[7] to scan_out[7]    107 top flops, then u_sector1 chain 3 (395)  502       502       pass
8      scan_in[8] to scan_out[8]    108 top flops, then u_sector2 chain 0 (394)  502       502       pass
9      scan_in[9] to scan_out[9]    108 top flops, then u_sector2 chain 1 (394)  502       502       pass
10     scan_in[10] to scan_out[10]  108 top flops, then u_sector2 chain 2 (394)  502       502       pass
11     scan_in[11] to scan_out[11]  107 top flops, then u_sector2 chain 3 (395)  502       502       pass
12     scan_in[12] to scan_out[12]  108 top flops, then u_sector3 chain 0 (394)  502       502       pass
13     scan_in[13] to scan_out[13]  108 top flops, then u_sector3 chain 1 (394)  502       502       pass
14     scan_in[14] to scan_out[14]  108 top flops, then u_sector3 chain 2 (394)  502       502       pass
15     scan_in[15] to scan_out[15]  107 top flops, then u_sector3 chain 3 (395)  502       502       pass
16     scan_in[16] to scan_out[16]  own flops                                    503       503       pass
17     scan_in[17] to scan_out[17]  own flops                                    504       504       pass
18     scan_in[18] to scan_out[18]  own flops                                    503       503       pass
19     scan_in[19] to scan_out[19]  own flops                                    504       504       pass
=====  ===========================  ===========================================  ========  ========  ======


Spread 502 to 504 flops, 0.4% (limit 10%). In Icarus the kit's flop models
lose bits behind a clock tree, so the run gives each flop's Q 100 ps
(``buf #(0.1)``) in a copy of the models made in the build folder; without
it a top chain lost 21 bits.

Four-state run after reset
--------------------------

::

    CONTROL veto_valid    known at every edge
    CONTROL summary_valid known at every edge
    CONTROL reg_ack       known at every edge
    CONTROL bist_done     known at every edge
    CONTROL bist_fail     known at every edge
    DATA veto_word    0 of 16 bits unknown
    DATA summary_data 0 of 64 bits unknown
    DATA reg_rdata    0 of 32 bits unknown
    DATA scan_out     6 of 20 bits unknown
    FOUR STATE PASS

The six unknown ``scan_out`` bits come from datapath flops that have no
reset, which the specification allows; only control outputs are held to
known values.

MBIST
-----

The bench's ``mbist`` and ``mbist_faults`` runs print ``BENCH PASS`` on the
netlists; the 18-row report of the ``mbist`` run is
``runs/memory_test_report.rst``: every instance done and passing, each port
with 2,560 accesses, ``bist_done`` 5,154 cycles after the start (limit
6,000).

Each check seen to fail
-----------------------

Run once with ``make gls-negative`` on earlier netlists of both levels (an
earlier routed sector, a clock-tree top): a chain with one flop bypassed
measured 393 against the stitcher's 394 and failed (``Result: FAIL``); with
100 bypassed it failed on the 34.4% spread too; an X forced on each control
output failed the four-state run five times; the ``mbist_faults`` case gave
six failing rows at the addresses the fault model sets; ``BIST_EN`` of port
B tied low on each sector's bank 0 gave ``BENCH FAIL`` and four failing rows
with no port-B accesses.

Not run: any of these on a routed top, since there is none yet.
