===========================================
Gate-Level Smoke Test on the Placed Netlist
===========================================

Run
---

``make TB_JOBS=3 tb-gate`` was run twice on the same machine, which carried
other jobs at the time (four place-and-route seeds and other builds). The
first run is commit af99a14, with the gate build's own synthesis. The second
is commit 314c317 plus the change to ``flow/synth.sh``, ``mk/flow.mk`` and
``mk/tb.mk`` committed with this record, in an empty gate build folder, after
``make synth`` had written the netlist of place and route.

Result
------

Both runs pass tb_gate_smoke with 27 checks. The second simulates
``build/top/lockyer.v``, which the same Yosys run writes beside
``build/top/lockyer.json``, the file that nextpnr-ecp5 places and routes.

.. code-block:: text

   before  Verilator: Walltime 453.561 s (elab=16.815, cvt=232.833, bld=189.192); cpu 232.849 s on 3 threads
   after   Verilator: Walltime 436.823 s (elab=17.704, cvt=227.909, bld=175.566); cpu 264.692 s on 3 threads
   after   speed           127.6 us simulated in 4.3 s wall, 754642 evaluations
   after   checks          27 passed, 0 failed

Cause and fix
-------------

The gate build synthesized lockyer_top on its own with ``synth_ecp5 -top
lockyer_top``, which flattens the design and maps wide functions into PFUMX
and L6MUX21 cells. The netlist that is placed and routed comes from
``flow/synth.sh`` with ``-nowidelut`` and the units' hierarchy kept, and was
never simulated. ``flow/synth.sh`` now ends its Yosys run with
``write_verilog -noattr``, both netlists are targets of the one recipe, and
the gate build reads the Verilog form of the netlist that place and route
takes (the flat one with ``PNR_STYLE=flat``). ``make release`` writes the
netlist before its stages start, because release-flow and tb-gate run in two
makes side by side and both need it.

Before and after
----------------

The figures of the two runs are given in the following table.

=========================================  ==================  ==================
Figure                                     before (af99a14)    after
=========================================  ==================  ==================
Netlist simulated                          own synth_ecp5,     place-and-route
                                           flat, wide LUTs     netlist, hierarchy
Netlist synthesis                          about 16 min,       none in tb-gate
                                           inside tb-gate      (10 min 53 s in
                                                               make synth)
Verilator sources                          42.96 MB, 27        35.80 MB, 43
                                           modules             modules
Verilator build of the netlist (wall)      7 min 34 s          7 min 17 s
make TB_JOBS=3 tb-gate (wall)              23 min 42 s         7 min 40 s
Smoke test, simulated wall time            4.4 s               4.3 s
Checks of tb_gate_smoke                    27 passed           27 passed
=========================================  ==================  ==================

Unchecked
---------

The timings depend on the other jobs of the machine (load average 17 to 19)
and were taken once each. The build inside ``make release`` was not run.
