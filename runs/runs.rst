Runs
====

Every run of the flow that decided something, in order. Timing is at the
slow corner (setup) and the fast corner (hold) with 5% derate and the
specification's uncertainties, from the flow's own reports. Hold before the
clock tree is with ideal clocks. Global-route timing is on the router's estimated
parasitics.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - instances
     - utilization
     - record
   * - first placement, no repair
     - 3c3f3a5
     - placement
     - -13.6
     - -5,113
     - -0.28
     - not routed
     - not routed
     - 75,692 synthesized
     - 58%
     - First placements
   * - repair, shared ties, scan_en buffered
     - 12ff330
     - placement
     - -4.18
     - -399
     - -0.28
     - not routed
     - not routed
     - 65,736 synthesized
     - 57%
     - First placements
   * - clock tree of the same
     - 12ff330
     - clock tree
     - -4.76
     - -460
     - -0.215
     - not routed
     - not routed
     -
     - 62%
     - First placements
   * - global route of the same
     - 12ff330
     - global route, stopped
     -
     -
     -
     - overflow left after 50 min
     - not routed
     -
     -
     - Global route stopped
   * - Booth multipliers
     - 12ff330 with Booth
     - placement
     - -3.53
     - -880
     - -0.278
     - not routed
     - not routed
     - 62,120 synthesized
     - 58%
     - Pipelining
   * - pipelined datapath
     - a4436bd
     - placement
     - -1.49
     - -41.4
     - -0.279
     - not routed
     - not routed
     - 80,387 placed
     - 58%
     - Pipelining
   * - clock tree of the same
     - a4436bd
     - clock tree
     - -1.67
     - -71.5
     - -0.209
     - not routed
     - not routed
     -
     -
     - Pipelining
   * - ABC target 4,500 ps
     - a4436bd
     - placement
     - -1.96
     - -33.4
     - -0.278
     - not routed
     - not routed
     -
     -
     - Pipelining
   * - byte-split products, carry-select sums
     - 11787e5
     - placement
     - -0.193
     - -0.237
     - -0.275
     - not routed
     - not routed
     - 82,588 placed
     - 58%
     - Pipelining
   * - clock tree of the same
     - 11787e5
     - clock tree
     - -0.889
     - -5.88
     - -0.170
     - not routed
     - not routed
     -
     -
     - Pipelining
   * - global route of 11787e5, again
     - 11787e5
     - global route, stopped
     - 
     - 
     - 
     - overflow left after 40 min (clock nets)
     - not routed
     - 
     - 
     - Metal5 straps
   * - combiner compression and split add
     - 18a7463
     - clock tree
     - -1.116
     - -3.78
     - +0.039
     - not routed
     - not routed
     - 74,201 synthesized
     - 
     - Clock tree closing
   * - slew 0.8 ns, hold after legalizing
     - 18a7463
     - clock tree
     - -0.395
     - -1.54
     - +0.039
     - not routed
     - not routed
     - 
     - 64%
     - Clock tree closing
   * - core Metal5 straps removed
     - 132f475
     - global route
     - -1.140
     - -11.3
     - -0.028
     - 0 (643 before iterations)
     - not routed
     - 
     - 
     - Metal5 straps
   * - rotation gates delayed
     - 132f475 with useful skew
     - clock tree
     - -0.234
     - -1.07
     - +0.027
     - not routed
     - not routed
     - 
     - 64%
     - Clock tree closing
   * - rotation gates delayed, global route
     - 0ee7ee4
     - global route
     - -0.691
     - -9.43
     - +0.029
     - 0
     - not routed
     - 
     - 
     - Clock tree closing
   * - detailed route, ten rounds
     - 2e9c4f6
     - GDS and sign-off
     - met (sign-off)
     - 0 (sign-off)
     - -0.083 (sign-off)
     - 0
     - 1,579 router markers, 65 shorts
     - 94,545 placed
     - 64.9%
     - Detailed routing
   * - obstructions over the SRAMs, read registers at their pins, clock wires cut
     - e139e88
     - global route
     - -0.758
     - -12.6
     - +0.007
     - 0
     - not routed
     - 
     - 65%
     - Routing over the buffer macros
   * - the same, detailed route and antenna rounds
     - 326d68b
     - detailed route, failed gate
     - 
     - 
     - 
     - 0
     - 0 after the first route, 7 after the diode rounds (net2948 over slot 2)
     - 
     - 
     - Antenna repair
   * - platform Liberty, arrays mapped before synth
     - bdab3c0 (branch of 326d68b)
     - global route
     - -0.171
     - -0.86
     - -0.052
     - 0
     - not routed
     - 74,178 synthesized
     - 
     - Antenna repair
   * - the same, antenna diodes only at global route
     - b26fbaf
     - global route
     - -0.098
     - -0.41
     - +0.023
     - 0
     - not routed
     - 
     - 
     - Antenna repair
   * - the same, detailed route and sign-off
     - b26fbaf
     - GDS and sign-off
     - -0.219 (sign-off)
     - -0.885 (sign-off)
     - -0.060 (sign-off)
     - 0
     - 0 router markers, 0 DRC markers, LVS clean
     - 93,249 placed
     - 64.5%
     - Timing after routing and the ECO stage
   * - ECO stage on the same, sign-off
     - 8e03c64
     - GDS and sign-off
     - -0.031 (sign-off)
     - -0.031 (sign-off)
     - -0.021 (sign-off)
     - 0
     - 0 router markers, LVS clean, DRC in the record
     - 102 cells changed
     - 64.5%
     - Timing after routing and the ECO stage
   * - eco stage with its mends, on the routed database of 8e03c64 (7 threads)
     - 2361d73
     - ECO, sign-off timing and electrical groups
     - +0.058 (sign-off)
     - 0
     - +0.025 (sign-off)
     - 0
     - 0 router markers; one SRAM pin 0.3 ps over its transition limit
     - 104 cells changed
     - 
     - The last two endpoints (Timing after routing and the ECO stage)
   * - clean build, eco stage with the transition pass
     - 9cc4094
     - ECO, failed gate
     - +0.058 (stage)
     - 0
     - +0.025 (stage)
     - 0
     - 0 router markers, 1 antenna net (a tie net to SRAM BIST pins)
     - 105 cells changed
     - 
     - The clean build (Timing after routing and the ECO stage)
   * - clean build, two diode rounds in the eco stage, release run
     - caaf90f (flow of d580369)
     - GDS, hand-off and sign-off
     - +0.058 (sign-off)
     - 0 (sign-off)
     - +0.025 (sign-off)
     - 0
     - 0 router markers, 0 DRC markers, LVS clean
     - 93,347 placed
     - 64.5%
     - Release 1.0 run; The clean build (Timing after routing and the ECO stage)
   * - release 1.1 clock distribution, trials 1 to 9 on the placement estimate
     - variants of flow/cts.tcl before 1cbedc2, not committed
     - clock tree
     - -0.24 to +0.02 (stage)
     - 
     - +0.03 to +0.04 (stage)
     - not routed
     - 
     - 
     - 
     - Clock distribution of release 1.1
   * - release 1.1 candidate, designed clock tree
     - 1cbedc2
     - clock tree
     - -0.058 (stage)
     - -0.095
     - +0.039 (stage)
     - not routed
     - 
     - 
     - 61%
     - Clock distribution of release 1.1
   * - global route of the same
     - 1cbedc2
     - global route
     - -0.068
     - -0.392
     - -0.031
     - 0
     - 
     - 90,463 placed
     - 
     - Clock distribution of release 1.1
   * - detailed route of the same
     - 1cbedc2
     - detailed route, failed gate
     - 
     - 
     - 
     - 0
     - 9 router markers (TopMetal1 over the middle SRAM pair)
     - 
     - 
     - Release 1.1, first detailed routes
   * - the same without the trunk's double-width rule
     - 1cbedc2 with the rule taken off in global_route.tcl (not committed)
     - detailed route, stopped in its first antenna round
     - -0.058 (global route)
     - -0.491
     - +0.028
     - 0
     - 7 faults after the first round, same window
     - 
     - 
     - Release 1.1, first detailed routes
   * - TopMetal1 counted at half its tracks
     - 08a7986
     - detailed route
     - -0.076 (stage)
     - -0.104
     - -0.068 (stage)
     - 0
     - 0 router markers, 0 antenna nets
     - 
     - 
     - Release 1.1, first detailed routes
   * - clean build of the current flow
     - 3219469
     - detailed route, stopped at its gate
     - -0.162 (global route)
     - -0.224
     - +0.041 (global route)
     - 0
     - 44 router markers on 5 nets over the middle SRAM pair
     - 
     - 
     - Release 1.1, first detailed routes (The clean build)
   * - TopMetal1 columns between supply straps closed
     - 8ce0bae
     - ECO stage, one round
     - +0.037 (ECO stage)
     - 0
     - +0.035 (ECO stage)
     - 0
     - 0 router markers, 0 antenna nets
     - 
     - 
     - Release 1.1, first detailed routes (The clean build)
   * - ECO stage stops at release 1.0's slack
     - 91d7feb
     - sign-off run
     - +0.072 (ECO stage)
     - 0
     - +0.035 (ECO stage)
     - 0
     - 2 opens on the clock trunk (clock_root_net, net11534), DRC clean without the deck's extra rules
     - 
     - 
     - Release 1.1 run
   * - clock trunk routed whole in every ECO round
     - 76ed27a
     - sign-off run
     - +0.072
     - 0
     - +0.035
     - 0
     - 0 router markers, 0 DRC markers, LVS clean
     - 91,226 placed
     - 60.9%
     - Release 1.1 run
   * - one uninterrupted ``make signoff`` in a clean clone, 2 h 17 min
     - 7796817
     - sign-off run
     - +0.072
     - 0
     - +0.035
     - 0
     - 0 router markers, 0 DRC markers, LVS clean
     - 91,226 placed
     - 60.9%
     - Release 1.1 run (The whole clean run)
   * - release 1.2: 71 spare clusters, ties shared again after legalization
     - b8142f7
     - detailed route, stopped
     - -0.030 (global route)
     - -0.092
     - +0.046
     - 0
     - 9 router markers on net12758, 2 antenna nets
     - 91,126 cells at global route
     - 59% at placement
     - Release 1.2 run (The first stop)
   * - TopMetal1 obstructions over the strap pairs, third diode round, spare supplies
     - a5eeeac
     - ECO stage, stopped after round 1
     - -0.120 (detailed route, estimate)
     - -0.120
     - -0.142
     - 0
     - 0 router markers, 0 antenna nets
     -
     -
     - Release 1.2 run (The second build)
   * - ECO stage reads every path before inserting
     - 4992e31
     - sign-off run, SIGNOFF PASS at the release run
     - +0.103
     - 0
     - +0.036
     - 0
     - 0 router markers, 0 DRC markers, LVS clean
     - 92,421 placed with 1,207 spares
     - 61.2% (clock check)
     - Release 1.2 run (Results)
   * - ECO 1, first placement: nearest decode copies
     - a2d0158
     - sign-off run of ofdmrx_eco1, stopped
     - -0.292
     - -0.630
     - +0.036
     - 0
     - LVS clean, routing passes
     - 0 cells added, removed or moved
     -
     - ECO 1 run (The first placement)
   * - ECO 1, second placement: decode taps by slack, a spare buf_4 on bit 2
     - eb45c58
     - sign-off run of ofdmrx_eco1, SIGNOFF PASS
     - +0.103
     - 0
     - +0.036
     - 0
     - 0 router markers, 0 DRC markers, LVS clean
     - 0 cells added, removed, moved or resized, 29 nets rerouted
     - 61.3%
     - ECO 1 run (The second placement)
   * - new layout try: ECO 1 and both mends in the RTL, shift hold repaired in the flow
     - 5910640 (not landed)
     - detailed route, stopped
     - -0.204 (global route)
     -
     - +0.026 (global route, func with the cut taken off)
     - 0
     - not routed to the end
     -
     -
     - ECO 2 run (first paragraphs)
   * - ECO 2, first session: markers against two held nets
     - e9dc850
     - ECO 2 stage, stopped at its gate
     -
     -
     -
     - not run
     - 3 router markers
     - 0 cells added, removed or moved
     -
     - ECO 2 run (The physical stage)
   * - ECO 2: held nets named in a marker routed with the change
     - a8ae5a3
     - sign-off run of ofdmrx_eco2, SIGNOFF PASS
     - +0.088
     - 0
     - +0.036
     - not run
     - 0 router markers, 0 DRC markers, LVS clean
     - 0 cells added, removed, moved or resized, 13 nets rerouted
     - 61.3%
     - ECO 2 run (Sign-off)
   * - release 1.2 rebuilt from 6cabb19 to its GDS, for the stricter antenna count
     - 6cabb19
     - GDS, make antenna-check
     - +0.103 (eco stage)
     - 0
     - +0.036 (eco stage)
     - 0
     - make antenna-check FAIL: two gates in u_chest1.u_ram.u_lo above 220 on Metal4
     -
     -
     - SRAM antennas (The check)
   * - release 1.3: diodes at every SRAM input and every gate an SRAM output drives
     - f587ba5
     - sign-off run of ofdmrx, SIGNOFF FAIL (rtl)
     - +0.082
     - 0
     - +0.038
     - 0
     - 0 router markers, 0 DRC markers, LVS clean
     - 255,261 with fill, 3,460 diodes (2,768 at the SRAMs)
     - 61.2%
     - SRAM antennas (The fix)
   * - ECO 1 on release 1.3: held nets named in a marker routed with the change
     - 52fc569
     - sign-off run of ofdmrx_eco1, SIGNOFF PASS (with b9d5984's configuration)
     - +0.082
     - 0
     - +0.038
     - not run
     - 0 router markers, 0 DRC markers, LVS clean
     - 0 cells added, removed, moved or resized, 31 nets rerouted
     -
     - SRAM antennas (ECO 1 and ECO 2), Sign-off of release 1.3
   * - ECO 2 on release 1.3
     - 52fc569
     - sign-off run of ofdmrx_eco2, SIGNOFF PASS (with b9d5984's configuration)
     - +0.082
     - 0
     - +0.038
     - not run
     - 0 router markers, 0 DRC markers, LVS clean
     - 0 cells added, removed, moved or resized, 13 nets rerouted
     -
     - SRAM antennas (ECO 1 and ECO 2), Sign-off of release 1.3
   * - release 1.3 with u_chest0.half under ``[[retimed]]``
     - b9d5984
     - sign-off run of ofdmrx with ``--release``, SIGNOFF PASS
     - +0.082
     - 0
     - +0.038
     - 0
     - 0 router markers, 0 DRC markers, LVS clean
     - 95,203 placed
     - 61.6% (sign-off)
     - Sign-off of release 1.3

The trial synthesis over NUM_TAPS, the cause of the failing RTL
comparison and the sign-off of release 1.3 are in records of their own, and so is the study of the wires
the eco stage routed again (eco-reroute.rst). Sign-off figures of release 1.0 are
in runs/signoff.csv, and its worst paths in paths_release_1.0.txt. Excerpts
of the reports of the last placement are in place_paths_11787e5.txt, with
its layout and density pictures in img/.
