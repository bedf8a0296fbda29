# shaoyang-dms

shaoyang-dms is the neural demosaic engine of a camera ISP. It runs a small U-Net over 32 x 32 raw Bayer tiles and returns the 16 x 16 centre of each tile as 10-bit RGB. The design is a strip in ASAP7 at a 1.125 GHz core clock: eight mirrored hardened partitions (`dms_partition`, 24 int8 MAC lanes and seven SRAMs each) stand in two rows on a central spine, and the top level (`dms_top`) at the west end holds the tile dispatcher, the layer sequencer with four weight banks, the output merge and the register port.

![The top level after placement: the west block with the four weight banks, the spine and the eight partitions](runs/dms_top_placed.png)

The specification is in [doc/](doc/index.rst): the plan ([doc/spec.rst](doc/spec.rst)), the ports and registers ([doc/interface.rst](doc/interface.rst)), the arithmetic ([doc/network.rst](doc/network.rst)), the bus plan, the integration notes and the design review. Runs and their records are in [runs/](runs/README.rst).

## Status

The design is not signed off. The partition is routed to GDS, and its whole sign-off run in both modes gives SIGNOFF PASS at the partition level (runs/dms_partition_signoff.txt). The top is placed and its clock tree built, but its global route still overflows and its functional-mode scan paths miss, so it has no routed layout and no whole sign-off run yet. Everything still open is listed in `signoff/pending`. The RTL passes the testbench, the latency bench, the unit benches and the coverage bar. RTL freeze has not been declared.

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock at SS with 5% OCV and 25 ps uncertainty | 889 ps | partition +23.0 ps (sign-off, extracted); top -28.3 ps placed and -39 ps at global route, all on functional-mode scan paths | r07, r08 |
| hold, FF corner | 0 ps | partition +3.8 ps (sign-off); top +4.2 ps at global route | r07, r08 |
| batch of eight tiles | at most 80,000 cycles | 61,635 cycles | bench `+test=workload` |
| weight broadcast, bank to every lane weight register | at most 6 cycles, same in all eight | 5 cycles, same in all eight | latency bench |
| result chain, farthest tile to the output port register | at most 7 cycles | 5 cycles | latency bench |
| SLVT share of cells | at most 25% at each level | partition 7.5% (routed), top 4.1% (placed) | r07, r06 |
| channels between partitions | at most 10 um | 9.936 um | r06 |
| partition utilization | 53% | 55.6% after the tree and repair | r07 |
| static IR drop | 2% in all, 0.3% in a partition | partition 0.232% (sign-off); top not run | r07 |
| partition cells | 26,000 planned | 20,313 synthesized, 22,985 logic cells routed | r01, r07 |
| top cells of its own | 14,000 planned | 12,979 synthesized | r01 |
| flat timing with extracted parasitics | both levels | not run (no routed top) | |

The figures are those of the runs named, recorded in runs/.

## Building

The project needs the installed tools of the chip machine: the synthesis, layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), OpenROAD, Verilator, Python 3 with NumPy, and the sign-off command `signoff`, which is the project's sign-off. Only its verdict SIGNOFF PASS signs a level off. `build/` holds every result and can be a link to a cache folder.

| command | what it does |
| --- | --- |
| `make check` | the test command: model self-checks, unit benches, sign-off's lock, design, bench and mutant checks on both levels, the partition's flow through global and detailed placement, the placed netlist's equivalence with the RTL, the early sign-off runs and the floorplan check |
| `make synth-partition synth-top` | synthesis of both levels |
| `make place-partition views-partition place-top` | floorplan, power grid, scan, placement and the partition's views for the top |
| `make final-partition`, `make final-top`, `make handoff` | clock tree, routing, fill, extraction, GDS and views |
| `make signoff` | every level from the sources to GDS, the sign-off command at each level and the project's own checks (`make own-checks`) |
| `make check-floorplan` | the floorplan and scan targets on both placed levels |
| `make pictures` | the layout pictures in runs/ |
| `python3 model/gen_cases.py` | regenerates the test cases in tests/cases/ |

Each step reruns when the content of its inputs changes.
