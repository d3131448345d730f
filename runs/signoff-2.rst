signoff-2: stitched scan chains, routed, and a whole sign-off run in both modes
==============================================================================

The flow was rebuilt from synthesis with scan stitching inside placement (``make final``, 8 threads, commit
``141782e`` for the flow and ``7ed09c8`` for the sign-off configuration, on a clean build folder). Placement stitched 16
chains, 15 of 558 flops on ``clk_core`` and one of 186 on ``clk_fab``, and ``make scan-check`` shifted through all of them.
Detailed routing went from 33,541 violations to 0 in about 52 minutes. A whole ``signoff run`` (``-j 10 --record``) was
then made on the routed database in ``func`` and ``shift``. Verdict: SIGNOFF FAIL, 22 checks passed.

::

    PASS  gatesim      24 of 24 items passed, 699 s
    FAIL  slack        41 of 42 items passed, 259 s
            fail setup/func/SS: -0.022257 ns (at least 0), u_crossbar/coarse_pending_q[0]$_SDFF_PN0_/QN to g_bank[7].u_bank/fifo_entry[1][10]$_DFFE_PP_/D; 176 of 17783 endpoints miss, by 1.217 ns in all
    FAIL  ir           1 of 2 items passed, 774 s
            fail drop/VDD: 2.0521 % (at most 2), 14.4 mV at u_writeback_queue/u_sram/u_regfile (123.142, 91.296)
    FAIL  drc          3 of 4 items passed, 880 s
            fail rule/V7.M7.EN.1: 13 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (167.31, 2.38) ...
    FAIL  rtl          4 of 6 items passed, 952 s
            fail registers: 733 of 9108 registers' next states differ from the RTL: u_coarse_sort.u_add.line_link_q[0][3] ...
            fail macros: 8 of 744 macro inputs differ from the RTL: g_bank[7].u_bank.u_sram.u_macro/wd_in[60] ...
    FAIL  electrical   12 of 13 items passed, 257 s
            fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10] ...
    FAIL  sdc          19 of 23 items passed, 804 s
            fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 12 more: no [[timing.port]] gives input_ns

Diagnosis
---------

The testbench fix of ``f937bbc`` brought ``gatesim`` from 0 to 24 of 24 items, and the ``[[crossing]]`` and
``[[allow]]`` entries brought ``crossings`` and ``structure`` to a pass. The ``sdc`` miss comes from the configuration,
which gave the scan ports a budget in ``shift`` only; a ``func`` entry with the same 40% was added after the run.

The ``rtl`` miss was read from the check's ``points.txt`` and the synthesized netlist. The level-indexed arrays of
``segmented_add`` leave synthesis as one flat vector under index ``[0]`` (``sum_q[0]`` runs to bit 161 in the netlist,
while the RTL's ``sum_q[0]`` has 96 bits), so the check pairs registers of one level with bits of another. The eight
``wd_in[60]`` misses have a second cause: the held word's valid bit has no reset and only ever loads 1, so synthesis ties
it while the RTL keeps a free start value. Neither cause has been fixed, because both need a new synthesis and route.

The setup miss is the crossbar-to-bank-FIFO path seen in ``signoff-1``, now -22.3 ps instead of -26.6 ps. ``ir`` and
``drc`` are unchanged, since the power grid is unchanged.

Own checks on this database: clock skew 48.2 ps and insertion 264.6 to 312.8 ps at SS over 8,381 clock pins
(``clock_report.tcl`` in the final stage). The conformance report fails: 75 clock-net min-area patches counted on
reserved M7 tracks, whose extents the script can only bound (two wire widths each way), 539.8 um of clock-tree wire off
M6 and M7 on 180 nets, and 54.8 um of leaf wire above M5 on 5 nets. Padding passes on 24,927 instances. The hand-off
target wrote Liberty for SS, TT and FF, SPEF, SDC, LEF, netlist and GDS; the Liberty files were checked only for the
``sfb_counter`` cell, and SS against FF delays were not compared.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-1
     - signoff-2
   * - Setup WNS / TNS at SS, func
     - -26.6 ps / -1.055 ns, 174 endpoints
     - -22.3 ps / -1.217 ns, 176 endpoints
   * - Hold WNS (sign-off)
     - +6.4 ps
     - +1.1 ps
   * - gatesim
     - 0 of 24
     - 24 of 24
   * - Checks passed
     - 20
     - 22
   * - Scan chains in the database
     - none
     - 16, all shift
   * - IR drop VDD
     - 2.051%
     - 2.052%
