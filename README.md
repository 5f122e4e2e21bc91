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

*Routed block after `make eco` in run `signoff_r9` (runs/runs.rst): the
twelve macros in four rows with the two logic bands between them, cells
coloured by unit and fill in grey (made by `make layout-image`,
`scripts/placement_image.py`).*

## Status

The block is **signed off** on the layout of commit 476660f. Run
`signoff_r9` was one `make signoff NUM_CORES=12 RECORD=1` from a clean
clone of that commit with an empty build folder. It gave **SIGNOFF PASS**
(29 checks passed; frozen, rebuilt, levels, faults and record not
applicable, record because the run wrote its figures to
`runs/signoff.csv`), and every own check passed: four-state, scan shift
through 8 chains of 1,015 flip-flops, BIST from the TAP on the routed
netlist with the stuck bit caught, floorplan check, clock check, hand-off
views and IR maps (`runs/signoff_r9.rst`). That layout has the second
power grid (Metal1 to TopMetal1 stacks of eight via columns, a Metal5 and
TopMetal1 ring in the die margin), the trimmed test-clock chains, hold
repaired to a margin, the power window at the virus load, and the eco
stage's antenna step and capacitance margin.

Hand-off margins beyond sign-off are met on that layout: setup in `func`
at the slow corner is +0.218 ns (+0.15 ns asked for), and hold is
+0.065 ns at the fast corner in both modes (+0.010 ns asked for).

**Release 1.1** is that layout. After `signoff_r9`, `signoff run
signoff/mozarkite_xic.toml --release` on the same build folder, with the
checkout at commit 38ac269 (476660f plus records, an option of
`scripts/ir_hotspots.py`, the run's
`runs/signoff.csv` and `signoff/pending`), gave SIGNOFF PASS with 30
checks passed and the record compared (run `release_1_1`,
`runs/release_1_1.rst`). Release 1.0 was the earlier layout of commit
246376b (run `signoff_r4`, `runs/release_1_0.rst`).

One item stays open in `tb/pending` (until release 1.1 `signoff/pending`): the virus IR hot spots. They
were lowered but not cleared after three attempts (`runs/ir_virus.rst`).
Sign-off's worst drop is 6.61 mV on VDD and 6.17 mV on VSS (8.63 and
9.30 mV on the layout of `signoff_r4`), 1.27 and 1.30 mV above the mean
drop (2.39 and 2.74 mV before), and the drop meets its limits with margin
(0.55% against 1.6%; own maps 0.70% and 0.65% at 1.25 times the virus
power, against 2%). The state read repeaters above row B still draw 30
times the mean power in one 50 um tile, and that tile and the north port
buffers at the west channel's mouth stand 0.3 to 0.75 mV above the tiles
north and south of them (about twice that before). Spreading those
repeaters is the change not yet tried.

Earlier full runs of the second grid failed, each on a cause now fixed
(`runs/signoff_r6.rst`, `runs/signoff_r8.rst`): antenna violations of
long Metal2 nets in `make eco` (`signoff_r5`), one pin at 300.1 fF
against 300 fF (`signoff_r6`), and two nets split in the extraction at
the vias of their wire diodes (`signoff_r8`).

CI (`.ci/run`) passed from a clean clone of commit 38ac269 with an empty
HOME: 5 steps in 10.5 minutes, beside the release run (`runs/ci.rst`).
CI does not run the clock tree or any stage after it.

## Targets and results

Figures come from run `signoff_r9` (`runs/signoff_r9.rst`, commit
476660f) unless the row names another run. Each run is recorded in `runs/`.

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
flip-flops all have a reset pin, so each flip-flop without a reset takes
a tie cell, and scan, the clock tree, repair and hold add the rest of the
placed cells.

Open besides the IR hot spots:

* fanout: in the eco stage OpenSTA reports some drivers over the kit's
  limit of 8 (up to 14 on `u_mbist/place19476/X`), where sign-off's
  electrical check counts 5 on the same pin and passes; sign-off does not
  count antenna diodes as fanout, and which pins make up the difference
  was not traced;
* the virus power is computed from activity without cell delays, so
  glitch power is left out (a note of the power check).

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
| `python3 scripts/integration_figures.py BUILD` | every run figure that the integration notes quote, from a build folder |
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
in `runs/`. `doc/integration.rst` and `doc/floorplan.rst` describe the
layout of release 1.1 (run `signoff_r9`), and `make check-docs BUILD=...`
compares the run figures that they quote with a build folder
(`runs/docs_check.rst`).
