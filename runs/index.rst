==============
Kivu-TDC Runs
==============

Each run that decided something has a record in this folder. The table below
lists them with the stage reached and the main figures at the slow corner.
Hold is the worst of the slow and fast corners after repair, and area is the
design area that OpenROAD reports at the last stage reached (standard cells
and macros).

==== ========================== ============= ======== ====== ======== ======== ===== ====== ===========
Run  Record                     Stage         WNS, ns  TNS    Hold, ns Overflow DRC   Cells  Area, um2
==== ========================== ============= ======== ====== ======== ======== ===== ====== ===========
01   01_first_synthesis.rst     synthesis     --       --     --       --       --    26,692 --
02   02_trial_placement.rst     detailed      +0.718   0      -0.62    0        --    29,033 --
                                placement                     (ideal)
03   03_stock_tree.rst          global route  0.00     0      +0.10    0        --    --     1,635,041
04   04_spare_hook.rst          global place  --       --     --       --       --    --     --
                                (stopped)
05   05_tree_distance.rst       clock tree    0.00     0      --       --       --    --     --
06   06_scan_tree.rst           clock tree    0.00     0      +0.05    --       --    --     1,713,079
07   07_branch_moves.rst        clock tree    --       --     --       --       --    --     --
08   08_corner_trunk.rst        clock tree    --       --     --       --       --    --     --
09   09_final.rst               final         -0.78    -4.43  +0.00    0        0     --     1,755,450
10   10_first_signoff.rst       sign-off      -1.49    -30.46 -0.87    0        918   --     1,755,450
                                (full)                         (shift)
11   11_repair_margins.rst      final,        +0.20    0      -0.28    0        --    --     1,781,109
                                sign-off                       (shift,
                                timing                         ports)
12   12_eco_full_reroute.rst    ECO, sign-off met      0      met      --       --    --     --
                                (stopped)
13   13_clean_make.rst          ECO from a    --       --     --       --       --    --     --
                                clean make
14   14_eco_incremental.rst     ECO, sign-off met      0      -0.007   --       --    --     1,781,294
                                (stopped)                      (shift)
15   15_layout_of_record.rst    ECO, sign-off met      0      -0.011   0        --    --     --
                                in two parts                   (shift)
16   16_register_pull.rst       global route  +0.10    0      +0.15    0        --    --     --
17   17_eco_rounds.rst          ECO in        +0.43    0      +0.10    --       0     --     --
                                rounds, run
                                11's routes
18   18_make_signoff.rst        make signoff, +0.305   0      +0.109   0        0     37,977 1,785,582
                                sign-off
19   19_decap_spread.rst        make signoff, +0.280   0      +0.109   0        0     37,974 1,785,566
                                sign-off
20   20_scan_reorder.rst        make signoff, +0.400   0      +0.112   0        0     36,510 1,761,703
                                sign-off
                                (antenna
                                failed)
21   21_clock_tree.rst          tree stage    +0.184   0      +0.104   0        --    35,420 --
                                variants;
                                make signoff,
                                sign-off
                                (equiv
                                failed,
                                stopped)
22   22_release_1_2.rst         ECO by        +0.452   0      +0.112   0        0     35,430 1,753,612
                                corner; make                   (shift)
                                signoff,
                                sign-off
                                (release 1.2)
23   23_release_1_3.rst         metal-only    +0.452   0      +0.113   0        0     35,430 1,753,612
                                change; make                   (shift)
                                signoff,
                                sign-off
                                (release 1.3)
24   24_rebuild_1_3.rst         rebuild of    --       --     --       --       --    35,430 --
                                release 1.3,
                                routing
                                group
==== ========================== ============= ======== ====== ======== ======== ===== ====== ===========
