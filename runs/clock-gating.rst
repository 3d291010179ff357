Clock-gating share on the sustained workload
============================================

The clock-gating target is now a share of flops: at least 85% of the block's
flops must see no clock edge in any cycle in which the global enable is low,
measured over the workload's power window (*Clock gating and test*). Before,
two figures stood beside the target. 94.3% of the flops sit behind gates that
the enable controls, from the netlists, and 70.8% of flop cycles are gated
off on the workload. Read as a share of cycles, the second misses 85%.

What was run
------------

``tools/gated_cycles.py`` on the final databases of the third pass, with the
RTL of commit ``5453d79``::

    python3 tools/gated_cycles.py --tile-db build/dvs_tile/final/dvs_tile.odb \
      --top-db build/dvs_top/final/dvs_top.odb --out build/h_gating --commit HEAD

The script traces the clock pin of every flop in each database through its
buffers to a clock gate or to the ``clk`` port, and checks the result against
the gate list of ``tools/gate_flops.tcl``. It then runs the testbench's
``+test=workload`` on the RTL in Verilator 5.046 (one thread, with the clock
gate cell's latch model and the kit's SRAM models). From the trace it counts,
for each gate, the rising edges of its output in the cycles whose captured
enable is low. The window is the bench's own ``workload_start_ns`` to
``workload_end_ns``, which ``[power]`` of the top's sign-off settings also uses.
The bench passed (160 crossings, 160 with pairs, latency 49).

======================  ================================================
Window                  86,648.0 to 91,186.7 ns
Cycles in the window    5,094
Enable low              502 cycles, in the four orbits' gaps (held 20
                        windows, drain 4 in the run), no empty crossing
Flops traced            tile 4,012 (3,841 on 41 gates, 171 on ``clk``),
                        top 2,783 (2,305 on 19 gates, 478 on ``clk``),
                        every tile's ``clk`` pin on the top's ``clk`` port
======================  ================================================

Results
-------

::

    CLOCK GATING block: 31774 of 34879 flops (91.1%) with no clock edge in the
    502 enable-low cycles of 5094, window 86648.0 to 91186.7 ns (at least 85%)
    GATED CYCLES block: 70.6% of flop-cycles gated off (9.3% with the enable
    low), 29.1% clocked, over 5094 cycles (activity)

===========  ======  =================  ======
Level        Flops   No edge, enable    Share
                     low
===========  ======  =================  ======
``dvs_top``  2,783   2,038              73.2%
each tile    4,012   3,717              92.6%
block        34,879  31,774             91.1%
===========  ======  =================  ======

The target is met at 91.1%. The 3,105 flops that are not counted are the
1,846 on the free clock, and those behind three gates that pass edges while
the enable is low:

=================================  ==========  =======  ======================
Gate                               Flops       Cycles   Why it opens
=================================  ==========  =======  ======================
``u_tile_*.u_capture_gate``        8 x 124     28       ``op_cfg``, the tile
                                                        configuration writes
``u_spine.u_gate``                 131         32       ``op_cfg``
``u_ring.u_read_gate``             136         8        readouts, not under
                                                        the enable
=================================  ==========  =======  ======================

The configuration writes come in every orbit's gap, so these gates open there
by design. Every other gate stayed closed in all 502 cycles.

The gated-cycle share is a figure of activity for power. Over the power
window it is 70.6% (9.3% with the enable low) and 29.1% of flop cycles
clocked. The 70.8%, 10.2% and 28.8% of the third pass's own checks were
counted from the start of orbit 0 to the end of the run (5,147 cycles),
53 cycles past ``workload_end_ns``.

Failing inputs
--------------

A window inside orbit 0's back-to-back crossings has no enable-low cycle, and
the run fails with status 1 (``--from-ns 86700 --to-ns 87600`` on the same
trace)::

    gated cycles: cycles: 1010 in the window, 0 of them with the enable low, ...
    gated cycles: FAIL dvs_top: the captured enable is never low in the window
    gated cycles: FAIL u_tile_0: the captured enable is never low in the window
    ...
    gated cycles: FAIL 9 problems

Three more inputs failed as they should. A bench log without its verdict and
end figure gave "the workload run did not pass", a trace cut at 90,000 ns gave
"ends at 89999.9 ns, before the end of the window", and a flop clock list
edited to put one flop behind an inverter gave "1 flops whose clock pin is not
traced to a gate or a port". The last was fed to the list reader directly, not
made from a database.

Not checked
-----------

The simulation is of the RTL, not of the final netlists. A flop's clock pin
is taken to rise when the RTL gate that its netlist trace reaches rises, so
the gate enables are the RTL's, and their logic in the netlist is not compared
here. The trace accepts only buffers between a pin and its source, and none
other was found. The simulation's time-out (600 s) was not exercised. One seed
of the workload was run, and its gaps all carry a configuration load. By the
RTL's gate enables, a gap without one would leave the capture and spine gates
closed as well, and the read gate would still open on readouts.

``make check-gating`` runs the same script on the working tree's sources and
needs no new argument.
