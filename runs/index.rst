=====================================================
Tropicbird-SCHED runs
=====================================================

1. Table of runs
================

Every implementation run that decided something is listed in the following
table, with its record. Slacks are setup slacks at SS in ps, with
placement parasitics until the layout is routed. From the clock tree on,
setup and hold are the worst over SS and FF. Overflow is the global router's
total over all layers. A dash means that the stage was not reached.

======================  =====  ============  ========  ==========  ======  ========  ======  ==========
Run                     Level  Stage         WNS (ps)  TNS (ps)    Hold    Overflow  DRC     Area (um2)
======================  =====  ============  ========  ==========  ======  ========  ======  ==========
synth_01 (G = 16)       slice  synthesis     -         -           -       -         -       9,283
synth_01 (G = 12)       slice  synthesis     -         -           -       -         -       8,226
loop_01, before         slice  placement     -1,091.2  -1,892,030  -       -         -       8,578
loop_01, after          slice  placement     -628.8    -1,190,027  -       -         -       9,749
flow_01                 slice  placement     -628.8    -1,190,027  -       -         -       9,749
flow_01                 top    placement     -1,308.6  -846,308    -       -         -       81,547
loop_02                 slice  placement     -641.5    -573,820    -       -         -       9,883
loop_02, repaired       slice  placement     -325.5    -250,245    -       -         -       9,987
top_01 A, own paths     top    placement     -1,325.0  -827,958    -       -         -       6,722
top_01 E, own paths     top    placement     -847.0    -161,993    -       -         -       7,183
flow_02                 slice  placement     -284.1    -243,202    -       -         -       9,946
flow_03                 top    placement     -528.3    -38,265     -       -         -       82,042
bench_02, before        slice  synthesis     -         -           -       -         -       8,192
bench_02, free set      slice  synthesis     -         -           -       -         -       8,640
flow_04, before repair  slice  clock tree    -315.4    -306,365    -36.2   -         -       10,173
flow_04, before repair  top    clock tree    -560.8    -124,118    -527.9  -         -       82,688
flow_04                 top    clock tree    -530.9    -104,556    -264.4  -         -       83,787
flow_04                 top    global route  -         -           -       8,571     -       83,787
flow_05                 slice  synthesis     -         -           -       -         -       8,665
flow_05                 slice  placement     -217.0    -159,877    -       -         -       10,413
flow_05                 slice  clock tree    -733.9    -631,333    12.6    -         -       10,865
flow_05                 slice  global route  -821.6    -810,049    9.8     1,453     -       10,865
flow_05                 slice  detail route  -1,092.7  -1,065,964  8.4     -         19,967  10,865
flow_05                 top    placement     -418.6    -109,930    -       -         -       86,900
flow_05                 top    clock tree    -942.4    -291,420    -310.9  -         -       87,498
flow_05                 top    global route  -1,098.3  -685,966    -411.7  76,224    -       87,498
flow_06                 slice  clock tree    -227.0    -130,700    7.5     -         -       10,932
flow_06                 slice  global route  -281.0    -274,526    1.9     0         -       10,932
flow_06                 slice  detail route  -315.8    -389,661    -0.9    -         0       10,932
flow_06                 top    clock tree    -904.9    -161,826    -312.4  -         -       87,893
flow_06                 top    global route  -1,446.2  -534,102    -438.2  5,073     -       87,893
flow_06                 top    detail route  -1,631.3  -1,144,943  -530.0  -         28,096  87,893
loop_03, mapping        slice  placement     -133.8    -62,176     -       -         -       9,535
loop_03, final          slice  placement     -118.4    -107,774    -       -         -       9,526
top_02, flow_05 again   top    placement     -916.1    -115,299    -       -         -       86,900
top_02 T1               top    placement     -346.3    -249,676    -       -         -       87,271
top_02, final           top    placement     -399.3    -90,452     -       -         -       87,033
loop_04, 99757f7        slice  placement     -131.5    -63,927     -       -         -       9,529
loop_04, four rounds    slice  placement     -53.8     -774        -       -         -       9,523
loop_04, final          slice  placement     -50.8     -745        -       -         -       9,527
top_03 T5               top    placement     -240.4    -76,678     -       -         -       87,087
top_03, final           top    placement     -217.7    -59,756     -       -         -       87,232
make_01                 slice  scan chains   -         -           -       -         -       -
eco_01                  slice  RTL           -         -           -       -         -       -
top_04, 7e4b8bf         top    placement     -103.6    -6,817      -       -         -       87,538
top_04, fb6f63a         top    placement     -139.5    -13,360     -       -         -       87,550
top_04, 3cc2934         top    placement     -163.9    -36,380     -       -         -       87,846
top_06, stock tree      top    clock tree    -291.3    -48,829     -244.6  -         -       88,093
top_06 A                top    clock tree    -240.2    -69,810     1.8     -         -       88,734
top_06 C                top    clock tree    -214.8    -62,366     8.5     -         -       88,725
flow_07                 slice  synthesis     -         -           -       -         -       8,110
flow_07                 slice  placement     -26.8     -301        -       -         -       9,277
flow_07                 slice  clock tree    -63.3     -2,156      3.2     -         -       9,510
flow_07                 slice  global route  -96.6     -15,183     2.0     0         -       9,541
flow_07                 slice  detail route  -130.5    -32,601     2.3     -         0       9,541
loop_05 A, c100158      slice  placement     0.2       0           -       -         -       10,144
loop_05 B               slice  placement     -56.9     -41,031     -       -         -       9,601
loop_05 C               slice  placement     -12.7     -844        -       -         -       9,359
loop_05 D, 9d7abf0      slice  placement     -29.9     -4,658      -       -         -       9,599
loop_05, final          slice  placement     0.6       0           -       -         -       9,626
eco_02                  slice  ECO route     -         -           -       -         17,082  -
top_07, flow_05 again   top    placement     -418.6    -109,930    -       3,674     -       86,900
top_07 A                top    placement     -288.3    -24,603     -       65        -       85,143
top_07 B                top    placement     -343.7    -19,600     -       1,075     -       85,121
top_07 C                top    placement     -384.7    -52,827     -       0         -       85,118
flow_08, 517f458        slice  placement     -28.9     -54         -       -         -       9,721
flow_08                 slice  clock tree    -32.6     -239        6.0     -         -       9,965
flow_08                 slice  global route  -53.8     -3,733      6.1     0         -       9,968
flow_08                 slice  detail route  -         -           -       -         7,594   -
flow_08, routability    slice  placement     -150.2    -24,599     -       -         -       9,948
flow_08, 0.50, aa5b71e  slice  placement     -43.6     -83         -       -         -       9,821
flow_08, 0.50           slice  global route  -123.4    -12,801     5.2     0         -       -
flow_08, 0.50           slice  detail route  -120.6    -10,262     -1.6    -         0       -
flow_08, 0.56 at 0.25   slice  global route  -440.3    -113,242    1.5     0         0       -
top_08, C               top    clock tree    -363.2    -77,242     10.0    -         -       -
top_08, C               top    global route  -537.3    -146,772    -102.1  0         -       -
flow_09, e071de2        slice  global route  -58.0     -5,026      5.9     0         -       -
flow_09                 slice  detail route  -85.1     -2,930      -2.0    -         47      -
flow_10, 5253f2e        slice  placement     -28.9     -54         -       -         -       9,721
flow_10                 slice  clock tree    -32.6     -239        6.0     -         -       9,965
flow_10                 slice  global route  -58.0     -5,026      5.9     0         -       9,967
flow_10                 slice  detail route  -85.1     -2,939      -2.0    -         13      -
loop_06, cf18b49        slice  placement     -9.0      -13         -       -         -       -
loop_06                 slice  global route  -77.2     -16,696     5.4     0         -       -
top_09 A, e2b16ea       top    placement     -140.1    -515        -       -         -       -
top_09 A                top    clock tree    -331.0    -44,685     10.0    -         -       -
top_09 A                top    global route  -         -           -       2,550     -       -
top_09 B, bcccac7       top    placement     -200.0    -48,779     -       -         -       -
top_09 B                top    clock tree    -543.1    -168,403    3.8     -         -       -
top_09 B, unrepaired    top    global route  -729.6    -343,255    -128.9  0         -       -
top_09 B                top    global route  -962.2    -378,334    -170.7  0         -       -
flow_11, route repair   slice  repair        -47.2     -1,140      6.0     -         -       -
flow_11, pass 9         slice  detail route  -         -           -       -         3,122   -
flow_12, 63e0cb8        slice  detail route  -         -           -       -         1,624   -
top_10 C, hubs          top    clock tree    -456.3    -129,633    8.8     -         -       -
top_10 C                top    global route  -553.0    -347,417    -50.2   0         -       -
top_10 D, 130f24f       top    clock tree    -427.4    -127,934    5.4     -         -       -
top_10 D, unrepaired    top    global route  -446.3    -274,712    -97.9   0         -       -
top_10 D                top    global route  -684.5    -398,939    -63.9   0         -       -
eco_03                  slice  ECO route     -         -           -       -         26,204  -
top_11 E, ed1ab15       top    placement     -213.5    -41,350     -       -         -       -
top_11 E                top    clock tree    -159.1    -25,484     7.7     -         -       -
top_11 E, unrepaired    top    global route  -438.1    -131,435    -44.2   0         -       -
top_11 E                top    global route  -531.1    -112,538    -30.0   0         -       -
top_11 F                top    placement     -284.2    -21,531     -       -         -       -
top_11 G, unrepaired    top    global route  -161.6    -35,648     -55.9   0         -       -
top_11 G, a1dbe6d       top    global route  -467.2    -57,274     -9.4    0         -       -
top_11 F, split gates   top    clock tree    -108.6    -11,086     9.9     -         -       84,166
top_11 F, unrepaired    top    global route  -115.6    -18,651     -1.5    0         -       -
top_11 F, b5952a3       top    global route  -244.8    -44,307     1.1     0         -       84,412
flow_13, d577241        slice  placement     -22.2     -34         -       -         -       9,954
flow_13                 slice  clock tree    -21.6     -39         6.0     -         -       9,976
flow_13                 slice  global route  -74.0     -19,044     5.0     0         -       9,978
flow_13, swaps          slice  detail route  -59.7     -3,345      -0.6    -         0       -
flow_14, 1b201bb        slice  final         -62.5     -3,354      -0.6    -         0       9,978
top_12, 1b201bb         top    placement     -53.3     -1,272      -       -         -       82,742
top_12, median cut      top    clock tree    -575.4    -45,887     -150.9  -         -       -
top_12, 283b536         top    clock tree    -135.5    -9,987      9.0     -         -       84,165
top_12, unrepaired      top    global route  -126.2    -15,775     -3.7    0         -       -
top_12, 283b536         top    global route  -267.3    -44,827     -14.6   0         -       84,494
flow_14, route repair   slice  final         -102.3    -7,511      3.5     -         1       10,004
top_13, incremental     top    global route  -174.1    -18,272     4.7     0         -       84,547
top_13, routed again    top    global route  -368.8    -55,066     -18.1   0         -       84,547
loop_07, 4f1ee71        slice  placement     -45.3     -76         -       -         -       10,065
loop_07, a9ed364        slice  placement     -33.8     -60         -       -         -       9,849
loop_08, 0e71bdf        slice  placement     -40.3     -117        -       -         -       10,262
loop_08, 0e71bdf        slice  clock tree    -58.6     -1,472      2.3     -         -       10,545
loop_08, c85ef71        slice  placement     -54.6     -113        -       -         -       9,884
loop_08, c85ef71        slice  clock tree    -66.3     -183        6.0     -         -       -
loop_08, c85ef71        slice  global route  -191.8    -128,159    4.2     0         -       -
flow_15, 388fe39        slice  final         -62.5     -3,354      -0.6    -         0       9,978
top_14, 60bd9c6         top    placement     -27.7     -28         -       -         -       82,728
top_14, 60bd9c6         top    clock tree    -167.5    -12,166     -60.6   -         -       84,300
top_14, 60bd9c6         top    global route  -214.8    -29,088     -20.6   0         -       84,658
top_14, row feeds       top    clock tree    -139.5    -11,305     10.0    -         -       84,208
top_14, row feeds       top    global route  -169.6    -10,809     4.6     0         -       84,558
top_14, buffer, clone   top    global route  -135.2    -13,899     5.0     0         -       84,570
top_15, 3659cc0         top    global route  -135.2    -13,899     5.0     0         -       84,570
top_15, 3659cc0         top    detail route  -298.1    -41,909     -12.1   -         0       84,570
eco_06, 7a77a1d         slice  detail route  -         -           -       -         212     -
======================  =====  ============  ========  ==========  ======  ========  ======  ==========

The rows marked "own paths" hold the slice views to their budgets, so they
give the top's own logic alone; their area is the top's standard cells.
The row "top_02, flow_05 again" is the placed top of flow_05 timed with the
views of the routed slice of flow_06, against which the top_02 rows were
placed. The loop_03, top_02, loop_04, top_03 and top_04 rows are of the
RTL and flow after the freeze (commits 406450b to 3cc2934 and the flow of
loop_04), which have not been routed. The loop_04, top_03 and top_04 rows
report placed timing in the functional mode. The RTL of the top_04 rows
fb6f63a and 3cc2934 was reverted after placement. The make_01 row is the
chain that its record rebuilt under make at commit 38a0f1b, to global
placement and the scan chains, which report no slack. The eco_01 row is of
the ECO revision's RTL, run on the bench, mutants and coverage only. The
top_06 rows run the tree stage alone on the placed top of the top_03 rows:
the stock tree without hold repair, and the project's own tree with hold
repair (commits 19aaefa and 1062375). The flow_07 rows are the slice's
pass by make at commit 6f70fed, from synthesis to the extracted route. The loop_05 rows are of the
slice's grant pick fields and mapping (commits c100158 to 6910153), placed
only; the B row is of a change that was not kept, and the C row is of the
RTL of 614f9ee with the mapping of 9d7abf0. The eco_02 row is the ECO
layout stage on the routed slice of flow_07, stopped after the second pass
of the route of the touched nets; its loop slack on placement estimates is
in its record.

The eco_03 row is the ECO route of the touched nets in place on the routed
slice of flow_10 after its first pass, where the route was stopped.

The top_07 rows are placed databases of the top of commit 517f458 on the
floorplan of its record; their overflow is of a global route of the placed
database without the tree. The first of them is the placed top of flow_05
routed the same way.

The flow_08 rows are the slice's pass by make at commit 517f458, whose
detailed route was stopped in pass 8 (the count is that of pass 7), and the
routability-driven placement of commit f5fddf9, stopped after the tree,
and two measurements outside the required outline or by hand: the core at
0.50 (commit aa5b71e, withdrawn), and the placement of 517f458 routed at an
adjustment of 0.25, whose detailed route ended without violations. The
top_08 rows are the placed top of top_07 run C taken through the tree and
global-route stages by hand, on the same approximate slice views.

The flow_09 and flow_10 rows are the slice's passes by make at the
current RTL and the required outline. Their detail-route rows give the
sign-off's extracted setup at SS and hold at FF, and the detailed router's
violations after its last pass (20 and 30). The flow_10 pass ran from
synthesis on an empty build folder, and its stages from the threshold
swaps on at commit 5253f2e. The loop_06 rows are of a change on a branch,
not merged, built by make at four threads.

The top_09 rows are the top built by make on the views of the routed slice
of flow_10, with rows in the middle channel (A) and without them (B). Their
placement row gives the placement stage's repair, and the row "unrepaired" the global route before its repair. The flow_11 rows are the
repair stage on the routed slice of flow_10: the slack and hold after its
repairs, on extracted parasitics for unchanged nets and estimates for the
changed ones, and the violations of its detailed route after the last pass
that had ended when the record was written.

The top_10 rows are the tree and global-route stages of the top run by
hand from the placed database of top_09 B, with clock hubs alone (C) and
with the banks hung after the branch balance as well (D).
The flow_12 row is the route of the route repair that routes every net
again, after pass 18 of 30; the route stopped in pass 23 with 799.

The top_11 rows are the top's stages run by hand with the wire model of
the long nets' layers and placement repair without a length limit (E, F)
and with critical nets routed by wire resistance (G). Run E placed run
top_10 D's global placement, run F placed from global placement on and
stopped in the tree stage's hold repair, and run G routed run E's tree.
The rows "F, split gates" are run F's placement with the split clock gates
of branch top-gate-split, by hand through the tree and the global route.
Their placement rows are timed on the kit's wire model, their tree row on
the top's.

The flow_13 rows are the slice with its global placement driven by routing
demand as well as timing, built by make at eight threads; its detail-route
row is the threshold-swap stage on the extracted route, and its violations
are those of the first detailed route.

The top_12 rows are the top on the slice views of flow_14, placed by make
with the wire model of M4 to M7 and repair without a length limit. The
"median cut" row is the tree stage before its hold repair, which stopped
(RSZ-0060); the other tree and global-route rows ran by hand with the
gates split at the widest gap.

The flow_14 row is the same slice built by make from an empty build folder
at eight threads, its stages equal to flow_13's up to the threshold swaps,
with the final stage on the swaps' database; its figures are the sign-off
run's at SS, and hold is the worst over the corners. The "route repair" row
is its final stage on the route repair's database (section 6 of its
record), whose DRC column counts the router's one violation.

The flow_15 row is the same slice built again by make from an empty build
folder on another machine, with the sign-off run's figures as in the
flow_14 row.

The top_14 rows are the top on the current RTL and the slice views of
flow_15. The 60bd9c6 rows ran by make; the "row feeds" rows are the tree
stage and global route run by hand on the same placement with the clock
feeds along the rows (5c9de01); the "buffer, clone" row adds buffering and
cloning to the global-route stage's setup step.

The top_15 rows are the top built by make at 3659cc0 from its tree stage
on: the global route, and the detailed route with the final stage's
extracted figures after the threshold swaps, whose DRC column counts the
router's violations. The eco_06 row is the ECO slice's route by make on the
mended splice, stopped after pass 15, with the router's count then.

The loop_07 rows are the slice with four copies of the queue flags,
placed by make at seven threads from synthesis (``make THREADS=7
slice-place``), with a grant select per copy (4f1ee71) and one select per
flag (a9ed364). The loop_08 rows are the flag copies merged with the
insert post rules by lookup (0e71bdf) and the insert rows alone (c85ef71),
built by make at eight threads; neither branch is merged.

The top_13 rows are the top's global-route stage run again by hand on the
tree stage of top_12, with setup sizing after the slew repair, at the end
of its incremental route and after the whole design was routed again.

2. Records
==========

The records are listed in the following table.

=============================================  =================================================================
Record                                         Subject
=============================================  =================================================================
``synth_01_group_count.rst``                   cell count at G = 12 to 24 and the choice of G
``loop_01_parallel_picks.rst``                 parallel group picks, decoded cross-core order
``loop_02_deferred_queue_state.rst``           queue state stored without the current grant
``flow_01_first_placement.rst``                first placement of both levels, floorplan checks
``flow_02_setup_repair.rst``                   setup repair in the placement stage
``flow_03_top_repair.rst``                     the top with setup repair and new slice views
``flow_04_clock_tree_route.rst``               clock trees of both levels, the top's first global route
``top_01_placed_paths.rst``                    the top's own paths at placement
``bench_01_mutants.rst``                       mutant runs and the tests that answered survivors
``bench_02_review_cases.rst``                  cases of the second review, the free set
``flow_05_full_pass.rst``                      first full pass of both levels on the frozen RTL
``bench_03_slice_mutants.rst``                 mutants of the slice and the phases that answered them
``flow_06_route_over_slices.rst``              the top's route over the slices, hold before setup at the slice
``loop_03_mapping_link_buffer.rst``            mapping rounds, link buffer shift and grant select in the slice
``top_02_placement.rst``                       the top's placement across the cluster, steering by strip, chains
``bench_04_steering_mutant.rst``               a steering copy's level comparator, the latency run's third phase
``loop_04_held_post_repair_rounds.rst``        held link post, offers from both outcomes, timing repair rounds
``top_03_strip_regions.rst``                   placement regions for the strips' steering and ports
``make_01_content_stamps.rst``                 stage reruns by the content of their inputs, hand-off and sign-off
``eco_01_refused_core.rst``                    refused-core override of the ECO revision, both revisions' benches
``top_04_write_stage.rst``                     write stage between the write queues and the banks
``top_06_clock_tree.rst``                      the top's own clock tree, branch balance, hold repair at the top
``flow_07_slice_make_pass.rst``                slice pass by make, scan links by leaf, hold margin, memory clock leaves
``loop_05_pick_fields_mapping.rst``            per-core pick fields, pickers mapped in context, refill bit
``bench_05_review_findings.rst``               lockup crossings, the latch allow list, the staged take at reset
``eco_02_layout_stage.rst``                    ECO splice at the proved winner nets, equivalence, route of touched nets
``top_07_floorplan_demand.rst``                top strips and end blocks from routing demand, port groups
``flow_08_slice_route_band.rst``               slice pass of the pick fields, wire model scaled, route band not done
``top_08_tree_route_trial.rst``                top tree and global route on the derived floorplan, on approximate views
``flow_09_graded_route.rst``                   slice route with layer grading, critical nets first, full reroute after repair
``flow_10_slice_patches.rst``                  router's patches kept through the swaps, route to pass 30, route repair and ECO route trials
``loop_06_insert_lookup.rst``                  insert lookups and the offer copy, placed and globally routed, not merged
``top_09_routed_slice_views.rst``              the top by make on the routed slice's views, middle channel without rows
``flow_11_route_repair.rst``                   repair on the routed slice with the wires and guides of unchanged nets kept
``top_10_clock_hubs.rst``                      clock hubs fed by repeater chains, banks after the balance, paths that miss
``flow_12_route_again.rst``                    route repair with every net routed again within kept guides, the crowded area
``eco_03_route_in_place.rst``                  ECO route in place, global route's rip-up, violations against kept wires
``top_11_steering.rst``                        steering paths, repeaters piled at the slices, wire model, routed layers
``flow_13_spread_placement.rst``               slice placement spread by routing demand, first route clean after pass 16
``flow_14_empty_build.rst``                    slice by make from an empty build, final on the swaps, sign-off, second global route
``top_12_split_gates.rst``                     top on the slice of flow 14, split clock gates, wire model, tree and global route
``top_13_route_sizing.rst``                    setup sizing in the top's global-route stage, incremental route kept
``loop_07_flag_copies.rst``                    copies of the queue flags for four cores each, placed, not merged
``loop_08_insert_rows.rst``                    insert post rules by lookup with the flag copies, to the tree stage, not merged
``eco_04_one_global_route.rst``                ECO slice routed on one global route, clone merge, timing and equivalence
``bench_06_group_count_and_apb_answer.rst``    slices at the top's group count, the APB answer through a core reset
``flow_15_new_machine.rst``                    the slice of flow 14 rebuilt by make on a new machine, equal at every stage
``top_14_hub_feeds.rst``                       the top by make on the changed register file, clock feeds along the rows
``eco_05_route_again.rst``                     ECO slice by make on the slice of flow 15, same route counts, stopped
``eco_06_pick_valid.rst``                      pick-valid bits from the grant register, spliced slice simulated, route stopped
``top_15_routed.rst``                          the top on the current RTL routed clean, streamed and signed off by make
=============================================  =================================================================
