# Mozarkite-XIC

Mozarkite-XIC is the X-ray image correction block of a fluoroscopy
detector processor. It takes the raw 16-bit pixels of a flat panel read
out binned at 1536 x 1536, one per 115 MHz pixel clock, and corrects them
on the fly: offset and gain, lag removal as a sum of recursive
exponential terms, defect interpolation over a 3 x 3 neighbourhood, and a
motion-adaptive recursive temporal filter. Per-pixel calibration and
history arrive from DRAM as 128-bit state records, and updated lag states
and filtered pixels return on an 80-bit write-back stream. Configuration
comes over the chip's register ring. The block is one flat level in IHP
SG13G2 with twelve 512x64 single-port SRAM macros, memory BIST and full
scan.

![routed layout](doc/images/layout.png)

*Routed block after `make eco` in run `signoff_r9`, release 1.1
(runs/runs.rst): the twelve macros in four rows with the two logic bands
between them, cells coloured by unit and fill in grey (made by `make
layout-image`, `scripts/placement_image.py`). The release 1.2 candidate
of run `signoff_r10` is `doc/images/layout_r10.png`.*

## Status

The figures in this section are those of the run records at commit
cc9138c, and each names its run.

**Release 1.1 is the signed-off layout**, that of commit 476660f. Run
`signoff_r9` was one `make signoff NUM_CORES=12 RECORD=1` from a clean
clone of that commit with an empty build folder. It gave **SIGNOFF PASS**
(29 checks passed; frozen, rebuilt, levels, faults and record not
applicable), and every own check passed: four-state, scan shift through 8
chains of 1,015 flip-flops, BIST from the TAP on the routed netlist with
the stuck bit caught, floorplan check, clock check, hand-off views and IR
maps (`runs/signoff_r9.rst`). `signoff run signoff/mozarkite_xic.toml
--release` on the same build folder, with the checkout at commit 38ac269
(476660f plus records), gave SIGNOFF PASS with 30 checks passed and the
record compared (run `release_1_1`, `runs/release_1_1.rst`). Commit
476660f still builds that layout, and 38ac269 holds its record. Release
1.0 was the layout of commit 246376b (run `signoff_r4`,
`runs/release_1_0.rst`).

**Release 1.2 is not signed off yet.** Its flow recovers clock-tree power
and tie-cell area at the same outline, RTL and targets: the tree is sized
by level (`sg13g2_buf_4` leaves, `sg13g2_buf_8` trunks), each tie cell
serves up to eight pins within 30 um, data drivers over 0.75 ns at the
slow corner are swapped up ahead of timing repair, and the goals
`clock_power_mw` at most 20.7 and `power_mw` at most 151 stand in
`signoff/mozarkite_xic.toml`. Its first full run, `signoff_r10` (clean
`make signoff NUM_CORES=12 RECORD=1` of commit a48cf68, 210 minutes),
gave **SIGNOFF FAIL** with 28 checks passed, on one macro pin's slew at
the fast corner (`A_BIST_MEN` of `u_state_lo_1`, 0.391 ns against
0.38 ns, behind a `sg13g2_buf_16` whose wire crosses 400 um of macro
rows). Every other check, the goals and every own check passed
(`runs/signoff_r10.rst`). The eco stage now gives such a pin a buffer of
its own (commit 55419b4). Run `eco_trial_r10` ran that eco stage on a
copy of `signoff_r10`'s database, and sign-off's electrical, slack and
antenna checks then passed (setup +0.153 ns, hold +0.038 ns;
`runs/eco_trial_r10.rst`); the other checks were not run on it. A clean
`make signoff` of a commit that carries 55419b4, the release run and the
documents brought to that run are the next steps.

| Figure | Release 1.1 (`signoff_r9`) | Candidate (`signoff_r10`) |
|---|---|---|
| `power_mw` over the virus window | 163.3 mW | 145.7 mW (goal at most 151) |
| `clock_power_mw` | 34.5 mW | 17.5 mW (goal at most 20.7) |
| Clock buffers, clock nets (`runs/power_groups_r10.rst`) | 22.43, 12.10 mW | 7.83, 9.65 mW |
| Placed cells | 59,228 | 52,255 (6,973 fewer) |
| Tie cells | 8,697 | 1,777 |
| Standard-cell area | 1.038 mm2 | 0.945 mm2 |
| Utilization, detailed placement and routed | 53.2%, 55.4% | 52.2%, 53.5% (rule 53%, floor 51%) |
| Setup, `func` slow; hand-off asks +0.15 ns | +0.218 ns | +0.153 ns |
| Hold, fast, both modes; hand-off asks +0.010 ns | +0.065 ns | +0.038 ns |
| Clock insertion, skew (own clock check) | 2.345, 0.298 ns | 2.579, 0.429 ns |
| Macro clock pins against the flip-flops | -0.080 to +0.035 ns | -0.163 to +0.054 ns |
| Clock slew, typical | 61.8 ps | 74.5 ps |
| Sign-off IR drop | 6.61 mV (0.55%) | 6.12 mV (0.51%) |
| Glitch power, estimate (`runs/glitch_power_r9.rst`, `runs/glitch_power_r10.rst`) | 5.95 mW, 3.5% of 169.5 mW | 6.15 mW, 4.0% of 152.0 mW |

`doc/integration.rst` and the *Power grid* section of `doc/floorplan.rst`
describe release 1.1 (run `signoff_r9`), and `make check-docs` passes on
that run's build folder. The outline, clock and
tie-cell parts of `doc/floorplan.rst` describe the release 1.2 flow.

One item stays open in `tb/pending` (until release 1.1
`signoff/pending`): the virus IR hot spots. They were lowered but not
cleared after three attempts (`runs/ir_virus.rst`). On the layout of
`signoff_r10` the state read repeaters above row B (one 50 um tile at 41
times the mean power) stand 0.64 to 0.65 mV above the tiles north and
south of them on VDD, and the north port buffers of the west channel's
mouth 0.76 to 0.93 mV on VSS, while the drop meets its limits with margin
(0.51% against 1.6%; own maps 0.64% and 0.61% at 1.25 times, against
2%). Spreading those repeaters is the change not yet tried.

Other open or weak points:

* the setup margin of `signoff_r10` is 3 ps over the hand-off's +0.15 ns,
  on a path in `u_motion_detect`; a rerun may land on either side;
* the clock check on the global-route database, with placement
  parasitics, read 3.059 ns of insertion and one macro 0.214 ns early for
  the tree of `signoff_r10`, over the limits, where the extracted figures
  are 2.579 ns and 0.163 ns; the estimate is pessimistic by about 0.5 ns
  on both trees;
* the launch-clock lateness of the lag settings registers through their
  clock gate was not measured again on the new tree;
* glitch power is left out of sign-off's power figure (its activity has no
  cell delays); the own timed simulation estimates it at 6.15 mW on
  `signoff_r10`, which would put the virus power at about 152 mW, above
  the 151 mW goal that sign-off judges without it.

Fanout: in the eco stage OpenSTA counted up to 14 loads on
`u_mbist/place19476/X` against the kit's 8, where sign-off counts 5. The
other nine are antenna diodes, whose input OpenSTA counts as fanout and
sign-off does not (`runs/fanout_count.rst`). The eco stage now counts
fanout without them.

CI (`.ci/run`) passed from a clean clone of commit cb1b96b with an empty
HOME: 5 steps in 11.5 minutes (`runs/ci.rst`). CI does not run the clock
tree or any stage after it.

## Targets and results

Figures come from run `signoff_r9` (`runs/signoff_r9.rst`, commit
476660f), the layout of release 1.1, unless the row names another run.
The table above gives the release 1.2 candidate beside them. Each run is
recorded in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 1 pixel per clock | 1.0000 | `signoff_r9`, bench `workload` |
| Latency | 2 lines + 32 = 3,776 clocks | 3,772 clocks | `signoff_r9`, bench `workload` |
| Setup, slow corner (`func`, `shift`) | 8.69 ns, 0.26 ns uncertainty, 5% OCV; hand-off asks +0.15 ns | +0.218 ns, +12.81 ns | `signoff_r9`, extracted |
| Setup, fast corner (`func`, `shift`) | | +2.62 ns, +17.30 ns | `signoff_r9` |
| Hold, slow and fast (`func`, `shift`) | 0.05 ns uncertainty; hand-off asks +0.010 ns | +0.207 ns slow, +0.065 ns fast in both modes | `signoff_r9` |
| Clock insertion | 3.0 ns | 2.345 ns worst (`tck` in `shift`, slow) | `make clock-check` in `signoff_r9` |
| Clock skew | 0.6 ns | 0.298 ns worst (`pix_clk` in `func` and `tck` in `shift`, slow) | same run |
| Macro clock offset | at most 0.2 ns early | 0.080 ns early to 0.035 ns late | same run |
| Port register skew | signoff's port bars | 0.174 ns | `signoff_r9`, `clocks` |
| Clock slew | 150 ps at typical | 61.8 ps | `signoff_r9`, `clocks` |
| Utilization | 53% at placement | 52.9% after global placement, 53.2% after detailed placement, 55.4% routed | `make check-floorplan` and `placement` in `signoff_r9` |
| Outline | at most 5,231,000 um2, 1.5:1, long side north | die 2,800.98 x 1,867.32 um (5,230,326 um2) | `signoff_r9`, `goals` |
| Cells | about 31,000 | 43,805 synthesized (40,694 logic cells, 8,154 flip-flops; per unit in `runs/unit_size.rst`), 59,228 placed | `signoff_r9` |
| Power at the virus window | | 163.3 mW | `signoff_r9`, `power` |
| Static IR drop | 1.6% at virus power | 0.55% worst (VDD, 6.61 mV) | `signoff_r9`, `ir` |
| Static IR drop, own maps | 2% at 1.25 x virus power | 0.70% VDD, 0.65% VSS (`doc/images/ir_VDD.png`, `ir_VSS.png`; before the first grid change `ir_before_*.png`, second grid on a copy `ir_grid2_*.png`, run `signoff_r6` `ir_r6_*.png`) | `make ir-maps` in `signoff_r9` |
| Electrical | Liberty and SDC limits | met; worst slew 0.586 ns against 0.595 ns (`A_DIN[41]` of `u_motion_2`, slow), worst load 290.5 fF against 300 fF | `signoff_r9` |
| Routing | no violation | 0 router violations, 0 opens, 0 shorts | `signoff_r9` |
| DRC | clean | 0 markers outside the macros (density not checked) | `signoff_r9` |
| LVS | clean | clean, macros as black boxes | `signoff_r9` |
| Scan | 8 balanced chains | 8 chains of 1,015 flip-flops, shifted through on the routed netlist | `make scan-shift` in `signoff_r9` |
| Memory BIST | all 12 macros from the TAP | passes on the routed netlist; a stuck bit is caught | `make bist-netlist` in `signoff_r9` |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | 19 views, every net annotated, 6 Liberty models within 20 ps of the block at every port | `make views` in `signoff_r9` |

The cell count is well above the planned 31,000. With two lag terms, the
fewest the specification allows, synthesis gives 43,805 cells (8,154
flip-flops); `runs/unit_size.rst` lists them by unit. The kit's
flip-flops all have a reset pin, so the flip-flops without a reset need
tie cells (one each up to release 1.1, one for up to eight pins in the
release 1.2 flow), and scan, the clock tree, repair and hold add the rest
of the placed cells.

## RTL freeze

The RTL is frozen at commit 765b246. From there on an RTL change needs a
reason from a report, a review or a failing test, and the change and its
reason go in the commit message.

## Tools

The project needs the `signoff` command installed on the machine. Its
verdict is the project's sign-off, and only SIGNOFF PASS counts as signed
off. The flow uses OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with its
built-in `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and
the IHP SG13G2 kit in `$PDK_ROOT`.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: bench, coverage and mutants through `signoff`, model tests, flow through placement with its checks, early sign-off and the floorplan check |
| `make bench` | `signoff run --only lock,design,bench` |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make global-route`, `make route`, `make final`, `make eco` | the flow stages; `make eco` renames the clock nets, trims the test clock's delay chains, then swaps overloaded drivers and repairs setup and hold on the routed block in each mode, and writes the layout that sign-off reads |
| `make signoff` | the whole level from a clean checkout: flow, `signoff run` (`RECORD=1` writes `runs/signoff.csv`), every own check and the hand-off views |
| `make views`, `make ir-maps`, `make ir-hotspots`, `make layout-image`, `make unit-table` | hand-off views, IR maps at 1.25 x virus power and their worst tiles, layout picture, cells per unit |
| `python3 scripts/integration_figures.py BUILD`, `make check-docs BUILD=...` | every run figure that the hand-off documents quote, from a build folder, and their comparison with the documents |
| `make power-groups BUILD=...`, `make clock-power ODB=...`, `make glitch-power BUILD=...` | power over the virus window by group, an estimate of the clock tree's power on a stage's database, and the glitch share from a timed gate-level simulation (an estimate) |
| `scripts/ir_regrid.tcl` | the grid of a routed database rebuilt from another grid script, for IR maps of a grid change |
| `make check-floorplan`, `make early` | floorplan targets and early sign-off on the placed database |
| `make four-state`, `make scan-shift`, `make bist-netlist`, `make clock-check` | the project's own checks |
| `python3 -m pytest -q tests` | reference model tests |

`build/` holds every result and may be a link to a cache folder. Every
result is rebuilt from the committed files.

## Documents

`doc/specification.rst` (function, formats, pipeline, resets, memories),
`doc/floorplan.rst`, `doc/integration.rst`, `doc/verification.rst`,
`doc/interface.rst` (ports, registers, transfers), `doc/structure.rst`
(modules), `doc/design_review.rst`, `doc/model.rst`, and the run records
in `runs/`. `doc/integration.rst` and the *Power grid* section of
`doc/floorplan.rst` describe the layout of release 1.1 (run
`signoff_r9`), and `make check-docs BUILD=...` compares the run figures
that they quote with a build folder (`runs/docs_check.rst`). The outline,
clock-tree and tie-cell parts of `doc/floorplan.rst` describe the release
1.2 flow.
