# shaoyang-dms

shaoyang-dms is the neural demosaic engine of a camera ISP. It runs a small U-Net over 32 x 32 raw Bayer tiles and returns the 16 x 16 centre of each tile as 10-bit RGB. The design is a strip in ASAP7 at a 1.125 GHz core clock: eight mirrored hardened partitions (`dms_partition`, 24 int8 MAC lanes and seven SRAMs each) stand in two rows on a central spine, and the top level (`dms_top`) at the west end holds the tile dispatcher, the layer sequencer with four weight banks, the output merge and the register port.

The specification is in [doc/](doc/index.rst): the plan ([doc/spec.rst](doc/spec.rst)), the ports and registers ([doc/interface.rst](doc/interface.rst)), the arithmetic ([doc/network.rst](doc/network.rst)), the bus plan, the integration notes, the design review and the release note ([doc/release.rst](doc/release.rst)). Runs and their records are in [runs/](runs/README.rst).

## Status

Release 2.1 adds a clear of the batch count and a count-wrapped bit: a write of `ERROR_CLEAR` with bit 2 at 1 sets the batch count (`STATUS` bits 31:16) to 0, and `STATUS` bit 4 tells that the count has passed from 0xFFFF to 0 ("Batch count clear and wrap" in [doc/interface.rst](doc/interface.rst)). It is a metal-only ECO on release 2.0's routed top, made from 14 of the top's spare cells: no cell was added, removed, moved or resized, 37 nets were rerouted as the cone plan gave in advance, and only the masks M1 to M5 and V1 to V4 of the top change. The partition and every one of its views are release 2.0's. Release 2.0's sources, flow and databases are unchanged, and the ECO's patches and stages are in [eco/batch/](eco/batch/README.rst). Release 2.1 is commit 0d0ef9a, which holds the recorded figures of its run r34: SIGNOFF PASS for `dms_partition` and for the ECO top `dms_top_batch`, whose configuration freezes release 2.0's ports, pins, outline, base layers, clock tree and every layer from V5 up, and every own check on the ECO top passed. One plain `make signoff` of that commit, with no flags, from a fresh clone into an empty build folder gave SIGNOFF PASS for `dms_partition`, `dms_top` and `dms_top_batch`, each with sign-off's record check comparing and its goals met, and every own check passed, 15 of 15 and 9 of 9 on the ECO top (run r35, 6,328 s); `make handoff` from the same build wrote and read back both folders of views, release 2.1's with the spare inventory after the ECO, its abstract equal to release 2.0's.

![The area that the ECO changed, with the used spares and the rerouted nets highlighted](runs/r33_changed_after.png)

Release 2.0 is a new base for both levels. Its function at the ports is release 1.3's, with the record of framing breaks on the tile stream (`STATUS` bit 3, `FRAMING_BREAKS` at index 0x06, cleared by `ERROR_CLEAR` bit 1) now in the top's RTL, and both levels hold spare gates and scan flip-flops in their base layers, so that the next small change can be made in the metal layers alone. A flow stage puts them in clusters where the control logic was placed: every control register finds at least 20 gates and 4 flip-flops on its own clock within 40 um at the top, and 10 gates and 2 flip-flops in a partition ("Spare cells" in [doc/spec.rst](doc/spec.rst)). Both levels were rebuilt from source, and their abstracts keep release 1.3's outline, pins and pin shapes. Release 2.0 is commit 8719a98, which holds the recorded figures of its run r31. One plain `make signoff` of it, with no flags, from a fresh clone into an empty build folder gave SIGNOFF PASS for `dms_partition` and `dms_top`, each with sign-off's record check comparing and its goals met, and every own check passed (run r32, 5,835 s); `make handoff` from the same build wrote and read back every view and both spare inventories, with both abstracts' pins equal to release 1.3's.

![The top's final layout with its 580 spare cells highlighted, near the register port, the core registers and the merge](runs/dms_top_spares.png)

| figure | 1.3 (r26, r27, r29) | 2.0 (r31) | 2.1 (r34) |
| --- | --- | --- | --- |
| setup at SS, partition / top (sign-off) | +27.5 / +11.6 ps | +42.9 / +17.0 ps | +42.9 / +12.4 ps |
| hold at FF, partition / top (sign-off) | +10.0 / +8.4 ps | +8.8 / +9.6 ps | +8.8 / +9.6 ps |
| flat timing, setup at SS / hold at FF | +10.8 / +8.3 ps | +15.1 / +9.9 ps | +14.7 / +10.1 ps |
| static IR drop, top / summed | 0.749% / 0.905% | 0.843% / 0.978% | 0.843% / 0.978% |
| power, workload bench, TT, partition / strip | 27.5 / 258.0 mW | 27.5 / 258.5 mW | 27.5 / 258.5 mW |
| cell area, partition / top | 3,766.8 / 3,933.8 um2 | 3,778.5 / 3,928.0 um2 | 3,778.5 / 3,928.0 um2 |
| cells synthesized, partition / top | 20,468 / 13,082 | 20,468 / 13,070 | 20,468 / 13,155 (the patched RTL, for the equivalence proof) |
| cells placed and routed, partition / top | 23,987 / 23,214 | 24,096 / 22,876 | 24,096 / 22,876 |
| ECO: cells added, removed, moved, resized / nets rerouted | | | 0, 0, 0, 0 / 37 (plan 37) |
| masks changed at the top | | all | M1 to M5, V1 to V4 |
| spares, partition: clusters / gates / flip-flops / ties | none | 6 / 60 / 12 / 18 | 6 / 60 / 12 / 18 |
| spares, top: clusters / gates / flip-flops / ties | none | 20 / 400 / 80 / 100 | 20 / 400 / 80 / 100 |
| spares used at the top | | | 4 NOR2x1, 4 NAND2x1, 3 INVx1, 1 AOI21x1, 1 AO22x1, 1 SDFHx1 |
| spares left at the top: gates / flip-flops / least in reach of a control register | | 400 / 80 / 40 and 6 | 387 (39 AO22x1, 39 AOI21x1, 40 BUFx2, 77 INVx1, 56 NAND2x1, 56 NOR2x1, 20 OA21x2, 40 OAI21x1, 20 XOR2x1) / 79 SDFHx1 / 34 and 6 |
| batch cycles | 61,635 | 61,635 | 61,635 |

The 2.1 column comes from r34 (sign-off of the partition and the ECO top, and the own checks on the ECO top) at commit 0d0ef9a, and the ECO's counts from its sign-off goals and the cone plan ([eco/batch/plan.rst](eco/batch/plan.rst)). The partition's figures are release 2.0's layout signed off again. The top's setup fell 4.6 ps in sign-off with the path unchanged: its port budgets count from the register nearest the mean clock arrival, which moved 4.4 ps later with the ECO (r34). The spare flip-flop that holds the wrapped bit is outside scan, so release 2.0's scan patterns must be generated again, and none were. [doc/release.rst](doc/release.rst) lists what changed and what stays open, and [doc/design_review.rst](doc/design_review.rst) the fourth review's findings on the ECO plan.

The summed IR drop rose by 0.073 points: the top's worst point is a clock leaf buffer at the far end of the north bank channel, where the grid has few straps. Moving such buffers onto a strap would mend it, and is not done in this release. [doc/release.rst](doc/release.rst) lists what changed and what stays open.

Release 1.3 is commit 9389de5 and rebuilds from it: it added the framing record as an all-layer ECO on release 1.2's routed top (run r29). Main no longer holds that ECO's patch set; the general ECO scripts are in [eco/](eco/README.rst).

Release 1.2 is commit 4b9afa7, which holds the recorded figures of run r23. One plain `make signoff`, with no flags, from a fresh clone of that commit into an empty build folder gave SIGNOFF PASS at both levels, sign-off's record check and both power goals included, and every own check and flat timing passed (run r24, 5,321 s); `make handoff` from the same build wrote the 26 hand-off views and read each one back. It is a power recovery with the function unchanged: every SRAM is clocked through a gate on its own enable, which takes the strip from 438.5 to 258.0 mW on the workload bench. The sign-off configurations hold power goals beside the locked limits, at most 395 mW for the strip and 30 mW for a partition. [doc/release.rst](doc/release.rst) gives what changed since 1.1 and what stays open. The figures below are those of r23, which r24 reproduced.

Release 1.1 is commit 1a83e8e (runs r18 and r19). Release 1.0 (commit d92bcfc, run r15) was signed off in a run with `--record`, in which sign-off's record check does not compare, and its figures were committed only later, together with changes to the layout. A plain `make signoff` of the 1.0 commit therefore ends in SIGNOFF FAIL for the top on the record check: `cell_area_um2` 3,868.3 against the 3,756.4 of r11 that its `runs/signoff.csv` holds (r18 records the check on that layout).

Power on the workload bench at the typical corner, from sign-off's power check, by kind of cell and level (`scripts/power_breakdown.py`, mW):

| kind | partition, 1.1 (r18) | partition, 1.2 (r23) | top's own, 1.1 (r18) | top's own, 1.2 (r23) |
| --- | --- | --- | --- | --- |
| SRAMs, own Liberty | 22.091 | 1.356 | 12.663 | 1.091 |
| SRAM adders of the limits | 19.000 | 19.000 | 32.000 | 32.000 |
| clock buffers | 2.236 | 1.854 | 1.843 | 1.742 |
| clock gates | 0.043 | 0.056 | 0.090 | 0.101 |
| registers | 3.830 | 3.817 | 2.139 | 2.137 |
| trunk repeaters | | | 0.392 | 0.398 |
| hold buffers | 0.036 | 0.054 | 0.006 | 0.007 |
| other buffers and inverters | 0.444 | 0.463 | 0.338 | 0.312 |
| combinational logic | 0.925 | 0.908 | 0.239 | 0.097 |
| level | 48.605 | 27.509 | 49.710 | 37.885 |
| strip, with eight partitions | | | 438.548 | 257.957 |

| figure | 1.1 (r18, r19) | 1.2 (r23) |
| --- | --- | --- |
| setup at SS, partition / top (sign-off) | +21.4 / +19.9 ps | +27.5 / +10.3 ps |
| hold at FF, partition / top (sign-off) | +9.7 / +9.8 ps | +10.0 / +9.5 ps |
| static IR drop, top / summed | 1.066% / 1.189% | 0.746% / 0.902% |
| power, workload bench, TT, partition / strip | 48.6 / 438.5 mW | 27.5 / 258.0 mW |
| hold buffers, partition / top | 1,384 / 3,811 | 1,743 / 4,179 |
| top global route markers | 5 | 1 |

r20 broke the power down and found the cause: the SRAMs' Liberty charges every clock edge, and the enables are high in 0.3 to 6.6% of the cycles. r21 traced the cycles whose results are not used on the RTL, r22 gated the SRAM clocks and measured the step, and r23 is the whole run.

RTL freeze was declared at commit 1f22a00. The RTL has changed twice since: in 3ecb7d8, where the three SRAM wrappers gained their clock gates, and in b155934, where release 1.3's framing record was folded into the top for release 2.0. The outline was fixed at RTL freeze from 53% utilization inside the partitions: a partition of 170.64 x 87.48 um and a strip of 832.464 x 208.44 um.

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock at SS with 5% OCV and 25 ps uncertainty | 889 ps | partition +42.9 ps, top +12.4 ps (sign-off, release 2.1's ECO top; release 2.0's +17.0 ps in r31); flat +14.7 ps | r34 |
| hold, FF corner | 0 ps | partition +8.8 ps, top +9.6 ps (sign-off, release 2.1); flat +10.1 ps | r34 |
| batch of eight tiles | at most 80,000 cycles | 61,635 cycles | bench `+test=workload`, r23 |
| weight broadcast, bank to every lane weight register | at most 6 cycles, same in all eight | 5 cycles, same in all eight | latency bench, r23 |
| result chain, farthest tile to the output port register | at most 7 cycles | 5 cycles | latency bench, r23 |
| SLVT share of cells | at most 25% at each level | partition 10.2%, top 2.8% (routed) | r31 |
| channels between partitions | at most 10 um | 9.936 um | r23 |
| partition utilization | 53% | 54.0% with the spares, 53.9% without (cells and SRAMs over the outline, routed) | r31 |
| outline | about 4:1, die area goals 14,930 and 173,530 um2 | 832.464 x 208.44 um, 3.99:1; 14,928 and 173,519 um2 | r23 |
| static IR drop | 2% in all, 0.3% in a partition | partition 0.135%, top 0.843%, summed 0.978% (sign-off, own check, release 2.1) | r34 |
| cells in a partition | 52,000, and about 20,300 planned (26,000 at first) | 20,468 synthesized | r31 |
| top cells of its own | 28,000, and about 13,000 planned (14,000 at first) | 13,070 synthesized | r31 |
| cells in the strip | about 175,400 planned (222,000 at first) and 60 SRAMs | 176,814 synthesized and 60 SRAMs | r31 |
| power at the typical corner | 334 to 434 mW planned; goals of at most 395 mW for the strip and 30 mW for a partition | 258.5 mW on the workload bench, 27.5 mW a partition (estimate, release 2.1) | r34 |
| flat timing with extracted parasitics | both levels, both modes, SS and FF | passes with release 2.1's ECO top: setup +14.7 ps (func, SS), hold +10.1 ps (FF) | r34 |

The plan's cell estimate was high. A partition synthesized to 20,306 standard cells at RTL freeze against 26,000, and the top to 12,982 of its own against 14,000, so the strip held about 175,400 cells against 222,000, with the 60 SRAMs as planned. The planned size is now about 20,300 cells a partition and 175,400 for the strip. With the SRAM clock gates of release 1.2 the counts are 20,468 and 13,066. In a partition the difference lies in the logic and the buffers, and its cells are fewer but larger than the plan's 0.13 um2 each. The top's estimate held about 1,000 spine repeaters that the layout adds after synthesis (1,040 planned trunk repeaters now). "Cell counts" in the specification compares them by kind.

The strip's power is now below the plan's range of 334 to 434 mW. Of its 258.0 mW, 184.0 mW are the SRAM adders that the limits fix for each macro.

Open or unchecked:

- Crosstalk is not analysed. Sign-off has no crosstalk check, and the layout's repair runs without its crosstalk fixes (r09). The spine trunk carries 208 wires side by side on M6 from S0 to S1, cut by the planned repeaters into spans of about 90 um, at the router's default spacing, with the M6 power straps every 5.4 um between bands of them. Only the scan wires of chains 0 to 7 are routed at twice the width and spacing. "Crosstalk" in the integration notes gives the details.
- The SRAM views are typical only and have no layout, so figures on paths through them, their power and the IR drop are estimates, and their cells are empty in the GDS.
- The release note lists the remaining differences between the flow's timing and sign-off's.

## Building

The project needs the installed tools of the chip machine: the synthesis, layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), OpenROAD, KLayout, Verilator, Python 3 with NumPy, and the sign-off command `signoff`, which is the project's sign-off. Only its verdict SIGNOFF PASS signs a level off. `build/` holds every result and can be a link to a cache folder.

| command | what it does |
| --- | --- |
| `make check` | the test command: model self-checks, unit benches (the core registers' bench with its mutant among them, the batch count's bench with its eight mutants and the GDS comparison's cases), sign-off's lock, design, bench, mutant and coverage checks on both levels, its lock, design and bench checks on release 2.1's patched copy, the patched model's self-checks and the patched bench on release 2.0's RTL, the partition's flow through global and detailed placement, the placed netlist's equivalence with the RTL, the early sign-off runs, and the floorplan, scan and spare cell check of both placed levels |
| `make synth-partition synth-top` | synthesis of both levels |
| `make place-partition views-partition place-top` | floorplan, power grid, scan, placement with the spare cells, and the partition's views for the top |
| `make final-partition`, `make final-top` | clock tree, routing, hold repair on sign-off's parasitics of the routed layout, fill, GDS, extraction by sign-off's extractor, the final timing, the spare cell inventory and the partition's views for the top |
| `make signoff` | both levels from the sources to GDS, the sign-off command on `dms_partition` and `dms_top`, and the project's own checks on the routed layouts, flat timing and the spare check among them (`make own-checks OWN_STAGE=final`); then release 2.1's ECO top, the sign-off command on `dms_top_batch` and the own checks on the ECO top (`make own-checks-batch`); `SIGNOFF_FLAGS=--record` records the figures of all three |
| `make eco-batch` | release 2.1's ECO top from release 2.0's routed top: the patched sources, their synthesis, the cone plan, the route of the planned nets, the splice, the final stage, extraction, timing, GDS, per-net timing and the spare inventory after the ECO (`eco/batch/README.rst`) |
| `make eco-batch-compare`, `make eco-batch-bench-on-2.0`, `make eco-batch-pictures` | release 2.0's bench on both RTLs with their port traces compared; the patched bench on release 2.0's RTL; pictures of the changed area |
| `make own-checks-batch` | the own checks on the ECO top: scan shift, four-state reset, spares, flat timing, summed IR drop, the ECO's nets against the plan, and the masks it changes (`make check-masks-batch`) |
| `make handoff` | every hand-off view of both levels, with the spare cell inventories, into `build/handoff/` with a manifest, and the ECO top's views into `build/handoff_batch/`, then `make handoff-check`, which reads each view back, compares both abstracts' outline, pins and pin shapes with release 1.3's and the ECO top's abstract with release 2.0's |
| `make bus-plan BUS_PLAN_RUN=NAME` | the bus plan as built, measured on the routed top, into doc/bus_plan_as_built.rst |
| `make timing-compare COMPARE_RUN=NAME` | the worst setup and hold paths of the flow and of sign-off side by side, into runs/timing_compare.txt; `make timing-compare-batch` does the same with the ECO top |
| `make power-sources` | writes the top's feed points into its sign-off configuration from the power stage |
| `make check-floorplan` | the floorplan and scan targets on both placed levels |
| `python3 scripts/power_breakdown.py build/signoff/LEVEL` | the power of a level's last sign-off run by kind of cell and by unit; `scripts/clock_gating_share.py` gives the share of registers behind a clock gate from a netlist |
| `make pin-slack`, `make pin-slack-batch` | the partition's pin-group slack and clock figures for the integration notes, from sign-off's reports of both levels and a timer session of each level at SS and FF. It fails on a missing or cut-short report, but a session file that lost lines and still ends in its closing line is not caught |
| `make activity-trace` | the workload bench of both levels with a monitor bound into the RTL, which counts MAC operand, weight bus and SRAM pin toggles by whether the cycle's result is used, into tables under `build/activity/` |
| `make pictures` | the layout pictures in runs/, those of the spare cells among them |
| `python3 model/gen_cases.py`, `python3 model/framing_cases.py` | regenerate the test cases in tests/cases/ |

Each step reruns when the content of its inputs changes.
