Run route-4: slew misses that only sign-off saw
===============================================

Runs route-2 to route-4 reached GDS with clean routing. In route-3 and route-4 sign-off's electrical check failed
on the same four pins of bank read-data nets at up to 1.026 ns against the 0.8 ns limit, while the flow
reported no slew violation. Those nets detour round the SRAM bands and are long.

The cause was the via resistance. The platform's RC settings give every via 2 ohm, and sign-off
extracts with the technology LEF's 20 ohm, so the flow underestimated every long net with many
vias. A hook now restores the LEF's via resistances for estimates and extraction, and a repair on
extracted wires runs after detailed routing with 20% slew and capacitance margins. A hold margin
of 0.15 ns after routing covers the fast corner's minimum RC, which took 0.08 ns from the SRAM data
inputs against the flow's nominal extraction.

==========================  ============  ==============
                            route-3       route-6
==========================  ============  ==============
setup WNS, func slow        +0.900 ns     +0.936 ns
hold WNS, func fast         +0.018 ns     +0.105 ns
sign-off electrical         4 pins fail   pass
global-route overflow       18            53
router markers              0             0
==========================  ============  ==============

Figures are sign-off's (setup and hold) and the flow's (overflow, markers).
