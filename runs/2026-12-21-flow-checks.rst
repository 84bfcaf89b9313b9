Flow checks on bad inputs
=========================

The flow's own checks, ``flow/scripts/check_early.tcl`` and
``flow/scripts/check_floorplan.tcl``, were each run once on databases broken
on purpose (made in a scratch folder by a throwaway script, not kept) to see
them fail. Each exits with code 2 and names what it found.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - ``check_floorplan``
     - the placed sector with ``u_bank0`` turned to R180 and ``link_data[0]``
       moved to the north edge
     - 90 failures, among them ``u_bank0.u_macro is R180, expected R0``, the
       pin on the north edge, a row inside the macro halo, the missing
       control-pin blockage and the DOUT register distances
   * - ``check_early``
     - a macro moved outside the core and one cell's VDD cut
     - 4 failures, both ``check_power_grid`` nets among them
   * - ``check_early``
     - a constraints file naming ``link_strat``
     - ``[WARNING STA-0366] port 'link_strat' not found`` reported as a
       failure, with the unconstrained endpoint it leaves

On the committed design both pass at the stages CI runs them:
``check_early`` on the sector after scan stitching, ``check_floorplan`` on
the sector after scan replacement and after detailed placement, and on the
top after scan replacement.
