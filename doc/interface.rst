Interface of the Bhabha veto subsystem
======================================

This document gives everything that can be seen at the pins of ``bbv_top``
and at the pins of the ``bbv_sector`` partition, and every register. It is
written to be verified from: the reference model in ``model/`` and the
testbench in ``tb/`` follow it.

The parameter ``CLUSTERS_PER_SECTOR`` is written N below. The chosen value
and its reasons are in ``doc/spec.rst``.

Cycle numbers count ``clk`` cycles. "Cycle t" is the cycle in which a value
is at a pin, that is, the value is taken by the rising edge that ends cycle t.


Calorimeter map and link words
------------------------------

The calorimeter has 12 theta rows (0 to 11) and 48 phi columns (0 to 47).
Sector k (``u_sector0`` to ``u_sector3``, fed by ``link0`` to ``link3``)
holds phi columns 12k to 12k+11, called local columns 0 to 11. Phi is
cyclic, so column 47 and column 0 are neighbours.

A map is 72 consecutive link words. Word w (0 to 5) of row r (0 to 11) is
the word number 6r+w of the map, rows in increasing order.

.. list-table:: Link word
   :header-rows: 1

   * - bits
     - content
   * - 11:0
     - energy of local column 2w
   * - 15:12
     - timing of local column 2w
   * - 27:16
     - energy of local column 2w+1
   * - 31:28
     - timing of local column 2w+1

The timing nibbles are stored with the map and are not used by the veto.

``start`` is high with word 0 of a map and low with every other word.
``valid`` is high with every word of a map. Maps can follow each other with
no gap, and the four links are cycle-aligned, so the four start words are at
the pins in the same cycle.

A link receiver is idle until it sees ``valid`` and ``start`` together while
run enable is set. It then takes 72 words. The map is discarded when:

- ``valid`` is low in a cycle before the 72nd word (a drop). ``LINK_STATUS``
  bit 0 is set and the receiver waits for the next start.
- ``start`` is high with a word other than word 0 (a start inside a map).
  ``LINK_STATUS`` bit 1 is set and that word begins a new map.
- run enable is cleared. No error bit is set.

A valid word without ``start`` while the receiver is idle and run enable is
set sets ``LINK_STATUS`` bit 2 and is ignored. While run enable is clear the
link is ignored and no bit is set. Because the top issues a veto only when
all four sectors deliver the same map (see `Veto word`_), a start seen on
some links but not all produces no veto word and sets ``STATUS`` bit 2.


Function
--------

This section defines the veto function for one map that all four links
delivered. Energies are unsigned. E(r, c) is the energy of row r and global
column c. Rows outside 0 to 11 have energy 0, and columns are taken modulo 48.

Seeds
~~~~~

Cell (r, c) of sector k is a seed when E(r, c) > ``THRESHOLDk`` and, for each
of its eight neighbours (r+dr, c+dc):

- E(r, c) >= E(r+dr, c+dc) where dr = -1, or dr = 0 and dc = -1;
- E(r, c) > E(r+dr, c+dc) for the other four neighbours.

Two adjacent cells are therefore never both seeds. Neighbours in other
sectors, the wrap from column 47 to column 0 included, count as any other.

Cluster sums and theta code
~~~~~~~~~~~~~~~~~~~~~~~~~~~

For a seed at (r, c), let U, C and D be the sums of the three cells in
columns c-1 to c+1 of rows r-1, r and r+1. The cluster sum is T = U + C + D
(16 bits, at most 9 x 4095). With d = D - U and a = \|d\|, the offset
magnitude m is the number of k in 1 to 7 for which 8a >= kT. The lab theta
code is

    theta_lab = 16 r + 8 + m    when d >= 0
    theta_lab = 16 r + 8 - m    when d < 0

so the low nibble lies in 1 to 15 and no division is needed.

Boost lookup
~~~~~~~~~~~~

Each sector has a 256-entry lookup, indexed by ``theta_lab``.

.. list-table:: Lookup entry
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - centre-of-mass theta code
   * - 19:8
     - energy scale, unsigned with 8 fraction bits (0x100 is 1.0)
   * - 21:20
     - region: 0 barrel, 1 forward, 2 backward, 3 excluded
   * - 31:22
     - stored and read back, not used

The corrected energy is E = min(65535, floor(T x scale / 256)).

A cluster is (E, centre-of-mass theta, local column of the seed, region,
sector). A cluster whose region is 3 is kept and sorted like any other, and
matches no pair.

Sorting
~~~~~~~

Each sector keeps the N clusters of the map with the highest corrected
energy. Of two clusters with equal energy the one whose seed comes first in
the scan order (row, then column) ranks higher. Cluster n of sector k has the
index i = N k + n, with n = 0 for the highest.

Pair tests
~~~~~~~~~~

Every pair of found clusters (i, j), i < j, in different sectors is tested.
There are 6 N^2 such pairs (96 for N = 4, 54 for N = 3). Pairs are numbered
over all 6 N^2 slot pairs (i, j), found or not, from 0 in increasing order of
i and then j. With phi = 12 k + column:

- theta: \|theta_i + theta_j - ``THETA_SUM``\| <= ``THETA_WIN`` (centre-of-mass codes),
- phi: with dphi = (phi_i - phi_j) mod 48, \|dphi - 24\| <= ``PHI_WIN``,
- energy: ``ESUM_MIN`` <= E_i + E_j <= ``ESUM_MAX`` (17-bit sum),
- class: the pair has a class from the table below.

.. list-table:: Topology classes
   :header-rows: 1

   * - class
     - name
     - regions of the two clusters
   * - 0
     - barrel-barrel
     - barrel and barrel
   * - 1
     - barrel-forward
     - barrel and forward, either order
   * - 2
     - barrel-backward
     - barrel and backward, either order
   * - 3
     - endcap-endcap
     - each forward or backward

A pair that meets all four tests is matched. Class c is matched in a map
when at least one pair of class c is matched.

Prescale
~~~~~~~~

Each class has a prescale counter, cleared by a core reset. In every judged
map in which class c is matched:

- with ``PRESCALEc`` = 0 the class is vetoed and the counter is unchanged;
- otherwise, when counter + 1 >= ``PRESCALEc``, the class is kept (not
  vetoed) and the counter is cleared;
- otherwise the class is vetoed and the counter counts up by one.

So one matched map in ``PRESCALEc`` is kept for calibration.


Veto word
---------

A map is judged when all four sectors deliver their clusters in the same
cycle. The top then issues ``veto_valid`` and ``summary_valid`` for one
cycle, with ``veto_word`` and ``summary_data``, while run enable is set. A
map that only some sectors deliver is dropped, and ``STATUS`` bit 2 is set.

.. list-table:: veto_word
   :header-rows: 1

   * - bits
     - content
   * - 3:0
     - class matched, bit c for class c
   * - 7:4
     - class vetoed, bit 4+c for class c
   * - 8
     - veto: any class vetoed
   * - 12:9
     - number of matched pairs, saturated at 15
   * - 15:13
     - map number, bits 2:0

.. list-table:: summary_data
   :header-rows: 1

   * - bits
     - content
   * - 16k+15:16k
     - corrected energy of sector k's highest cluster, 0 when it has none

The map number counts judged maps from 0 after a core reset or a counter
clear, and is ``MAP_COUNT`` as it stood before the map was counted.

Latency is at most 33 cycles from the cycle in which the last word of a map
is at the link pins to the cycle in which ``veto_valid`` is at the pins. The
figure measured is in the README.


Snapshot log
------------

Each pair of a vetoed class that is matched in a judged map is logged as a
128-bit record, in increasing pair number, into a ring of 256 records. At
most 63 records are logged for one map. Further pairs of that map are not
logged and each counts once in ``DROP_COUNT``. The log writes one record a
cycle, except that one cycle in eight is kept for register reads, so the 63
records of a map are written before the next map can be judged.

.. list-table:: Snapshot record
   :header-rows: 1

   * - word
     - bits
     - content
   * - 0
     - 15:0
     - map number
   * - 0
     - 22:16
     - pair number
   * - 0
     - 24:23
     - class
   * - 0
     - 31:25
     - 0
   * - 1
     - 31:0
     - cluster i: region 31:30, phi 29:24, centre-of-mass theta 23:16, energy 15:0
   * - 2
     - 31:0
     - cluster j, as word 1
   * - 3
     - 16:0
     - E_i + E_j
   * - 3
     - 25:17
     - theta_i + theta_j
   * - 3
     - 31:26
     - dphi

``u_snap0`` holds words 1 and 0 of each record and ``u_snap1`` words 3 and 2,
at the record's index.


Register port
-------------

The port runs on ``reg_clk``, asynchronous to ``clk``. Inputs are taken and
outputs change on the rising edge of ``reg_clk``.

.. list-table:: Handshake
   :header-rows: 1

   * - step
     - who
     - action
   * - 1
     - host
     - drives ``reg_addr``, ``reg_write`` and ``reg_wdata`` and raises ``reg_req``, all held until step 3
   * - 2
     - block
     - performs the access and raises ``reg_ack``; for a read, ``reg_rdata`` is valid while ``reg_ack`` is high
   * - 3
     - host
     - lowers ``reg_req``
   * - 4
     - block
     - lowers ``reg_ack``; the host starts the next access only after it has seen ``reg_ack`` low

An access is performed at most once. It is acknowledged only when it has been
performed, with one exception, a core reset during the access (below).
Registers are 32 bits at word addresses. A read of an unused address or of a
write-only register returns 0, and a write to it or to a read-only field is
acknowledged and has no effect. Bits outside a register's fields read 0 and
ignore writes.

Resets
~~~~~~

``rst_n`` resets the core and ``reg_rst_n`` the register port. Each is
asserted asynchronously and released through a synchronizer of its own
domain. The core's reset state is synchronized into the register port's
domain, and a register-port reset reaches the core as the request falling.

- A core reset alone returns every core register to its reset value, clears
  run enable, discards any map in the pipeline and leaves the contents of the
  lookups and of the snapshot log undefined. Software must reload the lookups
  before it sets run enable again.
- An access that the register port has passed to the core when a core reset
  begins, however short, is ended: ``reg_ack`` rises with ``reg_rdata`` = 0
  once the core is out of reset, and ``PORT_STATUS`` bit 1 is set. The write
  may have been performed before the reset, never after it. The port sees a
  core reset up to two port cycles late, so an access that the core had
  performed before the reset began may instead be acknowledged as
  performed, with its read data, when ``reg_ack`` rises at most two port
  cycles after the reset began. A reset that falls within a synchronizer's
  resolution time of a ``reg_clk`` edge can add that time.
- While the core is in reset, as the port sees it, the port accepts no access
  to the core: ``reg_req`` waits without ``reg_ack`` until the core is out of
  reset, and the access is then performed. ``PORT_STATUS`` is always served.
- A register-port reset alone lowers ``reg_ack`` and abandons the access in
  flight, which may or may not be performed and is never acknowledged. The
  host must lower ``reg_req`` while ``reg_rst_n`` is low. The core keeps
  running. With ``test_mode`` high, where the port runs on ``clk``,
  ``reg_rst_n`` must stay low for at least one ``clk`` cycle. An access raised in the first cycle after the reset
  ends is performed once and acknowledged.

Register map
~~~~~~~~~~~~

Sector k's registers are at 0x200 (k+1) plus the offsets of the sector table.

.. list-table:: Top registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0xBB5E_NN01
     - 31:16 0xBB5E, 15:8 N, 7:0 version 1
   * - 0x001
     - CTRL
     - RW
     - 0
     - 0 RUN (run enable)
   * - 0x002
     - STATUS
     - RO, W1C
     - 0
     - 0 RUN, 1 BIST busy, 2 alignment error (sticky, write 1 to clear)
   * - 0x003
     - THETA
     - RW, staged
     - 0
     - 8:0 THETA_SUM, 23:16 THETA_WIN
   * - 0x004
     - PHI_WIN
     - RW, staged
     - 0
     - 4:0 PHI_WIN
   * - 0x005
     - ESUM_MIN
     - RW, staged
     - 0
     - 16:0
   * - 0x006
     - ESUM_MAX
     - RW, staged
     - 0
     - 16:0
   * - 0x008 + c
     - PRESCALEc
     - RW, staged
     - 0
     - 15:0, c = 0 to 3
   * - 0x00C + k
     - THRESHOLDk
     - RW, staged
     - 0
     - 11:0, seed threshold of sector k
   * - 0x010
     - MAP_COUNT
     - RO
     - 0
     - 15:0 judged maps, wraps
   * - 0x011 + c
     - VETO_COUNTc
     - RO
     - 0
     - 15:0 maps in which class c was vetoed, wraps
   * - 0x015
     - DROP_COUNT
     - RO
     - 0
     - 15:0 records not logged, wraps
   * - 0x016
     - COUNT_CLEAR
     - WO
     -
     - any write clears MAP_COUNT, VETO_COUNTc and DROP_COUNT
   * - 0x018
     - SNAP_STATUS
     - RO
     - 0
     - 7:0 index of the next record, 8 ring has wrapped
   * - 0x019
     - SNAP_INDEX
     - RW
     - 0
     - 7:0 record to read
   * - 0x01A + w
     - SNAP_WORDw
     - RO
     - 0
     - word w of a record, w = 0 to 3 (see `Snapshot readback`_)
   * - 0x020
     - BIST_CTRL
     - WO
     -
     - 0 START
   * - 0x021
     - BIST_STATUS
     - RO
     - 0
     - 0 busy, 1 done, 2 fail
   * - 0x022 + s
     - BIST_SNAPs
     - RO
     - 0
     - result of ``u_snap0`` and ``u_snap1``, format below
   * - 0xFFF
     - PORT_STATUS
     - RO
     - 0
     - 0 core in reset, as the port sees it, including the first two port
       cycles after a register-port reset, 1 access lost (sticky, cleared by
       reading it)

.. list-table:: Sector registers (offsets)
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - LINK_STATUS
     - RO, W1C
     - 0
     - 0 drop inside a map, 1 start inside a map, 2 word outside a map
   * - 0x001 + b
     - BIST_BANKb
     - RO
     - 0
     - result of ``u_bank0`` to ``u_bank2``
   * - 0x004
     - BIST_LOOKUP
     - RO
     - 0
     - result of ``u_lookup``
   * - 0x100 + e
     - LOOKUPe
     - RW
     - undefined
     - lookup entry e, 0 to 255

.. list-table:: BIST result format
   :header-rows: 1

   * - bits
     - field
   * - 0
     - done
   * - 1
     - fail
   * - 2
     - port of the first failure: 0 for port A or the single port, 1 for port B
   * - 15:8
     - address of the first failure

Staged settings
~~~~~~~~~~~~~~~

Registers marked staged are applied per map. Let the start word of map m be
at the link pins in cycle t. The values that the registers hold in cycle t+3
are copied into a staged set, and map m is found, matched and prescaled with
that set throughout, however long its clusters take to reach the top. A write
performed up to cycle t+2 therefore applies to map m, and a later one from
map m+1. ``CTRL`` applies at once: setting RUN lets the next start word begin
a map, and clearing it discards the map in progress, and no veto word
leaves the block after the cycle in which the write is performed. Every map
whose veto word has not left the block is discarded, and is neither
counted, prescaled nor logged.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - lookup write and a seed's lookup read in one cycle
     - The seed's read goes first and the write waits for a cycle without a
       seed read. A cluster whose read comes after the write sees the new
       entry, and one whose read comes before sees the old one.
   * - snapshot read and the logger
     - The record is read in a cycle that the logger leaves free. A read of
       ``SNAP_WORD0`` takes all 128 bits of the record at ``SNAP_INDEX`` in
       that one cycle and returns word 0. ``SNAP_WORD1`` to ``SNAP_WORD3``
       return the held words, so the four words always belong to one record,
       even when the logger overwrites it between the reads.
   * - counter cleared while counting
     - The clear wins: an event counted in the clear's cycle is lost. The
       counters take a map in the same cycle, up to three cycles after its
       ``veto_valid``, and a clear from the cycle before ``veto_valid`` until
       then wins over all three, so after a clear either every counter
       counts the map or none does.
   * - settings written mid-map
     - See `Staged settings`_.
   * - BIST started mid-traffic
     - RUN is cleared in the start cycle, the map in progress and any map in
       the pipeline are discarded, and no veto word is issued until software
       sets RUN again.
   * - lookup or snapshot access while BIST runs
     - A lookup access or a ``SNAP_WORD0`` read waits until BIST is done.
       Other registers are served.
   * - access while the core is in reset
     - See `Resets`_.
   * - BIST start while BIST runs
     - Ignored.

Snapshot readback
~~~~~~~~~~~~~~~~~

Write the record index to ``SNAP_INDEX``, read ``SNAP_WORD0`` and then
``SNAP_WORD1`` to ``SNAP_WORD3``. ``SNAP_STATUS`` gives the index that the
next record will take. Records are written at indices 0, 1, 2 and so on
after a core reset, and the ring wraps after 255.


MBIST
-----

A write of 1 to ``BIST_CTRL`` bit 0 clears RUN, clears every result and
starts the march on all 18 instances. Each port of each instance gets one
pass of March C-, port A and then port B on the two-port banks. The data
background is a column stripe: bits of even index take the march value and
bits of odd index its inverse. ``BIST_STATUS`` bit 1 and ``bist_done`` rise
when every instance is done, at most 6,000 cycles after the start, and
``bist_fail`` is high when any instance failed. Each result register keeps
the first failing port and address in march order. BIST leaves the lookups
and the snapshot log with undefined contents. BIST keeps ``SNAP_STATUS``,
the counters and the prescale counters. Software must not set RUN until
BIST is done and the lookups are reloaded.

.. list-table:: March C- elements, N = 256 words
   :header-rows: 1

   * - element
     - order
     - operations
   * - M0
     - up
     - w0
   * - M1
     - up
     - r0, w1
   * - M2
     - up
     - r1, w0
   * - M3
     - down
     - r0, w1
   * - M4
     - down
     - r1, w0
   * - M5
     - up
     - r0


Pins of bbv_top
---------------

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - edge
     - clock
     - meaning
   * - ``clk``
     - in
     - east
     -
     - core clock, 133.3 MHz
   * - ``rst_n``
     - in
     - east
     - async
     - core reset, low active
   * - ``linkK_data[31:0]``, ``linkK_valid``, ``linkK_start``
     - in
     - west, at sector K
     - ``clk``
     - sector link K
   * - ``veto_word[15:0]``, ``veto_valid``
     - out
     - east
     - ``clk``
     - veto word
   * - ``summary_data[63:0]``, ``summary_valid``
     - out
     - east
     - ``clk``
     - cluster summary
   * - ``reg_clk``
     - in
     - south
     -
     - register port clock, 20 MHz
   * - ``reg_rst_n``
     - in
     - south
     - async
     - register port reset, low active
   * - ``reg_req``, ``reg_write``, ``reg_addr[11:0]``, ``reg_wdata[31:0]``
     - in
     - south
     - ``reg_clk``
     - register request
   * - ``reg_ack``, ``reg_rdata[31:0]``
     - out
     - south
     - ``reg_clk``
     - register acknowledge and read data
   * - ``test_mode``
     - in
     - south
     - static
     - test mode: ``reg_clk`` registers run on ``clk`` and the pins reset each domain's flops directly
   * - ``scan_en``
     - in
     - south
     - ``clk``
     - scan shift enable
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - in, out
     - south
     - ``clk``
     - scan chains, 4k to 4k+3 in sector k, 16 to 19 in the top
   * - ``bist_done``, ``bist_fail``
     - out
     - south
     - ``clk``
     - MBIST summary


Pins of bbv_sector
------------------

Every input is registered next to its pin and every output comes straight
from a register. The top connects sector k's ``edge_next_out_*`` to sector
(k+1) mod 4's ``edge_prev_in_*``, and sector k's ``edge_prev_out_*`` to
sector (k-1) mod 4's ``edge_next_in_*``.

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - edge
     - meaning
   * - ``link_data[31:0]``, ``link_valid``, ``link_start``
     - in
     - west
     - the sector's link
   * - ``edge_prev_out_valid``, ``edge_prev_out_row[3:0]``, ``edge_prev_out_energy[11:0]``
     - out
     - north
     - local column 0 of each row, to the sector before
   * - ``edge_prev_in_valid``, ``edge_prev_in_row[3:0]``, ``edge_prev_in_energy[11:0]``
     - in
     - north
     - column 11 of the sector before
   * - ``edge_next_out_*``, ``edge_next_in_*``
     - out, in
     - south
     - local column 11 to the sector after, and its column 0
   * - ``clk``, ``rst_n``
     - in
     - east
     - core clock, reset from the top's synchronizer
   * - ``run_enable``, ``threshold[11:0]``
     - in
     - east
     - RUN from ``CTRL``, and the staged seed threshold of this sector
   * - ``map_start``, ``map_end``
     - out
     - east
     - one-cycle pulses two cycles after the start word and the last word of an accepted map are at the link pins
   * - ``clus_valid``, ``clus_found[N-1:0]``, ``clus_data[30N-1:0]``
     - out
     - east
     - sorted clusters at map end
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr[8:0]``, ``cfg_wdata[31:0]``
     - in
     - east
     - configuration request
   * - ``cfg_ack``, ``cfg_rdata[31:0]``
     - out
     - east
     - configuration acknowledge
   * - ``bist_start``, ``bist_done``, ``bist_fail``
     - in, out, out
     - east
     - MBIST start pulse and result
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, out
     - east
     - scan

An edge word is sent one cycle after its link word is in the link input
register: ``edge_*_out_valid`` is high in cycle t+2 for a word at the link
pins in cycle t, with the row number and the energy of the edge column.

Cluster n occupies ``clus_data[30n+29:30n]``: energy 15:0, centre-of-mass
theta 23:16, local column 27:24, region 29:28. ``clus_found[n]`` tells
whether slot n holds a cluster. ``clus_valid`` is high for one cycle per
completed map, and the other cluster outputs hold their values until the
next one.

The configuration bus carries one access at a time. ``cfg_req`` is a
one-cycle pulse, with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` held
until the access ends. The sector answers with a one-cycle ``cfg_ack`` and,
for a read, ``cfg_rdata`` in the same cycle.

``bist_start`` is a one-cycle pulse. ``bist_done`` is low from the start
until the sector's four instances are done, and ``bist_fail`` is high when any
of them failed. Both are low after reset.
