Macro output registers at their pins
====================================

The grid read has about 1.0 ns for wire and skew, so each macro's output
register belongs within 50 um of its pin. After the first legal
placement, 334 of the 896 registers behind A_DOUT stood more than 50 um
from their pin (measured pin to pin), the farthest 351 um, and repair had
put a buffer on the worst grid read:

.. code-block:: text

   7.690    7.690 ^ grid_7.u_macro/A_DOUT[31] (RM_IHPSG13_1P_1024x64_c2_bm_bist)
   0.213    7.903 ^ wire18227/X (sg13g2_buf_4)
   0.021    7.924 ^ grid_7.dout_q[31]$_DFF_P_/D (sg13g2_sdfrbpq_1)
            0.873   slack (MET)

``flow/pin_registers.tcl`` now runs before the first global placement. It
finds every register whose D pin is on an A_DOUT net and fixes it in one of
the two rows just outside the macro's 20 um pin-edge halo, under its pin.
Global placement then builds the rest of the lane around them.

.. list-table::
   :header-rows: 1

   * - figure
     - placed freely
     - fixed at the pins
   * - registers over 50 um from their pin
     - 334 of 896
     - 0 of 896
   * - farthest register
     - 351 um
     - 35 um
   * - worst grid read slack, func, slow
     - 0.873 ns
     - 1.160 ns
   * - worst setup slack, func, slow
     - 0.065 ns
     - -0.554 ns

Both placements are with ideal clocks. The worst setup path moved to
``u_score_compare`` (``half_y_even``, about 38 cells deep), which had 0.97 ns
of slack in the first placement. In this one an a221oi_1 on it drives
0.11 pF to a buffer that timing-driven placement put far away (2.16 ns
slew, 1.82 ns of delay). No timing repair runs before the clock tree, so
the path stands open for the repair after it.
