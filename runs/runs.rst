====
Runs
====

Each row is one run of the flow that decided something, failed ones too. Slack is at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty, with
placement parasitics until routing. Area is standard-cell area without taps
and macros. A dash means that the stage does not give the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 1
     - e94a762, aaecdf9
     - both
     - synthesis
     - 0
     - 0
     - --
     - --
     - --
     - 1,226 lane
     - `First synthesis and ORDER_DEPTH <001_first_synthesis.rst>`_
   * - 2
     - ea5ee5f
     - ``cib_lane``
     - placement
     - +88.6
     - 0
     - not timed
     - --
     - --
     - 1,583
     - `First placement <002_first_placement.rst>`_
   * - 2
     - ea5ee5f
     - ``cib``
     - placement
     - +44.1
     - 0
     - not timed
     - --
     - --
     - 6,739
     - `First placement <002_first_placement.rst>`_
   * - 3
     - f3304b8
     - ``cib_lane``
     - GDS, sign-off
     - +155.8
     - 0
     - +9.5
     - 12
     - 0
     - 1,581
     - `First layout to GDS <003_first_layout.rst>`_
   * - 3
     - f3304b8
     - ``cib``
     - GDS
     - +15.0
     - 0
     - +12.9
     - 1,552
     - 0
     - 46,685 with lanes and macros
     - `First layout to GDS <003_first_layout.rst>`_
   * - 4
     - c7a4fcb
     - ``cib_lane``
     - sign-off, PASS
     - +155.8
     - 0
     - +9.5
     - 12
     - 0
     - 1,581
     - `Sign-off of both levels <005_signoff.rst>`_
   * - 4
     - c7a4fcb
     - ``cib``
     - sign-off, PASS
     - +66.5
     - 0
     - +9.9
     - 6
     - 0
     - 6,828
     - `Sign-off of both levels <005_signoff.rst>`_
   * - 6
     - 0d0c29a
     - ``cib``
     - GDS
     - +10.3
     - 0
     - +12.3
     - 14
     - 0
     - 6,828
     - `Decision loop margin and discard paths <006_loop_margin.rst>`_

   * - 7
     - 5f8c664
     - ``cib_eco``
     - ECO to GDS
     - +11.0
     - 0
     - +11.5
     - 0
     - 0
     - 6,834
     - `Discard ECO on the routed top <007_discard_eco.rst>`_

   * - 8
     - c520490
     - ``cib_lane``
     - sign-off, PASS
     - +155.8
     - 0
     - +9.5
     - 12
     - 0
     - 1,581
     - `Release 1.0 <008_release.rst>`_

   * - 8
     - c520490
     - ``cib``
     - sign-off, PASS
     - +41.2
     - 0
     - +12.2
     - 14
     - 0
     - 6,828
     - `Release 1.0 <008_release.rst>`_

   * - 8
     - c520490
     - ``cib_eco``
     - sign-off, PASS
     - +27.6
     - 0
     - +12.2
     - 0
     - 0
     - 6,834
     - `Release 1.0 <008_release.rst>`_

   * - 9
     - ac374cd
     - ``cib``
     - GDS
     - -11.3
     - -11.3
     - +34.9
     - 26
     - 11
     - --
     - `Release 1.1: the top at 151.20 x 409.32 um <009_narrow_top.rst>`_

   * - 9
     - 70f159e
     - ``cib``
     - GDS
     - +24.6
     - 0
     - +12.6
     - 32
     - 0
     - 7,102
     - `Release 1.1: the top at 151.20 x 409.32 um <009_narrow_top.rst>`_

   * - 9
     - 70f159e
     - ``cib_eco``
     - ECO to GDS
     - +20.7
     - 0
     - --
     - 0
     - 0
     - --
     - `Release 1.1: the top at 151.20 x 409.32 um <009_narrow_top.rst>`_

   * - 10
     - 7d696e7
     - ``cib_lane``
     - sign-off, PASS
     - +155.8
     - 0
     - +9.5
     - 12
     - 0
     - 1,581
     - `Release 1.1 <010_release_1_1.rst>`_

   * - 10
     - 7d696e7
     - ``cib``
     - sign-off, PASS
     - +36.8
     - 0
     - +9.6
     - 32
     - 0
     - 7,044
     - `Release 1.1 <010_release_1_1.rst>`_

   * - 10
     - 7d696e7
     - ``cib_eco``
     - sign-off, PASS
     - +13.9
     - 0
     - +7.5
     - --
     - 0
     - 7,056
     - `Release 1.1 <010_release_1_1.rst>`_

   * - 11
     - 8ab07c0 to 74ca267
     - ``cib``
     - GDS, 14 trials at 0.909 ns
     - +56.3
     - 0
     - +9.0
     - 36
     - 0
     - 7,096
     - `1.1 GHz: causes and fixes <011_speed_grade.rst>`_


   * - 12
     - 74ca267
     - ``cib_lane``
     - sign-off, PASS
     - +87.9
     - 0
     - +10.5
     - 2
     - 0
     - 1,591
     - `1.1 GHz: causes and fixes <011_speed_grade.rst>`_


   * - 12
     - 74ca267
     - ``cib``
     - sign-off, PASS
     - +52.4
     - 0
     - +8.4
     - 36
     - 0
     - 7,096
     - `1.1 GHz: causes and fixes <011_speed_grade.rst>`_


   * - 12
     - 74ca267
     - ``cib_eco``
     - sign-off, FAIL (frozen: 19 clock buffers swapped)
     - --
     - --
     - --
     - --
     - --
     - --
     - `1.1 GHz: causes and fixes <011_speed_grade.rst>`_


   * - 13
     - d64aabc
     - ``cib_eco``
     - sign-off, FAIL (levels: no lane run in that build; 29 checks passed)
     - +11.4
     - 0
     - +2.7
     - --
     - 0
     - 7,103
     - `1.1 GHz: causes and fixes <011_speed_grade.rst>`_

   * - 14
     - 0c73f5a
     - ``cib_lane``
     - sign-off, PASS
     - +87.9
     - 0
     - +10.5
     - 2
     - 0
     - 1,591
     - `Release 1.2 <012_release_1_2.rst>`_

   * - 14
     - 0c73f5a
     - ``cib``
     - sign-off, PASS
     - +52.4
     - 0
     - +8.4
     - 36
     - 0
     - 7,096
     - `Release 1.2 <012_release_1_2.rst>`_

   * - 14
     - 0c73f5a
     - ``cib_eco``
     - sign-off, PASS
     - +11.4
     - 0
     - +2.7
     - --
     - 0
     - 7,103
     - `Release 1.2 <012_release_1_2.rst>`_

   * - 15
     - d346bdc to c1e743d
     - ``cib_eco``
     - ECO trials on spare cells
     - -297.9 to +48.7
     - --
     - --
     - --
     - 0
     - --
     - `Release 1.3 <013_release_1_3.rst>`_

   * - 16
     - 6951198
     - ``cib_lane``
     - sign-off, PASS
     - +87.9
     - 0
     - +10.5
     - 2
     - 0
     - 1,591
     - `Release 1.3 <013_release_1_3.rst>`_

   * - 16
     - 6951198
     - ``cib``
     - sign-off, PASS
     - +47.0
     - 0
     - +10.1
     - 13
     - 0
     - 7,444
     - `Release 1.3 <013_release_1_3.rst>`_

   * - 16
     - 6951198
     - ``cib_eco``
     - sign-off, PASS
     - +17.1
     - 0
     - +2.4
     - --
     - 0
     - 7,444
     - `Release 1.3 <013_release_1_3.rst>`_

   * - 17
     - 41166ab to 973f646
     - ``cib_eco``
     - gating sign-off, trials 2 and 3
     - -184.7, -100.2
     - --
     - +3.8 (trial 3)
     - --
     - --
     - --
     - `Release 1.4 <014_release_1_4.rst>`_

   * - 18
     - 973f646
     - ``cib_lane``
     - sign-off, PASS
     - +55.4
     - 0
     - +13.6
     - 1
     - 0
     - 1,615
     - `Release 1.4 <014_release_1_4.rst>`_

   * - 18
     - 973f646
     - ``cib``
     - sign-off, FAIL (electrical)
     - +6.4
     - 0
     - +12.1
     - 31
     - 0
     - 7,667
     - `Release 1.4 <014_release_1_4.rst>`_

   * - 18
     - 973f646
     - ``cib_eco``
     - sign-off, FAIL (slack, electrical)
     - -40.1
     - -110.8
     - +8.3
     - --
     - 0
     - 7,667
     - `Release 1.4 <014_release_1_4.rst>`_

   * - 19
     - 7faf257
     - ``cib_lane``
     - sign-off, PASS
     - +55.4
     - 0
     - +13.6
     - 0
     - 0
     - 1,615
     - `Release 1.4 <014_release_1_4.rst>`_

   * - 19
     - 7faf257
     - ``cib``
     - sign-off, FAIL (clocks)
     - +16.2
     - 0
     - +12.6
     - not kept
     - 0
     - 7,704
     - `Release 1.4 <014_release_1_4.rst>`_

   * - 19
     - 7faf257
     - ``cib_eco``
     - sign-off, FAIL (clocks)
     - +3.8
     - 0
     - +7.4
     - --
     - 0
     - 7,704
     - `Release 1.4 <014_release_1_4.rst>`_

   * - 20
     - a749843
     - ``cib``
     - sign-off, PASS; flat timing -1.1
     - +16.2
     - 0
     - +12.6
     - 29
     - 0
     - 7,710
     - `Release 1.4 <014_release_1_4.rst>`_

   * - 20
     - a749843
     - ``cib_eco``
     - sign-off, PASS; flat timing -1.2
     - +9.8
     - 0
     - +7.4
     - --
     - 0
     - 7,710
     - `Release 1.4 <014_release_1_4.rst>`_

   * - 21
     - e569846
     - ``cib_lane``
     - sign-off, PASS
     - +55.4
     - 0
     - +13.6
     - 0
     - 0
     - 1,615
     - `Release 1.4 <014_release_1_4.rst>`_

   * - 21
     - e569846
     - ``cib``
     - sign-off, PASS
     - +16.2
     - 0
     - +12.6
     - 29
     - 0
     - 7,701
     - `Release 1.4 <014_release_1_4.rst>`_

   * - 21
     - e569846
     - ``cib_eco``
     - sign-off, PASS
     - +4.5
     - 0
     - +7.4
     - --
     - 0
     - 7,701
     - `Release 1.4 <014_release_1_4.rst>`_

   * - 22
     - d4860a6
     - ``cib``
     - sign-off, slack and clocks only, PASS
     - +16.2
     - 0
     - +12.6
     - --
     - --
     - 7,701
     - `Crossing window <015_crossing_window.rst>`_

   * - 22
     - d4860a6
     - ``cib_eco``
     - sign-off, slack and clocks only, PASS
     - +4.5
     - 0
     - +7.4
     - --
     - --
     - 7,701
     - `Crossing window <015_crossing_window.rst>`_
