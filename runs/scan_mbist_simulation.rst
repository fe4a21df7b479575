Scan shift and MBIST simulation on the placed netlist
=====================================================

The scan and MBIST checks run on a netlist that OpenROAD writes from a
database, with taps, fill and decap left out. ``make scan-sim`` traces the
sixteen chains in that netlist from ``scan_in`` through the SI pins to
``scan_out``, shifts alternating bits, a walking one and a walking zero
through every chain in shift mode, compares every ``scan_out`` bit after the
chain's length, and then holds the chains to the scan targets.
``make mbist-sim`` starts MBIST through the TAP with ``clk_core`` at 1.112 ns,
reads ``MBIST_STATUS`` until done, and counts the reads and writes at every
macro. ``SIM_DB`` names the database, ``6_final.odb`` by default. The runs
below used ``3_place.odb`` and ``4_cts.odb`` of the flow as it stands, whose
stitch reported::

    scan_stitch: 16635 flops in 16 chains, 992 lockup latches

Simulator
---------

The kit's Verilog models of registers, latches and clock gates are UDP
tables. Icarus runs them correctly but slowly. Verilator builds them, but a
bit then passes two SDFH registers on one clock edge (seen on a three-register
chain), and the shift failed on a netlist that Icarus shifted clean. The
checks therefore use Verilator with the kit's combinational models and
``tb/asap7_sequential_cells.v``, which models the sequential cells with
nonblocking assignments. With ``scan_en`` and ``test_mode`` held constant in
each bench, Verilator removes the logic that cannot reach a checked output,
and a run takes under a second. ``SIM_TOOL=icarus`` runs the same benches on
the kit's own models in four states, once instead of three times.

.. list-table::
   :header-rows: 1

   * - Simulator and models
     - Netlist
     - Build
     - 4,160 shift cycles
     - Result
   * - Icarus 13.0, kit models
     - floorplan, stitched by the flow script
     - 17 s
     - 17 min 2 s
     - pass
   * - Icarus 13.0, kit models
     - placed, through ``make scan-sim SIM_TOOL=icarus``
     - 18 min together
     -
     - pass
   * - Icarus 13.0, kit models
     - clock tree (1)
     - 18 min 43 s together
     -
     - pass
   * - Verilator 5.046, kit models
     - floorplan, stitched by the flow script
     - 9 min 41 s
     - 6.5 s
     - 32,225 mismatches
   * - Verilator 5.046, kit combinational models and ``tb/asap7_sequential_cells.v``
     - placed
     - 58 to 69 s
     - 0.25 to 0.38 s
     - pass

(1) with the name clash described under `Faults found`_ renamed by hand in a
copy.

Verilator has no X, so every run is repeated from all-zero, all-one and random
starting states. The Icarus runs are four-state. They saw no X on any
``scan_out`` once the chain was full, and the MBIST bench in Icarus read the
same clean status as in Verilator.

The all-zero start found a fault of the MBIST bench. In the models the
asynchronous clears of the TAP and the reset synchronizers act on an edge, so
resets held low from time zero never cleared a TAP that started with
``MBIST_CTRL.start`` set, and the readies never rose. The bench now raises the
resets and drops them 1 ns later.

Results on the placed netlist
-----------------------------

The netlist of ``3_place.odb`` holds 49,796 instances: 16,635 SDFHx1, 992
DLLx1, 72 ICGx1, 66 unscanned registers and ten macros among them.

=====  ======  ===============  ==================
Chain  Flops   Lockup latches   ``scan_out``
=====  ======  ===============  ==================
0      1,039   49               inverted
1      1,040   57               true
2      1,040   57               true
3      1,039   57               inverted
4      1,040   57               true
5      1,040   57               true
6      1,039   61               inverted
7      1,040   72               true
8      1,040   73               true
9      1,039   73               inverted
10     1,040   72               true
11     1,040   71               true
12     1,039   69               inverted
13     1,040   63               true
14     1,040   57               true
15     1,040   47               true
=====  ======  ===============  ==================

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed netlist
   * - Chains traced to their ``scan_out``
     - 16
   * - Flops on the chains
     - 16,635
   * - Longest over shortest chain
     - 1,040 / 1,039 = 1.0010 (limit 1.02)
   * - Registers kept off the chains
     - 62 in ``u_tap``, 4 in the reset synchronizers
   * - Lockup latches
     - 992
   * - Clock or branch changes along the chains
     - 992 (73 branches: the ungated net and 72 gate outputs)
   * - Shift from three starting states
     - 0 mismatches, 3,120 or 3,121 bits checked a chain
   * - MBIST status
     - 0x000001 (done, no fail), read after 6 status scans
   * - Macro accesses during the pass
     - 1,280 reads and 1,280 writes each, every word five times
   * - Readies after ``start`` is cleared
     - 252 cycles

The chains of ``4_cts.odb`` are the same. On the tree as built, the
``clk_core`` port feeds the gate tree (``clkbuf_0_clk_core``, 12,096
registers behind the gates) and the delay chain of the register tree
(``delaybuf_18_clk_core``, 4,471 registers). These are its two top-level
branches, and the chains change root or top-level branch 34 times, each at a
lockup latch. The stitch places a latch at every change of clock net before
the tree, so 958 of the 992 latches sit between registers of one top-level
branch. The check accepts a latch where none is needed.

Run times at the placed size, on four threads beside a flow run of eight,
from two runs of each target:

=====================================  ==============
Step                                   Time
=====================================  ==============
Netlist from the database              2.0 s
Chain trace                            3.1 s
Chain trace and figures                4.3 s
Verilator build, shift bench           58 to 69 s
Verilator build, MBIST bench           85 to 113 s
Shift run, each starting state         0.25 to 0.38 s
MBIST run, each starting state         0.49 to 0.58 s
``make scan-sim``                      68 to 80 s
``make scan-sim-bad``                  137 to 152 s
``make mbist-sim``                     86 to 117 s
``make mbist-sim-bad``                 83 to 116 s
``make mbist-sim SIM_TOOL=icarus``     112 s
``make scan-sim SIM_TOOL=icarus``      1,078 s
=====================================  ==============

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - Target
     - Bad input
     - Failure seen
   * - ``scan-sim-bad``
     - one SI rewired past a flop (``scan_rewire.py skip``)
     - ``u_records.head_record[103]$_DFF_P_ (SDFHx1) is on no chain``
   * - ``scan-sim-bad``
     - one chain flop's SE tied low (``scan_rewire.py scan-enable``)
     - ``SCAN FAIL: 774 mismatches``
   * - ``mbist-sim-bad``
     - macro 5 inverts bit 17 on reads of 0x5A (``fakeram_256x64_corrupt.sv``)
     - ``done 1 fail 0x020 address 0x5a macro 5``, then ``MBIST FAIL``

Faults found
------------

The netlist written from ``4_cts.odb`` is not legal Verilog. Ten buffers
inserted by ``flow/clock_trim.tcl`` share their names with their output nets,
nine ``macro_clock`` buffers of the macro clock pins and one
``macro_clock_delay``::

    wire macro_clock13004;
    BUFx12_ASAP7_75t_L macro_clock13004 (.A(clknet_2_1_0_clk_core_regs),

    %Error: holme_ibp_rvt.v:168341:21: Unsupported in C: Instance has the same name as variable: 'macro_clock13004'
    holme_ibp_sim.v:168341: error: 'macro_clock13004' has already been declared in this scope.

``insert_buffer`` is called with ``-buffer_name macro_clock -net_name
macro_clock`` (and the same for ``macro_clock_delay``), and the buffer and its
net come out with the same number. OpenROAD keeps instances and nets apart, Verilog does not, so
both simulators stop, ``make scan-sim`` and ``make mbist-sim`` fail on the
clock tree database, and the routed netlist will carry the same names unless
the two prefixes differ. With the ten nets renamed by hand in a copy, the
shift passed on the clock tree netlist in both simulators, so no other fault
showed at that stage.

What was not run
----------------

``6_final.odb`` did not exist yet, so neither check has run on the routed
netlist. The simulation has no delays, so lockup latches and hold on the
shift paths are judged only by the structure (latch type and clock branch),
and capture mode is not simulated. The MBIST bench drives no traffic, so
MBIST started during traffic is left to the testbench.
