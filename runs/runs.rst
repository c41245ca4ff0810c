Runs
====

Each row is one run of the physical flow and the stage it reached. Slack is
in ps, setup at SS and hold at the worst of SS and FF. The commit is the one
the working tree stood on, with the flow changes not yet committed. The
records beside this file give the cause and fix where a run decided
something.

=== ===== ========================================= ====== ==== ===== ======== ===== ============== ======= =======================
run level stage reached                             WNS    TNS  hold  overflow DRC   area (um2)     commit  record
=== ===== ========================================= ====== ==== ===== ======== ===== ============== ======= =======================
1   slice placed (before this round)                +16.1  0    -     -        -     -              94fa6bc
2   slice clock tree                                -308.1 -308 -81.1 -        -     -              94fa6bc 002_reset_reference_pin
3   slice repair after the tree, one pass           +16.1  0    -4.8  -        -     +8.7%, stopped 94fa6bc 003_slice_hold_repair
4   slice detailed route, stopped in pin access     +8.5   0    +16.0 0        -     10,758         cb7d481 004_upright_logs
5   slice detailed route, stopped after 7 min       -16.4  -16  +24.3 0        6,408 10,725         cb7d481 005_memory_track_grid
6   slice routed, filled, GDS, views                +21.7  0    -12.3 0        3     10,768         cb7d481 006_slice_routed
7   top   placed on early views (before this round) +0.1   0    -     -        -     -              94fa6bc
8   top   repair after the tree                     +2.1   0    +10.0 -        -     86,303         cb7d481 007_top_pin_access
9   top   global route, detailed route stopped      -25.5  -581 -29.9 0        -     86,303         cb7d481 007_top_pin_access
10  slice rebuilt, routed, signed off               +46.0  0    +3.1  0        0     10,670         0149412 009_slice_rails_and_slew
11  slice rebuilt with memory clock buffers         +36.5  0    -10.1 0        0     10,668         39cef3f 009_slice_rails_and_slew
12  top   detailed route stopped after 25 passes    +3.3   0    +4.7  0        3,076 -              39cef3f 010_top_routed_markers
13  top   three routing passes, filled, GDS         +2.6   0    +24.5 0        3,168 -              62f8840 010_top_routed_markers
14  slice rebuilt, hold ECO on extracted routing    +37.0  0    +6.6  0        0     10,669         deac191 012_hold_eco_and_pin_width
15  top   three routing passes, filled, GDS         +1.4   0    +7.5  0        95    -              deac191 012_hold_eco_and_pin_width
16  slice rebuilt from a clean checkout             +37.0  0    +6.6  0        0     10,669         1b54901 013_top_routing_passes_and_mesh
17  top   16 routing passes, slew ECO, GDS          +5.1   0    +6.3  0        4     -              1b54901 013_top_routing_passes_and_mesh
18  top   closed abstract, 8 passes, ECO, GDS       +10.2  0    +2.2  0        0     87,441         b863bfb 014_closed_abstract_and_grid
19  slice second budget set, trial rebuild          +32.4  0    +5.9  0        0     10,615         4e149ce 014_closed_abstract_and_grid
20  slice second set, grid offset 3.0, rebuilt      +45.4  0    +3.8  0        0     10,621         4e4a959 015_second_set_rebuild
21  top   on the second-set slice, 6 passes         +11.6  0    +6.4  0        0     87,232         0ef35be 015_second_set_rebuild
22  slice rebuilt on a new machine, 14 threads      +45.4  0    +3.8  0        0     10,621         1724c47 016_top_signoff_vt_eco
23  top   7 passes, partial ECO, SLVT ECO, GDS      +5.5   0    +4.6  0        0     87,233         1724c47 016_top_signoff_vt_eco
24  slice release 1.0.1 from an empty folder        +45.4  0    +3.8  0        0     10,621         0ab045f 019_release_1_0_1
25  top   8 passes, partial ECO, 58 SLVT swaps      +8.2   0    +4.7  0        0     87,233         0ab045f 019_release_1_0_1
26  top   global placement, regions in floorplan    -512.8 -    -     -        -     -              8dc3808 022_top_layout_walker_groups
27  top   global placement, no regions, 0.50        -555.6 -    -     -        -     -              f4c5f94 022_top_layout_walker_groups
28  top   global placement, regions after scan swap +56.7  0    -     -        -     -              f4c5f94 022_top_layout_walker_groups
29  top   repair, stopped with RSZ-2008             -      -    -     -        -     -              f4c5f94 022_top_layout_walker_groups
30  top   detailed placement, density 0.62          +9.4   0    +8.3  -        -     -              5962bc7 022_top_layout_walker_groups
31  top   global route, stopped (overflow 393)      -      -    -     393      -     -              6d61b17 022_top_layout_walker_groups
32  top   global route with 0.15 held back          +6.7   0    +0.1  0        -     -              a05c47e 022_top_layout_walker_groups
33  slice release 1.1 attempt 3, signed off         +45.4  0    +3.8  0        0     10,621         a05c47e 023_release_1_1_attempts
34  top   release 1.1 attempt 3, 17 route passes    -      -    -     0        1     -              a05c47e 023_release_1_1_attempts
35  top   ECO of attempt 3, stopped with DRT-1231   -34.9  -345 +3.9  -        -     -              a05c47e 024_top_eco_setup_and_restart
36  top   ECO with setup repair, two sessions lost  +12.8  0    +3.9  -        3,105 -              b518f35 024_top_eco_setup_and_restart
37  slice release 1.1 run 4, signed off             +45.4  0    +3.8  0        0     10,621         dd0a77a 023_release_1_1_attempts
38  top   run 4, full ECO reroute, 19 SLVT swaps    +9.1   0    +7.2  0        0     -              7e5a6af 023_release_1_1_attempts
39  top   1.2 ECO change stage, cones only, stopped +10.6  0    +3.1  -        -     -              cdb4a45 027_functional_eco
40  top   1.2 ECO change, crashed in global route   -      -    -     -        -     -              2665f2b 027_functional_eco
41  top   1.2 ECO change and route, marker round    +10.6  0    +3.5  0        397   -              dc54aeb 027_functional_eco
42  slice release 1.1.1 run, signed off             +12.8  0    +2.8  0        0     10,623         2bca140 029_release_1_1_1
43  top   1.1.1 run, full ECO reroute, 18 SLVT      +7.1   0    +4.6  0        0     -              57441c1 029_release_1_1_1
44  top   hold ECO on the early view, touched nets  +7.1   0    -4.0  -        -     -              44293b6 030_early_view_hold_eco
45  top   hold ECO, full reroute, 23 SLVT           +2.8   0    +4.3  0        0     -              c26189e 030_early_view_hold_eco
46  top   slew ECO, 3 SLVT, signed off              +11.4  0    +4.3  0        0     -              e5df38a 030_early_view_hold_eco
=== ===== ========================================= ====== ==== ===== ======== ===== ============== ======= =======================

Rows 6, 10, 11, 14, 16, 18, 20, 22 and 24 take their slack from the sign-off run (setup at SS, hold
at FF), rows 4, 5, 9, 12 and 21 from global-route parasitics, and rows 13, 15, 17, 19, 23 and 25 from the
flow's own extraction (rows 15, 17, 19, 23 and 25: setup at SS, hold at FF from the ECO stages). Rows 26
to 30 take their slack from placement parasitics and rows 31 and 32 from global-route parasitics, on
the machine of record 021 for rows 26 to 30. Row 33 takes its slack from the sign-off run, and row 34
gives the violations after the last pass of detailed routing. Rows 35 and 36 take their slack from
the ECO stage's own extraction before its repair (row 35) and after it, with the changed nets
estimated from placement (row 36), and row 36 gives the violations after the last pass that
finished. Rows 37 and 38 take their slack from the sign-off run. Rows 39 to 41 take their slack from the ECO stage after
its repair, on release 1.1's extraction with the new nets not yet routed, and row 41 gives the violations
after the last pass of the marker round when it was stopped (48 before the round). Rows 42 and 43 take their slack from the sign-off run. Row 44 takes its slack
from the hold ECO's extraction before its repair, with the early view at FF, and stopped with DRT-1231 in its
third routing session; row 45 from its extraction after the full reroute, before the VT swaps; row 46 from the
sign-off run. Row 39 ran with the scripts of
cdb4a45 and the buffer-name fix that 2665f2b holds, row 41 with those of dc54aeb from its working tree. Area is the stage report's
design area, which at the top holds the four slices.
