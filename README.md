# Weymouth-SF

Weymouth-SF is the stub finder of a pT-module front-end chip. Four hardened region
partitions take the hits of an inner and an outer sensor layer, pair them in strip, fine
time and time over threshold, and keep four stubs a bunch crossing each. The top merges the
sixteen stubs, sorts them by bend and sends eight on an 80-bit output, and keeps every
region's hits in eight SRAMs for 256 crossings, from which a trigger reads one crossing out.
It is built in sky130hd at 75 MHz. The specification is in [doc/specification.rst](doc/specification.rst)
and the ports and registers in [doc/interface.rst](doc/interface.rst).

![top level after placement](doc/images/weymouth_placed.png)

The top after placement: four regions on the south edge, their SRAM stacks above them, and
the concentrator, readout and register file at north centre.

## Status

Not signed off. Both levels are synthesized and placed at full size; clock trees,
routing, GDS and the sign-off runs are not done yet. RTL freeze has not been declared.

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock | 13.333 ns | region placed: setup slack +0.34 ns; top placed: +0.96 ns (ideal clocks, no region timing view at the top) | placement trial, 4c19423 / 7aa3cb4 |
| cells, region | about 17,000 (limit 34,000) | 14,272 synthesized, 20,292 placed with 4,300 taps | placement trial, 4c19423 |
| cells, top | about 14,000 (limit 28,000) | 8,803 synthesized | placement trial, 7aa3cb4 |
| region utilization | 50% | 50.4% | placement trial, 4c19423 |
| die W:H | 1.5 to 1.6 | 3,214 x 2,010 um, 1.599 | placement trial, 7aa3cb4 |
| hits per slot per crossing | at least 8 | not measured yet | |
| hit to stub | at most 16 cycles, equal in all regions | not measured yet | |
| static IR drop | 1% region, 2% top | not run | |
| sign-off | SIGNOFF PASS at both levels | not run | |

## Building

The project needs the installed tools listed in [tools/README.rst](tools/README.rst) (synthesis,
layout, simulation, equivalence), OpenROAD, KLayout, Verilator, the sky130A PDK with its SRAM
macros, and the `signoff` command, which is the project's sign-off.

| command | what it does |
|---|---|
| `make synth-region synth-top` | synthesis of both levels |
| `make place-region place-top` | layout of both levels through placement |
| `make ci` | the test command: bench, synthesis, region placement with its guards, equivalence of the placed region, early sign-off of both levels and the project's own checks |

`build/` holds every result and is never committed.
