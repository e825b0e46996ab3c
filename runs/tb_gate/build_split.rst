=====================================
Gate-Level Build Split, Second Record
=====================================

Run
---

The gate-level testbench was built and run twice on the same machine, which
carried other jobs at the time (load average 11 to 18 on 15 cores). The
first build is a clean export of commit 559eda8. The second is commit
0dbff45 with the change to mk/tb.mk that is committed with this record, in
an empty build folder. Each step was timed on its own with these commands.

.. code-block:: text

   make TB_JOBS=6 build/tb/gate/lockyer_top_gate.v
   make TB_JOBS=6 build/tb/gate/obj/Vtb_harness
   make TB_JOBS=6 tb-gate

Verilator 5.046, g++ 12.4.0 and Yosys 0.69 were used.

Result
------

Both builds pass tb_gate_smoke with 27 checks. The Verilator build of the
netlist drops from 48 minutes to 3, and the smoke test runs as fast as
before.

.. code-block:: text

   before  Verilator: Walltime 2895.557 s (elab=10.934, cvt=129.728, bld=2744.475); cpu 156.688 s on 6 threads
   after   Verilator: Walltime 177.443 s (elab=9.263, cvt=98.977, bld=61.419); cpu 119.509 s on 6 threads
   after   speed           127.6 us simulated in 5.1 s wall, 754642 evaluations
   after   checks          27 passed, 0 failed

Cause and fix
-------------

With ``-j 6`` Verilator groups its output files into six fast and six slow
compilation units. The netlist's sequential evaluation functions hold 12,000
to 19,000 lines each, and the unit with eight of them
(Vtb_harness_vm_classes_2) compiled for 46 minutes while the other eleven
were done within 5. The ``-O2`` given through ``-CFLAGS`` comes after
OPT_FAST and OPT_SLOW in the generated makefile, so every unit was
compiled at ``-O2`` whatever those two said.

The gate-level build now has its own Verilator command. Functions are cut
at 5,000 statements (``--output-split-cfuncs 5000``), files are not grouped
(``--output-groups 0``), and the 164 files are compiled side by side with
OPT_FAST at ``-O1`` and OPT_SLOW at ``-O0``. The other testbench builds are
unchanged.

Three settings were first tried on the netlist of 559eda8 with ``-j 3``.
They are compared in the following table.

========================================  ============  =========  ==========
Setting                                   Build (wall)  C++ part   Smoke run
========================================  ============  =========  ==========
functions at 1,000, files at 5,000, -O1   418 s         257 s      12.0 s
functions at 5,000, -O1                   205 s         76 s       4.9 s
functions at 5,000, -O2                   299 s         176 s      5.0 s
========================================  ============  =========  ==========

Short functions cost run time through their calls, and ``-O2`` gains
nothing on a 127 us run, so the second setting was taken.

Before and after
----------------

The figures of the two builds are given in the following table.

=========================================  ================  ================
Figure                                     559eda8           after
=========================================  ================  ================
Netlist synthesis (Yosys, one core)        752 s             474 s
Verilator build of the netlist (wall)      48 min 16 s       2 min 58 s
  of which C++ compilation                 2,744 s           61 s
Generated code compiled as                 12 grouped units  164 files
Peak memory of one process                 3.8 GB            3.8 GB
Smoke test, simulated wall time            5.9 s             5.1 s
make tb-gate (cell check and run)          21 s              20 s
Checks of tb_gate_smoke                    27 passed         27 passed
Out-of-range warnings in synth.log         240               0
=========================================  ================  ================

The synthesis time differs with the machine's load, not with the design.
The warnings came from fabric_rx's flit merge, which commit e2c5428
changed.

Unchecked
---------

The timings depend on the other jobs of the machine and were taken once
each. The build inside ``make release``, with ``-j 4``, was not timed. The
testbench's own C++ files now also compile at ``-O1`` in this build.
