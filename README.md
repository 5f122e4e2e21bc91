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

*Routed block (run `route_second` in runs/runs.rst): the twelve macros in
four rows with the two logic bands between them, cells coloured by unit
and fill in grey.*

## Targets and results

The layout figures come from run `signoff_base_r2`: the frozen RTL of
commit 765b246 through the flow of commit 98d7958 (`runs/route_second.rst`),
with `signoff run -D build=build/r2 -D variant=base` on the flow's own
routed database, before the change on the routed block (`make eco`).
Bench figures are from commit 765b246. Each run is recorded in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 1 pixel per clock | 1.0000 | bench `workload` |
| Latency | 2 lines + 32 = 3,776 clocks | 3,772 clocks | bench `workload` |
| Setup, slow corner (`func`, `shift`) | 8.69 ns, 0.26 ns uncertainty, 5% OCV | +0.078 ns, +11.67 ns | `signoff_base_r2`, extracted |
| Setup, fast corner (`func`, `shift`) | | +2.64 ns, +16.91 ns | `signoff_base_r2` |
| Hold, slow and fast (`func`) | 0.05 ns uncertainty | -0.076 ns, -0.137 ns (open) | `signoff_base_r2` |
| Hold and removal (`shift`) | | -0.289 ns hold, -0.124 ns removal (open) | `signoff_base_r2` |
| Clock insertion | 3.0 ns | 2.86 ns worst (`tck` in `func`, slow) | `signoff_base_r2`, `clocks` |
| Port register skew | signoff's port bars | 0.64 ns of 1.2 ns worst (`shift`, slow) | `signoff_base_r2`, `clocks` |
| Clock slew | 150 ps at typical | 62.7 ps | `signoff_base_r2`, `clocks` |
| Utilization | 53% at placement | 55.4% routed | `signoff_base_r2` |
| Outline | 1.5:1, long side north | die 2,800.98 x 1,867.32 um | `outline` |
| Cells | about 31,000 | 59,198 placed (40,694 logic cells, 8,154 registers) | `signoff_base_r2` |
| Static IR drop | 1.6% at virus power | 0.47% VDD, 0.49% VSS at 108.4 mW | `signoff_base_r2`, `ir` |
| Routing | no violation | 0 router violations, 0 opens, 0 shorts | `signoff_base_r2` |
| DRC | clean | 0 markers outside the macros (862 rules) | `signoff_base_r2` |
| LVS | clean | clean | `signoff_base_r2` |
| Electrical | Liberty and SDC limits | 12 pins over 300 fF (open); slew, fanout and port buffers pass | `signoff_base_r2` |
| Scan | 8 balanced chains | 8 chains of 1,014 and 1,015 flip-flops | `ci_flow` |
| Memory BIST | all 12 macros from the TAP | passes on the RTL; a stuck bit is caught | `make bist-rtl` |

## Status

The block is not signed off. The run on the flow's own routing
(`signoff_base_r2`) gave SIGNOFF FAIL with 23 checks passed. Every check
that the last full run failed on the grid or the netlist now passes: DRC
has no marker outside the macros, LVS and routing have no short, the
`rtl` comparison passes on the layout of the frozen RTL, and fanout, slew
and the scan port buffers pass. Closed besides: the RTL of all six units
with BIST, TAP and scan ports (RTL freeze at commit 765b246); the
reference model; the self-checking bench (eleven runs, all passing, with
coverage and mutants passing in `signoff`); constraints for `func` and
`shift`; the flow from synthesis to GDS; setup at every corner and mode;
clocks; static IR drop at the virus load. The virus power (108.4 mW)
averages the whole workload run, configuration and drain included, so it
may read up to a third low.

Open, each with its figure in `signoff/pending`: hold in `func` at macro
address pins and in `shift` at the TAP's state register, removal of
`ring_rst_n` in `shift`, and capacitance on twelve lag settings
registers. These are what `make eco` repairs on the routed block, and the
sign-off run on its layout is still to be made; the `record` check needs
that run with `--record`. The own BIST check on a routed netlist and the
IR maps, clock check, scan shift and four-state runs on this layout are
still to be made.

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
