# Alghero-CDFE

The CDFE is the column readout digital front end of a 2,048 x 1,536 stacked
HDR image sensor. It takes eight columns per 140 MHz pixel clock from the
column ADC array, performs digital CDS, per-column offset and gain, bad-column
replacement, black-level and row-noise subtraction, in-row defect correction
and the long/short exposure merge, and sends 16-bit HDR pixels to the output
formatter. It is one flat block in IHP SG13G2 with eight single-port SRAMs,
built with OpenROAD-flow-scripts.

![Placed CDFE, coloured by unit](doc/images/cdfe_placed.png)

Placed layout of the trial netlist (run trial-2, commit f24aa5d): coefficient SRAMs at the west
end and delay SRAMs at the east end (grey), lanes 0 to 7 (oranges, pinks,
olives and cyans), estimator (red), coefficient store (blue), delay store
(green), APB and pixel control (purple), capture and stage control (brown),
spare groups (black).

## Status

The design is **not signed off**. The trial netlist is complete: the
specification, the reference model, the RTL at full size, the testbench and
the flow through placement. Clock tree, routing, GDS and the full sign-off
run have not been made yet, so every layout, timing and deck check of
`signoff` is open (signoff/pending).

The next table gives the requirements' targets against the measured figures.
Runs are named as in runs/runs.rst; trial-2 is the placement of commit
f24aa5d, pass-1 the clock tree and routing that continued from it, and the
function figures come from commit 23932e5.

| Target | Requirement | Measured | Source | State |
|---|---|---|---|---|
| Pixel clock, setup | 140 MHz at slow (1.08 V, 125 C), 5% OCV, 0.2 ns uncertainty | WNS +0.374 ns after placement (ideal clocks), +0.076 ns after the clock tree, -0.015 ns at global route | trial-2, pass-1 | open: not routed |
| Hold | met at slow and fast, 50 ps uncertainty | +0.050 ns at fast after the clock tree (613 hold buffers), -0.207 ns at global route | pass-1 | open |
| Throughput | 264 cycles per exposure row, sustained | 264 | bench run `workload` | met |
| Latency, ADC port to output port | at most 22 cycles, fixed | 20 on every beat of every run | all bench runs | met |
| Outline | 5:1 strip | 3,893.40 x 778.68 um | trial-2 | met |
| Starting utilization, spares included | 52% | 52.0% | trial-2 | met |
| Spare cells | 2% of standard-cell area, every cell within 60 um of a group | 1.97%, farthest cell 56.7 um, 333 groups, 30 flops | trial-2, `make check-floorplan` | met at placement |
| Layers | signals Metal1 to Metal5; grid on Metal5 and TopMetal1 | grid on Metal1, Metal5 and TopMetal1; detailed routing stopped at 9,027 violations, no wire above Metal5 | trial-2, pass-1 | open |
| Static IR drop | 2% per rail | 0.53% VDD, 1.07% VSS, an estimate at placement (127 mW, default activity, typical corner) | trial-2 | estimate; sign-off `ir` not run |
| Cell count | about 30,000, gain width 10 to 14 bits | 50,671 synthesized at 10 bits | trial-2 | missed (signoff/pending `cell_estimate`) |
| Scan | full scan, chains that never mix domains | 9 chains (8 pix_clk, 1 apb_pclk), 6,130 flops, every chain flushes | trial-2, `make scan-flush` | met at placement |
| Function | bench, coverage, mutants | 10 runs pass; 99.0% lines, 98.1% branches; mutants 28 of 30 and 16 of 20 | `signoff --only lock,design,bench,coverage,mutants` | met |
| Sign-off | SIGNOFF PASS for A0 and A1 | not run beyond the function group and `--early` | | open |
| Metal-only respin A1 | changes in metal and via layers only | not started | | open |

Open items beyond the table:

- The lanes are placed freely between the SRAM stacks rather than as ordered
  columns. Column fences were tried and cost 0.9 ns of slack and twice the
  congestion estimate (runs/fences.rst).
- The first clock tree and routing pass (runs/first_pass.rst) met setup and
  hold after the tree, with the SRAM clocks 0.38 to 0.49 ns early at slow, but
  the port registers lie up to 0.317 ns from the mean arrival (300 ps
  allowed), and detailed routing did not converge (9,027 violations after
  three passes) because the mouth of the south coefficient channel forced
  Metal2 to carry the reserve. Widening the channels, a leaner clock tree,
  GDS, the hand-off views and the full `signoff run` are the next work.
- The design is one flat level, so no flat-timing script is needed.

## Use

| Command | What it does |
|---|---|
| `make test` | the landing checks that CI runs (`.ci/run`): model tests, golden vectors, four-state reset check, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, the floorplan check and `signoff run --early` on the placed database |
| `make synth`, `make floorplan`, `make place` | the flow stages; each keeps its database in `build/flow/` and runs again only when the content of its inputs changes |
| `make cts`, `make route`, `make final`, `make clock-report` | clock tree and repair, routing, fill and GDS, and the skew and insertion report; `final` has not yet run to its end |
| `make views` | the hand-off views in `build/views/`: GDS, LEF, Liberty and SPEF for each corner, netlist and the SDC of each mode; tested on a database before routing only |
| `make check-floorplan` | holds the placed database to the floorplan, spare and scan targets |
| `make scan-flush`, `make reset-check` | the scan flush through every chain, and the four-state reset check |
| `make golden` | writes the golden vectors again from the reference model |

`build/` should be a link to a folder outside the checkout, for example under
`/var/cache`.

Tools needed: the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), the IHP
SG13G2 kit in `$PDK_ROOT`, Verilator 5, Icarus Verilog, KLayout, and Python
3.11 with pytest.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, design review table |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact Python reference model, its tests and the golden-vector generator |
| `tests/cases/` | test inputs written by the project (golden vectors) |
| `constraints/` | SDC by mode (`func`, `shift`) and for the flow |
| `flow/` | ORFS configuration and the floorplan, grid, scan, spare and placement scripts |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table and run records |
