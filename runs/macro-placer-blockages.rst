Macro placer and halo blockages
===============================

The macros are placed by ``flow/macros.tcl`` in the macro stage, and the
halos and the keep-out between the rows R2 and R3 were first drawn as
placement blockages in the same script. ORFS then runs ``rtl_macro_placer``
on the design, which stopped although every macro was already fixed:

.. code-block:: text

   [INFO MPL-0062] Found fixed macro grid_7.u_macro.
   [ERROR MPL-0065] The movable cells do not fit in the macro placement area.

Without the blockages the same call ends with ``MPL-0017 No unfixed macros``
and ``MPL-0013 Skipping macro placement``. The macro placer counts the
blockages against the area left for standard cells, and the halo blockages
cover about a fifth of the core.

The blockages were moved to the tapcell stage (``flow/tapcell.tcl``), which
runs after the macro placer and also cuts the rows around the macros.

.. list-table::
   :header-rows: 1

   * - blockages drawn in
     - macro stage
   * - macro stage
     - fails with MPL-0065
   * - tapcell stage
     - passes, macros as planned
