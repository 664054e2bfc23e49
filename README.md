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

![Placed top level](runs/top_place.png)

The picture shows the placed top level of run `top_place_01`
(`runs/flow_01_first_placement.rst`).

## Status

This is the trial netlist: the specification, the reference model, the full
RTL at G = 12, the testbench, the constraints by mode and the flow through
placement at both levels. It is not signed off. Nothing is routed yet, and
the placed setup slack of the slice's grant loop is still far from the
target, so every layout and timing check of `signoff` is open
(`signoff/pending`).

The following table gives each target of the specification against the
latest measured figure and the run that made it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained enqueues | >= 1990 per kcycle | 2000 | testbench `+test=sustained`, `signoff run --only bench` |
| Sustained grants | >= 1990 per kcycle | 2000 | testbench `+test=sustained` |
| Backlog grants | >= 3980 per kcycle | 3997 | testbench `+test=backlog` |
| Pull latency without contention | <= 8 cycles | 6 | testbench `+test=latency` |
| Grant trace against the model | identical | identical, 12 runs | testbench, every trace run |
| Slice cells | about 27,000 | 57,229 after synthesis (G = 12) | `runs/loop_01_parallel_picks.rst` |
| Slice placed setup slack, SS | no worse than -50 ps | -629 ps (loop -488 ps) | `runs/loop_01_parallel_picks.rst` |
| Top placed setup slack, SS | no worse than -50 ps | -1059 ps, through the slice views | `runs/flow_01_first_placement.rst` |
| Loop slack kept for the change | >= 40 ps | not met | `runs/loop_01_parallel_picks.rst` |
| Mutants caught | 85% of 30, 70% of 20 | 80%, control passed | `runs/bench_01_mutants.rst` |
| Slice utilization at the start | 56% | see run | `runs/flow_01_first_placement.rst` |
| Top aspect ratio, channels | about 1.5:1, <= 10 um | see run | `runs/flow_01_first_placement.rst` |
| Routing, DRC, LVS, IR drop, hold | every limit | not run | `signoff/pending` |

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
runs `signoff run --only lock,design,bench,mutants` at the top and
`--only lock,design,bench` at the slice, and the slice parameter check. It
takes the slice through global placement and chain stitching, which fail on
an unconstrained endpoint, a constraint that matches nothing, a macro out of
place or an unconnected supply, then runs the floorplan check and its bad
input, and `signoff run --early` on the slice's placed database and the
top's synthesized netlist.

The flow, stage by stage:

    make slice-synth slice-floorplan slice-pdn slice-place slice-views
    make top-synth top-floorplan top-pdn top-place

The testbench alone:

    bash tb/run.sh [RUN ...]

The reference model and its cases:

    python3 model/gen_cases.py
