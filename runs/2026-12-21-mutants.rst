Mutants that survive the bench
==============================

Runs: ``signoff run signoff/LEVEL.toml -j 4 --only lock,design,bench,mutants``
at both levels, with the default draw and with ``--seed 2``, before and
after the bench changes of commit e7db079.

.. list-table::
   :header-rows: 1

   * - level, draw
     - before (all / control)
     - after (all / control)
   * - ``bbv_top``, default
     - 26 of 30, 15 of 20
     - 26 of 30, 15 of 20
   * - ``bbv_sector``, default
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - ``bbv_top``, ``--seed 2``
     - 26 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - ``bbv_sector``, ``--seed 2``
     - 27 of 30, 19 of 20
     - 29 of 30, 19 of 20

The bars are 85% of 30 and 70% of 20. The top's default draw is exactly at
its bar, so one lost catch fails the check.

New checks: outputs while each reset is held (``veto_valid``,
``summary_valid``, ``bist_done`` and ``bist_fail`` low during a core reset,
``reg_ack`` low during a register-port reset); a second core reset on the
cycle a veto word leaves; BIST results read right after a test-mode reset
that follows a BIST with faults; a valid drop and a stray start in maps sent
while RUN is clear, with LINK_STATUS bits 0 and 1 held at 0; seeds in every
other word around a BIST start; hub maps with empty pair blocks between
vetoed ones, every record read back; windows set exactly on pair values, so
that the pair count in the veto word is exact. Each was first seen to fail
on a hand-edited RTL copy (an output left unreset, ``run_enable_q`` stuck at
1, the seed read ignoring ``func_stop``). They caught five mutants of the
second draw.

Survivors of the default draw, and why none shows at the ports:

- ``sector_seed_finder.sv:143``, a constant 2 made 3, and bit 0 of the same
  adder inverted: 8a - 6T is always even, and the other mutation moves
  8a - 3T by one with the parity of T, so the sign test never changes.
- ``sector_boost.sv:70``, ``product_sum[3]`` stuck at 1: checked for every
  T up to 65,535 against every 12-bit scale, the energy never changes (nor
  for bits 0 to 5).
- ``reset_sync.sv:19`` in ``u_port_reset_at_core``, ``test_mode`` stuck at
  0: ``port_running`` only feeds ``request_low``, and ``request_sync`` is
  already low whenever ``port_running`` could differ. This also means that
  ``port_running`` serves no function, which is listed as open.
- ``sector_seed_finder.sv:194``, the finder ignoring RUN = 0: the sorter
  closes the map when RUN clears and the top ignores ``clus_valid`` while
  RUN is 0.
- Registers never reset (``found``, ``next_valid_q``, ``cfg_ack``,
  ``map_end``): in normal operation a reset lasts at least two edges and
  each is recomputed to 0 from reset inputs; after a test-mode glitch every
  consumer is reset itself or gated by RUN = 0 or an idle state.
- ``sector_edge_xchg.sv:82``, ``next_valid_q`` stuck at 1: the neighbour's
  edge row and energy change only with its valid, so the store is written
  with the same value.
- ``sram_1p_256x32.sv:27``, read enable high during writes: the write-through
  data reaches DOUT after every read's data has been captured.
- ``mbist_march.sv:156``, ``wait_second``: sector 2's BIST ends two cycles
  early with every march operation and the SRAM spacing rule kept, and
  ``bist_done`` waits for the other sectors. The specification gives no
  timing for a sector's own done bit, so nothing checks it.

These reasons were worked out by reading the RTL and, for the multiplier,
by an exhaustive check; no formal proof was run.
