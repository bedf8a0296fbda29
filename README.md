# shaoyang-dms

shaoyang-dms is the neural demosaic engine of a camera ISP. It runs a small U-Net over 32 x 32 raw Bayer tiles and returns the 16 x 16 centre of each tile as 10-bit RGB. The design is a strip in ASAP7 at a 1.125 GHz core clock: eight mirrored hardened partitions (`dms_partition`, 24 int8 MAC lanes and seven SRAMs each) stand in two rows on a central spine, and the top level (`dms_top`) at the west end holds the tile dispatcher, the layer sequencer with four weight banks, the output merge and the register port.

![The top level after placement: the west block with the four weight banks, the spine and the eight partitions](runs/dms_top_placed.png)

The specification is in [doc/](doc/index.rst): the plan ([doc/spec.rst](doc/spec.rst)), the ports and registers ([doc/interface.rst](doc/interface.rst)), the arithmetic ([doc/network.rst](doc/network.rst)), the bus plan, the integration notes and the design review. Runs and their records are in [runs/](runs/README.rst).

## Status

RTL freeze was declared at commit 1f22a00, the last change to the RTL (the reset synchronizers' bypass in kit cells). From then on an RTL change needs a reason from a report, a review or a failing test. The outline was fixed at the same point from 53% utilization inside the partitions: a partition of 170.64 x 87.48 um and a strip of 832.464 x 208.44 um.

Both levels are routed to GDS and signed off, each by its own whole run in both modes at the three corners (r11). The partition's run gives SIGNOFF PASS with 27 checks passed (runs/dms_partition_signoff.txt), and the top's with 29, the levels check on the partition's run among them (runs/dms_top_signoff.txt). Every own check passes on the final layouts, flat timing across both levels passes in both modes at SS and FF, and a clean checkout rebuilds both GDS files bit for bit (r10). No sign-off check is pending, so `signoff/pending` is empty. What is still open is listed below the table.

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock at SS with 5% OCV and 25 ps uncertainty | 889 ps | partition +21.4 ps, top +24.5 ps (sign-off, extracted); flat +16.6 ps | r11 |
| hold, FF corner | 0 ps | partition +8.0 ps, top +5.7 ps (sign-off); flat +10.0 ps | r11 |
| batch of eight tiles | at most 80,000 cycles | 61,635 cycles | bench `+test=workload` |
| weight broadcast, bank to every lane weight register | at most 6 cycles, same in all eight | 5 cycles, same in all eight | latency bench |
| result chain, farthest tile to the output port register | at most 7 cycles | 5 cycles | latency bench |
| SLVT share of cells | at most 25% at each level | partition 7.6%, top 7.3% (routed) | r11 |
| channels between partitions | at most 10 um | 9.936 um | r10 |
| partition utilization | 53% | 53.7% (cells and SRAMs over the outline, routed) | r11 |
| outline | about 4:1 | 832.464 x 208.44 um, 3.99:1 | r10 |
| static IR drop | 2% in all, 0.3% in a partition | partition 0.123%, top 1.370%, summed 1.493% (sign-off, own check) | r11 |
| cells in a partition | 52,000, and about 20,300 planned (26,000 at first) | 20,306 synthesized | r11 |
| top cells of its own | 28,000, and about 13,000 planned (14,000 at first) | 12,982 synthesized | r11 |
| cells in the strip | about 175,400 planned (222,000 at first) and 60 SRAMs | 175,430 synthesized and 60 SRAMs | r11 |
| power at the typical corner | 334 to 434 mW planned | 438.5 mW on the workload bench (estimate) | r11 |
| flat timing with extracted parasitics | both levels, both modes, SS and FF | passes: setup +16.6 ps (func, SS), hold +10.0 ps (FF) | r11 |

The figures are those of the runs named, recorded in runs/, and those of r11 are replaced by the next whole run of each level.

The plan's cell estimate was high. A partition synthesizes to 20,306 standard cells against 26,000 and the top to 12,982 of its own against 14,000, so the strip holds about 175,400 cells against 222,000, with the 60 SRAMs as planned. The planned size is now about 20,300 cells a partition and 175,400 for the strip. In a partition the difference lies in the logic and the buffers, and its cells are fewer but larger than the plan's 0.13 um2 each. The top's estimate held about 1,000 spine repeaters that the layout adds after synthesis. "Cell counts" in the specification compares them by kind.

Open items:

- Crosstalk is not analysed. Sign-off has no crosstalk check, and the layout's repair runs without its crosstalk fixes (r09). The spine trunk carries 208 wires side by side on M6 for about 521 um from S0 to S1, at the router's default spacing, with the M6 power straps every 5.4 um between bands of them, and a trunk bit is the top's worst setup path at +24.5 ps (r11). Only the scan wires of chains 0 to 7 are routed at twice the width and spacing. "Crosstalk" in the integration notes gives the details.
- The top has no LEF or Liberty view yet, so `make handoff` gives the strip for flat timing only.
- `make signoff` has not been run from a clean checkout in one go.
- The SRAM views are typical only, so figures on paths through them and their power are estimates.

## Building

The project needs the installed tools of the chip machine: the synthesis, layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), OpenROAD, Verilator, Python 3 with NumPy, and the sign-off command `signoff`, which is the project's sign-off. Only its verdict SIGNOFF PASS signs a level off. `build/` holds every result and can be a link to a cache folder.

| command | what it does |
| --- | --- |
| `make check` | the test command: model self-checks, unit benches, sign-off's lock, design, bench, mutant and coverage checks on both levels, the partition's flow through global and detailed placement, the placed netlist's equivalence with the RTL, the early sign-off runs and the floorplan check |
| `make synth-partition synth-top` | synthesis of both levels |
| `make place-partition views-partition place-top` | floorplan, power grid, scan, placement and the partition's views for the top |
| `make final-partition`, `make final-top`, `make handoff` | clock tree, routing, fill, extraction, GDS, and the partition's LEF and Liberty views |
| `make signoff` | every level from the sources to GDS, the sign-off command at each level and the project's own checks (`make own-checks`) |
| `make power-sources` | writes the top's feed points into its sign-off configuration from the power stage |
| `make check-floorplan` | the floorplan and scan targets on both placed levels |
| `make pictures` | the layout pictures in runs/ |
| `python3 model/gen_cases.py` | regenerates the test cases in tests/cases/ |

Each step reruns when the content of its inputs changes.
