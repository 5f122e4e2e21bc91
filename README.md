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

*Routed block after `make eco` in run `signoff_r4` (runs/runs.rst): the
twelve macros in four rows with the two logic bands between them, cells
coloured by unit and fill in grey.*

## Status

The block is **signed off** on the layout of commit 246376b. Run
`signoff_r4` was one `make signoff NUM_CORES=8 RECORD=1` from a clean
clone of that commit with an empty build folder. It gave **SIGNOFF PASS**
(29 checks passed; frozen, rebuilt, levels, faults and record not
applicable, record because the run wrote its figures to
`runs/signoff.csv`), and every own check passed: four-state, scan shift
through 8 chains of 1,015 flip-flops, BIST from the TAP on the routed
netlist with the stuck bit caught, floorplan check, clock check, hand-off
views and IR maps (`runs/signoff_r4.rst`).

**Release 1.0** is that layout. After `signoff_r4`, `signoff run
signoff/mozarkite_xic.toml --release` on the same build folder, with the
checkout at commit e036529 (246376b plus the run's `runs/signoff.csv` and
`signoff/pending`), gave SIGNOFF PASS with 30 checks passed and the
record compared (run `release_1_0`, `runs/release_1_0.rst`).

Hand-off margins beyond sign-off are met on that layout: setup in `func`
at the slow corner is +0.220 ns (+0.15 ns asked for), and hold is
+0.059 ns at the fast corner in both modes (+0.010 ns asked for).

One item stays open in `signoff/pending`: the virus IR hot spots of that
layout's grid. The drop meets its limit with margin (own maps 0.90% on
VDD and 0.97% on VSS at 1.25 times the virus power, limit 2%), but the
north port buffers at the west channel's mouth and the state read
repeaters above row B stand 2.4 to 2.6 mV above the mean drop. A second grid (Metal1 to TopMetal1
stacks of eight via columns, a Metal5 and TopMetal1 ring in the die
margin) cut the worst drop of the previous layout, `route_third`, from
8.67 to 6.91 mV (VDD) and from 9.20 to 6.39 mV (VSS), and the excess over
the mean to 1.44 mV, when rebuilt on a copy of it (run `ir_regrid_r3`,
`runs/ir_virus.rst`). That grid is in the flow since commits d1f8f56,
66e4cdc and fa51a9a, and has been through the full runs `signoff_r6` and
`signoff_r8`, neither of which passed; the signed-off layout is that of
246376b.

The first full runs of the second grid stopped in `make eco` on antenna
violations of long Metal2 nets (`signoff_r5`, and the first eco pass of
`signoff_r6`), whose diodes the router joined through Metal3. The eco
stage now ends with a step of its own (`flow/antenna_wire.tcl`) that puts
a diode under such a wire with a drawn via before any routing pass of its
session, and then runs the router's rounds (`runs/signoff_r6.rst`).
Run `signoff_r6` (not a clean run of one commit) failed on one pin at
300.1 fF against 300 fF, which the eco stage now meets with a 1% margin.

Run `signoff_r8`, a clean `make signoff NUM_CORES=8 RECORD=1` of commit
b0aa1df, gave **SIGNOFF FAIL** with 28 checks passed, on parasitics
alone: two of the five nets that got a wire diode (`net20153`,
`net20161`) were split in two in the extraction, since the via had been
drawn as a Metal2 branch that doubled a piece of the wire; the own views
check failed on the same two nets, and the other six own checks passed
(`runs/signoff_r8.rst`). Everything else passed, the capacitance of
`signoff_r6` included: setup +0.218 ns, hold +0.065 ns, power
163.26 mW, 0 DRC markers outside the macros, LVS clean, and sign-off's
IR 6.61 mV worst on VDD and 6.17 mV on VSS (8.63 and 9.30 mV in
`signoff_r4`), 1.27 and 1.30 mV above the mean drop (2.39 and 2.74 mV in
`signoff_r4`). Commit 476660f draws the via as a path of its own; on a
copy of that run's database the step left 0 antenna and 0 routing
violations and every net in one piece in an extraction like sign-off's
(run `antenna_fix_r8`). **No clean run of 476660f has ended yet**; run
`signoff_r9` is that run.

CI (`.ci/run`) passed from a clean clone of commit a60f058 with an empty
HOME: 5 steps in 10.5 minutes, beside run `signoff_r9` (`runs/ci.rst`).
CI does not run the clock tree or any stage after it.

## Targets and results

Figures come from run `signoff_r4` (`runs/signoff_r4.rst`) unless the
row names another run. Each run is recorded in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 1 pixel per clock | 1.0000 | `signoff_r4`, bench `workload` |
| Latency | 2 lines + 32 = 3,776 clocks | 3,772 clocks | `signoff_r4`, bench `workload` |
| Setup, slow corner (`func`, `shift`) | 8.69 ns, 0.26 ns uncertainty, 5% OCV; hand-off asks +0.15 ns | +0.220 ns, +13.44 ns | `signoff_r4`, extracted |
| Setup, fast corner (`func`, `shift`) | | +2.59 ns, +17.38 ns | `signoff_r4` |
| Hold, slow and fast (`func`, `shift`) | 0.05 ns uncertainty; hand-off asks +0.010 ns | +0.170 ns slow, +0.059 ns fast in both modes | `signoff_r4` |
| Clock insertion | 3.0 ns | 2.443 ns worst (`tck` in `shift`, slow) | `make clock-check` in `signoff_r4` |
| Clock skew | 0.6 ns | 0.313 ns worst (`pix_clk` in `func` and `tck` in `shift`, slow) | same run |
| Macro clock offset | at most 0.2 ns early | 0.107 ns early to 0.048 ns late | same run |
| Port register skew | signoff's port bars | 0.167 ns | `signoff_r4`, `clocks` |
| Clock slew | 150 ps at typical | 74.8 ps | `signoff_r4`, `clocks` |
| Utilization | 53% at placement | 52.9% after global placement, 53.2% after detailed placement, 55.4% routed | `make check-floorplan` and `placement` in `signoff_r4` |
| Outline | at most 5,231,000 um2, 1.5:1, long side north | die 2,800.98 x 1,867.32 um (5,230,326 um2) | `signoff_r4`, `goals` |
| Cells | about 31,000 | 43,805 synthesized (40,694 logic cells, 8,154 flip-flops; per unit in `runs/unit_size.rst`), 59,272 placed | `signoff_r4` |
| Power at the virus window | | 164.6 mW | `signoff_r4`, `power` |
| Static IR drop | 1.6% at virus power | 0.78% worst (VSS) | `signoff_r4`, `ir` |
| Static IR drop, own maps | 2% at 1.25 x virus power | 0.90% VDD, 0.97% VSS (`doc/images/ir_VDD.png`, `ir_VSS.png`; before the first grid change `ir_before_*.png`, second grid on a copy `ir_grid2_*.png`) | `make ir-maps` in `signoff_r4` |
| Electrical | Liberty and SDC limits | met; worst slew 0.589 ns against 0.595 ns (`A_DIN[19]` of `u_motion_1`, slow) | `signoff_r4` |
| Routing | no violation | 0 router violations, 0 opens, 0 shorts | `signoff_r4` |
| DRC | clean | 0 markers outside the macros (density not checked) | `signoff_r4` |
| LVS | clean | clean, macros as black boxes | `signoff_r4` |
| Scan | 8 balanced chains | 8 chains of 1,015 flip-flops, shifted through on the routed netlist | `make scan-shift` in `signoff_r4` |
| Memory BIST | all 12 macros from the TAP | passes on the routed netlist; a stuck bit is caught | `make bist-netlist` in `signoff_r4` |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | 19 views, every net annotated, 6 Liberty models within 20 ps of the block at every port (largest residual 5 ps) | `make views` in `signoff_r4` |

The cell count is well above the planned 31,000. With two lag terms, the
fewest the specification allows, synthesis gives 43,805 cells (8,154
flip-flops); `runs/unit_size.rst` lists them by unit. The kit's
flip-flops all have a reset pin, so each flip-flop without a reset takes
a tie cell, and scan, the clock tree, repair and hold add the rest of the
placed cells.

Open besides the IR hot spots:

* the eco stage's antenna step with the via as a path of its own
  (476660f) has been run on a copy of a routed database only
  (`antenna_fix_r8`), not yet in a full run;
* fanout over the kit's limit of 8 on some settings registers and repair
  buffers, which sign-off does not judge;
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
in `runs/`.
