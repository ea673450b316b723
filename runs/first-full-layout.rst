First full layout
=================

The first layout taken to GDS uses the settings of ``flow/config.mk`` as
committed with this record: the own clock tree, the units moved into their
regions, global routing of 10 congestion iterations with no antenna repair,
and detailed routing stopped after five iterations. It was built with 8
threads in a scratch flow variant from the base variant's placement and
tree, and its results were then moved to the base variant, where the
sign-off configuration reads them.

Global routing
--------------

Thirty congestion iterations had left 5,109 of overflow on this placement,
and the incremental route that follows antenna repair (266 diodes) had not
ended after 35 minutes, so it was stopped. With 10 iterations and no
antenna repair the route took 7 minutes:

.. code-block:: text

   Metal2          247270        132394           53.54%             1 /  2 / 1593
   Metal3          360726        237783           65.92%             3 /  1 / 762
   Metal4          465226        106147           22.82%             1 /  3 / 1396
   Metal5          351902        160239           45.54%             3 /  0 / 517
   Total          1425124        636563           44.67%             8 /  6 / 4268

Detailed routing
----------------

The router took 39 minutes with 8 threads (6.8 cores busy on average) and
ended with 2,232 violations and 4.58 m of wire:

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - violations
     - 31,129
     - 7,449
     - 6,491
     - 2,431
     - 2,272
     - 2,232

The last three iterations gained little, so more iterations alone would
not have cleaned the route. The violations lie where the global route
overflowed: over R2 and R4, where wires that could not reach a column gap
cross the macros, and along CH1.

Names
-----

The first sign-off run on this layout stopped every check that reads the
final netlist (equivalence, crossings, power, drop), because the trunk's
branch buffers and their nets had the same names, and a flat Verilog
netlist cannot hold a cell and a wire of one name:

.. code-block:: text

   ERROR: Cannot add cell `\clk_branch_CH1' because a signal with the same name was already created

``scripts/rename_nets.tcl`` renamed the four nets in ``6_final.odb`` with a
``_net`` suffix, which changes no shape, and ``flow/clock_tree.tcl`` now
names them so itself. ``make final`` runs the script after the flow; on a
fresh build it renames nothing. The run was stopped and started again on
the renamed database.

Checks of the project's own on this layout
------------------------------------------

``scripts/check_floorplan.tcl`` could not read a routed database
(``dbWire getLength`` takes no layer) and counted only ``sg13g2_buf``
cells on the chains, so it reported broken chains where hold repair had put
delay cells. It now decodes each wire for TopMetal shapes and passes delay
cells, and gives on ``6_final.odb``: no signal on TopMetal1 or TopMetal2,
utilization 56.8% (831,944 um2 of cells in 1,463,678 um2 free), and eight
chains of 722 to 723 flops. The scan tracer had the same gap, and the scan
shift then passed on the final netlist (1,480 bits out of each chain, none
wrong or unknown, 113 s). The tap check passed.
