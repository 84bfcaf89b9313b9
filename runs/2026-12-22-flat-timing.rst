Flat timing of the routed top with its four sectors
===================================================

Run: ``make flat-timing -j 2 NUM_CORES=3`` at commit cf808f5, one OpenSTA
session a mode and corner, each reading the top's and the sector's final
netlists and the parasitics that their sign-off runs extracted (maximum RC
at the slow corner, minimum at the fast one). The top's database is the
routed one without the ECO's repairs (``2026-12-22-top-detailed-route.rst``);
the sector's is the signed-off one. Every net was annotated. The summary
(``build/flat/summary.txt``)::

    flat func slow: setup -1.127 ns (TNS -33.143), hold 0.097 ns (TNS 0.000), across sectors setup 0.344 hold 0.166, 0 nets unannotated
    flat func fast: setup 2.910 ns (TNS 0.000), hold -0.018 ns (TNS -0.018), across sectors setup 2.910 hold 0.003, 0 nets unannotated
    flat shift slow: setup 7.901 ns (TNS 0.000), hold -1.445 ns (TNS -45.381), across sectors setup 8.856 hold 0.166, 0 nets unannotated
    flat shift fast: setup 12.068 ns (TNS 0.000), hold -0.716 ns (TNS -26.724), across sectors setup 12.695 hold 0.003, 0 nets unannotated
    flat mbist slow: setup -1.127 ns (TNS -33.143), hold 0.097 ns (TNS 0.000), across sectors setup 0.344 hold 0.166, 0 nets unannotated
    flat mbist fast: setup 2.910 ns (TNS 0.000), hold -0.018 ns (TNS -0.018), across sectors setup 2.910 hold 0.003, 0 nets unannotated
    clock func slow: clk at the top's registers 2.625 ns, u_sector0 -0.471, u_sector1 -0.391, u_sector2 -0.365, u_sector3 -0.498, flat spread 0.831 ns

Every session fails, for three causes.

* Setup at the slow corner in func and mbist, -1.127 ns: the pair tests
  inside the top (``u_matcher.cluster_data`` to ``pair_matched``), the
  same paths that the top's own sign-off finds at -1.125 ns.
* Hold in shift, -1.445 ns slow and -0.716 ns fast: chains that pass from a
  core flop into a register-port flop, as at the top.
* Hold at the fast corner in func and mbist, -0.018 ns: ``scan_in[16]`` into
  the first flop of its chain, ``u_snapshot.u_snap0.rdata[0]``. The script
  gives top ports a delay counted from a sector register's clock arrival
  (0.969 ns here), which is earlier than this flop's (1.196 ns). The top's
  sign-off, which counts from the top's mean, passes this port.

Across the sector boundary, paths meet with +0.344 ns of setup and +0.166
ns of hold at the slow corner and +0.003 ns of hold at the fast corner. The
sectors' registers are clocked 0.37 to 0.50 ns ahead of the top's at the
slow corner (0.14 to 0.20 ns at the fast corner), within the 0.5 ns that
the script allows, but u_sector3 sits at -0.498 ns. The top's taps for the
sector clocks were set from the sector views' insertion delay. Either that
delay is about 0.4 ns longer than the flat run finds inside the sectors, or
the top's mean moved after the taps were set; we have not found out which.
