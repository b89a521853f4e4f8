Runs
====

Each row is one run of the flow at full size. Timing is at SS with ideal
clocks at placement, and with propagated clocks and extracted parasitics
after routing, where hold is the worse of SS and FF. Records of the runs that decided something are beside
this table.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 12 12 10 10 10 10

   * - run
     - level
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - place-1
     - msr_slice
     - place
     - +6.1
     - 0
     - +2.8
     - 0
     - not routed
     - 3,807
   * - place-1
     - msr_top
     - place
     - -71.4
     - -15,330
     - -2.3
     - 0
     - not routed
     - 10,660
   * - place-2
     - msr_slice
     - place
     - +24.0
     - 0
     - -2.5
     - 0
     - not routed
     - not read
   * - place-2
     - msr_top
     - place
     - -99.6
     - -3,854
     - not read
     - 0
     - not routed
     - not read
   * - place-3
     - msr_top
     - place
     - -91.6
     - -3,525
     - not read
     - 947
     - not routed
     - not read
   * - place-4
     - msr_top
     - place
     - -130.4
     - -2,071
     - not read
     - 0
     - not routed
     - not read
   * - place-5
     - msr_top
     - place
     - -82.1
     - -2,229
     - -2.4
     - 0
     - not routed
     - not read
   * - place-6
     - msr_top
     - place
     - -184.3
     - -14,979
     - -2.4
     - 0
     - not routed
     - not read
   * - place-7
     - msr_top
     - place
     - -77.4
     - -5,866
     - -2.4
     - 0
     - not routed
     - not read
   * - place-8
     - msr_top
     - place
     - -128.1
     - -9,615
     - -2.4
     - 0
     - not routed
     - not read
   * - place-9
     - msr_top
     - place
     - -87.3
     - -3,923
     - -2.4
     - 0
     - not routed
     - not read
   * - place-10
     - msr_top
     - place
     - -27.3
     - -85
     - -2.4
     - 0
     - not routed
     - not read
   * - route-1
     - msr_slice
     - GDS
     - -6.1
     - -21.6
     - -24.4
     - 0
     - 0
     - 4,736
   * - route-1
     - msr_top
     - GDS
     - -411.7
     - -277,567
     - -37.7
     - 0
     - 0
     - not read
   * - pdn-1
     - msr_slice
     - route
     - not read
     - not read
     - not read
     - 0
     - 636
     - not read
   * - pdn-2
     - msr_slice
     - route
     - -24.9
     - not read
     - +1.7
     - 0
     - 260
     - not read
   * - route-2
     - msr_slice
     - GDS
     - +0.3
     - 0
     - -2.3
     - 0
     - 0
     - 4,810
   * - route-2
     - msr_top
     - GDS
     - -112.5
     - -98,550
     - +6.8
     - 0
     - 0
     - not read
   * - route-3
     - msr_slice
     - GDS
     - 0.0
     - 0
     - +2.9
     - 0
     - 0
     - 4,669
   * - route-4
     - msr_top
     - routed, trial
     - -107.5
     - -99,564
     - +5.7
     - 0
     - 0
     - not read
   * - route-5
     - msr_top
     - routed, trial
     - -107.0
     - -99,461
     - +5.6
     - 0
     - 0
     - not read
   * - place-11
     - msr_top
     - clock tree, trial
     - -46.2
     - -14,971
     - -30.6
     - not routed
     - not routed
     - not read
   * - route-6
     - msr_slice
     - GDS
     - +18.7
     - 0
     - +9.9
     - 0
     - 0
     - 4,631
   * - route-6
     - msr_top
     - routed
     - not read
     - not read
     - not read
     - 0
     - 11 shorts
     - not read
   * - eco-1
     - msr_slice
     - B0 GDS, on route-2
     - +0.3
     - 0
     - -2.3
     - 0
     - 0
     - not read
   * - eco-1
     - msr_top
     - B0 GDS, on route-2
     - -111.7
     - -98,888
     - +2.4
     - 0
     - 0
     - not read
   * - route-7
     - msr_slice
     - GDS, as route-6
     - +18.7
     - 0
     - +9.9
     - 0
     - 0
     - 4,631
   * - route-7
     - msr_top
     - routed
     - -161.9 (estimated)
     - -51,465
     - +5.8
     - 1
     - 10
     - not read
   * - eco-2
     - msr_slice
     - B0 GDS, on route-7
     - +18.7
     - 0
     - +5.2
     - 0
     - 0
     - 4,632
   * - route-8
     - msr_top
     - routed
     - not read
     - not read
     - not read
     - 1
     - 22
     - not read
   * - route-9
     - msr_top
     - routed, stopped
     - not read
     - not read
     - not read
     - 1
     - 23
     - not read
   * - route-10
     - msr_slice
     - GDS, as route-6
     - +18.7
     - 0
     - +9.9
     - 0
     - 0
     - 4,631
   * - route-10
     - msr_top
     - GDS
     - -157.2
     - -48,561
     - +5.3
     - 1
     - 0
     - not read
   * - eco-2
     - msr_top
     - B0, stopped at global route
     - -157.2 (A0)
     - -48,561 (A0)
     - +0.3 (A0)
     - 60
     - not routed
     - not read
   * - trial-1
     - msr_top
     - global route, repaired
     - -109.7
     - -16,410
     - +2.5
     - 1
     - not routed
     - 21,012
   * - trial-2
     - msr_top
     - global route, repaired
     - -171.5
     - -92,334
     - +0.4
     - 1
     - not routed
     - 20,449
   * - trial-3
     - msr_top
     - global route, repaired
     - -75.9
     - -16,377
     - +1.0
     - 2
     - not routed
     - 21,367
   * - trial-4
     - msr_top
     - global route, repaired
     - -244.8
     - -105,483
     - 0.0
     - 1
     - not routed
     - 20,394
   * - trial-5
     - msr_top
     - global route, repaired
     - -177.7
     - -51,975
     - +0.8
     - 0
     - not routed
     - 20,071
   * - trial-6
     - msr_top
     - global route, repaired
     - -75.9
     - -16,377
     - +1.0
     - 2
     - not routed
     - 21,367
   * - trial-7
     - msr_top
     - global route, repaired
     - -94.2
     - -22,099
     - +1.9
     - 1
     - not routed
     - 20,715
   * - trial-8
     - msr_top
     - global route, repaired
     - -90.1
     - -12,021
     - +0.2
     - 0
     - not routed
     - 21,266
   * - trial-9
     - msr_top
     - global route, repaired
     - -60.0
     - -3,030
     - +4.4
     - 0
     - not routed
     - 20,983
   * - trial-10
     - msr_top
     - global route, repaired
     - -67.0
     - -7,107
     - +0.6
     - 0
     - not routed
     - 20,838
   * - trial-11
     - msr_top
     - global route, repaired
     - -63.0
     - -3,067
     - +2.7
     - 0
     - not routed
     - 20,757
   * - trial-12
     - msr_top
     - global route, repaired
     - -89.6
     - -7,141
     - 0.0
     - 0
     - not routed
     - 21,073
   * - trial-13
     - msr_top
     - global route, repaired
     - -42.4
     - -1,405
     - -45.9
     - 0
     - not routed
     - 20,950
   * - trial-14
     - msr_top
     - global route, repaired
     - -48.8
     - -1,129
     - +0.3
     - 0
     - not routed
     - 20,512
   * - trial-15
     - msr_top
     - global route, repaired
     - -41.6
     - -2,116
     - +9.5
     - 0
     - not routed
     - 20,595
   * - trial-16
     - msr_top
     - global route, repaired
     - -62.3
     - -4,332
     - +8.1
     - 0
     - not routed
     - 20,371
   * - route-11
     - msr_slice
     - GDS
     - +18.7
     - 0
     - +9.9
     - 0
     - 0
     - as route-10
   * - route-11
     - msr_top
     - GDS
     - -26.5
     - -839
     - -5.4
     - 0
     - 0
     - not read
   * - eco-3
     - msr_top
     - B0, stopped at global route
     - -26.5 (A0)
     - -839 (A0)
     - -5.4 (A0)
     - 29
     - not routed
     - not read
   * - eco-3, scratch
     - msr_top
     - B0, overflow stop lifted
     - -76.1
     - -1,302
     - +2.5
     - 29
     - 0
     - not read
   * - route-12 trial
     - msr_top
     - port round on route-11's routed top, one round
     - -25.1
     - -524
     - +0.2
     - 0
     - 0
     - not read
   * - route-12
     - msr_slice
     - GDS
     - +18.7
     - 0
     - +9.9
     - 0
     - 0
     - as route-10
   * - route-12
     - msr_top
     - GDS
     - -25.1
     - -450
     - +0.2
     - 0
     - 0
     - not read
   * - eco-4
     - msr_top
     - B0 on route-11, two rounds
     - -76.4
     - -1,906
     - +5.1
     - 29, then 6
     - 0
     - not read
   * - eco-5
     - msr_top
     - B0 on route-12, with setup sizing in each round
     - -16.9 (A0, sign-off)
     - not read
     - -0.7 (A0, sign-off)
     - 28
     - 13
     - not read
   * - eco-6
     - msr_top
     - B0 on route-12, two rounds
     - -16.9 (A0, sign-off)
     - not read
     - -0.7 (A0, sign-off)
     - 34
     - 24
     - not read
   * - route-13
     - msr_slice
     - GDS
     - +18.7
     - 0
     - +9.9
     - 0
     - 0
     - as route-10
   * - route-13
     - msr_top
     - GDS
     - -3.8
     - -24.6
     - +0.2
     - 0
     - 0
     - not read
   * - eco-7
     - msr_top
     - B0 on route-13, two rounds
     - -5.6 (A0, sign-off)
     - not read
     - -0.19 (A0, sign-off)
     - 21
     - 13
     - not read
   * - route-14
     - msr_slice
     - GDS
     - +20.2
     - 0
     - +9.8
     - 0
     - 0
     - as route-10
   * - eco-8
     - msr_slice
     - B0 on route-14's parasitics, one round
     - +20.2
     - 0
     - +5.3
     - 0
     - 0
     - not read
   * - route-14
     - msr_top
     - GDS
     - -23.5
     - -82.7
     - +2.4
     - 0
     - 0
     - not read
   * - route-15
     - msr_slice
     - GDS
     - +20.2
     - 0
     - +9.8
     - 0
     - 0
     - as route-10
   * - route-15
     - msr_top
     - GDS
     - +0.3
     - 0
     - +3.6
     - 0
     - 0
     - not read
   * - eco-8
     - msr_top
     - B0 on route-15, LVT slew buffers, marker clearings
     - -5.9
     - -105.9
     - +5.1
     - 0
     - 12
     - not read
   * - route-16
     - msr_top
     - GDS, east-edge M5 strap in the pdn stage
     - -38.8
     - -1,149.5
     - +4.5
     - 0
     - 12
     - not read
   * - route-17
     - msr_top
     - GDS, as route-16 with marker clearings
     - -38.8
     - -1,149.5
     - +4.5
     - 0
     - 22
     - not read
   * - route-18
     - msr_top
     - GDS, east-edge strap drawn by the route stage
     - +0.9
     - 0
     - +0.9
     - 0
     - 0
     - not read
   * - eco-9
     - msr_top
     - B0 trials on route-15 (three), the last one
     - +3.0
     - 0
     - +4.4
     - 7
     - 0
     - not read
   * - eco-10
     - msr_top
     - B0 on route-18, input-path rounds
     - +3.0
     - 0
     - +5.0
     - 0
     - 0
     - not read
   * - route-19
     - msr_slice
     - GDS, memories on branches of four
     - +27.0
     - 0
     - +8.9
     - 0
     - 0
     - not read
   * - route-19
     - msr_top
     - GDS, clock gates x2, tree built to 42 ps
     - +3.0
     - 0
     - +3.3
     - 0
     - 0
     - not read
   * - route-20
     - msr_top
     - GDS, clock gates x2, tree at 50 ps
     - -23.0
     - -681.5
     - +5.3
     - 0
     - 0
     - not read
   * - route-21
     - msr_top
     - GDS, as route-20 with tree nets split
     - -2.5
     - -6.3
     - +6.0
     - 0
     - 0
     - not read
   * - route-22
     - msr_top
     - GDS, as route-21 with output port windows
     - +3.1
     - 0
     - +5.1
     - 0
     - 0
     - not read
   * - eco-11
     - msr_top
     - B0 on route-22, every signal net routed again
     - +1.6
     - 0
     - +2.9
     - 2
     - 0
     - not read
   * - eco-12
     - msr_top
     - B0 on route-22, the tracks beside the clock trunk kept clear
     - +2.8
     - 0
     - +3.4
     - 1
     - 0
     - not read
   * - eco-13
     - msr_top
     - B0 on route-22, as eco-12 with the two nets that it left without wires routed
     - +2.8
     - 0
     - +3.4
     - 1
     - 0
     - not read

At placement, hold is shown before any hold repair. The trials ran the
top's tree and global-route stages from route-10's placement at six to eight
threads; their hold is FF's, and their cell area is counted at that point. B0 rows are timed under
the B0 constraints, with the 10 ps hold uncertainty. ``runs/signoff.csv`` is
written by ``signoff run --record`` from the last full sign-off run of each
level, and holds its main figures for the command's record check.

RTL freeze
----------

The RTL is frozen at commit d4d5548 (bay input slots), the last change that
the first full pass called for. After it, an RTL change needs a reason from
a report, a review finding or a failing test.
