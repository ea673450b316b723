Closure run with the wire-length repair
=======================================

The first whole run of the closure changes started from a clean clone of
821a07f with an empty build folder (``make signoff SIGNOFF_RECORD=--record``,
8 threads). It held the collar registers apart in synthesis, the waveform's
sums a stage ahead of the bin compare, and the new repair before routing
(``flow/place_repair.tcl``: a repeater at least every 300 um outside the 198
port nets, the result ports' buffers sized to ``sg13g2_buf_4``, a 30% load
margin and a 0.35 ns setup margin at the tree stage and at global route). The
clock tree was still release 1.3's.

The first start stopped in the placement's resize step on EST-0104
(inconsistent parasitics state), because the port buffers were resized with
``swapMaster`` after the estimate. c2c4e55 sizes them with ``replace_cell``
before it, and the run was started again from a clean clone of that commit.

.. code-block:: text

   place repair: 198 port nets across the columns, 66 output buffers sized to sg13g2_buf_4
   [WARNING RSZ-0065] max wire length less than 1388u increases wire delays.
   [INFO RSZ-0038] Inserted 5117 buffers in 2215 nets.
   clock tree: 130 balancing buffers
   worst slack max -0.17                 (tree stage, after its repair)
   worst slack max 0.202                 (global route, after the second repair)
   eco: before repair
   worst slack max -1.197
   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_56313_/X' and net '_18024_'

Global route had no overflow (Metal2 50.0%, Metal3 52.8%) and detailed
routing ended with no violation and no antenna. The routed extraction read
-1.197 ns at the slow corner (TNS -2.641 ns, hold -0.009 ns), 1.4 ns below
global route, so the gate for detailed routing (within about 0.1 ns) was far
from met. The repair stage then stopped in its first design repair on
RSZ-0074, a net whose global route from its guides reaches only one of its two
pins. e8c20a5 holds such a net as it is and repairs again.

The collar paths no longer appear among the worst routed endpoints. The worst
is ``u_waveform.base_odd[1]`` to ``u_waveform.bin_hit[3]``, a path of 26 gates
that runs north from the compare at about (1,540, 1,278) um to a ``nor4_2`` at
(1,705, 1,516) and back to the register at (1,508, 1,266), through two
repeaters of the length limit. Its last two wires routed at 0.121 and
0.085 pF against 0.077 and 0.056 pF at global route, with slews of 1.18 and
1.15 ns from an ``o21ai_1`` and a ``nor4_2``. The ``nor4_2`` stands beside
``base_odd[12]`` and ``base_odd[13]`` at about (1,735, 1,505), while
``base_odd[1]`` stands at (1,338, 1,266): global placement pulled the base
registers towards the lanes that feed them and split the compare over two
clusters. The next fix keeps the compare's registers and their cone in one
box after global placement (``flow/waveform_compare.tcl``).

The repair before routing added 5,117 buffers (release 1.3: 1,588), and the
design stood at 53,265 cells after global route. The run was not taken
further, so it has no sign-off verdict.

Second run, with the gate clones
--------------------------------

A second whole run started from a clean clone of 1b6e7c2, which adds the clock
gates cloned at their taps and macro leads from 0.05 ns
(``flow/clock_tree.tcl``, ``flow/clock_finish.tcl``; run record "Clock gates
cloned at the taps") to the run above. The clone was moved forward to
e8c20a5, whose only change to the flow is the repair stage's handling of
RSZ-0074, before the repair stage read ``flow/eco.tcl``.

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ns)
     - hold (ns)
   * - tree, after its repair
     - +0.20
     - +0.03
   * - global route, after the stage's repair
     - -0.372 (TNS -0.869)
     - +0.033
   * - global route, after the second repair
     - +0.328
     - +0.033
   * - routed extraction, before the repair stage
     - -0.751 (TNS -2.523)
     - -0.042

The tree had 425 clones of the 25 gates and 95 balancing buffers. Only the
five ``u_waveform.bin_hit`` endpoints missed on the routed extraction (-0.751
to -0.052 ns); the next endpoint was +0.161 ns. The first repair round
reached +0.038 ns on its estimate with 97 cells added and 56 resized, but
legalisation moved 1,029 more, so 2,076 nets were changed, not tens. The run
was stopped in that round's route, since the compare box had shown on the
same floorplan that the misses could be removed before routing. It has no
sign-off verdict.

Compare box, to global route
----------------------------

``flow/waveform_compare.tcl`` was tried on the first run's results up to pin
placement (its synthesis and floorplan, which every later commit repeats
exactly), with the second run's flow otherwise, by ``make grt`` at 8
threads. It moved 797 cells into a box of 182 um at (1,429, 948) um, 795 of
them from outside it. Global route after the second repair read +0.337 ns
(hold +0.031 ns, no overflow); the least slack was on reset releases into the
grid collars, which gain after routing, and the worst clocked endpoint was
``u_lane_0.residual_odd[5]`` at +0.394 ns.

.. list-table::
   :header-rows: 1

   * - endpoints at global route
     - first run
     - with the box
   * - ``u_waveform.bin_hit``
     - +0.202
     - +1.101
   * - ``u_waveform.base_even``, ``base_odd``
     - +0.314
     - +1.005
   * - ``u_waveform.bin_count``, from ``bin_hit`` and ``bin_index``
     - +0.413
     - +1.064
