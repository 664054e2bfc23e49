# Tropicbird-SCHED

Tropicbird-SCHED is a weighted-group event scheduler with core affinity masks
for a 16-core DPU, built in ASAP7 at 1.0 GHz. Events of 128 bits wait in
queues by group and priority, and each core pulls work from the groups that
its mask allows, with deficit round robin between the groups of one
priority. The top level `sched_top` holds two enqueue ports, a 2,048-event
descriptor store in eight 256x128 SRAMs, steering of 16 pull ports, the
return path and an APB register file, and places the hardened partition
`sched_slice` four times. Each slice owns 12 groups (48 queues), 512 event
handles and the one-cycle grant loop.

![Routed slice](runs/slice_route.png)

The picture shows the routed slice of `runs/flow_05_full_pass.rst`, with its
two linked-list arrays and two deficit register files at the south-east
corner, which is the inner corner of the top's cluster. The placed top is in
`runs/top_place.png`.

## Status

The RTL is frozen at commit dfd2b43 (specification, section 11). Both levels
have been built from it through the first full pass of the flow
(`runs/flow_05_full_pass.rst`). The slice is routed with 19,967 router
violations and streamed to GDS, and its placement, macro, grid and antenna
checks pass in `signoff run --only`. The top stops at global route. Neither
level has had a whole `signoff` run yet, and nothing is signed off. Setup misses its target by hundreds of ps after the clock tree at both
levels, the top's global route overflows over the slice cluster, and its
tree is not balanced. Every open item stands in `signoff/pending` with its
figure and cause.

The following table gives each target of the specification against the
latest measured figure and the run that made it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained enqueues | >= 1990 per kcycle | 2000 | testbench `+test=sustained`, `signoff run --only bench` |
| Sustained grants | >= 1990 per kcycle | 2000 | testbench `+test=sustained` |
| Backlog grants | >= 3980 per kcycle | 4000 | testbench `+test=backlog`, `runs/bench_02_review_cases.rst` |
| Backlog grants, handles in one linked-list array | >= 3990 per kcycle | 4000 | testbench `+test=backlog`, `runs/bench_02_review_cases.rst` |
| Pull latency without contention | <= 8 cycles | 6 | testbench `+test=latency` |
| Grant trace against the model | identical | identical in all 8 trace runs | testbench, every trace run |
| Mutants caught | 85% of 30, 70% of 20 | top 93%, 90%; slice 93%, 100% | `runs/bench_03_slice_mutants.rst` |
| Coverage of lines and branches | >= 90% | 99.6%, 99.5% | `signoff run --only coverage` at the top, in CI |
| Slice cells | about 27,000 | 59,936 after synthesis (G = 12) | `runs/bench_02_review_cases.rst` |
| Slice placed setup slack, SS | no worse than -50 ps | -217.0 ps | `runs/flow_05_full_pass.rst` |
| Grant-loop slack kept for the change | >= 40 ps | -166.0 ps at placement | `scripts/check_loop_slack.tcl`, `runs/flow_05_full_pass.rst` |
| Top placed setup slack, SS | no worse than -50 ps | -418.6 ps | `runs/flow_05_full_pass.rst` |
| Slice setup and hold after the tree | met | -733.9 ps setup, +12.6 ps hold | `runs/flow_05_full_pass.rst` |
| Slice utilization at the start | 56% | 55.9% | floorplan check, `runs/flow_05_full_pass.rst` |
| Top aspect ratio | about 1.5:1 | 1.48:1 | floorplan check, `runs/flow_05_full_pass.rst` |
| Channels between slices | <= 10 um | 9.60 and 9.62 um | floorplan check, `runs/flow_05_full_pass.rst` |
| Each slice's banks on its side | yes | yes | floorplan check, `runs/flow_05_full_pass.rst` |
| SLVT share | <= 28% of cells | 22.3% slice, 9.0% top, after the tree | `scripts/check_vt_mix.py`, `runs/flow_05_full_pass.rst` |
| Clock skew after the tree, SS | reported | 63.7 ps slice, 1,230.5 ps top | `scripts/check_clock_tree.tcl`, `runs/flow_05_full_pass.rst` |
| Global-route overflow | none | 1,453 slice, 76,224 top | `runs/flow_05_full_pass.rst` |
| Slice detailed-route violations | none | 19,967 after pass 3 | `runs/flow_05_full_pass.rst` |
| Slice setup and hold, extracted, SS | met | -1,092.7 ps setup, +8.4 ps hold | final stage, `runs/flow_05_full_pass.rst` |
| Slice placement, macros, grid, antenna | every limit | pass | `signoff run --only`, `runs/flow_05_full_pass.rst` |
| Slice DRC, LVS, IR drop, power | every limit | not run yet | `signoff/pending` |
| Top routing, DRC, LVS, IR drop, timing | every limit | not run: no routed top | `signoff/pending` |

The figures on placement and after the tree rest on typical-only views of
the memory macros, so they are estimates. The top's figures rest on interim
slice views written before the slice was routed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, constraints, verification plan, design review |
| `rtl/` | SystemVerilog of both levels, one module per file, with the SRAM, clock gate and synchronizer wrappers |
| `macros/` | behavioural model of `fakeregfile_128x64` with the macro's pins |
| `model/` | cycle-accurate reference model and the generator of the test cases |
| `tb/` | self-checking top-level testbench |
| `tests/` | generated cases, the slice parameter check, bad inputs of the project's own checks |
| `constraints/` | SDC of each level and mode |
| `flow/` | OpenROAD and Yosys stages, with Python on OpenDB for floorplan and scan |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the specification's limits and the open items |
| `runs/` | table of the runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
and Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout,
GNU make and Python 3.11 with the packages in `requirements.txt`. The ASAP7
platform is read from `$FLOW_HOME/platforms/asap7`.

## Use

The test command, which CI runs at every landing:

    make -j 3 --output-sync=target test

It runs the model's own tests, checks that the generated cases are current,
runs `signoff run --only lock,design,bench,mutants,coverage` at the top and
`--only lock,design,bench,mutants` at the slice, and the slice parameter check. It
takes the slice through global placement and chain stitching, which fail on
an unconstrained endpoint, a constraint that matches nothing, a macro out of
place or an unconnected supply, then runs the floorplan check and its bad
input, the bad inputs of the Vt mix, start utilization and four-state
checks, and `signoff run --early` on the slice's placed database and the
top's synthesized netlist.

The flow, stage by stage:

    make slice-synth slice-floorplan slice-pdn slice-place
    make slice-cts slice-route slice-final slice-gds
    make top-synth top-floorplan top-pdn top-place
    make top-cts top-route top-final top-gds

The slice's views for the top (LEF abstract and Liberty at SS, TT and FF)
are written from the routed slice with its extracted parasitics, so the top's
stages follow the slice's. `make handoff` collects each level's GDS, LEF,
Liberty, netlists, SPEF, constraints and pin order in build/handoff/, and
`make signoff` builds both levels to GDS and runs the sign-off command on
each, then the project's own checks.

The project's own checks (Vt mix, floorplan, grant-loop slack, clock tree,
flat timing, scan shift and four-state run) on the final databases, and
their bad inputs:

    make -k own-checks
    make checks-bad

The testbench alone:

    bash tb/run.sh [RUN ...]

The reference model and its cases:

    python3 model/gen_cases.py
