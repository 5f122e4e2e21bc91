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

*Routed block after `make eco` (run `route_third` in runs/runs.rst): the
twelve macros in four rows with the two logic bands between them, cells
coloured by unit and fill in grey.*

## Status

The block is **not signed off**. The last full run, `signoff_r3`
(`make signoff NUM_CORES=8 RECORD=1` on the layout of run `route_third`,
checkout at commit 693410b, layout stages of commit 33cab8c), gave
**SIGNOFF FAIL**: 28 checks passed, `electrical` failed, and frozen,
rebuilt, levels, faults and record were not applicable (record because
the run wrote its 17 figures to `runs/signoff.csv`). The one failing
check is `electrical`: two macro pins of `u_state_lo_1`
(`A_BIST_MEN`, `A_BIST_ADDR[0]`) reach 0.632 ns of slew at the slow
corner against 0.595 ns, behind a `sg13g2_buf_8` that drives 0.36 pF.
The same run missed the setup margin that hand-off asks for beyond
sign-off: setup in `func` at the slow corner is +0.0007 ns against
+0.15 ns. Hold is +0.015 ns at the fast corner in both modes, against the
+0.010 ns asked for. The virus IR hot spots were not cleared (below).
Release 1.0 has not been made.

The slew and the setup margin have changes in `make eco` since that
run, and so has the hold repair, tried on a copy of its routed block but
not yet through a full run
(`runs/route_third.rst`, run `eco_trial_r3`):

* the driver of a pin over its slew limit is swapped for the next size
  (`wire21250` and `wire21243` to `sg13g2_buf_16`, commit 3baebcc);
* setup under 0.15 ns is sized to 0.2 ns without new buffers (commit
  3baebcc, two cells resized);
* each macro input still under the hold margin after repair gets a delay
  cell (`flow/macro_hold.tcl`, commit a13a276), since hold repair reads
  estimated parasitics once it has started and left `A_DIN[22]` of
  `u_line_0` at 0.008 ns.

On that copy, sign-off's `slack` and `electrical` checks passed with
setup +0.220 ns and hold +0.060 ns (`signoff run --only
parasitics,slack,electrical`).

Closed in `signoff_r3` against the previous layout:

* the test clock's skew in scan shift: the delay chains are trimmed
  against the extracted tree in `make eco` (0.824 to 0.313 ns, limit
  0.6 ns; `runs/clock_trim.rst`);
* power is judged over the virus window that the workload run prints
  (1,508 clocks in which every virus condition holds, each counted by
  the bench): 164.6 mW, against 108.4 mW over the whole run;
* every net of the views' timing sessions is annotated (clock buffers
  and nets renamed without slashes), and the six Liberty models agree
  with the block port by port within 20 ps (`runs/views.rst`).

Open besides: the virus IR hot spots. Denser Metal5 straps, wider
TopMetal1 stripes and one free site beside each `sg13g2_buf_4` moved the
worst drop only from 0.733% to 0.722% on VDD and from 0.769% to 0.767%
on VSS at the virus power (own maps; 0.90% and 0.96% at 1.25 times,
limit 2%). The worst tiles are still the cluster of state read
repeaters in the channel between the west and middle macro columns
(1.1 mW in 50 x 50 um) and the north port buffers at that channel's
mouth (`runs/ir_virus.rst`).

The own checks in `make signoff` on that layout all pass: four-state,
scan shift through 8 chains of 1,015 flip-flops, BIST from the TAP on the
routed netlist with the stuck bit caught, clock check, floorplan check,
hand-off views and IR maps. `signoff/pending` lists what is open. CI
(`.ci/run`) passed from a clean clone of commit bcabaf4 with an empty
HOME, 5 steps in 9 minutes.

## Targets and results

Figures come from run `signoff_r3` (`runs/route_third.rst`) unless the
row names another run. Each run is recorded in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 1 pixel per clock | 1.0000 | `signoff_r3`, bench `workload` |
| Latency | 2 lines + 32 = 3,776 clocks | 3,772 clocks | `signoff_r3`, bench `workload` |
| Setup, slow corner (`func`, `shift`) | 8.69 ns, 0.26 ns uncertainty, 5% OCV; hand-off asks +0.15 ns | +0.0007 ns (missed), +13.43 ns | `signoff_r3`, extracted |
| Setup, fast corner (`func`, `shift`) | | +2.59 ns, +17.38 ns | `signoff_r3` |
| Hold, slow and fast (`func`, `shift`) | 0.05 ns uncertainty; hand-off asks +0.010 ns | +0.068 ns slow, +0.015 ns fast in both modes | `signoff_r3` |
| Clock insertion | 3.0 ns | 2.443 ns worst (`tck` in `shift`, slow) | `make clock-check` in `signoff_r3` |
| Clock skew | 0.6 ns | 0.313 ns worst (`pix_clk` in `func` and `tck` in `shift`, slow) | same run |
| Macro clock offset | at most 0.2 ns early | 0.107 ns early to 0.047 ns late | same run |
| Port register skew | signoff's port bars | 0.167 ns | `signoff_r3`, `clocks` |
| Clock slew | 150 ps at typical | 74.9 ps | `signoff_r3`, `clocks` |
| Utilization | 53% at placement | 52.9% after global placement, 53.2% after detailed placement, 55.4% routed | `make check-floorplan` and `placement` in `signoff_r3` |
| Outline | at most 5,231,000 um2, 1.5:1, long side north | die 2,800.98 x 1,867.32 um (5,230,326 um2) | `signoff_r3`, `goals` |
| Cells | about 31,000 | 43,805 synthesized (40,694 logic cells, 8,154 flip-flops; per unit in `runs/unit_size.rst`), 59,165 placed | `signoff_r3` |
| Power at the virus window | | 164.6 mW (44.8 macros, 36.4 clock tree) | `signoff_r3`, `power` |
| Static IR drop | 1.6% at virus power | 0.76% worst | `signoff_r3`, `ir` |
| Static IR drop, own maps | 2% at 1.25 x virus power | 0.90% VDD, 0.96% VSS (`doc/images/ir_VDD.png`, `ir_VSS.png`; before the grid change `ir_before_*.png`) | `make ir-maps` in `signoff_r3` |
| Electrical | Liberty and SDC limits | slew over at two BIST pins of `u_state_lo_1` (0.632 ns against 0.595 ns), the rest met | `signoff_r3` |
| Routing | no violation | 0 router violations, 0 opens, 0 shorts | `signoff_r3` |
| DRC | clean | 0 markers outside the macros (density not checked) | `signoff_r3` |
| LVS | clean | clean, macros as black boxes | `signoff_r3` |
| Scan | 8 balanced chains | 8 chains of 1,015 flip-flops, shifted through on the routed netlist | `make scan-shift` in `signoff_r3` |
| Memory BIST | all 12 macros from the TAP | passes on the routed netlist; a stuck bit is caught | `make bist-netlist` in `signoff_r3` |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | 19 views, every net annotated, 6 Liberty models within 20 ps of the block at every port | `make views` in `signoff_r3` |

The cell count is well above the planned 31,000. With two lag terms, the
fewest the specification allows, synthesis gives 43,805 cells (8,154
flip-flops); `runs/unit_size.rst` lists them by unit. The kit's
flip-flops all have a reset pin, so each flip-flop without a reset takes
a tie cell, and scan, the clock tree, repair and hold add the rest of the
placed cells.

Not closed besides the three items above: fanout over the kit's limit
of 8 on some settings registers and repair buffers, which sign-off does
not judge; the integration notes' figures are from the layout of run
`route_second` (named `final_r2` there) and have not been brought to
`route_third`; the virus
power is computed from activity without cell delays, so glitch power is
left out (a note of the power check).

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
