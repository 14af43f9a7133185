.. ----------------------------------------------------------------------
.. r5-dft-ir-excerpts.rst
.. Scan, BIST and IR report excerpts of R5's final database
.. ----------------------------------------------------------------------

=============================================
R5 final database: scan, BIST and IR excerpts
=============================================

The excerpts below come from ``make signoff`` in the clean clone on
R5's final database (flow commit cb8e18d), runs D4 and I2 of
``runs/runs.rst``. The full logs stay in the build.

1 Scan shift and reset
======================

``make dft`` simulates the final netlist with Icarus Verilog::

    chains: 32 of 32 shift, 13122 flops, lengths 410 to 411 ok
    scan-shift: PASS
    four-state: PASS        (RTL)
    four-state: PASS        (final netlist)

2 Memory BIST over APB
======================

All 12 macros run March C- in parallel, started and read over APB on the
final netlist, then again with one stuck bit injected::

    design: BIST done after 2593 clk cycles, STATUS 22 ok
    design: BIST_FAIL 000 (none), expected 000, 0 APB errors ok
    injected: bit 5 of word 77 of u_par1_ram stuck at 1
    injected: BIST done after 2593 clk cycles, STATUS 62 ok
    injected: BIST_FAIL 008 (u_par1_ram), expected 008, 0 APB errors ok

3 Static IR drop
================

``make ir-report`` reads the power table and drop of sign-off S7 and
solves again at 1.25 times the power. Every figure rests on the stated
macro power of typical-only SRAM models and is an estimate. The map is
``runs/ir_drop.png``::

    Worst drop by rail:
    
    ------------------------------------------------------------------------------------------------
    rail  power  source     drop      share   limit   margin  place
    ------------------------------------------------------------------------------------------------
    VDD   1.00x  sign-off   11.10 mV   1.58%   2.40%   0.82%  u_win_ram0/u_macro (262.78, 99.264)
    VDD   1.25x  ir_report  13.95 mV   1.99%   3.00%   1.01%  u_win_ram0/u_macro (262.78, 99.26) M4
    VSS   1.00x  sign-off    9.22 mV   1.32%   2.40%   1.08%  u_win_ram1/u_macro (262.78, 81.216)
    VSS   1.25x  ir_report  11.58 mV   1.65%   3.00%   1.35%  u_win_ram1/u_macro (262.78, 81.22) M4
    ------------------------------------------------------------------------------------------------
    
