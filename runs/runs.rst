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
=== ===== ========================================= ====== ==== ===== ======== ===== ============== ======= =======================

Row 6 takes its slack from the sign-off run (setup at SS, hold at FF), and
rows 4, 5 and 9 from global-route parasitics. Area is the stage report's
design area, which at the top holds the four slices.
