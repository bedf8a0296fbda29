# shaoyang-dms

shaoyang-dms is the neural demosaic engine of a camera ISP. It runs a small U-Net over 32 x 32 raw Bayer tiles and returns the 16 x 16 centre of each tile as 10-bit RGB. The design is a strip in ASAP7 at a 1.125 GHz core clock: eight mirrored hardened partitions (`dms_partition`, 24 int8 MAC lanes and seven SRAMs each) stand in two rows on a central spine, and the top level (`dms_top`) at the west end holds the tile dispatcher, the layer sequencer with four weight banks, the output merge and the register port.

![The routed strip: the west block with the four weight banks, the spine with its eastbound trunk and the eight partitions, drawn as their abstracts](runs/dms_top_routed.png)

The specification is in [doc/](doc/index.rst): the plan ([doc/spec.rst](doc/spec.rst)), the ports and registers ([doc/interface.rst](doc/interface.rst)), the arithmetic ([doc/network.rst](doc/network.rst)), the bus plan, the integration notes, the design review and the release note ([doc/release.rst](doc/release.rst)). Runs and their records are in [runs/](runs/README.rst).

## Status

Release 1.1 is commit 1a83e8e, which holds the recorded figures of run r18. One plain `make signoff`, with no flags, from a fresh clone of that commit into an empty build folder gave SIGNOFF PASS at both levels, sign-off's record check included, and every own check and flat timing passed (run r19, 5,825 s); `make handoff` from the same build wrote the 26 hand-off views and read each one back. [doc/release.rst](doc/release.rst) gives what changed since 1.0 and what stays open. The figures below are those of r18, which r19 reproduced.

Release 1.0 (commit d92bcfc, run r15) was signed off in a run with `--record`, in which sign-off's record check does not compare, and its figures were committed only later, together with changes to the layout. A plain `make signoff` of the 1.0 commit therefore ends in SIGNOFF FAIL for the top on the record check: `cell_area_um2` 3,868.3 against the 3,756.4 of r11 that its `runs/signoff.csv` holds (r18 records the check on that layout).

| figure | 1.0 (r15) | 1.1 (r18, r19) |
| --- | --- | --- |
| setup at SS, partition / top (sign-off) | +21.4 / +37.6 ps | +21.4 / +19.9 ps |
| hold at FF, partition / top (sign-off) | +8.0 / +4.2 ps | +9.7 / +9.8 ps |
| static IR drop, top / summed | 1.177% / 1.300% | 1.066% / 1.189% |
| power, workload bench, TT | 438.8 mW | 438.5 mW |
| top hold buffers | 3,850 | 3,811 |
| top global route markers | 41, under a limit of 60 | 5, under the common 10 |
| hand-off views | 23, SPEF without via resistance | 26, SPEF equal to sign-off's, top models at TT and in shift mode, each cell once in the top's GDS |

Between them: the final extraction takes the platform's via resistances (89162d5); a new stage repairs hold on sign-off's parasitics of the routed layout, and both levels' hold repair aims at the common 10 ps (a098afb); the clock tree's buffers keep off the partitions' pin groups, where the spine has no M5 straps (1f8e627, the cause of r16's IR miss); the top returns to the common limit of global route markers (46ae6a9); and the hand-off views are mended (fff6c49, 3c70819, cc38e4a). Runs r17 and r18 record the causes and the figures.

RTL freeze was declared at commit 1f22a00, and the RTL has not changed since. The outline was fixed at the same point from 53% utilization inside the partitions: a partition of 170.64 x 87.48 um and a strip of 832.464 x 208.44 um.

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock at SS with 5% OCV and 25 ps uncertainty | 889 ps | partition +21.4 ps, top +19.9 ps (sign-off); flat +21.3 ps | r18 |
| hold, FF corner | 0 ps | partition +9.7 ps, top +9.8 ps (sign-off); flat +10.0 ps | r18 |
| batch of eight tiles | at most 80,000 cycles | 61,635 cycles | bench `+test=workload`, r18 |
| weight broadcast, bank to every lane weight register | at most 6 cycles, same in all eight | 5 cycles, same in all eight | latency bench, r18 |
| result chain, farthest tile to the output port register | at most 7 cycles | 5 cycles | latency bench, r18 |
| SLVT share of cells | at most 25% at each level | partition 7.6%, top 2.8% (routed) | r18 |
| channels between partitions | at most 10 um | 9.936 um | r18 |
| partition utilization | 53% | 53.7% (cells and SRAMs over the outline, routed) | r18 |
| outline | about 4:1, die area goals 14,930 and 173,530 um2 | 832.464 x 208.44 um, 3.99:1; 14,928 and 173,519 um2 | r18 |
| static IR drop | 2% in all, 0.3% in a partition | partition 0.123%, top 1.066%, summed 1.189% (sign-off, own check) | r18 |
| cells in a partition | 52,000, and about 20,300 planned (26,000 at first) | 20,306 synthesized | r18 |
| top cells of its own | 28,000, and about 13,000 planned (14,000 at first) | 12,982 synthesized | r18 |
| cells in the strip | about 175,400 planned (222,000 at first) and 60 SRAMs | 175,430 synthesized and 60 SRAMs | r18 |
| power at the typical corner | 334 to 434 mW planned | 438.5 mW on the workload bench (estimate) | r18 |
| flat timing with extracted parasitics | both levels, both modes, SS and FF | passes: setup +21.3 ps (func, SS), hold +10.0 ps (FF) | r18 |

The plan's cell estimate was high. A partition synthesizes to 20,306 standard cells against 26,000 and the top to 12,982 of its own against 14,000, so the strip holds about 175,400 cells against 222,000, with the 60 SRAMs as planned. The planned size is now about 20,300 cells a partition and 175,400 for the strip. In a partition the difference lies in the logic and the buffers, and its cells are fewer but larger than the plan's 0.13 um2 each. The top's estimate held about 1,000 spine repeaters that the layout adds after synthesis (1,040 planned trunk repeaters now). "Cell counts" in the specification compares them by kind.

Open or unchecked:

- Crosstalk is not analysed. Sign-off has no crosstalk check, and the layout's repair runs without its crosstalk fixes (r09). The spine trunk carries 208 wires side by side on M6 from S0 to S1, cut by the planned repeaters into spans of about 90 um, at the router's default spacing, with the M6 power straps every 5.4 um between bands of them. Only the scan wires of chains 0 to 7 are routed at twice the width and spacing. "Crosstalk" in the integration notes gives the details.
- The SRAM views are typical only and have no layout, so figures on paths through them, their power and the IR drop are estimates, and their cells are empty in the GDS.
- The release note lists the remaining differences between the flow's timing and sign-off's.

## Building

The project needs the installed tools of the chip machine: the synthesis, layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), OpenROAD, KLayout, Verilator, Python 3 with NumPy, and the sign-off command `signoff`, which is the project's sign-off. Only its verdict SIGNOFF PASS signs a level off. `build/` holds every result and can be a link to a cache folder.

| command | what it does |
| --- | --- |
| `make check` | the test command: model self-checks, unit benches, sign-off's lock, design, bench, mutant and coverage checks on both levels, the partition's flow through global and detailed placement, the placed netlist's equivalence with the RTL, the early sign-off runs and the floorplan check |
| `make synth-partition synth-top` | synthesis of both levels |
| `make place-partition views-partition place-top` | floorplan, power grid, scan, placement and the partition's views for the top |
| `make final-partition`, `make final-top` | clock tree, routing, hold repair on sign-off's parasitics of the routed layout, fill, GDS, extraction by sign-off's extractor, the final timing and the partition's views for the top |
| `make signoff` | every level from the sources to GDS, the sign-off command at each level and the project's own checks on the routed layouts, flat timing among them (`make own-checks OWN_STAGE=final`); `SIGNOFF_FLAGS=--record` records the figures |
| `make handoff` | every hand-off view of both levels into `build/handoff/`, with a manifest, then `make handoff-check`, which reads each view back |
| `make bus-plan BUS_PLAN_RUN=NAME` | the bus plan as built, measured on the routed top, into doc/bus_plan_as_built.rst |
| `make timing-compare COMPARE_RUN=NAME` | the worst setup and hold paths of the flow and of sign-off side by side, into runs/timing_compare.txt |
| `make power-sources` | writes the top's feed points into its sign-off configuration from the power stage |
| `make check-floorplan` | the floorplan and scan targets on both placed levels |
| `make activity-trace` | the workload bench of both levels with a monitor bound into the RTL, which counts MAC operand, weight bus and SRAM pin toggles by whether the cycle's result is used, into tables under `build/activity/` |
| `make pictures` | the layout pictures in runs/ |
| `python3 model/gen_cases.py` | regenerates the test cases in tests/cases/ |

Each step reruns when the content of its inputs changes.
