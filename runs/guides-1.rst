guides-1: clock guides moved onto their class's layers, detailed routing of signoff-3's global route
====================================================================================================

A trial of ``flow/clock_guides.tcl`` (commit ``0822907``) on the global-routed database of run signoff-3
(``5_1_grt.odb``), outside make: the script moved the guides, then ``detailed_route`` ran with the flow's arguments
(64 iterations at most) on 7 threads, and ``scripts/conformance.tcl`` read the result with signoff-3's rules.

Before the move, global routing had left 254.2 um of trunk guide wire on M4 and M5 (11 nets) and 43.3 um of leaf guide
wire on M6 (3 nets). The script moved 104 trunk guides and 3 leaf guides, after which no guide wire of either class lay
off its layers. Detailed routing took 73 minutes and ended with 0 violations, the same course as signoff-3's
(38,747 violations after the first pass against 38,627).

.. list-table::
   :header-rows: 1

   * - Conformance rule
     - signoff-3
     - guides-1
   * - clock-trunk
     - 673.3 um on 148 of 194 nets
     - 462.7 um on 151 of 194 nets
   * - clock-leaf
     - 43.5 um on 3 of 818 nets
     - 33.9 um on 2 of 818 nets
   * - reserved tracks, padding
     - pass
     - pass

The nets whose guides moved lost their long runs below M6 (``clknet_4_4_0_clknet_core_free24910`` had 51.6 um, now
none below its pin stacks). What is left has two causes, read from the routed DEF of this trial:

- The detailed router keeps to a guide's footprint, not to its layer. ``clknet_4_13__leaf_u_coarse_sort/stage_clk``
  has an M6 guide from x = 177.84 to 185.82 um and was routed on M4 from 177.921 to 185.301 um inside that footprint
  (18.3 um below M6 on this net, as in signoff-3). This OpenROAD has no per-net layer range in detailed routing.
- The two leaf nets left, ``clknet_4_10__leaf_clk_fab_regs`` and ``clknet_4_11__leaf_clk_fab_regs``, cross bank 3's
  SRAM at y = 142 um. The SRAM blocks M1 to M4, and M5 runs north-south, so a horizontal crossing has only M6. Their
  guides were moved to M4 over the SRAM, and the router went to M6 (16.9 um each).

Moving the guides is kept in the flow (``POST_GLOBAL_ROUTE_TCL``), since it removed 210.6 um of trunk wire and one leaf
net at no cost in routing. It does not make the rule pass.
