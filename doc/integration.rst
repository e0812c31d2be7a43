Integration notes
=================

The engine is delivered to the chip top as a hardened partition named ``mte``. This page lists
what the top needs to place, connect, time and test it. The functional behaviour at the ports is
in :doc:`interface`.

Views
-----

``make views`` writes every view for the top into ``build/views``, from the final layout that
``make final`` leaves in ``build/final``.

==========================  =================================================================
view                        file in ``build/views``
==========================  =================================================================
GDS                         ``mte.gds``, the routed layout merged with the kit's cells and
                            SRAMs
LEF                         ``mte.lef``, the abstract with pins, obstructions and the VDD and
                            VSS pins on TopMetal2
Liberty, slow, typ, fast    ``mte_slow.lib``, ``mte_typ.lib``, ``mte_fast.lib``, one timing
                            model of functional mode for each corner, each written in a
                            session of its own
netlist                     ``mte.v``, the final Verilog netlist
SPEF                        ``mte_slow.spef``, ``mte_typ.spef``, ``mte_fast.spef``
SDC                         ``mte_func.sdc`` and ``mte_shift.sdc``, each mode's constraints
                            written out whole on the final layout
==========================  =================================================================

The timing models are written from the functional constraints without ``set_driving_cell``, so
that the top's own drivers are not counted twice. They leave out exceptions given with
``-through`` or ``-to``, which inside the block bound only the clock crossings and the scan
lockup latches.

The SPEF files come from OpenROAD's own extraction of the final DEF, with the kit's OpenRCX rules
and the via resistances of the technology LEF. This is the extraction that sign-off times the
block with, and apart from an empty ``*DATE`` line the files are the ones that sign-off writes
for the same layout. The timing models are written from them, so the models and sign-off see the
same wires. The kit's rules hold one nominal model, so ``mte_typ.spef`` is that extraction, and
the slow and fast files scale its capacitance by 1.12 and 0.88 in their ``*C_UNIT`` line, as
sign-off does for maximum and minimum RC.

The target ends with ``scripts/check_views.py``, which fails when the LEF's pins differ from the
netlist's ports in name, direction or side, when a model does not load in OpenSTA with both clock
pins and an arc at every timed port, or when any clock-to-output delay fails to shrink from slow
to typ to fast.

Clocks and resets
-----------------

``clk_core`` enters on the west edge and ``clk_ring`` on the east edge. The ``clk_core`` pin is a
Metal5 shape 0.4 um wide, the width of the block's clock trunk, and the top's clock wire should
meet it on Metal5 at that width. The two clocks are asynchronous
in functional mode, and the block synchronizes every crossing itself. Both resets are
asynchronous at the pins and released through synchronizers inside the block, so the top needs no
reset synchronizer of its own. The block's clock insertion delays at each corner are in the
timing models and in ``runs/``, and the top's tree must allow for them.

Port timing
-----------

Every budget counts from the mean clock arrival at the block's registers. Every minimum delay is
0 ns.

=========================  ==========  ===========  ===========  ==========================
ports                      clock       input, ns    output, ns   side
=========================  ==========  ===========  ===========  ==========================
rf_*                       clk_core    3.5          3.5          west
dsp_*                      clk_core    4.5          4.5          east
ring_*                     clk_ring    12.0         12.0         east
shm_in_*, shm_out_*        clk_core    4.3          4.3          north (in), south (out)
=========================  ==========  ===========  ===========  ==========================

``dsp_report_ready`` is the only input that is not registered at the pin. It drives the report
output register's load enable inside its 4.5 ns budget.

The through bus takes exactly two clk_core cycles from ``shm_in`` to ``shm_out``. The first stage
stands near the north pins and the second near the south pins, so the top sees a short path at
each end.

Power and routing
-----------------

The block's supply pins (VDD and VSS) are TopMetal2 stripes running east-west. The block uses
TopMetal1 and TopMetal2 for its power grid and Metal1 to Metal5 for signals. The static IR drop
limit of 3% is the block's own share, measured from its TopMetal2 pins. The chip top's drop above
those pins adds to it and must be budgeted at the top.

Test
----

The block has four scan chains from ``scan_in[3:0]`` to ``scan_out[3:0]`` on the south edge,
balanced within 5% in length. ``scan_en`` holds every clock gate open and keeps the SRAMs
disabled during shift. ``test_mode`` bypasses the reset synchronizers so that the reset pins
control the flops. Shift runs at 25 MHz on both clocks from the same tester edge, with a lockup
latch wherever a chain changes domain.

In a capture cycle only one of ``clk_core`` and ``clk_ring`` may pulse. The block's shift mode
times the two clocks together with 50 ps of hold uncertainty, but the chip's clock paths to the
two pins differ and their skew is not visible in the block's timing model, so a capture with both
clocks pulsing could catch a functional crossing wrongly.

The SRAMs' BIST inputs are tied off inside the wrappers, so memory test is not available through
this block.
