=========
Run table
=========

One row for each run that decided something, newest last. Setup and hold
slack are the worst at any corner (setup at SS, hold at FF), in ps, from the
flow's own report or, where the row says so, from sign-off. Area is the
placed cell area, macros included, in um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - r01 first synthesis
     - synthesis
     - -191.0 (ideal)
     - -29,222
     -
     -
     -
     - 6,966
   * - r01 registered clk_cfg reset
     - synthesis
     - -93.3 (ideal)
     -
     -
     -
     -
     - 6,896
   * - r02 first placement
     - placement
     - -112.3
     - -14,280
     -
     - 0 (estimate)
     -
     - 7,799
   * - r02 pipelined reset, setup repair
     - placement
     - +30.6
     - 0
     -
     - 0 (estimate)
     -
     - 7,893
   * - r03 macros flush with the edge
     - detailed route, stopped
     -
     -
     -
     - 0
     - no access to 1,384 macro pins
     -
   * - r03 macros on the M4 pitch
     - sign-off
     - +32.4 (sign-off)
     - 0
     - +8.2 (sign-off)
     - 0
     - 0
     - 8,243
   * - r04 macro M5 and M7 straps
     - sign-off
     - +32.4 (sign-off)
     - 0
     - +8.2 (sign-off)
     - 0
     - 0
     - 8,243
   * - r05 register clones
     - placement
     - +33.3
     - 0
     -
     - 0 (estimate)
     -
     - 7,925
   * - r06 sign-off with clones
     - sign-off, SIGNOFF PASS
     - +29.0 (sign-off)
     - 0
     - +3.5 (sign-off)
     - 0
     - 0
     - 8,224
   * - r07 r06 layout timed with 30 ps port skew
     - crossing report only
     - +147.8 (crossings)
     -
     - -14.9 (crossings, 84 endpoints)
     - 0
     - 0
     - 8,224
   * - r07 matrix commit, skew in the SDC
     - sign-off, SIGNOFF PASS
     - +22.0 (sign-off)
     - 0
     - +5.7 (sign-off)
     - 0
     - 0
     - 8,309
   * - r08 ECO hold floor of 6 ps
     - sign-off, SIGNOFF PASS
     - +22.0 (sign-off)
     - 0
     - +11.3 (sign-off)
     - 0
     - 0
     - 8,362
   * - r09 clean checkout, release 1.0
     - sign-off, SIGNOFF PASS
     - +22.0 (sign-off)
     - 0
     - +11.3 (sign-off)
     - 0
     - 0
     - 8,362
   * - r10 trial A0, one output strip at 50%
     - clock tree, stopped
     - -266.9 (placement)
     -
     -
     -
     -
     -
   * - r10 trial A, macros ahead, hold at global route and ECO
     - final
     - +25.4
     - 0
     - +10.4
     - 0
     - 0
     -
   * - r10 trial B, chains stitched after the tree
     - final
     - +34.6
     - 0
     - +11.6
     - 0
     - 0
     -
   * - r10 trial C, hold in the ECO alone
     - final, proof failed
     - +35.0
     - 0
     - +10.4
     - 0
     - 0
     - 8,154
   * - r10 trial D, two output strips
     - sign-off, SIGNOFF FAIL (electrical, record)
     - +35.1 (sign-off)
     - 0
     - +10.1 (sign-off)
     - 0
     - 0
     - 8,107
   * - r10 trial E, power recovery pass
     - final
     - +30.2
     - 0
     - +10.9
     - 0
     - 0
     - 8,106
   * - r10 trial F, port buffers kept
     - final
     - +29.1
     - 0
     - +10.4
     - 0
     - 0
     - 8,108
   * - r11 clean checkout, release 1.1
     - sign-off, SIGNOFF PASS
     - +34.6 (sign-off)
     - 0
     - +10.1 (sign-off)
     - 0
     - 0
     - 8,108
   * - r12 release 1.1 layout timed at 800 ps (readings)
     - readings on sign-off parasitics
     - -54.8
     - -20,437
     -
     -
     -
     - 8,108
   * - r12 / r13 trial A, grade 1250 with the 1.1 flow
     - final; partial sign-off
     - +15.3; +19.5 (sign-off)
     - 0
     - +10.2; +9.7 (sign-off)
     - 0
     - 0
     - 8,521
   * - r13 trial C, M6 and M7 straps over the macros
     - final
     - +15.7
     - 0
     - +11.4
     - 0
     - 0
     - 8,391
   * - r13 trial D, core M7 straps at 2.0 um
     - ECO stage, failed (no SLVT filler)
     - -15.8 (routed)
     - -304
     - -51.7 (routed)
     - 1,192 edges at first
     - 0
     - 8,274
   * - r13 trial E, crossing trim within 8 ps
     - final
     - +16.7
     - 0
     - +11.3
     - 0
     - 0
     - 8,391
   * - r13 trial F, SLVT step at 25 ps
     - final
     - +25.0
     - 0
     - +11.3
     - 0
     - 0
     - 8,391
   * - r13 trial G, SLVT step at 35 ps
     - final
     - +34.8
     - 0
     - +11.3
     - 0
     - 0
     - 8,391
   * - r14 clean checkout, release 1.2, grade 1125
     - sign-off, SIGNOFF PASS
     - +34.6 (sign-off)
     - 0
     - +10.1 (sign-off)
     - 0
     - 0
     - 8,108
   * - r14 clean checkout, release 1.2, grade 1250 (trial H)
     - sign-off, SIGNOFF PASS
     - +33.9 (sign-off)
     - 0
     - +10.9 (sign-off)
     - 0
     - 0
     - 8,391
   * - r15 spare cells placed and fixed after global placement, grade 1125
     - placement
     - +36.6
     - 0
     -
     - 0 (estimate)
     -
     - 7,981
   * - r16 trial A, spares alone, grade 1125
     - final, 1,345 hold buffers
     - +23.0
     - 0
     - +10.6
     - 0
     - 0
     - 8,236
   * - r16 trial F, crossing trim at FF and excess hold buffers out, grade 1125
     - final, 1,205 hold buffers
     - +23.0
     - 0
     - +10.6
     - 0
     - 0
     - 8,224
   * - r17 rehearsal of a metal-only change, grade 1125
     - metal-only change, SIGNOFF PASS with the frozen check
     - +29.8 (sign-off)
     - 0
     - +9.7 (sign-off)
     - 0
     - 0
     - 8,224
   * - r17 rehearsal of a metal-only change, grade 1250
     - metal-only change, SIGNOFF PASS with the frozen check
     - +33.6 (sign-off)
     - 0
     - +10.8 (sign-off)
     - 0
     - 0
     - 8,475
   * - r18 clean checkout, release 1.3, grade 1125
     - sign-off, SIGNOFF PASS
     - +29.8 (sign-off)
     - 0
     - +9.7 (sign-off)
     - 0
     - 0
     - 8,224
   * - r18 clean checkout, release 1.3, grade 1250
     - sign-off, SIGNOFF PASS
     - +33.6 (sign-off)
     - 0
     - +10.8 (sign-off)
     - 0
     - 0
     - 8,475
   * - r19 clean checkout, release 1.4, functional change 1, grade 1125
     - metal-only change, SIGNOFF PASS
     - +29.8 (sign-off)
     - 0
     - +9.7 (sign-off)
     - 0
     - 0
     - 8,224
   * - r19 clean checkout, release 1.4, functional change 1, grade 1250
     - metal-only change, SIGNOFF PASS
     - +33.6 (sign-off)
     - 0
     - +10.8 (sign-off)
     - 0
     - 0
     - 8,475
   * - r20 derivative fdeq_lane_compact, attempt 1, the base's grid
     - final; slack, power and drop signed off
     - +21.4 (sign-off)
     - 0
     - +8.8 (sign-off)
     - 0
     - 0
     - 8,258
   * - r20 derivative, attempt 2, straps over the macros and SLVT aim
     - final
     - +29.7
     - 0
     - +10.7
     - 0
     - 0
     - 8,248
   * - r20 derivative, attempt 3, register groups on the pin side
     - sign-off, all checks but the record passed
     - +35.7 (sign-off)
     - 0
     - +9.9 (sign-off)
     - 0
     - 0
     - 8,290
   * - r21 release 1.5, derivative fdeq_lane_compact
     - sign-off and ``--release`` passed, rehearsal passed
     - +35.7 (sign-off)
     - 0
     - +9.9 (sign-off)
     - 0
     - 0
     - 8,290
   * - r21 release 1.5, grade 1125, base, rehearsal and functional change 1 rebuilt
     - three sign-offs, SIGNOFF PASS
     - +29.8 (sign-off)
     - 0
     - +9.7 (sign-off)
     - 0
     - 0
     - 8,224
   * - r21 release 1.5, grade 1250, base, rehearsal and functional change 1 rebuilt
     - three sign-offs, SIGNOFF PASS
     - +33.6 (sign-off)
     - 0
     - +10.8 (sign-off)
     - 0
     - 0
     - 8,475
   * - r22 derivative fdeq_lane_sixmacro, attempt 1, the compact's rows
     - sign-off passed; a rail over each upper bank without a via
     - +35.2 (sign-off)
     - 0
     - +9.8 (sign-off)
     - 0
     - 0
     - 7,708
   * - r22 derivative fdeq_lane_sixmacro, attempt 2, rows 2.1 um clear of a macro
     - sign-off passed; register reach 25.08 um over the limit
     - +34.3 (sign-off)
     - 0
     - +9.6 (sign-off)
     - 0
     - 0
     - 7,694
   * - r22 derivative fdeq_lane_sixmacro, attempt 3, a register group in the corridor
     - final stage; reach 23.46 um
     - +30.1
     - 0
     - +10.7
     - 0
     - -
     - 7,688
   * - r23 release 1.6, derivative fdeq_lane_sixmacro
     - sign-off and ``--release`` passed, rehearsal passed
     - +36.7 (sign-off)
     - 0
     - +10.0 (sign-off)
     - 0
     - 0
     - 7,688
   * - r23 release 1.6, compact, grade 1125 and grade 1250 with their rehearsals and functional change 1, rebuilt
     - every sign-off SIGNOFF PASS, layouts byte for byte as in r21
     - as in r21
     - 0
     - as in r21
     - 0
     - 0
     - as in r21
