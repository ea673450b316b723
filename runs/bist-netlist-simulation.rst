Memory BIST on the final netlist
================================

The memory BIST was simulated at gate level on the final netlist of the
layout before the columns floorplan (``base`` variant, ``6_final.odb``), and
again on release 1.0 (section Release 1.0),
with the PDK's standard-cell and SRAM Verilog models in Icarus. The check
is ``make bist-netlist``, which runs ``tests/bist/run.sh``. The testbench
(``tests/bist/bist_tb.v``) holds ``scan_en`` and ``test_mode`` at 0, as the
``mbist`` mode does, drives ``clk`` at 9.433 ns and ``tck`` at 100 ns, and
does the following in each case:

1. asserts ``rst_n`` and ``trst_n`` together for 1 us and releases them;
2. shifts out IDCODE (``0x15243001``) as a check of the TAP path;
3. loads BIST_STATUS and reads the status word until it leaves reset, which
   must then be 0;
4. loads BIST_START and updates a 1;
5. loads BIST_STATUS and reads the status word every 10 us until done is
   set and running is cleared, within 400 us;
6. reads the status word once more and compares all 34 bits with the
   expected word.

The expected word has done (bit 14) set, the fail flag of the faulty macro
set, and every other bit at 0. The script compares the word that the
testbench read through ``tdo`` with its own expected word as well.

.. list-table::
   :header-rows: 1

   * - case
     - fault
     - expected status
   * - ``clean``
     - none
     - ``0x000004000``
   * - ``grid_fault``
     - ``grid_5`` word 677 bit 21 stuck at 0
     - ``0x000004020``
   * - ``small_fault``
     - ``event_b_high`` word 45 bit 58 stuck at 1
     - ``0x000006000``

The stuck bit is written into the model's ``memory`` array from the
testbench on every falling edge of that macro's clock, so every read after
a write sees it. An array word cannot be forced in Icarus.

Release 1.0
-----------

The run was repeated on the database of release 1.0 (run record "Release
run") with sign-off's slow-corner SPEF of that run, at 743a16c:
``make bist-netlist BIST_NETLIST= BIST_ODB=... BIST_SPEF=...`` with both
paths in the release run's build folder; the netlist is written from the
database without fill, tap, decap and antenna diode cells. At 853cf5d the
run had stopped before simulating, on 1,064 wire delays into the antenna
diodes' pins, which no netlist holds; from 743a16c those are left out,
counted and bounded, and any other delay without a pin still stops it. All
three cases passed at the slow corner, each flagging the right macro:

.. code-block:: text

   bist: 72262 instances of cells without a model listed in build/bist/left_out.txt
   bist: wrote build/bist/final.v
   bist: wrote build/bist/slow_1p08V_125C.sdf
   bist: 20976 escaped names made plain
   bist: 108530 wire delays moved into the netlist
   bist: left out 75 wire delays into ports, at most 0.4370 ns (scan_out[6])
   bist: left out 1064 wire delays into cells without a model, at most 0.5986 ns (ANTENNA_386/A)
   bist: wrote build/bist/plain.v
   bist: RM_IHPSG13_1P_1024x64_c2_bm_bist read delay 7.3265 ns rising, 7.2105 ns falling
   bist: RM_IHPSG13_1P_64x64_c2_bm_bist read delay 5.2031 ns rising, 5.0873 ns falling
   bist: wrote build/bist/plain.sdf
   BIST PASS: 3 cases on build/bist/final.v, sdf timing
   [run 0] bist: case clean final status 0x000004000, expected 0x000004000
   [run 0] bist: case clean pass
   [run 1] bist: case grid_fault final status 0x000004020, expected 0x000004020
   [run 1] bist: case grid_fault pass
   [run 0] bist: case small_fault final status 0x000006000, expected 0x000006000
   [run 0] bist: case small_fault pass

So on the release layout the slow corner does not flag the event stores
that the wide grid's netlist before the repair stage flagged.

Timing
------

The slow corner (1.08 V, 125 C) was back-annotated. The script writes an
SDF from ``6_final.odb`` and the sign-off SPEF of that corner
(``build/signoff/reconstructor/parasitics/slow_1p08V_125C.spef``) with
OpenROAD's ``write_sdf``, with the PDK's slow Liberty and the ports driven as
in the mode constraints, and Icarus reads its late (max) values. Icarus
could not read that SDF as written, and three changes were needed, all made
at run time by ``tests/bist/icarus_views.py``:

.. list-table::
   :header-rows: 1

   * - Icarus behaviour
     - what was done
   * - A flat name with an escaped dot is split at the dot:
       ``SDF ERROR: slow_bist.sdf:153: Submodule u_reset_core in port path not found!``
     - every escaped name in the netlist and the SDF is replaced by a plain
       one (``grid_5.u_macro`` becomes ``grid_5__u_macro``), 21,226 names
   * - Both ends of each ``INTERCONNECT`` are found by a linear search of the
       flat scope, 6 KB of SDF a second, about half an hour for the
       107,367 wire delays
     - each wire delay becomes a delayed ``assign`` in front of its load pin in
       the netlist (107,292 pins); the 75 wires that end on a block port
       (at most 1.63 ns, ``scan_out[2]``) are left out
   * - A bit-indexed port stops the reader:
       ``SDF ERROR: plain.sdf:450974: Invalid/malformed IOPATH`` at
       ``(IOPATH A_CLK A_DOUT[0] ...)``, followed by
       ``Invalid DELAYFILE format``, and a bus-wide ``IOPATH A_CLK A_DOUT``
       is read but not applied
     - the macro cells are taken out of the SDF and the latest read delay of
       each macro type is written into a run-time copy of its model, for
       ``A_CLK`` and for ``A_BIST_CLK``, which shares its net:
       7.327 / 7.211 ns (1024x64) and 5.206 / 5.089 ns (64x64), rising /
       falling

Icarus ignores the SDF's timing checks (``SDF WARNING: TIMINGCHECK not
supported``) and the models' ``$setuphold``, so a setup or hold miss shows
only as a wrong value captured, never as an unknown. The cell models' time
precision is 10 ps. Reading the remaining SDF (43,925 cells) takes about
25 minutes, once per simulation.

A first attempt that stopped at the macro cells ran part of the design with
delays and part at zero delay, and it flagged all 14 macros
(``0x000007fff``) in the clean case. That result is an artifact of the
mixed annotation and is not counted.

Results
-------

The slow-corner run was ``BIST_NETLIST= tests/bist/run.sh`` with the base
results, which is what ``make bist-netlist BIST_NETLIST=`` runs on them.
The cases ran in two simulations, ``clean`` and ``small_fault`` in one and
``grid_fault`` in the other, each case from its own reset. Neither
simulation reported an SDF error, and all 5,903 SDF warnings of each were
``TIMINGCHECK not supported``. The run ended ``BIST FAIL``. Every March C- run completed
(done within 112.2 us of the request, at the 10 us polling step), the
eight grid macros passed when clean, and the stuck bit in ``grid_5`` was
flagged. The six 64x64 macros were flagged in every case, the clean one
included:

.. code-block:: text

   [run 0] bist: case clean final status 0x000007f00, expected 0x000004000
   [run 1] bist: case grid_fault final status 0x000007f20, expected 0x000004020
   [run 0] bist: case small_fault final status 0x000007f00, expected 0x000006000
   bist: 1816 s
   BIST FAIL: a case or run failed

The same netlist at zero delay (``BIST_TIMING=zero``, a 0.1 ns
clock-to-output on the flop models so that flops behind the clock tree do
not race their own clock) gave the expected word in all three cases.

.. list-table::
   :header-rows: 1

   * - case
     - expected
     - slow corner, SDF
     - zero delay
   * - ``clean``
     - ``0x000004000``
     - ``0x000007f00``, fail
     - ``0x000004000``, pass
   * - ``grid_fault``
     - ``0x000004020``
     - ``0x000007f20``, fail
     - ``0x000004020``, pass
   * - ``small_fault``
     - ``0x000006000``
     - ``0x000007f00``, fail
     - ``0x000006000``, pass

The cause is a setup miss in the ``mbist`` mode. Synthesis merged the
``compare_q`` and ``expected_q`` registers of all 14 collars into the ones
of ``u_collar_grid_0``, next to ``grid_0`` in row R1, and the fail flag of
every small macro's collar, at the north edge, is computed from them.
OpenSTA on the same database and SPEF with ``constraints/mbist.sdc`` and
propagated clocks reports:

.. code-block:: text

   Startpoint: u_collar_grid_0.expected_q$_DFF_PN0_
   Endpoint: u_collar_cal_even.fail$_DFFE_PN0P_
      3.382    3.382   clock network delay (propagated)
      3.009   12.442   clock network delay (propagated)
              -1.664   slack (VIOLATED)

The compare of each small collar therefore sees the expected value of the
cycle before, and its fail flag is set on the first read. The grid collars
lie nearer to ``u_collar_grid_0`` and pass. The check must pass at the
slow corner once this path is closed, for example by keeping the collar
registers apart in synthesis or by a repeater chain with margin, and the
run is to be repeated on the columns floorplan.

The slow-corner run took 1,816 s on two threads: 30 s for the SDF, 20 s
for the netlist conversion, 15 s to compile, about 25 minutes for Icarus
to read the SDF in each of the two simulations, and about 4 minutes a
case. The zero-delay run (``make bist-netlist BIST_NETLIST= BIST_TIMING=zero``
with the base results) took 159 s on one thread.

Bad input
---------

The check was seen to fail on a wrong expectation. The fault case of
``grid_5`` was run at zero delay with a clean status expected:

.. code-block:: text

   BIST_OUT=build/bist/bad BIST_JOBS=1 BIST_NETLIST=build/bist/final.v BIST_TIMING=zero \
     BIST_CASES="grid_fault:grid_5:677:21:0:none" tests/bist/run.sh

   [run 0] bist: case grid_fault final status 0x000004020, expected 0x000004000
   [run 0] bist: case grid_fault FAIL
   bist: case grid_fault status 0x000004020, expected 0x000004000
   BIST FAIL: a case or run failed

The slow-corner run above is a second failing run. A missing database
also fails, as ``make bist-netlist`` did on the columns variant before its
``6_final.odb`` existed (``BIST FAIL: no database
build/flow/results/ihp-sg13g2/reconstructor/columns/6_final.odb``).

Not covered
-----------

* The fast corner (hold) was not simulated, and no timing check fires in
  Icarus, so hold margins are left to sign-off timing in the ``mbist`` mode.
* The wire delays into block ports, and the spread of the macro read delay
  between instances (about 10 ps), are left out.
* Only stuck-at faults in one bit were injected, one grid macro and one
  small macro. Transition, coupling and address-decoder faults, a fault in
  the collar or controller, and two faulty macros at once were not run.
* A reset or a TAP reset in mid-run, hit-bus traffic before the request,
  and the drain of events in flight were not exercised.
* ``6_final.v`` of this layout was written before ``scripts/rename_nets.tcl``
  renamed the four clock branch nets in the database, so it still holds a
  wire and a cell of one name, which Icarus refuses
  (``6_final.v:148406: error: 'clk_branch_CH1' has already been declared in
  this scope.``). The run therefore used the netlist written from
  ``6_final.odb`` (``make bist-netlist BIST_NETLIST=``), which equals the
  one sign-off exports. A layout built after the clock tree script gave the
  branch nets their suffix does not need this.
* The SPEF is the one of the last full sign-off run, so a new layout needs
  a new extraction, or ``BIST_SPEF`` pointing at one, before this check.

Release 1.3
-----------

``make bist-netlist`` ran again after the release 1.3 run, on that run's
``6_final.v`` with the slow corner's SDF from sign-off's extraction of the
same database (998 s, two runs side by side). From its log:

.. code-block:: text

   bist: case clean status 0x000004000 as expected
   bist: case grid_fault status 0x000004020 as expected
   bist: case small_fault status 0x000006000 as expected
   BIST PASS: 3 cases on build/flow/results/ihp-sg13g2/reconstructor/columns/6_final.v, sdf timing
