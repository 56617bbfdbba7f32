Runs
====

Each row is one run that decided something. Slack is in ps at SS for setup and at FF for hold,
read from the flow's own extraction unless the row says sign-off. Overflow is the global router's,
and DRC counts the router's rule markers after fill. Area is the core area in um2. The records
beside this file give the paths, the causes and the fixes.

.. list-table::
   :header-rows: 1
   :widths: 10 12 14 9 9 7 9 7 9 22

   * - Run
     - Commit
     - Level
     - Stage
     - WNS
     - TNS
     - Hold
     - Over-flow
     - DRC
     - Area, record
   * - synth-1
     - 42f5c0a
     - all three
     - synthesis
     - +66 to +79 (estimate)
     - 0
     -
     -
     -
     - 41,814 cells, ``synthesis.rst``
   * - place-1
     - 9319f07
     - ``vxp_bank``
     - placement
     - +165.1
     - 0
     - -10.0 (ideal clock)
     -
     -
     - 12,219, ``placement.rst``
   * - place-1
     - 9319f07
     - ``vxp_keysort``
     - placement
     - +71.9
     - 0
     - -10.1 (ideal clock)
     -
     -
     - 4,331, ``placement.rst``
   * - place-1
     - 9319f07
     - ``kopje_vxp``
     - placement
     - +312.7
     - 0
     - -9.4 (ideal clock)
     -
     -
     - 69,216, ``placement.rst``
   * - route-1
     - 155508d
     - ``kopje_vxp``
     - detailed route, stopped
     -
     -
     -
     - 0
     - DRT-0073 on 989 pins
     - partition pins off the M5 tracks, ``routing.rst``
   * - route-2
     - 155508d
     - ``vxp_bank``
     - GDS
     - +180.8
     - 0
     - +12.3
     - 0
     - 0
     - 12,228, ``routing.rst``
   * - route-2
     - 155508d
     - ``vxp_keysort``
     - GDS
     - +74.5
     - 0
     - +13.0
     - 0
     - 0
     - 4,367, ``routing.rst``
   * - route-2
     - 155508d
     - ``kopje_vxp``
     - GDS
     - +223.1
     - 0
     - +10.2
     - 0
     - 0
     - 69,858 (die 362.88 x 192.51 um), ``routing.rst``
   * - signoff-1
     - 0f7f44f
     - ``vxp_bank``
     - whole sign-off
     - +196.0 (sign-off)
     - 0
     - +12.1 (sign-off)
     - 0
     - 0
     - 28 checks pass, ``record`` fails (no recorded figures yet), ``signoff.rst``
   * - signoff-1
     - 0f7f44f
     - ``vxp_keysort``
     - whole sign-off
     - +89.3 (sign-off)
     - 0
     - +12.8 (sign-off)
     - 0
     - 0
     - SIGNOFF PASS, 26 checks, ``signoff.rst``
   * - route-3
     - 1c02151
     - ``vxp_bank``
     - GDS
     - +139.2
     - 0
     - +12.4
     - 0
     - 0
     - 12,228, ``routing.rst``
   * - route-3
     - 1c02151
     - ``vxp_keysort``
     - GDS
     - +74.3
     - 0
     - +12.3
     - 0
     - 0
     - 4,367, ``routing.rst``
   * - route-3
     - 1c02151
     - ``kopje_vxp``
     - GDS
     - +204.9
     - 0
     - +10.3
     - 0
     - 0
     - 69,858, ``routing.rst``; rebuilt from 813d10c with equal figures
   * - signoff-2
     - 813d10c
     - ``vxp_bank``
     - whole sign-off
     - +144.5 (sign-off)
     - 0
     - +12.3 (sign-off)
     - 0
     - 0
     - SIGNOFF PASS, 29 checks, ``signoff.rst``
   * - signoff-2
     - 813d10c
     - ``vxp_keysort``
     - whole sign-off
     - +89.7 (sign-off)
     - 0
     - +12.1 (sign-off)
     - 0
     - 0
     - SIGNOFF PASS, 27 checks, ``signoff.rst``
   * - signoff-2
     - 813d10c
     - ``kopje_vxp``
     - whole sign-off
     - +207.6 (sign-off)
     - 0
     - +9.9 (sign-off)
     - 0
     - 0
     - SIGNOFF PASS, 30 checks, ``signoff.rst``
   * - revb-start
     - 5bfd79b
     - ``vxp_bank``
     - revision A layout timed at 0.9412 ns
     - +105.3 (sign-off)
     - 0
     - +12.3 (sign-off)
     - 0
     - 0
     - nothing misses, ``eco.rst``
   * - revb-start
     - 5bfd79b
     - ``vxp_keysort``
     - revision A layout timed at 0.9412 ns
     - +50.5 (sign-off)
     - 0
     - +12.1 (sign-off)
     - 0
     - 0
     - nothing misses, ``eco.rst``
   * - revb-start
     - 5bfd79b
     - ``kopje_vxp``
     - revision A layout timed at 0.9412 ns
     - +173.1 (sign-off), flat +35.2
     - 0
     - +9.9 (sign-off), flat +9.7
     - 0
     - 0
     - nothing misses, ``eco.rst``
   * - eco-1
     - 06d0f93
     - all three
     - timing ECO, round 1
     - +100.5, +35.1, +165.7
     - 0
     - +12.4, +10.3, +10.3
     - 0
     - 0
     - no change at any level, ``eco.rst``
   * - eco-trial
     - 06d0f93
     - ``vxp_keysort``
     - ECO with a 60 ps target, not used
     - +60.0
     - 0
     - +9.9
     - 0
     - 0
     - 2 added, 37 resized, ``eco.rst``
   * - signoff-3
     - 6a5c1e5
     - ``vxp_bank``
     - whole sign-off, clean checkout
     - +144.5 (sign-off)
     - 0
     - +12.3 (sign-off)
     - 0
     - 0
     - SIGNOFF PASS, 29 checks, ``signoff.rst``
   * - signoff-3
     - 6a5c1e5
     - ``vxp_keysort``
     - whole sign-off, clean checkout
     - +89.7 (sign-off)
     - 0
     - +12.1 (sign-off)
     - 0
     - 0
     - SIGNOFF PASS, 27 checks, ``signoff.rst``
   * - signoff-3
     - 6a5c1e5
     - ``kopje_vxp``
     - whole sign-off, clean checkout
     - +207.6 (sign-off)
     - 0
     - +9.9 (sign-off)
     - 0
     - 0
     - SIGNOFF PASS, 30 checks, ``signoff.rst``
   * - signoff-3
     - 6a5c1e5
     - ``vxp_bank`` rev. B
     - whole sign-off, clean checkout
     - +105.3 (sign-off)
     - 0
     - +12.3 (sign-off)
     - 0
     - 0
     - SIGNOFF OPEN (frozen, goals), ``signoff.rst``
   * - signoff-3
     - 6a5c1e5
     - ``vxp_keysort`` rev. B
     - whole sign-off, clean checkout
     - +50.5 (sign-off)
     - 0
     - +12.1 (sign-off)
     - 0
     - 0
     - SIGNOFF OPEN (frozen, goals), ``signoff.rst``
   * - signoff-3
     - 6a5c1e5
     - ``kopje_vxp`` rev. B
     - whole sign-off, clean checkout
     - +173.1 (sign-off)
     - 0
     - +9.9 (sign-off)
     - 0
     - 0
     - SIGNOFF OPEN (frozen, levels, goals), ``signoff.rst``
   * - equiv-top
     - 143826b
     - ``kopje_vxp``, both revisions
     - equivalence of the final netlist
     -
     -
     -
     -
     -
     - proved in two links (RTL to synthesized, synthesized to final), ``equivalence.rst``
   * - revb-retry
     - ab7160b
     - ``vxp_keysort`` rev. B
     - whole sign-off, tool rows tried again
     - +50.5 (sign-off)
     - 0
     - +12.1 (sign-off)
     - 0
     - 0
     - SIGNOFF OPEN (frozen, goals), same message, ``eco.rst``
   * - flush-revb
     - 7c0afc0
     - all three, rev. B
     - scan flush of the final netlists
     -
     -
     -
     -
     -
     - 16 chains pass at the top, 2 and 4 in the partitions; ``scan.rst``
   * - handoff-1
     - eff44db
     - ``kopje_vxp``, both revisions
     - hand-off views
     - +74.4 (A), +35.2 (B), flat with the standalone SDC
     - 0
     - +9.7
     -
     -
     - top's LEF and models read back, ``handoff.rst``
   * - release-1
     - 359a7ac
     - all three, both revisions
     - whole sign-off with the release bars, clean checkout
     - +144.5, +89.7, +207.6 (A); +105.3, +50.5, +173.1 (B) (sign-off)
     - 0
     - +12.3, +12.1, +9.9 (sign-off)
     - 0
     - 0
     - release 1.0: A SIGNOFF PASS at every level; B SIGNOFF FAIL on the frozen tool rows alone (and levels at the top), ``release.rst``
   * - revc-start
     - 9c34298
     - ``vxp_bank``
     - revision A layout timed at 0.8888 ns
     - +52.9 (sign-off)
     - 0
     - +12.3 (sign-off)
     - 0
     - 0
     - nothing misses, ``eco_revc.rst``
   * - revc-start
     - 9c34298
     - ``vxp_keysort``
     - revision A layout timed at 0.8888 ns
     - -1.9 (sign-off), -17.3
     - -439.6
     - +12.1 (sign-off)
     - 0
     - 0
     - sort network misses, 171 endpoints, ``eco_revc.rst``
   * - revc-start
     - 9c34298
     - ``kopje_vxp``
     - revision A layout timed at 0.8888 ns
     - +120.7 (sign-off), flat -17.2
     - -438.5 (flat)
     - +9.9 (sign-off), flat +9.7
     - 0
     - 0
     - minimum period of the key-and-sort view misses by 17.5 ps, ``eco_revc.rst``
   * - eco-revc-1
     - 9c34298
     - ``vxp_keysort`` rev. C
     - ECO round 1: 48 threshold swaps, 3 hold buffers
     - +9.5, +16.3 (sign-off)
     - 0
     - +10.3, +11.1 (sign-off)
     -
     - 0
     - 0.30% changed, SLVT 2.5%, equivalence proved, ``eco_revc.rst``
   * - eco-revc-1
     - 9c34298
     - ``vxp_bank``, ``kopje_vxp`` rev. C
     - ECO round 1, nothing to repair
     - +48.1, +113.3
     - 0
     - +12.4, +10.3
     -
     - 0
     - 0 changed; flat timing +9.5 / +9.7, ``eco_revc.rst``
   * - handoff-2
     - 41bccf5
     - ``kopje_vxp`` rev. C
     - hand-off views
     - +9.55, flat with the standalone SDC
     - 0
     - +9.7
     -
     -
     - top's LEF and models of revision C read back, ``handoff.rst``
   * - signoff-4
     - c9b6997
     - ``vxp_bank`` rev. C
     - whole sign-off, ``--record``
     - +52.9 (sign-off)
     - 0
     - +12.3 (sign-off)
     - 0
     - 0
     - SIGNOFF OPEN, 27 passed, open: frozen and goals tool rows, ``eco_revc.rst``
   * - signoff-4
     - c9b6997
     - ``vxp_keysort`` rev. C
     - whole sign-off, ``--record``
     - +16.3 (sign-off)
     - 0
     - +11.1 (sign-off)
     - 0
     - 0
     - SIGNOFF PASS, 28 checks, FIFO assertions patched, ``eco_revc.rst``
   * - signoff-4
     - c9b6997
     - ``kopje_vxp`` rev. C
     - whole sign-off, ``--record``
     - +120.7 (sign-off)
     - 0
     - +9.9 (sign-off)
     - 0
     - 0
     - SIGNOFF OPEN, 27 passed, open: frozen, goals tool rows and levels, IR 1.47%, ``eco_revc.rst``
   * - release-2
     - 39d42c8
     - all three, three revisions
     - whole sign-off with the release bars, clean checkout
     - +144.5, +89.7, +207.6 (A); +105.3, +50.5, +173.1 (B); +52.9, +16.3, +120.7 (C) (sign-off)
     - 0
     - +12.3, +12.1, +9.9 (A, B); +12.3, +11.1, +9.9 (C) (sign-off)
     - 0
     - 0
     - release 1.1: A SIGNOFF PASS at every level; B, and C's bank and top, SIGNOFF FAIL on the frozen tool rows alone (and levels at the top); C's key-and-sort SIGNOFF PASS; make exit status 2, ``release.rst``
   * - overhang-1
     - 65982be
     - all three, rev. A
     - supply shapes and GDS and LEF shapes past the die
     -
     -
     -
     -
     -
     - bank 23 nm, key-and-sort 23 nm, top 23 nm (M7 straps 9 nm), cells 22 nm, ``eco_metal.rst``
   * - metal-1
     - a99d38a
     - all three, A1, B1, C1
     - metal-only ECO (supply shapes cut to the die), then the timing ECOs of B and C on it
     - +138.7, +74.3, +204.9 (A1)
     - 0
     - +12.4, +10.3, +10.3 (A1)
     -
     - 0
     - top: 68 M7 straps and pins cut; partitions unchanged; C1 key-and-sort 51 changed, ``eco_metal.rst``
   * - signoff-5
     - a99d38a
     - ``vxp_bank`` A1
     - whole sign-off, ``--record``
     - +144.5 (sign-off)
     - 0
     - +12.3 (sign-off)
     - 0
     - 0
     - SIGNOFF OPEN, 27 passed, open: frozen and goals tool rows, IR 0.31%, ``eco_metal.rst``
   * - signoff-5
     - a99d38a
     - ``vxp_keysort`` A1
     - whole sign-off, ``--record``
     - +89.7 (sign-off)
     - 0
     - +12.1 (sign-off)
     - 0
     - 0
     - SIGNOFF OPEN, 26 passed, open: frozen and goals tool rows, IR 0.25%, ``eco_metal.rst``
   * - signoff-5
     - a99d38a
     - ``kopje_vxp`` A1
     - whole sign-off, ``--record``
     - +207.6 (sign-off)
     - 0
     - +9.9 (sign-off)
     - 0
     - 0
     - SIGNOFF OPEN, 29 passed, open: levels; frozen passes, IR 1.37% VDD, ``eco_metal.rst``
   * - ir-1
     - f15e453
     - ``kopje_vxp`` rev. A
     - sign-off power and drop only, for the comparison with A1
     -
     -
     -
     -
     -
     - VDD 1.3652%, VSS 0.3606%, equal to A1's, ``eco_metal.rst``
   * - handoff-3
     - f15e453
     - all three, A1, B1, C1
     - hand-off views
     - +428.3, +389.1, +336.7 from the views
     - 0
     - +37.4 from the views
     -
     -
     - views read back; die-shape check fails at every level, ``handoff.rst``
   * - signoff-6
     - f2e444c
     - ``kopje_vxp`` B1 and C1
     - sign-off frozen, size and goals, ``--record``
     -
     -
     -
     -
     -
     - changed_cells_pct 0 recorded at both tops, missing from the record in release-3, ``release.rst``
   * - release-3
     - f15e453
     - all three, A1, B1, C1
     - whole sign-off with the release bars, clean checkout
     - +144.5, +89.7, +207.6 (A1); +105.3, +50.5, +173.1 (B1); +52.9, +16.3, +120.7 (C1) (sign-off)
     - 0
     - +12.3, +12.1, +9.9 (A1, B1); +12.3, +11.1, +9.9 (C1) (sign-off)
     - 0
     - 0
     - release 1.2: C1's key-and-sort SIGNOFF PASS; the other partitions FAIL on the frozen tool rows, the tops on levels (B1 and C1 also record); make exit status 2, ``release.rst``
   * - layout2-1
     - 903e292
     - all three, A2
     - floorplan to GDS, rows held back one row
     - +173.4, +88.5, +220.4
     - 0
     - +14.6, +11.0, +10.4
     - 0
     - 0
     - 12,188, 4,353, 69,662; die shapes inside at every level, ``layout_rev2.rst``
   * - signoff-7
     - b060781
     - all three, A2
     - whole sign-off, ``--record``
     - +191.6, +105.2, +221.3 (sign-off)
     - 0
     - +14.4, +10.3, +10.0 (sign-off)
     - 0
     - 0
     - partitions SIGNOFF PASS; top FAIL on ``port_buffers`` (``reg_req`` on logic), ``layout_rev2.rst``
   * - layout2-2
     - b060781
     - ``kopje_vxp`` A2
     - clock tree to GDS, port buffers kept
     - +240.4
     - 0
     - +11.0
     - 0
     - 0
     - 69,662; partitions unchanged byte for byte, ``layout_rev2.rst``
   * - signoff-8
     - b060781
     - ``kopje_vxp`` A2
     - whole sign-off, ``--record``
     - +240.4 (sign-off)
     - 0
     - +10.4 (sign-off)
     - 0
     - 0
     - SIGNOFF PASS, 29 passed, IR 0.34%, ``layout_rev2.rst``
   * - handoff-4
     - b060781
     - all three, A2, B2, C2
     - hand-off views
     - +439.1, +399.9, +347.5 from the views
     - 0
     - +38.5 from the views
     -
     -
     - views read back; die-shape check passes at every level, ``handoff.rst``
   * - eco2-1
     - b060781
     - all three, B2 and C2
     - timing ECOs of revisions B and C on A2
     - +147.1, +49.3, +209.3 (B2); +94.7, +10.1, +156.9 (C2)
     - 0
     - +14.6, +9.0, +11.0 (B2 and C2)
     - 0
     - 0
     - 14 threshold swaps in C2's key-and-sort partition (0.08%), nothing else changed, ``layout_rev2.rst``
   * - probe-b2
     - b060781
     - ``vxp_bank`` B2
     - sign-off frozen and goals, tried again
     -
     -
     -
     -
     -
     - frozen still stops on "frozen.start is the final layout itself" (1.6d), ``layout_rev2.rst``
   * - signoff-9
     - b060781
     - all three, B2
     - whole sign-off, ``--record``
     - +152.4, +66.0, +218.9 (sign-off)
     - 0
     - +14.4, +10.3, +10.4 (sign-off)
     - 0
     - 0
     - SIGNOFF OPEN at every level: frozen and goals tool rows, the top's levels, ``layout_rev2.rst``
   * - signoff-10
     - b060781
     - all three, C2
     - whole sign-off, ``--record``
     - +100.0, +17.8, +167.1 (sign-off)
     - 0
     - +14.4, +9.6, +10.4 (sign-off)
     - 0
     - 0
     - key-and-sort SIGNOFF PASS (0.11% changed); bank and top OPEN on the tool rows and the top's levels; top IR 0.37%, ``layout_rev2.rst``
   * - release-4
     - f650001
     - all three, A2, B2, C2
     - whole sign-off with the release bars, clean checkout; hand-off views on the same build
     - +191.6, +105.2, +240.4 (A2); +152.4, +66.0, +218.9 (B2); +100.0, +17.8, +167.1 (C2) (sign-off)
     - 0
     - +14.4, +10.3, +10.4 (A2, B2); +14.4, +9.6, +10.4 (C2) (sign-off)
     - 0
     - 0
     - release 1.3: A2 SIGNOFF PASS at every level; C2's key-and-sort SIGNOFF PASS; the unchanged B2 and C2 levels FAIL on the frozen tool rows, the tops also on levels; make exit status 2; hand-off read back, die shapes inside at all nine levels, ``release.rst``
   * - probe-odb
     - f650001
     - ``vxp_bank`` B2
     - sign-off frozen and goals, A2's routed database as the start
     -
     -
     -
     -
     -
     - stops: the sign-off's reader refuses the database schema (0.139 > 0.129), ``layout_rev2.rst``
   * - probe-v
     - f650001
     - ``vxp_bank`` B2
     - sign-off frozen and goals, A2's final netlist as the start
     -
     -
     -
     -
     -
     - frozen passes on ports, clock tree and logic (0 changes); no cells_moved, so the goal has no figure; not adopted, ``layout_rev2.rst``
   * - exceptions-2
     - 206fd1a
     - ``kopje_vxp`` A2, B2, C2
     - exception check with the clear arcs timed, the reset bound at the register port outputs in its own file
     -
     -
     -
     -
     -
     - every exception met; the check now fails on a negative slack and was seen to fail at -9611.0 ps, ``exceptions.rst``
   * - portbuf-1
     - 505ad95
     - the partitions, A2, B2, C2
     - the partitions' port buffers held from repair, from the floorplan
     - +138.5, +82.2, +237.6 (A2)
     - 0
     - +14.6, +10.9, +10.8
     -
     -
     - every level's layout differs; setting kept off, ``layout_rev2.rst``
   * - power-1
     - c6ace8b
     - all three, A2, B2, C2
     - power split by class, kind and threshold from release-4's power tables
     -
     -
     -
     -
     -
     - registers, clock cells and port buffers hold 57% of the logic's leakage, ``power.rst``
   * - power-2
     - e197526
     - ``vxp_bank`` A3
     - power recovery, 15 ps working margin, func timed while changing
     - +9.6 (sign-off)
     - 0
     - +13.4 (sign-off)
     -
     - 0
     - misses the margin at the sign-off; 249 scan-enable pins over the slew limit, ``power.rst``
   * - power-3 to power-7
     - 64af793
     - all three, A3, B3, C3
     - untimed cells kept, 20 ps working margin in both modes, xp drives, critical nets kept, routes opened after the swaps, side inputs restored
     - +21.9, +17.1 (A3's partitions, own)
     - 0
     - +11.8, +6.6 (A3's partitions, own)
     - 0
     - 0
     - A3's partitions SIGNOFF PASS; B3's top -48.2 ps under the reset bound through the clear arcs, ``power.rst``
   * - power-8
     - 54bb56e
     - all three, A3, B3, C3
     - the stage times through the clear arcs
     - +21.9, +17.1, +11.7 (A3); +11.8, +19.7, +19.1 (B3); +19.5, +10.1, +21.7 (C3) (own)
     - 0
     -
     - 0
     - 0
     - every level keeps 10 ps on the layout's timer; reset bound +30.1 to +32.4 ps, ``power.rst``
   * - signoff-11
     - 54bb56e
     - all three, A3
     - whole sign-off, ``--record``
     - +30.6, +27.5, +36.7 (sign-off)
     - 0
     - +13.4, +9.0, +8.8 (sign-off)
     - 0
     - 0
     - SIGNOFF PASS at every level; block 62.40 mW (A2 63.11), logic power -3.1%, logic leakage -31%, ``power.rst``
   * - signoff-12
     - 54bb56e
     - all three, B3
     - whole sign-off, ``--record``
     - +17.5, +29.0, +37.0 (sign-off)
     - 0
     - +13.5, +9.0, +8.8 (sign-off)
     - 0
     - 0
     - SIGNOFF PASS at every level; block 63.12 mW (B2 63.84), logic power -2.997%, logic leakage -30%, ``power.rst``
   * - signoff-13
     - 54bb56e
     - all three, C3
     - whole sign-off, ``--record``
     - +18.2, +18.0, +29.9 (sign-off)
     - 0
     - +13.4, +9.5, +8.8 (sign-off)
     - 0
     - 0
     - SIGNOFF PASS at every level; block 64.24 mW (C2 64.94), logic power -2.8%, logic leakage -30%, ``power.rst``
   * - handoff-5
     - 54bb56e
     - all three, A3, B3, C3
     - ``make handoff`` on the power-8 layouts
     -
     -
     -
     -
     -
     - SDC equal in 216 figures, models within 0.74 ps after clock arrival, views within 1.2 ps of flat, die shapes inside at all nine levels, ``handoff.rst``
   * - power-9
     - fef2bc4
     - all three, A3, B3, C3
     - a short path's changes undone one at a time; a level of swaps alone works to 10 ps
     - +13.9, +28.1, +36.7 (A3); +11.2, +23.5, +27.3 (B3); +16.6, +15.7, +29.9 (C3) (sign-off, ``--only slack,electrical``)
     - 0
     - +13.4, +9.0, +8.8 (A3); +13.3, +9.0, +8.8 (B3); +13.4, +9.5, +8.8 (C3) (sign-off)
     - 0
     - 0
     - slack and electrical pass at all nine levels; block logic power 3.29%, 3.21%, 2.94% under A2, B2, C2 (``--only power``), ``power.rst``
   * - power-10
     - fef2bc4 with one line changed, not committed
     - C3's ``vxp_keysort``
     - downsizing in a level that starts inside the working margin
     - +8.9 (own, after extraction)
     - 0
     -
     - 0
     - 0
     - stage stopped under its 10 ps margin; not adopted, ``power.rst``
   * - frozen-retry-1
     - 7df4b16
     - ``vxp_bank`` B2
     - the frozen check of an unchanged level tried again with sign-off 1.6d
     -
     -
     -
     -
     -
     - stops as before ("frozen.start is the final layout itself"); the 'tool:' rows stay, ``release.rst``
   * - release-5
     - 7df4b16
     - all three, A3, B3, C3
     - whole sign-off with the release bars, clean checkout, ``make signoff`` exit status 0
     - +13.9, +28.1, +36.7 (A3); +11.2, +23.5, +27.3 (B3); +16.6, +15.7, +29.9 (C3) (sign-off)
     - 0
     - +13.4, +9.0, +8.8 (A3); +13.3, +9.0, +8.8 (B3); +13.4, +9.5, +8.8 (C3) (sign-off)
     - 0
     - 0
     - SIGNOFF PASS at all nine levels; block logic power 3.29%, 3.21%, 2.95% under A2, B2, C2; logic leakage 33%, 32%, 31% less, ``release.rst``, ``power.rst``
   * - handoff-6
     - 7df4b16
     - all three, A3, B3, C3
     - ``make handoff`` on release-5's build
     -
     -
     -
     -
     -
     - SDC equal in 216 figures, models within 0.74 ps after clock arrival, views within 1.3 ps of flat, die shapes inside at all nine levels, ``handoff.rst``
   * - signoff-14
     - 284d240
     - all three, A3
     - whole sign-off, ``--record``, on the working build (layouts equal to release-5's)
     - +13.9, +28.1, +36.7 (sign-off)
     - 0
     - +13.4, +9.0, +8.8 (sign-off)
     - 0
     - 0
     - SIGNOFF PASS at every level; block 62.35 mW; writes release-5's figures to ``signoff.csv``, ``release.rst``
   * - signoff-15
     - 284d240
     - all three, B3
     - whole sign-off, ``--record``, on the working build (layouts equal to release-5's)
     - +11.2, +23.5, +27.3 (sign-off)
     - 0
     - +13.3, +9.0, +8.8 (sign-off)
     - 0
     - 0
     - SIGNOFF PASS at every level; block 63.07 mW; writes release-5's figures to ``signoff.csv``, ``release.rst``
   * - signoff-16
     - 284d240
     - all three, C3
     - whole sign-off, ``--record``, on the working build (layouts equal to release-5's)
     - +16.6, +15.7, +29.9 (sign-off)
     - 0
     - +13.4, +9.5, +8.8 (sign-off)
     - 0
     - 0
     - SIGNOFF PASS at every level; block 64.21 mW; writes release-5's figures to ``signoff.csv``, ``release.rst``
   * - overflow-1
     - f88bb93
     - ``vxp_bank``, ``kopje_vxp``, A4
     - functional ECO of the overflow mark on A3, start nets read straight
     - +19.6 at the top (sign-off); flat -12.9
     - -16.6 (flat)
     - +8.8 (sign-off)
     - 0
     - 0
     - 28 cells in the bank, 59 in the top; a merge select net took four new loads; ``eco_overflow.rst``
   * - overflow-2
     - 6210d15 without the resistances
     - ``vxp_bank``, ``kopje_vxp``, A4
     - start nets tapped through one buffer at the driver
     - +3.0 (flat)
     - 0
     - +9.0 (flat)
     - 0
     - 0
     - flat clock 5 ps late everywhere: the top's DEF start lacked the layers' resistances; ``eco_overflow.rst``
   * - overflow-3
     - 6210d15
     - ``vxp_bank``, ``kopje_vxp``, A4, B4, C4
     - taps, and the platform's resistances after the DEF
     - +7.2, +7.4, +10.0 (flat)
     - 0
     - +9.0 at every revision (flat)
     - 0
     - 0
     - adopted; 37 cells a bank, 69 in the top; new paths at least +119 setup, +15.0 hold; ``eco_overflow.rst``
   * - signoff-17, signoff-18
     - 6210d15
     - ``vxp_bank``, ``kopje_vxp``, A4
     - whole sign-off, ``--record``, on the working build
     - +13.8, +28.6 (sign-off)
     - 0
     - +13.4, +8.8 (sign-off)
     - 0
     - 0
     - SIGNOFF PASS at both; block 62.38 mW (A3 62.35); ``eco_overflow.rst``
   * - signoff-19, signoff-20
     - 6210d15
     - ``vxp_bank``, ``kopje_vxp``, B4
     - whole sign-off, ``--record``, on the working build
     - +11.1, +23.8 (sign-off)
     - 0
     - +13.4, +8.8 (sign-off)
     - 0
     - 0
     - SIGNOFF PASS at both; block 63.10 mW (B3 63.07); ``eco_overflow.rst``
   * - signoff-21, signoff-22
     - 6210d15
     - ``vxp_bank``, ``kopje_vxp``, C4
     - whole sign-off, ``--record``, on the working build
     - +16.5, +20.7 (sign-off)
     - 0
     - +13.5, +8.8 (sign-off)
     - 0
     - 0
     - SIGNOFF PASS at both; block 64.24 mW (C3 64.21); ``eco_overflow.rst``
   * - release-pending-1
     - 9f6422b
     - ``vxp_keysort``, A3
     - whole sign-off with ``--release``, with the power recovery's rows in ``signoff/pending``
     - +28.1 (sign-off)
     - 0
     - +9.0 (sign-off)
     - 0
     - 0
     - SIGNOFF PASS; the release bars print nothing on rows of the project's own keys; ``eco_overflow.rst``
   * - handoff-7
     - 9f6422b
     - all three, A4, B4, C4
     - ``make handoff`` on the working build
     -
     -
     -
     -
     -
     - SDC equal in 216 figures, models within 0.74 ps after clock arrival, views within 1.2 ps of flat, die shapes inside at all nine levels, ``handoff.rst``
   * - release-6
     - 2825af6
     - all three, A4, B4, C4
     - ``make signoff`` with the release bars, fresh clone and empty build folder
     - +13.8/+28.1/+28.6, +11.1/+23.5/+23.8, +16.5/+15.7/+20.7 (sign-off)
     - 0
     - +13.4 to +8.8 (sign-off)
     - 0
     - 0
     - SIGNOFF PASS at all nine levels, own checks and pins pass; make exit 2 at the power split (partition counted twice); not a release; ``release.rst``
   * - split-1
     - after 3f74dd6
     - tops and partitions, A3 to C4
     - ``make power-split`` with the fixed split on release-6's build
     -
     -
     -
     -
     -
     - own sums equal the sign-off's at every level, exit 0; ``release.rst``
   * - release-7
     - 4ef4181
     - all three, A4, B4, C4
     - ``make signoff`` with the release bars, fresh clone and empty build folder
     - +13.8/+28.1/+28.6, +11.1/+23.5/+23.8, +16.5/+15.7/+20.7 (sign-off)
     - 0
     - +13.4 to +8.8 (sign-off)
     - 0
     - 0
     - release 1.5: SIGNOFF PASS at all nine levels with the release bars, own checks, flushes, split and pins pass, make exit 0, layouts equal to release-6's; ``release.rst``
   * - handoff-8
     - 4ef4181
     - all three, A4, B4, C4
     - ``make handoff`` on release-7's build
     -
     -
     -
     -
     -
     - SDC equal in 216 figures, models within 0.74 ps after clock arrival, die shapes inside at all nine levels, views byte-identical to handoff-7's; ``handoff.rst``
   * - mend-1
     - e736b22
     - bank, top; A5, B5, C5
     - overflow mark and commit and reset mends, one ECO stage
     - +28.6/+218.6/+167.0 at the tops (sign-off slack)
     - 0
     - +8.8/+10.4/+10.4 (sign-off)
     - 
     - 0
     - 93 cells per top, 37 per bank, none moved or resized; sign-off equiv, rtl, frozen, crossings, slack pass; scan flush fails chain 15 (hold buffers on the chain moved onto the commit hold); ``eco_commit_reset.rst``
   * - mend-2
     - 2b1388c
     - top; A5, B5, C5
     - mend patch keeps the scan path on the request register's own output
     - +28.7/+218.6/+167.0 (sign-off)
     - 0
     - +8.8/+10.4/+10.4 (sign-off)
     - 
     - 0
     - all 16 chains flush at every top; new paths at least +116.6 setup, +15.0 hold; ``eco_commit_reset.rst``
   * - record-1
     - 22e5837
     - all three, A5, B5, C5
     - whole sign-off runs with ``--record`` on the working build
     - +13.8/+28.1/+28.7, +152.5/+70.2/+218.6, +100.1/+17.8/+167.0 (sign-off)
     - 0
     - +13.4 to +8.8 (sign-off)
     - 
     - 0
     - SIGNOFF PASS at all nine levels (record not applicable); figures of the seven new configurations written to ``signoff.csv``; ``release.rst``
   * - release-8
     - 4e967d9
     - all three, A5, B5, C5
     - ``make signoff`` with ``--release --record``
     - 
     - 
     - 
     - 
     - 
     - stopped: a release cannot record; ``release.rst``
   * - release-9
     - 7d44529
     - all three, A5, B5, C5
     - ``make signoff`` with the release bars, fresh clone and empty build folder
     - +13.8/+28.1/+28.7, +152.5/+70.2/+218.6, +100.1/+17.8/+167.0 (sign-off)
     - 0
     - +14.4 to +8.8 (sign-off)
     - 
     - 0
     - release 1.6: SIGNOFF PASS at all nine levels with the release bars, changed cells of B5 and C5 at most 0.99% against A2, own checks, flushes, split and pins pass, make exit 0; ``release.rst``
   * - handoff-9
     - 7d44529
     - all three, A5, B5, C5
     - ``make handoff`` on release-9's build
     - 
     - 
     - 
     - 
     - 
     - make exit 0, SDC equal in 216 figures, models within 0.70 ps after clock arrival, die shapes inside at all nine levels; ``handoff.rst``
