# Alghero-CDFE

The CDFE is the column readout digital front end of a 2,048 x 1,536 stacked
HDR image sensor. It takes eight columns per 140 MHz pixel clock from the
column ADC array, performs digital CDS, per-column offset and gain, bad-column
replacement, black-level and row-noise subtraction, in-row defect correction
and the long/short exposure merge, and sends 16-bit HDR pixels to the output
formatter. It is one flat block in IHP SG13G2 with eight single-port SRAMs,
built with OpenROAD-flow-scripts.

![Routed CDFE, coloured by unit](doc/images/cdfe_routed.png)

Routed layout of run pass-5, the closing run of revision A0, which the release
run built again to the same figures: coefficient SRAMs at the west end and
delay SRAMs at the east end (grey), each pair facing a 142 um channel, lanes
0 to 7 (oranges, pinks, olives and cyans), estimator (red), coefficient store
(blue), delay store (green), APB and pixel control (purple), capture and stage
control (brown), spare groups (black).

## Status

Release 1.1 is commit 6f3ac71. Its release run, release-1.1 (run record
Release 1.1 under the corrected block limits, section 4), is `make signoff
FLOW_CORES=8 SIGNOFF_CORES=7` in a clean clone with a build folder that
started empty. It built revision A0 from the RTL, cut revision A1 from the
A0 final database, ran the project's own checks, signed off both revisions
with `--record`, and ran the GDS XOR and the spare map. It started at commit
3bd0997, whose fill check hung in a pool of forked workers; 6f3ac71 fills the
layers in one process, with the same GDS, and the make ran again from the
fill in the same folder.

- Revision A0 is **SIGNOFF PASS**: 29 checks passed, the lock and DRC with the kit's main deck and extra rules among them. Its figures equal those of release 1.0 in every digit that runs/signoff.csv holds.
- Revision A1 is **SIGNOFF PASS**: 30 checks passed, with `frozen` (11 of 11, no cell added, removed, resized or moved), the A1 cell goals, `electrical` (19 of 19) and DRC with the extra rules among them. Its figures equal release 1.0's A1 row of runs/signoff.csv.
- The layer-by-layer XOR of the A0 and A1 GDS passes: 44 layers compared, 13 differ, all metal, via or metal fill. The spare map came out unchanged.
- `signoff run --release`, the release bars with nothing open, is **SIGNOFF PASS** for both revisions: A0 30 checks passed, A1 31, each with `record` finding its 22 figures within 2% of runs/signoff.csv (run record, section 7). These ran on a build of the same layout, whose GDS is equal record for record to the release run's but for the header dates; at a release of over 10,000 cells the command leaves the kit's extra DRC rules out, which the `--record` runs ran.

- Revision B0 is **SIGNOFF PASS** under the locked power bound of 108.7 mW: run b0-4's whole `signoff run signoff/cdfe_b0.toml --record` passed 31 checks with signoff/pending empty, setup +0.484 ns and hold +0.068 ns, 98.49 mW in the coef window (Revision B0, closure, section 5). Release 1.2, the one `make signoff` that builds and signs off A0, A1 and B0 with `--release` on its own build, has **not been run**; release 1.1 above is the release of record.
- With revision B0 beside them, A0 and A1 were built again from commit
  fd0e953 in an empty build folder and signed off without `--record`: A0
  **SIGNOFF PASS** (30 checks), A1 **SIGNOFF PASS** (31), each with `record`
  finding its 22 figures within 2% of runs/signoff.csv (Revision B0, first
  pass, section 6).

Release 1.0 left both revisions SIGNOFF OPEN on the kit's TopMetal2 density
rule (TM2.c, at least 25% on the block) alone. Its locked limits asked for
the kit's density rules, which hold a whole filled chip, while TopMetal2
belongs to the die and the block leaves it empty. The locked limits now leave
those rules to the die, where TopMetal2 is drawn, and signoff/pending is
empty. The block's fill check in `make final` holds every filled layer to the
specification's density targets, a point or more inside the kit's limits
(Activ 39.89%, Metal3 the lowest at 37.38% in A0 and 37.37% in A1), with
TopMetal2 empty (specification, section 14).

The next table gives the requirements' targets against the measured figures
of both revisions. Runs are named as in the Table of the CDFE implementation
runs. Figures come from run release-1.1 (commit 6f3ac71), which repeats those
of release-1.0 (commit d375aa8), unless another source is named; the RTL function figures are those of the RTL frozen at
commit 75f1c65, and A1's of its patched copy. B0's figures come from run b0-4 (commit 569a0bf, whose B0 sources are
113fded's), its whole `signoff run --record` on that layout (Revision B0, closure, sections 4 to 6); A0's coef-window power
from `signoff run signoff/cdfe_a0_coef.toml --only power` on A0's rebuilt release layout at commit 2bc69c4.

| Target | Requirement | A0 | A1 | B0 | Source | State |
|---|---|---|---|---|---|---|
| Pixel clock, setup | 140 MHz at slow (1.08 V, 125 C), 5% OCV, 0.2 ns uncertainty | met in both modes at every corner, extracted, worst +0.480 ns (func, slow) | met in both modes at every corner, worst +0.479 ns | met in both modes at every corner, worst +0.484 ns (func, slow) | `signoff` (`slack`) | met |
| Hold | met at slow, typical and fast, 50 ps uncertainty | met in both modes at every corner, worst +0.070 ns (fast) | met in both modes at every corner, worst +0.067 ns | met in both modes at every corner, worst +0.068 ns (fast) | `signoff` (`slack`) | met |
| Throughput | 264 cycles per exposure row, sustained | 264 | 264 | 264 | bench run `workload` (`bench`, `gatesim`) | met |
| Latency, ADC port to output port | at most 22 cycles, fixed | 20 on every beat of every run | 20 on every beat of every run | 20 on every beat of every run | all bench runs | met |
| Outline | 5:1 strip | 3,893.40 x 778.68 um, 3,031,713 um2, the locked outline | the A0 outline (`frozen`) | the A0 outline, pins, pin order and ports (`frozen`, `make b0-frame`) | `signoff` (`lock`, `goals`, `frozen`) | met |
| Starting utilization, spares included | 52% | 52.2% in the locked die, with the spares sized for the final area | as A0, no cell added | 52.2% in A0's die | `make check-floorplan` | met |
| Spare cells | 2% of standard-cell area, every cell within 60 um of a group | 2.06% of the final standard-cell area (2.33% at placement), every one of 64,775 placed cells within 60 um, farthest 56.7 um, 320 groups, 85 flops | 35 spare cells used, 20,198 um2 (2.01%) left (A1 need not meet the reserve) | 2.19% of the final standard-cell area (2.33% at placement), every one of 64,527 placed cells within 60 um, farthest 56.7 um, 320 groups, 85 flops | `make check-final`, `make spare-map` | met |
| Metal-only respin | no cell added, removed, resized or moved; only metal and via layers change | \- | cells added, removed, resized and moved 0; placement, base layers, clock tree, pins, outline and ports as A0; the XOR finds 13 of 44 layers differing, all metal, via or metal fill | \- (an all-layer revision) | `signoff` (`frozen`, `goals`), `make gds-xor` | met |
| Equivalence | the layout against its RTL | `equiv` proves the final netlist equal to the synthesized one at every point. `rtl` proves 20,816 of 20,826 points against the A0 RTL in release-1.1 (10 bits of `clip_sum`, [6] to [15], on random cycles; release-1.0 left 17 bits of `u_estimator.clip_sum` ([6] to [15]), `cds_sum` ([10]) and `corrected_sum` ([6] to [10], [12])); those bits rest on 64 random runs of 20,000 cycles without a difference and on the gate-level runs, of which `edges` and `black` drive these sums far from zero | as A0 against the patched RTL, with 20,756 of 20,772 points proved and 16 bits of the same sums on random cycles (10, all in `clip_sum`, in release-1.1 and its release check), and `clamp` also drives them | `equiv` proves the final netlist equal to B0's synthesized one at every point; `rtl` proves 6,211 of 6,221 register next states against B0's RTL, the 10 others bits of `clip_sum` on random cycles | `signoff` (`equiv`, `rtl`, `gatesim`), CDFE verification, section 9 | proved but for the bits on random cycles |
| Layers | signals Metal1 to Metal5; grid on Metal5 and TopMetal1 | no signal wire above Metal5; grid on Metal1, Metal5 and TopMetal1; TopMetal2 left empty | as A0 | as A0 | `signoff` (`routing`, `grid`) | met |
| Static IR drop | 2% per rail | 0.086% (1.03 mV) at 104.8 mW, fed at every TopMetal1 supply pin | 0.086% (1.03 mV) at 104.8 mW | 0.098% (1.18 mV) at 98.5 mW (coef window) | `signoff` (`ir`, `power`) | met |
| Clocks | built tree, clock-pin slew at most 150 ps at typical, port registers near the mean arrival | passes; insertion 2.479 ns (pix_clk) and 1.561 ns (apb_pclk) at slow, port-register skew 0.217 ns, clock-pin slew 81 ps at worst; every SRAM clock 0.389 to 0.428 ns ahead of its registers at slow | passes (16 of 16 items), the tree of A0; the new flag on the ungated leaf clknet_leaf_12_pix_clk_regs, 8 sinks with it | passes (16 of 16); insertion 2.771 ns (pix_clk) and 1.551 ns (apb_pclk) at slow, port-register skew 0.298 ns (sign-off) and 0.103 ns off the mean (`make clock-report`), clock-pin slew 83 ps; every SRAM clock 0.335 to 0.457 ns ahead of its registers | `signoff` (`clocks`), `make clock-report` | met |
| Electrical | Liberty's and the SDC's slew, capacitance and fanout | every pin within its limits at every corner, in both modes | every pin within its limits at every corner, in both modes (the first cut had one fanout pin at 9 against 8) | every pin within its limits at every corner, in both modes | `signoff` (`electrical`) | met |
| Cell count | about 30,000 (an estimate), gain width 10 to 14 bits chosen nearest it | width 10, the nearest: 48,436 cells synthesized without synthesis buffers (50,462 at 12 bits, 51,680 at 14); the specification's plan is corrected to this count by unit (section 13.1) | as A0, on spares | A0's RTL with B0's read gating: 50,710 synthesized cells as the sign-off counts them (A0 50,723 by the same count) | First synthesis and placement of the full CDFE, section 6, scripts/cell_count.tcl | above the estimate |
| Density | the specification's density targets, a point inside the kit's limits, TopMetal2 left to the die | every filled layer within its target: Activ 39.89%, GatPoly 23.91%, Metal1 to Metal5 37.38 to 42.62%, TopMetal1 31.47%; TopMetal2 empty | A0's within 0.01 point, TopMetal2 empty | every filled layer within its target (fill check in `make b0-final`), TopMetal2 empty | fill check in `make final` and `make a1-final` (scripts/metal_fill.py) | met, with the kit's density rules judged on the die |
| Scan | full scan, chains that never mix domains | 9 chains (8 pix_clk, 1 apb_pclk), 6,196 flops, every chain flushes on the final database | the new flag in chain 5, one flop longer, every chain flushes | 9 chains, 6,196 flops, every chain flushes on the final database | scripts/scan_flush.sh | met |
| Function | bench, coverage, mutants | `bench` 14 of 14 items on the RTL, `gatesim` 20 of 20 on both netlists; coverage 99.0% lines, 98.1% branches; mutants 29 of 30 and 16 of 20 | `bench` 16 of 16 on the patched RTL, `gatesim` 24 of 24; coverage 99.0% lines, 98.1% branches; mutants 29 of 30 and 16 of 20 | `bench` 14 of 14 on B0's RTL, `gatesim` 20 of 20; coverage 99.0% lines, 98.1% branches; mutants 29 of 30 and 17 of 20; faults 12 of 12 power faults caught | `signoff` (`bench`, `gatesim`, `coverage`, `mutants`) | met |
| Sign-off | SIGNOFF PASS for A0 and A1 | SIGNOFF PASS, 29 checks passed (release-1.1); `--release` SIGNOFF PASS, 30 passed; 104.8 mW, 3.06 m of wire, 0 router violations | SIGNOFF PASS, 30 checks passed (release-1.1); `--release` SIGNOFF PASS, 31 passed | SIGNOFF PASS, 31 checks passed (run b0-4, `--record`); `--release` not yet run on a release build | `signoff run --record`, `--release` | met |
| Power, B0 | at most 108.7 mW in the coef window, a tenth below A0's figure there (locked) | 120.78 mW in the coef window (127.25 mW with the SRAMs counted from their accesses); 104.77 mW in the workload run | \- | 98.49 mW in the coef window (104.77 mW with the SRAMs counted from their accesses); 56.60 mW in the workload run | `signoff` (`power`, `goals`), scripts/power_breakdown.py | met |

Open items beyond the table:

- The `--release` checks ran on the build of run record section 3 (commit 3bd0997), not on the release run's own build; that build's GDS equals the release run's record for record but the header dates, and its A0 database differs only in the pin order of three ECO nets.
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

Routed layout of revision B0, run b0-4, in A0's die with A0's macros and
pins, coloured as the picture of A0 above.

The run records are Revision B0, first pass (runs/b0_first_pass.rst) and
Revision B0, closure (runs/b0_closure.rst).

- A0's power in that window is **120.78 mW** (104.77 mW in the workload run,
  the released figure), so B0's goal, nine tenths of it, is 108.7 mW, which
  the locked limits now hold as the bound on B0's `power_mw`.
- The closing run b0-4 (B0 sources of commit 113fded, `make b0-views b0-check
  FLOW_CORES=8`, then `make b0-signoff` at commit 569a0bf) is **SIGNOFF
  PASS**: 31 checks, signoff/pending empty, `goals` reading power_mw 98.491
  against at most 108.7. Setup +0.484 ns at slow (A0 +0.480 ns), hold
  +0.068 ns at fast, IR drop 0.098%, 0 DRC with the extra rules, `frozen`
  holding A0's outline, pins, pin order and ports, `equiv` against B0's
  netlist, faults 12 of 12. Its figures replace run b0-3's B0 row in
  runs/signoff.csv; A0's and A1's rows are unchanged.
- B0's clock-tree stage takes three steps that the first pass lacked
  (`flow/useful_skew.tcl` in `b0/clock.patch`, record section 3): port
  registers more than 0.12 ns late are hung higher up the tree, gated
  branches that capture with short setup slack and launch with long slack
  get a buffer before their gate within their hold slack (24 buffers), and
  11 slow drivers near critical paths take a stronger cell. At the clock-tree
  stage they took setup from +0.215 to +0.573 ns and the pix_clk port
  registers from 0.390 to 0.103 ns off their mean, for 0.14 mW there and
  0.12 mW in the sign-off.

Power, as the sign-off gives it and with each SRAM counted from its
simulated reads and writes times the Liberty energies (the sign-off weighs
a macro's clock-pin states by the product of its enables' duties and counts
the delay macros at about half their access energy):

| Run | A0, sign-off | A0, SRAMs by accesses | B0, sign-off | B0, SRAMs by accesses |
|---|---|---|---|---|
| coef window (the goal's) | 120.78 mW | 127.25 mW | **98.49 mW** | 104.77 mW |
| workload run | 104.77 mW | 112.80 mW | 56.60 mW | 62.08 mW |

The goal is judged on the sign-off's figure, 98.49 mW against 108.7 mW, and
also holds on the access count (104.77 mW). Figures: run b0-4 and B0's
workload run on its layout, and A0's two power runs at commit 2bc69c4
(record, section 6).

Open for B0:

- Release 1.2 has not been run: the one `make signoff` from an empty build
  folder that builds A0, A1 and B0, signs each off with `--release` on that
  build, runs the kit's extra DRC rules on the same build and then the GDS
  XOR and the spare map (record, section 7). B0's hand-off views of record
  will come from it. A `--release` run of B0 on run b0-4's own layout, as a
  preview and not the release, was SIGNOFF PASS with 32 checks and `record`
  22 of 22.
- In the sign-off's own port-register measure B0's pix_clk registers lie
  0.298 ns from the mean at slow against A0's 0.217 ns, set by the ADC
  capture branch, which routing leaves 0.30 ns early; the project's clock
  report gives 0.103 ns (A0 0.149 ns). Delaying the capture gate was not
  tried (record, section 5).
- B0's mutants 14, 91, 107 and 109 survive, since the mutants check runs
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
