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

*Routed block after `make eco` (run `route_second` in runs/runs.rst): the
twelve macros in four rows with the two logic bands between them, cells
coloured by unit and fill in grey.*

## Targets and results

The layout figures come from run `signoff_final_r2`: the frozen RTL of
commit 765b246 through the flow of commit 98d7958 and the change on the
routed block of commit 05b179c (`runs/route_second.rst`), judged by
`signoff run -D build=build/r2 --record`. Bench figures are from commit
765b246. Each run is recorded in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 1 pixel per clock | 1.0000 | bench `workload` |
| Latency | 2 lines + 32 = 3,776 clocks | 3,772 clocks | bench `workload` |
| Setup, slow corner (`func`, `shift`) | 8.69 ns, 0.26 ns uncertainty, 5% OCV | +0.276 ns, +11.67 ns | `signoff_final_r2`, extracted |
| Setup, fast corner (`func`, `shift`) | | +2.64 ns, +16.91 ns | `signoff_final_r2` |
| Hold, slow and fast (`func`) | 0.05 ns uncertainty | +0.056 ns, +0.003 ns | `signoff_final_r2` |
| Hold, slow and fast (`shift`), removal | | +0.056 ns, +0.003 ns; removal met | `signoff_final_r2` |
| Clock insertion | 3.0 ns | 2.894 ns worst (`tck`, slow) | `make clock-check` with the sign-off parasitics |
| Clock skew | 0.6 ns | 0.824 ns for `tck` in `shift`, slow (open); `pix_clk` 0.338 ns, `ring_clk` 0.158 ns | same run |
| Macro clock offset | at most 0.2 ns early | 0.106 ns early to 0.094 ns late | same run |
| Port register skew | signoff's port bars | 0.64 ns worst, within its bar | `signoff_final_r2`, `clocks` |
| Clock slew | 150 ps at typical | 62.6 ps | `signoff_final_r2`, `clocks` |
| Utilization | 53% at placement | 52.9% after global placement, 55.4% routed | `route_second` (`make check-floorplan`), `signoff_final_r2` |
| Outline | 1.5:1, long side north | die 2,800.98 x 1,867.32 um | `outline` |
| Cells | about 31,000 | 59,290 placed (40,694 logic cells, 8,154 registers) | `signoff_final_r2` |
| Static IR drop | 1.6% at virus power | 0.47% VDD, 0.49% VSS worst at 108.4 mW | `signoff_final_r2`, `ir` |
| Static IR drop, own maps | 2% at 1.25 x virus power | 0.59% VDD, 0.61% VSS (`doc/images/ir_VDD.png`, `ir_VSS.png`) | `make ir-maps` on `signoff_final_r2` |
| Routing | no violation | 0 router violations, 0 opens, 0 shorts | `signoff_final_r2` |
| DRC | clean | 0 markers outside the macros (862 rules) | `signoff_final_r2` |
| LVS | clean | clean | `signoff_final_r2` |
| Electrical | Liberty and SDC limits | met | `signoff_final_r2` |
| Scan | 8 balanced chains | 8 chains of 1,015 flip-flops, shifted through on the routed netlist | `make scan-shift` |
| Memory BIST | all 12 macros from the TAP | passes on the routed netlist; a stuck bit is caught | `make bist-netlist` |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | 16 views, abstract pins equal to the ports | `make views` |

## Status

`signoff run` on the layout after `make eco` gave **SIGNOFF PASS**
(run `signoff_final_r2`, 48 minutes): 29 checks passed, and frozen,
rebuilt, levels, faults and record were not applicable (the run wrote
its 15 figures to `runs/signoff.csv` with `--record`). Every mode and
corner was timed with extracted parasitics; DRC ran the kit's 862 rules
outside the SRAM black boxes, and density was not checked.

Open, not part of that verdict: the project's own clock check (`make
clock-check`) fails on skew, 0.824 ns for `tck` in `shift` at the slow
corner against the 0.6 ns of the plan. The delay chain that levels the
TAP's registers with the pixel tree in scan shift was sized on placement
parasitics, against a pixel tree mean of 2.76 ns where the routed mean is
2.23 ns, so the TAP's registers arrive 0.64 ns after the mean (sign-off's
port skew check allows 1.2 ns and passes). The chains need sizing on
extracted parasitics, which means another pass through the tree and
routing. It is the one row of `signoff/pending`, and `make signoff`
fails on it. Known weaknesses besides: the functional and shift hold at
the fast corner is met by 3 ps; the hand-off views' timing model
sessions read the SPEF without 213 clock buffers whose names contain a
slash (STA-1648), so those clock nets are not annotated in the Liberty
views; the virus power (108.4 mW) averages the whole workload run,
configuration and drain included, so it may read up to a third low.

Closed: the RTL of all six units with BIST, TAP and scan ports (RTL
freeze at commit 765b246); the reference model; the self-checking bench
(eleven runs, all passing, line coverage 99.1%, branch coverage 95.1%,
mutants 96.7% caught, 90% in control logic); constraints for `func` and
`shift`; the flow from synthesis to GDS with a change stage on the
routed block; and the own four-state, scan shift, BIST, IR map and
hand-off view checks on the final layout (`runs/verification.rst`).

The cell count is well above the planned 31,000. With two lag terms, the
fewest the specification allows, the logic needs about 40,700 cells; the
kit's flip-flops all have a reset pin, so each flip-flop without a reset
takes a tie cell, and the clock tree and hold repair add about 2,000
buffers.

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
| `make synth`, `make floorplan`, `make place`, `make cts`, `make global-route`, `make route`, `make final`, `make eco` | the flow stages; `make eco` repairs hold and overloaded drivers on the routed block in each mode and writes the layout that sign-off reads |
| `make signoff` | the whole level from a clean checkout: flow, `signoff run`, every own check and the hand-off views |
| `make views`, `make ir-maps`, `make layout-image` | hand-off views, IR maps at 1.25 x virus power, layout picture |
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
