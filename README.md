# Alghero-CDFE

The CDFE is the column readout digital front end of a 2,048 x 1,536 stacked
HDR image sensor. It takes eight columns per 140 MHz pixel clock from the
column ADC array, performs digital CDS, per-column offset and gain, bad-column
replacement, black-level and row-noise subtraction, in-row defect correction
and the long/short exposure merge, and sends 16-bit HDR pixels to the output
formatter. It is one flat block in IHP SG13G2 with eight single-port SRAMs,
built with OpenROAD-flow-scripts.

![Routed CDFE, coloured by unit](doc/images/cdfe_routed.png)

Routed layout of run mends-1, revision A0 on the mended RTL: coefficient
SRAMs at the west end and delay SRAMs at the east end (grey), each pair
facing a 142 um channel, lanes 0 to 7 (oranges, pinks, olives and cyans),
estimator (red), coefficient store (blue), delay store (green), APB and pixel
control (purple), capture and stage control (brown), spare groups (black).

## Status

Commit cf02ddc mends five faults of the RTL that all revisions share (CDFE
design review, R26 to R30), so each revision has a new layout, made in runs
mends-1 and mends-2 (run record RTL mends: new layouts of revisions A0, A1
and B0, runs/rtl_mends.rst). The die stays the locked outline, 3,893.40 x
778.68 um, now frozen at 202 rows of core, and the starting utilization
moves to 52.4%. All three revisions are signed off on the mended RTL:

- Revision A0: **SIGNOFF PASS** with `--record` (run mends-1, 29 checks,
  with the kit's extra DRC rules) and with `--release` on the same build
  (run mends-2, 30 checks, `record` 22 of 22). Setup +0.554 ns, hold
  +0.066 ns, 104.98 mW.
- Revision A1, the metal-only respin of that A0, cut at commit 41ad773:
  **SIGNOFF PASS** with `--record` (30 checks, with the extra DRC rules) and
  with `--release` (31 checks, `record` 22 of 22), both in run mends-2.
  Setup +0.547 ns, hold +0.067 ns, no cell added, removed, resized or moved.
  Its first cut had failed `equiv` and `rtl` on one register; the respin now
  keeps the coefficient select on that bit (record, sections 5 and 8).
- Revision B0: **SIGNOFF PASS** with `--release` (32 checks, `record` 22 of
  22) in run mends-2, on a layout routed again with the resizer's design
  repair on the global routes (`b0/route.patch`, from commit 39d2c24; record,
  section 10). Setup +0.240 ns, hold +0.049 ns, 97.80 mW in the coef window
  against the locked 108.7 mW. Its whole `--record` run, with the kit's
  extra DRC rules, is SIGNOFF PASS too (31 checks).
- signoff/pending is empty. The GDS XOR of A1 against A0 passes (44 layers,
  13 differ, all metal, via or fill), and the spare map is regenerated from
  them (36 spares used, 2.00% left).
- The mended layouts were built by the flow from the mended RTL, not by an
  ECO of the earlier layouts, and every flow script, ECO script and patch in
  the tree is used by their build, so none is left over from the layouts
  before the mends.

Run mends-2 is `signoff run --release` of each revision on the builds of the
working folder (A0 and A1 from commits 5d36b2c and 41ad773, B0 from
39d2c24), not one `make signoff` from a clean clone. Release 1.2 (commit
3e39ba6, run record Release 1.2 of revisions A0, A1 and B0) was that kind of
run, on the RTL before the mends; its layouts carry the five faults.

The next table gives the requirements' targets against the measured figures
of the three revisions on the mended RTL. Runs are named as in the Table of
the CDFE implementation runs. A0's figures come from run mends-1 (RTL of
commit cf02ddc, outline of 5d36b2c) and its `--release` check in run
mends-2; A1's and B0's from run mends-2. runs/signoff.csv holds the
recorded figures of all three.

| Target | Requirement | A0 | A1 | B0 | Source | State |
|---|---|---|---|---|---|---|
| Pixel clock, setup | 140 MHz at slow (1.08 V, 125 C), 5% OCV, 0.2 ns uncertainty | met in both modes at every corner, extracted, worst +0.554 ns (func, slow) | met in both modes at every corner, worst +0.547 ns (func, slow) | met in both modes at every corner, worst +0.240 ns (func, slow) | `signoff` (`slack`) | met |
| Hold | met at slow, typical and fast, 50 ps uncertainty | met in both modes at every corner, worst +0.066 ns (fast) | met in both modes at every corner, worst +0.067 ns (fast) | met in both modes at every corner, worst +0.049 ns (fast) | `signoff` (`slack`) | met |
| Throughput | 264 cycles per exposure row, sustained | 264 | 264 | 264 | bench run `workload` (`bench`, `gatesim`) | met |
| Latency, ADC port to output port | at most 22 cycles, fixed | 20 on every beat of every run | 20 on every beat of every run | 20 on every beat of every run | all bench runs | met |
| Outline | 5:1 strip | 3,893.40 x 778.68 um, 3,031,713 um2, the locked outline | the A0 outline (`frozen`) | the A0 outline, pins, pin order and ports (`frozen`, `make b0-frame`) | `signoff` (`lock`, `goals`, `frozen`) | met |
| Starting utilization, spares included | 52% | 52.4% in the locked die, which is frozen at 202 rows of core | as A0, no cell added | 52.4% in A0's die (B0's floorplan check on its placed database) | `make check-floorplan` | met |
| Spare cells | 2% of standard-cell area, every cell within 60 um of a group | 2.05% of the final standard-cell area (2.33% at placement), every one of 64,814 placed cells within 60 um, farthest 57.5 um, 319 groups, 87 flops | 36 spare cells used, 20,276 um2 (2.00%) left (A1 need not meet the reserve) | 2.19% of the final standard-cell area (2.33% at placement), every one of 64,288 placed cells within 60 um, farthest 56.7 um, 319 groups, 87 flops | `make check-final`, `make spare-map` | met |
| Metal-only respin | no cell added, removed, resized or moved; only metal and via layers change | \- | cells added, removed, resized and moved 0; placement, base layers, clock tree, pins, outline and ports as A0; the XOR finds 13 of 44 layers differing, all metal, via or metal fill | \- (an all-layer revision) | `signoff` (`frozen`, `goals`), `make gds-xor` | met |
| Equivalence | the layout against its RTL | `equiv` proves the final netlist equal to the synthesized one at every point. `rtl` proves 21,022 of 21,030 points against the A0 RTL (8 bits of `u_estimator.clip_sum` on random cycles); those bits rest on 64 random runs of 20,000 cycles without a difference and on the gate-level runs | as A0 against the patched RTL, with 21,033 of 21,042 points proved and 9 bits of the same sums on random cycles, and `clamp` also drives them | `equiv` proves the final netlist equal to B0's synthesized one at every point; `rtl` proves 21,022 of 21,030 points against B0's RTL, the 8 others on random cycles (`clip_sum` [9] to [15] and `corrected_sum` [17]) | `signoff` (`equiv`, `rtl`, `gatesim`), CDFE verification, section 9 | proved but for the bits on random cycles |
| Layers | signals Metal1 to Metal5; grid on Metal5 and TopMetal1 | no signal wire above Metal5; grid on Metal1, Metal5 and TopMetal1; TopMetal2 left empty | as A0 | as A0 | `signoff` (`routing`, `grid`) | met |
| Static IR drop | 2% per rail | 0.096% (1.15 mV) at 105.0 mW, fed at every TopMetal1 supply pin | 0.096% (1.15 mV) at 105.0 mW | 0.073% (0.88 mV) at 97.8 mW (coef window) | `signoff` (`ir`, `power`) | met |
| Clocks | built tree, clock-pin slew at most 150 ps at typical, port registers near the mean arrival | passes; mean pix_clk arrival 2.600 ns at slow, port-register skew 0.213 ns (pix_clk) and 0.219 ns (apb_pclk), clock-pin slew 76 ps at worst | passes (16 of 16 items), the tree of A0; port-register skew 0.213 ns (pix_clk) and 0.219 ns (apb_pclk), clock-pin slew 76 ps; the new flag on an ungated leaf of 8 sinks | passes (16 of 16); mean arrival 2.731 ns (pix_clk) and 1.710 ns (apb_pclk) at slow, port-register skew 0.236 ns (pix_clk) and 0.245 ns (apb_pclk) in the sign-off's measure and 0.104 ns off the mean for pix_clk (`make clock-report`), clock-pin slew 80 ps; every SRAM clock 0.285 to 0.436 ns ahead of its registers | `signoff` (`clocks`), `make clock-report` | met |
| Electrical | Liberty's and the SDC's slew, capacitance and fanout | every pin within its limits at every corner, in both modes | every pin within its limits at every corner, in both modes | every pin within its limits at every corner, in both modes; worst slew 0.546 ns against 0.595 ns (a coefficient SRAM data pin), worst capacitance 258.5 fF against 300 fF | `signoff` (`electrical`) | met |
| Cell count | about 30,000 (an estimate), gain width 10 to 14 bits chosen nearest it | width 10, the nearest: 48,436 cells synthesized without synthesis buffers before the RTL mends (50,462 at 12 bits, 51,680 at 14); 50,650 synthesized cells as the sign-off counts them after the mends | as A0, on spares | A0's RTL with B0's read gating: 50,615 synthesized cells as the sign-off counts them (A0 50,650 by the same count) | First synthesis and placement of the full CDFE, section 6, scripts/cell_count.tcl | above the estimate |
| Density | the specification's density targets, a point inside the kit's limits, TopMetal2 left to the die | every filled layer within its target: Activ 39.98%, GatPoly 24.03%, Metal1 to Metal5 37.44 to 42.53%, TopMetal1 31.30%; TopMetal2 empty | A0's within 0.01 point, TopMetal2 empty | every filled layer within its target (fill check in `make b0-final`), TopMetal2 empty | fill check in `make final` and `make a1-final` (scripts/metal_fill.py) | met, with the kit's density rules judged on the die |
| Scan | full scan, chains that never mix domains | 9 chains (8 pix_clk, 1 apb_pclk), 6,264 flops, every chain flushes on the final database | the new flag in chain 5, one flop longer, every chain flushes | 9 chains, 6,264 flops, chain lengths as A0's, every chain flushes on the final database | scripts/scan_flush.sh | met |
| Function | bench, coverage, mutants | `bench` 15 of 15 items on the RTL, `gatesim` 22 of 22 on both netlists; coverage 99.3% lines, 98.4% branches; mutants 29 of 30 and 16 of 20 | `bench` 16 of 16 on the patched RTL, `gatesim` 24 of 24; coverage 99.3% lines, 98.4% branches; mutants 29 of 30 and 16 of 20 | `bench` 15 of 15 on B0's RTL, `gatesim` 22 of 22; coverage 99.3% lines, 98.4% branches; mutants 29 of 30 and 17 of 20; faults 12 of 12 power faults caught | `signoff` (`bench`, `gatesim`, `coverage`, `mutants`) | met |
| Sign-off | SIGNOFF PASS for A0 and A1 | `--record` SIGNOFF PASS, 29 checks passed, with the kit's extra DRC rules (mends-1); `--release` SIGNOFF PASS, 30 checks passed, `record` 22 of 22 (mends-2); 105.0 mW, 3.08 m of wire, 0 router violations | `--record` SIGNOFF PASS, 30 checks passed, with the kit's extra DRC rules; `--release` SIGNOFF PASS, 31 checks passed, `record` 22 of 22 (both mends-2, second cut) | `--release` SIGNOFF PASS, 32 checks passed, `record` 22 of 22; `--record` SIGNOFF PASS, 31 checks passed, with the kit's extra DRC rules (both mends-2) | `signoff run --release`, `--record` | met |
| Power, B0 | at most 108.7 mW in the coef window, a tenth below A0's figure there (locked) | 121.03 mW in the coef window (127.51 mW with the SRAMs counted from their accesses); 104.98 mW in the workload run | \- | 97.80 mW in the coef window (104.07 mW with the SRAMs counted from their accesses); 55.94 mW in the workload run | `signoff` (`power`, `goals`), scripts/power_breakdown.py | met |

Open items beyond the table:

- The kit's antenna deck run without its credit for a driver that only a higher metal joins (`scripts/antenna_strict.sh`, a probe beside the sign-off) flags, on the mended layouts (RTL mends, sections 7 and 12): two gates of one delay-SRAM input at a cumulative ratio of 204.0 against the rule's 200 in A0 and again in A1; in B0 four gates on two nets of standard cells (inputs of a stage-control settings register and of a lane inverter) at 201.2 and 200.1. The kit's deck and the router's antenna check, which the sign-off runs, pass them. A diode at the pin, or a layer change of the run, would clear them.
- Five mutants of the default draw survive in both revisions (CDFE
  verification, section 3). Four only waste power, an SRAM read or a register
  group clocked for nothing, and show only at the macros' enable pins and at
  clock-gate enables. Sign-off does not let the bench reach inside the
  design, and no assertion was added to the frozen RTL, so no test can see
  them. The fifth delays an idle return by one cycle in which no port can
  act.
- The synthesized block is 48,436 cells without synthesis buffers, against
  the requirements' estimate of about 30,000, with the function whole, at gain
  width 10, the width nearest the estimate. The specification's budget
  carries the measured count by unit and the reason for each unit over its
  first budget (First synthesis and placement of the full CDFE, section 6).
- The lanes are placed freely between the SRAM stacks rather than as ordered
  columns. Column fences were tried and cost 0.9 ns of slack and twice the
  congestion estimate (Lane column fences tried at placement, section 3).
- The design is one flat level, so no flat-timing script is needed.

## Revision B0

Revision B0 is an all-layer revision of A0 for lower power, in A0's die: the
same function, ports, clocks, modes, latency, throughput, die, core, macro
placement, pins, spare reserve and scan. It is built as a patched copy in
`build/b0` (`make b0`, patches in `b0/`), so A0's `rtl/`, `flow/` and
`constraints/` stay as released, and it is signed off with
`signoff/cdfe_b0.toml`, which holds B0 to A0's final database in its
`[frozen]` table. B0 reads the coefficient macros only for rows with COEF_EN
set and a delay bank only for beats that are sent out, asserts that power
intent in its RTL (specification, section 15), and builds its clock tree on
smaller buffers without dummy loads, with its port registers and gated
branches balanced at the clock-tree stage. Its power is judged in the coef
run's window at full rate with COEF_EN set.

![Routed B0, coloured by unit](doc/images/cdfe_b0_routed.png)

Routed layout of revision B0 on the mended RTL, run mends-2, in A0's die
with A0's macros and pins, coloured as the picture of A0 above.

The run records are Revision B0, first pass (runs/b0_first_pass.rst),
Revision B0, closure (runs/b0_closure.rst), Release 1.2 of revisions A0, A1
and B0 (runs/release_1_2.rst), and RTL mends: new layouts of revisions A0,
A1 and B0 (runs/rtl_mends.rst), which holds the figures below.

- B0's goal is nine tenths of A0's power in the coef window, 108.7 mW,
  which the locked limits hold as the bound on B0's `power_mw`. It was set
  from A0's 120.78 mW before the mends; A0's mended layout draws 121.03 mW
  there (`signoff run signoff/cdfe_a0_coef.toml --only power`, run mends-2).
- B0's routing leaves out the flow's repair after global routing, whose hold
  repair stops on B0's netlist (RSZ-3009). B0's global-route hook runs the
  design repair itself instead, before the antenna diodes, and the ECO
  rounds repair setup, hold and what slew is left (`b0/route.patch`).
- B0's clock-tree stage takes three steps that A0's lacks
  (`flow/useful_skew.tcl` in `b0/clock.patch`; Revision B0, closure,
  section 3): port registers more than 0.12 ns late are hung higher up the
  tree, gated branches that capture with short setup slack and launch with
  long slack get a buffer before their gate within their hold slack, and
  slow drivers near critical paths take a stronger cell.
- B0's setup margin, +0.240 ns against A0's +0.554 ns, is set by the
  estimator's clip sums: the worst path (func, slow) runs 6.2 ns from
  `reference_row`, clocked at 2.89 ns behind the reference clock gate, to
  `clip_value`, clocked 0.21 ns earlier behind the clip gate.

Power, as the sign-off gives it and with each SRAM counted from its
simulated reads and writes times the Liberty energies (the sign-off weighs
a macro's clock-pin states by the product of its enables' duties and counts
the delay macros at about half their access energy), on the mended layouts:

| Run | A0, sign-off | A0, SRAMs by accesses | B0, sign-off | B0, SRAMs by accesses |
|---|---|---|---|---|
| coef window (the goal's) | 121.03 mW | 127.51 mW | **97.80 mW** | 104.07 mW |
| workload run | 104.98 mW | 113.01 mW | 55.94 mW | 61.41 mW |

Power by part as the sign-off gives it (`scripts/power_breakdown.py` on each
run's power folder, leakage inside each part):

| Part | A0, coef | B0, coef | A0, workload | B0, workload |
|---|---|---|---|---|
| SRAM macros | 32.26 mW | 31.16 mW | 28.05 mW | 4.49 mW |
| Clock network | 39.62 mW | 17.92 mW | 38.21 mW | 15.55 mW |
| Sequential | 35.78 mW | 35.46 mW | 29.75 mW | 27.10 mW |
| Combinational | 13.36 mW | 13.26 mW | 8.96 mW | 8.79 mW |
| Total | 121.03 mW | 97.80 mW | 104.98 mW | 55.94 mW |

Figures: A0's coef window from `--only power` with
signoff/cdfe_a0_coef.toml, A0's workload run from its `--release` check,
B0's coef window from its `--release` check, and B0's workload run from
`--only power` with signoff/cdfe_b0_workload.toml, all in run mends-2. The
goal is judged on the sign-off's figure, 97.80 mW against 108.7 mW, and also
holds on the access count (104.07 mW).

Open for B0:

- B0's mutants 14, 91, 108 and 110 survive, since the mutants check runs
  without assertions; the faults check stands in for power intent.

## RTL freeze

The RTL is frozen as of commit 03c934d (gain width 10). The pass-2 layout was
made from commit 513a439's RTL, which differs only in the reset of the
estimator's mean register that the gate-level runs of pass 2 called for. With
this netlist and its spares, 52% starting utilization at 5:1 gives a die of
3,893.40 x 778.68 um, that is 3,031,713 um2, which is the outline for the
locked limits' goal on die_area_um2. After the freeze an RTL change needs a
reason from a report, a review finding or a failing test.

One such change followed. Pass 2's sign-off found setup -2.329 ns on the
coefficient store's 256-to-32 read multiplexer (`access_lane` to
`access_read_data`), whose gates spanned both coefficient channels. Commit
75f1c65 chooses the word in two register steps, first within each channel and
then between the channels, so an APB coefficient read is answered one
`pix_clk` cycle later, inside the wait that the APB side already holds. The
change adds 64 registers, and the same die gives 52.1% (`make
check-floorplan`).

## Use

| Command | What it does |
|---|---|
| `make test` | the landing checks that CI runs (`.ci/run`): model tests, golden vectors, four-state reset check, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, the floorplan check, `signoff run --early` on the placed database, and B0's bench on its patched copy |
| `make synth`, `make floorplan`, `make place` | the flow stages; each keeps its database in `build/flow/` and runs again only when the content of its inputs changes |
| `make cts`, `make route`, `make eco`, `make antenna`, `make final`, `make clock-report` | clock tree and repair, routing, the ECO on the routed block, antenna closure, fill and GDS, and the skew and insertion report |
| `make eco` | slew, capacitance, setup and hold repair on the routed block's extracted wires, in rounds until no miss is left, and the reroute of what changed |
| `make antenna` | antenna repair on the detailed wires after the ECO, diodes first and then a change of layer, until no net is over the ratio; `make final` reads its database |
| `make views` | the hand-off views in `build/views/`: GDS, LEF, Liberty and SPEF for each corner, netlist, the SDC of each mode and the pin table |
| `make signoff` | the release run: from an empty build folder, builds A0 and B0 side by side, runs each revision's own checks, cuts A1 from A0's final database, signs off A0, A1 and B0 with `--release` on that build, at most two at a time, runs each revision's DRC with the kit's extra rules (which a release of over 10,000 cells leaves out) with its own `--out`, then the GDS XOR and the spare map |
| `make a0-signoff` | A0's layout, views and own checks, and its whole `signoff run --record`, which writes its figures to runs/signoff.csv |
| `make path-classes PATHS_DB=... [PATHS_SPEF=...]` | the worst setup path to each endpoint by launching and capturing unit, with each class's clock arrivals and skew, at slow |
| `make check-floorplan`, `make check-final` | hold the placed database to the floorplan, spare and scan targets, and the final database to the spare share and reach over every placed cell |
| `make a1`, `make a1-bench`, `make a1-synth` | the A1 RTL, bench and model as the patches in `eco/` applied to a copy in `build/a1`, its bench runs, and its synthesis |
| `make respin`, `make a1-final`, `make a1-views`, `make a1-check`, `make a1-signoff` | revision A1 on the A0 final database (flow/respin.tcl), its fill and GDS, its hand-off views, its reset check and scan flush, and those checks with its whole sign-off `--record` (`signoff/cdfe_a1.toml`) |
| `make b0`, `make b0-bench`, `make b0-function` | the B0 copy in `build/b0` (patches in `b0/`, design file `build/b0/signoff.json`), its bench, and its bench, coverage and mutants |
| `make b0-synth`, `make b0-place`, `make b0-cts`, `make b0-final`, `make b0-views` | B0's layout in `build/b0/build`, in A0's die and core read from A0's floorplan (`make floorplan` first) |
| `make b0-frame`, `make b0-frame-fault`, `make b0-check` | B0's die, core, pins and macros against A0's final database, the same check failing on a moved pin, and B0's floorplan, reset, clock and scan checks |
| `make b0-signoff` | B0's whole `signoff run signoff/cdfe_b0.toml --record`, after its layout, views and checks |
| `scripts/stage_power.sh DB`, `scripts/power_breakdown.py` | the coef window's power of a placed or clock-tree database, and power by part, unit, clock kind and SRAM from a power folder |
| `make gds-xor`, `make spare-map` | the layer-by-layer XOR of the A0 and A1 GDS, and the CDFE spare cell map in `doc/` |
| `make antenna-strict [ANTENNA_GDS=...]` | the kit's antenna deck without its credit for a driver that only a higher metal joins (`scripts/antenna_strict.sh`), on A0's final GDS or the one named; a probe beside the sign-off, about 20 minutes on one thread |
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
| `doc/` | specification, interface specification, design review table, verification and integration notes |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact Python reference model, its tests and the golden-vector generator |
| `tests/cases/` | test inputs written by the project (golden vectors) |
| `constraints/` | SDC by mode (`func`, `shift`) and for the flow |
| `flow/` | ORFS configuration and the floorplan, grid, scan, spare and placement scripts |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configuration, locked limits and open items |
| `b0/` | revision B0: RTL, clock and frame patches, power faults, and its make targets |
| `runs/` | run table and run records |
