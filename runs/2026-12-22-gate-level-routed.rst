Gate-level runs on the routed top
=================================

Runs: ``make -f tb/gls/gls.mk scan-sim-bbv_top four-state mbist-gls
memory-report`` at commit cf808f5, on the top's final netlist (the routed
database that the top's sign-off run reads, ``ECO_REPAIRS = 0``) with the
signed-off sector's final netlist in each of the four places. Icarus for
the scan and four-state runs, Verilator for the MBIST runs. The earlier runs
on the top's clock-tree netlist are in ``2026-12-21-gate-level.rst``.

All 20 chains shift their pattern out unchanged after exactly the stitched
number of flops::

    0      scan_in[0] to scan_out[0]    108 top flops, then u_sector0 chain 0 (394)  502       502       pass
    16     scan_in[16] to scan_out[16]  own flops                                    503       503       pass
    19     scan_in[19] to scan_out[19]  own flops                                    504       504       pass
    Spread: 502 to 504 flops, 0.4% (limit 10%)
    Result: PASS

The four-state run finds every control output known at every edge after
reset::

    CONTROL veto_valid    known at every edge
    CONTROL reg_ack       known at every edge
    DATA scan_out     6 of 20 bits unknown
    FOUR STATE PASS

The MBIST run passes on all 18 instances, and ``runs/memory_test_report.rst``
is its report::

    bist_done rose 5154 cycles after the start (limit 6000), and BIST_STATUS then read 00000002 (busy 0, done 1, fail 0).
    Bench: BENCH PASS.

These runs use cell models without timing (the flops' outputs get 100 ps in
Icarus, so that a chain shifts through the clock tree's buffers), so they
say nothing about the shift-mode hold misses that sign-off finds on the
same netlist (``2026-12-22-top-detailed-route.rst``). The same runs on the
ECO'd database that was later set aside gave the same results.
