Runs
====

One row a run that decided something, newest last. Timing is at SS for setup and at FF for hold, in ``func``, with
5% derates, 10% on the SRAMs and 30 ps of setup uncertainty. Flow runs used 6 threads up to signoff-2 and 8 from window-8 on. A record of each run is in the file
named in the first column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS clk_core / clk_fab (ps)
     - Setup TNS clk_core (ps)
     - Hold WNS clk_core / clk_fab (ps)
     - Overflow
     - DRC
     - Area
   * - ``size`` (:doc:`size`)
     - RTL as first integrated, before ``3cf1c2d``
     - Yosys count at windows 4, 8, 16
     - 
     - 
     - 
     - 
     - 
     - 52,716 / 62,494 / 119,603 cells
   * - ``place-1`` (:doc:`place-1`)
     - working tree before ``864c226``
     - detailed placement
     - -21.7 / +426.3
     - -417.2
     - -13.8 / -2834.0
     - not routed
     - not run
     - 84,026 cells at synthesis
   * - ``place-2`` (:doc:`place-2`)
     - ``864c226``
     - detailed placement
     - -37.1 / +410.3
     - -1,021.3
     - -13.8 / -6.3
     - not routed
     - not run
     - 85,629 cells, core 36,186 um2, 46.0%
   * - ``place-3`` (:doc:`place-3`)
     - ``3cd3277``
     - detailed placement
     - -37.1 / +410.3
     - -1,021.3
     - -13.8 / -6.3
     - not routed
     - not run
     - 92,329 placed instances, 46.0%
   * - ``place-4`` (:doc:`place-4`)
     - ``cd889a4``
     - detailed placement
     - -45.9 / +428.5
     - -1,481.4
     - -12.8 / -6.1
     - not routed
     - not run
     - 85,306 cells at synthesis, 92,378 placed instances, 46.0%
   * - ``cts-1`` (:doc:`cts-1`)
     - ``0c4826a``
     - global route
     - +0.1 / +376.5
     - 0
     - +15.0 / +15.3
     - 0
     - not run
     - 97,498 instances, 47.5%
   * - ``route-1`` (:doc:`route-1`)
     - ``0c4826a``
     - detailed route, fill, GDS
     - -19.1 / +382.5
     - -712.3
     - +8.4 / +14.1
     - 0
     - 0 (router)
     - 97,498 instances, 47.5%
   * - ``signoff-1`` (:doc:`signoff-1`)
     - ``6b995c5``
     - GDS, whole sign-off run (FAIL)
     - -26.6 / clk_fab met
     - -1,055
     - +6.4 (FF)
     - 0
     - 11 (V7.M7.EN.1)
     - 96,812 instances, 47.3%
   * - ``signoff-2`` (:doc:`signoff-2`)
     - ``7ed09c8``
     - GDS, whole sign-off run in func and shift (FAIL)
     - -22.3 / +416.3
     - -1,217
     - +6.2 / +13.6
     - 0
     - 13 (V7.M7.EN.1)
     - 93,014 instances, 47.2%
   * - ``window-8`` (:doc:`window-8`)
     - ``dd5e6dd`` (RTL of ``372ec78``)
     - global route (detailed routing killed for memory)
     - +20.1 / +386.8
     - 0
     - +15.0 / +15.2
     - 0
     - not run
     - 100,889 cells at synthesis, 108,742 instances, 52.2%
   * - ``signoff-3`` (:doc:`signoff-3`)
     - ``d0e77de`` flow to route, ``5452d73`` to final
     - GDS, whole sign-off run in func and shift (FAIL)
     - -3.6 / +418.1
     - -9.5
     - +5.2 / +12.3
     - 0
     - 0 beyond stock classes
     - 101,717 cells, 51.8%
   * - ``guides-1`` (:doc:`guides-1`)
     - ``0822907`` on signoff-3's global route
     - detailed routing and conformance only
     - 
     - 
     - 
     - 0
     - 0 (router)
     - trunk 462.7 um, leaf 33.9 um off their layers
   * - ``eco-2`` (:doc:`eco-2`)
     - ``0822907`` on signoff-3's routed database
     - ECO detailed routing, stopped for memory
     - repair to +8.6 on estimates
     - 
     - 
     - 
     - not run
     - 
   * - ``release-1`` (:doc:`release-1`)
     - ``57924c9`` to detailed routing, ``0c8fd1c`` from the ECO on
     - GDS, hand-off views, whole sign-off run in func and shift (FAIL)
     - -4.0 / +416.2
     - -8.5
     - +5.5 / +11.7
     - 0
     - 0 beyond stock classes
     - 106,754 instances, 51.8%
   * - ``eco-3`` (:doc:`eco-3`)
     - ``57924c9`` on release-1's routed database
     - read-back routing trials; ECO trial stopped in detailed routing
     - repair of 23 setup endpoints on extracted wires
     - 
     - 
     - 
     - 92 at 30% of the first pass (read-back)
     - 
   * - ``release-2`` (:doc:`release-2`)
     - ``8457dfd`` to detailed routing, ``34ae934`` from the ECO stage (report only) on
     - GDS, hand-off views, whole sign-off run in func and shift (FAIL on stale pending rows only)
     - +4.6 / +394.8
     - 0
     - +5.6 / +7.1
     - 0
     - 0 beyond stock classes
     - 107,161 instances, 51.9%
   * - ``conformance-3`` (:doc:`conformance-3`)
     - ``8457dfd`` global route (release-2), ``scripts/trunk_first.tcl``
     - trunk clock nets alone, detailed routing to its second pass
     - 
     - 
     - 
     - 
     - 90 (not repaired)
     - 
   * - ``release-3`` (:doc:`release-3`)
     - ``cecd21e``, unchanged (release 1.0)
     - GDS, hand-off views, whole sign-off run in func and shift (SIGNOFF PASS, recorded)
     - +4.6 / +394.8
     - 0
     - +5.6 / +7.1
     - 0
     - 0 beyond stock classes
     - 107,161 instances, 51.9%
   * - ``ci-1`` (:doc:`ci-1`)
     - ``737d2b1``, rebuilt from an empty build folder
     - times of the test command's parts on the development machine (about 21 min; .ci/run 1,280 s, 1,487 s at ``c914b01``; CI reported 2,249 to 2,715 s, then 1,350 s at ``1f318ff``)
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``conformance-4`` (:doc:`conformance-4`)
     - ``737d2b1`` rebuilt to global route, then the route stage of this record's commit (trunk nets first)
     - GDS and the whole sign-off run in func and shift (SIGNOFF PASS, 29 checks, not recorded); conformance FAIL, trunk 212.7 um on 98 nets
     - +8.8 / +396.3 (clk_fab from the flow's final report)
     - 0
     - +6.7 / +7.1 (clk_fab from the flow's final report)
     - 0
     - 0 after detailed routing
     - 
   * - ``conformance-5`` (:doc:`conformance-5`)
     - conformance-4's routed database, the commands of ``scripts/trunk_reroute.tcl``
     - the 98 listed trunk nets rerouted, first pass of the incremental route (275 router violations open); conformance FAIL, trunk 251.4 um on 83 nets
     - 
     - 
     - 
     - 
     - 275 router violations open
     - 
   * - ``release-4`` (:doc:`release-4`)
     - ``1f318ff``, unchanged (release 1.1)
     - GDS, hand-off views, whole sign-off run in func and shift (SIGNOFF PASS, recorded); conformance FAIL, trunk 212.7 um on 98 nets, leaf 56.8 um on 6 nets
     - +8.8 / +396.3 (clk_fab from the flow's final report)
     - 0
     - +6.7 / +7.1 (clk_fab from the flow's final report)
     - 0
     - 0 beyond stock classes
     - 107,161 instances, 51.9%
   * - ``conformance-6`` (:doc:`conformance-6`)
     - ``993f02e``'s route stage (two trunk rounds, fixed wires) on release-4's global route; ECO stage onward with
       the record's checksum fix
     - GDS and the whole sign-off run in func and shift (SIGNOFF PASS, 29 checks, not recorded); conformance FAIL, trunk
       266.9 um on 101 nets, leaf 58.0 um on 7 nets
     - +6.2 / +395.7 (clk_fab from the flow's final report)
     - 0
     - +4.4 / +7.1 (clk_fab from the flow's final report)
     - 0
     - 0 after detailed routing
     - 107,161 instances, 51.9%
   * - ``release-5`` (:doc:`release-5`)
     - ``742e776``, ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout with an empty build folder
     - detailed routing, first pass (40,149 violations, as release-4); stopped with the session, no sign-off verdict
     - 
     - 
     - 
     - 0
     - 
     - 107,161 instances after global routing
   * - ``release-6`` (:doc:`release-6`)
     - ``9605867``, ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout with an empty build folder
     - GDS, whole sign-off run in func and shift (SIGNOFF PASS, recorded, no figure changed); clock check pass; conformance FAIL, release-4's figures
     - +8.8 / +396.3 (clk_fab from the flow's final report)
     - 0
     - +6.7 / +7.1 (clk_fab from the flow's final report)
     - 0
     - 0 beyond stock classes
     - 107,161 instances, 51.9%
